# ----------------------------------------------------------------------
# flow.mk  Layout flow targets from synthesis to the final GDS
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
FLOW_SDC_ALL  := $(FLOW_SDC) constraints/jinju_hws_drivers.sdc constraints/jinju_hws_common.sdc \
                 constraints/jinju_hws_crossing.sdc constraints/jinju_hws_scan.sdc

HWS_RTL_FILES ?= $(sort $(wildcard rtl/*.v))
HWS_NETLIST   := $(FLOW_BUILD)/synth/jinju_hws.v
PLACED_DEF    := $(FLOW_BUILD)/jinju_hws_placed.def

# Bars for layout repair. The platform sets its own list over a design's,
# so this one goes on the command line. Scan flops may be resized in LVT.
# The platform bars every thin cell (*xp*); here the LVT hold buffers
# HB1xp67 to HB4xp67 stay free, since one of them pads as much hold as
# several BUFx2.
FLOW_THIN_CELLS := A2O1A1*xp* AOI*xp* FILLERxp* HAxp* INVxp* MAJIxp* NAND*xp* NOR*xp* \
                   O2A1O1Ixp* OAI*xp* XNOR2xp* XOR2xp*
FLOW_DONT_USE := *x1p*_ASAP7* $(addsuffix _ASAP7*,$(FLOW_THIN_CELLS)) HB*xp*_SL \
                 SDFL* SDFH*_SL ICG* DFFHQx4* DFFLQx4* DFF*_SL DHL*_SL DLL*_SL

# One ORFS stage at a time in the build folder. Other targets that need
# the placed netlist start the flow too, and two runs in one folder trip
# over each other's logs and databases.
ORFS = mkdir -p $(FLOW_BUILD) && flock $(FLOW_BUILD)/.orfs.lock \
       $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
       HWS_RTL_FILES="$(abspath $(HWS_RTL_FILES))" HWS_NETLIST=$(abspath $(HWS_NETLIST)) \
       DONT_USE_CELLS="$(FLOW_DONT_USE)" $(LAYOUT_ORFS_VARS)

# $(call mode_files,config,mode): a mode's constraint files as a sign-off
# configuration lists them, with its [vars] filled in
mode_files = $(shell python3 -c 'import sys, string, tomllib; \
    config = tomllib.load(open(sys.argv[1], "rb")); \
    files = next(mode["sdc"] for mode in config["mode"] if mode["name"] == sys.argv[2]); \
    print(*(string.Template(name).substitute(config.get("vars", {})) for name in files))' $(1) $(2))

# $(call stamp_in,folder,stage,files,words)
define stamp_in
	@mkdir -p $(1)
	@{ echo '$(strip $(4))'; sha256sum $(3); } > $(1)/$(2).new
	@if cmp -s $(1)/$(2).new $(1)/$(2).sum; then \
	    rm $(1)/$(2).new; \
	else \
	    mv $(1)/$(2).new $(1)/$(2).sum; echo "$(notdir $(patsubst %/stamps,%,$(1))): inputs of $(2) changed"; \
	fi
endef

# $(call content_stamp,stage,files,words)
content_stamp = $(call stamp_in,$(FLOW_STAMPS),$(1),$(2),$(3))

.PHONY: synth floorplan place place-slack cts route final ir-early check-floorplan check-place-cases \
        flow-stamps-force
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
PLACE_INPUTS := $(FLOW_RESULTS)/2_floorplan.odb flow/config.mk flow/pins.tcl flow/place_checks.tcl \
                flow/checks.tcl flow/regions.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/edge_reset_place.tcl \
                flow/write_def.tcl

place: $(PLACED_DEF)

$(FLOW_STAMPS)/place.sum: flow-stamps-force | $(FLOW_RESULTS)/2_floorplan.odb
	$(call content_stamp,place,$(PLACE_INPUTS),$(FLOW_DONT_USE))

$(PLACED_DEF): $(FLOW_STAMPS)/place.sum
	$(ORFS) do-place
	HWS_ODB=$(FLOW_RESULTS)/3_place.odb HWS_DEF=$@ $(call LAYOUT_RUN,flow/write_def.tcl)

# Worst setup slack and total negative slack after detailed placement, as
# the placement stage reports them in ps. Only printed: the target fails
# when the report or either line is missing.
PLACE_REPORT := $(FLOW_REPORTS)/3_detailed_place.rpt

place-slack: $(PLACED_DEF)
	@awk '/^worst slack max / {worst = $$4} /^tns max / {tns = $$3} \
	     END {if (worst == "" || tns == "") exit 1; print "placed setup: worst slack " worst " ps, tns " tns " ps"}' \
	    $(PLACE_REPORT) || { echo "FAIL place_slack  no worst slack or tns in $(PLACE_REPORT)"; exit 1; }

# ======================================================================
# Clock tree: trunk, tree, SRAM clocks, repair
# ======================================================================
CTS_ODB    := $(FLOW_RESULTS)/4_cts.odb
CTS_INPUTS := $(FLOW_RESULTS)/3_place.odb flow/config.mk flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl \
              flow/clock_cell_place.tcl flow/checks.tcl $(FLOW_SDC_ALL)

cts: $(CTS_ODB)

$(FLOW_STAMPS)/cts.sum: flow-stamps-force | $(PLACED_DEF)
	$(call content_stamp,cts,$(CTS_INPUTS),$(FLOW_DONT_USE) $(LAYOUT_ORFS_VARS))

$(CTS_ODB): $(FLOW_STAMPS)/cts.sum
	$(ORFS) do-cts

# Clock arrival spread of the tree before routing, from the placement's
# parasitics with clock wires on M5 as the tree was built. Nothing is
# built: a missing database fails the target.
CTS_SKEW_ODB  ?= $(CTS_ODB)
CTS_SKEW_SPEF := $(FLOW_BUILD)/cts_skew/4_cts_estimate.spef

.PHONY: cts-skew
cts-skew:
	@test -r $(CTS_SKEW_ODB) || { echo "FAIL cts_skew  no $(CTS_SKEW_ODB)"; exit 1; }
	@mkdir -p $(dir $(CTS_SKEW_SPEF))
	PROJECT_ROOT=$(CURDIR) HWS_ODB=$(CTS_SKEW_ODB) HWS_SPEF=$(CTS_SKEW_SPEF) \
	    $(call LAYOUT_RUN,flow/estimate_spef.tcl) > $(dir $(CTS_SKEW_SPEF))/estimate.log 2>&1 \
	    || { tail -20 $(dir $(CTS_SKEW_SPEF))/estimate.log; exit 1; }
	@$(MAKE) --no-print-directory own-clock-skew SKEW_ODB=$(CTS_SKEW_ODB) SKEW_SPEF=$(CTS_SKEW_SPEF) \
	    CHECKS_BUILD=$(FLOW_BUILD)/cts_skew

# ======================================================================
# Routing: global route and its gate, detailed route, filler cells
# ======================================================================
ROUTE_ODB    := $(FLOW_RESULTS)/5_route.odb
ROUTE_INPUTS := $(CTS_ODB) flow/config.mk flow/grt_pre.tcl flow/grt_post.tcl flow/drt_post.tcl flow/checks.tcl \
                $(LAYOUT_ROUTE_HOOKS)

route: $(ROUTE_ODB)

$(FLOW_STAMPS)/route.sum: flow-stamps-force | $(CTS_ODB)
	$(call content_stamp,route,$(ROUTE_INPUTS),$(FLOW_DONT_USE) $(LAYOUT_ORFS_VARS))

$(ROUTE_ODB): $(FLOW_STAMPS)/route.sum
	$(ORFS) do-route

# ======================================================================
# Final database, DEF and GDS for sign-off
# ======================================================================
FINAL_DEF    := $(FLOW_BUILD)/jinju_hws_final.def
FINAL_GDS    := $(FLOW_BUILD)/jinju_hws.gds
FINAL_INPUTS := $(ROUTE_ODB) flow/config.mk flow/layer_rc.tcl

final: $(FINAL_DEF) runs/jinju_hws_layout.png runs/jinju_hws_floorplan.png macro-power-libs

$(FLOW_STAMPS)/final.sum: flow-stamps-force | $(ROUTE_ODB)
	$(call content_stamp,final,$(FINAL_INPUTS),$(FLOW_DONT_USE) $(LAYOUT_ORFS_VARS))

$(FINAL_DEF): $(FLOW_STAMPS)/final.sum
	$(ORFS) do-finish
	$(ORFS) do-gds
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(FLOW_RESULTS)/6_final.def $@

runs/jinju_hws_layout.png: $(FINAL_DEF) flow/picture_final.tcl
	HWS_DEF=$(FINAL_DEF) HWS_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -threads $(TOOL_THREADS) -gui flow/picture_final.tcl \
	    > $(FLOW_BUILD)/picture_final.log 2>&1 || { tail -20 $(FLOW_BUILD)/picture_final.log; exit 1; }

runs/jinju_hws_floorplan.png: $(FINAL_DEF) scripts/floorplan_picture.py
	HWS_DEF=$(FINAL_DEF) HWS_PICTURE=$@ python3 scripts/floorplan_picture.py \
	    --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	    > $(FLOW_BUILD)/picture_floorplan.log 2>&1 || { tail -20 $(FLOW_BUILD)/picture_floorplan.log; exit 1; }

# ======================================================================
# SRAM Liberty for power and IR
# ======================================================================
# Copies without internal and leakage power, timing untouched, so that
# sign-off counts each SRAM at the 1.667 mW that its configuration adds.
HWS_MACROS       := fakeregfile_64x64 fakeram7_64x256 fakeram_256x64 fakeregfile_128x64
MACRO_POWER_LIBS := $(foreach m,$(HWS_MACROS),$(FLOW_BUILD)/macro_power/$(m).lib)

.PHONY: macro-power-libs
macro-power-libs: $(MACRO_POWER_LIBS)

$(FLOW_BUILD)/macro_power/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/strip_macro_power.py
	@mkdir -p $(@D)
	python3 scripts/strip_macro_power.py $< $@

# ======================================================================
# Bump feed points for sign-off
# ======================================================================
# Rewrites the sources at the end of the routed block's sign-off
# configuration for the current outline and grid. The hot-spot ECO's
# configuration carries a copy, which must follow it.
.PHONY: bump-sources
bump-sources: $(PLACED_DEF)
	HWS_ODB=$(FLOW_RESULTS)/3_place.odb $(call LAYOUT_RUN,flow/bump_sources.tcl) \
	    | sed -n '/^sources\./,/^\]/p' > $(FLOW_BUILD)/bump_sources.toml
	@test -s $(FLOW_BUILD)/bump_sources.toml
	awk '/^sources\.VDD/ {exit} {print}' $(SIGNOFF_CONFIG) > $(FLOW_BUILD)/jinju_hws.toml.new
	cat $(FLOW_BUILD)/bump_sources.toml >> $(FLOW_BUILD)/jinju_hws.toml.new
	mv $(FLOW_BUILD)/jinju_hws.toml.new $(SIGNOFF_CONFIG)

# ======================================================================
# Static IR: at placement, and on the final layout
# ======================================================================
# $(call ir_run,def,folder): drop summary, power report and maps
define ir_run
	@mkdir -p $(2)
	HWS_DEF=$(1) HWS_IR_DIR=$(2) $(call LAYOUT_RUN,flow/ir_early.tcl) \
	    > $(2)/ir.log 2>&1 || { tail -20 $(2)/ir.log; exit 1; }
	HWS_DEF=$(1) HWS_IR_DIR=$(2) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -threads $(TOOL_THREADS) -gui flow/picture.tcl > $(2)/picture.log 2>&1 \
	    || { tail -20 $(2)/picture.log; exit 1; }
	@cat $(2)/ir_summary.txt
endef

IR_SCRIPTS := flow/ir_early.tcl flow/ir_setup.tcl flow/bump_sources.tcl flow/liberty.tcl flow/layer_rc.tcl \
              flow/picture.tcl
IR_BUILD   := $(FLOW_BUILD)/ir
IR_FINAL   := $(FLOW_BUILD)/ir_final

.PHONY: ir-final
ir-early: $(IR_BUILD)/ir_summary.txt
ir-final: $(IR_FINAL)/ir_summary.txt

$(FLOW_STAMPS)/ir.sum: flow-stamps-force | $(PLACED_DEF)
	$(call content_stamp,ir,$(PLACED_DEF) $(IR_SCRIPTS),)

$(IR_BUILD)/ir_summary.txt: $(FLOW_STAMPS)/ir.sum
	$(call ir_run,$(PLACED_DEF),$(IR_BUILD))

$(FLOW_STAMPS)/ir_final.sum: flow-stamps-force | $(FINAL_DEF)
	$(call content_stamp,ir_final,$(FINAL_DEF) $(IR_SCRIPTS),)

$(IR_FINAL)/ir_summary.txt: $(FLOW_STAMPS)/ir_final.sum
	$(call ir_run,$(FINAL_DEF),$(IR_FINAL))

# ======================================================================
# Floorplan and scan targets
# ======================================================================
check-floorplan: $(PLACED_DEF)
	HWS_ODB=$(FLOW_RESULTS)/3_place.odb HWS_GP_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	    $(call LAYOUT_RUN,scripts/check_floorplan.tcl)

# Each broken input must stop the placement checks with the message that
# its file names on its "expect:" line.
PLACE_CASES := $(sort $(wildcard tests/cases/place_checks_*))

check-place-cases: $(PLACED_DEF)
	@mkdir -p $(FLOW_BUILD)/cases
	@for case in $(PLACE_CASES); do \
	    log=$(FLOW_BUILD)/cases/$$(basename $$case).log; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if HWS_ODB=$(FLOW_RESULTS)/3_place.odb HWS_CASE=$$case \
	        $(call LAYOUT_RUN,scripts/check_flow_case.tcl) > $$log 2>&1; then \
	        echo "FAIL  $$case passed the checks"; exit 1; \
	    elif grep -q "$$expect" $$log; then \
	        echo "PASS  $$case stopped with $$expect"; \
	    else \
	        echo "FAIL  $$case stopped without $$expect"; tail -5 $$log; exit 1; \
	    fi; \
	done
