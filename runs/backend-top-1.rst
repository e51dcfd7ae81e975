===========================
Top back end, first routing
===========================

The top was taken from floorplan to a routed layout and a GDS seven times
(v1 to v7) with the flow of commit 2a6befb, on 4 threads, about 19 minutes
from floorplan to detailed route. It does not meet sign-off.

Clock
=====

core_clk enters at the southwest corner. The root buffer sits at the pin,
the trunk runs north and then east along the band's top row, and a symmetric
H reaches the four partitions' clock pins. The trunk nets have a
double-width, double-spacing rule. Each quarter has a tap for the top's
registers and an earlier tap for the 226 clock gates. The register files and
the sensor are taken off the clock net before the tree and each gets a
buffer beside its pin. The top's registers are padded up to the partition's
own insertion from its timing view (183.5 ps at SS).

===================================  ==============  ==========
figure                               value           budget
===================================  ==============  ==========
trunk to partition clock pins        264.7-270.5 ps  300 ps
spread between partition pins        5.8 ps          30 ps
mean insertion at sign-off, SS       478.5 ps        650 ps
skew among the top's own registers   167 ps          120 ps
===================================  ==============  ==========

The late tail of the top's registers is behind clock gates (429 to 596 ps at
SS), and 1,238 buffers went into the padding.

Runs
====

- v2: the detailed router stopped with 1,932 memory pins off-track. The
  floorplan now puts memory pins on M4 tracks and midway between M5 tracks,
  as in the partition.
- v3 to v5: memory clock buffers landed inside other macros or 30 um from
  their pins. They are now placed on the nearest row spot and join the
  region they land in.
- v6, placement density 0.62: 1,352 router markers.
- v7, placement density 0.5: 2,784 markers, 1,758 of them at x 225 to 250 um,
  y 50 to 60 um. A second routing pass went to 3,130.

=====================  ================  ==============
stage (v7)             SS setup WNS/TNS  hold
=====================  ================  ==============
place                  -40.9 / -151 ps
clock tree             -64.7 / -129 ps   SS +5.1 ps
hold at FF (9,030)     SS -143.8 ps      FF -30.8 to +7.6 ps
global route, repair   -80.6 ps          SS +17.1 ps
sign-off subsets       -71.5 ps          FF -5.9 ps
=====================  ================  ==============

Sign-off subsets on v7
======================

==========================  =======  ==================================================
check                       verdict  figure
==========================  =======  ==================================================
crossings                   pass     11 of 11 (on the placed netlist)
clocks                      pass     16 of 16, port skew 37.9 ps, clock slew 44.8 ps
routing                     fail     3,411 markers, 360 shorts, 0 opens
slack                       fail     setup -71.5 ps at SS, hold -5.9 ps at FF
electrical                  fail     scan_en has no buffer tree (681 ps), 103 ports
                                     without a port buffer
ir                          fail     VDD 15.3%, VSS 19.3% against 2%
==========================  =======  ==================================================

Causes and next steps
=====================

The markers sit where beat slices 4 to 7, the chunk pointer and the beat
arbiter converge, beside the sensor, which blocks M1 to M4 over itself and
its ring. That area carries the eight slices' 295-bit beats into one
arbiter. The shorts keep extraction from running, so the ECO stage could not
run and the GDS comes from the routed database.

The drop comes from one 3.2 um M9 strap per net every 50 um, too thin a feed
for the partitions' current. The scan-enable tree and the port buffers are
not yet in the top's flow. The setup misses are the scan outputs in
functional mode (chains leaving u_part3 for pins in the west half) and 52
register endpoints, worst -55.9 ps.
