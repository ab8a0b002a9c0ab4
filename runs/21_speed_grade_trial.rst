Run 53: speed grade trial at 0.909 ns
=====================================

This run takes release 1.1's function (the RTL with the throttle-hysteresis
patch applied) through the stock flow at the speed grade's clocks:
``clk_core`` at 0.909 ns, ``clk_axi`` at 1.818 ns and ``clk_sensor`` at
10.0 ns, with scan shift at 200 MHz as before. It shows which paths the
flow's own repair closes at the shorter period and which need RTL work. No
RTL, constraint or flow file of releases 1.0 and 1.1 was changed. Eight
threads, to global route.

The trial has a build folder of its own (``build/speed_trial``), and
``speed_grade/trial.mk`` builds it:

.. code-block:: text

   make -f Makefile -f speed_grade/trial.mk speed-trial NUM_CORES=8
   make -f Makefile -f speed_grade/trial.mk speed-trial-reference SPEED_TRIAL_REFERENCE=<build folder of 1.0>

The first target writes the patched sources, writes the constraints at the
new periods with ``speed_grade/write_constraints.py``, and runs synthesis,
floorplan, placement, the clock tree with its timing repair and global route.
The flow reads every constraint file through a root folder whose entries
link to the checkout, except ``constraints/``, which holds the written
copies. This catches the recipes that name ``constraints/func.sdc`` and
``shift.sdc`` directly, and the SDC variables point at the same copies. It
then reports each stage with the flow's stage report, a survey of the ends
by unit and port interface in each mode (``speed_grade/unit_report.tcl``) and the
SLVT count. The second target runs the same reports on copies of 1.0's stage
databases with 1.0's constraints. Release 1.1 has no stage databases of its
own, because it is an ECO on 1.0's routed layout, so 1.0's stages are the
nearest comparison.

Settings
--------

Before the flow starts, ``speed_grade/compare_settings.py`` compares every
make variable that the trial's flow sees with those of the release build
(with 1.1's patched sources), once the folder names are set aside, and the
written constraints with the released ones, line by line:

.. code-block:: text

   settings: 173 variables compared, 0 differ
   settings: common.sdc:28: set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_sensor] -to [get_clocks {clk_core clk_axi}]
   settings: common.sdc:32: set_max_delay 909 -ignore_clock_latency -from [get_clocks {clk_core clk_axi}] -to [get_clocks clk_sensor]
   settings: flow.sdc:4: create_clock -name clk_core -period 909 [get_ports clk_core]
   settings: flow.sdc:5: create_clock -name clk_axi -period 1818 [get_ports clk_axi]
   settings: PASS: only the clock periods and the sensor bound differ

The sensor bound stands in ``common.sdc``, so shift mode gets it too. The
comparison was seen to fail on a copy of the constraints with a core setup
uncertainty of 20 ps and a variable list with ``HOLD_SLACK_MARGIN`` = 10. It
reported both lines and exited with 1.

Synthesis
---------

Synthesis used the same script and settings as release 1.1's.

========================== ================ ================ ================
Figure                     Trial, 0.909 ns  1.1, 1.0 ns      1.0, 1.0 ns
========================== ================ ================ ================
cells                      48,686           48,794           48,486
registers                  10,378           10,378           10,368
cell area (um2)            12,152.6         12,130.1         12,095.5
estimated WNS (ps)         -427.8           -181.0           -277.6
estimated TNS (ps)         -244,583         -17,503          -127,257
CPU time                   86 s             73 s             79 s
========================== ================ ================ ================

Placement
---------

Placement here ends with the flow's design repair (2 cells resized and 6
buffers added). Timing repair starts with the clock tree, so these figures
show the synthesized logic on placement wires with ideal clocks. Slack in ps,
1.0 at its own clocks:

============== ====== ================== ==================
Clock          Check  Trial: WNS, TNS,   1.0: WNS, TNS,
                      failing ends       failing ends
============== ====== ================== ==================
clk_core slow  setup  -56.2, -3,188, 186 -86.5, -905, 25
clk_core fast  setup  +136.8             +194.3
clk_core slow  hold   +7.1               +7.7
clk_core fast  hold   -0.8, -2.0, 5      -5.6, -11.0, 13
clk_axi slow   setup  +378.4             +401.0
clk_axi fast   hold   -1.3, -1.3, 1      +3.2
clk_sensor     hold   -383.5, -2,601, 7  -380.0, -2,660, 7
slow
clk_sensor     hold   -449.1, -3,104, 7  -444.8, -3,100, 7
fast
============== ====== ================== ==================

The sensor-domain hold misses are seven ends in ``u_sensor_interface``,
timed with ideal clocks, and they clear once the tree is built, as in 1.0. All
186 failing setup ends are inside the units: ``u_queue_manager`` 132
(-2,073 ps), ``u_drain_scheduler`` 39 (-1,045 ps), ``u_reassembly`` 8,
``u_bucket_match`` 6 and ``u_control_registers`` 1. The worst of each unit (register names without their cell suffixes):

.. code-block:: text

   u_bucket_match       clk_core   -3.8  14  u_bucket_match.closing_bucket[0] -> u_bucket_match.a1_hit_bucket[1]
   u_queue_manager      clk_core  -45.0  19  u_drain_scheduler.spill_left[18] -> u_queue_manager.g_lane[3].g_list[6].empty_q
   u_queue_manager      clk_core  -34.7  21  u_bucket_match.a1_closing[2] -> u_queue_manager.g_pages[0].tail_release_page[3]
   u_queue_manager      clk_core  -26.9  20  u_bucket_match.a1_closing[2] -> u_queue_manager.g_lane[3].g_list[16].head_offset_q
   u_drain_scheduler    clk_core  -56.2  21  u_drain_scheduler.g_available[21].nonzero_q -> u_drain_scheduler.g_available[11].count[22]
   u_reassembly         clk_core  -19.6  17  u_reassembly.result_tag[6] -> u_reassembly.tile_count[48]
   u_control_registers  clk_core   -6.7  23  u_control_registers.g_counter[6].count[1] -> u_control_registers.g_counter[6].count[31]

The columns are clock, slack in ps, cells on the path (buffers included), and
startpoint and endpoint.

Clock tree
----------

The tree is built and repaired as in the release: setup first, then hold at
both corners with a margin of 15 ps. The setup repair began at 7,432 failing
ends (WNS -246 ps, TNS -211,930 ps) and ended at 6 in its own view. It swapped
34,964 cells to another Vt, resized 12,133 and added 2,436 buffers. It warned
that it could not repair every setup miss, and stopped short on the worst
ends because they missed by more than 4% of the period (the log lines are in
the tools folder's notes).

============== ====== ================== ==================
Clock          Check  Trial: WNS, TNS,   1.0: WNS, TNS,
                      failing ends       failing ends
============== ====== ================== ==================
clk_core slow  setup  -115.2, -333.0, 5  +6.8
clk_core fast  setup  +65.1              +183.1
clk_core slow  hold   +35.3              +35.9
clk_core fast  hold   +15.0              +15.0
clk_axi slow   setup  +201.6             +125.5
clk_axi fast   hold   +15.8              +15.2
clk_sensor     setup  +6,966             +7,161
slow
clk_sensor     hold   +18.9              +15.0
fast
============== ====== ================== ==================

Only five ends fail, all on ``clk_core``, and each is a clock gate's enable
that a port drives in its arrival cycle:

.. code-block:: text

   u_ingest             clk_core -102.1   4  refill_lane_valid[3] -> u_ingest.u_gate_refill.u_icg/ENA
   u_drain_scheduler    clk_core -115.2   9  spill_ready -> u_drain_scheduler.u_gate_spill_skid.u_icg/ENA
   u_drain_scheduler    clk_core -110.0   9  spill_ready -> u_drain_scheduler.u_gate_spill_out.u_icg/ENA
   u_drain_scheduler    clk_core   -3.2   7  smp_ready -> u_drain_scheduler.u_gate_sample_skid.u_icg/ENA
   u_drain_scheduler    clk_core   -2.5   8  smp_ready -> u_drain_scheduler.u_gate_sample.u_icg/ENA

Below 30 ps lie 330 more ends: 219 in ``u_queue_manager`` (the link register
files' write pins from the drain's spill read, +10.9 ps at worst), 108 in
``u_drain_scheduler`` (99 of them ``skid_entry``, +19.0 ps) and 3 in
``u_ingest``. The
``clk_core`` tree has a latency of 175.0 to 309.9 ps at the slow corner
(1.0: 170.4 to 314.1), and ``clk_axi`` is balanced to it within 5.9 ps.

Global route
------------

============== ====== ==================== ==================
Clock          Check  Trial: WNS, TNS,     1.0: WNS, TNS,
                      failing ends         failing ends
============== ====== ==================== ==================
clk_core slow  setup  -100.6, -4,292, 243  -7.9, -7.9, 1
clk_core fast  setup  +80.8                +191.2
clk_core slow  hold   +35.1                +34.9
clk_core fast  hold   +14.8                +15.1
clk_axi slow   setup  +219.2               +106.4
clk_axi fast   hold   +16.1                +14.7
clk_sensor     setup  +6,841               +7,012
slow
clk_sensor     hold   +17.9                +16.2
fast
============== ====== ==================== ==================

The failing ends by unit are ``u_queue_manager`` 234 (-3,998 ps),
``u_drain_scheduler`` 5 (-199.9 ps), ``u_reassembly`` 3 (-5.1 ps) and
``u_ingest`` 1 (-89.0 ps). No port, AXI or sensor-crossing end fails, and no
hold end fails in either mode. The worst paths:

.. code-block:: text

   u_ingest             clk_core  -89.0   4  refill_lane_valid[3] -> u_ingest.u_gate_refill.u_icg/ENA
   u_queue_manager      clk_core  -33.3  22  u_drain_scheduler.spill_left[10] -> u_queue_manager.link_ram_2.u_regfile/wmask_in[27]
   u_queue_manager      clk_core  -24.6  19  u_drain_scheduler.spill_left[10] -> u_queue_manager.record_bank_0_0.u_clock_gate.u_icg/ENA
   u_drain_scheduler    clk_core -100.5   9  spill_ready -> u_drain_scheduler.u_gate_spill_skid.u_icg/ENA
   u_drain_scheduler    clk_core  -94.2   9  spill_ready -> u_drain_scheduler.u_gate_spill_out.u_icg/ENA
   u_drain_scheduler    clk_core   -3.6   7  smp_ready -> u_drain_scheduler.u_gate_sample_skid.u_icg/ENA
   u_reassembly         clk_core   -3.1  11  tile_ready -> u_reassembly.skid_data[93]
   u_control_registers  clk_core   +8.1  22  u_control_registers.refill_step[1] -> u_control_registers.g_counter[4].count[25]
   spill_*              clk_core  +12.7   9  u_reset_sync_core.fanout_stage -> spill_valid

One bit of ``spill_reserved`` also fails by 0.6 ps, from ``spill_ready``.
The link register files' write pins had +10.9 ps after the tree and
-33.3 ps on global-route wires. The repair at this stage gave up early,
because the port paths missed by more than 10% of the period, and it works
from the worst end, so the 236 other ends were left as they were.

Global route left 5 gcell edges over their adjusted capacity (1.0: none).

Size, SLVT share and run time
-----------------------------

========================== ================ ================ ================
Figure                     Placement        Clock tree       Global route
========================== ================ ================ ================
logic cells                55,776 (54,798)  58,870 (57,344)  60,182 (59,306)
buffers, hold cells        4,476, 0         7,279, 2,197     8,591, 3,509
cell area (um2)            13,754 (13,596)  14,095 (13,919)  14,173 (14,057)
utilization                54% (54%)        56% (55%)        56% (55%)
SLVT share                 13.30% (7.67%)   14.15% (9.63%)   14.70% (7.26%)
run time                   30 s (26 s)      102 s (93 s)     17 s (17 s)
========================== ================ ================ ================

Figures in parentheses are 1.0's at the same stage. Floorplan took 13 s
(1.0: 11 s). The SLVT share is counted by ``scripts/vt_share.py`` on a
netlist written from each stage, macros left out. It stays far below the
32% limit: the repair did not run short of fast cells, and what it could not
close is out of reach of sizing. The whole target took under six minutes.

Causes
------

A clock gate sits high in the tree. The refill gate takes its clock at
134 ps, while the port budgets count from the port registers' mean clock
arrival (314 ps), and the enables need 49 to 66 ps of setup. A port signal
therefore has about 100 ps from the pin to the enable. That was enough at
1.0 ns for the refill, spill and sample gates (+7 to +38 ps after the tree
in 1.0), and 91 ps less is not enough. No sizing closes a path of four cells
that misses by 90 ps. These misses also stopped the repair at global route
early, which left the link-write ends unrepaired.

The paths that failed at placement (the A1 hit, the tail update from A1 to
A3, ``empty_q``, the availability counters, ``tile_count`` and the 32-bit
event counters) were closed by the repair after the tree and stayed closed
on global-route wires. In 1.0's global-route database 1,906 ``clk_core`` ends
had less than 91 ps (1,030 in ``u_queue_manager``, 417 in
``u_drain_scheduler``, 314 in ``u_reassembly``). At 0.909 ns, 451 are below
30 ps and 243 fail.

Work list
---------

======================================== ============ ======================================
Path                                     Slack at     Action
                                         global route
======================================== ============ ======================================
``refill_valid``, ``refill_lane_valid``  -89.0        RTL, register moved. Take the gate's
into ``u_ingest.u_gate_refill``                       enable from ``refill_ready_q`` alone,
                                                      so that the port register captures
                                                      whenever it may accept, and let
                                                      ``refill_port_valid`` qualify the
                                                      beat. The merge still takes the beat
                                                      from the port register, refill first.
``spill_ready`` into                     -100.5,      RTL, register moved. Enable the skid
``u_gate_spill_skid``,                   -94.2, -0.6  gate by ``spill_land`` alone (its
``u_gate_spill_out`` and                              valid flop decides), and turn the skid
``spill_reserved``                                    and port registers into two equal
                                                      entries with a read pointer, so that
                                                      ``spill_ready`` drives only the
                                                      pointer, valid and reservation flops.
``smp_ready`` into ``u_gate_sample`` and -3.6, -0.8   RTL, the same change as the spill
``u_gate_sample_skid``                                port. It misses by little now but
                                                      breaks the rule on ports.
``tile_ready`` into ``skid_data`` and    -3.1, +13.2  RTL, the same two-entry port stage on
``out_*`` (256-bit enable)                            the tile output. ``tile_ready`` keeps
                                                      its short path to
                                                      ``credit_valid``.
``in_lane_valid`` into ``u_gate_skid``   +25.4 (clock RTL, as for refill: the rule on ports
and ``u_gate_port``                      tree)        applies although the trial meets.
``spill_left`` (D0 spill read) into the  -33.3,       Tools first, with the port paths gone,
link register files' ``wmask_in``,       234 ends     because the repair stopped early. If
``wdata_in``, ``waddr_in`` and the                    that leaves a miss, RTL, shorter in
record-bank gates                                     place: a per-lane flag of
                                                      ``spill_left`` nonzero, kept from the
                                                      next value, saves the three levels of
                                                      the 8-bit compare at the start of the
                                                      22.
A1 hit, closing key, tail update from    closed       Tools. Watch at sign-off, since the
A1 to A3 (``tail_release_page``,                      loop keeps no stage.
``head_offset_q``, ``empty_q``)
``g_available[*].count``,                closed       Tools.
``rotate_mask``, ``queue_left``,
``tile_count``, ``pushed_slot``
``g_counter[*].count`` (32 bits)         +8.1         RTL, split counter: two 16-bit halves
                                                      with a registered carry, and the AXI
                                                      read adds a pending carry so that it
                                                      returns the same value.
Port valids from                         +12.7        Tools now. If extraction takes the
``u_reset_sync_core.fanout_stage``                    margin, RTL, duplicated register: a
(``spill_valid``, ``refill_ready``)                   copy of the fan-out stage for the
                                                      north port valids.
AXI, sensor crossings, hold              met          None. ``clk_axi`` has +219 ps.
======================================== ============ ======================================

None of the changes adds a cycle at a port or in the tail-update loop. The
two-entry port stages keep one register of data between the last logic and
the pin, so the output budgets (329 ps for spill, 379 ps for tile and 429 ps
for sample out) are spent on a 2:1 multiplexer from flops. The skid change
on the spill side relies on the reservation that keeps a landing beat away
from a full skid that is not unloading, so the bench's spill phases must
pass with it.

Not run
-------

Detailed route, extraction, the final report and sign-off were not run, so
every slack here rests on placement or global-route estimates. Release 1.0
gained 14 ps from global route to its final report, and sign-off's
extraction differs again. The register files have a typical view only, so
the figures on their pins are estimates. The bench, equivalence, scan and
the other sign-off checks did not run on the trial's netlists. The shift-mode
survey found no failing end at any stage, but the flow's timer leaves the
registers behind clock gates held open in that mode untimed. The clock tree
was built as in the release, not with less spread at the critical registers.
