==============================================
iecc Runs
==============================================

.. sectnum::
   :suffix: .

Runs
====

The iecc block is laid out flat, from one netlist with its 15 SRAM macros, in
one floorplan for FUNC_HI, FUNC_LO and SCAN_SHIFT. The first layout runs used
a trial netlist with the block's ports and 15 macros (30,719 cells), which was
not the design and is not kept in the repository. They settled the floorplan,
the macro pin access and the clock tree before the full netlist existed.

Every synthesis, layout and sign-off run so far is listed in the following
table. Slacks are the worst over the timed modes at the slow corner. Layout
rows give the flow's own figures at the last stage that reported them, with
placement or global-route parasitics (marked "est."), and sign-off rows give
the sign-off report's figures with extracted parasitics. Cells is the
synthesis count of the netlist, except in row F1, which gives the placed
cells. A dash marks a figure that the stage does not produce, and "n/r" one
that the run did not report.

.. csv-table::
   :header: "run", "netlist or commit", "stage reached", "WNS (ps)", "TNS (ps)", "hold (ps)", "overflow", "DRC count (router markers)", "area (um2)", "cells"
   :widths: 5, 22, 17, 9, 8, 8, 8, 9, 9, 7

   "S1", "partial RTL (10 of 15 macros), before ccb3f27", "synthesis", "+4.6 est.", "0 est.", "\-", "\-", "\-", "4,988", "15,729"
   "S2", "partial RTL, RVT flops only, before ccb3f27", "synthesis", "+1 est.", "n/r", "\-", "\-", "\-", "4,989", "15,746"
   "S3", "RTL e257064", "synthesis", "+3.9 est.", "n/r", "\-", "\-", "\-", "9,013.2", "34,986"
   "E1", "S1 netlist", "early sign-off, FAIL", "\-", "\-", "\-", "\-", "\-", "\-", "15,729"
   "E2", "S2 netlist", "early sign-off, PARTIAL", "\-", "\-", "\-", "\-", "\-", "\-", "15,746"
   "T1", "trial netlist", "place_detail", "-34 est.", "n/r", "n/r", "\-", "\-", "n/r", "30,719"
   "T2", "trial netlist, macro x as it falls", "route_detail", "n/r", "n/r", "n/r", "n/r", "1,711", "n/r", "30,719"
   "T3", "trial netlist, 8.1 um channels", "route_detail", "n/r", "n/r", "n/r", "n/r", "1,291", "n/r", "30,719"
   "T4", "trial netlist, pins between M5 tracks", "route_detail", "n/r", "n/r", "n/r", "n/r", "25", "n/r", "30,719"
   "T5", "trial netlist, T4 + 0.050 um back-to-back gap", "route_detail", "n/r", "n/r", "n/r", "n/r", "8", "n/r", "30,719"
   "T6", "trial netlist, macro clock pins off the tree", "cts", "n/r", "n/r", "n/r", "\-", "\-", "n/r", "30,719"
   "T7", "trial netlist, macro clock pins behind their gates", "cts", "n/r", "n/r", "n/r", "\-", "\-", "n/r", "30,719"
   "T8", "trial netlist, SCAN_SHIFT as third repair mode", "cts, hold repair stopped", "n/r", "n/r", "-231", "\-", "\-", "n/r", "30,719"
   "L1", "first full netlist, flow before b139108", "route_detail", "+74 est.", "n/r", "+7.6 est.", "4", "14", "10,303", "34,986"
   "E3", "placement of a full netlist, guarded common SDC", "early sign-off, PARTIAL", "\-", "\-", "\-", "\-", "\-", "\-", "n/r"
   "L2", "second full netlist, flow before b139108", "route_detail, finish stopped", "n/r", "n/r", "n/r", "n/r", "14", "n/r", "34,990"
   "L3", "RTL e257064, layout scripts before b139108", "finish, GDS", "+25.9 est.", "n/r", "+6.0 est.", "n/r", "35", "10,284", "34,986"
   "F1", "L3 database", "sign-off, FAIL", "-215.4", "-215.4", "-129.0", "\-", "44", "6,110.6 + 4,073.0", "40,472"
   "C1", "L3 netlist, b139108 + closure changes", "route_detail", "+13.3 est.", "0 est.", "+11.3 est.", "3", "2", "10,255", "34,986"
   "C2", "C1, more congestion iterations", "route_global", "\-", "\-", "\-", "3", "\-", "\-", "34,986"
   "C3", "C1, less capacity on M4 to M6 at the pin edges", "route_global, stopped", "\-", "\-", "\-", "312", "\-", "\-", "34,986"
   "C4", "C1, less capacity on M6 over the read data", "route_global, not routed", "\-", "\-", "\-", "12 and 15", "\-", "\-", "34,986"
   "C5", "C1 database, 2 nets rerouted", "eco", "\-", "\-", "\-", "\-", "2 opens", "\-", "34,986"
   "C5b", "C1 database, 15 nearby nets rerouted", "eco, stopped", "\-", "\-", "\-", "\-", "15 opens", "\-", "34,986"
   "C6", "C1 database, detailed routing resumed", "eco", "\-", "\-", "\-", "\-", "2", "\-", "34,986"
   "C6b", "C1 database, the router's marker repair", "eco", "\-", "\-", "\-", "\-", "2", "\-", "34,986"
   "C7", "C1, wires between tracks", "route_detail", "\-", "\-", "\-", "\-", "17", "\-", "34,986"
   "E4", "L3 database, constraints of b7a4113", "early sign-off, PARTIAL", "\-", "\-", "\-", "\-", "\-", "\-", "34,986"
   "E5", "placement of the L3 netlist, constraints before b7a4113", "early sign-off, FAIL", "\-", "\-", "\-", "\-", "\-", "\-", "34,986"
   "E6", "E5 with the exception reasons added", "early sign-off, PARTIAL", "\-", "\-", "\-", "\-", "\-", "\-", "34,986"
   "L4", "commit 7608233 (run 10 of the closure), RTL e257064", "finish and GDS", "+32.7", "n/r", "+6.6", "3 / 6", "14", "10,247", "34,971"
   "F2", "L4 database, whole sign-off with --record", "sign-off, FAIL (routing, slack, electrical open)", "+47.0 (FUNC_HI)", "\-", "-130.5 (SCAN_SHIFT)", "\-", "18", "6,125.9 + 4,073.0", "40,159 placed"
   "P1", "L4 netlist, port buffers and shift hold repair", "finish, slack/electrical/routing checks", "+111 (FUNC_HI)", "\-", "-1.8 (SCAN_SHIFT FF)", "\-", "21, 2 shorts", "n/r", "34,971"
   "A1", "S3 netlist, west-pin macros turned (MX), port buffers, shift hold repair", "route_global", "+15.1 est.", "0 est.", "+9.0 est.", "11", "\-", "10,470", "34,971"
   "B1", "S3 netlist, east-pin macros turned (R180), backs to the centre gap", "route_detail, stopped (pins off track)", "+32.1 est.", "0 est.", "+9.5 est.", "8", "\-", "n/r", "34,971"
   "B2", "B1 with turned macros half an M4 track up", "finish, routing/drc/slack/electrical checks", "+124.3", "\-", "+8.0", "5", "2 (sign-off: 2 and 2 DRC)", "n/r", "34,971"
   "B3", "B2 routed from M2 up", "finish, routing/drc/lvs/slack/electrical checks", "+122.3", "\-", "+6.0", "5", "0", "n/r", "34,971"
   "S4", "RTL with the 64-slot write buffer", "synthesis", "+2 est.", "n/r", "\-", "\-", "\-", "9,013.6", "35,019"
   "L5", "S4 netlist, flow of commit e57b75a", "finish and GDS", "+38.0", "0", "+5.5", "25", "0", "10,366", "35,019"
   "X1", "L5 database, routing/drc/slack/electrical checks", "sign-off, these checks pass", "+49.3 (FUNC_HI)", "\-", "+3.4 (SCAN_SHIFT FF)", "\-", "0", "n/r", "35,019"
   "F3", "L5 database (files of commit 004d463), whole sign-off with --record", "sign-off, PASS", "+49.3 (FUNC_HI)", "\-", "+3.4 (SCAN_SHIFT FF)", "\-", "0", "6,238.3 + 4,073.0", "41,725 placed"
   "R1", "clean clone of commit 5e77ce8, make signoff with --release", "release sign-off, PASS", "+49.3 (FUNC_HI)", "\-", "+3.4 (SCAN_SHIFT FF)", "\-", "0", "6,238.3 + 4,073.0", "41,725 placed"
   "H1", "L5 database (release 1.0), first timing ECO stage", "finish, slack/electrical/routing checks", "+57.3 (FUNC_HI)", "\-", "+13.7 (FUNC_HI FF)", "\-", "0", "n/r", "35,004"
   "SP1", "S4 netlist, spares stage and the first timing ECO", "finish, structure/placement/equiv/rtl checks pass, electrical fails", "+60.7 (FUNC_HI)", "\-", "+15.5 (SCAN_SHIFT FF)", "21", "0", "10,415 est.", "35,004"
   "L6", "S4 netlist, spares, scan_mode buffers, ECO bound 60 ps", "finish", "+79.0 est.", "0 est.", "+14.1 est.", "n/r", "0", "n/r", "35,004"
   "L7", "L6 with ECO bound 120 ps, second repair pass always", "finish", "+80.3 est.", "0 est.", "+14.1 est.", "n/r", "0", "n/r", "35,004"
   "L8", "L7 with the second pass only for ends that miss", "finish", "+99.6 est.", "0 est.", "+14.1 est.", "n/r", "0", "10,488", "35,004"
   "L9", "L8 with port buffers at their pins", "finish, own checks", "+84.8 est.", "0 est.", "+14.9 est.", "n/r", "0", "10,494", "35,004"
   "L10", "L9 with hold repair of missed ends only (commit 5a7634b)", "finish and GDS", "+84.9 est.", "0 est.", "+14.2 est.", "8", "0", "n/r", "35,004"
   "F4", "L10 database, whole sign-off with --record", "sign-off, FAIL (electrical: scan_in[6] unbuffered)", "+91.2 (FUNC_HI)", "\-", "+10.7 (SCAN_SHIFT FF)", "\-", "0", "6,252.4 + 4,073.0", "n/r"
   "L11", "commit 42756e0: scan port buffers kept, ECO extracts first", "finish and GDS", "+49.3 est.", "0 est.", "+14.1 est.", "7", "0", "10,364", "35,004"
   "F5", "L11 database, whole sign-off with --record", "sign-off, PASS", "+56.9 (FUNC_HI)", "\-", "+12.3 (SCAN_SHIFT FF)", "\-", "0", "6,237.2 + 4,073.0", "41,751 placed"
   "L12", "commit 700d8b1: port buffers within 2.16 um along a row", "finish and GDS", "+43.8 est.", "0 est.", "+14.3 est.", "3", "0", "10,377", "35,004"
   "F6", "L12 database (files of commit 700d8b1), whole sign-off with --record", "sign-off, PASS", "+51.6 (FUNC_HI)", "\-", "+12.6 (FF, all modes)", "\-", "0", "6,249.8 + 4,073.0", "42,033 placed"
   "R2", "clean clone of commit 3f85f24, make signoff with --release", "release sign-off, PASS", "+51.6 (FUNC_HI)", "\-", "+12.6 (FF, all modes)", "\-", "0", "6,249.8 + 4,073.0", "42,033 placed"
   "B1", "release 1.1 RTL with the release 1.2 bench", "bench in the simulator, FAIL (wbuf_fill, late_beat)", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "B2", "release 1.2 RTL and bench", "bench in the simulator and Verilator, PASS", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "S5", "release 1.2 RTL", "synthesis (files.synth of the patch)", "-28.5 est.", "-938 est.", "\-", "\-", "\-", "9,005.8", "34,880"
   "EC1", "R2 layout, first spare mapping, joined wires kept", "patch routed", "\-", "\-", "\-", "\-", "0", "\-", "\-"
   "EC2", "R2 layout, XOR near the request port", "patch routed and timed", "-80.9 (us_req_ready)", "n/r", "+14.3", "\-", "0", "\-", "\-"
   "EC3", "EC2 with an INVx2 on the long wire", "patch routed and timed", "-31.4 (us_req_ready)", "n/r", "+14.3", "\-", "0", "\-", "\-"
   "EC4", "EC3 from the QN net of in_valid_q", "patch routed and timed", "+39.9 (us_req_ready)", "n/r", "+14.3", "\-", "0", "\-", "\-"
   "EC5", "EC4 routed on M2 to M5", "patch routed and timed", "+41.1 (us_req_ready)", "n/r", "+14.3", "\-", "0", "\-", "\-"
   "EC6", "XOR at the far cluster", "patch routed and timed", "-5.1 (us_req_ready)", "n/r", "+14.3", "\-", "0", "\-", "\-"
   "EC7", "EC6 with a BUF on the long wire", "patch routed and timed", "+24.9 (us_req_ready)", "n/r", "+14.3", "\-", "0", "\-", "\-"
   "EC8", "final mapping (commit 02be4e0)", "patch routed, timed, GDS", "+43.7 (+43.9 us_req_ready)", "n/r", "+14.3", "\-", "0", "10,377", "\-"
   "F8a", "patch layout before commit 02be4e0", "sign-off, FAIL (design: 13 bench runs; frozen: M1 listed; rebuilt; record)", "+51.6 (FUNC_HI)", "\-", "+12.6 (FF, all modes)", "\-", "0", "6,249.8 + 4,073.0", "42,033 placed"
   "F7", "commit 02be4e0, make signoff with --record: configuration of release 1.1", "sign-off, PASS", "+51.6 (FUNC_HI)", "\-", "+12.6 (FF, all modes)", "\-", "0", "6,249.8 + 4,073.0", "42,033 placed"
   "F8", "the same make run of commit 02be4e0: configuration of the release 1.2 patch", "sign-off, PASS (frozen passes)", "+51.6 (FUNC_HI)", "\-", "+12.6 (FF, all modes)", "\-", "0", "6,249.8 + 4,073.0", "42,033 placed"
   "R3", "clean clone of commit b3a30b5, make signoff with --release", "release sign-off, PASS (iecc and iecc-eco)", "+51.6 (FUNC_HI)", "\-", "+12.6 (FF, all modes)", "\-", "0", "6,249.8 + 4,073.0", "42,033 placed"
   "S6", "RTL of commit 32fc1b6 (release 1.2 folded), grade constraints", "synthesis, same netlist as S5", "+7 est.", "n/r", "\-", "\-", "\-", "9,005.8", "34,865"
   "B4", "bench of commit f6f7252, base grade", "sign-off bench check, PASS", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "B5", "the same bench, design_8533.json", "sign-off bench check, PASS", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "K1", "release 1.1 layout, timer settings one at a time", "timer trials", "+43.7 to +51.58", "\-", "+12.58 (FF)", "\-", "\-", "\-", "\-"
   "L13", "S6 netlist, flow of release 1.2", "finish and GDS", "+92.7 (flow)", "n/r", "+13.1 (flow)", "n/r", "n/r", "n/r", "34,865"
   "L14", "S6 netlist, OpenROAD extraction, joint inputs one by one", "finish and GDS", "+44.3 (report)", "n/r", "+12.7", "n/r", "n/r", "n/r", "34,865"
   "K2", "L14 database", "sign-off slack check, PARTIAL", "+44.3", "\-", "+12.7", "\-", "\-", "\-", "34,865"
   "L15", "S6 netlist, commit 4bac7b7", "finish and GDS", "+101.7 (report)", "n/r", "+14.1", "n/r", "n/r", "n/r", "34,865"
   "F9a", "L15 database, commit 4bac7b7, --record", "sign-off, FAIL (scan_mode slew)", "+101.7 (FUNC_HI)", "\-", "+14.1 (FF)", "\-", "0", "6,261.5 + 4,073.0", "n/r"
   "K3", "L15 database at LPDDR5X-8533", "gap report", "+2.2 (FUNC_HI)", "0", "+14.1 (FF)", "\-", "\-", "\-", "\-"
   "L16", "S6 netlist, commit f93bfa8 (scan_mode trunk by halves)", "finish and GDS", "+29.0 (report)", "n/r", "+13.6", "n/r", "0", "n/r", "34,865"
   "F9", "L16 database, files of commit 542b450, --record", "sign-off, PASS", "+29.0 (FUNC_HI)", "\-", "+13.6 (FF, FUNC modes)", "\-", "0", "6,293.9 + 4,073.0", "42,378 placed"
   "K4", "L16 database at the base grade, F9's parasitics", "named paths of the gap report", "+29.0 (FUNC_HI)", "\-", "\-", "\-", "\-", "\-", "\-"
   "G1", "L16 database at LPDDR5X-8533, --record", "sign-off, FAIL in slack alone", "-100.2 (FUNC_HI)", "-8,863", "+13.6 (FF, FUNC modes)", "\-", "0", "6,293.9 + 4,073.0", "42,378 placed"
   "F10", "clean clone of commit eac783c, make signoff: base grade", "sign-off, PASS (record passes)", "+29.0 (FUNC_HI)", "\-", "+13.6 (FF, FUNC modes)", "\-", "0", "6,293.9 + 4,073.0", "42,378 placed"
   "G2", "the same make run: LPDDR5X-8533", "sign-off, OPEN (slack pending)", "-100.2 (FUNC_HI)", "-8,863", "+13.6 (FF, FUNC modes)", "\-", "0", "6,293.9 + 4,073.0", "42,378 placed"
   "K5", "L15 and L16 databases, worst paths and repair logs", "spread analysis, tree stage rerun from each placement", "+101.7 / +29.0 (FUNC_HI, base)", "\-", "\-", "\-", "\-", "\-", "\-"
   "L17", "L16 placement, setup repair without threshold swaps", "finish", "+130.3 (report, base)", "n/r", "+13.8", "n/r", "n/r", "n/r", "34,865"
   "L18", "L16 placement, setup repair without its finishing pass", "finish", "+107.5 (report, base)", "n/r", "+14.1", "n/r", "n/r", "n/r", "34,865"
   "S7", "RTL of commit 54749a2, constraints of LPDDR5X-8533", "synthesis", "+13 est. (938 ps)", "n/r", "\-", "\-", "\-", "9,066.7", "35,435"
   "L19", "S7 netlist, every stage at 8533, ECO of the groundwork", "finish", "+38.4 (report, 8533)", "n/r", "+13.6", "n/r", "n/r", "n/r", "35,435"
   "K6", "L19 database at LPDDR5X-8533", "sign-off slack and electrical, PASS but for the pending row", "+38.4 (FUNC_HI)", "\-", "+13.6 (FF)", "\-", "\-", "\-", "\-"
   "L20", "S7 netlist, ECO setup pass aimed at 3% of the period", "finish", "+46.0 (report, 8533)", "n/r", "+13.5", "n/r", "n/r", "n/r", "35,435"
   "L21", "S7 netlist, commit 1726558 (setup pass aimed at 5%)", "finish and GDS", "+57.6 (report, 8533)", "n/r", "+13.5", "n/r", "0", "n/r", "35,435"
   "L22", "L21 with 4 threads", "finish, same DEF as L21", "+57.6 (report, 8533)", "n/r", "+13.5", "n/r", "n/r", "n/r", "35,435"
   "L23", "L21 with the scan_mode trunk of L15", "finish", "+57.0 (report, 8533)", "n/r", "+13.6", "n/r", "n/r", "n/r", "35,435"
   "F11", "L21 database, files of commit b67eaef, --record: base grade", "sign-off, PASS", "+137.2 (FUNC_HI)", "\-", "+13.5 (FF, all modes)", "\-", "0", "6,292.8 + 4,073.0", "42,246 placed"
   "G3", "the same make run: LPDDR5X-8533", "sign-off, PASS", "+57.6 (FUNC_HI)", "\-", "+13.5 (FF, all modes)", "\-", "0", "6,292.8 + 4,073.0", "42,246 placed"
   "K7", "L21 database at LPDDR5X-8533, G3's parasitics", "gap report, margins 50 and 100 ps", "+57.6 (FUNC_HI)", "0", "+13.5 (FF)", "\-", "\-", "\-", "\-"
   "R4", "clean clone of commit 8abf274, make signoff with --release", "release sign-off, PASS (iecc and iecc_8533)", "+137.2 / +57.6 (FUNC_HI)", "\-", "+13.5 (FF, all modes)", "\-", "0", "6,292.8 + 4,073.0", "42,246 placed"
   "K8", "F11 and G3 power checks, make power-breakdown", "power by kind and unit", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "L24", "S7 netlist, tree aim and ECO trim of the port registers", "finish", "+51.3 (ECO, 8533)", "n/r", "+14.1", "n/r", "n/r", "n/r", "35,435"
   "S8", "gated RTL, commits 204edd3 to d3c1106", "synthesis", "+5 est. (938 ps)", "n/r", "\-", "\-", "\-", "8,596.2", "30,161"
   "L25", "gated RTL before its final edits, 239 clock gates", "final", "+65.8 (report, 8533)", "n/r", "+14.1", "n/r", "n/r", "n/r", "30,161"
   "K9", "L25 database at LPDDR5X-8533", "sign-off power check", "\-", "\-", "\-", "\-", "\-", "\-", "39,153 placed"
   "C1", "u_rpath and u_ccache beside release 2.0's, random inputs and resets", "lockstep, 4 seeds x 200,000 cycles, equal", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "C2", "u_wpath, u_req_in, u_sched, u_regs, u_req_queue beside release 2.0's", "lockstep, 3 seeds x 1,000,000 cycles, equal", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "B6", "S8 RTL, one register gate forced open a run", "locked bench, 12 tests a gate", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "L26", "S8 netlist, root delay rounded up", "finish", "+61.5 (ECO, 8533)", "n/r", "+14.0", "n/r", "n/r", "n/r", "30,161"
   "L27", "S8 netlist, commit c8bb5f0 (root delay rounded down)", "finish and GDS", "+60.3 (report, 8533)", "n/r", "+14.1", "n/r", "0", "n/r", "30,161"
   "F12", "L27 database, --record: base grade", "sign-off, PASS", "+165.3 (FUNC_HI)", "\-", "+14.0 (FF, all modes)", "\-", "0", "6,026.5 + 4,073.0", "39,032 placed"
   "G4", "the same layout: LPDDR5X-8533, --record", "sign-off, PASS", "+60.3 (FUNC_HI)", "\-", "+14.0 (FF, all modes)", "\-", "0", "6,026.5 + 4,073.0", "39,032 placed"
   "K10", "release 2.0's 18 Liberty views, make views-flat-check", "views against flat timing, FAIL", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "K11", "L27's 18 Liberty views, make views-flat-check", "views against flat timing, FAIL", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "R5", "clean clone of commit 7e6bdd9, make signoff with --release", "release sign-off, PASS (iecc and iecc_8533)", "+165.3 / +60.3 (FUNC_HI)", "\-", "+14.0 (FF, all modes)", "\-", "0", "6,026.5 + 4,073.0", "39,032 placed"
   "K12", "release 2.1's layout L27 and the 2.2 layout, check_setup in SCAN_SHIFT", "constraint sessions, both grades", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "K13", "final databases of release 2.0, 2.1 and L28 to L32, make hold-classes", "hold buffers by path class", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "K14", "release 2.1's views, one change a run (FUNC_HI at SS)", "causes of the views' differences", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "L28", "S8 netlist, shift constraints on SE pins, chains by gate, spare clocks", "final", "+72.3 (report, 8533)", "n/r", "+14.1", "n/r", "n/r", "n/r", "30,146"
   "L29", "L28 with HB delay cells for hold repair", "final", "+103.9 (report, 8533)", "n/r", "+14.1", "n/r", "n/r", "n/r", "30,146"
   "L30", "L29 with the chains ordered by leaf behind the tree", "finish, not finished (second make in the build folder)", "n/r", "n/r", "n/r", "n/r", "n/r", "n/r", "30,146"
   "L31", "L30 with the clock mux's test inputs buffered", "final", "+63.8 (report, 8533)", "n/r", "+14.4", "n/r", "0", "n/r", "30,146"
   "L32", "commit 7a7c9da from synthesis", "final, same DEF as L31 (sha256 8839caa7)", "+63.8 (report, 8533)", "n/r", "+14.4", "n/r", "0", "n/r", "30,146"
   "F13", "L32 database, --record: base grade", "sign-off, PASS", "+173.3 (FUNC_HI)", "\-", "+14.4 (FF, all modes)", "\-", "0", "5,762.6 + 4,073.0", "36,315 placed"
   "G5", "the same layout: LPDDR5X-8533, --record", "sign-off, PASS", "+63.8 (FUNC_HI)", "\-", "+14.4 (FF, all modes)", "\-", "0", "5,762.6 + 4,073.0", "36,315 placed"
   "K15", "L32's 18 Liberty views, make views-flat-check", "views against flat timing, FAIL (16 of 18)", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "R6", "clean clone of commit 66697da, make signoff with --release", "release sign-off, PASS (iecc and iecc_8533)", "+173.3 / +63.8 (FUNC_HI)", "\-", "+14.4 (FF, all modes)", "\-", "0", "5,762.6 + 4,073.0", "36,315 placed"
   "K16", "FUNC_HI view at SS written by OpenSTA 3.1.0 from the hand-off netlist and SPEF of R6's layout", "views against flat timing, FAIL (4,673 arcs missing)", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "B7", "release 2.2's RTL and the RTL of commit 0db70e8 with the bench of commit 80812ee, both grades", "bench: 3 runs fail on 2.2, 12 pass on 2.3", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "L33", "RTL of commit 0db70e8 from synthesis", "final (sha256 5c320b8d)", "+64.3 (report, 8533)", "n/r", "+14.2", "n/r", "0", "n/r", "35,221"
   "K17", "L33's final database, make hold-classes", "hold buffers by path class", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "F14", "L33 database, all checks but clocks, drc, lvs, coverage, mutants, --record: base grade", "sign-off, PARTIAL (24 passed)", "+168.8 (FUNC_HI)", "\-", "+14.2 (FF, all modes)", "\-", "0", "6,675.4 + 4,073.0", "42,750 placed"
   "G6", "the same layout and checks: LPDDR5X-8533, --record", "sign-off, PARTIAL (24 passed)", "+64.3 (FUNC_HI)", "\-", "+14.2 (FF, all modes)", "\-", "0", "6,675.4 + 4,073.0", "42,750 placed"
   "K18", "L33 database, power check with release 2.2's bench, both grades", "power on the old workload", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "K19", "L33's 18 Liberty views, make views-flat-check", "views against flat timing, FAIL (14 of 18)", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "R7", "clean clone of commit a4e0d74, make signoff with --release", "release sign-off, PASS (iecc and iecc_8533)", "+168.8 / +64.3 (FUNC_HI)", "\-", "+14.2 (FF, all modes)", "\-", "0", "6,675.4 + 4,073.0", "42,750 placed"
   "K20", "final databases of L32 and L33, hold of the port inputs at FF and delay cells per bit", "port hold analysis", "\-", "\-", "+30.4 / +43.6 (us_req_data[101], FUNC_HI)", "\-", "\-", "\-", "\-"
   "L34", "L33's netlist, flow of commit 0c80208", "final (sha256 f7579c93)", "+64.4 (report, 8533)", "n/r", "+14.3", "n/r", "0", "n/r", "35,221"
   "K21", "L34's final database, make hold-classes", "hold buffers by path class", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "F15", "L34 database, every check, --record: base grade", "sign-off, PASS", "+169.5 (FUNC_HI)", "\-", "+14.3 (FF, all modes)", "\-", "0", "6,645.9 + 4,073.0", "42,249 placed"
   "G7", "the same layout and checks: LPDDR5X-8533, --record", "sign-off, PASS", "+64.4 (FUNC_HI)", "\-", "+14.3 (FF, all modes)", "\-", "0", "6,645.9 + 4,073.0", "42,249 placed"
   "K22", "L32 and L34 databases, power check with release 2.2's bench, both grades", "power and energy on one workload", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "K23", "L34's 18 Liberty views, make views-flat-check", "views against flat timing, FAIL (14 of 18)", "\-", "\-", "\-", "\-", "\-", "\-", "\-"
   "R8", "clean clone of commit 107e7e9, make signoff with --release", "release sign-off, PASS (iecc and iecc_8533)", "+169.5 / +64.4 (FUNC_HI)", "\-", "+14.3 (FF, all modes)", "\-", "0", "6,645.9 + 4,073.0", "42,249 placed"
   "R9", "clean clone of commit ff29d59 (release 2.3.2), make signoff with --release", "release sign-off, PASS (iecc and iecc_8533)", "+169.5 / +64.4 (FUNC_HI)", "\-", "+14.3 (FF, all modes)", "\-", "0", "6,645.9 + 4,073.0", "42,249 placed"

Notes on the table
==================

Synthesis estimates (S1 to S3) include buffering of high-fanout nets.
Without it the timer gave -158.9 ps and -3,914 ps on S1, -437 ps and
-44,508 ps on S2, all from the read path's fan-out nets, and -61.5 ps and
-1,818.0 ps on S3. In F1 the worst setup slack and the TNS come from a single
FUNC_LO path from scan_in[8], and the worst FUNC_HI setup slack is +45.9 ps.
Rows EC1 to EC8 give the flow's figures of the extracted patched layout
(slow FUNC_HI setup, with the slack of us_req_ready where it binds, and fast
hold); their router markers are those of the patch's routing session. F2 was the first whole sign-off run of the frozen RTL. F3 was the whole
sign-off run of the layout of release 1.0. F6 is the whole sign-off run of
the layout of release 1.1: its report lines are summarized in the README,
and its figures are in runs/signoff.csv. R2 built the same layout from a
clean checkout and gave the same figures. F7 and F8 are the two
configurations of one whole sign-off run of release 1.2, and R3 built both
layouts again from a clean checkout of the release and gave the same figures.
From row L14 on, the layout rows give the final OpenROAD report's figures
("report"), which equal sign-off's, and L13 the router's own ("flow"). F9 and
G1 are the two configurations of one sign-off of the layout of L16, at the
base grade and at LPDDR5X-8533; G1's slack miss stands in signoff/pending.
F10 and G2 built the same layout again from a clean clone, with the pending
row in place, and gave the same figures. From row L19 on the layout is
synthesized and laid out at LPDDR5X-8533, and the layout rows give the final
report's FUNC_HI figure at that grade; L17 and L18 give the base grade's and
were timed in FUNC_HI only. F11 and G3 are the two configurations of one
sign-off of the layout of L21, the release layout, and R4 built it again
from a clean clone of release 2.0, byte for byte, and gave the same figures. In rows H1 to L12 the flow's
figures come from the extraction of the routed layout in the timing ECO
stage, not from estimates, and the hold column gives the fast corner. SP1's
area is that of global routing. The router markers of F1 and F2 are those counted by the sign-off routing check,
while the router itself reported 35 (F1) and 14 (F2). The area of F1 is
the cell area plus the macro area of the sign-off report. The reports of each
run lie under build/ (build/iecc/STAGE/, build/closure/ and build/signoff/),
which is not committed.

An early run times the constraints against a synthesized or placed design
with ideal clocks. E1 failed on four scan-mode exceptions without a written
reason, and E5 on two functional-mode exceptions without one. Both were fixed
by adding the reasons. E2, E3, E4 and E6 passed every check that an early run
makes (lock, constrained, exceptions and sdc, with placement where a DEF was
given).

Records
=======

The runs that decided something are described in the following records.

================================ ========== ==================================================
Record                           Runs       Decision
================================ ========== ==================================================
`first_synthesis.rst`_           S1 to S3   read-path fan-out and margins referred to the RTL
`first_placement.rst`_           T1, L1     floorplan from the measured cell area
`macro_pin_access.rst`_          T2 to T5   macro pin edges midway between M5 tracks
`clock_tree_port_registers.rst`_ T6, T7, L1 macro clock pins behind their gates, root delay
`two_mode_repair.rst`_           T8, L1     FUNC_HI and FUNC_LO repaired together
`first_signoff.rst`_             L3, F1, E4 scan inputs held in the functional modes
`closure_routing.rst`_           C1 to C7   no rows in the pin channels, one tie per macro
`port_buffers_shift_hold.rst`_   F2, P1     port buffers and shift hold not kept: shorts
`closure_signoff.rst`_           A1 to F3   staggered macro buses, routing from M2, shift mode
                                            repaired with its own parasitics, every port buffered
`release_1_0.rst`_               R1         release 1.0 signed off from a clean checkout
`hold_eco_spares.rst`_           H1 to F6   hold repaired on the extracted layout, hold delay
                                            off the worst setup paths, spare cells, port
                                            buffers at their pins
`release_1_1.rst`_               R2         release 1.1 signed off from a clean checkout
`late_second_beat.rst`_          B1, B2     the new bench cases fail on release 1.1 and pass
                                            on release 1.2
`spare_patch.rst`_               EC1 to F8  spare-gate mapping, held wiring, six masks
`release_1_2.rst`_               R3         release 1.2 signed off from a clean checkout
`groundwork_8533.rst`_           S6 to G2   release 1.2 folded, the flow's timing from
                                            OpenROAD, the gap at LPDDR5X-8533 by class
`closure_8533.rst`_              K5 to R4   synthesis and layout at the faster grade, a
                                            setup pass in the timing ECO, the spread of
                                            near-equal runs explained, no RTL change
`power_recovery.rst`_            K8 to R5   register clock gates, the port registers centred
                                            on the extracted tree, power by kind before and
                                            after
`shift_timing_scan_order.rst`_   K12 to K16 every register timed in shift, chains ordered by
                                            gate and leaf, delay cells for hold, spare flops
                                            clocked, causes of the views' differences
`write_throughput_resets.rst`_   B7 to R7,  whole-granule writes at one beat per cycle, the
                                 R9         rate change and the register handshake through
                                            resets, the quiet time floored at 64, the SLVT
                                            share of the routed netlist, the register unit
                                            bench's command word check of release 2.3.2
`hold_recovery.rst`_             K20 to R8  hold delay that the extraction does not need
                                            taken out in the timing ECO, power and energy
                                            of release 2.2's workload
================================ ========== ==================================================

.. _first_synthesis.rst: first_synthesis.rst
.. _first_placement.rst: first_placement.rst
.. _macro_pin_access.rst: macro_pin_access.rst
.. _clock_tree_port_registers.rst: clock_tree_port_registers.rst
.. _two_mode_repair.rst: two_mode_repair.rst
.. _first_signoff.rst: first_signoff.rst
.. _closure_routing.rst: closure_routing.rst
.. _port_buffers_shift_hold.rst: port_buffers_shift_hold.rst
.. _closure_signoff.rst: closure_signoff.rst
.. _release_1_0.rst: release_1_0.rst
.. _hold_eco_spares.rst: hold_eco_spares.rst
.. _release_1_1.rst: release_1_1.rst
.. _late_second_beat.rst: late_second_beat.rst
.. _spare_patch.rst: spare_patch.rst
.. _release_1_2.rst: release_1_2.rst
.. _groundwork_8533.rst: groundwork_8533.rst
.. _closure_8533.rst: closure_8533.rst
.. _power_recovery.rst: power_recovery.rst
.. _shift_timing_scan_order.rst: shift_timing_scan_order.rst
.. _write_throughput_resets.rst: write_throughput_resets.rst
.. _hold_recovery.rst: hold_recovery.rst
