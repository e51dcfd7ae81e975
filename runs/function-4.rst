=====================================================
Function 4: frozen cycles at the pins, droop at lanes
=====================================================

Two weaknesses of the release's testbenches were closed after release 1.1.

Frozen cycles
=============

The partition's register files run on the free clock, and the lane
qualifies their read and write enables with ``advance``. A read or write in
a frozen cycle with a valid entry held was not seen at the macros' pins,
only by the lane's RTL assertion, which mutants run without. The register
file's simulation model now fails any enable at an edge that the testbench
marks as frozen, from its own copy of the partition's stall register, and
the testbench checks at the end of every run that all 20 macros were judged
and read and wrote as often as its copy of the lanes' valid bits predicts.
A new run, ``+test=frozen +seed=5``, stalls often and briefly with entries
held (specification, Bin state).

Two hand-made mutants of ``rtl/pic_lane.sv`` (copies outside the
repository, assertions removed) were run against it:

============================================  ==========================  ==========================
change                                        testbench before            testbench after
============================================  ==========================  ==========================
``&& advance`` dropped from the read enable   6 of 7 runs fail (words)    fails at the first frozen
                                                                          edge, ``frozen_read``
``&& advance`` dropped from the write enable  7 of 7 runs pass            fails at the first frozen
                                                                          edge, ``frozen_write``
============================================  ==========================  ==========================

A netlist synthesized from the write-enable copy failed sign-off's
gate-level runs of every run that freezes the lanes, from all four starts.
With the package left out of a file list the model does not compile, and
with the old model the run fails on "0 register-file models registered, 20
expected".

Sign-off's function checks of the partition on the working files (``signoff
run signoff/pic_part.toml --only bench,coverage,mutants``):

.. code-block:: text

   PASS  bench        11 of 11 items passed
   coverage: lines 258 of 258, branches 115 of 115
   mutants: all 30 of 30 caught (2 proved equivalent, 1 set aside), control 20 of 20

The top's design and bench checks passed with the new model list (14 of 14
and 16 of 16).

Droop at every lane
===================

Sign-off's testbench takes the droop figure where the walker stops taking
primitives, and sign-off refuses a testbench that binds into the design, so
the lane measurement lives in a probe file that only the project's droop
checks compile (specification, Droop stall). With ``u_part2``'s stall
delayed by one register, in the RTL or in the routed netlist:

.. code-block:: text

   walker: prim_ready fell 4 edges after the alert rose, rose 4 edges after it fell
   lane 4 (u_part2 g_lane[0]): gated clock stopped at edge 5, pulsed again 5 edges after the alert fell
   lane 5 (u_part2 g_lane[1]): gated clock stopped at edge 5, pulsed again 5 edges after the alert fell
   droop on the RTL: 5 cycles (limit 4): FAIL

The old testbench with the same change printed 4 and passed. On the clean
design:

==================================  ============================================  ======
run                                 command                                       figure
==================================  ============================================  ======
sign-off's bench, walker            ``signoff run signoff/pic_top.toml --only     4
                                    design,bench``
RTL, walker and 8 lanes             ``make check-droop-lanes-pic_top``            4
routed netlists of runs/signoff-    ``make check-droop-netlist-pic_top``          4
release-4, walker and 8 lanes
==================================  ============================================  ======

Every lane stopped at edge 4 and pulsed again 4 edges after the alert fell.
``make check-faults-droop-lanes`` and ``make check-faults-droop-netlist``
failed as expected on the late partition and on a run without probes.
Sign-off's mutation check of the top passed with the new testbench (30 of
30, control 20 of 20).

Gate level
==========

Sign-off's gate-level check was then run with both testbenches at commit
42b4ae4 on the release build of runs/signoff-release-4 (``signoff run
signoff/LEVEL.toml --only gatesim``), so the frozen-cycle check ran on the
partition's synthesized and routed netlists:

.. code-block:: text

   PASS  gatesim      16 of 16 items passed, 132 s      (pic_part)
   final/test=frozen,seed=5 | passes from seed1, seed2, seed3, ones
   register files: 20 models, 2657 judged edges, 338 frozen (freezes of 1, 2 and 3 or more edges: 7, 5 and 60)
   PASS  gatesim      24 of 24 items passed, 625 s      (pic_top)
