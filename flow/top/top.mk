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
        top-place top-place-repair top-scan-repair top-cts top-route top-eco top-gds top-equiv top-early \
        check-route-top check-floorplan-tile check-floorplan-top clean-top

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
top-route:        $(TOP)/12_route.odb
top-eco:          $(TOP)/13_eco.odb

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

$(TOP)/9_place_repair.odb: $(TOP)/8_place.odb flow/common/place_repair.tcl flow/common/report_timing.tcl $(TOP_COMMON)
	$(call pnr_stage,top,flow/common/place_repair.tcl,$<,$@,$(TOP_SDC))

$(TOP)/10_scan_repair.odb: $(TOP)/9_place_repair.odb flow/top/scan_repair.tcl flow/common/report_timing.tcl $(TOP_COMMON)
	$(call pnr_stage,top,flow/top/scan_repair.tcl,$<,$@,constraints/top/shift.sdc)

$(TOP)/11_cts.odb: $(TOP)/10_scan_repair.odb flow/top/cts.tcl flow/common/lockup_clock.tcl flow/common/vt_cap.tcl flow/common/report_timing.tcl $(TOP_COMMON)
	$(call pnr_stage,top,flow/top/cts.tcl,$<,$@,$(TOP_SDC))

$(TOP)/12_route.odb: $(TOP)/11_cts.odb flow/top/route.tcl flow/common/route.tcl flow/common/report_timing.tcl $(TOP_COMMON)
	$(call pnr_stage,top,flow/top/route.tcl,$<,$@,$(TOP_SDC))

# ECO on the routed top, against sign-off's parasitics of 12_route.def
# (signoff run signoff/top.toml --only slack --out $(TOP_ECO_SIGNOFF) -D top_layout=build/top/12_route)
TOP_ECO_SIGNOFF ?= $(BUILD)/flow_signoff/top
$(TOP)/13_eco.odb: export FLOW_ECO_SPEF := $(TOP_ECO_SIGNOFF)/parasitics
$(TOP)/13_eco.odb: export FLOW_ECO_CLOCK := flow/top/eco_clock.tcl
$(TOP)/13_eco.odb: export FLOW_ECO_LATE := flow/top/eco_port_clock.tcl flow/top/eco_cand_hold.tcl flow/top/eco_axi_clock.tcl \
        flow/top/eco_reset_hold.tcl flow/top/eco_sram_clock.tcl flow/top/eco_signal_slew.tcl
$(TOP)/13_eco.odb: $(TOP)/12_route.odb flow/common/eco.tcl flow/top/eco_clock.tcl flow/top/eco_port_clock.tcl \
        flow/top/eco_cand_hold.tcl \
        flow/top/eco_axi_clock.tcl flow/top/eco_reset_hold.tcl flow/top/eco_sram_clock.tcl \
        flow/top/eco_signal_slew.tcl flow/common/report_timing.tcl $(TOP_COMMON)
	$(call pnr_stage,top,flow/common/eco.tcl,$<,$@,$(TOP_SDC))

# The last database: the ECO's once it has run, else the routed one; each DEF comes with its database
TOP_FINAL := $(if $(wildcard $(TOP)/13_eco.odb),$(TOP)/13_eco,$(TOP)/12_route)
$(TOP)/%.def: $(TOP)/%.odb ;

check-route-top: $(TOP_FINAL).odb flow/common/check_route.py
	python3 flow/common/check_route.py --level top --stage $(TOP_FINAL) --pending signoff/pending

# GDS: the final top over the cells' and the tile's layouts; the kit has no layout of the SRAM
# The reader takes relative LEF paths from the DEF's folder, so the tile's views go by absolute path
TOP_CELL_GDS := $(TILE_CELL_GDS) $(abspath $(TILE_VIEWS)/dr_tile.gds)
TOP_LEFS     := $(TILE_LEFS) $(PLATFORM)/lef/fakeram_256x64.lef $(abspath $(TILE_VIEWS)/dr_tile.lef)

top-gds: $(TOP)/dr_top.gds

$(TOP)/dr_top.gds: $(TOP_FINAL).odb $(TILE_VIEWS)/dr_tile.gds flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd def=$(TOP_FINAL).def -rd gds=$@ \
	    -rd lefs=$(subst $(space),$(comma),$(TOP_LEFS)) -rd cells=$(subst $(space),$(comma),$(TOP_CELL_GDS)) \
	    -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd allow_empty=fakeram_256x64 > $(TOP)/logs/gds.log 2>&1 \
	    || { tail -20 $(TOP)/logs/gds.log; exit 1; }
	tail -1 $(TOP)/logs/gds.log

# equivalence of the final netlist with the RTL, the tile and the SRAM compared at their pins
TOP_SYNTH_RTL = $(addprefix $(TOP_SYNTH)/rtl/,$(notdir $(filter-out $(TILE_ONLY_FILES),$(TOP_FILES))))
$(TOP)/final.v: $(TOP_FINAL).odb flow/common/netlist.tcl
	$(call pnr_script,top,flow/common/netlist.tcl,$<,$(TOP)/logs/netlist.log,$(TOP_SDC),SS)

# The tiles' scan inputs are connected back to the scan_in ports, as in the RTL: the stitch feeds them
# from lockup latches, and the check holds scan off
TOP_EQUIV_PINS := u_tile_0.scan_in=scan_in[3:0] u_tile_1.scan_in=scan_in[7:4] u_tile_2.scan_in=scan_in[11:8] \
    u_tile_3.scan_in=scan_in[15:12] u_tile_4.scan_in=scan_in[19:16] u_tile_5.scan_in=scan_in[23:20] \
    u_tile_6.scan_in=scan_in[27:24] u_tile_7.scan_in=scan_in[31:28]

top-equiv: $(TOP)/final.v
	$(call equivalence,dr_top,$(TOP_SYNTH_RTL),$<,$(TOP_SYNTH)/stages,$(BUILD)/equiv/top,clk$(comma)jtag_tck,dr_tile fakeram_256x64,$(TOP_EQUIV_PINS),$(abspath $(TOP_MACRO_LIBS)))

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
