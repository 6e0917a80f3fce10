# ============================================================================
# tools.mk  Tool commands, libraries and canned recipes
# ============================================================================

THREADS      ?= 4

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck
MAP_TOOL     := yosys

# ----------------------------------------------------------------------------
# Kit views, used in place
# ----------------------------------------------------------------------------
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Vt flavours: RVT first, LVT where timing needs it. SLVT is left out to stay
# well under the SLVT share of the specification.
VT_TAGS      ?= R L

lib_groups    = AO_$(1)_nldm_211120 INVBUF_$(1)_nldm_220122 OA_$(1)_nldm_211120 SIMPLE_$(1)_nldm_211120
lib_files     = $(foreach vt,$(VT_TAGS), \
                  $(foreach group,$(call lib_groups,$(vt)VT_$(1)),$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz) \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

LIBS_SS      := $(call lib_files,SS)
LIBS_FF      := $(call lib_files,FF)
LIBS_TT      := $(call lib_files,TT)
MACRO_LIBS   := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_128x64.lef

# Wire values, tracks and extraction rules that the layout stages source
KIT_SETUP    := $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/rcx_patterns.rules
KIT_STREAM   := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Flops map to DFFHQN only, which have scan twins (SDFH). Scan flops and clock
# gates are placed by the flow or the RTL, never chosen by synthesis.
DONT_USE     ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS LIBS_SS LIBS_FF LIBS_TT MACRO_LIBS DONT_USE THREADS

# ----------------------------------------------------------------------------
# Tool versions, for the stage hashes
# ----------------------------------------------------------------------------
# Each is asked for once a make run, and only when a stage hash needs it. A
# tool that gives no version stops the build.
tool_version   = $(or $(shell $(1) 2>/dev/null | head -n 1),$(error no version from $(1)))

SYNTH_VERSION  = $(eval SYNTH_VERSION := $$(call tool_version,$(SYNTH_TOOL) --version))$(SYNTH_VERSION)
LAYOUT_VERSION = $(eval LAYOUT_VERSION := $$(call tool_version,$(LAYOUT_TOOL) --version))$(LAYOUT_VERSION)
STREAM_VERSION = $(eval STREAM_VERSION := $$(call tool_version,$(PYTHON_EXE) -c 'import klayout.db; print("klayout " + klayout.db.__version__)'))$(STREAM_VERSION)
TOOL_VERSIONS  = $(SYNTH_VERSION) $(LAYOUT_VERSION) $(STREAM_VERSION)
MAP_VERSION    = $(eval MAP_VERSION := $$(call tool_version,$(MAP_TOOL) -V))$(MAP_VERSION)

# ----------------------------------------------------------------------------
# synthesize: 1 top, 2 RTL files, 3 SDC, 4 output folder, 5 parameters
# ----------------------------------------------------------------------------
define synthesize
	@mkdir -p $(4)/logs $(4)/reports
	rm -rf $(4)/synth_stages
	SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_PARAMS="$(5)" \
	  $(SYNTH_TOOL) --run-record $(4)/logs/1_synth.record.json tools/synth.tcl \
	  > $(4)/logs/1_synth.log 2>&1 || { tail -20 $(4)/logs/1_synth.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# layout: 1 stage script, 2 level folder, 3 log name, 4 further variables
# ----------------------------------------------------------------------------
# The tool would read a .openroad file from HOME before the script. The stage
# hashes can't see it, so it is never read.
define layout
	@mkdir -p $(2)/logs $(2)/reports
	$(4) LEVEL_DIR=$(2) $(LAYOUT_TOOL) -no_init -exit -no_splash $(1) \
	  > $(2)/logs/$(3).log 2>&1 || { tail -30 $(2)/logs/$(3).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# simulate: 1 file list, 2 top, 3 seed, 4 log
# ----------------------------------------------------------------------------
define simulate
	@mkdir -p $(dir $(4))
	$(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) > $(4) 2>&1 \
	  || { tail -30 $(4); exit 1; }
endef

# ----------------------------------------------------------------------------
# equivalence: 1 top, 2 RTL files, 3 netlist, 4 synthesis stages, 5 work folder,
#              6 clocks (default clk)
# ----------------------------------------------------------------------------
comma := ,

# The checker refuses links and inputs in its working folder, so the inputs
# are copied one folder below a real work folder. Scan is held off and the
# scan outputs, which the RTL ties low, are taken off both sides. With
# several clocks the pulse guard is turned off, so crossings stay unchecked.
define equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(LIBS_SS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(5)/in/ref.v --findings $(5)/in/ref.findings $(2) > $(5)/ref.log 2>&1
	sed -e '/^ *output .*scan_out;/d' -e '/^ *scan_out,$$/d' -e '/^ *assign scan_out\[/d' $(3) > $(5)/in/net.v
	cp -r $(4) $(5)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIBS_SS) $(MACRO_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(or $(6),clk),'$(clock)'))]"; \
	  $(if $(word 2,$(6)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1200"; } > $(5)/job.yaml
	cd $(5) && $(EQUIV_TOOL) --config job.yaml > equivalence.log 2>&1 \
	  || { tail -30 equivalence.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Spare mapping of an ECO patch
# ----------------------------------------------------------------------------
# A command, not a recipe: the patch finder calls it between its own steps,
# with the patch module, the Liberty of the spare cells, the mapped netlist
# and a log as arguments.
MAP_PATCH    := tools/map_patch.sh
