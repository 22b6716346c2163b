# ----------------------------------------------------------------------
# checks.mk  Simulator command lines of the own checks
# ----------------------------------------------------------------------
# Included from the project Makefile after tools.mk. The targets stand in
# the Makefile and reach the simulator only through these variables.

# ======================================================================
# Unit benches
# ======================================================================
# $(SIM_UNIT) --top top files plusargs: compiles and runs in one call.
# The benches set no timescale of their own.
SIM_UNIT = $(POPPY) sim --threads $(TOOL_THREADS) --timescale 1ns/1ps

# ======================================================================
# Four-state simulation from X
# ======================================================================
# $(call SIM_RTL,top,files,plusargs)
SIM_RTL = $(POPPY) sim --threads $(TOOL_THREADS) --top $(1) $(2) $(3)

# $(call SIM_NETLIST,top,files,include_dir,plusargs)
# The cell models' specify blocks hold zero delays and timing checks
# only, so they are left out.
SIM_NETLIST = $(POPPY) sim -nospecify --threads $(TOOL_THREADS) $(if $(3),-I $(3)) --top $(1) $(2) $(4)
