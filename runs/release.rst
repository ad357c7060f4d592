Release 1.0
===========

Release 1.0 was made from a fresh clone of commit 82f77f0, with an empty
``build/`` folder, on the 15-core, 47 GB machine of the project. Every file
that went into the layouts and the sign-off runs is that commit's. The
commit that records the run, 6a1bbe4, differs from 82f77f0 only in
documents and run records: this record, the run index, the
README, the integration notes and the bench page.

Commands
--------

The runs were started in this order (times in UTC on 2026-12-21):

.. list-table::
   :header-rows: 1

   * - Command
     - Start
     - End
     - Result
   * - ``make signoff THREADS=8``
     - 02:20:47
     - 04:18:49
     - exit 0: both whole runs in SIGNOFF PASS, every own check passed
   * - ``make release-slice THREADS=3``, once the slice's whole run had
       ended
     - 02:59:48
     - 04:11:02
     - SIGNOFF PASS, 28 checks passed, record 17 of 17 included
   * - ``make release-top THREADS=4``, beside the slice's release run and
       the top's whole run
     - 02:59:48
     - 03:05:49
     - killed by the kernel for want of memory after 6 minutes, with 7
       checks passed. The kernel's log names the run's own process at
       10.3 GB, beside the top's whole run (about 10 GB), the slice's release
       run (about 6 GB) and their tools. No verdict
   * - ``make release-top THREADS=8``, once the top's whole run had ended
     - 04:01:07
     - 05:04:07
     - SIGNOFF PASS, 30 checks passed, levels, goals and record 18 of 18
       included
   * - ``make handoff``, then ``make handoff-timing``, on the built layouts
     - 02:31
     - 02:33
     - 18 files in the manifest; the port-path table equals that of
       the hand-off page to 0.1 ps

Two top-level sign-off runs cannot share this machine: each holds about
10 GB in its own process. The top's release run therefore follows the top's
whole run, as ``make release`` orders them.

Layouts
-------

``make signoff`` built both levels from the RTL: the slice's GDS was
written at 02:23, the top's at 02:28. The slice's whole run then ran from
02:28 to 02:59 and the top's from 02:59 to 04:01. Each placement and
routing stage ran on four threads, and the finish reports of both levels
show no negative slack (``core_clk`` in the table; total negative slack
0 for setup and hold). The router's own check leaves the two
M4 spacing markers of the slice between back-to-back banks that the
floorplan page describes, and none at the top; sign-off's routing check
counts no router violation at either level.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells (synthesis)
     - Setup SS, hold FF at the end of the finish stage (ps)
     - ``final.def`` (sha256, first 16)
     - ``final.gds`` (sha256, first 16)
   * - slice
     - 43,634
     - +39.6, +2.4, as ``route-9``
     - ``466ed505b73a6cb5``
     - ``53c3cc2e658c2d19``
   * - top
     - 52,857
     - +39.1, +13.1, as ``route-top-10``
     - ``6846964cb4fb2050``
     - ``c79773ca11ee24f5``

The GDS stream of release 1.0 carries the date on which it was written, so
a rebuild gives the same ``final.def`` but another ``final.gds`` sha256.
``scripts/gds_hash.py`` hashes a GDS file with the dates of its library
and structure records set to zero. A rebuild of both levels from commit
6a1bbe4 in the working build folder (2026-12-21, 07:38 to 07:45 UTC, ``make synth-slice finish-slice
synth-top finish-top THREADS=4``) gave both DEF
files with the hashes of the table, GDS files with the sha256
``52ab62a5e6d5e4e8`` (slice) and ``74af8f72cbd8e491`` (top), and, without
dates, the hashes of the release's own files:

.. list-table::
   :header-rows: 1

   * - Level
     - ``final.gds`` without dates (release and rebuild)
   * - slice
     - ``a040ee7b5c921487``
   * - top
     - ``4e1cc48da26b781a``

From release 1.1 on, the GDS is streamed with fixed dates, so the plain
sha256 of a rebuild matches too.

The working build folder that held ``route-9`` and ``route-top-10`` was
not kept on this machine, so the layouts were not compared byte by byte
with those runs. Every figure that sign-off records (``runs/signoff.csv``)
came out equal, and so did the hand-off's port-path table.

Sign-off
--------

Both whole runs had the locked limits in reach, and their lock checks
passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - slice, whole (``signoff run -j 8 signoff/dce_slice.toml --out
       build/signoff/dce_slice``)
     - SIGNOFF PASS, 28 checks passed, record 17 of 17
     - 31 minutes
   * - top, whole (``signoff run -j 8 signoff/dce_top.toml --out
       build/signoff/dce_top``), after the slice's
     - SIGNOFF PASS, 30 checks passed, levels, goals and record 18 of 18
       included
     - 61 minutes
   * - slice, release (``--release``, ``-j 3``)
     - SIGNOFF PASS, 28 checks passed, record 17 of 17 included
     - 71 minutes
   * - top, release (``--release``, ``-j 8``)
     - SIGNOFF PASS, 30 checks passed, levels, goals and record 18 of 18
       included
     - 63 minutes

The slice's whole run reads::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 406 s
  PASS  rtl          6 of 6 items passed, 553 s
  PASS  drc          3 of 3 items passed, 1393 s
        note: the deck ran on 55 of the die's 273 windows; --seed draws others
  PASS  power        3 of 3 items passed, 1428 s
  PASS  ir           2 of 2 items passed, 1599 s
  PASS  gatesim      24 of 24 items passed, 1758 s
  PASS  mutants      2 of 2 items passed, 1863 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's whole run reads::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        42 of 42 items passed, 982 s
  PASS  rtl          7 of 7 items passed, 1044 s
        note: not a full proof: 20 of 47156 compare points rest on 20000
              random cycles (g_decoder[0].u_decoder.u_build.left_q[0], ...)
  PASS  power        5 of 5 items passed, 1186 s
  PASS  gatesim      24 of 24 items passed, 1776 s
  PASS  ir           2 of 2 items passed, 1806 s
  PASS  mutants      2 of 2 items passed, 2956 s
  PASS  drc          3 of 3 items passed, 3679 s
        note: the deck ran on 310 of the die's 1548 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

Every figure of ``runs/signoff.csv`` (15 of the slice, 16 of the top) came
out equal to the closure runs. Of the others in the reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup at SS, hold at FF (ps)
     - +45.7, +3.1
     - +74.9, +15.5
   * - Power over the peak window (mW, estimate)
     - 53.91
     - 261.64, each slice with its run's 53.91
   * - Static IR drop at peak power, VDD
     - 0.390% (2.73 mV)
     - 1.48% (10.33 mV)
   * - Logic cells (sign-off's count)
     - 43,624
     - 52,847
   * - Die
     - 206.5 x 129.3 um, 53.6% used
     - 151,674 um2
   * - Coverage, lines and branches
     - 99.3%, 98.9%
     - 99.0%, 98.9%
   * - Mutants by the design's own bench, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 19 of 20

The slice's control score differs from the closure run's 17 of 20. The
mutant ``copy_unit.sv:592`` (the ``bind_valid`` case match stuck at 1 for
``match_count``) was drawn in both runs; the closure run reported it as a
survivor, this run proved it equivalent to the design. The closure run's
log was not kept, so why its proof did not end there was not read; the
proof runs under a time budget, which makes its outcome depend on the
machine's load. The survivors'
table of the bench page keeps the row, and the score that a run reports can
be 17 or 18 of 20, both above the bar of 14.

Both release runs gave the same figures as the whole runs (89 of the
slice, 104 of the top), mutant scores included, except the RTL simulation's
wall time, and their record checks found every recorded figure unchanged.

Own checks
----------

``make signoff`` then ran the project's own scripts on the same layouts:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make flat-timing``
     - pass: setup +44.8 ps at SS, hold +7.7 ps at FF, both modes; every
       slice instance at least +176.3 ps setup and +31.8 ps hold
   * - ``make check-targets``
     - pass: SLVT 0.4% and 0.1%, slice 53.6% of 206.1 x 128.8 um at 1.60:1,
       channels 9.912 um, IR at 1.25 times peak power 2.33% at every slice
       instance and 1.84% at the top, on both rails
   * - ``make scan-sim``
     - pass: 16 of 16 slice chains (624 or 625 flip-flops); 89 of 89 top
       chains, longest 625, then after the cold reset a chunk of 20 beats
       written and its status record as expected (616 s)
   * - ``make xprop-sim``
     - pass: 12 of 12 runs of the top RTL from an all-unknown start, no
       control output unknown once the cold reset had acted
   * - ``make peak-check``
     - pass: window 1,045 to 1,545 ns, 426 cycles; bank accesses 55.7% of the
       arbiter's slots, copy steps granted in 72.4% of unit cycles

Not run or not judged
---------------------

- DRC ran on sampled windows only: 55 of the slice's 273 and 310 of the
  top's 1,548.
- The top's rtl check rests 20 of its 47,156 compare points (the decoders'
  table builders' ``left_q``) on 20,000 random cycles rather than a proof.
- Power and IR use the specification's SRAM power figures, and the macros
  have typical-only timing views: those figures are estimates.
- The mutants' equivalence proofs run under a time budget; see Figures.
- The slice's two M4 spacing markers between back-to-back banks, left by
  the router's own check, are not counted by sign-off's routing check;
  whether a sampled DRC window covered them was not read.

Release 1.1
===========

Release 1.1 is the base-layer release for late fixes: spare cell groups at
both levels, the ID revision from tie-cell pairs, the slice's back-to-back
banks abutted, the table builders' count written so that the top's rtl check
is a full proof, the GDS streamed with fixed dates, slew repair on the top's
global routes and a buffer at each slice's scan enable.

It was made from a fresh clone of commit a013e03, with an empty ``build/``
folder, on the 15-core, 47 GB machine of the project. Every file that went
into the layouts and the sign-off runs is that commit's. The commits after
it change documents, run records, pictures and the DRC window script only.

Commands
--------

The runs were started in this order (times in UTC on 2026-12-21):

.. list-table::
   :header-rows: 1

   * - Command
     - Start
     - End
     - Result
   * - ``make signoff THREADS=8 SIGNOFF='signoff run -j 8 --record'``
     - 13:20:31
     - 15:32:07
     - exit 0: both whole runs in SIGNOFF PASS, every own check passed
   * - ``make release-slice THREADS=3``, once the slice's whole run had
       ended, beside the top's whole run and the top's DRC review draws
     - 14:10:50
     - 15:34:32
     - SIGNOFF PASS, 28 checks passed, record 17 of 17 included
   * - ``make release-top THREADS=8``, once the top's whole run had ended
     - 15:14:25
     - 16:17:26
     - SIGNOFF PASS, 30 checks passed, levels, goals and record 18 of 18
       included
   * - ``make handoff handoff-timing THREADS=8``
     - 15:40:51
     - 15:42:04
     - 18 files in the manifest; every port path of the top's views with
       derates within 0.5 ps of the routed top, on the safe side

``--record`` wrote the figures of both whole runs to ``runs/signoff.csv``,
and the file came out byte for byte as committed: the release's figures
equal those recorded from the runs before it (below). The release runs then
compared their figures with it.

Layouts
-------

``make signoff`` built both levels from the RTL: the slice's GDS was written
at 13:22, the top's at 13:27. The slice's whole run then ran from 13:28 to
14:01 and the top's from 14:01 to 15:12. The router's own check left no
marker at either level (``route_drc.rpt`` and ``route_drc_check.rpt``
empty), and sign-off's routing check counts no router violation.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells (synthesis)
     - ``final.def`` (sha256, first 16)
     - ``final.gds`` (sha256, first 16)
   * - slice
     - 43,634
     - ``6ebb11d843965c36``
     - ``22b79fecf9cb1eb5``
   * - top
     - 53,065
     - ``99fbc28a7764dfc0``
     - ``04b982dc3e617601``

The GDS carries no date, so its plain sha256 is its hash without dates
(``make gds-hash``). The slice's files are those of the clean build of
d3a8e11 below.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - slice, whole (``-j 8 --record``)
     - SIGNOFF PASS, 27 checks passed; record written, not compared
     - 33 minutes
   * - top, whole (``-j 8 --record``), after the slice's
     - SIGNOFF PASS, 29 checks passed, levels and goals included; record
       written, not compared
     - 71 minutes, beside the slice's release run and the DRC review draws
   * - slice, release (``--release``, ``-j 3``)
     - SIGNOFF PASS, 28 checks passed, record 17 of 17 included
     - 84 minutes, beside the top's whole run
   * - top, release (``--release``, ``-j 8``)
     - SIGNOFF PASS, 30 checks passed, levels, goals and record 18 of 18
       included
     - 63 minutes, beside the handoff and the slice's DRC review draws

The top's whole run reads::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rtl          6 of 6 items passed, 657 s
        note: compared only with scan_en = 0, test_mode = 0
  PASS  electrical   13 of 13 items passed, 955 s
  PASS  slack        42 of 42 items passed, 981 s
  PASS  gatesim      24 of 24 items passed, 2001 s
  PASS  ir           2 of 2 items passed, 2044 s
  PASS  routing      6 of 6 items passed, 2675 s
  PASS  mutants      2 of 2 items passed, 3481 s
  PASS  drc          3 of 3 items passed, 4272 s
        note: the deck ran on 310 of the die's 1548 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The rtl check is a full proof at both levels: ``points.txt`` is empty, and
its notes name only the held scan inputs and the scan outputs left out.

The top's release run reads::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rtl          6 of 6 items passed, 440 s
  PASS  slack        42 of 42 items passed, 997 s
  PASS  gatesim      24 of 24 items passed, 1824 s
  PASS  ir           2 of 2 items passed, 1865 s
  PASS  mutants      2 of 2 items passed, 3112 s
  PASS  drc          3 of 3 items passed, 3768 s
        note: the deck ran on 310 of the die's 1548 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Slice setup at SS, hold at FF (ps)
     - +45.7, +3.1
     - +37.7, +9.0
   * - Top setup at SS, hold at FF (ps)
     - +74.9, +15.5
     - +74.6, +10.3
   * - Flat timing with four slices, setup at SS and hold at FF (ps)
     - +44.8, +7.7
     - +39.1, +4.3 (hold from ``scan_in[65]`` to ``u_stream.low_half[0]``),
       both modes
   * - Power over the peak window (mW, estimate)
     - slice 53.91, engine 261.64
     - slice 54.24, engine 263.52
   * - Static IR drop at peak power, VDD (sign-off)
     - slice 0.390%, top 1.48%
     - slice 0.437% (3.06 mV), top 1.38% (9.67 mV)
   * - Static IR drop at 1.25 times peak power (``make check-targets``)
     - 2.33% at every slice instance, 1.84% top alone
     - 2.27% at every slice instance, 1.73% top alone
   * - Cell area (um2), slice utilization
     - slice 7,939.6 at 53.6%, top 10,783
     - slice 8,094.2 at 54.2%, top 11,293
   * - Logic cells (synthesis), all levels (sign-off's count)
     - 43,634 and 52,857, about 227,400
     - 43,634 and 53,065, 227,551
   * - Spare cells (``make check-spares``)
     - none
     - slice 1,045 in 55 groups (2.08%), top 1,881 in 99 groups (2.67%);
       furthest register 16.1 and 17.0 um from a group
   * - Coverage, lines and branches
     - slice 99.3%, 98.9%; top 99.0%, 98.9%
     - the same
   * - Mutants caught, all and control
     - slice 26 of 30, 18 of 20; top 27 of 30, 19 of 20
     - slice 26 of 30, 17 of 20; top 27 of 30, 19 of 20
   * - SLVT share, channels
     - 0.4% and 0.1%, 9.912 um
     - 0.4% and 0.1%, 9.912 um
   * - DRC on the sampled windows
     - 0 violations
     - 0 violations, and 0 in the review draws (``runs/drc_draws.rst``)

The slice's release run gave the same figures as its whole run (89), mutant
scores included, except the RTL simulation's wall time. The
top's release run gave the same figures as its whole run (104), with the
same exception.

Own checks
----------

``make signoff`` then ran the project's own scripts on the same layouts
(15:12 to 15:32 UTC):

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make flat-timing``
     - pass: setup +39.1 ps at SS, hold +4.3 ps at FF, both modes
   * - ``make check-targets``
     - pass: SLVT 0.4% and 0.1%, slice 54.2% of 206.1 x 128.8 um at 1.60:1,
       channels 9.912 um, IR at 1.25 times peak power 2.27% at every slice
       instance and 1.73% at the top, on both rails
   * - ``make scan-sim``
     - pass: 16 of 16 slice chains and 89 of 89 top chains, longest 625
       flip-flops, then after the cold reset a chunk of 20 beats written
   * - ``make xprop-sim``
     - pass: 12 of 12 runs of the top RTL from an all-unknown start
   * - ``make peak-check``
     - pass: window 1,045 to 1,545 ns, 426 cycles; bank accesses 55.7% of the
       arbiter's slots, copy steps granted in 72.4% of unit cycles
   * - ``make check-spares``, in the working build folder on copies of the
       release build's layouts
     - pass at both levels: groups kept, fixed and in place, inputs tied

Runs before the release
-----------------------

First run from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8 SIGNOFF='signoff run -j 8 --record'`` ran on a
fresh clone of commit d3a8e11 with an empty ``build/`` folder (2026-12-21,
09:02 to 10:55 UTC). Both levels were built from the RTL (slice GDS at 09:04,
top GDS at 09:09). The slice's whole run ended in SIGNOFF PASS and the top's
in SIGNOFF FAIL, so ``make`` stopped before its own checks::

  SIGNOFF PASS dce_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  FAIL  electrical   11 of 13 items passed, 1258 s
        fail slew/func/SS: 2 pins over; worst u_slice1/scan_en 0.3016 ns (at most 0.2877), rebuffer1589/A 0.3287 ns (at most 0.32)
  SIGNOFF FAIL dce_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The route stage repaired only timing on the global routes, and the flow's
final report had listed three slew violations (``rebuffer1589/A``,
``rebuffer2028/A``, ``u_slice0/drn_data[99]``) without stopping. Two fixes
followed, each judged by a new build and sign-off run of the top:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Result
   * - 83a8539
     - slew and load repair with a 20% margin on the top's global
       routes (4,282 buffers, 3,473 resizes)
     - no violation in the flow's report; sign-off still failed on
       ``u_slice1/scan_en`` at 0.3013 ns, whose branch the global routes read
       under 230 ps
   * - 00f1c9d
     - a buffer of its own at each slice's ``scan_en``, ahead of that repair
     - see the next paragraph

Neither fix changes the slice: its route stage skips both, and its DEF and
GDS are byte for byte those of the clean build, and of the release.

The layouts of d3a8e11 were the same bytes in the clean build and in the
working build (sha256 of ``final.def``: slice ``6ebb11d843965c36``, top
``b1355d4b8cba4eb7``; of ``final.gds``: slice ``22b79fecf9cb1eb5``, top
``627d31db8601f1c5``), and the GDS carries no date, so its plain sha256 is
its hash without dates.

The top of 00f1c9d was then built in the working build folder (``make
finish-slice finish-top THREADS=4``, 11:40 to 11:45 UTC) and judged by a
whole run with ``--record`` (11:46 to 12:49 UTC): SIGNOFF PASS, 29 checks
passed, with the figures that the release later reproduced. The own checks
passed on it too. ``runs/signoff.csv`` holds the slice's figures of the
clean build of d3a8e11 and the top's of that run; the release's
``--record`` left it unchanged.

Not run or not judged
---------------------

- DRC ran on sampled windows: 55 of the slice's 273 and 310 of the top's
  1,548 in the sign-off runs, 118 and 517 with the two review draws of each
  level (``runs/drc_draws.rst``).
- Power and IR use the specification's SRAM power figures, and the macros
  have typical-only timing views: those figures are estimates.
- The mutants' equivalence proofs run under a time budget: the slice's
  control score was 18 of 20 in release 1.0 and 17 of 20 here.
- The metal-only ECO trial (``runs/eco_trial.rst``) ran on the layouts of
  the working build before the release; it is not part of the release.

Checks that do not apply
------------------------

In release 1.1 (clean build of a013e03: whole runs and release runs) sign-off
counted ``antenna``, ``frozen``, ``rebuilt`` and ``faults`` as not applicable
at both levels. Every run gave each of them the same status and note, read
from ``report.json`` in ``build/signoff/dce_slice``, ``dce_top``,
``dce_slice.release`` and ``dce_top.release`` of that build. The slice's
``levels`` and ``goals`` and the whole runs' ``record`` were not applicable
too, and are not covered here.

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Whole run
     - Release run
     - Reason
   * - ``antenna``
     - slice
     - N/A: "the kit has no antenna rules"
     - N/A: the same note
     - The kit's technology LEF holds no antenna rule and its cells no
       antenna areas, so ``check_antennas`` has nothing to judge (see
       below).
   * - ``antenna``
     - top
     - N/A: "the kit has no antenna rules"
     - N/A: the same note
     - As in the slice. The memory LEFs and the slice's abstract carry no
       antenna areas either.
   * - ``frozen``
     - slice
     - N/A: "the configuration freezes nothing"
     - N/A: the same note
     - The check holds a layout to the start that a ``[frozen]`` section
       names. Only the level's ECO configuration has one (the ECO's copy of
       the start DEF, keeping ``base_layers``, ``pins``, ``pin_order`` and
       ``outline``). A release run judges a layout built from the RTL with
       every cell placed anew, so there is no earlier layout to keep.
   * - ``frozen``
     - top
     - N/A: "the configuration freezes nothing"
     - N/A: the same note
     - As in the slice, with the top's ECO configuration.
   * - ``rebuilt``
     - slice
     - N/A: "no [[rebuilt]] view is listed"
     - N/A: the same note
     - The check compares each committed file that a ``[[rebuilt]]`` entry
       names with the one just built. The project commits no view of
       either level: the slice's abstract and timing views and the hand-off
       files are written into ``build/`` by every build. Open item below.
   * - ``rebuilt``
     - top
     - N/A: "no [[rebuilt]] view is listed"
     - N/A: the same note
     - As in the slice.
   * - ``faults``
     - slice
     - N/A: "no [[fault]] is listed for this run"
     - N/A: the same note
     - The check plants each ``[[fault]]`` (a patch or a damaging build
       step) in a copy of the project and needs a check or an own test to
       fail on it. The configuration lists none, for whole or release runs.
       Open item below.
   * - ``faults``
     - top
     - N/A: "no [[fault]] is listed for this run"
     - N/A: the same note
     - As in the slice.

The kit's technology LEF (``asap7_tech_1x_201209.lef``) holds no ANTENNA
statement, and no pin of the four standard-cell LEFs (R, L, SL and SRAM,
``1x_220121a``) has an ANTENNAGATEAREA or ANTENNADIFFAREA. The kit has no
diode cell, and its DRC deck has no antenna rule. The route stage runs
``check_antennas`` on the global routes and again on the detailed routes,
writes ``antenna_global.rpt`` and ``antenna_route.rpt``, and stops on any
violation, because there is no diode to repair one with. In release 1.1 both
reports of each level are empty, and both route logs read ``route: no
antenna violation on the global routes``. Without rules these counts are zero
whatever the wiring, so the stage's check only guards against a kit that
gains rules. Sign-off's check spent 44.4 s (slice) and 101.0 s (top) in the
whole runs before it gave N/A. Neither the flow nor sign-off computed an
antenna ratio of either layout, and the GDS was checked against no other
antenna deck.

``frozen`` is the check of a metal-only ECO. It passed on the ECO trial's
layouts, and was seen to fail there on a spare cell moved by one row (the
ECO trial on release 1.1).

These two are open:

- ``rebuilt``: the project does commit generated files, among them the bench
  cases, which ``make cases`` writes into ``tests/cases`` from the reference
  model with fixed seeds. No target writes a fresh copy into ``build/``, so
  none can be named under ``[[rebuilt]]``, and no run shows that the
  committed cases are still the model's output. ``make model-test`` reads
  them back through the model but does not generate them again.
- ``faults``: the project's own checks are seen to fail on bad inputs
  through their own targets (the benches on forced port values, cut case
  files and mutants, ``make check-spares-selftest`` on the spare cases, and
  ``make eco-selftest-slice`` and ``eco-selftest-top`` on an unpatched start
  and a moved spare). None of them is listed as a ``[[fault]]``, so
  sign-off's ``faults`` check plants and judges nothing at either level. The
  general faults need no entry, since sign-off was tried on them itself.

Release 1.2
===========

Release 1.2 recovers the repair buffers of release 1.1 at their causes and
changes no function (the cell recovery record). Hold is repaired once, on the
global routes, to 5 ps in the slice and 10 ps at the top, with 8 ps more at
the top's inputs alone. The router's cures of nets over the slices are turned
off. The slice's outputs are loaded with 30 fF, its north M6 stripe starts at
99.0 um, and its abstract blocks its own M5 metal inside the opened pin row.
The top has five more spare groups at the AHB ports, each with two spare
flip-flops on ``fabric_clk``. The testbench and its cases are those locked at
a0eb2ff.

It was made from a fresh clone of commit 26cfe57, with an empty ``build/``
folder, on the 15-core, 47 GB machine of the project. The commits after it
change documents, run records, pictures, the list of CI's steps and the
sign-off record (``runs/signoff.csv``) only.

Commands
--------

The runs were started in this order (times in UTC on 2026-12-21):

.. list-table::
   :header-rows: 1

   * - Command
     - Start
     - End
     - Result
   * - ``make signoff THREADS=8 SIGNOFF='signoff run -j 8 --record'``
     - 19:48:48
     - about 20:37
     - both levels built; the slice's whole run in SIGNOFF PASS (19:54 to
       20:27); the top's whole run ended by the kernel's out-of-memory killer
       (its main process at 13 GB) about ten minutes after it started, and
       ``make`` with it
   * - ``make release-slice THREADS=3``, once the slice's whole run had
       ended
     - 20:31:00
     - 21:22:04
     - SIGNOFF PASS, 28 checks passed, record 17 of 17 included
   * - the rest of the ``signoff`` recipe by hand, in the same checkout and
       build folder: ``signoff run -j 8 --record signoff/dce_top.toml --out
       build/signoff/dce_top``, then ``make flat-timing check-targets
       THREADS=8`` and ``make scan-sim xprop-sim peak-check THREADS=8``
     - 20:56:29
     - 21:51:33
     - the top's whole run in SIGNOFF PASS (20:56 to 21:38), every own check
       passed
   * - ``make release-top THREADS=8``, once the top's whole run had ended
     - 21:38:35
     - 22:21:37
     - SIGNOFF PASS, 30 checks passed, levels, goals and record 18 of 18
       included

The out-of-memory kill came while the slice's release run and the ECO trial's
runs on copies of the layouts shared the machine with the top's whole run.
The top's run was started again once the trial had ended, with the same
command line that ``make signoff`` gives it, and the recipe's remaining
lines followed in its order.

``--record`` wrote the figures of both whole runs to ``runs/signoff.csv``,
which is committed after the release with them. The release runs compared
their figures with it.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells (synthesis)
     - ``final.def`` (sha256, first 16)
     - ``final.gds`` (sha256, first 16)
   * - slice
     - 43,697
     - ``94cfbb03e59b4d63``
     - ``512e0a64e697e4cd``
   * - top
     - 53,065
     - ``b69b1a1aba88b9a2``
     - ``c200bd670828e7bb``

The GDS carries no date, so its plain sha256 is its hash without dates. The
router's own check left no marker at either level, and sign-off's routing
check counts no router violation. The slice's ``final.def`` is the one of
the cell recovery record's run ``recovery-9``, and of the first build below.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - slice, whole (``-j 8 --record``)
     - SIGNOFF PASS, 27 checks passed; record written, not compared
     - 33 minutes
   * - top, whole (``-j 8 --record``)
     - SIGNOFF PASS, 29 checks passed, levels and goals included; record
       written, not compared
     - 42 minutes, beside the slice's release run
   * - slice, release (``--release``, ``-j 3``)
     - SIGNOFF PASS, 28 checks passed, record 17 of 17 included
     - 51 minutes
   * - top, release (``--release``, ``-j 8``)
     - SIGNOFF PASS, 30 checks passed, levels, goals and record 18 of 18
       included
     - 43 minutes, beside the own checks and the hand-off

The top's whole run reads::

  PASS  rtl          6 of 6 items passed, 229 s
  PASS  electrical   13 of 13 items passed, 429 s
  PASS  slack        42 of 42 items passed, 432 s
  PASS  lvs          7 of 7 items passed, 654 s
  PASS  power        5 of 5 items passed, 797 s
  PASS  ir           2 of 2 items passed, 1308 s
  PASS  gatesim      24 of 24 items passed, 1380 s
  PASS  routing      6 of 6 items passed, 1632 s
  PASS  mutants      2 of 2 items passed, 2334 s
  PASS  drc          3 of 3 items passed, 2522 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off counted ``antenna``, ``frozen``, ``rebuilt`` and ``faults`` as not
applicable in every run, with the same notes and for the same reasons as in
release 1.1 (section Checks that do not apply of release 1.1).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Slice setup at SS, hold at FF (ps)
     - +37.7, +9.0
     - +10.1, +6.3
   * - Top setup at SS, hold at FF (ps)
     - +74.6, +10.3
     - +79.9, +9.3
   * - Flat timing with four slices, setup at SS and hold at FF (ps)
     - +39.1, +4.3, both modes
     - +56.5, +6.4 (hold on the scan path from ``u_slice0/u_drain.out_data[11]``
       to ``out_data[35]``), both modes
   * - Power over the peak window (mW, estimate)
     - slice 54.24, engine 263.52
     - slice 54.16, engine 262.83
   * - Static IR drop at peak power, VDD (sign-off)
     - slice 0.437% (3.06 mV), top 1.38% (9.67 mV)
     - slice 0.295% (2.06 mV), top 1.49% (10.40 mV)
   * - Static IR drop at 1.25 times peak power (``make check-targets``)
     - 2.27% at every slice instance, 1.73% top alone
     - 2.23% at every slice instance, 1.86% top alone
   * - Cell area (um2), slice utilization
     - slice 8,094.2 at 54.2%, top 11,293
     - slice 8,026.9 at 53.9%, top 10,754
   * - Cells added after synthesis (``make added-cells``)
     - slice 6,815, top 17,775
     - slice 5,788, top 10,652
   * - Logic cells (synthesis), all levels (sign-off's count)
     - 43,634 and 53,065, 227,551
     - 43,697 and 53,065, 227,803
   * - Spare cells (spare check)
     - slice 1,045 in 55 groups (2.08%), top 1,881 in 99 groups (2.67%);
       furthest register 16.1 and 17.0 um from a group
     - slice 1,045 in 55 groups (2.11%), top 1,986 in 104 groups (3.13%), 10
       of them flip-flops on ``fabric_clk``; furthest register 15.8 and
       17.3 um
   * - Coverage, lines and branches
     - slice 99.3%, 98.9%; top 99.0%, 98.9%
     - the same
   * - Mutants caught, all and control
     - slice 26 of 30, 17 of 20; top 27 of 30, 19 of 20
     - slice 26 of 30, 18 of 20; top 27 of 30, 19 of 20
   * - SLVT share, channels
     - 0.4% and 0.1%, 9.912 um
     - 0.7% and 0.1%, 9.912 um
   * - DRC on the sampled windows
     - 0 violations
     - 0 violations

The slice's synthesis count rose by 63 cells, because the outputs' load of
30 fF gives their drivers other sizes. The slice's setup slack fell, because
hold is now repaired after the last setup repair and the hold buffers of the
inputs lie on paths whose budget is 75% of the period.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make flat-timing``
     - pass: setup +56.5 ps at SS, hold +6.4 ps at FF, both modes
   * - ``make check-targets``
     - pass: SLVT 0.7% and 0.1%, slice 53.9% of 206.1 x 128.8 um at 1.60:1,
       channels 9.912 um, IR at 1.25 times peak power 2.23% at every slice
       instance and 1.86% at the top, on both rails
   * - ``make scan-sim``
     - pass: 16 of 16 slice chains and 89 of 89 top chains, longest 625
       flip-flops, then after the cold reset a chunk of 20 beats written
   * - ``make xprop-sim``
     - pass: 12 of 12 runs of the top RTL from an all-unknown start
   * - ``make peak-check``
     - pass: window 1,045 to 1,545 ns, 426 cycles; bank accesses 55.7% of the
       arbiter's slots, copy steps granted in 72.4% of unit cycles
   * - the spare check (``scripts/check_spares.py``) on the release build's
       final DEFs
     - pass at both levels: groups kept, fixed and in place, inputs tied, the
       ten ``fabric_dff`` flops clocked from ``fabric_clk``
   * - ``make added-cells`` on the release build
     - the cell recovery record's table of release 1.2
   * - ``make handoff handoff-timing THREADS=8`` (21:51:46 to 21:52:23)
     - 18 files in the manifest; every port path of the top's views with
       derates within 0.5 ps of the routed top. One is on the optimistic side:
       ``m_axi_awvalid`` setup at SS reads 419.6 ps in the view against
       419.1 ps routed

First build from a clean checkout
---------------------------------

``make signoff THREADS=8 SIGNOFF='signoff run -j 8 --record'`` first ran on a
fresh clone of commit 97d5c7a (2026-12-21 from 18:18 UTC). Its slice's whole
run ended in SIGNOFF PASS, with the slice's layout of the release. The top's
whole run failed LVS::

  FAIL  lvs          6 of 7 items passed, 1095 s
        fail shorts: 1 shorts: _015634_ to net2166

The two nets are ``drn_data[188]`` and ``scan_out[3]`` of ``u_slice2``. The
slice's ``scan_out[3]`` net runs on M6 from its pin and drops to M4 through an
M5 via stack 2.6 um away, 0.05 to 0.22 um inside the slice's port edge. The
slice's abstract opens the whole row of pins on M5 to 0.184 um, on the
assumption that the slice has no metal there but the pins, and the top's
router ran ``drn_data[188]`` over that via stack. The top's own routing check
reads the slice as its abstract, so only the LVS of the merged GDS saw it.
The abstract now blocks the slice's own M5 metal in the row again (the
Hand-off document, section Abstracts). A build of the top with the new
abstract on the layouts of 97d5c7a passed sign-off's lvs, routing, slack and
electrical checks (setup +79.9 ps, hold +9.3 ps), and the runs above then
started again from a clean clone of 26cfe57. The first build's runs were
stopped.

Not run or not judged
---------------------

- DRC ran on sampled windows only: 55 of the slice's 273 and 310 of the
  top's 1,548 in the sign-off runs. No review draws were made on this
  release.
- Power and IR use the specification's SRAM power figures, and the macros
  have typical-only timing views: those figures are estimates.
- The mutants' equivalence proofs run under a time budget: the slice's
  control score was 17 of 20 in release 1.1 and 18 of 20 here.
- The ECO trial (``runs/eco_trial_12.rst``) ran on copies of this release's
  layouts; it is not part of the release.

Release 1.3
===========

Release 1.3 mends three RTL faults after the freeze and leaves a third of the
slice's M6 tracks to the top: the decoder reports ``OVERRUN`` for a stream
whose last codes end past its last bit; an open AHB or TAP handshake keeps its
request and held word through a fabric reset or TRST; the BIST status crosses
as one word in both destinations; and the slice's offset queues are stacked at
its east edge with M6 stripes of 21.6 um (the M6 share record). The changes
and their reasons are listed in the specification's changes after the freeze.

It was made from a fresh clone of commit a872018, with an empty ``build/``
folder, on the 15-core, 47 GB machine of the project. The commits after it
change documents, run records and the sign-off record (``runs/signoff.csv``)
only.

Commands
--------

The runs were started in this order (times in UTC on 2026-12-22):

.. list-table::
   :header-rows: 1

   * - Command
     - Start
     - End
     - Result
   * - ``make signoff THREADS=8 SIGNOFF='signoff run -j 8 --record'``
     - 12:54
     - 15:26:05
     - both levels built; the slice's whole run in SIGNOFF PASS and the
       top's whole run in SIGNOFF PASS; every own check passed; ``make``
       ended with status 0
   * - ``make release-slice THREADS=3``, once the slice's whole run had
       ended
     - 14:14
     - 16:01:32
     - SIGNOFF PASS, 28 checks passed, lock and record 17 of 17 included
   * - ``make release-top THREADS=8``, once ``make signoff`` had ended
     - 15:26
     - not ended when this record was committed (17:12)
     - 26 checks passed, lock included, none failed by 17:12; drc, levels, goals and record had not reported

The clone's parent folder had no link to the locked limits while the two
whole runs ran, so their ``lock`` check reads not applicable ("there is no
../shared/lock, so nothing was compared"). The link was made before the
release runs started, and both release runs compared the lock and passed it.
The release runs ran beside the project's CI run on a clone of the same
commit, so their times are longer than release 1.2's.

``--record`` wrote the figures of both whole runs to ``runs/signoff.csv``,
which is committed after the release with them. The release runs compared
their figures with it.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells (synthesis)
     - ``final.def`` (sha256, first 16)
     - ``final.gds`` (sha256, first 16)
   * - slice
     - 43,724
     - ``b76d54a47ccbafd0``
     - ``f2e433dc3c29ce65``
   * - top
     - 53,331
     - ``55585f5ad896c6f2``
     - ``cc324f16a0ce7a50``

The GDS carries no date, so its plain sha256 is its hash without dates.
Sign-off's routing check counts no router violation at either level. The
slice's layout is that of the M6 share record's run ``m6-4``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - slice, whole (``-j 8 --record``)
     - SIGNOFF PASS, 26 checks passed; lock not applicable (see above);
       record written, not compared
     - 37 minutes
   * - top, whole (``-j 8 --record``)
     - SIGNOFF PASS, 28 checks passed, levels and goals included; lock not
       applicable (see above); record written, not compared
     - 81 minutes, beside the slice's release run
   * - slice, release (``--release``, ``-j 3``)
     - SIGNOFF PASS, 28 checks passed, lock and record 17 of 17 included
     - 108 minutes, beside the top's whole run and the own checks
   * - top, release (``--release``, ``-j 8``)
     - no verdict when this record was committed: 26 checks passed, none failed
     - more than 105 minutes, beside the slice release run and CI

The top's whole run reads::

  PASS  crossings    10 of 10 items passed, 230 s
  PASS  rtl          6 of 6 items passed, 433 s
  PASS  slack        42 of 42 items passed, 1270 s
  PASS  lvs          7 of 7 items passed, 1435 s
  PASS  gatesim      24 of 24 items passed, 1615 s
  PASS  ir           2 of 2 items passed, 2319 s
  PASS  routing      6 of 6 items passed, 3134 s
  PASS  mutants      2 of 2 items passed, 3916 s
  PASS  drc          3 of 3 items passed, 4843 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS dce_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Sign-off counted ``antenna``, ``frozen``, ``rebuilt`` and ``faults`` as not
applicable in every run, for the same reasons as in release 1.1 (section
Checks that do not apply of release 1.1).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Slice setup at SS, hold at FF (ps)
     - +10.1, +6.3
     - +30.0, +4.4
   * - Top setup at SS, hold at FF (ps)
     - +79.9, +9.3
     - +74.5, +7.4
   * - Flat timing with four slices, setup at SS and hold at FF (ps)
     - +56.5, +6.4, both modes
     - +38.7, +5.3, both modes
   * - Power over the peak window (mW, estimate)
     - slice 54.16, engine 262.83
     - slice 54.32, engine 264.14
   * - Static IR drop at 1.25 times peak power (``make check-targets``)
     - 2.23% at every slice instance, 1.86% top alone
     - 2.04% at every slice instance (slice 2.30 mV, top 9.11 mV at peak),
       1.63% top alone
   * - Cell area (um2), slice utilization
     - slice 8,026.9 at 53.9%, top 10,754
     - slice 8,043.6 at 54.0%, top 10,873
   * - Logic cells (synthesis)
     - 43,697 and 53,065
     - 43,724 and 53,331
   * - M6 left to the top over each slice
     - 41.3 um of 129.33 um, 32.1%
     - 43.2 um, 33.4%, 675 of 2,021 tracks
   * - Coverage, lines and branches
     - slice 99.3%, 98.9%; top 99.0%, 98.9%
     - slice 99.3%, 98.9%; top 99.0%, 98.8%
   * - Mutants caught, all and control
     - slice 26 of 30, 18 of 20; top 27 of 30, 19 of 20
     - slice 26 of 30, 17 of 20; top 26 of 30, 19 of 20
   * - SLVT share, channels
     - 0.7% and 0.1%, 9.912 um
     - 0.3% and 0.1%, 9.912 um
   * - DRC on the sampled windows
     - 0 violations
     - 0 violations

The top's synthesis count rose by 266 cells with the register block's and
TAP's three-sample status registers and held words. The slice's setup slack
rose because hold is now repaired with the setup margin (the M6 share
record).

The top's mutant score fell to 26 of 30, the bound. Its new survivor 6
holds ``ctrl_done`` at 1 in the term that withdraws the CTRL request
(``rtl/top/ahb_regs.sv``), so the request falls one fabric cycle after it
rises. At the bench's clocks the fabric period is longer than the core's,
so the core still sees the one-cycle request, and the locked top bench
cannot tell the two apart. The register block's unit bench was not run
against this mutant. The other survivors are those of earlier releases.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make flat-timing``
     - pass: setup +38.7 ps at SS, hold +5.3 ps at FF, both modes
   * - ``make check-targets``
     - pass: SLVT 0.3% and 0.1%, slice 54.0% of 206.1 x 128.8 um at 1.60:1,
       channels 9.912 um, IR at 1.25 times peak power 2.04% at every slice
       instance and 1.63% at the top, on both rails
   * - ``make scan-sim``
     - pass: 16 of 16 slice chains and 89 of 89 top chains, longest 625
       flip-flops, then after the cold reset a chunk written
   * - ``make xprop-sim``
     - pass: 12 of 12 runs of the top RTL from an all-unknown start
   * - ``make peak-check``
     - pass: window 1,045 to 1,545 ns, 426 cycles; bank accesses 55.7% of the
       arbiter's slots, copy steps granted in 72.4% of unit cycles
   * - ``make added-cells`` on the release build
     - failed: "1 instances that no rule classifies, such as rebuffer3535
       (CKINVDCx20_ASAP7_75t_L, first in cts.def)"; no added-cell figures
       were made for this release
   * - ``make check-spares`` on the release build, after the release runs
       of the slice
     - pass at both levels: groups kept, fixed and in place, inputs tied, the
       ten ``fabric_dff`` flops clocked from ``fabric_clk``; slice 1,083
       spare cells in 57 groups (2.19%), furthest register 15.7 um from a
       group; top 1,986 in 104 groups (3.07%), 16.9 um

Not run or not judged
---------------------

- DRC ran on sampled windows only: 55 of the slice's 273 and 310 of the
  top's 1,548 in the sign-off runs. No review draws were made.
- Power and IR use the specification's SRAM power figures, and the macros
  have typical-only timing views: those figures are estimates.
- The whole runs did not compare the locked limits (see Commands); the
  release runs did.
- The added-cell count was not made (see Own checks).
- The ECO trial's patches apply at commit 26cfe57 and were not run on this
  release.
