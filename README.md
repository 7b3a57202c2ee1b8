# iecc: inline-ECC carve-out translator

**Release 2.1 (commit 7e6bdd9, tag release-2.1): release 2.0's function,
outline and pins at both speed grades, LPDDR5-7500 (ck_hi 937.5 MHz) and
LPDDR5X-8533 (ck_hi 1066.667 MHz), with the register banks behind clock
gates.** Power outside the macros fell by 57% at both grades, and the block
takes 39.0 mW at the base grade and 44.1 mW at 8533, against 47.6 and
53.9 mW in release 2.0. Both sign-off configurations end SIGNOFF PASS on one
layout (runs F12 and G4), and again in the release run R5 from a clean clone
of the release commit, with `--release`.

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

![iecc layout](doc/iecc_layout.png)

The picture shows the release layout (run L27): the fifteen register files
(magenta) along the south edge with their pin channels, the M5 and M6 power
straps (orange), the signal routing (grey-blue), and the port buffers (green)
in the rows at the north and south pins. runs/iecc_layout_large.png is the
same picture at twice the width. The specification is the Specification and
Implementation Plan (doc/plan.rst), the port and register behaviour the
Interface specification (doc/interface.rst), the integrator's notes the
Integration Notes (doc/integration.rst), and the review findings with their
tests the Design Review (doc/design_review.rst). The run record Power
Recovery (runs/power_recovery.rst) gives the power before and after by kind
and unit.

## Targets and results

The figures below come from the whole sign-off runs F12 (base grade,
signoff/iecc.toml) and G4 (LPDDR5X-8533, signoff/iecc_8533.toml) of the run
table (iecc Runs, section Runs), made with `--record` on the layout of run
L27, which the files of the release commit 7e6bdd9 build, with the sign-off
command's extracted parasitics, unless a row names one of the project's own checks,
which ran on the same layout at each grade. Release 2.0's figures (runs F11
and G3, repeated by its release run R4) stand beside them. Figures that
touch the macros rest on their typical-only timing and power views and are
estimates.

| Target | Limit, base / 8533 | 2.1 at base grade (F12) | 2.1 at LPDDR5X-8533 (G4) | Release 2.0, base / 8533 (F11 / G3) | Met |
|---|---|---|---|---|---|
| power outside the macros at 8533, workload (estimate) | at least 30% below 2.0's 17.31 mW | 6.63 mW (-56.6% against 15.26) | 7.50 mW (-56.7% against 17.31) | 15.26 / 17.31 mW | yes |
| block power, workload (estimate) | below 2.0's at each grade | 38.97 mW, 32.34 mW of it macros | 44.1 mW, 36.63 mW of it macros | 47.60 / 53.94 mW | yes |
| FUNC_HI setup at SS, 5% OCV, 32 ps uncertainty | 1066.667 / 937.5 ps period | +165.3 ps | +60.3 ps | +137.2 / +57.6 ps | yes |
| FUNC_LO setup at SS, 64 ps uncertainty | 2133.333 / 1875 ps period | +439.3 ps | +347.5 ps | +445.6 / +345.6 ps | yes |
| SCAN_SHIFT setup at 10 ns, 300 ps uncertainty | >= 0 | +644.0 ps | +514.9 ps | +641.0 / +511.8 ps | yes |
| hold at FF, every mode, 8 ps uncertainty | >= 10 ps for flat timing | +14.1 ps (FUNC), +14.0 ps (SCAN_SHIFT) | +14.1 ps (FUNC), +14.0 ps (SCAN_SHIFT) | +13.5 ps | yes |
| port budgets (upstream 45%, downstream 49.7% in / 40.3% out, AHB 1.1 ns) | of the grade's period, from the mean clock arrival | sdc, clocks and slack checks pass | the same | pass | yes |
| crossing and asynchronous-port bounds | 1.0 / 0.9 ns | met | met | met | yes |
| ctl_clk insertion from ck_hi / ck_lo pin, SS (own check) | <= 350 ps | latest sink 329.6 / 328.3 ps | the same layout | 309.3 / 309.9 ps | yes |
| port registers, SS, FUNC_HI / FUNC_LO (own check, extracted) | mean 320 +/- 5 ps, each in 305 to 335 ps | mean 320.8 / 319.5 ps, 315.2 to 326.1 / 313.9 to 324.8 ps | the same layout | mean 300.9 / 301.6 ps, from 297.9 ps | yes |
| ctl_clk skew, SS (own check) | <= 80 ps | 23.0 ps | the same layout | 15.5 ps | yes |
| ctl_clk phase and mux gate interlock during rate changes (own check) | >= 480 / 421.9 ps, no overlap | 533 ps, 0 overlaps | 469 ps, 0 overlaps | the same | yes |
| read return to corrected beat, check-cache hit | <= 6 cycles | 5, and 6 right after a miss | the same | the same | yes |
| sequential reads | >= 16 data beats per 18 | 16 | 16 | 16 | yes |
| rate switch: round trips, handshake | >= 10, <= 24 ck_lo cycles | 10, 10 | 10, 10 | 10, 10 | yes |
| write buffer with the downstream stopped | 64 writes | 64, also with a late second beat | the same | the same | yes |
| a write's second beat, no merge due | taken in the cycle offered | taken in the cycle offered | the same | the same | yes |
| SLVT share of cells (own check) | <= 32% | 3.8% of the synthesized netlist | the same | 4.4% | yes |
| utilization (own floorplan check on the routed layout) | 53% +/- 3 | 51.9% | the same layout | 53.3% | yes |
| die, 2.2:1, long edge north | <= 20,902 um2 | 214.436 x 97.470 um (20,901 um2), LEF of release 2.0 unchanged | the same | the same | yes |
| routing layers | M1 to M7 | signal routing M2 to M7, M1 rails | the same | the same | yes |
| static IR drop at TT, VDD / VSS (estimate) | <= 2% | 0.68% (4.8 mV) / 0.30% | 0.77% (5.4 mV) / 0.34% | 0.68% / 0.77% (VDD) | yes |
| cells (estimate of about 50,000) | 100,000 ceiling | 30,146 synthesized, 39,032 placed | the same | 35,420 / 42,246 | |
| register clock gates | | 207 gates, 6,990 of 8,081 registers behind them | the same | none | |
| spare cells (own floorplan check) | about 1% | 384 gates and 32 ties in 32 clusters; every spare flop within 39.8 um of one of 61 ungated ctl_clk leaves (limit 40 um) | the same | the same | yes |
| router markers, shorts, opens | 0 | 0 | 0 | 0 | yes |
| slew, capacitance, a buffer at each switching port | Liberty's and the SDC's | electrical check passes; worst slew 224.8 of 320 ps | passes | passes | yes |
| DRC (flow deck) and LVS | clean | clean | clean | clean | yes |
| hand-off views rebuilt equal to the committed ones | LEF, 18 Liberty, 6 SDC | 25 of 25 in the release run R5 (F12 and G4 ran before L27's views were committed, so theirs compared release 2.0's views) | 25 of 25 in R5 | 25 of 25 | yes |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 | 28 of 30, 18 of 20 | yes |
| line and branch coverage | 90% | 99.4% lines, 98.7% branches | 99.7%, 99.2% | 99.5%, 98.9% | yes |

The hold limit of 10 ps is the margin that the block keeps for flat timing at
the chip, where hold inside a block reads 4 to 6 ps worse; the sign-off limit
itself is 0. At the base grade the worst FUNC_HI setup end is us_rsp_ready
into u_rpath's issue pointer; at LPDDR5X-8533 it is u_rpath's issue pointer into the read enable of a check-cache data RAM's clock gate.

## Status

**Closed.** Release 2.1 signs off at both grades on one layout. Run F12
ended **SIGNOFF PASS** for signoff/iecc.toml (29 checks passed; the record
check wrote the figures) and run G4 **SIGNOFF PASS** for
signoff/iecc_8533.toml (29 checks passed; the record check wrote the figures), and signoff/pending is empty. The
project's own checks pass on that layout at both grades (`make own-checks`,
and with `GRADE=8533`): floorplan, scan and spare-cell targets with each
spare flop's ungated ctl_clk leaf, the clock tree with its extracted
parasitics and the centred port registers, scan shift through all 16 chains
with every gate open, the SLVT share, the four-state check and the ctl_clk
phase and interlock check. The unit benches pass at both grades
(`make unit-benches-grades`), the datapath smoke test in the project's
simulator. The RTL of each unit was read against the specification, release
2.0's code and the locked bench, and run in lockstep beside release 2.0's
unit (runs C1 and C2), with no difference found (Design Review, cases C-1
to C-7).

**Release run.** Run R5, `make signoff SIGNOFF_FLAGS=--release` in a clean
clone of commit 7e6bdd9 (68 minutes, beside the CI run below), built the same
layout byte for byte (final DEF sha256 b4441974, that of F12 and G4) and
ended **SIGNOFF PASS** for signoff/iecc.toml (30 checks passed, the record
check among them, 19 of 19 figures within their bounds) and **SIGNOFF PASS**
for signoff/iecc_8533.toml (30 checks passed, the record check among them,
19 of 19 figures within their bounds). Commit 7e6bdd9 is the release commit
9550978 with the floorplan check's utilization band judged on the routed
layout, which CI's placement stage needed; a first release run on 9550978
was stopped for it. The commits after 7e6bdd9 change only text: this README,
the run records and the Design Review.

**Open.** The Liberty views fail the project's comparison with flat timing
(`make views-flat-check`, run K11): their clock-to-output arcs carry no
on-chip-variation derate, so the top must derate the iecc cell like its own
cells, and the AHB-Lite input hold arcs read up to about 2 ps optimistic at
SS (Integration Notes, section Views against flat timing). The netlists,
SPEF and GDS of the hand-off are built by `make views` under build/iecc/ and
not committed, because the repository holds no netlist or layout data. The
Murphi models, whose protocol is unchanged, passed when last run
(`make model`) and were not run again here. The weaknesses below stay.

## Release

Release 2.1 is commit 7e6bdd9 (tag release-2.1). Release 2.0 is commit
8abf274 (tag release-2.0), release 1.2 b3a30b5 (tag release-1.2), release 1.1
3f85f24 (tag release-1.1) and release 1.0 5e77ce8 (tag release-1.0). Each
earlier release was built from a clean clone of its commit with
`make signoff` in its release run (R1 to R4; not repeated here), and their
figures are in their run records. Release 2.1 keeps release 2.0's function,
ports, outline, pins, pin file and LEF. The integrator sees nothing change at
the ports; the Liberty views carry the new layout's figures, the scan_shift
views time the gated registers (the SDC holds scan_en at the scan flops' SE
pins, and the Liberty view has setup and hold arcs on scan_en), and the power
figures change (Integration Notes).

## Known weaknesses

- A stuck-open register clock gate is invisible to the locked bench in most
  banks of the read path and the check cache, which are read only while a
  valid flag is set, and at u_regs's mirror, snapshot and cfg_quiet gates,
  whose early load would break the crossing handshake only in silicon (run
  B6). Their correctness rests on the reading of the RTL and the lockstep
  runs C1 and C2. The covering enables of info_q and tag_q keep their load
  multiplexers, and a mutant of info_q's kept condition survives at a cost
  in power alone.
- Only 61 ctl_clk leaves are ungated, so the farthest spare flop
  (spare_u_rpath_8_flop) lies 39.8 um from one, 0.2 um inside the floorplan
  check's own reach of 40 um; a patch on it needs that much clock wire.
- The hold buffers grew from 2,655 to 4,975, mostly on scan paths into SI
  pins between flops on gated and ungated leaves (0.34 mW at the base grade).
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
- The bench cannot see a merge into the write buffer, so it holds a second
  beat's wait against every read-modify-write between its data read and its
  data write, which is looser than the specification's bound. No case puts a
  reset between the beats of a late second beat.
- The bench counts its figures in cycles, so they are the same at both
  grades. The smoke test never requests a rate change, and the mapper and
  register-file unit benches are zero-delay RTL runs that cannot show a
  grade difference.

## Building and checking

The test command, which CI runs through `.ci/run`:

    make ci

`.ci/run` passed on a clean clone of commit 7e6bdd9 with an empty HOME in 622 s (10.4 minutes), beside the release run, where
release 2.0 took 36 minutes, and on the text-only commits after it in 788 s.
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
