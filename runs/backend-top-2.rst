=============================
Top power grid and congestion
=============================

The top's grid above M6 and the sensor's routing blockage were changed on
the routed layout of backend-top-1 v7, judged by the sign-off command's ir
check and at global route.

Power grid
==========

The old grid had one 3.2 um M9 strap a net under each bump column, which
also broke the deck's 2 um maximum width on M9. Each bump column now has a
group of eight 1.6 um M9 straps of its own net, 1.0 um apart, made in one
stripe call (with a call a strap, straps at minimum spacing from another
call's were dropped without a message). M8 is 1.6 um on a 5.2 um pitch and
M7 0.288 um on 5.4 um. Each pad feeds every strap of its net that lies under
it, at ten points over the pad's height.

==========================  =====================  ==========
grid                        VDD drop               VSS drop
==========================  =====================  ==========
one 3.2 um M9 strap (v7)    15.3%                  19.3%
eight 1.6 um M9 straps      4.23% (26.7 mV)        5.67%
==========================  =====================  ==========

Wider M8 and M9, four times the M7 metal and an extra bump row each moved
the worst point by at most 1.6 mV. The worst points are inside the
partitions, which draw 776 of the 885 mW in the analysis, and band cells are
within 2.4%. The VSS drop follows the number of bump columns over each
partition (two columns 29.6 to 35.7 mV, three 25.4 mV), which points at the
sideways spread on M8, the only horizontal top layer over the partitions. The
check feeds each partition's current at one node at the centre of its pins,
which may account for part of the drop. The 2% limit is still missed.

Congestion
==========

M1 to M4 are now blocked over the sensor macro only. The 4 um ring stays
closed to cells, as the specification asks, but open to wires.

=================================  ====================  ==============
run                                overflow (tracks)     router markers
=================================  ====================  ==============
before the changes                 122 on 111 edges      613
new grid, blockage on the macro    57 on 55 edges        444
and beat slices fenced             120 on 119 edges      stopped
and placement density 0.62         81 on 81 edges        stopped
=================================  ====================  ==============

The cluster beside the sensor went from 222 markers to 11. The rest sit at
x 150 to 175 and 225 to 250 um, y 40 to 60 um, where the unfenced beat slices
of lanes 4 to 7 are placed. Eight 296-bit beats (valid, block address,
strobes and data) meet in one multiplexer ahead of the queue's push
register, and fencing the slices raised the routing demand from 2.07 to 2.25
million because every bus still runs to that point. The fix is in the RTL: a
two-level arbiter with a register stage in each half of the band would about
halve the wires crossing the middle.

The route stage still ends with an extraction error on the remaining shorts,
repair at global route adds about 11,300 buffers (9,500 for edge rate on nets
into or over the partitions, which no limit asks for), and sign-off timing,
DRC and the GDS were not run on these changes.
