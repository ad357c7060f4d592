The slice's M6 share to the top
===============================

The requirements reserve a third of the M6 tracks over each slice for the
top's write and staging buses. Release 1.2 left the top 41.3 um of the
129.33 um die (stripes from 10.5 to 32.0 um and from 99.0 to 118.8 um), 32.1%
of the height, about 25 tracks short of a third. The north stripe's lower
edge had been raised from 97.3 to 99.0 um to get the offset SRAMs' read data
out of the stripe, and the floorplan check accepted any share from 30.3% to
36.3%.

Cause
-----

The offset queues stood side by side at the north-east corner, the west one
placed MY and the east one R0, so that both faced one pin channel between
them. Most of the offset queue's logic lies west of the pair, so the read
data of both SRAMs crossed the west SRAM. The SRAM's LEF obstructs M1 to M4,
and M5 runs upright, so those nets crossed it on M6, and only above and below
the north stripe. Every attempt that took M6 from that band left one read
data net in the stripe.

Runs
----

All four runs are slice layouts from synthesis to the abstract, of the
release 1.2 RTL (a8297e5) with the change named, each in its own build folder.
The routing figures are those of the route stage's log, and the timing of
``m6-3`` and ``m6-4`` is that of sign-off's ``timing`` and ``routing`` checks
run alone (``signoff run signoff/dce_slice.toml --only timing,routing``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stripes (um)
     - Share
     - Route stage
   * - ``m6-1``
     - north stripe raised at its upper edge
     - 10.5 to 32.0, 99.0 to 120.5
     - 33.2%
     - 1 short on M6, net ``_010531_`` (``rdata_out[29]`` of offset SRAM 0)
       in the stripe at (188.15, 99.58) after 3 passes
   * - ``m6-2``
     - south stripe lowered, north stripe as in release 1.2
     - 8.8 to 32.0, 99.0 to 118.8
     - 33.2%
     - 1 short on M6, ``rdata_out[30]`` of offset SRAM 0 in the stripe at
       (188.10, 99.71) after 3 passes
   * - ``m6-3``
     - offset queues stacked at the east edge, both R0, pins facing west;
       stripes centred over the bank rows
     - 10.5 to 32.0, 97.3 to 118.8
     - 33.2%
     - clean, no net in a stripe
   * - ``m6-4``
     - ``m6-3`` with stripes of 21.6 um, and hold repaired with the setup
       margin
     - 10.45 to 32.05, 97.25 to 118.85
     - 33.4%
     - clean, no net in a stripe

``m6-1`` and ``m6-2`` show that release 1.2's north stripe routed only
narrowly: ``m6-2`` left its north stripe where release 1.2 had it, and still
left a read data net in it. ``m6-3`` puts both queues' pins on their west
edge, where the logic is. The read data leaves on M4 and M5, and no net
needs M6 over an SRAM.

A share of 43.0 um is 33.2% of the die's height (129.33 um), and a third of
the core's height (128.79 um) but not of the die's. ``m6-4`` takes 43.2 um,
675 of the die's 2,021 M6 tracks, which is a third of either.

Timing
------

Sign-off's timing of ``m6-3`` failed setup at SS by 7.3 ps on 22 of the
slice's input paths (``sym_bytes[2]`` to ``sym_bytes_q[2]``, 115 ps in
all). Each had a chain of six or seven hold buffers. The input registers see
the clock 50 ps before the mean at SS and 30 ps after it at FF, so hold at
FF needs the chain, and setup at SS has no room left. Hold was repaired
with no setup margin, so the chains took setup to zero on the global routes,
and the detailed routes lost the last picoseconds. ``m6-4`` repairs hold
with the same 10 ps setup margin as the setup repair:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, func SS (ps)
     - Hold, func FF (ps)
     - Setup misses
   * - ``m6-3``
     - -7.3
     - +2.7
     - 22
   * - ``m6-4``
     - +30.0
     - +4.4
     - 0

The top was laid out once on ``m6-4``'s slice, with the release 1.2 top
settings. Its route stage ended with no router violation and no net in an
obstruction, and the flow's final report gave +71.5 ps setup and +4.9 ps
hold at ``core_clk``.

``m6-4`` passed sign-off's ``timing`` (36 of 36 items) and ``routing`` checks.
Its hold at FF is 1.9 ps less than release 1.2's (+6.3 ps), within the 5 ps
hold margin of the repair.

The floorplan check now holds the share to at least a third of the die's
height and at most 34.33%. Run on ``m6-3``'s floorplan it fails (``M6
stripes: 2 stripes of 43.00 um over 33.25% of the height``), and on
``m6-4``'s it passes (43.20 um, 33.40%).
