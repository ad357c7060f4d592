Slice clock tree
================

Runs ``cts-1`` and ``cts-2``, from the placed slice of ``place-3``.

Each SRAM of the slice is clocked through the clock gate of its wrapper, so
its clock pin hangs on a gated net of its own. Both runs built the tree with
the clock wires priced on M5 (``set_wire_rc -clock -layer M5``), BUFx12f at
the root, BUFx12f, BUFx8, BUFx6f and BUFx4f in the tree, at most 24 sinks a
leaf, ``-max_skew 30`` and ``-max_slew 60`` (ps). They differ only in the
SRAM clock pins. Arrivals are the means of early and late at the clock pins,
after the tree and before repair, with wires estimated from the placement.

SRAM pins taken off their gates
-------------------------------

In ``cts-1`` the ten SRAM clock pins were taken off their gates before the
tree was built and put back after it, so that the tree balanced each gate as
a register. The gate then drove its SRAM alone, over the wire from where the
placer had put it::

    core_clk  slow  registers (SRAMs among them)  7051  282.2  500.9  292.8  218.6
    g_bank[0].u_bank.u_macro/clk  498.3 ps
    g_offset_ram[0].u_offset_ram.u_macro/rclk  482.7 ps

The SRAMs were clocked about 190 ps after the flip-flops, and one gate's
output broke the slew limit (380 ps against 320). Hold into the SRAMs then
missed by up to 152.6 ps at 1,586 endpoints, and repair put in 7,529 hold
buffers, 6.1% of the cell area.

SRAM pins left on their gates
-----------------------------

In ``cts-2`` the pins stayed on their gates. The tree builder balances the
branch behind each gate against the rest of the tree, so it starts each SRAM
gate early enough for the gate and its wire::

    clock        scene  sinks            count      min      max     mean   spread
    core_clk     slow   registers         7041    279.9    300.2    290.6     20.3
    core_clk     slow   port_registers     493    284.6    300.2    289.1     15.6
    core_clk     slow   macros              10    282.1    299.0    291.3     16.9
    core_clk     fast   registers         7041    159.4    176.3    167.2     16.9
    core_clk     fast   macros              10    159.5    173.9    169.1     14.4

The SRAMs lie within the flip-flops' spread. Hold missed at 1,064 endpoints,
most of them SRAM inputs, which need 50 ps at every corner, and the input
ports, whose early delay is 0. Repair put in 1,877 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-1``
     - ``cts-2``
   * - SRAM clock pins, slow corner (ps)
     - 480 to 498
     - 282.1 to 299.0
   * - Flip-flops, slow corner (ps)
     - 282.2 to about 300
     - 279.9 to 300.2
   * - Worst hold before repair (ps)
     - -152.6
     - not read
   * - Endpoints missing hold before repair
     - 1,586
     - 1,064
   * - Hold buffers
     - 7,529
     - 1,877
   * - Placed area after the stage (um2)
     - 12,394 (56%)
     - 11,835 (53%)

The flow keeps the SRAM pins on their gates (``cts-2``). The clock stage
writes ``reports/clock_tree.rpt`` (after the tree) and
``reports/clock_arrival_cts.rpt`` (after repair) with these figures, from
``flow/scripts/clock_report.tcl``.

Not checked: the hold buffers by kind of endpoint were not counted, and the
run ``cts-2`` did not yet buffer the ports (see ``slice_routing.rst``).
