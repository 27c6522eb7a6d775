# ---------------------------------------------------------------------------
# verify.mk   Sign-off runs for every landing and for daily work
# ---------------------------------------------------------------------------

SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 4
SIGNOFF_OUT   ?= $(BUILD_ROOT)/signoff

signoff_run = $(SIGNOFF) run -j $(SIGNOFF_CORES)

# Arguments of the whole runs: --record renews runs/signoff.csv after a
# change that moves the main figures (the file is then committed), and
# --release applies the release bars.
SIGNOFF_ARGS ?=

# ---------------------------------------------------------------------------
# Testbench on the RTL
# ---------------------------------------------------------------------------

.PHONY: bench
bench:
	$(signoff_run) signoff/dpd_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_bench_top

# ---------------------------------------------------------------------------
# Early sign-off: constraints and taps before routing
# ---------------------------------------------------------------------------

# The channel is judged on its placed layout, which the sign-off command
# reads as DEF. The top is not placed here, so its synthesized netlist
# stands in.
EARLY_CHANNEL_DEF = $(SIGNOFF_OUT)/early_layouts/dpd_channel.def

$(EARLY_CHANNEL_DEF): $(BUILD_ROOT)/dpd_channel/stamps/place.done
	mkdir -p $(@D)
	$(call flow,$(dpd_channel_CONFIG),$(BUILD_ROOT)/dpd_channel/flow,$(dpd_channel_NETLIST),$(dpd_channel_FLOW_SDC)) run \
	  RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def_early \
	  ODB_FILE=$(abspath $(dpd_channel_RESULTS)/3_place.odb) DEF_FILE=$(abspath $@)

.PHONY: early-dpd_channel early-dpd_top
early-dpd_channel: $(EARLY_CHANNEL_DEF)
	$(signoff_run) signoff/dpd_channel.toml --early $< --out $(SIGNOFF_OUT)/ci_early_channel

early-dpd_top: $(BUILD_ROOT)/dpd_top/stamps/synth.done
	$(signoff_run) signoff/dpd_top.toml --early $(BUILD_ROOT)/dpd_top/synth/dpd_top.v --out $(SIGNOFF_OUT)/ci_early_top

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# Each step runs even after an earlier one failed, so that one landing shows
# every failure. The tally is the last line of build/ci/summary.txt.
EQUIV_TARGET ?= equiv
CI_STEPS      = bench place $(EQUIV_TARGET) early-dpd_channel early-dpd_top check-floorplan
CI_SUMMARY    = $(BUILD_ROOT)/ci/summary.txt

.PHONY: ci
ci:
	@mkdir -p $(dir $(CI_SUMMARY)); : > $(CI_SUMMARY); \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory LEVEL=dpd_channel $$step; then \
	    result=passed; passed=$$((passed + 1)); \
	  else \
	    result=failed; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-18s %-7s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) | tee -a $(CI_SUMMARY); \
	done; \
	echo "$$passed passed, $$failed failed" | tee -a $(CI_SUMMARY); \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Whole sign-off of every level
# ---------------------------------------------------------------------------

# Every level is built to GDS and its views first, the partition before the
# top, then the sign-off command runs on each level in turn (one whole run at
# a time), and the project's own checks follow. A failure stops the chain.
OWN_CHECKS = check-floorplan check-top-floorplan xcheck-rtl xcheck-netlist-dpd_channel xcheck-netlist-dpd_top \
             scan-shift-dpd_channel scan-shift-dpd_top bist-netlist bist-netlist-fault \
             vt-share-dpd_channel vt-share-dpd_top flat-timing flat-ir

.PHONY: signoff handoff
signoff:
	$(MAKE) --no-print-directory LEVEL=dpd_channel final channel-views
	$(signoff_run) signoff/dpd_channel.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/dpd_channel
	$(MAKE) --no-print-directory LEVEL=dpd_top final views
	$(signoff_run) signoff/dpd_top.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/dpd_top
	$(MAKE) --no-print-directory $(OWN_CHECKS)

-include mk/flat.mk
