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
synthesized nor placed here. The placement runs have no clock tree, routing
or extracted parasitics, so their table has no column for markers; the runs
after placement are in the second table.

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

   * - ``place-6``
     - slice
     - netlist synthesized again (faster copy units, 16 chains, 9,989
       flip-flops), 206.1 x 128.8 um
     - placement
     - +84.4
     - 0
     - -6.8
     - 0 (2.0%)
     - 13,813
     - 52%
   * - ``place-6``
     - top
     - netlist synthesized again against the SS view of ``route-5``, 89-bit
       scan port
     - placement
     - -359.7 (scan ports, see ``top_routing.rst``)
     - -438.5
     - +5.9
     - 0 (1.1%)
     - 124,023
     - 83%

The slice and the top of ``place-6`` are the current placements. Both stages
gave the same results again on a rerun from the same inputs. The power grid
of ``place-6`` and of every later run is that of the committed
``flow/scripts/pdn.tcl``, with the grid settings in the levels' settings as
they stood at the run.

Clock tree, routing and finish
------------------------------

These runs went on from a placement through ``make cts-slice``,
``route-slice`` and ``finish-slice`` (or the top's), on four threads. Setup
and hold are the worst slacks at SS and FF: after the clock tree with wires
estimated from the placement, after routing on wires extracted with the
platform's rules. Hold is repaired at both corners. Latency and skew are the
mean and the spread of the clock arrivals at the register clock pins at SS
(``reports/clock_arrival_*.rpt``). Markers are those of the router's own
check after routing; overflow is that of the routing stage's global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What changed
     - Stage
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Latency, skew SS (ps)
     - Markers
     - Overflow
     - Area (um2)
   * - ``cts-1``
     - slice
     - from ``place-3``; SRAM clock pins off their gates during the tree
     - clock tree
     - not read
     - not read
     - 292.8, 218.6 (SRAMs 190 ps late)
     -
     -
     - 12,394 (56%)
   * - ``cts-2``
     - slice
     - SRAM clock pins left on their gates
     - clock tree
     - +34.8 / +146.9
     - +22.2 / +10.0
     - 290.6, 20.3
     -
     -
     - 11,835 (53%)
   * - ``route-1``
     - slice
     - first routing
     - routing
     - not timed (extraction stopped)
     - not timed
     -
     - 289
     - 0
     - 11,917 (53%)
   * - ``route-3``
     - slice
     - M4 gap of the register files closed by their own obstruction
     - routing
     - +25.9 / +149.1
     - +19.0 / +7.8
     - 264.8, 23.5
     - 8
     - 0
     - 11,917 (53%)
   * - ``route-5``
     - slice
     - from ``place-6``, ports buffered
     - routing
     - +14.7 / +146.2
     - +25.0 / +7.5
     - 280.9, 26.6
     - 2
     - 0
     - 14,287 (54%)
   * - ``route-6``
     - slice
     - clock port left unbuffered, wires in obstructions checked, abstract
       open over the pins
     - routing and finish
     - +43.4 / +150.8
     - +25.2 / +6.8
     - 247.0, 21.5
     - 2
     - 0
     - 14,279 (54%)
   * - ``cts-top-1``
     - top
     - from ``place-6``, own trunk and H feed of the slices
     - clock tree
     - +106.2 (core_clk) / not read
     - +16.2 (core_clk) / not read
     - 511.9, 31.6
     -
     -
     - 124,376 (83%)
   * - ``route-top-1``
     - top
     - first routing
     - routing
     - not timed (extraction stopped)
     - not timed
     -
     - 445
     - 0
     - 124,563 (83%)
   * - ``route-top-2``
     - top
     - slice abstract open over its pins
     - routing and finish
     - +108.1 / +313.4 (core_clk); -322.3 / -106.3 on the scan ports
     - +28.2 / +8.5
     - 484.2, 38.6
     - 0
     - 0
     - 124,563 (83%)

   * - ``cts-top-2``, ``route-top-3``
     - top
     - with the slice of ``route-6``
     - routing and finish
     - +119.0 / +305.4 (core_clk); -381.6 / -155.7 on the scan ports
     - +23.6 / +8.4
     - 456.4, 27.0
     - 0 (16 by sign-off)
     - 0
     - 124,548 (83%)

The slice of ``route-6`` and the top of ``route-top-3`` were the layouts of
the first sign-off runs. Their GDS of the top had the slices misplaced (see
``full_signoff.rst``). The runs from ``route-7`` and ``route-top-4`` on,
up to the slice of ``route-8`` and the top of ``route-top-8``, are in
``full_signoff.rst``. The closure runs, ``route-9`` (the
same layout as ``route-8``), ``route-top-9`` and ``route-top-10``, with the
whole sign-off runs of the current layouts, are in ``closure.rst``.
Release 1.0, the same layouts built again by ``make signoff`` from a clean
checkout and signed off, is in ``release.rst``.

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

.. list-table:: Run times of ``route-6`` and ``route-top-3``
   :header-rows: 1

   * - Step
     - Slice
     - Top
   * - Floorplan
     - 4 s
     - 6 s
   * - Placement, with the congestion estimate
     - 50 s
     - 59 s
   * - Clock tree and its repair
     - 58 s
     - 102 s
   * - Routing, with repair, fill and extraction
     - 57 s
     - 130 s
   * - Finish: final database, netlist, parasitics
     - 15 s
     - 32 s
   * - GDS merge
     - about 40 s
     - about 60 s
   * - Abstract, one corner
     - 7 to 8 s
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
   * - ``slice_clock_tree.rst``
     - ``cts-1``, ``cts-2``
     - SRAM clock pins stay on their gates while the tree is built
   * - ``slice_routing.rst``
     - ``route-1`` to ``route-5``
     - the register files' M4 gap closed at routing, nets routed again
       while their markers fall
   * - ``top_clock_trunk.rst``
     - ``cts-top-1``, ``cts-top-2``
     - the top's trunk, the H feed of the slices and their balance
   * - ``top_routing.rst``
     - ``route-top-1`` to ``route-top-3``
     - the slice's abstract opened over its pins; the scan port constraints
       reported
   * - ``slice_signoff.rst``
     - ``route-3``, ``route-5``, ``route-6``
     - sign-off's verdicts on the routed slice
   * - ``top_signoff.rst``
     - ``route-top-3``
     - sign-off's verdicts on the routed top; the scan port constraints
       reported
   * - ``flat_timing.rst``
     - the final netlists of ``route-6`` and ``route-top-3``
     - flat timing and the target checks
   * - ``scan_xprop.rst``
     - the final netlists, and the RTL
     - scan shift through every chain, and the four-state run
   * - ``early_signoff.rst``
     - ``place-3`` (slice), the top's netlist
     - the early sign-off verdicts
   * - ``full_signoff.rst``
     - ``route-7``, ``route-8``, ``route-top-4`` to ``route-top-8``
     - the full sign-off of both levels; the top's hold margin, the north
       M6 stripe, the GDS merge's LEF paths, the crossing entries and the
       last RTL changes
   * - ``closure.rst``
     - ``route-9``, ``route-top-9``, ``route-top-10``
     - the closure of both levels, and their whole and release sign-off runs
       in the working build folder
   * - ``release.rst``
     - ``make signoff`` and ``make release`` from clean checkouts of
       82f77f0 (1.0), a013e03 (1.1), 26cfe57 (1.2), a872018 (1.3),
       6a76e3b (1.4) and cefba3d (1.5), and the runs between them
     - releases 1.0 to 1.5: both levels built from the RTL and signed
       off, the release runs, the own checks and the hand-off
   * - ``eco_trial.rst``
     - ``make eco-trial`` on the release 1.1 candidate build
     - the metal-only ECO stage on both levels: revision 0x03, a STATUS
       bit and the drain's read age, judged by sign-off and the bench
   * - ``eco_trial_12.rst``
     - ``make eco-trial`` on the release 1.2 layouts (clean build of 26cfe57),
       after a first run on the build of 97d5c7a
     - the same ECO on the release 1.2 base layers with the stage unchanged:
       the STATUS bit mapped at once into the new groups at the AHB ports,
       judged by sign-off and the bench
   * - ``drc_draws.rst``
     - ``signoff run --only drc --seed 1`` and ``--seed 2`` on the release
       1.1 build of both levels
     - the windows that sign-off's DRC check and two review draws covered,
       and their results
   * - ``spare_groups_top.rst``
     - ``spares-top-1``, the top from the floorplan on the release 1.1 slice
     - five spare groups at the AHB ports with ``fabric_dff`` flops on
       ``fabric_clk``, and three-digit group numbers at the top
   * - ``cell_recovery.rst``
     - ``make added-cells`` on the release 1.1 and 1.2 builds, and the trial
       runs ``recovery-1`` to ``recovery-11``, ``sram-lead-1``,
       ``sram-lead-2`` and ``sram-delay-1``
     - the cells added after synthesis by stage, kind and hold endpoint
       class, with area and power, their causes and fixes, and release 1.2
       against 1.1
   * - ``m6_share.rst``
     - the slice layouts ``m6-1`` to ``m6-4`` on the release 1.2 RTL, and
       sign-off's ``timing`` and ``routing`` checks of ``m6-3`` and ``m6-4``
     - a third of the slice's M6 tracks left to the top: the offset queues
       stacked with their pins facing the logic, and hold repaired with the
       setup margin
