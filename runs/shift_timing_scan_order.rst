==================================================
Shift Timing and Scan Order
==================================================

.. sectnum::
   :suffix: .

Registers untimed in SCAN_SHIFT
===============================

Release 2.1 put 6,990 of its 8,081 registers behind 207 register clock gates,
whose test enable is scan_en. Its SCAN_SHIFT constraints held scan_en at 1 on
the port, and the timer passes no rising clock edge through a clock gate
whose test enable is held at 1. In sign-off's SCAN_SHIFT mode no clock edge
therefore reached the registers behind the gates or the 30 macro clock pins,
and none of their paths was timed. The flow's own final report timed them,
because it moved the case onto the scan flops' SE pins while the constraints
were read, so the flow, the views and sign-off read three different
constraint sets.

Run K12 read release 2.1's final layout (L27) in OpenROAD with the slow
libraries, the clock tree built and the committed SCAN_SHIFT constraints of
release 2.1. Both grades gave the same lines:

.. code-block:: text

   Warning: There are 2 output ports missing set_output_delay.
   Warning: There are 32 unclocked register/latch pins.
   Warning: There are 10581 unconstrained endpoints.
   report_checks -path_delay max -to u_wpath/t1_q[0]$_DFF_P_/SI:  No paths found.
   report_checks -path_delay min -to u_wpath/t1_q[0]$_DFF_P_/SI:  No paths found.

The same session with the FUNC_HI constraints reported no unconstrained
endpoint. The two outputs are fc_ack and irq, which have a wire bound in
place of an output delay, and the 32 unclocked pins were the spare flops,
whose clocks were tied.

The SCAN_SHIFT constraints now trace scan_en's buffer and inverter tree from
the net of its port and hold at 1 the SE pins of the 8,052 scan flops that it
reaches. The 237 clock gates' SE pins stay free, so every gate passes
scan_clk, and scan_en gets the tester's input delay so that the gates' test
enables are timed too. Any other load of the tree stops the constraints with
an error. The flow, its final reports, the gap report, the views and their
comparison with flat timing read the committed file as sign-off does, and the
procedure that renamed set_case_analysis is gone. The flow's repair stages
still free the scan flops' SE pins in their shift scene, so that the capture
paths on scan_clk get hold repair beside the shift paths.

The same session on the release layout of 2.2 (L32) with the committed
constraints gave only the first warning at both grades. Sign-off now times
u_wpath/t1_q[0], which sits behind a register clock gate, in SCAN_SHIFT.
Its SI pin, fed from u_wpath/t1_q[1], has the slacks given in the following
table (run F13).

==========  ===========  ===========
Corner      Setup (ps)   Hold (ps)
==========  ===========  ===========
SS          +9,578.7     +62.1
FF          +9,642.8     +21.7
==========  ===========  ===========

Every final timing report now runs check_setup and fails on an unconstrained
endpoint, an unclocked register pin or an output without a delay other than
fc_ack and irq. On L32 all 12 reports, three modes at two corners and two
grades, give 0 and 0. make shift-timing-case puts scan_en back at its port in
a copy of the constraints and must fail that report. On L32 it failed with
10,581 unconstrained endpoints.

Scan order
==========

The stitch took each clock tree's flops in vertical strips and ordered them
by location alone, so that neighbours in a chain often sat on leaves below
different register clock gates. A shift hop between two such leaves sees
their skew at FF and needs hold buffers. On the same placement, release 2.1's
stitch and the new one give the hops in the following table, where a piece is
a run of flops behind one gate. The gate of a flop is the driver of its clock
net before the tree is built.

================================  ===========  ===========
Shift hops                        Release 2.1  Release 2.2
================================  ===========  ===========
within one gate                   3,466        6,380
between ungated flops             708          1,013
between gates                     3,862        643
of which with an ungated end      707          94
================================  ===========  ===========

Each tree's flops are now cut into pieces of one gate, of at most 16 flops
within 15 um, which is about a leaf of the tree (median 13 flops on release
2.1's tree). The ungated flops are cut the same way, and each of their pieces
counts as a gate of its own. The strips take pieces in turn, so the 16 chains
keep their balance (15 of 526 or 527 flops on ctl_clk, one of 148 on hclk),
their scan ports and their ends near the south edge. Along each run of a
strip a gate's pieces follow each other.

Behind the tree the leaves are known. Each chain keeps its flops and both
ends, and a flop on the leaf of the one before it is drawn forward from up to
24 places down the chain. On L32 that cut the changes of leaf along the chains
from 1,551 to 896. The scan-shift check shifted all 16 chains of L32 with
every gate open (own checks at both grades).

Hold buffers
============

The hold repair could use only plain buffers, BUFx2 and BUFx4 at RVT, because
the dont_use pattern for the kit's xp cells also bars its HB delay cells.
Hold repair now takes the four HB cells, which give more delay per cell, and
every other step still bars them. At the tree stage of the first layout with
the new order, the same repair inserted 1,658 delay cells where plain buffers
had taken 3,255.

make hold-classes (flow/hold_classes.tcl) sorts the hold buffers of a final
database by the path they sit on. A buffer between a flop's output and another
flop's SI pin is a shift hop, within one gate, between ungated flops or
between gates. A buffer on a path from an input port or to an output port
counts as a port buffer, and every other one as functional. The following
table gives the classes of release 2.0 (its layout rebuilt from its tag, with
the final DEF of F11 byte for byte), of release 2.1 (L27) and of the layouts
of this record.

============================  =======  =======  =======  =======  =======
Path class                    2.0      2.1      L28      L29      L32
============================  =======  =======  =======  =======  =======
SI hop within a gate          0        4        25       26       7
SI hop between ungated flops  290      29       68       73       30
SI hop between gates          0        1,182    88       90       77
functional                    1,358    1,648    1,111    857      836
ports                         1,007    2,112    2,675    1,672    1,338
total                         2,655    4,975    3,967    2,718    2,288
============================  =======  =======  =======  =======  =======

L28 has the new constraints, the order by gate and the clocked spare flops.
L29 adds the delay cells, and L32 the order by leaf behind the tree and the
buffers on the clock mux's test inputs (section Views against flat timing). The shift hops took 1,215
buffers in release 2.1 and take 114 now.

The port class grew in release 2.1 for a reason outside the scan order. In
release 2.0 the input ports reached their registers through the banks' load
multiplexers, and 2.0's port hold buffers sat on the multiplexers' B1 pins.
The register clock gates replaced the multiplexers, so each port bit needs its
whole hold delay as buffers in front of the flop's D pin. In L28 the port
class grew again, to 2,675, because the port registers' clock arrivals spread
from 316.5 to 330.9 ps after the trim, against 316.5 to 326.0 ps in L27. The
delay cells brought it to 1,338. Most functional hold buffers sit on the
macros' write-data and address pins, which need 50 ps of hold at every corner.

Spare flops
===========

After the gating of release 2.1 only 61 ctl_clk leaves were ungated, and the
farthest spare flop, spare_u_rpath_8_flop, lay 39.8 um from one. A metal
patch on it would have needed that much new clock wire. The spare flops now
take their clock from ctl_clk's source net before the tree is built, so that
the tree builder hangs each one on an ungated leaf beside it. Their data,
scan input and enable stay tied. The own floorplan check of L32 finds each of
the 32 spare flops clocked from an ungated ctl_clk leaf (78 such leaves). The
check still fails a spare flop clocked from a gated leaf
(tests/cases/floorplan/gated_spare_leaf.def), and it holds a spare flop with
a tied clock to its reach of 40 um. The 32 spare flops take 0.036 mW at the
base grade (make power-breakdown on F13).

Views against flat timing
=========================

The views of release 2.1 failed the comparison with flat timing (run K11).
Run K14 found three causes on its FUNC_HI view at SS, varying one thing at a
time. The view is a faithful model of the router's own timer, because the
check's flat side run in the router instead of the sign-off timer passed
(worst difference 0.82 ps). Every difference therefore lies between the
router's timer and the sign-off timer.

* By default the router times two inputs of a gate that share a net as
  switching together. One OA331 on the path of hrdata[11] has A2 and A3 on one
  net, and its arc took 44.37 ps in the router against 58.09 ps in the
  sign-off timer. The views are now written with each input timed alone,
  which removed the pessimistic differences of up to 14.4 ps at the early
  arcs of hrdata and of 2.2 ps at the setup arc of ds_cmd_ready.
* The router gives a net held by case analysis no slew, while the sign-off
  timer propagates its slew and merges it through the held arc of a gate.
  scan_mode reached u_clk_ctrl/u_gate_hclk/B with 163 ps at SS, so the AND2's
  output slew was 17.1 ps in the sign-off timer against 9.1 ps in the router,
  and the hclk registers' clock arrived 1.8 ps later in flat timing than in
  the view. That made every AHB-Lite hold arc 1.8 ps optimistic. The stitch
  now puts a buffer beside the clock mux on each of its scan_mode and
  scan_clk inputs, four in all, and the AHB-Lite hold arcs are within 0.15 ps
  of flat timing.
* The rest, up to 0.5 ps, is the two timers' delay calculation. On the hold
  path of us_req_be[26] they differ by 0.07 ps in clock arrival, 0.02 ps in
  hold time and 0.06 ps at an input buffer with 113 ps of slew, and the
  view's table interpolation adds up to 0.15 ps. No setting of the router was
  found that removes it, and the tolerance of 0.2 ps was derived without it.

make views-flat-check on the views of L32 (run K15) passes FUNC_LO at FF and
fails the other 16 views of the two grades, which give the same differences.
No clock-to-output arc lies beyond its tolerance of 2.3 ps. The most
optimistic hold arcs are those of us_req_be[27], by 0.50 ps in FUNC_HI at SS
and 0.47 ps in FUNC_LO at SS, and the most optimistic setup arcs those of
scan_en, us_req_* and scan_in in SCAN_SHIFT, by up to 0.63 ps. The release 2.1
views were optimistic by up to 1.81 ps (hold of hwdata[0]) and pessimistic by
up to 14.21 ps (early fall of hrdata[11]). make views-flat-check-case still
fails on its raised arc (+31.71 ps). The Integration Notes give the margin
that the top must add at each group of ports.

Run K16 tried a third remedy: writing the view in the sign-off timer's own
kind, OpenSTA 3.1.0 (sta), from the hand-off netlist and SPEF of the release
layout with the committed FUNC_HI constraints, so that the view and the flat
side share one delay calculation. Its FUNC_HI view at SS took 110 s to write
and failed the check far worse: 4,673 of the 4,958 flat arcs were missing
from it, and of the rest 285 lay beyond the tolerance, up to 1,020 ps
optimistic (fc_req setup from ck_lo) and 379 ps at the early arcs of hrdata.
The views therefore stay written by the router. The same check on the
committed view of that mode and corner, in the same session, gave K15's
figures again (us_req_be[27] hold 0.50 ps optimistic). K16 did not look
into the writer's lost arcs further.

Results
=======

Both sign-off configurations of L32 ended SIGNOFF PASS with --record, F13 at
the base grade and G5 at LPDDR5X-8533, with 29 checks passed each. The
following table compares their figures with those of release 2.1 (F12 and
G4). Power and IR rest on the macros' typical-only views and are estimates.
The port-register and sink figures come from the own clock-tree check on the
extracted tree at SS, and the spare flops from the own floorplan check.

==================================  ===================  ===================
Figure, base grade / 8533           Release 2.1          Release 2.2
==================================  ===================  ===================
sign-off runs                       F12 / G4             F13 / G5
FUNC_HI setup at SS                 +165.3 / +60.3 ps    +173.3 / +63.8 ps
FUNC_LO setup at SS                 +439.3 / +347.5 ps   +410.8 / +310.8 ps
SCAN_SHIFT setup at SS              +644.0 / +514.9 ps   +644.1 / +514.9 ps
hold at FF, every mode              +14.0 ps             +14.4 ps
registers timed in SCAN_SHIFT       about 1,100          all 8,113
hold buffers                        4,975                2,288
power, block                        38.97 / 44.13 mW     38.87 / 44.02 mW
power outside the macros            6.63 / 7.50 mW       6.53 / 7.40 mW
power of the hold buffers           0.34 / 0.39 mW       0.14 / 0.16 mW
static IR drop, VDD                 0.68 / 0.77%         0.68 / 0.77%
placed cells                        39,032               36,315
cell area                           6,026.5 um2          5,762.6 um2
utilization, routed                 51.9%                50.5%
port registers, mean FUNC_HI / LO   320.8 / 319.5 ps     319.4 / 321.0 ps
port registers, range               313.9 to 326.1 ps    312.1 to 330.0 ps
latest ctl_clk sink, skew           329.6 ps, 23.0 ps    335.8 ps, 22.8 ps
spare flops                         within 39.8 um of    each clocked from
                                    an ungated leaf      an ungated leaf
==================================  ===================  ===================

The SCAN_SHIFT setup slack did not change, because its worst ends lie among
the ungated registers, and its hold now covers every shift hop. FUNC_LO lost
28.5 and 36.7 ps to the new placement of the tree and repair, and stays far
above its limit of 0. The SLVT share is 3.82% of the layout netlist, the
shortest ctl_clk phase 0.533 ns and 0.469 ns, and the four-state check, the
scan-shift check and every other own check pass at both grades on L32.
Mutants (28 of 30 and 16 of 20) and coverage (99.4% and 98.7% at the base
grade, 99.7% and 99.2% at 8533) are those of release 2.1. The LEF abstract is
the file of release 2.1, byte for byte.

Release run
===========

Run R6 built the release commit 66697da from a clean clone with
``make signoff SIGNOFF_FLAGS=--release`` in 139 minutes, 20 of them beside a
CI run. Its final DEF equals that of L32 byte for byte (sha256 8839caa7),
and it ended SIGNOFF PASS for both configurations with 30 checks passed
each, the record check among them with 19 of 19 figures within their bounds
and equal to those of F13 and G5 (FUNC_HI setup +173.3 and +63.8 ps, hold
+14.4 ps at FF, power 38.87 and 44.02 mW). Its rebuilt views equalled the
committed ones (25 of 25 at each grade).

What failed or went unchecked
=============================

* L30, the first layout with the order by leaf, was not finished: its finish
  stage ran while a second make in the same build folder rebuilt the same
  stages. L31 repeated it with the clock mux buffers added, and L32 rebuilt
  L31 from synthesis with the same final DEF.
* The views still fail the comparison with flat timing by up to 0.63 ps, from
  the two timers' delay calculation, after three remedies (K14's two fixes
  and K16's views written by the sign-off timer's kind, which lost most
  arcs). The tolerance was not widened.
* The flow's repair stages time the capture paths on scan_clk, which no
  sign-off mode times. The 7 hold buffers on the path from
  u_clk_ctrl/u_rst_sync_ctl/chain_q[2] to u_regs/cfg_quiet_q[0] add 426.5 ps
  there, and that path has 49.6 ps of FUNC_HI setup slack at LPDDR5X-8533
  before the timing ECO.
* The HB delay cells drive weakly. The worst slew at SS is now at a hold cell
  (hold6522/Y, 270.7 ps against the limit of 320 ps in F13).
* scan_clk reaches the port registers in SCAN_SHIFT 31.7 ps later at SS than
  in release 2.1 (mean 365.7 against 334.0 ps, F13 and F12), through its new
  buffer beside the clock mux.
