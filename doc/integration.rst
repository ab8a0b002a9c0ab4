Integration notes
=================

``sample_queue`` is hardened flat on a die of 209.682 by 133.920 um and handed
to chip integration as a set of views. These notes describe release 2.3, a new
layout of the block with the corrections of releases 2.2 and 2.3, on the
floorplan, pins and outline of release 2.1 (see Release 2.3 below). ``make
final-2.3`` builds it into ``build/flow_2_3``, and ``make signoff-2.3`` signs it
off and writes its views from its final database and from the parasitics and
reference registers of its sign-off run into ``build/flow_2_3/views``. ``make
views`` does the same for release 2.1 in ``build/flow/views``. ``make
check-views`` reads the views back as you will: it checks the abstract against
the floorplan, compiles the sensor's folder alone and times the Liberty views
in a top that holds the block alone, against the flat layout and the
sign-off. Figures of 2.3 come from runs 97 and 99, its sign-off from clean
clones on the same final DEF, and release 2.1's from run 97 (run record "Runs
94 to 100: release 2.3"), unless a figure names another run. The LEF of 2.3 is
2.1's, byte for byte. Releases 1.0 and 1.1 are built with ``make releases-1.x`` and release 2.2
from its release commit, whose own integration notes describe them. Figures
that involve the register files rest on their typical-only views and are
estimates.

Views
-----

=============================================== =====================================================
File                                            Contents
=============================================== =====================================================
``sample_queue.gds``                            layout, with the register files and the sensor as
                                                empty cells to be filled from their own GDS
``sample_queue.lef``                            abstract: pins, obstructions, supply straps on M9
``sample_queue.v``                              routed netlist
``sample_queue.def``                            routed layout
``sample_queue_slow.lib``, ``_fast.lib``        timing models of the mode ``func``, one corner each
``sample_queue_slow.spef``, ``_fast.spef``      the sign-off's own parasitics of its slow and fast
                                                corner. ASAP7 has one set of RC rules, so the two
                                                are the same wires
``sample_queue_func.sdc``, ``_shift.sdc``       constraints of each mode as resolved on the layout,
                                                each budget tied to a reference register
``sample_queue_slow_clocks.txt``, ``_fast``     clock arrival that the port budgets count from, at
                                                the sign-off's own reference register
``sensor/``                                     the sensor's LEF, Liberty (slow, typical, fast) and
                                                Verilog model, with the package
                                                ``sensor_stimulus_pkg.sv`` that holds its codes
=============================================== =====================================================

Each Liberty view is written in a session of its own corner, from the
constraints without the driving cells on the ports, because a timing model
counts the clock port's driver into every arc. The views of the mode
``shift`` are the constraints alone.

The sensor's LEF and its Liberty views at the slow, typical and fast corners
are committed in ``macros/`` and written by ``scripts/sensor_views.py``. ``make
views`` also runs the script into the build folder, and sign-off fails if the
committed views differ from that output. After a change of the script, run it
without options to rewrite the committed views and commit them with it. The
sensor's Verilog model is written by hand. It reads its temperature and
voltage codes from the package ``sensor_stimulus_pkg``, delivered beside it.
Compile both as SystemVerilog, ``sensor_stimulus_pkg.sv`` first. A testbench
sets the codes by writing ``sensor_stimulus_pkg::temp_code`` and
``sensor_stimulus_pkg::volt_code``. ``make check-views`` compiles the folder
alone under a top with one sensor (``make check-sensor-view``).

Ports
-----

Every data interface is valid/ready with a register next to each pin. Lane
``L`` of a 256-bit bus is bits ``64L+63:64L``, and the lanes run in order
along their edge:

========= ============================== ======================================== ======== ==========
Edge      Interface                      Order along the edge                     Budget   Clock
========= ============================== ======================================== ======== ==========
west      ingest and slot credit         shared ports, then lanes 0 to 3 from     400 ps   clk_core
          (``in_*``)                     south to north
east      sample out and texture return  shared ports, then lanes 0 to 3 from     450 ps   clk_core
          (``smp_*``, ``tex_*``)         south to north, both interfaces of one
                                         lane together
north     spill and refill               over the record banks, lanes 0 to 3      550 ps   clk_core
          (``spill_*``, ``refill_*``)    from west to east
north     tile out (``tile_*``)          over the result banks, lanes 0 to 3      500 ps   clk_core
                                         from west to east
south     AXI4-Lite (``axi_*``)          west of the sensor                       1.0 ns   clk_axi
south     clocks, resets, test           east of the sensor                       see
                                                                                  below
========= ============================== ======================================== ======== ==========

North and south pins are on M5, east and west pins alternate between M4 and
M6. The raw resets and ``scan_en`` are budgeted at 400 ps on their own
domain's clock, ``test_mode`` on ``clk_axi``, and each scan port on the clock
of its chain.

A budget is the external delay at both inputs and outputs, counted from the
mean clock arrival at the block's registers, not from the clock pin. At the
block's pins an input therefore sees its budget plus that arrival, and an
output its budget minus it. The arrival is given in the clock tables below,
and the reference register, the same one that the sign-off's timing counts
from, is in
``sample_queue_CORNER_clocks.txt``. Setup counts from its late arrival and
hold from its early one.

The table below is generated from the Liberty views of run 99 by
``scripts/port_table.py``. It gives, for each bus, the worst setup and hold
at the block's pin against its clock pin, and the clock-to-output delay,
latest at the slow corner and earliest at the fast corner. It reads the
tables at 20 ps of clock and data transition and a load of 10 fF. The times
include the block's clock tree, so setup can be negative. They carry no
on-chip variation.

.. include:: port_timing.rst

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

Thermal throttle
----------------

Above a programmed temperature the drain sends at most two samples a cycle
instead of four. Since release 1.1 the throttle has hysteresis. It starts at a
valid temperature code above the limit in ``TEMP_LIMIT`` bits 9:0 and ends
only at a valid code at or below the release temperature in bits 25:16, or
when the codes become invalid after a core or sensor reset. To get a hold
band you write a release below the limit. With the release at or above the
limit, as after reset, the throttle ends at the first code that is not
above the limit, which is release 1.0's throttle. The rule, its timing and
the outcome where a ``TEMP_LIMIT`` write meets a new code are given in the
sample queue interface document, section Thermal throttle.

Releases 1.1 and 2.0 have the ports of release 1.0, with the same names,
widths, edges and budgets. Only ``TEMP_LIMIT`` differs from 1.0:

==================== ============================== ==============================
Field                Release 1.0                    Releases 1.1 and 2.0
==================== ============================== ==============================
bits 9:0             limit, reset 0x3FF             limit, reset 0x3FF
bits 25:16           read 0, writes ignored         release, reset 0x3FF
register reset       0x0000_03FF                    0x03FF_03FF
==================== ============================== ==============================

Every other register, field and reset value is unchanged. Note that a
driver written for release 1.0 that writes the whole register with bits
25:16 at 0 sets the release to 0 in releases 1.1 and 2.0. The throttle then holds
until the temperature code falls to 0 or the codes become invalid. Such a
driver must write bytes 1:0 alone (``axi_wstrb`` 0011) or put a release at
or above the limit in bits 25:16.

Timing the block at the top
---------------------------

You time the block from its Liberty views with these rules, which
``make check-views`` follows. In run 99 they brought every interface within
3.9 ps of the flat layout at both corners, except three inputs at the slow
corner described below.

- Propagate the clocks. With an ideal clock OpenSTA puts the ideal latency in
  place of the block's own clock tree, and the ports then miss the flat
  timing by 130 to 270 ps.
- Derate the block's timing model like any other cell (5% late and early).
  Its arcs carry no on-chip variation. Left out, every output's setup slack
  comes out 15 to 32 ps better at the slow corner than with it, and only the
  derated model matches the flat layout.
- Add the clock arrival of the clock tables below to each external delay at
  an input and take it from each one at an output, the reference register's
  late arrival for setup and its early one for hold. The arrival is measured
  from the clock port with the constraints' driver on it.

The views carry the sign-off's parasitics and count the budgets from the
sign-off's reference registers, so the flat layout timed from them gives the
sign-off's port slack within 0.1 ps. Three inputs read lower (safer) in the
Liberty views than flat and in the sign-off at the slow corner: the hold of
``smp_ready`` into the sample output stage's head flags by 6.3 ps and that of
``tile_ready`` into the tile output's head by 5.3 ps, and the setup of
``spill_ready`` into the spill counter's register by 5.7 ps (26.6 against
32.3 ps). The router's timer, which writes the views, times the first of
these that low in the flat layout as well, and its timing model gives the
other two lower than its own flat timing. The sensor-side ports differ by
up to 1.9 ps, both ways, because the sensor's own Liberty views time them in
both sessions. No allowance for a difference in extraction is needed.

Clocks
------

============ ========= ================= ==========================
Clock        Period    Reference edge    Relation
============ ========= ================= ==========================
clk_core     0.909 ns  rising            main clock, 1.1 GHz
clk_axi      1.818 ns  rising            synchronous 1:2, rising
                                         edges aligned with
                                         clk_core, 550 MHz
clk_sensor   10.0 ns   rising            asynchronous to both
============ ========= ================= ==========================

The AXI clock is the core clock divided by two, so at a 1.1 GHz core it runs
at 550 MHz, and your AXI4-Lite fabric for this engine must run at that rate.
A 500 MHz AXI clock against a 1.1 GHz core would have no fixed phase. The
block also runs at the 1.0 GHz grade's clocks (1.0 and 2.0 ns), because with
aligned edges every setup relation gains and no hold relation moves. The
bench passes there too (``make bench-1ghz``, run 69).

The insertion delay of each clock, from the clock port with the
constraints' driver (``BUFx4_ASAP7_75t_R``) to the block's sinks on a rising
edge, is given below as the Liberty views give it at the top (earliest and
latest sink, without on-chip variation) and as the mean arrival at the
block's registers, which the budgets count from. In run 99 the views agreed
with the flat layout within 0.2 ps for ``clk_core`` and ``clk_axi`` and
1.7 ps for ``clk_sensor``.

============ ============= =========== ========= ============= =========== =========
Clock        Slow earliest Slow latest Slow mean Fast earliest Fast latest Fast mean
============ ============= =========== ========= ============= =========== =========
clk_core     193.5         289.1       261.4     116.8         173.8       153.8
clk_axi      242.4         258.7       250.6     141.0         151.8       146.6
clk_sensor   76.6          83.4        78.8      44.2          48.1        44.6
============ ============= =========== ========= ============= =========== =========

Times are in ps. The earliest ``clk_core`` sinks lie well ahead of the
registers (247.6 to 278.4 ps at the port registers in the sign-off at the
slow corner). They are clock
pins of the register files, which the tree aims early on purpose, so that
figure rests on their typical-only views and is an estimate. The top's 5%
derate does not reach the views' clock tree arcs, so add the on-chip
variation of your own flow to these figures.

``clk_axi`` must come from the same source as ``clk_core`` at half its
frequency, with rising edges aligned at the block's pins, because paths
between the two clocks are timed as synchronous at one core period. Inside
the block the two trees are balanced to each other at both corners, within
the slack of the paths between them. The mean register arrival of
``clk_axi`` is 17.7 ps earlier than that of ``clk_core`` at the slow corner
and 10.2 ps earlier at the fast corner (``make clock-report``, run 99), where
release 2.1 has 1.7 ps.
Your clock tree must deliver the two clocks to the block's pins with the
same arrival at both corners. Balance them at the pins and leave the block's
own insertion out, because the block has already balanced it. Any skew you
leave between the two pins adds to that of the block and counts in full
against the paths between the two domains, whose worst slack in the sign-off
of release 2.3 (``make cross-domain-slack``, run 99) allows this much:

====== ============================== ==============================
Corner ``clk_axi`` later, at most     ``clk_axi`` earlier, at most
====== ============================== ==============================
slow   110.0 ps (hold, core to AXI)   78.9 ps (hold, AXI to core)
fast   53.2 ps (hold, core to AXI)    27.4 ps (hold, AXI to core)
====== ============================== ==============================

A later ``clk_axi`` takes hold margin from the paths from ``clk_core`` to
``clk_axi`` and setup margin from the paths back, and an earlier one the
reverse. Hold binds at both corners, so keep the skew between the pins
within 53 ps with ``clk_axi`` later and 27 ps with it earlier, less your own
on-chip variation. The Liberty views do not carry these paths.
``clk_sensor`` is the sensor's 100 MHz reference and can come from anywhere.

Resets
------

Each reset is active low and synchronized inside the block in its own
domain, on assertion and on release, so it can be driven from any clock.
Driven from another clock, a reset is an asynchronous input that needs no
timing beyond its minimum length, and its domain may then enter and leave
reset one edge later than the interface document gives. The setup and hold
arcs of the views on a reset apply only when it comes from its own domain's
clock.

============= ==================== ==========================================================
Reset         Minimum length       Alone, it does this
============= ==================== ==========================================================
rst_core_n    44 clk_core cycles   drops every record, bucket, batch, result and full tile,
                                   and the block owns no slot credits afterwards. It must be
                                   the engine's core reset, shared with resolve, the texture
                                   unit and L1's spill store. AXI accesses to core registers
                                   return ``SLVERR`` while the core is in reset.
rst_axi_n     8 clk_axi cycles     returns the AXI registers to their reset values and
                                   abandons any access. Core traffic goes on, and the sensor
                                   control word is sent again after the reset.
rst_sensor_n  8 clk_sensor cycles  drives the sensor's ``EN`` and ``TRIM`` low and marks the
                                   codes invalid until the next strobe. Core traffic and AXI
                                   accesses go on.
============= ==================== ==========================================================

The minimums are those at 1.1 GHz. At the 1.0 GHz grade's clocks the core
reset needs 40 ``clk_core`` cycles, and the AXI and sensor resets keep 8 of
their own. The core reset is set by the sensor domain, which must see it for
three of its own 10 ns edges, so in ns it hardly changes between the grades.
At power-up assert all three together for at least their minimum lengths,
with the clocks running. Every ready and valid of a domain is low while it is
in reset. The interface document (section Clocks and resets) gives the
exact cycle at which each domain enters and leaves reset and what an access
that straddles a reset returns.

Scan
----

The block has full mux scan in eight chains, each inside one clock domain, so
no lockup latches are needed. The reset synchronizers' flops are the only
flops outside the chains. Chain lengths are those of the routed netlist of
release 2.3 (run 99):

====== ============ ================ ================= ====== ==========
Chain  Clock        Input            Output            Flops  Inverting
====== ============ ================ ================= ====== ==========
0      clk_core     ``scan_in[0]``   ``scan_out[0]``   1,692  no
1      clk_core     ``scan_in[1]``   ``scan_out[1]``   1,693  yes
2      clk_core     ``scan_in[2]``   ``scan_out[2]``   1,693  yes
3      clk_core     ``scan_in[3]``   ``scan_out[3]``   1,693  yes
4      clk_core     ``scan_in[4]``   ``scan_out[4]``   1,693  yes
5      clk_core     ``scan_in[5]``   ``scan_out[5]``   1,693  yes
6      clk_axi      ``scan_in[6]``   ``scan_out[6]``   314    no
7      clk_sensor   ``scan_in[7]``   ``scan_out[7]``   55     yes
====== ============ ================ ================= ====== ==========

ASAP7's scan flop has only an inverted output, so a chain with an odd number
of flops inverts the pattern. Shift runs at 200 MHz on all three clock
ports (mode ``shift``), so the longest chain loads in 1,693 cycles, 8.5 us.
While shifting, hold ``scan_en`` and ``test_mode`` at 1 and the three raw
resets inactive (high). ``test_mode`` at 1 hands every domain the raw reset
in place of its synchronizer. In operation tie ``scan_en`` and
``test_mode`` to 0. The chains were checked by a shift simulation of the final netlist
(``make check-scan``), not by ATPG.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the M9
straps of its own grid, 0.48 um wide at a pitch of 1.12 um for each rail,
running north to south over the core, so a bump pad of 16 um always lands
on both rails. At 1.1 GHz the
block draws 95.4 mW at the sustained workload at the typical corner (run 99,
sign-off power check), 72.0 mW of it in the register files and 3.2 mW of
leakage, the spares' included. That figure is
an estimate, because it takes the register files' power from their
typical-only Liberty views, which give 3.22 to 4.35 mW for each 128x64 and
2.69 mW for each 32x46. For the IR analysis each 128x64 counts at least the
specification's 3.3 mW at 1.1 GHz. The sensor draws its 0.5 mW from the same
supply.

IR drop
-------

The block has one supply pair, ``VDD`` and ``VSS``, on the M9 straps of its
own grid. It expects the engine's bump array over it, one bump per rail every
50 um with a pad of at least 16 um on those straps. The block's place under
the array is fixed only at chip level, so the drop was analysed for every
offset of that array. Each rail was taken at the offset that gives it the
largest drop, with only eight bumps of its rail in reach: VDD at (17.2, 46)
um and VSS at (41.7, 21) um from the array centred on the core with a VSS
bump at the centre (the worst found, from a search of the whole pitch for
release 2.0, whose M6 to M9 grid release 2.1 keeps). A
bump whose pad crosses the block's edge was counted only where its pad covers
straps of its rail. At those offsets release 2.3 drops 1.738% (VDD) and
1.787% (VSS) at 1.1 GHz (run 99), against the limit of 2%, and 0.113% at the
sensor's pins at their own worst offsets. Release 2.1 dropped 1.886% and
1.781% (run 97), and release 2.0 1.954% and 1.871% (run 70). Release 1.0 dropped 1.61% and
1.56% at 1.0 GHz (run 42). These figures are estimates, from the register
files' typical-only views. To check your own offset, run
``make power-sources`` with ``VDD_BUMP_OFFSET_X`` and ``_Y`` and
``VSS_BUMP_OFFSET_X`` and ``_Y``, then the sign-off IR check. A different
pitch or pad needs the new figures in ``scripts/bump_sources.tcl``.

The sensor in the middle of the south edge needs its supply within 1% of
nominal. The straps above it are part of the block's grid, so no extra
connection is needed. Its pins were checked at the offsets that put them
farthest from a bump.

The analysis takes the bumps as ideal supplies, so the drop in the engine's
grid and bumps above M9 adds to the block's.

Routing over the block
----------------------

The abstract obstructs M1 to M8 over the whole block, and M9 everywhere but
on the supply straps, so that your M9 meets the straps only where they are
pins. Signals of the block use M2 to M7, and M8 and M9 carry its grid, so
nothing of yours may cross the block below M9, and on M9 only the supply
may. Over the sensor (24 by 16 um in the middle of the south edge) the block
keeps M1 to M5 free of signals and the sensor's supply straps run above it.

The signal pins lie under the obstruction of their own layer, as OpenROAD's
abstract writes them, and are reached from the block's edge. A router that
refuses a pin under an obstruction needs the pins cut out of it.

Register files
--------------

The 20 register files have only a typical timing and power view. The block
is signed off with those views derated by 10%, so every path through a
register file, the power and the IR drop are estimates. The port paths start
and end at flops, so the port timing above does not rest on them, but the
earliest ``clk_core`` insertion does.

Moving from release 1.1 to 2.0
------------------------------

Release 2.0 fits the slot of release 1.1 with the same ports, pin order and
places, outline, register map, ``ID`` value and cycle behaviour at every port,
so the chip's performance model and its bench carry over. What changes:

- The clocks: ``clk_core`` at 0.909 ns and ``clk_axi`` at 1.818 ns (550 MHz),
  as in the clock table above, or the 1.0 GHz grade's clocks.
- The core reset's minimum of 44 ``clk_core`` cycles at 1.1 GHz (40 at
  1.0 GHz).
- The timing views, power and IR figures of this document.
- One behaviour at the sample port. A spill episode whose lane has reached
  the high-water mark by the time its bucket is chosen now ends there, holds
  no bucket and moves nothing. Release 1.1 held that bucket for about six
  cycles, during which the drain could idle with records due. The interface
  document (section Spill and refill) gives the rule.
- ``in_credit_slot`` can change while ``in_credit_valid`` is low. It carries
  the slot only with the credit, as before.

The port budgets keep their values in ns, so the delays that your
neighbours and wires may take are the same as for releases 1.0 and 1.1.

Release 2.1
-----------

Release 2.1 is release 2.0 with spare cells in its layout, for fixes after
tape-out that change the metal layers alone. Nothing changes at the ports:
the RTL, function, register map, ``ID`` value, clocks, reset minimums, pins,
pin order and outline are those of release 2.0, and the views have the same
pins. What changes inside the block:

- Spare cells. 136 clusters on a staggered grid of 14.04 by 12.96 um and four
  more beside the ``TEMP_LIMIT`` register and the throttle comparator, 1,132
  cells named ``spare_*``, all RVT. Their inputs are tied low and their
  outputs are open, and each spare flop is a scan flop on the ``clk_core``
  tree, off the chains. They are in the netlist, the LEF's area, the GDS and
  the LVS netlist, and their leakage is in the power figure.
- No flop or clock gate is SLVT. Repair may still move flops to LVT.
- The register files take their clock about 40 ps ahead of the registers at
  the slow corner, against about 100 ps in release 2.0, which gives the link
  register files' writes more setup margin.
- The grid has five more M5 strap pairs, beside the register-file channels
  and in the west edge column where the drop was highest. M6 to M9 and the
  supply pins on M9 are unchanged.

The timing views, power and IR figures of this document apply to 2.1 where
they name its runs.

Making a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~

A fix is made on the routed database of the release that it changes, which
make rebuilds from the release commit, and signed off against it. Release 2.2
was made this way on 2.1's database, and the steps name its files, which
stand at 2.2's release commit:

1. Write the fix in the RTL and the testbench, and show that the bench
   passes and catches the fault that the fix removes.
2. Write the logic of the fix as a gate netlist of spare kinds in
   ``eco/gates``, whose inputs and outputs name the pins and nets of the
   release's final netlist that they join (``eco/gates/*.v`` of 2.2 are
   examples).
3. Run ``make metal-map``. It assigns the nearest free spares, stitches a
   spare flop that the fix takes into the nearest ``clk_core`` chain, and
   writes the table ``eco/change_2_2.txt``, one line for each pin that moves,
   ``INSTANCE/PIN NET``. A net that the layout lacks is created. Only spares
   may drive a net of the change. ``make metal-reference`` builds the
   reference netlist for equivalence, and ``make metal-equivalence`` proves
   it equal to the fixed RTL.
4. Run ``make metal-final METAL_CHANGE=eco/NAME.txt``. It stops unless the
   rebuilt ``6_final.def`` has the SHA-256 of the released one
   (``METAL_BASE_DEF_SHA256`` in ``flow/metal.mk``), clears dont-touch on the
   spares that the change takes and on their tie nets only, reconnects the
   pins, removes the wires of the touched nets, routes them globally
   (incremental) and in detail, fails if any cell moved or changed, fills,
   and writes the database, DEF, netlist, SPEF and GDS under
   ``results/asap7/sample_queue/metal``. The release's results stay as they
   are.
5. Sign off with a configuration of the change, as 2.2's
   ``signoff/sample_queue_metal.toml``. It takes the locked
   limits and the release's settings, and its ``[frozen]`` table fails on any
   change of the base layers, pins, pin order or outline against the
   release's DEF. ``make metal-signoff`` runs the frozen, routing, DRC, LVS,
   equivalence and slack checks a group at a time. A fix to be released runs
   the whole configuration, with ``[files] synth`` at the reference and the
   design description at the fixed copy of ``make eco-fixed``, as 2.2's does.
6. ``make metal-views`` writes the change's views from its own slack run.

The stage was tried once on a copy of 2.1's database with a spare inverter
pair put into one net of the AXI domain (run 82): no cell was added, removed,
resized or moved, four nets were rerouted, and the frozen, routing, DRC, LVS,
equivalence and slack checks passed.


Errata of release 2.1
---------------------

Release 2.1 has the RTL of release 2.0, so these faults stand in both. They
were found by the testbench run at other seeds (verification plan, Known
failures) and are corrected in release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 18 27 30 25

   * - Fault
     - Trigger
     - Symptom at the ports
     - Avoided by software
   * - Spill chosen on a bucket that D0 picks in the same cycle
     - A spill scan whose last bucket (bucket 23) becomes the best as the scan
       ends, in the cycle in which the drain picks that bucket. Seen in about
       one run of the ``backpressure`` and ``reset_core`` runs in 300.
     - Samples of one texture and lane leave ``smp_*`` out of order against
       records that the episode spills and refills, and the episode can end
       inside a page, so ``spill_*`` carries one record of a two-record page.
       No record is lost or doubled.
     - No. An episode starts at the reserve of 10 free pages whatever
       ``WATER_MARKS`` holds. A lower ``low`` makes episodes rarer.
   * - Idle beats at ``smp_*`` while a spill scans
     - A spill scan in which the best bucket so far is the only bucket with
       records, for example with ingest stopped by tile credits and the drain
       emptying the other buckets. Seen in 7 of 1,000 ``backpressure`` runs.
     - ``smp_valid`` is low for one to three cycles with ``smp_ready`` high
       and records due. Rate only, no data is affected.
     - No.
   * - A ``TEMP_LIMIT`` release of 0 never ends the throttle
     - A driver written for release 1.0 writes ``TEMP_LIMIT`` bits 25:16 as 0.
     - Once throttled, the drain stays at two samples a cycle until a code of
       0 arrives.
     - Yes. Write ``release`` equal to ``limit``, or any code above 0.

Release 2.2
-----------

Release 2.2 corrects the three faults above as a metal-only change on 2.1's
routed database. The base layers, the pins, the pin order, the outline and
every cell's place are 2.1's, and the LEF is 2.1's. The netlist differs in
the spare cells that the change connects, so take the netlist, GDS, SPEF and
Liberty views of 2.2.

What changes at the ports and registers:

======================= ======================================================
Item                    Release 2.2
======================= ======================================================
``ID``                  Reads 0x5351_0002, against 0x5351_0001 in 2.0 and 2.1.
``TEMP_LIMIT``          A ``release`` of 0 is taken as ``limit``. A write that
                        moves ``release`` to or from 0 holds the throttle for
                        one ``clk_core`` edge.
Spill choice            One more cycle between the end of the scan and the
                        choice, so a spill beat can come one cycle later.
Hold from the drain     Only from the cycle before the choice until the
                        episode ends, not through the scan. A bucket picked by
                        the drain during the scan and still open at the
                        choice makes the scan start again.
======================= ======================================================

A driver can tell the releases apart by ``ID``. The interface document gives
the behaviour of each release where they differ.


Release 2.3
-----------

Release 2.3 holds a spill's bucket from the drain only for an episode that
moves records. In release 2.2 a spill could hold its best bucket for a cycle
in which the episode then ended, or measure a bucket that the drain had
emptied during the scan, and ``smp_valid`` could then be low for one to eight
cycles with ``smp_ready`` high and records due, where that bucket was the
only one with records. Rate only, no data was affected. Release 2.3 has no
known fault of its function.

The fix needs new base layers (specification, Release 2.3), so release 2.3 is
a new layout of the fixed RTL by the flow of 2.1, with 2.1's floorplan, macro
places, pins, pin order, outline, grid, clocks, constraints and register map.
Its sign-off configuration holds the pins, their order and the outline to
2.1's final DEF. The spare cells are placed as in 2.1 and all are free, so a
later fix to 2.3 can take them. ``ID`` reads 0x5351_0002, as in 2.2, because
no register behaves otherwise. Take every view of 2.3: the GDS, netlist,
SPEF and Liberty views differ from 2.2's in every cell.

What changes at the ports, against release 2.2:

======================= ======================================================
Item                    Release 2.3
======================= ======================================================
Spill choice            Two cycles between the end of the scan and the
                        choice, against one in 2.2, so a spill beat can come
                        one cycle later.
Hold from the drain     From the choice until the episode ends, and only for
                        an episode that goes on to move records. The cycle
                        before the choice ends the episode, or starts the
                        scan again, if the bucket has a batch open, no whole
                        page left in the triggering lane, or the lane has
                        reached ``high``.
======================= ======================================================
