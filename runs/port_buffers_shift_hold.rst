==========================================
Port buffers and shift hold (trial)
==========================================

The release sign-off run (row F2) left 543 ports with no buffer next to the pin
and SCAN_SHIFT hold misses of -130 ps on 37 paths between the hclk and ctl_clk
trees, which both run from scan_clk in shift, and of -64 ps at the AHB outputs.
The flow repaired hold in FUNC_HI and FUNC_LO only.

The trial added, in its own build folder and on the release netlist:
``buffer_ports -inputs -outputs`` with BUFx2_ASAP7_75t_R before global
placement (622 input and 619 output buffers); ``insert_buffer`` on scan_en,
scan_mode, scan_in and scan_out after stitching, because stitching rewires
those ports; and, after the functional repairs of the clock-tree stage, the
SCAN_SHIFT constraints as a third mode with slow and fast scenes and
``repair_timing -hold`` alone (margin 5 ps). The shift repair fixed 55 ends at
-101 ps with 287 buffers and left the functional setup checks intact.

The sign-off checks slack, electrical and routing on that layout gave the
following figures.

========================  ===========================  ================================
Figure                    Release layout (run 10)      Trial
========================  ===========================  ================================
ports without a buffer    543                          1 (scan_clk)
FUNC_HI setup, SS         +47 ps                       +111 ps
SCAN_SHIFT hold, SS       -130 ps                      +7.3 ps
SCAN_SHIFT hold, FF       -94 ps                       -1.8 ps, 2 ends (scan_in[1] to SI)
shift output hold, SS     -64 ps                       +128 ps
router markers            14, no short                 21, 2 shorts
========================  ===========================  ================================

A second trial buffered scan_clk as well and raised the shift hold margin to
20 ps (2,096 hold buffers, 1.5% more area). It cleared the port check but broke
the slew limit at the scan_out gates (0.451 ns against 0.32 ns, 20 pins in each
mode), and one shift hold end stayed 0.5 ps short at FF.

Neither trial was kept, because both made routing worse at the merge-buffer pin
edges and the shorts would fail LVS. The next step is to repair shift hold
again after global routing, to size the scan_mode buffer for its load, and to
take both changes into a run that also moves the facing pin edges apart.
