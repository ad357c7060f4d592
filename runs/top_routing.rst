Top routing
===========

Runs ``route-top-1`` and ``route-top-2``, after ``cts-top-1``, with the slice
of ``route-5`` as the hardened block, and ``route-top-3``, after
``cts-top-2``, with the slice of ``route-6``. The top routes signals on M2 to M7;
M8 and M9 carry the grid alone.

Pins of the slice under its own obstruction
-------------------------------------------

``route-top-1`` ended with 338 markers after the detailed route, and 445
after a second pass that routed the marked nets first (a pass that the
stage now takes back when it adds markers). All lay at the slices' port
edges (y = 130.3 and 226.3 um), and 70 shorts stopped the extraction::

    Violations left: 101 Short on M6, 52 Metal Spacing on M4, 46 Short on M5, ...
    violation type: Short
        srcs: net:_015449_ inst:u_slice0
        bbox = (111.0240, 226.2600) - (111.0480, 226.3470) on Layer M5

Each short on M5 covered one slice pin (24 x 84 nm). The slice's abstract,
written with the default growth of its shapes, merged the pins' own wires
and those beside them into one M5 obstruction over the whole row of 520
pins, from the port edge up::

    LAYER M5 ;
     RECT  105.264 0 134.568 0.085 ;

Every wire that the top ran onto a pin touched that obstruction, and the
router turned to vias from M6, whose landings then lay in the top's M6
blockage over the slice. The abstract stage now opens the obstructions on
the pin layer over the row of pins, below the pins' top edge (``opened 18
obstructions on M5 over the pins from 105.264 to 204.264 um, below 0.084
um``). In the routed slice that strip holds no metal but the pins' own: the
eight nets with M5 below 0.3 um that reach no port all lie west of x =
104.85 um, outside the row.

``route-top-2``, on the new abstract, routed clean by the router's own
check::

    route: 0 router violations and 0 nets in obstructions
    route: 0 router violations, 0 wiring faults, 0 nets in obstructions

Sign-off's checker still found eight wires of ``route-top-3`` ending against
the obstruction's new edge at the pins' top (16 end-of-line keep-out
markers, ``top_signoff.rst``).

Timing after extraction
-----------------------

All setup misses are in the group ``path delay``, between the slices' scan
ports and the top's ``scan_in[48]`` and ``scan_out[48]``::

    Startpoint: u_slice3 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: scan_out[48] (output port clocked by fabric_clk)
    Path Group: path delay

The RTL moved the fabric chain to bit 64 when each slice took 16 chains
(``scan_chains {{fabric_clk 64 1} {core_clk 65 24}}`` in the settings), but
``constraints/dce_top.common.sdc`` still gives bit 48 the fabric clock's
budget. Bit 48 is now a slice 3 chain on ``core_clk``, so its paths are
timed as crossings with the bound of one core period. The constraints need
the fabric chain's bit changed to 64; every other group meets.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-top-1``
     - ``route-top-2``
     - ``route-top-3``
   * - Router markers after routing
     - 445 (338 before the second pass)
     - 0
     - 0
   * - Extraction
     - stopped (70 shorts)
     - done
     - done
   * - Global route overflow, most used layer
     - 0, M4 at 23.1%
     - 0, M4 at 23.1%
     - 0, M4 at 23.4%
   * - Wire length, detailed (um)
     - not read
     - 693,533
     - 690,813
   * - Setup core_clk, SS / FF (ps)
     - not timed
     - +108.1 / +313.4
     - +119.0 / +305.4
   * - Setup ``path delay`` (scan ports), SS / FF (ps)
     - not timed
     - -322.3 / -106.3, TNS -392.6
     - -381.6 / -155.7, TNS -418.4
   * - Hold core_clk, SS / FF (ps)
     - not timed
     - +28.2 / +8.5
     - +23.6 / +8.4
   * - Clock at the band's registers, SS: mean, spread (ps)
     - not read
     - 484.2, 38.6
     - 456.4, 27.0
   * - Hold buffers, tree and routing stages
     - 1,697 and 2,393
     - 1,697 and 2,393
     - 1,074 and 2,357
   * - Placed area, utilization
     - 124,563 um2, 83%
     - 124,563 um2, 83%
     - 124,548 um2, 83%
   * - Routing stage run time
     - about 200 s
     - 185 s
     - 130 s

Not read: why the routing stage's repair on the global routes adds about
2,350 hold buffers after the tree stage's own hold repair at both corners.

Not checked: drc and lvs were not run on the top; the GDS merge wrote
``final.gds`` (430 cells in ``route-top-3``) with no error, the SRAMs
empty as allowed.
