# rdoq

`rdoq` is the rate-distortion-optimized quantizer of an AVS2/AVS3 video
encoder pipeline, built for the ASAP7 kit at 1.0 GHz. It takes transform
units of 4x4 to 32x32 coefficients in raster order, chooses one level per
coefficient by rate and distortion, and returns the levels in reverse zigzag
order with group flags, the last position and the TU cost. It holds four
quantize lanes, two rate engines around a permutation network, and seven SRAM
macros, in a 5:1 strip between the forward transform (south) and the entropy
coder (north).

![Placement of run P3](doc/figures/placement.png)

The picture (run P3, drawn by `flow/placement_picture.py`) colours the units:
engine 0 red, engine 1 orange, network blue, lanes green, operand tables
yellow, settle purple, output magenta, snapshot store teal, register port
and coefficient input brown. The grey blocks are the SRAMs: the coefficient
banks on the south edge, the rate tables and the snapshot bank on the north.

**The block is not signed off.** The flow stops at placement, and no whole
`signoff` run has been made. The figures below come from commit
`5c9b96d` and the runs named in the table (records in `runs/`). Timing
figures rest on the SRAMs' typical-only views, derated by 10%, and are
estimates.

## Targets

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Setup at placement | WNS -50 ps or better at SS, 5% OCV, 30 ps uncertainty, 1.0 GHz | WNS -30.8 ps, TNS -0.32 ns, 25 endpoints | P3 | met at placement |
| Setup at sign-off | 0 ps after routing | not routed | | open |
| Hold | 8 ps at SS and FF | 0 ps at SS, -9.3 ps at FF (SRAM inputs), before the tree and its hold repair | P3 | open |
| 32x32 latency, 4 lanes | 288 cycles | 285 cycles | bench `test=workload` | met |
| 32x32 interval, 4 lanes | 288 cycles | 258 cycles | bench `test=workload` | met |
| 32x32 latency and interval, 8 lanes | 160 cycles | 158 and 130 cycles | `tests/lanes.sh 8` | met |
| SLVT share | 35% of cells | 18.7% | P3 | met at placement |
| Cells | about 52,000 placed | 132,690 at synthesis, 139,449 placed with taps | P3 | open |
| Utilization at floorplan | 46% | 45.8% (46.4% after placement) | P3 | met |
| Outline | 5:1 strip | die 516.0 x 104.8 um, core 513.9 x 102.6 um | P3 | met, not yet frozen |
| Static IR drop | 1.5% per rail (block share of 3%) | not run | | open |
| Region density | within 10 points of the block | west end 31.9% against 42.1% | P3 | open by 0.2 points |
| Port budgets, uncertainty, derates | as locked | `signoff --early` passes | P3 | met before routing |
| Bench coverage | 90% of lines and branches | 99.7% of lines (781 of 783), 99.7% of branches (370 of 371) | `signoff --only coverage` | met |
| Sign-off | SIGNOFF PASS | `lock`, `design`, `bench`, `coverage`, `mutants` pass; no whole run | CI | open |

## Open items

- Clock tree, routing, GDS, hand-off views and the whole `signoff` run have
  not been made, so every layout, timing and decks check of sign-off is
  pending (`signoff/pending`). Hold at FF misses by 9.3 ps before the tree.
- The design is 2.5 times the planned 52,000 cells (132,690 at synthesis).
  The lanes' products and squarers and the engines' cost differences are kept
  at full precision and built for speed. Four lanes, the fewer of the two
  accepted counts, came nearest (`runs/first_synthesis.rst`).
- The region density check fails by 0.2 points at the west end in P3 (it
  passed in P2). The region widths are still the plan's first estimates.
- One branch of the RTL is never taken by the bench: the register port's
  drop of a request in its decode cycle (`rdoq_regs`, state `CORE_DECODE`).
  A request reaches the core for at least four core cycles, so the branch
  is taken only when a core reset ends in the last of them while a
  configuration reset cuts the request. The bench applies each reset alone.
- The mutant check passes (28 of 30 and 20 of 20 caught). Its two survivors
  were judged by reading the RTL, with no proof run: a write enable of a
  beat-3 slot of thread buffer 0 stuck at 1, whose extra writes the group's
  own last beat overwrites before any read at 4 lanes, and a lane valid bit
  stuck at 1, which only keeps a stage's clock gate open.
- The region, SLVT, floorplan and scan checks ran on P3's database. The
  four-state check ran on the synthesized netlist only: on the stitched
  netlist `scan_out` shows the last flop of each chain, which has no reset.

## Use

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and Python 3.

The test command, run by CI (`.ci/run`), is:

    make test

It runs the model tests, `signoff run signoff/rdoq.toml --only
lock,design,bench,coverage,mutants`, the bench at 8 lanes, and the flow
through global placement with its checks (unconstrained endpoints, unmatched
constraints, macro legality, supplies, the floorplan and scan targets) and
`signoff run --early` on the placed database. It took about 100 minutes
before the coverage check joined, which adds a Verilator build of its own
(9 minutes alone at three jobs).

| Command | What it does |
|---|---|
| `make model-test`, `make cases` | Reference model tests, and regeneration of `tests/cases/` |
| `make bench`, `make lanes8` | The bench at 4 lanes, and at 8 lanes |
| `make synth`, `make floorplan`, `make place` | Flow stages, each saved in `build/flow` |
| `make check-floorplan`, `make regions` | Floorplan targets, region density and boundary wires |
| `make fourstate`, `make scan-shift`, `make slvt-share` | Four-state outputs after reset, shift through all 16 chains, SLVT share |
| `make network-report`, `make port-clock-report`, `make utilization-report` | Wires and slack of the network stages, clock arrival at the port registers, area over the core; each has a `-fails` target |
| `make handoff` | GDS, LEF, Liberty at SS and FF, SPEF, netlist and SDC in `build/handoff` (SRAM figures in the Liberty are estimates) |

`build/` is a link to a scratch folder, made by hand and not committed.

## Documents

- `doc/specification.rst`: the block specification, algorithm, floorplan and clocking
- `doc/interface.rst`: ports, beats, registers and ordering rules
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: notes for the chip integrator
- `runs/`: the run table and a record of each run that decided something
