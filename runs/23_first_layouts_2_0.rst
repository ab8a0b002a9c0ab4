Runs 66 and 67: the first routed layouts at 1.1 GHz
===================================================

Run 66 took release 1.1's function, folded into ``rtl/``, through the whole
flow at the speed grade's clocks (``make final``, four threads, commit
``9837181``), to see where a routed layout at 0.909 ns stands before any RTL
change. Run 67 did the same with 2.0's RTL changes (``make final``, eight
threads, commit ``470dceb``). Both use the flow of releases 1.0 and 1.1
unchanged apart from the constraints at 0.909 and 1.818 ns. Slack is the
flow's own extraction at the slow corner, which read about 4 ps below the
sign-off in run 52.

Run 66: 1.1's function at 0.909 ns
----------------------------------

The whole flow took about five minutes. Setup failed on 93 ends:

.. code-block:: text

   u_drain_scheduler.u_gate_spill_skid.u_icg/ENA  972.99 1054.92  -81.93 (VIOLATED)
   u_drain_scheduler.u_gate_spill_out.u_icg/ENA   958.94 1036.09  -77.15 (VIOLATED)
   u_ingest.u_gate_refill.u_icg/ENA               954.52 1022.31  -67.80 (VIOLATED)
   u_queue_manager.link_ram_2.u_regfile/wmask_in[27] (fakeregfile_32x46)  973.43  989.88  -16.45 (VIOLATED)

Three are the port paths into clock-gate enables that runs 52 and 53 found
(``spill_ready``, ``refill_lane_valid``). The other 90 are the write masks
and addresses of link register files 1 to 3, from ``spill_left`` through
22 levels. That path launches at 295 ps and is captured by a register file
clocked at 137 ps.

The clock report (``make clock-report``, written for this run) shows why
the capture is so early:

.. code-block:: text

   clock       corner sinks      count  earliest    latest      mean    spread
   clk_core    slow  register   10003     277.8     307.1     290.9      29.3
   clk_core    slow  macro         20     159.2     224.4     187.3      65.2
   clk_core    fast  register   10003     159.1     183.2     170.4      24.1
   clk_core    fast  macro         20      96.3     144.2     115.8      48.0

The clock-tree step aims the register files 40 ps ahead of the registers'
mean arrival as it stands before the taps are placed (238 ps). The taps'
load and the later repair and extraction lift the registers to 291 ps, so
the register files end about 100 ps ahead. Their read paths have the room
(+98 ps from the link register files and +255 ps from the 128x64 banks at
SS), and their inputs hold by +33 to +47 ps at FF. The aim was left as it
is, because the RTL changes below remove the port paths first, and the
plan's registered nonzero flag stands ready for the link writes.

The routed repair stage (``5_4_repair``), new in this run, added 5 cells in
its first round and none in its second, and could not mend the port paths.
Power at the workload was 92.5 mW (the register files 71.3 mW), and the
drop was 1.71% on VDD and 1.78% on VSS at the rails' worst bump offsets,
with the register files at the 1.0 GHz configuration's addition. The lowest
128x64 bank drew 3.222 mW, so the configuration now adds 0.078 mW to reach
3.3 mW. These figures rest on the register files' typical-only views and are
estimates.

The clock report was seen to fail on a bad input: with an SDC that creates
``clk_core`` alone, it printed ``no register timed`` for ``clk_axi`` and
``clk_sensor`` and stopped with an error.

Run 67: 2.0's RTL
-----------------

With the port registers of ingest and refill loaded from registered state,
the two-entry output stages and the spill episode's end at its choice, the
layout closed at every corner:

==============================  ==================  ==================
Figure                          Run 66 (1.1 RTL)    Run 67 (2.0 RTL)
==============================  ==================  ==================
Setup at SS, ``clk_core``       -81.9 ps, 93 ends   +15.5 ps
Setup at SS, ``clk_axi``        +221.7 ps           +160.8 ps
Hold at FF                      +14.4 ps            +14.8 ps
Global route overflow           5 edges             1 edge
Router violations               0                   0
Logic cells after routing       60,216              60,372
Hold cells                      3,543               3,730
SLVT share                      14.69%              14.06%
==============================  ==================  ==================

Each work-list path of the specification now has its slack from a register:

==============================================  =================  =========
Path                                            Before             Run 67
==============================================  =================  =========
``refill_valid``, ``refill_lane_valid``         -102 ps (run 53)   +40.8 ps
``spill_ready``                                 -115 ps (run 53)   +33.8 ps
``smp_ready``                                   -4 ps (run 53)     +106.3 ps
``tile_ready``                                  -54 ps (run 52)    +44.2 ps
``in_valid``, ``in_lane_valid``                 +25 ps (run 53)    +128.6 ps
``in_credit_valid`` at the west edge                               +138.5 ps
Link register-file writes from ``spill_left``   -33 ps (run 53)    +15.5 ps
Event counters                                  +8 ps (run 53)     +22.2 ps
Tail update (``tail_release_page``)                                +68.9 ps
North port valid behind the core reset          +13 ps (run 53)    +28.5 ps
==============================================  =================  =========

The link writes are the block's worst ends: 64 of the 71 ends under 30 ps
are link register-file inputs. The nonzero flag, the counter split, a change to the tail update
and the copy of the reset's fan-out stage were therefore not made. The
routed repair added 5 cells and then 1, and hold repair after the tree 2,152
cells and after routing 374.

On the same commit the locked bench passed all 17 items at 0.909 ns, the
``backpressure`` run among them, and the fault check caught all eight
planted faults. ``ingest_port_loads_on_ready``, which release 1.1's RTL let
through at 0.909 ns, was caught by ``backpressure`` at 1,832 ns:

.. code-block:: text

   PASS  faults       8 of 8 items passed, 777 s
   ingest_port_loads_on_ready | caught by bench:run/test=backpressure: BENCH FAIL t=1832000 smp:
     texture 111 lane 3 out of order, slot 7 quad 2 (ingest at cycle 1926) overtook 1 older records

Placed timing, the condition of the RTL freeze, was -179.6 ps on 74 ends
after global placement with ideal clocks and before any repair, +2.0 ps
after the tree and its repair, and +3.2 ps on global-route wires.

Not run here: the sign-off's own timing and the TT corner, which run 68
adds, and the register files' clock lead, which stays as measured above.
