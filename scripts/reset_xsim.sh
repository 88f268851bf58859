#!/usr/bin/env bash
# ============================================================================
# reset_xsim.sh : four-state power-on simulation of the RTL
# ============================================================================

set -u

# --rtl takes the design from another folder, such as a bad case from
# tests/cases. Plusargs follow the options.
build=build/checks/reset
rtl=rtl
while [ $# -gt 1 ]; do
  case $1 in
    --build) build=$2 ;;
    --rtl) rtl=$2 ;;
    *) break ;;
  esac
  shift 2
done

fail() {
  echo "FAIL: reset_xsim: $*"
  exit 2
}

# XSIM is the simulator's command up to its file-list option, which make
# takes from tools/tools.mk. Plusargs follow the list.
[ -n "${XSIM:-}" ] || fail "XSIM names no simulator (make sets it from tools/tools.mk)"
[ -f tb/rxb_reset_tb.sv ] || fail "run from the project's root"
[ -f "$rtl/rxb_pkg.sv" ] || fail "no design in $rtl"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The RTL instantiates kit cells for the clock mux and clock gates; their
# models come from the install and are read as libraries.
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"
list=$build/files.f
{
  echo "$rtl/rxb_pkg.sv"
  for file in "$rtl"/*.sv; do
    [ "$file" != "$rtl/rxb_pkg.sv" ] && echo "$file"
  done
  ls tb/macros/*.v
  echo tb/rxb_reset_tb.sv
  for name in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 SIMPLE_RVT_TT_201020 OA_RVT_TT_201020; do
    file=$cell_dir/asap7sc7p5t_$name.v
    [ -f "$file" ] || fail "cell model $file not found"
    echo "-v $file"
  done
} > "$list"

# ----------------------------------------------------------------------------
# Run and judge
# ----------------------------------------------------------------------------

log=$build/run.log
# shellcheck disable=SC2086
$XSIM "$list" "$@" > "$log" 2>&1
status=$?
grep -E '^(rst_|RESET)|RESET FAIL' "$log"
if [ $status -ne 0 ] || ! grep -q '^RESET PASS' "$log" || grep -q 'RESET FAIL' "$log"; then
  echo "FAIL: power-on sequence leaves control outputs unknown or wrong, or did not run, see $log"
  exit 1
fi
echo "pass  no control output unknown after the power-on sequence, backoff_level and in_credit as specified"
