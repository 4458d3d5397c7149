# Layout pictures for the README, from each level's last DEF (make pictures)

PICTURE_TECH_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_PICTURE_DEF ?= $(TILE_FINAL_DEF)
TOP_PICTURE_DEF  ?= $(TOP_FINAL_DEF)

.PHONY: pictures

pictures: doc/pictures/tile.png doc/pictures/top.png

# $(call layout_picture,DEF,EXTRA_LEFS,PNG,WIDTH)
define layout_picture
	mkdir -p $(dir $(3))
	PICTURE_DEF=$(1) PICTURE_LEFS="$(PICTURE_TECH_LEFS) $(2)" PICTURE_OUT=$(3) PICTURE_WIDTH=$(4) \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/$(notdir $(3)).log 2>&1 \
	    || { tail -20 $(BUILD)/$(notdir $(3)).log; exit 1; }
endef

doc/pictures/tile.png: $(TILE_PICTURE_DEF) scripts/layout_picture.tcl
	$(call layout_picture,$<,,$@,500)

doc/pictures/top.png: $(TOP_PICTURE_DEF) scripts/layout_picture.tcl
	$(call layout_picture,$<,$(PLATFORM)/lef/fakeram_256x64.lef $(TILE_VIEWS)/dr_tile.lef,$@,900)
