# rdoq

`rdoq` is the rate-distortion-optimized quantizer of an AVS2/AVS3 video
encoder pipeline, built for the ASAP7 kit at 1.0 GHz. It takes transform
units of 4x4 to 32x32 coefficients in raster order, chooses one level per
coefficient by rate and distortion, and returns the levels in reverse zigzag
order with group flags, the last position and the TU cost. It holds four
quantize lanes, two rate engines around a permutation network, and seven SRAM
macros, in a 5:1 strip between the forward transform (south) and the entropy
coder (north).

![Layout of run R5](doc/figures/layout.png)

The picture shows R5's final database (`make layout-picture`), each unit's
cells in its colour and the SRAMs outlined: the coefficient banks on the
south edge, the rate tables and the snapshot bank on the north, the engines
beside their rate tables and the lanes and the network between them.

**The block is not signed off.** The last whole `signoff` run is R5's (record
`runs/route_r5.rst`, flow of commit `4e99ed6`): its detailed route ran the
router's first pass only, and it fails routing, DRC, LVS, setup, a little
hold, slew, clock-pin slew and IR drop. Every miss stands in
`signoff/pending` with its figure. The flow has since been rebuilt around
the clock tree and the repair causes: run R7 (flow of commit `19940fd`)
reaches global route with setup at -57.7 ps and TNS -4.30 ns at SS, against
R5's -162.8 ps and -21.2 ns, with no overflow, but has not been detail-routed
or signed off. The RTL was frozen at commit `5c9b96d` and changed once after
R7, in the engines' decision stage, for the setup miss that R7 traced to
logic depth; no flow run has used the changed RTL yet. Timing figures rest
on the SRAMs' typical-only views, derated by 10%, and are estimates.

## Targets

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Setup | 0 ps at SS, 5% OCV, 30 ps uncertainty, 1.0 GHz | sign-off: WNS -122.8 ps, 369 endpoints, TNS -9.27 ns; global route: WNS -57.7 ps, TNS -4.30 ns | R5 sign-off, R7 | open |
| Hold | 0 ps at every corner | sign-off: -7.1 ps at FF, 17 endpoints; global route: +13.4 ps | R5 sign-off, R7 | open |
| Port registers | within the locked bound of the mean arrival | -31.2 to +36.9 ps at SS on the functional ports, -48.4 to +43.7 ps with scan; sign-off passes | R5 | met |
| Clock tree | insertion 500 ps, spread in a unit 60 ps, skew between units 20 ps at SS (specification, section 4.1) | insertion 478.4 ps; 5 of 38 targets missed at SS (coefficient input spread 144 ps, output 76 ps, coefficient input to lanes -20 to -26 ps) | C10 | open |
| Clock-pin slew | 60 ps at TT | 122.7 ps, 137 of 20,532 pins (not measured on C10) | R5 | open |
| Slew | Liberty's and the SDC's limits | 711 pins over at SS, worst 497 ps; 692 of them on scan enable leaves, now capped at 64 pins | R5 | open |
| Global route | no overflow on M2 to M7 | no overflow | R7 | met |
| Detailed route, DRC | routed, DRC clean | first pass only: 34,763 violations (R5), 33,044 (probe on R7); 17 of 20 judged DRC rules fail (R5) | R5, R7 | open |
| LVS | clean | 1,542 shorts | R5 | open |
| Static IR drop | 1.5% per rail (block share of 3%) | sign-off on R5: VSS 2.54%, VDD 2.20%; present grid rebuilt on a copy of R5: VSS 0.96%, VDD 0.76% | R5 | open |
| Gate-level simulation | bench passes on both netlists from every start | passes (synthesized and final netlists) | R5 | met |
| Equivalence, RTL match, structure, crossings | sign-off checks | pass on the final netlist | R5 | met |
| 32x32 latency, 4 lanes | 288 cycles | 285 cycles | bench `test=workload` | met |
| 32x32 interval, 4 lanes | 288 cycles | 258 cycles | bench `test=workload` | met |
| 32x32 latency and interval, 8 lanes | 160 cycles | 158 and 130 cycles | `tests/lanes.sh 8` | met |
| SLVT share | 35% of cells | 19.0% of 154,992 cells at global route; 20.3% final | R7, R5 | met |
| Scan | 16 chains shift on the final netlist | 16 chains, 0 mismatches | R5 final | met |
| Cells | 132,690 at synthesis (specification, section 3.7); first estimate about 52,000 | 132,690 at synthesis of the frozen RTL, 137,330 with the present RTL; 154,992 at global route (frozen RTL), 11,297 of them hold buffers | S4, CI flow, R7 | met |
| Utilization | 46% at the floorplan (+-1) | 46.91% at the floorplan with the present RTL (137,330 cells at synthesis); 46.55% after placement of the frozen RTL; 49.2% final | CI flow, P7, R5 | met |
| Outline | 5:1 strip, fixed at RTL freeze | die 516.024 x 104.760 um (54,058.7 um2), core 513.864 x 102.600 um | S4 | fixed |
| Region density | within 10 points of the block | west end 31.0% against 42.2% | P6 | open |
| Bench coverage | 90% of lines and branches | 100% of lines (784), 100% of branches (371) | sign-off on the present RTL and bench | met |
| Sign-off | SIGNOFF PASS | whole run made; routing, drc, lvs, slack, electrical, clocks, ir open | R5 | open |

## Open items

- Detailed routing to zero violations has not been run. The router keeps a
  saved route's wires but spends three idle passes after every restart
  (`runs/drt_study.rst`), so the route runs in one stage and needs a working
  session of its own, and synthesis to global route takes about 2.5 hours
  more. Two thirds of the first-pass violations lie on M2 (R5 21,861; a
  probe on R7 20,322 of 33,044, in 50 minutes at a peak of 45.9 GB), most of
  them end-of-line keep-outs at three complex cells (OA211x2, AO221x1,
  AO32x1) whose input pins lie side by side, and shorts over the scan flops.
  Keeping those cells out of synthesis has not been tried.
- Setup: R7 misses by 57.7 ps at global route. The engine's decision stage
  needed 965 ps of logic against 952 ps (`runs/route_r7.rst`); the RTL now
  forms each position's choice for all four incoming states before the
  chain selects, which the flow has not yet timed. The coefficient input's
  write gate clocks registers 265 um apart, its branch is 71 ps late, and
  its port paths carry six hold buffers.
- Hold: 11,297 hold buffers at R7 (margin 15 ps), against 7,712 in R5 (10
  ps); most are owed to skew between launch and capture. No hold or setup
  ECO on a routed database has been written.
- Clock tree: the trunk and branch balance meet the spread and skew targets
  for the engines, lanes, network and tables at SS; the coefficient input and
  output miss, and at FF ten targets miss, since the balance is made at SS.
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
`read_slang`, OpenROAD, Verilator, Icarus Verilog and Python 3.

The test command, run by CI (`.ci/run`), is:

    make test

It runs side by side the model tests, three runs of `signoff run
signoff/rdoq.toml --only` (one for lock, design and bench, one for coverage
and one for mutants), the bench at 8 lanes, and the flow through global placement with
its checks (unconstrained endpoints, unmatched constraints, macro legality,
supplies, the floorplan and scan targets) and `signoff run --early` on the
placed database. Each part writes a log in `build/ci/`, and a table of the
parts ends the command, which fails if any part failed. In a clean clone on
a machine busy with other runs, `.ci/run` took 47 minutes, set by the flow
part (mutants 30 minutes, bench and coverage 16, 8 lanes 15).

| Command | What it does |
|---|---|
| `make model-test`, `make cases` | Reference model tests, and regeneration of `tests/cases/` |
| `make bench`, `make lanes8` | The bench at 4 lanes, and at 8 lanes |
| `make synth`, `make floorplan`, `make place` | Flow stages, each saved in `build/flow` and redone when its inputs change |
| `make cts`, `make global-route`, `make route`, `make final`, `make gds` | Clock tree, global and detailed route, final database and GDS (`make flow` runs all) |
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
