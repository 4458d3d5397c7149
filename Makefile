# Roseburg-DR build: synthesis and the layout flow of each level
SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD     := build
SYNTH_DIR := $(BUILD)/synth
PLATFORM  := $(FLOW_HOME)/platforms/asap7

# RTL files of a level, from its design description (packages first)
design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

.PHONY: all synth-tile tile-floorplan tile-pins tile-grid tile-scan-swap tile-global-place \
        tile-scan-stitch tile-place tile-cts tile-route tile-views tile-equiv-synth tile-equiv clean-tile

all: tile-views

# tile synthesis
TILE_FILES := $(call design_files,designs/tile.json)
TILE_SDC   := constraints/tile/func.sdc
TILE_SDCS  := $(wildcard constraints/tile/*.sdc)
TILE_SYNTH := $(SYNTH_DIR)/dr_tile

synth-tile: $(TILE_SYNTH)/netlist.v

$(TILE_SYNTH)/netlist.v: $(TILE_FILES) $(TILE_SDCS) tools/synth.tcl designs/tile.json
	$(call synthesize,dr_tile,$(TILE_FILES),$(TILE_SDC),$(TILE_SYNTH),)

# tile layout, one database a stage
TILE        := $(BUILD)/tile
TILE_COMMON := flow/tile/settings.tcl flow/common/open.tcl flow/common/save.tcl $(TILE_SDCS)

tile-floorplan:    $(TILE)/1_floorplan.odb
tile-pins:         $(TILE)/2_pins.odb
tile-grid:         $(TILE)/3_grid.odb
tile-scan-swap:    $(TILE)/4_scan_swap.odb
tile-global-place: $(TILE)/5_global_place.odb
tile-scan-stitch:  $(TILE)/6_scan_stitch.odb
tile-place:        $(TILE)/7_place.odb
tile-cts:          $(TILE)/8_cts.odb
tile-route:        $(TILE)/9_route.odb

$(TILE)/1_floorplan.odb: $(TILE_SYNTH)/netlist.v flow/tile/floorplan.tcl $(TILE_COMMON)
	$(call pnr_stage,tile,flow/tile/floorplan.tcl,$<,$@,$(TILE_SDC))

$(TILE)/2_pins.odb: $(TILE)/1_floorplan.odb flow/tile/pins.tcl $(TILE_COMMON)
	$(call pnr_stage,tile,flow/tile/pins.tcl,$<,$@,$(TILE_SDC))

$(TILE)/3_grid.odb: $(TILE)/2_pins.odb flow/tile/power_grid.tcl $(TILE_COMMON)
	$(call pnr_stage,tile,flow/tile/power_grid.tcl,$<,$@,$(TILE_SDC))

$(TILE)/4_scan_swap.odb: $(TILE)/3_grid.odb flow/common/scan_swap.tcl $(TILE_COMMON)
	$(call pnr_stage,tile,flow/common/scan_swap.tcl,$<,$@,$(TILE_SDC))

$(TILE)/5_global_place.odb: $(TILE)/4_scan_swap.odb flow/common/global_place.tcl $(TILE_COMMON)
	$(call pnr_stage,tile,flow/common/global_place.tcl,$<,$@,$(TILE_SDC))

$(TILE)/6_scan_stitch.odb: $(TILE)/5_global_place.odb flow/common/scan_stitch.tcl $(TILE_COMMON)
	$(call pnr_stage,tile,flow/common/scan_stitch.tcl,$<,$@,$(TILE_SDC))

$(TILE)/7_place.odb: $(TILE)/6_scan_stitch.odb flow/common/place.tcl flow/common/report_timing.tcl $(TILE_COMMON)
	$(call pnr_stage,tile,flow/common/place.tcl,$<,$@,$(TILE_SDC))

$(TILE)/8_cts.odb: $(TILE)/7_place.odb flow/common/cts.tcl flow/common/report_timing.tcl $(TILE_COMMON)
	$(call pnr_stage,tile,flow/common/cts.tcl,$<,$@,$(TILE_SDC))

$(TILE)/9_route.odb: $(TILE)/8_cts.odb flow/common/route.tcl flow/common/report_timing.tcl $(TILE_COMMON)
	$(call pnr_stage,tile,flow/common/route.tcl,$<,$@,$(TILE_SDC))

# abstract and timing views for the top, one session a corner, from the routed tile
TILE_VIEWS_FROM ?= $(TILE)/9_route.odb

tile-views: $(TILE)/views/dr_tile.lef

$(TILE)/views/dr_tile.lef: $(TILE_VIEWS_FROM) flow/common/views.tcl $(TILE_COMMON)
	$(call pnr_script,tile,flow/common/views.tcl,$<,$(TILE)/logs/views_SS.log,$(TILE_SDC),SS)
	$(call pnr_script,tile,flow/common/views.tcl,$<,$(TILE)/logs/views_TT.log,$(TILE_SDC),TT)
	$(call pnr_script,tile,flow/common/views.tcl,$<,$(TILE)/logs/views_FF.log,$(TILE_SDC),FF)

# equivalence of the synthesized and of the routed netlist with the RTL
tile-equiv-synth: $(TILE_SYNTH)/netlist.v
	$(call equivalence,dr_tile,$(TILE_FILES),$<,$(TILE_SYNTH)/stages,$(BUILD)/equiv/tile_synth)

tile-equiv: $(TILE)/views/dr_tile.lef
	$(call equivalence,dr_tile,$(TILE_FILES),$(TILE)/views/dr_tile.v,$(TILE_SYNTH)/stages,$(BUILD)/equiv/tile)

clean-tile:
	rm -rf $(TILE)

# the top level's own rules
-include flow/top/top.mk
