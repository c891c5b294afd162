#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh    Four-state reset simulation with Icarus
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/fourstate
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/fourstate}
seconds=${TIME_LIMIT:-60}
compile_seconds=${COMPILE_LIMIT:-180}

mode=check
case "${1:-}" in
  "")          ;;
  --self-test) mode=self-test ;;
  *)           echo "usage: run.sh [--self-test]" >&2; exit 2 ;;
esac

for tool in iverilog vvp jq patch timeout; do
  command -v "$tool" >/dev/null || { echo "FOURSTATE FAIL $tool not found" >&2; exit 2; }
done

# Version 12 cannot evaluate the constant functions of the adder tree.
version=$(iverilog -V 2>&1 | sed -n '1s/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
if [[ ! $version =~ ^[0-9]+$ ]] || (( version < 13 )); then
  echo "FOURSTATE FAIL Icarus Verilog 13 or later is needed, found $(command -v iverilog): $(iverilog -V 2>&1 | head -n 1)" >&2
  exit 2
fi

# ---------------------------------------------------------------------------
# Compile and run one copy of the RTL
# ---------------------------------------------------------------------------
# Returns 0 on a pass, 1 on a failed check and 2 when the run could not be
# judged (compile error, crash, time-out or no verdict line).
simulate() {
  local source=$1 out=$2
  local files=() name status=0

  mkdir -p "$out"
  while read -r name; do
    [[ $name == rtl/* ]] || { echo "FOURSTATE FAIL $name is not under rtl/" >&2; return 2; }
    files+=("$source/${name#rtl/}")
  done < <(jq -r '.files[]' "$root/design.json")
  [[ ${#files[@]} -gt 0 ]] || { echo "FOURSTATE FAIL no RTL files in design.json" >&2; return 2; }

  if ! timeout "$compile_seconds" iverilog -g2012 -o "$out/sim.vvp" -s rpe_fourstate_tb \
         "${files[@]}" "$root"/tb/macros/*.sv \
         "$here/icg_model.sv" "$here/rpe_fourstate_tb.sv" > "$out/compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$out/compile.log" >&2 || true
    echo "FOURSTATE FAIL compile error or time-out, see $out/compile.log" >&2
    return 2
  fi

  timeout "$seconds" vvp -n "$out/sim.vvp" > "$out/run.log" 2>&1 || status=$?
  grep "^FOURSTATE\|^NOTE" "$out/run.log" || true

  if [[ $status -ne 0 ]]; then
    echo "FOURSTATE FAIL simulator exit status $status, see $out/run.log" >&2
    return 2
  fi
  if grep -q "^FOURSTATE FAIL" "$out/run.log"; then
    return 1
  fi
  if [[ $(grep "^FOURSTATE" "$out/run.log" | tail -n 1) == "FOURSTATE PASS" ]]; then
    return 0
  fi
  echo "FOURSTATE FAIL no verdict in $out/run.log" >&2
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
# The RTL must pass, and each patched copy must fail on its own message.
# Two copies are built at a time.
names=(rtl no_over_limit_reset no_gate_reset)
declare -A expected=(
  [no_over_limit_reset]='^FOURSTATE FAIL .* core edge [0-9]*: over_limit is x, expected 0 or 1$'
  [no_gate_reset]='^FOURSTATE FAIL .* core edge [0-9]*: dut\..* is [xX0-9a-f]*, expected known$'
)

run_copy() {
  local name=$1 out=$build/self_test/$1 source=$rtl status=0

  rm -rf "$out"
  mkdir -p "$out"
  if [[ $name != rtl ]]; then
    source=$out/rtl
    mkdir -p "$source"
    cp -r "$rtl"/. "$source"
    if ! patch -d "$source" -p1 --forward --batch --quiet < "$here/$name.patch" > "$out/patch.log" 2>&1; then
      echo "FOURSTATE SELF-TEST FAIL $name.patch does not apply, see $out/patch.log" > "$out/summary.log"
      echo 2 > "$out/status"
      return
    fi
  fi
  simulate "$source" "$out" > "$out/summary.log" 2>&1 || status=$?
  echo "$status" > "$out/status"
}

run_copy rtl &
run_copy no_over_limit_reset &
wait
run_copy no_gate_reset

failed=0
for name in "${names[@]}"; do
  out=$build/self_test/$name
  status=$(cat "$out/status" 2>/dev/null || echo none)
  sed "s/^/$name: /" "$out/summary.log" 2>/dev/null | grep -v "^$name: NOTE .* failed in [0-9]* samples$" || true

  if [[ $name == rtl ]]; then
    if [[ $status == 0 ]]; then
      echo "FOURSTATE SELF-TEST rtl passes"
    else
      echo "FOURSTATE SELF-TEST FAIL the RTL does not pass (status $status)" >&2
      failed=1
    fi
  elif [[ $status == 1 ]] && grep -q "${expected[$name]}" "$out/run.log"; then
    echo "FOURSTATE SELF-TEST $name is caught"
  else
    echo "FOURSTATE SELF-TEST FAIL the copy $name was not caught (status $status)" >&2
    failed=1
  fi
done

if [[ $failed -ne 0 ]]; then
  exit 1
fi
echo "FOURSTATE SELF-TEST PASS"
