# Coypu-HCU clock tree

source flow/lib/flow.tcl
source flow/coypu_hcu/setup.tcl

# Read the placement
flow_read_platform
flow_read_db 3_place
flow_set_layers
set_dont_use $platform(dont_use)

# Route the tree on its own layers
set_routing_layers -signal $platform(signal_layers) -clock $cts(layers)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set center [expr { ([$core yMin] + [$core yMax]) / 2 }]

# Find the west end of the center-line tables
set wall_west [$core xMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] && [$box yMin] > [$core yMin] && [$box yMax] < [$core yMax] } {
    set wall_west [expr { min($wall_west, [$box xMin]) }]
  }
}
set tap_x [expr { ([$core xMin] + $wall_west) / 2 }]
set tap_offset [expr { round($cts(tap_offset) * $dbu) }]
puts [format "clocks: taps at x = %.2f um, west of the center-line tables at %.2f um" \
  [expr { double($tap_x) / $dbu }] [expr { double($wall_west) / $dbu }]]

# Add a tree buffer that takes over the loads of a net
# Its output net carries a name of its own, since a netlist can't give a wire and
# a cell the same name.
proc add_tree_buffer { name net x y } {
  global block platform
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $platform(clock_root_buffer)] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $output
}

# Split a clock net into a south and a north tap
# Each tap then feeds only the sinks of its own lane band, so no branch of the
# tree has to cross the center-line tables, which block Metal1 to Metal4.
proc split_by_band { net prefix x } {
  global block center tap_offset tap_spots
  dict set tap_spots ${prefix}_south [list $x [expr { round($center - $tap_offset) }]]
  dict set tap_spots ${prefix}_north [list $x [expr { round($center + $tap_offset) }]]
  set south [add_tree_buffer ${prefix}_south $net $x [expr { round($center - $tap_offset) }]]
  set north [odb::dbNet_create $block ${prefix}_north_clock]
  $north setSigType CLOCK
  foreach iterm [$south getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x_pin y_pin
    if { $y_pin > $center } {
      $iterm disconnect
      $iterm connect $north
    }
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::platform(clock_root_buffer)] ${prefix}_north]
  $inst setLocation $x [expr { round($center + $tap_offset) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $north
  return [list ${prefix}_south_clock ${prefix}_north_clock]
}

# Lead the clock from the southwest pin to the center band
set root_net [[$block findBTerm clk] getNet]
set trunk [add_tree_buffer clock_root $root_net [$core xMin] [$core yMin]]

# Move the clock gates beside the taps
set gates {}
set step 0
foreach iterm [$trunk getITerms] {
  set inst [$iterm getInst]
  if { [string match $cts(gate_master) [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
foreach gate $gates {
  incr step
  $gate setLocation [expr { $tap_x + $step * round($cts(gate_spacing) * $dbu) }] [expr { round($center) }]
  puts "clocks: [$gate getName] moved to the center band beside the taps"
}

# Tap the trunk and each gated clock into both lane bands
# The gates stay on the trunk itself, so that a gated branch does not carry the
# depth of a free tree ahead of its own.
set tap_nets [split_by_band $trunk clock_tap $tap_x]
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $trunk
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set name [string map {. _} [file rootname [$gate getName]]]
  lappend tap_nets {*}[split_by_band $gated ${name}_tap [lindex [$gate getLocation] 0]]
}
lappend tap_nets hclk
puts "clocks: trees below [join $tap_nets {, }]"

# Build a tree below each tap
# The kit's fanout limit of 8 binds the tree too, so clusters hold at most 8 sinks.
clock_tree_synthesis -clk_nets $tap_nets -root_buf $platform(clock_root_buffer) -buf_list $platform(clock_buffers) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) \
  -distance_between_buffers $cts(buffer_distance) \
  -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]

# Put the taps back beside the gates
# The tree builder moves each tree's driver to the middle of its sinks, which would
# leave a clock gate driving a millimetre of wire.
dict for {name spot} $tap_spots {
  [$block findInst $name] setLocation {*}$spot
}
estimate_parasitics -placement

# Find the tap that feeds a clock pin
proc tap_of { pin taps } {
  while { 1 } {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { $driver == {} } {
      return {}
    }
    set cell [get_cells -of_objects $driver]
    if { [lsearch -exact $taps [get_full_name $cell]] >= 0 } {
      return [get_full_name $cell]
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    if { [string match $::cts(gate_master) [get_property $cell ref_name]] } {
      set pin [get_pins [get_full_name $cell]/CLK]
    }
  }
}

# Delay a clock pin by a chain of buffers until it reaches a target arrival
# A first buffer measures the step, and the rest of the chain is added at once.
proc delay_pin { pin_name target } {
  set step 0.1
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [[$block findInst [file dirname $pin_name]] findITerm [file tail $pin_name]]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  for { set round 0 } { $round < 4 } { incr round } {
    set pin [get_pins $pin_name]
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival >= $target - $::cts(balance_tolerance) } {
      return $arrival
    }
    set count [expr { $round == 0 ? 1 : max(1, round(($target - $arrival) / $step)) }]
    for { set index 0 } { $index < $count } { incr index } {
      set name [string map {. _ / _} $pin_name]_delay_${round}_$index
      insert_buffer -buffer_cell $::cts(balance_buffer) -net [get_nets -of_objects $pin] -load_pins $pin -buffer_name $name \
        -location $location
    }
    estimate_parasitics -placement
    set now [get_property [get_pins $pin_name] arrival_max_rise]
    if { $round == 0 } {
      set step [expr { max(0.02, $now - $arrival) }]
    }
  }
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Find the mean register arrival below each tap
proc tap_means { taps } {
  set sums {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if { [string match $::cts(flop_masters) [get_property [get_cells -of_objects $pin] ref_name]] } {
      dict lappend sums [tap_of $pin $taps] [get_property $pin arrival_max_rise]
    }
  }
  set means {}
  dict for {tap arrivals} $sums {
    dict set means $tap [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  }
  return $means
}

# Balance the taps on the latest one
# Each tap has a tree of its own, so gated and free branches are balanced here,
# on the mean register arrival below each. The delay that both taps of a gate
# need goes ahead of the gate, which gives its enable the same time back.
set taps [dict keys $tap_spots]
set means [tap_means $taps]
set latest [tcl::mathfunc::max {*}[dict values $means]]
foreach gate $gates {
  set prefix [string map {. _} [file rootname [$gate getName]]]_tap
  set common [expr { $latest - max([dict get $means ${prefix}_south], [dict get $means ${prefix}_north]) }]
  if { $common > $cts(balance_tolerance) } {
    set pin_name [$gate getName]/CLK
    set before [get_property [get_pins $pin_name] arrival_max_rise]
    set after [delay_pin $pin_name [expr { $before + $common }]]
    puts [format "clocks: gate %s delayed by %.3f ns" [$gate getName] [expr { $after - $before }]]
  }
}
set means [tap_means $taps]
dict for {tap mean} $means {
  set pin_name $tap/A
  set before [get_property [get_pins $pin_name] arrival_max_rise]
  set after [delay_pin $pin_name [expr { $before + $latest - $mean }]]
  puts [format "clocks: tap %s register mean %.3f ns, delayed by %.3f ns toward %.3f ns" $tap $mean [expr { $after - $before }] $latest]
}

# Take one buffer out of a single-load chain
proc bypass_buffer { inst } {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Find the nearest balancing buffer ahead of a pin that serves nothing else
proc balancing_buffer { inst_name pin_name } {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  while { $iterm != "NULL" } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { [string match $::cts(balancing_buffers) [$inst getName]] && [[$driver getNet] getITermCount] == 2 } {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
  return NULL
}

# Lead the SRAM clock pins by about 0.1 ns
# The tree builder balances the macros with the registers, but an early SRAM clock
# helps the read path and the macros' long input hold, so balancing buffers are
# taken out of each macro's branch until it leads the register mean.
set register_arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if { ![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr { [tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals] }]
set target [expr { $register_mean - $cts(macro_lead) }]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if { ![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  set name [get_full_name $pin]
  if { [get_property $pin arrival_max_rise] < $target - $cts(macro_tolerance) } {
    delay_pin $name $target
  }
  while { [get_property $pin arrival_max_rise] > $target + $cts(macro_tolerance) } {
    set buffer [balancing_buffer [file dirname $name] [file tail $name]]
    if { $buffer == "NULL" } {
      break
    }
    bypass_buffer $buffer
    estimate_parasitics -placement
  }
  puts [format "clocks: %s at %.3f ns, target %.3f ns" $name [get_property $pin arrival_max_rise] $target]
}

# Legalize the tree buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the tree buffers
global_connect

flow_report_clocks 4_1_cts
flow_report_timing 4_1_cts
flow_save 4_1_cts
