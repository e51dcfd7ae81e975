=====================
Own checks, run 1
=====================

The project's own checks ran at commit 287b931 on the routed partition of
sign-off run 6 (``CHECK_STAGE=signoff``, which reads that run's exported
netlist and DEF) and on the top's RTL. The top has no routed layout
(runs/backend-top-3), so its layout checks were not run.

====================================  ===========================================  ======  ====================
check                                 figure                                       result  bad input fails
====================================  ===========================================  ======  ====================
Vt mix, pic_part                      7,700 SLVT of 54,196 cells, 14.21%           pass    yes, 75% SLVT
scan shift, pic_part                  8 chains of 1,232 or 1,233 flops, 64 bits    pass    yes, chain 5 broken
final floorplan, pic_part             24 of 24 items, 62.5%, 122.472 x 183.708 um  pass    not run
four-state after reset, pic_top RTL   6 control outputs known in 533 samples       pass    yes
flat timing and clock tree            small fault inputs only                      -       yes, 6 of 6
IR scripts                            small fault inputs only                      -       yes, 7 of 7
====================================  ===========================================  ======  ====================

Not run: scan shift, Vt mix, final floorplan and four-state netlist checks of
pic_top, flat timing, flat insertion and skew, and the IR scripts for the
sensor's pins and the summed drop, since the top has neither a routed layout
nor a sign-off run. The faults for scan, Vt mix and four-state were run by
hand, as they have no make targets yet, and no bad input was run for the
partition's floorplan check.

Weaknesses: the scan check takes chain order and inversion from the netlist
that it simulates, so a wrong order that still reaches every flop is caught
only by the flop count; the four-state check does not sample ``axi_wlast``.
