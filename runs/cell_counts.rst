Cell counts and the choice of AD_UNITS
======================================

The slice was synthesized at three values of ``AD_UNITS`` with the present RTL, the slow-corner
library and the functional constraints, and the top once with the slice as a black box. Counts are
standard cells without the macros. Cell area is before scan insertion.

Slice
-----

========  ===========  =====  ===============  =========================
AD_UNITS  Cells        Flops  Cell area um2    Worst slack at synthesis
========  ===========  =====  ===============  =========================
96        22,312       4,913  411,122          -0.70 ns
128       25,119       5,244  451,726          -0.63 ns
192       33,327       6,273  574,124          -0.83 ns
========  ===========  =====  ===============  =========================

Every count is above the estimate of 16,000 cells a slice, and 96 units comes nearest, so the slice
is built with ``AD_UNITS = 96``, the RTL default. Search time per block grows as the count falls,
so the throughput at 96 units is the bench's figure (``slice_cycles_per_block``) to watch. The
synthesis slacks take wires by fan-out alone, before any repair. Placement repairs them (see the run
table).

Levels
------

===========  ===========  =====  ===============  ========================
Level        Cells        Flops  Cell area um2    Macros
===========  ===========  =====  ===============  ========================
psw_slice    22,312       4,913  411,122          three 256x64, one 64x64
narita_psw   44,286       8,311  739,730          four 512x64
===========  ===========  =====  ===============  ========================

The top's own count is about three times the estimate of 15,000 cells. Of its flops, the coarse
search holds 1,756, the window allocator 1,503, the four port banks 581 each and the band 824.

Scan chains
-----------

Each slice has three chains and the top four, so a slice chain holds a third of 4,913 flops and a
top chain a quarter of 8,311. On their own these differ by 27% (1,638 against 2,078), more than the
10% allowed at the boundary. The stitch therefore takes 110 top flops near each slice's scan inputs
as a segment ahead of each of the 12 slice chains, and leaves 1,747 or 1,748 flops for each of the
four top chains.

=============================  ========  ==========================
Chain                          Count     Flops
=============================  ========  ==========================
slice chain                    3         1,637 to 1,638
top chain                      4         1,747 to 1,748
slice chain with top segment   12        1,747 to 1,748 (110 + slice chain)
=============================  ========  ==========================

All 16 boundary chains then lie within 0.1% of each other. The figures come from the stitched and
placed netlists of run R9 (``scripts/check_floorplan``).
