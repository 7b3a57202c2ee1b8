#!/bin/sh
# =============================================================================
# run.sh: build and run the datapath smoke test
# =============================================================================

set -e
cd "$(dirname "$0")/../../.."

out=build/datapath/smoke
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

mkdir -p $out
verilator --binary --timing -j 4 -O2 --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
  --Mdir $out/obj --top-module iecc_dp_smoke_tb \
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v rtl/models/*.sv $files \
  tests/cases/datapath/iecc_dp_smoke_tb.sv > $out/build.log 2>&1
$out/obj/Viecc_dp_smoke_tb "$@" | grep -v '^- '
