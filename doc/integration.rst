============================
Narita-PSW integration notes
============================

Narita-PSW is delivered as one hard block of 4,392.96 x 2,196.48 um in IHP SG13G2. It holds four
placements of the hardened slice ``psw_slice`` along its south edge and the top's own logic and band
memory along its north edge. These notes are for the chip team that places it, and for the test
team. Port lists and register maps are in the Narita-PSW interface description.


Clocks
======

============ ============ ======= =================================================
Clock        Port         Period  Notes
============ ============ ======= =================================================
``core_clk`` ``core_clk`` 8.70 ns 115 MHz in functional use and during BIST
``ring_clk`` ``ring_clk`` 50 ns   20 MHz, asynchronous to ``core_clk``
``scan_clk`` ``core_clk`` 40 ns   25 MHz scan shift and capture, ``test_mode`` high
============ ============ ======= =================================================

The block has no clock divider and no other clock. All paths between ``ring_clk`` and ``core_clk``
go through a two-flop synchronizer or carry held data under a handshake. The constraints bound these
paths with ``set_max_delay -ignore_clock_latency`` and exclude them from hold checks. The chip's
constraints need no exception for them.

Inside each slice the SRAMs are clocked about 0.6 ns before the registers around them. This skew is
built into the block's clock trees and is invisible at the ports.


Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low. Either can be asserted at any time,
asynchronously, and each is released inside the block through its own synchronizer. ``core_rst_n``
must stay low for at least 8 ``core_clk`` cycles (69.6 ns) and ``ring_rst_n`` for at least 4
``ring_clk`` cycles (200 ns). Both clocks must run while either reset is asserted. The two resets
are independent. A ring reset leaves the core running with its configuration, and a core reset keeps
the ring's configuration and reloads it into the core.

The AXI4 interconnect or memory controller that serves this block must share ``core_rst_n`` and drop
its outstanding reads within a reset of that length, because the block forgets its reads on a core
reset and cannot accept their beats afterwards.

At power-up both resets are asserted together. A typical bring-up is:

#. Release ``ring_rst_n`` and ``core_rst_n``.
#. Shift the configuration into the ring with ``bist_start`` set and pulse ``ring_update``.
#. Poll the status (``ring_capture`` and 161 shifts) until ``bist_done`` is 1, about 20,500 core
   cycles (178 us) later, and check the 20 fail bits.
#. Send the first frame with ``src_sof`` on its first beat.

Write ``bist_start`` between frames. A start captured during a frame waits for that frame to end:
its remaining blocks are still accepted, and BIST runs once the last result has left and no read is
outstanding.


Port budgets
============

============================================= ============ ==========================================
Interface                                     Edge         Input and output delay outside the block
============================================= ============ ==========================================
AXI4 read (``m_axi_*``)                       north        4.3 ns
Source stream (``src_*``)                     west         3.5 ns
Results (``res_*``)                           east         3.5 ns
Crossing bus (``wb_in``, ``wb_out``)          west, east   3.9 ns
Register ring (``ring_*``)                    south        20 ns of the 50 ns ring period
Every other port, and every port in ``shift`` north, south 40% of the period (3.48 ns, 16 ns in shift)
============================================= ============ ==========================================

The budgets count from the mean clock arrival at the block's registers. The block is timed with each
input driven by ``sg13g2_buf_4`` and each output loaded with 20 fF, so the chip must not load a port
more heavily or drive it more weakly without timing it again.

.. table:: Pins by edge

   ===== ==== ========================================================= ===================
   Edge  Pins Interfaces                                                Span
   ===== ==== ========================================================= ===================
   North 122  ``core_clk``, ``core_rst_n``, AXI4 read                   361 um AXI gap
   West  211  source stream, ``wb_in``                                  band, 626 um
   East  194  results, ``wb_out``                                       band, 626 um
   South 41   register ring, ``scan_en``, ``test_mode``, ``scan_*``     full width
   ===== ==== ========================================================= ===================

The north pins enter through the gap between the second and third band macros, where the AXI
registers sit. The side pins stay within the band, 20 um clear of its corners. Pins are on Metal3
and Metal5 on the west and east edges and on Metal4 on the north and south edges.


Crossing bus
============

``wb_in`` and ``wb_out`` carry the loop filter's 144-bit write-back across the block, west to east,
on ``core_clk``. Narita-PSW only passes it through. There are exactly two pipeline stations inside
the outline, at about one third and two thirds of the width, so ``wb_out`` is ``wb_in`` delayed by
two cycles. Because the stations have no reset and no enable, the latency stays at two cycles
through any reset of this block and only ``core_clk`` has to run. The bus is routed on Metal5 within
the band, and each of its three hops is about 1,464 um long. With 3.9 ns outside the block at each
edge, the first and last hops have 8.70 - 3.9 - 0.25 = 4.55 ns inside it.


Power
=====

The block has one supply, ``VDD`` and ``VSS``, at a nominal 1.20 V. The SRAMs' array supply
(``VDDARRAY!``) is joined to ``VDD`` inside the block. The top's grid is a set of TopMetal2 straps,
4 um wide at a 40 um pitch for each net, that run the full width of the block and end on its west
and east edges. The chip's grid feeds them there. TopMetal2 inside the outline belongs to the
block's grid, and the chip must not route signals on it.

.. table:: Layers

   ================ =============================================================================
   Layer            Use inside the block
   ================ =============================================================================
   Metal1 to Metal5 signals in the slices and the top, slice standard-cell rails on Metal1
   Metal5           straps across the SRAMs' Metal4 supply pins, and the crossing bus in the band
   TopMetal1        slice grid and slice supply pins, and top signals
   TopMetal2        top power grid
   ================ =============================================================================

The static IR drop limit of 3% per rail is split into 1.5% inside the slice and 1.5% in the top, so
the chip's grid must deliver the supply to the block's feed points within the chip's own budget. The
block's share is to be measured by the sign-off power grid check.


Memory BIST
===========

Each of the 20 macros has a BIST collar and is tested at each power-up. The run uses March C- with
four word backgrounds (0x00, 0x55, 0x33 and 0x0F, repeated over 64 bits), 40 operations a word, on
all macros at once. A run took 20,489 core cycles in our testbench, 178 us at 115 MHz, and the block
counts the run's cycles in the status.

.. table:: Macros and their fail bits

   ========== =================================== ================================
   Status bit Macro                               Location
   ========== =================================== ================================
   0 to 3     ``RM_IHPSG13_1P_512x64_c2_bm_bist`` band macros 0 to 3, west to east
   4 + 4s     ``RM_IHPSG13_1P_256x64_c2_bm_bist`` slice s, full-resolution bank 0
   5 + 4s     ``RM_IHPSG13_1P_256x64_c2_bm_bist`` slice s, full-resolution bank 1
   6 + 4s     ``RM_IHPSG13_1P_256x64_c2_bm_bist`` slice s, half-resolution bank
   7 + 4s     ``RM_IHPSG13_1P_64x64_c2_bm_bist``  slice s, source buffer
   ========== =================================== ================================

To run BIST, write any valid configuration with bit 160 (``bist_start``) set and pulse
``ring_update``. The core starts the run once no block is in flight and no AXI read is outstanding.
The start is a one-time command. A later reload of the same shadow after a core reset does not start
BIST again. Poll with ``ring_capture``, and read ``bist_done`` (bit 20), the fail bits (bits 19 to
0) and ``bist_cycles`` (bits 38 to 23). A run interrupted by a core reset leaves ``bist_done`` at 0
and must be started again.

BIST leaves the band and the slices' window banks without valid content. The next frame fills them
again, so BIST may run between any two frames.


Scan
====

The block uses the kit's scan flops (``sg13g2_sdfrbpq_1`` and its relatives), with 16 chains at the
boundary: three in each slice and four in the top. In the stitched netlists of run R7 all 16 chains
hold 1,747 or 1,748 flops at 25 MHz, which is about 70 us of shift for each load.

.. list-table:: Test pins
   :header-rows: 1
   :widths: 22 78

   * - Pin
     - Setting
   * - ``test_mode``
     - 1 for the whole scan test. The ring logic is then clocked by ``core_clk``, the reset
       synchronizers are bypassed and all clock gates are open.
   * - ``scan_en``
     - 1 to shift, 0 to capture
   * - ``core_clk``
     - scan clock, 40 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - high during shift. With ``test_mode`` high they reach the flops directly and can be
       pulsed in a capture cycle.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chain inputs and outputs

Shift and capture are timed in one mode at 40 ns. ``ring_clk`` is not used while ``test_mode`` is
high. The SRAMs are not in the chains. Their read-data registers are, and the pattern generator must
treat ``A_DOUT`` as unknown. Shifting drives random values onto the macros' functional pins and can
write them, so scan test destroys the memory content, and BIST or a new frame must follow before
functional use.

Chains 0 to 11 end in the slices. Chain 3s + j runs through a segment of the top's flops near slice
s and then through that slice's chain j, and the top segments are sized so that all 16 chains come
out within 10%. Chains 12 to 15 hold the rest of the top, including the ring logic. The order of the
flops in each chain comes from the stitched netlist of each level.


What is not yet done
====================

These items are open at the time of writing:

* Both levels are routed to GDS with clock trees, and the slice's routed views are written, but no
  whole sign-off run has passed yet, and flat timing across both levels with extracted parasitics
  has not run. The figures marked "to be measured" in the specification will come from those runs.
* The clock trees clock the 20 SRAMs about 0.6 ns before their registers. The top's tree is not yet
  balanced against the slices' insertion delay, which costs about 1,180 hold buffers at the top.
* The top's IR drop has not been measured with its real feed points at the west and east ends.
* The slice's port budgets come from placed runs with ideal clocks at both levels. They must be
  measured again with both clock trees.
* The top has 44,286 cells at its first synthesis, within the size check's bound of 45,000 but about
  three times the estimate of 15,000.
* All ten runs of the testbench pass on the RTL, in Verilator and in the four-state simulator, and
  the slice's gate-level simulation of every run (synthesized and routed netlists) passes. The top's
  gate-level simulation with the routed slices is not yet recorded.
* Read errors on AXI4 are not reported, because the block has no ``m_axi_rresp`` input.
* No scan patterns are delivered. The test team generates them from the stitched netlists.
