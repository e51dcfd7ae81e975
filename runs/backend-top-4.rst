===============================
Top layout routed clean, run 4
===============================

The top was rebuilt from an empty build folder on the partition of sign-off
run 7 and taken to GDS. Synthesis gave 56,061 cells with 24,555 registers,
as in run 3. Six variants of the placement settings were judged at global
and detailed routing, then one went through the ECO and finish stages, and
a useful-skew stage was added after the first sign-off run of the top.

Congestion
==========

Run 3 ended with 1,263 router violations west of lane 2's tile-state macro.
The placement of that variant shows the cause: the rows between x = 120 and
150 um, y = 40 to 60 um held 73% to 77% cell area once the hold buffers and
the repair at global route were in. Global route itself left only 20 to 30
edges over capacity there, so the overflow figure alone did not show it.

Two causes were found. The router's repair buffered 8,608 nets into or over
the partitions for crosstalk, which no limit asks for (10,526 buffers), and
the arbiter boxes packed the beat logic of four lanes at a region density of
0.6. The crosstalk buffering is now off (tools/README.rst names the setting),
the arbiter boxes are 80 um wide, and the regions are sized at half density.

========  =========  =======  ===========  ===========  ==========  ============
variant   arbiter    density  crosstalk    repair bufs  hold bufs   router DRC
========  =========  =======  ===========  ===========  ==========  ============
B         80 um      0.6      buffered     10,526       9,694       1,421
A         none       0.6      buffered     -            16,076      hold failed
B'        80 um      0.6      off          426          8,213       353
A'        none       0.6      off          -            16,666      hold failed
C         80 um      0.5      off          225          10,810      0
D         80 um      0.45     off          -            16,555      hold failed
========  =========  =======  ===========  ===========  ==========  ============

Variant C is the committed one. The three that failed stopped in hold repair
on the buffer limit (RSZ-0060), because the clock trunk spread the top's
register arrivals over 140 to 209 ps, against 81 ps in C.

Clock trunk
===========

The spread comes from the queue's side-band entries. Each of the 128 entries
is 39 registers behind one clock gate, and the placer spreads them over 80 to
90 um beside their bits' multiplexers, so each gate's own tree is about
110 ps deep. The trunk moves such a gate to an earlier tap, but where the
tap's tree is deep too the registers stay up to 120 ps late. Splitting every
gate whose registers span more than 30 um into copies placed by x was tried:
it made 648 gates out of 228, and their taps' trees then needed long-wire
buffers that put the copies' registers at up to 881 ps. The split was taken
out. The trunk's spread therefore depends on the placement, and a new
placement of the top has to be checked for it before routing.

.. code-block:: text

   clock trunk: all top registers (24305) from 469.9 to 550.8 ps, spread 80.9 ps, target 485.0 ps

Timing and the skew stage
=========================

After routing the flow saw -19.4 ps on two endpoints. Sign-off run 1 passed
the scan output and missed one endpoint, axi_bvalid to
u_writer.u_master.in_flight[7], by 9.9 ps, whose clock came 70 ps ahead of
the registers' mean. Registering the response ahead of the count was tried
in the RTL, and the new placement then spread the trunk to 178 ps and failed
hold repair, so the RTL change was dropped. The new skew stage instead puts
one BUFx2 ahead of that register's clock pin on the routed layout, and the
ECO's fast corner pads the hold that this costs.

========================  ===========  ==========  ===========
figure                    route        ECO, run 1  ECO, run 2
========================  ===========  ==========  ===========
setup WNS (flow, SS)      -19.4 ps     -17.4 ps    -17.7 ps
setup endpoints failing   2            2           1 (scan_out[3])
hold WNS (flow, FF)       +18.7 ps     +5.05 ps    +5.05 ps
router violations         0            0           0
========================  ===========  ==========  ===========

The flow's estimate of scan_out[3] stays 17.7 ps short. Sign-off passes that
port with the partition's timing view, and the project's flat timing on run
1 found it 3.1 ps short (own checks). Moving the scan outputs to the bottom
edge under the last partition gave -8.9 ps at routing in a trial, but that
placement spread the trunk to 136 ps with 14,761 hold buffers, so it was not
taken either.

What was not done
=================

The clock-gate split, the scan-output move and the RTL change are not in the
committed flow. The design still needs a clock trunk that tolerates a new
placement before any of them can be taken up again.
