Runs
====

Every run below went through the floorplan and placement stages of
``flow/`` (``make place-slice``, ``make place-top``) on four threads. Slack is
at SS after placement, with ideal clocks and wires estimated from the
placement. Hold is the worst hold slack under ideal clocks before the tree,
so it only shows that nothing is badly wrong. Overflow is that of a global
route made after placement and not saved. Area is the placed design area,
macros, taps and slices included, and utilization is that area over the core.
The band figure of the top is its cells over the free area of the band.

Runs ``place-2`` to ``place-5`` used the slice netlist of the RTL with three
copy units and the 73-bit scan port, synthesized before the later changes to
``copy_unit.sv``, ``bank_xbar.sv`` and ``dce_slice.sv``, which were neither
synthesized nor placed here. No run here has a clock tree, routing or
extracted parasitics, and no DRC was run, so the table has no DRC column yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What changed
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Area (um2)
     - Utilization
   * - ``place-1``
     - slice
     - first flow run, four copy units, 8 chains, 173.2 x 108.5 um
     - placement
     - +56.6
     - 0
     - not read
     - 0 (5.5% of the die above 100%)
     - 12,229
     - 66%
   * - ``place-1``
     - top
     - first flow run, 360 x 315 um
     - placement
     - -71.8
     - -16,090.6
     - not read
     - not read
     - 93,721
     - 84%
   * - ``place-2``
     - slice
     - three copy units, 12 chains, clock gates on ``scan_en``,
       188.8 x 118.0 um, density 0.55, long nets above 100 um buffered
     - placement
     - +43.8
     - 0
     - -6.8
     - 0 (1.3%)
     - 11,554
     - 52%
   * - ``place-3``
     - slice
     - long nets above 180 um buffered
     - placement
     - +36.4
     - 0
     - -6.8
     - 0 (1.2%)
     - 11,537
     - 52% (51.8% by the floorplan check)
   * - ``place-3``
     - top
     - synthesized against the slice's SS view, 25 chains, band 95.85 um,
       die 390.7 x 335.1 um, density 0.55, long nets above 180 um buffered
     - placement
     - -117.6
     - -11,253.3
     - -6.3
     - 0 (1.6%)
     - 108,071
     - 84%, band 39.5% by the placer
   * - ``place-4``
     - top
     - no buffering of long nets by length
     - placement
     - -84.0
     - -8,248.7
     - -6.4
     - 0 (1.5%)
     - 108,050
     - 84%
   * - ``place-5``
     - top
     - density 0.7
     - placement
     - -27.5
     - -1,550.9
     - -5.5
     - 0 (1.4%)
     - 107,993
     - 83%, band 37.8%

The slice of ``place-3`` and the top of ``place-5`` are the current layouts.
Both stages gave the same results again on a rerun from the same inputs.

.. list-table:: Run times of the current layouts
   :header-rows: 1

   * - Step
     - Slice
     - Top
   * - Synthesis
     - not rerun
     - 34 s
   * - Floorplan
     - 3 s
     - 9 s
   * - Placement, with the congestion estimate
     - 21 s
     - 56 s
   * - Abstract, one corner
     - 4 to 5 s
     -

Records
-------

.. list-table::
   :header-rows: 1

   * - Record
     - Runs
     - Decided
   * - ``slice_size.rst``
     - ``place-1``, ``place-2``, ``place-3``
     - the slice core of 188.8 x 118.0 um
   * - ``scan_clock_gates.rst``
     - ``place-2``, ``place-3``
     - the clock gates' test enable on ``scan_en``, the chains of both levels
   * - ``top_placement.rst``
     - ``place-3``, ``place-4``, ``place-5``
     - the top's density and buffering of long nets, and the logic depth
       reported to the RTL
   * - ``placement_checks.rst``
     - bad inputs under ``build/check_bad``
     - the checks that stop the placement stage
   * - ``early_signoff.rst``
     - ``place-3`` (slice), the top's netlist
     - the early sign-off verdicts
