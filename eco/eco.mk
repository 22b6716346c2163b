# ----------------------------------------------------------------------
# eco.mk  Hot-spot ECO on the frozen routed database
# ----------------------------------------------------------------------
# Included from the project Makefile after flow.mk. make eco starts from
# the flow's final database and the frozen design's drop reports, which
# a power and IR run of its sign-off configuration writes. Each step
# reruns only when the content of its inputs changes, as in flow/flow.mk.

ECO_BUILD     ?= build/eco
ECO_START_ODB ?= $(FLOW_RESULTS)/6_final.odb
ECO_START_SDC ?= $(FLOW_RESULTS)/6_final.sdc
FROZEN_IR_OUT := $(SIGNOFF_OUT)/frozen_ir
ECO_IR_DIR    ?= $(FROZEN_IR_OUT)/ir
ECO_WORK_HOME ?= $(FLOW_BUILD)
ECO_VARIANT   ?= eco

ECO_STAMPS    := $(ECO_BUILD)/stamps
ECO_HOT_SPOTS := $(ECO_BUILD)/hot_spots.txt
ECO_ODB       := $(ECO_BUILD)/jinju_hws_eco.odb
ECO_DEF       := $(ECO_BUILD)/jinju_hws_eco.def
ECO_GDS       := $(ECO_BUILD)/jinju_hws_eco.gds
ECO_PICTURE   := $(ECO_BUILD)/jinju_hws_eco.png
ECO_RESULTS    = $(ECO_WORK_HOME)/results/asap7/jinju_hws/$(ECO_VARIANT)

# The GDS merge of ORFS, on a variant of its own whose 6_1_fill.odb is
# the ECO database. The lock is the flow's when both share a folder.
ECO_ORFS = mkdir -p $(ECO_WORK_HOME) && flock $(ECO_WORK_HOME)/.orfs.lock \
           $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ECO_WORK_HOME)) \
           FLOW_VARIANT=$(ECO_VARIANT) \
           HWS_RTL_FILES="$(abspath $(HWS_RTL_FILES))" HWS_NETLIST=$(abspath $(HWS_NETLIST)) \
           DONT_USE_CELLS="$(FLOW_DONT_USE)" $(LAYOUT_ORFS_VARS)

# $(call eco_stamp,step,files,words)
eco_stamp = $(call stamp_in,$(ECO_STAMPS),$(1),$(2),$(3))

.PHONY: eco eco-stamps-force signoff-eco check-hot-spots check-hot-spots-case
eco-stamps-force:

eco: $(ECO_GDS) $(ECO_PICTURE)

# ======================================================================
# Drop reports of the frozen design
# ======================================================================
# The power virus's drop map of the final layout, from the power and IR
# checks of the frozen design's sign-off configuration alone. Anything
# but a passing run stops the ECO.
POWER_RUN_INPUTS = design.json signoff/jinju_hws_1ghz.limits.toml $(HWS_RTL_FILES) $(HWS_NETLIST) \
                   $(sort $(wildcard tb/*.sv model/*.sv rtl/sram_models/*.v)) $(FLOW_SDC_ALL) \
                   constraints/jinju_hws_func.sdc $(MACRO_POWER_LIBS)

# $(call power_run,config,out,log,variables)
define power_run
	@mkdir -p $(ECO_BUILD)
	$(SIGNOFF) run $(1) --only power,ir -j $(SIGNOFF_JOBS) $(4) --out $(2) > $(3) 2>&1 \
	    || { tail -20 $(3); exit 1; }
	@grep -E "^(PASS|FAIL|SIGNOFF)" $(3)
	@test -s $(2)/ir/VDD.voltage.csv && test -s $(2)/ir/VSS.voltage.csv
endef

$(ECO_STAMPS)/frozen_ir.sum: eco-stamps-force | $(FINAL_DEF) $(MACRO_POWER_LIBS)
	$(call eco_stamp,frozen_ir,$(FINAL_DEF) $(FINAL_GDS) $(SIGNOFF_CONFIG) $(POWER_RUN_INPUTS))

$(FROZEN_IR_OUT)/ir/VDD.voltage.csv: $(ECO_STAMPS)/frozen_ir.sum
	$(call power_run,$(SIGNOFF_CONFIG),$(FROZEN_IR_OUT),$(ECO_BUILD)/frozen_ir.log)

# ======================================================================
# Hot-spot list
# ======================================================================
# The script exits 1 when it lists hot spots, which is what the ECO
# starts from; only a report that it could not judge stops here.
$(ECO_STAMPS)/hot_spots.sum: eco-stamps-force | $(ECO_IR_DIR)/VDD.voltage.csv
	$(call eco_stamp,hot_spots,$(ECO_START_ODB) $(ECO_IR_DIR)/VDD.voltage.csv $(ECO_IR_DIR)/VSS.voltage.csv eco/hot_spots.tcl)

$(ECO_HOT_SPOTS): $(ECO_STAMPS)/hot_spots.sum
	@rm -f $@
	@HWS_ODB=$(ECO_START_ODB) HWS_IR_DIR=$(ECO_IR_DIR) HWS_HOT_SPOTS=$@.new \
	    $(call LAYOUT_RUN,eco/hot_spots.tcl) > $(ECO_BUILD)/hot_spots.log 2>&1; \
	status=$$?; \
	if [ $$status -gt 1 ] || [ ! -s $@.new ]; then \
	    tail -5 $(ECO_BUILD)/hot_spots.log; rm -f $@.new; exit 1; \
	fi
	@mv $@.new $@
	@grep -E "^(hot|PASS|FAIL) " $(ECO_BUILD)/hot_spots.log

# ======================================================================
# ECO database and DEF
# ======================================================================
$(ECO_STAMPS)/eco.sum: eco-stamps-force | $(ECO_HOT_SPOTS)
	$(call eco_stamp,eco,$(ECO_START_ODB) $(ECO_HOT_SPOTS) eco/eco.tcl flow/bump_sources.tcl)

$(ECO_ODB): $(ECO_STAMPS)/eco.sum
	@rm -f $@ $(ECO_DEF)
	HWS_ODB=$(ECO_START_ODB) HWS_HOT_SPOTS=$(ECO_HOT_SPOTS) HWS_ECO_ODB=$@ HWS_ECO_DEF=$(ECO_DEF) \
	    $(call LAYOUT_RUN,eco/eco.tcl) > $(ECO_BUILD)/eco.log 2>&1 || { tail -20 $(ECO_BUILD)/eco.log; exit 1; }
	@grep "^eco: " $(ECO_BUILD)/eco.log

$(ECO_DEF): $(ECO_ODB)
	@test -s $@

# ======================================================================
# GDS
# ======================================================================
$(ECO_STAMPS)/gds.sum: eco-stamps-force | $(ECO_ODB)
	$(call eco_stamp,gds,$(ECO_ODB) $(ECO_START_SDC) flow/config.mk,$(ECO_VARIANT) $(LAYOUT_ORFS_VARS))

$(ECO_GDS): $(ECO_STAMPS)/gds.sum
	@mkdir -p $(ECO_RESULTS)
	cp $(ECO_ODB) $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_START_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.gds $@

# ======================================================================
# Picture
# ======================================================================
$(ECO_PICTURE): $(ECO_DEF) eco/picture.tcl
	HWS_DEF=$(ECO_DEF) HWS_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -threads $(TOOL_THREADS) -gui eco/picture.tcl \
	    > $(ECO_BUILD)/picture.log 2>&1 || { tail -20 $(ECO_BUILD)/picture.log; exit 1; }

# ======================================================================
# Sign-off of the ECO
# ======================================================================
# A full run of the ECO's configuration with its figures recorded, then
# the hot-spot check on its drop reports. The target fails if either
# fails. The release run takes none of the record's figures as new: it
# compares them, so it is a target of its own.
ECO_SIGNOFF_CONFIG := signoff/jinju_hws_1ghz_eco.toml
ECO_SIGNOFF_OUT    := $(SIGNOFF_OUT)/jinju_hws_1ghz_eco

signoff-eco: eco
	@status=0; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -D eco_dir=$(ECO_BUILD) -j $(SIGNOFF_JOBS) --record \
	    --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory check-hot-spots HOT_SPOT_IR_DIR=$(ECO_SIGNOFF_OUT)/ir || status=1; \
	exit $$status

# The release bars on the ECO, against the committed record of both
# levels, and the hot-spot check on its drop reports
.PHONY: release
release: eco
	@status=0; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -D eco_dir=$(ECO_BUILD) -j $(SIGNOFF_JOBS) --release \
	    --out $(SIGNOFF_OUT)/release || status=1; \
	$(MAKE) --no-print-directory check-hot-spots HOT_SPOT_IR_DIR=$(SIGNOFF_OUT)/release/ir || status=1; \
	exit $$status

# ======================================================================
# Hot-spot check
# ======================================================================
# Sign-off has no figure for the hot-spot bar of the specification, so
# this check stands in: it fails while any tile of the drop report is a
# hot spot. The case runs it on the frozen design's own report, which
# must fail with a list of hot tiles.
HOT_SPOT_ODB    ?= $(ECO_ODB)
HOT_SPOT_IR_DIR ?= $(SIGNOFF_OUT)/jinju_hws_1ghz_eco/ir

check-hot-spots:
	$(call require,hot_spots,$(HOT_SPOT_ODB))
	@HWS_ODB=$(HOT_SPOT_ODB) HWS_IR_DIR=$(HOT_SPOT_IR_DIR) \
	    $(RUN_CHECK) hot_spots $(CHECKS_BUILD)/hot_spots.log 300 -- \
	    $(call LAYOUT_RUN,eco/hot_spots.tcl)

check-hot-spots-case:
	$(call require,hot_spots_case,$(ECO_START_ODB))
	@mkdir -p $(CHECKS_BUILD)
	@log=$(CHECKS_BUILD)/hot_spots_case.log; \
	if HWS_ODB=$(ECO_START_ODB) HWS_IR_DIR=$(ECO_IR_DIR) $(call LAYOUT_RUN,eco/hot_spots.tcl) > $$log 2>&1; then \
	    echo "FAIL hot_spots_case  the frozen drop report $(ECO_IR_DIR) passed"; exit 1; \
	elif grep -qE "^FAIL hot_spots  [0-9]+ hot-spot tiles" $$log; then \
	    echo "PASS hot_spots_case  $$(grep '^FAIL hot_spots' $$log | sed 's/^FAIL hot_spots  //')"; \
	else \
	    echo "FAIL hot_spots_case  stopped without a list of hot tiles"; tail -5 $$log; exit 1; \
	fi

# ======================================================================
# Timing before and after the ECO
# ======================================================================
# The view's timing reports on the frozen and the ECO database, each
# with its own extraction, and a table of the two. Sign-off judges the
# timing; the table only sets the two side by side.
ECO_TIMING := $(ECO_BUILD)/timing
ECO_TIMING_SPEF_frozen := $(ECO_TIMING)/frozen.spef
ECO_TIMING_SPEF_eco    := $(ECO_TIMING)/eco.spef
ECO_TIMING_ODB_frozen  := $(ECO_START_ODB)
ECO_TIMING_ODB_eco     := $(ECO_ODB)

.PHONY: eco-timing
eco-timing: $(foreach db,frozen eco,$(foreach mode,func shift bist capture,$(foreach corner,ss tt ff, \
                $(ECO_TIMING)/$(db)_$(mode)_$(corner).rpt)))
	@python3 scripts/eco_timing_table.py $(ECO_TIMING) > $(ECO_TIMING)/table.txt
	@cat $(ECO_TIMING)/table.txt

$(ECO_TIMING)/%.spef: flow/views_spef.tcl
	@mkdir -p $(@D)
	HWS_ODB=$(ECO_TIMING_ODB_$*) HWS_RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules HWS_RC_MODEL=0 \
	    HWS_SPEF=$@ $(call LAYOUT_RUN,flow/views_spef.tcl) > $(ECO_TIMING)/$*_spef.log 2>&1 \
	    || { tail -20 $(ECO_TIMING)/$*_spef.log; exit 1; }
$(ECO_TIMING_SPEF_frozen): $(ECO_TIMING_ODB_frozen)
$(ECO_TIMING_SPEF_eco): $(ECO_TIMING_ODB_eco)

define eco_timing_rule
$(ECO_TIMING)/$(1)_$(2)_$(3).rpt: $(ECO_TIMING_SPEF_$(1)) flow/views_timing.tcl flow/liberty.tcl $(call mode_files,$(ECO_SIGNOFF_CONFIG),$(2))
	HWS_ODB=$(ECO_TIMING_ODB_$(1)) HWS_SPEF=$(ECO_TIMING_SPEF_$(1)) HWS_CORNER=$(3) \
	    HWS_MODE_SDC="$(call mode_files,$(ECO_SIGNOFF_CONFIG),$(2))" HWS_REPORT=$$@ \
	    $(call LAYOUT_RUN,flow/views_timing.tcl) > $(ECO_TIMING)/$(1)_$(2)_$(3).log 2>&1 \
	    || { tail -20 $(ECO_TIMING)/$(1)_$(2)_$(3).log; rm -f $$@; exit 1; }
endef
$(foreach db,frozen eco,$(foreach mode,func shift bist capture,$(foreach corner,ss tt ff, \
    $(eval $(call eco_timing_rule,$(db),$(mode),$(corner))))))
