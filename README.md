# sample_queue

`sample_queue` is the deferred-texturing sample queue of a GPU shader engine.
It takes four pixel records a cycle from visibility resolve, sorts them into
buckets by texture, sends batches of one texture to the texture unit at four
samples a cycle, and writes the returned colours into 8x8-pixel tiles. It is
one flat ASAP7 block at 1.0 GHz with 20 two-port register files and a thermal
and droop sensor macro.

![The routed block of run 24 on the frozen 209.682 x 133.920 um die: record banks along the north edge, result banks in the north-east corner, the sensor in the middle of the south edge](doc/layout.png)

**The block signed off in runs 25 and 26, before run 35 changed its grid.**
Run 25, `make signoff` from a clean checkout of commit `738a685`, built
synthesis to GDS and views and gave `SIGNOFF PASS` from the sign-off command
in both modes at the slow, typical and fast corners, and every project check
passed. Run 26, `make signoff` on commit `57a295b` with the sharper bench
and the outline goals, gave `SIGNOFF PASS` again with 29 checks passed, its
figures within 2% of run 25's recorded ones, and every project check passed.
Later commits change documents and a self-test of the project's own checks,
and runs 35 and 37 strengthen the power grid where the engine's bump array
leaves a corner farthest from its bumps: run 35 narrows the M8 and M9 straps,
and run 39 adds an M5 pair in each column between the outer register files
and the core edge. At the worst offsets found the drop is then 1.64%, but
the grid changes have not yet been through a whole `make signoff`.

RTL freeze was declared at commit `0d4d2b0`, the last change to `rtl/`.
A later RTL change needs a reason from a report, a review or a failing test,
named in its commit. The outline was frozen with it: die 209.682 x 133.920 um,
core 201.582 x 125.820 um, derived in the specification's Floorplan section.

## Targets and results

Figures come from run 25 (`make signoff` from a clean checkout of commit
`738a685`) unless the table names another run; run numbers refer to the
[run table](runs/README.rst). Timing and power that involve the register
files rest on their typical-only views and are estimates.

| Target | Requirement | Measured | Where |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +34.8 ps at SS (func), +724 ps in shift mode | sign-off `slack` |
| Hold | met at FF, 8 ps uncertainty | +13.7 ps at FF | sign-off `slack` |
| Ingest rate | 4 records a cycle | 4.000 over 2,000 steady cycles | bench `workload` |
| Drain rate | 4 samples a cycle | 4.000 over 2,000 steady cycles | bench `workload` |
| Latency | at most 10 cycles | 8 cycles | bench `latency` |
| Cells | about 48,000 (estimate); the size check's ceiling is 96,000, 1.5 times the locked setting of 64,000 | 47,188 synthesized (47,050 without buffers and ties); 61,643 placed with taps, tree and repair | sign-off `size`, `placement` |
| Port budgets | in 400, smp and tex 450, tile 500, spill and refill 550 ps, AXI 1.0 ns | met; worst output +148 ps (`smp_lod[0]`), port-register skew 13.2 ps | sign-off `slack`, `clocks` |
| Sensor interface | codes 1.5 ns after the edge, held 0.3 ns; EN and TRIM 1.0 ns setup, 0.5 ns hold | met in every mode and corner; 7.0 ns of setup to spare on EN and TRIM in the flow's report | sign-off `slack` on the sensor's Liberty views |
| Utilization | 56% | 56.43% routed | sign-off `placement`, `make check-floorplan` |
| Aspect | 1.6:1 | 1.602 (core) | `make check-floorplan` |
| Signal layers | M1 to M7, M8 and M9 power only | no signal above M7, supply to M9 | sign-off `routing` |
| Static IR drop | 2% per rail | 1.64% VDD, 1.63% VSS at the worst bump offsets (run 39, estimate) | sign-off `ir` |
| Drop at sensor pins | 1% | 0.130% at the pins' worst offsets (run 39, estimate) | `make check-sensor-drop` |
| SLVT share | at most 32% of cells | 6.32% | `make check-vt` |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | sign-off `routing`, `drc`, `lvs` |
| Scan | full scan, eight chains | 8 chains of 55 to 1,645 flops shift through | `make check-scan` |
| Reset | no unknown control output | 16 control outputs known after reset | `make check-reset-x` |
| Coverage | 90% of lines and branches | 99.5% lines, 98.6% branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 (run 25); 28 of 30, 19 of 20 (run 26), and 28 of 30, 20 of 20 in a second draw (`--seed 2`) | sign-off `mutants` |
| Equivalence | final netlist equal to the RTL | proved equal to the synthesized netlist; equal to the RTL by proof for 10,249 of 10,256 registers and 64 random runs for the rest | sign-off `equiv`, `rtl` |

## Closed and open

Closed: routing of the frozen floorplan, the whole sign-off run in both
modes, port-output timing, hold after routing, the outline at 56% and 1.6:1,
the crossings list, the project's own checks on the final layout, and the
second mutant draw.

Open or listed, in [signoff/pending](signoff/pending) or here:

- Link writes now wait in a write buffer while their word is read, so link
  reads are never held and the idle check at `smp_*` passes in every run
  ([record](runs/15_link_write_buffer.rst)).
- Since run 32 the scan chains are reordered on the clock tree and hold
  repair may use the kit's delay cells, which leaves 3,600 hold cells where
  run 25 had 7,393 ([record](runs/11_hold_cells.rst)). The routed
  utilization on the frozen outline then falls to 54.82%, below the 56% at
  which the outline was frozen. The die is unchanged, and no cell is added
  to reach the old figure.
- The grid changes of runs 35 and 37 have not been through a whole
  `make signoff` (DRC, LVS, the views and the project's checks on the
  rebuilt layout).
- The mutant check leaves three survivors in the default draw and two in
  the draw with `--seed 2`. `make mutant-proofs` proves two of them equal to
  the RTL from reset and finds the closing-key mutant of the second draw
  observable, with a proposed directed test. The spill-count mutant of the
  drain scheduler and the hit-bucket mutant of bucket match are undecided
  after 600 s each and stay misses ([run 27](runs/10_mutant_proofs.rst)).

The RTL assertions are now guarded so that each judges nothing before its
domain's first reset, and `make check-random-start` runs the bench from
random starts with every assertion enabled. The figures above come from
runs 25 and 26, before the reset bypass mux was built from kit cells.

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
| `make signoff` | everything from a clean build to GDS and views, then `signoff` and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make power-sources` | bump feed points for the IR analysis, after a change of the outline or the top grid |
| `make mutant-proofs` | proves the listed survivors of the mutant check equal to the RTL from reset, and shows the proof failing on a mutant that the bench catches |

`build/` holds every output. Make it a link to a folder on a large disk.

## Documents

- [Specification](doc/specification.rst): units, pipelines, memories, clocks, floorplan, grid and budgets
- [Interface](doc/interface.rst): ports, registers, resets and every case where requests meet
- [Integration notes](doc/integration.rst)
- [Verification plan](doc/verification.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst), with the sign-off report excerpts of [run 25](runs/08_release_signoff.rst)
