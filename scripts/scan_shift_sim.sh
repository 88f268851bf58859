#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh : scan shift simulation of the netlist
# ============================================================================

set -u

netlist=
stitch_log=build/flow/stitched.log
build=build/checks/scan
seed=1
jobs=${SCAN_JOBS:-4}

while [ $# -gt 0 ]; do
  case $1 in
    --netlist)    netlist=$2; shift 2 ;;
    --stitch-log) stitch_log=$2; shift 2 ;;
    --build)      build=$2; shift 2 ;;
    --seed)       seed=$2; shift 2 ;;
    *)            echo "usage: $0 [--netlist FILE] [--stitch-log FILE] [--build DIR] [--seed N]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "FAIL: scan_shift_sim: $*"
  exit 2
}

# The final netlist once routing has written it, the stitched one until then
if [ -z "$netlist" ]; then
  netlist=build/flow/final.v
  [ -f "$netlist" ] || netlist=build/flow/stitched.v
fi
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$stitch_log" ] || fail "no stitching log $stitch_log"
[ -f tb/scan/rxb_scan_tb.sv ] || fail "run from the project's root"

# ----------------------------------------------------------------------------
# Chain lengths from the stitching
# ----------------------------------------------------------------------------

lengths=()
total=0
for chain in $(seq 0 9); do
  count=$(grep -E "^stitch: chain $chain of [0-9]+ flip-flops" "$stitch_log" | awk '{print $5}')
  [ "$(echo "$count" | wc -w)" -eq 1 ] || fail "$stitch_log gives no single length for chain $chain"
  lengths+=("$count")
  total=$((total + count))
done
flops=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL)\s' "$netlist")
[ "$flops" -eq "$total" ] || fail "$netlist holds $flops scan flip-flops, the chains $total"
chains=$(IFS=,; echo "${lengths[*]}")
echo "scan_shift_sim: $netlist, $total scan flip-flops in chains of $chains"

mkdir -p "$build"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Logic and flip-flops from the kit's Liberty, the clock gates from the
# bench's own models. The kit's Verilog models hold flip-flops in UDP tables,
# which Verilator evaluates out of order, so a chain would shift through
# several flip-flops at one edge.
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
script=$build/cells.ys
: > "$script"
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    file=$(ls "$library"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2>/dev/null | sort | head -n 1)
    [ -n "$file" ] || fail "no TT Liberty for $group $vt in $library"
    echo "read_liberty -ignore_miss_func $file" >> "$script"
  done
done
echo "write_verilog -noattr $build/cells.v" >> "$script"
TMPDIR=/tmp yosys -q "$script" > "$build/cells.log" 2>&1 || fail "cell models, see $build/cells.log"

# Taps, fill and decap carry no logic and have no Liberty function. The copy
# of the netlist leaves out their instances, which have no connection.
grep -vE '^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)\s+\S+\s*\(\s*\)\s*;\s*$' "$netlist" > "$build/netlist.v"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --x-initial unique --x-assign unique -j "$jobs" --top-module rxb_scan_tb -Mdir "$build/obj" \
       tb/scan/rxb_scan_tb.sv tb/scan/rxb_scan_cells.sv "$build/cells.v" tb/macros/*.v "$build/netlist.v" \
       > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -n 20
  fail "Verilator build, see $build/build.log"
fi

# Flip-flops start from random values
"$build/obj/Vrxb_scan_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" +chains="$chains" \
  > "$build/run.log" 2>&1
status=$?
grep -E '^SCAN' "$build/run.log"
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$build/run.log" || grep -q '^SCAN FAIL' "$build/run.log"; then
  echo "FAIL: scan shift, see $build/run.log"
  exit 1
fi
echo "pass  scan shift through all 10 chains of $netlist"
