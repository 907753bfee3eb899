=======================
Ashtarak-GME interface
=======================

Ashtarak-GME (``ashtarak_gme``) takes candidate affine models from motion
estimation, scores each one on the quarter-scale proxy pictures that the core's
frame-buffer DMA streams into it, refines it and returns one result per
candidate to mode decision. After the last candidate of a batch it also scores
the identity model. This document gives everything that you can see at the
ports and registers, and it is meant to be enough to verify the block from. The
specification describes the design behind it. It describes release 1.1, which
adds the REJECTS register and the ID's revision 02 to release 1.0. Every other
port, register and result is as in release 1.0. Release 1.2 is release 1.1
laid out again, and release 2.0 is its 1.2 GHz grade, with the same ports,
registers and results and a register at the fill port. Release 1.3 is release
1.2 readied for metal-only changes, with the same function. Release 1.4, the
first such change, adds the KEPT register and the ID's revision 03.

Clocks
======

core_clk runs at 1.0 GHz, or at 1.2 GHz in the 1.2 GHz grade. axi_clk runs at
half that rate (500 or 600 MHz) and is divided from core_clk upstream, with its rising edges aligned to those of core_clk, so every axi_clk
rising edge is also a core_clk rising edge. There are no asynchronous clocks.
In the scan shift mode scan_en is high and both clock ports are driven at
100 MHz in phase.

The block's own registers and the paths between the two domains all lie inside
the macro, and the two clocks enter on separate pins and share no path inside
it. Any difference in arrival time between the core_clk and axi_clk pins
therefore adds directly to the skew of every path between the domains. The
block's constraints allow for 20 ps of it as extra setup and hold uncertainty
between the two clocks. When you integrate the block, you must keep the arrival
difference between the core_clk and axi_clk pins within 20 ps at every corner.

Ports
=====

The budget in the table is the part of the clock period taken outside the
block. An input arrives that long after the rising edge of its clock, and an
output must be valid that long before the next rising edge. The block meets
these budgets with each input driven by a BUFx4_ASAP7_75t_L and each output
loaded with 5 fF. In the shift mode every port has a budget of 2 ns. The
1.2 GHz grade (release 2.0) keeps every budget in picoseconds, and its figures
differ only where the table gives a second one in parentheses. The fill,
AXI, clock, reset and scan pins are on the left edge of the macro, and the
candidate and result pins are on the bottom edge.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 7 8 53

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - core_clk
     - in
     - 1
     -
     -
     - Core clock, 1.0 GHz (1.2 GHz)
   * - core_rst_n
     - in
     - 1
     -
     - 500 ps (416 ps)
     - Core reset, active low, asserted asynchronously
   * - axi_clk
     - in
     - 1
     -
     -
     - Register clock, core_clk divided by 2
   * - axi_rst_n
     - in
     - 1
     -
     - 500 ps (416 ps)
     - Register reset, active low, asserted asynchronously
   * - fill_req_valid
     - out
     - 1
     - core
     - 450 ps
     - A fill request is offered
   * - fill_req_ready
     - in
     - 1
     - core
     - 450 ps
     - The DMA takes the request
   * - fill_req_src
     - out
     - 1
     - core
     - 450 ps
     - 1 for a source tile (32x32), 0 for a reference window (64x64)
   * - fill_req_ref
     - out
     - 3
     - core
     - 450 ps
     - Reference index of the candidate being scored, driven for both kinds
   * - fill_req_x
     - out
     - 10
     - core
     - 450 ps
     - Column of the top-left pixel of the tile or window
   * - fill_req_y
     - out
     - 10
     - core
     - 450 ps
     - Row of the top-left pixel of the tile or window
   * - fill_valid
     - in
     - 1
     - core
     - 450 ps
     - A fill beat is offered
   * - fill_ready
     - out
     - 1
     - core
     - 450 ps
     - The block takes the beat
   * - fill_data
     - in
     - 128
     - core
     - 450 ps
     - 16 pixels of 8 bits, leftmost pixel in [7:0]
   * - cand_valid
     - in
     - 1
     - core
     - 400 ps
     - A candidate is offered
   * - cand_ready
     - out
     - 1
     - core
     - 400 ps
     - The block takes the candidate
   * - cand_params
     - in
     - 192
     - core
     - 400 ps
     - Six affine parameters, layout below
   * - cand_ref
     - in
     - 3
     - core
     - 400 ps
     - AV1 reference index, 0 to 6
   * - cand_last
     - in
     - 1
     - core
     - 400 ps
     - Last candidate of a batch, so the identity model is scored after it
   * - res_valid
     - out
     - 1
     - core
     - 400 ps
     - A result is offered
   * - res_ready
     - in
     - 1
     - core
     - 400 ps
     - Mode decision takes the result
   * - res_data
     - out
     - 256
     - core
     - 400 ps
     - Result, layout below
   * - axi_awvalid, axi_awready
     - in, out
     - 1, 1
     - axi
     - 900 ps
     - Write address handshake
   * - axi_awaddr
     - in
     - 12
     - axi
     - 900 ps
     - Write byte address
   * - axi_wvalid, axi_wready
     - in, out
     - 1, 1
     - axi
     - 900 ps
     - Write data handshake
   * - axi_wdata
     - in
     - 32
     - axi
     - 900 ps
     - Write data
   * - axi_wstrb
     - in
     - 4
     - axi
     - 900 ps
     - Byte enables of the write data
   * - axi_bvalid, axi_bready
     - out, in
     - 1, 1
     - axi
     - 900 ps
     - Write response handshake
   * - axi_bresp
     - out
     - 2
     - axi
     - 900 ps
     - Write response, always OKAY (0)
   * - axi_arvalid, axi_arready
     - in, out
     - 1, 1
     - axi
     - 900 ps
     - Read address handshake
   * - axi_araddr
     - in
     - 12
     - axi
     - 900 ps
     - Read byte address
   * - axi_rvalid, axi_rready
     - out, in
     - 1, 1
     - axi
     - 900 ps
     - Read data handshake
   * - axi_rdata
     - out
     - 32
     - axi
     - 900 ps
     - Read data
   * - axi_rresp
     - out
     - 2
     - axi
     - 900 ps
     - Read response, always OKAY (0)
   * - scan_en
     - in
     - 1
     -
     - 500 ps
     - Scan enable, held low in functional operation
   * - scan_in
     - in
     - 16
     -
     - 500 ps
     - Scan chain inputs
   * - scan_out
     - out
     - 16
     -
     - 500 ps
     - Scan chain outputs

Every transfer is a valid/ready handshake that completes at a rising edge of
its clock at which both are high. A sender holds valid and its data stable
until the transfer completes. The AXI4-Lite port has no PROT signals, so you
tie them off at the master.

Candidates
==========

cand_params carries the six parameters of an AV1 affine model in the order of
the AV1 Bitstream & Decoding Process Specification, sections 5.9.24 and 5.9.25.
Each is a signed 32-bit number with 16 fraction bits
(WARPEDMODEL_PREC_BITS = 16). The parameters are in full-frame pixel
coordinates, which for a 4K picture means 3840x2160. The model maps a
full-frame pixel (x, y) of the source picture to the reference position
(wmmat[2] x + wmmat[3] y + wmmat[0], wmmat[4] x + wmmat[5] y + wmmat[1]).

The block first quantizes each parameter to its AV1 global-motion precision and
range. ``Round2Signed`` and ``Clip3`` are the functions of the AV1
specification, and v is the parameter as received.

.. list-table::
   :header-rows: 1
   :widths: 12 14 42 32

   * - Bits
     - Parameter
     - Quantized value
     - AV1 constants
   * - [31:0]
     - wmmat[0]
     - ``Clip3(-4096, 4096, Round2Signed(v, 10)) << 10``
     - GM_TRANS_PREC_BITS = 6, GM_ABS_TRANS_BITS = 12
   * - [63:32]
     - wmmat[1]
     - as wmmat[0]
     - as wmmat[0]
   * - [95:64]
     - wmmat[2]
     - ``(Clip3(-4096, 4096, Round2Signed(v - 65536, 1)) << 1) + 65536``
     - GM_ALPHA_PREC_BITS = 15, GM_ABS_ALPHA_BITS = 12
   * - [127:96]
     - wmmat[3]
     - ``Clip3(-4096, 4096, Round2Signed(v, 1)) << 1``
     - as wmmat[2]
   * - [159:128]
     - wmmat[4]
     - as wmmat[3]
     - as wmmat[2]
   * - [191:160]
     - wmmat[5]
     - as wmmat[2]
     - as wmmat[2]

The block then sets up the shear of the quantized model with the setup shear
process of section 7.11.3.6 and its divisor table (resolve divisor process,
section 7.11.3.7, WARP_PARAM_REDUCE_BITS = 6). A model whose shear is invalid is
rejected, and no pass is made for it.

The scoring pass runs on the quarter-scale proxy pictures, in which pixel
(x, y) stands for full-frame pixel (4x, 4y). The proxy model keeps wmmat[2] to
wmmat[5] and shifts the two translations arithmetically right by 2. A
quantized translation is a multiple of 1024, so the shift is exact. Results
carry the full-frame parameters, never the proxy ones.

cand_ready is high while CTRL.enable is 1, the core is out of reset and the
candidate queue has room. The depth of the queue is not part of the interface.
A write that clears CTRL.enable acts at the edge that completes its address and
data. A candidate can still be taken at that edge, and none is taken at a later
edge until enable is set again.

At the handshake the block captures, with the candidate, the picture width and
height, the refine step and the refine enable. These settings hold through the
candidate's refinement and through the identity pass that may follow it. A
later register write or an AXI reset never changes a candidate that has been
accepted.

Results
=======

The block sends one result for each candidate, and one more for the identity
model after each candidate with cand_last set. Results leave in candidate
order, and the identity result follows its batch's last candidate directly.
Each result is held on res_data while res_valid is high and res_ready is low.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [191:0]
     - wmmat[0] to wmmat[5] of the final model, quantized and in full-frame
       coordinates, wmmat[i] in [32i+31:32i] as in cand_params
   * - [223:192]
     - Error of that model (sum of absolute differences), all ones for a
       rejected candidate
   * - [226:224]
     - Reference index
   * - [227]
     - Identity, set on the identity result after a batch
   * - [228]
     - Rejected, set when the candidate's quantized shear is invalid
   * - [233:229]
     - Scoring passes made for this result, 0 for a rejected candidate and
       1 to 17 otherwise
   * - [255:234]
     - Zero

A rejected candidate returns its quantized parameters with an error of
0xFFFFFFFF and no passes. The identity result carries the model
{0, 0, 65536, 0, 0, 65536}, the reference index of the batch's last candidate,
one pass and the identity bit. It is scored with that candidate's captured
settings, and it is sent after a rejected last candidate too. The largest error
of a valid pass is 1024 x 576 x 255 = 150,405,120, so the 32-bit error never
wraps and never reaches the rejected value.

Refinement
----------

For each accepted candidate the block proceeds as follows.

#. It quantizes the candidate and checks its shear. An invalid shear gives a
   rejected result without a pass, offered within 32 cycles of the handshake
   when no earlier candidate is in the block.
#. Pass 0 scores the quantized model, which becomes the best model, and its
   error the best error.
#. If refine enable is 0, the result is sent with one pass.
#. Otherwise the block makes two rounds, the first with the captured step s
   and the second with s >> 1 (both in units of 2\ :sup:`-16`). In each round it
   takes wmmat[2], wmmat[3], wmmat[4] and wmmat[5] in turn. The model at the
   start of a parameter's turn is the best model so far. The minus trial is
   that model with the parameter decreased by the step, and the plus trial is
   the same model with the parameter increased by the step. Both are
   quantized again, and the minus trial comes first.
#. A trial whose quantized model equals the model at the start of the turn, or
   whose shear is invalid, is skipped without a pass. Otherwise it is scored,
   and it becomes the best model only if its error is strictly lower than the
   best error. The plus trial is therefore compared with the minus trial when
   that one was kept.
#. The result carries the best model, its error and the number of passes,
   which is at most 1 + 2 x 4 x 2 = 17.

Scoring pass and error
======================

A pass scores one model over the proxy picture. The picture width W and height
H are captured with the candidate and range from 64 to 1024 and from 64 to 576
pixels. Other sizes are not supported, and the results are then undefined.

The pass walks 32x32 tiles in raster order over W and H, each rounded up to a
multiple of 32. Inside a tile, block j (0 to 15) is the 8x8 block at
(tx + 8 (j mod 4), ty + 8 (j div 4)), where (tx, ty) is the tile's top-left
pixel. For block (bx, by) the block warp process of section 7.11.3.5 gives the
warp position from the proxy model, with luma and no subsampling:

* ``srcX = bx + 4`` and ``srcY = by + 4``
* ``dstX = wmmat[2] srcX + wmmat[3] srcY + m0`` and
  ``dstY = wmmat[4] srcX + wmmat[5] srcY + m1``, where m0 and m1 are the proxy
  translations
* ``ix4 = dstX >> 16``, ``sx4 = dstX & 0xFFFF``, and iy4, sy4 alike

A reference sample at row r and column c is
``ref[Clip3(0, H - 1, r)][Clip3(0, W - 1, c)]``, as the block warp process
clamps it. The predicted pixel is the 8-bit value that the inter prediction
process of section 7.11.3 produces for a single-reference 8-bit luma block with
this warp. This means the horizontal filter rounded by InterRound0, the vertical
filter rounded by InterRound1, the 193-entry Warped_Filters table, and the final
rounding and clip. The error of a pass is the sum of ``|pred - src|`` over
every pixel with x < W and y < H. Pixels of the rounded-up tiles that lie
beyond the picture are never counted.

Fill interface
==============

For each tile of a pass, in raster order, the block issues two fill requests.
The first asks for the source tile and the second for the reference window
that the tile's blocks read. Both carry the reference index of the candidate
being scored.

.. list-table::
   :header-rows: 1
   :widths: 20 10 22 22 26

   * - Request
     - fill_req_src
     - fill_req_x
     - fill_req_y
     - Beats
   * - Source tile
     - 1
     - tx
     - ty
     - 64, two a row
   * - Reference window
     - 0
     - wx
     - wy
     - 256, four a row

The window is 64x64 pixels at (wx, wy). Its origin is found from the tile's 16
blocks as follows.

* ``xlo = Clip3(0, W - 1, min(ix4) - 7)`` and ``wx = Min(xlo & ~7, W - 64)``
* ``ylo = Clip3(0, H - 1, min(iy4) - 7)`` and ``wy = Min(ylo & ~7, H - 64)``

The window therefore lies inside the picture, and wx is a multiple of 8 except
where it equals W - 64 (wy alike). A source tile can reach beyond the picture
at the right and bottom edges. The DMA still sends all 64 beats, and the pixels
beyond the picture may take any value.

A request holds its fields stable while fill_req_valid is high and
fill_req_ready is low. The block may issue a request before all the beats of
earlier requests have arrived, and the DMA must answer requests in the order
it took them. Beats come in raster order of the tile or window, 16 pixels a
beat with the leftmost pixel in [7:0]. A beat is taken at an edge at which
fill_valid and fill_ready are both high. fill_ready falls only while a write
queue that the next beat needs is full, and no beat is ever dropped. In
release 2.0 the port is registered: the block takes up to two beats ahead of
the write queues, and fill_ready is low while it holds two, so a beat can be
taken while a queue that it needs is full. A DMA
that delivers a tile's 320 beats within about 460 cycles of its source request
keeps a pass at full rate (see the specification).

Registers
=========

The registers form a 32-bit AXI4-Lite slave in the axi_clk domain, at byte
offsets within a 4 KB space. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 13 10 13 55

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x474D4503
     - Block identifier. [7:0] is the revision: 0x01 in release 1.0, 0x02 in
       releases 1.1 to 1.3 and 2.0, and 0x03 from release 1.4.
   * - 0x004
     - CTRL
     - RW
     - 0x00000003
     - [0] enable, cand_ready only while 1. [1] refine enable.
   * - 0x008
     - PICTURE
     - RW
     - 0x021C03C0
     - [10:0] width and [25:16] height of the proxy picture in pixels
       (reset 960 x 540)
   * - 0x00C
     - STEP
     - RW
     - 0x00000100
     - [15:0] refine step s in units of 2\ :sup:`-16`
   * - 0x010
     - STATUS
     - RO, W1C
     - 0x00000004
     - [0] busy, a candidate queued or in flight or a result not taken.
       [1] core reset active. [2] AXI reset seen, set by every AXI reset and
       cleared by writing 1. [3] result pending at the result port.
   * - 0x014
     - CANDIDATES
     - RO
     - 0
     - Candidates accepted
   * - 0x018
     - PASSES
     - RO
     - 0
     - Scoring passes finished, identity passes included
   * - 0x01C
     - STALLS
     - RO
     - 0
     - Pipeline stall cycles
   * - 0x020
     - FILL_WAITS
     - RO
     - 0
     - Cycles in which the next block waited for its tile's fill, stall
       cycles and the first tile of each pass included
   * - 0x024
     - CONFIG
     - RO
     - FILTER_PAIRS
     - [1:0] number of filter pairs (2 in this design)
   * - 0x028
     - REJECTS
     - RO
     - 0
     - Rejected results taken at the result port, counted at each edge with
       res_valid, res_ready and res_data[228] high (from release 1.1; reads 0
       in release 1.0)
   * - 0x02C
     - KEPT
     - RO
     - 0
     - [7:0] refinement trials kept because their error was lower, wrapping
       at 256. [31:8] read 0 (from release 1.4; the whole word reads 0 in
       earlier releases)
   * - other
     - 
     - RO
     - 0
     - Reads 0, writes are ignored

STATUS[0], STATUS[1] and STATUS[3] give the core's state at the edge at which
the read is accepted, and their reset values follow that state. STATUS[1] is 1
while the core's synchronized reset is asserted. The five counters
(CANDIDATES, PASSES, STALLS, FILL_WAITS and REJECTS) are 32 bits wide, count
in the core domain, wrap at 2\ :sup:`32` and are cleared by a core reset only.
KEPT counts in the same way, but it is 8 bits wide and wraps at 256.

PASSES counts a pass once its error total is final, after its last beat and
before the result of its candidate is offered. KEPT counts a kept trial at the
same point, so a read in the middle of a candidate returns the trials kept so
far. A candidate has at most 16 trials, so if you read KEPT at least once
every 15 candidates, the difference between two reads modulo 256 is the exact
number of trials kept between them. The counters are read as synchronous
paths, and a read returns the value at the edge at which it was accepted,
without an event counted at that same edge. The identity result is never
rejected, so it never counts in REJECTS.

In the two or three core_clk edges after core_rst_n falls, before the
synchronized reset acts, three counters can count events that the ports do
not show. CANDIDATES can count a candidate at each edge at which cand_valid is
high, although cand_ready is already low. REJECTS can count a rejected result
at each edge at which res_ready is high, although res_valid is already low.
KEPT can count a trial that the refine sequencer keeps in the same edges. All
three are cleared at the edge after them, so a read accepted in that window
can return more than the candidates accepted, the results taken or the trials
kept.

The slave takes one write and one read at a time. A write needs both its
address and its data, which may come in either order or together, and its
response is given once both have been taken. The next write is taken only
after that response has completed, and the same holds for reads. A write and a
read may be accepted at the same edge. axi_bresp and axi_rresp are always OKAY,
axi_wstrb is honoured for each byte, and a write to a read-only field is
ignored. Registers are word aligned, so address bits [1:0] are ignored.

Resets
======

Each reset port passes a two-flop synchronizer in its own clock domain and then
acts synchronously. The handshake outputs of each domain also fall as soon as
their raw reset port falls, and rise only after the synchronized release. These
are cand_ready, fill_ready, fill_req_valid and res_valid for core_rst_n, and
axi_awready, axi_wready, axi_arready, axi_bvalid and axi_rvalid for axi_rst_n.
No port accepts or offers a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - core_rst_n alone
     - axi_rst_n alone
   * - Minimum length
     - 8 core_clk cycles
     - 4 axi_clk cycles
   * - First handshake after the port rises
     - not before the 3rd core_clk rising edge
     - not before the 3rd axi_clk rising edge
   * - Dropped
     - queued and current candidates, every result not taken, fill requests
       and beats in flight, the tile slots
     - the AXI transaction in flight, without a response
   * - Returned to reset values
     - STATUS[0], STATUS[3], the five counters and KEPT
     - CTRL, PICTURE and STEP, and STATUS[2] is set
   * - Kept
     - every AXI register and STATUS[2]
     - every accepted candidate with its captured settings, results and
       counters

The DMA, motion estimation and mode decision share core_rst_n with the block,
so a fill request, beat, candidate or result in flight when it falls is dropped
at both ends. A candidate accepted while axi_rst_n is low may take either the
settings from before that reset or their reset values. When both resets are
asserted together, each acts as in its own column.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one register or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - AXI read and write of the same register accepted at the same edge
     - The read returns the old value.
   * - Write address and write data of one write
     - Their order is free. The write acts when both have been taken.
   * - Register write that acts at the edge of a candidate handshake
     - A write acts at the edge that completes its address and data, the
       edge before axi_bvalid rises. A candidate taken at that edge or earlier
       keeps the old setting, and one taken at any later edge, including while
       axi_bvalid is high, gets the new setting.
   * - Register write or AXI reset after a candidate handshake
     - The accepted candidate keeps its captured settings.
   * - CTRL.enable cleared while cand_valid is high
     - A candidate offered at the edge at which the write acts is taken if
       the queue has room. A later one is not taken until enable is set
       again.
   * - Refill write and a read of the same bank in one cycle
     - The read wins and the word waits in its write queue. A full queue
       forces its write, and the read that it displaces is repeated in the
       following stall cycle. You see nothing at the ports except the time.
   * - Result ready while the result queue is full
     - The stall holds the pipeline until mode decision takes a result. No
       result is lost or sent twice.
   * - Fill beat while a write queue that it needs is full
     - fill_ready is low, and the beat waits at the port. In release 2.0 the
       beat waits in the port register, and the next one at the port.
   * - core_rst_n falls during a candidate, fill or result transfer
     - The transfer is dropped at both ends.
   * - axi_rst_n falls during an AXI transaction
     - The transaction is dropped without a response.
   * - Counter read while the core updates the counter
     - The read returns the value at the edge at which it was accepted,
       without an event counted at that same edge.
