# SNOWCAP-MRF

SNOWCAP-MRF is the edge-preserving regularizer engine of a CT reconstruction core. For each issued voxel it returns the
q-GGMRF potential, influence and curvature sums over the voxel's 26 neighbours (p = 2; q, sigma and T programmable),
each term weighted by a programmed neighbour weight. It is one flat ASAP7 hard macro with four 256 x 64 slice SRAMs and
one 128 x 64 weight SRAM, timed at 889 ps (1.125 GHz) at SS.

![Routed layout](runs/full2_eco.png)

The picture shows the routed design of run `full2_eco`: slice SRAMs on the west, the weight SRAM on the east, the lane in
green, the window and slice logic in orange and the configuration unit in purple. The white strips in front of the
SRAM pins were kept free of logic by placement blockages, and hold fill cells only.

**Status: not signed off.** Run `full2`, one `make signoff` on a clean clone (flow at `788c3d5`), is routed to GDS at
889 ps; its whole sign-off run passed 26 checks and missed hold and IR drop. The scripted ECO of run `full2_eco`
(`make signoff-eco`, `flow/eco.tcl` at `3e0cab4`) rebuilt the grid at half the strap pitch and brought the IR drop to
1.40%. Its sign-off passes every check but one, listed in `signoff/pending`: hold at FF misses by 0.74 ps on one scan
input path. The RTL is frozen at `d5c053c`, with the outline below. The committed `flow/pdn.tcl` gives the grid of
`full2_eco`; no run has yet used it from the floorplan on (see [runs](runs/runs.rst)).

## Targets and measured results

| Target (specification) | Measured | Run |
|---|---|---|
| Function bit-exact with the reference model | 10 of 10 bench runs pass; the same runs pass on the synthesized and routed netlists | sign-off of `full2` |
| Throughput: one voxel per ceil(26 / LANES) cycles | 26.00 cycles at `LANES = 1` | bench `test=workload`, sign-off of `full2` |
| Latency at most 43 + interval (69 at one lane), constant | 59 cycles, constant on every voxel | every bench run, sign-off of `full2` |
| About 50,000 cells; `LANES` 1 to 4 nearest to it | 63,921 cells at synthesis at `LANES = 1` (97,911 at 2); 69,946 placed | `full2` ([runs](runs/runs.rst)) |
| Setup at SS, 889 ps, 5% OCV, 27 ps uncertainty | +21.31 ps (TT +188 ps, FF +253 ps), TNS 0; `full2`: +22.16 ps | sign-off of `full2_eco` |
| Hold at SS, TT and FF | -0.74 ps at FF on one endpoint (scan_in[0] to a scan input), +3.5 ps at TT, +12.4 ps at SS; `full2`: -0.72 ps | sign-off of `full2_eco` |
| Stage balance: every lane stage within 178 ps of zero slack | 20 of 20 stages, 32.2 to 88.0 ps | `make signoff` (stage-balance-final) of `full2` |
| SLVT at most 25% of cells | 21.2% | `scripts/slvt_share` on `full2` |
| Starting utilization 56%, outline 3:2 | 56.24% at the floorplan; die 179.010 x 119.340 um, core 174.690 x 115.020 um | `scripts/utilization` on `full2` |
| Port budgets (445, 355, 355 ps; 4.5 ns) | met; port skew 21 ps, clock skew 59 ps | sign-off of `full2` |
| Signals on M1 to M7, power on M8 and M9 | routed on M2 to M7, 252,856 um; 0 router and 0 DRC violations | sign-off of `full2_eco` |
| Static IR drop at most 3% (grid designed for 2%) | 1.40% over 16 M9 pin shapes a net (estimate: typical SRAM views), at 60.1 mW; `full2`, with 8: 3.39% | sign-off of `full2_eco` |
| Coverage 90% of lines and branches | 100% of lines, 98.3% of branches | sign-off of `full2` |
| Mutants: 85% overall, 70% in control | 27 of 30 and 19 of 20, survivors listed in doc/verification.rst | sign-off of `full2` |
| Scan: nine chains, shift at 100 MHz | 5,344 flops in 9 chains, all flushed and read back | `make signoff` (scan-flush) of `full2` |
| Electrical rules (slew 320 ps) | pass at SS, TT and FF; every scan output on a port buffer | sign-offs of `full2` and `full2_eco` |
| LVS | pass | sign-offs of `full2` and `full2_eco` |
| GDS, LEF, Liberty, netlist, SPEF | GDS, netlist and SPEF built; LEF and Liberty by `make views` (run on `full1_eco2`'s layout) | `full2` |

Every open item stands in `signoff/pending`. Figures from sign-off that involve the SRAMs (timing, power, IR drop) are
estimates, because the SRAM views are typical only. The sign-off runs of `full2` and `full2_eco` ran in a clone outside the project's folder
tree, so their lock check had nothing to compare and was N/A; `signoff lock` in the working tree passes.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | Model checks, generated files against the committed ones, the lane unit bench, the top-level bench, coverage and mutants, and the four-state reset check |
| `make ci` | `make test`, then synthesis, floorplan and global placement with their checks, and `signoff run --early` on the placed database (the CI command) |
| `make place` | The flow through global placement with the floorplan, SLVT and utilization checks |
| `make stage-balance` | Worst setup slack of every lane stage on the placed database |
| `make final` | Clock tree, routing, fill and GDS, with the utilization, SLVT and floorplan checks on the result |
| `make eco` | The scripted ECO on the routed database of `FLOW_VARIANT` (`flow/eco.tcl`): scan output buffers where a chain ends on a flop, fill under the placement blockages, slew repair on the extracted parasitics, setup and hold repair, and every signal routed again along the global routes; written as the flow variant `base_eco` |
| `make signoff` | Everything from a clean checkout to the GDS, the scan shift test, the stage balance on extracted parasitics, and `signoff run signoff/snowcap_mrf.toml` with every check (about 3 hours on 8 threads) |
| `make signoff-eco` | `make eco`, then the same checks and sign-off run on the ECO's layout (`signoff run ... -D layout=base_eco`) |
| `make views` | Liberty models at SS and FF, each in a session of its own, the abstract LEF, the GDS, the netlist and the SPEF of the layout that `LAYOUT` names (default `base`; `LAYOUT=base_eco` for the ECO) in `build/views/` |
| `make scan-flush-faults` | The scan shift test on eight bad inputs, each of which must fail |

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
