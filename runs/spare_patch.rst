==============================================
Release 1.2: Spare-Cell Metal Patch
==============================================

.. sectnum::
   :suffix: .

Change
======

Release 1.2 lets the second beat of a write in whenever the write buffer's
RAM port is free at the edge after it, as the Interface specification,
section Request queue and write buffer, now states. In the RTL (eco/rtl.patch)
the request port's ready gains one term and no register:

.. code-block:: systemverilog

   assign write_open   = in_valid_q ? (in_write_q & ~second_q) : second_q;
   assign us_req_ready = (ready_q | (write_open & ~merge_due)) & ~rst & ~fc_block;

merge_due is s2_valid_q & (s2_kind_q == KIND_RMW) of the return path, the
decode-stage beat of a read-modify-write that merges at the next edge. The
layout change is made on the routed database of release 1.1 by the stages
connect, route, splice and finish (eco/), which connect spare gates only and
route only the nets that the patch changes, with every other wire held.

Holding the other wires
=======================

The router rips up and moves neighbouring nets whatever their wire type. The
route stage therefore reads the patched DEF into a session of its own, turns
every net outside the patch into a special net whose shapes (43,565 nets,
about 871,000 shapes and 65,371 patches) are fixed obstacles, and routes the
patch's nets alone, on M2 to M4. The splice stage then copies only those nets'
wiring into the patched DEF, so every other net keeps its wires byte for
byte. The router keeps the existing wires of the nets that the patch joins and
adds the new branches, and it removes the stubs to pins that left a net (the
port gate's pin on ready_q and the spare inputs taken off the tie nets).

A first mapping that destroyed the joined nets' wires and routed them again
was dropped, because it changed far more wiring than the patch needs.

Mapping trials
==============

The mapping was judged by the flow's timer on the extracted patched layout
(slow FUNC_HI, us_req_ready output budget of 480 ps) and by the layers that
the routed patch touches. Each trial ran the four stages in about two
minutes.

====== ================================================================ =============== ===================================
Run    Mapping                                                          us_req_ready    Layers that change
====== ================================================================ =============== ===================================
EC1    near cluster: XOR of the in_valid_q and second_q QN nets, two    not timed       V1 to M5 (GDS compare): the in_valid_q
       NAND2, BUF; far cluster: NOR2, AOI22, INV, NOR2                                  QN net lost its M5 jumpers
EC2    XOR on the repair inverter of in_valid_q beside the near         -80.9 ps        not compared
       cluster, AO22, BUF; far cluster as EC1
EC3    EC2 with INVx2 on the long wire and one AOI22 at the far end     -31.4 ps        not compared
EC4    EC3 from the in_valid_q QN net, NAND2 pair                       +39.9 ps        V4 and M5 too (the QN net rerouted
                                                                                        below M5)
EC5    EC4 routed on M2 to M5, M5 closed in global routing              +41.1 ps        the new long net took M5 all the same
EC6    XOR at the far cluster on the inverter of in_valid_q at x = 62   -5.1 ps         not compared
       um; AO22 near cluster drives the long wire
EC7    EC6 with a BUF after the AO22                                    +24.9 ps        not compared
EC8    final: NAND2 and INVx2 near; XOR, NOR2, NAND2 pair, INV and      +43.9 ps        V1, M2, V2, M3, V3, M4 (GDS compare)
       AO22 far, AO22 into the port gate
====== ================================================================ =============== ===================================

Two findings set the final mapping. The long wire from the request port's
registers (x = 25 to 41 um) to ready_q and the port gate (x = 70 to 73 um)
must carry an early term, so the late in_valid_q enters at the far end from an
inverter that repair had already placed there; and the far end forms
~ready = ~ready_q & (~(in_valid_q ^ second_q) | ~((second_q | in_write_q) & ~merge_due))
in one AO22 behind the XOR. The only net with wires above M4 that any mapping
joined was in_valid_q's QN net, so taking in_valid_q from its inverter leaves
M5 and everything above it as it was.

Patch
=====

The patch uses eight of the 24 gates of the clusters spare_u_req_in_0 and
spare_u_sched_0, given in the following table. spare_u_sched_0 is the cluster
nearest to ready_q, the s2 registers and the port gate (about 5 um from the
gate), and spare_u_req_in_0 the one nearest to second_q and in_write_q.

======================== ======== ============================================ ==================================================
Spare gate               Cluster  Function                                     Nets joined (inputs; output)
======================== ======== ============================================ ==================================================
spare_u_req_in_0_nand2_0 req_in 0 second_q | in_write_q                        second_q/QN, in_write_q/QN; patch_open_kind
spare_u_req_in_0_inv_0   req_in 0 drives the long wire                         patch_open_kind; patch_open_neither
spare_u_sched_0_inv_1    sched 0  second_q | in_write_q at the far end          patch_open_neither; patch_open_kind_far
spare_u_sched_0_nor2_0   sched 0  s2_valid_q & s2_kind_q[0]                    s2_valid_q/QN, s2_kind_q[0]/QN; patch_merge_kind
spare_u_sched_0_nand2_0  sched 0  ~merge_due                                   patch_merge_kind, s2_kind_q[1]/QN; patch_merge_due_n
spare_u_sched_0_nand2_1  sched 0  ~((second_q | in_write_q) & ~merge_due)      patch_open_kind_far, patch_merge_due_n; patch_second_held
spare_u_sched_0_xor2     sched 0  ~(in_valid_q ^ second_q)                     inverter _38961_ of in_valid_q, second_q/QN; patch_open_same
spare_u_sched_0_ao22     sched 0  ~ready, into the port gate                   ready_q/QN (A1, B1), patch_open_same, patch_second_held; patch_ready_n
======================== ======== ============================================ ==================================================

The port gate _36890_ (OR3 of the fc_req synchronizer, ready_q and the reset
synchronizer) takes patch_ready_n on its B pin in place of ready_q/QN; no
other existing cell changes a connection, except that the joined nets gain
an input pin. No cell is added, removed, moved or resized, and no register is
needed, so the clock tree and the scan chains stay as they are.

17 nets change: the eight new nets, the seven joined nets (second_q/QN,
in_write_q/QN, ready_q/QN, s2_valid_q/QN, s2_kind_q[0]/QN, s2_kind_q[1]/QN
and the inverter output of in_valid_q), and the tie nets of the two clusters.
The router reported no violation.

Masks
=====

The GDS of the patched layout differs from that of release 1.1 on these
layers alone (make's mask check, eco/mask_diff.py):

.. code-block:: text

        layer   before (um2)    after (um2)  differs (um2)
           M2       2428.898       2429.167         0.3085
           V1        520.361        520.363         0.0120
           V2         67.001         67.013         0.0143
           M3       1711.840       1713.254         1.4616
           V3         36.639         36.672         0.0328
           M4       2066.275       2069.323         3.0481
   layers that differ: M2 V1 V2 M3 V3 M4

A metal-only revision of release 1.1 remakes these six masks: V1, M2, V2, M3,
V3 and M4. The base layers, M1 and M5 to M9 stay. The mask check fails on any
other layer, and was seen to fail with V3 and M4 left off its list.

The sign-off frozen check reads the DEF, where each new VIA12 has an M1
enclosure, and counts those as 16 changes of M1, although each lies within
the M1 pin of its cell, so that the merged M1 mask is the same. Its layer list
therefore holds V4 to M9 and leaves M1 out.

Timing of the patch
===================

The finish stage extracts the patched layout and times all six scenes. Its
figures (flow timer, run EC8):

.. code-block:: text

   scene                setup (ps)    hold (ps)
   slow_func_hi               43.7         36.6
   fast_func_hi              262.6         14.3
   slow_func_lo              357.8         36.6
   fast_func_lo              703.4         14.3
   slow_scan_shift           641.1         36.6
   fast_scan_shift           706.6         14.3
   scene              us_req_ready (ps)   via patch (ps)
   slow_func_hi                   43.9             43.9
   slow_func_lo                  598.5            598.5

The worst FUNC_HI path of the design is still that of release 1.1 (43.7 ps in
the flow's timer); the patch's worst path, from in_valid_q through the
inverter, the XOR, the AO22, the port gate and the port buffer to
us_req_ready, leaves 43.9 ps. Before the patch us_req_ready had 218.7 ps in
the same timer. Hold is unchanged in every scene.

Sign-off
========

Runs F7 and F8 are one make signoff of commit 02be4e0 with --record, which
ran the configuration of release 1.1 (F7) and then that of the patch (F8), in
55 minutes. Both ended SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS iecc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS iecc-eco: 30 passed; not applicable: antenna, levels, faults, record
   PASS  frozen       19 of 19 items passed, 87 s
   PASS  rebuilt      13 of 13 items passed, 37 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 337 s
   PASS  rtl          7 of 7 items passed, 586 s

The frozen check found no cell added, removed, resized or moved, and 17 nets
rerouted, against the goal of at most 17. The rtl check proved the patched
layout's netlist equal to the patched RTL, with 82 of 27,080 compare points in
the syndrome registers resting on random runs, as in release 1.1, and the
equiv check proved it equal to the synthesis of the patched RTL (run S5). The
following table compares the sign-off figures of the two configurations.

==============================================  ===============  ===============
Figure                                          iecc (F7)        iecc-eco (F8)
==============================================  ===============  ===============
FUNC_HI setup at SS                             +51.6 ps         +51.6 ps
FUNC_LO setup at SS                             +365.0 ps        +365.0 ps
hold at FF, every mode                          +12.6 ps         +12.6 ps
us_req_ready output slack at SS, FUNC_HI        +247.4 ps        +80.6 ps
us_req_ready output slack at SS, FUNC_LO        +802.1 ps        +635.3 ps
wire length                                     404,007 um       404,224 um
vias                                            463,456          463,575
power (estimate)                                47.64 mW         47.64 mW
mutants caught                                  28/30, 18/20     28/30, 18/20
==============================================  ===============  ===============

us_req_ready now starts at in_valid_q, while release 1.1's worst path to it
started at the fc_req synchronizer. The sign-off timer reads the port's slack
37 ps above the flow's timer (80.6 against 43.9 ps), because its reference
register for the output budget arrives later than the flow's. The first
attempt of F8, before these commits, failed three checks, each fixed before
F7 and F8: the bench list had 13 runs (at most 12, so wbuf_fill now also runs
the late-beat cases), the frozen layer list named M1 (see section Masks), and
the LEF abstract listed the supply pins first (the finish stage now makes the
supply terminals last).
