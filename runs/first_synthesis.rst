==============================================
First Synthesis
==============================================

.. sectnum::
   :suffix: .

Cause
=====

The first synthesis (S1) ran on the partial RTL, in which the scheduler and
the check cache were not complete and 10 of the 15 macros were present. It
was made in FUNC_HI at SS, with a period of 1,066.667 ps. By the synthesis
layout estimate, which buffers high-fanout nets and estimates wires, the
design met timing by 4.6 ps. Without buffering the worst slack was
-158.9 ps, and all of the 20 worst endpoints started at one register,
u_rpath/ret_q[3], which drives the clock-gate enables and read enables of the
four merge-buffer macros and the first read-path stage.

The worst paths by the estimate are listed in the following table.

========== ======================================== ===========================
Slack (ps) Start                                    End
========== ======================================== ===========================
4.6        u_merge/u_mb_ram_3/u_macro/rdata_out[63] u_rpath/s2_syndrome_q[27]
5.2        u_mapper/st1_carry_q[19]                 u_mapper/st2_quotient_q[20]
6.6        u_rpath/ret_q[3]                         u_rpath/s1_tag_q[6]
9.2        u_req_in/free_q[62]                      u_req_in/next_slot_q[1]
17.8       u_clk_ctrl/u_rst_sync_ctl/chain_q[2]     us_req_ready
27.0       ds_cmd_ready                             u_wpath/head_wmask_q[14]
========== ======================================== ===========================

Margins of 5 to 27 ps before placement, wire derates, the macro derate and
clock skew were judged too small to survive layout. The following paths were
referred to the RTL: the fan-out of ret_q[3], the macro read data into the
syndrome in one stage, the mapper carry, the 64-slot free search and the reset gating of
the ready and valid outputs behind their port registers.

Fix
===

The second synthesis (S2) kept every flop on RVT (S1 had 16 LVT and SLVT
flops) and kept macros whose models were not read as black boxes. S3 is the
synthesis of the complete RTL at commit e257064, whose netlist the layout run
L3 and the closure runs used. Its worst unbuffered path starts at the
issue register of the read path, no longer at the read-return register::

   Endpoint u_ccache/u_dirty_ram/u_macro/waddr_in[4], slack -61.5480
   Startpoint u_rpath/issue_q[5]$_SDFFE_PP0P_/CLK, rising edge of ctl_clk
   ...
   wns -61.5480
   tns -1818.0192

The synthesis figures before and after are compared in the following table.

================================ ============ ============ ============
Figure                           S1           S2           S3
================================ ============ ============ ============
Cells                            15,729       15,746       34,986
Registers                        4,430        4,430        8,081
Area (um2)                       4,988        4,989        9,013.2
Estimated WNS (ps)               +4.6         +1           +3.9
Unbuffered WNS (ps)              -158.9       -437         -61.5
Unbuffered TNS (ps)              -3,914       -44,508      -1,818.0
SLVT share of cells              0.60 %       0.62 %       n/r
================================ ============ ============ ============

Not checked
===========

S1 and S2 are not the design, since the RTL was partial. The estimate of S3
leaves 3.9 ps, so synthesis alone does not show that the design closes. The
first sign-off run (F1) found +45.9 ps of setup slack in FUNC_HI at SS on
the routed layout, on u_mapper/st1_carry_q[22] to
u_mapper/st2_quotient_q[11], so the mapper carry is still the worst
functional path.
