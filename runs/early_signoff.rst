Early sign-off
==============

Sign-off's early check was run on the placed slice and on the top's netlist,
with the configurations in ``signoff/``::

    signoff run signoff/dce_slice.toml --early build/dce_slice/place.def --out build/signoff/dce_slice.early
    signoff run signoff/dce_top.toml --early build/dce_top/synth/synth.v --out build/signoff/dce_top.early

The slice's DEF is that of ``place-3``. The top's netlist was synthesized
against the slice's SS view, so paths into and out of the slices were judged.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Items
     - Time
   * - ``dce_slice``
     - SIGNOFF PARTIAL
     - lock 2 of 2, placement (taps) 2 of 2, exceptions 3 of 3,
       constrained 19 of 19, sdc 20 of 20
     - about 3.5 minutes
   * - ``dce_top``
     - SIGNOFF PARTIAL
     - lock 2 of 2, exceptions 3 of 3, constrained 19 of 19, sdc 22 of 22,
       placement not applicable (a netlist has no taps)
     - about 4 minutes

No item failed. PARTIAL is the best verdict an early run gives. In the slice
all 33,038 cells on a row were within reach of a tap. The top's run noted
that ``core_por_n``, ``core_rst_n`` and ``jtag_trst_n`` are timed by
``set_max_delay`` alone, with no port budget, which matches what the
placement stage saw at the reset synchronizers.

Not run: everything beyond the early items, since neither level has a clock
tree, routing or a GDS yet.
