Release 1.2
===========

Release 1.2 is release 1.1's block with clock gating: commit 5c0b290 for the design, constraints
and sign-off configuration, with the testbench and reference model of release 1.1 unchanged. Later
commits change only records and the make rule of a record. It holds the layout of run R14
(``power_recovery.rst``), routed DEFs ``32fa3de3...`` (slice) and ``153dd5dd...`` (top). Every
whole and release run of both levels on R14 ends SIGNOFF PASS, and the top's workload energy meets
its goal, so the release is signed off.

What changed since release 1.1
------------------------------

The RTL gates the clocks of the registers that hold their value for most of the workload, as the
power breakdown of release 1.1 showed (``power_recovery.rst``, and the specification's Clock gating
section). Every gated unit is proved equal to its release 1.1 RTL with ``test_mode`` at 0 (``make
gating-equiv``, 33 units). The outline was solved again from the gated design's routed areas: the
slice is 1,087.68 x 1,546.02 um and the die 4,472.64 x 2,236.32 um (10.00 mm2, against 10.19 mm2 in
release 1.1). The sign-off configuration of the top holds the energy goal and the cycle-count goals.

Sign-off runs
-------------

All four runs read the R14 layout in ``build/`` with sign-off command 1.6d, on 25 December: the
slice's whole and release runs side by side at ``-j 7`` from commit 20ec043 (design files of
5c0b290), then the top's whole run at ``-j 8`` from the same commit, with its release run beside it
at ``-j 7``. No ``make`` ran in ``build/`` while they did.

.. code-block:: text

   whole:     SIGNOFF PASS psw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   --release: SIGNOFF PASS psw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   whole:     SIGNOFF PASS narita_psw: 30 passed; not applicable: frozen, rebuilt, faults, record
   --release: SIGNOFF PASS narita_psw: 31 passed; not applicable: frozen, rebuilt, faults

The whole runs wrote their figures to ``signoff.csv`` with ``--record`` (commit 8c42e93). The
top's release run began 26 minutes after its whole run and compared its figures with the ones that
the whole run had written, all 18 within the record's 2%. The
release runs leave the kit's extra DRC rules out, as the command does at a release of over 10,000
cells; the slice's whole run keeps them and passes. The slice's whole run took 85 minutes (its
extra-rule DRC 5,097 s of it), its release run 32, the top's whole run 40 and its release run 42.

==========================  ==================  ==================
Figure                      psw_slice           narita_psw
==========================  ==================  ==================
Setup slack, slow corner    +1.016 ns           +0.842 ns
Hold slack, fast corner     +0.048 ns           +0.079 ns
IR drop, worst rail         0.043%              0.435%
Power on the workload       20.000 mW           129.052 mW
Workload energy             14,416.5 nJ         93,023.6 nJ
Mutants, all                27 of 30 (bar 26)   26 of 30 (bar 26)
Mutants, control            17 of 20 (bar 14)   17 of 20 (bar 14)
Lines / branches covered    99.65% / 99.13%     99.56% / 99.10%
Synthesized cells           21,866              34,632
==========================  ==================  ==================

The top's energy is 26.2% below release 1.1's 126,003.9 nJ from the same command, against the goal
of at most 113,403.5 nJ (10% below it), and the bench's cycle counts (221.5 a block, 888.7 slice
cycles a block, 20,489 BIST cycles) equal release 1.1's. The slice's energy is 18.9% below its
17,784.8 nJ. The top's worst setup path now runs inside the allocator, from ``u_alloc.req_level``
through the row-address adder to ``u_alloc.row_addr[31]``; release 1.1's worst, from the ring's
configuration register to the allocator, is no longer among the worst (``worst_paths.rst``).

The slice's figures differ slightly from those of its whole run of the day before at commit
bdd98e1 (19.985 mW, +0.042 ns of hold, 551,124 um2 of cells). Its folder was emptied by the
repeated run, and the cause was not traced. These runs read routed DEF ``32fa3de3...``, which a
clean build of commit 20ec043 reproduces byte for byte (below), and ``signoff.csv`` now holds
their figures.

Own checks on R14
-----------------

``scan-shift``, ``four-state``, ``targets``, ``mutant-lockstep`` and ``gating-equiv`` ran on a copy
of R14's build in a second checkout of commit 20ec043, on 25 December, and ``flat-timing`` there on
copies of both whole runs' reports:

.. code-block:: text

   CHECK PASS scan_shift_slice
   CHECK PASS scan_shift_top
   CHECK PASS four_state_slice_rtl
   CHECK PASS four_state_top_rtl
   CHECK PASS four_state_slice_netlist
   CHECK PASS four_state_top_netlist
   CHECK PASS targets (0 failed)
   CHECK PASS mutant_lockstep: lane 1, bit 3 of the bound stuck at 1: 9 runs (+test=bist_fault left out), 3350020 samples of 4 slices, no output differs
   CHECK PASS gating_equiv: 33 units equal to release 1.1
   CHECK PASS flat_timing

Flat timing of the top with its four slices, on the flow's extraction scaled as sign-off scales
its own, times every endpoint of both whole runs and has no failing endpoint in any mode at either
corner: setup +0.695 ns in func and bist at the slow corner (sign-off of the top +0.842 ns), +11.066
ns in shift, and hold +0.066 ns at the fast corner. Its worst path is the sign-off's worst, from
``u_alloc.req_level`` through the allocator's row-address adder to ``u_alloc.row_addr[31]``.
Release 1.1's worst path started at the ring's configuration register; in R14 the allocator's clip
registers take the configuration, and the worst path from ``u_ring_core.cfg`` into the allocator
has 3.398 ns of slack (to ``u_alloc.clip_y1[7]``, the worst path of each endpoint). Inside the
slices the worst flat setup slack is 1.105 ns, 0.050 ns below the slice alone, and the worst flat
hold 0.066 ns at a slice macro's address pin, 0.011 ns below the slice alone.

The slice budget document (``make slice-budget-doc RUN=R14``, from the same copies) holds every
budget on the placed top. On the routed top, ``bist_start`` at ``u_slice2`` takes 0.940 ns against
its 0.9 ns budget, and the other 16 groups hold. That path has 6.28 ns of slack in flat timing,
from ``u_port2.slice_bist_start`` to ``u_slice2/u_ports.bist_go``. A budget of 1.0 ns would hold,
but it is part of the slice's constraints, so it can change only with a new slice build and sign-off.

The scan shift traced 16 chains of 1,745 to 1,749 flops at the top and three of 1,638 in the slice,
and returned every stream exactly. The copy's routed slice views were written again there, since
the checkout's scripts were newer than the build, and came out byte for byte those of the build.

The top's DRC with the kit's extra rules
----------------------------------------

``make windowed-extra`` ran on R14's top GDS (eight strips at a time, 57 minutes): 0 markers
counted, 0 inside the kit's macros, 44,787 in the margins, and ``CHECK PASS windowed_extra``. The
sign-off command's own extra-rule DRC of the top (``make drc-extra``, its configuration generated
with the extra rules on) was started again on R14 at 05:51 at ``-j 3``. By 08:40 the main deck's
wells, front end and back end and four of the six parts of the extra deck had ended. Their only
marker is one M3.d (minimum Metal3 area) at (2594.9, 1555.2) um, on a wire end just inside the north
edge of ``u_slice2``, as on R13 from the command's black-box view of the slice. ``make
min-area-markers`` measures the Metal3 polygon there at 0.1449 um2 against 0.144 and settles it,
and its bad input (the copy without the via pads) fails at 0.1040 um2. The deck's remaining rules
(extra0) and LU.c with LU.c1 (extra4) were still running at the last look, after over 2 h 30 min.
Both ``tool:`` rows stay in ``signoff/pending``, with these own checks standing in.

From a clean checkout
---------------------

A clean clone of commit 20ec043, with an empty HOME, ran ``make handoff THREADS=4`` (35 minutes,
beside the runs above). Both routed DEFs came out byte for byte those of R14 (SHA-256
``32fa3de3...`` for the slice and ``153dd5dd...`` for the top). The same clone, brought to commit
8c42e93 (which adds the whole runs' figures to ``signoff.csv``), then ran ``make signoff
THREADS=8`` (2 hours 1 minute, beside CI and the extra-rule DRC), which rebuilt nothing and ended
with exit 0:

.. code-block:: text

   SIGNOFF PASS psw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS narita_psw: 31 passed; not applicable: frozen, rebuilt, faults
   CHECK PASS scan_shift_slice
   CHECK PASS scan_shift_top
   CHECK PASS four_state_slice_rtl
   CHECK PASS four_state_top_rtl
   CHECK PASS four_state_slice_netlist
   CHECK PASS four_state_top_netlist
   CHECK PASS flat_timing
   CHECK PASS targets (0 failed)
   CHECK PASS mutant_lockstep: lane 1, bit 3 of the bound stuck at 1: 9 runs (+test=bist_fault left out), 3350020 samples of 4 slices, no output differs
   CHECK PASS gating_equiv: 33 units equal to release 1.1
   checks: every own check passed

Both sign-off runs compared their figures with ``signoff.csv`` (the record item), and both gave the
figures of the runs above. ``make release RUN=R14-clean`` there read back all 26 views:

.. code-block:: text

   PASS release_manifest: 26 views of run R14-clean, each read back, commit 8c42e9310166 (clean)

24 of its 26 files have the SHA-256 of ``release_manifest.rst`` (run R14). The two GDS files have
the same size, and every record in which they differ is a BGNLIB or BGNSTR record, which holds the
time stamps of the merge (1 and 216 records in the slice's, 1 and 256 in the top's).

``make check-faults`` ran in the second checkout on its copy of R14 (commit a73294b) and ended
``check-faults: every fault was caught``, each own check failing on its bad input.

CI
--

``.ci/run`` on a clean clone of commit 11cae62 (the records above and the release manifest) with an
empty HOME passed in 35 minutes 43 seconds, beside the clean build's sign-off runs. Both levels'
mutant draws gave the whole runs' counts and survivors, and the slice's mutant stand-in and its
bad input behaved as before (``signoff_excerpts.rst``, section CI).

Not done
--------

- The top's extra-rule DRC has no verdict from the command: two of its parts had not ended (above).
- The slice budget of ``bist_start`` is exceeded on the routed top by 0.040 ns at ``u_slice2``
  (above); the slice's constraints keep 0.9 ns in this release.
- The testbench is frozen for this release, so the runs that ``signoff/pending`` lists for the
  survivors and for stalls at the slice ports were not added.
