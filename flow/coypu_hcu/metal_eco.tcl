# Coypu-HCU metal-only ECO

source flow/lib/flow.tcl
source flow/coypu_hcu/setup.tcl
source $::env(ECO_SETTINGS)

# Time the routed change on its own extraction and save the final database
# This runs in a session of its own, apart from the session that rewired the
# spares under the incremental route.
if { [info exists ::env(ECO_FINAL)] } {
  flow_read_platform {slow typical fast}
  read_db $flow_dir/metal_eco_routed.odb
  flow_read_parasitics metal_eco_routed
  set ::clock_tree_built 1
  flow_read_sdc
  set_propagated_clock [all_clocks]
  flow_report_timing 6_final_extracted
  flow_report_hold 6_final_extracted
  flow_save 6_final
  write_def $flow_dir/6_final.def
  puts "saved $flow_dir/6_final.def"
  exit
}

# Read release 1.2's final layout
flow_read_platform {slow}
read_db $::env(ECO_START)
flow_set_layers
set_routing_layers -signal $route(layers) -clock $route(clock_layers)
flow_open_over_inner_macros $route(crossing_layer) $floorplan(halo) $route(crossing_adjustment)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $report_dir/metal_eco.rpt w]

proc report_line { text } {
  puts "metal eco: $text"
  puts $::report $text
}

# The database escapes bus bits of instance names
proc find_inst { name } {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst == "NULL" } {
    utl::error FLW 100 "instance $name is not in the layout"
  }
  return $inst
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc um { value } {
  return [format %.1f [expr { double($value) / $::dbu }]]
}

proc pin_of { inst name } {
  set iterm [$inst findITerm $name]
  if { $iterm == "NULL" } {
    utl::error FLW 101 "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# Note every cell's master and place, for the check that none changed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
report_line "[dict size $before] cells in $::env(ECO_START)"

# Open the incremental route with every cell and the fill in place
global_route -start_incremental

# Name each release 1.2 net by a pin on it, before any pin moves
# A net of the change itself is created under eco3_NAME when first named.
set nets {}
set touched {}
proc net_of { reference } {
  global nets block touched
  if { [dict exists $nets $reference] } {
    return [dict get $nets $reference]
  }
  if { [string index $reference 0] eq "=" } {
    set net [odb::dbNet_create $block eco3_[string range $reference 1 end]]
  } else {
    set split [string last / $reference]
    set net [[pin_of [find_inst [string range $reference 0 [expr { $split - 1 }]]] \
      [string range $reference [expr { $split + 1 }] end]] getNet]
    if { $net == "NULL" } {
      utl::error FLW 102 "$reference is on no net"
    }
  }
  dict set nets $reference $net
  dict set touched [$net getName] 1
  return $net
}
foreach {function kind anchor connections} $eco_gates {
  foreach {pin reference} $connections {
    if { [string index $reference 0] ne "=" } {
      net_of $reference
    }
  }
}
foreach {pin reference} $eco_rewire {
  if { [string index $reference 0] ne "=" } {
    net_of $reference
  }
}

# Find the spares by kind
set free {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_g\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] && $kind ne "tie" } {
    dict lappend free $kind $inst
  }
}
set used {}

proc take_spare { kind here } {
  global free
  set best {}
  foreach inst [dict get $free $kind] {
    set gap [distance $here [centre $inst]]
    if { $best == {} || $gap < [lindex $best 1] } {
      set best [list $inst $gap]
    }
  }
  if { $best == {} } {
    utl::error FLW 103 "no free spare $kind is left"
  }
  set inst [lindex $best 0]
  dict set free $kind [lsearch -inline -all -not -exact [dict get $free $kind] $inst]
  return $inst
}

# Free a spare's inputs from its group's tie net
# Spares and their tie nets are do-not-touch, which blocks every edit of their
# pins, so the flag comes off the used spare and is restored on the tie net.
proc untie { inst } {
  global touched
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net != "NULL" && [string match spare_*_tie_*_net [$net getName]] } {
      dict set touched [$net getName] 1
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
}

# Take the spare flip-flop nearest the register file
set count 0
set x_sum 0
set y_sum 0
foreach inst [$block getInsts] {
  if { [string match $eco_register(registers) [$inst getName]] && [$inst findITerm CLK] != "NULL" \
    && [$inst getName] ne $eco_register(clock_gate) } {
    lassign [centre $inst] x y
    incr x_sum $x
    incr y_sum $y
    incr count
  }
}
set register_file [list [expr { $x_sum / $count }] [expr { $y_sum / $count }]]
report_line "register file: $count registers centred at [um [lindex $register_file 0]] [um [lindex $register_file 1]]"
set register [take_spare flop $register_file]
set here [centre $register]
untie $register
dict set used $eco_register(name) $register
dict set nets =$eco_register(name) [set freeze_net [odb::dbNet_create $block eco3_$eco_register(name)]]
dict set touched [$freeze_net getName] 1
[pin_of $register Q] connect $freeze_net
report_line "$eco_register(name): [$register getName] at [um [lindex $here 0]] [um [lindex $here 1]], \
[um [distance $here $register_file]] um from the register file's centre along the axes"

# Clock it from the nearest leaf of the register file's gated clock with room
proc nearest_net { pin filter } {
  global block here eco_register
  set best {}
  foreach inst [$block getInsts] {
    if { ![string match $filter [$inst getName]] || [string match spare_* [$inst getName]] \
      || [$inst findITerm Q] == "NULL" } {
      continue
    }
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" || [[$iterm getNet] getName] eq "eco3_$eco_register(name)" } {
      continue
    }
    set net [$iterm getNet]
    if { [load_count $net] >= $eco_register(max_fanout) } {
      continue
    }
    set gap [distance $here [centre $inst]]
    if { $best == {} || $gap < [lindex $best 1] } {
      set best [list $net $gap]
    }
  }
  if { $best == {} } {
    utl::error FLW 104 "no $pin net of $filter has room for another load"
  }
  return $best
}
foreach {pin filter} [list CLK $eco_register(registers) RESET_B $eco_register(registers) SCE *] {
  lassign [nearest_net $pin $filter] net gap
  set loads [load_count $net]
  [pin_of $register $pin] connect $net
  dict set touched [$net getName] 1
  report_line "$eco_register(name)/$pin on [$net getName], $loads loads before, [um $gap] um away"
}

# Stitch the register into the nearest clk chain, between the pair it lengthens least
set chains {}
set handle [open $::env(ECO_CHAINS) r]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index clock input output length] } {
    dict set chains $index [dict create clock $clock input $input output $output flops {}]
  } elseif { [regexp {^\s+(\S+)$} $line -> flop] } {
    dict with chains $index { lappend flops $flop }
  }
}
close $handle
set best {}
dict for {index chain} $chains {
  if { [dict get $chain clock] ne "clk" } {
    continue
  }
  set flops [dict get $chain flops]
  for { set position 0 } { $position < [llength $flops] - 1 } { incr position } {
    set first [lindex $flops $position]
    set second [lindex $flops [expr { $position + 1 }]]
    if { [string match *stage1 $first] } {
      continue
    }
    set a [centre [find_inst $first]]
    set b [centre [find_inst $second]]
    set added [expr { [distance $a $here] + [distance $here $b] - [distance $a $b] }]
    if { $best == {} || $added < [lindex $best 2] } {
      set best [list $index $position $added $first $second]
    }
  }
}
lassign $best chain_index position added previous_flop next_flop
set next_scan [pin_of [find_inst $next_flop] SCD]
set chain_in [$next_scan getNet]
$next_scan disconnect
$next_scan connect $freeze_net
[pin_of $register SCD] connect $chain_in
dict set touched [$chain_in getName] 1
set flops [dict get $chains $chain_index flops]
report_line [format "chain %d: %s -> %s -> %s, %s um added, length %d to %d" $chain_index $previous_flop \
  [$register getName] $next_flop [um $added] [llength $flops] [expr { [llength $flops] + 1 }]]
dict set chains $chain_index flops [linsert $flops [expr { $position + 1 }] [$register getName]]
set handle [open $report_dir/scan_chains.txt w]
puts $handle "# chain index, clock, input, output and length, then its flops from input to output, named as in the netlist"
dict for {index chain} $chains {
  dict with chain {
    puts $handle "chain $index $clock $input $output [llength $flops]"
    foreach flop $flops {
      puts $handle "  $flop"
    }
  }
}
close $handle

# List the spare flip-flops that stay spares, for the clock and scan checks
set handle [open $report_dir/spare_flops.txt w]
foreach inst [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [dict get $free flop]] {
  puts $handle [$inst getName]
}
close $handle
report_line "[llength [dict get $free flop]] spare flip-flops stay spares"

# Place each gate on the nearest free spare of its kind
proc anchor_of { references } {
  global used
  set x 0
  set y 0
  foreach reference $references {
    if { [string index $reference 0] eq "=" } {
      set inst [dict get $used [string range $reference 1 end]]
    } else {
      set inst [find_inst $reference]
    }
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr { $x / [llength $references] }] [expr { $y / [llength $references] }]]
}
foreach {function kind anchor connections} $eco_gates {
  set here [anchor_of $anchor]
  set inst [take_spare $kind $here]
  untie $inst
  dict set used $function $inst
  set connected {}
  foreach {pin reference} $connections {
    set net [net_of $reference]
    set iterm [pin_of $inst $pin]
    if { [$iterm isOutputSignal] && [string index $reference 0] ne "=" } {
      set split [string last / $reference]
      set old [pin_of [find_inst [string range $reference 0 [expr { $split - 1 }]]] \
        [string range $reference [expr { $split + 1 }] end]]
      $old disconnect
      lappend connected "$pin replaces [string range $reference 0 [expr { $split - 1 }]] on [$net getName]"
    } else {
      lappend connected "$pin [$net getName]"
    }
    $iterm connect $net
  }
  report_line [format "%s: %s (%s), %s um from its anchor; %s" $function [$inst getName] \
    [[$inst getMaster] getName] [um [distance $here [centre $inst]]] [join $connected ", "]]
}

# Load the register from its next-state gate
set net [net_of $eco_register(data)]
[pin_of $register D] connect $net
report_line "$eco_register(name)/D on [$net getName]"

# Move the release 1.2 pins
foreach {target reference} $eco_rewire {
  set split [string last / $target]
  set iterm [pin_of [find_inst [string range $target 0 [expr { $split - 1 }]]] [string range $target [expr { $split + 1 }] end]]
  set old [$iterm getNet]
  set net [net_of $reference]
  dict set touched [$old getName] 1
  $iterm disconnect
  $iterm connect $net
  report_line "$target moved from [$old getName] to [$net getName]"
}

# Check that no cell was added, removed, moved or changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] != \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
    report_line "changed cell $name"
    incr changed
  }
}
if { $changed > 0 || [llength [$block getInsts]] != [dict size $before] } {
  utl::error FLW 105 "$changed cells changed and [expr { [llength [$block getInsts]] - [dict size $before] }] added by the ECO"
}

# Route the nets whose pins changed
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
report_line "$rerouted nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $report_dir/metal_eco_congestion.rpt
detailed_route -output_drc $report_dir/metal_eco_drc.rpt -droute_end_iter $eco(route_iterations) -verbose 1

# Report the new wires and any antenna left
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if { [load_count $net] == 0 } {
    puts $report "net $name: no load left"
    continue
  }
  if { [$net getWire] == "NULL" } {
    utl::error FLW 106 "$name has no wire after routing"
  }
  puts $report [format "net %s: %d loads" $name [load_count $net]]
  report_wire_length -net $name -detailed_route
}
if { [check_antennas -report_file $report_dir/metal_eco_antennas.rpt] } {
  utl::warn FLW 107 "antenna violations after the metal-only ECO, see $report_dir/metal_eco_antennas.rpt"
}
close $report
flow_save metal_eco_routed
