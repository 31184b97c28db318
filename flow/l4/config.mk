# Layout settings of the four-lane derivative

# Read after flow/config.mk; each setting here takes the place of the two-lane one.

# design, build folder and sign-off
DESIGN_FILE = design_l4.json
LAYOUT_BUILD = build/l4
SIGNOFF_CONFIGS = bfe_l4
MEMORY_CLOCK_PIN_COUNT = 16
export MACROS = fakeram_256x128 fakeram7_128x64 fakeregfile_64x64

# The derivative has one grade, 1.0 GHz, and is built at it
export SDC_FILE = constraints/func.sdc
export SHIFT_SDC_FILE = constraints/shift.sdc

# Die and core, a 3:2 rectangle sized from the first synthesis at L = 4 for 52% of cells and macros,
# with the core 2.16 um inside the die on every side (doc/specification.rst)
export DIE_AREA = 0 0 230.850 153.900
export CORE_AREA = 2.16 2.16 228.690 151.740

# Pins keep release 4.0's edges and their order along each edge, placed at a pitch that
# is a whole number of tracks. Each edge gives its layer, pitch and where its row of pins
# starts or is centred, in um from the die's lower-left corner. The map pins are centred
# on the core, in the window between the two stacks of lane memories.
export PIN_REFERENCE_LEF = handoff/release_4.0/bfe_top.lef
export PIN_EDGES = west M4 0.192 centre 34.0 \
                   east M4 0.192 centre 76.95 \
                   south M5 0.432 centre 115.425

# bumps
export BUMP_FILE = flow/l4/bumps.csv
export FEED_POINT_FILE = flow/l4/feed_points.toml
