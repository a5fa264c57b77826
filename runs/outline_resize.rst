Outlines at 52% utilization
===========================

The first placement (R1) used the plan's outlines, 917.28 x 1406.16 um for the slice and a die of
3778.56 x 1890 um with a 468.72 um band. With the measured cells these were far too full. The slice
reached 69.1% and the top 85.5% of its band, against the 52% that the specification sets at both
levels. The slice corridors beside the macros were also oversubscribed, with 74% to 109% of their
Metal2 and Metal4 tracks in use against a limit of 60%.

Derivation
----------

The cell counts are estimates, and the utilization is a target that is never relaxed, so the outlines
grow to fit the placed cells. We take the placed cell area with scan flops and placement repair from
the first placement of each level at 96 units (R2 for the slice, R3 for the top), add the macros,
and divide by 0.52. The die stays exactly twice as wide as tall. Four slices stand in a row 10.08 um
above the south edge, with 29.76 um channels between them and 10.08 um to the west and east edges.
The band starts on a row boundary at least 5.04 um above the slices. The flow then searches for the
narrowest slice, in whole 0.48 um sites and 3.78 um rows, whose die holds both the slices and the
band. ``flow/config_outline.tcl`` holds these figures and does the search, and both levels' settings
read it.

=====================================  =================  =================
Item                                   Slice              Top band
=====================================  =================  =================
Placed cell area (um2)                 513,669 (R2)       910,375 (R3)
Macro area (um2)                       330,031            600,410
Area needed at 52% (um2)               1,622,499          2,905,355
Outline (um)                           1070.88 x 1515.78  4392.96 x 665.58
Outline area (um2)                     1,623,218          2,923,866
Utilization with these areas           52.0%              51.7%
=====================================  =================  =================

The die is 4392.96 x 2196.48 um. The slices are placed at x = 10.08, 1110.72, 2211.36 and 3312.00 um
and y = 10.08 um, and the band floor is at y = 1530.90 um.

Inside the slice, most of the added height went to the core region, which holds the SAD array. In R9
the three regions between the macros fill about evenly, and the soft blockages keep the corridors
beside the macros almost free of cells.

================  ===========  ===================  =============
Region            Height (um)  Cell area (um2)      Cell density
================  ===========  ===================  =============
port region       219.24       109,147              47%
core region       619.92       276,128              42%
south region      248.36       129,216              49%
corridors         420.70       332                  0%
================  ===========  ===================  =============

Corridors
---------

The wider slice widens the corridors beside the 784.48 um macros from 61 um to 138 um, which gives
each corridor about 575 tracks on Metal2 and Metal4 together. Under the 60% limit a corridor may
carry 345 nets. The plan counted about 210 signals across the northern macro pair, which is 37% of
the new corridor.

Result
------

=============================  =================  ================
Figure                         R1 (plan outline)  R7 (new outline)
=============================  =================  ================
Slice utilization              69.1%              52.0%
Top utilization (band)         85.5%              51.8%
Slice WNS                      +1.87 ns           +1.74 ns
Top WNS                        -0.21 ns           +0.97 ns
Corridor use, north pair       74% to 87%         26% to 31%
Corridor use, south pair       106% to 109%       35% to 41%
Global-route overflow (slice)  not kept           0
Global-route overflow (top)    not kept           0
=============================  =================  ================

R1 ran at 128 units and R7 at 96, so part of the drop in utilization comes from the smaller slice
(see ``cell_counts.rst``). Later runs place slightly more cells than R2 and R3 did (844,854 um2 in the
slice and 1,513,175 um2 in the band at R7), which is still within a point of 52%, so the outline is
kept. The top's tightest global-route area is now 118% of what detailed routing can fill, 30 um
below band macro 1's pin edge, and 3.5% of the die is above 100%. Detailed routing has not been run,
so whether those spots route is not yet known.
