# Hand-off views of both levels for chip integration, for each stepping.
# Included last by the root Makefile, after the files whose names it reads.

HANDOFF := build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS := $(PARTITION) $(TOP)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SCRIPT := flow/views/handoff.tcl
HANDOFF_CHECK := flow/views/handoff_check.tcl
HANDOFF_SDC_CHECK := flow/views/handoff_sdc_check.tcl
HANDOFF_STA = sta -threads 1 -no_init -no_splash -exit

$(HANDOFF)/%: TOOL_THREADS = $(HANDOFF_THREADS)

.PHONY: handoff handoff-a0 handoff-b1 handoff-sdc-trial

# Where each stepping's finished databases, partition views and SDC stand.
# A0 is the flow's own build; the B1 databases and views are made by the
# B1 rules and read here as they stand.
handoff_source = build/$(2)$(if $(filter B1,$(1)),_b1)/6_finish
handoff_views = build/views$(if $(filter B1,$(1)),_b1)
handoff_sdc = constraints/$(2)$(if $(filter B1,$(1)),.b1).$(3).sdc
handoff_out = $(HANDOFF)/$(1)/$(2)
handoff_work = $(HANDOFF)/$(1)/work/$(2)

# The parasitics are those that the level's whole sign-off run extracted
# from the same database. The layout tool's own extraction differs from
# them (at the top, 12% less capacitance and the clock 10 to 27 ps earlier
# at FF), so views written from it would not time as the sign-off did.
handoff_signoff_run = build/$(if $(filter B1,$(1)),b1_signoff/$(2),signoff_runs/$(if $(filter $(TOP),$(2)),top,sector)_full)
handoff_signoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_signoff_run,$(1),$(2))/parasitics/$(corner).spef)

# The top reads the partition as a macro, by the views of the same stepping.
handoff_macro_lefs = $(if $(filter $(TOP),$(2)),$(call handoff_views,$(1))/$(PARTITION).lef,$(MACRO_LEFS))
handoff_macro_libs = $(if $(filter $(TOP),$(2)),$(call handoff_views,$(1))/$(PARTITION)_$(3).lib,$(MACRO_LIBS))
handoff_given_libs = $(if $(filter $(TOP),$(2)),$(call handoff_out,$(1),$(PARTITION))/$(PARTITION)_$(3).lib,$(MACRO_LIBS))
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

# The B1 SDCs source A0's. The handed-over SDCs stand alone, one for each
# mode and corner (htf_top.func.SS.sdc, htf_top.b1.func.SS.sdc).
handoff_sdc_sources = $(sort $(call handoff_sdc,$(1),$(2),$(3)) $(call handoff_sdc,A0,$(2),$(3)))
handoff_sdc_name = $(basename $(notdir $(call handoff_sdc,$(1),$(2),$(3)))).$(4).sdc
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_name,$(1),$(2),$(mode),$(corner))))
handoff_files = $(2).gds $(2).lef $(2).v $(2).pg.v $(2).spef $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib) \
  $(call handoff_sdcs,$(1),$(2))

# $(call handoff_sdc_check,STEPPING,LEVEL,CORNER,SDC,RESULT): the SDC read in
# a plain timer session, with the netlist, SPEF and Liberty of the hand-off.
# RESULT.log is the session's log, RESULT.written.sdc the constraints as read.
handoff_sdc_check = LEVEL=$(2) SDC=$(4) NETLIST=$(call handoff_out,$(1),$(2))/$(2).v SPEF=$(call handoff_out,$(1),$(2))/$(2).spef \
  LIBS='$(call kit_libs,$(3)) $(call handoff_given_libs,$(1),$(2),$(3))' WRITTEN=$(5).written.sdc \
  $(HANDOFF_STA) $(HANDOFF_SDC_CHECK) > $(5).log 2>&1

# $(call handoff_level,STEPPING,LEVEL)
define handoff_level
$(eval level_out := $(call handoff_out,$(1),$(2)))
$(eval level_work := $(call handoff_work,$(1),$(2)))
$(eval level_source := $(call handoff_source,$(1),$(2)))
$(eval level_script := $(HANDOFF_SCRIPT) $(FLOW_LIBRARY) flow/asap7.mk)

$(level_out) $(level_work):
	mkdir -p $$@

# final GDS, copied when its content changes
$(level_out)/$(2).gds: FORCE | $(level_out)
	@test -f $(level_source).gds || { echo "$(level_source).gds is missing: stream the layout first"; exit 1; }
	@test $(level_source).gds -nt $(level_source).odb || { echo "$(level_source).gds is older than $(level_source).odb: stream the layout again"; exit 1; }
	@cmp -s $(level_source).gds $$@ || { echo "copy $(level_source).gds"; cp $(level_source).gds $$@.part && mv $$@.part $$@; }

# abstract
$(call handoff_stamp,$(level_work)/lef,$(level_script),$(TECH_LEF) $(CELL_LEFS),$(call handoff_read,$(1),$(2)))
$(level_out)/$(2).lef: $(level_work)/lef.inputs | $(level_out)
$(call handoff_run,$(1),$(2),lef,VIEW=lef)

# netlists, plain and with supplies
$(call handoff_stamp,$(level_work)/netlist,$(level_script),$(TECH_LEF) $(CELL_LEFS),$(call handoff_read,$(1),$(2)))
$(level_out)/$(2).v $(level_out)/$(2).pg.v &: $(level_work)/netlist.inputs | $(level_out)
$(call handoff_run,$(1),$(2),netlist,VIEW=netlist)

# parasitics, from the sign-off run
# The run writes one file a corner from the platform's only RC corner, so
# the three must be equal, and one of them is handed over.
$(call handoff_stamp,$(level_work)/spef,,,$(call handoff_signoff_spefs,$(1),$(2)))
$(level_out)/$(2).spef: $(level_work)/spef.inputs | $(level_out)
	@first=$$(firstword $(call handoff_signoff_spefs,$(1),$(2))); \
	for spef in $(call handoff_signoff_spefs,$(1),$(2)); do \
	  cmp -s $$$$first $$$$spef || { echo "$$$$spef differs from $$$$first: the RC corners are no longer one"; exit 1; }; \
	done; \
	echo "copy $$$$first"; cp $$$$first $$@.part && mv $$@.part $$@

# timing models, one session a corner, on the parasitics above
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_stamp,$(level_work)/$(corner),$(level_script) $(level_out)/$(2).spef $(call handoff_sdc_sources,$(1),$(2),func),$(TECH_LEF) $(CELL_LEFS) $(call kit_libs,$(corner)),$(call handoff_read,$(1),$(2)) $(call handoff_macro_libs,$(1),$(2),$(corner)))
$(level_out)/$(2)_$(corner).lib: $(level_work)/$(corner).inputs | $(level_out)
$(call handoff_run,$(1),$(2),$(corner),VIEW=lib CORNER=$(corner) CORNER_LIBS='$(call kit_libs,$(corner))' \
	  MACRO_LIBS='$(call handoff_macro_libs,$(1),$(2),$(corner))' SDC=$(call handoff_sdc,$(1),$(2),func) \
	  SPEF=$(level_out)/$(2).spef)
)

# constraints, one session a mode and corner, on the parasitics above
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_stamp,$(level_work)/$(mode).$(corner),$(level_script) $(level_out)/$(2).spef $(call handoff_sdc_sources,$(1),$(2),$(mode)),$(TECH_LEF) $(CELL_LEFS) $(call kit_libs,$(corner)),$(call handoff_read,$(1),$(2)) $(call handoff_macro_libs,$(1),$(2),$(corner)))
$(level_out)/$(call handoff_sdc_name,$(1),$(2),$(mode),$(corner)): $(level_work)/$(mode).$(corner).inputs | $(level_out)
$(call handoff_run,$(1),$(2),$(mode).$(corner),VIEW=sdc CORNER=$(corner) CORNER_LIBS='$(call kit_libs,$(corner))' \
	  MACRO_LIBS='$(call handoff_macro_libs,$(1),$(2),$(corner))' SDC=$(call handoff_sdc,$(1),$(2),$(mode)) \
	  SPEF=$(level_out)/$(2).spef)

$(level_work)/$(mode).$(corner).check: $(level_out)/$(call handoff_sdc_name,$(1),$(2),$(mode),$(corner)) $(level_out)/$(2).v \
  $(level_out)/$(2).spef $(call handoff_given_libs,$(1),$(2),$(corner)) $(HANDOFF_SDC_CHECK) | $(level_work)
	@rm -f $$@
	$(call handoff_sdc_check,$(1),$(2),$(corner),$$<,$$@) || { grep -E '^ERROR' -B5 $$@.log || tail -20 $$@.log; exit 1; }
	@tail -1 $$@.log > $$@
))

# Every view is read back before the manifest is written, so that a
# folder with a manifest has been checked.
$(level_out)/MANIFEST: $(addprefix $(level_out)/,$(call handoff_files,$(1),$(2))) $(HANDOFF_CHECK) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level_work)/$(mode).$(corner).check)) | $(level_work)
	@rm -f $$@
	LEVEL=$(2) OUT=$(level_out) CORNER_LIBS='$(call kit_libs,SS)' MACRO_LEFS='$(call handoff_macro_lefs,$(1),$(2))' \
	  MACRO_LIBS='$(call handoff_macro_libs,$(1),$(2),SS)' \
	  $$(LAYOUT) $(level_work)/check.log $(HANDOFF_CHECK) > /dev/null || { grep -E '^ERROR' $(level_work)/check.log || tail -20 $(level_work)/check.log; exit 1; }
	@{ echo "# Hand-off views of $(2), stepping $(1), generated by 'make handoff-$(if $(filter B1,$(1)),b1,a0)'. Do not edit."; \
	  echo "# Source: $(level_source).odb, sha256 $$$$(sha256sum < $(level_source).odb | cut -d' ' -f1)"; \
	  echo "# $(2).spef is the sign-off run's extraction ($(call handoff_signoff_run,$(1),$(2))), of the platform's only RC corner, and serves SS, TT and FF."; \
	  echo "# Each SDC serves one mode and corner: its port delays count from the clock port's edge at that corner."; \
	  echo "# file bytes sha256"; \
	  for file in $(call handoff_files,$(1),$(2)); do \
	    echo "$$$$file $$$$(stat -c %s $(level_out)/$$$$file) $$$$(sha256sum < $(level_out)/$$$$file | cut -d' ' -f1)"; \
	  done; } > $$@.new
	@mv $$@.new $$@
	@for file in $(level_out)/*; do \
	  case " $(call handoff_files,$(1),$(2)) MANIFEST " in *" $$$${file##*/} "*) ;; *) echo "remove $$$$file, which is no longer handed over"; rm -f $$$$file;; esac; \
	done
	@echo "$$@ written"
endef

$(foreach stepping,A0 B1,$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(stepping),$(level)))))

handoff-a0: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_out,A0,$(level))/MANIFEST)
handoff-b1: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_out,B1,$(level))/MANIFEST)
handoff: handoff-a0 handoff-b1

# The SDC check must refuse a broken file. This target drops the setup delay
# of the status outputs from one SDC, then gives one input a name that
# matches nothing, and passes only if the check fails on both copies.
HANDOFF_TRIAL := $(HANDOFF)/trial
HANDOFF_TRIAL_SDC := $(call handoff_out,A0,$(PARTITION))/$(call handoff_sdc_name,A0,$(PARTITION),func,SS)
handoff-sdc-trial: $(HANDOFF_TRIAL_SDC) $(call handoff_out,A0,$(PARTITION))/MANIFEST
	@mkdir -p $(HANDOFF_TRIAL)
	sed '/^set_output_delay .* -max .*sts_/d' $< > $(HANDOFF_TRIAL)/no_status_delay.sdc
	sed 's/get_ports hb_\*/get_ports hbx_*/' $< > $(HANDOFF_TRIAL)/unknown_port.sdc
	@for trial in no_status_delay unknown_port; do \
	  if $(call handoff_sdc_check,A0,$(PARTITION),SS,$(HANDOFF_TRIAL)/$$trial.sdc,$(HANDOFF_TRIAL)/$$trial); then \
	    echo "the SDC check passed $(HANDOFF_TRIAL)/$$trial.sdc"; exit 1; \
	  fi; \
	  echo "$$trial.sdc refused:"; grep -E '^(ERROR|Warning 366)' $(HANDOFF_TRIAL)/$$trial.log; \
	done
