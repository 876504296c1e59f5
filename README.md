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

**The block is not signed off.** The flow runs through the clock tree and
global route. Detailed routing of run R3 finished its first pass with
46,741 violations open, most of them on M2, and was stopped, since the
remaining passes, the final database and the whole `signoff` run could not
end within the session; there is no routed database, GDS or whole
`signoff` run yet. The RTL is frozen at commit `5c9b96d`, and the outline
below is fixed from its synthesized netlist. The figures come from the runs
named in the table (records in `runs/`): P4 with the flow of commit
`6804957`, C7 and R3 with the flow of commit `bbb8c77`, C8 with the flow
of the commit that records it. Timing figures rest
on the SRAMs' typical-only views, derated by 10%, and are estimates.

## Targets

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Setup at placement | WNS -50 ps or better at SS, 5% OCV, 30 ps uncertainty, 1.0 GHz | WNS -48.7 ps, TNS -0.68 ns, 37 endpoints | P4 | met at placement |
| Clock gate branches | balanced to the free registers | branch means -20.1 to +26.8 ps of the free mean (576.3 ps at SS), 53 of 291 gates outside 10 ps | C8 | open |
| Setup after the tree | 0 ps | WNS -175.4 ps, TNS -22.4 ns, 733 endpoints, global-route parasitics | R3 | open |
| Hold | 8 ps at SS and FF | +10.0 ps at FF, global-route parasitics | R3 | met before detailed routing |
| Global route | no overflow on M2 to M7 | no overflow, M2 at 48% | R3 | met |
| Detailed route, GDS | routed, DRC clean | 46,741 violations after the first pass; stopped | R3 | open |
| 32x32 latency, 4 lanes | 288 cycles | 285 cycles | bench `test=workload` | met |
| 32x32 interval, 4 lanes | 288 cycles | 258 cycles | bench `test=workload` | met |
| 32x32 latency and interval, 8 lanes | 160 cycles | 158 and 130 cycles | `tests/lanes.sh 8` | met |
| SLVT share | 35% of cells | 19.9% | R3 at global route | met |
| Cells | about 52,000 placed | 132,690 at synthesis, 152,950 with taps after global route | S4, R3 | open |
| Utilization at floorplan | 46% | 45.8% (46.4% after placement) | P3 | met |
| Outline | 5:1 strip, fixed at RTL freeze | die 516.024 x 104.760 um (54,058.7 um2), core 513.864 x 102.600 um | S4 | fixed |
| Static IR drop | 1.5% per rail (block share of 3%) | not run; feed points at the top's M8 crossings are set | | open |
| Region density | within 10 points of the block | west end 31.9% against 42.1% | P3 | open by 0.2 points |
| Port budgets, uncertainty, derates | as locked | `signoff --early` passes | P3 | met before routing |
| Bench coverage | 90% of lines and branches | 99.7% of lines (781 of 783), 99.7% of branches (370 of 371) | `signoff --only coverage` | met |
| Crossings, equivalence, structure | sign-off checks | pass on the global-route netlist | R1 | met before routing |
| Sign-off | SIGNOFF PASS | `lock`, `design`, `bench`, `coverage`, `mutants` pass; no whole run | CI | open |

## Open items

- Detailed routing (run R3, 10 threads) took 75 minutes for its first pass
  and left 46,741 violations, two thirds of them on M2 (end-of-line
  keep-outs, shorts and spacing at the cells' pins), with the router's
  memory at 46 GB of the machine's 47 GB. It was stopped at the second pass,
  since the rest could not end within the session. The macro pins now lie on
  the routing tracks, and no pin-access error (DRT-0255) recurred. Global
  route had loaded M2 to 48% under the platform's flat 0.25 capacity
  adjustment while M5 and M7 carried under 5%; the global route stage now
  sets heavier adjustments on M2 and M3 (see `runs/route_r2.rst`). With
  them, R4's first global route on C8's tree had no overflow and 41% less
  demand on M2 than R3; its repairs and the detailed route have not run. Fill, GDS, the hand-off views, the network
  report on routed wires and the whole `signoff` run in both modes wait on
  the route, and every layout, timing and decks check of sign-off is
  pending (`signoff/pending`).
- Setup misses by 175 ps at global route (R3). The worst paths are engine
  1's level choice (`d_chosen`) and rate start, where 156 ps of the miss is
  skew between two free registers of the engine (launch at 696 ps, capture
  at 540 ps), the coefficient input, whose port delay counted from a
  reference register 50 ps late, and lane 3's stage-gate enables. The tree
  stage now balances the clock-gate branches in both directions and reads
  the SDC after (run C8: branch means -20.1 to +26.8 ps of the free mean),
  but C8's hold repair needed 7,102 buffers against C7's 4,241, which is
  not yet explained, and its setup after repair (-159.1 ps) equals C7's.
  No ECO has been run.
- The design is 2.5 times the planned 52,000 cells (132,690 at synthesis).
  The lanes' products and squarers and the engines' cost differences are kept
  at full precision and built for speed. Four lanes, the fewer of the two
  accepted counts, came nearest (`runs/first_synthesis.rst`). Sign-off's own
  size bar, 1.5 times the locked 104,000 cells, passes.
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
  four-state check ran on the synthesized netlist only. `make final-checks`
  runs the scan shift, the four-state check and the SLVT share on the final
  database and netlist; on the stitched netlist `scan_out` shows the last
  flop of each chain, which has no reset, so there its unknown samples are
  counted and not judged. It has not run, since there is no final database.
- The clock arrival report (`make clock-arrival-report`) and the port clock
  report ran on the trees only, with placement parasitics: port registers
  lie -30.4 to +55.2 ps from the mean arrival at SS on C7's tree and -45.8
  to +62.5 ps on C8's, the widest being the scan ports and the snapshot
  inputs. C8 balances the gates to the free registers' mean while the port
  delays count from the mean of all registers, which C8 moved 7 ps earlier.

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
| `make synth`, `make floorplan`, `make place` | Flow stages, each saved in `build/flow` and redone when its inputs change |
| `make cts`, `make global-route`, `make route`, `make final`, `make gds` | Clock tree, global and detailed route, final database and GDS (`make flow` runs all) |
| `make signoff` | The whole `signoff run signoff/rdoq.toml`, both modes at every corner, on the routed database |
| `make feed-points`, `make layout-picture` | Feed points of the drop analysis (`signoff/rdoq.sources.toml`), and the layout picture from the GDS |
| `make check-floorplan`, `make regions` | Floorplan targets, region density and boundary wires |
| `make fourstate`, `make scan-shift`, `make slvt-share` | Four-state outputs after reset, shift through all 16 chains, SLVT share |
| `make network-report`, `make port-clock-report`, `make clock-arrival-report`, `make utilization-report` | Wires and slack of the network stages, clock arrival at the port registers, clock arrival by unit and branch, area over the core; each has a `-fails` target |
| `make final-checks` | Scan shift, four-state outputs and SLVT share on the final database and netlist |
| `make handoff` | GDS, LEF, Liberty at SS and FF, SPEF, netlist and SDC in `build/handoff` (SRAM figures in the Liberty are estimates) |

`build/` is a link to a scratch folder, made by hand and not committed.

## Documents

- `doc/specification.rst`: the block specification, algorithm, floorplan and clocking
- `doc/interface.rst`: ports, beats, registers and ordering rules
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: notes for the chip integrator
- `runs/`: the run table and a record of each run that decided something
