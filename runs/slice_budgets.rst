Slice port budgets
==================

One slice outline and one set of slice constraints serve all four placements, so each port budget
is the longest top-side share of the four. Every slice port is registered inside the slice, and the
top drives and captures it in the port bank directly north of the slice. The top's share of a
boundary path is what ``flow/slice_budgets.tcl`` measures on the placed top, with the slice read
as a block through its abstract and its slow-corner timing view:

- for a slice input, the arrival at the slice pin (the bank flop's clock-to-output and the wire),
- for a slice output, the period less the uncertainty less the required time at the slice pin (the
  wire, any write gating in the bank and the bank flop's setup).

Clocks are ideal at both levels, so the figures count from the same edge on both sides. Up to R12
the budget was the worst over the placed runs R4 and R5, rounded up to 0.1 ns, and from R13 on it
also covers the routed top (below). It stands in the slice's constraints
(``constraints/psw_slice.sdc``) as the input or output delay in ``func`` and ``bist``.
Every port without a budget of its own, and every port in ``shift``, is held to 40% of the period.
``make top`` ends with this measurement (``reports/slice_budgets.txt``) and fails when a share
exceeds its budget.

Budgets
-------

=========================================  ===  =======  =======  =======  =======  =============  ========  ===============
Ports                                      Dir  R4 (ns)  R5 (ns)  R7 (ns)  R9 (ns)  Budget to R12  R13 (ns)  Budget from R13
=========================================  ===  =======  =======  =======  =======  =============  ========  ===============
``core_rst_n``                             in   1.437    2.832    2.560    2.205    2.9            1.278     2.5
``blk_valid``, ``blk_last``, ``blk_data``  in   1.018    1.008    1.009    0.806    1.1            0.644     1.2
``cand_valid``, ``cand_data``              in   1.185    0.871    0.909    0.830    1.2            0.629     1.3
``wreq_ready``                             in   0.476    0.547    0.555    0.438    0.6            0.556     1.0
``wfill_*``                                in   0.897    0.790    0.799    0.676    0.9            0.659     1.1
``wdone``                                  in   0.748    0.806    0.779    0.402    0.9            0.655     1.1
``mv_ready``                               in   0.646    0.612    0.636    0.480    0.7            0.543     1.1
``cfg_width``, ``cfg_height``              in   0.730    0.702    0.557    0.579    0.8            0.486     1.1
``bist_start``                             in   1.041    0.794    0.800    0.498    1.1            0.514     0.9
``blk_ready``                              out  5.862    5.306    5.314    5.024    5.9            4.179     6.8
``cand_ready``                             out  3.937    3.452    3.819    3.340    4.0            3.448     5.5
``wreq_valid``                             out  2.975    2.783    2.594    2.499    3.0            2.606     4.3
``wreq_data``                              out  1.793    1.337    1.324    1.449    1.8            1.296     2.7
``mv_valid``                               out  4.809    3.999    4.040    4.119    4.9            5.321     5.9
``mv_data``                                out  2.064    1.305    1.343    1.297    2.1            1.288     2.6
``bist_done``                              out  0.598    0.665    0.677    0.439    0.7            0.945     2.1
``bist_fail``                              out  0.621    0.622    0.622    0.431    0.7            0.938     2.1
=========================================  ===  =======  =======  =======  =======  =============  ========  ===============

The R4 to R9 columns and R13 give the longest share of the four placements on each placed top.
R13 was built with the budgets of the last column, which also cover the routed top.

R5 was the first run with budgets in the slice constraints, taken from R4 alone. Its top exceeded
four of them (``core_rst_n`` by 1.33 ns, ``wreq_ready``, ``wdone`` and ``bist_done`` by less than
0.07 ns), so those four were raised to cover R5 as well. R6 and R7 stayed within every budget.

Holding the top to the budgets
------------------------------

R8 repeated R7 with only a comment changed in the slice constraints. The slice came out the same,
but its views were written again and the top placed differently, and four shares went past their
budgets::

   slice budgets: the top's share exceeds the slice budget on blk_data (1.502 ns, budget 1.1),
   cand_ready (4.750 ns, budget 4.0), mv_ready (0.741 ns, budget 0.7), wreq_valid (3.086 ns,
   budget 3.0)

The top's repair leaves a boundary path alone while it meets the period. In R8 the wire from the bank flop
of slice 3's ``blk_data[0]`` to its pin took 0.73 ns, and ``cand_ready`` of slice 0 reached its skid
buffer through a chain of nine buffers, each driving the next and up to seven other loads. From R9 on, the top's
global placement stage (``flow/block_budgets.tcl``) gives each of the 1,228 boundary pins a max
delay equal to its budget plus the slice's own setup or clock-to-output time there, so the placer
and the repair keep every share within its budget. These exceptions live only in that session and
never reach the constraints that sign-off reads. In R9 every share is within its budget, with at
least 0.22 ns to spare.

=========================  =========  =========
Figure of the top          R8         R9
=========================  =========  =========
Shares over budget         4          0
WNS                        +1.09 ns   +0.21 ns
Cell and macro area (um2)  1,509,969  1,509,775
=========================  =========  =========

The top's WNS in R9 is set by the candidate ranking logic (``u_search.u_rank``), about 40 cells
deep, not by a boundary path.

Placements differ
-----------------

The longest share moves between slices from run to run, and within one run the four placements
differ by up to 2.0 ns on ``core_rst_n`` (R5) and 1.4 ns on ``blk_ready`` (R6). The reset's
pipeline flop also resets the whole port bank, which spans the slice's width, so where the placer
puts it decides the wire to the slice pin. The slice has ample room for its budgets. In R9 its worst
boundary slacks are +2.11 ns at an output (``blk_ready``), +4.31 ns from a data input and +2.73 ns
of recovery behind ``core_rst_n``. But the budgets must be measured again once both levels have a
clock tree, since the tree's latency differs between the levels.

The top ties ``cand_data[63:62]`` to zero, so those two pins carry no timed path.

Budgets from the routed top
---------------------------

R12 was the first run whose shares were also measured on the routed top, with both clock trees
propagated and extracted wires. There four groups exceeded the budgets that the placed top had kept
(``mv_ready``, ``mv_valid``, ``bist_done`` and ``bist_fail``, by up to 0.403 ns), although flat
timing across both levels still closed. On the new outline the routed shares grew further over the
placed ones, through wire and the top's hold repair, and the routed share of ``wreq_valid`` moved by
0.5 ns between two builds. The budgets were therefore set again before R13. Each is now the longest
share of the four placements on the placed top and on two routed builds of the new outline, plus 0.2
ns, rounded up to 0.1 ns. Only ``core_rst_n`` and ``bist_start`` came down, because their longest
shares of R5 and R4 no longer set them.

The top's global placement now holds each boundary path to the new budgets, and three placed shares
of R13 are longer than the old budgets allowed (``mv_valid`` with 5.321 ns at ``u_slice1``,
``bist_done`` and ``bist_fail``). On R13 every share lies within its budget at both stages, with at
least 0.386 ns to spare on the placed top (``bist_start``) and 0.293 ns on the routed top
(``wreq_ready``). The routed shares of every group and placement, and the mean clock arrivals that
they count from, are given in the Narita-PSW slice port budgets, section Shares on the routed top.
