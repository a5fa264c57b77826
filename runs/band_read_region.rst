Band read-data registers at the pin edge
========================================

In R3, the first top placement in the new outline, the worst setup path of the top was a band
read. A 512-word read takes 6.75 ns from the clock at the slow corner with the 5% derate, and the
read-data register sat far enough from its macro's pins that the placer put three buffers on the
``A_DOUT`` wire. Its Q also drives the coarse array below, which pulled it away from the macro.

::

   0.000    0.000 ^ u_band.g_macro[0].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
   6.746    6.746 ^ u_band.g_macro[0].u_sram.u_macro/A_DOUT[3] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   0.585    7.331 ^ max_cap10716/X (sg13g2_buf_1)
   0.432    7.763 ^ rebuffer3468/X (sg13g2_buf_8)
   0.162    7.924 ^ rebuffer3469/X (sg13g2_buf_1)
   0.000    7.925 ^ u_band.g_macro[0].u_sram.rdata[3]$_DFF_P_/D (sg13g2_sdfrbpq_1)
            0.194   slack (MET)

The read leaves about 1.4 ns for the wire and the register, and the path from the register to the
array has a whole cycle. So we hold each macro's 64 read-data registers to a strip of five rows
along its pin edge (``band_read_0`` to ``band_read_3`` in the top's settings). In the same run each
slice's reset pipeline flop joined its port bank's region, because in R3 the flop for slice 3 sat
far from the slice and its wire to ``core_rst_n`` took 0.96 ns.

=================================  ========  ========  ========
Figure                             R3        R4        R7
=================================  ========  ========  ========
Worst band read slack              +0.19 ns  +0.85 ns  +1.14 ns
Top WNS                            +0.19 ns  +0.84 ns  +0.97 ns
Worst band-to-array slack          not kept  not kept  +2.92 ns
Top's cell area (um2)              910,375   908,319   912,765
=================================  ========  ========  ========

In R7 the band read has at most one buffer on the pin, and the top's worst path has moved to
the window allocator's address logic (``u_alloc.row_y`` to ``u_alloc.window_req_data``). R9 keeps
+1.10 ns on the band read. Clocks
are still ideal here. The band's macros take no early clock, so the band read keeps its margin only
if the tree reaches the macros and the read-data registers together.
