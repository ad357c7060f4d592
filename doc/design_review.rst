Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each row gives the failing case, its severity, the
fix that the plan and the specification now carry, and the bench run,
assertion or flow run that covers it. Bench runs are named by their plusarg
(``test=NAME``). Rows marked "open" are not yet covered by a passing run; the
README lists them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tile drained through one 64-bit port took 512 cycles per 128-beat
       burst, capping output at 8 bytes per cycle
     - high
     - The drain reads four banks per cycle into 256-bit beats (``drn_data``)
     - ``test=sustained`` (``output_bytes_per_kcycle``), ``test=peak``
   * - R2
     - Two per-bank arbiters granted two copy units one destination write
       slot of bank 5 in the same cycle
     - high
     - One scheduler grants a source read with its destination slot against
       a six-cycle reservation table
     - Assertion in the bank crossbar that no write slot is booked twice;
       back-to-back identical chunks in ``test=limits``
   * - R3
     - Offset 1 at output position 16 needs byte 15, which the output
       register no longer held
     - high
     - A 16-byte window and a scoreboard of the unit's pending writes
     - Offsets 1 to 16 at all eight alignments in ``test=limits``
   * - R4
     - A match ending mid-word waits for the next record's literals, so a
       grant-to-write bound of 6 cycles failed
     - medium
     - The bound counts from the last byte becoming available
     - Assertion in the copy unit on every destination word, in every run
   * - R5
     - A fifth copy unit never gets work, since a slice has four tiles
     - medium
     - ``COPY_UNITS`` is 3 or 4, chosen by trial synthesis
     - Trial synthesis record in ``runs/``
   * - R6
     - A serial table build and an unstated data mix gave 9.3 bytes per
       cycle
     - medium
     - The table is built during the previous decode, in a ring of 512
       slots, and the sustained mix is fixed
     - ``test=sustained``
   * - R7
     - A core reset mid-burst broke the AXI write channel and the input
       framing
     - high
     - Ordered warm reset, started bursts completed with zero strobes,
       ``stream_in`` drops to the next ``tlast``
     - ``test=core_reset``
   * - R8
     - BIST during traffic overwrote staging, tables, queues and tiles
     - high
     - BIST waits for the engine to be idle with ``s_axis_tready`` low
     - ``test=bist`` (request during traffic)
   * - R9
     - The first AHB access after a fabric reset and the first TAP moves
       after TRST were lost in synchronizers
     - medium
     - ``fabric_rst_n`` resets the slave directly, ``jtag_trst_n`` resets the
       TAP asynchronously
     - ``test=fabric_reset``, ``test=bist``
   * - R10
     - The plan misstated the cell ceiling
     - medium
     - Both the locked ceiling and the 1.5 factor of the size check are
       stated
     - Trial synthesis record in ``runs/``
   * - R11
     - Sign-off adds the specification's SRAM power to the Liberty power
     - medium
     - The grid is sized on the same sum, and wrappers gate idle macro clocks
     - The power grid document, which sizes the grid on the same sum and
       sets it against sign-off's power of the routed slice (53.4 mW against
       the model's 49.5 mW, ``runs/full_signoff.rst``)
   * - R12
     - A chunk with an odd beat count waited for the next chunk's first beat
     - low
     - Each chunk starts on a new staging word
     - Odd-beat last chunk in ``test=limits``
   * - R13
     - A packet far over 288 beats filled staging and hung the engine
     - low
     - ``stream_in`` cuts at beat 288 (status ``TRUNC``)
     - 1,100-beat packet in ``test=errors``
   * - R14
     - A one-sided reset turned a toggle handshake into a false pulse
     - low
     - Four-phase handshakes, both ends cleared by their own domain's reset
     - ``test=fabric_reset``
   * - R15
     - A pattern matching no code could stall the length loop
     - low
     - ``NOCODE`` error, and the loop never advances by zero
     - ``test=errors``; assertion in the decoder
   * - R16
     - Wrong header counts or a long match could write outside the tile
     - low
     - Fill and copy stop at the output length
     - ``test=errors``
   * - R17
     - Shifted state stayed in functional flip-flops after scan
     - low
     - A cold reset is required after scan
     - ``make scan-sim`` on the final netlists: 16 slice chains, 89 top
       chains, then a chunk after the cold reset (``runs/full_signoff.rst``)
   * - R18
     - Eight top chains could not hold the top's flip-flops at 700 each
     - low
     - The top's chain count follows its flip-flop count
     - Floorplan check script, scan chains
   * - R19
     - The crossbar stripe lost M6 to straps and the top's reservation
     - low
     - The reservation stripes lie over the bank rows
     - Slice global-route congestion in the run records (peak layer use
       27.7%, no overflow)
   * - R20
     - The drop along slice M6 between the top's M7 straps was measured at
       neither level
     - low
     - Slice power pins at M7 crossings, or an M7 pitch of 10 um bounded in
       the grid document
     - The power grid document: slice fed only where M7 crosses its M6
   * - R21
     - Hold buffers at SRAM inputs were not in the area estimate
     - low
     - Pin channels leave room for them
     - Routed slice's hold report in the run records (hold buffers in the
       pin channels, hold +6.8 ps at FF)
   * - R22
     - About 270 south-edge signals in one 10 um channel
     - low
     - They may also run on M7 over the southern slices
     - Top placement and pin check
   * - R23
     - The top's IR share rested on an untested estimate
     - low
     - The grid document estimates it before the grid is built
     - The power grid document's estimate and the placed top's drop (1.27%
       at peak)
   * - R24
     - The offset queue holds 320 items, and a waiting mover delays staging
       reclaim
     - low
     - Stated in the budget
     - ``test=matches600``
   * - R25
     - Sign-off counts one slice instance's power for every slice
     - low
     - The peak run loads all four slices equally
     - ``test=peak``; the four slices' power in the power grid document
       (within 10%)
   * - R26
     - Staging holds only three of the largest chunks
     - low
     - None: the staging size is the requirement's
     - Documented in the specification's budgets
   * - R27
     - Throughput falls for short chunks and offsets of 8 to 32
     - low
     - None: the target is for 4 KB chunks
     - Documented; the peak run uses long offsets
   * - R28
     - A short sustained run is dominated by its ramp
     - low
     - At least 64 chunks
     - ``test=sustained``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - State that must survive a warm reset (write engine counters,
       ``stream_in``'s packet-open flag) was never initialised, so a random
       power-up value could hang the engine or drop the first packet
     - high
     - A cold reset input, ``core_por_n``, clears that state; it is required
       at power-up, after scan and when a neighbour is reset
     - Every bench run starts from a cold reset; gate-level runs start from
       random states
   * - S2
     - After a short warm reset, the write engine entered its postponed
       reset late and cleared a new chunk's state
     - high
     - The whole core domain is held in reset until the write engine has
       finished, then leaves reset in one cycle
     - ``test=core_reset`` with a slow write response
   * - S3
     - A warm reset withdrew a waiting AXI address and changed a stalled data
       beat
     - high
     - A burst counts as started at AWVALID or its first WVALID; presented
       address and beat hold until accepted; strobes are zeroed from the
       next beat
     - ``test=core_reset`` with ``awready`` and ``wready`` low at the reset
   * - S4
     - The peak run had no steady window at full copy load, so the grid
       could be sized too small
     - medium
     - The peak window covers only the cycles in which all sixteen copies
       overlap
     - ``test=peak``
   * - S5
     - An asynchronously asserted reset into synchronous loads could be seen
       on different edges
     - medium
     - Assertion and release are both synchronized
     - ``reset_sync``; sign-off's crossing check, which verifies
       ``core_rst_n`` as a reset crossing and lists ``core_por_n`` as not
       verified, since synthesis merged its test-mode bypass into gates
       (``runs/full_signoff.rst``)
   * - S6
     - An AHB command written during or just after a core reset was
       accepted and lost
     - medium
     - Commands stay pending in the fabric domain until the core
       acknowledges them
     - ``test=regs``

Changes after trial synthesis
-----------------------------

These changes to the plan were worked through in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The slice holds about 10,000 flip-flops, so 8 chains would hold about
       1,250 each, above 700
     - medium
     - 16 chains per slice and an 89-bit scan port at the top
     - Floorplan check script, scan chains
   * - C2
     - With copy units that took about 15 cycles per short match, tiles stayed
       busy for 1,600 cycles after their fill, and the sustained run gave 9.7
       bytes per cycle
     - high
     - Packed-stream prefetch, records decoded ahead and two-piece word steps
       (5.5 bytes per cycle per unit on the sustained mix)
     - ``test=sustained``
   * - C3
     - Three copy units were nearest the planned 24,000 cells, but the slice
       synthesizes to about 43,000 cells, so the planned core gave 62%
       utilization
     - medium
     - The planned size is corrected: the slice core is 206.1 x 128.8 um at
       52%
     - Floorplan check script, utilization
   * - C4
     - The four decoders alone take about 35,000 cells, twice the whole top's
       planned 17,000, so the top exceeds the size check's 51,000
     - medium
     - Duplicated and constant state removed (55,883 to 53,182 logic
       cells); the function is kept and the remaining miss is listed
     - Sign-off size check (open, ``runs/full_signoff.rst``)
