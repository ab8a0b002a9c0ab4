# sample_queue

`sample_queue` is the deferred-texturing sample queue of a GPU shader engine.
It takes four pixel records a cycle from visibility resolve, sorts them into
buckets by texture, sends batches of one texture to the texture unit at four
samples a cycle, and writes the returned colours into 8x8-pixel tiles. It is
one flat ASAP7 block with 20 two-port register files and a thermal and droop
sensor macro, at 1.1 GHz (`clk_core` 0.909 ns, `clk_axi` 1.818 ns,
`clk_sensor` 10.0 ns). Head is release 2.2: release 2.1's routed layout with
the faults of its function and the `TEMP_LIMIT` fix corrected in the metal
layers alone, on 42 of its 1,132 spare cells.

![The routed block of release 2.1 (run 81) on the frozen 209.682 x 133.920 um die: record banks along the north edge, result banks in the north-east corner, the sensor in the middle of the south edge](doc/layout_2_1.png)

Release 2.2 has 2.1's base layers, so the picture is also 2.2's. The spare
cells, 136 clusters on a staggered grid and four beside the `TEMP_LIMIT`
register near the south edge, are drawn in
[doc/spares_2_1.png](doc/spares_2_1.png).

**Status.** `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
commit `64e7a31` (run 91) rebuilt 2.1's layout to the released final DEF,
made the metal-only change on it and signed off both side by side. Release
2.2's sign-off gave SIGNOFF PASS, 31 checks passed. Release 2.1's passed 29
checks and failed `faults`, because the disk filled while three sign-off
runs copied the project and the crossing fault's synthesis could not write
its netlist. Of the own checks, all of 2.1's passed, and two of 2.2's failed
on faults of the project's scripts (the floorplan check took the used spares
as misses, and the view check's make call began to rebuild the layout); both
were corrected in `5c399e8` and passed when run again on run 91's build.
`signoff run signoff/sample_queue_metal.toml --release` on run 91's build
at commit `8e65a18` gave SIGNOFF PASS under the release bars, 32 checks
passed with the record compared (run 92), and 2.1's faults check passed
8 of 8 alone on the same build (run 93). Release 2.2 is signed off and
released. Run 91 is still not the one clean `make signoff` with every check
passing for both releases, and that stays open. Figures come from run 91 at
`64e7a31`, whose record is committed in `8e65a18`. Later commits change
documents, the floorplan check and the 2.2 half of `make signoff`
(`5c399e8`) and the mutant proofs (`5b2a6f8`), none of which the sign-off
command reads. The pending list is empty. CI (`.ci/run`, empty HOME, 4
cores) passed on `3fa0ee4` in 27 minutes, beside run 92, over its
20-minute aim by the 2.2 checks and the seeded slice that it now runs.

## Releases

| Release | What it is | Commit | Built by | Signed off by |
|---|---|---|---|---|
| 1.0 | the block at 1.0 GHz | `19b2596` (released on `4a0bbad`, run 42) | `make releases-1.x`, which runs that commit's `make final views` in `build/releases/19b2596` | `make signoff` in `build/releases/19b2596`, for both releases (about an hour and 30 GB); its lock check has no locked files to compare there and is not applicable |
| 1.1 | 1.0 with hysteresis on the thermal throttle, an ECO on 1.0's routed database | `19b2596` (released on `1121490`, run 51) | `make releases-1.x`, which runs that commit's `make eco-final eco-views` there after the slack group of its sign-off | the same `make signoff` |
| 2.0 | the block at 1.1 GHz with 1.1's function, ports, pin order, outline and register map | `296a0f2`, built from `4e4156f` (runs 70 and 72) | `make release-2.0`, which runs that commit's `make final`, the slack group of its sign-off and `make views` in `build/releases/296a0f2` and compares the final DEF with run 70's (equal in run 77) | `make signoff` there |
| 2.1 | 2.0 with spare cells, no SLVT flop, the register files' clock lead and a stronger grid | `993c026`, built from `cfd51f2` (runs 81 and 85) | `make final`, then `make views` after the sign-off; rebuilt by head to the same final DEF (run 91) | `make signoff` at `993c026`; at head, `make signoff-2.1` |
| 2.2 | 2.1 with the spill-choice race, the scan's hold and the `TEMP_LIMIT` release of 0 fixed in metal, and `ID` 0x5351_0002 | `8e65a18` (release run 92), signed off on `64e7a31` (run 91) | `make metal-final` on 2.1's layout, with the patched copy of `make eco-fixed`, then `make metal-views` after the sign-off | `make signoff` (both releases), or `make signoff-2.2` |

Release 2.2 keeps 2.1's ports, pins, pin order, outline, cell places and
LEF. At the registers `ID` reads 0x5351_0002 and a `TEMP_LIMIT` release of 0
is taken as the limit, and a spill's choice comes one cycle later and holds
its bucket from the drain for a shorter time. The integration notes list
2.1's errata and 2.2's changes.

## Targets and results

Figures of 2.2 come from run 91 (the sign-off of the metal-only change in
`make signoff` from a clean checkout of `64e7a31`) unless the table names
another run. Run numbers refer to the [run table](runs/README.rst). Timing,
power and IR that involve the register files rest on their typical-only
views and are estimates.

| Target | Requirement | 2.2 | Where |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) at SS, 0.63 V, 100 C, 5% OCV | setup +30.5 ps at SS in func, +617.1 ps in shift | sign-off `slack` |
| AXI clock | synchronous 1:2 (1.818 ns) | met, within the setup figure above | sign-off `slack` |
| Hold | met at FF, 8 ps uncertainty | +11.7 ps at FF | sign-off `slack` |
| Ingest rate | 4 records a cycle | 4.000 over 2,000 steady cycles | bench `workload` |
| Drain rate | 4 samples a cycle | 4.000 over 2,000 steady cycles, 4.000 from a backlog | bench `workload`, `weights` |
| Latency | at most 10 cycles | 8 cycles | bench `latency` |
| Cells | about 48,000 (estimate); the size check's ceiling is 96,000 | 47,926 in the reference (2.1's 47,884 synthesized and 42 spares); 60,701 placed, as in 2.1 | sign-off `size`, `placement` |
| Port budgets | in 400, smp and tex 450, tile 500, spill and refill 550 ps, AXI 1.0 ns | met; port-register skew 13.1 ps at SS (limit 45.5 ps) | sign-off `slack`, `clocks` |
| Sensor interface | codes 1.5 ns after the edge, held 0.3 ns; EN and TRIM 1.0 ns setup, 0.5 ns hold | met in every mode and corner | sign-off `slack` on the sensor's Liberty views |
| Utilization | 56% | outline frozen at 56%; 56.32% routed with the spares, as in 2.1 | sign-off `placement` |
| Aspect | 1.6:1 | 1.602 (core) | `make check-floorplan` |
| Signal layers | M1 to M7, M8 and M9 power only | no signal above M7, supply to M9 | sign-off `routing` |
| Metal-only | base layers, pins, pin order and outline of 2.1; no cell added, removed, resized or moved | frozen against 2.1's DEF; 0 added, removed, resized, moved; 110 nets rerouted | sign-off `frozen`, `goals` |
| Static IR drop | 2% per rail | 1.894% VDD, 1.783% VSS at each rail's worst bump offset | sign-off `ir` |
| Drop at sensor pins | 1% | see `make check-sensor-drop` in run 91 | `make check-sensor-drop` |
| SLVT share | at most 32% of cells | 12.80%, no SLVT flop or clock gate | `make check-vt` |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | sign-off `routing`, `drc`, `lvs` |
| Pins | release 1.1's pins, positions and order | all 1,728 signal pins as in 1.1 | `make check-pins` |
| Scan | full scan, eight chains | 8 chains shift through, with the used spare flop on chain 1 | `make check-scan` |
| Reset | no unknown control output | 16 control outputs known after reset | `make check-reset-x` |
| Coverage | 90% of lines and branches | 99.38% lines, 98.43% branches | sign-off `coverage` |
| Mutants | 26 of 30 in all, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants` |
| Faults | each planted fault caught | 8 of 8, rebased onto the fixed RTL | sign-off `faults` |
| Equivalence | final netlist equal to the RTL | equal to the reference (2.1's synthesized netlist with the change's gates); equal to the fixed RTL by proof but for the 7 points of `buckets_in_use`, which rest on random cycles, as in 2.1 | sign-off `equiv`, `rtl` |
| Power | (for IR: 3.3 mW a 128x64, 1.1 mW a 32x46) | 95.2 mW at the workload, 72.0 mW of it in the register files, 3.20 mW leakage | sign-off `power` |
| Seeded runs | no failure apart from listed errata | held-out sweep of 22,600 runs: 1 erratum (one idle cycle), 1 bench fault since corrected (run 90) | `make bench-sweep-held-out` |

## Closed and open

Closed in 2.2:

- Every failing run of the seeded sweeps has its cause written (runs 87,
  88 and 90, verification plan, Known failures). The bench's models draw from
  streams of their own, so a seed gives the same traffic in every build
  (1,600 equal port traces, run 87).
- The spill-choice race (design review R10) and the scan's hold of its best
  bucket, the two faults of the design, are fixed: a settle state on a free
  state code, and a hold from the settle cycle to the choice. A probe for
  each fails on 2.1's RTL and passes on the fix.
- The `TEMP_LIMIT` fix: a release of 0 is taken as the limit, with the zero
  detect registered in a spare flop and the throttle held for the cycle in
  which that flop lags a write (design review M1), with directed cases. `ID`
  reads 0x5351_0002.
- The three faults of the bench (the pairs item, the model's page count
  across a freed bucket, its spill window) and the two-lane check of beats
  read before the throttle came on are corrected, each with its section
  cited.
- Every fix was mapped onto spares and timed on 2.1's layout before its RTL
  was final (run 89), and the held-out sweep ran last, on that RTL (run 90).
- The metal-only change: 42 spares, 110 nets rerouted, no cell added,
  removed, resized or moved, the spare flop stitched into chain 1; the
  planted faults rebased onto the fixed RTL; its sign-off passed (run 91).
- Mutant 23's assumption that no list holds 254 records is proved as four
  lemmas that its proof now requires (a list holds at most 253 records),
  with two properties of the neighbouring units assumed that the bench
  checks (verification plan, Mutant proofs).

Open or listed:

- **Run 91 is not yet the clean `make signoff` with every check passing for
  both releases.** 2.2's sign-off passed, and passed again under the release
  bars (run 92). 2.1's failed its `faults` check on a full disk, which passed
  alone on the same build (run 93), and two own checks of 2.2 failed on
  faults of the project's scripts, which passed once corrected on the same
  build. A second clean run is the next step.
- **Erratum of 2.2**: one idle cycle at `smp_*` after a spill choice that
  ends its episode while the held bucket is the only one with records (one
  in 4,100 `backpressure` runs, held-out seed 1,000,660). A fix of three
  gates exists but was not timed on the layout.
- The held-out sweep ran before `eco/bench/70_throttle_queued_beats`, the
  correction of the bench fault it found (reset_core seed 1,000,781).
- Mutant 106 (a hit bit of `bucket_match` stuck at 0, 107 in 2.2's draw)
  survives, and `make mutant-proofs` fails on it, its induction step
  undecided.
- 2.1's open points stand for 2.2, whose base layers are 2.1's: the register
  files' lead spreads from 27.6 to 86.6 ps, their input hold at FF is +18.8
  ps at worst, VDD's worst point is at the clock-lead buffers of record bank
  0_1, the Liberty views give three input holds at SS lower than the
  sign-off (`in_lane_valid`, `smp_ready`, `tile_ready`), and the routed
  utilization is 56.32% on the outline frozen at 56%.
- The speed grade's AXI clock is 550 MHz, the core clock divided by two,
  where the requirements name 500 MHz and a synchronous 1:2 ratio. At a
  1.1 GHz core only the ratio can hold, so 550 MHz is the speed grade's clock
  requirement on the chip, and the locked AXI period of 1.818 ns follows it.

## Using the repository

You need the installed tools that the build calls: OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator, Yosys, KLayout, and the
sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks of the lock, design, bench, coverage and mutants, 2.2's design and bench checks and a short seeded sweep on the fixed copy, the flow through global placement with its checks, equivalence of that netlist with the RTL, the early sign-off on the placed design, and the floorplan, pin, spare and scan checks |
| `make place` | synthesis, floorplan with scan flops and spare cells, global placement with scan chains |
| `make final` | clock trees, routing, hold repair on extracted wires, the routed repair of the last violations, fill and GDS |
| `make signoff` | 2.1 to GDS, then side by side `make signoff-2.1` (`signoff` on `signoff/sample_queue.toml`, its views and own checks) and `make signoff-2.2` (the fixed copy, the metal-only change, `signoff` on `signoff/sample_queue_metal.toml`, its views and own checks); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars, which compare with the committed record |
| `make views` | the hand-off views from the sign-off's parasitics: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, and the sensor's views |
| `make check-views` | the abstract against the floorplan, and the Liberty views timed in a top against the flat layout and the sign-off at both corners |
| `make check-spares`, `make check-spares-placed` | the spare cells of the final or the placed DEF against the spare plan |
| `make clock-report` | insertion delay, skew and the register files' lead of every clock at both corners in both modes, from the final layout |
| `make eco-fixed`, `make eco-bench-2.1` | the patched copy of the RTL and bench of 2.2 (`eco/rtl`, `eco/bench`), or 2.1's RTL under the repeatable bench, in `build/eco` |
| `make metal-map`, `make metal-reference`, `make metal-equivalence` | the gate netlists of `eco/gates` mapped onto spares into `eco/change_2_2.txt`, the reference netlist for equivalence, and its proof against the fixed RTL |
| `make metal-final`, `make metal-signoff`, `make metal-views` | the metal-only change of `METAL_CHANGE` (`eco/change_2_2.txt`) on 2.1's routed layout, groups of its sign-off, and its views |
| `make bench-1ghz` | the bench of 2.0 at the 1.0 GHz grade's clocks through the sign-off's bench check |
| `make bench-seeds`, `make bench-seeds-2.1` | the 20 runs that fail on 2.1's RTL, on the fixed copy (must pass) or on 2.1's RTL (fails while any fails) |
| `make bench-sweep-held-out`, `make bench-sweep-ci` | the held-out seeds of the verification plan, or a short slice below them, on the fixed copy |
| `make check-random-start` | every bench run on the RTL from three random starts, with every assertion enabled |
| `make check-pins`, `make check-pins-placed` | the pins of the final or the placed DEF against release 1.1's (`signoff/sample_queue.pins.tsv`) |
| `make releases-1.x`, `make release-2.0` | releases 1.0 and 1.1, or 2.0, to GDS and views from their release commit, in a worktree of their own under `build/releases/` |
| `make mutant-proofs` | proofs that listed survivors of the mutant check are equal to the RTL from reset, with a bench-caught mutant as the bad input |
| `make power-sources` | bump feed points for the IR analysis, after a change of the outline or the top grid |

`build/` holds every output. Make it a link to a folder on a large disk.

## Documents

- [Specification](doc/specification.rst): units, pipelines, memories, clocks, floorplan, grid, budgets, release 2.0, the spare plan of release 2.1 and the fixes of release 2.2
- [Interface](doc/interface.rst): ports, registers, resets and every case where requests meet
- [Integration notes](doc/integration.rst), with release 2.1, the metal-only procedure, the errata of 2.1 and 2.2, and 2.2's changes
- [Verification plan](doc/verification.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst), with the layouts of 2.1 ([runs 73 to 80](runs/25_layouts_2_1.rst)) and its sign-off, release and metal-only trial ([runs 81 to 85](runs/26_signoff_2_1.rst)), the faults of 2.1 ([runs 87 and 88](runs/27_faults_of_2_1.rst)), the fixes on spares ([run 89](runs/28_metal_change_2_2.rst)) and the held-out sweep ([run 90](runs/29_held_out_2_2.rst))
