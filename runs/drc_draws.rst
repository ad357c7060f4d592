DRC review draws on release 1.1
===============================

Sign-off's ``drc`` check runs the kit's deck on a fifth of the die's 10 um
windows, drawn at random. On the release 1.1 layouts, two further draws of
each level widen what was looked at. The whole runs stay the sign-off.

Each draw is a run of the check alone, with its own seed and folder:

.. code-block:: sh

   signoff run signoff/dce_slice.toml --only drc --seed 1 -j 2 --out build/signoff/dce_slice.drc1
   signoff run signoff/dce_slice.toml --only drc --seed 2 -j 2 --out build/signoff/dce_slice.drc2
   signoff run signoff/dce_top.toml --only drc --seed 1 -j 2 --out build/signoff/dce_top.drc1
   signoff run signoff/dce_top.toml --only drc --seed 2 -j 2 --out build/signoff/dce_top.drc2

``scripts/drc_windows.py`` tells the windows of the runs apart. A window is
known by the sha256 of its GDS with the dates zeroed, so a window that two
runs drew counts once. The windows of every run, with the extent of their
shapes, are in ``runs/drc_windows_slice.txt`` and ``runs/drc_windows_top.txt``,
written by that script.

Slice
-----

The slice's layout is that of commit d3a8e11, whose DEF and GDS are the same
bytes in the working build and in the clean build of that commit (sha256 of
``final.gds`` ``22b79fecf9cb1eb5``). The whole run is the clean build's.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Not in the runs above
     - Seen so far (of 273)
     - Result
     - Markers of stock rules (not judged)
   * - whole run
     - 55
     - 55
     - 55 (20.1%)
     - pass, 0 violations
     - 62,681 in 13 rules
   * - seed 1
     - 55
     - 38
     - 93 (34.1%)
     - pass, 0 violations
     - 61,922 in 14 rules
   * - seed 2
     - 55
     - 25
     - 118 (43.2%)
     - pass, 0 violations
     - 64,159 in 14 rules

Both draws also found every wire, via and pin of the database in the GDS
and no cell that differs between the two.

Top
---

The top's two draws had not been run when this page was written.

What was not run
----------------

The windows that no run drew, 155 of the slice's 273, and at the top all
but the whole run's windows, were not checked by the deck. The macros have no layout and are
taken as their LEF pins in every window.
