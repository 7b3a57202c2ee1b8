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

The picture shows the routed layout without its fill and M7: the fifteen
register files along the south edge with their pin channels, the M5 and M6
power straps, and the routing up to M6. The specification is doc/plan.rst, the
port and register behaviour doc/interface.rst, the integrator's notes
doc/integration.rst, and the review findings with their tests
doc/design_review.rst.

## Targets and results

The figures below come from the whole sign-off run F3 of the run table
(runs/README.rst), made with `--record` on the layout that the files of commit
004d463 build (RTL frozen at bd5ab7d), with the sign-off command's extracted
parasitics, unless a row names one of the project's own checks, which ran on
the same layout. Figures that touch the macros rest on their typical-only
timing and power views and are estimates.

| Target | Limit | Measured | Met |
|---|---|---|---|
| FUNC_HI setup at SS, 5% OCV, 32 ps uncertainty | 1066.667 ps | +49.3 ps | yes |
| FUNC_LO setup at SS, 64 ps uncertainty | 2133.333 ps | +400.0 ps | yes |
| hold in FUNC_HI and FUNC_LO at SS, TT and FF, 8 ps uncertainty | >= 0 | +4.1 ps (FF) | yes |
| SCAN_SHIFT setup at 10 ns, 300 ps uncertainty | >= 0 | +639.3 ps | yes |
| SCAN_SHIFT hold and output hold | >= 0 | +3.4 ps (FF), output +57.0 ps (FF) | yes |
| port budgets (upstream 45%, downstream 49.7% in / 40.3% out, AHB 1.1 ns) | from the mean clock arrival | sdc, slack and clocks checks pass | yes |
| ctl_clk insertion from ck_hi / ck_lo pin, SS (own check) | <= 350 ps | 325.7 / 327.6 ps | yes |
| port registers, SS (own check) | 320 +/- 25 ps | 312.7 to 320.1 / 314.6 to 322.0 ps | yes |
| ctl_clk skew, SS (own check) | <= 80 ps | 16.6 ps | yes |
| read return to corrected beat, check-cache hit | <= 6 cycles | 5, and 6 right after a miss | yes |
| sequential reads | >= 16 data beats per 18 | 16 | yes |
| rate switch: round trips, handshake | >= 10, <= 24 ck_lo cycles | 10, 10 | yes |
| ctl_clk phase and mux gate interlock during rate changes (own check, RTL) | >= 480 ps, no overlap | 533 ps, 0 overlaps | yes |
| write buffer with the downstream stopped | 64 writes | 64 | yes |
| SLVT share of cells (own check, synthesis S4) | <= 32% | 1.9% | yes |
| utilization (own floorplan check on the routed layout) | 53% | 53.0% | yes |
| die, 2.2:1, long edge north | <= 20,902 um2 | 214.436 x 97.470 um (20,901 um2) | yes |
| routing layers | M1 to M7 | signal routing M2 to M7, M1 rails | yes |
| static IR drop per rail at TT (estimate) | <= 2% | 0.68% VDD (4.8 mV), 0.30% VSS | yes |
| power with the workload's activity (estimate) | | 47.7 mW, 32.3 mW of it macros | |
| cells (estimate of about 50,000) | 150,000 ceiling | 35,004 synthesized, 41,725 placed | |
| router markers, shorts, opens | 0 | 0 | yes |
| ports with a buffer next to the pin | every switching port | all 1,327 | yes |
| DRC (flow deck) and LVS | clean | clean | yes |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | yes |
| line and branch coverage | 90% | 99.5% lines, 98.9% branches | yes |

The worst FUNC_HI setup path runs from the ds_rsp_valid port through its
buffer to the load enables of the 256-bit read-return input register
(u_rpath/r1_data_q), so the 530 ps input budget and that fan-out limit it. The
worst hold end of FUNC_HI and FUNC_LO is a macro write-data pin
(u_merge/u_mb_ram_2/wdata_in[41] at FF), where the register file's 50 ps hold
time sets the margin, and the worst SCAN_SHIFT hold end is a scan input
(scan_in[3] to the first flop of chain 3 at FF), whose minimum input delay is
0 at the mean scan_clk arrival. Each was repaired with a 10 ps hold margin on
the flow's estimate, and the extracted layout keeps 3 to 4 ps of it.

## Status

Run F3 ended **SIGNOFF PASS**: every check passed or had nothing to judge
(antenna rules, frozen items, rebuilt views, hardened blocks, faults), and
signoff/pending is empty. The project's own checks pass on the same layout:
floorplan and scan targets on the routed database, the clock tree with its
extracted parasitics, scan shift through all 16 chains, the LEF abstract's
pins against the pin file, and, on the RTL, the four-state and ctl_clk phase
and interlock checks. The closure that led there is recorded in
runs/closure_signoff.rst: the east-pin macro of each facing pair turned top to
bottom so that the data buses of a shared channel leave at different heights,
routing from M2 up, every port buffered, and hold repaired in SCAN_SHIFT as a
third mode.

The RTL was frozen again at commit bd5ab7d, which lets the write buffer take
its 64th write; the reason and the runs are in doc/plan.rst, section RTL
freeze. The Murphi models pass (`make model`). The hand-off views build from
the final database with `make views`.

The sign-off command does not judge the hand-off views, since none is
committed. `make views` checks them itself: every pin of the LEF abstract
stands where the pin file puts it, each Liberty view has every signal pin of
the layout, and each mode's clock-to-output grows from FF over TT to SS. The
Liberty views were not compared with flat timing at a top level.

## Release

Release 1.0 is commit 5e77ce8. Run R1 (runs/release_1_0.rst) built it from a
clean clone with `make signoff SIGNOFF_FLAGS=--release` in 28 minutes and
ended **SIGNOFF PASS** under the release bars, with every own check passing
and the record check within its bounds of runs/signoff.csv. Its layout is
the same file as that of run F3, so the figures above hold for the release.
Closed in it: the macro-row routing, SCAN_SHIFT and output hold, port
buffers, the 64-write buffer capacity, the mutant tests, the floorplan check
on the routed layout, the hand-off views and the integration notes. Nothing
is open in signoff/pending. The weaknesses below stay listed.

## Known weaknesses

- A whole-word write waits until no read or write pins its check-cache entry,
  which is stricter than blocking per granule and slows mixed traffic on one
  check granule. Each stall of us_rsp_ready costs a replay of five cycles.
- When the 64th write's second beat comes later than the cycle after its
  first, it waits until a write-buffer slot is freed. The interface allows
  this, and the wbuf_fill run sends the two beats back to back, so that case
  has no bench run of its own.
- Mutants that no port-level test can see survive: the mux interlock (both
  gates open for about one ck_hi cycle while the ports are blocked; the
  project's clock-phase check catches it, the sign-off bench may not reach
  inside the design), extra reads of the byte-enable RAM (power only, twice)
  and the reset value of one next-slot register bit, which is reloaded before
  any write can be taken.
- The RTL equivalence check rests on random simulation for 83 of 27,080
  compare points in the syndrome registers; the netlist-to-netlist check is a
  full proof. The equivalence of the 64-write change to the former RTL was not
  proved, since it differs only after 64 writes of history; the bench shows
  the difference.
- The hold margins left on the extracted layout are 3.4 ps (SCAN_SHIFT, FF)
  and 4.1 ps (functional, FF). The integration notes ask the top level to keep
  6 ps at the block's ports, since hold inside a block reads worse in flat
  timing.
- The macros have typical views only, so timing through them, power and IR
  drop are estimates. ASAP7 has no sign-off DRC deck beyond the flow's and no
  antenna rules, and the sign-off deck ran on 44 of the die's 220 windows.
- Global routing still ends with 25 edges over capacity near the merge-buffer
  channel mouths, which detailed routing resolves; a larger change of the
  netlist may bring markers back there.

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
| `make place`, `make cts`, `make route`, `make final` | the layout flow, one saved database per stage, to the GDS and picture |
| `make signoff` | the layout to GDS, the project's own checks, the hand-off views and the whole sign-off run; `SIGNOFF_FLAGS=--release` applies the release bars, `--record` renews runs/signoff.csv |
| `make views` | hand-off views: GDS, LEF (checked against the pin file), Liberty per mode and corner, netlists, SPEF per corner, SDC per mode |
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
| tests/cases/ | inputs of the project's own checks, including the bad inputs that must fail |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
