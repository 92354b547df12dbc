# Idle power estimate

set database $::env(IDLE_DB)
set spef $::env(IDLE_SPEF)
set sdc_files $::env(IDLE_SDC)
set libraries $::env(IDLE_LIBS)
set out_file $::env(IDLE_OUT)
set duty_file [expr { [info exists ::env(IDLE_DUTY)] ? $::env(IDLE_DUTY) : "" }]
set held_high {rst_n hresetn}

proc stop { text } {
  puts "idle power: FAIL $text"
  exit 1
}

foreach file [concat $database $spef $sdc_files $libraries $duty_file] {
  if { ![file exists $file] } {
    stop "$file does not exist"
  }
}

# Read the libraries, layout and parasitics
puts "idle power: reading $database with $spef"
foreach library $libraries {
  read_liberty $library
}
read_db $database
if { ![regexp -line {^\*DIVIDER\s+(\S)} [exec head -c 4096 $spef] -> divider] } {
  stop "$spef has no divider line"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Constrain the clocks and ports
set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach file $sdc_files {
  puts "idle power: sourcing $file"
  source $file
}
set clocks [all_clocks]
if { [llength $clocks] == 0 } {
  stop "the constraints define no clock"
}
foreach clock $clocks {
  set_propagated_clock $clock
  puts [format "idle power: clock %s, period %.3f ns" [get_name $clock] [get_property $clock period]]
}

# Take the held duties from a workload's activity file, if given
# Without one, every held signal rests at 0, which is the reset state of the
# registers, and the active-low resets rest at 1.
array set workload_duty {}
if { $duty_file != "" } {
  puts "idle power: taking the held duties from $duty_file"
  set stream [open $duty_file]
  while { [gets $stream line] >= 0 } {
    if { [string match "foreach *" $line] } {
      break
    }
    if { ![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key rate duty] } {
      stop "$duty_file: cannot parse '$line'"
    }
    set workload_duty([subst -nocommands -novariables $key]) $duty
  }
  close $stream
  if { [array size workload_duty] == 0 } {
    stop "$duty_file holds no activity"
  }
}

proc held_duty { object fallback } {
  global workload_duty duty_file
  if { $duty_file == "" } {
    return $fallback
  }
  set key [string map {\\ {} / .} [get_full_name $object]]
  if { ![info exists workload_duty($key)] } {
    stop "$duty_file has no activity for $key"
  }
  return $workload_duty($key)
}

# Hold every other input still, with the active-low resets released
set inputs {}
foreach port [all_inputs] {
  if { [sta::is_clock_src [sta::get_port_pin $port]] || [get_property $port direction] != "input" } {
    continue
  }
  lappend inputs $port
  set duty [expr { [lsearch -exact $held_high [get_full_name $port]] >= 0 ? 1.0 : 0.0 }]
  set_power_activity -input_ports $port -activity 0 -duty [held_duty $port $duty]
}

# Hold every register and macro output still
# A register output that carries a clock is left alone, so a clock gate keeps
# its propagated clock. The timer also carries the clock through an SRAM's
# CLK to DOUT arcs, so macro outputs are held whatever they carry.
set held 0
foreach pin [get_pins -of_objects [all_registers -cells] -filter "direction == output"] {
  if { [llength [get_property $pin clocks]] > 0 } {
    continue
  }
  set_power_activity -pins $pin -activity 0 -duty [held_duty $pin 0]
  incr held
}
set macros [get_cells -hierarchical * -filter "is_memory == 1"]
set macro_pins 0
foreach pin [get_pins -of_objects $macros -filter "direction == output"] {
  set_power_activity -pins $pin -activity 0 -duty [held_duty $pin 0]
  incr macro_pins
}

# Hold the tie cells at their constants
# OpenSTA gives a pin without a driver the default input activity, and a tie
# cell has no input, so its output would toggle without this.
set ties 0
foreach pin [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ sg13g2_tie*"] -filter "direction == output"] {
  set_power_activity -pins $pin -activity 0 -duty [expr { [get_property $pin lib_pin_name] == "L_HI" ? 1.0 : 0.0 }]
  incr ties
}
puts "idle power: held still [llength $inputs] inputs, $held register outputs, $macro_pins outputs of [llength $macros] macros and $ties tie cells"
if { [llength $inputs] == 0 || $held == 0 || $macro_pins == 0 || $ties == 0 } {
  stop "no input or register output was found to hold"
}

# Note the held pins that the clock still reaches
set clocked {}
foreach pin [get_pins -of_objects $macros -filter "direction == output"] {
  if { [lindex [get_property $pin activity] 2] == "clock" } {
    lappend clocked [get_full_name $pin]
  }
}
puts "idle power: [llength $clocked] held macro outputs keep the clock's activity"

# Report the groups
report_power
set groups [sta::design_power [sta::cmd_scene]]
if { [llength $groups] != 24 } {
  stop "design_power gave [llength $groups] values, expected 24"
}
set out [open $out_file w]
puts $out "# idle power estimate, not a simulation: clocks at their constraint periods, inputs, register and macro outputs held still"
puts $out "# held duties [expr { $duty_file == "" ? "at 0, resets released" : "from $duty_file" }]"
if { [llength $clocked] > 0 } {
  puts $out "# [llength $clocked] macro outputs keep the clock's activity, which the timer carries through CLK to DOUT, for example [lindex $clocked 0]"
}
puts $out "# database $database, parasitics $spef, constraints $sdc_files"
puts $out [join {group internal_w switching_w leakage_w total_w} \t]
foreach group {total sequential combinational clock macro pad} values [lmap start {0 4 8 12 16 20} { lrange $groups $start [expr { $start + 3 }] }] {
  puts $out [join [concat $group $values] \t]
  puts [format "idle power: %-13s %.3f mW" $group [expr { [lindex $values 3] * 1e3 }]]
}
close $out
puts "idle power: wrote $out_file"
