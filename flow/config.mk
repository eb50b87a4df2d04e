FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(realpath $(FLOW_DIR)/..)

# Closure settings of every layout: repair margins, the leaf trim and the routed repair
include $(FLOW_DIR)/closure.mk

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

# Floorplan: the outline from the frozen netlist, 21,734 um2 of cells and SRAMs at 52% utilization and
# 1.6:1, snapped to the site and row grid inside a 2.16 um ring
export OUTLINE_CELL_AREA = 21734
export OUTLINE_UTILIZATION ?= 0.52
export OUTLINE_ASPECT = 1.6
export OUTLINE_MARGIN = 2.16
OUTLINE = python3 $(FLOW_DIR)/outline.py --cell-area $(OUTLINE_CELL_AREA) --utilization $(OUTLINE_UTILIZATION) \
	--aspect $(OUTLINE_ASPECT) --margin $(OUTLINE_MARGIN)
export DIE_AREA := $(shell $(OUTLINE) die)
export CORE_AREA := $(shell $(OUTLINE) core)
export FOOTPRINT_TCL = $(FLOW_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
# Pins stand at least this far apart (um)
export PIN_MIN_DISTANCE ?= 1
# Pin file whose signal pins the layout takes as they are (empty: placed by interface and edge), see pins.tcl.
# A layout in the base's outline takes the base's hand-off pin file (make base-pins), so that a new netlist
# leaves the top's floorplan as it is, since the I/O placer places pins by the netlist.
export PIN_PLACEMENT ?= $(PROJECT_DIR)/flow/base_pins.csv

# Macros: rows along the north and south edges, 16 um channels (14 um of rows inside 1 um halos)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/blockages.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_STACK_GAP = 2.112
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
# Spare-cell clusters on a staggered grid, every point within the pitch (um, along x plus along y) of a
# centre. Centres that macros push aside leave gaps, and a site left farther than the reach from every
# cluster gets a cluster of its own. 27 um leaves 3 um of the 30 um goal for half a cluster's width.
export SPARE_PITCH = 27
export SPARE_REACH = 27

# Repair of slew and capacitance keeps a quarter of the limit in hand: detailed routing lengthened
# some scan-enable nets beside the M7 bands by about a fifth over the global-route estimate.
export SLEW_MARGIN = 25
export CAP_MARGIN = 15

# Routing: signals on M2 to M7 (M1 carries the cell pins), a third of M7 reserved by blockages
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export M7_RESERVED_SHARE = 0.334
# M7 supply straps, a VSS and VDD pair every pitch (the offset is the first VSS strap's centre from
# the core's west edge), and the bands' margin to a pair
export M7_STRAP_OFFSET = 2.0
export M7_STRAP_WIDTH = 0.544
export M7_STRAP_SPACING = 0.8
export M7_STRAP_PITCH = 10.8
export M7_BAND_MARGIN = 0.5

# Clock tree: the SRAMs off the tree builder and on its leaves afterwards, then the constraints read again
# with the tree built (they place the port budgets at the registers' mean clock arrival), and repair at
# both corners. Skew is bounded, so that no register on a port path lies over 30 ps from the mean.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The trees are built of plain buffers up to BUFx12f, a BUFx24 at each root beside its clock pin on the
# north edge, and get no rule of the builder's own: cts_finish.tcl gives the trunk levels theirs. With
# BUFx16f and BUFx24 in the list as well, the routed clk tree spread over 22 ps against 15 ps without.
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_R
export CLOCK_MAX_SKEW = 20
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew $(CLOCK_MAX_SKEW) -root_buf $(CLOCK_ROOT_BUFFER) \
	-buf_list {$(CLOCK_BUFFERS)} -apply_ndr none
export CLOCK_TRUNK_LAYERS = M5-M6
# Trunk levels at the default width and twice the spacing: twice the width as well added 3% to the clock
# network's power at the typical corner and gained no skew.
export CLOCK_TRUNK_WIDTH = 1
export CLOCK_TRUNK_SPACING = 2
export CLOCK_ESTIMATE_LAYERS = M5 M6
export CONSTRAINTS_SDC = $(SDC_FILE)
# A clock gate is cloned when its registers spread wider than this (um) in either direction. The engine's
# and clipper's registers fill the middle band (up to 190 um wide), and copies of their gates at 150 um
# spread the tree 26 ps against 20 ps with one subtree a gate, so only a gate across the whole core
# would be copied.
export CLOCK_GATE_SPAN ?= 250
# SRAM clocks lead the registers beside them by this much (ps, SS), through a buffer of their own
export SRAM_CLOCK_LEAD = 40
export SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_R
# An SRAM whose clock lead misses SRAM_CLOCK_LEAD by more than this (ps, SS) gets delay stages in its
# clock buffer chain, see cts_finish.tcl
export SRAM_CLOCK_LEAD_TOLERANCE = 15
# Hold is repaired 10 ps past zero, for the change from estimated to extracted wires.
export CTS_HOLD_MARGIN = 10
# Data inputs get this much more (ps), see cts_finish.tcl.
export INPUT_HOLD_MARGIN = 10

# Routing: the clock trunk layers before global routing, decap before detailed routing, the clk leaf trim
# and plain fillers after it
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
# SLVT share (%) that threshold recovery brings the cells to after the global-route repair (empty: none), by
# swapping SLVT cells whose paths keep this much setup slack (ps) to LVT, see vt_recover.tcl
export VT_SLVT_SHARE ?=
export VT_SWAP_SLACK ?= 25
# Slew margin (%) of the last repair on global-route wires, see route_repair.tcl
export ROUTE_SLEW_MARGIN = 40
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export DECAP_SHARE = 0.2
# Leaf trim of the clk tree once routed, see clock_trim.tcl and route_trim.tcl: each step must narrow the
# spread by this much (ps) or take a leaf tied at the end off it. Its steps, sizes, rounds and extractor
# are set in closure.mk.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_trim.tcl
export CLOCK_TRIM_GAIN = 0.2
# Slew margin (%) of the repair on the extracted wires after the trim, with only the changed cells
# legalized, see route_trim.tcl
export ROUTED_SLEW_MARGIN ?= 10
# Hold after the last trim, read at SS, TT and FF on the sign-off's extraction and repaired where a corner
# reads under this margin (ps; empty: not read), see route_hold.tcl
export ROUTED_HOLD_MARGIN ?=
# Fillers of all three thresholds, because a gap beside an LVT or SLVT cell needs a filler of that implant.
override export FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
