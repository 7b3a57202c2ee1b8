==============================================
iecc Specification and Implementation Plan
==============================================

.. sectnum::
   :suffix: .

Design
======

The iecc block translates host granule requests into DRAM commands for one
LPDDR5 x32 channel and stores SECDED check bytes inline in the same DRAM rows
as the data. The SoC has eight channels and one instance per channel. The
controller core (arbiter and protocol engine) abuts the north edge of the
block. What is seen at the ports and registers is given in the Interface
specification, and the controller's obligations in the Integration Notes.

Each 64-byte granule has eight check bytes, one per 64-bit word. A 2 KiB row
holds 28 data granules in columns 0 to 27 and their check bytes in columns 28
to 31, so 28 of every 32 columns carry data and 3.5 GiB of host space fits in
a 4 GiB channel. A check cache of 64 check granules (four ways, 16 sets, tags
in flops) lets sequential reads fetch one check burst for every eight data
bursts.

The block is implemented flat as one sign-off level, ``iecc``, with top module
``iecc``. It contains about 52,000 placed cells (estimate) and fifteen 1R1W
two-clock register-file macros of the ASAP7 kit. The instance and module names
in this document are fixed, because the specification's limits and the layout
scripts refer to them.

Bandwidth
---------

At 937.5 MHz a 256-bit beat per cycle carries 30 GB/s, which is the peak rate
of an LPDDR5-7500 x32 channel, so the block must accept one beat per cycle on
every port. A DRAM burst (BL16 on x32) is 64 bytes, which is one granule and
two beats. The derived throughput of sequential reads is the following.

=================================  ============  ==========  ==========
Access pattern                     Data beats    DRAM beats  Efficiency
=================================  ============  ==========  ==========
full group of eight granules       16            18          88.9%
last group of a row, four          8             10          80.0%
granules
whole row, 28 granules             56            64          87.5%
=================================  ============  ==========  ==========

The figure that the testbench measures, 16 data beats per 18 DRAM beats, holds
only if the scheduler issues one burst every two cycles without a gap, which
the scheduler is built to do.


Clocks, modes and resets
========================

Clocks
------

The clocks are listed in the following table. The SDC writes the periods as
1066.667, 2133.333, 2500 and 10000 ps.

==========  ===================================  ===========  ================================
Clock       Source                               Period       Domain
==========  ===================================  ===========  ================================
ck_hi       port, memory PLL (LPDDR5-7500 / 8)   1.066667 ns  mux select logic, high rate
ck_lo       port, second PLL output              2.133333 ns  mux select logic, low rate,
            (LPDDR5-3750 / 8)                                 fc_ack
ctl_clk     generated at the clock-mux output,   as master    datapath, all 15 macros
            master ck_hi or ck_lo
hclk        port                                 2.5 ns       AHB-Lite registers
scan_clk    port                                 10 ns        every scan flop, in shift only
==========  ===================================  ===========  ================================

ck_hi and ck_lo are treated as asynchronous to each other and to hclk. The
glitch-free mux has one ICG for each PLL input, with its enable synchronized
in that input's own clock, and an OR3 of the two gated clocks and scan_clk.
scan_clk enters the OR through an AND2 with scan_mode, and scan_mode turns
both ICG enables off. From either PLL pin to the tree root the chain is
therefore two cells, an ICG and an OR3, both SLVT. The static selects are
plain AND2 cells rather than ICGs, because a clock gate whose enable is held
constant by case analysis passes no clock in static timing. The hclk tree root
has the same kind of static mux between hclk and scan_clk. There is no reset
synchronizer in ck_hi, because nothing in that domain needs a reset.

Modes
-----

The block is signed off in three modes on one layout, given in the following
table. FUNC_HI is the main mode.

============  ====================================  ======================================
Mode          Case analysis                         Clocks defined
============  ====================================  ======================================
FUNC_HI       scan_mode = 0, scan_en = 0,           ck_hi, ck_lo, ctl_clk from ck_hi, hclk
              mux on ck_hi
FUNC_LO       scan_mode = 0, scan_en = 0,           ck_hi, ck_lo, ctl_clk from ck_lo, hclk
              mux on ck_lo
SCAN_SHIFT    scan_mode = 1, SE pins of the scan    scan_clk, and ck_hi and ck_lo for the
              flops = 1                             mux select logic
============  ====================================  ======================================

In SCAN_SHIFT the case is set on the SE pins of the scan flops and not on
scan_en, which is timed as a tester input (section 7.1).

Setup uncertainty is 32 ps in FUNC_HI, 64 ps in FUNC_LO and 300 ps in
SCAN_SHIFT, on all clocks of the mode. Hold uncertainty is 8 ps. Derates are
5% early and late on cells and nets, and 10% on the macros, because they have
a typical view only. Setup is checked at SS (0.63 V, 100 C) and hold at SS and
FF.

Resets
------

The two resets are given in the following table.

=========  ===========  ========================  ========================  ==============================
Reset      Domain       Assertion                 Release                   Use
=========  ===========  ========================  ========================  ==============================
rst_n      ctl_clk      synchronous, through a    synchronous, same chain   synchronous, every datapath
                        3-flop chain                                        flop
rst_n      mux select   asynchronous              synchronous, 2 flops in   asynchronous, not scanned
                                                  ck_lo
hresetn    hclk         synchronous, by the       synchronous, by the       synchronous, no synchronizer,
                        system                    system                    timed as an AHB input
=========  ===========  ========================  ========================  ==============================

The ctl_clk reset is synchronized in assertion as well as release, so the port
gating of us_req_ready, us_rsp_valid and ds_cmd_valid and the internal reset
change on the same ctl_clk edge. An asynchronous assertion would change those
handshake outputs between edges. Because the datapath uses the reset
synchronously, all functional flops can be scan flops. What a reset of each
domain alone does is given in the Interface specification, section 12.


Ports and budgets
=================

Pins
----

The wide interfaces lie on the north edge in the controller's order, west to
east, bits ascending. The pin counts follow from the Interface specification,
section 2, and are given in the following table.

=======  ========================================  ======
Edge     Group                                     Pins
=======  ========================================  ======
north 1  upstream request                          354
north 2  upstream read return                      269
north 3  downstream read return                    257
north 4  downstream command and write data         317
north 5  rate change                               3
south    clocks and resets                         6
south    AHB-Lite                                  86
south    interrupt and test                        35
=======  ========================================  ======

The north edge carries 1,200 pins. M5 is vertical with a 0.048 um track pitch,
so a pin pitch of 0.144 um (every third track) leaves two free tracks between
neighbouring pins. The pins are placed at that pitch without gaps, centred on
the edge, so they span 172.7 um of the 214.4 um edge and leave about 21 um
free at each end. The south pins are placed at the same pitch in the gap
between the two macro groups (section 5.2), 19.5 um west of the middle of the
edge. The pin file is generated from the port list of the top
module, and its format is given in the Integration Notes, section 6.

Port budgets
------------

The port budgets count from the mean ctl_clk (or hclk) arrival at the port
registers, and FUNC_LO keeps the same fractions of its period. The external
share is the part of the period taken outside the block. The following table
gives both shares in each mode, the internal one being what is left after the
setup uncertainty of the mode.

============  =========  =============  ============  ============  ============  ============
Ports         Direction  Share          FUNC_HI       FUNC_HI       FUNC_LO       FUNC_LO
                                        external      internal      external      internal
============  =========  =============  ============  ============  ============  ============
us_*          in, out    45%            480 ps        555 ps        960 ps        1109 ps
ds_*          in         49.6875%       530 ps        505 ps        1060 ps       1009 ps
ds_*          out        40.3125%       430 ps        605 ps        860 ps        1209 ps
h*            in, out    1100 ps        1100 ps       1368 ps       1100 ps       1336 ps
============  =========  =============  ============  ============  ============  ============

In SCAN_SHIFT each port has 40% of the 10 ns scan_clk period outside the block
(4 ns) and 5.7 ns inside it after the 300 ps uncertainty.

ds inputs have the smallest inside share, 505 ps, for the wire from the pin to
the port register and its setup. The port registers therefore sit in a band
under the north pins (section 5). The inputs are driven by BUFx4_ASAP7_75t_R
and the outputs drive 5 fF. fc_req, fc_lo, fc_ack, irq and rst_n are
asynchronous and bounded by a maximum delay of 1.0 ns, as is every crossing
between clock domains. scan_out is gated by scan_mode and is constant in the
functional modes.


Units and pipeline
==================

Units
-----

The units are listed in the following table in data-flow order. The planned
cells are the plan's estimates for CC_ENTRIES = 64, scan included. The
synthesized cells are counted in a synthesis of the RTL frozen for release 1.0
(section 4.3) at the slow corner, with the settings of the flow and each unit
kept as a module, before scan, clock tree and repair. Macros are not counted
as cells.

=====================  ==============================================  ======================  =======  ===========
Module                 Function                                        Macros                  Planned  Synthesized
=====================  ==============================================  ======================  =======  ===========
iecc_req_in            request port registers, write-buffer slots                              3,000    1,672
iecc_mapper            G / 28 and G mod 28, bank, row and column                               3,000    821
iecc_req_queue         64 translated requests                          1 x 64x64               1,500    366
iecc_wbuf              64-granule write buffer and byte enables        4 x 128x64, 1 x 64x64   3,000    543
iecc_sched             hazard table, credits, issue, RMW and                                   6,000    3,066
                       write-back sequencing
iecc_ccache            16 sets of 4 ways, tags, valid, filled, fill    4 x 128x64, 1 x 64x64   7,000    12,161
                       pending and LRU in flops
iecc_wpath             RMW merge, four encoders per beat, ds write                             7,000    3,614
                       data
iecc_merge             merge buffer, 128 beats                         4 x 128x64              3,000    8
iecc_rpath             four decoders per beat, error status, read                              9,000    11,797
                       return
iecc_regs              AHB-Lite registers, crossings to ctl_clk                                3,500    1,511
iecc_clk_ctrl          clock mux, test mux, rate-change handshake,                             150      84
                       reset synchronizers
(top level)            port registers, clock gates, clock tree, hold                           6,000    66
                       repair
total                                                                  12 x 128x64, 3 x 64x64  52,150   35,709
=====================  ==============================================  ======================  =======  ===========

The estimate was furthest off for the check cache, with 12,161 cells against
7,000, because the tags and state of its 64 entries take 2,219 flops, and each
flop of the kit comes with an inverter on its QN output and an AO32 that loads
or holds it. The port registers and clock gates were written inside the units,
so the top level holds only 66 cells of glue until the clock tree and hold
repair are added. The flat netlist that the layout takes names only registers
and macros by unit, so it is counted as a whole in the following table. It has
705 cells fewer than the synthesis with kept units, because logic is optimized
across their borders, and the same 8,081 registers.

=============================================  ======  ======
Netlist                                        Cells   Macros
=============================================  ======  ======
synthesis with the units kept as modules       35,709  15
synthesis, flat                                35,004  15
placed, release 1.0                            41,725  15
placed, release 1.1, with 416 spare cells      42,033  15
synthesis, flat, release 2.0                   35,420  15
placed, release 2.0 (run L21)                  42,246  15
synthesis, flat, release 2.1                   30,146  15
placed, release 2.1 (run L27)                  39,032  15
placed, release 2.2 (run L32)                  36,315  15
=============================================  ======  ======

The macro instances have fixed names, because the floorplan script finds them
by name. They are u_req_queue/u_rq_ram, u_wbuf/u_be_ram, u_wbuf/u_data_ram_0
to 3, u_ccache/u_dirty_ram, u_ccache/u_data_ram_0 to 3 and u_merge/u_mb_ram_0
to 3, each with the macro itself as u_macro inside its wrapper.

Check-cache size
----------------

CC_ENTRIES (32 to 64, a multiple of 4) is the one sizing parameter. It is set
after the first synthesis from the synthesized count plus the repair line of
the table above, to the value that brings the placed count nearest 50,000, and
checked again after the first full run. Fewer entries slow random partial
writes, which fetch their check granule more often, and leave the sequential
figures unchanged.

A trial synthesis of the complete RTL at the slow corner, with CC_ENTRIES at 64,
gave 34,990 cells and 8,081 registers. With the 6,000 cells of the repair line
that makes about 41,000 placed cells, below the 50,000 estimate, so the rule
keeps CC_ENTRIES at its largest value of 64. The unit estimates of the table
above were therefore high, and the outline follows the synthesized area rather
than the estimate (section 5.1).

RTL freeze
----------

The RTL was first frozen at commit e257064. The first whole sign-off run of
that netlist, on a routed layout, met setup in FUNC_HI at the slow corner by
45.9 ps and passed the bench, coverage, equivalence, RTL and crossing checks.
Its other misses lie in the layout flow and the testbench, so they call for no
RTL change.

A review then found that the block took only 63 writes with the downstream
stopped, although the write buffer holds 64 granules. Because us_req_ready is
registered from internal state alone, its slot bound kept a spare slot for a
write taken at the edge that loads it. That spare is not needed, because the
beat after the first beat of a write is always its second, and two writes
never start at consecutive edges. The bound was made exact, and the freeze
moved to commit bd5ab7d, which carries this change. The bench, synthesis and
the equivalence of the synthesized netlist were run again on that commit, and
the whole sign-off run F3 of the Runs record was made on its layout.

A later RTL change needs a reason from a report, a review or a failing test,
and is recorded with it.

Mapper
------

The granule index G has 26 bits. s = G / 28 has 21 bits, with bank = s[3:0]
and row = s[20:4]. The division is a multiplication by a constant in
carry-save form over three pipeline stages, at one request per cycle. G of 28
x 2\ :sup:`21` or more is out of range.

Scheduler
---------

Translated requests leave the queue in order and issue against merge-buffer
credits, because ds_rsp cannot stall. A read that misses writes back a dirty
victim first, then issues its data read and check read back to back in one
open row. A whole-word write issues a masked data write and updates its check
bytes in the cache. A partial write is a read-modify-write. The hazard and
pinning rules are stated in the Interface specification, section 9, and the
model-checked protocol in section 9 of this document.

Check cache
-----------

Each entry has a valid, a filled and a fill-pending bit in flops and a 64-bit
dirty byte mask in the 64x64 macro. Data lies in four 128x64 macros, one
64-bit word per macro row, two rows per entry. Check word w of entry e is in
macro w mod 4, row 2e + w / 4, so a single read of the four macros gives the
eight check bytes of one data granule. The return path has priority on the
macro ports. Each macro clock (rclk and wclk) is gated by an ICG enabled from
its own read or write enable.

Read return
-----------

A beat whose check bytes are cached passes five stages: input register,
check-cache read, syndrome, decode and correct, output register. The
specification's limit is six cycles, so one cycle is spare. The check-cache
read is expected to be the tightest stage, because it holds the macro's read
access (218 ps in the typical model, 240 ps with the 10% derate, an estimate)
and the wire from the macro row in the south to the syndrome registers. A beat
waits in the merge buffer when its check burst has not arrived, when an older
beat waits, or when us_rsp_ready is 0. Check beats are forwarded from the
input register to the syndrome stage of waiting beats, so a hit directly after
a miss still leaves within six cycles.


Floorplan
=========

Area
----

The area estimate is given in the following table.

=====================================================  ===============
Item                                                   Area (um2)
=====================================================  ===============
standard cells, scan, clock tree, hold cells and taps  7,900 (estimate)
12 macros 128x64, 8.36 x 33.6 um                       3,371
3 macros 64x64, 8.36 x 28.0 um                         702
placed area                                            11,973
core area at 53% utilization                           22,590
=====================================================  ===============

At 2.2:1 with the long edge north, 22,590 um2 gives 223 x 101.4 um, which is
rounded to a first die of about 224 x 102 um. Utilization is the placed
standard cells, taps included, and macros over the core area, without fill or
decap.

The outline was derived from the synthesized netlist rather than from this
estimate: the area of the scan flops swapped in later is added, 12% is allowed
for taps, clock tree and repair, the sum is divided by 53%, and a die of aspect
2.2 with a 2.16 um core margin is solved for and snapped to the 0.270 um rows
and 0.054 um sites. At RTL freeze this gave 345 rows, a die of 214.436 x
97.470 um (20,901 um2) and a core of 210.114 x 93.150 um, which is now frozen.
The floorplan script builds that outline and reports how many rows the current
netlist alone would give.

Placement
---------

The north pin groups occupy the spans of the following table, on the die
214.436 um wide. They follow from the pin counts of section 3.1 at the
0.144 um pitch, centred on the edge.

===================================  ======  ================
Group                                Pins    x (um)
===================================  ======  ================
upstream request                     354     20.9 to 71.8
upstream read return                 269     71.9 to 110.5
downstream read return               257     110.7 to 147.5
downstream command and write data    317     147.7 to 193.2
rate change                          3       193.3 to 193.6
===================================  ======  ================

The macros stand in one row along the south edge of the core. Each macro has
its pins on one long edge (M4), and each pin edge faces a channel that has no
rows, so that no cell stands in front of the pins. Neighbouring macros either
face each other across one shared channel or stand back to back, in the order
that the data flow sets: the request queue and the write buffer in the west
group, under the upstream pins, and the merge buffer and the check cache in
the east group, under the downstream pins. The two groups turn their backs to
the centre gap, which holds the south pins. The row is given in the following
table, west to east.

==========  ============================================  ==========================
Group       Macros and orientation                        Channels
==========  ============================================  ==========================
west        request queue R180, byte enables R0,          3 shared, 8.1 um
            write data 0 R180, 1 R0, 2 R180, 3 R0
east        merge buffer 0 R180, 1 R0, 2 R180, 3 R0,      4 shared, 8.1 um,
            check-cache data 0 R180, 1 R0, 2 R180, 3 R0,  1 at the east edge, 5.4 um
            dirty masks MY
==========  ============================================  ==========================

The groups are 74.7 um and 113.5 um wide, so the centre gap is 21.5 um
(x 76.9 to 98.4 um). The 127 south pins span 18.1 um at the 0.144 um pitch and
are centred in the gap, so that no pin lies under a macro or in a pin channel.

Channel widths follow from the pins of one edge. A 128x64 macro has 146
signal pins on its edge (64 read data, 64 write data, 14 address, 2 enables
and 2 clocks) at the 0.144 um pitch, and its 64 write-mask pins share one tie
net. Every pin is reached on M4 from the first M5 track outside the edge,
from where its net either climbs to M6 and leaves sideways, or runs north in
the channel on M5 and M7. The free tracks are given in the following table.

==========================================  ==========  =========  ==========
Tracks                                      M5          M6         M7
==========================================  ==========  =========  ==========
pitch                                       0.048 um    0.064 um   0.064 um
core strap, width and pitch (um)            0.12/5.4    0.288/5.4  0.544/10.8
free tracks in a 5.4 um channel             108         \-         74 to 84
free tracks in an 8.1 um channel            159 to 163  \-         116 to 126
free M6 tracks per 0.144 um of edge height  \-          2.1        \-
==========================================  ==========  =========  ==========

A channel of 5.4 um gives one edge's 146 nets about 184 vertical tracks
(80% used), and a shared channel of 8.1 um gives two edges' 292 nets about 285
vertical tracks, so in a shared channel part of the nets must leave sideways
on M6. Where two facing macros stand the same way up, both read-data buses
leave at the same heights and need two of the 2.1 free M6 tracks at every
pin height, which left the router no room for the stubs of neighbouring pins
(run record Closure Routing). The east-pin macro of each facing pair is
therefore turned top to bottom (R180). Its read data then leave at 24.5 to
33.6 um and its write data at 14.9 to 24.0 um, against 0 to 9.1 um and 9.6
to 18.7 um for its neighbour, so the two data buses overlap only over
3.8 um, and elsewhere each pin height carries one bus on 2.1 free tracks.

Each macro is placed so that its M4 pins lie midway between two M5 tracks, and
back-to-back macros stand 0.05 um apart. A macro turned top to bottom stands
0.024 um above the core edge, so that its pins lie on the M4 tracks, as they
do on an upright macro at the edge. The kit's macro pins lie within the
end-of-line distance of the macro's own M4 supply rails, so the router must
reach each pin from the channel side, which the half-track position allows.

Every switching port has a BUFx2 in the rows at its pin, placed before
global placement and kept there, so that the top sees one buffer pin at each
port whatever the placement behind it. The scan ports get theirs after
stitching, and scan_mode, which reaches every scan-out gate and test mux, has
one more buffer for each quarter of the die.

Port registers sit in a band along the north edge. The decoders and the read
return pipeline sit between the downstream-return and upstream-return pin
groups, and the encoders and the ds write-data registers under the east pin
groups. The write path enters at the west end and leaves at the east, so its
256-bit bus crosses the macro field. It is routed on M6 with one register
stage at the centre. Routing uses M1 to M7 only.

Spare cells
-----------

The block carries spare gates, so that a functional change found after
tape-out can be made in the metal layers alone. They are placed after global
placement and scan stitching, in 32 clusters near the logic of each unit. A
cluster holds the gates of the following table and one TIELOx1, 13 cells, and
every cluster is the same.

================  ======================  ===========  =========
Gate              Cell                    Per cluster  Total
================  ======================  ===========  =========
NAND2             NAND2x1_ASAP7_75t_R     2            64
NOR2              NOR2x1_ASAP7_75t_R      2            64
inverter          INVx2_ASAP7_75t_R       2            64
buffer            BUFx2_ASAP7_75t_R       1            32
AOI22             AOI22x1_ASAP7_75t_R     1            32
OAI22             OAI22x1_ASAP7_75t_R     1            32
AND-OR (mux)      AO22x1_ASAP7_75t_R      1            32
XOR2              XOR2x1_ASAP7_75t_R      1            32
scan flop         SDFHx1_ASAP7_75t_R      1            32
tie low           TIELOx1_ASAP7_75t_R     1            32
================  ======================  ===========  =========

The 384 gates are 0.9% of the placed cells. The kit has no 2:1 mux, so an AO22
with a spare inverter on its select stands in for one. Each unit gets one
cluster, and the rest go by the unit's share of named cells (registers and
clock gates, since the logic between them carries no unit name). A unit's
cells are halved along the longer side of their spread until there is one
group for each of its clusters, and a cluster stands at the cell of its group
nearest the group's median, 2.16 um clear of the macro halos, the pin channels
and their mouths. The clusters per unit and the spare cells per region of the
routed layout of release 1.1 (run L12) are given in the following tables.

=============  ========
Unit           Clusters
=============  ========
u_rpath        9
u_ccache       7
u_wpath        3
u_sched        3
u_mapper       2
u_regs         2
u_req_in       2
u_req_queue    1
u_clk_ctrl     1
u_merge        1
u_wbuf         1
=============  ========

======  ====  ======  ====
Region  West  Centre  East
======  ====  ======  ====
north   91    136     92
south   39    58      0
======  ====  ======  ====

The south-east holds none, because the east macro group and its channel
mouths fill it. Every input of a spare gate is tied to the cluster's tie
cell, and every output is left open. The spare flop's clock is the one
exception. It is wired to the source net of ctl_clk before the clock tree is
built, so the tree builder hangs each spare flop on an ungated leaf beside it
and the flop is clocked in every cycle. Its data, scan input and scan enable
stay tied, which keeps it off the scan chains. The gates are dont_touch, so
that repair and the clock tree keep them. The flops are not, since a
dont_touch flop stops the tree builder. Cells and nets are named
spare_UNIT_N_KIND (spare_u_rpath_3_nand2_0, tie spare_u_rpath_3_tie on net
spare_u_rpath_3_low).

A metal-only patch uses the cluster nearest the logic that it changes. The
inputs of the chosen gates are cut from the tie net and joined to the nets of
the patch, and the gate outputs drive the loads that the patch moves, all in
the layers from M1 up; the cells and their places stay. A spare flop that a
patch uses is already clocked, so it needs no new clock wire, and where it
joins a chain it takes its scan input and enable from its neighbours. A leaf
is a tree buffer that clocks registers, and it is gated if a clock gate other
than those of the clock mux lies between it and the root, as the register
clock gates of section 7 do. The project's floorplan check lists each spare
flop with its leaf and the distance to it. It fails if a spare flop with a
wired clock is clocked by anything but an ungated ctl_clk leaf. A spare flop
with a tied clock, as in the layouts up to release 2.1, must lie within 40 um
of an ungated leaf, and a patch must not use it. On the release layout of 2.2
(L32) the check found each of the 32 spare flops clocked from an ungated
ctl_clk leaf, of 78 such leaves. In release 2.1 only 61 leaves were ungated,
and the farthest spare flop lay 39.8 um from one. The patch is routed on the
routed database with the unchanged nets held, and signed off with a
configuration that freezes the base layers.

Metal patch of release 1.2
--------------------------

Release 1.2 is the first such patch. It lets a write's second beat in without
a free slot or queue entry (Interface specification, section Request queue
and write buffer), which takes one more term in the request port's ready and
no register:

.. code-block:: systemverilog

   assign us_req_ready = (ready_q | (write_open & ~merge_due)) & ~rst & ~fc_block;

write_open is 1 between the two beats of a write, and merge_due marks the
read-modify-write beat in the decode stage of the return path, which merges
into the write buffer at the next edge. In release 1.2 the RTL and bench
changes are patches in eco/ that the build applies to a copy, so the RTL and
scripts of release 1.1 stay as they are and still build its database. After
release 1.2 the change is folded into the RTL and the bench (section Faster
speed grade (LPDDR5X-8533)), and release 1.2 builds from its commit.

The patch joins eight spare gates of two clusters: two of spare_u_req_in_0,
beside second_q and in_write_q, and six of spare_u_sched_0, 5 um from the
port gate and next to ready_q and the decode-stage registers. The near cluster
sends second_q | in_write_q across the 50 um between the clusters with an
inverter of twice the drive, and the far cluster forms the port gate's new
input in one AO22 behind the XOR of in_valid_q and second_q, because
in_valid_q arrives last. The OR3 in front of the us_req_ready port buffer
takes the new net in place of ready_q. No cell is added, moved or resized,
and the clock tree and scan chains stay as they are.

The patch stages run on the routed DEF of release 1.1. They connect the
gates, route the 17 changed nets on M2 to M4 in a session in which every other
net is a special net whose shapes are fixed, and copy only those nets'
wiring into the patched layout, so that every other wire keeps its shape. The
layout then differs from release 1.1 in six masks, V1, M2, V2, M3, V3 and M4,
which a metal-only revision remakes; a build check compares the two GDS files
layer by layer. The patch has its own sign-off configuration with the same
limits, a frozen table that holds the ports, pins, outline, placement, base
layers, clock tree and the unchanged layers to the layout of release 1.1, and
its own targets: no cell added, moved, removed or resized, no more rerouted
nets than the patch's 17, FUNC_HI setup at SS of at least 47 ps and hold of at
least 10 ps in every mode. The trials and figures are in the run record
Release 1.2: Spare-Cell Metal Patch.


Clock tree
==========

ctl_clk has one tree from the mux output at the centre of the die. It serves
about 7,900 flops, most of them through the register clock gates of section 7,
and the 30 gated macro clock pins. The budget from either PLL pin to the port
registers is given in the following table.

=====================================================  ========
Segment                                                Delay
=====================================================  ========
input wire, south pin to the die centre (about 51 um)  30 ps
mux, ICG and OR3 in SLVT at SS                         90 ps
tree from the root to the port registers               200 ps
total to port registers                                320 ps
=====================================================  ========

The mux budget holds only for a light load on the OR3. From the slow-corner
Liberty, the chain from the ck_hi pin through the ICG and the OR3 takes 30 ps
with 2 fF on the OR output, 52 ps with 10 fF and 74 ps with 20 fF, so the OR
must drive less than about 25 fF once the 5% derate is added. The root buffer
of the tree is therefore placed next to the OR, and the OR never drives a long
net.

The port registers must lie at 320 +/- 25 ps, every sink at 350 ps or less,
and the skew between sinks at 80 ps or less, so every flop and macro clock pin
falls between 270 and 350 ps. The same holds from the ck_hi pin and from the
ck_lo pin, because the controller core balances against the port registers in
both modes. The longest reach from the die centre is about 160 um (Manhattan,
to a north corner). The tree is built with SLVT clock buffers, on M5 and M6,
with a double-width, double-spacing rule on its trunk. A trial tree checks
insertion before RTL freeze. Where the tree reaches the port registers before
320 ps, delay buffers between the mux output and the tree root make up the
difference. They sit behind the mux, so they add the same delay from ck_hi and
from ck_lo. Section 6.1 gives how their delay is set. Each macro clock pin
sits behind its own ICG, which is a sink of the tree and is balanced with the
flops. The macros may be clocked up to 30 ps ahead of their driving flops
within the skew limit to reduce hold repair. hclk has a small tree of its own
from the south centre.

The project's clock-tree check was run on the first tree built for the design,
from RTL that was not yet final, with placement parasitics. It met every
target at the slow corner, with the figures of the following table.

=====================================  ===========  ============  ============
Figure at SS                           Target       FUNC_HI       FUNC_LO
=====================================  ===========  ============  ============
sinks (flops and macro clock pins)                  7,938         7,938
latest sink                            350 ps       344.5 ps      343.6 ps
earliest sink                          270 ps       331.7 ps      330.9 ps
skew                                   80 ps        12.8 ps       12.8 ps
port registers                         295..345 ps  331.7..341.0  330.9..340.2
                                                    ps            ps
=====================================  ===========  ============  ============

The latest sinks are macro clock pins, 5.5 ps inside the limit, so that limit
is the one to watch as the design grows. The tree serves about 8,000 flops
rather than the 11,000 first estimated.

Port-register centring
----------------------

The controller core balances against the port registers, so they are centred
on the extracted, routed tree rather than on the placement estimate. At SS, in
FUNC_HI and in FUNC_LO, their mean arrival from the PLL pin must lie within
320 +/- 5 ps, and every port register must lie at least 10 ps inside the
specification's band of 320 +/- 25 ps, that is between 305 and 335 ps. The
margins leave room for later changes of the tree, and the project's clock-tree
check judges both on the final layout.

The root delay is set in two steps. On release 2.0's layout the extracted tree
reached the port registers about 11 ps earlier than the placement estimate, so
the tree stage aims at 326 ps on the estimate, which is 11 ps above 320 ps
less a reserve of 5 ps. It inserts one delay buffer, measures the step that it
gives and adds as many more as the rest needs. After detailed routing, the
timing ECO extracts the layout and trims the root delay before its setup pass
and its hold repair in all three modes. It gives root delay buffers a slower
threshold voltage (LVT or RVT in place of SLVT). A buffer keeps its footprint,
pins and wires, so the clock nets keep their routes and parasitics. Of all
combinations of thresholds, the ECO takes the one with the largest least
margin in both modes, counting the margin of the mean to 320 +/- 5 ps and
those of the earliest and the latest port register to 305 and 335 ps. A trim
can only add delay, which is why the tree stage aims below the centre.

The trim comes before hold repair because the root delay buffers follow the
OR3 of the clock mux, which scan_clk passes as well, while the hclk tree has a
root of its own. A change of the root delay therefore moves every ctl_clk sink
against every hclk sink in SCAN_SHIFT, where the shift paths between the two
trees are timed from one scan_clk (section 6.2). One delay buffer moves the
ctl_clk sinks by about 15 ps at SS and about 7 ps at FF, enough to take those
paths below the 10 ps hold margin if the buffer went in after their repair.
After any later change of the clock tree or the root delay, hold is checked
again at FF in all three modes.

On the release layout of 2.1 (L27) the centring gave the figures of the
following table at SS. The tree stage placed five delay buffers, and the trim
turned one of them to LVT and one to RVT, which raised the least margin from
-7.1 to +4.3 ps. The first trial of the gated RTL (L25), with the mean alone
as the trim's aim, had left the latest port register at 335.8 ps, and the
second (L26), whose root delay was rounded up, left the mean at 324.4 ps
with nothing to trim, which is why the trim weighs the whole spread and the
count is rounded down. The last row gives the clock-tree check of the
release layout of 2.2 (L32).

=======================================  ==========  ==============  ==========  ==============
Port registers at SS (ps)                FUNC_HI     FUNC_HI         FUNC_LO     FUNC_LO
                                         mean        range           mean        range
=======================================  ==========  ==============  ==========  ==============
target                                   320 +/- 5   305 to 335      320 +/- 5   305 to 335
timing ECO, extracted, before the trim   309.2       305.1 to 314.6  307.9       303.8 to 313.3
timing ECO, after the trim               320.6       316.5 to 326.0  319.3       315.2 to 324.7
clock-tree check, L27                    320.8       315.2 to 326.1  319.5       313.9 to 324.8
clock-tree check, release 2.2 (L32)      319.4       312.1 to 328.4  321.0       313.7 to 330.0
=======================================  ==========  ==============  ==========  ==============

Hold repair
-----------

The macros need 50 ps of hold (55 ps derated), more than a scan flop's 37 ps
clock-to-output at the fast corner, so about 1,200 macro inputs need a hold
cell (estimate). With the 8 ps hold uncertainty each such path is about 26 ps
short. The repair is budgeted at 6,000 cells in the top-level line of the unit
table, together with the port registers, clock gates and tree. Hold is
repaired at the fast corner in both functional modes, and a fix is kept only
if it holds in both, because one tree serves both PLL inputs.

Hold is repaired three times. After the clock tree and after global routing
the repair works on estimated wires, with 10 ps of margin in FUNC_HI, FUNC_LO
and SCAN_SHIFT. Extraction of the routed layout takes 6 to 7 ps of that margin
away, which left release 1.0 with 3.4 ps. A timing ECO stage after detailed
routing therefore extracts the routed layout, reads the parasitics into the
slow and fast scene of all three modes and repairs hold to 14 ps, which is the
10 ps that the chip needs at the block's ends for flat timing, plus up to 2 ps
between this extraction of the unfilled layout and the sign-off extraction,
plus 2 ps in hand. It mends only ends that miss the margin. Only new and
resized cells are legalized, and only the nets whose pins changed are routed
again.

Each repair on estimated wires adds its delay to what the stage before put
in, and the extraction reads many of these paths longer than the estimates
did, so that port inputs kept 35 to 50 ps of hold at FF on release 2.3's
layout. Before its setup pass, the timing ECO therefore takes out each hold
buffer that the extraction does not need. A buffer comes out where, in each
of the six scenes, the worst hold check through it keeps the 14 ps and a guard
of 3 ps without the buffer's delay on that path. Each removal is charged to
the hold buffers before and after it on the same paths, the buffers with the
least delay go first, and the ECO's hold repair then mends any end that the
merged nets take under the margin.

Hold repair on estimated wires puts its delay in front of the end that
misses, also where that end is shared with a late path that has no hold
problem of its own. In release 1.0 the worst FUNC_HI path, from ds_rsp_valid
through the enable fan-out of the read-return input register, carried five
such buffers (about 175 ps): two ahead of the fan-out for the hold check of
another bit's enable branch, and three in front of the D pin for the check
from that bit's own data input. The timing ECO takes the hold buffers off
every FUNC_HI path with less than 11.25% of the ck_hi period of setup slack
(120 ps at the base grade, 105.5 ps at LPDDR5X-8533) and repairs hold first
with those paths kept above that share, so that the delay goes on the branch
that needs it. Ends that only a setup-critical path can mend are repaired in
a second pass, down to 4.2% of the period (45 and 39.4 ps). Before hold
repair, a setup pass sizes cells and lowers their threshold voltage on the
late paths until FUNC_HI keeps 5% of the period.

The ends that miss fall into three kinds, each with its own cause. Macro
write-data and address pins need 50 ps of hold at every corner, because the
register files have a typical view only. Scan and AHB inputs have a minimum
input delay of 0 at the mean clock arrival, so a register clocked after the
mean needs the difference as delay. Shift paths between flops of the hclk and
ctl_clk trees are timed in SCAN_SHIFT from one scan_clk, with the two trees'
insertion difference as skew.

Hold repair may use the kit's four delay cells, HB1xp67_ASAP7_75t_R to
HB4xp67_ASAP7_75t_R, which give more delay per cell than a buffer. Every other
step bars them. make hold-classes sorts the hold buffers of a final layout by
the path that each one sits on. A shift hop is the path from a flop's output
to the SI pin of the next flop in its chain, and a port buffer lies on a path
from an input port or to an output port. The classes of the release layouts
of 2.1 (L27), 2.2 (L32), 2.3 (L33) and 2.3.1 (L34) are given in the following
table (runs K13, K17 and K21).

=====================================  ===========  ===========  ===========  =============
Hold buffers                           Release 2.1  Release 2.2  Release 2.3  Release 2.3.1
=====================================  ===========  ===========  ===========  =============
shift hop within one clock gate        4            7            3            3
shift hop between ungated flops        29           30           19           19
shift hop between clock gates          1,182        77           112          109
functional                             1,648        836          697          628
ports                                  2,112        1,338        2,023        1,594
total                                  4,975        2,288        2,854        2,353
=====================================  ===========  ===========  ===========  =============

The scan order of section 10 keeps most shift hops behind one gate, which
removed most of the hold buffers on shift hops. The delay cells reduced the
functional and port classes. At the tree stage the repair needed 1,658 delay
cells for the hold that had taken 3,255 plain buffers. Release 2.3 adds 1,176
registers, and its layout holds more port buffers, which the timing ECO of
release 2.3.1 reduces by taking out 527 hold buffers that the extraction does
not need (71 went back in).


Register clock gates
====================

Release 2.1 gates the clocks of register banks to lower the power of release
2.0, and keeps the function, outline, pins and both speed grades of release
2.0. In release 2.0 only the 30 macro clock pins are gated, and the flip-flops
and the clock tree take most of the power outside the macros (section 8).
Release 2.1 aims at power outside the macros at LPDDR5X-8533 at least 30%
below that of release 2.0, and at a block power below that of release 2.0 at
each grade.

Rule
----

A register bank that holds its value in most cycles gets one clock gate, an
instance of the clock-gate wrapper iecc_clk_gate in the unit that owns the
bank. The wrapper holds an ICG whose test enable is scan_en, so in
SCAN_SHIFT every gate is open, every flop behind a gate shifts and the 16
chains keep their flops. In capture the gates follow their functional
enables. Every bank holds the value of release 2.0 in every cycle.

The enable of a gate is the exact load condition of its bank and takes the
place of the load multiplexer, so a gate that opens too often changes what
the bank holds and not only its power. Where the exact condition reaches the
gate too late at 0.9375 ns, the gate takes an earlier condition that covers
it, and the bank keeps its load multiplexer (section 7.3). Covering enables
are used for timing alone. A bank with a synchronous reset has the reset in
its enable, so that its gate is open while the reset is asserted.

The clock mux and its select logic, the reset synchronizers and the crossing
synchronizers are not gated, because they must see every edge of their
clocks. Registers that load in most cycles and banks of fewer than eight
flops stay ungated as well (section 7.4). The arrays info_q, tag_q, pin_q
and age_q of u_rpath and u_ccache, the hazard arrays and job_q of u_sched
and hold_q of u_req_queue are packed, so that each entry can sit on its own
gated clock. Only the flat names of their flops change.

The gates are nodes of the clock tree, between its buffers and the flops of
their banks. The tree builder counts the delay through each gate, and every
flop behind a gate is a sink under the insertion and skew limits of section 6.

An enable is timed at the clock pin of its gate, which the clock reaches
earlier than the bank's flops by the delay of the gate and of the tree below
it. An enable from deep logic therefore has that much less of the period than
a D input has, and the covering enables are the fix where that is too little.
Hold at an enable is checked like hold at any other end.

A clock gate whose test enable is held at 1 by case analysis passes no clock
in static timing. The SCAN_SHIFT constraints therefore hold at 1 the SE pins
of the 9,227 scan flops, which they find by tracing the buffer and inverter
tree of scan_en from its port, and leave the SE pins of the 239 clock gates
free. Every gate then passes scan_clk, and every register is timed in
SCAN_SHIFT at sign-off, in the flow's final reports and in the views, which
all read these constraints. scan_en has the tester's input delay, so the
gates' test enables are timed as well. Any other load of the tree stops the
constraints with an error. The flow's repair stages also free the scan
flops' SE pins in their shift scene, so that the capture paths on scan_clk
get hold repair beside the shift paths.

Gated banks
-----------

The 209 register clock gates serve about 8,160 of the 9,257 registers, with
206 gates on ctl_clk and 3 on hclk. Together with the 30 macro clock gates
and the two ICGs of the clock mux, the netlist holds 241 ICGs. The gated
banks are given in the following table, with their flops counted in the RTL.
An index in a gate name is that of a generate loop (i for a record, place or
hazard entry, e for a cache entry, s for a set). A bank marked in the reset
column has a synchronous reset in its enable.

===========  ========================  ======  ============================  ================================  ========  =====
Unit         Bank                      Flops   Gate                          Enable                            Enable    Reset
                                                                                                               kind
===========  ========================  ======  ============================  ================================  ========  =====
u_rpath      info_q, one gate per      1,280   g_info[i].u_info_gate         alloc_q[5:0] == i                 covering  no
             record
u_rpath      r1_data_q                 256     u_r1_data_gate                ds_rsp_valid                      exact     no
u_rpath      r2_data_q                 256     u_r2_data_gate                r1_valid_q                        exact     no
u_rpath      s1 stage: beat, kind,     21      u_s1_gate                     issue_start                       exact     no
             fast, entry, word, tag
u_rpath      s2 stage: data, syndrome  308     u_s2_gate                     s1_valid_q                        exact     no
             and tags
u_rpath      s3 stage: data,           348     u_s3_gate                     s2_valid_q                        exact     no
             syndrome, byte enables,
             error bits and tags
u_rpath      leave stage: tags,        60      u_leave_gate                  s3_valid_q                        exact     no
             syndrome and error bits
u_rpath      out_data_q, out_tag_q     264     u_out_gate                    out_load, that is s3_valid_q &    exact     no
                                                                             s3_to_port & out_free
u_rpath      error log, stage 1        68      u_log1_gate                   leave_valid_q                     exact     no
u_rpath      error log, stage 2        68      u_log2_gate                   log1_valid_q                      exact     no
u_ccache     tag_q, one gate per       1,216   g_tag[e].u_tag_gate           entry_select == e                 covering  no
             entry
u_ccache     pin_q, read_pin_q,        1,024   g_pin[s].u_pin_gate           rst, or a touch, an unpin or a    exact     yes
             read_word_q, one gate                                           check-byte update in set s
             per set of four entries
u_ccache     age_q, one gate per set   128     g_age[s].u_age_gate           rst, or a touch in set s          exact     yes
u_ccache     f1_entry_q, f1_beat_q,    263     u_f1_gate                     fill_valid                        exact     no
             f1_data_q
u_ccache     s1_entry_q, s1_word_q     9       u_s1_gate                     rd_valid                          exact     no
u_ccache     fw_entry_q, fw_word_q,    73      u_fw_gate                     s1_valid_q & s1_forward           exact     no
             fw_q
u_wpath      t1_q                      56      u_t1_gate                     issue, that is xfer_valid &       exact     no
                                                                             xfer_ready
u_wpath      wb_dirty_q                32      u_wb_dirty_gate               t1_valid_q & t1_cache &           exact     no
                                                                             ~t1_q.beat
u_wpath      low_check_q,              36      u_low_check_gate              t1_valid_q & t1_wbuf &            exact     no
             low_touched_q                                                   ~t1_q.beat
u_wpath      upd_entry, upd_word,      90      u_upd_gate                    upd_free & (spare_valid_q |       exact     no
             upd_data, upd_mask,                                             upd_new)
             upd_hazard_q, upd_slot_q
u_wpath      spare_entry_q to          90      u_spare_gate                  upd_new & (spare_valid_q |        exact     no
             spare_slot_q                                                    ~upd_free)
u_wpath      head_cmd_q,               315     u_head_gate                   head_free & (skid_valid_q |       exact     no
             head_wdata_q,                                                   t1_valid_q)
             head_wmask_q
u_wpath      skid_cmd_q,               315     u_skid_gate                   head_free ? skid_valid_q &        exact     no
             skid_wdata_q,                                                   (tail_valid_q | t1_valid_q) :
             skid_wmask_q                                                    ~skid_valid_q & t1_valid_q
u_wpath      tail_cmd_q,               315     u_tail_gate                   t1_valid_q & (head_free ?         exact     no
             tail_wdata_q,                                                   tail_valid_q : skid_valid_q &
             tail_wmask_q                                                    ~tail_valid_q)
u_req_in     in_index_q, in_tag_q,     323     u_in_gate                     accept, that is us_req_valid &    exact     no
             in_write_q, in_data_q,                                          us_req_ready
             in_be_q
u_req_in     write_slot_q,             34      u_write_gate                  is_write_first                    exact     no
             write_index_q,
             low_mixed_q, low_any_q
u_sched      hazard_entry_q,           8 x 41  g_hazard[i].u_hazard_gate     go & takes_hazard & (hazard_free  exact     no
             hazard_word_q,                                                  == i)
             hazard_slot_q,
             hazard_address_q of
             entry i
u_sched      hazard_ue_q of entry i    8 x 8   g_hazard[i].u_hazard_ue_gate  allocation of entry i, or its     exact     no
                                                                             read-modify-write read
                                                                             completing
u_sched      job_q, per place          2 x 82  g_job[i].u_job_gate           place 0: a pop, or a push into    exact     no
                                                                             an empty queue. Place 1: a push
                                                                             that lands in place 1
u_req_queue  hold_q, per place         2 x 38  g_hold[i].u_hold_gate         place 0: a pop, or no place       exact     no
                                                                             held. Place 1: a read returning
                                                                             while one place stays held after
                                                                             the pop
u_regs       quiet_config_q, on hclk   16      u_quiet_config_gate           ~hresetn | write_quiet            exact     yes
u_regs       command_q, on hclk        21      u_command_gate                load, once in every round of the  exact     no
                                                                             handshake
u_regs       mirror_q, on hclk         79      u_mirror_gate                 ~hresetn | ctl_reset_h |          exact     yes
                                                                             complete
u_regs       cfg_quiet_q               16      u_cfg_quiet_gate              ctl_rst | take                    exact     yes
u_regs       snapshot_q                79      u_snapshot_gate               settle_q                          exact     no
u_regs       err_write_q, err_addr_q,  40      u_err_log_gate                ctl_rst | (log_empty &            exact     yes
             err_type_q, err_word_q,                                         (decode_error | range_valid_q))
             err_syndrome_q
u_regs       ce_count_q, ue_count_q    32      u_count_gate                  ctl_rst, a clear of either        exact     yes
                                                                             counter, decode_error or
                                                                             range_valid_q
===========  ========================  ======  ============================  ================================  ========  =====


Covering enables
----------------

Two banks take a covering enable, because in a synthesis of the gated RTL
their exact enable, the allocation decided in the same cycle, reached the gate
too late. Each gate opens in every cycle in which its record or entry is the
one that an allocation would take, and the register keeps its load condition,
as the following table gives. A mutant that holds the kept condition of info_q
at 1 writes only the record that the next allocation takes, which is not in
use, so it changes the power alone and the testbench cannot catch it.

================  ================================  ============================  ==============
Bank              Gate enable                       Load condition kept           Exact enable
                                                                                  at the gate
================  ================================  ============================  ==============
u_rpath/info_q    alloc_q[5:0] == i, whether or     slot_valid & next_record      -31.8 ps
                  not a record is allocated
u_ccache/tag_q    entry_select == e, whether or     entry_alloc & selected        -53.7 ps
                  not the entry is allocated
================  ================================  ============================  ==============

Ungated registers
-----------------

The larger groups of registers that stay ungated are given in the following
table, with the reason for each. Loads are counted over the cycles of the
testbench's workload run.

===========  ==================================  =======  ================================================
Unit         Registers                           Flops    Reason
===========  ==================================  =======  ================================================
u_clk_ctrl   mux select, rate-change handshake   29       must see every edge of their clocks
             and synchronizer flops
u_mapper     stage registers st1 to st3          256      load in every cycle, and their inputs change
                                                          while in_valid is 0, so a gate on the valid
                                                          would change what they hold
u_sched      cur_q                               82       loads in 58.6% of the workload run's cycles
u_sched      lookup registers, hit4_q to id_q    70       load in 56.9% of the workload run's cycles
u_ccache     valid_q, filled_q, pending_q,       4 x 64   one flop per entry with a load condition of its
             dirty_q                                      own, so a gate would serve one flop
u_regs       event registers (event_addr_q,      68       load in every cycle
             event_syndrome_q and the rest)
u_regs       range_addr_q, range_write_q         27       follow the head of the request queue in every
                                                          cycle
u_regs       quiet_count_q, quiet_run_q          17       time the quiet period after a reset, as part of
                                                          the reset logic
===========  ==================================  =======  ================================================


Power grid
==========

The grid uses M1 and M2 follow-pin rails, vertical M5 straps, horizontal M6
straps and vertical M7 straps, which carry the VDD and VSS pins. Each macro
gets M5 straps across its M4 supply rails. The first grid has the straps of
the following table.

=====  ==========  ========  =========  =================================
Layer  Direction   Width     Pitch      Use
=====  ==========  ========  =========  =================================
M1     horizontal  0.018 um  row        follow-pin rails
M2     horizontal  0.018 um  row        follow-pin rails
M5     vertical    0.120 um  5.4 um     core straps
M5     vertical    0.120 um  2.0 um     over the macros, to their M4 rails
M6     horizontal  0.288 um  5.4 um     core straps
M7     vertical    0.544 um  10.8 um    straps and block supply pins
=====  ==========  ========  =========  =================================

The power of the block by kind of cell is given in mW in the following table.
It is the sign-off power check in FUNC_HI at TT (0.7 V) with the activity of
the testbench's workload run, summed by make power-breakdown. Release 2.0's
figures come from its sign-off runs F11 and G3 on its layout L21, and release
2.1's from F12 and G4 on its layout L27. The fixed macro figures are the 1.6
and 0.9 mW per macro of the specification's limits, scaled to 1.83 and
1.03 mW at LPDDR5X-8533 (section Faster speed grade (LPDDR5X-8533)), and the
Liberty figures are what the macros' own views add. The macro figures, and
the block totals with them, rest on the macros' typical-only views and are
estimates. A change in parentheses is against release 2.0 at the same grade.

======================  ======  ======  ======  ======  ============  ============
\                       Release 2.0             Release 2.1
----------------------  ----------------------  ----------------------------------
Kind                    Cells   7500    8533    Cells   7500          8533
======================  ======  ======  ======  ======  ============  ============
layout or run           L21     F11     G3      L27     F12           G4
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

An ungated macro clock pin costs 1.345 pJ x 2 x 937.5 MHz = 2.5 mW, or 76 mW
for all 30, which is why the macro clocks are gated. The specification's limit
is a static drop of 2% per rail, 14 mV at 0.7 V. The largest power of the
table, 53.9 mW, draws about 77 mA at 0.7 V, so the grid resistance from the
M7 pins to the farthest cell must stay under about 0.18 ohm on each rail.
The grid kept the drop on VDD at 5.4 mV (0.77%) in run G3 of release 2.0,
in run G4 of release 2.1 and in run G5 of release 2.2, about 0.07 ohm at
release 2.0's current. The drop of the chip's own grid adds to the block's,
so the 2% is the block's share of the chip's budget.

Verification
============

The specification and a SystemVerilog reference model come before the RTL. The
testbench is written from the Interface specification by a different author
than the RTL, and checks each read against the reference model. Its runs are
given in the following table.

=============  ================================================================
Run            Content
=============  ================================================================
workload       sustained sequential reads over sixteen rows, with writes and
               a flush around them, and the activity for power
random         random reads, whole-word and partial writes, injected single-
               and double-bit errors
backpressure   long stalls on us_rsp_ready and ds_cmd_ready, which use up the
               merge-buffer credits
hazard         read then write and full then partial write on one granule, a
               set with every way pinned, a forwarded fill over dirty bytes,
               flushed and unflushed resets
miss_hit       hits directly after misses, for the latency figure
rate_switch    ten rate-change round trips under traffic, and a request for
               the rate already selected
reset_ctl      rst_n alone in mid-traffic at each rate, with reads
               outstanding and a request in the first cycle after the release
reset_ahb      hresetn alone, in a data phase and with a transfer in the first
               hclk cycle after the release
regs           reset values, access rules, error log, counters, interrupt and
               FLUSH
=============  ================================================================

The wbuf_fill run stops the downstream and offers whole-word and partial
writes to distinct granules until the upstream port takes no more. The port
must then have taken 64 or 65 writes, 64 of them held in the write buffer, as
the Interface specification, section 9.6, states, and the next one must stay
offered. The run then lets 24 data writes through, so that read-modify-writes
keep their slots while the whole-word writes behind them free theirs, and
fills the freed slots again to 64. The fill is repeated before a reset of the
ctl_clk domain, and the write offered through the reset must be taken at the
first edge at which the port can take one. A last phase fills the buffer again
with the downstream stopped and holds the 64th write's second beat back by 1,
3, 10, 40 and 130 cycles, once with six writes let through and a refill,
before the downstream runs again. us_req_ready is checked in every cycle of
the run, and must be 0 while 64 whole writes are held. The data and check
bytes of every write are checked against the reference model, and a third of
the granules is read back. The random runs leave idle cycles between the two
beats of a write at the rate that the run's traffic setting gives. The
backpressure run also checks that a read beat directly behind a stalled beat
in a stream of hits is offered six cycles after the stalled beat is taken,
which is the five-cycle replay of the Interface specification, section 10.2.

The check-cache and read-modify-write protocol is model-checked in Murphi
before the scheduler and cache RTL is written. One model covers the messages
and one the scheduler pipeline cycle by cycle. Both check data, order,
ownership of check bytes and deadlock at the smallest size at which requests
collide. Their results are given in section 9.2.

Testbench results
-----------------

All twelve testbench runs passed on the RTL with all its units complete
(run R3 of release 1.2, which ran them on the RTL of release 1.1). The
figures that the specification's limits bound are given in the following
table.

=============================  ============  ===========  =====================
Figure                         Limit         Result       Run
=============================  ============  ===========  =====================
seq_read_beats_per_18          16 or more    16.00        workload
hit_latency_cycles             6 or less     5            workload
hit_latency_cycles             6 or less     6            miss_hit
fc_handshake_ck_lo_cycles      24 or less    10           rate_switch
rate_switch_round_trips        10 or more    10           rate_switch
=============================  ============  ===========  =====================

The hit latency reaches the limit in the miss_hit run, where hits directly
follow misses, as the Interface specification, section 10.2, allows. The two
random runs injected 278 and 272 errors. The reset_ctl run had 35 and 34 data
reads outstanding at its two resets.

The bench of release 1.2, folded into tb/ after that release, runs the same
twelve runs on the patched RTL, and its wbuf_fill run also checks the second beat of a write
that meets a rate change or a read-modify-write merge. Every write of every
run is checked between its two beats against the wait that the Interface
specification allows. All twelve runs pass on the patched RTL, and the new
cases fail on the RTL of release 1.1 (run record Late Second Beat: Bench
Runs).

Model results
-------------

Both models were run with the model target of the build, on four threads, and
neither found an error. The figures are given in the following table.

=============  ========================  ==========  ===========  ======
Model          Scope                     States      Rules fired  Time
=============  ========================  ==========  ===========  ======
message model  requester, scheduler and  2,165,736   7,932,215    69 s
               check cache, in-order
               downstream, as agents
cycle model    scheduler, cache tables,  870,639     4,983,596    135 s
               write path and return
               pipeline, per ctl_clk
               cycle
=============  ========================  ==========  ===========  ======

The models check data, the check bytes used for each decode, return order,
ownership of each check byte, unexpected messages and deadlock, and the cycle
model also checks that held beats never exceed the credits taken and that a
hit leaves within six cycles. The rules that they needed are listed below.
Each rule is a switch in its model, and each model was seen to fail with each
switch turned off, as the model description (Check-cache and RMW protocol
models, section 6) records.

#. A read or read-modify-write fetches the check granule unless the entry is
   filled, all check bytes of its word are dirty, or a fill is pending (O-1,
   O-3).
#. A read in flight holds back later writes to its granule until it has taken
   its check bytes (O-2).
#. A write or read-modify-write holds back later requests to its granule until
   its new check bytes and dirty bits are in the cache. The plan released them
   when the data write was issued, and the message model showed a later read
   decoding the new data against the old byte.
#. Pins: a read from issue until it has taken its check bytes, a write or
   read-modify-write from lookup or allocation until its check bytes and dirty
   bits are written (O-5, R2-3). The victim is the least recently used way if
   unpinned, else another unpinned way, else the request waits.
#. A fill writes only clean bytes, and its dirty mask must include a dirty bit
   written in the same cycle as the mask is read, because the dirty macro
   returns the old row on a read during a write (found by the cycle model).
#. A forwarded check beat gives the cached byte wherever the dirty bit is set
   (R2-4).
#. A beat whose check-cache read falls in the cycle in which a fill writes the
   entry takes the fill's clean bytes by bypass, because the macro returns the
   old row in that cycle (found by the cycle model).
#. A write-back, on eviction or FLUSH, writes only dirty bytes.
#. FLUSH stops issue, waits until no write is in progress, and writes back an
   entry with a fill pending only after the fill has landed (found by the
   message model). Entries stay valid.
#. A reset follows a FLUSH with traffic stopped, or dirty check bytes are lost
   (R2-1).

The models are cut to the smallest size at which requests collide, and they
leave out the following. One check byte stands for the eight of a check word,
and data values are a single bit, so the SECDED code itself is not modelled.
The cache is one set of two ways with three check granules, with two
merge-buffer credits, a request queue of one entry and four requests per run
(three in the cycle model). The cycle model takes the write path as three
cycles from issue to the check-byte write, and the pins make the result
independent of that number. Neither model covers the rate change, the reset in
mid-traffic, the quiet time or the register crossing, which the testbench
covers.

Own checks
----------

Besides the sign-off command, the project's own scripts measure the ctl_clk
phases during the rate change (at least 480 ps), clock insertion, skew and
port-register latency, utilization, aspect ratio and pin sides, the SLVT share
of the routed netlist (at most 32% of cells), the scan shift through every
chain, and the four-state outputs after reset. The results so far are the following.

* The ctl_clk phase check over the rate_switch and reset_ctl runs passed, with
  no phase shorter than 533 ps (a phase of ck_hi) across 26 rate changes.
* The clock-tree check passed on the first tree, with the figures of section
  6.
* The scan-shift check passed on the first stitched placement, and on the
  release layout of 2.3 (L33) at both grades (section 10).
* The SLVT share of the routed netlist of L33 is 3.51% (1,500 of 42,750
  cells). It was 0.6% of the cells in the first synthesis, which was made
  before the RTL was complete.
* The four-state check failed on the RTL, because us_rsp_last and us_rsp_err
  were unknown after reset until the first read beat left. Their output
  registers now have a reset, and the check passed in its three runs on L33
  at both grades.


Test
====

There are 16 scan chains, and no chain mixes the ctl_clk and hclk trees. The
mux select flops and the reset synchronizers are not scanned. Clock gates are
ICG cells whose SE is scan_en, so the register clock gates of section 7 are
open in shift and every flop behind them shifts. Scan flops are swapped in
after the floorplan and stitched after global placement. A shift simulation
flushes every chain.

The stitch orders the flops by clock gate, because a shift hop between
leaves of different gates sees their skew at FF and needs hold buffers. The
gate of a flop is the driver of its clock net before the tree is built. Each
tree's flops are cut into pieces of one gate, of at most 16 flops within
15 um, which is about one leaf of the tree. The ungated flops are cut the
same way, and each of their pieces counts as a gate of its own. Each chain
takes a vertical strip of its tree's pieces, runs north on the west half of
the strip and back south on its east half, and the strips take the pieces in
turn, so the chains keep their balance and both ends near the south pins.
Along each run a gate's pieces follow each other. The hops of the chains of
release 2.1 and 2.2, on the same placement, are given in the following
table.

================================  ===========  ===========
Shift hops                        Release 2.1  Release 2.2
================================  ===========  ===========
within one gate                   3,466        6,380
between ungated flops             708          1,013
between gates                     3,862        643
of which with an ungated end      707          94
================================  ===========  ===========

Behind the tree the leaves are known, and each chain is ordered again by
leaf. It keeps its flops and both ends, and a flop on the leaf of the flop
before it is drawn forward from up to 24 places down the chain. On L32 this
cut the changes of leaf along the chains from 1,551 to 896.

The stitch also places a buffer beside the clock muxes of ctl_clk and hclk
on each net that brings scan_mode or scan_clk to them, four in all. Those
nets came from across the die with slews of up to 163 ps at SS. The sign-off
timer merges the slew of an input held by case analysis into the clock at
the gate, and the router's timer does not. In release 2.1, which had no such
buffers, the hclk registers were clocked 1.8 ps later in flat timing than in
the hand-off views, whose AHB-Lite hold arcs therefore read 1.8 ps
optimistic (Integration Notes, section Views against flat timing).

The project's scan-shift check, run on the first stitched placement of the
design, found 16 chains (15 of 526 or 527 flops on ctl_clk, one of 148 flops
on hclk) and shifted each of them with no mismatch. On the release layout of
2.2 (L32) it shifted all 16 chains at both grades. The 29 flops left off the
chains are the mux select, handshake, reset synchronizer and synchronizer
flops of the clock control, as intended.


Faster speed grade (LPDDR5X-8533)
=================================

The block has a second speed grade, LPDDR5X-8533, beside the base grade
LPDDR5-7500 of the sections above. ck_hi runs at 1066.667 MHz (8533 MT/s
divided by 8) and ck_lo at 533.333 MHz, while hclk and scan_clk keep 400 MHz
and 100 MHz. The modes, ports, units and macros are those of the base grade.
One layout, with the function of release 1.2 on its outline and pins, is
signed off at both grades. The change of release 1.2 is folded into the RTL
and the testbench, which retires its patch stages, and release 1.2 itself is
built from its commit b3a30b5 (tag release-1.2).

Derivation
----------

Setup is checked at SS with 5% OCV, on a period of 0.9375 ns with 32 ps of
uncertainty in FUNC_HI and 1.875 ns with 64 ps in FUNC_LO. Hold is checked
with 8 ps of uncertainty, and the block keeps a hold margin of at least
+10 ps at FF in every mode of both grades.

The port budgets keep the base grade's fractions of the ctl_clk period
(section Ports and budgets). The outside share of the upstream ports falls
from 480 to 421.9 ps, that of the downstream return inputs from 530 to
465.8 ps and that of the command and write-data outputs from 430 to 377.9 ps.
After the setup uncertainty, the share left inside the block in FUNC_HI is
483.6 ps for us_*, 439.7 ps for the ds inputs and 527.6 ps for the ds
outputs, which is 65 to 77 ps less than at the base grade. FUNC_LO keeps the
same fractions of its own period. The AHB-Lite budget is set on hclk and does
not change.

The maximum delay of every crossing between clock domains and of the
asynchronous ports is 0.9 ns, which stays under one ck_hi period. No ctl_clk
phase may be shorter than 0.45 of the ck_hi period, which is the 480 ps of
the base grade and 421.9 ps at 8533. The clock-tree figures are absolute and
stay as they are, because the controller core balances against them.

The outline, utilization, routing layers and the limits on the SLVT share
and the static IR drop are those of the base grade, because one layout serves
both. The macro power follows the clock, so the base figures are scaled from
937.5 to 1066.667 MHz and rounded up. They rest on the macros' typical-only
views and are estimates.

The figures of both grades are given in the following table. Where a figure
is a limit, the first column says which way it bounds.

==============================================  ========================  ========================
Figure                                          LPDDR5-7500               LPDDR5X-8533
==============================================  ========================  ========================
ck_hi                                           937.5 MHz, 1.066667 ns    1066.667 MHz, 0.9375 ns
ck_lo                                           468.75 MHz, 2.133333 ns   533.333 MHz, 1.875 ns
hclk, scan_clk                                  2.5 ns, 10 ns             2.5 ns, 10 ns
setup uncertainty, FUNC_HI / FUNC_LO            32 / 64 ps                32 / 64 ps
hold uncertainty                                8 ps                      8 ps
hold slack at FF, every mode, at least          +10 ps                    +10 ps
us_* in and out (45%), FUNC_HI / FUNC_LO        480 / 960 ps              421.9 / 843.8 ps
ds_* in (49.6875%), FUNC_HI / FUNC_LO           530 / 1060 ps             465.8 / 931.6 ps
ds_* out (40.3125%), FUNC_HI / FUNC_LO          430 / 860 ps              377.9 / 755.9 ps
AHB-Lite ports, on hclk                         1100 ps                   1100 ps
crossings and asynchronous ports, at most       1.0 ns                    0.9 ns
ctl_clk phase, at least                         480 ps                    421.9 ps
ctl_clk skew, at most                           80 ps                     80 ps
insertion from either PLL pin, at most          350 ps                    350 ps
port registers, both modes                      320 +/- 25 ps             320 +/- 25 ps
hit latency of the check cache, at most         6 cycles (6.4 ns)         6 cycles (5.625 ns)
sequential reads, at least                      16 data beats per 18      16 data beats per 18
                                                cycles                    cycles
rate switch, round trips, at least              10                        10
rate-change handshake, at most                  24 ck_lo cycles           24 ck_lo cycles
                                                (51.2 ns)                 (45.0 ns)
SLVT share of cells, at most                    32%                       32%
utilization                                     53%                       53%
die                                             214.436 x 97.470 um       214.436 x 97.470 um
die area, at most                               20,902 um2                20,902 um2
routing layers                                  M1 to M7                  M1 to M7
static IR drop per rail, at most                2%                        2%
power of a 128x64 / 64x64 macro (estimate)      1.6 / 0.9 mW              1.83 / 1.03 mW
power of all 15 macros (estimate)               21.9 mW                   25.05 mW
==============================================  ========================  ========================

Latencies
---------

The latency and throughput limits are counted in ctl_clk cycles, and the RTL
is the same at both grades, so they stay in cycles and shrink in time with
the period. The rate-change handshake is counted in cycles of the grade's
ck_lo.

A beat that hits the check cache passes the five stages of section Read
return. Directly after a miss it already leaves after 6 cycles (bench run
miss_hit, section Testbench results), which is the limit, so the cycle that
section calls spare is already used there. No pipeline stage may therefore be
added between the downstream return and the corrected beat, and a path in
that stretch that misses at 0.9375 ns must be closed at its cause. The path
expected there is the enable of the read-return input register, because
ds_rsp_valid loads u_rpath/r1_data_q through a fan-out of 256 and the ds
inputs lose about 65 ps of their inside share. Returns are valid-only and
cannot stall, so r1 can be loaded in every cycle and its content qualified by
a registered valid.

The request port keeps the behaviour of release 1.2, in which the second beat
of a write is taken in the cycle in which it is offered. A registered
us_req_ready would bring back the behaviour of release 1.1, so its path from
merge_due is closed by placement, or merge_due is computed one stage earlier
into a register next to u_req_in with the same cycle behaviour.

Selecting the grade
-------------------

Each part of the build takes the grade as given in the following table. Both
sign-off configurations judge the same layout.

=============  ==================================  ==================================
Part           LPDDR5-7500                         LPDDR5X-8533
=============  ==================================  ==================================
synthesis and  timed at 8533 for both grades       FLOW_GRADE unset or 8533
layout         (FLOW_GRADE)
constraints    IECC_GRADE unset or 7500            IECC_GRADE set to 8533
testbench      +period_ns=1.066667                 +period_ns=0.9375
               +ck_lo_period_ns=2.133333           +ck_lo_period_ns=1.875
own checks,    make variable GRADE unset or 7500   GRADE=8533
unit benches
sign-off       signoff/iecc.toml with design.json  signoff/iecc_8533.toml with
                                                   design_8533.json
=============  ==================================  ==================================

constraints/iecc_grade.sdc holds the periods and bounds of both grades, and
the SDC of every mode reads the grade from the Tcl or environment variable
IECC_GRADE. The testbench takes both PLL periods in every run, so that the
sign-off bench check can apply each clock of either design file. The
project's clock-phase check takes the grade's ck_hi period and 0.45 of it as
its limit.

Preparation and closure
-----------------------

The grade was brought in in two steps. The first prepared the source as given
above and judged the layout of the base grade with both configurations. The
paths that missed at 0.9375 ns were measured and classified by cause in a gap
record, and the testbench was locked as it landed, so that closure is judged
by a bench that it cannot change.

The faster grade binds, so synthesis and every layout stage are timed at its
periods (make variable FLOW_GRADE, 8533 by default), and the final report
judges both grades on the one layout. Synthesis then builds faster arithmetic
and compare logic, and the router's repairs work against 0.9375 ns. The
timing ECO takes its setup bounds as shares of the ck_hi period, in place of
the fixed 120 and 45 ps of section Hold repair, and runs a setup pass before
hold repair. The pass sizes cells and lowers their threshold voltage on the
late paths, adds no buffer, and aims at 5% of the period (46.9 ps at 8533),
so that the final slack rests on it and not on the routes that came out.

With these steps every class of the gap record closed, and no RTL change was
needed. The hit latency, the return path of section Latencies and the
request port keep the behaviour of release 1.2. The threshold voltage is set
by slack in the repairs, and the layout uses 3.0% SLVT of the 32% allowed.
The outline, pins, floorplan and spare cells are those of release 1.2.
