#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : testbench runs in Verilator and the four-state simulator
# ============================================================================

set -u

mode=${1:-all}
shift || true

build=${BENCH_BUILD:-build/bench}
period=${BENCH_PERIOD:-1.0}
jobs=${BENCH_JOBS:-4}

# ----------------------------------------------------------------------------
# Runs, each named by its plusargs
# ----------------------------------------------------------------------------

runs=(
  "test=workload"
  "test=latency"
  "test=reassembly,seed=1"
  "test=backpressure,seed=2"
  "test=errors"
  "test=resets"
  "test=router_late_reset"
  "test=power_on"
  "test=registers"
  "test=lockstep"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

if [ ! -f rtl/rxb.sv ] || [ ! -f tb/rxb_tb.sv ]; then
  echo "run from the project's root" >&2
  exit 2
fi

# BENCH_RTL may name other design files, a netlist for example
if [ -n "${BENCH_RTL:-}" ]; then
  read -r -a rtl <<< "$BENCH_RTL"
else
  rtl=(rtl/rxb_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" != rtl/rxb_pkg.sv ] && rtl+=("$file")
  done
fi
macros=(tb/macros/*.v)
bench=(model/rxb_model.sv tb/rxb_tb_pkg.sv tb/rxb_tb_router.sv tb/rxb_tb_host.sv tb/rxb_tb_axi.sv tb/rxb_tb.sv)

# The kit's cell models for the clock gate and clock mux come from the
# install at run time; they are read as libraries.
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=()
for name in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 SIMPLE_RVT_TT_201020 OA_RVT_TT_201020; do
  file=$cell_dir/asap7sc7p5t_$name.v
  if [ ! -f "$file" ]; then
    echo "FAIL: cell model $file not found" >&2
    exit 1
  fi
  cells+=("$file")
done

mkdir -p "$build/logs"

# ----------------------------------------------------------------------------
# Judging a run
# ----------------------------------------------------------------------------

# A run passes when the simulator exits with 0, the last line of the bench's
# own is BENCH PASS, and no BENCH FAIL, ERROR or simulator error was printed.
# The simulator's closing report, whose lines start with "- ", is not the
# bench's.
judge() {
  local log=$1
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$last" != "BENCH PASS" ]; then
    return 1
  fi
  if grep -qE 'BENCH FAIL|^ERROR|%Error|Assertion failed' "$log"; then
    return 1
  fi
  return 0
}

failures=0
summary=()

run_all() {
  local simulator=$1
  shift
  local name plusargs log start finish seconds verdict figures status
  for name in "${runs[@]}"; do
    plusargs="+${name//,/ +} +period_ns=$period"
    log=$build/logs/$simulator.${name//[=,]/_}.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$@" $plusargs > "$log" 2>&1
    status=$?
    finish=$(date +%s.%N)
    seconds=$(awk -v a="$start" -v b="$finish" 'BEGIN { printf "%.2f", b - a }')
    if [ "$status" -eq 0 ] && judge "$log"; then
      verdict=PASS
    else
      verdict=FAIL
      failures=$((failures + 1))
    fi
    figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ')
    summary+=("$simulator $name $verdict")
    printf '%-10s %-28s %-5s %7s s  %s\n' "$simulator" "$name" "$verdict" "$seconds" "$figures"
  done
}

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

if [ "$mode" = verilator ] || [ "$mode" = all ]; then
  library=()
  for file in "${cells[@]}"; do
    library+=(-v "$file")
  done
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
         -j "$jobs" --top-module rxb_tb -Mdir "$build/verilator" \
         "${bench[@]}" "${rtl[@]}" "${macros[@]}" "${library[@]}" > "$build/logs/verilator.build.log" 2>&1; then
    echo "FAIL: Verilator build, see $build/logs/verilator.build.log"
    grep -E '%Error' "$build/logs/verilator.build.log" | head -n 20
    exit 1
  fi
  run_all verilator "$build/verilator/Vrxb_tb"
fi

# ----------------------------------------------------------------------------
# Four-state simulator
# ----------------------------------------------------------------------------

# The simulator's own command stays in tools/. Its wrapper takes the sources,
# then "--library" and the cell models, then "--" and the plusargs.
if [ "$mode" = fourstate ] || [ "$mode" = all ]; then
  fourstate=${BENCH_FOURSTATE:-tools/fourstate_sim.sh}
  if [ ! -x "$fourstate" ]; then
    echo "FAIL: $fourstate is missing, so the four-state runs cannot run"
    exit 1
  fi
  run_all fourstate "$fourstate" "${bench[@]}" "${rtl[@]}" "${macros[@]}" --library "${cells[@]}" --
fi

echo
echo "$((${#summary[@]} - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
