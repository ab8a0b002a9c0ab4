Runs 47 to 51: release 1.1, throttle hysteresis as an ECO
=========================================================

Release 1.1 adds a release temperature to ``TEMP_LIMIT`` (bits 25:16, reset
0x3FF) and holds the drain throttle until a valid code at or below it. The
change is an ECO on the routed database of release 1.0. The RTL and bench
changes are ``eco/rtl.patch`` and ``eco/tb.patch``, which ``make
eco-sources`` applies to a copy of ``rtl/`` and ``tb/``. The copy is
synthesized with 1.0's script and settings (``make eco-synth``, 48,773
cells against 48,465), and ``make eco-final`` takes the difference into
1.0's ``6_final.odb`` as the flow variant ``eco``:

============================== ==============================================
Stage                          What it does
============================== ==============================================
``eco/netlist_patch.py``       edits from the patched synthesis and 1.0's DEF
``eco/eco.tcl``                edits applied, new cells placed with every 1.0
                               cell locked, touched nets routed again
``eco/repair.tcl``             setup and hold repair on extracted wires
``eco/fill.tcl``               fill by position
flow ``6_report``, ``gds``     final database, DEF, netlist, SPEF, GDS
============================== ==============================================

The netlist patch
-----------------

The registers whose next state the patch changes are listed in
``eco/registers.txt``: ``throttled`` and ``rdata_q[25:16]`` (the read of the
new field). The ten ``temp_release`` flops are found as registers of the
patched synthesis that 1.0 lacks. They are scan flops (``SDFHx1``) on the
clock net and scan enable of ``temp_limit``'s flops, so they are gated by
``u_config_gate`` like the rest of ``TEMP_LIMIT``, and they are stitched
into the AXI chain behind ``temp_limit[0]``, which grows from 304 to 314
flops. Each changed register's fan-in cone is built up from the patched
synthesis back to registers, ports, macros and RTL instances such as the
reset bypass muxes. A cone gate reuses a gate of the routed layout where one
with the same function has the same inputs there, through buffers and
inverter pairs. A gate reads the copy of an existing net, through the
buffers and inverters of its tree but no hold-delay cell, whose driver lies
nearest the register of its cone, and three or more new loads of a driver
at least 10 um away share a new buffer. Gates that drive nothing afterwards
are swept.

======================= ====== ===================================================
Cells                   Count  Why
======================= ====== ===================================================
Added, cone gates       243    gates of the new cones that the layout has no
                               match for (43 INVx1, 29 AO332x1, 23 OA332x1, ...)
Added, flops            10     ``temp_release[9:0]``
Added, tap buffers      21     buffers for the new loads of distant drivers
Added, repair           3      hold buffers on the touched paths
Reused                  239    layout gates whose function and inputs match
Removed                 86     1.0's read-mux and write-merge gates of the
                               changed cones that drive nothing now (23
                               OA332x1, 14 INVx1, 10 AO222x2, one HB1xp67, ...)
Resized, moved          0      no 1.0 cell is resized or moved
======================= ====== ===================================================

``make eco-final`` takes under two minutes at eight threads: the placement
of the new cells moves nothing of 1.0's, and the router left no violation
after the fifth pass on the 593 nets that the edits touch.

Run 47 failed. The first patch reused a 1.0 gate by its synthesis name
where 1.0's synthesis had made the same gate on the same inputs. The
sign-off (run 47, sign-off FAIL) then found ten registers whose next state
differed from the patched synthesis:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 1049 s
           fail registers: 10 of 10398 registers' next states differ from the synthesised netlist:
           u_control_registers.rdata_q[20], u_control_registers.rdata_q[21],
           u_control_registers.temp_release[0], ... and 5 more

Repair had removed an inverter of the pair ``_57051_`` and ``_57052_`` and
moved the loads, so gate ``_57051_`` kept its name while its output net
``_18979_`` carried the complement of what it carried in synthesis. A gate's
name in the layout says nothing of its function. The patch now matches
gates in the routed layout itself, and run 48 proved every register equal:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 351 s
   PASS  rtl          7 of 7 items passed, 1021 s
   PASS  frozen       5 of 5 items passed, 385 s

Run 48 passed every check but the record, which had no row for the new
configuration yet, but the output slack of ``refill_ready`` fell from
+74.6 to +50.6 ps. The cone gates had connected straight to the nets that
they read, and four of them to the output of the core reset's bypass mux,
30 um from the patch, whose slew rose to 98 ps:

.. code-block:: text

   6   16.9099   98.4446   53.3640  402.6406 ^ u_reset_sync_core.u_bypass_mux/Y (AO22x2_ASAP7_75t_SL)
   ...
                                       50.5816   slack (MET)

The patch now taps each net near its new loads and gives a distant
driver's new loads a buffer of their own (above). Run 49 timed the result
with the sign-off's ``slack`` check on the development build: ``refill_ready``
at +72.6 ps, setup +18.3 ps at SS, hold +14.3 ps at FF.

Sign-off configuration
----------------------

``signoff/sample_queue_eco.toml`` includes the locked limits of 1.0 and
``signoff/sample_queue_eco.frozen.toml``, which ``eco/frozen_table.py``
writes from the patch's report. Its ``[frozen]`` table starts from 1.0's
routed DEF and keeps pins, pin order, outline and placement. The 86 swept
gates are its ``except`` list, with that reason. The goals on the frozen
figures come from the patch: cells added at most the patch's 274 cells and
one repair cell for every ten (302), cells removed at most the 86 swept,
none moved or resized, and nets rerouted at most one and a half times the
679 nets whose pins the edits change (1,019), because the router also moves
neighbours. The configuration's design description lists the patched RTL
and bench, so ``equiv`` compares with the patched synthesis, ``rtl`` with
the patched RTL, and the bench, coverage and mutants run on them.

Results
-------

Run 48 is ``make eco-signoff`` on the development build: every check and
every own check passed, and the sign-off failed only on the record, which
had no row for the new configuration. Run 50 is ``make signoff
ECO_SIGNOFF_ARGS=--record`` from a clean checkout of commit ``7ee76dc``
with an empty build folder. It built 1.0 and the ECO, and both sign-offs
and every own check passed:

.. code-block:: text

   SIGNOFF PASS sample_queue: 30 passed; not applicable: lock, frozen, antenna, levels
   signoff: passed
   SIGNOFF PASS sample_queue-eco: 29 passed; not applicable: lock, antenna, levels, faults, record
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   eco views: PASS: flat within 1 ps of the sign-off, the views within 5 ps of both or explained
   eco signoff: passed

``lock`` was not applicable because that checkout had no copy of the
locked files beside it. Commit ``629b813`` adds run 50's record and
``1121490`` the documents. Run 51, ``make eco-signoff
ECO_SIGNOFF_ARGS=--release`` on ``1121490`` in run 50's build, with the
locked files beside it, applied the release bars:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 339 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sample_queue-eco: 31 passed; not applicable: antenna, levels, faults
   eco views: PASS: flat within 1 ps of the sign-off, the views within 5 ps of both or explained
   eco signoff: passed

=============================== =============== ===============
Figure                          1.0 (run 42)    1.1 (run 50)
=============================== =============== ===============
Setup slack, SS, func           +16.6 ps        +18.3 ps
Hold slack, FF                  +13.7 ps        +14.3 ps
Worst output, ``refill_ready``  +74.6 ps        +72.6 ps
Port skew                       13.6 ps         13.6 ps
Clock slew                      23.6 ps         26.6 ps
Synthesized cells               48,465          48,773
Placed cells                    59,319          59,510
Hold cells                      3,759           3,761
Cell area                       8,631.9 um2     8,654.1 um2
Utilization                     55.43%          55.51%
Wire length                     488,313 um      490,883 um
Power at the workload           84.42 mW        84.42 mW
IR drop, VDD and VSS            1.61%, 1.56%    1.61%, 1.56%
Drop at the sensor pins         0.087%, 0.126%  0.087%, 0.126%
Coverage, lines and branches    99.35%, 98.24%  99.50%, 98.44%
Mutants, all and control        28/30, 19/20    28/30, 19/20
AXI scan chain                  304 flops       314 flops
cells added, removed            \               277, 86
cells moved, resized            \               0, 0
nets rerouted                   \               760
=============================== =============== ===============

Power, IR and the timing of paths through the register files rest on their
typical-only views and are estimates. The worst setup path is 1.0's
(``refill_lane_valid[2]`` into the refill skid register's clock gate). The
next ones start at ``throttled`` and end in its event counter (+29.3 ps
against +31.0 ps in 1.0), because the flop now also drives its own hold
logic. The clock slew peaks at the new flops' clock pins (26.6 ps against a
limit of 60 ps), which share the leaf net of ``TEMP_LIMIT``'s flops. In run
50, 1.0's own figures on its new bench were 99.50% and 98.43% coverage and
the same mutant counts.

Views
-----

``make eco-views`` writes the hand-off views from the ECO's final database
and from the sign-off run's own parasitics, one session a corner, and
takes each clock's reference register from the sign-off's timing. With the
same parasitics as the sign-off, the flat layout gives the sign-off's port
slack within 0.1 ps at both corners, so the extraction gaps of up to 10.6 ps
that 1.0's views carried and explained are gone. The Liberty views in a top
read within 4.3 ps of the sign-off, except the hold of ``tile_ready`` at the
slow corner, 6.2 ps lower (safer) than the sign-off, because the router's
timer, which writes the view, times that path lower than the sign-off's
timer, on the flat layout too. ``make eco-check-views`` lists that one
cause and passed in runs 48 and 50.

Not run or left open
--------------------

- The ECO has no planted fault of its own (``[[fault]]``), because 1.0's
  faults patch 1.0's sources; the checks that would catch a hysteresis
  fault were seen failing by hand on the bench (release compare inverted,
  1.0's RTL).
- A driver written for 1.0 that writes all of ``TEMP_LIMIT`` with bits
  25:16 at 0 sets the release to 0 in 1.1, as the integration notes state.
- The reused gates were chosen by structure in the layout. Only the
  equivalence check shows that the result is right, and it is the check
  that caught run 47.
