==========================
Sign-off of the top, run 3
==========================

The third whole sign-off run of the top, ``signoff run signoff/pic_top.toml
-j 4 --record``, read the layout of the flow of commit a75d5d1: its
synthesized netlist, routed database, final DEF and final netlist are byte
for byte those of run 2 (runs/backend-top-5), with the partition of sign-off
run 7 and the partition's RTL of commit a75d5d1 (the assertion guard of
commit 91bc8d6). It took 85 minutes; the design rule check ended last, at
5066 s.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 115 s
   PASS  crossings    13 of 13 items passed, 138 s
   OPEN  equiv        5 of 6 items passed, 494 s
   PASS  coverage     3 of 3 items passed, 702 s
   OPEN  rtl          4 of 6 items passed, 750 s
   PASS  slack        42 of 42 items passed, 824 s
   PASS  gatesim      24 of 24 items passed, 1578 s
   FAIL  ir           2 of 3 items passed, 1658 s
           fail pending/*: nothing fails under the pending row pic_top:ir: remove the row
   PASS  mutants      2 of 2 items passed, 3114 s
   PASS  drc          3 of 3 items passed, 5066 s
           note: 265572 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed, 0 s
           fail pic_part: no run of its own has judged this GDS; see 'signoff help levels'
   figures: synth_cells=56046 die_area_um2=1.5528e+05 core_area_um2=45115 cell_area_um2=15022
            wire_length_um=1.23e+06 power_mw=110.14 setup_slack_ns=0.003708 hold_slack_ns=0.000261
   SIGNOFF FAIL pic_top (not signed off): 25 passed; failed: ir, levels; open: equiv, rtl

Gate-level simulation passes in every run from every start, with the
partition's assertion guard and the bench's resets held from time zero
(commits 91bc8d6 and e4ae581). Slack is that of run 2: setup +3.7 ps and
hold +0.3 ps at worst.

The two failures have one cause. The partition's GDS had been written again
after its sign-off run 9 (the same layout, a new time stamp), so no run of
the partition had judged that GDS, and the top then counted no power for the
partitions: 110.14 mW in all against 889.74 mW in run 2. IR drop therefore
read 1.39% (VDD) and 1.97% (VSS) and failed its pending row as stale. The
figures that ``--record`` wrote to runs/signoff.csv were not kept.

Run 10 of the partition then signed off that GDS (runs/signoff-part-9), and
the top's checks were run again on the partition's RTL of commit 383e4d2
with ``--only power,ir,levels,gatesim,equiv,rtl``:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 235 s
   OPEN  rtl          4 of 6 items passed, 354 s
   PASS  power        4 of 4 items passed, 551 s
           note: each pic_part counts with the 194.9 mW of its own run
   PASS  gatesim      24 of 24 items passed, 587 s
   FAIL  ir           0 of 2 items passed, 935 s
           fail drop/VDD: 4.2344 % (at most 2), 26.7 mV at u_part2 (344.628, 177.477)
           fail drop/VSS: 4.2644 % (at most 2), 26.9 mV at u_part3 (477.684, 177.093)
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=889.74

The IR row stays in signoff/pending: it had been taken out on the strength
of the first reading and was put back before any commit. With it,
``--only ir,levels`` ends open:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 783 s
           fail drop/VDD: 4.2344 % (at most 2), 26.7 mV at u_part2 (344.628, 177.477) [open: ...]
           fail drop/VSS: 4.2644 % (at most 2), 26.9 mV at u_part3 (477.684, 177.093) [open: ...]
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PARTIAL pic_top (not signed off): 1 passed; open: ir; ...

So on the configuration of this commit every failing item of the top stands
on a pending row: ir (the locked power table misstates the requirement),
equiv and rtl (rows of the tool), though no single whole run shows it. On
that last solve the project's scripts read 0.237% (VDD) and 0.297% (VSS) at
the sensor's pins, and 4.812% for the sum over both levels on VSS
(``make check-ir-sensor-pic_top check-ir-total-pic_top`` with
``IR_FILES_pic_top`` set to that run's folder).
