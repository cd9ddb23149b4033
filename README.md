# SNOWCAP-MRF

SNOWCAP-MRF is the edge-preserving regularizer engine of a CT reconstruction core. For each issued voxel it returns the
q-GGMRF potential, influence and curvature sums over the voxel's 26 neighbours (p = 2; q, sigma and T programmable),
each term weighted by a programmed neighbour weight. It is one flat ASAP7 hard macro with four 256 x 64 slice SRAMs and
one 128 x 64 weight SRAM, timed at 889 ps (1.125 GHz) at SS.

![Routed layout](runs/full5_final.png)

The picture shows the routed design of run `full5`, the layout of releases 1.0 and 1.1: slice SRAMs on the west, the
weight SRAM on the east, the lane in green, the window and slice logic in orange and the configuration unit in purple.
The white strips in front of the SRAM pins were kept free of logic by placement blockages, and hold fill cells only.

**Status: release 1.1, SIGNOFF PASS.** Release 1.1 is commit `3df3249`, and its figures are those of run `full6`: one
`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` on a clean clone of `3df3249` with an empty `build/`. It built the
GDS, passed sign-off's extraction, ran the ECO (which found nothing to repair and passed the routed database on
unchanged), passed the scan shift test and sign-off of both modes (SIGNOFF PASS, 28 checks, `signoff/pending` empty),
and built the hand-off views, whose seven read-backs passed, and the reports. The release run, `signoff run
signoff/snowcap_mrf.toml -D layout=base_eco --release -j 8 --out build/signoff/release` on the same build, passed with
nothing open and every figure within 2% of `runs/signoff.csv` (`SIGNOFF PASS snowcap_mrf: 29 passed`). Every stage's
database has `full5`'s hash except global routing, whose log differs only in paths and run times, and the final database is byte for byte
`full5`'s ([runs/full6.rst](runs/full6.rst)).
Later commits touch only this README and `runs/`. Release 1.1 changes no RTL and no stage that makes the layout. It
replaces the Liberty models with ones that are never better than flat timing at any port (doc/integration.rst,
[runs/liberty.rst](runs/liberty.rst)), settles two open verification cases, adds TT to the clock report and leaves the
flow's own IR analysis out. One of the two cases found a fault in the slice loader, listed under "Known fault" below.

Release 1.0 is commit `d0403f2` (layout of run `full5`, made at `5c052ee`). To build it, clone the repository, run
`git checkout d0403f2` and then `make signoff NUM_CORES=8` with an empty `build/`.

## Targets and measured results

Figures are from the sign-off step of `full6`'s `make signoff` at `3df3249` (`signoff run signoff/snowcap_mrf.toml -D
layout=base_eco -j 8 --record`), which the release run repeated, unless the row names another source. They equal
`full5`'s, since the layout is the same.

| Target (specification) | Measured | Source |
|---|---|---|
| Function bit-exact with the reference model | 11 of 11 bench runs pass; the same runs pass on the synthesized and routed netlists. `test=jumps` fails (known fault below) | sign-off; `make known-misses` |
| Throughput: one voxel per ceil(26 / LANES) cycles | 26.00 cycles at `LANES = 1` | bench `test=workload` |
| Latency at most 43 + interval (69 at one lane), constant | 59 cycles on each of 1,024 indices, on the routed netlist | `make latency-report` |
| About 50,000 cells; `LANES` 1 to 4 nearest to it | 63,921 cells at synthesis at `LANES = 1`; 70,034 placed | `full6`; 97,911 at `LANES = 2` in an earlier trial synthesis ([runs](runs/runs.rst)) |
| Setup at SS, 889 ps, 5% OCV, 27 ps uncertainty | +17.99 ps (TT +194.9 ps, FF +257.1 ps), TNS 0 | sign-off |
| Hold at SS, TT and FF | +6.40 ps at FF, +11.7 ps at TT, +23.6 ps at SS | sign-off |
| Stage balance: every lane stage within 178 ps of zero slack | 20 of 20 stages, 18.0 to 67.8 ps, propagated clocks | `make stage-balance-final` |
| SLVT at most 25% of cells | 21.6% | `scripts/slvt_share` |
| Starting utilization 56%, outline 3:2 | 56.24% at the floorplan; die 179.010 x 119.340 um (21,363 um2, aspect 1.500), core 174.690 x 115.020 um | `scripts/utilization`, sign-off goals |
| Port budgets (445, 355, 355 ps; 4.5 ns) | met; port skew 21.0 ps | sign-off |
| Clock pin slew at most 60 ps at TT | 31.99 ps worst of 5,344 pins; clock skew 59.1 ps | sign-off |
| Signals on M1 to M7, power on M8 and M9 | routed on M2 to M7, 252,876 um; 0 router and 0 DRC violations | sign-off |
| Static IR drop at most 3% (grid designed for 2%) | 1.675% (estimate: typical SRAM views), at 60.15 mW | sign-off |
| Coverage 90% of lines and branches | 100% of lines, 98.3% of branches | sign-off |
| Mutants: 85% overall, 70% in control | 93.3% overall (28 of 30), 95.0% in control (19 of 20), with the held-open exp2 gate set aside by rule; the release run counted that gate as a survivor (90.0%, 27 of 30); the survivors and their reasons in doc/verification.rst; `make gate-checks` catches the held-open gate | sign-off |
| Clock gating | every lane and window gate idle while its unit is, in all 11 runs | `make gate-checks`, in CI at the release commit (not part of `make signoff`) |
| Scan: nine chains, shift at 100 MHz | 5,344 flops in 9 chains (639 x 7, 638, 233), all flushed and read back | `make scan-flush LAYOUT=base_eco` inside `full6`'s `make signoff` |
| Electrical rules (slew 320 ps) | pass at SS, TT and FF | sign-off |
| LVS | pass | sign-off |
| Locked limits | `signoff lock` passes | sign-off |
| GDS, LEF, Liberty, netlist, SPEF, SDC | built and each read back in a fresh session, 7 of 7 | `make views` inside `full6`'s `make signoff` |
| Liberty models never better than flat timing | pessimistic at every port, by 1.30 to 6.22 ps at SS and 0.64 to 6.92 ps at FF (584 slacks at each corner); the 1.0 models read up to 134.2 ps better | `make views` inside `full6`'s `make signoff` |

`signoff/pending` is empty, so sign-off has no open item. The known fault below lies outside sign-off's bench runs, and
it is listed here, in doc/verification.rst and by `make known-misses`. `runs/signoff.csv` holds the figures that the sign-off of
`full6` recorded (`--record`); they are byte for byte those of `full4` and `full5`.

## Known fault

The slice loader takes the lowest free buffer. When a run of indices all lie on the last slice of their passes, one
buffer is never chosen and keeps its tag. At an age of 2,048 stream positions the free test reads it as new and never
frees it, and at 4,096 its tag matches a needed slice, so a voxel reads the stale slice. `test=jumps` reaches this over
4,144 slices and fails at entry 69 (doc/verification.rst, "Slice tag age"). No run of the specification's workload
comes near it: the largest tag age in the other runs is 300. The RTL of this release is unchanged. A loader that clears
the tag of a buffer once its slice is older than `S - 1` passes every run, `test=jumps` included, on a copy of the RTL,
and the fix is planned as an ECO on the released layout. `make known-misses` runs `test=jumps` in CI and fails if it
passes or fails in any other way.

## Estimates, and what was not run

- The SRAM views are typical only, so every figure that involves the SRAMs is an estimate: timing through them, the
  SRAM arcs in the Liberty views, power (34.3 mW of the 60.15 mW is the SRAMs') and IR drop.
- Power comes from a workload run without cell delays, so glitch power is left out.
- LVS: the kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and extracted no device;
  the SRAMs are black boxes taken as their LEF pins. DRC ran the kit's deck on 44 of the die's 216 windows, with the
  SRAMs as black boxes, and does not judge 21,048 markers in 17 rules that stock blocks break too. The kit has no
  antenna rules.
- The equivalence and RTL checks compare the netlists with `scan_en = 0` and leave the scan outputs out; `make
  scan-flush` tests the chains. Two of 16,612 compare points rest on 20,000 random cycles, not a proof.
- The Liberty models carry a margin of 3.5 ps on every arc for the RC line from each clock pin to its first buffers,
  which a Liberty pin cannot carry. They are compared with flat timing only under the driver and load of the block's
  constraints (doc/integration.rst, [runs/liberty.rst](runs/liberty.rst)).
- Four mutants survive, each with its reason in doc/verification.rst.
- The ECO's repair path last changed a signed-off layout in run `full3`; `full5` and `full6` needed none. Run again on `full4`'s
  layout with its no-violation rule off, it added 5 hold buffers and routed them clean in four passes (runs/full5.rst);
  that layout was not signed off.
- The flow's final report no longer runs its own IR analysis, which used default activity and gave 34.6% at 325 mW.
  Sign-off's IR check is the only IR figure.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | Model checks, generated files against the committed ones, the lane unit bench, the top-level bench, the clock-gate checks, the known misses, coverage and mutants, and the four-state reset check |
| `make ci` | `vectors-check`, then the tests (with the lock, design and bench checks of the ECO's patched copy) beside synthesis and floorplan, global placement, and the placement checks beside `signoff run --early` on the placed database, each step logged in `build/ci` (the CI command) |
| `make place` | The flow through global placement with the floorplan, SLVT and utilization checks |
| `make stage-balance` | Worst setup slack of every lane stage on the placed database |
| `make final` | Clock tree, routing, fill and GDS, with the utilization, SLVT and floorplan checks on the result |
| `make extract` | Sign-off's extraction of the routed layout at each corner (`build/signoff/extract`) |
| `make eco` | The scripted ECO on the routed database (`flow/eco.tcl`), written as the flow variant `base_eco`. It passes the layout on unchanged when the extraction that `ECO_SPEF_SLOW` and `ECO_SPEF_FAST` name shows no violation; otherwise it buffers scan outputs, splits slew nets, upsizes clock drivers over 66 ps at SS, repairs setup and hold to the ECO's margins, and routes again either every signal (`ECO_ROUTE=all`) or the changed nets (`ECO_ROUTE=touched`) |
| `make signoff` | Everything from a clean checkout: GDS, extraction, the timing ECO (`base_eco`, release 1.1's layout), the scan shift test and every sign-off check in both modes on that layout, and beside that sign-off the functional ECO `slice_tag` on it, its scan shift test and its own sign-off (`signoff/snowcap_mrf_slice_tag.toml`); then the views and reports of the `slice_tag` layout (about 4 hours on 8 threads) |
| `make views` | The hand-off views of the layout that `LAYOUT` names in `build/views/LAYOUT/`, on sign-off's extraction (`PARASITICS`, default `build/signoff/full/parasitics`): early and late Liberty models and the SDC of each mode at SS and FF, the abstract LEF, GDS, netlist and SPEF, each read back, with every port of each model timed against the netlist |
| `make reports` | Stage balance and result latency into `build/views/LAYOUT/`, clock reports at SS, TT and FF and worst-path reports into `build/reports/LAYOUT/` |
| `make views-record` | The record of the views and reports (`snowcap_mrf_views.txt`), after both |
| `make gate-checks` | Every bench run again with the clock-gate checks bound into the lanes and the window |
| `make known-misses` | `test=jumps`, which must fail exactly as listed under "Known fault" |
| `make scan-flush-faults` | The scan shift test on eight bad inputs, each of which must fail |
| `make eco-copy` | Copies `rtl/`, `tb/`, `tests/`, `model/`, `constraints/` and `design.json` into `build/eco/slice_tag/`, applies every patch in `eco/slice_tag/` (any reject or fuzz fails), and points the copy's design.json file lists at the copied files. The copy's bench runs are the release's 11 and `test=jumps` |
| `make eco-synth` | Synthesis of the copy with the frozen synthesis script, as the flow variant `slice_tag` (`build/flow/results/asap7/snowcap_mrf/slice_tag/1_2_yosys.v`) |
| `make eco-bench` | The lock, design and bench checks of `signoff/snowcap_mrf_slice_tag.toml` on the copy, 12 runs (`build/signoff/slice_tag_bench`) |
| `make eco-fourstate` | The four-state reset check on the copy's RTL |
| `make eco-gate-checks` | The clock-gate checks on the copy, over the release's 11 runs and `test=jumps` (`build/gates_slice_tag`) |
| `make eco-mutants` | Coverage and mutants of `signoff/snowcap_mrf_slice_tag.toml`, drawn on the copy (`build/signoff/slice_tag_mutants`) |
| `make eco-trace-check` | Builds the testbench with a trace of every result on the frozen RTL and on the copy, runs the release's 11 runs on both, and fails unless each pair of traces is identical in cycle, tag and sums and not empty |
| `make eco-test` | Every check of the copy above |
| `make slice-tag` | The functional ECO on release 1.1's routed layout (`base_eco`), written as the flow variant `slice_tag`: one AND gate in front of each of the loader's four tag-valid flops on filler sites, a timing and pin-access check, and a route of the changed nets in a scratch design where every other net is held as fixed metal (`flow/eco_slice_tag.tcl`, `flow/eco_hold_nets.py`, `flow/eco_route.tcl`, `flow/eco_splice_nets.py`), then the final report, GDS, placement checks and pictures |

The test command is `make ci`, run by `.ci/run`.

Tools: OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), Yosys with read_slang, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout's Python module (`PYTHON_EXE`), Python 3.11, and the installed `signoff` command, which is the
project's sign-off. Builds go to `build/`.

## Documents

- [doc/spec.rst](doc/spec.rst): structure, pipeline, clocks, floorplan and power grid
- [doc/interface.rst](doc/interface.rst): ports, registers, protocols and reset rules
- [doc/arithmetic.rst](doc/arithmetic.rst): lane arithmetic, formats and error
- [doc/verification.rst](doc/verification.rst): bench runs and their results
- [doc/design_review.rst](doc/design_review.rst): review cases and the tests that cover them
- [doc/integration.rst](doc/integration.rst): what the parent provides
- [runs/runs.rst](runs/runs.rst): run table and records
