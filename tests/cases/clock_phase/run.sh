#!/bin/bash
# =============================================================================
# run.sh: ctl_clk phase check over the rate-change and reset runs
# =============================================================================

set -e -o pipefail
out=build/clock_phase
mkdir -p $out

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module iecc_clock_phase -Mdir $out/obj -j 4 \
  rtl/models/*.sv $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $rtl tb/iecc_tb_pkg.sv tb/iecc_ref_model.sv tb/iecc_tb.sv \
  tests/cases/clock_phase/iecc_clock_phase_monitor.sv tests/cases/clock_phase/iecc_clock_phase.sv > $out/build.log 2>&1

status=0
for run in "+test=rate_switch +seed=4" "+test=reset_ctl +seed=5"; do
  name=$(echo $run | tr -d '+' | tr ' ' ',')
  $out/obj/Viecc_clock_phase $run "$@" +period_ns=1.066667 > $out/$name.log 2>&1 || true
  verdict=$(grep -E "^CLOCK PHASE (PASS|FAIL)" $out/$name.log || echo "CLOCK PHASE FAIL: no verdict")
  grep "^clock phases" $out/$name.log || true
  echo "$name: $verdict"
  case "$verdict" in
    "CLOCK PHASE PASS") ;;
    *) status=1 ;;
  esac
done
exit $status
