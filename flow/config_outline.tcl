# Outline of both levels, from the routed cell areas at 52% utilization

# Cell areas as routed, with the clock tree, hold, antenna and spare cells and without fill, in um2.
# They come from run R14c, the clock-gated design routed at 51.9% over a slice of 1085.76 x
# 1549.80 um and 52.7% over a band of 4452.48 x 661.32 um (runs/power_recovery.rst).
set slice_cell_area 542457.0
set top_cell_area   950238.0

# The top of run R14e, built in that outline with the RTL's reset terms in its gate enables, routed
# 968,726 um2 of cells, 52.6% of its band.
set top_cell_area_built 968726.0

set slice_macro_area [expr {3 * 784.48 * 118.78 + 784.48 * 64.36}]
set band_macro_area  [expr {4 * 784.48 * 191.34}]
set utilization 0.52

# Die arrangement
# Four slices stand in a row above a 10.08 um south margin, with 29.76 um channels between them
# and at least 10.08 um to the west and east edges. The band starts on a row boundary at least 5 um above
# the slices, and the die is twice as wide as tall.
set edge_margin 10.08
set channel     29.76
set band_gap    5.04
set row_height  3.78
set site_width  0.48

set slice_area [expr {($slice_cell_area + $slice_macro_area) / $utilization}]
set band_area  [expr {($top_cell_area + $band_macro_area) / $utilization}]

# The narrowest slice, in whole sites, whose die holds both the slices and the band
set slice_sites [expr {int(784.48 / $site_width) + 1}]
while 1 {
    set slice_width  [expr {$slice_sites * $site_width}]
    set slice_rows   [expr {int(ceil($slice_area / $slice_width / $row_height))}]
    set slice_height [expr {$slice_rows * $row_height}]
    set top_width    [expr {4 * $slice_width + 3 * $channel + 2 * $edge_margin}]
    set top_height   [expr {$top_width / 2}]
    set band_floor   [expr {ceil(($edge_margin + $slice_height + $band_gap) / $row_height) * $row_height}]
    if {($top_height - $band_floor) * $top_width >= $band_area} {
        break
    }
    incr slice_sites
}

# The slice outline above is kept once the slice has been built and checked in it. When a later
# top build needs more band than that die gives, the west and east margins grow in whole sites
# until the band holds the top's routed cells at 52%, which leaves the slice and its views alone.
set side_margin $edge_margin
if {[info exists top_cell_area_built]} {
    set built_band_area [expr {($top_cell_area_built + $band_macro_area) / $utilization}]
    while {($top_height - $band_floor) * $top_width < $built_band_area} {
        set side_margin [expr {$side_margin + $site_width}]
        set top_width   [expr {4 * $slice_width + 3 * $channel + 2 * $side_margin}]
        set top_height  [expr {$top_width / 2}]
    }
}
set side_margin  [format %.2f $side_margin]
set slice_width  [format %.2f $slice_width]
set slice_height [format %.2f $slice_height]
set top_width    [format %.2f $top_width]
set top_height   [format %.2f $top_height]
set band_floor   [format %.2f $band_floor]
