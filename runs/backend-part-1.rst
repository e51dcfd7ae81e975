===============================
Partition back end and sign-off
===============================

The partition was taken from placement through the clock tree, hold repair,
routing, a scripted ECO and the finish to GDS, on 8 threads, with the flow of
commit ce06483. Two whole sign-off runs were made on the way.

Layout
======

Macros first sat on the placement grid, and the detailed router left 2,450 to
7,800 violations at the register files' M4 pins whenever an M5 track ran on
or at the edge of a pin. The floorplan now moves each macro onto the M4
tracks with its pins midway between M5 tracks, and the router closes with no
violation.

==========================  ============  ========  ========  =============
stage                       SS setup WNS  SS hold   FF hold   TNS
==========================  ============  ========  ========  =============
place (ideal clock)         +67.6 ps      +7.5 ps   -15.3 ps  -88 ps at FF
clock tree                  +38.1 ps      +15.4 ps  -22.0 ps  -3.47 ns at FF
hold at FF (2,420 buffers)  +38.1 ps      +22.1 ps  +8.1 ps   0
route (extracted)           +50.6 ps      +20.8 ps  +5.7 ps   0
ECO at FF (277 buffers)     +50.6 ps      +24.0 ps  +8.4 ps   0
sign-off run 2              +68.2 ps      +24.0 ps  +8.3 ps   0
==========================  ============  ========  ========  =============

Shift-mode setup is +2.6 ns and shift hold equals the functional figure.
The tree gives 258 ps of insertion and 21.8 ps of skew at sign-off, with a
worst clock slew of 34 ps, inside the 300 ps and 50 ps of the partition's
clock budget. Each register file's clock pin gets a buffer beside it and sits
on the register tree.

Sign-off runs
=============

Run 1 failed three checks:

- electrical, port buffers: ten ports met logic with no buffer between. Every
  port now gets a buffer in the clock-tree stage, which cost about 17 ps of
  setup.
- ir: 1.27% on VDD and 1.22% on VSS against 1%, worst at the east register
  files. The M5 strap pitch went from 5.4 to 2.7 um, and run 2 read 0.557%.
- record: no row in runs/signoff.csv yet.

Run 2 (51 minutes) passed 26 checks and failed two:

- electrical, slew: nine scan-enable pins at 333 ps against 320 ps. The case
  analysis on ``scan_en`` hid its tree from repair. The ECO now releases that
  case for the design repair and reads the constraints again after it, and
  the electrical check alone then passed, 13 of 13, on the new layout, which
  differs from run 2's by one resized cell and the rerouted ECO nets.
- record, as in run 1.

Figures of run 2: die 119.2 x 178.8 um, 52,954 cells (49,264 after
placement), 7,939 um2 of cells, 0 router markers, LVS and equivalence pass,
static drop 0.557%.

Open
====

- Utilization is 59% at the floorplan, before the scan swap, 64% after
  placement and 66% at the end, against 62%. The outline is sized before the
  scan flops, taps, ties, port buffers and hold buffers are added.
- Hold at FF has 8.3 ps of margin. Setup at SS and hold at FF are repaired in
  separate single-corner sessions, so the FF pass's buffers are seen at SS
  only by sign-off.
- The mutant survivor ``rtl/pic_lane.sv`` line 120 shows in run 2's mutants
  check (see the function run's record).
