A tile works in slots of 60 counted cycles. In one slot it runs layer 1 of quad q, layer 2 of quad q-1 and layer 3 of
quad q-2 on its 16 MAC lanes, requantizes the sums of the previous layers, computes the guide path of the batch whose
slices arrived in the previous slot, and fuses and sends the quad of the batch that arrived four slots earlier. A batch
whose slices arrive in slot n therefore runs layer 1 in slot n+1, layer 2 in slot n+2 and layer 3 in slot n+3, and its
quad leaves in slot n+4.

Counting cycles
~~~~~~~~~~~~~~~

The tile captures every input in a register and acts on it one clock later. In the tables below, cycle c is the clock
in which the tile acts on the inputs that stood at the ports in slot cycle c, and a register named in a row loads at the
end of that clock. Weight word c is therefore in the tile's input register in cycle c and in the lane operand registers
from cycle c+1.

A slot starts when the input register holds ``ctl_slot_start`` high with ``ctl_stall`` low. The tile then counts 60
cycles and stops at the end of cycle 59, where it waits for the next ``ctl_slot_start``. A ``ctl_slot_start`` inside a
slot is ignored. A cycle whose ``ctl_stall`` was high at the ports is not counted, and every register of the tile but
the input registers and ``quad_valid`` holds its value in it. Between slots the tile holds its state in the same way, so
the pipelines of an unfinished slot continue where they stopped. ``ctl_batch`` and ``ctl_row_phase`` are taken only in
cycle 0. Parameter words are taken in any cycle in which ``wgt_param`` was high and ``ctl_stall`` low.

MAC lanes
~~~~~~~~~

Lane j takes byte j of the weight word. Lanes g, g+4, g+8 and g+12 form group g and share one activation operand
register. In layers 1 and 2 all groups take the same byte, in layer 3 group g takes input 4g+k in cycle 52+k, which is
how the weight words of layer 3 are ordered. The product of the two operand registers is registered in the next cycle,
and the accumulator adds it in the cycle after that, so the sum of weight word c is complete at the end of cycle c+2.

.. list-table:: MAC pipeline
   :header-rows: 1

   * - cycles
     - weight words
     - operands (R0, R1)
     - accumulators
     - copies
   * - 0 to 35
     - 0 to 35, layer 1
     - R0, byte c mod 6 of window entry floor(c/6) of the window of the previous slot
     - 2 to 37, restart in 2
     -
   * - 36 to 51
     - 36 to 51, layer 2
     - R1, byte k mod 8 of entry 12 + floor(k/8), k = c-36
     - 38 to 53, restart in 38
     - layer 1 sums into the hold bank at the end of cycle 38
   * - 52 to 55
     - 52 to 55, layer 3
     - R0 entry 14 bytes k and 4+k (groups 0, 1), R1 entry 15 bytes k and 4+k (groups 2, 3), k = c-52
     - 54 to 57, restart in 54
     - layer 2 sums into the hold bank at the end of cycle 54
   * - 56 to 59
     - none
     -
     - hold
     - layer 3 sums of lanes 4o to 4o+3 into the layer 3 hold register o at the end of cycle 58

In a restart cycle the accumulator takes the product alone. The hold bank holds 16 x 32 bits and the layer 3 hold
register 4 x 32 bits, so the layer 3 sums never wait for the layer 1 channels still in the requantizer.

Requantizer
~~~~~~~~~~~

The requantizer reads one channel per cycle, with its multiplier m and shift s, and writes the INT8 result through W1
four cycles later (read, product halves, rounded sum, shift and saturation). It is busy in 36 cycles of the slot.

.. list-table:: Requantizer reads and W1 writes
   :header-rows: 1

   * - read cycles
     - channels
     - write cycles
     - destination
   * - 39 to 54
     - layer 1, channels 0 to 15, from the hold bank
     - 43 to 58
     - channel j in entry 12 + floor(j/8), byte j mod 8
   * - 55 to 59
     - layer 2, channels 0 to 4, from the hold bank
     - 59, then 0 to 3 of the next slot
     - channel j in entry 14 + floor(j/8), byte j mod 8
   * - 0 to 10
     - layer 2, channels 5 to 15 of the previous slot's sums
     - 4 to 14
     - as above
   * - 11 to 14
     - layer 3, outputs 0 to 3 of the previous slot's sums, from the layer 3 hold register
     - 15 to 18
     - r[o] in entry floor(o/2), byte 6 + (o mod 2)

Layer 2 of a slot reads channel k of layer 1 in cycle 36+k, and the next quad's channel k is written at the end of cycle
43+k, so entries 12 and 13 hold one quad's activations at a time although both quads pass through them in the same
slot. Layer 3 reads entries 14 and 15 in cycles 52 to 55, after the last write in cycle 14 and before the next in cycle
59.

Register file
~~~~~~~~~~~~~

Entries 0 to 11 hold two windows, one normalized slice per entry in bytes [47:0]. Entry 6b+v holds column v of window
buffer b. The write buffer b starts at 0 after reset and changes at the end of every slot, and layer 1 reads the other
buffer, which the previous slot wrote. Entries 0 and 1 also hold the residual in their spare bytes [63:48]. The other
ten window entries have no storage in [63:48], because nothing is kept there. Entries 12 to 15 hold the activations of
layers 1 and 2.

A read port takes its address in the cycle before the read, decodes it into one-hot selects held in flops (one copy
per 16-bit slice), and gives the data through an AND-OR structure in the read cycle, into the operand register at its
end. A value written at the end of a cycle is read in the next one.

.. list-table:: Register file ports by cycle (tile t, write buffer b)
   :header-rows: 1

   * - cycles
     - W0
     - W1
     - R0
     - R1
     - R2
   * - 0 to 3
     -
     - entry 14, layer 2 channels 1 to 4
     - entry 6(1-b) + floor(c/6)
     -
     -
   * - 4 to 14
     -
     - entries 14 and 15, layer 2 channels 5 to 15
     - entry 6(1-b) + floor(c/6)
     -
     -
   * - 15 to 18
     -
     - entry 0 bytes 6, 7 and entry 1 bytes 6, 7, residual r[0] to r[3]
     - entry 6(1-b) + floor(c/6)
     -
     - 16, 17 entry 0, 18 entry 1
   * - 19 to 23
     -
     -
     - entry 6(1-b) + floor(c/6)
     -
     - 19 entry 1
   * - 24 to 35
     - entry 6b + c-24-2t in cycles 24+2t to 29+2t
     -
     - entry 6(1-b) + floor(c/6)
     -
     -
   * - 36 to 42
     - as above
     -
     -
     - entry 12
     -
   * - 43 to 51
     - as above in cycle 43 (tile 7)
     - entries 12 and 13, layer 1 channels 0 to 8
     -
     - entry 12 up to cycle 43, then entry 13
     -
   * - 52 to 55
     -
     - entry 13, layer 1 channels 9 to 12
     - entry 14
     - entry 15
     -
   * - 56 to 58
     -
     - entry 13, layer 1 channels 13 to 15
     -
     -
     -
   * - 59
     -
     - entry 14, layer 2 channel 0
     -
     -
     -

W0 writes only bytes [47:0] of entries 0 to 11, and W1 only bytes [63:48] of entries 0 and 1 and all bytes of entries 12
to 15. When both write one entry in the same cycle, they write different bytes and both writes take effect. No byte has
two writers, so no storage flop has a write multiplexer, and each write group is loaded through its own clock gate.

Guide path
~~~~~~~~~~

The raw window keeps the 24 sites that some phase or the white levels read, captured from the slices in cycles 24+2t
to 29+2t. They stay until the next batch's slices overwrite them in cycles 24+2t to 29+2t of the next slot, so the
guide path of a batch runs early in the slot after its slices arrived. In cycle 0 of that slot the tile latches the
batch's row parity, and with ``ctl_tile_id[0]`` it gives the phase 2 * row parity + tile parity. The tap and coefficient
selects are decoded from the phase and the position one cycle ahead and held in flops, so the multipliers see
registers only.

.. list-table:: Guide path, slot n+1 of a batch that arrived in slot n
   :header-rows: 1

   * - cycle
     - position p, one per cycle
     - batch values
   * - 19 to 22
     - taps and coefficients of position c-19 into registers
     - 19: peaks of the white pairs
   * - 20 to 23
     - the four products
     - 20: Wbar, and Wpk - knee clamped at zero
   * - 21 to 24
     - O[p] rounded and clipped, and D[p] = O[p] - Wbar
     - 21: Y[0] to Y[3] and alpha into the newest result stage, which moves to the older stage
   * - 22 to 25
     - G[p] into the newest result stage
     -

The results of a batch pass through three stages. The shift at the end of cycle 21 moves the newest stage to the
older and the older to the oldest, after the fusion of the oldest has read it, so a batch's results wait from slot n+1
to slot n+4.

Fusion and quad output
~~~~~~~~~~~~~~~~~~~~~~

The fusion handles one position a cycle from the oldest result stage and the residual.

.. list-table:: Fusion, slot n+4
   :header-rows: 1

   * - cycle
     - step
   * - 16 to 19
     - R2 reads r[c-16] into the residual register
   * - 17 to 20
     - F = G + 4r and O - F of position c-17
   * - 18 to 21
     - alpha * (O - F)
   * - 19 to 22
     - out[c-19] = clip12((256F + alpha * (O - F) + 128) >> 8) shifts into ``quad_data`` [47:0]; in cycle 19 the
       luminance enters ``quad_data`` [95:48]
   * - 22 + t
     - tile t sets ``quad_valid`` if the batch of slot n was marked by ``ctl_batch``

``QUAD_CYCLE`` in ``rms_pkg`` is 24. Tile t raises ``quad_valid`` for exactly one clock, the second clock after the
counted port cycle ``QUAD_CYCLE`` + t - 2 of slot n+4, also if stalls follow that cycle. Without a stall in between
this is slot cycle ``QUAD_CYCLE`` + t (24 + t) of slot n+4 at the ports, so the eight tiles report in eight consecutive
cycles. ``quad_data`` holds the quad from that clock to the end of the tile's cycle 19 of the next slot, and changes in every
slot whether or not a batch was marked.

Parameters
~~~~~~~~~~

A parameter word loads its register group whole through a clock gate. Words 56 to 63 give the multipliers and shifts
of the 36 channels. A tile keeps the guide coefficients of its two phases only, t mod 2 and 2 + t mod 2. It loads word
64 + (t mod 2) as the coefficients of row parity 0 and word 66 + (t mod 2) as those of row parity 1, and from word 68
the gains of the same two phases. Word 69 gives the knee and the slope.
