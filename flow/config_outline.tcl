# Outline of both levels, from the routed cell areas at 52% utilization

# Cell areas as routed, with the clock tree, hold, antenna and spare cells and without fill, in um2.
# They come from run R12 (54.5% over a slice of 1070.88 x 1515.78 um and 55.4% over a band of
# 4392.96 x 665.58 um) and add the spare cells, about 0.1% of the area.
set slice_cell_area [expr {554623.0 + 1900.0}]
set top_cell_area   [expr {1019412.0 + 3700.0}]

set slice_macro_area [expr {3 * 784.48 * 118.78 + 784.48 * 64.36}]
set band_macro_area  [expr {4 * 784.48 * 191.34}]
set utilization 0.52

# Die arrangement
# Four slices stand in a row above a 10.08 um south margin, with 29.76 um channels between them
# and 10.08 um to the west and east edges. The band starts on a row boundary at least 5 um above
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
set slice_width  [format %.2f $slice_width]
set slice_height [format %.2f $slice_height]
set top_width    [format %.2f $top_width]
set top_height   [format %.2f $top_height]
set band_floor   [format %.2f $band_floor]
