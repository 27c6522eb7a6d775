# ---------------------------------------------------------------------------
# mb_checks.mk   Floorplan check's failing cases on the derivative
# ---------------------------------------------------------------------------
# make GRADE=mb LEVEL=dpd_channel check-floorplan-keepout-case
#   | check-floorplan-fill-case | check-floorplan-hold-chain-case | check-floorplan-def-cases

FLOORPLAN_KEEPOUT_CASE = tests/cases/floorplan_pin_in_keepout.sed
FLOORPLAN_FILL_CASE    = tests/cases/floorplan_fill_logic.sed
FLOORPLAN_HOLD_CASE    = tests/cases/floorplan_hold_chain_cut.sed
FLOORPLAN_CASES_DEF   ?= $(CHANNEL_VIEWS)/dpd_channel.def
FLOORPLAN_CASES_WORK   = $(BUILD_ROOT)/floorplan_def_cases/$(LEVEL)

# $(call floorplan_def_case,label,sed script,check,name): the floorplan check
# of the level's final DEF must pass, and with the script's edit fail on that
# check alone, its line naming the name where one is given. An edit that
# changes nothing is an error. The logs are named after the script.
define floorplan_def_case
@test -s $(FLOORPLAN_CASES_DEF) || { echo "error: $(FLOORPLAN_CASES_DEF) is missing"; exit 1; }
mkdir -p $(FLOORPLAN_CASES_WORK)
sed -f $(2) $(FLOORPLAN_CASES_DEF) > $(FLOORPLAN_CASES_WORK)/$(basename $(notdir $(2))).def
@if cmp -s $(FLOORPLAN_CASES_DEF) $(FLOORPLAN_CASES_WORK)/$(basename $(notdir $(2))).def; then \
  echo "error: $(2) leaves $(FLOORPLAN_CASES_DEF) unchanged"; exit 1; \
fi

@echo "unedited:"
@$(call floorplan_routed_check,$(FLOORPLAN_CASES_DEF),$(FLOORPLAN_NONSCAN),$(basename $(notdir $(2)))_unedited) \
  > $(FLOORPLAN_CASES_WORK)/$(basename $(notdir $(2)))_unedited.log 2>&1 \
  || { cat $(FLOORPLAN_CASES_WORK)/$(basename $(notdir $(2)))_unedited.log; \
       echo "FLOORPLAN $(1) CASE FAIL: the unedited DEF fails the check"; exit 1; }
@grep -E '^(PASS $(3) |check_floorplan)' $(FLOORPLAN_CASES_WORK)/$(basename $(notdir $(2)))_unedited.log

@echo "$(2):"
@if $(call floorplan_routed_check,$(FLOORPLAN_CASES_WORK)/$(basename $(notdir $(2))).def,$(FLOORPLAN_NONSCAN),$(basename $(notdir $(2)))) \
  > $(FLOORPLAN_CASES_WORK)/$(basename $(notdir $(2))).log 2>&1; then \
  cat $(FLOORPLAN_CASES_WORK)/$(basename $(notdir $(2))).log; echo "FLOORPLAN $(1) CASE FAIL: the check passed $(2)"; exit 1; \
fi
@grep -E '^(FAIL|check_floorplan)' $(FLOORPLAN_CASES_WORK)/$(basename $(notdir $(2))).log
@grep -q '^check_floorplan: FAIL (1 checks)' $(FLOORPLAN_CASES_WORK)/$(basename $(notdir $(2))).log \
  && grep '^FAIL $(3) ' $(FLOORPLAN_CASES_WORK)/$(basename $(notdir $(2))).log | grep -qF "$(4)" \
  || { echo "FLOORPLAN $(1) CASE FAIL: $(2) does not fail on $(3) alone$(if $(4), at $(4))"; exit 1; }
@echo "FLOORPLAN $(1) CASE PASS: the check failed on $(2)"
endef

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

# A register bus pin moved under the full-height bank
.PHONY: check-floorplan-keepout-case
check-floorplan-keepout-case:
	$(call floorplan_def_case,KEEPOUT,$(FLOORPLAN_KEEPOUT_CASE),pin_keepouts,rb_req)

# Fill is left out of utilization by its LEF class. The unedited DEF, full
# of fill, must pass with the fill left out and named in the line; logic
# cells under fill names must count and fail it.
.PHONY: check-floorplan-fill-case
check-floorplan-fill-case:
	$(call floorplan_def_case,FILL,$(FLOORPLAN_FILL_CASE),utilization,)
	@grep -q '^PASS utilization .*, [1-9][0-9]* fill and decap cells left out' \
	  $(FLOORPLAN_CASES_WORK)/$(basename $(notdir $(FLOORPLAN_FILL_CASE)))_unedited.log \
	  || { echo "FLOORPLAN FILL CASE FAIL: the unedited DEF shows no fill left out"; exit 1; }

# Hold repair puts delay cells on shift paths, so the unedited DEF passes
# only if the chains are traced through them, and its line must count flops
# behind hold cells. The case cuts a chain behind one.
.PHONY: check-floorplan-hold-chain-case
check-floorplan-hold-chain-case:
	$(call floorplan_def_case,HOLD CHAIN,$(FLOORPLAN_HOLD_CASE),scan_chains,_03964_)
	@grep -q '^PASS scan_chains .*, [1-9][0-9]* behind hold cells' \
	  $(FLOORPLAN_CASES_WORK)/$(basename $(notdir $(FLOORPLAN_HOLD_CASE)))_unedited.log \
	  || { echo "FLOORPLAN HOLD CHAIN CASE FAIL: the unedited DEF shows no flop behind a hold cell"; exit 1; }

.PHONY: check-floorplan-def-cases
check-floorplan-def-cases: check-floorplan-keepout-case check-floorplan-fill-case check-floorplan-hold-chain-case
