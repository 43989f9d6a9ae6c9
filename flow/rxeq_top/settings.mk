# The partition's abstract and timing views come from its own run.
top_LANE_VIEWS ?= $(BUILD)/rxeq_lane/final
top_LANE_LEF ?= $(top_LANE_VIEWS)/rxeq_lane.lef

SRAM_LEFS := $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
SRAM_LIBS := $(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib

top_EXTRA_LEFS := $(SRAM_LEFS) $(top_LANE_LEF)
top_EXTRA_LIBS := $(SRAM_LIBS) $(top_LANE_VIEWS)/rxeq_lane_slow.lib
top_FAST_EXTRA_LIBS := $(SRAM_LIBS) $(top_LANE_VIEWS)/rxeq_lane_fast.lib
top_TYPICAL_EXTRA_LIBS := $(SRAM_LIBS) $(top_LANE_VIEWS)/rxeq_lane_typical.lib
top_GDS_FILES := $(top_LANE_VIEWS)/rxeq_lane.gds
