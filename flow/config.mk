PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = loches
export DESIGN_NICKNAME = loches
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)

# SOURCES
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC_FILE ?= $(PROJECT_DIR)/constraints/shift.sdc

# LIBRARIES
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# MACROS AND PADS
# The ring and FIFO macros are not in the platform folders, so their views come from the kit.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
KIT_SRAMS = RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(foreach sram,$(PLATFORM_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
                         $(foreach sram,$(KIT_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                        $(foreach sram,$(PLATFORM_SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds) \
                        $(foreach sram,$(KIT_SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# CORNERS
# Every SRAM's Liberty comes from the kit. The platform's copies give A_DOUT a max_capacitance of
# "6.4e-14" pF, a unit slip for the kit's 0.064 pF, which stops repair_design.
SRAMS = $(PLATFORM_SRAMS) $(KIT_SRAMS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                       $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
# Synthesis maps at the slow corner, where the targets hold.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
# ABC would use input pads as buffers.
export DONT_USE_CELLS = sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA \
                        sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA \
                        sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA sg13g2_IOPadAnalog

# FLOORPLAN
export REMOVE_ABC_BUFFERS = 1
export CORE_UTILIZATION = 56
export PAD_RING_DEPTH = 345
export MIN_DIE_SIZE = 2160
# The outline is locked: the core that 56% of the placed netlist with scan flops gave at RTL freeze,
# and the die around it with the pad ring, bond pads and seal ring.
export CORE_WIDTH = 1734.24
export CORE_HEIGHT = 1735.02
export DIE_SIZE = 2426
export MACRO_HALO = 10
export RING_CHANNEL = 60
# Gap between memories that share a core edge
export STACK_CHANNEL = 60
# The lane fences leave room for the buffers that placement adds inside them. At 0.58 they were
# filled to 63%, above the placement density, and one lane's cells came out spread over its fence.
export LANE_DENSITY = 0.52
export SPINE_WIDTH = 40

# POWER GRID
# signoff's power check read 30.8 mW for the workload at the slow corner on a trial route. The grid is
# sized for 40 mW, 30% above it, and pdn.tcl adds the factor of 1.25.
export CORE_POWER_MW = 40

# PLACEMENT
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# SCAN
export SCAN_CHAINS = 8

# TIE CELLS
# Loads of one kind of tie within a square of this side (um) share a tie cell, up to the kit's fanout
# limit (flow/place.tcl).
export TIE_GROUP_SPAN = 50
export TIE_MAX_LOADS = 8

# CLOCK TREE
# The kit's fanout limit of 8 binds the leaf clusters. Trunk buffers every 100 um keep the slew of the
# long root wires within the clock-pin limit. Left to itself the builder takes the largest buffer
# everywhere, which added 0.14 mm2, so the tree buffers are named.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF = sg13g2_buf_8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export CTS_MEMORY_LEAD = 0.65
export HOLD_SLACK_MARGIN = 0.03

# RC CORNERS
# Capacitance scale of each corner, as sign-off's parasitics carry it (see flow/load.tcl).
export RC_SCALES = slow 1.12 typ 1.0 fast 0.88
# The flow's own wire figures for Metal2 to Metal5 and their vias, fitted to an extraction (flow/load.tcl)
export WIRE_RC_FILE = $(PROJECT_DIR)/flow/wire_rc.tcl

# GLOBAL ROUTE
# A memory input whose driver lies farther than this from the pin gets a buffer at the pin (um). The
# pin's slew limit is 0.38 ns at the slow corner; a buffer at 200 um reaches it with room to spare.
export MEMORY_INPUT_REACH = 200
export MEMORY_INPUT_BUFFER = sg13g2_buf_4
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
# Hold is repaired before detailed routing with the slack that routed wires take away. In R23 hold fell
# from +0.011 ns at global route to -0.100 ns extracted at the fast corner, and from +0.037 to -0.159 ns
# at the slow corner, a loss of 0.111 and 0.196 ns. From placement parasitics after the tree (+0.030
# and +0.034 ns) the loss was 0.130 and 0.193 ns. The margin covers the largest.
export ROUTE_HOLD_MARGIN = 0.2
# R31's registers lost at most 0.08 ns of hold between placement parasitics and the extraction, where
# memory inputs and the APB registers lost up to 0.17 ns (flow/groute.tcl); the registers get this.
export REGISTER_HOLD_MARGIN = 0.1
# A scan link is a flop-to-flop wire of a few micrometres, so routing takes from it little more than
# the change in clock arrivals. Over 6,000 links sit under the full margin, and at 0.1 ns they took
# 2,288 hold cells (2% of the cell area) on R23's tree, so links get 0.05 ns and the ECO takes what
# routing leaves.
export SCAN_HOLD_MARGIN = 0.05
# The last hold pass, on global-route parasitics, keeps this much. Routing took 0.024 ns from a scan
# link in R33 (+0.020 ns at global route, -0.004 ns extracted) and 0.005 ns in R35.
export GROUTE_HOLD_MARGIN = 0.03
# Setup reads worse on global-route parasitics than extracted (R23: -0.112 ns at global route, +0.073 ns
# after detailed routing), so detailed routing may start from up to 0.15 ns of setup miss.
export ROUTE_SETUP_FLOOR = -0.15
# Setup is repaired before detailed routing with the optimism that remains in the estimate (flow/groute.tcl)
export ROUTE_SETUP_MARGIN = 0.4

# DETAILED ROUTE
# Plain fillers only. The kit's decap cells break Metal1 spacing beside some cells.
export ROUTE_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO
# The ECO repairs on extracted parasitics, whose slack has come within 50 ps of sign-off's.
export ECO_HOLD_MARGIN = 0.05
