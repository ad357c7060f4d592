Scan shift and four-state simulation
====================================

``make scan-sim`` and ``make xprop-sim`` were run on the final netlists and
the RTL as they stood in ``build/`` and ``rtl/``: the slice's ``final.v``
written by its finish stage at 09:43, and the top's written at 08:30
(``route-top-3``). Neither target builds a layout.

Chain trace
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Scan flops on chains
     - Lengths
     - Inverted chains
   * - ``dce_slice``
     - 16
     - 9,989 of 9,989
     - 624 (11 chains), 625 (5)
     - 5, those of odd length
   * - ``dce_top``, own
     - 25 (bits 64 to 88)
     - 15,262 of 15,262
     - 140 (fabric, bit 64), 630 (22), 631 (2)
     - 2
   * - ``dce_top``, through the slices
     - 64 (bits 0 to 63)
     - each slice's chain, through the top's port buffers
     - 624 and 625
     - 20

Every chain runs from its ``scan_in`` bit to the ``scan_out`` bit of the same
number, with no inverter besides the flops, and none is longer than 700.

Slice
-----

The bench was built in Verilator 5.046 with the kit's cell models (115 LVT and
SLVT cells modelled by their RVT twins) in 687 s on four threads, and ran in
10 s from a random start. All 16 chains shifted 1,955 cycles at 10 ns with no
wrong bit, and each marker came out after exactly the chain's length. After
the synchronous reset, ``cpl_valid``, ``cpl_free_valid`` and ``drn_valid``
were low and all four offset queues ready. Verdict: pass. The build then
compiled with ``-O1``; the script now compiles with ``-O0``, which builds
faster and runs about seven times slower (72 s for the same shift).

Top
---

The top's bench did not build in Verilator: its front end ran for 31 minutes
on the top netlist and the slice's without writing its C++, where the slice
alone took about 4, and was stopped. The same bench, chain table and netlists
were then run once by hand in the four-state simulator, two-state from a
random start in ``dce_top`` (the command is beside its log,
``build/scan/top_4state/``), in about 18 minutes on three threads:

- all 89 chains shifted 1,973 cycles at 10 ns with no wrong bit, each marker
  out after exactly the chain's length: the 64 slice chains (624 and 625),
  the fabric chain (140) and the 24 core chains (630 and 631);
- after the cold reset no handshake was active; ``ENABLE`` was written, and
  the first chunk of ``limits`` (tag 24777, 20 beats, 1 byte) was accepted,
  written as one beat to ``01b7e07b8000`` with the expected byte, strobe and
  ``wlast``, and reported with the record ``00000001000060c9``, as expected.

Verdict: pass. ``make scan-sim`` itself still builds the top in Verilator, so
it does not yet give this verdict within a sitting.

Netlist with two flops swapped
------------------------------

A copy of the slice netlist, ``build/scan/bad/dce_slice_swapped.v``, has the
scan inputs of two neighbouring flops of chain 10 exchanged
(``g_copy[0].u_copy_unit.ring[126]`` and ``ring[127]``): the first now reads
its own output, and the chain runs past it. Run against the chain table of the
good netlist (``--chains build/scan/slice/chains.hex``), the script failed, as
it must:

- the trace: 9,988 of 9,989 scan flops on chains, and chain 10 traced as 623
  flops, inverted, where 624, not inverted, was expected;
- the simulation: chain 10 had 989 of 1,331 bits wrong from cycle 624 on; the
  other 15 chains passed. The bench compares with the expected polarity, so
  it read the marker of the now inverted chain at once ("after 0 cycles").

The script ended with ``FAIL: slice`` and exit 1.

Four-state simulation
---------------------

All ten bench runs of ``tb/dce_tb.sv`` ran on the top RTL from an all-X start
under the monitor, at the 1.176 ns core clock, in 47 s together on three
cores.

.. list-table::
   :header-rows: 1

   * - Run
     - Samples checked
     - Unknown
   * - sustained
     - 41,283
     - 0
   * - peak
     - 19,491
     - 0
   * - limits
     - 29,278
     - 0
   * - errors
     - 14,077
     - 0
   * - matches600
     - 22,020
     - 0
   * - backpressure
     - 29,690
     - 0
   * - core_reset
     - 55,264
     - 0
   * - fabric_reset
     - 29,479
     - 0
   * - bist
     - 55,907
     - 0
   * - regs
     - 27,092
     - 0

Every bench run passed as well. In nine runs three core samples were unknown
before the cold reset had acted, which the monitor does not count; in
``regs``, which shifts scan first, none were.

A copy of the RTL under ``build/xprop/bad/rtl`` with the reset of
``m_axi_awvalid`` taken out of ``write_engine.sv`` failed the ``regs`` run:
``m_axi_awvalid`` was unknown from 18.5 ns on, 116 unknown samples, exit 1.
The ``limits`` run passed on the same copy: there the bench's
``m_axi_awready`` cleared the register during the reset, before the monitor
started, so a lost reset shows only in runs whose inputs leave it unknown.

Gaps
----

- ``make scan-sim`` builds the top in Verilator, which did not finish; the
  top's pass above comes from the same bench run by hand in the four-state
  simulator. The script should take that simulator for the top, through a
  command line in ``tools/sim.mk``.
- The netlists run with no delays, so the shift checks connection, order,
  polarity and the opened clock gates, not hold on the shift paths.
- The slice alone is not given a chunk after the shift; it is reset and its
  valids checked.
- A swap of two flops that keeps each chain whole cannot be seen by a shift.
- The four-state run checks the top's ports and the slices' valids as the top
  sees them; ``jtag_tdo`` is checked at every rising ``jtag_tck`` after the
  TAP reset, since it is always driven.
