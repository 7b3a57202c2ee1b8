# iecc: inline-ECC carve-out translator

iecc sits between the SoC's LPDDR5 arbiter and the protocol engine of one x32
channel. It stores every 64-byte host granule in DRAM together with eight
SECDED check bytes, keeping 28 data granules and their check bytes in each
2 KiB row, and caches recently used check granules on chip so that
sequential reads fetch one check burst for every eight data bursts. The block
runs at 937.5 MHz (FUNC_HI) or 468.75 MHz (FUNC_LO) through an in-block
glitch-free clock mux, with AHB-Lite registers on hclk, and is laid out flat
in the ASAP7 kit with fifteen 1R1W register-file macros. Release 1.2 is a
metal-only patch of the layout of release 1.1, made on its spare cells, which
lets a write's second beat in without waiting for a write-buffer slot.

On main, release 1.2's change is folded into rtl/ and tb/ as plain source,
and release 1.2's patch stages and patch configuration are retired, since
their patches no longer apply to the folded source. Release 1.2 stays
buildable from its commit: `git checkout b3a30b5` (tag release-1.2), then
`make signoff`. The figures and picture below are those of release 1.2 and
its runs, until the layout of the folded source has been built and signed
off.

![iecc layout](doc/iecc_layout.png)

The picture shows the routed layout of release 1.1, which the patch of
release 1.2 keeps but for about 220 um of wire on M2 to M4, too little to see
at this scale: the fifteen register files (magenta) along the south edge
with their pin channels, the M5 and M6 power straps (orange), the signal
routing on M3 and M4 only (grey-blue), and the port buffers (green) in the
rows at the north and south pins. runs/iecc_layout_large.png is the same
picture at twice the width. The specification is the
Specification and Implementation Plan (doc/plan.rst), the port and register
behaviour the Interface specification (doc/interface.rst), the integrator's
notes the Integration Notes (doc/integration.rst), and the review findings
with their tests the Design Review (doc/design_review.rst).

## Targets and results

The figures below come from the whole sign-off run F8 of the run table
(iecc Runs, section Runs), made with `--record` and the configuration of the
release 1.2 patch on the patched layout that the files of commit 02be4e0 build (RTL of
release 1.1 frozen at bd5ab7d, with the patch of eco/), with the sign-off
command's extracted parasitics, unless a row names one of the project's own
checks, which ran on the same layout. Figures that touch the macros rest on
their typical-only timing and power views and are estimates.

| Target | Limit | Measured | Met |
|---|---|---|---|
| FUNC_HI setup at SS, 5% OCV, 32 ps uncertainty | 1066.667 ps | +51.6 ps | yes |
| FUNC_LO setup at SS, 64 ps uncertainty | 2133.333 ps | +365.0 ps | yes |
| hold in FUNC_HI and FUNC_LO at SS, TT and FF, 8 ps uncertainty | >= 10 ps for flat timing | +12.6 ps (FF) | yes |
| SCAN_SHIFT setup at 10 ns, 300 ps uncertainty | >= 0 | +642.2 ps | yes |
| SCAN_SHIFT hold | >= 10 ps for flat timing | +12.6 ps (FF) | yes |
| port budgets (upstream 45%, downstream 49.7% in / 40.3% out, AHB 1.1 ns) | from the mean clock arrival | sdc, slack and clocks checks pass | yes |
| ctl_clk insertion from ck_hi / ck_lo pin, SS (own check) | <= 350 ps | 333.7 / 331.6 ps | yes |
| port registers, SS (own check) | 320 +/- 25 ps | 321.2 to 327.2 / 319.2 to 325.1 ps | yes |
| ctl_clk skew, SS (own check) | <= 80 ps | 19.4 ps | yes |
| read return to corrected beat, check-cache hit | <= 6 cycles | 5, and 6 right after a miss | yes |
| sequential reads | >= 16 data beats per 18 | 16 | yes |
| rate switch: round trips, handshake | >= 10, <= 24 ck_lo cycles | 10, 10 | yes |
| ctl_clk phase and mux gate interlock during rate changes (own check, RTL of release 1.1) | >= 480 ps, no overlap | 533 ps, 0 overlaps | yes |
| write buffer with the downstream stopped | 64 writes | 64, also with a late second beat | yes |
| a write's second beat, no merge due (release 1.2) | taken in the cycle offered | taken in the cycle offered, 1 to 130 cycles late; merge waits within the bound | yes |
| us_req_ready output budget, SS | 480 ps (FUNC_HI), 960 ps (FUNC_LO) | +80.6 ps / +635.3 ps | yes |
| metal patch against release 1.1 (frozen check) | no cell added, moved, removed or resized; <= 17 nets | 0, 0, 0, 0; 17 nets | yes |
| masks that the patch changes (own mask check, GDS) | metal and via layers only | V1, M2, V2, M3, V3, M4 | yes |
| SLVT share of cells (own check, patched layout netlist) | <= 32% | 3.9% | yes |
| utilization (own floorplan check on the routed layout) | 53% | 53.0% | yes |
| die, 2.2:1, long edge north | <= 20,902 um2 | 214.436 x 97.470 um (20,901 um2) | yes |
| routing layers | M1 to M7 | signal routing M2 to M7, M1 rails | yes |
| static IR drop per rail at TT (estimate) | <= 2% | 0.68% VDD (4.8 mV), 0.32% VSS | yes |
| power with the workload's activity (estimate) | | 47.6 mW, 32.3 mW of it macros | |
| cells (estimate of about 50,000) | 150,000 ceiling | 35,004 synthesized (release 1.1), 34,865 in the patched RTL's synthesis, 42,033 placed | |
| spare cells (own floorplan check) | about 1% | 384 gates and 32 ties in 32 clusters | yes |
| router markers, shorts, opens | 0 | 0 | yes |
| ports with a buffer in the rows at the pin | every switching port | all 1,327; all but 2 within 20 um (count of run L12, run record Hold ECO, spare cells and port buffers) | yes |
| DRC (flow deck) and LVS | clean | clean | yes |
| hand-off views rebuilt equal to the committed ones | LEF, 9 Liberty, 3 SDC | 13 of 13 (LEF the same file as release 1.1's) | yes |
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

Release 1.2 is signed off with two configurations. signoff/iecc.toml judges
the layout of release 1.1, which make still builds from the frozen RTL and
scripts, and run F7 ended **SIGNOFF PASS** on it. signoff/iecc_eco.toml
judges the patched layout against the patched RTL (eco/rtl.patch), its
synthesis and a frozen table that holds ports, pins, outline, placement, base
layers, clock tree and V4 to M9 to release 1.1, and run F8 ended
**SIGNOFF PASS**: every check passed or had nothing to judge (antenna
rules, hardened blocks, faults, and the record, which it wrote), and
signoff/pending is empty. The project's own checks pass on the patched
layout: floorplan, scan and spare-cell targets with the eight patch gates in
the logic, the clock tree with its extracted parasitics, scan shift through
all 16 chains, the SLVT share, the mask check, the LEF abstract's pins
against the pin file, and the four-state check on the patched RTL; the
ctl_clk phase and interlock check runs on the RTL of release 1.1, whose clock
logic the patch does not touch.

The patch joins eight spare gates of two clusters, spare_u_req_in_0 and
spare_u_sched_0, routes its 17 nets on M2 to M4 with every other wire held,
and changes the masks V1, M2, V2, M3, V3 and M4 (run record Release 1.2:
Spare-Cell Metal Patch). The layout of release 1.1 keeps its 384 spare
gates, hold repaired on the extracted routed layout in every mode, and port
buffers at their pins (run record Hold ECO, spare cells and port buffers).
The LEF, Liberty and SDC views of release 1.2 are committed in views/ and
judged by the rebuilt check of the patch's configuration; those of release
1.1 stay in views/release_1_1/ and are judged by its configuration, and the
LEF is the same file for both.

Open: nothing in signoff/pending. The netlists (5 MB, 10 MB with physical
cells), SPEF (62 MB a corner) and GDS (62 MB) of the hand-off are built by
`make eco-views` under build/eco/ and not committed, because the repository
holds no netlist or layout data. The weaknesses below stay listed.

The RTL of release 1.1 was frozen at commit bd5ab7d, which lets the write
buffer take its 64th write; the reason and the runs are in the Specification
and Implementation Plan, section RTL freeze. The Murphi models pass
(`make model`).

## Release

Release 1.2 is commit b3a30b5 (tag release-1.2). Run R3 (run record Release
1.2) built it from a clean clone with `make signoff SIGNOFF_FLAGS=--release`
in 70 minutes and ended **SIGNOFF PASS** for both configurations under the
release bars, with the frozen check passing on the patch, the rebuilt check
passing on all 13 views of each configuration, every own check passing and
the record check of each configuration within its bounds of runs/signoff.csv.
Its layouts are the same files as those of runs F7 and F8, so the figures
above hold for the release. The commits after it change only text: the
README, the plan, the review table and the run records.

The release makes one functional change, in the metal layers of release 1.1
alone: a write's second beat waits only where every beat waits, in reset,
during a rate change, or for a read-modify-write merge into the write buffer
(Interface specification, section Request queue and write buffer). The eight
spare gates used are spare_u_req_in_0_nand2_0 and _inv_0, and
spare_u_sched_0_inv_1, _nor2_0, _nand2_0, _nand2_1, _xor2 and _ao22; the OR3
in front of the us_req_ready port buffer takes their output in place of
ready_q. A metal-only revision of release 1.1 remakes six masks: V1, M2, V2,
M3, V3 and M4. The figures of release 1.1 (run R2, commit 3f85f24, tag
release-1.1) and of release 1.2 (run F8) are given in the following table.

| Figure | Release 1.1 (R2) | Release 1.2 (F8) |
|---|---|---|
| hold FUNC_HI at FF / SS | +12.6 / +36.7 ps | +12.6 / +36.7 ps |
| hold FUNC_LO at FF / SS | +12.6 / +36.7 ps | +12.6 / +36.7 ps |
| hold SCAN_SHIFT at FF / SS | +12.6 / +36.7 ps | +12.6 / +36.7 ps |
| FUNC_HI setup at SS | +51.6 ps | +51.6 ps |
| FUNC_LO setup at SS | +365.0 ps | +365.0 ps |
| us_req_ready output slack at SS, FUNC_HI / FUNC_LO | +247.4 / +802.1 ps | +80.6 / +635.3 ps |
| us_req_ready hold slack at SS | +222.7 ps | +245.0 ps |
| cells added, moved, removed, resized | | 0, 0, 0, 0 |
| nets rerouted | | 17 (8 new, 7 joined, 2 tie nets) |
| wire length | 404,007 um | 404,224 um |
| vias | 463,456 | 463,575 |
| power (estimate) | 47.6 mW | 47.6 mW |
| late second beat, downstream stopped | waits until a slot is freed (not taken within 128 cycles, run B1) | taken in the cycle offered (run B2) |
| late second beat meeting a read-modify-write merge | waits until a slot is freed | at most two cycles per read-modify-write still to merge (8 cycles with four, run B2) |
| mutants caught | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| line and branch coverage | 99.5%, 98.9% | 99.5%, 98.9% |

Every figure is the sign-off run's, but for the bench runs B1 and B2. Release
1.1 stays buildable from its tag and from main, and release 1.0 from its tag.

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
- The RTL equivalence check rests on random simulation for 82 of 27,080
  compare points in the syndrome registers (both configurations of run R3); the netlist-to-netlist check is a
  full proof. The equivalence of the 64-write change to the former RTL was not
  proved, since it differs only after 64 writes of history; the bench shows
  the difference.
- The flow's timer gives no clock reconvergence pessimism credit on the
  ctl_clk paths, so its setup figures read 7 to 10 ps below sign-off's in
  FUNC_HI; its hold figures agree within 2 ps (run record Hold ECO, spare
  cells and port buffers).
- The scan_mode trunk to the far quarter buffer reaches 296 ps of slew at SS
  against the 320 ps limit (runs F6 and R3).
- The macros have typical views only, so timing through them, power and IR
  drop are estimates. ASAP7 has no sign-off DRC deck beyond the flow's and no
  antenna rules, and the sign-off deck ran on 44 of the die's 220 windows
  (runs F8 and R3).
- The Liberty views were checked for their pins and the order of their
  corners, and rebuilt equal, but not compared with flat timing at a top
  level.
- The bench cannot see a merge into the write buffer, so it holds a second
  beat's wait against every read-modify-write between its data read and its
  data write, which is looser than the specification's bound. A
  read-modify-write beat squashed in the decode stage holds the port for one
  cycle without a merge; no run showed one (runs B2 and F8). No case puts a
  reset between the beats of a late second beat.
- The sign-off frozen check counts the patch's VIA12 cuts, which land on the
  cells' M1 pins, as changes of M1 (run F8a), so M1 is left off its layer
  list; the project's GDS compare shows the M1 mask unchanged (runs F8 and
  R3).
- The patched RTL's own synthesis (run S5), which serves as the reference of
  the equivalence check, estimates -28.5 ps with ideal clocks before repair;
  the layout is not made from it, and the patched layout meets timing.

## Building and checking

The test command, which CI runs through `.ci/run`:

    make ci

`make ci` runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), synthesis and
the layout flow through global placement,
the equivalence check of the placed netlist against the RTL, the early
sign-off run on the placed database, and each of the project's own checks on
its bad input, which must fail. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner and the SLVT share check |
| `make place`, `make cts`, `make route`, `make timing-eco`, `make final` | the layout flow, one saved database per stage, to the GDS and picture |
| `make signoff` | the layout to GDS, the project's own checks and hand-off views, and the whole sign-off run; `SIGNOFF_FLAGS=--release` applies the release bars, `--record` renews runs/signoff.csv |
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
| rtl/ | SystemVerilog RTL, with release 1.2's change, one module per file, and rtl/models/ with the macro and cell models for simulation |
| tb/ | self-checking testbench, with release 1.2's checks, and its transaction-level reference model |
| model/ | Murphi models of the check-cache and read-modify-write protocol |
| constraints/ | SDC of FUNC_HI, FUNC_LO and SCAN_SHIFT |
| flow/ | layout scripts, one per stage, settings, pin file and the own checks |
| signoff/ | sign-off configuration, the specification's locked limits and the pending list |
| doc/ | specification, interface, integration notes and review table |
| runs/ | the table of runs and a record of each run that decided something |
| views/ | hand-off views of release 1.2 (LEF abstract, Liberty per mode and corner, SDC per mode), committed by `make views-commit` |
| tests/cases/ | inputs of the project's own checks, including the bad inputs that must fail |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
