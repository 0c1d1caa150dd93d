# Sailingship-CE block settings

export DESIGN = sailingship_ce
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Corners
export SLOW_STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export TYP_STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export FAST_STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SLOW_MACRO_LIBS = $(foreach m,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export TYP_MACRO_LIBS = $(foreach m,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
export FAST_MACRO_LIBS = $(foreach m,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
export CORNERS ?= slow fast

# Synthesis
export CLOCK_PERIOD_NS = 8.695
export ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_area.script
export ABC_DRIVER_CELL = sg13g2_buf_4
export ABC_LOAD_FF = 6
export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
	sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
export TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT = sg13g2_tielo L_LO
export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_1 A X

# Floorplan
# The outline was frozen at RTL freeze, from 53% utilization and 3:1
export DIE_WIDTH_UM = 2831.52
export DIE_HEIGHT_UM = 945.00
export CORE_MARGIN_UM = 20
export PLACE_SITE = CoreSite
export MACRO_HALO_UM = 15
export LANE_RAM_WEST_END_UM = 1585
export SMALL_RAM_WEST_UM = 300
export SMALL_RAM_EAST_UM = 900
export PIN_LAYER_WEST = Metal3
export PIN_LAYER_NORTH_SOUTH = Metal4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Power grid
export PDN_STRAP_PITCH_UM = 75.6

# Placement
export PLACE_DENSITY = 0.62
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1

# Spare cells
# One of each kind per cluster, named by suffix, and every placed cell within SPARE_RADIUS_UM of a cluster's
# middle. The clusters are three rows tall, so a radius of 155 um keeps every cell within 150 um of a
# cluster's edge.
export SPARE_RADIUS_UM = 155
export SPARE_CLEARANCE_UM = 15
export SPARE_CLUSTER = inv sg13g2_inv_1 buf sg13g2_buf_8 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 \
	aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 xor2 sg13g2_xor2_1 xnor2 sg13g2_xnor2_1 mux2 sg13g2_mux2_1 \
	flop sg13g2_dfrbpq_1 gate sg13g2_slgcp_1 diode0 sg13g2_antennanp diode1 sg13g2_antennanp
export SPARE_TIE = sg13g2_tielo L_LO
export SPARE_TIE_FANOUT = 8

# Clock tree
export CTS_ROOT_BUFFER = sg13g2_buf_8
export CTS_LEAF_BUFFER = sg13g2_buf_4
export CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER_UM = 60
export CTS_BUFFER_DISTANCE_UM = 300
export HOLD_MARGIN_NS = 0.05
export HOLD_ROUTED_MARGIN_NS = 0.045
export ECO_HOLD_DIODE = sg13g2_antennanp
export CTS_HCLK_DELAY_CELL = sg13g2_dlygate4sd3_1
export CTS_HCLK_DELAY_STEP_NS = 0.6
export CTS_TRIM_BUFFER = sg13g2_buf_4
export CTS_TRIM_STEP_NS = 0.1
export CTS_SKEW_WINDOW_NS = 0.4
export CTS_CHAIN_BUFFER = sg13g2_buf_4

# Routing
export TRUNK_LAYERS = Metal4-Metal5
export TRUNK_LAYERS_NDR = Metal4:Metal5
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ROUTE_MAX_SETUP_MISS_NS = 0.1
export HOLD_PAD_CELL = sg13g2_dlygate4sd3_1
export HOLD_PAD_SETUP_NS = 1.0

# ECO
export CLOCK_MAX_FANOUT = 8
export CLOCK_SPLIT_BUFFER = sg13g2_buf_8
export CLOCK_SINK_SLEW_NS = 0.19
export CLOCK_SLEW_HOLD_NS = 0.1
export ECO_CAP_MARGIN_PCT = 15
export RAM_OUTPUT_BUFFER = sg13g2_buf_4
export RAM_OUTPUT_BUFFER_UM = 200
export LONG_NET_BUFFER = sg13g2_buf_4
export LONG_NET_UM = 200
export LONG_NET_SLACK_NS = 0.15
export HOLD_PAD_STEP_NS = 0.2
export SIGNAL_MAX_FANOUT = 8
export FANOUT_BUFFER = sg13g2_buf_2

# Final views
# Extracted capacitance is scaled by corner, as the kit's rules are nominal
export RC_SCALE = slow 1.12 fast 0.88
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
