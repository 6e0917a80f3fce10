# ============================================================================
# eco.mk  Release 1.2 ECO on the frozen top
# ============================================================================

ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_TOP       := $(ECO_DIR)/ifm_top
ECO_HASH      := $(ECO_TOP)/hash
ECO_PATCH     := eco/flag_count.patch
ECO_SOURCES   := $(sort $(wildcard rtl/*.v model/*.py tb/*.sv tb/models/*.v tests/cases/*/*.hex) \
                   tests/gen_cases.py design.json)
ECO_DESIGN    := $(ECO_DIR)/design.json
ECO_NETLIST   := $(ECO_TOP)/1_synth.v
ECO_EDITS     := $(ECO_TOP)/edits.tsv
ECO_FINAL     := $(foreach kind,odb def v,$(ECO_TOP)/6_final.$(kind))
ECO_TOP_RTL   := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-src eco-synth eco-edits eco-top eco-gds

eco-src:   $(ECO_DESIGN)
eco-synth: $(ECO_NETLIST)
eco-edits: $(ECO_EDITS)
eco-top:   $(ECO_FINAL)
eco-gds:   $(ECO_TOP)/6_final.gds

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The frozen sources are copied and the patch applied to the copy, so rtl/
# keeps building release 1.1. The copy's design file names the copy.
$(ECO_DIR)/hash/src.sha: $(ECO_SOURCES) $(ECO_PATCH) flow/eco/design_copy.py FORCE
	$(call stage_hash,)

$(ECO_DESIGN): $(ECO_DIR)/hash/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_SOURCES) | tar -xf - -C $(ECO_SRC)
	patch -p1 -s --batch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 flow/eco/design_copy.py design.json $(ECO_SRC) > $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL with the frozen script
# ----------------------------------------------------------------------------
$(ECO_HASH)/synth.sha: $(ECO_DIR)/hash/src.sha $(ECO_DESIGN) $(TOP_SDC_FILES) $(LANE_LIB_SS) tools/synth.tcl FORCE
	$(call stage_hash,$(VT_TAGS) $(DONT_USE))

$(ECO_NETLIST): private MACRO_LIBS += $(LANE_LIB_SS)
$(ECO_NETLIST): $(ECO_HASH)/synth.sha
	$(call synthesize,ifm_top,$(ECO_TOP_RTL),$(TOP_SDC),$(ECO_TOP),)

# ----------------------------------------------------------------------------
# Edit list: the routed 1.1 netlist against the new one
# ----------------------------------------------------------------------------
$(ECO_HASH)/edits.sha: $(ECO_NETLIST) $(TOP_DIR)/6_final.v $(LANE_LIB_SS) flow/eco/netlist_diff.py FORCE
	$(call stage_hash,$(VT_TAGS))

$(ECO_EDITS): $(ECO_HASH)/edits.sha
	@mkdir -p $(ECO_TOP)/logs
	python3 flow/eco/netlist_diff.py --routed $(TOP_DIR)/6_final.v --new $(ECO_NETLIST) \
	  --liberty $(LIBS_SS) $(MACRO_LIBS) $(LANE_LIB_SS) --hold scan_en=0 --edits $@ \
	  > $(ECO_TOP)/logs/edits.log 2>&1 || { cat $(ECO_TOP)/logs/edits.log; exit 1; }
	@cat $(ECO_TOP)/logs/edits.log

# ----------------------------------------------------------------------------
# ECO stage on the routed 1.1 top
# ----------------------------------------------------------------------------
# The start is the frozen top's final database, which make rebuilds from the
# frozen RTL and scripts.
$(ECO_HASH)/eco.sha: $(TOP_DIR)/6_final.odb $(ECO_EDITS) flow/eco/top_eco.tcl $(TOP_ROUTED) FORCE
	$(call stage_hash,)

$(ECO_TOP)/6_final.odb: $(ECO_HASH)/eco.sha
	$(call layout,flow/eco/top_eco.tcl,$(ECO_TOP),6_eco,$(TOP_VIEWS) ECO_START=../../ifm_top/6_final.odb \
	  ECO_EDITS=$(ECO_EDITS))

$(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v: $(ECO_TOP)/6_final.odb
	@test -f $@

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def flow/top/stream.py $(TOP_LANE_GDS)
	LANE_LEF=$(LANE_LEF) $(PYTHON_EXE) flow/top/stream.py $< $@ $(TOP_CELL_GDS) $(TOP_LANE_GDS) \
	  > $(ECO_TOP)/logs/6_stream.log 2>&1 || { tail -20 $(ECO_TOP)/logs/6_stream.log; exit 1; }

# ----------------------------------------------------------------------------
# Record of release 1.1
# ----------------------------------------------------------------------------
# The frozen RTL and scripts must still give the layouts of release 1.1 byte
# for byte. Their hashes are written beside the hand-off views and compared
# with the committed record. The files are read, never made here.
FROZEN_RECORD := handoff/release_1.1.sha256
FROZEN_FILES  := ifm_lane/6_final.def ifm_lane/6_final.gds ifm_top/6_final.def ifm_top/6_final.gds

.PHONY: frozen-record

frozen-record:
	@mkdir -p $(BUILD)/handoff
	@for file in $(FROZEN_FILES); do \
	  test -f $(BUILD)/$$file || { echo "FAIL  frozen_record  no $(BUILD)/$$file"; exit 1; }; \
	done
	@{ echo "# Layouts of release 1.1, written by make frozen-record from the frozen build"; \
	  cd $(BUILD) && sha256sum $(FROZEN_FILES); } > $(BUILD)/handoff/release_1.1.sha256
	@if cmp -s $(FROZEN_RECORD) $(BUILD)/handoff/release_1.1.sha256; then \
	  echo "PASS  frozen_record  $(words $(FROZEN_FILES)) files equal release 1.1"; \
	else \
	  diff $(FROZEN_RECORD) $(BUILD)/handoff/release_1.1.sha256 || true; \
	  echo "FAIL  frozen_record  the frozen build differs from release 1.1"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Names of the replaced cells, for the frozen table of the ECO's sign-off
# ----------------------------------------------------------------------------
.PHONY: eco-except

eco-except: $(ECO_EDITS)
	@awk -F'\t' '$$1 == "remove" { printf "%s\"%s\",", (n++ % 8 ? " " : "\n  "), $$2 } END { print "" }' $(ECO_EDITS)
