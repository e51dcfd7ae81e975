===========================================================
Top layout 6: registered AXI inputs and the new chain order
===========================================================

Run A took the top from synthesis to GDS with the RTL of commit 095e49d
(the B response registered at the port, skid registers on AW and W, FLUSH
judged on the RUN level) and the flow of commit 1b1046d (scan chains through
the partitions first, the skew stage removed, the fast ECO's hold margin at
10 ps). The partition was the layout of its sign-off run 10, rebuilt from
the same commit with every output unchanged, and its GDS now without
timestamps. The clock tree was still the one of runs/backend-top-4.

Sign-off's equiv, rtl and slack checks were run on the finished top (not a
whole run):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 78 s
   PASS  rtl          6 of 6 items passed, 341 s
   PASS  slack        42 of 42 items passed, 619 s
   figures: period_ns=0.8333 setup_slack_ns=0.021269 hold_slack_ns=0.005833

The worst setup path was prim_data[98] into u_walker.first_last (+21.3 ps at
SS) and the worst hold path prim_data[73] into u_walker.current_index[73]
(+5.8 ps at FF). The AXI response path, which missed flat setup by 6.4 ps in
runs/own-checks-2, no longer appears among the worst paths. Sign-off's sdc,
constrained and exceptions checks passed on the same layout with the top's
constraints of commit 161c834 (21 of 21 sdc items).

========================================  ===================  ===================
figure                                    sign-off run 3       run A
========================================  ===================  ===================
setup, SS (sign-off)                      +3.7 ps              +21.3 ps
hold, FF (sign-off)                       +0.3 ps              +5.8 ps
equiv and rtl                             open (tool rows)     pass
router DRC after the ECO                  0                    0
hold buffers, hold stage + fast ECO       10,810 + 4,107       10,159 + 7,631
top registers' clock spread               80.9 ps              111.8 ps
design area                               111,264 um2 (72%)    111,586 um2 (73%)
========================================  ===================  ===================

The trunk spread again followed the placement: the gated registers of
quarter 2 came to 507.1 ps against a target of 485.0 ps, and the latest top
register to 581.1 ps. That is the weakness that the clock tree of
runs/clock-tree-1 removes. The net that had kept the name scan_out[i] from
the netlist now drove the top's segment while the port took the segment's
last flop, so the netlist writer renamed it (STA-3592); the stitching now
renames that net itself. Not run on this layout: the whole sign-off run,
IR drop, gate-level simulation and flat timing.

Run B added the clock tree of runs/clock-tree-1 (commit c251186) and the
ECO's own measurement of the port reference (commit 161c834). The tree held
its budget (top registers from 470.2 to 523.0 ps, skew over both levels
72.3 ps at SS and 43.5 ps at FF, no group out), the router left no
violation, and the router's own slack after the ECO read +31.3 ps setup at
SS and +9.7 ps hold at FF. Sign-off's slack check failed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 61 s
   PASS  rtl          6 of 6 items passed, 74 s
   FAIL  slack        41 of 42 items passed, 479 s
           fail setup/func/SS: -0.11444 ns (at least 0), scan_in[7] to u_part0/scan_in[7]; 11 of 52072 endpoints miss, by 0.7851 ns in all

Every scan input into u_part0 carried eight hold buffers and two
inverters between the port and the partition pin (about 360 ps at SS), six
of them from the fast ECO. Yet the layout's hold on that path at FF was
+149.8 ps in sign-off and +151.7 ps in the router's gate session on the
finished database. The fast ECO had therefore padded a path whose hold it
read as short at that moment, after it had measured the reference register
and read the constraints again. The cause inside that session was not
found. The ECO now keeps the constraints' own reference pin, as in run A,
and the gate session and flat timing keep the measured one.

Run C added the power grid of runs/ir-compare-1 (commit 189e386) and took
the ECO back to the constraints' own reference pin. The tree held its
budget again (top registers 470.4 to 508.5 ps, skew over both levels 70.6 ps
at SS), the router left no violation, and sign-off passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 53 s
   PASS  slack        42 of 42 items passed, 485 s
   figures: period_ns=0.8333 setup_slack_ns=0.026545 hold_slack_ns=0.007573
   PASS  power        4 of 4 items passed, 399 s
           note: each pic_part counts with the 164.9 mW of its own run
   drop/VDD  pass  1.8937 % (at most 2), 11.9 mV at u_part2 (344.628, 177.477)
   drop/VSS  pass  1.9441 % (at most 2), 12.2 mV at u_part3 (477.684, 177.093)

The IR check failed only on its pending row, which had no miss left under
it, and the row was removed.

=========================================  ============  ============  ============
figure                                     run A         run B         run C
=========================================  ============  ============  ============
setup, SS (sign-off)                       +21.3 ps      -114.4 ps     +26.5 ps
hold, FF (sign-off)                        +5.8 ps       +8.6 ps       +7.6 ps
top registers' clock spread, SS            111.8 ps      52.8 ps       38.1 ps
skew over both levels, SS (tree check)     -             72.3 ps       70.6 ps
hold buffers, fast ECO                     7,631         5,586         6,757
IR drop, VDD / VSS (sign-off)              -             -             1.89 / 1.94%
design area                                111,586 um2   111,936 um2   112,067 um2
=========================================  ============  ============  ============
