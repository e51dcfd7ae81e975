===============================
Chimaera-PIC integration notes
===============================

Chimaera-PIC is handed over as one hard block, ``pic_top``, which contains
the four partitions ``u_part0`` to ``u_part3`` and the thermal and droop
sensor ``td_sensor``. The block is a 2:1 rectangle of 557.28 um by 278.64 um
(its abstract, from the layout of release 1.3, runs/signoff-release-6). The
partitions sit in a row along the north edge and the top's logic and SRAMs in
a band along the south edge. A GPU with two geometry front ends places two
copies of the block, one for each front end. The copies share nothing, so
each needs its own clocks, resets, AXI port, AHB-Lite region, scan access and
bumps. The block's ports and registers are specified in the interface
specification ("Chimaera-PIC interface"), and this document states what the
surrounding chip must provide.

Pins and clocks
===============

==========================================  =================================
pins                                        edge
==========================================  =================================
``prim_``                                   west
``axi_``                                    east
``ahb_``                                    south
``core_clk``, ``core_rst_n``                southwest corner
``hclk``, ``hresetn``                       south, beside the AHB-Lite pins
``scan_en``, ``scan_in``, ``scan_out``      south, west half
==========================================  =================================

The clock tree of ``core_clk`` starts at the southwest corner pin and reaches
the registers of both levels with at most 650 ps of insertion delay and
120 ps of skew. Port delays count from the mean clock arrival at the block's
registers (specification, Timing), so the chip's tree must balance the
registers behind the block's ports with those of its neighbours, taking the
block's insertion delay from its timing model. The timing model carries the
insertion as its clock tree path, at a clock slew of 0 ps:

==========  ==================  ==================
corner      core_clk, min-max   hclk, min-max
==========  ==================  ==================
SS          414 to 532 ps       74 to 88 ps
TT          332 to 420 ps       57 to 70 ps
FF          289 to 368 ps       48 to 60 ps
==========  ==================  ==================

Each range runs over the rising and falling clock edges. The model starts
at the clock pin with an ideal edge, so the chip's own driver and slew come
on top. Sign-off's arrivals include the driving cell that the block's
constraints assume at each clock port. On the layout of release 1.1 it added
29 to 34 ps on hclk at SS (69 to 73 ps of slew at the pin) and 23 to 27 ps
on core_clk (runs/signoff-release-4). On the layout of release 1.3 the 245
registers behind the hclk ports see a mean arrival of 120.0 ps at SS
(runs/signoff-release-6).

On the routed top at SS the trunk reaches the four partition clock pins at
289.7 ps to 296.0 ps and the latest partition register at 553.0 ps
(specification, Partition budgets). These figures and the model's ranges
above come from the hand-off of release 1.3, the clean build of commit
17fd154 (runs/signoff-release-6).

``core_clk`` and ``hclk`` are asynchronous to each other, and every path
between them ends in a synchronizer or in a register that a synchronized
toggle loads. The chip must not balance one against
the other or time paths between them. ``hclk`` enters on the south edge beside
the AHB-Lite pins and has a tree of its own. In shift mode (``scan_en`` high)
both clocks run at 200 MHz.

``hclk`` may stop between AHB-Lite transfers while ``hresetn`` is high. The
core goes on, and STATUS shows the core's state a few hclk cycles after
``hclk`` restarts.

Resets
======

Both resets are active low. They may be asserted at any time and in any
order, and each is released inside the block through its own two-flop reset
synchronizer. Both clocks must run while a reset is asserted, because the
flip-flops other than the reset synchronizers are reset synchronously.

Each reset pulse must last at least 8 hclk cycles (20 ns, 24 core_clk
cycles). The figure comes from the crossings (specification, Crossings). A
domain sees the other's reset through a two-flop synchronizer and detects a
toggle after three flip-flops. Two conditions must hold, with ``T_s`` the
period of the sending domain (the one in reset) and ``T_r`` that of the
receiving domain:

- The receiving domain must sample the reset at all. A pulse that spans two
  of its clock edges gives one clean sample even if the other edge falls in
  the first flip-flop's aperture, so the pulse must be at least ``2 T_r``.
- The receiving domain must still see the reset when the sender's cleared
  toggles have passed its three toggle flip-flops. The sender clears its
  toggles at its first edge after the reset asserts (at most ``T_s``), and
  the cleared level needs up to four receiving edges, one of them lost to
  metastability. The receiving domain releases its view of the reset no
  earlier than ``T_r`` after the pin rises. The pulse must therefore be at
  least ``T_s + 3 T_r``.

==========================  ========================  ========================
condition                   core_rst_n, seen on hclk  hresetn, seen on core_clk
==========================  ========================  ========================
sampled, ``2 T_r``          5.0 ns                    1.7 ns
toggles, ``T_s + 3 T_r``    8.3 ns                    5.0 ns
==========================  ========================  ========================

The larger figure is 8.3 ns, or 3.3 hclk cycles. The 20 ns minimum leaves
more than twice that, which covers the skew of the chip's reset tree between
the pin and the two synchronizers that sample it.

Each reset can be asserted alone, and the other domain goes on as follows
(specification, Reset of one domain alone):

================  ============================================================
reset             effect
================  ============================================================
``core_rst_n``    ``prim_ready``, ``axi_awvalid``, ``axi_wvalid`` and
                  ``axi_bready`` fall at once and the frame is lost. The
                  register file shows CORE_RESET, drops an outstanding
                  command with REFUSED and refuses new ones. After release the
                  core clears its bins and waits for START. The fabric's AXI
                  port must be reset with it (see Reset of the AXI port).
``hresetn``       The register file returns to its reset values and
                  ``ahb_hreadyout`` is low. A frame in RUN keeps running and
                  can be flushed after the release, a flush in progress
                  completes, and the sensor keeps running.
================  ============================================================

In the timing views both resets are asynchronous inputs, bounded to one
period of their own domain by a maximum delay. The timing model cannot hold
that exception, so its setup and hold arcs on ``core_rst_n`` and ``hresetn``
must not be used to time the chip's reset tree.

AXI write port
==============

The block is a write-only AXI4 master. It drives no read channel, so the
fabric's AR and R channels for this port are tied off. Every write is a
single beat of 32 bytes with ID 0. The block has no ``AWLOCK``, ``AWQOS`` or
``AWREGION`` output, and the fabric must tie these signals to zero.

Write response latency
----------------------

The master keeps at most 128 writes outstanding, each from its AW handshake
to its B response. The fabric must return the write response within about
150 core_clk cycles (125 ns) of the data beat to sustain the workload's
rate. The figure is derived as follows.

On the workload each entry is coded in 22 bits (two hits and a delta), so a
lane that stays on one tile for 64 primitives produces 22 words of that tile.
These span six or seven 32-byte blocks, 6.25 on average, because the beats
at both ends of the run are partly filled. Eight lanes then give
8 x 6.25 / 64 = 0.78, or about 0.8 beats a cycle. At 0.8 beats a cycle,
128 outstanding writes cover a loop of 128 / 0.8 = 160 cycles from AW
handshake to B response. Ten cycles of that loop are allowed for the
master's own registers, from the AW handshake to the data beat and from the
B response to the freed count. The B response is registered at the port and
frees its count one core_clk cycle after its handshake, so after a full
count ``axi_awvalid`` and ``axi_wvalid`` rise at the second core_clk edge
after the edge that samples the B handshake, and the fabric can take the
next write at the third (interface specification, Requests that meet).
That leaves about 150 cycles for the fabric. The testbench's responder answers 64 cycles after each data beat,
at which about 55 writes are outstanding on the workload.

A longer response time does not lose data. The master then waits for free
counts, the hold engages and the rate falls below 8 entries a cycle.

Reset of the AXI port
---------------------

The fabric's AXI port for this master must be reset with ``core_rst_n`` and
must discard the writes that are open when it is reset. A core reset clears
the master's count of outstanding writes, so a B response that arrives after
the reset for a write issued before it would be counted against a later
write and end a frame early. While ``core_rst_n`` is low, ``axi_awvalid``,
``axi_wvalid`` and ``axi_bready`` are low from the moment the reset
asserts.

A response other than OKAY sets the AXI_ERROR status bit. The write is not
retried and the frame continues.

AHB-Lite port
=============

The register file is a 32-bit AHB-Lite slave on ``hclk``. Only word
accesses are supported, and a non-word access gets the two-cycle ERROR
response. Address bits [31:8] are not decoded, so the fabric must give the
block a region of at least 256 bytes.

``ahb_hreadyout`` is low while ``hresetn`` is low and until the register
file's internal reset ends, two or three hclk edges after ``hresetn``
rises. This departs from the usual practice of holding HREADYOUT high in
reset, and the fabric must accept it. A transfer that meets the low
``ahb_hreadyout`` is extended, not lost. This holds for an address phase
taken while ``hresetn`` is low or before the internal reset ends, and for a
data phase that ``hresetn`` meets. The access gets wait states until the
internal reset ends and then completes as any other access does (interface
specification, Responses).

The address-phase registers have no reset and load from the bus at every
hclk edge with ``ahb_hready`` high. After power-up, ``ahb_hready`` must be
high at one hclk edge at least while ``hresetn`` is low. The fabric must not
feed ``ahb_hreadyout`` back as ``ahb_hready`` outside the block's data phases,
since after power-up the registers would then leave reset with an unknown
access in them.

Primitive port
==============

``prim_ready`` is low after reset, through the clear walk, and after each
flush until the software has sent START. The source must hold a primitive on
``prim_data`` with ``prim_valid`` high until it is taken. Bits [159:116] are
reserved and should be driven as zero.

Power grid and bumps
====================

The power grid and its static IR analysis assume the following bumps, which
the chip's bump plan must match or exceed in density over the block. The
columns follow the four partitions rather than a die grid, because the
partitions draw most of the block's current and their supply is judged at
each partition's centre line.

=========================  ==================================================
item                       assumption
=========================  ==================================================
pad                        16 um square, on M9, over an M9 strap of its net
columns over a partition   VSS, VDD, VSS and VDD at -37.5, -12.5, +12.5 and
                           +37.5 um from the partition's centre line
other columns              one in the middle of each channel (VSS, VDD and
                           VSS from west to east), a VDD column 62.5 um west
                           of u_part0's centre line and a VSS column 62.5 um
                           east of u_part3's
rows                       VDD at 25 + 50 j um and VSS at 50 + 50 j um from
                           the south edge, and both every 25 um where the pad
                           lies wholly over a partition
sites used                 those whose pad lies wholly inside the block
=========================  ==================================================

With the partitions at x = 17.28 + 133.056 i um and y = 86.4 um, this gives
90 VDD and 88 VSS bumps on the 557.28 um by 278.64 um block, with at least
9 um between pads. The analysis treats each used pad as an ideal
source at the nominal supply, so the drop in the package and bumps is not
included. If the chip's bumps over the block are sparser or placed
differently, the IR analysis must be run again with their positions.

The block's supply pins are the M9 straps under the bump columns (1.6 um
wide, eight to a column) and the M8 straps (1.6 um wide, 5.2 um pitch), both
in the LEF abstract. The static drop is shared between the levels: at most
1% of the supply inside a partition and 2% at the top, 3% in all, and 1% at
the sensor's supply pins (specification, Power). The package and the chip's
own grid come on top of these shares.

Scan
====

The block has nine scan chains, all shifted with ``scan_en`` high. Chains 0
to 7 are on ``core_clk`` and each runs from ``scan_in[i]`` through chain i of
``u_part0`` to ``u_part3`` and then through a segment of the top's registers
to ``scan_out[i]``. Chain 8 holds the hclk registers. The lengths below are
the shift lengths of the scan check on the routed netlists of release 1.3
(runs/signoff-release-6).

=========  ============  ===============  =================================
chain      scan_in       scan_out         flip-flops
=========  ============  ===============  =================================
0 to 7     scan_in[i]    scan_out[i]      8,001 to 8,006, of which 1,232 or
                                          1,233 in each partition
8          scan_in[8]    scan_out[8]      261
=========  ============  ===============  =================================

The scan flip-flops have only an inverted output, so data is inverted along
the chains, and the tester must take each chain's parity from the netlist.
``scan_en`` drives the clock gates' test enables as well, and in shift mode
both clocks run at 200 MHz with 40% of the period given to every port.

Layers over the block
=====================

The layout uses every metal layer over the whole outline: the partitions
route on M1 to M6, the top's signals use M2 to M7 and the grid uses M7 to
M9. The LEF abstract therefore obstructs M1 to M9 over the whole outline,
and the chip can route no signal across the block and place nothing above
M9 but the bumps.

Sensor
======

The thermal and droop sensor ``td_sensor`` is a 24 um by 30 um black box
from the power team. Its layout is not part of this block's views, which
carry its abstract. It is clocked on ``clk`` by core_clk, takes ``en`` from
the sensor interface and drives ``droop_alert``, ``temp_code[9:0]`` and
``temp_valid`` into registers placed beside its keep-out (specification,
Droop stall).

Placement
---------

The sensor is placed in orientation N with its signal pins on M5 at its
north edge. The rules below are read by the final floorplan check on the
layout of release 1.3 (runs/signoff-release-6), where the whole check passes.

===============  ======================================  ======================================
rule             as built                                reading on the layout
===============  ======================================  ======================================
position         on the block's vertical centerline, in  center at x 278.652 um with the
                 the south band, its south edge about    centerline at 278.640 um, south edge
                 8 um above the block's south edge       7.96 um above the block's south
                                                         edge
keep-out         4 um on each side under a placement     no cell within the keep-out, tap and
                 blockage, so that no cell is placed     filler cells included, the blockage
                 there                                   covers it, and the flow's setting is
                                                         4.0 um
routing over it  no signal routing below M5, with its    routing blockage on M1 to M4 over the
                 LEF obstructing M1 to M4 over the       macro, and 0 signal wires, vias or
                 whole macro                             patches below M5 over it (of 3,276,783
                                                         signal shapes on 96,463 nets)
supply           VDD and VSS on its M5 pins, connected   no item in the floorplan checks
                 by vias to the M6 straps of the core
                 grid
===============  ======================================  ======================================

The floorplan checks do not read the supply connection. The grid solve of
the top's sign-off run of release 1.3 lists the sensor's VDD and VSS
terminals, and the sensor IR check reads drops of 0.803 mV (0.127%) and
1.977 mV (0.314%) at them at SS. The project's own solve of the same grid at
the specification's SRAM power reads 0.779 mV (0.124%) and 1.928 mV
(0.306%). The static drop at the sensor's supply pins must stay within 1% of
the supply. The clock trunk from the southwest corner runs north of the
sensor's keep-out.

Views
-----

The sensor's abstract and timing views are handed over with the block. They
are written by ``views/make_views.py`` (``make views``), and the files are
not edited by hand.

==========================  ==================================================
view                        contents
==========================  ==================================================
``views/td_sensor.lef``     abstract of 24 um by 30 um, signal pins on M5 at
                            the north edge, VDD and VSS straps on M5 over the
                            full height, obstructions on M1 to M4 over the
                            whole macro
``views/td_sensor_ss.lib``  SS, 0.63 V, 100 C
``views/td_sensor_tt.lib``  TT, 0.70 V, 25 C
``views/td_sensor_ff.lib``  FF, 0.77 V, 0 C
==========================  ==================================================

The timing figures are the same at all three corners.

==============================================  ==============================
figure                                          value
==============================================  ==============================
setup of ``en`` to the rising edge of ``clk``   40 ps
hold of ``en`` after that edge                  15 ps
``droop_alert``, ``temp_code`` and              150 ps
``temp_valid`` valid after that edge
power, modelled as leakage                      0.5 mW
==============================================  ==============================

Hand-off views
==============

``make handoff`` writes every view into ``BUILD_DIR/handoff`` from the
finished databases of both levels, and checks each one as it is written. The
views of release 1.3 were built by ``make handoff`` of commit 17fd154 on its
own clean build, whose sign-off runs are recorded in runs/signoff-release-6,
and every check passed (13 checks, 0 failed). Generated views are not kept in
the repository.

============================  ====================  =============================================
view                          rule                  checked against
============================  ====================  =============================================
``pic_top.gds``               ``handoff-gds``       the LEF abstract: outline, pin shapes and
                                                    labels, supply straps, four ``pic_part``
                                                    copies with their layout, ``td_sensor``
                                                    holding its abstract
``pic_part.gds``              ``handoff-part``      the partition's LEF, in the same way
``pic_top.lef``               ``handoff-lef``       the top's GDS (above)
``pic_part.lef``              ``handoff-part``      the partition's GDS
``pic_top_{ss,tt,ff}.lib``    ``handoff-lib-*``     the routed top at the same corner, every
                                                    port's setup and hold slack
``pic_part_{ss,tt,ff}.lib``   ``handoff-lib-*``     copied from the partition's layout views and
                                                    checked as the top's against its own routed
                                                    netlist
``td_sensor_*.lib``, LEF      ``handoff-part``      copied from the sensor's own views
``pic_top.v``,                ``handoff-netlists``  the full netlist: the same instances less
``pic_top_logic.v``                                 the cells without a timing view
``pic_part.v``,               ``handoff-netlists``  as for the top
``pic_part_logic.v``
``pic_top_{ss,tt,ff}.spef``   ``handoff-top-*``     the logic netlist, in the port timing session
                                                    (every loaded net annotated)
``pic_part_{ss,tt,ff}.spef``  ``handoff-lib-*``     copied from the partition's layout views and
                                                    checked as the top's
``pic_top_{func,shift}.sdc``  ``handoff-sdc-*``     the abstract's ports, the mode's clocks and
                                                    case analysis, and the flow's constraints:
                                                    the same unconstrained endpoints
``pic_part_budgets.sdc``      ``handoff-budgets``   the partition's abstract: a budget on every
                                                    signal port
============================  ====================  =============================================

The GDS holds the partitions' own layout, and the sensor's cell holds its
outline, pins and labels from its LEF, to be replaced by the power team's
layout. Its obstructions (M1 to M4) are in the LEF only, since drawn they
would be solid metal. The two SRAMs, ``fakeregfile_128x64`` and
``fakeram7_64x256``, have no layout and stay empty cells. The ``_logic``
netlists leave out the fill and tap cells, which have no timing view.

The top's timing model is written one corner a session from the constraints
without their driving cell, because a driving cell on the clock port would
be counted into every arc. It holds delays without the constraints' 5% and
10% derates. The chip's constraints must therefore derate the model as the
top derates the partition's model (5% early and late). Its clock tree path
is part of every arc only while clocks are propagated: with ideal clocks the
timer takes the insertion out of the arcs. The check compares it so, with the
5% derate, against the routed top with the same clocks, 5 fF loads and no
driving cell. A model figure may be up to 25 ps pessimistic and at most 5 ps
optimistic. The resets are not compared (see Resets). The partition's
model, written the same way by the flow, is checked against the partition's
own routed netlist in the same way.

The written constraints are those that the routed top reads at SS, with the
port budgets resolved against their reference registers and the macro
derates made independent of the corner's library. They are written by the
open timer that sign-off uses, from the routed netlist and its parasitics.
Written by the router, the shift mode's port delays took a register behind a
clock gate as their reference, which the open timer leaves unclocked while
the gate's test enable is held high, so every core_clk port lost its
constraint in that mode. Read back on the routed netlist, the written and
the flow's constraints leave the same endpoints unconstrained (none in
functional mode, 26,997 in shift mode, the registers behind clock gates,
which that timer does not clock with the test enable held high). The partition budgets are
written by the same run as the specification's table (specification,
Partition budgets) and count from the mean clock arrival at the partition's
registers.

Open items
==========

These items are open in release 1.3, commit 17fd154, whose two levels are
signed off (runs/signoff-release-6).

- The droop figure of sign-off's testbench is taken where the walker stops
  taking primitives. The partitions' side of the stall (their stall
  registers and the lane clock-gate enables) is timed by flat timing stage
  by stage (specification, Droop stall), and is not measured by sign-off's
  simulation. The project's droop checks measure it at every lane and read
  4 cycles on the RTL and on the release's routed netlists.
- The sensor's layout comes from the power team. The block's GDS carries its
  abstract only.
