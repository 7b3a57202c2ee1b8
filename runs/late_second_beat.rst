==============================================
Late Second Beat: Bench Runs
==============================================

.. sectnum::
   :suffix: .

Cases
=====

Release 1.2 lets a write's second beat in without a free write-buffer slot
or queue entry (Interface Specification, section Request queue and write
buffer). The bench change (eco/tb.patch) was written from that section before
the RTL patch was used, and its new cases were run on both RTLs.

Every write in every test is now checked between its two beats: us_req_ready
may be 0 there only in reset, while fc_req or fc_ack is 1, and for at most two
cycles for each read-modify-write whose data read has been taken by the
downstream and whose data write has not yet left. The bench cannot see a
merge, so it counts every such read-modify-write as one that can still merge,
which is looser than the specification's bound but never tighter. With
ds_cmd_ready at 0 throughout, the wait must also stay within 128 cycles.

The following cases were added or changed.

============================= ======================================================
Case                          Check
============================= ======================================================
wbuf_fill, 1 to 40 late       the write takes the last slot with the downstream
                              stopped, its second beat comes 1, 3, 10 or 40 cycles
                              late and is taken in the cycle in which it is offered,
                              a 65th write is still refused, then the downstream is
                              released and memory is checked
wbuf_fill, 6 let through      as above with 40 cycles, then six writes leave, the
                              buffer is filled again and a second late beat is
                              checked the same way
wbuf_fill, after the release  the beat is offered 130 cycles late, after the release
late beat, rate change        the open write meets a change to ck_lo (beat offered
                              while fc_ack is 1) and one back to ck_hi (beat offered
                              five cycles after fc_req rose); it must be taken by the
                              first cycle in which fc_req and fc_ack are both 0
late beat, merge              four partial writes have their data reads taken, then
                              ds_cmd_ready falls; the 64th write covers the first
                              partial write's granule, and its second beat is offered
                              1 to 11 cycles after the old data returns
============================= ======================================================

The late-beat cases are the test late_beat, which the run wbuf_fill also
calls, since the sign-off bench takes at most twelve runs. Runs B1 and B2
below ran late_beat as a test of its own, before it joined wbuf_fill; run F8
ran it within wbuf_fill.

Runs
====

Both runs used the simulator with the patched bench. Run B1 used the RTL of
release 1.1 (rtl/ unpatched) and run B2 the RTL of release 1.2 (eco/rtl.patch
applied). B1 fails in both tests, and stops at the bench's limit of ten
errors:

.. code-block:: text

   BENCH FAIL: ... cycle 4787: second beat 1 cycle late: second beat offered in cycle 4658
               not taken within 128 cycles, with the downstream stopped
   BENCH FAIL: ... cycle 4798: us_req_ready was 0 in 139 cycles between the beats of the
               write to G 1482409 outside reset and rate change, with 1 read-modify-write(s)
               that could merge
   BENCH FAIL: ... cycle 329: second beat offered while fc_ack is 1, change to ck_lo: second
               beat offered in cycle 200 not taken within 128 cycles, with the downstream stopped
   BENCH FAIL: ... cycle 3279: second beat offered 1 cycle after the old data: second beat
               offered in cycle 3150 not taken within 128 cycles, with the downstream stopped

The same pairs of messages follow for the 3, 10 and 40 cycle cases and the
case with six writes let through. Because of the error limit, the case
offered after the release and the merge offsets 7 to 11 did not run on
release 1.1. The check between the beats also fails release 1.1 in the random,
backpressure, rate_switch, reset_ctl and reset_ahb tests, where the write
that takes the last slot can meet a late second beat.

B2 passes all 13 tests of the bench list, in the simulator and in Verilator.

.. code-block:: text

   second beat 40 cycles late: whole-word write, first beat at edge 7862, second offered
     in cycle 7902 and taken at edge 7903, 0 data writes between the beats
   second beat offered while fc_ack is 1, change to ck_lo: us_req_ready was 0 in 18 of 24
     cycles between the beats (18 in a rate change)
   second beat offered 3 cycles after the old data: ... offered in cycle 4870 and taken at
     edge 4878 ... us_req_ready was 0 in 8 of 304 cycles ..., 4 read-modify-write(s) could merge
   4 of 6 second beats waited for a merge

In the merge case the wait reached the bound of two cycles for each of the
four read-modify-writes. Fifteen more runs with other seeds (random,
backpressure, rate_switch, wbuf_fill, late_beat, both resets and hazard) also
passed on release 1.2.

The new checks were seen to fail once each in a temporary copy of the bench:
expecting the beat one cycle earlier failed wbuf_fill, allowing one merge
cycle fewer failed late_beat, and removing the rate-change allowance failed
the rate-change case.

Not checked
===========

The rate-change window is taken from the pins (fc_req or fc_ack at 1),
because the specification gives the synchronizer delay only in ctl_clk
edges of the block. No case puts a reset between the beats of a late second
beat; a reset only ends the check of the open write. No run showed a
squashed read-modify-write beat in the decode stage, which holds the port
for one cycle without a merge.
