# ASAP7 views, read in place from the installed platform

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Threshold flavours, primary first: R, L or SL
VT_FLAVOURS ?= R L

kit_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz)

# Slow corner for setup, fast corner for hold
SLOW_LIBS := $(call kit_libs,SS)
FAST_LIBS := $(call kit_libs,FF)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Register files: typical Liberty only, read after the cells because they are in ns
MACROS := fakeregfile_128x64 fakeregfile_32x46
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin, the
# fractional sizes crowd pin access, and scan flops come in by swap after
# the floorplan. Clock gates are only those the RTL places.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFASRHQN*

# In layout the scan flops may be sized, and no plain flop comes back.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFASRHQN* DFFHQN* DFFLQ* SDFL*

TIE_HIGH := TIEHIx1_ASAP7_75t_R H
TIE_LOW := TIELOx1_ASAP7_75t_R L

export PLATFORM_DIR SLOW_LIBS FAST_LIBS TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS
export DONT_USE LAYOUT_DONT_USE TIE_HIGH TIE_LOW
