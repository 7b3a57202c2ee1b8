==============================================
Two-Mode Repair
==============================================

.. sectnum::
   :suffix: .

Cause
=====

FUNC_HI and FUNC_LO share one layout and one ctl_clk tree, so every repair
after the tree must hold in both modes at once. In the layout tool, reading
the FUNC_LO constraints with read_sdc -mode after constraints that were read
without a mode dropped everything set under the first mode, and the scene
defined last became the scene of all later commands. Until this was found,
the repairs and reports after the tree saw FUNC_LO only. The reports gave a
WNS of 0 while FUNC_HI had -367 ps at SS.

Fix
===

Behind the tree every stage now creates FUNC_HI and FUNC_LO with set_mode,
and defines a slow and a fast scene for each mode before it reads that mode's
constraints, so that the mean clock arrival finds the registers of the mode.
Each mode's SDC is read through a small wrapper that clears the case analysis
on scan_en and sets a false path from scan_in, in the flow only. The command
scene is slow_func_hi. The WNS and TNS reports then cover all four scenes, and
one repair_timing call repairs both modes. The change is in flow/common.tcl
and was committed in b139108.

Loading SCAN_SHIFT as a third mode in the same session was tried on the trial
netlist with the block's ports and 15 macros (run T8, not the design) and
rejected. The mean arrival of scan_clk found no registers, because it looks
in the default mode, so the tester inputs had no reference pin. Hold repair
then saw -231 ps on 906 port registers and stopped at its buffer limit after
7,536 buffers. The flow clears the case analysis on scan_en instead, so that
the shift paths from QN to SI are repaired for hold on the same tree.

The slacks before and after the fix are compared in the following table, at
SS and over both functional modes unless a row names one.

=========================== ================ =============== =============
Run and stage               Worst setup (ps) Worst hold (ps) Parasitics
=========================== ================ =============== =============
Before the fix, as reported 0                n/r             n/r
Before the fix, FUNC_HI     -367             n/r             n/r
L1, after the tree          +47.7            +10.0           placement
L1, after global routing    +74              +7.6            global routes
L3, after the tree          +8.4             +10.1           placement
F1, sign-off of L3, FUNC_HI +45.9            -59.7           extracted
=========================== ================ =============== =============

Not checked
===========

The flow does not repair SCAN_SHIFT. In F1 the shift mode failed hold, since
the hclk and ctl_clk trees both run on scan_clk in shift and are not balanced
to each other::

   fail hold/SCAN_SHIFT/SS: -0.12896 ns (at least 0), u_regs/request_h_q$_SDFFE_PP0P_/QN
     to u_regs/u_request_sync_c/meta_q$_DFF_P_/D; 37 of 17960 endpoints miss, by 3.085 ns in all
   fail output_hold/SCAN_SHIFT/SS: -0.055326 ns (at least 0), u_regs/error_first_q$_SDFF_PP0_/QN
     to hreadyout; 24 of 633 endpoints miss, by 0.3345 ns in all

The functional hold failure of F1 (-59.7 ps) was on the paths from scan_in to
the first SI of a chain, which the flow's wrapper excluded and sign-off timed.
Since b7a4113 scan_in is held at 0 in the functional modes, so these paths
are no longer timed there (see the record of the first sign-off). Hold repair
of SCAN_SHIFT, or a balance of the hclk tree to the ctl_clk tree under
scan_clk, is still open, and no full sign-off has run since.
