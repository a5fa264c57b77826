Power recovery (release 1.2)
============================

Release 1.1 draws 174.8 mW on the testbench's workload. This record holds the breakdown that the
release 1.2 measures come from, the expected savings against the target, and the runs that follow.

Baseline
--------

The baseline is release 1.1's layout R13 (routed DEFs ``0ee0bde0`` for the slice and ``73c54b3c``
for the top), measured by the whole ``signoff run`` of each level with ``--record`` (sign-off
command 1.6d, design files as at commit d8674d1). The power check runs the workload on the routed
netlist with its parasitics at the typical corner, and a slice counts at its own run's figure.

==============================  ==============  ==============
Figure                          ``psw_slice``   ``narita_psw``
==============================  ==============  ==============
``power_mw``                    24.673          174.806
``workload_ns``                 720,821.1       720,821.1
``workload_energy_nj``          17,784.8        126,003.9
clock                           5.461           16.813
sequential                      13.280          40.602
combinational                   4.143           14.130
macro                           1.788           103.260
leakage                         0.008           0.015
==============================  ==============  ==============

The top's macro figure holds the four slices (4 x 24.673 mW) and the four band macros
(4.568 mW), so the top's own cells draw 71.5 mW and the band macros with them 76.1 mW. The
target of 10% is 17.48 mW less at the same workload time, since the workload's length does not
change.

Breakdown by unit
-----------------

``scripts/power_breakdown`` (``make power-breakdown``) reads the power check's per-instance table
with the activity it was computed with and the routed netlist. A cell whose name carries no unit
(synthesized logic, clock and repair buffers) is shared among the units of the named flops,
gates, macros and ports in its forward cone. The sums equal the command's figures by kind: flops
are its sequential power, clock gates and clock tree its clock power, the rest its
combinational power.

Slice, in mW:

================  ======  ===========  ==========  =====  =====  ======
Unit              Flops   Clock gates  Clock tree  Logic  Macro  Total
================  ======  ===========  ==========  =====  =====  ======
``u_array``       4.737   0.040        1.525       3.230  0      9.532
``u_banks``       1.761   0            0.929       0.312  1.455  4.457
``u_ports``       2.734   0            1.004       0.166  0      3.904
``u_source``      1.353   0.055        0.739       0.347  0.333  2.828
``u_ctrl``        1.344   0            0.570       0.004  0      1.918
``u_seq``         0.625   0            0.267       0.038  0      0.930
``u_best``        0.514   0            0.254       0.045  0      0.812
``u_bist``        0.211   0            0.078       0.001  0      0.290
sum               13.280  0.096        5.366       4.143  1.788  24.673
================  ======  ===========  ==========  =====  =====  ======

Top's own cells and band macros, in mW (units under 0.5 mW left out):

===================  =====  ==========  =====  =====  ======
Unit                 Flops  Clock tree  Logic  Macro  Total
===================  =====  ==========  =====  =====  ======
``u_search``         9.238  3.645       4.479  0      17.363
``u_band``           4.280  1.881       0.496  4.568  11.226
``u_alloc``          6.604  2.878       0.366  0      9.848
``u_port0`` to 3     11.075 4.637       3.173  0      18.883
``u_wb_station1,2``  2.857  0.528       3.291  0      6.677
``u_intake``         1.457  0.711       0.217  0      2.385
``u_ring_core``      1.627  0.689       0.001  0      2.316
``u_axi``            1.230  0.390       0.338  0      1.957
output ports         0      0           1.741  0      1.741
``u_band_fill``      0.870  0.317       0.009  0      1.196
``u_bist``           0.546  0.241       0.004  0      0.791
``u_merge``          0.501  0.238       0.005  0      0.744
sum (all units)      40.602 16.811      14.132 4.568  76.114
===================  =====  ==========  =====  =====  ======

A flop draws about 4.3 uW on the clock alone, so the registers that hold their value cost as
much as those that work. In the slice, 3,076 of 4,928 flops change their output in under 5% of
the cycles, and in the top 5,920 of 8,341. The whole refinement controller (319 flops) holds for
99.9% of the cycles, and so do the skid buffers of every port, the allocator's request FIFOs and
held rectangles (1,104 flops), the coarse search's source block and candidate registers, the
band fill's registers and all BIST collars and sequencers. The largest registers are listed in
the generated tables (``build/power_breakdown/``).

Logic that switches while its result is unused shows in two places. The fill data registers of
all four port banks (``u_portN.slice_wfill_data``, 64 flops each) and the allocator's
``wfill_data`` change in 50.6% of the cycles, which is every AXI beat, although each beat is
written into one slice only. The crossing-bus stations carry random data in every cycle (1.4 mW
of flops and 1.6 mW of logic each), and they stay on the free-running clock. The coarse array's
adder tree draws 4.5 mW of logic, and its pair sums change in 17% of the cycles.

Measures and expected savings
-----------------------------

Memory enables are already access-only and save nothing. The measures are clock gates on
register groups and operand holding. For each group, the expected saving is its flops' power
with their share of the clock tree, times the fraction of cycles in which no flop of the group
changes. That fraction is at least the gate's shut time, so each figure is an upper estimate.
A gate cell costs about 2.2 uW while it toggles, which is left out.

=================================================  ======  ======================
Measure (level)                                    Flops   Expected saving (mW)
=================================================  ======  ======================
Port banks' skid buffers (top)                     1,616   10.04
Port banks' block and fill data (top)              608     2.42
Result and address skid buffers (top)              182     1.04
Allocator requests, rectangles and bursts (top)    1,337   6.32
Coarse search between blocks (top)                 1,625   7.55
Band fill (top)                                    146     1.04
Intake (top)                                       260     1.48
BIST collars and sequencer (top)                   135     0.94
Top, sum                                                   30.83
Port skid buffers (slice)                          400     2.46
Refinement controller (slice)                      319     1.91
Best select (slice)                                112     0.53
Search sequencer (slice)                           130     0.63
BIST collars and sequencer (slice)                 133     0.99
Slice, sum (counted four times at the top)                 6.53 (26.12)
Whole block                                                56.95
=================================================  ======  ======================

The sum is 57 mW against the 17.48 mW that the target needs, so the measures can fall short of
their estimates by two thirds and still meet it. Holding the coarse array's operands between
blocks is not in the table: its share of the 4.5 mW of logic depends on how long the array
idles, which the activity does not give.

The figures come from ``make power-breakdown`` on the whole runs above, with the groups in
``scripts/power_measures.tsv``.
