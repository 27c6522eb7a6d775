# ---------------------------------------------------------------------------
# spares.mk   Spare cell check and its failing case
# ---------------------------------------------------------------------------
# make LEVEL=dpd_channel spare-check SPARE_DEF=path/to/level.def

PYTHON ?= python3

SPARE_DEF   ?=
SPARE_TABLE ?=
SPARE_TARGET ?= spare-check
SPARE_REACH ?= 30
SPARE_CASE   = tests/cases/spare_group_lost.sed
SPARE_WORK   = $(BUILD_ROOT)/spare_check/$(LEVEL)

# The kit's site and cells, the level's memories, and at the top the
# partition's abstract, which must be a BLOCK so that its area is left out
ASAP7_LEF_DIR    = $(FLOW_HOME)/platforms/asap7/lef
SPARE_LEFS_base  = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
                   $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach macro,$($(LEVEL)_MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)
SPARE_LEFS_dpd_channel =
SPARE_LEFS_dpd_top     = $(CHANNEL_VIEWS)/dpd_channel.lef
SPARE_LEFS             = $(SPARE_LEFS_base) $(SPARE_LEFS_$(LEVEL))

spare_check = $(PYTHON) verify/spare_cells.py $(1) --reach $(SPARE_REACH) $(foreach lef,$(SPARE_LEFS),--lef $(lef))

.PHONY: spare-check spare-check-case
spare-check:
	@test -n "$(SPARE_DEF)" || { echo "error: give SPARE_DEF=path/to/$(LEVEL).def"; exit 1; }
	$(call spare_check,$(SPARE_DEF)) $(if $(SPARE_TABLE),--table $(SPARE_TABLE) --source-name $(SPARE_DEF) --target "$(SPARE_TARGET)")

# The check must fail on the level's DEF with two spare groups renamed out
# of the spares. An edit that changes nothing is an error, so that a script
# which no longer matches the DEF cannot pass for a check that misses it.
spare-check-case:
	@test -n "$(SPARE_DEF)" || { echo "error: give SPARE_DEF=path/to/$(LEVEL).def"; exit 1; }
	@test -s $(SPARE_DEF) || { echo "error: $(SPARE_DEF) is missing"; exit 1; }
	mkdir -p $(SPARE_WORK)
	sed -f $(SPARE_CASE) $(SPARE_DEF) > $(SPARE_WORK)/case.def
	@if cmp -s $(SPARE_DEF) $(SPARE_WORK)/case.def; then echo "error: $(SPARE_CASE) leaves $(SPARE_DEF) unchanged"; exit 1; fi
	@if $(call spare_check,$(SPARE_WORK)/case.def) > $(SPARE_WORK)/case.log 2>&1; then \
	  cat $(SPARE_WORK)/case.log; echo "SPARE CASE FAIL: the check passed $(SPARE_CASE)"; exit 1; \
	fi
	@cat $(SPARE_WORK)/case.log
	@grep -q 'farther than' $(SPARE_WORK)/case.log \
	  || { echo "SPARE CASE FAIL: the check failed for another reason than reach"; exit 1; }
	@echo "SPARE CASE PASS: the check failed on $(SPARE_CASE)"

# Both levels' final views and the failing case on the partition, as an own
# check of the whole sign-off
.PHONY: spare-checks
spare-checks:
	$(MAKE) --no-print-directory LEVEL=dpd_channel spare-check SPARE_DEF=$(CHANNEL_VIEWS)/dpd_channel.def
	$(MAKE) --no-print-directory LEVEL=dpd_top spare-check SPARE_DEF=$(TOP_VIEWS)/dpd_top.def
	$(MAKE) --no-print-directory LEVEL=dpd_channel spare-check-case SPARE_DEF=$(CHANNEL_VIEWS)/dpd_channel.def
