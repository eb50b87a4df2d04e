FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(realpath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = ittiri_cfr
export DESIGN_NICKNAME = ittiri_cfr
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Cells: RVT first (flops and clock buffers), LVT from synthesis, SLVT only for repair
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Flip-flops keep a scan twin (SDFH) through every repair, so the Q-output and falling-edge flops stay out.
# The platform sets its own list after this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# Corners: SS for setup, FF for hold; the SRAMs have one typical view for both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: 260.01 x 162 um core, from 52% utilization of the first synthesis at 1.6:1
export DIE_AREA = 0 0 264.33 166.32
export CORE_AREA = 2.16 2.16 262.17 164.16
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Macros: rows along the north and south edges, 16 um channels (14 um of rows inside 1 um halos)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/blockages.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_TAPCELL_TCL = $(FLOW_DIR)/regions.tcl
export MACRO_CHANNEL = 16

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supply.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS_CLK = 16
export SCAN_CHAINS_HCLK = 1

# Routing: signals on M2 to M7 (M1 carries the cell pins), a third of M7 reserved by blockages
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export M7_RESERVED_SHARE = 0.334
