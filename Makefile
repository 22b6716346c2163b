# ----------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of Jinju-HWS
# ----------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/flow.mk

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/jinju_hws.toml
SIGNOFF_OUT    := build/signoff

.PHONY: all ci bench units early signoff clean

all: place

# ======================================================================
# Continuous integration
# ======================================================================
ci: bench units place equivalence early check-floorplan

# Testbench, design rules and mutants on the RTL
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 6 --out $(SIGNOFF_OUT)/bench

# Unit benches of single units
UNIT_BENCHES := $(sort $(wildcard tb/unit/*_tb.sv))

units:
	@for bench in $(UNIT_BENCHES); do \
	    scripts/run_unit.sh $$bench || exit 1; \
	done
	@scripts/run_unit.sh tb/unit/hws_mbist_tb.sv +sram_fault=u_event_odd

# Constraints and taps on the placed layout
early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# ======================================================================
# Sign-off
# ======================================================================
signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full

clean:
	rm -rf build/flow build/signoff
