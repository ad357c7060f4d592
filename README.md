# Maar-DCE

Maar-DCE is the chunk decompression engine of a data-center GPU's storage
path. It rebuilds independent chunks of up to 4 KB, coded with canonical
Huffman tables and LZ-style matches, from a 128-bit AXI4-Stream, and writes
each chunk to memory as one AXI4 burst on a 256-bit port, with a 64-bit status
record per chunk. Four shared decoders feed four identical hardened slices of
copy units and tile banks. The engine is built in ASAP7 for 850 MHz at the slow
corner, with 46 SRAM macros.

![Routed top level: four slices around the band](doc/images/dce_top_routed.png)

The picture is the routed top level of release 1.5 (the clean build of
`cefba3d`), with the slices drawn as their abstracts, made by `make pictures
readme-picture`.

## State

Release 1.5: `make signoff` and `make release` from a clean checkout of
`cefba3d` with an empty build folder ended with both levels in SIGNOFF PASS
in their whole runs (with `--record`, the locked limits compared) and in
their release runs (`signoff run --release`, the record compared), and every
own check of `make signoff` passed. `make handoff handoff-timing` built the
hand-off views from the same layouts (18 files)
([runs/release.rst](runs/release.rst)). The releases are listed below with
the commits that they were built from; the table of targets comes from
release 1.5.

| Release | Built from | Recorded in | What changed | Sign-off |
|---|---|---|---|---|
| 1.0 | `82f77f0`, clean checkout, empty build folder | `6a1bbe4`, [runs/release.rst](runs/release.rst) | First release of both levels | slice: whole and release runs SIGNOFF PASS (28 checks); top: whole and release runs SIGNOFF PASS (30 checks) |
| 1.1 | `a013e03`, clean checkout, empty build folder | `16a105a`, [runs/release.rst](runs/release.rst), [runs/drc_draws.rst](runs/drc_draws.rst) | Spare cell groups at both levels, the ID revision (0x02) from tie-cell pairs, abutted back-to-back banks in the slice, a full RTL proof at the top, GDS with fixed dates, slew repair on the top's global routes, and the metal-only ECO stage | slice: whole run SIGNOFF PASS (27 checks, record written), release run SIGNOFF PASS (28 checks); top: whole run SIGNOFF PASS (29 checks, record written), release run SIGNOFF PASS (30 checks) |
| 1.2 | `26cfe57`, clean checkout, empty build folder | `2ea4d96`, [runs/release.rst](runs/release.rst), [runs/cell_recovery.rst](runs/cell_recovery.rst) | Repair buffers recovered at their causes (10,652 added cells at the top against 17,775, 5,788 in the slice against 6,815), five spare groups with `fabric_clk` flip-flops at the AHB ports, the slice's outputs loaded as the top loads them, its north M6 stripe at 99.0 um, and its abstract's pin row closed over its own metal; GDS sha256 slice `512e0a64e697e4cd`, top `c200bd670828e7bb` | slice: whole run SIGNOFF PASS (27 checks, record written), release run SIGNOFF PASS (28 checks); top: whole run SIGNOFF PASS (29 checks, record written), release run SIGNOFF PASS (30 checks) |
| 1.3 | `a872018`, clean checkout, empty build folder | `0f826c3`, [runs/release.rst](runs/release.rst), [runs/m6_share.rst](runs/m6_share.rst) | Three RTL faults mended after the freeze (`OVERRUN` for codes past a stream's end; open AHB and TAP handshakes kept through a fabric reset or TRST; the BIST status crossing as one word), and a third of the slice's M6 left to the top with the offset queues stacked at its east edge; GDS sha256 slice `f2e433dc3c29ce65`, top `cc324f16a0ce7a50` | slice: whole run SIGNOFF PASS (26 checks, lock not applicable, record written), release run SIGNOFF PASS (28 checks); top: whole run SIGNOFF PASS (28 checks, lock not applicable, record written), release run's verdict not recorded (26 checks passed, none failed, when this row was written) |
| 1.4 | `6a76e3b`, clean checkout, empty build folder | `f16394e`, [runs/release.rst](runs/release.rst) | One RTL fault mended after the freeze: the counter snapshot registers keep their value through a cold reset, so a `SNAPSHOT` cut by one never reads a torn count; the top placed and routed again, the slice's layout unchanged; GDS sha256 slice `f2e433dc3c29ce65`, top `8f7223f9e7893f05` | slice: whole run SIGNOFF PASS (27 checks, record written), release run SIGNOFF PASS (28 checks); top: whole run SIGNOFF PASS (29 checks, record written), release run SIGNOFF PASS (30 checks) |
| 1.5 | `cefba3d`, clean checkout, empty build folder | the commit that adds this row, [runs/release.rst](runs/release.rst) | One RTL fault mended after the freeze: a core reset keeps a raised `CMD` acknowledge until the request falls, so a `SNAPSHOT` cut by a warm reset never reads a torn count; the top placed and routed again, the slice's layout unchanged; hand-off views built from this layout; GDS sha256 slice `f2e433dc3c29ce65`, top `ace25b44a68786e3` | slice: whole run SIGNOFF PASS (27 checks, record written), release run SIGNOFF PASS (28 checks); top: whole run SIGNOFF PASS (29 checks, record written), release run SIGNOFF PASS (30 checks) |

Sign-off counted `antenna`, `frozen`, `rebuilt` and `faults` as not applicable
at both levels in releases 1.1 to 1.5 (clean builds of `a013e03`, `26cfe57`,
`a872018`, `6a76e3b` and `cefba3d`: whole runs and release runs). The kit has no antenna rules or diode, so the route stage's antenna
checks find nothing and no antenna ratio was judged. `frozen` serves the
metal-only ECO alone. Naming files under `[[rebuilt]]` and project faults under
`[[fault]]` is open ([runs/release.rst](runs/release.rst)).

Releases 1.3 to 1.5 change five behaviours after the freeze, each listed
with its reason in the specification's changes after the freeze: a coded
stream whose last codes end past its last bit reports `OVERRUN`; an open AHB
or TAP handshake keeps its request and held word until the acknowledge,
through a fabric reset or TRST; the BIST status crosses into each destination
as one word, taken when three samples agree; (1.4) the counter snapshot
registers have no reset, so a cold reset never changes them while the fabric
side may copy them; and (1.5) a core reset keeps a raised `CMD` acknowledge
until the request falls, so the core never takes a command again that it has
acknowledged and no warm reset reloads the snapshot registers while the
fabric side copies them. Each has unit-bench cases ([doc/test.rst](doc/test.rst)).
The reset bench (`make reset-bench`, in CI) applies five reset sequences at
the top's ports and checks that a core reset leaves the engine disabled until
the core takes a configuration. The slice leaves 43.2
um of M6 over its 129.33 um die to the top (675 of 2,021 tracks, 33.4%), with
its offset queues stacked at the east edge, and the floorplan check holds
that share ([runs/m6_share.rst](runs/m6_share.rst)). Both levels keep what a
metal-only late fix needs: 57 spare groups in the slice and 104 at the top, and the ID
register's tie-cell revision byte. The ECO trial's scripts and patches stay
in `tests/cases/eco_trial/`, outside the build and CI; they run at commit
`26cfe57` ([runs/eco_trial_12.rst](runs/eco_trial_12.rst)); releases 1.3
to 1.5 were laid out by new runs from the RTL and do not use them. The router's own
check leaves no marker at either level, and the top's rtl check is a full
proof. `signoff/pending` is empty.

The figures below come from release 1.5 (commit `cefba3d`), recorded in
[runs/release.rst](runs/release.rst); the closure of both levels is in
[runs/closure.rst](runs/closure.rst). What sign-off leaves out or estimates
is under Open items.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, routed and extracted | 1,176 ps with 5% OCV | sign-off: slice setup +30.0 ps, hold +4.4 ps; top setup +95.3 ps, hold +8.1 ps | release 1.5: sign-off of both levels |
| Flat timing, top with four slices | no negative slack | setup +38.7 ps at SS, hold +5.3 ps at FF, both modes | release 1.5: `make flat-timing` |
| Sustained throughput | at least 10 bytes per cycle | 10.56 bytes per cycle (`output_bytes_per_kcycle` 10,558) | release 1.5: sign-off bench, `test=sustained` |
| Peak window | every copy unit copies a long match and every decoder emits literals | 426 cycles (1,045 to 1,545 ns), 12 of 12 copy units and 4 of 4 decoders in every cycle, banks at 55.7% of the arbiter's maximum | release 1.5: `make peak-check` |
| Static IR drop at 1.25 x peak power | 3% per rail, slice and top added | at most 2.05% at every slice instance (slice 2.30 mV and top 9.17 mV at peak), top alone 1.64% | release 1.5: sign-off of both levels, `make check-targets` |
| Power over the peak window (estimate: SRAM figures of the specification) | sized at RTL freeze from the chip current model | slice 54.32 mW, engine 263.8 mW (each slice at 54.32 mW); the model gave 49.93 and 238.70 mW | release 1.5: sign-off power; run `power-2` of the current model |
| Slice utilization and aspect | about 52% at 1.6:1 (49% to 55%) | 54.0% of a 206.1 x 128.8 um core, 1.60:1 | release 1.5: `make check-targets` |
| Channels between slices | at most 10 um | 9.912 um | release 1.5: `make check-targets` |
| M6 tracks over each slice left to the top | a third | 43.2 um of the 129.33 um die, 33.4%, 675 of 2,021 tracks | release 1.5: the slice's floorplan; `make check-floorplan` on run `m6-4` of [runs/m6_share.rst](runs/m6_share.rst) |
| Top die area | at most 155,600 um2 | 151,674 um2 (425.25 x 356.67 um) | release 1.5: sign-off goals |
| SLVT share | at most 28% per level | slice 0.3%, top 0.1% of the final cells | release 1.5: `make check-targets` |
| Scan chains | at most 700 flip-flops | 16 chains in each slice of 624 or 625, 24 top core chains of 611 or 612, the fabric chain of 146; spare flip-flops left out | release 1.5: placement log, `make scan-sim` |
| Cells | slice about 44,000 planned (ceiling 48,000, size check 72,000), top about 53,000 (ceiling 106,000, size check 159,000) | slice 43,724, top 53,190 logic cells | release 1.5: synthesis, sign-off size |
| Spare cells | about 1% of each level's logic cells, a group within about 20 um of every register | slice 1,083 in 57 groups (2.19%), top 1,986 in 104 groups (3.13%), 10 of them flip-flops on `fabric_clk`; furthest register 15.7 and 17.5 um from a group | release 1.5 layouts: `make check-spares` |
| Mutants caught by the design's own bench | 26 of 30, 14 of 20 in control | slice 26 and 18, top 26 and 19 | release 1.5: sign-off mutants |
| Coverage | 90% of lines and branches | slice 99.3% and 98.9%, top 99.0% and 98.8% | release 1.5: sign-off coverage |
| Scan shift on the final netlist | every chain | all 16 slice chains; all 89 top chains, then a chunk after the cold reset | release 1.5: `make scan-sim` |
| No unknown control output after reset | none | none in the twelve bench runs from an all-unknown start | release 1.5: `make xprop-sim` |
| BIST through the TAP on the final netlist | pass | passes on the slice's and the top's final netlists (sign-off gatesim, 24 of 24 items at each level) | release 1.5: sign-off gate-level simulation |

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
| `make reset-bench` | Resets applied to the top through its ports: the engine must stay disabled after a core reset until it takes a configuration ([doc/test.rst](doc/test.rst)) |
| `make model-test` | The reference model's self-test |
| `make cases` | Regenerate the bench's cases from the reference model |
| `make synth` | Synthesize both levels |
| `make place` | Floorplan and place both levels |
| `make check-floorplan` | Hold the placed design to the floorplan and scan targets |
| `make finish-slice finish-top` | Clock trees, routing, GDS, the slice's abstract and views |
| `make handoff` | GDS, netlist, SPEF, SDC of both modes, LEF and SS, TT and FF Liberty of both levels, with a manifest, in `build/handoff` ([doc/handoff.rst](doc/handoff.rst)) |
| `make handoff-timing` | Port paths of the top's timing views against the routed top at SS and FF |
| `make signoff` | Every level from the RTL to GDS, the whole sign-off of each, then the own scripts |
| `make release` | The release runs of both levels (`signoff run --release`), the slice's then the top's, after `make signoff` |
| `make scan-sim xprop-sim flat-timing check-targets` | The project's own scan, four-state, flat-timing and target checks ([doc/test.rst](doc/test.rst)) |
| `make eco-slice eco-top ECO_RTL=DIR ECO_START=DIR` | A metal-only ECO of a signed-off layout onto its spare cells ([doc/eco.rst](doc/eco.rst)) |
| `make signoff-bench` | Sign-off's bench check on both levels |
| `make peak-check` | The peak run with probes in the design: every copy unit and decoder busy in every cycle of the window |
| `make ir-maps IR_RUN=NAME` | Drop maps of both rails and the table of worst drops, from the last sign-off runs |
| `make check-spares` | Hold both final layouts to their spare groups: contents, ties, places and the distance from every register |
| `make gds-hash` | sha256 of both final GDS files, also with their dates zeroed |
| `make unit-cells` | Logic cells per unit of both synthesized levels |
| `make pictures readme-picture` | Pictures of the placed and routed layouts |

## Documents

- [Specification](doc/spec.rst), [interface](doc/interface.rst) and
  [unit interfaces](doc/units.rst)
- [Floorplan](doc/floorplan.rst), [power grid](doc/power_grid.rst) and
  [integration notes](doc/integration.rst)
- [Hand-off](doc/handoff.rst): the files of both levels and their timing views
- [Metal-only ECO](doc/eco.rst): a late fix on the spare cells
- [Design review](doc/design_review.rst)
- [Bench runs](tb/README.rst), [tests](doc/test.rst) and
  [bench cases](tests/cases/README.rst)
- [Run records](runs/runs.rst), with the closure of both levels in
  [runs/closure.rst](runs/closure.rst)

## Open items

Nothing is open in `signoff/pending`. These are what the sign-off runs and
the own checks leave out, estimate or list:

- DRC ran on sampled windows: sign-off samples 55 of the slice's 273 and 310
  of the top's 1,548 in each run. The two review draws of each level, which
  raised that to 118 and 517 on the release 1.1 build
  ([runs/drc_draws.rst](runs/drc_draws.rst)), were not repeated on releases
  1.2 to 1.5. The other windows were not run.
- The SRAM power figures are the specification's estimates, and the macros
  have typical-only timing views, so the power, IR and macro timing figures
  are estimates ([doc/power_grid.rst](doc/power_grid.rst)).
- Slack is thin in places: flat timing's worst hold is +5.3 ps at FF, the
  slice's own hold +4.4 ps and the top's +8.1 ps, about the 5 ps hold margin
  of the repair.
- The top's mutant score is 26 of 30, the bound. The new survivor holds the
  CTRL request's acknowledge term at 1, so the request lasts one fabric
  cycle; at the bench's clocks the core still sees it, and the locked top
  bench cannot tell. The register block's unit bench was not run against it
  ([runs/release.rst](runs/release.rst)).
- `make added-cells` stops on the slice of releases 1.3 to 1.5 (the same
  layout) with one instance that no rule classifies (`rebuffer3535`, a clock
  inverter first seen after clock tree synthesis), so none of the three
  releases has added-cell figures.
- Crossing cases found by reasoning and not simulated are listed in
  [doc/test.rst](doc/test.rst).
- The ID register's revision still reads 0x02.
- The ECO trial's patches apply at `26cfe57` and were not run on releases
  1.3 to 1.5; the fixes of releases 1.4 and 1.5 were laid out by new runs
  from the RTL.
  The ECO stage does not use the spare flip-flops, those on `fabric_clk`
  included, so a fix that adds a register stops it
  ([doc/eco.rst](doc/eco.rst)).
- Sign-off's `rebuilt` and `faults` checks do not apply, because no view is
  named under `[[rebuilt]]` and no project fault under `[[fault]]`
  ([runs/release.rst](runs/release.rst)).
- The decoder unit bench lists two cases whose per-chunk overhead exceeds
  the bench's 100 cycles, and the slice unit bench one case whose copies end
  late when every tile is busy. Their causes are traced to the specified
  behaviour ([doc/test.rst](doc/test.rst)).
- The mutants' equivalence proofs run under a time budget, so a score can
  move between runs of the same files: the slice's control score was 17 or
  18 of 20 across the releases, 17 of 20 in both 1.3 runs and 18 of 20 in
  both 1.4 runs and both 1.5 runs
  ([runs/release.rst](runs/release.rst)).
- The `fill_queues` run catches a fill packer mutant through one stream end
  that a change of decoder or slice timing can move; the mutant is then to
  be applied again by hand ([tb/README.rst](tb/README.rst)).
- No locked limit was found to misstate the requirements.
