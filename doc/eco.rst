Metal-only ECO
==============

A late fix of a signed-off layout can change the wiring and nothing else. Both
levels carry spare cell groups on a pitch of about 25 um, the top five more
at its AHB ports, and the top carries the revision byte of the ID register as
eight pairs of tie cells. The ECO stage
takes a changed RTL and a signed-off layout, and writes a layout of the same
cells, in the same places, whose wiring gives the new function. Fill stays as
it is, so the base layers of the mask set do not change.

Running the stage
-----------------

You give the stage a folder laid out as ``rtl/`` with the changed sources, and
the folder of the layout to change, which holds ``final.odb``, ``final.def``
and ``final.spef``:

.. code-block:: sh

   make eco-slice ECO_RTL=path/to/rtl ECO_START=path/to/dce_slice
   make eco-top ECO_RTL=path/to/rtl ECO_START=path/to/dce_top ECO_SLICE_BUILD=path/to/dce_slice

Without ``ECO_START`` the stage takes the level's own build, and
``ECO_SLICE_START`` and ``ECO_TOP_START`` name a start for each level where
both run in one call. At the top, ``ECO_SLICE_BUILD`` names the slice build
whose abstract, timing views and GDS the top holds; the default is the slice
of the same build folder. The stage never rebuilds the slice. A slice ECO may
route on M5 and M6, which the top sees only through the slice's abstract, so
after one run ``make eco-slice-abstract`` and give the top
``ECO_SLICE_BUILD=build/eco/dce_slice``.

The stage runs these steps, and prints its progress and figures as it goes:

#. Synthesis of the changed RTL with the project's synthesis script, into
   ``build/eco/LEVEL/synth``.
#. The plan (``flow/scripts/eco_patch.py plan``). It moves revision nets
   between the cells of their tie pair, finds every register, output and
   block input whose function has changed, takes the new netlist's logic
   between that point and the nets that the layout already has, maps that
   logic onto the spare kinds, and chooses the nearest free spares.
#. The layout session (``flow/scripts/eco_metal.tcl``). It makes the
   connections, takes the wires off every net whose pins changed, routes those
   nets globally and in detail, and writes the layout, netlist, parasitics and
   constraints.
#. The check (``eco_patch.py check``), then the GDS by the level's merge rule.

A change that needs more than wiring stops the stage with a line that begins
``eco: STOP`` and names the cause. These are:

- a register, output or block pin that the layout lacks;
- a changed clock gate enable, reset or set;
- a patch of more than ``eco_max_gates`` gates of the new netlist;
- a spare kind that has run out within ``eco_radius`` of the logic that the
  patch replaces, once the patch has been mapped again without it (see below);
- a tie pair with other than one cell driving the bit's loads.

Outputs
-------

Each level writes to ``build/eco/dce_slice`` or ``build/eco/dce_top``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``synth/``
     - The new netlist, its log, file list and stages, as in the flow's synthesis
   * - ``start/``
     - A copy of the start layout, which the stage and sign-off compare against
   * - ``patch/patch.v``
     - The changed logic as written by the new netlist, with the layout's nets as inputs
   * - ``patch/mapped.v``, ``patch/map*.log``
     - The patch mapped onto the spare kinds, one log a try
   * - ``patch/edits.tcl``, ``patch/touched.txt``
     - The connections that the layout session makes, and the nets that it routes again
   * - ``patch/plan.json``
     - Changed items, tie moves, spare cells used and the nets touched
   * - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.sdc``, ``final.gds``
     - The changed layout, as the finish stage writes them
   * - ``reports/eco_slack.txt``
     - Worst setup and hold slack of each corner before and after, in ps
   * - ``check.json``
     - The check's figures, the nets rerouted and anything found moved
   * - ``logs/``
     - Plan, layout session, check and GDS logs, and the stage's run time

Settings
--------

The ECO settings of each level stand beside its repair settings in
``flow/LEVEL/eco.tcl``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Meaning
   * - ``eco_spare_kinds``
     - Kind name, as in ``spare_gNNN_<kind><k>``, and its cell. At the top,
       ``dff`` (on ``core_clk``) and ``fabric_dff`` (on ``fabric_clk``) are
       both ``DFFHQNx1`` and are told apart by name
   * - ``eco_substitutes``
     - Kinds that may stand in for one another (the two inverters, the two buffers)
   * - ``eco_radius``
     - Largest distance from a spare to the gates whose place its cell takes, in um
   * - ``eco_max_gates``
     - Largest patch, in gates of the new netlist
   * - ``eco_hold``
     - Inputs held in the comparison (``scan_en`` and ``test_mode`` at 0)
   * - ``eco_ignore``
     - Items left out of the comparison (the scan outputs, which synthesis lacks)
   * - ``eco_tie_pair``
     - Last names of the tie-high and tie-low cell of a revision bit (top only)
   * - ``eco_route_iterations``
     - Detailed route iterations on the touched nets

How the changed logic is found
------------------------------

Synthesis keeps register names, but not gate or net names, so the two
netlists are compared by function. Both are simulated on 4096 random values
of every input, register and block output, with the same value for a register
of the same name in both. Each register's next state is its D function, with
the clock gates on its clock path as an enable, and each output and block
input is compared likewise. Registers that differ, and outputs and block
inputs that differ, are the changed items. Note that a random comparison is
no proof. The proof is sign-off's ``equiv`` check on the result, or
``make eco-equiv-slice`` and ``make eco-equiv-top`` for the project's own.

From each changed item the plan walks back through the new netlist until it
meets a net whose values, or their complement, equal those of a net of the
layout with the same inputs in its cone. Those nets become the patch's inputs,
and the gates between them and the item form the patch. The layout's sink is
the item's pin, moved back through buffers with a single load so that hold
buffers stay in front of it. Nets between that sink and the item are never
taken as patch inputs, because they change with the patch.

The patch is mapped by synthesis with a Liberty cut down to the spare kinds
(``tools/eco_map.tcl``). Each mapped cell takes the nearest free spare to the
gates that now drive the sinks that it feeds, since the patch takes their
place. Each group has two NAND2 and two NOR2 cells but only
one AOI21, OAI21, AOI22, AO22 and XOR2. At the AHB read path of the top,
seven or eight groups lie within the radius of each last stage of the read
mux, so a patch there finds at least fourteen of each of the first two and
seven of each of the others (Floorplan, Groups at the AHB ports). When the
kind that a mapped cell needs
is used up within the radius, the patch is mapped again without that kind
and placed again.

A revision bit changes when the bit's net is driven by the other cell of its
tie pair in the new netlist. The plan moves the net to that cell before the
comparison, so the read path of the ID register needs no spare. The freed
cell takes the open net that its partner leaves, so both cells stay in the
netlist.

Checks
------

The layout session stops when the router's check finds more markers than in
the start layout, on an antenna violation, or when any instance, fill
and taps included, has another master, place, orientation or status than at
the start. The check then compares the new netlist with the patched layout on
another set of random values, and the component and net sections of the start
and final DEF. It fails on any item that differs and on any component that
changed, and counts the nets whose wiring changed. ``make eco-selftest-slice``
and ``make eco-selftest-top`` run the check on the unpatched start and on the
result with one spare moved by a site, and pass only if the check fails on
both.

Sign-off judges the result with its own configurations, which include the
level's locked limits and add a ``[frozen]`` section against the start DEF:

.. code-block:: sh

   signoff run signoff/dce_top.eco.toml --only frozen,equiv,slack,routing -j 4 --out build/signoff/eco_top

``files.synth`` is the ECO's synthesis, so ``equiv`` proves the changed layout
equal to the changed RTL. The variable ``eco`` gives the ECO folder
(``-D eco=build/trial/eco``), and at the top ``slice`` gives the slice build.

Limits
------

- A new register, a clock gate or reset change and a new port stop the stage.
  The spare flip-flops are never used by it. Its inventory lists them by
  kind, the top's ``fabric_dff`` flops apart from the ``dff`` flops, so a
  patch that takes a register names the flop of its clock by kind:
  ``fabric_dff`` for ``fabric_clk`` and ``dff`` for ``core_clk``. The ten
  ``fabric_dff`` flops stand in the five groups at the AHB ports.
- A patch input may be a net far from the spares, if the layout has no nearer
  net of that function. Timing after the change shows the cost.
- The router may move wires of untouched nets to make way. The check and
  sign-off's ``nets_rerouted`` figure count every net whose wiring changed.

Trial
-----

``tests/cases/eco_trial`` holds a change that is never released: a patch of
the RTL and of the testbench, applied to copies in ``build/eco``.
``make eco-trial`` runs the stage on both levels with it, the top on the
changed slice's views,
``make eco-trial-rtl-bench`` runs the bench's ``regs`` test with the trial's
expectation on the patched RTL, and ``make eco-trial-bench`` runs it on the
ECO's netlists with the simulator of the scan runs. The trials on releases
1.1 and 1.2 are recorded in the run records ECO trial on release 1.1 and ECO
trial on release 1.2.
