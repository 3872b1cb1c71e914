# Implementation settings of brx_slice, by stage

# design
DESIGN := brx_slice
CHANNELS ?= 4
DESIGN_JSON ?= design.json
SDC ?= constraints/brx_slice_func.sdc
SHIFT_SDC ?= constraints/brx_slice_shift.sdc
BUILD ?= build
FLOW_DIR := flow
THREADS := 4
PLACE_THREADS := 8

# kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LEFS := $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)
SRAM_SLOW_LIBS := $(SRAMS:%=$(SRAM_DIR)/lib/%_slow_1p08V_125C.lib)
SRAM_FAST_LIBS := $(SRAMS:%=$(SRAM_DIR)/lib/%_fast_1p32V_m55C.lib)
SITE := CoreSite
# The clock gate and the sighold keeper are placed by hand only. repair_design
# built its fanout trees from the one-unit buffer, up to 1.3 ns a tree, so it
# is left out of repair too.
DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1
SIGNAL_LAYERS := Metal2-Metal5
# Wire capacitance at the slow and fast corners against the kit's estimates
# and extraction, as sign-off takes it (maximum and minimum RC).
RC_SCALE_SLOW := 1.12
RC_SCALE_FAST := 0.88

# synthesis
CLOCK_PERIOD_PS := 7299
# ABC's standard-cell mapper with the period as its delay target. The
# structural script that came before left the cones at the slowest that fits,
# which cost 1.5 to 1.7 ns on the equalizer and the bank alone.
ABC_SCRIPT := $(FLOW_DIR)/abc_map.script
ABC_DRIVER := sg13g2_buf_4
ABC_LOAD_FF := 10

# floorplan
# The outline is fixed at the frozen RTL's, which the starting utilization
# and aspect set, and the placed-design check holds it to them.
CORE_UTILIZATION := 0.52
CORE_ASPECT := 1.3
DIE_WIDTH := 2850.36
DIE_HEIGHT := 2196.18
CORE_MARGIN := 11.34
MACRO_HALO := 10
# Channel heights follow the nets that leave each channel by its open end:
# about 190 for a ring pair, 400 for the coefficient pair (DIN, DOUT and BM
# of both) and 200 for a tap SRAM, at about 2.5 nets an um on Metal3 and
# Metal5 at 70%.
RING_CHANNEL := 90
COEF_CHANNEL := 160
TAPS_CHANNEL := 90
SOUTH_PIN_REACH := 60
PIN_LAYER_HORIZONTAL := Metal3
PIN_LAYER_VERTICAL := Metal4

# power grid
RAIL_WIDTH := 0.44
STRAP5_WIDTH := 1.6
STRAP5_ROWS := 14
TOP1_WIDTH := 3.0
TOP1_PITCH := 60.0
SRAM_STRAP5_WIDTH := 1.6
SRAM_STRAP5_PITCH := 12.0
SRAM_MASTERS := $(SRAMS)

# placement
PLACE_DENSITY := 0.62
PLACE_TIMING_DRIVEN := 1
SETUP_REPAIR_MOVES := unbuffer,sizeup,swap,buffer
SETUP_REPAIR_TNS := 0
SCAN_CHAINS := 8
SCAN_BALANCE := 0.10
SCAN_COLUMN := 40
LOCKUP_CELL := sg13g2_dllrq_1
# An SRAM whose pins face open rows takes its interface cells into the rows
# up to this far beyond its halo. taps2 has 289 of them (146 flops, 142
# ties, an inverter), about 2,700 um of row along its 784 um edge, so the
# four rows that they fill are doubled to give the search room.
OPEN_ROW_DEPTH := 30
PORT_BUFFER := sg13g2_buf_4
WORST_PATHS := 30
IMAGE_RESOLUTION := 2

# clock trunk and trees
# The tree builder skips a net that a buffer of its own list drives, so the
# trunk and tap buffers are of a size that the list leaves out.
TRUNK_CELL := sg13g2_buf_16
TRUNK_SPACING := 600
TRUNK_LAYERS := Metal4:Metal5
HUB_PITCH := 12
# Planned trees (flow/clock_tree.tcl): four levels below each tap, fanout at
# most 8, the kit's limit on clock nets
CTS_LEVELS := 4
CTS_FANOUT := 8
CTS_TREE_CELL := sg13g2_buf_16
CTS_LEAF_CELL := sg13g2_buf_8
CTS_BRANCH_SPACING := 600
CTS_LEAF_REACH := 150
# Clock nets route on Metal4 and Metal5, whose wire the estimates then take.
CLOCK_LAYERS := Metal4-Metal5
CTS_ROOT_BUF := sg13g2_buf_8
CTS_BUF_LIST := sg13g2_buf_4 sg13g2_buf_8
CTS_CLUSTER_SIZE := 8
CTS_CLUSTER_DIAMETER := 100
CTS_BUF_DISTANCE := 250
BALANCE_CELL := sg13g2_buf_4
BALANCE_STAGE_NS := 0.14
BALANCE_ROUNDS := 3
BALANCE_MAX_STAGES := 30
CTS_REPAIR_TNS := 100
CTS_REPAIR_ITERATIONS := 300
HOLD_MARGIN := 0.03

# routing
# buffer at an SRAM channel's mouth (flow/channel_split.tcl)
CHANNEL_BUFFER := sg13g2_buf_4
ROUTE_THREADS := 12
# Metal2 and Metal3 keep room for pin access and short hops. At 0.65 and 0.5
# the first pass could not remove its overflow in 100 rounds.
GRT_ADJUST_METAL2 := 0.35
GRT_ADJUST_METAL3 := 0.3
GRT_ADJUST_UPPER := 0.1
# The routes are kept with any overflow rather than stopping the flow, so
# that a congested run still reaches the router and its report.
GRT_ALLOW_CONGESTION := 1
GRT_ITERATIONS := 30
GRT_REPAIR := 1
GRT_REPAIR_ITERATIONS := 300
# Setup repair after the tree works on every failing endpoint. At 0, only
# the worst one, global route left 467 endpoints failing on the changed RTL.
REPAIR_TNS := 100
# no unbuffering at global route, so that the channel buffers stay
GRT_SETUP_MOVES := sizeup,swap,buffer
ANTENNA_CELL := sg13g2_antennanp
ANTENNA_ITERATIONS := 3
ANTENNA_MARGIN := 30
# A diode of ANTENNA_CELL beside each SRAM input and each cell input that an
# SRAM output drives (flow/macro_diodes.tcl); the global route and final
# stages stop on a pin whose diode lies farther than this many um from it
MACRO_DIODE_REACH := 70
FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2
DRT_END_ITER := 64

# ECO rounds on the routed database (flow/eco.tcl); 0 passes the database on
ECO_REPAIR := 1
ECO_REPAIR_ITERATIONS := 100
# Setup margin of the ECO rounds' repair, for the nets that a round routes
# after judging them on estimates (R17: -0.004 ns at the slow corner on one
# endpoint after the route that followed a repair with no margin).
ECO_SETUP_MARGIN := 0.03
# detailed routes of a round that may stop on a pin without access (DRT-1231)
ECO_ROUTE_TRIES := 4
# slew and capacitance margins (percent) of the ECO's repair_design
ECO_SLEW_MARGIN := 20
ECO_CAP_MARGIN := 20

# DRV stage (flow/drv.tcl): the buffer put after a driver over a limit
DRV_BUFFER := sg13g2_buf_4

# Mend stage (flow/mend.tcl): routes of the nets that its check finds open
# or with close via cuts, at most this many
MEND_ROUNDS := 3

# final database, extraction and stream
EXTRACTION_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
GDS_FILES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)
UNIT_THREADS := 2
