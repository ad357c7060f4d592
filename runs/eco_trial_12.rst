ECO trial on release 1.2
========================

Release 1.2 changed the base layers that the metal-only ECO stage works on.
The top has 104 spare groups, five of them new at the south end of the
channel between the southern slices, next to the AHB ports and the read mux,
and each of those five holds two spare flip-flops on ``fabric_clk`` (kind
``fabric_dff``). The top's group names take three digits (``spare_g000`` to
``spare_g103``), while the slice keeps ``spare_g00`` to ``spare_g54``. Hold is
repaired once, on the global routes, and the slice's north M6 stripe stands
at 99.0 um. This trial applied the patches of the trial on release 1.1 again,
to the release 1.2 layouts (clean build of 26cfe57), and judged the result as
that trial did. The change is never released. It lives only as patches under
``tests/cases/eco_trial``, applied to copies in the run folder.

The trial ran first on an earlier build of release 1.2, from commit 97d5c7a.
Since then the slice's abstract blocks the slice's own M5 metal inside its
opened pin row (Hand-off, section Abstracts), because in that build a top
wire ran onto a slice via stack. The slice's layout is byte-identical to that
build's (``final.def`` sha256 begins 94cfbb03e59b4d63), and the top's layout
differs (b69b1a1aba88b9a2). This record gives
the figures of the run on 26cfe57 and says, under each heading, which of them
changed against the run on 97d5c7a.

Every figure below comes from the run folder ``build/trial12`` (stage output
in ``build/trial12/eco``, log ``build/trial12/eco_trial.log``) and the
sign-off folders named with them.

Change
------

The change is that of the ECO trial on release 1.1 (section Change), from the
same patches. At the top, ``REVISION`` goes from 0x02 to 0x03 and STATUS bit 7
(ENABLED) reads ``ctrl_enable``. In the slice, the drain's read counts as aged
after 5 cycles of waiting, not 6. The stage found the same changed items as on
release 1.1:

.. list-table::
   :header-rows: 1

   * - Level
     - Changed item found by the stage
     - Layout sink
   * - top
     - none for the revision: net ``_018603_`` moves from ``g_bit[0].u_low`` to ``g_bit[0].u_high``
     - the tie pair of revision bit 0
   * - top
     - output ``ahb_hrdata[7]``
     - ``port_buffer6471/A``, on the net driven by ``_055582_`` (AO21, the last stage of the read mux)
   * - slice
     - register ``u_drain.read_aged``
     - ``u_drain.read_aged$_DFF_P_/D``, on the net driven by ``_050738_`` (AO32)

The changed items, the tie net and both drivers are those of the run on
97d5c7a. Only the top's port buffer has another name (it was
``port_buffer6446``).

The stage needed no change for the final layouts either. It takes the group
number as the digits after ``spare_g``, whatever their count, and builds the
name of the group's tie-low net from the same digits (``spare_g004_lo``), as
the layout names it. The top's settings already list ``fabric_dff`` apart
from ``dff``. The inventory counted 1,882 spare cells of the listed kinds in
104 groups at the top (18 in each of the 99 older groups and 20 in each new
one) and 990 in 55 groups in the slice, all of them free, as before.
``flow/scripts/eco_patch.py``, ``flow/scripts/eco_metal.tcl`` and
``flow/eco.mk`` were not edited, and the stage's self-tests ran once, on this
trial's result.

Commands
--------

.. code-block:: sh

   make eco-trial ECO=build/trial12/eco ECO_SLICE_START=CANDIDATE/dce_slice ECO_TOP_START=CANDIDATE/dce_top PNR_THREADS=3
   make eco-trial-rtl-bench ECO=build/trial12/eco TB_JOBS=3
   make eco-selftest-slice eco-selftest-top ECO=build/trial12/eco ECO_SLICE_BUILD=build/trial12/eco/dce_slice
   make eco-equiv-slice eco-equiv-top ECO=build/trial12/eco ECO_SLICE_BUILD=build/trial12/eco/dce_slice
   make eco-trial-bench ECO=build/trial12/eco SIM_THREADS=3 TB_JOBS=3
   signoff run signoff/dce_slice.eco.toml -D eco=build/trial12/eco --only frozen,equiv,slack,routing -j 3 \
     --out build/signoff/eco12_slice
   signoff run signoff/dce_top.eco.toml -D eco=build/trial12/eco -D slice=build/trial12/eco/dce_slice \
     --only frozen,equiv,slack,routing -j 3 --out build/signoff/eco12_top
   signoff run signoff/dce_top.eco.toml -D eco=build/trial12/eco_moved -D slice=build/trial12/eco/dce_slice \
     --only frozen -j 3 --out build/signoff/eco12_top_moved
   signoff run signoff/dce_slice.eco.toml -D eco=build/trial12/eco_start --only slack -j 3 \
     --out build/signoff/eco12_slice_start
   signoff run signoff/dce_top.eco.toml -D eco=build/trial12/eco_start -D slice=CANDIDATE/dce_slice \
     --only slack -j 3 --out build/signoff/eco12_top_start

``CANDIDATE`` is the folder of the final release 1.2 layouts. Every tool of
this run was held to three threads, against four in the run on 97d5c7a,
because the release sign-off ran on the machine at the same time. The project's synthesis script and equivalence script set four threads
themselves, so both levels' synthesis of the changed RTL and the two
``eco-equiv`` targets ran their commands from copies under
``build/trial12/threads3`` that differ from the project's files only in the
thread count. ``make eco-trial`` then found both new netlists up to date and
ran the rest. The sign-off runs went one at a time, the bench targets beside
them.

Results
-------

The slice's patch is again two gates of the new netlist between five nets of
the layout and the register's D pin, mapped to four cells in one group. At
the top the revision bit needed no spare, and the freed tie cell
``g_bit[0].u_low`` took the net that ``u_high`` leaves open. The new STATUS
bit needed three gates of the new netlist and eleven nets of the layout, and
was mapped once, to the seven cells that release 1.1 could not place::

   eco: 1882 spare cells in 104 groups, 1882 free
   eco: tie pair: net _018603_ moves from u_regs.u_revision/g_bit[0].u_low to u_regs.u_revision/g_bit[0].u_high
   eco: mapped patch, try 1: 7 cells (nor2, nor2, nor2, nor2, nor2, oai21, oai21)
   eco: plan: 1 changed items, 1 tie moves, 7 spare cells, 23 nets to route again, 52 edits (30 s)
   eco: check: pass, 7 spare cells used, 1 tie moves, 24 nets rerouted

The first four rows are the stage's own slack, from the extracted layout at
each corner. Sign-off's slack before the ECO was measured with the same
configurations on the start's DEF (``build/signoff/eco12_slice_start`` and
``eco12_top_start``), the top with the candidate's slice views and its result
with the views of the changed slice.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - Setup, slow (ps)
     - 9.5
     - 9.5
     - 76.4
     - 76.4
   * - Hold, slow (ps)
     - 19.3
     - 19.3
     - 20.3
     - 20.3
   * - Setup, fast (ps)
     - 142.2
     - 142.2
     - 295.5
     - 295.5
   * - Hold, fast (ps)
     - 6.4
     - 6.4
     - 0.1
     - 0.1
   * - Sign-off setup (ps)
     - 10.1
     - 10.1
     - 79.9
     - 79.4
   * - Sign-off hold (ps)
     - 6.3
     - 6.3
     - 9.3
     - 9.3
   * - Spare cells used
     -
     - 4
     -
     - 7
   * - Tie moves
     -
     - 0
     -
     - 1
   * - Nets whose pins changed
     -
     - 11
     -
     - 23
   * - Nets rerouted (stage check, sign-off ``frozen``)
     -
     - 11, 11
     -
     - 24, 23
   * - Router markers
     - 0
     - 0
     - 0
     - 0
   * - Stage time before the GDS (s)
     -
     - 59
     -
     - 96

At the top the router moved one net that the patch did not touch
(``net2032``) to make way. The stage's check counts one net more than
sign-off's ``frozen`` check, as in the run on 97d5c7a: the net that the freed
tie cell now drives (``u_regs.u_revision/_04_``) has new pins but no wire.
Of the top's 24 rerouted nets, 3 reach M6 and 1 reaches M7
(``rerouted_by_layer`` in ``check.json``). The slice's eleven stay on M1 to
M5, 5 of them on M5, so none uses M6, the layer of the slice's moved stripe.

The stage's fast hold of 0.1 ps at the top is the same before and after the
ECO, on a path outside the change: from ``scan_in[64]`` through its port
buffer and one hold buffer to the scan input of ``u_regs.data_addr[3]``, on
``fabric_clk``. Sign-off, with its own port budgets, found no hold path at
the top under 9.3 ps, before or after.

The slice's views were written again from the changed slice and given to the
top. The new LEF differs from the candidate's only in the M3, M4 and M5
obstructions over the patch, between y = 55.8 and 74.7 um. The pin row's
opening is the same in both (25 obstructions opened on M5, 93 shapes of the
slice's own metal blocked again), because no net of the patch enters the row.
The three timing views are byte-identical to the candidate's.

Against the first build
~~~~~~~~~~~~~~~~~~~~~~~

Every figure of the slice is that of the run on 97d5c7a: the patch, its four
spares and their distances, the eleven nets and their layers, the stage's and
sign-off's slack, the worst paths and the LEF's changes. Only the run times
differ. At the top the read mux's last stage ``_055582_`` now stands at
(216.054, 22.950) um, 11.9 um north of (216.108, 11.070) in the first build,
while the spare groups stand where they stood. The patch therefore took its
cells from other groups and routed other nets, and the top's slack figures
changed with the build. The figures that changed are these:

.. list-table::
   :header-rows: 1

   * - Top figure
     - Run on 97d5c7a
     - This run (26cfe57)
   * - Sink of ``ahb_hrdata[7]``
     - ``port_buffer6446/A``
     - ``port_buffer6471/A``
   * - Groups of the seven spares
     - 002 (3), 003 (3), 001 (1)
     - 004 (3), 001 (3), 002 (1)
   * - Furthest spare from ``_055582_`` (um)
     - 9.9
     - 10.9
   * - Groups within the 40 um radius
     - 7
     - 8
   * - Nets rerouted, stage check and sign-off ``frozen``
     - 25 and 24
     - 24 and 23
   * - Untouched nets moved by the router
     - 2 (``_018624_``, ``net3112``)
     - 1 (``net2032``)
   * - Rerouted nets reaching M6 and M7
     - 8 and 7
     - 3 and 1
   * - Stage setup at SS, before and after (ps)
     - 67.4 and 67.1
     - 76.4 and 76.4
   * - Stage hold at SS, before and after (ps)
     - 25.3 and 25.3
     - 20.3 and 20.3
   * - Stage setup at FF, before and after (ps)
     - 312.2 and 312.2
     - 295.5 and 295.5
   * - Stage hold at FF, before and after (ps)
     - 3.9 and 3.9
     - 0.1 and 0.1
   * - Sign-off setup and hold, before (ps)
     - 76.4 and 8.3
     - 79.9 and 9.3
   * - Sign-off setup and hold, after (ps)
     - 75.9 and 8.3
     - 79.4 and 9.3
   * - Stage time before the GDS, layout session (s)
     - 62 and 14
     - 96 and 28

The same at the top are the changed item, the tie move, the seven cells of
the first mapping, the 23 nets whose pins changed, the router markers (0),
the 32,361 items of the stage's check, the inventory, the verdicts of
``frozen``, ``equiv`` and ``routing`` with ``equiv``'s counts, and the 0.5 ps
that the ECO takes from the top's sign-off setup. The ECO took 0.3 ps from
the stage's setup at SS in the run on 97d5c7a and nothing in this one.

Spare groups
------------

The top's patch took six of its seven cells from the new groups 004 and 001,
and one from group 002. The distance below is measured, as the stage measures
it, from the spare's place to the place of ``_055582_`` at (216.054, 22.950)
um, the gate whose logic the patch replaces.

.. list-table::
   :header-rows: 1

   * - Spare
     - Group
     - Distance (um)
   * - ``spare_g004_oai210``
     - 004, new
     - 6.4
   * - ``spare_g004_nor20``
     - 004, new
     - 6.7
   * - ``spare_g004_nor21``
     - 004, new
     - 6.7
   * - ``spare_g001_oai210``
     - 001, new
     - 7.1
   * - ``spare_g001_nor21``
     - 001, new
     - 7.4
   * - ``spare_g001_nor20``
     - 001, new
     - 7.7
   * - ``spare_g002_nor21``
     - 002
     - 10.9

The furthest cell lies 10.9 um away, where release 1.1 stopped its first
mapping at a fifth NOR2 42.3 um away and fell back to ten cells. Group 002
stands where release 1.1's group 00 stood (``spare_g002_aoi210`` at 211.95,
12.69 um). Eight groups now lie within the 40 um radius of the read mux's last
stage, at 4.1 (004), 5.3 (001), 10.1 (002), 13.5 (006), 15.9 (003), 19.8
(005), 21.6 (000) and 37.1 um (007), where release 1.1 had two and the run on
97d5c7a seven. After this patch those eight groups still hold 11 NOR2, 16
NAND2, 6 OAI21, 8 each of AOI21, AOI22, AO22 and XOR2, 24 inverters and all
ten ``fabric_dff`` flops, so a second fix of the same size at the read path
would still fit.

The slice's patch fitted in group 37, the nearest group to ``_050738_``
(9.7 um), with its four cells 11.3 to 12.3 um from that gate. One of the
mapping's two INVx1 cells took ``spare_g37_inv20``, an INVx2 that the
settings let stand in for it. This is unchanged from the run on 97d5c7a.

Sign-off
--------

Both levels passed the four checks that were run. From
``build/signoff/eco12_slice`` (699 s in all)::

   PASS  frozen       4 of 4 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  slack        36 of 36 items passed, 556 s
   PASS  routing      6 of 6 items passed, 694 s
   figures: wire_length_um=4.4744e+05 period_ns=1.176 setup_slack_ns=0.010082 hold_slack_ns=0.006279

From ``build/signoff/eco12_top`` (1,176 s)::

   PASS  frozen       4 of 4 items passed, 263 s
   PASS  equiv        6 of 6 items passed, 458 s
   PASS  slack        42 of 42 items passed, 722 s
   PASS  routing      6 of 6 items passed, 1167 s
   figures: wire_length_um=6.9297e+05 period_ns=1.176 setup_slack_ns=0.079433 hold_slack_ns=0.009258

``frozen`` gave 0 cells added, removed, resized or moved at both levels, with
11 nets rerouted in the slice and 23 at the top. ``equiv`` proved every
output, register and macro input of the changed layouts equal to the changed
RTL (274 outputs, 10,001 registers and 892 macro inputs in the slice; 461
outputs, 14,895 registers and 2,030 macro inputs at the top). ``routing``
found 0 opens, shorts and rule violations at both levels. The slice's figures
are those of the run on 97d5c7a. At the top the counts of ``equiv`` and
``routing`` and the cell counts of ``frozen`` are the same, while ``frozen``
counts 23 rerouted nets against 24 and the wire length is 6.9297e+05 um
against 6.8315e+05 um.

The worst paths after the ECO lie outside the change. In the slice they are
those of the run on 97d5c7a: setup from ``cmd_out_len[1]`` and hold into
``u_drain.out_data[35]`` (a scan input, at FF). At the top the worst setup is
now from ``m_axi_wready`` into ``u_write.out_show`` (at SS) and the worst hold
into ``g_decoder[0].u_decoder.u_tokens.buffer_q[0][27]`` (a scan input, at
FF), where the run on 97d5c7a had ``u_write.bytes[30]`` and
``g_decoder[3].u_decoder.u_packer.matches_left_q[12]``.

The start layouts have the same worst paths and slacks, except that the top's
setup on that path was 0.5 ps larger there (79.9 ps), as the run on 97d5c7a
also found (76.4 ps against 75.9 ps). Those runs
(``build/signoff/eco12_slice_start``, 438 s, and ``eco12_top_start``, 448 s)
read folders under ``build/trial12/eco_start`` that link the start's DEF as
``final.def`` and ran ``slack`` alone. The slice's setup margin is 10.1 ps on
release 1.2, against 37.7 ps on release 1.1, so a slice fix on one of its
worst paths would have little room.

The ``[frozen]`` check was seen to fail on a copy of the top's result with
``spare_g004_oai210``, a spare that the patch took in a new group, moved up by
one row (270 nm). ``tests/cases/eco_trial/move_cell.py`` wrote the DEF into
``build/trial12/eco_moved``, and only ``frozen`` ran on it
(``build/signoff/eco12_top_moved``)::

   FAIL  frozen       3 of 4 items passed, 179 s
           fail base_layers: 2 changes: spare_g004_oai210 (OAI21x1_ASAP7_75t_R gone from 210.168 25.38 R0), spare_g004_oai210 (OAI21x1_ASAP7_75t_R new at 210.168 25.65 R0)

The run on 97d5c7a moved ``spare_g003_oai210``, which this patch did not
take.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Stage check, another random seed, both levels
     - 0 of 21,144 (slice) and 32,361 (top) items differ, 0 components changed
   * - ``make eco-selftest-slice``
     - the check fails on the unpatched start (``u_drain.read_aged`` differs)
       and on the result with ``spare_g37_aoi210`` moved by a site
   * - ``make eco-selftest-top``
     - the check fails on the unpatched start (``ahb_hrdata[0]`` and
       ``ahb_hrdata[7]`` differ) and on the result with ``spare_g001_nor20``
       moved by a site
   * - ``make eco-equiv-slice``, ``make eco-equiv-top``
     - both equivalent to the changed RTL (56 s for both)
   * - ``make eco-trial-rtl-bench``
     - ``regs`` passes on the trial's RTL and fails on the RTL of ``rtl/``:
       ``BENCH FAIL: ID: register 00 reads 44434502, expected 44434503``
   * - ``make eco-trial-bench``
     - ``regs`` passes on the ECO's netlists of both levels, with the trial's
       expectation, from a random start (1,337 s)

The results are those of the run on 97d5c7a. The self-test of the top moved
``spare_g001_nor20`` again, because it moves the first spare of the plan's
list, which is that cell in both runs.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis of the changed RTL, both levels
     - 32 s
   * - ``make eco-trial``, both levels, after synthesis
     - 239 s
   * - Stage before the GDS, slice and top
     - 59 s and 96 s (layout sessions 15 s and 28 s)
   * - ``make eco-trial-rtl-bench``
     - 201 s
   * - Self-tests, both levels
     - 137 s
   * - ``make eco-trial-bench``
     - 1,340 s
   * - Sign-off, slice and top
     - 699 s and 1,176 s
   * - Sign-off ``frozen`` on the moved cell
     - 183 s
   * - Sign-off ``slack`` on the start layouts, slice and top
     - 438 s and 448 s

The run on 97d5c7a took 210 s for ``make eco-trial`` with synthesis (271 s
here), 513 s and 983 s for the two sign-off runs and 1,176 s for the
gate-level bench, at four threads. This run held every tool to three and
shared the machine with the release sign-off, so the times of the two runs
are not a measure of the stage or of the layouts.

Not checked
-----------

- Sign-off's ``gatesim``, ``rtl``, ``drc``, ``lvs``, ``antenna``,
  ``clocks``, ``electrical`` and the other checks were not run on the result,
  only ``frozen``, ``equiv``, ``slack`` and ``routing``. In particular, LVS,
  which found the short of the first build, was not run on the ECO's result.
- The bench ran on the ECO's netlists for the ``regs`` run alone, from one
  random start. The other eleven runs were not simulated at gate level.
- Flat timing of the top with the changed slices, and the scan shift
  simulation of the changed netlists, were not run.
- The slice's change still has no testbench expectation of its own. Only the
  equivalence proofs show it.
- The stage never takes a spare flip-flop, so the ``fabric_dff`` kind was
  seen only in its inventory (10 flops, all free). No patch that needs one was
  tried.
- Synthesis and the equivalence proofs ran from three-thread copies of the
  project's scripts, not from the project's files. Whether synthesis at four
  threads writes the same netlists was not compared.
- Why the stage's own timing gives 0.1 ps of hold at FF on the path into
  ``u_regs.data_addr[3]`` while sign-off finds no hold path under 9.3 ps was
  not traced. The figure is the same before and after the ECO.
