# Coypu-HCU 125 MHz speed grade repair procedures

# Remove chains of repair buffers that drive one another
# repair_timing can string dozens of rebuffer cells in a row on a side branch of
# a net and then give up on it. Every chain longer than the limit is removed, and
# the names are listed, because remove_buffers with no name strips every buffer.
proc grade_remove_buffer_chains { limit } {
  set block [ord::get_db_block]
  set next {}
  set fed {}
  foreach inst [$block getInsts] {
    if { ![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if { $output == "NULL" } {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
    if { [llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]] \
      && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]] } {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set fed [[lindex $loads 0] getName] 1
    }
  }
  set names {}
  set chains 0
  dict for {head following} $next {
    if { [dict exists $fed $head] } {
      continue
    }
    set chain [list $head]
    while { [dict exists $next [lindex $chain end]] } {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if { [llength $chain] > $limit } {
      lappend names {*}$chain
      incr chains
      puts "repair: removing a chain of [llength $chain] buffers from $head"
    }
  }
  if { [llength $names] > 0 } {
    remove_buffers {*}$names
  }
  puts "repair: removed $chains buffer chains, [llength $names] buffers"
  return [llength $names]
}
