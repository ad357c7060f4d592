Cell recovery
=============

The layouts of Maar-DCE carry many more cells than synthesis made: the clock
tree, the repairs of every stage, the port buffers and the spare groups. This
record counts those cells by the stage and the kind that added them, sorts the
hold buffers by the endpoint that they delay, and gives the area and the
power of each class. It is the baseline against which a later release is
measured with the same command.

Release 1.1 baseline
--------------------

The figures come from release 1.1 (clean build of a013e03), both levels, and
from the power tables of its sign-off runs. They were made by
``scripts/added_cells.py`` through ``make added-cells``. The raw reports
(``slice.txt``, ``top.txt``) and summaries (``slice.json``, ``top.json``) are
written to the ``added_cells`` folder of the build.

Method
~~~~~~

Each instance of ``final.def`` takes the stage of the first stage DEF that
holds its name (``floorplan.def``, ``place.def``, ``cts.def``, ``route.def``,
``final.def``). The floorplan's cells are checked against the flattened
synthesis netlist, and any that synthesis did not make stops the script. The
kind of an added cell follows from the last part of its name and from its
master (for example ``hold*`` on a buffer, ``clkbuf_*``, ``load_slew*``,
``port_buffer*``, ``remap*``). A cell that no rule names stops the script, as
does a missing file or a netlist line that the parser cannot read. The counts
of each stage's own DEF are compared with the counts that the stage log
prints.

Hold buffers are traced through ``final.v``. Forward, a chain is followed
through further hold buffers to the pins that it finally drives. Backward, it
is followed to the driver ahead of the first hold buffer, and from there
through buffers and inverters (port buffers among them) to the source. Each
hold buffer is counted once, in the first class of this list that fits it:

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
   * - SRAM inputs
     - a sink is a pin of a ``fakeram*`` or ``fakeregfile*`` macro
   * - Slice pins
     - a sink is a pin of a ``dce_slice`` instance (top only)
   * - Scan inputs
     - the source is a ``scan_in`` port
   * - Input ports
     - the source is another input port
   * - Scan paths
     - a sink is the SI pin of a flip-flop
   * - Output ports
     - a sink is an output port
   * - Register to register
     - every other chain

Where one buffer reaches sinks of several classes, it goes to the first of
them, and the report counts it as mixed. That happened to 12 buffers of the
slice and 268 of the top, all but 3 of them on scan paths whose chain also
drives pins other than SI. Every scan-path buffer of both levels has a
register as its source.

Area is the width times the height of each master in the kit's cell LEFs.
Power is the sum of internal, switching and leakage power from sign-off's
``power/instances.tsv``. That run read the final layout with the kit's TT
libraries and the TT extraction. The activity of every pin came from a
gate-level simulation of the final netlist running the peak case
(``test=peak``) with a 1.176 ns core clock, counted over the window from
1,045 to 1,545 ns (426 core cycles). Every pin was annotated, because
``unannotated.txt`` is empty. At the top, the slices are blocks with no power
of their own in the table.

Logic cells
~~~~~~~~~~~

A logic cell is a standard cell other than a filler, tap, endcap, decap or
spare cell. Tie cells count. Macros and slices are not cells here. This gives
the layout counts of 70,534 (top) and 50,157 (slice) exactly. Note that those
counts leave the spare cells out. With the spares included, the final layouts
hold 72,415 and 51,202 cells.

Synthesis counts in another way. Its 53,065 and 43,634 logic cells
(``cells.rpt``) include the macros and the slice instances but not the buffers
and ties. The script rebuilds both figures from the netlist. Counted as
standard cells, the synthesis netlists hold 53,174 and 43,663 cells. Those
counts are compared with the final ones below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Standard cells of synthesis
     - 43,663
     - 53,174
   * - Synthesis cells removed by repair
     - 321
     - 415
   * - Added cells left at the end
     - 6,815
     - 17,775
   * - Logic cells at the end
     - 50,157
     - 70,534
   * - Tie cells among them (synthesis's and their clones)
     - 131
     - 40
   * - Spare cells
     - 1,045
     - 1,881
   * - Taps and endcaps
     - 3,644
     - 6,971
   * - Fillers (no decaps)
     - 399,814
     - 793,339
   * - Logic area, synthesis to end (um2)
     - 6,560.7 to 7,980.3
     - 8,387.1 to 11,087.7

The kept synthesis cells grew from 6,560.7 to 7,284.2 um2 in the slice and
from 8,387.1 to 9,464.9 um2 at the top, because repair resized them. That
growth is not counted as added cells.

The synthesis cells removed were taken out by the timing-driven placement
(slice 83, top 26, all buffers or inverters), by the clock tree stage's setup
repair (slice 59 repeaters and 179 other cells, top 69 and 304, mostly in
rebuilt cones of logic) and, at the top, by the route stage (16).

Added cells by stage and kind
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

"In DEF" is the number of new cells in the stage's own DEF, and "end" is the
number of those cells left in ``final.def``. Area is that of the cells at the
end. Neither level added a cell in the finish stage, and the route stage's
port buffering added none.

.. list-table::
   :header-rows: 1

   * - Stage
     - Kind
     - Slice in DEF
     - Slice end
     - Slice um2
     - Top in DEF
     - Top end
     - Top um2
   * - Placement
     - Timing-driven placement buffers
     - 2,078
     - 1,803
     - 166.3
     - 5,582
     - 4,502
     - 408.2
   * - Placement
     - Slew and length repair
     - 164
     - 156
     - 15.0
     - 437
     - 422
     - 32.8
   * - Placement
     - Tie clones
     - 129
     - 129
     - 5.6
     - 22
     - 22
     - 1.0
   * - Clock tree
     - Clock tree buffers
     - 724
     - 724
     - 171.0
     - 1,282
     - 1,282
     - 246.6
   * - Clock tree
     - Trunk, block feed and balance delay
     - 0
     - 0
     - 0
     - 13
     - 13
     - 2.7
   * - Clock tree
     - Port buffers
     - 228
     - 228
     - 22.2
     - 262
     - 262
     - 24.1
   * - Clock tree
     - Setup repair buffers
     - 386
     - 386
     - 31.5
     - 113
     - 113
     - 9.3
   * - Clock tree
     - Setup repair, rebuilt logic
     - 296
     - 296
     - 30.9
     - 357
     - 353
     - 34.2
   * - Clock tree
     - Hold repair
     - 2,132
     - 2,132
     - 182.7
     - 5,806
     - 5,806
     - 463.0
   * - Route
     - Block-pin buffers
     - 0
     - 0
     - 0
     - 4
     - 4
     - 0.5
   * - Route
     - Slew and load repair
     - 0
     - 0
     - 0
     - 4,253
     - 4,253
     - 342.4
   * - Route
     - Setup repair buffers
     - 0
     - 0
     - 0
     - 63
     - 63
     - 5.7
   * - Route
     - Setup repair, rebuilt logic
     - 0
     - 0
     - 0
     - 23
     - 23
     - 2.4
   * - Route
     - Hold repair
     - 961
     - 961
     - 70.9
     - 657
     - 657
     - 50.0
   * - All
     - Total
     - 7,098
     - 6,815
     - 696.2
     - 18,874
     - 17,775
     - 1,622.8

The top's trunk is 5 trunk buffers, 3 buffers of the block feed and 5 delay
buffers of the balance. The clock tree stage's log shows six balance rounds,
with the last one within tolerance.

Most counts agree with the logs. These do not:

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Count
     - DEF
     - Log
   * - Slice
     - Clock tree
     - Setup repair buffers inserted
     - 386
     - 498
   * - Slice
     - Clock tree
     - Buffers and inverters removed
     - 342
     - 377
   * - Top
     - Clock tree
     - Setup repair buffers inserted
     - 113
     - 145
   * - Top
     - Clock tree
     - Buffers and inverters removed
     - 1,151
     - 1,067
   * - Top
     - Route
     - Slew and load repair buffers inserted
     - 4,253
     - 4,282
   * - Top
     - Route
     - Buffers removed
     - 14
     - 38

The likely cause is buffers that one repair inserts and a later repair in the
same stage takes out again, so that no DEF ever holds them. A further cause
is rebuilt cones, which remove inverters that the log does not count as
removed buffers. Neither cause was confirmed. The logs give no cell count
for the timing-driven placement buffers (only the area that they add), the
block feed, the balance delay or the rebuilt logic (only the number of
cones: slice 178, top 283 and 18).

Hold buffers by endpoint class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Slice tree stage
     - Slice route stage
     - Slice um2
     - Top tree stage
     - Top route stage
     - Top um2
   * - SRAM inputs
     - 304
     - 161
     - 36.4
     - 34
     - 61
     - 7.3
   * - Slice pins
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 0
   * - Scan inputs
     - 23
     - 8
     - 2.8
     - 14
     - 6
     - 1.7
   * - Input ports
     - 475
     - 27
     - 45.2
     - 553
     - 0
     - 51.7
   * - Scan paths
     - 763
     - 481
     - 97.5
     - 4,850
     - 351
     - 405.2
   * - Output ports
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Register to register
     - 567
     - 284
     - 71.7
     - 355
     - 239
     - 47.1
   * - All
     - 2,132
     - 961
     - 253.6
     - 5,806
     - 657
     - 513.0

The slice's 3,093 hold buffers form 2,346 chains, and the top's 6,463 form
5,295 chains. Scan paths take 80% of the top's hold buffers. No hold chain of
the top ends at a slice pin. The 48 hold buffers between a slice's output
and a top register are counted as register to register.

Area and power by class
~~~~~~~~~~~~~~~~~~~~~~~

The level's total is the sum of its table (slice 26.239 mW, top 26.563 mW).
Those sums equal sign-off's internal, switching and leakage figures. They do
not match its totals of 54.24 mW (slice) and 263.52 mW (top), which take the
power of the macros, and at the top of the slices, from another figure. The
added cells are 9.9% of the slice's 54.24 mW and 2.6% of the top's 263.52 mW.
Shares below are of the table's sum. A dash marks a class that the level does
not have, and a value under 0.001 mW is given as 0.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice um2
     - Slice mW
     - Slice share
     - Top um2
     - Top mW
     - Top share
   * - Clock tree buffers
     - 171.0
     - 4.362
     - 16.62%
     - 246.6
     - 6.236
     - 23.47%
   * - Trunk, block feed and balance delay
     - \-
     - \-
     - \-
     - 2.7
     - 0.112
     - 0.42%
   * - Timing-driven placement buffers
     - 166.3
     - 0.328
     - 1.25%
     - 408.2
     - 0.215
     - 0.81%
   * - Slew and length repair (placement)
     - 15.0
     - 0.187
     - 0.71%
     - 32.8
     - 0.016
     - 0.06%
   * - Slew and load repair (route)
     - \-
     - \-
     - \-
     - 342.4
     - 0.143
     - 0.54%
   * - Setup repair buffers (both stages)
     - 31.5
     - 0.159
     - 0.60%
     - 15.0
     - 0.007
     - 0.03%
   * - Setup repair, rebuilt logic
     - 30.9
     - 0.026
     - 0.10%
     - 36.6
     - 0.027
     - 0.10%
   * - Port and block-pin buffers
     - 22.2
     - 0.007
     - 0.03%
     - 24.6
     - 0
     - 0.00%
   * - Tie clones
     - 5.6
     - 0
     - 0.00%
     - 1.0
     - 0
     - 0.00%
   * - Hold: SRAM inputs
     - 36.4
     - 0.132
     - 0.50%
     - 7.3
     - 0.010
     - 0.04%
   * - Hold: scan inputs
     - 2.8
     - 0
     - 0.00%
     - 1.7
     - 0
     - 0.00%
   * - Hold: input ports
     - 45.2
     - 0.022
     - 0.08%
     - 51.7
     - 0
     - 0.00%
   * - Hold: scan paths
     - 97.5
     - 0.043
     - 0.16%
     - 405.2
     - 0.030
     - 0.11%
   * - Hold: register to register
     - 71.7
     - 0.101
     - 0.39%
     - 47.1
     - 0.004
     - 0.01%
   * - Added cells, all kinds
     - 696.2
     - 5.366
     - 20.45%
     - 1,622.8
     - 6.798
     - 25.59%
   * - Synthesis cells kept
     - 7,284.2
     - 7.701
     - 29.35%
     - 9,464.9
     - 9.271
     - 34.90%
   * - Spare cells
     - 113.9
     - 0.110
     - 0.42%
     - 205.0
     - 0.199
     - 0.75%
   * - SRAMs
     - 6,179.7
     - 13.062
     - 49.78%
     - 6,522.3
     - 10.296
     - 38.76%

Of the standard cells' own power (slice 13.177 mW, top 16.268 mW), the added
cells take 40.7% and 41.8%, and the clock tree buffers alone take 33.1% and
38.3%. The hold buffers hold 253.6 um2 in the slice and 513.0 um2 at the top,
but they use only 0.298 mW and 0.043 mW over the peak window.

Commands
~~~~~~~~

The release build is read-only, so a folder of links to it was made, and the
make target was run on that folder. ``REL11`` is the release 1.1 build folder.

.. code-block:: sh

   mkdir -p build/rel11
   for name in dce_slice dce_top signoff; do ln -sfn $REL11/$name build/rel11/$name; done
   make added-cells BUILD=build/rel11
   make added-cells-test

Both levels together took 44 s. ``make added-cells-test`` runs the script on
the small case in ``tests/cases/added_cells`` and expects it to pass. It then
runs the script on two copies that carry a bad file, and expects each copy to
fail with its cause named::

   added-cells-test: bad_netlist fails as it must: added_cells: error: build/added_cells/test/bad_netlist/final.v:20: cannot parse netlist line (unexpected text): BUFx2_ASAP7_75t_R hold3 (.A(n3 & n1),
   added-cells-test: bad_cell fails as it must: added_cells: error: no rule classifies mystery2 (BUFx2_ASAP7_75t_R, first in cts.def)

What was not measured
~~~~~~~~~~~~~~~~~~~~~

* Cells that a stage inserted and removed again before writing its DEF. The
  log disagreements above are probably those cells, but this was not
  checked.
* Resizing. A synthesis cell that repair resized counts as a synthesis
  cell, and only its final area is used.
* The reason for each hold buffer. No chain was checked against its slack,
  and the hold margins of the levels (10 ps slice, 20 ps top) were not
  varied.
* The slices as seen from the top. The slice figures are those of one
  slice, and the top has four.
* Power at any corner other than TT, and in any window other than the peak
  window. Sign-off's macro and slice power figures were not split by class.
* The make target was not run on a build of the current checkout. It was run
  only on the release build, through the links above.
