# Coypu-HCU 125 MHz speed grade placement repair

source flow/lib/flow.tcl
source flow/coypu_hcu_125/setup.tcl

# Read the global placement
flow_read_platform
flow_read_db 3_2_place_scan
flow_set_layers
set_dont_use $platform(dont_use)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the flop behind a port and its port buffer
proc port_register { bterm } {
  set buffer [port_neighbour [$bterm getNet] [$bterm getIoType]]
  if { $buffer == "NULL" } {
    return {}
  }
  set inner_pin [expr { [$bterm getIoType] == "OUTPUT" ? "A" : "X" }]
  set register [port_neighbour [[$buffer findITerm $inner_pin] getNet] [$bterm getIoType]]
  if { $register == "NULL" || ![string match sg13g2_sdf* [[$register getMaster] getName]] } {
    return [list $buffer]
  }
  return [list $buffer $register]
}

proc port_neighbour { net direction } {
  foreach iterm [$net getITerms] {
    if { ($direction == "OUTPUT" && [$iterm isOutputSignal]) || ($direction == "INPUT" && [$iterm isInputSignal]) } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Pull the output registers and every port buffer to their pins
# The output budget leaves about 1.0 ns after the clock's insertion delay, so the
# output registers stand at the east edge. The hit input registers keep their
# global placement, nearer the logic that they feed.
set core [$block getCoreArea]
set pulled 0
foreach pattern [concat $place(pulled_ports) $place(pulled_buffers)] {
  set buffer_only [expr { [lsearch -exact $place(pulled_buffers) $pattern] >= 0 }]
  foreach port [get_ports $pattern] {
    set bterm [$block findBTerm [get_name $port]]
    set pin_box [$bterm getBBox]
    set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set x [expr { [$bterm getIoType] == "OUTPUT" ? [$core xMax] : [$core xMin] }]
    set step [expr { [$bterm getIoType] == "OUTPUT" ? -1 : 1 }]
    set offset [expr { round($place(port_register_gap) * $dbu) }]
    set insts [port_register $bterm]
    if { $buffer_only } {
      set insts [lrange $insts 0 0]
    }
    foreach inst $insts {
      set width [[$inst getMaster] getWidth]
      set target [expr { $step > 0 ? $x + $offset : $x - $offset - $width }]
      $inst setLocation $target $y
      set offset [expr { $offset + $width }]
      incr pulled
    }
  }
}
puts "place: pulled $pulled port buffers and output registers to their pins"
estimate_parasitics -placement

# Spread the tie cells to their loads
set tie_low [lindex [get_lib_pins [join $platform(tie_low) /]] 0]
set tie_high [lindex [get_lib_pins [join $platform(tie_high) /]] 0]
repair_tie_fanout -separation 2 $tie_low
repair_tie_fanout -separation 2 $tie_high
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
estimate_parasitics -placement

# Repair setup with ideal clocks
repair_timing -setup -setup_margin $place(setup_margin) -skip_pin_swap
estimate_parasitics -placement

# Add the spare-cell groups ahead of legalization
source flow/coypu_hcu_125/spares.tcl

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the new cells
global_connect

flow_report_timing 3_place
flow_save 3_place
