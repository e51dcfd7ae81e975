================================================
Port budget reference in the router and sign-off
================================================

The top's port budgets count from a reference register near the mean clock
arrival (the specification, section Timing). On the routed top the router
read these paths about 45 ps worse than sign-off, so its slack was shown by
the gate and not judged. This record finds the cause and compares the two
timers after the fix. Every figure below is from func mode at SS on the
layout that sign-off run 3 of the top timed: the flow's final database of
the top with sign-off's own SS parasitics of that run, read by the router
in a gate session. Flat timing read sign-off's exported netlists and
parasitics of both levels.

Cause
=====

Both branches of the constraints' helper look for the register whose
arrival, midway between early and late, lies nearest the mean of these
midpoints, at the one corner that the session loads. They count nearly the
same sinks.

======================================  ==================  ==================
core_clk at SS                          router              sign-off
======================================  ==================  ==================
rising-edge registers of the top        24,294              24,294
memory clock pins                       10                  0
partition clock pins, clock gates       0                   0
falling-edge or inverted registers      none on the top     none on the top
mean of the midpoints                   470.55 ps           470.44 ps
reference register                      u_dispatch.         u_walker.
                                        stage0[205]         entry[431]
======================================  ==================  ==================

The router's timer leaves out instances that it marks as macros, and it
marks the eight fakeregfile_128x64 (rclk) and the two fakeram7_64x256 (clk)
as memories, not as macros, so their clock pins stay in. Sign-off leaves out
every block master of the LEF. The arrivals at the common sinks agree within
0.23 ps. The picks therefore differ by name only: in the router the two
registers arrive at 436.81 and 436.62 ps early and at 504.30 and 504.50 ps
late, and hclk behaves alike (128.75 and 149.39 ps at either pick).

The 74 ps lies between the early arrival (about 430 ps) and the late
arrival (504 ps) of one register. The two timers take a reference pin's
arrival from different sides of the check.

=============  =================================  =========================
check          router                             sign-off
=============  =================================  =========================
input setup    late arrival                       late arrival
input hold     early arrival                      early arrival
output setup   early arrival, with reconvergence  late arrival, no credit
               credit against the launch path
output hold    late arrival, less that credit     early arrival, no credit
=============  =================================  =========================

With sign-off's own reference register forced in the router, scan_out[3]
still read the same:

.. code-block:: text

   router:    1269.9240 ^ u_walker.entry[431]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                22.8896 1267.8135   clock reconvergence pessimism
               -20.9567   slack (VIOLATED)
   sign-off:     1.3377 ^ u_walker.entry[431]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                 0.0000    1.3127   clock reconvergence pessimism
                 0.0241   slack (MET)

Fix
===

The top's constraints keep at_mean_arrival and its reference pin, which is
what sign-off reads and checks. A session can instead set
``port_reference_arrival(CLOCK)`` to the reference register's early and late
arrival. The budgets of that clock are then given against the ideal clock
edge, with the late arrival added to the input and subtracted from the
output setup budgets and the early arrival used for hold. This is the
number that sign-off takes from the pin, and no credit is left to differ.

The gate session measures the register that at_mean_arrival finds on the
extracted parasitics, sets the variable and reads the constraints again.
Flat timing finds the register among the top's own standard-cell registers,
because the partitions' registers would otherwise enter the mean. It counts
24,294 registers of core_clk and 261 of hclk, as sign-off does, with a mean
of 470.52 ps (sign-off 470.44 ps) and 139.07 ps (139.10 ps). The partition's
constraints are unchanged.

Results
=======

Worst 20 setup endpoints, router against sign-off. The router's worst 20 are
sign-off's worst 20 in the same order, within 0.88 ps.

=================================================  ========  ========  ========
endpoint                                           sign-off  before    after
=================================================  ========  ========  ========
u_writer.u_master.in_flight[7]$_DFF_P_/D           +3.71     +3.79     +3.79
u_writer.u_master.data_valid$_DFFE_PP_/D           +13.52    +13.36    +13.36
u_writer.u_master.in_flight[6]$_DFF_P_/D           +14.58    +14.41    +14.41
u_writer.u_master.in_flight[4]$_DFF_P_/D           +17.02    +17.11    +17.11
scan_out[3]                                        +24.07    -20.77    +23.83
u_writer.u_master.in_flight[5]$_DFF_P_/D           +24.79    +24.87    +24.87
u_writer.u_master.in_flight[2]$_DFF_P_/D           +31.54    +31.62    +31.62
u_writer.u_master.u_channel_gate.u_icg/ENA         +35.15    +35.33    +35.33
u_writer.u_queue.prefetch_read[1]$_DFFE_PP_/D      +37.63    +37.47    +37.47
u_writer.u_master.in_flight[0]$_DFF_P_/D           +38.50    +38.59    +38.59
u_writer.u_master.axi_error$_DFFE_PP_/D            +41.41    +41.48    +41.48
u_writer.u_master.in_flight[1]$_DFF_P_/D           +42.09    +42.17    +42.17
u_writer.u_master.in_flight[3]$_DFF_P_/D           +44.65    +44.74    +44.74
u_writer.u_queue.prefetch_read[0]$_DFFE_PP_/D      +44.91    +44.03    +44.03
u_writer.u_pointer.next_chunk[29]$_DFF_P_/D        +50.74    +50.68    +50.68
u_writer.u_queue.prefetch_count[1]$_DFF_P_/D       +53.42    +53.51    +53.51
u_writer.u_pointer.next_chunk[27]$_DFF_P_/D        +56.74    +56.33    +56.33
u_writer.u_master.address_valid$_DFFE_PP_/D        +62.23    +61.96    +61.96
u_writer.u_queue.prefetch_count[0]$_DFF_P_/D       +63.23    +63.35    +63.35
u_writer.u_pointer.next_chunk[28]$_DFF_P_/D        +66.23    +65.95    +65.95
=================================================  ========  ========  ========

Before the fix, the output ports scan_out[0], scan_out[7], axi_wvalid,
axi_bready and axi_awvalid stood among the router's worst 20, each about
44.8 ps below sign-off. After it, the router's worst setup and hold are
+3.79 ps and +21.28 ps (sign-off +3.71 ps and +21.3 ps).

Flat timing (``make check-flat-timing-pic_top`` on sign-off run 3 of the
top and the partition's sign-off run in the build):

===============  ===============  ==============  ====================
session          before           after           sign-off, top alone
===============  ===============  ==============  ====================
func SS setup    -6.4 ps (FAIL)   +3.6 ps         +3.71 ps
func SS hold     +21.3 ps         +21.3 ps        +21.3 ps
func FF hold     +1.2 ps          +0.1 ps         +0.26 ps
shift SS setup   not run          +2220.5 ps      +2221.0 ps
shift FF hold    not run          +0.1 ps         +0.26 ps
===============  ===============  ==============  ====================

Before, the flat mean took in the partitions' registers, and the inputs of
sign-off's worst 20 read about 10 ps worse and scan_out[3] 27 ps worse than
sign-off. After, the flat check is within 1.1 ps of sign-off at each of
those 20 endpoints.

Not checked and open
====================

- Only func mode at SS was compared endpoint by endpoint in the gate
  session. FF and shift mode were not run in the gate session.
- The flow's stages still read the constraints before their parasitics and
  set no reference arrivals, so their repairs still read output paths on the
  capture side, about 45 ps worse than sign-off at scan_out[3].
- The partition's constraints count their budgets the same way and were not
  changed, because the partition is signed off. Its gate session and its
  own flow read its outputs on the capture side too.
- Paths between registers differ by timer, apart from the reference: at
  slacks above 90 ps the router read some setup paths up to 14 ps worse than
  sign-off, and some hold paths above 30 ps up to 16.5 ps worse. The worst
  20 of each are not affected.
- The router reported 290 drivers without parasitics on sign-off's SPEF:
  unread input ports, unused memory outputs and eleven other nets. They were
  not checked for loads in the gate session. Flat timing, on the same
  parasitics, found that none of its 518 unannotated drivers has a load.
- With the arrival report garbled, the gate failed on
  ``pic_top:slack:reference/core_clk`` and ``reference/hclk`` (the
  constraints found no reference register). Its failure on a register whose
  arrival it cannot parse was not exercised.
- Sign-off's sdc, constrained and exceptions checks were started on the
  changed constraints, against the layout then in the build, which is newer
  than that of run 3. Their verdict is not part of this record. The
  constraints as read in its func SS session keep the reference pin and the
  same budgets (1316 delays with a reference pin).
