# Sample queue back-end settings

# Parasitics of every stage: the kit's layer values, clock wires on M5 and the power
# layers above M7
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/parasitics.tcl

# Resizing and detailed placement

export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# Clock tree

export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC = $(PROJECT_DIR)/constraints/layout.sdc
export REGISTER_FILE_MASTERS = fakeregfile_128x64 fakeregfile_32x46

# Cell of the register files' clock gates, which drive two clock pins of 25 fF each
export REGISTER_FILE_GATE = ICGx8DC_ASAP7_75t_L

# The register files take their clock about 40 ps ahead of the registers at the
# slow corner, to spare hold buffers on their inputs. The tree step aims 30 ps on
# the placement estimate, because the extraction reads the long tap wires to the
# register-file gates faster and puts the register files about 10 ps earlier still.
export REGISTER_FILE_CLOCK_LEAD = 30

# Hold is repaired at both corners with this margin in ps
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Global route

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route.tcl
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route, antennas and fill

export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Hold repair on the extracted layout after detailed routing, against the layout
# constraints, with a margin in ps
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_eco.tcl
export ROUTE_ECO_SDC = $(PROJECT_DIR)/constraints/layout.sdc
export ROUTE_ECO_HOLD_MARGIN = 5
export DETAILED_ROUTE_END_ITERATION = 64
export USE_FILL = 0

# Final database

export SKIP_REPORT_METRICS = 1
