#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh    Result buffer test against the 1.2 evaluator
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/fast/tests/unit
build=${BUILD_DIR:-$root/build/fast/unit}
threads=${UNIT_THREADS:-3}

mode=check
case "${1:-}" in
  "")          ;;
  --self-test) mode=self-test ;;
  *)           echo "usage: run.sh [--self-test]" >&2; exit 2 ;;
esac

for tool in verilator patch; do
  command -v "$tool" >/dev/null || { echo "RESULT PORT FAIL $tool not found" >&2; exit 2; }
done

# ---------------------------------------------------------------------------
# Source copies
# ---------------------------------------------------------------------------
# The 1.2 copy takes the locked RTL patches, and its modules are renamed so
# that both evaluators build into one model. The 3.0 copy adds every 3.0
# patch, unless RTL_DIR names one already made.
units="rpe_pkg rpe_fam rpe_cmul rpe_clock_gate rpe_lane rpe_power_unit rpe_evaluator"

make_copy() {
  local out=$1
  shift
  rm -rf "$out"
  mkdir -p "$out"
  cp -a "$root/rtl" "$out/"
  for patch in "$@"; do
    patch -s -p1 -d "$out" < "$patch" || { echo "RESULT PORT FAIL $patch does not apply" >&2; exit 2; }
  done
}

make_copy "$build/src12" "$root/eco/rpe_1_1_rtl.patch" "$root/eco/rpe_1_2_rtl.patch"
sed -i -E 's/\brpe_/rpe12_/g' "$build/src12/rtl"/*.sv
reference=()
for unit in $units; do
  reference+=("$build/src12/rtl/$unit.sv")
done

if [[ -n ${RTL_DIR:-} ]]; then
  rtl=$RTL_DIR
else
  make_copy "$build/src30" "$root/eco/rpe_1_1_rtl.patch" "$root/eco/rpe_1_2_rtl.patch" \
    $(ls "$root"/fast/rtl/*.patch | sort)
  rtl=$build/src30/rtl
fi

# ---------------------------------------------------------------------------
# Build and run one copy of the 3.0 RTL
# ---------------------------------------------------------------------------
# Returns 0 on a pass, 1 on a failed check and 2 when the run could not be
# judged (build error, crash or no verdict line).
simulate() {
  local source=$1 out=$2 status=0
  local files=()

  for unit in $units; do
    files+=("$source/$unit.sv")
  done
  mkdir -p "$out"
  if ! verilator --binary --timing -j "$threads" -O2 -Wno-fatal \
         --Mdir "$out/obj" --top-module tb_result_port \
         "${reference[@]}" "${files[@]}" "$root/tests/fourstate/icg_model.sv" \
         "$here/tb_result_port.sv" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log" >&2
    echo "RESULT PORT FAIL build error, see $out/build.log" >&2
    return 2
  fi

  "$out/obj/Vtb_result_port" > "$out/run.log" 2>&1 || status=$?
  grep "^UNIT\|^lockstep\|^random" "$out/run.log" || true

  if grep -q "^UNIT FAIL" "$out/run.log"; then
    return 1
  fi
  if [[ $status -ne 0 ]]; then
    echo "RESULT PORT FAIL simulator exit status $status, see $out/run.log" >&2
    return 2
  fi
  if grep -q "^UNIT PASS result port$" "$out/run.log"; then
    return 0
  fi
  echo "RESULT PORT FAIL no verdict in $out/run.log" >&2
  return 2
}

# ---------------------------------------------------------------------------
# Check of the RTL
# ---------------------------------------------------------------------------
if [[ $mode == check ]]; then
  status=0
  simulate "$rtl" "$build/check" || status=$?
  exit $status
fi

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
# The RTL must pass, and each damaged copy must fail with its own message.
declare -A caught_by=(
  [ready_registered]="beat [0-9]*: 3.0 gave"
  [clear_registered]="over_limit fell with no last transfer"
  [buffer_overwrite]="beat changed before its transfer"
  [power_start_late]="outputs of 3.0 differ from 1.2"
  [power_start_early]="outputs of 3.0 differ from 1.2"
)

failed=0
status=0
simulate "$rtl" "$build/self_test/rtl" || status=$?
if [[ $status -eq 0 ]]; then
  echo "RESULT PORT SELF-TEST rtl passes"
else
  echo "RESULT PORT SELF-TEST FAIL the RTL does not pass (status $status)" >&2
  failed=1
fi

for damage in ready_registered clear_registered buffer_overwrite power_start_late power_start_early; do
  copy=$build/self_test/$damage
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp -r "$rtl"/. "$copy/rtl"
  status=0
  if ! patch -d "$copy/rtl" -p1 --forward --batch --quiet < "$here/$damage.patch" > "$copy/patch.log" 2>&1; then
    echo "RESULT PORT SELF-TEST FAIL $damage.patch does not apply, see $copy/patch.log" >&2
    failed=1
    continue
  fi
  simulate "$copy/rtl" "$copy" || status=$?
  if [[ $status -eq 1 ]] && grep -q "^UNIT FAIL .*${caught_by[$damage]}" "$copy/run.log"; then
    echo "RESULT PORT SELF-TEST $damage is caught"
  else
    echo "RESULT PORT SELF-TEST FAIL the copy $damage was not caught (status $status)" >&2
    failed=1
  fi
done

if [[ $failed -ne 0 ]]; then
  exit 1
fi
echo "RESULT PORT SELF-TEST PASS"
