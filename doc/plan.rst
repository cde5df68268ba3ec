=============
Chilcotin-MBR
=============

Chilcotin-MBR is the VC-1 macroblock reconstruction slice of the decoder chip.
It takes quantized coefficients and macroblock commands from the entropy decoder, reads reference pixels over an AXI4 read port, and sends reconstructed pixels to the deblocking filter.
Entropy decoding, overlap smoothing, intensity compensation and the loop filter are outside the block.

The block is one flat level, ``mbr``, on ASAP7.
It runs at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), has about 50,000 placed cells and contains eleven SRAM macros of the new macro release.
It sustains one 4:2:0 macroblock every 768/LANES cycles (256 cycles at the three interpolation lanes chosen at the trial synthesis, 192 at the four first planned) with two-dimensional quarter-pel prediction and all six blocks coded.

The chip carries two slices, which together serve eight 1080p60 streams.
A 1080p picture has 120 x 68 macroblocks, so eight streams need 3.92 million macroblocks a second, and each slice must average 510 cycles per macroblock.
The rate target leaves room for cache misses and for bidirectional macroblocks, which run at half rate.

The block is implemented flat because at this size it fits one sign-off run, and a partition boundary would cut its two busiest paths (cache to lanes, engines to transpose memory).
Its limits are the specification's limits for the level ``mbr``.

Units and pipeline
==================

Two streams meet at the reconstruction unit.
The residual stream runs west to east through the coefficient queue, the inverse quantizer, the row engine, the transpose memory and the column engine.
The prediction stream runs from the fetch port on the north edge through the reference cache and the interpolation lanes into the prediction buffer.
The sequencer takes each command, allocates one of two macroblock slots, and issues three job streams in macroblock order: a residual job for every coded block, a prediction job for every inter block and a reconstruction job for every block.
The reconstruction unit takes a block when its residual (or a zero residual for an uncoded block) and its prediction (or the intra constant for an intra block) are both present.
The slot is freed when the last output beat of its macroblock is accepted.

The rates below are for a macroblock with six coded inter blocks, two-dimensional phases and LANES = 4.

.. list-table::
   :header-rows: 1
   :widths: 16 18 44 22

   * - Unit
     - Module
     - Function
     - Cycles per macroblock
   * - Sequencer
     - ``mbr_seq``
     - command decode, picture latch, slot allocation, job streams, sticky read error
     - 1 to 4 (one command beat a cycle)
   * - Coefficient queue
     - ``mbr_coef_queue``
     - FIFO of coded blocks in two 1R1W 128x64 macros, 4 coefficients in and 8 out a cycle
     - 96 writes (port bound), 48 reads
   * - Inverse quantizer
     - ``mbr_iq``
     - uniform and non-uniform reconstruction, intra DC scaling, 8 multipliers in three stages
     - 48
   * - Row engine
     - ``mbr_itx_row``
     - one 8-point or two 4-point transforms a cycle in three stages, first-pass rounding, 16-bit outputs
     - 48
   * - Transpose memory
     - ``mbr_transpose``
     - four 1R1W 64x64 macros, one row in and one column out a cycle
     - 48 writes, 48 reads
   * - Column engine
     - ``mbr_itx_col``
     - one 8-point or two 4-point transforms a cycle in three stages, second-pass rounding
     - 48
   * - Reference cache
     - ``mbr_refcache``, ``mbr_fetch``
     - 8 KB in four 256x64 single-port banks, direct-mapped tags in flops, AXI4 read master for fills
     - about 105 bank cycles (uniform motion), about 126 (4MV, independent vectors), with 29.6 and 58.8 fills measured
   * - Interpolation
     - ``mbr_mc``, ``mbr_mc_lane``, ``mbr_mc_filter``
     - LANES lanes, each a vertical and a horizontal 4-tap filter taking one sample a cycle, bicubic luma, bilinear chroma, bidirectional average
     - about 138 with all hits (twice that for bidirectional), 150 to 172 measured with misses
   * - Prediction buffer
     - ``mbr_pred_buf``
     - one 1R1W 128x64 macro, 8 pixels a word, two slots
     - 48 writes, 48 reads
   * - Reconstruction
     - ``mbr_recon``
     - residual transpose buffer, residual add, clip, packing into 16-pixel beats
     - 48
   * - Output port
     - ``mbr_recon``
     - 128-bit beats to the deblocking filter
     - 24 beats (4 more for each signed intra block)
   * - Control registers
     - ``mbr_csr``
     - AXI4-Lite slave on ``cfg_clk``, picture and reference registers, status, interrupt
     -

Luma is predicted in 8x8 units, so a 1MV macroblock is four luma blocks with one vector, and the command carries the chroma vector.
The lanes skip intra blocks, so no block waits for a prediction that never comes.
For a bidirectional macroblock a lane runs both predictions and its output stage averages them before the prediction buffer is written, at half the rate.
The interpolation lanes set the rate.
At 138 cycles against the target of 192, about a quarter of the macroblock time is left for miss stalls.
A free lane takes the next block across macroblock boundaries, with at most two macroblocks open, and the three priming rows of its next block overlap the end of the current one, so no lane idles between blocks.
If every macroblock instead waited for the last, the same case would take about 181 cycles.
The measured rates are given under sizing.

Residual path
-------------

Every residual unit from the inverse quantizer to the column engine is a pipeline that never stalls.
Flow control acts at two points.
The inverse quantizer starts a block only while the transpose memory has a free slot.
The transpose memory starts reading a block only while reconstruction has a free residual buffer, which it learns from a credit returned as each buffer drains (two credits after reset), and the column engine's output has no ready.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event, counted from the edge that takes the 16th coefficient beat of a block at the port
     - Cycles
   * - row 7 taken by the inverse quantizer
     - 3
   * - row 7 out of the inverse quantizer
     - 6
   * - row 7 out of the row engine and written to the transpose memory
     - 9
   * - column 0 out of the transpose memory
     - 12
   * - column 7 out of the column engine
     - 22
   * - first output beat accepted, signed intra block
     - 26
   * - first output beat accepted, 8-bit block
     - 27

These latencies are measured with no back-pressure.
In steady state the path is bound by the coefficient port at 96 cycles per macroblock, with no bubble between blocks or macroblocks.
From a full coefficient queue it delivers one coded 8-bit block every 10 cycles (60 a macroblock), because a residual buffer is refilled only after its last row has been issued, and the credit then passes through the transpose read and the three column stages before the first column arrives.
A macroblock of six signed intra blocks (``overlap`` set) takes 63 cycles from a full queue, at three and at six lanes.
The eight beats of a signed block leave as four, a one-cycle gap and four, because the output path keeps at most four beats in flight and a beat takes five cycles from issue to acceptance.
Both are faster than the coefficient port, which bounds an intra macroblock at 96 cycles.
An uncoded block takes 8 cycles of reconstruction, so a skipped intra macroblock takes 48.
Back-pressure on ``pix_ready`` stops the issue of new rows once four beats are in flight.

Prediction path
---------------

Each inter block passes a setup of five stages (window corner, clamp, the partial products of wy times the stride, and two additions), once for a single prediction and twice for a bidirectional one, and then waits in one prepared register.
A block is prepared 5 cycles after its job is accepted, or 6 cycles for a bidirectional block.
The issue logic visits the lanes in turn.
A lane without a block takes the prepared block if its list of four blocks has room.
On its turn a lane issues its priming rows and then one output row, so the priming rows of the next block reach the cache right after the last row of the current one.
Luma reads all 11 window rows and chroma all 9, for every phase.
A bidirectional block issues the priming rows of the first prediction, then those of the second, and then alternates output rows, and the second prediction of each row is averaged into the first inside the lane.
A lane takes an output row at most every 8 cycles, the time its horizontal filter takes for one row.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Lane stage
     - Edge
     - Contents
   * - issue
     - 0
     - the read in the cache's address register, row control decoded from the lane's block list
   * - rotate
     - 2
     - window row in the rotate register
   * - vertical
     - 3
     - eleven vertical filters over the row history and the new row, into the horizontal filter's input register in carry-save form
   * - taps
     - 4 to 11
     - four columns added and shifted by the vertical shift, one pixel position a cycle
   * - sum
     - 5 to 12
     - horizontal filter in carry-save form
   * - clip
     - 6 to 13
     - add, shift and clip of one pixel
   * - row
     - 7 to 14
     - average with the first prediction, row assembly, then the prediction buffer write request

The row history keeps three rows for each prediction.
An output row is written to the prediction buffer 15 cycles after its read leaves the queue, plus the wait for the write arbiter, which grants one lane a cycle in turn.
A lane waits at most LANES - 1 cycles for the arbiter, so its single row register is free in time for LANES up to 8.
Each lane has one clock gate, enabled while it holds a block or a row waits for the buffer.

Wrappers
--------

SRAMs, clock gates and synchronizers sit behind wrappers: ``mbr_sram_sp256x64``, ``mbr_rf1r1w64x64``, ``mbr_rf1r1w128x64``, ``mbr_clock_gate`` and ``mbr_reset_sync``.
Each SRAM wrapper also gates the clock pins of its macro through ``mbr_clock_gate`` (section Macro clocks), with ``scan_en`` on its test enable input ``test_en``.
``mbr_pkg`` holds LANES, the slot count and the shared types.
Every unit resets synchronously from its own domain's synchronized reset.

Memories
========

All eleven macros are shapes of the new release.
The 256x128 single-port shape of the original plan is withdrawn and must not appear in any netlist.

.. list-table::
   :header-rows: 1
   :widths: 18 20 12 50

   * - Instances
     - Shape
     - Size (um)
     - Use
   * - RC0 to RC3
     - 256x64 single port
     - 16.72 x 42.0
     - reference cache, one bank each
   * - TP0 to TP3
     - 64x64 1R1W
     - 8.36 x 28.0
     - transpose memory, one bank each
   * - CQ0, CQ1
     - 128x64 1R1W
     - 8.36 x 33.6
     - coefficient queue, columns 0 to 3 and 4 to 7
   * - PB
     - 128x64 1R1W
     - 8.36 x 33.6
     - prediction buffer

Macro clocks
------------

Every macro clock pin is driven by a clock gate of its own inside the wrapper, enabled by the enable of the same port.
A pin therefore pulses only in the cycles in which its port reads or writes, and the macros draw their clock power only in those cycles (section Power).

.. list-table::
   :header-rows: 1
   :widths: 36 14 18 12 20

   * - Wrapper
     - Macro pin
     - Gate
     - Enable
     - Gates in ``mbr``
   * - ``mbr_sram_sp256x64``
     - ``clk``
     - ``u_clk_gate``
     - ``ce``
     - 4
   * - ``mbr_rf1r1w64x64``, ``mbr_rf1r1w128x64``
     - ``wclk``
     - ``u_wclk_gate``
     - ``wen``
     - 7
   * - ``mbr_rf1r1w64x64``, ``mbr_rf1r1w128x64``
     - ``rclk``
     - ``u_rclk_gate``
     - ``ren``
     - 7

The macros' enable pins stay connected, so each macro sees the same cycles, addresses and data as with an ungated clock, and a disabled read port holds its output data.
Their place in the clock tree is given under Clocks and resets.

The two ports of a 1R1W macro are clocked through separate gates, whose outputs can differ by a few picoseconds, so a read and a write of one word in the same cycle has no defined result.
No unit does this in a functional cycle, and each 1R1W wrapper asserts at every clock edge with ``scan_en`` low that a cycle which enables both ports has different read and write addresses.
The assertion is off in shift, where the macros' contents are lost anyway (section Modes and scan).

Coefficient queue
-----------------

A coded block is stored as 8 rows, and each row is split over the two macros, with columns 0 to 3 in CQ0 and columns 4 to 7 in CQ1, 16 bits each.
The queue has 16 block slots, which covers two macroblocks of six coded blocks with room to spare.
Beat k of the block in slot b is written to word 8b + floor(k/2), even beats to CQ0 and odd beats to CQ1, since beat k holds row floor(k/2) and columns 4 (k mod 2) to 4 (k mod 2) + 3.
A read takes the same word from both macros and returns one whole row of 8 coefficients, and a row can be read from the cycle after its odd beat is written.
The queue is written at the port rate of 4 coefficients a cycle and read at 8.
The macro's read data hold until the next read, so the macro output counts as a pipeline stage, and a new read is issued only when that stage is empty or moving into the output register.

Transpose memory
----------------

The row engine writes one row of 16-bit values a cycle and the column engine reads one column a cycle.
Each 64-bit word holds a 2x2 sub-block of 16-bit values.
Sub-block (i, j) of the block in slot s, where i is the row pair and j the column pair (0 to 3 each), is stored in bank (i + j) mod 4 at word 4s + i.
Element (r, c) of a sub-block (r and c 0 or 1) is held in bits [16 (2r + c) + 15 : 16 (2r + c)] of its word.
A row write therefore touches each bank once, as a half-word write under the write mask, and a column read touches each bank once.
The same four words are read once for each of the two columns of a sub-block column, and the un-rotated column is registered before the column engine.
A block takes 4 words in each bank, and the ring of twelve slots (two macroblocks, ping-pong) takes 48 of the 64 words.
A slot is claimed when the inverse quantizer takes row 0 of a block, can be read from the cycle after its row 7 is written, and is freed when the read of its column 7 is issued.
The 8x4, 4x8 and 4x4 types use the same layout, because each engine runs two 4-point transforms side by side.

Reference cache
---------------

The cache holds 8 KB of reference pixels in 256 lines of 32 bytes.
A line is 32 pixels of one picture row at a 32-byte aligned address, held as one 64-bit word in each bank, with bytes 8b to 8b+7 of the line in bank b.
The cache is direct mapped and its 256 tags are held in flops, each set with its own clock gate enabled by its claim.

One read serves one window row, 11 pixels for luma and 9 for chroma.
It covers 32 pixels from the 8-aligned x at or below the window's left edge, so it spans one or two lines.
The second line is looked up and fetched only when the window reaches into it, that is when address bits [4:0] of the window's first pixel exceed 21 for luma or 23 for chroma.
Bank b reads the set of the second line when b is less than address bits [4:3], and the set of the first line otherwise, and only the banks that hold window pixels are enabled.
The byte rotate then takes the 11 bytes that start at byte [4:0] of the four bank words into the 88-bit rotate register, window pixel k in byte k, which feeds every lane.

For line address L (address bits [31:5]) and reference slot s, the set index and tag are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Value
   * - set [0]
     - L[0] (address bit 5)
   * - set [2:1]
     - L[2:1] XOR s (address bits 7 and 6 XOR the slot)
   * - set [7:3]
     - L[7:3] XOR (L[12:8] + L[17:13] + L[22:18] + L[26:23]) modulo 32, the sum of the 5-bit groups of address bits 31 to 13
   * - tag
     - {s, address bits [31:13]}, 21 bits

Because set bit 0 is address bit 5, the two lines of one read never share a set.
Lines at the same position in references of different slots differ in set bits 2 and 1, whatever their distance.
Rows 8 KB apart (every fourth row at a 2048-byte stride) differ in the sum, which changes by one or two for each 8 KB step and repeats only after at least 16 steps.
A set conflict can be forced with one slot for both references and two bases whose sums are equal.
Since the tag holds the slot, one line read through two slots is held twice.

The lookup pipeline has an input register, an index stage, a tag stage that compares and claims, and a result register that pushes the read into the read queue and any miss into the fill list.
Lookups run ahead of the data reads, so misses overlap with the fabric's latency, and a lookup takes 3 cycles from its acceptance to its place in the queue.
The read queue holds 80 entries and the fill list 48.
The data reads leave the queue strictly in order, so a hit queued behind a miss waits for that miss.
The rules for fills are these:

* A miss claims its set at lookup by writing the new tag and setting its valid bit, so a later lookup of the old line misses too.
* The oldest fill writes all four banks in one cycle once its line has arrived, when no read is issued in that cycle, no fill was written in the cycle before, and no read queued ahead of its miss still reads its set.
  The last condition is the count of queued reads for each line, found by comparing the fill's set with the sets of the queued reads older than the miss, and it keeps the in-order queue free of deadlock.
* Reads have priority over fills for the banks.
* A fill issues one AXI read of two 128-bit beats (ARLEN 1) for the line, and the two beats are gathered into one line before the bank write.
  The fetch master keeps up to 48 fills outstanding and holds two gathered lines.
* Only lines that hold pixels of a window are fetched.
* A fill that ends with an error response is written and read like any other, so the reads already queued for it get its data.
  Its set is left invalid from the cycle after the bank write, so the next lookup of the line fetches it again and reports the error again.
  If another line has claimed the same set since the miss, that line loses its valid bit too and is fetched once more, which costs a fill and never gives wrong data.
* Every valid bit is cleared at each picture start, which the sequencer issues only once outstanding fills have drained, because frame buffers are rewritten and reused as references.

The fetch master uses one AXI ID, INCR bursts of 16-byte beats and in-order data.
Its AR request follows the claiming miss by 2 cycles or more, and the bank write follows the last R beat of the line by 1 cycle or more.

Prediction buffer
-----------------

The prediction buffer is one 1R1W 128x64 macro.
A word is one row of 8 predicted pixels, pixel j in byte j, at address {slot, block, row} (1, 3 and 3 bits).
Each slot has room for eight block positions, of which blocks 0 to 5 are used, so the two slots form a ping-pong of two macroblocks.
A ready flag for each {slot, block} is set with the write of the last row of the block and cleared when the reconstruction unit releases the block.

Residual transpose buffer
-------------------------

The column engine delivers one column of a block a cycle, while the prediction buffer holds rows.
Two 8x8 residual buffers at the input of ``mbr_recon`` turn columns into rows, so reconstruction reads one prediction word and adds one row a cycle.
Columns fill the buffers alternately, and a buffer is drained one row a cycle in the order of the coded blocks.
The entries are 16 bits wide, because signed intra blocks pass through the same buffers and the filling side cannot tell them from 8-bit blocks.
For 8-bit blocks the residual is saturated to -256..255 on the way to the adder, which leaves the clipped sum unchanged.
Each buffer column has its own clock gate in place of a write enable (sixteen gates).

Arithmetic
==========

This section is bit-exact.
A reference model written from it must match the block on every output sample.
All shifts are arithmetic (floor) shifts of signed values.

Block numbering
---------------

Blocks 0 to 3 are luma (0 top left, 1 top right, 2 bottom left, 3 bottom right), block 4 is Cb and block 5 is Cr.
A block is inter when its intra bit is 0 and the macroblock's direction is not 0.
When the direction is 0, every block is intra.

Inverse quantizer
-----------------

MQUANT and the quantizer kind follow from ``qmode`` and ``qindex``:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - qmode
     - MQUANT
     - Quantizer
   * - 0
     - qindex
     - uniform
   * - 1
     - qindex
     - non-uniform
   * - 2
     - qindex for qindex 8 or less, NU_TABLE[qindex] for qindex 9 or more
     - uniform for qindex 8 or less, non-uniform for qindex 9 or more
   * - 3
     - as qmode 0
     - as qmode 0

NU_TABLE[9..31] is 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 27, 29, 31 (VC-1 Tables, Implicit Non-Uniform Quantizers).

With ``double_quant`` = 2 MQUANT + halfqp, every level L except the intra DC becomes::

    C = L * double_quant + (nonuniform ? sign(L) * MQUANT : 0)      sign(0) = 0

The intra DC (row 0, column 0 of an intra block) becomes ``C = L * DCSTEP`` with:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - MQUANT
     - DCSTEP
   * - 0
     - 0
   * - 1 or 2
     - 2 MQUANT
   * - 3 or 4
     - 8
   * - 5 or more
     - floor(MQUANT / 2) + 6

C is then saturated to -2048..2047.

Inverse transform
-----------------

T8 and T4 are the VC-1 transform matrices (VC-1 Tables, Transform Matrix 8x8 and Transform Matrix 4x4), indexed T[k][j] with k the basis index::

    T8 = {{ 12,  12,  12,  12,  12,  12,  12,  12},
          { 16,  15,   9,   4,  -4,  -9, -15, -16},
          { 16,   6,  -6, -16, -16,  -6,   6,  16},
          { 15,  -4, -16,  -9,   9,  16,   4, -15},
          { 12, -12, -12,  12,  12, -12, -12,  12},
          {  9, -16,   4,  15, -15,  -4,  16,  -9},
          {  6, -16,  16,  -6,  -6,  16, -16,   6},
          {  4,  -9,  15, -16,  16, -15,   9,  -4}}

    T4 = {{ 17,  17,  17,  17},
          { 22,  10, -10, -22},
          { 17, -17, -17,  17},
          { 10, -22,  22, -10}}

The transform type codes are 0 for 8x8, 1 for 8x4, 2 for 4x8 and 3 for 4x4 (width x height).
The row pass takes each row D[0..7] of the dequantized block:

* 8 wide (8x8, 8x4): ``E[j] = (sum D[k] * T8[k][j] + 4) >> 3`` over k = 0 to 7, for j = 0 to 7.
* 4 wide (4x8, 4x4): each half h (0 for columns 0 to 3, 1 for columns 4 to 7) separately, ``E[4h + j] = (sum D[4h + k] * T4[k][j] + 4) >> 3`` over k = 0 to 3, for j = 0 to 3.

The column pass takes each column E[0..7] of the row pass's output:

* 8 high (8x8, 4x8): ``R[i] = (sum E[k] * T8[k][i] + C8[i] + 64) >> 7`` over k = 0 to 7, with C8 = {0, 0, 0, 0, 1, 1, 1, 1} (VC-1 Tables, Constants 8).
* 4 high (8x4, 4x4): each half h (0 for rows 0 to 3, 1 for rows 4 to 7) separately, ``R[4h + i] = (sum E[4h + k] * T4[k][i] + 64) >> 7`` over k = 0 to 3.

E and R are held in 16 bits, which cannot overflow after the saturation of C.
An uncoded block has R = 0.

Prediction
----------

The origin of a block in its plane is (16 mb_x + 8 (b mod 2), 16 mb_y + 8 floor(b / 2)) for luma block b, and (8 mb_x, 8 mb_y) for chroma.
The plane is Wp = 16 width_mb by Hp = 16 height_mb luma pixels, or 8 width_mb by 8 height_mb chroma pixels.
For a vector v in quarter pels of its own plane, the integer position is ix = origin_x + (v.x >> 2) and iy = origin_y + (v.y >> 2), and the phases are fx = v.x & 3 and fy = v.y & 3.
Forward prediction reads the reference slot ``fwd_ref`` and backward prediction the slot ``bwd_ref`` of the current picture.
Ref(x, y) is the byte at address base + y stride + x, where base is the slot's REF_BASE for the plane and stride the plane's stride.
x and y may be negative.

Window clamping.
The window is the region that the block reads.
For luma it is 11 x 11 pixels with its top left corner at (ix - 1, iy - 1), and for chroma 9 x 9 pixels with its corner at (ix, iy).
The corner (wx, wy) is clamped to -PAD <= wx <= Wp + PAD - wsize, and likewise wy to -PAD <= wy <= Hp + PAD - wsize, with PAD = 16 and wsize = 11 for luma or 9 for chroma.
The whole window moves with its corner, so after clamping the block's integer position becomes (wx + 1, wy + 1) for luma and (wx, wy) for chroma, and the phases are unchanged.
Frame memory must hold at least PAD pixels of edge replication around every plane.
Output pixel (u, v) of the block, u and v from 0 to 7, is at x = ix + u, y = iy + v, using the clamped position.

Luma (bicubic).
The taps are F1 = {-4, 53, 18, -3}, F2 = {-1, 9, 9, -1} and F3 = {-3, 18, 53, -4} (VC-1 Tables, Bicubic Filter Coefficients).
Fv(p) applies Fp to the rows y - 1, y, y + 1 and y + 2 at one column, and Fh(p) applies Fp to the columns x - 1 to x + 2 of one row.
RND is the picture's rounding control, and clip() limits to 0..255.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Phases
     - Predicted pixel P
   * - fx = 0, fy = 0
     - ``P = Ref(x, y)``
   * - fx = 0, fy = 1 or 3
     - ``P = clip((Fv(fy) + 32 - 1 + RND) >> 6)``
   * - fx = 0, fy = 2
     - ``P = clip((Fv(2) + 8 - 1 + RND) >> 4)``
   * - fx = 1 or 3, fy = 0
     - ``P = clip((Fh(fx) + 32 - RND) >> 6)``
   * - fx = 2, fy = 0
     - ``P = clip((Fh(2) + 8 - RND) >> 4)``
   * - fx and fy not 0
     - vertical pass, then horizontal pass, as below

When both phases are non-zero, the vertical pass comes first, with its own rounding (SMPTE 421M, bicubic interpolation).
With S = {0, 5, 1, 5} and s = (S[fx] + S[fy]) >> 1, the vertical pass gives, for the columns x' = x - 1 to x + 2::

    V(x', y) = (Fv(fy) at column x' + (1 << (s - 1)) + RND - 1) >> s

V is not clipped and needs about 13 signed bits.
The horizontal pass over V gives ``P = clip((Fh(fx) over V + 64 - RND) >> 7)``.
Note that an 8-bit V, or a shift s taken from one phase alone, gives wrong samples.

Chroma (bilinear)::

    P = ((4 - fx)(4 - fy) Ref(x, y) + fx (4 - fy) Ref(x + 1, y)
         + (4 - fx) fy Ref(x, y + 1) + fx fy Ref(x + 1, y + 1) + 8 - RND) >> 4

The vertical pass is not rounded (its sums need up to 10 bits), and there is one final shift.
A rounded vertical pass gives wrong samples.

Bidirectional.
Both predictions are made and clipped, and then ``P = (Pf + Pb + 1) >> 1``.

Reconstruction
--------------

With sat9() saturating to -256..255:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Block
     - Output
   * - inter
     - ``pixel = clip(P + sat9(R))``
   * - intra, overlap 0
     - ``pixel = clip(128 + sat9(R))``
   * - intra, overlap 1
     - ``sample = R``, signed 16 bits, with no offset and no clip

An uncoded block has R = 0, so an uncoded intra block gives 128 and an uncoded inter block gives its prediction.
A block counts as coded when the command says that its 16 coefficient beats follow, which the entropy decoder must do for every intra block, because its DC is always present, unless all its coefficients after prediction are zero.
Samples of an intra block with overlap smoothing pass the residual buffer at 16 bits, and only the path that adds the prediction or 128 and clips saturates to -256..255, so a sample of 300 beside a block edge leaves as 300.
Overlap smoothing, which is outside the block, works on the signed intra output before the offset and the clip, which is why the command can ask for signed intra samples.

Cache hit latency
=================

A cache hit delivers the aligned reference row to the horizontal filter within 3 cycles of the address, for every phase.
The latency is measured from the data-read address register after the lookup queue, so a hit that waits behind a miss is counted from the cycle in which it leaves the queue.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Register loaded
   * - 0
     - data-read address register (the SRAM address and enable are driven from it)
   * - 1
     - SRAM read, each bank at its own address
   * - 2
     - rotate register, after bank select and byte rotate
   * - 3
     - horizontal filter input register, after the vertical taps

The vertical stage keeps three previous rows of the lane and uses an identity tap at vertical phase 0, so every row passes through it and the latency does not depend on the phase.
The SRAM read, bank select and byte rotate fit in one cycle.

The latency is observed at two load strobes, each high in the cycle before the edge that loads its register: ``u_mc.u_refcache.rd_addr_load`` for the address register (edge 0) and ``u_mc.g_lane[i].u_lane.hin_load`` for the horizontal filter input register of lane i.
The read at the head of the queue names its lane in ``u_mc.u_refcache.q_lane[q_rd]``.
``hin_load`` pulses only for rows that give an output row, so the priming rows (the first three of a luma block and the first of a chroma block) load the row history alone.

The ``latency`` run of the cache unit testbench times every output row of a macroblock with phases (1, 3) for luma and (3, 2) for chroma.
It is run in the four-state simulator (``make check-latency``), because the two-state simulator (Verilator 5.046) loses the testbench's start edges at LANES = 3.
The testbench keeps the start edges of each lane in an array of LANES queues (``lane_start``) indexed by the 2-bit lane number, which can point past the last lane when LANES is not a power of two.
For such an index Verilator pushes onto and pops from a temporary queue that is never loaded from the element, so every start edge reads as 0 and the run reports 720 cycles, although the row events are the same in both simulators.
At LANES = 4 the run passes in Verilator with the figures below, and a short case kept with the tool notes shows the fault without the design.
At both lane counts the figures are:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - Rows
     - Edge 0 to edge 3
   * - every line a hit
     - 48
     - 3
   * - first rows miss, the rest hit behind them
     - 48
     - 3

A hit with an empty queue reaches edge 0 four cycles after its lookup is accepted.

Floorplan
=========

Outline
-------

The outline is a rectangle, wider than tall, at about 1.3:1 and 54% starting utilization.
It is sized from the cell area of the trial synthesis after the scan flops are swapped in, and fixed at RTL freeze.
Utilization is counted as the area of standard cells and macros over the core area.
The planning range, before synthesis, was:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Low
     - High
   * - Cells, after scan and repair
     - 50,000
     - 50,000
   * - Cell area, at 0.10 to 0.15 um2 a cell
     - 5,000 um2
     - 7,500 um2
   * - Macro area (4 x 702 + 4 x 234 + 3 x 281)
     - 4,588 um2
     - 4,588 um2
   * - Core area at 54%
     - 17,760 um2
     - 22,390 um2
   * - Core at 1.3:1
     - 152 x 117 um
     - 171 x 131 um

The die is 219.672 by 169.560 um (1.296:1), and the core is inset by 1.08 um on every side, which gives a core of 217.512 by 167.400 um (36,411.5 um2).
The synthesized netlist with its scan flops swapped in has 15,057 um2 of standard cells, which with 4,588 um2 of macros gives 54.0% at the floorplan, about twice the cell area of the high end of the planning range.
The die grew from 215.568 by 166.320 um when the read queue was deepened from 48 to 80 entries, which had taken the starting utilization to 56.1%.
The width is a whole number of 0.216 um steps (four placement sites) and the height of 1.08 um steps (four rows).

RTL freeze is declared at commit cc78038, and it fixes this outline: die 219.672 by 169.560 um, core 217.512 by 167.400 um (36,411.5 um2), 54.0% utilization at the floorplan.
Releases 1.0 to 1.3 keep it.
The SRAM clock gates of release 1.2 and the register clock gates of release 1.3 are the changes to the RTL after the freeze, made for power (section Power); the layout was rebuilt from synthesis each time with the outline, floorplan, power grid and constraints unchanged.

The register clock gates of release 1.3 removed the hold multiplexers of the gated groups, so its cells after scan take 13,783.4 um2 at the floorplan against 15,046.0 um2 in release 1.2, and the frozen outline was filled to 50.5%.
Release 1.4 keeps the RTL of release 1.3 and sizes its own outline by the same rule.
The cells and the 4,588.0 um2 of macros take 18,371.4 um2, so 54.0% needs a core of 34,021 um2, 210.3 by 161.8 um at 1.3:1.
With the 1.08 um margins and the same steps the die is 212.328 by 164.160 um (1.293:1), 6.4% less area than the frozen outline, and the floorplan reads 54.0%.
The locked limits hold the die to at most 34,950 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - RTL freeze, releases 1.0 to 1.3
     - Release 1.4
   * - die
     - 219.672 x 169.560 um (37,247.6 um2)
     - 212.328 x 164.160 um (34,855.8 um2)
   * - core
     - 217.512 x 167.400 um (36,411.5 um2)
     - 210.168 x 162.000 um (34,047.2 um2)
   * - cells after scan, at the floorplan
     - 15,057 um2 (freeze), 13,783.4 um2 (release 1.3)
     - 13,783.4 um2
   * - utilization at the floorplan
     - 54.0% (freeze), 50.5% (release 1.3)
     - 54.0%
   * - utilization placed, with taps
     - 52.2% (release 1.3)
     - 55.7%

Macro placement
---------------

Every macro has its signal pins on M4 along its left edge as drawn.
Each macro is oriented so that its pins face the logic that uses them.
Every macro has a 2 um halo.
Rows narrower than 14 um get no tap cell, so every gap beside a macro is either closed by the halos or leaves at least 14 um of rows.
Tap cells are placed every 25 um.

.. list-table::
   :header-rows: 1
   :widths: 14 46 12 28

   * - Macros
     - Place
     - Orientation
     - Pins face
   * - RC0, RC2
     - one row along the north core edge, west to east RC0, channel, RC1, RC2, channel, RC3, ending at the east core edge, with 19.98 um channels
     - MY
     - east, into a channel
   * - RC1, RC3
     - same row
     - R0
     - west, into a channel
   * - TP0, TP1
     - on the south core edge, TP0 below TP1, west of a 30.24 um channel centred on the core
     - MY
     - east, into the channel
   * - TP2, TP3
     - on the south core edge, TP2 below TP3, east of the channel
     - R0
     - west, into the channel
   * - CQ0, CQ1
     - on the west core edge, CQ0 just below and CQ1 just above mid height
     - MY
     - east, towards the inverse quantizer
   * - PB
     - centred at mid height, 20.09 um in from the east core edge
     - R0
     - west, towards the lanes

RC0 with RC1 and RC2 with RC3 face one read channel each, so the bank select and rotate sit between each pair, and RC1 and RC2 stand back to back.
The channel between the transpose columns holds the row engine in its west half and the column engine in its east half, so their paths to and from the banks stay inside it.
The fetch master, tags and fill control sit west of the cache row, and the interpolation lanes directly south of it.
The sequencer sits between the command pins and the inverse quantizer.
The reconstruction unit and output packer sit between the prediction buffer and the east edge, and the control registers and reset synchronizers along the south edge.
The floorplan script finds each macro by its shape and the unit in its instance path, and stops if one is missing, off the manufacturing grid, outside the core or overlapping another.

Pins
----

Each interface is placed in the stretch of its edge nearest its unit.
West and east pins are on M4 and M6, north and south pins on M5, and no pin is placed within 2 um of a corner.
Stretches are given as shares of the edge, measured from the south end of a west or east edge and from the west end of a north or south edge.
A stretch that would reach a macro standing on its edge ends at that macro's halo, which is found from the macro's position, so no pin stands over a macro that the router would have to cross.
The floorplan stops if a stretch reaches such a macro or its halo, and the layout check holds every placed pin to the same rule.
The command and coefficient pins are the one exception: they stand beside the coefficient queue on the west edge, whose obstructions end at M4, and their routes cross its 8.4 um width above M4.

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 18 18

   * - Edge
     - Ports
     - Pins
     - Stretch
     - Layers
   * - west
     - ``cmd_*``
     - 66
     - 0.14 to 0.36
     - M4, M6
   * - west
     - ``coef_*``
     - 66
     - 0.38 to 0.64
     - M4, M6
   * - east
     - ``pix_*``
     - 131
     - 0.28 to 0.72
     - M4, M6
   * - north
     - ``m_axi_*``
     - 175
     - 0.02 to RC0's halo (4.2 to 102.4 um)
     - M5
   * - south
     - ``s_axil_*``, ``irq``
     - 107
     - 0.04 to TP0's halo (8.5 to 80.7 um)
     - M5
   * - south
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``
     - 4
     - 0.45 to 0.55
     - M5
   * - south
     - ``scan_*``
     - 34
     - TP2's halo to 0.96 (131.6 to 203.8 um)
     - M5

Up to release 1.3 the fetch stretch was 0.02 to 0.50 of the north edge, the control port stretch ended at 0.40 and the scan stretch started at 0.60 of the south edge; the last two reached the halos of TP0 and TP2 on that outline too.
The busiest stretch, the fetch port's 175 pins in 98.2 um (0.56 um a pin), has about 2,000 M5 tracks at the 48 nm pitch, and the others have a similar margin.

Routing layers
--------------

Signals route on M2 to M7 (M1 serves the cell pins), and clock nets on M4 to M7.
M8 and M9 carry power only.
The top level owns every third M7 track over the block for its own routes.
The floorplan puts a routing obstruction on each of those tracks, the first track and every third after it, over the whole die, and the abstract leaves them free.
M7 is vertical at a 64 nm pitch, so the block keeps two thirds of its M7 capacity.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the cell rows
     - 0.018
     - row
   * - M5
     - core straps
     - 0.120
     - 2.70
   * - M5
     - straps over each macro, joining its M4 supply bars to the M6 straps
     - 0.216
     - 2.16
   * - M6
     - core straps
     - 0.576
     - 5.40
   * - M8
     - upper mesh
     - 0.900
     - 5.40
   * - M9
     - upper mesh and the block's supply pins
     - 2.200
     - 6.528

The pitch is that of one net, and the other net's strap stands half a pitch away.
M7 carries no strap.
M6 reaches M9 through stacked vias of one column and up to four rows of cuts where they cross, and M8 joins M9 where they cross.
Each M9 strap is centred between two free M7 tracks, so the M7 pads of the stacks keep clear of the reserved tracks, and half the M9 pitch is a multiple of the reserved track pitch of 192 nm.
The M8 straps leave a gap over each M6 strap for the M8 pads of the same stacks.
The stacked cuts are set at a 0.114 um pitch because the default via arrays do not keep the 45 nm spacing of V6 and the 57 nm spacing of V8 that the rule deck asks for.
The reserved M7 obstructions are added after the grid is built.
The flow stops if any supply pin is on no net, any macro has no via from its M4 supply bars to the grid, or any M7 metal lies on a reserved track.

The M5 straps stand at half the platform's pitch, so the rails carry a cell's current over 1.35 um at most, and the M6 straps are twice the platform's width.
On the grid with 0.288 um M6 straps, the M6 straps and the stacks from M6 to M9 made 68% of the drop at the worst macro on VDD, and the wider strap halves the first and takes twice the cuts in the second.
It takes about 21 of the 84 M6 tracks in each 5.4 um, where the narrower strap took 12.
The run record "IR drop: where it is made, the estimate and the M6 grid" gives the parts of the drop and the grids that were tried.

Static IR drop is judged with feed points on the M9 straps under the chip's bumps, taken as one bump for each rail every 50 um, and with the macros at 4 mW for each 256x64 and 3 mW for each 1R1W macro (37 mW in all).
The bumps of each rail stand on a 50 um grid centred on the die, with the VSS grid half a pitch off in both directions (a chequerboard).
Each bump has a 16 um square pad, which feeds every M9 strap of its net that it covers (two or three straps) at the pad's centre row and near its two edges.
This bump feed is a requirement on the chip.
A first model that fed each bump at one point of the nearest strap read 3.83% on the routed block, because the current then crowds into one thin M9 strap; with the pad's straps the same database read 2.54%.
The limit is 2% of the supply on each rail.
The drops of the block and of the chip above M9 add, so the block's own drop is designed to 1.6%, which is 11.2 mV at the 0.7 V typical supply at which it is judged.
That leaves 2.8 mV for the bumps and the chip's metal above M9.

The sign-off check adds the locked limits' macro power to each macro view's own power at the workload.
With the clock pins gated, a 256x64 view draws 1.19 to 1.21 mW of its own at the workload and a 1R1W view 1.875 to 1.892 mW, in the fifth whole sign-off run (commit e95fc46).
The limits add 2.9 mW to each 256x64 and 1.2 mW to each 1R1W macro, and the drop check then takes each bank at 4.09 to 4.11 mW and each 1R1W macro at 3.08 to 3.09 mW, just above the figures taken here.
Adding the full 4 mW and 3 mW to the gated views would overstate the drop by the views' own power and leave the chip less than its share.
``make check-macro-power`` holds each macro of a sign-off run to at least the figures taken here, because the views' own power follows the enables and therefore the workload.
In release 1.1 the ungated views drew 2.835 to 2.854 mW (256x64) and 5.51 to 5.53 mW (1R1W), and the limits added 1.2 mW to each 256x64 macro alone.

The same run's drop check read 0.71% (4.99 mV) on VDD at the transpose bank TP2 and 0.79% (5.53 mV) on VSS at the coefficient queue bank CQ0, at a sign-off figure of 68.20 mW.
On the smaller die of release 1.4 the grid keeps its layers and pitches and so has fewer straps, the feed grid gives 15 VDD and 16 VSS bumps as before, and each pad covers two or three straps of its net.
The seventh whole sign-off run (commit dde35d2) read 0.74% (5.17 mV) on VDD at TP2 and 0.82% (5.75 mV) on VSS at the cache bank RC3, at a sign-off figure of 54.98 mW.
The block's own drop therefore meets the 1.6% design target and leaves 1.18% of the supply (8.2 mV) on the worse rail for the bumps and the chip's metal above M9, where 0.4% was planned.
Release 1.1, with the wider M6 straps and ungated macro clocks, read 1.22% (8.51 mV) on VDD at the transpose bank TP2 and 1.28% (8.96 mV) on VSS at the coefficient queue bank CQ0, at a sign-off figure of 84.87 mW (fourth whole sign-off run).

The flow's own drop estimate (``make ir``) takes each instance's power from a sign-off run's power table, the same feed points as pin squares as wide as an M9 strap, and the resistances that the sign-off check uses.
On the two databases where both were run it read 0.05 to 0.23 points over the sign-off figure, because its analysis models the supply pins of the 128x64 macros differently, so it is used to compare grids and the sign-off check judges them.

Clocks and resets
=================

``clk`` has a 1.000 ns period.
``cfg_clk`` has a 2.000 ns period, is divided from the same root by the chip, and rises with every second ``clk`` edge.
The constraints declare both clocks with aligned edges and no clock groups, so paths between them are timed as ordinary single-cycle paths and need no synchronizer.
A core event that the control side must see is held until it is read, and a register write that starts core action is taken once.

The chip keeps the edges of the two clocks within 30 ps of each other at the ports, either one first, at every corner.
The constraints add that skew to the setup and hold uncertainty of every path between the clocks, in both directions and in both modes, so the block closes against any port skew within the bound, which the interface document states for the chip.

The 18 SRAM clock gates (section Macro clocks) take ``clk`` from the ungated register tree that clocked the macro pins in release 1.1.
A gate must not be fed from behind another unit's clock gate, because that gate can close while the macro is still in use.
The lanes' gates, for example, close during a cache miss while reconstruction still reads the prediction buffer, and the row engine's gates close while the column engine reads the transpose banks.
Each gate stands where a leaf buffer would, one gate delay ahead of the register leaves, so that its macro pin arrives with the flops around it.
A gate hung on a leaf net beside the flops would make the pin arrive one gate delay late, and every path launched by the macro, the cache read path among them, would lose that delay while the hold padding on the macro inputs grew.

The tree is built without the gates, whose clock inputs are taken off the clock port first.
Afterwards the gates of each macro are fed by a twin of the buffer above the leaf buffer nearest the macro, that is a buffer of the same cell on the same input net, placed beside the macro (instance ``clkbuf_macro_<macro>``, net ``clknet_macro_<macro>``).
Both gates of a 1R1W macro hang side by side on that net.
Each gate is sized up to ICGx8DC_ASAP7_75t_L, because a macro clock pin loads 25 fF, which the smallest gate drives in about 170 ps at SS and ICGx8DC in about 35 ps, as a leaf buffer does.
The clock tree step stops if a gate takes its clock from anything but a clock port, and ``make macro-clocks`` fails if a gate's clock is not reached from its port through buffers alone.
The same target gives the rising arrival of each macro pin against the mean of the ``clk`` flops within 30 um, at SS and FF with extracted parasitics.
On the routed layout of release 1.2 (commit d7bffb7) the pins arrive 22.7 ps before to 13.4 ps after those flops at SS, and 12.9 ps before to 13.0 ps after at FF (run record "Clock tree and the SRAM clock pins").

The tree builder of release 1.4 met its target of 40 ps skew with a late branch over the fetch buffer's data flops, which keep their hold multiplexers and so hang on the free tree.
Five leaves (``clkbuf_leaf_152_clk`` to ``_156``, four of them BUFx4 with 26 or 27 flops) below ``clkbuf_6_7__f_clk`` and the BUFx4 trunk ``clkbuf_5_1_0_clk`` arrived 20.4 to 27.4 ps after the ``clk`` mean at SS, and 14 more leaves of the fetch groups 5.2 to 14.6 ps after it.
The clock-tree ECO of release 1.5 changes only late leaf buffers on the routed layout of release 1.4, by these rules:

* A leaf of the fetch groups (``buffer_data`` and ``low_half`` of ``u_mc.u_fetch``) more than 5 ps after the mean, or any leaf more than 15 ps from it, is resized, aimed at 0 to 5 ps after the mean.
* A buffer that drives another buffer is never resized, because it moves every leaf below it.
  ``clkbuf_5_1_0_clk`` also drives the prediction buffer's SRAM gates, which would land 13 ps or more early.
* Sizes are computed from the sign-off's parasitics of the start layout, each leaf against the other candidates on its parent net, and the faster threshold flavour is taken at a leaf where the tree's own falls short.
* A resized buffer keeps its origin where it fits and otherwise takes the nearest free site. No other cell moves, and only the nets on the resized cells' pins are routed again.

With 22 leaves resized the skew falls to 23.4 ps and the port registers' spread to 11.8 ps at SS, but the five leaves below ``clkbuf_6_7__f_clk`` stay 8.2 to 10.2 ps after the mean, because every larger leaf loads their shared parent net (run record "Clock-tree ECO (release 1.5)").

A new full build would avoid the branch at the tree step instead.
It would bound the skew at 20 ps (``cts_max_skew``) and keep BUFx4 off every leaf of more than about 20 flops and off every trunk stage that drives a larger buffer.
These settings are not applied, because release 1.4's database must rebuild unchanged and the top level holds its footprint.

``rst_n`` resets the core domain and ``cfg_rst_n`` the control domain.
Each reset port clears the two clearing stages of its domain's ``mbr_reset_sync`` at once, and they release at the second clock edge at which the port is seen high.
Two aligning stages, ordinary flops, follow them, and the domain's reset comes from the second, so it asserts two edges after the port falls and ends four edges after the port rises, both on clock edges.
All other flops reset synchronously from it, because ASAP7's scan flops have no asynchronous reset, and a flop of the other domain that samples it (STATUS.CORE_RESET in the control registers) sees only a clocked change, so an access can never find the core in reset for one flop and running for another.
Every ready and valid output of a domain is gated from the clearing stages as well, so it closes at once when the port falls.
The valid and ready inputs reach the units through the same gate (the domain's open state), so a unit takes, carries out and answers only what its port transfers, also in the two edges before the domain's reset asserts.
The scan-mode bypass gates the reset port with ``scan_mode`` in a gate of its own, so that with ``scan_mode`` held at 0 the raw reset reaches only the clearing stages.
Every functional clock gate is open while its domain's synchronized reset is asserted, so gated flops see the reset.
The SRAM clock gates have no reset term, since the macros hold no state that a reset clears.
The reset behaviour seen at the ports is specified in the interface document.

Register clock gating
=====================

Every register group of eight or more flops that holds its value in some cycles takes its clock from a clock gate of its own, enabled by the group's load condition, and has no hold multiplexer.
A group is the set of flops that load under exactly the same condition, for example the fields of one queue entry that only its push writes, one pipeline stage's data, or one byte lane of a control register under its write strobe.
The data input may still select between sources, as in a fill list entry that a pair push writes from either line.
Each gate is an ``mbr_clock_gate`` on the ungated clock of its domain, with ``test_en`` on ``scan_en`` and its reset input on the domain's synchronized reset, so it is open in shift and in reset and the synchronous resets still reach the gated flops.
Gating is one level deep: no gate takes its clock from another gate.

Flops that load under a second condition keep their hold multiplexers.
These are the cache's pending fill counts ``q_pending`` (set by the push, decremented by each fill), the tag valid bits (set by a claim one set at a time, cleared together at a picture start or by a drop), and the sequencer's block masks.
Valid bits, pointers, counters and state machines that change in most cycles stay on the ungated clock, as do groups of fewer than eight flops, such as the 3-bit low lanes of the stride and reference base registers.

A group whose load condition starts at an input port keeps its hold multiplexer, because a gate's enable has about 140 ps less than a D path of the same register (the gate sees the clock about 80 ps before its flops and its enable setup is about 40 ps longer than a scan flop's).
These groups are the fetch unit's ``buffer_data``, ``buffer_err``, ``low_half`` and ``fill_err_addr`` (loaded on ``m_axi_rvalid`` and ``m_axi_rlast``), ``m_axi_araddr`` (on ``m_axi_arready``), the sequencer's skid register (on ``cmd_valid``) and the control port's read data (on ``s_axil_arvalid``), 804 flops in all.
A register stage on the read data channel would let the fetch groups be gated from a register, for one more cycle on every fill and 132 more flops clocked in every cycle, against about 0.8 mW for the 672 fetch flops that keep their multiplexers.
The stage is not built, because the own power target is met without it (section Power) and the port paths keep their release 1.2 timing.
The rate and fetch-latency runs were not repeated with a stage, so its cost is the one cycle added to the 250-cycle fetch latency that ``workload_far`` holds at 234 cycles a macroblock, by reasoning alone.
The control registers' byte lanes are the exception: their load condition includes ``s_axil_bready`` through the write handshake, and they are gated as the plan asks, since on the 2 ns ``cfg_clk`` their enables keep more than 600 ps of slack.

The three lane gates of release 1.2 are replaced by gates on the groups inside each lane, each enabled by the lane's enable (a block queued or a row waiting) together with the group's own load.
The lane's pointers, valid bits, timer and counters run on the ungated clock with their logic unchanged, which holds the lane in the same state as before because the lane is drained whenever its old gate was closed.
The filter input register is split by condition: its last column and control only load, while the other columns load or shift.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Unit
     - New gates
     - Kept gates
     - Flops gated
     - Groups
   * - ``u_mc.u_fetch``
     - 48
     - 0
     - 1,344
     - line list entries
   * - ``u_mc.u_refcache``
     - 135
     - 256
     - 8,659
     - lookup stages, read queue and fill list entries, drop set, bank address, read stage, rotate register; the tag sets (kept)
   * - ``u_mc``
     - 14
     - 0
     - 853
     - job, address stages s1 to s4, prepared passes, two context groups a lane, buffer write
   * - ``u_mc.g_lane[*]``
     - 90
     - 0
     - 4,137
     - job entries, current job, control stages, near and far banks, filter input, tap, sum, pixel, row bytes, write
   * - ``u_seq``
     - 15
     - 0
     - 862
     - head, descriptors, job registers, picture registers, error address, macroblock count
   * - ``u_csr``
     - 42
     - 0
     - 368
     - write holding registers, byte lanes of picture size, stride and reference bases
   * - ``u_iq``, ``u_itx_row``, ``u_itx_col``, ``u_transpose``, ``u_recon``, ``u_coef_queue``
     - 2
     - 33
     - 4,728
     - unit stages of release 1.2, and the quantizer's and reconstruction's job registers
   * - total
     - 346
     - 289
     - 20,951
     -

With the 18 SRAM clock gates the block has 653 gates.
The flop counts are the RTL widths, and synthesis removes 12 unused bits.
``doc/clock_gates.tsv`` lists every gate with its group, flops, load condition and the own check that holds its clock.
The table below is generated from that list, the routed netlist and the workload's activity of the named sign-off run by ``make gate-table``, and gives each gate's flops and enable duty at the workload.

.. include:: clock_gates.rst

The tree builder takes each register gate as a sink of its domain's tree and builds a tree of its own below the gate, so a gate drives its group through the buffers below it and sees the clock ahead of its flops.
Global placement puts each gate beside its group.
``make gate-timing`` reports at placement, global route and on the routed block, at SS, TT and FF in a session a corner, the worst enable slack of the register gates, the mean arrival of gated and ungated flops and of the gates, each clock's insertion delay, the spread of the port registers about their mean arrival, and the hold buffers.
On the routed layout of release 1.3 the worst enable setup slack is +74.0, +280.5 and +357.2 ps at SS, TT and FF, at a tag set gate of the cache, the gates see the clock 80 ps before their registers at SS, and the gated registers arrive within 0.2 ps of the ungated ones on average (run record "Clock tree and the SRAM clock pins", section "Register clock gates (release 1.3)").

A gate that opens more often than its group's load condition changes nothing at the ports where the group is read only in the cycle after its load, and the sign-off's equivalence check compares the RTL with its own netlist, so it cannot see such a gate either.
``mbr_gate_pulse_check`` therefore holds each register gate's output to pulse only in functional cycles in which its group's load condition holds, taken from a signal other than the gate's enable (section Verification).

Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1.0 ns, ``cfg_clk`` at 2.0 ns
   * - ``shift``
     - 1
     - 1
     - both clock ports driven by the 10 ns shift clock, in phase

The block is full scan, with 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chain 15 holds the control domain's flops alone, chains 0 to 14 the core domain's, and no chain mixes clocks.
Every flop is swapped for its scan twin after the floorplan (ASAP7's SDFH has the same single inverted output as DFFHQN, so every net keeps its polarity), and the chains are stitched after the first global placement.
Each flop's domain is traced from its clock pin through the clock gates back to ``clk`` or ``cfg_clk``.
The core flops are cut into 15 vertical stripes of equal flop count, one chain each, numbered from west to east, so the core chains hold 1,477 or 1,478 flops and the control chain its own 455.
Inside a stripe the flops are grouped by the driver of their clock pin at stitching time, a register clock gate or the clock port, so that neighbours on a chain hang below the same branch of the tree and their shift paths need no hold buffer.
The free flops of a stripe are split into location clusters of 20 flops, about one leaf buffer's load, and each cluster is a group.
A chain climbs the west half of its stripe and comes down the east half: groups go to a half by their centres and are taken by their lowest flops, and each group is walked from the flop nearest the end of the chain so far to the nearest one left, the last group backwards from its lowest flop.
Both ends of every chain therefore lie low in its stripe, within 58.5 um (the transpose stack's reach from the south edge) of the chain's lowest flop, and the control chain is laid out the same way.
Up to release 1.3 the flops of a stripe were taken by location alone, and 11,083 hold buffers were routed, 6,472 of them on scan shift paths; release 1.4 routes 5,758, 1,273 of them on shift paths, for 54.0 mm of scan links against 49.6 mm (run record "Outline and scan order (release 1.4)").
Because SDFH has only the inverted output, data is inverted at every flop along a chain.
Each scan output is driven by a buffer from the last flop of its chain.
The four clearing stages of the reset synchronizers have an asynchronous clear, which no scan flop offers, so they stay off the chains, and in scan mode each synchronizer is bypassed from its reset port.
The four aligning stages are ordinary flops on the chains, and no chain ends on any stage of a reset synchronizer.
Clock gates are inferred or instantiated per unit through ``mbr_clock_gate`` and are transparent while ``scan_en`` is high.
This holds for the 18 SRAM clock gates too, so in shift every macro clock pin runs at the 100 MHz shift clock, and each macro reads or writes with whatever enables, addresses and data the chains leave at its pins.
The macros are on no chain, and their contents are lost in shift.

Timing budget
=============

Corners and margins.
Setup is checked at SS (0.63 V, 100 C) with 30 ps of uncertainty and hold at SS and FF with 8 ps, both with extracted parasitics and a 5% derate.
The SRAM views are typical-only, so they carry a further 10% derate (218 ps access becomes 240 ps, 50 ps setup becomes 55 ps), and every figure that rests on them is an estimate.
The SRAM inputs need 50 ps of hold at every corner.

Stage budgets.
A flop's clock-to-output at SS is about 90 ps at ordinary slew and load, and its setup about 30 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ps
     - flop to flop
     - macro to flop
     - flop to macro
   * - period
     - 1000
     - 1000
     - 1000
   * - setup uncertainty
     - -30
     - -30
     - -30
   * - 5% derate
     - -45
     - -45
     - -45
   * - clock to output, or access
     - -90
     - -240
     - -90
   * - setup at the capture
     - -30
     - -30
     - -55
   * - hold padding on macro inputs
     -
     -
     - -80
   * - left for logic and wire
     - about 800
     - about 650
     - about 700

A stage launched by a macro has about 600 ps of logic once the wire from the macro's pins to its channel is taken out.
The transpose and queue read data are therefore registered after the bank un-rotate and before any multiply.
The inverse quantizer's multipliers and the column engine's constant multiplies are split so that no stage exceeds its budget.
Clock gating must be inferred by synthesis, because without it the cache's read issue drives several hundred register enables through multiplexers, and the prediction path misses by about 350 ps.

Cache read path.
The worst known path runs from the four cache banks (256 bits) through the bank select and byte rotate into the 88-bit rotate register, across an M7 that is one third taken.
The rotate register then feeds every lane in the next cycle, and that wire is not yet in any estimate.
It is 240 ps of derated access, about 100 ps of bank select and rotate, about 60 um of wire (about 50 ps buffered) and 30 ps of setup, plus the 75 ps of uncertainty and derate, so it uses about 500 ps of the cycle.
The banks' clock gates stand ahead of the register leaves (section Clocks and resets), so the access starts with the flops around the banks and no gate delay is added to it.
The remaining margin of about 500 ps covers detours around the reserved M7 tracks.

Port budgets.
Both neighbours of the streaming ports adjoin the block, the fabric is far, and the control side runs at half rate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - ``cmd_*``, ``coef_*``, ``pix_*``
     - 400 ps
     - 400 ps
     - ``clk``
   * - ``m_axi_*``
     - 550 ps
     - 550 ps
     - ``clk``
   * - ``s_axil_*``, ``irq``
     - 1.0 ns
     - 1.0 ns
     - ``cfg_clk``
   * - every port in ``shift``
     - 3.0 ns
     - 3.0 ns
     - shift clock

An input or output of a streaming port has 570 ps of the cycle after its delay and the uncertainty (420 ps on the fetch port), so port logic is kept to a few gates next to the pins.
``m_axi_arvalid`` and ``m_axi_rready`` each come from a flop of their own, with an equal flop for the internal logic, so the fetch port sees no fan-out, and synthesis must keep registers as written to avoid joining them.
Placed slack at SS must be within 50 ps of the period before the layout goes further.
SLVT cells are at most 35% of all cells.
There are two timing exceptions, each with its reason written in the constraints:

* ``rst_n`` and ``cfg_rst_n`` are timed only to the asynchronous clears of the synchronizer flops, bounded by a maximum delay of one core period, with no hold check.
  The assertion has no clock edge to hold against, and the release is synchronized again.
  Shift mode and the layout constraints time the two ports against their clocks instead, so that removal is checked and padded at the clearing stages.
* In ``func`` the scan ports are bounded by a maximum delay of one core period, and ``scan_in`` has no hold check.
  A scan input reaches only SI pins, which ``scan_en`` holds off, and a scan output follows the last flop of its chain, so the chains carry data only in ``shift``, where the scan ports have their budgets.

Power
=====

Power is judged at TT on the activity of the ``workload`` run, in the sign-off's power check, which takes each macro at its view's own power.
Two figures come from that check, and only the first is drawn by the block.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Figure
     - Contents
     - Target
   * - own power
     - every standard cell and macro at its own power at the workload
     - at most 42 mW (at most 52 mW until release 1.2)
   * - sign-off figure
     - the own power plus the macro power that the locked limits add for the drop check (20.0 mW in all, section Power grid)
     - none

The 20.0 mW that the limits add stand in for the specification's macro power in the drop check (section Power grid), and no workload draws them.
The chip budgets the block's own power.

The target rests on the gated macro clocks and, from release 1.3, on the register clock gates.
Each macro view charges 1.345 pJ on each edge of each clock pin, so a pin that runs every cycle costs 2.69 mW at 1 GHz whether its port is enabled or not.
In release 1.1, with ungated pins, the macros drew 50.0 mW of their own, 48.4 mW of it on the clock pins, while the workload enables each port 32% to 39% of the time.
Gated, a pin runs only in the cycles in which its port is enabled.
A workload that kept every enable high in every cycle would bring the macros back to about their release 1.1 figure.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Group (mW)
     - Release 1.4
     - Release 1.3
     - Release 1.2
     - Release 1.1
   * - macros, own
     - 17.98
     - 17.98
     - 18.0
     - 50.0
   * - flops
     - 7.09
     - 7.10
     - 16.9
     - 16.9
   * - clock gates
     - 0.39
     - 0.40
     - 0.24
     - 0.12
   * - clock buffers
     - 4.02
     - 4.01
     - 7.08
     - 7.02
   * - hold buffers
     - 0.33
     - 0.42
     - 0.37
     - 0.30
   * - other standard cells
     - 5.17
     - 5.18
     - 5.61
     - 5.72
   * - own power
     - 34.98
     - 35.09
     - 48.2
     - 80.07
   * - added by the limits
     - 20.0
     - 20.0
     - 20.0
     - 4.8
   * - sign-off figure
     - 54.98
     - 55.09
     - 68.2
     - 84.87

The release 1.4 column comes from ``make power-groups`` on the seventh whole sign-off run (commit dde35d2), where the 5,758 hold buffers of the new scan order draw 0.09 mW less than release 1.3's 11,083.
The release 1.3 column comes from ``make power-groups`` on the sixth whole sign-off run (commit 7c12178), the release 1.2 column from the same script on the fifth (commit e95fc46), and the release 1.1 column from the release run of 1.1 (run record "Power by group and unit").
The clock gates group holds the 18 SRAM clock gates from release 1.2 on, and the 635 register gates of release 1.3 (292 until release 1.2).

Release 1.3 rests on the register clock gates (section Register clock gating).
A flop on the ungated tree draws its full clock power whether it loads or holds, about 1.13 uW at the workload, while a flop behind a gate draws it only in the cycles in which its group loads.
In release 1.2 the 7,851 enable flops on the ungated tree drew 8.88 mW and the 4,200 flops behind the three lane gates, which stay open while a lane works (99.4% of the time at the workload), 5.52 mW.
In release 1.3 the flops on the ungated tree with a hold multiplexer are 1,465 at 1.72 mW, and the lanes' flops draw 2.38 mW.
The buffers below the gates draw 1.38 mW, against 2.44 mW below the gates of release 1.2, because each lane's trees now run only with their groups.
The run record "Power by group and unit", sections "Register clocking (release 1.2)" and "Register clocking (release 1.3)", gives the split by class, unit, group and gate.

Sizing
======

The parameter that moves the size most is LANES in ``mbr_pkg``, planned at 4.
Cells are counted at the first synthesis, and LANES is then set from 3 to 6 to come nearest 50,000 placed cells, counted after scan and repair.
The throughput goal is cycles per macroblock times LANES, at most 768.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 48

   * - LANES
     - Target
     - 4MV, latency 50 to 100
     - 4MV, latency 100
     - Remark
   * - 2
     - 384
     -
     -
     - Not used, because bidirectional macroblocks at half rate make an IBBP group average about 527 cycles, over the 510 that the chip needs.
   * - 3
     - 256
     - 161
     - 166
     - An IBBP group averages at most (256 + 2 x 512) / 3 = 427 cycles.
   * - 4
     - 192
     - 166
     - 173
     - Planned.
   * - 5
     - 154
     - 190
     - 199
     - Misses the target.
   * - 6
     - 128
     - 168
     - 173
     - Misses the target. The cache alone needs about 126 cycles for 4MV with independent vectors.
   * - 8
     - 96
     -
     -
     - Not used, because the coefficient port alone needs 96 beats and the cache 105 to 126 cycles.

The measured columns are cycles per macroblock from a unit bench of the prediction path run during design (not kept in the repository), with every block at two-dimensional quarter-pel phases, 4MV with independent vectors, and the fabric latency in cycles.
With uniform 1MV motion at a latency of 50 to 100 cycles the same bench gives 152, 165, 175 and 159 cycles for three to six lanes.
Five and six lanes miss 768/LANES because the two open macroblocks and the fabric latency, not the lanes, limit the rate.
The read queue and fill list depths of 48 were first set by this workload, since 32 of each gave 208 and 232 cycles at a latency of 100.

Fetch latency.
The data reads leave the queue in order, so every read waits for the fabric's latency L unless enough reads are queued ahead of it.
A macroblock makes about 64 data reads, so at 256 cycles a macroblock about L/4 reads must be queued, and the two open macroblocks bound the rate at about (L + 200)/2 cycles beyond that.
The figures below are for the motion of the ``workload`` run (section Verification) at LANES = 3, with a fixed latency at which the first R beat of every read comes L cycles after its AR handshake, or as soon after that as the in-order R channel is free.
With a queue of 48 this workload gave 206, 266 and 326 cycles at latencies of 150, 200 and 250 cycles.
A queue of 80 gives 174, 202, 234 and 271 cycles at 150, 200, 250 and 300 (seed 1), and 227.5 to 246.9 cycles at 250 over the 162 draws of the table below, so at LANES = 3 the block supports a fetch latency of up to 250 cycles with 48 reads outstanding for this motion.
The fill list stays at 48, since a queue of 96 with 64 fills gained only 10 cycles at 250.
The ``workload_far`` run keeps the latency at 250 cycles and checks the rate.
Six lanes reach 128 cycles at no latency (table above), so the supported latency is given for three lanes only.

Wider motion reads more lines, so it needs more fills and takes longer at the same latency.
The table gives cycles per macroblock at LANES = 3 and a fixed latency of 250 cycles, with every block inter and coded at two-dimensional quarter-pel phases and no back-pressure, as the least, median and greatest of 162 draws of each motion (``make sizing`` at commit eb2278a, which keeps every draw).
Each draw puts the three planes at new 32-byte aligned bases, with luma and chroma strides of the padded width (288 and 160 bytes) plus 0 to 3 lines of 32 bytes each, and draws new vectors.
The steady stream is that of the ``workload`` run, 192 macroblocks over a 16 x 12 picture measured from macroblock 16 to macroblock 176; the short stream is 64 macroblocks over a 16 x 8 picture measured from macroblock 16 to its last, macroblock 63, whose shorter span and stream end widen the spread.
Vectors are drawn as in the ``workload`` run (section Verification) within the stated distance, and drawn again while a component falls on a whole pixel.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Motion
     - Steady stream: least, median, greatest (limit 256)
     - Short stream: least, median, greatest
     - Fills a macroblock, steady stream
   * - the ``workload`` run's: vectors within 6 pixels of (3.25, -1.75), half 4MV, chroma vector half the luma vector (in 4MV half a fifth vector) within half a chroma pixel
     - 227.5, 233.5, 246.9
     - 224.9, 232.2, 242.9
     - 21.0 to 31.3
   * - the same with vectors within 18 pixels of 0
     - 248.5, 259.6, 275.4
     - 242.2, 259.0, 276.1
     - 31.8 to 40.8
   * - all 4MV, vectors within 18 pixels of 0, chroma vector from the four luma vectors by the 4MV rule (the median of four, halved with three quarters rounded up)
     - 252.0, 262.6, 277.3
     - 245.3, 261.1, 286.3
     - 33.1 to 42.1
   * - all 4MV, vectors within 18 pixels of 0, chroma vector half a fifth vector drawn in the same way, within half a chroma pixel
     - 252.6, 265.9, 281.4
     - 244.9, 265.4, 285.6
     - 35.3 to 44.0
   * - all 4MV, vectors within 18 pixels of 0, chroma vector drawn apart from them within 18 chroma pixels of 0
     - 260.4, 277.8, 294.3
     - 257.7, 277.3, 298.0
     - 39.8 to 48.1

The ``workload`` run's motion stays within 256 cycles in every draw of both streams.
The wider motions go above 256 cycles in 130 to 162 of the 162 steady draws.
The last row is motion of the sizing bench's kind (4MV with independent vectors), which keeps all 48 reads that can be outstanding in flight.
At a fixed latency of 100 cycles, the top of the ``workload`` run's range of 60 to 100, the same draws give 148.6 to 150.5 cycles per macroblock for the ``workload`` run's motion and at most 157.7 cycles (steady) and 160.3 cycles (short) for the widest, so every row meets 256 cycles there.
The draws were not repeated with the latency drawn from 60 to 100 for each read, as the ``workload`` run draws it (147 cycles, seed 1).

The prediction path alone synthesizes flat to 55,800 cells at four lanes (RVT cells, registers kept as written, clock gating inferred), of which 8,100 are in each lane and 13,200 in the eleven vertical filters of the four lanes that the three-edge hit latency needs for every phase.
That is above the 50,000 cells planned for the whole block.
The first synthesis of the whole block at LANES = 4 gave 88,842 cells (23,028 registers), and LANES was then set to 3, the setting nearest 50,000 cells, which gave 80,816 cells (21,635 registers) and 86,183 placed cells after scan and repair.
The planned size is therefore corrected to about 86,000 placed cells before the clock tree and about 96,000 after it, with no cut in function.
The read queue of 80 entries, set for the fetch latency, brought the design to 85,580 synthesized cells (22,619 registers), 91,167 placed cells and 101,519 routed, and with the wider M6 straps of the power grid 91,146 placed and 101,196 routed, the 11 macros included.
The cells go mostly to the 256 tags in flops (about 18,000 cells with their gates) and to the lanes (about 8,000 each).

If six lanes still fall short of 50,000 cells, the planned size is corrected, with neither padding nor a cut in function.
The outline is sized from the same measured cell area.

The figures below come from the RTL runs and from the seventh whole sign-off run (``make signoff`` on a clean checkout of commit dde35d2, release 1.4), unless a row names another run.
A figure marked as an estimate rests on the typical-only SRAM views.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Target
     - Measured
   * - LANES
     - 3 to 6
     - 3
   * - Synthesized cells, LANES = 4 and LANES = 3
     - about 50,000 planned
     - 88,842 and 80,816 at the trial synthesis, 85,580 at the freeze (read queue of 80), 85,392 in release 1.2, 71,187 in release 1.3 (71,091 logic cells counted by the sign-off)
   * - Placed cells, after scan and repair
     - about 50,000 planned, corrected to about 91,000
     - 76,057 placed and 83,108 routed in release 1.4 (with the clock tree, repair buffers and macros); 76,358 and 88,962 in release 1.3, 91,097 and 101,155 in release 1.2
   * - Residual path cells, synthesized alone (estimate)
     -
     - 17,211, of which 4,807 flops
   * - Prediction path cells at LANES = 4, synthesized alone (estimate)
     -
     - 55,800, of which 16,640 flops
   * - Standard-cell area, synthesized and placed
     -
     - 12,748 um2 and 14,767 um2 at the trial, 16,488 um2 routed in release 1.2, 15,447 um2 in release 1.3, 15,018 um2 in release 1.4
   * - Die outline, as set in the flow
     - about 1.3:1, at most 34,950 um2 from release 1.4
     - 212.328 x 164.160 um (1.293:1, 34,855.8 um2), core 210.168 x 162.000 um, in release 1.4; 219.672 x 169.560 um (1.296:1), core 217.512 x 167.400 um, fixed at RTL freeze for releases 1.0 to 1.3
   * - Starting utilization
     - 54%
     - 54.0% at the floorplan and 55.7% placed in release 1.4; 54.0% at the freeze; in release 1.3, with the hold multiplexers gone, 50.5% at the floorplan and 52.2% placed (55.6% placed in release 1.2)
   * - Cycles per macroblock times LANES (RTL, ``workload`` run)
     - at most 768
     - 147 x 3 = 441 (151 x 4 = 604 at four lanes)
   * - Cache bank cycles per macroblock (RTL, ``bank`` run)
     -
     - 85 (62 reads and 22 fills)
   * - Cache hit latency
     - at most 3 cycles
     - 3 (RTL, ``latency`` run of the cache unit testbench), alone and behind a miss
   * - Worst setup slack at SS, placed
     - no worse than -50 ps
     - +21.4 ps in release 1.4, +20.7 ps in release 1.3 (+13.7 ps at the freeze), TNS 0
   * - Worst setup and hold slack after routing, flow's own extraction
     - at least 0
     - setup +29.8 ps at SS, hold +29.4 ps at SS and +12.5 ps at FF in release 1.4; +23.8, +24.5 and +10.9 ps in release 1.3 (+29.3, +26.4 and +11.0 ps at the freeze)
   * - Worst setup and hold slack, sign-off, func (SS, TT, FF), seventh whole run
     - at least 0
     - setup +34.0, +147.9 and +202.8 ps, hold +29.4, +18.9 and +12.3 ps (estimate), TNS 0; release 1.3: +28.4, +154.5, +210.5 and +25.2, +18.1, +9.4 ps
   * - Worst setup and hold slack, sign-off, shift (SS, TT, FF), seventh whole run
     - at least 0
     - setup at the outputs +3.35, +3.54 and +3.65 ns, hold +29.4, +18.9 and +12.3 ps, removal +79.8, +50.1 and +32.7 ps
   * - SLVT share of cells
     - at most 35%
     - 3.77% of the routed netlist (4.27% in release 1.3, 4.31% in release 1.2)
   * - Own power at the workload, TT, seventh whole run
     - at most 42 mW (52 mW until release 1.2)
     - 34.98 mW, 17.98 mW of it in the macros (35.09 mW in release 1.3, 48.20 mW in release 1.2, 80.07 mW in release 1.1)
   * - Sign-off power figure, own power plus the limits' macro power, seventh whole run
     -
     - 54.98 mW, with 20.0 mW added (55.09 mW in release 1.3, 68.20 mW in release 1.2, 84.87 mW in release 1.1 with 4.8 mW added)
   * - Static IR drop, each rail, seventh whole run
     - 1.6% designed, 2% limit
     - VDD 0.74% (5.17 mV), VSS 0.82% (5.75 mV); release 1.3: 0.69% and 0.73%
   * - Static IR drop, each rail, release 1.1, sign-off's power and drop checks at the specification's macro power
     - 1.6% designed, 2% limit
     - VDD 1.22% (8.51 mV), VSS 1.28% (8.96 mV) at a sign-off figure of 84.87 mW with the wider M6 straps, and 1.69% and 1.77% with the M6 straps at 0.288 um
   * - Static IR drop, flow estimate on the routed database of release 1.1 (estimate)
     - 1.6%
     - VDD 1.27%, VSS 1.51%

Verification
============

The specification and a reference model come before the RTL.
The self-checking top-level testbench ``mbr_tb`` is written from this specification and the interface document by an engineer other than the RTL's author.
It drives ``mbr`` at its ports only, and the models at the far end of the command, coefficient, pixel and fetch links follow ``rst_n``, and the AXI4-Lite master follows ``cfg_rst_n``.
Every run compares every accepted pixel beat and ``pix_last`` with a reference model of the arithmetic and output sections, and ends with ``BENCH PASS``, or with ``BENCH FAIL`` and an error.
Frame memory is a function of the byte address and the seed, with a smooth texture and 16 pixels of edge replication around every plane, and the fetch model returns correct data with its error responses, so a failed fill still gives checkable pixels.
All stimulus is generated from the seed (``+seed=N``, default 1), and no test input is kept in files.
The sign-off command builds and runs the testbench, and ``+test=NAME`` selects a run.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Contents
   * - ``workload``
     - 192 forward P macroblocks over a 16 x 12 picture, every block inter and coded, fetch latency drawn from 60 to 100 cycles for each read, no back-pressure.
       Each macroblock is 4MV with a chance of one half and 1MV otherwise.
       Every luma vector component is drawn evenly from within 24 quarter pels (6 pixels) of (13, -7) quarter pels, that is (3.25, -1.75) pixels, and drawn again while it falls on a whole pixel, so both phases are non-zero on every vector.
       The four vectors of a 4MV macroblock are drawn independently.
       Each chroma component is half a luma component, rounded toward zero, plus -2 to +2 chroma quarter pels (half a chroma pixel), drawn again while whole.
       That luma vector is the macroblock's own in 1MV, and in 4MV a fifth vector drawn in the same way that no luma block uses.
       Prints ``FIGURE cycles_per_mb`` (measured from macroblock 16 to macroblock 176) and ``FIGURE lanes``, which the sign-off goal multiplies, and gives the activity for power.
   * - ``workload_far``
     - the ``workload`` run with the fetch latency fixed at 250 cycles (the first R beat of every read 250 cycles after its AR handshake, or as soon after that as the R channel is free), failing when cycles per macroblock times LANES exceeds 768, with no figures printed
   * - ``random`` (seeds 1 and 2)
     - two streams in one run, from the seed and the next, each after a reset of both domains and each of four pictures of 16 macroblocks of every kind, unknown command kinds included, every quantizer mode, vectors up to 150 pixels, back-pressure on every port in three profiles, reference bases and RND changed between pictures, random error fills
   * - ``transform``
     - every qmode with both halfqp values over a spread of quantizer indices, all four transform types in every macroblock, extreme and sparse levels, signed intra output and clipping
   * - ``phases``
     - every phase pair for luma and chroma and for bidirectional macroblocks, under both values of RND
   * - ``bidir``
     - luma stride 2048, references 255 x 8 KB and 96 x 8 KB apart, bidirectional macroblocks with equal vectors
   * - ``intra``
     - intra, uncoded and skipped macroblocks, partial coded block patterns, 4MV with one and with three intra luma blocks, then an intra picture with overlap on at quantizer index 9 to 31 with step edges.
       Eight fully coded intra macroblocks with overlap off follow with ``pix_ready`` held low until ``coef_ready`` has stayed low for 2,000 cycles, and the coefficient beats taken by then must reach the minimum given under Coefficient stream in the interface document.
       Intra blocks whose DC alone gives samples beyond -256..255 follow, in every transform type with overlap on, where at least one such sample must occur, and in an 8x8 block with overlap off, which must give 255 and 0.
       Then DC-only intra blocks sent with their ``cbp`` bits set, with overlap on and off, in an I and a P picture, each macroblock with one uncoded intra block that must give 128 (or 0 as signed samples), followed by ordinary coded macroblocks.
   * - ``edges``
     - macroblocks on all four picture edges with vectors up to the 16-bit limits, windows at each clamp limit and one and two samples beyond it
   * - ``sequence``
     - a P picture from buffer X, an I picture written back into X, and a second P picture from X
   * - ``errors``
     - register access (reset values, implemented bits, byte lanes, read-only writes, unmapped addresses, pipelined writes, a read and a write of one register together), then an error on one line with its delivery, refetch, second report, ERR_ADDR, W1C, ``irq`` and invalidation at a picture command
   * - ``core_reset``
     - ``rst_n`` for 40 cycles with ``pix_ready`` held low for 300 cycles and fills and streams in flight, W1C answered SLVERR during the reset, a command and a coefficient beat offered from the release and taken at the end of the first cycle after the reset, then 12 macroblocks checked, and a second reset while every ready is high.
       Then ten falls of ``rst_n`` at 0.25 to 1.75 ns before a ``cfg_clk`` edge, up to two ``cfg_clk`` cycles after a W1C of a set RD_ERR is taken.
       The answer must be SLVERR exactly when the core reset had asserted before the edge at which the response is raised, a STATUS read taken at the edge after the fall must show CORE_RESET clear and RD_ERR as the write left it, and STATUS must read CORE_RESET alone during the reset and 0 after it.
       Then two ``rst_n`` pulses of 0.1 ns, 0.3 ns after a ``clk`` edge, with a read waiting on ``m_axi_arready``, the fabric reset by the port and released as it rises or through two flops of its own: ``m_axi_arvalid`` must be low 1 ps after the fall, no AR may be taken until the core reset ends, and six macroblocks of a new picture must come out checked.
   * - ``cfg_reset``
     - ``cfg_rst_n`` while a write waits for its response and macroblocks are in flight, a write and a read offered from the release and taken at the end of the first ``cfg_clk`` cycle after the reset, the picture completing with its latched parameters, and a second reset while every ready is high.
       Then a third reset two ``cfg_clk`` cycles after a write data beat is taken with no address: the master, reset with the block, drops the write, and a write offered from the release must be taken at the end of the first ``cfg_clk`` cycle after the reset and PIC_SIZE must read its data.
       Then a W1C of a set RD_ERR and a read offered 0.3 ns after a ``cfg_clk`` edge as ``cfg_rst_n`` falls, the master's valids held for two more edges: nothing may be transferred or answered, and RD_ERR and ERR_ADDR must keep their values.
       Then two ``cfg_rst_n`` pulses of 0.1 ns with a write and a read response waiting, the master reset by the port and released as it rises or two edges later with BREADY and RREADY high: BVALID and RVALID must be low from the fall and no response may be taken.

Every run also checks the port rules: ``pix_*`` held under back-pressure, AR addresses aligned, ARLEN 1 and AR held until accepted, every fetched line inside the window of an open macroblock, the reset timing at the ports, AXI4-Lite responses held until accepted, MB_COUNT and STATUS at the end of the run, and a watchdog on progress.
The reset timing is counted in edges of each domain's clock from the fall and the rise of its reset port.
Every ready output and ``pix_valid`` must be low 1 ps after the fall and at every edge until the fourth with the port high, ``m_axi_rready`` also at the fifth, and the other valid outputs and ``irq`` from the third edge after the fall through the first cycle after the reset, in which ``cmd_ready``, ``coef_ready`` and the AXI4-Lite readies must be high.

Each domain's reset itself is not visible at the ports, so the reset testbench ``mbr_reset_tb`` probes it by hierarchical name (``rst_done`` of ``u_core_reset_sync`` and ``u_cfg_reset_sync``) and is not part of the sign-off testbench.
With every stream idle it moves the two reset ports alone and together, 60 times, each change 0.05 to 1.95 ns before a ``cfg_clk`` edge in steps of 0.1 ns.
It fails when a domain's reset changes other than at a rising edge of its own clock, asserts at other than the second edge after the port falls, or ends at other than the fourth edge at which the port is high, and it checks the ready outputs and ``pix_valid`` as above.

The main testbench also has a ``sizing`` run, which the sign-off does not run: ``make sizing`` runs it for many seeds to give the rate table of section Sizing.
Each seed places the three planes at new 32-byte aligned bases with new strides and draws the vectors of one of five motions (``+motion``), at a fixed fetch latency (``+latency``), over a stream that ``+macroblocks``, ``+height`` and ``+tail`` set, and the run prints cycles and line fetches per macroblock and the most reads outstanding.
It checks every pixel beat as the other runs do, and sets no rate limit of its own.

The cache unit testbench ``mbr_refcache_tb`` drives ``mbr_mc`` with the same fetch model and frame memory and probes the cache and lanes by hierarchical name.
It is not part of the sign-off testbench.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Contents
   * - ``latency``
     - a macroblock fetched, then repeated with every line a hit, then repeated four rows higher so that the first rows miss and the rest hit behind them, every output row timed from edge 0 to edge 3 (``FIGURE hit_latency``)
   * - ``conflict``
     - forward and backward planes in one slot, 63 x 8 KB apart with equal set indices on every window row, bidirectional and forward macroblocks alternating with two open, the set-conflict sequence of the design review
   * - ``bank``
     - 48 macroblocks of the workload kind (``FIGURE bank_cycles_per_mb``)

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Result on the RTL
     - Value
     - Limit
   * - ``cycles_per_mb`` at LANES = 3
     - 147
     -
   * - cycles per macroblock times LANES
     - 441
     - 768
   * - ``hit_latency``
     - 3
     - 3
   * - ``bank_cycles_per_mb``
     - 85
     -

Every run of both testbenches passed on the RTL before the second review, the random run for seeds 1 to 40 and every other run for seeds 1 to 8, also from random and all-ones initial values; at the freeze ``intra``, ``core_reset`` and ``cfg_reset`` passed for seeds 1 to 5, ``random`` for seeds 1 to 6 and every other run for seed 1, with four more runs from random initial values.
The second, third and fourth whole sign-off runs each killed 28 of 30 drawn mutants and 20 of 20 control mutants, and so did the fifth, whose draw changed with the RTL of release 1.2.
The sixth, whose draw changed with the RTL of release 1.3, killed 29 of 30 and 20 of 20 with both second testbenches counted, and its only survivor is ``&lane_idle`` (below).
The survivors of the fourth run are both equivalent at the ports, and the fifth run keeps the first of them (``&lane_idle``).
The fifth run's other survivor holds the cache's ``head_chroma`` at 0, so a chroma read whose window starts at byte 6 or 7 of its first bank also enables the third bank, as a luma read does.
That bank's data is used by no lane, so nothing changes at the ports, and the mutant only breaks the rule that a read enables only the banks that hold window pixels, which no test of the fifth run held.
The checker ``mbr_bank_enable_check``, added after release 1.2, holds that rule in the second testbench (below) and catches the mutant, so a mutant check on the same draw catches 29 of 30.
``&lane_idle`` stuck at 1 in ``mc_idle`` changes nothing, because the sequencer reads ``mc_idle`` only when no macroblock slot is open, and a slot is freed only after its last output beat, which needs every prediction row of the macroblock written, so every lane is idle then anyway.
The reset value 1 of the transpose memory's ``allocated`` count leaves 11 usable slots, but the occupancy never exceeds 10 in any run, since only the two open macroblocks (12 coded blocks at most) have residual jobs and the two oldest have always left for the residual buffers before a later block starts; the capacity step of the intra run catches a ring four slots short (436 beats against 448), not one.
Faults planted in a copy of the project stand in the sign-off configurations as ``[[fault]]`` entries, each a patch in ``tb/faults/`` that the named run must catch, and the sign-off's ``faults`` check runs each on both testbenches.
``csr_w_full_reset`` leaves the control registers' write data holding flag out of the reset, so a data beat taken with no address before a control reset is still held after it, ``s_axil_wready`` is low in the first cycle after the reset and the next write is taken two cycles late; ``cfg_reset`` catches it with the port rule above and the third reset's timing check.
The workload run fails when cycles per macroblock times LANES exceeds 768, and the intra run fails when 8-bit macroblocks taken from a full coefficient queue come out less often than every 60 cycles.
The exact case in which a queued read's second line shares the set of a later miss is reached only now and then by the random run.
Picture size and strides stay the same within a run, MB_COUNT is not taken to its wrap, and the fetch model always returns data in order.
Scan is held off in both testbenches.

A clock gate held open changes nothing at the ports, so the testbench alone cannot see it.
The checker ``mbr_macro_clock_check`` is bound to each of the 18 gated macro clock pins.
It samples the enable while ``clk`` is low, as the gate's latch does, and counts the pin's rising edges from one falling edge of ``clk`` to the next.
With ``scan_en`` low, a cycle whose enable is high must give exactly one edge and any other cycle none, and a miss counts as an error of the run.
The sign-off's design check refuses a ``bind`` in the main testbench, so the checker runs in a second testbench of the same top, which the sign-off's coverage and mutant runs use with the ``workload`` run and the ``random`` run for seed 1.
``make check-macro-clocks`` builds the main testbench with the checker and runs all 12 of its runs on the RTL.
The checker ``mbr_bank_enable_check`` is bound to the four cache banks in the same second testbench, and ``make check-bank-enables`` runs it in the same way.
It learns from the AXI read port and the fills which line each set holds, and fails a read that enables more than three banks, or more than two when every enabled bank holds a chroma line.
The collision assertion of the 1R1W wrappers (section Macro clocks) is compiled into every RTL run of ``mbr_tb``, and the netlists carry no assertions.

The checker ``mbr_gate_pulse_check`` holds each of the 635 register clock gates in the same way (section Register clock gating).
Its load condition is taken from the signals around the group, never from the gate's enable: the stage's valid after the edge, the write pointer stepping away from a queue entry, a bit falling in a job mask, the write response of a control register write with the address and strobe taken at their own handshakes, or a fixed pipeline delay from an earlier stage.
A cycle with the condition must give exactly one edge and any other functional cycle none, and a register gate of the design without a check fails the run.
The checker joins the same second testbench, and ``make check-gate-pulses`` runs it with all 12 runs of ``mbr_tb``.
A condition taken from a stage valid moves with that valid, so a fault upstream of both is left to the functional runs.

``mbr_register_tb`` writes every control register with each of the 16 byte strobe patterns, new data each time, and after each write reads all 19 registers back byte by byte against a model of the register map, including the read-only registers, unaligned and unmapped addresses, slow handshakes and both resets.
It is a second testbench of its own top in the sign-off's coverage and mutant runs, and ``make check-registers`` runs it for seeds 1 and 2.

The project's own scripts cover what the sign-off command does not measure.
``make ci`` runs the design check, the testbench through the sign-off command, the flow to detailed placement, and the checks marked CI below.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Check
     - Script
     - Where
   * - no withdrawn or unlisted macro shape in any netlist
     - ``scripts/check_macros.py`` (``make check-macros``)
     - CI
   * - floorplan and scan targets of the placed design and the settings (utilization, keep-outs, pin sides and no pin over a macro on its edge, macro orientation, chains of equal length ending low in their stripes, routing layers)
     - ``scripts/check_layout.tcl`` (``make check-layout``)
     - CI
   * - IR feed points match the die and its M9 straps
     - ``scripts/power_sources.py`` (``make power-sources``)
     - CI
   * - placed netlist equal to the RTL, scan held off
     - ``make equiv``
     - CI
   * - early sign-off on the placed design
     - ``make early``
     - CI
   * - IR drop estimate against the 1.6% design target
     - ``flow/ir.tcl`` (``make ir``)
     - outside CI
   * - scan shift simulation through every chain of the hand-off netlist, in the order, lengths and polarity of the hand-off scan description (DEF and STIL)
     - ``tb/mbr_scan_tb.sv``, ``scripts/scan_chains.py``, ``scripts/scan_bench.py`` (``make check-scan``)
     - outside CI
   * - four-state simulation from X, no control output unknown after each reset, RTL and last netlist
     - ``tb/mbr_xcheck_tb.sv`` (``make check-xprop``)
     - outside CI
   * - SLVT at most 35% of cells (every instance but fill, tap and decap)
     - ``scripts/check_vt.py`` (``make check-vt``)
     - outside CI
   * - cache hit latency at most 3 cycles, other unit runs pass
     - ``mbr_refcache_tb`` (``make check-latency``)
     - outside CI
   * - each domain's reset changes only at its own clock edges, two edges after its port falls and four after it rises
     - ``mbr_reset_tb`` (``make check-reset``)
     - outside CI
   * - starting utilization 54% from the floorplan, then the placed layout
     - ``scripts/check_layout.tcl`` (``make check-utilization``)
     - outside CI
   * - every macro of the sign-off run draws at least the power taken here for IR analysis
     - ``scripts/check_macro_power.py`` (``make check-macro-power``)
     - outside CI
   * - every SRAM clock pin pulses in exactly the functional cycles in which its enable is high, in all 12 runs of ``mbr_tb`` on the RTL
     - ``tb/mbr_macro_clock_check.sv``, ``scripts/macro_clock_bench.py`` (``make check-macro-clocks``)
     - outside CI
   * - every cache read enables at most three banks, and at most two on chroma lines, in all 12 runs of ``mbr_tb`` on the RTL
     - ``tb/mbr_bank_enable_check.sv``, ``scripts/macro_clock_bench.py`` (``make check-bank-enables``)
     - outside CI
   * - every register clock gate pulses in exactly the functional cycles in which its group loads, in all 12 runs of ``mbr_tb`` on the RTL
     - ``tb/mbr_gate_pulse_check.sv``, ``scripts/macro_clock_bench.py`` (``make check-gate-pulses``)
     - outside CI
   * - every control register under each byte strobe pattern, read back byte by byte
     - ``tb/mbr_register_tb.sv`` (``make check-registers``)
     - outside CI
   * - hand-off timing models against the routed block at each corner (within 1 ps both ways, and a guarded arc between the block and the block plus its margin and 1 ps), abstract pins, tracks and supply pins, GDS top cell and macros
     - ``flow/check_timing_model.tcl``, ``scripts/check_timing_model.py``, ``flow/check_abstract.tcl``, ``scripts/check_gds.py`` (``make check-views``)
     - outside CI, with the hand-off
   * - the models' setup arcs at ``s_axil_araddr`` never below the block by more than 1 ps, where the model writer's joint-input rule puts them above it
     - ``scripts/check_safe_side.py`` (``make check-address-arcs``)
     - outside CI, with the hand-off

``make own-checks`` runs the scan, four-state, SLVT, latency, reset, macro, utilization, macro power, view, address arc, macro clock, bank enable, register and gate pulse checks on the last netlist, layout, sign-off run and hand-off views, and fails if any of them fails or cannot run.
``make signoff`` runs them after the sign-off command, so that the hand-off views are judged in the same run as the block.
Until an own check passes it stands in ``signoff/pending`` under its own name (a key without a colon), with its figure and cause, and ``make own-checks`` also fails where a failing check has no row or a passing one still has one.
Each of them was seen to fail on a broken copy of its input, as the run records "Own checks on bad inputs", "Hand-off views against the routed block", "Timing models: guard-band at m_axi_arready" and "IR drop: where it is made, the estimate and the M6 grid" list.
The scan description for the top level is built by ``make handoff`` from the routed netlist, as a DEF SCANCHAINS section and a STIL protocol.

Flat timing across a hierarchy is not checked because it does not apply.
The block is one flat level with no hardened partition inside it, so its sign-off timing is already flat.
