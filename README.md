# rdoq

`rdoq` is the rate-distortion-optimized quantizer of an AVS2/AVS3 video
encoder pipeline, built for the ASAP7 kit at 1.0 GHz. It takes transform
units of 4x4 to 32x32 coefficients in raster order, chooses one level per
coefficient by rate and distortion, and returns the levels in reverse zigzag
order with group flags, the last position and the TU cost. It holds four
quantize lanes, two rate engines around a permutation network, and seven SRAM
macros, in a 5:1 strip between the forward transform (south) and the entropy
coder (north).

![Layout of run R9e](doc/figures/layout.png)

The picture shows R9e's final database (`flow/layout_picture.py`,
which `make layout-picture` runs on the final database), each unit's cells
in its colour and the SRAMs outlined: the coefficient banks on the south
edge, the rate tables and the snapshot bank on the north, the engines beside
their rate tables and the lanes and the network between them.

**Release 1.0 (commit `de79633`) is not signed off.** Its release run R11 (`runs/release_1_0.rst`), `make signoff` from a clean build, rebuilt R9d's route and the ECO of R9f; before its routing check ended, sign-off passed setup at SS and every check but two: hold at SS misses by 0.14 ps on one scan input, and 6 clock pins exceed 60 ps at TT. The rest of this paragraph and the table are from R9e.

**Earlier state.** The best routed database is run R9e
(records `runs/route_r9.rst`, sections 4 and 5, and `runs/handoff_r9e.rst`):
R9's global route (flow of commit `84b52e6`) routed to no router violation
(R9d), then the post-route ECO of commit `494c7bd`, which repairs by
threshold-voltage swaps alone, and the final and GDS stages. The whole
`signoff` run on it gives SIGNOFF FAIL with two checks open: setup misses
by 4.3 ps at SS on 2 endpoints of engine 0's decision stage, where every
cell is already SLVT, and 8 register clock pins exceed the 60 ps clock-pin
slew limit at TT. Routing, DRC, LVS, parasitics, hold at every corner,
slew and capacitance, IR drop, equivalence, gate-level simulation, bench,
coverage and mutants pass, and the project's scan, four-state and SLVT
checks pass on the final database. Each miss stands in `signoff/pending`
with its figure. The release run (the whole `make signoff` from a clean
build) has not been made: the flow takes about 7 hours here. Timing and
power figures rest on the SRAMs' typical-only views, derated by 10%, and
are estimates.

## Targets

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Setup | 0 ps at SS, 5% OCV, 30 ps uncertainty, 1.0 GHz | sign-off: WNS -4.3 ps, 2 endpoints, TNS -8.5 ps after 166 threshold-voltage swaps (R9e); routed, before the ECO: -27.7 ps on 32 endpoints (flow extraction) | R9e | open |
| Hold | 0 ps at every corner | sign-off: +0.08 ps at SS, +5.0 ps at TT, +3.2 ps at FF, both modes (R9e); routed, before the ECO: -4.7 ps on two scan inputs (flow extraction) | R9e | met |
| Port registers | within the locked bound of the mean arrival | -22.7 to +29.3 ps at SS on the functional ports, -28.3 to +29.3 ps with scan; sign-off passes (29.3 ps against 50) | R9e | met |
| Clock tree | insertion 500 ps, spread in a unit 60 ps, skew between units 20 ps at SS (specification, section 4.1) | routed: insertion 432.2 ps at SS, 268.3 ps at FF; 6 of 38 targets missed at SS (engine 0 spread 78.7 ps, engine 1 60.2, lane 3 68.7, three coefficient-input-to-lane pairs up to 23.9), 3 at FF | R9e | open |
| Clock-pin slew | 60 ps at TT | sign-off: 8 of 20,536 pins over, worst 77.2 ps (R9e, R9's tree); the present tree stage (C15) at global route: 15 pins over, worst 83.3 ps, not routed | R9e, R10 | open |
| Slew, capacitance | Liberty's and the SDC's limits | sign-off: 0 pins over at every corner, worst 314.5 ps against 320 at SS; every port buffered | R9e | met |
| Global route | no overflow on M2 to M7 | no overflow, M2 at 59.3% of its tracks | R9 | met |
| Detailed route, DRC | routed, DRC clean | router: 0 violations after 7 passes, 3 h 7 min on 14 threads (R9d); sign-off: routing (0 opens, 0 shorts, 0 rule violations) and DRC pass | R9e | met |
| LVS | clean | sign-off: 0 shorts, 0 of 148,649 nets open (the kit has no LVS deck: metal and vias traced to the cells' pins) | R9e | met |
| Static IR drop | 1.5% per rail (block share of 3%) | sign-off: VSS 0.95% (6.64 mV), VDD 0.75% (5.25 mV), worst at `u_bank_b0` (estimate: SRAM powers as given) | R9e | met |
| Workload power | estimate | 63.1 mW at TT on `test=workload` (sign-off, SRAMs on typical views) | R9e | estimate |
| Gate-level simulation | bench passes on both netlists from every start | passes (synthesized and final netlists) | R9e | met |
| Equivalence, RTL match, structure, crossings | sign-off checks | pass on the final netlist | R9e | met |
| 32x32 latency, 4 lanes | 288 cycles | 285 cycles | bench `test=workload` | met |
| 32x32 interval, 4 lanes | 288 cycles | 258 cycles | bench `test=workload` | met |
| 32x32 latency and interval, 8 lanes | 160 cycles | 158 and 130 cycles | `tests/lanes.sh 8` | met |
| SLVT share | 35% of cells | 17.5% of the final cells (`make slvt-share`) | R9e | met |
| Scan | 16 chains shift on the final netlist | 16 chains, 0 mismatches (`make scan-shift`) | R9e | met |
| Cells | 132,690 at synthesis (specification, section 3.7); first estimate about 52,000 | 132,690 at synthesis of the frozen RTL; 137,433 with the present RTL and AO221 and AO32 kept out (S5a), 153,243 at global route (R9); 148,211 cells of the three threshold flavours in the final database (R9e) | S4, S5a, R9, R9e | met |
| Utilization | 46% at the floorplan (+-1) | 46.93% at the floorplan with the present RTL (S5a); 47.53% after placement (P8); 49.63% final, standard cells, taps and macros (R9e) | S5a, P8, R9e | met |
| Outline | 5:1 strip, fixed at RTL freeze | die 516.024 x 104.760 um (54,058.7 um2), core 513.864 x 102.600 um | S4 | fixed |
| Region density | within 10 points of the block | west end 31.0% against 42.2% | P6 | open |
| Bench coverage | 90% of lines and branches | 100% of lines (784), 100% of branches (371) | sign-off on the present RTL and bench | met |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on R9e: 22 checks pass; slack (setup) and clocks (clock-pin slew) open; routing, lvs, parasitics and electrical failed only on their stale pending rows, since removed | R9e | open |

## Open items

- The whole flow does not fit in one working session yet. On this machine
  synthesis to global route takes about 2 hours 10 minutes and the detailed
  route a little over 3 hours (R9d: first pass 51 minutes, second 73, third
  36, then 19 minutes to 0); with the ECO, final stages and a whole
  sign-off run (72 minutes on 14 jobs for R9d) that is about 7 hours.
  A restarted router spends whole passes checking before it repairs
  (`runs/drt_study.rst`), so the route is not split. Cell padding did not
  make the router's passes cheaper on a single lane (same section 3.2).
- Setup: 2 endpoints of engine 0's decision stage (`d_chosen[33]` and
  `[34]`) miss by 4.3 ps at SS after the ECO. Every cell on both paths is
  SLVT, registers included, so no threshold-voltage swap is left; the
  launching state register's clock arrives 75 ps after the capturing one.
  A larger cell on the path needs routing, which the ECO leaves out
  (`RDOQ_ECO_ROUTE = 0`) because routing again after an ECO costs two to
  three of the router's passes here (`runs/drt_study.rst`, section 3.3).
  Less skew between the decision stage's registers is the other way: a
  probe that swapped the launching leaf clock buffer to SLVT took setup to
  -1.2 ps, and each capturing leaf buffer to RVT cleared its own endpoint,
  with hold unchanged (`runs/route_r9.rst`, section 5.5). No ECO step makes
  these swaps yet.
- ECO stage: the threshold-voltage step crashes the OpenROAD session
  (signal 11) at random after its swaps: in the rounds, or with the global
  router set up on the exit, in six of nine runs on R9d, whether the
  swaps are made through the timer or on the database
  (`runs/route_r9.rst`, sections 5.1 and 5.4). One run of the present
  form wrote a database identical to R9e's and exited cleanly; the next
  crashed. Until the cause is found, `make eco` cannot be relied on, and a
  release run would stop there. R9e's database itself came from a run that
  crashed on its exit after writing it.
- Clock tree: R9's routed tree leaves 8 clock pins over 60 ps at TT (worst
  77.2 ps, `u_coef_in/start_qp[0]`) and misses 6 of 38 tree targets at SS.
  The present tree stage (C15), which had one pin over on placement
  parasitics, has 15 over (worst 83.3 ps) and setup at -51.0 ps on
  global-route parasitics (R10), so it was not routed.
- Repair buffers: the placer's timing-driven repairs keep about 10,000
  buffers on the wide select and operand trees (`u_out/advance_settle`
  reaches 8,625 pins). Placing without them opened setup at -1,842.8 ps
  (P7a), so they stay.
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
| `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | Clock tree, global and detailed route, post-route timing ECO (threshold-voltage swaps; routing repair with `RDOQ_ECO_ROUTE=1`), final database and GDS (`make flow` runs all) |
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
