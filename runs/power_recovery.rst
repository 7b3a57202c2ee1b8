==================================================
Power Recovery
==================================================

.. sectnum::
   :suffix: .

Where the power went
====================

Release 2.0 takes 47.6 mW at the base grade and 53.9 mW at LPDDR5X-8533 on
the locked workload (runs F11 and G3), of which 15.3 and 17.3 mW lie outside
the 15 register-file macros. make power-breakdown sums the sign-off power
check's instances by kind and by unit (run K8). Almost all of the power
outside the macros is clock: the flip-flops' clock pins and the tree that
drives them, because no register sat behind a clock gate and every bank held
its value through a load multiplexer.

The following table gives release 2.0's power by kind, from F11 and G3.

=========================  =======  ===============  ===============
Kind                       Cells    Base grade (mW)  8533 (mW)
=========================  =======  ===============  ===============
flip-flops                 8,113    9.28             10.53
clock gates                32       0.02             0.02
clock tree                 420      4.09             4.64
hold buffers               2,655    0.22             0.25
other logic                31,026   1.65             1.87
macros, Liberty            15       10.44            11.58
macros, fixed figures                21.90            25.05
outside the macros                  15.26            17.31
block                               47.60            53.94
=========================  =======  ===============  ===============

By unit, u_rpath's 2,987 flops took 3.67 mW at the base grade, u_ccache's
2,219 took 2.49 mW, and u_wpath, u_sched, u_req_in, u_regs, u_mapper and
u_req_queue  3.10 mW between them. The workload showed how seldom most banks
load. In the activity of G3 the Q pins of u_rpath's info_q and u_ccache's
tag_q toggle in under 0.1% of cycles, and the 256-bit data stages of the
read path (r1, r2, s2, s3, out) in 16 to 19% of cycles per flop, which
means a load in about 40% of cycles. u_wpath's head and skid registers, the
hazard table and the AHB-side registers load in a few percent of cycles.
An RTL probe of the load conditions in the workload gave the rates of the
banks of u_wpath, u_req_in, u_sched, u_regs and u_req_queue (3% to 39%).

Register clock gates
====================

Each bank that holds its value in most cycles got a clock gate through the
clock-gate wrapper, with its test enable on scan_en, in one commit per unit
(specification, section Register clock gates). The gates' enables are the
banks' exact load conditions and replace the load multiplexers, but for
info_q and tag_q, whose exact enables reached the gate 31.8 and 53.7 ps late
in synthesis and which take the allocation pointer and the entry select as
covering enables. The per-entry arrays were packed, because the mutant
prover cannot model a memory whose words sit on different clocks. u_mapper,
u_sched's cur_q and lookup registers, and the single-bit flags stay
ungated: they load in more than half of the cycles, have no condition that
leaves their value as it is, or are too small for a gate.

Synthesis of the gated RTL (run S8) gives 30,161 cells against 35,435,
because the load multiplexers are gone, with 8,081 registers and 239 clock
gates (207 of them new); 6,990 registers sit behind a gate. Its estimate
meets 938 ps by 5 ps. Every enable of a register gate has at least +62.3 ps
at the gate in the synthesis report (u_rpath's s1 stage), against -81.8 ps
at the worst data end, which the layout closes.

Before layout, the estimate for each unit was its flops' clock power in G3
times the share of cycles in which each bank loads, plus its ungated flops
unchanged. The following table sets that estimate beside the measured
flip-flop power of G4, both at 8533.

===========  ======  ======  =============  =============  ============
Unit         Flops   Gated   2.0 (G3, mW)   estimate (mW)  2.1 (G4, mW)
===========  ======  ======  =============  =============  ============
u_rpath      2,987   2,929   4.16           0.83           1.43
u_ccache     2,219   1,945   2.82           0.38           0.46
u_wpath      850     844     1.09           0.14           0.17
u_sched      756     556     0.96           0.30           0.31
u_req_in     443     357     0.56           0.20           0.22
u_regs       443     283     0.46           0.18           0.21
u_mapper     256     0       0.32           0.32           0.32
u_req_queue  98      76      0.13           0.05           0.05
all          8,113   6,990   10.53          2.43           3.20
===========  ======  ======  =============  =============  ============

The measured figure lies above the estimate because a flop behind a closed
gate still leaks and its data pins still switch, and because the estimate
counts a per-entry gate as open only on its own entry's loads.

Centring the port registers
===========================

Release 2.0's port registers sat at a mean of 300.9 ps on the extracted
tree, 2.9 ps inside the band's lower edge, because the tree stage set the
root delay on the placement estimate, which reads about 11 ps slower. The
tree stage now aims 11 ps higher, less a 5 ps reserve, and rounds the count
of root delay buffers down. The timing ECO then measures the mean on its
extraction and, before its setup pass and its hold repair in all three
modes, gives root delay buffers slower thresholds (same footprint, pins and
wires) for the largest least margin to the mean's band (320 +/- 5 ps) and
to the inner band (305 to 335 ps). Run L24 tried the trim on release 2.0's
netlist: the extracted mean went from 300.8 to 320.0 ps.

Behind the gates the first trial (L25) spread the port registers over
23 ps, so a trim aimed at the mean alone left the latest at 335.8 ps, and
the trim now weighs the whole spread. In L26 the tree stage rounded 5.6
buffers up to 6 and the extracted mean came out at 324.4 ps, where a trim
that only slows could do nothing; the count is rounded down since. The
following lines are from the release layout L27's timing ECO.

::

   port registers (extracted, slow_func_hi): 1185, ctl_clk arrival mean 309.2 ps, 305.1 to 314.6
   trim: ctl_clk_delay_buffer_3 becomes BUFx2_ASAP7_75t_L
   trim: ctl_clk_delay_buffer_5 becomes BUFx2_ASAP7_75t_R
   trim: least margin 4.3 ps to the port-register bands, -7.1 before the trim
   port registers (trimmed, slow_func_hi): 1185, ctl_clk arrival mean 320.6 ps, 316.5 to 326.0

The own clock-tree check on the final layout, with its extracted
parasitics, reads a mean of 320.8 / 319.5 ps (FUNC_HI / FUNC_LO at SS),
313.9 to 326.1 ps at the extremes, a latest sink of 329.6 ps and a skew of
23.0 ps.

Timing behind the gates
=======================

A gate's enable is timed at the gate, whose clock arrives earlier than its
bank's flops. The layouts closed with the flow of release 2.0. The release
layout L27 ends its timing ECO at +60.3 ps in FUNC_HI at 8533 and +165.3 ps
at the base grade in the flow's final report, with hold at +14.1 ps at FF.
Two traps of the timer came up. A clock gate whose test enable is held at 1
passes no clock edge in OpenSTA, so with scan_en held at its port the
flow's shift scenes, the final reports, the gap report and the scan_shift
views left the 7,003 gated registers untimed in SCAN_SHIFT. The flow's
shift scenes now leave scan_en free, and the reports and views move the case
onto the scan flops' SE pins (flow/shift_case.tcl); the sign-off
constraints stay as they are. The hold buffers grew from 2,655 to 4,975,
mostly on scan paths into SI pins between flops on gated and ungated
leaves; they take 0.34 mW at the base grade.

Results
=======

The release layout L27 was signed off at both grades with --record (runs
F12 and G4). The following table gives the power by kind, before and after.

=========================  ===========  ===========  ===========  ===========
Kind                       2.0 base     2.1 base     2.0 8533     2.1 8533
                           (F11, mW)    (F12, mW)    (G3, mW)     (G4, mW)
=========================  ===========  ===========  ===========  ===========
flip-flops                 9.28         2.82         10.53        3.20
clock gates                0.02         0.22         0.02         0.24
clock tree                 4.09         2.09         4.64         2.37
hold buffers               0.22         0.34         0.25         0.39
other logic                1.65         1.16         1.87         1.31
macros, Liberty            10.44        10.44        11.58        11.58
macros, fixed figures      21.90        21.90        25.05        25.05
outside the macros         15.26        6.63         17.31        7.50
block                      47.60        38.97        53.94        44.13
=========================  ===========  ===========  ===========  ===========

Power outside the macros fell by 56.6% at the base grade and by
56.7% at 8533, against a target of at least 30% at 8533, and the
block's power by 18.1% and 18.2%. The clock tree lost half of
its power because its leaves below the gates stop with them. The macros'
power is unchanged, because their clocks were gated before.

The other figures of F12 and G4, with release 2.0's beside them, are given
in the following table.

======================================  ===================  ===================
Figure                                  2.0 (F11 / G3)       2.1 (F12 / G4)
======================================  ===================  ===================
FUNC_HI setup at SS                     +137.2 / +57.6 ps    +165.3 / +60.3 ps
FUNC_LO setup at SS                     +445.6 / +345.6 ps   +439.3 / +347.5 ps
SCAN_SHIFT setup at SS                  +641.0 / +511.8 ps   +644.0 / +514.9 ps
hold at FF, FUNC modes / SCAN_SHIFT     +13.5 / +14.1 ps     +14.1 / +14.0 ps
IR drop at TT, VDD (estimate)           0.68 / 0.77%         0.68 / 0.77%
cells, synthesized / placed             35,420 / 42,246      30,146 / 39,032
cell area                               6,292.8 um2          6,026.5 um2
wire length                             404,291 um           384,384 um
utilization (own floorplan check)       53.3%                51.9%
mutants caught                          28 of 30, 18 of 20   28 of 30, 16 of 20
line and branch coverage                99.5%, 98.9%         99.44%, 98.70%
======================================  ===================  ===================

Other levers
============

The breakdown shows one more lever that this release does not take. The
merge buffer writes every returning data beat into its four macros, in 34%
of the workload's cycles, and reads in 5% of them, about one beat in seven,
because most beats leave by the fast path that bypasses it (write and read
enables of its clock gates in the activity of K9). The write happens one cycle before the
read path decides between the two paths, so a write held back to the beats
that wait needs the merge buffer's read-after-write order proved again. At
about 1.2 mW of Liberty power for each of the four macros, against 0.55 mW
for the other 128x64 macros at their rates, it would save an estimated 3 mW.
The clock tree below the gates needs no level less, since the tree builder
builds it from the gates down. Threshold and size recovery on paths above
the ECO's target was not tried: leakage is 2.0 mW of the 39.0 mW at the
base grade, and the flow swaps thresholds by slack already.

Release run
===========

Run R5 built the release commit 7e6bdd9 from a clean clone with
`make signoff SIGNOFF_FLAGS=--release` in 68 minutes: the same final DEF as
L27 (sha256 b4441974), and SIGNOFF PASS for both configurations, 30 checks
each, the record 19 of 19. CI passed beside it on a clean clone of the same
commit in 622 s (10.4 minutes). A first CI run on the release commit before it, 9550978, failed
the placement stage, because the floorplan check held the unrouted placement
(48.9%) to the routed layout's band of 53 +/- 3%; the check now applies the
band to the routed layout and only its ceiling before, and the release run
on 9550978 was stopped.

What failed or went unchecked
=============================

- The covering enables of info_q and tag_q keep their load multiplexers, so
  a mutant that holds info_q's kept condition at 1 survives; it costs power
  alone. u_ccache's age gate of one set with its touch inverted survives as
  well, because LRU order only changes which way is evicted.
- A stuck-open gate is invisible to the locked bench in most banks of the
  read path and the check cache, which are read only while a valid flag is
  set (runs C1 and B6), and at u_regs's mirror, snapshot and cfg_quiet
  gates, whose early load would break the crossing handshake only in
  silicon. Their correctness rests on the reading and the lockstep runs C1
  and C2.
- The views still fail the check against flat timing (runs K10 and K11).
- The base grade, at which the ECO's setup pass does not aim, gives
  +165.3 ps; the flow's figures equal the sign-off's at both grades.
