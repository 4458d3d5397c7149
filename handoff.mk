# Hand-off views of the tile and of the top as a block for the chip: make handoff, into build/handoff

HANDOFF        := $(BUILD)/handoff
HANDOFF_WORK   := $(HANDOFF)/work
HANDOFF_LOGS   := $(HANDOFF)/logs
HANDOFF_TILE   := $(HANDOFF)/tile
HANDOFF_TOP    := $(HANDOFF)/top
HANDOFF_LEDGER := $(HANDOFF_WORK)/ledger.jsonl
HANDOFF_CORNERS := SS TT FF
TILE_MODES := func shift capture
TOP_MODES  := func mbist tap shift capture

# The layouts are read as they stand, by absolute path, which no flow rule matches, so that the hand-off
# never starts a flow stage; they will be rebuilt by their own targets
handoff_input = $(abspath $(1))

# $(call handoff_record,FILES,TARGET,LOG)
handoff_record = python3 scripts/handoff_manifest.py record --ledger $(HANDOFF_LEDGER) --target $(2) --log $(3) $(1)

# Every corner's timing view must give clk a minimum period within the period of the constraints that it
# was timed with, or the chip cannot clock the block at its rate
# $(call view_period,SDC,VIEWS)
view_period = python3 scripts/view_period.py --sdc $(1) $(2)

# Each level's final layout is copied once, with its dates, and every view is made from the copy: the
# flow rewrote the top while its parasitics were being extracted, and the views then mixed two layouts.
# The copies keep the stages' names, which the view scripts read.
HANDOFF_TILE_LAYOUT := $(HANDOFF_WORK)/layouts/tile/$(notdir $(TILE_FINAL))
HANDOFF_TOP_LAYOUT  := $(HANDOFF_WORK)/layouts/top/$(notdir $(TOP_FINAL))
HANDOFF_LAYOUT_FILES := $(HANDOFF_TILE_LAYOUT).def $(HANDOFF_TOP_LAYOUT).def
HANDOFF_LAYOUT_STAMPS := $(HANDOFF_LAYOUT_FILES:.def=.copied)

# $(call handoff_layout,LAYOUT,COPY)
define handoff_layout
	mkdir -p $(dir $(2))
	cp -p $(1).odb $(2).odb.part && cp -p $(1).def $(2).def.part
	test ! $(1).odb -nt $(2).odb.part && test ! $(1).def -nt $(2).def.part \
	    || { echo "$(1) was rewritten while it was copied"; rm -f $(2).*.part; exit 1; }
	mv $(2).odb.part $(2).odb && mv $(2).def.part $(2).def
	touch -r $$(ls -t $(1).odb $(1).def | head -1) $(2).copied
	$(call handoff_record,$(2).def,handoff-layouts,$(dir $(1))logs/$(notdir $(1)).log)
endef

.PHONY: handoff-layouts
handoff-layouts: $(HANDOFF_LAYOUT_STAMPS)

$(HANDOFF_TILE_LAYOUT).copied: $(call handoff_input,$(TILE_FINAL).def) $(call handoff_input,$(TILE_FINAL).odb)
	$(call handoff_layout,$(TILE_FINAL),$(HANDOFF_TILE_LAYOUT))

$(HANDOFF_TOP_LAYOUT).copied: $(call handoff_input,$(TOP_FINAL).def) $(call handoff_input,$(TOP_FINAL).odb)
	$(call handoff_layout,$(TOP_FINAL),$(HANDOFF_TOP_LAYOUT))

HANDOFF_TILE_FILES := $(addprefix $(HANDOFF_TILE)/dr_tile, .gds .lef .v \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(TILE_MODES),_$(mode).sdc))
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/dr_top, .gds .lef .v \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(TOP_MODES),_$(mode).sdc))

.PHONY: handoff handoff-tile-views handoff-tile-gds handoff-tile-spef handoff-tile-sdc \
        handoff-top-spef handoff-top-views handoff-top-netlist handoff-top-gds handoff-top-sdc clean-handoff

handoff: $(HANDOFF)/manifest.txt

$(HANDOFF)/manifest.txt: $(HANDOFF_LAYOUT_STAMPS) $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py write --ledger $(HANDOFF_LEDGER) --output $@ \
	    $(HANDOFF_LAYOUT_FILES) $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES)

# tile: LEF, netlist and timing views, written again from the final tile one corner a session, which must
# equal those that the top was built on
HANDOFF_TILE_VIEWS := $(dir $(HANDOFF_TILE_LAYOUT))views

handoff-tile-views: $(HANDOFF_TILE)/dr_tile.lef

$(HANDOFF_TILE)/dr_tile.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/dr_tile_$(corner).lib): $(HANDOFF_TILE)/dr_tile.lef ;

$(HANDOFF_TILE)/dr_tile.lef: $(HANDOFF_TILE_LAYOUT).copied flow/common/views.tcl $(TILE_COMMON) scripts/view_period.py
	mkdir -p $(HANDOFF_TILE) $(HANDOFF_LOGS)
	$(call pnr_script,tile,flow/common/views.tcl,$(HANDOFF_TILE_LAYOUT).odb,$(HANDOFF_LOGS)/tile_views_SS.log,$(TILE_VIEWS_SDC),SS)
	$(call pnr_script,tile,flow/common/views.tcl,$(HANDOFF_TILE_LAYOUT).odb,$(HANDOFF_LOGS)/tile_views_TT.log,$(TILE_VIEWS_SDC),TT)
	$(call pnr_script,tile,flow/common/views.tcl,$(HANDOFF_TILE_LAYOUT).odb,$(HANDOFF_LOGS)/tile_views_FF.log,$(TILE_VIEWS_SDC),FF)
	$(call view_period,$(TILE_VIEWS_SDC),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEWS)/dr_tile_$(corner).lib))
	for view in dr_tile.lef dr_tile.v $(foreach corner,$(HANDOFF_CORNERS),dr_tile_$(corner).lib); do \
	    cmp -s $(HANDOFF_TILE_VIEWS)/$$view $(TILE_VIEWS)/$$view \
	        || { echo "$(TILE_VIEWS)/$$view is not the final tile's: the top was built on other views"; exit 1; }; \
	    ln -f $(HANDOFF_TILE_VIEWS)/$$view $(HANDOFF_TILE)/$$view; \
	done
	$(call handoff_record,$(HANDOFF_TILE)/dr_tile.lef $(HANDOFF_TILE)/dr_tile.v,handoff-tile-views,$(HANDOFF_LOGS)/tile_views_SS.log)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_record,$(HANDOFF_TILE)/dr_tile_$(corner).lib,handoff-tile-views,$(HANDOFF_LOGS)/tile_views_$(corner).log) &&) true

# tile GDS over the cells' layouts
handoff-tile-gds: $(HANDOFF_TILE)/dr_tile.gds

$(HANDOFF_TILE)/dr_tile.gds: $(HANDOFF_TILE_LAYOUT).copied flow/common/gds.py
	mkdir -p $(HANDOFF_TILE) $(HANDOFF_LOGS) $(HANDOFF_WORK)
	klayout -zz -r flow/common/gds.py -rd def=$(HANDOFF_TILE_LAYOUT).def -rd gds=$@ \
	    -rd lefs=$(subst $(space),$(comma),$(TILE_LEFS)) -rd cells=$(subst $(space),$(comma),$(TILE_CELL_GDS)) \
	    -rd tech=$(PLATFORM)/KLayout/asap7.lyt > $(HANDOFF_LOGS)/tile_gds.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/tile_gds.log; exit 1; }
	tail -1 $(HANDOFF_LOGS)/tile_gds.log
	$(call handoff_record,$@,handoff-tile-gds,$(HANDOFF_LOGS)/tile_gds.log)

# Parasitics are sign-off's, as in the ECO stage: one extraction, written out for each corner
HANDOFF_TILE_SIGNOFF := $(HANDOFF_WORK)/signoff_tile

handoff-tile-spef: $(HANDOFF_TILE)/dr_tile_SS.spef

$(foreach corner,TT FF,$(HANDOFF_TILE)/dr_tile_$(corner).spef): $(HANDOFF_TILE)/dr_tile_SS.spef ;

$(HANDOFF_TILE)/dr_tile_SS.spef: $(HANDOFF_TILE_LAYOUT).copied signoff/tile.toml
	mkdir -p $(HANDOFF_TILE) $(HANDOFF_LOGS) $(HANDOFF_WORK)
	signoff run signoff/tile.toml --only parasitics -j $(THREADS) --out $(HANDOFF_TILE_SIGNOFF) \
	    -D tile_layout=$(HANDOFF_TILE_LAYOUT) > $(HANDOFF_LOGS)/tile_parasitics.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/tile_parasitics.log; exit 1; }
	tail -1 $(HANDOFF_LOGS)/tile_parasitics.log
	$(foreach corner,$(HANDOFF_CORNERS),ln -f $(HANDOFF_TILE_SIGNOFF)/parasitics/$(corner).spef $(HANDOFF_TILE)/dr_tile_$(corner).spef &&) true
	$(call handoff_record,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/dr_tile_$(corner).spef),handoff-tile-spef,$(HANDOFF_LOGS)/tile_parasitics.log)

# constraints of each mode, written whole from the final tile
handoff-tile-sdc: $(foreach mode,$(TILE_MODES),$(HANDOFF_TILE)/dr_tile_$(mode).sdc)

$(HANDOFF_TILE)/dr_tile_%.sdc: export FLOW_SDC_OUT = $@
$(HANDOFF_TILE)/dr_tile_%.sdc: $(HANDOFF_TILE_LAYOUT).copied constraints/tile/%.sdc flow/common/mode_sdc.tcl $(TILE_COMMON)
	$(call pnr_script,tile,flow/common/mode_sdc.tcl,$(HANDOFF_TILE_LAYOUT).odb,$(HANDOFF_LOGS)/tile_sdc_$*.log,constraints/tile/$*.sdc,SS)
	$(call handoff_record,$@,handoff-tile-sdc,$(HANDOFF_LOGS)/tile_sdc_$*.log)

# top parasitics, from sign-off as for the tile
HANDOFF_TOP_SIGNOFF := $(HANDOFF_WORK)/signoff_top

handoff-top-spef: $(HANDOFF_TOP)/dr_top_SS.spef

$(foreach corner,TT FF,$(HANDOFF_TOP)/dr_top_$(corner).spef): $(HANDOFF_TOP)/dr_top_SS.spef ;

$(HANDOFF_TOP)/dr_top_SS.spef: $(HANDOFF_TOP_LAYOUT).copied signoff/top.toml
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS) $(HANDOFF_WORK)
	signoff run signoff/top.toml --only parasitics -j $(THREADS) --out $(HANDOFF_TOP_SIGNOFF) \
	    -D top_layout=$(HANDOFF_TOP_LAYOUT) -D tile_views=$(TILE_VIEWS) > $(HANDOFF_LOGS)/top_parasitics.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/top_parasitics.log; exit 1; }
	tail -1 $(HANDOFF_LOGS)/top_parasitics.log
	$(foreach corner,$(HANDOFF_CORNERS),ln -f $(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef $(HANDOFF_TOP)/dr_top_$(corner).spef &&) true
	$(call handoff_record,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/dr_top_$(corner).spef),handoff-top-spef,$(HANDOFF_LOGS)/top_parasitics.log)

# top LEF, netlist and timing views, one corner a session, on those parasitics and with the tile's and the
# SRAM's Liberty of the corner
HANDOFF_TOP_VIEWS := $(HANDOFF_WORK)/top

handoff-top-views: $(HANDOFF_TOP)/dr_top.lef

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/dr_top_$(corner).lib): $(HANDOFF_TOP)/dr_top.lef ;
$(HANDOFF_TOP_VIEWS)/dr_top.v: $(HANDOFF_TOP)/dr_top.lef ;

$(HANDOFF_TOP)/dr_top.lef: export FLOW_VIEWS = $(HANDOFF_TOP_VIEWS)
$(HANDOFF_TOP)/dr_top.lef: export FLOW_SPEF = $(HANDOFF_TOP)
$(HANDOFF_TOP)/dr_top.lef: $(HANDOFF_TOP_LAYOUT).copied $(HANDOFF_TOP)/dr_top_SS.spef $(HANDOFF_TILE)/dr_tile.lef \
        flow/top/views.tcl flow/top/views.sdc $(TOP_COMMON) scripts/view_period.py
	mkdir -p $(HANDOFF_TOP_VIEWS) $(HANDOFF_LOGS)
	$(call pnr_script,top,flow/top/views.tcl,$(HANDOFF_TOP_LAYOUT).odb,$(HANDOFF_LOGS)/top_views_SS.log,flow/top/views.sdc,SS)
	$(call pnr_script,top,flow/top/views.tcl,$(HANDOFF_TOP_LAYOUT).odb,$(HANDOFF_LOGS)/top_views_TT.log,flow/top/views.sdc,TT)
	$(call pnr_script,top,flow/top/views.tcl,$(HANDOFF_TOP_LAYOUT).odb,$(HANDOFF_LOGS)/top_views_FF.log,flow/top/views.sdc,FF)
	$(call view_period,flow/top/views.sdc,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/dr_top_$(corner).lib))
	$(foreach view,dr_top.lef $(foreach corner,$(HANDOFF_CORNERS),dr_top_$(corner).lib),ln -f $(HANDOFF_TOP_VIEWS)/$(view) $(HANDOFF_TOP)/$(view) &&) true
	$(call handoff_record,$(HANDOFF_TOP)/dr_top.lef,handoff-top-views,$(HANDOFF_LOGS)/top_views_SS.log)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_record,$(HANDOFF_TOP)/dr_top_$(corner).lib,handoff-top-views,$(HANDOFF_LOGS)/top_views_$(corner).log) &&) true

# The netlist of the block: the tile's module ahead of the top's, which places it eight times. The SRAM
# stays a black box, as the kit gives no netlist of it.
handoff-top-netlist: $(HANDOFF_TOP)/dr_top.v

$(HANDOFF_TOP)/dr_top.v: $(HANDOFF_TILE)/dr_tile.lef $(HANDOFF_TOP)/dr_top.lef
	cat $(HANDOFF_TILE)/dr_tile.v $(HANDOFF_TOP_VIEWS)/dr_top.v > $@
	$(call handoff_record,$@,handoff-top-netlist,$(HANDOFF_LOGS)/top_views_SS.log)

# top GDS with the hand-off's tile merged in; the kit has no layout of the SRAM, which stays an empty cell
HANDOFF_TOP_LEFS := $(TILE_LEFS) $(PLATFORM)/lef/fakeram_256x64.lef $(abspath $(HANDOFF_TILE)/dr_tile.lef)
HANDOFF_TOP_CELL_GDS := $(TILE_CELL_GDS) $(abspath $(HANDOFF_TILE)/dr_tile.gds)

handoff-top-gds: $(HANDOFF_TOP)/dr_top.gds

$(HANDOFF_TOP)/dr_top.gds: $(HANDOFF_TOP_LAYOUT).copied $(HANDOFF_TILE)/dr_tile.gds $(HANDOFF_TILE)/dr_tile.lef \
        flow/common/gds.py
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	klayout -zz -r flow/common/gds.py -rd def=$(HANDOFF_TOP_LAYOUT).def -rd gds=$@ \
	    -rd lefs=$(subst $(space),$(comma),$(HANDOFF_TOP_LEFS)) -rd cells=$(subst $(space),$(comma),$(HANDOFF_TOP_CELL_GDS)) \
	    -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd allow_empty=fakeram_256x64 > $(HANDOFF_LOGS)/top_gds.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/top_gds.log; exit 1; }
	tail -1 $(HANDOFF_LOGS)/top_gds.log
	$(call handoff_record,$@,handoff-top-gds,$(HANDOFF_LOGS)/top_gds.log)

# constraints of each mode, written whole from the final top
handoff-top-sdc: $(foreach mode,$(TOP_MODES),$(HANDOFF_TOP)/dr_top_$(mode).sdc)

$(HANDOFF_TOP)/dr_top_%.sdc: export FLOW_SDC_OUT = $@
$(HANDOFF_TOP)/dr_top_%.sdc: $(HANDOFF_TOP_LAYOUT).copied constraints/top/%.sdc flow/common/mode_sdc.tcl $(TOP_COMMON)
	$(call pnr_script,top,flow/common/mode_sdc.tcl,$(HANDOFF_TOP_LAYOUT).odb,$(HANDOFF_LOGS)/top_sdc_$*.log,constraints/top/$*.sdc,SS)
	$(call handoff_record,$@,handoff-top-sdc,$(HANDOFF_LOGS)/top_sdc_$*.log)

clean-handoff:
	rm -rf $(HANDOFF)
