# Hand-off views against the block's own timing

set step $::env(COMPARE_STEP)
set view_dir [expr { [info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views" }]
set compare_dir [expr { [info exists ::env(COMPARE_DIR)] ? $::env(COMPARE_DIR) : "$view_dir/compare" }]
set corners {slow typical fast}
file mkdir $compare_dir

proc stop { text } {
  puts "compare: FAIL $text"
  exit 1
}

proc need { file } {
  if { ![file exists $file] } {
    stop "$file does not exist"
  }
}

# Port groups, in report order
set port_groups {
  "hit inputs" {hit0_* hit1_*}
  "hit outputs" {out0_* out1_*}
  "AHB inputs" {hsel haddr* htrans* hwrite hsize* hready hwdata*}
  "AHB outputs" {hrdata* hreadyout hresp irq}
  "scan ports" {scan_in* scan_out* scan_en test_mode}
  "resets" {rst_n hresetn}
  "clocks" {clk hclk}
  "supplies" {VDD VSS}
}

proc port_group { name } {
  global port_groups
  foreach {group patterns} $port_groups {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        return $group
      }
    }
  }
  stop "port $name belongs to no group"
}

# Write the figures of every timed port, in ns
# Each figure counts from the port's own pin and from the clock port's edge, so the
# input and output delays, the clock periods and the uncertainty drop out. A setup
# figure is the data delay less the capture clock's latency plus the setup time, as
# write_timing_model builds its arcs, and hold is the reverse. The driving cell's
# load-dependent delay sits on the port's net in both sessions. Path points give
# arrivals in the library's unit and path ends give seconds.
proc write_figures { file } {
  set handle [open $file w]
  set count 0
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if { [port_group $name] in {clocks supplies} } {
      continue
    }
    foreach edge {rise fall} {
      foreach path_delay {max min} {
        set figures {}
        foreach path [find_timing_paths -${edge}_from $port -path_delay $path_delay -group_path_count 1 \
          -endpoint_path_count 1] {
          set points [get_property $path points]
          set delay [expr { [get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival] }]
          set clock [get_property $path endpoint_clock]
          set clock_name [expr { $clock == "NULL" ? "none" : [get_name $clock] }]
          set role [$path check_role]
          if { [$path is_output_delay] } {
            set kind [expr { $path_delay == "max" ? "input to output, late" : "input to output, early" }]
            set value $delay
          } elseif { [$path is_path_delay] && $clock == "NULL" } {
            set kind "unclocked bound"
            set value $delay
          } elseif { $role in {setup recovery} } {
            set kind setup
            set value [expr { $delay - [sta::time_sta_ui [$path target_clk_delay]] + [sta::time_sta_ui [$path margin]] }]
          } elseif { $role in {hold removal} } {
            set kind hold
            set value [expr { [sta::time_sta_ui [$path target_clk_delay]] - $delay + [sta::time_sta_ui [$path margin]] }]
          } else {
            stop "$name: path to [get_full_name [get_property $path endpoint]] has a $role check"
          }
          set key [list $kind $clock_name]
          if { ![dict exists $figures $key] || [lindex [dict get $figures $key] 0] < $value } {
            dict set figures $key [list $value [get_full_name [get_property $path endpoint]]]
          }
        }
        dict for {key figure} $figures {
          puts $handle [join [list $name {*}$key $edge [format %.6f [lindex $figure 0]] [lindex $figure 1]] "\t"]
          incr count
        }
      }
    }
  }

  # Clock to output, from the launching clock's edge
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {path_delay kind} {max "clock to output, late" min "clock to output, early"} {
        set figures {}
        foreach path [find_timing_paths -${edge}_to $port -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
          set start [get_property $path startpoint]
          if { [$start is_top_level_port] } {
            continue
          }
          dict set figures [get_name [get_property $path startpoint_clock]] \
            [list [get_property [lindex [get_property $path points] end] arrival] [get_full_name $start]]
        }
        dict for {clock figure} $figures {
          puts $handle [join [list $name $kind $clock $edge [format %.6f [lindex $figure 0]] [lindex $figure 1]] "\t"]
          incr count
        }
      }
    }
  }
  close $handle
  return $count
}

# Time the block flat at one corner
# The extraction is the copy that the views session wrote beside the Liberty, so both
# sides read exactly the same parasitics.
if { $step == "flat" } {
  source flow/lib/flow.tcl
  source flow/coypu_hcu/setup.tcl
  set corner $::env(COMPARE_CORNER)
  set report_dir $compare_dir
  set spef $view_dir/coypu_hcu_$corner.spef
  need $flow_dir/6_final.odb
  need $spef
  puts "compare: $corner flat: reading $flow_dir/6_final.odb and $spef"
  flow_read_platform $corner
  read_db $flow_dir/6_final.odb
  if { ![regexp -line {^\*DIVIDER\s+(\S)} [exec head -c 4096 $spef] -> divider] } {
    stop "$spef has no divider line"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set ::clock_tree_built 1
  flow_read_sdc
  set_propagated_clock [all_clocks]

  set count [write_figures $compare_dir/flat_$corner.derated.tsv]
  puts "compare: $corner flat with the SDC's derates: $count figures"
  unset_timing_derate
  set count [write_figures $compare_dir/flat_$corner.nominal.tsv]
  puts "compare: $corner flat without derates: $count figures"
  exit
}

# Time the corner's Liberty model in a one-instance wrapper
# Drivers and loads are the ones in the func constraints view. Both clocks launch and
# capture at every port, at one period, since the figures do not depend on the edges.
if { $step == "model" } {
  set corner $::env(COMPARE_CORNER)
  set liberty $view_dir/coypu_hcu_$corner.lib
  set sdc $view_dir/coypu_hcu.func.sdc
  need build/platform/platform.tcl
  need $liberty
  need $sdc
  source build/platform/platform.tcl
  puts "compare: $corner model: reading $liberty"
  read_liberty $platform(cell_lib_$corner)
  read_liberty $liberty
  set cell [sta::find_liberty_cell coypu_hcu]
  if { $cell == "NULL" } {
    stop "$liberty has no cell coypu_hcu"
  }

  # Write the wrapper from the model's own ports
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while { [$ports has_next] } {
    set port [$ports next]
    set name [$port name]
    set range ""
    if { [$port is_bus] } {
      set indices {}
      set members [$port member_iterator]
      while { [$members has_next] } {
        regexp {\[([0-9]+)\]$} [[$members next] name] -> index
        lappend indices $index
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend names $name
    lappend declarations "  [sta::liberty_port_direction $port] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set wrapper $compare_dir/wrapper_$corner.v
  set handle [open $wrapper w]
  puts $handle "module coypu_hcu_wrapper ([join $names {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  coypu_hcu block (\n[join $connections ",\n"]\n  );"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design coypu_hcu_wrapper

  # Apply the constraints view's drivers and loads
  set handle [open $sdc]
  set applied 0
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^(set_driving_cell|set_load) } $line] } {
      eval $line
      incr applied
    }
  }
  close $handle
  if { $applied == 0 } {
    stop "$sdc sets no driving cell or load"
  }
  puts "compare: $corner model: $applied driver and load lines from $sdc"

  create_clock -name clk -period 40.0 [get_ports clk]
  create_clock -name hclk -period 40.0 [get_ports hclk]
  set_propagated_clock [all_clocks]
  foreach clock {clk hclk} {
    set_input_delay 0.0 -clock $clock -add_delay [all_inputs -no_clocks]
    set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
  }
  set count [write_figures $compare_dir/model_$corner.tsv]
  puts "compare: $corner model: $count figures"
  exit
}

# Compare the abstract's pins with the layout's block terminals
if { $step == "pins" } {
  source flow/lib/flow.tcl
  set lef $view_dir/coypu_hcu.lef
  need $flow_dir/6_final.odb
  need $lef
  puts "compare: pins: reading $flow_dir/6_final.odb and $lef"
  read_db $flow_dir/6_final.odb
  read_lef $lef
  set master [[ord::get_db] findMaster coypu_hcu]
  if { $master == "NULL" } {
    stop "$lef has no macro coypu_hcu"
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  # Name the edges that each shape touches
  proc pin_shapes { boxes outline } {
    lassign $outline x0 y0 x1 y1
    set shapes {}
    foreach box $boxes {
      set sides {}
      if { [$box xMin] <= $x0 } { lappend sides west }
      if { [$box xMax] >= $x1 } { lappend sides east }
      if { [$box yMin] <= $y0 } { lappend sides south }
      if { [$box yMax] >= $y1 } { lappend sides north }
      lappend shapes [list [[$box getTechLayer] getName] [expr { $sides == {} ? "inside" : [join $sides +] }] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
  }

  set layout {}
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    dict set layout [$bterm getName] [list [$bterm getIoType] [pin_shapes $boxes $outline]]
  }
  set abstract {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    dict set abstract [$mterm getName] [list [$mterm getIoType] [pin_shapes $boxes [list 0 0 [$master getWidth] [$master getHeight]]]]
  }

  set handle [open $compare_dir/pins.tsv w]
  set differing 0
  foreach name [lsort -unique [concat [dict keys $layout] [dict keys $abstract]]] {
    set result same
    if { ![dict exists $abstract $name] } {
      set result "not in the LEF"
    } elseif { ![dict exists $layout $name] } {
      set result "not in the layout"
    } else {
      lassign [dict get $layout $name] direction shapes
      lassign [dict get $abstract $name] lef_direction lef_shapes
      set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
      set sides [lsort -unique [lmap shape $shapes { lindex $shape 1 }]]
      set lef_layers [lsort -unique [lmap shape $lef_shapes { lindex $shape 0 }]]
      set lef_sides [lsort -unique [lmap shape $lef_shapes { lindex $shape 1 }]]
      if { $direction != $lef_direction } {
        set result "direction $lef_direction in the LEF, $direction in the layout"
      } elseif { $layers != $lef_layers } {
        set result "layers $lef_layers in the LEF, $layers in the layout"
      } elseif { $sides != $lef_sides } {
        set result "sides $lef_sides in the LEF, $sides in the layout"
      } elseif { [llength $shapes] != [llength $lef_shapes] } {
        set result "[llength $lef_shapes] shapes in the LEF, [llength $shapes] in the layout"
      } elseif { $shapes != $lef_shapes } {
        set result "shapes placed apart"
      }
    }
    set entry [expr { [dict exists $layout $name] ? [dict get $layout $name] : [dict get $abstract $name] }]
    set shapes [lindex $entry 1]
    puts $handle [join [list $name [lindex $entry 0] [port_group $name] [join [lsort -unique [lmap shape $shapes { lindex $shape 0 }]] +] \
      [join [lsort -unique [lmap shape $shapes { lindex $shape 1 }]] ,] [llength $shapes] $result] "\t"]
    if { $result != "same" } {
      incr differing
      puts "compare: pins: $name: $result"
    }
  }
  close $handle
  set size_note [expr { [$master getWidth] == [lindex $outline 2] - [lindex $outline 0] \
    && [$master getHeight] == [lindex $outline 3] - [lindex $outline 1] ? "same size" : "different size" }]
  puts "compare: pins: [dict size $abstract] LEF pins, [dict size $layout] block terminals, $differing differ, $size_note"
  exit
}

# Read one figures file
proc read_figures { file } {
  need $file
  set figures {}
  set handle [open $file]
  set number 0
  foreach line [split [string trimright [read $handle] "\n"] "\n"] {
    incr number
    set fields [split $line "\t"]
    if { [llength $fields] != 6 || ![string is double -strict [lindex $fields 4]] } {
      stop "cannot parse line $number of $file: $line"
    }
    lassign $fields port kind clock edge value pin
    dict set figures [list $port $kind $clock $edge] [list $value $pin]
  }
  close $handle
  if { [dict size $figures] == 0 } {
    stop "$file holds no figures"
  }
  return $figures
}

# Write the report
if { $step == "report" } {
  set report_file $view_dir/compare_views.rpt
  need $compare_dir/pins.tsv
  set ports {}
  set pin_lines {}
  set handle [open $compare_dir/pins.tsv]
  foreach line [split [string trimright [read $handle] "\n"] "\n"] {
    set fields [split $line "\t"]
    if { [llength $fields] != 7 } {
      stop "cannot parse $compare_dir/pins.tsv: $line"
    }
    lassign $fields name direction group layers sides shapes result
    dict lappend ports $group $name
    lappend pin_lines $fields
  }
  close $handle

  set report [open $report_file.part w]
  puts $report "Hand-off views of $view_dir against the block's own timing and layout"
  puts $report "difference = model - flat, in ps; the largest by size in each row, with its pin and edge"
  puts $report ""
  set kinds {setup hold "unclocked bound" "input to output, late" "input to output, early" "clock to output, late"
    "clock to output, early"}
  set unmatched_total 0
  set timed {}
  foreach corner $corners {
    set model [read_figures $compare_dir/model_$corner.tsv]
    set flavours [list nominal [read_figures $compare_dir/flat_$corner.nominal.tsv] \
      derated [read_figures $compare_dir/flat_$corner.derated.tsv]]
    puts $report "$corner corner: flat on coypu_hcu_$corner.spef, func constraints; model coypu_hcu_$corner.lib"
    puts $report [format "%-12s %5s  %-23s %5s  %-36s  %s" group pins check arcs "without derates" "with the SDC's 5% derates"]
    set unmatched {}
    foreach {group patterns} $port_groups {
      if { $group in {clocks supplies} } {
        continue
      }
      set members [expr { [dict exists $ports $group] ? [dict get $ports $group] : {} }]
      foreach kind $kinds {
        set cells {}
        set counts {}
        foreach {flavour flat} $flavours {
          set worst {}
          set arcs 0
          foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
            lassign $key port key_kind
            if { $key_kind != $kind || [lsearch -exact $members $port] < 0 } {
              continue
            }
            dict set timed $port 1
            if { ![dict exists $flat $key] || ![dict exists $model $key] } {
              lappend unmatched [list $flavour $key [expr { [dict exists $flat $key] ? "flat only" : "model only" }]]
              continue
            }
            incr arcs
            set difference [expr { 1000.0 * ([lindex [dict get $model $key] 0] - [lindex [dict get $flat $key] 0]) }]
            if { $worst == {} || abs($difference) > abs([lindex $worst 0]) } {
              set worst [list $difference "[lindex $key 0] [lindex $key 3]"]
            }
          }
          lappend cells [expr { $worst == {} ? "-" : [format "%+8.1f %s" {*}$worst] }]
          lappend counts $arcs
        }
        if { [tcl::mathfunc::max {*}$counts] > 0 } {
          puts $report [format "%-12s %5d  %-23s %5s  %-36s  %s" $group [llength $members] $kind [join [lsort -unique $counts] /] {*}$cells]
        }
      }
    }
    foreach entry $unmatched {
      lassign $entry flavour key side
      puts $report "  unmatched ($flavour): [join $key { }], $side"
    }
    incr unmatched_total [llength $unmatched]
    puts "compare: $corner: [llength $unmatched] arcs on one side only"
    puts $report ""
  }

  # Ports that neither side times
  set untimed {}
  foreach fields $pin_lines {
    lassign $fields name direction group
    if { $group ni {clocks supplies} && ![dict exists $timed $name] } {
      lappend untimed $name
    }
  }
  puts $report "ports without an arc on either side, at any corner: [expr { $untimed == {} ? "none" : [join $untimed {, }] }]"
  puts $report ""

  # Abstract against layout
  set differing [lsearch -all -inline -not -index 6 $pin_lines same]
  puts $report "LEF pins against the block terminals of the layout: [llength $pin_lines] terminals, [llength $differing] differ"
  foreach {group patterns} $port_groups {
    set rows [lsearch -all -inline -index 2 $pin_lines $group]
    set layers [lsort -unique [lmap row $rows { lindex $row 3 }]]
    set sides [lsort -unique [lmap row $rows { lindex $row 4 }]]
    puts $report [format "  %-12s %4d pins, layers %s, sides %s" $group [llength $rows] [join $layers {, }] [join $sides {, }]]
  }
  foreach fields $differing {
    puts $report "  [lindex $fields 0]: [lindex $fields 6]"
  }
  close $report
  file rename -force $report_file.part $report_file
  puts "compare: wrote $report_file ($unmatched_total unmatched arcs, [llength $differing] pins differ)"
  exit
}

stop "unknown step $step"
