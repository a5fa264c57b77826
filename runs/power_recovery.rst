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

===================  ======  ======  ======  =====  ======
Unit                 Flops   Clock   Logic   Macro  Total
===================  ======  ======  ======  =====  ======
``u_search``         9.238   3.645   4.479   0      17.363
``u_band``           4.280   1.881   0.496   4.568  11.226
``u_alloc``          6.604   2.878   0.366   0      9.848
``u_port0`` to 3     11.075  4.637   3.173   0      18.883
``u_wb_station1,2``  2.857   0.528   3.291   0      6.677
``u_intake``         1.457   0.711   0.217   0      2.385
``u_ring_core``      1.627   0.689   0.001   0      2.316
``u_axi``            1.230   0.390   0.338   0      1.957
output ports         0       0       1.741   0      1.741
``u_band_fill``      0.870   0.317   0.009   0      1.196
``u_bist``           0.546   0.241   0.004   0      0.791
``u_merge``          0.501   0.238   0.005   0      0.744
sum (all units)      40.602  16.811  14.132  4.568  76.114
===================  ======  ======  ======  =====  ======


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

Gating
------

The RTL gates the groups of the measures, each on its own ``psw_clock_gate`` with an enable of
at most two gates from flops, and a gated register loads on its gate alone. The specification's
section Clock gating lists every group with its enable and expected saving: 166 gates at the top
and 76 in a slice, shared modules included. Synthesis drops the load multiplexers, so the top
synthesizes to 31,879 cells against 44,168 and the slice to 21,121 against 22,327, with the same
registers.

Four findings changed the RTL, three before layout and one after the first sign-off run:

* With ``test_mode`` high every gate is open, so a gated register loads in every cycle. The
  testbench's ``test_mode`` run holds the source port through a core reset, and it failed with
  the ring core's ``cfg_valid`` and the merger's ``in_flight`` gated, and in the slice with
  ``next_request`` and ``result`` gated (``reset_hold``, ``wreq_data`` 0x0ffcfff against 0).
  These four stay on the free clock.
* The band's read tags, the intake's column sums and the allocator's queue and held rectangles
  were unpacked arrays written one element on each gate. The sign-off command's mutant prover
  read each as a memory with many write clocks, could not model it (``Cannot find the model for
  subcircuit $mem_v2``), and so proved no top survivor equivalent: the top's draw caught 25 of 30
  against 26. The first two are now packed.
* The allocator's queue entries, held rectangles and request word loaded in more cycles than in
  release 1.1, on shallow enables, and their unit proof stayed undecided after 20 minutes. They
  are back on the free clock with release 1.1's loads, which gives up at most 6 mW of the
  estimate. The coarse search's SAD tags are back on the free clock too, because the first unit
  proof found that a band return outside a search would reach the ranking with a stale tag.
* The sign-off command's gate-level runs start from random register values with the reset
  already low, so no reset edge comes. Registers with an asynchronous reset behind a shut gate
  kept their random values: the BIST sequencers started a run and a collar set its fail bit (the
  slice's first whole run on R14, seeds 2 and 3, ``psw_sram_512x64.sv:54`` and ``slice monitor
  bist_fail``). Such gates now also open while the reset is low. In the same run the slice
  monitor's ``reset_hold`` check failed in ``test_mode``, where every gate is open, because the
  gated data of the window request and result skid buffers took their inputs during the reset;
  those two keep release 1.1's load enables (``GATE_DATA`` at 0). All ten bench runs then passed
  in RTL from zero, ones and three random starts.

Proofs and draws before layout
------------------------------

``make gating-equiv`` proves every changed unit equal to release 1.1 with the test enable at 0:
28 units, the slice and the top with their changed units boxed, and five readers of data that a
gate now keeps while its valid is low. The equivalence checker decides 21 of them. The other 12
are proved by property-directed reachability on a miter of the two RTLs: the units that load
registers in other cycles than before (``psw_top_bist``, ``psw_axi_rd``, ``psw_best_select``,
``psw_search_seq``, and ``psw_win_alloc`` for its fill beat), both levels and the five readers,
where the checker found no relation between the register sets and gave no answer. The list of
units and methods is ``checks/gating_equiv/units``. On the RTL of commit 5da559e, 28 units proved in
one run and the other five, whose gates open in reset, proved by that method in a second (unit
list of commit 9ca4fe1), in 7 minutes on four cores in all. ``make gating-equiv-fault`` shows three
planted faults as differences, among them a skid buffer whose output gate misses the end of a stall.

Layout R14
----------

The gated design is smaller, so the outline was solved again from the built one, each time from
the routed cell areas of the last build (``flow/config_outline.tcl``):

======  ======================  ======================  ============  ============  =====================
Run     Slice (um)              Die (um)                Slice util.   Band util.    Note
======  ======================  ======================  ============  ============  =====================
R14a    1101.12 x 1549.80       4513.92 x 2256.96       51.3%         49.2%         release 1.1's outline
R14b    1086.72 x 1549.80       4456.32 x 2228.16       51.9%         51.5%         from R14a's areas
R14c    1085.76 x 1549.80       4452.48 x 2226.24       51.9%         52.7%         from R14b's areas
R14d    1087.68 x 1546.02       4460.16 x 2230.08       52.0%         51.9%         from R14c's areas
R14e    1087.68 x 1546.02       4460.16 x 2230.08       52.4%         52.6%         read-data strips
R14     1087.68 x 1546.02       4472.64 x 2236.32       52.4%         51.6%         top's side margins
======  ======================  ======================  ============  ============  =====================

The top's routed cell area moved from 921,594 um2 in R14b to 950,238 um2 in R14c, with the packed
arrays and one site less of slice width, and the check's window of 51.5% to 52.5% is narrower
than that step. R14d to R14 keep the slice outline solved from R14c's areas.

The first R14 build failed the slice's electrical check: 16 A_DOUT pins of the full bank south of
the core region carried up to 91 fF against the macro's 64 fF, because the placer had pulled their
read-data registers into the SAD array. The flow's own limit report leaves A_DOUT out, since the
flow's view of the macro gives it no limit. Each slice macro's read-data register is now held to a
strip of five rows along its pin edge, as the band's are at the top (``flow/config_psw_slice.tcl``).
R14d also showed the two RTL faults of the last item in the list above, so R14e has the mended RTL
and the strips. Its top routed 968,726 um2 of cells, 52.6% of the band, and band macro 0 was clocked
0.720 ns ahead of its registers against the 0.6 +- 0.1 ns of the targets check. The slice kept its
outline, since its whole run had begun, and the top's west and east margins grew in whole sites
to 16.32 um until the band held R14e's cells at 52%. The ECO now also gives an SRAM clock that comes
out more than its tolerance early a buffer ahead of its clock pins, which it did for band macros 1
and 3 in R14. The top of R14 was built against R14e's slice. A clean build of commit 20ec043 (``make
handoff THREADS=4`` in a new clone, 25 December) gave both routed DEFs byte for byte those of R14,
so the committed flow builds R14 as it stands.

Sign-off and result
-------------------

A first whole run of the top and a first release run of the slice, at commit bdd98e1, read their
GDS files while a ``make`` of the pictures merged them again from the same DEFs, and both failed
LVS on it (``486067 shapes of the database are missing from the GDS``). The top's run also failed
its crossings check on an entry for scan paths from the ring into the slices, which R14's chains
no longer have and which is removed (commit 5c0b290). No ``make`` may run in ``build/`` while a
sign-off run reads it.

The runs of record read R14 from commit 20ec043 on 25 December, with no ``make`` in ``build/``
meanwhile: the slice's whole run with ``--record`` and its release run side by side, then the top's
whole run with ``--record`` and its release run. All four end SIGNOFF PASS (``release_1_2.rst``).
The figures (mW, and nJ for the energy) are those of the whole runs:

=================================  ==========  ==========  ==========  ==========
Figure                             Slice R13   Slice R14   Top R13     Top R14
=================================  ==========  ==========  ==========  ==========
clock                              5.461       4.371       16.813      10.373
sequential                         13.280      9.633       40.602      21.493
combinational                      4.143       4.203       14.130      12.618
macro                              1.788       1.793       103.260     84.569
leakage                            0.008       0.008       0.015       0.014
``power_mw``                       24.673      20.000      174.806     129.052
top's own cells and band macros                            76.114      49.052
``workload_energy_nj``             17,784.8    14,416.5    126,003.9   93,023.6
=================================  ==========  ==========  ==========  ==========

The whole block spends 26.2% less energy on the workload, against the 10% of the target, and the
cycle counts are unchanged; the top's goals check passes the energy goal and the three cycle-count
goals. The measured cut of 45.8 mW is 80% of the 57 mW of upper estimates, although the
allocator's queue and held rectangles, the slice's window request and result buffers and four
registers of the ``test_mode`` run went back on the free clock. The clock tree fell from 16.8 to
10.4 mW at the top and from 5.5 to 4.4 mW in a slice, and the flops from 40.6 to 21.5 mW and from
13.3 to 9.6 mW.

One attempt reached the target, so no second or third was needed. A scratch power check of the
top the day before, with each slice at 19.985 mW from an earlier slice run, had given 128.992 mW
and 92,980.2 nJ; the figures above replace it.
