=========================
Chimaera-PIC interface
=========================

This is what is seen at the ports of ``pic_top`` and ``pic_part`` and in the
AHB-Lite registers. The coding, list and frame rules that give the data are
in the specification ("Chimaera-PIC specification").

Top ports
=========

===================  =====  =========  ========  ===========================================
port                 dir    width      clock     description
===================  =====  =========  ========  ===========================================
core_clk             in     1                    core clock, 1.2 GHz
core_rst_n           in     1                    core reset, active low, asynchronous assert
hclk                 in     1                    fabric clock, 400 MHz
hresetn              in     1                    fabric reset, active low, asynchronous assert
prim_valid           in     1          core_clk  primitive valid
prim_ready           out    1          core_clk  primitive ready
prim_data            in     160        core_clk  primitive (specification, Primitive input)
axi_awvalid          out    1          core_clk  write address valid
axi_awready          in     1          core_clk
axi_awaddr           out    40         core_clk  32-byte aligned
axi_awid             out    4          core_clk  always 0
axi_awlen            out    8          core_clk  always 0
axi_awsize           out    3          core_clk  always 5
axi_awburst          out    2          core_clk  always 1 (INCR)
axi_awcache          out    4          core_clk  always 0
axi_awprot           out    3          core_clk  always 0
axi_wvalid           out    1          core_clk
axi_wready           in     1          core_clk
axi_wdata            out    256        core_clk
axi_wstrb            out    32         core_clk  8 bits set per present word
axi_wlast            out    1          core_clk  always 1
axi_bvalid           in     1          core_clk
axi_bready           out    1          core_clk
axi_bid              in     4          core_clk  not read (one ID)
axi_bresp            in     2          core_clk  SLVERR 2 and DECERR 3 set AXI_ERROR
ahb_hsel             in     1          hclk
ahb_haddr            in     32         hclk      bits [7:2] decoded
ahb_htrans           in     2          hclk      NONSEQ and SEQ start an access
ahb_hwrite           in     1          hclk
ahb_hsize            in     3          hclk      only 2 (word) is supported
ahb_hburst           in     3          hclk      not read
ahb_hprot            in     4          hclk      not read
ahb_hwdata           in     32         hclk
ahb_hready           in     1          hclk      bus ready
ahb_hreadyout        out    1          hclk
ahb_hresp            out    1          hclk      1 = ERROR
ahb_hrdata           out    32         hclk
scan_en              in     1                    scan shift enable
scan_in              in     9                    chains 0 to 7 core_clk, 8 hclk
scan_out             out    9
===================  =====  =========  ========  ===========================================

Unread inputs (``prim_data[159:116]``, ``axi_bid``, ``axi_bresp[0]``,
``ahb_hburst``, ``ahb_hprot``, ``ahb_haddr[31:8]``, ``ahb_haddr[1:0]`` and
``ahb_htrans[0]``) are listed here because the protocols carry them and
nothing in the block needs them. Both error responses set ``axi_bresp[1]``,
and both NONSEQ and SEQ set ``ahb_htrans[1]``.

Partition ports
===============

Every partition port is registered on both sides of the boundary. Widths
are for ``LANES = 2``; lane ``l`` of a vector uses the l-th field.

================  =====  =====  =================================================
port              dir    width  description
================  =====  =====  =================================================
core_clk          in     1      clock
rst_n             in     1      synchronous reset, active low, from the top's
                                reset tree, held low for at least 24 core_clk
                                cycles
stall             in     1      freeze request from the top's distribution
                                registers (captured by the stall register)
entry_valid       in     2      one entry a lane
entry_kind        in     4      0 code, 1 flush, 2 clear
entry_bin         in     14
entry_index       in     192    idx0 [31:0], idx1 [63:32], idx2 [95:64] a lane
word_ready        in     2      permission for one word, two cycles later
word_valid        out    2
word_data         out    128
word_bin          out    14
word_last         out    2      the tile's end-of-list word
hold_req          out    1      a word FIFO holds more than 8 words
scan_en           in     1
scan_in           in     8
scan_out          out    8
================  =====  =====  =================================================

Entries have no back-pressure: a lane takes one a cycle unless stalled, and
the top's dispatch registers freeze on the same edge as the lanes.

Word transfer: when word_ready is high in cycle n (driven by a top register
updated at edge n), the partition may drive word_valid with one word in cycle
n + 2. Each cycle with word_valid high is one transfer. While word_valid is
low, word_data, word_bin and word_last hold the values of the last transfer.
The top asserts word_ready only while it has room for every word that its
earlier permissions can still bring.

Registers
=========

Word accesses only. Offsets are byte addresses within the block; bits
[31:8] of ``ahb_haddr`` are not decoded, so the map repeats every 256 bytes.
Unmapped offsets read 0 and ignore writes.

=======  ============  ======  ========  =================================================
offset   name          access  reset     fields
=======  ============  ======  ========  =================================================
0x00     CONTROL       W       0         [0] START, [1] FLUSH, [31:2] ignored;
                                         reads 0
0x04     STATUS        R/W1C   0         see below
0x08     LIST_BASE_LO  RW      0         [31:9] list_base[31:9]; [8:0] read 0
0x0C     LIST_BASE_HI  RW      0         [7:0] list_base[39:32]
0x10     POOL_BASE_LO  RW      0         [31:9] pool_base[31:9]; [8:0] read 0
0x14     POOL_BASE_HI  RW      0         [7:0] pool_base[39:32]
0x18     POOL_CHUNKS   RW      0         [23:0] chunks in the pool
0x1C     POOL_USED     R       0         [23:0] pool chunks taken in the last frame
0x20     EMPTY_BOXES   R       0         [15:0] empty boxes in the last frame,
                                         saturating
0x24     TEMPERATURE   R       0         [9:0] last complete temperature code,
                                         [16] VALID: a code arrived since hresetn
=======  ============  ======  ========  =================================================

STATUS:

=====  ==============  ======  ===================================================
bit    name            access  meaning
=====  ==============  ======  ===================================================
0      CORE_RESET      R       the core domain is in reset
1      BUSY            R       a command was sent and is not yet acknowledged
2      READY           R       INIT has ended and no frame is open
3      FRAME_OPEN      R       START taken, DONE not yet set
4      FLUSHING        R       FLUSH taken, DONE not yet set
5      DONE            R       the last FLUSH has completed; cleared by START
8      REFUSED         W1C     a command was refused or dropped
9      AXI_ERROR       R       a write response of the last frame was not OKAY
10     POOL_OVERFLOW   R       a chunk request of the last frame found the pool
                               empty
=====  ==============  ======  ===================================================

Bits 0, 2 to 5, 9 and 10 come from the core through synchronizers and are seen
a few hclk cycles late. Each has a synchronizer of its own, so bits that
change together at START and at DONE can be seen apart for one hclk cycle.
Only DONE marks the lists, POOL_USED and EMPTY_BOXES as complete. BUSY and
REFUSED are kept on the hclk side, and bits 6, 7 and 11 to 31 read 0.
AXI_ERROR and POOL_OVERFLOW are set as soon as the event is seen during a
frame and cleared by the next START. POOL_USED and EMPTY_BOXES are copied when
DONE is seen and keep that value until the next DONE.

While CORE_RESET is set, bits 1 to 5, 9 and 10 and the registers POOL_USED
and EMPTY_BOXES read 0. The copies in POOL_USED and EMPTY_BOXES are cleared
when the core reset is seen, so they read 0 after it until the next DONE.

TEMPERATURE is loaded through the temperature crossing (specification,
Crossings). The core registers the sensor's code beside the sensor, holds it
and toggles a request, which is detected after three hclk flip-flops. The
register is loaded on the next hclk edge, which also returns the acknowledge.
With no earlier code still crossing, a code that the core takes from the
sensor at a core_clk edge (``temp_valid`` high) is first returned by the read
whose data phase ends at the fifth or the sixth hclk edge after that edge,
depending on the phase of the two clocks, and by every read after it.

Commands
--------

A write to CONTROL with one of bits [1:0] set is a command. It is sent to the
core when it is allowed, and refused otherwise: REFUSED is set and nothing
else happens.

=========  =================================================================
command    allowed when
=========  =================================================================
START      not CORE_RESET, not BUSY, not FRAME_OPEN
FLUSH      not CORE_RESET, not BUSY, and the core seen in RUN
=========  =================================================================

A write with both bits set is refused, and a write with neither bit set has
no effect. A START sent during INIT is taken when INIT ends. A command
outstanding when the core reset is seen is dropped and sets REFUSED one hclk
edge after CORE_RESET first reads 1, so one read can show CORE_RESET 1 with
BUSY and REFUSED 0.

A START carries a copy of LIST_BASE, POOL_BASE and POOL_CHUNKS taken when
CONTROL is written, and the copy stays stable until the core acknowledges
the START. A later write to these registers is performed at once, also while the
START is outstanding or a frame is open, and is used by the next START.

The core changes FRAME_OPEN and the RUN level (for START) or FLUSHING (for
FLUSH) no later than it toggles the acknowledge. Those bits cross through two
flip-flops, and BUSY clears one hclk edge after the acknowledge has passed
three, so BUSY clears only after the new state is seen, and a second START can
never be sent into an open frame.

Because FRAME_OPEN and FLUSHING can be seen apart at DONE, the FLUSH check
does not read them. The core sends one more level, set exactly while it is in
RUN, through a synchronizer of its own, and the core seen in RUN means that
level reads 1. A FLUSH written while DONE is being set is refused at the bus.

Because the status bits arrive a few hclk cycles late, a command that passes
the check above could still reach a core that cannot act on it, for example
after a core reset. The core therefore judges every command that it takes and
returns a verdict with the acknowledge.

=========  ==================  =================================================
command    performed when the  otherwise
           core takes it in
=========  ==================  =================================================
START      IDLE                refused in RUN and FLUSH, and during INIT held
                               until INIT ends
FLUSH      RUN                 refused in INIT, IDLE and FLUSH
=========  ==================  =================================================

The core writes the verdict in the cycle in which it toggles the acknowledge
and holds it until it takes the next command. The register file reads it in
the hclk cycle in which it detects the acknowledge. BUSY clears at the end of
that cycle, and a refused verdict sets REFUSED at the same edge, so no STATUS
read shows BUSY clear without the REFUSED of a refused command. A refused
command changes no other bit.

Responses
---------

Every access is zero-wait with an OKAY response, except

- a non-word access (``ahb_hsize`` other than 2), which gets the two-cycle
  ERROR response and has no effect,
- an access whose address phase is taken while the register file is in
  reset, or whose data phase ``hresetn`` meets, which gets wait states until
  the internal reset ends and is then performed.

Requests that meet
==================

The tables give the outcome wherever two requests can meet on one address
or resource. Where the order is free, a testbench must accept every order,
and the lists that it decodes must still match the model tile by tile.

Lanes, lists and writes
-----------------------

==============================================  ================================================
requests                                        outcome
==============================================  ================================================
back-to-back entries to one bin                 Each entry is coded as if the one before it had
                                                been written back. Every stage forwards the part
                                                of the bin state that it updates, so the later
                                                entry sees the window, ``n``, ``L``, ``P`` and
                                                ``f`` left by the earlier one. The codes do not
                                                depend on the spacing of entries.
two words of one tile in one cycle              Both enter the lane's word FIFO in that cycle,
                                                the first completed word first, and leave it one
                                                a cycle in that order. They take consecutive
                                                word offsets in the tile's list and share a beat
                                                when they lie in one 32-byte block. When the
                                                first is data word 62 of a chunk, the second is
                                                word 0 of the chunk taken with it.
words of different tiles interleaved            Each word is placed at its own tile's next
                                                offset. A word for another block closes the
                                                slice's open beat, so interleaved tiles give
                                                partly filled beats and more writes, and no word
                                                is lost or moved. The order of writes between
                                                lanes is free.
several lanes taking a chunk in one cycle       Served in lane order. The lowest requesting lane
                                                takes the next pool chunk, the next lane the one
                                                after it. Which tile gets which pool chunk is
                                                free. When fewer chunks are left than requests,
                                                the lower lanes are served and the others meet
                                                pool exhaustion.
pool exhaustion                                 The chunk that filled gets the null link and its
                                                tile is marked overflowed. Later words of the
                                                tile in the frame are discarded, its end-of-list
                                                word included, and the flush counts that word as
                                                placed. POOL_OVERFLOW is set, also when the list
                                                ended in data word 62 and nothing was cut. The
                                                frame goes on, DONE is set and POOL_USED equals
                                                ``pool_chunks``. With ``pool_chunks`` 0 no list
                                                goes beyond its first chunk.
a push and a pop on one queue macro             The pop goes first. The push waits one cycle in
                                                the push register, and the arbiter pushes
                                                nothing new in that cycle. The order of beats in
                                                the queue is unchanged.
two writes to one 32-byte block                 This happens when words of one block reach the
                                                slice apart. The two writes have disjoint
                                                strobes and leave in queue order with one ID, so
                                                memory holds the same data in whichever order
                                                the fabric performs them. The link word is
                                                written in the beat of data word 62, never
                                                alone.
a write with 128 outstanding                    No further write is offered until a B response
                                                frees a count. The response is registered at
                                                the port and frees its count one core_clk cycle
                                                after its handshake. After a full count,
                                                ``axi_awvalid`` and ``axi_wvalid`` rise at the
                                                second core_clk edge after the edge that samples
                                                ``axi_bvalid`` and ``axi_bready`` high, so the
                                                fabric can take the write at the third.
a B response in the cycle of a new write        The count is unchanged. A write is counted from
                                                the cycle in which it leaves the write queue,
                                                and a response from the cycle after its
                                                handshake.
``axi_awready`` or ``axi_wready`` held low      AW and W carry each write in queue order. While
                                                one channel stalls, the other goes on, and the
                                                counts of AW and W handshakes differ by at most
                                                two. No write leaves the queue while either
                                                channel holds a second one.
                                                ``axi_awvalid`` and ``axi_wvalid`` then stay
                                                high with their payload unchanged.
an AXI error response                           AXI_ERROR is set. The write is not retried and
                                                counts as complete for the flush. The frame goes
                                                on.
list region and pool overlapping                Not defined. The 1,024 first chunks (512 KiB
                                                from ``list_base``) and the pool (512 bytes a
                                                chunk from ``pool_base``) must not overlap.
a list read before DONE                         Not defined. The lists are complete in memory
                                                only when DONE is set.
==============================================  ================================================

Frames and stalls
-----------------

==============================================  ================================================
requests                                        outcome
==============================================  ================================================
a flush with traffic in flight                  A primitive whose handshake completed belongs to
                                                the frame, and none is accepted after
                                                ``prim_ready`` falls. The walker finishes the
                                                current primitive before the flush entries, so
                                                in each bin the flush entry follows every code
                                                entry of the frame. Words in the FIFOs, open
                                                beats, queued beats and outstanding writes all
                                                complete before DONE.
a flush of a frame with no primitive            Each tile's list is one word that holds only the
                                                end-of-list code.
a droop alert during a hold                     Hold and droop stall share one distribution, and
                                                the lanes, walker and dispatch stay frozen while
                                                either is asserted. No entry is lost or taken
                                                twice, and the lists are unchanged.
a droop alert during a flush                    The flush entries freeze with the lanes and
                                                resume when the stall ends. The FIFOs, slices,
                                                queue and AXI master keep draining. The lists
                                                are unchanged and DONE comes later.
a droop alert during INIT                       The clear walk freezes and INIT ends later.
                                                ``prim_ready`` stays low.
a START during INIT                             The START is sent and BUSY is set. The core
                                                takes it when INIT ends, and BUSY then clears.
a command right after an acknowledge            BUSY clears only once the new FRAME_OPEN or
                                                FLUSHING is seen (`Commands`_), so a START is
                                                refused in the frame that it opened. For a
                                                command that the core refused, BUSY clears and
                                                REFUSED is set at the same hclk edge.
a FLUSH as DONE is set                          Refused at the bus, in every hclk cycle from
                                                the FLUSH's own acknowledge on, also while
                                                FLUSHING already reads 0 and FRAME_OPEN still
                                                reads 1. REFUSED is set, BUSY is never set, and
                                                DONE, the counters and the lists are
                                                unchanged.
a command while the core is in reset            Refused. REFUSED is set and nothing else
                                                happens.
==============================================  ================================================

Register accesses
-----------------

==============================================  ================================================
requests                                        outcome
==============================================  ================================================
an AHB-Lite write during a frame                Performed at once, and a read returns the new
                                                value. The open frame keeps the configuration
                                                copied at its START, and the next START uses the
                                                new value.
a configuration write while BUSY                Performed at once and used by the next START.
                                                The outstanding START carries the values held
                                                when CONTROL was written.
W1C of REFUSED as a refusal sets it             REFUSED stays set.
an access right after a write                   The access sees the write's effect. A read of
                                                the same register returns the written value, and
                                                a STATUS read after a CONTROL write shows the
                                                BUSY or REFUSED that it caused.
a temperature code during a crossing            The newest code waits at the core and crosses
                                                once the open crossing is acknowledged. Codes
                                                that arrive while one waits replace it, so
                                                TEMPERATURE skips them. It always holds one
                                                whole code, and a read returns the old or the
                                                new code, never a mix.
==============================================  ================================================

Resets
------

==============================================  ================================================
requests                                        outcome
==============================================  ================================================
an access during or right after hresetn         ``ahb_hreadyout`` is low from the moment
                                                ``hresetn`` asserts. The address phase is held
                                                and the access is performed, on the reset
                                                values, when the internal reset ends, two or
                                                three hclk edges after ``hresetn`` rises. It
                                                completes with OKAY, or with the two-cycle
                                                ERROR if it is a non-word access.
an access in the first cycle after core_rst_n   Decided by what the hclk side sees. While
                                                CORE_RESET still reads 1 a command is refused.
                                                Once it reads 0 a START is sent and taken when
                                                INIT ends. ``prim_ready`` is low through INIT.
a handshake as core_rst_n asserts               Not accepted. ``prim_ready``, ``axi_awvalid``,
                                                ``axi_wvalid`` and ``axi_bready`` are low from
                                                the moment the reset asserts.
a core reset in mid-frame                       The frame is lost and the fabric discards the
                                                open writes (integration notes, Reset of the AXI
                                                port). The hclk side shows CORE_RESET, and an
                                                outstanding command is dropped and sets REFUSED.
                                                After release the core runs INIT and waits for
                                                START.
an hclk reset in mid-frame                      The core goes on. A frame in RUN can be flushed
                                                after the release, and a flush in progress
                                                completes. A command outstanding when
                                                ``hresetn`` asserts is taken or lost, depending
                                                on timing, and REFUSED is reset. STATUS after
                                                the release shows the core's state, and so
                                                whether the command was taken. POOL_USED and
                                                EMPTY_BOXES are copied when DONE is seen.
both resets, together or overlapping            Every crossing is cleared. After both are
                                                released, in either order, the block starts as
                                                after power-up.
==============================================  ================================================
