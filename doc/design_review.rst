==============================================
iecc Design Review
==============================================

.. sectnum::
   :suffix: .

Findings
========

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it and reported faults in ordinary operation (O), at limits, errors and mode
changes (L) and against the budgets (B). A second review of the changed plan
found the cases R2, the Murphi models the cases M, a review of the
design and its testbench after the first whole sign-off run the cases V,
a reading of release 1.0 from the side of chip integration the cases I,
a review of the metal patch of release 1.2 the cases P, a review of the
plan for the faster speed grade (LPDDR5X-8533) the cases S, and a reading of
the groundwork for that grade, before its closure, the cases G. Every fix
below is part of the design, and the Interface specification and the
Specification and Implementation Plan state it.

The findings are listed in the following table, with the test or run that
covers each one. Both Murphi models pass with every fix in place. Every
testbench run named below for the cases O to P passed on the RTL with all its
units complete, but run B1, which puts the bench of release 1.2 on the RTL of
release 1.1 and fails there, as it must. The cases S name the runs of the
faster grade that cover them: B4 and B5, the bench check at the base and the
faster grade, F9, the sign-off of the rebuilt layout at the base grade, and
G1, the sign-off of the same layout at LPDDR5X-8533, whose timing gives the
gap record. The cases G and the closure figures of the cases S name the runs
of the closure: the layouts L19 to L21, the sign-off of the release layout at
both grades (F11 and G3) and its gap report (K7).

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O-1
     - Sequential reads 8k+1 to 8k+7 reach the scheduler before the check
       burst of 8k has returned. The entry is valid but not filled, so each
       read fetches the check granule again, and 16 data beats take 32 DRAM
       beats.
     - serious
     - A fill-pending bit. An entry whose fill is in flight is usable,
       because returns come in issue order.
     - bench run workload, passed with seq_read_beats_per_18 at 16.00
   * - O-2
     - A read of granule A is in flight and a full write to A issues behind
       it. The write changes A's check bytes in the cache before the old data
       returns, which is then decoded against the new check bytes.
     - serious
     - A read in flight to a data granule holds back later writes to that
       granule until the read has taken its check bytes.
     - bench run hazard, read then full write to one granule, passed. The
       Murphi message model fails with the rule off.
   * - O-3
     - A full write to 8k allocates entry e without a fetch. A partial write to
       8k+1 finds e valid and decodes its old data against stale check bytes,
       so it poisons or miscorrects good data.
     - serious
     - A read or read-modify-write fetches the check granule unless all eight
       of its own check bytes are filled or dirty, or a fill is in flight.
     - bench run hazard, full then partial write in one check granule, passed.
       The Murphi message model fails with the fetch rule off.
   * - O-4
     - A miss is followed by a hit. The miss's check word reaches the cache
       one cycle too late for a cache read, and the hit leaves after seven
       cycles.
     - moderate
     - Check beats are forwarded from the input register to the syndrome
       stage of beats waiting in the merge buffer.
     - bench run miss_hit, passed with hit_latency_cycles at 6, the
       specification's limit
   * - O-5
     - The data read of a read-modify-write returns and unpins its entry while
       the merge runs. A miss to the fully pinned set takes that way, and the
       new check bytes land in the wrong entry.
     - moderate
     - The entry stays pinned from the data read of a read-modify-write until
       its new check bytes are written.
     - bench runs hazard and random, passed. The Murphi message model fails
       with the pin off.
   * - L-1
     - The rate change stops ctl_clk while us_req_ready and us_rsp_valid are
       1. The core, on its own clock, takes the same response twice and hands
       over a request that no register captures.
     - serious
     - From the cycle in which fc_req is sampled at 1 until it is sampled at
       0, us_req_ready, us_rsp_valid and ds_cmd_valid are 0 and their partners
       are ignored. The controller changes its clock only while fc_ack is 1.
     - bench run rate_switch, ten round trips under traffic, passed
   * - L-2
     - rst_n falls between two edges. The registered us_req_ready stays 1
       until the next edge, and a posted write is accepted and lost.
     - serious
     - us_req_ready, us_rsp_valid and ds_cmd_valid are gated by the
       synchronized reset after their port registers.
     - bench run reset_ctl, rst_n asserted between edges in mid-traffic,
       passed
   * - L-3
     - Reads are outstanding when rst_n pulses. Their stale data and check
       bursts return after the release and are taken as the data of the first
       new read.
     - serious
     - After the release no command is issued and ds_rsp beats are discarded
       for a quiet time longer than the downstream's longest read latency.
       Requests are accepted meanwhile.
     - bench run reset_ctl, 35 and 34 data reads outstanding at the two resets
       and a request in the first cycle after each release, passed
   * - L-4
     - After a change to ck_lo, rst_n alone resets the mux to ck_hi while the
       controller stays at the low rate.
     - serious
     - The mux select resets to the clock that fc_lo names, and rst_n is not
       asserted during a rate change.
     - bench run reset_ctl, reset at ck_lo, passed. The project's ctl_clk
       phase check over the rate_switch and reset_ctl runs passed, with no
       phase under 533 ps.
   * - L-5
     - hresetn was asynchronous with a synchronizer, so an AHB transfer in the
       first hclk cycle after the release was lost.
     - serious
     - hresetn is the AHB-Lite bus reset with synchronous release, used
       without a synchronizer and timed as an AHB input.
     - bench run reset_ahb, transfer in the first hclk cycle after the
       release, passed
   * - L-6
     - SCAN_SHIFT defined only scan_clk, so the mux select flops and their
       reset synchronizers had no clock and the constraints were incomplete.
     - moderate
     - SCAN_SHIFT also defines ck_hi and ck_lo.
     - the sign-off constrained check, passed in the early sign-off runs on
       the synthesized and the placed netlist
   * - B-1
     - The macros' Liberty charges 1.345 pJ on every edge of rclk and wclk,
       76 mW for 15 ungated macros on top of the 21.9 mW of the macro
       figures. The static drop is then about 4%.
     - serious
     - Every macro clock is gated by an ICG from its enable, and the grid is
       sized from the workload's total power.
     - the sign-off power and IR-drop checks of the first whole sign-off run
       (runs, first sign-off): 47.5 mW with the macro clocks gated and a
       static drop of 0.69% (4.8 mV), both estimates on the macros'
       typical-only model
   * - B-2
     - An ICG, an OR2 and an AO22 test mux in RVT take 139 ps at SS, which
       leaves 206 ps for a 210 um tree to reach the port registers at 345 ps
       or less.
     - serious
     - A two-cell SLVT mux chain with scan_clk entering the OR, budgeted at
       90 ps, with the mux and the tree root at the die centre. A trial tree
       before RTL freeze.
     - the project's clock-tree check, passed at SS in both modes on the first
       tree of the design
   * - B-3
     - Macro hold (55 ps derated) exceeds a scan flop's 37 ps clock-to-output
       at FF, so about 1,200 macro inputs need hold cells. The repair budget
       was 4,000 cells.
     - moderate
     - Repair budgeted at 6,000 cells. CC_ENTRIES and the outline are checked
       again after the first full run.
     - the first whole sign-off run: 40,472 placed cells after the clock
       tree and about 2,000 hold buffers, from 34,971 synthesized, so the
       repair line was within its budget and CC_ENTRIES stays at 64
   * - R2-1
     - rst_n is asserted while the check cache holds dirty check bytes. They
       are discarded, and the granules they belong to read back with errors.
     - serious
     - CTRL.FLUSH writes back every dirty entry, and STATUS.FLUSH_BUSY shows
       it running. A planned rst_n is preceded by a FLUSH. After an unflushed
       reset those granules read back with errors, as the Interface
       specification states.
     - bench run hazard, flushed and unflushed reset, passed. The Murphi
       message model fails on a reset without FLUSH.
   * - R2-2
     - The downstream accepts a read after fc_req rises. Its data returns
       during the clock switch and is lost.
     - serious
     - The controller holds ds_cmd_ready at 0, drains all reads, then raises
       fc_req, and keeps ds_cmd_ready at 0 until fc_ack falls. The testbench's
       controller model asserts it.
     - bench run rate_switch, whose controller model asserts the sequence,
       passed
   * - R2-3
     - A plain write does not pin its cache entry. A miss to the same set
       evicts the entry before the write's check bytes and dirty mask are
       written, and the check bytes are lost.
     - serious
     - Every write pins its entry from its lookup or allocation until its
       check bytes and dirty mask are written.
     - bench run hazard, pinned set and the model's sequences, passed. Both
       Murphi models fail with the pin off.
   * - R2-4
     - A fill is in flight and a write makes some of its check bytes dirty.
       The forwarded check beat carries the old bytes, and a waiting data beat
       is decoded against them.
     - serious
     - Each forwarded check byte whose dirty bit is set is replaced by the
       cached byte, and the fill writes only bytes that are not dirty.
     - bench run hazard, forwarded check beat over dirty bytes, passed. The
       Murphi message model fails with the rule off.
   * - R2-5
     - 64 data and 64 check bursts are outstanding when rst_n pulses, with a
       refresh ahead of them. Their 256 beats and the refresh outlast a
       256-cycle quiet time, and stale beats are taken as new data.
     - serious
     - The quiet time is the QUIET register, 1024 ctl_clk cycles after reset.
       The integrator sets it to at least 256 plus the controller's longest
       read latency.
     - bench run reset_ctl, with QUIET at 1024 and at 300, passed
   * - R2-6
     - The ctl_clk reset was asserted asynchronously, so the gated handshake
       outputs changed between clock edges and reached the core outside its
       timing window.
     - serious
     - The ctl_clk reset is synchronized in assertion and release. The port
       gating and the internal reset change on one ctl_clk edge, the third
       that samples rst_n at 0, which is 2 to 3 cycles after rst_n falls.
     - bench run reset_ctl, rst_n asserted between edges and the port timing
       of each reset checked, passed


Cases found by model checking
=============================

The Murphi models of the check-cache protocol found four further failing
cases, which the design now handles. They are listed in the following table in
the same form as the findings above.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M-1
     - A whole-word write to D1 issues its data write and frees its granule.
       A read of D1 issues at once and fetches the check granule, whose DRAM
       copy is still old, and decodes the new data against the old byte.
     - serious
     - A write or read-modify-write holds back later requests to its granule
       until its new check bytes and dirty bits are written in the cache.
     - bench run hazard, the model's sequence, passed
   * - M-2
     - A read fetches check granule C0, a write to D1 makes its byte dirty,
       and FLUSH writes C0 back and clears the dirty bit. The fill then lands
       and overwrites D1's byte with the older DRAM copy.
     - serious
     - FLUSH writes back an entry with a fill pending only after the fill has
       landed.
     - bench run hazard, the model's sequence, passed
   * - M-3
     - A write sets a dirty bit in the same cycle as a fill reads the dirty
       mask. The macro returns the old row, and the fill overwrites the new
       check byte.
     - serious
     - The fill's dirty mask includes a dirty bit written in the same cycle,
       by bypass or by holding the write path's check write in that cycle.
     - bench run hazard, the model's sequence, passed
   * - M-4
     - A read finds the fill of its entry pending and does not fetch. Its
       check-cache read falls in the cycle in which the fill writes the entry,
       and the macro returns the never-filled row.
     - serious
     - The fill's clean bytes are bypassed to a beat whose check-cache read
       falls in the fill's write cycle.
     - bench run hazard, the model's sequence, passed
   * - V-1
     - With the downstream stopped, the block takes 63 writes and the 64th
       waits, although the write buffer holds 64 granules.
     - moderate
     - The ready bound of the request port is made exact, since a write's
       second beat always follows its first (RTL freeze moved to bd5ab7d).
     - bench run wbuf_fill, passed; it fails on the former RTL
   * - V-2
     - The Interface specification gives a replay three cycles per stall of
       us_rsp_ready, and the RTL takes five.
     - minor
     - The specification states five cycles, and the beat behind a stalled
       beat is offered six cycles after it.
     - bench run backpressure, exact check, passed
   * - V-3
     - The specification frees a write-buffer slot when the data write "has
       been issued", which leaves open whether a write that waits in the
       downstream command queue still holds its slot.
     - minor
     - The specification frees the slot when the write enters that queue,
       as the RTL does.
     - bench run wbuf_fill, passed
   * - V-4
     - The specification says ck_hi, ck_lo and hclk are unused in scan mode,
       but the mux clock gates take scan_mode only in a low phase of their
       clock, and hclk must be held low.
     - minor
     - The specification and the integration notes state the test-mode
       setup that the SCAN_SHIFT constraints use.
     - scan shift check, 16 chains, passed
   * - I-1
     - Release 1.0 keeps 3.4 ps of hold in SCAN_SHIFT and 4.1 ps in the
       rate modes at FF. Hold inside a block reads 4 to 6 ps worse when the
       chip is timed flat, and the top cannot repair paths inside the block.
     - serious
     - A timing ECO stage after detailed routing repairs hold on the
       extracted layout in all three modes to 14 ps, since the earlier
       repairs worked on estimated wires and extraction took 6 to 7 ps of
       their 10 ps margin.
     - whole sign-off runs F6 and R2, hold at least 10 ps in every mode
   * - I-2
     - The worst FUNC_HI setup path of release 1.0 (ds_rsp_valid to
       u_rpath/r1_data_q[245]) carries five hold buffers, about 175 ps,
       placed ahead of the enable fan-out and in front of the D pin for the
       hold checks of other branches.
     - moderate
     - The timing ECO takes the hold buffers off the FUNC_HI paths with less
       than 120 ps of setup slack and repairs hold again with those paths
       kept above 120 ps, so that the delay goes on the branch that needs it.
     - timing ECO report of run L12, no hold buffer on the worst setup path
   * - I-3
     - The layout has no spare gates, so a functional change after tape-out
       needs new base layers.
     - moderate
     - 32 clusters of 12 spare gates and a tie cell, near the logic of each
       unit and out of the pin channels (section 5.3 of the Specification and
       Implementation Plan).
     - floorplan check on the routed layout, and its bad input bad_spares.def
   * - I-4
     - The hand-off views are built but not committed, so sign-off cannot
       compare them with a rebuild and the integrator gets none from the
       repository.
     - moderate
     - LEF, Liberty and SDC views are committed with a fixed header and
       named under [[rebuilt]]. Netlists, SPEF and GDS stay build products,
       because the repository holds no netlist or layout data.
     - rebuilt check of runs F6 and R2
   * - I-5
     - No testbench run sends the second beat of the 64th write later than
       the cycle after its first, and the specification did not say what
       happens then.
     - minor
     - The Interface specification states that such a beat waits until a
       slot is freed. wbuf_fill holds the beat back by 1 to 130 cycles.
     - bench run wbuf_fill, passed
   * - I-6
     - The testbench never put an idle cycle between the two beats of a
       write, because its gap setting was never drawn.
     - minor
     - The bench draws the gap, so the random runs offer second beats late.
     - bench runs random, backpressure, rate_switch and reset runs, passed
   * - I-7
     - Global placement drew 495 of the port buffers of release 1.0 20 um
       and more into the die, so those ports show their own wire to the top.
     - minor
     - The port buffers are placed in the rows at their pins, within 2.16 um
       along each row, and kept there.
     - run L12, 2 port buffers 21 um from their pins, every other within
       20 um; slack and electrical checks of run F6
   * - P-1
     - The second beat of the write that took the last free slot, offered
       later than the cycle after its first, waited until a slot was freed,
       although the write holds its slot from its first beat. With the
       downstream stopped, as before every rate change, the upstream stayed
       stopped in the middle of a write.
     - moderate
     - Release 1.2 adds write_open & ~merge_due to the request port's ready,
       as a metal patch on eight spare gates of release 1.1's layout.
     - wbuf_fill cases with the beat 1, 3, 10 and 40 cycles late and six
       writes let through: fail on release 1.1 (run B1), pass on release 1.2
       (run B2); sign-off of the patch
   * - P-2
     - The specification of release 1.1 said that a second beat offered in
       the cycle after its first is always taken, but a read-modify-write
       beat that merges at the next edge holds every beat for one cycle.
     - minor
     - The Interface specification names the merge wait and bounds it: two
       cycles for each read-modify-write still to merge, 128 cycles at most
       with ds_cmd_ready at 0.
     - late_beat merge case in wbuf_fill (run B2: 4 of 6 second beats waited,
       within the bound)
   * - P-3
     - An open write can meet a rate change, during which the port is held
       at 0.
     - minor
     - The wait ends with the rate change's port hold; the second beat is
       taken in the first cycle after it.
     - late_beat rate-change cases in wbuf_fill (run B2)
   * - P-4
     - The patch's path from the request port's registers to us_req_ready
       crosses 50 um between the two clusters. The first mappings left
       -80.9 and -31.4 ps on the 480 ps output budget at SS.
     - serious
     - The early term second_q | in_write_q crosses on an inverter of twice
       the drive, and the late in_valid_q enters at the far cluster from an
       inverter already there, one XOR and one AO22 ahead of the port gate.
     - patch trials EC1 to EC8; slack check of the patch's sign-off
   * - P-5
     - Joining in_valid_q's QN net, which has wires on M5, made the router
       rebuild it below M5, so V4 and M5 would change as well.
     - minor
     - in_valid_q is taken from its inverter, whose net stays below M5. The
       patch changes V1 to M4 only.
     - mask check of the patched GDS, and its case with V3 and M4 left off
       the list
   * - P-6
     - Read from the patched DEF, the supply terminals came first, which
       reordered the pins of the LEF abstract.
     - minor
     - The finish stage of the patch makes the supply terminals again after
       the signal pins, so the LEF is the same file as release 1.1's.
     - rebuilt check of the patch's sign-off
   * - S-1
     - The plan took the hit latency as 5 cycles, with one to spare, but
       directly after a miss it is already 6 (bench run miss_hit).
       ds_rsp_valid drives the load enables of u_rpath/r1_data_q, a fan-out
       of 256, and had +38 to +47 ps at the base grade. The downstream input
       budget falls from 530 to 465.8 ps, which takes about 65 ps from it. A
       register in front of r1 would make the latency 7 cycles.
     - serious
     - No pipeline stage is added between the downstream return and the
       corrected beat. The path is closed at its cause. It met 0.9375 ns on
       the layout of the base grade, and the closure, which times synthesis
       and layout at that period, keeps it met without an RTL change.
     - gap record at 8533: +69.8 ps before closure (run G1), +124.2 ps on the
       release layout (K7); hit_latency_cycles of 6 in runs B5, G1 and G3,
       under the locked bench
   * - S-2
     - The timing ECO stage repairs hold only, with its setup bounds fixed
       at 120 and 45 ps. At 8533 the upstream input paths into
       u_req_in/in_data_q lose about 71 ps. One of them, at +80.3 ps with
       166 ps of hold delay for SCAN_SHIFT, falls to about +9 ps, so the
       stage strips the delay and may not put it back.
     - serious
     - The stage's setup bounds follow the period (11.25% and 4.2% of the
       ck_hi period, the 120 and 45 ps of the base grade), and a setup pass
       aimed at 5% of the period comes before hold repair. The port hold
       delay stays on the data branch.
     - gap record: +60.9 ps with 96 ps of hold delay before closure (run
       G1), +117.2 ps with 61 ps of hold delay on the release layout (K7); hold at FF of +13.5 ps in every
       mode of both grades (F11, G3)
   * - S-3
     - The testbench set only the period of ck_hi (+period_ns) and fixed
       ck_lo at 2.133 ns. The sign-off bench check needs a run that applies
       each clock of the design file within 1%, so the 8533 grade could not
       be judged, and +period_ns=0.9375 on the shared runs would break the
       check of the base grade. The project's clock-phase check had 1.0667 ns
       and 480 ps written into it.
     - serious
     - Both PLL periods are set in each run (+ck_lo_period_ns for ck_lo),
       and the 8533 grade has its own design file. The clock-phase check
       takes the period and a limit of 0.45 of it. The testbench was locked
       with this change, and closure was judged by it.
     - bench check of both configurations (runs B4, B5, F9 and G1, all
       passed); clock-phase check at both grades (0.533 and 0.469 ns
       shortest phase), seen to fail on a forced short phase at each and on
       a 0.45 ns phase at 7500 only (make clock-phase-check-cases)
   * - S-4
     - Release 1.2's patch stages applied eco/rtl.patch and eco/tb.patch to
       copies of rtl/ and tb/. Once the change is folded into rtl/ and tb/,
       the patches no longer apply, and CI fails with them.
     - minor
     - The fold commit retires release 1.2's patch stages and its
       configuration from main. Release 1.2 builds from its commit b3a30b5
       (tag release-1.2).
     - make ci of the landing that holds the fold commit 32fc1b6
   * - S-5
     - The plan named a registered us_req_ready, taken from merge_due, as the
       RTL pipelining to expect. A registered ready brings back the behaviour
       of release 1.1, in which a late second beat was not taken within 128
       cycles (run B1), and the locked bench rejects it. The path had
       +80.6 ps at the base grade (run F8), and about +10 ps is expected at
       8533.
     - minor
     - The behaviour stays. The path met 0.9375 ns by placement alone, so
       merge_due is not moved and us_req_ready is not registered.
     - gap record: +138.0 ps from merge_due before closure (run G1),
       +134.6 ps on the release layout (K7); wbuf_fill run of the locked bench
       (F11, G3)
   * - G-1
     - The same netlist lost 22.6 ps of base-grade setup margin on the
       rebuilt layout (L16), and L15 and L16, which differed by two trunk
       buffers, ended 72.7 ps apart, with the cause not found. A closure
       that depends on which routes come out cannot be repeated.
     - serious
     - The cause is the router's setup repair, whose finishing pass, with a
       margin of 0, trades slack above the margin for area and lower
       thresholds, and was kept in one run and taken back in the other (run
       K5; reruns L17 and L18 at +130.3 and +107.5 ps). The final slack now
       rests on the timing ECO's setup pass on the routed, extracted layout,
       which aims at 5% of the ck_hi period.
     - runs K5, L17, L18; L20 and L21 (pass aimed at 3% and 5%: +46.0 and
       +57.6 ps); L23: the scan_mode trunk of L15 moves the final 8533 slack by 0.6 ps (+57.0 against +57.6 ps), where it moved the routed layout before the ECO by 10.5 ps
   * - G-2
     - Synthesis still read the base grade's constraints, although the
       faster grade binds.
     - serious
     - Synthesis and every layout stage are timed at 8533 (FLOW_GRADE), and
       the final report and sign-off judge both grades.
     - synthesis S7 (35,435 cells, +13 ps at 938 ps by its estimate);
       layout L19 with sign-off slack check K6 (+38.4 ps at 8533)
   * - G-3
     - The layout used 2.2% SLVT of the 32% allowed, while the failing
       between-unit and macro-to-flop paths were mostly RVT.
     - minor
     - The repairs at every stage and the ECO's setup pass swap threshold
       voltage by slack. Closure needed little of it: the release layout
       holds 3.0% SLVT.
     - own SLVT check on the layout netlist of L21 (3.00%); sign-off of
       the release layout (F11, G3)
   * - G-4
     - The timing ECO repaired hold only, with setup bounds fixed at 120 and
       45 ps.
     - serious
     - The bounds are shares of the period, a setup pass of sizing and
       threshold swaps comes before hold repair, and hold repair keeps off
       paths within the critical bound.
     - L21: extracted FUNC_HI +36.6 ps before the pass, +53.0 ps after it,
       hold at FF +13.5 ps after the ECO
   * - G-5
     - The 160 flop-to-macro ends (u_rpath/alloc_q to the read addresses of
       u_ccache's data RAMs, 20 stages) seemed unlikely to close by cells
       alone.
     - minor
     - Synthesis at the grade's period closed them, so no RTL change was
       made. The hit latency and the read path keep release 1.2's
       behaviour.
     - gap report K7: no failing end at 8533; the worst flop-to-macro end keeps +73.9 ps (u_rpath/issue_q[3] to u_ccache/u_dirty_ram waddr_in[0])
   * - G-6
     - The unit benches in tests/cases/periph and tests/cases/datapath ran
       under no make target, so nothing showed that they pass.
     - minor
     - make unit-benches runs all five at the grade of GRADE, each judged by
       its exit status and its own pass line, and make ci runs both grades
       and a case that must fail.
     - make unit-benches-grades: all five pass at 7500 and 8533;
       make unit-benches-case fails the ctl_clk bench at 8533 clocks against
       the base grade's least phase, as it must

The review of the faster grade found no limit that one grade imposes and the
other forbids. It checked the macro read path, which keeps about 600 ps after
clock-to-output, uncertainty and derate at 0.9375 ns. It scaled the static
IR-drop estimate of 0.68% at the base grade to about 0.77% at the faster
clock, and it checked hold at FF, which does not depend on the period.


Power recovery
==============

Release 2.1 gates the clocks of the register banks. Its plan was reviewed
before the RTL changed by a reviewer who had no part in it, against the
requirements, the released RTL, constraints and run records, in ordinary
operation, at resets, rate switches and mode changes, and against the
budgets. The reviewer found that the plan's rule, under which every bank
keeps release 2.0's value in every cycle, holds in traffic, at reset, across
the rate switch, in shift and in capture, and reported the cases Q. A reading
of release 2.0 and one release run from a clean clone found the cases R. The
RTL change of each unit was then read against the specification, release
2.0's code of the same registers and the locked testbench before layout, and
gives the cases C, which record that reading and the runs behind it.

The runs named below are those of the run record Power Recovery: K8 (release
2.0's power by kind and unit), C1 and C2 (each changed unit beside release
2.0's in lockstep), B6 (the locked bench with one gate forced open at a
time), the layouts L24 to L27, the sign-off of the release layout at both
grades with --record (F12 and G4), the views against flat timing (K10 on
release 2.0, K11 on release 2.1) and the release run R5.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Q-1
     - The port registers sat at a mean of about 302 ps on release 2.0's
       extracted tree, so centring them at 320 ps needs about one more root
       delay buffer (14.7 ps at SS, about 7 ps at FF). The root delay
       follows the OR that scan_clk also passes, and the hclk tree does not
       get it, so in SCAN_SHIFT every ctl_clk sink moves about 7 ps later at
       FF against the hclk sinks. The hclk-to-ctl_clk shift paths (such as
       u_regs/request_h_q to the first stage of its synchronizer) ended at
       +14.1 ps in release 2.0 and would fall to about +7 ps if the buffer
       went in after hold repair.
     - serious
     - The tree stage aims at 320 ps plus its measured offset from the
       extracted tree, and rounds the delay down. The timing ECO then trims
       the root delay buffers' thresholds on the extraction, before its
       setup pass and its hold repair in all three modes.
     - own clock-tree check on L27: mean 320.8 / 319.5 ps, all port
       registers 313.9 to 326.1 ps (FUNC_HI / FUNC_LO, SS); sign-off hold
       at FF in SCAN_SHIFT +14.0 ps (F12, G4)
   * - Q-2
     - The plan's candidates misstated the design: u_ccache's tag, age and
       pin registers are about 1,600 flops, not 2,200, u_req_in has no skid
       register (its port bank loads on us_req_valid and us_req_ready, and
       the skid is in u_wpath), and some AHB-side registers reload on every
       round of the request handshake.
     - minor
     - The banks were chosen from the power breakdown by unit and from how
       often each bank loads in the workload. The specification lists each
       bank, its flops and its enable.
     - power by kind and unit before (K8) and after (F12, G4) in the run
       record; the table of gated banks in the specification
   * - Q-3
     - With a covering enable and the load multiplexer kept, a mutant that
       forces the enable open changes only power and survives, and release
       2.0 had only 2 and 4 mutants to spare over the limits of 26 of 30 and
       14 of 20.
     - minor
     - Every gate's enable is the bank's exact load condition and replaces
       the load multiplexer, but for info_q and tag_q, whose exact enables
       missed the gate's time in synthesis (-31.8 and -53.7 ps). The
       specification lists both. Their surviving mutant (the condition kept
       under info_q's gate stuck at 1) costs power alone.
     - mutants check: 28 of 30 and 16 of 20 in control (F12, G4); survivor
       102 is the covering enable of info_q
   * - Q-4
     - The metal-patch rule for spare flops (clock from the nearest ctl_clk
       leaf) could put a patched flop on a gated leaf near a unit's spare
       cluster.
     - minor
     - A patched spare flop takes its clock from the nearest ungated
       ctl_clk leaf, which the floorplan check names for each spare flop.
     - floorplan check on L27: every spare flop within 39.8 um of one of
       61 ungated leaves (limit 40 um, spare_u_rpath_8_flop the farthest);
       gated_spare_leaf.def fails it, as it must
   * - R-1
     - The port registers saw ctl_clk at 297.9 ps at SS, 2.9 ps inside the
       295 ps edge of 320 +/- 25 ps. The tree stage set the root delay on
       placement parasitics, and the extracted tree read about 11 ps faster.
     - serious
     - As Q-1. The own check wants the mean within 320 +/- 5 ps and every
       port register at least 10 ps inside the band.
     - own clock-tree check on L27 (as Q-1); the same check on L24
       (release 2.0's netlist with the trim): 317.0 to 325.6 ps
   * - R-2
     - The Liberty views were rebuilt equal to the committed ones but never
       compared with flat timing of the block, with which the integrator
       times the chip.
     - serious
     - make views-flat-check times every view against flat timing of the
       netlist and parasitics in the same mode and corner, with a tolerance
       derived in the Integration Notes. It shows that the clock-to-output
       arcs carry no on-chip-variation derate, so the top derates the iecc
       cell like its own cells, and that the views are optimistic at the
       AHB-Lite input hold arcs by up to 2.1 ps at SS. The views still fail
       the check, which stays open.
     - K10 and K11: every view fails at sub-picosecond and a few larger
       arcs, listed in the Integration Notes; views-flat-check-case fails on
       the raised arc, as it must
   * - R-3
     - The datapath smoke test set the ready signals and read them in
       different processes on the same edge, passed only in Verilator,
       failed in the project's simulator and exited 0 when it failed.
     - minor
     - Drivers change inputs on the falling edge and monitors sample on the
       rising edge, the test runs in the project's simulator, and a failure
       ends in a false exit status.
     - make unit-benches-grades: the smoke test passes at both grades in
       the project's simulator; make unit-benches-case fails it on one wrong
       expected bit with exit status 1
   * - R-4
     - The register-file unit bench checked three rows of the 128-row file.
     - minor
     - Every row of both files is written and read with row-dependent
       patterns, their complements and masked writes.
     - make unit-benches-grades: 512 checked reads pass at both grades
   * - R-5
     - CI took 36 minutes and ran its targets one after another.
     - minor
     - make ci runs three lanes side by side within 14 cores and drops
       nothing.
     - CI of a clean clone with an empty HOME: 14.5 minutes on the CI
       change, 10.4 minutes on the release commit 7e6bdd9 beside the
       release run, bounded by the two clock-phase builds
   * - R-6
     - The specification's power table (logic and clock tree 38 mW, total
       about 80 mW) was an estimate from before the first layout and
       disagreed with every measured figure.
     - minor
     - The specification gives the measured power by kind of release 2.0
       and release 2.1.
     - make power-breakdown on F11, G3, F12 and G4
   * - C-1
     - u_rpath: ten stage banks and 64 slot records behind 73 gates. A gate
       that missed a load, or an exact enable whose next value differed from
       the held value, would change what the read path returns.
     - no fault found
     - Each stage takes its exact load condition; info_q takes the
       allocation pointer as a covering enable with its multiplexer kept.
       The reading found no case in which a bank's value differs from
       release 2.0's.
     - C1: lockstep with release 2.0's unit, 4 seeds of 200,000 random
       cycles with random resets, equal; locked bench at both grades (F12,
       G4)
   * - C-2
     - u_ccache: tags per entry, pin counts and ages per set, fill and
       forward registers behind 109 gates.
     - no fault found
     - Exact enables with the reset in them for pin_q and age_q; tag_q
       takes the entry select as a covering enable. The reading found no
       case in which a bank's value differs.
     - C1 (equal, about 33,000 allocations a run); locked bench at both
       grades (F12, G4)
   * - C-3
     - u_wpath: t1, wb_dirty, low_check, upd, head and skid behind six
       gates.
     - no fault found
     - Exact enables. The reading found no case in which a bank's value
       differs.
     - C2: lockstep with release 2.0's unit, 3 seeds of 1,000,000 cycles,
       no difference, and six deliberately broken enables of the five
       units each flagged; B6: the locked bench fails with each of the six
       gates forced open
   * - C-4
     - u_req_in: the port bank and the write-slot bank behind two gates.
     - no fault found
     - Exact enables (us_req_valid and us_req_ready for the port bank).
     - C2; B6 fails u_write_gate forced open, while u_in_gate forced open
       changes only power (the bank is read only while in_valid_q is set)
   * - C-5
     - u_sched: eight hazard entries and their uncorrectable flags, and the
       two job-queue places, behind 18 gates.
     - no fault found
     - Exact enables; the arrays are packed so that the mutant prover can
       model the per-entry clocks.
     - C2; B6 fails the hazard, hazard_ue and job gates forced open
   * - C-6
     - u_regs: three banks on hclk and four on ctl_clk behind seven gates.
       A gate on a crossing register that opened early would sample a word
       while it changes, which a simulation without metastability cannot
       show.
     - no fault found
     - Exact enables on each bank's own clock, with the synchronous resets.
       The mirror, snapshot and cfg_quiet gates forced open pass the locked
       bench, so their correctness rests on the reading and on the crossing
       check. The command gate opens only once the ctl_clk side has seen the
       handshake request fall, or while that side is in reset (D-4), and the
       snapshot gate only before the acknowledge rises.
     - C2; crossing check (F12, G4); B6 fails the quiet_config, command and
       error-log gates forced open
   * - C-7
     - u_req_queue: the two hold places behind two gates.
     - no fault found
     - Exact enables; the array is packed.
     - C2; B6 fails g_hold[0] forced open, while g_hold[1] forced open
       changes only power


Shift timing and scan order
===========================

A reading of release 2.1's constraints against its layout, and a release run
from a clean clone, found the cases T. None of them changes the function,
the RTL, the outline or the pins, and release 2.2 lays out release 2.1's RTL
again. The runs named below are those of the run record Shift Timing and Scan
Order: K12 (check_setup sessions on the layouts of release 2.1 and 2.2), K13
(hold buffers by path class), K14 (the causes of the views' differences),
K15 (the views of 2.2 against flat timing), K16 (a view written by the
sign-off timer's kind), the layouts L28 to L32, the
sign-off of the release layout at both grades with --record (F13 and G5) and
the release run R6.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T-1
     - The SCAN_SHIFT constraints held scan_en at 1 on its port, and the
       timer passes no rising clock edge through a clock gate whose test
       enable is held at 1. On release 2.1's layout the committed
       constraints left 10,581 endpoints unconstrained and the SI and D pins
       of u_wpath/t1_q[0] without a path, so sign-off's SCAN_SHIFT figures
       covered about 1,100 ungated registers only.
     - serious
     - The constraints hold the SE pins of the 8,052 scan flops that scan_en
       reaches, leave the 237 gates' SE pins free and give scan_en the
       tester's input delay. The flow, its reports, the views and their
       check read the committed file. Every final timing report runs
       check_setup and fails on an unconstrained endpoint or an unclocked
       register pin.
     - K12 (10,581 unconstrained endpoints and 32 unclocked pins on L27, none
       on L32 at both grades); F13 and G5 time t1_q[0]/SI in SCAN_SHIFT;
       make shift-timing-case fails with 10,581 unconstrained endpoints
   * - T-2
     - The stitch ordered each strip's flops by location alone, so 3,862 of
       the shift hops crossed register clock gates, and the hold buffers
       grew from 2,655 in release 2.0 to 4,975, 1,182 of them on such hops.
     - minor
     - The chains are ordered by clock gate in pieces of about a leaf, and
       by leaf behind the tree, with the 16 chains, their ports, balance and
       south-edge ends kept. Hold repair may use the kit's HB delay cells.
     - K13: 2,288 hold buffers on L32 (114 on shift hops, 836 functional,
       1,338 at ports); hold +14.4 ps at FF in every mode at both grades (F13,
       G5); scan-shift check through 16 chains at both grades
   * - T-3
     - After the gating only 61 ctl_clk leaves were ungated, and the farthest
       spare flop lay 39.8 um from one, 0.2 um inside the floorplan check's
       reach of 40 um. A metal patch on it needed 40 um of new clock wire.
     - minor
     - The spare flops take their clock from ctl_clk's source net before the
       tree is built, so each hangs on an ungated leaf beside it.
     - Floorplan check on L32: 32 spare flops, each clocked from an ungated
       ctl_clk leaf; tests/cases/floorplan/gated_spare_leaf.def still fails
   * - T-4
     - The Liberty views failed the comparison with flat timing: the
       AHB-Lite hold arcs read 1.8 ps optimistic at SS, the scan_in hold
       arcs 1.0 ps and the us_* and ds_* hold arcs 0.5 ps, with the cause
       not found.
     - minor
     - Causes found (K14): the router timed joined gate inputs as switching
       together, and gave held nets no slew where sign-off merges it. The
       views are written with each input alone, and the clock mux's
       scan_mode and scan_clk inputs are buffered beside it. A difference of
       up to 0.63 ps from the two timers' delay calculation stays open: views
       written by the sign-off timer's kind (K16) lost most arcs.
     - K15: 16 of 18 views still fail by up to 0.50 ps (hold) and 0.63 ps
       (setup) optimistic; K19 on release 2.3's views: 14 of 18 fail, by up
       to 0.44 ps (hold) and 0.54 ps (setup); AHB-Lite hold arcs within
       0.15 ps; the Integration Notes give the margins;
       views-flat-check-case fails


Port tests of release 2.2
=========================

Tests of release 2.2 at its ports found the cases D. Each is listed in the
following table with the testbench run that holds its test. The tests of D-1
to D-4 fail on release 2.2's RTL. For D-4 that test is the register unit
bench's command_take; the bench run reset_ahb checks outcomes only and
passes on release 2.2 too.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D-1
     - After the quiet time, with ds_cmd_ready at 1, 448 whole-granule
       writes to the 28 data granules of 16 rows in turn, offered back to
       back. A whole-word write that hit waited until nothing pinned its
       check-cache entry, and a write pins it until its check bytes are
       written, so each write waited for the write path of the one before
       (0.28 beats per cycle). Writes interleaved over 24 allocated check
       granules reached 0.67, because the write path let two transfers
       issue in the three cycles from issue to the port.
     - serious
     - A whole-word write waits only for a write to its own granule and for
       a read of its own granule that has not yet taken its check bytes,
       tracked by a read-pin count and a word mask per entry. The write path
       issues up to three transfers ahead of the port, with a third queue
       place and a second check-update place.
     - bench run workload, FIGURE write_beats_per_cycle (1.000 at both
       grades); make model with the faulted copy FIX_WRITE_WAITS_READ
   * - D-2
     - rst_n falls with both PLL clocks running. While the internal reset
       holds, fc_lo names the other rate and fc_req rises. rst_n held the
       rate-change machine in its idle state, so fc_ack stayed 0 after 1,500
       ck_lo cycles, and a controller that changes the rate before it
       releases rst_n waited for ever.
     - serious
     - rst_n no longer holds the rate-change machine. Its ck_lo copy, now
       synchronous in assertion too, clears the machine only while fc_req
       is low, which gives the machine its state at power-up. The mux
       select still follows fc_lo while rst_n is 0.
     - bench run reset_ctl, a change to each rate with rst_n at 0, then a
       request in the first cycle after the release
   * - D-3
     - QUIET is 0, 1, 20, 40 or 63, rst_n pulses, and one ds_rsp beat comes
       40 cycles after the internal reset ends. The quiet time ended after
       QUIET cycles, so the beat entered the return path and failed its
       assertion of a beat with no read outstanding. STATUS.QUIET fell as
       early.
     - moderate
     - The quiet time lasts until its count reaches the larger of 64 and
       the QUIET value last taken into the ctl_clk domain. The return
       path, the issue stage and STATUS.QUIET all follow it.
     - bench run regs, one beat inside the first 64 cycles with QUIET at
       0, 1, 20, 40 and 63
   * - D-4
     - In FUNC_LO, hresetn falls for three hclk cycles in the hclk cycle
       after a command load has raised the handshake request. hresetn
       cleared the request before the ctl_clk side had acknowledged it, and
       the next load changed the command word while the synchronized
       request was still high. Over the hresetn time and the ctl_clk phase,
       the word was taken 23 to 970 ps after it changed, within the crossing
       bound, in 60 of 630 cases at 2133 ps and in 29 of 630 at 1875 ps. A
       clear, a FLUSH or QUIET could then be taken in part.
     - serious
     - hresetn no longer cuts the request, so a handshake under way runs to
       its end. Only a reset of the ctl_clk domain, seen in hclk, clears the
       request and gives it its power-up value, and no load takes place
       while that reset is seen. The command word therefore changes only
       once the ctl_clk side has seen the request low, or while that side
       takes nothing.
     - register unit bench, command_take with its sweep at the FUNC_LO and
       FUNC_HI periods of each grade: on release 2.2's iecc_regs 87 of
       1,470 FUNC_LO cases fail at the base grade and 64 of 1,302 at
       LPDDR5X-8533 (make unit-benches-case), none on release 2.3's (make
       unit-benches-grades); bench run reset_ahb, hresetn at each of the
       hclk cycles that follow a command load
   * - D-5
     - The own SLVT check of make signoff read the synthesis netlist, so the
       share that the README gave for the layout, with its all-SLVT clock
       tree and the timing ECO's threshold swaps, was taken by hand.
     - minor
     - make own-checks counts the routed netlist of the final stage.
     - own SLVT check on L33 (3.51%); vt-share-cases fails on its
       fabricated netlist

Hold repair of release 2.3
==========================

The layout of release 2.3 (L33) was read against the hold-buffer target that
release 2.2 kept, and gave the case H in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H-1
     - L33 holds 2,854 hold buffers against the 2,655 allowed, 2,023 of
       them on port paths. On the extraction the port inputs keep 35 to
       50 ps of hold at FF against the ECO's margin of 14 ps
       (us_req_data[101]: +43.6 ps in FUNC_HI and +34.6 ps in SCAN_SHIFT,
       with four delay cells of 75 ps), because the tree and global-route
       stages repair hold on estimated wires, each on top of the last, and
       none takes delay out.
     - minor
     - Before its setup pass, the timing ECO takes out each hold buffer
       whose worst hold check in every scene keeps the margin and a guard of
       3 ps without it, charging each removal to the hold buffers on the
       same paths, and its hold repair then mends any end under the margin.
     - runs K20, L34 (2,353 hold buffers, hold +14.3 ps at FF), K21, F15
       and G7
