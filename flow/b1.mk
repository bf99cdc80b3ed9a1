# Exposure of both routed levels to the B1 guard band, in each mode.
# Included by the root Makefile after flow/htf_top.mk, whose names it reads.

B1 := build/b1
B1_THREADS ?= 3
B1_MODES := func shift
B1_SCRIPT := flow/eco/b1_exposure.tcl

# The sign-off's parasitics of the partition stand in for an extraction
# when they are newer than the layout that they came from.
B1_SECTOR_SPEF := build/signoff_runs/sector_full/parasitics

.PHONY: b1-exposure b1-exposure-sector b1-exposure-top

b1-exposure: b1-exposure-sector b1-exposure-top

b1-exposure-sector b1-exposure-top: TOOL_THREADS = $(B1_THREADS)

# $(call b1_level,BLOCK,ENV,SLOW_SPEF,FAST_SPEF): both corners of each
# mode. The fast corner comes first, since the slow one reads its endpoints.
define b1_level
for mode in $(B1_MODES); do \
  out=$(B1)/$(1)/$$mode; mkdir -p $$out; rm -f $$out/hold.tsv $$out/summary.txt; \
  for corner in fast slow; do \
    spef=$(4); test $$corner = slow && spef=$(3); \
    $(2) BLOCK=$(1) B1_MODE=$$mode B1_CORNER=$$corner B1_OUT=$$out B1_SPEF=$$spef \
      $(LAYOUT) $$out/$$corner.log $(B1_SCRIPT) > /dev/null || { tail -20 $$out/$$corner.log; exit 1; }; \
  done; \
  cat $$out/summary.txt; \
done
endef

# The routed databases are taken as they stand, so that no stage of the
# flow starts from here.
b1-exposure-sector:
	@test -f build/$(PARTITION)/6_finish.odb || { echo "build/$(PARTITION)/6_finish.odb is missing: finish the partition first"; exit 1; }
	@if test $(B1_SECTOR_SPEF)/SS.spef -nt build/$(PARTITION)/6_finish.def \
	    && test $(B1_SECTOR_SPEF)/FF.spef -nt build/$(PARTITION)/6_finish.def; then \
	  slow=$(B1_SECTOR_SPEF)/SS.spef; fast=$(B1_SECTOR_SPEF)/FF.spef; \
	else slow=; fast=; fi; \
	$(call b1_level,$(PARTITION),RESULTS=build/$(PARTITION),$$slow,$$fast)

# The top reads the partition's views as they stand in $(VIEWS).
b1-exposure-top:
	@test -f $(TOP_RESULTS)/6_finish.odb || { echo "$(TOP_RESULTS)/6_finish.odb is missing: finish the top first"; exit 1; }
	@for view in $(PARTITION_LEF) $(call PARTITION_LIB,SS) $(call PARTITION_LIB,FF); do \
	  test -f $$view || { echo "$$view is missing: make views first"; exit 1; }; done
	@$(call b1_level,$(TOP),$(TOP_CORNER_ENV),,)

# B1 timing ECO
# Each level's routed A0 database is taken as it stands and repaired under
# the B1 constraints into a folder of its own. The partition's B1 views feed
# the top's ECO, and the top's GDS takes the partition's B1 layout.
B1_SECTOR := build/$(PARTITION)_b1
B1_TOP := build/$(TOP)_b1
B1_VIEWS := build/views_b1
B1_ECO := flow/eco/b1.tcl
B1_SIGNOFF_OUT ?= build/b1_signoff

B1_LEF := $(B1_VIEWS)/$(PARTITION).lef
B1_LIB = $(B1_VIEWS)/$(PARTITION)_$(1).lib

.PHONY: b1 b1-sector b1-views b1-top b1-signoff b1-changes

b1: b1-sector b1-views b1-top
b1-sector: $(B1_SECTOR)/6_finish.gds
b1-views: $(B1_LEF) $(foreach corner,$(VIEW_CORNERS),$(call B1_LIB,$(corner)))
b1-top: $(B1_TOP)/6_finish.gds

$(B1_SECTOR)/% $(B1_TOP)/% $(B1_VIEWS)/%: TOOL_THREADS = $(B1_THREADS)

$(B1_SECTOR)/logs $(B1_TOP)/logs $(B1_VIEWS)/logs:
	mkdir -p $@

NEED_A0 = @test -f build/$(1)/6_finish.odb || { echo "build/$(1)/6_finish.odb is missing: finish $(1) first"; exit 1; }

# partition ECO
$(eval $(call stamp,$(B1_SECTOR)/6_finish,$(B1_ECO) $(FLOW_LIBRARY) flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/route.tcl \
  constraints/$(PARTITION).func.sdc constraints/$(PARTITION).b1.func.sdc flow/asap7.mk tools/tools.mk,$(LAYOUT_DONT_USE) $(FAST_LIBS),build/$(PARTITION)/6_finish.odb))
$(B1_SECTOR)/6_finish.odb: $(B1_SECTOR)/6_finish.inputs
	$(call NEED_A0,$(PARTITION))
	BLOCK=$(PARTITION) RESULTS=build/$(PARTITION) B1_RESULTS=$(B1_SECTOR) \
	  $(LAYOUT) $(B1_SECTOR)/logs/6_finish.log $(B1_ECO) > /dev/null \
	  || { tail -20 $(B1_SECTOR)/logs/6_finish.log; exit 1; }
	@cat $(B1_SECTOR)/reports/b1.summary.txt

# partition views, from the functional A0 SDC as in the A0 views: the model
# carries no clock uncertainty, and the top's B1 SDC sets the transition limit
$(eval $(call stamp,$(B1_LEF),$(VIEW_INPUTS) $(B1_SECTOR)/6_finish.odb,$(CELL_LEFS) $(MACRO_LEFS)))
$(B1_LEF): $(B1_LEF).inputs
	PARTITION=$(PARTITION) PARTITION_DB=$(B1_SECTOR)/6_finish.odb VIEWS=$(B1_VIEWS) VIEW=lef \
	  $(LAYOUT) $(B1_VIEWS)/logs/lef.log flow/views/partition.tcl > /dev/null \
	  || { tail -20 $(B1_VIEWS)/logs/lef.log; exit 1; }

define b1_view_rules
$(eval $(call stamp,$(call B1_LIB,$(1)),$(VIEW_INPUTS) $(B1_SECTOR)/6_finish.odb,$(call kit_libs,$(1)) $(MACRO_LIBS)))
$(call B1_LIB,$(1)): $(call B1_LIB,$(1)).inputs
	PARTITION=$(PARTITION) PARTITION_DB=$(B1_SECTOR)/6_finish.odb PARTITION_SDC=constraints/$(PARTITION).func.sdc \
	  VIEWS=$(B1_VIEWS) VIEW=lib CORNER=$(1) CORNER_LIBS='$(call kit_libs,$(1))' \
	  $$(LAYOUT) $(B1_VIEWS)/logs/$(1).log flow/views/partition.tcl > /dev/null \
	  || { tail -20 $(B1_VIEWS)/logs/$(1).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call b1_view_rules,$(corner))))

# top ECO, with the partition's B1 views at both corners
B1_TOP_ENV = BLOCK=$(TOP) RESULTS=$(TOP_RESULTS) B1_RESULTS=$(B1_TOP) MACRO_LEFS=$(B1_LEF) MACRO_LIBS= \
  SLOW_LIBS='$(SLOW_LIBS) $(call B1_LIB,SS)' FAST_LIBS='$(FAST_LIBS) $(call B1_LIB,FF)'

$(eval $(call stamp,$(B1_TOP)/6_finish,$(B1_ECO) $(FLOW_LIBRARY) flow/$(TOP)/setup.tcl flow/$(TOP)/route.tcl \
  flow/$(TOP)/reports.tcl constraints/$(TOP).func.sdc constraints/$(TOP).b1.func.sdc flow/asap7.mk tools/tools.mk \
  $(B1_LEF) $(call B1_LIB,SS) $(call B1_LIB,FF),$(LAYOUT_DONT_USE),$(TOP_RESULTS)/6_finish.odb))
$(B1_TOP)/6_finish.odb: $(B1_TOP)/6_finish.inputs
	$(call NEED_A0,$(TOP))
	$(B1_TOP_ENV) $(LAYOUT) $(B1_TOP)/logs/6_finish.log $(B1_ECO) > /dev/null \
	  || { tail -20 $(B1_TOP)/logs/6_finish.log; exit 1; }
	@cat $(B1_TOP)/reports/b1.summary.txt

# GDS, as for A0: the technology file names the LEFs from the DEF's folder.
# $(call b1_gds,RESULTS,DESIGN,MACRO_LEFS,MACRO_GDS)
define b1_gds
$(1)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_LEF) $(CELL_LEFS) $(3)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(3) --reference-dir $(1)

$(1)/6_finish.gds: $(1)/6_finish.odb $(1)/klayout.lyt $(GDS_FILES) $(4)
	GDS_ALLOW_EMPTY='$(GDS_EMPTY)' klayout -zz -rd design_name=$(2) -rd in_def=$(1)/6_finish.def \
	  -rd in_files='$(GDS_FILES) $(4)' -rd seal_file= -rd layer_map= -rd out_file=$(1)/6_finish.part.gds \
	  -rd tech_file=$(1)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  > $(1)/logs/6_gds.log 2>&1 || { tail -20 $(1)/logs/6_gds.log; rm -f $(1)/6_finish.part.gds; exit 1; }
	mv $(1)/6_finish.part.gds $$@
endef
$(eval $(call b1_gds,$(B1_SECTOR),$(PARTITION),$(MACRO_LEFS),))
$(eval $(call b1_gds,$(B1_TOP),$(TOP),$(B1_LEF),$(B1_SECTOR)/6_finish.gds))

# Both B1 sign-off runs, one at a time and the partition first, since the
# top reads its report. Both run; the target fails if either failed.
b1-signoff: $(B1_SECTOR)/6_finish.gds $(B1_TOP)/6_finish.gds
	@failed=0; \
	signoff run signoff/$(PARTITION)_b1.toml --out $(B1_SIGNOFF_OUT)/$(PARTITION) -j $(SIGNOFF_THREADS) || failed=1; \
	signoff run signoff/$(TOP)_b1.toml --out $(B1_SIGNOFF_OUT)/$(TOP) -j $(SIGNOFF_THREADS) || failed=1; \
	exit $$failed

# share and distance of the ECO's changes at each level, from the DEFs
# $(call b1_changes,A0_DEF,B1_DEF,MORE_LEFS)
b1_changes = python3 scripts/eco_changes.py $(1) $(2) --lef $(CELL_LEFS) $(MACRO_LEFS) $(3)

b1-changes: $(B1_SECTOR)/6_finish.odb $(B1_TOP)/6_finish.odb
	@failed=0; \
	$(call b1_changes,build/$(PARTITION)/6_finish.def,$(B1_SECTOR)/6_finish.def) || failed=1; \
	$(call b1_changes,$(TOP_RESULTS)/6_finish.def,$(B1_TOP)/6_finish.def,$(B1_LEF)) || failed=1; \
	exit $$failed
