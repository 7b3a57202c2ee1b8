==============================================
Macro Pin Access
==============================================

.. sectnum::
   :suffix: .

Cause
=====

The first detailed route of the trial netlist with the block's ports and 15
macros (run T2, not the design) ended with 1,711 router markers, about 1,400
of them M4 spacing and end-of-line markers at the macro pin edges. Each macro
pin is a 0.024 x 0.024 um square on M4 at the edge of the macro, and the
macro's own VDD and VSS rails on M4 start 0.048 um from that edge. Where a pin
lay on an M5 track, the router dropped a V4 via straight onto it, and the end
of the M4 wire broke spacing and end-of-line rules against the rails. The
router report of T2 shows the pattern::

   violation type: Corner Spacing
           srcs: net:_07994_ net:VDD
           bbox = (171.0000, 2.5200) - (171.0130, 2.5440) on Layer M4
   violation type: Lef58EolKeepOut
           srcs: net:net3746 net:net3748
           bbox = (32.6400, 32.1710) - (32.6400, 32.1970) on Layer M5

Wider channels between the macros (T3, 8.1 um instead of 5.4 um) left 1,291
markers, and the faulty macros moved with their x position, so the channel
width was not the cause.

Fix
===

The macro placement puts each pin edge so that the pins sit midway between
two M5 tracks (T4). The router then reaches every pin from the channel side,
and 25 markers were left. Eighteen of these were M1 to M3 obstruction spacing
between back-to-back macros, which stood 8 nm apart, so the pairs were given
a gap of 0.050 um (T5). Both rules are in flow/macros.tcl and have been part of the flow since its
first commit (7971d9c). The runs are compared in the following table.

====== ===================================== ============ ======================================
Run    Macro x rule                          Markers      Remaining cause
====== ===================================== ============ ======================================
T2     5.4 um channels, x as it falls        1,711        vias on pins that sit on an M5 track
T3     8.1 um channels                       1,291        the same
T4     pin edges midway between M5 tracks    25           8 nm gap between back-to-back macros
T5     T4 and a 0.050 um back-to-back gap    8            end-of-line at macro clock pins, one
                                                          M2 spacing at a macro edge
====== ===================================== ============ ======================================

Not checked
===========

The rule was found on the trial netlist and left 8 markers there. On the full
netlist the route still ended with 14 markers at the merge-buffer macros (L1)
and 35 at six macro edges (L3). Their cause was the cells in the pin channels
and is described in the record of the closure routing.
