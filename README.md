# sample_queue

`sample_queue` is the deferred-texturing sample queue of a GPU shader engine.
It takes four pixel records a cycle from visibility resolve, sorts them into
buckets by texture, sends batches of one texture to the texture unit at four
samples a cycle, and writes the returned colours into 8x8-pixel tiles. It is
one flat ASAP7 block with 20 two-port register files and a thermal and droop
sensor macro, at 1.1 GHz (`clk_core` 0.909 ns, `clk_axi` 1.818 ns,
`clk_sensor` 10.0 ns). Head is release 2.3: the block with the corrections of
release 2.2 and a spill that holds its bucket from the drain only for an
episode that moves records, laid out anew on release 2.1's floorplan, pins
and outline.

![The routed block of release 2.3 (run 99) on the frozen 209.682 x 133.920 um die: record banks along the north edge, result banks in the north-east corner, the sensor in the middle of the south edge](doc/layout_2_3.png)

The spare cells of release 2.1, 136 clusters on a staggered grid and four
beside the `TEMP_LIMIT` register near the south edge, are placed the same way
in 2.3 and are all free; they are drawn for 2.1 in
[doc/spares_2_1.png](doc/spares_2_1.png).

**Status.** Release 2.3 is signed off and released.
`make signoff SIGNOFF_ARGS=--record NUM_CORES=8 SIGNOFF_JOBS=7` from a clean
clone of `ba68c1a` (run 97) built both layouts and gave SIGNOFF PASS for
release 2.1 (30 checks, its final DEF the released one, every own check
passed) and for release 2.3 (31 checks); the record of 2.3 is committed in
`a7b70d3`. In that run a fault's build overwrote 2.3's synthesized netlist in
the build folder after every check that reads it had passed, and 2.3's own
checks did not run there (corrected in `b64261e` and `23b256f`). `make
signoff-2.3` from a clean clone of `23b256f` (run 99) rebuilt 2.3 to the
same final DEF and gave SIGNOFF PASS, 32 checks with the record compared, and
every own check passed but `check-views`, whose one gap, the timing model's
setup of `spill_ready` 5.7 ps lower (safer) than flat, was then listed with
its figures (`40e452d`) and passed on run 99's build. `signoff run
signoff/sample_queue_2_3.toml --release` on run 99's build gave SIGNOFF PASS
under the release bars, 32 checks (run 100). Figures come from runs 97 and 99
(the same DEF). The pending list is empty. `.ci/run` on a clean clone of
`40e452d` with an empty HOME passed the source checks of 2.1 and 2.3 and the
seeded slice (192 of 192), then stopped at synthesis because that trial's
environment also lacked `FLOW_HOME`; the remaining targets of `make ci`
(placement, its equivalence and early sign-off, the placed checks and the
self-tests) passed on the same clone with the machine's environment.

## Releases

| Release | What it is | Commit | Built by | Signed off by |
|---|---|---|---|---|
| 1.0 | the block at 1.0 GHz | `19b2596` (released on `4a0bbad`, run 42) | `make releases-1.x`, which runs that commit's `make final views` in `build/releases/19b2596` | `make signoff` in `build/releases/19b2596`, for both releases (about an hour and 30 GB); its lock check has no locked files to compare there and is not applicable |
| 1.1 | 1.0 with hysteresis on the thermal throttle, an ECO on 1.0's routed database | `19b2596` (released on `1121490`, run 51) | `make releases-1.x`, which runs that commit's `make eco-final eco-views` there after the slack group of its sign-off | the same `make signoff` |
| 2.0 | the block at 1.1 GHz with 1.1's function, ports, pin order, outline and register map | `296a0f2`, built from `4e4156f` (runs 70 and 72) | `make release-2.0`, which runs that commit's `make final`, the slack group of its sign-off and `make views` in `build/releases/296a0f2` and compares the final DEF with run 70's (equal in run 77) | `make signoff` there |
| 2.1 | 2.0 with spare cells, no SLVT flop, the register files' clock lead and a stronger grid | `993c026`, built from `cfd51f2` (runs 81 and 85) | `make final`, then `make views` after the sign-off; rebuilt by head to the same final DEF (run 97) | `make signoff` at `993c026`; at head, `make signoff-2.1` |
| 2.2 | 2.1 with the spill-choice race, the scan's hold and the `TEMP_LIMIT` release of 0 fixed in metal, and `ID` 0x5351_0002 | `8e65a18` (release run 92), signed off on `64e7a31` (run 91) | `make metal-final` on 2.1's layout at that commit, with the patched copy of `make eco-fixed`, then `make metal-views` after the sign-off; head still rebuilds its layout with `make metal-final` | `make signoff` at `8e65a18` |
| 2.3 | 2.2's function with a spill that holds its bucket only for an episode that moves records, laid out anew on 2.1's floorplan, pins and outline | `40e452d` (release run 100 on run 99's build of `23b256f`; record from run 97) | `make final-2.3`, the fixed copy in `build/flow_2_3`; its views by `make signoff-2.3` | `make signoff` (2.1 and 2.3), or `make signoff-2.3` |

Release 2.3 keeps 2.1's ports, pins, pin order, outline, macro places, grid,
clocks, constraints and register map, and 2.2's `ID` (0x5351_0002) and
`TEMP_LIMIT` behaviour. A spill's choice comes two cycles after its scan, and
its bucket is held from the drain only for an episode that moves records, so
`smp_*` no longer idles while a spill holds a bucket that it then does not
move. Its base layers are new:
the fix needs the bucket-busy and lane-recovered terms a cycle before the
choice, and in metal on 2.2's spares it missed setup by 337 ps (run 94). The
integration notes give 2.3's changes, and 2.1's errata.

## Targets and results

Figures of 2.3 come from run 99 (`make signoff-2.3` from a clean clone of
`23b256f`, on the same final DEF as run 97, SHA-256 `fb6e6596...`) unless the
table names another run. Run numbers refer to the [run table](runs/README.rst).
Timing, power and IR that involve the register files rest on their
typical-only views and are estimates.

| Target | Requirement | 2.3 | Where |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) at SS, 0.63 V, 100 C, 5% OCV | setup +23.3 ps at SS in func, +618.6 ps in shift | sign-off `slack` |
| AXI clock | synchronous 1:2 (1.818 ns) | met, within the setup figure above; the pins may be skewed by 53 ps (`clk_axi` later) or 27 ps (earlier) | sign-off `slack`, `make cross-domain-slack` |
| Hold | met at FF, 8 ps uncertainty | +13.1 ps at FF | sign-off `slack` |
| Ingest rate | 4 records a cycle | 4.000 over 2,000 steady cycles | bench `workload` |
| Drain rate | 4 samples a cycle | 4.000 over 2,000 steady cycles, 4.000 from a backlog | bench `workload`, `weights` |
| Latency | at most 10 cycles | 8 cycles | bench `latency` |
| Cells | about 48,000 (estimate); the size check's ceiling is 96,000 | 48,214 synthesized, 61,871 placed with fill and spares | sign-off `size`, `placement` |
| Port budgets | in 400, smp and tex 450, tile 500, spill and refill 550 ps, AXI 1.0 ns | met; port-register skew 16.9 ps at SS (limit 45.5 ps) | sign-off `slack`, `clocks` |
| Sensor interface | codes 1.5 ns after the edge, held 0.3 ns; EN and TRIM 1.0 ns setup, 0.5 ns hold | met in every mode and corner | sign-off `slack` on the sensor's Liberty views |
| Utilization | 56% | outline frozen at 56%; 56.72% routed with the spares | sign-off `placement` |
| Aspect | 1.6:1 | 1.602 (core) | `make check-floorplan` |
| Signal layers | M1 to M7, M8 and M9 power only | no signal above M7, supply to M9 | sign-off `routing` |
| Pins and outline | release 2.1's pins, pin order and outline | unchanged against 2.1's final DEF | sign-off `frozen`, `make check-pins` |
| Static IR drop | 2% per rail | 1.738% VDD, 1.787% VSS at each rail's worst bump offset | sign-off `ir` |
| Drop at sensor pins | 1% | 0.080% at the rails' worst offsets, 0.113% at the sensor's own | `make check-sensor-drop` |
| SLVT share | at most 32% of cells | 12.99%, no SLVT flop or clock gate | `make check-vt` |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | sign-off `routing`, `drc`, `lvs` |
| Scan | full scan, eight chains | 8 chains shift through, 10,526 flops, the spares off the chains | `make check-scan` |
| Reset | no unknown control output | 16 control outputs known after reset | `make check-reset-x` |
| Coverage | 90% of lines and branches | 99.65% lines, 98.83% branches | sign-off `coverage` |
| Mutants | 26 of 30 in all, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants` |
| Faults | each planted fault caught | 8 of 8, rebased onto the fixed RTL | sign-off `faults` |
| Equivalence | final netlist equal to the RTL | equal to the synthesized netlist; equal to the fixed RTL by proof but for the 7 points of `buckets_in_use`, which rest on random cycles, as in 2.1 | sign-off `equiv`, `rtl` |
| Power | (for IR: 3.3 mW a 128x64, 1.1 mW a 32x46) | 95.4 mW at the workload, 72.0 mW of it in the register files, 3.21 mW leakage | sign-off `power` |
| Seeded runs | no failure apart from listed errata | 4,800 runs at fresh seeds 3,000,001 to 3,000,300 and 192 at the CI seeds, all passing; the held-out sweep of 2.2 was not run again | `scripts/bench_sweep.py`, `make bench-sweep-ci` |

## Closed and open

Closed in 2.3:

- A spill holds its bucket from the drain only for an episode that moves
  records, and D0 never picks the bucket in the cycle the spill chooses it
  (a check cycle decides the episode before the choice). Both forms of the
  idle at `smp_*` have directed cases that fail on 2.2's RTL and pass on 2.3's
  (`eco/bench/80_spill_hold_idle.patch`).
  The metal-only form missed setup (run 94), so 2.3 has new base layers.
- The two-lane check while throttled exempts only the beats read before the
  throttle changed, judged by read time, and `make check-throttle-late` shows
  it failing on a drain that applies the throttle a cycle late.
- The raw resets are named in a reset crossing of both sign-off
  configurations, and the crossing check applies the reset scheme to them.
- The sensor folder of the views ships the stimulus package beside the
  model, and `make check-sensor-view` compiles it alone.
- The interface document corrects three statements and closes twelve gaps,
  and the integration notes give the allowed skew between the clock pins and
  how to time a raw reset driven from another clock.

Open or listed:

- **Run 99 is `make signoff-2.3`, not one `make signoff` of both releases
  with every check passing.** Run 97 was that make, and gave SIGNOFF PASS for
  both and every own check of 2.1, but its 2.3 own checks did not run and a
  fault's build then overwrote 2.3's synthesized netlist in the build folder
  (corrected in `b64261e`); run 99 rebuilt 2.3 to the same final DEF and ran
  its sign-off and own checks, of which `check-views` passed only once the
  gap of `spill_ready`'s setup was listed (`40e452d`).
- In 2.3's layout `clk_axi`'s registers arrive 17.7 ps ahead of `clk_core`'s
  at SS and 10.2 ps at FF, where 2.1's differ by 1.7 ps; the paths between
  the domains keep at least 27.4 ps of slack (`make cross-domain-slack`).
- Only the `throttle` run catches a drain that applies the throttle a cycle
  late. The other runs change the throttle by sensor codes, whose edge the
  bench cannot place to the cycle.
- The held-out sweep of the verification plan ran on 2.2's RTL (run 90), not
  on 2.3's.
- Mutant 106 (a hit bit of `bucket_match` stuck at 0) survives in 2.1's draw,
  and `make mutant-proofs` fails on it, its induction step undecided.
- The Liberty views give three inputs at SS lower (safer) than the sign-off,
  as the view check lists them (`smp_ready` and `tile_ready` hold,
  `spill_ready` setup), the register files' clock lead spreads from 26.2 to
  76.1 ps at SS, and the routed utilization is 56.72% on the outline frozen at
  56%.
- The speed grade's AXI clock is 550 MHz, the core clock divided by two,
  where the requirements name 500 MHz and a synchronous 1:2 ratio. At a
  1.1 GHz core only the ratio can hold, so 550 MHz is the speed grade's clock
  requirement on the chip, and the locked AXI period of 1.818 ns follows it.
  The locked core period of 0.909 ns is the speed grade's, where the
  requirements' text names 1.0 GHz.

## Using the repository

You need the installed tools that the build calls: OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator, Yosys, KLayout, and the
sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks of the lock, design, bench, coverage and mutants, 2.3's design and bench checks and a short seeded sweep on the fixed copy, the flow through global placement with its checks, equivalence of that netlist with the RTL, the early sign-off on the placed design, and the floorplan, pin, spare and scan checks |
| `make place` | synthesis, floorplan with scan flops and spare cells, global placement with scan chains |
| `make final` | clock trees, routing, hold repair on extracted wires, the routed repair of the last violations, fill and GDS |
| `make signoff` | both layouts side by side, then `make signoff-2.1` (`signoff` on `signoff/sample_queue.toml`, its views and own checks) and `make signoff-2.3` (`signoff` on `signoff/sample_queue_2_3.toml` in `build/flow_2_3`, its views and own checks) side by side; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars, which compare with the committed record |
| `make final-2.3`, `make signoff-2.3` | release 2.3's layout of the fixed copy in `build/flow_2_3`, or its flow, sign-off, views and own checks |
| `make views` | the hand-off views from the sign-off's parasitics: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, and the sensor's views |
| `make check-views` | the abstract against the floorplan, and the Liberty views timed in a top against the flat layout and the sign-off at both corners |
| `make check-spares`, `make check-spares-placed` | the spare cells of the final or the placed DEF against the spare plan |
| `make clock-report` | insertion delay, skew and the register files' lead of every clock at both corners in both modes, from the final layout |
| `make eco-fixed`, `make eco-bench-2.1` | the patched copy of the RTL and bench of 2.3 (`eco/rtl`, `eco/bench`), or 2.1's RTL under the repeatable bench, in `build/eco` |
| `make metal-map`, `make metal-reference`, `make metal-equivalence` | release 2.2's gate netlists of `eco/gates` mapped onto spares into `eco/change_2_2.txt`, its reference netlist for equivalence, and its proof against 2.2's RTL |
| `make metal-final` | release 2.2's metal-only change (`eco/change_2_2.txt`) on 2.1's routed layout; its sign-off and views stand at its release commit |
| `make check-throttle-late`, `make check-sensor-view`, `make cross-domain-slack` | the two-lane check failing on a late throttle, the sensor views compiled alone, and the slack between the core and AXI domains with the pin skew it allows |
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

- [Specification](doc/specification.rst): units, pipelines, memories, clocks, floorplan, grid, budgets, release 2.0, the spare plan of release 2.1, the fixes of release 2.2 and release 2.3
- [Interface](doc/interface.rst): ports, registers, resets and every case where requests meet
- [Integration notes](doc/integration.rst), with release 2.1, the metal-only procedure, the errata of 2.1, and the changes of 2.2 and 2.3
- [Verification plan](doc/verification.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst), with the layouts of 2.1 ([runs 73 to 80](runs/25_layouts_2_1.rst)) and its sign-off, release and metal-only trial ([runs 81 to 85](runs/26_signoff_2_1.rst)), the faults of 2.1 ([runs 87 and 88](runs/27_faults_of_2_1.rst)), the fixes on spares ([run 89](runs/28_metal_change_2_2.rst)), the held-out sweep ([run 90](runs/29_held_out_2_2.rst)), the sign-off of 2.2 ([runs 91 to 93](runs/30_signoff_2_2.rst)) and release 2.3 ([runs 94 to 100](runs/31_release_2_3.rst))
