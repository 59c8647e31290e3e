# installed tools and kit, where the environment does not name them
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

export DESIGN = burst_equalizer
export DESIGN_JSON ?= design.json
export OUT ?= build/flow

# kit
export KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
export TECH_LEF = $(KIT_DIR)/lef/sg13g2_tech.lef
export CELL_LEF = $(KIT_DIR)/lef/sg13g2_stdcell.lef
export SRAM_LEF = $(SRAM_DIR)/lef/$(SRAM).lef
export SLOW_LIBS = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIBS = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export RC_SETTINGS = $(KIT_DIR)/setRC.tcl

# synthesis
export SYNTH_PERIOD_PS = 8547
export ADDER_MAP = $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl*
export ABC_DRIVER = sg13g2_buf_4
export ABC_LOAD_FF = 6.0
# Registers that synthesis would otherwise fold into constants or merge with
# equal registers (the RTL comparison of sign-off found no partner for them:
# soft_decision quad_low[12] to [23] and mask_low[0] to [3], trellis
# issue_hypothesis bits, estimator partial_sum [33] to [35] and partial_carry
# bits 0, 2, 4, 33 and 34); whole registers
# are named, and each is kept as flip-flops by flow/synth.tcl
export SYNTH_KEEP_REGISTERS = u_trellis.u_soft_decision.quad_low u_trellis.u_soft_decision.mask_low u_trellis.issue_hypothesis u_estimator.partial_sum u_estimator.partial_carry

# floorplan
export CORE_UTILIZATION = 52
export UTILIZATION_TOLERANCE = 1.0
export ASPECT_RATIO = 1.6
export CORE_MARGIN = 7.56
export MACRO_CHANNEL = 20.16
export MACRO_HALO = 15.12
export NORTH_ROW = u_buffer0 u_buffer1 u_buffer2 u_buffer3
export SOUTH_ROW = u_inverse u_combined u_soft0 u_soft1
export PIN_LAYERS_VERTICAL = Metal2 Metal4
export PIN_LAYERS_HORIZONTAL = Metal3 Metal5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SUPPLY_PIN_LAYER = TopMetal1
export TX_STAGE_REACH = 100

# ties: loads of one kind within this distance (um) of the first of their
# group share a tie cell, up to the kit's default fanout
export TIE_REACH = 60
export TIE_FANOUT = 8

# scan
export SCAN_REPLACE = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_CHAINS = clk_eq:0-7 clk_tx:8 clk_ring:9

# placement; timing-driven placement keeps the buffers of its own design
# repair below this overflow
export PLACE_DENSITY = 0.60
export PLACE_KEEP_RESIZE = 1

# repair
export DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2
export SETUP_MARGIN = 0.05
export HOLD_MARGIN = 0.05
export MAX_WIRE_LENGTH = 600
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock trees
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_BUFFER_DISTANCE = 200
export SRAM_CLOCK_ROOT = sg13g2_buf_16
export SRAM_CLOCK_LEAF = sg13g2_buf_4
export SRAM_CLOCK_OFFSET = 12
export SRAM_CLOCK_LEAD = 0.7
export SRAM_CLOCK_DELAYS = sg13g2_dlygate4sd3_1:0.6 sg13g2_dlygate4sd1_1:0.3 sg13g2_buf_2:0.12
export SRAM_CLOCK_TOLERANCE = 0.07
export CLOCK_LEAF_REACH = 400
export CLOCK_SPLIT_BUFFER = sg13g2_buf_8
export CTS_REPAIR_SEQUENCE = sizeup,swap,buffer

# routing
export ROUTING_ADJUSTMENT = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export CELL_GDS = $(KIT_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds
export RCX_RULES = $(KIT_DIR)/IHP_rcx_patterns.rules
# antenna repair: a diode wherever a net comes within this share (percent)
# of a rule, in at most this many rounds of diodes and rerouting a stage
export ANTENNA_MARGIN = 10
export ANTENNA_ROUNDS = 5
export SRAM_OUTPUT_REACH = 200
export SRAM_OUTPUT_BUFFER = sg13g2_buf_4
