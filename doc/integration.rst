Integration notes
=================

These notes are for the chip team that places ``dce_top`` in the GPU die.

Clocks and resets
-----------------

You must supply three clocks with no phase relation: ``core_clk`` at up to
850 MHz, ``fabric_clk`` at up to 500 MHz and ``jtag_tck`` at up to 50 MHz.
Every crossing between them is inside the engine.

Drive ``core_por_n`` low for at least four ``core_clk`` cycles at power-up,
after scan shift, and whenever the stream source or the memory side of the
write port is reset. Use ``core_rst_n`` to reset the engine alone while its
neighbours keep running: the write port then finishes every burst that it has
started, with zero strobes, before the engine enters reset, so your write
path never sees a broken burst. The engine does not leave a warm reset before
its outstanding write responses have arrived.

Release ``fabric_rst_n`` synchronously to ``fabric_clk``, as for any AHB slave.
``jtag_trst_n`` may be asserted at any time, and resets the TAP
asynchronously. Release it with ``jtag_tms`` high: the TAP then stays in
Test-Logic-Reset on every TCK edge, so a release close to an edge cannot
leave its state register split between two states.

Ports
-----

The budgets outside the engine are 530 ps on ``s_axis_``, 640 ps on ``m_axi_``
and 470 ps on ``sts_``, each way, and 1.0 ns on ``ahb_``. They count from the
mean clock arrival at the engine's port registers. ``s_axis_`` pins are on the
west edge, ``m_axi_`` on the east edge, and all other pins near the centre of
the south edge.

The write port uses one AXI ID and expects responses in order. It issues at
most four outstanding bursts, each 4 KB aligned, so no burst crosses a 4 KB
boundary.

Software
--------

After a cold reset the engine is disabled. Write ``CTRL`` with ``ENABLE`` set,
and the cache and protection attributes of the writes, then send chunks. Read
the completions on the status port, and match them to chunks by tag, because
chunks complete out of order. To read the counters, write ``CMD.SNAPSHOT`` and
wait for ``STATUS.CMD_BUSY`` to fall.

Test
----

The scan chains are reached through ``scan_in`` and ``scan_out`` (89 chains),
with ``scan_en`` and ``test_mode`` high. Memory BIST is started through the
test access port and runs at speed on ``core_clk``. It waits for the engine to
drain, holds ``s_axis_tready`` low while it runs, and leaves the engine empty.
