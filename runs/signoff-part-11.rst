=============================================================
Partition sign-off run 12: make signoff from a clean checkout
=============================================================

``make signoff`` ran in a clean clone of commit bf02e5e with an empty build
folder: both levels were rebuilt to GDS (the partition's layout came out
byte for byte as in its runs 10 and 11, the top's as run C of
runs/backend-top-6), and the partition's whole sign-off run followed.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 885 s
   PASS  drc          3 of 3 items passed, 1360 s
   PASS  mutants      2 of 2 items passed, 1417 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS pic_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ==================================
figure                      run 12
==========================  ==================================
setup func SS / TT / FF     +60.3 / +175.4 / +204.5 ps
hold func SS / TT / FF      +23.3 / +14.3 / +6.6 ps
setup shift SS              +2,666.7 ps
IR drop, VDD / VSS          0.438% / 0.447% (limit 1%)
power                       164.9 mW
cells                       43,755 synthesized
die                         22,499 um2 (goal at most 22,725)
mutants                     30 of 30, control 19 of 20
==========================  ==================================

The surviving control mutant is the one at rtl/pic_lane.sv line 120 (an
idle read of the bin state), as before. The DRC deck's markers in stock
rules were not judged, as the sign-off command does for ASAP7.
