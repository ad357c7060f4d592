Floorplan
=========

The engine is built as one hardened slice, ``dce_slice``, placed four times
in the top level ``dce_top``. Both levels are floorplanned and placed by the
scripts in ``flow/``, one folder of settings per level and shared stage
scripts in ``flow/scripts``. The tools that run them are named in
``tools/``.

Figures measured on the layouts come from run ``route-9`` (slice) and run
``route-top-10`` (top), whose floorplan, placement, clock tree, routing and
finish were built with the flow and settings of commit ``59ac3f0``. Where a
figure comes from an earlier run, that run is named.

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
   * - ``cts-slice``, ``route-slice``, ``finish-slice``
     - the database of the stage before
     - ``cts.odb``, ``route.odb``, then ``final.odb``, ``final.def``,
       ``final.v``, ``final.spef``, ``final.sdc`` and ``final.gds`` in
       ``build/dce_slice``
   * - ``abstract-slice``
     - ``build/dce_slice/final.odb``, ``final.spef``
     - ``build/dce_slice/abstract/dce_slice.lef``, ``dce_slice_ss.lib``,
       ``dce_slice_ff.lib``, ``dce_slice_tt.lib``
   * - ``floorplan-top``
     - top netlist, constraints and the slice abstract
     - ``build/dce_top/floorplan.odb``, ``floorplan.def``
   * - ``place-top``
     - ``build/dce_top/floorplan.odb``
     - ``build/dce_top/place.odb``, ``place.def``, ``reports/``
   * - ``cts-top``, ``route-top``, ``finish-top``
     - the database of the stage before
     - the same files in ``build/dce_top``
   * - ``place``
     - both levels
     -
   * - ``pictures``
     - the placed and final DEFs of both levels
     - ``place.png`` and ``final.png`` of each level
   * - ``check-floorplan-slice``, ``check-floorplan-top``
     - the level's placed DEF and the settings
     - a list of checks, exit 1 on any miss
   * - ``check-floorplan``
     - both of the above
     -
   * - ``check-spares-slice``, ``check-spares-top``, ``check-spares``
     - the level's final DEF and its floorplan DEF, as they stand
     - a list of checks of the spare groups, exit 1 on any miss
   * - ``check-spares-selftest``
     - the spare cases in ``tests/cases``
     - exit 1 unless the good case passes and each other case fails its
       check
   * - ``spare-pictures``
     - the final DEFs of both levels
     - ``doc/images/spares_slice.png`` and ``spares_top.png``

Every stage runs on four threads. Logs and run times are written to
``build/LEVEL/logs``. The timing views of the slice are written one corner a
session (SS, FF and TT), so that no view takes another corner's delays. The
typical view is for power. They are written with ``TIMING_VIEWS`` set, so the
constraints leave out the inputs' driving cell, which the model would
otherwise count into every arc. Synthesize the top against the SS view with
``make synth-top TOP_SLICE_VIEW=build/dce_slice/abstract/dce_slice_ss.lib``.

The GDS of each level is written with zeros in its date fields, so two merges
of the same DEF give the same bytes and a rebuilt release can be compared with
its sum.

Slice
-----

Size
~~~~

The slice core is sized from the synthesized netlist after the scan swap,
the growth that placement adds, the taps and the macros, so that the placed
slice lands at 52% utilization. Utilization counts standard cells, taps and
macros over the core area. The first flow run, in the planned core of
172.8 x 108.0 um, placed at 66% with a netlist of four copy units (run
``place-1`` in the run records). The slice now has three copy units. The
areas below are those of ``route-9``.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Source
   * - Standard cells after the scan swap (43,663 cells, 9,989 scan
       flip-flops)
     - 7,289
     - floorplan of ``route-9``
   * - Growth in placement, 3.2% (46,059 cells)
     - 231
     - placement of ``route-9``
   * - Taps and end caps (1,152 and 2,492 of 0.108 x 0.27 um)
     - 106
     - floorplan of ``route-9``
   * - Eight ``fakeram_256x64`` of 16.72 x 42.0 um
     - 5,618
     -
   * - Two ``fakeregfile_128x64`` of 8.36 x 33.6 um
     - 562
     -
   * - Sum
     - 13,806
     -
   * - Core at 52%
     - 26,549
     -

At 1.6:1 that core is 128.8 um high and 206.1 um wide. It is rounded to 477
rows (128.79 um) and 1.6 times that, 3,816 sites (206.064 um), 26,539 um2.
A margin of 0.216 um at the sides and 0.27 um at top and bottom keeps the
edge rails inside the die, so the die is 206.496 x 129.33 um. The placement
of ``route-9`` is at 52.0% of the core, at 1.60:1
(``scripts/check_floorplan.py``).

The clock tree, hold buffers and timing repair add more after placement. In
``route-9`` the standard cells grew to 7,940 um2 (49,735 cells), 8.9% over the
scan netlist. The routed slice is at 53.6% of its core, fill left out
(``scripts/check_targets.py``), and its cells and taps take 40.9% of the
19,665 um2 that the macros and their halos leave free. Its global routing
used 22.4% of the tracks with no overflow.

Macros
~~~~~~

The slice is drawn with its port edge to the south. The west half holds the
eight banks in two rows of four, flush with the north and south edges of the
core, with the crossbar stripe (44.7 um) between the rows. A fakeram has all
its pins on its west edge on M4, so the banks are paired: the west bank of
each pair is placed MY and the east one R0, and both pins face one channel
of 18.0 um between them. The two banks in the middle of a row abut back to
back. The two offset queues are stacked against the east edge of the core,
from its north edge down, both placed R0, so that their pins face the logic
to the west across a pin channel of 9.72 um. Macros are placed in R0, MX, MY
or R180 only.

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
     - east edge, north to south
     - R0, R0

The macros' y positions are on the M4 track step (48 nm), so their M4 pins
sit on tracks, and their x positions on the site grid, but for the east bank
of each back-to-back pair. That bank is placed exactly one bank width east
of its neighbour, 0.02 um off the site grid. The fakeram's LEF obstructs M1
to M4 over its whole outline and has no signal pin on its back edge, and its
M4 supply pins stop 0.048 um inside that edge. Abutted, the two obstructions
merge and the supply pins of the pair stand 0.096 um apart. A gap would have
to be at least 0.072 um, the M4 spacing of wide metal, and would only waste
a sliver. With the x snapped to the site grid, the banks stood 0.02 um apart,
and the router's check marked M4 spacing over the whole gap (two markers in
``route-9``). Each macro has a
halo of 1 um, which also cuts the rows around it. The pin channels are
covered by soft placement blockages. The placer keeps logic out of them, and
repair can still put buffers there. In ``route-9``, 376 of the slice's 2,781
hold buffers lie in these channels.

The router's own check of the abutted banks leaves no marker between them
(release 1.1, route stage).

Ports
~~~~~

Every slice port is on the south edge, in the east half, on M5. In
``route-9`` the 520 signal pins span x = 105.28 to 204.25 um of the
206.496 um die. After the top mirrors the slices, the port regions of all
four meet at the centre of the engine. They span 25% to 48% of the top's
width for the western slices and 52% to 75% for the eastern ones.

Layers and M6 stripes
~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M6. Two horizontal M6 blockage stripes, from 10.45
to 32.05 um and from 97.25 to 118.85 um above the port edge, run over the
full width of the slice. Each is 21.6 um high and centred over a bank row.
Together they cover 43.2 um of the 129.33 um die, 33.4% of its height and
675 of its 2,021 horizontal M6 tracks, so the top has at least a third of
the tracks over each slice. The floorplan check fails a slice whose stripes
cover less than a third of its height, or more than 34.33%. The crossbar
stripe keeps its full M6. The stripes also hold the slice's own M6 straps
out, so that they are empty in the slice and free in its abstract. The top
routes its write and staging buses there.

The offset queues' pins face west, so their read data leaves on M4 and M5
towards the logic and needs no M6 over an SRAM under the north stripe.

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
     - vertical straps
     - 0.312
     - 5.4
   * - M5
     - straps over the SRAMs, joined to their M4 supply pins
     - 0.504
     - 2.16
   * - M6
     - horizontal straps, the slice's power pins, and one VDD and VSS pair
       against each edge of each stripe
     - 0.288
     - 10.85

Inside the M6 stripes the cells are fed by the M5 straps from the M6 straps
on either side. The power pins are cut into pieces of 5 um (336 of ``VDD``
and 420 of ``VSS`` in ``route-9``). The straps in the final DEF of
``route-9`` have these widths and pitches.

Top
---

Size
~~~~

The four slices sit 2x2 around a horizontal band, each facing the band with
its port edge. The die is two slices and the channel wide, and two slices and
the band high, with a core margin of 1.08 um. The floorplan script computes
it from the slice's abstract and the band height in the settings. The core
is two slices of 206.496 um, the channel of 9.96 um and two tracks to spare,
rounded up to 7,835 sites (423.09 um), and two slices of 129.33 um and the
band of 95.85 um high (354.51 um, 1,313 rows).

The band holds the top's logic (52,857 logic cells after synthesis in
``route-top-10``) and six macros: two 33.25 x 84 um staging SRAMs and four
8.36 x 28 um table register files. Its height is set by the staging SRAMs,
not by the logic. With their halos and about 5 um of rows and routes above
and below them, it is 95.85 um (355 rows), from y = 130.41 to 226.26 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - Die
     - 425.25 x 356.67 um (1.19:1)
     - floorplan of ``route-top-10``
   * - Top cells after the scan swap (52,950 cells, 14,814 scan
       flip-flops)
     - 9,449 um2
     - floorplan of ``route-top-10``
   * - Top cells after placement (58,892 cells, 5.9% more)
     - 10,005 um2
     - placement of ``route-top-10``
   * - Top cells routed (66,661 cells, 14.1% more than after the scan swap)
     - 10,783 um2
     - final DEF of ``route-top-10``
   * - Free area of the band, less the SRAMs and their halos
     - 33,247 um2
     - floorplan of ``route-top-10``
   * - Cells and taps over the free area of the band
     - 29.5% placed, 31.7% routed
     - ``scripts/check_floorplan.py`` on the placement of ``route-top-10``,
       and its rule on the final DEF, fill left out
   * - Core utilization, slices included
     - 82.4% placed, 83% routed
     - ``scripts/check_floorplan.py``, and the finish report of
       ``route-top-10`` (124,333 um2)

The routed band is at a third of its free area, well below the 60% that the
checks allow. A taller band would make the engine squarer, but it would
only lengthen the wires between the slices' ports and the decoders.

.. list-table::
   :header-rows: 1

   * - Slice
     - Place
     - Lower left corner (um)
     - Orientation
   * - ``u_slice0``
     - north-west
     - 1.152, 226.26
     - R0
   * - ``u_slice1``
     - north-east
     - 217.56, 226.26
     - MY
   * - ``u_slice2``
     - south-west
     - 1.152, 1.08
     - MX
   * - ``u_slice3``
     - south-east
     - 217.56, 1.08
     - R180

The two slices of a row are 9.912 um apart in ``route-top-10``. The slices' M5
pins are on the 48 nm track grid. A slice in R0 or MX keeps them on the top's
tracks with its x on that grid, and one in MY or R180 with its x 24 nm off
it. The settings ask for 9.96 um, which that rule allows. The script moves
the eastern slices one track west when the channel comes out wider than the
setting, and the floating-point sum for 9.96 um comes out a little wider, so
the channel is one track narrower.

Band
~~~~

The band holds, from west to east, the stream input's data registers at the
west edge (x = 24 to 39 um), the two staging SRAMs (MY and R0, pins facing
one 15 um channel), and the dispatcher and the four decoders around their
table SRAMs at the centre. The tables form two MY and R0 pairs with 8 um
channels, 10 um apart and centred on the die. In ``route-top-10`` the AHB
registers, the TAP and the write engine's statistics counters are placed in
the channel between the two southern slices, near the south pins.

The write engine is given no region, and it stands where the placer puts
it. In ``route-top-10`` that is the east part of the band. Its first loads
on the slices' drain buses lie at the drain pins of the eastern slices, and
its write data registers lie against the east edge. The table gives the x
range of each group in the final DEF of ``route-top-10``, as a share of the
die's width of 425.25 um.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - x (um)
     - Share of the width
   * - Drain pins of ``u_slice0`` and ``u_slice2`` (``drn_data``,
       ``drn_valid``, ``drn_last``)
     - 258 pins each
     - 106.4 to 135.6
     - 25% to 32%
   * - Drain pins of ``u_slice1`` and ``u_slice3``
     - 258 pins each
     - 289.6 to 318.8
     - 68% to 75%
   * - First loads of the four ``drn_data`` buses in ``u_write``
     - 1,024
     - 288.5 to 311.3
     - 68% to 73%
   * - Status registers (``u_write.status_*``)
     - 70
     - 272.7 to 281.6
     - 64% to 66%
   * - Write address registers (``u_write.m_axi_awaddr``, ``awlen``,
       ``awcache``, ``awprot``)
     - 51
     - 282.5 to 368.8
     - 66% to 87%
   * - Write buffer (``u_write.buffer``)
     - 512
     - 343.7 to 394.7
     - 81% to 93%
   * - Write data registers (``u_write.out_data``, ``out_strobes``,
       ``out_last``, ``out_show``)
     - 579
     - 404.1 to 423.4
     - 95% to 99.6%

The drain buses of the western slices therefore cross about 160 to 205 um of
the band to the write engine. The write address registers lie 59 to 143 um
from their ``m_axi_`` pins, and the write data registers at most 25 um from
theirs.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Pins
     - Layers
   * - ``s_axis_``
     - west, within the band
     - 131
     - M4 (83), M6 (48)
   * - ``m_axi_``
     - east, within the band
     - 365
     - M4 (208), M6 (157)
   * - ``ahb_``, ``sts_``, ``jtag_``, scan, clocks and resets
     - south, within 60 um of the centre
     - 338
     - M7

The floorplan holds the west and east groups to y = 132.41 to 224.26 um, the
band less 2 um at each end, and the south group to x = 152.62 to 272.62 um.
The counts and the split between M4 and M6 are those of ``route-top-10``, and
the pin placer may change the split in another run.

The ``m_axi_`` outputs meet timing with room. In ``route-top-10``, read with
its final parasitics and the func constraints, the worst of the 343 outputs
that are not constant has a setup slack of +126.8 ps at SS
(``m_axi_wstrb[6]``, from ``u_write.out_show``, which drives the
multiplexers of the data outputs through a buffer tree). The write address
outputs, whose registers lie farthest from the pins, have at least +151.1 ps
(``m_axi_awprot[2]``). The worst hold slack of the outputs is +54.6 ps at FF
(``m_axi_wstrb[12]``), and the worst input path, from ``m_axi_wready``, has
+76.9 ps of setup slack at SS.

The south pins reach the band through the channel between the two southern
slices and on M7 over them. The channel also carries the clock trunk.

Layers over the slices
~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7, and M8 and M9 carry power only. Over each slice
the top blocks M1 to M5, except 0.5 um along its port edge where the pins are
reached, and blocks M6 for signals except in the slice's two stripes, which
it takes from the slice's settings. The M6 blockage does not apply to supply
nets, so the M7 straps join the slice's M6 pins. The global routing of
``route-top-10`` used 11.4% of the tracks with no overflow.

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
     - vertical straps in the band
     - 0.12
     - 5.4
   * - M5
     - straps over the band's SRAMs, joined to their M4 supply pins
     - 0.504
     - 2.16
   * - M6
     - horizontal straps in the band and the channels, kept off the slices
       so that their stripes stay free
     - 0.544
     - 10.8
   * - M7
     - vertical straps over the whole die, joined to the slices' M6 pins
     - 0.544
     - 5.0
   * - M8, M9
     - straps under the bumps, the top's power pins on M9
     - 1.6
     - 10.0

The M7 pitch of 5 um bounds the run of a slice's M6 pin between two feeds,
and the slice's power pins are cut to the same length. The vias from M6 to
M7, in the band and onto the slices' pins, are drawn with a cut pitch of
0.078 um and those from M8 to M9 with 0.114 um, because the default arrays
break the kit's via spacing. M8 and M9 are given resistances of 8.4e-3 and
8.9e-3 ohm a square, which the platform leaves out. The grid is sized in the
power grid document, and the straps in the final DEF of ``route-top-10`` have
these widths and pitches. The top's power pins are 42 ``VDD`` and 43 ``VSS``
straps on M9.

Scan
----

The flip-flops of each scan domain are replaced by scan flip-flops after the
floorplan (``DFFHQN`` by ``SDFH``, ``DFFLQN`` by ``SDFL``, same drive). The
scan flip-flop has only QN, so every chain inverts at each stage. The test
enable (SE) of every clock gate is connected to ``scan_en`` in the same step,
so that the gated flip-flops shift. Synthesis ties SE low on the gates it
infers (``clockgate$N``), which are 1,587 of the slice's 1,599 gates and 1,774
of the top's 1,784 in ``route-9`` and ``route-top-10``.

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
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16
     - 624 to 625
   * - ``dce_top``
     - ``fabric_clk``
     - ``scan_in[64]``, ``scan_out[64]``
     - 1
     - 140
   * - ``dce_top``
     - ``core_clk``
     - ``scan_in[88:65]``, ``scan_out[88:65]``
     - 24
     - 611 to 612

The lengths are those stitched in the placement of ``route-9`` (9,989
flip-flops) and of ``route-top-10`` (14,814).

No chain is longer than 700 flip-flops, and no chain crosses a clock
domain. The first stages of the synchronizers, both stages of the reset
synchronizers and the TAP's flip-flops on ``jtag_tck`` stay off the chains.
They are found by name (``scan_skip`` in each level's settings) and by
clock, and in ``route-top-10`` they are 71 flip-flops of the top. The slice
keeps none off its chains. Slice ``s`` takes ``scan_in[16s+15:16s]`` and
drives ``scan_out[16s+15:16s]`` through its instance's ports, as wired in the
RTL.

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

The slice's placed cells and taps take 0.39 of the area that its macros and
their halos leave free (``route-9``). A density of 0.55 keeps the logic
together and leaves a third of the local room for the clock tree, hold
buffers and timing repair. The top's band needs only 0.30 (``route-top-10``),
but at 0.55 each decoder spread over 145 um of it, and the loop of its table
builder missed by 84 ps (run ``place-4``). At 0.7 the decoders stay compact
(run ``place-5``), and the global routing of ``route-top-10`` still ends
without overflow.

Repair buffers the slice's nets above 180 um, because a repeater on a shorter
wire costs more delay at SS than the wire. At the top the same rule buffered
705 nets with small buffers, and one of them added about 80 ps to the worst
path (run ``place-3``). There the buffering of long nets is left to the
timing-driven placement, which sizes its buffers for the paths they are on.

At the top, the route stage repairs slew and load once more on the global
routes, with a margin of 20% of each limit, ahead of timing repair. The
global routes read long band nets lower than sign-off's extraction does: in
the first build of release 1.1 two pins stood over their limits at sign-off
while the flow's report listed three others. The scan enable's branch into
``u_slice1``, which the global routes read under 230 ps, was 301 ps at
sign-off against the pin's limit of 288 ps, so each slice's ``scan_en`` gets a
buffer of its own before that repair. The slice's routes need neither step.

Spare cells
-----------

Both levels carry groups of spare cells for a metal-only fix. A group holds
the cells below, all of the R threshold voltage, 19 cells in two rows,
3.888 um wide. The kit has no 2:1 mux, so the AO22 and one of the group's
inverters serve as one. The five groups next to the top's AHB ports hold two
more flip-flops, of kind ``fabric_dff``, clocked by ``fabric_clk``, and are
21 cells in 4.968 um.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use
   * - ``inv1``, ``inv2``
     - ``INVx1``, ``INVx2``
     - 2, 1
     - inverters
   * - ``buf2``, ``buf4``
     - ``BUFx2``, ``BUFx4``
     - 1, 1
     - buffers
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - gates
   * - ``aoi21``, ``oai21``, ``aoi22``, ``xor2``, ``ao22``
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``XOR2x1``, ``AO22x1``
     - 1 each
     - gates, the AO22 as a mux
   * - ``dff``
     - ``DFFHQNx1``
     - 2
     - registers on ``core_clk``
   * - ``fabric_dff``
     - ``DFFHQNx1``
     - 2, in the groups at the AHB ports only
     - registers on ``fabric_clk``
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - 1, 1
     - constants for the fix, outputs open
   * - ``tie``
     - ``TIELOx1``
     - 1
     - ties every input of the group's gates and the D of its flip-flops

Instances are named ``spare_gNNN_KINDk``, with ``k`` from 0 for each kind,
and the input tie is ``spare_gNNN_tie``, driving the net ``spare_gNNN_lo``.
Groups are numbered from 0, south to north in bands of one grid pitch, and
west to east within a band. A level of up to 100 groups numbers them with two
digits and a larger one with three, and the floorplan stage stops beyond
1,000. The slice's 55 groups are ``spare_g00`` to ``spare_g54`` and the top's
104 are ``spare_g000`` to ``spare_g103``. The ECO stage and the spare check
find the cells by these names and take either width.

Placement
~~~~~~~~~

The floorplan stage places the groups right after the taps, before any other
cell is placed, and fixes them (``FIXED`` in the DEF). Nothing moves them
later, and the final DEF has every spare cell at its floorplan place. A grid
with a pitch of at most 25 um is laid over the core, and every grid cell
that holds free rows gets one group, at the free place nearest to the
cell's centre. A place is free where no macro or its halo, slice, tap or
blockage lies, and at least 5 um from the soft blockage of an SRAM pin
channel, because the channel's nets fan out at its mouth.

Groups are then added where a free point is still more than 18 um from
every group's centre. A register's centre lies within 1.2 um of such a
point, so every register ends within 20 um of a group. The placer also puts
registers into the pin channels, so the channels' points count as well. A
group goes into a channel only where no place outside it comes within reach,
and only into a channel of at least 12 um (the slice's bank channels, the
top's staging channel). The narrower channels, the slice's offset queue
channel of 9.7 um and the top's table channels of 6 um, take no group,
because their pins take nearly every track. The floorplan log names the
free points that are left beyond reach, and the spare check fails if a
register lands there.

At the top, the groups next to the AHB ports are placed after the grid and
before the groups for the reach. You set them in ``flow/dce_top/setup.tcl``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Meaning
   * - ``spare_port_pattern``
     - ``ahb_*``
     - ports whose pins give the centre the groups are placed around
   * - ``spare_port_groups``
     - 5
     - groups placed there
   * - ``spare_port_spacing``
     - 6.0 um
     - least distance between the centres of a new group and any other
   * - ``spare_port_clock``
     - ``fabric_clk``
     - clock port of the groups' two ``fabric_dff`` flops

Each group goes to the free place nearest to the centre of the ports' pins
that keeps the spacing, so the groups fill the south end of the channel
between the southern slices, among the grid's own groups there. The slice
sets none of these, and its groups are as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Grid
     - 9 x 6 cells of 22.90 x 21.46 um
     - 17 x 15 cells of 24.89 x 23.63 um
   * - Groups on the grid, next to the AHB ports, added for the reach, of
       them in pin channels
     - 43, none, 12, 8
     - 89, 5, 10, 6
   * - Groups, spare cells
     - 55, 1,045
     - 104, 1,986
   * - Spare flip-flops on ``core_clk``, on ``fabric_clk``
     - 110, none
     - 208, 10
   * - Spare cells as a share of the logic cells
     - 2.11% of 49,416
     - 3.13% of 63,413
   * - Largest distance from a register to a group's centre
     - 15.8 um (9,989 registers)
     - 17.3 um (14,885 registers)
   * - Free points beyond reach
     - 19, in the offset queue channel
     - none

The figures are those of the floorplan logs and of the spare check on the
final DEFs of release 1.2 (clean build of 26cfe57). Logic cells are the
standard cells less taps, fill and the spares themselves. The
pictures show the spare cells (red) over the rows (light grey), the
registers (blue), the SRAMs (dark grey) and, at the top, the slices and the
revision tie pairs (green). ``make spare-pictures`` draws them from the final
DEFs. Both pictures are of release 1.2.

.. image:: images/spares_slice.png
   :alt: Spare groups of the slice

.. image:: images/spares_top.png
   :alt: Spare groups of the top

Groups at the AHB ports
~~~~~~~~~~~~~~~~~~~~~~~

The AHB register block (``u_regs``), its read mux and the ports' buffers lie
at the south end of the channel between the southern slices. The channel's
rows are 7.9 um wide, so it holds one column of groups. With the grid alone
that column had a group every 23.5 um, and only two groups lay within the
ECO stage's radius of 40 um of the read mux's last stage. The ECO trial on
release 1.1 (the ECO trial run record) took ten of their cells for one patch
of the STATUS read path, every inverter and both OAI21 cells among them, so a
second fix there would have found them nearly empty. The five groups at the
ports fill that column, and the AHB registers, which run on ``fabric_clk``,
get flip-flops of their own clock there.

.. list-table::
   :header-rows: 1

   * - Group
     - Lower left corner (um)
     - Placed by
   * - ``spare_g000``
     - 208.764, 1.350
     - the ports
   * - ``spare_g003``
     - 211.464, 6.750
     - the ports
   * - ``spare_g002``
     - 210.708, 12.690
     - the grid
   * - ``spare_g001``
     - 208.764, 18.630
     - the ports
   * - ``spare_g004``
     - 208.764, 25.110
     - the ports
   * - ``spare_g006``
     - 210.708, 36.180
     - the grid
   * - ``spare_g005``
     - 208.764, 42.390
     - the ports
   * - ``spare_g007``
     - 210.708, 59.940
     - the grid

In run ``spares-top-1`` the last stage of each of the 32 ``ahb_hrdata``
bits, the cell behind its port buffer, has seven or eight groups within
40 um (groups 000 to 006, and 007 for 20 of the bits), against two or three
in release 1.1. Every one of the 100 cells of the read mux's last six
stages has seven or eight groups within 40 um, eight of those cells lying in
the band near its own groups (release 1.1: two to eight). All ten
``fabric_dff`` flops lie within 40 um of every last stage, and 152 of the
161 ``u_regs`` registers lie within 40 um of one. Of the 81 ``ahb_`` pins,
56 have the six groups 000 to 004 and 006 within 40 um (release 1.1: groups
00 and 01). The other 25 lie more than 40 um along the south edge from the
channel, with no free row nearer, and have none, as in release 1.1. The
figures come from the final DEF of ``spares-top-1``, with distances taken
between cell centres and group centres.

Clock, scan and keeping
~~~~~~~~~~~~~~~~~~~~~~~

The gates, the ties and the tie nets are ``dont_touch``, so that no repair
resizes, buffers or removes them. The flip-flops are left free, because the
tree builder stops on a ``dont_touch`` sink. Their clock pins are connected
to the net of the ``core_clk`` port when they are placed, so the slice's tree
reaches them like every other register. At the top, the clock trunk takes
every load of the port's net except the slices onto its hub, the spare
flip-flops with them, and the tree grows from there. The spare check traces
each spare flip-flop's clock back to ``core_clk``. The finish stage stops if
a spare cell is no longer fixed or has lost its ``dont_touch``.

The ``fabric_dff`` flops at the top are connected to the net of the
``fabric_clk`` port in the same way, and the tree builder gives them their
clock with the AHB registers. In ``spares-top-1`` the ``fabric_clk`` tree has
156 sinks (146 in release 1.1), and each ``fabric_dff`` flop hangs on a leaf
buffer four buffers below the port. The spare check traces each one's clock
back to ``fabric_clk`` and fails on one that reaches another clock.

The spare flip-flops stay off the scan chains. A fix that takes one into use
can only rewire it with metal, so a chain through it would have to be cut
and joined again, and the chain lengths and order that the test patterns
assume would change. Off the chains, a fix leaves the chains and their
patterns as they are. The register that the fix builds is then not scanned,
which the fix's test notes must list. The scan swap skips them by name, the
stitching takes only scan flip-flops, and the removal of unused tie cells
keeps every ``dont_touch`` tie. The ``fabric_dff`` flops stay off the fabric
chain in the same way, which keeps its 140 flip-flops (``spares-top-1``).

Revision tie pairs
~~~~~~~~~~~~~~~~~~

The low byte of the ID register (``u_regs.u_revision``) takes each bit from
one of a tie-high and tie-low pair, ``g_bit[N].u_high`` and
``g_bit[N].u_low``. The floorplan stage marks the 16 cells and the nets that
they drive ``dont_touch``, and fails if any of the eight pairs is missing.
After the timing-driven global placement, the place stage puts the pairs as
one block, four pairs a row in two rows with a site between pairs and the
two cells of a pair abutting, at the free place in the band nearest to the
centre of the AHB register block's cells, and fixes them. A bit then changes
by moving its net from one cell of the pair to the other, 0.16 um away.

The AHB register block lies mostly in the channel between the southern
slices, near the south pins. In release 1.1 the pairs therefore stand
in the band's southern rows above that channel, from x = 214.974 um and
y = 130.41 um, 88.2 um from the centre of the block's cells (place log).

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
