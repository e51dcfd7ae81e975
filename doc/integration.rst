===============================
Chimaera-PIC integration notes
===============================

Chimaera-PIC is handed over as one hard block, ``pic_top``, which contains
the four partitions ``u_part0`` to ``u_part3`` and the thermal and droop
sensor ``td_sensor``. The block is a 2:1 rectangle, planned at about
540 um by 270 um and corrected from the first synthesis. The partitions sit
in a row along the north edge and the top's logic and SRAMs in a band along
the south edge. Its ports and registers are specified in the interface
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
block's insertion delay from its timing model.

``core_clk`` and ``hclk`` are asynchronous to each other. In shift mode
(``scan_en`` high) both clocks run at 200 MHz.

Resets
======

Both resets are active low. They may be asserted at any time and in any
order, and each is released inside the block through its own two-flop reset
synchronizer. Both clocks must run while a reset is asserted, because every
flip-flop apart from the reset synchronizers has a synchronous reset.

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
master's own registers (from the AW handshake to the data beat, and from the
B response to the freed count), which leaves about 150 cycles for the
fabric. The testbench's responder answers 64 cycles after each data beat,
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
``ahb_hreadyout`` is extended, not lost. An access whose address phase is
taken in the first cycle after ``hresetn`` rises is captured outside the
internal reset, gets wait states and is performed when the internal reset
ends (specification, Reset of one domain alone).

Primitive port
==============

``prim_ready`` is low after reset, through the clear walk, and after each
flush until the software has sent START. The source must hold a primitive on
``prim_data`` with ``prim_valid`` high until it is taken. Bits [159:116] are
reserved and should be driven as zero.

Power grid and bumps
====================

The power grid and its static IR analysis assume the following bumps, which
the chip's bump plan must match or exceed in density over the block:

=========================  ==================================================
item                       assumption
=========================  ==================================================
pitch                      50 um in x and y, for VDD and for VSS
pad                        16 um square, on M9, over an M9 strap of its net
VDD sites                  (25 + 50 i, 25 + 50 j) um from the southwest corner
VSS sites                  (50 + 50 i, 50 + 50 j) um from the southwest corner
sites used                 those whose pad lies wholly inside the block
=========================  ==================================================

The two arrays are offset by 25 um in x and y, so each VDD pad has VSS pads
on its four diagonals. On the planned 540 um by 270 um block this gives
55 VDD and 50 VSS bumps. The analysis treats each used pad as an ideal
source at the nominal supply, so the drop in the package and bumps is not
included. If the chip's bumps over the block are sparser or placed
differently, the IR analysis must be run again with their positions.

Sensor placement
================

The sensor ``td_sensor`` is a 24 um by 30 um black box from the power team.
Its layout is not part of this block's views, which carry its abstract.

=========================  ==================================================
rule                       value
=========================  ==================================================
position                   on the block's vertical centerline, in the south
                           band, its south edge about 8 um above the block's
                           south edge
orientation                N, with its signal pins on M5 at its north edge
keep-out                   4 um on each side, in which no cell is placed,
                           tap and filler cells included
routing over it            no signal routing below M5 (its LEF obstructs M1
                           to M4 over the whole macro)
supply                     VDD and VSS on its M5 pins, connected to the core
                           grid
clock                      ``clk`` on core_clk, with the droop capture
                           register placed beside the keep-out
power                      0.5 mW, for the IR analysis
=========================  ==================================================

The clock trunk from the southwest corner runs north of the sensor's
keep-out. The static drop at the sensor's supply pins must stay within 1%
of the supply.

Hand-off views
==============

The views are built by make from the routed databases of both levels. At
this commit none of them has been built.

==========  ==================================================================
view        contents
==========  ==================================================================
GDS         ``pic_top`` with the four partitions merged and ``td_sensor`` left
            as an empty cell of that name, to be replaced by the power team's
            layout
LEF         abstract of ``pic_top`` (pins, obstructions, supply pins), and the
            ``td_sensor`` abstract written by the project
Liberty     timing model of ``pic_top`` at SS (0.63 V, 100 C) and FF, and
            ``td_sensor`` at SS, TT and FF
netlist     Verilog of ``pic_top`` and ``pic_part`` after routing, with scan
            stitched and the SRAMs and the sensor as macro instances
SPEF        parasitics of both levels, extracted from the routed layout
SDC         constraints of ``pic_top`` in the functional and scan shift modes
==========  ==================================================================

The partition port budgets and the clock insertion and skew budgets are
handed over with the views.
