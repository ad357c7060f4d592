Full sign-off of both levels
============================

Both levels were built again from an empty ``build/`` with ``make
synth-slice finish-slice`` and ``make synth-top finish-top``, then judged by
``signoff run`` on every check, one output folder a level
(``build/signoff/dce_slice``, ``build/signoff/dce_top``). The runs found
faults in the layout, the constraints, the bench and the RTL. Each was
mended and the affected level built and judged again. The layouts of
``route-8`` (slice) and ``route-top-8`` (top) are the current ones.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What changed
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Area (um2)
   * - ``route-7``
     - slice
     - built again from the inputs of ``route-6``
     - +15.5 / +141.5
     - +26.3 / +7.3
     - 14,226 (54%)
   * - ``route-top-4``
     - top
     - slice abstract open 0.1 um above the pins' top edge; hold
       repaired to 5 ps
     - +59.7 / +307.9
     - +16.3 / +9.9
     - 124,658 (83%)
   * - ``route-top-5``
     - top
     - hold repaired to 20 ps (trial in a scratch folder)
     - +53.8 / +308.6
     - +38.9 / +14.6
     - 124,855 (83%)
   * - ``route-top-6``
     - top
     - RTL with duplicated and constant state removed (53,145 logic cells)
     - +79.0 / +301.0
     - +26.5 / +13.2
     - 124,445 (83%)
   * - ``route-8``
     - slice
     - north M6 stripe from 98.0 um
     - +39.6 / +151.2
     - +17.7 / +2.4
     - 14,226 (54%)
   * - ``route-top-7``
     - top
     - abstract of ``route-8``
     - +67.0 / +314.2
     - +38.5 / +12.4
     - 124,304 (83%)
   * - ``route-top-8``
     - top
     - BIST busy and fail, and the idle flag, registered before their
       synchronizers (53,182 logic cells)
     - +68.6 / +310.6
     - +41.2 / +15.1
     - 124,334 (83%)

Slack is the flow's own at the end of the finish stage, with the top timed
on the slice's views. The slice's hold at FF of ``route-8`` is on its input
ports, against their budget of zero hold from the port.

Flat timing and the top's hold margin
-------------------------------------

On ``route-top-4`` flat timing (``make flat-timing``) missed hold by 1.0 ps
at SS in both modes::

    scan_in[75] (in) -> rebuffer1077/Y -> g_decoder[2].u_decoder.u_literals.window_q[37]$_DFF_P_/SI
    slack (VIOLATED)   -1.0

The top's flow had repaired hold to 5 ps and read +16.3 ps at SS. Flat
timing takes the port budgets from a reference register chosen among all
registers of the flat design, the slices' included, so a port path of the
top alone starts at another clock arrival than in the top's own session.
With the top's hold repaired to 20 ps (``route-top-5``), flat timing passed
in both modes at both corners, for 7,360 hold buffers against 4,734. The
margin stands in ``flow/dce_top/eco.tcl``.

.. list-table:: Flat timing of the final layouts, worst slack in ps
   :header-rows: 1

   * - Layouts
     - func SS setup
     - func SS hold
     - func FF hold
     - shift SS hold
   * - ``route-7``, ``route-top-4``
     - +40.2
     - -1.0
     - +7.9
     - -1.0
   * - ``route-7``, ``route-top-5``
     - +40.2
     - +23.4
     - +8.9
     - +23.4
   * - ``route-8``, ``route-top-8``
     - +44.8
     - +17.7
     - +7.7
     - +17.7

Slice
-----

The first full run, on ``route-7``, was stopped after its gate-level
simulation, before the mutants, once three faults were known::

    FAIL  structure    5 of 6 items passed, 92 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  routing      5 of 6 items passed, 2525 s
            fail rules/Short/M6: 3 in .../routing/violations.txt: _010514_ and obstruction: at 188.076 97.306 um,
              _010516_ and obstruction: at 188.148 97.488 um, _010517_ and obstruction: at 188.172 97.680 um
    FAIL  gatesim
            fail final/test=sustained: fails from seed1: %Error: huff_decoder.sv:445: Assertion failed in
              dce_tb.dut.g_decoder[0].u_decoder: huff_decoder: read data without a grant

Every other check that had run passed: lock, size, design, lvs, grid, rtl,
placement, electrical, parasitics, slack, corners, equiv, crossings, macros,
exceptions, constrained, clocks, sdc, bench, coverage, power, drc and ir.

- ``test_mode`` is a slice port of the plan that nothing in the slice reads,
  since its resets are synchronous and the top's reset controller applies
  test mode. It is listed under ``[[allow]]``.
- The three nets are read data of the west offset SRAM, whose pins face the
  channel of the offset pair while most of the offset queue's logic lies
  west of it. They cross the SRAM on M6, and their pins at 97.3 to 97.7 um
  sat at the edge of the north M6 stripe. The router left them in the
  stripe (its own check counted them as "an obstruction takes the tracks").
  ``route-6`` had routed them clear of it from the same inputs. From
  ``route-8`` the stripe starts at 98.0 um and the routing stage left no net
  in an obstruction.
- The gate-level runs start every register at random. From seed 1 the
  decoder's assertion fired at time 0, before any reset, in every run on
  both netlists, while the runs from two other seeds and from all ones
  passed. The bench now turns assertions off until it releases the resets.
  The final slice netlist of ``route-7`` then passed ``sustained`` and
  ``bist`` from seed 1 in a build of sign-off's gate-level bench.

Top
---

A run of only the structure and crossing checks on ``route-top-7``
(``--only crossings,structure``) found the outputs that the interface fixes
and the inputs that it leaves unused, and every clock domain crossing
without an entry::

    FAIL  structure    4 of 6 items passed, 66 s
            fail constant_output: 50 constant outputs not listed under [[allow]] ...: ahb_hreadyout, ahb_hresp,
              m_axi_awaddr[0], m_axi_awaddr[10], m_axi_awaddr[11] and 45 more
            fail unread_input: 25 unread inputs not listed under [[allow]] ...: ahb_htrans[0], ahb_hwdata[11] ...
    FAIL  crossings    1 of 2 items passed, 146 s
            fail unlisted/func: 4204 crossings with no [[crossing]] entry: core_por_n (asynchronous) to
              u_write.wq_tail[1] (core_clk), core_rst_n (asynchronous) to u_reset.u_warm_sync.stage1 (core_clk),
              g_decoder[3].u_decoder.done_valid (core_clk) to u_regs.u_idle_sync.stage1 (fabric_clk) and 53 more

- The 50 outputs are ``ahb_hreadyout``, ``ahb_hresp``, ``m_axi_awaddr[11:0]``,
  ``m_axi_awsize``, ``m_axi_awburst`` and the status record's zero bits
  (``sts_data[31:20]`` and ``sts_data[63:45]``). The 25 inputs are
  ``ahb_htrans[0]``, the write data bits that no register holds and
  ``m_axi_bresp[0]``. Each group is listed under ``[[allow]]`` with the
  interface's reason.
- Four synchronizers had logic in front of them: the engine's idle flag (an
  AND of flops in every unit), the BIST busy flag (decoded from the BIST
  state), and the BIST fail flag (done and the fail bits of the top and the
  slices) into the fabric and TCK domains. These are glitch hazards, so the
  RTL was mended: each flag now comes from one core flop. The fail flag is
  set in the same cycle as done, from the same values as before.
- The handshakes, the held words behind them, the warm reset and the status
  flags are listed, and sign-off verifies them. ``core_por_n`` is listed as
  ``other``, which sign-off prints as not verified. Besides its
  synchronizer, it reaches 4,000 core flops through the test-mode bypass,
  which synthesis merged with the reset controller's hold flags into AND2
  and OA222 gates (``(!test_mode | por) & (test_mode | hold) & (por | hold)``).
  With ``test_mode`` at 0 the gate gives ``hold`` whatever ``core_por_n``
  is, but the structure remains. ``jtag_trst_n`` is listed as ``other`` too:
  it resets the TAP asynchronously, and the integration notes now require
  its release with TMS high.

The first full run on ``route-top-8`` was stopped at its LVS::

    FAIL  lvs          1 of 3 items passed, 917 s
            fail gds/cells: 6 cells differ between the GDS and the database: u_slice1 (dce_slice) is not at its
              place in the GDS, ... only the GDS has a dce_slice at 217.560 1.080 um, ...

The GDS merge had given KLayout the slice abstract's path relative to the
project, while KLayout takes LEF paths relative to the DEF's folder. It
skipped the file with a warning alone, made the slice an empty cell, and
placed the three mirrored or rotated slices as if they had no size. The
GDS of ``route-top-3`` had the same fault. The merge now makes every LEF
path absolute and fails when a cell lies outside the die, which it does on
the old path handling. Before the stop, lock, structure, design, crossings,
placement, equiv, grid, bench and coverage had passed.

Scan shift
----------

``make scan-sim`` ran on the final netlists of ``route-8`` and
``route-top-8``. The slice ran in Verilator (built in 293 s, run in 66 s),
the top in the four-state simulator named by ``tools/sim.mk``, two-state
from a random start in ``dce_top`` (compiled and run in 770 s)::

    scan-sim: dce_top: 89 chains, 14806 of 14806 own scan flops on chains 64 to 88
    shift: 89 of 89 chains pass
    status: record 00000001000060c9 as expected
    scan-sim: PASS: top: 89 chains shifted, chunk written after cold reset

The slices' 64 chains hold 624 or 625 flip-flops, the top's fabric chain
140 and its 24 core chains 611 or 612.

Slice, final run
----------------

The whole sign-off ran on ``route-8`` with ``--record``, which wrote the
slice's row of ``runs/signoff.csv``. It took 74 minutes on four threads::

    signoff run signoff/dce_slice.toml -j 4 --record --out build/signoff/dce_slice
    ...
    PASS  drc          3 of 3 items passed, 3997 s
    PASS  gatesim      20 of 20 items passed, 4013 s
    PASS  mutants      2 of 2 items passed, 4412 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS dce_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Slice figures of the final run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of modes and corners
     - +45.7 ps (func, SS, ``sym_data[0]`` into its port register)
   * - Hold slack, worst
     - +3.1 ps (FF, ``off_items[1]`` into its port register)
   * - Clock latency and skew at SS
     - 275.0 ps, 25.6 ps; port registers within 9.9 ps of the mean
   * - Power at peak (``test=peak``, 1,049 to 1,167 ns, TT)
     - 53.4 mW, of which 40.1 mW are the SRAMs' figures
   * - IR drop at peak power
     - VDD 0.39% (2.73 mV), VSS 0.34% (2.37 mV), against 0.5%
   * - Utilization
     - 53.6% of the core of 206.1 x 128.8 um
   * - Coverage
     - 99.3% of lines, 98.9% of branches
   * - Mutants
     - 26 of 30 (2 more proved equivalent), 17 of 20 in control logic

The hold slack of 3.1 ps is on an input port, against the slice's own budget
of zero hold outside it. Flat timing, with the top's real drivers, reads
+7.7 ps at FF over the whole design. DRC ran the deck on 55 of the die's 273
windows, as sign-off samples them, and did not judge 63,616 markers in 11
rules that the kit's stock blocks also break. The mutant score counts the
slice's port testbench; the top bench alone catches 24 of 30.

Top, final run
--------------

The whole sign-off ran on ``route-top-8`` with ``--record``::

    signoff run signoff/dce_top.toml -j 4 --record --out build/signoff/dce_top

By its 94th minute every check that had ended passed, except ``rtl``: lock,
structure, design, crossings, placement, bench, coverage, equiv, grid, lvs,
electrical, parasitics, slack, corners, power, macros, exceptions, clocks,
constrained, sdc, ir, gatesim (all ten runs on the synthesized and the final
netlist from three random starts and from all ones, BIST through the TAP
included) and routing::

    FAIL  rtl          5 of 6 items passed, 5637 s
            fail registers: 432 of 13799 registers' next states differ from the RTL:
              g_decoder[0].u_decoder.u_build.pick_select_q[0][10], ... and 427 more
            note: 1088 registers of the RTL have no partner: g_decoder[0].u_decoder.u_build.pick_select_q[1][0],
              g_decoder[0].u_decoder.u_build.slot_q[1][133], ... and 1083 more

Of the 2,654 points that the check did not prove, all but seven lie in the
decoders, and those seven are registers of the dispatcher that the proof
left undecided (``u_dispatch.code``, ``u_dispatch.offset_start``). The table builder's
two-dimensional slot and pick arrays leave synthesis under other names than
the check gives them (``slot_q[1][133]`` in the RTL, ``slot_q[0][10][0]`` in
the netlist), so the registers found no partners, and the registers that
read them could not be matched. The project's equivalence check proved the
final top netlist equal to the RTL in 44 s, with registers paired freely and
``scan_en`` at 0 (``make equiv-top EQUIV_TOP_NETLIST=build/dce_top/final.v``).
The decoders' registers are now listed under ``[[retimed]]``, and the check
alone, run again, passed::

    signoff run signoff/dce_top.toml -j 4 --only rtl --out build/signoff/dce_top.rtl
    PASS  rtl          7 of 7 items passed, 1058 s
            note: not a full proof: 24 of 47163 compare points rest on 20000 random cycles
              (g_decoder[0].u_decoder.done_err[3], ... and 21 more)

The run ended after 164 minutes, most of them in the DRC deck, which ran
on 310 of the top's 1,548 windows with the slices' layouts in them::

    PASS  mutants      2 of 2 items passed, 7305 s
    PASS  drc          3 of 3 items passed, 9824 s
            note: the deck ran on 310 of the die's 1548 windows; --seed draws others
            note: 448132 markers lie in 17 rules that stock blocks break too, and are not judged
    OPEN  size         1 of 2 items passed, 64 s
            fail cells: 53172 cells (at most 51000), buffers and ties aside; 34000 planned [open: ...]
    FAIL  levels       0 of 1 items passed, 0 s
            fail dce_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL dce_top (not signed off): 26 passed; failed: rtl, levels; open: size; ...

The top's run had started while the slice's final run was still going, with
the slice's report folder emptied, so it found no passing run of the slice.
Run alone after the slice's run had passed on the same GDS, the check
passed::

    signoff run signoff/dce_top.toml -j 4 --only levels --out build/signoff/dce_top.levels
    PASS  levels       1 of 1 items passed, 49 s

The run wrote the top's row of ``runs/signoff.csv``. Its mutants caught 28
of 30 and 19 of 20 in control logic. Both checks that failed in it have
passed in runs of their own since, and the size check stays open as listed,
so a whole run of the top on the same files would end OPEN. That whole run
has not been made.

.. list-table:: Top figures of the final run, read from its reports
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst
     - +80.7 ps (func, SS); shift +1,764 ps
   * - Hold slack, worst
     - +15.8 ps (FF, both modes)
   * - IR drop at peak power, bumps as sources
     - VDD 1.34% (9.38 mV), VSS 0.76% (5.32 mV), against 1.9%
   * - Power at peak (the run's ``power_mw`` figure)
     - 46.2 mW

``make check-targets``, run after both levels' reports were written,
passed every target. It adds the top's worst drop at every slice to the
slice's own, at 1.25 times peak power::

    PASS  IR top VDD: 11.73 mV (1.68%), 9.38 mV at peak (limit 3% of 0.7 V, 21.0 mV, at 1.25 times peak power)
    PASS  IR u_slice0 VDD: 15.14 mV (2.16%): slice 2.73 mV and top 9.38 mV at peak (limit ...)
    PASS  SLVT share dce_slice: 0.4% of 49735 cells (RVT 44867, LVT 4670, SLVT 198) (limit at most 28%)
    PASS  SLVT share dce_top: 0.1% of 66917 cells (RVT 58885, LVT 7943, SLVT 89) (limit at most 28%)
    PASS  slice utilization: 53.6% of a 206.1 x 128.8 um core, fill left out, unknown masters: none (limit target 52%, 49 to 55%)
    PASS  slice aspect: 1.60:1 (limit target 1.6:1, 1.44 to 1.76)
    PASS  channel u_slice0-u_slice1: 9.912 um (limit more than 0, at most 10 um)

The script takes sign-off's single worst drop of each level for both rails,
so the VSS figures repeat the VDD ones and are an upper bound.
