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

Causes and fixes
----------------

Each class was traced to its cause on the release 1.1 layouts, and each fix
was judged on trial builds of both levels at the routing stage before the
release was built. The trial runs are listed at the end of this section. The
release 1.2 settings are those of ``recovery-9``. The slice's final DEF of
the release build is identical to that run's. The top's differs: the first
release build showed that the slice's abstract left a via stack of the slice
open to the top's wires (Hand-off, section Abstracts), and the fix changed
the top's routing.

Hold margin of the top
~~~~~~~~~~~~~~~~~~~~~~

The top repaired hold to 20 ps because flat timing had read a scan input
short. The port budgets of the constraints take a reference register near the
mean clock arrival. At the top alone the registers are the band's, while flat
timing takes the slices' registers too, and its reference is reached earlier.
On release 1.1 at FF the top's own reference was reached at 240.3 ps (early)
and flat timing's at 233.0 ps. The path from ``scan_in[65]`` had 11.5 ps of
hold slack at the top and 4.3 ps in flat timing.

Only the inputs need that difference. The top now repairs every path to
10 ps, which covers what extraction and sign-off take off the route stage's
estimate (from 20 ps to 14.0 ps in the route stage's extracted report and
10.3 ps at sign-off in release 1.1). The inputs keep 8 ps more, set in the
flow alone as a lower minimum input delay. The constraints read by sign-off
and flat timing keep the specification's minimum budget of 0 ps.

Slew repair of the top's global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route stage's slew repair with a 20% margin put in 4,282 buffers. Its log
names the cause: 4,872 nets "into or over blocks that need sharper edges".
Besides the limits of the libraries, the router's repair also buffers nets
that switching neighbours could disturb, among them the inputs of the slices
and every wire over them. No limit of the design asks for that, and sign-off
has no such check. With the margin removed and no slew repair
(``recovery-3``), the setup repair's last pass over the whole top put
7,532 buffers on the same nets. With slew repaired to the limits themselves
(``recovery-8``), 7,167 buffers went into 6,427 nets, for 11 slew
violations. With the noise cures turned off (``recovery-9``), slew repair
put in 75 buffers, the setup repair none, and extraction found no slew, load
or fanout violation.

The three pins that sign-off had failed are the other half of the cause. With
no slew repair on the global routes (``recovery-1``) extraction read them at
342.2 ps (``rebuffer2028/A``), 324.5 ps (``u_slice2/drn_data[58]``) and
321.3 ps (``rebuffer1564/A``), against 320 ps. Each is a drain output of a
slice, driven inside the slice by an INVx1 that the slice had sized for the
kit's output load of 4 fF, and routed about 86 um across the channel to the
band, 23 to 24 fF. Of the slices' 1,160 output pins at the top, 196 drive more
than 10 fF and 25 more than 20 fF, up to 28.9 fF. The slice's constraints now
load every output with 30 fF, so the slice sizes these drivers itself. The
global routes' estimate of such nets is a few percent under extraction, which
a driver sized for the real load absorbs.

Second hold repair
~~~~~~~~~~~~~~~~~~

In release 1.1 the route stage added 961 hold buffers in the slice and 657 at
the top after the tree stage had repaired both corners. The slice's 961 reach
963 distinct endpoints, about one buffer an endpoint. They are endpoints that
the tree stage had padded to exactly the margin on the placement's estimate,
and that lost a few picoseconds on the global routes and after the setup
repair's sizing. Repairing on global routes in both stages (``recovery-4``)
still left 930 for the route stage, so the estimate alone is not the cause.
Hold is now repaired once, after setup, on the global routes of the route
stage. The tree stage keeps only the hold fixes of its setup repair (84 in
the slice, 6 at the top in ``recovery-9``).

In the slice, the margin of 10 ps had been kept for flat timing. With a
margin of 5 ps the slice's worst hold after extraction was 6.4 ps, and flat
timing read the same path at 6.4 ps, so 5 ps is kept.

The slice's new layout exposed a known weak spot. In ``recovery-2`` to
``recovery-6`` the router left one to three read data nets of the offset
queue SRAMs in the north M6 stripe after every pass. Their pins lie at
98.2 um, inside the stripe that began at 98.0 um. The stripe now begins at
99.0 um (the floorplan document's Layers and M6 stripes), and no run since
has left a marker.

SRAM inputs
~~~~~~~~~~~

Each SRAM input needs 50 ps of hold at every corner. Three attempts to meet
it other than by buffers were tried and not taken:

* A lead of 60 ps for the SRAM clock pins, built by the tree builder as
  skew (``sram-lead-1``, on release 1.1's slice). The paths into the SRAM
  inputs had at least 324 ps of setup slack at SS, so the lead was free for
  setup. The tree stage then needed 1,606 hold buffers, against 2,132. The
  SRAM branches could not start earlier, so the tree delayed every register
  instead: the registers' mean latency at SS rose from 249.6 to 367.9 ps and
  the tree from 724 to 973 buffers. Clock buffers switch every cycle, and the
  clock tree already draws most of the added cells' power.
* The kit's delay cells (HB1 to HB4) allowed in hold repair
  (``sram-delay-1``). Repair chose the smallest, HB1 and HB2, and needed
  2,510 cells against 2,051 buffers.
* A lead of 25 ps on the release 1.2 settings (``sram-lead-2``, after the
  release). The hold buffers fell to 1,254 against 2,135, but the tree grew
  from 676 to 1,033 buffers, the registers' mean latency at SS rose from
  234.8 to 290.8 ps, and hold missed by 2.2 ps at FF after extraction.

The SRAM class fell from 465 to 338 buffers in the slice and from 95 to 49 at
the top with the other fixes. It stays listed: a lead for the SRAMs is paid
for by a later clock at every register, in clock power and in hold.

Other attempts
~~~~~~~~~~~~~~

The timing-driven placement's buffers are the largest class left (4,105 at
the top and 1,930 in the slice in ``recovery-9``). Turning off the noise
cures in placement and in the tree stage too (``recovery-10``) gave the top
10,861 added cells against 10,370. A timing-driven placement that keeps no
netlist change (``recovery-11``) moved the buffers into the placement's slew
and length repair and the tree stage's setup repair: the top ended with
10,487, the slice with 5,393 but with hold at -0.52 ps. Neither was taken.

Trial runs
~~~~~~~~~~

Every run below starts from the release 1.1 layouts or from the run before
it, with the route stage at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``recovery-1``
     - top: no slew repair on the global routes
     - 3 slew violations at extraction, all on slice drain outputs
   * - ``recovery-2``
     - slice: hold repaired once, on the global routes, to 10 ps
     - 2,761 hold buffers (3,093); 1 router marker
   * - ``recovery-3``
     - both: slice outputs at 30 fF; hold once, 5 ps (slice), 10 + 8 ps (top);
       top without slew repair
     - hold buffers 2,195 (slice) and 2,817 (top); 7,532 buffers from the top's
       setup repair; 2 router markers in the slice
   * - ``recovery-4``
     - slice: the tree stage repairs hold on global routes too
     - 2,168 + 930 hold buffers; 3 router markers
   * - ``recovery-5``
     - slice: hold repaired in both stages to 5 ps
     - 2,871 hold buffers; 3 router markers
   * - ``recovery-6``
     - both: the route stage's setup repair confined to failing paths
     - no setup buffers; 23 slew violations at the top at extraction; 2 router
       markers in the slice
   * - ``recovery-7``
     - slice: north M6 stripe from 99.0 um
     - no router marker
   * - ``recovery-8``
     - top: slew repaired to the limits, new spare groups
     - 7,167 slew buffers for 11 violations
   * - ``recovery-9``
     - top: noise cures off on the global routes
     - 75 slew buffers, none from setup repair; no violation at extraction;
       sign-off slack and electrical pass at both levels
   * - ``recovery-10``
     - top: noise cures off in placement and the tree stage too
     - 10,861 added cells at the top; not taken
   * - ``recovery-11``
     - both: timing-driven placement keeps no netlist change
     - top 10,487, slice 5,393 added cells, slice hold -0.52 ps; not taken
   * - ``sram-lead-1``
     - slice (1.1): SRAM clock pins led by 60 ps
     - 1,606 tree-stage hold buffers (2,132); 973 clock buffers (724); not
       taken
   * - ``sram-delay-1``
     - slice: delay cells in hold repair
     - 2,510 hold cells (2,051); not taken
   * - ``sram-lead-2``
     - slice (1.2 settings): SRAM clock pins led by 25 ps
     - 1,254 hold buffers (2,135); 1,033 clock buffers (676); hold -2.2 ps at
       FF; not taken

The quick sign-off of ``recovery-9`` (``--only slack,electrical``) passed at
both levels: slice setup +10.1 ps and hold +6.3 ps, top +76.4 ps and
+8.3 ps. Flat timing gave +56.5 ps setup at SS and +6.4 ps hold at FF in both
modes, against +39.1 ps and +4.3 ps in release 1.1. The slice's setup slack
fell from +37.7 ps, because hold is now repaired after the last setup repair
and the hold buffers of the inputs lie on paths whose budget is 75% of the
period.

Release 1.2 against release 1.1
-------------------------------

The figures below come from ``make added-cells`` on the release 1.2 build
(clean build of 26cfe57, with the power tables of its whole sign-off runs)
and on the release 1.1 build, counted the same way. Release 1.2 also carries
105 more spare cells at the top (five new groups), which no row below counts.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice 1.1
     - Slice 1.2
     - Top 1.1
     - Top 1.2
   * - Clock tree (tree, trunk, feed and balance buffers)
     - 724
     - 676
     - 1,295
     - 1,167
   * - Timing-driven placement buffers
     - 1,803
     - 1,930
     - 4,502
     - 4,320
   * - Slew and length repair of the placement
     - 156
     - 215
     - 422
     - 290
   * - Setup repair, buffers and rebuilt logic
     - 682
     - 477
     - 552
     - 784
   * - Port and block-pin buffers
     - 228
     - 226
     - 266
     - 272
   * - Slew and load repair on the global routes
     - 0
     - 0
     - 4,253
     - 64
   * - Hold buffers, tree stage and route stage
     - 2,132 and 961
     - 84 and 2,051
     - 5,806 and 657
     - 10 and 3,725
   * - Tie clones
     - 129
     - 129
     - 22
     - 20
   * - All added cells
     - 6,815
     - 5,788 (-15.1%)
     - 17,775
     - 10,652 (-40.1%)
   * - Area of the added cells (um2)
     - 696.2
     - 595.6
     - 1,622.8
     - 1,086.6
   * - Power of the added cells over the peak window (mW)
     - 5.366
     - 5.302
     - 6.798
     - 6.347
   * - Of which the clock tree (mW)
     - 4.362
     - 4.353
     - 6.348
     - 5.998

.. list-table:: Hold buffers by endpoint class
   :header-rows: 1

   * - Class
     - Slice 1.1
     - Slice 1.2
     - Top 1.1
     - Top 1.2
   * - SRAM inputs
     - 465
     - 338
     - 95
     - 49
   * - Scan inputs
     - 31
     - 42
     - 20
     - 54
   * - Input ports
     - 502
     - 544
     - 553
     - 694
   * - Scan paths
     - 1,244
     - 762
     - 5,201
     - 2,282
   * - Register to register
     - 851
     - 449
     - 594
     - 656

Each level's sign-off power over the peak window fell a little: the slice
from 54.24 to 54.16 mW, the top's own cells from 26.563 to 26.208 mW of its
table. Hold buffers draw little power, since they sit mostly on scan paths
and inputs that do not switch in the peak window. Most of the added cells'
power is the clock tree's, which the release changes only by the tree's own
run.

The aims were not met. By this count the top's added cells were to fall to
8,888 at most (half of 17,775) and came to 10,652. The slice's were to fall
to 4,543 (two thirds of 6,815) and came to 5,788. The slice's utilization
went from 54.2% to 53.9%, against the specification's 52%. The classes that
remain are these:

* The timing-driven placement's buffers (1,930 and 4,320). The two attempts
  of ``recovery-10`` and ``recovery-11`` moved them into other classes or
  cost hold, and a third was not made.
* The inputs' hold buffers (544 and 694). The inputs' minimum budget of 0 ps
  is taken against a reference register near the mean clock arrival, and the
  registers behind the inputs are reached later by the tree's spread and the
  derates. The top's inputs keep 8 ps more for flat timing.
* The scan paths' hold buffers (762 and 2,282). A scan flop's output drives
  the next flop's scan input with no logic between, so the clock skew between
  neighbours in a chain must be covered by buffers.
* The SRAM inputs' hold buffers (338 and 49), after the three attempts above.
