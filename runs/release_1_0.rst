Release 1.0
===========

Release 1.0 is commit 7bce849. It holds the layout of run R13 (``closure.rst``):
both levels routed to GDS at 8.70 ns, SIGNOFF OPEN at both levels with only the slice's mutant
draw open. The release is not signed off, because the release bars allow nothing open and that
item is still open after three attempts.

Release runs
------------

Both levels were run with ``signoff run --release`` on the design, constraints and configuration
of the release commit: the top's run at 7bce849, the slice's at 5c80fca, which differs from
7bce849 only in documents, the pin map generator and the Makefile line that includes it. Each ends
as follows:

.. code-block:: text

   psw_slice:
   FAIL  mutants      1 of 2 items passed, 583 s
   SIGNOFF FAIL psw_slice (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

   narita_psw:
   FAIL  levels       0 of 1 items passed, 0 s
           fail psw_slice: build/signoff/psw_slice/report.json says OPEN [open: listed at the block's level]
   SIGNOFF FAIL narita_psw (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

Every other check passes in the release runs, as in the whole runs of R13: the slice's mutant draw
is 25 of 30 against 26, and the top fails ``levels`` only because the slice is not signed off.

Views
-----

``make release RUN=R13`` builds ``build/release/`` from the handoff targets: for each level the
GDS, DEF, final netlist with scan, power-connected netlist, SPEF at the slow, typical and fast
corners and SDC for ``func``, ``bist`` and ``shift``, the slice's LEF and Liberty at each corner,
and both synthesized netlists. Its manifest (``runs/release_manifest.rst``, generated at the
release commit with a clean tree) gives each file's size and SHA-256, and which run read it back:

- the slice's LEF and Liberty views in the top's whole sign-off run (abstract check and timing)
  and in a timing session of each mode and corner;
- both GDS in the sign-off command's DRC and LVS (the slice's at both levels);
- the DEFs, SPEF and SDC in a timing session of each level, mode and corner, which fails on a
  constraint that matches nothing or a driver without parasitics;
- the final netlists in the simulator, by the four-state and scan shift checks;
- the power-connected netlists in a simulator elaboration against shells that check every supply
  pin;
- the synthesized netlists in the sign-off command's equivalence and gate simulation.

A SPEF with nets dropped, a supply tied across and a changed LEF each fail the read-back
(``make release-faults``).

From a clean checkout
---------------------

A clean clone of commit 7bce849, with an empty HOME, ran ``make signoff THREADS=8`` and then
``make release RUN=R13-clean``. ``make signoff`` rebuilt both levels from synthesis, ran the whole
sign-off runs and the own checks, and ended with exit 0 after 37 minutes 53 seconds:

.. code-block:: text

   SIGNOFF OPEN psw_slice (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN narita_psw (not signed off): 29 passed; open: levels; not applicable: lock, frozen, rebuilt, faults
   CHECK PASS flat_timing
   CHECK PASS targets (0 failed)
   checks: every own check passed

(The lock comparison has nothing to compare in a clone outside the project's folder.) Both routed
DEFs are byte for byte those of R13. ``make release`` took 14 seconds and read back all 26 views.
Its manifest has the SHA-256 of R13's release in 24 of the 26 files; the two GDS files differ only
in the date fields of their library and structure headers, at the same size.

DRC with the kit's extra rules
------------------------------

The whole runs keep the command's release setting for the top, without the kit's extra DRC rules,
which run on one core. They were run on their own, with ``[decks] extra_rules = true`` in a copy
of the top's configuration:

- on R12's GDS the run was stopped by the command's time-out after 180 minutes;
- on R13's GDS the first run was killed after 47 minutes for lack of memory (23.5 GB), while the
  whole runs and the own checks ran beside it;
- a second run on R13's GDS, with the command's patience raised to three, was started at 18:38
  and was still in its first decks when this record was written, and was ended by the stop.

After the release the run was repeated on R13 at ``-j 3``, where the command cuts the extra deck
into parts (``extra_rules.rst``). Seven of its nine parts ended, with two M3.d markers from the
command's black-box view of the slice and nothing else. The two longest parts did not end in that
run nor in a second one of over four hours, and an own check on overlapping strips of the top
stands in for them. Nothing in the layout was changed.

The DRC of both levels without the extra rules, and the slice's with them, pass.
