Unit interfaces
===============

This page gives the interfaces between units inside the top level that are not
visible at the engine's ports. The slice's own ports are in :doc:`interface`.
Every unit runs on ``core_clk`` with the synchronous active-low reset ``rst_n``
from the core reset controller, unless stated otherwise.

Source layout
-------------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/common``
     - SRAM wrappers, ``clock_gate``, ``sync_bit``, ``reset_sync``
   * - ``rtl/decoder``
     - ``huff_decoder`` and its parts
   * - ``rtl/slice``
     - ``dce_slice`` and its units
   * - ``rtl/top``
     - ``dce_top`` and the band's other units
   * - ``models``
     - Simulation models of the four macros

SRAM wrappers
-------------

Each wrapper takes the functional port and a BIST port, and passes the BIST
port to the macro while ``bist_enable`` is high. Read data appears in the
cycle after the read and is valid for that cycle only. A read of a word in the
cycle of a write to it returns the old word.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Functional port
     - BIST port
   * - ``sram_sp_256x64``, ``sram_sp_256x256``
     - ``ce``, ``we``, ``addr[7:0]``, ``wdata``, ``rdata``
     - ``bist_enable``, ``bist_ce``, ``bist_we``, ``bist_addr``,
       ``bist_wdata``
   * - ``sram_rf_64x64``, ``sram_rf_128x64``
     - ``ren``, ``raddr``, ``rdata``, ``wen``, ``waddr``, ``wdata``,
       ``wmask`` (1 writes the bit)
     - ``bist_enable``, ``bist_ren``, ``bist_raddr``, ``bist_wen``,
       ``bist_waddr``, ``bist_wdata`` (all bits written)

Every wrapper also has ``clk`` and ``scan_en``, the test enable of its clock
gates. The wrappers are instantiated in ``dce_top`` and ``dce_slice`` beside
the memory BIST controllers, and the units reach them through their own ports.

Decoder (``huff_decoder``)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - Chunk command. The decoder takes a new command while it still decodes
       the previous chunk
   * - ``cmd_base``
     - in
     - 9
     - Staging word that holds beats 0 and 1
   * - ``cmd_lit_beats``, ``cmd_tok_beats``
     - in
     - 9
     - Stream lengths in beats
   * - ``cmd_lit_count``, ``cmd_tok_count``, ``cmd_match_count``
     - in
     - 13
     - Header counts
   * - ``cmd_slice``, ``cmd_tile``
     - in
     - 2
     - Destination tile, copied to the lane and to ``done``
   * - ``rd_req``, ``rd_addr``
     - out
     - 1, 9
     - Staging read request
   * - ``rd_gnt``
     - in
     - 1
     - The request is taken in this cycle
   * - ``rd_valid``, ``rd_data``
     - in
     - 1, 256
     - Read data, exactly two cycles after the grant
   * - ``release_valid``
     - out
     - 1
     - One pulse per chunk once its last staging read has been granted
   * - ``done_valid``
     - out
     - 1
     - One pulse per chunk, no later than its ``lane_last``
   * - ``done_err``
     - out
     - 4
     - Status code found by the decoder (1, 2, 3 or 6), or 0
   * - ``done_slice``, ``done_tile``
     - out
     - 2
     - Tile of the finished chunk
   * - ``lane_valid``, ``lane_data``, ``lane_bytes``, ``lane_last``
     - out
     - 1, 16, 2, 1
     - Packed-stream bytes, first byte lowest, as on the slice's ``sym_``
       lanes. ``lane_last`` comes exactly once per chunk
   * - ``lane_slice``, ``lane_tile``
     - out
     - 2
     - Destination of the transfer
   * - ``tbl_ren``, ``tbl_raddr``, ``tbl_rdata``
     - out, out, in
     - 1, 6, 64
     - Symbol table read port
   * - ``tbl_wen``, ``tbl_waddr``, ``tbl_wdata``, ``tbl_wmask``
     - out
     - 1, 6, 64, 64
     - Symbol table write port
   * - ``idle``
     - out
     - 1
     - No chunk held or in progress

Beat ``b`` of the chunk is in staging word ``(cmd_base + b/2) mod 512``, half
``b mod 2``. The lengths are beats 2 to 17, the literal stream starts at beat
18 and the token stream at beat ``18 + cmd_lit_beats``. A stream of zero beats
is valid when its count is zero.

Staging arbitration
-------------------

``staging`` serves one access per SRAM per cycle. Writes from ``stream_in``
come first. Reads from the four decoders, the header reader and the offset
mover are granted round robin among requests to the same SRAM. Read data
returns from a register, two cycles after the grant.
