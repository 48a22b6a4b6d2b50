source $::env(PROJECT_ROOT)/scripts/handoff_libraries.tcl
source $::env(PROJECT_ROOT)/scripts/handoff_stream.tcl

read_corner_libraries $::env(CORNER) $::env(HANDOFF_WORK)
read_db $::env(FINAL_DB)
stream_constraints
stream_derates 1
read_spef $::env(FINAL_SPEF)

set output [open $::env(FIGURES_OUT) w]
foreach row [stream_figures] {
  puts $output [join $row \t]
}
close $output
