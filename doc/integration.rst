==============================================
iecc Integration Notes
==============================================

.. sectnum::
   :suffix: .

Design
======

One iecc block serves each LPDDR5 x32 channel, between the controller's
arbiter (upstream) and its protocol engine (downstream). It is delivered as a
hard block of 214.436 x 97.470 um, routed on M1 to M7. The controller core
abuts the north edge, where all wide interfaces lie. The clocks, resets,
AHB-Lite registers and scan ports are on the south edge. The ports, their
protocols and the registers are specified in the Interface specification. This
document gives what the controller and the chip must do for the block to work
as specified.


Controller obligations
======================

Upstream
--------

The arbiter must meet the following rules.

* Once us_req_valid is 1, it stays 1 with the same command, data and byte
  enables until the beat is accepted, except at a reset of the ctl_clk domain.
* A write is two beats, and no other request is placed between them. A write
  whose first beat was accepted before a reset of the ctl_clk domain is lost,
  and its second beat must not be offered after the reset.
* us_rsp_ready must not wait for us_req_ready, because read data can only
  leave the block when it is taken, and requests stall behind the reads in
  flight.
* Granule indexes of 58,720,256 or more are range errors. They are answered
  and logged, but are not a means of normal operation.

Downstream
----------

The protocol engine must meet the following rules.

* It executes commands in the order in which it accepts them, and returns the
  data of each read as two beats on ds_rsp, in the same order.
* It never needs to stall ds_rsp, because the block takes a beat in every
  cycle and reserves merge-buffer space before it issues a data read.
* It takes the command of a write from the first of its two transfers.
  ds_wmask bit k set to 1 means that byte k of the beat is not written.
* It sends no ds_rsp beat for which no read is outstanding. Beats of reads
  accepted before a reset of the ctl_clk domain are the exception, and must
  arrive within the quiet time of section 3.
* When rst_n cuts a write between its two transfers, the protocol engine drops
  the half write, because its second transfer never comes.
* ds_cmd_ready can be 0 for any time. It must be 0 during the rate change, as
  section 2.3 states.

Rate change
-----------

A rate change follows the sequence below. The testbench's controller model
asserts each step.

#. Set ds_cmd_ready to 0, and keep it at 0 until step 6 is complete.
#. Wait until all reads that the downstream has accepted have returned both
   their beats. A read accepted after fc_req rises would be lost in the clock
   switch.
#. Set fc_lo to the new rate (1 for ck_lo), then raise fc_req. fc_lo stays
   stable until fc_ack has fallen.
#. Wait for fc_ack to rise. The block answers within 24 ck_lo cycles.
#. Change the controller's own clock, and only while fc_ack is 1. Then drop
   fc_req.
#. Wait for fc_ack to fall, again within 24 ck_lo cycles, then release
   ds_cmd_ready.

The upstream side needs no preparation. From the cycle in which the block
samples fc_req at 1 until it samples it at 0, us_req_ready and us_rsp_valid
are 0 and the block ignores us_req_valid and us_rsp_ready. Beats that wait in
the block are presented again after the change. rst_n must not be asserted
during the handshake. A handshake can also run while rst_n is 0, for example
to set the rate before the release, and rst_n then stays 0 until fc_ack has
fallen.


Quiet time
==========

After rst_n is released, the block issues no downstream command and discards
all ds_rsp beats for QUIET ctl_clk cycles. Each read that the downstream
accepted before the reset must return within that time. Otherwise a late beat
is taken as data of a new read. The register is given in the following table.

========  =======  ======  ======  ==========  ==================================
Register  Offset   Bits    Access  Reset       Content
========  =======  ======  ======  ==========  ==================================
QUIET     0x020    [15:0]  RW      1024        quiet time after rst_n, in ctl_clk
                                               cycles, values under 64 act as 64
========  =======  ======  ======  ==========  ==================================

At most 64 data reads and 64 check reads can be outstanding, which is 256
beats. The downstream returns at most one beat per cycle, so the rule for the
register is the following.

   QUIET >= 256 + the controller's longest read latency, in ctl_clk cycles

The longest read latency includes the controller's queueing, row conflicts and
any refresh that it schedules ahead of a read. It must be counted in the
cycles of the faster mode, ck_hi, because a given latency is more ctl_clk
cycles there. The reset value of 1024 covers a longest latency of 768 cycles,
or 819 ns. A larger value is written to QUIET after every hresetn, and is kept
across rst_n because the register is in the hclk domain. The quiet time only
delays new downstream commands, because upstream requests are accepted and
queued as soon as the internal reset has ended.


Resets
======

Reset of the ctl_clk domain
---------------------------

rst_n is asynchronous at the pin and is synchronized inside the block. The
chip must meet the following rules.

* rst_n is not asserted during a rate-change handshake. A handshake may start
  while rst_n is 0, and rst_n then stays 0 until fc_ack has fallen.
* Both PLL clocks run while rst_n is 0, because the ctl_clk reset is
  synchronous and needs ctl_clk edges, and the mux select settles in ck_lo.
  fc_lo names the rate in use, or the new rate while a handshake runs in the
  reset, so that the reset alone does not change the rate.
* rst_n stays 0 for at least 16 ck_lo cycles (about 34 ns), at power-up and at
  every later reset. At power-up the mux enables have no reset and settle
  within that time, and ctl_clk can carry both clocks until they have.
* At power-up fc_req is 0 and hclk runs while rst_n is 0, because the
  rate-change machine and the register handshake take their power-up state
  from rst_n.

A reset of the ctl_clk domain loses the dirty check bytes held in the check
cache, and granules whose check bytes were dirty then read back with errors. A
planned reset therefore follows the sequence below.

#. Stop issuing upstream requests, and take all outstanding read returns.
#. Write 1 to CTRL.FLUSH.
#. Poll STATUS until FLUSH_BUSY reads 0.
#. Wait until the downstream has executed all accepted commands.
#. Assert rst_n.

An unplanned reset, for example after a controller fault, is allowed at any
time outside a rate change. Its effect on memory is stated in the Interface
specification, section 12.1.

Reset of the hclk domain
------------------------

hresetn is the AHB-Lite bus reset. The system must release it synchronously to
hclk, because the block uses it without a synchronizer. While it is 0 the AHB
master issues no transfer, as the AHB-Lite protocol requires. It can be
asserted while traffic runs on ctl_clk, which continues unchanged. The ctl_clk
domain then returns to the reset configuration (for example QUIET = 1024), so
a non-default QUIET must be written again after an hresetn.


Clocks and timing at the boundary
=================================

Clocks
------

The clock ports are given in the following table. ctl_clk is made inside the
block by a glitch-free mux of ck_hi and ck_lo, and ck_hi, ck_lo and hclk are
asynchronous to each other.

==========  ===========  ==========  ==================================  ==========================
Port        Period       Frequency   Clocks inside the block             Modes
==========  ===========  ==========  ==================================  ==========================
ck_hi       1.066667 ns  937.5 MHz   ctl_clk in FUNC_HI, mux select      every mode
ck_lo       2.133333 ns  468.75 MHz  ctl_clk in FUNC_LO, mux select,     every mode
                                     fc_ack
hclk        2.5 ns       400 MHz     AHB-Lite registers                  FUNC_HI and FUNC_LO, held
                                                                         low in SCAN_SHIFT
scan_clk    10 ns        100 MHz     every scan flop, in shift only      SCAN_SHIFT, held low
                                                                         otherwise
==========  ===========  ==========  ==================================  ==========================

The controller core balances its own clock against the block's port
registers. These are clocked 320 +/- 25 ps after the ck_hi pin in FUNC_HI and
320 +/- 25 ps after the ck_lo pin in FUNC_LO, as one tree behind the mux
serves both PLL inputs. The block itself holds their mean within 320 +/- 5 ps
and each of them within 305 to 335 ps, so that later changes of the tree stay
inside the band. The targets of the ctl_clk tree at SS and the figures
measured on the release layout of 2.2 (run L32) with extracted parasitics are
given in the following table. They hold at both grades, because the layout
is the same. They come from the project's clock-tree check, which counts
1,181 port registers.

=======================================  ===============  ==========  ==========
Figure at SS                             Target           FUNC_HI     FUNC_LO
=======================================  ===============  ==========  ==========
port-register latency from the PLL pin   295 to 345 ps    312.1 to    313.7 to
                                                          328.4 ps    330.0 ps
mean port-register latency               315 to 325 ps    319.4 ps    321.0 ps
insertion delay to the latest sink       350 ps or less   334.2 ps    335.8 ps
insertion delay to the earliest sink                      311.4 ps    313.0 ps
skew between sinks                       80 ps or less    22.8 ps     22.8 ps
=======================================  ===============  ==========  ==========

The sign-off run F13 measures a mean of 321.2 ps over 1,197 port registers
in FUNC_HI at SS, and a port skew of 9.3 ps against its limit of 53.3 ps.

The sinks are every flop and macro clock pin on the ctl_clk tree, the flops
behind the register clock gates included. hclk reached the AHB-Lite
registers at a mean of 127.0 ps on release 2.1's layout (F12), counted from
the hclk pin, and the AHB-Lite master balances against it as the controller
does against ctl_clk.

Budgets
-------

The port budgets are shares of the clock period, counted from the mean
arrival of the port's clock at the block's port registers (ctl_clk for us_*
and ds_*, hclk for the AHB-Lite ports and scan_clk in SCAN_SHIFT). The part of
each period given to the outside of the block is the following.

==========================  =========  =======  =======  ==========  ===========================
Ports                       Direction  FUNC_HI  FUNC_LO  SCAN_SHIFT  Outside the block
==========================  =========  =======  =======  ==========  ===========================
us_*                        in         480 ps   960 ps   4 ns        launch and wire to the pin
us_*                        out        480 ps   960 ps   4 ns        wire from the pin and setup
ds_*                        in         530 ps   1060 ps  4 ns        launch and wire to the pin
ds_*                        out        430 ps   860 ps   4 ns        wire from the pin and setup
AHB-Lite ports, hresetn     in, out    1100 ps  1100 ps  4 ns        as for us_*
scan_in, scan_en, scan_out  in, out                      4 ns        tester
==========================  =========  =======  =======  ==========  ===========================

The minimum delay is 0 on every port, so an input may change right after the
reference edge, and an output holds its value until that edge. The block
assumes that each input is driven by a BUFx4_ASAP7_75t_R and that each output
drives 5 fF. Setup uncertainty is 32 ps in FUNC_HI, 64 ps in FUNC_LO and 300 ps
in SCAN_SHIFT on every clock, and hold uncertainty is 8 ps.

Asynchronous and static ports
-----------------------------

fc_req, fc_lo and rst_n are sampled through synchronizers, and fc_ack and irq
come from registers (fc_ack in ck_lo, irq in hclk). Their delays inside the
block are bounded at 1.0 ns in every mode and have no timing relation to any
clock at the boundary, so the top times them only up to its own synchronizers.
scan_mode is static in every mode. scan_en is static in the functional modes
and is timed as a tester input in SCAN_SHIFT, as section 7.1 gives.

Hold at the block's ports and inside it
---------------------------------------

Hold is checked inside the block at SS and FF in FUNC_HI, FUNC_LO and
SCAN_SHIFT. Hold paths inside a block read 4 to 6 ps worse when the chip is
timed flat than in the block's own sign-off, and the top cannot repair them,
so the block carries that margin itself. Its layout is repaired to 14 ps on
the extracted routed layout. The sign-off runs of release 2.2 (F13 and G5)
give the least hold slack over the three modes of the following table.

======  ===========  ===========
Corner  F13          G5
======  ===========  ===========
FF      +14.4 ps     +14.4 ps
TT      +22.0 ps     +22.0 ps
SS      +30.9 ps     +30.9 ps
======  ===========  ===========

At FF the least slack is the same in every mode, and both grades agree,
since hold does not depend on the period. The sign-off runs of release 2.1
(F12 and G4) gave the least hold slack of each mode in the following table.

==========  =========  ===========  ================================================
Mode        Corner     Hold slack   Worst end
==========  =========  ===========  ================================================
FUNC_HI     FF         +14.1 ps     scan input of u_rpath/info_q[671]
FUNC_HI     SS         +35.4 ps     scan input of u_rpath/info_q[1032]
FUNC_LO     FF         +14.1 ps     scan input of u_rpath/info_q[671]
FUNC_LO     SS         +35.4 ps     scan input of u_rpath/info_q[1032]
SCAN_SHIFT  FF         +14.0 ps     us_req_data[51] to u_req_in/in_data_q[51]
SCAN_SHIFT  SS         +35.4 ps     scan input of u_rpath/info_q[1032]
==========  =========  ===========  ================================================

In release 2.2 the SCAN_SHIFT constraints hold the SE pins of the scan flops
at 1 and leave scan_en and the clock gates' test enables free, so sign-off
times every register in shift, those behind the clock gates included. In
release 2.1 the constraints held scan_en at its port, and a gate whose test
enable is held at 1 passes no clock in static timing (section 12.2). The
final timing report of L27, which held the SE pins instead, gave the same
least slacks.

In release 2.1 the worst end at an input port in the functional modes was
hwdata[4] at u_regs/quiet_config_q[4], with +14.3 ps at FF in both runs, and
in SCAN_SHIFT it was the worst end of the table. The minimum input delay of
0 of these ports counts from the mean arrival of hclk or scan_clk at the
port registers. Every port has a buffer in the rows at its pin, so the top's
hold paths to and from the block end at one buffer pin, whose timing the
Liberty views give. Beyond its own hold margin, the top needs only the
margins of section 9.3 at the block's inputs, which cover the differences
between the views and flat timing.


Outline and pins
================

Outline
-------

The outline is frozen. Its figures are given in the following table, with
coordinates in um from the south-west corner of the die.

================  ===========================================================
Item              Value
================  ===========================================================
die               214.436 x 97.470 um (20,901 um2), long edge north
core              210.114 x 93.150 um, 345 rows of 0.270 um, 2.16 um inside
                  the die edge
routing layers    M1 to M7, blocked over the whole outline in the LEF
signal pins       M5, 0.024 x 0.240 um, 0.144 um apart, on the north and
                  south edges only
supply pins       VDD and VSS on alternate vertical M7 straps, 0.544 um wide,
                  each net at a 10.8 um pitch (VDD at x 13.014 to 207.414,
                  VSS at x 7.614 to 202.014), from the south to the north edge
macros            15 along the south edge of the core, in a west group up to
                  x 76.9 and an east group from x 98.4
================  ===========================================================

Pin placement
-------------

The pin groups are given in the following table, west to east, with the x of
the first and the last pin centre. The north groups follow the core's order,
and the south pins lie in the gap between the two macro groups. Within a group
the ports follow the order of the table and the bits ascend.

=======  =================================  ======  ==================  ===============================
Edge     Group                              Pins    x (um)              Ports, west to east
=======  =================================  ======  ==================  ===============================
north    upstream request                   354     20.940 to 71.772    us_req_valid, us_req_ready,
                                                                        us_req_cmd, us_req_data,
                                                                        us_req_be
north    upstream read return               269     71.916 to 110.508   us_rsp_valid, us_rsp_ready,
                                                                        us_rsp_data, us_rsp_tag,
                                                                        us_rsp_err, us_rsp_last
north    downstream read return             257     110.652 to 147.516  ds_rsp_valid, ds_rsp_data
north    downstream command and write data  317     147.660 to 193.164  ds_cmd_valid, ds_cmd_ready,
                                                                        ds_cmd, ds_wdata, ds_wmask
north    rate change                        3       193.308 to 193.596  fc_req, fc_lo, fc_ack
south    AHB-Lite                           86      78.588 to 90.828    hsel, haddr, htrans, hwrite,
                                                                        hsize, hwdata, hready,
                                                                        hrdata, hreadyout, hresp
south    interrupt                          1       90.972              irq
south    clocks and resets                  6       91.116 to 91.836    ck_hi, ck_lo, hclk, scan_clk,
                                                                        rst_n, hresetn
south    test                               34      91.980 to 96.732    scan_mode, scan_en, scan_in,
                                                                        scan_out
=======  =================================  ======  ==================  ===============================

The north edge carries 1,200 pins and the south edge 127. The pin centres lie
0.120 um inside the die edge.

Every switching port has a BUFx2_ASAP7_75t_R in the rows next to its pin,
within a few micrometres of it, so an input presents one buffer input and its
short wire, and an output is driven by one buffer.

Pin file
--------

The pin file lists all signal pins of the block, one line per pin, with four
fields separated by spaces. Lines that begin with # are comments. The fields
are given in the following table.

=========  ==================================================================
Field      Content
=========  ==================================================================
pin        port name, with the bit index for a bus (us_req_data[17])
edge       north or south
layer      routing layer of the pin (M5)
offset     centre of the pin along the edge, in um from the middle of the
           edge, negative to the west, with three decimals
=========  ==================================================================

The layout snaps the middle of the edge to the nearest M5 track, which is
x = 107.196 um, and adds the offset. Every offset is a whole number of
0.048 um tracks, so every pin lies on a track. Neighbouring pins are three
tracks apart, and the south pins are moved 407 tracks (19.536 um) west of the
middle, into the gap between the macro groups. The file is generated from the
port list of the top module, and the layout places the pins from it.


Test
====

Test-mode setup
---------------

Only scan shift is constrained and signed off (SCAN_SHIFT). The test ports and
the clocks must be held as in the following table.

==========  ==========================  ======================================
Port        FUNC_HI and FUNC_LO         SCAN_SHIFT
==========  ==========================  ======================================
scan_mode   0                           1
scan_en     0                           1 from the tester, 4 ns budget
scan_clk    held low                    10 ns, shifts every chain
scan_in     tied to 0                   tester data, 4 ns budget
scan_out    reads 0                     chain outputs, 4 ns budget
hclk        running, 2.5 ns             held low
ck_hi       running, 1.066667 ns        running
ck_lo       running, 2.133333 ns        running
==========  ==========================  ======================================

While scan_mode is 1, scan_clk clocks both the ctl_clk and the hclk trees.
Both PLL clocks must still run, because the mux select logic stays on them,
and because each clock-mux gate takes the scan_mode gating only in a low
phase of its own clock. A gate whose clock stopped high would hold ctl_clk
high and block scan_clk. scan_out is gated by scan_mode, so it reads 0 in
functional operation.

scan_en is also the test enable of the 207 register clock gates and the 30
macro clock gates. While it is 1 every gate is open, and every flop behind a
gate shifts. The SCAN_SHIFT constraints therefore hold the SE pins of the
9,227 scan flops at 1, not scan_en itself, so that every gate passes scan_clk
in static timing. scan_en gets the tester's budget like scan_in, and its path
to the gates' test enables is timed against scan_clk. Sections 12.2 and 13.1
give what this means for the timing of shift at the top.

Scan chains
-----------

The chains are given in the following table. No chain mixes the two trees.

=======  ==========  ===================================================
Chains   Tree        Flops per chain
=======  ==========  ===================================================
15       ctl_clk     526 or 527
1        hclk        148
=======  ==========  ===================================================

The 29 flops of the clock control are left off the chains (mux select,
rate-change handshake, reset and crossing synchronizers). Each chain takes a
vertical strip of its tree's flops, north on the west half of the strip and
back south on its east half, so both ends lie near the south pins. Within a
strip the flops behind one clock gate follow each other, and behind the clock
tree each chain is ordered again by leaf, so that most shift hops stay on one
leaf (Specification and Implementation Plan, section Test). The chains are
numbered 0 to 15 west to east by their first flop, and chain i runs from
scan_in[i] to scan_out[i]. The hclk chain serves the AHB-Lite registers near
the centre and takes a middle number (6 in the stitched placement of the
current netlist). Each flop passes its QN output to the next, so a bit is
inverted at every stage. The order and inversion of every chain follow from
the delivered netlist.


Power and IR drop
=================

The power and the static IR drop of the block are given in the following
table. The figures of release 2.2 come from its sign-off run F13 at the base
grade, those of release 2.1 from its run F12 and those of release 2.0 from its
run F11. All are taken in FUNC_HI at TT (0.7 V), with the switching activity
of the testbench's workload run, which is sustained sequential reads over
sixteen rows with writes and a flush around them. The register files have
typical-only views, so the power and the drop are estimates. The IR-drop
analysis takes 1.6 mW for each 128x64 macro and 0.9 mW for each 64x64 macro.
The figures at LPDDR5X-8533 are given in section 9.2, and the power by kind of
cell in section 12.3 and in section Release 2.2, Power by kind of cell.

============================  ==============  ===============  ===============  ===============
Figure                        Limit           Release 2.2      Release 2.1      Release 2.0
============================  ==============  ===============  ===============  ===============
sign-off run                                  F13              F12              F11
power, whole block                            38.9 mW          39.0 mW          47.6 mW
power outside the macros                      6.5 mW           6.6 mW           15.3 mW
power in the 15 macros                        32.3 mW          32.3 mW          32.3 mW
static IR drop, VDD           2% (14 mV)      0.68% (4.8 mV)   0.68% (4.8 mV)   0.68% (4.8 mV)
static IR drop, VSS           2% (14 mV)      0.30% (2.1 mV)   0.30% (2.1 mV)   0.30% (2.1 mV)
============================  ==============  ===============  ===============  ===============

In releases 2.0 and 2.1 the largest drop on VDD lies at the macro of
u_req_queue/u_rq_ram and on VSS at that of u_merge/u_mb_ram_3, and so it does
in release 2.2 (4.75 and 2.12 mV in F13, 5.37 and 2.41 mV in G5). The macros'
figures did not change, and neither did the drop.

The drop is measured from the block's M7 pins. The drop of the chip's grid up
to those pins adds to it, so the chip's IR budget must hold both, with the 2%
counted as the block's share.


Hand-off views
==============

The block is delivered with the views of the following table, all built from
the final routed database by make views. In release 2.2 that is layout L32,
synthesized and laid out at LPDDR5X-8533 from the RTL of release 2.1 with its
register clock gates, and each earlier release keeps the views of its commit.
One layout serves both speed grades, so the LEF, the GDS, the netlists and the
SPEF are built once. The Liberty and SDC views are built for each grade, and
those of LPDDR5X-8533 carry the suffix _8533 before the extension.
make views-commit copies the LEF and the Liberty and SDC views of both grades
into the folder views/ of the repository, each headed as generated by
make views, and every sign-off run rebuilds them and compares them with the
committed files. The GDS, the SPEF and the netlists are build products (make views,
under build/iecc/views/, and the GDS in build/iecc/final/), because the
repository holds no layout or netlist data. Their sizes are given in the
table. The LEF is the same file as that of releases 1.1, 1.2, 2.0 and 2.1.

======================  =======================================  ==========================================
View                    Files                                    Content
======================  =======================================  ==========================================
LEF                     views/lef/iecc.lef                       abstract with the outline, the signal
                                                                 pins as the pin file places them, the
                                                                 M7 supply pins and blockages on M1 to M7
Liberty, LPDDR5-7500    views/lib/iecc_MODE_CORNER.lib           timing model of each mode (func_hi,
                                                                 func_lo, scan_shift) and corner (ss,
                                                                 tt, ff), nine files
Liberty, LPDDR5X-8533   views/lib/iecc_MODE_CORNER_8533.lib      the same nine models, built with the
                                                                 constraints of LPDDR5X-8533
SDC, LPDDR5-7500        views/sdc/iecc_func_hi.sdc,              constraints of FUNC_HI, FUNC_LO and
                        views/sdc/iecc_func_lo.sdc,              SCAN_SHIFT as the timer reads them on
                        views/sdc/iecc_scan_shift.sdc            the routed block
SDC, LPDDR5X-8533       views/sdc/iecc_func_hi_8533.sdc,         the same at the periods, budgets and
                        views/sdc/iecc_func_lo_8533.sdc,         bounds of LPDDR5X-8533
                        views/sdc/iecc_scan_shift_8533.sdc
GDS                     build/iecc/final/iecc.gds                layout merged with the kit's cell
                        (56 MB)                                  layouts, with the register files as
                                                                 empty cells, because the kit has no
                                                                 layout for them
netlist                 build/iecc/views/iecc.v                  final netlist with scan and spare
                        (5 MB)                                   cells, without taps, fill and decap
physical netlist        build/iecc/views/iecc_physical.v         every cell, with supply connections
                        (9 MB)
SPEF                    build/iecc/views/spef/iecc_ss.spef,      extracted parasitics, one file per
                        iecc_tt.spef, iecc_ff.spef               corner
                        (70 MB each)
======================  =======================================  ==========================================

Each Liberty view is written in a session of its own, with the constraints set
to its grade, the libraries of one corner loaded, the SPEF of that corner and
the SDC of its mode without set_driving_cell, so that the top's own driver is
timed at each input. Each library is named after its file (for example
iecc_func_hi_ss_8533), so that the views of both grades can be read in one
session. The register files have a typical view only, which serves all three
corners. From release 2.2 the timer that writes the views times each input of
a gate alone, as sign-off does, where by default it would time two inputs on
one net as switching together. The kit's extraction rules hold one model, so
the three SPEF files carry the same parasitics, extracted by OpenROAD as in
sign-off, with coupling capacitance kept apart. At each grade the build checks
that the clock-to-output delay of every mode grows from FF over TT to SS, and
that each Liberty view has every signal pin of the layout.

The SDC views are written by the timer from the block's constraints on the
routed layout, so the port budgets stand as numbers against a reference
register (-reference_pin) and need no helper procedure. They set the block's
on-chip variation derates (5% on cells and nets, 10% on the macros). The
setup and hold arcs of the Liberty views are timed with them, but the
clock-to-output arcs are not, so the top applies its cell-delay derates to
the iecc cell as to its own cells, which leaves the setup and hold arcs as
they are (see Views against flat timing). The pin file of section 6.3 is
delivered with the views.

Views of both grades
--------------------

The LEF, the GDS, the netlists and the SPEF describe the layout alone and
hold for both grades.

The Liberty views are also the same at both grades. Their arcs, their setup
and hold checks and their clock-tree delays come from the layout, the
corner's libraries and the mode's case analysis, and none of these depends
on the clock period. The port budgets and the crossing bounds constrain what
lies around these paths and do not enter the model, so the top takes them
from the SDC view. Built from one layout, the two sets differ only in the
library name and in the last digits of the minimum_period of some clock pins,
which the timer computes through the grade's period. That difference is
under 0.001 ps.

Note that the minimum_period of ck_hi and ck_lo covers only the clock-mux
control, which runs on the PLL clocks themselves. The ctl_clk paths behind
the mux are not in it, so it is far shorter than the period that the block
needs and must not be read as its highest clock frequency. The block's own
setup at each grade is given in section 9.2.

The SDC views differ between the grades in the lines of the following table.
Everything else is the same at both grades: hclk and scan_clk, the AHB-Lite
and tester budgets, the minimum delays of 0, the reference register of every
budget, which is picked from the layout's clock arrivals, the case analysis,
the remaining exceptions and the derates.

=====================================  ==============  ==============  ===============================
Lines                                  LPDDR5-7500     LPDDR5X-8533    Cause
=====================================  ==============  ==============  ===============================
ck_hi period, every mode               1066.667 ps     937.5 ps        clock of the grade
ck_lo period, every mode               2133.333 ps     1875 ps         clock of the grade
maximum input and output delay of      section 9.2     section 9.2     budgets are shares of the
the 1,197 us_* and ds_* ports,                                         ctl_clk period
FUNC_HI and FUNC_LO
maximum delay of the crossings and     1000 ps         900 ps          bound stays under one ck_hi
asynchronous ports, 8 lines in                                         period
FUNC_HI and FUNC_LO, 6 in SCAN_SHIFT
=====================================  ==============  ==============  ===============================

The top therefore reads the SDC views of the chip's grade, and can take the
Liberty views of either grade.

Integration at LPDDR5X-8533
---------------------------

At LPDDR5X-8533 the block runs the same layout and function on faster PLL
clocks. The clocks of both grades are given in the following table.

==========  =========================  =========================
Clock       LPDDR5-7500                LPDDR5X-8533
==========  =========================  =========================
ck_hi       1.066667 ns (937.5 MHz)    0.9375 ns (1066.667 MHz)
ck_lo       2.133333 ns (468.75 MHz)   1.875 ns (533.333 MHz)
hclk        2.5 ns (400 MHz)           2.5 ns (400 MHz)
scan_clk    10 ns (100 MHz)            10 ns (100 MHz)
==========  =========================  =========================

The clock-tree figures of section 5.1 are absolute and hold at both grades,
so the controller core balances against port registers clocked 320 +/- 25 ps
after the PLL pin, as before.

The upstream and downstream budgets keep their shares of the ctl_clk period
and shrink with it. The AHB-Lite budget is set on hclk and does not change,
and the tester budgets of SCAN_SHIFT stay at 4 ns. The budgets of both grades
are given in the following table, as the SDC views state them.

=======================  =========  ==========  ===========  ===========  ===========  ===========
Ports                    Direction  Share       7500         7500         8533         8533
                                                FUNC_HI      FUNC_LO      FUNC_HI      FUNC_LO
=======================  =========  ==========  ===========  ===========  ===========  ===========
us_*                     in, out    45%         480.0 ps     960.0 ps     421.9 ps     843.8 ps
ds_*                     in         49.6875%    530.0 ps     1060.0 ps    465.8 ps     931.6 ps
ds_*                     out        40.3125%    430.0 ps     860.0 ps     377.9 ps     755.9 ps
AHB-Lite ports, hresetn  in, out    on hclk     1100 ps      1100 ps      1100 ps      1100 ps
=======================  =========  ==========  ===========  ===========  ===========  ===========

The maximum delay of every crossing between clock domains and of the
asynchronous ports (fc_req, fc_lo, rst_n, fc_ack and irq) falls from 1000 ps
to 900 ps, so that it stays under one ck_hi period.

At LPDDR5X-8533 the top reads views/sdc/iecc_func_hi_8533.sdc,
views/sdc/iecc_func_lo_8533.sdc and views/sdc/iecc_scan_shift_8533.sdc. The
SDC views of the base grade must not be used there, because their ctl_clk
budgets are 52 to 64 ps longer in FUNC_HI, twice that in FUNC_LO, and their
crossing bounds 100 ps longer.

Limits that are counted in cycles stay as they are and shrink in time. A
corrected beat after a check-cache hit leaves within 6 cycles (5.625 ns), the
rate-change handshake ends within 24 ck_lo cycles (45.0 ns), rst_n stays 0 for
at least 16 ck_lo cycles (30 ns), and the reset value of QUIET covers a
longest read latency of 768 cycles, which is 720 ns.

The macro power follows the clock. The specification's limits take 1.83 mW for
each 128x64 register file and 1.03 mW for each 64x64 register file at
LPDDR5X-8533, in place of the 1.6 and 0.9 mW of section 8, and the IR-drop
analysis of the grade uses these figures. They are derived in the section
Faster speed grade (LPDDR5X-8533) of the Specification and Implementation
Plan, rest on the macros' typical-only views and are estimates.

The figures of the release layout at both grades are given in the following
table, with those of releases 2.1 and 2.0 beside them. Power is taken in
FUNC_HI at TT with the activity of the testbench's workload run. The power in
the macros, and with it the block power and the IR drop, rests on the
macros' typical-only views and is an estimate, and so is the slack of any
path that starts or ends at a macro.

=================================  ==============  ============  ============  ============  ============  ============  ============
\                                                  Release 2.2                 Release 2.1                 Release 2.0
---------------------------------  --------------  --------------------------  --------------------------  --------------------------
Figure                             Limit           LPDDR5-7500   LPDDR5X-8533  LPDDR5-7500   LPDDR5X-8533  LPDDR5-7500   LPDDR5X-8533
=================================  ==============  ============  ============  ============  ============  ============  ============
sign-off run                                       F13           G5            F12           G4            F11           G3
setup slack, FUNC_HI at SS         0 ps or more    +173.3 ps     +63.8 ps      +165.3 ps     +60.3 ps      +137.2 ps     +57.6 ps
setup slack, FUNC_LO at SS         0 ps or more    +410.8 ps     +310.8 ps     +439.3 ps     +347.5 ps     +445.6 ps     +345.6 ps
setup slack, SCAN_SHIFT at SS      0 ps or more    +644.1 ps     +514.9 ps     +644.0 ps     +514.9 ps     +641.0 ps     +511.8 ps
hold slack at FF, every mode       +10 ps or more  +14.4 ps      +14.4 ps      +14.0 ps      +14.0 ps      +13.5 ps      +13.5 ps
power, whole block (estimate)                      38.9 mW       44.0 mW       39.0 mW       44.1 mW       47.6 mW       53.9 mW
power outside the macros                           6.5 mW        7.4 mW        6.6 mW        7.5 mW        15.3 mW       17.3 mW
power in the 15 macros (estimate)                  32.3 mW       36.6 mW       32.3 mW       36.6 mW       32.3 mW       36.6 mW
static IR drop, VDD (estimate)     2% (14 mV)      0.68%         0.77%         0.68%         0.77%         0.68%         0.77%
static IR drop, VSS (estimate)     2% (14 mV)      0.30%         0.34%         0.30%         0.34%         0.30%         0.34%
=================================  ==============  ============  ============  ============  ============  ============  ============

The SCAN_SHIFT slacks of release 2.2 cover every register, those behind the
clock gates included, while those of release 2.1's sign-off runs covered
only about 1,100 ungated registers (section Release 2.2, Ports, constraints
and timing views). In release 2.2 sign-off
times u_wpath/t1_q[0], which sits behind a register clock gate, in
SCAN_SHIFT. Its scan input has +9,578.7 ps of setup slack and +62.1 ps of
hold slack at SS in F13.

The worst FUNC_HI setup end of release 2.1 was us_rsp_ready into
u_rpath/issue_q[1] at the base grade. At LPDDR5X-8533 it was the enable of the
read clock gate of u_ccache/u_data_ram_3, launched by u_rpath/issue_q[1].
Neither path passed through a macro. In release 2.0 the worst end at
LPDDR5X-8533 was launched by the read data of u_merge/u_mb_ram_1, so its
slack was an estimate.

Views against flat timing
-------------------------

make views-flat-check times each of the 18 Liberty views against flat timing
of the netlist with the SPEF of the view's corner, in the view's mode and at
its grade. The netlist is read with the mode's constraints less the port
delays, the clock uncertainty and the path exceptions, which the view does not
hold either. Only the hold false paths at the asynchronous ports stay, because
the view leaves out those hold arcs. In SCAN_SHIFT scan_en is held at the
scan flops' SE pins, as in the SDC view, so that the registers behind the
clock gates are timed. Every input then launches at the rising edge of its
clock's pin, which is ck_hi or ck_lo for the ports on ctl_clk. The view's
cell is timed alone in a wrapper with the same clocks, input delays,
loads of 5 fF and derates. Both sides get the same transition at every input
pin, the one that BUFx4_ASAP7_75t_R gives into the view's pin capacitance, so
that the driver's own delay plays no part. The figures compared are the
required times of the setup and hold checks at each input and the late and
early arrival at each output, by clock edge and data transition. An arc beyond
the tolerance, an arc or port that only one side has and a figure that cannot
be read each fail the check. make views-flat-check-case raises the late
clock-to-output of ds_cmd_valid by 30 ps in a copy of iecc_func_hi_ss.lib, and
the check must fail on exactly that arc.

The setup and hold arcs of the views hold the block's derates, but the
clock-to-output arcs hold none. A cell-delay derate does not scale setup and
hold arcs, so the top must apply the block's cell-delay derates of 5% to the
iecc cell as to its own cells, and the check does the same in the wrapper.
On release 2.0's views, without them the late clock-to-output read up to
46.7 ps short at SS (hrdata[5] in FUNC_HI) and the early one up to 29.8 ps
long, on every output.

The tolerance covers the differences that a correct view still shows against
flat timing, as derived in the following table. The interpolation bound of an
arc is (x - a)(b - x)/2 times the largest second derivative that the view's
own table gives around the point looked up, summed over both axes. It is taken
at the transitions of the check (at SS, 35 to 44 ps on ck_hi and ck_lo, 18 to
20 ps on hclk, 14 to 16 ps on scan_clk and 11 to 23 ps on the data pins) and at
5 fF with the pin's own capacitance, and the table gives the largest bound over
the 18 views of release 2.0. The clock-to-output tables step from 20 to 80 ps
of clock transition, so their bound is the larger one. The views of releases
2.1 and 2.2 have tables with the same steps, and the check holds them to the
same tolerance. The bound was not derived again for them. It allows for the
view's tables and rounding alone, and not for a difference between the timer
that writes the views and the sign-off timer.

=========================================  =======================  =======================
Source of difference                       Setup and hold           Clock-to-output
=========================================  =======================  =======================
table interpolation, largest arc           0.154 ps (hold of        2.267 ps (late rise of
                                           ds_rsp_data[161],        us_rsp_valid, FUNC_LO,
                                           FUNC_LO, TT)             SS)
rounding of the view's values to 0.01 ps   0.005 ps                 0.005 ps
driving cell counted into the arcs         none                     none
tolerance                                  0.2 ps                   2.3 ps
=========================================  =======================  =======================

The views are written without set_driving_cell, so no driver delay is counted
into their arcs, where it would add about 25 ps to each. The arcs of the
us_* and ds_* ports differ from flat timing by 0.07 to 0.21 ps at the median
of each view of release 2.0, and by 0.08 to 0.31 ps on release 2.1's views,
which confirms it.

On the views of release 2.0 (run K10) the check fails. Both grades give the
same differences to 0.001 ps, so the following table holds for both, with
the worst difference of each view and its most optimistic arc. A positive
difference is a view that is later than flat timing.

==========  ======  ======  =================================  ======================================
Mode        Corner  Arcs    Worst difference                   Most optimistic arc
==========  ======  ======  =================================  ======================================
FUNC_HI     SS      4,958   -13.08 ps, hrdata[1] early fall    2.08 ps, hresetn hold fall
FUNC_HI     TT      4,958   -9.23 ps, hrdata[1] early fall     0.97 ps, hready hold fall
FUNC_HI     FF      4,958   -7.20 ps, hrdata[1] early fall     0.66 ps, hsize[1] hold rise
FUNC_LO     SS      4,958   -13.08 ps, hrdata[1] early fall    2.08 ps, hresetn hold fall
FUNC_LO     TT      4,958   -9.23 ps, hrdata[1] early fall     0.97 ps, hready hold fall
FUNC_LO     FF      4,958   -7.20 ps, hrdata[1] early fall     0.66 ps, hsize[1] hold rise
SCAN_SHIFT  SS      5,086   +13.69 ps, hwdata[3] hold fall     2.03 ps, scan_out[6] late rise
SCAN_SHIFT  TT      5,086   +9.51 ps, hwdata[3] hold fall      1.07 ps, scan_out[6] late rise
SCAN_SHIFT  FF      5,086   -7.13 ps, hrdata[1] early fall     0.45 ps, scan_out[6] late rise
==========  ======  ======  =================================  ======================================

The large differences are pessimistic and lie at a few ports. At SS they are
the hold fall of twelve bits between hwdata[3] and hwdata[15] (up to 13.7 ps),
the early fall of hrdata[1] and hrdata[2] (13.3 ps), the late rise of
hrdata[10] (11.1 ps), the setup rise of ds_cmd_ready (7.9 ps), the hold of
ds_rsp_valid and us_req_valid (5.8 ps), the late fall of us_req_ready (5.4 ps)
and the setup rise of fourteen bits between hwdata[0] and hwdata[15] (3.4 to
4.7 ps). They cost the top margin but do not hide a violation. The views are
optimistic beyond the tolerance at the hold arcs of the AHB-Lite inputs, by
2.1 ps at SS, 1.0 ps at TT and 0.7 ps at FF in FUNC_HI and FUNC_LO and by
0.9 ps at SS in SCAN_SHIFT, so the top's hold slack at those pins reads that
much better than flat timing. Elsewhere the hold arcs of the us_* and ds_*
inputs differ by up to 1.0 ps, and the setup arcs of SCAN_SHIFT at SS are up
to 0.34 ps optimistic. The check does not compare the pulse-width, period and
clock-tree arcs of the clock pins, and it takes one required time over both
capture clocks of fc_req and rst_n.

On the views of release 2.1 (run K11) the check fails as well. Both grades
again give the same differences to 0.001 ps, and the following table gives
the worst differences in the same form.

==========  ======  ======  =================================  ======================================
Mode        Corner  Arcs    Worst difference                   Most optimistic arc
==========  ======  ======  =================================  ======================================
FUNC_HI     SS      4,958   -14.21 ps, hrdata[11] early fall   1.81 ps, hwdata[0] hold rise
FUNC_HI     TT      4,958   -9.97 ps, hrdata[11] early fall    0.86 ps, hready hold fall
FUNC_HI     FF      4,958   -7.66 ps, hrdata[11] early fall    0.59 ps, hresetn hold fall
FUNC_LO     SS      4,958   -14.21 ps, hrdata[11] early fall   1.81 ps, hwdata[0] hold rise
FUNC_LO     TT      4,958   -9.97 ps, hrdata[11] early fall    0.86 ps, hready hold fall
FUNC_LO     FF      4,958   -7.66 ps, hrdata[11] early fall    0.59 ps, hresetn hold fall
SCAN_SHIFT  SS      5,086   -14.36 ps, hrdata[11] early fall   2.19 ps, scan_out[6] late rise
SCAN_SHIFT  TT      5,086   -10.15 ps, hrdata[11] early fall   1.17 ps, scan_out[5] late fall
SCAN_SHIFT  FF      5,086   -7.61 ps, hrdata[11] early fall    0.67 ps, scan_out[5] late fall
==========  ======  ======  =================================  ======================================

The large differences of release 2.0's views at hwdata, hrdata[10],
us_req_ready, ds_rsp_valid and us_req_valid are gone. Those that remain are
pessimistic, and at SS they are the early fall of fourteen hrdata bits
between hrdata[0] and hrdata[15] (3.8 to 14.4 ps), the setup rise of
ds_cmd_ready (up to 2.2 ps) and the early rise of hrdata[0] (up to 1.7 ps).
The views are optimistic beyond the tolerance at the hold arcs of the
AHB-Lite inputs, by 1.8 ps at SS, 0.9 ps at TT and 0.6 ps at FF in FUNC_HI
and FUNC_LO and by 1.0, 0.5 and 0.4 ps in SCAN_SHIFT, where the hold arcs of
scan_in read up to 1.0 ps optimistic as well. The hold arcs of the us_* and
ds_* inputs are up to 0.5 ps optimistic in FUNC_HI and FUNC_LO and up to
0.8 ps in SCAN_SHIFT, and the setup arcs of SCAN_SHIFT at SS up to 0.27 ps.
No clock-to-output arc is optimistic beyond its tolerance. The check did not
compare the setup and hold arcs of scan_en, because the constraints of
release 2.1 gave scan_en no input delay. The 18 views took 142 s in K11, four
at a time.

Run K14 looked for the causes on release 2.1's FUNC_HI view at SS, changing
one thing at a time. With the check's flat side timed by the router's own
timer in place of the sign-off timer, the view passed (worst difference
0.82 ps). The view is therefore a faithful model of the router's timer, and
every difference lies between that timer and the sign-off timer. K14 found
the following three causes.

* By default the router times two inputs of a gate that share a net as
  switching together. One OA331 on the path of hrdata[11] has A2 and A3 on
  one net, and its arc took 44.37 ps in the router against 58.09 ps in the
  sign-off timer. The views of release 2.2 are written with each input timed
  alone, which removed the pessimistic differences of up to 14.4 ps at the
  early arcs of hrdata and of 2.2 ps at the setup arc of ds_cmd_ready.
* The router gives a net held by case analysis no slew, while the sign-off
  timer propagates its slew and merges it through the held arc of a gate.
  scan_mode reached u_clk_ctrl/u_gate_hclk/B with 163 ps of slew at SS, so
  the output slew of that AND2 was 17.1 ps in the sign-off timer against
  9.1 ps in the router, and the hclk registers were clocked 1.8 ps later in
  flat timing. That made every AHB-Lite hold arc 1.8 ps optimistic. Release
  2.2 buffers the scan_mode and scan_clk inputs beside the clock muxes, and
  the AHB-Lite hold arcs now lie within 0.15 ps of flat timing at SS.
* The remaining differences, a few tenths of a picosecond at the hold arcs
  of the us_* and ds_* inputs and the setup arcs of SCAN_SHIFT, come from
  the two timers' delay calculation. On one such hold path the timers differ
  by about 0.07 ps in clock arrival, 0.02 ps in hold time and 0.06 ps at an
  input buffer with 113 ps of slew, and the view's table interpolation adds
  up to 0.15 ps. No setting of the router was found that removes them, so
  they stay open.

On the views of release 2.2 (run K15) the check still fails, on 16 of the 18
views. Only the FUNC_LO views at FF pass, at both grades, and both grades
give the same differences. The tolerance was not widened. The following table
gives the result of each view and its most optimistic input arc, or the port
group of that arc where the run names no single arc.

==========  ======  ======  =============================================
Mode        Corner  Result  Most optimistic input arc
==========  ======  ======  =============================================
FUNC_HI     SS      FAIL    0.50 ps, us_req_be[27] hold
FUNC_HI     TT      FAIL    0.26 ps, us_req_be[27] hold
FUNC_HI     FF      FAIL    0.21 ps, us_req_data[83] hold
FUNC_LO     SS      FAIL    0.47 ps, us_req_be[27] hold
FUNC_LO     TT      FAIL    0.20 ps, hold of a us_* input
FUNC_LO     FF      PASS    0.15 ps, hold of a us_* input
SCAN_SHIFT  SS      FAIL    0.63 ps, scan_en setup
SCAN_SHIFT  TT      FAIL    0.48 ps, scan_in[14] setup
SCAN_SHIFT  FF      FAIL    0.36 ps, scan_in[14] setup
==========  ======  ======  =============================================

The large differences of release 2.1 at hrdata and ds_cmd_ready and at the
hold arcs of the AHB-Lite inputs are gone. The largest difference of a
functional view is the early fall of ds_wmask[24] at SS, 0.81 ps early in
FUNC_HI and 0.83 ps in FUNC_LO, and at TT the late fall of hrdata[15],
0.94 ps late. Both are pessimistic. In SCAN_SHIFT at SS the late fall of
scan_out[5] reads 0.99 ps early, which is optimistic but within the
tolerance of 2.3 ps, and no clock-to-output arc lies beyond that tolerance.
Release 2.1's views differed by up to 14.21 ps (pessimistic) and read up to
1.81 ps optimistic (K11). The check now compares the setup and hold arcs of
scan_en, which has its tester input delay in release 2.2. make
views-flat-check-case still fails on its raised arc (+31.71 ps), as it
must.

On the views of release 2.3 (run K19, on L33) the check fails on 14 of the
18 views, with the hold of ds_rsp_data[27] in FUNC_HI at SS 0.44 ps and the
setup of us_req_data[105] in SCAN_SHIFT at SS 0.54 ps optimistic.

On the views of release 2.3.1 (run K23, on L34) the check again fails on 14
of the 18 views. The FUNC_HI and FUNC_LO views at FF pass, at both grades,
and both grades give the same differences. The most optimistic input arc is
the hold of ds_rsp_data[56] in FUNC_HI at SS (0.44 ps), and in SCAN_SHIFT
the setup of us_req_data[105] at SS (0.54 ps). No clock-to-output arc lies
beyond its tolerance. make views-flat-check-case still fails on its raised
arc, as it must.

The views read better than flat timing at the inputs by the figures of the
following table, in ps (K23). The top must add them as margin to the setup
or hold check at each input of the group, in the mode and at the corner
given, and they are the same at both grades. The AHB-Lite hold figures lie
within the tolerance of 0.2 ps. The setup arcs of FUNC_HI and FUNC_LO read
at most 0.08 ps optimistic at every corner.

===============  =====  ==========  ======  ======  ======
Inputs           Check  Mode        SS      TT      FF
===============  =====  ==========  ======  ======  ======
us_*             hold   FUNC_HI     0.42    0.23    0.16
us_*             hold   FUNC_LO     0.33    0.25    0.19
us_*             hold   SCAN_SHIFT  0.10    0.14    0.10
ds_*             hold   FUNC_HI     0.44    0.13    0.12
ds_*             hold   FUNC_LO     0.36    0.15    0.14
ds_*             hold   SCAN_SHIFT  0.13    0.05    0.05
AHB-Lite         hold   FUNC_HI,    0.15    0.09    0.06
                        FUNC_LO
AHB-Lite         hold   SCAN_SHIFT  0.08    0.07    0.07
scan_in          hold   SCAN_SHIFT  0.26    0.15    0.08
scan_en          setup  SCAN_SHIFT  0.42    0.25    0.16
us_*             setup  SCAN_SHIFT  0.54    0.31    0.32
ds_*             setup  SCAN_SHIFT  0.49    0.31    0.28
scan_in          setup  SCAN_SHIFT  0.47    0.33    0.34
rst_n            setup  SCAN_SHIFT  0.45    0.31    0.22
fc_req           setup  SCAN_SHIFT  0.38    0.16    0.22
AHB-Lite         setup  SCAN_SHIFT  0.34    0.20    0.10
===============  =====  ==========  ======  ======  ======


Spare cells
===========

The block carries 384 spare gates in 32 clusters near the logic of each unit,
for changes in the metal layers alone after tape-out (section 5.3 of the
Specification and Implementation Plan). Their inputs are tied low and their
outputs are open, and they are named spare_*. The 32 spare flops are the
exception at their clock pins, which hang on ungated leaves of the ctl_clk
tree, so that a patch can use them without new clock wire. Their data, scan
input and scan enable are tied, so they are on no scan chain. The spare flops
take 0.036 mW at LPDDR5-7500 (F13), and the other spare cells draw only
leakage. The netlists carry them, and a tool that removes unread logic must
keep them.

Release 1.2
===========

Release 1.2 changes one behaviour at the upstream port: a write's second beat
no longer waits for a write-buffer slot, a queue entry or the downstream
(Interface specification, section Request queue and write buffer). Between
the two beats of a write, us_req_ready is 1 except in reset, during a rate
change and for one cycle for each read-modify-write beat that merges into the
write buffer. An arbiter that was built for release 1.1 works unchanged,
since the port only takes the beat sooner.

The change is a metal patch of release 1.1: eight spare gates, of clusters
spare_u_req_in_0 and spare_u_sched_0, are joined to the logic, and the masks
V1, M2, V2, M3, V3 and M4 change. The base layers, M1 and M5 to M9 are those
of release 1.1, so a chip can take the change as a metal-only revision. The
outline, pins and LEF abstract do not change. The Liberty views change in the
arcs of us_req_ready, whose output slack at SS in FUNC_HI falls from 247 ps
to 81 ps of its 480 ps budget (sign-off of the patch), and in the port
budgets' reference registers of the SDC views, which the extraction of the
patched layout picks again. The netlists carry the eight gates with their new
nets, named patch_*.

Release 2.1
===========

Release 2.1 lowers the power of the block by putting 6,990 of its 8,081
registers behind 207 register clock gates (Specification and Implementation
Plan, section Register clock gates). It keeps the function, ports, outline,
pins and pin file of release 2.0, and views/lef/iecc.lef is the same file,
byte for byte. The block was laid out again (run L27) and signed off at both
grades, in run F12 at LPDDR5-7500 and in run G4 at LPDDR5X-8533.

Ports and timing views
----------------------

Nothing changes at the ports. The controller obligations, the quiet time, the
resets, the pins, the port budgets and the crossing bounds are those of
release 2.0. The SDC views of FUNC_HI and FUNC_LO differ from release 2.0's
only in the reference register of the budgets, which make views picks again
from the clock arrivals of L27.

The Liberty views carry the figures of the new layout. The port registers are
clocked about 20 ps later than in release 2.0 (mean 320.8 ps against 300.9 ps
in FUNC_HI at SS), and hclk reaches the AHB-Lite registers 10 ps later
(127.0 ps against 116.9 ps). Both releases lie inside the band of
320 +/- 25 ps, but a controller core that was balanced against the measured
arrival of release 2.0 sees the port registers 20 ps later. The arcs, which
count from the clock pins, move with the clock, as the medians of the
following table show for iecc_func_hi_ss.lib. They are read from the views'
tables at a clock transition of 40 ps, a data transition of 20 ps and a load
of 5 fF. The other views move the same way, by less at FF. Single arcs move
by up to about 150 ps, because the logic behind the ports was synthesized
and placed again.

================  ======================  ============  ============
Ports             Arc                     Release 2.0   Release 2.1
================  ======================  ============  ============
us_* outputs      clock to output, late   491.9 ps      518.2 ps
us_* inputs       setup                   -65.6 ps      -92.2 ps
us_* inputs       hold                    163.7 ps      179.4 ps
ds_* outputs      clock to output, late   500.5 ps      518.2 ps
ds_* inputs       setup                   -77.0 ps      -91.2 ps
ds_* inputs       hold                    174.9 ps      178.2 ps
AHB-Lite outputs  clock to output, late   847.1 ps      867.9 ps
AHB-Lite inputs   setup                   38.9 ps       7.3 ps
AHB-Lite inputs   hold                    37.0 ps       47.6 ps
================  ======================  ============  ============

Scan shift
----------

The 207 register clock gates and the 30 macro clock gates take scan_en as
their test enable, so in SCAN_SHIFT every gate is open. OpenSTA passes no
clock through a clock gate whose test enable is held at 1 by case analysis.
Constraints that hold the scan_en port at 1, as the scan_shift SDC views of
release 2.0 did, therefore leave the registers behind the gates and the macro
clock pins untimed in shift. The scan_shift views of release 2.1 change in
two ways.

* The SDC views hold scan_en at 1 on the SE pins of the 9,227 scan flops
  instead of the port, which keeps the flops on their scan inputs. The port
  and the test enables of the gates stay free, so scan_clk passes every gate.
* The Liberty views are built with the registers behind the gates timed in
  shift, and they gain setup and hold arcs on scan_en against scan_clk, which
  come from the test enables of the gates.

The arcs of scan_en are given in the following table, read from the views'
tables at a scan_clk transition of 40 ps and a scan_en transition of 20 ps.
They are the same at both grades.

======  ==================  ================
Corner  Setup               Hold
======  ==================  ================
SS      518.8 to 541.4 ps   28.1 to 30.3 ps
TT      349.1 to 354.3 ps   35.2 to 36.4 ps
FF      254.0 to 256.2 ps   40.9 to 44.4 ps
======  ==================  ================

A top that times shift flat, with the block's netlist and SPEF, must do what
the SDC view does. It holds scan_en at 1 at the SE pins of the block's scan
flops, which views/sdc/iecc_scan_shift.sdc lists, and not at the block's
scan_en port or on the chip's scan enable ahead of it. The other way is a
timer that passes the clock through a gate whose test enable is held at 1.
Otherwise the registers behind the gates are not timed, and neither is the
register that every budget of the scan_shift SDC view counts from
(u_wpath/skid_wdata_q[90], behind a gate). A top that uses the Liberty
views needs no change. The arcs of scan_en matter only where scan_en switches
while scan_clk runs, and a top that holds scan_en at 1 through shift leaves
them untimed, as it did with release 2.0.

Power
-----

The power by kind of cell is given in mW in the following table, from the
sign-off power check in FUNC_HI at TT (0.7 V) with the activity of the
testbench's workload run, summed by make power-breakdown. The fixed macro
figures are the 1.6 and 0.9 mW per macro of the specification's limits,
scaled to 1.83 and 1.03 mW at LPDDR5X-8533 (section 9.2), and the Liberty
figures are what the macros' own views add. The macro figures, and the block
totals with them, rest on the macros' typical-only views and are estimates.
A change in parentheses is against release 2.0 at the same grade.

======================  ======  ======  ======  ======  ============  ============
\                       Release 2.0             Release 2.1
----------------------  ----------------------  ----------------------------------
Kind                    Cells   7500    8533    Cells   7500          8533
======================  ======  ======  ======  ======  ============  ============
sign-off run                    F11     G3              F12           G4
flip-flops              8,113   9.28    10.53   8,113   2.82          3.20
clock gates             32      0.02    0.02    239     0.22          0.24
clock tree              420     4.09    4.64    389     2.09          2.37
hold buffers            2,655   0.22    0.25    4,975   0.34          0.39
other logic             31,026  1.65    1.87    25,316  1.16          1.31
outside the macros              15.26   17.31           6.63 (-57%)   7.50 (-57%)
macros, Liberty views   15      10.44   11.58   15      10.44         11.58
macros, fixed figures           21.90   25.05           21.90         25.05
whole block                     47.60   53.94           38.97 (-18%)  44.13 (-18%)
======================  ======  ======  ======  ======  ============  ============

The power outside the macros falls by 57% at both grades and the power of
the whole block by 18%. The macros' power does not change, because their
clocks were already gated in release 2.0. The static IR drop is given in
sections 8 and 9.2.

Release 2.3.2
=============

Release 2.3.2 keeps release 2.3.1's RTL, constraints, layout L34 and views;
nothing changes for the integrator. It adds a test: the register unit bench
checks that the register command word has held its value for the crossing
bound that the functional constraints place on it (1.0 ns, 0.9 ns at
LPDDR5X-8533) whenever the ctl_clk side takes it, and that check fails on
release 2.2's register unit (run record Write Throughput and Resets,
section Test in the register unit bench).

Release 2.3.1
=============

Release 2.3.1 keeps release 2.3's RTL, ports, outline, pins, pin file and
LEF; views/lef/iecc.lef is the same file, byte for byte. Its layout L34 is
L33 up to detailed routing, and its timing ECO takes out the hold buffers
that the extraction of the routed layout does not need (Specification and
Implementation Plan, section Hold repair). The Liberty and SDC views are
rebuilt from L34. Nothing changes at the ports, and the clock tree and its
port-register arrivals are those of L33.

The figures of L34 that differ from those of L33 in section Release 2.3 are
given in the following table, from the sign-off runs F15 and G7 of L34 and
F14 and G6 of L33. The power figures rest on the macros' typical-only views
and are estimates.

======================================  ==================  ==================
Figure                                  Release 2.3 (L33)   Release 2.3.1 (L34)
======================================  ==================  ==================
hold buffers                            2,854               2,353
placed cells                            42,750              42,249
FUNC_HI setup at SS, base / 8533        +168.8 / +64.3 ps   +169.5 / +64.4 ps
FUNC_LO setup at SS, base / 8533        +409.1 / +309.1 ps  +494.4 / +394.4 ps
hold at FF, every mode                  +14.2 ps            +14.3 ps
power on the workload run, base / 8533  48.13 / 54.60 mW    48.11 / 54.58 mW
power on release 2.2's workload         40.99 / 46.49 mW    40.97 / 46.47 mW
======================================  ==================  ==================

FUNC_LO setup gains 85 ps at SS. Its worst path is the bounded crossing of
the register command word from u_regs/command_q into u_regs/cfg_quiet_q,
which carried six hold buffers on L33 and carries four on L34. The static IR
drop is unchanged. On release 2.2's workload (run K22) the block does the
same work as release 2.2 with 8.7% less energy at the base grade and 9.0%
less at LPDDR5X-8533, and ends it 13.4% sooner, so its mean power is higher
(run record Hold Recovery and Power on a Fixed Workload). The comparison of
the Liberty views with flat timing is given for L34's views in section Views
against flat timing (run K23).

Release 2.3
===========

Release 2.3 mends four defects of release 2.2 and is laid out again (run
L33), with the ports, outline, pins, pin file and LEF of release 2.2;
views/lef/iecc.lef is the same file, byte for byte. The Liberty and SDC
views are rebuilt from L33. It was signed off in the release run R7 at both
grades. What the integrator sees change is the following.

* Back-to-back whole-granule writes run at one beat per cycle on the
  upstream and the downstream. With the downstream stopped, 64 or 65 writes
  are accepted (Interface specification, section Request queue and write
  buffer).
* A rate-change handshake can run while rst_n is 0, and rst_n then stays 0
  until fc_ack has fallen (sections Rate change and Reset of the ctl_clk
  domain). At power-up, fc_req is 0 and hclk runs while rst_n is 0.
* The quiet time lasts at least 64 ctl_clk cycles whatever QUIET holds.
* A FLUSH or ERR_STATUS clear that has entered the register crossing when
  hresetn is asserted takes effect whole. After hresetn, QUIET in the
  ctl_clk domain returns to 1024 once a handshake under way has ended.

The figures of L33 that the sections above give for release 2.2 are the
following; all other figures of sections 5, 8 and 9 are those of L32 and
were not measured again. The port registers are clocked at a mean of 321.1
ps in FUNC_HI and 320.3 ps in FUNC_LO at SS, between 312.2 and 324.8 ps
(the project's clock-tree check). Setup at SS is +168.8 ps in FUNC_HI at the
base grade and +64.3 ps at LPDDR5X-8533, and hold at FF is +14.2 ps in every
mode (F14, G6). The power on the workload run, which now also holds 1,568
beats of back-to-back writes, is 48.1 mW at the base grade and 54.6 mW at
LPDDR5X-8533, 7.6 and 8.7 mW of it outside the macros, and the static IR
drop is 0.86% and 0.97% of VDD (estimates). On the workload of release 2.2
the block takes 41.0 and 46.5 mW (run K18). The comparison of the Liberty
views with flat timing and the margins that follow from it are given for
L33's views in section Views against flat timing (run K19).

Release 2.2
===========

Release 2.2 lays out the RTL of release 2.1 again, with corrected SCAN_SHIFT
constraints, scan chains ordered by clock gate and by leaf, hold repair with
the kit's delay cells, clocked spare flops and views that agree better with
flat timing (Specification and Implementation Plan, sections Register clock
gates, Hold repair, Spare cells and Test). It keeps the function, ports,
outline, pins and pin file of release 2.1, and views/lef/iecc.lef is the same
file, byte for byte. The block was laid out again (run L32) and signed off at
both grades, in run F13 at LPDDR5-7500 and in run G5 at LPDDR5X-8533. Their
figures are given in sections 5, 8 and 9.

Ports, constraints and timing views
-----------------------------------

Nothing changes at the ports. The controller obligations, the quiet time, the
resets, the pins, the port budgets and the crossing bounds are those of
release 2.1. The SDC views of FUNC_HI and FUNC_LO differ from release 2.1's
only in the reference registers of the budgets, which make views picks again
from the clock arrivals of L32.

The scan_shift SDC views hold the SE pins of the 9,227 scan flops at 1, as in
release 2.1. In release 2.1 only the views did so, while the committed
constraints, which sign-off read, held scan_en at its port, so the SCAN_SHIFT
figures of F12 and G4 covered only about 1,100 ungated registers (run K12).
The committed constraints now hold the SE pins themselves, so sign-off, the
flow's final timing reports and the views read one set of constraints, and
sign-off times every register in shift. scan_en now has the tester's input
delay in SCAN_SHIFT, 4 ns at most and 0 at least, from the mean arrival of
scan_clk at the port registers. These two input delays and the reference
register are the only changes of the scan_shift SDC views. A top that reads
them therefore times the setup and hold arcs of scan_en in the scan_shift
Liberty views, and the comparison with flat timing now includes those arcs
(section 9.3).

The Liberty views are built from L32, with each gate input timed alone
(section 9). The port registers are clocked at a mean of 319.4 ps in FUNC_HI
and 321.0 ps in FUNC_LO at SS, against 320.8 and 319.5 ps in release 2.1,
and all lie between 312.1 and 330.0 ps (the project's clock-tree check). In
SCAN_SHIFT scan_clk reaches the port registers 31.7 ps later at SS than in
release 2.1, at a mean of 365.7 ps against 334.0 ps (F13 and F12), because
it now passes the buffer beside the clock mux. The skew of the SCAN_SHIFT
port registers is 174.9 ps, within the limit of 500 ps (F13).

Spare flops and hold buffers
----------------------------

The 32 spare flops are now clocked. Each one hangs on an ungated ctl_clk
leaf beside it, of 78 such leaves on L32, while its D, SI and SE pins stay
tied, so it is on no scan chain. Together they take 0.036 mW at LPDDR5-7500
(F13). In release 2.1 their clocks were tied.

Hold repair now uses the kit's HB delay cells, and most of the hold buffers
are such cells. With the scan chains ordered by clock gate and by leaf, L32
holds 2,288 hold buffers against 4,975 in L27 (run K13), and 36,315 placed
cells against 39,032. The delay cells drive weakly, and the worst slew at SS
is now at a hold cell (hold6522/Y, 270.7 ps against the limit of 320 ps,
F13).

Power by kind of cell
---------------------

The power by kind of cell is given in mW in the following table, taken as in
section 12.3. The macro figures, and the block totals with them, rest on the
macros' typical-only views and are estimates.

======================  ======  ======  ======  ======  ======  ======
\                       Release 2.1             Release 2.2
----------------------  ----------------------  ----------------------
Kind                    Cells   7500    8533    Cells   7500    8533
======================  ======  ======  ======  ======  ======  ======
sign-off run                    F12     G4              F13     G5
flip-flops              8,113   2.82    3.20    8,113   2.87    3.25
clock gates             239     0.22    0.24    239     0.22    0.25
clock tree              389     2.09    2.37    384     2.15    2.43
hold buffers            4,975   0.34    0.39    2,288   0.14    0.16
other logic             25,316  1.16    1.31    25,291  1.15    1.30
outside the macros              6.63    7.50            6.53    7.40
macros, Liberty views   15      10.44   11.58   15      10.44   11.57
macros, fixed figures           21.90   25.05           21.90   25.05
whole block                     38.97   44.13           38.87   44.02
======================  ======  ======  ======  ======  ======  ======

At the base grade the hold buffers take 0.20 mW less than in release 2.1 and
the clock tree 0.06 mW more. The power outside the macros falls from 6.63 to
6.53 mW at the base grade and from 7.50 to 7.40 mW at LPDDR5X-8533.
