==============================================
Closure to Sign-off
==============================================

.. sectnum::
   :suffix: .

Starting point
==============

The whole sign-off run F2 (layout of commit 7608233) failed on three classes,
which the port-buffer trial P1 showed to interact: routing (18 markers at
facing macro pin edges), slack (SCAN_SHIFT hold -130.5 ps on 37 paths between
the hclk and ctl_clk trees, shift output hold -64 ps) and electrical (543 ports
meet logic with no buffer). The closure runs below carry all three fixes in one
flow on the frozen outline. Runs A1 to B3 used the netlist of RTL e257064 (S3),
runs L5 and X1 the netlist of the RTL with the 64-slot write buffer (S4).

Macro row
=========

In F2 both macros of a facing pair stood the same way up, so both read-data
buses left into their shared channel at the same heights, and each pin height
needed two of the 2.1 free M6 tracks there. Turning one macro of each pair top
to bottom staggers the buses. Two choices were judged at global route.

Run A1 turned the west-pin macro of each pair (MX). Its read data then leave
at the top of the macro, where the 256-bit write-buffer read data cross the
macro field on M6 towards the write path. Global routing ended with 11 edges
over capacity, all but two at the pin edge and channel mouth of
u_merge/u_mb_ram_3 (x 139.6 to 140.8 um)::

   violation type: Horizontal congestion
       srcs: net:_08494_ ... (u_wbuf/u_data_ram_0 rdata_out[29], u_wbuf/u_data_ram_1 rdata_out[...], u_merge/u_mb_ram_3 rdata_out[23], ...)
       comment: capacity:23 usage:24 congestion:1

Run B1 turned the east-pin macro of each pair instead (R180), and both groups
turn their backs to the centre gap, so that the 127 south pins lie in the gap
and not under u_merge/u_mb_ram_0 and its channel, as they did in F2. Global
routing ended with 8 edges over. Detailed routing then stopped at once, with
1,442 macro pins off their M4 tracks::

   [ERROR DRT-0073] No access point for u_req_queue\/u_rq_ram\/u_macro/rdata_out[0] (fakeregfile_64x64).
   1442 pins of blocks lie on no track of their layer

A macro turned top to bottom puts its pins half an M4 track off the grid that
the kit drew them on. Run B2 lifts such macros by that half track (0.024 um).
Global routing then ended with 5 edges over, at most 1 on an edge, and detailed
routing with 2 markers, both cut spacing between two vias of one net: a V4 pair
on the write-mask tie net of u_wbuf/u_data_ram_1, and a V5 pair on a write-data
net of u_ccache/u_data_ram_1. Rerouting them in the eco stage, routing them
first, and rerouting with three other router seeds left both. Sign-off on B2
added a drawing fault that the router does not check::

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (131.84, 88.43)

The router had drawn M1 wires and patches beside a cell's M1 pin there,
because the flow let it route on M1. Run B3 routes from M2 up, as the kit's
stock flow does. Detailed routing ended with 0 markers in 76 s, and the
sign-off checks routing, drc, lvs, slack and electrical passed.

Shift hold
==========

The SCAN_SHIFT constraints were added as a third mode, with a slow and a fast
scene, after the functional repairs of the tree stage and again after global
routing. The first such run repaired 1,188 shift ends with 1,895 hold buffers,
634 of them at macro write-data pins that met hold in both functional modes.
The scenes had been made after the parasitics were estimated, so they timed
every wire as zero::

   (FUNC_HI, fast)    19.5    49.3   28.5  267.2 v rebuffer2058/Y (INVx3_ASAP7_75t_R)
   (SCAN_SHIFT, fast)  6.2    15.5   11.9  193.4 v rebuffer2058/Y (INVx3_ASAP7_75t_R)

With the estimate made again after the shift scenes are defined, the tree
stage found 191 to 229 shift ends and inserted 434 to 471 buffers, and global
routing a few more. The hold margin of the shift repair is 10 ps, as for the
functional modes.

Port buffers
============

buffer_ports puts a BUFx2 on each input and output before global placement
(622 and 619), and insert_buffer puts one on each scan port after stitching
(35), since stitching rewires those ports. scan_en and scan_mode get their
buffer trees from repair_design after stitching. No slew or capacitance limit
was broken at any corner.

Results
=======

The sign-off checks routing, drc, slack and electrical were run on the B3
layout and on the layout of the current RTL (run X1, layout L5). The figures
are given in the following table, each from the sign-off report.

================================  ===============  ===============  ===============
Figure                            F2               B3               X1
================================  ===============  ===============  ===============
router markers (sign-off)         18               0                0
DRC rules broken beyond stock     0                0                0
ports without a buffer            543              0                0
FUNC_HI setup, SS                 +47.0 ps         +122.3 ps        +49.3 ps
functional hold, FF               +9.6 ps          +8.5 ps          +4.1 ps
SCAN_SHIFT hold                   -130.5 ps (SS)   +6.0 ps (FF)     +3.4 ps (FF)
SCAN_SHIFT output hold            -64 ps           +59.6 ps (FF)    +57.0 ps (FF)
================================  ===============  ===============  ===============

The worst FUNC_HI setup path of X1 runs from the ds_rsp_valid port to the
load enables of the read-return input register (u_rpath/r1_data_q), whose
fan-out of 256 flops lies behind the port buffer and the 530 ps input budget.
Its worst functional hold end is a macro write-data pin
(u_merge/u_mb_ram_2/wdata_in[41] at FF), and its worst shift hold end a scan
input (scan_in[3] to the first flop of chain 3 at FF). B3, on the older netlist,
had its worst setup path elsewhere (from u_rpath/s1_fast_q), so the margin of
this input path follows the placement of its fan-out.

Whole sign-off
==============

Run F3, the whole sign-off of the L5 layout with --record, ended SIGNOFF PASS
with every check passed or not applicable, and it wrote runs/signoff.csv. Its
main figures are FUNC_HI setup +49.3 ps, worst hold +3.4 ps, 47.7 mW and
0.68% IR drop (both estimates), and 34,982 cells by the size check, buffers
and ties aside. The project's own checks passed on the same layout.

Not checked
===========

B3 and X1 ran only the checks named above. The sign-off DRC deck ran on 44 of
the die's 220 windows in every run. B3 was not taken to a whole sign-off run.

L5 went to detailed routing with 25 global-route edges over capacity, each by
one track (10 on M2, 8 on M4, 7 on M6), near the channel mouths of
u_merge/u_mb_ram_2 and u_mb_ram_3 and of u_ccache/u_data_ram_0 (x 139 to
153 um, y 36 to 45 um). Detailed routing cleared them without a marker, so no
further change was made for them; the M5 and M6 usage along each pin edge was
not read out of the congestion report for L5.
