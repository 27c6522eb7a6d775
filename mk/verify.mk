# ---------------------------------------------------------------------------
# verify.mk   Sign-off runs for every landing and for daily work
# ---------------------------------------------------------------------------

SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 4
SIGNOFF_OUT   ?= $(BUILD_ROOT)/signoff

# Inside make signoff, each sign-off run adds a line with its start, end
# and peak memory to its queue's table of steps (RELEASE_STEPS).
signoff_run = $(if $(RELEASE_STEPS),$(PYTHON) verify/release_queue.py --name auto --log - --steps $(RELEASE_STEPS) -- )$(SIGNOFF) run -j $(SIGNOFF_CORES)

# Arguments of the whole runs: --record renews runs/signoff.csv after a
# change that moves the main figures (the file is then committed), and
# --release applies the release bars.
SIGNOFF_ARGS ?=

# Configurations of the grade
ifeq ($(GRADE),2)
SIGNOFF_CHANNEL = signoff/dpd_channel_grade2.toml
SIGNOFF_TOP     = signoff/dpd_top_grade2.toml
else ifeq ($(GRADE),mb)
SIGNOFF_CHANNEL = signoff/dpd_channel_mb.toml
SIGNOFF_TOP     = signoff/dpd_top_mb.toml
else
SIGNOFF_CHANNEL = signoff/dpd_channel.toml
SIGNOFF_TOP     = signoff/dpd_top.toml
endif

# ---------------------------------------------------------------------------
# Testbench on the RTL
# ---------------------------------------------------------------------------

.PHONY: bench bench-eco1
bench:
	$(signoff_run) signoff/dpd_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_bench_top

# The testbench's schedule check, seen to fail on drops scheduled after
# the capture's register reads at grade 2's period
.PHONY: bench-schedule-case
bench-schedule-case:
	$(MAKE) --no-print-directory bench-case BENCH_EDIT=tests/cases/bench_drop_after_status.sed \
	  BENCH_TEST=corr_align BENCH_PERIOD_NS=0.6781

# The schedule bench, seen to fail on a copy of the RTL edited by
# tests/cases/rtl_fb_complete_kept.sed, whose feedback capture keeps its
# completion flag over a new capture command. It must stop on the
# correlation time and on wrong cross terms.
BENCH_RTL_CASE        = tests/cases/rtl_fb_complete_kept.sed
BENCH_RTL_CASE_FILE   = dpd_fb_capture.sv
BENCH_RTL_CASE_TOP    = dpd_schedule_tb
BENCH_RTL_CASE_EXPECT = below the schedule's
BENCH_RTL_CASE_WRONG  = of 56 result words wrong
BENCH_RTL_CASE_DIR    = $(SIM_DIR)/rtl_case/$(basename $(notdir $(BENCH_RTL_CASE)))
BENCH_RTL_CASE_LOG    = $(BENCH_RTL_CASE_DIR)/$(BENCH_RTL_CASE_TOP).log

.PHONY: bench-fb-complete-case
bench-fb-complete-case:
	rm -rf $(BENCH_RTL_CASE_DIR)
	mkdir -p $(BENCH_RTL_CASE_DIR)/rtl
	cp rtl/*.sv $(BENCH_RTL_CASE_DIR)/rtl/
	$(call edit_netlist,rtl/$(BENCH_RTL_CASE_FILE),$(BENCH_RTL_CASE),$(BENCH_RTL_CASE_DIR)/rtl/$(BENCH_RTL_CASE_FILE))
	$(call file_list,$(BENCH_RTL_CASE_DIR)/files.f,$(BENCH_RTL_CASE_DIR)/rtl/*.sv $(SIM_MACROS) \
	  sim/cells/ICGx1_ASAP7_75t_R.v model/dpd_model_pkg.sv tb/$(BENCH_RTL_CASE_TOP).sv)
	@if $(call sim_run,$(BENCH_RTL_CASE_DIR)/files.f,$(BENCH_RTL_CASE_TOP),1,$(BENCH_RTL_CASE_LOG),BENCH PASS,+seed=1 +period_ns=0.8138) > /dev/null; then \
	  echo "BENCH CASE FAIL: $(BENCH_RTL_CASE_TOP) passed on $(BENCH_RTL_CASE)"; exit 1; \
	fi
	grep -m 3 "^ERROR .*$(BENCH_RTL_CASE_EXPECT)" $(BENCH_RTL_CASE_LOG)
	grep -m 3 "^ERROR .*$(BENCH_RTL_CASE_WRONG)" $(BENCH_RTL_CASE_LOG)
	grep -q '^BENCH FAIL$$' $(BENCH_RTL_CASE_LOG)
	@echo "BENCH CASE PASS: $(BENCH_RTL_CASE_TOP) failed on $(BENCH_RTL_CASE)"

# The bench of release 1.1 on the patched RTL
bench-eco1: $(ECO1)/stamps/source.done
	$(signoff_run) signoff/dpd_top_eco1.toml --only design,bench,coverage --out $(SIGNOFF_OUT)/ci_bench_top_eco1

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
	$(signoff_run) $(SIGNOFF_CHANNEL) --early $< --out $(SIGNOFF_OUT)/ci_early_channel

early-dpd_top: $(BUILD_ROOT)/dpd_top/stamps/synth.done
	$(signoff_run) $(SIGNOFF_TOP) --early $(BUILD_ROOT)/dpd_top/synth/dpd_top.v --out $(SIGNOFF_OUT)/ci_early_top

# ---------------------------------------------------------------------------
# Equivalence of grade 2
# ---------------------------------------------------------------------------

# The reference is written from the grade's source copy, which a clean
# build has yet to make. Its stamp changes only with the sources' content,
# so the reference follows every patch too.
ifeq ($(GRADE),2)
$(foreach level,$(EQUIV_LEVELS),$(foreach stage,$(EQUIV_STAGE) synth,$(BUILD_ROOT)/$(level)/equiv/$(stage)/inputs/reference.v)): \
    $(BUILD_ROOT)/stamps/source.done
endif

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# Each step runs even after an earlier one failed, so that one landing shows
# every failure. The tally is the last line of build/ci/summary.txt. Grade
# 2's steps build under build/grade2 and the derivative's under build/mb,
# with the same NUM_CORES.
EQUIV_TARGET ?= equiv
CI_STEPS      = bench bench-eco1 bench-eco2 bench-schedule-case bench-fb-complete-case place $(EQUIV_TARGET) early-dpd_channel early-dpd_top \
                check-floorplan grade2-place grade2-$(EQUIV_TARGET) grade2-early-dpd_channel \
                bench-mb mb-place mb-early-dpd_channel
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
	  printf '%-24s %-7s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) | tee -a $(CI_SUMMARY); \
	done; \
	echo "$$passed passed, $$failed failed" | tee -a $(CI_SUMMARY); \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Whole sign-off of every level
# ---------------------------------------------------------------------------

# Top sign-off lock
# Every top run of the release takes this lock first. A top run peaks near
# 20 GB and a partition run near 13 GB, so on the 48 GB machine a partition
# run may go beside anything, but two top runs never together. The lock lies
# in the calling build and is exported, so that the sub-builds of every
# grade share it. flock writes its wait into the log after the run's lines.
TOP_SIGNOFF_LOCK ?= $(abspath $(SIGNOFF_OUT))/top.lock
export TOP_SIGNOFF_LOCK
signoff_run_top   = mkdir -p $(dir $(TOP_SIGNOFF_LOCK)) && flock --verbose $(TOP_SIGNOFF_LOCK) $(signoff_run)

# Every level is built to GDS and its views first, the partition before the
# top, then the sign-off command runs on each level in turn, and the
# project's own checks follow. A failure stops the chain.
OWN_CHECKS = check-floorplan check-top-floorplan xcheck-rtl xcheck-netlist-dpd_channel xcheck-netlist-dpd_top \
             scan-shift-dpd_channel scan-shift-dpd_top bist-netlist bist-netlist-fault \
             vt-share-dpd_channel vt-share-dpd_top flat-timing flat-ir

# Release 1.1 follows: the ECO on the routed partition, the sign-off of
# both ECO configurations, and the own checks again on the ECO's netlists
# and parasitics.
.PHONY: signoff-grade1
signoff-grade1:
	$(MAKE) --no-print-directory LEVEL=dpd_channel final channel-views
	$(signoff_run) signoff/dpd_channel.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/dpd_channel
	$(MAKE) --no-print-directory LEVEL=dpd_top final views
	$(signoff_run_top) signoff/dpd_top.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/dpd_top
	$(MAKE) --no-print-directory $(OWN_CHECKS)
	$(MAKE) --no-print-directory eco1-views eco1-top
	$(signoff_run) signoff/dpd_channel_eco1.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/dpd_channel_eco1
	$(signoff_run_top) signoff/dpd_top_eco1.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/dpd_top_eco1
	$(MAKE) --no-print-directory eco1-checks

# Two queues run side by side, each with the caller's NUM_CORES,
# SIGNOFF_CORES and FLAT_THREADS. Queue A holds grade 1, then the
# multi-band derivative, queue B revision B, ECO 2 on its layouts and then
# grade 2, which balances the two queues' estimated times.
# A failure of grade 1 ends queue A with status 3, and the release then
# stops without hand-off. Any other failure lets the queue run on, and the
# hand-off views of every grade are still written after both queues before
# make signoff reports it.
RELEASE_DIR     = $(BUILD_ROOT)/release
SIGNOFF_QUEUE_A = $(call release_step,grade1) signoff-grade1 || exit 3; status=0; \
                  $(call release_step,mb) signoff-mb || status=1; exit $$status
SIGNOFF_QUEUE_B = status=0; $(call release_step,revb) signoff-revb || status=1; \
                  $(call release_step,eco2) signoff-eco2 || status=1; \
                  $(call release_step,grade2) signoff-grade2 || status=1; exit $$status
SIGNOFF_HANDOFF = handoff-views grade2-handoff-views revb-handoff-views eco2-handoff-views mb-handoff-views

# Each queue's output goes to RELEASE_DIR/NAME.log, its wall time and peak
# memory to RELEASE_DIR/NAME.txt, and the start, end and peak memory of
# each of its parts and sign-off runs to RELEASE_DIR/NAME.steps.
release_queue = RELEASE_STEPS=$(abspath $(RELEASE_DIR))/$(1).steps \
                $(PYTHON) verify/release_queue.py --name $(1) --log $(RELEASE_DIR)/$(1).log --figures $(RELEASE_DIR)/$(1).txt --
release_step  = $(PYTHON) verify/release_queue.py --name $(1) --log - --steps $$RELEASE_STEPS -- $(MAKE) --no-print-directory

.PHONY: signoff signoff-grade2 signoff-revb handoff
signoff:
	mkdir -p $(RELEASE_DIR) && rm -f $(RELEASE_DIR)/*.steps
	$(call release_queue,queue_a) bash -c '$(SIGNOFF_QUEUE_A)' & queue_a=$$!; \
	$(call release_queue,queue_b) bash -c '$(SIGNOFF_QUEUE_B)' & queue_b=$$!; \
	wait $$queue_a; status_a=$$?; wait $$queue_b; status_b=$$?; \
	test $$status_a -ne 3 || exit 1; \
	$(call release_queue,handoff) $(MAKE) --no-print-directory $(SIGNOFF_HANDOFF) || exit 1; \
	test $$status_a -eq 0 -a $$status_b -eq 0

# Grade 2 alone, into build/grade2/signoff. Its layout stages take the
# caller's NUM_CORES. Every own check of the grade runs even after one has
# failed, and a failure of grade 2 still lets the hand-off views of both
# grades be written before make signoff reports it. Its sign-off runs take
# the same arguments as grade 1's, the release bars included.
GRADE2_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

ifeq ($(GRADE),2)
signoff-grade2:
	$(MAKE) --no-print-directory LEVEL=dpd_channel final channel-views
	$(signoff_run) $(SIGNOFF_CHANNEL) $(GRADE2_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/dpd_channel
	$(MAKE) --no-print-directory LEVEL=dpd_top final views
	$(signoff_run_top) $(SIGNOFF_TOP) $(GRADE2_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/dpd_top
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)
	$(MAKE) --no-print-directory port-eco-views
	$(signoff_run_top) signoff/dpd_top_grade2_regport.toml $(GRADE2_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/dpd_top_port_eco
	$(MAKE) --no-print-directory port-eco-checks
else
signoff-grade2:
	$(MAKE) --no-print-directory grade2-signoff-grade2
endif

# Revision B of grade 1 alone, into build/revb/signoff, in the same way as
# grade 2: each level through its hold ECO, then its sign-off run, then
# every own check of the revision, its spare-cell checks included.
REVB_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
REVB_OWN_CHECKS    = $(OWN_CHECKS) spare-checks revb-idle-check

ifeq ($(GRADE),revb)
signoff-revb:
	$(MAKE) --no-print-directory LEVEL=dpd_channel final dpd_channel-hold-eco channel-views
	$(signoff_run) signoff/dpd_channel_revb.toml $(REVB_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/dpd_channel
	$(MAKE) --no-print-directory LEVEL=dpd_top final dpd_top-hold-eco views
	$(signoff_run_top) signoff/dpd_top_revb.toml $(REVB_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/dpd_top
	$(MAKE) --no-print-directory -k $(REVB_OWN_CHECKS)
else
signoff-revb:
	$(MAKE) --no-print-directory revb-signoff-revb
endif

# ---------------------------------------------------------------------------
# Own checks of the ECO
# ---------------------------------------------------------------------------

# The same checks, pointed at the patched RTL, the ECO partition's netlist
# and both ECO sign-off runs. The top's own netlist is that of 1.0.
ECO1_OWN_CHECKS = xcheck-rtl xcheck-netlist-dpd_channel xcheck-netlist-dpd_top \
                  scan-shift-dpd_channel scan-shift-dpd_top bist-netlist bist-netlist-fault \
                  vt-share-dpd_channel flat-timing flat-ir
ECO1_CHECK_VARS = SIM_DIR=$(BUILD_ROOT)/sim_eco1 FLAT_WORK=$(BUILD_ROOT)/flat_eco1 \
                  XCHECK_RTL_FILES="$(wildcard $(ECO1_SRC)/rtl/*.sv) $(SIM_MACROS) sim/cells/ICGx1_ASAP7_75t_R.v tb/reset_xcheck_tb.sv" \
                  CHANNEL_NETLIST=$(ECO1_VIEWS)/dpd_channel.v TOP_NETLIST=$(ECO1_TOP)/dpd_top.v \
                  XCHECK_NETLIST_dpd_channel=$(ECO1_VIEWS)/dpd_channel.v \
                  SCAN_NETLIST_dpd_channel=$(ECO1_VIEWS)/dpd_channel.v \
                  VT_NETLIST_dpd_channel=$(ECO1_VIEWS)/dpd_channel.v \
                  FLAT_CHANNEL_OUT=$(SIGNOFF_OUT)/dpd_channel_eco1 FLAT_TOP_OUT=$(SIGNOFF_OUT)/dpd_top_eco1 \
                  FLAT_CHANNEL_DEF=$(ECO1_VIEWS)/dpd_channel.def FLAT_TOP_DEF=$(ECO1_TOP)/dpd_top.def

.PHONY: eco1-checks
eco1-checks: $(ECO1)/stamps/source.done
	$(MAKE) --no-print-directory $(ECO1_CHECK_VARS) $(ECO1_OWN_CHECKS)

-include mk/flat.mk
