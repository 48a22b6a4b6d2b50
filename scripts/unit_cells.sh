#!/bin/bash
# cell count of each unit at one value of STATES_PER_CYCLE: scripts/unit_cells.sh STATES OUTDIR
set -e
states=$1
out=$2
mkdir -p $out
for unit in gooding_mud mud_intake mud_bmu mud_acs mud_llr mud_control; do
  UNIT=$unit STATES=$states OUT=$out/$unit.txt TMPDIR=/tmp yosys -q -c scripts/unit_cells.tcl > $out/$unit.log 2>&1
done
for unit in gooding_mud mud_intake mud_bmu mud_acs mud_llr mud_control; do
  printf "%-12s %8s\n" $unit $(awk '/cells$/ {print $1; exit}' $out/$unit.txt)
done
