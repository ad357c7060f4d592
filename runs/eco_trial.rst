ECO trial on release 1.1
========================

Release 1.1 gives both levels spare cell groups and the top a revision byte
built from tie cell pairs, so that a late fix can be made in metal alone. This
trial ran the metal-only ECO stage (the Metal-only ECO page) on the release
1.1 layouts and judged the result with sign-off and the testbench. It ran
first on the layouts of commit d3a8e11 (run folder ``build/trial``), and
again on those of commit 00f1c9d, whose top has the slew repair of the route
stage (run folder ``build/trial11``). The slice's layout is the same in both.
The figures below are those of ``build/trial11`` where it is named, and of
``build/trial`` otherwise. The change is never released. It lives only as patches under
``tests/cases/eco_trial``, applied to copies in the run folder.

Every figure below comes from the run folder ``build/trial`` (stage output in
``build/trial/eco``, log ``build/trial/eco_trial.log``) and the sign-off
folders named with them.

Change
------

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Changed item found by the stage
     - Testbench expectation
   * - top
     - ``REVISION`` 0x02 to 0x03 (``ahb_regs.sv``)
     - none: the net of revision bit 0 moves from ``g_bit[0].u_low`` to ``g_bit[0].u_high``
     - ID reads 0x44434503
   * - top
     - STATUS bit 7 (ENABLED) reads ``ctrl_enable``
     - output ``ahb_hrdata[7]``
     - STATUS bit 7 clear after reset, set after ENABLE is written
   * - slice
     - the drain's read counts as aged after 5 cycles of waiting, not 6
       (``drain.sv``)
     - register ``u_drain.read_aged``
     - none (the bench sees no difference in its results)

Commands
--------

.. code-block:: sh

   make eco-trial ECO=build/trial/eco ECO_SLICE_START=CANDIDATE/dce_slice ECO_TOP_START=CANDIDATE/dce_top
   make eco-selftest-top eco-equiv-slice eco-equiv-top ECO=build/trial/eco ECO_SLICE_BUILD=build/trial/eco/dce_slice
   make eco-trial-rtl-bench eco-trial-bench ECO=build/trial/eco
   signoff run signoff/dce_slice.eco.toml -D eco=build/trial/eco --only frozen,equiv,slack,routing -j 4 --out build/signoff/eco_slice
   signoff run signoff/dce_top.eco.toml -D eco=build/trial/eco -D slice=build/trial/eco/dce_slice \
     --only frozen,equiv,slack,routing -j 4 --out build/signoff/eco_top

``CANDIDATE`` is the folder of the candidate build. ``make eco-trial`` took
315 s for both levels, synthesis, the slice's new views and both GDS merges
included. A first run into ``build/trial_run1``, which sought the spares near
the sink (the port buffer) in place of the gate that the patch replaces, took
the same ten cells. After two edits of the layout session that did not act in
this run (a wiring check that found nothing and the reroute loop for router
markers, of which there were none), the same command into
``build/trial_check`` wrote byte-identical DEFs, netlists and edits.

Results
-------

The slice's patch is two gates of the new netlist between five nets of the
layout and the register's D pin. The mapping gave four cells, all in group 44.
At the top the revision bit needed no spare. The new STATUS bit changed the
last stage of the ``ahb_hrdata[7]`` read mux, whose sink is the port buffer at
the south edge. Its first mapping needed five NOR2 cells, and the fifth lay in
group 02, 42.3 um from the gate that it replaced::

   eco: mapped patch, try 1: 7 cells (nor2, nor2, nor2, nor2, nor2, oai21, oai21)
   eco:   the nearest free spare of kind nor2 (spare_g02_nor20) lies 42.3 um from the logic that it would replace, beyond the 40.0 um radius
   eco: mapping the patch without NOR2x1_ASAP7_75t_R
   eco: mapped patch, try 2: 10 cells (aoi21, aoi22, inv1, inv1, inv1, inv1, inv1, inv1, oai21, oai21)

The first four rows are the stage's own slack, from the extracted layout at
each corner; sign-off's follow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - Setup, slow (ps)
     - 33.5
     - 33.5
     - 72.6
     - 72.4
   * - Hold, slow (ps)
     - 21.3
     - 21.2
     - 40.2
     - 40.2
   * - Setup, fast (ps)
     - 153.2
     - 153.2
     - 311.4
     - 311.4
   * - Hold, fast (ps)
     - 9.2
     - 9.2
     - 12.4
     - 12.4
   * - Sign-off setup (ps)
     - 37.7
     - 38.0
     - 79.8
     - 79.8
   * - Sign-off hold (ps)
     - 9.0
     - 9.0
     - 7.1
     - 8.5
   * - Spare cells used
     -
     - 4
     -
     - 10
   * - Tie moves
     -
     - 0
     -
     - 1
   * - Nets whose pins changed
     -
     - 11
     -
     - 25
   * - Nets rerouted
     -
     - 11
     -
     - 28
   * - Router markers
     - 0
     - 0
     - 0
     - 0
   * - Stage time before the GDS (s)
     -
     - 78
     -
     - 97

At the top the router moved three nets that the patch did not touch
(``_012636_``, ``_012637_``, ``net6631``) to make way. In the slice two of the
eleven nets were routed on M5 and one on M6 (``rerouted_by_layer`` in
``check.json``). The top sees those layers only through the slice's abstract,
so the trial wrote the slice's views again from the changed slice and gave
them to the top. The new LEF differs from the candidate's only in M5
obstructions between x = 100.8 and 176.1 um and y = 82.7 and 97.5 um, and
the timing views differ in the last digit of some table values.

Sign-off
--------

Both levels passed the four checks that were run. From
``build/signoff/eco_slice``::

   PASS  frozen       4 of 4 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 379 s
   PASS  routing      6 of 6 items passed, 680 s
   PASS  slack        36 of 36 items passed, 695 s
   figures: wire_length_um=4.4733e+05 period_ns=1.176 setup_slack_ns=0.037961 hold_slack_ns=0.00898

From ``build/signoff/eco_top``::

   PASS  frozen       4 of 4 items passed, 358 s
   PASS  equiv        6 of 6 items passed, 428 s
   PASS  slack        42 of 42 items passed, 770 s
   PASS  routing      6 of 6 items passed, 1102 s
   figures: wire_length_um=6.7961e+05 period_ns=1.176 setup_slack_ns=0.079761 hold_slack_ns=0.00852

``frozen`` gave 0 cells added, resized or moved and 11 nets rerouted in the
slice. At the top it gave 27 nets rerouted and one cell removed, with
``base_layers`` still at 0 changes. The only cell that the check's final
netlist lists with no connection is ``g_bit[0].u_low``, which the move of the
revision net left with its output open. The stage now hangs the freed cell on
the net that its partner leaves open, as synthesis does.
``make eco-top`` run again with that change into ``build/trial_fix`` wrote a
DEF that differs from the trial's in that one net alone, and sign-off's
``frozen`` check on it (``build/signoff/eco_top_fix``) gave:

::

   PASS  frozen       4 of 4 items passed, 216 s

with 0 cells added, removed, resized or moved and 27 nets rerouted. Only
``frozen`` was run on that layout.

``equiv`` proved every output, register and macro input of the changed layouts
equal to the changed RTL (461 outputs, 14,895 registers and 2,030 macro inputs
at the top). Sign-off's slack on the start layouts, from the same
configurations with the start's DEF (``build/signoff/eco_slice_start`` and
``eco_top_start``), was 37.7 ps setup and 9.0 ps hold for the slice, and 79.8
ps setup and 7.1 ps hold for the top. The worst paths are the same before and
after and lie outside the change (setup into ``u_write.errors[31]`` at the top
and from ``cmd_out_len[5]`` in the slice, hold from ``scan_in[65]`` at the
top). The top's start was timed with the candidate's slice views and its
result with those of the changed slice. Why its worst hold moved from 7.1 to
8.5 ps was not traced.

The ``[frozen]`` check was seen to fail on a copy of the top's result with
``spare_g00_aoi210`` moved up by one row (270 nm), written by
``tests/cases/eco_trial/move_cell.py`` into ``build/trial/eco_moved``:

::

   FAIL  frozen       3 of 4 items passed, 249 s
           fail base_layers: 2 changes: spare_g00_aoi210 (AOI21x1_ASAP7_75t_R gone from 211.95 12.69 MX), spare_g00_aoi210 (AOI21x1_ASAP7_75t_R new at 211.95 12.96 MX)

Second run, on the top of 00f1c9d
---------------------------------

The route stage of commit 00f1c9d repairs slew on the top's global routes
and buffers each slice's scan enable, so the top's layout changed and the
trial ran again on it (``make eco-trial ECO=build/trial11/eco``, starts
``build/dce_slice`` and ``build/dce_top`` of that commit, 4 min 35 s for both
levels). The stage found the same changes and made the same choices as in
the first run, now with the freed tie cell hung on its partner's open net:

::

   eco: mapped patch, try 2: 10 cells (aoi21, aoi22, inv1, inv1, inv1, inv1, inv1, inv1, oai21, oai21)
   eco: plan: 1 changed items, 1 tie moves, 10 spare cells, 25 nets to route again, 64 edits (30 s)
   eco: check: pass, 10 spare cells used, 1 tie moves, 26 nets rerouted

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Spare cells used, tie moves
     - 4, 0
     - 10, 1
   * - Stage setup and hold at SS, before and after (ps)
     - 33.5 and 21.3, 33.5 and 21.2
     - 67.5 and 41.9, 67.5 and 41.9
   * - Stage setup and hold at FF, before and after (ps)
     - 153.2 and 9.2, 153.2 and 9.2
     - 312.0 and 14.0, 312.0 and 14.0
   * - Stage time before the GDS
     - 59 s
     - 95 s
   * - Sign-off ``frozen``: cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Sign-off ``frozen``: nets rerouted
     - 11
     - 25
   * - Sign-off setup and hold after the ECO (ps)
     - +38.0, +9.0
     - +74.7, +10.2

Sign-off ran ``frozen``, ``equiv``, ``slack`` and ``routing`` on both
results (``build/signoff/eco11_slice``, ``build/signoff/eco11_top``), and all
four passed at both levels::

   PASS  frozen       4 of 4 items passed, 246 s
   PASS  equiv        6 of 6 items passed, 469 s
   PASS  slack        42 of 42 items passed, 799 s
   PASS  routing      6 of 6 items passed, 1384 s
   figures: wire_length_um=6.7996e+05 period_ns=1.176 setup_slack_ns=0.074669 hold_slack_ns=0.010187

The slice's sign-off folder was written from the slice's ECO result before
the second run rewrote it; the stage's check of the second run reports the
same four cells and eleven nets. The gate-level bench and the project's
equivalence were not run again on the second run's netlists.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Stage check, another random seed, both levels
     - 0 of 21,144 (slice) and 32,361 (top) items differ, 0 components changed
   * - ``make eco-selftest-top``
     - the check fails on the unpatched start (``ahb_hrdata[0]`` and
       ``ahb_hrdata[7]`` differ) and on the result with ``spare_g00_aoi210``
       moved by a site
   * - ``make eco-equiv-slice``, ``make eco-equiv-top``
     - both equivalent to the changed RTL
   * - ``make eco-trial-rtl-bench``
     - ``regs`` passes on the trial's RTL and fails on the RTL of ``rtl/``:
       ``BENCH FAIL: ID: register 00 reads 44434502, expected 44434503``
   * - ``make eco-trial-bench``
     - ``regs`` passes on the ECO's netlists of both levels, with the trial's
       expectation, from a random start (1,576 s)

Spare groups
------------

No kind was missing and no group was out of reach in the end, but the AHB
read path showed the limit of one group's contents. The port buffers of the
AHB outputs stand at the south edge, in the channel between the southern
slices, where one column of groups runs north on a pitch of about 23.5 um
(groups 00 to 03 at x = 211 um). Only two groups lie within the 40 um radius
of the read mux's last stage, so only four NOR2 cells. The second mapping
took ten cells in place of seven. It used every inverter and the OAI21 of
both groups, and the AOI21 and AOI22 of group 00, so a second fix in the same
place would find those two groups nearly empty. The slice's patch fitted in
one group.

The base layers of release 1.1 were kept as they are: every register has a
group within 20 um and no kind was missing. The shortage at the AHB read path
is listed as an open item for the next base-layer release, which should place
groups in the channel between the southern slices, next to the AHB ports.

Not checked
-----------

- Sign-off's ``gatesim``, ``rtl``, ``drc``, ``lvs``, ``antenna``,
  ``clocks``, ``electrical`` and the other checks were not run on the result,
  only ``frozen``, ``equiv``, ``slack`` and ``routing``.
- The bench ran on the ECO's netlists for the ``regs`` run alone, from one
  random start. The other eleven runs were not simulated at gate level.
- Flat timing of the top with the changed slices, and the scan shift
  simulation of the changed netlists, were not run.
- Sign-off's ``equiv``, ``slack`` and ``routing`` and the gate-level bench ran
  on the top of ``build/trial``, before the freed tie cell was hung on its
  open net. The layout of ``build/trial_fix`` differs from it in that one net,
  and only ``frozen`` ran on it.
- The slice's change has no testbench expectation of its own. Only the
  equivalence proofs show it.
