#!/bin/bash
# =============================================================================
# run.sh: build and run the datapath smoke test
# =============================================================================

set -e -o pipefail
cd "$(dirname "$0")/../../.."

# The periods are plusargs, so one build serves both grades. --build only
# builds, --no-build runs the last build.
out=${SMOKE_OUT:-build/unit_benches/iecc_dp_smoke}
jobs=${SMOKE_JOBS:-4}
mode=$1
if [ "$mode" = "--build" ] || [ "$mode" = "--no-build" ]; then
  shift
fi

# Build
if [ "$mode" != "--no-build" ]; then
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  mkdir -p $out
  rm -f $out/obj/Viecc_dp_smoke_tb
  if ! verilator --binary --timing -j $jobs -O2 --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
    --Mdir $out/obj --top-module iecc_dp_smoke_tb \
    $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v rtl/models/*.sv $files \
    tests/cases/datapath/iecc_dp_smoke_tb.sv > $out/build.log 2>&1; then
    echo "SMOKE FAIL: the build failed, see $out/build.log"
    exit 1
  fi
fi
if [ "$mode" = "--build" ]; then
  exit 0
fi

# Run, without the simulator's closing report
if [ ! -x $out/obj/Viecc_dp_smoke_tb ]; then
  echo "SMOKE FAIL: no build in $out/obj, see $out/build.log"
  exit 1
fi
$out/obj/Viecc_dp_smoke_tb "$@" | grep -v '^- '
