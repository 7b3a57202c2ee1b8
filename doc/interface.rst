==============================================
iecc Interface Specification
==============================================

.. sectnum::
   :suffix: .

Design
======

The iecc block is the inline-ECC carve-out translator of one LPDDR5 x32
channel. It takes 64-byte granule requests from the controller's arbiter
(upstream) and issues DRAM commands to the controller's protocol engine
(downstream). Each granule is stored with eight SECDED check bytes, one for
each 64-bit word, and the check bytes lie in the last four columns of the same
DRAM row as their data. Writes are posted. Reads return corrected data in
request order. A four-way check cache of 64 check granules keeps recently used
check bytes on chip.

The datapath runs on ctl_clk, which is ck_hi (937.5 MHz) or ck_lo (468.75 MHz)
as selected by the rate-change handshake of section 11. The registers run on
hclk. Everything stated in cycles below is in ctl_clk cycles unless hclk is
named.

The block has the following parameters. Only CC_ENTRIES can be changed, and
only at implementation.

==============  =======  ====================================================
Parameter       Value    Meaning
==============  =======  ====================================================
CC_ENTRIES      64       check-cache entries, four ways, CC_ENTRIES / 4 sets
                         (32 to 64, a multiple of 4)
MB_CREDITS      64       merge-buffer credits, one per data read in flight
WB_SLOTS        64       write-buffer slots, one granule each
RQ_DEPTH        64       request-queue entries
QUIET_DEFAULT   1024     reset value of the QUIET register
==============  =======  ====================================================


Ports
=====

A transfer on a valid/ready interface takes place at each rising edge of
ctl_clk at which both valid and ready are 1. The outputs of the upstream and
downstream interfaces come from port registers, and us_req_ready, us_rsp_valid
and ds_cmd_valid are in addition gated by the ctl_clk reset (section 12) and
by the rate change (section 11). No ready output depends on the valid input of
the same interface in the same cycle.

The clock, reset and rate-change ports are the following.

==========  ===  =====  ==========  ==================================================
Port        Dir  Width  Timing      Function
==========  ===  =====  ==========  ==================================================
ck_hi       in   1                  memory PLL clock, 937.5 MHz
ck_lo       in   1                  second PLL output, 468.75 MHz
hclk        in   1                  register clock, 400 MHz, asynchronous to the others
scan_clk    in   1                  scan shift clock, 100 MHz
rst_n       in   1      async       reset of the ctl_clk domain and the clock mux, active low
hresetn     in   1      hclk        AHB-Lite reset, active low, released synchronously
fc_req      in   1      async       rate-change request
fc_lo       in   1      async       1 selects ck_lo, 0 selects ck_hi
fc_ack      out  1      async       rate-change acknowledge
==========  ===  =====  ==========  ==================================================

The upstream request and read-return ports are the following.

============  ===  =====  ===================================================
Port          Dir  Width  Function
============  ===  =====  ===================================================
us_req_valid  in   1      request beat valid
us_req_ready  out  1      request beat accepted
us_req_cmd    in   64     command (section 3.1), read from the first beat
us_req_data   in   256    write data beat
us_req_be     in   32     byte enables of the beat, 1 writes the byte
us_rsp_valid  out  1      read data beat valid
us_rsp_ready  in   1      read data beat taken
us_rsp_data   out  256    corrected read data beat
us_rsp_tag    out  8      tag of the read
us_rsp_err    out  2      error status of the beat (section 8.3)
us_rsp_last   out  1      1 on the second beat of a read
============  ===  =====  ===================================================

The downstream command, write-data and read-return ports are the following.

============  ===  =====  ===================================================
Port          Dir  Width  Function
============  ===  =====  ===================================================
ds_cmd_valid  out  1      command beat valid
ds_cmd_ready  in   1      command beat accepted
ds_cmd        out  27     DRAM command (section 6.1)
ds_wdata      out  256    write data beat
ds_wmask      out  32     write mask, 1 masks the byte (not written)
ds_rsp_valid  in   1      read data beat valid, never stalled
ds_rsp_data   in   256    read data beat
============  ===  =====  ===================================================

The register and test ports are the following. The AHB-Lite ports follow the
AMBA AHB-Lite protocol, with the restrictions of section 13.

==========  ===  =====  ==========  ==================================================
Port        Dir  Width  Timing      Function
==========  ===  =====  ==========  ==================================================
hsel        in   1      hclk        slave select
haddr       in   12     hclk        byte address
htrans      in   2      hclk        transfer type
hwrite      in   1      hclk        1 for a write
hsize       in   3      hclk        transfer size, only 010 (word) is served
hwdata      in   32     hclk        write data
hready      in   1      hclk        previous transfer complete
hrdata      out  32     hclk        read data
hreadyout   out  1      hclk        transfer complete
hresp       out  1      hclk        0 OKAY, 1 ERROR
irq         out  1      async       level interrupt, from an hclk register
scan_mode   in   1      static      test mode, 0 in functional operation
scan_en     in   1      static      scan shift enable, 0 in functional operation
scan_in     in   16     scan_clk    scan chain inputs
scan_out    out  16     scan_clk    scan chain outputs, 0 while scan_mode is 0
==========  ===  =====  ==========  ==================================================

While scan_mode is 1, scan_clk clocks both the ctl_clk domain and the hclk
domain. hclk must be held low, and ck_hi and ck_lo must keep running, because
the clock gates of the mux take scan_mode only in a low phase of their clock. With scan_en at 0, the
registers are then served on the AHB-Lite port as in functional operation,
with scan_clk in place of hclk.


Upstream requests
=================

Command format
--------------

The command is taken from us_req_cmd on the first beat of a request, with the
fields in the following table. Reserved bits are ignored.

=========  ========  ==========================================================
Bits       Field     Meaning
=========  ========  ==========================================================
[25:0]     G         granule index, the host byte address divided by 64
[31:26]              reserved
[39:32]    TAG       returned with the read data, never interpreted
[40]       WRITE     1 for a write, 0 for a read
[63:41]              reserved
=========  ========  ==========================================================

Reads and writes
----------------

A read is one request beat, and us_req_data and us_req_be are ignored on it. A
write is two beats. The first carries bytes 0 to 31 of the granule and the
command, the second carries bytes 32 to 63, and us_req_cmd is ignored on the
second. Any number of idle cycles may lie between the two beats of a write,
but no other request may lie between them. Tags need not be unique.

Byte k of a beat is bits [8k+7:8k] of its data port, and bits [8b+7:8b] of
data word k are byte 8k+b of the granule. Check words are laid out the same
way.

Once us_req_valid is 1, the upstream must keep it at 1, with the same command,
data and byte enables, until the beat is accepted. The only exception is a
reset of the ctl_clk domain (section 12.1). us_req_ready can be 0 in any
cycle, for example when the request queue or the write buffer is full, during
a rate change, during reset, or between the two beats of a write.

Byte enables
------------

A write is a whole-word write when each of its eight 64-bit words has its
eight byte enables either all 1 or all 0. Data word k is bytes 8k to 8k+7 of
the granule, so words 0 to 3 are in the first beat and words 4 to 7 in the
second. A write with any word whose byte enables are mixed is a partial write
and is carried out as a read-modify-write (section 6.3). A write with all its
byte enables 0 is dropped and issues no downstream command.

Out-of-range granules
---------------------

A granule index of 58,720,256 (28 x 2\ :sup:`21`) or more is out of range. An
out-of-range read returns two beats of zero data with us_rsp_err = 10, in its
place in the read order. An out-of-range write is dropped. Neither issues a
downstream command, and both are logged as range errors (section 8.4) when
they leave the request queue.


Upstream read return
====================

A read returns two beats, in the order in which the reads were accepted. The
first beat carries bytes 0 to 31 and has us_rsp_last = 0, and the second
carries bytes 32 to 63 and has us_rsp_last = 1. Both carry the read's tag.
us_rsp_err gives the worst status of the four words of the beat (section 8.3).

Once us_rsp_valid is 1, the beat and its side signals are held until the beat
is taken. us_rsp_valid can fall without a transfer only when a rate change
begins (section 11) or the ctl_clk domain enters reset (section 12.1). After a
rate change the same beat is presented again. While us_rsp_valid is 0,
us_rsp_data and us_rsp_tag keep the values of the last beat presented, except
during a rate change, in which they can already hold the next beat, which is
then presented after the change. After a reset of the ctl_clk domain they are
free until the next beat. The upstream may hold us_rsp_ready at 0 for any
time. Returns then back up into the merge buffer, and the block stops issuing
data reads when its merge-buffer credits run out (section 9.5).

Read data is the content of the granule after every write accepted before the
read, byte by byte. Bytes that no accepted write has touched read as memory
holds them, corrected where the check bytes allow.


Address mapping and DRAM layout
===============================

Mapping
-------

Each 2 KiB DRAM row holds 32 columns of 64 bytes. Columns 0 to 27 hold 28 data
granules and columns 28 to 31 hold their check bytes. With s = G / 28 and j =
G mod 28, the fields of a data access are the following.

============  ================  ===============================================
Field         Value             Width
============  ================  ===============================================
bank          s[3:0]            4
row           s[20:4]           17
data column   j                 5, values 0 to 27
check column  28 + j / 8        5, values 28 to 31
check word    j mod 8           3
============  ================  ===============================================

For example, G = 1000 gives s = 35 and j = 20, so bank 3, row 2, data column
20, check column 30 and check word 4.

Check granule layout
--------------------

A check granule is 64 bytes, made of eight check words of eight bytes. Check
word w lies in bytes 8w to 8w+7, so words 0 to 3 are in the first beat and
words 4 to 7 in the second. Byte k of check word w is the check byte of data
word k of the data granule in column 8(c - 28) + w of the same row, where c is
the check column. Column 31 holds only words 0 to 3, for data columns 24 to
27. The block never writes words 4 to 7 of column 31 and ignores them on a
read.

The DRAM check bytes of a granule are up to date only when the check cache
holds no dirty byte for them. After a FLUSH (section 12.3) with traffic
stopped, each check byte in DRAM is the check byte of its data word, or a
poisoned byte as stated in section 8.2.


Downstream commands
===================

Command format
--------------

ds_cmd has the fields in the following table.

=========  ========  ==========================================================
Bits       Field     Meaning
=========  ========  ==========================================================
[4:0]      COLUMN    column, 0 to 27 data, 28 to 31 check
[8:5]      BANK      bank
[25:9]     ROW       row
[26]       WRITE     1 for a write, 0 for a read
=========  ========  ==========================================================

A read is one ds_cmd transfer, with ds_wdata and ds_wmask of no meaning. A
write is two transfers in consecutive handshakes with the same ds_cmd on both,
with no other command between them and any number of idle cycles. The first
carries bytes 0 to 31 and the second bytes 32 to 63. ds_wmask bit k set to 1
masks byte k of its beat. Once ds_cmd_valid is 1, the command, data and mask
are held until the transfer, except when a rate change begins or the ctl_clk
domain enters reset.

Commands issued
---------------

The block issues four kinds of command, in the following table.

==================  =======  ======  =============================================
Command             Column   Credit  Issued for
==================  =======  ======  =============================================
data read           0..27    1       a read, and the first step of a
                                     read-modify-write
check read          28..31   0       a check granule that is needed and neither
                                     cached nor being filled (section 9.3)
data write          0..27    0       a write, and the last step of a
                                     read-modify-write
check write-back    28..31   0       a dirty check-cache entry that is evicted or
                                     flushed, with only its dirty bytes unmasked
==================  =======  ======  =============================================

A whole-word write issues one data write with ds_wmask equal to the inverse of
the byte enables. Its check bytes go to the check cache, which allocates an
entry without a fetch on a miss. An allocation writes back the victim first if
it is dirty. A read that misses the cache issues its data read and its check
read in the same row. The order of these two reads is free, and the testbench
accepts either. A check write-back sends both beats of the check granule with
ds_wmask set to the inverse of the dirty mask, so a beat without a dirty byte
is sent fully masked.

Read-modify-write
-----------------

A partial write reads the data granule (and its check granule when section 9.3
requires it), corrects the old data, merges the enabled bytes into it, and
writes the granule back with new check bytes. The write-back of a
read-modify-write writes in full each word that has at least one byte enabled,
and masks the words that have none, so untouched words keep their data and
check bytes in memory. A read-modify-write returns nothing upstream. Its data
read decodes all eight words, and each word in error is counted and logged
with the WRITE bit set in ERR_ADDR, including words that the write does not
touch. An uncorrectable old word that the write covers only in part is
poisoned as section 8.2 states.


Downstream read return
======================

The downstream executes commands in issue order and returns the data of each
read as two beats on ds_rsp, in issue order, the first beat holding bytes 0 to
31. ds_rsp_valid has no ready. Beats can come in consecutive cycles or with
any gap, and the block takes a beat in every cycle in which ds_rsp_valid is 1.
A beat that arrives while no read is outstanding is an error of the
downstream, except during reset and the quiet time (section 12.1), when all
beats are discarded.


Error correction
================

Code
----

Each 64-bit data word d[63:0] has one check byte c[7:0] of a (72,64) Hsiao
SECDED code. Check bit i is the exclusive OR of the data bits whose column in
the table of section 8.5 has bit i set, so c = H d over GF(2), and the column
of check bit i is the single bit 1 << i. All columns have odd weight and all
72 columns differ. The code is linear, so the all-zero word has the all-zero
check byte.

On a read, the syndrome of a word is the stored check byte XOR the check byte
computed from the stored data. The outcome of the syndrome is given in the
following table.

=============================  ================================  ========
Syndrome                       Outcome                           Status
=============================  ================================  ========
0                              data returned as read             00
equal to the column of data    that data bit inverted            01
bit k
equal to 1 << i                data returned as read (a check    01
                               bit was in error)
any other value                data returned as read             10
=============================  ================================  ========

Poisoning
---------

When the old data of a read-modify-write has an uncorrectable word and the
write enables some but not all of its eight bytes, that word is written with
the check byte encode(data) XOR 8'h03, where data is the merged word. The
syndrome 8'h03 has even weight, so later reads of that word give status 10
until a write replaces all its bytes. An uncorrectable word whose eight bytes
are all enabled is written with its correct check byte, because its old
content no longer matters. An uncorrectable word with no enabled byte is
masked and keeps its content in memory. In all three cases the error is logged
as an uncorrectable error with the WRITE bit set.

Status on us_rsp_err
--------------------

us_rsp_err gives the worst status of the four words of its beat, with the
values of the following table.

========  =====================================================================
Value     Meaning
========  =====================================================================
00        no error
01        at least one word corrected, none uncorrectable
10        at least one word uncorrectable, or the granule out of range
11        never returned
========  =====================================================================

Corrected errors are not written back to memory. A later read of the same
granule sees the same error again.

Error logging
-------------

Each word in error is counted, in CE_COUNT for a corrected word and in
UE_COUNT for an uncorrectable word, and each out-of-range request adds one to
UE_COUNT. The log holds one error. It is empty while ERR_STATUS bits CE, UE
and RANGE are all 0, and the next error then fills ERR_ADDR and ERR_INFO.
While it is full, a further error sets its own status bit and OVERFLOW and
leaves ERR_ADDR and ERR_INFO as they are. While the log is empty, ERR_ADDR and
ERR_INFO keep the last error logged, or 0 after a reset of the ctl_clk domain.
When several words of one beat are in error in the same cycle, the word with
the lowest index is logged and the others count as further errors. Errors are
logged in the order in which the block finds them, which need not be the order
of the requests. A range error is found when its request leaves the request
queue, and a data error when its beat is decoded, so a range error can be
logged ahead of a data error of an older read. A data error and a range error
found in the same cycle are logged in that order.

H matrix
--------

The column of H for each data bit is given in the following table, in
hexadecimal, with bit i of the value for check bit i. The row gives the first
data bit of eight, and the column the offset from it (data bit 8r + k is in
row r, column +k). Data bits 0 to 55 have the 56 columns of weight 3 in rising
order and data bits 56 to 63 the eight rotations of 8'h1F, so each check bit
covers 26 data bits. Check bit i has the column 1 << i.

==========  ====  ====  ====  ====  ====  ====  ====  ====
Data bits   +0    +1    +2    +3    +4    +5    +6    +7
==========  ====  ====  ====  ====  ====  ====  ====  ====
0 to 7      07    0B    0D    0E    13    15    16    19
8 to 15     1A    1C    23    25    26    29    2A    2C
16 to 23    31    32    34    38    43    45    46    49
24 to 31    4A    4C    51    52    54    58    61    62
32 to 39    64    68    70    83    85    86    89    8A
40 to 47    8C    91    92    94    98    A1    A2    A4
48 to 55    A8    B0    C1    C2    C4    C8    D0    E0
56 to 63    1F    3E    7C    F8    F1    E3    C7    8F
==========  ====  ====  ====  ====  ====  ====  ====  ====

For example, data bit 10 has the column 8'h23, so it is covered by check bits
0, 1 and 5, and a syndrome of 8'h23 inverts data bit 10.


Ordering and collisions
=======================

General rule
------------

The block behaves as a memory in which every accepted request takes effect at
the moment of its acceptance, in acceptance order. Reads return in acceptance
order. A request is accepted with its first beat, and a write takes effect
once both its beats are accepted. Apart from the rules of this section, the
order and timing of downstream commands are free.

The cases in which requests can meet on one address or resource are listed in
the following table, with their outcome. Sections 9.2 to 9.7 give the detail.

==========================  ==================================================
Case                        Outcome
==========================  ==================================================
read after write, one       the read returns the written bytes
data granule
write after read, one       the read returns the bytes from before the write
data granule
write after write, one      bytes enabled in the later write come from it,
data granule                others from the earlier one
two requests, one check     each read returns its own granule's data with the
granule                     status of its own stored words
request to a set with       the request and all behind it wait, none is lost
every way pinned            or reordered
no merge-buffer credit      no further data read is issued until a credit
                            is returned, none is lost or reordered
full request queue or       us_req_ready is 0
write buffer
return and lookup on one    the return goes first, and the stated latency and
cache macro                 throughput still hold
rate change with requests   requests wait, none is lost or repeated
pending                     (section 11)
FLUSH with requests         requests accepted before the flush are carried
pending                     out first, later ones wait until it ends
                            (section 12.3)
error and the clear of its  the bit stays 1 and the new error is logged
status bit in one cycle     (section 13.3)
reset of one domain         section 12
==========================  ==================================================

One data granule
----------------

A write or read-modify-write holds back all later requests to its granule
until its data write has been issued and its new check bytes and dirty bits
have been written into the cache. Releasing the later requests when the data
write is issued would let a read decode the new data against the old check
byte. A read in flight holds back all later writes to its granule until the
read has taken its check bytes. The downstream commands for one data granule
are therefore issued in acceptance order. A read of a granule written by an
earlier partial write returns the merged data.

One check granule
-----------------

Eight data granules share one check granule and therefore one check-cache
entry. A read or a read-modify-write fetches the check granule unless all
eight check bytes of its own data granule are filled or dirty in the cache, or
a fill of the entry is already in flight. Whole-word writes update their check
bytes in the cache without a fetch. When a fill returns, only the bytes that
are not dirty are written into the cache. A check byte forwarded from a
returning fill to a waiting data beat is replaced by the cached byte when that
byte is dirty. The outcome is that each read is decoded against the latest
check bytes of its own granule, whatever the order of reads, writes and fills
in the shared check granule. A read never issues a second check read for an
entry whose fill is in flight, because returns come back in issue order.

One cache set with every way pinned
-----------------------------------

An entry is pinned, and is never chosen as a victim, in the following cases:

* while a read that uses it is in flight, until the read has taken its check
  bytes,
* from the lookup or allocation of any write until its check bytes and dirty
  mask are written,
* from the data read of a read-modify-write until its new check bytes are
  written.

The check granule in check column c of the row with s = G / 28 has the index
{s, c - 28}, and its set is the index modulo CC_ENTRIES / 4. With 64 entries
the set is therefore {bank[1:0], c - 28}, so check granules of one bank and
one check column share a set whatever their rows. The victim of an allocation
is the least recently used way of the set if it is not pinned, and otherwise
another way that is not pinned. A request that needs a new entry in a set
whose four ways are all pinned waits at the head of the scheduler, and all
later requests wait behind it. None is lost or reordered. The wait ends when a
pin is released. This needs only that the downstream returns the reads it has
accepted and that the upstream takes read data. us_req_ready falls once the
request queue is full.

Merge-buffer credits
--------------------

Each data read, including the data read of a read-modify-write, holds one of
the 64 merge-buffer credits from its issue until its data has left the merge
buffer, so the returns of all data reads in flight always have room and ds_rsp
is never stalled. Check reads take no credit. With no credit left, the block
issues no data read, and the requests behind it wait in order. No request is
lost or reordered. At most 64 data reads are outstanding on the downstream at
any time. When the credits are returned is not visible at the ports.

Request queue and write buffer
------------------------------

The request queue holds 64 translated requests and the write buffer holds 64
granules. A write takes a slot with its first beat and frees it when its data
write enters the downstream command queue, whose last entry drives ds_cmd.
With the downstream stopped, 64 writes fill the write buffer, and one more is
accepted when the oldest write's data write has entered the downstream
command queue, so 64 or 65 writes are accepted, depending on the commands
ahead of it in that queue. A write that waits in that queue is outstanding at
the ports but holds no slot.
us_req_ready is 0 when the next beat cannot be stored. Which resource ran out
is not visible at the ports.

A write holds its slot and its queue entry from its first beat, so its second
beat needs neither a free slot nor a free entry, and it never waits for the
downstream. Between the two beats of a write, from the cycle after the first
beat is taken until the second is taken, us_req_ready is 1 in every cycle
except where every beat waits:

* the ctl_clk domain is in reset (section Resets),
* a rate change holds the port (section Rate change),
* a beat of a read-modify-write is due to merge into the write buffer at the
  next edge, which takes the write-buffer port for one cycle.

Each merged beat holds the second beat back for one cycle, and so does a
read-modify-write beat that a replay (section 10.2) drops in the cycle before
it would have merged. That beat merges again after the replay. With
ds_cmd_ready at 0, no new read-modify-write starts, so the wait is at most two
cycles for each read-modify-write whose data read the downstream has accepted
and whose merge is still to come, plus one for each replay. Each replay
restarts from a different read beat, and the 64 merge-buffer credits bound the
reads and read-modify-writes in flight together, so the wait is at most 128
cycles in all. With no such read-modify-write outstanding, a second beat is
taken in the cycle in which it is offered.

This is the behaviour from release 1.2 on. In releases 1.0 and 1.1, the second
beat of the write that took the last free slot, offered later than the cycle
after its first, waited until a slot was freed, with us_req_ready at 0.

Macro ports
-----------

Each of the 15 macros has one read port and one write port. The read-return
path has priority on the ports of the check-cache macros, because ds_rsp
cannot be stalled. A lookup or a cache update that meets a return on a port
waits for it. A read and a write of the same macro row at the same edge return
the old data, and the design forwards the new data where it is needed. None of
this is visible at the ports except as delay, and the latency and throughput
of section 10 hold with it.


Performance
===========

Throughput
----------

Sequential reads (G = 0, 1, 2, and so on) issue one check read for each group
of eight granules of a row. With ds_cmd_ready and us_rsp_ready held at 1, the
downstream returning each read with a fixed latency, and no dirty check-cache
entry to write back, a full group of eight granules takes 18 DRAM beats for 16
data beats. The fourth group of a row has four granules and takes 10 beats for
8, and is not counted in the figure.

Read latency
------------

A data beat whose check bytes are in the cache passes through five stages:
input register, check-cache read, syndrome, decode and correct, output
register. If the beat is taken from ds_rsp at rising edge n, its corrected
beat is taken on us_rsp at edge n + 5 when us_rsp_ready is 1 and no older beat
waits. An older beat is any earlier beat in the return order, the data beats
of a read-modify-write included. The specification's limit is n + 6. It holds
also for a hit that directly follows a miss, because a returning check beat is
forwarded to the syndrome stage of beats waiting in the merge buffer. Hits
after a miss can take n + 6 until a gap in ds_rsp lets the pipeline catch up.

A beat that us_rsp_ready holds is stalled. Let the stalled beat be taken at
edge t, and let u be the edge at which the next read beat would have been
taken had the stalled beat been taken at the first edge at which it was
offered. With us_rsp_ready at 1, the next read beat is taken at edge u if t is
before u. Otherwise the beats behind the stalled beat are replayed from the
merge buffer, and the next read beat is taken at edge t + 6, so the replay
costs five cycles. Read-modify-write beats between the two take one cycle each
and move u on by as much. In a stream of hits with no read-modify-write
between, u is one cycle after that first edge, so the next read beat is taken
six cycles after the stalled beat.

Measured figures
----------------

The testbench prints the figures of the following table, which the
specification's limits bound.

===========================  ==================================================  ==========
Figure                       Definition                                          Limit
===========================  ==================================================  ==========
seq_read_beats_per_18        18 x data beats / ctl_clk cycles, summed over the   16 or more
                             full groups of the sequential workload, each from
                             its first to its last ds_rsp beat inclusive
hit_latency_cycles           largest edge difference from a ds_rsp beat to its   6 or less
                             us_rsp beat, over beats whose check bytes were
                             cached, with us_rsp_ready at 1
fc_handshake_ck_lo_cycles    longest phase of the rate-change handshake, in      24 or less
                             ck_lo cycles
rate_switch_round_trips      rate-change round trips completed under traffic     10 or more
===========================  ==================================================  ==========


Rate change
===========

The controller changes the rate with a four-phase handshake on fc_req, fc_lo
and fc_ack. Before it raises fc_req, the controller holds ds_cmd_ready at 0
and waits until all reads that the downstream has accepted have returned both
its beats. It then sets fc_lo, and raises fc_req. fc_lo must stay stable from
then until fc_ack has fallen.

The block samples fc_req through a synchronizer. From the ctl_clk cycle in
which it samples fc_req at 1 until the cycle in which it samples it at 0,
us_req_ready, us_rsp_valid and ds_cmd_valid are 0, and us_req_valid,
us_rsp_ready and ds_cmd_ready are ignored. The block then stops the old clock,
holds ctl_clk low, starts the new clock and raises fc_ack. The controller
changes its own clock only while fc_ack is 1, then drops fc_req, and the block
drops fc_ack. The controller keeps ds_cmd_ready at 0 until fc_ack has fallen.

Each phase, from the rise of fc_req to the rise of fc_ack and from the fall of
fc_req to the fall of fc_ack, completes within 24 ck_lo cycles. No high or low
phase of ctl_clk is shorter than 480 ps. If fc_lo names the rate already
selected, the handshake completes without a clock change.

Requests in the queue and beats in the merge buffer wait across the change and
continue after it. A write whose first beat was accepted before the change
takes its second beat after it. No beat is lost or repeated on any port. The
rate selected at any time is shown in STATUS.RATE_LO.

A handshake can also run while rst_n is 0, for example to set the rate before
the release (section 12.1). It keeps the bounds above, and the block runs at
the new rate from the release.


Resets
======

Reset of the ctl_clk domain
---------------------------

rst_n resets the ctl_clk domain and the clock-mux select. It can be asserted
at any time, except during a rate-change handshake, and can change between
clock edges. Inside the block it passes through three ctl_clk flops, in
assertion as well as release, so the port gating and the internal reset change
together at one ctl_clk edge. The timing is given in the following table,
where edge k is the first rising edge of ctl_clk that samples rst_n at 0 and
edge m the first that samples it at 1 again. An rst_n edge close to a ctl_clk
edge can be sampled one edge later, so the internal reset changes 2 to 3
cycles after rst_n.

===========  ==================================================================
Edge         Event
===========  ==================================================================
k to k + 2   transfers still take place and are then lost in the reset
k + 2        the internal reset is asserted, and us_req_ready, us_rsp_valid and
             ds_cmd_valid fall right after this edge
k + 3        the first edge at which no transfer takes place
m + 2        the internal reset ends, and the quiet time starts
m + 3        us_req_ready can rise right after this edge, so the first request
             can be taken at edge m + 4
===========  ==================================================================

The clock-mux select takes the rate that fc_lo names while rst_n is 0, so a
reset alone does not change the rate as long as fc_lo matches it. A
rate-change handshake can start while rst_n is 0, and rst_n then stays 0 until
fc_ack has fallen. The select follows fc_lo from a few ck_lo cycles after rst_n
falls, so ctl_clk can take the new rate before fc_req rises, and the
handshake then completes as for a rate already selected.

While the ctl_clk domain is in reset:

* us_req_ready, us_rsp_valid and ds_cmd_valid are 0, so no transfer takes
  place on either side,
* ds_rsp beats are discarded,
* the request queue, write buffer, merge buffer, credits, hazard state and
  check-cache valid bits are cleared,
* dirty check bytes in the cache are lost,
* the error status, counters and log are cleared, and the registers of section
  13 that mirror the ctl_clk domain read their reset values, so STATUS reads
  0x8 (CTL_RESET alone) unless a FLUSH was written during the reset (section
  12.3),
* the rate-change handshake and the hclk domain keep working, and CTRL and
  QUIET, which are held in the hclk domain, keep their values.

Requests accepted before the reset and not completed are lost. A read among
them returns nothing, and a write may or may not have reached memory. A
granule whose check bytes were dirty in the cache reads back with errors after
the reset, typically uncorrectable, unless a FLUSH (section 12.3) ran before
it.

A reset can cut a write on either side between its two beats. On the upstream
side, a write whose first beat was accepted before the reset is lost, and the
block takes the next beat after the reset as the first beat of a new request,
so the upstream must not offer the old second beat. On the downstream side,
the second transfer of a write that was cut never comes, and the downstream
must drop the half write, as the Integration Notes, section 2.2, require.

rst_n must stay at 0 for at least 16 ck_lo cycles, at power-up and at every
later reset, and both PLL clocks must run meanwhile (Integration Notes,
section 4.1).

After the release, us_req_ready rises one cycle after the internal reset ends,
and requests are accepted and queued. For the quiet time, QUIET ctl_clk cycles
counted from the end of the internal reset, the block issues no downstream
command and discards all ds_rsp beats, and STATUS.QUIET reads 1 once the
mirror has caught up. Reads of the old traffic that return in that time are
thereby dropped. A QUIET value under 64 acts as 64, the cycles in which the
block clears the dirty masks of the check cache. The count is compared with
the latest QUIET value that has reached the ctl_clk domain, so a write during
the quiet time moves its end. The QUIET value reaches the ctl_clk domain a few
cycles after the release, and the count runs against the reset value of 1024
until then. The integrator sets QUIET as the Integration Notes, section 3,
describe.

Reset of the hclk domain
------------------------

hresetn is the AHB-Lite bus reset. It is released synchronously to hclk by the
system and is used without a synchronizer. From the first hclk rising edge at
which hresetn is 0 until its release, hreadyout is 1, hresp is 0 and irq is 0.
No AHB transfer is served while hresetn is 0. CTRL and QUIET, which are held
in the hclk domain, take their reset values. The ctl_clk domain keeps its last
configuration and keeps serving traffic. After the release, the configuration
is sent to the ctl_clk domain again, so QUIET there takes its reset value
within 32 hclk cycles. An AHB transfer in the first hclk cycle after the
release is served normally.

STATUS, ERR_STATUS, ERR_ADDR, ERR_INFO and the counters are kept in the
ctl_clk domain and are not cleared by hresetn. Their hclk mirror reads 0
during the bus reset and shows the ctl_clk values again within 32 hclk cycles
after the release. A clear of ERR_STATUS or a FLUSH that has entered the
crossing when hresetn is asserted takes effect whole, and one still waiting
in the hclk domain is lost. None is taken in part.

FLUSH
-----

Writing 1 to CTRL.FLUSH makes the block write back each dirty check-cache
entry as a check write-back and clear its dirty mask. The flush first lets the
requests already accepted reach the scheduler, then holds back further
requests and waits until all writes and read-modify-writes have written their
check bytes into the cache. It then writes back the dirty entries, and ends
when the last write-back has been taken on ds_cmd. An entry whose fill is in
flight is written back only after the fill has landed, because the fill read
DRAM before the write-back and would otherwise overwrite the written-back
bytes with older ones. Entries stay valid, and filled if they were. Requests
are still accepted during the flush, and wait in the request queue until it
ends. CTRL.FLUSH and STATUS.FLUSH_BUSY read 1 from the FLUSH write until the
flush has ended, for at least one ctl_clk cycle even when nothing is dirty.
With upstream traffic stopped, all accepted writes and all dirty check bytes
have been issued downstream when FLUSH_BUSY falls. A FLUSH written while a
flush is running has no further effect. A FLUSH or a clear of ERR_STATUS
written while the ctl_clk domain is in reset either is dropped or takes effect
after the release, and the choice is free. A flush then finds nothing dirty,
so only CTRL.FLUSH and FLUSH_BUSY show it.

A planned rst_n must be preceded by a FLUSH with upstream traffic stopped, and
rst_n is asserted only after FLUSH_BUSY reads 0.


Registers
=========

Register map
------------

The registers are 32 bits wide and word aligned, on hclk. The map is given in
the following table.

=======  ==========  ======  ===========  ========================================
Offset   Name        Access  Reset        Content
=======  ==========  ======  ===========  ========================================
0x000    ID          RO      0x1ECC0100   identification
0x004    CTRL        RW      0x00000000   control
0x008    STATUS      RO      see below    state of the ctl_clk domain
0x00C    ERR_STATUS  RW1C    0x00000000   error flags
0x010    ERR_ADDR    RO      0x00000000   address of the logged error
0x014    ERR_INFO    RO      0x00000000   syndrome and type of the logged error
0x018    CE_COUNT    RO      0x00000000   corrected words
0x01C    UE_COUNT    RO      0x00000000   uncorrectable words and range errors
0x020    QUIET       RW      0x00000400   quiet time after rst_n
=======  ==========  ======  ===========  ========================================

Register fields
---------------

The fields are given in the following table. Bits not listed read 0 and ignore
writes.

============  =======  =============  =========================================
Register      Bits     Field          Meaning
============  =======  =============  =========================================
CTRL          [0]      FLUSH          write 1 to start a flush, reads 1 until
                                      it ends, writing 0 has no effect
CTRL          [1]      IRQ_CE_EN      enables irq on a corrected error
CTRL          [2]      IRQ_UE_EN      enables irq on an uncorrectable or range
                                      error
STATUS        [0]      FLUSH_BUSY     a flush is running
STATUS        [1]      QUIET          the quiet time after rst_n is running,
                                      0 while the ctl_clk domain is in reset
STATUS        [2]      RATE_LO        ctl_clk is ck_lo, 0 while the ctl_clk
                                      domain is in reset
STATUS        [3]      CTL_RESET      the ctl_clk domain is in reset
ERR_STATUS    [0]      CE             a corrected error was found
ERR_STATUS    [1]      UE             an uncorrectable error was found
ERR_STATUS    [2]      RANGE          an out-of-range request was dropped
ERR_STATUS    [3]      OVERFLOW       an error came while the log was full
ERR_ADDR      [25:0]   G              granule index of the logged error
ERR_ADDR      [31]     WRITE          the logged error was found by a write
ERR_INFO      [7:0]    SYNDROME       syndrome of the logged word, 0 for a
                                      range error
ERR_INFO      [10:8]   WORD           word of the granule, 0 for a range error
ERR_INFO      [12:11]  TYPE           01 corrected, 10 uncorrectable, 11 range
CE_COUNT      [15:0]   COUNT          saturates at 0xFFFF, cleared with
                                      ERR_STATUS.CE
UE_COUNT      [15:0]   COUNT          saturates at 0xFFFF, cleared with
                                      ERR_STATUS.UE
QUIET         [15:0]   CYCLES         quiet time in ctl_clk cycles
============  =======  =============  =========================================

Access
------

Only aligned word transfers (hsize = 010, haddr[1:0] = 00) are served. Any
other transfer gets the two-cycle ERROR response and changes nothing. OKAY
transfers complete without wait states. Reads of unmapped offsets return 0,
and writes to them or to read-only registers are ignored, both with OKAY.
hrdata is 0 in every hclk cycle except in the data phase of a served read.

STATUS, ERR_STATUS, ERR_ADDR, ERR_INFO and the counters are kept in the
ctl_clk domain and mirrored to hclk through a handshake, so a read can show a
value up to 32 hclk cycles old. A clear of ERR_STATUS, a FLUSH and the QUIET
value are sent the other way by the same handshake, and take effect in the
ctl_clk domain within the same bound. ERR_STATUS bits that are being cleared,
and the counter of a cleared CE or UE bit, read 0 in a transfer that directly
follows the write, without waiting for the handshake. CTRL.FLUSH likewise
reads 1 in a transfer that directly follows the FLUSH write.

An error and the clear of its status bit that meet in one ctl_clk cycle leave
the bit at 1, the counter at the number of words in error in that cycle, and
the new error in the log.

Interrupt
---------

irq is a level from an hclk register, equal to (ERR_STATUS.CE and
CTRL.IRQ_CE_EN) or ((ERR_STATUS.UE or ERR_STATUS.RANGE) and CTRL.IRQ_UE_EN),
as read on the AHB. It rises within 32 hclk cycles of the error. irq falls at
the first hclk rising edge after the edge that ends the data phase of the
write that clears the status bits that raised it.