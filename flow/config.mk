# Layout settings

# design and kit
export DESIGN_NAME = bfe_top
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SLOW_LIB_FILES = $(foreach vt,R L SL,\
                          $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                          $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                          $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                          $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                          $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# constraints
export SDC_FILE = constraints/func.sdc
export SHIFT_SDC_FILE = constraints/shift.sdc

# parallel steps
export NUM_CORES = $(or $(PNR_THREADS),4)

# die and core
export CORE_UTILIZATION = 52
export CORE_UTILIZATION_BAND = 2
export PLACED_UTILIZATION_MAX = 70
export DIE_ASPECT = 1.5
export CORE_MARGIN = 2.16
export PLACE_SITE = asap7sc7p5t

# macros
export MACRO_HALO = 1.08
export ACC_CHANNEL = 13.824
export EIG_CHANNEL = 30.24
export MACRO_PIN_CLEARANCE = 8.0

# taps
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 12

# pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5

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

# placement
export PLACE_DENSITY = 0.62
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* *_SL
