==============================================
Closure Routing
==============================================

.. sectnum::
   :suffix: .

Cause
=====

Layout run L3 ended detailed routing with 35 router markers and a short, all
within 0.1 um of a macro pin edge: the west edge of u_merge/u_mb_ram_0
(x 114.79 um), the east edge of u_mb_ram_1 (131.57 um), the west edge of
u_mb_ram_2 (136.97 um), and the shared channels of u_wbuf/u_data_ram_1
(38.18 um), u_wbuf/u_data_ram_3 (60.36 um) and u_ccache/u_data_ram_1
(175.92 um). Ten of the 19 nets in the router report were tie nets that drive
a write-mask pin, the shorted pair among them::

   violation type: Short
       srcs: net:net3830 net:net3832
       bbox = (114.7680, 31.5410) - (114.7920, 31.6190) on Layer M5

The netlist has one TIEHI on all 320 write-mask pins of u_mb_ram_0 to
u_mb_ram_3 and u_rq_ram. Repair after placement split it into 350 tie cells,
one for each pin, and detailed placement put each tie 1.1 to 3 um from its
pin, in the 3.2 um of rows that each 5.4 um channel kept between the tap
halos. The hold buffers of the macro inputs stood there as well. Every macro
pin is reached on M4 from the pin to the first M5 track outside the edge,
then by a V4 via, a short M5 stub to the nearest M6 track and a V5 via. The
pins are 0.144 um apart, so the stubs of neighbouring pins run towards each
other on that one M5 track, and every net that climbed from the cells in the
channel took the room that they needed.

Fix
===

Closure run C1 used the L3 netlist with these changes to the flow, which
followed commit b139108 and were not committed when C1 ran:

* flow/tapcell.tcl ends the rows a whole channel (5.4 um) short of each
  macro side, so no cell stands in a pin channel. The backs of each pair
  touch, so only the rows beside the east side of u_wbuf/u_data_ram_3 are
  lost as well.
* flow/macros.tcl extends the soft blockage of each channel 2.16 um above the
  macro top, to keep global placement out of the channel mouths. A hard
  blockage failed the placement check on the 1,917 fixed taps, end caps and
  clock gates under it, so the rows are cut instead.
* flow/place_detail.tcl joins the tied pins of each macro on one tie cell
  again, placed on the free site nearest to them, and keeps the net out of
  later repairs.

A related change names the clock-mux pins by their full path in the
constraints (commit b7a4113), so that a tie cell named after a clock gate no
longer matches them.

The figures of L3 and C1 are compared in the following table.

========================================== ================ ================
Figure                                     L3               C1
========================================== ================ ================
Row sites                                  1,009,080        934,281
Tie cells on macro inputs                  350              6 (one net each)
Hold buffers after the tree                2,001            2,296
Setup after the tree (ps)                  +8.4             +5.3
Hold after the tree (ps)                   +10.1            +10.0
Port registers, FUNC_HI (ps)               316.3            318.2
Edges over capacity, first route           21               6
Edges over capacity, after repair          24               3
Router markers                             35               2
Shorts                                     1                0
========================================== ================ ================

Last two markers
================

C1 left two markers at one place, between the read-data pins 37 and 40 of
u_wbuf/u_data_ram_1 on its west edge, in the channel that it shares with
u_data_ram_0::

   violation type: Lef58EolKeepOut
       srcs: net:_08566_ net:_08569_
       bbox = (38.1600, 7.9150) - (38.1600, 7.9570) on Layer M5

The read data of both macros in that channel leave east on M6 at the height
of their pins, so near y 7.5 to 8.3 um every M6 track is taken, and _08566_
runs 0.34 um up the edge M5 track to a free one, into the stub of _08569_.
The router found no solution in windows of up to 25 pitches. The attempts
that followed, each judged on the C1 database, are listed in the following
table. C3 lowered the capacity within 0.6 um of every pin edge, and C4 over
the lowest 9.4 um of every macro. C5b rerouted the 15 nets within 0.3 um of
the markers. C6 ran 31 rounds and C7 started from global routing. Only C6 was
kept, as flow/eco.tcl.

=== ============================================= ============ ==========================
Run Change                                        Stage judged Result
=== ============================================= ============ ==========================
C2  100 congestion iterations in global routing   route_global the same 3 edges over
C3  capacity 0.5 on M4 to M6 near every pin edge  route_global 312 edges over, stopped
C4  capacity 0.3 and 0.5 on M6 over the read data route_global 12 and 15 edges over
C5  wires of the 2 nets removed and rerouted      eco          2 opens at their far pins
C5b wires of 15 nearby nets removed and rerouted  eco          15 opens, stopped
C6  detailed routing resumed from the wires       eco          the same 2 markers
C6b the router's own marker repair                eco          2 markers left
C7  wires allowed between tracks                  route_detail 17 markers after 11 rounds
=== ============================================= ============ ==========================

Not checked
===========

The two markers at u_wbuf/u_data_ram_1 remain, and the routing check of
sign-off allows none. The C1 database has not been through sign-off, so its
DRC, LVS and timing with extracted parasitics are not known. The timing
figures of C1 are the flow's own, with global-route parasitics (setup
+13.3 ps, hold +11.3 ps and 10,255 um2 after repair). The main build was run
again with the same inputs and matched C1 through global routing.
