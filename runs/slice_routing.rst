Slice routing
=============

Runs ``route-1`` to ``route-4`` routed the slice of ``place-3`` (three copy
units, 12 chains, 188.8 x 118.0 um) after ``cts-2``. Run ``route-5`` routed
the slice of ``place-6``: the netlist synthesized again from the RTL with the
faster copy units and 16 scan chains, in the 206.1 x 128.8 um core. All ran
``make route-slice``: global route, repair of setup and hold on the global
routes, antenna check, detailed route on four threads, fill, checks, and
timing on wires extracted with the platform's rules at both corners.

Wires past the register file pins
---------------------------------

``route-1`` ended the detailed route with 289 markers, all on M4 at the pin
edges of the two offset queues (x = 170.8 and 180.7 um)::

    Violations left: 159 Metal Spacing on M4, 43 Lef58SpacingEndOfLine on M4,
      42 Lef58EolKeepOut on M4, 27 Short on M4, 18 Corner Spacing on M4.
    violation type: Short
        srcs: net:_07618_ net:VSS
        bbox = (180.6780, 84.6720) - (180.6970, 84.6960) on Layer M4

The 27 shorts stopped the extraction (``RCX-0577 27 faults of the layout``).
The fakeregfile's LEF obstructs M4 only from 0.1 um inside its pin edge,
while its M4 supply pins start at 0.048 um. The router ran the wires into
the pins past their 24 nm squares, onto the supply pins. The fakeram's LEF
obstructs M4 from the edge, and the banks' 139 pins each had no marker.

``route-2`` covered the gap with a plain routing obstruction from the pins'
inner edge to 0.1 um. The router could then reach the pins on M4 only
against the obstruction, went down from M5 instead, and the markers rose to
4,066 after five passes (2,241 M5 shorts between the pins' vertical wires).
The run was stopped.

``route-3`` covered the gap, pins included, with an obstruction that belongs
to the register file instance (``create_obstruction -inst``), as the
fakeram's own LEF does. Eight markers were left: two M4 spacings between
the back-to-back middle banks of each row, whose obstructions stand 0.02 um
apart (floorplan), and six M6 wires of queue 0's pins inside the north M6
reservation stripe, where the pins of both queues leave the 9.72 um channel.

``route-4`` then routed the nets that the router's check still marked
again, ahead of all others, while their count fell: six M6 shorts became
three, and a third pass kept three.

New netlist and floorplan
-------------------------

In ``route-5`` (new netlist, 16 chains, larger core, stripes re-centred on
the bank rows) the queues' pins route clean. The two bank spacing markers
stay::

    violation type: Metal Spacing
        srcs: inst:g_bank\[1\].u_bank.u_macro inst:g_bank\[2\].u_bank.u_macro
        bbox = (51.6580, 0.2880) - (51.6780, 42.2880) on Layer M4

Sign-off's routing check did not count them in its first run.

Global routing kept the full capacity of every layer. The most used layer
was M3 at 27.6% of its tracks, with no overflow left, and 2.5% of the die
above 100% in the tightest gcells.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-1``
     - ``route-3``
     - ``route-4``
     - ``route-5``
   * - Router markers after routing
     - 289
     - 8
     - 5
     - 2
   * - of them in the slice's own wiring
     - 287
     - 6
     - 3
     - 0
   * - Extraction
     - stopped (27 shorts)
     - done
     - done
     - done
   * - Wire length (um)
     - 317,740
     - 317,608
     - not read
     - 451,728
   * - Setup SS / FF after extraction (ps)
     - not timed
     - +25.9 / +149.1
     - not read
     - +14.7 / +146.2
   * - Hold SS / FF after extraction (ps)
     - not timed
     - +19.0 / +7.8
     - not read
     - +25.0 / +7.5
   * - TNS setup and hold (ps)
     - not timed
     - 0 / 0
     - not read
     - 0 / 0
   * - Placed area, utilization
     - 11,917 um2, 53%
     - 11,917 um2, 53%
     - not read
     - 14,287 um2, 54%
   * - Routing stage run time
     - about 60 s
     - 50 s
     - not read
     - 90 s

``route-4`` was tried on the database of ``route-3`` only; its three markers
were not taken further, since ``route-5`` no longer has them.

Open: the two bank spacing markers need the middle banks of each row to
abut or stand at least the M4 spacing apart (``flow/dce_slice/floorplan.tcl``,
which snaps each bank up to the 0.054 um site grid).
