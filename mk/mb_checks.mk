# ---------------------------------------------------------------------------
# mb_checks.mk   Floorplan check's failing cases on the derivative
# ---------------------------------------------------------------------------
# make GRADE=mb LEVEL=dpd_channel check-floorplan-keepout-case
#   | check-floorplan-fill-case | check-floorplan-hold-chain-case | check-floorplan-def-cases
#   | check-floorplan-routed-case

PYTHON ?= python3

FLOORPLAN_CASE_EDIT    = tests/cases/floorplan_def_case_mb.py
FLOORPLAN_CASES_DEF   ?= $(CHANNEL_VIEWS)/dpd_channel.def
FLOORPLAN_CASES_WORK   = $(BUILD_ROOT)/floorplan_def_cases/$(LEVEL)

# $(call floorplan_case_edit,case,def,work folder): the case's object is
# looked up on the DEF that it edits, never named here, so that the case
# follows each new layout. The edit goes to floorplan_CASE.sed in the work
# folder, and the name that the check's line must give to floorplan_CASE.name.
# The LEFs and reserved tracks are those of the closing settings, which the
# check reads too.
define floorplan_case_edit
@test -s $(2) || { echo "error: $(2) is missing"; exit 1; }
mkdir -p $(3)
$(call flow,$($(LEVEL)_FINAL_CONFIG),$(3)/flow,$($(LEVEL)_NETLIST),$($(LEVEL)_FLOW_SDC)) \
  $(addprefix print-,TECH_LEF SC_LEF ADDITIONAL_LEFS RESERVED_M6_OFFSET RESERVED_M6_PITCH) > $(3)/flow_settings.txt
$(PYTHON) $(FLOORPLAN_CASE_EDIT) $(1) $(2) $(3)/flow_settings.txt $(3)/floorplan_$(1).sed $(3)/floorplan_$(1).name
endef

# $(call floorplan_def_case,label,case,check): the floorplan check of the
# level's final DEF must pass, and with the case's edit fail on that check
# alone, its line giving the name of the object edited where the case has
# one. An edit that changes nothing is an error. The logs are named after
# the case.
define floorplan_def_case
$(call floorplan_case_edit,$(2),$(FLOORPLAN_CASES_DEF),$(FLOORPLAN_CASES_WORK))
sed -f $(FLOORPLAN_CASES_WORK)/floorplan_$(2).sed $(FLOORPLAN_CASES_DEF) > $(FLOORPLAN_CASES_WORK)/floorplan_$(2).def
@if cmp -s $(FLOORPLAN_CASES_DEF) $(FLOORPLAN_CASES_WORK)/floorplan_$(2).def; then \
  echo "error: floorplan_$(2).sed leaves $(FLOORPLAN_CASES_DEF) unchanged"; exit 1; \
fi

@echo "unedited:"
@$(call floorplan_routed_check,$(FLOORPLAN_CASES_DEF),$(FLOORPLAN_NONSCAN),floorplan_$(2)_unedited) \
  > $(FLOORPLAN_CASES_WORK)/floorplan_$(2)_unedited.log 2>&1 \
  || { cat $(FLOORPLAN_CASES_WORK)/floorplan_$(2)_unedited.log; \
       echo "FLOORPLAN $(1) CASE FAIL: the unedited DEF fails the check"; exit 1; }
@grep -E '^(PASS $(3) |check_floorplan)' $(FLOORPLAN_CASES_WORK)/floorplan_$(2)_unedited.log

@echo "floorplan_$(2):"
@if $(call floorplan_routed_check,$(FLOORPLAN_CASES_WORK)/floorplan_$(2).def,$(FLOORPLAN_NONSCAN),floorplan_$(2)) \
  > $(FLOORPLAN_CASES_WORK)/floorplan_$(2).log 2>&1; then \
  cat $(FLOORPLAN_CASES_WORK)/floorplan_$(2).log; echo "FLOORPLAN $(1) CASE FAIL: the check passed floorplan_$(2)"; exit 1; \
fi
@grep -E '^(FAIL|check_floorplan)' $(FLOORPLAN_CASES_WORK)/floorplan_$(2).log
@name=$$(cat $(FLOORPLAN_CASES_WORK)/floorplan_$(2).name); \
  grep -q '^check_floorplan: FAIL (1 checks)' $(FLOORPLAN_CASES_WORK)/floorplan_$(2).log \
  && grep '^FAIL $(3) ' $(FLOORPLAN_CASES_WORK)/floorplan_$(2).log | grep -qF "$$name" \
  || { echo "FLOORPLAN $(1) CASE FAIL: floorplan_$(2) does not fail on $(3) alone$${name:+ at $$name}"; exit 1; }
@echo "FLOORPLAN $(1) CASE PASS: the check failed on floorplan_$(2)"
endef

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

# The register bus pin nearest the memory in the south-west corner moves
# along the south edge to the track under the memory's middle.
.PHONY: check-floorplan-keepout-case
check-floorplan-keepout-case:
	$(call floorplan_def_case,KEEPOUT,pin_in_keepout,pin_keepouts)

# Fill is left out of utilization by its LEF class. The unedited DEF, full
# of fill, must pass with the fill left out and named in the line. Logic
# cells under fill names must count and fail it, so every cell of the
# widest and most used fill master becomes the buffer of its size.
.PHONY: check-floorplan-fill-case
check-floorplan-fill-case:
	$(call floorplan_def_case,FILL,fill_logic,utilization)
	@grep -q '^PASS utilization .*, [1-9][0-9]* fill and decap cells left out' \
	  $(FLOORPLAN_CASES_WORK)/floorplan_fill_logic_unedited.log \
	  || { echo "FLOORPLAN FILL CASE FAIL: the unedited DEF shows no fill left out"; exit 1; }

# Hold repair puts delay cells on shift paths, so the unedited DEF passes
# only if the chains are traced through them, and its line must count flops
# behind hold cells. The case cuts the first hold cell that stands between
# two flops of a chain from its input net.
.PHONY: check-floorplan-hold-chain-case
check-floorplan-hold-chain-case:
	$(call floorplan_def_case,HOLD CHAIN,hold_chain_cut,scan_chains)
	@grep -q '^PASS scan_chains .*, [1-9][0-9]* behind hold cells' \
	  $(FLOORPLAN_CASES_WORK)/floorplan_hold_chain_cut_unedited.log \
	  || { echo "FLOORPLAN HOLD CHAIN CASE FAIL: the unedited DEF shows no flop behind a hold cell"; exit 1; }

.PHONY: check-floorplan-def-cases
check-floorplan-def-cases: check-floorplan-keepout-case check-floorplan-fill-case check-floorplan-hold-chain-case

# The routed case of the derivative: the first signal net with an M6 wire
# gains a piece on the reserved track next to that wire. The edit is found
# before the Makefile's recipe runs, which reads the net's name from the
# file through the shell.
ifeq ($(GRADE),mb)
FLOORPLAN_ROUTED_CASE     = $(FLOORPLAN_ROUTED_WORK)/floorplan_routed_track.sed
FLOORPLAN_ROUTED_CASE_NET = $$(cat $(FLOORPLAN_ROUTED_WORK)/floorplan_routed_track.name)

check-floorplan-routed-case: floorplan-routed-case-edit

.PHONY: floorplan-routed-case-edit
floorplan-routed-case-edit:
	$(call floorplan_case_edit,routed_track,$(FLOORPLAN_ROUTED_CASE_DEF),$(FLOORPLAN_ROUTED_WORK))
endif
