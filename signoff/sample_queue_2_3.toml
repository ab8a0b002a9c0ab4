# Sample queue sign-off configuration of release 2.3, a new layout of the fixed RTL on 2.1's floorplan
include = ["signoff/sample_queue.limits.toml", "signoff/power_sources.toml"]
name = "sample_queue-2.3"
design = "$eco/design.json"
patience = 3

# The AXI clock is the core clock divided by two, with aligned rising edges
related_clocks = [["clk_core", "clk_axi"]]

# The build folder of the release, the patched copy of the RTL and bench that it
# implements (make eco-fixed), and the build folder of release 2.1, whose pins and
# outline it keeps; make passes its own with -D build=...
[vars]
build = "build/flow_2_3"
eco = "build/eco/fixed"
base = "build/flow"

[files]
synth = "$build/synth/sample_queue.v"
def = "$build/results/asap7/sample_queue/base/6_final.def"
gds = "$build/results/asap7/sample_queue/base/6_final.gds"

# The pins, their order and the outline stay those of release 2.1 (and 2.2).
[frozen]
start = "$base/results/asap7/sample_queue/base/6_final.def"
keep = ["pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Register files: the kit's LEF and typical-only Liberty, with own models
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["macros/fakeregfile_32x46.v"]

# Thermal and droop sensor, a black box with views written from its figures
[[macro]]
name = "thermal_droop_sensor"
lef = "macros/thermal_droop_sensor.lef"
lib = { slow = "macros/thermal_droop_sensor_slow.lib", typical = "macros/thermal_droop_sensor_typical.lib", fast = "macros/thermal_droop_sensor_fast.lib" }
model = ["macros/sensor_stimulus_pkg.sv", "macros/thermal_droop_sensor.v"]

# Registers are whole words, and the byte enables select bytes
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "address bits 1:0 are ignored, as the interface document states, because every register is a 32-bit word"

# Clock-domain crossings, all between the sensor domain and the others
[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_interface.code_request", "u_sensor_interface.code_ack", "u_sensor_interface.control_request", "u_sensor_interface.control_ack", "u_sensor_interface.word_wanted"]
reason = "requests and acknowledges of the four-phase handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n", "rst_sensor_n"]
reason = "raw resets, asynchronous to every clock, each reaching only its own domain's three-flop synchronizer and the test-mode bypass behind it"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_core.fanout_stage", "u_reset_sync_sensor.fanout_stage"]
reason = "a domain's synchronized reset tells the other side of each handshake that it is in reset, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_interface.code_held_temperature", "u_sensor_interface.code_held_voltage", "u_sensor_interface.code_held_valid"]
reason = "sensor codes held in the sensor domain until acknowledged, taken by the core domain once the synchronized code request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_interface.control_held"]
reason = "enable and trim held in the AXI domain until acknowledged, taken by the sensor domain once the synchronized control request is seen"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

# Power for IR analysis
# Each register file is taken at the larger of its Liberty power at the workload
# and the specification's estimate at 1.1 GHz (3.3 mW for a 128x64, 1.1 mW for a
# 32x46). The addition applies to every instance of a master, so 0.078 mW is the
# least that lifts the lowest 128x64 (a result bank at 3.222 mW in run 66) to
# 3.3 mW. It over-counts the other banks, which already draw 3.22 to 4.33 mW.
# The 32x46 banks draw 2.69 mW, over their estimate, and the sensor's 0.5 mW is
# leakage in its own view, so nothing is added to either. The power check's
# instances.tsv lists Liberty power alone.
[power]
mode = "func"
macro_mw.fakeregfile_128x64 = 0.078

# The outline frozen at RTL freeze at 56% utilization, from the specification's
# Floorplan section. Later layouts on it report their utilization, which falls
# as repair needs fewer cells, so it is not bounded here.
[[goal]]
figure = "die_width_um"
min = 209.682
max = 209.682

[[goal]]
figure = "die_height_um"
min = 133.92
max = 133.92

# Faults of the block's own hazards, rebased onto the fixed RTL. Each build step
# makes the fixed copy again with the fault's patch applied last.
# The link-write fault must stop the bench in the register-file model.
[[fault]]
name = "link_write_not_buffered"
build = "env -u MAKEFLAGS -u MFLAGS make eco-fixed ECO_FAULT=eco/faults/link_write_not_buffered.patch"
fails = "bench"
says = "read and write of address"

# A refill beat appended behind the ingest beat of its cycle must fail the
# model's order check at smp_*.
[[fault]]
name = "refill_after_ingest"
build = "env -u MAKEFLAGS -u MFLAGS make eco-fixed ECO_FAULT=eco/faults/refill_after_ingest.patch"
fails = "bench"
says = "left ahead of the refill record"

# A slot credit one cycle late must fail the model's credit check.
[[fault]]
name = "credit_one_cycle_late"
build = "env -u MAKEFLAGS -u MFLAGS make eco-fixed ECO_FAULT=eco/faults/credit_one_cycle_late.patch"
fails = "bench"
says = "2 cycles after the last beat of tile"

# A spill beat a third cycle in a row and refill beats in two cycles in a row
# must fail the bench's rate checks.
[[fault]]
name = "spill_third_beat"
build = "env -u MAKEFLAGS -u MFLAGS make eco-fixed ECO_FAULT=eco/faults/spill_third_beat.patch"
fails = "bench"
says = "a third beat transfers within three cycles"

[[fault]]
name = "refill_back_to_back"
build = "env -u MAKEFLAGS -u MFLAGS make eco-fixed ECO_FAULT=eco/faults/refill_back_to_back.patch"
fails = "bench"
says = "beats taken in two cycles in a row"

# An ingest port register that loads on ready alone loses a waiting beat,
# which the scoreboard must see.
[[fault]]
name = "ingest_port_loads_on_ready"
build = "env -u MAKEFLAGS -u MFLAGS make eco-fixed ECO_FAULT=eco/faults/ingest_port_loads_on_ready.patch"
fails = "bench"
says = "out of order"

# A counter split in two halves whose write drops a pending carry must fail
# the counter check of the registers run.
[[fault]]
name = "counter_split_loses_carry"
build = "env -u MAKEFLAGS -u MFLAGS make eco-fixed ECO_FAULT=eco/faults/counter_split_loses_carry.patch"
fails = "bench"
says = "RECORDS_IN read"

# The crossing fault needs no layout, so its copy is synthesized again and the
# unplaced netlist replaces the release's final DEF there. The options of an
# outer make are cleared, because a BUILD_DIR among them would send the copy's
# synthesis into the real build folder.
[[fault]]
name = "code_request_one_flop"
build = "env -u MAKEFLAGS -u MFLAGS make eco-fixed ECO_FAULT=eco/faults/code_request_one_flop.patch && env -u MAKEFLAGS -u MFLAGS make netlist-def NUM_CORES=1 DESIGN_JSON=build/eco/fixed/design.json NETLIST_DEF=build/flow_2_3/results/asap7/sample_queue/base/6_final.def"
fails = "crossings:synchroniser/u_sensor_interface.code_request"

# Sensor views against a fresh run of their generator (make sensor-views)
[[rebuilt]]
committed = "macros/thermal_droop_sensor.lef"
built = "$build/sensor_views/thermal_droop_sensor.lef"

[[rebuilt]]
committed = "macros/thermal_droop_sensor_*.lib"
built = "$build/sensor_views/thermal_droop_sensor_*.lib"

# The bench again with probes bound to the register files and the bucket
# match. The bench itself may not reach inside the design, so the probes run
# as a second bench, in the coverage and mutant runs.
[[extra_bench]]
top = "sample_queue_tb"
files = ["$eco/tb/sq_bench_pkg.sv", "$eco/tb/sq_reference_pkg.sv", "$eco/tb/resolve_source_pkg.sv", "$eco/tb/resolve_model.sv", "$eco/tb/texture_unit_model.sv", "$eco/tb/tile_consumer_model.sv", "$eco/tb/spill_store_model.sv", "$eco/tb/axi_master_model.sv", "$eco/tb/sq_rtl_probes.sv", "$eco/tb/sample_queue_tb.sv"]
plusargs = ["+test=workload +probes", "+test=latency +probes", "+test=backpressure +probes", "+test=buckets +probes", "+test=spill +probes", "+test=throttle +probes", "+test=registers +probes", "+test=weights +probes", "+test=reset_core +probes", "+test=reset_axi +probes", "+test=reset_sensor +probes", "+test=reset_min +probes"]
timescale = "1ns/1ps"
