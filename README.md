# sample_queue

`sample_queue` is the deferred-texturing sample queue of a GPU shader engine.
It takes four pixel records a cycle from visibility resolve, sorts them into
buckets by texture, sends batches of one texture to the texture unit at four
samples a cycle, and writes the returned colours into 8x8-pixel tiles. It is
one flat ASAP7 block at 1.0 GHz with 20 two-port register files and a thermal
and droop sensor macro.

![The routed block of release 1.0 (run 40) on the frozen 209.682 x 133.920 um die: record banks along the north edge, result banks in the north-east corner, the sensor in the middle of the south edge](doc/layout.png)

RTL freeze was declared at commit `0d4d2b0`. Four later RTL changes each name
their reason in the commit: the reset bypass mux built from kit cells, the
assertions guarded until their domain's first reset, and the two drain fixes
that ended in the link write buffer. The outline was frozen with the RTL: die
209.682 x 133.920 um, core 201.582 x 125.820 um, derived in the
specification's Floorplan section.

## Closed and open

**Release 1.0 signs off.** Run 42, `make signoff SIGNOFF_ARGS=--release` on
commit `4a0bbad`, in a fresh clone whose empty build folder run 40 had filled
from synthesis to GDS and views, gave `SIGNOFF PASS` from the sign-off
command with the release bars (31 checks passed, nothing open, frozen,
antenna and levels not applicable), in both modes at the slow, typical and
fast corners. Commit `4a0bbad` differs from `dc2f2d3`, the commit that run 40
built, only in `runs/signoff.csv`, which run 41 recorded from that build,
because a release run may not write the record itself. Every project check
passed in run 42 except `check-views`, whose script listed no cause for
three gaps; commit `43dddf5` gives the causes, and `make check-views` then
passed on the same build (run 43, commit `9464de9`). The
[release record](runs/16_release.rst) has the report lines. The pending
list is empty.

Closed in this release: the IR drop at every offset of the engine's bump
array (the worst offsets of each rail are the sign-off feed points), each
128x64 register file counted at least at its 3 mW estimate, drain bubbles
under a backlog (link write buffer, with the idle check in every run and a
backlog phase), the reset bypass mux as kit cells with no netlist edit, the
assertions from random starts, half the hold cells (scan chains reordered on
the clock tree and the kit's delay cells free for hold repair), the hand-off
views read back at a top, the block's own planted faults, and the sensor
views rebuilt at sign-off.

Open or listed:

- The routed utilization is 55.43% on the outline frozen at 56%, because
  hold repair now needs about 3,600 fewer cells. The die is unchanged, and
  no cell is added to reach the old figure. The floorplan check reports the
  utilization instead of bounding it.
- Three mutants survive the default draw and one the draw with `--seed 2`.
  `make mutant-proofs` proves the free-list reset mutant (18) equal from
  reset on this RTL. The spill-count mutant (23) and the hit-bucket mutant
  (107) are undecided after 600 s and stay misses. The closing-key mutant of
  the second draw is observable in the unit's proof, with a proposed directed
  test that the bench does not have yet ([record](runs/10_mutant_proofs.rst)).
- The link write buffer's forwarding fires in one run only (`reset_sensor`),
  so it has no directed test.
- The view check accepts gaps of up to 16 ps between the views and the
  sign-off's own timing where the flat layout in the flow's extraction shows
  the same gap. The views read up to 10.5 ps pessimistic and up to 6.5 ps
  optimistic (`in_ready` hold at the slow corner) against the sign-off, as
  the integration notes state.
- Setup at SS closes by 16.6 ps, on the clock-gate enable of the refill skid
  register, and hold at FF by 13.7 ps.

## Targets and results

Figures come from run 42, the release sign-off, unless the table names
another run; run numbers refer to the [run table](runs/README.rst). Timing,
power and IR that involve the register files rest on their typical-only
views and are estimates.

| Target | Requirement | Measured | Where |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +16.6 ps at SS (func), +724 ps in shift mode | sign-off `slack` |
| Hold | met at FF, 8 ps uncertainty | +13.7 ps at FF | sign-off `slack` |
| Ingest rate | 4 records a cycle | 4.000 over 2,000 steady cycles | bench `workload` |
| Drain rate | 4 samples a cycle | 4.000 over 2,000 steady cycles, 4.000 from a backlog, no idle cycle with a record due in any run | bench `workload`, `weights` |
| Latency | at most 10 cycles | 8 cycles | bench `latency` |
| Cells | about 48,000 (estimate); the size check's ceiling is 96,000, 1.5 times the locked setting of 64,000 | 48,465 synthesized (48,337 without buffers and ties); 59,319 placed with taps, tree and repair, 3,759 of them hold cells | sign-off `size`, `placement` |
| Port budgets | in 400, smp and tex 450, tile 500, spill and refill 550 ps, AXI 1.0 ns | met; worst output +74.6 ps (`refill_ready`), port-register skew 13.6 ps | sign-off `slack`, `clocks` |
| Sensor interface | codes 1.5 ns after the edge, held 0.3 ns; EN and TRIM 1.0 ns setup, 0.5 ns hold | met in every mode and corner | sign-off `slack` on the sensor's Liberty views |
| Utilization | 56% | outline frozen at 56%; 55.43% routed | sign-off `placement`, `make check-floorplan` |
| Aspect | 1.6:1 | 1.602 (core) | `make check-floorplan` |
| Signal layers | M1 to M7, M8 and M9 power only | no signal above M7, supply to M9 | sign-off `routing` |
| Static IR drop | 2% per rail at any bump offset | 1.61% VDD, 1.56% VSS at each rail's worst offset | sign-off `ir` |
| Drop at sensor pins | 1% | 0.087% at the rails' worst offsets, 0.126% at the pins' own | `make check-sensor-drop` |
| SLVT share | at most 32% of cells | 7.26% | `make check-vt` |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | sign-off `routing`, `drc`, `lvs` |
| Scan | full scan, eight chains | 8 chains of 55 to 1,667 flops shift through | `make check-scan` |
| Reset | no unknown control output | 16 control outputs known after reset | `make check-reset-x` |
| Coverage | 90% of lines and branches | 99.35% lines, 98.24% branches | sign-off `coverage` |
| Mutants | 85% of all, 70% in control | 28 of 30, 19 of 20 | sign-off `mutants` |
| Equivalence | final netlist equal to the RTL | final netlist proved equal to the synthesized one; equal to the RTL by proof for 10,381 of 10,388 register next states and 64 random runs of 20,000 cycles for the 7 bits of `buckets_in_use` | sign-off `equiv`, `rtl` |
| Power | (for IR: 3 mW a 128x64, 1 mW a 32x46) | 84.4 mW at the workload, 65.3 mW of it in the register files | sign-off `power` |

## Using the repository

You need the installed tools that the build calls: OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator, Yosys, KLayout, and the
sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks of the lock, design, bench, coverage and mutants, the flow through global placement with its checks, equivalence of that netlist with the RTL, the early sign-off on the placed design, and the floorplan and scan check |
| `make place` | synthesis, floorplan with scan flops, global placement with scan chains |
| `make final` | clock trees, routing, hold repair on extracted wires, fill and GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, and the sensor's views, which it also regenerates for the sign-off comparison |
| `make check-random-start` | every bench run on the RTL from three random starts, with every assertion enabled |
| `make check-views` | the abstract against the floorplan, and the Liberty views timed in a top against the flat layout at both corners |
| `make signoff` | everything from a clean build to GDS and views, then `signoff` and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars, which compare with the committed record, so a release records first in a run of its own |
| `make power-sources` | bump feed points for the IR analysis, after a change of the outline or the top grid |
| `make mutant-proofs` | proves the listed survivors of the mutant check equal to the RTL from reset, and shows the proof failing on a mutant that the bench catches |

`build/` holds every output. Make it a link to a folder on a large disk.

## Documents

- [Specification](doc/specification.rst): units, pipelines, memories, clocks, floorplan, grid and budgets
- [Interface](doc/interface.rst): ports, registers, resets and every case where requests meet
- [Integration notes](doc/integration.rst)
- [Verification plan](doc/verification.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst), with the sign-off report excerpts of release 1.0 ([runs 40 to 43](runs/16_release.rst))
