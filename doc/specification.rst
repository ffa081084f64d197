Harbinger-OAU specification
===========================

Harbinger-OAU is the ordered append and export unit of a shader engine. Shader
waves finish out of order and send their append records over a 256-bit beat
bus. The unit parks each wave in a reorder store, gives it a final address
from a per-buffer counter in wave order, and streams the records through an
aligner into 512-bit line writes to the L2 fabric. Software sets up the
append buffers through a node on the register ring. The chip carries eight
copies, one per shader engine.

The block is one level, ``harbinger_oau``, with about 50,000 cells and eight
``fakeram_256x64`` SRAM macros, closed on ASAP7 at 800 MHz with the metal
stack cut at M7. This document is the plan: it fixes behaviour, structure,
floorplan and clocking. What is seen at the ports and registers, with the
outcome wherever requests meet on one address or resource, is in the
Harbinger-OAU interface description.

Terms
-----

A *record* is one 32-bit word. A *wave* sends 0 to 64 records in 1 to 8
*beats* of eight words. A *line* is 16 words (64 bytes) of L2. A *word
address* is a byte address divided by four (46 bits). Wave, draw and
primitive numbers are sequence numbers that wrap (8, 16 and 16 bits), and
"older" always means earlier in wave order.

Normal operation
----------------

Software writes each buffer's base, size and counter, enables the buffers it
uses, writes the starting wave number and enables ingress. From then on the
shader engine launches wave ``n`` while ``ab_retire_seq_valid`` is high and
``(n - ab_retire_seq) mod 256 < 64``.

A wave of ``count`` records sends ``max(1, ceil(count / 8))`` beats back to
back, beat index on ``ab_beat``, and every beat carries the wave's full tag.
Ingress checks each beat alone and writes it into the store. When a wave's
first beat (its *header*) arrives, the allocator can give it an address:
it walks waves in wave order, so the oldest waves are allocated first,
whatever order they finished in. Retire then streams the oldest wave out of
the store, beat by beat, into the aligner, which rotates each beat's words
to their lanes and packs them into lines. A slot is released, and
``ab_retire_seq`` moves past its wave, once the wave is complete and its last
row read has been issued.

For example, take buffer 3 with base ``0x1000_0000``, size 4096 and counter
100, and three waves of one draw: wave 7 with 20 records, wave 8 with 0 and
wave 9 with 64. Wave 9 finishes first, then 7, then 8. Wave 7 gets records
100 to 119 (byte address ``0x1000_0190``), wave 8 none, wave 9 records 120
to 183, and the counter ends at 184. The L2 sees lines ``0x1000_0180``
(words 4 to 15), ``0x1000_01C0`` (words 0 to 15, wave 7's last eight words and
wave 9's first eight), and so on, because consecutive waves of one buffer
share lines.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Ingress
     - ``oau_ingress``
     - input register, window and tag checks, slot and row, header
       store, store write requests, errors
   * - Descriptors
     - ``oau_descriptors``
     - 64 wave descriptors in flops, beat masks, completion
   * - Store
     - ``oau_store``, ``oau_sram_256x64``
     - two banks of four SRAMs, bank choice, write buffer, read port
   * - Retire
     - ``oau_retire``
     - retire pointer, beat reads, slot release, close command
   * - Allocator
     - ``oau_allocator``
     - groups in wave order, counter loop, clipping, addresses, allocation
       table
   * - Aligner
     - ``oau_aligner``
     - staging, rotation, line packing, byte enables, L2 port
   * - Buffer registers
     - ``oau_buffer_regs``
     - base, size, counter and enable of each buffer
   * - Control
     - ``oau_control``
     - core side of the ring crossing, register decode, status, errors,
       event counters
   * - Ring node
     - ``oau_ring_node``
     - ``ring_clk`` domain: flit decode, forwarding, requests to the core,
       responses
   * - Wrappers
     - ``oau_clock_gate``, ``oau_sync``
     - ICG cell with test enable, two-flop synchronizer

``NUM_BUFFERS`` sets the number of append buffers (legal 8 to 32). It
changes area, not throughput. The block is built with 8, the legal value
nearest the cell estimate: the first synthesis at 16 buffers gave 96,670
cells against an estimate of about 50,000, and 8 buffers gave 93,767. The
estimate is missed mainly by the descriptors' lookup muxes and the
allocation table, which are function that the plan fixes.

Ingress
-------

A beat is taken at a rising edge of ``core_clk`` where ``ab_valid`` and
``ab_ready`` are both high. ``ab_ready`` comes straight from a flop, because
its output budget leaves little time. The store takes every checked beat
in the next cycle (see Store), so ingress never holds a beat and
``ab_ready`` depends only on the enable. It is low while ingress is
disabled or the starting wave number has not been written since the core
reset, and in every cycle in which ``core_rst_n`` is low.

The wave's slot is ``s = ab_wave_seq[5:0]``. Its expected beat count is
``E = max(1, ceil(count / 8))`` for a count of 64 or less, and 1 for a
larger count. Each beat is checked in this order, and the first check that
fails names the error and drops the beat, so nothing of it is written:

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Condition
   * - 1
     - WINDOW
     - ``(ab_wave_seq - ab_retire_seq) mod 256 >= 64``
   * - 8
     - CLOSED
     - the slot holds a wave that has been closed
   * - 4
     - TAG
     - the slot holds a header whose draw, primitive, buffer or count differ
   * - 2
     - BEAT_RANGE
     - ``ab_beat >= E``
   * - 3
     - REPEAT
     - the beat index was already received for this wave

The first beat that reaches a free slot is the wave's header, whatever its
index, and stores the tags. A header with a count above 64 raises kind 5
(COUNT) and the wave is kept as a wave of count 0, so its number still
retires. Kinds 6 (BUFFER) and 7 (ORDER) come from the allocator, and the
close command raises kind 8 (CLOSED) as well.

Descriptors
-----------

Each of the 64 slots holds: a valid bit, the draw, primitive, buffer and
count of its header, a count-too-large bit, the received mask and the stored
mask (eight bits each, one per beat), four bank bits (one per pair of beats)
and a closed bit. The received mask is set when ingress accepts a beat, the
stored mask when the SRAM write of the beat is issued. A wave is *complete*
when its received mask covers its ``E`` beats or it is closed. Slots are
clock-gated in groups of four.

Store
-----

The store is two banks of four SRAMs. A bank row holds one beat, 64 bits in
each SRAM, so the store has 512 beat rows, eight per slot. Beats are taken in
pairs: beat ``k`` is in pair ``j = k / 2``, and a pair lives in row
``4s + j`` of both banks, one beat in each.

Retire has the store first. In each cycle retire reads at most one beat from
one bank, and ingress writes at most one beat into the other bank:

* A pair's first beat (an even ``k``, which includes the lone last beat of a
  wave of three, five or seven beats) goes to the bank that retire is not
  reading in its cycle, ahead of any waiting write, and its bank is kept in
  the descriptor.
* A pair's second beat goes to the other bank than its first.
* The beat of a one-beat wave goes to the bank opposite to that of the
  previous wave's last beat, when that beat is already stored (written in
  an earlier cycle, the cycle just before included), and otherwise to the
  bank that retire is not reading. Runs of one-beat waves
  then alternate banks in retire order, instead of piling into the bank that
  retire happened not to be reading when they arrived.
* A beat whose bank is being read waits in a write buffer of four beats,
  with bypass, and is written in a later cycle when its bank is free.
* In a cycle in which retire reads nothing, both banks can be written, so
  the write buffer drains whenever retire waits for the oldest wave.
* When the write buffer is full, retire gives up its read for one cycle so
  that a waiting beat is written. ``ab_ready`` therefore stays high in
  steady state, and retire makes up the cycle the next time it waits.

Retire decides each read one cycle ahead, from registered descriptor state,
and issues it in the next cycle, so a beat is read no earlier than two
cycles after its write and the read always finds the new data. The SRAM
output is valid only in the cycle after a read, and the store registers it.

Allocator
---------

The allocator walks waves in wave order from the starting number. The wave
numbers below ``alloc_seq`` (modulo the window) are allocated. In each cycle
it takes a *group*: up to four consecutive waves from ``alloc_seq``, inside
one aligned group of four slots, each with its header in place, all to the
same buffer, and each less than 16 waves ahead of ``ab_retire_seq`` (the
allocation table has 16 entries).

A wave to a buffer number at or above ``NUM_BUFFERS``, or to a buffer that is
disabled when the group reaches the counter, keeps no records, leaves every
counter alone, raises kind 6 (BUFFER) and forms a group of its own.

The counter loop is one cycle: select the buffer's counter, add the group's
total (at most 256), saturate at ``2^32 - 1`` and write it back. A ring write
to any buffer register takes the register in its cycle, and the loop waits
that cycle. After the loop, pipelined:

* Offsets: wave ``i`` of the group gets offset ``o_i``, the counter before
  the group plus the counts of the earlier waves of the group, in 33 bits.
* Clipping: the wave keeps ``0`` records if ``o_i >= size``, else
  ``min(count_i, size - o_i)``. When it keeps fewer than its count, the
  buffer's overflow flag is set. The counter still advances by the full
  total.
* Address: word address ``base[47:2] + o_i``, modulo ``2^46``.

The word address and kept count go into the allocation table, indexed by
``wave_seq[3:0]``. The allocator also compares each wave's draw and primitive
numbers with those of the wave allocated before it (a wave closed without a
header is skipped) and raises kind 7 (ORDER)
when the draw goes backwards, or the draw is equal and the primitive goes
backwards. A 16-bit number ``b`` goes backwards from ``a`` when
``(b - a) mod 2^16 >= 2^15``. ORDER is a flag only.

Retire
------

Retire works on the wave at ``ab_retire_seq`` once the allocator has passed
it, so the retire pointer never passes the allocator's. It reads the wave's
beats ``0`` to ``ceil(kept / 8) - 1`` in order, one per cycle. The read of
a beat is decided in a cycle after the beat is stored and issued in the
next one, and only while retire holds one of six staging credits. Each read
carries the beat's word address (the wave's plus ``8k``)
and its number of valid words (``min(8, kept - 8k)``) to the aligner. Beats
past the kept count are never read.

A wave is released in the first cycle in which it is complete and all its
kept reads have been decided (the last one is issued in the next cycle).
This is a level, not an event of the last read,
because a wave can complete later: an unkept beat of a clipped wave may
arrive after the last kept read. At most one wave is released per cycle.
Releasing frees the slot and advances ``ab_retire_seq``.

A received beat can still wait in the write buffer when its wave is
released, for example the beat of a wave that keeps no records. The buffer
drops every entry of a released slot without writing it, so a stale write
never lands in the slot's next wave. A write issued in the release cycle
itself is harmless, because the slot's clear wins over its stored bit and
the next wave writes its rows later.

Close command
-------------

A wave whose beats never all arrive blocks retire. Software clears it with
the close command, a write to COMMAND that names the wave. The command acts
while ingress is enabled, the named wave is at ``ab_retire_seq`` and it is
not complete. Otherwise it does nothing and raises no error, so a command
that arrives after its wave has completed never closes the next wave. A
second command written before the first has acted replaces it. Software
closes only waves that the shader engine has launched, and the close acts
even when the unit has seen no beat of the wave, because a wave whose only
beat was lost leaves no trace in the unit.

* If no header has arrived, the slot is made valid and closed, with no
  records. The allocator passes it without touching a counter, and retire
  releases it.
* If the header has arrived, the close waits until the allocator has passed
  the wave, so that the close registers carry its address. The wave keeps
  the range that it was allocated, so the counter still includes its whole
  count. The closed bit makes the wave complete: the beats that were
  received are written to L2 as usual, and the missing beats are skipped,
  which leaves their words in memory unwritten.

Either way kind 8 (CLOSED) is raised, and the close registers capture whether
the header had arrived, the buffer, the count, the received mask and the
wave's byte address, so software can find the gap.

The close also waits while a beat of its wave is in the ingress pipeline or
was accepted in the previous cycle. A header and a close therefore never
update one slot in one cycle. Ingress wins, and the close then acts on the
wave as one with a header, once it is allocated.

From the close on, ingress drops every beat of the wave as kind 8 (CLOSED).
Such a beat is neither written nor marked received, so L2 gets exactly the
beats in the received mask of CLOSE_INFO. Once the wave is released, its
late beats fall outside the window and are dropped as WINDOW. That holds
only while the shader engine keeps the age limit of the interface
description, because the 8-bit wave number comes back into the window 192
waves later.

Aligner
-------

The aligner holds a six-beat staging FIFO behind retire's credits. A credit
comes back five cycles after retire spends it, so six credits keep one read
per cycle with one stall to spare. Two
rotation stages move word ``i`` of a beat to lane ``(addr[3:0] + i) mod 16``
of its line, where lanes past 15 belong to the next line. The merge stage
holds one open line (16 words, a word mask and the line address). A beat
that continues the open line (its first word follows the line's last written
word) merges into it. The line is written out when it is full, when the next
beat does not continue it, or when no beat is waiting behind it. A beat that
does not continue the open line flushes it first, and if that beat also runs
past word 15 it needs two writes, so the merge stage stalls one cycle.

An output register drives the L2 port straight from its flops, with a skid
register behind it. ``l2_ready`` loads the output register directly, and
the merge stage sees only whether the skid register is full, so the wide
port paths carry no logic and ``l2_ready`` drives only a few loads. Writes
leave in the order of
allocation. Two writes can touch one line with disjoint byte enables, when a
line is flushed early and later continued.

Throughput
----------

The unit sustains one input beat per cycle while the aligner needs at most
one L2 write per beat. That covers waves that continue their buffer
(consecutive waves of one draw share a buffer, so buffers change in wave
order only at draw boundaries) and waves of 16 records or more. Small waves
that alternate between buffers need up to two writes a beat, and the rate
then falls towards one half. With one L2 write a cycle, the rate can never
pass beats over writes: one-beat waves of eight records alternating between
two buffers at word 4 need twelve writes for eight beats (at most 2/3 beat
per cycle), and seven-record waves each to another buffer than the wave
before start past word 9 in 6 of every 16 waves and need 22 writes for 16
beats (at most 8/11, 0.727), over eight buffers or sixteen alike. We accept this limit because a set of open lines for it would add
about 2,500 flops to the most congested unit and would help no draw that
appends to one buffer.

Latency
-------

The oldest wave's last beat must leave the L2 output register within 16
cycles of entering the input register, without contention. The worst cases
are a one-beat wave, whose allocation is on the path, and an eight-beat wave
whose last beat opens a new line (64 records from word 4 end in a fifth
line). A one-beat wave passes these stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - input register and check stage, header written
     - 2
   * - allocation: group select, counter loop, clipping, address and table
     - 4
   * - retire's read decision, SRAM read, read data register
     - 3
   * - aligner staging, two rotation stages, merge
     - 4
   * - output register, one more when the line is flushed for lack of a
       following beat
     - 1 to 2

The testbench's ``latency`` run measures the cases (``make sim``, commit
``c40a3b0``):

.. list-table::
   :header-rows: 1

   * - Oldest wave
     - Counter at 0 mod 16
     - Counter at 4 mod 16
   * - one beat
     - 15 cycles
     - 15 cycles
   * - eight beats, 64 records
     - 14 cycles
     - 15 cycles

The run checks each case for exactly these values. It also streams the
oldest eight-beat wave, from a counter at 0 mod 16, followed back to back
by four one-beat waves of the same buffer, in every slot. Each follower's
beat is read the cycle after the one before it, so the last line leaves 14
cycles after the last beat, as for the eight-beat wave alone.

The worst case, 15 cycles, leaves one cycle of the budget. An open line
waits for as long as contiguous beats keep arriving, so under a stream of
small waves to one buffer a record can wait longer; the bound holds without
contention, as the specification's target states.

Registers and ring
------------------

Software reaches the unit's registers over the register ring. The register
map and the flit format are in the Harbinger-OAU interface description,
sections Registers and Register ring.

A START_SEQ write moves the retire and allocation pointers together. It is
taken only while ingress is disabled and the unit is idle, with no wave in
flight and the aligner and its output queue empty, and is ignored otherwise.
Pointers moved over live slots would leave their waves stranded outside the
window, with buffered writes still aimed at their rows.

Floorplan
---------

The outline is 2:1 with the long edge south, sized from the synthesized
cell area at 50% utilization. With 10,647 um2 of cells and 5,618 um2 of
SRAM (eight macros of 16.72 x 42.0 um) the core is 255.10 x 127.71 um
(32,578 um2), inside a die of 259.42 x 132.03 um with a 2.16 um margin.
These are the numbers of the netlist at RTL freeze, and the outline is now
fixed (``frozen_core_width`` and ``frozen_core_height`` in
``flow/floorplan.tcl``). A later netlist keeps it and only reports the core
that it would need.

.. code-block:: text

   north  ring pins  | SRAM pair 0 | SRAM pair 1 | SRAM pair 2 | SRAM pair 3
          ring node  |  B0 ][ B1   |  B0 ][ B1   |  B0 ][ B1   |  B0 ][ B1
   west   clocks,    |---------- store write and read staging ----------
          resets,    | descriptors, allocator,  | aligner rotation and
          scan       | buffer registers, retire | line packing
   south  beat bus and credit pins               | L2 write pins

The eight SRAMs sit flush with the north core edge in four pairs, ordered by
64-bit slice from west to east (pairs start at x = 75.49, 120.96, 166.37 and
211.84 um). In each pair, bank 0 is mirrored on the west and bank 1 keeps
the stock orientation on the east, so their M4 pins face a shared 12 um
channel. The halo is 6 um at the sides (half the channel) and 2.16 um to the
south, as row cuts and hard blockages, and rows shorter than 14 um are
dropped because they would get no tap. West of the SRAMs and their halo,
about 67 um at strip
height are left for the ring node beside its pins.

Pins follow the pin-order file ``flow/harbinger_oau.pins``, which
``scripts/pin_order.tcl`` writes from the top module's port list. The 948
south pins (beat bus and credit, then the L2 write, each bus from bit 0 up)
sit on M5 every five tracks (0.240 um) and take 227.5 um of the 264.5 um
edge. At the two-track minimum they would need 91 um, so the edge has room.
The 138 ring pins sit on M5 every four tracks at the west end of the north
edge, and the 21 clock, reset and scan pins on M4 along the west edge.

Power grid
----------

The technology set-up is built at make time from the installed platform
with M8, M9, V7, V8 and V9 removed (``flow/make_platform.tcl``, checked by
``scripts/check_platform.tcl``). The grid uses M1 and M2 rails and M6 and M7
straps. M3 to M5 carry only via stacks, down to the rails and to the SRAMs'
M4 supply pins.

Signals route on M2 to M6, inside the specification's M2 to M7, and M7
carries only the grid. With M7 as the router's top signal layer, detailed
routing stops in track assignment: the router takes the kit's Pad layer,
which stays directly above M7 once V7 to V9 are gone, as the next layer up
and finds no via to it. A scratch copy of the technology without Pad passes
track assignment on the same database, and no router setting that leaves
the technology as specified avoids the crash (``runs/m7_track_assignment.rst``).
At global route M7 took 6.7% of its capacity when it was allowed, so the
signals lose little by keeping off it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch per VDD/VSS pair
   * - M1, M2
     - rails
     - 0.018 um, 0.54 um
   * - M6 over logic
     - straps on rails of their own net, and within 30 um of the east and
       west edges a second VSS strap 1.08 um above each VSS strap
     - 0.288 um, 4.86 um
   * - M6 over the SRAM strip
     - straps along the SRAM supply pins, joined from the west SRAM to the
       east one across the channels
     - 0.544 um, 6.912 um
   * - M7
     - straps over the whole core, a VDD strap just inside each core edge
     - 0.544 um, about 6.5 um (from the core width)

Each rail reaches M7 through a via stack of V2 to V6 under every M7 strap
of its net. The stacks' cuts stand on an 80 nm pitch, since the default
array put the V6 cuts 34 nm apart against the deck's 45 nm, and each stack
is two cuts wide. A stack as wide as the strap left a 0.51 um bar across
M3 and M5 at every rail, which closed those vertical layers under the M7
straps, and most of the router's violations in full runs 7 and 8 were
signal wires against those bars. Two cuts leave a bar of 0.11 um, and a
rail carries only a few microamperes into each stack. A logic strap
lies on a rail of its own net and reaches M7 through that rail's stacks.
pdngen also drops an M6 to M7 array of its own on each of those crossings,
so ``flow/pdn.tcl`` removes those arrays, whose cuts would stand beside the
stack's. pdngen builds each SRAM's own M6 straps and their pin vias, but
cannot run them on across the strip without losing those vias, so
``flow/pdn.tcl`` adds the joining M6 runs and their M6 to M7 vias by odb
afterwards, with the same via as pdngen's. Without the joins, an SRAM away
from a pad column dropped 31 to 52 mV, because no metal carried its current
sideways along the strip. ``make grid-drc`` streams the grid alone from the
floorplan database and runs the sign-off deck on it before placement.

The straps take 19.5% of the M6 tracks and 18.8% of the M7 tracks, within
the specification's 20% (``scripts/strap_share.tcl``). The supply is assumed
to come from the shader engine's bump pads, 16 um square on a 50 um pitch
for each rail. Both rails share three pad rows, centred on the core height
so that the outer rows lie 14 um inside the south and north edges and the
top row crosses the SRAM strip. The VDD columns are centred on the core
width and the VSS columns lie half a pitch east of them, so VDD has six
columns and VSS five, the outer VSS columns 27.5 um inside the east and
west edges. The outer VSS columns feed the rows near those edges sideways
along M6, which is why VSS has a second strap there. Sign-off is fed at the
points under each pad.

The floorplan analysis (``flow/ir_floorplan.tcl``) takes each SRAM at 3 mW,
its full access rate, and the logic at 1.2 W/mm2 over the rows. Full run 6
drew 20.1 mW of logic power at the typical corner with the sustained
workload, 0.83 W/mm2; scaled to the slow corner's 0.63 V and sevenfold
leakage that is about 0.97 W/mm2, and 1.2 keeps a quarter in hand. On the
frozen core this gives 1.59% on VDD, at the west SRAM, and 2.04% on VSS, at
the east edge rows (1.6 W/mm2, the estimate made before synthesis, gives
2.59% on VSS with the same grid). Sign-off judges the drop at the
workload's own power.

For sign-off, each SRAM's power is exactly 3 mW: ``flow/sram_power_lib.tcl``
makes a run-time copy of the SRAM Liberty with its access energy set to
zero, the sign-off configuration names that copy for the macro, and its
``[power]`` table adds 3.0 mW to each instance. The macro's leakage in the
kit's Liberty is already zero.

Clocks and crossings
--------------------

``core_clk`` (1.25 ns) runs everything but the ring node. ``ring_clk``
(10 ns, asynchronous to ``core_clk``) runs only ``oau_ring_node``. A ring
request crosses to the core by a four-phase handshake: the node raises the
request with its fields held stable until it sees the acknowledge, drops the
request, and the core drops the acknowledge when it sees the request low. The
response comes back the same way. Every handshake signal enters its new
domain through ``oau_sync``, and the data fields are sampled only under the
synchronized level, so they form a qualified crossing. The core also sends
two flags to the ring side through synchronizers: busy (a request in progress
or a response pending) and in reset.

Crossing paths are bounded by ``set_max_delay`` of one core period with
``-ignore_clock_latency``, and get no hold check.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and each is synchronous to
its own clock at the port. Each is registered once inside the block, and
every register of its domain resets synchronously from that register. The
ports that accept transfers (``ab_ready``, ``l2_valid``, ``ring_in_ready``,
``ring_out_valid``) are also gated by the raw reset port, so no transfer is
taken in any cycle in which the reset is asserted. Every clock gate's enable
is forced on while its domain is in reset, so that gated registers see the
clock edges that clear them, except the ring node's gates (on its request
fields, its two queue entries and its output register): the registers
behind them have no reset, and the valid bits that qualify them are reset.

A core reset alone clears every core register, the buffer registers included
(all buffers disabled), and holds ``ab_ready`` and ``l2_valid`` low. The one
exception is the response data and status of the ring crossing, which change
only when a new request is served, so that a response already on its way to
the ring side keeps its true value. After the reset, ``ab_retire_seq_valid``
and ``ab_ready`` stay low until software writes START_SEQ and sets the
enable, because the shader engine's numbering does not restart with the
unit. During a core reset the ring node forwards all other flits and answers
this node's requests with error responses.

A ring reset alone clears the ring node and holds ``ring_in_ready`` and
``ring_out_valid`` low. A request that already reached the core completes
there. While the ring is in reset, the node still acknowledges responses from
the core and discards them, and after the reset it raises ``ring_in_ready``
only once the synchronized busy flag is low, so no stale response can answer
the first access.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum
     - Why
   * - ``core_rst_n``
     - 16 ``ring_clk`` cycles (160 ns) and 16 ``core_clk`` cycles
     - the ring side must see the core reset through its synchronizer,
       abandon a request in flight with an error response, and the
       handshake must return to idle before the core leaves reset
   * - ``ring_rst_n``
     - 16 ``ring_clk`` cycles
     - a response already raised by the core must finish its four-phase
       handshake while the node discards it

Both resets may be asserted together. An access may come in the first cycle
after either reset ends. After a ring reset it is served normally. After a
core reset the ring side learns that the reset has ended through its
synchronizer, so a ring access in the first three ``ring_clk`` cycles after
``core_rst_n`` rises can still be answered with an error response, and
software repeats it. A beat offered in the first ``core_clk`` cycle after a
core reset is not taken, since ``ab_ready`` stays low until ingress is
enabled.

Clock gating and scan
---------------------

``oau_clock_gate`` wraps the kit's ICG cell with its test enable on
``scan_en``. Gates sit on the descriptor slot groups, the buffer registers
and the aligner's line registers. Scan is inserted after synthesis: every
flop is swapped to its scan twin at the floorplan, and eight chains are
stitched by location after global placement, so that the port buffers and
the electrical repair see them. Once the clock tree is built, the flops
between each chain's ends are stitched again in the order of the tree
(Scan order, below). Chains 0 to 6 hold ``core_clk`` flops and
chain 7 the ``ring_clk`` flops, so no chain crosses a clock. The scan flops
have only an inverted output, so the chains invert. The ``shift`` mode runs
both clocks at 10 ns with ``scan_en`` free, so that shift, capture and
``scan_en``'s own paths to the SE pins and the gates' test enables are
timed. ``scan_en`` is timed against ``core_clk``; its paths into the ring
domain are a crossing, bound to one core period like every other, and
reach the ring registers through a buffer branch of their own from the
port buffer, built by the ECO.

Scan order
~~~~~~~~~~

A scan hop is a hold path from one flop's output straight to the next
flop's scan input, with no logic between, so its hold slack is set almost
entirely by the clock. Two flops on one leaf net keep their hold without
a delay cell: in release 1.0 such hops had at least 14.2 ps at FF on the
final extraction (median 19.2 ps). Two flops on different leaves lose more
the higher in the tree their branches part, because the 5% derates fall on
both branches below the last buffer they share: the launching branch is
timed 5% early and the capturing one 5% late.

Stitched by location, a hop often joined flops under different gates and
leaves. In release 1.0, 5,828 of the 15,000 hops were below 10 ps at the
tree stage, and 6,665 of the 7,719 hold buffers served only scan inputs.
The chains are therefore stitched again once the tree is built, before the
tree stage repairs hold (``flow/scan_order.tcl``, called from
``flow/cts_repair.tcl``):

1. Each clock's flops are listed by a walk down its tree from the port.
   At every net the branches below it are taken latest first, by the mean
   clock arrival of their flops, and a net's own flops come after its
   branches. All flops that share a leaf driver (a leaf buffer or a clock
   gate) thus stay together, and a hop between branches tends to launch
   later than it captures.
2. Within a leaf the flops follow the nearest neighbour, starting from the
   last flop taken.
3. The ``core_clk`` list is cut into chains 0 to 6 of the lengths the
   placement stage gave (2,106 or 2,107 flops), and the ``ring_clk`` list
   becomes chain 7. The first and last flops of a chain are registers on
   port paths, which sign-off holds to the mean clock arrival of all
   ``core_clk`` registers, and the walk runs from the latest branch to the
   earliest. So the list is taken as a ring and turned to the start at
   which the flops on both sides of every cut arrive closest to that mean
   at SS. Where the ring closes, one hop joins the earliest flop to the
   latest and gets a hold cell. A chain never ends on a synchronizer's
   first stage: the last other flop is moved to its end.
4. Each chain keeps its ends. The first flop's scan input joins the net
   that the ``scan_in`` port buffer drives, and the last flop's output
   drives the chain's tail cell (a buffer or an inverter, by the parity of
   the length), which drives the ``scan_out`` port buffer. Stitching
   again with the placement stage's procedure would delete the ``scan_out``
   buffers and leave the ``scan_in`` buffers driving nothing. Repair
   buffers left without loads are removed.

The rule for a hop is an arrival difference: the launching flop's clock
must arrive late enough against the capturing flop's that the hop keeps
10 ps at FF on the route stage's extraction. The table gives the hold that
a hop had at FF with equal arrivals, by the number of levels from the
launching leaf up to the last net that both branches share, measured with
placement parasitics on release 1.0's tree before repair
(``scripts/scan_hops.tcl``). Where the figure is below 10 ps, the hop needs
that much later launch, or a delay cell.

.. list-table::
   :header-rows: 1

   * - Levels up to the shared net
     - Hold at equal arrivals (ps)
     - Launch later by, or a cell
   * - 0 (one leaf)
     - 22
     - none
   * - 1 to 2
     - 18 to 21
     - none
   * - 3
     - 14
     - none
   * - 4 and 5
     - 10 to 11
     - 0 to 1 ps
   * - 6 to 8
     - 4 to 6
     - 4 to 6 ps
   * - 9 and 10 (split at the root)
     - -6 to -4
     - 14 to 16 ps, in practice a cell

Ordered by the tree, most hops stay within one leaf, and the chain
crosses a split of six levels or more only where the walk leaves a large
branch. We budget one delay cell for each hop across such a split, and
the leaf-to-leaf hops below it need none.

In release 1.1 (full run 13, built again by the release run) 13,418 of the
15,000 hops join two flops of one leaf, and 19 cross a split of six levels
or more. On the final layout no hop has less than 10 ps of hold at FF
(the worst, 14.3 ps, on a hop whose leaves part four levels up), and 452 hold buffers
serve only scan inputs, against 6,665 in release 1.0 (``make scan-hops``,
``make cells``). The hops are longer: 72,967 um from output to scan input,
against 56,067 um, because a leaf's flops lie in a cluster rather than a
row.

Clock tree
----------

The clock network is the largest share of the block's power that the
design can change. At the workload (mode ``func``, TT) release 1.1 drew
45.99 mW, of which 25.11 mW in the SRAMs, 1.17 mW of leakage and 8.98 mW
in the clock network, for 15,008 registers. Two thirds of the ``core_clk``
registers (9,762 of 14,744) sit behind one of the 75 ``core_clk`` clock
gates, whose enables are open for 3% to 49% of the cycles at the workload.
The free-running registers and the tree above the gates toggle in every
cycle, so that is where the power goes.

Release 1.1's network, measured on its final layout by ``make clock-power``
(``scripts/clock_power.tcl``, runs/clock_power_release_1_1.rpt):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Power (mW)
   * - leaf buffers of the free-running registers (BUFx12, 11 registers each)
     - 448
     - 3.66
   * - tree above the leaves and gates (BUFx12)
     - 159
     - 1.71
   * - trees below the gates (BUFx12)
     - 1,491
     - 1.71
   * - clock gates and their clones (ICGx4, at most 34 registers each)
     - 385
     - 0.38
   * - delay buffers (latency trim and builder)
     - 835
     - 1.29
   * - dummy loads
     - 1,073
     - 0.19
   * - SRAM clock buffers
     - 8
     - 0.14
   * - ``ring_clk`` tree
     - 165
     - 0.03
   * - total
     - 4,564
     - 9.12

The 1.5 mW of the dummy loads and delay buffers is not enough for the
2.5 mW that the power goal of release 1.2 needs. The rest comes from the
leaves: a BUFx12 takes about three times the internal energy of a BUFx4f
each cycle, and the trees below the gates repeat a buffer level under
every gate. The tree of release 1.2 therefore has one level of leaf drivers
that we place ourselves and a balanced tree of strong buffers above them.

1. Leaf drivers. Every register hangs on a leaf driver: its clock gate
   (ICGx4) or, for a free-running register, a BUFx4f of its own. Each
   driver takes at most 20 registers within a box of 30 um half-perimeter,
   found by splitting its registers by location, and sits at their
   centre. The slew target is 48 ps at TT, 12 ps under the limit of 60 ps
   there. On full run 14's routed layout, whose drivers had the count limit
   only, the leaf nets up to 30 um half-perimeter read at most 45 ps at TT,
   while 20 registers of a descriptor group spread over up to 90 um read
   119 ps (runs/clock_tree_release_1_2.rst). The tree stage's placement
   parasitics read far less than the routed nets, so the limit is set on
   the routed figures. A gate drives its registers directly, so no tree is
   built below it. In full run 16 this gave 1,138 gates (1,059 of them
   clones) and 300 leaf buffers.
2. Tree above the drivers. The builder (``clock_tree_synthesis``) is given
   only the two port nets, so it builds nothing below a leaf driver and
   sees the 1,420 ``core_clk`` drivers as alike sinks. It builds a
   balanced H-tree of seven BUFx12 levels, strong because its segments
   run up to 46 um, with the slow corner's M5 wire figures. No dummy loads: the
   builder adds them unless told not to, and with alike sinks they would
   only add power.
3. Latency by structure. Every register is one driver below a balanced
   tree, so no delay buffers are needed. At the tree stage of full run 16
   (placement parasitics, SS) the registers arrive between 179.4 and
   216.7 ps, mean 197.3 ps, and 90% of them between 188.5 and 208.7 ps.
   The gated registers are about 5 ps later than the free-running ones on
   average, because an ICGx4 is slower than a BUFx4f with the same load.
   We add no delay buffers for it: every one would toggle in every cycle,
   and the spread is close to release 1.1's after its trim (231.5 to
   258.0 ps).
4. SRAM clocks. Each SRAM gets a BUFx12 in the row below it, straight
   under its clock pin, which drives the pin over a 44 um wire. Its input
   first hangs two levels above the nearest free-running leaf driver, so
   that the SRAM is clocked before the registers that write it. The next
   two sessions time the tree afresh and read, at FF, the hold of every
   SRAM input (``flow/cts_taps.tcl``). Every input must keep at least
   15 ps before any hold cell, and the aim is 20 ps. An SRAM whose worst
   input falls short moves its buffer to the nearest tree net whose
   arrival at FF is earlier by the shortfall. An earlier SRAM clock costs
   only write setup, which has over 400 ps to spare at SS, while a later
   one would cost read setup, so an SRAM with hold to spare keeps its tap.
   Each SRAM's clock arrival against its write registers is written to
   the tree stage's log.
5. Port registers. Sign-off holds every register on a port path to the
   mean clock arrival of all ``core_clk`` register clock pins, at every
   corner and mode, and counts the first and last flop of each scan chain
   among them. With one level of drivers below a balanced tree, every
   register is already within about 20 ps of that mean at the tree stage.
   The chain ends are chosen where the chains are cut (Scan order), without
   editing the tree.

The ``ring_clk`` tree is built the same way: its 264 registers hang on
four gates with their clones and on free-running leaf buffers below a
builder tree of three buffers.

Every edit of the tree is made before the chains are stitched again, and
the tree is built, its SRAM taps set in two passes and repaired in four
OpenROAD sessions, because a session that edits the tree afterwards times
some registers up to 200 ps late. ``make clock-report`` measures the final
layout at each corner and in each mode (``scripts/clock_report.tcl``), and
``make clock-power`` the network's power by kind of cell.

Earlier trees. In full run 6 the stock builder spread the registers over
121 ps at SS, and hold repair added 16,000 buffers
(``runs/clock_tree_run6.rst``). In full run 7 the builder, given only the
port nets, hung the single-drive gates four to a leaf over up to 84 um,
and the gated registers saw up to 302 ps of clock slew at TT
(``runs/closure_run7.rst``). Releases 1.0 and 1.1 then built one tree
over everything, a small one below each gate included, and trimmed the
leaf latencies with 816 delay buffers.
