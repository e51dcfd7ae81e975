=========================================
Sign-off of the partition, runs 8 to 10
=========================================

The partition's RTL gained simulation-only guards on its assertions after
the freeze (commit 91bc8d6; the specification, RTL freeze), so it was signed
off again whole with ``signoff run signoff/pic_part.toml -j 4``. Its
synthesized netlist and its slow view are byte for byte those of run 7, and
the flow of commit 6f13d70 wrote the same three views, final DEF and final
netlist again (the GDS, which carries the time it was written, was not
compared). The verdict is SIGNOFF PASS, 28 checks passed and the rest not
applicable, with every figure equal to run 7's.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 433 s
   PASS  slack        36 of 36 items passed, 676 s
   PASS  coverage     3 of 3 items passed, 701 s
   PASS  gatesim      12 of 12 items passed, 935 s
   PASS  ir           2 of 2 items passed, 1063 s
   PASS  drc          3 of 3 items passed, 1296 s
           note: 34612 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1342 s
           note: survivor 94 (control): rtl/pic_lane.sv:120: g_lane[0].u_lane.entry_valid_q stuck at 1
           in 'entry_valid_q && advance', in the logic of g_lane[0].u_lane.bank_read
   PASS  record       14 of 14 items passed, 0 s
   figures: synth_cells=43755 die_area_um2=22499 core_area_um2=21829 cell_area_um2=7973.3
            wire_length_um=5.1921e+05 power_mw=194.9 setup_slack_ns=0.060271 hold_slack_ns=0.006595
   SIGNOFF PASS pic_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Run 10 signed off the same layout again on the RTL of commit 383e4d2, in
which the guard's flag is one module (pic_reset_seen), and on the GDS that
the flow of commit 6f13d70 had written anew: SIGNOFF PASS, 28 checks passed,
the same figures, coverage 100% of 258 lines and 115 branches, mutants 30 of
30 caught and 19 of 20 control mutants.

Run 8 had signed off the partition of commit 06fafd4, whose chain 3 ended
on another register (SIGNOFF PASS, setup +44.8 ps, hold +8.4 ps); that
layout was given up, as runs/backend-top-5 says. The survivor at
rtl/pic_lane.sv:120 is still open: the mutants check passes with it, but no
test kills it.
