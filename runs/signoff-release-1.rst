=============================================================
Release bars 1: make signoff from a clean checkout of 1f64de7
=============================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
1f64de7 with an empty build folder: both levels were rebuilt to GDS, the
partition's whole sign-off run (its run 13) and then the top's (its run 4)
followed, each at the release bars, four jobs at a time. The session that
ran it ended while the top's drc check was still running, so the top has
no verdict from this run, and ``make check`` did not run.

The partition
=============

.. code-block:: text

   PASS  slack        36 of 36 items passed, 958 s
   PASS  ir           2 of 2 items passed, 1803 s
   PASS  drc          3 of 3 items passed, 2670 s
   PASS  clocks       10 of 10 items passed, 3742 s
   figures: synth_cells=43850 die_area_um2=22499 core_area_um2=21829 cell_area_um2=7885.2
            wire_length_um=5.1751e+05 power_mw=163.75 period_ns=0.8333
            setup_slack_ns=0.048331 hold_slack_ns=0.007093 timed_endpoints=42874
   SIGNOFF PASS pic_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top
=======

Every check that ended passed but one:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1488 s
   PASS  gatesim      24 of 24 items passed, 2733 s
   PASS  ir           2 of 2 items passed, 3102 s
   FAIL  clocks       14 of 16 items passed, 3684 s
           fail slew/func/TT: 64.701 ps (at most 60), u_writer.g_lane[7].u_alloc.result_bin[0]$_DFFE_PP_/CLK; 24 of 24857 pins over
           fail slew/shift/TT: 64.701 ps (at most 60), u_writer.g_lane[7].u_alloc.result_bin[0]$_DFFE_PP_/CLK; 24 of 24857 pins over
   PASS  routing      6 of 6 items passed, 4527 s
   PASS  mutants      2 of 2 items passed, 5325 s

Slack per corner: setup SS +4.9, TT +133.3, FF +175.4 ps; hold SS +22.4,
TT +14.0, FF +8.5 ps; shift setup SS +2162.1 ps.

Diagnosis
=========

The 24 pins are the whole load of one net, clknet_pad17030, driven by the
pad buffer clk_pad17997 (BUFx6f_ASAP7_75t_SL). The last setup session of the
ECO (runs/backend-top-7) was suspected first, since the check had passed on
the build of commit bf02e5e, but the masters of the ECO's input and output
databases differ in five hold buffers only, none on a clock net.

The net's geometry gave the cause. The pad stood at (385.1, 46.4) um, beside
the leaf buffer clkbuf_leaf_24_clknet_tap_3 that fed it, while its 24
registers stood from (414.3, 67.2) to (420.8, 74.8) um: 80 um of wire on one
BUFx6f. The tree stage placed each leaf's chain of pad buffers at the leaf
buffer, on the assumption that the leaf buffer stands among its registers,
which it does not in every placement.

Fix
===

Commit 2fa48ad places each chain of pads at the centroid of its registers,
so that the leaf buffer (a BUFx12f) drives the long wire to the chain and the
last pad only its registers. The top was laid out again from the tree stage
on a copy of this build. The tree stage's own check read:

.. code-block:: text

   before  clock check SS: 544 groups, sinks from 473.5 to 543.0 ps, skew 69.5 ps (limit 120.0), latest 543.0 ps (limit 650.0)
   after   clock check SS: 544 groups, sinks from 473.5 to 537.8 ps, skew 64.3 ps (limit 120.0), latest 537.8 ps (limit 650.0)
   before  clock check FF: 544 groups, sinks from 307.4 to 348.0 ps, skew 40.6 ps (limit 120.0), latest 348.0 ps (limit 650.0)
   after   clock check FF: 544 groups, sinks from 307.4 to 344.6 ps, skew 37.2 ps (limit 120.0), latest 344.6 ps (limit 650.0)

Sign-off's clocks, slack and electrical checks on the rebuilt top (``signoff
run signoff/pic_top.toml --only clocks,slack,electrical``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 902 s
   PASS  slack        42 of 42 items passed, 904 s
   PASS  clocks       16 of 16 items passed, 2206 s
   figures: period_ns=0.8333 setup_slack_ns=0.031391 hold_slack_ns=0.008816

=======================  ==============  ==============
figure                   before          after
=======================  ==============  ==============
clock-pin slew, TT       64.7 ps, fail   pass
setup func SS / TT / FF  +4.9 / +133.3   +31.4 / +141.8
                         / +175.4 ps     / +185.7 ps
hold func SS / TT / FF   +22.4 / +14.0   +22.8 / +14.2
                         / +8.5 ps       / +8.8 ps
setup shift SS           +2162.1 ps      +2284.9 ps
=======================  ==============  ==============

The router's timer read +24.0 ps of setup at SS after the last ECO session,
7.4 ps below sign-off's +31.4 ps. The rebuilt top is byte for byte the top
of the clean build of commit 2fa48ad (runs/signoff-release-2).
