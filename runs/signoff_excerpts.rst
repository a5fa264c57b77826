Sign-off excerpts
=================

Whole runs of run R14
---------------------

These are the summaries of the whole ``signoff run``\ s of both levels on run R14 (release 1.2,
commit 20ec043, 25 December), each with ``--record``. Notes are left out, and the figures line is
cut at 200 characters.

psw_slice:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  grid         7 of 7 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  antenna      1 of 1 items passed, 267 s
   PASS  placement    3 of 3 items passed, 270 s
   PASS  crossings    6 of 6 items passed, 434 s
   PASS  electrical   28 of 28 items passed, 443 s
   PASS  parasitics   3 of 3 items passed, 444 s
   PASS  slack        63 of 63 items passed, 447 s
   PASS  corners      15 of 15 items passed, 449 s
   PASS  bench        13 of 13 items passed, 806 s
   PASS  exceptions   3 of 3 items passed, 835 s
   PASS  constrained  26 of 26 items passed, 835 s
   PASS  clocks       15 of 15 items passed, 836 s
   PASS  sdc          29 of 29 items passed, 838 s
   PASS  lvs          11 of 11 items passed, 845 s
   PASS  routing      6 of 6 items passed, 1154 s
   PASS  coverage     3 of 3 items passed, 1317 s
   PASS  macros       11 of 11 items passed, 1318 s
   PASS  rtl          6 of 6 items passed, 1650 s
   PASS  power        3 of 3 items passed, 1708 s
   PASS  gatesim      20 of 20 items passed, 1780 s
   PASS  ir           2 of 2 items passed, 1915 s
   PASS  mutants      2 of 2 items passed, 2840 s
   PASS  drc          3 of 3 items passed, 5097 s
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
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  antenna      1 of 1 items passed, 266 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  grid         7 of 7 items passed, 383 s
   PASS  bench        14 of 14 items passed, 498 s
   PASS  placement    3 of 3 items passed, 665 s
   PASS  parasitics   3 of 3 items passed, 672 s
   PASS  electrical   28 of 28 items passed, 674 s
   PASS  slack        72 of 72 items passed, 688 s
   PASS  corners      15 of 15 items passed, 698 s
   PASS  crossings    11 of 11 items passed, 710 s
   PASS  macros       11 of 11 items passed, 779 s
   PASS  routing      6 of 6 items passed, 1167 s
   PASS  coverage     3 of 3 items passed, 1184 s
   PASS  power        4 of 4 items passed, 1233 s
   PASS  gatesim      20 of 20 items passed, 1242 s
   PASS  exceptions   3 of 3 items passed, 1336 s
   PASS  constrained  26 of 26 items passed, 1338 s
   PASS  clocks       21 of 21 items passed, 1338 s
   PASS  sdc          30 of 30 items passed, 1339 s
   PASS  rtl          7 of 7 items passed, 1374 s
   PASS  ir           2 of 2 items passed, 1493 s
   PASS  lvs          11 of 11 items passed, 2168 s
   PASS  drc          3 of 3 items passed, 2206 s
   PASS  mutants      2 of 2 items passed, 2398 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_block=221.5 bench_slice_cycles_per_block=888.7 bench_bist_cycles=20489 synth_cells=34632 die_area_um2=1.0002e+07 core_area_um2=2.986e+06 cell_area_um2=9.5833e+05 wire_length_
   SIGNOFF PASS narita_psw: 30 passed; not applicable: frozen, rebuilt, faults, record

Release runs of run R14
-----------------------

The ``--release`` runs of both levels on the same layout and commit, the slice's beside its whole
run and the top's beside its own.

psw_slice:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  antenna      1 of 1 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  placement    3 of 3 items passed, 213 s
   PASS  crossings    6 of 6 items passed, 223 s
   PASS  grid         7 of 7 items passed, 387 s
   PASS  electrical   28 of 28 items passed, 435 s
   PASS  parasitics   3 of 3 items passed, 436 s
   PASS  slack        63 of 63 items passed, 438 s
   PASS  corners      15 of 15 items passed, 440 s
   PASS  bench        13 of 13 items passed, 516 s
   PASS  lvs          11 of 11 items passed, 942 s
   PASS  exceptions   3 of 3 items passed, 996 s
   PASS  constrained  26 of 26 items passed, 997 s
   PASS  clocks       15 of 15 items passed, 997 s
   PASS  sdc          29 of 29 items passed, 998 s
   PASS  routing      6 of 6 items passed, 1006 s
   PASS  macros       11 of 11 items passed, 1019 s
   PASS  coverage     3 of 3 items passed, 1075 s
   PASS  power        3 of 3 items passed, 1094 s
   PASS  rtl          6 of 6 items passed, 1241 s
   PASS  gatesim      20 of 20 items passed, 1310 s
   PASS  drc          3 of 3 items passed, 1397 s
   PASS  ir           2 of 2 items passed, 1398 s
   PASS  mutants      2 of 2 items passed, 1915 s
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
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  placement    3 of 3 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  grid         7 of 7 items passed, 300 s
   PASS  antenna      1 of 1 items passed, 306 s
   PASS  crossings    11 of 11 items passed, 341 s
   PASS  bench        14 of 14 items passed, 533 s
   PASS  coverage     3 of 3 items passed, 726 s
   PASS  parasitics   3 of 3 items passed, 947 s
   PASS  electrical   28 of 28 items passed, 1006 s
   PASS  slack        72 of 72 items passed, 1043 s
   PASS  corners      15 of 15 items passed, 1080 s
   PASS  macros       11 of 11 items passed, 1127 s
   PASS  power        4 of 4 items passed, 1232 s
   PASS  exceptions   3 of 3 items passed, 1268 s
   PASS  constrained  26 of 26 items passed, 1269 s
   PASS  clocks       21 of 21 items passed, 1269 s
   PASS  sdc          30 of 30 items passed, 1271 s
   PASS  rtl          7 of 7 items passed, 1329 s
   PASS  gatesim      20 of 20 items passed, 1345 s
   PASS  ir           2 of 2 items passed, 1534 s
   PASS  routing      6 of 6 items passed, 1676 s
   PASS  lvs          11 of 11 items passed, 2132 s
   PASS  drc          3 of 3 items passed, 2149 s
   PASS  mutants      2 of 2 items passed, 2485 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_block=221.5 bench_slice_cycles_per_block=888.7 bench_bist_cycles=20489 synth_cells=34632 die_area_um2=1.0002e+07 core_area_um2=2.986e+06 cell_area_um2=9.5833e+05 wire_length_
   SIGNOFF PASS narita_psw: 31 passed; not applicable: frozen, rebuilt, faults

CI
--

These lines are from ``.ci/run`` (the README's test command, ``make test``) on a clean clone of
commit 11cae62, with an empty HOME, on 25 December (35 minutes 43 seconds, beside other runs).
Notes are left out and lines are cut at 160 characters. Each ``--only`` or ``--early`` run ends in
SIGNOFF PARTIAL, because it leaves the other checks out, so none of this is a sign-off. The
``CHECK FAIL`` line is the stand-in's bad input, which ``mutant_lockstep_fault`` requires to fail.
The mutant draws are the whole runs' draws: slice 27 of 30 and 17 of 20, top 26 of 30 and 17 of 20.

.. code-block:: text

   ci: 15 cores, load average 12.11 13.99 15.37
   CHECK PASS slice_harness: tb/psw_slice_harness.sv is rtl/top/narita_psw.sv with 4 slice monitors
   signoff run signoff/psw_slice.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/psw_slice.bench
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        13 of 13 items passed, 184 s
   PASS  coverage     3 of 3 items passed, 202 s
   PASS  mutants      2 of 2 items passed, 902 s
   SIGNOFF PARTIAL psw_slice (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenn
   signoff run signoff/narita_psw.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/narita_psw.bench
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        14 of 14 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  mutants      2 of 2 items passed, 841 s
   SIGNOFF PARTIAL narita_psw (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, anten
   CHECK PASS mutant_lockstep: lane 1, bit 3 of the bound stuck at 1: 9 runs (+test=bist_fault left out), 3350020 samples of 4 slices, no output differs
   CHECK FAIL mutant_lockstep: lane 1, bit 3 of the bound stuck at 0: 20 problems
   CHECK PASS mutant_lockstep_fault: the idle lane changes slice outputs
   PASS  lock         3 of 3 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  exceptions   3 of 3 items passed, 54 s
   PASS  constrained  26 of 26 items passed, 55 s
   PASS  sdc          29 of 29 items passed, 56 s
   SIGNOFF PARTIAL psw_slice (not signed off): 4 passed; not applicable: placement; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure
   N/A   placement    a netlist has no taps to judge
   PASS  lock         3 of 3 items passed, 0 s
   PASS  exceptions   3 of 3 items passed, 50 s
   PASS  constrained  16 of 16 items passed, 50 s
   PASS  sdc          30 of 30 items passed, 51 s
   SIGNOFF PARTIAL narita_psw (not signed off): 4 passed; not applicable: placement; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structur
