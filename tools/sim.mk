# ---------------------------------------------------------------------------
# sim.mk   Reset, scan shift, memory BIST and threshold-mix checks
# ---------------------------------------------------------------------------
# make xcheck-rtl | xcheck-netlist-LEVEL | xcheck-case | scan-shift-LEVEL
#      | vt-share-LEVEL | bist-netlist | bist-netlist-fault | bench-case
# Netlist paths can be given on the command line, for example
# SCAN_NETLIST_dpd_channel=path/to/stitched.v.

SIM_EXE      ?= poppy
SIM_THREADS  ?= 4
SIM_DIR      ?= $(BUILD_ROOT)/sim
SIM_LEVELS   := dpd_channel dpd_top
PYTHON       ?= python3
XCHECK_SEEDS ?= 1 2 3 4
SCAN_SEED    ?= 1

# Files without a time unit (the RTL) take the testbench's.
SIM_COMMON   = --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# $(call sim_run,file list,top,seed,log,pass line,extra options)
# The run passes only when the simulator exits 0 and the testbench printed
# its pass line, so that a run cut short never passes.
sim_run = set -o pipefail; \
          $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) $(SIM_COMMON) $(6) 2>&1 | tee $(4) \
          && grep -q '^$(5)$$' $(4)

# $(call file_list,list file,files)
file_list = mkdir -p $(dir $(1)) && printf '%s\n' $(abspath $(2)) > $(1)

SIM_MACROS = $(wildcard sim/macros/*.sv)

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# The kit's models are RVT only, so each Vt gets a copy with its own module
# names.

ASAP7_VERILOG    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_SOURCES = $(notdir $(wildcard $(ASAP7_VERILOG)/asap7sc7p5t_*_RVT_*.v)) empty.v
SIM_CELLS        = $(foreach vt,R L SL,$(addprefix $(SIM_DIR)/cells/$(vt)/,$(SIM_CELL_SOURCES)))

define sim_cell_copy
$(SIM_DIR)/cells/$(1)/%.v: $(ASAP7_VERILOG)/%.v
	@mkdir -p $$(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g' $$< > $$@
endef

$(foreach vt,R L SL,$(eval $(call sim_cell_copy,$(vt))))

.PHONY: sim-cells
sim-cells: $(SIM_CELLS)

# ---------------------------------------------------------------------------
# Four-state reset check of the RTL
# ---------------------------------------------------------------------------

XCHECK_RTL_FILES = $(wildcard rtl/*.sv) $(SIM_MACROS) sim/cells/ICGx1_ASAP7_75t_R.v tb/reset_xcheck_tb.sv
XCHECK_RTL_DIR   = $(SIM_DIR)/xcheck_rtl

.PHONY: xcheck-rtl
xcheck-rtl:
	$(call file_list,$(XCHECK_RTL_DIR)/files.f,$(XCHECK_RTL_FILES))
	for seed in $(XCHECK_SEEDS); do \
	  $(call sim_run,$(XCHECK_RTL_DIR)/files.f,reset_xcheck_tb,$$seed,$(XCHECK_RTL_DIR)/seed$$seed.log,XCHECK PASS) \
	  || exit 1; \
	done

# ---------------------------------------------------------------------------
# Netlist checks of each level
# ---------------------------------------------------------------------------
# Netlists run from unknown state with the cell copies and no timing. The
# top runs on its final netlist, with the partition's hand-off
# netlist beside it for all four instances.

final_netlist   = $(BUILD_ROOT)/$(1)/flow/results/asap7/$(1)/base/6_final.v
TOP_NETLIST     = $(BUILD_ROOT)/dpd_top/views/dpd_top.v
CHANNEL_NETLIST = $(BUILD_ROOT)/dpd_channel/views/dpd_channel.v

# The netlists are read where they stand and are no prerequisites, because
# their own rules would rebuild the layout. A missing netlist fails the check.
# $(call need_files,files)
need_files = for file in $(1); do test -s $$file || { echo "error: $$file is missing"; exit 1; }; done

# Bad inputs: NETLIST_EDIT=tests/cases/NAME.sed runs the top's checks on a
# copy of its netlist edited by that script, and CHANNEL_NETLIST_EDIT does the
# same to every partition netlist that a check reads, the partition's own
# checks and the top's alike. Results go to folders named after the script.
# An edit that changes nothing is an error, so that a script which no longer
# matches the netlist cannot pass for a check that misses the fault.

# $(call edit_netlist,netlist,script,copy)
define edit_netlist
$(call need_files,$(1) $(2))
mkdir -p $(dir $(3))
sed -f $(2) $(1) > $(3)
if cmp -s $(1) $(3); then echo "error: $(2) leaves $(1) unchanged"; rm $(3); exit 1; fi
{ diff $(1) $(3) || true; } | head -20
endef

NETLIST_EDIT ?=
ifneq ($(NETLIST_EDIT),)
EDIT_NAME       = $(basename $(notdir $(NETLIST_EDIT)))
EDITED_NETLIST  = $(SIM_DIR)/edited/$(EDIT_NAME)/dpd_top.v
RUN_TAG_dpd_top = _$(EDIT_NAME)

$(EDITED_NETLIST): $(NETLIST_EDIT) FORCE
	$(call edit_netlist,$(TOP_NETLIST),$(NETLIST_EDIT),$@)
endif

CHANNEL_NETLIST_EDIT ?=
ifneq ($(CHANNEL_NETLIST_EDIT),)
CHANNEL_EDIT_NAME    = $(basename $(notdir $(CHANNEL_NETLIST_EDIT)))
RUN_TAG_dpd_channel  = _$(CHANNEL_EDIT_NAME)
RUN_TAG_dpd_top     := $(RUN_TAG_dpd_top)_$(CHANNEL_EDIT_NAME)
endif

# $(call channel_copy,netlist): a partition netlist as the checks read it.
# The copy is named after the whole path, because the partition's checks
# read its synthesized and final netlists and the top's read its views.
channel_copy = $(if $(CHANNEL_NETLIST_EDIT),$(SIM_DIR)/edited/$(CHANNEL_EDIT_NAME)/$(subst /,-,$(patsubst /%,%,$(1))),$(1))
checked_dpd_channel = $(call channel_copy,$(1))
checked_dpd_top     = $(1)

# $(call edited,netlists): those that are edited copies, which are rebuilt
edited = $(filter $(SIM_DIR)/edited/%,$(1))

TOP_CHECK_NETLISTS = $(or $(EDITED_NETLIST),$(TOP_NETLIST)) $(call channel_copy,$(CHANNEL_NETLIST))

XCHECK_BENCH_dpd_channel    = reset_xcheck_channel_tb
XCHECK_BENCH_dpd_top        = reset_xcheck_tb
XCHECK_NETLIST_dpd_channel ?= $(BUILD_ROOT)/dpd_channel/synth/dpd_channel.v
XCHECK_NETLIST_dpd_top     ?= $(TOP_CHECK_NETLISTS)

SCAN_NETLIST_dpd_channel   ?= $(call final_netlist,dpd_channel)
SCAN_NETLIST_dpd_top       ?= $(TOP_CHECK_NETLISTS)
VT_NETLIST_dpd_channel     ?= $(call final_netlist,dpd_channel)
VT_NETLIST_dpd_top         ?= $(call final_netlist,dpd_top)

# Edited partition copies
ifneq ($(CHANNEL_NETLIST_EDIT),)
define channel_edit_rule
$(call channel_copy,$(1)): $(CHANNEL_NETLIST_EDIT) FORCE
	$$(call edit_netlist,$(1),$(CHANNEL_NETLIST_EDIT),$$@)
endef

$(foreach netlist,$(sort $(XCHECK_NETLIST_dpd_channel) $(SCAN_NETLIST_dpd_channel) $(CHANNEL_NETLIST)),$(eval $(call channel_edit_rule,$(netlist))))
endif

define sim_level_rules
.PHONY: xcheck-netlist-$(1) scan-shift-$(1) vt-share-$(1)

XCHECK_DIR_$(1)   = $(SIM_DIR)/$(1)/xcheck$$(RUN_TAG_$(1))
SCAN_DIR_$(1)     = $(SIM_DIR)/$(1)/scan_shift$$(RUN_TAG_$(1))
XCHECK_FILES_$(1) = $$(call checked_$(1),$$(XCHECK_NETLIST_$(1)))
SCAN_FILES_$(1)   = $$(call checked_$(1),$$(SCAN_NETLIST_$(1)))

xcheck-netlist-$(1): $$(SIM_CELLS) $$(call edited,$$(XCHECK_FILES_$(1)))
	$$(call need_files,$$(XCHECK_FILES_$(1)))
	$$(call file_list,$$(XCHECK_DIR_$(1))/files.f,$$(SIM_CELLS) $$(XCHECK_FILES_$(1)) $$(SIM_MACROS) tb/reset_xcheck_tb.sv)
	for seed in $$(XCHECK_SEEDS); do \
	  $$(call sim_run,$$(XCHECK_DIR_$(1))/files.f,$$(XCHECK_BENCH_$(1)),$$$$seed,$$(XCHECK_DIR_$(1))/seed$$$$seed.log,XCHECK PASS,-nospecify) \
	  || exit 1; \
	done

# The chain table, each chain's clock and the device instance come from the
# netlist itself. Each clock input runs at its own period.
scan-shift-$(1): $$(SIM_CELLS) $$(call edited,$$(SCAN_FILES_$(1)))
	$$(call need_files,$$(SCAN_FILES_$(1)))
	$(PYTHON) verify/scan_chains.py $$(SCAN_FILES_$(1)) --top $(1) --out $$(SCAN_DIR_$(1)) \
	  $$(if $$(SCAN_NONSCAN),--nonscan $$(SCAN_NONSCAN))
	$$(call file_list,$$(SCAN_DIR_$(1))/files.f,$$(SIM_CELLS) $$(SCAN_FILES_$(1)) $$(SIM_MACROS) tb/scan_shift_tb.sv)
	$$(call sim_run,$$(SCAN_DIR_$(1))/files.f,scan_shift_tb,$$(SCAN_SEED),$$(SCAN_DIR_$(1))/sim.log,SCAN SHIFT PASS,-nospecify +incdir+$$(abspath $$(SCAN_DIR_$(1))))

vt-share-$(1): $$(VT_NETLIST_$(1))
	$(PYTHON) verify/vt_share.py --top $(1) $$(VT_NETLIST_$(1))
endef

$(foreach level,$(SIM_LEVELS),$(eval $(call sim_level_rules,$(level))))

# ---------------------------------------------------------------------------
# Reset check bad inputs
# ---------------------------------------------------------------------------
# XCHECK_CASE=tests/cases/NAME.sed runs the partition's reset check on the
# first of XCHECK_SEEDS, with that script as CHANNEL_NETLIST_EDIT. The case
# passes only when the check fails with XCHECK_EXPECT in an error line. The
# DAC_FORMAT case edits the ECO 2 netlist, so it is run as follows.
#   make XCHECK_CASE=tests/cases/xcheck_dac_format_unknown.sed \
#        XCHECK_NETLIST_dpd_channel=build/eco2/dpd_channel/views/dpd_channel.v \
#        XCHECK_EXPECT='word 0x0c read' xcheck-case

XCHECK_CASE     ?=
XCHECK_EXPECT   ?= expected
XCHECK_CASE_LOG  = $(SIM_DIR)/dpd_channel/xcheck_$(basename $(notdir $(XCHECK_CASE)))/seed$(firstword $(XCHECK_SEEDS)).log

.PHONY: xcheck-case
xcheck-case:
	@test -n "$(XCHECK_CASE)" || { echo "error: give XCHECK_CASE=tests/cases/NAME.sed"; exit 1; }
	rm -f $(XCHECK_CASE_LOG)
	if $(MAKE) --no-print-directory CHANNEL_NETLIST_EDIT=$(XCHECK_CASE) XCHECK_SEEDS=$(firstword $(XCHECK_SEEDS)) \
	  xcheck-netlist-dpd_channel; then \
	  echo "XCHECK CASE FAIL: the check passed $(XCHECK_CASE)"; exit 1; \
	fi
	grep '^ERROR.*$(XCHECK_EXPECT)' $(XCHECK_CASE_LOG)
	grep -q 'XCHECK FAIL' $(XCHECK_CASE_LOG)
	@echo "XCHECK CASE PASS: the check failed on $(XCHECK_CASE)"

# ---------------------------------------------------------------------------
# Memory BIST of the top's netlists
# ---------------------------------------------------------------------------
# The SRAM models take a read fault from +<macro>_fault=WORD:BIT:VALUE and
# a stuck cell from +<macro>_stuck=WORD:BIT:VALUE in every instance of that
# macro. bist-netlist expects every SRAM to pass. bist-netlist-fault runs
# once for each set of BIST_FAULT_SETS (faults of a set separated by commas)
# and expects exactly the engines of the faulty macros to report a fail. The
# read fault sets must fault every macro between them. Both run once for
# each of BIST_SEEDS, which set the cfg_clk phase and the channel start
# order. BIST_FAULTS gives faults to the passing run, which must then fail.

BIST_SEEDS      ?= 1 2
BIST_FAULTS     ?=
BIST_FAULT_SETS ?= fakeram7_64x256_fault=13:25:0,fakeram_256x64_fault=125:39:0 \
                   fakeram_256x128_fault=222:6:1,fakeram7_128x64_fault=124:24:1 \
                   fakeram_256x128_stuck=77:100:0,fakeram_256x64_stuck=190:5:1 \
                   fakeram7_64x256_stuck=40:201:1,fakeram7_128x64_stuck=9:47:0
BIST_MACROS      = fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64
BIST_DIR         = $(SIM_DIR)/dpd_top/bist$(RUN_TAG_dpd_top)
BIST_PASS_DIR    = $(BIST_DIR)/pass$(if $(BIST_FAULTS),_faulty)
BIST_FILES       = $(SIM_CELLS) $(TOP_CHECK_NETLISTS) $(SIM_MACROS) tb/bist_netlist_tb.sv

# $(call plusargs,faults separated by commas)
plusargs = $(addprefix +,$(subst $(comma), ,$(1)))
comma   := ,

.PHONY: bist-netlist bist-netlist-fault
bist-netlist: $(SIM_CELLS) $(call edited,$(TOP_CHECK_NETLISTS))
	$(call need_files,$(TOP_CHECK_NETLISTS))
	$(call file_list,$(BIST_PASS_DIR)/files.f,$(BIST_FILES))
	for seed in $(BIST_SEEDS); do \
	  $(call sim_run,$(BIST_PASS_DIR)/files.f,bist_netlist_tb,$$seed,$(BIST_PASS_DIR)/seed$$seed.log,BIST PASS,-nospecify $(call plusargs,$(BIST_FAULTS))) \
	  || exit 1; \
	done

bist-netlist-fault: $(SIM_CELLS) $(call edited,$(TOP_CHECK_NETLISTS))
	$(call need_files,$(TOP_CHECK_NETLISTS))
	for macro in $(BIST_MACROS); do \
	  case "$(BIST_FAULT_SETS)" in *$${macro}_fault=*) ;; *) echo "error: no fault set faults $$macro"; exit 1;; esac; \
	done
	$(call file_list,$(BIST_DIR)/fault/files.f,$(BIST_FILES))
	for seed in $(BIST_SEEDS); do \
	  run=0; for faults in $(BIST_FAULT_SETS); do \
	    run=$$((run + 1)); \
	    $(call sim_run,$(BIST_DIR)/fault/files.f,bist_netlist_tb,$$seed,$(BIST_DIR)/fault/set$${run}_seed$$seed.log,BIST FAULTS REPORTED,-nospecify $$(printf ' +%s' $${faults//$(comma)/ }) +expect=faults) \
	    || exit 1; \
	  done; \
	done

# ---------------------------------------------------------------------------
# Testbench bad inputs
# ---------------------------------------------------------------------------
# BENCH_EDIT=tests/cases/NAME.sed runs BENCH_TEST of the RTL testbench at
# BENCH_PERIOD_NS on a copy of tb/dpd_tb.sv edited by that script. The case
# passes only when the run fails with BENCH_EXPECT among its errors.

BENCH_EDIT      ?=
BENCH_TEST      ?= corr_align
BENCH_PERIOD_NS ?= 0.6781
BENCH_EXPECT    ?= scheduled too late
BENCH_CASE_DIR   = $(SIM_DIR)/bench_case/$(basename $(notdir $(BENCH_EDIT)))
BENCH_CASE_FILES = $(wildcard rtl/*.sv) $(SIM_MACROS) sim/cells/ICGx1_ASAP7_75t_R.v model/dpd_model_pkg.sv \
                   $(BENCH_CASE_DIR)/dpd_tb.sv

.PHONY: bench-case
bench-case:
	@test -n "$(BENCH_EDIT)" || { echo "error: give BENCH_EDIT=tests/cases/NAME.sed"; exit 1; }
	$(call edit_netlist,tb/dpd_tb.sv,$(BENCH_EDIT),$(BENCH_CASE_DIR)/dpd_tb.sv)
	$(call file_list,$(BENCH_CASE_DIR)/files.f,$(BENCH_CASE_FILES))
	$(SIM_EXE) sim -f $(BENCH_CASE_DIR)/files.f --top dpd_tb --seed 1 $(SIM_COMMON) \
	  +test=$(BENCH_TEST) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_CASE_DIR)/sim.log 2>&1 || true
	grep '^ERROR .*$(BENCH_EXPECT)' $(BENCH_CASE_DIR)/sim.log
	grep -q '^BENCH FAIL$$' $(BENCH_CASE_DIR)/sim.log
