#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# lanes.sh    Elaboration of supported and unsupported lane counts
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/prim/lanes}

command -v verilator >/dev/null || { echo "verilator not found" >&2; exit 2; }

# The clock gate cell is a kit cell, so lint sees an empty stand-in
mkdir -p "$build"
cat > "$build/icg_stub.sv" <<'STUB'
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  assign GCLK = CLK;
endmodule
STUB

# Each count elaborates a copy of the RTL with LANES changed in the package
failures=0
for lanes in 2 3 4 6 8; do
  copy=$build/rtl_$lanes
  rm -rf "$copy" && mkdir -p "$copy"
  cp "$root"/rtl/*.sv "$copy"/
  sed -i -E "s/(localparam int LANES +=) [0-9]+;/\1 $lanes;/" "$copy/rpe_pkg.sv"
  grep -q "LANES *= $lanes;" "$copy/rpe_pkg.sv" || { echo "FAIL  LANES $lanes not set in the copy"; exit 1; }

  status=0
  verilator --lint-only -Wno-fatal --top-module rpe -I"$root/tb/macros" \
    "$copy/rpe_pkg.sv" $(ls "$copy"/*.sv | grep -v rpe_pkg.sv) "$root"/tb/macros/*.sv "$build/icg_stub.sv" \
    --bbox-unsup > "$build/lint_$lanes.log" 2>&1 || status=$?

  case $lanes in
    2|4|8) expected=elaborates ;;
    *)     expected=stops ;;
  esac
  if [[ $status -eq 0 ]]; then
    outcome=elaborates
  elif grep -q "rpe_lanes_must_be_2_4_or_8" "$build/lint_$lanes.log"; then
    outcome=stops
  else
    outcome="fails otherwise (see $build/lint_$lanes.log)"
  fi

  if [[ $outcome == "$expected" ]]; then
    echo "PASS  LANES $lanes $outcome"
  else
    echo "FAIL  LANES $lanes $outcome, expected: $expected"
    failures=$((failures + 1))
  fi
done

exit $((failures > 0))
