Sign-off excerpts
=================

Whole runs of run R15
---------------------

These are the summaries of the whole ``signoff run``\ s of both levels on run R15, each with
``--record``, on 25 December: the slice's from commit 557197a, the top's from commit b1335ad. The
slice's layout and every input that its report lists are the same at both commits. Notes are left
out, and the figures line is cut at 200 characters.

psw_slice:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  crossings    6 of 6 items passed, 80 s
   PASS  grid         7 of 7 items passed, 158 s
   PASS  placement    3 of 3 items passed, 202 s
   PASS  antenna      1 of 1 items passed, 240 s
   PASS  parasitics   3 of 3 items passed, 307 s
   PASS  electrical   28 of 28 items passed, 308 s
   PASS  slack        63 of 63 items passed, 310 s
   PASS  corners      15 of 15 items passed, 310 s
   PASS  routing      6 of 6 items passed, 538 s
   PASS  equiv        6 of 6 items passed, 608 s
   PASS  rtl          6 of 6 items passed, 668 s
   PASS  exceptions   3 of 3 items passed, 721 s
   PASS  constrained  26 of 26 items passed, 721 s
   PASS  clocks       15 of 15 items passed, 722 s
   PASS  sdc          29 of 29 items passed, 722 s
   PASS  coverage     3 of 3 items passed, 725 s
   PASS  bench        14 of 14 items passed, 737 s
   PASS  macros       11 of 11 items passed, 738 s
   PASS  power        3 of 3 items passed, 832 s
   PASS  lvs          11 of 11 items passed, 926 s
   PASS  ir           2 of 2 items passed, 1014 s
   PASS  gatesim      22 of 22 items passed, 1053 s
   PASS  mutants      2 of 2 items passed, 2007 s
   PASS  drc          3 of 3 items passed, 3648 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_block=221.5 bench_slice_cycles_per_block=888.7 bench_bist_cycles=20489 synth_cells=21866 die_area_um2=1.6816e+06 core_area_um2=1.6586e+06 cell_area_um2=5.5184e+05 wire_length
   SIGNOFF PASS psw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

narita_psw:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  antenna      1 of 1 items passed, 148 s
   PASS  placement    3 of 3 items passed, 192 s
   PASS  crossings    11 of 11 items passed, 226 s
   PASS  grid         7 of 7 items passed, 288 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  bench        15 of 15 items passed, 462 s
   PASS  parasitics   3 of 3 items passed, 476 s
   PASS  electrical   28 of 28 items passed, 480 s
   PASS  slack        72 of 72 items passed, 488 s
   PASS  corners      15 of 15 items passed, 496 s
   PASS  coverage     3 of 3 items passed, 686 s
   PASS  exceptions   3 of 3 items passed, 747 s
   PASS  constrained  26 of 26 items passed, 748 s
   PASS  clocks       21 of 21 items passed, 748 s
   PASS  sdc          30 of 30 items passed, 758 s
   PASS  routing      6 of 6 items passed, 816 s
   PASS  power        4 of 4 items passed, 854 s
   PASS  macros       11 of 11 items passed, 856 s
   PASS  rtl          7 of 7 items passed, 882 s
   PASS  ir           2 of 2 items passed, 1064 s
   PASS  gatesim      22 of 22 items passed, 1192 s
   PASS  lvs          11 of 11 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 1446 s
   PASS  mutants      2 of 2 items passed, 1658 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_block=221.5 bench_slice_cycles_per_block=888.7 bench_bist_cycles=20489 synth_cells=35146 die_area_um2=1.0002e+07 core_area_um2=2.986e+06 cell_area_um2=9.7329e+05 wire_length_
   SIGNOFF PASS narita_psw: 30 passed; not applicable: frozen, rebuilt, faults, record

Release runs of run R15
-----------------------

The ``--release`` runs of both levels on the same layout, the slice's beside its whole run and the
top's beside its own.

psw_slice:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 158 s
   PASS  crossings    6 of 6 items passed, 492 s
   PASS  equiv        6 of 6 items passed, 538 s
   PASS  lvs          11 of 11 items passed, 844 s
   PASS  routing      6 of 6 items passed, 914 s
   PASS  placement    3 of 3 items passed, 1031 s
   PASS  rtl          6 of 6 items passed, 1237 s
   PASS  bench        14 of 14 items passed, 1303 s
   PASS  parasitics   3 of 3 items passed, 1328 s
   PASS  electrical   28 of 28 items passed, 1328 s
   PASS  slack        63 of 63 items passed, 1332 s
   PASS  corners      15 of 15 items passed, 1334 s
   PASS  grid         7 of 7 items passed, 1336 s
   PASS  coverage     3 of 3 items passed, 1479 s
   PASS  power        3 of 3 items passed, 1541 s
   PASS  drc          3 of 3 items passed, 1552 s
   PASS  exceptions   3 of 3 items passed, 1609 s
   PASS  constrained  26 of 26 items passed, 1609 s
   PASS  clocks       15 of 15 items passed, 1609 s
   PASS  sdc          29 of 29 items passed, 1610 s
   PASS  macros       11 of 11 items passed, 1628 s
   PASS  ir           2 of 2 items passed, 1789 s
   PASS  gatesim      22 of 22 items passed, 1796 s
   PASS  mutants      2 of 2 items passed, 2572 s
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
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  grid         7 of 7 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  placement    3 of 3 items passed, 281 s
   PASS  crossings    11 of 11 items passed, 353 s
   PASS  antenna      1 of 1 items passed, 525 s
   PASS  parasitics   3 of 3 items passed, 640 s
   PASS  bench        15 of 15 items passed, 670 s
   PASS  electrical   28 of 28 items passed, 686 s
   PASS  slack        72 of 72 items passed, 704 s
   PASS  corners      15 of 15 items passed, 738 s
   PASS  routing      6 of 6 items passed, 738 s
   PASS  rtl          7 of 7 items passed, 830 s
   PASS  macros       11 of 11 items passed, 846 s
   PASS  lvs          11 of 11 items passed, 1308 s
   PASS  drc          3 of 3 items passed, 1399 s
   PASS  coverage     3 of 3 items passed, 1414 s
   PASS  exceptions   3 of 3 items passed, 1427 s
   PASS  constrained  26 of 26 items passed, 1428 s
   PASS  clocks       21 of 21 items passed, 1428 s
   PASS  sdc          30 of 30 items passed, 1429 s
   PASS  power        4 of 4 items passed, 1432 s
   PASS  gatesim      22 of 22 items passed, 1504 s
   PASS  ir           2 of 2 items passed, 1587 s
   PASS  mutants      2 of 2 items passed, 1981 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_block=221.5 bench_slice_cycles_per_block=888.7 bench_bist_cycles=20489 synth_cells=35146 die_area_um2=1.0002e+07 core_area_um2=2.986e+06 cell_area_um2=9.7329e+05 wire_length_
   SIGNOFF PASS narita_psw: 31 passed; not applicable: frozen, rebuilt, faults

CI
--

These lines are from ``.ci/run`` (the README's test command, ``make test``) on a clean clone of
commit b1335ad, with an empty HOME, on 25 December (26 minutes 38 seconds, beside the top's sign-off
runs). Notes are left out and lines are cut at 160 characters. Each ``--only`` or ``--early`` run
ends in SIGNOFF PARTIAL, because it leaves the other checks out, so none of this is a sign-off. The
``CHECK FAIL`` line is the stand-in's bad input, which ``mutant_lockstep_fault`` requires to fail.
The mutant draws are the whole runs' draws: slice 27 of 30 and 17 of 20, top 26 of 30 and 17 of 20.
The floorplan check's 24 lines, all passing, are left out.

.. code-block:: text

   ci: 15 cores, load average 12.14 12.50 10.99
   CHECK PASS slice_harness: tb/psw_slice_harness.sv is rtl/top/narita_psw.sv with 4 slice monitors
   signoff run signoff/psw_slice.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/psw_slice.bench
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 120 s
   PASS  mutants      2 of 2 items passed, 657 s
   SIGNOFF PARTIAL psw_slice (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenn
   signoff run signoff/narita_psw.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/narita_psw.bench
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  mutants      2 of 2 items passed, 710 s
   SIGNOFF PARTIAL narita_psw (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, anten
   CHECK PASS mutant_lockstep: lane 1, bit 3 of the bound stuck at 1: 10 runs (+test=bist_fault left out), 3989824 samples of 4 slices, no output differs
   CHECK FAIL mutant_lockstep: lane 1, bit 3 of the bound stuck at 0: 22 problems
   CHECK PASS mutant_lockstep_fault: the idle lane changes slice outputs
   PASS  lock         3 of 3 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  exceptions   3 of 3 items passed, 23 s
   PASS  constrained  26 of 26 items passed, 23 s
   PASS  sdc          29 of 29 items passed, 24 s
   SIGNOFF PARTIAL psw_slice (not signed off): 4 passed; not applicable: placement; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure
   N/A   placement    a netlist has no taps to judge
   PASS  lock         3 of 3 items passed, 0 s
   PASS  exceptions   3 of 3 items passed, 24 s
   PASS  constrained  16 of 16 items passed, 25 s
   PASS  sdc          30 of 30 items passed, 25 s
   SIGNOFF PARTIAL narita_psw (not signed off): 4 passed; not applicable: placement; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structur
   test: every step passed
