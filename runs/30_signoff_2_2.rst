Runs 91 to 93: sign-off and release of 2.2
==========================================

Run 91: make signoff from a clean checkout
------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` ran from a
clean clone of commit ``64e7a31`` with an empty build folder and the locked
files beside it, in 136 minutes, beside the held-out sweep and a trial of
2.2's function checks. The flow rebuilt 2.1's layout to the released final
DEF (the metal stage's SHA-256 check passed), and the two halves then ran
side by side.

.. code-block:: text

   SIGNOFF PASS sample_queue-metal: 31 passed; not applicable: antenna, levels, record
   ERROR faults 7 of 8 items passed, 345 s
           error code_request_one_flop: the fault's build failed ... No space left on device (os error 28)
   SIGNOFF FAIL sample_queue (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

Release 2.2's sign-off passed whole, the record of its 17 figures written:
setup +30.5 ps at SS, hold +11.7 ps at FF, 95.2 mW, IR 1.894% on VDD and
1.783% on VSS, coverage 99.38% and 98.43%, mutants 28 of 30 and 19 of 20,
faults 8 of 8, no cell added, removed, resized or moved, 110 nets rerouted.
2.1's sign-off failed its ``faults`` check alone, because the disk filled
while the three sign-off runs copied the project for their faults, and the
crossing fault's synthesis could not write its netlist. The disk was then
cleared, and the same check was run again alone on the same build
(``--only faults``, run 93).

The own checks of 2.1 all passed. Of 2.2's, scan (the used spare flop on
chain 1, 1,693 flops), Vt (12.80%, no SLVT flop), spares (42 used, 1,090
left), reset X, random start, pins, the sensor-pin drop (0.084% and 0.124%),
the clock report (register files 44.4 ps ahead at SS) and ``make
bench-seeds`` (0 of 20 runs fail on the fixed copy) passed, and two failed
on faults of the project's own scripts:

- ``check-floorplan`` held every spare to tied inputs and an open output, so
  the 42 spares of the change were misses. It now takes a spare whose output
  drives loads as used and checks its place and that it is the only driver
  of its net (commit ``5c399e8``). Run again on run 91's 2.2 layout it
  passed, listing the used spares, and its bad case still gave four spare
  misses.
- ``check-views`` was called with the results pointed at the change, and
  make took 2.1's stage rules for the change's final files and began to
  rebuild the layout into the change's folder. It was stopped after
  synthesis, before any final file of the change was touched. The target now
  leaves the results alone (commit ``5c399e8``), and run again on run 91's
  views of 2.2 it passed, with the same explained gaps as 2.1.

``make metal-views`` wrote 2.2's hand-off views from its sign-off's
parasitics: GDS, netlist, SPEF and Liberty by corner, and a LEF equal to
2.1's byte for byte.

So run 91 is not a clean ``make signoff`` with every check passing for both
releases. The own checks that failed passed when run again on its build, but
a second clean run has not been made.

Run 92: the release run of 2.2
------------------------------

With run 91's record committed (``8e65a18``), run 91's build was copied and
``signoff run signoff/sample_queue_metal.toml -D build=build/flow --release``
ran on it at ``8e65a18``, after ``make eco-fixed``. That commit adds to
``64e7a31`` the bench patch ``70_throttle_queued_beats`` and CI targets,
besides documents and the record.
It passed under the release bars in 77 minutes, beside CI:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1677 s
   PASS  faults       8 of 8 items passed, 588 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sample_queue-metal: 32 passed; not applicable: antenna, levels

The mutant bars leave survivors 19 and 23, both proved equal to the RTL by
``make mutant-proofs`` (23 with the list-bound lemmas), and every main figure
lies within 2% of run 91's record.

Run 93: 2.1's faults again
--------------------------

``signoff run signoff/sample_queue.toml -D build=build/flow --only faults``
on run 91's build, with the disk cleared, passed 8 of 8 in 1,608 s (three
jobs, beside run 92). With it, every check of 2.1's configuration has passed
on run 91's build, but not in one run.
