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
       cells). The top's planned size was then corrected to the synthesized
       53,000 cells, with a ceiling of 106,000 (the specification's Size
       section)
     - Sign-off size check

Review of the first full pass
-----------------------------

The first whole sign-off runs of both levels and their records were worked
through in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The rtl check paired 1,088 decoder registers with none of the RTL,
       because synthesis named the bits of the table builder's
       two-dimensional arrays otherwise. A ``[[retimed]]`` entry then moved a
       third of the top's registers from proof to random runs, though nothing
       was retimed
     - high
     - The arrays are one-dimensional vectors with the same logic, and the
       entry is removed
     - Sign-off rtl check of the top: a run of its own on ``route-top-9``
       (pass), then the whole runs (``runs/closure.rst``)
   * - F2
     - Synthesis merged the reset synchronizers' test-mode bypass into the
       hold flags' gates (AND2, and OA222 with a consensus term), so
       ``core_por_n`` reached core flops by a path that the crossing check
       could not prove closed, and the crossing was listed as ``other``,
       which is not verified
     - medium
     - Each bypass is its own kit cells (INVx1 and AO22x1) in a kept
       ``reset_bypass`` instance, and ``core_por_n`` is listed under the
       ``reset`` scheme
     - Sign-off crossings check of the top: a run of its own on
       ``route-top-9`` (pass), then the whole runs (``runs/closure.rst``)
   * - F3
     - The peak window was the 100 cycles before the first write address,
       and nothing showed that every copy unit copied a long match in it
     - high
     - The peak case brings all twelve copy units to long matches while
       all four decoders emit literals, for a window of 426 cycles. The
       current model was rebuilt on it (run ``power-2``) and the grid stays
       as sized (the power grid page, Peak run of the closure)
     - ``make peak-check`` (probes bound inside the design, every cycle of
       the window); sign-off's power and IR checks and ``make check-targets``
       on the whole runs
   * - F4
     - The slice's mutants reached 24 of 30 by the design's own bench,
       against the release bar of 26
     - medium
     - The ``fill_queues`` run loads slice 0's four fill queues at two bytes
       a cycle, which catches the two survivors that only the slice port
       bench caught
     - Sign-off mutants check of the slice, in its whole run and its
       release run (``runs/closure.rst``)
   * - F5
     - The decoder unit bench's ``model_full`` and ``case_peak0`` (now ``case_peak_short0``) exceeded
       the 100-cycle per-chunk allowance by up to 254 cycles, with no traced
       cause
     - low
     - Traced: the decoder waits while two chunks' tables need more than the
       ring's 512 slots, and while the next table's build outlasts a short
       chunk's decode. Both are the specified behaviour, so the misses stay
       listed with their cycle budgets, and the specification now names the
       second cause. The slice's ``sustained_crowded`` is traced to three
       tiles filling and copying at once on shared banks
     - Unit benches (listed misses, the test page)
   * - F6
     - The routed top showed the write engine at the centre of the band and
       the ``m_axi_`` ports driven across about 100 um, while the floorplan
       placed the AXI write registers at the east edge
     - low
     - No region was added. In ``route-top-9`` the write data registers
       sit at the east edge (94 to 99.6% of the die width) and the address
       registers 99 to 136 um from their pins, and every ``m_axi_`` output
       meets setup with at least 155.9 ps at SS. The floorplan page gives
       the measured positions instead of the planned ones
     - The floorplan page (final DEF of ``route-top-9`` and a timing
       session on its ``m_axi_`` ports)
   * - F7
     - Twelve groups of a 4 KB matches-only chunk and three short chunks
       hung the engine: a decoder released more than seven short chunks
       while the reclaim queue's head waited on a long chunk, its three-bit
       count of released chunks wrapped, and the queue never popped again
     - high
     - The count is five bits, enough for all sixteen queue entries (a
       change after the RTL freeze, listed in the specification)
     - ``test=reclaim``, which fails on the earlier RTL
