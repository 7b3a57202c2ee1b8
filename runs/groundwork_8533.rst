==================================================
LPDDR5X-8533 Groundwork: Fold, Flow Timing and Gap
==================================================

.. sectnum::
   :suffix: .

Fold of release 1.2
===================

Release 1.2 was a metal patch of release 1.1, built from copies of rtl/ and
tb/ that make patched with eco/rtl.patch and eco/tb.patch. Commit 32fc1b6
applies both patches to rtl/ and tb/ themselves. The folded files equal, byte
for byte, the patched copies that commit b3a30b5 (release 1.2) builds, which
was checked by applying the patches of b3a30b5 to its own rtl/ and tb/ in a
scratch folder and comparing the trees. The same commit retires the patch
stages and the patch's sign-off configuration from make and CI, so that make
builds one layout from the plain source. Release 1.2 stays buildable from its
commit, and its patch scripts stay there.

Synthesis of the folded RTL with the grade-aware constraints (run S6) gives
the same netlist, byte for byte, as release 1.2's synthesis of its patched
copy (run S5), md5 5280cc90: 34,865 cells, 8,081 of them registers, and an
estimate of +7 ps at 1,067 ps with ideal clocks.

Flow timing against sign-off
============================

On release 1.1's layout the flow's final report read FUNC_HI setup at SS as
+43.7 ps, where sign-off read +51.6 ps. The flow's timer did remove the
common clock path's pessimism between registers: on the worst path it
credited 43.7 ps, and with that credit switched off the path read +0.03 ps.
Three other causes were found by timing release 1.1's layout in the router's
timer with the inputs changed one at a time (run K1), and a fourth on the
rebuilt layout.

- Extraction. The router's own extraction reads more capacitance than the
  sign-off extraction of the same routes: 15.3% more on average over 31,329
  nets with equal names (median 12.5%), and 1.7% less resistance. With the
  sign-off SPEF read in its place, the worst path read +48.6 ps. The
  extraction is now made by OpenROAD from the routed DEF (flow/extract.tcl),
  with the platform's rules and cut resistances. Its SPEF equals the sign-off
  SPEF, net for net, on release 1.1's layout.
- Joint inputs. The router times the inputs of a gate that carry one signal
  as switching together, and OpenSTA in sign-off times them one by one. With
  that set as sign-off does, the worst path read +51.58 ps, FUNC_LO +364.96
  ps and hold +36.68 ps at SS and +12.58 ps at FF, against 51.6, 365.0, 36.7
  and 12.6 ps in sign-off.
- Port reference in the finish stage. The finish stage read its constraints
  before the layout was extracted, so the port budgets found their reference
  register without wire delay on the clock tree. The stage now extracts the
  layout that it opens before reading them.
- Common path on port paths. Where a port's delay counts from a register's
  clock pin, the router's timer credits no common clock path, and sign-off
  does. On the rebuilt layout the worst FUNC_HI path, us_rsp_ready to
  u_rpath/commit_q[5], read +33.8 ps in the router's timer with no credit,
  and +44.3 ps in sign-off with 11.3 ps of credit and the same arrival and
  required time otherwise. The router offers no setting for it, so the final
  figures of the flow come from OpenROAD, which times each mode and corner
  in a session of its own, as sign-off does (flow/report_timing.tcl).

The runs on the folded source are given in the following table. The "flow"
column gives the router's own final figure, the "report" column that of the
OpenROAD report, and the last column sign-off's.

====== ============================================= ============ ============ ====================
Run    Flow                                          flow (ps)    report (ps)  sign-off (ps)
====== ============================================= ============ ============ ====================
L13    as release 1.2, folded source                 +92.7        not made     not run
L14    OpenROAD extraction, joint inputs timed one   +31.1        +44.3        +44.3 (K2)
       by one in every stage
L15    OpenROAD extraction, joint inputs as the      +89.7        +101.7       +101.7 (F9a)
       router times them
L16    L15 with the scan_mode trunk buffered by      n/r          +29.0        +29.0 (F9)
       halves
====== ============================================= ============ ============ ====================

Every figure is FUNC_HI setup at SS. In run K2, a sign-off run of the slack
check alone on the layout of L14, every mode and corner agreed with the
OpenROAD report within 0.1 ps, and hold at FF read +12.7 ps in both. F9a and
F9 agree with the report in the same way.

L15 met FUNC_HI by 57 ps more than L14, and the joint-input setting was
dropped from the flow after that run. L16 differs from L15 only by two
buffers on the scan_mode trunk, inserted before detailed placement, and lost
73 ps of the same figure, so the difference between L14 and L15 lies within
the spread of the router's results and shows no effect of the setting. The
setting was left out because the figures come from the report, which does
not need it.

Rebuilt baseline
================

The layout of main is run L16. It differs from L15 by the scan_mode trunk:
in L15 the port buffer of scan_mode drove the four quarter buffers across
the die, and sign-off's electrical check read 330.5 and 320.2 ps of slew at
the two eastern ones against 320 ps in every mode (run F9a, which passed every
other check). In L16 the port buffer drives one buffer in each half, which
drives the two quarter buffers there, and the worst slew of the layout is
277.1 ps, on a repair buffer.

Both configurations judged L16 with --record (runs F9 and G1, files of commit
542b450). The figures of both are given in the following table.

============================================ ===================== =====================
Figure                                       F9, LPDDR5-7500       G1, LPDDR5X-8533
============================================ ===================== =====================
verdict                                      SIGNOFF PASS          FAIL in slack alone
FUNC_HI setup at SS                          +29.0 ps              -100.2 ps (339 ends)
FUNC_LO setup at SS                          +402.1 ps             +302.1 ps
SCAN_SHIFT setup at SS                       +643.7 ps             +514.5 ps
hold at FF, FUNC_HI and FUNC_LO / SCAN_SHIFT +13.6 / +14.1 ps      +13.6 / +14.1 ps
hold at SS, every mode                       +35.3 ps              +35.3 ps
crossing and asynchronous bounds             1.0 ns, met           0.9 ns, met
power with the workload (estimate)           47.7 mW               54.0 mW
beats per 18, hit latency, handshake, trips  16, 6, 10, 10         16, 6, 10, 10
static IR drop, VDD (estimate)               0.68%                 0.77%
mutants caught                               28 of 30, 18 of 20    28 of 30, 18 of 20
line and branch coverage                     99.5%, 98.9%          99.7%, 99.3%
============================================ ===================== =====================

G1's only failed item, setup/FUNC_HI/SS, stands in signoff/pending with its
figure, so that the faster grade ends open until its closure. Runs F10 and
G2, make signoff in a clean clone of commit eac783c with that row in place,
rebuilt the layout byte for byte (DEF sha256 89536d9b) in 67 minutes and
ended SIGNOFF PASS (30 checks, the record among them) and SIGNOFF OPEN (29
checks passed, slack open) with the same figures. Every other
check of G1 passed: the bench at the 8533 clocks, the clocks, electrical,
sdc and constrained checks at the faster grade's budgets and bounds, and
the power and IR checks with the scaled macro power. The project's own
checks pass on L16 at both grades (make own-checks, with GRADE=8533 for the
second): insertion 329.5 ps, skew 18.0 ps and port registers 315.2 to
321.8 ps at SS in FUNC_HI, which the grade does not change, and a shortest
ctl_clk phase of 0.533 ns at 7500 and 0.469 ns at 8533 against 0.480 and
0.422 ns.

Gap at LPDDR5X-8533
===================

`make gap-report` times the final layout of L16 at the faster grade, one
mode and corner a session, on the SS and FF parasitics of run G1, and sorts
every end that fails, or lies within 50 ps (setup) or 20 ps (hold), into six
classes by where its path starts and ends. Its worst FUNC_HI setup path,
count and total equal G1's slack item (-100.2 ps, 339 ends, 8,863 ps). FUNC_LO
and SCAN_SHIFT keep +302.1 and +514.5 ps, and hold keeps +13.6 ps at FF in
every mode, so the whole gap lies in FUNC_HI setup at SS. The failing ends by
class are given in the following table, with the worst path of each.

=========================== ====== ============ ============ ====================================================
Class                       ends   total (ps)   worst (ps)   worst path
=========================== ====== ============ ============ ====================================================
input ports                 0      0            \-           \-
output ports                0      0            \-           \-
macro to flop               18     -423.8       -53.3        u_ccache/u_dirty_ram rdata_out[6] to
                                                             u_rpath/s2_syndrome_q[21]
flop to macro               160    -3,431.3     -100.2       u_rpath/alloc_q[0] to u_ccache/u_data_ram_2
                                                             raddr_in[0]
flop to flop, one unit      12     -463.4       -92.1        u_mapper/st1_sum_q[7] to u_mapper/st2_quotient_q[20]
flop to flop, two units     149    -4,544.8     -78.1        u_sched/victim_way_q[0] to u_ccache/pin_q[26][3]
=========================== ====== ============ ============ ====================================================

What the failing paths are made of is given in the following table: the
median number of cell stages, the share of wire in the data delay, the
threshold voltages of their cells (RVT, LVT, SLVT) and the units that they
join.

=========================== ======== ====== =============== ==============================================
Class                       stages   wire   R / L / SL (%)  units
=========================== ======== ====== =============== ==============================================
macro to flop               10       7%     96 / 4 / 0      u_ccache to u_rpath 10, u_wbuf to u_wpath 5
flop to macro               20       5%     34 / 38 / 28    u_rpath to u_ccache 160
flop to flop, one unit      23       1%     40 / 37 / 23    u_mapper 5, u_rpath 4, u_sched 2, u_regs 1
flop to flop, two units     20       2%     57 / 22 / 21    u_sched to u_ccache 93, u_req_queue to u_sched 24
=========================== ======== ====== =============== ==============================================

No failing end carries a hold buffer. Of the 1,320 ends within 50 ps, two
carry one each (32 and 27 ps). The paths that the design review named for
this grade are given in the following table, at FUNC_HI and SS.

=============================================== =========== ==================================
Path                                            slack       hold buffers on it
=============================================== =========== ==================================
ds_rsp_valid to u_rpath/r1_data_q (S-1)         +69.8 ps    3, 100 ps
us_req_* to u_req_in/in_data_q (S-2)            +60.9 ps    3, 96 ps
merge_due (u_rpath/s2_kind_q) to us_req_ready   +138.0 ps   none
(S-5)
worst path to us_req_ready (from second_q)      +112.5 ps   none
=============================================== =========== ==================================

At the base grade, on F9's parasitics (run K4), the same paths keep +134.8,
+132.0, +209.0 and +183.6 ps, so each lost 65 to 71 ps to the faster grade,
as the review expected. The three paths that the review expected to bind are
not among the failing ones on this layout. S-1 keeps 69.8 ps, so r1 needs no change at this grade;
the input paths of S-2 keep 60.9 ps with their SCAN_SHIFT hold delay in
place; and the path of S-5 keeps 138.0 ps.

What each class needs follows from the tables.

- Flop to flop between units and macro to flop: more than half the cells on
  these paths are RVT (57% and 96%), while the layout's SLVT share is 2.2%
  of the 32% allowed, and wire is at most 7% of the delay. The SLVT swap by
  slack and the sizing of the timing ECO, with setup bounds derived from the
  period and a setup pass before hold repair, are the first means. The
  macro-to-flop figures rest on the register files' typical-only views.
- Flop to macro: all 160 ends are the read addresses of the check cache's
  data RAMs, from u_rpath's allocation, through 20 stages with 28% SLVT
  already. Vt and sizing may not find 100 ps there, so this class is the
  first candidate for an RTL change, made with a report as its reason and
  held to the locked bench and its hit latency of 6.
- Flop to flop within a unit: the mapper's quotient stage
  (u_mapper/st1 to st2) and a few scheduler and return-path paths, 23 stages
  deep. SLVT first; if that falls short, a rebalance of the mapper's stages,
  which lie before the scheduler and add no latency to a hit.
- Placement: wire is 1 to 7% of the failing paths' delay, so placement alone
  will not close them.

The router's results spread widely between near-equal runs: L16 met FUNC_HI
at the base grade by 73 ps less than L15, whose only difference was two
trunk buffers, and L15 at 0.9375 ns missed by no end, with +2.2 ps on its
worst (run K3, the gap report on its own extraction). The closure should therefore
aim for a margin, compare more than one placement, and judge each idea at
placement or global route against that spread.

Not checked
===========

- The 57 ps between L14 and L15 was not traced to the joint-input setting;
  L16 shows a spread of the same size without it.
- K1 compared the router's timer with sign-off on release 1.1's layout and
  on L14; the agreement of the OpenROAD report was shown on L14 (K2), L15
  (F9a) and L16 (F9, G1) only.
- The router's own figures, which the timing ECO repairs against, still give
  no common-path credit on port paths. Its setup bounds stay at 120 and 45 ps
  (section Hold repair of the plan), which the closure replaces.
- The gap classes come from the worst path to each end; paths that share an
  end were not counted apart.
- The macros' timing views are typical only, so the macro-to-flop and
  flop-to-macro figures are estimates, as are power and IR drop.
