# iecc: inline-ECC carve-out translator

iecc sits between the SoC's LPDDR5 arbiter and the protocol engine of one x32
channel. It stores every 64-byte host granule in DRAM together with eight
SECDED check bytes, keeping 28 data granules and their check bytes in each
2 KiB row, and caches recently used check granules on chip so that
sequential reads fetch one check burst for every eight data bursts. The block
runs on the faster PLL clock (FUNC_HI) or on the slower one at half its rate
(FUNC_LO) through an in-block glitch-free clock mux, with AHB-Lite registers
on hclk, and is laid out flat in the ASAP7 kit with fifteen 1R1W
register-file macros, at two speed grades, LPDDR5-7500 (ck_hi 937.5 MHz) and
LPDDR5X-8533 (ck_hi 1066.667 MHz). About 8,160 of its 9,257 registers sit
behind 209 register clock gates.

**Release 2.3.2 (commit ff29d59, tag release-2.3.2) is release 2.3.1 with
one more test: the register unit bench checks that the register command
word has held its value for the crossing bound whenever the ctl_clk side
takes it (command_take), a check that fails on release 2.2's register unit.**
Its RTL, constraints, flow, layout (run L34) and views are release 2.3.1's.
Release 2.3.1 completed release 2.3 on a new layout with release 2.3's RTL,
ports, outline, pins and LEF. Its timing ECO takes out the hold delay that
the extraction of the routed layout does not need, which leaves 2,353 hold
buffers against 2,854 on release 2.3's layout L33 and 2,655 allowed. Release 2.3 mended four
defects found at the ports of release 2.2: back-to-back whole-granule writes
run at one beat per cycle each way (0.280 before), a rate-change handshake
completes while rst_n is 0, the quiet time lasts at least 64 cycles whatever
QUIET holds, and hresetn no longer cuts the register handshake, so a FLUSH
or ERR_STATUS clear is taken whole or not at all. The release run R9 from a
clean clone of release 2.3.2 ended SIGNOFF PASS for both configurations,
with `--release`.
Two targets of the table below are missed: the mean block power on the
workload run, which release 2.2 kept, although the same work now takes 8.7%
less energy, and the comparison of the Liberty views with flat timing, which
no release has met (section Status).

![iecc layout](doc/iecc_layout.png)

The picture shows the release layout (run L34): the fifteen register files
(magenta) along the south edge with their pin channels, the M5 and M6 power
straps (orange), the signal routing (grey-blue), and the port buffers (green)
in the rows at the north and south pins. runs/iecc_layout_large.png is the
same picture at twice the width. The specification is the Specification and
Implementation Plan (doc/plan.rst), the port and register behaviour the
Interface specification (doc/interface.rst), the integrator's notes the
Integration Notes (doc/integration.rst), and the review findings with their
tests the Design Review (doc/design_review.rst). The run record Write
Throughput and Resets (runs/write_throughput_resets.rst) gives the changes of
release 2.3 with their figures before and after, and the test and release
run of release 2.3.2, and the run record Hold Recovery and Power on a Fixed
Workload (runs/hold_recovery.rst) the changes of release 2.3.1.

## Targets and results

The figures below come from runs F15 (base grade, signoff/iecc.toml) and G7
(LPDDR5X-8533, signoff/iecc_8533.toml) of the run table (iecc Runs, section
Runs), one `make signoff` with `--record` of every check on the files of
commit d587130 and the layout of run L34, and from the release runs R8
(release 2.3.1) and R9 (release 2.3.2), each of which ran every check from a
clean clone of its release commit on the same layout, unless a
row names one of the project's own checks, which ran on L34 at each grade
(`make own-checks` within F15's `make signoff`, and `GRADE=8533` after it),
or the register unit bench, whose figures come from the CI run on commit
ff29d59. Release 2.3's figures (runs F14 and G6 on its layout L33) stand
beside them; releases 2.3.1 and 2.3.2 keep release 2.3's RTL, so the bench
figures are the same. Figures that touch the macros rest
on their typical-only timing and power views and are estimates.

| Target | Limit, base / 8533 | 2.3.2 at base grade | 2.3.2 at LPDDR5X-8533 | Release 2.3, base / 8533 | Met |
|---|---|---|---|---|---|
| whole-granule writes back to back, lesser of upstream and downstream beats per cycle | >= 0.95 | 1.000 (F15) | 1.000 (G7) | 1.000 (2.2: 0.280) | yes |
| rate change while rst_n is 0: fc_ack rise, fall | <= 24 ck_lo cycles | 6.9, 2.1 to 2.9 | the same | the same (2.2: fc_ack never rose) | yes |
| quiet time with QUIET under 64 | >= 64 cycles, no beat taken | 64 | 64 | 64 (2.2: QUIET cycles) | yes |
| FLUSH, clear and QUIET crossing at hresetn (scratch sweep of iecc_regs, 1,890 cases) | whole or lost | whole or lost in every case | the same | the same (2.2: command word moved under a pending take in 1,857 cases) | yes |
| command word unchanged for the crossing bound before each take, hresetn after writes of QUIET, FLUSH and a clear (register unit bench, command_take, 2,226 / 1,974 sweep cases) | >= 1.0 / 0.9 ns | 0 cases fail, least 2.134 ns | 0 cases fail, least 1.880 ns | the same (2.2: 87 / 64 FUNC_LO cases fail, least 0.027 / 0.034 ns) | yes |
| QUIET back at its reset value and the status mirror back after hresetn (register unit bench, 1,024 and 512 cases a grade) | <= 32 hclk cycles | 14 and 12 | 13 and 11 | not measured | yes |
| every register timed in SCAN_SHIFT (final report's check_setup, L34) | no unconstrained endpoint or unclocked register pin | 0 and 0 | 0 and 0 | 0 and 0 | yes |
| hold buffers (make hold-classes, run K21) | at most 2,655 (release 2.0's) | 2,353 (1,594 on port paths) | the same layout | 2,854 (K17) | yes |
| block power, workload run (estimate) | no higher than 2.1's, 38.97 / 44.13 mW | 48.11 mW; 40.97 mW on 2.2's workload (K22) | 54.58 mW; 46.47 mW on 2.2's workload | 48.13 / 54.60 mW | no |
| energy of release 2.2's workload (estimate, K22) | | 115.0 nJ in 2,807 ns (2.2: 126.0 nJ in 3,240 ns) | 114.6 nJ in 2,466 ns (2.2: 125.9 nJ in 2,860 ns) | 115.1 / 114.6 nJ | |
| power outside the macros, workload run (estimate) | | 7.61 mW | 8.63 mW | 7.63 / 8.66 mW | |
| FUNC_HI setup at SS, 5% OCV, 32 ps uncertainty | 5% of 1066.667 / 937.5 ps | +169.5 ps | +64.4 ps | +168.8 / +64.3 ps | yes |
| FUNC_LO setup at SS, 64 ps uncertainty | 2133.333 / 1875 ps period | +494.4 ps | +394.4 ps | +409.1 / +309.1 ps | yes |
| SCAN_SHIFT setup at 10 ns, 300 ps uncertainty | >= 0 | +641.3 ps | +512.1 ps | +641.3 / +512.1 ps | yes |
| hold at FF, every mode, 8 ps uncertainty | >= 10 ps for flat timing | +14.3 ps | +14.3 ps | +14.2 ps | yes |
| port budgets (upstream 45%, downstream 49.7% in / 40.3% out, AHB 1.1 ns) | of the grade's period, from the mean clock arrival | sdc, clocks and slack checks pass (F15, R8, R9) | the same (G7, R8, R9) | pass | yes |
| crossing and asynchronous-port bounds | 1.0 / 0.9 ns | met, crossings check passes | met | met | yes |
| ctl_clk insertion from ck_hi / ck_lo pin, SS (own check) | <= 350 ps | latest sink 328.8 / 328.0 ps | the same layout | the same | yes |
| port registers, SS, FUNC_HI / FUNC_LO (own check, extracted) | mean 320 +/- 5 ps, each in 305 to 335 ps | mean 321.1 / 320.2 ps, 313.0 to 324.8 / 312.2 to 324.0 ps | the same layout | mean 321.1 / 320.3 ps | yes |
| ctl_clk skew, SS (own check) | <= 80 ps | 19.8 ps | the same layout | 19.8 ps | yes |
| ctl_clk phase and mux gate interlock during rate changes (own check) | >= 480 / 421.9 ps, no overlap | 533 ps, 0 overlaps | 469 ps, 0 overlaps | the same | yes |
| read return to corrected beat, check-cache hit | <= 6 cycles | 5, and 6 right after a miss | the same | the same | yes |
| sequential reads | >= 16 data beats per 18 | 16 | 16 | 16 | yes |
| rate switch: round trips, handshake | >= 10, <= 24 ck_lo cycles | 10, 10 | 10, 10 | 10, 10 | yes |
| write buffer with the downstream stopped | 64 writes in the buffer, 64 or 65 accepted | 64 in the buffer, also with a late second beat | the same | the same | yes |
| a write's second beat, no merge due | taken in the cycle offered | taken in the cycle offered | the same | the same | yes |
| SLVT share of cells (own check on the routed netlist) | <= 32% | 3.55% | the same layout | 3.51% | yes |
| utilization (own floorplan check on the routed layout) | 53% +/- 3 | 55.1% | the same layout | 55.2% | yes |
| die, 2.2:1, long edge north | <= 20,902 um2 | 214.436 x 97.470 um (20,901 um2), LEF of release 2.2 unchanged | the same | the same | yes |
| routing layers | M1 to M7 | signal routing M2 to M7, M1 rails | the same | the same | yes |
| static IR drop at TT (estimate) | <= 2% | 0.86% (6.0 mV) | 0.97% (6.8 mV) | 0.86% / 0.97% | yes |
| cells (estimate of about 50,000) | 100,000 ceiling | 35,221 synthesized, 42,249 placed | the same | 35,221 / 42,750 | |
| spare cells (own floorplan check) | about 1%; each spare flop clocked from an ungated ctl_clk leaf | 384 gates and 32 ties in 32 clusters; each spare flop clocked from one of 73 ungated leaves | the same | the same | yes |
| router markers, shorts, opens | 0 | 0 | 0 | 0 | yes |
| slew, capacitance, a buffer at each switching port | Liberty's and the SDC's | electrical check passes | passes | passes | yes |
| DRC (flow deck) and LVS | clean | clean (F15, R8, R9) | clean (G7, R8, R9) | clean | yes |
| hand-off views rebuilt equal to the committed ones | LEF, 18 Liberty, 6 SDC | 25 of 25 (F15, R8, R9) | 25 of 25 (G7, R8, R9) | 25 of 25 | yes |
| Liberty views against flat timing (make views-flat-check, run K23) | within 0.2 ps (setup, hold) and 2.3 ps (clock to output) | 4 of 18 views pass; worst optimistic 0.44 ps (hold), 0.54 ps (setup) | the same | 4 of 18 pass; 0.44 ps (hold), 0.54 ps (setup) (K19) | no |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 (F15) | 28 of 30, 16 of 20 (G7) | the same | yes |
| line and branch coverage | 90% | 99.5% lines, 98.7% branches (F15) | 99.7%, 99.2% (G7) | the same | yes |

The hold limit of 10 ps is the margin that the block keeps for flat timing at
the chip, where hold inside a block reads 4 to 6 ps worse; the sign-off limit
itself is 0. With 32 check-cache entries, a build that no sign-off run uses,
the sequential writes keep the downstream busy in every cycle, but 64 of its
960 transfers are write-backs of dirty victims, so the data writes reach
0.933 beats per cycle. The block power is the workload's energy divided by
its length. Release 2.3 ends release 2.2's workload 13.4% sooner with 8.7%
less energy (9.0% at LPDDR5X-8533), so its mean power is higher. The run
record Hold Recovery and Power on a Fixed Workload gives the figures.

## Status

**Closed.** The release run R9, `make signoff SIGNOFF_FLAGS=--release` in a
clean clone of commit ff29d59 (62 minutes), built layout L34 byte for
byte (final DEF sha256 f7579c93) and ended **SIGNOFF PASS** for
signoff/iecc.toml (29 checks passed, the record check 20 of 20 within the
figures of F15) and **SIGNOFF PASS** for signoff/iecc_8533.toml (29 checks
passed, the record check 20 of 20 within those of G7). The lock check had
nothing to compare in that clone, which has no locked copy beside it, and
`signoff lock` passes in the repository. signoff/pending is empty. The hold
buffers are back within the kept target: the timing ECO takes out 527 hold
buffers whose checks keep the margin and a guard without them, and 2,353
remain (run K21; run record Hold Recovery and Power on a Fixed Workload). The four
defects that release 2.3 mended have their tests, and each test fails on
release 2.2's RTL (run record Write Throughput and Resets). Three are bench
runs. The fourth, hresetn at a command load, is the register unit bench's
command_take: it fails on release 2.2's iecc_regs in 87 of 1,470 FUNC_LO
cases at the base grade and 64 of 1,302 at LPDDR5X-8533
(`make unit-benches-case`), and passes on release 2.3's at both grades, with the
word held at least 2.134 ns (1.880 ns at LPDDR5X-8533) before each take
(`make unit-benches-grades`; CI run on commit ff29d59). The register unit
bench also bounds the return of QUIET and of the status mirror after
hresetn (14 and 12 hclk cycles at worst at the base grade, 13 and 11 at
LPDDR5X-8533, against 32). The project's own checks pass on L34 at both grades
(`make own-checks`, and with `GRADE=8533`): floorplan, scan and spare-cell
targets, the clock tree with its extracted parasitics and the centred port
registers, scan shift through all 16 chains, the SLVT share of the routed
netlist, the four-state check and the ctl_clk phase and interlock check
(shortest phase 0.533 / 0.469 ns). The Murphi models of the check-cache
protocol found no error on release 2.3's RTL, which release 2.3.2 keeps
(`make model`: 2,189,576 and 894,755 states), and each of the 14 faulted
copies failed (`make model-faults`); they were not run again.

**Open.** The block power on the workload run, 48.11 / 54.58 mW, is above
release 2.1's 38.97 / 44.13 mW, the target that release 2.2 kept. The
workload run now holds 1,568 beats of back-to-back writes at one beat per
cycle, and on it the macros alone take 40.50 / 45.94 mW. On release 2.2's
workload (run K22) the block does the same work as release 2.2 with 8.7% /
9.0% less energy, but ends it 13.4% sooner, so its mean power is 40.97 /
46.47 mW. Meeting the target on that workload needs 5% less energy, about
11% of all but the macros' fixed figures, which takes power work on the RTL
that this release does not hold. The Liberty views still fail the project's
comparison with flat timing (run K23 on L34's views: 14 of 18 fail, up to
0.44 ps optimistic on hold and 0.54 ps on SCAN_SHIFT setup, from the delay
calculation of the router's timer against the sign-off timer; the tolerance
of 0.2 ps was not widened). The Integration Notes give the margin that the
top must add at each group of ports (section Views against flat timing).
The netlists, SPEF and GDS of the hand-off are built by `make views` under
build/iecc/ and not committed, because the repository holds no netlist or
layout data. The weaknesses below stay.

## Release

Release 2.3.2 is commit ff29d59 (tag release-2.3.2), and the release run R9
built it from a clean clone of that commit; the commits after it change
documents only. It keeps release 2.3.1's RTL, constraints, layout flow,
layout and views, and adds the register unit bench's command word check,
its case on release 2.2's register unit
(tests/cases/periph/iecc_regs_release_2_2.sv), and the crossing bound that
the unit benches receive (Integration Notes, section Release 2.3.2).
Release 2.3.1 is commit 107e7e9 (tag release-2.3.1, release run R8). It
keeps release 2.3's RTL, ports, outline, pins, pin file and LEF, and changes
the timing ECO of the layout flow, the hand-off Liberty and SDC views,
which carry L34's figures (Integration Notes, section Release 2.3.1), and
the register unit bench. Release 2.3 is commit d389692 (tag
release-2.3), release 2.2 66697da (tag release-2.2), release 2.1 7e6bdd9
(tag release-2.1), release 2.0 8abf274 (tag release-2.0), release 1.2
b3a30b5 (tag release-1.2), release 1.1 3f85f24 (tag release-1.1) and
release 1.0 5e77ce8 (tag release-1.0). Each earlier release was built from a
clean clone of its commit with `make signoff` in its release run (R1 to R8;
not repeated here), and their figures are in their run records. The timing
ECO is a stage of `make final`, so no separate ECO or metal-change script
stands in the tree; the patch scripts of release 1.2, a metal patch of
release 1.1, were retired when it was folded into the source and stay in
its commit b3a30b5.

## Known weaknesses

- A stuck-open register clock gate is invisible to the bench in most
  banks of the read path and the check cache, which are read only while a
  valid flag is set, and at u_regs's mirror, snapshot and cfg_quiet gates,
  whose early load would break the crossing handshake only in silicon (run
  B6). Their correctness rests on the reading of the RTL and the lockstep
  runs C1 and C2. The covering enables of info_q and tag_q keep their load
  multiplexers, and a mutant of info_q's kept condition survives at a cost
  in power alone.
- Most hold buffers sit on port paths (1,594 of 2,353) and on the macros'
  inputs, because release 2.1's gating removed the load multiplexers in
  front of the port registers. The HB delay cells that hold repair uses
  drive weakly. Why L33's repair put more delay on the port paths than
  L32's, with the same clock arrivals, was not found; the timing ECO takes
  out what the extraction does not need, and us_req_data still carries 693
  hold buffers against 439 on L32.
- The timing ECO's hold recovery runs once, takes the buffers with the
  least delay first and charges each removal to every hold buffer on the
  same paths, so some checks keep more than the margin and the guard. It
  estimates the merged nets from the placement until the routed layout is
  extracted again.
- The register unit bench measures the return of QUIET and of the status
  mirror after hresetn on RTL signals of iecc_regs, and its bound was seen
  to fail only in scratch copies with a lower bound; no make target runs
  such a case.
- The register unit bench's command_take fails on release 2.2's iecc_regs
  and passes on release 2.3's, but it runs on iecc_regs alone in zero-delay
  RTL and reads its signals command_q and take, so the wire delays of the
  crossing rest on sign-off's crossing check. The status word from ctl_clk
  to hclk has no such check.
- The flow's repair stages also time the capture paths on scan_clk, which no
  sign-off mode times, and their hold buffers stand on some functional paths
  (on L32, 7 cells and 426.5 ps on the path from u_clk_ctrl's reset
  synchronizer to u_regs/cfg_quiet_q[0]).
- The spare flops are clocked, so their clock pins draw power that no logic
  uses (0.036 mW at the base grade on L32, F13).
- The merge buffer writes every returning data beat and reads about one in
  seven back; holding the write back to the beats that wait would save an
  estimated 3 mW but needs its read-after-write order proved again, and was
  not done (run record Power Recovery, section Other levers).
- The router's setup repair gives slack above its margin away in a finishing
  pass that it keeps or takes back on small changes of its input (run K5), so
  the slack before the timing ECO moves between near-equal runs; the final
  FUNC_HI slack at 8533 rests on the ECO's setup pass.
- A whole-word write still waits for a read of its own granule that has not
  taken its check bytes, and an entry's mask of read words clears only with
  its last read pin, so a steady stream of reads to other granules of one
  check granule can delay a write to a granule read earlier. Each stall of
  us_rsp_ready costs a replay of five cycles.
- The quiet-time test sees a beat taken too early only through the return
  path's own assertion, so the netlist simulations and the mutant runs,
  which have no assertions, cannot see that defect. The bench run reset_ahb
  checks only the outcome of hresetn at a command load and passes on
  release 2.2 too; that defect's test is the register unit bench's
  command_take.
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
  for the cycle that a replay adds. It cannot see a data write waiting behind
  the port, so with the downstream stopped it allows 65 accepted writes
  whenever 64 are held. No case puts a reset between the beats of a late
  second beat.
- The bench counts its figures in cycles, so they are the same at both
  grades. The smoke test never requests a rate change, and the mapper and
  register-file unit benches are zero-delay RTL runs that cannot show a
  grade difference.
- At power-up the rate-change machine and the register handshake take their
  state from rst_n, so hclk must run while rst_n is 0 (Integration Notes,
  section Reset of the ctl_clk domain).

## Building and checking

The test command, which CI runs through `.ci/run`:

    make ci

`.ci/run` passed on a clean clone of commit ff29d59, with an empty HOME, in
552 s; the commits after it change documents alone.
`make ci` runs three lanes side by side within 14 cores and prints each
job's verdict and time: the sign-off command's function checks (lock, design, bench,
coverage, mutants), the lock, design and bench checks at the LPDDR5X-8533
clocks, the unit benches at both grades and their failing cases, synthesis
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
| `make unit-benches` | the unit benches of tests/cases/periph and tests/cases/datapath at GRADE; `make unit-benches-grades` runs both grades, and `make unit-benches-case` their bad inputs, among them release 2.2's register unit, which `make regs-release-2.2-source` writes from the repository's history |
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
| rtl/ | SystemVerilog RTL, one module per file, and rtl/models/ with the macro and cell models for simulation |
| tb/ | self-checking testbench and its transaction-level reference model |
| model/ | Murphi models of the check-cache and read-modify-write protocol |
| constraints/ | SDC of FUNC_HI, FUNC_LO and SCAN_SHIFT, with the periods and bounds of both speed grades |
| flow/ | layout scripts, one per stage, settings, pin file and the own checks |
| signoff/ | sign-off configurations of the base grade and of LPDDR5X-8533 with their shared part, the specification's locked limits of both, and the list of open items (signoff/pending, empty) |
| doc/ | specification, interface, integration notes and review table |
| runs/ | the table of runs and a record of each run that decided something |
| views/ | hand-off views of the release layout (LEF abstract, Liberty per mode and corner, SDC per mode, each at both grades), committed by `make views-commit` |
| design.json, design_8533.json | design files of the base grade and of LPDDR5X-8533: sources, clocks and the twelve bench runs |
| tests/cases/ | unit benches and the inputs of the project's own checks, including the bad inputs that must fail |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
