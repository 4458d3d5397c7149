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
        tile-scan-stitch tile-place tile-place-repair tile-cts tile-route tile-eco tile-views tile-gds \
        check-route-tile tile-equiv-synth tile-equiv clean-tile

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
tile-place-repair: $(TILE)/8_place_repair.odb
tile-cts:          $(TILE)/9_cts.odb
tile-route:        $(TILE)/10_route.odb
tile-eco:          $(TILE)/11_eco.odb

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

# 7_place keeps the unrepaired placement, whose timing is the RTL's own figure
$(TILE)/7_place.odb: $(TILE)/6_scan_stitch.odb flow/common/place.tcl flow/common/report_timing.tcl $(TILE_COMMON)
	$(call pnr_stage,tile,flow/common/place.tcl,$<,$@,$(TILE_SDC))

$(TILE)/8_place_repair.odb: $(TILE)/7_place.odb flow/common/place_repair.tcl flow/common/report_timing.tcl $(TILE_COMMON)
	$(call pnr_stage,tile,flow/common/place_repair.tcl,$<,$@,$(TILE_SDC))

$(TILE)/9_cts.odb: $(TILE)/8_place_repair.odb flow/common/cts.tcl flow/common/lockup_clock.tcl flow/common/scan_leaves.tcl flow/common/vt_cap.tcl flow/common/report_timing.tcl $(TILE_COMMON)
	$(call pnr_stage,tile,flow/common/cts.tcl,$<,$@,$(TILE_SDC))

$(TILE)/10_route.odb: $(TILE)/9_cts.odb flow/common/route.tcl flow/common/report_timing.tcl $(TILE_COMMON)
	$(call pnr_stage,tile,flow/common/route.tcl,$<,$@,$(TILE_SDC))

# ECO on the routed tile, against sign-off's parasitics of 10_route.def
# (signoff run signoff/tile.toml --only slack --out $(TILE_ECO_SIGNOFF) -D tile_layout=build/tile/10_route)
TILE_ECO_SIGNOFF ?= $(BUILD)/flow_signoff/tile
$(TILE)/11_eco.odb: export FLOW_ECO_SPEF := $(TILE_ECO_SIGNOFF)/parasitics
$(TILE)/11_eco.odb: $(TILE)/10_route.odb flow/common/eco.tcl flow/common/report_timing.tcl $(TILE_COMMON)
	$(call pnr_stage,tile,flow/common/eco.tcl,$<,$@,$(TILE_SDC))

# The last database: the ECO's once it has run, else the routed one; each DEF comes with its database
TILE_FINAL := $(if $(wildcard $(TILE)/11_eco.odb),$(TILE)/11_eco,$(TILE)/10_route)
$(TILE)/%.def: $(TILE)/%.odb ;

# slack and router violations of the final tile, with the misses that signoff/pending lists
check-route-tile: $(TILE_FINAL).odb flow/common/check_route.py
	python3 flow/common/check_route.py --level tile --stage $(TILE_FINAL) --pending signoff/pending

# abstract and timing views for the top, one session a corner, from the final tile, without port drivers
TILE_VIEWS_FROM ?= $(TILE_FINAL).odb
TILE_VIEWS_SDC  := constraints/tile/views.sdc

tile-views: $(TILE)/views/dr_tile.lef

$(TILE)/views/dr_tile.lef: $(TILE_VIEWS_FROM) flow/common/views.tcl $(TILE_COMMON)
	$(call pnr_script,tile,flow/common/views.tcl,$<,$(TILE)/logs/views_SS.log,$(TILE_VIEWS_SDC),SS)
	$(call pnr_script,tile,flow/common/views.tcl,$<,$(TILE)/logs/views_TT.log,$(TILE_VIEWS_SDC),TT)
	$(call pnr_script,tile,flow/common/views.tcl,$<,$(TILE)/logs/views_FF.log,$(TILE_VIEWS_SDC),FF)

# GDS: the final tile over the cells' layouts, beside the views for the top
TILE_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
comma := ,
empty :=
space := $(empty) $(empty)

tile-gds: $(TILE)/views/dr_tile.gds

$(TILE)/views/dr_tile.gds: $(TILE_FINAL).odb flow/common/gds.py
	mkdir -p $(dir $@)
	klayout -zz -r flow/common/gds.py -rd def=$(TILE_FINAL).def -rd gds=$@ \
	    -rd lefs=$(subst $(space),$(comma),$(TILE_LEFS)) -rd cells=$(subst $(space),$(comma),$(TILE_CELL_GDS)) \
	    -rd tech=$(PLATFORM)/KLayout/asap7.lyt > $(TILE)/logs/gds.log 2>&1 || { tail -20 $(TILE)/logs/gds.log; exit 1; }
	tail -1 $(TILE)/logs/gds.log

# equivalence of the synthesized and of the routed netlist with the RTL
# (against the copy of the RTL that the synthesis read)
TILE_SYNTH_RTL = $(addprefix $(TILE_SYNTH)/rtl/,$(notdir $(TILE_FILES)))

tile-equiv-synth: $(TILE_SYNTH)/netlist.v
	$(call equivalence,dr_tile,$(TILE_SYNTH_RTL),$<,$(TILE_SYNTH)/stages,$(BUILD)/equiv/tile_synth)

tile-equiv: $(TILE)/views/dr_tile.lef
	$(call equivalence,dr_tile,$(TILE_SYNTH_RTL),$(TILE)/views/dr_tile.v,$(TILE_SYNTH)/stages,$(BUILD)/equiv/tile)

clean-tile:
	rm -rf $(TILE)

# the top level's own rules
-include flow/top/top.mk

# final layouts for the project's own checks
TILE_FINAL_DEF := $(TILE_FINAL).def
TOP_FINAL_DEF  := $(TOP_FINAL).def
-include verify/verify.mk
-include tests/bench.mk
-include doc/pictures.mk

# hand-off views for the chip
include handoff.mk

# whole sign-off of both levels
include signoff.mk
