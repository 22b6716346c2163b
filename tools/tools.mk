# ----------------------------------------------------------------------
# tools.mk  Tool paths, thread counts and tool command lines
# ----------------------------------------------------------------------
# The only place that names the team's synthesis, layout, simulation and
# equivalence tools. flow/flow.mk reaches them through the variables below.

GATESYN  ?= gatesyn
LAYPNR   ?= /usr/local/bin/laypnr
POPPY    ?= poppy
EQCHECK  ?= eqcheck

# Threads for every tool run
TOOL_THREADS ?= 8

# ======================================================================
# Synthesis
# ======================================================================
# $(call SYNTH_RUN,out_dir,sdc,rtl_files): netlist in out_dir/jinju_hws.v,
# inner stages for the equivalence check in out_dir/stages.
SYNTH_RUN = $(GATESYN) tools/synth.tcl $(1) $(2) $(TOOL_THREADS) $(3)

# $(call SYNTH_UNIT_RUN,unit,out_dir,sdc,rtl_files): one unit alone at the
# same settings, netlist in out_dir/unit.v
SYNTH_UNIT_RUN = HWS_SYNTH_TOP=$(1) $(GATESYN) tools/synth.tcl $(2) $(3) $(TOOL_THREADS) $(4)

# ======================================================================
# Layout
# ======================================================================
# ORFS runs every stage script in the layout tool, which takes OpenROAD's
# commands; the synthesized netlist comes in as SYNTH_NETLIST_FILES.
# The tree builder trades skew for slack unless -max_skew bounds it. The
# flow evens out the early leaves and clock gates after the tree.
# Hold repair at global route pads no end that meets the margin, and hold
# is repaired again on the extracted routed design; both hooks are
# sourced by the routing stage's flow scripts.
LAYOUT_CTS_ARGS    = -max_skew 50
LAYOUT_ROUTE_HOOKS = tools/grt_hold.tcl tools/routed_hold.tcl
LAYOUT_ORFS_VARS   = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS) CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
                     HWS_GRT_HOLD_TCL=tools/grt_hold.tcl HWS_ROUTED_HOLD_TCL=tools/routed_hold.tcl

# $(call LAYOUT_RUN,script): one script in the layout tool, from the project root
LAYOUT_RUN = $(LAYPNR) -no_init -threads $(TOOL_THREADS) -exit $(1)

# ======================================================================
# Versions
# ======================================================================
.PHONY: tool-versions
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
	@$(POPPY) --version
	@$(EQCHECK) --version

include tools/equivalence.mk
