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

Top grid IR drop at the specified macro power
=============================================

The top's first sign-off run fails its static IR item at 4.23% (VDD) and
4.26% (VSS) against the top's 2% share. Its locked power table adds 1.5 mW
to each macro's Liberty power instead of replacing it, so each
fakeregfile_128x64 counts 6.63 + 1.5 = 8.13 mW, and each partition is
counted at its own run's 194.9 mW, of which 132.6 mW is the Liberty power of
its 20 register files. The specification assumes 1.5 mW per 128x64 macro,
3 mW per 64x256 macro and 0.5 mW for the sensor. The item stays pending, and
``make check-ir-grid-pic_top`` is the project's own estimate that stands in
for it. It is not a sign-off figure.

The check reads the flow's final top layout (``build/pic_top/final.odb``)
in the router and solves each rail with its static grid solver. Every
instance takes its power from the top's sign-off power table, except the
macros, which take the specification's figures, and the four partition
instances, which take the partition's own power table with every register
file at 1.5 mW. The grid is fed as ideal sources at the SS supply (0.63 V,
from the SS Liberty) at the bump points of the top's sign-off configuration,
each a 1.6 um square on an M9 strap. M8 and M9 get the sheet resistance of
the platform's extraction rules (0.338 and 0.356 ohm per square), because
the technology LEF gives them none. The router writes each rail's voltage
file in the sign-off run's layout into ``build/checks/ir_grid``, where the
sensor and two-level checks read it unchanged.

Two faults of the inputs stop the run before any figure is given: a power
table that does not name exactly the instances of the layout (the layout may
be newer than the sign-off run), and a feed point that does not lie on an
M9 strap of its own net (the solver would move it to the nearest node).
The report also fails when the solver's total power differs from the table's
by more than 1%.

Powers
------

``python3 scripts/ir_grid.py inputs``, as run by the target:

==========  ==================  =========  ===========  ==========
level       cell                instances  sign-off mW  used mW
==========  ==================  =========  ===========  ==========
pic_part    fakeregfile_128x64  20         132.628      30.000
pic_part    other cells         258,748    32.272       32.272
pic_part    total                          164.900      62.272
pic_top     pic_part            4          0.000        249.088
pic_top     fakeregfile_128x64  8          52.763       12.000
pic_top     fakeram7_64x256     2          6.747        6.000
pic_top     td_sensor           1          0.500        0.500
pic_top     other cells         777,990    31.628       31.628
pic_top     total                          91.638       299.216
==========  ==================  =========  ===========  ==========

The sign-off column is the power table's own figure, before the sign-off
command adds its macro table. VDD is fed at 3,300 points under 55 bumps and
VSS at 3,000 points under 50.

Results
-------

The figures come from ``make check-ir-grid-pic_top``,
``make check-ir-sensor-grid-pic_top`` and ``make check-ir-total-grid-pic_top``
on the working files after commit cf09e48, with the layout and both sign-off
runs that were in ``build`` then. The two-level sum adds the partition's own
worst drop from its sign-off run. The solve of both rails took 13 s on three
threads.

.. code-block:: text

   VDD      5.109 mV  0.811%  at _058597_/VDD (35.424, 52.65)  build/checks/ir_grid/VDD.voltage.csv  PASS
   VSS      5.771 mV  0.916%  at clkbuf_2_0__f__026208_/VSS (30.294, 51.84)  build/checks/ir_grid/VSS.voltage.csv  PASS
   top grid ir drop: 0 failed

==========================  ========  ========  =====  =======
figure                      VDD       VSS       limit  verdict
==========================  ========  ========  =====  =======
top, sign-off run           4.23%     4.26%     2%     fail
top, this check             0.811%    0.916%    2%     pass
sensor pins, this check     0.088%    0.165%    1%     pass
partition, sign-off run     0.537%    0.547%    1%     pass
both levels, this check     1.348%    1.463%    3%     pass
==========================  ========  ========  =====  =======

The worst top drops lie at the west end of the south band, about 30 to 35 um
from the west edge and 52 um from the south edge. The partition pins see 3.6
to 3.9 mV on VDD.

Grid check faults
-----------------

``make check-faults-ir-grid`` writes two feed point tables from the top's
sign-off configuration (tests/faults/ir_grid/make_sources.py) and runs the
check on each. It is part of ``make check-faults``, which then passed as a
whole (4 min 32 s on three threads).

==========  ===========================================  ==============================================
case        bad input                                    reported
==========  ===========================================  ==============================================
one_bump    VDD fed at its first bump alone (60 points)  ``VDD    699.511 mV 111.033%  at u_part3/VDD
                                                         ... FAIL``
off_strap   every VDD point moved 1.3 um east, between   ``ERROR 3300 of 3300 VDD feed points off the
            its straps                                   M9 straps of VDD``
==========  ===========================================  ==============================================

Weaknesses of the estimate
--------------------------

- The figures are estimates. The macro powers are the specification's
  assumptions, the partition is an abstract whose whole current the solver
  draws at the supply pin nodes nearest its centre, and the sources are
  ideal, so the package and bumps are left out.
- The cell powers are those of the sign-off power tables and carry that
  run's activity. A new layout needs a new sign-off run before this check
  can read it.
- The partition's term in the two-level sum comes from its sign-off run at
  194.9 mW, not at the 62.3 mW used here, and the sum adds two worst drops
  found at different places. Both make the sum pessimistic.
- The M8 and M9 sheet resistances are the extraction rules' figures at
  minimum width. No other solver was run on this grid for comparison.

Checks on the routed top
========================

The project's own checks then ran on the layouts and parasitics that the
top's sign-off run 2 and the partition's run 7 exported (``make -k ...
CHECK_STAGE=signoff PNR_THREADS=3``, log of the session kept in
``build/checks``). Every one ran to its verdict.

===============================  ==============================================  =======
check                            result                                          verdict
===============================  ==============================================  =======
flat timing, func, SS            setup -6.4 ps (ports), +50.7 ps between         FAIL
                                 registers, hold +21.3 ps
flat timing, func, FF            hold +1.2 ps                                    PASS
flat timing, shift, SS and FF    setup +2210.3 ps, hold +21.3 and +1.2 ps        PASS
clock tree, SS                   insertion 567.0 ps, skew 93.6 ps, pins 2.6 ps   PASS
clock tree, FF                   insertion 374.2 ps, skew 57.9 ps, pins 2.5 ps   PASS
Vt mix                           14.21% partition, 8.79% top, 12.63% in all      PASS
scan shift, pic_part             8 chains, 1,232 or 1,233 cycles each            PASS
scan shift, pic_top              9 chains, up to 7,969 cycles through all four   PASS
                                 partitions
four-state, RTL and netlist      6 control outputs known in 533 samples          PASS
floorplan, pic_part final        utilization 62.5%, pins, macros, chains         PASS
floorplan, pic_top final         channels 10.584 um, sensor place and keep-out,  PASS
                                 no wire below M5 over the sensor
top grid IR, requirement power   0.811% VDD, 0.916% VSS                          PASS
sensor pins, both levels' sum    0.165%, 1.463%                                  PASS
===============================  ==============================================  =======

The flat setup misses are port paths: axi_bvalid into
``u_writer.u_master.in_flight[7]`` by 6.4 ps and ``scan_out[3]`` by 3.1 ps.
The project's constraints time ports against their own reference register,
while the sign-off command times them from the registers' mean clock arrival
and passes both.

The top's floorplan check first failed with 35,645 nets "below M5 over the
sensor". It read each route patch's offsets (``RECT``) as a point near the
die's origin and ``TAPER`` as a via name. It now reads both at their places,
finds no such wire, and still fails on its two bad inputs with a wire over
the sensor.

Read on the sign-off run's own solve, with its overstated register-file
power, the sensor's pins drop 0.237% (VDD) and 0.297% (VSS), inside the 1%
target, and the sum over both levels is 4.772% and 4.812%, which fails the 3%
target for the same reason as the sign-off item (``make check-ir-sensor-pic_top
check-ir-total-pic_top CHECK_STAGE=signoff``).
