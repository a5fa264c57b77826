Band to coarse array, placed timing
===================================

The coarse array reads all four band macros every cycle. The four macros stand close together in the
middle of the band (x = 406.56 to 3985.60 um, with the 360.96 um AXI gap between macros 1 and 2), so
that the array can sit under them. This excerpt is from the placed top of run R9
(``6_detail_place.read_paths.txt``), at the slow corner with ideal clocks, 5% OCV and 250 ps
uncertainty. Each line is the worst path from one macro's read-data registers to the array.

::

   u_band.g_macro\[0\].u_sram.rdata
   u_search.tile[135]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.102    5.119    2.983 (MET)
   u_band.g_macro\[1\].u_sram.rdata
   u_search.tile[178]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.114    4.373    3.741 (MET)
   u_band.g_macro\[2\].u_sram.rdata
   u_search.tile[156]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.089    3.070    5.019 (MET)
   u_band.g_macro\[3\].u_sram.rdata
   u_search.tile[156]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.089    3.669    4.420 (MET)

The worst of them comes from band macro 0 at the west end of the group, with 1.73 ns of wire and
buffering before the array's selection logic and another buffer inside it::

   0.000    0.000 ^ u_band.g_macro[0].u_sram.rdata[7]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.613    0.613 ^ u_band.g_macro[0].u_sram.rdata[7]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.319    0.931 ^ rebuffer4045/X (sg13g2_buf_1)
   0.632    1.564 ^ rebuffer4044/X (sg13g2_buf_1)
   0.779    2.342 ^ load_slew11249/X (sg13g2_buf_2)
   0.695    3.037 v _65873_/Y (sg13g2_a22oi_1)
   0.529    3.566 ^ _66783_/Y (sg13g2_o21ai_1)
   0.861    4.427 ^ rebuffer7074/X (sg13g2_buf_1)
   0.557    4.984 v _66784_/Y (sg13g2_a22oi_1)
   0.135    5.119 ^ _66785_/Y (sg13g2_inv_1)
   0.000    5.119 ^ u_search.tile[135]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
            2.983   slack (MET)

Nothing holds the coarse search in place, and its position moves between runs. Its flops were
centred at x = 1,937 um in R7 and at 3,100 um in R9, against 2,196 um for the middle of the AXI
gap. In both runs the band-to-array paths keep more than 2.9 ns of slack. The read from the macro
into the read-data registers is the tighter half of the band's path (+1.10 ns in R9, see
``band_read_region.rst``). The clock tree and extraction have not been run, so both figures will
move.
