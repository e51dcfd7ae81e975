=====================================================
Function 5: AHB-Lite accesses met by the fabric reset
=====================================================

A report showed that an AHB-Lite word write to POOL_CHUNKS whose data
phase ``hresetn`` met, or whose address phase was sampled while ``hresetn``
was low, completed with OKAY and was not performed. The register file's
address-phase flip-flops were cleared by the ``hresetn`` pin, while
``ahb_hreadyout`` and ``ahb_hresp`` followed the synchronized reset and
completed the transfer once the internal reset ended. The pin was also the
synchronous clear of those flip-flops without a synchronizer, under a
crossing waiver that assumed an idle bus in reset.

The testbench's bus model derived ``ahb_hready`` from ``ahb_hreadyout``
outside the block's data phases, so no address phase could be taken in
reset. It is now an interconnect that runs through ``hresetn``: HREADY is
``ahb_hreadyout`` in the block's data phases and high otherwise. The new
test ``hreset_bus``, added to the hreset run, writes POOL_CHUNKS with
``hresetn`` falling 0.1 of a period into the data phase and held for about
ten cycles (case 1), and with the address phase at the last, second,
third and fourth last hclk edge before ``hresetn`` rises (case 2). Each
write is read back.

Simulator on the RTL, ``+test=hreset,hreset_bus``, before and after the
change of commit 21074f0:

.. code-block:: text

   before
   ERROR at 9410.259 ns: case 1, write to POOL_CHUNKS with hresetn falling in its data phase: register 18 reads 00000000, expected 96a5c3e1 under mask 00ffffff
   ERROR: rtl/pic_ahb_regs.sv:187: [ProcAssertFail] concurrent assertion failed
   ERROR at 9474.479 ns: case 2, write to POOL_CHUNKS with its address phase at the last hclk edge before hresetn rose: register 18 reads 00000000, expected 5a013c96 under mask 00ffffff
   ...
   ERROR at 9681.959 ns: case 2, write to POOL_CHUNKS with its address phase at the fourth last hclk edge before hresetn rose: register 18 reads 00000000, expected 5a043c96 under mask 00ffffff
   ERROR: tb/pic_top_tb.sv:201: BENCH FAIL: 5 errors in test hreset,hreset_bus

   after
   [9402.849 ns] case 1, write to POOL_CHUNKS with hresetn falling in its data phase: 12 wait states
   [9467.069 ns] case 2, write to POOL_CHUNKS with its address phase at the last hclk edge before hresetn rose: 2 wait states
   ...
   [9674.549 ns] case 2, write to POOL_CHUNKS with its address phase at the fourth last hclk edge before hresetn rose: 5 wait states
   BENCH PASS

The assertion that fired before, ``bus_idle_in_reset``, stated that the bus
is idle while ``hresetn`` is low. Its failures are not counted in the
testbench's error total. It is replaced by ``okay_performs_access``.

All twelve runs of the top passed in the simulator with the change. With the
new bus model on the old RTL only the hreset run failed, so the bus model
alone broke no run. Each new check was seen to fail once in a scratch copy
of the testbench: a glitch on ``ahb_hreadyout``, a late rise, a forced
HRESP and an address phase that was not taken.

Sign-off's function checks of the top on the working files (``signoff run
signoff/pic_top.toml --only design,bench,coverage,mutants``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 71 s
   PASS  coverage     3 of 3 items passed, 110 s
   PASS  mutants      2 of 2 items passed, 431 s
   lines 100 % (969 of 969), branches 100 % (435 of 435)
   mutants all 30 of 30 caught (1 others proved equivalent), control 20 of 20

Weaknesses that the test leaves:

- The address-phase flip-flops have no reset. They take a value at the
  first hclk edge with ``ahb_hready`` high, which the integration notes now
  require of the fabric also in reset. A fabric that fed ``ahb_hreadyout``
  back as HREADY outside the block's data phases would leave them at their
  power-up state, and no test covers that hookup.
- The testbench's master samples the ready at 0.2 of an hclk period after
  each edge, so case 1 drops ``hresetn`` at 0.1 of a period. A fall later in
  the data phase's first cycle is not tested.
- The testbench's interconnect keeps the block selected after any address
  phase with ``ahb_hsel`` high, IDLE ones included. The testbench issues no
  IDLE transfer to the block in reset.
- The hreset run has hclk at 2.47 ns, set by its first test. Run alone,
  hreset_bus runs at 2.5 ns, three core_clk periods.
- Case 1 saw 12 wait states with a pulse of about ten cycles. The count is
  not checked, only the release timing: ``ahb_hreadyout`` rises once, at the
  second or third hclk edge after ``hresetn`` rises.
