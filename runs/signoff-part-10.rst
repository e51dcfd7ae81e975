================================================
Partition sign-off run 11: the new locked limits
================================================

The partition's whole sign-off ran on the layout of its run 10, rebuilt from
commit 573c4a1 with every output unchanged but the GDS, which is now written
without timestamps, and with the locked limits of commit 6dc120e (no
macro_mw, a cell ceiling of 88,000 and a die-area goal of 22,725 um2). Lock
was not applicable, since the run was made in a copy of the checkout
without the locked folder beside it.

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   FAIL  record       13 of 14 items passed, 0 s
           fail power_mw: 164.9, recorded as 194.9 (within 3.9)
   SIGNOFF FAIL pic_part (not signed off): 27 passed; failed: record

Every other check passed with the figures of run 10 (setup +60.3 ps at SS,
hold +6.6 ps at FF, die 22,499 um2). The power figure fell by the 30 mW
that macro_mw had added to the twenty register files, so it was recorded
again with ``--only power --record`` (commit 610f424). The top's power
check then counts each partition at 164.9 mW.
