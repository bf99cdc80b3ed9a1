# Build of the top level htf_top and of the partition views that it reads

TOP := htf_top
TOP_RESULTS := build/$(TOP)
PARTITION := htf_sector
VIEWS := build/views
TOP_THREADS ?= 4

# Runs of the top and the views take their own thread count.
$(TOP_RESULTS)/%: TOOL_THREADS = $(TOP_THREADS)
$(VIEWS)/%: TOOL_THREADS = $(TOP_THREADS)

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
TOP_RTL ?= $(filter-out $(call design_files,$(PARTITION)),$(call design_files,$(TOP)))

# The top's reset synchronizers need flops with an asynchronous reset.
TOP_DONT_USE := $(filter-out DFFASRHQN*,$(DONT_USE))

# The partition's latest saved stage, unless one is named
PARTITION_DB ?= $(lastword $(sort $(wildcard build/$(PARTITION)/[0-9]*.odb)))

VIEW_CORNERS := SS TT FF
PARTITION_LEF := $(VIEWS)/$(PARTITION).lef
PARTITION_LIB = $(VIEWS)/$(PARTITION)_$(1).lib

TOP_LAYOUT_ENV = BLOCK=$(TOP) RESULTS=$(TOP_RESULTS) \
  MACRO_LEFS=$(PARTITION_LEF) MACRO_LIBS=$(call PARTITION_LIB,SS)
TOP_FLOW := $(FLOW_LIBRARY) flow/htf_top/setup.tcl constraints/htf_top.func.sdc flow/asap7.mk tools/tools.mk \
  $(PARTITION_LEF) $(call PARTITION_LIB,SS)

.PHONY: views top-synth top-floorplan top-global_place top-place top-cts top-global_route top-route top-finish \
  top-gds top-signoff top-early top-early-synth top-clean

views: $(PARTITION_LEF) $(foreach corner,$(VIEW_CORNERS),$(call PARTITION_LIB,$(corner)))
top-synth: $(TOP_RESULTS)/1_synth.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-global_place: $(TOP_RESULTS)/3_1_global_place.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-global_route: $(TOP_RESULTS)/5_1_global_route.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-finish: $(TOP_RESULTS)/6_finish.odb
top-gds: $(TOP_RESULTS)/6_finish.gds

$(TOP_RESULTS)/logs $(TOP_RESULTS)/reports $(VIEWS)/logs:
	mkdir -p $@

# $(call stamp,FILE,INPUTS,SETTINGS[,READ]): FILE.inputs holds the
# checksums of the inputs and the settings, and is rewritten only when these
# change. READ are files that are taken as they stand and never made here.
define stamp
$(1).inputs: $(2) FORCE | $(dir $(1))logs
	@{ sha256sum $(2) $(4); echo '$(3)'; echo '$(TOOL_VERSIONS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# partition views
# The partition's database is read as it stands: its own flow makes it.
VIEW_INPUTS := flow/views/partition.tcl $(FLOW_LIBRARY) constraints/$(PARTITION).func.sdc flow/asap7.mk

NEED_PARTITION_DB = @test -n "$(PARTITION_DB)" || { echo "no saved stage of $(PARTITION): make place first"; exit 1; }

$(eval $(call stamp,$(PARTITION_LEF),$(VIEW_INPUTS),$(CELL_LEFS) $(MACRO_LEFS),$(PARTITION_DB)))
$(PARTITION_LEF): $(PARTITION_LEF).inputs
	$(NEED_PARTITION_DB)
	PARTITION=$(PARTITION) PARTITION_DB=$(PARTITION_DB) VIEWS=$(VIEWS) VIEW=lef \
	  $(LAYOUT) $(VIEWS)/logs/lef.log flow/views/partition.tcl > /dev/null \
	  || { tail -20 $(VIEWS)/logs/lef.log; exit 1; }

define view_rules
$(eval $(call stamp,$(call PARTITION_LIB,$(1)),$(VIEW_INPUTS),$(call kit_libs,$(1)) $(MACRO_LIBS),$(PARTITION_DB)))
$(call PARTITION_LIB,$(1)): $(call PARTITION_LIB,$(1)).inputs
	$$(NEED_PARTITION_DB)
	PARTITION=$(PARTITION) PARTITION_DB=$(PARTITION_DB) PARTITION_SDC=constraints/$(PARTITION).func.sdc \
	  VIEWS=$(VIEWS) VIEW=lib CORNER=$(1) CORNER_LIBS='$(call kit_libs,$(1))' \
	  $$(LAYOUT) $(VIEWS)/logs/$(1).log flow/views/partition.tcl > /dev/null \
	  || { tail -20 $(VIEWS)/logs/$(1).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(corner))))

# top synthesis, with the partition as a cell of its slow view
$(eval $(call stamp,$(TOP_RESULTS)/1_synth,$(TOP_RTL) tools/synth.tcl constraints/$(TOP).func.sdc flow/asap7.mk \
  $(PARTITION_LEF) $(call PARTITION_LIB,SS),$(SLOW_LIBS) $(TOP_DONT_USE)))
$(TOP_RESULTS)/1_synth.v: $(TOP_RESULTS)/1_synth.inputs | $(TOP_RESULTS)/reports
	mkdir -p $(TOP_RESULTS)/reports/1_synth
	SDC=constraints/$(TOP).func.sdc DONT_USE='$(TOP_DONT_USE)' \
	  MACRO_LEFS=$(PARTITION_LEF) MACRO_LIBS=$(call PARTITION_LIB,SS) \
	  $(SYNTHESIZE) $(TOP) $@ $(TOP_RESULTS)/reports/1_synth $(TOP_RTL) \
	  > $(TOP_RESULTS)/logs/1_synth.log 2>&1 || { tail -20 $(TOP_RESULTS)/logs/1_synth.log; exit 1; }

# floorplan, global placement with the scan stitch, repair and detailed placement
$(eval $(call stamp,$(TOP_RESULTS)/2_floorplan,$(TOP_RESULTS)/1_synth.v flow/stages/2_floorplan.tcl \
  flow/htf_top/floorplan.tcl $(TOP_FLOW),$(LAYOUT_DONT_USE)))
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/2_floorplan.inputs
	$(TOP_LAYOUT_ENV) $(LAYOUT) $(TOP_RESULTS)/logs/2_floorplan.log flow/stages/2_floorplan.tcl > /dev/null \
	  || { tail -20 $(TOP_RESULTS)/logs/2_floorplan.log; exit 1; }

$(eval $(call stamp,$(TOP_RESULTS)/3_1_global_place,$(TOP_RESULTS)/2_floorplan.odb \
  flow/htf_top/stages/3_1_global_place.tcl flow/htf_top/scan.tcl flow/htf_top/columns.tcl $(TOP_FLOW),$(LAYOUT_DONT_USE)))
$(TOP_RESULTS)/3_1_global_place.odb: $(TOP_RESULTS)/3_1_global_place.inputs
	$(TOP_LAYOUT_ENV) $(LAYOUT) $(TOP_RESULTS)/logs/3_1_global_place.log flow/htf_top/stages/3_1_global_place.tcl \
	  > /dev/null || { tail -20 $(TOP_RESULTS)/logs/3_1_global_place.log; exit 1; }

$(eval $(call stamp,$(TOP_RESULTS)/3_place,$(TOP_RESULTS)/3_1_global_place.odb flow/htf_top/stages/3_2_place.tcl \
  flow/htf_top/columns.tcl $(TOP_FLOW),$(LAYOUT_DONT_USE)))
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_place.inputs
	$(TOP_LAYOUT_ENV) $(LAYOUT) $(TOP_RESULTS)/logs/3_place.log flow/htf_top/stages/3_2_place.tcl > /dev/null \
	  || { tail -20 $(TOP_RESULTS)/logs/3_place.log; exit 1; }

# clock trees, routing and fill
# From the clock tree on, each corner reads the partition's own view beside
# the cells, and the stages time the slow and fast corners together.
TOP_CORNER_ENV = BLOCK=$(TOP) RESULTS=$(TOP_RESULTS) MACRO_LEFS=$(PARTITION_LEF) MACRO_LIBS= \
  SLOW_LIBS='$(SLOW_LIBS) $(call PARTITION_LIB,SS)' FAST_LIBS='$(FAST_LIBS) $(call PARTITION_LIB,FF)'
TOP_BUILT := $(TOP_FLOW) $(call PARTITION_LIB,FF) flow/htf_top/reports.tcl flow/htf_top/route.tcl

$(eval $(call stamp,$(TOP_RESULTS)/4_cts,$(TOP_RESULTS)/3_place.odb flow/htf_top/stages/4_cts.tcl \
  flow/htf_top/clock.tcl flow/htf_top/columns.tcl $(TOP_BUILT),$(LAYOUT_DONT_USE)))
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/4_cts.inputs
	$(TOP_CORNER_ENV) $(LAYOUT) $(TOP_RESULTS)/logs/4_cts.log flow/htf_top/stages/4_cts.tcl > /dev/null \
	  || { tail -20 $(TOP_RESULTS)/logs/4_cts.log; exit 1; }

# Constraints and taps of the placed top, before routing
top-early: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/$(TOP).toml -j $(TOP_THREADS) --out $(TOP_RESULTS)/early --early $(TOP_RESULTS)/3_place.def

# Constraints of the synthesized top, with the partition's views, for CI
top-early-synth: $(TOP_RESULTS)/1_synth.v views
	signoff run signoff/$(TOP).toml -j $(TOP_THREADS) --out $(TOP_RESULTS)/early_synth --early $(TOP_RESULTS)/1_synth.v

top-clean:
	rm -rf $(TOP_RESULTS) $(VIEWS)
