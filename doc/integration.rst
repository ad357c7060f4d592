Integration notes
=================

``dce_top`` is placed in the GPU die as one hard block of 425.25 x 356.67 um
in ASAP7. It holds four instances of the hardened slice ``dce_slice``, 2x2
around a horizontal band of shared logic, and 46 SRAM macros. It has one
supply (``VDD`` and ``VSS``, 0.7 V at the typical corner) and three clocks
with no phase relation. These notes are for the chip team that places it.
Every port and register is listed in :doc:`interface`.

Figures measured on the layouts come from the sign-off runs of release 1.0
(run record *Release 1.0*), made by ``make signoff`` from a clean checkout.
Its layouts are those of ``route-9`` (slice) and ``route-top-10`` (top).
The pin layers and the clock delay are read from ``route-top-10``. Figures
will change when the layouts are built again, so each names the run it
comes from.

Pins
----

Every signal pin lies on the die's boundary. The stream input is on the west
edge and the write port on the east edge, both within the band between the
slices. All other pins are on the south edge, within 60 um of its centre.
The floorplan fixes the edge, the span and the layers of each group below.
The exact place of each pin is chosen by the pin placer in every layout run
and is read from the top's final DEF.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - In
     - Out
     - Edge, span (um)
     - Layers
   * - ``s_axis_``
     - ``tvalid``, ``tdata[127:0]``, ``tlast``, ``tready``
     - 130
     - 1
     - west, y 132.41 to 224.26
     - M4 (83), M6 (48)
   * - ``m_axi_``
     - write address, data and response channels
     - 5
     - 360
     - east, y 132.41 to 224.26
     - M4 (208), M6 (157)
   * - ``sts_``
     - ``valid``, ``ready``, ``data[63:0]``
     - 1
     - 65
     - south, x 152.63 to 272.63
     - M7
   * - ``ahb_``
     - AHB-Lite slave
     - 48
     - 34
     - south, as above
     - M7
   * - ``jtag_``
     - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - 4
     - 1
     - south, as above
     - M7
   * - ``scan_``
     - ``scan_in[88:0]``, ``scan_en``, ``scan_out[88:0]``
     - 90
     - 89
     - south, as above
     - M7
   * - test mode
     - ``test_mode``
     - 1
     -
     - south, as above
     - M7
   * - clocks
     - ``core_clk``, ``fabric_clk``
     - 2
     -
     - south, as above
     - M7
   * - resets
     - ``core_por_n``, ``core_rst_n``, ``fabric_rst_n``
     - 3
     -
     - south, as above
     - M7
   * - supply
     - ``VDD``, ``VSS``
     -
     -
     - whole die
     - M9

That makes 834 signal pins, 284 inputs and 550 outputs. The split between M4
and M6 on the west and east edges is that of ``route-top-10``, and the pin
placer may change it. The supply pins are the vertical M9 straps of the
engine's grid over the full height of the die (42 of ``VDD`` and 43 of
``VSS``).

Layers above M7
---------------

The engine's signals route on M2 to M7, and none of its wires or pins lies
above M7. M8 (horizontal) and M9 (vertical) carry only the engine's supply
mesh, over the whole die: straps of 1.6 um, one ``VDD`` and one ``VSS`` in
each 10 um pitch, 1.0 um apart. The M9 straps are the power pins that your
bumps land on. Nothing of the engine lies above M9, so V9 and the pad layer
are yours.

Keep M8 and M9 over the block for supply. The 5.8 um between the strap pairs
are empty, but chip signals crossing the block there have not been analysed
for their coupling into the engine or for the straps they would displace.

Power, bumps and drop
---------------------

Bumps
~~~~~

The grid expects bumps on a 50 um pitch centred on the die, ``VDD`` and
``VSS`` in a checkerboard. On this die that is 9 columns from x = 12.625 um
and 7 rows from y = 28.335 um, with ``VDD`` where the column and row numbers,
counted from 0, add to an even number: 32 ``VDD`` and 31 ``VSS`` bumps. Each
is modelled as a 25 um pad on M9. Sign-off feeds the grid at the six points
under each pad where the rail's M8 and M9 straps cross, taking every bump as
an ideal source. The drop figures below hold for this bump map only. Any drop
ahead of the bumps, in the package and in your layers above M9, is outside
them.

Power at peak
~~~~~~~~~~~~~

Peak power is sign-off's power over the window of the peak run
(``test=peak``, 1,045 to 1,545 ns, 426 core cycles in which every copy
unit copies a long match and every decoder emits literals), at the typical
corner. Sign-off adds each SRAM's figure from the specification, in full, to
the power that the macros' Liberty views give, so the SRAMs' share is not
scaled to their access rate.

.. list-table::
   :header-rows: 1

   * - Level
     - Power at peak (mW)
     - Of which macros, SRAM figures and Liberty power (mW)
     - Current at 0.7 V (mA)
     - Run
   * - ``dce_slice``, each of four
     - 53.91
     - 41.12
     - 77.0
     - release 1.0, sign-off of the slice
   * - ``dce_top``, its own logic and six macros
     - 46.00
     - 30.29
     - 65.7
     - release 1.0, sign-off of the top, less its four slices
   * - Engine
     - 261.64
     - 194.78
     - 373.8
     - release 1.0, sign-off of the top, every slice at the slice's figure

The top's SRAM figures are the specification's 7.0 mW for each staging SRAM
and 1.5 mW for each decoder table. The grid is sized for 1.25 times peak
power, 327.0 mW or 467 mA for the engine. At peak, the 32 ``VDD`` bumps
carry 11.7 mA each on average. Every power and current figure here rests on
the SRAM figures and is an estimate.

Drop budget
~~~~~~~~~~~

The specification allows 3% of the supply per rail at 1.25 times peak power,
for the drop in a slice and in the top added together. It is split 0.625%
to the slice and 2.375% to the top. Sign-off computes the drop at peak power
itself, so its limits are 0.5% and 1.9%, 2.4% together.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget at 1.25 x peak
     - Limit at peak
     - Drop at peak, ``VDD`` and ``VSS``
     - Run
   * - Slice
     - 0.625%, 4.38 mV
     - 0.5%, 3.50 mV
     - 0.39% (2.73 mV), 0.34% (2.39 mV)
     - release 1.0, sign-off of the slice
   * - Top
     - 2.375%, 16.63 mV
     - 1.9%, 13.30 mV
     - 1.48% (10.33 mV), 0.85% (5.92 mV)
     - release 1.0, sign-off of the top

A cell in a slice sees both drops. ``make check-targets``, run on the drops
of those two sign-off runs, adds the top's worst drop to the slice's and
scales them to 1.25 times peak power. In release 1.0 that gives 16.32 mV
(2.33%) at every slice and 12.91 mV (1.84%) for the top alone, against
21.0 mV (3%). It applies
the worse rail's drop to both rails, so for ``VSS`` these are upper bounds.

Clocks
------

You must supply three clocks with no phase relation. Every crossing between
them is inside the engine. Each clock is defined at its own pin, and none is
divided or generated inside.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Functional period
     - Shift period
     - Uncertainty, setup and hold (ps)
     - Domain
   * - ``core_clk``
     - your core clock
     - 1,176 ps (850 MHz)
     - 10 ns
     - 35, 8
     - the slices, the band, memory BIST
   * - ``fabric_clk``
     - the clock of the AHB fabric that drives ``ahb_``
     - 2.0 ns (500 MHz)
     - 10 ns
     - 60, 8
     - AHB slave and registers
   * - ``jtag_tck``
     - TCK of your JTAG chain
     - 20 ns (50 MHz)
     - not used
     - 60, 8
     - TAP

The clocks may run slower than these periods. The uncertainty is what the
constraints keep for the jitter of your sources.
In scan shift, ``core_clk`` and ``fabric_clk`` both carry the 100 MHz shift
clock.

``core_clk`` runs from its pin up the channel between the two southern slices
to a hub at the centre of the band, which feeds the band's tree and, through
an H, the four slices. The port budgets count from the mean clock arrival at
the engine's port registers, so your clock tree must be balanced to those
registers, with the engine's delay from the pin counted in. That delay is in
the top's timing views. In ``route-top-10`` the 922 port registers see
``core_clk`` 466.9 ps after the pin at SS and 272.5 ps at FF on average, by
the clock report of the finish stage.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
     - Use
   * - ``core_por_n``
     - ``core_clk``
     - any time, at least four ``core_clk`` cycles and two ``fabric_clk``
       cycles
     - any time, synchronized inside
     - cold reset of the core
   * - ``core_rst_n``
     - ``core_clk``
     - any time, at least four ``core_clk`` cycles and two ``fabric_clk``
       cycles
     - any time, synchronized inside
     - warm reset of the core alone
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - any time
     - synchronously to ``fabric_clk``
     - AHB reset (HRESETn)
   * - ``jtag_trst_n``
     - ``jtag_tck``
     - any time, asynchronous
     - with ``jtag_tms`` high
     - TAP reset

Both core resets are synchronized by two flip-flops, assertion and release
alike, and the core logic resets synchronously, so the clocks must run while
a reset is applied. A core reset takes effect within five ``core_clk`` cycles
after its pin falls.

Power-up
~~~~~~~~

Apply the resets in this order, which is the order the testbenches use:

#. With the supply up and all three clocks running, drive ``core_por_n``,
   ``core_rst_n``, ``fabric_rst_n`` and ``jtag_trst_n`` low, and
   ``jtag_tms`` high.
#. After at least four ``core_clk`` cycles and eight ``fabric_clk`` cycles
   with ``core_por_n`` and ``fabric_rst_n`` both low (the testbenches wait 24
   core cycles), release ``core_por_n`` and ``core_rst_n``. The fabric side
   clears a request left by power-up only while it sees the core in reset.
#. Release ``fabric_rst_n`` on a ``fabric_clk`` edge. The core and fabric
   resets may also be released in the other order, because configuration
   written over AHB waits for the core to leave reset.
#. Release ``jtag_trst_n`` with ``jtag_tms`` still high.

After power-up the engine is disabled, and ``s_axis_tready``,
``m_axi_awvalid``, ``m_axi_wvalid`` and ``sts_valid`` are low.

Cold and warm reset
~~~~~~~~~~~~~~~~~~~

Drive ``core_por_n`` low at power-up, after scan shift, and whenever the
stream source or the memory side of the write port is reset. It clears the
whole core domain at once, the write port's AXI state included.

Use ``core_rst_n`` to reset the engine alone while its neighbours keep
running. The write port then finishes every burst that it has started, with
zero strobes, before the engine enters reset, so your write path never sees
a broken burst. A burst counts as started once its ``m_axi_awvalid`` or its
first ``m_axi_wvalid`` has been asserted. The engine does not leave a warm
reset before its outstanding write responses have arrived, so a memory side
that stops answering holds it in reset. Reset that side together with the
engine by ``core_por_n`` instead. Chunks cut by a warm reset give no status
record, except one that ``sts_valid`` already presents, which is held until
it is accepted.

Fabric and TAP resets
~~~~~~~~~~~~~~~~~~~~~

Release ``fabric_rst_n`` synchronously to ``fabric_clk``, as for any AHB
slave. A fabric reset alone returns the registers to their reset values
while the core keeps its configuration and counters. A core reset clears the
configuration, and the register block sends it again. If ``fabric_rst_n`` is
also low while ``STATUS.CORE_IN_RESET`` would read 1, nothing is sent, and
the engine stays disabled until you write ``CTRL.ENABLE``, as after power-up.

``jtag_trst_n`` may be asserted at any time, and resets the TAP
asynchronously. Release it with ``jtag_tms`` high: the TAP then stays in
Test-Logic-Reset on every TCK edge, so a release close to an edge cannot
leave its state register split between two states. The release has no
removal check in the constraints, and relies on this rule.

Port timing
-----------

Budgets
~~~~~~~

A budget is the time that your side may take outside the engine, the same
each way. For an input it counts from the clock edge at the engine's port
registers to the data at the pin. For an output it counts from the pin to
your capturing register, its setup included. The engine keeps the rest of
the period. Every minimum delay is zero, so your side must hold each input
until that clock edge, and an output does not change at its pin before it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, functional
     - Budget, shift
   * - ``s_axis_``
     - ``core_clk``
     - 530 ps
     - 530 ps
   * - ``m_axi_``
     - ``core_clk``
     - 640 ps
     - 640 ps
   * - ``sts_``
     - ``core_clk``
     - 470 ps
     - 470 ps
   * - ``ahb_``, ``fabric_rst_n``
     - ``fabric_clk``
     - 1.0 ns
     - 1.0 ns
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - ``jtag_tck``
     - 8 ns (40% of the period)
     - 8 ns
   * - ``scan_in``, ``scan_out``, bit 64
     - ``fabric_clk``
     - 1.0 ns
     - 3.0 ns
   * - ``scan_in``, ``scan_out``, all other bits
     - ``core_clk``
     - 470 ps
     - 3.0 ns
   * - ``core_por_n``, ``core_rst_n``
     - none
     - at most 1,176 ps from the pin to the first flip-flops, no hold check
     - at most 10 ns
   * - ``jtag_trst_n``
     - none
     - at most 8 ns from the pin, no removal check
     - at most 8 ns
   * - ``scan_en``, ``test_mode``
     - none
     - constant 0, not timed
     - constant 1, not timed

``jtag_tdo`` changes on the falling edge of ``jtag_tck``. In functional use
the scan ports carry nothing, but the last flip-flop of each chain still
drives its ``scan_out`` bit, so those pins toggle.

With these budgets, sign-off of the top in release 1.0 read a worst setup
slack of +74.9 ps (functional, SS) and a worst hold slack of +15.5 ps (FF).
Timed flat with its four slices, the engine reads +44.8 ps of setup at SS
and +7.7 ps of hold at FF in both modes (``make flat-timing`` of the same
run).

Drivers and loads
~~~~~~~~~~~~~~~~~

The constraints drive every input, the clock pins included, from a
``BUFx4_ASAP7_75t_R`` and load every output with 4 fF. Inside, every port
but the clocks meets only a buffer or an inverter, and the flow adds a
``BUFx4f_ASAP7_75t_R`` where a port had none. If your drivers are weaker or
your loads larger, the engine's side of each budget must be timed again
with them.

Write port rules
~~~~~~~~~~~~~~~~

The write port uses one AXI ID and expects responses in order. It issues at
most four outstanding bursts, each 4 KB aligned, so no burst crosses a 4 KB
boundary. Write data never leads its address by more than the four-burst
window, and ``m_axi_bready`` is high except in a cold reset.

Software
--------

After power-up the engine is disabled. Write ``CTRL`` with ``ENABLE`` set,
and the cache and protection attributes of the writes, then send chunks. Read
the completions on the status port, and match them to chunks by tag, because
chunks complete out of order. To read the counters, write ``CMD.SNAPSHOT`` and
wait for ``STATUS.CMD_BUSY`` to fall.

Scan
----

The engine has two test modes besides functional use. Hold ``scan_en`` and
``test_mode`` constant within each mode and change them only between modes,
because neither is timed.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Notes
   * - functional
     - 0
     - 0
     - functional periods
     -
   * - memory BIST
     - 0
     - 0
     - ``core_clk`` at speed, ``jtag_tck`` to start and read it
     - a functional mode, started through the TAP
   * - scan shift
     - 1
     - 1
     - ``core_clk`` and ``fabric_clk`` at 10 ns
     - ``test_mode`` bypasses the core reset synchronizers, and ``scan_en``
       opens every clock gate

Every flip-flop is on a chain except the TAP's, the first stages of the
synchronizers and both stages of the reset synchronizers. No chain crosses a
clock domain. The 89 chains of the top's ports are:

.. list-table::
   :header-rows: 1

   * - Bits
     - Domain
     - Chains
     - Flip-flops a chain
   * - 0 to 63
     - ``core_clk``, in the slices (slice ``s`` on ``16*s`` to ``16*s+15``)
     - 64
     - 624 or 625
   * - 64
     - ``fabric_clk``, in the top
     - 1
     - 140
   * - 65 to 88
     - ``core_clk``, in the top
     - 24
     - 611 or 612

``make scan-sim`` of release 1.0 shifted every chain of the final netlists
of both levels, each marker coming out after exactly the chain's
length, and at the top then wrote a chunk after the cold reset. A full load
takes 625 shift cycles, 6.25 us at 100 MHz. The ASAP7 scan flip-flop has
only an inverting output, so a chain of odd length comes out inverted. The
chain table that the scan simulation writes (``chains.hex``) gives the
length and polarity of every chain.

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run ``core_clk`` and
``fabric_clk`` at the shift clock. Afterwards, set both to 0 and apply a cold
reset (``core_por_n``, with ``core_rst_n`` and ``fabric_rst_n``) at the
functional clock periods, because shifted state stays in the functional
flip-flops. No capture mode is defined.

Memory BIST
-----------

Memory BIST runs March C- over all 46 macros at speed on ``core_clk``. It is
started and read through the TAP, which follows IEEE 1149.1 with a 4-bit
instruction register. The instruction register captures 0001.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - ``IDCODE``
     - 32 bits, ``0x1DCE0001``. Selected after reset
   * - 1000
     - ``MBIST_START``
     - 1-bit bypass. Update-IR starts memory BIST
   * - 1001
     - ``MBIST_STATUS``
     - 3 bits captured in Capture-DR: done (bit 0, shifted out first), fail
       (bit 1), busy (bit 2)
   * - 1010
     - ``MBIST_FAULT``
     - 1-bit bypass. Update-IR starts memory BIST with one expected word of
       staging SRAM 0 inverted, so the run must fail
   * - 1111 and all others
     - ``BYPASS``
     - 1 bit

To run it:

#. Keep ``scan_en`` and ``test_mode`` at 0 and the core out of reset.
#. Load ``MBIST_START``. ``s_axis_tready`` falls within five ``core_clk``
   cycles after the rising ``jtag_tck`` edge that leaves Update-IR, or at the
   end of the packet in progress. Every chunk in the engine finishes, and
   ``s_axis_tready`` stays low until BIST ends.
#. Load ``MBIST_STATUS`` and read it until done is 1. Fail is valid with
   done.

Done and fail hold until the next start or core reset, and are also readable as
``STATUS.BIST_DONE`` and ``STATUS.BIST_FAIL`` over AHB. After BIST the
staging buffer and the tiles are empty, and traffic resumes. A start that
reaches the core during a core reset is dropped, and you must load
``MBIST_START`` again after the reset. Load ``MBIST_FAULT`` once to check
that the comparators can fail. It must end with done and fail both 1.

The run time follows from the RTL. March C- has six elements (write 0 up,
read 0 and write 1 up, read 1 and write 0 up, the same two down, read 0 up),
ten operations for each address, and the controllers issue one operation a
cycle. The top's controller and the four slices' controllers run at once,
and each sweeps 256 addresses, which covers its 256-word SRAMs and, at the
low addresses of the same sweep, its register files of 64 words (top) or 128
words (slice). A march therefore takes 2,560 ``core_clk`` cycles. Counting
the wait for the stream to close, the slice's start and input registers, the
slice's last compares and the top's result register, done rises 2,568 or
2,569 cycles after the start reaches the top's controller, when the engine
is already idle. That is 3.02 us at 850 MHz, or about 151 ``jtag_tck``
cycles at 50 MHz. With a few cycles for the synchronizers each way, a first
read of ``MBIST_STATUS`` 160 ``jtag_tck`` cycles after Update-IR finds the
run done.
Draining the engine adds the time its chunks in flight need. In sign-off's
gate-level runs of the final top netlist of ``route-top-8`` (``test=bist``),
busy read 1 over 2.8 us of polls, which agrees. The gate-level runs of
release 1.0 passed the same BIST run on both levels' final netlists, from
three random starts and all ones; their poll counts were not read.

The IDCODE's manufacturer field (bits 11:1) is zero, to be set at chip
integration.

Timing models and hand-off views
--------------------------------

The files that you receive for both levels, and the corners and modes of
their timing models, are described in :doc:`handoff`. The budgets, drivers
and loads above are those that the constraints in the hand-off carry.

When you time the top from its Liberty view, apply the cell-delay derates
of the constraints to the view's instance, 0.95 early and 1.05 late. The
view's setup and hold checks already hold the derates, but its
clock-to-output arcs carry none. Without the derates its late
clock-to-output delays are 5% short and its early ones 5% long, which is
optimistic for both setup and hold at your level. A delay derate leaves the
checks unchanged, so every arc is then derated once (:doc:`handoff`,
Derates).

Open items
----------

- Release 1.0 is signed off: both levels end their whole and release
  sign-off runs in SIGNOFF PASS, and nothing is pending. The items below
  are what those runs leave out or estimate.
- DRC ran, as sign-off samples it, on 55 of the slice's 273 windows and 310 of
  the top's 1,548.
- The top's RTL-to-netlist check rests 20 of its 47,156 compare points (the
  decoders' table builders' ``left_q``) on 20,000 random cycles, not a proof.
- The slice's hold slack is +3.1 ps at FF on an input port (release 1.0),
  against its own budget of zero hold outside it. Flat timing with the top's
  drivers reads +7.7 ps.
- The macros have typical timing views only and carry a 10% derate, so every
  timing figure that depends on them is an estimate, as is their power.
- The design's own bench catches 26 of 30 and 18 of 20 of the slice's
  mutants and 27 of 30 and 19 of 20 of the top's (release 1.0). A mutant's
  equivalence proof has a time budget, so the slice's control score read
  17 of 20 in the closure run.
- The decoder unit bench lists two cases whose per-chunk overhead exceeds
  the bench's 100 cycles, and the slice unit bench one case whose copies end
  late when every tile is busy (:doc:`test`, Unit benches).
- No capture mode is defined or timed. Only shift and memory BIST are
  available for manufacturing test.
- Chip signals routed over the block on M8 or M9 have not been analysed.
- The clock delay from the ``core_clk`` pin to the port registers is given
  above for ``route-top-10`` as averages; per register, read it from the
  timing views.
- The IDCODE's manufacturer field is zero.
