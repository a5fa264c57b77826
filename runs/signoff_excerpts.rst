Sign-off excerpts
=================

Whole runs of run R16
---------------------

These are the summaries of the whole ``signoff run``\ s of both levels on run R16, each with
``--record``, on 25 December, both from commit 8dcda20. Notes are left out, and the figures line
is cut at 200 characters.

psw_slice:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  crossings    6 of 6 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 103 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  bench        14 of 14 items passed, 171 s
   PASS  parasitics   3 of 3 items passed, 194 s
   PASS  electrical   28 of 28 items passed, 195 s
   PASS  slack        63 of 63 items passed, 196 s
   PASS  corners      15 of 15 items passed, 196 s
   PASS  placement    3 of 3 items passed, 255 s
   PASS  lvs          11 of 11 items passed, 310 s
   PASS  exceptions   3 of 3 items passed, 412 s
   PASS  constrained  26 of 26 items passed, 412 s
   PASS  clocks       15 of 15 items passed, 412 s
   PASS  routing      6 of 6 items passed, 413 s
   PASS  sdc          29 of 29 items passed, 413 s
   PASS  coverage     3 of 3 items passed, 434 s
   PASS  rtl          6 of 6 items passed, 446 s
   PASS  macros       11 of 11 items passed, 474 s
   PASS  power        3 of 3 items passed, 481 s
   PASS  gatesim      22 of 22 items passed, 547 s
   PASS  ir           2 of 2 items passed, 578 s
   PASS  mutants      2 of 2 items passed, 1043 s
   PASS  drc          3 of 3 items passed, 1928 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_block=221.5 bench_slice_cycles_per_block=888.7 bench_bist_cycles=20489 synth_cells=21866 die_area_um2=1.6816e+06 core_area_um2=1.6586e+06 cell_area_um2=5.5184e+05 wire_length
   SIGNOFF PASS psw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

narita_psw:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  placement    3 of 3 items passed, 188 s
   PASS  grid         7 of 7 items passed, 222 s
   PASS  crossings    11 of 11 items passed, 231 s
   PASS  antenna      1 of 1 items passed, 267 s
   PASS  bench        15 of 15 items passed, 270 s
   PASS  parasitics   3 of 3 items passed, 424 s
   PASS  electrical   28 of 28 items passed, 436 s
   PASS  slack        72 of 72 items passed, 449 s
   PASS  routing      6 of 6 items passed, 480 s
   PASS  corners      15 of 15 items passed, 482 s
   PASS  coverage     3 of 3 items passed, 486 s
   PASS  macros       11 of 11 items passed, 520 s
   PASS  power        4 of 4 items passed, 548 s
   PASS  exceptions   3 of 3 items passed, 625 s
   PASS  constrained  26 of 26 items passed, 626 s
   PASS  clocks       21 of 21 items passed, 626 s
   PASS  sdc          30 of 30 items passed, 627 s
   PASS  ir           2 of 2 items passed, 814 s
   PASS  gatesim      22 of 22 items passed, 838 s
   PASS  lvs          11 of 11 items passed, 912 s
   PASS  rtl          7 of 7 items passed, 942 s
   PASS  drc          3 of 3 items passed, 986 s
   PASS  mutants      2 of 2 items passed, 1257 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_block=221.5 bench_slice_cycles_per_block=888.7 bench_bist_cycles=20489 synth_cells=35146 die_area_um2=1.0002e+07 core_area_um2=2.986e+06 cell_area_um2=9.733e+05 wire_length_u
   SIGNOFF PASS narita_psw: 30 passed; not applicable: frozen, rebuilt, faults, record

Release runs of run R16
-----------------------

The ``--release`` runs of both levels on the same layout and commit, the slice's beside the top's
whole run and the top's after it.

psw_slice:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 18 s
   PASS  placement    3 of 3 items passed, 179 s
   PASS  antenna      1 of 1 items passed, 193 s
   PASS  lvs          11 of 11 items passed, 370 s
   PASS  grid         7 of 7 items passed, 537 s
   PASS  equiv        6 of 6 items passed, 544 s
   PASS  drc          3 of 3 items passed, 593 s
   PASS  routing      6 of 6 items passed, 620 s
   PASS  crossings    6 of 6 items passed, 629 s
   PASS  bench        14 of 14 items passed, 716 s
   PASS  coverage     3 of 3 items passed, 756 s
   PASS  macros       11 of 11 items passed, 762 s
   PASS  parasitics   3 of 3 items passed, 768 s
   PASS  electrical   28 of 28 items passed, 770 s
   PASS  slack        63 of 63 items passed, 774 s
   PASS  corners      15 of 15 items passed, 774 s
   PASS  power        3 of 3 items passed, 774 s
   PASS  rtl          6 of 6 items passed, 795 s
   PASS  constrained  26 of 26 items passed, 916 s
   PASS  exceptions   3 of 3 items passed, 916 s
   PASS  clocks       15 of 15 items passed, 916 s
   PASS  sdc          29 of 29 items passed, 917 s
   PASS  ir           2 of 2 items passed, 956 s
   PASS  gatesim      22 of 22 items passed, 999 s
   PASS  mutants      2 of 2 items passed, 1440 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_block=221.5 bench_slice_cycles_per_block=888.7 bench_bist_cycles=20489 synth_cells=21866 die_area_um2=1.6816e+06 core_area_um2=1.6586e+06 cell_area_um2=5.5184e+05 wire_length
   SIGNOFF PASS psw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

narita_psw:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  antenna      1 of 1 items passed, 110 s
   PASS  crossings    11 of 11 items passed, 150 s
   PASS  placement    3 of 3 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  grid         7 of 7 items passed, 222 s
   PASS  parasitics   3 of 3 items passed, 268 s
   PASS  electrical   28 of 28 items passed, 270 s
   PASS  slack        72 of 72 items passed, 273 s
   PASS  corners      15 of 15 items passed, 274 s
   PASS  bench        15 of 15 items passed, 336 s
   PASS  exceptions   3 of 3 items passed, 435 s
   PASS  clocks       21 of 21 items passed, 435 s
   PASS  constrained  26 of 26 items passed, 435 s
   PASS  sdc          30 of 30 items passed, 437 s
   PASS  coverage     3 of 3 items passed, 463 s
   PASS  macros       11 of 11 items passed, 479 s
   PASS  rtl          7 of 7 items passed, 488 s
   PASS  gatesim      22 of 22 items passed, 534 s
   PASS  power        4 of 4 items passed, 574 s
   PASS  routing      6 of 6 items passed, 590 s
   PASS  ir           2 of 2 items passed, 702 s
   PASS  lvs          11 of 11 items passed, 844 s
   PASS  drc          3 of 3 items passed, 964 s
   PASS  mutants      2 of 2 items passed, 1150 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_block=221.5 bench_slice_cycles_per_block=888.7 bench_bist_cycles=20489 synth_cells=35146 die_area_um2=1.0002e+07 core_area_um2=2.986e+06 cell_area_um2=9.733e+05 wire_length_u
   SIGNOFF PASS narita_psw: 31 passed; not applicable: frozen, rebuilt, faults

CI
--

These lines are from ``.ci/run`` (the README's test command, ``make test``) on a clean clone of
commit d7c6a8e, with an empty HOME, on 26 December (18 minutes 54 seconds, beside the top's
extra-rule DRC). Notes, command lines and the floorplan check's 17 passing lines are left out, and
lines are cut at 160 characters. Each ``--only`` or ``--early`` run ends in SIGNOFF PARTIAL,
because it leaves the other checks out, so none of this is a sign-off. The clone lay outside the
project's parent folder, so the lock check found no lock to compare (N/A); the whole runs above
compared it (``PASS lock``). The ``CHECK FAIL`` line is the stand-in's bad input, which
``mutant_lockstep_fault`` requires to fail. The mutant draws are the whole runs' draws: slice 27
of 30 and 17 of 20, top 26 of 30 and 17 of 20.

.. code-block:: text

   ci: 15 cores, load average 4.12 6.80 9.08
   CHECK PASS slice_harness: tb/psw_slice_harness.sv is rtl/top/narita_psw.sv with 4 slice monitors
   signoff run signoff/psw_slice.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/psw_slice.bench
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 110 s
   PASS  bench        14 of 14 items passed, 127 s
   PASS  mutants      2 of 2 items passed, 405 s
   SIGNOFF PARTIAL psw_slice (not signed off): 4 passed; not applicable: lock; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros,
   signoff run signoff/narita_psw.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/narita_psw.bench
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 85 s
   PASS  mutants      2 of 2 items passed, 536 s
   SIGNOFF PARTIAL narita_psw (not signed off): 4 passed; not applicable: lock; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros
   CHECK PASS mutant_lockstep: lane 1, bit 3 of the bound stuck at 1: 10 runs (+test=bist_fault left out), 3989824 samples of 4 slices, no output differs
   CHECK FAIL mutant_lockstep: lane 1, bit 3 of the bound stuck at 0: 22 problems
   CHECK PASS mutant_lockstep_fault: the idle lane changes slice outputs
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  exceptions   3 of 3 items passed, 20 s
   PASS  constrained  26 of 26 items passed, 20 s
   PASS  sdc          29 of 29 items passed, 21 s
   SIGNOFF PARTIAL psw_slice (not signed off): 3 passed; not applicable: lock, placement; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, str
   N/A   placement    a netlist has no taps to judge
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  exceptions   3 of 3 items passed, 23 s
   PASS  constrained  16 of 16 items passed, 24 s
   PASS  sdc          30 of 30 items passed, 24 s
   SIGNOFF PARTIAL narita_psw (not signed off): 3 passed; not applicable: lock, placement; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, st
   ci-flow: every step passed
   test: every step passed
