# Coypu-HCU low-power build stage

# Run a stage script of release 1.0 or of the speed grade with this build's settings
# Each named script reads its level's settings by one source line, which is
# replaced by this build's settings. They source the speed grade's, and so
# release 1.0's, before they set what differs.
set lp_stage $::env(LP_STAGE)
set handle [open $lp_stage r]
set lp_text [read $handle]
close $handle
set lp_found 0
foreach lp_setup {flow/coypu_hcu/setup.tcl flow/coypu_hcu_125/setup.tcl} {
  if { [string first "source $lp_setup" $lp_text] >= 0 } {
    set lp_text [string map [list "source $lp_setup" "source flow/coypu_hcu_lp/setup.tcl"] $lp_text]
    incr lp_found
  }
}
if { $lp_found != 1 } {
  error "stage: $lp_stage reads no level's settings, or more than one"
}
puts "stage: $lp_stage with flow/coypu_hcu_lp/setup.tcl"
eval $lp_text
