#!/bin/bash
# =============================================================================
# run.sh: ctl_clk phase and gate interlock check over two runs
# =============================================================================

set -e -o pipefail

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
out=${CLOCK_PHASE_OUT:-build/clock_phase}

# Interlock case: the ck_lo enable no longer waits for the ck_hi gate to be
# seen off, so both gates are open for about one ck_hi cycle at a switch to
# ck_lo. The copy of the RTL file stays in the build folder.
if [ "$1" = "--interlock-case" ]; then
  shift
  out=${CLOCK_PHASE_OUT:-build/clock_phase_interlock}
  mkdir -p $out/rtl
  stuck="1'b0"
  sed "s/\(en_lo_q <= sel_q & \)~hi_on_lo;/\1~$stuck;/" rtl/iecc_clk_ctrl.sv > $out/rtl/iecc_clk_ctrl.sv
  rtl=${rtl/rtl\/iecc_clk_ctrl.sv/$out/rtl/iecc_clk_ctrl.sv}
  if [ "$(grep -c "en_lo_q <= sel_q & ~$stuck;" $out/rtl/iecc_clk_ctrl.sv)" != 1 ] || [[ $rtl != *$out/rtl/* ]]; then
    echo "interlock case: the change does not apply to rtl/iecc_clk_ctrl.sv"
    exit 2
  fi
fi
mkdir -p $out

# The grade's periods and least phase come from make as plusargs.
for name in period_ns ck_lo_period_ns least_phase_ns; do
  if [[ " $* " != *" +$name="* ]]; then
    echo "CLOCK PHASE FAIL: no +$name given"
    exit 2
  fi
done
least=$(printf '%.3f' "$(echo " $* " | sed 's/.* +least_phase_ns=\([^ ]*\) .*/\1/')")

# The bench's timed initial blocks become one coroutine file of about 13 MB,
# which the C++ compiler took 21 to 24 minutes to build at Verilator's -Os
# and 68 s at -O0; the two runs take seconds either way.
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module iecc_clock_phase -Mdir $out/obj -j 4 -MAKEFLAGS OPT_FAST=-O0 \
  rtl/models/*.sv $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $rtl tb/iecc_tb_pkg.sv tb/iecc_ref_model.sv tb/iecc_tb.sv \
  tests/cases/clock_phase/iecc_clock_phase_monitor.sv tests/cases/clock_phase/iecc_clock_interlock_monitor.sv \
  tests/cases/clock_phase/iecc_clock_phase.sv > $out/build.log 2>&1; then
  echo "CLOCK PHASE FAIL: the build failed, see $out/build.log"
  exit 1
fi

# Runs
status=0
short=0
overlaps=0
phase_failed=0
interlock_failed=0
for run in "+test=rate_switch +seed=4" "+test=reset_ctl +seed=5"; do
  name=$(echo $run | tr -d '+' | tr ' ' ',')
  log=$out/$name.log
  $out/obj/Viecc_clock_phase $run "$@" > $log 2>&1 || true
  grep -E "^(clock phases|gate interlock):" $log || true
  verdict=$(grep -E "^CLOCK PHASE (PASS|FAIL)" $log || echo "CLOCK PHASE FAIL: no verdict")
  echo "$verdict" | sed "s/^/$name: /"
  if [ "$verdict" != "CLOCK PHASE PASS" ]; then
    status=1
  fi
  count=$(sed -n 's/^CLOCK PHASE FAIL: \([0-9]*\) phases under.*/\1/p' $log)
  if [ -n "$count" ]; then
    phase_failed=1
    short=$((short + count))
  fi
  count=$(sed -n 's/^CLOCK PHASE FAIL: \([0-9]*\) interlock violations.*/\1/p' $log)
  if [ -n "$count" ]; then
    interlock_failed=1
    overlaps=$((overlaps + count))
  fi
done

# Verdict over both runs
if [ $status = 0 ]; then
  echo "CLOCK PHASE PASS"
else
  if [ $phase_failed = 1 ]; then
    echo "CLOCK PHASE FAIL: $short phases under $least ns"
  fi
  if [ $interlock_failed = 1 ]; then
    echo "CLOCK PHASE FAIL: $overlaps interlock violations"
  fi
  if [ $phase_failed = 0 ] && [ $interlock_failed = 0 ]; then
    echo "CLOCK PHASE FAIL"
  fi
fi
exit $status
