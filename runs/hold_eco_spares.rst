==============================================
Hold ECO, spare cells and port buffers
==============================================

.. sectnum::
   :suffix: .

Cause
=====

Release 1.0 (run R1) left 3.4 ps of hold in SCAN_SHIFT at FF (scan_in[3] to
the first flop of chain 3) and 4.1 ps in FUNC_HI and FUNC_LO at FF (a write
data pin of u_merge/u_mb_ram_2). Hold inside a block reads 4 to 6 ps worse
when the chip is timed flat, so the block must carry at least 10 ps itself.
The flow repaired hold with a 10 ps margin on placement and global-route
parasitics only, and extraction took 6 to 7 ps of it away. The same layout
had 2,832 hold buffers, and its worst FUNC_HI setup path ran through five of
them. The runs of this record add a timing ECO stage on the extracted routed
layout, spare cells and port buffers at their pins, and end with the layout
of release 1.1.

Hold checks behind the worst setup path
=======================================

Run H1 took the routed database of release 1.0 (run L5) through a first
version of the timing ECO. Its report names, for each hold buffer on a FUNC_HI
path with less than 60 ps of setup slack, the worst hold check through that
buffer over all six scenes. For the worst path of release 1.0 it gave::

   worst setup path (before, slow_func_hi): ds_rsp_valid to u_rpath/r1_data_q[245]$_DFFE_PP_/D,
     slack 38.1 ps, 5 hold buffers with 172.8 ps: hold5899 hold7934 hold6692 hold7333 hold8189
   buffer     scene            hold (ps)  end, start
   hold5899   fast_func_hi          31.3  u_rpath/r1_data_q[151]$_DFFE_PP_/D, ds_rsp_valid
   hold7934   fast_func_hi          31.3  u_rpath/r1_data_q[151]$_DFFE_PP_/D, ds_rsp_valid
   hold6692   fast_func_hi          37.6  u_rpath/r1_data_q[245]$_DFFE_PP_/D, ds_rsp_data[245]
   hold7333   fast_func_hi          37.6  u_rpath/r1_data_q[245]$_DFFE_PP_/D, ds_rsp_data[245]
   hold8189   fast_func_hi          37.6  u_rpath/r1_data_q[245]$_DFFE_PP_/D, ds_rsp_data[245]

The two buffers ahead of the port buffer serve the enable branch of another
bit (r1_data_q[151]), and the three in front of the D pin serve the check
from the bit's own data input, ds_rsp_data[245], which joins the enable in
the load mux. None serves a hold check of the path they slow. Of the 92 hold
buffers on the 33 paths, 90 stood in threes in front of the D pins of 30 bits
of the read-return input register, each for the check from its own data
input. The stage takes such buffers out and repairs hold again with the setup
of those paths kept above a bound, so that the delay lands on the data-input
branch. In H1 that took the worst FUNC_HI setup from 38.1 to 46.2 ps and the
fast-corner hold from 5.5 to 14.2 ps in the flow's timer. The sign-off
checks slack, electrical and routing passed on that layout, with setup
+57.3 ps (FUNC_HI, SS) and hold +13.7 ps (FUNC_HI, FF, hwdata[15] to
u_regs/quiet_config_q[15]).

Runs on the release netlist
===========================

Runs L6 to L12 took the synthesized netlist of release 1.0 (the RTL is
unchanged) through the whole flow with spare cells, which change the base
layers. The figures below are the flow's own, from the extraction at the end
of the timing ECO (the router's timer, see section 5 for how they compare with
sign-off).

=====  ==========================================  ===========  =========  ============  =======
Run    Change                                      Setup        Hold, FF   Hold buffers  Markers
                                                   FUNC_HI SS   (ps)       after ECO
                                                   (ps)
=====  ==========================================  ===========  =========  ============  =======
L6     spares, scan_mode buffers, ECO bound 60 ps  79.0         14.1       3,810         0
L7     bound 120 ps, second repair pass always     80.3         14.1       4,377         0
L8     second pass only for ends that still miss   99.6         14.1       3,761         0
L9     port buffers fixed at their pins            84.8         14.9       4,170         0
L10    repair of missed ends only                  84.9         14.2       2,700         0
L11    scan port buffers kept, extraction first    49.3         14.1       2,704         0
L12    port buffers within 2.16 um along a row     43.8         14.3       2,797         0
=====  ==========================================  ===========  =========  ============  =======

L6
   With spares and the scan_mode buffers, the placement moved and no FUNC_HI
   path was under 60 ps before the ECO (worst 96.4 ps, three hold buffers),
   so the stage removed nothing. Its own repair then put hold delay on
   setup paths again: the worst path after it, us_req_valid to
   u_req_in/in_data_q[224], carried four hold buffers with 122.8 ps. The
   bound was raised to 120 ps, and the first repair pass keeps those paths
   above it.

L7
   469 buffers came off 359 paths, and the first pass mended every end with
   1,273 buffers. A second pass at a 45 ps setup bound, run always, added
   616 more, because the router's hold repair also pads ends that already
   meet the margin, and took the worst path back to 80.3 ps with five hold
   buffers (165.9 ps). The second pass now runs only if an end still misses.

L8
   The worst FUNC_HI path (u_rpath/issue_q[0] to a dirty-mask macro address
   pin) carried no hold buffer, at 99.6 ps. The picture of the layout showed
   480 port buffers 20 um and more from their pins, drawn into the die by
   global placement.

L9
   The port buffers stand in the rows at their pins from global placement
   on, dont_touch. The floorplan check then failed on five scan chains:
   setup repair at the clock tree had driven the scan input of
   u_req_in/in_be_q[2] through an inverter pair whose first inverter is
   shared with the functional fan-out of u_req_in/in_be_q[11], and the
   check followed buffers only. The check now follows inverters as well,
   and the scan shift simulation passed through all 16 chains. The ECO's
   repair added 1,544 buffers for about 60 ends, most of them padding.

L10
   The make include passes the router's option that mends only the ends that
   miss; the ECO then added 74 buffers. The whole sign-off run F4 on this
   layout failed one item: setup repair at the clock tree had taken out the
   port buffer of scan_in[6] (electrical, port_buffers). Hold was +10.7 ps
   at SCAN_SHIFT FF (scan_in[9] to u_rpath/r2_data_q[122]/SI), where the
   flow had read 14.2 ps.

L11
   The scan port buffers are dont_touch, and the ECO extracts the routed
   layout before it reads the constraints. The port budgets take as
   reference the register nearest the mean clock arrival when the
   constraints are read; read before any parasitics, the flow's reference
   for the scan inputs lay 3.5 ps from sign-off's. With the scan input
   buffers kept, the clock-tree repair took a different course, and the
   worst FUNC_HI path is now a flop-to-flop path in the check cache
   (u_ccache/pin_q[14][2] to u_ccache/flush_entry_q[0]) with no hold buffer.
   The whole sign-off run F5 on this layout passed, with +56.9 ps of setup
   and +12.3 ps of hold. A count of the port buffers by their distance to
   the pin then found 186 still 20 um and more from it, up to 56 um along
   the north row: the placement procedure searched a whole row, 108 um
   either way, before it tried the next.

L12
   Port buffers search 2.16 um either way in each row and take a lower row
   first. Two scan output buffers in the south gap stand 21 um from their
   pins and every other port buffer within 20 um. The ECO took 733 hold
   buffers off 776 paths under 120 ps (one, hold6052 behind us_rsp_ready,
   is a feedthrough that the repair keeps) and added 770. This layout is
   that of release 1.1, signed off in run F6.

The ECO report of L12 lists the ends under the margin by kind before its
repair, and the hold checks that the buffers on the worst setup paths
serve::

   scene              kind of end              ends worst (ps)
   fast_func_hi       flop to SI                 41       10.9
   fast_func_hi       flop to flop                4       11.3
   fast_scan_shift    flop to SI                 46        6.0
   fast_scan_shift    flop to flop                2       11.3
   worst setup paths: 776 under 120 ps in slow_func_hi, 734 hold buffers on them
   buffer     scene            hold (ps)  end, start
   hold7918   fast_scan_shift       27.9  u_req_in/in_data_q[12]$_DFFE_PP_/D, us_req_valid
   hold6676   fast_scan_shift       30.4  u_req_in/in_data_q[187]$_DFFE_PP_/D, us_req_data[187]
   (733 hold buffers removed, 770 inserted by the first repair pass)
   fast_scan_shift           706.6         14.3

No macro input and no port is among the ends under 14 ps before the ECO,
since the clock-tree and global-route repairs had already padded those
classes: the register files ask 50 ps of hold, and the ports have a minimum
input delay of 0 at the mean clock arrival. The buffers that the ECO takes
off the worst setup paths serve exactly those port checks, in SCAN_SHIFT at
FF, where the data inputs of the upstream request register (us_req_data,
us_req_valid) reach registers clocked after the mean. The ends that the ECO
itself mends are shift paths between the hclk and ctl_clk trees and within
the units, and a few flop-to-flop paths.

Spare cells
===========

Run SP1 took the spares stage through the flow of release 1.0 with the first
version of the timing ECO (that of run H1). Against the layout of release
1.0 it gave the following figures, from the flow's own reports up to global
routing.

============================================  ===============  ===============
Figure                                        Release 1.0      SP1, spares
============================================  ===============  ===============
setup / hold after the clock tree (ps, est.)  45.7 / 10.1      38.9 / 10.0
setup / hold after global routing (ps, est.)  17.9 / 10.7      44.2 / 9.8
utilization, floorplan check                  53.3%            53.6%
global-route overflow; router markers         25; 0            21; 0
============================================  ===============  ===============

The sign-off checks structure, placement, equiv and rtl passed on SP1
without an entry for the spares, and slack passed with +60.7 ps of setup
(FUNC_HI, SS) and +15.5 ps of hold (SCAN_SHIFT, FF). The check electrical
failed on it: the
scan_mode net, 275 um long, was left on one port buffer and reached 548 ps of
slew at the scan-out gates against 320 ps. scan_mode now gets one buffer for
each quarter of the die. All 384 spare gates and 32 ties survived repair, the
clock tree, routing, the timing ECO and fill in every run of this record.

Flow against sign-off
=====================

The timing ECO reports the worst setup and hold of each scene from its own
extraction of the routed layout, and the whole sign-off run F6 timed the same
layout (L12), with fill, one mode and corner at a time. Their figures are
given in the following table.

==========  ======  ============  ============  ===========  ===========
Mode        Corner  Setup, flow   Setup,        Hold, flow   Hold,
                    (ps)          sign-off      (ps)         sign-off
                                  (ps)                       (ps)
==========  ======  ============  ============  ===========  ===========
FUNC_HI     SS      43.8          51.6          36.6         36.7
FUNC_HI     FF      262.7         271.4         14.3         12.6
FUNC_LO     SS      357.8         365.0         36.6         36.7
FUNC_LO     FF      703.4         706.5         14.3         12.6
SCAN_SHIFT  SS      641.1         642.2         36.6         36.7
SCAN_SHIFT  FF      706.6         706.9         14.3         12.6
==========  ======  ============  ============  ===========  ===========

Hold agrees within 2 ps in every scene. The sign-off extraction of the filled
layout reads hold 1.7 ps worse at FF, on a write-data pin of a register file
(u_wbuf/u_data_ram_0/u_macro/wdata_in[54]), which the flow reads at 14 ps or
more. In run F5 the largest difference was 1.8 ps, on a port end. Setup does
not agree within 2 ps in FUNC_HI and FUNC_LO: the flow's timer reads 7.8 ps
(FUNC_HI, SS), 8.7 ps (FUNC_HI, FF) and 7.2 ps (FUNC_LO, SS) less. Its path
reports show no clock reconvergence pessimism removal on ctl_clk paths
("clock reconvergence pessimism 0.0"), while sign-off credits 7 to 11 ps for
the common part of the tree from the PLL pin through the mux and the root
delay buffers. On the layout of release 1.0, read with the sign-off run's own
parasitics in one mode and corner, the flow's timer gave 38.8 ps for the path
that sign-off gave 49.3 ps, and a pessimism credit of 0.0 against sign-off's
11.1 ps, which accounts for the difference. The flow's setup figures are
therefore pessimistic, and the ECO's setup bounds of 45 and 120 ps hold with
that much more in sign-off.

The whole sign-off run F6 ended::

   PASS  rebuilt      13 of 13 items passed, 28 s
   PASS  electrical   19 of 19 items passed, 251 s
   PASS  slack        72 of 72 items passed, 252 s
   figures: ... cell_area_um2=6249.8 wire_length_um=4.0401e+05 power_mw=47.639 period_ns=1.0667
     setup_slack_ns=0.051628 hold_slack_ns=0.012573 ...
   SIGNOFF PASS iecc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures before and after, release 1.0 (run R1) against F6, are given in
the following table.

=============================================  ==============  ==============
Figure                                         R1              F6
=============================================  ==============  ==============
hold, FUNC_HI and FUNC_LO at FF                +4.1 ps         +12.6 ps
hold, SCAN_SHIFT at FF                         +3.4 ps         +12.6 ps
setup, FUNC_HI at SS                           +49.3 ps        +51.6 ps
setup, FUNC_LO at SS                           +400.0 ps       +365.0 ps
hold buffers                                   2,832           2,797
hold delay on the worst FUNC_HI setup path     172.8 ps (5)    none
placed cells                                   41,725          42,033
spare cells                                    none            416
port buffers 20 um or more from their pin      495             2
router markers                                 0               0
=============================================  ==============  ==============

Counts made for this record
===========================

Three sets of figures come from short queries made for this record and not
from the flow or a check: the port buffers 20 um and more from their pins
(495 in the final DEF of release 1.0, 186 in L11, 2 in L12), the spare cells
by region of the die (L12), and the path of release 1.0 read by the flow's
timer with the sign-off run's parasitics (section 5). The floorplan check
itself counts the spare cells and checks their places against the channels.

Not checked
===========

The runs L6 to L9 were not signed off, and their figures are the flow's. The
netlist and the hand-off views were not compared with flat timing at a top
level. The metal-only patch procedure for the spare cells has not been
carried out on the database.
