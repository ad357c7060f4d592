Tests
=====

Unit benches
------------

``make unit`` runs the unit benches in Verilator under ``build/unit/``: the
decoder on its own and the reference model's cases
(``tests/unit/decoder``), the slice with three and four copy units
(``tests/unit/slice``), and the top's stream input, write engine, AHB
registers, TAP and reset controller (``tests/unit/top``). Each prints a line
per case and fails on any case that fails and is not listed as a miss. A
listed case that passes also fails, so that the list is kept current.

``overrun_last``, a decoder case from ``gen_cases.py``, feeds chunks whose
literal or token stream is cut to its whole beats so that only its last code
ends past the stream's end, with nothing else wrong. The first has 201
literals in 900 bits, cut to 7 beats, so its last code runs 4 bits past the
end. Each must give ``OVERRUN``, not ``COUNT`` for bits left after the last
symbol. A chunk whose token needs two literals while the literal stream and
table are empty must give ``NOCODE``, since a pattern that matches no code
gives it also past the end, and the good chunks between them are checked
byte for byte.

``overrun_tail``, also from ``gen_cases.py``, feeds chunks whose literal or
token stream is cut so that its last two or three codes end past the
stream's end, between good chunks, and each must give ``OVERRUN``. Both
cases fail on a decoder whose count of bits left wraps past the stream's end.

.. list-table:: Listed misses
   :header-rows: 1

   * - Bench, case
     - Miss
   * - Decoder, ``model_full`` and ``case_peak_short0``
     - Chunks take more than the bench's 100 cycles of overhead over their
       symbol count: up to 254 cycles on chunks of 730 to 1,032 symbols, and
       up to 226 on chunks of about 120 symbols. The decoder waits for the
       next chunk's table. In ``model_full`` two consecutive tables need 560
       to 620 of the ring's 512 slots, so the fill waits for the running
       chunk to stop. Chunk 1 takes 1,136 cycles: 90 waiting for its table,
       15 for the swap, 951 symbols, 67 stalls of the symbol loop and 13 of
       pipeline. In ``case_peak_short0`` (chunks of the earlier peak case) the build of about 320 cycles outlasts a
       decode of about 140, and chunk 2 takes 340 cycles, 184 of them waiting
       for its table. The decoder's logic is not at fault. The sustained run
       of the top still reaches its target.
   * - Slice, ``sustained_crowded``
     - A copy ends up to 179 cycles (three copy units) or 210 cycles (four)
       after its tile is filled, against the bench's 150, when three tiles
       fill and copy at once. The copy units lose steps to bank conflicts
       with each other. Job 1 is 672 bytes behind when its fill ends and
       needs 113 more steps, of which 50 are first refused. The scheduler is
       not at fault.

Crossing cases of the AHB registers and the TAP
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb_ahb_regs`` and ``tb_jtag_tap`` also sweep resets and status changes
across the clock edges of their crossings, where a random run seldom lands.
Each sweep prints a line as it starts, and a failing case prints its offset
or its delays. You can run the two benches alone with
``BENCHES="tb_ahb_regs tb_jtag_tap" tests/unit/top/run.sh``, and against
another copy of the RTL with ``RTL_DIR``.

Power-up. ``tb_ahb_regs`` starts with the request and the held bits of both
channels forced to 1 for the first picosecond, as a power-up may leave them,
and applies the fabric reset inside the core reset. After the core leaves
reset it must take only the ``CTRL`` value written during the reset, and no
command.

Fabric reset in a ``CTRL`` write. ``tb_ahb_regs`` writes ``CTRL`` and lowers
``fabric_rst_n`` from 1.74 ns before to 7.76 ns after the edge that completes
the write, in steps of 250 ps. The reset is held for five core cycles and
released on a fabric edge. Two hundred core cycles later the core must hold
the old or the written value as a whole word, ``CTRL`` must read 0 and
``STATUS`` must show no pending flag. The sweep runs once with the value that
``CTRL`` already holds and once with a new value.

Fabric reset in a ``CMD`` write. The same sweep cuts ``SNAPSHOT``, ``CLEAR``
and both together. Each command must run at most once, ``cmd_snapshot`` and
``cmd_clear`` must change only on a core clock edge, because they are decoded
from the held bits without a register, and ``CHUNKS`` must read 0 or the
snapshot.

Cold reset in a ``SNAPSHOT``. For this sweep ``tb_ahb_regs`` drives the
register block's core side from the core's own reset controller and write
engine (``core_reset_ctrl``, ``write_engine``), whose counters it sets to
0x00010001, 0x0002FFFF and 0x00038000 plus the offset. It writes ``SNAPSHOT``
and lowers ``core_por_n`` from 0 to 20 ns after the write starts, in steps
of 50 ps, for three fabric cycles. The low half of each snapshot word reaches
the register block 0.1 ns after its core edge and the high half 1.1 ns after,
inside the bound of one core period on the crossing, and then the other way
round: 802 cuts in all. ``CHUNKS``, ``ERRORS`` and ``BYTES`` must each read
the counter before the reset or 0, ``CMD_BUSY`` must fall and ``CORE_RESET``
must be set. On the RTL before the snapshot registers lost their reset, 153
of the 2,406 reads gave a value that the core never held.

Warm reset in a ``SNAPSHOT``. With the same core side, ``tb_ahb_regs`` sets
the counters to 0x0001FFFF, 0x0002FFFF and 0x0003FFF8, writes ``SNAPSHOT``
and lowers ``core_rst_n`` from 0 to 24 ns after the write starts, in steps of
13 ps, for the shortest time that the integration notes allow: four core
cycles and 20 ps at the specified periods. The write engine accepts one
status record, of an error with 16 bytes, at the edge that first loads the
snapshot registers, so the counters become 0x00020000, 0x00030000 and
0x00040008 a cycle later and the warm reset keeps them. The ``CMD`` request
reaches the core's synchronizer 0.6 ns after its fabric edge and the
acknowledge the fabric's 1.1 ns after its core edge, and the snapshot halves
are 0.1 and 1.1 ns late and then the other way round: 3,694 cuts. A second
run of 3,694 cuts has the request and acknowledge undelayed, the fabric clock
at 5.0 ns and the reset held two fabric cycles and 20 ps. Each register must
read its counter before or after the record, ``CMD_BUSY`` must fall,
``CORE_RESET`` must be set, and every cut must load the snapshot registers.
The bench also counts the cuts in which the core loads them twice for one
request; on the mended RTL there are none. On the RTL before a core reset kept
the ``CMD`` acknowledge, the core took 589 and 570 requests again, and 135
and 102 of the 11,082 reads of each run gave a value that the core never held.

BIST pair in ``STATUS``. ``tb_ahb_regs`` changes done and fail as one core
edge would, with each bit reaching its synchronizer 0 to 1,100 ps later,
inside the bound of one core period on the crossing. The change starts 50 to
3,950 ps after a fabric edge in steps of 100 ps, which covers both phases of
the back-to-back reads. Every read must return the pair before or after the
change. A second sweep holds a failed result for one to three core cycles
before the next run clears it, with its own delay for each rise and fall. A
register that took the pair after two agreeing samples instead of three fails
this sweep. ``STATUS`` shows a change of the pair after the fifth fabric edge.

TRST in an ``MBIST_FAULT`` start. ``tb_jtag_tap`` loads ``MBIST_FAULT`` and
lowers ``jtag_trst_n`` from 0.5 ns before to 6 ns after the Update-IR edge
that raises the start request, in steps of 250 ps. A start that still
reaches the core must carry the fault select, which must not change while
``bist_start`` is high. ``MBIST_FAULT`` must then start one run as before.

BIST word in ``MBIST_STATUS``. ``tb_jtag_tap`` changes busy, fail and done
with delays as above and places Capture-DR from 1.15 ns before to 1.25 ns
after the change, and around each of the next three TCK edges, in steps of
200 ps. Every capture must return the word before or after the change, and
the last one the new word. A second sweep holds a failed result for 19 to
21 ns, about one TCK period, before the next run, and captures up to seven
periods after the change. The word reaches Capture-DR on the sixth TCK edge
after a change, and the bench checks that as well.

These cases were found by reasoning about the crossings and are not
simulated. A fabric reset within a few cycles of a core reset's release,
while a request from before that core reset is still open, withdraws the
request, and its late acknowledge can end a request raised by a write right
after the fabric reset, so that write may be lost. In that window the held
word may also change under the core if ``core_clk`` runs slower than about
half of ``fabric_clk``. The BIST word is read wrong only if it changes three
times within about 5 ns at the fabric side or 41 ns at the TAP, which only
a core reset squeezed between a run's end and a new start could do.

Reset bench
-----------

``make reset-bench`` builds ``reset_tb`` (``tests/ports``) in Verilator under
``build/ports/`` and runs it from four random starts (seeds 1 to 4). The
bench drives ``dce_top`` through its ports alone, at the clocks and port
timing of the sign-off bench, with the first five chunks of the
``sustained`` case. Its write slave is always ready and answers ``OKAY``, and
``sts_ready`` is held high. Each phase presents the next chunk once a reset
has acted and keeps it presented. Every status record must equal the
case's record for its tag, once per chunk and after the chunk's last beat.
The sign-off bench enables the engine right after power-up, and after each
of its core resets the same configuration is sent again, so it cannot show
whether a core reset clears the core's configuration. This bench can.

.. list-table:: Reset bench phases
   :header-rows: 1

   * - Phase
     - Resets
     - Must hold
   * - 1
     - The power-up order of the integration notes, from the random start
     - No beat is taken in the 2,000 core cycles after the last release, and
       ``CTRL`` reads 0. After ``ENABLE`` is written, the chunk is taken whole
       and its record arrives within 20,000 core cycles
   * - 2
     - The same order again, with ``ENABLE`` set and the engine idle
     - As in phase 1
   * - 3
     - ``core_rst_n`` low for 50 core cycles inside a fabric reset, which is
       released 200 core cycles after it
     - As in phase 1
   * - 4
     - ``core_rst_n`` low with ``ENABLE`` set, then ``CTRL`` written with
       ``ENABLE`` at 0 once ``CORE_IN_RESET`` reads 1
     - No beat is taken in the 2,000 core cycles after the release. After
       ``ENABLE`` is written, the chunk finishes as in phase 1
   * - 5
     - ``core_por_n`` alone, with ``ENABLE`` set
     - The chunk is taken and finishes without a ``CTRL`` write.
       ``CORE_RESET`` then reads 1 and ``CTRL`` still reads 1

The bench fails on a copy of the RTL in which a core reset leaves the core's
``ENABLE`` as it was (``RTL_DIR`` pointing to it). Phases 2, 3 and 4 fail at
every seed, each on a beat taken 5 or 6 core cycles after a reset's
release, and phase 1 fails at seeds 3 and 4, whose random start set
``ENABLE``. Phase 5 passes on that copy, as it must. Each other check of the
bench was seen to fail once on a bad input: a case file with a wrong tag, a missing or cut
case file, a watchdog set too short, an RTL copy that answers ``ERROR`` on
AHB or does not compile, and copies of the bench that send a chunk twice or
miss its last beat, or that expect the wrong register values or bounds. The
count of phase verdicts was not seen to fail, because every phase always
reaches its verdict.

The bench checks ``ENABLE`` alone. Whether a core reset clears ``AWCACHE``
and ``AWPROT`` cannot be seen at the ports, because no burst starts before
the core takes a ``CTRL`` value, and each value sent carries all three
fields. This follows from the design and was not simulated. The bench does
not check write addresses, write data or the AXI rules. The record that
follows the write response is its only sign that a chunk was written. It
does not place a reset inside the five cycles in which a reset takes effect,
and it runs two-state at one core period.

Flat timing and target checks
-----------------------------

``make flat-timing`` times the final top with its four slices flat, by
``scripts/flat_timing.tcl``: both final netlists, the top's SPEF and the
slice's SPEF under each ``u_sliceN``, the ASAP7 Liberty of the corner with
the macros' views, and the top's constraints of the mode with the clocks
propagated. It runs func and shift at SS and FF, one session each, and
writes ``build/flat/``: a log, the worst paths (``MODE_CORNER.rpt``), the
worst paths through each slice's pins (``MODE_CORNER_crossing.rpt``) and
``summary.txt``, the table of worst setup and hold slack, overall and per
slice. It fails on any negative slack. ``FLAT_PERIOD_SCALE`` scales every
clock period of a copy of the constraints; ``FLAT_MODES``,
``FLAT_CORNERS`` and ``FLAT_STA`` choose the runs and the timer.

``make check-targets`` runs ``scripts/check_targets.py`` on the final
layouts: the SLVT share of each level's final netlist (at most 28%), the
slice's utilization without fill (52%, 49 to 55%) and aspect (1.6:1 within
10%) from its final DEF, the channels between the slices (at most 10 um)
from the top's final DEF, and the static drop of each rail at 1.25 times
peak power against 3% of the supply, at the top and at each slice instance,
where the slice's and the top's drops add. The drops come from sign-off's
reports under ``build/signoff/dce_slice`` and ``dce_top`` where both have
one, and otherwise from the power grid's analysis in ``build/power``. Each
check prints its figure and limit; a miss, or a figure or file that is
missing, fails the target.

Both targets read the final files as they stand and build nothing. ``make
signoff`` runs them after the sign-off runs. Results are in
``runs/flat_timing.rst``.

Scan shift simulation
---------------------

``make scan-sim`` runs ``scripts/scan_sim.py`` on the final netlists, first
on the slice alone, then on the top with its four slices. It reads
``build/dce_slice/final.v`` and ``build/dce_top/final.v`` as they stand and
builds no layout; a missing netlist fails it.

The script first traces every chain in the netlist (``scripts/scan_chains.py``)
from its ``scan_in`` bit through repeaters, scan flops and, at the top, the
slice instances, to its ``scan_out`` bit. A chain that branches, loops or ends
on another bit, a scan flop on no chain, or a chain longer than 700 flops
fails. The trace gives each chain's length and whether its output is the input
inverted: the ASAP7 scan flop has only ``QN``, so each flop inverts, and a
chain of odd length comes out inverted. ``--chains FILE`` checks the netlist
against a given table instead, for example one traced from a netlist known to
be good.

The bench, ``tests/scan/scan_tb.sv``, is built in Verilator with the kit's
cell models from ``$FLOW_HOME/platforms/asap7/verilog/stdcell``, by path, and
the macro models in ``models/``. Each LVT and SLVT cell is modelled by the RVT
cell of the same function, in ``cells_vt.v`` under the build folder. It starts
from a random state and holds ``scan_en`` and ``test_mode`` high, with
``core_clk`` and ``fabric_clk`` both at the 100 MHz shift clock. Every chain
shifts at once: zeros to flush it, a single 1 as a marker, pseudo-random bits
different for each chain, then zeros. Each output is compared in every cycle
with its input as many cycles earlier as the chain is long, inverted where
the chain inverts, and the marker must come out after exactly that many
cycles. It prints one line for each chain.

At the top, the bench then lowers ``scan_en`` and ``test_mode``, applies the
cold reset (``core_por_n``, with the warm and AHB resets) at the functional
clock periods, checks that no handshake is active in it, writes ``ENABLE``
over AHB, sends the first chunk of ``tests/cases/limits.stream.hex`` whose
status is OK, and checks the write address, length and size, every strobed
byte of every write beat, ``wlast``, and the status record at the ports
against ``limits.expect.hex``. ``--case NAME`` takes another case. The slice
alone gets its synchronous reset after the shift instead, and its completion
and drain valids must then be low.

Logs are in ``build/scan/slice`` and ``build/scan/top``: ``chains.hex`` (the
table the bench checks), ``build.log``, ``build.cmd`` and ``run.log``. The
slice's build takes about 12 minutes on four threads (``THREADS``) and its
run seconds; the top's build had not finished after 31 minutes in its first
trial (see the run record). Any mismatch, a failed build or
a missing verdict gives a non-zero exit.

Four-state simulation
---------------------

``make xprop-sim`` runs ``scripts/xprop_sim.sh``, which runs the top RTL with
the real bench, ``tb/dce_tb.sv``, under the monitor ``tests/xprop/xprop_tb.sv``
in the four-state simulator, whose command line is ``XPROP_SIM`` in
``tools/sim.mk``. Every register and memory starts unknown; the bench applies
the resets as it always does. The monitor checks, in every cycle of its
clock, that none of these is unknown:

- core domain, from 16 ``core_clk`` cycles into the cold reset:
  ``s_axis_tready``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_bready``,
  ``sts_valid``, and the four slices' ``cpl_valid`` and ``drn_valid`` as the
  top sees them;
- fabric domain, from 4 ``fabric_clk`` cycles into its reset:
  ``ahb_hreadyout`` and ``ahb_hresp``;
- ``jtag_tdo``, at each rising ``jtag_tck`` once ``jtag_trst_n`` has been
  low.

It runs all ten bench runs (``XPROP_RUNS`` chooses others), one line each, and
fails on any unknown sample, a failed bench run, a domain whose reset never
came, or a run without a verdict. It also reports how many core samples were
unknown before the reset acted, which shows that the start was unknown.
``XPROP_RTL`` points it at another copy of the RTL. Logs, with the command of
each run beside them (``.cmd``), are in ``build/xprop``. The twelve runs take
under a minute.

``make signoff`` runs both after the sign-off runs. Results are in
``runs/scan_xprop.rst``.

Continuous integration
----------------------

CI runs ``bash .ci/run``, which checks that the tools are installed and runs
``make ci``. The steps run side by side in five chains, each chain in its
own order:

.. list-table:: CI chains
   :header-rows: 1

   * - Chain
     - Steps, in order
     - Cores
   * - Model and units
     - ``model-selftest``, ``unit-benches``, ``reset-bench``,
       ``spare-check-cases``, ``added-cells-cases``
     - 1, and 4 while a bench is built
   * - Slice bench
     - ``slice-bench``: sign-off's lock, design, bench, coverage and
       mutants checks on the slice
     - 4
   * - Top bench
     - ``top-bench``: the same checks on the top
     - 5
   * - Slice flow
     - ``slice-synth``, ``slice-place``, ``slice-equiv`` (the placed
       netlist against the RTL), ``slice-floorplan-check``, ``slice-early``
       (sign-off's early checks on the placed DEF)
     - 4, then 3 for the early run
   * - Top flow
     - ``top-synth``, ``top-early`` (sign-off's early checks on the
       synthesized netlist)
     - 4, then 2 for the early run

The cores are those of a budget of 14, which ``.ci/run`` sets to one less
than the machine's cores through ``CI_CORES``. Each sign-off run gets its
share of the budget as ``-j``, and the shares scale with ``CI_CORES``.
Synthesis, placement and the proof use four threads each, on top of the
budget, for the first few minutes. The top is synthesized with the slice as
a black box, so its chain waits for nothing of the slice's. The two benches,
whose 50 mutants each rerun the bench, and the slice's early run, which times
six scenes one core each, are the longest steps and get the largest
shares.

A local run of ``bash .ci/run`` with ``CI_CORES=14``, on the 15-core machine
while other jobs shared it, took 17 minutes (1,006 s), against 41 to 45
minutes with the steps one after another. The top bench set that time. The
slice bench took 870 s, the slice's chain 845 s (its early run 631 s) and the
top's chain 605 s.

Each step writes its output to ``build/ci/STEP.log`` and its verdict and time
to ``build/ci/STEP.result``. A line is printed as each step starts and ends,
then every log in the order of the table, then a table of verdicts and times
and the line ``N passed, M failed``. A step that fails does not stop the
other chains. Where synthesis or placement fails, the later steps of its
chain are not run and are counted as failed, and a step with no result also
counts as failed. ``make ci`` exits non-zero on any failure.

To see a failure counted, name steps in ``CI_FAIL`` (for example
``CI_FAIL="slice-place top-synth" make ci``), whose commands are then
replaced by ``false``.
