==============================================
Release 1.1
==============================================

.. sectnum::
   :suffix: .

Run
===

Release 1.1 of the iecc block is commit 3f85f24, tagged release-1.1. Run R2
took a clean clone of that commit, with a plain build folder, and ran::

   make signoff SIGNOFF_FLAGS=--release

which synthesized the RTL, ran the layout flow to the GDS, the project's own
checks and the hand-off views, and then the sign-off command with its release
bars. The whole run took 30 min 47 s of wall time on 15 cores, part of it
beside a run of the continuous-integration script on another clone. The
layout that it built is the same file as that of run F6: the final DEF of
both has the same checksum (2bf3b89b...), as has the synthesized netlist
(d39d4453...), and each of the 13 views that it built equals the committed
one byte for byte.

The sign-off report ends::

   PASS  rebuilt      13 of 13 items passed, 35 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_seq_read_beats_per_18=16 bench_hit_latency_cycles=5 bench_rate_switch_round_trips=10
     bench_fc_handshake_ck_lo_cycles=10 synth_cells=35004 die_area_um2=20901 core_area_um2=19567
     cell_area_um2=6249.8 wire_length_um=4.0401e+05 power_mw=47.639 period_ns=1.0667
     setup_slack_ns=0.051628 hold_slack_ns=0.012573 timed_endpoints=55773 exceptions=37
     excepted_endpoints=502 max_delays_ns=1
   SIGNOFF PASS iecc: 30 passed; not applicable: frozen, antenna, levels, faults

The checks that had nothing to judge are the frozen items and hardened
blocks, which this flat block has none of, the antenna rules, which the kit
lacks, and planted faults, since none is listed. The rebuilt check, which had
nothing to judge in release 1.0, compared the LEF, the nine Liberty views and
the three SDC files.

Own checks
==========

The project's own checks of the same run gave the following results.

====================================  ===========================================
Check                                 Result
====================================  ===========================================
SLVT share, synthesized netlist       1.93%, at most 32%
four-state, RTL                       regs, reset_ctl and rate_switch pass
ctl_clk phase and gate interlock      shortest phase 0.533 ns, 0 overlaps
floorplan, scan and spare targets     clean, utilization 53.0%, 16 chains hold
                                      all 8,052 scan flops, 384 spares
clock tree, extracted, SS             port registers 321.2 to 327.2 ps (FUNC_HI),
                                      319.1 to 325.1 ps (FUNC_LO), skew 19.4 ps
scan shift                            16 chains, 1,087 shift cycles, 0 mismatches
LEF pins against the pin file         1,327 pins in place
====================================  ===========================================

Not checked
===========

The sign-off DRC deck ran on 44 of the die's 220 windows. The Liberty views
were checked for their pins, the order of their corners and against their
committed copies, and not against flat timing at a top level. The figures
that touch the register files are estimates, since their views are typical
only.
