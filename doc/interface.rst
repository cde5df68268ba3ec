=========================
Chilcotin-MBR interfaces
=========================

The block ``mbr`` has four streaming interfaces on the core clock ``clk`` and one register interface on the control clock ``cfg_clk``.
Macroblock commands and coefficients arrive on the west edge from the entropy decoder, reconstructed pixels leave on the east edge to the deblocking filter, reference pixels are read over an AXI4 read master on the north edge, and the AXI4-Lite slave, clocks, resets and scan ports are on the south edge.
Directions are seen from the block.

Every stream uses valid and ready.
A transfer happens at a rising edge of the interface's clock at which valid and ready are both high.
The sender keeps valid high and the data stable until the transfer, and valid never depends combinationally on ready.
Ready may be high without valid.

Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.000 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - control clock, 2.000 ns, divided from the same root as ``clk`` and rising with every second ``clk`` edge
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - control reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - scan mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - shift clock
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift clock
     - chain outputs, each driven by the last flop of its chain, so they follow that flop in functional mode and carry no meaning there

``cfg_clk`` is divided from the root of ``clk`` by the chip and reaches its port through a path of its own, so the two edges that should coincide arrive apart.
The chip keeps them within 30 ps of each other at the two ports, either one first, at SS, TT and FF, in functional and in shift mode.
Paths between the two clocks have no synchronizer, and the block's constraints add these 30 ps to the setup uncertainty (30 ps) and the hold uncertainty (8 ps) of every path from ``clk`` to ``cfg_clk`` and from ``cfg_clk`` to ``clk``, so that the block closes against any skew within the bound.
A chip that cannot hold the bound must time the block again with its own figure.

Macroblock commands (west)
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     -
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     -
   * - ``cmd_data``
     - in
     - 64
     - ``clk``
     - one command beat

Coefficients (west)
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``coef_valid``
     - in
     - 1
     - ``clk``
     -
   * - ``coef_ready``
     - out
     - 1
     - ``clk``
     -
   * - ``coef_data``
     - in
     - 64
     - ``clk``
     - four signed 16-bit quantized levels

Reconstructed pixels (east)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``pix_valid``
     - out
     - 1
     - ``clk``
     -
   * - ``pix_ready``
     - in
     - 1
     - ``clk``
     -
   * - ``pix_data``
     - out
     - 128
     - ``clk``
     - 16 pixels, or 8 signed samples
   * - ``pix_last``
     - out
     - 1
     - ``clk``
     - last beat of a macroblock

Reference fetch, AXI4 read master (north)
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``m_axi_arvalid``
     - out
     - 1
     - ``clk``
     -
   * - ``m_axi_arready``
     - in
     - 1
     - ``clk``
     -
   * - ``m_axi_araddr``
     - out
     - 32
     - ``clk``
     - byte address of a 32-byte line, bits [4:0] always 0
   * - ``m_axi_arlen``
     - out
     - 8
     - ``clk``
     - always 1 (two beats)
   * - ``m_axi_rvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``m_axi_rready``
     - out
     - 1
     - ``clk``
     -
   * - ``m_axi_rdata``
     - in
     - 128
     - ``clk``
     - 16 bytes, the byte at the lower address in the lower bits
   * - ``m_axi_rresp``
     - in
     - 2
     - ``clk``
     - 0 (OKAY) or an error
   * - ``m_axi_rlast``
     - in
     - 1
     - ``clk``
     - high on the second beat

The master uses one ID and has no ID ports.
The burst is INCR with 16-byte beats (ARSIZE 4), and the read data return in order.
The port has no other AXI4 signals.
Up to 48 reads can be outstanding.
At LANES = 3 the block keeps its rate of 768/LANES = 256 cycles per macroblock in the sustained workload with a fetch latency of up to 250 cycles.
This figure assumes a fabric that returns the first R beat of every read 250 cycles after its AR handshake, or as soon after that as the in-order R channel is free.
The sustained workload is that of the ``workload`` run, whose draw the specification gives in section Verification.
Its macroblocks are forward and fully coded, half of them 4MV, with every vector within 6 pixels of (3.25, -1.75) at two-dimensional quarter-pel phases and each chroma vector within half a chroma pixel of half a luma vector.
The ``workload`` run's motion takes 225 to 247 cycles per macroblock at this latency, over the placements of the picture and the vectors drawn in the specification's Sizing section.
Wider motion needs more fills and takes longer at this latency: about 255 to 300 cycles per macroblock with every macroblock 4MV, its vectors within 18 pixels and its chroma vector apart from them within 18 chroma pixels, while with the latency fixed at 100 cycles, the top of the ``workload`` run's range, every motion measured keeps the rate (specification, section Sizing).
At LANES = 6 the block does not reach 128 cycles at any latency.
A latency above 250 cycles lowers the rate, since the read queue no longer covers it.
``m_axi_rready`` comes from a flop, and is low in the first cycle after reset and while both line buffers of the fetch master are full.

Control, AXI4-Lite slave (south)
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``s_axil_awvalid``
     - in
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_awready``
     - out
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``cfg_clk``
     - byte address
   * - ``s_axil_wvalid``
     - in
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_wready``
     - out
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_wdata``
     - in
     - 32
     - ``cfg_clk``
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - byte enables
   * - ``s_axil_bvalid``
     - out
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_bready``
     - in
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_bresp``
     - out
     - 2
     - ``cfg_clk``
     - 0 (OKAY) or 2 (SLVERR)
   * - ``s_axil_arvalid``
     - in
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_arready``
     - out
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_araddr``
     - in
     - 12
     - ``cfg_clk``
     - byte address
   * - ``s_axil_rvalid``
     - out
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_rready``
     - in
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_rdata``
     - out
     - 32
     - ``cfg_clk``
     -
   * - ``s_axil_rresp``
     - out
     - 2
     - ``cfg_clk``
     - 0 (OKAY) or 2 (SLVERR)
   * - ``irq``
     - out
     - 1
     - ``cfg_clk``
     - read error interrupt, from a flop

The slave has no protection signals.

Command stream
==============

Every command starts with a header beat whose kind is in bits [63:60].
A beat of an unknown kind is taken as a one-beat command and ignored.

Picture command
---------------

Kind 0 is one beat:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [63:60]
     - kind
     - 0
   * - [4:3]
     - ``bwd_ref``
     - reference slot (0 to 3) of backward prediction
   * - [2:1]
     - ``fwd_ref``
     - reference slot of forward prediction
   * - [0]
     - ``rnd``
     - rounding control RND of this picture's interpolation

Other bits are ignored.
When the core takes a picture command it waits until every earlier macroblock has been output and no fill is outstanding.
It then latches the picture registers (PIC_SIZE, STRIDE and the REF_BASE registers of the two named slots) and ``rnd``, and invalidates every cache tag.
Macroblocks before the first picture command after a core reset use the register reset values (all zero), so a picture command must come first.

Macroblock command
------------------

Kind 1 is a header beat followed by 0 to 3 vector beats.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [63:60]
     - kind
     - 1
   * - [59:52]
     -
     - 0
   * - [51]
     - ``overlap``
     - the intra blocks of this macroblock are sent as signed samples
   * - [50]
     - ``mv4``
     - four luma vectors, ignored unless ``dir`` is 1 or 2
   * - [49:48]
     - ``dir``
     - 0 none, 1 forward, 2 backward, 3 bidirectional
   * - [47]
     - ``halfqp``
     - half step of the quantizer
   * - [46:45]
     - ``qmode``
     - 0 uniform, 1 non-uniform, 2 implicit, 3 treated as 0
   * - [44:40]
     - ``qindex``
     - quantizer index
   * - [39:28]
     - ``tt``
     - transform type of block b in bits [29+2b:28+2b] (0 8x8, 1 8x4, 2 4x8, 3 4x4)
   * - [27:22]
     - ``intra``
     - bit b set when block b is intra
   * - [21:16]
     - ``cbp``
     - bit b set when 16 coefficient beats of block b follow in the coefficient stream
   * - [15:8]
     - ``mb_y``
     - macroblock row
   * - [7:0]
     - ``mb_x``
     - macroblock column

Blocks 0 to 3 are luma (0 top left, 1 top right, 2 bottom left, 3 bottom right), block 4 is Cb and block 5 is Cr.
A block is inter when its ``intra`` bit is 0 and ``dir`` is not 0.
When ``dir`` is 0 every block is intra.
A skipped macroblock is a macroblock command with ``cbp`` = 0.

``cbp`` is not the coded block pattern of the bitstream.
An intra block always has a DC coefficient, and AC prediction can add more, even where the bitstream's pattern bit is 0.
The entropy decoder must set bit b for every block that has any nonzero coefficient after DC and AC prediction, DC included, and send its 16 beats, and it may clear the bit only for a block whose coefficients are all zero.
A block whose bit is clear has a zero residual, so an intra block sent that way comes out as 128 everywhere (or 0 as signed samples).

Each vector beat holds vector A in bits [31:0] and vector B in bits [63:32].
A vector holds x in its bits [15:0] and y in bits [31:16], signed, in quarter pels of its own plane (luma vectors in luma quarter pels, chroma vectors in chroma quarter pels).

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - ``dir``, ``mv4``
     - Vector beats
     - Contents
   * - 0 (``mv4`` ignored)
     - 0
     -
   * - 1 or 2, ``mv4`` 0
     - 1
     - A luma vector, B chroma vector
   * - 1 or 2, ``mv4`` 1
     - 3
     - A block 0 and B block 1 in beat 1, A block 2 and B block 3 in beat 2, A chroma in beat 3 (B ignored)
   * - 3 (``mv4`` ignored)
     - 2
     - A forward luma and B forward chroma in beat 1, A backward luma and B backward chroma in beat 2

Coefficient stream
==================

Only coded blocks are sent, in macroblock order and, within a macroblock, in block order.
A coded block is always 16 beats, in raster order after the inverse scan.
Beat k (0 to 15) holds row floor(k/2) and columns 4 (k mod 2) to 4 (k mod 2) + 3, and column c is in bits [16 (c mod 4) + 15 : 16 (c mod 4)] as a signed 16-bit level.
Sub-blocks that are not coded are sent as zeros.

The command and coefficient streams are independent.
Either may run ahead of the other, and the coefficient queue holds 16 blocks.
With ``pix_ready`` held low from an empty state and the commands offered, the block takes the coded blocks of the first two macroblocks and at least 16 blocks more before ``coef_ready`` stays low, which is 28 blocks (448 beats) when both macroblocks have six coded blocks.
Neither macroblock slot is freed while the output is held, and the residual path keeps every coded block of both (two in the residual buffers and the rest in the twelve transpose slots), so the whole queue is left for the blocks that follow.
The producer must not make a command wait on the acceptance of coefficients of a later macroblock, because the block may need that command before it takes more coefficients.

Pixel stream
============

Every macroblock is sent as its blocks 0 to 5 in order, whatever its ``cbp``, ``dir`` and ``intra`` fields, so a skipped macroblock is sent too.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Block
     - Beats
     - Beat k
   * - pixels (8 bits)
     - 4
     - pixel j of row 2k in bits [8j+7:8j] and pixel j of row 2k + 1 in bits [8j+71:8j+64]
   * - signed intra (``overlap`` 1)
     - 8
     - row k, sample j in bits [16j+15:16j], signed 16 bits

A block is sent as signed samples when it is intra and its macroblock has ``overlap`` set, and as pixels otherwise.
The values follow the Arithmetic section of the specification.
``pix_last`` is high on the last beat of every macroblock.
``pix_data`` and ``pix_last`` hold while ``pix_valid`` is high and ``pix_ready`` is low, for any length of back-pressure.

Reference fetch
===============

Each AR request reads one 32-byte line in two beats.
Beat 0 carries bytes 0 to 15 and beat 1 bytes 16 to 31, with the byte at line address + 16k + n of beat k in bits [8n+7:8n].
An RRESP other than OKAY on either beat marks the fill as an error.
The fabric must return two beats for every request, with ``m_axi_rlast`` on the second, since the end of a line is taken from ``m_axi_rlast``.
Only lines that hold pixels of a window are read, and a line is read again after a picture command, after an error on it, or after another line has taken its set.
The window of a block is clamped to the plane plus 16 pixels on every side, so reads stay inside the frame buffer when it holds at least 16 pixels of edge replication around every plane.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 14 14 11 13 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4D425201
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 IRQ_EN
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - bit 0 RD_ERR (sticky, cleared by a write of 1), bit 1 CORE_RESET (the core is in reset), bit 2 BUSY (a macroblock is open).
       CORE_RESET and BUSY are read from the core domain with no synchronizing flop, and give the core's state just before the edge at which the read address is taken.
   * - 0x00C
     - ERR_ADDR
     - RO
     - 0
     - byte address of the line, as on ``m_axi_araddr``, of the first failed fill since RD_ERR was last clear.
       A write of 1 to RD_ERR leaves it unchanged, and it is kept until the next failed fill.
   * - 0x010
     - PIC_SIZE
     - RW
     - 0
     - width_mb in bits [7:0], height_mb in bits [15:8]
   * - 0x014
     - STRIDE
     - RW
     - 0
     - luma stride in bits [15:0] and chroma stride in bits [31:16], in bytes, multiples of 32 (bits [4:0] and [20:16] read as 0)
   * - 0x018
     - MB_COUNT
     - RO
     - 0
     - macroblocks output since the core reset, wraps at 2\ :sup:`32`.
       A macroblock is counted at the ``clk`` edge after the one that accepts its last pixel beat.
   * - 0x020 + 16s + 4p
     - REF_BASE s, p
     - RW
     - 0
     - base address of plane p (0 Y, 1 Cb, 2 Cr) of reference slot s (0 to 3), bits [4:0] read as 0

Any other address, including plane 3 of a slot (0x02C, 0x03C, 0x04C, 0x05C) and every address whose bits [1:0] are not 0, answers SLVERR and reads as 0.
A write to such an address has no effect.
Unused bits read as 0.
A write to a read-only register, or to the read-only bits of STATUS, is ignored and answers OKAY.
``s_axil_wstrb`` selects the bytes written.
``irq`` is IRQ_EN AND RD_ERR, registered on ``cfg_clk``, so it follows a change of either one ``cfg_clk`` cycle later.

The slave holds one write and one read in progress at once.
A write address and its data are taken independently, each into a holding register, and the write is carried out and answered once both are held and no earlier B response is waiting.
If an earlier B response is waiting, the new one is raised at the edge that accepts it.
A read is answered in the cycle after its address is taken, and the next read address can be taken from the cycle after the R transfer.

RD_ERR and ERR_ADDR are kept in the core domain, so they follow the core reset and not the control reset.
A write of 1 to STATUS.RD_ERR (with ``s_axil_wstrb[0]`` set) needs the core, and while the core is in reset it answers SLVERR and has no effect.
Every other access answers as usual while the core is in reset.

Reset
=====

Each reset port is taken by the two clearing stages of its domain's synchronizer, which clear at once and release at the second rising edge of the domain's clock at which the port is seen high, and then by two aligning stages, ordinary flops that take the clearing stages' output at each edge.
The domain's reset, which every other flop takes synchronously, comes from the second aligning stage.
It therefore asserts at the second rising edge of the domain's clock after the reset port falls, and ends at the fourth rising edge at which the port is seen high.
Both ends of it are clock edges, so neither the flops of the domain nor those of the other domain, which sample its state, ever see a change between edges.
Every other flop of the domain is reset synchronously at each edge from the third after the port falls until the reset ends, so a reset pulse needs no minimum width beyond the three edges that carry it.
In scan mode the synchronizers are bypassed and the reset ports act directly.

Every ready output (``cmd_ready``, ``coef_ready``, ``m_axi_rready``, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``) and every valid output (``pix_valid``, ``m_axi_arvalid``, ``s_axil_bvalid``, ``s_axil_rvalid``) is low from the moment its domain's reset port falls, from the clearing stages, and stays low until the edge at which the domain's reset ends.
The same stages close the valid and ready inputs of the domain's ports to the logic behind them.
In the two cycles before the domain's reset asserts that logic still runs, but it takes, carries out, counts and answers only what its ports transferred before the fall.
``irq`` comes from a flop and is low from the third rising edge of ``cfg_clk`` after ``cfg_rst_n`` falls.
No port accepts a transfer while the logic behind it is in reset.
The first cycle after a reset is the cycle that follows the edge at which the domain's reset ends.
In it ``cmd_ready``, ``coef_ready``, ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are already high, so a transfer offered in that cycle is taken at its closing edge.
STATUS.CORE_RESET follows the core domain's reset, not the reset port, so it changes only at ``clk`` edges, and a write that needs the core is answered and acted on by one view of the core's state.
``m_axi_rready`` comes from a flop and rises one cycle later, which loses nothing because no read can be outstanding then.

``rst_n`` is also the reset of the far end of the command, coefficient, pixel and fetch links, because the streams carry no macroblock marker.
The chip resets the entropy decoder's output, the deblocking filter's input and the fabric port with it.
``cfg_rst_n`` is likewise the reset of the AXI4-Lite master.
A far end reset by either port may leave reset at any time after the port rises, even as it rises, and must be in reset before the block's reset ends.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - During the reset
     - After it ends
   * - ``rst_n`` alone
     - Every queue, slot and job is emptied, the cache tags are invalidated, and RD_ERR, ERR_ADDR and MB_COUNT return to 0.
       Fills in flight are abandoned, and the fabric, which is reset with the block, drops their data.
       The control registers keep their values.
       STATUS.CORE_RESET reads 1.
       AXI4-Lite reads answer OKAY, and a write that needs the core answers SLVERR.
       ``irq`` falls once RD_ERR is clear.
     - The core has no picture latched and must be given a picture command before any macroblock.
       The command and coefficient streams start at a command header and at the first beat of a block.
   * - ``cfg_rst_n`` alone
     - Every register returns to its reset value, ``irq`` is low, and AXI4-Lite transactions in progress are dropped with the master that issued them.
       The core goes on with the picture it latched, and RD_ERR and ERR_ADDR keep their values.
     - The next picture command latches the registers as they are then, so they must be written again first.
   * - both
     - as for each alone
     - as for each alone

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or resource, and says so where the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - cache fill and read on one bank, one cycle
     - The read goes first.
       The fill writes all four banks together in a later cycle in which no read is issued and no fill was written in the cycle before.
   * - cache fill and reads of the line it replaces
     - The fill's bank writes wait until every read queued for the old line before the miss has read its data.
       A lookup of the old line after the miss misses and fetches it again.
   * - cache fill and reads of the line it brings
     - Reads of the new line, whether queued with the miss or after it, leave the queue in order after the fill has written the banks.
   * - hit behind a miss
     - Data reads leave the queue in order, so the hit waits for the miss.
   * - two lines of one read
     - They are consecutive lines and always fall in different sets, so a read never waits on itself.
   * - error fill and the reads waiting on it
     - The reads already queued for the line get the data returned, and the set is left invalid from the cycle after the bank write.
       RD_ERR is set, and ERR_ADDR takes the line's address if RD_ERR was clear.
       The next lookup of the line fetches it again, and a second error is reported again (ERR_ADDR keeps the first address).
       If another line has claimed the same set since the miss, it loses its valid bit too and is read once more from the fabric.
   * - picture command and fills in flight
     - The picture command waits until every earlier macroblock has been output and no fill is outstanding, and then clears every valid bit of the cache.
   * - prediction buffer write and read
     - A block's words are read only after the write of its last row has set its ready flag, and a block position is written again only after the block has been released and its slot freed.
       A read and a write of one word in one cycle cannot happen.
       If the ready flag of a block is set and cleared in one cycle, it stays set.
   * - transpose ping-pong
     - A block slot is claimed when the inverse quantizer takes row 0 of a block, and the inverse quantizer waits while all twelve slots are claimed.
       A slot is read only from the cycle after its row 7 is written, and is freed when the read of its column 7 is issued, so a row write and a column read never meet on one slot.
   * - coefficient queue full
     - ``coef_ready`` is low while the queue holds 16 blocks (128 rows) that the inverse quantizer has not yet read.
   * - coefficient queue empty
     - The inverse quantizer waits, and nothing is lost.
   * - both slots open
     - The command port has a two-beat input buffer.
       While two macroblocks are open, it takes at most two more beats and then holds ``cmd_ready`` low until the cycle after the last pixel beat of the oldest open macroblock is accepted.
   * - command and coefficients of one macroblock
     - The order of arrival is free.
   * - register write and picture latch
     - A register takes its new value at the ``cfg_clk`` edge at which the write's B response is raised.
       The picture registers are sampled when the picture command is carried out, which is after every earlier macroblock has been output and before the first macroblock of the picture is started.
       A write in effect before that edge is seen by the picture, and one that takes effect at the same edge or later is seen only at the next picture command.
       The sampling edge is not visible at the ports, so a write made after a picture command is sent and before the first pixel beat of that picture may give either outcome.
   * - register write during a picture
     - PIC_SIZE, STRIDE and REF_BASE are not seen until the next picture command.
       CTRL takes effect at once.
   * - read and write of one register
     - A read returns the value that the register holds just before the edge at which its address is taken.
       A write takes effect at the edge at which its B response is raised, at least one cycle after both its address and its data are taken.
       A read taken in the same cycle as the write's address and data, or earlier, therefore returns the value before the write, and a read taken after the B response is raised returns the new value.
   * - W1C of RD_ERR and a new error
     - An error counts at the edge that takes the last beat of its line, and the W1C at the edge at which its B response is raised.
       An error counted at the W1C's edge or later leaves RD_ERR set after the write, and ERR_ADDR takes that line's address, since the error counts as the first after the clear.
       An error counted at an earlier edge is cleared by the W1C.
   * - AXI4-Lite write that needs the core, core in reset
     - SLVERR, no effect.
   * - ``rst_n`` alone, in mid-traffic
     - See the reset table.
       Transfers in progress on the core's ports are abandoned at both ends of each link.
   * - ``cfg_rst_n`` alone, in mid-traffic
     - See the reset table.
       The core's streams are not disturbed.

Integration
===========

The requirements on the chip and the views handed to its top level are given in the Chilcotin-MBR integration notes.
