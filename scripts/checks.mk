# ============================================================================
# checks.mk  Own checks and the full sign-off run
# ============================================================================

CHECK_DIR          := $(BUILD)/checks
CELL_MODEL_DIR     := $(PLATFORM_DIR)/verilog/stdcell
CHECK_CELL_DIR     := $(CHECK_DIR)/cells

# Latest database and netlist of each level
TOP_FINAL_DB       := $(TOP_DIR)/6_final.odb
LANE_CHECK_DB      ?= $(firstword $(wildcard $(LANE_DIR)/6_final.odb $(LANE_DIR)/5_cts.odb $(LANE_DIR)/4_dplace.odb) \
                        $(LANE_DIR)/3_place.odb)
TOP_CHECK_DB       ?= $(firstword $(wildcard $(TOP_DIR)/6_final.odb $(TOP_DIR)/5_cts.odb $(TOP_DIR)/4_dplace.odb) \
                        $(TOP_DIR)/3_place.odb)
SCAN_LANE_NETLIST  ?= $(firstword $(wildcard $(LANE_DIR)/6_final.v) $(LANE_DIR)/3_place.v)
SCAN_TOP_NETLIST   ?= $(TOP_DIR)/6_final.v

X_RESET_RTL        ?= $(sort $(wildcard rtl/*.v))

# Core clock period of the simulations, as the design file gives it
CORE_PERIOD_NS     := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"))')

.PHONY: checks x-after-reset throughput-worst bench-extra scan-shift scan-shift-lane scan-shift-top layout-shares \
        layout-shares-one clock-targets flat-timing flat-views flat-level signoff signoff-build signoff-lane signoff-top \
        signoff-top_eco \
        targets-top

checks: x-after-reset throughput-worst bench-extra targets-top scan-shift layout-shares clock-targets flat-timing

# ----------------------------------------------------------------------------
# Cell models for netlist simulation
# ----------------------------------------------------------------------------
# The kit ships behavioural models for RVT only. Copies for the other Vts are
# made here by renaming the cells, and the primitives they share are guarded
# in the originals, so all copies can be compiled together.
CELL_MODELS        := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
CHECK_CELL_MODELS  := $(foreach vt,R L SL,$(foreach model,$(CELL_MODELS),$(CHECK_CELL_DIR)/$(vt)/$(notdir $(model))))

$(CHECK_CELL_DIR)/%.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(patsubst %/,%,$(dir $*))/g' $(CELL_MODEL_DIR)/$(notdir $@) > $@

# ----------------------------------------------------------------------------
# Four-state simulation after reset
# ----------------------------------------------------------------------------
x-after-reset:
	@mkdir -p $(CHECK_DIR)/x_after_reset
	printf '%s\n' $(X_RESET_RTL) tb/models/fakeram_256x64.v tb/models/fakeram7_128x64.v \
	  $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/x_after_reset_tb.v > $(CHECK_DIR)/x_after_reset/files.f
	$(call simulate,$(CHECK_DIR)/x_after_reset/files.f,x_after_reset_tb,1,$(CHECK_DIR)/x_after_reset/sim.log)
	@grep -E '^(PASS|FAIL) ' $(CHECK_DIR)/x_after_reset/sim.log
	@grep -q '^PASS  x_after_reset' $(CHECK_DIR)/x_after_reset/sim.log

# ----------------------------------------------------------------------------
# Register reset values after a power-up with both resets
# ----------------------------------------------------------------------------
# The front end starts held at a write of each kind below, the rest of the
# top unknown, and every register must read its reset value after both
# resets in each order that the power-up rule allows. The bench is part of
# the ECO's patch, so it runs on the patched copy.
POWER_UP_CASES  := control threshold geometry flag_read
POWER_UP_ORDERS := together reg_first reg_late
POWER_UP_RUNS   := $(foreach order,$(POWER_UP_ORDERS),$(addsuffix .$(order),$(POWER_UP_CASES)))
POWER_UP_DIR    := $(CHECK_DIR)/power_up

.PHONY: power-up

power-up: $(ECO_DESIGN)
	@rm -rf $(POWER_UP_DIR)
	@for name in $(POWER_UP_RUNS); do \
	  $(MAKE) --no-print-directory power-up-case-$$name || touch $(POWER_UP_DIR)/$$name/error; \
	done
	@failed=""; \
	for name in $(POWER_UP_RUNS); do \
	  log=$(POWER_UP_DIR)/$$name/sim.log; \
	  words="$$(echo $$name | tr . ' ')"; \
	  if [ ! -e $(POWER_UP_DIR)/$$name/error ] && grep -q "^PASS  power_up $$words:" $$log 2>/dev/null; then \
	    grep '^PASS  power_up' $$log; \
	  else \
	    echo "FAIL  power_up  $$name  $$(grep -m 1 '^FAIL' $$log 2>/dev/null || echo 'no PASS line')"; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -z "$$failed" ]; then \
	  echo "PASS  power_up  $(words $(POWER_UP_RUNS)) runs"; \
	else \
	  echo "FAIL  power_up  failed:$$failed"; exit 1; \
	fi

power-up-case-%: $(ECO_DESIGN)
	@mkdir -p $(POWER_UP_DIR)/$*
	@printf '%s\n' $(ECO_RTL) $(ECO_SRC)/tb/models/fakeram_256x64.v $(ECO_SRC)/tb/models/fakeram7_128x64.v \
	  $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(ECO_SRC)/tests/power_up_tb.v \
	  +power_up=$(basename $*) +order=$(subst .,,$(suffix $*)) > $(POWER_UP_DIR)/$*/files.f
	$(call simulate,$(POWER_UP_DIR)/$*/files.f,power_up_tb,1,$(POWER_UP_DIR)/$*/sim.log)

# ----------------------------------------------------------------------------
# Worst-case throughput
# ----------------------------------------------------------------------------
# Each case fills every segment of the repaired frame with runs of one length
# between single clean chirps, and the worst figure of the cases is judged.
# It must meet the limit and the claim of one out-beat a cycle for every flag
# pattern, which the locked workload's figure of release 1.0 stands for.
# Every case runs even after a failure, and a case without BENCH PASS, without
# a figure or whose simulation ended with an error fails the check.
THROUGHPUT_DIR     := $(CHECK_DIR)/throughput_worst
THROUGHPUT_CASES   := worst_single worst_double worst_run31 worst_run32
THROUGHPUT_LIMIT   := 1700
THROUGHPUT_CLAIM   := 1151
THROUGHPUT_RTL      = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')

throughput-worst:
	@rm -rf $(THROUGHPUT_DIR)
	@for name in $(THROUGHPUT_CASES); do \
	  $(MAKE) --no-print-directory throughput-case-$$name || touch $(THROUGHPUT_DIR)/$$name/error; \
	done
	@worst=0; missing="$(if $(strip $(THROUGHPUT_CASES)),,$(comma) no case)"; \
	for name in $(THROUGHPUT_CASES); do \
	  log=$(THROUGHPUT_DIR)/$$name/sim.log; \
	  figure=$$(sed -n 's/^FIGURE tile_cycles \([0-9][0-9]*\)$$/\1/p' $$log 2>/dev/null | tail -n 1); \
	  grep -q '^BENCH PASS$$' $$log 2>/dev/null || missing="$$missing, $$name without BENCH PASS"; \
	  test ! -e $(THROUGHPUT_DIR)/$$name/error || missing="$$missing, $$name ended with a simulation error"; \
	  if [ -z "$$figure" ]; then missing="$$missing, $$name without figure"; continue; fi; \
	  echo "INFO  throughput_worst  $$name tile_cycles $$figure"; \
	  if [ $$figure -gt $$worst ]; then worst=$$figure; fi; \
	done; \
	if [ -z "$$missing" ] && [ $$worst -le $(THROUGHPUT_LIMIT) ] && [ $$worst -le $(THROUGHPUT_CLAIM) ]; then \
	  echo "PASS  throughput_worst  tile_cycles $$worst (limit $(THROUGHPUT_LIMIT), claim $(THROUGHPUT_CLAIM))"; \
	else \
	  echo "FAIL  throughput_worst  tile_cycles $$worst (limit $(THROUGHPUT_LIMIT), claim $(THROUGHPUT_CLAIM))$$missing"; exit 1; \
	fi

throughput-case-%:
	@mkdir -p $(THROUGHPUT_DIR)/$*
	@printf '%s\n' $(THROUGHPUT_RTL) tb/models/fakeram_256x64.v tb/models/fakeram7_128x64.v \
	  $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/ifm_top_tb.sv +test=$* +period_ns=$(CORE_PERIOD_NS) \
	  > $(THROUGHPUT_DIR)/$*/files.f
	$(call simulate,$(THROUGHPUT_DIR)/$*/files.f,ifm_top_tb,1,$(THROUGHPUT_DIR)/$*/sim.log)

# ----------------------------------------------------------------------------
# Directed cases of the repair path and of resets
# ----------------------------------------------------------------------------
# Runs at the bin and tile ends, runs at the reach of the lookahead, rep_ready
# held low while the flags are dense, resets while the clock gates are
# closed, and a threshold change that only a frame's first floor can show.
# Every case runs even after a failure, and a case passes only if its log
# ends with BENCH PASS and its simulation ended without an error, such as a
# failed assertion of the SRAM wrappers.
BENCH_EXTRA_DIR    := $(CHECK_DIR)/bench_extra
BENCH_EXTRA_CASES  := edges_bins edges_reach ready_pulses reset_idle threshold_first

bench-extra:
	@rm -rf $(BENCH_EXTRA_DIR)
	@for name in $(BENCH_EXTRA_CASES); do \
	  $(MAKE) --no-print-directory bench-extra-case-$$name || touch $(BENCH_EXTRA_DIR)/$$name/error; \
	done
	@failed="$(if $(strip $(BENCH_EXTRA_CASES)),, no case)"; \
	for name in $(BENCH_EXTRA_CASES); do \
	  log=$(BENCH_EXTRA_DIR)/$$name/sim.log; \
	  if [ -e $(BENCH_EXTRA_DIR)/$$name/error ] && [ "$$(tail -n 1 $$log 2>/dev/null)" = "BENCH PASS" ]; then \
	    echo "FAIL  bench_extra_case  $$name  simulation ended with an error after BENCH PASS"; \
	    failed="$$failed $$name"; \
	  elif [ "$$(tail -n 1 $$log 2>/dev/null)" = "BENCH PASS" ]; then \
	    echo "PASS  bench_extra_case  $$name  $$(sed -n 's/^CHECK rep: //p' $$log)"; \
	  else \
	    echo "FAIL  bench_extra_case  $$name  $$(grep -m 1 '^BENCH FAIL' $$log 2>/dev/null || echo 'no BENCH PASS')"; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -z "$$failed" ]; then \
	  echo "PASS  bench_extra  $(words $(BENCH_EXTRA_CASES)) cases"; \
	else \
	  echo "FAIL  bench_extra  failed:$$failed"; exit 1; \
	fi

bench-extra-case-%:
	@mkdir -p $(BENCH_EXTRA_DIR)/$*
	@printf '%s\n' $(THROUGHPUT_RTL) tb/models/fakeram_256x64.v tb/models/fakeram7_128x64.v \
	  $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/ifm_top_tb.sv +test=$* +period_ns=$(CORE_PERIOD_NS) \
	  > $(BENCH_EXTRA_DIR)/$*/files.f
	$(call simulate,$(BENCH_EXTRA_DIR)/$*/files.f,ifm_top_tb,1,$(BENCH_EXTRA_DIR)/$*/sim.log)

# ----------------------------------------------------------------------------
# Top floorplan targets
# ----------------------------------------------------------------------------
# Die shape and area, the notch, the partitions' places, orientations and
# area, and the channels, read from the top's latest database.
targets-top:
	$(call layout,scripts/check_floorplan_top.tcl,$(CHECK_DIR),floorplan_top,CHECK_DESIGN=$(TOP_CHECK_DB))
	@grep -E '^(PASS|FAIL) ' $(CHECK_DIR)/logs/floorplan_top.log
	@grep -q '^PASS  floorplan_top$$' $(CHECK_DIR)/logs/floorplan_top.log

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
# scan_shift: 1 level, 2 top module, 3 chains, 4 netlists, 5 blocks
define scan_shift
	@mkdir -p $(CHECK_DIR)/scan_$(1)
	@for netlist in $(4); do test -f $$netlist || { echo "FAIL  scan_shift    no $(1) netlist: $$netlist"; exit 1; }; done
	python3 scripts/scan_chains.py --top $(2) --chains $(3) $(5) --table $(CHECK_DIR)/scan_$(1)/chains.hex $(4) \
	  | tee $(CHECK_DIR)/scan_$(1)/chains.log
	{ echo '`define SCAN_CHAINS $(3)'; echo '`define SCAN_TABLE "$(CHECK_DIR)/scan_$(1)/chains.hex"'; \
	  $(if $(filter ifm_top,$(2)),echo '`define SCAN_TOP';) } > $(CHECK_DIR)/scan_$(1)/settings.v
	printf '%s\n' $(CHECK_DIR)/scan_$(1)/settings.v $(CHECK_CELL_MODELS) tb/models/fakeram_256x64.v \
	  tb/models/fakeram7_128x64.v $(4) tests/scan_shift_tb.v > $(CHECK_DIR)/scan_$(1)/files.f
	$(call simulate,$(CHECK_DIR)/scan_$(1)/files.f,scan_shift_tb,1,$(CHECK_DIR)/scan_$(1)/sim.log)
	@grep -E '^(PASS|FAIL) ' $(CHECK_DIR)/scan_$(1)/sim.log
	@test $$(grep -c '^PASS  scan_shift' $(CHECK_DIR)/scan_$(1)/sim.log) -eq $(3)
endef

scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane: $(CHECK_CELL_MODELS)
	$(call scan_shift,lane,ifm_lane,4,$(SCAN_LANE_NETLIST),)

# The top's chains run through the partitions, so the lane's final netlist
# is simulated inside it.
scan-shift-top: $(CHECK_CELL_MODELS)
	@test -f $(SCAN_TOP_NETLIST) || { echo "FAIL  scan_shift    no top netlist: $(SCAN_TOP_NETLIST)"; exit 1; }
	$(call scan_shift,top,ifm_top,20,$(SCAN_TOP_NETLIST) $(LANE_DIR)/6_final.v,--block ifm_lane 4)

# ----------------------------------------------------------------------------
# Hold buffer, SLVT and utilization shares
# ----------------------------------------------------------------------------
# make layout-shares SHARES_DB=path checks one database, else the latest of
# each level is checked.
SHARES_DBS         ?= $(or $(SHARES_DB),$(LANE_CHECK_DB) $(TOP_CHECK_DB))
shares_log          = layout_shares_$(notdir $(patsubst %/,%,$(dir $(1))))_$(basename $(notdir $(1)))

# The block's SLVT share counts the partition four times. It is judged only
# when both levels are checked.
layout-shares:
	@status=0; rm -f $(CHECK_DIR)/shares_*.txt; \
	for database in $(SHARES_DBS); do \
	  $(MAKE) --no-print-directory layout-shares-one SHARES_DB=$$database || status=1; \
	done; \
	if [ -z "$(SHARES_DB)" ]; then \
	  python3 -c 'import sys; rows = {l.split()[0]: list(map(int, l.split()[1:])) for f in sys.argv[1:] for l in open(f)}; \
	    cells = 4 * rows["ifm_lane"][0] + rows["ifm_top"][0]; slvt = 4 * rows["ifm_lane"][1] + rows["ifm_top"][1]; share = 100.0 * slvt / cells; \
	    print("%-4s  slvt_block    %5.2f%% of cells over the block (%d of %d, the partition four times), limit 28%%" % ("PASS" if share <= 28 else "FAIL", share, slvt, cells)); \
	    sys.exit(share > 28)' $(CHECK_DIR)/shares_*.txt || status=1; \
	fi; exit $$status

layout-shares-one:
	$(call layout,scripts/layout_shares.tcl,$(CHECK_DIR),$(call shares_log,$(SHARES_DB)),SHARES_DB=$(SHARES_DB) \
	  SHARES_COUNTS=$(CHECK_DIR)/shares_$(call shares_log,$(SHARES_DB)).txt)
	@grep -E '^(PASS|FAIL|INFO) ' $(CHECK_DIR)/logs/$(call shares_log,$(SHARES_DB)).log

# ----------------------------------------------------------------------------
# Flat views: netlist and parasitics of each level
# ----------------------------------------------------------------------------
FLAT_DIR           := $(CHECK_DIR)/flat
FLAT_HASH          := $(FLAT_DIR)/hash

# The checks read what the flow has built and never ask make to rebuild a
# level. Each level's views are made by a make of their own, in which the
# database is held old (-o) so that the flow's rules behind it are never
# followed. The views are written again when the content of the database or
# of the scripts changes, never on a touched file.
# flat_level: 1 level, 2 database, 3 further Liberty
define flat_level
	@test -f $(2) || { echo "FAIL  flat views    no database $(2)"; exit 1; }
	@$(MAKE) --no-print-directory -o $(2) flat-level FLAT_LEVEL=$(1) FLAT_DB=$(2) FLAT_LIBS="$(3)"
endef

ifdef FLAT_LEVEL
$(FLAT_HASH)/$(FLAT_LEVEL).sha: $(FLAT_DB) scripts/level_parasitics.tcl scripts/tree_geometry.tcl FORCE
	$(call stage_hash,$(FLAT_LIBS))

$(FLAT_DIR)/$(FLAT_LEVEL).spef: $(FLAT_HASH)/$(FLAT_LEVEL).sha
	$(call layout,scripts/level_parasitics.tcl,$(CHECK_DIR),parasitics_$(FLAT_LEVEL), \
	  LEVEL_DB=$(FLAT_DB) LEVEL_OUT=$(FLAT_DIR)/$(FLAT_LEVEL) LEVEL_LIBS="$(FLAT_LIBS)")

flat-level: $(FLAT_DIR)/$(FLAT_LEVEL).spef
endif

# Until the top is routed the flat checks stop here with a failure.
flat-views:
	@mkdir -p $(FLAT_DIR)
	@test -f $(TOP_FINAL_DB) || { echo "FAIL  flat views    no routed top: $(TOP_FINAL_DB)"; exit 1; }
	$(call flat_level,ifm_lane,$(LANE_CHECK_DB),)
	$(call flat_level,ifm_top,$(TOP_FINAL_DB),$(LANE_LIB_SS))

# ----------------------------------------------------------------------------
# Clock targets, tap report, flat timing and port budgets
# ----------------------------------------------------------------------------
# One session for each corner, and for each mode of the flat timing. A
# session exits with an error only when it cannot run. Its verdict lines are
# judged by the target of the same name, so the tap report and the budget
# table are written with a failing figure in them too, and each session runs
# once for all targets of a make call.
HANDOFF_DIR        := $(BUILD)/handoff
PORT_GROUPS        := $(FLAT_DIR)/port_groups.txt
FLAT_SESSIONS      := func-ss func-ff shift-ss shift-ff

.PHONY: budgets tap-report

# flat_verdict: 1 log, 2 closing check name
flat_verdict = grep -E '^(PASS|FAIL|INFO) ' $(1) && grep -q '^PASS  $(2) ' $(1) && ! grep -q '^FAIL' $(1)

clock-targets: clock-targets-ss clock-targets-ff

flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS)) layout-shares

clock-session-%: flat-views
	$(call layout,scripts/clock_targets.tcl,$(CHECK_DIR),clock_targets_$*,FLAT_DIR=$(FLAT_DIR) FLAT_MODE=func CORNER=$*)

clock-targets-%: clock-session-%
	@$(call flat_verdict,$(CHECK_DIR)/logs/clock_targets_$*.log,clock_targets)

$(PORT_GROUPS): constraints/ifm_lane.sdc scripts/port_budgets.py
	@mkdir -p $(@D)
	python3 scripts/port_budgets.py groups constraints/ifm_lane.sdc > $@.new
	@mv -f $@.new $@

flat-session-%: flat-views $(PORT_GROUPS)
	$(call layout,scripts/flat_timing.tcl,$(CHECK_DIR),flat_timing_$*,FLAT_DIR=$(FLAT_DIR) PORT_GROUPS=$(PORT_GROUPS) \
	  FLAT_MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)))

flat-timing-%: flat-session-%
	@$(call flat_verdict,$(CHECK_DIR)/logs/flat_timing_$*.log,flat_timing)

# Port budgets of the partition against the margins of all four instances
budgets: $(addprefix flat-session-,$(FLAT_SESSIONS)) $(PORT_GROUPS)
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/port_budgets.py table constraints/ifm_lane.sdc --target budgets \
	  --output $(HANDOFF_DIR)/ifm_lane_budgets.txt $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/margins_$(session).txt)

# Tap report of both corners, judged like the clock targets
tap-report: clock-session-ss clock-session-ff
	@mkdir -p $(HANDOFF_DIR)
	{ echo "# Clock taps of ifm_top, made by make tap-report from both corners' flat sessions (ps, um)"; \
	  cat $(FLAT_DIR)/tap_report_ss.txt $(FLAT_DIR)/tap_report_ff.txt; } > $(HANDOFF_DIR)/ifm_top_tap_report.txt
	@echo "tap-report: $(HANDOFF_DIR)/ifm_top_tap_report.txt"
	@$(call flat_verdict,$(CHECK_DIR)/logs/clock_targets_ss.log,clock_targets)
	@$(call flat_verdict,$(CHECK_DIR)/logs/clock_targets_ff.log,clock_targets)

# ----------------------------------------------------------------------------
# Full sign-off from a clean build
# ----------------------------------------------------------------------------
# Every level is rebuilt to GDS, the partition first. The sign-off command
# then judges each level, and the own checks follow. Every step runs even
# after a failure, and the target fails if any of them did. Only a verdict
# of PASS counts, because OPEN still has failures on the pending list. A step
# that runs past its time limit fails like any other. SIGNOFF_FLAGS=--release
# applies the release bars.
SIGNOFF_LANE_FINAL ?= final-lane
SIGNOFF_TOP_FINAL  ?= final-top
SIGNOFF_RUNS       := signoff-lane signoff-top signoff-top_eco
SIGNOFF_STEPS      := proofs x-after-reset throughput-worst bench-extra targets-top scan-shift-lane scan-shift-top \
                      layout-shares clock-targets flat-timing handoff-tables spare-report eco-checks
SIGNOFF_STEP_LIMIT ?= 2h
SIGNOFF_FLAGS      ?=

# The hand-off views come before the sign-off runs, which compare them with
# the committed copies.
signoff-build:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory $(SIGNOFF_LANE_FINAL) abstract-lane
	$(MAKE) --no-print-directory $(SIGNOFF_TOP_FINAL)
	$(MAKE) --no-print-directory eco-trial eco-layout
	$(MAKE) --no-print-directory handoff

signoff-lane signoff-top signoff-top_eco: signoff-%:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/ifm_$*.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ifm_$* 2>&1 | tee $(BUILD)/signoff/ifm_$*.log
	@tail -n 1 $(BUILD)/signoff/ifm_$*.log | grep -q '^SIGNOFF PASS'

# The partition's run goes first, because the top's runs count its power and
# judge its GDS by that run's report (run 237 ran all three side by side and
# the tops failed levels). The two tops then go side by side, each with half
# the threads, and the own checks follow one after another.
SIGNOFF_RUN_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))

signoff:
	$(MAKE) --no-print-directory signoff-build
	@failed=""; \
	timeout $(SIGNOFF_STEP_LIMIT) $(MAKE) --no-print-directory signoff-lane || failed="$$failed signoff-lane"; \
	for step in $(filter-out signoff-lane,$(SIGNOFF_RUNS)); do \
	  ( timeout $(SIGNOFF_STEP_LIMIT) $(MAKE) --no-print-directory THREADS=$(SIGNOFF_RUN_THREADS) $$step \
	      > $(BUILD)/$$step.out 2>&1; echo $$? > $(BUILD)/$$step.rc ) & \
	done; \
	wait; \
	for step in $(filter-out signoff-lane,$(SIGNOFF_RUNS)); do \
	  cat $(BUILD)/$$step.out; \
	  test "$$(cat $(BUILD)/$$step.rc 2>/dev/null)" = 0 || failed="$$failed $$step"; \
	done; \
	for step in $(SIGNOFF_STEPS); do \
	  timeout $(SIGNOFF_STEP_LIMIT) $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and every own check passed"

# ----------------------------------------------------------------------------
# Cells added by layout, by cause
# ----------------------------------------------------------------------------
# Reads each level's final database and writes a report and a table of the
# added cells. The placement stage's DEF tells the repair within placement
# from the later ones. Hold buffers are counted spare beyond the margin of
# each level's last hold repair. BUFFER_DIR may point outside the build, so
# that a copied build is read without writing into it.
BUFFER_DIR         ?= $(CHECK_DIR)/buffers
BUFFER_LANE_DB     ?= $(LANE_DIR)/6_final.odb
BUFFER_TOP_DB      ?= $(TOP_DIR)/6_final.odb
BUFFER_LANE_MARGIN ?= 2
BUFFER_TOP_MARGIN  ?= 7

.PHONY: buffer-causes buffer-causes-lane buffer-causes-top

buffer-causes: buffer-causes-lane buffer-causes-top

buffer-causes-lane:
	$(call layout,scripts/buffer_causes.tcl,$(BUFFER_DIR),buffer_causes_lane, \
	  BUFFER_DB=$(BUFFER_LANE_DB) BUFFER_NETLIST=$(LANE_NETLIST) BUFFER_PLACED=$(LANE_DIR)/3_place.def \
	  BUFFER_SDC=$(LANE_SDC) BUFFER_HOLD_MARGIN=$(BUFFER_LANE_MARGIN) BUFFER_REPORT=$(BUFFER_DIR)/ifm_lane_buffers)
	@grep -E '^(INFO|FAIL) ' $(BUFFER_DIR)/logs/buffer_causes_lane.log

buffer-causes-top:
	$(call layout,scripts/buffer_causes.tcl,$(BUFFER_DIR),buffer_causes_top, \
	  BUFFER_DB=$(BUFFER_TOP_DB) BUFFER_NETLIST=$(TOP_NETLIST) BUFFER_PLACED=$(TOP_DIR)/3_place.def \
	  BUFFER_SDC=constraints/ifm_top_flow.sdc BUFFER_LIBS_SS=$(LANE_LIB_SS) BUFFER_LIBS_FF=$(LANE_LIB_FF) \
	  BUFFER_HOLD_MARGIN=$(BUFFER_TOP_MARGIN) BUFFER_REPORT=$(BUFFER_DIR)/ifm_top_buffers)
	@grep -E '^(INFO|FAIL) ' $(BUFFER_DIR)/logs/buffer_causes_top.log

# ----------------------------------------------------------------------------
# Worst path of each class on a level's latest database
# ----------------------------------------------------------------------------
CLASS_DIR          := $(BUILD)/path_classes

path-classes-lane:
	$(call layout,scripts/path_classes.tcl,$(CLASS_DIR),ifm_lane, \
	  CLASS_LEVEL=ifm_lane CLASS_DB=$(LANE_CHECK_DB) CLASS_OUT=$(CLASS_DIR)/ifm_lane.txt)

path-classes-top:
	$(call layout,scripts/path_classes.tcl,$(CLASS_DIR),ifm_top, \
	  CLASS_LEVEL=ifm_top CLASS_DB=$(TOP_CHECK_DB) CLASS_OUT=$(CLASS_DIR)/ifm_top.txt LANE_LIB_SS=$(LANE_LIB_SS))

# ----------------------------------------------------------------------------
# Power by class, unit, clock gate and SRAM
# ----------------------------------------------------------------------------
# Reads the sign-off's power table, activity and report of each level with
# the final netlists, and writes nothing, so a release build can be read in
# place. It fails on a missing file, a line it cannot read or a sum that
# misses the sign-off's figure by more than 0.01 mW. It judges no goal.
.PHONY: power-breakdown

power-breakdown:
	python3 scripts/power_breakdown.py --build $(BUILD) --period-ns $(CORE_PERIOD_NS) ifm_lane ifm_top

# ----------------------------------------------------------------------------
# Spare cells of each level
# ----------------------------------------------------------------------------
# Spares by kind and cluster, and for each kind the largest distance from a
# placed cell to the nearest spare of that kind. Each level must hold at
# least the spares that its flow makes.
SPARE_DIR := $(BUILD)/spares

.PHONY: spare-report

spare-report: $(SPARE_DIR)/ifm_lane_spares.txt $(SPARE_DIR)/ifm_top_spares.txt

# spare_list: 1 level, 2 DEF, 3 least count
define spare_list
	@mkdir -p $(SPARE_DIR)
	python3 scripts/spare_report.py --level $(1) --def $(2) --expect $(3) --list $@.new | tee $(SPARE_DIR)/$(1).txt
	mv -f $@.new $@
endef

$(SPARE_DIR)/ifm_lane_spares.txt: $(LANE_DIR)/6_final.def scripts/spare_report.py
	$(call spare_list,ifm_lane,$<,408)

$(SPARE_DIR)/ifm_top_spares.txt: $(TOP_DIR)/6_final.def scripts/spare_report.py
	$(call spare_list,ifm_top,$<,328)

$(SPARE_DIR)/ifm_top_eco_spares.txt: $(ECO_TOP)/6_final.def scripts/spare_report.py
	$(call spare_list,ifm_top_eco,$<,328)

# ----------------------------------------------------------------------------
# Own checks of the ECO'd top
# ----------------------------------------------------------------------------
# The checks that read the top, its netlist or the RTL run again on the
# ECO'd top and the patched copy, in a folder of their own.
ECO_CHECK_DIR  := $(BUILD)/checks_eco
ECO_RTL         = $(shell python3 -c 'import json; print(*json.load(open("$(ECO_DESIGN)"))["files"])')
ECO_CHECKS     := x-after-reset power-up proof-crossing-eco throughput-worst bench-extra targets-top scan-shift-top \
                  layout-shares clock-targets flat-timing

.PHONY: eco-checks

eco-checks: $(ECO_DESIGN)
	@test -f $(ECO_TOP)/6_final.odb || { echo "FAIL  eco_checks  no ECO'd top: $(ECO_TOP)/6_final.odb"; exit 1; }
	@failed=""; \
	for step in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory CHECK_DIR=$(ECO_CHECK_DIR) TOP_FINAL_DB=$(ECO_TOP)/6_final.odb \
	    TOP_CHECK_DB=$(ECO_TOP)/6_final.odb SCAN_TOP_NETLIST=$(ECO_TOP)/6_final.v \
	    X_RESET_RTL="$(ECO_RTL)" THROUGHPUT_RTL="$(ECO_RTL)" $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  eco_checks  failed:$$failed"; exit 1; fi; \
	echo "PASS  eco_checks  $(words $(ECO_CHECKS)) checks on the ECO'd top"
