Slice port budgets on the routed top: run R16
=============================================

The requirements set each slice's port budgets from the top floorplan, so that one slice
constraint set holds in all four placements. The slice budget document made from run R15 found
one group over its budget on the routed top: ``bist_start`` at ``u_slice1``, 0.991 ns against
0.9 ns (0.940 ns at ``u_slice2`` on R14). This record covers the cause, the flow change that holds
every share on the routed top, the layout run R16 that carries it, and its sign-off runs.

Cause
-----

The top's global placement holds every boundary path to its slice budget with a max delay, and
``make top`` fails when a placed share exceeds its budget. The clock tree, the hold and limit
repairs and routing come after it, and nothing held the shares there. On R15's routed top the
bank flop ``u_port1.slice_bist_start`` drove the slice pin through ``load_slew9540``, an
``sg13g2_buf_1`` that also carried a scan tap (``load_slew9542``) and a boundary antenna diode:
0.074 pF, a 0.468 ns edge, 0.463 ns of delay. The slice's port buffer then added 0.494 ns behind
the pin, which the share counts up to its input.

The flow change (commit 8dcda20)
--------------------------------

The top's ECO stage measures the share of every budgeted slice pin in its own session, on the
extracted wires, in the terms of the slice constraints: an input's latest arrival at the pin less
the late mean clock arrival at that slice's registers, an output's early mean plus the period,
less the uncertainty and the required time at the pin, in mode ``func`` at the slow corner. Each
slice's register mean is its clock pin's arrival plus the insertion of its timing view, less the
step from the latest register to the mean in the slice's own clock report.

- A share over its budget is a miss, and starts another ECO round.
- Within a round, after setup repair, a pin over its budget gets the cells of its worst top-side
  path sized, nearest the pin first, each to the size of its own kind that gives the least share.
  The round then repairs hold, legalizes, and routes the touched nets again.
- The stage fails when a share is still over after the rounds, and writes every share to
  ``reports/10_eco.shares.txt``.

On R15's routed top the stage's shares read 0.079 to 0.094 ns longer than the budget document's
flat measure at all 96 measured pins (on R16: 0.078 to 0.094 ns). The pin arrivals agree, and the
difference is the register mean that the timing views give, which comes out that much earlier
than the slices' own trees. Holding the stage's shares to the budgets therefore holds the flat
shares with that margin.

The check seen failing
~~~~~~~~~~~~~~~~~~~~~~

The stage's last check (``report_block_shares`` and the error after it), run alone on R15's routed
top from a clean clone's build, ended with exit code 1:

.. code-block:: text

   Error: ... block budgets: 1 block pins exceed their budgets on the routed top, see reports/10_eco.shares.txt

   pin                                  port            share   budget   margin
   u_slice1/bist_start                  bist_start      1.074      0.9   -0.174
   u_slice0/wfill_data[54]              wfill_data      1.096      1.1   +0.004

Run R16
-------

``make handoff THREADS=8`` at commit 8dcda20 in the working build. The stages up to routing are
R15's (the top's routed DEF before the ECO is the same file), and the ECO's first round found and
mended the one pin:

.. code-block:: text

   block share: u_slice1/bist_start 1.063 ns against its budget of 0.9, 1 cells on the path
   block share: load_slew9540 sized sg13g2_buf_8 from sg13g2_buf_1 (share 0.840)

The ECO ran four rounds, as in R15 (the fourth is the last SRAM clock round), and ended with setup
+0.39 ns, hold +0.08 ns and no router violation. The tightest shares in its report:

.. code-block:: text

   pin                                  port            share   budget   margin
   u_slice0/wfill_data[54]              wfill_data      1.096      1.1   +0.004
   u_slice0/bist_start                  bist_start      0.879      0.9   +0.021
   u_slice1/bist_start                  bist_start      0.870      0.9   +0.030

The slice's stages ran again, since they read the same flow files, and the slice's routed DEF
(``32fa3de3...``), netlist, LEF and three timing views came out byte for byte as R14's and R15's.
Only its GDS file differs, in the merge's time stamps. The top's routed DEF is ``43d60682...``
and its GDS ``c8907b03...``; cell counts are R15's (52,394 routed cells in the top).

``make slice-budget-doc RUN=R16`` (``doc/slice_budgets.rst``), with both netlists flat, gives
every group within its budget on the placed and the routed top. ``bist_start`` reads 0.800,
0.787, 0.600 and 0.485 ns in the four placements (0.991 ns at ``u_slice1`` on R15), and the
smallest margin on the routed top is 0.083 ns, on ``wfill_data`` at ``u_slice0``.

Sign-off
--------

All four runs ran on 25 December with sign-off command 1.6d, from commit 8dcda20, in the working
build: first the slice's whole run, then its ``--release`` run beside the top's whole run, then
the top's ``--release`` run. Each ended SIGNOFF PASS (``signoff_excerpts.rst``):

.. code-block:: text

   SIGNOFF PASS psw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS psw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS narita_psw: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS narita_psw: 31 passed; not applicable: frozen, rebuilt, faults

The slice was signed off again because its GDS file is new, and the top's runs read the slice's
report. Its figures repeat R15's: setup +1.016 ns, hold +0.048 ns, 20.000 mW, IR drop 0.043%,
mutants 27 of 30 and 17 of 20, coverage 99.65% and 99.13%. The top's are R15's to the digits that
the README gives: setup +0.444 ns, hold +0.078 ns, IR drop 0.432%, 128.951 mW, 92,950.4 nJ on the
workload (26.2% below release 1.1), mutants 26 of 30 and 17 of 20 with the same survivors (1, 3,
22 and 26, control 90, 104 and 108), coverage 99.57% and 99.11%. Its record differs from R15's in
cell area (973,302 um2) and wire length only.

Own checks
----------

On a copy of R16's build in a second checkout (commit 8dcda20, then d7c6a8e for the release
record), each ended ``CHECK PASS``:

- ``make targets``: utilization 52.4% (slice) and 52.1% (band), SRAM clocks -0.557 to -0.651 ns
  against their own registers, 16 boundary chains of 1,756 to 1,759 flops, slice clock balance
  -0.072 to +0.021 ns (slow) and -0.017 to +0.016 ns (fast) from the top's register mean.
- ``make scan-shift`` and ``make four-state`` on the RTL and the routed netlists of both levels.
- ``make flat-timing`` on copies of both whole runs: setup +0.391 ns in ``func`` and ``bist`` and
  +9.815 ns in ``shift`` at the slow corner, hold +0.066 ns at the fast corner, no failing
  endpoint in any mode.
- ``make windowed-extra`` on R16's top GDS: 0 markers counted, 44,740 in the margins.
- ``make release-record RUN=R16`` read back all 26 views (``release_manifest.rst``).

``mutant-lockstep`` and ``gating-equiv`` read only the RTL and the testbench, which did not
change since R15, and were not run again on R16; CI runs ``mutant-lockstep``.

Clean checkout and CI
---------------------

A clean clone of commit d7c6a8e (R16's flow and its records up to then) ran ``make signoff
THREADS=8`` with an empty HOME in 1 h 19 min. It rebuilt both routed DEFs byte for byte
(``43d60682...`` and ``32fa3de3...``), the slice's whole run ended ``SIGNOFF PASS psw_slice: 30
passed`` with its record compared, the top's ``SIGNOFF PASS narita_psw: 31 passed``, and ``make
checks`` ended ``checks: every own check passed`` (flat timing again +0.391 ns setup and +0.066 ns
hold). CI (``.ci/run``) passed on another clean clone of d7c6a8e in 18 min 54 s
(``signoff_excerpts.rst``).

Not done or not met
-------------------

- The top's extra-rule DRC still has no verdict from the command. On R16 its part extra0 ended
  for the first time (3 h 04 min, no marker), but extra4 ran 4 h 15 min without ending
  (``extra_rules.rst``), so both ``tool:`` rows stay, with ``make windowed-extra`` and
  ``min_area_markers`` standing in.
- The ECO's share check uses the slices' timing views, whose register means come out 0.08 to 0.09
  ns earlier than the flat measure's; that margin is on the safe side, and it was measured on R15
  and R16 only.
