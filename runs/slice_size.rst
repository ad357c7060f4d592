Slice size
==========

Runs ``place-1`` and ``place-2``.

The first flow run placed the slice in the planned core of 172.8 x 108.0 um at
66% utilization, against the 52% that the specification asks for. That
netlist had four copy units and 35,426 logic cells. The report of that run
read::

    Design area 12229 um^2 66% utilization.

The plan had counted 3,600 um2 of standard cells after repair, from the
estimate of 24,000 cells. The netlist gave 5,736 um2 after the scan swap and
5,961 um2 once placed.

The slice now has three copy units (31,262 logic cells, 7,041 flip-flops).
Its core was sized again from that netlist, as ``doc/floorplan.rst`` derives:
5,103 um2 of cells after the scan swap, 4% growth in placement (3.9% in
``place-1``), 95 um2 of taps and 6,180 um2 of macros, at 52%. That gave a core
of 188.784 x 117.99 um (1.6:1). The M6 stripes were moved with the height, a
sixth of it each, centred on the bank rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-1``
     - ``place-2``
     - ``place-3``
   * - Core (um)
     - 172.8 x 108.0
     - 188.8 x 118.0
     - 188.8 x 118.0
   * - Cells after the scan swap (um2)
     - 5,736
     - 5,103
     - 5,103
   * - Cells placed (um2)
     - 5,961
     - 5,280
     - 5,263
   * - Utilization
     - 66%
     - 52.0%
     - 51.9%
   * - Cells over the free area
     - 59%
     - 40%
     - 40%
   * - WNS at SS (ps)
     - +56.6
     - +43.8
     - +36.4
   * - Share of the die above 100% in global routing
     - 5.5%
     - 1.3%
     - 1.2%

Between ``place-2`` and ``place-3`` only the length above which repair
buffers a net moved, from 100 to 180 um, because repair warned that
repeaters on shorter wires add delay at SS. It then buffered 23 nets instead
of 258. The slack moved by 7 ps, within what a new placement gives, and both
runs meet timing with room.

Not checked: the growth after placement (clock tree, hold buffers and timing
repair) is the notes' 8 to 24%, not a run of this slice. The routed slice has
not been built.
