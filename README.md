# sample_queue

`sample_queue` is the deferred-texturing sample queue of a GPU shader engine.
It takes four pixel records a cycle from visibility resolve, sorts them into
buckets by texture, sends batches of one texture to the texture unit at four
samples a cycle, and writes the returned colours into 8x8-pixel tiles. It is
one flat ASAP7 block with 20 two-port register files and a thermal and droop
sensor macro. Head is release 2.0, the block at 1.1 GHz (`clk_core`
0.909 ns, `clk_axi` 1.818 ns, `clk_sensor` 10.0 ns).

![The routed block of release 2.0 (run 67) on the frozen 209.682 x 133.920 um die: record banks along the north edge, result banks in the north-east corner, the sensor in the middle of the south edge](doc/layout_2_0.png)

**Status.** Release 2.0 is signed off. `make signoff` from a clean checkout
of commit `4e4156f` gave SIGNOFF PASS with every project check passing (run
70), and `signoff run --release` on that build at commit `296a0f2`, with
the record committed, gave SIGNOFF PASS (run 72). Later commits change
documents only. The pending list is empty.

## Releases

| Release | What it is | Commit | Built by | Signed off by |
|---|---|---|---|---|
| 1.0 | the block at 1.0 GHz | `19b2596` (released on `4a0bbad`, run 42) | `make releases-1.x`, which runs that commit's `make final views` in `build/releases/19b2596` | `make signoff` in `build/releases/19b2596`, for both releases (about an hour and 30 GB); its lock check has no locked files to compare there and is not applicable |
| 1.1 | 1.0 with hysteresis on the thermal throttle (`TEMP_LIMIT` bits 25:16 hold the release temperature), an ECO on 1.0's routed database | `19b2596` (released on `1121490`, run 51) | `make releases-1.x`, which runs that commit's `make eco-final eco-views` there after the slack group of its sign-off | the same `make signoff` |
| 2.0 | the block at 1.1 GHz with 1.1's function, ports, pin order, outline and register map | `296a0f2`, built from `4e4156f` (runs 70 and 72) | `make final`, then `make views` after the sign-off | `make signoff` |

Release 2.0 changes one behaviour at a port: a spill episode whose lane has
reached the high-water mark by the time its bucket is chosen now ends there,
so the drain no longer idles with records due. The AXI clock stays the core
clock divided by two, so it runs at 550 MHz. The block also runs at the
1.0 GHz grade's clocks (1.0 and 2.0 ns). The integration notes give both
clock sets, the reset minimums (44, 8 and 8 cycles at 1.1 GHz, 40, 8 and 8
at 1.0 GHz) and the move from 1.1.

RTL freeze of 2.0 was declared at commit `470dceb`, once the locked bench
passed and the placed design met timing after the tree and its repair
(+2.0 ps at SS, run 67). No RTL file has changed since. The outline is the
one frozen for 1.0: die 209.682 x 133.920 um, core 201.582 x 125.820 um.

## Targets and results

Figures come from run 70, `make signoff` from a clean checkout of commit
`4e4156f` with an empty build folder, unless the table names another run.
Its layout is byte for byte that of runs 67 and 68. Run numbers refer to
the [run table](runs/README.rst). Timing, power and IR that involve the
register files rest on their typical-only views and are estimates.

| Target | Requirement | 2.0 | Where |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) at SS, 0.63 V, 100 C, 5% OCV | setup +22.9 ps at SS in func, +613.6 ps in shift | sign-off `slack` |
| AXI clock | synchronous 1:2 (1.818 ns) | met, within the setup figure above | sign-off `slack` |
| Hold | met at FF, 8 ps uncertainty | +14.6 ps at FF | sign-off `slack` |
| Ingest rate | 4 records a cycle | 4.000 over 2,000 steady cycles | bench `workload` |
| Drain rate | 4 samples a cycle | 4.000 over 2,000 steady cycles, 4.000 from a backlog, no idle cycle with a record due in any run | bench `workload`, `weights`, `backpressure` |
| Latency | at most 10 cycles | 8 cycles | bench `latency` |
| Cells | about 48,000 (estimate); the size check's ceiling is 96,000 | 47,944 synthesized; 60,372 placed with taps, tree and repair, 3,730 of them hold cells | sign-off `size`, `placement` |
| Port budgets | in 400, smp and tex 450, tile 500, spill and refill 550 ps, AXI 1.0 ns | met; worst output setup +65.5 ps at SS (`spill_valid`), worst output hold +57.8 ps at FF (`refill_ready`), port-register skew 16.2 ps at SS (limit 45.5 ps) | sign-off `slack`, `clocks` |
| Sensor interface | codes 1.5 ns after the edge, held 0.3 ns; EN and TRIM 1.0 ns setup, 0.5 ns hold | met in every mode and corner | sign-off `slack` on the sensor's Liberty views |
| Utilization | 56% | outline frozen at 56%; 56.16% routed | sign-off `placement`, `make check-floorplan` |
| Aspect | 1.6:1 | 1.602 (core) | `make check-floorplan` |
| Signal layers | M1 to M7, M8 and M9 power only | no signal above M7, supply to M9 | sign-off `routing` |
| Static IR drop | 2% per rail | 1.954% VDD, 1.871% VSS at each rail's worst bump offset | sign-off `ir` |
| Drop at sensor pins | 1% | 0.085% at the rails' worst bump offsets, 0.121% at the pins' own | `make check-sensor-drop` |
| SLVT share | at most 32% of cells | 14.06% | `make check-vt` |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | sign-off `routing`, `drc`, `lvs` |
| Pins | release 1.1's pins, positions and order | all 1,728 signal pins as in 1.1 | `make check-pins` |
| Scan | full scan, eight chains | 8 chains shift through, 30,211 bits compared | `make check-scan` |
| Reset | no unknown control output | 16 control outputs known after reset | `make check-reset-x` |
| Coverage | 90% of lines and branches | 99.51% lines, 98.61% branches | sign-off `coverage` |
| Mutants | 26 of 30 in all, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants` |
| Equivalence | final netlist equal to the RTL | final netlist proved equal to the synthesized one; equal to the RTL by proof for 10,547 of 10,554 register next states, and 64 random runs of 20,000 cycles for the 7 bits of `buckets_in_use` | sign-off `equiv`, `rtl` |
| Power | (for IR: 3.3 mW a 128x64, 1.1 mW a 32x46) | 95.1 mW at the workload, 71.9 mW of it in the register files | sign-off `power` |

## Closed and open

Closed in 2.0:

- The port paths that drove clock-gate enables in their arrival cycle
  (`refill_lane_valid` -102 ps, `spill_ready` -115 ps, `smp_ready` -4 ps in
  run 53, `tile_ready` -54 ps in run 52) now start at registers, and the
  block meets 0.909 ns with the sign-off's parasitics at every corner and
  mode ([runs 66 and 67](runs/23_first_layouts_2_0.rst)).
- The locked bench passes all 17 items at 0.909 ns, `backpressure` among
  them, and at the 1.0 GHz grade's clocks (run 69). The eight planted
  faults are caught on 2.0's RTL, each with its own text.
- The hand-off views come from the sign-off's parasitics, and `make
  check-views` holds them to the flat layout and the sign-off.
- Releases 1.0 and 1.1 rebuild from `19b2596` with `make releases-1.x`
  (run 65, the same cells and slack as released).

Open or listed:

- The flops and most clock gates are RVT from synthesis, as in 1.0 and 1.1,
  and the repair moved 320 of 10,525 scan flops to SLVT (99 in 1.0). The
  plan had them stay off SLVT. With the SLVT flops barred, run 71 met
  timing in the flow with +2.7 ps at SS and no SLVT flop, but that setting
  is not in the flow yet and its layout is not signed off.
- The IR drop on VDD is 1.954% against the 2% limit, an estimate on the
  register files' typical-only power.
- The register files are clocked about 100 ps ahead of the registers at SS,
  not the 40 ps that the tree aims for, because the registers' own arrival
  rises after the taps are placed ([record](runs/23_first_layouts_2_0.rst)).
  The link register-file writes are the block's worst paths (+22.9 ps).
- Mutants 19, 23 and 106 survive in the default draws, as their
  counterparts did in 1.0 and 1.1. The project's proof shows 19 equal to the
  RTL from reset. The proofs of 23 and 106 stay undecided, so `make
  mutant-proofs` fails on them.
- The ingest-port fault is caught by the random traffic of `backpressure`
  alone. On 1.1's RTL at 0.909 ns that traffic did not reach it.
- The Liberty views give two input holds at SS lower (safer) than the
  sign-off, `in_lane_valid` by 12.9 ps and `smp_ready` by 7.5 ps, because
  the tool that writes them times those paths so in the flat layout too.
- The locked bench draws some of its random readies in an order that
  depends on the simulator's process order, not only on the design. With
  2.0's RTL several runs draw other `tile_ready` and `spill_ready` values in
  idle cycles than with 1.1's, although every port matched cycle for cycle
  up to there in side-by-side runs of both RTLs, so their logs differ from
  1.1's.
- The routed utilization is 56.16% on the outline frozen at 56%.
- A driver written for 1.0 that writes all of `TEMP_LIMIT` with bits 25:16
  at 0 sets the release temperature to 0, as the integration notes state.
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
| `make ci` | the test command: sign-off checks of the lock, design, bench, coverage and mutants, the flow through global placement with its checks, equivalence of that netlist with the RTL, the early sign-off on the placed design, and the floorplan, pin and scan checks |
| `make place` | synthesis, floorplan with scan flops, global placement with scan chains |
| `make final` | clock trees, routing, hold repair on extracted wires, the routed repair of the last violations, fill and GDS |
| `make signoff` | the block to GDS, `signoff` on `signoff/sample_queue.toml`, the hand-off views from its parasitics, and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars, which compare with the committed record |
| `make views` | the hand-off views from the sign-off's parasitics: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, and the sensor's views |
| `make check-views` | the abstract against the floorplan, and the Liberty views timed in a top against the flat layout and the sign-off at both corners |
| `make clock-report` | insertion delay and skew of every clock at both corners in both modes, from the final layout |
| `make bench-1ghz` | the bench of 2.0 at the 1.0 GHz grade's clocks through the sign-off's bench check |
| `make check-random-start` | every bench run on the RTL from three random starts, with every assertion enabled |
| `make check-pins`, `make check-pins-placed` | the pins of the final or the placed DEF against release 1.1's (`signoff/sample_queue.pins.tsv`) |
| `make releases-1.x` | releases 1.0 and 1.1 to GDS and views from their release commit, in a worktree of their own under `build/releases/` |
| `make mutant-proofs` | proofs that listed survivors of the mutant check are equal to the RTL from reset, with a bench-caught mutant as the bad input |
| `make power-sources` | bump feed points for the IR analysis, after a change of the outline or the top grid |

`build/` holds every output. Make it a link to a folder on a large disk.

## Documents

- [Specification](doc/specification.rst): units, pipelines, memories, clocks, floorplan, grid, budgets and release 2.0
- [Interface](doc/interface.rst): ports, registers, resets and every case where requests meet
- [Integration notes](doc/integration.rst)
- [Verification plan](doc/verification.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst), with the first layouts of 2.0 ([runs 66 and 67](runs/23_first_layouts_2_0.rst)) and its sign-off and release ([runs 68 to 72](runs/24_signoff_2_0.rst))
