First routed build of both levels
=================================

The stages after detailed placement (clock tree, routing, ECO, fill, GDS and the routed slice's
views) were first built on copies of the placed databases of run R9, then by ``make handoff`` in the
project's build folder at commit 41ded5f. The second build took 2 minutes for both levels. Its
figures are the layout tool's own, at the slow corner for setup and the fast corner for hold, with
extracted parasitics, and at the top with the slice read through its routed views.

==========================================  ====================  ====================
Figure                                      psw_slice             narita_psw
==========================================  ====================  ====================
Setup slack after the clock tree            +1.62 ns              +0.52 ns
Hold slack after the clock tree             +0.08 ns              +0.08 ns
Setup slack, routed and extracted           +1.67 ns              +0.20 ns
Hold slack, routed and extracted            +0.05 ns              +0.08 ns
TNS                                         0                     0
Router DRC violations at the end            0                     0
Antenna violations at the end               0                     0
ECO rounds needed                           0                     0
==========================================  ====================  ====================

Clock tree
----------

The tree builds the designed skew at the SRAMs. On the copies, the slice's registers were clocked
at 1.92 to 2.06 ns (mean 2.00 ns) at the slow corner and its macros 0.59 to 0.63 ns before that
mean. The top's registers were at 2.98 to 3.14 ns and its band macros 0.57 to 0.62 ns early. The
slice's clock pins sit a little ahead of the top's mean, and the top took about 1,180 hold buffers,
most of them on paths from the slices. That balance has not been tuned.

Whole sign-off run of the slice
-------------------------------

A whole ``signoff run`` of the slice on the first (copied) build took 19 minutes and failed on items
that came from the configuration, the bench or the RTL, not from the layout: the band macro's model
for the in-place bench, the two unread padding bits of ``cand_data``, gate simulation (the
enable-rule assertion fired from random start states before the bench had applied reset) and
mutants. Each was then fixed or listed: the configuration now carries the model and the padding
bits, and the bench asserts both resets with an edge 1 ns after time zero.

The whole run on the project's own build (layout of commit 41ded5f, bench of commit ad33211) then
gave, in 15 minutes at six jobs:

.. code-block:: text

   PASS  structure    7 of 7 items passed        PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed        PASS  rtl          6 of 6 items passed
   PASS  placement    3 of 3 items passed        PASS  routing      6 of 6 items passed
   PASS  slack       63 of 63 items passed       PASS  clocks      15 of 15 items passed
   PASS  lvs         11 of 11 items passed       PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed        PASS  gatesim     20 of 20 items passed
   OPEN  mutants      1 of 2 items passed        ERROR record       0 of 1 items passed
   SIGNOFF FAIL psw_slice (not signed off): 28 passed; failed: record; open: mutants

   setup slack +1.536 ns (func, slow), hold slack +0.045 ns (func, fast), port skew 0.083 ns
   clock skew 0.143 ns, clock slew 59 ps, IR drop 0.036% (limit 1.5%), power 25.0 mW
   drc_violations 0, logic_cells 21,638, lines 99.10%, branches 98.73%, mutants 80%

``record`` failed only because ``runs/signoff.csv`` had no row for the slice yet. A second whole run
with ``--record`` wrote that file (15 figures) and ended in ``SIGNOFF OPEN psw_slice (not signed
off): 28 passed; open: mutants``. The mutant item is the open one of ``bench_and_mutants.rst``.

The whole top run on the copied build passed design, size, bench, coverage, slack (setup +0.498 ns,
hold +0.055 ns, with the slice's views), electrical, clocks, lvs, routing, antenna, grid and ir, and
was stopped during its DRC. It showed these misses: 44 cells placed outside their regions where the
crossing-bus station regions overlap the port banks of slices 1 and 2, constant AXI size and burst
outputs not listed, 204 ring-to-core crossings not listed, the slice scan inputs rewired by the
top's scan segments in equiv and rtl, and gatesim, for the same reason as at the slice.
