==============================================
iecc Integration Notes
==============================================

.. sectnum::
   :suffix: .

Design
======

One iecc block serves each LPDDR5 x32 channel, between the controller's
arbiter (upstream) and its protocol engine (downstream). The controller core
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
during the handshake.


Quiet time
==========

After rst_n is released, the block issues no downstream command and discards
all ds_rsp beats for QUIET ctl_clk cycles (reset value 1024). Each read that
the downstream accepted before the reset must return within that time.
Otherwise a late beat is taken as data of a new read.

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

* rst_n is not asserted during a rate-change handshake.
* Both PLL clocks run while rst_n is 0, because the ctl_clk reset is
  synchronous and needs ctl_clk edges, and the mux select settles in ck_lo.
  fc_lo names the rate in use, so that the reset does not change the rate.
* rst_n stays 0 for at least 16 ck_lo cycles (about 35 ns), at power-up and at
  every later reset. At power-up the mux enables have no reset and settle
  within that time, and ctl_clk can carry both clocks until they have.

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


Timing at the boundary
======================

Budgets
-------

The port budgets are shares of the ctl_clk period, counted from the mean
ctl_clk arrival at the block's port registers, which lies 320 +/- 25 ps after
the ck_hi pin in FUNC_HI and after the ck_lo pin in FUNC_LO. The controller
core balances its own clock against that arrival. The part of each period
given to the controller is the following.

===============  =========  ============  ============  ===========================
Ports            Direction  FUNC_HI       FUNC_LO       Controller's part
===============  =========  ============  ============  ===========================
us_*             in         480 ps        960 ps        launch and wire to the pin
us_*             out        480 ps        960 ps        wire from the pin and setup
ds_*             in         530 ps        1060 ps       launch and wire to the pin
ds_*             out        430 ps        860 ps        wire from the pin and setup
h*               in, out    1100 ps       1100 ps       as for us_*, on hclk
every port,      in, out    4 ns          4 ns          tester, on scan_clk
SCAN_SHIFT
===============  =========  ============  ============  ===========================

The block assumes that each input is driven by a BUFx4_ASAP7_75t_R and each
output drives 5 fF. Setup uncertainty is 32 ps at 937.5 MHz and 64 ps at
468.75 MHz, and hold uncertainty 8 ps.

Asynchronous ports
------------------

fc_req, fc_lo and rst_n are sampled through synchronizers, and fc_ack and irq
come from registers (fc_ack in ck_lo, irq in hclk). Their delays are bounded
at 1.0 ns inside the block and have no timing relation to any clock at the
boundary. scan_mode and scan_en are static in the functional modes and must be
0 there.


Pin file
========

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

The offsets are whole multiples of 0.144 um, so every pin lies on an M5 track
once the middle of the edge is snapped to a track. The north pins follow the
order west to east: upstream request, upstream read return, downstream read
return, downstream command and write data, rate change, with bits ascending
within each port. The south pins hold, west to east, the AHB-Lite ports, irq,
the clock and reset pins (centred on the edge) and the test pins. The file is
generated from the port list of the top module, and the layout places the pins
from it. The supply pins are on M7 and are given by the LEF.


Hand-off views
==============

The block is delivered with the following views, built from one routed
database.

=========================  ====================================================
View                       Content
=========================  ====================================================
GDS                        layout, with the macros merged
LEF                        abstract with pins and routing blockages
Liberty                    one timing model per mode (FUNC_HI, FUNC_LO,
                           SCAN_SHIFT) and corner (SS, TT, FF)
Verilog netlist            final netlist with scan, without taps, fill and
                           decap, and a physical netlist with all cells and
                           supply connections
SPEF                       extracted parasitics, one per corner
SDC                        the block's constraints of each mode
pin file                   section 6
=========================  ====================================================

The Liberty models carry the block's own on-chip variation derates (5% on
cells and nets, 10% on the macros), so the top level must not derate the
block's arcs again. The models leave out timing exceptions given with -through
or -to, which are the 1.0 ns bounds on the crossings and on the paths to fc_ack
and irq. Those bounds are met inside the block and need no check at the top.
