# The partition's abstract and timing view come from its own run.
top_LANE_LEF ?= $(BUILD)/rxeq_lane/rxeq_lane.lef
top_LANE_LIB ?= $(BUILD)/rxeq_lane/rxeq_lane_slow.lib

top_EXTRA_LEFS := $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_64x64.lef $(top_LANE_LEF)
top_EXTRA_LIBS := $(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib $(top_LANE_LIB)
