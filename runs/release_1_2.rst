==============================================
Release 1.2
==============================================

.. sectnum::
   :suffix: .

Run
===

Release 1.2 of the iecc block is commit b3a30b5, tagged release-1.2. Run R3
took a clean clone of that commit, with a plain build folder, and ran::

   make signoff SIGNOFF_FLAGS=--release

which synthesized the frozen RTL of release 1.1, ran the layout flow to the
GDS, its own checks and hand-off views, then patched the RTL and bench of
release 1.2, synthesized the patched RTL, applied the spare-cell patch to the
routed layout, ran the own checks and hand-off views of the patched layout,
and finally the sign-off command with its release bars, first with the
configuration of release 1.1 and then with that of the patch. The whole run
took 70 min 29 s of wall time on 15 cores.

The layouts that it built are the same files as those of runs F7 and F8: the
final DEF of release 1.1 has the checksum 2bf3b89b... of release 1.1, as in
run R2, the patched DEF has the checksum 45429f63... of run F8, the synthesized
netlist of release 1.1 has d39d4453..., and each of the 13 views of each
configuration equals its committed copy byte for byte. The GDS files differ
from F8's only in their time stamps.

The sign-off reports end::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS iecc: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  rebuilt      13 of 13 items passed, 57 s
   PASS  frozen       19 of 19 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 191 s
   PASS  rtl          7 of 7 items passed, 566 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=34865 ... cell_area_um2=6249.8 wire_length_um=4.0422e+05 power_mw=47.64
     period_ns=1.0667 setup_slack_ns=0.051628 hold_slack_ns=0.012573 ...
   SIGNOFF PASS iecc-eco: 31 passed; not applicable: antenna, levels, faults

The record check of each configuration found its figures within its bounds
of runs/signoff.csv, whose rows F7 and F8 wrote from the same layouts. The
frozen check of the patch found no cell added, moved, removed or resized and
17 nets rerouted.

Own checks
==========

The project's own checks of the same run gave the following results on the
patched layout and RTL. Those of release 1.1's layout gave the results of
run R2.

====================================  ===========================================
Check                                 Result
====================================  ===========================================
SLVT share                            2.69% in the patched RTL's synthesis,
                                      3.85% in the patched layout's netlist
four-state, patched RTL               regs, reset_ctl and rate_switch pass
floorplan, scan and spare targets     clean, utilization 53.0%, 16 chains hold
                                      all 8,052 scan flops, the 8 patch gates in
                                      the logic, the other 376 spares tied
patch gate left off the list          fails the floorplan check, as it must
mask check against release 1.1        V1, M2, V2, M3, V3 and M4 differ, no other
mask list without V3 and M4           fails the mask check, as it must
clock tree, extracted, SS             targets met in both modes
scan shift                            16 chains
LEF pins against the pin file         1,327 pins in place
====================================  ===========================================

Not checked
===========

The sign-off DRC deck ran on 44 of the die's 220 windows. The Liberty views
were checked for their pins, the order of their corners and against their
committed copies, and not against flat timing at a top level. The figures
that touch the register files are estimates, since their views are typical
only. The ctl_clk phase and interlock check ran on the RTL of release 1.1,
whose clock logic the patch leaves as it is.
