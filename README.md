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

The specification is doc/plan.rst, the port and register behaviour
doc/interface.rst, the controller's obligations doc/integration.rst, and the
review findings with their tests doc/design_review.rst.

## Targets and results

The figures below come from the whole sign-off run of the layout built by
commit 7608233 (RTL frozen at e257064, layout run 10 of the run table), with
the sign-off command's extracted parasitics, unless the row names one of the
project's own checks on the same layout. Figures that touch the macros rest on
their typical-only timing and power views and are estimates.

| Target | Limit | Measured | Met |
|---|---|---|---|
| FUNC_HI setup at SS, 5% OCV, 32 ps uncertainty | 1066.667 ps | +47.0 ps | yes |
| FUNC_LO setup at SS, 64 ps uncertainty | 2133.333 ps | +551.7 ps | yes |
| hold at SS and FF, FUNC_HI and FUNC_LO, 8 ps uncertainty | >= 0 | +9.6 ps (FF) | yes |
| SCAN_SHIFT setup at 10 ns, 300 ps uncertainty | >= 0 | +644.6 ps | yes |
| SCAN_SHIFT hold | >= 0 | -130.5 ps, 37 paths; output hold -64 ps | no |
| port budgets (upstream 45%, downstream 49.7% in / 40.3% out, AHB 1.1 ns) | from the mean clock arrival | sdc and slack checks pass | yes |
| ctl_clk insertion from ck_hi / ck_lo pin, SS (own check) | <= 350 ps | 326.7 / 324.2 ps | yes |
| port registers, SS (own check) | 320 +/- 25 ps | 312.1 to 324.6 ps | yes |
| ctl_clk skew, SS (own check) | <= 80 ps | 14.9 ps | yes |
| read return to corrected beat, check-cache hit | <= 6 cycles | 5, and 6 right after a miss | yes |
| sequential reads | >= 16 data beats per 18 | 16 | yes |
| rate switch: round trips, handshake phase | >= 10, <= 24 ck_lo cycles | 10, 10 | yes |
| ctl_clk phase during rate changes (own check, RTL) | >= 480 ps | 533 ps | yes |
| SLVT share of cells (own check, synthesis) | <= 32% | 2.8% | yes |
| utilization | 53% | 52.4% | yes |
| die, 2.2:1, long edge north | | 214.436 x 97.470 um (20,901 um2) | yes |
| routing layers | M1 to M7 | M1 to M7 | yes |
| static IR drop per rail at TT (estimate) | <= 2% | 0.68% (4.8 mV) | yes |
| power with the workload's activity (estimate) | | 47.5 mW, 32.3 mW of it macros | |
| cells (estimate of about 50,000) | 100,000 ceiling | 34,971 synthesized, 40,159 placed | |
| router markers | 0 | 18 | no |
| ports with a buffer next to the pin | every switching port | 543 without | no |
| DRC (flow deck) and LVS | clean | clean | yes |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | yes |
| line and branch coverage | 90% | passes (99.5% lines, 98.9% branches in the bench's own run) | yes |

## Status

The design is **not signed off**. The last whole sign-off run ended
SIGNOFF FAIL, and three items stay open in signoff/pending:

- routing: 18 markers of the sign-off routing check (14 in the router's own
  count) at the write-data pin edges of three merge-buffer macros and one
  check-cache macro, where two pin edges face one channel. Wider shared
  channels, clearing the channels of cells and two eco routing passes took
  the count down from 35 markers and a short, but not to zero
  (runs/closure_routing.rst).
- slack: SCAN_SHIFT hold between the hclk and ctl_clk trees under scan_clk
  and output hold in shift, because the flow repairs hold in FUNC_HI and
  FUNC_LO only.
- electrical: 543 ports meet logic with no buffer next to the pin.

A trial of port buffering and a third, shift-only hold repair took these two
down to one port and -1.8 ps on two paths at FF, but raised the router
markers to 21 with two shorts, so it was not kept (runs/port_buffers_shift_hold.rst).
The record check failed only because that run wrote runs/signoff.csv for the
first time. Everything else passes: lock, design, bench, coverage, mutants,
gatesim, structure, crossings, equivalence, RTL, placement, macros, grid,
power, IR drop, DRC, LVS, parasitics, corners, clocks, sdc, constrained,
exceptions and goals. The project's own clock-tree and scan-shift checks (all 16
chains) pass on the same layout. The four-state and ctl_clk phase checks pass
on the frozen RTL, the SLVT share check on the synthesized netlist, and the
floorplan check on the placed database of the CI flow. Its run on the routed
layout did not finish, so the utilization and die figures above come from the
sign-off placement check.

RTL freeze is at commit e257064. The Murphi models pass (`make model`). The
hand-off views build from the final database with `make views`.

## Known weaknesses

- With the downstream stopped, the block accepts 63 writes, not the 64 that
  the write buffer holds.
- A whole-word write waits until no read or write pins its check-cache entry,
  which is stricter than blocking per granule and slows mixed traffic on one
  check granule. Each stall of us_rsp_ready costs a replay of a few cycles.
- Mutants that no port-level test can see survive: the free-slot search of
  the write buffer, the mux interlock (both gates open for about one ck_hi
  cycle while the ports are blocked), extra reads of the byte-enable RAM
  (power only), the reset value of the next-slot register and the output
  wait flag of the read return (replays only).
- The RTL equivalence check rests on random simulation for 81 of 27,080
  compare points in the syndrome registers; the netlist-to-netlist check is
  a full proof.
- The macros have typical views only, so timing through them, power and IR
  drop are estimates. ASAP7 has no sign-off DRC deck beyond the flow's and no
  antenna rules.
- The router markers at facing macro pin edges change with small changes of
  the repair (2 to 29 markers on one floorplan), so the routing result is
  not yet robust.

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
| `make signoff` | the layout to GDS, the whole sign-off run and the project's own checks |
| `make views` | hand-off views: GDS, LEF, Liberty per mode and corner, netlists, SPEF per corner, SDC per mode |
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
