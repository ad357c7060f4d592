# Maar-DCE

Maar-DCE is the chunk decompression engine of a data-center GPU's storage
path. It rebuilds independent chunks of up to 4 KB, coded with canonical
Huffman tables and LZ-style matches, from a 128-bit AXI4-Stream, and writes
each chunk to memory as one AXI4 burst on a 256-bit port, with a 64-bit status
record per chunk. Four shared decoders feed four identical hardened slices of
copy units and tile banks. The engine is built in ASAP7 for 850 MHz at the slow
corner, with 46 SRAM macros.

![Routed top level: four slices around the band](doc/images/dce_top_routed.png)

The picture is the routed top level of run `route-top-8`, with the slices
drawn as their abstracts, made by `make pictures readme-picture`.

## State

The design is **not signed off**. RTL freeze is declared (the specification's
last section). Both levels are routed, with GDS, and sign-off has run every
check on both. The slice's whole run ends in SIGNOFF PASS. The top's whole
run ended with its size check open, as listed in `signoff/pending`, and two
failures that each passed in a run of its own afterwards: rtl, once the
decoders' registers were listed as moved (the project's equivalence check
proves the final top netlist equal to the RTL), and levels, which had found
no passing slice run because the slice's final run was still going. A
whole top run on the same files has not been made since. The figures come
from the layouts of `route-8` (slice) and `route-top-8` (top), built from
the files of commit `add8169`, which later commits leave unchanged, and from
the runs named in the table. `runs/full_signoff.rst` gives the sign-off runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, routed and extracted | 1,176 ps with 5% OCV | sign-off: slice setup +45.7 ps, hold +3.1 ps; top setup +80.7 ps, hold +15.8 ps | sign-off of `route-8`, `route-top-8` |
| Flat timing, top with four slices | no negative slack | setup +44.8 ps at SS, hold +7.7 ps at FF, both modes | `make flat-timing` |
| Sustained throughput | at least 10 bytes per cycle | 10.56 bytes per cycle (`output_bytes_per_kcycle` 10,558) | bench `test=sustained` |
| Slice utilization and aspect | about 52% at 1.6:1 | 53.6% of a 206.1 x 128.8 um core, 1.60:1 | `make check-targets` |
| Channels between slices | at most 10 um | 9.912 um | `make check-targets` |
| SLVT share | at most 28% per level | slice 0.4%, top 0.1% of the final cells | `make check-targets` |
| Scan chains | at most 700 flip-flops | 64 slice chains of 624 or 625, 24 top core chains of 611 or 612, the fabric chain of 140 | `make scan-sim` |
| Static IR drop at 1.25 x peak power | 3% per rail, slice and top added | 2.16% at every slice (slice 2.73 mV and top 9.38 mV at peak), top alone 1.68% | `make check-targets` on sign-off's drops |
| Cells | slice 24,000 planned (size check 72,000), top 17,000 planned (size check 51,000) | slice 43,634, top 53,182 logic cells | synthesis (`cells.rpt`) |
| Mutants caught | 26 of 30, 14 of 20 in control | slice 26 and 17 (24 of 30 by the top bench alone), top 28 and 19 | sign-off mutants |
| Scan shift on the final netlist | every chain | all 16 slice chains; all 89 top chains, then a chunk after the cold reset | `make scan-sim` |
| No unknown control output after reset | none | none in ten runs from an all-unknown start | `make xprop-sim` |
| BIST through the TAP on the final netlist | pass | passes on the slice's and the top's final netlists, from three random starts and all ones | sign-off gate-level simulation |

## Use

The project needs the installed tools of its machine: the sign-off command
`signoff`, Verilator, Yosys, OpenROAD and KLayout, the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`, and the four tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: everything CI runs (`make ci`), side by side, in about 17 minutes |
| `make sim` | Every bench run on the RTL, with Verilator |
| `make unit` | The unit benches of the decoder, the slice and the top's units |
| `make model-test` | The reference model's self-test |
| `make cases` | Regenerate the bench's cases from the reference model |
| `make synth` | Synthesize both levels |
| `make place` | Floorplan and place both levels |
| `make check-floorplan` | Hold the placed design to the floorplan and scan targets |
| `make finish-slice finish-top` | Clock trees, routing, GDS, the slice's abstract and views |
| `make handoff` | GDS, netlist, SPEF, SDC of both modes, LEF and SS, TT and FF Liberty of both levels, with a manifest, in `build/handoff` ([doc/handoff.rst](doc/handoff.rst)) |
| `make handoff-timing` | Port paths of the top's timing views against the routed top at SS and FF |
| `make signoff` | Every level from the RTL to GDS, the whole sign-off of each, then the own scripts |
| `make scan-sim xprop-sim flat-timing check-targets` | The project's own scan, four-state, flat-timing and target checks ([doc/test.rst](doc/test.rst)) |
| `make signoff-bench` | Sign-off's bench check on both levels |
| `make pictures readme-picture` | Pictures of the placed and routed layouts |

## Documents

- [Specification](doc/spec.rst), [interface](doc/interface.rst) and
  [unit interfaces](doc/units.rst)
- [Floorplan](doc/floorplan.rst), [power grid](doc/power_grid.rst) and
  [integration notes](doc/integration.rst)
- [Hand-off](doc/handoff.rst): the files of both levels and their timing views
- [Design review](doc/design_review.rst)
- [Bench runs](tb/README.rst), [tests](doc/test.rst) and
  [bench cases](tests/cases/README.rst)
- [Run records](runs/runs.rst)

## Open items

- The top holds 53,182 logic cells (53,172 by sign-off's count) against the size check's 51,000, after
  duplicated and constant state was removed. The four decoders take about
  34,000 of them (`dce_top:size` in `signoff/pending`).
- The peak run's window is the burst of cycles in which 12 or 13 tiles are
  in flight, but whether every copy unit copies throughout it cannot be seen
  at the ports (`peak_window`).
- The slice reaches 26 of 30 mutants only with its port testbench, an extra
  bench of its sign-off configuration. At a release only the design's own
  bench counts, which catches 24 of 30.
- The decoder unit bench lists two cases whose per-chunk overhead exceeds
  the bench's 100 cycles, and the slice unit bench one case whose copies end
  late when every tile is busy ([doc/test.rst](doc/test.rst)).
- Sign-off lists the cold reset `core_por_n` as a crossing that it does not
  verify: synthesis merged the reset synchronizers' test-mode bypass into
  gates that still reach the core's flops, although their output does not
  depend on it in functional mode.
- The slice's hold slack is +3.1 ps at FF on an input port, against its own
  zero-hold budget; flat timing with the top's drivers reads +7.7 ps.
- The top's rtl and levels checks passed in runs of their own after its
  whole run; a whole run of the top that ends OPEN has not been made. DRC
  ran, as sign-off samples it, on 55 of the slice's 273 windows and 310 of
  the top's 1,548.
