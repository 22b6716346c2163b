# ----------------------------------------------------------------------
# feco.mk  Functional ECO on the hot-spot ECO's database
# ----------------------------------------------------------------------
# Included from the project Makefile after eco.mk. The frozen design's
# files stay as they are: the patches in eco/feco apply to a copy in
# build/feco/src, whose design description is build/feco/design.json.
# Each step reruns only when the content of its inputs changes.

FECO_BUILD   ?= build/feco
FECO_SRC     := $(FECO_BUILD)/src
FECO_STAMPS  := $(FECO_BUILD)/stamps
FECO_DESIGN  := $(FECO_BUILD)/design.json
FECO_PATCHES := $(sort $(wildcard eco/feco/*.patch))

# The frozen design's files that the copy starts from
FECO_BASE_FILES = design.json $(sort $(wildcard rtl/*.v rtl/sram_models/*.v tb/*.sv tb/*/*.sv tb/*/*.v \
                  model/*.sv constraints/*.sdc doc/*.rst))

# $(call feco_stamp,step,files,words)
feco_stamp = $(call stamp_in,$(FECO_STAMPS),$(1),$(2),$(3))

# The ECO's sign-off configuration, whose modes the layout stages time
FECO_SIGNOFF_CONFIG := signoff/jinju_hws_feco.toml

.PHONY: feco feco-src feco-synth feco-hold feco-stamps-force
feco-stamps-force:

# ======================================================================
# Patched copy
# ======================================================================
# The whole copy is rebuilt from the frozen files and the patches, which
# apply in name order and must apply without fuzz.
feco-src: $(FECO_DESIGN)

$(FECO_STAMPS)/src.sum: feco-stamps-force
	$(call feco_stamp,src,$(FECO_BASE_FILES) $(FECO_PATCHES) eco/feco_design.py)

$(FECO_DESIGN): $(FECO_STAMPS)/src.sum
	@rm -rf $(FECO_SRC) && mkdir -p $(FECO_SRC)
	@tar cf - $(FECO_BASE_FILES) | tar xf - -C $(FECO_SRC)
	@for patch in $(FECO_PATCHES); do \
	    patch -s -p1 -F0 --no-backup-if-mismatch -d $(FECO_SRC) < $$patch || { echo "FAIL $$patch"; exit 1; }; \
	done
	python3 eco/feco_design.py $(FECO_SRC)/design.json $(FECO_SRC) $@

# A file of the copy is there once the copy is written.
$(FECO_SRC)/%: $(FECO_DESIGN)
	@test -e $@

FECO_RTL_FILES = $(sort $(wildcard $(FECO_SRC)/rtl/*.v))

# ======================================================================
# Synthesis of the patched RTL
# ======================================================================
# The flow's own synthesis with the frozen design's settings, so that
# every register keeps its name and the unchanged logic comes out alike.
FECO_NETLIST := $(FECO_BUILD)/synth/jinju_hws.v

feco-synth: $(FECO_NETLIST)

$(FECO_STAMPS)/synth.sum: feco-stamps-force | $(FECO_DESIGN)
	$(call feco_stamp,synth,$(FECO_DESIGN) $(FECO_RTL_FILES) tools/synth.tcl $(FLOW_SDC_ALL))

$(FECO_NETLIST): $(FECO_STAMPS)/synth.sum
	@mkdir -p $(@D)
	$(call SYNTH_RUN,$(@D),$(FLOW_SDC),$(FECO_RTL_FILES)) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(@D)/synth.log || true

# ======================================================================
# Patch of the routed database
# ======================================================================
# The hot-spot ECO's database is the start. Its netlist and the two
# synthesized netlists give the patch: the changed registers' cones, the
# registers removed, added and renamed, and the clock gates' test enable.
# The patch stage applies it to the start, repairs the scan chains and
# lists every cell added and removed with its reason.
FECO_START_ODB     ?= $(ECO_ODB)
FECO_START_CHAINS  ?= $(FLOW_REPORTS)/scan_chains.txt
FECO_START_NETLIST := $(FECO_BUILD)/start.v
FECO_PATCH         := $(FECO_BUILD)/patch.txt
FECO_PATCH_ODB     := $(FECO_BUILD)/jinju_hws_patched.odb
FECO_PATCH_LIST    := $(FECO_BUILD)/patch_list.txt
FECO_PATCH_CELLS   := $(FECO_BUILD)/patch_cells.txt
FECO_PATCH_NETS    := $(FECO_BUILD)/patch_nets.txt
FECO_SCAN_CHAINS   := $(FECO_BUILD)/scan_chains.txt

FECO_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
FECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FECO_LEFS    := $(FECO_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(FECO_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(foreach m,$(HWS_MACROS),$(FECO_LEF_DIR)/$(m).lef)
FECO_LIBS    := $(foreach vt,LVT SLVT,$(FECO_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(FECO_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(FECO_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(FECO_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

.PHONY: feco-patch
feco-patch: $(FECO_PATCH_ODB)

$(FECO_STAMPS)/start.sum: feco-stamps-force | $(FECO_START_ODB)
	$(call feco_stamp,start,$(FECO_START_ODB) flow/write_netlist.tcl)

$(FECO_START_NETLIST): $(FECO_STAMPS)/start.sum
	@mkdir -p $(@D)
	HWS_ODB=$(FECO_START_ODB) HWS_VERILOG=$@ $(call LAYOUT_RUN,flow/write_netlist.tcl) \
	    > $(FECO_BUILD)/start_netlist.log 2>&1 || { tail -20 $(FECO_BUILD)/start_netlist.log; exit 1; }

$(FECO_STAMPS)/diff.sum: feco-stamps-force | $(FECO_START_NETLIST) $(FECO_NETLIST)
	$(call feco_stamp,diff,$(HWS_NETLIST) $(FECO_NETLIST) $(FECO_START_NETLIST) eco/feco_netlist_diff.py)

$(FECO_PATCH): $(FECO_STAMPS)/diff.sum
	python3 eco/feco_netlist_diff.py $(HWS_NETLIST) $(FECO_NETLIST) $(FECO_START_NETLIST) $(FECO_LEFS) \
	    --liberty $(FECO_LIBS) --patch $@.new --report $(FECO_BUILD)/diff_report.txt \
	    > $(FECO_BUILD)/diff.log 2>&1 || { tail -20 $(FECO_BUILD)/diff.log; exit 1; }
	@mv $@.new $@
	@tail -3 $(FECO_BUILD)/diff.log

$(FECO_STAMPS)/patch.sum: feco-stamps-force | $(FECO_PATCH)
	$(call feco_stamp,patch,$(FECO_START_ODB) $(FECO_START_CHAINS) $(FECO_PATCH) eco/feco_patch.tcl)

$(FECO_PATCH_ODB): $(FECO_STAMPS)/patch.sum
	@rm -f $@
	HWS_ODB=$(FECO_START_ODB) HWS_PATCH=$(FECO_PATCH) HWS_SCAN_CHAINS=$(FECO_START_CHAINS) \
	    HWS_FECO_ODB=$@ HWS_FECO_DEF=$(FECO_BUILD)/jinju_hws_patched.def HWS_FECO_CHAINS=$(FECO_SCAN_CHAINS) \
	    HWS_FECO_CELLS=$(FECO_PATCH_LIST) HWS_FECO_NETS=$(FECO_BUILD)/patch_net_list.txt \
	    $(call LAYOUT_RUN,eco/feco_patch.tcl) > $(FECO_BUILD)/patch.log 2>&1 \
	    || { tail -20 $(FECO_BUILD)/patch.log; rm -f $@; exit 1; }
	@grep "^feco: \(cells\|hold\|.*swept\|.*ICG\)" $(FECO_BUILD)/patch.log
	awk '$$1 == "added" {print $$2}' $(FECO_PATCH_LIST) > $(FECO_PATCH_CELLS)
	awk '$$1 != "removed" {print $$2}' $(FECO_BUILD)/patch_net_list.txt > $(FECO_PATCH_NETS)

$(FECO_PATCH_CELLS) $(FECO_PATCH_NETS) $(FECO_SCAN_CHAINS): $(FECO_PATCH_ODB)
	@test -f $@

# The frozen check's exceptions come from the patch list. make
# feco-except writes them into the committed file, and the ECO level's
# sign-off stops while the two differ.
FECO_EXCEPT := signoff/jinju_hws_feco_except.toml

.PHONY: feco-except feco-except-check
feco-except: $(FECO_PATCH_ODB)
	python3 eco/feco_except.py $(FECO_PATCH_LIST) $(FECO_EXCEPT)

feco-except-check: $(FECO_PATCH_ODB)
	@python3 eco/feco_except.py $(FECO_PATCH_LIST) $(FECO_BUILD)/except.toml
	@cmp -s $(FECO_BUILD)/except.toml $(FECO_EXCEPT) \
	    || { echo "FAIL feco_except  $(FECO_EXCEPT) differs from the patch list; run make feco-except"; exit 1; }

# ======================================================================
# Layout stages after the patch
# ======================================================================
include eco/feco_layout.mk

# ======================================================================
# Sign-off of the functional ECO
# ======================================================================
# A full run of the ECO's configuration with its figures recorded, then
# every own check on the ECO's results and the hot-spot check on its drop
# reports. The target fails if any part fails.
FECO_SIGNOFF_OUT    := $(SIGNOFF_OUT)/jinju_hws_feco
FECO_CHECKS_BUILD   := build/checks_feco

# The own checks' inputs at this level. Utilization is a figure of global
# placement, which the ECO does not redo, so it reads the start's.
FECO_CHECK_VARS = CHECKS_BUILD=$(FECO_CHECKS_BUILD) CHECK_TB=$(FECO_SRC)/tb \
                  SCAN_NETLIST=$(FECO_VERILOG) SCAN_CHAINS=$(FECO_SCAN_CHAINS) \
                  RESET_RTL_FILES="$(FECO_RTL_FILES)" RESET_NETLIST=$(FECO_NETLIST) \
                  SKEW_ODB=$(FECO_ODB) SKEW_SPEF=$(FECO_SPEF) \
                  DROP_ODB=$(FECO_ODB) DROP_IR_DIR=$(FECO_SIGNOFF_OUT)/ir \
                  SLVT_NETLIST=$(FECO_VERILOG) \
                  HOT_SPOT_ODB=$(FECO_ODB) HOT_SPOT_IR_DIR=$(FECO_SIGNOFF_OUT)/ir

.PHONY: signoff-feco feco-own-checks feco-ir-maps

signoff-feco: feco feco-except-check
	@status=0; \
	$(SIGNOFF) run $(FECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(FECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory feco-own-checks || status=1; \
	$(MAKE) --no-print-directory feco-ir-maps || status=1; \
	exit $$status

feco-own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS) own-scan-capture own-gate-test-enable check-hot-spots; do \
	    $(MAKE) --no-print-directory -s $$check $(FECO_CHECK_VARS) || failed=1; \
	done; \
	exit $$failed

# The release bars on the functional ECO, against the committed record of
# the three levels, and the hot-spot check on its drop reports
.PHONY: release
release: feco feco-except-check
	@status=0; \
	$(SIGNOFF) run $(FECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/release || status=1; \
	$(MAKE) --no-print-directory check-hot-spots HOT_SPOT_ODB=$(FECO_ODB) HOT_SPOT_IR_DIR=$(SIGNOFF_OUT)/release/ir \
	    CHECKS_BUILD=$(FECO_CHECKS_BUILD) || status=1; \
	exit $$status

feco-ir-maps:
	@for net in VDD VSS; do \
	    python3 scripts/ir_map.py $$net $(FECO_SIGNOFF_OUT)/ir/$$net.voltage.csv $(FECO_SIGNOFF_CONFIG) \
	        runs/jinju_hws_feco_ir_$$(echo $$net | tr A-Z a-z).png --run $(FECO_SIGNOFF_OUT) || exit 1; \
	done

# ======================================================================
# Continuous integration of the ECO level
# ======================================================================
# The patched copy's bench, design rules, coverage and mutants, and its
# constraints on the synthesized patched netlist, which CI does not lay
# out.
.PHONY: feco-bench feco-early

feco-bench: $(FECO_DESIGN)
	$(SIGNOFF) run $(FECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/feco_bench

feco-early: $(FECO_NETLIST) macro-power-libs
	$(SIGNOFF) run $(FECO_SIGNOFF_CONFIG) --early $(FECO_NETLIST) --out $(SIGNOFF_OUT)/feco_early
