Scan with the clock gates
=========================

Runs ``place-2`` (slice) and ``place-3`` (top).

Synthesis ties the test enable (SE) of the clock gates that it infers to a
tie-low cell. In the first flow run the flip-flops behind those gates would
not have shifted, and repair had to buffer the tie net itself::

    Tie cells held too many pins or too much wire: added 1393 ... buffers behind them.

The scan step now connects SE of every clock gate to ``scan_en`` when it
swaps the flip-flops, and repair builds one buffer tree for the flip-flops
and the gates together. The ports are those of the current RTL: 12 chains in
the slice and 73 scan bits at the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Clock gates, of which inferred with SE tied low
     - 1,173, 1,161
     - 1,670, 1,660
   * - Scan flip-flops
     - 7,041
     - 15,642
   * - Flip-flops kept off the chains
     - 0
     - 71 (TAP, reset synchronizers, first synchronizer stages)
   * - Chains
     - 12 of 586 to 587
     - 1 of 140 on ``fabric_clk``, 24 of 645 to 646 on ``core_clk``
   * - Loads of the ``scan_en`` tree
     - 8,214, at most 50 pins on one net
     - 17,312
   * - Buffers behind tie cells
     - 129 (1,393 in ``place-1``)
     - 24

``make check-floorplan-slice`` and ``make check-floorplan-top`` trace every
chain from its ``scan_in`` to its ``scan_out``, and every SE pin to
``scan_en``. Both passed on the current layouts.

Not checked: no chain has been flushed in simulation, and the scanned
netlists have not been proved equal to the RTL yet.
