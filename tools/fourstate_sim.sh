#!/usr/bin/env bash
# ============================================================================
# fourstate_sim.sh : testbench runs in the four-state simulator
# ============================================================================

# Arguments: sources, then --library and cell model files, then -- and plusargs
sources=()
cells=()
plusargs=()
part=sources
for arg in "$@"; do
  case "$arg" in
    --library) part=cells ;;
    --) part=plusargs ;;
    *)
      case $part in
        sources) sources+=("$arg") ;;
        cells) cells+=(-v "$arg") ;;
        plusargs) plusargs+=("$arg") ;;
      esac
      ;;
  esac
done

exec poppy sim --timescale 1ns/1ps --threads 4 "${sources[@]}" "${cells[@]}" --top rxb_tb "${plusargs[@]}"
