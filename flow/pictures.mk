# ============================================================================
# pictures.mk  Layout pictures of both levels for review
# ============================================================================

PICTURE_DIR    := $(BUILD)/pictures
PICTURE_DRAW   := flow/pictures/draw.py
IMG            := runs/img

LANE_UNITS     := u_logmag u_median u_floor u_chain u_tile_write u_bank_array u_tile_read u_repair
TOP_UNITS      := u_rfft_input u_tile_dealer u_tile_stage_upper u_tile_stage_lower u_collector u_flag_combiner u_reg_port \
                  u_regs

# Layers as the route stage of each level sets them
LANE_ROUTING   := -signal M2-M5 -clock M2-M5
TOP_ROUTING    := -signal M2-M7 -clock M6-M7

PICTURES_LANE  := $(foreach kind,placed clock routed congestion spares,$(IMG)/ifm_lane_$(kind).png)
PICTURES_TOP   := $(foreach kind,placed clock routed supply congestion spares,$(IMG)/ifm_top_$(kind).png)

.PHONY: pictures pictures-lane pictures-top picture-lane picture-routed-lane picture-clock-lane \
        picture-congestion-lane image-top image-routed-top image-supply-top image-clock-top \
        image-congestion-top

pictures:                pictures-lane pictures-top
pictures-lane:           $(PICTURES_LANE)
pictures-top:            $(PICTURES_TOP)
picture-lane:            $(IMG)/ifm_lane_placed.png
picture-routed-lane:     $(IMG)/ifm_lane_routed.png
picture-clock-lane:      $(IMG)/ifm_lane_clock.png
picture-congestion-lane: $(IMG)/ifm_lane_congestion.png
image-top:               $(IMG)/ifm_top_placed.png
image-routed-top:        $(IMG)/ifm_top_routed.png
image-supply-top:        $(IMG)/ifm_top_supply.png
image-clock-top:         $(IMG)/ifm_top_clock.png
image-congestion-top:    $(IMG)/ifm_top_congestion.png

# ----------------------------------------------------------------------------
# picture_table: 1 DEF, 2 table, 3 units, 4 further LEFs
# ----------------------------------------------------------------------------
define picture_table
	@mkdir -p $(dir $(2))
	PICTURE_DEF=$(1) PICTURE_TABLE=$(2) PICTURE_UNITS="$(3)" PICTURE_LEFS="$(4)" \
	  openroad -no_init -exit flow/pictures/extract.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# picture_heat: 1 placed DEF, 2 heat map, 3 routing layers, 4 further LEFs
# ----------------------------------------------------------------------------
define picture_heat
	@mkdir -p $(dir $(2))
	PICTURE_DEF=$(1) PICTURE_HEAT=$(2) PICTURE_ROUTING="$(3)" PICTURE_LEFS="$(4)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/pictures/congestion.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# picture_draw: 1 kind, 2 table, 3 picture, 4 further options, 5 further LEFs
# ----------------------------------------------------------------------------
define picture_draw
	@mkdir -p $(dir $(3)) $(PICTURE_DIR)/logs
	PICTURE_LEFS="$(5)" $(PYTHON_EXE) $(PICTURE_DRAW) $(1) $(2) $(3) $(4) \
	  > $(PICTURE_DIR)/logs/$(notdir $(3)).log 2>&1 || { tail -20 $(PICTURE_DIR)/logs/$(notdir $(3)).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
LANE_TABLE     := $(PICTURE_DIR)/ifm_lane/6_final.tab
LANE_HEAT      := $(PICTURE_DIR)/ifm_lane/5_cts_heat.csv

$(LANE_TABLE): $(LANE_DIR)/6_final.def flow/pictures/extract.tcl
	$(call picture_table,$<,$@,$(LANE_UNITS),)

# The flow's own congestion reports list overflowing cells only, so global
# route runs again on the placed tree for the whole map
$(LANE_HEAT): $(LANE_DIR)/5_cts.def flow/pictures/congestion.tcl
	$(call picture_heat,$<,$@,$(LANE_ROUTING),)

$(IMG)/ifm_lane_placed.png: $(LANE_TABLE) $(PICTURE_DRAW)
	$(call picture_draw,units,$<,$@,--stage 6_final)

$(IMG)/ifm_lane_clock.png: $(LANE_TABLE) $(LANE_DIR)/6_final.def $(PICTURE_DRAW)
	$(call picture_draw,clock,$<,$@,--stage 6_final --def $(LANE_DIR)/6_final.def)

$(IMG)/ifm_lane_routed.png: $(LANE_TABLE) $(LANE_DIR)/6_final.def $(PICTURE_DRAW)
	$(call picture_draw,layers,$<,$@,--stage 6_final --def $(LANE_DIR)/6_final.def --layers "M1 M2 M3 M4 M5" --panels)

$(IMG)/ifm_lane_spares.png: $(LANE_TABLE) $(LANE_DIR)/6_final.def $(SPARE_DIR)/ifm_lane_spares.txt $(PICTURE_DRAW)
	$(call picture_draw,spares,$<,$@,--stage 6_final --def $(LANE_DIR)/6_final.def --spares $(SPARE_DIR)/ifm_lane_spares.txt)

$(IMG)/ifm_lane_congestion.png: $(LANE_TABLE) $(LANE_HEAT) $(PICTURE_DRAW)
	$(call picture_draw,congestion,$<,$@,--stage 5_cts --heat $(LANE_HEAT) --log $(LANE_HEAT).log)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
TOP_TABLE      := $(PICTURE_DIR)/ifm_top/6_final.tab
TOP_HEAT       := $(PICTURE_DIR)/ifm_top/5_cts_heat.csv

$(TOP_TABLE): $(TOP_DIR)/6_final.def $(LANE_LEF) flow/pictures/extract.tcl
	$(call picture_table,$<,$@,$(TOP_UNITS),$(LANE_LEF))

$(TOP_HEAT): $(TOP_DIR)/5_cts.def $(LANE_LEF) flow/pictures/congestion.tcl
	$(call picture_heat,$<,$@,$(TOP_ROUTING),$(LANE_LEF))

$(IMG)/ifm_top_placed.png: $(TOP_TABLE) $(PICTURE_DRAW)
	$(call picture_draw,units,$<,$@,--stage 6_final)

$(IMG)/ifm_top_clock.png: $(TOP_TABLE) $(TOP_DIR)/6_final.def $(PICTURE_DRAW)
	$(call picture_draw,clock,$<,$@,--stage 6_final --def $(TOP_DIR)/6_final.def,$(LANE_LEF))

$(IMG)/ifm_top_routed.png: $(TOP_TABLE) $(TOP_DIR)/6_final.def $(PICTURE_DRAW)
	$(call picture_draw,layers,$<,$@,--stage 6_final --def $(TOP_DIR)/6_final.def --layers "M6 M7" \
	  --context "M2 M3 M4 M5",$(LANE_LEF))

$(IMG)/ifm_top_supply.png: $(TOP_TABLE) $(TOP_DIR)/6_final.def $(PICTURE_DRAW)
	$(call picture_draw,supply,$<,$@,--stage 6_final --def $(TOP_DIR)/6_final.def --layers "M8 M9" \
	  --panels,$(LANE_LEF))

$(IMG)/ifm_top_spares.png: $(TOP_TABLE) $(TOP_DIR)/6_final.def $(SPARE_DIR)/ifm_top_spares.txt $(PICTURE_DRAW)
	$(call picture_draw,spares,$<,$@,--stage 6_final --def $(TOP_DIR)/6_final.def \
	  --spares $(SPARE_DIR)/ifm_top_spares.txt,$(LANE_LEF))

$(IMG)/ifm_top_congestion.png: $(TOP_TABLE) $(TOP_HEAT) $(PICTURE_DRAW)
	$(call picture_draw,congestion,$<,$@,--stage 5_cts --heat $(TOP_HEAT) --log $(TOP_HEAT).log)

# ----------------------------------------------------------------------------
# ECO'd top: spares free and in use, and the ECO's wires
# ----------------------------------------------------------------------------
ECO_TABLE      := $(PICTURE_DIR)/ifm_top_eco/6_final.tab

.PHONY: picture-eco

picture-eco: $(IMG)/ifm_top_eco.png

$(ECO_TABLE): $(ECO_TOP)/6_final.def $(LANE_LEF) flow/pictures/extract.tcl
	$(call picture_table,$<,$@,$(TOP_UNITS),$(LANE_LEF))

$(IMG)/ifm_top_eco.png: $(ECO_TABLE) $(ECO_TOP)/6_final.def $(SPARE_DIR)/ifm_top_eco_spares.txt $(PICTURE_DRAW)
	$(call picture_draw,spares,$<,$@,--stage "the ECO" --def $(ECO_TOP)/6_final.def \
	  --spares $(SPARE_DIR)/ifm_top_eco_spares.txt,$(LANE_LEF))
