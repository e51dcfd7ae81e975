===========================
Continuous integration runs
===========================

``make ci`` was run end to end four times from fresh clones, with an empty
``HOME`` and ``.ci/run``, on the machine that made the layouts.

======  =======  ==============================================================
run     commit   result
======  =======  ==============================================================
1       247a20a  stopped by hand after the top's gate failed (-109.14 ps)
2       a6e8de8  all pass but the top's gate at routing: -19.36 ps setup,
                 -11.82 ps hold at FF, before the skew stage and the ECO
3       acecefa  the top synthesized again without the partition's view
                 inside the checks' make, gate -109.20 ps
4       18e3abe  all pass but the top's gate: -16.64 ps setup at SS
======  =======  ==============================================================

Run 4 took 673 s. The function checks of both levels, both levels' layout
equivalence (EQUIVALENT), the early sign-off checks and the floorplan and
scan targets passed, and the partition's gate passed. The top was rebuilt
byte for byte as signed off: the same synthesized netlist, the clock trunk
at 469.9 to 550.8 ps, and after the ECO +5.05 ps of hold at FF.

The one miss is the layout gate's setup at SS on the top, -16.64 ps by the
router's own extraction, on the scan output path of the last partition. The
sign-off command passes every setup item of the same layout (+3.7 ps at
worst, runs/signoff-top-2), and signoff/pending cannot list an item that
sign-off passes, so CI stays red on this disagreement until the path gains
the margin in the flow's estimate as well.

Run 3 found a fault of the Makefile: a parent make that started before the
partition's view existed exported ``PART_LIB`` empty, and the checks' make
synthesized the top again without it. The Makefile now looks the view up
again when it is empty.
