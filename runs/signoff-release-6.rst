==============================================================
Release bars 6: make signoff from a clean checkout of 17fd154
==============================================================

Commit 17fd154 carries the register file change of commit 21074f0: the
AHB-Lite address-phase flip-flops no longer have a reset, so an access that
``hresetn`` meets is held and performed when the internal reset ends
(runs/function-5). The constraints change in a comment only, the top's
sign-off configuration loses the crossing waiver for those flip-flops, and
runs/signoff.csv holds the top's figures of the new layout. ``make signoff
SIGNOFF_FLAGS=--release`` ran in a clean clone of it with an empty build
folder and the locked limits beside the clone. Both levels were rebuilt to
GDS (4 threads), the partition's whole sign-off run and then the top's
followed at the release bars, four jobs at a time, and then the project's
own checks (``make check``). No step failed.

.. code-block:: text

   SIGNOFF PASS pic_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=43850 die_area_um2=22499 core_area_um2=21829 cell_area_um2=7991
            wire_length_um=5.2405e+05 power_mw=164.47 period_ns=0.8333 setup_slack_ns=0.044473
            hold_slack_ns=0.00837 timed_endpoints=42874 exceptions=1 excepted_endpoints=0

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 149 s
   PASS  slack        42 of 42 items passed, 960 s
   PASS  ir           2 of 2 items passed, 1894 s
   PASS  gatesim      24 of 24 items passed, 2525 s
   PASS  mutants      2 of 2 items passed, 3834 s
   PASS  drc          3 of 3 items passed, 6355 s
           note: the deck ran on 314 of the die's 1568 windows; --seed draws others
           note: 332801 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_entries_per_cycle=8 bench_droop_latency_cycles=4 synth_cells=56752
            die_area_um2=1.5528e+05 core_area_um2=45115 cell_area_um2=16017
            wire_length_um=1.3046e+06 power_mw=764.57 period_ns=0.8333
            setup_slack_ns=0.01485 hold_slack_ns=0.00977 timed_endpoints=1.0509e+05
            exceptions=9 excepted_endpoints=696 max_delays_ns=8.3333
   SIGNOFF PASS pic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's GDS is byte for byte that of release 1.2, and so are its
sign-off figures. The top's GDS is byte for byte that of the working build
of commit 21074f0 on which its figures were recorded (sign-off's size,
placement, routing, slack, exceptions and constraint checks with
--record). That partial run's power check, which had no bench activity of
its own, read 106.7 mW, so the recorded power was left at release 1.2's
764.7 mW; the whole run read 764.6 mW. The CI build of commit 0d5aec8
(``.ci/run`` with an empty home folder, exit 0 after 1,871 s) gave both
levels' GDS byte for byte.

=========================  =====================  =====================  =====================
figure                     pic_part               pic_top                release 1.2 (top)
=========================  =====================  =====================  =====================
setup func SS / TT / FF    +44.5 / +121.3 /       +14.9 / +112.8 /       +19.7 / +134.9 /
                           +152.8 ps              +163.7 ps              +176.2 ps
hold func SS / TT / FF     +23.8 / +14.3 /        +28.7 / +18.0 /        +26.9 / +16.4 /
                           +8.4 ps                +9.8 ps                +9.2 ps
setup shift SS             +2,692.3 ps            +2,110.7 ps            +2,181.6 ps
clock-pin slew TT          36.5 ps                43.5 ps                52.0 ps
IR drop VDD / VSS          0.438% / 0.447%        1.889% / 1.939%        1.889% / 1.939%
power                      164.5 mW               764.6 mW               764.2 mW
cells                      43,850 synthesized,    56,752 synthesized,    56,986 synthesized,
                           52,928 routed          94,741 routed          95,049 routed
utilization                62.6%                  -                      -
mutants all / control      30 of 30, 20 of 20     30 of 30, 20 of 20     30 of 30, 20 of 20
=========================  =====================  =====================  =====================

The top's worst setup path at SS is now ``axi_awready`` into the enable of
the AW channel's clock gate (``u_writer.u_master.u_address_gate``), at
+14.9 ps, and its worst hold at FF is inside a lane's allocation buffer.
The gate-level runs include the hreset run with its new test, from three
random starts and from all ones, on the synthesized and the final netlist.

The top's fast ECO changed 9,673 cells (6,150 hold buffers, 4,243 resized),
against 10,052 cells and 6,985 hold buffers in release 1.2. The router's
last report read +11.8 ps of setup at SS and its fast ECO +9.8 ps of hold at
FF. The endpoint tables of runs/timer-compare-3 were not run on this build.

Hand-off
========

``make handoff`` ran from the same commit on the same build and wrote and
checked every view (13 checks, 0 failed). Every functional port group of
the partition keeps its 40 ps of margin under the partition's constraint.
word_data reaches the top's capturing registers at most 101.6 ps after the
mean clock arrival of its copy (u_part3), under its 150 ps constraint,
where release 1.2's top read 110.4 ps. The partition's constraints were not
changed, and the margin comes from the new top placement.

Own checks
==========

``make check`` ran at the end of ``make signoff`` on the netlists,
parasitics and grid solves that the two runs exported, and passed:

.. code-block:: text

   func ss setup: worst slack 14.7 ps, TNS 0.0 ps PASS
   func ss hold: worst slack 23.8 ps, TNS 0.0 ps PASS
   func ff hold: worst slack 5.3 ps, TNS 0.0 ps PASS
   shift ss setup: worst slack 2110.5 ps, TNS 0.0 ps PASS
   shift ff hold: worst slack 5.3 ps, TNS 0.0 ps PASS
   PASS insertion delay, both levels: 561.1 ps, limit 650
   PASS skew, both levels: 70.6 ps, limit 120
   PASS skew between the partition clock pins 6.4 ps (296.4 293.3 290.0 291.3), limit 30
   PASS insertion delay, both levels: 374.9 ps, limit 650    (FF)
   PASS skew, both levels: 46.2 ps, limit 120                (FF)
   VDD      0.803 mV  0.127%  at u_sensor/VDD (278.652, 22.965)  PASS
   VSS      1.977 mV  0.314%  at u_sensor/VSS (278.652, 22.965)  PASS
   VDD   sum         14.659 mV  2.327%  PASS
   VSS   sum         15.028 mV  2.385%  PASS
   VDD      7.062 mV  1.121%  at clk_chain16303/VDD (323.406, 81.81)  PASS   (own solve, 313 mW)
   VSS      7.544 mV  1.197%  at clk_chain16307/VSS (323.406, 82.08)  PASS
   VDD   sum          9.822 mV  1.559%  PASS
   VSS   sum         10.357 mV  1.644%  PASS
   VDD   own  11.894 mV at u_part2 (344.628, 177.477)  sign-off  11.899 mV at u_part2 (344.628, 177.477)  -0.0%  0.0 um  PASS
   VSS   own  12.210 mV at u_part3 (477.684, 177.093)  sign-off  12.215 mV at u_part3 (477.684, 177.093)  -0.0%  0.0 um  PASS
   pic_top         94741     9224     5441    80076    9.74  build/signoff/pic_top/layout/final.v  PASS
   both (4x)      306453    26680    59013   220760    8.71  top and partition copies  PASS
   scan: PASS, 9 chains
   xprop: PASS, 6 control outputs known in 533 samples over 400 core cycles
   droop on the final netlists: 4 cycles (limit 4): PASS

This is the first release whose ``make check`` takes the port budgets'
reference register from sign-off's constraints (commit 7fad73f). Flat hold
at FF reads +5.3 ps on the input port ``prim_data[98]`` into
``u_walker.window_x[2]``, a primitive input into the walker as in release
1.2. Sign-off's top run reads no hold slack below +9.8 ps at FF, so the gap
is at least 4.5 ps. It is listed open in the README.
