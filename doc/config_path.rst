Configuration path
------------------

The configuration path joins the ring to the core registers. The ring node (``rms_ring_node``) runs on ``ring_clk``. It
receives and forwards packets and sends responses. The crossing (``rms_ring_crossing``) carries one register access at
a time into the core by a four-phase handshake, and the register block (``rms_regs``) performs it on ``clk``. The three
sit in ``rms_config``.

Packets at the node
~~~~~~~~~~~~~~~~~~~

The node counts packet bytes from the first valid byte after its reset and classifies each packet by its header.

.. list-table::
   :header-rows: 1

   * - header
     - access in progress
     - the node
   * - node 5, operation 1 or 2
     - no
     - takes the request off the ring, and nothing leaves in its place
   * - node 5, operation 1 or 2
     - yes
     - turns the request into its busy response as it passes (operation plus 8, data kept for a write and 0 for a
       read, status 4)
   * - anything else
     - either
     - forwards the packet unchanged

An access is in progress from the header of its request until the last byte of its response has left the node. A
request whose header arrives in the cycle in which that byte is on ``ring_out_data``, or later, is taken. A busy
response occupies the slot of the request that caused it, so it needs neither an idle slot nor the bypass buffer of its
own, and it can overtake the response of the access in progress.

A forwarded byte on ``ring_in_data`` in cycle n leaves on ``ring_out_data`` in cycle n+1 while the bypass buffer is
empty. Otherwise it enters the buffer and leaves behind the bytes ahead of it. The response of an access starts in the
first cycle in which it is ready and no forwarded packet is partly through the node, that is at a packet boundary or
while the input is idle or carries a request that the node takes. The packet that arrives meanwhile goes into the
buffer. The buffer is always empty when a response is ready, because the request's own eight bytes drained it, so eight
bytes are enough. Once a response has gone, the buffer drains by one byte in each cycle without a forwarded byte at the
input.

.. list-table:: Response values
   :header-rows: 1

   * - operation
     - status
     - data bytes 3 to 6
   * - write response (9)
     - any
     - the data of the request
   * - read response (10)
     - 0
     - the register value
   * - read response (10)
     - 1, 3 or 4
     - 0

Where packets meet
~~~~~~~~~~~~~~~~~~

The tables give ring cycles as ``ring_in`` and ``ring_out`` show them, with the request's header in cycle 0. They
assume a register access and a core clock of 941 ps. The core side then raises its acknowledge within six core cycles of
the request, and the ring side sees it two ``ring_clk`` edges later. A weight store access adds its wait for a free weight
store cycle.

.. list-table:: A read on an idle ring
   :header-rows: 1

   * - cycle
     - ``ring_in``
     - ``ring_out``
     - node
   * - 0 to 7
     - request
     - idle
     - takes the request
   * - 8
     - idle
     - idle
     - hands the access to the crossing
   * - 9
     - idle
     - idle
     - request high at the crossing
   * - 11
     - idle
     - idle
     - acknowledge seen in ``ring_clk``, result held, request low
   * - 12
     - idle
     - idle
     - response ready
   * - 13 to 20
     - idle
     - response
     - sends the response

.. list-table:: A read against a train of packets
   :header-rows: 1

   * - cycle
     - ``ring_in``
     - ``ring_out``
     - node
   * - 0 to 7
     - request
     - idle
     - takes the request
   * - 8 to 15
     - packet A
     - A from cycle 9 to 16
     - forwards A
   * - 12
     - A, byte 4
     - A, byte 3
     - response ready, waits for A to pass
   * - 16 to 23
     - packet B
     - response from cycle 17 to 24
     - sends the response, B fills the buffer
   * - 24 on
     - packet C and on
     - B from cycle 25 to 32, then C
     - forwards from the buffer, 9 cycles behind, until the input pauses

.. list-table:: Requests back to back
   :header-rows: 1

   * - cycle
     - ``ring_in``
     - ``ring_out``
     - node
   * - 0 to 7
     - request A
     - idle
     - takes A
   * - 8 to 15
     - request B
     - busy response for B from cycle 9 to 16
     - A in progress
   * - 12
     - B, byte 4
     - busy response, byte 3
     - A ready, waits for B to pass
   * - 16 to 23
     - request C
     - response for A from cycle 17 to 24
     - C becomes its busy response in the buffer
   * - 24 to 31
     - request D
     - busy response for C from cycle 25 to 32
     - takes D, because the last byte of A's response leaves in cycle 24
   * - 37 to 44
     - idle
     - response for D
     - 

.. list-table:: A core reset and a request
   :header-rows: 1

   * - case
     - cycle
     - node
   * - the core reset copy is set when the request's last byte arrives (cycle 7)
     - 8
     - ends the access at once with status 1, response in cycles 10 to 17
   * - the core reset copy sets while the request is high (raised in cycle 9, copy set in cycle 11)
     - 11
     - lowers the request and ends the access with status 1, response in cycles 13 to 20
   * - the copy sets after the acknowledge was seen
     - 
     - the response keeps the status and read value that the core computed

The ring side's copy of the core reset lags the core's synchronized reset by two to three ``ring_clk`` cycles. A core
reset leaves the held result unchanged, so an access that the core acknowledged before the reset and the ring side
sees within that lag is answered with the status and read value that the core computed. A write answered in this way
was performed, and the reset then returned the register to its reset value. A weight store write that a core reset
interrupts may already have been written although its response has status 1, so write the word again.

Crossing handshake
~~~~~~~~~~~~~~~~~~

Every control signal between the domains passes a two-flop synchronizer (``rms_sync``). The request goes into ``clk``,
and the acknowledge and the core's reset state go into ``ring_clk``. The access fields (write, address, data) and the
result (status, read data) are held data. Each is captured only under the synchronized request or acknowledge, and it
is stable for at least one ``ring_clk`` cycle before that. The result has no reset, so that a core reset cannot change
it while the ring side, which sees the reset two to three cycles late, can still take it.

.. list-table::
   :header-rows: 1

   * - phase
     - ring side (``ring_clk``)
     - core side (``clk``)
   * - 1
     - raises the request when it holds an access, its synchronized acknowledge is low and its reset copy is clear
     - 
   * - 2
     - 
     - takes the request when it sees it high, is idle, and has seen it low since its reset or its last access, and
       captures the fields
   * - 3
     - 
     - performs the access, holds the result and raises the acknowledge, unless the request fell meanwhile
   * - 4
     - captures the result on the synchronized acknowledge and lowers the request
     - 
   * - 5
     - 
     - lowers the acknowledge when it sees the request low

Only a ring reset lowers the request before the acknowledge. The core side then finishes the access it has taken
without acknowledging it. It takes the next request, which the node can raise no sooner than eight ring cycles after the
reset, only once that access is finished.

The rule of phase 2 keeps a request that a core reset left standing from being performed late. It relies on the ring
side seeing the core reset and lowering the request, which the minimum reset length ensures. A core reset shorter than
that may leave the access unanswered until the next ring reset.

Resets
~~~~~~

The two resets of ``rms_config`` arrive already synchronized in their own domains.

.. list-table::
   :header-rows: 1

   * - reset
     - ring side
     - core side
   * - ``rst_n`` alone
     - The node keeps forwarding all traffic. Two to three cycles after the core reset asserts, the reset copy is set.
       The access in progress ends with status 1, and every access that reaches the crossing while the copy is set
       ends at once with status 1.
     - The registers, the handshake and ``ws_request`` return to reset, and the held result keeps its value. The
       core side takes no request until it has seen the request low.
   * - ``ring_rst_n`` alone
     - ``ring_out_valid`` is low from the first edge that sees the reset. Input is ignored, the bypass buffer and the
       access in progress are dropped without a response, and the request falls.
     - The registers keep their values. An access that the core side has taken is performed but not acknowledged.
   * - both
     - as for ``ring_rst_n``
     - as for ``rst_n``

The node takes a packet whose header arrives in the first cycle in which its synchronized ``ring_rst_n`` is high, if
``ring_in_valid`` was low in the cycle before, and otherwise from the first idle cycle. The first access after a core
reset is performed normally once the reset copy has cleared, two to three ring cycles after the core leaves reset,
which is before the last byte of a request sent in the first ring cycle after the release.

Register accesses
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - access
     - outcome
   * - read or write of an address outside the register table, including one not a multiple of 4
     - status 3, nothing changes, a read returns 0
   * - write to ``ID`` or ``PARITY_COUNT``, read of ``WCMD``
     - status 0, nothing changes, the read returns 0
   * - ``WCMD`` write of a value other than 1 or 2
     - status 0, nothing changes
   * - ``WCMD`` = 1 with ``CTRL.enable`` high and ``WADDR[7]`` equal to the bank in use
     - status 2, ``STATUS[4]`` set, the word and ``WADDR`` unchanged
   * - ``WCMD`` = 1 otherwise
     - status 0 after the word is written, ``WADDR`` then steps by 1 over all eight bits (0x7F to 0x80, 0xFF to 0x00)
   * - ``WCMD`` = 2
     - status 0 after the word is in ``WDATA0`` to ``WDATA3``, ``WADDR`` unchanged, allowed in either bank
   * - an event in the cycle in which a ``STATUS`` write clears its bit
     - the bit stays set, and a parity error then leaves ``PARITY_COUNT`` at 1
   * - ``parity_inject_done`` in the cycle of a ``CTRL`` write
     - ``CTRL[2]`` takes the written value, and a 1 written is a new request, which flips the first word that the
       input unpacker forms after that cycle

The refusal is decided when the core performs the ``WCMD`` write. The engine reads the weight store in slot cycles 0 to
55, and the bank in use changes only between frames, when the weight store is free and a waiting write is served at
once.
