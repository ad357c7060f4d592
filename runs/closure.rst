Closure of both levels
======================

The first whole sign-off runs (``runs/full_signoff.rst``) left the top with
a ``[[retimed]]`` entry on the decoders, the cold reset listed as a crossing
that sign-off does not verify, a peak window that was not shown to be a
peak, and the slice's own bench three mutants short of the release bar.
Each class was closed at its cause, and both levels were built and judged
again.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What changed
     - Setup SS (ps)
     - Hold FF (ps)
     - Logic cells
   * - ``route-9``
     - slice
     - built again at commit 110ad34. The slice's netlist and settings are
       those of ``route-8``, and so is the layout
     - +39.6
     - +2.4
     - 43,634
   * - ``route-top-9``
     - top
     - decoder arrays flattened, reset bypasses kept as kit cells (commit
       110ad34)
     - +41.5
     - +11.6
     - 54,614
   * - ``route-top-10``
     - top
     - the dispatcher's count of released chunks widened (commit 1ab2735)
     - +39.1
     - +13.1
     - 52,857

Slack is the flow's own at the end of the finish stage. Every stage ran on
four threads, and no stage missed timing or left overflow.

Register names (rtl)
--------------------

The top's first whole run listed 432 registers whose next states differed
and 1,088 without a partner, all in the decoders' table builders::

  registers  fail  432 of 13799 registers' next states differ from the RTL:
             g_decoder[0].u_decoder.u_build.pick_select_q[0][10], ...
  note: 1088 registers of the RTL have no partner:
        g_decoder[0].u_decoder.u_build.pick_select_q[1][0], ...
        g_decoder[0].u_decoder.u_build.slot_q[1][133], ...

The RTL reader flattens the inner dimensions of ``logic [8:0] slot_q
[2][1:15]`` into one index (``slot_q[1][133]``), while synthesis keeps
three (``slot_q[0][10][0]``), and the two number ``pick_select_q [2]`` of
``[15:1]`` differently. No register was moved, so the ``[[retimed]]`` entry
that let the run through was not true. Both arrays became one-dimensional
vectors with the same logic (commit 110ad34), and the entry was removed.
Sign-off's rtl check then passed alone on ``route-top-9`` (7 of 7 items,
743 s, against 5,637 s and a failure before).

Cold reset crossing
-------------------

Synthesis had merged the test-mode bypass of each reset into the reset
controller's hold logic, so that ``core_por_n`` reached the core's flops
through AND2 gates and an OA222 with a consensus term. With ``test_mode`` at
0 their output no longer depends on the pin, but the structure still
reaches the flops, and the crossing stood as scheme ``other``, which
sign-off does not verify. The timing report of that run shows the path::

  Startpoint: core_por_n (input port)
  Endpoint: u_stream.packet_head[2]$_DFFE_PP_
     ^ _056642_/Y (OA222x2_ASAP7_75t_L)

A first wrapper with a plain ``?:`` was again mapped to an OA222 with the
consensus term. Each bypass is now an INVx1 and an AO22x1 instantiated in a
``reset_bypass`` instance that synthesis keeps, and ``core_por_n`` is listed
under the ``reset`` scheme into ``u_reset.u_por_sync.stage1``. Sign-off's
crossings check passed alone on ``route-top-9`` (10 of 10 items).

Peak window
-----------

The peak run's window was the 100 cycles before the first write address,
in which at most nine copy units copied at once and the decoders emitted
literals in a quarter of their cycles (seen by the new probe check on the
old case). The case now brings all twelve copy units to long matches as the
last decoder starts a literal chunk. ``make peak-check`` binds probes into
every copy unit and decoder and checks every cycle of the printed window:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Window
     - 1,049 to 1,167 ns, 100 cycles
     - 1,045 to 1,545 ns, 426 cycles
   * - Copy units copying a long match, every cycle
     - not checked (at most 9 of 12)
     - 12 of 12
   * - Decoders emitting literals, every cycle
     - not checked (26% of cycles)
     - 4 of 4
   * - Bank accesses, share of the arbiter's maximum
     - not measured
     - 55.7%
   * - Current model, slice (``power-1`` and ``power-2``)
     - 49.52 mW
     - 49.93 mW

The current model drew more in the bank rows (+1.9%) and less in the east
half (-3.4%), where sign-off's worst drop lies, so the grid stays as sized
(the power grid page, Peak run of the closure).

Mutants
-------

By the design's own bench the slice caught 24 of 30 mutants. Two of the
survivors were caught only by the slice port testbench: a bit of the fill
packer's count stuck where the end entry is appended
(``fill_pack.sv:183``), and lane 2's write flag stuck at 0 in the
crossbar's fill block (``bank_xbar.sv:76``). The ``fill_queues`` run holds
the write channel until slices 1 to 3 are busy with slow copies, then
starts four matches-only chunks on all four decoders for slice 0, whose
fill queues then run at two bytes a cycle on every lane. It failed on
copies of the RTL with each mutant applied by hand and passes on the RTL.

Dispatcher hang
---------------

A probe built for the mutant work hung the engine on legal traffic: twelve
groups of a 4 KB matches-only chunk and three short chunks. A decoder
released more than seven short chunks while the reclaim queue's head waited
on a long chunk, its three-bit count wrapped, and the queue never popped
again::

  %Error: dce_tb.sv:243: Assertion failed in dce_tb.fail: no progress for
  20000 cycles, 22 chunks without status ... 1494 beats taken

The case is the ``reclaim`` run, and the count is five bits wide (commit
1ab2735). The run passes on the new RTL and fails as above on the old.

Whole runs
----------

Both levels were judged on the files of commit 1ab2735, the slice first so
that the top's levels and power checks find its passing run.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - slice, whole
     - ``signoff run -j 5 signoff/dce_slice.toml --record``
     - SIGNOFF PASS, 27 checks passed (74 minutes)
   * - slice, release
     - ``signoff run -j 5 signoff/dce_slice.toml --release --out
       build/signoff/dce_slice.release``, started beside the whole run
     - SIGNOFF FAIL on record alone: ``bench_peak_end_ns: 1545, recorded as
       1167``. The whole run wrote the new figures to ``runs/signoff.csv``
       only when it ended, after this run had read the file. The other 27
       checks passed at the release bars
   * - slice, release again
     - the same, after the whole run had recorded
     - SIGNOFF PASS, 28 checks passed, record included (72 minutes)
   * - top, whole
     - ``signoff run -j 8 signoff/dce_top.toml --record``
     - SIGNOFF PASS, 29 checks passed, levels and goals included (96 minutes)
   * - top, release
     - ``signoff run -j 12 signoff/dce_top.toml --release --out
       build/signoff/dce_top.release``, after the whole run had recorded
     - SIGNOFF PASS, 30 checks passed, record included (72 minutes)

The slice's whole run reads, from its report::

  PASS  slack        36 of 36 items passed
  PASS  power        3 of 3 items passed      (53.91 mW over 1,045 to 1,545 ns)
  PASS  ir           2 of 2 items passed      (0.390%, 2.73 mV, VDD)
  PASS  mutants      2 of 2 items passed
        note: all: 86.7% by the design's own bench alone, which is what
              binds at a release
        note: control: 85.0% by the design's own bench alone
  SIGNOFF PASS dce_slice: 27 passed

.. list-table:: Slice, first whole run (``route-8``) and this one (``route-9``)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup, hold (ps)
     - +45.7, +3.1
     - +45.7, +3.1
   * - Power (mW)
     - 53.42 over 100 cycles
     - 53.91 over 426 cycles
   * - IR drop, VDD
     - 0.391%
     - 0.390%
   * - Mutants by the design's own bench
     - 24 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Coverage, lines and branches
     - 99.3%, 98.9%
     - 99.3%, 98.9%

The top's whole run reads::

  PASS  slack        42 of 42 items passed
  PASS  power        5 of 5 items passed
        note: each dce_slice counts with the 53.91 mW of its own run
  PASS  ir           2 of 2 items passed      (1.48%, 10.33 mV, VDD)
  PASS  mutants      2 of 2 items passed      (27 of 30, 19 of 20)
  PASS  levels       1 of 1 items passed
        dce_slice build/signoff/dce_slice/report.json says PASS
  PASS  goals        2 of 2 items passed      (die 151,674 um2, at most 155,600)
  SIGNOFF PASS dce_top: 29 passed

.. list-table:: Top, first whole run (``route-top-8``) and this one (``route-top-10``)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Verdict
     - FAIL (rtl, levels), size open
     - PASS
   * - Setup, hold (ps)
     - +80.7, +15.8
     - +74.9, +15.5
   * - Logic cells, size check
     - 53,172 against 51,000
     - 52,847 against 159,000
   * - Power (mW)
     - 46.2, slices charged with nothing
     - 261.6, each slice with its run's 53.91
   * - IR drop, VDD at peak power
     - 1.34%
     - 1.48%
   * - Mutants by the design's own bench
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.0%, 98.9%
     - 99.0%, 98.9%

The project's own checks on the same layouts all passed: ``make
flat-timing`` (setup +44.8 ps at SS, hold +7.7 ps at FF, both modes),
``make check-targets`` (IR at 1.25 times peak power at most 2.33% at a slice
instance and 1.84% at the top, channels 9.912 um, SLVT 0.4% and 0.1%),
``make scan-sim`` (16 slice chains, 89 top chains and a chunk after the
cold reset), ``make xprop-sim`` (twelve runs, no unknown control output)
and ``make peak-check``.

No violation was left after routing at either level, so no ECO stage was
needed. Sign-off's DRC sampled 55 of the slice's 273 windows and 310 of the
top's 1,548; the rest were not run.
