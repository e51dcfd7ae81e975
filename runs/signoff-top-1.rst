==========================
Sign-off of the top, run 1
==========================

The first whole sign-off run of the top read the layout of variant C of
runs/backend-top-4 (flow of commit 9b1700b, before the skew stage) with the
partition of sign-off run 7, started as
``signoff run signoff/pic_top.toml -j 4 --record``. It was stopped after
62 minutes in the design rule check, with 182 of 314 windows read, once every
other check had reported, so that run 2 could start on the fixes. It has no
verdict and wrote no figures.

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 53 s
           fail constant_output: 25 constant outputs not listed under [[allow]] what = "constant_output"
           fail unread_input: 83 unread inputs not listed under [[allow]] what = "unread_input"
   FAIL  crossings    11 of 12 items passed, 186 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
           to u_core_gate_sync.stage[1] (core_clk)
   FAIL  equiv        5 of 6 items passed, 750 s
           fail macros: 8 of 2604 macro inputs differ from the synthesised netlist: u_part0/scan_in[0] ...
   FAIL  slack        41 of 42 items passed, 940 s
           fail setup/func/SS: -0.00989 ns (at least 0), axi_bvalid to u_writer.u_master.in_flight[7]$_DFF_P_/D
   FAIL  rtl          4 of 6 items passed, 951 s
   FAIL  ir           0 of 2 items passed, 1626 s
           fail drop/VDD: 4.2344 % (at most 2), 26.7 mV at u_part2 (344.628, 177.477)
           fail drop/VSS: 4.2644 % (at most 2), 26.9 mV at u_part3 (477.684, 177.093)
   FAIL  gatesim      0 of 24 items passed, 1961 s
           fail synth/test=workload: fails from seed2, ones: %Error: pic_word_fifo.sv:87: Assertion failed in
           pic_top_tb.dut.u_u_part0.g_lane[1].u_fifo.no_overflow

Lock, size, design, placement, grid, bench, coverage, parasitics,
electrical, corners, LVS, power, exceptions, clocks, constrained, SDC,
macros, routing and mutants passed. Hold passed at every corner and mode.

Causes and fixes
================

- structure: the fixed AXI write fields and the inputs that the interface
  lists as unread are now under ``[[allow]]`` with their reasons. The
  interface's list was short of ``axi_bresp[0]`` and ``ahb_htrans[0]``.
- crossings: the second reset synchronizer, whose output gates the handshake
  outputs, had no entry. It now has one like the first.
- equiv and rtl: scan stitching drives the first partition's scan inputs from
  the top's segment of each chain, so ``u_part0/scan_in*`` is listed as
  rewired under ``[[inserted]]``. The 11 registers that rtl left undecided
  were undecided "with differences elsewhere", which this difference was.
- slack: the skew stage of runs/backend-top-4.
- ir: the locked power table adds 1.5 mW to each register file's Liberty
  power (6.63 mW at SS), where the requirements assume 1.5 mW in all. Each
  partition then counts 194.9 mW, of which 132.6 mW is register-file Liberty
  power. The static analysis puts a hardened block's current at the centre
  node of each of its supply straps, and the 0.31 A of a partition spreads to
  the bump columns through M8 alone, which gives the 26.7 mV found. The item
  stands in signoff/pending. The project's own solve of the grid at the
  requirement's power (runs/own-checks-2) gives 0.811% and 0.916%.
- gatesim: the partitions run from their RTL inside the top's netlists. The
  partition registers its reset input, and under a random start that
  register holds 1 at the first clock edge, so the word FIFO's overflow
  assertion is not yet disabled and fails on the random count. Only the runs
  from seed 2 and from all ones failed, in every test. The assertion needs a
  guard until reset has been seen, which changes the partition's RTL and so
  its whole sign-off. The item stands in signoff/pending.

Design rule check
=================

The 182 windows read before the stop held 222,990 markers, most of them in
via enclosure rules (V4.M5.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2, V2.M3.AUX.2) and
LIG.S.4-5. Which of these the command judges was not reported, because the
check did not end. Run 2 repeats it whole.
