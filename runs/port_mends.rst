Mends at the top's ports: run R15
=================================

Three defects were found at the ports of ``narita_psw`` of release 1.2 (commit 5c0b290), each with
inputs that the interface description allows. This record covers the tests that show them, the
mends, the layout run R15 that carries them, and its sign-off runs.

The defects and their tests
---------------------------

The testbench gained the run ``early_sof`` (both levels' benches), and the run ``resets`` new
status captures (commit 141a43b). On release 1.2's RTL (commit 9ae7b44) both runs fail and the
other nine pass:

.. code-block:: text

   early_sof: early sof: second beat taken 1 cycles after the held src_sof, inside a run of 20489 cycles
   early_sof: early sof: held frame read its planes 5 cycles after its src_sof, inside a run of 20489 cycles
   early_sof: AXI: burst at 0x17403f90 ... reads 0x17403f90 outside every plane row      (196 such lines)
   early_sof: early sof: held frame never read the planes configured when its src_sof was taken
   resets:    resets: capture just after a core reset read done 1, fail bits 0x00000, 0 cycles
   resets:    resets: capture inside a core reset read done 1, fail bits 0x00000, 0 cycles

- A BIST start captured in an open frame with nothing in flight did not hold the next frame's
  early ``src_sof``. ``psw_src_intake`` started a frame at an early ``src_sof`` whenever the core
  was idle, and looked at ``bist_pending`` only between frames and when a held beat was released.
  BIST then waited for the whole next frame.
- A configuration captured after an early ``src_sof`` had been taken was applied to that frame.
  ``psw_ring_core`` applied the captured configuration at ``frame_start``, which for a held beat
  comes after the drain, and kept only the latest capture.
- A status capture in or just after a core reset read ``bist_done`` 1 with ``bist_cycles`` 0 and
  no fail bit. The result registers cleared with the core reset, while the ring's done
  synchronizer, on the ring reset only, still showed 1 for two ring edges.

The mends (commit 665ac3f)
--------------------------

The intake starts a frame at an early ``src_sof`` only when the core is idle and no BIST is
pending, and holds the beat otherwise, as for a drain. The held beat ends the old frame, BIST runs,
and the frame starts after it. The intake also reports each taken ``src_sof`` beat, and the ring
core moves the pending capture into a second register (``due``, 160 flops on a gate of their own),
which it applies when that frame starts. A capture while the beat waits stays for the next
``src_sof``. The core reset gets a reset synchronizer on the ring clock (``u_reset.u_status_sync``),
whose output masks the result in the status word from the assertion until two ring edges after
the release, and the result registers of ``psw_top_bist`` lose their reset, so a core reset no
longer changes them under a capture. With the mends both runs pass, also with +seed 2 to 5 in the
top whole run's Verilator build.

A first form cleared the done synchronizer through the AND of both resets. Synthesis built the
ring reset's test bypass of gates for it (``MAP-008`` in its log), and the crossing check of the
first layout with it, R15a, failed (a sign-off run of all checks, in a folder of its own):

.. code-block:: text

   FAIL  crossings    10 of 11 items passed, 275 s
         fail reset/core_rst_n: ring_rst_n to u_ring.req: stage 1 of 2 (u_ring.req) must feed one
         flip-flop of its own clock and nothing else, ...

With the mask, each reset keeps a plain multiplexer as its bypass, and the check passes. R15a
also failed the antenna check on ``net14014``, a 1.5 mm Metal4 run down the channel to
``u_slice0/scan_en`` (ratio 1721.55 against 200), while the flow's own check reported no fault.
The layout database had dropped the gate areas that the slice LEF gives under ``ANTENNAMODEL
OXIDE1``, so the flow took no slice input for a gate (``tools/README.rst``). The flow now enters
them again (commit 2c7acb3), and its repair bridged that net and 335 others at global route.

R15b is the top with the mask and the gate areas. Its whole run (commit 16966dc) passed the
antenna and crossing checks and failed one other:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 353 s
         fail slew/func/slow_1p08V_125C: 22 pins over; worst rebuffer2/A 3.028 ns (at most 2.507), ...
   SIGNOFF FAIL narita_psw (not signed off): 29 passed; failed: electrical; ...

The 22 pins lie on the tree of ``test_mode``, where one ``sg13g2_inv_1`` drove five loads over
1.7 mm. Every mode holds ``test_mode`` by case analysis, so the flow's limit checks and repair saw
no slew on those nets, while sign-off checks them in every mode. R14 had passed only because its
tree happened to be buffered. The ECO now counts the limits with that case analysis lifted, and
repairs them when there are any (commit 4c460d5). The top's first ECO round found 103 and the
next none. A repair on every round, and a form that read the constraints again instead of setting
the case analysis back, both changed the slice. In the final form the slice's ECO finds none, and
the slice comes out byte for byte as R14's.

That layout then failed one target of ``make targets``: band macros 1 and 3 were clocked -0.766
and -0.481 ns against the mean of their own registers, outside -0.6 +- 0.1 ns. The ECO's trims
took the mean of all registers (-0.693 and -0.585 there), and macro 1's trim swung from round to
round. After the usual rounds, one more round now trims any macro that misses the target's own
measure (commit b1335ad). On R15 it added a buffer ahead of macro 1 and took one out ahead of
macro 3, and the band ends at -0.651, -0.573, -0.600 and -0.577 ns. The slice needs no such round.

``make gating-equiv`` compares each gated unit with release 1.1's RTL, which now gets the same
mends in ungated form from ``checks/gating_equiv/mends.patch``. All 33 units are proved.

Sign-off on R15
---------------

Every run used sign-off command 1.6d on 25 December, in the project's build with no ``make`` in
it meanwhile: the slice's whole run (``--record``) and release run side by side from commit 557197a,
then the top's whole run (``--record``) and its release run, started 4 minutes later, from commit
b1335ad. The slice's design, testbench and layout files are the same at both commits.

.. code-block:: text

   SIGNOFF PASS psw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS psw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS narita_psw: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS narita_psw: 31 passed; not applicable: frozen, rebuilt, faults

The slice of R15 is R14's, and its figures repeat R14's exactly. The top's:

==========================  ==================  ==================
Figure (narita_psw)         R14                 R15
==========================  ==================  ==================
Setup slack, slow corner    +0.842 ns           +0.444 ns
Hold slack, fast corner     +0.079 ns           +0.078 ns
IR drop, worst rail         0.435%              0.432%
Power on the workload       129.052 mW          128.951 mW
Workload energy             93,023.6 nJ         92,950.4 nJ
Mutants, all                26 of 30 (bar 26)   26 of 30 (bar 26)
Mutants, control            17 of 20 (bar 14)   17 of 20 (bar 14)
Lines / branches covered    99.56% / 99.10%     99.57% / 99.11%
Synthesized cells           34,632              35,146
Cells as routed             51,224              52,394
==========================  ==================  ==================

The top's worst setup path now runs from the ring's configuration register ``u_ring_core.cfg[154]``
into the allocator's clip flag, 0.40 ns below R14's worst (``worst_paths.rst``). The draw's
survivors are R14's changes under new numbers: top 1, 3, 22 and 26, and control 90, 104 and 108
(21, 25 and 107 in release 1.2's draw). The bench's cycle counts are unchanged.

Before the top's runs, the slice's GDS had been merged again by its date-based rule, with only new
time stamps, so the top's LVS check found no sign-off of that file (``error inside/psw_slice:
nothing shows that this macro is clean``). The file that the slice's runs had judged was restored
byte for byte: the new merge with its time stamps set back to those of the first, 16:58:35, whose
SHA-256 (``efac3fd7...``) the slice's report lists. The top's runs then read it, and each of the
four reports' inputs matched the build's files afterwards.

Own checks
----------

``scan-shift``, ``four-state``, ``targets``, ``mutant-lockstep``, ``gating-equiv`` and
``flat-timing`` ran on a copy of R15's build in a second checkout of commit b1335ad, the last on
copies of both whole runs' reports. Each ended ``CHECK PASS``. Flat timing has no failing endpoint
in any mode at either corner: setup +0.391 ns in func and bist at the slow corner (sign-off of the
top +0.444 ns), +9.815 ns in shift, and hold +0.066 ns at the fast corner, inside a slice macro's
address pin. The scan shift traced the 16 boundary chains at 1,756 to 1,759 flops and returned every
stream. ``make slice-budget-doc RUN=R15`` holds every budget on the placed top; on the routed top
``bist_start`` at ``u_slice1`` takes 0.991 ns against its 0.9 ns, and the other 16 groups hold.
``make release-record RUN=R15`` read back all 26 views (``release_manifest.rst``), and ``make
check-faults`` caught every planted fault, among them the three of ``gating_equiv_fault`` against
the mended reference.

A clean clone of b1335ad ran ``make handoff THREADS=4`` with an empty HOME and wrote both routed
DEFs byte for byte. CI (``.ci/run``) passed on a clean clone of b1335ad in 26 minutes 38 seconds
(``signoff_excerpts.rst``). ``make signoff`` from a clean checkout, which takes over two hours, was
not repeated for R15.

``make windowed-extra`` passed on R15's top GDS with no marker counted (``extra_rules.rst``). The
command's own extra-rule DRC of the top was started again on R15. Four of its parts ended, with two
M3.d markers at slice wire ends that ``min_area_markers`` settles at 0.1449 um2, and the two longest
were still running when this record was written.

Not done or not met
-------------------

- ``make signoff`` from a clean checkout was not repeated for R15, for lack of time.
- The routed top exceeds the slice's ``bist_start`` budget by 0.091 ns (review item PR-4). Raising
  that budget needs a new slice build and sign-off, which this change left out. Run R16 holds it
  within the budget (``budget_hold.rst``).
- The top's extra-rule DRC has no verdict from the command (two ``tool:`` rows).
- A status capture whose edge meets the assertion of a core reset can take the result's bits
  partly before the mask falls. No run places a capture at that instant.
- The mutant survivors in ``signoff/pending`` stay as they were, and the top's draw is at its bar.
