# ----------------------------------------------------------------------
# feco_layout.mk  Layout stages of the functional ECO
# ----------------------------------------------------------------------
# Included from eco/feco.mk. The patch stage leaves FECO_PATCH_ODB with its
# new cells in FECO_PATCH_CELLS and the nets whose pins changed in
# FECO_PATCH_NETS, one name a line. Each stage below reads the database of
# the one before, keeps its own in build/feco, and reruns only when the
# content of its inputs changes, as in flow/flow.mk.

FECO_START_SDC    ?= $(ECO_START_SDC)
FECO_VARIANT      ?= feco
FECO_RC_RULES      = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Threads of each run, the same every time: the router's own, and the
# rest
FECO_ROUTE_THREADS = 6
FECO_THREADS       = 4

FECO_ODB       := $(FECO_BUILD)/jinju_hws_feco.odb
FECO_DEF       := $(FECO_BUILD)/jinju_hws_feco.def
FECO_VERILOG   := $(FECO_BUILD)/jinju_hws_feco.v
FECO_SPEF      := $(FECO_BUILD)/jinju_hws_feco.spef
FECO_GDS       := $(FECO_BUILD)/jinju_hws_feco.gds
FECO_PICTURE   := $(FECO_BUILD)/jinju_hws_feco.png
FECO_RESULTS    = $(ECO_WORK_HOME)/results/asap7/jinju_hws/$(FECO_VARIANT)

# Hold is timed in every mode of the ECO's sign-off configuration.
FECO_MODES   := func shift bist capture
FECO_CORNERS := ff ss
feco_mode_sdc = $(call mode_files,$(FECO_SIGNOFF_CONFIG),$(1))

feco: $(FECO_GDS) $(FECO_PICTURE) $(FECO_SPEF)

# ======================================================================
# Placement and routing
# ======================================================================
# One round for the patch and one for the hold cells. $(1) names the
# round, $(2) is its database, $(3) its new cells and $(4) its changed
# nets. Routing runs in a scratch session from the placed DEF, and its
# wiring of the changed nets is spliced into the placed database.
define feco_round
$(FECO_STAMPS)/$(1)_place.sum: feco-stamps-force | $(2) $(3) $(4)
	$$(call feco_stamp,$(1)_place,$(2) $(3) $(4) eco/feco_place.tcl,$(FECO_THREADS))

$(FECO_BUILD)/$(1)_placed.odb: $(FECO_STAMPS)/$(1)_place.sum
	@rm -f $$@ $(FECO_BUILD)/$(1)_placed.def
	HWS_ODB=$(2) HWS_NEW_CELLS=$(3) HWS_CHANGED_NETS=$(4) HWS_PLACED_ODB=$$@ \
	    HWS_PLACED_DEF=$(FECO_BUILD)/$(1)_placed.def HWS_PLACE_REPORT=$(FECO_BUILD)/$(1)_place.rpt \
	    HWS_ROUTE_NETS=$(FECO_BUILD)/$(1)_route_nets.txt \
	    $$(call LAYOUT_RUN,eco/feco_place.tcl) > $(FECO_BUILD)/$(1)_place.log 2>&1 \
	    || { tail -20 $(FECO_BUILD)/$(1)_place.log; exit 1; }
	@grep "^feco_place: .* placed" $(FECO_BUILD)/$(1)_place.log

$(FECO_BUILD)/$(1)_placed.def $(FECO_BUILD)/$(1)_route_nets.txt: $(FECO_BUILD)/$(1)_placed.odb
	@test -s $$@

$(FECO_STAMPS)/$(1)_scratch.sum: feco-stamps-force | $(FECO_BUILD)/$(1)_placed.def
	$$(call feco_stamp,$(1)_scratch,$(FECO_BUILD)/$(1)_placed.def $(FECO_BUILD)/$(1)_route_nets.txt eco/feco_route_scratch.tcl eco/feco_wires.tcl,$(FECO_ROUTE_THREADS))

$(FECO_BUILD)/$(1)_wires.txt: $(FECO_STAMPS)/$(1)_scratch.sum
	@rm -f $$@
	HWS_DEF=$(FECO_BUILD)/$(1)_placed.def HWS_CHANGED_NETS=$(FECO_BUILD)/$(1)_route_nets.txt HWS_WIRES=$$@.new \
	    HWS_DRC=$(FECO_BUILD)/$(1)_route_drc.rpt \
	    $$(call LAYOUT_RUN,eco/feco_route_scratch.tcl) > $(FECO_BUILD)/$(1)_route_scratch.log 2>&1 \
	    || { grep -E "^feco_route|DRT-1231|Violations left" $(FECO_BUILD)/$(1)_route_scratch.log; \
	         tail -5 $(FECO_BUILD)/$(1)_route_scratch.log; exit 1; }
	@mv $$@.new $$@
	@grep "^feco_route_scratch: " $(FECO_BUILD)/$(1)_route_scratch.log

$(FECO_STAMPS)/$(1)_route.sum: feco-stamps-force | $(FECO_BUILD)/$(1)_wires.txt
	$$(call feco_stamp,$(1)_route,$(FECO_BUILD)/$(1)_placed.odb $(FECO_BUILD)/$(1)_placed.def \
	    $(FECO_BUILD)/$(1)_wires.txt $(FECO_BUILD)/$(1)_route_nets.txt eco/feco_route.tcl eco/feco_wires.tcl,$(FECO_THREADS))

$(FECO_BUILD)/$(1)_routed.odb: $(FECO_STAMPS)/$(1)_route.sum
	@rm -f $$@ $(FECO_BUILD)/$(1)_routed.def
	HWS_ODB=$(FECO_BUILD)/$(1)_placed.odb HWS_DEF=$(FECO_BUILD)/$(1)_placed.def HWS_CHANGED_NETS=$(FECO_BUILD)/$(1)_route_nets.txt \
	    HWS_WIRES=$(FECO_BUILD)/$(1)_wires.txt HWS_ROUTED_ODB=$$@ HWS_ROUTED_DEF=$(FECO_BUILD)/$(1)_routed.def \
	    HWS_HELD_REPORT=$(FECO_BUILD)/$(1)_held_nets.rpt \
	    $$(call LAYOUT_RUN,eco/feco_route.tcl) > $(FECO_BUILD)/$(1)_route.log 2>&1 \
	    || { tail -20 $(FECO_BUILD)/$(1)_route.log; rm -f $$@; exit 1; }
	@grep "^feco_route: " $(FECO_BUILD)/$(1)_route.log

$(FECO_BUILD)/$(1)_routed.def: $(FECO_BUILD)/$(1)_routed.odb
	@test -s $$@

$(FECO_BUILD)/$(1)_placed.odb $(FECO_BUILD)/$(1)_routed.odb: private TOOL_THREADS = $(FECO_THREADS)
$(FECO_BUILD)/$(1)_wires.txt: private TOOL_THREADS = $(FECO_ROUTE_THREADS)
endef

# ======================================================================
# Repair of the new nets
# ======================================================================
# Design and setup repair at the slow corner on the new cones alone,
# before they are placed. The buffers it adds join the patch's new cells.
FECO_REPAIRED_ODB   := $(FECO_BUILD)/jinju_hws_repaired.odb
FECO_REPAIRED_CELLS := $(FECO_BUILD)/repaired_cells.txt
FECO_REPAIRED_NETS  := $(FECO_BUILD)/repaired_nets.txt
FECO_REPAIR_LIST    := $(FECO_BUILD)/repair_list.txt

$(FECO_STAMPS)/repair.sum: feco-stamps-force | $(FECO_PATCH_ODB)
	$(call feco_stamp,repair,$(FECO_PATCH_ODB) $(FECO_PATCH_CELLS) $(FECO_PATCH_NETS) eco/feco_repair.tcl \
	    flow/liberty.tcl $(call feco_mode_sdc,func),$(FECO_THREADS))

$(FECO_REPAIRED_ODB): $(FECO_STAMPS)/repair.sum
	@rm -f $@
	HWS_ODB=$(FECO_PATCH_ODB) HWS_NEW_CELLS=$(FECO_PATCH_CELLS) HWS_CHANGED_NETS=$(FECO_PATCH_NETS) \
	    HWS_MODE_SDC="$(call feco_mode_sdc,func)" HWS_REPAIRED_ODB=$@ HWS_REPAIRED_CELLS=$(FECO_REPAIRED_CELLS) \
	    HWS_REPAIRED_NETS=$(FECO_REPAIRED_NETS) HWS_REPAIR_LIST=$(FECO_REPAIR_LIST) \
	    $(call LAYOUT_RUN,eco/feco_repair.tcl) > $(FECO_BUILD)/repair.log 2>&1 \
	    || { tail -20 $(FECO_BUILD)/repair.log; rm -f $@; exit 1; }
	@grep "^feco_repair: " $(FECO_BUILD)/repair.log
$(FECO_REPAIRED_ODB): private TOOL_THREADS = $(FECO_THREADS)

$(FECO_REPAIRED_CELLS) $(FECO_REPAIRED_NETS) $(FECO_REPAIR_LIST): $(FECO_REPAIRED_ODB)
	@test -f $@

$(eval $(call feco_round,patch,$(FECO_REPAIRED_ODB),$(FECO_REPAIRED_CELLS),$(FECO_REPAIRED_NETS)))
$(eval $(call feco_round,hold,$(FECO_BUILD)/hold_repaired.odb,$(FECO_BUILD)/hold_cells.txt,$(FECO_BUILD)/hold_nets.txt))

# ======================================================================
# Extraction and hold check
# ======================================================================
# $(1) round, $(2) mode, $(3) corner
$(FECO_BUILD)/%_routed.spef: $(FECO_BUILD)/%_routed.odb flow/views_spef.tcl
	HWS_ODB=$< HWS_RC_RULES=$(FECO_RC_RULES) HWS_RC_MODEL=0 HWS_SPEF=$@ \
	    $(call LAYOUT_RUN,flow/views_spef.tcl) > $(FECO_BUILD)/$*_spef.log 2>&1 \
	    || { tail -20 $(FECO_BUILD)/$*_spef.log; rm -f $@; exit 1; }
$(FECO_BUILD)/%_routed.spef: private TOOL_THREADS = $(FECO_THREADS)

define feco_check
$(FECO_BUILD)/hold/$(1)_$(2)_$(3).txt: $(FECO_BUILD)/$(1)_routed.spef eco/feco_hold.tcl flow/liberty.tcl \
                                      $(call feco_mode_sdc,$(2))
	@mkdir -p $$(@D)
	@HWS_ODB=$(FECO_BUILD)/$(1)_routed.odb HWS_SPEF=$(FECO_BUILD)/$(1)_routed.spef HWS_CORNER=$(3) \
	    HWS_MODE_SDC="$(call feco_mode_sdc,$(2))" HWS_MODE=$(2) HWS_HOLD_STEP=check HWS_ENDPOINTS=$$@.new \
	    $$(call LAYOUT_RUN,eco/feco_hold.tcl) > $(FECO_BUILD)/hold/$(1)_$(2)_$(3).log 2>&1 \
	    || { tail -20 $(FECO_BUILD)/hold/$(1)_$(2)_$(3).log; exit 1; }
	@mv $$@.new $$@
	@grep "^feco_hold: " $(FECO_BUILD)/hold/$(1)_$(2)_$(3).log
$(FECO_BUILD)/hold/$(1)_$(2)_$(3).txt: private TOOL_THREADS = $(FECO_THREADS)
endef
$(foreach round,patch hold,$(foreach mode,$(FECO_MODES),$(foreach corner,$(FECO_CORNERS), \
    $(eval $(call feco_check,$(round),$(mode),$(corner))))))

feco_checks = $(foreach mode,$(FECO_MODES),$(foreach corner,$(FECO_CORNERS),$(FECO_BUILD)/hold/$(1)_$(mode)_$(corner).txt))

# ======================================================================
# Hold repair
# ======================================================================
# One session for each mode and corner with failing endpoints, each on
# the database of the one before. Only the listed endpoints are mended.
# The parasitics are those of the routed patch, so a later session sees
# an earlier one's buffers without wires; the check after routing
# judges them all.
right_paren    := )
feco_sdc_cases  = $(foreach mode,$(FECO_MODES),$(mode)$(right_paren) sdc="$(call feco_mode_sdc,$(mode))";;)

$(FECO_BUILD)/hold_repaired.odb: $(call feco_checks,patch) eco/feco_hold.tcl eco/feco_repair.tcl
	@rm -f $@ $(FECO_BUILD)/hold_cells.txt $(FECO_BUILD)/hold_nets.txt
	@cat $(call feco_checks,patch) > $(FECO_BUILD)/hold/patch_failing.txt
	HWS_ODB=$(FECO_BUILD)/patch_routed.odb HWS_SPEF=$(FECO_BUILD)/patch_routed.spef HWS_NEW_CELLS=$(FECO_REPAIRED_CELLS) \
	    HWS_CHANGED_NETS=$(FECO_BUILD)/patch_route_nets.txt HWS_MODE_SDC="$(call feco_mode_sdc,func)" \
	    HWS_TOUCHED_ONLY=1 HWS_REPAIRED_ODB=$@.work HWS_REPAIRED_CELLS=$(FECO_BUILD)/hold_cells.txt \
	    HWS_REPAIRED_NETS=$(FECO_BUILD)/hold_nets.txt HWS_REPAIR_LIST=$(FECO_BUILD)/setup_repair_list.txt \
	    $(call LAYOUT_RUN,eco/feco_repair.tcl) > $(FECO_BUILD)/hold/setup_repair.log 2>&1 \
	    || { tail -20 $(FECO_BUILD)/hold/setup_repair.log; exit 1; }
	@grep "^feco_repair: " $(FECO_BUILD)/hold/setup_repair.log
	@for list in $(call feco_checks,patch); do \
	    [ -s $$list ] || continue; \
	    mode=$$(awk 'NR == 1 {print $$1}' $$list); corner=$$(awk 'NR == 1 {print $$2}' $$list); \
	    case $$mode in $(feco_sdc_cases) esac; \
	    HWS_ODB=$@.work HWS_SPEF=$(FECO_BUILD)/patch_routed.spef HWS_CORNER=$$corner HWS_MODE_SDC="$$sdc" \
	        HWS_MODE=$$mode HWS_HOLD_STEP=repair HWS_ENDPOINTS=$$list HWS_REPAIRED_ODB=$@.next \
	        HWS_NEW_CELLS=$@.cells HWS_CHANGED_NETS=$@.nets \
	        $(call LAYOUT_RUN,eco/feco_hold.tcl) > $(FECO_BUILD)/hold/repair_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(FECO_BUILD)/hold/repair_$${mode}_$$corner.log; exit 1; }; \
	    grep "^feco_hold: " $(FECO_BUILD)/hold/repair_$${mode}_$$corner.log; \
	    mv $@.next $@.work; \
	    cat $@.cells >> $(FECO_BUILD)/hold_cells.txt; \
	    sort -u $@.nets $(FECO_BUILD)/hold_nets.txt -o $(FECO_BUILD)/hold_nets.txt; \
	done
	@rm -f $@.cells $@.nets
	@mv $@.work $@
	@echo "feco: $$(wc -l < $(FECO_BUILD)/hold/patch_failing.txt) hold endpoints failed, $$(wc -l < $(FECO_BUILD)/hold_cells.txt) cells added"
$(FECO_BUILD)/hold_repaired.odb: private TOOL_THREADS = $(FECO_THREADS)

$(FECO_BUILD)/hold_cells.txt $(FECO_BUILD)/hold_nets.txt: $(FECO_BUILD)/hold_repaired.odb
	@test -f $@

# Every mode and corner again on the routed repair. The summary lists
# what still fails, and the target fails with it.
FECO_HOLD_SUMMARY := $(FECO_BUILD)/hold_summary.txt

feco-hold: $(FECO_HOLD_SUMMARY)

$(FECO_HOLD_SUMMARY): $(call feco_checks,hold)
	@cat $^ > $@.new
	@if [ -s $@.new ]; then \
	    echo "feco: $$(wc -l < $@.new) hold endpoints still fail after repair"; head -20 $@.new; exit 1; \
	fi
	@mv $@.new $@
	@echo "feco: no hold endpoint fails in $(FECO_MODES) at $(FECO_CORNERS)"

# ======================================================================
# Fill, supply pins and hand-off files
# ======================================================================
$(FECO_STAMPS)/final.sum: feco-stamps-force | $(FECO_BUILD)/hold_routed.odb $(FECO_HOLD_SUMMARY)
	$(call feco_stamp,final,$(FECO_BUILD)/hold_routed.odb $(FECO_BUILD)/patch_placed.def $(FECO_BUILD)/patch_route_nets.txt \
	    $(FECO_BUILD)/hold_route_nets.txt $(FECO_HOLD_SUMMARY) eco/feco_final.tcl eco/feco_wires.tcl,$(FECO_THREADS))

$(FECO_ODB): $(FECO_STAMPS)/final.sum
	@rm -f $@ $(FECO_DEF) $(FECO_VERILOG)
	HWS_ODB=$(FECO_BUILD)/hold_routed.odb HWS_FINAL_ODB=$@ HWS_FINAL_DEF=$(FECO_DEF) HWS_FINAL_VERILOG=$(FECO_VERILOG) \
	    HWS_START_DEF=$(FECO_BUILD)/patch_placed.def \
	    HWS_CHANGED_NETS="$(FECO_BUILD)/patch_route_nets.txt $(FECO_BUILD)/hold_route_nets.txt" \
	    HWS_HELD_REPORT=$(FECO_BUILD)/final_held_nets.rpt \
	    $(call LAYOUT_RUN,eco/feco_final.tcl) > $(FECO_BUILD)/final.log 2>&1 \
	    || { tail -20 $(FECO_BUILD)/final.log; rm -f $@; exit 1; }
	@grep "^feco_final: " $(FECO_BUILD)/final.log
$(FECO_ODB): private TOOL_THREADS = $(FECO_THREADS)

$(FECO_DEF) $(FECO_VERILOG): $(FECO_ODB)
	@test -s $@

# Parasitics of the final database, for the own skew check
$(FECO_SPEF): $(FECO_ODB) flow/views_spef.tcl
	HWS_ODB=$(FECO_ODB) HWS_RC_RULES=$(FECO_RC_RULES) HWS_RC_MODEL=0 HWS_SPEF=$@ \
	    $(call LAYOUT_RUN,flow/views_spef.tcl) > $(FECO_BUILD)/final_spef.log 2>&1 \
	    || { tail -20 $(FECO_BUILD)/final_spef.log; rm -f $@; exit 1; }
$(FECO_SPEF): private TOOL_THREADS = $(FECO_THREADS)

# ======================================================================
# GDS
# ======================================================================
# The GDS merge of ORFS, as for the hot-spot ECO, on a variant of its own
$(FECO_STAMPS)/gds.sum: feco-stamps-force | $(FECO_ODB)
	$(call feco_stamp,gds,$(FECO_ODB) $(FECO_START_SDC) flow/config.mk,$(FECO_VARIANT) $(LAYOUT_ORFS_VARS))

$(FECO_GDS): $(FECO_STAMPS)/gds.sum
	@mkdir -p $(FECO_RESULTS)
	cp $(FECO_ODB) $(FECO_RESULTS)/6_1_fill.odb
	cp $(FECO_START_SDC) $(FECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) do-6_report do-gds
	cp $(FECO_RESULTS)/6_final.gds $@
$(FECO_GDS): private ECO_VARIANT = $(FECO_VARIANT)
$(FECO_GDS): private TOOL_THREADS = $(FECO_THREADS)

# ======================================================================
# Picture
# ======================================================================
$(FECO_PICTURE): $(FECO_DEF) eco/feco_picture.tcl $(FECO_REPAIRED_CELLS) $(FECO_BUILD)/hold_cells.txt
	HWS_DEF=$(FECO_DEF) HWS_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    HWS_NEW_CELLS="$(FECO_REPAIRED_CELLS) $(FECO_BUILD)/hold_cells.txt" \
	    HWS_CHANGED_NETS="$(FECO_BUILD)/patch_route_nets.txt $(FECO_BUILD)/hold_route_nets.txt" \
	    openroad -no_init -threads $(FECO_THREADS) -gui eco/feco_picture.tcl \
	    > $(FECO_BUILD)/picture.log 2>&1 || { tail -20 $(FECO_BUILD)/picture.log; exit 1; }
	@grep "^feco_picture: " $(FECO_BUILD)/picture.log
