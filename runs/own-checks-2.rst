=================
Own checks, run 2
=================

Each of the project's own checks now has a make target that feeds it bad
inputs and fails unless the check fails on every one of them with the expected
message. ``make check-faults`` runs them all. The targets ran on the working
files after commit 092fa1b, with the changes recorded here, against the routed
partition in ``build/pic_part`` (placed and final DEF, final netlist and
final database), which make found up to date with those files. No top layout
was read, and the top's layout faults are small generated inputs.

Fault inputs
============

==========================  =========================================  ==============================================  ======================
check                       bad input                                  reported                                        target
==========================  =========================================  ==============================================  ======================
flat timing                 generated two-level design that misses     ``func ss setup: worst slack -2504.8 ps,        check-faults-flat
                            setup across the partition boundary        TNS -3251.9 ps FAIL``
flat clock tree             the same design, one partition clocked     ``FAIL insertion delay, both levels:            check-faults-flat
                            late                                       1407.8 ps, limit 650``
flat timing                 parasitics with a renamed clock net, a     ``does not match the netlist``, ``1 loaded      check-faults-flat
                            net left out, or none, and a netlist cell  nets without parasitics``, ``ERROR missing
                            without a timing view                      input``, ``ERROR cells without a timing view``
IR, sensor and both levels  seven bad voltage files or netlists and    7 of 7 failed as in run 1, the good pair        check-faults-ir
                            one good pair                              passed
layout gate                 13 damaged databases, constraints, DRC     ``FAIL`` on each case's item, the listed        check-gate-faults
                            reports and pending rows                   marker ``pending``
scan shift, pic_part        generated partition whose second flop of   ``scan: chain 5: 29 of 64 bits wrong after 2    check-faults-scan
                            chain 5 has its scan enable tied low       cycles``
scan shift, pic_top         generated top whose chain 2 starts at a    ``scan: chain 2: 64 of 64 bits wrong after 9    check-faults-scan
                            flop behind a clock gate held off, with    cycles, first at bit 0 (got x)``
                            four clean partitions
Vt mix, pic_part            netlist with 3 of 4 cells SLVT             ``pic_part 4 3 0 1 75.00 ... FAIL``             check-faults-vt-mix
Vt mix, pic_part            netlist with a behavioural statement       ``ERROR ...: unparsed statement:                check-faults-vt-mix
                                                                       'always @(a) y = a'``
Vt mix, pic_top             the routed partition (14.21% SLVT) under   ``pic_top 4 3 0 1 75.00 ... FAIL``              check-faults-vt-mix
                            the SLVT-heavy netlist as top
Vt mix, pic_top             the routed partition under the             ``ERROR ...: unparsed statement``               check-faults-vt-mix
                            behavioural netlist as top
four-state, RTL             rtl/pic_top.sv with ``prim_ready`` from a  ``xprop: prim_ready unknown in 533 of 533       check-faults-xprop
                            toggle register without reset              samples``
four-state, netlist         generated two-level netlist whose          ``xprop: prim_ready unknown in 533 of 533       check-faults-xprop
                            partition drives ``prim_ready`` from a     samples``
                            flop without reset
placed floorplan, pic_part  placed DEF with ``hold_req`` moved to the  ``FAIL signal pins on their edges: 380 of 381   check-faults-floorplan
                            north edge                                 {hold_req (north M3)}``
final floorplan, pic_part   final DEF with the die 10% taller          ``FAIL die 122.472 x 202.079 um, height over    check-faults-floorplan
                                                                       width 1.6500``, and utilization 56.8%
placed floorplan, pic_top   generated top with the last channel 14 um  ``FAIL channels between partitions: 10.0 10.0   check-faults-floorplan
                                                                       14.0 um, at most 12.0``
placed floorplan, pic_top   generated top with the sensor's enable     ``FAIL signal wires below M5 over the sensor:   check-faults-floorplan
                            wire on M3 over the sensor                 1 {sensor_enable M3}``
final floorplan, pic_top    generated top with that wire on M5,        ``FAIL signal wires, vias and patches below M5  check-faults-floorplan
                            dropping to M4 over the sensor             over the sensor: 1 {sensor_enable M4}``
==========================  =========================================  ==============================================  ======================

Every case of ``make check-faults`` failed as expected, and the target
printed ``PASS every check failed on its bad inputs``. The gate's faults ran
once on their own (3 min 14 s on two threads), and the combined run then held
that target back (``make check-faults -o check-gate-faults``, 1 min 55 s).

Generated inputs
================

The bad inputs are written at run time into ``build/checks/faults/inputs`` by
the generators under tests/faults: the flat run folders (make_netlists.py),
the scan netlists (make_netlist.py), the four-state inputs (make_inputs.py)
and the floorplan DEFs (damage_def.py, make_top_def.py). The four-state RTL
fault is a copy of rtl/pic_top.sv with the walker's ``prim_ready`` moved onto
the toggle register, and the generated top netlists take their port list from
the same file, so neither can drift from the RTL. A generator that cannot find
what it edits stops with an error, which fails the target. The committed
copies of the flat run folders, the scan partition netlist, the four-state
stand-in of pic_top and the hand-written sensor wiring DEF were removed.

The clean generated top passed both top floorplan checks (31 items of the
flow's checker and 6 additions), so each top fault alone changes the verdict.
The real inputs passed in the same session: the top's RTL in the four-state
check (6 control outputs known in 533 samples), the partition's placed DEF in
the placed floorplan check and its final DEF in the final one (0 failed,
62.5% utilization).

Weaknesses and what was not run
===============================

- The top's floorplan, scan, Vt mix and four-state netlist checks have still
  not read a real top layout. Their faults show that the checks fail on a
  defect in a 25-instance DEF or a small netlist, not that they read the top.
- The flow's floorplan checker judges a wire over the sensor by its routing
  layer alone, so a via from M5 down to M4 over the sensor passes it. The
  final check's additions catch it, and placed DEFs carry no signal wiring.
- In the final floorplan check the flow's checker runs first, and a failure
  there stops the target before the additions are judged.
- The taller die also fails utilization, because the core grows with the die.
- The partition's floorplan and Vt mix faults read ``build/pic_part``, so
  ``make check-faults`` fails where the partition has not been laid out.
- The weaknesses of run 1 stand: the scan check takes chain order and
  inversion from the netlist that it simulates, and the four-state check does
  not sample ``axi_wlast``.
