# ============================================================================
# eco.mk  Release 2.2 ECO: patched sources, synthesis and edit lists
# ============================================================================

ECO_DIR         := $(BUILD)/eco
ECO_SRC         := $(ECO_DIR)/src
ECO_TOP         := $(ECO_DIR)/ifm_top
ECO_TRIAL       := $(ECO_DIR)/trial
ECO_PATCH       := eco/repair_off.patch
ECO_DESIGN      := $(ECO_DIR)/design.json
ECO_NETLIST     := $(ECO_TOP)/1_synth.v
ECO_TOP_RTL     := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_BASE        := $(TOP_DIR)/6_final.v
ECO_BASE_DEF    := $(TOP_DIR)/6_final.def
ECO_EDITS       := $(ECO_TOP)/edits.tsv
ECO_TRIAL_EDITS := $(ECO_TRIAL)/edits.tsv
ECO_LIBERTY     := $(LIBS_SS) $(MACRO_LIBS) $(LANE_LIB_SS)

# The trial patch goes in front of read data bit 0 of the register block
ECO_TRIAL_PIN   := u_regs.rdata[0] D

# Every file of the source folders is copied, so the patch may change or add
# any of them.
ECO_SOURCES     := $(sort $(shell find rtl model tb tests -type f ! -name '*.pyc' ! -path '*/__pycache__/*' \
                                 ! -path '*/obj_dir/*') design.json)

.PHONY: eco-src eco-synth eco-edits eco-trial-edits

eco-src:         $(ECO_DESIGN)
eco-synth:       $(ECO_NETLIST)
eco-edits:       $(ECO_EDITS)
eco-trial-edits: $(ECO_TRIAL_EDITS)

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# rtl/ keeps building release 2.1. The patch must apply exactly, and the
# copy's design file, patched with it, names the copy.
$(ECO_DIR)/hash/src.sha: $(ECO_SOURCES) $(ECO_PATCH) flow/eco/design_copy.py FORCE
	$(call stage_hash,)

$(ECO_DESIGN): $(ECO_DIR)/hash/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	@printf '%s\n' $(ECO_SOURCES) > $(ECO_DIR)/sources.txt
	tar -cf - -T $(ECO_DIR)/sources.txt | tar -xf - -C $(ECO_SRC)
	patch -p1 -s --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 flow/eco/design_copy.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.new
	mv -f $@.new $@

$(ECO_TOP_RTL): $(ECO_DESIGN)
	@test -f $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL with the frozen script
# ----------------------------------------------------------------------------
$(ECO_TOP)/hash/synth.sha: $(ECO_TOP_RTL) $(TOP_SDC_FILES) $(LANE_LIB_SS) $(KIT_HASH) tools/synth.tcl FORCE
	$(call stage_hash,$(LANE_VIEWS))

$(ECO_NETLIST): private MACRO_LIBS += $(LANE_LIB_SS)
$(ECO_NETLIST): $(ECO_TOP)/hash/synth.sha
	$(call synthesize,ifm_top,$(ECO_TOP_RTL),$(TOP_SDC),$(ECO_TOP),)

# ----------------------------------------------------------------------------
# Edit list: the routed base against the new netlist
# ----------------------------------------------------------------------------
# The base is the frozen top's final netlist with its spares, which make
# rebuilds from the frozen RTL and scripts, and its DEF gives the places
# that choose among base nets of one function. The patch is mapped onto the
# spare functions.
$(ECO_TOP)/hash/edits.sha: $(ECO_NETLIST) $(ECO_BASE) $(ECO_BASE_DEF) $(LANE_LIB_SS) $(KIT_HASH) \
                           flow/eco/patch_map.py $(MAP_PATCH) FORCE
	$(call stage_hash,$(ECO_LIBERTY) $(MAP_VERSION))

$(ECO_EDITS): $(ECO_TOP)/hash/edits.sha
	@mkdir -p $(ECO_TOP)/logs
	python3 flow/eco/patch_map.py --base $(ECO_BASE) --def $(ECO_BASE_DEF) --new $(ECO_NETLIST) --liberty $(ECO_LIBERTY) \
	  --hold scan_en=0 --mapper $(MAP_PATCH) --work $(ECO_TOP)/patch --edits $@ \
	  > $(ECO_TOP)/logs/edits.log 2>&1 || { cat $(ECO_TOP)/logs/edits.log; exit 1; }
	@cat $(ECO_TOP)/logs/edits.log

# ----------------------------------------------------------------------------
# Trial edit list: two spare inverters in series, function unchanged
# ----------------------------------------------------------------------------
$(ECO_TRIAL)/hash/edits.sha: $(ECO_BASE) $(LANE_LIB_SS) $(KIT_HASH) flow/eco/patch_map.py FORCE
	$(call stage_hash,$(ECO_LIBERTY) $(ECO_TRIAL_PIN))

$(ECO_TRIAL_EDITS): $(ECO_TRIAL)/hash/edits.sha
	@mkdir -p $(ECO_TRIAL)/logs
	python3 flow/eco/patch_map.py --base $(ECO_BASE) --liberty $(ECO_LIBERTY) --hold scan_en=0 \
	  --trial '$(word 1,$(ECO_TRIAL_PIN))' $(word 2,$(ECO_TRIAL_PIN)) --edits $@ \
	  > $(ECO_TRIAL)/logs/edits.log 2>&1 || { cat $(ECO_TRIAL)/logs/edits.log; exit 1; }
	@cat $(ECO_TRIAL)/logs/edits.log
