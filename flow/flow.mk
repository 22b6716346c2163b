# ----------------------------------------------------------------------
# flow.mk  Synthesis, floorplan, placement and early IR targets
# ----------------------------------------------------------------------
# Included from the project Makefile, and run from the project root. Each
# stage keeps its database in build/flow and reruns only when the content
# of its inputs changes: a digest of them is kept per stage, and its file
# is rewritten only when the digest differs.

include tools/tools.mk

FLOW_BUILD    := build/flow
FLOW_STAMPS   := $(FLOW_BUILD)/stamps
FLOW_RESULTS  := $(FLOW_BUILD)/results/asap7/jinju_hws/base
FLOW_REPORTS  := $(FLOW_BUILD)/reports/asap7/jinju_hws/base
FLOW_LOGS     := $(FLOW_BUILD)/logs/asap7/jinju_hws/base
FLOW_SDC      := constraints/jinju_hws_flow.sdc
FLOW_SDC_ALL  := $(FLOW_SDC) constraints/jinju_hws_common.sdc \
                 constraints/jinju_hws_crossing.sdc constraints/jinju_hws_scan.sdc

HWS_RTL_FILES ?= $(sort $(wildcard rtl/*.v))
HWS_NETLIST   := $(FLOW_BUILD)/synth/jinju_hws.v
PLACED_DEF    := $(FLOW_BUILD)/jinju_hws_placed.def

# Bars for layout repair. The platform sets its own list over a design's,
# so this one goes on the command line. Scan flops may be resized in LVT.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFH*_SL ICG* DFFHQx4* DFFLQx4* \
                 DFF*_SL DHL*_SL DLL*_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
       HWS_RTL_FILES="$(abspath $(HWS_RTL_FILES))" HWS_NETLIST=$(abspath $(HWS_NETLIST)) \
       DONT_USE_CELLS="$(FLOW_DONT_USE)" $(LAYOUT_ORFS_VARS)

# $(call content_stamp,stage,files,words)
define content_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ echo '$(strip $(3))'; sha256sum $(2); } > $(FLOW_STAMPS)/$(1).new
	@if cmp -s $(FLOW_STAMPS)/$(1).new $(FLOW_STAMPS)/$(1).sum; then \
	    rm $(FLOW_STAMPS)/$(1).new; \
	else \
	    mv $(FLOW_STAMPS)/$(1).new $(FLOW_STAMPS)/$(1).sum; echo "flow: inputs of $(1) changed"; \
	fi
endef

.PHONY: synth floorplan place ir-early check-floorplan flow-stamps-force
flow-stamps-force:

# ======================================================================
# Synthesis
# ======================================================================
synth: $(HWS_NETLIST)

$(FLOW_STAMPS)/synth.sum: flow-stamps-force
	$(call content_stamp,synth,$(HWS_RTL_FILES) tools/synth.tcl $(FLOW_SDC_ALL),$(HWS_RTL_FILES))

$(HWS_NETLIST): $(FLOW_STAMPS)/synth.sum
	@mkdir -p $(@D)
	$(call SYNTH_RUN,$(@D),$(FLOW_SDC),$(HWS_RTL_FILES)) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-046" $(@D)/synth.log || true

# ======================================================================
# Floorplan: sizing, macros, scan swap, taps, power grid
# ======================================================================
FLOORPLAN_INPUTS := $(HWS_NETLIST) flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl \
                    flow/macro_place.tcl flow/pdn.tcl flow/pdn_free.tcl $(FLOW_SDC_ALL)

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_STAMPS)/floorplan.sum: flow-stamps-force | $(HWS_NETLIST)
	$(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_DONT_USE))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sum
	$(ORFS) do-yosys do-1_synth do-floorplan

# ======================================================================
# Placement: chains, pins, global placement, repair, legalization
# ======================================================================
PLACE_INPUTS := $(FLOW_RESULTS)/2_floorplan.odb flow/config.mk flow/pins.tcl \
                flow/scan_stitch.tcl flow/write_def.tcl

place: $(PLACED_DEF)

$(FLOW_STAMPS)/place.sum: flow-stamps-force | $(FLOW_RESULTS)/2_floorplan.odb
	$(call content_stamp,place,$(PLACE_INPUTS),$(FLOW_DONT_USE))

$(PLACED_DEF): $(FLOW_STAMPS)/place.sum
	$(ORFS) do-place
	HWS_ODB=$(FLOW_RESULTS)/3_place.odb HWS_DEF=$@ $(call LAYOUT_RUN,flow/write_def.tcl)

# ======================================================================
# Early IR at placement
# ======================================================================
IR_BUILD := $(FLOW_BUILD)/ir

ir-early: $(IR_BUILD)/ir_summary.txt

$(FLOW_STAMPS)/ir.sum: flow-stamps-force | $(PLACED_DEF)
	$(call content_stamp,ir,$(PLACED_DEF) flow/ir_early.tcl flow/layer_rc.tcl flow/picture.tcl,)

$(IR_BUILD)/ir_summary.txt: $(FLOW_STAMPS)/ir.sum
	@mkdir -p $(@D)
	HWS_DEF=$(PLACED_DEF) HWS_IR_DIR=$(IR_BUILD) $(call LAYOUT_RUN,flow/ir_early.tcl) \
	    > $(IR_BUILD)/ir.log 2>&1 || { tail -20 $(IR_BUILD)/ir.log; exit 1; }
	HWS_DEF=$(PLACED_DEF) HWS_IR_DIR=$(IR_BUILD) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -threads $(TOOL_THREADS) -gui flow/picture.tcl > $(IR_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(IR_BUILD)/picture.log; exit 1; }
	@cat $@

# ======================================================================
# Floorplan and scan targets
# ======================================================================
check-floorplan: $(PLACED_DEF)
	HWS_ODB=$(FLOW_RESULTS)/3_place.odb HWS_GP_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	    $(call LAYOUT_RUN,scripts/check_floorplan.tcl)
