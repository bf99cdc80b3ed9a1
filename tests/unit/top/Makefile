# Smoke bench of htf_top, built with Verilator and run once
#
#   make -C tests/unit/top            build and run against rtl/
#   make -C tests/unit/top SECTOR=..  replace the partition sources

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/rtl_top/smoke
JOBS ?= 2

TOP_UNITS := top reset_sync skid_buffer window_timer distributor track_selector \
  track_fifo axi_slave config bus_stage status_stage
TOP_SOURCES := $(foreach unit,$(TOP_UNITS),$(ROOT)/rtl/htf_$(unit).sv)
SECTOR ?= $(filter-out $(TOP_SOURCES),$(wildcard $(ROOT)/rtl/*.sv)) \
  $(wildcard $(ROOT)/models/*.v) $(ROOT)/tests/unit/sector/ICGx1_ASAP7_75t_R.v

.PHONY: run clean

run: $(BUILD)/Vtb_htf_top_smoke
	$(BUILD)/Vtb_htf_top_smoke | tee $(BUILD)/smoke.log
	grep -q "^PASS htf_top smoke" $(BUILD)/smoke.log

$(BUILD)/Vtb_htf_top_smoke: tb_htf_top_smoke.sv $(TOP_SOURCES) $(SECTOR)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_htf_top_smoke --Mdir $(BUILD) -o Vtb_htf_top_smoke \
	  tb_htf_top_smoke.sv $(TOP_SOURCES) $(SECTOR)

clean:
	rm -rf $(BUILD)
