#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh    Three-stage fam, cmul and correlator timing of release 3.0
# ---------------------------------------------------------------------------
# Checks the 3.0 sources (make fast-source): rpe_fam and rpe_cmul with three
# stages against the two-stage units one edge later, at the widths of the
# correlator and the corrector (tb_stages), and the correlator's sums, done
# and busy (tb_correlator). --self-test also builds the fam and cmul under
# test with two stages, where three are expected, and a correlator whose
# done comes one edge early, and requires that both runs fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/fast/tests/stages
rtl=${RTL_DIR:-$root/build/fast/src/rtl}
build=${BUILD_DIR:-$root/build/fast/stages}
cycles=${CYCLES:-20000}
threads=${UNIT_THREADS:-2}

mode=check
case "${1:-}" in
  "")          ;;
  --self-test) mode=self-test ;;
  *)           echo "usage: run.sh [--self-test]" >&2; exit 2 ;;
esac

for tool in verilator patch; do
  command -v "$tool" >/dev/null || { echo "UNIT 3.0 FAIL $tool not found" >&2; exit 2; }
done
for file in rpe_fam.sv rpe_cmul.sv rpe_clock_gate.sv rpe_correlator.sv; do
  [[ -f $rtl/$file ]] || { echo "UNIT 3.0 FAIL $rtl/$file not found (make fast-source)" >&2; exit 2; }
done

# ---------------------------------------------------------------------------
# Build and run one bench
# ---------------------------------------------------------------------------
# simulate TOP VERDICT OUT SOURCE [verilator arguments]. Returns 0 on a pass,
# 1 on a failed check and 2 when the run could not be judged (build error,
# crash or no verdict line).
simulate() {
  local top=$1 verdict=$2 out=$3 source=$4 status=0
  shift 4
  local files
  case $top in
    tb_stages)     files=("$source/rpe_fam.sv" "$source/rpe_cmul.sv" "$here/fam_stages_check.sv"
                          "$here/cmul_stages_check.sv" "$here/tb_stages.sv") ;;
    tb_correlator) files=("$source/rpe_clock_gate.sv" "$source/rpe_fam.sv" "$source/rpe_cmul.sv"
                          "$source/rpe_correlator.sv" "$root/tests/fourstate/icg_model.sv"
                          "$here/tb_correlator.sv") ;;
  esac

  mkdir -p "$out"
  if ! verilator --binary --timing -j "$threads" -O2 -Wno-fatal \
         --Mdir "$out/obj" --top-module "$top" "$@" "${files[@]}" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log" >&2
    echo "UNIT 3.0 FAIL build error, see $out/build.log" >&2
    return 2
  fi

  "$out/obj/V$top" > "$out/run.log" 2>&1 || status=$?
  grep "^UNIT\| passed, " "$out/run.log" || true

  if grep -q "^UNIT FAIL" "$out/run.log"; then
    return 1
  fi
  if [[ $status -ne 0 ]]; then
    echo "UNIT 3.0 FAIL simulator exit status $status, see $out/run.log" >&2
    return 2
  fi
  if grep -q "^UNIT PASS $verdict$" "$out/run.log" && grep -q " passed, 0 failed$" "$out/run.log"; then
    return 0
  fi
  echo "UNIT 3.0 FAIL no verdict in $out/run.log" >&2
  return 2
}

stages() {
  simulate tb_stages "fam stages" "$2" "$rtl" -GCYCLES="$cycles" -GDUT_STAGES="$1"
}

correlator() {
  simulate tb_correlator correlator "$2" "$1"
}

# ---------------------------------------------------------------------------
# Check of the 3.0 sources
# ---------------------------------------------------------------------------
if [[ $mode == check ]]; then
  failed=0
  status=0
  stages 3 "$build/check/stages" || status=$?
  [[ $status -eq 0 ]] || failed=$status
  status=0
  correlator "$rtl" "$build/check/correlator" || status=$?
  [[ $status -eq 0 ]] || failed=$((status > failed ? status : failed))
  exit $failed
fi

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
failed=0

status=0
stages 3 "$build/self_test/stages_3" || status=$?
if [[ $status -eq 0 ]]; then
  echo "UNIT 3.0 SELF-TEST three stages pass"
else
  echo "UNIT 3.0 SELF-TEST FAIL three stages do not pass (status $status)" >&2
  failed=1
fi

status=0
stages 2 "$build/self_test/stages_2" || status=$?
log=$build/self_test/stages_2/run.log
if [[ $status -eq 1 ]] && grep -q "^UNIT FAIL fam 16x16 sub=0 square=1 stages=2" "$log" \
   && grep -q "^UNIT FAIL cmul 16x16 conj=1 stages=2" "$log" && grep -q "^UNIT FAIL cmul 16x14 conj=0 stages=2" "$log"; then
  echo "UNIT 3.0 SELF-TEST two stages where three are expected are caught"
else
  echo "UNIT 3.0 SELF-TEST FAIL two stages were not caught (status $status)" >&2
  failed=1
fi

status=0
correlator "$rtl" "$build/self_test/correlator" || status=$?
if [[ $status -eq 0 ]]; then
  echo "UNIT 3.0 SELF-TEST correlator passes"
else
  echo "UNIT 3.0 SELF-TEST FAIL the correlator does not pass (status $status)" >&2
  failed=1
fi

copy=$build/self_test/correlator_done_early
rm -rf "$copy"
mkdir -p "$copy/rtl"
cp -r "$rtl"/. "$copy/rtl"
status=0
if ! patch -d "$copy/rtl" -p1 --forward --batch --quiet < "$here/correlator_done_early.patch" > "$copy/patch.log" 2>&1; then
  echo "UNIT 3.0 SELF-TEST FAIL correlator_done_early.patch does not apply, see $copy/patch.log" >&2
  failed=1
else
  correlator "$copy/rtl" "$copy" || status=$?
  if [[ $status -eq 1 ]] && grep -q "^UNIT FAIL correlator trial 0: lane 0 sums" "$copy/run.log"; then
    echo "UNIT 3.0 SELF-TEST correlator_done_early is caught"
  else
    echo "UNIT 3.0 SELF-TEST FAIL the copy correlator_done_early was not caught (status $status)" >&2
    failed=1
  fi
fi

if [[ $failed -ne 0 ]]; then
  exit 1
fi
echo "UNIT 3.0 SELF-TEST PASS"
