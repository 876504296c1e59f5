# rdoq

`rdoq` is the rate-distortion-optimized quantizer of an AVS2/AVS3 video
encoder pipeline, built for the ASAP7 kit at 1.0 GHz. It takes transform
units of 4x4 to 32x32 coefficients in raster order, chooses one level per
coefficient by rate and distortion, and returns the levels in reverse zigzag
order with group flags, the last position and the TU cost. It holds four
quantize lanes, two rate engines around a permutation network, and seven SRAM
macros, in a 5:1 strip between the forward transform (south) and the entropy
coder (north).

![Layout of run R11](doc/figures/layout.png)

The picture shows R11's final database, release 1.0 (`flow/layout_picture.py`,
which `make layout-picture` runs on the final database; R12's gives the same
file), each unit's cells
in its colour and the SRAMs outlined: the coefficient banks on the south
edge, the rate tables and the snapshot bank on the north, the engines beside
their rate tables and the lanes and the network between them.

**Release 1.0 (commit `de79633`) is not signed off.** Its release run
R11 (`runs/release_1_0.rst`), `make signoff` from a clean build, rebuilt
R9d's route (0 router violations) and R9f's ECO. Sign-off, read before its
routing check ended, passed setup at SS and every other check it had
finished but two: hold at SS misses by 0.14 ps on one scan input
(`scan_in[0]`) in both modes, and 6 of 20,536 register clock pins exceed
60 ps at TT (worst 77.2 ps). Its verdict line was not read, so the table
gives R11's figures where they were read and R9e's (the same route with an
earlier ECO, `runs/route_r9.rst` and `runs/handoff_r9e.rst`) elsewhere,
each with its run. Timing and power figures rest on the SRAMs'
typical-only views, derated by 10%, and are estimates.

**Since the release.** Commit `db317bf` changes only the post-route ECO:
it now reads the committed SDC on the routed extraction, so that port
paths count from the register that sign-off takes as the mean clock
arrival, not from the one the tree stage chose, which stood 11.6 ps late
at SS on the routed database (`runs/route_r12.rst`). Run R12, that flow
from an empty build in one session (3 h 45 min to the end of sign-off),
rebuilt the same route and gave **SIGNOFF FAIL** on its first whole run
only because the stale pending row of R11's hold miss had nothing left to
cover; with the row removed, `signoff run --only slack` passes 36 of 36
items (setup +2.2 ps at SS, hold +3.7 ps at FF and +11.5 ps at SS, both
modes). Routing, DRC, LVS, electrical, parasitics, IR and every other check
pass. **The one open check is the clock-pin slew at TT**: 6 of 20,536
register clock pins over 60 ps, worst 77.2 ps, pending after three
attempts. R12 was made in the working checkout, not from a clean clone, so
it is not a release run; the figures of the table marked R12 come from
commit `db317bf`.

## Targets

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Setup | 0 ps at SS, 5% OCV, 30 ps uncertainty, 1.0 GHz | sign-off: WNS +2.2 ps at SS, TNS 0, both modes (R12); every setup item passes at SS (R11); flow extraction after the ECO: +2.2 ps, 0 failing endpoints, from -27.7 ps on 32 endpoints (R11 = R9f); R9e, with an earlier ECO: -4.3 ps | R12, R11 | met |
| Hold | 0 ps at every corner | sign-off: -0.14 ps at SS on 1 of 42,248 endpoints (`scan_in[0]` to lane 1's `magnitude_1[0]` scan input), both modes; TT and FF pass (R11). After the ECO change of `db317bf`: +11.5 ps at SS, +11.1 ps at TT, +3.7 ps at FF, both modes (R12) | R12 | met |
| Port registers | within the locked bound of the mean arrival | -22.7 to +29.3 ps at SS on the functional ports, -28.3 to +29.3 ps with scan; sign-off passes (29.3 ps against 50); R12 the same | R9e, R12 | met |
| Clock tree | insertion 500 ps, spread in a unit 60 ps, skew between units 20 ps at SS (specification, section 4.1) | routed: 6 of 38 targets missed at SS, 3 at FF (R11 and R12, `make clock-arrival-report`); R9e: insertion 432.2 ps at SS, 268.3 ps at FF, engine 0 spread 78.7 ps, engine 1 60.2, lane 3 68.7, three coefficient-input-to-lane pairs up to 23.9 | R12, R11, R9e | open |
| Clock-pin slew | 60 ps at TT | sign-off: 6 of 20,536 pins over, worst 77.2 ps at `u_coef_in/start_qp[0]`, 94 um from its leaf buffer (R11 and R12); 8 pins in R9e | R12 | open |
| Slew, capacitance | Liberty's and the SDC's limits | sign-off: electrical 13 of 13 items pass (R11, R12); R9e: worst 314.5 ps against 320 at SS; every port buffered | R11, R12 | met |
| Global route | no overflow on M2 to M7 | no overflow, M2 at 59.3% of its tracks | R9 | met |
| Detailed route, DRC | routed, DRC clean | router: 0 violations after 7 passes (33,331, 2,751, 1,243, 8, 2, 2, 0), 1 h 4 min on 14 threads, peak 45.7 GB (R12; R11 and R9d: the same passes in 2 h 55 min on a slower machine); sign-off: routing 6 of 6 and DRC 3 of 3 (R12) | R12 | met |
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
| Region density | within 10 points of the block | west end 31.0% against 42.2% | P6 | open |
| Bench coverage | 90% of lines and branches | 100% of lines (784), 100% of branches (371) | sign-off on the present RTL and bench | met |
| Sign-off | SIGNOFF PASS | R12: SIGNOFF FAIL on the stale pending row of slack, whose items all pass (36 of 36 once the row was removed); clocks (clock-pin slew at TT) open; 26 checks pass. R11: no verdict read (its routing check was still running); slack (hold at SS) and clocks (clock-pin slew) open, the other checks read pass; R9e: SIGNOFF FAIL, slack (setup) and clocks open | R12, R11 | open |

## Open items

- Hold at SS (R11: -0.14 ps on `scan_in[0]`): the ECO timed port paths
  against the port reference register that the tree stage had chosen,
  11.6 ps late at SS on the routed database, where sign-off chooses it
  afresh. Since commit `db317bf` the ECO reads the committed SDC on the
  routed extraction (`runs/route_r12.rst`). In R12 sign-off's hold passes at every
  corner (+3.7 ps at FF, +11.5 ps at SS); closed, no longer pending.
- Clock-pin slew at TT: 6 of 20,536 register clock pins over 60 ps (worst
  77.2 ps at `u_coef_in/start_qp[0]`, 94 um from its leaf buffer) after
  three attempts: R9's rebuilt tree (137 pins to 8), C15's leaf split at the
  tree stage (R10, 15 pins at global route, not routed), and leaf buffer
  threshold-voltage swaps in the ECO (R9f, R11, R12). The worst pins' slew is
  the wire's; a routed change (a leaf buffer moved toward its far pins, or
  a leaf split after routing) has not been tried. The item stands in
  `signoff/pending`.
- Clock tree targets: 6 of 38 missed at SS and 3 at FF (R11, R12), engine 0's
  spread the largest (78.7 ps in R9e).
- Flow time: R12 ran from an empty build to the end of sign-off in 3 h
  45 min, to the routed database in 2 h 20 min (synthesis to global route 56 min, router 1 h 4 min with the same
  passes as R9d: 33,331, 2,751, 1,243, 8, 2, 2, 0 violations) at 14 h of
  router CPU time, where R11 took 2 h 06 min to global route and 2 h 55
  min in the router for the same work (38 h 52 min of router CPU time in
  R9d). The machine's speed
  thus sets whether the whole `make signoff` fits in a working session;
  at R12's speed it does. The release run of a commit still has to be made
  from a clean clone with an empty `build/`, early in a session.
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
