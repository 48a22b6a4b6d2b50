source $::env(PROJECT_ROOT)/scripts/handoff_stream.tcl
source $::env(PROJECT_ROOT)/scripts/handoff_top.tcl

# the model beside the interface's driver
set work $::env(HANDOFF_WORK)
read_liberty [lindex [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*]] 0]
read_liberty $::env(LIBERTY)
write_top $::env(NETLIST) $work/handoff_top.v
read_verilog $work/handoff_top.v
link_design handoff_top

# The model's checks hold the block's own derates. The top level derates only its delay
# arcs, which are its driver and the model's clock to output.
stream_constraints
stream_derates 0
set model [stream_figures]

# comparison
set input [open $::env(FIGURES)]
set flat {}
foreach line [split [string trim [read $input]] \n] {
  lassign [split $line \t] port figure value
  dict set flat $port $value
}
close $input

set tolerance $::env(TOLERANCE_PS)
set rows {}
set worst {}
set misses 0
foreach row $model {
  lassign $row port figure value
  if {![dict exists $flat $port]} {
    error "flat timing has no figure for $port"
  }
  set reference [dict get $flat $port]
  if {$reference eq "none" || $value eq "none"} {
    lappend rows [format "%-18s %-15s %9s %9s %9s" $port $figure $reference $value -]
    if {$reference ne $value} {
      incr misses
    }
    continue
  }
  set difference [expr {$value - $reference}]
  lappend rows [format "%-18s %-15s %9.2f %9.2f %9.2f" $port $figure $reference $value $difference]
  if {![dict exists $worst $figure] || abs($difference) > abs([lindex [dict get $worst $figure] 0])} {
    dict set worst $figure [list $difference $port $reference $value]
  }
  if {abs($difference) > $tolerance} {
    incr misses
  }
}
if {[dict size $flat] != [llength $model]} {
  error "flat timing has [dict size $flat] figures, the model [llength $model]"
}

set output [open $::env(REPORT_OUT) w]
puts $output "Stream ports at SS in mode func: flat timing of the routed block with its parasitics"
puts $output "against [file tail $::env(LIBERTY)] in a top level read by OpenSTA. An input's figure is"
puts $output "its setup time at the port, an output's its clock to output, in ps, with BUFx2_ASAP7_75t_L"
puts $output "on the inputs and 10 fF on the outputs. Flat timing has the sign-off SDC's derates of 5%"
puts $output "(10% on the memories). The top level derates its driver and the model's delay arcs by 5%,"
puts $output "and not the model's checks, which hold the block's own derates. A difference beyond"
puts $output "$tolerance ps is a miss, and so is a port timed on one side only (none: no path starts or"
puts $output "ends at the port)."
puts $output ""
puts $output "largest difference by figure"
dict for {key entry} $worst {
  lassign $entry difference port reference value
  puts $output [format "  %-16s %8.2f ps at %s (flat %.2f, model %.2f)" $key $difference $port $reference $value]
}
puts $output "misses: $misses of [llength $rows]"
puts $output ""
puts $output [format "%-18s %-15s %9s %9s %9s" port figure flat model difference]
puts $output [join $rows \n]
close $output
puts "model against flat: $misses of [llength $rows] figures differ by more than $tolerance ps"
if {$misses} {
  exit 1
}
