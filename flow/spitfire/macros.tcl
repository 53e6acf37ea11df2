# SRAM COLUMN
# The track FIFO and the table stand upright on the east side of the spine, stacked from the south
# above the pin band, with the figures of floorplan.tcl. R270 turns the pin edge to the west, toward
# the free part of the spine. The band under the stack keeps the track output register and the test
# pins within reach of their pins. The table stands between the two FIFO SRAMs, at the height where
# the tracks of the south and north partitions meet, so that beam correction sits there too and no
# track word runs north and back.
proc find_macro {block pattern} {
  set found [lmap inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "expected one macro for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set column [list \
  [find_macro $block "u_track_fifo*u_sram_fifo_lo*u_macro"] \
  [find_macro $block "u_beam_correct*u_sram_table*u_macro"] \
  [find_macro $block "u_track_fifo*u_sram_fifo_hi*u_macro"]]

set column_x0 $spine_x1
set y [expr {$margin_y + $pin_band}]
foreach inst $column {
  set master [$inst getMaster]
  set width [expr {[$master getHeight] / double($dbu)}]
  set height [expr {[$master getWidth] / double($dbu)}]
  set x [expr {floor(($spine_x1 - $partition_gap - $width) * 200) / 200.0}]
  place_inst -name [$inst getName] -location [list $x $y] -orientation R270 -status FIRM
  set column_x0 [expr {min($column_x0, $x)}]
  set y [expr {ceil(($y + $height + $stack_gap) * 200) / 200.0}]
}
set column_y1 [expr {$y - $stack_gap}]

set free [expr {$column_x0 - $spine_x0 - $keep_out - $halo_x}]
puts [format "macros: SRAM column from %.2f to %.2f um, %.2f um of spine free beside it" \
  [expr {$margin_y + $pin_band}] $column_y1 $free]
if {$free < $free_run} {
  error [format "less than %.1f um of the spine is free beside the SRAM column" $free_run]
}

# HALOS
# One hard blockage covers the column with its halos and the gap to the east partitions, where the
# partition pins turn up to Metal5 to cross the SRAMs. Rows are cut to the partition keep-out at the
# sides and to the SRAM halo above and below.
block_area $block [expr {$column_x0 - $halo_x}] [expr {$margin_y + $pin_band - $halo_y}] \
  $spine_x1 [expr {$column_y1 + $halo_y}]
cut_rows -halo_width_x $keep_out -halo_width_y $halo_y

# WIRING STRIP
# The spine's north-south words run beside the column and bend through its gaps, where the global
# route came out a few tracks over. Cells are kept to half density in a strip along the column.
set strip [odb::dbBlockage_create $block \
  [expr {round(($column_x0 - $halo_x - $wiring_strip) * $dbu)}] [expr {round(($margin_y + $pin_band - $halo_y) * $dbu)}] \
  [expr {round(($column_x0 - $halo_x) * $dbu)}] [expr {round(($column_y1 + $halo_y) * $dbu)}]]
$strip setMaxDensity 50
set strip [odb::dbBlockage_create $block \
  [expr {round(($column_x0 - $halo_x - $wiring_strip) * $dbu)}] [expr {round(($column_y1 + $halo_y) * $dbu)}] \
  [expr {round(($spine_x1 - $keep_out) * $dbu)}] [expr {round(($column_y1 + $halo_y + $wiring_strip) * $dbu)}]]
$strip setMaxDensity 50

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
puts [format "macros: %.0f um2 of rows left in the spine, %.0f um2 wanted for the cells" $row_area $free_area]

# CORE RESET SYNCHRONIZER
# The core reset synchronizer drives the reset pin of every partition within one core cycle. It is
# held in a box at mid-height of the spine, central to the four partitions, because the reset pin of
# a north partition lies more than 2 mm from the south end. Its registers are kept by name, as the
# scan swap makes them anew, and grid.tcl puts them back into their group.
set held_registers {}
set centre_y [expr {$margin_y + $core_height / 2}]
set region [odb::dbRegion_create $block core_reset_sync]
odb::dbBox_create $region \
  [expr {round(($spine_x0 + $keep_out) * $dbu)}] [expr {round(($centre_y - 30.0) * $dbu)}] \
  [expr {round(($spine_x0 + $keep_out + 60.0) * $dbu)}] [expr {round(($centre_y + 30.0) * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region core_reset_sync]
set registers {}
foreach inst [$block getInsts] {
  if {[string match u_core_reset_sync?* [$inst getName]] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    $group addInst $inst
    lappend registers [$inst getName]
  }
}
if {![llength $registers]} {
  error "no register of u_core_reset_sync found"
}
dict set held_registers core_reset_sync $registers
puts "macros: [llength $registers] core reset synchronizer registers held at mid-height"
