==================================================
Hold Recovery and Power on a Fixed Workload
==================================================

.. sectnum::
   :suffix: .

Port hold paths of L33
======================

Release 2.3's layout L33 holds 2,854 hold buffers against 2,288 on release
2.2's L32, 2,023 of them on port paths (run K17). Run K20 timed the hold
paths of the port inputs on both final databases with the flow's final
report script, and counted the cells between each input port and its
register.

On L33 the input paths keep far more hold than the timing ECO's margin of
14 ps. For us_req_data[101] into u_req_in/in_data_q[101], K20 gave the
following slacks at FF, with four delay cells (HB3, HB2 and two HB1) that
add 75.4 ps to the path.

==========  ===========  ===========
Mode        L32          L33
==========  ===========  ===========
FUNC_HI     +30.4 ps     +43.6 ps
FUNC_LO     n/r          +43.5 ps
SCAN_SHIFT  n/r          +34.6 ps
==========  ===========  ===========

Hold is repaired at the tree stage on the placement estimate, at global
routing on the global routes and in the timing ECO on the extraction. On L33
the tree stage read in_data_q[3] 43.0 ps short and inserted 1,744 hold
buffers, the global-route stage added 1,103 to ends that it read under the
10 ps margin, and the ECO 64. Each stage adds its delay to what the stage
before put in, and none takes delay out where a later reading of the wires
shows more hold than the margin. The 256 bits of us_req_data carried the
numbers of hold buffers given in the following table (K20).

======================  ======  ======  ======  ======  ======
Hold buffers on a bit   1       2       3       4       total
======================  ======  ======  ======  ======  ======
L32                     75      179     2       0       439
L33                     0       2       117     137     903
L34                     3       69      184     0       693
======================  ======  ======  ======  ======  ======

The register clock arrivals at the ports are the same on L32 and L33 (mean
321.1 and 319.4 ps at SS in FUNC_HI), and the constraints did not change. Why
L33's repair needed more delay on these paths than L32's was not found. On
both layouts the longest hop of most bits lies between the input buffer and
the first cell after it (254 of 256 bits on L32, 178 on L33).

Recovery in the timing ECO
==========================

Before its setup pass, the timing ECO now takes out each hold buffer that
the extraction does not need. A buffer comes out where, in each of the six
scenes, the worst hold check through its output keeps the ECO's margin of
14 ps and a guard of 3 ps without the buffer's delay on that path. A removal
is charged to every hold buffer before and after it on the same paths,
through buffers and inverters, so that their own test counts it. The
buffers with the least delay go first, so that the count falls most. The
hold buffers of the worst FUNC_HI paths, which the ECO takes out anyway, and
those on their paths stay out of the recovery. The ECO's hold repair then
mends every end that the merged nets take under the margin.

Layout L34
==========

L34 is L33's netlist laid out by the flow of commit 0c80208. Every stage up
to detailed routing gave L33's DEF again, byte for byte. In the timing ECO
527 of the 2,844 hold buffers came out (15,463 ps of delay), the hold repair
put 71 back in, and 2,353 remain. The final DEF has sha256 f7579c93, and a
scratch run of the same stages from L33's routed database gave the same
file. The hold buffers by class (runs K17 and K21, make hold-classes) are
given in the following table.

=====================================  ===========  ===========
Hold buffers                           L33          L34
=====================================  ===========  ===========
shift hop within one clock gate        3            3
shift hop between ungated flops        19           19
shift hop between clock gates          112          109
functional                             697          628
ports                                  2,023        1,594
total                                  2,854        2,353
=====================================  ===========  ===========

On us_req_data the count fell from 903 to 693, and on ds_rsp_data from 766
to 620. The sign-off figures of L34 come from runs F15 and G7, which ran
every check with --record, and are given beside those of L33 (F14, G6) in
the following table.

===================================  ======================  ======================
Figure                               2.3 (L33; F14, G6)      2.3.1 (L34; F15, G7)
===================================  ======================  ======================
placed cells                         42,750                  42,249
cell area (um2)                      6,675.4                 6,645.9
utilization (own floorplan check)    55.2%                   55.1%
FUNC_HI setup at SS, base / 8533     +168.8 / +64.3 ps       +169.5 / +64.4 ps
FUNC_LO setup at SS, base / 8533     +409.1 / +309.1 ps      +494.4 / +394.4 ps
SCAN_SHIFT setup at SS               +641.3 / +512.1 ps      +641.3 / +512.1 ps
hold at FF, every mode               +14.2 ps                +14.3 ps
hold buffers (K17, K21)              2,854                   2,353
power, workload run, base / 8533     48.13 / 54.60 mW        48.11 / 54.58 mW
power of the hold buffers            n/r                     0.21 / 0.23 mW
IR drop at TT, base / 8533           0.86 / 0.97%            0.86 / 0.97%
SLVT share (own check)               3.51%                   3.55%
===================================  ======================  ======================

FUNC_LO setup gains 85 ps at SS. Its worst path is the bounded crossing of
the register command word from u_regs/command_q into u_regs/cfg_quiet_q,
which carried six hold buffers on L33 and carries four on L34. The SLVT
share rises because the SLVT cells stay at 1,500 while the layout holds 501
cells fewer, most of them RVT delay cells. The power of the hold buffers
comes from make power-breakdown on F15 and G7.

Power on a fixed workload
=========================

The power check divides the workload's energy by its length. Release 2.3
added 1,568 beats of back-to-back writes to the workload run and takes
whole-granule writes at one beat per cycle where release 2.2 took 0.28, so
the same work ends sooner and the mean power rises even where the energy
falls. Run K22 ran the power check with release 2.2's bench on L32 and on
L34, so on one workload. Its figures are given in the following table.

===========================  ==============  ==============  ==============  ==============
Figure                       L32, base       L34, base       L32, 8533       L34, 8533
===========================  ==============  ==============  ==============  ==============
workload length              3,240.2 ns      2,807.4 ns      2,859.6 ns      2,465.6 ns
workload energy              125.95 nJ       115.02 nJ       125.88 nJ       114.58 nJ
mean power                   38.87 mW        40.97 mW        44.02 mW        46.47 mW
mean power in the macros     32.34 mW        33.65 mW        36.62 mW        38.16 mW
===========================  ==============  ==============  ==============  ==============

The same work takes 8.7% less energy at the base grade and 9.0% less at
LPDDR5X-8533, and ends 13.4% sooner. The energy falls because the macros'
fixed figures (21.90 and 25.05 mW), the clock and the leakage last a shorter
time, and the mean power rises by 5.4% and 5.6% because the same accesses
fall into that shorter time. Release 2.1 has release
2.2's RTL and bench, so its run is as long and takes 126.3 and 126.2 nJ
(38.97 and 44.13 mW). No layout of this RTL can bring the mean power on
that workload back to release 2.1's without taking 5% of the energy out, 11%
of all but the macros' fixed figures, which needs power work on the RTL,
such as holding back the merge buffer's writes (run record Power Recovery,
section Other levers). That work was not done. On the workload of release
2.3, whose writes keep the macros busy, the macros alone take more than
release 2.1's whole block.

Checks of this record
=====================

F15 and G7 were one `make signoff SIGNOFF_FLAGS=--record` on L34, which ran
the project's own checks at the base grade and every sign-off check of both
configurations. Each configuration ended SIGNOFF PASS with 29 checks passed;
the rebuilt views equalled the committed ones (25 of 25), equivalence of the
routed netlist passed, the mutant check caught 28 of 30 and 16 of 20 at each
grade, and coverage was 99.5% of lines and 98.7% of branches at the base
grade and 99.7% and 99.2% at LPDDR5X-8533. `make own-checks GRADE=8533`
passed on L34 as well: SLVT share 3.55%, utilization 55.1%, port registers
at a mean of 321.1 and 320.2 ps at SS with skew 19.8 ps, scan shift through
all 16 chains, the four-state check, and a shortest ctl_clk phase of 0.469
ns with no gate overlap.

The register unit bench now measures two bounds of the Interface
specification, section Reset of the hclk domain, at both rates of each
grade. QUIET in the ctl_clk domain is back at its reset value at most 14
hclk cycles after the release of hresetn at the base grade and 13 at
LPDDR5X-8533, over 1,024 cases a grade, and the status mirror shows the
ctl_clk values again after at most 12 and 11 hclk cycles, over 512 cases,
against 32 each. Scratch copies of the bench with the bound below the worst
case failed (12 and 11 cases for QUIET, 10 and 12 for the mirror), and a
scratch copy of iecc_regs whose hresetn does not clear the mirror failed all
512 mirror cases. The bench passes in the simulator and in Verilator.

K23 compared L34's 18 Liberty views with flat timing. FUNC_HI and FUNC_LO at
FF pass at both grades, and the other 14 fail, with the hold of
ds_rsp_data[56] in FUNC_HI at SS 0.44 ps optimistic and the setup of
us_req_data[105] in SCAN_SHIFT at SS 0.54 ps, as on L33's views (K19: 0.44
and 0.54 ps). make views-flat-check-case failed on its raised arc, as it
must. The Integration Notes give the margins.

Not run again: `make model` and `make model-faults`, since the RTL is
release 2.3's.

Release run
===========

R8 ran `make signoff SIGNOFF_FLAGS=--release` in a clean clone of commit
107e7e9 in 67 minutes; in its first 15 minutes the own checks at
LPDDR5X-8533 and K23 ran beside it. It built L34 again byte for byte (final DEF sha256 f7579c93), and
the rebuilt views equalled the committed ones, 25 of 25 at each grade. Its
last lines were:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS iecc: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS iecc_8533: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check had no locked copy beside the clone; `signoff lock` passes in
the repository. The mutant check caught 28 of 30 and 16 of 20 at each grade,
and coverage was 99.5% of lines and 98.7% of branches at the base grade and
99.7% and 99.2% at LPDDR5X-8533.
