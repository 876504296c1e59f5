# rdoq

`rdoq` is the rate-distortion-optimized quantizer of an AVS2/AVS3 video
encoder pipeline, built for the ASAP7 kit at 1.0 GHz. It takes transform
units of 4x4 to 32x32 coefficients in raster order, chooses one level per
coefficient by rate and distortion, and returns the levels in reverse zigzag
order with group flags, the last position and the TU cost. It holds four
quantize lanes, two rate engines around a permutation network, and seven SRAM
macros, in a 5:1 strip between the forward transform (south) and the entropy
coder (north).

![Layout of run R14](doc/figures/layout.png)

The picture shows the final database of R14 (`flow/layout_picture.py`,
which `make layout-picture` runs on the final database), each unit's cells
in its colour and the SRAMs outlined: the coefficient banks on the south
edge, the rate tables and the snapshot bank on the north, the engines beside
their rate tables and the lanes and the network between them.

**The block is not signed off.** The latest sign-off is that of run R14
(`runs/route_r14.rst`): the RTL of commit `f492f73`, in which `coef_ready`,
`snap_ready` and the level output register are cleared by both levels of
the reset tree, laid out by `make gds` from an empty build in a clean clone
and judged by the whole `make signoff` at commit `6715398`. Sign-off passes
26 checks, LVS, DRC, routing, IR, hold, equivalence, bench, coverage and
mutants among them, and fails on **setup at SS: -11.6 ps on 3 of 42,252
endpoints** in engine 0's decision stage; the clock check stays open on
**7 register clock pins over 60 ps at TT** (worst 94.7 ps at
`u_coef_in/bank_write_data[2]`) and **port-register skew over 50 ps**
(87.4 ps at SS). Both stand in `signoff/pending`.

A clock-leaf and setup-driver ECO on R14's database, `flow/eco_fix.tcl`,
stands in the tree as a trial outside the build and CI (`make
eco-fix-trial`; its run R15 was made at commit `35b2df5`, where the script
was a flow stage; `runs/route_r15.rst`). It hangs a write-clock leaf of
`u_coef_in` on a nearer branch and moves two far registers onto it, moves
four `u_out` registers off the leaf of an SRAM clock pin, takes 17 hold
buffers out of input paths whose capture clock now comes earlier, and adds
four buffers. Its run R15 reads, on the flow's extraction of its routed
result, setup +2.9 ps at SS (no endpoint negative) and hold +3.1 ps at FF,
but its router left one M2 short and five via spacing markers on edited
nets after two passes, and its third pass stops with DRT-1231 on a pin that
no edit touched, so R15 is not a layout of the block. The figures of the
table come from R14 unless another run is named; timing and power rest on
the SRAMs' typical-only views, derated by 10%, and are estimates. The
hand-off views and the clock tables of the integration notes were built on
R12, release 1.0's layout, whose RTL released the ports a cycle early after
a reset that one clock edge samples; they were not rebuilt on R14 or R15.

## Targets

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Setup | 0 ps at SS, 5% OCV, 30 ps uncertainty, 1.0 GHz | sign-off: WNS -11.6 ps at SS in func mode on 3 of 42,252 endpoints (engine 0's decision stage), TNS -27.6 ps; shift mode +716 ps; TT +169.9 ps (R14). ECO on the flow's extraction -25.6 to -11.6 ps (218 swaps); global route -55.7 ps. Release 1.0's layout: +2.2 ps (R12) | R14 | open |
| Hold | 0 ps at every corner | sign-off: +23.1 ps at SS, +13.6 ps at TT, +3.1 ps at FF, both modes (R14); R12 +3.7 ps at FF | R14 | met |
| Port registers | within 50 ps of the mean clock arrival (sign-off's bound) | sign-off: 16 of 437 port registers over at SS and TT, 2 at FF, worst `u_coef_in/bank_write_data[2]` 87.4 ps late at SS, the register with the slowest clock pin (R14, under the pending clock row); R12 met (29.3 ps) | R14 | open |
| Clock tree | insertion 500 ps, spread in a unit 60 ps, skew between units 20 ps at SS (specification, section 4.1) | routed: 4 of 38 targets missed at SS and at FF; insertion 450.1 ps at SS, 270.4 ps at FF; spread of engine 0 105.3 ps, `u_coef_in` 98.5, `u_network` 81.4 at SS; `u_coef_in` to lane 3 -22.9 ps (R14, `make clock-arrival-report`); R12: 6 of 38 at SS | R14 | open |
| Clock-pin slew | 60 ps at TT | sign-off: 7 of 20,536 pins over, worst 94.7 ps at `u_coef_in/bank_write_data[2]` (R14); 6 pins, worst 77.2 ps, in R12 and R13. Four attempts (R9's tree, C15, ECO leaf swaps, T1) in `signoff/pending` | R14 | open |
| Slew, capacitance | Liberty's and the SDC's limits | sign-off: electrical 13 of 13 items pass, worst data slew 319.9 ps against 320 at SS (R14); every port buffered | R14 | met |
| Global route | no overflow on M2 to M7 | no overflow, 1,393,724 um (R14) | R14 | met |
| Detailed route, DRC | routed, DRC clean | router: 0 violations after 7 passes (32,021, 2,864, 1,352, 30, 6, 6, 0), 1 h 24 min on 14 threads, peak 46.8 GB, 1,132,805 um of wire; sign-off: routing 6 of 6 and DRC 3 of 3 (R14) | R14 | met |
| LVS | clean | sign-off: 7 of 7 items (R14) | R14 | met |
| Static IR drop | 1.5% per rail (block share of 3%) | sign-off: VSS 0.95% (6.64 mV), VDD 0.75% (5.25 mV), worst at `u_bank_b0` (R14; estimate: SRAM powers as given) | R14 | met |
| Workload power | estimate | 63.5 mW at TT on `test=workload` (sign-off, SRAMs on typical views, R14); 63.09 mW in R12 | R14 | estimate |
| Gate-level simulation | bench passes on both netlists from every start | passes (synthesized and final netlists, 24 of 24 items) | R14 | met |
| Equivalence, RTL match, structure, crossings | sign-off checks | pass on the final netlist | R14 | met |
| 32x32 latency, 4 lanes | 288 cycles | 285 cycles | bench `test=workload` | met |
| 32x32 interval, 4 lanes | 288 cycles | 258 cycles | bench `test=workload` | met |
| 32x32 latency and interval, 8 lanes | 160 cycles | 158 and 130 cycles | `tests/lanes.sh 8` | met |
| SLVT share | 35% of cells | 17.45% of the final cells (`make slvt-share`, R14) | R14 | met |
| Scan | 16 chains shift on the final netlist | 16 chains, 0 mismatches (`make scan-shift`); four-state outputs known after reset, ports open 5 cycles after it (`make fourstate`) | R14 | met |
| Cells | 132,690 at synthesis (specification, section 3.7); first estimate about 52,000 | 132,690 at synthesis of the frozen RTL; 136,404 with the present RTL (R14); 149,375 standard cells in the final database (R14; 148,211 in R12) | S4, R14 | met |
| Utilization | 46% at the floorplan (+-1) | 46.93% at the floorplan (S5a); 49.79% final, standard cells, taps and macros (R14; 49.63% in R12) | S5a, R14 | met |
| Outline | 5:1 strip, fixed at RTL freeze | die 516.024 x 104.760 um (54,058.7 um2), core 513.864 x 102.600 um | S4 | fixed |
| Region density | within 10 points of the block | `make regions`: west end 36.4%, east end 37.5% against the block's 43.4%; boundaries 697 to 1,546 nets of 3,295 (R13's placement, R12's the same); P6's placement read 31.0% against 42.2% | R13 | met |
| Bench coverage | 90% of lines and branches | 100% of lines (784), 100% of branches (371); mutants 29 of 30 and 20 of 20 caught | R14 sign-off | met |
| Sign-off | SIGNOFF PASS | R14: SIGNOFF FAIL, 26 checks pass; failed: slack (setup -11.6 ps at SS, pending row added after the run); open: clocks (clock-pin slew and port-register skew). R12 (release 1.0's layout): only clocks open | R14 | open |

## Open items

- Setup at SS: -11.6 ps on three endpoints of engine 0's decision stage
  in R14's sign-off. The causes are three drivers that are the largest of
  their cells on 14 to 21 fF of wire (`_36694_`, `_56360_`, `_37148_`,
  the last hidden behind the first at -5.3 ps). The ECO's
  threshold-voltage rounds took the routed extraction from -25.6 to -11.6
  ps, its clock leaf step made one swap, and a trial of the routing repair
  read -19.8 ps on its own figures (`runs/route_r14.rst`). The fourth
  attempt, the buffers of `flow/eco_fix.tcl`, read +11.3, +16.2 and +34.4
  ps on the three endpoints before its detailed route (worst +3.1 ps, on
  endpoints that R14 already had at 3.1 ps); routed in trial R15 and
  extracted by the flow, the result reads +2.9 ps of setup at its worst
  endpoint (TNS 0) and +3.1 ps of hold, but R15 is no layout (below). The
  item stands in `signoff/pending`.
- Clock-pin slew at TT and port-register skew: 7 of 20,536 register clock
  pins over 60 ps and 16 of 437 port registers over 50 ps in R14's
  sign-off. All sixteen port registers and two of the pins hang on two
  leaves of `u_coef_in`'s write clock that one branch buffer drives over
  54 um of wire each way (45 to 87 ps late at SS, the two far registers 95
  um from their leaf); the other five pins share a leaf with the 25 fF
  clock pin of the SRAM `u_rate1`. Four attempts before R15: R9's rebuilt
  tree (137 pins to 8), C15's leaf split at the tree stage, leaf buffer
  threshold-voltage swaps in the ECO, and trial T1
  (`runs/clock_split_t1.rst`). `flow/eco_fix.tcl` moves the leaf and the
  registers (estimated arrivals at SS 462 to 470 ps against a mean of 450
  ps, before its detailed route). On the flow's extraction of trial R15's
  routed result, the port-register skew is 47.9 ps at SS (`start_qp` at
  498.0 ps, 28 ps later than estimated) and no clock pin is over 60 ps at
  TT (worst 59.3 ps), but R15 is no layout (below) and sign-off has not
  judged it. The item stands in `signoff/pending`.
- Detailed route of the ECO: on R14's database read back, the router keeps
  1,809 M1 and M2 spacing markers that none of its passes reduces, and its
  third pass stops with DRT-1231 on the scan enable pin of a register that
  no edit touched. The router's own checker reads markers of such kinds on
  R14's database before any edit (781 on the west half of the die), where
  sign-off passed R14's routing and DRC checks. After two passes trial R15
  still has one M2 short (`clknet_4_4__leaf_u_coef_in/write_clk` against a
  `u_network` net), four via spacing markers on the trimmed input nets and
  one on the branch net of the write clock, so more passes are needed on
  the edited nets and the third pass must not stop: routing those nets
  again in a database written through DEF, as sign-off reads it, is the
  next step. R15 has no final database, GDS or sign-off.
- Hand-off: the views and the integration notes' clock tables were built
  on R12 and have not been rebuilt on R14 or R15 (`make handoff`, about 30
  minutes, after `make gds`).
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
of commit `35b2df5` with an empty HOME, on a machine busy with trial
R15's run, `.ci/run` passed in 18 minutes (1,095 s; flow 1,095 s, mutants
808 s).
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
| `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | Clock tree, global and detailed route, post-route timing ECO (threshold-voltage swaps; routing repair with `RDOQ_ECO_ROUTE=1`), final database and GDS (`make flow` runs all) |
| `make eco-fix-trial` | Trial outside the build: the clock-leaf and setup-driver ECO of `flow/eco_fix.tcl` (edits named for R14's database) with two router passes, written to `5_6_eco_fix.odb` and extracted; no stage reads it |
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
