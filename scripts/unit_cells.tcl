# yosys -c scripts/unit_cells.tcl, with UNIT, STATES and OUT in the environment
set unit $::env(UNIT)
set states $::env(STATES)
set out $::env(OUT)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty {}
foreach group {SIMPLE AO OA INVBUF} {
  lappend liberty -liberty [lindex [glob $nldm/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*] 0]
}
set seq [lindex [glob $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]

package require json
set design [open design.json]
set files [dict get [json::json2dict [read $design]] files]
close $design

yosys read_liberty -lib $seq
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
  yosys read_liberty -lib $nldm/$macro.lib
}
set source [open rtl/$unit.sv]
set parameters {}
if {[string match "*parameter int STATES_PER_CYCLE*" [read $source]]} {
  set parameters [list -G STATES_PER_CYCLE=$states]
}
close $source
yosys read_slang {*}$files --top $unit {*}$parameters
yosys hierarchy -top $unit
yosys synth -top $unit -flatten
yosys chformal -remove
yosys dfflibmap -liberty $seq -dont_use DFFHQx4_ASAP7_75t_*
yosys abc -D 941 {*}$liberty -liberty $seq -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
yosys opt_clean -purge
yosys tee -o $out stat {*}$liberty -liberty $seq
