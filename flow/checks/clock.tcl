# Clock insertion delay and skew

source flow/lib/flow.tcl
source flow/coypu_hcu/setup.tcl

# Limits
set max_insertion 2.7
set max_skew 0.6
set max_macro_lead 0.2
set max_root_fanout 8

# Inputs
set corner $::env(CHECK_CORNER)
set database $::env(CLOCK_DB)
set spef [expr { [info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "" }]
set report_file $::env(CHECK_REPORT)
set misses {}

proc miss { text } {
  global misses
  lappend misses $text
  puts "clock: FAIL $text"
}

proc stop { text } {
  puts "clock: FAIL $text"
  puts "clock: stopped, nothing further can be judged"
  exit 1
}

# Read one corner with its parasitics
foreach file [concat $database $spef] {
  if { ![file exists $file] } {
    stop "$file does not exist"
  }
}
puts "clock: reading $database at the $corner corner"
flow_read_platform $corner
read_db $database
flow_read_sdc
set_propagated_clock [all_clocks]

# Drop the 5% derate, which the output budget applies to the insertion delay itself
unset_timing_derate

if { $spef != "" } {
  puts "clock: reading parasitics from $spef"
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  flow_set_layers
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
report_wns > /dev/null

set report [open $report_file w]
puts $report "Clock insertion delay and skew, $corner corner"
puts $report "database $database, parasitics $parasitics, constraints $::env(SDC) without derates"
puts $report "limits: insertion delay $max_insertion ns, skew $max_skew ns, SRAM clock lead $max_macro_lead ns"
puts $report ""

# Measure every register and macro clock pin of each clock
# Latency is counted from the clock port, so the port driver's own delay is left out.
set counted {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  set port_arrival [get_property $source arrival_max_rise]
  set port_net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
  set root_fanout [llength [$port_net getITerms]]
  if { $root_fanout > $max_root_fanout } {
    miss "$name: the port drives $root_fanout pins directly, so no clock tree is built"
    puts $report "$name: no clock tree, the port drives $root_fanout pins"
    continue
  }

  set registers {}
  set macros {}
  foreach pin [all_registers -clock $name -clock_pins] {
    lappend counted [get_full_name $pin]
    set latest [expr { [get_property $pin arrival_max_rise] - $port_arrival }]
    set entry [list [get_full_name $pin] $latest]
    if { [get_property [get_cells -of_objects $pin] is_memory] } {
      lappend macros $entry
    } else {
      lappend registers $entry
    }
  }
  set sinks [concat $registers $macros]
  if { [llength $registers] == 0 } {
    miss "$name: no register clock pins found"
    continue
  }

  # Insertion delay and skew over all sinks
  set sorted [lsort -real -index 1 $sinks]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  set insertion [lindex $last 1]
  set skew [expr { $insertion - [lindex $first 1] }]
  set total 0.0
  foreach entry $registers {
    set total [expr { $total + [lindex $entry 1] }]
  }
  set register_mean [expr { $total / [llength $registers] }]
  puts $report [format "%s: %d register and %d macro clock pins" $name [llength $registers] [llength $macros]]
  puts $report [format "  insertion delay %.3f ns at %s (limit %.2f)" $insertion [lindex $last 0] $max_insertion]
  puts $report [format "  earliest %.3f ns at %s" [lindex $first 1] [lindex $first 0]]
  puts $report [format "  skew %.3f ns (limit %.2f)" $skew $max_skew]
  puts $report [format "  register mean %.3f ns" $register_mean]
  puts [format "clock: %s %s: %d sinks, insertion %.3f ns, skew %.3f ns" $corner $name [llength $sinks] $insertion $skew]
  if { $insertion > $max_insertion } {
    miss [format "%s: insertion delay %.3f ns over %.2f at %s" $name $insertion $max_insertion [lindex $last 0]]
  }
  if { $skew > $max_skew } {
    miss [format "%s: skew %.3f ns over %.2f (%s to %s)" $name $skew $max_skew [lindex $first 0] [lindex $last 0]]
  }

  # SRAM clock lead against the mean of the clock's registers
  foreach entry $macros {
    set lead [expr { $register_mean - [lindex $entry 1] }]
    puts $report [format "  macro %s at %.3f ns, lead %.3f ns (limit %.2f)" [lindex $entry 0] [lindex $entry 1] $lead $max_macro_lead]
    if { $lead > $max_macro_lead } {
      miss [format "%s: %s leads the registers by %.3f ns, over %.2f" $name [lindex $entry 0] $lead $max_macro_lead]
    }
  }
}

# Measure each clock gate and the registers behind it
# A gate's clock pin is a sink of the tree above it and the root of its own, so
# it is listed with its lead over its registers rather than counted in the skew,
# which already holds every register behind it.
proc registers_behind { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if { $output == "NULL" } {
      set output [$inst findITerm Y]
    }
    if { $output != "NULL" && [$output getNet] != "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      lappend pins {*}[registers_behind [$output getNet]]
    } elseif { $output == "NULL" } {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
    continue
  }
  incr gates
  set name [$inst getName]
  set gclk [[$inst findITerm GCLK] getNet]
  set gate_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  if { $gate_arrival eq "" } {
    miss "$name: no clock reaches the gate"
    continue
  }
  set behind [expr { $gclk == "NULL" ? {} : [registers_behind $gclk] }]
  if { [llength $behind] == 0 } {
    miss "$name: no register behind the gate"
    continue
  }
  set arrivals [lmap pin $behind { get_property [get_pins $pin] arrival_max_rise }]
  if { [lsearch -exact $arrivals ""] >= 0 } {
    miss "$name: a register behind the gate has no clock arrival"
    continue
  }
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  puts $report [format "gate %s: clock pin %.3f ns, %d registers behind it at %.3f to %.3f ns, lead %.3f ns" \
    $name $gate_arrival [llength $behind] $first $last [expr { $first - $gate_arrival }]]
}
puts $report "clock gates: $gates, each with its registers counted in its clock's skew above"
puts "clock: $gates clock gates measured"

# Find clock pins that no clock reaches
# Spare flip-flops (CLOCK_SPARES, name patterns separated by spaces) have their
# clock tied low and must not be on the tree.
set spare_pattern [expr { [info exists ::env(CLOCK_SPARES)] ? $::env(CLOCK_SPARES) : "" }]
set unclocked 0
set spare_pins 0
foreach pin [all_registers -clock_pins] {
  set pin_name [get_full_name $pin]
  set clocked [expr { [lsearch -exact $counted $pin_name] >= 0 }]
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  if { [lsearch -exact [lmap pattern $spare_pattern { string match $pattern $cell_name }] 1] >= 0 } {
    incr spare_pins
    if { $clocked } {
      miss "$pin_name is listed as a spare but is on the clock tree"
    }
    continue
  }
  if { !$clocked } {
    incr unclocked
    if { $unclocked <= 5 } {
      miss "$pin_name has no clock"
    }
  }
}
puts $report "register and macro clock pins without a clock: $unclocked"
if { $spare_pattern ne "" } {
  puts $report "spare flip-flop clock pins off the tree ([llength $spare_pattern] patterns): $spare_pins"
  puts "clock: $spare_pins spare clock pins match [llength $spare_pattern] spare patterns, none on the tree may match"
  if { $spare_pins == 0 } {
    miss "no clock pin matches the spare pattern $spare_pattern"
  }
}

# Measure clock-path slew where the constraints limit it
set limits {}
foreach sdc [glob -nocomplain [file dirname $::env(SDC)]/*.sdc] {
  set text [read [set handle [open $sdc]]]
  close $handle
  foreach {line value} [regexp -all -inline -line {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path.*$} $text] {
    lappend limits $value
  }
}
if { [llength $limits] == 0 } {
  puts $report "clock-path slew: not measured, since the constraints set no set_max_transition -clock_path"
  puts "clock: clock-path slew not measured, since the constraints set no set_max_transition -clock_path"
} else {
  set limit [tcl::mathfunc::min {*}$limits]
  set worst 0.0
  set worst_pin ""
  foreach db_net [sta::find_all_clk_nets] {
    set net [get_nets [string map {[ \\[ ] \\]} [$db_net getName]]]
    if { [llength $net] != 1 } {
      miss "clock net [$db_net getName] not found by the timer"
      continue
    }
    foreach pin [get_pins -of_objects $net] {
      set slew [get_property $pin slew_max]
      if { $slew > $worst } {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts $report [format "clock-path slew: worst %.3f ns at %s (limit %.3f)" $worst $worst_pin $limit]
  puts [format "clock: worst clock-path slew %.3f ns at %s" $worst $worst_pin]
  if { $worst > $limit } {
    miss [format "clock-path slew %.3f ns over %.3f at %s" $worst $limit $worst_pin]
  }
}

# Close the record
puts $report ""
if { [llength $misses] > 0 } {
  puts $report "[llength $misses] misses:"
  foreach text $misses {
    puts $report "  $text"
  }
} else {
  puts $report "all passed"
}
close $report
puts "clock: wrote $report_file"
if { [llength $misses] > 0 } {
  puts "clock: [llength $misses] misses at the $corner corner"
  exit 1
}
puts "clock: passed at the $corner corner"
