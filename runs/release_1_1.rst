Release 1.1
===========

Release 1.1 is commit d8674d1 for the design, testbench, constraints and sign-off configuration.
Later commits change only records. It holds the layout of run R13 (``closure.rst``), unchanged
since release 1.0: both routed DEFs keep the SHA-256 of the manifest (``release_manifest.rst``), and
the RTL was last changed in commit 90acd00. Every whole and release run of both levels ends SIGNOFF
PASS, so the release is signed off.

What changed since release 1.0
------------------------------

Release 1.0 was open on the slice's mutant draw, 25 of 30 against a bar of 26, and the top's
``levels`` item followed it. The last miss was mutant 14, the slice's ``bist_fail`` register without
its reset, which keeps the last run's fail bits on the port from the assertion of ``core_rst_n`` to
the next clock edge. No test could see it, because the top's testbench judged the slices only
through the top's ports, and the interface gave the slice no values in reset.

- The interface description now has a table of every slice output from the assertion of
  ``core_rst_n`` to the first transfer after release, and of what the slice does with each input
  meanwhile, taken from the RTL (commit eec5ac7).
- A monitor of the slice interface stands beside each of the four slices (``bench_and_mutants.rst``).
  It was written from the specification without the slice RTL. The first version was bound into
  ``psw_slice``, and the sign-off command's design check failed it at both levels:

  .. code-block:: text

     fail bench/inside: 1 places where the bench reaches inside the design: tb/psw_slice_monitor.sv:792 bind psw_slice

  The monitors now sit in a harness that ``scripts/slice_harness`` generates from the top's RTL,
  which only the slice's sign-off runs. The top's own runs take ``narita_psw`` without them.
- The ``bist`` and ``resets`` runs reset a slice between clock edges while its ``bist_fail`` is set,
  and fail if the monitors never saw that.
- The stricter antenna deck left the project, and the records now say that the slice abstract that
  sign-off's antenna check reads carries antenna values (``extra_rules.rst``).

=====================  ==============  ==============
Slice mutant draw      Release 1.0     Release 1.1
=====================  ==============  ==============
all (bar 26 of 30)     25              26
control (bar 14)       18              18
=====================  ==============  ==============

In the whole run mutant 14 is caught in run ``test_mode``, at the power-on reset, from the
command's all-ones start. Its repeat command, run again from an all-zeros start, fails ``bist`` at
the reset 300 cycles into the failing BIST run and ``resets`` at the new reset between edges:

.. code-block:: text

   test_mode: slice monitor reset_value (narita_psw_tb.dut.u_slice0): cycle 0: 1 ps after core_rst_n fell: ... bist_fail 1111 scan_out 000
   bist:      slice monitor reset_value (narita_psw_tb.dut.u_slice0): cycle 63139: core_rst_n low: ... bist_fail 1100 scan_out 000
   resets:    slice monitor reset_value (narita_psw_tb.dut.u_slice2): cycle 25394: 1 ps after core_rst_n fell: ... bist_fail 0001 scan_out 000

Sign-off runs
-------------

All four runs read the files of commit d8674d1 and the R13 layout in ``build/``. The slice's runs
went first, side by side, then the top's.

.. code-block:: text

   whole:     SIGNOFF PASS psw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   --release: SIGNOFF PASS psw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   whole:     SIGNOFF PASS narita_psw: 30 passed; not applicable: frozen, rebuilt, faults, record
   --release: SIGNOFF PASS narita_psw: 31 passed; not applicable: frozen, rebuilt, faults

The whole runs wrote their figures to ``signoff.csv`` with ``--record``, and none moved from the
values recorded for R13. The release runs leave the kit's extra DRC rules out, as the command does
at a release of over 10,000 cells. The slice's whole run keeps them and passes.

==========================  ==================  ==================
Figure                      psw_slice           narita_psw
==========================  ==================  ==================
Setup slack, slow corner    +0.875 ns           +0.088 ns
Hold slack, fast corner     +0.068 ns           +0.023 ns
IR drop, worst rail         0.047%              0.658%
Power on the workload       24.67 mW            174.8 mW
Mutants, all                26 of 30 (bar 26)   27 of 30 (bar 26)
Mutants, control            18 of 20 (bar 14)   16 of 20 (bar 14)
Lines / branches covered    99.10% / 98.73%     99.34% / 98.81%
==========================  ==================  ==================

At ``-j 6``, two at a time and beside a clean build of the same commit, the slice's whole run took
66 minutes (the extra rules' DRC is the longest check), its release run 28, and each of the top's 47.

``make checks`` passed on the same layout on 24 December (scan shift through all 16 chains,
four-state runs of the RTL and the routed netlists of both levels, flat timing in every mode at both
corners, and the layout targets):

.. code-block:: text

   CHECK PASS scan_shift_slice
   CHECK PASS scan_shift_top
   CHECK PASS four_state_slice_rtl
   CHECK PASS four_state_top_rtl
   CHECK PASS four_state_slice_netlist
   CHECK PASS four_state_top_netlist
   CHECK PASS flat_timing
   CHECK PASS targets (0 failed)
   checks: every own check passed

Views
-----

``make release-record RUN=R13``, with the two release runs as the readers, wrote the manifest
(``release_manifest.rst``) at commit 51f6dc1, whose design files are those of d8674d1. It read back
all 26 views. 24 have the SHA-256 of release 1.0's manifest; the two GDS files have the same size
and differ from 1.0's only in the time stamps of the GDS merge.

From a clean checkout
---------------------

A clean clone of commit d8674d1, with an empty HOME, ran ``make signoff THREADS=4`` and then ``make
release RUN=R13-clean`` while the runs above shared the machine. ``make signoff`` rebuilt both
levels from synthesis, with both routed DEFs byte for byte those of R13 (SHA-256 73c54b3c... for the
top and 0ee0bde0... for the slice), and ended with exit 0 after 2 hours 21 minutes:

.. code-block:: text

   SIGNOFF PASS psw_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS narita_psw: 30 passed; not applicable: lock, frozen, rebuilt, faults
   CHECK PASS flat_timing
   CHECK PASS targets (0 failed)
   checks: every own check passed

(The lock comparison has nothing to compare in a clone outside the project's folder.) ``make
release`` took 68 seconds and read back all 26 views:

.. code-block:: text

   PASS release_manifest: 26 views of run R13-clean, each read back, commit d8674d13867f (clean)

Its manifest has the SHA-256 of release 1.0's manifest in 24 of the 26 files. The two GDS files
have the same size, and every record in which they differ is a BGNLIB or BGNSTR record, which holds
the time stamps (1 and 217 records in the slice's, 1 and 258 in the top's).

CI and the slice's mutant draw
------------------------------

CI on commit 3e47a7b failed in the slice's mutant check, 25 of 30 against 26:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 622 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
           note: survivor 15 (all): rtl/slice/psw_search_seq.sv:256: bit 3 of 'rows + 5'(k)' stuck at 1 in 'pipe[3].step < rows + 5'(k)', ...

Mutant 15 is the one that the runs above count as proved equivalent. Its proof runs under a fixed
CPU-time limit that it meets in some runs and not in others, and four jobs in place of eight did
not change that (Testbench, mutants and coverage, section The proof of slice mutant 15). The draw
is now a ``tool:`` row, ``psw_slice:mutants:all``, with ``make mutant-lockstep`` standing in, and
``make test`` runs the stand-in and its fault. The design, testbench, constraints and sign-off
configuration are those of d8674d1.

A release run of the slice with the row, at commit 4a24567 (24 December, ``-j 8``, beside the
extra-rule DRC), ended as before, with the command's note on the row:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1302 s
           note: nothing fails under the pending row psw_slice:mutants:all in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF PASS psw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

``.ci/run`` on a clean clone of 4a24567 with an empty HOME passed in 32 minutes, with both levels'
mutant checks passing and the stand-in and its fault run.

Not done
--------

The top's DRC with the kit's extra rules was tried a third and a fourth time and again has no
verdict (``extra_rules.rst``). Its two ``tool:`` rows stay in ``signoff/pending``, outside the release runs,
with the own checks that stand in for them.
