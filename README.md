# iecc: inline-ECC carve-out translator

iecc sits between the SoC's LPDDR5 arbiter and the protocol engine of one x32
channel. It stores every 64-byte host granule in DRAM together with eight
SECDED check bytes, keeping 28 data granules and their check bytes in each
2 KiB row, and caches recently used check granules on chip so that
sequential reads fetch one check burst for every eight data bursts. The block
runs at 937.5 MHz (FUNC_HI) or 468.75 MHz (FUNC_LO) through an in-block
glitch-free clock mux, with AHB-Lite registers on hclk, and is laid out flat
in the ASAP7 kit with fifteen 1R1W register-file macros.

![iecc layout](doc/iecc_layout.png)

The picture shows the routed layout: the fifteen register files (magenta)
along the south edge with their pin channels, the M5 and M6 power straps
(orange), the signal routing on M3 and M4 only (grey-blue), and the port
buffers (green) in the rows at the north and south pins. runs/iecc_layout_large.png
is the same picture at twice the width. The specification is the
Specification and Implementation Plan (doc/plan.rst), the port and register
behaviour the Interface specification (doc/interface.rst), the integrator's
notes the Integration Notes (doc/integration.rst), and the review findings
with their tests the Design Review (doc/design_review.rst).

## Targets and results

The figures below come from the whole sign-off run F6 of the run table
(runs/README.rst), made with `--record` on the layout that the files of commit
700d8b1 build (RTL frozen at bd5ab7d), with the sign-off command's extracted
parasitics, unless a row names one of the project's own checks, which ran on
the same layout. Figures that touch the macros rest on their typical-only
timing and power views and are estimates.

| Target | Limit | Measured | Met |
|---|---|---|---|
| FUNC_HI setup at SS, 5% OCV, 32 ps uncertainty | 1066.667 ps | +51.6 ps | yes |
| FUNC_LO setup at SS, 64 ps uncertainty | 2133.333 ps | +365.0 ps | yes |
| hold in FUNC_HI and FUNC_LO at SS, TT and FF, 8 ps uncertainty | >= 10 ps for flat timing | +12.6 ps (FF) | yes |
| SCAN_SHIFT setup at 10 ns, 300 ps uncertainty | >= 0 | +642.2 ps | yes |
| SCAN_SHIFT hold | >= 10 ps for flat timing | +12.6 ps (FF) | yes |
| port budgets (upstream 45%, downstream 49.7% in / 40.3% out, AHB 1.1 ns) | from the mean clock arrival | sdc, slack and clocks checks pass | yes |
| ctl_clk insertion from ck_hi / ck_lo pin, SS (own check) | <= 350 ps | 333.7 / 331.6 ps | yes |
| port registers, SS (own check) | 320 +/- 25 ps | 321.2 to 327.2 / 319.1 to 325.1 ps | yes |
| ctl_clk skew, SS (own check) | <= 80 ps | 19.4 ps | yes |
| read return to corrected beat, check-cache hit | <= 6 cycles | 5, and 6 right after a miss | yes |
| sequential reads | >= 16 data beats per 18 | 16 | yes |
| rate switch: round trips, handshake | >= 10, <= 24 ck_lo cycles | 10, 10 | yes |
| ctl_clk phase and mux gate interlock during rate changes (own check, RTL) | >= 480 ps, no overlap | 533 ps, 0 overlaps | yes |
| write buffer with the downstream stopped | 64 writes | 64, also with a late second beat | yes |
| SLVT share of cells (own check, synthesis S4) | <= 32% | 1.9% | yes |
| utilization (own floorplan check on the routed layout) | 53% | 53.0% | yes |
| die, 2.2:1, long edge north | <= 20,902 um2 | 214.436 x 97.470 um (20,901 um2) | yes |
| routing layers | M1 to M7 | signal routing M2 to M7, M1 rails | yes |
| static IR drop per rail at TT (estimate) | <= 2% | 0.68% VDD (4.8 mV), 0.32% VSS | yes |
| power with the workload's activity (estimate) | | 47.6 mW, 32.3 mW of it macros | |
| cells (estimate of about 50,000) | 150,000 ceiling | 35,004 synthesized, 42,033 placed | |
| spare cells (own floorplan check) | about 1% | 384 gates and 32 ties in 32 clusters | yes |
| router markers, shorts, opens | 0 | 0 | yes |
| ports with a buffer in the rows at the pin | every switching port | all 1,327; all but 2 within 20 um (count of run L12, runs/hold_eco_spares.rst) | yes |
| DRC (flow deck) and LVS | clean | clean | yes |
| hand-off views rebuilt equal to the committed ones | LEF, 9 Liberty, 3 SDC | 13 of 13 | yes |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | yes |
| line and branch coverage | 90% | 99.5% lines, 98.9% branches | yes |

The hold limit of 10 ps is the margin that the block keeps for flat timing at
the chip, where hold inside a block reads 4 to 6 ps worse; the sign-off limit
itself is 0. The worst hold end of all three modes is a write-data pin of a
register file, u_wbuf/u_data_ram_0/u_macro/wdata_in[54] from
u_req_in/in_data_q[54] at FF, where the register file's 50 ps hold time sets
the margin. The timing ECO repaired it to 14 ps on its own extraction of the
unfilled layout, which sign-off's extraction of the filled layout reads 1.7 ps
lower. The worst FUNC_HI setup path is the flop-to-flop path
u_rpath/log1_id_q[2] to u_rpath/log2_granule_q[25], with no hold buffer on it.

## Status

Run F6 ended **SIGNOFF PASS**: every check passed or had nothing to judge
(antenna rules, frozen items, hardened blocks, faults, and the record, which
it wrote), and signoff/pending is empty. The project's own checks pass on the
same layout: floorplan, scan and spare-cell targets on the routed database,
the clock tree with its extracted parasitics, scan shift through all 16
chains, the LEF abstract's pins against the pin file, and, on the RTL, the
four-state and ctl_clk phase and interlock checks.

Hold is repaired a third time on the extracted routed layout, in FUNC_HI,
FUNC_LO and SCAN_SHIFT, by a timing ECO stage, which also takes hold delay
off the worst FUNC_HI setup paths and puts it on the branches that need it.
The layout carries 384 spare gates for metal-only changes, and every port
buffer stands in the rows at its pin, all but two within 20 um of it. The LEF, Liberty and SDC views are committed in
views/ and judged by the sign-off command's rebuilt check. The runs that led
there are recorded in runs/hold_eco_spares.rst.

Open: nothing in signoff/pending. The netlists (5 MB, 10 MB with physical
cells), SPEF (62 MB a corner) and GDS (62 MB) of the hand-off are built by
`make views` under build/iecc/views/ and not committed, because the
repository holds no netlist or layout data. The weaknesses below stay
listed.

The RTL was frozen again at commit bd5ab7d, which lets the write buffer take
its 64th write; the reason and the runs are in the Specification and
Implementation Plan, section RTL freeze. The Murphi models pass (`make model`).

## Release

Release 1.1 is commit 3f85f24 (tag release-1.1). Run R2
(runs/release_1_1.rst) built it from a clean clone with
`make signoff SIGNOFF_FLAGS=--release` in 31 minutes and ended
**SIGNOFF PASS** under the release bars, with the rebuilt check passing on all
13 committed views, every own check passing and the record check within its
bounds of runs/signoff.csv. Its layout is the same file as that of run F6, so
the figures above hold for the release. The commits after it change only
text: the README, the plan, the tool notes and the run records.

The release keeps the RTL of release 1.0 and rebuilds the layout from
placement on: hold is repaired on the
extracted routed layout to keep at least 10 ps in every mode, the hold delay
comes off the worst setup paths, 384 spare gates are placed, the port buffers
stand at their pins, and the hand-off views are committed. The testbench run
wbuf_fill now also sends the 64th write's second beat late, and the random
runs draw gaps between the beats of a write. The figures of release 1.0 (run
R1, commit 5e77ce8, tag release-1.0) and of run F6 are given in the following
table.

| Figure | Release 1.0 (R1) | Release 1.1 (F6) |
|---|---|---|
| hold FUNC_HI at FF / SS | +4.1 / +27.4 ps | +12.6 / +36.7 ps |
| hold FUNC_LO at FF / SS | +4.1 / +27.4 ps | +12.6 / +36.7 ps |
| hold SCAN_SHIFT at FF / SS | +3.4 / +27.4 ps | +12.6 / +36.7 ps |
| FUNC_HI setup at SS | +49.3 ps | +51.6 ps |
| FUNC_LO setup at SS | +400.0 ps | +365.0 ps |
| hold buffers | 2,832 | 2,797 |
| hold delay on the worst FUNC_HI setup path | 5 buffers, 172.8 ps | none |
| placed cells | 41,725 | 42,033 |
| spare cells | none | 384 gates and 32 ties |
| port buffers 20 um or more from their pin (counted for runs/hold_eco_spares.rst) | 495 | 2 (scan outputs, 21 um) |
| utilization (own floorplan check) | 53.0% | 53.0% |
| cell area | 6,238.3 um2 | 6,249.8 um2 |
| power (estimate) | 47.7 mW | 47.6 mW |
| wire length | 396,096 um | 404,007 um |
| mutants caught | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| committed hand-off views | none | LEF, 9 Liberty, 3 SDC |

The hold buffer counts and hold delays are the flow's (run H1 on the routed
database of release 1.0, run L12 for release 1.1), and the utilization is the
own floorplan check's; every other figure is the sign-off run's. Release 1.0
stays buildable from its tag.

## Known weaknesses

- A whole-word write waits until no read or write pins its check-cache entry,
  which is stricter than blocking per granule and slows mixed traffic on one
  check granule. Each stall of us_rsp_ready costs a replay of five cycles.
- When the 64th write's second beat comes later than the cycle after its
  first, it waits until a write-buffer slot is freed, as the Interface
  specification now states. A stricter reading, that the beat is taken at
  once because its slot is already held, fails on the RTL; the wbuf_fill run
  checks the stated behaviour.
- Mutants that no port-level test can see survive: the mux interlock (both
  gates open for about one ck_hi cycle while the ports are blocked; the
  project's clock-phase check catches it, the sign-off bench may not reach
  inside the design), extra reads of the byte-enable RAM (power only, twice)
  and the reset value of one next-slot register bit, which is reloaded before
  any write can be taken.
- The RTL equivalence check rests on random simulation for 82 of 27,080
  compare points in the syndrome registers; the netlist-to-netlist check is a
  full proof. The equivalence of the 64-write change to the former RTL was not
  proved, since it differs only after 64 writes of history; the bench shows
  the difference.
- The flow's timer gives no clock reconvergence pessimism credit on the
  ctl_clk paths, so its setup figures read 7 to 10 ps below sign-off's in
  FUNC_HI; its hold figures agree within 2 ps (runs/hold_eco_spares.rst).
- The scan_mode trunk to the far quarter buffer reaches 296 ps of slew at SS
  against the 320 ps limit.
- The macros have typical views only, so timing through them, power and IR
  drop are estimates. ASAP7 has no sign-off DRC deck beyond the flow's and no
  antenna rules, and the sign-off deck ran on 44 of the die's 220 windows.
- The Liberty views were checked for their pins and the order of their
  corners, and rebuilt equal, but not compared with flat timing at a top
  level. The metal-only patch procedure for the spare cells has not been
  carried out.

## Building and checking

The test command, which CI runs through `.ci/run`:

    make ci

`make ci` runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), synthesis and the layout flow through global placement,
the equivalence check of the placed netlist against the RTL, the early
sign-off run on the placed database, and each of the project's own checks on
its bad input, which must fail. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner and the SLVT share check |
| `make place`, `make cts`, `make route`, `make timing-eco`, `make final` | the layout flow, one saved database per stage, to the GDS and picture |
| `make signoff` | the layout to GDS, the project's own checks, the hand-off views and the whole sign-off run; `SIGNOFF_FLAGS=--release` applies the release bars, `--record` renews runs/signoff.csv |
| `make views` | hand-off views: GDS, LEF (checked against the pin file), Liberty per mode and corner, netlists, SPEF per corner, SDC per mode |
| `make views-commit` | copies the built LEF, Liberty and SDC views into views/ |
| `make layout-picture` | the README's picture and the larger one in runs/ |
| `make own-checks` | SLVT share, floorplan, clock tree, scan shift, four-state and clock-phase checks |
| `make model` | the Murphi models of the check-cache protocol (outside CI; needs the rumur package) |

`build/` is a link to a folder outside the checkout on the development
machine and a plain folder in CI. A stage runs again only when the content of
its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. Synthesis, the router, the simulator and the
equivalence checker are named, with their versions and the step that each
runs, in tools/README.rst; every file that names them is under tools/. The
other tools are OpenROAD (pictures, own timing checks), KLayout (GDS merge),
Verilator and Rumur (Debian package `rumur`, for `make model`).

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and rtl/models/ with the macro and cell models for simulation |
| tb/ | self-checking testbench and its transaction-level reference model |
| model/ | Murphi models of the check-cache and read-modify-write protocol |
| constraints/ | SDC of FUNC_HI, FUNC_LO and SCAN_SHIFT |
| flow/ | layout scripts, one per stage, settings, pin file and the own checks |
| signoff/ | sign-off configuration, the specification's locked limits and the pending list |
| doc/ | specification, interface, integration notes and review table |
| runs/ | the table of runs and a record of each run that decided something |
| views/ | hand-off views generated by `make views`: LEF abstract, Liberty per mode and corner, SDC per mode |
| tests/cases/ | inputs of the project's own checks, including the bad inputs that must fail |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
