=============================================================
Release bars 3: make signoff from a clean checkout of 7c1897e
=============================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
7c1897e with an empty build folder and the locked limits beside the clone, so
that the lock check compared them. Both levels were rebuilt to GDS, byte for
byte the layouts of runs/signoff-release-2 (commit 2fa48ad, whose later
commits changed no input of the layout). The partition's whole sign-off run
and then the top's followed at the release bars, four jobs at a time, and
then the project's own checks (``make check``).

.. code-block:: text

   SIGNOFF PASS pic_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=43850 die_area_um2=22499 core_area_um2=21829 cell_area_um2=7885.2
            wire_length_um=5.1751e+05 power_mw=163.75 period_ns=0.8333
            setup_slack_ns=0.048331 hold_slack_ns=0.007093 timed_endpoints=42874

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1407 s
   PASS  ir           2 of 2 items passed, 1942 s
   PASS  gatesim      24 of 24 items passed, 3956 s
   PASS  mutants      2 of 2 items passed, 5419 s
   PASS  drc          3 of 3 items passed, 9831 s
           note: the deck ran on 314 of the die's 1568 windows; --seed draws others
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_entries_per_cycle=8 bench_droop_latency_cycles=4 synth_cells=56953
            die_area_um2=1.5528e+05 core_area_um2=45115 cell_area_um2=15944
            wire_length_um=1.2728e+06 power_mw=760.65 period_ns=0.8333
            setup_slack_ns=0.031391 hold_slack_ns=0.008816 timed_endpoints=1.0494e+05
            exceptions=9 excepted_endpoints=732
   SIGNOFF PASS pic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off on one build of one commit. ``make check`` then
passed on the same build, with the same figures as in runs/signoff-release-2
(flat setup +26.1 ps at SS, flat hold +22.8 ps at SS and +7.7 ps at FF,
shift setup +2,152.4 ps, droop 4 cycles on both final netlists). Every
figure of the sign-off reports equals that of runs/signoff-release-2, since
the layouts are the same.

The partition's mutation check still reported the idle-read survivor of
rtl/pic_lane.sv line 120 (control 19 of 20, above its bar of 70%), because
the run that catches it came after this commit (runs/function-3).
