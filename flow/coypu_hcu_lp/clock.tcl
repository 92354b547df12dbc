# Coypu-HCU low-power build clock tree

source flow/lib/flow.tcl
source flow/coypu_hcu_lp/setup.tcl

# Read the placement
flow_read_platform
flow_read_db 3_place
flow_set_layers
set_dont_use $platform(dont_use)

# Take the tree procedures from release 1.0's script
# The released script stays unchanged, so its procedures are read from it
# rather than copied here.
set handle [open flow/coypu_hcu/clock.tcl r]
set released [read $handle]
close $handle
foreach name {add_tree_buffer split_by_band tap_of delay_pin tap_means bypass_buffer balancing_buffer} {
  set start [string first "\nproc $name " $released]
  set end [string first "\n\}\n" $released $start]
  if { $start < 0 || $end < 0 } {
    error "clocks: procedure $name not found in flow/coypu_hcu/clock.tcl"
  }
  eval [string range $released $start [expr { $end + 2 }]]
}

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
set gate_tap_x [expr { $tap_x + round($cts(gate_tap_step) * $dbu) }]
puts [format "clocks: taps at x = %.2f um, gate taps at x = %.2f um" \
  [expr { double($tap_x) / $dbu }] [expr { double($gate_tap_x) / $dbu }]]

# Lead the clock from the southwest pin to the center band
set root_net [[$block findBTerm clk] getNet]
set trunk [add_tree_buffer clock_root $root_net [$core xMin] [$core yMin]]

# Sort the gates on the trunk
# The rebuild engine's and the register file's gates clock registers in both lane
# bands and stay beside the taps, as in release 1.0. Every other gate clocks one
# group of one band and stays where placement put it, beside its registers.
set central_gates {}
set band_gates {}
foreach iterm [$trunk getITerms] {
  set inst [$iterm getInst]
  if { ![string match $cts(gate_master) [[$inst getMaster] getName]] } {
    continue
  }
  if { [lsearch -exact [lmap pattern $cts(central_gates) { string match $pattern [$inst getName] }] 1] >= 0 } {
    lappend central_gates $inst
  } else {
    lappend band_gates $inst
  }
}
puts "clocks: [llength $central_gates] central gates, [llength $band_gates] band gates"

set step 0
foreach gate $central_gates {
  incr step
  $gate setLocation [expr { $tap_x + $step * round($cts(gate_spacing) * $dbu) }] [expr { round($center) }]
  puts "clocks: [$gate getName] moved to the center band beside the taps"
}

# Tap the trunk into both lane bands
# The band gates go on taps of their own, so that the free registers of a band
# can be delayed to the gated ones without a buffer ahead of any gate.
set tap_nets [split_by_band $trunk clock_tap $tap_x]
foreach gate $central_gates {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $trunk
}
set gate_taps {}
foreach band {south north} {
  set y [expr { $band eq "south" ? round($center - $tap_offset) : round($center + $tap_offset) }]
  set net [odb::dbNet_create $block gate_tap_${band}_clock]
  $net setSigType CLOCK
  set count 0
  foreach gate $band_gates {
    lassign [[$gate findITerm CLK] getAvgXY] found x_pin y_pin
    if { ($y_pin > $center) == ($band eq "north") } {
      set clock_pin [$gate findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
      incr count
    }
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $platform(clock_root_buffer)] gate_tap_$band]
  $inst setLocation $gate_tap_x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $trunk
  [$inst findITerm X] connect $net
  dict set tap_spots gate_tap_$band [list $gate_tap_x $y]
  lappend gate_taps gate_tap_$band
  lappend tap_nets gate_tap_${band}_clock
  puts "clocks: gate_tap_$band feeds $count band gates"
}
foreach gate $central_gates {
  set gated [[$gate findITerm GCLK] getNet]
  set name [string map {. _} [file rootname [$gate getName]]]
  lappend tap_nets {*}[split_by_band $gated ${name}_tap [lindex [$gate getLocation] 0]]
}
foreach gate $band_gates {
  lappend tap_nets [[[$gate findITerm GCLK] getNet] getName]
}

# Remove the taps that feed nothing
# The register file's registers all lie in the north band, so its south tap
# would drive an empty net.
dict for {name spot} $tap_spots {
  set inst [$block findInst $name]
  set net [[$inst findITerm X] getNet]
  if { [$net getITermCount] == 1 } {
    set tap_spots [dict remove $tap_spots $name]
    set tap_nets [lsearch -all -inline -not -exact $tap_nets [$net getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    puts "clocks: $name feeds nothing and is removed"
  }
}

# List the fabric clock and its gated nets
lappend tap_nets hclk
foreach iterm [[$block findNet hclk] getITerms] {
  set inst [$iterm getInst]
  if { [string match $cts(gate_master) [[$inst getMaster] getName]] } {
    lappend tap_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "clocks: [llength $tap_nets] clock nets get a tree"

# Build a tree below each tap and each gate
# The kit's fanout limit of 8 binds the tree too, so clusters hold at most 8 sinks.
clock_tree_synthesis -clk_nets $tap_nets -root_buf $platform(clock_root_buffer) -buf_list $platform(clock_buffers) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) \
  -distance_between_buffers $cts(buffer_distance) \
  -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]

# Split the tree buffers that drive more sinks than the fanout limit
# A gated group spread along a lane, such as the coefficient word, gets a root
# buffer with 16 clusters below it, which the kit's fanout limit of 8 forbids and
# the ECO's repair cannot mend on a clock net. Each such buffer then drives new
# buffers, each taking the loads of one part of the spread, in order along x.
proc split_tree_fanout { limit } {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if { [llength $loads] <= $limit } {
      continue
    }
    set loads [lsort -integer -index 1 $loads]
    set parts [expr { ([llength $loads] + $limit - 1) / $limit }]
    set size [expr { ([llength $loads] + $parts - 1) / $parts }]
    for { set part 0 } { $part < $parts } { incr part } {
      set group [lrange $loads [expr { $part * $size }] [expr { ($part + 1) * $size - 1 }]]
      set name [$inst getName]_split_$part
      set buffer [odb::dbInst_create $block [$inst getMaster] $name]
      set output [odb::dbNet_create $block ${name}_clock]
      $output setSigType CLOCK
      set x_sum 0
      set y_sum 0
      foreach entry $group {
        lassign $entry iterm x y
        $iterm disconnect
        $iterm connect $output
        incr x_sum $x
        incr y_sum $y
      }
      $buffer setLocation [expr { $x_sum / [llength $group] }] [expr { $y_sum / [llength $group] }]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
    }
    puts "clocks: [$inst getName] drove [llength $loads] sinks, split into $parts buffers"
    incr split
  }
  puts "clocks: $split tree buffers split for the fanout limit of $limit"
}

# Cluster the sinks of the small gated trees
# The tree builder leaves a gated group of up to about 100 registers without
# leaf clusters, so one buffer of its last level can drive sinks 700 um apart,
# or a close group of sinks far from itself, which gave 0.18 to 0.32 ns of slew
# at their clock pins (runs R62 and R64). Each such buffer drives new leaf
# buffers instead, each beside at most the cluster size of sinks within the
# cluster diameter, taken in order along the buffer's longer spread.
proc cluster_tree_leaves { limit diameter } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr { round($diameter * $dbu) }]
  set clustered 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match $::cts(flop_masters) [[[$iterm getInst] getMaster] getName]] } {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if { [llength $loads] < 2 } {
      continue
    }
    set xs [lmap entry $loads { lindex $entry 1 }]
    set ys [lmap entry $loads { lindex $entry 2 }]
    set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    lassign [$inst getLocation] x_buffer y_buffer
    set away [expr { abs([tcl::mathop::+ {*}$xs] / [llength $xs] - $x_buffer) + abs([tcl::mathop::+ {*}$ys] / [llength $ys] - $y_buffer) }]
    if { $width <= $span && $height <= $span && $away <= $span } {
      continue
    }
    set axis [expr { $width >= $height ? 1 : 2 }]
    set groups {}
    set group {}
    foreach entry [lsort -integer -index $axis $loads] {
      if { [llength $group] > 0 } {
        set first [lindex $group 0]
        set along [expr { abs([lindex $entry $axis] - [lindex $first $axis]) }]
        set across [expr { abs([lindex $entry [expr { 3 - $axis }]] - [lindex $first [expr { 3 - $axis }]]) }]
        if { [llength $group] >= $limit || $along > $span || $across > $span } {
          lappend groups $group
          set group {}
        }
      }
      lappend group $entry
    }
    lappend groups $group
    set index 0
    foreach group $groups {
      set name [$inst getName]_leaf_$index
      incr index
      set buffer [odb::dbInst_create $block [$inst getMaster] $name]
      set output [odb::dbNet_create $block ${name}_clock]
      $output setSigType CLOCK
      set x_sum 0
      set y_sum 0
      foreach entry $group {
        lassign $entry iterm x y
        $iterm disconnect
        $iterm connect $output
        incr x_sum $x
        incr y_sum $y
      }
      $buffer setLocation [expr { $x_sum / [llength $group] }] [expr { $y_sum / [llength $group] }]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
    }
    incr clustered
  }
  puts "clocks: $clustered tree buffers with sinks over $diameter um apart drive leaf clusters now"
}

cluster_tree_leaves $cts(cluster_size) $cts(cluster_diameter)
split_tree_fanout $cts(cluster_size)

# Put the taps back beside the trunk
# The tree builder moves each tree's driver to the middle of its sinks.
dict for {name spot} $tap_spots {
  [$block findInst $name] setLocation {*}$spot
}
estimate_parasitics -placement

# Find the register clock pins below a clock net, through the tree's buffers
proc register_pins_below { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] } {
      set output [[$inst findITerm X] getNet]
      if { $output != "NULL" } {
        lappend pins {*}[register_pins_below $output]
      }
    } elseif { [string match $::cts(flop_masters) $master] } {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property [get_pins $pin] arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Measure the mean register arrival of each gate and tap
# A band gate's tree below it depends on its register count, from about 0.5 ns
# for a handful of registers to 1 ns for a stage of 110, so each band gate is
# balanced on its own, ahead of the gate.
set taps [lsearch -all -inline -not -glob [dict keys $tap_spots] gate_tap_*]
set means [dict remove [tap_means $taps] {}]
set gate_means {}
foreach gate $band_gates {
  set gate_pins [register_pins_below [[$gate findITerm GCLK] getNet]]
  if { [llength $gate_pins] > 0 } {
    dict set gate_means [$gate getName] [mean_arrival $gate_pins]
  }
}
set all_means [lsort -real [concat [dict values $means] [dict values $gate_means]]]
set target [lindex $all_means [expr { int($cts(balance_quantile) * ([llength $all_means] - 1)) }]]
puts [format "clocks: %d groups, register means %.3f to %.3f ns, target %.3f ns" [llength $all_means] \
  [lindex $all_means 0] [lindex $all_means end] $target]

# Delay each early band gate to the target
dict for {name mean} $gate_means {
  if { $mean < $target - $cts(balance_tolerance) } {
    set pin_name $name/CLK
    set before [get_property [get_pins $pin_name] arrival_max_rise]
    set after [delay_pin $pin_name [expr { $before + $target - $mean }]]
    puts [format "clocks: gate %s register mean %.3f ns, delayed by %.3f ns" $name $mean [expr { $after - $before }]]
  }
}

# Delay the central gates and the taps to the target
foreach gate $central_gates {
  set prefix [string map {. _} [file rootname [$gate getName]]]_tap
  set central_means {}
  foreach band {south north} {
    if { [dict exists $means ${prefix}_$band] } {
      lappend central_means [dict get $means ${prefix}_$band]
    }
  }
  set common [expr { $target - [tcl::mathfunc::max {*}$central_means] }]
  if { $common > $cts(balance_tolerance) } {
    set pin_name [$gate getName]/CLK
    set before [get_property [get_pins $pin_name] arrival_max_rise]
    set after [delay_pin $pin_name [expr { $before + $common }]]
    puts [format "clocks: gate %s delayed by %.3f ns" [$gate getName] [expr { $after - $before }]]
  }
}
set means [dict remove [tap_means $taps] {}]
dict for {tap mean} $means {
  if { $mean < $target - $cts(balance_tolerance) } {
    set pin_name $tap/A
    set before [get_property [get_pins $pin_name] arrival_max_rise]
    set after [delay_pin $pin_name [expr { $before + $target - $mean }]]
    puts [format "clocks: tap %s register mean %.3f ns, delayed by %.3f ns" $tap $mean [expr { $after - $before }]]
  }
}

# Lead the SRAM clock pins, legalize, connect and save, as release 1.0's script does
# Its last steps are run from its own text, so they are not copied here.
set lead_start [string first "\n# Lead the SRAM clock pins by about 0.1 ns\n" $released]
if { $lead_start < 0 } {
  error "clocks: the SRAM lead step was not found in flow/coypu_hcu/clock.tcl"
}
eval [string range $released $lead_start end]
