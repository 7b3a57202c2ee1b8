==============================================
First Placement
==============================================

.. sectnum::
   :suffix: .

Trial netlist
=============

The floorplan was first run on a trial netlist with the block's ports and 15
macros (run T1). It was not the design. It had 30,719 cells and 7,991 flops,
and its constraints carried the FUNC_HI budgets. The flow derives the die
from the measured cell area, the area added by the scan-flop swap, a 12 %
allowance for repair and the macro area, at 53 % utilization and an aspect
ratio of 2.2:1 with the long edge north. The floorplan stage reported::

   floorplan: cells 4564.1 um2 (scan swap +581.8), macros 4073.0 um2
   floorplan: die 209.088 x 95.040 um, core 204.768 x 90.720 um, 336 rows
   floorplan: utilization now 46.5 %, planned 53.0 %
   macros: west group 66.4 um, centre gap 36.2 um, east group 102.2 um

Every stage up to detailed placement ran cleanly. Global placement reached
51 % utilization with the landing checks clean and a placement estimate of
-34 ps in FUNC_HI. Stitching made 15 chains of 509 to 510 flops on ctl_clk
and one of 326 on hclk. Detailed placement left the design legal at 51.5 %,
with a largest displacement of 9.9 um, and the floorplan check passed.

Decision
========

The run showed that a die sized from the cell area lands at the planned
utilization, so the floorplan keeps this derivation and no fixed die size.
The full netlist (run L1, 34,986 cells and 8,078 registers) gave a die of
214.436 x 97.470 um by the same derivation. The two runs are compared
in the following table.

================================ ================== ==================
Figure                           T1 (trial)         L1 (full netlist)
================================ ================== ==================
Cell area (um2)                  4,564              5,017
Scan swap (um2)                  582                589
Macro area (um2)                 4,073              4,073
Die (um)                         209.088 x 95.040   214.436 x 97.470
Core (um)                        204.768 x 90.720   210.114 x 93.150
Rows                             336                345
Planned utilization              53.0 %             52.9 %
Pins                             1,327              1,327
West group (um)                  66.4               66.5
Centre gap (um)                  36.2               40.7
East group (um)                  102.2              102.5
Utilization after place_global   51 %               51.0 %
Scan chains                      15 x 509-510,      15 x 526-527,
                                 1 x 326            1 x 148
================================ ================== ==================

Not checked
===========

The slack of T1 is a placement estimate on a netlist that is not the
design, and T1 went no further than detailed placement. The routed results
of these floorplans are given in the records of the macro pin access and the
closure routing.
