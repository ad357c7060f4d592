Flat timing and target checks
=============================

``make flat-timing`` and ``make check-targets`` were run on the final layouts
as they stood in ``build/``: the slice's ``final.v``, ``final.spef`` and
``final.def`` written by its finish stage at 09:43, and the top's written at
08:30 (``route-top-3``). The top was routed against the slice abstract of
08:24; the slice's finish stage ran again at 09:43 from the same synthesized
netlist. Both targets read these files and build nothing.

Flat timing
-----------

``scripts/flat_timing.tcl`` reads the ASAP7 Liberty of one corner (RVT, LVT
and SLVT) and the four macros' typical views, both final netlists, links
``dce_top`` (266,615 instances), reads the top's SPEF and the slice's SPEF
under each of ``u_slice0`` to ``u_slice3``, and the top's constraints of one
mode with the clocks propagated. The slice's macros take the derates of the
slice's constraints. Each mode and corner is one session of the place-and-route
tool's timer (``$(PNR)`` of ``tools/pnr.mk``, four threads), about 40 s
each. ``FLAT_STA`` names another timer.

.. list-table:: Worst slack, ps
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Setup across a slice's pins (worst of the four)
     - Hold across a slice's pins (worst of the four)
   * - func
     - SS
     - +40.2
     - +5.1
     - +197.1 (``u_slice0``)
     - +45.6 (``u_slice3``)
   * - func
     - FF
     - +304.2
     - -0.3
     - +412.1 (``u_slice0``)
     - +36.7 (``u_slice3``)
   * - shift
     - SS
     - +1,727.6
     - +5.1
     - +6,491.1 (``u_slice0``)
     - +45.6 (``u_slice3``)
   * - shift
     - FF
     - +1,840.3
     - -0.3
     - +6,706.1 (``u_slice0``)
     - +36.7 (``u_slice3``)

The target fails: hold misses by 0.3 ps at FF in both modes, on
``scan_in[64]`` (the fabric chain's input) through ``port_buffer7307`` to
``u_regs.data_addr[5]$_SDFFE_PP0P_/SI``, a path of the top alone that
crosses no slice. The worst setup in func at SS (+40.2 ps) lies inside
slices 0, 1 and 2 (``g_copy[2].u_copy_unit.q[32]`` to ``q[16]``).

Worst paths across a slice's pins, per slice (``build/flat/*.result``):

.. list-table:: Slack through each slice's pins, ps
   :header-rows: 1

   * - Mode, corner
     - ``u_slice0`` setup, hold
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
   * - func, SS
     - +197.1, +53.7
     - +210.7, +53.9
     - +247.2, +68.8
     - +268.9, +45.6
   * - func, FF
     - +412.1, +44.5
     - +424.8, +39.0
     - +427.3, +49.6
     - +466.3, +36.7

The worst setup crossing is ``scan_in[2]`` to
``u_slice0/sym_data_q[29]$_DFF_P_/SI`` (func, SS), and the worst hold
crossing ``u_slice3/u_tile_ctrl.cpl_err[2]`` to ``u_write.cpl_seen_err[14]``
(+36.7 ps at FF). The paths are in ``build/flat/MODE_CORNER_crossing.rpt``.

With every clock period cut by 20% (``FLAT_PERIOD_SCALE=0.8``, core_clk
940.8 ps, func at SS only), the target failed as it should: setup -195.0 ps,
and -38.1 and -24.5 ps across the pins of ``u_slice0`` and ``u_slice1``.

Target checks
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Verdict
   * - SLVT share, slice
     - 0.5% of 50,164 cells
     - at most 28%
     - pass
   * - SLVT share, top
     - 0.1% of 65,909 cells
     - at most 28%
     - pass
   * - Slice utilization, fill left out
     - 53.8% of 206.1 x 128.8 um
     - 52%, 49 to 55%
     - pass
   * - Slice aspect
     - 1.60:1
     - 1.6:1, 1.44 to 1.76
     - pass
   * - Channels ``u_slice0``-``u_slice1``, ``u_slice2``-``u_slice3``
     - 9.912 um each
     - at most 10 um
     - pass
   * - IR at the top, VDD and VSS, at 1.25x
     - 11.11 mV (1.59%), 8.54 mV (1.22%)
     - 3%, 21.0 mV
     - pass
   * - IR at ``u_slice0`` to ``u_slice3``, VDD, at 1.25x
     - 5.58, 6.46, 5.27, 6.28 mV (0.75 to 0.92%)
     - 3%, 21.0 mV
     - pass
   * - IR at ``u_slice0`` to ``u_slice3``, VSS, at 1.25x
     - 5.80, 5.87, 5.56, 5.72 mV (0.79 to 0.84%)
     - 3%, 21.0 mV
     - pass

The drops are those measured by ``scripts/current_model.py`` in
``build/power`` on the placed layouts of ``ir-2``, since no sign-off run under
``build/signoff/dce_slice`` and ``build/signoff/dce_top`` has an ``ir``
figure yet. A slice instance's figure is the slice's worse feed case (fed
where the top's M7 crosses its pins: 2.96 and 2.97 mV, at the power of
``u_slice0``, the largest) plus the top's drop at that instance.

Each check failed once on a bad input, all under ``build/flat/bad_targets``:
a slice netlist with every RVT cell made SLVT (92.1%), a slice DEF with its
rows cut to 70% of their width (76.9%, 1.12:1), a top DEF with ``u_slice1``
and ``u_slice3`` moved 5 um east (14.912 um), a top drop log raised to
18.9 mV (23.62 mV at 1.25x, 3.38%), and an empty folder of drops, where all
ten IR checks failed for want of a figure.

Limits
------

- The timer is the place-and-route tool's, and no other timer has confirmed
  its figures. A cross-check in OpenSTA's ``sta`` on func at SS had read the
  constraints but reported no slack after 13 minutes, and was stopped.
- In the flat design the port budgets' reference register is taken among
  the slices' registers too, not among the top's alone.
- The drops are of the placed layouts, not the final ones, and all four
  slices take the drop of ``u_slice0``'s power.
