# iecc: inline-ECC carve-out translator

iecc sits between the SoC's LPDDR5 arbiter and the protocol engine of one x32
channel. It stores every 64-byte host granule in DRAM together with eight
SECDED check bytes, keeping 28 data granules and their check bytes in each
2 KiB row, and caches recently used check granules on chip so that
sequential reads fetch one check burst for every eight data bursts. The block
runs at 937.5 MHz (FUNC_HI) or 468.75 MHz (FUNC_LO) through an in-block
glitch-free clock mux, with AHB-Lite registers on hclk, and is laid out flat
in the ASAP7 kit with fifteen 1R1W register-file macros. A faster speed
grade for LPDDR5X-8533 (1066.667 and 533.333 MHz) is being brought to the
same layout: its constraints, bench, own checks and sign-off configuration
are in place, and its timing gap is measured.

Main holds release 1.2's function as plain source: the change that release
1.2 made as a metal patch is folded into rtl/ and tb/, and the layout is
built from it afresh. Release 1.2 stays buildable from its commit:
`git checkout b3a30b5` (tag release-1.2), then `make signoff`.

![iecc layout](doc/iecc_layout.png)

The picture shows the routed layout built from the folded source (run L16):
the fifteen register files (magenta) along the south edge with their pin
channels, the M5 and M6 power straps (orange), the signal routing on M3 and
M4 (grey-blue), and the port buffers (green) in the rows at the north and
south pins. runs/iecc_layout_large.png is the same picture at twice the
width. The specification is the Specification and Implementation Plan
(doc/plan.rst), the port and register behaviour the Interface specification
(doc/interface.rst), the integrator's notes the Integration Notes
(doc/integration.rst), and the review findings with their tests the Design
Review (doc/design_review.rst).

## Targets and results

The figures below come from the whole sign-off runs F9 (base grade,
signoff/iecc.toml) and G1 (LPDDR5X-8533, signoff/iecc_8533.toml) of the run
table (iecc Runs, section Runs), made with `--record` on the layout of run
L16 that the files of commit 542b450 build, with the sign-off command's
extracted parasitics, unless a row names one of the project's own checks,
which ran on the same layout at each grade. The commits after 542b450 change
make targets, own checks, records and text, none of which sign-off reads;
runs F10 and G2 (section Status) built the layout again from commit eac783c
and gave the same figures; every commit after eac783c changes only text and
the run records. Figures that touch the macros rest on their typical-only
timing and power views and are estimates.

| Target | Limit, base / 8533 | Base grade (F9) | LPDDR5X-8533 (G1) | Met |
|---|---|---|---|---|
| FUNC_HI setup at SS, 5% OCV, 32 ps uncertainty | 1066.667 / 937.5 ps period | +29.0 ps | -100.2 ps, 339 ends | base yes, 8533 **open** |
| FUNC_LO setup at SS, 64 ps uncertainty | 2133.333 / 1875 ps period | +402.1 ps | +302.1 ps | yes |
| SCAN_SHIFT setup at 10 ns, 300 ps uncertainty | >= 0 | +643.7 ps | +514.5 ps | yes |
| hold at FF, FUNC_HI and FUNC_LO / SCAN_SHIFT, 8 ps uncertainty | >= 10 ps for flat timing | +13.6 / +14.1 ps | +13.6 / +14.1 ps | yes |
| port budgets (upstream 45%, downstream 49.7% in / 40.3% out, AHB 1.1 ns) | of the grade's period, from the mean clock arrival | sdc, clocks and slack checks pass | sdc and clocks checks pass; slack open in FUNC_HI | base yes, 8533 open |
| crossing and asynchronous-port bounds | 1.0 / 0.9 ns | met | met | yes |
| ctl_clk insertion from ck_hi / ck_lo pin, SS (own check) | <= 350 ps | 329.5 / 326.6 ps | the same | yes |
| port registers, SS, FUNC_HI / FUNC_LO (own check) | 320 +/- 25 ps | 315.2 to 321.8 / 312.4 to 319.0 ps | the same | yes |
| ctl_clk skew, SS (own check) | <= 80 ps | 18.0 ps | the same | yes |
| ctl_clk phase and mux gate interlock during rate changes (own check) | >= 480 / 421.9 ps, no overlap | 533 ps, 0 overlaps | 469 ps, 0 overlaps | yes |
| read return to corrected beat, check-cache hit | <= 6 cycles | 5, and 6 right after a miss | the same | yes |
| sequential reads | >= 16 data beats per 18 | 16 | 16 | yes |
| rate switch: round trips, handshake | >= 10, <= 24 ck_lo cycles | 10, 10 | 10, 10 | yes |
| write buffer with the downstream stopped | 64 writes | 64, also with a late second beat | the same | yes |
| a write's second beat, no merge due | taken in the cycle offered | taken in the cycle offered | the same | yes |
| us_req_ready output budget, FUNC_HI at SS | 480 / 421.9 ps | +183.6 ps (run K4) | +112.5 ps | yes |
| SLVT share of cells (own check, layout netlist) | <= 32% | 2.2% | the same layout | yes |
| utilization (own floorplan check on the routed layout) | 53% | 53.3% | the same layout | yes |
| die, 2.2:1, long edge north | <= 20,902 um2 | 214.436 x 97.470 um (20,901 um2) | the same | yes |
| routing layers | M1 to M7 | signal routing M2 to M7, M1 rails | the same | yes |
| static IR drop on VDD at TT (estimate) | <= 2% | 0.68% (4.8 mV) | 0.77% (5.4 mV) | yes |
| power with the workload's activity (estimate) | | 47.7 mW, 32.3 mW of it macros | 54.0 mW | |
| cells (estimate of about 50,000) | 100,000 ceiling | 34,865 synthesized, 42,378 placed | the same | |
| spare cells (own floorplan check) | about 1% | 384 gates and 32 ties in 32 clusters | the same | yes |
| router markers, shorts, opens | 0 | 0 | 0 | yes |
| slew, capacitance, a buffer at each switching port | Liberty's and the SDC's | electrical check passes; worst slew 277.1 of 320 ps | passes | yes |
| DRC (flow deck) and LVS | clean | clean | clean | yes |
| hand-off views rebuilt equal to the committed ones | LEF, 9 Liberty, 3 SDC | 13 of 13 (LEF the same file as release 1.2's) | 13 of 13 | yes |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | yes |
| line and branch coverage | 90% | 99.5% lines, 98.9% branches | 99.7%, 99.3% | yes |

The hold limit of 10 ps is the margin that the block keeps for flat timing at
the chip, where hold inside a block reads 4 to 6 ps worse; the sign-off limit
itself is 0. The worst FUNC_HI setup path at the base grade ends at the read
address of a check-cache data RAM, u_ccache/u_data_ram_2, from u_rpath's
allocation registers, and the same path is the worst at LPDDR5X-8533.

## Status

**Base grade: signed off.** Run F9 ended **SIGNOFF PASS** for signoff/iecc.toml
on the layout built from the folded source: every check passed or had
nothing to judge (antenna rules, hardened blocks, faults, the frozen list,
and the record, which it wrote). The project's own checks pass on that
layout at both grades (`make own-checks`, and with `GRADE=8533`): floorplan,
scan and spare-cell targets, the clock tree with its extracted parasitics,
scan shift through all 16 chains, the SLVT share, the four-state check and
the ctl_clk phase and interlock check.

**LPDDR5X-8533: open.** Run G1 judged the same layout with
signoff/iecc_8533.toml and failed one item, FUNC_HI setup at SS, by 100.2 ps
over 339 of 17,955 ends (8,863 ps in all); every other check passed, among
them the bench at the 8533 clocks, the clocks, electrical and sdc checks at
the grade's budgets and 0.9 ns bounds, and power and IR with the scaled macro
power. The miss stands in signoff/pending with its figure, so that this
configuration ends SIGNOFF OPEN. Runs F10 and G2, `make signoff` in a clean
clone of commit eac783c (67 minutes), rebuilt the same layout byte for byte
(DEF sha256 89536d9b) and ended **SIGNOFF PASS** for signoff/iecc.toml (30
checks passed, the record check among them) and **SIGNOFF OPEN** for
signoff/iecc_8533.toml (29 passed, slack open with the same figures). The gap record (run record LPDDR5X-8533
Groundwork, section Gap at LPDDR5X-8533) sorts the failing ends: 160 at the
check cache's RAM read addresses (-100.2 ps worst), 149 between units (-78.1
ps), 18 from a RAM's read data (-53.3 ps) and 12 within one unit, most of
them in the mapper (-92.1 ps); no input or output port fails, no failing path carries
a hold buffer, and FUNC_LO, SCAN_SHIFT and hold meet. The paths that the
review expected to bind keep +69.8 ps (ds_rsp_valid to r1_data_q), +60.9 ps
(upstream inputs to in_data_q) and +138.0 ps (merge_due to us_req_ready).
Closure follows as its own job, with the bench locked as this landing leaves
it.

The flow's final timing now equals sign-off's: OpenROAD extracts each routed
layout as sign-off does and reports each mode and corner in a session of its
own (`make final` writes build/iecc/final/timing.txt), and on the layouts of
runs L14 (run K2) and L16 (run F9) each mode and corner agreed with sign-off
within 0.1 ps. The flow's timer did credit the common clock path between registers; the gap of
7 to 10 ps came from its extraction (15% more capacitance), from its timing
of joint gate inputs, and, on port paths, from the missing common-path credit
where a port's delay counts from a register's clock pin, which the router
cannot give (run record LPDDR5X-8533 Groundwork, section Flow timing against
sign-off).

Open: the LPDDR5X-8533 setup miss above, in signoff/pending. The netlists
(5 MB, 10 MB with physical cells), SPEF (80 MB a corner) and GDS (63 MB) of
the hand-off are built by `make views` under build/iecc/ and not committed,
because the repository holds no netlist or layout data. The Murphi models,
whose protocol is unchanged, passed when last run (`make model`) and were not
run again here.

## Release

Release 1.2 is commit b3a30b5 (tag release-1.2); release 1.1 is 3f85f24
(tag release-1.1) and release 1.0 is 5e77ce8 (tag release-1.0). Each was
built from a clean clone of its commit with `make signoff` in its release run
(R1, R2 and R3; not repeated here), and their figures are in the run records
Release 1.0, Release 1.1 and Release 1.2. Release 1.2 made one
functional change, in the metal layers of release 1.1 alone: a write's
second beat waits only where every beat waits, in reset, during a rate
change, or for a read-modify-write merge into the write buffer (Interface
specification, section Request queue and write buffer). Main has the same
function with a new layout and is not a release: its figures above are those
of runs F9 and G1.

## Known weaknesses

- A whole-word write waits until no read or write pins its check-cache entry,
  which is stricter than blocking per granule and slows mixed traffic on one
  check granule. Each stall of us_rsp_ready costs a replay of five cycles.
- Mutants that no port-level test can see survive: the mux interlock (both
  gates open for about one ck_hi cycle while the ports are blocked; the
  project's clock-phase check catches it, the sign-off bench may not reach
  inside the design), extra reads of the byte-enable RAM (power only, twice)
  and the reset value of one next-slot register bit, which is reloaded before
  any write can be taken.
- The RTL equivalence check rests on random simulation for 81 of 27,080
  compare points in the syndrome registers (runs F9 and G1); the
  netlist-to-netlist check is a full proof. The equivalence of the 64-write
  change to the former RTL was not proved, since it differs only after 64
  writes of history; the bench shows the difference.
- The router's timer, which the flow's repairs use, gives no common-path
  credit where a port's delay counts from a register's clock pin, so it
  reads port paths up to 11 ps low; the flow's final figures come from
  OpenROAD and equal sign-off's (runs K2 and F9). The timing ECO's setup
  bounds stay fixed at 120 and 45 ps.
- The router's results spread widely between near-equal runs: the layout of
  run L16 met FUNC_HI by 73 ps less than that of L15, which differed only by
  two buffers on the scan_mode trunk, so a single run says little about a
  setting (run record LPDDR5X-8533 Groundwork).
- The macros have typical views only, so timing through them, power and IR
  drop are estimates. ASAP7 has no sign-off DRC deck beyond the flow's and no
  antenna rules, and the sign-off deck ran on 44 of the die's 220 windows
  (runs F9 and G1).
- The Liberty views were checked for their pins and the order of their
  corners, and rebuilt equal, but not compared with flat timing at a top
  level.
- The bench cannot see a merge into the write buffer, so it holds a second
  beat's wait against every read-modify-write between its data read and its
  data write, which is looser than the specification's bound. A
  read-modify-write beat squashed in the decode stage holds the port for one
  cycle without a merge; no run showed one (runs B2, F9 and G1). No case
  puts a reset between the beats of a late second beat.
- The Liberty views are those of the base grade; views at LPDDR5X-8533 are
  not made before its closure.
- The unit benches in tests/cases/periph and tests/cases/datapath, which no
  make target runs, still hold the base grade's periods.
- The bench counts its figures in cycles, so they are the same at both
  grades; a slow rate-change handshake only prints a figure, which the goals
  check judges, and no bench failure.

## Building and checking

The test command, which CI runs through `.ci/run`:

    make ci

`.ci/run` passed on a clean clone of commit 7bc0b48 with an empty HOME in
27 minutes, beside a sign-off run; the commits after it change only text.
`make ci` runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the bench check at the LPDDR5X-8533 clocks, synthesis
and the layout flow through global placement, the equivalence check of the
placed netlist against the RTL, the early sign-off run on the placed
database, and each of the project's own checks on its bad input at both
grades, which must fail. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner and the SLVT share check |
| `make place`, `make cts`, `make route`, `make timing-eco`, `make final` | the layout flow, one saved database per stage, to the GDS, the picture and the final timing of each mode and corner |
| `make signoff` | the layout to GDS, the project's own checks and hand-off views, and the whole sign-off run of the base grade (signoff/iecc.toml) and of LPDDR5X-8533 (signoff/iecc_8533.toml) on the same layout; `SIGNOFF_FLAGS=--release` applies the release bars, `--record` renews runs/signoff.csv |
| `make gap-report` | the ends of the final layout that fail or lie within 50 ps (setup) or 20 ps (hold) at LPDDR5X-8533, by class, on the parasitics of the last 8533 sign-off run |
| `make views` | hand-off views: GDS, LEF (checked against the pin file), Liberty per mode and corner, netlists, SPEF per corner, SDC per mode |
| `make views-commit` | copies the built LEF, Liberty and SDC views into views/ |
| `make layout-picture` | the README's picture and the larger one in runs/ |
| `make own-checks` | SLVT share, floorplan, clock tree, scan shift, four-state and clock-phase checks; `GRADE=8533` runs them at the faster grade |
| `make model` | the Murphi models of the check-cache protocol (outside CI; needs the rumur package) |

The speed grade is chosen by IECC_GRADE (7500 or 8533) for the constraints,
by +period_ns and +ck_lo_period_ns for the bench, and by GRADE for the own
checks; the base grade is the default everywhere. `build/` is a link to a
folder outside the checkout on the development machine and a plain folder in
CI. A stage runs again only when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. Synthesis, the router, the simulator and the
equivalence checker are named, with their versions and the step that each
runs, in tools/README.rst; every file that names them is under tools/. The
other tools are OpenROAD (extraction, final timing reports, pictures, own
timing checks), KLayout (GDS merge),
Verilator and Rumur (Debian package `rumur`, for `make model`).

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, with release 1.2's change, one module per file, and rtl/models/ with the macro and cell models for simulation |
| tb/ | self-checking testbench, with release 1.2's checks, and its transaction-level reference model |
| model/ | Murphi models of the check-cache and read-modify-write protocol |
| constraints/ | SDC of FUNC_HI, FUNC_LO and SCAN_SHIFT, with the periods and bounds of both speed grades |
| flow/ | layout scripts, one per stage, settings, pin file and the own checks |
| signoff/ | sign-off configurations of the base grade and of LPDDR5X-8533 with their shared part, the specification's locked limits of both and the pending list |
| doc/ | specification, interface, integration notes and review table |
| runs/ | the table of runs and a record of each run that decided something |
| views/ | hand-off views of the layout of main at the base grade (LEF abstract, Liberty per mode and corner, SDC per mode), committed by `make views-commit` |
| design.json, design_8533.json | design files of the base grade and of LPDDR5X-8533: sources, clocks and the twelve bench runs |
| tests/cases/ | inputs of the project's own checks, including the bad inputs that must fail |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
