Integration notes
=================

These notes are for you if you place ``sample_queue`` in a shader engine. The
block is hardened flat on a die of 209.682 by 133.920 um and delivered as a
GDS with its LEF abstract, Liberty views at the slow and fast corners, the
routed netlist, its SPEF at both corners, the SDC of each mode and the
sensor's views. ``make views`` builds all of them from a checkout. Each
Liberty view is written in a session of its own corner, from constraints
without a driving cell on the ports.

The sensor's LEF and its Liberty views at the slow, typical and fast corners
are committed in ``macros/`` and written by ``scripts/sensor_views.py``. ``make
views`` also runs the script into the build folder, and sign-off fails if the
committed views differ from that output. After a change of the script, run it
without options to rewrite the committed views and commit them with it. The
sensor's Verilog model is written by hand.

Neighbours
----------

Resolve abuts the west edge and sends records at ``in_*``. It starts with all
16 slot credits after a core reset, spends one for each tile it starts, sends
exactly one record for every pixel of that tile, and takes back the credit at
``in_credit_*``, which has no ready.

The texture unit sits on the east edge. It takes sample beats at ``smp_*``
and must return one result beat for each sample beat, in the same order, with
the same lane mask and tags. Lanes run from south to north on the east edge
(lane 0 at the south).

L1's spill store is two blocks away to the north. It takes spill beats and
returns the same records later through ``refill_*``, each on its own lane, in
any grouping and order. The block keeps no count of records in L1, so L1 must
return every record it took.

The tile consumer takes finished tiles from ``tile_*`` on the north edge,
lanes from west to east.

Resets
------

``rst_core_n`` must be the engine's core reset, shared with resolve, the
texture unit and L1's spill store, because a core reset drops every record,
result and credit in the block. ``rst_axi_n`` and ``rst_sensor_n`` are local
and may be asserted alone. Each reset is synchronized inside the block on both
edges, so the ports may be driven from any clock. Hold each reset for at
least its minimum length (40 core cycles, 8 AXI cycles, 8 sensor cycles).

Clocks
------

``clk_axi`` must come from the same source as ``clk_core`` at half its
frequency, with rising edges aligned, because paths between them are timed
as synchronous at one core period. Balance the two at the block's pins as its
Liberty view gives their insertion delays. ``clk_sensor`` is the sensor's
100 MHz reference and may come from anywhere.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on the M9 straps of its
own grid. It expects one bump per rail every 50 um over its area. The drop
was signed off with the bump array centred on the core and a VSS bump at
the centre, which puts eight VDD and fifteen VSS bumps over the block. If
the engine's bumps fall at another offset, run the IR analysis again with
feed points at their positions. The sensor
in the middle of the south edge needs its supply within 1% of nominal; the
straps above it are part of the block's grid, so no extra connection is
needed.

Routing over the block
----------------------

Signals of the block use M2 to M7. M8 and M9 carry the block's power grid and
must not carry other signals over it. Nothing may route on M1 to M5 over the
sensor.
