=============================
Chimaera-PIC specification
=============================

Chimaera-PIC compresses the index lists of the parameter buffer in the GPU's
binning path. Each primitive's bounding box is split into tile entries, each
entry's three vertex indices are coded against the recent history of its
tile, and the packed 64-bit words are appended to a linked list of 512-byte
chunks per tile, which is written to memory over AXI4. Configuration and
status use AHB-Lite on the fabric clock.

This document is the specification. It refines the architecture plan
("Chimaera-PIC architecture plan") and states where it departs from it. The
ports, registers and the outcome of colliding requests are in the interface
specification ("Chimaera-PIC interface"). The reference model in ``model/``
implements the coding, packing and list rules below and is the authority for
expected results.

Levels and sizes
================

===========  ==========  ======================  ==========================================
level        module      instances               contents
===========  ==========  ======================  ==========================================
partition    pic_part    u_part0 to u_part3      ``LANES`` lanes, their bin-state SRAMs and
                         (west to east)          word FIFOs
top          pic_top     one                     walker, dispatch, allocator, beat assembly,
                                                 write queue, AXI master, AHB-Lite
                                                 registers, sensor interface, stall
                                                 distribution, four partitions
===========  ==========  ======================  ==========================================

``LANES`` is the sizing parameter (range 1 to 2). The built configuration is
``LANES = 2``: eight lanes, 128 bins a lane. The cell counts of the first
synthesis and the choice of ``LANES`` are recorded under `Sizes from the first
synthesis`_.

Tiles, lanes and bins
=====================

The screen is a 32 x 32 grid of tiles. Tile ``t = 32 y + x`` for column
``x`` and row ``y`` (0 to 31). With ``LANES = 2`` a tile belongs to

- lane ``(x mod 4) + 4 (y mod 2)`` (0 to 7), which is in partition ``lane div 2``,
- bin ``8 (y div 2) + (x div 4)`` (0 to 127) of that lane.

Any 4 x 2 block of tiles, aligned or not, touches eight different lanes, and
(lane, bin) maps one to one onto the 1,024 tiles. With ``LANES = 1`` the
window is 2 x 2, lane ``(x mod 2) + 2 (y mod 2)`` and bin
``16 (y div 2) + (x div 2)``.

Primitive input
===============

A primitive is one 160-bit transfer on ``prim_data`` with ``prim_valid`` and
``prim_ready``. Bits [31:0], [63:32] and [95:64] hold idx0, idx1 and idx2.
The inclusive tile box is x_min [100:96], y_min [105:101], x_max [110:106]
and y_max [115:111]. Bits [159:116] are reserved: they are not read, and the
software should write them as zero.

A box with x_min > x_max or y_min > y_max is empty. It is accepted, produces
no entries and increments the EMPTY_BOXES counter.

Bin walker
==========

The walker takes one primitive per cycle while its box fits in a 4 x 2 window
(width at most 4 and height at most 2). A larger box is covered by windows of
4 x 2 tiles whose origins are (x_min + 4 i, y_min + 2 j), one window per
cycle, i fastest, so windows are visited row of windows by row. The walker
does not accept the next primitive until the last window of the current one
issues. Each window produces one entry for every tile that lies in both the
window and the box, and sends it to that tile's lane.

In the window with origin (wx, wy), lane ``l = lx + 4 ly`` sees the tile
``x = wx + ((lx - wx) mod 4)``, ``y = wy + ((ly - wy) mod 2)``, which belongs
to the box when x <= x_max and y <= y_max. Entries therefore reach each lane,
and each bin, in primitive order, and the code stream of a tile depends only
on the sequence of primitives that cover it.

An entry is 106 bits: valid, a 2-bit kind, a 7-bit bin and the three indices.

=====  =======  ===============================================================
kind   name     action in the lane
=====  =======  ===============================================================
0      code     code idx0, idx1, idx2 against the bin's state
1      flush    emit the bin's partial word with the end-of-list code, clear
                the bin
2      clear    clear the bin without emitting a word
=====  =======  ===============================================================

Dispatch registers the entries east under the partitions, with one register
stage before each partition's pins.

Coding
======

Bin state
---------

Each bin holds

- a window of 16 indices, ``W[0]`` the newest, and the number ``n`` of valid
  entries (0 to 16),
- the last index ``L`` (32 bits),
- the partial word ``P`` (64 bits) and its fill ``f`` (0 to 62, even).

A clear, whether from the walk after reset or from a flush, sets every field
to zero. This is the first-frame state: an empty window, ``L = 0``, an empty
partial word.

A lane holds the states of its 128 bins in its ten ``fakeregfile_128x64``, one
address a bin, and reads them once for each entry and at no other time. The
read is issued at the edge after the entry is taken into the lane's entry
register, and is put off for as long as the stall register freezes the lane.
In a cycle whose entry register holds no valid entry, and in every frozen
cycle, the read enables of all ten macros are low, so an idle or stalled lane
draws no read power.

The partition testbench checks this rule at the register files' pins. Its
idle-bin run leaves every entry of one bin out of the case and presents that
bin on ``entry_bin`` in every cycle without a valid entry, and the register
file's simulation model fails on any read of that address after the first six
edges.

Frozen cycles are checked at the same pins, in every run of the partition
testbench. The testbench keeps a copy of the partition's stall register,
computed from what it drives on ``stall``, and marks each coming edge of a
frozen cycle in the package ``pic_tb_regfile_pkg``, which is compiled with the
register file's simulation model. The model fails an immediate assertion
(``frozen_read``, ``frozen_write``) on a read or write enable that is high or
unknown at such an edge. At the end of each run the testbench requires that
all 20 macros of the two lanes registered with the package, that each was
judged at every frozen edge, and that at the other edges each read and wrote
exactly as often as the testbench's copy of the lanes' valid bits predicts.
A macro that is not simulated by this model, or not clocked, therefore fails
the run. The check reads only the model's ports, so it needs no path into the
design and applies to a netlist whose macros keep the model.

The frozen run (``+test=frozen +seed=5``) presents an entry at every edge at
which the lanes advance, starts a droop stall of 1 to 4 edges with a chance
of 25% at each edge without one, and adds the hold through phases of
back-pressure. It fails unless each lane had frozen edges with a valid entry
in its entry register and in its write-back register, and unless freezes of
one, two and three or more edges all occurred.

=========================================  ============================
frozen run on the RTL (runs/function-4)    count
=========================================  ============================
edges judged                               3,260
frozen edges                               1,374
freezes of 1, 2 and 3 or more edges        108, 119 and 252
frozen edges with a valid entry            lane 0: 1,294 in the entry
                                           register, 1,323 in the
                                           write-back register; lane 1:
                                           1,359 and 1,361
=========================================  ============================

With ``&& advance`` removed from the read enable, or from the write enable,
in a copy of ``rtl/pic_lane.sv`` without its assertions, the run stopped at
the first frozen edge on ``frozen_read`` or ``frozen_write``. Before this
check the write-enable change passed every run, because a write in a frozen
cycle stores the word already written. On a netlist synthesized from that
copy, sign-off's gate-level runs failed every run that freezes the lanes, on
``frozen_write``. On the routed netlist of release 1.1 every run of the
partition passed in sign-off's gate-level check with all 20 macros judged
(runs/function-4).

Codes
-----

The indices of a code entry are coded in the order idx0, idx1, idx2. Each
index sees the state as updated by the indices before it. For index ``v``:

1. Hit: ``v`` equals ``W[k]`` for some ``k < n``. The code is the hit code
   with position ``k``. Entries of the window are distinct, so at most one
   ``k`` matches.
2. Delta: otherwise, when ``d = v - L`` (modulo 2^32, read as a signed
   32-bit number) lies in -128 to +127, the delta code with ``d[7:0]``.
3. Escape: otherwise the escape code with ``v``.

After the code, ``L`` becomes ``v`` in all three cases. On a delta or an
escape ``v`` is inserted at ``W[0]``, the older entries move one place up,
``W[15]`` is dropped and ``n`` becomes ``min(n + 1, 16)``. A hit leaves the
window and ``n`` unchanged.

Codes are read LSB first. Bits [1:0] are the prefix.

===========  ======  ======  ==========================================
code         prefix  length  payload
===========  ======  ======  ==========================================
hit          0       6       [5:2] window position k
delta        1       10      [9:2] d[7:0], two's complement
escape       2       34      [33:2] the index v
end of list  3       2       none
===========  ======  ======  ==========================================

Packing
-------

A code of length ``len`` is placed at bits ``f`` upwards of ``P``. When
``f + len < 64`` the fill becomes ``f + len``. Otherwise the low
``64 - f`` bits of the code complete ``P``, the full word is emitted, and the
rest of the code starts a new partial word at bit 0 with fill
``f + len - 64``. Unused bits of ``P`` are zero. All lengths are even, so ``f``
is even and at most 62, and the end-of-list code always fits in ``P``. An
entry adds 18 to 102 bits and emits 0, 1 or 2 words.

A flush entry emits ``P`` with the end-of-list code at bit ``f`` and zero
above it, whatever ``f`` is. A bin with no codes in the frame therefore emits
one word that holds only the end-of-list code, and every tile's list ends
with exactly one end-of-list code, in its last word. The lane marks that word
as the tile's last.

Lists and chunks
================

A chunk is 512 bytes: 64 words of 8 bytes. Words 0 to 62 hold data and word
63 (byte offset 504) holds the link. Tile ``t``'s first chunk is at
``list_base + 512 t``. The n-th data word of a list (from 0) lies in the
(n div 63)-th chunk of the list at word ``n mod 63``, little-endian.

A link word holds the byte address of the next chunk in bits [39:0] and zero
in bits [63:40]. The null link is ``0xFFFF_FFFF_FFFF_FFFF``: no chunk
follows.

Allocation is eager. When data word 62 of a chunk is written, the next chunk
is taken at once and its address is written as the link in the same beat, so
the link is written even when the list ends in that chunk. The reader stops at
the end-of-list code and never follows a link past it.

Later chunks come from the pool: chunk ``k`` is at ``pool_base + 512 k`` for
``k`` from 0 to ``pool_chunks - 1``, taken in increasing order by one pointer
that restarts at 0 with every START. Requests from several lanes in one cycle
are served in lane order. Which tile gets which pool chunk depends on timing
and is not specified.

Pool exhaustion
---------------

When a chunk fills and the pool has no chunk left, the null link is written,
the tile is marked overflowed, and every later word of that tile in the frame
is discarded, its end-of-list word included. The sticky POOL_OVERFLOW status
bit is set. The frame goes on, the flush completes and DONE is set as usual.
A reader that meets the null link before the end-of-list code knows that the
list was cut. POOL_USED reports the chunks taken, which then equals
``pool_chunks``.

Beats and the write queue
=========================

Each lane has an allocator slice that places its words. The slice holds the
tile's current chunk and word offset in a ``fakeregfile_128x64``, read,
updated and written back once per word with the same forwarding rule as the
lanes. The word's 32-byte block and position give one 256-bit beat with one
strobe bit per word (8 byte strobes each on AXI).

A slice merges consecutive words of one 32-byte block into its open beat. The
open beat moves to the slice's full-beat register when all four words are
present, when a word for another block arrives, or when the flush drains the
slices. A slice stops taking words while its full beat waits. Words of one
block that arrive apart are written as two beats with disjoint strobes.

Full beats reach the write queue through two levels of arbitration. At the
first level each half of the south band has its own round-robin arbiter
(lanes 0 to 3 under u_part0 and u_part1 in the west, lanes 4 to 7 under
u_part2 and u_part3 in the east), which moves one full beat a cycle into that
half's beat register. The register is loaded when it is empty or when the
second level takes it in the same cycle, so each half can supply a beat every
cycle. A slice clears its full beat one cycle after its grant, so the lane
granted in the previous cycle is not eligible. The second level picks between
the two half registers, round robin, and pushes at most one beat a cycle into
the write queue. A beat therefore spends one cycle more between its slice and
the queue than with a single level.

Both levels are round robin, so no full beat waits for ever. A half register
that holds a beat is pushed before the other half is pushed twice, and a full
beat is loaded into its half register after at most three beats of the other
lanes of its half. At most nine other beats therefore enter the queue between
the moment a beat is full and its own push, against seven for a single round
robin over the eight lanes. The bound counts pushes, so it holds also while
the queue cannot take a beat.

The write queue is a FIFO of 128 beats. Even entries are held in one
``fakeram7_64x256``, odd entries in the other, with the block address and strobes in flip-flops. Both
macros are single port. When a push and a pop need the same macro in one
cycle, the pop goes first and the push waits one cycle in the push register.
The second level then pushes nothing new that cycle, and both half registers
keep their beats.

AXI master
==========

Each beat becomes one single-beat write: AWLEN 0, AWSIZE 5 (32 bytes), AWBURST
INCR, AWID 0, WLAST 1, in queue order, with up to 128 writes outstanding. A
write is counted from the cycle in which it leaves the write queue until the
cycle after its B response, so the count never reads fewer writes than are
open on the bus. Every AXI input is registered at the port or steers only
an output register. The B response goes into a register before it reaches
the count and the error flag. AW and W each have an output register and a
skid register, and a write leaves the queue only while both skid registers
are empty, so AWREADY and WREADY select only what their own output register
takes next. Nothing is kept for a retry. A SLVERR or DECERR response sets the sticky
AXI_ERROR status bit. EXOKAY cannot answer these non-exclusive writes and is
taken as OKAY. The write is not retried and the frame
goes on.

Frames
======

The core domain moves through INIT, IDLE, RUN and FLUSH.

- INIT, after the core reset: the walker issues a clear entry to every bin of
  every lane (128 cycles) and the allocator clears its tile state.
  ``prim_ready`` is low.
- IDLE: ``prim_ready`` is low. The core waits for a START command.
- START: the core copies ``list_base``, ``pool_base`` and ``pool_chunks``
  from the registers, clears the frame's counters and sticky bits, restarts
  the pool pointer and enters RUN. A START that arrives during INIT is taken
  when INIT ends. No primitive is accepted before its frame's configuration
  has been copied, and register writes during a frame change only the next
  frame.
- RUN: primitives are accepted at one a cycle, subject to the walker and to
  stalls.
- FLUSH, on the FLUSH command: ``prim_ready`` falls, so only primitives
  accepted before the core took the command belong to the frame. The walker
  finishes the current primitive, then issues a flush entry to every bin of
  every lane. The allocator writes each tile's last word and clears the
  tile's state on it. When all 1,024 last words are placed (or discarded,
  for a tile cut by pool exhaustion), the slices drain their open beats, the
  half registers and the queue empty and every B response has arrived. The
  core then holds its counters, sets DONE and returns to IDLE.

The core judges every command that it takes. A START taken in IDLE and a
FLUSH taken in RUN are acted on. Any other command that reaches the core (a
FLUSH outside RUN, or a START in RUN or FLUSH) changes nothing and is answered
as refused with its acknowledge, so the register file sets REFUSED. A START
that arrives during INIT is not judged until INIT ends.

Stalls
======

Hold
----

Each lane pushes its words, once per word and only in a cycle in which the
lane advances, into a word FIFO of 24 entries at the partition's edge. When
any FIFO holds more than 8 words (fewer than 16 free), the hold freezes the
walker, the dispatch registers and every lane on one edge. From the FIFO's
count register to the frozen edge takes at most 6 edges, in which a lane
pushes at most 12 words, so no FIFO overflows. The FIFOs, the slices, the
queue and the AXI master keep draining under hold.

Droop stall
-----------

The droop latency runs from the edge at which the sensor launches
``droop_alert`` to the first edge at which no lane register changes, and it
must be at most 4 core_clk cycles. The path has one register stage a cycle,
all on core_clk:

====  =========================  ==========================================  =====
edge  stage                      registers or pins                           count
====  =========================  ==========================================  =====
0     sensor output              ``droop_alert`` of ``u_sensor``             1
1     sensor register            ``droop`` in ``u_sensor_if``, beside the    1
                                 sensor
2     distribution registers     ``stall`` in ``u_stall.g_part[0]`` to       4
                                 ``[3].u_stage``, one under each partition
3     partition stall registers  ``stall_q`` in each of ``u_part0`` to       4
                                 ``u_part3``
4     lane clock-gate enables    ``ENA`` of                                  8
                                 ``g_lane[0].u_lane.u_clock_gate`` and
                                 ``g_lane[1].u_lane.u_clock_gate`` in each
                                 partition
====  =========================  ==========================================  =====

Edge 2 takes the OR of ``droop`` and the registered hold, and the clock gates
take the inverse of ``stall_q`` as ``advance``. The gate latches its enable
while core_clk is low, so an enable that falls after edge 3 and meets the
gate's setup suppresses edge 4 of the gated clock. At edge 4 no lane register
changes and no bin-state SRAM is read or written. The walker and the dispatch
registers follow at the same depth: edge 2 captures the alert in
``walker_stall`` and edge 3 in ``walker_freeze`` and in the ``freeze``
register of each ``u_stage``, so at edge 4 the walker and dispatch hold and
no primitive is accepted. The droop latency is therefore 4 cycles. The stall
lasts while the alert is high and releases with the same latency. The hold
uses the same distribution.

Every stage must be a single-cycle path of core_clk with no timing
exception, since a stage that took a second cycle would add one to the
latency. The droop path check (``make check-droop-path-pic_top``) times each
path of the table in flat timing over both levels, each partition copy with
its own parasitics, in the functional mode. It fails when a stage's register
or pin is not found by name, when a path is missing, when a setup path is not
captured one period after its launch or a hold path on its launch edge, and
when a slack is negative. The walker and dispatch registers are not in this
check and are timed only within the flat timing of the whole design.

The figures below come from the layout of release 1.3, the clean build of
commit 17fd154 (runs/signoff-release-6), with the netlists and parasitics
that sign-off exported from it. Sign-off extracts one set of parasitics for all
corners, so the FF figures differ from the SS ones in the cell models only.

=========================  =====  ========  ========  ========  ========
stage                      paths  setup SS  hold SS   setup FF  hold FF
=========================  =====  ========  ========  ========  ========
1 sensor register          1      526.6 ps  170.2 ps  579.4 ps  149.4 ps
2 distribution registers   4      216.4 ps  165.8 ps  510.7 ps  78.6 ps
3 partition stall          4      438.0 ps  174.2 ps  634.3 ps  65.2 ps
4 lane clock-gate enables  8      457.1 ps  230.8 ps  598.4 ps  140.7 ps
=========================  =====  ========  ========  ========  ========

In release 1.3 the testbench's droop run read 4 cycles on the RTL and on the
top's routed netlist with the partition's RTL (sign-off's gate-level runs),
with the figure taken where the walker stops taking primitives
(runs/signoff-release-6).

The testbench takes the droop figure at the walker, and this is the figure
that sign-off's bench check reads, because sign-off refuses a testbench that
reaches into the design. The project's droop checks take it at every lane as
well. They compile the lane probes (``tb/pic_top_lane_probe.sv``), which the
sign-off configuration does not list, after the testbench, and run the test
with ``+droop_lanes``. The probe file binds a probe into every ``pic_part``,
and the probe counts the rising edges of the gated clocks of the partition's
two lane clock gates. In the partition's routed netlist each gate is the cell
``\g_lane[N].u_lane.u_clock_gate.u_icg``, which the define
``PIC_TB_PART_NETLIST`` selects. For each lane the testbench finds the first
edge after edge 0 at which the gated clock does not pulse, and the first edge
after the alert falls at which it pulses again. The figure is then the
largest of the eight lanes' figures and the walker's.

A run with the lanes fails when the walker's figure or any lane's, for the
stall or for its release, differs from 4, when a lane's gated clock does not
pulse at edge 0 or pulses while the alert is high, and when a partition has
no probe or more than one. A run with ``+droop_lanes`` and no probes fails
for that reason. The runs below were made on the testbench that followed
release 1.1, the netlist check on the netlists that sign-off exported from
the release build (runs/function-4).

==============================  ===============  ======  ======================================
design                          taken at         figure  run
==============================  ===============  ======  ======================================
RTL                             walker           4       sign-off's bench check, ``test=droop``
                                                         (``signoff run signoff/pic_top.toml
                                                         --only design,bench``)
RTL                             walker, 8 lanes  4       ``make check-droop-lanes-pic_top``
routed netlists, both levels    walker, 8 lanes  4       ``make check-droop-netlist-pic_top``
==============================  ===============  ======  ======================================

Every lane stopped at edge 4 and pulsed again 4 edges after the alert fell.
With ``u_part2`` taking its stall a cycle late, through a register added in
the top's RTL (``make check-faults-droop-lanes``) or in its routed netlist
(``make check-faults-droop-netlist``), the walker still reads 4, the lanes of
``u_part2`` read 5 for the stall and for its release, and both checks fail.
Sign-off's gate-level runs passed with this testbench on the release netlists
(runs/function-4). In release 1.3 both lane checks ran in ``make check`` of
the release build, on its RTL and on the routed netlists of both levels that
sign-off exported, and each read 4 at the walker and at all eight lanes
(runs/signoff-release-6).

A lane that is frozen keeps every entry. A bin-state read that was issued at
the edge before the freeze is kept at the SRAM's output, which does not
change while its read enable is low, and is taken when the lane resumes.

Clock domains and resets
========================

``core_clk`` clocks the datapath and ``hclk`` the AHB-Lite register file.
They are asynchronous. Each reset is active low and asserted asynchronously;
its own domain releases it through a two-flop reset synchronizer. All other
flip-flops that have a reset use a synchronous one, because no ASAP7 scan
flip-flop has an asynchronous one.

Crossings
---------

=======================  ==============  =====================================
crossing                 direction       scheme
=======================  ==============  =====================================
command (START, FLUSH)   hclk to core    request toggle, configuration held
                                         stable until the acknowledge
command acknowledge      core to hclk    toggle
command verdict          core to hclk    written with the acknowledge toggle,
                                         held until the next command, read
                                         when the acknowledge is seen
core state bits          core to hclk    a two-flop synchronizer on each level
                                         bit. Bits that change on one core_clk
                                         edge (at START and at DONE) can be
                                         seen apart for one hclk cycle, and
                                         only DONE marks the counters complete.
frame counters           core to hclk    held by the core while DONE is high,
                                         copied on the hclk side when DONE is
                                         seen
temperature              core to hclk    request and acknowledge toggles, code
                                         held until the acknowledge
reset indications        both            two-flop synchronizer on the other
                                         domain's reset pin
=======================  ==============  =====================================

A toggle is detected after three flip-flops, one more than the reset
indication, so that a reset of the sending side is always seen before the
cleared toggle. While a domain sees the other in reset it clears its end of
every crossing, detects no toggle and starts no request. Both ends of every
crossing are therefore equal once both resets are released, whatever the
number of transfers before.

The held command and the verdict have no reset. Each is written only with its
own toggle and read only when that toggle is detected, so a reset of the
writing side never changes either of them while the other side reads it.

Reset of one domain alone
-------------------------

- Core reset: ``prim_ready``, ``axi_awvalid``, ``axi_wvalid`` and
  ``axi_bready`` fall at once, gated by the asynchronously asserted reset.
  The frame is lost. The fabric's AXI port must be reset with ``core_rst_n``
  and discard its open writes (integration notes). The hclk side shows
  CORE_RESET, reads the core's status fields as their reset values, drops an
  outstanding command and sets REFUSED, and refuses new commands. After
  release the core runs INIT and waits for START.
- hclk reset: the register file returns to its reset values and
  ``ahb_hreadyout`` is low. The core finishes what it is doing: a frame in
  RUN keeps running and can be flushed after the hclk reset ends, and a flush
  in progress completes. A command outstanding when ``hresetn`` asserts is
  taken by the core or never seen by it, depending on timing. REFUSED is
  reset with the register file, and STATUS after the release shows which of
  the two happened. The sensor keeps running, and the temperature is shown
  again from the next code after release.

An AHB-Lite access is never lost to ``hresetn``. Its address phase is held
in flip-flops without a reset, which load only at hclk edges with
``ahb_hready`` high, so a data phase that ``hresetn`` meets keeps its access,
and an address phase taken while the register file is in reset is captured.
``ahb_hreadyout`` stays low and the access is performed when the internal
reset ends. ``hresetn`` reaches only its own reset synchronizer and the
core's two-flop reset indication.

Clock gating and scan
=====================

Clock gates sit behind ``pic_clkgate`` (an ASAP7 ICG with its test enable on
``scan_en``), synchronizers behind ``pic_sync`` and reset synchronizers behind
``pic_reset_sync``. Every lane's registers are gated by the stall register.
Scan ports stand in the RTL of both levels with their outputs tied low until
stitching: each partition has ``scan_in[7:0]`` and ``scan_out[7:0]``, the top
``scan_in[8:0]`` and ``scan_out[8:0]``. Top chain i (0 to 7) runs from
``scan_in[i]`` through chain i of u_part0 to u_part3, as the RTL connects
them, and then through a segment of the top's core_clk registers to
``scan_out[i]``. Stitching therefore rewires only the scan outputs, and the
partitions' scan inputs keep their RTL connection. Each segment is stitched
by location in the south band, from the east end under u_part3 to the west
end beside the scan ports. Chain 8 holds the hclk registers. No chain ends on
a synchronizer's first stage.

Timing
======

=================  ===========  =========  =============================
clock              func         shift      uncertainty (setup, hold)
=================  ===========  =========  =============================
core_clk           0.8333 ns    5.0 ns     25 ps, 10 ps
hclk               2.5 ns       5.0 ns     75 ps, 10 ps
=================  ===========  =========  =============================

Port delays count from the mean clock arrival at the registers: 300 ps for
the primitive port, 420 ps in and 450 ps out on AXI, 1.0 ns on AHB-Lite. The
reference register of a clock is the top's standard-cell register whose
arrival, midway between early and late, lies nearest the mean of these
midpoints over the top's registers of that clock, at the corner being timed.
Memories, partitions and clock gates are not counted. A port is timed
against the reference register's late arrival for setup and its early
arrival for hold, with no reconvergence credit. Several registers can lie
within a fraction of a picosecond of the mean, and sign-off's own choice
among them then decides. At FF on release 1.2 sign-off named
``u_writer.g_lane[4].u_beat.full_data[131]`` (midpoint 325.75 ps) where the
rule as written gives ``u_writer.u_pointer.grant_chunk[149]`` (325.73 ps,
mean 325.72 ps), with early arrivals 1.4 ps apart (runs/signoff-release-5).
Flat timing therefore takes the register that sign-off's constraints of the
same mode and corner name. At FF on release 1.3 that is
``u_writer.g_lane[4].u_beat.full_data[17]``, which flat timing reads at
302.31 ps early and 347.69 ps late (runs/signoff-release-6). Every partition
port is registered on both sides of the boundary.

Hold repair on the routed top aims at 10 ps at FF. In run 3 the router's
extraction read 5.05 ps of hold after its last repair where sign-off read
0.3 ps, and flat timing 0.1 ps with the ports counted from the same reference
(runs/reference-1), so 10 ps leaves about 5 ps after sign-off's extraction. The partition keeps its own 6.6 ps, since hold inside a block
reads a few picoseconds worse in flat timing than alone.

The window match is the critical path. The bin-state SRAM's read data
(218 ps after the clock, an estimate from a typical-only view, 240 ps with
the 10% derate) is registered before the match stage, whose loop holds the
forwarding multiplexer, 48 index-to-window comparisons and the three
index-to-index ones, the position logic and the window update, about 18 gate
levels.

Workload and throughput
=======================

The throughput goal is 8 entries a cycle, measured on this workload: at least
4,000 primitives with 4 x 2 boxes, each group of 64 primitives on one tile
window, each primitive sharing two indices with the one before it and taking
as its third index the previous primitive's largest plus one. The AXI
responder holds AWREADY and WREADY high and answers each write 64 cycles after
its data beat. The figure ``entries_per_cycle`` is the number of entries
issued divided by the cycles from the first to the last primitive handshake,
both counted. The goal is at least 7.9.

On this workload an entry codes as two hits and one small delta, 22 bits, so
eight lanes make 176 bits (2.75 words) a cycle. With full merging that is
0.69 beats a cycle, below the one push a cycle of the arbiter and the one
write a cycle of the AXI master. At 64 cycles of response latency about 50
writes are outstanding, well inside the 128 that the counter allows. A cycle in
which the walker takes no primitive lowers the figure by about 1/4,096 of 8,
so the goal allows about 50 such cycles on 4,096 primitives. Hold must
therefore never engage on this workload.

Sizes from the first synthesis
==============================

The first synthesis of each level (SS corner, 833 ps, the project's
constraints) gave the counts below. The top's figure is its own logic, with
the four partitions as black boxes.

=========  ==========  =========  ==========  ===============  ==================
level      planned     counted    registers   cell area (um2)  macros
=========  ==========  =========  ==========  ===============  ==================
pic_part   60,000      43,679     9,861       6,488            20 fakeregfile
pic_top    30,000      54,602     23,931      9,930            8 fakeregfile,
                                                               2 fakeram7, sensor
total      270,000     229,318
=========  ==========  =========  ==========  ===============  ==================

``LANES = 2`` stays. It is the top of its range, and ``LANES = 1`` synthesized
to 22,114 cells a partition, farther from the planned 60,000 than 43,679 is.
The planned sizes are corrected to about 44,000 cells a partition and 55,000
at the top. The top is larger than planned because the write queue's side
band (block address and strobes of 128 beats), the eight slices' word buffers
and open and full beats, and the AXI data registers are flip-flops: the output
path alone is about 47,000 cells and 20,000 registers. The partition is
smaller because its bin state lives in the SRAMs and the word FIFO is the only
large register array.

Floorplan
=========

Partition
---------

The partition's outline follows from its routed area at 62% utilization,
counting cells and macros, with the height 1.5 times the width. The flow
computes it from the netlist after the scan flops are swapped in, and allows
for the cells that layout adds (taps, ties, clock tree and repair): on the
first routed partition the cell area grew by a tenth, from 7,206.6 um2 to
7,939.2 um2. With the twenty 8.36 x 33.6 um macros (5,618 um2) the core is
(7,206.6 x 1.10 + 5,618) / 0.62 = 21,847 um2, and the die 122.5 um by 183.7
um. Each lane's ten macros stand in two columns of five along the partition's
outer side (5 x 33.6 = 168 um high), with their pins on M4 turned towards that
lane's logic: lane 0 on the west side, mirrored, lane 1 on the east side.
Every pin is on the south edge, lane 0's in the west half and lane 1's in the
east half, on M3 and M5. Routing uses M1 to M6, and the power grid ends in M6
straps that are the block's power pins.

Top
---

The die is a 2:1 rectangle, about 540 um by 270 um. The four partitions stand
in a row along the north edge, u_part0 in the west, with channels of at most
12 um. The south band, about 75 um high, holds from west to east the
primitive pins and the walker, then under each partition its dispatch
registers, allocator slice and beat slice, the sensor on the vertical
centerline about 8 um above the south edge with the AHB-Lite registers and the
crossings on either side, and at the east end the write queue's two
fakeram7_64x256 and the AXI master. Primitive pins are on the west edge, AXI
on the east, AHB-Lite on the south, and core_clk and core_rst_n at the
southwest corner. The sensor has 4 um kept clear of cells and no signal
routing below M5 over it. Signals use M1 to M7, and M8 and M9 carry power.

Clocking
--------

core_clk enters at the southwest corner. A trunk of placed buffers runs east
in the gap between the south band and the partitions, north of the sensor's
keep-out, to the die's centre, and splits symmetrically to the clock pins at
the centre of each partition's south edge. Beside each leaf of the H stand
two taps for the top's own sinks: a register tap on the leaf net and a gate
tap one level earlier, on the branch net. Every top sink belongs to one
group, and every group is brought to the partitions' mean register arrival,
which is the arrival at the partition clock pin plus the mean of the minimum
and maximum clock tree path of the partition's timing view.

===============  ======================================  =====================================
group            sinks                                   path below the trunk
===============  ======================================  =====================================
register tap     ungated registers of one quarter        register tap, tree, pad buffers
memory           clock pins of one memory                register tap, tree, a buffer beside
                                                         the pins
clock gate       registers behind one gate or one of     gate tap, tree along the band's top
                 its copies                              row, chain of two buffers, gate, tree
===============  ======================================  =====================================

Clock gates are laid out by their registers, not by the placer. A gate
whose registers span more than 45 um or number more than 128 is copied, and
its registers are halved along the longer side of their box until every part
fits, with no part below 8 registers. A copy takes the gate's name with the
suffix ``_regionN`` (``u_writer.u_queue.g_side[3].u_gate.u_icg_region1``) and
the same enable and test enable (``scan_en``). Each gate is sized by its
fanout (ICGx2 up to 16 registers, ICGx4 up to 48, ICGx8DC above) and placed
at the centroid of its registers.

Each gate has its own chain of two buffers from the gate tap of its quarter.
The chain starts in the band's top row directly above the gate and runs
straight down to it, so every gated register is the same number of stages
below the trunk wherever the placer put it. The chain cell is chosen by the
length of one stage (BUFx4f up to 12 um, BUFx6f up to 24 um, BUFx8 beyond).
The tree builder then builds the trees of the taps along the row and the
trees behind the gates. Groups that arrive early are delayed whole by
buffers ahead of the gate, and the leaf nets are padded up to the target. A
group that still arrives more than 10 ps late takes its gate's clock from
higher up its own chain, and the gate's enable is then timed against the
earlier clock.

The clock tree stage ends with a check of every group at SS. The same check
can run in a later session, at FF in the hold stage's. It lists each group
with its sinks, its earliest and latest rise arrival and its skew, with the
partitions' registers taken from their timing view at the slew on their
clock pin. A group is out of budget when its latest sink passes the
insertion limit of the table below, or when one of its sinks lies further
than the skew limit from the partitions' registers, counted from their
earliest register for a late sink and from their latest for an early one.
The stage fails when a group is out or when the skew over all sinks of both
levels passes its limit. Groups more than 40 ps outside the partitions'
registers are counted but do not fail the stage. The memories are the
latest of them, because their buffer follows the padded leaf.

On three placements (run record Clock tree, run 1) the top's registers
spread over 34.5 to 36.8 ps at SS, against 73.3 to 101.3 ps with one tree
shared by all gates of a quarter. The skew over both levels was 69.4 to
71.0 ps at SS and 40.7 to 45.7 ps at FF, the latest sink 542.1 ps at SS.

After routing, the top bit of the AXI master's count of writes in flight gets
one buffer ahead of its clock pin, because its path from the response port's
420 ps input delay missed setup by 9.9 ps with its clock 70 ps ahead of the
registers' mean. This is the only deliberate skew.

====================================================  ========
budget                                                limit
====================================================  ========
trunk to partition clock pin                          300 ps
partition clock pin to its registers and macros       300 ps
margin                                                50 ps
insertion delay, both levels                          650 ps
skew inside a partition                               50 ps
skew between partition clock pins                     30 ps
skew between the top's and the partitions' registers  40 ps
skew, both levels                                     120 ps
====================================================  ========

Power
-----

The static IR drop of each rail is shared between the levels: 1% inside a
partition and 2% at the top, so that their sum stays within 3%, and the
sensor's supply pins at most 1% at the top. Power is estimated at SS with
1.5 mW a fakeregfile_128x64, 3 mW a fakeram7_64x256 and 0.5 mW for the
sensor, and the grid is fed at the bumps stated in the integration notes.

Over the band, the top's M1 and M2 rails join M5 straps (0.12 um on 2.7 um)
and M6 straps (0.288 um on 5.4 um). M7 straps (0.288 um on 5.4 um) and M8
straps (1.6 um on 5.2 um) run over the whole die, and each bump column has a
group of eight 1.6 um M9 straps of its net. A partition's supply pins are its
M6 straps, 34 a rail, 0.288 um wide on 5.4 um. Over each partition the top
places its own M7 straps at the widest M7 width, 0.544 um, with VDD and VSS
alternating every 0.675 um and symmetric about the partition's centre line.
Every M6 strap therefore meets a V6 array of 4 x 7 cuts every 1.35 um, the
M8 straps land on the M7 straps with 10 x 4 cuts at each crossing, and M8
meets M9 with 14 x 14 cuts.

The bump plan follows from the partition's current. Sign-off counts each
partition at the power of its own run and draws that current at the pin
nodes nearest the partition's centre line, so the whole current
I = P / 0.63 V of a rail reaches the M6 straps near that line. The bump
columns stand 12.5 um either side of it, which puts the nearest M9 strap of
each rail 2.6 um from the line. The row pitch p over a partition is set by
the drop along a column. Eight straps give 12.8 um of M9 at 0.401 ohm a
square (r = 0.0313 ohm/um). Fed at bumps p apart and carrying I spread evenly
over the partition's height H = 183.7 um, a column drops I r p^2 / (8 H)
halfway between two bumps. The table takes the whole partition current
through one column.

=====================================  =======  ==============  ==============
partition power                        I        p = 50 um       p = 25 um
=====================================  =======  ==============  ==============
62.3 mW, the specification's           0.099 A  5.3 mV, 0.84%   1.3 mV, 0.21%
164.9 mW, Liberty memory power         0.262 A  14.0 mV, 2.21%  3.5 mV, 0.55%
194.9 mW, partition's sign-off figure  0.309 A  16.5 mV, 2.62%  4.1 mV, 0.65%
=====================================  =======  ==============  ==============

At 50 um this term alone would use up the top's 2% at the power that sign-off
counts, so the rows over the partitions are 25 um apart. That leaves about
two thirds of the share for the via stacks and for the M8 between a column
and the centre line.

The drop at each partition's pin node, before and after this grid, is shown
below for the runs of the IR comparison run record. Sign-off's figures are at
its own powers (885.98 mW before and 884.42 mW after, each partition at
194.9 mW). The own solve's are at the specification's powers (314.0 and
312.4 mW, each partition at 62.3 mW).

=========  =================  =================  =================  =================
partition  sign-off, before   sign-off, after    own, before        own, after
           VDD / VSS (mV)     VDD / VSS (mV)     VDD / VSS (mV)     VDD / VSS (mV)
=========  =================  =================  =================  =================
u_part0    12.9 / 26.5        13.7 / 14.1        4.1 / 8.5          4.4 / 4.5
u_part1    21.9 / 18.6        13.9 / 14.1        7.0 / 6.0          4.4 / 4.5
u_part2    26.7 / 13.1        14.1 / 14.1        8.5 / 4.2          4.5 / 4.5
u_part3    12.8 / 26.9        13.9 / 14.5        4.1 / 8.6          4.4 / 4.6
=========  =================  =================  =================  =================

After the change, sign-off reads 2.24% (VDD) and 2.30% (VSS), which is still
over the top's 2%, because it counts each partition at 194.9 mW. At the
specification's power the own solve reads 1.05% and 1.09%, with the worst
points on clock buffers in the band below the partitions. The sensor's pins
read 0.12% and 0.29%. Added to the partition's own drop in its sign-off run
(0.54% and 0.55%, at 194.9 mW), the sum is 1.59% and 1.63%.

Partition budgets
-----------------

Every partition port is registered on both sides, so each boundary path is a
register, the wire under the partition and a register. The budgets count
against the mean clock arrival at the registers of the copy that owns the
pin. An input's budget is its latest arrival at the partition pin, an
output's is the top's share from the pin to the capturing register, setup and
uncertainty included. Each is taken from the routed and extracted top at SS
with propagated clocks, the partitions by their slow timing view, for every
copy and port, and the worst copy is kept with 40 ps of margin, rounded up to
10 ps. A copy's mean clock arrival is the arrival at its clock pin plus the
mean insertion of the partition's own layout (228.9 ps at SS on the layout
of releases 1.2 and 1.3). The scan ports keep the first cut of 250 ps,
because they carry no data in functional mode (in shift mode every port takes
0.4 of the 5 ns period). Their figures are listed all the same, and because
the chains run from copy to copy they hold the other copy's own share as
well.

Before release 1.2 the budgets were taken four times from routed layouts. On
the top of commit 6d9811d seven port groups had a routed figure above the
partition's constraints of the time, which came from the placement of commit
395ff06 (rst_n 510.4 ps against 510, entry_valid 339.5 against 290, entry_kind
324.5 against 300, word_ready 305.9 against 280, hold_req 439.3 against 380,
and the two scan groups). Each group's constraint was then set to the larger
of its new budget and its earlier cut, and both levels were laid out again. On
the top of release 1.0 (runs/signoff-release-2) the stall group reached
u_part1 at 274.6 ps against its constraint of 260 ps, and entry_index,
word_last and hold_req kept less than the full 40 ps of margin, so these four
groups took their budgets from that top (runs/budgets-2) and both levels were
laid out again. On the top of release 1.1 every functional group kept the full
margin (runs/signoff-release-4), and on the top of release 1.2 word_data kept
39.6 ps, 0.4 ps short of it (runs/signoff-release-5). The figures below come
from flow/handoff/budgets.tcl (``make handoff``) on the routed top of release
1.3, the clean build of commit 17fd154 (runs/signoff-release-6). The present
column is what the partition's constraints and its sign-off configuration
carry. On this top every functional group lies under its constraint with the
full margin, so no budget is above the partition's constraint. The scan
groups' routed figures are above their functional cut and far below their
shift budget of 2,000 ps.

=================  =========  =======  =======  =======  =======  ======  =======
port               direction  u_part0  u_part1  u_part2  u_part3  budget  present
=================  =========  =======  =======  =======  =======  ======  =======
rst_n              input      388.2    332.7    287.0    471.3    520 ps  560 ps
stall              input      164.9    199.1    206.7    171.7    250 ps  320 ps
entry_valid        input      245.1    240.8    232.9    266.3    310 ps  380 ps
entry_kind         input      260.5    244.9    286.7    271.8    330 ps  370 ps
entry_bin          input      270.0    264.1    275.4    304.9    350 ps  420 ps
entry_index        input      291.9    322.7    317.3    271.2    370 ps  420 ps
word_ready         input      284.5    232.2    246.2    234.3    330 ps  350 ps
scan_in            input      582.7    506.5    460.5    411.1    250 ps  250 ps
word_valid         output     405.6    401.9    438.3    388.5    480 ps  510 ps
word_data          output     95.3     101.0    94.8     101.6    150 ps  150 ps
word_bin           output     72.4     99.6     90.6     87.5     140 ps  140 ps
word_last          output     71.8     106.4    88.6     89.0     150 ps  150 ps
hold_req           output     386.4    159.9    307.2    424.0    470 ps  520 ps
scan_out           output     413.4    412.2    353.5    160.3    250 ps  250 ps
=================  =========  =======  =======  =======  =======  ======  =======

The copies' figures are in ps. The same run measures each copy's clock
against its shares of the clock budget (Clocking). The partition's own layout
gives 257.0 ps from the clock pin to its latest register or macro and 19.4 ps
of skew, the same for every copy, because its clock pin slew at the top is
not carried into it.

==========  ===============  ====================  ============  ==============
copy        clock pin        pin to registers      skew inside   both levels
==========  ===============  ====================  ============  ==============
u_part0     296.0 ps         257.0 ps              19.4 ps       553.0 ps
u_part1     293.0 ps         257.0 ps              19.4 ps       549.9 ps
u_part2     289.7 ps         257.0 ps              19.4 ps       546.7 ps
u_part3     291.0 ps         257.0 ps              19.4 ps       547.9 ps
share       300 ps           300 ps                50 ps         650 ps
==========  ===============  ====================  ============  ==============

The skew between the four clock pins is 6.3 ps, inside its 30 ps share. The
budget column, written as the partition's constraints for integration, is
``pic_part_budgets.sdc`` of the hand-off.

Vt mix
------

SLVT is used only where a path needs it, at most 35% of cells. The first
synthesis gave 8.6% SLVT in the partition and 2.1% at the top.

RTL freeze
==========

The RTL of both levels is frozen at commit 29f1211, the last commit that
changed a file under rtl/. The function checks of that RTL reach 100% of
lines and branches at both levels and catch every drawn mutant but one
control mutant of the partition (runs/function-2). From the freeze on, an
RTL change needs a reason from a report, a review or a failing test, and its
commit names that reason.

Changes after the freeze:

- The partition's checks on the word FIFO, the lane and the port (assertions
  in pic_word_fifo, pic_lane and pic_part) wait until the registered reset
  has been seen low once. Reason: the top's gate-level simulation of sign-off
  run 2 failed from a random start and from all ones with "pic_word_fifo.sv:87:
  Assertion failed in pic_top_tb.dut.u_u_part0.g_lane[1].u_fifo.no_overflow"
  at the first clock edge, before the reset pin had reached the partition's
  reset register. The flag, from the module pic_reset_seen, feeds only the
  assertions, so the netlist does not change.
- The AXI master registers the B response at the port and gives AW and W an
  output register and a skid register each. Reason: flat timing over both
  levels of the top's run 3 (runs/own-checks-2) missed setup by 6.4 ps on
  axi_bvalid into u_writer.u_master.in_flight[7], sign-off's slack on
  axi_awready into u_writer.u_master.data_valid was 13.5 ps, and a second
  placement missed setup by 40 ps on axi_wready into the channel clock gate's
  enable (runs/backend-top-5). The skew buffer that rescued in_flight[7] is
  removed with it.
- A FLUSH is judged at the bus on one synchronized level that the core sets
  exactly while it is in RUN, in place of FRAME_OPEN and not FLUSHING. Reason:
  those two bits cross on synchronizers of their own, so at DONE FLUSHING
  could read 0 for one hclk cycle while FRAME_OPEN still read 1, and a FLUSH
  written then went to an idle core instead of being refused at the bus.
- The register file's address-phase flip-flops have no reset, where the
  ``hresetn`` pin cleared them. Reason: a report that an AHB-Lite write whose
  data phase ``hresetn`` met, or whose address phase was taken while
  ``hresetn`` was low, was answered OKAY and not performed, and that the pin
  reached these flip-flops without a synchronizer. The testbench's test
  hreset_bus, part of the hreset run, writes POOL_CHUNKS in both ways and
  failed on the frozen RTL with POOL_CHUNKS reading 0.
