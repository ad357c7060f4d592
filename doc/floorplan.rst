Floorplan
=========

The engine is built as one hardened slice, ``dce_slice``, placed four times
in the top level ``dce_top``. Both levels are floorplanned and placed by the
scripts in ``flow/``, one folder of settings per level and shared stage
scripts in ``flow/scripts``. The tools that run them are named in
``tools/``.

Running the flow
----------------

Each stage reads the database that the stage before it saved and writes its
own, with a DEF beside it for the sign-off tool. A stage runs again only when
the content of one of its inputs changes (netlist, constraints, scripts,
settings or the previous database), because make compares a sum of their
contents, not their dates.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Writes
   * - ``floorplan-slice``
     - slice netlist and constraints
     - ``build/dce_slice/floorplan.odb``, ``floorplan.def``
   * - ``place-slice``
     - ``build/dce_slice/floorplan.odb``
     - ``build/dce_slice/place.odb``, ``place.def``, ``reports/``
   * - ``abstract-slice``
     - ``build/dce_slice/place.odb``
     - ``build/dce_slice/abstract/dce_slice.lef``, ``dce_slice_ss.lib``,
       ``dce_slice_ff.lib``, ``dce_slice_tt.lib``
   * - ``floorplan-top``
     - top netlist, constraints and the slice abstract
     - ``build/dce_top/floorplan.odb``, ``floorplan.def``
   * - ``place-top``
     - ``build/dce_top/floorplan.odb``
     - ``build/dce_top/place.odb``, ``place.def``, ``reports/``
   * - ``place``
     - both levels
     -
   * - ``pictures``
     - both placed DEFs
     - ``build/dce_slice/place.png``, ``build/dce_top/place.png``
   * - ``check-floorplan-slice``, ``check-floorplan-top``
     - the level's placed DEF and the settings
     - a list of checks, exit 1 on any miss
   * - ``check-floorplan``
     - both of the above
     -

Every stage runs on four threads. Logs and run times are written to
``build/LEVEL/logs``. The timing views of the slice are written one corner a
session (SS, FF and TT), so that no view takes another corner's delays. The
typical view is for power. They are written with ``TIMING_VIEWS`` set, so the
constraints leave out the inputs' driving cell, which the model would
otherwise count into every arc. Synthesize the top against the SS view with
``make synth-top TOP_SLICE_VIEW=build/dce_slice/abstract/dce_slice_ss.lib``.

Slice
-----

Size
~~~~

The slice core is sized from the synthesized netlist after the scan swap,
the growth that placement adds, the taps and the macros, so that the placed
slice lands at 52% utilization. Utilization counts standard cells, taps and
macros over the core area. The first flow run, in the planned core of
172.8 x 108.0 um, placed at 66% with a netlist of four copy units (run
``place-1`` in ``runs/runs.rst``). The slice now has three copy units, and its areas below
were measured on it.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Source
   * - Standard cells after the scan swap (31,266 cells, 7,041 scan flops)
     - 5,103
     - floorplan of ``place-2``
   * - Growth in placement, 4%
     - 204
     - ``place-1``: 5,736 to 5,961 um2 from global placement to the
       legalized slice (3.9%)
   * - Taps and end caps (3,247 of 0.108 x 0.27 um)
     - 95
     - floorplan of ``place-2``
   * - Eight ``fakeram_256x64`` of 16.72 x 42.0 um
     - 5,618
     -
   * - Two ``fakeregfile_128x64`` of 8.36 x 33.6 um
     - 562
     -
   * - Sum
     - 11,582
     -
   * - Core at 52%
     - 22,273
     -

At 1.6:1 that core is 188.8 x 118.0 um. It is rounded to 437 rows (117.99 um)
and 3,496 sites (188.784 um), 22,275 um2. A margin of 0.216 um at the sides
and 0.27 um at top and bottom keeps the edge rails inside the die, so the die
is 189.216 x 118.53 um. Run ``place-3`` placed the slice at 52.0%.

The clock tree, hold buffers and timing repair add more after placement.
ASAP7 blocks of this size grow by 8 to 24% in cell area from the scan netlist
to routing, the more the further they miss timing. At 24% the
cells take 6,328 um2, which puts the routed slice at 56.6% of its core and
the cells at 48% of the 13,081 um2 that the macros, their halos and the taps
leave free. The first run's slice globally routed without overflow at 59% of
its free area, so the routed slice keeps room.

Macros
~~~~~~

The slice is drawn with its port edge to the south. The west half holds the
eight banks in two rows of four, flush with the north and south edges of the
core, with the crossbar stripe (34 um) between the rows. A fakeram has all
its pins on its west edge on M4, so the banks are paired: the west bank of
each pair is placed MY and the east one R0, and both pins face one channel
of 13.7 um between them. The two banks in the middle of a row stand back to
back. The offset queues form the same kind of pair at the north-east corner
of the core, with a 9.72 um channel. Macros are placed in R0, MX, MY or R180 only.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - Banks 0 to 3 (sorted by instance name)
     - south row, west to east
     - MY, R0, MY, R0
   * - Banks 4 to 7
     - north row, west to east
     - MY, R0, MY, R0
   * - Offset queues 0 and 1
     - north-east corner
     - MY, R0

The macros' y positions are on the M4 track step (48 nm), so their M4 pins
sit on tracks, and their x positions on the site grid. Each macro has a
halo of 1 um, which also cuts the rows around it. The pin channels are
covered by soft placement blockages: the placer keeps logic out of them, and
repair can still put buffers there. The hold buffers for the SRAM inputs (about
five per input, 50 ps of hold at every corner) go into these channels.

Ports
~~~~~

Every slice port is on the south edge, in the east half, on M5. The port
registers are placed near them by the placer, along the east part of the
south edge. After the top mirrors the slices, the port regions of all four
meet near the centre of the engine.

Layers and M6 stripes
~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M6. Two horizontal M6 blockage stripes, from 10.5 to
32.0 um and from 98.0 to 118.8 um above the port edge, run over the full
width of the slice above the two bank rows. Each is about a sixth of the
slice's height, over its bank row. Together they cover a third of the
slice's height, and the crossbar stripe keeps its full M6. The stripes also
hold the slice's own M6 straps out, so that they are empty in the slice and
free in its abstract. The top routes its write and staging buses there.

The north stripe starts 2.6 um above the offset queue SRAMs' south edge. The
pins of the west offset SRAM face the channel between the pair, while most
of the offset queue's logic lies west of it, so some of its read data nets
cross the SRAM on M6. With the stripe from 97.3 um, three of them were left
in the stripe by the router (sign-off's routing check on the slice). From
98.0 um they cross below it.

Power grid
~~~~~~~~~~

The grid is sized in the power grid document from the current model of the
peak run. The widths and pitches are variables in
``flow/dce_slice/setup.tcl``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - vertical straps, also over the SRAMs, which join them on M4
     - 0.312
     - 5.4
   * - M6
     - horizontal straps, the slice's power pins, and one VDD and VSS pair
       against each edge of each stripe
     - 0.288
     - 10.85

Inside the M6 stripes the cells are fed by the M5 straps from the M6 straps
on either side.

Top
---

Size
~~~~

The four slices sit 2x2 around a horizontal band, each facing the band with
its port edge. The die is two slices and the channel wide, and two slices and
the band high, with a core margin of 1.08 um. The floorplan script computes
it from the slice's abstract and the band height in the settings.

The band holds the top's logic (four decoders of about 13,000 cells each and
about 20,000 cells of dispatch, staging, stream input, write engine,
registers, TAP and BIST) and six macros: two 33.25 x 84 um staging SRAMs and
four 8.36 x 28 um table register files. Its height is set by the staging
SRAMs, not by the logic. With their halos and about 5 um of rows and routes
above and below them, it is 95.85 um (355 rows).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - Top cells after the scan swap
     - 10,767 um2
     - floorplan of ``place-5``
   * - Top cells after placement (7.4% more)
     - 11,566 um2
     - ``place-5``
   * - Free area of the band and the channels
     - 29,352 um2
     - ``place-5``
   * - Cells over the free area of the band
     - 37.8%
     - ``check-floorplan-top`` on ``place-5``
   * - Die
     - 390.69 x 335.07 um (1.17:1)
     - ``place-5``

At 24% growth the band is still under half full, well below the 60% that
the checks allow. A taller band would make the engine squarer, but it would
only lengthen the wires between the slices' ports and the decoders.

.. list-table::
   :header-rows: 1

   * - Slice
     - Place
     - Orientation
   * - ``u_slice0``
     - north-west
     - R0
   * - ``u_slice1``
     - north-east
     - MY
   * - ``u_slice2``
     - south-west
     - MX
   * - ``u_slice3``
     - south-east
     - R180

The two slices of a row are 9.912 um apart. The slices' M5 pins are on the
48 nm track grid. A slice in R0 or MX keeps them on the top's tracks with its
x on that grid, and one in MY or R180 with its x 24 nm off it, which sets the
channel to 9.912 um rather than 10.

The band holds, from west to east, the stream input registers at the west
edge, the two staging SRAMs (MY and R0, pins facing one 15 um channel), the
dispatcher and the four decoders with their table SRAMs at the centre (two
MY and R0 pairs with 8 um channels), and the write engine with the AXI write
registers at the east edge.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
   * - ``s_axis_``
     - west, within the band
     - M4, M6
   * - ``m_axi_``
     - east, within the band
     - M4, M6
   * - ``ahb_``, ``sts_``, ``jtag_``, scan, clocks and resets
     - south, within 60 um of the centre
     - M7

The south pins reach the band through the channel between the two southern
slices and on M7 over them. The channel also carries the clock trunk.

Layers over the slices
~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7, and M8 and M9 carry power only. Over each slice
the top blocks M1 to M5, except 0.5 um along its port edge where the pins are
reached, and blocks M6 for signals except in the slice's two stripes, which
it takes from the slice's settings. The M6 blockage does not apply to supply
nets, so the M7 straps join the slice's M6 pins.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails in the band and the channels
     - 0.018
     - 0.54
   * - M5
     - vertical straps in the band, over the SRAMs
     - 0.12
     - 5.4
   * - M7
     - vertical straps over the whole die, joined to the slices' M6 pins
     - 0.544
     - 10.0
   * - M8, M9
     - straps under the bumps, the top's power pins on M9
     - 1.6
     - 25.0

The M7 pitch of 10 um bounds the run of a slice's M6 pin between two feeds.
The vias from M6 (and M5) to M7 are drawn with a cut pitch of 0.078 um and
those from M8 to M9 with 0.114 um, because the default arrays break the
kit's via spacing. M8 and M9 are given resistances of 8.4e-3 and 8.9e-3 ohm
a square, which the platform leaves out. Like the slice's, this grid is a
first estimate.

Scan
----

The flip-flops of each scan domain are replaced by scan flip-flops after the
floorplan (``DFFHQN`` by ``SDFH``, ``DFFLQN`` by ``SDFL``, same drive). The
scan flip-flop has only QN, so every chain inverts at each stage. The test
enable (SE) of every clock gate is connected to ``scan_en`` in the same step,
so that the gated flip-flops shift. Synthesis ties SE low on the gates it
infers (``clockgate$N``), which are 1,161 of the slice's 1,173 gates and 1,660
of the top's 1,670.

A first placement by wire length then places the flip-flops, and the chains
are stitched by location: the flip-flops of a domain are cut into strips of
equal count from west to east, matched to the scan ports in the same order,
and each strip is walked north on its west half and south on its east half,
so that the chain starts and ends near the south edge. A scan output is
driven from the end of its chain through a buffer. The timing-driven
placement follows, and repair builds the buffer tree of ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Ports
     - Chains
     - Flip-flops a chain
   * - ``dce_slice``
     - ``core_clk``
     - ``scan_in[11:0]``, ``scan_out[11:0]``
     - 12
     - 586 to 587
   * - ``dce_top``
     - ``fabric_clk``
     - ``scan_in[48]``, ``scan_out[48]``
     - 1
     - 140
   * - ``dce_top``
     - ``core_clk``
     - ``scan_in[72:49]``, ``scan_out[72:49]``
     - 24
     - 645 to 646

No chain is longer than 700 flip-flops, and no chain crosses a clock
domain. The first stages of the synchronizers, both stages of the reset
synchronizers and the TAP's flip-flops on ``jtag_tck`` stay off the chains.
They are found by name (``scan_skip`` in each level's settings) and by
clock. Slice ``s`` takes ``scan_in[12s+11:12s]`` and drives
``scan_out[12s+11:12s]`` through its instance's ports, as wired in the RTL.

Placement
---------

Placement is timing-driven and routability-driven, from the stitched first
placement. Routability-driven placement gives cells more room where the
global routes crowd, as they do in the slice's crossbar stripe and at the
centre of the band. The settings are in each level's ``setup.tcl``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Slice
     - Top
   * - Target density
     - 0.55
     - 0.7
   * - Longest net left unbuffered
     - 180 um
     - no limit

The slice's cells need 0.40 of its free area. A density of 0.55 keeps the
logic together and leaves a third of the local room for the clock tree,
hold buffers and timing repair. The top's band needs only 0.39, but at 0.55
each decoder spread over 145 um of it, and the loop of its table builder
missed by 84 ps. At 0.7 the decoders stay compact, and global routing still
ends without overflow (run ``place-5``).

Repair buffers the slice's nets above 180 um, because a repeater on a shorter
wire costs more delay at SS than the wire. At the top the same rule buffered
705 nets with small buffers, and one of them added about 80 ps to the worst
path (run ``place-3``). There the buffering of long nets is left to the
timing-driven placement, which sizes its buffers for the paths they are on.

Checks
------

The placement stage stops, and its make target fails, on any of these:

.. list-table::
   :header-rows: 1

   * - Fault
     - Found by
   * - A macro that is unplaced, reaches outside the core, is off the
       manufacturing grid or is in an orientation other than R0, MX, MY or
       R180
     - the stage's own check, right after the floorplan is loaded
   * - A constraint whose object query matches nothing
     - the stage reads the SDC and stops on every warning that an object
       was not found
   * - An illegal standard cell place
     - ``check_placement``
   * - An unconstrained endpoint or an unclocked register
     - ``check_setup -verbose`` with ``-unconstrained_endpoints`` and
       ``-no_clock``
   * - A supply pin on no net of its kind, or a supply net in pieces
     - the stage's own check of every supply pin, and ``check_power_grid``
       on ``VDD`` and ``VSS``

The timer also lists an endpoint as unconstrained when only a
``set_max_delay`` from an unclocked port bounds it. At the top these are the
first stages of the two reset synchronizers (``u_reset.u_por_sync`` and
``u_reset.u_warm_sync``), which ``core_por_n`` and ``core_rst_n`` reach with
the reset's bound and no input delay. Such an endpoint has a finite slack,
so the stage names it in the log and goes on.

``make check-floorplan-slice`` and ``make check-floorplan-top`` run
``scripts/check_floorplan.py`` on the level's placed DEF and the settings,
and fail on any miss. CI runs the slice's. It holds the placed layouts to
these rules:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Utilization
     - slice 49% to 55% (planned 52%), top band at most 60% of cells over
       its free area
   * - Aspect ratio
     - slice core 1.44 to 1.76, top die 0.8 to 1.25
   * - Channels
     - more than 0 and at most 10 um between the slices of a row
   * - Macros
     - R0, MX, MY or R180 only, signal pins on a vertical edge, a halo on
       every SRAM, soft blockages over the pin channels
   * - Slices
     - ``u_slice0`` R0, ``u_slice1`` MY, ``u_slice2`` MX, ``u_slice3`` R180,
       routing obstructions on M1 to M5 over them
   * - Pin sides
     - slice: all on the south edge, east half. Top: ``s_axis_`` west,
       ``m_axi_`` east, the rest south
   * - Layers
     - top signal layer M6 (slice) or M7 (top) in the settings, no signal pin
       or wire above it
   * - M6 stripes
     - a third of the slice height, full width, over the bank rows
   * - Scan
     - 16 chains (slice) or 25 (top), each from ``scan_in[n]`` to
       ``scan_out[n]``, at most 700 flip-flops, one clock each, no
       synchronizer flip-flop, every scan flip-flop on a chain, SE of every
       scan flip-flop and clock gate on the ``scan_en`` tree, one fabric
       chain on bit 64, and ``scan_in[63:0]`` and ``scan_out[63:0]`` reaching
       the slices' scan ports
