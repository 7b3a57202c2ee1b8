==============================================
First Sign-off
==============================================

.. sectnum::
   :suffix: .

Run
===

The first whole sign-off run (F1) judged the database of layout run L3, the
first full flow to GDS. L3 used the netlist of RTL commit e257064 and the
layout scripts as they stood at that run, before commit b139108. It ended
detailed routing with 35 router markers at six macro pin edges, and the
extraction refused the database on two shorts, so the finish stage reported
from global-route estimates (setup +25.9 ps, hold +6.0 ps, 10,284 um2 at
53 %). The GDS merge and the layout and netlist views were written, but no
SPEF and therefore no Liberty view.

Sign-off ran on a snapshot of that database (build/iecc/snap1/) and took
42 min 41 s. Its reports lie in build/signoff/full1/. The verdict was FAIL,
with 21 checks passed, 8 failed (mutants, routing, drc, lvs, slack,
electrical, sdc, record) and 5 not applicable.

Results that passed
===================

The figures of the checks that passed are given in the following table.

=================================== ======================= ==================
Figure                              Value                   Limit
=================================== ======================= ==================
Setup slack, FUNC_HI at SS          +45.9 ps                at least 0
Power, workload in FUNC_HI at TT    47.5 mW
Static IR drop, VDD                 0.69 % (4.8 mV)         at most 2 %
Static IR drop, VSS                 0.42 % (2.97 mV)        at most 2 %
Utilization                         52.6 %
Placed cells                        40,472
Cell area                           6,110.6 um2
Macro area                          4,073.0 um2
Die area                            20,901 um2
Port skew, ctl_clk, FUNC_HI at SS   5.4 ps (mean 304.7 ps)  at most 53.3 ps
Clock slew, TT                      27.5 ps                 at most 60 ps
Sequential read, data beats per 18  16                      16
Check-cache hit latency (cycles)    5 (at most 6 seen)      at most 6
Rate switch round trips             10                      10
Line and branch coverage            99.5 %, 98.9 %
=================================== ======================= ==================

Failures
========

The sign-off report gave these failing lines, among others::

   fail rules/Lef58EolKeepOut/M4: 15 in .../routing/violations.txt: net3780 at 114.715 24.432 um, ...
   fail rules/Short/M5: 1 in .../routing/violations.txt: net3830 and net3832 at 114.780 31.580 um
   fail shorts: 1 shorts: net3830 to net3832
   fail port_buffers: 612 ports meet logic with no buffer or pad between: ds_cmd_ready,
     ds_rsp_data[0], ds_rsp_data[100], ds_rsp_data[102], ds_rsp_data[106] and 607 more
   fail hold/FUNC_HI/SS: -0.059693 ns (at least 0), scan_in[9] to
     u_regs/quiet_count_q[6]$_SDFFE_PP0P_/SI; 15 of 17958 endpoints miss, by 0.4762 ns in all
   fail setup/FUNC_LO/SS: -0.2154 ns (at least 0), scan_in[8] to
     u_regs/quiet_config_q[14]$_SDFFE_PP0P_/SI; 1 of 17971 endpoints miss, by 0.2154 ns in all
   fail hold/SCAN_SHIFT/SS: -0.12896 ns (at least 0), u_regs/request_h_q$_SDFFE_PP0P_/QN to
     u_regs/u_request_sync_c/meta_q$_DFF_P_/D; 37 of 17960 endpoints miss, by 3.085 ns in all
   fail input_delay/FUNC_HI: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]]
     gives input_ns (the SDC has [0, 0.4267] ns against the mean clock arrival at SS)
   fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (131.58, 32.20) in iecc,
     (131.58, 32.17) in iecc; stock blocks have none
   fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
   fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   error run: runs/signoff.csv has no row for iecc: run once with --record, and commit it

The failures, their causes and what followed are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Check
     - Finding
     - Cause
     - Fix that followed
   * - routing, lvs, drc
     - 44 router markers (cut spacing on V4 and V5, end-of-line on M4 and
       M5, one M5 spacing) and one M5 short (net3830 to net3832), all at
       macro pin edges. The DRC deck found 5 markers at the same edges.
     - Tie cells and hold buffers stood in the pin channels, in front of
       the macro pins.
     - Rows removed from the pin channels and one tie per macro (closure
       run C1): 2 router markers and no short.
   * - slack, functional modes
     - Hold -59.7 ps on 15 endpoints from scan_in to the first SI of a
       chain. Setup -215.4 ps in FUNC_LO from scan_in[8].
     - The functional constraints gave the scan ports a shift budget. The
       hclk chain took its scan_in delay from ctl_clk (40 % of 2,133 ps),
       and the 1,000 ps bound from ctl_clk to hclk left 147 ps.
     - Commit b7a4113 holds scan_in at 0 in FUNC_HI and FUNC_LO, where
       scan_en is 0, and gives the scan ports no delays there.
   * - sdc
     - 33 of 35 items. The scan_in delays of FUNC_HI and FUNC_LO have no
       port budget in the limits.
     - The same shift budget.
     - Commit b7a4113. E4 on the same database passed sdc, 35 of 35.
   * - slack, SCAN_SHIFT
     - Hold -129.0 ps on 37 endpoints and output hold -55.3 ps on 24
       endpoints (hreadyout).
     - The flow repairs only the functional modes, and the hclk and ctl_clk
       trees are not balanced under scan_clk.
     - Open.
   * - electrical
     - 612 ports meet logic with no buffer between.
     - The flow puts no buffer at the ports.
     - Open. Every switching port needs a buffer between the pin and its
       logic.
   * - mutants
     - 73.3 % of all mutants caught (at least 85 %) and 65 % of control
       mutants (at least 70 %).
     - The testbench misses the listed survivors.
     - Open, in the testbench.
   * - record
     - runs/signoff.csv has no row for iecc.
     - No run has been made with recording on.
     - Open, for the next whole run.

Before and after
================

The checks that were run again after the fixes are compared in the following
table. No whole sign-off run has been made since F1.

=================================== ====================== =========================
Figure                              F1                     After
=================================== ====================== =========================
sdc items passed                    33 of 35               35 of 35 (E4)
constrained, exceptions             26 of 26, 3 of 3       26 of 26, 3 of 3 (E4)
Scan ports timed, FUNC_HI, FUNC_LO  yes                    no (E4)
Router markers                      44 (35 by the router)  2 (C1, by the router)
Shorts                              1                      0 (C1, by the router)
=================================== ====================== =========================

Not checked
===========

The kit has no antenna rules, so antenna was not applicable. The DRC deck ran
on 44 of the die's 220 windows, and 23,972 markers in 17 rules that stock
blocks also break were not judged. LVS traced metal and vias to the cell pins
and extracted no devices, since the kit has no LVS deck. The SRAM macros are
black boxes with typical-only timing views, so paths through them, the power
and the IR drop are estimates. Glitch power is left out. The equivalence and
RTL checks compared only with scan_en at 0, and 81 of 27,080 compare points
rest on 20,000 random cycles. The crossing check did not search SCAN_SHIFT,
and no testbench run toggles scan_clk.
