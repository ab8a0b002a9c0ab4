# sample_queue

`sample_queue` is the deferred-texturing sample queue of a GPU shader engine.
It takes four pixel records a cycle from visibility resolve, sorts them into
buckets by texture, sends batches of one texture to the texture unit at four
samples a cycle, and writes the returned colours into 8x8-pixel tiles. It is
one flat ASAP7 block at 1.0 GHz with 20 two-port register files and a thermal
and droop sensor macro.

![The routed block of release 1.1 (run 50) on the frozen 209.682 x 133.920 um die: record banks along the north edge, result banks in the north-east corner, the sensor in the middle of the south edge](doc/layout_1_1.png)

RTL freeze was declared at commit `0d4d2b0`. Four later RTL changes each name
their reason in the commit: the reset bypass mux built from kit cells, the
assertions guarded until their domain's first reset, and the two drain fixes
that ended in the link write buffer. The outline was frozen with the RTL: die
209.682 x 133.920 um, core 201.582 x 125.820 um, derived in the
specification's Floorplan section.

## Releases

| Release | What it is | Built by | Signed off by |
|---|---|---|---|
| 1.0 | the block as frozen, from `rtl/`, `tb/`, `constraints/` and `flow/` | `make final views` | `make signoff-1.0` |
| 1.1 | 1.0 with hysteresis on the thermal throttle (`TEMP_LIMIT` bits 25:16 hold the release temperature), a functional ECO on 1.0's routed database | `make eco-final eco-views` | `make eco-signoff` |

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

**Release 1.1 signs off.** Run 50, `make signoff ECO_SIGNOFF_ARGS=--record`
from a clean checkout of commit `7ee76dc` with an empty build folder, built
1.0 and the ECO and gave `SIGNOFF PASS` on both configurations
(`signoff/sample_queue.toml`: 30 passed; `signoff/sample_queue_eco.toml`:
29 passed, with the record written, not compared), with every project check
passing on both. That checkout had no copy of the locked files beside it, so
`lock` was not applicable there. Run 51, `make eco-signoff
ECO_SIGNOFF_ARGS=--release` on commit `1121490` in run 50's build, with the
locked files beside it, gave `SIGNOFF PASS` with the release bars (31
passed, record 19 of 19 within 2%, antenna, levels and faults not
applicable), and every project check of the ECO passed. `1121490` differs
from `7ee76dc` in `runs/signoff.csv`, which run 50 recorded, and in
documents only. The pending list is empty.

**Release 1.0** was signed off in run 42 on commit `4a0bbad`
([record](runs/16_release.rst)), and again in run 50 with the bench phases
below, from the same RTL, constraints and flow.

Closed since release 1.0:

- Hysteresis on the thermal throttle, as an ECO on the routed layout of
  1.0: 277 cells added (243 cone gates, the 10 flops of the field, 21
  buffers that give the new loads of distant drivers their own net, and 3
  hold buffers), 86 removed, none moved or resized, 760 nets
  rerouted, every figure within the goals that the patch sets.
- The hand-off views of 1.1 are timed from the sign-off's own parasitics.
  The flat layout then gives the sign-off's port slack within 0.1 ps, so the
  extraction gaps of 1.0's views and their explanations are gone.
- The link write buffer's forwarding, merges and read-write collisions now
  fire in every lane of eleven lane patterns, in a phase of `buckets`
  ([record](runs/17_bench_gaps.rst)).
- The closing-key mutant of the second draw is caught by a directed phase
  of `buckets` (30 of 30 in that draw).

Open or listed:

- Two mutants of the default draw survive in both releases. The spill-count
  mutant (23) and the hit-bucket mutant (108) differ only in states that
  the design never reaches (a spill that empties a bucket, two open buckets
  with one key), and neither proof closed in 45 minutes with ABC's `pdr`.
- The Liberty views of 1.1 read the hold of `tile_ready` at the slow corner
  6.2 ps lower than the sign-off, because the router's timer, which writes
  the view, times that path lower than the sign-off's timer. The view check
  lists that cause.
- A driver written for 1.0 that writes all of `TEMP_LIMIT` with bits 25:16
  at 0 sets the release to 0 in 1.1, as the integration notes state.
- The routed utilization is 55.51% on the outline frozen at 56% (55.43% in
  1.0), because hold repair needs fewer cells than were planned for. No
  cell is added to reach the old figure.
- Setup at SS closes by 18.3 ps in 1.1 (16.6 ps in 1.0), on the clock-gate
  enable of the refill skid register, and hold at FF by 14.3 ps (13.7 ps).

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
| Coverage | 90% of lines and branches | 99.35% lines, 98.24% branches | 99.50% lines, 98.44% branches (1.0 on its new bench: 99.50%, 98.43%) | sign-off `coverage` |
| Mutants | 85% of all, 70% in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 (1.0 on its new bench: the same) | sign-off `mutants` |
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
| `make ci` | the test command: sign-off checks of the lock, design, bench, coverage and mutants of both releases, the flow through global placement with its checks, equivalence of that netlist with the RTL, the early sign-off on the placed design, and the floorplan and scan check |
| `make place` | synthesis, floorplan with scan flops, global placement with scan chains |
| `make final` | clock trees, routing, hold repair on extracted wires, fill and GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, and the sensor's views, which it also regenerates for the sign-off comparison |
| `make check-random-start` | every bench run on the RTL from three random starts, with every assertion enabled |
| `make check-views` | the abstract against the floorplan, and the Liberty views timed in a top against the flat layout at both corners |
| `make signoff` | both releases from a clean build: `signoff-1.0`, then `eco-signoff` |
| `make signoff-1.0` | release 1.0 to GDS and views, then `signoff` on `signoff/sample_queue.toml` and the project's own checks; `SIGNOFF_ARGS=--record` renews its rows of `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars, which compare with the committed record, so a release records first in a run of its own |
| `make eco-final` | release 1.1: the patched sources and their synthesis, the netlist patch, and the ECO stages on 1.0's routed database to GDS |
| `make eco-signoff` | release 1.1: `signoff` on `signoff/sample_queue_eco.toml`, the views from its parasitics, and the project's checks on the ECO (`eco-check-*`); `ECO_SIGNOFF_ARGS` works as `SIGNOFF_ARGS` does for 1.0 |
| `make eco-views`, `make eco-check-views` | release 1.1's hand-off views, written from the sign-off's parasitics, and their check against the sign-off |
| `make eco-picture` | the pictures of release 1.1 in `doc/` |
| `make power-sources` | bump feed points for the IR analysis, after a change of the outline or the top grid |
| `make mutant-proofs` | proves the listed survivors of the mutant check equal to the RTL from reset, and shows the proof failing on a mutant that the bench catches |

`build/` holds every output. Make it a link to a folder on a large disk.

## Documents

- [Specification](doc/specification.rst): units, pipelines, memories, clocks, floorplan, grid and budgets
- [Interface](doc/interface.rst): ports, registers, resets and every case where requests meet
- [Integration notes](doc/integration.rst)
- [Verification plan](doc/verification.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst), with the sign-off report excerpts of release 1.0 ([runs 40 to 43](runs/16_release.rst)), the bench gaps closed after it ([runs 44 to 46](runs/17_bench_gaps.rst)) and release 1.1 ([runs 47 to 51](runs/18_release_1_1.rst))
