=============================================================
Release bars 5: make signoff from a clean checkout of cc3c135
=============================================================

Commit cc3c135 carries the layout flow of runs/timer-compare-3 and one fix
on top of it: every routed stage reads its parasitics before the
constraints, so that the register the port budgets count from is chosen on
routed clock arrivals. The RTL and the constraints are those of release
1.1. ``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of it
with an empty build folder and the locked limits beside the clone. Both
levels were rebuilt to GDS (4 threads), the partition's whole sign-off run
and then the top's followed at the release bars, four jobs at a time, and
then the project's own checks (``make check``). The command ended with
exit 0.

.. code-block:: text

   SIGNOFF PASS pic_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=43850 die_area_um2=22499 core_area_um2=21829 cell_area_um2=7991
            wire_length_um=5.2405e+05 power_mw=164.47 period_ns=0.8333 setup_slack_ns=0.044473
            hold_slack_ns=0.00837 timed_endpoints=42874 exceptions=1 excepted_endpoints=0

.. code-block:: text

   PASS  slack        42 of 42 items passed, 917 s
   PASS  ir           2 of 2 items passed, 2205 s
   PASS  gatesim      24 of 24 items passed, 2582 s
   PASS  mutants      2 of 2 items passed, 3847 s
   PASS  drc          3 of 3 items passed, 6407 s
           note: the deck ran on 314 of the die's 1568 windows; --seed draws others
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_entries_per_cycle=8 bench_droop_latency_cycles=4 synth_cells=56986
            die_area_um2=1.5528e+05 core_area_um2=45115 cell_area_um2=15917
            wire_length_um=1.2892e+06 power_mw=764.16 period_ns=0.8333
            setup_slack_ns=0.01971 hold_slack_ns=0.009223 timed_endpoints=1.0508e+05
            exceptions=9 excepted_endpoints=732 max_delays_ns=8.3333
   SIGNOFF PASS pic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run took 29 minutes, the top's 107. Both record checks
passed against runs/signoff.csv as it stood, so the record was not renewed.
The GDS of both levels is byte for byte that of the CI build of commit
1d3df5d, whose later flow change alters no layout input.

=========================  =====================  =====================  =====================
figure                     pic_part               pic_top                release 1.1 (top)
=========================  =====================  =====================  =====================
setup func SS / TT / FF    +44.5 / +121.3 /       +19.7 / +134.9 /       +17.6 / +132.1 /
                           +152.8 ps              +176.2 ps              +177.3 ps
hold func SS / TT / FF     +23.8 / +14.3 /        +26.9 / +16.4 /        +27.9 / +16.3 /
                           +8.4 ps                +9.2 ps                +8.1 ps
setup shift SS             +2,692.3 ps            +2,181.6 ps            +2,165.9 ps
clock-pin slew TT          36.5 ps                52.0 ps                45.3 ps
IR drop VDD / VSS          0.438% / 0.447%        1.889% / 1.939%        1.886% / 1.936%
power                      164.5 mW               764.2 mW               760.6 mW
cells                      43,850 synthesized,    56,986 synthesized,    56,860 synthesized,
                           52,928 routed          95,049 routed          93,340 routed
utilization                62.6%                  -                      -
mutants all / control      30 of 30, 20 of 20     30 of 30, 20 of 20     30 of 30, 20 of 20
=========================  =====================  =====================  =====================

The partition's setup margin at SS is 6 ps below release 1.1's (+50.4 ps),
on ``g_lane[0].u_lane.pack_window[497]``, as on the layout of commit 98ebaea,
and its hold margin at FF 1.8 ps below (+10.2 ps), now on the scan input of
``pack_bin[6]``. The top's setup
margin at SS rose by 2.1 ps and its worst path moved from the chunk pointer
to the primitive input ``prim_data[109]`` into ``u_walker.first_last``.

Router against sign-off
=======================

The flow's last reports and sign-off agree. On this build the endpoint
tables of runs/timer-compare-3 (``endpoints.tcl`` and ``compare.py``, the
router on the flow's final database and SS parasitics, OpenSTA on sign-off's
exported layout and parasitics of these runs) gave:

=========  ======  ===========  ==================  ==========================
level      corner  endpoints    router minus        largest gap over the
                   in both      sign-off            router's worst 20
=========  ======  ===========  ==================  ==========================
pic_part   SS      299 of 300   -0.18 to +0.18 ps   0.13 ps
pic_part   FF      299 of 300   -0.32 to +0.10 ps   0.32 ps
pic_top    SS      712 of 713   -1.70 to +1.62 ps   1.62 ps
pic_top    FF      573 of 600   -0.05 to +1.42 ps   0.05 ps
=========  ======  ===========  ==================  ==========================

The partition's fast ECO now reads its worst hold at +8.37 ps on
``g_lane[0].u_lane.pack_bin[6]/SI``, which sign-off reads alike. On commit
98ebaea the same session read +8.37 ps while sign-off read +6.30 ps on
another endpoint, because the session had chosen the port reference before
reading the parasitics. Chosen on them, the partition's fast ECO inserted
372 hold buffers and resized 53 cells (259 and 41 on commit 98ebaea). The
top's fast ECO changed 10,052 cells (6,985 hold buffers) against 8,890 on
commit 98ebaea and 6,252 buffers in release 1.1.

Own checks
==========

``make check`` ran at the end of ``make signoff`` on the netlists,
parasitics and grid solves that the two runs exported, and passed:

.. code-block:: text

   func ss setup: worst slack 20.6 ps, TNS 0.0 ps PASS
   func ss hold: worst slack 23.8 ps, TNS 0.0 ps PASS
   func ff hold: worst slack 5.0 ps, TNS 0.0 ps PASS
   shift ss setup: worst slack 2181.2 ps, TNS 0.0 ps PASS
   shift ff hold: worst slack 5.0 ps, TNS 0.0 ps PASS
   PASS insertion delay, both levels: 560.7 ps, limit 650
   PASS skew, both levels: 76.1 ps, limit 120
   PASS insertion delay, both levels: 375.0 ps, limit 650    (FF)
   PASS skew, both levels: 50.6 ps, limit 120                (FF)
   PASS skew between the partition clock pins 11.8 ps (296.4 292.7 285.2 284.6), limit 30
   VDD      0.801 mV  0.127%  at u_sensor/VDD (278.652, 22.965)  PASS
   VSS      1.929 mV  0.306%  at u_sensor/VSS (278.652, 22.965)  PASS
   VDD   sum         14.659 mV  2.327%  PASS
   VSS   sum         15.027 mV  2.385%  PASS
   VDD      7.804 mV  1.239%  at clk_chain17822/VDD (323.406, 81.81)  PASS   (own solve, 312.1 mW)
   VSS      8.287 mV  1.315%  at clk_chain17828/VSS (323.406, 81.54)  PASS
   VDD   own  11.894 mV at u_part2 (344.628, 177.477)  sign-off  11.899 mV at u_part2 (344.628, 177.477)  -0.0%  0.0 um  PASS
   VSS   own  12.209 mV at u_part3 (477.684, 177.093)  sign-off  12.214 mV at u_part3 (477.684, 177.093)  -0.0%  0.0 um  PASS
   both (4x)      306761    26187    58152   222422    8.54  top and partition copies  PASS
   floorplan check of pic_top: 0 failed
   final floorplan additions for pic_top: 0 failed
   xprop: PASS, 6 control outputs known in 533 samples over 400 core cycles
   scan: PASS, 9 chains
   droop on the final netlists: 4 cycles (limit 4): PASS

Flat hold at FF is +5.0 ps over both levels against +9.2 ps in the top's
sign-off run and +8.4 ps in the partition's; release 1.1 read +8.9 ps. The
worst flat hold path runs from the input port ``prim_data[105]`` into
``u_walker.window_y[4]``, and the worst between registers is +6.1 ps into
the read address of a tile-state register file.

Sign-off's top run reads that port path at +10.7 ps. Two causes were found
on it. First, the flat check chose its own register near the mean clock
arrival (``u_writer.u_pointer.grant_chunk[149]``, early 304.15 ps at FF)
where sign-off's constraints name ``u_writer.g_lane[4].u_beat.full_data[131]``
at FF and ``u_dispatch.stage0[29]`` at SS. Commit 7fad73f takes the register
that sign-off's constraints name. Rerun with it on this build
(``make check-flat-timing-pic_top`` into a folder of its own), flat timing
reads:

.. code-block:: text

   port budgets of core_clk: from u_writer.g_lane[4].u_beat.full_data[131]$_DFF_P_/CLK, as in sign-off's constraints (early 302.75, late 348.74)
   func ss setup: worst slack 18.9 ps, TNS 0.0 ps PASS
   func ss hold: worst slack 23.8 ps, TNS 0.0 ps PASS
   func ff hold: worst slack 3.6 ps, TNS 0.0 ps PASS
   shift ss setup: worst slack 2181.2 ps, TNS 0.0 ps PASS
   shift ff hold: worst slack 3.6 ps, TNS 0.0 ps PASS

Second, the same register's early arrival at FF is 302.75 ps flat, with
the partitions' own clock trees hanging on the trunk, and about 309.7 ps in
sign-off's top run, where the partitions are timing views (the input path
arrives at 355.9 ps flat and 362.8 ps in sign-off for the same 53.1 ps of
path after the port). The capture clock at ``u_walker.window_y[4]`` is the
same in both (340.5 ps). Why the reference register's arrival differs was
not traced further. Every flat figure stays positive, and
``make check-faults-flat`` saw all seven bad inputs fail, one of them
naming a reference register that the netlist lacks. The own solve at the
specification's SRAM power reads 1.239% and 1.315% at the top (1.067% and
1.087% in release 1.1), worst beside the clock trunk's buffer chain at x
323.4 um; 1.677% and 1.762% summed over both levels and 0.123% and 0.298% at
the sensor's pins. The droop path check timed every stage of the stall at SS
and FF with positive setup and hold (specification, Droop stall).

Hand-off
========

``make handoff`` on this build first stopped in the top's port timing
check: the routed stages' extraction leaves the 292 unused input ports
without parasitics, and the check looked up a port's net as if it were a
pin (``[ERROR STA-0100] unsupported object type Port``, on
``ahb_haddr[0]``). Commit e6e0cab takes a port's net by its name. ``make
handoff`` of that commit on the same build then passed every check, and
``make check-faults-handoff`` saw each of its ten bad inputs fail, the
unparasitized loaded net among them.

.. code-block:: text

   port         direction   u_part0   u_part1   u_part2   u_part3     worst  budget present
   entry_kind   input         229.4     266.0     229.9     293.4     293.4     340     370
   hold_req     output        364.7     140.0     275.3     466.1     466.1     510     520
   word_data    output         98.4      95.9      92.3     110.4     110.4     160     150  budget over the partition's constraint
   port groups whose routed figure is over the partition's constraint: 2

Every functional port group's routed figure lies under the partition's
constraint. word_data keeps 39.6 ps of margin on u_part3, 0.4 ps less than
the 40 ps that the budget method keeps, so its budget rounds to 160 ps over
the constraint of 150 ps. It was not tightened for this release. The two
groups over their constraint are the scan groups, whose functional cut is
kept by design. The partition's clock reaches its latest register 257.0 ps
after its pin, and the four clock pins lie 11.7 ps apart (284.3 to
296.1 ps).
