# sample_queue

`sample_queue` is the deferred-texturing sample queue of a GPU shader engine.
It takes four pixel records a cycle from visibility resolve, sorts them into
buckets by texture, sends batches of one texture to the texture unit at four
samples a cycle, and writes the returned colours into 8x8-pixel tiles. It is
one flat ASAP7 block at 1.0 GHz with 20 two-port register files and a thermal
and droop sensor macro.

![The placed block of run 15: record banks along the north edge, result banks in the north-east corner, the sensor in the middle of the south edge](doc/layout.png)

This checkout is at the trial-netlist stage: the full-size RTL passes its
testbench, and the block is placed on its designed floorplan within 35 ps of
the core clock at global placement. Clock trees, routing and the hand-off
views build, but detailed routing of the committed floorplan does not yet
close at some register-file pin edges, so no whole sign-off run has been made
and **the block is not signed off**. RTL freeze has not been declared and the
outline is not frozen. The figures below come from commits `c703670` and `1181433` (runs 16 and
21) unless the table names an earlier run; run numbers refer to the
[run table](runs/README.rst).

## Targets and results

| Target | Requirement | Measured | Where |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | WNS -34.8 ps at global placement (estimate, scan flops in, ideal clocks); -270 ps after extraction on the routed 32-bucket layout, at reset-gated port outputs | runs 21 and 20 |
| Ingest rate | 4 records a cycle | 4.000 over 2,000 steady cycles | bench `workload` |
| Drain rate | 4 samples a cycle | 4.000 over 2,000 steady cycles | bench `workload` |
| Latency | at most 10 cycles | 8 cycles | bench `latency` |
| Cells | about 48,000 | 47,209 at 24 buckets | run 16 synthesis |
| SLVT share | at most 32% of cells | 2.7% synthesized, 6.4% placed | run 15, own script |
| Utilization | 56% | 59.1% at global placement on the provisional 190 x 120 um core | run 15, own script |
| Aspect | 1.6:1 | 1.58 (core 190 x 120 um, provisional) | floorplan check |
| Port budgets | 400 / 450 / 500 / 550 ps, AXI 1.0 ns | constrained; early sign-off of constraints passes | run 15, `signoff --early` |
| Static IR drop | 2% per rail | 0.99% VDD, 1.42% VSS at detailed placement, cells at 12 mW (estimate, typical-only register-file power) | run 15, `flow/ir_place.tcl` |
| Drop at sensor pins | 1% | 0.100% VDD, 0.021% VSS (estimate) | run 15, own script |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 in the flow; grid on M8 and M9 | floorplan check |
| Hold at FF | met | met after the clock tree (+1.0 ps) on the 32-bucket RTL | run 5 |
| Routing, DRC, LVS | clean | 2,584 router markers before the pin edges were placed on the track period, 0 after (run 20, 32-bucket RTL); the committed floorplan applies that rule but is not yet routed; DRC and LVS not run | runs 12 and 20, open |
| Sensor interface timing | met | constrained; not yet timed on a routed layout | open |
| Bench, coverage | pass, 90% lines and branches | pass, pass | `signoff --only bench,coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 19 of 20 (default draw); a second draw catches 22 of 30 | `signoff --only mutants` |
| Equivalence | netlist equal to the RTL | synthesized and placed netlists proved equal | run 16 |

Open items, each with its figure and cause, are listed in
[signoff/pending](signoff/pending).

## Using the repository

You need the installed tools that the build calls: OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator, Yosys, KLayout, and the
sign-off command `signoff`, which is the project's sign-off. The synthesis,
layout, simulation and equivalence tools, their versions and the step each
one runs are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks of the lock, design and bench, the flow through global placement with its checks, equivalence of that netlist with the RTL, the early sign-off on the placed design, and the floorplan and scan check |
| `make place` | synthesis, floorplan with scan flops, global placement with scan chains |
| `make final` | clock trees, routing, fill and GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode |
| `make signoff` | every level from a clean build to GDS, then `signoff` and the project's own checks |

`build/` holds every output. Make it a link to a folder on a large disk.

## Documents

- [Specification](doc/specification.rst): units, pipelines, memories, clocks, floorplan, grid and budgets
- [Interface](doc/interface.rst): ports, registers, resets and every case where requests meet
- [Integration notes](doc/integration.rst)
- [Verification plan](doc/verification.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst)
