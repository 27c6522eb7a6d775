# ---------------------------------------------------------------------------
# equiv.mk   Equivalence of placed and synthesized netlists with RTL
# ---------------------------------------------------------------------------

EQUIV_LEVELS      := dpd_channel
EQUIV_STAGE       ?= place
EQUIV_BUDGET_S    ?= 240
EQUIV_SCAN_ENABLE ?= scan_en
EQUIV_SCAN_OUTPUT ?= scan_out

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_list   = $(subst $(equiv_space),$(equiv_comma) ,$(strip $(1)))

# Every clock that the level's functional constraints create on a port
equiv_clocks = $(shell sed -n 's/^ *create_clock.*get_ports *{\?\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' \
                 $($(1)_SDC) $($(1)_SDC_INCLUDES) | sort -u)

# ---------------------------------------------------------------------------
# Netlist of a laid-out stage
# ---------------------------------------------------------------------------

# $(call equiv_netlist_tcl,odb,netlist as laid out,compared netlist,ports)
# Cells without signal pins (taps, decaps, fillers) are left out. The
# compared copy also loses the scan outputs, which the RTL ties low and the
# stitched chains drive.
define equiv_netlist_tcl
read_db $(1)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$$lib getMasters] {
    set signal 0
    foreach term [$$master getMTerms] {
      if { [$$term getSigType] eq "SIGNAL" } {
        set signal 1
      }
    }
    if { !$$signal } {
      lappend physical [$$master getName]
    }
  }
}
write_verilog -remove_cells $$physical $(2)

set removed 0
foreach port [[ord::get_db_block] getBTerms] {
  if { [lindex [split [$$port getName] {[}] 0] in {$(4)} } {
    $$port disconnect
    odb::dbBTerm_destroy $$port
    incr removed
  }
}
if { $$removed == 0 } {
  puts stderr "No port of $(4) found"
  exit 1
}
write_verilog -remove_cells $$physical $(3)
endef

# ---------------------------------------------------------------------------
# Job file
# ---------------------------------------------------------------------------

# $(call equiv_job,level,held inputs,synthesis folder,slow Liberty of the hardened blocks)
# The hints are given by their real, absolute path. A path with '..' is
# dropped, which only report.json mentions, and the placed proof then took
# 87 s instead of 6 s. Several clocks need control_rule off, which leaves
# glitches and clock crossings unchecked.
define equiv_job
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/$(1).v', 'inputs/reference.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(call equiv_list,$(call synth_liberty,$($(1)_MACROS),$(realpath $(4))))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(call equiv_list,$(call equiv_clocks,$(1)))]
$(if $(word 2,$(call equiv_clocks,$(1))),control_rule: off,control_rule: on)
$(if $(2),constants: {$(2)},constants: {})
hints: ['$(realpath $(3)/$(SYNTH_STAGES))']
threads: $(NUM_CORES)
budget_wall_s: $(EQUIV_BUDGET_S)
report_json: report.json
log_file: eqcheck.log
endef

# ---------------------------------------------------------------------------
# Proof of one netlist
# ---------------------------------------------------------------------------

# $(1) level, $(2) check folder, $(3) ports left out, $(4) held inputs,
# $(5) RTL files, $(6) what the reference is made from (the RTL files, or the
# stamp of a patched copy), $(7) synthesis folder, $(8) slow Liberty of the
# hardened blocks, which are boxes on both sides
# The checker refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the real folder with its inputs below.
define equiv_proof
$(2)/inputs/reference.v: $(6) $(8) tools/equiv.mk
	mkdir -p $$(@D)
	$$(call equivalence_reference,$(1),$(5),$$@,$$($(1)_MACROS),$(3)) \
	  $$(foreach view,$$(realpath $(8)),--lib $$(view)) \
	  --findings $$(@D)/reference.findings > $$(@D)/reference.log 2>&1 \
	  || { tail -20 $$(@D)/reference.log; exit 1; }

$(2)/passed: $(2)/inputs/reference.v $(2)/inputs/$(1).v tools/equiv.mk
	rm -f $$@
	$$(file >$$(@D)/job.yaml,$$(call equiv_job,$(1),$(4),$(7),$(8)))
	cd $$(realpath $$(@D)) && $$(call equivalence,job.yaml)
	touch $$@
endef

# $(1) level, $(2) check folder, $(3) database, $(4) stamp of the layout
define equiv_laid_out
$(2)/$(1)_laid_out.v $(2)/inputs/$(1).v &: $(4) tools/equiv.mk
	mkdir -p $(2)/inputs
	$$(file >$(2)/netlist.tcl,$$(call equiv_netlist_tcl,$$(abspath $(3)),$$(abspath $(2)/$(1)_laid_out.v),$$(abspath $(2)/inputs/$(1).v),$(EQUIV_SCAN_OUTPUT)))
	$(ROUTER_EXE) -no_init -no_splash -exit -threads $(NUM_CORES) $(2)/netlist.tcl \
	  > $(2)/netlist.log 2>&1 \
	  || { tail -20 $(2)/netlist.log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Placed and synthesized netlists of a level
# ---------------------------------------------------------------------------

# $(1) level, $(2) stage
define equiv_rules
$(call equiv_laid_out,$(1),$(BUILD_ROOT)/$(1)/equiv/$(2),$$($(1)_RESULTS)/$$(RESULT_$(2)).odb,$(BUILD_ROOT)/$(1)/stamps/$(2).done)

$(BUILD_ROOT)/$(1)/equiv/synth/inputs/$(1).v: $(BUILD_ROOT)/$(1)/stamps/synth.done
	mkdir -p $$(@D)
	cp $$($(1)_NETLIST) $$@

$(call equiv_proof,$(1),$(BUILD_ROOT)/$(1)/equiv/$(2),$(EQUIV_SCAN_OUTPUT),$(EQUIV_SCAN_ENABLE): 0,$$($(1)_RTL),$$($(1)_RTL),$(BUILD_ROOT)/$(1)/synth,)
$(call equiv_proof,$(1),$(BUILD_ROOT)/$(1)/equiv/synth,,,$$($(1)_RTL),$$($(1)_RTL),$(BUILD_ROOT)/$(1)/synth,)
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_rules,$(level),$(EQUIV_STAGE))))

.PHONY: equiv equiv-synth
ifneq ($(filter $(LEVEL),$(EQUIV_LEVELS)),)
equiv:       $(BUILD_ROOT)/$(LEVEL)/equiv/$(EQUIV_STAGE)/passed
equiv-synth: $(BUILD_ROOT)/$(LEVEL)/equiv/synth/passed
else
equiv equiv-synth:
	@echo "No equivalence check is set up for $(LEVEL)." >&2; exit 1
endif

# ---------------------------------------------------------------------------
# ECO 2 final netlists against the patched RTL
# ---------------------------------------------------------------------------

# make eco2-equiv | eco2-equiv-LEVEL | eco2-equiv-case
# The ECO's makefile is read after this one, so its folder is named here
# again. The patched sources are made from its stamp, and the top reads the
# ECO partition's slow Liberty, so that the channels are boxes on both sides
# as the SRAMs are. The synthesis stage folders only guide the search, so a
# proof never starts a synthesis run. They serve at the top, which took 6 s.
# In the partition a spare flop holds DAC_FORMAT where the synthesis has its
# own register, so the guide runs out and the proof took about 120 s (63 s
# without hints). The budget leaves room for a loaded machine.
EQUIV_ECO2          = $(BUILD_ROOT)/eco2
EQUIV_ECO2_LEVELS  := dpd_channel dpd_top
EQUIV_ECO2_BUDGET_S ?= 600
EQUIV_ECO2_CASE     ?= tests/cases/equiv_eco2_bad.sed

EQUIV_ECO2_RTL_dpd_channel  = $(ECO2_CHANNEL_RTL)
EQUIV_ECO2_RTL_dpd_top      = $(ECO2_TOP_RTL)
EQUIV_ECO2_BLOCKS_dpd_top   = $(EQUIV_ECO2)/dpd_channel/views/dpd_channel_slow.lib

# $(1) level
define equiv_eco2_rules
$(call equiv_laid_out,$(1),$(EQUIV_ECO2)/$(1)/equiv/final,$(EQUIV_ECO2)/$(1)/flow/results/asap7/$(1)/base/6_final.odb,$(EQUIV_ECO2)/$(1)/stamps/layout.done)

$(call equiv_proof,$(1),$(EQUIV_ECO2)/$(1)/equiv/final,$(EQUIV_SCAN_OUTPUT),$(EQUIV_SCAN_ENABLE): 0,$$(EQUIV_ECO2_RTL_$(1)),$(EQUIV_ECO2)/stamps/source.done,$(EQUIV_ECO2)/$(1)/synth,$(EQUIV_ECO2_BLOCKS_$(1)))

$(EQUIV_ECO2)/$(1)/equiv/final/passed: EQUIV_BUDGET_S = $(EQUIV_ECO2_BUDGET_S)

.PHONY: eco2-equiv-$(1)
eco2-equiv-$(1): $(EQUIV_ECO2)/$(1)/equiv/final/passed
endef

$(foreach level,$(EQUIV_ECO2_LEVELS),$(eval $(call equiv_eco2_rules,$(level))))

.PHONY: eco2-equiv
eco2-equiv: $(addprefix eco2-equiv-,$(EQUIV_ECO2_LEVELS))

# Bad input: the partition's compared netlist with one ECO gate's input
# moved. The case passes only when the checker finds a difference (exit 1);
# no answer or a refused input shows nothing and fails.
EQUIV_ECO2_CASE_DIR = $(EQUIV_ECO2)/dpd_channel/equiv/case

$(EQUIV_ECO2_CASE_DIR)/inputs/dpd_channel.v: $(EQUIV_ECO2)/dpd_channel/equiv/final/inputs/dpd_channel.v $(EQUIV_ECO2_CASE)
	mkdir -p $(@D)
	sed -f $(EQUIV_ECO2_CASE) $< > $@
	if cmp -s $< $@; then echo "$(EQUIV_ECO2_CASE) changes nothing" >&2; rm $@; exit 1; fi

$(EQUIV_ECO2_CASE_DIR)/inputs/reference.v: $(EQUIV_ECO2)/dpd_channel/equiv/final/inputs/reference.v
	mkdir -p $(@D)
	cp $< $<.boxes $(@D)/

.PHONY: eco2-equiv-case
eco2-equiv-case: EQUIV_BUDGET_S = $(EQUIV_ECO2_BUDGET_S)
eco2-equiv-case: $(EQUIV_ECO2_CASE_DIR)/inputs/dpd_channel.v $(EQUIV_ECO2_CASE_DIR)/inputs/reference.v
	$(file >$(EQUIV_ECO2_CASE_DIR)/job.yaml,$(call equiv_job,dpd_channel,$(EQUIV_SCAN_ENABLE): 0,$(EQUIV_ECO2)/dpd_channel/synth,))
	cd $(realpath $(EQUIV_ECO2_CASE_DIR)) || exit 1; \
	$(call equivalence,job.yaml); status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "EQUIV CASE FAIL: exit $$status on $(EQUIV_ECO2_CASE), not 1"; exit 1; \
	fi
	@echo "EQUIV CASE PASS: the check failed on $(EQUIV_ECO2_CASE)"
