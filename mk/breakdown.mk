# ---------------------------------------------------------------------------
# breakdown.mk   Cells, area, power and hold chains of signed-off levels
# ---------------------------------------------------------------------------
# make breakdown BREAKDOWN_RUN=build/signoff/dpd_channel_eco1 BREAKDOWN_LEVEL=dpd_channel
#
# The layout, parasitics and power come from a sign-off run of the level.
# The hold chains are timed in both modes at FF and in the functional mode
# at SS, with the partition's timing views where the level is the top.

BREAKDOWN_LEVEL  ?= dpd_channel
BREAKDOWN_RUN    ?= $(SIGNOFF_OUT)/$(BREAKDOWN_LEVEL)
BREAKDOWN_VIEWS  ?= $(CHANNEL_VIEWS)
BREAKDOWN_SDC    ?= constraints/$(BREAKDOWN_LEVEL)
BREAKDOWN_WORK   ?= $(BUILD_ROOT)/breakdown/$(notdir $(BREAKDOWN_RUN))
BREAKDOWN_CASES   = func:FF shift:FF func:SS

breakdown_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                   OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib, \
                   $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
                 $(foreach ram,fakeram7_64x256 fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(ram).lib) \
                 $(if $(filter dpd_top,$(BREAKDOWN_LEVEL)),$(abspath $(BREAKDOWN_VIEWS))/dpd_channel_$(2).lib)

.PHONY: breakdown
breakdown:
	mkdir -p $(BREAKDOWN_WORK)
	for entry in $(BREAKDOWN_CASES); do \
	  mode=$${entry%%:*}; corner=$${entry##*:}; \
	  case $$corner in FF) libs="$(call breakdown_libs,FF,fast)";; SS) libs="$(call breakdown_libs,SS,slow)";; esac; \
	  BREAKDOWN_LIBS="$$libs" BREAKDOWN_ODB=$(abspath $(BREAKDOWN_RUN))/layout/final.odb \
	  BREAKDOWN_SPEF=$(abspath $(BREAKDOWN_RUN))/parasitics/$$corner.spef \
	  BREAKDOWN_SDC=$(abspath $(BREAKDOWN_SDC)).$$mode.sdc BREAKDOWN_OUT=$(abspath $(BREAKDOWN_WORK))/$${mode}_$$corner \
	    openroad -no_init -no_splash -threads 4 -exit verify/breakdown.tcl \
	    > $(BREAKDOWN_WORK)/$${mode}_$$corner.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for entry in $(BREAKDOWN_CASES); do \
	  log=$(BREAKDOWN_WORK)/$${entry%%:*}_$${entry##*:}.log; \
	  grep -q 'BREAKDOWN WRITTEN' $$log || { echo "BREAKDOWN FAIL: $$log"; tail -5 $$log; status=1; }; \
	done; \
	test $$status -eq 0
	python3 verify/breakdown.py --level $(BREAKDOWN_LEVEL) --cells $(BREAKDOWN_WORK)/func_FF/cells.tsv \
	  --power $(BREAKDOWN_RUN)/power/instances.tsv \
	  $(foreach entry,$(BREAKDOWN_CASES),--chains $(subst :,_,$(entry))=$(BREAKDOWN_WORK)/$(subst :,_,$(entry))/hold_chains.tsv) \
	  --out $(BREAKDOWN_WORK)/breakdown.rst
