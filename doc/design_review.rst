=============================
Chimaera-PIC design review
=============================

The architecture was reviewed before design work by working concrete cases
through it: ordinary operation, limits, errors and mode changes, and the
area, timing, clock and power budgets. Each finding below has a failing case
and was accepted. Findings R1 to R10 changed the architecture, and the
specification carries their fixes. Findings S1 to S5 came from a second
reading of the architecture against its frame and reset rules, and were
resolved by rules of the specification. Findings L1 to L4 came from the
layouts, sign-off runs and benches of the top after the RTL freeze, each
with the report line or test that shows its failing case, and each RTL
change among them is listed under RTL freeze in the specification.
No requirement was relaxed.

Top-level testbench runs are named by their ``+test`` value and partition
runs by their own name. The state is that of the sign-off command's function
checks (bench, coverage, mutants and gatesim) at both levels in the release
1.3 runs of commit 17fd154 (runs/signoff-release-6), where every run passed,
and of the first synthesis for R10.

====  ============================================  ===========  ==========================================  ==============================  =======
id    failing case                                  severity     fix                                         covered by                      state
====  ============================================  ===========  ==========================================  ==============================  =======
R1    Back-to-back entries to one bin, with fill    data loss    Each stage forwards the part of the bin     samebin, random, workload,      passed
      10. The second entry takes the packing state               state that it updates: the match stage the  part_samebin, part_random,
      from the match stage, which does not hold                  window, ``n`` and ``L``, the packing stage  part_flush
      the first entry's codes yet, so it packs                   ``P`` and ``f``.
      over bits 10 to 31 and the first entry's
      codes are lost.
R2    A lane keeps presenting its output word       data         Each word is pushed once, in a cycle in     droop, escapes, stalls (each    passed
      while a droop stall freezes it for ten        corruption   which the lane advances, into a word FIFO   word taken once, by assertion)
      cycles, and the top keeps taking it, so the                at the partition edge. The top pulls from
      word appears eleven times in the tile's                    it with valid and ready.
      list.
R3    With 16 writes outstanding and a 40-cycle     throughput   Up to 128 writes outstanding, counted from  workload (entries_per_cycle     passed
      write response the master sends at most 0.4                AW handshake to B response. The response    with 64-cycle responses)
      beats a cycle. The workload needs about 0.8,               latency assumed is stated in the
      so the block falls to about 4 entries a                    integration notes.
      cycle.
R4    Both write-queue macros are single port.      data loss    The pop goes first and the push waits one   evenq (low even occupancy,      passed
      With an even number of beats queued, the pop               cycle in the push register, and the         queue order by assertion)
      and the next push need the same macro in one               arbiter pushes nothing new in that cycle.
      cycle and one access is lost, in every cycle
      while the occupancy stays even.
R5    The workload left the new index and the       false        The workload is fixed: 4 x 2 boxes, 64      workload                        passed
      response latency open. Random indices cap     result       primitives a window, two indices shared
      any design well below 8 entries a cycle,                   with the previous primitive and the third
      one-cycle responses hide R3, and a short run               the previous largest plus one, at least
      lets the queue hide a deficit and still read               4,000 primitives, 64-cycle responses,
      8.0.                                                       first and last handshake both counted.
R6    Three escapes an entry on moving tiles. No    data loss,   A 24-entry word FIFO a lane in the          escapes, part_escapes (no FIFO  passed
      words merge, eight lanes give up to 16 words  size         partition, with the hold raised above 8     overflow, by assertion)
      a cycle against one push a cycle, and a hold               words. The slices hold one open and one
      that acts about 8 cycles late needs room for               full beat and take no word while the full
      16 words a lane, which one-beat slices did                 one waits.
      not have.
R7    Toggle handshakes keep their parity across a  hang, wrong  Either domain's reset clears both ends of   core_reset, hreset              passed
      reset of one side. An hclk reset during the   data         every crossing, each domain seeing the      (mid-traffic, after odd and
      configuration handshake after an odd number                other's reset through its own               even transfer counts)
      of frames makes the core see a transfer and                synchronizer, and no request starts while
      copy zero addresses. A core reset after an                 the other side is in reset.
      odd number of temperature codes loads the
      reset value as a code.
R8    The core reset asserts 0.3 ns before an edge  data loss    The handshake outputs are gated by their    core_reset (primitive and       passed
      at which ``prim_valid`` and ``prim_ready``                 domain's asynchronously asserted reset,     write in flight at the reset
      are high. ``prim_ready`` comes from a                      with a written timing exception.            edge, port assertions)
      synchronous-reset flop and stays high, so
      the source counts a primitive that the reset
      discards. An AW handshake whose W never
      follows is the same case.
R9    With about 600 ps of insertion delay, an AXI  sign-off     Port delays count from the mean clock       sign-off sdc and clocks         open
      output launched at the port edge plus 600 ps  failure      arrival at the registers, and the port      checks, slack at SS and FF,
      cannot meet a 450 ps output delay, and a                   registers stay within 30 ps of that mean.   both levels
      zero minimum input delay fails hold at FF.
R10   The top's queue side band, beat and port      estimate     The word FIFOs move into the partitions     first synthesis cell counts of  done
      registers, dispatch, walker, allocator,                    and strobes are one bit a word. The top is  both levels, sign-off size
      arbiter, AXI master, AHB-Lite registers and                estimated near 40,000 cells, and both       check
      crossings come to about 35,000 cells before                sizes are corrected from the first
      any word buffer, against 30,000 estimated.                 synthesis.
S1    Nothing marked the start of a frame, so a     wrong data   The START command copies the                flush, core_reset               passed
      frame could run with the list and pool                     configuration. ``prim_ready`` is low after
      addresses of the previous frame or with the                reset and after each flush until START has
      reset values.                                              been taken (specification, Frames).
S2    One domain's reset, asserted asynchronously,  wrong data   Each domain sees the other's reset only     core_reset, hreset, sign-off    passed
      reaches synchronous-reset flops of the other               through a two-flop synchronizer, on         crossings check
      domain while they are clocked, so they can                 assertion and release. A toggle is
      go metastable and leave a crossing half                    detected after three flops, so the reset
      cleared.                                                   is seen first (specification, Crossings).
S3    An AHB-Lite access in the first cycle after   data loss    The address phase is held by flops          hreset, hreset_bus              passed
      ``hresetn`` rises, while the register file's               without a reset, and ``ahb_hreadyout``
      internal reset is still active, completes                  stays low until the access is performed
      with OKAY and is lost.                                     (specification, Reset of one domain
                                                                 alone).
S4    A core reset in mid-traffic leaves AXI        wrong data,  The fabric's AXI port must be reset with    core_reset (the responder is    passed
      writes open in the fabric. Their B responses  hang         ``core_rst_n`` and discard its open writes  reset with ``core_rst_n``)
      reach the restarted master, which counts                   (integration notes, Reset of the AXI
      them against its new writes.                               port).
S5    A chunk fills when the pool is empty. No      hang         The null link is written, the tile's later  pool                            passed
      outcome was stated, and waiting for a chunk                words are discarded, the sticky
      stops the lane, then the hold, then the                    POOL_OVERFLOW is set and the flush
      flush, so DONE never comes.                                completes (specification, Pool
                                                                 exhaustion).
L1    The top's scan segment of chain i stood       sign-off     Chain i runs from ``scan_in[i]`` through    sign-off equiv and rtl on the   passed
      ahead of u_part0, so stitching rewired        blocked,     the four partitions, as the RTL connects    routed top (6 of 6 each), the
      u_part0's scan inputs. Sign-off's equiv and   timing       it, then through the top's segment to       floorplan check's chain rule
      rtl checks compare those macro inputs with                 ``scan_out[i]`` (specification, Clock       and its bad input
      the RTL and failed on them. The partition's                gating and scan). Only scan outputs are     top_scan_ahead, scan shift
      chain 3 also ends on its registered reset,                 rewired, and a partition chain end drives   through nine chains
      so scan_out[3] left 100 ps after the others                a top flop in shift mode only.
      and missed flat setup by 3.1 ps.
L2    An AXI B response with its 420 ps input       timing       The B response is registered at the port,   outstanding, flushdone; flat    passed
      delay went straight into the 8-bit count of                and AW and W each get an output and a skid  timing of the routed top
      writes in flight: flat setup -6.4 ps into                  register, so AWREADY and WREADY steer only
      in_flight[7], rescued only by a delayed                    their output register's enable. The count
      clock. AWREADY into data_valid had 13.5 ps,                frees one cycle later (interface, Lanes,
      and another placement missed by 40 ps on                   lists and writes).
      WREADY into the channel clock gate.
L3    At DONE, FRAME_OPEN and FLUSHING fall on      wrong        The core sends one more level, set exactly  flushdone                       passed
      separate synchronizers. FLUSHING can read 0   outcome      in RUN, and the bus judges FLUSH on it
      one hclk cycle before FRAME_OPEN, and a                    alone (interface, Commands).
      FLUSH written then reached an idle core
      instead of being refused at the bus.
L4    A clock gate stood wherever the placer put    hold and     Each gate is copied per region of its       clock check of the tree and     passed
      it, with a tree as deep as its registers      timing       registers (45 um, 128 registers) at their   hold stages on three
      were spread. On other placements the write                 centroid, and every gate gets a chain of    placements (runs/clock-tree-1)
      queue's side-band groups came 110 to 212 ps                its own from its quarter's gate tap
      late and hold repair ran out of buffers                    (specification, Clocking). The tree stage
      (RSZ-0060).                                                fails when a group is out of budget.
====  ============================================  ===========  ==========================================  ==============================  =======

The review found no fault in the following:

- any 4 x 2 window reaches eight different lanes, and (lane, bin) maps one to
  one onto the 1,024 tiles, at both settings of ``LANES``,
- the bin state uses 619 of its 640 bits,
- code lengths are even, so the fill is at most 62 and the end-of-list code
  always fits, and an entry emits at most two words,
- the design holds 90 macros at both settings of ``LANES``,
- the droop stall reaches the clock-gate enables in time to stop edge 4,
- the partition area at 62% utilization with each lane's ten macros in two
  columns of five, and the partition and AXI pin counts against their edges,
- the window loop, at about 18 gate levels in 680 ps,
- the static IR budget of 1% inside a partition and 2% at the top, which
  stays within the 3% limit.
