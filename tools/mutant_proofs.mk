# Sequential equivalence of the surviving mutants with the RTL (make include,
# or on its own: make -f tools/mutant_proofs.mk mutant-proofs)

FLOW_HOME ?= /opt/orfs/flow
ifndef SLOW_LIBS
include flow/asap7.mk
endif

MUTANT_DIR := build/mutant_proofs
MUTANT_CASES := tests/cases/mutants
MUTANT_THREADS ?= 1
MUTANT_BUDGET_S ?= 900
MUTANT_SEARCH ?= all

# name, module proved on, and the register files as the project's models
# (models) or as boxes of their Liberty (boxes)
MUTANTS := partition20:htf_sector:models partition92:htf_sector:models \
  top90:htf_sector:boxes top91:htf_sector:models top22:htf_top:boxes
MUTANT_SELFTEST := inverted_output:htf_sector:boxes

mutant_field = $(word $(2),$(subst :, ,$(1)))
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["$(2)"]))')
design_clocks = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("designs/$(1).json"))["clocks"]))')

# The top's reset synchronizers need flops with an asynchronous reset.
MUTANT_DONT_USE := $(filter-out DFFASRHQN*,$(DONT_USE))

MODEL_FILES := models/fakeregfile_128x64.v models/fakeregfile_32x46.v

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))]

# The resets are held for the first cycles, then stay free like every other
# input, scan_en included. A sector's registers take the reset at the second
# edge after its port and at the fourth after the top's pin (two bus stages
# and the sector's own register), so the top holds it for six.
RESET_htf_sector := {rst_n: 0}
RESET_CYCLES_htf_sector := 2
CONTROL_RULE_htf_sector := on
RESET_htf_top := {rst_n: 0, axi_rst_n: 0}
RESET_CYCLES_htf_top := 6
CONTROL_RULE_htf_top := off

.PHONY: mutant-proofs mutant-proofs-clean

# Every proof runs, and the target fails if any was not proved.
mutant-proofs:
	@failed=0; \
	$(foreach mutant,$(MUTANTS),$(MAKE) -f tools/mutant_proofs.mk mutant-proof-$(call mutant_field,$(mutant),1) || failed=1;) \
	exit $$failed

mutant-proofs-clean:
	rm -rf $(MUTANT_DIR)

# reference
# The committed RTL as word-level cells, for each module and way of reading
# the register files
# $(call reference_rules,TOP,MACROS)
define reference_rules
$(MUTANT_DIR)/reference/$(1)-$(2)/reference.v: $(call design_list,$(1),files) $(if $(filter models,$(2)),$(MODEL_FILES)) tools/mutant_proofs.mk
	mkdir -p $$(@D)
	gatesyn ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(if $(filter boxes,$(2)),$(MACRO_LIBS))) \
	  --threads $(MUTANT_THREADS) --findings $$(@D)/reference.findings -o $$@ \
	  $(if $(filter models,$(2)),$(MODEL_FILES)) $(call design_list,$(1),files) \
	  > $$(@D)/reference.log 2>&1 || { tail -20 $$(@D)/reference.log; exit 1; }
endef

# $(call mutant_rules,NAME,TOP,MACROS)
define mutant_rules
$(MUTANT_DIR)/$(1)/rtl.stamp: $(call design_list,$(2),files) $(MUTANT_CASES)/$(1).patch $(MODEL_FILES)
	rm -rf $(MUTANT_DIR)/$(1)/rtl $(MUTANT_DIR)/$(1)/models
	mkdir -p $(MUTANT_DIR)/$(1)
	cp --parents $(call design_list,$(2),files) $(MODEL_FILES) $(MUTANT_DIR)/$(1)
	patch -p1 -s --no-backup-if-mismatch -d $(MUTANT_DIR)/$(1) < $(MUTANT_CASES)/$(1).patch
	touch $$@

# The mutant is synthesized, since the checker reads a netlist as its
# second design, and its stages guide the search.
$(MUTANT_DIR)/$(1)/inputs/mutant.v: $(MUTANT_DIR)/$(1)/rtl.stamp tools/mutant_synth.tcl
	mkdir -p $$(@D)
	cd $(MUTANT_DIR)/$(1) && TOOL_THREADS=$(MUTANT_THREADS) MUTANT_MACROS=$(3) DONT_USE='$(MUTANT_DONT_USE)' \
	  gatesyn $(CURDIR)/tools/mutant_synth.tcl $(2) inputs/mutant.v inputs/stages \
	  $(if $(filter models,$(3)),$(MODEL_FILES)) $(call design_list,$(2),files) \
	  > synth.log 2>&1 || { tail -20 synth.log; exit 1; }

$(MUTANT_DIR)/$(1)/inputs/reference.v: $(MUTANT_DIR)/reference/$(2)-$(3)/reference.v
	mkdir -p $$(@D)
	cp $$< $$<.boxes $$(@D)

# proof
# The checker refuses a path through a link, so it runs in the real folder.
# Only exit 0 passes: 1 is a difference and 2 no answer within the budget.
mutant-proof-$(1): $(MUTANT_DIR)/$(1)/inputs/mutant.v $(MUTANT_DIR)/$(1)/inputs/reference.v
	sed -e "s|@TOP@|$(2)|" \
	  -e "s|@LIBERTY@|$(call quoted_list,$(SLOW_LIBS) $(if $(filter boxes,$(3)),$(MACRO_LIBS)))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(call design_clocks,$(2)))|" \
	  -e "s|@CONTROL_RULE@|$(CONTROL_RULE_$(2))|" \
	  -e "s|@RESET@|$(RESET_$(2))|" \
	  -e "s|@RESET_CYCLES@|$(RESET_CYCLES_$(2))|" \
	  -e "s|@THREADS@|$(MUTANT_THREADS)|" \
	  -e "s|@BUDGET@|$(MUTANT_BUDGET_S)|" \
	  -e "s|@SEARCH@|$(MUTANT_SEARCH)|" \
	  tools/mutant_job.yaml > $(MUTANT_DIR)/$(1)/job.yaml
	rm -f $(MUTANT_DIR)/$(1)/report.json $(MUTANT_DIR)/$(1)/eqcheck.log $(MUTANT_DIR)/$(1)/eqcheck.out
	@cd "$$$$(realpath $(MUTANT_DIR)/$(1))" && start=$$$$(date +%s); \
	  timeout --kill-after 30 $$$$(($(MUTANT_BUDGET_S) + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$$$?; \
	  echo "$(1) on $(2): exit $$$$status after $$$$(($$$$(date +%s) - start)) s" | tee result.txt; \
	  grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out; \
	  test $$$$status -eq 0 || { echo "$(1) is not proved equivalent"; exit 1; }
endef

mutant_kinds = $(sort $(foreach mutant,$(MUTANTS) $(MUTANT_SELFTEST),$(call mutant_field,$(mutant),2)-$(call mutant_field,$(mutant),3)))
$(foreach kind,$(mutant_kinds),$(eval $(call reference_rules,$(word 1,$(subst -, ,$(kind))),$(word 2,$(subst -, ,$(kind))))))
$(foreach mutant,$(MUTANTS) $(MUTANT_SELFTEST),$(eval $(call mutant_rules,$(call mutant_field,$(mutant),1),$(call mutant_field,$(mutant),2),$(call mutant_field,$(mutant),3))))
