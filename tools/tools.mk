# ==============================================================================
# tools.mk : tool paths and commands of the implementation flow
# ==============================================================================

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Tools
GATESYN       ?= gatesyn
LAYPNR        ?= /usr/local/bin/laypnr
OPENROAD      ?= openroad
FLOW_HOME     ?= /opt/orfs/flow

# Equivalence check
EQCHECK       ?= eqcheck

# Synthesis
# $(SYNTHESIZE) NETLIST SDC LANES RTL_FILES...
SYNTHESIZE    = $(GATESYN) $(TOOLS_DIR)/synth.tcl

# Layout
# The flow's stages run in the P&R tool, which takes OpenROAD's commands.
# OpenROAD itself draws the pictures, from DEF, since it can't read the P&R
# tool's databases.
OPENROAD_EXE  = $(LAYPNR)

# Clock tree
# laypnr's tree builder spends skew on timing unless -max_skew bounds it;
# flow/config.mk appends these options to CTS_ARGS.
export CTS_TOOL_ARGS = -max_skew 20

# Simulation
# Two-state builds of the testbench for own runs, and the four-state
# simulator for the reset check.
VERILATOR_BENCH = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4
FOUR_STATE_SIM  = poppy sim --top xcheck_tb --seed 1

# Bench runs, four-state, on $(BENCH_TOP) with the SRAM models of $(MACROS).
# Neither the bench nor the RTL sets a time unit. The simulator's own default
# of 1ns/1ns rounds the bench's 333 ps clock phases to zero delay, and the
# clock then spins at time 0. --timescale acts only where no unit is set.
FOUR_STATE_BENCH_X = poppy sim --top $(BENCH_TOP) --seed 1 --timescale 1ns/1ps --threads 4 --build-threads 4

# The SRAM models run in two states from a random start, as a macro powers
# up. A word never written then reads some value instead of X, which the
# specification allows. The RTL stays four-state.
FOUR_STATE_BENCH   = $(FOUR_STATE_BENCH_X) --two-state=random:1 $(addprefix --two-state-module ,$(MACROS))
FOUR_STATE_LANES8  = -GLANES=8

# Flush test of the scan chains on the routed netlist, four-state, with the
# kit's cell models and no timing
SCAN_SIM        = poppy sim --top scan_flush_tb --seed 1 -nospecify --threads 2 --build-threads 2

# Routed design
# The P&R tool's own repair on extracted wires runs after detailed routing.
export ECO_TCL  = $(TOOLS_DIR)/eco.tcl
