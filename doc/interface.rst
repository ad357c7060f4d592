Interface
=========

This page gives every port and register of ``dce_top`` and every port of the
slice partition ``dce_slice``, fully enough to verify the engine from its pins.
Where two requests can meet on one address or resource, the outcome is given,
or the order is stated to be free. Bit 0 of any byte lane is its least
significant bit, and multi-byte fields are little-endian.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, 850 MHz
   * - ``core_por_n``
     - in
     - 1
     - Cold reset of the core domain, active low, synchronized inside
   * - ``core_rst_n``
     - in
     - 1
     - Warm reset of the core domain, active low, synchronized inside
   * - ``fabric_clk``
     - in
     - 1
     - AHB clock, 500 MHz
   * - ``fabric_rst_n``
     - in
     - 1
     - AHB reset (HRESETn), active low, released synchronously to ``fabric_clk``
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``
     - in
     - 1
     - Test access port
   * - ``jtag_tdo``
     - out
     - 1
     - Test data out, changes on the falling edge of ``jtag_tck``
   * - ``jtag_trst_n``
     - in
     - 1
     - TAP reset, asynchronous, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 89
     - Scan chains: bits 63:0 are the slices' (``16*s`` to ``16*s+15`` for
       slice ``s``), bits 88:64 the top's own, bit 64 the fabric domain's

Compressed stream (AXI4-Stream slave, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``s_axis_tvalid``
     - in
     - 1
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - Beat accepted when both are high. Low in reset, while the engine is
       disabled, during memory BIST and while staging is full
   * - ``s_axis_tdata``
     - in
     - 128
     - Beat data
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a chunk

Output write (AXI4 master, write channels only, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1
     - Address handshake
   * - ``m_axi_awaddr``
     - out
     - 48
     - Destination, 4 KB aligned
   * - ``m_axi_awlen``
     - out
     - 8
     - Beats minus one, 0 to 127
   * - ``m_axi_awsize``
     - out
     - 3
     - Always 5 (32 bytes)
   * - ``m_axi_awburst``
     - out
     - 2
     - Always 1 (INCR)
   * - ``m_axi_awcache``, ``m_axi_awprot``
     - out
     - 4, 3
     - From the ``CTRL`` register
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1
     - Data handshake
   * - ``m_axi_wdata``
     - out
     - 256
     - Byte ``i`` of a beat in bits ``8i+7`` to ``8i``
   * - ``m_axi_wstrb``
     - out
     - 32
     - All ones, except above ``out_len`` in the last beat, and zero in beats
       completed during a warm reset
   * - ``m_axi_wlast``
     - out
     - 1
     - Last beat of a burst
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1
     - Response handshake. ``m_axi_bready`` is high except in a cold reset
   * - ``m_axi_bresp``
     - in
     - 2
     - OKAY, EXOKAY count as success, SLVERR and DECERR as ``WRESP``

Write data never leads its address by more than the four-burst window, and
no beat of a burst is sent before that burst's address is presented. At most
four bursts are outstanding. Responses are expected in order (one ID).

Status (valid/ready, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``sts_valid``, ``sts_ready``
     - out, in
     - 1
     - A record is transferred when both are high. Once raised, ``sts_valid``
       and ``sts_data`` hold until accepted, a warm reset included
   * - ``sts_data``
     - out
     - 64
     - Status record, below

.. list-table:: Status record
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Tag from the header
   * - 19:16
     - Status code (:doc:`spec`, Errors)
   * - 44:32
     - Bytes written: ``out_len`` for code 0, else 0
   * - all others
     - 0

One record is sent for each chunk, in completion order. Chunks finish out of
order, so the order of records is free: match them by tag.

Configuration (AHB-Lite slave, ``fabric_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select
   * - ``ahb_haddr``
     - in
     - 8
     - Byte address within the register block
   * - ``ahb_htrans``
     - in
     - 2
     - NONSEQ and SEQ start a transfer, IDLE and BUSY do not
   * - ``ahb_hwrite``
     - in
     - 1
     - Write
   * - ``ahb_hsize``
     - in
     - 3
     - 0, 1 or 2: byte, halfword or word. Larger sizes act as a word
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - The previous transfer has completed
   * - ``ahb_hreadyout``
     - out
     - 1
     - Always 1: the slave inserts no wait states
   * - ``ahb_hresp``
     - out
     - 1
     - Always 0 (OKAY)
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data, in the data phase

A write to a byte or halfword changes only the addressed bytes. Reads of
unmapped addresses return 0, and writes to them are ignored. The slave
captures an address phase in the first cycle after ``fabric_rst_n`` rises.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x44434502
     - 31:8 block identifier (0x444345), 7:0 revision
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - 0 ``ENABLE``, 7:4 ``AWCACHE``, 10:8 ``AWPROT``
   * - 0x08
     - ``CMD``
     - WO
     - 0
     - 0 ``SNAPSHOT``, 1 ``CLEAR``. Reads 0
   * - 0x0C
     - ``STATUS``
     - RO, W1C
     - see below
     - 0 ``CORE_RESET`` (W1C), 1 ``CFG_BUSY``, 2 ``CMD_BUSY``, 3 ``IDLE``,
       4 ``BIST_DONE``, 5 ``BIST_FAIL``, 6 ``CORE_IN_RESET``
   * - 0x10
     - ``CHUNKS``
     - RO
     - 0
     - Chunks completed, at the last snapshot
   * - 0x14
     - ``ERRORS``
     - RO
     - 0
     - Chunks completed with a nonzero status code, at the last snapshot
   * - 0x18
     - ``BYTES``
     - RO
     - 0
     - Bytes written, at the last snapshot, modulo 2^32

Bits not listed read 0, and writes to them are ignored.

``CTRL`` is sent to the core after each write, and again after each core
reset. A core reset clears the core's configuration, so the engine stays
disabled until the core has taken the value sent after it. ``CFG_BUSY`` is 1
from the write until the core has taken the value. Several writes while it
is busy are merged, and the core takes the last value. ``AWCACHE`` and
``AWPROT`` may change only while ``ENABLE`` is 0 and ``IDLE`` is 1. Clearing
``ENABLE`` stops ``s_axis_tready`` at the next packet boundary, and chunks
already accepted complete.

``CMD`` bits are held pending until the core has acted on them, shown by
``CMD_BUSY``. A command written again while it is pending is carried out once.
Commands pending together are carried out in one step, ``SNAPSHOT`` first,
whatever the order of their writes. A command written in the cycle in which
its pending run is acknowledged may be carried out once more.
``SNAPSHOT`` copies the three counters, which appear in ``CHUNKS``, ``ERRORS``
and ``BYTES`` when ``CMD_BUSY`` falls. Commands written while the core is in
reset are carried out after it. A ``SNAPSHOT`` cut by a core reset, cold or
warm, gives each register a value that the core held: the counters before the
reset, or those after it, which are 0 after a cold reset.

``CORE_RESET`` is set when the core domain enters reset, cold or warm, and is
cleared by writing 1. When a set and a clear meet in one cycle, the set wins.
A core reset already in progress when ``fabric_rst_n`` rises does not set it.
``CORE_IN_RESET``, ``IDLE``, ``BIST_DONE`` and ``BIST_FAIL`` are synchronized
copies of core state, a few fabric cycles late. ``IDLE`` is 1 when staging is
empty, no chunk is in flight and no write is outstanding. A status record
waiting for ``sts_ready`` counts as a chunk in flight.

A fabric reset returns every register to its reset value and clears every
pending flag. The core keeps its configuration and counters. A fabric reset
while ``CORE_IN_RESET`` is 1 also clears the ``CTRL`` value due after the
core reset, so nothing is sent, ``CTRL`` reads 0 and the engine stays
disabled until ``ENABLE`` is written, as after power-up. A request that
is open at the reset still completes, so a ``SNAPSHOT`` open then can fill
``CHUNKS``, ``ERRORS`` and ``BYTES`` after it.

Slice ports (``dce_slice``)
---------------------------

Every slice port is registered inside the slice, which owns 25% of the period
on each side. All are on ``core_clk``. Tile numbers are 0 to 3 within the
slice.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset from the top's reset controller, active low,
       registered inside the slice, so inputs are taken from the second edge
       at which it is high
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - Scan chains
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan enable (clock gates' test enable) and test mode
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse: run March C- on the ten macros. Only given while idle
   * - ``bist_done``, ``bist_fail``
     - out
     - 1
     - Done rises when the run ends and holds until the next start. Fail is
       valid with done
   * - ``cmd_valid``
     - in
     - 1
     - Tile command. Given only for a free tile
   * - ``cmd_tile``
     - in
     - 2
     - Tile
   * - ``cmd_out_len``
     - in
     - 13
     - 1 to 4096
   * - ``cmd_packed_len``
     - in
     - 13
     - ``2 * match_count + lit_count``, at most ``cmd_out_len``
   * - ``cmd_match_count``
     - in
     - 13
     - Matches in the chunk
   * - ``sym_valid``
     - in
     - 4
     - Decoder lane ``l`` carries bytes for tile ``sym_tile[2l+1:2l]``
   * - ``sym_data``
     - in
     - 64
     - Lane ``l`` in bits ``16l+15`` to ``16l``, first byte lowest
   * - ``sym_bytes``
     - in
     - 8
     - Lane ``l``'s byte count (0, 1 or 2) in bits ``2l+1`` to ``2l``
   * - ``sym_last``
     - in
     - 4
     - The lane's packed stream for the tile ends with this transfer
   * - ``sym_tile``
     - in
     - 8
     - Lane ``l``'s tile in bits ``2l+1`` to ``2l``
   * - ``off_valid``
     - in
     - 1
     - One offset queue word
   * - ``off_tile``
     - in
     - 2
     - Tile
   * - ``off_data``
     - in
     - 60
     - Five 12-bit items, the first in bits 11:0
   * - ``off_items``
     - in
     - 3
     - Items in the word: 5, or 0 for an empty last word
   * - ``off_last``
     - in
     - 1
     - Last word of the tile's offset stream
   * - ``off_ready``
     - out
     - 4
     - Tile ``t``'s queue has room for eight more words. The top sends at most
       four words to a tile after seeing its bit low
   * - ``drn_req_valid``
     - in
     - 1
     - Drain or release a completed tile. Given only while no drain is in
       progress in the slice. A drain is in progress from ``drn_req_valid``
       until its ``cpl_free_valid``
   * - ``drn_req_tile``
     - in
     - 2
     - Tile
   * - ``drn_req_beats``
     - in
     - 8
     - Beats to send (1 to 128), or 0 to release the tile without data
   * - ``drn_credit``
     - in
     - 1
     - One more beat may be sent. The slice's credit count is 0 after reset.
       It holds up to 511 credits, and credits left after a drain serve the
       next
   * - ``drn_valid``
     - out
     - 1
     - One drain beat
   * - ``drn_data``
     - out
     - 256
     - Tile bytes ``32k`` to ``32k+31`` of beat ``k``
   * - ``drn_last``
     - out
     - 1
     - Last beat of the drain
   * - ``cpl_valid``
     - out
     - 1
     - A tile is complete
   * - ``cpl_tile``
     - out
     - 2
     - Tile
   * - ``cpl_err``
     - out
     - 4
     - Status code found in the slice (3, 4, 5 or 6), or 0
   * - ``cpl_free_valid``
     - out
     - 1
     - A tile has been drained or released and can be commanded again
   * - ``cpl_free_tile``
     - out
     - 2
     - Tile

A lane's transfers for one tile are in packed-stream order. Several lanes may
write to one slice in the same cycle, each to its own tile. The offset words
of one tile arrive in stream order. ``sym_last`` and ``off_last`` each come
exactly once for every command, with or without data. Two commands, a command
and a drain request, or completions of several tiles may meet in one cycle,
and each is taken. Bytes that a lane sends past ``cmd_packed_len`` are
dropped.
