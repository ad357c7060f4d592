Power grid
==========

The engine is fed from bumps on a 50 um pitch, VDD and VSS in a
checkerboard, through M9 and M8 meshes that carry only power, M7 straps
over the whole die, and the slices' M6 power pins. Inside a slice, M6 and M5
straps bring the current down to the M1 and M2 rails and to the M4 supply
pins of the SRAMs. The band of the top has the same rails and M5 straps, with
its own M6 straps between M5 and M7.

The grid was sized before layout from a chip current model of the peak run,
in the manner of *Active Power Noise Modeling toward Design for EMI
Compliance of IC Chips* (section 2, Simulation methodology: the active part
of a chip power model, built block by block) and of the paper on power noise
estimation with a simplified chip power model for display timing
controllers (section II, SCPM methodology: a current per block from
register-transfer-level information and its clock, before physical
implementation). The grid then stays as sized. Its pitches are not thinned later to win tracks back.

Current model
-------------

``scripts/current_model.py`` builds the model. Run it from the project's root
after synthesis. It writes its products to ``build/power/``.

.. code-block:: sh

   make synth-slice synth-top
   python3 scripts/current_model.py

The script takes these steps:

#. It builds a copy of the testbench under ``build/power/obj`` that dumps
   the engine into a VCD file between two times, without a change to the
   bench itself.
#. It runs ``+test=peak`` once to read the window that the run prints as
   ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns``, and a second time
   to dump exactly that window.
#. It counts the toggles of every register bit of the RTL over the window
   and its share of clock edges at 1, separately under each slice instance
   and for the top's own logic. It also counts the cycles in which each
   SRAM is accessed (``ce_in``, or ``ren_in`` and ``wen_in`` for a register
   file).
#. It gives each register of the synthesized netlist the activity of its
   RTL bit (by the register's name) and each input port the activity of its
   signal. OpenROAD's power engine (``report_power`` with the activity
   annotated by ``set_power_activity``) propagates it through the gates and
   gives each instance its internal, switching and leakage power from the
   kit's typical Liberty (0.7 V, 25 C), the corner that sign-off's power
   uses. Clocks run at the constraints' rates (core 1,176 ps, fabric
   2,000 ps).
#. It gives every gate the block of the nearest register or SRAM that it
   feeds, and sums the power per block.
#. It adds the specification's figure of each SRAM, in full, to that SRAM's
   Liberty power. That is the sum that sign-off computes (Comparison with
   sign-off, below). It also shows the specification's figure at the SRAM's
   measured access rate, the way a current model would count it alone.
#. It sums the blocks per region of the floorplan, multiplies by 1.25 and
   divides by the supply to give the current and its density.

The figures come from run ``power-2``, on netlists synthesized from the RTL
of commit ``110ad34``. Its peak window runs from 1,045 to 1,545 ns, 426 core
cycles. Throughout that window all twelve copy units copy long matches
while all four decoders emit literals, and ``make peak-check`` checks this
in every cycle. Every register of the synthesized netlists took its RTL activity
(9,989 in the slice, 14,877 at the top). Where a figure comes from the
earlier run ``power-1``, whose window ran from 1,049 to 1,167 ns (100 core
cycles), that run is named.

SRAM power figures
~~~~~~~~~~~~~~~~~~

The power of each SRAM and register file is the specification's figure at
one access a cycle. These figures are estimates in the specification, not
characterized values, and the kit's models of these macros give typical
timing and power only (*Maar-DCE specification*, section Memories). Every
figure in this document that rests on them, or on the macros' typical-only
timing, is therefore an estimate. In the tables below such a row or column
is marked "estimate". That holds for every figure of sign-off's power and
static drop as well, because sign-off adds the same SRAM figures.

The access rate is the share of the core clock edges in the peak window at
which the macro's access strobe is asserted (``ce_in``, or ``ren_in`` and
``wen_in`` of a register file, where a read and a write in one cycle count
as two accesses). The figure at that rate is capped at one access a cycle.
The rates below are those of run ``power-2`` for ``u_slice0`` and the top,
with the range over all four slices in parentheses.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Figure at one access a cycle (mW, estimate)
     - Access rate in the peak window
     - Figures at those rates (mW, estimate)
   * - ``fakeram_256x64``
     - Tile banks
     - 8 a slice
     - 3.0
     - 58 to 60% (53 to 60%)
     - 14.05
   * - ``fakeregfile_128x64``
     - Offset queues
     - 2 a slice
     - 2.0
     - 0.5 to 0.9% (0.2 to 0.9%)
     - 0.03
   * - ``fakeram7_256x256``
     - Staging buffer
     - 2
     - 7.0
     - 6.4%
     - 0.89
   * - ``fakeregfile_64x64``
     - Decoder tables
     - 4
     - 1.5
     - 100%
     - 6.00

The current model writes the rate of every macro instance, for each slice
instance and the top, to ``build/power/macro_access.csv`` (columns
``level``, ``instance``, ``master``, ``accesses``, ``edges``, ``rate``,
``figure_mw`` and ``figure_at_rate_mw``) and prints the lowest and highest
rate of each macro type. The table above is copied from that file of run
``power-2``. To refresh it from a new peak run, run the whole model again
(``make synth-slice synth-top`` and then ``python3 scripts/current_model.py``)
and copy the ranges from that file, with the run's name.

Blocks of a slice
~~~~~~~~~~~~~~~~~

``u_slice0`` draws the most of the four slices (Equal load, below), so the
slice grid is sized on it. The figures are those of run ``power-2``.

.. list-table::
   :header-rows: 1

   * - Block
     - Cells
     - Liberty (mW)
     - SRAM figure at its rate (mW, estimate)
     - SRAM figure in full (mW, estimate)
     - Sign-off's sum (mW)
     - Current at 1.25x (mA)
   * - Banks, 8 ``fakeram_256x64``, 58 to 60% busy (estimate)
     - 53
     - 13.67
     - 14.05
     - 24.00
     - 37.67
     - 67.3
   * - Offset queues, 2 ``fakeregfile_128x64`` (estimate)
     - 1,141
     - 0.39
     - 0.03
     - 4.00
     - 4.39
     - 7.8
   * - Copy units
     - 24,116
     - 4.31
     -
     -
     - 4.31
     - 7.7
   * - Crossbar
     - 3,148
     - 1.51
     -
     -
     - 1.51
     - 2.7
   * - Fill packers
     - 10,448
     - 1.14
     -
     -
     - 1.14
     - 2.0
   * - Ports, BIST, tile control and drain
     - 4,767
     - 0.91
     -
     -
     - 0.91
     - 1.6
   * - Slice (estimate)
     - 43,673
     - 21.93
     - 14.08
     - 28.00
     - 49.93
     - 89.2

Blocks of the top
~~~~~~~~~~~~~~~~~

The figures are those of run ``power-2``.

.. list-table::
   :header-rows: 1

   * - Block
     - Cells
     - Liberty (mW)
     - SRAM figure at its rate (mW, estimate)
     - SRAM figure in full (mW, estimate)
     - Sign-off's sum (mW)
     - Current at 1.25x (mA)
   * - Staging, 2 ``fakeram7_256x256``, 6.4% busy (estimate)
     - 781
     - 1.68
     - 0.89
     - 14.00
     - 15.68
     - 28.0
   * - Decoder tables, 4 ``fakeregfile_64x64``, busy in every cycle (estimate)
     - 30
     - 9.71
     - 6.00
     - 6.00
     - 15.71
     - 28.1
   * - Decoders
     - 35,626
     - 6.35
     -
     -
     - 6.35
     - 11.3
   * - Write engine
     - 7,970
     - 1.85
     -
     -
     - 1.85
     - 3.3
   * - Dispatch, stream input, lane routing, registers, TAP, BIST and ports
     - 10,316
     - 1.06
     -
     -
     - 1.06
     - 1.9
   * - Top's own logic (estimate)
     - 54,723
     - 20.66
     - 6.89
     - 20.00
     - 40.66
     - 72.6

Regions
~~~~~~~

The regions follow the floorplan of the 206.1 x 128.8 um slice core. The
banks fill the west half in two rows of 42 um, with the crossbar stripe
between them, and every other block lies in the east half. The band is
95.85 um high across the 425.25 um wide die. The model takes the die width
from the slice core and the channel as 425.11 um, so its band and engine
areas are 0.03% small. The figures are those of run ``power-2``.

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Sign-off's sum (mW)
     - Current at 1.25x (mA)
     - Density at 1.25x (A/mm2)
   * - Slice bank rows (west half, estimate)
     - 8,655
     - 37.67
     - 67.3
     - 7.77
   * - The banks' own footprint (estimate)
     - 5,618
     - 37.67
     - 67.3
     - 12.0
   * - Slice crossbar stripe
     - 4,615
     - 1.51
     - 2.7
     - 0.58
   * - Slice east half (estimate)
     - 13,269
     - 10.75
     - 19.2
     - 1.45
   * - Slice (estimate)
     - 26,539
     - 49.93
     - 89.2
     - 3.36
   * - Band (estimate)
     - 40,747
     - 40.66
     - 72.6
     - 1.78
   * - Engine (estimate)
     - 151,625
     - 238.70
     - 426.3
     - 2.81

Equal load of the four slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off charges every slice instance of the top with the power of one
slice run, so the four slices must draw alike. In the peak window of run
``power-2`` they do within 2%. The grid and the top's analysis take the
largest, ``u_slice0``, for the slice, and each instance's own figure at the
top.

.. list-table::
   :header-rows: 1

   * - Instance
     - Liberty (mW, estimate)
     - SRAM figure at its rate (mW, estimate)
     - Sign-off's sum (mW, estimate)
   * - ``u_slice0``
     - 21.93
     - 14.08
     - 49.93
   * - ``u_slice1``
     - 21.54
     - 13.43
     - 49.54
   * - ``u_slice2``
     - 21.04
     - 12.79
     - 49.04
   * - ``u_slice3``
     - 21.53
     - 13.33
     - 49.53

Comparison with sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off adds the specification's figure of each SRAM, in full, to the
power that the Liberty gives at the simulated activity. The model sums the
same two terms, so the grid is sized on what sign-off will charge. In run
``power-2`` that sum is 49.9 mW for a slice where the SRAM figures at their
measured access rates would give 36.0 mW, and 40.7 mW for the top's own
logic against 27.6 mW. The grid therefore carries about 39% more current in
the slice, and 48% more in the top's own logic, than the specification's
figures alone need. A register file of the decoder tables, accessed in every
cycle of the window, counts 2.4 mW of Liberty power and its 1.5 mW figure.
All these figures are estimates.

Sign-off's own figure comes from a simulation of the final netlist with
extracted parasitics, over the window of the peak run. On the routed slice
of ``route-9`` sign-off gave 53.91 mW over the window of run ``power-2``
(1,045 to 1,545 ns), against the model's 49.93 mW, so the model is 7.4%
low. On the routed top of ``route-top-10`` sign-off gave 261.64 mW, of which
each slice instance counts with its own run's 53.91 mW, which leaves
46.00 mW for the top's own logic against the model's 40.66 mW, 11.6% low.
All four figures are estimates, because they rest on the SRAM figures. In
the earlier window and run ``power-1`` the same comparison read 53.4 against
49.5 mW (``route-8``) and 46.2 against 40.4 mW (``route-top-8``).

The factor of 1.25 is not a margin for this error. It is the IR case of the
specification, whose static limit of 3% per rail applies at 1.25 times the
peak run's power. Sign-off's limits at peak power (IR budget, below) are
that budget divided by 1.25, so none of the factor is left for the model.
The model's error must instead fit in the IR margin that is left, the
level's limit less the measured drop. Static drop grows in proportion to
the power, so you can compare the two directly.

.. list-table::
   :header-rows: 1

   * - Level
     - Model (``power-2``) low by
     - Drop at sign-off's peak power (estimate)
     - Limit at peak power
     - Margin left
     - Drop may grow by
   * - Slice, ``route-9``
     - 7.4%
     - 0.39% (2.73 mV), ``VDD``
     - 0.5% (3.50 mV)
     - 0.77 mV
     - 28%
   * - Top, ``route-top-10``
     - 11.6%
     - 1.48% (10.33 mV), ``VDD``
     - 1.9% (13.30 mV)
     - 2.97 mV
     - 29%

Both errors fit in the margin left, with about 20 points to spare. The drops
are sign-off's, at its own power, so they already include the error of these
runs. The top's analysis charges each slice instance with its own run's
power.

IR budget
---------

The specification allows 3% of the supply per rail at 1.25 times the peak
run's power, for a slice and the top added together. The architecture
shares it out as below. Sign-off computes the drop at the peak run's own
power, so its limits are the second column. At the typical corner's 0.7 V:

.. list-table::
   :header-rows: 1

   * - Level
     - At 1.25x peak power
     - At peak power (sign-off's limit)
   * - Slice
     - 0.625%, 4.38 mV
     - 0.5%, 3.50 mV
   * - Top
     - 2.375%, 16.63 mV
     - 1.9%, 13.30 mV

Grid
----

The grid is built by ``flow/scripts/pdn.tcl`` from the variables in each
level's ``setup.tcl``. Pitches are per net, so a VDD strap and a VSS strap
lie in each pitch, at the given spacing.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Width (um)
     - Pitch (um)
     - Where
   * - both
     - M1, M2
     - 0.018
     - 0.54
     - rails on every row
   * - both
     - M5
     - 0.504
     - 2.16
     - over every SRAM, in the SRAMs' own grid
   * - slice
     - M5
     - 0.312
     - 5.4
     - vertical straps elsewhere
   * - slice
     - M6
     - 0.288
     - 10.85
     - horizontal straps and power pins, none in the reserved stripes, and
       one pair against each edge of each stripe
   * - top
     - M5
     - 0.12
     - 5.4
     - band and channels
   * - top
     - M6
     - 0.544
     - 10.8
     - band and channels only
   * - top
     - M7
     - 0.544
     - 5.0
     - vertical over the whole die, joined to the slices' M6 pins
   * - top
     - M8
     - 1.6
     - 10.0
     - horizontal over the whole die
   * - top
     - M9
     - 1.6
     - 10.0
     - vertical over the whole die, fed by the bumps

The slice's power pins are its M6 straps, cut into pieces of 5 um, the
pitch of the top's M7. The top's drop analysis feeds a hardened block's
current into the centre of each of its pin shapes. With whole straps as
pins, it put each slice's 70 mA into nine points on a line through the
slice's centre and read a drop of 4.6% there (run ``ir-1``). The pieces
spread the current along the straps, where the M7 straps take it.

The top's own M6 straps would also land in the slices' free M6 stripes,
which carry the top's buses. While the grid is built, the top blocks M6
over every slice, so its M6 straps stay in the band and the channels.

Sizing
~~~~~~

Each strap is treated as a line that collects the current of the area it
serves and is fed from both ends by the layer above. A strap of sheet
resistance R (ohms a square), width w and pitch p, fed at points L apart
over a load of density J, drops J p (R / w) L^2 / 8 in its middle. The sheet
resistances are the platform's values at minimum width: 1.27 (M1), 0.83
(M2), 0.46 (M5), 0.38 (M6) and 0.40 (M7) ohm a square. M8 and M9 are taken
at 0.4 ohm a square, as sign-off reads them. Densities are those of the
current model of run ``power-2`` at 1.25 times peak power. They include the
SRAM figures, so the densities and every drop derived from them are
estimates.

The slice's hardest place is under its two reserved M6 stripes, which are
21.6 um high and hold no slice strap. A VDD and VSS pair lies 0.4 um from
each edge of both stripes, and the M6 pitch of 10.85 um makes the regular
pattern meet the pair above the second stripe, so the M5 straps span
23.1 um between feeds there. The figures of this section were estimated
for stripes of 21.5 um (run ``power-2``), and the 0.1 um more adds under 1%
to each drop across a stripe. Over the banks, whose footprint draws
12.0 A/mm2, M5 straps of 0.12 um at 5.4 um would drop 16.5 mV across a
stripe, nearly four times the slice's budget. The SRAMs' own grid therefore
has M5 straps of 0.504 um at 2.16 um (1.57 mV), where the slice routes few
signals. Over the logic under the stripes the M5 straps are 0.312 um at
5.4 um (0.77 mV), which leaves 86% of the M5 tracks to signals. The rails
drop 0.08 mV between M5 straps.

The M6 straps next to a stripe collect the current of about 17 um of bank
row. Between the top's M7 straps at 5 um they drop 0.54 mV, which is
counted in the slice's budget (Drop between the top's M7 straps, below).
The slice's M6 keeps the width of the first estimate and nearly its pitch,
so that the crossbar stripe keeps its M6 tracks.

At the top, each bump feeds 5,000 um2 (the 50 um checkerboard gives each
rail one bump in two squares), 16.8 mA over a slice. Spread through an M8
and M9 mesh of sheet resistance R_m from a 25 um pad, the drop from the pad
to the edge of that area is I R_m / (4 pi) (2 ln(b/a) - 1 + a^2/b^2), with
a and b the radii of the pad and of the area. At 1.6 um straps and a 10 um
pitch, R_m is 2.5 ohm a square and the drop is 4.03 mV. At the first
estimate's 25 um pitch it would be 10.1 mV, most of the top's budget. The
M7 straps between M8 straps drop 0.36 mV, and the band's M6 over the
staging SRAMs 0.12 mV between M7 straps. The M7 pitch of 5 um is set by the
slice's M6, and takes 26% of M7 over the slices.

Vias are left out of the estimate. Each crossing carries below 1 mA through
arrays of 28 cuts (M6 to M7) to 196 cuts (M8 to M9).

Drop per level
~~~~~~~~~~~~~~

The estimate is at 1.25 times peak power, against the budgets of 4.38 and
16.63 mV. The measured drop is OpenROAD's static analysis
(``analyze_power_grid``) of each placed level at the peak run's power, with
the instance power of the peak activity and each SRAM's and slice's power
as above, against sign-off's limits of 3.50 and 13.30 mV. The estimate
times 0.8 compares with the measured drop. The placed levels are those of
run ``ir-2``, built with this grid from the netlists of ``power-1``, so the
measured drops compare with the estimate of ``power-1``. The estimate of
``power-2`` is given beside it. The measured drops rest on the SRAM figures
too, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Level and part
     - Estimate at 1.25x, ``power-1`` (mV)
     - Estimate at 1.25x, ``power-2`` (mV)
     - Measured at peak power, ``ir-2``, VDD and VSS (mV)
   * - Slice, rails
     - 0.08
     - 0.08
     -
   * - Slice, M5 across a stripe, over the banks
     - 1.54
     - 1.57
     -
   * - Slice, M5 across a stripe, over the logic
     - 0.79
     - 0.77
     -
   * - Slice, M6 between M7 straps
     - 0.53
     - 0.54
     -
   * - Slice, fed at its M6 pins as sign-off feeds it
     - 1.62
     - 1.65
     - 2.07 and 2.06 (0.30%)
   * - Slice, fed only where the top's M7 straps cross its pins
     - 2.15
     - 2.19
     - 2.96 and 2.97 (0.42%)
   * - Top, M8 and M9 from a bump
     - 3.99
     - 4.03
     -
   * - Top, M7 between M8 straps
     - 0.35
     - 0.36
     -
   * - Top, band M6 between M7 straps
     - 0.14
     - 0.12
     -
   * - Top, fed at the bumps
     - 4.48
     - 4.50
     - 8.89 and 6.83 (1.27%)

Both levels meet their limits, the slice at 0.42% of 0.5% and the top at
1.27% of 1.9%. Over a slice the top drops 2.2 mV at the slice's pins, so a
cell in a slice sees at most 5.2 mV (0.74%) of the 2.4% that the two levels
share at peak power. The measured drops are 1.8 times the estimate of
``power-1`` in the slice and 2.5 times at the top. In the slice the worst
cells are those of the banks and the logic under the reserved stripes, as
estimated. At the
top the worst are the decoders' register files at the centre of the band,
which draw about 25 A/mm2 from their 8.4 x 28 um footprints, a local
density that the band's average in the estimate does not show. The
estimate is therefore a lower bound, and the grid keeps a margin of 16%
in the slice and 33% at the top against the measured drop.

Drop between the top's M7 straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off feeds a slice at all of its M6 pins, so it does not see the drop
along a pin between two of the top's M7 straps. The top feeds every M6 pin
from M7 straps at 5 um over the slices, half the 10 um that the
architecture allows, and that drop is counted in the slice's budget. It is
bounded by the slice analysis that is fed only at points 5 um apart on its
M6 pins, where the top's M7 straps cross them. That analysis measures the
M6 drop together with the rest of the slice, and the row above gives its
result against the slice's limit.

Peak run of the closure
~~~~~~~~~~~~~~~~~~~~~~~

The grid was sized on the figures of run ``power-1``. The peak run has
since been reshaped to the window of run ``power-2`` (Current model, above).
A new model never thins the grid. Where it draws more than the grid was
sized for, the grid is strengthened where the drop is.

Against ``power-1``, run ``power-2`` draws 1.9% more in the slice's bank
rows (37.67 against 36.95 mW) and 3.8% more in the whole engine (238.70
against 230.02 mW), and 3.4% less in the slice's east half (10.75 against
11.13 mW). Sign-off's worst slice drop on ``route-8`` lies in the logic of
the east half under the north reserved M6 stripe (Drop maps, below), where
the model now draws less. The bank rows, which draw more, are estimated to
drop 1.57 mV across a stripe against 1.54 mV before, and the slice 2.19 mV
(0.31%) in total, well within its budget of 4.38 mV at 1.25 times peak
power. The top's estimate rises from 4.48 to 4.50 mV (0.64%), against its
budget of 16.63 mV. All these figures are estimates, because they rest on
the SRAM figures.

The grid therefore stays as sized. The sign-off runs of ``route-9`` and
``route-top-10`` measured the drop at the power of the new window: 0.39% in
the slice and 1.48% at the top at peak power, and at most 2.33% at a slice
instance and 1.84% at the top at 1.25 times peak power (``make
check-targets``), against 3%.

Bumps and sign-off's sources
----------------------------

The bumps form a 50 um grid centred on the die, VDD where the column and
row numbers add to an even number. On the 425.25 x 356.67 um die that is 9
columns from x = 12.625 um and 7 rows from y = 28.335 um, 32 VDD and 31 VSS
bumps. Each is modelled as a 25 um pad on M9 whose current enters the
straps under it. Sign-off's ``[power] sources`` of the top take the points
where the rail's M9 and M8 straps cross under each pad (six for each bump),
which the script writes to ``build/power/signoff_sources.toml``.

Running the analysis
--------------------

The drop analysis reads the placed DEF of each level and the products of
the current model. The slice's abstract and typical view must lie in
``abstract/`` beside the slice's build folder.

.. code-block:: sh

   python3 scripts/current_model.py --ir-slice build/dce_slice/place.def \
     --ir-top build/dce_top/place.def

It prints the drop of each rail and each set of feed points, and fails when
one is over its level's limit. ``--reuse`` skips the simulation and the
power of the last run.

Drop maps
---------

The maps show sign-off's static drop of each rail at 1.25 times the peak
run's power, the case in which the specification's limit of 3% applies. The
slice's map is the slice's own analysis scaled by 1.25. The top's map is the
top's analysis, and inside each slice outline it holds the slice's own drop,
placed and mirrored as that instance is, added to the top's drop at the
instance and scaled by 1.25. The drop of ``VSS`` is its rise. Grey marks
places without a node of the rail, such as the macros.

``make check-targets`` adds the top's worst drop, wherever it lies, to the
slice's worst drop for every instance. On ``route-9`` and ``route-top-10``
that gives 16.32 mV (2.33%), an upper bound of the slices' figures below.

To write the maps and the table again after a sign-off run, give the run's
name:

.. code-block:: sh

   make ir-maps IR_RUN="route-9 and route-top-10"

The script ``scripts/ir_maps.py`` reads the ``ir/`` folder (each rail's
voltages, analysis script and log) and ``report.json`` of
``build/signoff/dce_slice`` and ``build/signoff/dce_top``, and the slices'
placements in ``build/dce_top/final.def``. It writes
``doc/images/ir_*.png`` and ``doc/ir_table.rst``. It fails on a missing
file, a line without a number, a node outside the die, a slice without a
placement, and a worst drop that differs from the analysis log.

The figures below come from the sign-off runs of ``route-9`` and
``route-top-10`` (commit 1ab2735), over the peak window of 1,045 to
1,545 ns.

.. figure:: images/ir_slice_vdd.png
   :width: 100%

   ``VDD`` of the slice at 1.25 times peak power, ``route-9``

.. figure:: images/ir_slice_vss.png
   :width: 100%

   ``VSS`` of the slice at 1.25 times peak power, ``route-9``

.. figure:: images/ir_top_vdd.png
   :width: 100%

   ``VDD`` of the top and its slices at 1.25 times peak power, ``route-9``
   and ``route-top-10``

.. figure:: images/ir_top_vss.png
   :width: 100%

   ``VSS`` of the top and its slices at 1.25 times peak power, ``route-9``
   and ``route-top-10``

.. include:: ir_table.rst

The first sign-off run of the top (``route-top-8``) charged each slice with
0.0 W, because the slice's own run had not ended when the top's started, so
its drop at the slices left out their current. The runs above were made in
order, slice first, and the top's report says that each slice counts with
the 53.91 mW of its own run.

Known limits
------------

The model counts every flip-flop and SRAM clock pin at the full clock rate,
because the activity behind the clock gates that synthesis infers is not in
the RTL. The power of the clock pins is therefore an upper bound. Gates take
an activity propagated from their inputs, not a simulated one, and carry no
glitches. The regions assume that each block stays where the floorplan puts
it. Sign-off's power of the final netlists has been compared with the model
on ``route-9`` and ``route-top-10`` in the window of run ``power-2``, and on
``route-8`` and ``route-top-8`` in the earlier one (Comparison with
sign-off, above).
