Hand-off
========

The engine is handed off as two hardened levels. ``dce_slice`` is the slice,
placed four times inside ``dce_top``, and ``dce_top`` is the block that you
place in the chip. Each level comes with its layout, its final netlist, its
parasitics, its constraints of both modes, an abstract and timing views at
three corners. The top's GDS already holds the four slices, so you need the
slice's files only to time or simulate the top with its slices inside.

Building the hand-off
---------------------

Run this from the project's root:

.. code-block:: sh

   make handoff

The target builds what is missing or out of date, from synthesis through
routing of both levels, then the slice's abstract and views, the top's
abstract and views, and the constraints of both modes. It copies the files
into ``build/handoff/`` and writes ``build/handoff/MANIFEST.tsv``. With both
levels routed, the top's views and the constraints take one to two minutes.
The built files are never committed.

``scripts/handoff_manifest.py`` writes the manifest. It fails, and writes no
manifest, if an expected file is missing or empty, or if the folder holds a
file that the manifest would not list. The manifest has one line a file,
with its level, kind, corner, mode and SHA-256 sum. A corner or mode of
``all`` means that the file serves every corner or mode.

Files
-----

Each level has a folder of its own, ``build/handoff/dce_slice/`` and
``build/handoff/dce_top/``, with these files (``LEVEL`` is the level's name):

.. list-table::
   :header-rows: 1

   * - File
     - Kind
     - Corner
     - Mode
     - Contents
   * - ``LEVEL.gds``
     - layout
     - all
     - all
     - The routed layout with the kit's cells merged in. The top's holds the
       slice's layout in each of the four places.
   * - ``LEVEL.v``
     - netlist
     - all
     - all
     - The final netlist, without fill and tap cells. The top's instantiates
       ``dce_slice`` and the SRAMs as modules.
   * - ``LEVEL.spef``
     - parasitics
     - all
     - all
     - The extracted parasitics of the level's own nets
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints
     - all
     - func, shift
     - The constraints of each mode as the timer held them on the routed
       level, with propagated clocks, drivers, loads and derates
   * - ``LEVEL.lef``
     - abstract
     - all
     - all
     - Size, pins, power pins and obstructions
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing
     - SS, TT, FF
     - func
     - One Liberty cell for the level at each corner

The ASAP7 kit has one set of extraction rules, which serves both the slow and
the fast corner. The finish stage therefore extracts once, and the one SPEF
of a level is read at every corner, as the flow and sign-off read it.

The func constraints have the same content as the ``final.sdc`` that the
finish stage writes. The shift constraints are written the same way from the
shift SDC. Port budgets in both are given against a reference register of the
level (``-reference_pin``), chosen by the project's constraints at the mean
clock arrival of the routed tree.

Abstracts
---------

Both abstracts are written from the routed database with OpenROAD's
``write_abstract_lef``, which grows each layer's shapes until they merge into
obstructions. Left as written, those obstructions cover the signal pins at
the die edge, and a wire that reached a pin would short it. Each script
therefore opens the obstructions over the pins again.

.. list-table::
   :header-rows: 1

   * - Item
     - ``dce_slice``
     - ``dce_top``
   * - Size (um)
     - 206.5 x 129.3
     - 425.25 x 356.67
   * - Signal pins
     - 520 on M5, on the port edge
     - 338 on M7 (south edge), 291 on M4 and 205 on M6 (east and west edges)
   * - Power pins
     - M6, cut into pieces of 5 um (336 VDD, 420 VSS)
     - M9 straps of 1.6 um at a 10 um pitch over the whole height (42 VDD,
       43 VSS)
   * - Obstructions
     - M1 to M6, less the two M6 stripes left to the top
     - M1 to M9
   * - Opening over the pins
     - The whole row of pins, on M5, to 0.1 um past the pins' top edge, with
       the slice's own M5 metal in the row blocked again
     - A window over each pin, one spacing of its layer to each side and
       0.1 um past its inner end

The slice's nets may cross the row on their way between layers. The script
reads those shapes from the slice's ``final.def`` and blocks each one again,
taken to its metal's edge plus 0.02 um, except a net's own metal within
0.5 um of its pin, which a top wire of the same net may touch. In the first
build of release 1.2, before this step, a top wire ran onto a via stack of
``scan_out[3]`` 2.6 um from its pin, and sign-off's LVS found the short
between ``drn_data[188]`` and ``scan_out[3]`` of ``u_slice2``. With it, 93
shapes were blocked and the top routed with no router marker. A keep-out of
0.05 um and an own-pin reach of one keep-out left 126 router markers at the
pins.

At the top, other nets' wires run on the tracks between the pins close to the
edge, so the slice's way of opening a whole row would hide them. Each window
is therefore checked against the routed metal before it is cut. Where
another net's wire lies in line with the pin beyond its inner end, the
window ends at that wire. A wire beside or over a pin stops the script. In
run ``handoff-2`` (``route-top-10``) 106 obstructions were cut and 2 of the
834 windows ended short at another net's wire. In run ``handoff-1``
(``route-top-8``) it was 103 and 9, the shortest 0.058 um past the pin, and
no signal pin lay under or within one spacing of an obstruction of its
layer; that last check was not repeated on ``handoff-2``.

The power pins of the top are the M9 straps of its grid. Like the slice's M6
power pins, each lies under an obstruction of its own layer, so that no other
M9 wire is routed there. You connect the supplies from above, through V9.

Timing views
------------

Each view is one Liberty cell for the level, written by OpenROAD's
``write_timing_model`` from the routed database and its SPEF in the func
mode, in a session of its own for each corner, with the slice's view of the
same corner inside the top. With several corners loaded, a fast view would
get the slow clock-to-output and hide hold misses at your level. The views
are written without the driving cell on the inputs, which would otherwise be
counted into every arc. Times are in ps and loads in fF.

A view holds these figures:

- For each input that reaches a register, setup and hold checks against the
  clock that captures it, tabled by the input's and the clock's slew.
- For each output that a register drives, the clock-to-output delay, late
  and early, tabled by the clock's slew and the output's load.
- For each clock pin, the tree's latency to the registers, early and late,
  and the minimum pulse width.
- The pins' capacitance and transition limits.

.. list-table::
   :header-rows: 1

   * - Item
     - ``dce_slice``
     - ``dce_top``
   * - Inputs with setup and hold
     - 227 of 229, on ``core_clk``
     - 251 of 281 (223 on ``core_clk``, 26 on ``fabric_clk``, 2 on
       ``jtag_tck``), and 3 with setup only
   * - Outputs with clock-to-output
     - 290 of 290, on ``core_clk``
     - 500 of 550 (466 on ``core_clk``, 33 on ``fabric_clk``, ``jtag_tdo``
       on the falling edge of ``jtag_tck``)
   * - Clock latency at SS, early and late
     - 223.8 and 268.2 (``core_clk``)
     - 403.1 and 483.2 (``core_clk``), 89.1 and 119.5 (``fabric_clk``),
       78.8 to 85.7 (``jtag_tck``)
   * - Clock latency at FF, early and late
     - 131.6 and 158.1
     - 241.4 and 275.6, 51.4 and 67.8, 52.2 to 55.7

The latencies are those of the first table entry, at zero clock slew.

The views hold the func mode only. ``scan_en`` and ``test_mode`` are held at
0 there, so they have no arcs, and the scan paths appear as the flops' scan
input checks. To time scan shift, time the level from its netlist, SPEF and
``LEVEL.shift.sdc``.

These ports of the top have no arcs:

.. list-table::
   :header-rows: 1

   * - Ports
     - Why
   * - ``scan_en``, ``test_mode``
     - Held at 0 in the func mode
   * - ``ahb_htrans[0]``, ``ahb_hwdata[31:11]``, ``ahb_hwdata[3:2]``,
       ``m_axi_bresp[0]``
     - They reach no register of the netlist
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``m_axi_awaddr[11:0]``,
       ``m_axi_awburst``, ``m_axi_awsize``, ``sts_data[63:45]``,
       ``sts_data[31:20]``
     - Constant, driven from tie cells through the port buffers

The resets ``core_por_n`` and ``core_rst_n`` and the TAP reset
``jtag_trst_n`` have setup checks only, because their hold checks are false
in the constraints. The views leave out every exception with ``-to`` or
``-through``, which at the top are the bounds and false paths between its
three clocks. A path from a port timed on one clock to a register on
another is therefore checked against the capturing clock in full, where the
top's constraints only bound it. Bound such paths in your own constraints as
``LEVEL.func.sdc`` does.

The ``minimum_period`` of ``core_clk`` in the top's views reads 1,176 ps at
every corner, the period in the constraints, not the top's own limit. The
slice's reads 1,131.2 ps at SS.

Derates
~~~~~~~

The setup and hold checks of a view already hold the derates of the
constraints (5% on cells and nets, 10% on the SRAMs). Its clock-to-output
delays hold none, and are 5% faster (late) or slower (early) than those of
the routed level. Apply the cell derates of ``LEVEL.func.sdc`` to the
instance of the view, as the top's own flow does to the slices:

.. code-block:: tcl

   set_timing_derate -early 0.95 -cell_delay
   set_timing_derate -late 1.05 -cell_delay

A delay derate leaves the views' checks unchanged, so this counts the
derates once on every arc.

Views against the routed top
----------------------------

``make handoff-timing`` times a few port paths of the routed top and of its
view at SS and FF, and writes ``build/handoff_timing/summary.txt``. The
routed side reads the final database, its SPEF, the slice's views of the
corner and the func constraints without the driving cell. The view side
reads the top's view in a wrapper with the same ports, with only the clock,
its uncertainty and the load of 4 fF, first as written and then with the
derates above. On both sides the chosen ports get an input or output delay
of 0 against ``core_clk``. The setup slack of an input is then the latest
time after the clock edge at ``core_clk`` at which the input can change,
and the hold slack of an output is its earliest clock-to-output less the hold
uncertainty. The ports are set by ``HANDOFF_INPUTS`` and ``HANDOFF_OUTPUTS``.

These figures are from run ``handoff-2``, ``make handoff handoff-timing`` on
the layouts of ``route-9`` (slice) and ``route-top-10`` (top). Slack is in ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Port
     - Check
     - Routed top
     - View
     - View with derates
     - Difference
   * - SS
     - ``s_axis_tdata[0]``
     - setup
     - +1,314.3
     - +1,314.3
     - +1,314.3
     - 0.0
   * - SS
     - ``s_axis_tdata[0]``
     - hold
     - -303.1
     - -303.1
     - -303.1
     - 0.0
   * - SS
     - ``s_axis_tvalid``
     - setup
     - +1,197.1
     - +1,197.1
     - +1,197.1
     - 0.0
   * - SS
     - ``s_axis_tvalid``
     - hold
     - -353.6
     - -353.6
     - -353.6
     - 0.0
   * - SS
     - ``m_axi_wdata[0]``
     - setup
     - +385.9
     - +421.4
     - +385.4
     - -0.5
   * - SS
     - ``m_axi_wdata[0]``
     - hold
     - +553.8
     - +583.2
     - +553.6
     - -0.2
   * - SS
     - ``m_axi_awvalid``
     - setup
     - +435.5
     - +468.8
     - +435.1
     - -0.4
   * - SS
     - ``m_axi_awvalid``
     - hold
     - +599.9
     - +631.5
     - +599.5
     - -0.4
   * - FF
     - ``s_axis_tdata[0]``
     - setup
     - +1,275.8
     - +1,275.8
     - +1,275.8
     - 0.0
   * - FF
     - ``s_axis_tdata[0]``
     - hold
     - -208.2
     - -208.2
     - -208.2
     - 0.0
   * - FF
     - ``s_axis_tvalid``
     - setup
     - +1,171.4
     - +1,171.4
     - +1,171.4
     - 0.0
   * - FF
     - ``s_axis_tvalid``
     - hold
     - -199.8
     - -199.8
     - -199.8
     - 0.0
   * - FF
     - ``m_axi_wdata[0]``
     - setup
     - +719.1
     - +738.8
     - +718.7
     - -0.4
   * - FF
     - ``m_axi_wdata[0]``
     - hold
     - +315.7
     - +332.6
     - +315.5
     - -0.2
   * - FF
     - ``m_axi_awvalid``
     - setup
     - +754.6
     - +772.7
     - +754.3
     - -0.3
   * - FF
     - ``m_axi_awvalid``
     - hold
     - +327.9
     - +345.3
     - +327.6
     - -0.3

The difference is that of the view with derates against the routed top. The
inputs agree to 0.1 ps. With the derates, the outputs agree within 1 ps, on
the safe side. Without them the view's outputs are up to 36 ps optimistic for
setup at SS (35.5 ps on ``m_axi_wdata[0]`` in ``handoff-2``). The negative hold slack of the inputs at zero input delay means
that an input must be held that long after the clock edge at the pin, because
the top's registers are clocked 400 to 480 ps later at SS.

What was checked
~~~~~~~~~~~~~~~~

In run ``handoff-1`` (``route-top-8``) the top's abstract and the slice's were read together by
OpenROAD without an error, and the checks of the windows above were made on
the written LEF. The views were read for their arcs, and the fast view was
seen to have its own clock-to-output (``m_axi_awvalid`` 358.4 ps late at FF
against 656.8 ps at SS, at the first table entry). Only the ports in the
table above were compared with the routed top, and only at SS and FF. The
TT views, which serve power estimates, were not compared, and neither was
the slice's view against the routed slice. No chip-level layout has been
routed to either abstract other than the top's own use of the slice's.

Both checks of the hand-off were seen to fail on a bad input. The window
check stopped on 241 shapes beside pins once the windows were made three
spacings wide, and the manifest script failed on a copy of the folder
without ``dce_top_ff.lib`` and with an extra file.
