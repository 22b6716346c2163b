# ----------------------------------------------------------------------
# views.mk  Hand-off views of the routed block
# ----------------------------------------------------------------------
# Included from the project Makefile after flow.mk. The views are built
# from the final database as it stands and never start a flow stage.

ifndef FLOW_RESULTS
$(error flow/views.mk needs the variables of flow/flow.mk)
endif

VIEWS_BUILD    := build/views
VIEWS_LOGS     := $(VIEWS_BUILD)/logs
VIEWS_ODB      := $(FLOW_RESULTS)/6_final.odb
VIEWS_CONFIG   := signoff/jinju_hws.toml
VIEWS_RC_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_CORNERS  := ss tt ff
VIEWS_MODES    := func shift bist

VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/jinju_hws_$(corner).lib)
VIEWS_SPEF := $(VIEWS_BUILD)/jinju_hws.spef
VIEWS_SDC  := $(foreach mode,$(VIEWS_MODES),$(VIEWS_BUILD)/jinju_hws_$(mode).sdc)

.PHONY: views
views: $(VIEWS_BUILD)/jinju_hws.gds $(VIEWS_BUILD)/jinju_hws.lef $(VIEWS_LIBS) $(VIEWS_SPEF) \
       $(VIEWS_BUILD)/jinju_hws.v $(VIEWS_SDC)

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
$(VIEWS_BUILD)/jinju_hws.gds: $(FINAL_GDS)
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
views_mode_files = $(shell python3 -c 'import sys, tomllib; \
    modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
    print(*next(mode["sdc"] for mode in modes if mode["name"] == sys.argv[2]))' $(VIEWS_CONFIG) $(1))

VIEWS_SDC_INPUTS := $(VIEWS_ODB) $(VIEWS_SPEF) flow/views_sdc.tcl flow/liberty.tcl \
                    $(VIEWS_CONFIG) constraints/jinju_hws_drivers.sdc constraints/jinju_hws_common.sdc \
                    constraints/jinju_hws_crossing.sdc \
                    /opt/signoff/sdc.tcl

$(foreach mode,$(VIEWS_MODES),$(eval $(VIEWS_BUILD)/jinju_hws_$(mode).sdc: $(call views_mode_files,$(mode))))

$(VIEWS_SDC): $(VIEWS_BUILD)/jinju_hws_%.sdc: $(VIEWS_SDC_INPUTS)
	$(call views_run,flow/views_sdc.tcl,sdc_$*, \
	    HWS_ODB=$(VIEWS_ODB) HWS_SPEF=$(VIEWS_SPEF) \
	    HWS_MODE_SDC="$(call views_mode_files,$*)" HWS_SDC=$@)
