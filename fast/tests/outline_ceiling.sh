#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# outline_ceiling.sh    Outline and floorplan checks on a padded netlist
# ---------------------------------------------------------------------------
set -uo pipefail

# The synthesized 3.0 netlist is padded to 13,100 um2 of cells, above the
# 55% ceiling of 13,064 um2. The outline must stop with FLW-1402 and the
# floorplan check must fail its utilization line. Exit status 0 means both
# were seen to fail as they should.
root=$(cd "$(dirname "$0")/../.." && pwd)
synth=${1:?usage: outline_ceiling.sh SYNTH_ODB PLACED_ODB OUT_DIR}
placed=${2:?usage: outline_ceiling.sh SYNTH_ODB PLACED_ODB OUT_DIR}
out=${3:?usage: outline_ceiling.sh SYNTH_ODB PLACED_ODB OUT_DIR}
mkdir -p "$out"
run=(openroad -exit -no_init -no_splash -threads 1)

PAD_INPUT=$synth PAD_OUTPUT=$out/padded.odb PAD_AREA=13100 "${run[@]}" "$root/fast/tests/pad_netlist.tcl" \
  > "$out/pad.log" 2>&1 || { tail -5 "$out/pad.log"; echo "FAIL outline_ceiling padding failed"; exit 1; }
grep '^added' "$out/pad.log"

# Outline script alone on the padded netlist
cat > "$out/outline.tcl" <<TCL
read_db $out/padded.odb
source $root/fast/scripts/outline.tcl
TCL
REPORTS_DIR=$out RPE_UTILIZATION_MAX=55 "${run[@]}" "$out/outline.tcl" > "$out/outline.log" 2>&1
outline_status=$?
grep -E 'FLW-140[12]' "$out/outline.log"

# Floorplan check of the placed database against the padded netlist
CHECK_ODB=$placed SYNTH_ODB=$out/padded.odb MAX_ROUTING_LAYER=M7 \
  "${run[@]}" "$root/fast/scripts/check_floorplan.tcl" > "$out/check.log" 2>&1
check_status=$?
grep -E '^(PASS|FAIL)  utilization' "$out/check.log"

if [[ $outline_status -ne 0 ]] && grep -q 'FLW-1402' "$out/outline.log" && [[ $check_status -ne 0 ]] \
   && grep -q '^FAIL  utilization' "$out/check.log"; then
  echo "PASS outline_ceiling both checks stop on the padded netlist"
  exit 0
fi
echo "FAIL outline_ceiling outline status $outline_status, check status $check_status"
exit 1
