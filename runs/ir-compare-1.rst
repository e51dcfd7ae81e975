=====================
IR comparison, run 1
=====================

The project's own static IR solve of the top stands in for sign-off's IR
item at the specification's power, which sign-off cannot be given. It may
stand in only while it agrees with sign-off's solve of the same layout at the
same powers: worst drop of each rail within 10% of sign-off's, and at the
same place. This run compared the two, found the cause of their difference
and moved the own solve to OpenROAD's solver. The runs used today's working
files, not yet committed, on layouts built from them in a scratch build with
the partition of signoff-part-9 run 10. The base layout has the grid of
signoff-top-3 on today's top netlist. Sign-off ran ``--only power,ir`` on it
under today's locked limits (885.98 mW, with each partition at the 194.9 mW
of its own run).

Cause
=====

Before the fix, the own solve was the router's ``analyze_power_grid`` on the
router's database. Given sign-off's instance powers of signoff-top-3, it read
12.0 mV (VDD) and 13.6 mV (VSS) where sign-off read 26.7 and 26.9 mV. The
own solve also set its own M8 and M9 sheet resistance (0.338 and 0.356 ohm a
square, from the extraction rules) where sign-off uses 0.401. Setting 0.401
in the router's solve moved it only to 13.2 and 14.5 mV, so the sheet
resistance is not the difference that matters.

The difference is where a partition's current is drawn. Sign-off draws it at
the pin nodes nearest the partition's centre line, and the router's solver
spreads it over every pin node of the partition, contrary to what the grid
script had assumed. The V6 currents over u_part0 (x from 17.3 to 139.8 um)
at signoff-top-3's powers show it, summed over 20 um bands of x:

=================  ====================  ==================
band of x (um)     sign-off's solve (A)  router's solve (A)
=================  ====================  ==================
17 to 37           0.0013                0.0559
37 to 57           0.0006                0.0474
57 to 77           0.0488                0.0473
77 to 97           0.2577                0.0545
97 to 117          0.0013                0.0513
117 to 137         0.0017                0.0461
=================  ====================  ==================

Both carry 0.31 A in all. The router's help lists no option for this, so the
own solve now runs OpenROAD's ``analyze_power_grid`` on the final DEF, which
draws a partition's current as sign-off does. Three further changes were
needed on the way:

- No Liberty is read. With the slow Liberty loaded, the solver added its own
  estimate of each cell's power to the powers given and read 139 mV (22.0%)
  on the band's registers, where sign-off read 0.3 mV. Layer and via
  resistances are therefore read from the platform's setRC.tcl as text.
- M8 and M9 take sign-off's 0.401 ohm a square, so that the two solves
  differ only in power.
- The feed squares become the net's only pin, and the grid's own M9 pins
  become plain wiring, because the solver feeds a net at its pins.

The comparison target ``check-ir-compare-pic_top`` runs the own solve with
the sign-off run's powers (``ir-compare-pic_top``) and compares the two with
``scripts/ir_grid.py compare``. ``check-faults-ir-compare`` feeds the
comparison a worst point 266 um away and a drop 86% low, which both fail,
and a close pair, which passes. ``check-faults-ir-grid`` ran the new solve on
grid 2 (below) and failed as expected on both of its inputs: VDD fed at one
bump read ``VDD 740.160 mV 117.486% ... FAIL``, and VDD points moved off
their straps stopped with ``ERROR ... VDD feed points off the M9 straps``.

Results
=======

==================================  ==============  ==============  ====================================
solve, base layout, 885.98 mW       VDD             VSS             worst points (VDD, VSS)
==================================  ==============  ==============  ====================================
sign-off                            26.676 mV       26.876 mV       u_part2 (344.628, 177.477),
                                    4.234%          4.266%          u_part3 (477.684, 177.093)
router's solver, before             12.043 mV       11.528 mV       u_part3 (477.684, 177.477),
                                    -54.9%          -57.1%          tile-state macro of lane 0 (21.5, 63.312)
OpenROAD, after                     26.667 mV       26.867 mV       u_part2 (344.628, 177.477),
                                    -0.03%          -0.03%          u_part3 (477.684, 177.093)
==================================  ==============  ==============  ====================================

From the comparison's output after the fix::

  VDD   own  26.667 mV at u_part2 (344.628, 177.477)  sign-off  26.676 mV at u_part2 (344.628, 177.477)  -0.0%  0.0 um  PASS
  VSS   own  26.867 mV at u_part3 (477.684, 177.093)  sign-off  26.876 mV at u_part3 (477.684, 177.093)  -0.0%  0.0 um  PASS
  own solve against sign-off: 0 failed

New grid
========

The same comparison ran on two layouts with the new top grid (specification,
Power): bump columns about each partition's centre line, rows 25 um apart
over the partitions, and the partition's own wide M7 straps with full V6
arrays. Grid 1 had the M7 pairs on 2.7 um with a VDD strap on the centre line
and the VSS straps 1.34 um off it. Grid 2 has them alternating every
0.675 um, symmetric about the line. Both routed with no violation. Sign-off
ran ``--only power,ir`` on each, and the comparison used each run's powers.

==================================  ==============  ==============  ====================================
solve                               VDD             VSS             worst points (VDD, VSS)
==================================  ==============  ==============  ====================================
grid 1, sign-off, 884.54 mW         13.646 mV       19.608 mV       u_part2 (344.628, 177.477),
                                    2.166%          3.112%          u_part2 (344.628, 177.093)
grid 1, own solve                   13.642 mV       19.597 mV       same points
                                    -0.03%          -0.06%
grid 2, sign-off, 884.42 mW         14.099 mV       14.474 mV       u_part2 (344.628, 177.477),
                                    2.238%          2.298%          u_part3 (477.684, 177.093)
grid 2, own solve                   14.093 mV       14.468 mV       same points
                                    -0.04%          -0.04%
==================================  ==============  ==============  ====================================

Sign-off's lines for grid 2::

  fail drop/VDD: 2.2379 % (at most 2), 14.1 mV at u_part2 (344.628, 177.477)
  fail drop/VSS: 2.2975 % (at most 2), 14.5 mV at u_part3 (477.684, 177.093)

At the specification's power (312.4 mW), ``check-ir-grid-pic_top`` on grid 2
read::

  VDD      6.639 mV  1.054%  at clk_chain15571/VDD (442.206, 81.81)  ...  PASS
  VSS      6.846 mV  1.087%  at clk_chain16335/VSS (323.406, 82.08)  ...  PASS
  top grid ir drop: 0 failed

The sensor check on the same solve read 0.122% (VDD) and 0.293% (VSS), and
the check over both levels, with the partition's own drop of its sign-off run,
read 1.591% and 1.634%. The base layout read 1.353% and 1.366% there, with
the worst points at u_part2 and u_part3.

The generator reported 740 places at the partitions' north and south ends
where an M8 strap overlaps the end of a partition M7 strap too little for a
via (PDN-0110), and widened the V6 pitch across the core grid's 0.288 um M7
straps to 0.322 um. Neither touches the path into the partitions' M6 straps.

Not checked
===========

- The comparison covers the worst point of each rail only. The voltage at
  other pins and the segment currents were compared by hand for u_part0 at
  signoff-top-3's powers, and for nothing else.
- The OpenROAD solve with the extraction rules' M8 and M9 values was not run,
  so the share of the remaining difference due to them on this solver is
  unknown.
- The DRC deck was not run on either new grid, so the 4 x 7 V6 arrays at a
  78 nm pitch and the 14 x 14 V8 arrays at 114 nm are checked by the router's
  rules only. Timing of the new layouts was not compared with the base.
- Sign-off's partition figure of 194.9 mW comes from the partition's own run
  made before the lock stopped adding macro_mw. Its power table sums to
  164.9 mW, which a new partition run under the current lock would give. No
  top run at that figure was made.
- The own solve fails with the solver's PSM-0079 when VSS is solved without
  VDD, so the two rails must be solved together.
- The own solve reads the feed points that sign-off reads. A fault in the
  bump table would be common to both and is caught only by the feed-point
  checks of ``check-faults-ir-grid``.
