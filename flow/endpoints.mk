# ----------------------------------------------------------------------
# endpoints.mk  Endpoint timing of a routed or stage database
# ----------------------------------------------------------------------
# Included from the project Makefile after flow.mk. ENDPOINTS_RELEASE is
# the root of the release's checkout, with its build folder linked in.
# Each run times the release's database with the sign-off parasitics,
# either with this tree's constraints or, for the runs named *_release,
# with the release's own. The layout tool reads the database; OpenROAD
# reads its DEF, as sign-off does. Two sessions of two threads can run
# side by side (make -j 2).

ENDPOINTS_BUILD   := build/endpoints
ENDPOINTS_RELEASE ?=
ENDPOINTS_ODB     ?= $(ENDPOINTS_RELEASE)/build/feco/jinju_hws_feco.odb
ENDPOINTS_DEF     ?= $(ENDPOINTS_RELEASE)/build/feco/jinju_hws_feco.def
ENDPOINTS_RC      ?= $(ENDPOINTS_RELEASE)/build/signoff/release/parasitics
ENDPOINTS_THREADS := 2

ifneq ($(filter endpoint-%,$(MAKECMDGOALS)),)
ifeq ($(ENDPOINTS_RELEASE),)
$(error flow/endpoints.mk: set ENDPOINTS_RELEASE to the root of the release's checkout)
endif
endif

ENDPOINTS_RUNS := layout_func_ss_release openroad_func_ss_release layout_func_ff_release \
                  layout_func_ss layout_bist_ss openroad_func_ss openroad_bist_ss \
                  layout_func_ff openroad_func_ff
ENDPOINTS_SUMMARIES := $(foreach run,$(ENDPOINTS_RUNS),$(ENDPOINTS_BUILD)/$(run)/summary.txt)
ENDPOINTS_TABLES    := $(ENDPOINTS_BUILD)/tables.rst

.PHONY: endpoint-timing endpoint-tables
endpoint-timing: $(ENDPOINTS_SUMMARIES)
endpoint-tables: $(ENDPOINTS_TABLES)

$(ENDPOINTS_SUMMARIES): TOOL_THREADS = $(ENDPOINTS_THREADS)

# ======================================================================
# Timing runs
# ======================================================================
endpoints_reader_layout   = HWS_ODB=$(ENDPOINTS_ODB) $(call LAYOUT_RUN,scripts/endpoint_timing.tcl)
endpoints_reader_openroad = HWS_DEF=$(ENDPOINTS_DEF) \
                            openroad -no_init -threads $(TOOL_THREADS) -exit scripts/endpoint_timing.tcl

# $(call endpoints_rule,reader,mode,corner,suffix,constraint root)
define endpoints_rule
$(ENDPOINTS_BUILD)/$(1)_$(2)_$(3)$(4)/summary.txt: scripts/endpoint_timing.tcl flow/liberty.tcl \
        $(addprefix $(5),$(call mode_files,$(SIGNOFF_CONFIG),$(2)))
	@mkdir -p $$(@D)
	@rm -f $$@
	HWS_CORNER=$(3) HWS_SPEF=$(ENDPOINTS_RC)/$(shell echo $(3) | tr a-z A-Z).spef \
	    HWS_MODE_SDC="$(call mode_files,$(SIGNOFF_CONFIG),$(2))" HWS_SDC_ROOT=$(5) HWS_OUT=$$(@D) \
	    $$(endpoints_reader_$(1)) > $$(@D)/timing.log 2>&1 || { tail -20 $$(@D)/timing.log; exit 1; }
	@test -s $$@
endef

$(foreach reader,layout openroad,$(foreach mode,func bist,$(foreach corner,ss ff, \
    $(eval $(call endpoints_rule,$(reader),$(mode),$(corner),,$(CURDIR)/)) \
    $(eval $(call endpoints_rule,$(reader),$(mode),$(corner),_release,$(abspath $(ENDPOINTS_RELEASE))/)))))

# ======================================================================
# Tables
# ======================================================================
$(ENDPOINTS_TABLES): $(ENDPOINTS_SUMMARIES) scripts/endpoint_tables.py
	python3 scripts/endpoint_tables.py $(ENDPOINTS_BUILD) > $@.new
	mv $@.new $@

# ======================================================================
# Stage database by path group
# ======================================================================
# Any stage database of this flow, timed at SS with its own SDC, the
# parasitics estimated from placement and the clocks ideal before the
# tree. Nothing is built: a missing database fails the target.
PLACED_ENDPOINTS_ODB ?= $(FLOW_RESULTS)/3_place.odb
PLACED_ENDPOINTS_SDC ?= $(basename $(PLACED_ENDPOINTS_ODB)).sdc
PLACED_ENDPOINTS_OUT ?= $(ENDPOINTS_BUILD)/placed

.PHONY: placed-endpoints placed-endpoints-cases
placed-endpoints:
	@test -r $(PLACED_ENDPOINTS_ODB) || { echo "FAIL placed_endpoints  no $(PLACED_ENDPOINTS_ODB)"; exit 1; }
	@test -r $(PLACED_ENDPOINTS_SDC) || { echo "FAIL placed_endpoints  no $(PLACED_ENDPOINTS_SDC)"; exit 1; }
	@mkdir -p $(PLACED_ENDPOINTS_OUT)
	@rm -f $(PLACED_ENDPOINTS_OUT)/summary.txt $(PLACED_ENDPOINTS_OUT)/table.rst
	HWS_CORNER=ss HWS_ODB=$(PLACED_ENDPOINTS_ODB) HWS_SDC=$(PLACED_ENDPOINTS_SDC) HWS_OUT=$(PLACED_ENDPOINTS_OUT) \
	    $(call LAYOUT_RUN,scripts/endpoint_timing.tcl) > $(PLACED_ENDPOINTS_OUT)/timing.log 2>&1 \
	    || { tail -20 $(PLACED_ENDPOINTS_OUT)/timing.log; exit 1; }
	python3 scripts/placed_table.py $(PLACED_ENDPOINTS_OUT) > $(PLACED_ENDPOINTS_OUT)/table.rst.new
	@mv $(PLACED_ENDPOINTS_OUT)/table.rst.new $(PLACED_ENDPOINTS_OUT)/table.rst
	@cat $(PLACED_ENDPOINTS_OUT)/table.rst

# The table must refuse a run folder without its summary and one with a
# line that does not parse.
placed-endpoints-cases:
	python3 tests/cases/placed_table_broken_report.py $(PLACED_ENDPOINTS_OUT)
