Placement checks on bad inputs
==============================

The placement stage of the slice must stop on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply,
so that ``make place-slice`` fails in CI. Each of these was shown once on a
bad input under ``build/check_bad``, made from the current slice floorplan or
constraints. Each was placed with the same make target, the floorplan being
taken as it stood::

    make place-slice BUILD=build/check_bad/CASE [SLICE_SDC=...] \
      -o build/check_bad/CASE/dce_slice/floorplan.odb

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - What the stage printed
     - Exit of make
   * - ``unmatched``
     - a copy of the constraints with ``get_ports {scan_en test_mod}``
     - ``1 queries of .../dce_slice.func.sdc match nothing: ... port
       'test_mod' not found``
     - 2
   * - ``unconstrained``
     - a copy of the constraints without the ``set_output_delay`` lines
     - ``286 unconstrained endpoints or unclocked registers``, listed
       (``bist_done``, ``cpl_err[0]``, ``scan_out[7]`` and the others)
     - 2
   * - ``unclocked``
     - a copy of the constraints whose ``core_clk`` has no source pin
     - ``23341 unconstrained endpoints or unclocked registers``, of which
       7,051 unclocked register pins
     - 2
   * - ``macro``
     - an offset queue moved 0.4 um up, past the top of the core
     - ``1 illegal macros: g_offset_ram[0].u_offset_ram.u_macro (outside
       the core)``
     - 2
   * - ``supply``
     - the ``VDD`` pin of bank 0 taken off its net
     - ``1 supply pins on no supply net: g_bank[0].u_bank.u_macro/VDD``
     - 2

In a first try the ``unmatched`` case passed, because the timer adds the
nearest name to the warning (``Near it: test_mode.``), which the pattern did
not allow after ``not found.``. The pattern was widened and the case then
failed as above. In a first try of the ``macro`` case the stage stopped in
``check_placement`` (the macro reached past the die), before its own check
of the macros ran. That check now runs as soon as the floorplan is loaded,
and the case failed there.

The same checks pass on the real inputs. At the top, the timer lists the
first stages of the two reset synchronizers as unconstrained endpoints,
although the reset's ``set_max_delay`` bounds them (slack +1,142 ps before
placement). The stage names them and goes on. ``check_power_grid`` found
every shape of ``VDD`` and ``VSS`` connected at both levels.

Floorplan and scan targets
--------------------------

``scripts/check_floorplan.py`` gained checks of the ``scan_en`` tree, of the
slices' scan outputs and of the band's utilization. Each failed once on a
placed DEF with one fault put in by hand, under ``build/check_bad/floorplan``:

.. list-table::
   :header-rows: 1

   * - Bad DEF
     - Failed check
   * - slice, ``clockgate$_1/SE`` taken off its net
     - ``scan enable``: ``off it: ['clockgate$_1']``
   * - top, ``u_slice2/scan_out[3]`` taken off its net
     - ``slice chains``: ``missing: ['scan_out[27]']``
   * - top, the southern slices moved 70 um north
     - ``band utilization``: 74.7% over a 25.85 um band

Not checked here: a macro off the manufacturing grid or in a rotated
orientation was not tried, and neither was a supply net in pieces for
``check_power_grid``.
