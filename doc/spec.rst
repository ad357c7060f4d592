Maar-DCE specification
======================

Maar-DCE rebuilds independent chunks of up to 4 KB from a compressed stream.
Chunks enter on a 128-bit AXI4-Stream, wait in a staging buffer, are decoded by
four shared canonical-Huffman decoders, and are rebuilt by copy units in four
identical slices. Each finished chunk is written to memory as one AXI4 burst on
a 256-bit write port, and a 64-bit status record is sent for it. Configuration
is on a 32-bit AHB-Lite port on its own clock.

The engine is built in ASAP7 for 850 MHz at the slow corner. The top level is
``dce_top``. The slice, ``dce_slice``, is the one hardened partition, placed
four times as ``u_slice0`` to ``u_slice3``. Ports and registers are listed in
:doc:`interface`. The floorplan is in :doc:`floorplan`, and integration rules
in :doc:`integration`.

Chunk format
------------

A chunk is one AXI4-Stream packet of 128-bit beats, with ``tlast`` on its last
beat. Beat ``b`` of a packet is stored in staging word ``base + b/2``, in bits
127:0 for an even ``b`` and 255:128 for an odd one. Every section starts on a
beat boundary.

.. list-table:: Beats of a chunk
   :header-rows: 1

   * - Beat
     - Contents
   * - 0
     - Header, see below
   * - 1
     - Destination address in bits 47:0. Bits 127:48 are ignored
   * - 2 to 9
     - Literal code lengths, 256 symbols of 4 bits
   * - 10 to 17
     - Token code lengths, 256 symbols of 4 bits
   * - 18 on
     - Literal stream (``lit_beats`` beats), token stream (``tok_beats``),
       offset stream (``off_beats``)

.. list-table:: Header (beat 0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``tag``
     - Returned in the status record
   * - 28:16
     - ``out_len``
     - Output length in bytes, 1 to 4096
   * - 44:32
     - ``lit_count``
     - Number of literal symbols
   * - 60:48
     - ``tok_count``
     - Number of token symbols
   * - 76:64
     - ``match_count``
     - Number of tokens whose match code is not 0
   * - 88:80
     - ``lit_beats``
     - Length of the literal stream in beats
   * - 104:96
     - ``tok_beats``
     - Length of the token stream in beats
   * - 120:112
     - ``off_beats``
     - Length of the offset stream in beats

All other header bits are ignored. The code length of symbol ``s`` of an
alphabet lies in beat ``first + s/32``, bits ``4*(s%32)+3`` to ``4*(s%32)``.
A length of 0 means that the symbol is unused.

Huffman codes
~~~~~~~~~~~~~

Both alphabets use canonical codes of 1 to 15 bits, assigned as in DEFLATE:
shorter codes first, and within one length in increasing symbol order. A
coded stream is read as a bit sequence whose bit ``i`` is bit ``i % 128`` of
the stream's beat ``i / 128``. A code is stored most significant bit first.

Bits past the end of a stream read as 0 while the next code is found, and a
code that ends past the stream's last bit is an overrun. The decoder decodes
exactly ``tok_count`` tokens, and decodes literals only as the token runs
consume them. Padding after a stream's last symbol is ignored. A pattern that
matches no code is ``NOCODE``, also past the end of the stream.

A code-length table is oversubscribed when the sum of ``2^-len`` over its used
symbols exceeds 1. An incomplete table is legal. A table with a single used
symbol of length 1 is legal, and its other pattern of one bit matches no code.

Tokens
~~~~~~

A token symbol holds a literal run in bits 7:4 (0 to 15) and a match code in
bits 3:0. Match code 0 means no match. Codes 1 to 14 give match lengths 3 to
16, and code 15 gives 17 plus a 12-bit extension (17 to 4112). Runs longer than
15 literals are coded as several tokens, all but the last with match code 0.
Output is produced in token order: the token's literals, then its match.

Offsets
~~~~~~~

The offset stream holds 12-bit items, ten to a beat, item ``k`` of a beat in
bits ``12k+11`` to ``12k``. Bits 127:120 of each beat are ignored. For each
match, in token order, the stream holds its offset (1 to 4095), followed by its
extension when the match code is 15. Unused items in the last beat are ignored.
A match of offset ``d`` copies its bytes one at a time from ``d`` bytes back, so
an offset smaller than the length repeats the last ``d`` bytes. Since a match is at least 3 bytes, no
offset above 4093 can be legal in a chunk of 4096 bytes.

Errors
------

A chunk with an error still completes with exactly one status record, and
never stops or slows the engine beyond its own chunk. Nothing is written to
memory for it. The fill and the copy never write outside the chunk's own tile,
whatever its header says.

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - ``OK``
     - The chunk was written and its write response was OKAY
   * - 1
     - ``OVERSUB``
     - A code-length table is oversubscribed
   * - 2
     - ``NOCODE``
     - A bit pattern of a coded stream matches no code
   * - 3
     - ``OVERRUN``
     - A coded stream is read past its beat count, or a match needs an item
       beyond the end of the offset stream
   * - 4
     - ``BADOFFSET``
     - An offset is 0 or larger than the number of bytes already output
   * - 5
     - ``OVERLEN``
     - A literal run or a match would pass ``out_len``
   * - 6
     - ``COUNT``
     - Counts disagree with the packet or the streams (see below)
   * - 7
     - ``ADDR``
     - The destination address is not 4 KB aligned
   * - 8
     - ``TRUNC``
     - The packet was longer than 288 beats and was cut
   * - 9
     - ``WRESP``
     - The write response was SLVERR or DECERR

``COUNT`` covers each of these cases:

- ``out_len`` is 0 or above 4096;
- ``2 * match_count + lit_count`` exceeds ``out_len``;
- the packet length in beats is not ``18 + lit_beats + tok_beats + off_beats``;
- the tokens decoded so far hold more matches than ``match_count`` or runs
  that add up to more than ``lit_count``, or the token stream ends after
  ``tok_count`` tokens with fewer;
- a coded stream has 128 or more bits left after its last symbol;
- the offset stream has 10 or more items left after the last match;
- the output ends with literals left in the packed stream, or the trailing
  literals run past the packed stream.

``TRUNC``, ``COUNT`` found in the header and ``ADDR`` are checked by the
dispatcher in that order, before decoding. A packet of fewer than 18 beats
gives ``COUNT``. Such a chunk goes to no decoder or
slice. When a decoded chunk has more than one fault, which of their codes is
reported is not specified. A chunk with one fault reports that fault's code.
A chunk whose counts disagree can make the output overtake the unread packed
stream. Its status is then ``COUNT`` or another nonzero code, and which one
is not specified.

Engine operation
----------------

Stream input and staging
~~~~~~~~~~~~~~~~~~~~~~~~

``stream_in`` accepts one beat per cycle and packs two beats into one 256-bit
staging word. Each chunk starts on a new word, so a chunk with an odd beat
count leaves the upper half of its last word unused and never waits for the
next chunk. A packet longer than 288 beats is cut at beat 288: the beats after
it are accepted and dropped up to ``tlast``, and the chunk completes with
``TRUNC``.

``staging`` is a circular buffer of 512 words in two 256x256 single-port SRAMs,
even words in SRAM 0 and odd words in SRAM 1. Space is freed in arrival order,
once the dispatcher, the decoder and the offset mover have read all of a
chunk. ``s_axis_tready`` is low while fewer than two words are free.

Dispatch
~~~~~~~~

The dispatcher takes complete packets in arrival order. It reads the header
and address, checks them, and binds the chunk to a decoder that can take a new
command and to a free tile. Tiles are taken round robin over the slices, so
consecutive chunks go to different slices where tiles allow. The dispatcher
sends the tile its command, and the decoder its command. Its offset mover then
copies the chunk's offset stream, two queue words per beat, into the tile's
offset queue. The mover serves the tiles with queued work in turn, one word a
cycle, so a slow copy unit holds back only its own chunk.

Decoders
~~~~~~~~

Each decoder has one length-finding loop for the literal stream and one for
the token stream. Each loop compares the next 15 bits with the left-justified
limit codes of every length and advances its bit pointer by the found length in
the same cycle. The loop never advances by zero: a pattern below no limit
stops the chunk with ``NOCODE``. The symbol lookup (slot index, table read,
byte select) is pipelined behind the loop, with one table read per cycle, so a
decoder emits at most one symbol per cycle. Token lookups take priority until
the next match is known, so each match's run is known before its literals.

The symbol table is a 64x64 two-port register file of 512 byte slots. Each
chunk's two alphabets are written in canonical order as one block of slots, and
the blocks of successive chunks follow each other around the table as a ring.
The decoder builds the next chunk's table (histogram, limits, then one write
per used symbol) while it still decodes the current chunk. It waits when the
two chunks together use more than 512 slots, until the current chunk ends and
frees its slots, and when the next chunk's build takes longer than the current
chunk's decode. The build reads each used symbol twice and spends about 30
cycles between the passes, so a chunk of fewer than about 2N + 30 symbols,
where N is the next chunk's used symbols, leaves the decoder waiting.

The decoder emits the tile's packed stream, at most two bytes per cycle:

- each match becomes a 2-byte record (byte 0 is run bits 7:0, byte 1 is match
  code in bits 7:4 and run bits 11:8), followed by the literals of its run;
- the runs of tokens with match code 0 are added to the run of the next record;
- the literals after the last match follow the last record.

The packed stream is ``2 * match_count + lit_count`` bytes long. It is written
into the chunk's own tile so that it ends at ``out_len``. A decoder that stops
on an error ends its lane output there, and the slice then finds the packed
stream short.

Slice
~~~~~

A slice holds four tiles of 4 KB in eight 256x64 banks. Tile byte ``a`` of tile
``t`` is word ``w = a/8``, byte ``a%8`` of the word, stored in bank ``w mod 8``
at row ``{t, w/8}``. Four consecutive words therefore lie in four different
banks. Each bank serves one access per cycle and has no write mask, so every
write is a whole word.

``fill_pack`` (one per decoder lane) packs a lane's bytes into words and writes
them at the tile's packed-stream address, never at or past word
``ceil(out_len/8)``. The first word of a packed stream that starts inside a
word is written whole, and its lower bytes belong to the output, which has not
reached them yet.

A copy unit is bound to a commanded tile. It reads records and literals from
the packed stream, offsets from the tile's queue, and writes the output from
byte 0 upwards, a whole word at a time:

1. Read a record. If ``match_count`` matches have been done, the rest of the
   output up to ``out_len`` is literals instead.
2. Copy the run's literals from the packed stream.
3. Take the offset from the queue, and the extension for code 15.
4. Copy the match from the output already written.

A copy unit reads the packed stream ahead of its use into an 8-word buffer,
decodes records two ahead of the copy, and holds up to two offsets ahead. Each
write step fills one destination word from up to two pieces (literals and the
start of a match, or the end of a match and the next literals), so the unit
moves up to 8 bytes per cycle. Each match is at least 3 bytes and its record 2,
so the output never overtakes the first unread packed byte. A copy unit keeps a 16-byte window: the word it is
building and the last word it wrote. Offsets that reach into the window are
served from it without a bank read. A source read that hits one of its own
writes not yet done waits on a scoreboard of its pending writes.

The bank crossbar connects the copy units, the fill packers and the drain to
the eight banks. One scheduler grants a copy unit's source read together with
the bank slot of its destination write, against a reservation table that looks
six cycles ahead for every bank, so two grants can never book one write slot.
A source read whose bytes straddle two words reads both neighbouring banks in
one grant. Drain reads, fill writes and the copy units' packed-stream reads
take the remaining slots, in that order, and a request that has waited 8
cycles gets the next free slot of its bank.

Each destination word is written at most 6 cycles after its last byte becomes
available (from a granted bank read, the window or a packed-stream read).
Overlapping matches wait on that write, so the bound sets their speed.

A tile is complete when its copy has ended (at ``out_len``, or at an error),
its lane has delivered the end of its packed stream, and its offset stream has
ended. The slice then reports it with the first error it found. The top then
drains it or releases it, and the tile is free again.

Write engine and status
~~~~~~~~~~~~~~~~~~~~~~~

The write engine takes completed tiles in the order in which the slices report
them. For a tile without error it sends one AXI4 INCR burst of
``ceil(out_len/32)`` beats of 32 bytes to the destination address, with every
strobe set except above ``out_len`` in the last beat. It keeps up to four
bursts outstanding and sends a status record after each write response. For a
tile with an error it releases the tile and sends the status record at once.
Status records therefore follow completion order, not arrival order: use the
tag to match them to chunks.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Wrapper
     - Use
   * - ``fakeram7_256x256`` (single port)
     - 2
     - ``sram_sp_256x256``
     - Staging buffer
   * - ``fakeregfile_64x64`` (1 read, 1 write)
     - 4
     - ``sram_rf_64x64``
     - Decoder symbol tables
   * - ``fakeram_256x64`` (single port)
     - 8 per slice
     - ``sram_sp_256x64``
     - Tile banks
   * - ``fakeregfile_128x64`` (1 read, 1 write)
     - 2 per slice
     - ``sram_rf_128x64``
     - Offset queues, two tiles each

Read data appears in the cycle after the read is issued and is valid for that
cycle only. Each wrapper gates its macro's clock in cycles without an access,
and carries the memory BIST port, which takes the macro over while
``bist_enable`` is high. The kit ships typical timing only for these macros,
so they carry a 10% derate and every figure that depends on them is an
estimate. The register files' Verilog models in the kit have the wrong ports,
and the project's own models are in ``models/``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Contents
   * - ``core_clk``
     - 1.176 ns
     - 10 ns
     - Everything except the AHB slave and the TAP
   * - ``fabric_clk``
     - 2.0 ns
     - 10 ns
     - AHB-Lite slave and its registers
   * - ``jtag_tck``
     - 20 ns
     - not used
     - TAP

The three clocks are asynchronous to each other. No clock is divided. Clock
gates sit behind ``clock_gate``, a wrapper around the kit's integrated clock
gate, whose test enable is ``scan_en``.

Core domain resets
~~~~~~~~~~~~~~~~~~

The core domain has two reset inputs. Both are synchronized, assertion and
release alike, by plain flip-flops, and the core logic uses synchronous reset.
An asynchronous assertion would gain nothing with synchronous loads, and could
be seen by some flip-flops one cycle before others.

- ``core_por_n`` is the cold reset. It clears the whole core domain at once,
  the write engine's AXI state included. It is required at power-up, after scan
  shift, and whenever the stream source or the memory side of the write port
  is reset.
- ``core_rst_n`` is the warm reset, for the core alone. It drops every chunk in
  flight, and chunks cut by it give no status record.

A warm reset proceeds in order. When the synchronized ``core_rst_n`` falls,
everything but the write engine's AXI side enters reset at once, and
``s_axis_tready`` falls. A burst counts as started once its ``m_axi_awvalid``
or its first ``m_axi_wvalid`` has been asserted. The write engine keeps every
presented address and beat unchanged until it is accepted, completes every
started burst with ``m_axi_wstrb`` at zero from the next beat on, completes a
presented status record, and collects every outstanding write response. The
whole core domain is held in reset until that is done and ``core_rst_n`` is
high again, and then leaves reset in one cycle. ``s_axis_tready``,
``m_axi_awvalid``, ``m_axi_wvalid`` and ``sts_valid`` are low while the logic
behind them is in reset, apart from the completion of started transfers.

After a reset, ``stream_in`` drops beats up to the next ``tlast`` if a packet
was open when the reset came. Its packet-open flag and the write engine's
burst and response counters are cleared only by the cold reset.

Fabric and TAP resets
~~~~~~~~~~~~~~~~~~~~~

``fabric_rst_n`` is released synchronously to ``fabric_clk``, as AHB requires
of HRESETn, and resets the AHB slave directly, so the slave captures an address
phase in the first cycle after reset. A fabric reset alone returns the
registers to their defaults while the core keeps its last configuration.
``jtag_trst_n`` resets the TAP asynchronously.

Crossings
~~~~~~~~~

Configuration reaches the core as held values qualified by a four-phase
request and acknowledge, one channel per register or command group. The fabric
side keeps a pending flag for each channel, set by a register write and
cleared only by the acknowledge or a fabric reset. It raises its request once
the core is out of reset, and holds the request and its data unchanged until
the acknowledge. A fabric reset clears the pending flags and the registers but
not an open request, which it withdraws only while the core is in reset, so a
fabric reset never creates a request or changes a word that the core may be
taking. The held words have no reset and load only as their request rises.
The core acts once on each rising request. A core reset clears the core end
of the ``CTRL`` channel, and a pending channel is delivered after it. It keeps
a ``CMD`` acknowledge that is already high until the synchronized request
falls, and raises none, so the core acts once on a command that it has
acknowledged, and a command not yet acknowledged is carried out after the
reset. The TAP's BIST start is not such
a channel: a start that reaches the core during a core reset is dropped, and
you must request it again after the reset. TRST withdraws a start request but
leaves its fault select, so a start cut by TRST reaches the core whole or not
at all. A ``CTRL`` word may be taken twice when a core reset cuts its
acknowledge, which gives the same configuration. After a core reset, the
fabric side sends its configuration again. A core reset clears the core's
configuration, so the engine stays disabled until it takes that value. A
fabric reset while the fabric side sees the core in reset clears the resend
with the other pending flags, and the engine then stays disabled until
``CTRL`` is written.

Core status crosses to the fabric clock and to ``jtag_tck`` through two-stage
synchronizers of single bits, each driven by one core flip-flop, and counters
through a snapshot taken on command. The snapshot registers have no reset and
load only as the core raises the acknowledge of a ``SNAPSHOT``, and a core
reset keeps that acknowledge until the request falls, so nothing changes
them while the fabric side may be copying them. The engine's idle flag
is registered in front of its synchronizer, so it reaches ``STATUS`` one core
cycle later than the units go idle. BIST busy, done and
fail leave the core on one edge and are read as one word. Each destination
takes the word only when three successive synchronized samples agree, so a
read never mixes two results, and a change shows three destination cycles
after its synchronizers.

Modes
~~~~~

In ``func``, ``test_mode`` and ``scan_en`` are 0. Memory BIST runs at speed on
``core_clk`` in ``func``. In ``shift``, ``test_mode`` and ``scan_en`` are 1, the
chains shift at 100 MHz, and ``test_mode`` bypasses the core reset
synchronizers. A cold reset is required after scan before functional use.

Test
----

Every flip-flop except the TAP and the reset and data synchronizers' first
stages is on a scan chain, with the clock gates opened by ``scan_en``. No
chain holds more than 700 flip-flops. Each slice has 16 chains, since
synthesis gives the slice about 10,000 flip-flops, more than the 8 chains of
the first plan could hold. The top has 25 chains of its own for its 15,300
core and 150 fabric flip-flops: 24 for the core domain and one for the fabric
domain. Chains never cross clock domains and never
end on the first stage of a synchronizer. The scan ports stand in the RTL, and
the chains are stitched after placement.

Memory BIST runs March C- over every macro. It starts only when the engine is
idle: ``stream_in`` closes at the next packet boundary, every chunk finishes,
and ``s_axis_tready`` stays low until BIST ends. The top controller tests the
six top macros and starts the four slice controllers at the same time. After
BIST the staging buffer and the tiles are empty, and traffic resumes.

The TAP follows IEEE 1149.1 with a 4-bit instruction register.

.. list-table:: TAP instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0001
     - ``IDCODE``
     - 32 bits, ``0x1DCE0001``. Selected after reset
   * - 1000
     - ``MBIST_START``
     - 1-bit bypass. Update-IR starts memory BIST
   * - 1001
     - ``MBIST_STATUS``
     - 3 bits: done (bit 0), fail (bit 1), busy (bit 2), captured in
       Capture-DR
   * - 1010
     - ``MBIST_FAULT``
     - 1-bit bypass. Starts memory BIST with one expected word of staging
       SRAM 0 inverted, so the run must fail. This tests the comparators
   * - 1111 and all others
     - ``BYPASS``
     - 1 bit

The IDCODE's manufacturer field (bits 11:1) is zero and is set at chip
integration.

Configuration and counters
--------------------------

The ``ID`` register holds the block identifier 0x444345 in bits 31:8 and the
revision in bits 7:0. Release 1.1 reads revision 0x02 (``ID`` 0x44434502).
Each revision bit comes from a pair of kit tie cells, a tie-high and a
tie-low placed side by side, and is wired to one of them. You can change the
revision in a metal fix by moving a bit's connection to the other cell of its
pair, with no change to the base layers. Synthesis must keep both cells of
every pair and must not fold the revision into the read-data logic, or the bit
can no longer be changed in metal.

The core keeps three counters: chunks completed, chunks completed with an
error, and bytes written. A snapshot command copies them into registers that
the AHB side reads. A clear command zeroes them. The cold reset zeroes the
counters but not the snapshot registers, which change only as a snapshot loads
them. A chunk is counted in the
cycle after its status record is accepted, with the bytes field of its record.
A warm reset leaves the counters as they are. When a clear and a completion
meet in one core cycle, the clear wins. A snapshot and a clear in one write
take the snapshot first.

Reference model
---------------

``model/dce_model.py`` is the executable form of this specification. It
encodes chunks, decodes them as the engine does, and gives each chunk's output
bytes and status record. ``make cases`` regenerates the bench's cases in
``tests/cases/`` from it.

Peak load
---------

Peak load is the window of the bench's peak run (``test=peak``) in which all
twelve copy units copy long matches (17 bytes or more) while the four decoders
emit literals, with the banks as busy as the scheduler allows. Its power,
times 1.25, is the IR case. The write port drains at most 32 bytes per cycle
against the copy units' 96, so peak load is a burst whose length is set by
the tiles.

Each decoder takes three copy chunks of 4,096 bytes, one for each copy unit
of its slice, and then a chunk of 660 literals for the slice's fourth tile,
which gets a copy unit only when a copy ends. A decoder spends about 180
cycles on each copy chunk (its run or the next table build, whichever is
longer, and the swap), and about 55 cycles on the literal chunk's 44 tokens
before its first literal. The first two copy chunks of every slice open with
a near match (offset 16), which copies about one word every three cycles, so
that their units reach their far matches as the last decoder starts its
literals, with most of their tile left. From then on each unit copies 5 to 6
bytes per cycle, and the first tile to finish its far matches (the first of slice 0,
with 2,716 bytes left) ends the overlap after 428 cycles. The bench prints the
426 cycles that end 14 cycles before the first write address, which is how
long the completion of that tile takes to reach the write port.

.. list-table:: Peak window, from ``make peak-check``
   :header-rows: 1

   * - Figure
     - Value
   * - Printed window
     - 426 core cycles, 1,045 to 1,545 ns at 1.176 ns
   * - Overlap seen by the probes
     - 428 cycles, 2 before the window and none after it
   * - Bank accesses
     - 55.7% of the 32 bank slots per cycle (4.25 to 4.69 of 8 per slice)
   * - Copy steps granted
     - 72.4% of the cycles of the presenting units

Size
----

The first plan counted 24,000 cells for a slice and 17,000 for the top's own
logic, 113,000 in all. Synthesis of the full RTL corrected it at RTL freeze.
A slice holds about 44,000 logic cells with three copy units, and the top
about 53,000, because each of the four decoders keeps the state that a
one-symbol-a-cycle loop needs. The engine is therefore about 229,000 logic
cells (four slices and the top), twice the first plan. The size checks stand at twice the planned
figure of each level: 48,000 cells for a slice, from the first plan, and
106,000 for the top.

``scripts/unit_cells.py`` gives each unit's share of a synthesized netlist.
It counts registers, clock gates and macros by their RTL names and every gate
with the unit of the nearest named cell that it drives. The count of a level
moves by up to about 2,000 cells between syntheses of nearly equal RTL. Buffers and ties are
left out, as in the size check. The figures below come from the synthesis
of the RTL at commit 1ab2735 (``python3 scripts/unit_cells.py`` on each
``build/LEVEL/synth/synth.v``, with the unit patterns of the Makefile's
``unit-cells`` target).

.. list-table:: Slice, ``make synth-slice``
   :header-rows: 1

   * - Unit
     - Logic cells
   * - Copy units (three)
     - 22,660
   * - Fill packers (four)
     - 9,637
   * - Bank crossbar
     - 4,197
   * - Port registers and glue
     - 3,214
   * - Offset queues
     - 993
   * - Drain
     - 968
   * - BIST
     - 936
   * - Tile control
     - 917
   * - Bank wrappers and clock gates
     - 102
   * - Total
     - 43,624

.. list-table:: Top, ``make synth-top``
   :header-rows: 1

   * - Unit
     - Logic cells
   * - Decoders (four)
     - 33,037
   * - Write engine
     - 8,014
   * - Dispatch
     - 5,105
   * - Slice port drivers and glue
     - 2,619
   * - Staging
     - 1,181
   * - Stream input
     - 936
   * - BIST
     - 906
   * - AHB registers
     - 474
   * - Lane routing
     - 340
   * - TAP
     - 191
   * - Reset controller
     - 44
   * - Total
     - 52,847

RTL freeze
----------

The RTL is frozen from the commit that adds this section. The first full
sign-off runs of both levels called for its last changes: duplicated and
constant state removed from the top for its size check, and the BIST and
idle flags registered in front of their synchronizers for the crossing
check. From the freeze on, a change to ``rtl/``
needs a reason from a report, a review or a failing test, written in its
commit message, and CI checks coverage on every commit.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The table builder's slot and pick arrays are one-dimensional vectors
       (``slot_q``, ``pick_select_q``), with the same logic
     - Synthesis named the bits of the two-dimensional arrays otherwise than
       sign-off's rtl check, so 1,088 decoder registers found no partner and
       their logic rested on random runs
   * - Every test-mode bypass of a reset (``reset_bypass``) is its own kit
       cells, kept through synthesis
     - Synthesis merged the bypasses into the reset controller's hold logic
       (AND2 and OA222 gates), so ``core_por_n`` reached the core's flops
       by a path that the crossing check could not prove closed with
       ``test_mode`` at 0
   * - The dispatcher's count of released chunks per decoder is five bits
       wide instead of three
     - The ``reclaim`` bench run: a decoder that released more than seven
       short chunks while the reclaim queue's head waited on a long chunk
       wrapped the count, so the queue never popped again and the engine
       stopped taking packets
   * - The low byte of ``ID`` is the revision, taken from a tie-high or
       tie-low cell of a pair kept for each bit (``revision_ties``), and
       reads 0x02
     - Release 1.1: a revision that a metal change alone can set, so that a
       late fix can be told apart by software
   * - The table builder's count of used symbols is a tree of adders written
       as gates (``ripple_add``), with the same function
     - Sign-off's rtl check left the next state of ``left_q`` undecided in
       every decoder (20 of 47,156 compare points), and these rested on random
       runs. Written with ``+``, the tree was merged into one sum of 32 bits,
       which synthesis and the check's reader each built as a compressor tree
       of its own. The two trees share no signal, and the check's SAT step
       could not prove them equal within its conflict limit
   * - The stream loops' count of bits left (``remaining_q`` in
       ``huff_stream``) stays at zero once a code runs past the stream's
       end, and the check for 128 or more bits left after the last symbol
       is made only when that symbol's code fits
     - A chunk whose last literal or token code, or last two codes, ended
       past the stream's end gave ``COUNT`` instead of ``OVERRUN``. The
       count wrapped in 16 bits, so the count error rose as the last code
       was found, before the packer took the code past the end. The decoder
       bench's cases ``overrun_last`` and ``overrun_tail`` failed
   * - A fabric reset clears the AHB slave's pending flags and registers
       but no longer ends an open ``CTRL`` or ``CMD`` request, which falls at
       its acknowledge or, under a fabric reset, while the core is in reset.
       ``ctrl_held``, ``snapshot_held`` and ``clear_held`` have no reset and
       load only as their request rises
     - A fabric reset just after a ``CTRL`` write cleared the request and
       ``ctrl_held`` while the core was taking the word, so the core loaded 0
       and the engine stayed disabled until ``CTRL`` was written again. A
       cut ``CMD`` could clear some counter bits and not others. The new
       sweeps of ``tb_ahb_regs`` failed 36 cuts
   * - The TAP's ``fault_held`` has no reset and loads only as the start
       request rises
     - TRST cleared the fault select with the request, so a start already in
       the core's synchronizer ran without the fault (``tb_jtag_tap``, 9
       cuts)
   * - ``STATUS.BIST_DONE`` and ``BIST_FAIL``, and the ``MBIST_STATUS``
       word, each come from one register that loads only when three
       successive synchronized samples agree
     - Done and fail crossed on synchronizers of their own, so a poll could
       read 0x18 (done without fail) for a failed run (``tb_ahb_regs``, 348
       reads) and Capture-DR a word the core never held (``tb_jtag_tap``,
       236 captures)
   * - The write engine's snapshot registers (``snap_chunks``,
       ``snap_errors``, ``snap_bytes``) have no reset and load only with a
       ``SNAPSHOT``
     - The cold reset cleared them, and with them the acknowledge, after the
       fabric side had already synchronized that acknowledge, so the fabric
       side copied them while they changed and ``CHUNKS`` could read
       0x00010000 for a count of 0x00010001. The new sweep of ``tb_ahb_regs``
       failed 153 of 2,406 counter reads
   * - A core reset keeps a ``CMD`` acknowledge that is high until the
       synchronized request falls, and raises none (``cmd_ack`` in
       ``ahb_regs``)
     - A warm reset cleared the acknowledge after the fabric side had
       synchronized it, and when the reset ended the core took the same
       request again and reloaded the snapshot registers within one core
       period of the fabric edge that copied them, so ``CHUNKS`` could read
       0x00010000 for counts of 0x0001FFFF and 0x00020000. The warm-reset
       sweeps of ``tb_ahb_regs`` failed 135 of 11,082 counter reads with the
       crossing's delays and 102 of 11,082 with the fabric clock at 5.0 ns
   * - The reset controller's comment on the hold length states when the
       fabric side sees it
     - It said the fabric side always sees a four-cycle hold, which is true
       only while a fabric period is shorter than about four core periods
