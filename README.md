# rdoq

`rdoq` is the rate-distortion-optimized quantizer of an AVS2/AVS3 video
encoder pipeline, built for the ASAP7 kit at 1.0 GHz. It takes transform
units of 4x4 to 32x32 coefficients in raster order, chooses one level per
coefficient by rate and distortion, and returns the levels in reverse zigzag
order with group flags, the last position and the TU cost. It holds four
quantize lanes, two rate engines around a permutation network, and seven SRAM
macros, in a 5:1 strip between the forward transform (south) and the entropy
coder (north).

![Layout of run R9](doc/figures/layout.png)

The picture shows R9's global-route database (`flow/layout_picture.py`,
which `make layout-picture` runs on the final database), each unit's cells
in its colour and the SRAMs outlined: the coefficient banks on the south
edge, the rate tables and the snapshot bank on the north, the engines beside
their rate tables and the lanes and the network between them.

**The block is not signed off.** The last whole `signoff` run is R5's (record
`runs/route_r5.rst`, flow of commit `4e99ed6`): its detailed route ran the
router's first pass only, and it fails routing, DRC, LVS, setup, a little
hold, slew, clock-pin slew and IR drop. Every miss stands in
`signoff/pending` with its figure. The present RTL (the engines' decision
stage changed after R7) has since been taken through the rebuilt clock tree
to global route in run R9 (`runs/route_r9.rst`, flow of commit `84b52e6`):
setup -26.8 ps and TNS -0.94 ns at SS, hold +14.6 ps at FF, no overflow,
37 of 38 tree targets met at SS and all 38 at FF, 12 clock pins over the
60 ps slew limit at TT against R5's 137. R9's detailed route, the post-route
ECO and a whole sign-off run on it have not been completed. Timing figures
rest on the SRAMs' typical-only views, derated by 10%, and are estimates.

## Targets

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Setup | 0 ps at SS, 5% OCV, 30 ps uncertainty, 1.0 GHz | global route: WNS -26.8 ps, TNS -0.94 ns (R9); sign-off: WNS -122.8 ps, 369 endpoints, TNS -9.27 ns (R5) | R9, R5 sign-off | open |
| Hold | 0 ps at every corner | global route: +14.6 ps at FF, 6,455 hold buffers (R9); sign-off: -7.1 ps at FF, 17 endpoints (R5) | R9, R5 sign-off | open |
| Port registers | within the locked bound of the mean arrival | -31.2 to +36.9 ps at SS on the functional ports, -48.4 to +43.7 ps with scan; sign-off passes | R5 | met |
| Clock tree | insertion 500 ps, spread in a unit 60 ps, skew between units 20 ps at SS (specification, section 4.1) | insertion 440.7 ps at SS, 264.2 ps at FF; 1 of 38 targets missed at SS (engine 1 spread 61.7 ps), none at FF | R9 tree | open |
| Clock-pin slew | 60 ps at TT | 12 of 20,833 pins over, worst 75.0 ps (probe on the tree, TT views, estimated parasitics); the present flow's tree (trial C15): 1 pin, `u_rate1`'s clock at 63.9 ps; sign-off on R5: 137 pins, 122.7 ps | R9 tree, C15, R5 | open |
| Slew | Liberty's and the SDC's limits | no slew, load or fanout violation at SS on R8's global route (probe, estimated parasitics); sign-off on R5: 711 pins over, worst 497 ps | R8, R5 | open |
| Global route | no overflow on M2 to M7 | no overflow, M2 at 59.3% of its tracks | R9 | met |
| Detailed route, DRC | routed, DRC clean | R9: 33,331 violations after the router's first pass (58 minutes on 12 threads, peak 44.8 GB), second pass cut off at 70% with 16,683; R5: 34,763 after its first pass, 17 of 20 judged DRC rules fail | R9, R5 | open |
| LVS | clean | 1,542 shorts | R5 | open |
| Static IR drop | 1.5% per rail (block share of 3%) | sign-off on R5: VSS 2.54%, VDD 2.20%; present grid rebuilt on a copy of R5: VSS 0.96%, VDD 0.76% | R5 | open |
| Gate-level simulation | bench passes on both netlists from every start | passes (synthesized and final netlists) | R5 | met |
| Equivalence, RTL match, structure, crossings | sign-off checks | pass on the final netlist | R5 | met |
| 32x32 latency, 4 lanes | 288 cycles | 285 cycles | bench `test=workload` | met |
| 32x32 interval, 4 lanes | 288 cycles | 258 cycles | bench `test=workload` | met |
| 32x32 latency and interval, 8 lanes | 160 cycles | 158 and 130 cycles | `tests/lanes.sh 8` | met |
| SLVT share | 35% of cells | 16.9% of 153,243 cells at global route; 20.3% final (R5) | R9, R5 | met |
| Scan | 16 chains shift on the final netlist | 16 chains, 0 mismatches | R5 final | met |
| Cells | 132,690 at synthesis (specification, section 3.7); first estimate about 52,000 | 132,690 at synthesis of the frozen RTL; 137,433 with the present RTL and AO221 and AO32 kept out (S5a), 153,243 at global route | S4, S5a, R9 | met |
| Utilization | 46% at the floorplan (+-1) | 46.93% at the floorplan with the present RTL (S5a); 47.53% after placement (P8); 49.2% final (R5) | S5a, P8, R5 | met |
| Outline | 5:1 strip, fixed at RTL freeze | die 516.024 x 104.760 um (54,058.7 um2), core 513.864 x 102.600 um | S4 | fixed |
| Region density | within 10 points of the block | west end 31.0% against 42.2% | P6 | open |
| Bench coverage | 90% of lines and branches | 100% of lines (784), 100% of branches (371) | sign-off on the present RTL and bench | met |
| Sign-off | SIGNOFF PASS | whole run made; routing, drc, lvs, slack, electrical, clocks, ir open | R5 | open |

## Open items

- Detailed routing to zero violations has not been completed. The router
  keeps a saved route's wires but spends three idle passes after every
  restart (`runs/drt_study.rst`), so the route runs in one stage and needs
  a working session of its own; synthesis to global route takes about 2.5
  hours. AO221 and AO32, whose side-by-side input fingers carried many of
  R5's M2 end-of-line violations, are now kept out of synthesis (S5a).
  R9's route ran its first pass to 33,331 violations in 58 minutes on 12
  threads, 20,465 of them on M2 with 9,327 end-of-line keep-outs, as many
  as before the ban. Its second pass reached 70% in 57 minutes at 16,683
  violations, at 47 GB and 6.6 GB of swap, and was cut off with its
  session (`runs/route_r9.rst`). The cause of M2's contest is open, and the
  route does not yet fit in a session after synthesis to global route.
- Setup: R9 misses by 26.8 ps at global route, on a coefficient input port
  path (`coef_ready`), the settle unit's total and engine 0's decision
  stage. No post-route ECO has run on this design; `make eco` has been
  tried on a small design only (`runs/eco_trial.rst`).
- Clock tree: R9's tree leaves 12 clock pins over 60 ps at TT, the clock
  gates that gate balance moved onto a trunk column buffer, and misses the
  engine 1 spread at SS by 1.7 ps. The flow now keeps gates off nets of
  eight pins and splits builder buffers whose registers lie more than 60 um
  apart (trial C15, on R9's placement): one pin is left over, the clock of
  `u_rate1` at 63.9 ps, and the spreads of engine 0 (71.0 ps) and the
  coefficient input (68.2 ps) miss at SS. C15's tree has not been taken
  through global route.
- Repair buffers: the placer's timing-driven repairs keep about 10,000
  buffers on the wide select and operand trees (`u_out/advance_settle`
  reaches 8,625 pins). Placing without them opened setup at -1,842.8 ps
  (P7a), so they stay.
- IR drop: the present grid has been analysed only on a copy of R5's final
  database with the grid rebuilt.
- Region density: the placer puts the engines beside their rate tables and
  the lanes between them, not in the plan's regions, and the west end reads
  31.0% against 42.2% (P6). With the plan's contents, the measured unit
  areas need a centre of about 341 um, which would put the east lanes past
  the banks `u_bank_a1` and `u_bank_b1`, so the bounds need the floorplan's
  macros moved or the region contents restated. Neither has been done.
- The mutant check passes on the present RTL (29 of 30 and 20 of 20
  caught, one proved equivalent, two set aside by sign-off's rule). Its
  survivor, a lane valid bit stuck at 1 that only keeps a clock gate open,
  changes no port. A probe in `make bench` catches it, and another the
  earlier survivor (a beat-3 write enable of thread buffer 0 stuck at 1);
  sign-off's flat builds cannot see either.

## Use

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3, and jemalloc
(Debian's `libjemalloc2`), which the detailed route and ECO stages load.

The test command, run by CI (`.ci/run`), is:

    make test

It runs side by side the model tests, three runs of `signoff run
signoff/rdoq.toml --only` (one for lock, design and bench, one for coverage
and one for mutants), the bench at 8 lanes, and the flow through global placement with
its checks (unconstrained endpoints, unmatched constraints, macro legality,
supplies, the floorplan and scan targets) and `signoff run --early` on the
placed database. Each part writes a log in `build/ci/`, and a table of the
parts ends the command, which fails if any part failed. In a clean clone
of commit `4d6d017` on a machine busy with a tree run, `.ci/run` took 36
minutes, set by the flow part (flow 36 minutes, mutants 23, coverage,
bench and 8 lanes 11 each).

| Command | What it does |
|---|---|
| `make model-test`, `make cases` | Reference model tests, and regeneration of `tests/cases/` |
| `make bench`, `make lanes8` | The bench at 4 lanes, and at 8 lanes |
| `make synth`, `make floorplan`, `make place` | Flow stages, each saved in `build/flow` and redone when its inputs change |
| `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | Clock tree, global and detailed route, post-route timing ECO with incremental routing, final database and GDS (`make flow` runs all) |
| `make signoff` | The whole `signoff run signoff/rdoq.toml`, both modes at every corner, on the routed database, then `make final-checks` and the four reports (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make feed-points`, `make layout-picture` | Feed points of the drop analysis (`signoff/rdoq.sources.toml`), and the layout picture from the final database |
| `make check-floorplan`, `make regions` | Floorplan targets, region density and boundary wires |
| `make fourstate`, `make scan-shift`, `make slvt-share` | Four-state outputs after reset, shift through all 16 chains, SLVT share |
| `make network-report`, `make port-clock-report`, `make clock-arrival-report`, `make utilization-report` | Wires and slack of the network stages, clock arrival at the port registers, clock arrival by unit and branch, area over the core; each has a `-fails` target |
| `make final-checks` | Scan shift, four-state outputs and SLVT share on the final database and netlist |
| `make handoff` | GDS, LEF, Liberty at SS and FF, SPEF per corner, netlist, SDC of each mode and timing reports per corner and mode in `build/handoff`, with a check of the LEF and a load of the views under a small top (SRAM figures are estimates) |

`build/` is a link to a scratch folder, made by hand and not committed.

## Documents

- `doc/specification.rst`: the block specification, algorithm, floorplan and clocking
- `doc/interface.rst`: ports, beats, registers and ordering rules
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: notes for the chip integrator
- `runs/`: the run table and a record of each run that decided something
