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
       ``dce_slice_ff.lib``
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
   * - ``check-floorplan``
     - both placed DEFs and the settings
     - a list of checks, exit 1 on any miss

Every stage runs on four threads. Logs and run times are written to
``build/LEVEL/logs``. The timing views of the slice are written one corner a
session, SS and then FF, so that neither view takes the other corner's
delays. They are written with ``TIMING_VIEWS`` set, so the constraints leave
out the inputs' driving cell, which the model would otherwise count into
every arc.

Slice
-----

Size
~~~~

The slice core is sized from the planned cell area, the taps and the
macros, at 52% utilization. Utilization counts standard cells, taps and
macros over the core area.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells after scan and repair (24,000 cells)
     - 3,600
   * - Taps and end caps (3,003 of 0.108 x 0.27 um)
     - 88
   * - Eight ``fakeram_256x64`` of 16.72 x 42.0 um
     - 5,618
   * - Two ``fakeregfile_128x64`` of 8.36 x 33.6 um
     - 562
   * - Sum
     - 9,868
   * - Core at 52%
     - 18,976

At 1.6:1 that core is 174.2 x 108.9 um. The height is rounded to two bank
rows (2 x 42 um) and a 24 um crossbar stripe, which gives 108.0 um, and the
width to 172.8 um. The core is then 3,200 sites by 400 rows (18,662 um2,
52.9% at the planned cell area). A margin of 0.216 um at the sides and
0.27 um at top and bottom keeps the edge rails inside the die, so the die is
173.232 x 108.54 um.

Macros
~~~~~~

The slice is drawn with its port edge to the south. The west half holds the
eight banks in two rows of four, flush with the north and south edges of the
core, with the crossbar stripe between the rows. A fakeram has all its pins
on its west edge on M4, so the banks are paired: the west bank of each pair
is placed MY and the east one R0, and both pins face one channel of 9.7 um
between them. The two banks in the middle of a row stand back to back. The
offset queues form the same kind of pair at the north-east corner of the
core, with a 9.72 um channel. Macros are placed in R0, MX, MY or R180 only.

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

Signals route on M2 to M6. Two horizontal M6 blockage stripes, from 12 to
30 um and from 78 to 96 um above the port edge, run over the full width of
the slice above the two bank rows. Together they cover a third of the
slice's height, and the crossbar stripe keeps its full M6. The stripes also
hold the slice's own M6 straps out, so that they are empty in the slice and
free in its abstract. The top routes its write and staging buses there.

Power grid
~~~~~~~~~~

The grid is a first estimate, to be sized from the current model of the peak
run. The widths and pitches are variables in ``flow/dce_slice/setup.tcl``.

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
     - 0.12
     - 5.4
   * - M6
     - horizontal straps, the slice's power pins
     - 0.288
     - 10.8

Inside the M6 stripes the cells are fed by the M5 straps from the M6 straps
on either side.

Top
---

Size
~~~~

The four slices sit 2x2 around a horizontal band, each facing the band with
its port edge. The band must hold the staging SRAMs, which are 84 um tall,
with room for rows above and below them. With a 1.08 um core margin, the
core is 357.8 x 312.7 um and the die 360 x 315 um (1.14:1). The slices take
2 x 108.54 um of the core's height, which leaves 95.58 um for the band.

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

The two slices of a row are 9.91 um apart. The slices' M5 pins are on the
48 nm track grid. A slice in R0 or MX keeps them on the top's tracks with its
x on that grid, and one in MY or R180 with its x 24 nm off it, which sets the
channel to 9.91 um rather than 10.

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
scan flip-flop has only QN, so every chain inverts at each stage. A first
placement by wire length then places them, and the chains are stitched by
location: the flip-flops of a domain are cut into strips of equal count from
west to east, matched to the scan ports in the same order, and each strip is
walked north on its west half and south on its east half, so that the chain
starts and ends near the south edge. A scan output is driven from the end of
its chain through a buffer. The timing-driven placement follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Ports
     - Chains
   * - ``dce_slice``
     - ``core_clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 8
   * - ``dce_top``
     - ``fabric_clk``
     - ``scan_in[32]``, ``scan_out[32]``
     - 1
   * - ``dce_top``
     - ``core_clk``
     - ``scan_in[43:33]``, ``scan_out[43:33]``
     - 11

No chain is longer than 700 flip-flops, and no chain crosses a clock
domain. The first stages of the synchronizers, both stages of the reset
synchronizers and the TAP's flip-flops on ``jtag_tck`` stay off the chains.
They are found by name (``scan_skip`` in each level's settings) and by
clock. The slices' chains reach ``scan_in[31:0]`` and ``scan_out[31:0]``
through the slice instances' ports, as wired in the RTL. ``scan_en`` drives
every scan flip-flop and gets its buffer tree from repair.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on both placed
DEFs and the settings, and fails on any miss. It holds the placed layouts to
these rules:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Utilization
     - slice 47% to 57% (planned 52%)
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
     - 8 chains (slice) or 12 (top), each from ``scan_in[n]`` to
       ``scan_out[n]``, at most 700 flip-flops, one clock each, no
       synchronizer flip-flop, every scan flip-flop on a chain, one fabric
       chain on bit 32, and the slices' chains reached through their ports
