# ============================================================================
# ci.mk  Checks run on every landing
# ============================================================================

CI_DIR         := $(BUILD)/ci
CI_JOBS        ?= 2
CI_TOP_NETLIST := $(BUILD)/ifm_top/1_synth.v

.PHONY: ci ci-signoff ci-flow early-lane early-top targets-lane

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
# signoff_run: 1 configuration, 2 output folder, 3 further options. The exit
# code, the verdict line and every check line are held, because a partial
# run can end in PARTIAL with a failed check above it.
define signoff_run
	@mkdir -p $(dir $(2))
	signoff run $(1) -j $(THREADS) $(3) --out $(2) 2>&1 | tee $(2).log
	@tail -n 1 $(2).log | grep -Eq '^SIGNOFF (PASS|PARTIAL)' \
	  || { echo "$(1): verdict is neither PASS nor PARTIAL"; exit 1; }
	@! grep -Eq '^FAIL' $(2).log || { echo "$(1): a check failed"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Whole run: sign-off first, then the flow checks side by side
# ----------------------------------------------------------------------------
# Two jobs of four threads each keep the run at eight threads.
ci:
	time $(MAKE) --no-print-directory ci-signoff
	time $(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-flow
	@echo "ci: all checks passed"

ci-flow: ci-lane equiv-lane early-lane targets-lane early-top

ci-signoff:
	$(call signoff_run,signoff/ifm_top.toml,$(CI_DIR)/signoff_top,--only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage)
	$(MAKE) --no-print-directory eco-src
	$(call signoff_run,signoff/ifm_top_eco.toml,$(CI_DIR)/signoff_top_eco,--only lock$(comma)design$(comma)bench)
	$(MAKE) --no-print-directory CHECK_DIR=$(CI_DIR)/checks power-up

# ----------------------------------------------------------------------------
# Constraints before routing
# ----------------------------------------------------------------------------
early-lane: $(LANE_DIR)/3_place.odb
	$(call signoff_run,signoff/ifm_lane.toml,$(CI_DIR)/early_lane,--early $(LANE_DIR)/3_place.def)

# The top's early run reads the partition's views at every corner.
early-top: $(LANE_LEF) $(LANE_LIB_SS) $(LANE_LIB_FF) $(LANE_LIB_TT)
	$(MAKE) --no-print-directory synth-top
	$(call signoff_run,signoff/ifm_top.toml,$(CI_DIR)/early_top,--early $(CI_TOP_NETLIST))

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed lane
# ----------------------------------------------------------------------------
targets-lane: $(LANE_DIR)/3_place.odb
	$(call layout,scripts/check_targets.tcl,$(LANE_DIR),check_targets)
	@grep -E '^(PASS|FAIL) ' $(LANE_DIR)/logs/check_targets.log
