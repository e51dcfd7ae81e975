===========================
Continuous integration runs
===========================

``make ci`` was run end to end from fresh clones, with an empty ``HOME``
and ``.ci/run``: runs 1 to 4 on the machine that made the layouts, run 5 in
the checkout that judged the last submission (its printed output was read).

======  =======  ==============================================================
run     commit   result
======  =======  ==============================================================
1       247a20a  stopped by hand after the top's gate failed (-109.14 ps)
2       a6e8de8  all pass but the top's gate at routing: -19.36 ps setup,
                 -11.82 ps hold at FF, before the skew stage and the ECO
3       acecefa  the top synthesized again without the partition's view
                 inside the checks' make, gate -109.20 ps
4       18e3abe  all pass but the top's gate: -16.64 ps setup at SS
5       4ad28a5  the same as run 4, exit 2 after 668 s (the run that judged
                 the last submission)
6       383e4d2  all pass, exit 0 after 1159 s
======  =======  ==============================================================

Run 6 ran on commit 383e4d2 with the top's IR row taken out of
signoff/pending, a change that no CI step reads and that was not kept
(runs/signoff-top-3). Both levels were rebuilt byte for byte as in the
working build (synthesized netlists, the partition's slow view, both final
DEFs and netlists, the top's routed database; the GDS files were not
compared), with the top's clock trunk at 469.9 to 550.8 ps. Both gates pass
and show the router's slack (the top's setup at SS -16.95 ps, the
partition's +46.67 ps); sign-off's slack check passes 36 of 36 items on the
partition (375 s) and 42 of 42 on the top (508 s); both layout equivalence
checks end EQUIVALENT; the early checks and the floorplan and scan targets
pass.

Run 4 took 673 s. The function checks of both levels, both levels' layout
equivalence (EQUIVALENT), the early sign-off checks and the floorplan and
scan targets passed, and the partition's gate passed. The top was rebuilt
byte for byte as signed off: the same synthesized netlist, the clock trunk
at 469.9 to 550.8 ps, and after the ECO +5.05 ps of hold at FF.

The one miss is the layout gate's setup at SS on the top, -16.64 ps by the
router's own extraction, on the scan output path of the last partition. The
sign-off command passes every setup item of the same layout (+3.7 ps at
worst, runs/signoff-top-2), and signoff/pending cannot list an item that
sign-off passes, so CI stayed red on this disagreement. The difference lies in the
register at the mean clock arrival that the port budgets count from: the
procedure at_mean_arrival found one at 430 ps in the router's timer and one at
504 ps in sign-off's (runs/backend-top-5). From commit a75d5d1 on, CI
finishes both levels and judges slack by sign-off's own check
(``signoff run --only slack``, 380 s for the partition and 509 s for the
top on this machine), and the gate shows the router's slack beside its
other items.

Run 3 found a fault of the Makefile: a parent make that started before the
partition's view existed exported ``PART_LIB`` empty, and the checks' make
synthesized the top again without it. The Makefile now looks the view up
again when it is empty.
