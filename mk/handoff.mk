# ---------------------------------------------------------------------------
# handoff.mk   Hand-off views and generated integration tables
# ---------------------------------------------------------------------------

# The targets below name the views by their absolute paths, which no layout
# rule matches. They take the views as they stand and never start a layout
# stage, and a missing view stops make. 'make handoff' builds both levels
# first.
HANDOFF_DIR  ?= $(BUILD_ROOT)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)/work

# Release 1.1 is handed off: the ECO partition's views, and the top's own
# 1.0 layout with the ECO partition merged into its GDS. 'make handoff'
# builds 1.0 and the ECO first. Grade 2 hands off its own partition and
# the top of its register port ECO, with its own constraints under the same
# file names.
ifeq ($(GRADE),2)
HANDOFF_TOP_NAME      ?= $(PORT_ECO_VIEWS)
HANDOFF_CHANNEL_NAME  ?= $(CHANNEL_VIEWS)
HANDOFF_SDC_TAG       ?= .grade2
HANDOFF_TITLE         ?= grade 2 with its register port ECO, written by make GRADE=2 handoff-views
endif
# Revision B of grade 1 hands off its own views under grade 1's constraints.
ifeq ($(GRADE),revb)
HANDOFF_TOP_NAME      ?= $(TOP_VIEWS)
HANDOFF_CHANNEL_NAME  ?= $(CHANNEL_VIEWS)
HANDOFF_TITLE         ?= grade 1 revision B, written by make GRADE=revb handoff-views
endif
# The multi-band derivative hands off its views after each level's hold ECO,
# with the constraints that its sign-off runs read, which are its own for the
# partition and grade 1's for the top. Its pins are not grade 1's, so its
# hand-off carries the pin order of both levels too.
ifeq ($(GRADE),mb)
HANDOFF_TOP_NAME      ?= $(TOP_VIEWS)
HANDOFF_CHANNEL_NAME  ?= $(CHANNEL_VIEWS)
HANDOFF_SDC_TAG_dpd_channel ?= .mb
HANDOFF_PIN_LISTS     ?= $(HANDOFF_DIR)/dpd_channel/dpd_channel_pins.csv $(HANDOFF_DIR)/dpd_top/dpd_top_pins.csv
HANDOFF_TITLE         ?= multi-band derivative, written by make GRADE=mb handoff-views
endif
HANDOFF_SDC_TAG       ?=
HANDOFF_SDC_TAG_dpd_channel ?= $(HANDOFF_SDC_TAG)
HANDOFF_SDC_TAG_dpd_top     ?= $(HANDOFF_SDC_TAG)
HANDOFF_TITLE         ?= written by make handoff-views
HANDOFF_TOP_NAME      ?= $(ECO1_TOP)
HANDOFF_TOP_VIEWS     ?= $(abspath $(HANDOFF_TOP_NAME))
HANDOFF_CHANNEL_NAME  ?= $(ECO1_VIEWS)
HANDOFF_CHANNEL_VIEWS ?= $(abspath $(HANDOFF_CHANNEL_NAME))

# ---------------------------------------------------------------------------
# Generated tables of the integration notes
# ---------------------------------------------------------------------------

PIN_ORDER       = doc/dpd_channel_pins.csv doc/dpd_channel_buses.rst doc/dpd_top_pins.csv doc/dpd_top_buses.rst
GRID_NOTE       = doc/power_grid_tables.rst
CLOCK_INSERTION = doc/dpd_channel_clock.rst
SCAN_TABLE      = doc/dpd_top_scan.rst
SRAM_LEFS       = $(foreach sram,fakeram_256x64 fakeram7_128x64,$(ASAP7_DIR)/lef/$(sram).lef)

.PHONY: pin-order grid-note clock-insertion scan-table spare-tables integration-tables

# Grade 2 keeps grade 1's outlines, pins and bump map, and the datasheet's
# tables stay those of release 1.1. Only its clock insertion delay gets a
# table of its own.
ifeq ($(GRADE),2)
CLOCK_INSERTION      = doc/dpd_channel_clock_grade2.rst
CLOCK_INSERTION_ARGS = --target grade2-clock-insertion \
                       $(foreach corner,SS=slow TT=typical FF=fast,--mean $(firstword $(subst =, ,$(corner)))=$(CHANNEL_VIEWS)/dpd_channel_$(lastword $(subst =, ,$(corner))).clock)
CLOCK_INSERTION_TABLES = $(CHANNEL_CLOCKS)

clock-insertion:    $(CLOCK_INSERTION)
integration-tables: $(CLOCK_INSERTION)

pin-order grid-note scan-table:
	@echo "error: $@ writes the tables of release 1.1 in doc/ and is not run for grade 2" >&2; exit 1
else ifeq ($(GRADE),revb)
# Revision B keeps grade 1's outlines, pins, bump map and chains' ports; its
# clock insertion delay and its spare cells get tables of their own.
CLOCK_INSERTION      = doc/dpd_channel_clock_revb.rst
CLOCK_INSERTION_ARGS = --target revb-clock-insertion \
                       $(foreach corner,SS=slow TT=typical FF=fast,--mean $(firstword $(subst =, ,$(corner)))=$(CHANNEL_VIEWS)/dpd_channel_$(lastword $(subst =, ,$(corner))).clock)
CLOCK_INSERTION_TABLES = $(CHANNEL_CLOCKS)
SPARE_TABLES         = doc/dpd_channel_spares_revb.rst doc/dpd_top_spares_revb.rst

clock-insertion:    $(CLOCK_INSERTION)
spare-tables:       $(SPARE_TABLES)
integration-tables: $(CLOCK_INSERTION) $(SPARE_TABLES)

doc/dpd_channel_spares_revb.rst: $(CHANNEL_VIEWS)/dpd_channel.def verify/spare_cells.py
	$(MAKE) --no-print-directory LEVEL=dpd_channel spare-check SPARE_DEF=$< SPARE_TABLE=$@ SPARE_TARGET="GRADE=revb spare-tables"

doc/dpd_top_spares_revb.rst: $(TOP_VIEWS)/dpd_top.def verify/spare_cells.py
	$(MAKE) --no-print-directory LEVEL=dpd_top spare-check SPARE_DEF=$< SPARE_TABLE=$@ SPARE_TARGET="GRADE=revb spare-tables"

pin-order grid-note scan-table:
	@echo "error: $@ writes the tables of release 1.1 in doc/ and is not run for revision B" >&2; exit 1
else ifeq ($(GRADE),mb)
# The derivative's outlines, pins, grid and bumps are its own, so each table
# of its datasheet section is a file of its own, read from its final views,
# its sign-off runs and its flat drop analysis. Each names the run and the
# commit that its layouts come from, which the caller gives, as in
# make GRADE=mb integration-tables MB_RUN=mb-01 MB_COMMIT=0b4df4e.
PIN_ORDER       = doc/dpd_channel_pins_mb.csv doc/dpd_channel_buses_mb.rst doc/dpd_top_pins_mb.csv doc/dpd_top_buses_mb.rst
GRID_NOTE       = doc/power_grid_tables_mb.rst
CLOCK_INSERTION = doc/dpd_channel_clock_mb.rst
SCAN_TABLE      = doc/dpd_top_scan_mb.rst
SPARE_TABLES    = doc/dpd_channel_spares_mb.rst doc/dpd_top_spares_mb.rst
MB_TABLES       = GRADE=mb integration-tables
MB_FIGURES      = of run $(MB_RUN) at commit $(MB_COMMIT)
MB_FLAT_IR      = $(abspath $(FLAT_WORK)/ir.log)
MB_SIGNOFF      = $(abspath $(SIGNOFF_OUT))
MB_GRID_SOURCE  = $(HANDOFF_CHANNEL_NAME)/dpd_channel.def, $(HANDOFF_TOP_NAME)/dpd_top.def and $(TOP_FLOW)/bumps.tcl \
                  $(MB_FIGURES), the drop of its sign-off runs in $(SIGNOFF_OUT) and of $(FLAT_WORK)/ir.log

MB_CLOCK_DIR    = $(HANDOFF_WORK)/clock
MB_CLOCKS       = $(foreach corner,slow typical fast,$(MB_CLOCK_DIR)/dpd_channel_$(corner).clock)

CLOCK_INSERTION_SOURCE = $(HANDOFF_CHANNEL_NAME)/dpd_channel_{slow,typical,fast}.lib $(MB_FIGURES)
CLOCK_INSERTION_ARGS   = --target "$(MB_TABLES)" --mean-name "the clock tables in $(MB_CLOCK_DIR)" \
                         $(foreach corner,SS=slow TT=typical FF=fast,--mean $(firstword $(subst =, ,$(corner)))=$(MB_CLOCK_DIR)/dpd_channel_$(lastword $(subst =, ,$(corner))).clock)
CLOCK_INSERTION_TABLES = $(MB_CLOCKS) figures-source

pin-order:          $(PIN_ORDER)
grid-note:          $(GRID_NOTE)
clock-insertion:    $(CLOCK_INSERTION)
scan-table:         $(SCAN_TABLE)
spare-tables:       $(SPARE_TABLES)
integration-tables: $(PIN_ORDER) $(GRID_NOTE) $(CLOCK_INSERTION) $(SCAN_TABLE) $(SPARE_TABLES)

# Every table is written again on each call, since the run and commit it
# names come from the command line.
.PHONY: figures-source
figures-source:
	@test -n "$(MB_RUN)" -a -n "$(MB_COMMIT)" \
	  || { echo "error: give the run and commit of the layouts, as MB_RUN=mb-01 MB_COMMIT=0b4df4e" >&2; exit 1; }
	@git rev-parse -q --verify "$(MB_COMMIT)^{commit}" > /dev/null \
	  || { echo "error: $(MB_COMMIT) is not a commit of this repository" >&2; exit 1; }

$(PIN_ORDER) &: $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.def $(HANDOFF_TOP_VIEWS)/dpd_top.def verify/pin_order.py figures-source
	$(PYTHON) verify/pin_order.py --def $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.def \
	  --source-name "$(HANDOFF_CHANNEL_NAME)/dpd_channel.def $(MB_FIGURES)" \
	  --csv doc/dpd_channel_pins_mb.csv --buses doc/dpd_channel_buses_mb.rst \
	  --split smp_data:16 --split dac_code:14 --target "$(MB_TABLES)"
	$(PYTHON) verify/pin_order.py --def $(HANDOFF_TOP_VIEWS)/dpd_top.def \
	  --source-name "$(HANDOFF_TOP_NAME)/dpd_top.def $(MB_FIGURES)" \
	  --macro dpd_top --csv doc/dpd_top_pins_mb.csv --buses doc/dpd_top_buses_mb.rst \
	  --split smp_data:64 --split dac_code:56 --split scan_in:4 --split scan_out:4 \
	  --split smp_valid:1 --split dac_valid:1 --target "$(MB_TABLES)"

# The drop of each level comes from its sign-off run, which must have judged
# the same DEF, and the flat drop from the last flat analysis.
$(GRID_NOTE): $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.def $(HANDOFF_TOP_VIEWS)/dpd_top.def \
              $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.lef $(TOP_FLOW)/bumps.tcl $(TOP_FLOW)/outline.tcl \
              $(MB_SIGNOFF)/dpd_channel/report.json $(MB_SIGNOFF)/dpd_top/report.json $(MB_FLAT_IR) \
              $(SIGNOFF_CHANNEL) flow/dpd_channel/config.mk verify/grid_note.py figures-source
	$(PYTHON) verify/grid_note.py --channel-def $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.def \
	  --top-def $(HANDOFF_TOP_VIEWS)/dpd_top.def --channel-lef $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.lef \
	  $(foreach lef,$(SRAM_LEFS),--macro-lef $(lef)) --bumps $(TOP_FLOW)/bumps.tcl \
	  --channel-config flow/dpd_channel/config.mk \
	  --channel-signoff $(MB_SIGNOFF)/dpd_channel --top-signoff $(MB_SIGNOFF)/dpd_top \
	  --channel-signoff-config $(SIGNOFF_CHANNEL) --flat-ir $(MB_FLAT_IR) --run "$(MB_RUN) at commit $(MB_COMMIT)" \
	  --out $@ --target "$(MB_TABLES)" --source-name "$(MB_GRID_SOURCE)"

$(SCAN_TABLE): $(HANDOFF_TOP_VIEWS)/dpd_top.v $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.v verify/scan_table.py \
               verify/scan_chains.py verify/gate_netlist.py figures-source
	$(PYTHON) verify/scan_table.py $(HANDOFF_TOP_VIEWS)/dpd_top.v $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.v \
	  --top dpd_top --out $@ --target "$(MB_TABLES)" \
	  --source-name "$(HANDOFF_TOP_NAME)/dpd_top.v and $(HANDOFF_CHANNEL_NAME)/dpd_channel.v $(MB_FIGURES)"

# The spare check runs with the level's own cells and blocks.
doc/dpd_channel_spares_mb.rst: LEVEL = dpd_channel
doc/dpd_channel_spares_mb.rst: $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.def verify/spare_cells.py figures-source
	$(call spare_check,$<) --table $@ --target "$(MB_TABLES)" \
	  --source-name "$(HANDOFF_CHANNEL_NAME)/dpd_channel.def $(MB_FIGURES)"

doc/dpd_top_spares_mb.rst: LEVEL = dpd_top
doc/dpd_top_spares_mb.rst: $(HANDOFF_TOP_VIEWS)/dpd_top.def $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.lef verify/spare_cells.py figures-source
	$(call spare_check,$<) --table $@ --target "$(MB_TABLES)" \
	  --source-name "$(HANDOFF_TOP_NAME)/dpd_top.def $(MB_FIGURES)"
else
pin-order:          $(PIN_ORDER)
grid-note:          $(GRID_NOTE)
clock-insertion:    $(CLOCK_INSERTION)
scan-table:         $(SCAN_TABLE)
integration-tables: $(PIN_ORDER) $(GRID_NOTE) $(CLOCK_INSERTION) $(SCAN_TABLE)

# The partition's buses are listed by lane, the top's by channel.
$(PIN_ORDER) &: $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.def $(HANDOFF_TOP_VIEWS)/dpd_top.def verify/pin_order.py
	$(PYTHON) verify/pin_order.py --def $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.def --source-name $(HANDOFF_CHANNEL_NAME)/dpd_channel.def \
	  --csv doc/dpd_channel_pins.csv --buses doc/dpd_channel_buses.rst \
	  --split smp_data:16 --split dac_code:14 --target pin-order
	$(PYTHON) verify/pin_order.py --def $(HANDOFF_TOP_VIEWS)/dpd_top.def --source-name $(HANDOFF_TOP_NAME)/dpd_top.def \
	  --macro dpd_top --csv doc/dpd_top_pins.csv --buses doc/dpd_top_buses.rst \
	  --split smp_data:64 --split dac_code:56 --split scan_in:4 --split scan_out:4 \
	  --split smp_valid:1 --split dac_valid:1 --target pin-order

# The grid tables compare grade 2's final views with those of release 1.1.
GRID_GRADE2_CHANNEL = $(abspath $(GRADE2_ROOT)/dpd_channel/views)
GRID_GRADE2_TOP     = $(abspath $(GRADE2_ROOT)/dpd_top/views)
GRID_SOURCES        = $(HANDOFF_CHANNEL_NAME)/dpd_channel.def, $(HANDOFF_TOP_NAME)/dpd_top.def and $(TOP_FLOW)/bumps.tcl, \
                      grade 2 from $(GRADE2_ROOT)/dpd_channel/views/dpd_channel.def and $(GRADE2_ROOT)/dpd_top/views/dpd_top.def

$(GRID_NOTE): $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.def $(HANDOFF_TOP_VIEWS)/dpd_top.def \
              $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.lef $(TOP_FLOW)/bumps.tcl $(TOP_FLOW)/outline.tcl \
              $(GRID_GRADE2_CHANNEL)/dpd_channel.def $(GRID_GRADE2_TOP)/dpd_top.def \
              $(GRID_GRADE2_CHANNEL)/dpd_channel.lef flow/dpd_channel/config.mk verify/grid_note.py
	$(PYTHON) verify/grid_note.py --channel-def $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.def \
	  --top-def $(HANDOFF_TOP_VIEWS)/dpd_top.def --channel-lef $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.lef \
	  --grade2-channel-def $(GRID_GRADE2_CHANNEL)/dpd_channel.def --grade2-top-def $(GRID_GRADE2_TOP)/dpd_top.def \
	  --grade2-channel-lef $(GRID_GRADE2_CHANNEL)/dpd_channel.lef \
	  $(foreach lef,$(SRAM_LEFS),--macro-lef $(lef)) --bumps $(TOP_FLOW)/bumps.tcl \
	  --channel-config flow/dpd_channel/config.mk --out $@ \
	  --source-name "$(GRID_SOURCES)"

# Each chain's clock is traced from its flops' clock pins.
$(SCAN_TABLE): $(HANDOFF_TOP_VIEWS)/dpd_top.v $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.v verify/scan_table.py \
               verify/scan_chains.py verify/gate_netlist.py
	$(PYTHON) verify/scan_table.py $(HANDOFF_TOP_VIEWS)/dpd_top.v $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.v \
	  --top dpd_top --out $@ --target scan-table \
	  --source-name "$(HANDOFF_TOP_NAME)/dpd_top.v and $(HANDOFF_CHANNEL_NAME)/dpd_channel.v"
endif

CLOCK_INSERTION_SOURCE ?= $(HANDOFF_CHANNEL_NAME)/dpd_channel_{slow,typical,fast}.lib

$(CLOCK_INSERTION): $(foreach corner,slow typical fast,$(HANDOFF_CHANNEL_VIEWS)/dpd_channel_$(corner).lib) \
                    verify/clock_insertion.py $(CLOCK_INSERTION_TABLES)
	$(PYTHON) verify/clock_insertion.py --lib SS=$(HANDOFF_CHANNEL_VIEWS)/dpd_channel_slow.lib \
	  --lib TT=$(HANDOFF_CHANNEL_VIEWS)/dpd_channel_typical.lib --lib FF=$(HANDOFF_CHANNEL_VIEWS)/dpd_channel_fast.lib \
	  --source-name "$(CLOCK_INSERTION_SOURCE)" --out $@$(if $(CLOCK_INSERTION_ARGS), $(CLOCK_INSERTION_ARGS))

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# The kit's extraction rules hold one model (number 0), so each level gets
# one SPEF, which every timing corner reads. A rules file with more models
# takes more name:number pairs here.
HANDOFF_RC_MODELS ?= nominal:0

# Extraction runs in OpenROAD, as in the sign-off runs. The router's own
# extraction, which the flow's final SPEF comes from, gave the routed levels
# 7 to 11% more wire capacitance, and the standalone timer then read -3.6 ps
# of setup slack at SS on the top where sign-off had +5.6 ps.
HANDOFF_EXTRACTOR ?= $$(command -v openroad)
HANDOFF_MODES     ?= func shift
HANDOFF_CORNERS   ?= slow typical fast

handoff_spefs = $(foreach model,$(HANDOFF_RC_MODELS),$(HANDOFF_DIR)/$(1)/$(1)_$(firstword $(subst :, ,$(model))).spef)

# $(1) level, $(2) flow configuration, $(3) final DEF, $(4) step, $(5) log stem
handoff_run = $(call flow_script,$(2),$(HANDOFF_WORK)/$(1),$($(1)_NETLIST),$($(1)_FLOW_SDC),flow/write_handoff.tcl,$(5)) \
                HANDOFF_STEP=$(4) HANDOFF_DEF=$(3) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)/$(1))

# The top's settings with every timing corner (views.mk) default to grade
# 1's partition views of release 1.0, so every hand-off names the partition
# views that it hands off, for the top's netlists, parasitics, SDC and
# timing views alike. Up to release 1.5 only grade 2 did, and the tops of
# 1.0 with ECO 1, revision B and ECO 2 were written against the 1.0
# partition's Liberty and LEF; release 1.6 named them for the SDC and
# timing views only.
HANDOFF_TOP_SETTINGS = CHANNEL_VIEWS=$(HANDOFF_CHANNEL_VIEWS)

# Netlists with and without supply pins, parasitics and both modes' SDC of
# one level. $(1) level, $(2) flow configuration, $(3) final DEF, $(4)
# configuration with every timing corner, $(5) its further settings
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v &: $(3) flow/write_handoff.tcl
	@mkdir -p $(HANDOFF_DIR)/$(1)
	$$(call handoff_run,$(1),$(2),$(3),netlists,handoff_netlists)$(if $(5), $(5))

$(call handoff_spefs,$(1)) &: $(3) flow/write_handoff.tcl
	@mkdir -p $(HANDOFF_DIR)/$(1)
	$$(call handoff_run,$(1),$(2),$(3),parasitics,handoff_parasitics) HANDOFF_RC_MODELS="$(HANDOFF_RC_MODELS)" \
	  OPENROAD_EXE=$$(HANDOFF_EXTRACTOR)$(if $(5), $(5))

$(HANDOFF_DIR)/$(1)/$(1).%.sdc: constraints/$(1)$(HANDOFF_SDC_TAG_$(1)).%.sdc constraints/$(1)$(HANDOFF_SDC_TAG_$(1)).common.sdc $(HANDOFF_DIR)/$(1)/$(1).v \
                                 $(firstword $(call handoff_spefs,$(1))) flow/write_sdc.tcl
	$$(call flow_script,$(4),$(HANDOFF_WORK)/$(1),$$($(1)_NETLIST),$$($(1)_FLOW_SDC),flow/write_sdc.tcl,handoff_sdc_$$*) \
	  OPENROAD_EXE=$$$$(command -v sta) CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODE=$$* \
	  HANDOFF_SDC=$$(abspath $$<) HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR)/$(1)/$(1).v) \
	  HANDOFF_SPEF=$(abspath $(firstword $(call handoff_spefs,$(1)))) HANDOFF_OUT=$$(abspath $$@)$(if $(5), $(5))
endef

$(eval $(call handoff_level,dpd_channel,$(dpd_channel_FINAL_CONFIG),$(HANDOFF_CHANNEL_VIEWS)/dpd_channel.def,$(dpd_channel_FINAL_CONFIG)))
$(eval $(call handoff_level,dpd_top,$(dpd_top_FINAL_CONFIG),$(HANDOFF_TOP_VIEWS)/dpd_top.def,$(TOP_FLOW)/views.mk,$(HANDOFF_TOP_SETTINGS)))

# The partition's layout, abstract and timing views as its own views hold
# them, the abstract with its supply pads and the M6 reservation
$(HANDOFF_DIR)/dpd_channel/dpd_channel.gds: $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/dpd_channel/dpd_channel.lef: $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/dpd_channel/dpd_channel_%.lib: $(HANDOFF_CHANNEL_VIEWS)/dpd_channel_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The top's GDS, with the partitions' layout merged in by its final stage
$(HANDOFF_DIR)/dpd_top/dpd_top.gds: $(HANDOFF_TOP_VIEWS)/dpd_top.gds
	@mkdir -p $(@D)
	cp $< $@

# The top's abstract and timing views, one session a corner, on its final
# layout and hand-off parasitics
TOP_HANDOFF_VIEWS = $(HANDOFF_DIR)/dpd_top/dpd_top.lef \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dpd_top/dpd_top_$(corner).lib)

$(TOP_HANDOFF_VIEWS) &: $(HANDOFF_TOP_VIEWS)/dpd_top.def $(firstword $(call handoff_spefs,dpd_top)) $(TOP_FLOW)/write_views.tcl \
                        $(TOP_FLOW)/views.mk $(TOP_FLOW)/bumps.tcl $(dpd_top_SDC) $(dpd_top_SDC_INCLUDES)
	@mkdir -p $(HANDOFF_DIR)/dpd_top
	for corner in $(HANDOFF_CORNERS); do \
	  $(call flow_script,$(TOP_FLOW)/views.mk,$(HANDOFF_WORK)/dpd_top,$(dpd_top_NETLIST),$(dpd_top_FLOW_SDC),$(TOP_FLOW)/write_views.tcl,views_$$corner) \
	    CORNERS=$$corner VIEWS_DEF=$(HANDOFF_TOP_VIEWS)/dpd_top.def VIEWS_DIR=$(abspath $(HANDOFF_DIR)/dpd_top) \
	    VIEWS_SDC=$(abspath $(dpd_top_SDC)) VIEWS_SPEF=$(abspath $(firstword $(call handoff_spefs,dpd_top)))$(if $(HANDOFF_TOP_SETTINGS), $(HANDOFF_TOP_SETTINGS)) || exit 1; \
	done

# Pin order of each level from its final DEF
HANDOFF_TARGET = $(if $(filter-out 1,$(GRADE)),GRADE=$(GRADE) )handoff-views

$(HANDOFF_DIR)/dpd_channel/dpd_channel_pins.csv: $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.def verify/pin_order.py
	@mkdir -p $(@D)
	$(PYTHON) verify/pin_order.py --def $< --source-name $(HANDOFF_CHANNEL_NAME)/dpd_channel.def \
	  --csv $@ --target "$(HANDOFF_TARGET)"

$(HANDOFF_DIR)/dpd_top/dpd_top_pins.csv: $(HANDOFF_TOP_VIEWS)/dpd_top.def verify/pin_order.py
	@mkdir -p $(@D)
	$(PYTHON) verify/pin_order.py --def $< --source-name $(HANDOFF_TOP_NAME)/dpd_top.def \
	  --macro dpd_top --csv $@ --target "$(HANDOFF_TARGET)"

# The derivative's clock tables for its datasheet, as the partition's build
# writes them, but on the hand-off parasitics and the hold ECO's database,
# since the partition's own rule would first take its layout stages up to
# date.
ifeq ($(GRADE),mb)
MB_CLOCK_LAYOUT = $(abspath $(dpd_channel_ECO_RESULTS))/6_final
MB_CLOCK_SPEF   = $(firstword $(call handoff_spefs,dpd_channel))

$(MB_CLOCKS) &: $(MB_CLOCK_SPEF) $(MB_CLOCK_LAYOUT).odb flow/dpd_channel/clock_table.tcl \
                $(dpd_channel_SDC) $(dpd_channel_SDC_INCLUDES)
	cmp -s $(MB_CLOCK_LAYOUT).def $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.def \
	  || { echo "error: the hold ECO's database is not the layout of $(HANDOFF_CHANNEL_NAME)" >&2; exit 1; }
	@mkdir -p $(MB_CLOCK_DIR)
	for corner in slow typical fast; do \
	  $(call flow_script,$(dpd_channel_CONFIG),$(HANDOFF_WORK)/dpd_channel,$(dpd_channel_NETLIST),$(dpd_channel_FLOW_SDC),flow/dpd_channel/clock_table.tcl,clock_$$corner) \
	    CORNERS=$$corner CLOCK_ODB=$(MB_CLOCK_LAYOUT).odb CLOCK_SPEF=$(abspath $(MB_CLOCK_SPEF)) \
	    CLOCK_SDC=$(abspath $(dpd_channel_SDC)) CLOCK_TABLE=$(abspath $(MB_CLOCK_DIR))/dpd_channel_$$corner.clock || exit 1; \
	done
endif

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------

HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/dpd_channel/dpd_channel,.gds .lef .v .pg.v \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc)) \
                $(call handoff_spefs,dpd_channel) \
                $(addprefix $(HANDOFF_DIR)/dpd_top/dpd_top,.gds .v .pg.v $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc)) \
                $(call handoff_spefs,dpd_top) $(TOP_HANDOFF_VIEWS) $(HANDOFF_PIN_LISTS)

# Every file with its digest, and the digests of the views and databases it
# came from, which tie the hand-off to the sign-off runs that judged them
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES)
	{ echo "# Hand-off of dpd_top and dpd_channel, $(HANDOFF_TITLE)"; \
	  echo "# Files"; ( cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)) ); \
	  echo "# Sources"; sha256sum $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.def $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.gds \
	    $(HANDOFF_CHANNEL_VIEWS)/dpd_channel.spef $(HANDOFF_TOP_VIEWS)/dpd_top.def $(HANDOFF_TOP_VIEWS)/dpd_top.gds \
	    $(HANDOFF_TOP_VIEWS)/dpd_top.spef; \
	} > $@.new && mv $@.new $@

.PHONY: handoff handoff-views
handoff-views: $(HANDOFF_DIR)/MANIFEST

# Grade 2 takes its top through the register port ECO, and the derivative
# takes each level through its hold ECO.
handoff:
ifeq ($(GRADE),mb)
	$(MAKE) --no-print-directory LEVEL=dpd_channel final dpd_channel-hold-eco channel-views
	$(MAKE) --no-print-directory LEVEL=dpd_top final dpd_top-hold-eco views
else
	$(MAKE) --no-print-directory LEVEL=dpd_channel final channel-views
	$(MAKE) --no-print-directory LEVEL=dpd_top final views
endif
ifeq ($(filter 2 mb,$(GRADE)),)
	$(MAKE) --no-print-directory eco1-views eco1-top
endif
ifeq ($(GRADE),2)
	$(MAKE) --no-print-directory port-eco-views
endif
	$(MAKE) --no-print-directory handoff-views

# ---------------------------------------------------------------------------
# Failing case of the hand-off writer
# ---------------------------------------------------------------------------

# The writer must stop when a view cannot be written: the partition's
# parasitics are sent to a folder that does not exist, and the run must
# fail with the writer's own message.
HANDOFF_CASE_DIR  = $(BUILD_ROOT)/handoff_case
HANDOFF_CASE_DEF ?= $(CHANNEL_VIEWS)/dpd_channel.def
.PHONY: handoff-write-case
handoff-write-case: $(HANDOFF_CASE_DEF)
	rm -rf $(HANDOFF_CASE_DIR)
	mkdir -p $(HANDOFF_CASE_DIR)
	if $(call flow_script,$(dpd_channel_CONFIG),$(HANDOFF_CASE_DIR)/work,$(dpd_channel_NETLIST),$(dpd_channel_FLOW_SDC),flow/write_handoff.tcl,handoff_case) \
	     HANDOFF_STEP=parasitics HANDOFF_DEF=$(abspath $<) HANDOFF_DIR=$(abspath $(HANDOFF_CASE_DIR))/missing \
	     HANDOFF_RC_MODELS=nominal:0 OPENROAD_EXE=$$(command -v openroad) > $(HANDOFF_CASE_DIR)/case.log 2>&1; then \
	  echo "HANDOFF CASE FAIL: the writer passed without writing its view"; exit 1; \
	fi
	grep -h 'FLW-096[12]' $(HANDOFF_CASE_DIR)/work/logs/asap7/dpd_channel/base/handoff_case.log \
	  || { echo "HANDOFF CASE FAIL: the writer failed without its own message"; exit 1; }
	echo "HANDOFF CASE PASS: the writer stopped on a view it could not write"
