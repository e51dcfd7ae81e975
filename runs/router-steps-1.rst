===================
Router steps, run 1
===================

The project's floorplan checks, parasitics estimate and grid solve, and the
hand-off's endpoint lists and port timing comparison, ran in OpenROAD without
having been tried in the router. Each was run under both tools on the same
inputs: a copy of the finished build of commit 524bceb (both levels routed,
with views and GDS), the working files after that commit, and for the grid
solve the power tables and voltage files of that build's sign-off runs. The
make targets were called with ``OPENROAD`` set to the router's command
(``PNR``) or to OpenROAD's, with 4 threads in every session. Where a rule
named one tool already, it was changed between the two runs.

=============================  ===============================  ==============================  ========
step                           router                           OpenROAD                        runs in
=============================  ===============================  ==============================  ========
floorplan checks               same lines, 0 failed             0 failed                        router
parasitics estimate            2,074 constant nets left out,    reference                       OpenROAD
                               2 nets of the top differ
grid solve, sign-off's power   2 failed                         0 failed                        OpenROAD
grid solve, specified power    7.829 and 7.895 mV               6.724 and 6.849 mV              OpenROAD
unconstrained endpoints        83 in each mode                  0 (func), 26,997 (shift)        OpenROAD
port timing comparison         0 failed, slacks up to 16.2 ps   0 failed                        OpenROAD
                               apart
=============================  ===============================  ==============================  ========

Floorplan checks
================

``make check-floorplan-LEVEL`` read the placed DEF and ``make
check-floorplan-final-LEVEL CHECK_STAGE=signoff`` the final DEF of each
level, with ``CHECK_DEF_pic_part`` and ``CHECK_DEF_pic_top`` set to the
flow's ``final.def``. Both tools printed the same PASS, FAIL, INFO and note
lines in all four, each ending in 0 failed. The final check of the top took
15 s in the router and 209 s in OpenROAD.

After the move ``make check-faults-floorplan`` stopped at its first case
with either tool. This layout has ``hold_req`` on M5, and the case expected
the pin's layer to be M3::

  FAIL signal pins on their edges: 380 of 381 {hold_req (north M5)}

The case's pattern now takes any layer of the moved pin, and the whole
target then ran in the router with every bad input failing as expected and
the clean top passing. OpenROAD printed the same lines on all seven cases.

Parasitics estimate
===================

The router's first run stopped with::

  ERROR 0 of 3 skipped nets found in the parasitics

Its SPEF names the nets through a name map (``*D_NET *3``), and the script
looked for the skipped clock nets by name. The script now reads a name map,
and both tools then left out the same clock nets (``core_clk``,
``_11142_`` and ``_11143_`` of the partition, ``core_clk`` of the top).
Total capacitance of each net, from ``make CHECK_DIR=DIR
DIR/estimated/LEVEL.spef``:

=========  ==============  ============  ===========  ==================  ===========================
level      OpenROAD nets   router nets   equal nets   differing nets      left out by the router
=========  ==============  ============  ===========  ==================  ===========================
pic_part   50,406          49,084        49,084       0                   1,322 (tie cells)
pic_top    70,402          69,650        69,648       2                   727 (tie cells), 25 constant
                                                                          outputs behind a buffer
=========  ==============  ============  ===========  ==================  ===========================

Equal means equal to the sixth digit that both print. The two nets that
differ are ``net10721`` (4.481 fF in OpenROAD, 4.310 fF in the router,
-3.8%) and ``net1560`` (5.020 and 5.042 fF, +0.4%). Over the nets that both
write the totals agree to 0.13 fF in 185,532 fF at the top. The nets left
out carry constants and no timing, but the estimate is not the same, so it
stays in OpenROAD.

The effect on the flat checks was not measured. At the placed stage they
stop before timing with either estimate, because the placed netlists hold
the tap cells::

  ERROR cells without a timing view: TAPCELL_ASAP7_75t_L (13884)

Grid solve
==========

``make check-ir-grid-pic_top`` solved the final DEF of the top at the
specification's power (308.567 mW), with the top's power table from its
sign-off run:

=========  ====================================  ====================================  ======
solve      VDD                                   VSS                                   wall
=========  ====================================  ====================================  ======
OpenROAD   6.724 mV, 1.067% at                   6.849 mV, 1.087% at                   292 s
           ``clk_chain15983`` (442.206, 81.81)   ``clk_chain16163`` (323.406, 81.54)
router     7.829 mV, 1.243% at                   7.895 mV, 1.253% at                   16 s
           ``PHY_EDGE_ROW_296_6_Left_877``       ``PHY_EDGE_ROW_297_6_Left_878``
           (323.136, 81.27)                      (323.136, 81.54)
=========  ====================================  ====================================  ======

Both pass the top's 2% limit (specification, Power). Pin by pin the two differ by up to 3.07 mV
(VDD) and 3.74 mV (VSS). ``make check-ir-compare-pic_top`` then solved the
same layout with sign-off's powers (760.631 mW, each partition at its run's
164.222 mW) and compared each solve with sign-off's own. OpenROAD::

  VDD   own  11.876 mV at u_part2 (344.628, 177.477)  sign-off  11.881 mV at u_part2 (344.628, 177.477)  -0.0%  0.0 um  PASS
  VSS   own  12.190 mV at u_part3 (477.684, 177.093)  sign-off  12.196 mV at u_part3 (477.684, 177.093)  -0.0%  0.0 um  PASS

The router::

  VDD   own  10.770 mV at u_writer.g_lane[2].u_alloc.u_tile_state.u_macro (154.556, 63.696)  sign-off  11.881 mV at u_part2 (344.628, 177.477)  -9.4%  221.5 um  FAIL
  VSS   own   9.305 mV at u_writer.g_lane[0].u_alloc.u_tile_state.u_macro (21.5, 63.312)  sign-off  12.196 mV at u_part3 (477.684, 177.093)  -23.7%  470.2 um  FAIL
  own solve against sign-off: 2 failed

A trial at the partition, outside make, solved its final DEF with the power
table of its sign-off run (164.222 mW), fed at four points on each of its 34
M6 straps per net, points chosen for the trial. OpenROAD read 25.006 mV
(VDD) and 24.936 mV (VSS), the router 25.887 and 25.676 mV (+3.5% and
+3.0%), both at the same register file of lane 1. The router therefore
differs also where no partition instance draws current.

Hand-off endpoint lists
=======================

``make handoff-sdc-func handoff-sdc-shift`` ran twice, the constraints
written by OpenROAD both times and the endpoint lists by one tool or the
other. Each tool found the flow's and the written constraints to leave the
same endpoints unconstrained, so every verdict was PASS, but the lists
differ:

=====  =============================================  ==========================
mode   OpenROAD                                       router
=====  =============================================  ==========================
func   0                                              83
shift  26,997: 328 output ports and 26,669 register   83
       and partition pins (18,217 SI, 7,092 D)
=====  =============================================  ==========================

The router's 83 are the input ports that drive nothing in the netlist
(``ahb_haddr``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans``, ``axi_bid``,
``axi_bresp`` and ``prim_data`` bits), in both modes, and none of them is in
OpenROAD's shift list. The hand-off faults (``make check-faults-handoff``)
were also run with this script and the port timing in the router, and all
ten bad inputs failed as expected, ``no_scan_in`` among them.

Port timing
===========

``make handoff-lib-LEVEL-CORNER`` ran for both levels at SS, TT and FF. Every
comparison passed in both tools (758 figures at the partition, 1,100 at the
top, 0 failed), but the slacks differ. Largest differences, router against
OpenROAD:

========  =======  =================  ===========================================
level     corner   model side         routed netlist side
========  =======  =================  ===========================================
pic_part  SS       0.01 ps            0.26 ps
pic_part  TT       0.00 ps            0.16 ps
pic_part  FF       0.01 ps            0.15 ps
pic_top   SS       0.09 ps            16.23 ps (hold of ``ahb_hrdata[6]``, 303.34
                                      against 319.57 ps), 36 figures over 1 ps
pic_top   TT       0.09 ps            11.22 ps, 39 figures over 1 ps
pic_top   FF       0.09 ps            8.53 ps, 42 figures over 1 ps
========  =======  =================  ===========================================

Not checked
===========

- The layout pictures were not tried, because the router draws none, and the
  written constraints were not tried again.
- The cause of the router's grid solve and timing differences was not
  looked for beyond the figures above.
- The estimate's difference was not carried into flat timing (see above).
- ``make ci`` and ``make check`` were not run with the moved floorplan
  checks.
