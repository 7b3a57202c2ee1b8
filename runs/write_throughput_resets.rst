==================================================
Write Throughput and Resets
==================================================

.. sectnum::
   :suffix: .

Whole-granule writes
====================

Release 2.2 took back-to-back whole-granule writes at well under one beat
per cycle. The workload run now offers 448 whole-granule writes to the 28
data granules of 16 rows in turn, and then 336 writes interleaved over 24
allocated check granules, with ds_cmd_ready at 1. Run B7 gave these lines
on release 2.2's RTL:

.. code-block:: text

   sequential whole-granule writes: 896 upstream write beats in 2761 cycles (0.325 per cycle), 896 downstream in 3200 cycles (0.280 per cycle)
   FIGURE write_beats_per_cycle 0.280
   interleaved whole-granule writes: 672 upstream write beats in 831 cycles (0.809 per cycle), 672 downstream in 1007 cycles (0.667 per cycle)

Two limits caused this. A whole-word write that hit waited until nothing
pinned its check-cache entry, and a write pins its entry from lookup until
its check bytes are written, so each write to a check granule waited for the
whole write path of the one before. The write path let two transfers
issue between issue and the port, but a transfer takes three cycles from
issue to the port, so at most two issued in three cycles.

A whole-word write now waits only for a write or read-modify-write to its own
granule, which the hazard table holds, and for a read of its own granule
that has not yet taken its check bytes. The check cache keeps a read-pin
count and a mask of the words read for each entry; the mask clears with the
entry's last read pin. Pins of other granules only keep the entry from
eviction. The write path issues up to three transfers ahead of the port,
with a third downstream queue place and a second check-update place, and
every issue condition is a register. The Murphi models take the new rule
(`make model`, section 7), and a faulted copy that lets the write pass the
read fails with a read that decodes old data against the new check byte.

The figures are given in the following table (bench, runs B7 and F14 at the
base grade; the 32-entry figures come from a scratch build with CC_ENTRIES
32, which no sign-off run uses).

========================  =============  ==============  ==============
Case                      Check entries  2.2, up / down  2.3, up / down
========================  =============  ==============  ==============
sequential                64             0.325 / 0.280   1.000 / 1.000
interleaved               64             0.809 / 0.667   1.000 / 1.000
sequential                32             0.314 / 0.269   1.000 / 0.933
interleaved               32             0.809 / 0.667   1.000 / 1.000
========================  =============  ==============  ==============

With 32 entries the 64 check granules of the sequential case do not fit, so
32 dirty victims add 64 write-back transfers to the downstream, which then
carries a transfer in each of the 960 cycles. The bench counts data writes
only, which gives 0.933. The goal bench_min_write_beats_per_cycle reads 1.000
at both grades.

Rate change during rst_n
========================

rst_n held the rate-change machine in its idle state through its ck_lo copy,
so a controller that changes the rate before releasing rst_n never saw
fc_ack. The reset_ctl run now changes the rate in both directions with rst_n
at 0. Release 2.2 gave, at both grades:

.. code-block:: text

   change to ck_lo in reset: fc_ack did not rise within 200 ck_lo cycles of fc_req with rst_n at 0

The machine has no asynchronous reset now. Its ck_lo reset copy, synchronous
in assertion too because the machine reads it as data, clears the machine
only while fc_req is low, which still gives it a defined state at power-up.
Run F14 gave:

.. code-block:: text

   change to ck_lo in reset: fc_req rise to fc_ack rise took 6.90 ck_lo cycles
   change to ck_lo in reset: fc_req fall to fc_ack fall took 2.90 ck_lo cycles
   change to ck_hi in reset: fc_req rise to fc_ack rise took 6.90 ck_lo cycles

The request offered at the release is taken at edge m + 4, and the traffic
after it runs at the new rate with STATUS.RATE_LO showing it. The mutant
check then found a new survivor: the ck_lo reset copy stuck in reset, which
lets the mux select follow fc_lo outside a handshake. The rate_switch run
now sets fc_lo 60 ck_lo cycles before fc_req on two trips and reads
STATUS.RATE_LO in that window, and fails on that mutant with 14 errors at
the base grade and 11 at LPDDR5X-8533.

Quiet time under 64
===================

The quiet time ended when its count reached QUIET, so QUIET under 64 let a
ds_rsp beat into the return path before the check cache had cleared its
dirty masks. The regs run now sends one beat 40 cycles after the internal
reset ends, with QUIET at 0, 1, 20, 40 and 63. Release 2.2 stopped there:

.. code-block:: text

   %Error: iecc_rpath.sv:742: Assertion failed in iecc_tb.dut.u_rpath: downstream beat with no read outstanding

The count now runs to the larger of 64 and the QUIET value in the ctl_clk
domain, and the return path, the issue stage and STATUS.QUIET follow it. The
test sees the defect only through that assertion: with assertions left out,
as in the netlist simulations and the mutant runs, the stray beat of release
2.2 has no effect at the ports.

Command word at hresetn
=======================

hresetn cleared the register handshake's request at once, so the next load
could change the command word while the ctl_clk side's synchronized request
was still high. A zero-delay simulation of iecc_regs alone swept the hresetn
time over 21 write offsets and the ctl_clk phase over 30 steps, with QUIET
0x00FF, FLUSH and an ERR_STATUS clear of 0xF written. Its counts are given in
the following table (scratch simulation, not part of the repository).

===============  ==========================  ===================================  ======
ctl_clk period   word moved under a request  taken within the bound of a change   2.3
===============  ==========================  ===================================  ======
2133 ps          630 of 630                  630 (570 lost the FLUSH and clear)   0, 0
1875 ps          630 of 630                  293                                  0, 0
1067 ps          597 of 630                  0                                    0, 0
===============  ==========================  ===================================  ======

hresetn no longer touches the request, so a handshake under way runs to its
end. Only the ctl_clk reset seen in hclk clears it and blocks the load, and
that reset also gives its power-up value. The reset_ahb run sweeps hresetn
over the six hclk cycles after a command load at 18 phases, and inside a
quiet time. It checks outcomes only (a clear and a FLUSH whole or lost,
QUIET 255 or 1024) and passes on both RTLs. The crossing check passes with
the new waiver reason (F14, G6).

Test in the register unit bench
-------------------------------

This record first held that no zero-delay test could fail on release 2.2's
handshake, because a zero-delay bench always captures a whole word. The
defect, however, is a take of the word within the crossing bound after it
changed, and a zero-delay simulation shows that timing. The register unit
bench (tests/cases/periph/regs_tb.sv) now checks it on iecc_regs alone,
since release 2.3.2:

- command_take, a monitor over the whole bench, records every change of the
  command word. At every ctl_clk rising edge at which take is 1 outside
  ctl_rst it fails if the word changed less than the crossing bound of the
  functional constraints before, or if take is unknown. The bound, 1.0 ns at
  the base grade and 0.9 ns at LPDDR5X-8533, comes from
  constraints/iecc_grade.sdc as +crossing_bound_ns; without it the bench
  fails.
- command_take_sweep writes QUIET 0x00FF, CTRL with FLUSH and ERR_STATUS
  0xF, as one pipelined burst or one hclk cycle apart, holds hresetn low for
  three hclk cycles 0 to 20 cycles after the data phase of the last write,
  and moves the ctl_clk phase in 61 ps steps over a whole period, at the
  FUNC_LO and then the FUNC_HI period of the grade. A case without a take
  fails.

The following table gives the sweep's failing cases and the least age of a
take, from make unit-benches-grades (release 2.3's iecc_regs) and make
unit-benches-case (release 2.2's, tests/cases/periph/iecc_regs_release_2_2.sv)
on commit ff29d59. Verilator gave the same figures, with its limit of one
$error raised for release 2.2.

=========  =======  ==============  ==============  ================  =============
RTL        grade    FUNC_LO cases   FUNC_HI cases   least age, LO/HI  misses, bench
=========  =======  ==============  ==============  ================  =============
2.3        7500     0 of 1,470      0 of 756        4.297 / 2.134 ns  0
2.3        8533     0 of 1,302      0 of 672        3.754 / 1.880 ns  0
2.2        7500     87 of 1,470     0 of 756        0.027 / 2.135 ns  118
2.2        8533     64 of 1,302     0 of 672        0.034 / 1.881 ns  83
=========  =======  ==============  ==============  ================  =============

On release 2.2 the misses over the whole bench include takes inside the
QUIET reload sweep, down to 0.014 ns at LPDDR5X-8533. A take that the sweep
failed at the base grade:

.. code-block:: text

   command_take: take at 151793.779 ns, 0.029 ns after the command word changed, bound 1.000 ns; takes quiet 0400 flush 0 clear 0, word before quiet 00ff flush 1 clear f

make unit-benches-case, which CI runs, passes only if the bench fails on
release 2.2's iecc_regs at both grades on this check alone. With a scratch
copy of release 2.3's iecc_regs in its place the case failed, as it must, and
a scratch run with a bound of 2.2 ns, above the least age, failed release
2.3's iecc_regs in 181 FUNC_HI cases. The check reads the RTL signals
command_q and take of iecc_regs and has no wire delays; sign-off's
crossing check bounds those. The status word from ctl_clk to hclk has no such
check.

SLVT share of the layout
========================

make own-checks, which make signoff runs, now counts the thresholds of the
routed netlist. On the layout of release 2.2, rebuilt here byte for byte
(final DEF sha256 8839caa7), it gives 3.88% SLVT, against the 3.82% taken by
hand before, with 1,408 SLVT cells of 36,315. On L33 it gives 3.51%, with
1,500 of 42,750.

Layout L33
==========

L33 is the layout of the mended RTL, synthesized and laid out by the
unchanged flow at LPDDR5X-8533 (final DEF sha256 5c320b8d). F14 and G6 ran
every sign-off check but clocks, drc, lvs, coverage and mutants on it with
--record, and passed all 24 checks run. Release 2.2's figures (F13, G5) are
given beside them in the following table.

===================================  ======================  ======================
Figure                               2.2 (L32)               2.3 (L33)
===================================  ======================  ======================
synthesized cells                    30,146                  35,221
registers                            8,081                   9,257
placed cells                         36,315                  42,750
cell area (um2)                      5,762.6                 6,675.4
utilization                          50.5%                   55.2%
FUNC_HI setup at SS, base / 8533     +173.3 / +63.8 ps       +168.8 / +64.3 ps
FUNC_LO setup at SS, base / 8533     +410.8 / +310.8 ps      +409.1 / +309.1 ps
SCAN_SHIFT setup at SS               +644.1 / +514.9 ps      +641.3 / +512.1 ps
hold at FF, every mode               +14.4 ps                +14.2 ps
hold buffers (K13, K17)              2,288                   2,854
power, workload run, base / 8533     38.87 / 44.02 mW        48.13 / 54.60 mW
power, 2.2's workload (K18)          38.87 / 44.02 mW        40.99 / 46.49 mW
IR drop at TT, base / 8533           0.68 / 0.77%            0.86 / 0.97%
===================================  ======================  ======================

Two targets that release 2.2 kept are missed. The hold buffers rose from
2,288 to 2,854, almost all on port paths (2,023, against 1,338): 903 on
us_req_data against 439, and 766 on ds_rsp_data against 595. The register
clock arrivals at the ports are unchanged (mean 321.1 ps at SS in FUNC_HI),
and the repair chose more of the smallest delay cell (1,841 HB1 against
1,304), but the cause was not found. The power rose because the workload run
now holds 1,568 beats of back-to-back writes, which keep the macros busy, and
because the block has 1,176 more registers and 12% more placed cells. Run
K18 timed the power check of the new layout on the bench of release 2.2, so
on the old workload: 40.99 and 46.49 mW, above release 2.1's 38.97 and 44.13
mW. Outside the macros that run gives 7.34 and 8.33 mW, against 6.53 and
7.40 mW on L32.

Checks of this record
=====================

make model ran the Murphi models on the committed files: no error in
2,189,576 states of the message model (58 s) and 894,755 of the scheduler's
cycle model (124 s) on four threads, and each of the 14 faulted copies of
make model-faults failed, among them the new FIX_WRITE_WAITS_READ. The unit
benches pass at both grades (make unit-benches-grades); the register bench
now waits for the clear's round trip before its next error, which it sent
six hclk cycles after the clear before and lost at LPDDR5X-8533. The
equivalence check of the placed netlist against the RTL passes (make
equiv-place), and so does the early run on the placed database.

K19 compared L33's 18 Liberty views with flat timing. FUNC_HI and FUNC_LO at
FF pass at both grades, and the other 14 fail, with the hold of
ds_rsp_data[27] in FUNC_HI at SS 0.44 ps optimistic and the setup of
us_req_data[105] in SCAN_SHIFT at SS 0.54 ps, against 0.50 and 0.63 ps on
L32's views (K15). The Integration Notes give the margins.

Not looked into: the cause of the rise of port hold buffers beyond the
counts above, and the bound of 32 hclk cycles in which QUIET returns to its
reset value after hresetn, which now waits for a handshake under way and was
not measured.

Release run
===========

R7 ran `make signoff SIGNOFF_FLAGS=--release` in a clean clone of commit
a4e0d74 in 72 minutes, while nothing else but short scratch runs used the
machine. It built L33 again byte for byte (final DEF sha256 5c320b8d), and
the rebuilt views equalled the committed ones, 25 of 25 at each grade. Its
last lines were:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS iecc: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS iecc_8533: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check had no locked copy beside the clone; `signoff lock` passes
in the repository. The mutant check caught 28 of 30 and 16 of 20 at each
grade, and coverage was 99.5% of lines and 98.7% of branches at the base
grade and 99.7% and 99.2% at LPDDR5X-8533. The release commit d389692 adds to
a4e0d74 only the register unit bench's wait, which sign-off does not read.

Release 2.3.2
=============

Release 2.3.2 is commit ff29d59 (tag release-2.3.2). It adds to release
2.3.1 the register unit bench's command word check (section Test in the
register unit bench), its case on release 2.2's iecc_regs, and the
crossing bound that the unit benches now receive; the RTL, constraints,
flow and views are release 2.3.1's. .ci/run passed on a clean clone of
ff29d59 with an empty HOME in 552 s.

R9 ran `make signoff SIGNOFF_FLAGS=--release` in a clean clone of ff29d59
in 62 minutes. It built layout L34 again byte for byte (final DEF sha256
f7579c93), the rebuilt views equalled the committed ones, 25 of 25 at each
grade, and its figures equal those of F15 and G7. Its last lines were:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS iecc: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS iecc_8533: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check had no locked copy beside the clone.

