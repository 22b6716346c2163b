# ----------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of Jinju-HWS
# ----------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/jinju_hws_1ghz.toml
SIGNOFF_OUT    := build/signoff
SIGNOFF_JOBS   ?= 4

include flow/flow.mk
include eco/eco.mk
include flow/views.mk
include flow/endpoints.mk

.PHONY: all ci bench units early signoff clean

# The final layout, the hot-spot ECO on it and the hand-off views
all: final eco views

# The final database is written by the final stage's rule.
$(FLOW_RESULTS)/6_final.odb $(FINAL_GDS): $(FINAL_DEF)
	@test -s $@

# ======================================================================
# Continuous integration
# ======================================================================
ci: bench units place place-slack placed-table check-place-cases equivalence early early-eco check-floorplan

# Placed endpoints by path group, and the table's refusal of a broken
# report, once placement is done
.PHONY: placed-table
placed-table: $(PLACED_DEF)
	@$(MAKE) --no-print-directory placed-endpoints
	@$(MAKE) --no-print-directory placed-endpoints-cases

# Testbench, design rules, coverage (from the RTL freeze on) and mutants
# on the RTL
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/bench

# The bench's runs in the four-state simulator on the RTL, one log each.
# A run passes only with exit 0, a BENCH PASS line and no BENCH FAIL.
BENCH_RUNS      = $(shell python3 -c 'import json; print(*(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_X_BUILD  := build/bench_x
BENCH_X_FILES   = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])') \
                  tb/cells/ICGx1_ASAP7_75t_L.v $(sort $(wildcard rtl/sram_models/*.v)) model/hws_model.sv tb/jinju_hws_tb.sv

.PHONY: bench-four-state
bench-four-state:
	@mkdir -p $(BENCH_X_BUILD); failed=0; \
	for run in $(BENCH_RUNS); do \
	    args="$${run//,/ }"; log=$(BENCH_X_BUILD)/$$(echo $$args | tr -d '+' | tr -c 'a-z0-9=\n' _).log; \
	    if $(call SIM_RTL,jinju_hws_tb,--timescale 1ns/1ps -I tb $(BENCH_X_FILES),$$args) > $$log 2>&1 \
	       && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	        echo "PASS four-state $$args"; \
	    else \
	        echo "FAIL four-state $$args  ($$log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# Cells of one unit synthesized alone at the flow's settings, by what
# they implement
UNIT_CELLS_BUILD := build/unit_cells
UNIT_CELLS_UNITS ?= hws_qsched hws_retire

.PHONY: unit-cells
unit-cells:
	@for unit in $(UNIT_CELLS_UNITS); do \
	    mkdir -p $(UNIT_CELLS_BUILD)/$$unit; \
	    $(call SYNTH_UNIT_RUN,$$unit,$(UNIT_CELLS_BUILD)/$$unit,constraints/jinju_hws_unit.sdc,$(HWS_RTL_FILES)) \
	        > $(UNIT_CELLS_BUILD)/$$unit/synth.log 2>&1 || { tail -5 $(UNIT_CELLS_BUILD)/$$unit/synth.log; exit 1; }; \
	    echo "== $$unit"; \
	    python3 scripts/cell_breakdown.py $(UNIT_CELLS_BUILD)/$$unit/$$unit.v --groups 12 \
	        | tee $(UNIT_CELLS_BUILD)/$$unit/breakdown.txt || exit 1; \
	done

# Unit benches of single units
UNIT_BENCHES := $(sort $(wildcard tb/unit/*_tb.sv))

units:
	@for bench in $(UNIT_BENCHES); do \
	    HWS_SIM="$(SIM_UNIT)" scripts/run_unit.sh $$bench || exit 1; \
	done
	@HWS_SIM="$(SIM_UNIT)" scripts/run_unit.sh tb/unit/hws_mbist_tb.sv +sram_fault=u_event_odd

# Constraints and taps on the placed layout; the SRAM views of the
# sign-off configuration come from make macro-power-libs
early: $(PLACED_DEF) macro-power-libs
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# The hot-spot ECO adds only supply metal, so its level is held to its
# constraints on the same placed layout.
.PHONY: early-eco
early-eco: $(PLACED_DEF) macro-power-libs
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early_eco

# ======================================================================
# Sign-off
# ======================================================================
# The whole flow to GDS, the hot-spot ECO and the views, then both
# levels: the routed block's full run with the own checks and drop maps,
# followed by the hot-spot ECO's run with the hot-spot check. Each run
# records its figures in runs/signoff.csv, its own level's rows. Every
# part runs, and the target fails if any of them failed. make release
# follows once the record is committed.
signoff: all
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory own-checks DROP_IR_DIR=$(SIGNOFF_OUT)/full/ir || status=1; \
	$(MAKE) --no-print-directory ir-maps || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

# Drop maps of both rails from the full run's static IR analysis
IR_MAP_DIR ?= $(SIGNOFF_OUT)/full/ir

.PHONY: ir-maps
ir-maps:
	@for net in VDD VSS; do \
	    python3 scripts/ir_map.py $$net $(IR_MAP_DIR)/$$net.voltage.csv $(SIGNOFF_CONFIG) \
	        runs/jinju_hws_ir_$$(echo $$net | tr A-Z a-z).png || exit 1; \
	done

clean:
	rm -rf build/flow build/signoff build/views

# ======================================================================
# Own checks
# ======================================================================
# Targets of the specification that sign-off does not measure, on the
# flow's present results. None of them starts a flow stage, and a missing
# input fails the check. Each prints one PASS or FAIL line.
include tools/checks.mk

CHECKS_BUILD ?= build/checks
RUN_CHECK    := python3 scripts/run_check.py

# Inputs, each of which can be given on the command line
SCAN_NETLIST    ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS     ?= $(FLOW_REPORTS)/scan_chains.txt
RESET_RTL_FILES ?= $(HWS_RTL_FILES)
RESET_NETLIST   ?= $(HWS_NETLIST)
SKEW_ODB        ?= $(FLOW_RESULTS)/6_final.odb
SKEW_SPEF       ?= $(FLOW_RESULTS)/6_final.spef
DROP_ODB        ?= $(FLOW_RESULTS)/6_final.odb
DROP_IR_DIR     ?=
SLVT_NETLIST    ?= $(FLOW_RESULTS)/6_final.v
PLACED_GP_ODB   ?= $(FLOW_RESULTS)/3_3_place_gp.odb
CHECK_CASE      ?=
CHECK_TB        ?= tb

SIM_CELLS      := $(CHECKS_BUILD)/cells/asap7_cells.v
SIM_CELL_FILES  = $(SIM_CELLS) tb/cells/ICGx1_ASAP7_75t_L.v $(sort $(wildcard rtl/sram_models/*.v))
SIM_RTL_FILES   = $(RESET_RTL_FILES) tb/cells/ICGx1_ASAP7_75t_L.v $(sort $(wildcard rtl/sram_models/*.v))

# $(call require,check,file)
require = @test -r $(2) || { echo "FAIL $(1)  no $(2)"; exit 1; }

OWN_CHECKS := own-scan-shift own-scan-capture own-gate-test-enable own-reset-x own-reset-x-netlist \
              own-clock-skew own-clock-drop own-slvt-share own-utilization

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs, and the target fails if any of them failed.
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -s $$check || failed=1; \
	done; \
	exit $$failed

# The kit's cell models under the netlist's LVT and SLVT names. The clock
# gate comes from tb/cells instead.
$(SIM_CELLS): scripts/netlist_cells.py
	@mkdir -p $(@D)
	@python3 scripts/netlist_cells.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@ \
	    --skip ICGx1_ASAP7_75t_L > $(@D)/netlist_cells.log 2>&1 \
	    || { echo "FAIL netlist_cells  $$(tail -1 $(@D)/netlist_cells.log)"; rm -f $@; exit 1; }

# Scan shift through every chain of the final netlist
own-scan-shift: $(SIM_CELLS)
	$(call require,scan_shift,$(SCAN_NETLIST))
	$(call require,scan_shift,$(SCAN_CHAINS))
	@mkdir -p $(CHECKS_BUILD)/scan
	@python3 scripts/scan_chain_params.py $(SCAN_CHAINS) $(CHECKS_BUILD)/scan/scan_chains.svh \
	    > $(CHECKS_BUILD)/scan/chains.log 2>&1 \
	    || { echo "FAIL scan_shift  $$(tail -1 $(CHECKS_BUILD)/scan/chains.log)"; exit 1; }
	@$(RUN_CHECK) scan_shift $(CHECKS_BUILD)/scan/sim.log 900 -- \
	    $(call SIM_NETLIST,jinju_hws_scan_tb,$(SIM_CELL_FILES) $(SCAN_NETLIST) $(CHECK_TB)/scan/jinju_hws_scan_tb.sv,$(CHECKS_BUILD)/scan)

# One capture edge between two shifts: a flop whose clock gate has ENA at
# 0 for the capture edge keeps the bit shifted in
.PHONY: own-scan-capture own-gate-test-enable

own-scan-capture: $(SIM_CELLS)
	$(call require,scan_capture,$(SCAN_NETLIST))
	$(call require,scan_capture,$(SCAN_CHAINS))
	$(call require,scan_capture,$(CHECK_TB)/scan/jinju_hws_scan_capture_tb.sv)
	@mkdir -p $(CHECKS_BUILD)/scan_capture
	@python3 scripts/scan_capture_params.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_BUILD)/scan_capture/scan_gates.svh \
	    > $(CHECKS_BUILD)/scan_capture/gates.log 2>&1 \
	    || { echo "FAIL scan_capture  $$(tail -1 $(CHECKS_BUILD)/scan_capture/gates.log)"; exit 1; }
	@$(RUN_CHECK) scan_capture $(CHECKS_BUILD)/scan_capture/sim.log 900 -- \
	    $(call SIM_NETLIST,jinju_hws_scan_capture_tb,$(SIM_CELL_FILES) $(SCAN_NETLIST) $(CHECK_TB)/scan/jinju_hws_scan_capture_tb.sv,$(CHECKS_BUILD)/scan_capture)

# Every clock gate of the RTL passes the clock in shift and follows its
# enable in capture
own-gate-test-enable:
	$(call require,gate_test_enable,$(CHECK_TB)/scan/jinju_hws_gate_tb.sv)
	@$(RUN_CHECK) gate_test_enable $(CHECKS_BUILD)/gates/rtl.log 300 -- \
	    $(call SIM_RTL,jinju_hws_gate_tb,$(SIM_RTL_FILES) $(CHECK_TB)/scan/jinju_hws_gate_tb.sv,)

# No control output unknown after reset, from X: RTL and synthesized netlist
own-reset-x:
	@$(RUN_CHECK) reset_x_rtl $(CHECKS_BUILD)/reset/rtl.log 300 -- \
	    $(call SIM_RTL,jinju_hws_reset_tb,$(SIM_RTL_FILES) $(CHECK_TB)/reset/jinju_hws_reset_tb.sv,+check=reset_x_rtl)

own-reset-x-netlist: $(SIM_CELLS)
	$(call require,reset_x_netlist,$(RESET_NETLIST))
	@$(RUN_CHECK) reset_x_netlist $(CHECKS_BUILD)/reset/netlist.log 900 -- \
	    $(call SIM_NETLIST,jinju_hws_reset_tb,$(SIM_CELL_FILES) $(RESET_NETLIST) $(CHECK_TB)/reset/jinju_hws_reset_tb.sv,,+check=reset_x_netlist)

# Skew at the registers and port registers against the mean, SS and FF
own-clock-skew:
	$(call require,clock_skew,$(SKEW_ODB))
	$(call require,clock_skew,$(SKEW_SPEF))
	@HWS_ODB=$(SKEW_ODB) HWS_SPEF=$(SKEW_SPEF) $(if $(CHECK_CASE),HWS_CASE=$(CHECK_CASE)) \
	    $(RUN_CHECK) clock_skew $(CHECKS_BUILD)/clock_skew.log 900 -- \
	    $(call LAYOUT_RUN,scripts/check_clock_skew.tcl)

# Drop at clock buffers and clock gates
own-clock-drop:
	$(call require,clock_drop,$(DROP_ODB))
	@HWS_ODB=$(DROP_ODB) $(if $(DROP_IR_DIR),HWS_IR_DIR=$(DROP_IR_DIR)) \
	    $(RUN_CHECK) clock_drop $(CHECKS_BUILD)/clock_drop.log 600 -- \
	    $(call LAYOUT_RUN,scripts/check_clock_drop.tcl)

# SLVT share of the final netlist
own-slvt-share:
	@$(RUN_CHECK) slvt_share $(CHECKS_BUILD)/slvt_share.log 120 -- \
	    tclsh scripts/check_slvt_share.tcl $(SLVT_NETLIST)

# Utilization after scan insertion and global placement
own-utilization:
	$(call require,utilization,$(PLACED_GP_ODB))
	@HWS_ODB=$(PLACED_GP_ODB) $(if $(CHECK_CASE),HWS_CASE=$(CHECK_CASE)) \
	    $(RUN_CHECK) utilization $(CHECKS_BUILD)/utilization.log 300 -- \
	    $(call LAYOUT_RUN,scripts/check_utilization.tcl)
