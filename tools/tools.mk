# Tool commands for the Makefile
#
# Variables for the Makefile:
#   SYNTH_CMD      synthesis of bfe_top; add out=DIR or lanes=N
#   SYNTH_NETLIST  the synthesized netlist that the layout flow reads
#   SIM_CMD        four-state simulator; add sources, -f lists and --top
#   VERILATE_CMD   the simulator's Verilator front end for two-state builds
#   EQUIV_CMD      equivalence of a placed netlist with the RTL; add the netlist
#   PNR_EXE        the place-and-route executable, as OPENROAD_EXE of the layout flow
#   PNR_THREADS    threads for place and route
#   SIGNOFF_CMD    the sign-off command

THREADS ?= 8

SYNTH_CMD := gatesyn tools/synth.tcl
SYNTH_NETLIST := build/synth/bfe_top.synth.v

SIM_CMD := poppy sim --threads $(THREADS)
VERILATE_CMD := poppy verilate

EQUIV_CMD := tools/eqcheck.sh

PNR_EXE := /usr/local/bin/laypnr
PNR_THREADS := $(THREADS)

SIGNOFF_CMD := signoff
