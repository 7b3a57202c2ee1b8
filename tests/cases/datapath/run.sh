#!/bin/bash
# =============================================================================
# run.sh: build, run and judge the datapath smoke test
# =============================================================================

set -o pipefail
cd "$(dirname "$0")/../../.."

# SMOKE_SIM is a simulator command that takes the testbench's arguments, as
# make gives it. Without it the test is built with Verilator as a cross-check.
out=${SMOKE_OUT:-build/unit_benches/iecc_dp_smoke}
jobs=${SMOKE_JOBS:-4}
mkdir -p $out

# Build
if [ -n "$SMOKE_SIM" ]; then
  command="$SMOKE_SIM"
else
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  rm -rf $out/obj
  if ! verilator --binary --timing -j $jobs -O2 --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
    --Mdir $out/obj --top-module iecc_dp_smoke_tb \
    $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v rtl/models/*.sv $files \
    tests/cases/datapath/iecc_dp_smoke_tb.sv > $out/build.log 2>&1; then
    echo "SMOKE FAIL: the build failed, see $out/build.log"
    exit 1
  fi
  command=$out/obj/Viecc_dp_smoke_tb
fi

# Run, without Verilator's closing report
$command "$@" 2>&1 | grep -v '^- ' | tee $out/sim.log
status=${PIPESTATUS[0]}

# Verdict. Only exit status 0 with the pass line passes, so that a crash or
# an end without a verdict fails too.
if [ $status = 0 ] && grep -qx 'SMOKE PASS' $out/sim.log && ! grep -q '^SMOKE FAIL' $out/sim.log; then
  exit 0
fi
if ! grep -q '^SMOKE FAIL' $out/sim.log; then
  echo "SMOKE FAIL: no verdict, exit status $status"
elif [ $status = 0 ]; then
  echo "SMOKE FAIL: exit status 0 after a failure"
fi
exit 1
