Sign-off excerpts
=================

These lines are from ``make test`` on a clean checkout of commit 3996c0d, with an empty HOME
(8 minutes 49 seconds in all). The lock comparison lines are left out. Each ``--only`` or
``--early`` run ends in SIGNOFF PARTIAL, because it leaves the other checks out, so none of this is
a sign-off.

.. code-block:: text

   signoff run signoff/psw_slice.toml --only lock,design,bench,mutants -j 8 --out build/signoff/psw_slice.bench
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        13 of 13 items passed, 38 s
   OPEN  mutants      1 of 2 items passed, 167 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside); see build/signoff/psw_slice.bench/mutants/mutants.csv [open: 24
   SIGNOFF PARTIAL psw_slice (not signed off): 2 passed; open: mutants; not applicable: lock; not run: coverage, gatesim, size, equiv, rtl, structure, crossings, f
   signoff run signoff/narita_psw.toml --only lock,design,bench,mutants -j 8 --out build/signoff/narita_psw.bench
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 35 s
   PASS  mutants      2 of 2 items passed, 321 s
   SIGNOFF PARTIAL narita_psw (not signed off): 3 passed; not applicable: lock; not run: coverage, gatesim, size, equiv, rtl, structure, crossings, frozen, placeme
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  exceptions   3 of 3 items passed, 12 s
   PASS  constrained  26 of 26 items passed, 12 s
   PASS  sdc          29 of 29 items passed, 12 s
   SIGNOFF PARTIAL psw_slice (not signed off): 3 passed; not applicable: lock, placement; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, str
   N/A   placement    a netlist has no taps to judge
   PASS  constrained  16 of 16 items passed, 14 s
   PASS  exceptions   3 of 3 items passed, 14 s
   PASS  sdc          30 of 30 items passed, 14 s
   SIGNOFF PARTIAL narita_psw (not signed off): 3 passed; not applicable: lock, placement; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, st
