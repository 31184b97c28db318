# Layout settings

# design and kit
export DESIGN_NAME = bfe_top
DESIGN_FILE = design.json
LAYOUT_BUILD = build
SIGNOFF_CONFIGS = bfe_fast bfe
MEMORY_CLOCK_PIN_COUNT = 12
export MACROS = fakeram_256x128 fakeram7_128x64 fakeregfile_128x64
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export SLOW_LIB_FILES = $(foreach vt,R L SL,\
                          $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                          $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                          $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                          $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                          $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
                        $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export FAST_LIB_FILES = $(foreach vt,R L SL,\
                          $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
                          $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
                          $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz \
                          $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib \
                          $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz) \
                        $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# constraints: the layout is built and repaired at the 1.2 GHz grade, and signed off at both grades
export SDC_FILE = constraints/func_fast.sdc
export SHIFT_SDC_FILE = constraints/shift_fast.sdc
SDC_FILE_1G0 = constraints/func.sdc

# parallel steps
export NUM_CORES = $(or $(PNR_THREADS),4)

# Die and core of release 1.1, in um, which the SoC top has placed. The core was sized for 52%
# of cells and macros at a 3:2 aspect from release 1.0's netlist, with a 2.16 um margin.
export DIE_AREA = 0 0 223.182 148.770
export CORE_AREA = 2.16 2.16 221.022 146.610
export CORE_UTILIZATION = 52
export CORE_UTILIZATION_BAND = 2
export PLACED_UTILIZATION_MAX = 70
export DIE_ASPECT = 1.5
export PLACE_SITE = asap7sc7p5t

# macros
export MACRO_HALO = 1.08
export ACC_CHANNEL = 13.824
export EIG_CHANNEL = 30.24
export MACRO_PIN_CLEARANCE = 8.0

# taps
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 12

# pins, fixed at the shapes of release 1.1's abstract
export PIN_REFERENCE_LEF = handoff/release_1.1/bfe_top.lef

# routing layers and the reserved M7 tracks
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export M7_BANDS = 8
export M7_RESERVED_SHARE = 0.3333

# power grid
export PDN_TOP_WIDTH = 2.0
export PDN_TOP_PITCH = 6.25
export PDN_M7_WIDTH = 0.288

# bumps
export BUMP_PITCH = 50
export BUMP_PAD = 16
export BUMP_FILE = flow/bumps.csv
export FEED_POINT_FILE = flow/feed_points.toml

# scan
export SCAN_CHAINS = 16
export SCAN_FLOP_PATTERN = DFFHQN* DFFHQx*
export SYNC_FIRST_STAGE_PATTERN = *first_stage*
export SCAN_OUT_GATE = AND2x2_ASAP7_75t_L

# placement
export PLACE_DENSITY = 0.62
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* *_SL

# clock tree
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export MEMORY_CLOCK_PINS = clk rclk wclk
export MEMORY_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
export MEMORY_GATE_CELL = ICGx4_ASAP7_75t_L
export MEMORY_CLOCK_LEAD_SLOW = 20
export MEMORY_CLOCK_LEAD_FAST = 10
export MEMORY_CLOCK_REACH = 80
export MEMORY_CLOCK_BUFFER_DELAY = 55
export MEMORY_CLOCK_GATE_DELAY = 56
export MEMORY_CLOCK_TOLERANCE = 9
export MEMORY_CLOCK_ROUNDS = 5
export MEMORY_CLOCK_WIRE_DELAY = 0.2
export MEMORY_CLOCK_TRIM_BUFFER = BUFx4_ASAP7_75t_L
export MEMORY_CLOCK_RELAY_BUFFER = BUFx12_ASAP7_75t_L
export MEMORY_CLOCK_RELAY_LEVELS = 3
export MEMORY_CLOCK_EARLY_ROOM = 20
# sizes of each kind of stage, from 32 to 85 ps at SS on a memory clock pin
export MEMORY_GATE_SIZES = ICGx8DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_L \
                           ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_L
export MEMORY_BUFFER_SIZES = BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                             BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L

# Clock advance of the gates ahead of the registers, in ps, which placement puts on their clock
# pins while the clocks are ideal
export REGISTER_GATE_ADVANCE = 78
export MEMORY_GATE_ADVANCE = 110

# Timing repair, in ps. Placement repairs setup to the aim that the clock trees and routing are
# expected to use up, and the repairs after the tree and on the global routes keep setup, hold
# repair included, 40 ps above zero (runs/release_3_0.rst).
export SETUP_MARGIN = 40
export PLACE_SETUP_MARGIN = 85
export HOLD_MARGIN = 10
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 13

# routing and decoupling; each cell's capacitance in fF is estimated from its gate width
export SUPPLY_VOLTAGE = 0.63
export DECAP_TARGET = 6000
export DECAP_CELLS = DECAPx10_ASAP7_75t_R 1.62 DECAPx6_ASAP7_75t_R 0.972 DECAPx4_ASAP7_75t_R 0.648 \
                     DECAPx2_ASAP7_75t_R 0.324 DECAPx1_ASAP7_75t_R 0.162
export FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# GDS merge; the memories ship no layout
export GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY = fake.*

# spare cells
export SPARE_PREFIX = spare
export SPARE_GRID = 7 5
export SPARE_CONTROL = sequencer 3 u_eigensolver.u_seq.* \
                       registers 3 u_regs.* \
                       responder 1 u_apb_bridge.u_responder.* \
                       spectrum 2 u_front_end.u_spec_input.* \
                       accumulator 2 u_front_end.u_accumulator.*
export SPARE_CONTROL_EXCLUDE = u_front_end.u_accumulator.operand_* u_front_end.u_accumulator.partial* \
                               u_front_end.u_accumulator.term* u_front_end.u_accumulator.read_data* \
                               u_front_end.u_accumulator.bank_wdata*
# The kit has no mux cell, so AO22 with one of the inverters on its select serves as the
# two-input mux, and each group has a third inverter for it.
export SPARE_GATES = NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 3 AND2x2_ASAP7_75t_L 2 \
                     OR2x2_ASAP7_75t_L 1 AND3x1_ASAP7_75t_L 1 AND4x1_ASAP7_75t_L 1 NAND3x1_ASAP7_75t_L 1 \
                     NOR3x1_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 XOR2x2_ASAP7_75t_L 1 \
                     AO22x1_ASAP7_75t_L 1 BUFx8_ASAP7_75t_L 1
export SPARE_FLOP = SDFHx1_ASAP7_75t_L
export SPARE_APB_FLOPS = 3
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
export SPARE_HIGH_INPUTS = AND* NAND*
export SPARE_MAX_DISTANCE = 25
export SPARE_AREA_PCT = 0.5 1.5
