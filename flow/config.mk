# Sample queue flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR ?= $(PROJECT_DIR)/build/flow

export DESIGN_NAME = sample_queue
export DESIGN_NICKNAME = sample_queue
export PLATFORM = asap7
export WORK_HOME = $(BUILD_DIR)

# Libraries

ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(ASAP7_DIR)/lib/NLDM

# LVT comes first, so the flow takes its ties, hold buffers and clock buffers from it.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

cell_libs = $(foreach vt,$(ASAP7_USE_VT), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# The register files have a typical view only, which both corners read.
REGFILE_LIBS = $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeregfile_32x46.lib
SENSOR_DIR = $(PROJECT_DIR)/macros

export CORNERS = slow fast
export SLOW_LIB_FILES = $(call cell_libs,SS) $(REGFILE_LIBS) $(SENSOR_DIR)/thermal_droop_sensor_slow.lib
export FAST_LIB_FILES = $(call cell_libs,FF) $(REGFILE_LIBS) $(SENSOR_DIR)/thermal_droop_sensor_fast.lib
export ADDITIONAL_LIBS = $(REGFILE_LIBS) $(SENSOR_DIR)/thermal_droop_sensor_slow.lib
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeregfile_128x64.lef \
  $(ASAP7_DIR)/lef/fakeregfile_32x46.lef \
  $(SENSOR_DIR)/thermal_droop_sensor.lef
export GDS_ALLOW_EMPTY = fakeregfile.*|thermal_droop_sensor

# Cells that neither synthesis nor repair may pick. Flops are kept to DFFHQNx1,
# whose scan twin is SDFHx1, and the clock gates to the instances of the RTL. The
# fractional-drive cells (*xp*) are barred by family, leaving out the hold-delay
# buffers HB1xp67 to HB4xp67, which the flow's repair may use.
FRACTIONAL_CELLS = A*xp*_ASAP7* HAxp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7*

# Flops stay off SLVT, the threshold voltage with the most leakage. Repair may
# still move them to LVT.
SLVT_FLOPS = DFFH*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL
BARRED_CELLS = *x1p*_ASAP7* $(FRACTIONAL_CELLS) ICG* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* \
  DFFASR* DHL* DLL* SDFL* $(SLVT_FLOPS)

# Synthesis keeps off the hold-delay cells and the scan flops too
SYNTH_BARRED_CELLS = $(BARRED_CELLS) HB*xp*_ASAP7* SDFH*

# Synthesis

SYNTH_DIR = $(BUILD_DIR)/synth
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/$(DESIGN_NAME).v
export SDC_FILE = $(BUILD_DIR)/flow.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export MACRO_NAMES = fakeregfile_128x64 fakeregfile_32x46 thermal_droop_sensor

# Floorplan

export DIE_AREA = 0 0 209.682 133.92
export CORE_AREA = 4.05 4.05 205.632 129.87
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/dont_use.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export SCAN_SYNCHRONIZERS = $(SYNTH_DIR)/synchronizers.txt
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/taps.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Placement

export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAIN_FILE = $(BUILD_DIR)/scan_chains.txt

# Scan ports of each clock domain's chains. The constraints budget each scan port on
# the clock of its chain, so change both together.
export SCAN_DOMAIN_CHAINS = clk_core {0 1 2 3 4 5} clk_axi {6} clk_sensor {7}

# Clock tree, routing and final stages
include $(PROJECT_DIR)/flow/backend.mk
