DRC review draws on release 1.1
===============================

Sign-off's ``drc`` check runs the kit's deck on a fifth of a die's windows
(a grid of about 10 um squares, each read with a halo of 0.5 um), drawn by
the check. On the release 1.1 layouts, two further draws of each level widen
what was looked at. The whole runs stay the sign-off.

Each draw is a run of the check alone, with its own seed and folder, in the
release build (the clean checkout of a013e03, ``runs/release.rst``):

.. code-block:: sh

   signoff run signoff/dce_slice.toml --only drc --seed 1 -j 2 --out build/signoff/dce_slice.drc1
   signoff run signoff/dce_slice.toml --only drc --seed 2 -j 2 --out build/signoff/dce_slice.drc2
   signoff run signoff/dce_top.toml --only drc --seed 1 -j 3 --out build/signoff/dce_top.drc1
   signoff run signoff/dce_top.toml --only drc --seed 2 -j 3 --out build/signoff/dce_top.drc2

``scripts/drc_windows.py`` finds where each window of a run lies and writes
the lists ``runs/drc_windows_slice.txt`` and ``runs/drc_windows_top.txt``:
every window with its run, file, sha256 without dates, grid cell and place,
and at the end a map of the grid that shows which run first drew each
window. A window GDS holds the shapes of its square, with the cells that
cross its edge kept whole; the script places it by the median centre of its
via layers' extents, which the window clips, and fails if two windows of one
run fall in one grid cell or share a hash. It was seen to fail on a folder
without windows, and on the top's whole run in two earlier forms that read
every layer: the overlap of the layers' extents was empty for one window,
and the median of their centres, pulled by cells that cross a window's edge,
put 4 of 310 windows in a neighbour's cell.

Slice
-----

The slice's layout (``final.gds`` sha256 ``22b79fecf9cb1eb5``) is the same
bytes as in the clean build of d3a8e11, where the same two draws were first
run with the same windows and results. Its die of 206.496 x 129.33 um has
273 windows of 9.833 x 9.948 um (21 columns, 13 rows).

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Not in the runs above
     - Seen so far (of 273)
     - Result
     - Markers of stock rules (not judged)
   * - whole run (release build)
     - 55
     - 55
     - 55 (20.1%)
     - pass, 0 violations
     - 62,681 in 13 rules
   * - seed 1 (15:37 to 16:01 UTC)
     - 55
     - 38
     - 93 (34.1%)
     - pass, 0 violations
     - 61,922 in 14 rules
   * - seed 2 (15:37 to 16:02 UTC)
     - 55
     - 25
     - 118 (43.2%)
     - pass, 0 violations
     - 64,159 in 14 rules

Both draws also found every wire, via and pin of the database in the GDS.
The map in ``runs/drc_windows_slice.txt`` shows the windows seen: most of
the logic in the slice's middle rows, few over the rows of banks along the
north and south edges of its western half.

Top
---

The top's layout (``final.gds`` sha256 ``04b982dc3e617601``) holds the four
slices, so its windows cover the band, the channels and the slices' own
layout with the top's straps over it. Its die of 425.25 x 356.67 um has
1,548 windows of 9.890 x 9.908 um (43 columns, 36 rows).

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Not in the runs above
     - Seen so far (of 1,548)
     - Result
     - Markers of stock rules (not judged)
   * - whole run (release build)
     - 310
     - 310
     - 310 (20.0%)
     - pass, 0 violations
     - 441,981 in 17 rules
   * - seed 1 (13:28 to 15:06 UTC, beside the slice's whole run)
     - 310
     - 112
     - 422 (27.3%)
     - pass, 0 violations
     - 447,511 in 17 rules
   * - seed 2 (13:28 to 15:06 UTC)
     - 310
     - 95
     - 517 (33.4%)
     - pass, 0 violations
     - 449,237 in 17 rules

Both draws also found every wire, via and pin of the database in the GDS.

The draws are not independent of each other: seed 1 drew 198 windows that
the whole run had drawn, and seed 2 drew 215 of the 422 seen before it,
where a uniform draw of a fifth would repeat about 62 and 85. The map in
``runs/drc_windows_top.txt`` shows where the check's draw leans: it drew
every window of the band's dense logic in the whole run. By region (a
window counted where its centre lies):

.. list-table::
   :header-rows: 1

   * - Region
     - Windows
     - Seen by the whole run
     - Seen by the three runs
   * - Band between the slices' rows
     - 430
     - 230
     - 291 (67.7%)
   * - Over the four slices
     - 1,092
     - 71
     - 211 (19.3%)
   * - Channels and die edge outside the band
     - 26
     - 9
     - 15

What was not run
----------------

The windows that no run drew were not checked by the deck: 155 of the
slice's 273, and 1,031 of the top's 1,548, 881 of them over the slices,
whose own layout the slice's runs cover in part, and 139 in the band. The
macros have no layout and are taken as their LEF pins in every window. The
deck's markers of stock rules, which the check does not judge, were not
read.
