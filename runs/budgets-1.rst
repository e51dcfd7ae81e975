=======================================================
Budgets 1: partition budgets from the routed top, twice
=======================================================

The partition's port constraints came from the placed top of commit
395ff06. The budget script (flow/handoff/budgets.tcl, ``make
handoff-budgets``) was run on the routed top of a clean build of commit
59fca7c, whose layout is the one of runs/backend-top-6, run C, and of commit
6d9811d, which changed no input of the layout.

.. code-block:: text

   port         direction   u_part0   u_part1   u_part2   u_part3     worst  budget present
   rst_n        input         499.5     324.0     510.4     484.3     510.4     560     510
   entry_valid  input         339.5     229.8     327.3     276.7     339.5     380     290
   entry_kind   input         324.5     278.9     276.1     295.6     324.5     370     300
   word_ready   input         305.9     214.0     279.5     273.0     305.9     350     280
   hold_req     output        419.9     146.6     253.5     439.3     439.3     480     380
   port groups whose routed figure is over the partition's constraint: 7

Five functional groups and the two scan groups had a routed figure above the
partition's constraint. Each functional group's constraint was set to the
larger of its new budget and its earlier cut, in constraints/pic_part_common.sdc
and in the partition's sign-off configuration (commit 04b52ad). The scan
ports keep 250 ps in functional mode, where they carry no data.

Router fault on the new partition
=================================

The partition laid out with the new constraints left three violations after
detailed routing, all at one register file pin, and extraction then refused
the layout:

.. code-block:: text

   violation type: Short
           srcs: net:VSS net:net2112
           bbox = (100.3440, 23.5200) - (100.3800, 23.5440) on Layer M4
   [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

The pin (``wdata_in[35]`` of ``g_lane[1].u_lane.g_bank[0].g_macro[4]``)
is a 24 nm square at the macro's west edge, 24 nm from the end of one of the
macro's own VSS stripes on M4. Its driver is 93 um away, the route came down
onto it from M5, and the via's M4 metal reached the stripe. A second call on
the same wires kept the violations, and so did one with only the net's wires
torn up (15 nets with their neighbours, same result). With the pin covered on
M5 for the second call as well, the router reached it on M4 from the west and
the call ended with 0 violations. The stage scripts now do this on every
further call (commit 698c725), and the partition takes two calls.

The build also showed that the shared load script, which holds the
detailed-route procedure, was an input of the floorplan stage alone, so the
route stage was not redone after it changed, and that a stage failing after
its checkpoint left the checkpoint in place as if finished. Both were mended
in the same commit.

Result
======

Both levels were laid out again at commit 04b52ad (the same layouts as the
clean build of that commit, whose sign-off is recorded apart).

==========================  =====================  =====================
figure                      before (run C)         after (04b52ad)
==========================  =====================  =====================
partition setup SS          +60.3 ps (sign-off)    +48.3 ps (sign-off)
partition hold              +6.6 ps FF (sign-off)  +7.1 ps (sign-off)
top setup SS, router        +26.5 ps (sign-off)    +38.8 ps (router)
top hold FF, router         +7.6 ps (sign-off)     +10.0 ps (router)
groups over the constraint  5 functional, 2 scan   0 functional, 2 scan
partition mean insertion    226.3 ps               232.0 ps
partition skew              22.4 ps                30.3 ps
==========================  =====================  =====================

On the new top, five groups would take a budget above the new constraint
with the full 40 ps of margin (stall keeps 1.1 ps, hold_req 3.2 ps,
entry_index 22.2 ps, word_bin 36.9 ps, word_last 38.5 ps). They were not
tightened again. The table of the specification (Partition budgets) holds the
new figures.
