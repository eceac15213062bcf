# Outline of both levels, in whole sites (0.054 um) and rows (0.27 um)

# The lane is the outline fixed at RTL freeze: run R11's placed cells and macros, 11,237
# um2, at 56% of a core of 3,208 sites by 429 rows above the empty first row. Its width is
# a multiple of 0.432 um, as the west strip and the channels below. The spine is 79.92 um
# high: at 54 um, 2,697 nets crossed it beside lane column 0 against about 2,500
# horizontal tracks, and global routing kept 3,776 of overflow there (run R12). The west
# strip takes the width that keeps the die 2:1 within 0.02%, and holds the skid FIFO and
# port registers, which filled the strip's spine end to 63% (run R12).
LANE_SITES ?= 3208
LANE_ROWS ?= 430
SPINE_ROWS = 296

# Two rows of lanes, LANES / 2 columns; LANES is the top's parameter
LANES ?= 6
COLUMNS = $(shell expr $(LANES) / 2)

# The die has one row below the south lanes, which stays empty, because the supply rail
# on the die edge would lose its vias. The west strip and the channels are multiples of
# 0.432 um, the common pitch of the
# sites and of the M3 and M5 tracks, so that every lane in R0 has its pins on the top's
# tracks at the same offset
WEST_STRIP_SITES = 1656
CHANNEL_SITES = 144

microns = $(if $(1),$(shell python3 -c 'print(round($(1), 3))'))
export LANE_WIDTH := $(call microns,$(LANE_SITES) * 0.054)
export LANE_HEIGHT := $(call microns,$(LANE_ROWS) * 0.27)
export SPINE_HEIGHT := $(call microns,$(SPINE_ROWS) * 0.27)
export WEST_STRIP := $(call microns,$(WEST_STRIP_SITES) * 0.054)
export LANE_CHANNEL := $(call microns,$(CHANNEL_SITES) * 0.054)
export TOP_WIDTH := $(call microns,$(WEST_STRIP) + $(COLUMNS) * $(LANE_WIDTH) + ($(COLUMNS) - 1) * $(LANE_CHANNEL))
export TOP_HEIGHT := $(call microns,2 * $(LANE_HEIGHT) + $(SPINE_HEIGHT) + 0.27)
