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
