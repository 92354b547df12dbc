# Coypu-HCU 125 MHz speed grade floorplan

source flow/lib/flow.tcl
source flow/coypu_hcu_125/setup.tcl

# Read the netlist
flow_read_platform
read_verilog $design(netlist)
link_design $design(top)
flow_read_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read release 1.0's floorplan for the outline, pins and supply straps
if { ![file exists $floorplan(reference)] } {
  utl::error FLW 12 "release 1.0's floorplan $floorplan(reference) not found"
}
set reference [odb::dbDatabase_create]
odb::read_db $reference $floorplan(reference)
set reference_block [[$reference getChip] getBlock]
set die [$reference_block getDieArea]
set core [$reference_block getCoreArea]
proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_width [expr { $core_ux - $core_lx }]
set core_height [expr { $core_uy - $core_ly }]
set site_width $platform(site_width)
puts [format "outline: release 1.0's core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $platform(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform(tracks)
flow_set_layers

# Save the outline before scan for the utilization record
flow_save 2_1_floorplan

# Find the macros by name and master
set lane_macros {}
foreach lane $design(lanes) {
  foreach unit [concat $design(row) $design(coefficients)] {
    set name $design(lane_path)$lane.$unit.$design(macro_leaf)
    set inst [$block findInst $name]
    if { $inst == "NULL" || ![string match $design(macro_masters) [[$inst getMaster] getName]] } {
      utl::error FLW 10 "macro $name not found"
    }
    dict set lane_macros $lane $unit $inst
  }
}
set macro_count [llength [get_cells -filter "ref_name =~ $design(macro_masters)" *]]
set planned_count [expr { [llength $design(lanes)] * ([llength $design(row)] + 1) }]
if { $macro_count != $planned_count } {
  utl::error FLW 11 "expected $planned_count macros, found $macro_count"
}

proc width_of { inst } {
  global dbu
  return [expr { double([[$inst getMaster] getWidth]) / $dbu }]
}

proc height_of { inst } {
  global dbu
  return [expr { double([[$inst getMaster] getHeight]) / $dbu }]
}

# Find release 1.0's TopMetal1 supply straps, which stay where they are
set straps {}
foreach net [$reference_block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne $platform(supply_pin_layer) } {
        continue
      }
      if { [$box getDY] > [$box getDX] } {
        lappend straps [list [um [$box xMin]] [um [$box xMax]]]
      }
    }
  }
}
set straps [lsort -unique -real -index 0 $straps]
puts "grid: [llength $straps] upright $platform(supply_pin_layer) straps in release 1.0's floorplan"
if { [llength $straps] == 0 } {
  utl::error FLW 13 "no $platform(supply_pin_layer) straps found in $floorplan(reference)"
}

# Move a macro along x until neither of its edges lies under a strap
proc clear_of_straps { x width step } {
  global straps grid site_width
  for { set attempt 0 } { $attempt < 100 } { incr attempt } {
    set hit {}
    foreach strap $straps {
      lassign $strap low high
      set low [expr { $low - $grid(top_clearance) }]
      set high [expr { $high + $grid(top_clearance) }]
      foreach edge [list $x [expr { $x + $width }]] {
        if { $edge >= $low && $edge <= $high } {
          set hit [list $low $high $edge]
        }
      }
    }
    if { $hit == {} } {
      return $x
    }
    lassign $hit low high edge
    set move [expr { $step < 0 ? $low - $edge : $high - $edge }]
    set x [expr { $x + $move }]
    set x [expr { $step < 0 ? floor($x / $site_width) * $site_width : ceil($x / $site_width) * $site_width }]
  }
  utl::error FLW 14 "no place clear of the straps near x = $x"
}

# Place one macro and its keep-out
proc place_lane_macro { inst x y orientation } {
  global floorplan platform dbu
  set grid $platform(manufacturing_grid)
  set x [expr { round($x / $grid) * $grid }]
  set y [expr { round($y / $grid) * $grid }]
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set halo $floorplan(halo)
  set box [$inst getBBox]
  create_blockage -inst $name -region [list \
    [expr { double([$box xMin]) / $dbu - $halo }] [expr { double([$box yMin]) / $dbu - $halo }] \
    [expr { double([$box xMax]) / $dbu + $halo }] [expr { double([$box yMax]) / $dbu + $halo }]]
  puts [format "macro: %s %s at %.2f %.2f" $name $orientation $x $y]
}

# Choose the row, moving the second table when the edge runs short
set row_units $design(row)
set row_length [expr { 2 * $floorplan(channel) }]
foreach unit $row_units {
  set row_length [expr { $row_length + [width_of [dict get $lane_macros 0 $unit]] }]
}
set free_edge [expr { $core_width - $row_length }]
set moved_unit {}
if { $free_edge < $floorplan(min_free_edge) } {
  set moved_unit [lindex $row_units end]
  set row_units [lrange $row_units 0 end-1]
}
puts [format "floorplan: row %.2f um, free edge %.2f um, moved to the center line: %s" \
  $row_length $free_edge [expr { $moved_unit == "" ? "none" : $moved_unit }]]

# Place the rows along the outer edges, pins toward the lane
foreach lane $design(lanes) {
  set x $core_lx
  foreach unit $row_units {
    set inst [dict get $lane_macros $lane $unit]
    set x [clear_of_straps $x [width_of $inst] 1]
    if { $lane == 0 } {
      place_lane_macro $inst $x $core_ly MX
    } else {
      place_lane_macro $inst $x [expr { $core_uy - [height_of $inst] }] R0
    }
    set x [expr { ceil(($x + [width_of $inst] + $floorplan(channel)) / $site_width) * $site_width }]
  }
}

# Place the tables back to back on the center line, each facing its lane
# A moved center table stands a crossing channel west of its coefficient table,
# so that nets between the lane bands cross the center line beside the tables.
set center [expr { ($core_ly + $core_uy) / 2.0 }]
set half_gap [expr { $floorplan(back_gap) / 2.0 }]
foreach lane $design(lanes) {
  set inst [dict get $lane_macros $lane $design(coefficients)]
  set x [clear_of_straps [expr { $core_ux - [width_of $inst] }] [width_of $inst] -1]
  if { $lane == 0 } {
    place_lane_macro $inst $x [expr { $center - $half_gap - [height_of $inst] }] R0
  } else {
    place_lane_macro $inst $x [expr { $center + $half_gap }] MX
  }
  if { $moved_unit != "" } {
    set moved [dict get $lane_macros $lane $moved_unit]
    set x [clear_of_straps [expr { $x - $floorplan(crossing_channel) - [width_of $moved] }] [width_of $moved] -1]
    if { $lane == 0 } {
      place_lane_macro $moved $x [expr { $center - $half_gap - [height_of $moved] }] R0
    } else {
      place_lane_macro $moved $x [expr { $center + $half_gap }] MX
    }
  }
}

# Block the channels between neighboring macros for the global placer
set macros {}
dict for {lane units} $lane_macros {
  dict for {unit inst} $units {
    lappend macros $inst
  }
}
foreach left $macros {
  set a [$left getBBox]
  foreach right $macros {
    set b [$right getBBox]
    if { $left == $right || [$b xMin] < [$a xMax] } {
      continue
    }
    set gap [expr { double([$b xMin] - [$a xMax]) / $dbu }]
    set y_low [expr { max([$a yMin], [$b yMin]) }]
    set y_high [expr { min([$a yMax], [$b yMax]) }]
    if { $gap <= 2 * $floorplan(channel) && $y_high > $y_low } {
      create_blockage -soft -region [list [expr { double([$a xMax]) / $dbu }] [expr { double($y_low) / $dbu }] \
        [expr { double([$b xMin]) / $dbu }] [expr { double($y_high) / $dbu }]]
      puts [format "channel: %s to %s, %.2f um" [$left getName] [$right getName] $gap]
    }
  }
}

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

# Copy every pin of release 1.0's floorplan, shape for shape
set copied 0
foreach reference_bterm [$reference_block getBTerms] {
  set name [$reference_bterm getName]
  set bterm [$block findBTerm $name]
  if { [llength [$reference_bterm getBPins]] == 0 || [[$reference_bterm getNet] isSpecial] } {
    continue
  }
  if { $bterm == "NULL" } {
    utl::error FLW 15 "release 1.0's pin $name is not a port of the speed grade"
  }
  foreach reference_bpin [$reference_bterm getBPins] {
    set bpin [odb::dbBPin_create $bterm]
    foreach box [$reference_bpin getBoxes] {
      set layer [[$block getTech] findLayer [[$box getTechLayer] getName]]
      odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $bpin setPlacementStatus [$reference_bpin getPlacementStatus]
  }
  incr copied
}
foreach bterm [$block getBTerms] {
  if { ![[$bterm getNet] isSpecial] && [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 16 "port [$bterm getName] has no pin in release 1.0's floorplan"
  }
}
puts "pins: copied $copied pins from $floorplan(reference)"

# Swap every flop for its scan twin
# This runs ahead of the grid, since scan_replace crashes on IHP once the grid is built.
scan_replace
set scan_flops [llength [get_cells -filter "ref_name =~ sg13g2_sdf*" *]]
set plain_flops [llength [get_cells -filter "ref_name =~ sg13g2_df*" *]]
puts "scan: $scan_flops scan flops, $plain_flops flops left without scan"

# Drive the scan pins until the chains are stitched
# Each scan input loops back from its own flop's output, as in a test-ready netlist.
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  set output [$inst findITerm Q]
  if { [$output getNet] == "NULL" } {
    set net [odb::dbNet_create $block [$inst getName].Q]
    $output connect $net
  }
  [$inst findITerm SCD] connect [$output getNet]
  [$inst findITerm SCE] connect $scan_enable
}

# Connect supplies, SRAM pins included
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with its supply pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins $platform(supply_pin_layer)
add_pdn_stripe -grid core -layer $platform(rail_layer) -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $grid(metal5_width) -pitch $grid(metal5_pitch) -offset $grid(metal5_offset)
add_pdn_stripe -grid core -layer $platform(supply_pin_layer) -width $grid(top_width) -pitch $grid(top_pitch) \
  -offset $grid(top_offset) -extend_to_boundary
add_pdn_connect -grid core -layers [list $platform(rail_layer) $platform(supply_pin_layer)]
add_pdn_connect -grid core -layers [list Metal5 $platform(supply_pin_layer)]

# Cross the SRAM supply pins with Metal5
set macro_masters [lsort -unique [lmap inst $macros { [$inst getMaster] getName }]]
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $grid(macro_metal5_width) -pitch $grid(macro_metal5_pitch) \
  -offset $grid(macro_metal5_offset)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $platform(supply_pin_layer)]
pdngen

flow_save 2_floorplan
