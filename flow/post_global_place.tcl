# the register clone record compares against this database
write_db $::env(RESULTS_DIR)/3_3_place_gp_unclone.odb
source [file join [file dirname [info script]] register_clone.tcl]

source [file join [file dirname [info script]] scan_stitch.tcl]

# every endpoint constrained once the chains are stitched
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[string match "*unconstrained*" $unconstrained]} {
  error "global placement: [join [lrange [split $unconstrained \n] 0 10] \n]"
}
