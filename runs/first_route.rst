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

A whole ``signoff run`` of the slice on the first (copied) build took 19 minutes and ended in
SIGNOFF FAIL with 25 checks passed. Every layout, timing and deck check passed, among them drc (with
the extra rule sets), lvs, antenna, ir and slack:

.. code-block:: text

   setup slack +1.536 ns (func, slow), hold slack +0.045 ns (func, fast)
   clock skew 0.143 ns, clock slew 59 ps, IR drop 0.036% (limit 1.5%)
   drc_violations 0, logic_cells 21,638, mutants 66.7%, lines 98.28%, branches 98.38%

It failed on items that came from the configuration, the bench or the RTL, not from the layout:

* design: the band macro's model was missing for the in-place bench (since fixed in the
  configuration),
* structure: the two padding bits of ``cand_data`` were unread and not listed (since listed),
* gatesim: the enable-rule assertion fired from random start states, before the bench had applied
  reset. The bench now asserts both resets with an edge 1 ns after time zero, and
  ``--only gatesim`` then passed 20 of 20 items (103 s),
* mutants: 20 of 30 then, 24 of 30 with the BIST fault run (``bench_and_mutants.rst``),
* record: no row in ``runs/signoff.csv`` yet.

The whole top run on the copied build passed design, size, bench, coverage, slack (setup +0.498 ns,
hold +0.055 ns, with the slice's views), electrical, clocks, lvs, routing, antenna, grid and ir, and
was stopped during its DRC. It showed these misses: 44 cells placed outside their regions where the
crossing-bus station regions overlap the port banks of slices 1 and 2, constant AXI size and burst
outputs not listed, 204 ring-to-core crossings not listed, the slice scan inputs rewired by the
top's scan segments in equiv and rtl, and gatesim, for the same reason as at the slice.
