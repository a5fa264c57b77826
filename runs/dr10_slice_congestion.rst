Slice congestion and corridor use
=================================

The macros block Metal1 to Metal4, so every signal between the port region, the core region and the
south region passes through the corridors beside the macro stack. This excerpt is from the
detailed placement of runs R7 to R9, which gave the same slice (1070.88 x 1515.78 um), after a
global route with Metal2 to Metal5.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   ---------------------------------------------------------------------------------------
   Metal2          332653         47719           14.34%             0 /  0 /  0
   Metal3          409488         62772           15.33%             0 /  0 /  0
   Metal4          330948         71710           21.67%             0 /  0 /  0
   Metal5          452722         86725           19.16%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          1525811        268926           17.63%             0 /  0 /  0

   Tightest area (921.6, 1051.2) (950.4, 1080.0) um: 115% of what detailed routing can fill;
   2.4% of the die is above 100%.

``flow/corridor_usage.tcl`` counts the nets whose routes cross the middle of each corridor on
Metal2 or Metal4, against the tracks of both layers there::

   corridor        x_from      x_to        y   tracks   used
   north_west        4.80    143.04  1173.98      574  31.2%
   north_east      927.52   1066.08  1173.98      576  25.7%
   south_west        4.80    143.04   316.50      574  34.8%
   south_east      927.52   1066.08   316.50      576  41.0%

Every corridor is under the 60% limit. The route has no overflow, and the tightest spot lies in the
north-east corridor beside full bank 0. In R1, with 61 um corridors,
the same count gave 74% to 109% (see ``outline_resize.rst``).
