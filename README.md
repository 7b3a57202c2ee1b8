# iecc: inline-ECC carve-out translator

**Release 2.2 (commit 66697da, tag release-2.2): release 2.1's RTL, function,
outline and pins at both speed grades, LPDDR5-7500 (ck_hi 937.5 MHz) and
LPDDR5X-8533 (ck_hi 1066.667 MHz), laid out again with every register timed in
SCAN_SHIFT at sign-off.** The SCAN_SHIFT constraints of release 2.1 left the
registers behind the clock gates untimed in shift, and they now hold the
scan flops' SE pins instead of scan_en. The scan chains are ordered by clock gate
and by leaf, hold repair uses the kit's delay cells, and the hold buffers fell
from 4,975 to 2,288. The spare flops are clocked from ungated leaves. Both
sign-off configurations end SIGNOFF PASS on one layout (runs F13 and G5), and
again in the release run R6 from a clean clone of the release commit, with
`--release`.

iecc sits between the SoC's LPDDR5 arbiter and the protocol engine of one x32
channel. It stores every 64-byte host granule in DRAM together with eight
SECDED check bytes, keeping 28 data granules and their check bytes in each
2 KiB row, and caches recently used check granules on chip so that
sequential reads fetch one check burst for every eight data bursts. The block
runs on the faster PLL clock (FUNC_HI) or on the slower one at half its rate
(FUNC_LO) through an in-block glitch-free clock mux, with AHB-Lite registers
on hclk, and is laid out flat in the ASAP7 kit with fifteen 1R1W
register-file macros. Release 2.1 keeps the function of release 1.2 cycle for
cycle and puts 6,990 of its 8,081 registers behind 207 register clock gates.
Release 2.2 keeps all of this.

![iecc layout](doc/iecc_layout.png)

The picture shows the release layout (run L32): the fifteen register files
(magenta) along the south edge with their pin channels, the M5 and M6 power
straps (orange), the signal routing (grey-blue), and the port buffers (green)
in the rows at the north and south pins. runs/iecc_layout_large.png is the
same picture at twice the width. The specification is the Specification and
Implementation Plan (doc/plan.rst), the port and register behaviour the
Interface specification (doc/interface.rst), the integrator's notes the
Integration Notes (doc/integration.rst), and the review findings with their
tests the Design Review (doc/design_review.rst). The run record Shift
Timing and Scan Order (runs/shift_timing_scan_order.rst) gives the changes of
release 2.2 with their figures before and after, and the run record Power
Recovery (runs/power_recovery.rst) those of release 2.1.

## Targets and results

The figures below come from the whole sign-off runs F13 (base grade,
signoff/iecc.toml) and G5 (LPDDR5X-8533, signoff/iecc_8533.toml) of the run
table (iecc Runs, section Runs), made with `--record` on the layout of run
L32, which the files of the release commit 66697da build, with the sign-off
command's extracted parasitics, unless a row names one of the project's own
checks, which ran on the same layout at each grade. Release 2.1's figures
(runs F12 and G4, repeated by its release run R5) stand beside them. Figures
that touch the macros rest on their typical-only timing and power views and
are estimates.

| Target | Limit, base / 8533 | 2.2 at base grade (F13) | 2.2 at LPDDR5X-8533 (G5) | Release 2.1, base / 8533 (F12 / G4) | Met |
|---|---|---|---|---|---|
| every register timed in SCAN_SHIFT (check_setup, run K12) | no unconstrained endpoint or unclocked register pin | 0 and 0 | 0 and 0 | 10,581 unconstrained endpoints, 32 unclocked pins | yes |
| hold buffers (make hold-classes, run K13) | at most 2,655 (release 2.0's) | 2,288 (114 on shift hops) | the same layout | 4,975 (1,215 on shift hops) | yes |
| block power, workload (estimate) | no higher than 2.1's at each grade | 38.87 mW, 32.34 mW of it macros | 44.02 mW, 36.62 mW of it macros | 38.97 / 44.13 mW | yes |
| power outside the macros, workload (estimate) | | 6.53 mW | 7.40 mW | 6.63 / 7.50 mW | |
| FUNC_HI setup at SS, 5% OCV, 32 ps uncertainty | 5% of 1066.667 / 937.5 ps | +173.3 ps | +63.8 ps | +165.3 / +60.3 ps | yes |
| FUNC_LO setup at SS, 64 ps uncertainty | 2133.333 / 1875 ps period | +410.8 ps | +310.8 ps | +439.3 / +347.5 ps | yes |
| SCAN_SHIFT setup at 10 ns, 300 ps uncertainty | >= 0 | +644.1 ps | +514.9 ps | +644.0 / +514.9 ps, ungated registers only | yes |
| hold at FF, every mode, 8 ps uncertainty | >= 10 ps for flat timing | +14.4 ps | +14.4 ps | +14.0 ps, ungated registers only in SCAN_SHIFT | yes |
| port budgets (upstream 45%, downstream 49.7% in / 40.3% out, AHB 1.1 ns) | of the grade's period, from the mean clock arrival | sdc, clocks and slack checks pass | the same | pass | yes |
| crossing and asynchronous-port bounds | 1.0 / 0.9 ns | met | met | met | yes |
| ctl_clk insertion from ck_hi / ck_lo pin, SS (own check) | <= 350 ps | latest sink 334.2 / 335.8 ps | the same layout | 329.6 / 328.3 ps | yes |
| port registers, SS, FUNC_HI / FUNC_LO (own check, extracted) | mean 320 +/- 5 ps, each in 305 to 335 ps | mean 319.4 / 321.0 ps, 312.1 to 328.4 / 313.7 to 330.0 ps | the same layout | mean 320.8 / 319.5 ps, 313.9 to 326.1 ps | yes |
| ctl_clk skew, SS (own check) | <= 80 ps | 22.8 ps | the same layout | 23.0 ps | yes |
| ctl_clk phase and mux gate interlock during rate changes (own check) | >= 480 / 421.9 ps, no overlap | 533 ps, 0 overlaps | 469 ps, 0 overlaps | the same | yes |
| read return to corrected beat, check-cache hit | <= 6 cycles | 5, and 6 right after a miss | the same | the same | yes |
| sequential reads | >= 16 data beats per 18 | 16 | 16 | 16 | yes |
| rate switch: round trips, handshake | >= 10, <= 24 ck_lo cycles | 10, 10 | 10, 10 | 10, 10 | yes |
| write buffer with the downstream stopped | 64 writes in the buffer, 64 or 65 accepted | 64 in the buffer, also with a late second beat | the same | the same | yes |
| a write's second beat, no merge due | taken in the cycle offered | taken in the cycle offered | the same | the same | yes |
| SLVT share of cells (own check) | <= 32% | 3.8% | the same | 3.8% | yes |
| utilization (own floorplan check on the routed layout) | 53% +/- 3 | 50.5% | the same layout | 51.9% | yes |
| die, 2.2:1, long edge north | <= 20,902 um2 | 214.436 x 97.470 um (20,901 um2), LEF of release 2.1 unchanged | the same | the same | yes |
| routing layers | M1 to M7 | signal routing M2 to M7, M1 rails | the same | the same | yes |
| static IR drop at TT, VDD / VSS (estimate) | <= 2% | 0.68% (4.8 mV) | 0.77% (5.4 mV) | 0.68% / 0.77% (VDD) | yes |
| cells (estimate of about 50,000) | 100,000 ceiling | 30,146 synthesized, 36,315 placed | the same | 30,146 / 39,032 | |
| register clock gates | | 207 gates, 6,990 of 8,081 registers behind them | the same | the same | |
| spare cells (own floorplan check) | about 1%; spare flops within 30 um of an ungated ctl_clk leaf or clocked from one | 384 gates and 32 ties in 32 clusters; each spare flop clocked from one of 78 ungated ctl_clk leaves | the same | each spare flop within 39.8 um of one of 61 ungated leaves, clock tied | yes |
| router markers, shorts, opens | 0 | 0 | 0 | 0 | yes |
| slew, capacitance, a buffer at each switching port | Liberty's and the SDC's | electrical check passes; worst slew 270.7 of 320 ps, at a hold delay cell | passes | passes | yes |
| DRC (flow deck) and LVS | clean | clean | clean | clean | yes |
| hand-off views rebuilt equal to the committed ones | LEF, 18 Liberty, 6 SDC | 25 of 25 | 25 of 25 | 25 of 25 in R5 | yes |
| Liberty views against flat timing (make views-flat-check, run K15) | within 0.2 ps (setup, hold) and 2.3 ps (clock to output) | 2 of 18 views pass; worst optimistic 0.50 ps (hold), 0.63 ps (setup) | the same | 0 of 18; 1.81 ps optimistic, 14.21 ps pessimistic | no |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 | yes |
| line and branch coverage | 90% | 99.4% lines, 98.7% branches | 99.7%, 99.2% | the same | yes |

The hold limit of 10 ps is the margin that the block keeps for flat timing at
the chip, where hold inside a block reads 4 to 6 ps worse; the sign-off limit
itself is 0. The hold buffers of release 2.0 numbered 2,655, and release 2.1's
gating removed the load multiplexers in front of the port registers, so the
ports now need more hold delay of their own (run record Shift Timing and Scan
Order, section Hold buffers).

## Status

**Closed.** Release 2.2 signs off at both grades on one layout. Run F13
ended **SIGNOFF PASS** for signoff/iecc.toml (29 checks passed; the record
check wrote the figures) and run G5 **SIGNOFF PASS** for
signoff/iecc_8533.toml (29 checks passed; the record check wrote the
figures), and signoff/pending is empty. Sign-off now times every register in
SCAN_SHIFT: the constraints hold the SE pins of the 8,052 scan flops that
scan_en reaches and leave the clock gates' test enables free, and every final
timing report runs check_setup and fails on an unconstrained endpoint or an
unclocked register pin (`make shift-timing-case` puts scan_en back at its
port and fails with 10,581 unconstrained endpoints). The scan chains are
ordered by clock gate and by leaf, and the hold buffers fell to 2,288, under
release 2.0's 2,655. Every spare flop is clocked from an ungated ctl_clk leaf.
The project's own checks pass on the layout of L32 at both grades (`make
own-checks`, and with `GRADE=8533`): floorplan, scan and spare-cell targets,
the clock tree with its extracted parasitics and the centred port registers,
scan shift through all 16 chains with every gate open, the SLVT share, the
four-state check and the ctl_clk phase and interlock check. The release run
R6 ran them again at the base grade, which `make signoff` does, and they
passed with the same figures (SLVT 3.82%, shortest ctl_clk phase 0.533 ns).
The Murphi models of the check-cache protocol, whose protocol is unchanged,
passed again on the files of commit f751ccd (`make model`: 2,165,736 and
870,639 states, no error, in 79 s and 170 s on four threads), and each of
their eight faulted copies failed as it must (`make model-faults`).

**Release run.** Run R6, `make signoff SIGNOFF_FLAGS=--release` in a clean
clone of commit 66697da (139 minutes, 20 of them beside a CI run), built the
same layout byte for byte (final DEF sha256 8839caa7, that of L32, F13 and
G5) and ended **SIGNOFF PASS** for signoff/iecc.toml (30 checks passed, the
record check among them, 19 of 19 figures within their bounds) and
**SIGNOFF PASS** for signoff/iecc_8533.toml (30 checks passed, the record
check among them, 19 of 19 figures within their bounds), with F13's and G5's
figures.

**Open.** The Liberty views still fail the project's comparison with flat
timing (`make views-flat-check`, run K15) on 16 of 18 views. Two causes were
found and removed (the router timed inputs on one net as switching together,
and the clock mux's held test inputs had slow edges that the sign-off timer
merges into the clock). What remains, up to 0.50 ps on hold arcs and 0.63 ps
on SCAN_SHIFT setup arcs, lies in the delay calculation of the router's timer
against the sign-off timer, which no setting of the router was found to
remove; views written by the sign-off timer's kind, OpenSTA, lost most of
their arcs (run K16). The Integration Notes give the margin that the top must add at
each group of ports (section Views against flat timing). Their clock-to-output
arcs carry no on-chip-variation derate, so the top must derate the iecc cell
like its own cells. The netlists, SPEF and GDS of the hand-off are built by
`make views` under build/iecc/ and not committed, because the repository holds
no netlist or layout data. The weaknesses below stay.

## Release

Release 2.2 is commit 66697da (tag release-2.2). The commits after it
change text only, but for 988d820, which compiles the clock-phase check's
model at -O0 and changes no result. Release 2.1 is commit
7e6bdd9 (tag release-2.1), release 2.0 8abf274 (tag release-2.0), release 1.2
b3a30b5 (tag release-1.2), release 1.1 3f85f24 (tag release-1.1) and release
1.0 5e77ce8 (tag release-1.0). Each earlier release was built from a clean
clone of its commit with `make signoff` in its release run (R1 to R5; not
repeated here), and their figures are in their run records. Release 2.2
keeps release 2.1's RTL, function, ports, outline, pins, pin file and LEF.
The integrator sees nothing change at the ports. The scan_shift SDC view
comes from the committed constraints and gives scan_en the tester's input
delay, the Liberty views carry the new layout's figures, scan_clk reaches the
SCAN_SHIFT port registers 31.7 ps later through its buffer beside the clock
mux, and the spare flops are clocked (Integration Notes, section Release 2.2).

## Known weaknesses

- A stuck-open register clock gate is invisible to the locked bench in most
  banks of the read path and the check cache, which are read only while a
  valid flag is set, and at u_regs's mirror, snapshot and cfg_quiet gates,
  whose early load would break the crossing handshake only in silicon (run
  B6). Their correctness rests on the reading of the RTL and the lockstep
  runs C1 and C2. The covering enables of info_q and tag_q keep their load
  multiplexers, and a mutant of info_q's kept condition survives at a cost
  in power alone.
- Most hold buffers now sit on port paths (1,338) and on the macros' inputs,
  because release 2.1's gating removed the load multiplexers in front of the
  port registers. The HB delay cells that hold repair now uses drive weakly:
  the worst slew at SS is at one of them (270.7 of 320 ps, F13).
- The flow's repair stages also time the capture paths on scan_clk, which no
  sign-off mode times, and their hold buffers stand on some functional paths
  (7 cells and 426.5 ps on the path from u_clk_ctrl's reset synchronizer to
  u_regs/cfg_quiet_q[0], 49.6 ps of FUNC_HI setup slack at 8533 before the
  timing ECO).
- The spare flops are clocked, so their clock pins draw power that no logic
  uses (0.036 mW at the base grade, F13).
- The merge buffer writes every returning data beat and reads about one in
  seven back; holding the write back to the beats that wait would save an
  estimated 3 mW but needs its read-after-write order proved again, and was
  not done (run record Power Recovery, section Other levers).
- The router's setup repair gives slack above its margin away in a finishing
  pass that it keeps or takes back on small changes of its input (run K5), so
  the slack before the timing ECO moves between near-equal runs; the final
  FUNC_HI slack at 8533 rests on the ECO's setup pass, and the base grade,
  at which nothing aims, moves more.
- A whole-word write waits until no read or write pins its check-cache entry,
  which is stricter than blocking per granule and slows mixed traffic on one
  check granule. Each stall of us_rsp_ready costs a replay of five cycles.
- Mutants that no port-level test can see survive: the mux interlock (both
  gates open for about one ck_hi cycle while the ports are blocked; the
  project's clock-phase check catches it), extra reads of the byte-enable
  RAM (power only), the reset value of one next-slot register bit, and the
  age gate of one check-cache set with its touch inverted (LRU order only).
- The RTL equivalence check rests in part on random simulation of compare
  points in the syndrome registers; the netlist-to-netlist check is a full
  proof.
- The router's timer, which the flow's repairs and the ECO's setup pass use,
  gives no common-path credit where a port's delay counts from a register's
  clock pin, so it reads port paths up to 11 ps low; the flow's final figures
  come from OpenROAD and equal sign-off's.
- The macros have typical views only, so timing through them, power and IR
  drop are estimates. ASAP7 has no sign-off DRC deck beyond the flow's and no
  antenna rules, and the sign-off deck runs on a part of the die's windows.
- The bench sees neither a merge into the write buffer nor a replay in the
  return path. It allows a second beat two cycles of wait for every
  read-modify-write between its data read and its data write, which is looser
  than the specification's bound where merges are done, and allows nothing
  for the cycle that a replay adds. No case puts a reset between the beats of
  a late second beat.
- The bench counts its figures in cycles, so they are the same at both
  grades. The smoke test never requests a rate change, and the mapper and
  register-file unit benches are zero-delay RTL runs that cannot show a
  grade difference.

## Building and checking

The test command, which CI runs through `.ci/run`:

    make ci

`.ci/run` passed on a clean clone of commit 988d820 with an empty HOME in
1,115 s (18.6 minutes), alone on the machine. On commit e3d1722 it had
passed in 1,445 s: the clock-phase check's model, whose bench becomes one
C++ file of about 13 MB, took 21 to 24 minutes to compile at Verilator's
-Os, and commit 988d820 builds it at -O0 (86 s, the same phases and
verdicts). Release 2.1's CI took 622 s on commit 7e6bdd9.
`make ci` runs three lanes side by side within 14 cores and prints each
job's verdict and time: the sign-off command's function checks (lock, design, bench,
coverage, mutants), the lock, design and bench checks at the LPDDR5X-8533
clocks, the unit benches at both grades and their failing case, synthesis
and the layout flow through global placement, the equivalence check of the
placed netlist against the RTL, the early sign-off run on the placed
database, and each of the project's own checks on its bad input at both
grades, which must fail. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner and the grade of FLOW_GRADE, and the SLVT share check |
| `make place`, `make cts`, `make route`, `make timing-eco`, `make final` | the layout flow, one saved database per stage, to the GDS, the picture and the final timing of each mode and corner at both grades (build/iecc/final/timing.txt) |
| `make signoff` | the layout to GDS, the project's own checks and hand-off views, and the whole sign-off run of the base grade (signoff/iecc.toml) and of LPDDR5X-8533 (signoff/iecc_8533.toml) on the same layout; `SIGNOFF_FLAGS=--release` applies the release bars, `--record` renews runs/signoff.csv |
| `make gap-report` | the ends of the final layout that fail or lie within 50 ps (setup) or 20 ps (hold) at LPDDR5X-8533, by class, on the parasitics of the last 8533 sign-off run |
| `make views` | hand-off views: GDS, LEF (checked against the pin file), netlists, SPEF per corner, and Liberty per mode and corner and SDC per mode at each grade |
| `make views-commit` | copies the built LEF, Liberty and SDC views into views/ |
| `make views-flat-check` | compares each of the 18 Liberty views with flat timing of the hand-off netlist and SPEF in its mode and corner; `make views-flat-check-case` must fail on a view with one arc raised |
| `make hold-classes` | the hold buffers of the final layout by the class of their path |
| `make shift-timing-case` | the final SCAN_SHIFT timing report with scan_en held at its port, which must fail on unconstrained endpoints |
| `make power-breakdown` | the sign-off power of both configurations by kind and by unit, from the last `make signoff` |
| `make layout-picture` | the README's picture and the larger one in runs/ |
| `make own-checks` | SLVT share, floorplan, clock tree, scan shift, four-state and clock-phase checks; `GRADE=8533` runs them at the faster grade |
| `make unit-benches` | the unit benches of tests/cases/periph and tests/cases/datapath at GRADE; `make unit-benches-grades` runs both grades |
| `make model` | the Murphi models of the check-cache protocol (outside CI; needs the rumur package) |

Synthesis and the layout are timed at FLOW_GRADE (8533 by default, since it
binds). The constraints take IECC_GRADE (7500 or 8533; the base grade if
unset), the bench +period_ns and +ck_lo_period_ns, and the own checks and
unit benches GRADE (the base grade if unset). `build/` is a link to a folder
outside the checkout on the development machine and a plain folder in CI. A
stage runs again only when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. Synthesis, the router, the simulator and the
equivalence checker are named, with their versions and the step that each
runs, in tools/README.rst; every file that names them is under tools/. The
other tools are OpenROAD (extraction, final timing reports, pictures, own
timing checks), KLayout (GDS merge), Verilator and Rumur (Debian package
`rumur`, for `make model`).

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, with release 1.2's change and the register clock gates of release 2.1, one module per file, and rtl/models/ with the macro and cell models for simulation |
| tb/ | self-checking testbench and its transaction-level reference model, locked as the specification's |
| model/ | Murphi models of the check-cache and read-modify-write protocol |
| constraints/ | SDC of FUNC_HI, FUNC_LO and SCAN_SHIFT, with the periods and bounds of both speed grades |
| flow/ | layout scripts, one per stage, settings, pin file and the own checks |
| signoff/ | sign-off configurations of the base grade and of LPDDR5X-8533 with their shared part, the specification's locked limits of both and the pending list |
| doc/ | specification, interface, integration notes and review table |
| runs/ | the table of runs and a record of each run that decided something |
| views/ | hand-off views of the release layout (LEF abstract, Liberty per mode and corner, SDC per mode, each at both grades), committed by `make views-commit` |
| design.json, design_8533.json | design files of the base grade and of LPDDR5X-8533: sources, clocks and the twelve bench runs |
| tests/cases/ | unit benches and the inputs of the project's own checks, including the bad inputs that must fail |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
