#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh    Scan shift simulation of a gate-level netlist
# ---------------------------------------------------------------------------
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/scan}
python=${PYTHON:-python3}
simulator=${SIMULATOR:-verilator}
jobs=${NUM_CORES:-4}
compile_limit=${COMPILE_TIMEOUT:-5400}
run_limit=${RUN_TIMEOUT:-3600}

usage() {
  echo "usage: $0 NETLIST CHAIN_FILE" >&2
  echo "       $0 --self-test" >&2
  exit 2
}

for value in "$jobs" "$compile_limit" "$run_limit"; do
  [[ $value =~ ^[1-9][0-9]*$ ]] || { echo "error: '$value' is not a positive count" >&2; exit 2; }
done
if (( jobs > 4 )); then
  jobs=4
fi

# ---------------------------------------------------------------------------
# Tools and models
# ---------------------------------------------------------------------------
case $simulator in
  verilator) tools=(verilator) ;;
  icarus)    tools=(iverilog vvp) ;;
  *)         echo "error: SIMULATOR must be verilator or icarus" >&2; exit 2 ;;
esac
for tool in "${tools[@]}" "$python" timeout; do
  command -v "$tool" >/dev/null || { echo "error: $tool not found" >&2; exit 2; }
done
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
if [[ -z ${FLOW_HOME:-} || ! -d $cells ]]; then
  echo "error: no cell models, FLOW_HOME='${FLOW_HOME:-}'" >&2
  exit 2
fi
[[ -d $root/tb/macros ]] || { echo "error: no SRAM models in $root/tb/macros" >&2; exit 2; }

# ---------------------------------------------------------------------------
# One netlist: prepare, build, shift, compare
# ---------------------------------------------------------------------------
# Status: 0 pass, 1 check failed, 2 input, tool or time-out error
scan_check() {
  local netlist=$1 chains=$2 folder=$3 status=0 start
  local -a simulation
  rm -rf "$folder"
  mkdir -p "$folder"
  netlist=$(realpath "$netlist")
  chains=$(realpath "$chains")

  timeout "$compile_limit" "$python" "$here/scan_check.py" prepare --netlist "$netlist" \
    --chains "$chains" --build "$folder" --cells "$cells" --macros "$root/tb/macros" || status=$?
  if (( status == 1 )); then
    echo "simulation not run"
    echo "FAIL"
    return 1
  elif (( status != 0 )); then
    return 2
  fi

  # Build
  start=$SECONDS
  if [[ $simulator == verilator ]]; then
    # Many small C++ files at -O1: one large unit at the default -Os took
    # an hour to compile at full size.
    timeout "$compile_limit" verilator --binary --timing -j "$jobs" \
      --output-groups 0 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O1" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --top-module tb_scan --Mdir "$folder/obj" -I"$folder" \
      -f "$folder/files.f" "$netlist" "$here/tb_scan.sv" \
      > "$folder/build.log" 2>&1 || status=$?
    simulation=(./obj/Vtb_scan)
  else
    timeout "$compile_limit" iverilog -g2012 -s tb_scan -o "$folder/tb_scan.vvp" -I"$folder" \
      -c "$folder/files.f" "$netlist" "$here/tb_scan.sv" \
      > "$folder/build.log" 2>&1 || status=$?
    simulation=(vvp -n tb_scan.vvp)
  fi
  if (( status == 124 )); then
    echo "error: build time-out after $compile_limit s" >&2
    return 2
  elif (( status != 0 )); then
    grep -m 20 -E "%Error|error:" "$folder/build.log" >&2 || tail -20 "$folder/build.log" >&2
    echo "error: build failed, see $folder/build.log" >&2
    return 2
  fi
  echo "build      $((SECONDS - start)) s"

  # Shift
  start=$SECONDS
  (cd "$folder" && timeout "$run_limit" "${simulation[@]}" > run.log 2>&1) || status=$?
  if (( status == 124 )); then
    echo "error: simulation time-out after $run_limit s" >&2
    return 2
  elif (( status != 0 )); then
    tail -20 "$folder/run.log" >&2
    echo "error: simulation failed, see $folder/run.log" >&2
    return 2
  fi
  echo "simulation $((SECONDS - start)) s"

  # Compare
  timeout "$run_limit" "$python" "$here/scan_check.py" compare --build "$folder" || status=$?
  return "$status"
}

# ---------------------------------------------------------------------------
# Self-test: the good netlist must pass, every fault must fail
# ---------------------------------------------------------------------------
self_test() {
  local fault folder expected status result failures=0 summary=""
  for fault in none si length count; do
    folder=$build/self_test/$fault
    echo
    echo "=== fault: $fault"
    "$python" "$here/gen_netlist.py" --out "$folder/netlist" --fault "$fault"
    status=0
    scan_check "$folder/netlist/rpe.v" "$folder/netlist/scan_chains.txt" "$folder/check" || status=$?
    expected=1
    [[ $fault == none ]] && expected=0
    result=ok
    if (( status != expected )); then
      result=wrong
      failures=$((failures + 1))
    fi
    summary+=$(printf "\n%-8s %-9s %-7s %s" "$fault" "$expected" "$status" "$result")
  done
  echo
  printf "%-8s %-9s %-7s %s" fault expected status result
  echo "$summary"
  if (( failures > 0 )); then
    echo "self-test FAIL"
    return 1
  fi
  echo "self-test PASS"
}

if [[ ${1:-} == --self-test ]]; then
  (( $# == 1 )) || usage
  self_test
elif (( $# == 2 )); then
  scan_check "$1" "$2" "$build/check"
else
  usage
fi
