#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# lane_clock.sh    Evaluator lane clock gate test and its self-test
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/unit
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/prim/lane_clock}
threads=${UNIT_THREADS:-2}

mode=check
case "${1:-}" in
  "")          ;;
  --self-test) mode=self-test ;;
  *)           echo "usage: lane_clock.sh [--self-test]" >&2; exit 2 ;;
esac

for tool in verilator patch; do
  command -v "$tool" >/dev/null || { echo "LANE CLOCK FAIL $tool not found" >&2; exit 2; }
done

# ---------------------------------------------------------------------------
# Build and run one copy of the RTL
# ---------------------------------------------------------------------------
# Returns 0 on a pass, 1 on a failed check and 2 when the run could not be
# judged (build error, crash or no verdict line).
simulate() {
  local source=$1 out=$2 status=0

  mkdir -p "$out"
  if ! verilator --binary --timing -j "$threads" -O2 -Wno-fatal \
         --Mdir "$out/obj" --top-module tb_lane_clock \
         "$source/rpe_pkg.sv" "$source/rpe_fam.sv" "$source/rpe_cmul.sv" \
         "$source/rpe_clock_gate.sv" "$source/rpe_lane.sv" "$source/rpe_power_unit.sv" \
         "$source/rpe_evaluator.sv" "$root/tests/fourstate/icg_model.sv" \
         "$here/tb_lane_clock.sv" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log" >&2
    echo "LANE CLOCK FAIL build error, see $out/build.log" >&2
    return 2
  fi

  "$out/obj/Vtb_lane_clock" > "$out/run.log" 2>&1 || status=$?
  grep "^UNIT\|^lane" "$out/run.log" || true

  if grep -q "^UNIT FAIL" "$out/run.log"; then
    return 1
  fi
  if [[ $status -ne 0 ]]; then
    echo "LANE CLOCK FAIL simulator exit status $status, see $out/run.log" >&2
    return 2
  fi
  if grep -q "^UNIT PASS lane clock$" "$out/run.log"; then
    return 0
  fi
  echo "LANE CLOCK FAIL no verdict in $out/run.log" >&2
  return 2
}

# ---------------------------------------------------------------------------
# Check of the RTL
# ---------------------------------------------------------------------------
if [[ $mode == check ]]; then
  simulate "$rtl" "$build/check"
  exit $?
fi

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
# The RTL must pass, and the copy with lane 1's gate held open must fail on a
# rise of that lane's gated clock while no pass runs.
failed=0
status=0
simulate "$rtl" "$build/self_test/rtl" || status=$?
if [[ $status -eq 0 ]]; then
  echo "LANE CLOCK SELF-TEST rtl passes"
else
  echo "LANE CLOCK SELF-TEST FAIL the RTL does not pass (status $status)" >&2
  failed=1
fi

copy=$build/self_test/lane1_gate_open
rm -rf "$copy"
mkdir -p "$copy/rtl"
cp -r "$rtl"/. "$copy/rtl"
status=0
if ! patch -d "$copy/rtl" -p1 --forward --batch --quiet < "$here/lane1_gate_open.patch" > "$copy/patch.log" 2>&1; then
  echo "LANE CLOCK SELF-TEST FAIL lane1_gate_open.patch does not apply, see $copy/patch.log" >&2
  failed=1
else
  simulate "$copy/rtl" "$copy" || status=$?
  if [[ $status -eq 1 ]] && grep -q "^UNIT FAIL edge [0-9]*: lane 1 gated clock rose with no pass running$" "$copy/run.log"; then
    echo "LANE CLOCK SELF-TEST lane1_gate_open is caught"
  else
    echo "LANE CLOCK SELF-TEST FAIL the copy lane1_gate_open was not caught (status $status)" >&2
    failed=1
  fi
fi

if [[ $failed -ne 0 ]]; then
  exit 1
fi
echo "LANE CLOCK SELF-TEST PASS"
