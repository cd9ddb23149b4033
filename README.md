# SNOWCAP-MRF

SNOWCAP-MRF is the edge-preserving regularizer engine of a CT reconstruction core. For each issued voxel it returns the
q-GGMRF potential, influence and curvature sums over the voxel's 26 neighbours (p = 2; q, sigma and T programmable),
each term weighted by a programmed neighbour weight. It is one flat ASAP7 hard macro with four 256 x 64 slice SRAMs and
one 128 x 64 weight SRAM, timed at 889 ps (1.125 GHz) at SS.

![Routed layout](runs/r22s_base_eco.png)

The picture shows release 2.0's routed layout after the timing ECO in release 2.2 (run `r22s`): slice SRAMs on the
west, the weight SRAM on the east, the lane in green, the window and slice logic in orange and the configuration unit
in purple. The white strips in front of the SRAM pins were kept free of logic by placement blockages.
[runs/r2s.rst](runs/r2s.rst) draws the clock tree of the same floorplan over the placement.

**Status: release 2.2 is signed off. One `make signoff` (run `r22s`) gave `SIGNOFF PASS` with `--release` for
release 2.0 and for the compact derivative, both with the configuration port's fix, and nothing of either is open.**
Release 2.2 is commit `2d5102f`. It mends three faults of releases 2.0 and 2.1:

- a request held high through a reset of `clk_cfg` was taken again after the release, from cleared staging registers;
- the loader's tag age assertion fired in scan shift and at time 0;
- no sign-off mode timed the switching of `scan_en`.

Run `r22s` ([runs/r22s.rst](runs/r22s.rst)) is `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean clone of
`2d5102f` with an empty `build/`, in a folder where sign-off's `lock` check finds the locked files to compare. From
one synthesis it built both configurations side by side, release 2.0 on 8 threads and the derivative on 7, each
through GDS, the timing ECO, the scan flush, sign-off, and its views and reports, in 1 hour 53 minutes with exit
status 0. Sign-off gave `SIGNOFF PASS snowcap_mrf: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults` and `SIGNOFF PASS snowcap_mrf_compact: 29 passed` (the same checks not applicable), `lock` included, and the
views of both were built and read back. `signoff/pending` holds no row of either configuration.

Release 2.0 is commit `aad048c` (run `r2s`, [runs/r2s.rst](runs/r2s.rst)) and release 2.1, which added the compact
derivative, is commit `1bea7f0` (run `r21`, [runs/r21.rst](runs/r21.rst)). Both carry the configuration port's fault.
Release 1.2 is commit `2c4ca40` (run `full7`), and releases 1.0 to 2.1 stay buildable from their commits.

**Release 3.0, a 1.25 GHz speed grade, is under way and not signed off.** The grade closes the same function at
800 ps at SS, with 26 cycles a voxel and release 2.0's outline and pins, so that the parent can place either grade in
one footprint (doc/spec.rst, "1.25 GHz grade"). Release 2.0's RTL at 800 ps missed every one of its 20 lane stages by
30 to 81 ps after the tree stage's repair, and no endpoint outside the lane (run `fast_rtl20`,
[runs/fast_rtl20.rst](runs/fast_rtl20.rst)), so the grade's own files in `rtl/fast/` cut each unit of the lane once
more, 25 stages and a latency of 64 cycles. Its first trial `fast_t1` ([runs/fast_t1.rst](runs/fast_t1.rst)), from
commit `9e5d823`, met setup at the tree stage (+9.73 ps) and at global routing (+10.06 ps on the router's estimates)
with no overflow, routed to 0 violations, and read +22.61 ps of setup at SS and +11.20 ps of hold at FF on sign-off's
extraction, with every lane stage within the 160 ps window; its timing ECO balanced the clock branches and ended at 0
router markers. Sign-off of that layout with `--record` gave `SIGNOFF OPEN snowcap_mrf_fast: 24 passed; open: bench,
coverage, mutants, gatesim`, all four on the locked bench's `reset_cfg` fault, with setup +10.94 ps at SS, hold
+8.03 ps at FF, 66.56 mW and every goal met; the views were not built. The grade's `reset_cfg` bench run fails in the
locked testbench (below), so sign-off's bench, coverage and mutant checks of the grade stand open in `signoff/pending`.
The grade shares the configuration port and the loader with release 2.0, so it has their fixes in its RTL, but its
trial layout was built before them. CI holds release 2.0's synthesized netlist and both 1.125 GHz configurations'
floorplan and placed databases to run `r22s`'s, byte for byte.

![Routed layout of the compact derivative](runs/r22s_compact_eco.png)

The picture shows the compact derivative's routed layout after the ECO in run `r22s` (`compact_eco`): the slice SRAMs
as a 2 x 2 block on the west with their pin edges facing a 26 um spine between the columns, and the weight SRAM on the
east, in the same colours.

## Targets and measured results

Release 2.0's figures are those of release 2.2, run `r22s` (sign-off of `signoff/snowcap_mrf.toml` on `base_eco`,
built and signed off at `2d5102f`, and `make reports` in the same run); release 1.2's
are from run `full7` at `2c4ca40`. The clock figures are the project's clock report (`make clock-report`) on sign-off's
extraction with the 5% derate, with sign-off's own figures in brackets. [runs/r22.rst](runs/r22.rst), whose layout
`r22s` built again to the same figures, sets them beside run `r2s`'s, the layout of release 2.0 before the
configuration port's fix.

| Target (specification) | Release 2.0 (`r22s`) | Release 1.2 (`full7`) | Source |
|---|---|---|---|
| Function bit-exact with the reference model | 12 of 12 bench runs pass, `test=jumps` included, on the RTL and on the synthesized and routed netlists; `test=tag_age` passes in `make gate-checks` | 12 of 12 on the patched copy | sign-off; `make gate-checks` |
| Tag age at most 1,023 (loader assertion) | highest 1,023 (`test=tag_age`), 1,016 (`test=jumps`); the assertion fails release 1.1's loader | no run near the bound | `make gate-checks`, `make tag-age-fault` |
| A request held through a `clk_cfg` reset is not taken until `cfg_req` has been seen low; no assertion fires in scan shift | `drain`, `launch`, `acked`, `lowered` and `scan_shift` pass, `scan_shift` from 8 random power-up states too; without the fixes the held-request runs fail and the shift stops at the tag age assertion | no test | `make reset-scan`, `make reset-scan-fault` |
| Throughput: one voxel per ceil(26 / LANES) cycles | 26.00 cycles at `LANES = 1` | 26.00 | bench `test=workload` |
| Latency at most 43 + interval (69 at one lane), constant | 59 cycles in the bench; 59 on each of 1,024 indices on the routed netlist | 59 on each of 1,024 indices | sign-off bench, `make latency-report` |
| About 50,000 cells; `LANES` 1 to 4 nearest to it | 67,330 placed (64,034 at synthesis) | 70,038 placed | sign-off |
| Setup at SS, 889 ps, 5% OCV, 27 ps uncertainty | +13.98 ps (TT +225.9, FF +276.3), TNS 0; shift mode +5,093.6 ps, on a path from `scan_en` | +17.99 ps | sign-off |
| Hold at SS, TT and FF | +8.14 ps at FF, +19.0 at TT, +30.9 at SS, in both modes | +6.40 ps at FF | sign-off |
| Stage balance: every lane stage within 178 ps of zero slack | 20 of 20 stages pass, propagated clocks | 20 of 20 | `make stage-balance-final` |
| SLVT at most 25% of cells | 22.3% | 21.6% | `scripts/slvt_share` |
| Starting utilization 56%, outline 3:2 | die 179.010 x 119.340 um, 56.21% at the floorplan, 58.00% routed | same outline, 59.25% | `scripts/utilization` |
| Port budgets (445, 355, 355 ps; 4.5 ns) | met; port skew 12.6 ps | met; 21.0 ps | sign-off |
| Clock pin slew at most 60 ps at TT | 35.7 ps (48.6 at SS) | 32.0 ps | clock report, sign-off |
| `clk_core` mean insertion at SS at most 260 ps | 237.6 ps (218.2) | 320.8 ps (298.3) | clock report, sign-off goal |
| `clk_core` skew at most 40, 30, 25 ps at SS, TT, FF | 28.7, 20.0, 15.8 ps (24.8) | 61.7, 45.5, 36.4 ps (59.1) | clock report, sign-off goal |
| Each branch within 10 ps of the ungated mean, SS, TT, FF | +5.1, +5.0, +5.7 ps | -34.5, -27.5, -24.0 ps | clock report |
| Hold buffers at most half of release 1.2's | 1,894 (SRAM 593, scan 485, ports 608, functional 208) | 4,405 | `make hold-report` |
| Power below release 1.2's 60.15 mW, clock group reported | 58.224 mW, clock group 2.926 mW (estimate) | 60.15 mW, 4.75 mW | sign-off, `make power-report` |
| `clk_cfg` mean arrival within 10 ps of release 1.2 | 179.9, 128.9, 100.7 ps at SS, TT, FF | 179.3, 128.5, 100.4 ps | clock report, sign-off goals |
| Pins and outline equal release 1.2's | equal: outline and all 297 pins | reference listing `tests/cases/abstract_release_1_2.txt` | `make abstract-check` in `make views` |
| Signals on M1 to M7, power on M8 and M9 | routed on M2 to M7, 253,944 um; sign-off: 0 router violations, 0 DRC markers in 44 windows; the ECO's router report: 0 markers | 252,886 um; 0 and 0 | sign-off, `flow/eco.tcl` |
| Static IR drop at most 3% (grid designed for 2%) | 1.909% (estimate: typical SRAM views) | 1.675% | sign-off |
| Coverage 90% of lines and branches | 100% of lines, 98.3% of branches | the same | sign-off |
| Mutants: 85% overall, 70% in control | 90.0% (27 of 30) and 95.0% (19 of 20), survivors 15, 25, 30 and 97 (15, the held-open exp2 gate, set aside in some draws and counted in this one) | 93.3% (28 of 30) and 95.0% in `full7`'s draw | sign-off |
| Scan: nine chains, shift at 100 MHz | 5,345 flops in 9 chains, ordered by clock leaf, all flushed and read back; the RTL shifts with every assertion on (`make reset-scan`) | the same, in location order | `make scan-flush` |
| Electrical rules, LVS, locked limits | pass, the `lock` check comparing the locked files in the run | pass | sign-off |
| GDS, LEF, Liberty, netlist, SPEF, SDC | built and read back, 7 of 7; every Liberty port 2.6 to 4.4 ps more pessimistic than flat timing | built and read back, 7 of 7 | `make views` |

`signoff/pending` holds no row of release 2.0 or of the derivative. `runs/signoff.csv` holds the figures that run `r2a` recorded
(`--record`), with the four figures of the constraint checks renewed on run `r22`'s routed layout, which `r22s` built
again; `r22s`'s `record` check held its figures within 2% of them in both configurations.

## Targets of the compact derivative

Figures of release 2.2, run `r22s` (sign-off of `signoff/snowcap_mrf_compact.toml` on `compact_eco`, built and
signed off at `2d5102f`, and `make reports` in the same run), with release 2.0's from the same run beside them. Times
are in ps; clock figures are the project's clock report on sign-off's extraction, with sign-off's own figures in
brackets. [runs/r22.rst](runs/r22.rst) sets them beside release 2.1's (run `r21`).

| Target | Compact derivative (`r22s`) | Release 2.0 (`r22s`) |
|---|---|---|
| Die at most 18,500 um2, aspect 1.49 to 1.51 | 166.104 x 110.700 um, 18,387.7 um2, 1.5005 | 179.010 x 119.340 um, 21,363.1 um2 |
| Starting utilization 65% within one point; free-row density | 65.60%; 64.8% at the floorplan, 65.0% placed, 67.6% routed | 56.21%; 52.7%, 52.9%, 55.1% |
| Setup and hold at SS, TT and FF | setup +6.47 / +234.0 / +281.8, hold +29.7 / +17.3 / +8.41 | +13.98 / +225.9 / +276.3, +30.9 / +19.0 / +8.14 |
| `clk_core` mean insertion at most 260 at SS | 240.7 (221.2) | 237.6 (218.2) |
| `clk_core` skew at most 40, 30, 25 at SS, TT, FF | 22.5, 17.4, 16.7 (20.5) | 28.7, 20.0, 15.8 (24.8) |
| Each branch within 10 of the ungated mean | +6.2, +5.5, +5.8 | +5.1, +5.0, +5.7 |
| Hold buffers added by the flow, at most 2,202 | 1,970 (SRAM 657, scan 491, ports 652, functional 170) | 1,894 |
| Power at most 58.17 mW, clock group reported | 58.167 mW, clock group 2.894 mW (estimate) | 58.224 mW, 2.926 mW |
| Port budgets, slew, capacitance, fanout | met; port skew 10.8, clock pin slew 38.1 at TT | met; 12.6, 35.7 |
| SLVT at most 25% | 22.0% | 22.3% |
| Static IR drop at most 3% | 1.541% (estimate) | 1.909% (estimate) |
| Latency, throughput, stage balance | 59 cycles on each of 1,024 indices, 26.00 cycles a voxel, 20 of 20 stages at 6.5 to 65.2 | 59, 26.00, 20 of 20 at 14.0 to 63.8 |
| Routing | no global-routing overflow; sign-off 0 router violations and 0 DRC markers in the windows that its deck samples; the ECO's router 0 markers after routing every signal again | the same, the ECO routing the changed nets |
| Views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, all read back; Liberty 1.1 to 6.4 more pessimistic than flat; outline and pins equal to its own listing, in release 1.2's names, sides, order and layers | 7 of 7, 2.6 to 4.4 |
| SIGNOFF PASS with `--release` on both configurations | `SIGNOFF PASS snowcap_mrf_compact: 29 passed` | `SIGNOFF PASS snowcap_mrf: 29 passed` |
| `make signoff` of both side by side within about 4.5 hours | met: 1 hour 53 minutes from a clean clone, synthesis included; the derivative ended at 19:12:24, after 1 hour 51 minutes on 7 threads | release 2.0 ended at 18:59:55, after 1 hour 39 minutes on 8 threads |

The derivative's power is 0.003 mW under the bar, on typical SRAM views (an estimate).

## Targets of the 1.25 GHz grade

Release 3.0 is under way, so several of the grade's targets have no figure yet. The figures are those of trial
`fast_t1` at commit `9e5d823` ([runs/fast_t1.rst](runs/fast_t1.rst)): its routed layout on sign-off's extraction
before the timing ECO, read by the project's reports, and the grade's benches at that commit. Release 2.0's are from
run `r21` (`r2s`'s layout). Times are in ps.

| Target | 1.25 GHz grade | Release 2.0 (`r21`) |
|---|---|---|
| `clk_core` 800 ps at SS, 27/8 ps uncertainty, 5% derate; `sl_` 400, `vi_` and `res_` 320 ps, `cfg_` 4.5 ns | constraints `constraints/func_fast.sdc`; CI's early check passes its SDC | 889 ps; 445, 355, 4.5 ns |
| Setup and hold at SS, TT and FF, both modes | sign-off: setup +10.94 / +158.4 / +213.2, hold +28.1 / +16.3 / +8.03 (slack 36 of 36) | +13.36 / +235.4 / +280.7, hold +26.8 / +17.8 / +8.26 |
| SLVT at most 25% | 20.5% routed | 22.8% |
| Latency constant and at most 69, 26.00 cycles a voxel | 64 cycles on every result of the RTL bench, 26.00 cycles | 59, 26.00 |
| Every lane stage within 160 ps of zero slack | 25 of 25 routed, +22.6 to +115.6 (+7.6 to +101.0 at the tree stage) | 20 of 20 within 178 ps |
| `clk_core` mean insertion at most 260 at SS, skew at most 40, 30, 25 at SS, TT, FF, branches within 10 | routed, before the ECO: 238.9 mean, skew 33.4 / 25.6 / 21.7; the ECO put every branch within -6.2 to +7.8 at SS | 239.0, 24.4 / 19.3 / 17.4, +7.6 |
| Hold buffers added by the flow at most 2,202 | 2,119 (SRAM 584, scan 542, ports 692, functional 301), all added by global routing; detailed routing and the ECO added none | 1,937 |
| Cell power at most 46.2 mW (0.963 nJ a voxel), sign-off's figure at most 67.0 mW | 45.76 mW (0.952 nJ), 66.56 mW, clock group 4.23 mW (estimate: typical SRAM views) | 39.67 mW (0.917 nJ), 58.17 mW |
| Release 2.0's die and pins, abstract equal to release 1.2's listing | die 179.010 x 119.340 um, 56.07% starting utilization; abstract not yet built | equal |
| At most 100,000 cells | 61,864 at synthesis, 64,839 routed | 63,503, 67,041 placed |
| No overflow before detailed routing; routing and DRC clean | no overflow at global routing (15.72% usage); detailed routing to 0 violations in 60 minutes; the ECO's router report at 0 markers; sign-off's routing and DRC checks not yet finished | clean |
| Bench, coverage, mutants, gate checks, tag age, four-state, scan flush on the grade | lane bench, 11 of 12 bench runs, 12 of 13 gate-check runs (`tag_age` 1,023) and the four-state check pass; `reset_cfg` fails in the locked bench; sign-off's coverage and mutants cannot run (below); scan flush not yet run | all pass |
| Static IR drop at most 3% | 1.966% (estimate: typical SRAM views) | 1.406% (estimate) |
| SIGNOFF PASS with `--release` on `snowcap_mrf_fast` | not yet: `SIGNOFF OPEN snowcap_mrf_fast: 24 passed; open: bench, coverage, mutants, gatesim` (the locked bench's fault); goals 11 of 11 | `SIGNOFF PASS snowcap_mrf` |

The grade's `test=reset_cfg` stops at `vi_ready low 34 cycles after entry 15` in the locked testbench. The bench allows
a late `vi_ready` only while its own register write is outstanding, while after a `clk_cfg` reset the core correctly
finishes a `Q` write that waits for the pipeline to drain; release 2.0's RTL fails the run the same way at 800 ps, and
at 889 ps with 21 of 40 seeds other than the default. The bench's resets fired in mid-transfer also keep 48 cycles,
below the grade's shortest reset of 50. Because sign-off's coverage and mutant checks need every run to pass, they do
not run on the grade; the same checks on a scratch copy of the grade's file list without `reset_cfg` (outside the
repository) gave 100% of lines, 98.4% of branches, and 27 of 30 and 19 of 20 mutants, with survivors 8 (one bit of
the reciprocal's 3 c2 table), 16 (the exp2 gate held open by its reset), 25 and 97. These items stand in
`signoff/pending` and doc/verification.rst.

## Clock tree of release 2.0

The tree builder builds only `clk_cfg`. The tree of `clk_core` is built by `flow/clock_tree.tcl` from the placed
registers: a root buffer at the port, a trunk buffer at the register centroid, four upper-level buffers, sixteen taps,
and below each tap the branches, each one first cell (a clock gate, a copy of one, or a buffer for ungated registers)
with up to four leaves of up to 28 registers (gates over 84 registers are copied; the `ICG*DC` gates are not used).
`flow/clock_balance.tcl` sizes taps, first cells, leaves and SRAM clock buffers to one mean arrival at SS, and
`flow/scan_order.tcl` orders each scan chain by clock leaf. On the routed layout, the timing ECO of `make signoff`
sizes again each branch that sign-off's extraction puts more than 5 ps from the ungated mean at SS
(`flow/branch_eco.tcl`). The trials and the
bars that they met are in [runs/tree_trials.rst](runs/tree_trials.rst), and the parent's new arrival table in
doc/integration.rst, "Release 2.0".

## Estimates, and what was not run

- The SRAM views are typical only, so every figure that involves the SRAMs is an estimate: timing through them, the
  SRAM arcs in the Liberty views, power (34.3 mW of the 60.15 mW is the SRAMs') and IR drop.
- Power comes from a workload run without cell delays, so glitch power is left out.
- LVS: the kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and extracted no device;
  the SRAMs are black boxes taken as their LEF pins. DRC ran the kit's deck on 44 of the die's 216 windows, with the
  SRAMs as black boxes, and does not judge 21,414 markers (18,933 on the derivative) in 17 rules that stock blocks
  break too. The kit has no antenna rules.
- The equivalence and RTL checks compare the netlists with `scan_en = 0` and leave the scan outputs out; `make
  scan-flush` tests the chains. Some compare points of the RTL check rest on random cycles, not a proof.
- The Liberty models carry a margin of 3.5 ps on every arc for the RC line from each clock pin to its first buffers,
  which a Liberty pin cannot carry. They are compared with flat timing only under the driver and load of the block's
  constraints (doc/integration.rst, [runs/liberty.rst](runs/liberty.rst)).
- Three mutants survive, and a fourth, the held-open exp2 gate, is set aside by rule in some draws, each with its reason
  in doc/verification.rst.
- In run `r22s` the timing ECO of release 2.0 resized 90 clock cells for branch balance and routed again the 137
  changed nets and 1,104 more whose M1 or M2 guides overlap the changed cells, in 20 minutes with its GDS; the
  derivative's resized 120 clock cells and routed every signal net again, in 31 minutes. The ECO reads the router's
  own report after each route and fails on any marker left; neither left one. Routing only the changed nets of the
  derivative left 264 markers in run `r22` (runs/r22.rst), whose cause was not found. Sign-off's routing check holds
  nets with a non-default rule to the LEF's spacing, not to the rule's, so only the router's report judges the double
  spacing of the clock nets on M4 to M7.
- The tree stage balances on placement estimates with every clock wire on M2 and M3, which is right for the leaves and
  pessimistic for the upper levels; the ECO finishes the balance at SS only, on sign-off's extraction, and TT and FF
  follow from the clock report.
- Sign-off's DRC deck runs on 44 of the die's 216 windows, and each layout of `r22s` was checked in one draw. Tree trial
  `r2d`, with the same tree settings and the same slacks after the tree's repair, routed on 4 threads, found no marker
  in three draws.
- The weight SRAM's clock in `r22s` arrives 5.6 ps before the register mean at SS (3.1 at TT, 1.8 at FF), against the
  specification's design value of 0 to 10 ps late; it helps hold into that SRAM and costs setup only on its inputs.
- Run `r2a` was placed from commit `32c420d`, before the assertion entered the loader; the two synthesized netlists are
  identical but for source-line attributes.
- The flow's final report no longer runs its own IR analysis, which used default activity and gave 34.6% at 325 mW.
  Sign-off's IR check is the only IR figure.
- `make signoff` runs both configurations side by side: in `r22s` the machine held up to 42.5 GB of its 47 GB while
  both ECOs ran, with 5.8 GB left free. A machine with less memory
  must run `make signoff-layout` of each configuration in turn.
- The detailed placer keeps every pin mouth empty, although each is a partial blockage at 50%
  (runs/compact_trials.rst). `scripts/utilization` counts the mouths whole in the free-row density.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | Model checks, generated files against the committed ones, the lane unit bench, the top-level bench, the clock-gate checks with the tag age probe, the tag age fault run, the reset and scan bench and its fault run, coverage and mutants, and the four-state reset check |
| `make ci` | `vectors-check`, then the tests beside synthesis and floorplan, global placement of release 2.0 beside the compact derivative's floorplan and global placement, and the placement checks beside `signoff run --early` on each placed database, each step logged in `build/ci` (the CI command) |
| `make place` | The flow through global placement with the floorplan, SLVT and utilization checks. `FLOW_VARIANT=compact` (or any variant named `compact*`) builds the compact derivative from `flow/compact.mk` and base's synthesized database, and `scripts/check_floorplan --config` reads each configuration's targets |
| `make stage-balance` | Worst setup slack of every lane stage on the placed database (`BALANCE_CELLS=1` adds each stage's fan-in cone cells and SLVT share) |
| `make final` | Clock trees, routing, fill and GDS, with the utilization, SLVT and floorplan checks on the result |
| `make clock-report-tree` | The clock report of the tree stage (`4_1_cts.odb`) at SS, TT and FF on placement estimates (`build/reports/FLOW_VARIANT/clock_tree_*.txt`) |
| `make extract` | Sign-off's extraction of the routed layout at each corner (`build/signoff/extract`, the derivative's in `build/signoff/compact/extract`) |
| `make eco` | The scripted ECO on the routed database (`flow/eco.tcl`), written as the flow variant `base_eco`. It passes the layout on unchanged when the extraction that `ECO_SPEF_SLOW` and `ECO_SPEF_FAST` name shows no violation; otherwise it sizes again the clock branches more than 5 ps off the ungated mean at SS, buffers scan outputs, splits slew nets, upsizes clock drivers over 66 ps at SS, repairs setup and hold to the ECO's margins, and routes again either every signal (`ECO_ROUTE=all`) or the changed nets (`ECO_ROUTE=touched`) |
| `make signoff` | Everything from a clean checkout, for release 2.0 (`base`, on `NUM_CORES`) and the compact derivative (`compact`, on `COMPACT_CORES`, default 7) side by side from one synthesis, each with its log in `build/logs`: GDS, extraction, the timing ECO (`base_eco`, routing the changed nets again, and `compact_eco`, routing every signal again), the scan shift test and every sign-off check in both modes on that layout, then its views and reports (`make signoff-layout` runs one configuration) |
| `make views` | The hand-off views of the layout that `LAYOUT` names in `build/views/LAYOUT/`, on sign-off's extraction (`PARASITICS`, default `build/signoff/full/parasitics`): early and late Liberty models and the SDC of each mode at SS and FF, the abstract LEF (held to release 1.2's pins and outline by `make abstract-check`, and the derivative's to release 1.2's pin names, directions, layers, sides and order), GDS, netlist and SPEF, each read back, with every port of each model timed against the netlist |
| `make reports` | Stage balance and result latency into `build/views/LAYOUT/`; clock reports of the routed layout and of the tree stage, hold buffers, power groups and worst paths into `build/reports/LAYOUT/` |
| `make hold-report` | The hold buffers of `LAYOUT` by class (SRAM inputs, scan shift, input ports, functional) and by the first stage database that holds them, read from the stage databases of `FLOW_VARIANT` and the ECO variants in `HOLD_ECO` (`build/reports/LAYOUT/hold_buffers.txt`) |
| `make power-report` | OpenSTA's power groups of `LAYOUT` at the workload, with the clock group split into clock buffers, clock gates and dummy loads, on the TT extraction and workload activity of its sign-off (`PARASITICS`, `ACTIVITY`) (`build/reports/LAYOUT/power_groups.txt`) |
| `make views-record` | The record of the views and reports (`snowcap_mrf_views.txt`), after both |
| `make congestion-map` | Global routing of `MAP_ODB` (default the variant's `5_1_grt.odb`) again with the flow's layers, its overflowing edges (`build/reports/MAP_NAME/congestion.rpt`) and a picture of the congestion (`build/pictures/MAP_NAME_congestion.png`) |
| `make gate-checks` | Every bench run again, and `test=tag_age`, with the clock-gate checks bound into the lanes and the window and the tag age probe into the loader |
| `make tag-age-fault` | `test=jumps` on release 1.1's loader, which must stop at the tag age assertion |
| `make reset-scan`, `make reset-scan-fault` | The reset and scan bench: `cfg_req` held high through a minimum `rst_cfg_n` pulse in three cases, a request raised as the reset ends, and a scan shift with assertions on, from eight random power-up states too; then the same bench on the port and loader without their fixes, where the three held-request runs must fail and the shift must stop at the tag age assertion |
| `make scan-flush-faults` | The scan shift test on eight bad inputs, each of which must fail |
| `FLOW_VARIANT=fast` | Any target above for the 1.25 GHz grade (`flow/fast.mk`, `design_fast.json`, `signoff/snowcap_mrf_fast.toml`): its own synthesis, constraints and power limits, and its benches at 800 ps on `tests/cases/fast` in `build/fast` |
| `make grade-copies`, `make grade-copies-faults` | The grade's gate checks and lane package against the locked files, which they may differ from only in the lane's groups, `LANE_STAGES` and `LANE_WEIGHT_DELAY`, and the same check on 18 changed copies, each of which must fail |
| `make release-check`, `make release-check-fault` | Release 2.0's synthesized netlist and both 1.125 GHz configurations' floorplan and placed databases against run `r22s`'s hashes (`tests/cases/release_2_2.md5`), and the same check on a changed hash, which must fail |

The test command is `make ci`, run by `.ci/run` on 8 threads for release 2.0 and 7 for the derivative, with the grade's
tests, synthesis and floorplan on 7 more threads beside release 2.0's, and its global placement and checks after release
2.0's global placement. On a clean clone of `337dbbb` with an empty `HOME` it passed its 30 steps in 601 s (10.0
minutes), with no other run on the machine.
The grade's coverage and mutants are left out of CI (they cannot run, see above), as are its routing and sign-off.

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
- [runs/runs.rst](runs/runs.rst): run table and records, with [release 1.2's baseline](runs/baseline_1_2.rst), the [tree trials](runs/tree_trials.rst) [run `r2a`](runs/r2a.rst), the release runs [`r2r`](runs/r2r.rst) and [`r2s`](runs/r2s.rst), the compact derivative's [floorplan trials](runs/compact_trials.rst) and [run `compact_c2`](runs/compact_c2.rst), release 2.1's run [`r21`](runs/r21.rst), release 2.2's runs [`r22`](runs/r22.rst) and
  [`r22s`](runs/r22s.rst) (the release run), and the 1.25 GHz grade's measurement [`fast_rtl20`](runs/fast_rtl20.rst) and trial [`fast_t1`](runs/fast_t1.rst)
