Run 52: releases 1.0 and 1.1 timed at 1.1 GHz
=============================================

The speed grade runs ``clk_core`` at 0.909 ns and ``clk_axi`` at 1.818 ns,
with ``clk_sensor``, scan shift, uncertainties and port budgets in ns
unchanged. This run times the routed layouts of release 1.0 and 1.1 (run 50)
with the constraints that ``speed_grade/write_constraints.py --core-ps 909``
writes, at SS and FF, in the func and shift modes, setup and hold, every
clock, with propagated clocks and the sign-off's own parasitics of each
layout. No RTL, constraint or flow file of either release was changed.

``make speed-survey`` (``speed_grade/survey.mk``) runs one session of the
router's timer for each corner and mode, the two corners of a mode side by
side at two threads each. ``speed_grade/survey.tcl`` writes the worst path
into every endpoint, with its launch and capture latency, cell and wire
delay and logic levels, and ``speed_grade/survey_groups.py`` makes the
tables below. Each session takes about 10 s. The variables are the layout
(``SURVEY_LAYOUT``), the folder of ``SS.spef`` and ``FF.spef``
(``SURVEY_SPEF_DIR``), the output folder (``SURVEY_OUT_DIR``), the core
period (``SURVEY_CORE_PS``) and a sign-off timing folder whose reference
registers the port budgets use (``SURVEY_REFERENCE_DIR``).

Parasitics
----------

The parasitics of 1.0 were extracted again by the sign-off's own check on
1.0's routed DEF (``signoff run signoff/sample_queue.toml -D
build=build/flow --only parasitics --out build/so_parasitics_1_0 -j 4``,
``PASS parasitics 3 of 3 items passed, 573 s``). The result equals the
``SS.spef`` of run 50's ``build/flow/signoff`` apart from the date line, so
that folder holds 1.0's sign-off parasitics. The parasitics of 1.1 are
those of its own sign-off, in ``build/flow/eco/signoff/parasitics`` (run
51). ASAP7 has one extraction rule set, so ``SS.spef`` and ``FF.spef`` are
equal in both.

Calibration
-----------

Two effects of the router's timer had to be handled before its figures
matched the sign-off:

- With ``scan_en`` held at 1, the clock gates' conditional CLK to GCLK arc
  passes no edge, so every gated register is untimed in shift mode. The
  survey reads a run-time copy of the sequential Liberty files without that
  condition, as the sign-off does.
- The port budgets count from the reference register that
  ``at_mean_arrival`` picks. In the router's timer the helper finds a
  different mean and picks ``u_drain_scheduler.smp_u[45]`` for
  ``clk_core`` at SS (293.1 ps late), where the sign-off picked
  ``u_queue_manager.g_lane[2].g_list[8].next_page_q[6]`` (296.4 ps). The
  timer also counts an output's setup budget from the reference's early
  arrival with reconvergence credit, where the sign-off takes its late
  arrival. As read, the timer gave +19.9 ps on ``refill_lane_valid[2]``
  (sign-off +16.6 ps) and +42.5 ps on ``refill_ready`` (sign-off +74.6 ps).
  The survey therefore takes the sign-off's reference registers from its
  ``effective.sdc`` and moves every budget onto the ideal edge, shifted by
  the reference's late arrival for setup and early arrival for hold.

Release 1.0 at its own 1.0 ns constraints then gave the sign-off's figures
of run 50 (``build/survey/base_1000``):

=============================== ================ ==================
Figure                          Sign-off, run 50 Survey, run 52
=============================== ================ ==================
Setup, SS, func                 +16.6 ps         +16.6 ps
``refill_ready``, SS, func      +74.6 ps         +74.9 ps
Setup, SS, shift                +724 ps          +724.3 ps
Hold, FF (``clk_axi``)          +13.7 ps         +13.7 ps
=============================== ================ ==================

At 1.0 ns, 1,179 ``clk_core`` endpoints have less than 91 ps of setup slack
at SS with the sign-off's parasitics, and none is below 0. With the flow's
``6_final.spef`` the count is 1,416, close to the plan's figure of about
1,440, and the worst setup slack is +12.6 ps.

Results at 0.909 ns
-------------------

Every path on ``clk_core`` loses exactly 91 ps, so the 1,179 endpoints
under 91 ps at 1.0 ns are exactly the endpoints that fail at 0.909 ns.
Nothing fails at FF or in shift mode, and hold does not depend on the
period. ``clk_axi`` keeps +29.1 ps at SS: its worst end is the core reset
into the AXI read data register (``u_reset_sync_core.fanout_stage`` to
``u_control_registers.rdata_q[1]``), which is timed over one core period.
The worst AXI port path keeps +465 ps (``axi_awready`` from the AXI
reset), so the AXI case of the design review's G3 finding does not occur
on these layouts.

============ ====== ===== ===== ========== ========== ======= ========== ========== =======
Clock        Corner Mode  Check WNS 1.0    TNS 1.0    Failing WNS 1.1    TNS 1.1    Failing
============ ====== ===== ===== ========== ========== ======= ========== ========== =======
clk_core     SS     func  setup -74.4      -27,382    1,179   -72.7      -27,099    1,158
clk_core     SS     func  hold  +31.4      0          0       +31.4      0          0
clk_core     SS     shift setup +633.3     0          0       +633.4     0          0
clk_core     SS     shift hold  +31.4      0          0       +31.4      0          0
clk_core     FF     func  setup +115.9     0          0       +117.3     0          0
clk_core     FF     func  hold  +14.6      0          0       +14.6      0          0
clk_core     FF     shift setup +777.9     0          0       +777.9     0          0
clk_core     FF     shift hold  +14.6      0          0       +14.6      0          0
clk_axi      SS     func  setup +29.1      0          0       +33.7      0          0
clk_axi      SS     func  hold  +49.1      0          0       +49.0      0          0
clk_axi      SS     shift setup +714.7     0          0       +715.0     0          0
clk_axi      SS     shift hold  +49.1      0          0       +49.0      0          0
clk_axi      FF     func  setup +421.8     0          0       +423.4     0          0
clk_axi      FF     func  hold  +13.7      0          0       +14.3      0          0
clk_axi      FF     shift setup +817.0     0          0       +817.1     0          0
clk_axi      FF     shift hold  +13.7      0          0       +14.3      0          0
clk_sensor   SS     func  setup +573.5     0          0       +573.5     0          0
clk_sensor   SS     func  hold  +38.9      0          0       +38.9      0          0
clk_sensor   SS     shift setup +704.3     0          0       +704.3     0          0
clk_sensor   SS     shift hold  +38.9      0          0       +38.9      0          0
clk_sensor   FF     func  setup +728.1     0          0       +728.1     0          0
clk_sensor   FF     func  hold  +16.4      0          0       +16.4      0          0
clk_sensor   FF     shift setup +813.4     0          0       +813.4     0          0
clk_sensor   FF     shift hold  +16.4      0          0       +16.4      0          0
============ ====== ===== ===== ========== ========== ======= ========== ========== =======

WNS and TNS are in ps, by capture clock. The crossings to and from the
sensor domain, bounded at 0.909 ns, are counted under their capture clock.

Failing setup endpoints at SS, func
-----------------------------------

All failing endpoints are on ``clk_core``. The tables are those of release
1.0. Each endpoint counts once, under the start group of its worst path.
Cell delay includes the launching register's clock-to-output delay, skew
is the capture latency minus the launch latency (with reconvergence credit),
and for a port the latency is that of the reference register.

By end unit or output interface:

=================== ======= ======== ============================================= ================================================ ====== ===== ==== ====== ======
End group           Failing TNS (ps) Worst startpoint                              Worst endpoint                                   Slack  Cell  Wire Skew   Levels
=================== ======= ======== ============================================= ================================================ ====== ===== ==== ====== ======
u_queue_manager     613     -14,405  ``u_drain_scheduler.spill_left[1]``          ``link_ram_3.u_regfile/waddr_in[3]``             -49.8  751.2 28.5 -99.2  22
u_drain_scheduler   288     -8,540   ``u_drain_scheduler.size_head_offset[0]``     ``u_drain_scheduler.spill_left[2]``              -68.8  918.4 3.3  -6.3   22
u_reassembly        199     -2,799   ``tile_ready``                                ``u_reassembly.out_data[206]``                   -53.8  322.6 16.2 -53.7  9
u_bucket_match      39      -438     ``u_ingest.skid_valid``                       ``u_bucket_match.a1_hit_bucket[16]``             -30.1  803.3 36.9 -34.2  17
u_control_registers 30      -1,003   ``u_control_registers.throttled``             ``g_counter[6].count[31]``                       -60.7  902.0 6.9  -10.7  27
u_ingest            7       -167     ``refill_lane_valid[2]``                      ``u_ingest.u_gate_refill.u_icg/ENA``             -74.4  142.3 13.4 -160.7 4
spill_*/refill_*    1       -16      ``u_reset_sync_core.fanout_stage``            ``refill_ready``                                 -16.1  318.9 28.7 +2.4   7
smp_*/tex_*         1       -8       ``u_reset_sync_core.fanout_stage``            ``smp_valid``                                    -8.4   410.5 29.4 +2.4   8
in_*                1       -6       ``u_reset_sync_core.fanout_stage``            ``in_ready``                                     -5.5   452.3 34.6 +2.4   10
=================== ======= ======== ============================================= ================================================ ====== ===== ==== ====== ======

No endpoint fails in ``u_sensor_interface``, in the top's registers or at
``tile_*`` and ``axi_*`` outputs.

By start and end group:

=================== =================== ======= ======== ====================================== ========================================================= ====== ===== ==== ====== ======
Start group         End group           Failing TNS (ps) Worst startpoint                       Worst endpoint                                            Slack  Cell  Wire Skew   Levels
=================== =================== ======= ======== ====================================== ========================================================= ====== ===== ==== ====== ======
u_drain_scheduler   u_queue_manager     536     -12,760  ``spill_left[1]``                      ``link_ram_3.u_regfile/waddr_in[3]``                      -49.8  751.2 28.5 -99.2  22
u_drain_scheduler   u_drain_scheduler   261     -8,129   ``size_head_offset[0]``                ``spill_left[2]``                                         -68.8  918.4 3.3  -6.3   22
tile_*              u_reassembly        184     -2,427   ``tile_ready``                         ``out_data[206]``                                         -53.8  322.6 16.2 -53.7  9
u_bucket_match      u_queue_manager     52      -936     ``a1_hit[2]``                          ``g_lane[1].g_list[6].head_offset_q``                     -35.2  827.1 12.6 -35.0  19
u_control_registers u_control_registers 30      -1,003   ``throttled``                          ``g_counter[6].count[31]``                                -60.7  902.0 6.9  -10.7  27
u_queue_manager     u_queue_manager     25      -710     ``shown_bucket[12]``                   ``g_lane[2].g_list[9].u_gate_next.u_icg/ENA``             -44.1  763.4 10.6 -84.5  14
u_ingest            u_bucket_match      19      -205     ``skid_valid``                         ``a1_hit_bucket[16]``                                     -30.1  803.3 36.9 -34.2  17
u_bucket_match      u_drain_scheduler   18      -113     ``a1_hit[1]``                          ``weight_field[8][1]``                                    -23.3  833.2 19.8 -26.8  18
u_drain_scheduler   u_bucket_match      15      -184     ``sample_out_valid``                   ``closing_key[6]``                                        -28.3  832.4 17.9 -24.1  15
u_reassembly        u_reassembly        15      -372     ``tile_filled[2]``                     ``pushed_slot[10]``                                       -49.8  894.3 4.1  -6.7   24
spill_*/refill_*    u_ingest            6       -118     ``refill_lane_valid[2]``               ``u_gate_refill.u_icg/ENA``                               -74.4  142.3 13.4 -160.7 4
smp_*/tex_*         u_drain_scheduler   5       -179     ``smp_ready``                          ``sample_reserved[2]``                                    -42.6  355.9 12.8 -55.0  10
u_bucket_match      u_bucket_match      5       -49      ``a1_closing[2]``                      ``reserve_bucket[5]``                                     -18.8  834.0 4.4  -34.7  16
spill_*/refill_*    u_drain_scheduler   4       -120     ``spill_ready``                        ``u_gate_spill_out.u_icg/ENA``                            -43.0  99.2  24.1 -163.3 5
in_*                u_ingest            1       -49      ``in_lane_valid[0]``                   ``u_gate_skid.u_icg/ENA``                                 -49.0  266.9 12.2 -161.3 6
top                 in_*                1       -6       ``u_reset_sync_core.fanout_stage``     ``in_ready``                                              -5.5   452.3 34.6 +2.4   10
top                 smp_*/tex_*         1       -8       ``u_reset_sync_core.fanout_stage``     ``smp_valid``                                             -8.4   410.5 29.4 +2.4   8
top                 spill_*/refill_*    1       -16      ``u_reset_sync_core.fanout_stage``     ``refill_ready``                                          -16.1  318.9 28.7 +2.4   7
=================== =================== ======= ======== ====================================== ========================================================= ====== ===== ==== ====== ======

In this table a register's name drops its unit, which the group gives.
Register-to-register paths fail with many levels (14 to 27) and little
wire, so logic depth binds there. The port paths into clock-gate enables
(``refill_lane_valid``, ``spill_ready``, ``in_lane_valid``) fail through
skew: the gates are clocked about 135 ps after the edge, 160 ps before the
reference register from which the budgets count. The queue manager's
worst end is a link RAM's write address, fed from the drain scheduler's
spill logic.

Release 1.1 against 1.0
-----------------------

The ECO touched ``TEMP_LIMIT`` and the throttle. Over all four sessions,
endpoints whose slack moved by more than 2 ps are nearly all in
``u_control_registers`` (412 of 507 at SS func setup) and its neighbours
(``axi_*`` outputs, ``u_sensor_interface``), most of them read-data and
configuration registers. The failing endpoints of 1.1 are the same as 1.0's in every group
but these:

- ``tile_*`` into ``u_reassembly``: 163 failing instead of 184. Input
  paths read about 1.7 ps better and output paths about 2 ps worse,
  because 1.1's sign-off picked another ``clk_core`` reference register
  (``u_drain_scheduler.queue_left[8]``), whose arrival is about 2 ps
  earlier. This is not a change of the logic.
- ``u_control_registers``: 30 failing in both, worst -62.4 ps against
  -60.7 ps (``throttled`` into the event counter, which also drives the
  hysteresis now).
- ``clk_axi`` at SS: +33.7 ps against +29.1 ps.

Flow and sign-off parasitics
----------------------------

On 1.1 at 0.909 ns the flow's ``6_final.spef`` gives 1,408 failing
``clk_core`` endpoints at SS and a WNS of -76.5 ps, against 1,158 and
-72.7 ps with the sign-off's parasitics, so the flow's extraction reads
pessimistic by about 4 ps on the worst path and counts about 250 more
failing endpoints. At 1.0 ns on 1.0 the flow's extraction reads +12.6 ps,
4.0 ps below the sign-off.

Not run or left open
--------------------

- The TT corner, which sign-off times too, was not surveyed.
- The surveys use the reference registers of the sign-off at 1.0 ns. The
  pick does not depend on the period, but a layout built for 0.909 ns will
  pick its own.
- The placed trial at 0.909 ns, which the G3 finding also asks for, was
  not run.
- The register files and the sensor rest on their typical-only or written
  views, so paths through them are estimates.
- Recovery, removal, pulse width, slew and capacitance were not checked.
