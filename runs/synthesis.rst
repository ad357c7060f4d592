First synthesis
===============

Both levels were synthesized with ``make synth`` from the RTL of the working
tree, with the slice at three copy units and 12 scan chains, and the top at 73
scan chains. Synthesis read the SS libraries of RVT, LVT and SLVT and the
functional constraints of each level (``constraints/dce_slice.func.sdc``,
``constraints/dce_top.func.sdc``). The top was synthesized with the slice as a
black box, without a timing view of it. The tools, their versions and the
reports named below are described in ``tools/README.rst``.

The RTL changed while these runs were made. An earlier run of the slice, with
four copy units and 8 scan chains, gave the first column below. The slice
then lost a copy unit and gained four chains, and the top's scan port grew
from 44 to 73 chains, so that no chain holds more than 700 flip-flops.

.. list-table::
   :header-rows: 1

   * - ``dce_slice``
     - Four copy units, 8 chains
     - Three copy units, 12 chains
   * - Logic cells
     - 35,426
     - 31,262
   * - Flip-flops
     - 7,676
     - 7,041
   * - Flip-flops a chain
     - 960
     - 587
   * - Slack by the layout estimate
     - +2 ps
     - +3 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dce_slice``
     - ``dce_top``
   * - Cells, all
     - 31,276
     - 60,895
   * - Logic cells (buffers and ties left out)
     - 31,262
     - 60,783
   * - Inverters
     - 7,356
     - 9,962
   * - Clock gates
     - 1,173
     - 1,584
   * - Macros and black boxes
     - 10
     - 10
   * - Flip-flops on ``core_clk``
     - 7,041
     - 15,509
   * - Flip-flops on ``fabric_clk``
     - none
     - 146
   * - Flip-flops on ``jtag_tck``
     - none
     - 58
   * - SLVT share of standard cells
     - 3.0%
     - 6.5%
   * - Setup slack at SS, by the layout estimate
     - +3 ps
     - -7 ps
   * - Setup slack at SS, ideal clocks and wires by fan-out
     - -116.6 ps
     - -247.8 ps
   * - Setup slack at SS, OpenSTA without wires
     - +112.0 ps
     - +71.5 ps

The three slack figures differ in what they count. The layout estimate of
synthesis adds wires, the clock tree and the buffers that layout will put on
wide nets. Its timing report (``timing.rpt``) takes wires by fan-out and
leaves wide nets unbuffered. OpenSTA read the netlist with the full SDC,
derates included, and no wires at all. SLVT stays well under the 28% that the
specification allows, so it was not restricted.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Level, measure
     - From
     - To
     - Slack
   * - Slice, estimate, port path
     - ``u_drain.free_tile[0]``
     - ``cpl_free_tile[0]``
     - +3.5 ps
   * - Slice, estimate, register path
     - ``g_copy[2].u_copy_unit.length[0]``
     - a clock gate's enable
     - +4.1 ps
   * - Slice, unbuffered
     - ``g_copy[0].u_copy_unit.s3_repeat``
     - ``g_copy[0].u_copy_unit.window_last[31]``
     - -116.6 ps
   * - Top, estimate, port path
     - ``u_slice2/scan_out[0]``
     - ``scan_out[24]``
     - -6.6 ps
   * - Top, estimate, register path
     - ``g_decoder[0].u_decoder.u_build.lengths_q[108]``
     - ``g_decoder[0].u_decoder.u_build.slot_q[0][54]``
     - +2.4 ps
   * - Top, unbuffered
     - ``g_decoder[3].u_decoder.swap_length_q[1]``
     - ``g_decoder[3].u_decoder.u_literals.g_length[15].base_q[8]``
     - -247.8 ps

The top's port path misses only because a black box without a timing view is
taken to drive its outputs at 40% of the period, where the slice owns 25%.
The unbuffered worst path of the top ends behind a net of fan-out 15 with a
slew of 360 ps, which layout will buffer.

Findings
--------

The top holds 60,783 logic cells against the 51,000 that sign-off's size
check allows (1.5 times the locked 34,000). The decoders hold 9,944 of the
top's flip-flops, so they are where cells would have to go. Synthesis aimed
at area gave no fewer cells. The slice, at 31,262, is above the planned
24,000 and within its bar of 72,000.

The top's 15,509 core flip-flops need 23 chains of at most 700, and the 24
core chains of the 73-chain scan port hold them.

Synthesis warns that ``test_mode`` reaches each slice's ``core_rst_n`` by two
paths that act against each other, through the two test multiplexers of
``core_reset_ctrl``. ``test_mode`` is static in every mode, so no pulse can
occur in use.

Some reads in the RTL can pass the end of a vector (in ``offset_queue``,
``copy_unit`` and ``huff_table_build``), so the RTL leaves some values open.
The equivalence check therefore lets the netlist take any value there.

Equivalence and constraints
---------------------------

``make equiv-slice`` and ``make equiv-top`` proved both netlists equal to
their RTL, with ``scan_en`` held at 0 and ``scan_out`` left out. Registers
were matched freely, not one to one by name, and the clock gates were taken
as the enables of their flip-flops.

``make equiv-selftest`` turned one AND2 gate of the slice netlist into an OR2,
and the checker found the copy different, as it must.

The same check was run once on a placed slice: the layout flow's
``place.def``, built from the committed RTL with four copy units and 8 scan
chains, written out as Verilog by OpenROAD. Against that RTL, synthesized
again for its stages, it was proved equal with its scan flops, ``scan_en`` at
0, ``scan_out`` left out and 3,003 tap cells dropped.

Each level's constraints were also read by sign-off's early run on these
netlists, in both modes, with a scratch configuration that adds the port
entries the project's configurations still lack (driver, load, the TAP, scan
and reset ports, the shift mode's port budgets, and ``jtag_tck``). The checks
``sdc``, ``constrained`` and ``exceptions`` passed at both levels. At the top,
paths into and out of the slices were not judged, as there is no Liberty of
the slice yet.

Not checked
-----------

No slack here counts placement, routing or a clock tree, and hold was not
judged. The top's slack at the slice pins rests on the black box's guessed
times. The current RTL has not been placed yet, so its scanned netlist has
not been proved.

Top against the slice's timing view
-----------------------------------

Once the slice was placed in its new core (run ``place-3`` in
``runs/runs.rst``), the top was synthesized again with
``make synth-top TOP_SLICE_VIEW=build/dce_slice/abstract/dce_slice_ss.lib``.
The slice's pins then have the times of its placed netlist rather than the
black box's guess. The slice netlist was not synthesized again, since make
found it up to date with the RTL.

.. list-table::
   :header-rows: 1

   * - ``dce_top``
     - Slice as a black box
     - Slice by its SS view
   * - Cells, all
     - 60,895
     - 60,101
   * - Logic cells
     - 60,783
     - 59,995
   * - Clock gates
     - 1,584
     - 1,670
   * - SLVT share
     - 6.5%
     - 6.2%
   * - Setup slack at SS, by the layout estimate
     - -7 ps
     - +2 ps
   * - Setup slack at SS, ideal clocks and wires by fan-out
     - -247.8 ps
     - -349.1 ps

The worst path by the layout estimate now runs from ``u_write.out_show`` to
``m_axi_wstrb[5]`` (+1.7 ps), and the slices' scan outputs no longer limit
it. The unbuffered worst path ends behind a net of fan-out 15 in decoder 2's
token stream, which placement buffers. Synthesis took 34 s. Equivalence was
not run on this netlist.
