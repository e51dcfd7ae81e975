=============================================================
Release bars 4: make signoff from a clean checkout of 524bceb
=============================================================

Commit 524bceb carries the partition constraints of runs/budgets-2, which
changed the layout of both levels after release 1.0. ``make signoff
SIGNOFF_FLAGS=--release`` ran in a clean clone of it with an empty build
folder and the locked limits beside the clone. Both levels were rebuilt to
GDS (4 threads), the partition's whole sign-off run and then the top's
followed at the release bars, four jobs at a time, and then the project's
own checks (``make check``). The command ended with exit 0.

.. code-block:: text

   SIGNOFF PASS pic_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=43850 die_area_um2=22499 core_area_um2=21829 cell_area_um2=7936.1
            wire_length_um=5.125e+05 power_mw=164.22 period_ns=0.8333 setup_slack_ns=0.050369
            hold_slack_ns=0.010198 timed_endpoints=42874 exceptions=1 excepted_endpoints=0

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 870 s
   PASS  ir           2 of 2 items passed, 2263 s
   PASS  gatesim      24 of 24 items passed, 2571 s
   PASS  mutants      2 of 2 items passed, 3763 s
   PASS  drc          3 of 3 items passed, 6148 s
           note: the deck ran on 314 of the die's 1568 windows; --seed draws others
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_entries_per_cycle=8 bench_droop_latency_cycles=4 synth_cells=56860
            die_area_um2=1.5528e+05 core_area_um2=45115 cell_area_um2=15828
            wire_length_um=1.2735e+06 power_mw=760.63 period_ns=0.8333
            setup_slack_ns=0.017583 hold_slack_ns=0.008101 timed_endpoints=1.0486e+05
            exceptions=9 excepted_endpoints=732
   SIGNOFF PASS pic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run took 21 minutes, the top's 103. Both record checks
passed against runs/signoff.csv as it stood, so the record was not renewed.

=========================  =====================  =====================  =====================
figure                     pic_part               pic_top                release 1.0 (top)
=========================  =====================  =====================  =====================
setup func SS / TT / FF    +50.4 / +128.7 /       +17.6 / +132.1 /       +31.4 / +141.8 /
                           +156.2 ps              +177.3 ps              +185.7 ps
hold func SS / TT / FF     +26.8 / +17.4 /        +27.9 / +16.3 /        +22.8 / +14.2 /
                           +10.2 ps               +8.1 ps                +8.8 ps
setup shift SS             +2,625.0 ps            +2,165.9 ps            +2,284.9 ps
clock-pin slew TT          33.6 ps                45.3 ps                51.7 ps
IR drop VDD / VSS          0.438% / 0.446%        1.886% / 1.936%        1.880% / 1.930%
power                      164.2 mW               760.6 mW               760.7 mW
cells                      43,850 synthesized,    56,860 synthesized,    56,953 synthesized,
                           52,724 routed          93,340 routed          95,309 routed
utilization                62.4%                  -                      -
mutants all / control      30 of 30, 20 of 20     30 of 30, 20 of 20     30 of 30, 20 of 20
=========================  =====================  =====================  =====================

The partition's control mutants read 20 of 20 in sign-off for the first
time, with the idle-bin run of runs/function-3. The top's setup margin at SS
fell from +31.4 ps to +17.6 ps, on ``u_writer.u_pointer.next_chunk[15]``,
with no timing change in the top's constraints. Its worst path runs through
the same chunk pointer as in runs/timer-compare-1, where the router reads
the pointer's paths 8 to 13 ps worse than sign-off does.

Own checks
==========

``make check`` ran at the end of ``make signoff`` on the netlists,
parasitics and grid solves that the two runs exported, and passed:

.. code-block:: text

   func ss setup: worst slack 16.5 ps, TNS 0.0 ps PASS
   func ss hold: worst slack 26.8 ps, TNS 0.0 ps PASS
   func ff hold: worst slack 8.9 ps, TNS 0.0 ps PASS
   shift ss setup: worst slack 2166.0 ps, TNS 0.0 ps PASS
   shift ff hold: worst slack 8.9 ps, TNS 0.0 ps PASS
   PASS insertion delay, both levels: 557.3 ps, limit 650
   PASS skew, both levels: 71.0 ps, limit 120
   PASS insertion delay, both levels: 373.5 ps, limit 650    (FF)
   PASS skew, both levels: 47.8 ps, limit 120                (FF)
   PASS skew between the partition clock pins 2.8 ps (290.7 290.1 288.1 287.9), limit 30
   VDD      0.785 mV  0.125%  at u_sensor/VDD (278.652, 22.965)  PASS
   VSS      1.813 mV  0.288%  at u_sensor/VSS (278.652, 22.965)  PASS
   VDD   sum         14.641 mV  2.324%  PASS
   VSS   sum         15.008 mV  2.382%  PASS
   VDD      6.724 mV  1.067%  at clk_chain15983/VDD (442.206, 81.81)  PASS   (own solve, 308.6 mW)
   VSS      6.849 mV  1.087%  at clk_chain16163/VSS (323.406, 81.54)  PASS
   VDD   own  11.876 mV at u_part2 (344.628, 177.477)  sign-off  11.881 mV at u_part2 (344.628, 177.477)  -0.0%  0.0 um  PASS
   VSS   own  12.190 mV at u_part3 (477.684, 177.093)  sign-off  12.196 mV at u_part3 (477.684, 177.093)  -0.0%  0.0 um  PASS
   both (4x)      304236    27685    53440   223111    9.10  top and partition copies  PASS
   floorplan check of pic_top: 0 failed
   final floorplan additions for pic_top: 0 failed
   xprop: PASS, 6 control outputs known in 533 samples over 400 core cycles
   scan: PASS, 9 chains
   droop on the final netlists: 4 cycles (limit 4): PASS

The own solve at the specification's SRAM power reads 0.121% and 0.280% at
the sensor's pins and 1.505% and 1.533% summed over both levels. The droop
path check timed every stage of the stall at SS and FF with positive setup
and hold (specification, Droop stall).

Hand-off
========

``make handoff`` then ran on the same build and passed every check
(13 checks, 0 failed). The budgets against the partition's constraints equal
those of runs/budgets-2, whose layout this is:

.. code-block:: text

   port         direction   u_part0   u_part1   u_part2   u_part3     worst  budget present
   stall        input         213.7     157.1     185.0     142.5     213.7     260     320
   entry_index  input         340.8     328.8     317.5     274.6     340.8     390     420
   hold_req     output        425.5     135.1     272.3     341.9     425.5     470     520
   port groups whose routed figure is over the partition's constraint: 2

The two are the scan groups, whose functional cut is kept by design. The
partition's clock reaches its latest register 260.2 ps after its pin, and
the four clock pins lie 5.9 ps apart (278.8 to 284.7 ps).

Not run
=======

The hand-off views of this build are not kept. The lane droop checks and the
frozen-cycle check of the register files came after this commit and did not
run in this build.
