# Scoring tile build settings

TILE := $(BUILD)/rce_tile

# RTL, as the design's description lists it
ifndef TILE_RTL
TILE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/rce_tile.json'))['files']))")
endif
# The band width comes from the package; BAND_WIDTH=N on make's command
# line overrides it for a trial synthesis only.
TILE_PARAMETERS := $(if $(BAND_WIDTH),BAND_WIDTH=$(BAND_WIDTH))

# Cells
# LVT carries the flops and most logic. SLVT serves the recursion, up to the
# specification's cap of 25% of the cells.
TILE_VT ?= L SL
TILE_TIE_HIGH := TIEHIx1_ASAP7_75t_L H
TILE_TIE_LOW := TIELOx1_ASAP7_75t_L L

# Constraints
# The flow times function mode, with scan_en left free.
TILE_SDC := constraints/rce_tile_func.sdc
TILE_SDC_FILES := constraints/rce_tile.sdc constraints/rce_tile_func.sdc constraints/rce_tile_shift.sdc
