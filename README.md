# sample_queue

`sample_queue` is the deferred-texturing sample queue of a GPU shader engine.
It takes four pixel records a cycle from visibility resolve, sorts them into
buckets by texture, sends batches of one texture to the texture unit at four
samples a cycle, and writes the returned colours into 8x8-pixel tiles. It is
one flat ASAP7 block at 1.0 GHz with 20 two-port register files and a thermal
and droop sensor macro.

![The routed block of release 1.1 (run 50) on the frozen 209.682 x 133.920 um die: record banks along the north edge, result banks in the north-east corner, the sensor in the middle of the south edge](doc/layout_1_1.png)

A faster speed grade of the same block at 1.1 GHz is planned. Its bench is
ready to be locked, and where the released layouts stand at 1.1 GHz and
what the RTL must change are measured and planned (see below).

RTL freeze was declared at commit `0d4d2b0`. Four later RTL changes each name
their reason in the commit: the reset bypass mux built from kit cells, the
assertions guarded until their domain's first reset, and the two drain fixes
that ended in the link write buffer. The outline was frozen with the RTL: die
209.682 x 133.920 um, core 201.582 x 125.820 um, derived in the
specification's Floorplan section.

## Releases

| Release | What it is | Built by | Signed off by |
|---|---|---|---|
| 1.0 | the block as frozen at 1.0 GHz, from commit `19b2596` | `make releases-1.x`, which runs that commit's `make final views` in `build/releases/19b2596` | `make signoff` in `build/releases/19b2596`, for both releases (about an hour and 30 GB); its lock check has no locked files to compare there and is not applicable |
| 1.1 | 1.0 with hysteresis on the thermal throttle (`TEMP_LIMIT` bits 25:16 hold the release temperature), a functional ECO on 1.0's routed database, from commit `19b2596` | `make releases-1.x`, which runs that commit's `make eco-final eco-views` there after the slack group of its sign-off | the same `make signoff` |
| 2.0 | the block at 1.1 GHz (0.909 ns core, 1.818 ns AXI), from head | `make final views` | `make signoff` |

`make signoff` runs both from a clean build. Release 1.1 changes no port
and adds one register field. Its RTL and bench changes are the patches
`eco/rtl.patch` and `eco/tb.patch`, which make applies to a copy of `rtl/`
and `tb/`, so 1.0's sources, scripts and make rules stay as they were
signed off. The ECO synthesizes the patched RTL with 1.0's settings, takes
the changed registers' fan-in cones into 1.0's routed database, places the
new cells in free sites with every 1.0 cell locked, routes the touched nets
again, repairs hold and fills ([record](runs/18_release_1_1.rst)).

![The patched region of release 1.1: the cone gates of the patch in green and the ten new flops of the release field in yellow, beside the control registers west of the sensor](doc/layout_1_1_patch.png)

## Closed and open

**Both releases sign off with the bench that is to be locked for the speed
grade.** Run 64, `make signoff` from a clean
checkout of commit `19b2596` with an empty build folder and the locked
files beside it, built 1.0 and the ECO and gave `SIGNOFF PASS` on both
configurations (`signoff/sample_queue.toml`: 31 passed, with 8 of 8 planted
faults caught and the record 19 of 19 within 2%; `signoff/sample_queue_eco.toml`:
31 passed, record 19 of 19), and every project check passed on both (scan,
Vt, reset X, random start, floorplan, sensor drop, views). The bench also
runs on the synthesized and final netlists there. The layout figures equal
those of runs 42 and 50 (setup +16.6 and +18.3 ps at SS, hold +13.7 and
+14.3 ps at FF). Later commits change documents only.

**Release 1.1** was released in run 51 on commit `1121490`
([record](runs/18_release_1_1.rst)), and **release 1.0** in run 42 on commit
`4a0bbad` ([record](runs/16_release.rst)). Their RTL, constraints and
layout scripts are unchanged since, so both layouts rebuild as released.
What changed is the bench, the register files' simulation models, the
planted faults of the sign-off configuration and new make targets, and run
64 signs both off again with them. The pending list is empty.

### The bench to be locked for the 1.1 GHz speed grade

The speed grade (release 2.0, 0.909 ns core, 1.818 ns AXI) will be judged by
release 1.1's bench: `tb/` with `eco/tb.patch` applied, except
`tb/sq_rtl_probes.sv`, as of commit `19b2596`
([record](runs/19_bench_clock_sets.rst)). What changed in it:

- The sensor clock takes its own period from `+sensor_period_ns` (10.0 ns
  by default) and every sensor-domain delay is counted in sensor periods,
  so a run at 0.909 ns sees the true 11:1 ratio. Core edges are placed from
  time 0, so the mean period is exact to the picosecond.
- Each reset's minimum follows one rule of the interface document, and the
  bench takes the counts from the run's clocks: 40, 8 and 8 cycles at
  1.0 ns, 44, 8 and 8 at 0.909 ns.
- New directed cases: a refill beat and an ingest beat of one texture and
  lane accepted in one cycle in every lane (`spill`), the slot credit with
  `tile_ready` low in each of a tile's last four beats (`backpressure`), and
  24 writes of a counter's low byte across a carry out of bit 15
  (`registers`). The spill rate (two beats in three cycles) and the refill
  rate (one in two) are checked in every cycle.
- Six planted faults fail the bench with their own text: refill appended
  after ingest, the credit a cycle late, a third spill beat in flight,
  refill beats back to back, an ingest port register loaded on ready alone,
  and a counter split in halves that loses a carry.
- Bench faults that showed only at 0.909 ns are mended: the register-file
  models compare edges in real time, the throttle phase counts core edges
  between sensor edges, the throttle counter's window opens while a
  throttling code is awaited, and a strobed counter write is bounded by the
  counts at both ends of the write (its old bound could pass any value).
- At 1.0 ns against 10.0 ns every run gives its earlier figures on both
  releases, and `make eco-bench-speed-grade` runs 1.1's bench at 0.909,
  1.818 and 10.0 ns through the sign-off's bench check: 11 of 12 runs pass.

### Where the speed grade starts

- Run 52 timed the routed layouts at 0.909 ns with the sign-off's own
  parasitics at both corners, in both modes and on every clock
  ([record](runs/20_speed_grade_survey.rst)). Only `clk_core` setup at SS
  fails: 1,179 ends on 1.0 (WNS -74.4 ps), 1,158 on 1.1 (-72.7 ps). No AXI
  end fails (+29.1 ps).
- Run 53, a placed trial of 1.1's function at 0.909 ns with only the clock
  periods changed ([record](runs/21_speed_grade_trial.rst)), closed every
  path inside the units after the clock tree. The five that failed are
  clock-gate enables driven by ports in their arrival cycle, and at global
  route they stopped the repair early (-100.6 ps). SLVT 14.7%.
- The specification's section "Speed grade at 1.1 GHz (planned)" holds the
  plan and its work list, and the design review holds its review (G1 to G4,
  P1 to P10).

### Open or listed

- 1.1's `backpressure` run fails at 0.909 ns on a fault of 1.0 and 1.1: a
  spill episode whose lane has recovered by the choice still holds its
  bucket for about six cycles, and the drain idles up to five cycles with
  records due. The check stays. The speed grade's plan ends such an episode
  at the choice.
- The speed grade's AXI clock of 550 MHz (the core clock divided by two)
  departs from the requirements' 500 MHz, because both values cannot hold
  at 1.1 GHz. It needs the customer's agreement (finding P2).
- Mutants: 18, 23 and 107 survive in the default draws. Mutant 18 is set
  aside only when the sign-off's one-minute proof ends in time, which
  happened in 1.0's configuration in run 50 and in neither in runs 60 and 64; the
  project's own proof shows it equal from reset on both RTLs (`make
  mutant-proofs`, `make eco-mutant-proofs`). 23 and 107 need states that
  the design never reaches, and 45-minute proofs stayed undecided.
- The ingest-port fault is caught by the random traffic of `backpressure`
  alone, and `in_ready` low right after a refill and ingest pair is never
  reached.
- The Liberty views of 1.1 read the hold of `tile_ready` at the slow corner
  6.2 ps lower than the sign-off (the router's timer); the view check lists
  that cause.
- A driver written for 1.0 that writes all of `TEMP_LIMIT` with bits 25:16
  at 0 sets the release to 0 in 1.1, as the integration notes state.
- The routed utilization is 55.51% on the outline frozen at 56% (55.43% in
  1.0). No cell is added to reach the old figure.

## Targets and results

Figures of 1.0 come from run 42, its release sign-off, and those of 1.1 from
run 50, unless the table names another run. Run numbers refer to the [run
table](runs/README.rst). Timing, power and IR that involve the register
files rest on their typical-only views and are estimates.

| Target | Requirement | 1.0 (run 42) | 1.1 (run 50) | Where |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +16.6 ps at SS (func), +724 ps in shift mode | setup +18.3 ps, +724 ps in shift mode | sign-off `slack` |
| Hold | met at FF, 8 ps uncertainty | +13.7 ps at FF | +14.3 ps | sign-off `slack` |
| Ingest rate | 4 records a cycle | 4.000 over 2,000 steady cycles | 4.000 | bench `workload` |
| Drain rate | 4 samples a cycle | 4.000 over 2,000 steady cycles, 4.000 from a backlog, no idle cycle with a record due in any run | the same, and at most 2 a beat while throttled in every cycle of the `throttle` run | bench `workload`, `weights`, `throttle` |
| Latency | at most 10 cycles | 8 cycles | 8 cycles | bench `latency` |
| Cells | about 48,000 (estimate); the size check's ceiling is 96,000, 1.5 times the locked setting of 64,000 | 48,465 synthesized; 59,319 placed with taps, tree and repair, 3,759 of them hold cells | 48,773 synthesized from the patched RTL; 59,510 placed, 3,761 hold cells | sign-off `size`, `placement` |
| ECO | 1.1 on 1.0's routed database, pins, pin order, outline and placement kept | | 277 cells added, 86 removed, 0 moved, 0 resized, 760 nets rerouted (goals: at most 302, 86, 0, 0 and 1,019) | sign-off `frozen`, `goals` |
| Port budgets | in 400, smp and tex 450, tile 500, spill and refill 550 ps, AXI 1.0 ns | met; worst output +74.6 ps (`refill_ready`), port-register skew 13.6 ps | met; worst output +72.6 ps (`refill_ready`), skew 13.6 ps | sign-off `slack`, `clocks` |
| Sensor interface | codes 1.5 ns after the edge, held 0.3 ns; EN and TRIM 1.0 ns setup, 0.5 ns hold | met in every mode and corner | met | sign-off `slack` on the sensor's Liberty views |
| Utilization | 56% | outline frozen at 56%; 55.43% routed | 55.51% routed | sign-off `placement`, `make check-floorplan` |
| Aspect | 1.6:1 | 1.602 (core) | 1.602 | `make check-floorplan` |
| Signal layers | M1 to M7, M8 and M9 power only | no signal above M7, supply to M9 | the same | sign-off `routing` |
| Static IR drop | 2% per rail at any bump offset | 1.61% VDD, 1.56% VSS at each rail's worst offset | 1.61% VDD, 1.56% VSS | sign-off `ir` |
| Drop at sensor pins | 1% | 0.087% at the rails' worst offsets, 0.126% at the pins' own | 0.087%, 0.126% | `make check-sensor-drop`, `make eco-check-sensor-drop` |
| SLVT share | at most 32% of cells | 7.26% | 7.27% | `make check-vt`, `make eco-check-vt` |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | the same | sign-off `routing`, `drc`, `lvs` |
| Scan | full scan, eight chains | 8 chains of 55 to 1,667 flops shift through | the same, the AXI chain 314 flops with the new field | `make check-scan`, `make eco-check-scan` |
| Reset | no unknown control output | 16 control outputs known after reset | the same | `make check-reset-x`, `make eco-check-reset-x` |
| Coverage | 90% of lines and branches | 99.35% lines, 98.24% branches | 99.50% lines, 98.44% branches; both unchanged on the bench of run 64 | sign-off `coverage` |
| Mutants | 85% of all, 70% in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20; the same in both releases on the bench of run 64 | sign-off `mutants` |
| Equivalence | final netlist equal to the RTL | final netlist proved equal to the synthesized one; equal to the RTL by proof for 10,381 of 10,388 register next states and 64 random runs of 20,000 cycles for the 7 bits of `buckets_in_use` | the same against the patched synthesis and RTL (10,398 registers, the same 7 bits by random runs) | sign-off `equiv`, `rtl` |
| Power | (for IR: 3 mW a 128x64, 1 mW a 32x46) | 84.4 mW at the workload, 65.3 mW of it in the register files | 84.4 mW, 65.3 mW | sign-off `power` |

## Using the repository

You need the installed tools that the build calls: OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator, Yosys, KLayout, and the
sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks of the lock, design, bench, coverage and mutants, the flow through global placement with its checks, equivalence of that netlist with the RTL, the early sign-off on the placed design, and the floorplan, pin and scan checks |
| `make place` | synthesis, floorplan with scan flops, global placement with scan chains |
| `make final` | clock trees, routing, hold repair on extracted wires, fill and GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, and the sensor's views, which it also regenerates for the sign-off comparison |
| `make check-random-start` | every bench run on the RTL from three random starts, with every assertion enabled |
| `make check-views` | the abstract against the floorplan, and the Liberty views timed in a top against the flat layout at both corners |
| `make signoff` | the block to GDS and views, then `signoff` on `signoff/sample_queue.toml` and the project's own checks; `SIGNOFF_ARGS=--record` renews its rows of `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars, which compare with the committed record, so a release records first in a run of its own |
| `make check-pins`, `make check-pins-placed` | the pins of the final or the placed DEF against release 1.1's (`signoff/sample_queue.pins.tsv`): name, direction, layer, edge, place and order |
| `make pin-reference` | writes that table again from release 1.1's final DEF, built by `make releases-1.x` |
| `make releases-1.x` | releases 1.0 and 1.1 to GDS and views from their release commit, in a worktree of their own under `build/releases/` |
| `make power-sources` | bump feed points for the IR analysis, after a change of the outline or the top grid |
| `make mutant-proofs` | proves the listed survivors of the mutant check equal to the RTL from reset, and shows the proof failing on a mutant that the bench catches |

`build/` holds every output. Make it a link to a folder on a large disk.

## Documents

- [Specification](doc/specification.rst): units, pipelines, memories, clocks, floorplan, grid and budgets
- [Interface](doc/interface.rst): ports, registers, resets and every case where requests meet
- [Integration notes](doc/integration.rst)
- [Verification plan](doc/verification.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst), with the sign-off report excerpts of release 1.0 ([runs 40 to 43](runs/16_release.rst)), the bench gaps closed after it ([runs 44 to 46](runs/17_bench_gaps.rst)), release 1.1 ([runs 47 to 51](runs/18_release_1_1.rst)), the bench at both clock sets ([runs 54 to 63](runs/19_bench_clock_sets.rst)), and the speed grade's survey ([run 52](runs/20_speed_grade_survey.rst)) and trial ([run 53](runs/21_speed_grade_trial.rst))
