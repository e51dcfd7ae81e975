================================
Partition sign-off, runs 3 and 4
================================

The whole sign-off run of pic_part on the layout of commit ce06483 (the ECO
with the scan-enable repair), with ``--record``, on 8 cores, took 46 minutes.

It passed 27 checks, among them slack (36 items), electrical (13), routing,
drc, lvs, equiv, rtl, gatesim, ir, clocks, sdc, constrained and exceptions,
and failed one: record, whose pending row had nothing left under it once the
run had written runs/signoff.csv. Frozen, antenna, rebuilt, levels, goals
and faults did not apply.

==================  ==============
figure              value
==================  ==============
setup slack at SS   +68.2 ps
hold slack at FF    +8.3 ps
synthesized cells   43,659
cell area           7,939.2 um2
die area            21,324.4 um2
wire length         488,459 um
power at SS         194.0 mW
timed endpoints     42,874
==================  ==============

The pending row was removed and the figures committed (commit cd0d74c), and
run 4 on the same layout, 48 minutes on 8 cores, gave SIGNOFF PASS with the
same figures. Its report, less the notes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 76 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  size         2 of 2 items passed, 85 s
   PASS  structure    6 of 6 items passed, 94 s
   PASS  bench        9 of 9 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  macros       7 of 7 items passed, 204 s
   PASS  crossings    2 of 2 items passed, 244 s
   PASS  lvs          7 of 7 items passed, 459 s
   PASS  equiv        6 of 6 items passed, 477 s
   PASS  electrical   13 of 13 items passed, 739 s
   PASS  parasitics   3 of 3 items passed, 741 s
   PASS  slack        36 of 36 items passed, 745 s
   PASS  corners      11 of 11 items passed, 746 s
   PASS  rtl          6 of 6 items passed, 879 s
   PASS  routing      6 of 6 items passed, 1246 s
   PASS  gatesim      12 of 12 items passed, 1246 s
   PASS  power        3 of 3 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 1554 s
   PASS  mutants      2 of 2 items passed, 1577 s
   PASS  ir           2 of 2 items passed, 1577 s
   PASS  exceptions   3 of 3 items passed, 2897 s
   PASS  clocks       10 of 10 items passed, 2898 s
   PASS  constrained  19 of 19 items passed, 2898 s
   PASS  sdc          20 of 20 items passed, 2899 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS pic_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

