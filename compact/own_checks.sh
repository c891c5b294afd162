#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# own_checks.sh    Own checks of the 2.0 layout beside the sign-off
# ---------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
final=${1:?usage: own_checks.sh FINAL_RESULTS_DIR OUT_DIR}
out=${2:?usage: own_checks.sh FINAL_RESULTS_DIR OUT_DIR}
threads=${NUM_CORES:-4}
synth=${SYNTH_ODB:-$root/build/flow/synth12/results/asap7/rpe/synth12/1_synth.odb}
mkdir -p "$out"

for file in "$final/6_final.odb" "$final/6_final.v" "$final/6_final.spef" "$final/scan_chains.txt" "$synth"; do
  [[ -f $file ]] || { echo "FAIL  setup  $file is missing"; exit 1; }
done

openroad_check=(openroad -exit -no_init -no_splash -threads "$threads")

# Each check writes its log, and its last line says PASS or FAIL
results=()
run_check() {
  local name=$1
  shift
  local status=0
  "$@" > "$out/$name.log" 2>&1 || status=$?
  local verdict=FAIL
  [[ $status -eq 0 ]] && verdict=PASS
  local last
  last=$(grep -E '^(PASS|FAIL|FOURSTATE)' "$out/$name.log" | tail -1)
  results+=("$(printf '%-4s  %-20s  %s' "$verdict" "$name" "${last:-no verdict line, status $status}")")
}

# ---------------------------------------------------------------------------
# Simulations
# ---------------------------------------------------------------------------

run_check scan_shift env BUILD_DIR="$out/scan" NUM_CORES="$threads" \
  bash "$root/tests/scan/run.sh" "$final/6_final.v" "$final/scan_chains.txt"
run_check four_state env BUILD_DIR="$out/fourstate" bash "$root/tests/fourstate/run.sh" --self-test

# ---------------------------------------------------------------------------
# Layout figures
# ---------------------------------------------------------------------------

export CHECK_ODB=$final/6_final.odb
for corner in slow fast; do
  run_check clock_arrival_$corner env CHECK_CORNER=$corner CHECK_SPEF="$final/6_final.spef" \
    CHECK_SDC="$root/flow/constraints/rpe_func.sdc" REPORT="$out/clock_arrival_$corner.rpt" \
    "${openroad_check[@]}" "$root/flow/scripts/clock_arrival.tcl"
  run_check spare_clock_$corner env CHECK_CORNER=$corner CHECK_SPEF="$final/6_final.spef" \
    CHECK_SDC="$root/flow/constraints/rpe_func.sdc" REPORT="$out/spare_clock_$corner.rpt" \
    "${openroad_check[@]}" "$root/compact/scripts/spare_clock.tcl"
done
for check in hold_share slvt_share utilization m7_reserve; do
  run_check "$check" env REPORT="$out/$check.rpt" "${openroad_check[@]}" "$root/flow/scripts/$check.tcl"
done
run_check floorplan env SYNTH_ODB="$synth" MAX_ROUTING_LAYER=M7 \
  "${openroad_check[@]}" "$root/compact/scripts/check_floorplan.tcl"

printf '%s\n' "${results[@]}" | tee "$out/summary.txt"
! grep -q '^FAIL' "$out/summary.txt"
