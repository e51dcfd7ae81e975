================================================
Budgets 2: the partition tightened after release
================================================

The budget script (``make handoff-budgets``) on the routed top of the release
layout, the clean build of commit 2fa48ad, found one functional port group
above the partition's constraint, and three more whose routed figure left
less than the 40 ps of margin that the budgets keep (specification, Partition
budgets):

.. code-block:: text

   port         direction   u_part0   u_part1   u_part2   u_part3     worst  budget present
   stall        input         217.1     274.6     187.6     154.3     274.6     320     260
   entry_index  input         340.8     340.4     373.2     313.2     373.2     420     400
   word_last    output         86.3     101.2      86.9     104.2     104.2     150     140
   hold_req     output        370.1     165.9     279.9     473.5     473.5     520     480

Each of the four was set to its new budget, in constraints/pic_part_common.sdc
and in the partition's sign-off configuration, and the other groups kept their
larger constraints. Both levels were then laid out again from these files
(4 threads), and the budget script was run on the new top:

.. code-block:: text

   port         direction   u_part0   u_part1   u_part2   u_part3     worst  budget present
   rst_n        input         428.8     384.8     471.0     500.2     500.2     550     560
   stall        input         213.7     157.1     185.0     142.5     213.7     260     320
   entry_valid  input         247.5     241.0     276.3     283.0     283.0     330     380
   entry_kind   input         268.7     249.0     258.9     267.7     268.7     310     370
   entry_bin    input         288.9     256.1     288.8     287.6     288.9     330     420
   entry_index  input         340.8     328.8     317.5     274.6     340.8     390     420
   word_ready   input         256.2     227.8     251.4     235.9     256.2     300     350
   word_valid   output        402.6     347.0     419.8     396.3     419.8     460     510
   word_data    output         79.3      96.0      95.9     109.7     109.7     150     150
   word_bin     output         72.5      93.2      90.9      98.2      98.2     140     140
   word_last    output         71.7     100.0      87.5      99.1     100.0     150     150
   hold_req     output        425.5     135.1     272.3     341.9     425.5     470     520
   port groups whose routed figure is over the partition's constraint: 2

The two groups over their constraint are the scan groups, which keep 250 ps in
functional mode and carry no data there. Every functional group now lies under
the partition's constraint with its full margin, so the loop closed in one
round. The stall port of u_part1, 274.6 ps on the release top, reads 157.1 ps
on the new one, where the top's clock tree and repairs came out differently.
The clock reaches the latest partition register 544.9 ps after the top's
clock port at most, and the four partition clock pins lie 5.9 ps apart.

The partition's sign-off slack checks on the new layout
(``signoff run signoff/pic_part.toml --only slack,electrical``) passed.

The top's slack checks (``signoff run signoff/pic_top.toml --only
slack,electrical``) passed on the new top as well.

=====================  ====================  ====================
figure                 release layout        new layout
=====================  ====================  ====================
pic_part setup SS      +48.3 ps              +50.4 ps
pic_part hold          +7.1 ps               +10.2 ps
pic_top setup SS       +31.4 ps              +17.6 ps
pic_top hold           +8.8 ps               +8.1 ps
=====================  ====================  ====================

Not run on the new layout: the whole sign-off at either level, flat timing,
the grid solves and the project's own checks. The layout is not signed off,
and release 1.0 keeps the release layout.
