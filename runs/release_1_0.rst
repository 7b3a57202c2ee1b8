==============================================
Release 1.0
==============================================

.. sectnum::
   :suffix: .

Run
===

Release 1.0 of the iecc block is commit 5e77ce8. Run R1 took a clean clone of
that commit, with a plain build folder, and ran::

   make signoff SIGNOFF_FLAGS=--release

which synthesized the RTL, ran the layout flow to the GDS, the project's own
checks and the hand-off views, and then the sign-off command with its release
bars. The whole run took 27 min 54 s of wall time on 15 cores. The layout that
it built is the same file as that of run F3: the final DEF of both has the
same checksum (082da272...), as has the synthesized netlist (d39d4453...),
because every stage runs at a fixed thread count.

The sign-off report ends::

   PASS  record       19 of 19 items passed, 0 s
   figures: bench_seq_read_beats_per_18=16 bench_hit_latency_cycles=5 bench_rate_switch_round_trips=10
     bench_fc_handshake_ck_lo_cycles=10 synth_cells=35004 die_area_um2=20901 core_area_um2=19567
     cell_area_um2=6238.3 wire_length_um=3.961e+05 power_mw=47.655 period_ns=1.0667
     setup_slack_ns=0.049333 hold_slack_ns=0.003392 timed_endpoints=55773 exceptions=37
     excepted_endpoints=502 max_delays_ns=1
   SIGNOFF PASS iecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that had nothing to judge are the frozen items and hardened blocks,
which this flat block has none of, the antenna rules, which the kit lacks, the
rebuilt views, since no view is committed, and planted faults, since none is
listed.

Own checks
==========

The project's own checks of the same run gave the following results.

====================================  ===========================================
Check                                 Result
====================================  ===========================================
SLVT share, synthesized netlist       1.93%, at most 32%
four-state, RTL                       regs, reset_ctl and rate_switch pass
ctl_clk phase and gate interlock      shortest phase 0.533 ns, 0 overlaps
floorplan and scan targets, routed    clean, utilization 53.0%
clock tree, extracted, SS             port registers 312.7 to 320.1 ps (FUNC_HI)
scan shift                            16 chains, 1,087 shift cycles, 0 mismatches
LEF pins against the pin file         1,327 pins in place
====================================  ===========================================

Not checked
===========

The sign-off DRC deck ran on 44 of the die's 220 windows. The Liberty views
were checked for their pins and the order of their corners, and not against
flat timing at a top level. The figures that touch the register files are
estimates, since their views are typical only.
