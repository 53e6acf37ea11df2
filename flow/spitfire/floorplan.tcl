# PARTITION SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match u_wedge? [$inst getName]]} continue
  set inst
}]]
if {[llength $partitions] != 4} {
  error "expected four partitions u_wedge0 to u_wedge3, found [llength $partitions]"
}
set wedge [[lindex $partitions 0] getMaster]
set wedge_width [expr {[$wedge getWidth] / double($dbu)}]
set wedge_height [expr {[$wedge getHeight] / double($dbu)}]

# SPINE GEOMETRY
# These figures are used again by macros.tcl, pins.tcl and cts.tcl. SRAM halos are 10.08 um at the
# sides (21 sites) and 12.6 um above and below. Wires to the east partitions can pass the column
# through the 48 um gaps below Metal5. With 12 um gaps, and again with 24 um gaps once the partitions
# grew taller, the global route overflowed at their mouths. The keep-out along a partition edge is
# narrower, so that the diodes of the partition inputs can stand right at their pins. The die
# margin is one row on the north and eight sites at the sides, and three rows on the south for the
# link pins. The pin band lifts the SRAM column's halo clear of the port register boxes (72 um
# deep), so that their wires can turn north under the column's west edge.
set margin_x 3.84
set margin_y 11.34
set north_margin 3.78
set channel 10.0
set halo_x 10.08
set halo_y 12.6
set keep_out 5.04
set pin_band 96.0
set stack_gap 48.0
set wiring_strip 40.0
set partition_gap 15.12
set core_height [expr {ceil((2 * $wedge_height + $channel) / 3.78) * 3.78}]

# SPINE WIDTH
# The spine holds the top's own cells at 62% of the area that macros, halos and channels leave. Cell
# area counts the scan flops that replace the plain ones after the floorplan, and 15% for the clock
# tree and repair. The SRAM column blocks its width, its west halo and the gap to the east partitions
# over its height with halos, and a keep-out runs along both partition edges.
set db [ord::get_db]
set scan_growth [expr {([[$db findMaster sg13g2_sdfrbpq_1] getArea] - [[$db findMaster sg13g2_dfrbpq_1] getArea]) / double($dbu * $dbu)}]
set cell_area 0.0
set column_width 0.0
set column_height [expr {-$stack_gap}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[string match RM_IHPSG13_* [$master getName]]} {
      set column_width [expr {max($column_width, [$master getHeight] / double($dbu))}]
      set column_height [expr {$column_height + [$master getWidth] / double($dbu) + $stack_gap}]
    }
    continue
  }
  set cell_area [expr {$cell_area + [$master getArea] / double($dbu * $dbu)}]
  if {[$master isSequential]} {
    set cell_area [expr {$cell_area + $scan_growth}]
  }
}

set utilization 0.62
set allowance 1.15
set free_area [expr {$cell_area * $allowance / $utilization}]
set column_area [expr {($halo_x + $column_width + $partition_gap - $keep_out) * ($column_height + 2 * $halo_y)}]
set spine_width [expr {2 * $keep_out + ($free_area + $column_area) / $core_height}]

# The spine keeps at least 295.5 um free of macros beside the column, whatever the cell area. Its
# north-south wiring is set by the netlist and not by the core height, and a narrower free run
# overflowed on the upright layers beside the column.
set free_run 295.5
set narrowest [expr {$keep_out + $free_run + $halo_x + $column_width + $partition_gap}]
set spine_width [expr {ceil(max($spine_width, $narrowest) / 0.48) * 0.48}]

# DIE AND CORE
# Margins, spine width and core height are whole sites (0.48 um) and rows (3.78 um), so that the
# core is not snapped away from the partitions.
set core_width [expr {2 * $wedge_width + $spine_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + $margin_y + $north_margin}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# PARTITIONS
# Index w gives the column (w / 2, west first) and the row (w % 2, south first). The east column is
# mirrored so that every partition has its pins on the edge that faces the spine.
foreach inst $partitions {
  set index [string index [$inst getName] end]
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  set x [expr {$column == 0 ? $margin_x : $margin_x + $wedge_width + $spine_width}]
  set y [expr {$row == 0 ? $margin_y : $margin_y + $wedge_height + $channel}]
  set orient [expr {$column == 0 ? "R0" : "MY"}]
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orient -status FIRM
}
set spine_x0 [expr {$margin_x + $wedge_width}]
set spine_x1 [expr {$spine_x0 + $spine_width}]

# CHANNELS AND KEEP-OUTS
# The channel between the two partitions of a column holds no cells. Metal5 and TopMetal1 are closed
# there as well, so that the grid puts no floating straps into it and only a few top nets can pass
# on the lower layers. A strip along each partition edge keeps cells off its pins.
proc block_area {block x0 y0 x1 y1} {
  set dbu [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

foreach x0 [list $margin_x $spine_x1] {
  set x1 [expr {$x0 + $wedge_width}]
  set y0 [expr {$margin_y + $wedge_height}]
  set y1 [expr {$y0 + $channel}]
  block_area $block $x0 $y0 $x1 $y1
  # The core height is whole rows, so a strip of less than a row is left above the north partition.
  if {$margin_y + $core_height - ($y1 + $wedge_height) > 0.01} {
    block_area $block $x0 [expr {$y1 + $wedge_height}] $x1 [expr {$margin_y + $core_height}]
  }
  foreach layer {Metal5 TopMetal1} {
    odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
}
set core_y1 [expr {$margin_y + $core_height}]
block_area $block $spine_x0 $margin_y [expr {$spine_x0 + $keep_out}] $core_y1
block_area $block [expr {$spine_x1 - $keep_out}] $margin_y $spine_x1 $core_y1

puts [format "floorplan: top cells %.0f um2 with scan, partition %.2f x %.2f um, spine %.2f um, die %.2f x %.2f um (%.3f mm2)" \
  $cell_area $wedge_width $wedge_height $spine_width $die_width $die_height \
  [expr {$die_width * $die_height / 1e6}]]
