# Clock tree levels

set database $::env(POWER_DB)
set table_file $::env(POWER_TREE)
set clock_ports {clk hclk}
set gate_master sg13g2_slgcp_1

proc stop { text } {
  puts "clock levels: FAIL $text"
  exit 1
}

proc plain { name } {
  string map {\\ {}} $name
}

# Read the database
if { ![file exists $database] } {
  stop "$database does not exist"
}
puts "clock levels: reading $database"
read_db $database
set block [ord::get_db_block]

# Walk each clock from its block terminal
# A cell is a tree cell when the clock enters a buffer or inverter on A, or a
# clock gate on CLK. A buffer whose output drives nothing is a dummy load that
# the tree builder added for balance, so it gets the kind load.
set rows {}
foreach clock $clock_ports {
  set bterm [$block findBTerm $clock]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    stop "block terminal $clock is missing or has no net"
  }
  set counts [dict create buffer 0 load 0 diode 0 gate 0 register 0 macro 0]
  set queue [list [list [$bterm getNet] 0 free]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net level gate
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      set name [plain [$inst getName]]
      if { $master_name == $gate_master && $pin == "CLK" } {
        set output [[$inst findITerm GCLK] getNet]
        lappend rows [list $name $pin $master_name $clock [expr { $level + 1 }] gate $gate]
        dict incr counts gate
        if { $output != "NULL" } {
          lappend queue [list $output [expr { $level + 1 }] $name]
        }
      } elseif { [regexp {^sg13g2_(buf|inv)_} $master_name] && $pin == "A" } {
        set output "NULL"
        foreach other [$inst getITerms] {
          if { [$other isOutputSignal] } {
            set output [$other getNet]
          }
        }
        set kind load
        if { $output != "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0) } {
          set kind buffer
          lappend queue [list $output [expr { $level + 1 }] $gate]
        }
        lappend rows [list $name $pin $master_name $clock [expr { $level + 1 }] $kind $gate]
        dict incr counts $kind
      } elseif { $master_name == "sg13g2_antennanp" } {
        lappend rows [list $name $pin $master_name $clock $level diode $gate]
        dict incr counts diode
      } elseif { [$master isBlock] } {
        lappend rows [list $name $pin $master_name $clock $level macro $gate]
        dict incr counts macro
      } elseif { [$master isSequential] && $pin == "CLK" } {
        lappend rows [list $name $pin $master_name $clock $level register $gate]
        dict incr counts register
      } else {
        stop "$clock reaches $name/$pin ($master_name), which is neither a tree cell nor a clock pin"
      }
    }
  }
  puts "clock levels: $clock: [join [lmap {kind count} $counts { list $count $kind }] {, }]"
  if { [dict get $counts register] + [dict get $counts macro] == 0 } {
    stop "$clock reaches no register or macro"
  }
}

# Write one row per tree cell and clock pin
set table [open $table_file w]
puts $table "# clock tree of $database"
puts $table [join {instance pin master clock level kind gate} \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table
puts "clock levels: wrote [llength $rows] rows to $table_file"
