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
axi_bresp            in     2          core_clk  OKAY 0; 2 and 3 set AXI_ERROR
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

Unread inputs (``prim_data[159:116]``, ``axi_bid``, ``ahb_hburst``,
``ahb_hprot``, ``ahb_haddr[31:8]`` and ``ahb_haddr[1:0]``) are listed here
because the protocols carry them and nothing in the block needs them.

Partition ports
===============

Every partition port is registered on both sides of the boundary. Widths
are for ``LANES = 2``; lane ``l`` of a vector uses the l-th field.

================  =====  =====  =================================================
port              dir    width  description
================  =====  =====  =================================================
core_clk          in     1      clock
rst_n             in     1      synchronous reset, active low, from the top's
                                reset tree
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
n + 2. Each cycle with word_valid high is one transfer. The top asserts
word_ready only while it has room for every word that its earlier
permissions can still bring.

Registers
=========

Word accesses only. Offsets are byte addresses within the block; bits
[31:8] of ``ahb_haddr`` are not decoded, so the map repeats every 256 bytes.
Unmapped offsets read 0 and ignore writes.

=======  ============  ======  ========  =================================================
offset   name          access  reset     fields
=======  ============  ======  ========  =================================================
0x00     CONTROL       W       0         [0] START, [1] FLUSH; reads 0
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
10     POOL_OVERFLOW   R       a tile of the last frame was cut by exhaustion
=====  ==============  ======  ===================================================

Bits 0 and 2 to 10 come from the core through synchronizers and are seen a
few hclk cycles late. While CORE_RESET is set, bits 1 to 5, 9 and 10 and the
registers POOL_USED and EMPTY_BOXES read 0. AXI_ERROR and POOL_OVERFLOW are
set as soon as the event is seen during a frame and cleared by the next START.
POOL_USED and EMPTY_BOXES are copied when DONE is seen and keep that value
until the next DONE.

Commands
--------

A write to CONTROL with one bit set is a command. It is sent to the core when
it is allowed, and refused otherwise: REFUSED is set and nothing else
happens.

=========  =================================================================
command    allowed when
=========  =================================================================
START      not CORE_RESET, not BUSY, not FRAME_OPEN
FLUSH      not CORE_RESET, not BUSY, FRAME_OPEN and not FLUSHING
=========  =================================================================

A write with both bits set is refused. A START sent during INIT is taken when
INIT ends. A command outstanding when the core reset is seen is dropped and
sets REFUSED.

Responses
---------

Every access is zero-wait with an OKAY response, except

- a non-word access (``ahb_hsize`` other than 2), which gets the two-cycle
  ERROR response and has no effect,
- an access whose address phase is taken while the internal reset of the
  register file is still active, which gets wait states until it ends and is
  then performed.
