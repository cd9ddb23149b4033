# SNOWCAP-MRF

SNOWCAP-MRF is the edge-preserving regularizer engine of a CT reconstruction core. For each issued voxel it returns the
q-GGMRF potential, influence and curvature sums over the voxel's 26 neighbours (p = 2; q, sigma and T programmable),
each term weighted by a programmed neighbour weight. It is one flat ASAP7 hard macro with four 256 x 64 slice SRAMs and
one 128 x 64 weight SRAM, timed at 889 ps (1.125 GHz) at SS.

![Placed layout](runs/trial2_placed.png)

The picture shows the placed design of run `trial2`: slice SRAMs on the west, the weight SRAM on the east, the lane in
green, the window and slice logic in orange and the configuration unit in purple.

**Status: not signed off.** The design is placed at 889 ps with the full-size RTL. Clock tree, routing, GDS and the whole
sign-off run are not done yet, and setup timing after global placement still misses (see the table).

## Targets and measured results

| Target (specification) | Measured | Run |
|---|---|---|
| Function bit-exact with the reference model | 10 of 10 bench runs pass | `make bench` at `3cc9e2d` |
| Throughput: one voxel per ceil(26 / LANES) cycles | 26.00 cycles at `LANES = 1` | bench `test=workload` at `3cc9e2d` |
| Latency at most 43 + interval (69 at one lane), constant | 59 cycles, constant on every voxel | every bench run at `3cc9e2d` |
| About 50,000 cells; `LANES` 1 to 4 nearest to it | 63,926 cells at `LANES = 1` (97,911 at 2) | `trial2` at `3cc9e2d`, `base` before `163f53d` ([runs](runs/runs.rst)) |
| Setup at SS, 889 ps, 5% OCV, 27 ps uncertainty | WNS -39.6 ps, TNS -0.96 ns after global placement (within 5% of the period; misses) | `trial2` at `3cc9e2d` |
| Hold at SS and FF | -0.6 ps after a stock clock tree and global route (not the project's tree yet) | `trial1` stock tree at `e1e6ab7` |
| Stage balance: every lane stage within 178 ps of zero slack | 17 of 20 stages in the window; 3 miss by 11 to 21 ps | `trial2` at `3cc9e2d` |
| SLVT at most 25% of cells | 20.4% after global placement | `trial2` at `3cc9e2d` |
| Starting utilization 56%, outline 3:2 | 56.23% at the floorplan; core 174.69 x 115.02 um (1.52:1) | `trial2` at `3cc9e2d` |
| Port budgets (445, 355, 355 ps; 4.5 ns) | constrained in `constraints/func.sdc`; timed after global placement only | `trial2` at `3cc9e2d` |
| Signals on M1 to M7, power on M8 and M9 | set in the flow; not routed yet | |
| Static IR drop at most 3% (grid designed for 2%) | not measured | |
| Coverage 90% of lines and branches | pass | `make mutants` at `e1e6ab7` |
| Mutants: 26 of 30, and 14 of 20 in control | 28 of 30 and 19 of 20, survivors listed in doc/verification.rst | `make mutants` at `e1e6ab7` |
| DRC, LVS, GDS, LEF, Liberty, netlist, SPEF | not built yet | |

Every open item stands in `signoff/pending`.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | Model checks, generated files against the committed ones, the lane unit bench, the top-level bench, coverage and mutants, and the four-state reset check |
| `make ci` | `make test`, then synthesis, floorplan and global placement with their checks, and `signoff run --early` on the placed database (the CI command, about 45 minutes on 8 threads) |
| `make place` | The flow through global placement with the floorplan, SLVT and utilization checks |
| `make stage-balance` | Worst setup slack of every lane stage on the placed database |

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
