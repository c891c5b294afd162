#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# own_checks.sh    Own checks of the 3.0 layout beside the sign-off
# ---------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
final=${1:?usage: own_checks.sh FINAL_RESULTS_DIR OUT_DIR}
out=${2:?usage: own_checks.sh FINAL_RESULTS_DIR OUT_DIR}
threads=${NUM_CORES:-4}
synth=${SYNTH_ODB:-$root/build/flow/fast/results/asap7/rpe/fast/1_synth.odb}
mkdir -p "$out"

for file in "$final/6_final.odb" "$final/6_final.v" "$final/6_final.spef" "$final/scan_chains.txt" "$synth"; do
  [[ -f $file ]] || { echo "FAIL  setup  $file is missing"; exit 1; }
done

openroad_check=(openroad -exit -no_init -no_splash -threads 1)

# Each check writes its log and a result line, whose verdict is its exit
# status. The simulations run beside the layout checks.
run_check() {
  local name=$1
  shift
  local status=0
  "$@" > "$out/$name.log" 2>&1 || status=$?
  local verdict=FAIL
  [[ $status -eq 0 ]] && verdict=PASS
  local last
  last=$(grep -E '^(PASS|FAIL|FOURSTATE)' "$out/$name.log" | tail -1)
  printf '%-4s  %-20s  %s\n' "$verdict" "$name" "${last:-no verdict line, status $status}" > "$out/$name.result"
}
rm -f "$out"/*.result

# ---------------------------------------------------------------------------
# Simulations
# ---------------------------------------------------------------------------

run_check scan_shift env BUILD_DIR="$out/scan" NUM_CORES="$threads" \
  bash "$root/tests/scan/run.sh" "$final/6_final.v" "$final/scan_chains.txt" &
run_check four_state env BUILD_DIR="$out/fourstate" bash "$root/tests/fourstate/run.sh" --self-test &

# ---------------------------------------------------------------------------
# Layout figures
# ---------------------------------------------------------------------------

# Three timing sessions at a time, beside the sign-off run
export CHECK_ODB=$final/6_final.odb
timing_check() {
  local script=$1 name=$2 corner=$3
  run_check "${name}_$corner" env CHECK_CORNER=$corner CHECK_SPEF="$final/6_final.spef" \
    CHECK_SDC="$root/fast/constraints/rpe_func.sdc" REPORT="$out/${name}_$corner.rpt" \
    "${openroad_check[@]}" "$script"
}
wave=()
timing_check "$root/flow/scripts/clock_arrival.tcl" clock_arrival slow & wave+=($!)
timing_check "$root/flow/scripts/clock_arrival.tcl" clock_arrival fast & wave+=($!)
timing_check "$root/compact/scripts/spare_clock.tcl" spare_clock slow & wave+=($!)
wait "${wave[@]}"
timing_check "$root/compact/scripts/spare_clock.tcl" spare_clock typical &
timing_check "$root/compact/scripts/spare_clock.tcl" spare_clock fast &
for check in hold_share slvt_share utilization m7_reserve; do
  run_check "$check" env REPORT="$out/$check.rpt" "${openroad_check[@]}" "$root/flow/scripts/$check.tcl"
done
run_check floorplan env SYNTH_ODB="$synth" MAX_ROUTING_LAYER=M7 \
  "${openroad_check[@]}" "$root/fast/scripts/check_floorplan.tcl"
wait

expected=(scan_shift four_state clock_arrival_slow clock_arrival_fast spare_clock_slow spare_clock_typical
          spare_clock_fast hold_share slvt_share utilization m7_reserve floorplan)
for name in "${expected[@]}"; do
  if [[ -f $out/$name.result ]]; then
    cat "$out/$name.result"
  else
    printf '%-4s  %-20s  %s\n' FAIL "$name" "no result"
  fi
done | tee "$out/summary.txt"
! grep -q '^FAIL' "$out/summary.txt"
