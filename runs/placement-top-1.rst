========================
First placement, pic_top
========================

The top was placed with a partition abstract and timing view written from the
partition's placed database of 01:16 (ideal clocks), so the figures below must
be taken again with the routed partition's views.

Regions were tried one group at a time, because synthesis keeps names only on
registers and a region closes itself to every cell that is not a member. Each
region takes its registers by name and the unnamed logic whose loads all lie
in it, sized for a density of 0.6.

========================================  ===========  ========
regions                                   WNS (ps)     TNS (ps)
========================================  ===========  ========
none                                      -6.8         -19.4
dispatch, walker, AHB-Lite and crossings  +12.1        0
and the allocator slices                  -13.5        -56.9
and the scan outputs moved east (kept)    -5.8         -8.0
and the beat slices as well               -43 to -118  
========================================  ===========  ========

The beat slices are left free. Fenced under their partitions they crowd the
east end, where the queue and the AXI master sit, and the arbiter's paths
fail by up to 118 ps. They now settle between x = 160 and 256 um, west of
their partitions for lanes 4 to 7.

The kept run: 540.648 x 270.270 um, 65,797 cells of which 23,822 are scan
flip-flops, 69.7% of the core including macros, global route overflow 0
after 10 rounds, 9 scan chains. The worst paths start at the partition's
word outputs, whose arcs in the placement-time view carry 360 to 860 ps of
clock to output.
