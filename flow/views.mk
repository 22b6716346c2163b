# ----------------------------------------------------------------------
# views.mk  Hand-off views of the routed block
# ----------------------------------------------------------------------
# Included from the project Makefile after flow.mk and eco/eco.mk. The
# views are built from the hot-spot ECO's database.

ifndef ECO_ODB
$(error flow/views.mk needs the variables of flow/flow.mk and eco/eco.mk)
endif

VIEWS_BUILD    := build/views
VIEWS_LOGS     := $(VIEWS_BUILD)/logs
VIEWS_ODB      := $(ECO_ODB)
VIEWS_CONFIG   := $(ECO_SIGNOFF_CONFIG)
VIEWS_RC_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_CORNERS  := ss tt ff
VIEWS_MODES    := func shift bist capture

VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/jinju_hws_$(corner).lib)
VIEWS_SPEF := $(VIEWS_BUILD)/jinju_hws.spef
VIEWS_SDC  := $(foreach mode,$(VIEWS_MODES),$(VIEWS_BUILD)/jinju_hws_$(mode).sdc)
VIEWS_RPT  := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
                  $(VIEWS_BUILD)/timing/jinju_hws_$(mode)_$(corner).rpt))
VIEWS_IR   := $(foreach net,vdd vss,$(VIEWS_BUILD)/jinju_hws_ir_$(net).png $(VIEWS_BUILD)/jinju_hws_ir_$(net).csv)
VIEWS_SCAN := $(VIEWS_BUILD)/jinju_hws_scan_chains.txt

.PHONY: views
views: $(VIEWS_BUILD)/jinju_hws.gds $(VIEWS_BUILD)/jinju_hws.lef $(VIEWS_LIBS) $(VIEWS_SPEF) \
       $(VIEWS_BUILD)/jinju_hws.v $(VIEWS_SDC) $(VIEWS_RPT) $(VIEWS_SCAN) $(VIEWS_IR)

# $(call views_run,script,log,variables): one layout session at a time.
# The old output goes first, so that a session which writes nothing
# fails instead of leaving a stale view behind.
define views_run
	@mkdir -p $(VIEWS_LOGS)
	@rm -f $@
	$(3) flock $(VIEWS_BUILD)/.views.lock $(call LAYOUT_RUN,$(1)) > $(VIEWS_LOGS)/$(2).log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/$(2).log; rm -f $@; exit 1; }
	@test -s $@ || { echo "views: $(2) wrote no $@"; exit 1; }
endef

# ======================================================================
# Layout: GDS and abstract
# ======================================================================
$(VIEWS_BUILD)/jinju_hws.gds: $(ECO_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_BUILD)/jinju_hws.lef: $(VIEWS_ODB) flow/views_lef.tcl
	$(call views_run,flow/views_lef.tcl,lef,HWS_ODB=$(VIEWS_ODB) HWS_LEF=$@)

# ======================================================================
# Parasitics
# ======================================================================
# ASAP7's extraction rules hold a single model, so one file serves the
# setup and the hold corner alike.
$(VIEWS_SPEF): $(VIEWS_ODB) $(VIEWS_RC_RULES) flow/views_spef.tcl
	$(call views_run,flow/views_spef.tcl,spef, \
	    HWS_ODB=$(VIEWS_ODB) HWS_RC_RULES=$(VIEWS_RC_RULES) HWS_RC_MODEL=0 HWS_SPEF=$@)

# ======================================================================
# Timing models per corner
# ======================================================================
# One session a corner, each with only that corner's Liberty loaded.
VIEWS_MODEL_INPUTS := $(VIEWS_ODB) flow/views_model.tcl flow/liberty.tcl constraints/jinju_hws_views.sdc \
                      constraints/jinju_hws_common.sdc \
                      constraints/jinju_hws_scan.sdc constraints/jinju_hws_crossing.sdc /opt/signoff/sdc.tcl

$(VIEWS_LIBS): $(VIEWS_BUILD)/jinju_hws_%.lib: $(VIEWS_MODEL_INPUTS) $(VIEWS_SPEF)
	$(call views_run,flow/views_model.tcl,model_$*, \
	    HWS_ODB=$(VIEWS_ODB) HWS_CORNER=$* HWS_SPEF=$(VIEWS_SPEF) HWS_LIB=$@)

# ======================================================================
# Netlist
# ======================================================================
$(VIEWS_BUILD)/jinju_hws.v: $(VIEWS_ODB) flow/views_netlist.tcl
	$(call views_run,flow/views_netlist.tcl,netlist,HWS_ODB=$(VIEWS_ODB) HWS_VERILOG=$@)

# ======================================================================
# Constraints per mode
# ======================================================================
# Each mode's files, as the sign-off configuration lists them, are read
# on the final layout and written out as one flat file. The mode files
# source other files by their path from the project root and pick the
# budgets' reference register as they are read, so a copy would not
# stand on its own at the top.
views_mode_files = $(call mode_files,$(VIEWS_CONFIG),$(1))

VIEWS_SDC_INPUTS := $(VIEWS_ODB) $(VIEWS_SPEF) flow/views_sdc.tcl flow/liberty.tcl \
                    $(VIEWS_CONFIG) constraints/jinju_hws_drivers.sdc constraints/jinju_hws_common.sdc \
                    constraints/jinju_hws_crossing.sdc \
                    /opt/signoff/sdc.tcl

$(foreach mode,$(VIEWS_MODES),$(eval $(VIEWS_BUILD)/jinju_hws_$(mode).sdc: $(call views_mode_files,$(mode))))

$(VIEWS_SDC): $(VIEWS_BUILD)/jinju_hws_%.sdc: $(VIEWS_SDC_INPUTS)
	$(call views_run,flow/views_sdc.tcl,sdc_$*, \
	    HWS_ODB=$(VIEWS_ODB) HWS_SPEF=$(VIEWS_SPEF) \
	    HWS_MODE_SDC="$(call views_mode_files,$*)" HWS_SDC=$@)

# ======================================================================
# Timing reports per mode and corner
# ======================================================================
# Setup and hold of the register paths, the port paths against their
# budgets and the clock skew, one session a mode and corner.
VIEWS_RPT_INPUTS := $(VIEWS_ODB) $(VIEWS_SPEF) flow/views_timing.tcl flow/liberty.tcl $(VIEWS_CONFIG) \
                    $(FLOW_SDC_ALL) /opt/signoff/sdc.tcl

define views_report_rule
$(VIEWS_BUILD)/timing/jinju_hws_$(1)_$(2).rpt: $(VIEWS_RPT_INPUTS) $(call views_mode_files,$(1))
	@mkdir -p $$(@D)
	$$(call views_run,flow/views_timing.tcl,timing_$(1)_$(2), \
	    HWS_ODB=$(VIEWS_ODB) HWS_SPEF=$(VIEWS_SPEF) HWS_CORNER=$(2) \
	    HWS_MODE_SDC="$(call views_mode_files,$(1))" HWS_REPORT=$$@)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_report_rule,$(mode),$(corner)))))

# ======================================================================
# Scan chains
# ======================================================================
# Each chain as the database holds it, walked from its scan input through
# the buffers that repair put on its links, and compared with the flow's
# chain report, which the scan shift check reads. The view fails on any
# difference. The report is written with the clock tree.
VIEWS_SCAN_REPORT ?= $(FLOW_REPORTS)/scan_chains.txt

$(FLOW_REPORTS)/scan_chains.txt: $(CTS_ODB)
	@test -s $@

$(VIEWS_SCAN): $(VIEWS_ODB) $(VIEWS_SCAN_REPORT) flow/views_scan.tcl
	$(call views_run,flow/views_scan.tcl,scan, \
	    HWS_ODB=$(VIEWS_ODB) HWS_SCAN_REPORT=$(VIEWS_SCAN_REPORT) HWS_SCAN_VIEW=$@)
	@grep -E "^views_scan: (every|[0-9]+ members)" $(VIEWS_LOGS)/scan.log

# A copy of the report with the first two flops of chain 0 swapped must
# fail the comparison on their order.
.PHONY: check-scan-view-case
check-scan-view-case:
	$(call require,scan_view_case,$(VIEWS_ODB))
	$(call require,scan_view_case,$(VIEWS_SCAN_REPORT))
	@mkdir -p $(CHECKS_BUILD)/scan_view_case
	@awk 'NR == 2 {held = $$0; next} {print} NR == 3 {print held}' $(VIEWS_SCAN_REPORT) \
	    > $(CHECKS_BUILD)/scan_view_case/scan_chains_swapped.txt
	@log=$(CHECKS_BUILD)/scan_view_case/scan.log; \
	if HWS_ODB=$(VIEWS_ODB) HWS_SCAN_REPORT=$(CHECKS_BUILD)/scan_view_case/scan_chains_swapped.txt \
	    HWS_SCAN_VIEW=$(CHECKS_BUILD)/scan_view_case/jinju_hws_scan_chains.txt \
	    $(call LAYOUT_RUN,flow/views_scan.tcl) > $$log 2>&1; then \
	    echo "FAIL scan_view_case  the swapped report passed"; exit 1; \
	elif grep -q "^views_scan: chain 0: position 1 holds" $$log; then \
	    echo "PASS scan_view_case  $$(grep '^views_scan: chain 0: position 1' $$log | sed 's/^views_scan: //')"; \
	else \
	    echo "FAIL scan_view_case  stopped without the order fault"; tail -5 $$log; exit 1; \
	fi

# ======================================================================
# Drop maps of the power virus
# ======================================================================
# The power and IR checks of the ECO's sign-off configuration on the
# ECO's layout, drawn and copied per rail.
ECO_IR_OUT := $(SIGNOFF_OUT)/eco_ir

$(ECO_STAMPS)/eco_ir.sum: eco-stamps-force | $(ECO_GDS) $(MACRO_POWER_LIBS)
	$(call eco_stamp,eco_ir,$(ECO_DEF) $(ECO_GDS) $(ECO_SIGNOFF_CONFIG) $(POWER_RUN_INPUTS))

$(ECO_IR_OUT)/ir/VDD.voltage.csv: $(ECO_STAMPS)/eco_ir.sum
	$(call power_run,$(ECO_SIGNOFF_CONFIG),$(ECO_IR_OUT),$(ECO_BUILD)/eco_ir.log,-D eco_dir=$(ECO_BUILD))

$(VIEWS_BUILD)/jinju_hws_ir_%.csv: $(ECO_IR_OUT)/ir/VDD.voltage.csv
	@mkdir -p $(@D)
	cp $(ECO_IR_OUT)/ir/$(shell echo $* | tr a-z A-Z).voltage.csv $@

# The map takes the supply and the power from the same run's solver log
# and report, which stay in its sign-off folder.
$(VIEWS_BUILD)/jinju_hws_ir_%.png: $(VIEWS_BUILD)/jinju_hws_ir_%.csv scripts/ir_map.py $(VIEWS_CONFIG)
	python3 scripts/ir_map.py $(shell echo $* | tr a-z A-Z) $< $(VIEWS_CONFIG) $@ --run $(ECO_IR_OUT)
