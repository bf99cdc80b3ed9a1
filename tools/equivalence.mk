# Equivalence of a stage's netlist with the RTL (make include), after the
# Makefile has set EQUIV, EQUIV_HOLD and EQUIV_LEFT_OUT

SYNTH_STAGES := $(RESULTS)/reports/1_synth/stages
EQUIV_BUDGET_S ?= 300

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))]

# reference
# The RTL as word-level cells, with the macros and clock gates as boxes of
# their Liberty
$(EQUIV)/inputs/reference.v: $(RTL) designs/$(BLOCK).json flow/asap7.mk tools/equivalence.mk | $(EQUIV)/inputs
	gatesyn ref --top $(BLOCK) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_LEFT_OUT)) --threads $(TOOL_THREADS) \
	  --findings $(EQUIV)/reference.findings -o $@ $(RTL) \
	  > $(EQUIV)/reference.log 2>&1 || { tail -20 $(EQUIV)/reference.log; exit 1; }

# hints
# The inner stages of the same synthesis guide the search. Without them the
# proof of the placed partition found no answer in 13 minutes. They are
# copied, since a link is refused.
$(EQUIV)/inputs/stages: $(RESULTS)/1_synth.v | $(EQUIV)/inputs
	rm -rf $@
	cp -r $(SYNTH_STAGES) $@

# proof
# eqcheck refuses a path through a link, so it runs in the real folder. Only
# exit 0 passes: 1 is a difference, 2 no answer within the budget, and the
# outer timeout catches a run that overstays it.
EQUIV_JOB = sed \
  -e "s|@TOP@|$(BLOCK)|" \
  -e "s|@LIBERTY@|$(call quoted_list,$(SLOW_LIBS) $(MACRO_LIBS))|" \
  -e "s|@CLOCKS@|$(call quoted_list,$(CLOCKS))|" \
  -e "s|@CONSTANTS@|{$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(EQUIV_HOLD))))}|" \
  -e "s|@THREADS@|$(TOOL_THREADS)|" \
  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
  tools/eqcheck_job.yaml

define PROVE_EQUIVALENCE
$(EQUIV_JOB) > $(EQUIV)/job.yaml
rm -f $(EQUIV)/report.json $(EQUIV)/eqcheck.log $(EQUIV)/eqcheck.out
cd "$$(realpath $(EQUIV))" && \
  timeout --kill-after 30 $$(($(EQUIV_BUDGET_S) + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1; \
  status=$$?; \
  grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out; \
  test $$status -eq 0 || { echo "equivalence of $(EQUIV)/inputs/netlist.v failed with exit $$status"; exit 1; }
endef
