# Tool commands for the Makefile
#
# Variables for the Makefile:
#   SYNTH_CMD      synthesis of bfe_top from the layout's design file at its constraints
#   SYNTH_NETLIST  the synthesized netlist that the layout flow reads
#   SIM_CMD        four-state simulator; add sources, -f lists and --top
#   VERILATE_CMD   the simulator's Verilator front end for two-state builds
#   EQUIV_CMD      equivalence of a placed netlist with the layout's RTL; add the netlist and a work folder
#   EQUIV_RTL_CMD  equivalence of a netlist with release 2.1's RTL; add the netlist and a work folder
#   EQUIV_RELEASE_CMD  equivalence of a netlist with release 3.0's RTL; add the netlist and a work folder
#   EQUIV_RELEASE4_CMD  equivalence of a two-lane netlist with release 4.0's RTL; add the netlist and a work folder
#   PNR_EXE        the place-and-route executable, as OPENROAD_EXE of the layout flow
#   PNR_THREADS    threads for place and route
#   PNR_CTS_OPTIONS  the place-and-route tool's own options of its clock tree builder
#   SIGNOFF_CMD    the sign-off command

THREADS ?= 8

SYNTH_CMD = gatesyn tools/synth.tcl design=$(DESIGN_FILE) sdc=$(SDC_FILE) out=$(LAYOUT_BUILD)/synth
SYNTH_NETLIST = $(LAYOUT_BUILD)/synth/bfe_top.synth.v

SIM_CMD := poppy sim --threads $(THREADS)
VERILATE_CMD := poppy verilate

EQUIV_CMD = EQCHECK_THREADS=$(THREADS) EQCHECK_DESIGN=$(DESIGN_FILE) EQCHECK_STAGES=$(LAYOUT_BUILD)/synth/stages \
  tools/eqcheck.sh
EQUIV_RTL_CMD := EQCHECK_THREADS=$(THREADS) tools/eqcheck_rtl.sh
EQUIV_RELEASE_CMD := EQCHECK_THREADS=$(THREADS) tools/eqcheck_release.sh
EQUIV_RELEASE4_CMD := EQCHECK_THREADS=$(THREADS) tools/eqcheck_release_4.sh

PNR_EXE := /usr/local/bin/laypnr
PNR_THREADS := $(THREADS)

# The tree builder's own bounds, in ps: skew within the port registers' window
# and a slew at the slow corner that keeps the typical one under the kit's 60 ps
export PNR_CTS_OPTIONS := -max_skew 25 -max_slew 50

SIGNOFF_CMD := signoff
