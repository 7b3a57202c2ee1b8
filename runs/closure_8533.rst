==================================================
LPDDR5X-8533 Closure
==================================================

.. sectnum::
   :suffix: .

Cause of the miss
=================

The groundwork laid the RTL of release 1.2 out with synthesis and every layout
stage timed at the base grade, and judged the result at both grades. At
0.9375 ns FUNC_HI missed by -100.2 ps at SS on 339 ends (run G1). None of the
repairs had worked for that period. Synthesis had met 1,067 ps by its estimate
and built ripple adders and plain compare chains for it, and the router's
setup repair, with a margin of 0, had little to do at the base grade. The
closure therefore times synthesis and every layout stage at the faster grade,
which binds, and judges both grades on the final layout. The outline, pins,
pin file, floorplan and spare cells stay as in release 1.2, and the RTL does
not change.

Synthesis at the faster grade
=============================

Synthesis of the unchanged RTL with the constraints of LPDDR5X-8533 (run S7)
gives 35,435 cells (8,081 registers) and 9,066.7 um2, against 34,865 cells and
9,005.8 um2 at the base grade (S6). Its estimate meets 938 ps by 13 ps.
It has fewer full adders (785 against 815) and more XOR and XNOR gates (824
against 565), and 4.4% of its cells are SLVT, against 2.7% in S6.

The layout of S7 with the flow of the groundwork, every stage timed at 8533,
closed both grades at once (run L19). The sign-off slack check of that layout
at 8533 (run K6) read the same figures as the flow's final report: FUNC_HI
+38.4 ps at SS and hold +13.6 ps at FF. Its only fault was the pending row,
which no longer had a miss under it.

Why near-equal runs spread
==========================

L15 and L16 were laid out from the same netlist, and L16 differed only by two
scan_mode trunk buffers, yet L16 ended 72.7 ps behind at the base grade. Both
layouts are equal up to global placement. The two buffers shift the legalized
placement by a median of 0.28 um, which makes the clock tree about 8 ps longer
and the worst slack after the tree 23.5 ps lower (run K5). The large step
comes from the router's setup repair after the tree. With a setup margin of 0
it still runs its finishing pass, which trades the slack above the margin for
area. That pass was taken back in L15 and kept in L16, where it resized 2,739
cells, 2,264 of them to a slower threshold voltage, and took the worst slack
from 72.5 to 16.2 ps. The global-route estimate of L16 then missed by
10.4 ps, so the repair there ran in full and made 1,967 more threshold swaps,
where L15's was taken back. SLVT fell from 4.7 to 2.2% and LVT from 6.8 to
3.4% of the cells. The worst path of L16 (u_rpath/alloc_q[0] to the read
address of u_ccache/u_data_ram_2) is 158.9 ps slower in its cells than in L15,
while clocks and wires differ by 3.1 and -8.1 ps. The timing ECO cost it a
further 51.4 ps: it removed a hold buffer that had kept a far macro pin off
the path's driver, and judged the changed net on placement estimates. Two
reruns from L16's placement confirm the mechanism (FUNC_HI at SS, base grade):
without threshold swaps in the setup repair the layout ends at +130.3 ps
(L17), and without the finishing pass at +107.5 ps (L18). Rerunning the tree
stage from each run's placement reproduced both tree databases byte for byte,
so the router is deterministic and the flip comes from its input. Why the
finishing pass was kept in one run and not in the other could not be read
from the router's logs.

The final slack therefore has to rest on a stage that aims at a margin on the
routed, extracted layout. The timing ECO now runs a setup pass before hold
repair, which sizes cells and lowers thresholds on the late paths, adds no
buffer, and aims at 5% of the ck_hi period (46.9 ps at 8533). Its setup
bounds for hold repair follow the period too: hold buffers come off FUNC_HI
paths under 11.25% of the period (105.5 ps), the first hold pass keeps setup
above that share and the second above 4.2% (39.4 ps), which are the 120 and
45 ps of the base grade.

The effect of each step on the same netlist is given in the following table
(flow's final report, FUNC_HI, which equals sign-off's; hold at FF over every
mode).

========  ===========================================  ==========  ==========  =========  ======
Run       Timing ECO                                   8533 (ps)   7500 (ps)   hold (ps)  SLVT
========  ===========================================  ==========  ==========  =========  ======
L19       hold repair only, bounds 120 and 45 ps       +38.4       +122.6      +13.6      2.95%
L20       setup pass aimed at 3% (28.1 ps)             +46.0       +134.5      +13.5      2.97%
L21       setup pass aimed at 5% (46.9 ps)             +57.6       +137.2      +13.5      3.00%
========  ===========================================  ==========  ==========  =========  ======

In L21 the extracted routed layout read +27.0 ps before the ECO, +36.6 ps
once the hold buffers were off the worst paths, +53.0 ps after the setup pass
and +53.1 ps after the ECO's routing. The final extraction of the filled
layout reads +57.6 ps. The same stages with 4 threads in place of 8 gave the
same layout, byte for byte (run L22). To see whether the final slack now rests on the pass, L21 was
laid out again with the scan_mode trunk of L15, the change that moved the
base grade by 72.7 ps between L15 and L16 (run L23). Before the ECO the two
layouts differ by 10.5 ps (+37.5 against +27.0 ps at 8533); after it they
differ by 0.6 ps (+57.0 against +57.6 ps in the final report). The base
grade, at which nothing aims, still differs by 16.2 ps (+153.4 against
+137.2 ps).

Gap closed by class
===================

`make gap-report` times the release layout at 8533 on the parasitics of its
sign-off (run K7) and sorts the ends by class as in the groundwork. The
failing ends of FUNC_HI at SS before (G1, the layout of the base grade) and
after (K7) are given in the following table.

=========================== ============================ ============================================
Class                       G1, before: failing ends,    K7, after: ends under 100 ps, worst,
                            worst                        worst path
=========================== ============================ ============================================
input ports                 0                            284, +72.2 ps, ds_cmd_ready to
                                                         u_wpath/skid_wdata_q[157]
output ports                0                            1, +99.3 ps, to us_req_ready
macro to flop               18, -53.3 ps                 31, +57.6 ps, u_merge/u_mb_ram_1 rdata_out[56]
                                                         to u_rpath/s2_syndrome_q[10]
flop to macro               160, -100.2 ps               83, +73.9 ps, u_rpath/issue_q[3] to
                                                         u_ccache/u_dirty_ram waddr_in[0]
flop to flop, one unit      12, -92.1 ps                 10, +59.4 ps, u_regs/event_ue_q[1] to
                                                         u_regs/ue_count_q[13]
flop to flop, two units     149, -78.1 ps                149, +63.0 ps, u_sched/id_q[1] to
                                                         u_ccache/pin_q[22][3]
all classes                 339 ends, -8,863 ps in all   0 failing, 0 under 50 ps, 558 under 100 ps
=========================== ============================ ============================================

No end fails at 8533 in any mode, and none lies within 50 ps in FUNC_HI at
SS. FUNC_LO and SCAN_SHIFT have no end within 50 ps either. Hold at FF keeps
+13.5 ps in every mode. The worst end is now the read data of a merge-buffer
RAM into the syndrome registers, a path whose macro delay rests on the
typical-only view. The read addresses of the check cache's data RAMs from
u_rpath/alloc_q, which bound the groundwork, no longer appear among the
worst flop-to-macro ends. The layout holds 2,655 hold buffers, against 3,078
in L16.

The named paths of the design review read as follows at 8533 on the release
layout.

=============================================== =========== =========== ==================================
Path                                            G1          K7          hold buffers on it (K7)
=============================================== =========== =========== ==================================
ds_rsp_valid to u_rpath/r1_data_q (S-1)         +69.8 ps    +124.2 ps   2, 72 ps
us_req_* to u_req_in/in_data_q (S-2)            +60.9 ps    +117.2 ps   2, 61 ps
merge_due (u_rpath/s2_kind_q) to us_req_ready   +138.0 ps   +134.6 ps   none
(S-5)
worst path to us_req_ready                      +112.5 ps   +99.3 ps    none
=============================================== =========== =========== ==================================

Each lever of the gap record was taken in the order that the record gave,
and the table below says what each gained.

============================================  =============  ==================================
Lever                                         Run            Result
============================================  =============  ==================================
synthesis and layout at the grade's periods   S7, L19, K6    -100.2 to +38.4 ps, every class
                                                             closed
threshold voltage by slack                    L19 to L21     used by the repairs as the paths
                                                             need it: SLVT 2.95 to 3.00% of the
                                                             layout's cells, limit 32%
setup pass in the timing ECO                  L20, L21       +38.4 to +57.6 ps
RTL change for the flop-to-macro class        not made       the class closed without it
                                                             (K7: worst +73.9 ps)
rebalance of the mapper's st1 to st2 stage    not made       the class closed without it
placement and floorplan                       not changed    wire is 1 to 7% of the delay
============================================  =============  ==================================

Sign-off
========

`make signoff SIGNOFF_FLAGS=--record` built the release layout from the
files of commit b67eaef (layout of L21, the same DEF as the trial run) and
signed it off in both configurations (runs F11 and G3, 78 minutes with the
layout, own checks and views). Both end in a pass, and each wrote its
figures to runs/signoff.csv::

   PASS  rebuilt      25 of 25 items passed, 111 s
   PASS  slack        72 of 72 items passed, 494 s
   PASS  clocks       21 of 21 items passed, 2185 s
   SIGNOFF PASS iecc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... synth_cells=35420 ... cell_area_um2=6292.8 wire_length_um=4.0429e+05 power_mw=47.604
     period_ns=1.0667 setup_slack_ns=0.13717 hold_slack_ns=0.01349 ...

   PASS  slack        72 of 72 items passed, 457 s
   PASS  clocks       21 of 21 items passed, 2065 s
   SIGNOFF PASS iecc_8533: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... power_mw=53.939 period_ns=0.9375 setup_slack_ns=0.057565 hold_slack_ns=0.01349 ...
     max_delays_ns=0.9

The figures of both grades are given in the following table.

==========================================  ====================  ====================
Figure                                      F11, LPDDR5-7500      G3, LPDDR5X-8533
==========================================  ====================  ====================
FUNC_HI setup at SS                         +137.2 ps             +57.6 ps
FUNC_LO setup at SS                         +445.6 ps             +345.6 ps
SCAN_SHIFT setup at SS                      +641.0 ps             +511.8 ps
hold at FF, FUNC_HI and FUNC_LO /           +13.5 / +14.1 ps      +13.5 / +14.1 ps
SCAN_SHIFT
power, whole block / macros (estimate)      47.6 / 32.3 mW        53.9 / 36.6 mW
static IR drop, VDD / VSS (estimate)        0.68% / 0.30%         0.77% / 0.34%
line and branch coverage                    99.5%, 98.9%          99.7%, 99.3%
mutants caught, all / control               28 of 30, 18 of 20    28 of 30, 18 of 20
cells, synthesized / placed                 35,420 / 42,246       the same layout
wire length                                 404,291 um            the same layout
==========================================  ====================  ====================

The project's own checks passed on the same layout at both grades: the
clock tree at SS with insertion of at most 309.9 ps, skew 15.5 ps and the
port registers at 297.9 to 306.4 ps in both modes, the shortest ctl_clk
phase 0.533 ns at 7500 and 0.469 ns at 8533, utilization 53.3%, 16 scan
chains with 8,052 flops, and 3.0% SLVT in the layout netlist. The LEF is
release 1.2's, byte for byte, so the outline, pins and pin file are
unchanged.

Release run
===========

Run R4 cloned commit 8abf274 (tag release-2.0) into a fresh folder and ran
`make signoff SIGNOFF_FLAGS=--release` there, in 94 minutes beside a CI run.
It built the same final DEF as F11 and G3, byte for byte (sha256 9ea5287c),
and both configurations passed with the release bars, each with its record
check within the bounds of runs/signoff.csv::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS iecc: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS iecc_8533: 30 passed; not applicable: frozen, antenna, levels, faults

Not checked
===========

- The reason why the router keeps its finishing pass in one run and takes it
  back in another lies inside the router and was not found. The reruns L17
  and L18 were timed in FUNC_HI only, and not signed off.
- The setup pass aims at 5% of the period on the router's own timer, which
  gives no common-path credit on port paths. Where a port path binds, the
  final report reads more slack than the pass aimed at.
- The macros' timing views are typical only, so the paths through them,
  power and IR drop are estimates.
