============================
Narita-PSW integration notes
============================

Narita-PSW is delivered as one hard block of 4,513.92 x 2,256.96 um in IHP SG13G2. It holds four
placements of the hardened slice ``psw_slice`` (1,101.12 x 1,549.80 um) along its south edge, at
x = 10.08 + k x 1,130.88 um for k = 0 to 3 and y = 10.08 um, all in orientation R0, and the top's
own logic and band memory along its north edge. Release 1.1, like 1.0, is the layout of run R13, built by
``make handoff`` from commit c1614be. Every figure below comes from R13's whole sign-off runs of
both levels unless another source is named. These notes are for the chip team that places the block.
Port lists and register maps are in the Narita-PSW interface description, and the test procedures
in the Narita-PSW test description.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 44 18

   * - Clock
     - Port
     - Period
     - Source
     - Modes
   * - ``core_clk``
     - ``core_clk``
     - 8.70 ns
     - the chip's core clock, 115 MHz
     - ``func``, ``bist``
   * - ``ring_clk``
     - ``ring_clk``
     - 50 ns
     - the host's ring controller, 20 MHz, asynchronous to ``core_clk``
     - ``func``, ``bist``
   * - ``scan_clk``
     - ``core_clk``
     - 40 ns
     - the tester, 25 MHz, while ``test_mode`` is high
     - ``shift``

``ring_clk`` may stop while no request is up. A reload after a core reset waits until it runs
again.

The block has no clock divider and no other clock. Every path between ``ring_clk`` and
``core_clk`` passes a two-flop synchronizer or carries held data under a handshake. The block's
constraints bound these paths with ``set_max_delay -ignore_clock_latency`` and leave them out of
the hold checks, so the chip's constraints need no exception for them.

Both clock trees start at their ports. The port budgets below count from the mean clock arrival at
the block's registers, so the chip should clock the registers that talk to the block at about the
same insertion delay.

============ ========================= ========================= ==========
Clock        Mean arrival, slow corner Mean arrival, fast corner Skew
============ ========================= ========================= ==========
``core_clk`` 3.155 ns                  1.367 ns                  0.185 ns
``ring_clk`` 1.542 ns                  0.628 ns
============ ========================= ========================= ==========

The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C. Inside the block the 20
SRAMs are clocked about 0.6 ns before the registers around them, and each slice's clock pin is
trimmed so that the slice's registers lie within the spread of the top's. Both offsets are built
into the block's trees and are not seen at the ports.


Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low. Either can be asserted at any time,
asynchronously, and each is released inside the block through its own synchronizer. Both clocks
must run while either reset is asserted.

============== =============================== ==============================================
Reset          Minimum length                  Clears
============== =============================== ==============================================
``core_rst_n`` 8 ``core_clk`` cycles (69.6 ns) the core logic of the top and of all four slices
``ring_rst_n`` 4 ``ring_clk`` cycles (200 ns)  the register ring and its side of the handshake
============== =============================== ==============================================

The two resets are independent. A ring reset leaves the core running with its configuration, and a
core reset keeps the ring's configuration and reloads it into the core before ``src_ready`` rises.
The AXI4 interconnect or memory controller that serves the block must share ``core_rst_n`` and drop
its outstanding reads within a reset of that length, because the block forgets its reads on a core
reset and cannot accept their beats afterwards. What each port does during a reset is listed in the
section Resets at the ports of the Narita-PSW interface description.

At power-up both resets are asserted together. After their release the host runs BIST over the
ring and then sends the first frame, as the section Power-up procedure of the Narita-PSW test
description gives step by step.


Port timing
===========

The budgets are the input and output delays outside the block in the top's constraints
(``constraints/narita_psw.sdc``), counted from the mean clock arrival at the block's registers.
Each input is driven by ``sg13g2_buf_4`` and each output is loaded with 20 fF, so the chip must not
drive a port more weakly or load it more heavily without timing the block again. The minimum delay
outside is 0 ns at every port, which means that hold is met only if no input changes before that
mean arrival.

The slacks are those of the top's sign-off timing, with the chip's share taken at its full budget.
For an output they are the port's own worst path. For an input they are the worst endpoint whose
worst path starts at one of the group's ports, because sign-off lists one path an endpoint, and
"not listed" marks a group at which no such path starts.

.. list-table:: Port budgets and slack in ``func`` and ``bist`` (both modes give the same figures)
   :header-rows: 1
   :widths: 40 10 16 17 17

   * - Ports
     - Edge
     - Budget outside
     - Setup, slow
     - Hold, fast
   * - AXI4 inputs (``m_axi_arready``, ``m_axi_rvalid``, ``m_axi_rid``, ``m_axi_rdata``,
       ``m_axi_rlast``)
     - north
     - 4.3 ns
     - +1.215 ns
     - +0.112 ns
   * - AXI4 outputs (``m_axi_arvalid``, ``m_axi_arid``, ``m_axi_araddr``, ``m_axi_arlen``,
       ``m_axi_arsize``, ``m_axi_arburst``, ``m_axi_rready``)
     - north
     - 4.3 ns
     - +1.982 ns
     - +0.168 ns
   * - Source stream inputs (``src_valid``, ``src_data``, ``src_sof``)
     - west
     - 3.5 ns
     - +0.106 ns
     - +0.089 ns
   * - ``src_ready``
     - west
     - 3.5 ns
     - +0.618 ns
     - +0.393 ns
   * - ``res_ready``
     - east
     - 3.5 ns
     - +0.647 ns
     - +0.194 ns
   * - ``res_valid``, ``res_data``
     - east
     - 3.5 ns
     - +3.030 ns
     - +0.270 ns
   * - ``wb_in``
     - west
     - 3.9 ns
     - +2.475 ns
     - +0.134 ns
   * - ``wb_out``
     - east
     - 3.9 ns
     - +1.976 ns
     - +0.348 ns
   * - Ring inputs (``ring_si``, ``ring_shift``, ``ring_capture``, ``ring_update``)
     - south
     - 20 ns
     - +23.801 ns
     - not listed
   * - ``ring_rst_n`` (recovery and removal)
     - south
     - 20 ns
     - +28.462 ns
     - +0.242 ns
   * - ``ring_so``
     - south
     - 20 ns
     - +28.408 ns
     - +0.403 ns
   * - ``core_rst_n`` (recovery and removal)
     - north
     - 3.48 ns
     - +3.725 ns
     - +0.117 ns
   * - ``scan_in``
     - south
     - 3.48 ns
     - +1.883 ns
     - +0.024 ns
   * - ``scan_out``
     - south
     - 3.48 ns
     - +0.404 ns
     - +0.401 ns

The ring's budgets are taken against ``ring_clk`` and its period of 50 ns. Every port without a
budget of its own has 40% of the period (3.48 ns at 8.70 ns), and in ``shift`` every port has 40%
of the scan period (16 ns). In ``shift`` the worst slacks are +15.728 ns of setup at the slow
corner (``core_rst_n`` to the slices' reset pins) and +0.023 ns of hold at the fast corner
(``scan_in[7]``).

The tightest margin for the chip is the source stream's: ``src_valid`` reaches the intake's
``frame_open`` register with +0.106 ns at the slow corner, so the encoder must deliver it within
its 3.5 ns. The smallest hold margins are at the scan inputs, where the tester's timing decides.

Sign-off times the top with the slice's timing views. Flat timing across both levels with the
extracted parasitics of both (run record Closure: run R13) closes in every mode at both corners,
with +0.173 ns of setup in ``func`` and ``bist`` and +0.052 ns of hold. The slice's own port
budgets, which the top keeps at each of the four placements, are given in the Narita-PSW slice port
budgets.


Pins and layers
===============

The pin map (Narita-PSW pin map) lists every signal pin with its layer and centre, the supply
straps, the slice placements and the spare cells, all generated by ``scripts/pin_map`` (``make
pin-map``) from the routed DEF of R13. The pins sit on the edges as follows.

=====  ====================================================================  ==============
Edge   Interfaces                                                            Layers
=====  ====================================================================  ==============
North  ``core_clk``, ``core_rst_n``, AXI4 read                               Metal4
West   source stream, ``wb_in``                                              Metal3, Metal5
East   results, ``wb_out``                                                   Metal3, Metal5
South  register ring, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  Metal4
=====  ====================================================================  ==============

The north pins enter through the gap between the second and third band macros, where the AXI
registers sit, and the side pins stay within the height of the band. The south pins spread over
the full width, with the scan pins of each slice's chains below that slice.

.. table:: Layers inside the outline

   ================ =============================================================================
   Layer            Use
   ================ =============================================================================
   Metal1 to Metal5 signals in the slices and the top, standard-cell rails on Metal1
   TopMetal1        slice grid and slice supply pins, and top signals
   TopMetal2        the top's power grid
   ================ =============================================================================

The block uses every routing layer of the kit, so the chip routes no signal across it. TopMetal2
inside the outline belongs to the block's grid.


Crossing bus
============

``wb_in`` and ``wb_out`` carry the loop filter's 144-bit write-back across the block, west to east,
on ``core_clk``. Narita-PSW only passes it through. There are exactly two pipeline stations inside
the outline, so ``wb_out`` is ``wb_in`` delayed by two ``core_clk`` cycles. The stations have no
reset and no enable, so the latency stays two cycles through any reset of this block, and only
``core_clk`` has to run.

Station 1 registers ``wb_in`` straight from the west pins, and station 2 drives ``wb_out``
straight to the east pins. Their centres lie at x = 1,496 and 3,001 um (the target check of R13),
which gives hops of about 1,496, 1,505 and 1,513 um. With 3.9 ns outside the block at each edge, the
first and the last hop have 8.70 - 3.9 - 0.25 = 4.55 ns inside it. The station flops are scan flops
on the top's chains, so ``wb_out`` carries no bus data while ``test_mode`` is high.


Power supply
============

The block has one supply, ``VDD`` and ``VSS``, at a nominal 1.20 V. The SRAMs' array supply
(``VDDARRAY!``) is joined to ``VDD`` inside the block. The top's grid is a set of straps on
TopMetal2 that run the full width of the block and end on its west and east edges: 56 for each net,
4 um wide at a 40 um pitch, with ``VSS`` centred at y = 13.78 + 40 n um and ``VDD`` at
y = 33.78 + 40 n um. The block must be fed at the west and the east end of every strap. Sign-off
takes its feed points 1.0 um inside each end (x = 1.0 and 4,512.92 um), 112 for each net, from
``signoff/narita_psw.supply.toml``, which ``scripts/supply_feeds`` generates from the routed DEF.
The slice is fed by the top's grid over its TopMetal1 supply pins.

The static IR drop limit of 3% of a rail is split into 1.5% inside the slice and 1.5% in the top,
because the drops of the two levels add. Both figures take ideal supplies at the feed points, so
the chip's own grid must deliver the supply there within the chip's budget.

.. table:: Static IR drop, worst point of each rail

   ========== ====== ================= ====== ======================================
   Level      Net    Drop              Limit  Fed at
   ========== ====== ================= ====== ======================================
   psw_slice  VDD    0.047% (0.563 mV) 1.5%   its 72 TopMetal1 pin shapes of the net
   psw_slice  VSS    0.036% (0.429 mV) 1.5%   its 72 TopMetal1 pin shapes of the net
   narita_psw VDD    0.658% (7.89 mV)  1.5%   the 112 feed points of the net
   narita_psw VSS    0.622% (7.47 mV)  1.5%   the 112 feed points of the net
   ========== ====== ================= ====== ======================================

Added up, the worst ``VDD`` drop is 0.705% of the rail, against the 3% limit.


Power
=====

The power figures are those of the sign-off power check at each level. Activity comes from the
testbench's workload run (``test=workload``, 720.8 us of simulated time) in the ``func`` mode at
8.70 ns, and power is computed at the typical corner (1.20 V, 25 C). The activity comes from a
simulation without cell delays, so glitch power is left out.

.. table:: Power on the workload

   ========================= ========= ========= =========== ===========
   Level                     Total     Clock     SRAM macros Leakage
   ========================= ========= ========= =========== ===========
   psw_slice, each placement 24.67 mW  5.46 mW   1.79 mW     0.008 mW
   narita_psw, whole block   174.8 mW
   ========================= ========= ========= =========== ===========

The top's figure counts each of the four slices at the 24.67 mW of the slice's own run, so
98.7 mW are the slices and 76.1 mW the top's own cells and band macros, of which 16.8 mW are its
clock.


Spare cells
===========

Both levels carry spare cells for metal-only changes (``flow/spares.tcl``). They are placed in
groups on an even grid over the rows that hold no macro, block or keep-out, after scan stitching.

============ ====== ===== ================================================================
Level        Groups Cells Group
============ ====== ===== ================================================================
psw_slice    15     135   ``sg13g2_inv_2``, ``sg13g2_buf_2``, ``sg13g2_nand2_1``,
                          ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_mux2_1``,
                          ``sg13g2_dfrbp_1`` and two ``sg13g2_tielo``
narita_psw   30     270   the same nine cells
============ ====== ===== ================================================================

A cell is named ``spare_<group>_<kind>``, with the kinds ``inv``, ``buffer``, ``nand``, ``nor``,
``aoi``, ``mux``, ``flop``, ``tie0`` and ``tie1``. Every input, the flop's clock and reset
included, is tied low through the group's two tie cells, and every output is left open. The spare
flops are on no scan chain and outside the clock tree, so a flop that is put to use must be joined
to the clock tree as part of the change, and it stays off the chains. A change in a slice's spares
applies to all four placements, because there is one slice layout. The box of every group, in the
coordinates of its level, is listed in the section Spare cells of the Narita-PSW pin map.


Slice port budgets and test
===========================

The slice's port budgets, its share of each boundary path against the top's in each of the four
placements, are derived and measured in the Narita-PSW slice port budgets. The chip never meets a
slice port, but a new top floorplan must measure the shares again as that document says.

Memory BIST, scan and their procedures are described in the Narita-PSW test description: the 20
fail bits and their macros, the power-up BIST over the ring, the 16 scan chains of 1,747 or 1,748
flops, and the scan chain listings. Some of its procedures were simulated on R12 only, as its
section Simulations says.


Known limitations
=================

* Release 1.1 is signed off: the whole and release sign-off runs of both levels end SIGNOFF PASS on
  the R13 layout. The slice's sign-off runs the top's testbench on a harness generated from the
  top's RTL, with a monitor of the slice ports beside each slice. The top's own sign-off runs the
  same testbench on ``narita_psw`` without them, because there they would reach inside the design.
  The mutant survivors and their effect at the ports are in the section Mutant survivors of the
  Narita-PSW design review.
* The design is far larger than its estimate. As routed in R13 a slice holds 29,815 cells and the
  top 59,818 of its own, 179,078 in all, against about 79,000 in the requirements (run record Cell
  counts and the choice of AD_UNITS). The outline was sized from the routed areas at 52%
  utilization, which gives the die of 10.19 mm2.
* The top's whole run leaves out the kit's extra DRC rules, as at a release, and they run
  separately (``make drc-extra``). On the R13 layout seven of that run's nine parts ended, and
  marked only two M3.d spots at slice wire ends, where the sign-off command's black-box view of
  the slice drops the via pads under them; the real Metal3 there is 0.1449 um2 against 0.144. The
  parts with the latch-up rules LU.c and LU.c1 and with the deck's remaining rules do not end on
  the whole die within a working session (three runs of 3 h 36 min, 4 h 41 min and 4 h 50 min).
  In their place the kit's whole extra deck was run on 23 overlapping strips of the top
  (``make windowed-extra``), and it counts no marker. Both stand open as ``tool:`` items, so the
  top's extra-rule DRC has no sign-off verdict (run record DRC with the kit's extra rules, and
  antenna rules across the slice's edge). The slice's whole run includes the extra rules, and its
  DRC passes.
* The GDS holds no metal fill, and sign-off's DRC leaves the density rules out. The chip's fill
  and density check must cover the block. The rows hold plain fill cells only, because the kit's
  decap cells break rule M1.b.
* The IR figures are static, and the power figures are at the typical corner without glitch power.
  No dynamic drop or electromigration was checked.
* The hand-off has no abstract or timing view of the top itself. The chip reads the top's DEF or
  GDS, its netlist, parasitics and constraints, and the slice's views for timing.
* The top's global route ends 1,461 tracks over the router's adjusted capacity, all on edges that
  still had free tracks, and detailed routing ended with no violation.
* Read errors on AXI4 are not reported, because the block has no ``m_axi_rresp`` input.
* No scan patterns are delivered. The test team generates them from the routed netlists.
