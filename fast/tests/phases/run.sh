#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh    Phase lengths and SRAM sharing of the 3.0 sources against 1.2
# ---------------------------------------------------------------------------
# Builds the locked bench twice with rpe_phase_monitor bound into rpe, once
# on the 1.2 copy (make metal-source) and once on the 3.0 copy (make
# fast-source), runs the twelve bench runs of the 3.0 design file on each at
# the 3.0 period, and compares them with compare.py: every bench run must
# pass, no SRAM may have two users in a cycle, and the gain writes, the
# excitation writes and the result beats must be equal. Other streams that
# differ, where the bench's stimulus follows a shifted handshake, are listed
# as notes. The phase lengths and their differences are printed. With three
# cores the two builds take most of about 40 minutes.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/fast/tests/phases
build=${BUILD_DIR:-$root/build/fast/phases}
jobs=${NUM_CORES:-3}
period=${PERIOD_NS:-0.909}

for tool in verilator python3; do
  command -v "$tool" >/dev/null || { echo "PHASES FAIL $tool not found" >&2; exit 2; }
done

declare -A source=([1.2]=$root/build/eco12/src [3.0]=$root/build/fast/src)

mapfile -t runs < <(python3 -c '
import json, sys
for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(run)' "$root/fast/design_3_0.json")

mapfile -t rtl_files < <(python3 -c '
import json, os, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(os.path.basename(name))' "$root/fast/design_3_0.json")

for release in 1.2 3.0; do
  src=${source[$release]}
  out=$build/$release
  [[ -f $src/rtl/rpe.sv && -f $src/tb/rpe_tb.sv ]] || { echo "PHASES FAIL $src not built" >&2; exit 2; }
  rm -rf "$out" && mkdir -p "$out"
  files=()
  for name in "${rtl_files[@]}"; do files+=("$src/rtl/$name"); done
  if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
         -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
         --binary -j "$jobs" --output-groups "$jobs" --output-split-cfuncs 1000 \
         -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$out/obj" --top-module rpe_tb -o bench \
         -I"$src/tb" -I"$src/tb/macros" \
         "$root/tests/fourstate/icg_model.sv" "${files[@]}" "$src"/tb/macros/*.sv "$src/tb/rpe_tb.sv" \
         "$here/rpe_phase_monitor.sv" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log" >&2
    echo "PHASES FAIL build error for $release, see $out/build.log" >&2
    exit 2
  fi
  index=0
  for run in "${runs[@]}"; do
    index=$((index + 1))
    # shellcheck disable=SC2086
    echo "(cd '$root' && '$out/obj/bench' +verilator+seed+1 $run +period_ns=$period > '$out/run_$index.log' 2>&1) || true"
  done | xargs -P "$jobs" -I{} bash -c {}
done

python3 "$here/compare.py" "$build/1.2" "$build/3.0" "${#runs[@]}" "${runs[@]}"
