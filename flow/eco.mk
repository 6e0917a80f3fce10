# ============================================================================
# eco.mk  Release 2.2 ECO: patched sources, synthesis and edit lists
# ============================================================================

ECO_DIR         := $(BUILD)/eco
ECO_SRC         := $(ECO_DIR)/src
ECO_TOP         := $(ECO_DIR)/ifm_top
ECO_PATCH       := eco/repair_off.patch
ECO_DESIGN      := $(ECO_DIR)/design.json
ECO_NETLIST     := $(ECO_TOP)/1_synth.v
ECO_TOP_RTL     := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

# Every file of the source folders is copied, so the patch may change or add
# any of them.
ECO_SOURCES     := $(sort $(shell find rtl model tb tests -type f ! -name '*.pyc' ! -path '*/__pycache__/*' \
                                 ! -path '*/obj_dir/*') design.json)

.PHONY: eco-src eco-synth

eco-src:   $(ECO_DESIGN)
eco-synth: $(ECO_NETLIST)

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
