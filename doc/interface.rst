Interface
=========

Pocono-RMS takes a raw RGBW stream on ``s_axis``, returns RGGB Bayer quads with their luminance on ``m_axis``, and is
configured over the configuration ring. The arithmetic is given in :doc:`arithmetic`, and the internal schedule in
:doc:`plan`.

Ports of rms_top
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - description
   * - ``clk``
     - in
     - 
     - core clock, 941 ps (10 ns in scan shift)
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 
     - ring clock, 20 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low
   * - ``s_axis_tdata[63:0]``
     - in
     - clk
     - four 12-bit pixels, x to x+3 in [11:0], [23:12], [35:24], [47:36]; [63:48] unused
   * - ``s_axis_tvalid``
     - in
     - clk
     - beat valid
   * - ``s_axis_tuser``
     - in
     - clk
     - first beat of a frame
   * - ``s_axis_tlast``
     - in
     - clk
     - last beat of a line
   * - ``s_axis_tready``
     - out
     - clk
     - beat accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata[95:0]``
     - out
     - clk
     - one quad, see the output beat in :doc:`arithmetic`
   * - ``m_axis_tvalid``
     - out
     - clk
     - beat valid
   * - ``m_axis_tuser``
     - out
     - clk
     - first quad of a frame
   * - ``m_axis_tlast``
     - out
     - clk
     - last quad of a quad row
   * - ``m_axis_tready``
     - in
     - clk
     - sink ready
   * - ``ring_in_valid``
     - in
     - ring_clk
     - ring byte valid
   * - ``ring_in_data[7:0]``
     - in
     - ring_clk
     - ring byte
   * - ``ring_out_valid``
     - out
     - ring_clk
     - ring byte valid
   * - ``ring_out_data[7:0]``
     - out
     - ring_clk
     - ring byte
   * - ``scan_en``
     - in
     - 
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 
     - bypasses the reset synchronizers
   * - ``scan_in[8:0]``
     - in
     - 
     - chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
   * - ``scan_out[8:0]``
     - out
     - 
     - chain outputs

Both streams follow AXI4-Stream. A transfer takes place in a cycle where TVALID and TREADY are both high. Once
``m_axis_tvalid`` is high, it stays high and ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` stay unchanged
until the transfer. ``s_axis_tready`` may rise and fall in any cycle.

Input stream
------------

A frame is H lines of W pixels, where W and H are the values of the ``WIDTH`` and ``HEIGHT`` registers sampled at the
accepted start-of-frame beat. W is a multiple of 16 from 64 to 6,144 and H a multiple of 4 from 8 to 8,188. A line is W/4
beats, and ``s_axis_tlast`` marks its last beat. ``s_axis_tuser`` marks the first beat of the frame.

While ``CTRL.enable`` is low, ``s_axis_tready`` is low, and a frame in progress goes on when enable is set again. A new
frame's pixels enter the line store only once the previous frame's last window has been read, so a new frame waits
while the old frame finishes its last two quad rows. Its start-of-frame beat may already be accepted into the four-beat
input buffer, where it waits. This keeps a new width from overwriting rows that the old frame still needs. ``WIDTH``,
``HEIGHT`` and ``CTRL.bank`` travel with each accepted beat, so a frame uses the values that stood when its
start-of-frame beat was accepted.

.. list-table:: Input errors
   :header-rows: 1

   * - case
     - outcome
   * - a beat before the first ``s_axis_tuser`` after a core reset, or after a complete frame
     - accepted and dropped, ``STATUS.sof_missing`` set
   * - ``s_axis_tlast`` before W pixels (short line)
     - the rest of the line is filled with zero pixels, ``STATUS.short_line`` set
   * - no ``s_axis_tlast`` at W pixels (long line)
     - the line ends at W pixels, further beats are dropped up to and including the next ``s_axis_tlast``,
       ``STATUS.long_line`` set
   * - ``s_axis_tuser`` inside a frame
     - the old frame is completed with zero lines, then the beat starts the new frame, ``STATUS.sof_in_frame`` set

A beat with ``s_axis_tuser`` always starts a frame, also while the rest of a long line is being dropped. When that line
is the frame's last, the frame is complete, so neither the dropped beats nor that start of frame set another ``STATUS``
bit. A start of frame inside a line fills the rest of that line with zero pixels and sets only ``STATUS.sof_in_frame``.
Bits [63:48] of every beat are ignored, and so are the unused bits and words of the weight bank.

The output frame always has (W/2) x (H/2) quads, so the Bayer front end keeps line and frame sync in every case.

Output stream
-------------

Quads leave in raster order, left to right along a quad row and quad rows from top to bottom. ``m_axis_tuser`` marks
quad (0, 0) and ``m_axis_tlast`` the last quad of each quad row. A low ``m_axis_tready`` holds the output. When the
output FIFO fills, the engine stalls, and the input then stalls too. No quad is lost or repeated.

Configuration ring
------------------

The ring carries 8-byte packets, one byte per ``ring_clk`` cycle while ``ring_in_valid`` is high. A packet's bytes are
consecutive, and packets may follow each other without a gap.

.. list-table:: Ring packet
   :header-rows: 1

   * - byte
     - content
   * - 0
     - header: [7:4] node identifier, [3:0] operation
   * - 1, 2
     - register address [15:8], [7:0]
   * - 3 to 6
     - data [31:24], [23:16], [15:8], [7:0]
   * - 7
     - status: 0 in a request, the result in a response

.. list-table:: Operations
   :header-rows: 1

   * - code
     - operation
   * - 1
     - write request
   * - 2
     - read request
   * - 9
     - write response
   * - 10
     - read response, with the register's value in bytes 3 to 6

.. list-table:: Response status
   :header-rows: 1

   * - code
     - meaning
   * - 0
     - done
   * - 1
     - not done, because the core was in reset or a core reset interrupted the access
   * - 2
     - refused, because the write targets the weight bank in use
   * - 3
     - unknown address (a read returns 0, a write has no effect)
   * - 4
     - busy, the request was not performed

The node's identifier is 5 (``RING_NODE_ID`` in ``rms_pkg``). The node takes a request whose header names it off the
ring. Every other packet, responses included, is forwarded with a delay of one ``ring_clk`` cycle, or more while the
node sends a response. A response carries the node's identifier, the request's address and a response operation. The
node starts a response only when no packet is passing through it, and packets that arrive during a response are held in
an 8-byte bypass buffer and forwarded after it, so both arrive whole. The node holds one request at a time. A request
that arrives while an earlier one is still in progress is not performed and is answered with status 4 (busy), and the
master sends it again. The busy response is made from the request as it passes, so it can leave ahead of the response
to the earlier request, and you should match each response to its request by its address and operation rather than by
its order. A request that follows the previous response is always taken.

Registers
---------

Registers are 32 bits wide and lie in the core domain. Bits not listed read as 0 and ignore writes. Every register
but ``WIDTH`` and ``HEIGHT`` resets to 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x0000
     - ``ID``
     - R
     - [31:8] 0x524D53, [7:0] revision (see Identification)
   * - 0x0004
     - ``CTRL``
     - RW
     - [0] enable, [1] bank select for the next frame, [2] parity inject (cleared by hardware after one line store write)
   * - 0x0008
     - ``WIDTH``
     - RW
     - [12:0] frame width in pixels, reset 1920. Bits [3:0] are ignored, and the width is limited to 64..6,144.
       A read returns the 13 bits as written.
   * - 0x000C
     - ``HEIGHT``
     - RW
     - [12:0] frame height in lines, reset 1080. Bits [1:0] are ignored, and the height is at least 8. A read
       returns the 13 bits as written.
   * - 0x0010
     - ``STATUS``
     - R, W1C
     - sticky: [0] parity error, [1] short line, [2] long line, [3] sof_in_frame, [4] weight write refused,
       [5] sof_missing, [6] frame done (release 1.3 on, reads 0 in release 1.2). Read only: [8] bank in use, the
       bank of the frame that the engine runs or ran last, 0 after a core reset, [9] frame in progress, until the
       engine has computed the frame's last quads, which can still wait at the output
   * - 0x0014
     - ``PARITY_COUNT``
     - R
     - [15:0] parity errors, saturating, cleared when ``STATUS[0]`` is cleared
   * - 0x0018
     - ``WADDR``
     - RW
     - [7:0] weight store word, [7] selects the bank
   * - 0x0020 to 0x002C
     - ``WDATA0`` to ``WDATA3``
     - RW
     - the weight word, ``WDATA0`` holding bits [31:0]
   * - 0x0030
     - ``WCMD``
     - W
     - 1 writes ``WDATA`` to word ``WADDR`` and then increments ``WADDR``, 2 reads word ``WADDR`` into ``WDATA``

A write to the weight bank in use while ``CTRL.enable`` is high is refused (status 2, ``STATUS[4]`` set). The bank in
use changes only between frames.

Identification
~~~~~~~~~~~~~~

``ID`` reads 0x524D53 in bits [31:8] and the revision in bits [7:0]. From release 1.4 on, the revision holds the
release number in two digits, [7:4] the major and [3:0] the minor one, and each of its eight bits is driven by a tie
cell of its own, so that a release made in the metal layers alone can carry its own value. Releases 1.0 to 1.3 all
read 0x01, so software cannot tell them apart by ``ID``. Release 2.0 is release 1.4's function in a smaller outline
for a new floorplan, and its ``ID`` is the only register that tells the two apart. Release 2.1 differs from release
2.0 in two outcomes of the register path. A ``CTRL`` write in the cycle of ``parity_inject_done`` arms a new parity
inject, and a response that the ring side takes within its lag behind a core reset keeps the status and value that
the core computed (:doc:`config_path`, Where packets meet).

.. list-table::
   :header-rows: 1

   * - release
     - ``ID``
   * - 1.0, 1.1, 1.2, 1.3
     - 0x524D5301
   * - 1.4
     - 0x524D5314
   * - 2.0
     - 0x524D5320
   * - 2.1
     - 0x524D5321

Frame done
~~~~~~~~~~

From release 1.3 on, ``STATUS[6]`` tells you that a frame has left the block. Poll it rather than ``STATUS[9]``: with
back-to-back frames, frame in progress can stay high from one frame into the next, or fall and rise again between two
of your reads, so you can miss the end of a frame. In release 1.2 bit 6 always reads 0, and writing it has no effect.

The bit is set in the cycle after the last quad of a frame is transferred on ``m_axis``, that is in the cycle after
the one in which ``m_axis_tvalid``, ``m_axis_tready`` and ``m_axis_tlast`` are high for the last quad of the last quad
row. It stays set until you write 1 to it, and a core reset clears it. Writing 0 to bit 6, or 1 to the other sticky
bits, leaves it as it is. A ring read takes the register's value in the ``clk`` cycle in which the request reaches the
core domain.

.. list-table:: Frame done where events meet
   :header-rows: 1

   * - case
     - outcome
   * - a frame's last transfer and a write of 1 to bit 6 fall in the same cycle
     - the bit is set after that cycle, since the set wins over the clear, and no frame end is lost
   * - a ring read takes its value in the cycle of a frame's last transfer
     - the read returns the bit as it was before, and a read from the next cycle on returns 1
   * - the last quad of a frame waits under backpressure (``m_axis_tready`` low)
     - the bit stays as it is until the quad is transferred
   * - ``s_axis_tuser`` starts a new frame inside a frame
     - the old frame is completed with zero lines, as the input stream section says, and sets the bit when its last
       quad is transferred. The new frame sets it again at its own end
   * - a core reset starts in mid-frame
     - the bit is cleared, and the frame that the reset cuts short never sets it, even if its last quad was already
       waiting at the output. The first frame after the reset sets it at its end
   * - a ring reset alone
     - the bit is kept, since the register lies in the core domain

To count frames, read ``STATUS`` and, when bit 6 is 1, write ``0x40`` to it. A frame end that falls between that read
taking its value and the write taking effect is lost, so the time from a frame's end to your clearing write must stay
below the output time of the shortest frame you send, about 1 us for a 64 x 8 frame at the sustained rate. A read and a
write take two packets each, 16 ``ring_clk`` cycles (320 ns), and the crossing into the core.

``CTRL[2]`` flips the parity bit of pixel 0 in the next word that the input unpacker writes into the line store. A word
with a parity error counts once in ``PARITY_COUNT`` each time the window assembler reads it, whether from a macro or
live from the staging buffer. A word of rows 0, 1, H-2 or H-1 is read twice in a frame, a word of rows 2, 3, H-4 or
H-3 four times, because the first and the last quad row repeat those rows, and a word of any other row three times.

Weight bank layout
------------------

Each bank holds 128 words of 16 bytes. Byte b of a word is bits [8b+7:8b]. Weights are signed and parameters unsigned.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0 to 35
     - layer 1, word k byte j is ``w1[j][k]``
   * - 36 to 51
     - layer 2, word 36+k byte j is ``w2[j][k]``
   * - 52 to 55
     - layer 3, word 52+k byte 4o+q is ``w3[o][4q+k]``
   * - 56, 57
     - ``m1[0..15]``, two bytes each, little endian (word 56 holds channels 0 to 7)
   * - 58, 59
     - ``m2[0..15]``
   * - 60
     - ``m3[0..3]`` in bytes 0 to 7
   * - 61
     - ``s1[0..15]``, one byte each, bits [4:0]
   * - 62
     - ``s2[0..15]``
   * - 63
     - ``s3[0..3]`` in bytes 0 to 3
   * - 64 to 67
     - word 64+phi byte 4p+k is ``a[phi][p][k]``
   * - 68
     - byte 4*phi+p is ``g[phi][p]``
   * - 69
     - bytes 0 and 1 the knee (bits [11:0], little endian), byte 2 the slope
   * - 70 to 127
     - unused

Parameter words 56 to 69 are loaded into the tiles at the start of each frame, from the bank that the frame uses.

Resets
------

``rst_n`` and ``ring_rst_n`` are synchronized in their own domains by two flops and applied synchronously.
``test_mode`` bypasses both synchronizers.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - while asserted and after
   * - ``rst_n``
     - 4 ``ring_clk`` cycles and 85 ``clk`` cycles (80 ns), with both clocks running
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low, the registers return to their reset values, the line store,
       the weight store and the tiles' data are kept but not used. Ring requests to the node are answered with status 1,
       and other ring traffic passes unchanged.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and 85 ``clk`` cycles (80 ns), with both clocks running
     - ``ring_out_valid`` is low and ring input is ignored. A packet that is passing through the node when the reset
       reaches it is cut short, and so is a response being sent. A packet that is still arriving when the node leaves
       reset is dropped whole, and the node takes packets again from the first idle ring cycle. A request in flight may or may not have taken effect
       in the core, and it gets no response. The core keeps streaming.

Each reset passes a two-flop synchronizer, so a domain leaves reset at the second rising edge of its clock after the
pin rises. The ring node takes a packet whose first byte stands at ``ring_in`` in the cycle that follows, and the core
can accept a beat from the next ``clk`` cycle on, subject to ``CTRL.enable``, which reset clears.

The ring side learns that the core has left reset through a two-flop synchronizer of ``rst_n`` on ``ring_clk``, so
ring requests are judged in ring cycles. Count the rising edges of ``ring_clk`` after ``rst_n`` rises. A request
whose last byte is sampled at ``ring_in`` on the third of these edges or later is taken by the core. One whose last
byte is sampled on the first edge or earlier is answered with status 1. At the second edge the outcome depends on
where ``rst_n`` rose within the ring cycle, so either can happen. The core domain has left reset long before, since it
needs two ``clk`` cycles. The bench run ``core_reset`` sends a read of ``STATUS`` at every gap from ten ring cycles
before the end of a core reset of minimum length, checks that the earliest is answered with status 1 and that one is
taken within 24 ring cycles, and prints the first that is taken. A
response with status 1 means that the access may or may not have taken effect (a weight-store write interrupted by a
core reset may already be written), so you should repeat it.

Tile interface
--------------

The tile ``rms_tile`` is hardened once and placed eight times as ``u_tile0`` to ``u_tile7``. Tile t computes quad t of
each batch. Every input is driven by a register in the top and captured by a register in the tile.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``, ``rst_n``
     - in
     - core clock and the synchronized core reset, applied synchronously
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - scan chains 0 to 7 of the tile
   * - ``ctl_tile_id[2:0]``
     - in
     - the tile's index t, tied in the top
   * - ``ctl_stall``
     - in
     - the cycle does not count, see below
   * - ``ctl_slot_start``
     - in
     - slot cycle 0
   * - ``ctl_batch``
     - in
     - with ``ctl_slot_start``: this slot broadcasts a batch's slices
   * - ``ctl_row_phase``
     - in
     - with ``ctl_slot_start``: the quad row parity (y0/2) mod 2 of that batch
   * - ``win_valid``, ``win_index[4:0]``, ``win_data[71:0]``
     - in
     - column slice ``win_index`` (0 to 19) of the batch, pixel row u in bits [12u+11:12u]
   * - ``wgt_param``, ``wgt_index[3:0]``, ``wgt_data[127:0]``
     - in
     - the weight word of the slot cycle, or parameter word 56+``wgt_index`` while ``wgt_param`` is high
   * - ``quad_valid``, ``quad_data[95:0]``
     - out
     - one output quad, one cycle per batch

A cycle in which ``ctl_stall`` is high at the tile's ports does not count. The tile ignores every other input in it,
and its slot cycle does not advance. The top freezes its broadcast in exactly those cycles, so the sequence of counted
cycles is the same as in a run without a stall.

A slot is 60 counted cycles, numbered from 0 at ``ctl_slot_start``. Between slots (between frames) the tile holds its
state. In slot cycle c from 0 to 55 ``wgt_data`` carries weight word c of the bank in use. Slice i of a batch arrives in
slot cycle 24+i, and tile t keeps slices 2t to 2t+5 as its window columns 0 to 5. A batch whose slices arrive in slot n
runs layer 1 in slot n+1, layer 2 in slot n+2 and layer 3 in slot n+3, and its quad leaves tile t in slot cycle
``QUAD_CYCLE`` + t of slot n+4 (see :doc:`plan`). Only batches marked by ``ctl_batch`` raise ``quad_valid``. Parameter
words arrive between frames, with ``wgt_param`` high, outside any slot.
