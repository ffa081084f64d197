Harbinger-OAU interface
=======================

This is what is seen at the block's ports and registers. Behaviour inside
the block is in the Harbinger-OAU specification, which also gives the error
kinds and the order of the checks.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 10 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1
     - own clock
     - active-low synchronous resets
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - chains 0 to 6 ``core_clk``, 7 ``ring_clk``
     - scan chain ends
   * - ``ab_valid``, ``ab_ready``
     - in, out
     - 1
     - ``core_clk``
     - beat bus handshake
   * - ``ab_data``
     - in
     - 256
     - ``core_clk``
     - eight records, record ``i`` at bits ``[32i+31:32i]``
   * - ``ab_wave_seq``
     - in
     - 8
     - ``core_clk``
     - wave number
   * - ``ab_draw_seq``, ``ab_prim_seq``
     - in
     - 16
     - ``core_clk``
     - draw and primitive numbers
   * - ``ab_buffer``
     - in
     - 5
     - ``core_clk``
     - target append buffer
   * - ``ab_count``
     - in
     - 7
     - ``core_clk``
     - the wave's record count, 0 to 64
   * - ``ab_beat``
     - in
     - 3
     - ``core_clk``
     - beat index within the wave
   * - ``ab_retire_seq``
     - out
     - 8
     - ``core_clk``
     - oldest wave not yet retired
   * - ``ab_retire_seq_valid``
     - out
     - 1
     - ``core_clk``
     - the credit is valid
   * - ``l2_valid``, ``l2_ready``
     - out, in
     - 1
     - ``core_clk``
     - L2 write handshake
   * - ``l2_addr``
     - out
     - 48
     - ``core_clk``
     - byte address of a 64-byte line, bits [5:0] zero
   * - ``l2_data``
     - out
     - 512
     - ``core_clk``
     - word ``w`` of the line at bits ``[32w+31:32w]``
   * - ``l2_byte_en``
     - out
     - 64
     - ``core_clk``
     - byte ``n`` of the line is written when bit ``n`` is set
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_flit``
     - in, out, in
     - 1, 1, 64
     - ``ring_clk``
     - ring input link
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_flit``
     - out, in, out
     - 1, 1, 64
     - ``ring_clk``
     - ring output link
   * - ``ring_node_id``
     - in
     - 6
     - static
     - this node's number on the ring, tied at the chip

Every handshake is valid/ready: a transfer happens at a rising clock edge
where both are high, and the sender holds valid and its data until then. No
port takes or offers a transfer in a cycle in which its domain's reset is
asserted.

Beat bus and credit
-------------------

The shader engine launches wave ``n`` only while ``ab_retire_seq_valid`` is
high and ``(n - ab_retire_seq) mod 256 < 64``. A wave of ``count`` records
sends ``max(1, ceil(count / 8))`` beats back to back with indices 0 upwards,
each carrying the wave's full tag. Beat ``k`` holds records ``8k`` to
``8k + 7``; records past the count are ignored. Waves may finish in any
order within the window.

``ab_retire_seq_valid`` is high while START_SEQ has been written since the
core reset and the enable is 1. ``ab_retire_seq`` only moves forward, by one
wave at a time.

The shader engine must never deliver a beat of a wave more than 192 waves
after that wave retired. The 8-bit wave number then falls inside the window
again, and the beat would be taken as one of the newer wave in its slot.

L2 writes
---------

Each write carries one line and the byte enables of the records it holds.
Every record kept by the allocator is written exactly once, at byte address
``base + 4 * (counter + offset)``. Writes leave in allocation order, so the
records of an older wave are never written after those of a younger one. A
line can be written twice with disjoint byte enables, when it is flushed
before the next wave's records arrive. Records dropped at the buffer's size
are never written.

Registers
---------

Registers are 32 bits wide and addressed by a 12-bit word address over the
ring. Bits that the table does not name, and buffer bits at or above
``NUM_BUFFERS``, read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - ``0x000``
     - ID
     - RO
     - ``0x4F41_5501``
   * - ``0x001``
     - CONTROL
     - RW
     - bit 0: ingress enable
   * - ``0x002``
     - START_SEQ
     - RW
     - a write while the enable is 0 and STATUS reads idle sets the retire
       and allocation pointers to bits [7:0] and marks the start as written.
       It is ignored otherwise. Reads give ``ab_retire_seq``
   * - ``0x003``
     - COMMAND
     - WO
     - bit 0: close, [15:8] the wave to close. The close acts only while
       the enable is 1 and ``ab_retire_seq`` equals [15:8], and otherwise
       does nothing and raises no error. Reads 0
   * - ``0x004``
     - STATUS
     - RO
     - [7:0] retire pointer, [15:8] allocation pointer, [16] enable,
       [17] start written, [18] idle (no slot holds a wave, no beat is in
       ingress or the store's write buffer, no read or close is pending, and
       the aligner, the L2 output register and its skid register are empty;
       a dropped beat keeps it low for a few cycles), [19]
       ``ab_retire_seq_valid``
   * - ``0x005``
     - ERROR_FLAGS
     - RW1C
     - bit ``n`` is set by any error of kind ``n`` (1 to 8)
   * - ``0x006``
     - FIRST_ERROR
     - RW
     - [31] valid, [11:8] kind, [7:0] wave number. Captures the first error
       while not valid; any write clears it. Errors are ranked by the cycle
       in which they are raised; an allocator error is raised when its wave
       is allocated, a few cycles after its header. In one cycle an ingress
       error wins over an allocator error, which wins over CLOSED
   * - ``0x007``
     - OVERFLOW
     - RW1C
     - bit ``b``: buffer ``b`` dropped records at its size
   * - ``0x008``
     - BUFFER_ENABLE
     - RW
     - bit ``b`` enables buffer ``b``
   * - ``0x009``
     - CLOSE_INFO
     - RO
     - [31] valid, [30] header had arrived, [23:16] received mask,
       [14:8] count, [4:0] buffer; count and buffer 0 without a header
   * - ``0x00A``
     - CLOSE_ADDR_LO
     - RO
     - byte address [31:0] of the closed wave (0 without a header; free
       for a wave with a BUFFER error)
   * - ``0x00B``
     - CLOSE_ADDR_HI
     - RO
     - [15:0] byte address [47:32], [31:24] the closed wave's number
   * - ``0x010`` to ``0x015``
     - EVENT_*
     - RW
     - wrapping event counters: beats accepted (passed every check, COUNT
       headers included), beats dropped (failed a check), ingress stall
       cycles (``ab_valid`` high, ``ab_ready`` low), waves retired, L2
       writes, L2 stall cycles (``l2_valid`` high, ``l2_ready`` low). A write
       sets the value
   * - ``0x100 + 4b``
     - BASE_LO
     - RW
     - buffer ``b`` byte base [31:0]; bits [1:0] read 0
   * - ``0x101 + 4b``
     - BASE_HI
     - RW
     - [15:0] buffer ``b`` byte base [47:32]
   * - ``0x102 + 4b``
     - SIZE
     - RW
     - buffer ``b`` size in records
   * - ``0x103 + 4b``
     - COUNTER
     - RW
     - buffer ``b`` counter in records, the next record's offset

An access to a buffer ``b`` at or above ``NUM_BUFFERS``, or to any other
address, is answered with error status. Reads then return 0 and writes
change nothing.

Register ring
-------------

The node sits on a daisy-chained ring of valid/ready links clocked by
``ring_clk``. A flit is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:58]
     - destination node
   * - [57:52]
     - source node
   * - [51:50]
     - kind: 0 read request, 1 write request, 2 response, 3 error response
   * - [49:44]
     - zero
   * - [43:32]
     - register address
   * - [31:0]
     - write data, or read data in a response (0 in a write response)

A flit whose destination is not ``ring_node_id`` is forwarded unchanged and
in order, and
so is any response flit, because the node issues no requests. A request for
this node is held, crossed to the core, and answered with one response flit
to the request's source, from ``ring_node_id``, with the address copied. The
node serves one request at a time, and a second request for it waits at
``ring_in`` until the first is answered, which also holds the flits behind
it.


Requests that meet
------------------

These are the cases where two requests reach one address or resource, with
the outcome, or with the statement that the order is free.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two writes to one line
     - Only when the first was flushed early. Their byte enables are
       disjoint and the first is issued first; the L2 fabric may merge them
       in any order.
   * - A ring write to a counter while the allocator updates it
     - The write takes the register in its cycle and the allocator's loop
       waits that cycle. The counter ends as if the write came between two
       groups of waves: groups allocated before it are overwritten, groups
       after it add to the written value. Which groups fall before the
       write is free, since software cannot see the allocator's position.
   * - A base or size change with waves in flight
     - A wave uses the size at its clipping stage and the base at its
       address stage, each a few cycles after its counter update. Waves in
       flight may therefore see either value. Software changes a buffer's
       base or size only while no wave for it is in flight (for example with
       the buffer disabled and STATUS idle).
   * - A counter read during traffic
     - Returns the counter at the cycle of the read: every group that
       passed the counter loop before it is included, with clipping not yet
       applied to later waves.
   * - Overlapping buffers
     - Buffers are independent. If their ranges overlap, records are written
       at their own addresses in allocation order, and a later write
       replaces an earlier one's bytes. Lines are merged only by address
       continuity, so one write may hold records of two buffers.
   * - A beat of a wave against its slot's previous wave
     - A slot is freed only after its previous wave's last row read is
       issued, and a beat of the previous wave that arrives after that is
       outside the window and dropped as WINDOW, within the age limit of
       section Beat bus and credit. Writes of the previous wave still
       buffered at the release are dropped. A new wave's beat can therefore
       never meet the old wave's rows.
   * - Two beats with the same wave number and beat index
     - The second is dropped as REPEAT; the first stays.
   * - A close command against a beat of the oldest wave in the same cycle
     - The beat wins. The close waits until the beat is checked, and until
       the wave is allocated if the beat was its header, and then acts on
       the wave as it stands. A beat that arrives after the close is dropped
       as CLOSED, or as WINDOW once the wave is released.
   * - A close command against the completion of the wave it names
     - If the wave completes, or retires, before the command reaches
       retire, the command does nothing.
