export TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW := $(TOP_ROOT)/flow/top
export COMMON_FLOW_DIR := $(TOP_ROOT)/flow/common

export DESIGN_NAME = jmem
export DESIGN_NICKNAME = jmem
export PLATFORM = ihp-sg13g2

# partition views, from make bank-views
export BANK_VIEWS ?= $(TOP_ROOT)/build/jmem_bank/views

# list memory macros
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export LIST_SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist

# The partition's abstract for repair, without the diffusion that its outputs join above
# the pin layer, because check_antennas would credit that from the pin layer up.
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(LIST_SRAM).lef \
                         $(BANK_VIEWS)/jmem_bank_repair.lef
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(LIST_SRAM)_typ_1p20V_25C.lib \
                             $(BANK_VIEWS)/jmem_bank_typ.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(LIST_SRAM)_slow_1p08V_125C.lib \
                              $(BANK_VIEWS)/jmem_bank_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(LIST_SRAM)_fast_1p32V_m55C.lib \
                              $(BANK_VIEWS)/jmem_bank_fast.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# The partition's own RTL stays out: its Liberty view makes it a black box.
export VERILOG_FILES = $(addprefix $(TOP_ROOT)/rtl/, \
  jmem_sync.v jmem_reset_sync.v jmem_clock_gate.v jmem_sram_512x32.v \
  jmem_axil.v jmem_regs.v jmem_list_mem.v jmem_seq.v jmem_pwt.v jmem_issue.v \
  jmem_rec_in.v jmem_xbar.v jmem_rob.v jmem_out.v jmem.v)
export SDC_FILE = $(TOP_FLOW)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 6000
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1

# floorplan
# Core 1.5:1 from the partition height (956.34 um) and a band of 423.36 um (112 rows).
# About 1,250 to 1,400 nets cross the band near its centre after placement. Where a
# TopMetal1 strap crosses the band, its via stacks down to the rails take two Metal3 and
# two Metal5 tracks at every row, which leaves about 27 horizontal tracks in 7.2 um
# there. A band of 359.10 um overflowed at those straps in global routing, and the
# band is sized for the crossings at about 85% of those tracks. Across, the west and
# centre channels take 29.76 and 39.84 um, and the two partitions of 1,704.96 um leave
# 24.48 um east of them.
export DIE_AREA = 0 0 3524.16 2358.72
export CORE_AREA = 10.08 11.34 3514.08 2347.38
export WEST_CHANNEL = 29.76
export CENTRE_CHANNEL = 39.84
export MAKE_TRACKS = $(COMMON_FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW_DIR)/fastroute.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_vias.tcl
export TOP_TM1_PITCH = 75.6
export TOP_TM1_WIDTH = 10
export REMOVE_ABC_BUFFERS = 1

# placement
# Scan flops are stitched by location once the cells have a global placement.
# The placer times without them, which costs nothing since the shift paths are short.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_chains.tcl
# The flow clears the floorplan's tie settings from the later stages, so the shared-tie
# stage and its check get them under a name of their own.
export SHARED_TIE_CELLS = $(TIEHI_CELL_AND_PORT) $(TIELO_CELL_AND_PORT)
export PRE_RESIZE_TCL = $(TOP_FLOW)/trunk.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/rescue.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/tie_place.tcl
export PLACE_DENSITY = 0.65

# Two sites of padding a side in global placement spread the reorder buffer into the
# band's empty east half. Without it the band centre reached 80 to 100% after the tree
# and repair, and detailed routing there did not converge.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export MAX_PLACE_STEP_COEF = 1.02
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export HOLD_SLACK_MARGIN = 0.05

# Repair of slew and load aims under the limits by these percentages. After detailed
# routing, the nets from the write-data registers to the four partitions carried up to
# 1.5 times the 300 fF limit and the partition outputs' long nets up to 1.12 times the
# slew limit, where the estimates of the tree's and the global route's repair had found
# them within it.
export CAP_MARGIN = 40
export SLEW_MARGIN = 30
export SKIP_REPORT_METRICS = 1

# clock tree
# The kit's fanout limit of 8 holds on the clock too. At 200 um between buffers the
# tree's mean insertion came out 0.35 ns below that at 100 um. Timing is repaired in
# the hook, once the partition branch is in and the port budgets follow the tree.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts.tcl

# routing
# Global-route layers and reserve, and the partition-edge diodes, are set in the hook.
# Decap goes in before detailed routing, so the fill after it is plain.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/detail_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
