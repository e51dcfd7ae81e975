=====================================
Sign-off of the partition, run 7
=====================================

The partition was rebuilt from an empty build folder on the flow of commit
a9a8fc1, whose partition stages are unchanged since e42dbf7, and signed off
whole with ``signoff run signoff/pic_part.toml -j 5 --record``. The verdict
is SIGNOFF PASS, with 27 checks passed and the rest not applicable.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 644 s
   PASS  gatesim      12 of 12 items passed, 711 s
   PASS  ir           2 of 2 items passed, 761 s
   PASS  drc          3 of 3 items passed, 1026 s
   PASS  mutants      2 of 2 items passed, 1054 s
           note: survivor 94 (control): rtl/pic_lane.sv:120: g_lane[0].u_lane.entry_valid_q stuck at 1
           in 'entry_valid_q && advance', in the logic of g_lane[0].u_lane.bank_read
   PASS  sdc          20 of 20 items passed, 1387 s
   figures: synth_cells=43755 die_area_um2=22499 core_area_um2=21829 cell_area_um2=7973.3
            wire_length_um=5.1921e+05 power_mw=194.9 setup_slack_ns=0.060271 hold_slack_ns=0.006595
   SIGNOFF PASS pic_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A first run on the same layout failed only because signoff/pending still
held the gate-level simulation row of run 6. Gate-level simulation passed
there on the testbench of commit 50af7de, so the row was removed and the
run repeated. The layout and its figures equal those of run 6 to the last
digit, because the flow repeats exactly at a fixed thread count.

The survivor at rtl/pic_lane.sv:120 is still open. The mutants check passes
with it, but it has no test that kills it.
