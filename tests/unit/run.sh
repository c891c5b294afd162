#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh    Build and run the primitive unit tests
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/prim/unit}
cycles=${CYCLES:-20000}

command -v verilator >/dev/null || { echo "verilator not found" >&2; exit 2; }
mkdir -p "$build"

verilator --binary --timing -j 4 -O2 \
  -Wno-fatal \
  --Mdir "$build" --top-module tb_unit -GCYCLES="$cycles" \
  "$rtl/rpe_fam.sv" "$rtl/rpe_cmul.sv" "$rtl/rpe_sram_256x64.sv" \
  "$root/tb/macros/fakeram_256x64.sv" \
  "$root/tests/unit/fam_check.sv" "$root/tests/unit/cmul_check.sv" \
  "$root/tests/unit/sram_check.sv" "$root/tests/unit/tb_unit.sv" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log" >&2; exit 1; }

"$build/Vtb_unit" | tee "$build/run.log"
grep -q " passed, 0 failed$" "$build/run.log"
