# PARTITION OUTLINE
# The core holds 62% cells in the area that the SRAMs, halos and channels
# leave (0.65 mm2), sized from the 0.745 mm2 of cells that the routed
# partition carries, at 1.35:1. Width and height are whole sites and rows.
# The die adds a few sites on the east edge for the pins, and the core runs
# to the other three edges, since the top's channels keep its cells apart.
set site_width 0.48
set row_height 3.78
set core_sites 3290
set core_rows 310
set pin_margin [expr {8 * $site_width}]

set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + $pin_margin}]
set die_height $core_height
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $core_width $core_height]
