# PIN ORDER
# West to east: the link streams in the lane order of the link block, each with its data from bit 0
# up, then valid and ready. Clock, reset and test pins follow, with the scan ports paired by chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bus_bits {block name} {
  set bits {}
  for {set i 0} {[$block findBTerm "$name\[$i\]"] ne "NULL"} {incr i} {
    lappend bits "$name\[$i\]"
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return $bits
}

set order {}
foreach stream {strip0 strip1 strip2 strip3 seed track} {
  lappend order {*}[bus_bits $block ${stream}_data] ${stream}_valid ${stream}_ready
}
lappend order core_clk link_clk core_rst_n link_rst_n test_mode scan_en
foreach scan_input [bus_bits $block scan_in] scan_output [bus_bits $block scan_out] {
  lappend order $scan_input $scan_output
}

set signals [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[lsort $signals] ne [lsort $order]} {
  error "pin order and ports differ: [llength $order] in the order, [llength $signals] ports"
}

# PLACEMENT
# The pins spread evenly over the south edge of the spine, whose edges come from floorplan.tcl.
# They alternate between Metal2 and Metal4 on their own tracks, so that neighbouring pins lie on
# different layers and every pin has free tracks on each side.
set edge_clear 5.0
set start [expr {$spine_x0 + $edge_clear}]
set pitch [expr {($spine_x1 - $spine_x0 - 2 * $edge_clear) / [llength $order]}]
set grid [$block findTrackGrid [[$block getTech] findLayer Metal2]]
set track_x0 [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
set track_pitch 0.48
set layers {Metal2 Metal4}

set k 0
foreach name $order {
  set x [expr {$start + ($k + 0.5) * $pitch}]
  set x [expr {$track_x0 + round(($x - $track_x0) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer [lindex $layers [expr {$k % 2}]] \
    -location [list $x 1.0] -pin_size {0.2 2.0}
  incr k
}

puts [format "pins: %d on the south edge from %.2f to %.2f um, pitch %.3f um" \
  [llength $order] $start [expr {$start + [llength $order] * $pitch}] $pitch]

# PORT REGISTERS
# The registers that a link port reaches through at most three cells are held in a box 72 um deep
# over the pins that reach them, so that each sits within 100 um of its pin. Left alone, the placer
# pulls them several hundred microns north toward the FIFO words that they load. A box takes the
# pins of one stream, at most 34 of them (about 50 um), so the seed and track streams get two boxes
# each, and their valid and ready registers go to the box at the end of the stream, beside their
# pins. Each box is wide enough for two scan flops side by side.
proc port_registers {block bterms} {
  set found {}
  foreach bterm $bterms {
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set front [list [$bterm getNet]]
    set seen {}
    for {set depth 0} {$depth < 4} {incr depth} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] != $input} continue
          set inst [$iterm getInst]
          if {[dict exists $seen $inst]} continue
          dict set seen $inst 1
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          if {[regexp {^sg13g2_s?df} [$master getName]]} {
            dict set found $inst 1
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other isInputSignal] != $input} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  dict keys $found
}

proc hold_in_boxes {block name boxes insts} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

proc pin_x {block name} {
  set box [[$block findBTerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}
}

set core_y0 $margin_y
set y1 [expr {$core_y0 + 72.0}]
set grouped {}

# The valid and ready registers and each receiver's copy of the core reset sit behind buffers and
# handshake logic, deeper than the trace reaches, and the track port's clock gate is no register. They
# are held by name in the box at the end of their stream.
set held_by_name [dict create track {^u_track_fifo\.(track_valid\$|skid_valid\$|u_track_gate\.)}]
foreach stream {strip0 strip1 strip2 strip3 seed} {
  dict set held_by_name $stream "^u_link_rx_${stream}\\.(input_valid|ready|flush)\\$"
}
set x0 $start
foreach stream {strip0 strip1 strip2 strip3 seed track} {
  set names [concat [bus_bits $block ${stream}_data] ${stream}_valid ${stream}_ready]
  set boxes [expr {int(ceil([llength $names] / 34.0))}]
  set size [expr {int(ceil([llength $names] / double($boxes)))}]
  for {set first 0} {$first < [llength $names]} {incr first $size} {
    set part [lrange $names $first [expr {$first + $size - 1}]]
    set x1 [expr {[pin_x $block [lindex $part end]] + $pitch / 2}]
    set registers [lmap inst [port_registers $block [lmap name $part { $block findBTerm $name }]] {
      if {[dict exists $grouped $inst]} continue
      dict set grouped $inst 1
      set inst
    }]
    if {[lindex $part end] eq "${stream}_ready"} {
      foreach inst [$block getInsts] {
        if {[regexp [dict get $held_by_name $stream] [$inst getName]] && ![dict exists $grouped $inst]} {
          dict set grouped $inst 1
          lappend registers $inst
        }
      }
    }
    set name ${stream}_registers_[expr {$first / $size}]
    hold_in_boxes $block $name [list [list $x0 $core_y0 $x1 $y1]] $registers
    dict set held_registers $name [lmap inst $registers { $inst getName }]
    puts [format "pins: %d registers of %s held from %.2f to %.2f um" [llength $registers] $name $x0 $x1]
    set x0 $x1
  }
}
