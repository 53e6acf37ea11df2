# HELD REGISTERS
# The scan swap makes each flop anew, which drops it from the group that macros.tcl or pins.tcl gave
# it. The port registers and the core reset synchronizer are put back by name before placement.
set block [ord::get_db_block]
dict for {name registers} $held_registers {
  set group [$block findGroup $name]
  foreach register $registers {
    set inst [$block findInst $register]
    if {$inst ne "NULL" && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND DIE
# TopMetal2 carries supply only and spans the whole core, over the partitions too. Its straps are
# the supply pins of the die, where the package bumps land, and at 14 um in 50 um they also give the
# layer the kit's least density of 25% without fill. TopMetal1 straps stop at the partitions, whose
# abstracts block the layer. The rails reach TopMetal1 by stacked vias alone. Metal5 straps, once
# declared here, got no via to TopMetal1 at any crossing and were removed as floating shapes.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
# The stacked vias from the rails to each TopMetal1 strap close the upright tracks of Metal2 and
# Metal4 under it, and the spine needs those for its north-south wiring. So the straps are narrow,
# there is one strap of each net every 80 um, and each stack holds at most two columns of cuts,
# narrower than the strap. The top's own cells draw about 17 mW, and a rail then carries its
# current at most 40 um to a stack of its net.
add_pdn_stripe -grid top -layer TopMetal1 -width 2.0 -pitch 80.0 -offset 10.0
add_pdn_stripe -grid top -layer TopMetal2 -width 14.0 -pitch 100.0 -offset 25.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# UPRIGHT SRAMS
# Turned upright, an SRAM has horizontal Metal4 supply stripes, which horizontal Metal5 straps
# could never cross. TopMetal1 straps are laid across the stripes and joined by stacked vias.
define_pdn_grid -name sram_upright -macro -cells {^RM_IHPSG13_} -orient {R90 R270 MXR90 MYR90} \
  -grid_over_boundary -halo {2.0 10.0 2.0 10.0}
add_pdn_stripe -grid sram_upright -layer TopMetal1 -width 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_upright -layers {TopMetal1 TopMetal2}

# PARTITIONS
# A partition brings its own grid up to its TopMetal1 supply pins, and the top joins them from the
# TopMetal2 straps above by vias alone.
define_pdn_grid -name partition -macro -cells {^wedge$} -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
