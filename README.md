# SNOWCAP-MRF

SNOWCAP-MRF is the edge-preserving regularizer engine of a CT reconstruction core. For each issued voxel it returns the
q-GGMRF potential, influence and curvature sums over the voxel's 26 neighbours (p = 2; q, sigma and T programmable),
each term weighted by a programmed neighbour weight. It is one flat ASAP7 hard macro with four 256 x 64 slice SRAMs and
one 128 x 64 weight SRAM, timed at 889 ps (1.125 GHz) at SS.

![Routed layout](runs/full3_final.png)

The picture shows the routed design of run `full3`: slice SRAMs on the west, the weight SRAM on the east, the lane in
green, the window and slice logic in orange and the configuration unit in purple. The white strips in front of the
SRAM pins were kept free of logic by placement blockages, and hold fill cells only.

**Status: not signed off.** Run `full3` is one `make signoff` on a clean clone of `88fbdf7`, routed to GDS at 889 ps.
Its whole sign-off run, in both modes and at SS, TT and FF, passed 26 checks and failed two. Setup and hold were met
everywhere; the slack check failed only because `signoff/pending` still listed the hold miss of `full2`, and that row
is gone. The real miss is the slew at one clock pin at TT: 60.53 ps, against a limit of 60 ps. It is listed in
`signoff/pending`. The scripted ECO (`make signoff-eco ECO_ROUTE=touched`) upsizes the driver of that leaf, and has not
yet been through sign-off. The RTL is frozen at `d5c053c`, with the outline below (see [runs](runs/runs.rst)).

## Targets and measured results

| Target (specification) | Measured | Run |
|---|---|---|
| Function bit-exact with the reference model | 10 of 10 bench runs pass; the same runs pass on the synthesized and routed netlists | sign-off of `full3` |
| Throughput: one voxel per ceil(26 / LANES) cycles | 26.00 cycles at `LANES = 1` | bench `test=workload`, sign-off of `full3` |
| Latency at most 43 + interval (69 at one lane), constant | 59 cycles, constant on every voxel | every bench run, sign-off of `full3` |
| About 50,000 cells; `LANES` 1 to 4 nearest to it | 63,921 cells at synthesis at `LANES = 1` (97,911 at 2); 70,067 placed | `full3` ([runs](runs/runs.rst)) |
| Setup at SS, 889 ps, 5% OCV, 27 ps uncertainty | +13.47 ps (TT +190.9 ps, FF +253.9 ps), TNS 0 | sign-off of `full3` |
| Hold at SS, TT and FF | +5.75 ps at FF, +11.1 ps at TT, +23.2 ps at SS | sign-off of `full3` |
| Stage balance: every lane stage within 178 ps of zero slack | 20 of 20 stages, 34.5 to 85.1 ps | `make signoff` (stage-balance-final) of `full3` |
| SLVT at most 25% of cells | 21.5% | `scripts/slvt_share` on `full3` |
| Starting utilization 56%, outline 3:2 | 56.24% at the floorplan; die 179.010 x 119.340 um, core 174.690 x 115.020 um | `scripts/utilization` on `full3` |
| Port budgets (445, 355, 355 ps; 4.5 ns) | met; port skew 20.2 ps, clock skew 61.8 ps | sign-off of `full3` |
| Clock pin slew at most 60 ps at TT | **missed**: 60.53 ps on one of 5,344 pins (listed in `signoff/pending`) | sign-off of `full3` |
| Signals on M1 to M7, power on M8 and M9 | routed on M2 to M7, 253,020 um; 0 router and 0 DRC violations | sign-off of `full3` |
| Static IR drop at most 3% (grid designed for 2%) | 1.40% over 16 M9 pin shapes a net (estimate: typical SRAM views), at 60.1 mW | sign-off of `full3` |
| Coverage 90% of lines and branches | 100% of lines, 98.3% of branches | sign-off of `full3` |
| Mutants: 85% overall, 70% in control | 93.3% overall, 95.0% in control; survivors listed in doc/verification.rst | sign-off of `full3` |
| Scan: nine chains, shift at 100 MHz | 5,344 flops in 9 chains, all flushed and read back | `make signoff` (scan-flush) of `full3` |
| Electrical rules (slew 320 ps) | pass at SS, TT and FF; every scan output on a port buffer | sign-off of `full3` |
| LVS | pass | sign-off of `full3` |
| Locked limits | `signoff lock` passes; the sign-off run of `full3` compared them | sign-off of `full3` |
| GDS, LEF, Liberty, netlist, SPEF | GDS, netlist and SPEF built; LEF and Liberty by `make views` (last run on `full1_eco2`'s layout) | `full3` |

Every open item stands in `signoff/pending`. Figures from sign-off that involve the SRAMs (timing, power, IR drop) are
estimates, because the SRAM views are typical only. `runs/signoff.csv` holds the figures that the sign-off run of `full3`
recorded (`--record`).

## Using the repository

| Command | What it does |
|---|---|
| `make test` | Model checks, generated files against the committed ones, the lane unit bench, the top-level bench, coverage and mutants, and the four-state reset check |
| `make ci` | `make test`, then synthesis, floorplan and global placement with their checks, and `signoff run --early` on the placed database (the CI command) |
| `make place` | The flow through global placement with the floorplan, SLVT and utilization checks |
| `make stage-balance` | Worst setup slack of every lane stage on the placed database |
| `make final` | Clock tree, routing, fill and GDS, with the utilization, SLVT and floorplan checks on the result |
| `make eco` | The scripted ECO on the routed database of `FLOW_VARIANT` (`flow/eco.tcl`): scan output buffers where a chain ends on a flop, fill under the placement blockages, slew repair, an upsized driver for each clock net with a pin over 66 ps at SS, setup and hold repair, the port hold margin, then either the grid rebuilt and every signal routed again (`ECO_ROUTE=all`, the default) or only the changed nets routed again (`ECO_ROUTE=touched`); `ECO_SPEF_SLOW` and `ECO_SPEF_FAST` may name sign-off's extraction; written as the flow variant `base_eco` |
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
