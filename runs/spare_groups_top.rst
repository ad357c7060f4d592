Spare groups at the AHB ports
=============================

The ECO trial on release 1.1 found only two spare groups within the ECO
stage's 40 um radius of the AHB read mux, at the south end of the channel
between the southern slices, and no spare flip-flop on ``fabric_clk``, the
clock of the AHB registers. The floorplan stage now places five more groups
next to the ``ahb_`` ports, at least 6 um apart from every other group, and
each of them holds two ``fabric_dff`` flops on ``fabric_clk`` besides the
usual 19 cells. The top then has 104 groups, so group numbers take three
digits there (``spare_g000`` to ``spare_g103``). The slice is unchanged.

Run ``spares-top-1`` took the top through ``make floorplan-top place-top
cts-top route-top finish-top`` on four threads, from the slice of release
1.1. The spare script is an input of the slice's floorplan and finish
stages, so make ran both again. They wrote a floorplan database and a final
DEF and netlist byte-identical to those of release 1.1, and the slice's
abstract was not rewritten. The top's stages took 3, 29, 58, 117 and 17 s.

From the floorplan log::

   spares: 17 x 15 grid of 24.89 x 23.63 um, 89 cells with free rows
   spares: group next to the ahb_* ports at (208.764, 1.350) um, 12.7 um from their centre
   spares: added 10 groups for the reach, 6 of them in pin channels, the furthest free place is 17.5 um from a group
   spares: 104 groups, 1986 cells, a group of 19 cells 3.888 um wide in two rows

Results
-------

The slack figures are those that the route stage and the finish stage print
(``reports/route.rpt`` and ``reports/final.rpt``, which agree), for
``core_clk`` unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ``spares-top-1``
   * - Spare groups, cells
     - 99, 1,881
     - 104, 1,986
   * - Spare flip-flops on ``core_clk``, ``fabric_clk``
     - 198, none
     - 208, 10
   * - Groups within 40 um of each ``ahb_hrdata`` last stage
     - 2 or 3
     - 7 or 8
   * - Setup at SS (ps)
     - +67.5
     - +77.2
   * - Hold at SS (ps)
     - +41.9
     - +26.8
   * - Setup at FF (ps)
     - +312.0
     - +293.6
   * - Hold at FF (ps)
     - +14.0
     - +8.8
   * - Hold at FF, ``fabric_clk`` (ps)
     - +14.7
     - +19.1
   * - Sinks of ``fabric_clk``'s tree
     - 146
     - 156
   * - Design area, utilization of the core
     - 124,843 um2, 83%
     - 124,881 um2, 83%
   * - Cells over the free area of the band (placement)
     - 30.1%
     - 30.1%
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0

The worst hold at FF is a scan input path of the band, from ``scan_in[81]``
to ``u_stream.packet_queue[7][3]``, as in release 1.1 (``scan_in[65]`` to
``u_stream.low_half[0]``, +14.0 ps). It moved with the placement and was not
traced further.

``make check-spares`` passed at both levels, the top's with ``--fabric-clock
fabric_clk``::

   PASS  fabric flops: 10 fabric_dff flops in groups 000, 001, 003, 004, 005; the floorplan has them in 000, 001, 003, 004, 005
   PASS  group connections: every input on the group's tie net, 208 flops clocked from core_clk, 10 from fabric_clk, outputs open; 0 faults
   PASS  register distance: 14885 registers, the furthest 17.0 um from a group centre (u_write.out_data[235]$_DFFE_PP_ to group 029, at most 20)
   PASS  spare share: 1986 spare cells in 104 groups, 2.83% of 70291 logic cells (at least 1%)

``make check-floorplan-top`` passed on the placement, with the fabric chain
at 140 flip-flops. ``make check-spares-selftest`` passed, and its new case
with ``spare_g01_fabric_dff1`` on ``core_clk`` fails ``group connections``
alone. The ECO stage's inventory, read from the final DEF with the top's
ECO settings, lists 1,882 free spares, of which 10 of kind ``fabric_dff`` in
groups 000, 001, 003, 004 and 005.

Not run
-------

- Sign-off was not run on this layout, nor flat timing, the scan and
  gate-level simulations or the equivalence proofs.
- The ECO stage was not run on the new layout, so no patch has yet taken a
  spare of the new groups.
- The pictures of the floorplan document were not redrawn.
