# iecc: inline-ECC carve-out translator

**Release 2.0 (commit 8abf274, tag release-2.0): one layout signed off at
both speed grades, LPDDR5-7500 (ck_hi 937.5 MHz) and LPDDR5X-8533 (ck_hi
1066.667 MHz).** Both sign-off configurations end SIGNOFF PASS on the same
layout (runs F11 and G3), and again in the release run R4 from a clean clone
of the release commit, with `--release`.

iecc sits between the SoC's LPDDR5 arbiter and the protocol engine of one x32
channel. It stores every 64-byte host granule in DRAM together with eight
SECDED check bytes, keeping 28 data granules and their check bytes in each
2 KiB row, and caches recently used check granules on chip so that
sequential reads fetch one check burst for every eight data bursts. The block
runs on the faster PLL clock (FUNC_HI) or on the slower one at half its rate
(FUNC_LO) through an in-block glitch-free clock mux, with AHB-Lite registers
on hclk, and is laid out flat in the ASAP7 kit with fifteen 1R1W
register-file macros. The RTL and the function are those of release 1.2;
release 2.0 is a new layout of them, timed at the faster grade, on release
1.2's outline and pins.

![iecc layout](doc/iecc_layout.png)

The picture shows the release layout (run L21): the fifteen register files
(magenta) along the south edge with their pin channels, the M5 and M6 power
straps (orange), the signal routing (grey-blue), and the port buffers (green)
in the rows at the north and south pins. runs/iecc_layout_large.png is the
same picture at twice the width. The specification is the Specification and
Implementation Plan (doc/plan.rst), the port and register behaviour the
Interface specification (doc/interface.rst), the integrator's notes the
Integration Notes (doc/integration.rst), and the review findings with their
tests the Design Review (doc/design_review.rst).

## Targets and results

The figures below come from the whole sign-off runs F11 (base grade,
signoff/iecc.toml) and G3 (LPDDR5X-8533, signoff/iecc_8533.toml) of the run
table (iecc Runs, section Runs), made with `--record` on the layout of run
L21 that the files of commit b67eaef build, with the sign-off command's
extracted parasitics, unless a row names one of the project's own checks,
which ran on the same layout at each grade. Release 1.2's figures (run F7,
repeated by its release run R3) stand beside them. Figures that touch the
macros rest on their typical-only timing and power views and are estimates.

| Target | Limit, base / 8533 | 2.0 at base grade (F11) | 2.0 at LPDDR5X-8533 (G3) | Release 1.2, base grade (F7) | Met |
|---|---|---|---|---|---|
| FUNC_HI setup at SS, 5% OCV, 32 ps uncertainty | 1066.667 / 937.5 ps period | +137.2 ps | +57.6 ps | +51.6 ps | yes |
| FUNC_LO setup at SS, 64 ps uncertainty | 2133.333 / 1875 ps period | +445.6 ps | +345.6 ps | +365.0 ps | yes |
| SCAN_SHIFT setup at 10 ns, 300 ps uncertainty | >= 0 | +641.0 ps | +511.8 ps | +642.2 ps | yes |
| hold at FF, every mode, 8 ps uncertainty | >= 10 ps for flat timing | +13.5 ps | +13.5 ps | +12.6 ps | yes |
| port budgets (upstream 45%, downstream 49.7% in / 40.3% out, AHB 1.1 ns) | of the grade's period, from the mean clock arrival | sdc, clocks and slack checks pass | the same | pass | yes |
| crossing and asynchronous-port bounds | 1.0 / 0.9 ns | met | met | met | yes |
| ctl_clk insertion from ck_hi / ck_lo pin, SS (own check) | <= 350 ps | latest sink 309.3 / 309.9 ps | the same layout | 333.7 / 331.6 ps | yes |
| port registers, SS, FUNC_HI / FUNC_LO (own check) | 320 +/- 25 ps | 297.9 to 305.8 / 298.5 to 306.4 ps | the same layout | 321.2 to 327.2 / 319.1 to 325.1 ps | yes |
| ctl_clk skew, SS (own check) | <= 80 ps | 15.5 ps | the same layout | 19.4 ps | yes |
| ctl_clk phase and mux gate interlock during rate changes (own check) | >= 480 / 421.9 ps, no overlap | 533 ps, 0 overlaps | 469 ps, 0 overlaps | 533 ps | yes |
| read return to corrected beat, check-cache hit | <= 6 cycles | 5, and 6 right after a miss | the same | the same | yes |
| sequential reads | >= 16 data beats per 18 | 16 | 16 | 16 | yes |
| rate switch: round trips, handshake | >= 10, <= 24 ck_lo cycles | 10, 10 | 10, 10 | 10, 10 | yes |
| write buffer with the downstream stopped | 64 writes | 64, also with a late second beat | the same | the same | yes |
| a write's second beat, no merge due | taken in the cycle offered | taken in the cycle offered | the same | the same | yes |
| SLVT share of cells (own check) | <= 32% | 4.4% of the synthesized, 3.0% of the layout netlist | the same layout | 2.7%, 3.9% | yes |
| utilization (own floorplan check on the routed layout) | 53% | 53.3% | the same layout | 53.0% | yes |
| die, 2.2:1, long edge north | <= 20,902 um2 | 214.436 x 97.470 um (20,901 um2), LEF of release 1.2 | the same | the same | yes |
| routing layers | M1 to M7 | signal routing M2 to M7, M1 rails | the same | the same | yes |
| static IR drop at TT, VDD / VSS (estimate) | <= 2% | 0.68% (4.8 mV) / 0.30% | 0.77% (5.4 mV) / 0.34% | 0.68% / 0.32% | yes |
| power with the workload's activity (estimate) | | 47.6 mW, 32.3 mW of it macros | 53.9 mW, 36.6 mW of it macros | 47.6 mW | |
| cells (estimate of about 50,000) | 100,000 ceiling | 35,420 synthesized, 42,246 placed | the same | 34,865, 42,033 | |
| spare cells (own floorplan check) | about 1% | 384 gates and 32 ties in 32 clusters | the same | the same | yes |
| router markers, shorts, opens | 0 | 0 | 0 | 0 | yes |
| slew, capacitance, a buffer at each switching port | Liberty's and the SDC's | electrical check passes; worst slew 236.8 of 320 ps | passes | passes | yes |
| DRC (flow deck) and LVS | clean | clean | clean | clean | yes |
| hand-off views rebuilt equal to the committed ones | LEF, 18 Liberty, 6 SDC | 25 of 25 | 25 of 25 | 13 of 13 | yes |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | yes |
| line and branch coverage | 90% | 99.5% lines, 98.9% branches | 99.7%, 99.3% | 99.5%, 98.9% | yes |

The hold limit of 10 ps is the margin that the block keeps for flat timing at
the chip, where hold inside a block reads 4 to 6 ps worse; the sign-off limit
itself is 0. At LPDDR5X-8533 the worst FUNC_HI setup end is the read data of
a merge-buffer RAM into u_rpath's syndrome registers; at the base grade it is
the ds_cmd_ready input into u_wpath's skid register.

## Status

**Closed.** Release 2.0 signs off at both grades on one layout. The layout
is synthesized and laid out at the faster grade, which binds, and its timing
ECO ends with FUNC_HI at no less than 5% of the ck_hi period by its own
setup pass (run record LPDDR5X-8533 Closure). Run F11 ended **SIGNOFF PASS**
for signoff/iecc.toml (29 checks passed; the record check wrote the figures)
and run G3 **SIGNOFF PASS** for signoff/iecc_8533.toml (29 checks passed; the record check wrote the figures), and
signoff/pending is empty. The project's own checks pass on that layout at
both grades (`make own-checks`, and with `GRADE=8533`): floorplan, scan and
spare-cell targets, the clock tree with its extracted parasitics, scan shift
through all 16 chains, the SLVT share, the four-state check and the ctl_clk
phase and interlock check. The unit benches of tests/cases pass at both
grades (`make unit-benches-grades`). No RTL change was needed: the gap of the
groundwork (-100.2 ps over 339 ends at 8533, run G1) closed by class with
synthesis and layout at the grade's periods and the ECO's setup pass (gap
report K7: no end fails and none lies within 50 ps at 8533).

**Release run.** Run R4, `make signoff SIGNOFF_FLAGS=--release` in a clean
clone of commit 8abf274 (94 minutes, beside the CI run below), built the
same layout byte for byte (final DEF sha256 9ea5287c, that of F11 and G3)
and ended **SIGNOFF PASS** for signoff/iecc.toml (30 checks passed, the
record check among them, 19 of 19 figures within their bounds) and
**SIGNOFF PASS** for signoff/iecc_8533.toml (30 checks passed, the record check among them, 19 of 19 figures within their bounds). The commits after
8abf274 change only text: this README, the run records, and the figures of
the Integration Notes, which they bring up to the release runs.

**Open.** The netlists (5 MB, 10 MB with physical cells), SPEF (78 MB a
corner) and GDS (62 MB) of the hand-off are built by `make views` under
build/iecc/ and not committed, because the repository holds no netlist or
layout data. The Murphi models, whose protocol is unchanged, passed when last
run (`make model`) and were not run again here. The weaknesses below stay.

## Release

Release 2.0 is commit 8abf274 (tag release-2.0). Release 1.2 is commit
b3a30b5 (tag release-1.2); release 1.1 is 3f85f24 (tag release-1.1) and
release 1.0 is 5e77ce8 (tag release-1.0). Each earlier release was built
from a clean clone of its commit with `make signoff` in its release run (R1,
R2 and R3; not repeated here), and their figures are in the run records
Release 1.0, Release 1.1 and Release 1.2. Release 2.0 keeps release 1.2's
function, ports, outline, pins and LEF; the integrator's changes are the
faster grade's clocks, its SDC views and its port budgets in ps (Integration
Notes, section Integration at LPDDR5X-8533).

## Known weaknesses

- The port registers see ctl_clk 297.9 to 305.8 ps after the PLL pin at SS,
  2.9 ps inside the lower edge of the 320 +/- 25 ps band. The tree stage
  aims at 320 ps on placement parasitics (312 ps there), and the extracted
  tree of this layout reads about 11 ps faster, where that of the groundwork
  read the same.
- The router's setup repair gives slack above its margin away for area and
  slower thresholds in a finishing pass that it keeps or takes back on small
  changes of its input (run K5), so the slack before the timing ECO still
  moves by 10 ps or more between near-equal runs. The final FUNC_HI slack at
  8533 rests on the ECO's setup pass and moved by 0.6 ps between two such
  runs (L21, L23); the base grade, at which nothing aims, moved by 16 ps.
- A whole-word write waits until no read or write pins its check-cache entry,
  which is stricter than blocking per granule and slows mixed traffic on one
  check granule. Each stall of us_rsp_ready costs a replay of five cycles.
- Mutants that no port-level test can see survive: the mux interlock (both
  gates open for about one ck_hi cycle while the ports are blocked; the
  project's clock-phase check catches it, the sign-off bench may not reach
  inside the design), extra reads of the byte-enable RAM (power only, twice)
  and the reset value of one next-slot register bit, which is reloaded before
  any write can be taken.
- The RTL equivalence check rests on random simulation for 84 of 27,080
  compare points in the syndrome registers (runs F11 and G3); the
  netlist-to-netlist check is a full proof.
- The router's timer, which the flow's repairs and the ECO's setup pass use,
  gives no common-path credit where a port's delay counts from a register's
  clock pin, so it reads port paths up to 11 ps low; the flow's final figures
  come from OpenROAD and equal sign-off's.
- The macros have typical views only, so timing through them, power and IR
  drop are estimates. ASAP7 has no sign-off DRC deck beyond the flow's and no
  antenna rules, and the sign-off deck ran on 44 of the die's 220 windows
  (runs F11 and G3).
- The Liberty views were checked for their pins and the order of their
  corners, and rebuilt equal, but not compared with flat timing at a top
  level. The views of the two grades differ only in their names and in the
  minimum_period of some clock pins, by under 0.001 ps.
- The bench cannot see a merge into the write buffer, so it holds a second
  beat's wait against every read-modify-write between its data read and its
  data write, which is looser than the specification's bound. A
  read-modify-write beat squashed in the decode stage holds the port for one
  cycle without a merge; no run showed one. No case puts a reset between the
  beats of a late second beat.
- The bench counts its figures in cycles, so they are the same at both
  grades; a slow rate-change handshake only prints a figure, which the goals
  check judges, and no bench failure.
- The datapath smoke test among the unit benches races between its
  processes (ready signals set and read on the same edge), so it passes in
  Verilator and fails in the project's simulator; it prints its failure
  without a failing exit status, so the make target judges it by its pass
  line. It never requests a rate change. The mapper and register-file unit
  benches are zero-delay RTL runs and cannot show a grade difference, and the
  register-file bench checks three rows of the large file.

## Building and checking

The test command, which CI runs through `.ci/run`:

    make ci

`.ci/run` passed on a clean clone of commit 8abf274 with an empty HOME in
36 minutes, beside the release run; the commits after it change only text.
`make ci` runs the sign-off command's function checks (lock, design, bench,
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
| rtl/ | SystemVerilog RTL, with release 1.2's change, one module per file, and rtl/models/ with the macro and cell models for simulation |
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
