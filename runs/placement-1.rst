=========================
First placement, pic_part
=========================

The partition netlist of 01:16 (40,841 cells, before ``pic_lane_near`` was
added) was taken through floorplan, power grid, scan swap, global placement,
scan stitching by location and placement with repair, on 4 threads in 40 to
55 s a run.

=====================  ===============================================
item                   result
=====================  ===============================================
outline                116.856 x 175.284 um, height 1.5000 times width
macros                 lane 0 mirrored on the west edge, lane 1 on the
                       east edge, 1.08 um between macros in a column
scan                   9,861 flip-flops in 8 chains of 1,232 or 1,233
utilization            64.3% (cells, taps and macros)
placement overflow     0.0995
WNS, TNS at SS         +50.49 ps, 0 ps
global route estimate  0 overflow after two extra passes
=====================  ===============================================

The worst path runs from ``g_lane[0].u_lane.match_repeat`` to
``pack_window[321]``. The outline is sized from the netlist at 62%, but taps
and tie cells (about one point) and repair buffers are added after, so the
placed figure is 64.3%. The floorplan checker allows 2.5 points; the outline
rule must take taps and ties into account to land on 62%.

One shared tie cell needed 1,320 buffers behind it; ties are now placed one
per load (1,330 ties).
