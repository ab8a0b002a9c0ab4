# sample_queue

`sample_queue` is the deferred-texturing sample queue of a GPU shader engine.
It takes four pixel records a cycle from visibility resolve, sorts them into
buckets by texture, sends batches of one texture to the texture unit at four
samples a cycle, and writes the returned colours into 8x8-pixel tiles. It is
one flat ASAP7 block with 20 two-port register files and a thermal and droop
sensor macro. Head is release 2.1: the block at 1.1 GHz (`clk_core`
0.909 ns, `clk_axi` 1.818 ns, `clk_sensor` 10.0 ns) of release 2.0, with
1,132 spare cells for fixes in the metal layers alone.

![The routed block of release 2.1 (run 81) on the frozen 209.682 x 133.920 um die: record banks along the north edge, result banks in the north-east corner, the sensor in the middle of the south edge](doc/layout_2_1.png)

The spare cells of the same layout, 136 clusters on a staggered grid and four
beside the `TEMP_LIMIT` register near the south edge, are drawn in
[doc/spares_2_1.png](doc/spares_2_1.png).

**Status.** Release 2.1 is signed off. `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of commit `cfd51f2` gave SIGNOFF PASS (run 81), and
every project check passed there but `check-views`, which failed on an
unexplained 5.3 ps hold gap of the timing model. Its cause was found and
listed (run 84), and `make check-views` then passed on run 81's build at
commit `993c026`. `signoff run signoff/sample_queue.toml --release` on that
build at `993c026` gave SIGNOFF PASS under the release bars, 31 checks
passed (run 85). A second `make signoff` from a clean checkout of `993c026`
gave SIGNOFF PASS with the record compared and every project check passing,
on the same final DEF (run 86). Later commits change documents only. The pending list is empty.
Known failures outside the sign-off are listed under Closed and open.

## Releases

| Release | What it is | Commit | Built by | Signed off by |
|---|---|---|---|---|
| 1.0 | the block at 1.0 GHz | `19b2596` (released on `4a0bbad`, run 42) | `make releases-1.x`, which runs that commit's `make final views` in `build/releases/19b2596` | `make signoff` in `build/releases/19b2596`, for both releases (about an hour and 30 GB); its lock check has no locked files to compare there and is not applicable |
| 1.1 | 1.0 with hysteresis on the thermal throttle, an ECO on 1.0's routed database | `19b2596` (released on `1121490`, run 51) | `make releases-1.x`, which runs that commit's `make eco-final eco-views` there after the slack group of its sign-off | the same `make signoff` |
| 2.0 | the block at 1.1 GHz with 1.1's function, ports, pin order, outline and register map | `296a0f2`, built from `4e4156f` (runs 70 and 72) | `make release-2.0`, which runs that commit's `make final`, the slack group of its sign-off and `make views` in `build/releases/296a0f2` and compares the final DEF with run 70's (equal in run 77) | `make signoff` there |
| 2.1 | 2.0 with spare cells, no SLVT flop, the register files' clock lead and a stronger grid | `993c026`, built from `cfd51f2` (runs 81 and 85) | `make final`, then `make views` after the sign-off | `make signoff` |

Release 2.1 changes nothing at the ports: the RTL, function, register map,
`ID`, clocks, reset minimums, pins, pin order and outline are 2.0's. The
integration notes give its changes and how a metal-only fix is made and
signed off.

## Targets and results

Figures come from run 81, `make signoff` from a clean checkout of commit
`cfd51f2` with an empty build folder, unless the table names another run.
Run numbers refer to the [run table](runs/README.rst). Timing, power and IR
that involve the register files rest on their typical-only views and are
estimates.

| Target | Requirement | 2.1 | Where |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) at SS, 0.63 V, 100 C, 5% OCV | setup +30.5 ps at SS in func, +617.1 ps in shift | sign-off `slack` |
| AXI clock | synchronous 1:2 (1.818 ns) | met, within the setup figure above | sign-off `slack` |
| Hold | met at FF, 8 ps uncertainty | +11.7 ps at FF | sign-off `slack` |
| Ingest rate | 4 records a cycle | 4.000 over 2,000 steady cycles | bench `workload` |
| Drain rate | 4 samples a cycle | 4.000 over 2,000 steady cycles, 4.000 from a backlog | bench `workload`, `weights` |
| Latency | at most 10 cycles | 8 cycles | bench `latency` |
| Cells | about 48,000 (estimate); the size check's ceiling is 96,000 | 47,884 synthesized; 60,701 placed with taps, tree, repair and 1,132 spares | sign-off `size`, `placement` |
| Port budgets | in 400, smp and tex 450, tile 500, spill and refill 550 ps, AXI 1.0 ns | met; worst input setup +41.3 ps (`refill_*`) and output setup +61.8 ps (`spill_*`) at SS, worst output hold +61.1 ps (`spill_*`) at FF; port-register skew 13.1 ps at SS (limit 45.5 ps) | sign-off `slack`, `clocks` |
| Sensor interface | codes 1.5 ns after the edge, held 0.3 ns; EN and TRIM 1.0 ns setup, 0.5 ns hold | met in every mode and corner | sign-off `slack` on the sensor's Liberty views |
| Utilization | 56% | outline frozen at 56%; 56.32% routed with the spares, 55.77% without | sign-off `placement`, `make check-spares` |
| Aspect | 1.6:1 | 1.602 (core) | `make check-floorplan` |
| Signal layers | M1 to M7, M8 and M9 power only | no signal above M7, supply to M9 | sign-off `routing` |
| Static IR drop | 2% per rail | 1.886% VDD, 1.781% VSS at each rail's worst bump offset (2.0: 1.954% and 1.871%) | sign-off `ir` |
| Drop at sensor pins | 1% | 0.084% at the rails' worst bump offsets, 0.124% at the pins' own | `make check-sensor-drop` |
| SLVT share | at most 32% of cells | 12.80%, no SLVT flop or clock gate | `make check-vt` |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | sign-off `routing`, `drc`, `lvs` |
| Pins | release 1.1's pins, positions and order | all 1,728 signal pins as in 1.1 | `make check-pins` |
| Scan | full scan, eight chains | 8 chains shift through, 30,211 bits compared, 136 spare flops off the chains | `make check-scan` |
| Reset | no unknown control output | 16 control outputs known after reset | `make check-reset-x` |
| Coverage | 90% of lines and branches | 99.51% lines, 98.61% branches | sign-off `coverage` |
| Mutants | 26 of 30 in all, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants` |
| Equivalence | final netlist equal to the RTL | final netlist proved equal to the synthesized one; equal to the RTL by proof but for 7 of 35,195 compare points (the bits of `buckets_in_use`), which rest on 64 random runs of 20,000 cycles | sign-off `equiv`, `rtl` |
| Power | (for IR: 3.3 mW a 128x64, 1.1 mW a 32x46) | 95.1 mW at the workload, 71.7 mW of it in the register files, 3.20 mW leakage with the spares | sign-off `power` |
| Spare cells (2.1) | about 1.5% of the standard-cell area, every logic cell within about 10 um of a spare, the `TEMP_LIMIT` fix's cells beside it | 1.59%, 9.07 to 9.80 um for each kind, 19 AOI22, 32 inverters, 16 NOR2 and 11 NAND2 within 20 um of the register and the comparator (the fix needs 10, 12, 6 and 3) | `make check-spares` |
| Register-file clock lead (2.1) | about 40 ps ahead of the registers at SS | 44.4 ps on average (27.6 to 86.6 ps) at SS, 25.4 ps at FF; the link register files' writes +39.7 ps (2.0: +22.9 ps) | `make clock-report`, sign-off `slack` |

## Closed and open

Closed in 2.1:

- Spare cells: 136 grid clusters and four throttle clusters, placed by
  `flow/spares.tcl` before global placement, fixed, tied, off the chains and
  out of every repair, with the flop as a scan flop on the `clk_core` tree.
  `make check-spares` checks them on the final DEF and, in CI, on the placed
  one, and it fails on a DEF with one cluster left out.
- No SLVT flop or clock gate (320 SLVT scan flops in 2.0), and `make
  check-vt` fails on one.
- The register files lead the registers by 44 ps on average at SS, against
  about 104 ps in 2.0 ([runs 73 to 75](runs/25_layouts_2_1.rst)).
- The IR drop on VDD fell from 1.954% to 1.886% with five M5 pairs where the
  2.0 map peaked (1.722% on 2.0's own layout, run 80).
- Mutant 23 is proved equal to the RTL, with an invariant proved first.
- The ingest-port fault is caught in a fixed case of the probes bench.
- The metal-only change stage and its sign-off configuration, tried once
  (run 82): no cell added, removed, resized or moved, four nets rerouted,
  and the frozen, routing, DRC, LVS, equivalence and slack checks passed.
- Release 2.0 rebuilds from `296a0f2` with `make release-2.0` to the same
  final DEF as run 70 (run 77).

Open or listed:

- **A spill can be chosen on a bucket with a batch open** (design review
  R10). When the last bucket scanned becomes the spill's best in the cycle
  that the drain picks it, the episode measures and moves pages of a bucket
  whose batch is in D1 to D3. A sweep of 6,105 seeded bench runs (run 83)
  saw it 9 times. Samples then leave out of order against spilled records,
  or an episode ends inside a page. `make bench-seeds` keeps 18 runs of that
  sweep that fail the bench's own checks and fails on all 18: five from this
  race, four from the idle check between batches, eight from the refill and
  ingest pairs check and one more episode ending inside a page. The last
  three kinds are not diagnosed. The runs fail only in the sign-off's
  coverage build of the bench, whose model draws the bench's random readies
  in another order, so the sign-off's bench check passes. Release 2.1 keeps
  2.0's RTL by plan, so the fix is left to the next release; a candidate
  change of two lines was tried in a scratch copy and is not validated.
- Mutant 106 (a hit bit of `bucket_match` stuck at 0) survives. Its
  invariant holds for eight cycles from reset, but the induction step stays
  undecided, so `make mutant-proofs` fails on it. Mutant 23's proof assumes
  that no list holds 254 records, which nothing proves.
- The expected `TEMP_LIMIT` fix needs its select registered in a spare flop:
  built from gates alone it missed setup by about 200 ps in a trial mapping
  of the design review (S1), which was timed in a scratch session and is
  not a committed check.
- The register files' lead spreads from 27.6 to 86.6 ps, because the two
  link register files tapped from the root come out earlier on extracted
  wires than the estimate aims them. Their input hold at FF is now +18.8 ps
  at worst (2.0: +37.7 ps).
- VDD's worst point moved to the clock-lead buffers of record bank 0_1, in
  the channel between record banks 0_0 and 0_1, which keeps one M5 pair.
  Only the committed bump offsets were analysed after the grid change.
- The Liberty views give three input holds at SS lower (safer) than the
  sign-off: `in_lane_valid` and `smp_ready` as in 2.0, and `tile_ready` by
  5.3 ps in 2.1 (run 84).
- The locked bench draws some random readies in an order that depends on
  the simulator's build, which is also why the runs above fail only in one
  build.
- The routed utilization is 56.32% with the spares (55.77% without) on the
  outline frozen at 56%.
- A driver written for 1.0 that writes all of `TEMP_LIMIT` with bits 25:16
  at 0 sets the release temperature to 0, as the integration notes state.
  It is the first metal-only fix that the spares are sized for.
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
| `make ci` | the test command: sign-off checks of the lock, design, bench, coverage and mutants, the flow through global placement with its checks, equivalence of that netlist with the RTL, the early sign-off on the placed design, and the floorplan, pin, spare and scan checks |
| `make place` | synthesis, floorplan with scan flops and spare cells, global placement with scan chains |
| `make final` | clock trees, routing, hold repair on extracted wires, the routed repair of the last violations, fill and GDS |
| `make signoff` | the block to GDS, `signoff` on `signoff/sample_queue.toml`, the hand-off views from its parasitics, and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars, which compare with the committed record |
| `make views` | the hand-off views from the sign-off's parasitics: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, and the sensor's views |
| `make check-views` | the abstract against the floorplan, and the Liberty views timed in a top against the flat layout and the sign-off at both corners |
| `make check-spares`, `make check-spares-placed` | the spare cells of the final or the placed DEF against the spare plan |
| `make clock-report` | insertion delay, skew and the register files' lead of every clock at both corners in both modes, from the final layout |
| `make metal-final`, `make metal-signoff`, `make metal-views` | a metal-only change of `METAL_CHANGE` (a table in `eco/`) on the release's routed layout, its sign-off checks with `signoff/sample_queue_metal.toml`, and its views |
| `make bench-1ghz` | the bench of 2.0 at the 1.0 GHz grade's clocks through the sign-off's bench check |
| `make bench-seeds` | the known-failing bench runs at other seeds, in the sign-off's coverage build; fails while any fails |
| `make check-random-start` | every bench run on the RTL from three random starts, with every assertion enabled |
| `make check-pins`, `make check-pins-placed` | the pins of the final or the placed DEF against release 1.1's (`signoff/sample_queue.pins.tsv`) |
| `make releases-1.x`, `make release-2.0` | releases 1.0 and 1.1, or 2.0, to GDS and views from their release commit, in a worktree of their own under `build/releases/` |
| `make mutant-proofs` | proofs that listed survivors of the mutant check are equal to the RTL from reset, with a bench-caught mutant as the bad input |
| `make power-sources` | bump feed points for the IR analysis, after a change of the outline or the top grid |

`build/` holds every output. Make it a link to a folder on a large disk.

## Documents

- [Specification](doc/specification.rst): units, pipelines, memories, clocks, floorplan, grid, budgets, release 2.0 and the spare plan of release 2.1
- [Interface](doc/interface.rst): ports, registers, resets and every case where requests meet
- [Integration notes](doc/integration.rst), with release 2.1 and the metal-only procedure
- [Verification plan](doc/verification.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst), with the layouts of 2.1 ([runs 73 to 80](runs/25_layouts_2_1.rst)) and its sign-off, release and metal-only trial ([runs 81 to 85](runs/26_signoff_2_1.rst))
