# Coypu-HCU 125 MHz speed grade stage

# Run a release 1.0 stage script with the speed grade's settings
# The released scripts read flow/coypu_hcu/setup.tcl, which stays as released.
# The speed grade's settings source it first and then set what differs, so the
# stage runs with them in its place. GRADE_STAGE names the released script.
set grade_stage $::env(GRADE_STAGE)
set handle [open $grade_stage r]
set grade_text [read $handle]
close $handle
set grade_released "source flow/coypu_hcu/setup.tcl"
if { [string first $grade_released $grade_text] < 0 } {
  error "stage: $grade_stage does not read $grade_released"
}
puts "stage: $grade_stage with flow/coypu_hcu_125/setup.tcl"
eval [string map [list $grade_released "source flow/coypu_hcu_125/setup.tcl"] $grade_text]
