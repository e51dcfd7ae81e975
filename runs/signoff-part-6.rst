=====================================
Sign-off of the partition, run 6
=====================================

The partition was rebuilt from a clean build folder at commit e42dbf7 (the
outline of f76bdcf and the port budgets with the 120 ps catch-all entry) and
signed off whole with ``signoff run signoff/pic_part.toml -j 6 --record``.
The verdict was SIGNOFF FAIL, with 26 checks passed and gate-level
simulation failed. Timing, the routing check, LVS, DRC, the grid, IR drop,
power, coverage and mutants all passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 490 s
   PASS  ir           2 of 2 items passed, 684 s
   PASS  drc          3 of 3 items passed, 757 s
   PASS  sdc          20 of 20 items passed, 1154 s
   FAIL  gatesim      0 of 12 items passed, 554 s
           fail synth/test=samebin: fails from seed1, seed3: BENCH FAIL: 30 errors in test samebin,
           after: ERROR at 1.251 ns: lane 0: word outputs changed to 485ded9e4983214f bin 83 last 1
           with word_valid low, last transfer 8db1d61fb0fa1aff bin 102 last 1
   figures: synth_cells=43755 die_area_um2=22499 cell_area_um2=7973.3 wire_length_um=5.1921e+05
            power_mw=194.9 setup_slack_ns=0.060271 hold_slack_ns=0.006595 timed_endpoints=42874
   SIGNOFF FAIL pic_part (not signed off): 26 passed; failed: gatesim

Cause and fix
=============

Every test failed from the second clock edge, while reset was still
asserted, in both the synthesized and the routed netlist. The testbench
check that the word outputs hold the last transfer while ``word_valid`` is
low took a ``word_valid`` drawn high by the random start state as a
transfer, and then held the data registers, which have no reset, against
it. The check now starts at the first edge out of reset (commit 50af7de).
The RTL and the layout are unchanged. Run 4 had passed the same check on an
older netlist, where the start state happened to leave ``word_valid`` low.

Sign-off was not run again on the fixed testbench, so the partition is not
signed off at this commit. The gate-level simulation item stands in
signoff/pending until a whole run passes.

Figures
=======

==========================  ===========
figure                      run 6
==========================  ===========
die                         122.472 x 183.708 um
cell area                   7,973.3 um2
setup slack, SS             +60.3 ps
hold slack, FF              +6.6 ps
power                       194.9 mW
wire length                 519,207 um
timed endpoints             42,874
==========================  ===========

The surviving mutant at rtl/pic_lane.sv:120 (``entry_valid_q`` stuck at 1
in ``entry_valid_q && advance``) is still without a test that kills it, as
in run 5.
