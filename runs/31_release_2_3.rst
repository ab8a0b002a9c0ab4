Runs 94 to 100: release 2.3
===========================

Release 2.3 holds a spill's bucket from D0 only for an episode that moves
records (``eco/rtl/50_spill_hold_on_move.patch``), with the directed cases of
``eco/bench/80_spill_hold_idle.patch``, the two-lane check of
``eco/bench/70_throttle_queued_beats.patch`` judged by read time, the sensor's
stimulus package in the views, and the raw resets in a reset crossing of
both sign-off configurations.

Run 94: the fix in metal on 2.2's layout
----------------------------------------

The first form of the fix held the chosen bucket from the cycle after the
choice, gated each bucket's hold by its own ``~picked`` in place of the reset
term of its AO32, and left a bucket that D0 picked in the choice cycle in a
take cycle (code 7). It was mapped onto the spares that 2.2 left free and
routed by a second metal stage on 2.2's final database (SHA-256
``e8062990...``), and the reference with the same gates was proved equal to
its RTL. Commit ``ccc5141`` holds it (``make metal-2.3-final`` there).

.. code-block:: text

   eco map: spares used: 10 INVx1, 12 NAND2x1, 15 NOR2x1, 10 AOI22x1, 10 XOR2x1
   eco map: 219 pins move, 57 nets are created
   equivalence: Verdict: EQUIVALENT
   worst slack max -336.75
   u_drain_scheduler.spill_state[1]$_SDFFE_PP0P_/D  -336.75 (VIOLATED)
   u_drain_scheduler.scan_index[2]$_DFFE_PP_/D      -280.34 (VIOLATED)
   u_drain_scheduler.blocked[0]$_SDFF_PP0_/D        -186.53 (VIOLATED)

Thirteen endpoints missed setup at the slow corner. The decision needs the
bucket-busy term (840 ps at ``_69743_`` in 2.2's layout) and the
lane-recovered term (858 ps) of the 909 ps cycle, and every x1 spare after
them, with its wire, added 60 to 100 ps. The form also lets D0 pick the
chosen bucket in the choice cycle and leaves it afterwards, which the spill
race probe of the bench rejects (``spill: D0 picks bucket 0 in cycle 5641, in
which the spill chooses it``). The released form decides in a check cycle
before the choice and blocks D0 in the choice cycle, which needs the same
late terms in the check cycle, so it was laid out anew.

Run 95: the first new layout of the fixed copy
----------------------------------------------

``make final`` with ``BUILD_DIR=build/flow_2_3`` and the fixed copy's design
description, 8 threads, on 2.1's scripts: worst slack in the flow +19.0 ps
setup at SS and +13.7 ps hold, 4 minutes.

Run 96: a sign-off of it from the working tree
----------------------------------------------

``make signoff-2.3`` from the working tree, before the commits of 2.3. Every
check that finished passed (design, bench, coverage, equivalence, rtl,
gatesim, crossings, frozen, LVS, electrical, slack, corners, power, IR,
macros), ``rebuilt`` failed because the sensor views were written only into
2.1's build folder (corrected in ``ba68c1a``), and the run was stopped by the
kernel's out-of-memory killer when run 97 started beside it. Its figures are
not used, but its slack matched run 97's (+23.3 ps at SS).

Run 97: make signoff from a clean clone
---------------------------------------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8 SIGNOFF_JOBS=7`` ran from a
clean clone of ``ba68c1a`` with an empty build folder and the locked files
beside it. The flow rebuilt 2.1's layout to its released final DEF (SHA-256
``7eec53dd...``) and laid out 2.3 in ``build/flow_2_3``, and the two halves
ran side by side, in 72 minutes to the end of both sign-off runs. 2.3's final
DEF has the SHA-256 ``fb6e6596...``, the same as run 96's.

.. code-block:: text

   SIGNOFF PASS sample_queue-2.3: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS sample_queue: 30 passed; not applicable: frozen, antenna, levels, record
   signoff: 2.1 passed

====================== ================================ ================================
Figure                 2.1 (rebuilt)                    2.3
====================== ================================ ================================
setup, SS, func        +30.5 ps                         +23.3 ps (refill_record[211])
setup, SS, shift       +617.1 ps                        +618.6 ps
hold, FF               +11.7 ps                         +13.1 ps
port-register skew, SS 13.1 ps                          16.9 ps (limit 45.5 ps)
IR, VDD / VSS          1.886% / 1.781%                  1.738% / 1.787%
power at the workload  95.12 mW                         95.38 mW (72.0 mW register files)
synthesized cells      47,884                           48,214
placed cells           60,701 (56.32%)                  61,871 (56.72%)
coverage               99.51% / 98.61%                  99.65% / 98.83%
mutants                28 of 30, 19 of 20               28 of 30, 19 of 20
faults                 8 of 8                           8 of 8
====================== ================================ ================================

Release 2.3's frozen check found the pins, the pin order and the outline of
2.1's final DEF unchanged. Its ``rtl`` check proved the final netlist equal
to the fixed RTL but for the 7 points of ``buckets_in_use``, which rest on
random cycles, as in 2.1. The mutant survivors are 19 and 23, as in 2.2. The
power and IR figures rest on the register files' typical-only views and are
estimates.

Every own check of 2.1 passed. The recipe of 2.3's half was stopped by a
kill signal meant for run 96 beside it, after its sign-off run had started.
The sign-off ran to the end, but the sensor IR run and the own checks of 2.3
did not run in that make. Started afterwards on run 97's build, they were
stopped when make began to rebuild the layout (see run 98), and run 99 ran
them.

Run 98: a release run on run 97's build, stopped
------------------------------------------------

``signoff run signoff/sample_queue_2_3.toml --release`` on run 97's build at
``a7b70d3`` failed ``equiv``:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 860 s
           fail registers: 21 of 10554 registers' next states differ from the synthesised netlist:
           u_sensor_interface.code_ack, u_sensor_interface.code_armed, ...
           note: 1 registers of the final netlist have no partner: u_sensor_interface.u_code_request_sync.data_out

The synthesized netlist of 2.3 in the build folder had been written at the
end of run 97's sign-off, by the build step of the crossing fault
(``code_request_one_flop``). Make exports the variables of its command line
to its recipes, so the sign-off run of ``make signoff-2.3`` inherited
``BUILD_DIR=build/flow_2_3``, and the fault's ``make netlist-def``, run in a
copy of the project, kept it (``BUILD_DIR ?=``) and synthesized the faulty copy
into the real build folder. Every check of run 97 that reads the synthesized
netlist (size, equiv, rtl, gatesim) had passed before that, so run 97's
verdict stands, but the build could no longer serve the own checks or the
release run: a ``make views`` started after it took the newer netlist and
began to rebuild 2.3's layout from it, and was stopped. The sign-off now runs
without those settings in its environment (``SIGNOFF_ENV``, ``b64261e``), and
``make signoff-2.3`` builds 2.1's layout first, which its frozen check reads
(``23b256f``). 2.1's half was not touched: its make had no ``BUILD_DIR`` on
the command line.

Run 99: make signoff-2.3 from a clean clone
-------------------------------------------

``make signoff-2.3 NUM_CORES=8 SIGNOFF_JOBS=7`` ran from a clean clone of
``23b256f`` (which holds the record of run 97) with an empty build folder. It
built 2.1's layout (final DEF SHA-256 ``7eec53dd...``, for the frozen check)
and 2.3's, whose final DEF has the SHA-256 ``fb6e6596...`` of run 97's, then
ran 2.3's sign-off and own checks.

.. code-block:: text

   PASS  faults       8 of 8 items passed, 658 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sample_queue-2.3: 32 passed; not applicable: antenna, levels

The sign-off's figures are run 97's. The synthesized netlist in the build
folder kept its date through the faults check. The own checks:

=================== ==========================================================
Check               Result
=================== ==========================================================
``views``           written from the sign-off's parasitics; LEF equal to
                    2.1's, byte for byte
``check-scan``      8 chains shift through, 10,526 flops (chain 3 1,693, one
                    more than 2.1's, for the registered zero detect of
                    ``TEMP_LIMIT``)
``check-vt``        12.99% SLVT, no SLVT flop or clock gate
``check-spares``    0 spares used, 1,132 left, 1.57% of the standard-cell area
``check-reset-x``   passed
``check-random-``   passed, every run from every random start
``start``
``check-floorplan`` passed
``check-pins``      every pin as in 1.1's table
``check-sensor-``   0.080% at the rails' worst offsets, 0.113% at the sensor's
``drop``            own
``check-views``     failed on one gap: the timing model gives the setup of
                    ``spill_ready`` 26.6 ps at SS, against 32.3 ps flat and
                    32.2 ps in the sign-off (-5.7 ps, the safer side). The gap
                    was listed with its figures (``40e452d``), as
                    ``tile_ready``'s hold is, and the check run again on run
                    99's build passed.
``clock-report``    register files 44.2 ps ahead of the mean register at SS
                    (26.2 to 76.1), ``clk_axi``'s registers 17.7 ps ahead of
                    ``clk_core``'s at SS and 10.2 ps at FF
``bench-seeds``     0 of 20 runs fail
``check-throttle-`` 4 of 4 throttle runs fail the two-lane check
``late``
``cross-domain-``   ``clk_axi`` may arrive 53.2 ps later or 27.4 ps earlier
``slack``           than ``clk_core`` at the pins (FF hold binds)
=================== ==========================================================

Run 100: the release run of 2.3
-------------------------------

``signoff run signoff/sample_queue_2_3.toml --release`` on run 99's build, in
the same clone, beside run 99's sign-off:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1984 s
   PASS  faults       8 of 8 items passed, 668 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sample_queue-2.3: 32 passed; not applicable: antenna, levels

Under the release bars the design's own bench alone gives coverage of 99.65%
of lines and 98.83% of branches and catches 28 of 30 mutants and 19 of 20 in
control logic (survivors 19 and 23, on the same lines as the two that ``make
mutant-proofs`` proves equal on 2.1's RTL; the proofs were not run on 2.3's
RTL). An earlier
start of the release run on the same build had failed ``frozen`` (no 2.1 DEF
yet) and was stopped.

Not run on 2.3: the held-out sweep of the verification plan (it ran on 2.2's
RTL, run 90); a sweep of the sixteen runs at fresh seeds 3,000,001 to
3,000,300 passed 4,800 of 4,800 runs on the probes bench of the fixed copy.
