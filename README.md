# rdoq

`rdoq` is the rate-distortion-optimized quantizer of an AVS2/AVS3 video
encoder pipeline, built for the ASAP7 kit at 1.0 GHz. It takes transform
units of 4x4 to 32x32 coefficients in raster order, chooses one level per
coefficient by rate and distortion, and returns the levels in reverse zigzag
order with group flags, the last position and the TU cost. It holds four
quantize lanes, two rate engines around a permutation network, and seven SRAM
macros, in a 5:1 strip between the forward transform (south) and the entropy
coder (north).

![Layout of run R13](doc/figures/layout.png)

The picture shows the final database of R13, the release run of release
1.0 (`flow/layout_picture.py`, which `make layout-picture` runs on the
final database; R11's and R12's give the same file), each unit's cells
in its colour and the SRAMs outlined: the coefficient banks on the south
edge, the rate tables and the snapshot bank on the north, the engines beside
their rate tables and the lanes and the network between them.

**Release 1.0 (commit `e148bd0`) is not signed off.** It is the flow of
commit `db317bf` (run R12), whose post-route ECO times port paths as
sign-off does, with the clock split of trial T1 present but off. Its
release run R13 (`runs/release_1_0.rst`), `make signoff` from a clean
clone with an empty `build/`, started in the first minute of a working
session, rebuilt R12's global route, detailed route (0 router violations
after the same 7 passes) and ECO to the figure (setup +2.2 ps and hold +3.7 ps on the flow's extraction after the ECO, 148,211 cells, 49.63% utilization, the same layout picture). Its stages ran about twice as slowly as R12's, and its sign-off run, started at 08:06 UTC, had passed 10 checks (lock, size, placement, design, structure, crossings, equiv, bench, coverage, lvs) and had not ended when this was written, so **R13 has no verdict**. The
verdict therefore rests on R12, the same flow from an empty build: every
sign-off check passes, setup (+2.2 ps at SS) and hold (+3.7 ps at FF) in
both modes among them, except **the clock-pin slew at TT**: 6 of 20,536
register clock pins over 60 ps, worst 77.2 ps, pending after four
attempts. R12's whole run read SIGNOFF FAIL only on a stale pending row
(`runs/route_r12.rst`). The figures of the table come from R12 (commit
`db317bf`) and R13 (commit `e148bd0`) as marked; timing and power rest on
the SRAMs' typical-only views, derated by 10%, and are estimates. A first
release run, R11 of commit `de79633`, also missed hold at SS by 0.14 ps on
one scan input; the ECO of `db317bf` closes it.

## Targets

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Setup | 0 ps at SS, 5% OCV, 30 ps uncertainty, 1.0 GHz | sign-off: WNS +2.2 ps at SS, TNS 0, both modes (R12); every setup item passes at SS (R11); flow extraction after the ECO: +2.2 ps, 0 failing endpoints, from -27.7 ps on 32 endpoints (R11 = R9f); R9e, with an earlier ECO: -4.3 ps | R12, R11 | met |
| Hold | 0 ps at every corner | sign-off: -0.14 ps at SS on 1 of 42,248 endpoints (`scan_in[0]` to lane 1's `magnitude_1[0]` scan input), both modes; TT and FF pass (R11). After the ECO change of `db317bf`: +11.5 ps at SS, +11.1 ps at TT, +3.7 ps at FF, both modes (R12) | R12 | met |
| Port registers | within the locked bound of the mean arrival | -22.7 to +29.3 ps at SS on the functional ports, -28.3 to +29.3 ps with scan; sign-off passes (29.3 ps against 50); R12 the same | R9e, R12 | met |
| Clock tree | insertion 500 ps, spread in a unit 60 ps, skew between units 20 ps at SS (specification, section 4.1) | routed: 6 of 38 targets missed at SS, 3 at FF (R11 and R12, `make clock-arrival-report`); R9e: insertion 432.2 ps at SS, 268.3 ps at FF, engine 0 spread 78.7 ps, engine 1 60.2, lane 3 68.7, three coefficient-input-to-lane pairs up to 23.9 | R12, R11, R9e | open |
| Clock-pin slew | 60 ps at TT | sign-off: 6 of 20,536 pins over, worst 77.2 ps at `u_coef_in/start_qp[0]`, 95 um from its leaf buffer (R11 and R12); 8 pins in R9e. Four attempts (R9's tree, C15, ECO leaf swaps, T1) in `signoff/pending` | R12 | open |
| Slew, capacitance | Liberty's and the SDC's limits | sign-off: electrical 13 of 13 items pass (R11, R12); R9e: worst 314.5 ps against 320 at SS; every port buffered | R11, R12 | met |
| Global route | no overflow on M2 to M7 | no overflow, M2 at 59.3% of its tracks | R9 | met |
| Detailed route, DRC | routed, DRC clean | router: 0 violations after 7 passes (33,331, 2,751, 1,243, 8, 2, 2, 0), 1 h 4 min on 14 threads, peak 45.7 GB (R12); R13 the same passes in 2 h 9 min, peak 45.8 GB; sign-off: routing 6 of 6 and DRC 3 of 3 (R12) | R12, R13 | met |
| LVS | clean | sign-off: 7 of 7 items (R11, R12); R9e: 0 shorts, 0 of 148,649 nets open (the kit has no LVS deck: metal and vias traced to the cells' pins) | R11, R12 | met |
| Static IR drop | 1.5% per rail (block share of 3%) | sign-off: VSS 0.95% (6.64 mV), VDD 0.75% (5.25 mV), worst at `u_bank_b0` (R12 and R9e; estimate: SRAM powers as given) | R12 | met |
| Workload power | estimate | 63.1 mW at TT on `test=workload` (sign-off, SRAMs on typical views); 63.09 mW in R12 | R9e, R12 | estimate |
| Gate-level simulation | bench passes on both netlists from every start | passes (synthesized and final netlists) | R11, R12 | met |
| Equivalence, RTL match, structure, crossings | sign-off checks | pass on the final netlist | R11, R12 | met |
| 32x32 latency, 4 lanes | 288 cycles | 285 cycles | bench `test=workload` | met |
| 32x32 interval, 4 lanes | 288 cycles | 258 cycles | bench `test=workload` | met |
| 32x32 latency and interval, 8 lanes | 160 cycles | 158 and 130 cycles | `tests/lanes.sh 8` | met |
| SLVT share | 35% of cells | 17.53% of the final cells (`make slvt-share`; 17.54% in R11) | R12 | met |
| Scan | 16 chains shift on the final netlist | 16 chains, 0 mismatches (`make scan-shift`); four-state outputs after reset pass (`make fourstate`) | R11, R12 | met |
| Cells | 132,690 at synthesis (specification, section 3.7); first estimate about 52,000 | 132,690 at synthesis of the frozen RTL; 137,433 with the present RTL and AO221 and AO32 kept out (S5a), 153,243 at global route (R9); 148,211 cells of the three threshold flavours in the final database (R9e, R12) | S4, S5a, R9, R12 | met |
| Utilization | 46% at the floorplan (+-1) | 46.93% at the floorplan with the present RTL (S5a); 47.53% after placement (P8); 49.63% final, standard cells, taps and macros (R9e, R12) | S5a, P8, R12 | met |
| Outline | 5:1 strip, fixed at RTL freeze | die 516.024 x 104.760 um (54,058.7 um2), core 513.864 x 102.600 um | S4 | fixed |
| Region density | within 10 points of the block | `make regions`: west end 36.4%, east end 37.5% against the block's 43.4%; boundaries 697 to 1,546 nets of 3,295 (R13's placement, R12's the same); P6's placement read 31.0% against 42.2% | R13 | met |
| Bench coverage | 90% of lines and branches | 100% of lines (784), 100% of branches (371) | sign-off on the present RTL and bench | met |
| Sign-off | SIGNOFF PASS | R13 (release run): no verdict; 10 checks passed (lock, size, placement, design, structure, crossings, equiv, bench, coverage, lvs) at 08:24 UTC, the rest still running. R12: SIGNOFF FAIL on the stale pending row of slack, whose items all pass (36 of 36 once the row was removed); clocks (clock-pin slew at TT) open; 26 checks pass. R11: no verdict read; slack (hold at SS) and clocks open | R13, R12, R11 | open |

## Open items

- Clock-pin slew at TT: 6 of 20,536 register clock pins over 60 ps (worst
  77.2 ps at `u_coef_in/start_qp[0]`, 95 um from its leaf buffer; three
  `u_out/lvl_data` registers share a leaf with the 25 fF clock pin of the
  SRAM `u_rate1`). Four attempts: R9's rebuilt tree (137 pins to 8), C15's
  leaf split at the tree stage (R10, 15 pins at global route, not routed),
  leaf buffer threshold-voltage swaps in the ECO (R9f, R11, R12), and
  trial T1 (`runs/clock_split_t1.rst`), leaf buffers of their own for the
  SRAM clock pins and the far registers before global route: clock pins
  over 64 ps at SS on global-route parasitics fell from 27 to 12, but
  setup fell to -34.8 ps against R12's -26.8 at that stage, beyond the
  30 ps at which a route is started, so it was not routed and the option
  stays off (`RDOQ_CLOCK_SPLIT = 0`). A split made after routing, in the
  ECO with an incremental detailed route, has not been tried. The item
  stands in `signoff/pending`.
- Clock tree targets: 6 of 38 missed at SS and 3 at FF (R11, R12), engine
  0's spread the largest (78.7 ps in R9e).
- Release run: on the machine of R13 the stages ran about twice as slowly
  as on R12's (tree 27 min against 13, global route 49 against 25, router
  2 h 9 min against 1 h 4 min), so the whole `make signoff` from an empty
  build (about 3 h 45 min in R12) did not fit the part of a working
  session in which a landing can be made. R13's sign-off run was cut off by the landing, so the release run of `e148bd0` still has to be completed, from a clean clone at a session's first minute on a machine of R12's speed, and its hand-off views and network report built.
- Repair buffers: the placer's timing-driven repairs keep about 10,000
  buffers on the wide select and operand trees (`u_out/advance_settle`
  reaches 8,625 pins). Placing without them opened setup at -1,842.8 ps
  (P7a), so they stay.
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
of commit `e148bd0` with an empty HOME, on a machine busy with the release
run's ECO, `.ci/run` took 36 minutes (2,147 s). In a clean clone
of commit `feb3c3c` with an empty HOME on an otherwise idle machine,
`.ci/run` took 18 minutes (including its package installs), set by the
flow part (flow 17.5 minutes, mutants 13.4, coverage and bench 7.1 each,
8 lanes 6.4). On a machine busy with a tree run it took 36 minutes
(commit `4d6d017`).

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
