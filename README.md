# Maar-DCE

Maar-DCE is the chunk decompression engine of a data-center GPU's storage
path. It rebuilds independent chunks of up to 4 KB, coded with canonical
Huffman tables and LZ-style matches, from a 128-bit AXI4-Stream, and writes
each chunk to memory as one AXI4 burst on a 256-bit port, with a 64-bit status
record per chunk. Four shared decoders feed four identical hardened slices of
copy units and tile banks. The engine is built in ASAP7 for 850 MHz at the slow
corner, with 46 SRAM macros.

![Placed top level: four slices around the band](doc/images/dce_top_placed.png)

The picture is the placed top level (run `place-6` in `runs/`, placed again
after the scan-port constraint fix), made by `make pictures readme-picture`.

## State

The design is **not signed off**. Both levels are routed, with GDS, and the
power grid is sized from a current model of the peak run. Sign-off has passed
its placement, electrical, slack, routing and clock groups on the routed
slice; the rest of the sign-off checks have not been run in full on either
level. The project's own scripts for scan shift, four-state simulation, flat
timing and the remaining targets run from `make`; the top's scan shift and a
0.3 ps hold miss in flat timing are open. RTL freeze has not been declared. The figures below come from the
commits up to the one that adds this README; `runs/runs.rst` names each run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, routed and extracted | 1,176 ps with 5% OCV | slice setup +31.2 ps, hold +9.6 ps (sign-off); top core_clk setup +119.0 ps, hold +8.4 ps at FF (flow) | `route-6`, `route-top-3` |
| Sustained throughput | at least 10 bytes per cycle | 10.55 bytes per cycle (`output_bytes_per_kcycle` 10,553) | bench `test=sustained` |
| Slice utilization and aspect | about 52% at 1.6:1 | 54% routed, 206.1 x 128.8 um | `route-6` |
| Channels between slices | at most 10 um | 9.9 um | `place-6` |
| SLVT share | at most 28% per level | slice 3.0%, top 6.5% | first synthesis, `runs/synthesis.rst` |
| Scan chains | at most 700 flip-flops | 16 slice chains of about 625, 24 top core chains of about 640 | `place-6` |
| Static IR drop at peak power (3% at 1.25 x split 0.5% slice, 1.9% top) | 0.5% slice, 1.9% top | 0.42% slice, 1.27% top, placed layouts, estimate | `ir-2` in `doc/power_grid.rst` |
| Cells | slice 24,000 planned (size check 72,000), top 17,000 planned (size check 51,000) | slice 43,400, top 55,900 logic cells | `runs/synthesis.rst` |
| Mutants caught | 26 of 30, 14 of 20 in control | slice 24 and 17, top 25 and 19 | sign-off mutants |
| Flat timing, top with four slices | no negative slack | setup +40.2 ps at SS, hold -0.3 ps at FF (a scan input of the top) | `runs/flat_timing.rst` |
| Scan shift on the final netlist | every chain | slice: 16 chains pass; top: not yet run from `make` | `runs/scan_xprop.rst` |
| No unknown control output after reset | none | none in ten runs from an all-unknown start | `runs/scan_xprop.rst` |
| BIST on the final netlist | pass | not run (sign-off's gate-level simulation) | open |

## Use

The project needs the installed tools of its machine: the sign-off command
`signoff`, Verilator, Yosys, OpenROAD and KLayout, the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`, and the four tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: everything CI runs (`make ci`) |
| `make sim` | Every bench run on the RTL, with Verilator |
| `make model-test` | The reference model's self-test |
| `make cases` | Regenerate the bench's cases from the reference model |
| `make synth` | Synthesize both levels |
| `make place` | Floorplan and place both levels |
| `make check-floorplan` | Hold the placed design to the floorplan and scan targets |
| `make finish-slice finish-top` | Clock trees, routing, GDS, the slice's abstract and views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | Every level from the RTL to GDS, the whole sign-off of each, then the own scripts |
| `make scan-sim xprop-sim flat-timing check-targets` | The project's own scan, four-state, flat-timing and target checks ([doc/test.rst](doc/test.rst)) |
| `make signoff-bench` | Sign-off's bench check on both levels |

## Documents

- [Specification](doc/spec.rst), [interface](doc/interface.rst) and
  [unit interfaces](doc/units.rst)
- [Floorplan](doc/floorplan.rst), [power grid](doc/power_grid.rst) and
  [integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Bench runs](tb/README.rst) and [bench cases](tests/cases/README.rst)
- [Run records](runs/runs.rst)

## Open items

Every known miss stands in `signoff/pending` with its figure and cause. The
main ones are the top's size against the planned 17,000 cells, the mutant
scores below the bar, the top's routing markers at the slice pins, a 0.3 ps
hold miss in flat timing, the top's scan shift, and the sign-off checks that
have not run yet on the routed levels (gate-level simulation, equivalence of
the routed netlists, crossings, DRC, LVS, power and IR).
