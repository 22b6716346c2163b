# ----------------------------------------------------------------------
# equivalence.mk  eqcheck of the placed netlist against the RTL
# ----------------------------------------------------------------------
# Included at the end of tools.mk, which flow.mk includes before it sets
# its own paths, so the flow's files are named here in full.

.PHONY: placed-netlist equivalence equivalence-mutant

HWS_RTL_FILES ?= $(sort $(wildcard rtl/*.v))

EQUIV_PLACED_DEF     := build/flow/jinju_hws_placed.def
EQUIV_PLACED_ODB     := build/flow/results/asap7/jinju_hws/base/3_place.odb
EQUIV_PLACED_NETLIST := build/flow/jinju_hws_placed.v
EQUIV_SYNTH_NETLIST  := build/flow/synth/jinju_hws.v
EQUIV_SYNTH_STAGES   := build/flow/synth/stages

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder. build/ is a link, so each run goes to the real folder of
# EQUIV_DIR, and its inputs lie in in/ below it.
EQUIV_DIR    := build/equivalence/placed
EQUIV_IN     := $(EQUIV_DIR)/in
EQUIV_BUDGET := 900

# ======================================================================
# Libraries and macros
# ======================================================================
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_MACROS  = fakeregfile_64x64 fakeram7_64x256 fakeram_256x64 fakeregfile_128x64
EQUIV_LIBS    = $(foreach vt,LVT SLVT, \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                $(foreach m,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(m).lib)

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
EQUIV_LIB_LIST = $(subst '$(equiv_space)','$(equiv_comma)$(equiv_space)',$(strip $(patsubst %,'%',$(EQUIV_LIBS))))

# ======================================================================
# Placed netlist
# ======================================================================
placed-netlist: $(EQUIV_PLACED_NETLIST)

$(EQUIV_PLACED_NETLIST): $(EQUIV_PLACED_DEF) flow/write_netlist.tcl
	HWS_ODB=$(EQUIV_PLACED_ODB) HWS_VERILOG=$@ $(call LAYOUT_RUN,flow/write_netlist.tcl) \
	    > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }

# ======================================================================
# Inputs of the check
# ======================================================================
# Reference: the RTL flat in word-level cells, macros boxed. The RTL ties
# scan_out low, and the layout drives it from the chains, so the port is
# left out of both sides.
$(EQUIV_IN)/ref.v: $(HWS_RTL_FILES) tools/equivalence.mk
	@mkdir -p $(@D)
	$(GATESYN) ref --top jinju_hws --threads $(TOOL_THREADS) \
	    $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_MACROS)) \
	    --remove-port scan_out --findings $(@D)/ref_findings.txt \
	    -o $@ $(HWS_RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

$(EQUIV_IN)/jinju_hws_placed.v: $(EQUIV_PLACED_NETLIST) scripts/drop_output_port.awk
	@mkdir -p $(@D)
	awk -v port=scan_out -f scripts/drop_output_port.awk $< > $@.tmp
	mv $@.tmp $@

# Hints: the inner stages of the synthesis run that made the netlist.
$(EQUIV_IN)/stages/hints.lec: $(EQUIV_SYNTH_NETLIST)
	@mkdir -p $(EQUIV_IN)
	rm -rf $(@D)
	cp -r $(EQUIV_SYNTH_STAGES) $(@D)

# $(call EQUIV_JOB,netlist,name): job file on stdout
EQUIV_JOB = sed -e "s|@NETLIST@|$(1)|" -e "s|@NAME@|$(2)|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
                -e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@LIBERTY_FILES@|$(EQUIV_LIB_LIST)|" \
                tools/equivalence_job.yaml

$(EQUIV_IN)/job.yaml: tools/equivalence_job.yaml tools/equivalence.mk
	@mkdir -p $(@D)
	$(call EQUIV_JOB,jinju_hws_placed.v,eqcheck) > $@

EQUIV_INPUTS := $(EQUIV_IN)/ref.v $(EQUIV_IN)/jinju_hws_placed.v $(EQUIV_IN)/stages/hints.lec \
                $(EQUIV_IN)/job.yaml

# ======================================================================
# Check
# ======================================================================
# $(call EQUIV_RUN_IN,folder,job,name,exit code that passes)
define EQUIV_RUN_IN
	@run_dir="$$(cd $(1) && pwd -P)" && cd "$$run_dir" || exit 1; \
	rm -f $(3).json $(3).log; status=0; \
	$(EQCHECK) --config in/$(2) > $(3).out 2>&1 || status=$$?; \
	grep -h "Verdict:" $(3).out || tail -20 $(3).out; \
	echo "$(3): exit $$status, $(4) passes"; \
	[ $$status -eq $(4) ]
endef

# $(call EQUIV_RUN,job,name,exit code that passes)
EQUIV_RUN = $(call EQUIV_RUN_IN,$(EQUIV_DIR),$(1),$(2),$(3))

# Only exit 0 passes. Exit 2 (no answer) can hide a real fault.
equivalence: $(EQUIV_INPUTS)
	$(call EQUIV_RUN,job.yaml,eqcheck,0)

# ======================================================================
# Bad input
# ======================================================================
# The placed netlist with the gate behind the db_ready buffer swapped for
# its dual has to end in exit 1.
$(EQUIV_IN)/jinju_hws_mutant.v: $(EQUIV_IN)/jinju_hws_placed.v tests/cases/equivalence_port_gate_swapped.py
	python3 tests/cases/equivalence_port_gate_swapped.py $< $@.tmp db_ready
	mv $@.tmp $@

$(EQUIV_IN)/job_mutant.yaml: tools/equivalence_job.yaml tools/equivalence.mk
	@mkdir -p $(@D)
	$(call EQUIV_JOB,jinju_hws_mutant.v,eqcheck_mutant) > $@

equivalence-mutant: $(EQUIV_IN)/ref.v $(EQUIV_IN)/jinju_hws_mutant.v $(EQUIV_IN)/stages/hints.lec \
                    $(EQUIV_IN)/job_mutant.yaml
	$(call EQUIV_RUN,job_mutant.yaml,eqcheck_mutant,1)

# ======================================================================
# Synthesized netlist against the RTL of the freeze
# ======================================================================
# The retire unit's response-ring store was rewritten after the RTL freeze
# (a masked shift in place of an indexed part-select). The netlist that
# synthesis makes of the present RTL is proved equal to the RTL of the
# freeze commit, register by register; with `equivalence`, which proves
# the placed netlist equal to the present RTL, the two RTL versions are
# equal. A copy of the netlist with one gate swapped must fail.
RTL_FREEZE_COMMIT := a898d0b
RTL_EQUIV_DIR     := build/equivalence/rtl_freeze
RTL_EQUIV_IN      := $(RTL_EQUIV_DIR)/in

.PHONY: equivalence-rtl-freeze equivalence-rtl-freeze-mutant

$(RTL_EQUIV_IN)/freeze/.done: tools/equivalence.mk
	rm -rf $(@D) && mkdir -p $(@D)
	for f in $$(git ls-tree --name-only $(RTL_FREEZE_COMMIT) rtl/ | grep '\.v$$'); do \
	    git show $(RTL_FREEZE_COMMIT):$$f > $(@D)/$$(basename $$f) || exit 1; \
	done
	touch $@

$(RTL_EQUIV_IN)/freeze.v: $(RTL_EQUIV_IN)/freeze/.done
	$(GATESYN) ref --top jinju_hws --threads $(TOOL_THREADS) \
	    $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_MACROS)) \
	    --findings $@.findings -o $@ $(sort $(wildcard $(RTL_EQUIV_IN)/freeze/*.v)) \
	    > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(RTL_EQUIV_IN)/synth.v: $(EQUIV_SYNTH_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(RTL_EQUIV_IN)/synth_mutant.v: $(RTL_EQUIV_IN)/synth.v tests/cases/equivalence_port_gate_swapped.py
	python3 tests/cases/equivalence_port_gate_swapped.py $< $@.tmp db_ready
	mv $@.tmp $@

$(RTL_EQUIV_IN)/stages/hints.lec: $(EQUIV_SYNTH_NETLIST)
	@mkdir -p $(RTL_EQUIV_IN)
	rm -rf $(@D)
	cp -r $(EQUIV_SYNTH_STAGES) $(@D)

# $(call RTL_EQUIV_JOB,netlist,name): job file on stdout
RTL_EQUIV_JOB = sed -e "s|in/ref.v', 'in/ref.v.boxes'|in/freeze.v', 'in/freeze.v.boxes'|" \
                    -e "s|in/@NETLIST@', 'in/ref.v.boxes'|in/$(1)', 'in/freeze.v.boxes'|" \
                    -e "s|@NAME@|$(2)|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
                    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@LIBERTY_FILES@|$(EQUIV_LIB_LIST)|" \
                    tools/equivalence_job.yaml

$(RTL_EQUIV_IN)/job.yaml $(RTL_EQUIV_IN)/job_mutant.yaml: tools/equivalence_job.yaml tools/equivalence.mk
	@mkdir -p $(@D)
	$(call RTL_EQUIV_JOB,synth.v,rtl_freeze) > $(RTL_EQUIV_IN)/job.yaml
	$(call RTL_EQUIV_JOB,synth_mutant.v,rtl_freeze_mutant) > $(RTL_EQUIV_IN)/job_mutant.yaml

equivalence-rtl-freeze: $(RTL_EQUIV_IN)/freeze.v $(RTL_EQUIV_IN)/synth.v $(RTL_EQUIV_IN)/stages/hints.lec \
                        $(RTL_EQUIV_IN)/job.yaml
	$(call EQUIV_RUN_IN,$(RTL_EQUIV_DIR),job.yaml,rtl_freeze,0)

equivalence-rtl-freeze-mutant: $(RTL_EQUIV_IN)/freeze.v $(RTL_EQUIV_IN)/synth_mutant.v \
                               $(RTL_EQUIV_IN)/stages/hints.lec $(RTL_EQUIV_IN)/job_mutant.yaml
	$(call EQUIV_RUN_IN,$(RTL_EQUIV_DIR),job_mutant.yaml,rtl_freeze_mutant,1)
