=========================================
Top layout with buffered ports, run 3
=========================================

The top was rebuilt on the new RTL (two-level beat arbitration) and on the
partition of sign-off run 6, through placement, the new port buffer stage,
the clock trunk, hold repair and routing. Synthesis gave 56,061 cells with
24,555 registers and an estimated miss of 6 ps on the scan output path of
``u_part3``.

Placement and clock tree
========================

The first placement failed with GPL-0301 at 114% in ``arbiter_west``,
because the tile-state macros' halos took part of the region's rows. The
region is now sized with the blocked area counted, as the column regions
are. The port stage buffered 541 ports and built the scan enable's tree
(24,781 loads, 1,089 buffers, worst slew 238.4 ps against the 250 ps bound).

The clock trunk moved 37 clock gates to earlier taps and shifted 232 trees
with 99 buffers, then padded 1,631 leaf nets with 1,304 buffers.

.. code-block:: text

   clock trunk: partition insertion 217.36 ps from its timing view
   clock trunk: partition pins at 267.8 267.4 267.8 267.5 ps, spread 0.4 ps, their registers at about 485.0 ps
   clock trunk: all top registers (24305) from 470.9 to 535.7 ps, spread 64.9 ps, target 485.0 ps

Routing
=======

Global routing left 134 gcell edges over capacity by 148 tracks, between
x = 125 and 150 um and y = 41 to 81 um. That is the ``arbiter_west`` region
and the channel under the first two partitions, where the beats of lanes 0
to 3 now meet. Detailed routing ended with 1,263 violations (593 end-of-line
keep-out, 269 end-of-line spacing, 126 shorts, 106 dead ends, 85 cut
spacing), and extraction stopped on 238 shorts (RCX-0577), so the routing
stage failed and no ECO, GDS or sign-off run followed.

==================  ==========  ===========
figure              placement   route
==================  ==========  ===========
setup WNS, SS       -48.4 ps    -69.3 ps
setup TNS, SS       -112.7 ps   -86.5 ps
hold WNS            -           +17.5 ps
overflow            -           148 tracks
router violations   -           1,263
design area         -           111,357 um2
==================  ==========  ===========

The next run should give the arbiter regions more room or drop them, so
that the congestion at the first channel clears before detailed routing.
The flat timing, clock-tree, IR and scan checks were not run on this top,
since it has no routed database.
