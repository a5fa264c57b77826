Sign-off excerpts
=================

Whole runs of run R13
---------------------

These are the summaries of the whole ``signoff run``\ s of both levels on run R13 (layout of commit
c1614be, configuration of commit 7b14836), each with ``--record``. Notes are left out.

psw_slice:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  structure    7 of 7 items passed, 8 s
   PASS  crossings    6 of 6 items passed, 24 s
   PASS  antenna      1 of 1 items passed, 27 s
   PASS  grid         7 of 7 items passed, 30 s
   PASS  parasitics   3 of 3 items passed, 68 s
   PASS  corners      15 of 15 items passed, 70 s
   PASS  electrical   28 of 28 items passed, 72 s
   PASS  slack        63 of 63 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  constrained  26 of 26 items passed, 102 s
   PASS  exceptions   3 of 3 items passed, 102 s
   PASS  clocks       15 of 15 items passed, 102 s
   PASS  sdc          29 of 29 items passed, 102 s
   PASS  placement    3 of 3 items passed, 126 s
   PASS  bench        13 of 13 items passed, 130 s
   PASS  macros       11 of 11 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 173 s
   PASS  lvs          11 of 11 items passed, 183 s
   PASS  power        3 of 3 items passed, 185 s
   PASS  routing      6 of 6 items passed, 201 s
   PASS  rtl          6 of 6 items passed, 254 s
   PASS  ir           2 of 2 items passed, 292 s
   PASS  gatesim      20 of 20 items passed, 300 s
   OPEN  mutants      1 of 2 items passed, 550 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside); see build/signoff/psw_slice/mutants/mutants.csv [open: 25 of 30 caught (83%, bar 85%). The five sur
   PASS  drc          3 of 3 items passed, 1102 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_block=221.5 bench_slice_cycles_per_block=888.7 bench_bist_cycles=20489 synth_cells=22327 die_area_um2=1.7065e+06 core_area_um2=1.6834e+06 cell_area_um2=5.5283e+05 wire_length
   SIGNOFF OPEN psw_slice (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

narita_psw:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  bench        14 of 14 items passed, 77 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  crossings    12 of 12 items passed, 94 s
   PASS  placement    3 of 3 items passed, 98 s
   PASS  antenna      1 of 1 items passed, 117 s
   PASS  parasitics   3 of 3 items passed, 120 s
   PASS  electrical   28 of 28 items passed, 123 s
   PASS  slack        72 of 72 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  corners      15 of 15 items passed, 138 s
   PASS  macros       11 of 11 items passed, 204 s
   PASS  clocks       21 of 21 items passed, 265 s
   PASS  constrained  26 of 26 items passed, 267 s
   PASS  exceptions   3 of 3 items passed, 267 s
   PASS  sdc          30 of 30 items passed, 272 s
   PASS  gatesim      20 of 20 items passed, 326 s
   PASS  routing      6 of 6 items passed, 355 s
   PASS  coverage     3 of 3 items passed, 356 s
   PASS  power        4 of 4 items passed, 384 s
   PASS  rtl          7 of 7 items passed, 455 s
   PASS  ir           2 of 2 items passed, 482 s
   PASS  lvs          11 of 11 items passed, 528 s
   PASS  drc          3 of 3 items passed, 643 s
   PASS  mutants      2 of 2 items passed, 777 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail psw_slice: build/signoff/psw_slice/report.json says OPEN [open: listed at the block's level]
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_block=221.5 bench_slice_cycles_per_block=888.7 bench_bist_cycles=20489 synth_cells=44168 die_area_um2=1.0188e+07 core_area_um2=3.0988e+06 cell_area_um2=1.0203e+06 wire_length
   SIGNOFF OPEN narita_psw (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

CI
--

These lines are from ``make test`` on a clean checkout of commit 710999f, with an empty HOME
(9 minutes 49 seconds in all). The lock comparison lines are left out. Each ``--only`` or
``--early`` run ends in SIGNOFF PARTIAL, because it leaves the other checks out, so none of this is
a sign-off.

.. code-block:: text

   signoff run signoff/psw_slice.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/psw_slice.bench
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        13 of 13 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 55 s
   OPEN  mutants      1 of 2 items passed, 233 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside); see build/signoff/psw_slice.bench/mutants/mutants.csv [open: 25 of 30 caught (83%, bar 85%), after 
   SIGNOFF PARTIAL psw_slice (not signed off): 3 passed; open: mutants; not applicable: lock; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, 
   signoff run signoff/narita_psw.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/narita_psw.bench
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 40 s
   PASS  coverage     3 of 3 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 322 s
   SIGNOFF PARTIAL narita_psw (not signed off): 4 passed; not applicable: lock; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  constrained  26 of 26 items passed, 9 s
   PASS  exceptions   3 of 3 items passed, 9 s
   PASS  sdc          29 of 29 items passed, 10 s
   SIGNOFF PARTIAL psw_slice (not signed off): 3 passed; not applicable: lock, placement; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid,
   N/A   placement    a netlist has no taps to judge
   PASS  exceptions   3 of 3 items passed, 12 s
   PASS  constrained  16 of 16 items passed, 12 s
   PASS  sdc          30 of 30 items passed, 12 s
   SIGNOFF PARTIAL narita_psw (not signed off): 3 passed; not applicable: lock, placement; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid
