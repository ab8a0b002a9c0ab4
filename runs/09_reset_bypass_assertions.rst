Reset bypass from kit cells, assertions from random starts
==========================================================

Reset bypass mux
----------------

Synthesis gave each inferred test-mode bypass mux of ``reset_sync`` the
consensus term of its two data inputs (``AO222x2`` or ``OA222x2``), which leads
the raw reset past the synchronizer with ``test_mode`` at 0. Until now a script
removed the term from the mapped netlist as text, so the flow read a netlist
that synthesis had not written. ``reset_sync`` now instantiates ``INVx1`` and
``AO22x2`` for the mux, synthesis keeps them, and the script is gone.

A trace of the new synthesized netlist from each raw reset port, through
buffers and inverters, found exactly two readers each:

.. code-block:: text

   rst_core_n   AO22x2 u_reset_sync_core.u_bypass_mux (A2), DFFHQNx1 u_reset_sync_core.first_stage (D)
   rst_axi_n    AO22x2 u_reset_sync_axi.u_bypass_mux (A2), DFFHQNx1 u_reset_sync_axi.first_stage (D)
   rst_sensor_n AO22x2 u_reset_sync_sensor.u_bypass_mux (A2), DFFHQNx1 u_reset_sync_sensor.first_stage (D)

The equivalence check proved that netlist equal to the RTL (exit 0, 21 macro
boxes compared at their pins), and the sign-off bench passed on the RTL
(``--only design,bench``: 14 and 17 items). The layout and the whole sign-off
run on this RTL are recorded with the closure's sign-off run.

Assertions from random starts
-----------------------------

The assertion on ``buckets_in_use`` in ``control_registers`` fired in an RTL
simulation from a random start, because the synchronized reset can start
released while the state is arbitrary. A first run of the new
``make check-random-start`` (all twelve bench runs from random two-state
starts of the design, seeds 1 to 3) showed that the state assertions of
``queue_manager`` and ``reassembly`` fire in the same way:

.. code-block:: text

   random-start:   latency        seed 1: fail (exit 1), 2 s
       ERROR: rtl/queue_manager.sv:765: queue_manager: empty flag of lane 0 bucket 0 is wrong
   random-start:   buckets        seed 2: fail (exit 1), 10 s
       ERROR: rtl/reassembly.sv:514: more than 64 results for one tile
   random-start: FAIL: 24 runs failed from a random start

Every state assertion now judges nothing until its domain's reset has been
seen, as those of the sensor interface already did. With the guard, 60 runs
over seeds 1 to 5 passed, and the self-test, which puts back the unguarded
bucket-count assertion, fails as it must:

.. code-block:: text

   random-start: PASS: every run passed from every random start
   random-start:   latency        seed 1: fail (exit 1), 2 s
       ERROR: .../rtl/control_registers.sv:515: more buckets in use than exist
   random-start: self-test PASS: the unguarded assertion fired in 3 of the runs

=================================  ==============  ==============
Item                               Before          After
=================================  ==============  ==============
Netlist edited after synthesis     yes             no
Raw reset readers in each domain   2 (after edit)  2
Random-start runs failing          24 of 36        0 of 60
=================================  ==============  ==============

Not run here: the layout on this RTL, which the closure's sign-off run covers.
