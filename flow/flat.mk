# Flat timing of the top with every partition instance in its place. Included
# by the root Makefile after flow/htf_top.mk, whose names it reads.

FLAT := build/flat
FLAT_OUT ?= $(FLAT)
FLAT_JOBS ?= 4
FLAT_PATHS ?= 50
FLAT_STA = sta -threads 1 -no_init -no_splash -exit

# sign-off outputs
# The top's final netlist and parasitics come from its whole sign-off run
# once that has written them, and from the timing run before.
FLAT_PARTITION_OUT ?= build/signoff_runs/sector_full
FLAT_TOP_OUT ?= $(if $(wildcard build/signoff_runs/top_full/layout/final.v),build/signoff_runs/top_full,$(TOP_RESULTS)/signoff/timing)
FLAT_SDC_DIR ?= constraints
FLAT_STEPPING ?=

# One session for each mode and corner: setup at SS, hold at FF. A session
# takes one thread and about 7 GB, and the four take about 25 minutes.
FLAT_SESSIONS ?= func.SS func.FF shift.SS shift.FF
FLAT_SUMMARIES = $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session).summary)

# liberty
# With scan_en held at 1, OpenSTA passes no rising edge through the kit's
# clock gate, so the registers behind it would go untimed in shift mode.
# The run-time copies of the sequential libraries drop the condition on
# the gate's clock arcs.
flat_liberty = $(foreach library,$(1),$(if $(findstring _SEQ_,$(library)),$(FLAT)/liberty/$(notdir $(library)),$(library)))
FLAT_SLOW_LIBS = $(call flat_liberty,$(SLOW_LIBS)) $(MACRO_LIBS)
FLAT_FAST_LIBS = $(call flat_liberty,$(FAST_LIBS)) $(MACRO_LIBS)

$(FLAT)/liberty/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.part
	mv $@.part $@

.PHONY: flat-timing flat-timing-b1 flat-timing-selftest

# The netlists and parasitics are taken as they stand, so that no sign-off
# run starts from here, and every session runs again.
$(FLAT_OUT)/%.summary: FORCE $(filter $(FLAT)/%,$(FLAT_SLOW_LIBS) $(FLAT_FAST_LIBS))
	@mkdir -p $(@D)
	@rm -f $@
	@corner=$(lastword $(subst ., ,$*)); \
	FLAT_TOP=$(TOP) FLAT_PARTITION=$(PARTITION) FLAT_MODE=$(firstword $(subst ., ,$*)) FLAT_CORNER=$$corner \
	FLAT_CHECK=$(if $(filter SS,$(lastword $(subst ., ,$*))),setup,hold) FLAT_OUT=$(FLAT_OUT) FLAT_PATHS=$(FLAT_PATHS) \
	FLAT_LIBS='$(if $(filter SS,$(lastword $(subst ., ,$*))),$(FLAT_SLOW_LIBS),$(FLAT_FAST_LIBS))' \
	FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_OUT)/layout/final.v FLAT_PARTITION_SPEF=$(FLAT_PARTITION_OUT)/parasitics/$$corner.spef \
	FLAT_TOP_NETLIST=$(FLAT_TOP_OUT)/layout/final.v FLAT_TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$$corner.spef \
	FLAT_SDC=$(FLAT_SDC_DIR)/$(TOP)$(FLAT_STEPPING).$(firstword $(subst ., ,$*)).sdc \
	$(FLAT_STA) flow/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1 \
	  || { echo "$*: failed, see $(FLAT_OUT)/$*.log"; exit 1; }

# The sessions run side by side, and the target fails if any of them failed.
flat-timing: $(filter $(FLAT)/%,$(FLAT_SLOW_LIBS) $(FLAT_FAST_LIBS))
	@echo "flat timing of $(TOP) from $(FLAT_TOP_OUT) and $(FLAT_PARTITION_OUT)"
	@status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j$(FLAT_JOBS) -k $(FLAT_SUMMARIES) FLAT_TOP_OUT=$(FLAT_TOP_OUT) || status=1; \
	for summary in $(FLAT_SUMMARIES); do \
	  if [ -f $$summary ]; then grep -E '^(setup|hold|unannotated|unconstrained|FAIL|PASS)' $$summary; \
	  else echo "FAIL: $$summary was not written"; status=1; fi; \
	done; \
	exit $$status

# Stepping B1, from the B1 sign-off runs and with the B1 constraints
flat-timing-b1:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-timing FLAT_OUT=build/flat_b1 \
	  FLAT_TOP_OUT=build/b1_signoff/$(TOP) FLAT_PARTITION_OUT=build/b1_signoff/$(PARTITION) FLAT_STEPPING=.b1

# The check must fail on a bad input: A0 timed at FF with 30 ps of hold
# uncertainty, which no layout here was closed for.
flat-timing-selftest:
	@rm -rf build/flat_selftest
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory build/flat_selftest/func.FF.summary \
	    FLAT_OUT=build/flat_selftest FLAT_SDC_DIR=tests/cases/flat_timing FLAT_STEPPING=.hold30; then \
	  echo "FAIL: flat timing passed 30 ps of hold uncertainty"; exit 1; \
	elif grep -q '^FAIL: hold slack is negative' build/flat_selftest/func.FF.summary; then \
	  grep -E '^(hold|FAIL)' build/flat_selftest/func.FF.summary; \
	  echo "PASS: flat timing fails on 30 ps of hold uncertainty"; \
	else echo "FAIL: flat timing failed for another reason, see build/flat_selftest/func.FF.log"; exit 1; fi
