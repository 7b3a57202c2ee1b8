==============================================
Clock Tree and Port Registers
==============================================

.. sectnum::
   :suffix: .

Cause
=====

One ctl_clk tree is built from the output of the clock mux and serves both
PLL inputs. Its insertion delay, counted from the ck_hi or ck_lo pin, must be
at most 350 ps at SS, the skew at most 80 ps, and every port register must
be reached at 320 +/- 25 ps in both modes, because the controller core
balances against it. Each macro clock pin sits behind its own clock gate.

On the trial netlist with the block's ports and 15 macros (not the design),
the first tree was built with the macro clock pins disconnected and
reconnected after the tree (run T6). The flops then lay at 316 to 330 ps, but
the macro clock pins came last, at 389 to 396 ps, above the 350 ps limit. The
clock-tree check failed at SS on the latest sink, a macro
wclk or rclk pin, at 397.6 ps in FUNC_HI and 403.6 ps in FUNC_LO, on a
trial database from before the fix.

Fix
===

The tree builder takes a macro clock pin off the tree only when it hangs
directly on a tree net. A pin behind its own gate stays, so that the gate is
a sink of the register tree and its delay is counted (T7). The tree alone
reaches the port registers at 209 to 228 ps, which is too early, so the flow
inserts SLVT delay buffers between the mux output and the tree root. Their
number is measured and sized by the script, and the same chain serves ck_hi
and ck_lo. Both rules have been in flow/cts.tcl since the first commit of
the flow (7971d9c). The tree stage of closure run C1 reports the chain::

   clock tree: 30 macro clock pins behind their gates, 0 held off the tree
   port registers (tree, slow_func_hi): 1183, ctl_clk arrival mean 210.6 ps, 207.3 to 213.9
   root delay: 109.4 ps short, 14.7 ps a buffer, 7 buffers
   port registers (root delay, slow_func_hi): 1183, ctl_clk arrival mean 318.2 ps, 314.9 to 321.5
   ctl_clk sinks (slow_func_hi): 7941, arrival 314.8 to 333.2 ps, skew 18.3 ps

The tree figures of each run are compared in the following table. They are
the flow's own figures at SS in FUNC_HI, with placement parasitics, except
where a row says otherwise. A single port-register figure is the mean.

================================ =================== ============== =============== =========
Run                              Port registers (ps) All sinks (ps) Macro pins (ps) Skew (ps)
================================ =================== ============== =============== =========
T6, pins off the tree            321                 316 to 330     389 to 396      n/r
T7, pins behind their gates      323                 300 to 320     up to 318       n/r
L1, 7 root buffers               320.8               316 to 334     n/r             18
L3, after the tree               316.3               311.6 to 329.1 n/r             17.5
L3 finish, global-route estimate 311.0               305 to 328     n/r             22.6
C1, 7 root buffers               318.2               314.8 to 333.2 n/r             18.3
================================ =================== ============== =============== =========

The clock-tree check (flow/check_clock_tree.tcl) measured the first tree of
the full netlist at SS, in its own session for each mode, and passed. Its
figures are given in the following table.

================================= =============== =============== ===============
Figure (SS)                       Target          FUNC_HI         FUNC_LO
================================= =============== =============== ===============
Sinks                                             7,938           7,938
Latest sink (ps)                  at most 350     344.5           343.6
Earliest sink (ps)                at least 270    331.7           330.9
Skew (ps)                         at most 80      12.8            12.8
Port registers                                    1,514           1,514
Port registers (ps)               295 to 345      331.7 to 341.0  330.9 to 340.2
================================= =============== =============== ===============

The first sign-off run (F1) passed its clocks check, 21 of 21 items, on the
routed database of L3 with extracted parasitics::

   port_skew/FUNC_HI/SS/ctl_clk: 0.005407 ns (at most 0.053334),
     u_clk_ctrl/u_fc_req_sync_ctl/sync_q$_DFF_P_/CLK at 0.3101, mean 0.3047;
     0 of 1545 port registers over

Not checked
===========

The latest sinks of that tree are the macro clock pins (u_wbuf/u_be_ram/u_macro/rclk
at 344.5 ps), 5.5 ps inside the limit. The check reads every sink about 8 ps
later than the tree stage did (331.7 to 344.5 ps against 323.7 to 337.5 ps
for the same sinks), and this difference was not diagnosed. At TT and FF the
sinks arrive earlier than 270 ps, which the check prints but does not judge.
The check has not yet been run on a routed database with its extracted
parasitics.
