# rdoq

`rdoq` is the rate-distortion-optimized quantizer of an AVS2/AVS3 video
encoder pipeline, built for the ASAP7 kit at 1.0 GHz. It takes transform
units of 4x4 to 32x32 coefficients in raster order, chooses one level per
coefficient by rate and distortion, and returns the levels in reverse zigzag
order with group flags, the last position and the TU cost. It holds four
quantize lanes, two rate engines around a permutation network, and seven SRAM
macros, in a 5:1 strip between the forward transform (south) and the entropy
coder (north).

![Layout of run R16](doc/figures/layout.png)

The picture shows the final database of R16 (`flow/layout_picture.py`,
which `make layout-picture` runs on the final database), each unit's cells
in its colour and the SRAMs outlined: the coefficient banks on the south
edge, the rate tables and the snapshot bank on the north, the engines beside
their rate tables and the lanes and the network between them.

**The block is signed off: SIGNOFF PASS** (28 checks passed, 6 not
applicable) on run R16 (`runs/route_r16.rst`), the RTL of commit
`f492f73`, in which `coef_ready`, `snap_ready` and the level output
register are cleared by both levels of the reset tree. The whole `make
signoff` ran at commit `a8fca90` with `signoff/pending` emptied as
committed with the record; `signoff/pending` holds no row. The figures of
the table come from R16 unless another run is named. Timing and power rest
on the SRAMs' typical-only views, derated by 10%, and are estimates.

R16 is R14's placement and tree (`runs/route_r14.rst`) taken through three
post-route stages of `make gds`:

- `eco` (`flow/eco.sh`, `flow/eco.tcl`): threshold-voltage swaps on the
  routed database, written as `5_4_eco.odb`.
- `eco-fix` (`flow/eco_fix.tcl`, `flow/eco_fix_route.tcl`): edits named
  for R14's database. A write-clock leaf of `u_coef_in` hangs on a nearer
  branch and takes its two far registers, four `u_out` registers leave the
  leaf of an SRAM clock pin, 17 hold buffers leave input paths whose clock
  now comes earlier, and buffers follow three engine 0 drivers on long
  wires. Then every signal wire is destroyed and the block is routed again
  from its global-route guides (0 markers after 8 passes, 1 h 22 min on 14
  threads), and the threshold-voltage rounds run once more (32 swaps).
- `eco-clock` (`flow/eco_clock.tcl`): 13 named clock cells take another
  threshold-voltage flavour, which needs no router. The `start_qp`
  registers' branch and leaf and an SRAM's leaf take SLVT, and lane 3's
  gate roots take RVT.

The edits are named for R14's database, and each script stops if a name or
master does not match, so a new placement needs new edits. The hand-off
views were rebuilt from R16 (`make handoff`, `runs/route_r16.rst`,
section 6) and the integration notes' clock, port and network tables come
from R16.

## Targets

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Setup | 0 ps at SS, 5% OCV, 30 ps uncertainty, 1.0 GHz | sign-off: +2.3 ps at SS in func mode (`u_settle/result_cost[9]`), +168.8 ps at TT, +233.0 ps at FF; shift mode +715.5 ps at SS. Release 1.0's layout: +2.2 ps (R12) | R16 | met |
| Hold | 0 ps at every corner | sign-off: +21.5 ps at SS, +12.9 ps at TT, +3.9 ps at FF, both modes (R16); R12 +3.7 ps at FF | R16 | met |
| Port registers | within 50 ps of the mean clock arrival (sign-off's bound) | sign-off: 39.2 ps at SS, 35.7 at TT, 34.2 at FF (`u_coef_in/start_qp[3]`), 0 of 437 over; R12 29.3 ps | R16 | met |
| Clock tree | insertion 500 ps, spread in a unit 60 ps, skew between units 20 ps at SS (specification, section 4.1) | routed: 2 of 38 targets missed at SS (spread of engine 0 105.7 ps, `u_network` 81.1 ps) and 3 at FF (engine 0 84.3, `u_coef_in` 45.2, `u_network` 56.7 against 40); insertion 450.1 ps at SS, 270.0 ps at FF (`make clock-arrival-report`); R12: 6 of 38 at SS, 3 at FF | R16 | open |
| Clock-pin slew | 60 ps at TT | sign-off: 0 of 20,536 pins over, worst 59.14 ps at `g_lane[1].u_lane/dequant_5[13]`; R12 6 pins, worst 77.2 ps | R16 | met |
| Slew, capacitance | Liberty's and the SDC's limits | sign-off: electrical 13 of 13 items pass, worst data slew 301.9 ps against 320 at SS; every port buffered | R16 | met |
| Global route | no overflow on M2 to M7 | no overflow, 1,393,724 um (R14's global route, which R16 keeps for every net but the 29 edited ones, routed again incrementally) | R14 | met |
| Detailed route, DRC | routed, DRC clean | router: 0 violations after 8 passes (31,918, 2,754, 1,306, 24, 8, 7, 7, 0), 1 h 22 min on 14 threads, peak 46.3 GB, 1,132,428 um of wire; sign-off: routing 6 of 6 and DRC 3 of 3 | R16 | met |
| LVS | clean | sign-off: 7 of 7 items | R16 | met |
| Static IR drop | 1.5% per rail (block share of 3%) | sign-off: VSS 0.95% (6.64 mV), VDD 0.75% (5.25 mV), worst at `u_bank_b0` (estimate: SRAM powers as given) | R16 | met |
| Workload power | estimate | 63.51 mW at TT on `test=workload` (sign-off, SRAMs on typical views); 63.09 mW in R12 | R16 | estimate |
| Gate-level simulation | bench passes on both netlists from every start | passes (synthesized and final netlists, 24 of 24 items) | R16 | met |
| Equivalence, RTL match, structure, crossings | sign-off checks | pass on the final netlist | R16 | met |
| 32x32 latency, 4 lanes | 288 cycles | 285 cycles | bench `test=workload` | met |
| 32x32 interval, 4 lanes | 288 cycles | 258 cycles | bench `test=workload` | met |
| 32x32 latency and interval, 8 lanes | 160 cycles | 158 and 130 cycles | `tests/lanes.sh 8` | met |
| SLVT share | 35% of cells | 17.47% of the final cells (`make slvt-share`) | R16 | met |
| Scan | 16 chains shift on the final netlist | 16 chains, 0 mismatches (`make scan-shift`); four-state outputs known after reset, ports open 5 cycles after it (`make fourstate`) | R16 | met |
| Cells | 132,690 at synthesis (specification, section 3.7); first estimate about 52,000 | 132,690 at synthesis of the frozen RTL; 136,397 with the present RTL (sign-off); 149,362 standard cells in the final database (R16; 148,211 in R12) | S4, R16 | met |
| Utilization | 46% at the floorplan (+-1) | 46.93% at the floorplan (S5a); 49.78% final, standard cells, taps and macros (R16; 49.63% in R12) | S5a, R16 | met |
| Outline | 5:1 strip, fixed at RTL freeze | die 516.024 x 104.760 um (54,058.7 um2), core 513.864 x 102.600 um | S4 | fixed |
| Region density | within 10 points of the block | `make regions`: west end 36.4%, east end 37.5% against the block's 43.4%; boundaries 697 to 1,546 nets of 3,295 (R13's placement, which R14 and R16 keep); P6's placement read 31.0% against 42.2% | R13 | met |
| Bench coverage | 90% of lines and branches | 100% of lines (784), 100% of branches (371); mutants 29 of 30 and 20 of 20 caught | R16 sign-off | met |
| Sign-off | SIGNOFF PASS | R16: SIGNOFF PASS, 28 checks passed, 6 not applicable, no pending row | R16 | met |

## Open items

- Clock tree targets of the specification: engine 0's and `u_network`'s
  spreads miss at both corners and `u_coef_in`'s at FF (2 of 38 at SS, 3
  of 38 at FF; R12 6 and 3). Sign-off has no check on them.
- Two figures are worse than in release 1.0's layout, both met. The
  network report's worst stage is lane 3's result register at +3.2 ps of
  setup at SS (R12: +14.4 ps at worst), since lane 3's gated registers now
  come later. The hand-off load test's least slack is 4.9 ps of hold
  through `lvl_valid` at FF (R12: 24.9 ps); the test clocks the top's
  registers at the model's largest clock latency, 331.3 ps at FF, set by
  engine 0's latest gated registers.
- The bench's latency bound (specification, section 7: each TU's cost
  beat within 1024/LANES + 32 cycles of its last coefficient beat, and the
  workload's 32x32 interval within the same) came after R16's sign-off. On
  the RTL it passes `make bench` (48 runs) and `make lanes8`; the gate-level
  runs of the bench (sign-off's `gatesim`) have not been made with it.
- Setup and hold margins are thin: +2.3 ps at SS and +3.9 ps at FF on
  sign-off's extraction.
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
of commit `84f9f04` with an empty HOME on an otherwise idle machine,
`.ci/run` passed in 18 minutes (1,100 s; flow 1,100 s, mutants 877 s,
coverage 481 s, bench 464 s, 8 lanes 437 s).
In a clean clone of commit `e148bd0`, busy with a release run's ECO, it
took 36 minutes (2,147 s). In a clean clone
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
| `make cts`, `make global-route`, `make route`, `make eco`, `make eco-fix`, `make eco-clock`, `make final`, `make gds` | Clock tree, global and detailed route, post-route timing ECO (threshold-voltage swaps; routing repair with `RDOQ_ECO_ROUTE=1`), the clock-leaf and setup-driver ECO with the block routed again, the clock-cell flavour swaps, final database and GDS (`make flow` runs all) |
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
