===========================================================
Clock tree, run 1: a branch of its own for every clock gate
===========================================================

The top's clock tree stage was rebuilt so that its gated registers no longer
depend on where the placer puts them, and it now ends with a check of every
clock group against the clock budget. The structure is described in the
specification, section Clocking. All runs used the working tree at commit
c103250 with the files of this change, the partition of sign-off run 10
(not rebuilt) and the tree stage at SS, each tree then going through the
hold stage at FF. Routing, the ECO and sign-off were not run.

Cause
=====

Before the change every clock gate of a quarter hung off one gate tap tree
and stood wherever the placer had put it, with its registers behind a tree
of its own. That tree was as deep as the registers were spread. The write
queue's side-band entries (``u_writer.u_queue.g_side[*]``, 39 registers a
gate) were spread over 80 to 90 um on one placement and over 25 to 70 um on
another, so their groups came from 475 ps to 572 ps, and the trunk could only
move a late gate to an earlier tap. On today's placement of the new RTL the
earlier tree gave:

.. code-block:: text

   clock trunk: 79 clock gates take their clock from further up the tree
   clock trunk: all top registers (24605) from 470.8 to 572.1 ps, spread 101.3 ps, target 485.0 ps

Change
======

Each gate is now copied per region of its registers (45 um, 128 registers),
sized by its fanout and placed at the centroid of its registers, and each
gate or copy gets its own chain of two buffers from the gate tap, straight up
from the gate to the band's top row. The tree builder then builds the trees
along the row and behind the gates, and the trunk's padding brings every
group to the partitions' mean register arrival as before. The stage then
checks every group and fails when one is out of budget. The first version
left the chain heads at the trunk's own height, where no rows are, and the
legalizer moved them up to 59.2 um, out of the column regions. Every chain
cell now takes the nearest row spot, and the largest move at that
legalization is 18.3, 8.5 and 7.8 um on the three placements below.

Three chain stages were tried first: 264 of 615 groups on the snapshot's
placement came past the target and were moved up their chains. With two
stages this fell to 12, and the latest group was 17.0 ps past the tolerance.

Results
=======

Three placements were used: the snapshot's (A, the top of sign-off run 3),
the one from today's RTL (B) and one more from a later change to the top's
common constraints (C). The earlier tree was run on each with the previous
scripts for the before figures (on A, the snapshot's own tree stage). Skew
and insertion are over every core_clk sink of both levels, with the
partitions' registers taken from their view. Hold buffers are those of the
tree stage plus those of the hold stage. WNS and TNS are the tree stage's
own timer at SS.

=========  ======  =====  ==========  =========  ======  =========  ===============  ===============  ========
placement  tree    gates  top spread  SS skew    latest  FF skew    hold buffers     WNS, TNS         enable
=========  ======  =====  ==========  =========  ======  =========  ===============  ===============  ========
A          before  228    80.9 ps     80.9 ps    550.8   69.1 ps    1,507 + 10,810   -89.5, -302.4    +7.96
A          after   615    34.5 ps     69.5 ps    540.9   42.3 ps    522 + 12,072     -82.7, -377.6    -24.94
B          before  230    101.3 ps    101.3 ps   572.1   66.0 ps    2,075 + 9,564    -84.5, -130.5    +18.66
B          after   489    36.8 ps     71.0 ps    542.1   45.7 ps    359 + 11,760     -87.9, -129.1    +0.74
C          before  230    73.3 ps     73.3 ps    542.9   70.6 ps    1,363 + 12,209   0, 0             +44.77
C          after   515    35.6 ps     69.4 ps    538.7   40.7 ps    348 + 11,031     0, 0             +5.58
=========  ======  =====  ==========  =========  ======  =========  ===============  ===============  ========

The top spread covers the top's registers and the memory buffers' inputs,
as the trunk's own line gives it. The latest sink is in ps at SS, and after
the change it is always a memory clock pin (36 to 38 ps past the partitions'
latest register), because the memory's buffer follows its padded leaf. The
last column is the worst setup slack at a gate enable in ps. The worst
setup path on A and B is ``scan_out[3]``, as before the change. The
check's summary on B reads:

.. code-block:: text

   clock trunk: 489 clock gates by region, 259 of them copies
   clock trunk: 489 gate chains of 2 stages, 978 buffers
   clock trunk: 7 clock gates take their clock from further up their chain, the latest group 9.5 ps past the tolerance
   clock trunk: all top registers (24605) from 471.1 to 507.9 ps, spread 36.8 ps, target 485.0 ps
   clock check SS: 508 groups, sinks from 471.1 to 542.1 ps, skew 71.0 ps (limit 120.0), latest 542.1 ps (limit 650.0), 0 groups out, 0 groups more than 40.0 ps outside the partition registers
   clock check FF: 508 groups, sinks from 302.5 to 348.2 ps, skew 45.7 ps (limit 120.0), latest 348.2 ps (limit 650.0), 0 groups out, 0 groups more than 40.0 ps outside the partition registers

The tables below gather the groups at SS by unit, in ps. Before and after
give the number of groups and their earliest and latest sink, and skew is
the largest skew inside one group after the change.

Placement A:

========================================  ======  =====  =====  ======  =====  =====  =====
groups                                    before  min    max    after   min    max    skew
========================================  ======  =====  =====  ======  =====  =====  =====
memories                                  11      509.3  541.0  11      504.2  540.9  0.1
register taps                             4       469.9  509.3  4       471.4  505.9  34.4
partitions (view)                         4       471.7  504.6  4       471.7  504.6  32.4
u_writer.g_lane[*].u_alloc entries        48      473.1  537.7  57      475.3  503.5  15.8
u_dispatch.g_gate[*]                      4       475.2  508.9  24      472.1  501.7  19.3
u_writer.u_queue.g_side[*]                128     474.4  550.8  347     474.7  500.0  17.9
u_writer.g_lane[*].u_beat open words      32      473.8  539.3  98      473.9  496.1  5.8
u_walker                                  1       477.5  494.6  8       475.4  495.2  19.7
u_writer.u_master                         1       486.9  490.5  7       476.2  493.7  7.9
u_writer.g_lane[*].u_beat full            8       480.0  548.2  38      475.7  492.9  3.2
u_writer.u_queue prefetch and hold        4       476.7  533.0  28      475.9  492.4  4.4
u_writer.u_arbiter                        2       478.9  494.8  8       474.9  490.2  4.7
========================================  ======  =====  =====  ======  =====  =====  =====

Placement B:

========================================  ======  =====  =====  ======  =====  =====  =====
groups                                    before  min    max    after   min    max    skew
========================================  ======  =====  =====  ======  =====  =====  =====
memories                                  11      506.4  538.3  11      510.4  542.1  0.1
register taps                             4       470.8  508.3  4       471.1  507.9  33.6
partitions (view)                         4       471.7  504.6  4       471.7  504.6  32.4
u_dispatch.g_gate[*]                      4       474.1  505.1  24      473.5  500.0  20.1
u_writer.g_lane[*].u_alloc entries        48      473.5  519.6  55      475.2  496.0  17.8
u_writer.u_queue.g_side[*]                128     474.6  572.1  201     474.9  495.9  15.1
u_writer.g_lane[*].u_beat open words      32      473.3  543.0  100     474.1  494.3  17.6
u_walker                                  1       474.6  492.3  8       474.7  493.7  18.7
u_writer.u_queue prefetch and hold        4       511.5  543.5  38      475.3  493.2  7.7
u_writer.g_lane[*].u_beat full            8       476.1  519.8  40      474.8  492.5  17.7
u_writer.u_arbiter                        2       487.1  538.9  8       475.0  491.1  2.3
u_writer.u_master                         3       476.5  502.8  15      475.1  490.6  2.4
========================================  ======  =====  =====  ======  =====  =====  =====

The check
=========

The check was seen to fail on two bad inputs. With six BUFx2 put ahead of
the gate of ``u_writer.u_queue.g_side[7]`` on a finished tree it stopped the
session:

.. code-block:: text

   u_writer.u_queue.g_side\[7\].u_gate.u_icg                        19    642.5    643.3     0.8    138.7  OUT
   clock check SS: 634 groups, sinks from 470.7 to 643.3 ps, skew 172.6 ps (limit 120.0), latest 643.3 ps (limit 650.0), 1 groups out, 1 groups more than 40.0 ps outside the partition registers
   clock check SS failed: 1 groups out of budget, skew over both levels 172.6 ps

Without the partition's view among the libraries it stopped with ``clock
check: no timing view of pic_part among the libraries``. To see the stage
fail as a whole, the tree stage was run on B from a scratch copy of the
settings with the skew limit at 60 ps. The window then ended at 531.7 ps,
five memory groups lay past it, the session exited with status 1 and the
layout was written as ``5_cts_out`` only:

.. code-block:: text

   clock check SS: 508 groups, sinks from 471.1 to 542.1 ps, skew 71.0 ps (limit 60.0), latest 542.1 ps (limit 650.0), 5 groups out, 0 groups more than 40.0 ps outside the partition registers

Weaknesses and what was not checked
===================================

- The gate enables lost margin. On A the worst is
  ``u_writer.u_master.u_channel_gate.u_icg_region1/ENA`` at -24.94 ps
  after the tree stage's repair (+7.96 ps at the old gate), because the
  gate's 328 registers span 209 um and the enable now reaches seven copies.
  On B and C the new ``u_address_gate`` copies keep +0.74 and +5.58 ps.
  Whether the ECO closes the enable on A was not run.
- Setup TNS after the tree stage rose on A from -302.4 to -377.6 ps. On B
  and C it stayed.
- Hold buffers in the tree and hold stages together changed from 12,317 to
  12,594 on A, from 11,639 to 12,119 on B and from 13,572 to 11,379 on C.
  Every run stayed far from the count at which hold repair stopped before
  (16,649), and the cause of the rise on A and B was not analysed.
- The change adds cells: 387, 259 and 285 gate copies and 1,230, 978 and
  1,030 chain buffers on A, B and C.
- Between 100 and 137 chain cells a placement stand more than 5 um beside
  the straight line above their gate (at most 16.0 um), where a tile-state
  macro lies on that line.
- The check reads the late rise arrival at every sink on placement
  estimates. Fall edges, early arrivals, routed parasitics and TT were not
  checked, and neither was the hclk tree.
- The FF check ran in a session of its own on each hold stage's result,
  because the hold stage does not yet source it. The make rule of the tree
  stage does not yet list the check's script among its inputs.
- The 40 ps budget between the top's and the partitions' registers is
  counted, not enforced. The memory pins come 36 to 38 ps past the
  partitions' latest register.
- The layout netlist with the gate copies was not compared with the RTL by
  the equivalence checker, not simulated, and not timed in shift mode.
