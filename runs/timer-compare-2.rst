==========================================
The router's extraction against sign-off's
==========================================

The router's timing read the top's worst setup 7.4 ps below sign-off's and
the next endpoints up to 32 ps below (runs/timer-compare-1), and most of that
came from an extraction that gave the top's nets 16% more capacitance. The
cause was looked for on the partition of the clean build of commit 524bceb
(runs/signoff-release-4), whose sign-off run wrote its own SS parasitics.

Extraction
==========

Each extraction below read the same routed partition with the platform's
rules file. OpenROAD's ``extract_parasitics`` on the DEF that the flow writes
gave sign-off's parasitics exactly, net for net. The router's own
extraction, from its database or from the same DEF, did not, and removing the
supply wires before it did not bring it there either.

=========================================  =========  =========  ==========  ==========
extraction of the routed partition          total      ground     coupling    net ratio
                                            pF         pF         pF          5/50/95%
=========================================  =========  =========  ==========  ==========
sign-off's SS parasitics                    91.60      38.28      53.31       1
OpenROAD, flow's final DEF                  91.60      38.28      53.31       1.000 1.000
                                                                              1.000
router, its database (the flow)             98.73      63.81      34.91       1.042 1.128
                                                                              1.381
router, its database without supply wires   96.33      60.96      35.36       0.966 1.073
                                                                              1.298
=========================================  =========  =========  ==========  ==========

On the partition's timing, with the router reading either file:

=====================================  ===========  ======================  ======================
parasitics read by the router          worst setup  router's worst 20       sign-off's worst 20
                                       SS           against sign-off        against sign-off
=====================================  ===========  ======================  ======================
its own extraction                     +37.05 ps    -21.0 to -12.1 ps       -14.9 to -8.1 ps
OpenROAD's extraction                  +52.91 ps    -10.3 to +3.0 ps        -2.0 to +3.9 ps
sign-off                               +50.37 ps
=====================================  ===========  ======================  ======================

Flow trial
==========

The flow was then run with every extraction of routed wires (after
detailed routing, in each ECO round and for the partition's timing views)
done by OpenROAD on a DEF of the database, both levels from the same
commit, 4 threads, and sign-off's slack and electrical checks were run on
the result (``--only slack,electrical``).

=====================  ==========  ==========  ==========  ==========
figure                 release,    release,    trial,      trial,
                       router      sign-off    router      sign-off
=====================  ==========  ==========  ==========  ==========
pic_part setup SS      +37.04 ps   +50.37 ps   +52.91 ps   +50.34 ps
pic_part hold          +9.46 ps    +10.20 ps   +9.25 ps    +9.78 ps
pic_top setup SS       +9.46 ps    +17.60 ps   +48.58 ps   +45.94 ps
pic_top hold FF        +9.85 ps    +8.12 ps    +9.76 ps    +0.71 ps
=====================  ==========  ==========  ==========  ==========

The router's figures are the last report of its ECO stages (setup after the
last SS stage, hold after the FF stage), sign-off's the minimum over modes
and corners of its slack check.

Setup now agrees within 2.6 ps at both levels. The top's hold at FF does
not: on the same parasitics the router reads the worst hold endpoint,
``u_dispatch.stage1[355]/SI`` from ``stage2[63]``, at +10.40 ps and sign-off
at +0.71 ps. The launch and capture clocks come through different branches
of the gated tree (``u_icg_region2`` of ``g_gate[2]`` and ``u_icg_region9``
of ``g_gate[1]``), and at FF the router reaches the capture register at
328.9 ps where sign-off reaches it at 357.9 ps, with the largest stage
differences on the branch and leaf buffers that drive 30 fF or more
(``clk_branch_0`` 43.9 ps against 51.6 ps, ``clkbuf_leaf_11_clknet_gate_tap_1``
36.9 ps against 45.1 ps). Over the router's 400 worst hold endpoints at FF
the difference to sign-off runs from -7.7 ps to +10.1 ps. The electrical
check failed as well: six clock-gate test-enable pins of ``u_dispatch`` had
323 ps of slew at SS against a limit of 320 ps, which the router's repair
had taken as met.

Second trial
============

The top's ECO was then run again with hold repair at FF aiming at 20 ps
instead of 10 ps, to cover the router's shorter clock arrivals, and with 5%
of every slew limit kept in hand by the repair at SS. The partition's
layout came out unchanged.

=============================  ==============  ==============  ==============
top                            release build   trial 1         trial 2
=============================  ==============  ==============  ==============
hold buffers of the FF ECO     6,252           not kept        17,256
router, setup SS               +9.46 ps        +48.58 ps       +15.97 ps
sign-off, setup SS             +17.60 ps       +45.94 ps       +19.94 ps
sign-off, hold                 +8.12 ps        +0.71 ps        +11.33 ps
sign-off, slew at SS           met             6 pins over     1 pin over
                                               (323 ps)        (``hold51198/Y``,
                                                               324 ps)
=============================  ==============  ==============  ==============

The wider hold margin bought 11 ps of sign-off hold with 11,000 more buffers
than the release build and took 26 ps of setup, and one of the new hold
buffers, placed by the FF stage after the slew repair, broke the slew limit.

Conclusion
==========

The extraction gap is closed by taking sign-off's extractor: on the same
layout OpenROAD's extraction equals sign-off's, and with it the router's
setup agrees with sign-off's within 2.6 ps at both levels. A timer gap is
left. On the same parasitics the router's delays on the top's gated clock
tree at FF are shorter than sign-off's, by up to 10 ps of hold where launch
and capture come through different branches, and a flat hold margin covers
that only at the cost above. Neither trial passed sign-off's electrical
check, so the flow keeps its own extraction and release layouts are
unchanged. The trials' changes to the flow are kept beside this record as
runs/timer-compare-2.patch (against commit 524bceb, ``git apply``), of which
trial 1 is every hunk but those of ``flow/pic_top/eco.tcl`` and
``flow/pic_part/eco.tcl`` and the ``-slew_margin`` of
``flow/scripts/eco.tcl``. The cause of the router's clock-tree delays was
not looked for, and the 5 ps aim for the router's worst 20 paths is not met.
