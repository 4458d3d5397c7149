# dr_top: synthesis against the tile's views, and the layout flow, one database a stage

TOP        := $(BUILD)/top
TOP_SYNTH  := $(SYNTH_DIR)/dr_top
# Synthesis and layout run in the TAP mode, whose free MBIST select times the functional and the MBIST
# paths into the SRAMs together; the other modes differ from it only by case analysis
TOP_SDC    := constraints/top/tap.sdc
TOP_SDCS   := $(wildcard constraints/top/*.sdc)
TOP_COMMON := flow/top/settings.tcl flow/common/open.tcl flow/common/save.tcl $(TOP_SDCS)

# The tile's views come from its own flow; TILE_VIEWS can name others of the same form
export TILE_VIEWS ?= $(TILE)/views
TILE_VIEW_FILES := $(TILE_VIEWS)/dr_tile.lef $(TILE_VIEWS)/dr_tile_SS.lib

# The tile is a macro here, so its own modules stay out of the top's synthesis
TOP_FILES       := $(call design_files,designs/top.json)
TILE_ONLY_FILES := $(filter rtl/dr_tile.sv rtl/dr_chain_cell.sv rtl/dr_refit_queue.sv rtl/dr_kalman%,$(TOP_FILES))
TOP_MACRO_LIBS  := $(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(TILE_VIEWS)/dr_tile_SS.lib

.PHONY: synth-top top-floorplan top-pins top-grid top-scan-swap top-boundary top-global-place top-scan-stitch \
        top-place top-place-repair top-scan-repair top-cts top-early check-floorplan-tile check-floorplan-top clean-top

synth-top: $(TOP_SYNTH)/netlist.v

$(TOP_SYNTH)/netlist.v: $(TOP_FILES) $(TOP_SDCS) $(TILE_VIEW_FILES) tools/synth.tcl designs/top.json
	$(call synthesize,dr_top,$(filter-out $(TILE_ONLY_FILES),$(TOP_FILES)),$(TOP_SDC),$(TOP_SYNTH),$(TOP_MACRO_LIBS))

top-floorplan:    $(TOP)/1_floorplan.odb
top-pins:         $(TOP)/2_pins.odb
top-grid:         $(TOP)/3_grid.odb
top-scan-swap:    $(TOP)/4_scan_swap.odb
top-boundary:     $(TOP)/5_boundary.odb
top-global-place: $(TOP)/6_global_place.odb
top-scan-stitch:  $(TOP)/7_scan_stitch.odb
top-place:        $(TOP)/8_place.odb
top-place-repair: $(TOP)/9_place_repair.odb
top-scan-repair:  $(TOP)/10_scan_repair.odb
top-cts:          $(TOP)/11_cts.odb

$(TOP)/1_floorplan.odb: $(TOP_SYNTH)/netlist.v $(TILE_VIEW_FILES) flow/top/floorplan.tcl $(TOP_COMMON)
	$(call pnr_stage,top,flow/top/floorplan.tcl,$<,$@,$(TOP_SDC))

$(TOP)/2_pins.odb: $(TOP)/1_floorplan.odb flow/top/pins.tcl $(TOP_COMMON)
	$(call pnr_stage,top,flow/top/pins.tcl,$<,$@,$(TOP_SDC))

$(TOP)/3_grid.odb: $(TOP)/2_pins.odb flow/top/power_grid.tcl $(TOP_COMMON)
	$(call pnr_stage,top,flow/top/power_grid.tcl,$<,$@,$(TOP_SDC))

$(TOP)/4_scan_swap.odb: $(TOP)/3_grid.odb flow/common/scan_swap.tcl $(TOP_COMMON)
	$(call pnr_stage,top,flow/common/scan_swap.tcl,$<,$@,$(TOP_SDC))

$(TOP)/5_boundary.odb: $(TOP)/4_scan_swap.odb flow/top/boundary.tcl $(TOP_COMMON)
	$(call pnr_stage,top,flow/top/boundary.tcl,$<,$@,$(TOP_SDC))

$(TOP)/6_global_place.odb: $(TOP)/5_boundary.odb flow/top/global_place.tcl $(TOP_COMMON)
	$(call pnr_stage,top,flow/top/global_place.tcl,$<,$@,$(TOP_SDC))

$(TOP)/7_scan_stitch.odb: $(TOP)/6_global_place.odb flow/top/scan_stitch.tcl $(TOP_COMMON)
	$(call pnr_stage,top,flow/top/scan_stitch.tcl,$<,$@,$(TOP_SDC))

$(TOP)/8_place.odb: $(TOP)/7_scan_stitch.odb flow/common/place.tcl flow/common/report_timing.tcl $(TOP_COMMON)
	$(call pnr_stage,top,flow/common/place.tcl,$<,$@,$(TOP_SDC))

$(TOP)/9_place_repair.odb: $(TOP)/8_place.odb flow/top/place_repair.tcl flow/common/report_timing.tcl $(TOP_COMMON)
	$(call pnr_stage,top,flow/top/place_repair.tcl,$<,$@,$(TOP_SDC))

$(TOP)/10_scan_repair.odb: $(TOP)/9_place_repair.odb flow/top/scan_repair.tcl flow/common/report_timing.tcl $(TOP_COMMON)
	$(call pnr_stage,top,flow/top/scan_repair.tcl,$<,$@,constraints/top/shift.sdc)

$(TOP)/11_cts.odb: $(TOP)/10_scan_repair.odb flow/common/cts.tcl flow/common/report_timing.tcl $(TOP_COMMON)
	$(call pnr_stage,top,flow/common/cts.tcl,$<,$@,$(TOP_SDC))

# constraints and taps of the placed top, in every mode
top-early: $(TOP)/10_scan_repair.odb
	signoff run signoff/top.toml --early $(TOP)/10_scan_repair.def -D tile_views=$(TILE_VIEWS)

# floorplan and scan targets of each placed level
CELL_LEF_ARGS := $(foreach vt,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

check-floorplan-tile: $(TILE)/7_place.odb
	python3 scripts/check_floorplan.py --level tile --def $(TILE)/7_place.def \
	    --settings flow/tile/settings.tcl $(CELL_LEF_ARGS)

check-floorplan-top: $(TOP)/10_scan_repair.odb
	python3 scripts/check_floorplan.py --level top --def $(TOP)/10_scan_repair.def \
	    --settings flow/top/settings.tcl --tile-def $(TILE)/7_place.def $(CELL_LEF_ARGS) \
	    --lef $(PLATFORM)/lef/fakeram_256x64.lef --lef $(TILE_VIEWS)/dr_tile.lef \
	    --bumps $(TOP)/bumps.toml signoff/top_bumps.toml

clean-top:
	rm -rf $(TOP)

# CI: both levels' design checks with mutants (CI_MUTANTS=0 leaves them out), flows, early sign-off and
# floorplan checks
.PHONY: ci
ci:
	python3 scripts/ci_steps.py
