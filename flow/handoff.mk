# Hand-off views of both levels for chip integration, for each stepping.
# Included last by the root Makefile, after the files whose names it reads.

HANDOFF := build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS := $(PARTITION) $(TOP)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SCRIPT := flow/views/handoff.tcl
HANDOFF_CHECK := flow/views/handoff_check.tcl

$(HANDOFF)/%: TOOL_THREADS = $(HANDOFF_THREADS)

.PHONY: handoff handoff-a0 handoff-b1

# Where each stepping's finished databases, partition views and SDC stand.
# A0 is the flow's own build; the B1 databases and views are made by the
# B1 rules and read here as they stand.
handoff_source = build/$(2)$(if $(filter B1,$(1)),_b1)/6_finish
handoff_views = build/views$(if $(filter B1,$(1)),_b1)
handoff_sdc = constraints/$(2)$(if $(filter B1,$(1)),.b1).$(3).sdc
handoff_out = $(HANDOFF)/$(1)/$(2)
handoff_work = $(HANDOFF)/$(1)/work/$(2)

# The top reads the partition as a macro, by the views of the same stepping.
handoff_macro_lefs = $(if $(filter $(TOP),$(2)),$(call handoff_views,$(1))/$(PARTITION).lef,$(MACRO_LEFS))
handoff_macro_libs = $(if $(filter $(TOP),$(2)),$(call handoff_views,$(1))/$(PARTITION)_$(3).lib,$(MACRO_LIBS))
handoff_read = $(call handoff_source,$(1),$(2)).odb $(if $(filter $(TOP),$(2)),$(call handoff_macro_lefs,$(1),$(2)))

# $(call handoff_stamp,STAMP,INPUTS,SETTINGS,READ): STAMP.inputs holds the
# checksums of the inputs, of the files read and of the settings, and is
# rewritten only when these change. READ are taken as they stand, so that
# no rule here starts a stage of the flow, and must exist.
define handoff_stamp
$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@for file in $(4); do test -f $$$$file || { echo "$$$$file is missing: it is made by its own flow, not by the hand-off"; exit 1; }; done
	@{ sha256sum $(2) $(4); echo '$(3)'; echo '$(TOOL_VERSIONS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call handoff_run,STEPPING,LEVEL,LOG,ENVIRONMENT): one layout session
define handoff_run
	LEVEL=$(2) DB=$(call handoff_source,$(1),$(2)).odb OUT=$(call handoff_out,$(1),$(2)) \
	  MACRO_LEFS='$(call handoff_macro_lefs,$(1),$(2))' $(4) \
	  $$(LAYOUT) $(call handoff_work,$(1),$(2))/$(3).log $(HANDOFF_SCRIPT) > /dev/null \
	  || { tail -20 $(call handoff_work,$(1),$(2))/$(3).log; exit 1; }
endef

# The B1 SDCs source A0's, which are handed over beside them.
handoff_sdcs = $(sort $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(2),$(mode)) $(call handoff_sdc,A0,$(2),$(mode))))
handoff_files = $(2).gds $(2).lef $(2).v $(2).pg.v $(2).spef $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib) \
  $(notdir $(call handoff_sdcs,$(1),$(2)))

# $(call handoff_level,STEPPING,LEVEL)
define handoff_level
$(eval level_out := $(call handoff_out,$(1),$(2)))
$(eval level_work := $(call handoff_work,$(1),$(2)))
$(eval level_source := $(call handoff_source,$(1),$(2)))
$(eval level_script := $(HANDOFF_SCRIPT) $(FLOW_LIBRARY) flow/asap7.mk)

$(level_out) $(level_work):
	mkdir -p $$@

# final GDS and SDC, copied when their content changes
$(level_out)/$(2).gds: FORCE | $(level_out)
	@test -f $(level_source).gds || { echo "$(level_source).gds is missing: stream the layout first"; exit 1; }
	@test $(level_source).gds -nt $(level_source).odb || { echo "$(level_source).gds is older than $(level_source).odb: stream the layout again"; exit 1; }
	@cmp -s $(level_source).gds $$@ || { echo "copy $(level_source).gds"; cp $(level_source).gds $$@.part && mv $$@.part $$@; }

$(foreach sdc,$(call handoff_sdcs,$(1),$(2)),
$(level_out)/$(notdir $(sdc)): $(sdc) FORCE | $(level_out)
	@cmp -s $$< $$@ || { echo "copy $$<"; cp $$< $$@; }
)

# abstract
$(call handoff_stamp,$(level_work)/lef,$(level_script),$(TECH_LEF) $(CELL_LEFS),$(call handoff_read,$(1),$(2)))
$(level_out)/$(2).lef: $(level_work)/lef.inputs | $(level_out)
$(call handoff_run,$(1),$(2),lef,VIEW=lef)

# netlists, plain and with supplies
$(call handoff_stamp,$(level_work)/netlist,$(level_script),$(TECH_LEF) $(CELL_LEFS),$(call handoff_read,$(1),$(2)))
$(level_out)/$(2).v $(level_out)/$(2).pg.v &: $(level_work)/netlist.inputs | $(level_out)
$(call handoff_run,$(1),$(2),netlist,VIEW=netlist)

# parasitics
$(call handoff_stamp,$(level_work)/spef,$(level_script) $(PLATFORM_DIR)/rcx_patterns.rules,$(TECH_LEF) $(CELL_LEFS),$(call handoff_read,$(1),$(2)))
$(level_out)/$(2).spef: $(level_work)/spef.inputs | $(level_out)
$(call handoff_run,$(1),$(2),spef,VIEW=spef)

# timing models, one session a corner, on the parasitics above
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_stamp,$(level_work)/$(corner),$(level_script) $(level_out)/$(2).spef $(sort $(call handoff_sdc,$(1),$(2),func) $(call handoff_sdc,A0,$(2),func)),$(TECH_LEF) $(CELL_LEFS) $(call kit_libs,$(corner)),$(call handoff_read,$(1),$(2)) $(call handoff_macro_libs,$(1),$(2),$(corner)))
$(level_out)/$(2)_$(corner).lib: $(level_work)/$(corner).inputs | $(level_out)
$(call handoff_run,$(1),$(2),$(corner),VIEW=lib CORNER=$(corner) CORNER_LIBS='$(call kit_libs,$(corner))' \
	  MACRO_LIBS='$(call handoff_macro_libs,$(1),$(2),$(corner))' SDC=$(call handoff_sdc,$(1),$(2),func) \
	  SPEF=$(level_out)/$(2).spef)
)

# Every view is read back before the manifest is written, so that a
# folder with a manifest has been checked.
$(level_out)/MANIFEST: $(addprefix $(level_out)/,$(call handoff_files,$(1),$(2))) $(HANDOFF_CHECK) | $(level_work)
	@rm -f $$@
	LEVEL=$(2) OUT=$(level_out) CORNER_LIBS='$(call kit_libs,SS)' MACRO_LEFS='$(call handoff_macro_lefs,$(1),$(2))' \
	  MACRO_LIBS='$(call handoff_macro_libs,$(1),$(2),SS)' \
	  $$(LAYOUT) $(level_work)/check.log $(HANDOFF_CHECK) > /dev/null || { grep -E '^ERROR' $(level_work)/check.log || tail -20 $(level_work)/check.log; exit 1; }
	@{ echo "# Hand-off views of $(2), stepping $(1), generated by 'make handoff-$(if $(filter B1,$(1)),b1,a0)'. Do not edit."; \
	  echo "# Source: $(level_source).odb, sha256 $$$$(sha256sum < $(level_source).odb | cut -d' ' -f1)"; \
	  echo "# $(2).spef has one RC corner, the platform's only one, and serves SS, TT and FF."; \
	  echo "# file bytes sha256"; \
	  for file in $(call handoff_files,$(1),$(2)); do \
	    echo "$$$$file $$$$(stat -c %s $(level_out)/$$$$file) $$$$(sha256sum < $(level_out)/$$$$file | cut -d' ' -f1)"; \
	  done; } > $$@.new
	@mv $$@.new $$@
	@echo "$$@ written"
endef

$(foreach stepping,A0 B1,$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(stepping),$(level)))))

handoff-a0: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_out,A0,$(level))/MANIFEST)
handoff-b1: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_out,B1,$(level))/MANIFEST)
handoff: handoff-a0 handoff-b1
