# Sefton-ERG build

SHELL := /bin/bash

include tools/tools.mk

export FLOW_HOME
BUILD := build/flow
PARTITION_LIST ?= rtl/echo_partition.f
TOP_LIST ?= rtl/sefton_erg.f

.PHONY: all synth floorplan pdn place clock groute route gds abstract top-synth top-floorplan top-pdn top-place \
	top-clock top-groute top-route top-final top-gds FORCE
all: place

# Rewrite a stamp only when the content of its inputs changes, so that dates alone never rerun a stage
define stamp
@mkdir -p $(@D)
@sha256sum $(sort $1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.inputs=) changed"; fi
endef

rtl_files = $1 $(shell cat $1 2>/dev/null)
sdc_files = $(filter-out %/func.sdc %/shift.sdc %/bist.sdc,$(wildcard constraints/$1/*.sdc)) /opt/signoff/sdc.tcl
flow_files = flow/lib/stage.tcl flow/lib/scan.tcl flow/lib/checks.tcl flow/$1/setup.tcl

# Partition
P := $(BUILD)/echo_partition

$(P)/synth.inputs: FORCE
	$(call stamp,$(call rtl_files,$(PARTITION_LIST)) tools/synth.tcl $(call sdc_files,echo_partition))
$(P)/synth/echo_partition.v: $(P)/synth.inputs
	$(call synthesize,echo_partition,$(PARTITION_LIST),constraints/echo_partition/flow.sdc,$(P)/synth,rst_n)

$(P)/floorplan.inputs: $(P)/synth/echo_partition.v FORCE
	$(call stamp,$< $(call flow_files,echo_partition) flow/echo_partition/floorplan.tcl $(call sdc_files,echo_partition))
$(P)/floorplan.odb: $(P)/floorplan.inputs
	FLOW_RESULTS=$(P) FLOW_NETLIST=$(P)/synth/echo_partition.v $(call layout,flow/echo_partition/floorplan.tcl,$(P)/floorplan.log)

$(P)/pdn.inputs: $(P)/floorplan.odb FORCE
	$(call stamp,$< $(call flow_files,echo_partition) flow/echo_partition/pdn.tcl)
$(P)/pdn.odb: $(P)/pdn.inputs
	FLOW_RESULTS=$(P) $(call layout,flow/echo_partition/pdn.tcl,$(P)/pdn.log)

$(P)/place.inputs: $(P)/pdn.odb FORCE
	$(call stamp,$< $(call flow_files,echo_partition) flow/echo_partition/place.tcl $(call sdc_files,echo_partition))
$(P)/place.odb: $(P)/place.inputs
	FLOW_RESULTS=$(P) $(call layout,flow/echo_partition/place.tcl,$(P)/place.log)
	@cat $(P)/place.summary

synth: $(P)/synth/echo_partition.v
floorplan: $(P)/floorplan.odb
pdn: $(P)/pdn.odb
place: $(P)/place.odb

# Views for the top, one run a corner, from the stage named by VIEWS_FROM
VIEWS_FROM ?= route
$(P)/abstract.inputs: $(P)/$(VIEWS_FROM).odb FORCE
	$(call stamp,$< $(call flow_files,echo_partition) flow/echo_partition/abstract.tcl $(call sdc_files,echo_partition))
$(P)/echo_partition.lef: $(P)/abstract.inputs
	for corner in slow fast typ; do \
		FLOW_RESULTS=$(P) FLOW_STAGE=$(VIEWS_FROM) FLOW_CORNER=$$corner \
			$(call layout,flow/echo_partition/abstract.tcl,$(P)/abstract_$$corner.log); \
	done

abstract: $(P)/echo_partition.lef

# Top
T := $(BUILD)/sefton_erg

$(T)/synth.inputs: $(P)/echo_partition.lef FORCE
	$(call stamp,$(call rtl_files,$(TOP_LIST)) tools/synth.tcl $(call sdc_files,sefton_erg) $(P)/echo_partition_slow.lib)
$(T)/synth/sefton_erg.v: $(T)/synth.inputs
	$(call synthesize,sefton_erg,$(TOP_LIST),constraints/sefton_erg/flow.sdc,$(T)/synth,core_rst_n host_rst_n trst_n,$(P)/echo_partition_slow.lib)

$(T)/floorplan.inputs: $(T)/synth/sefton_erg.v FORCE
	$(call stamp,$< $(P)/echo_partition.lef $(call flow_files,sefton_erg) flow/sefton_erg/floorplan.tcl $(call sdc_files,sefton_erg))
$(T)/floorplan.odb: $(T)/floorplan.inputs
	FLOW_RESULTS=$(T) FLOW_NETLIST=$(T)/synth/sefton_erg.v $(call layout,flow/sefton_erg/floorplan.tcl,$(T)/floorplan.log)

$(T)/pdn.inputs: $(T)/floorplan.odb FORCE
	$(call stamp,$< $(call flow_files,sefton_erg) flow/sefton_erg/pdn.tcl)
$(T)/pdn.odb: $(T)/pdn.inputs
	FLOW_RESULTS=$(T) $(call layout,flow/sefton_erg/pdn.tcl,$(T)/pdn.log)

$(T)/place.inputs: $(T)/pdn.odb FORCE
	$(call stamp,$< $(call flow_files,sefton_erg) flow/sefton_erg/place.tcl $(call sdc_files,sefton_erg))
$(T)/place.odb: $(T)/place.inputs
	FLOW_RESULTS=$(T) $(call layout,flow/sefton_erg/place.tcl,$(T)/place.log)
	@cat $(T)/place.summary

top-synth: $(T)/synth/sefton_erg.v
top-floorplan: $(T)/floorplan.odb
top-pdn: $(T)/pdn.odb
top-place: $(T)/place.odb

# Checks for every landing: the partition through placement, whose script stops on an unconstrained
# endpoint, a constraint that names nothing, an illegal macro or an unconnected supply; its netlist against
# the RTL; the floorplan and scan targets; and the placed DEF for the early sign-off run
.PHONY: ci equiv check-floorplan early-def images
ci: place equiv check-floorplan early-def

equiv: $(P)/place.odb
	$(call equivalence,echo_partition,$(PARTITION_LIST),$(P)/place.v,$(P)/synth/stages,$(P)/equiv,clk)

check-floorplan: $(P)/place.odb
	@for level in echo_partition sefton_erg; do \
		if [ -f $(BUILD)/$$level/place.def ]; then \
			echo "check_floorplan: $$level"; \
			CHECK_LEVEL=$$level CHECK_DEF=$(BUILD)/$$level/place.def \
				openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | grep -E '^(ok|FAIL|info|check_floorplan|Error)'; \
			test $${PIPESTATUS[0]} -eq 0 || exit 1; \
		fi; \
	done

early-def: $(P)/place.odb
	@echo "placed DEF for signoff run --early: $(P)/place.def"

# Draw each level from its last stage, routed or placed, and shrink the pictures for the documents
images: $(P)/place.odb $(T)/place.odb
	@mkdir -p doc/images
	@for level in echo_partition sefton_erg; do \
		def=$(BUILD)/$$level/place.def; \
		if [ -f $(BUILD)/$$level/route.def ]; then def=$(BUILD)/$$level/route.def; fi; \
		if [ -f $(BUILD)/$$level/final.def ]; then def=$(BUILD)/$$level/final.def; fi; \
		echo "images: $$level from $$def"; \
		IMAGE_LEVEL=$$level IMAGE_DEF=$$def IMAGE_PNG=$(BUILD)/$$level/layout.png QT_QPA_PLATFORM=offscreen \
			openroad -exit -no_splash scripts/layout_image.tcl > $(BUILD)/$$level/image.log 2>&1 || exit 1; \
		klayout -zz -rd source=$(BUILD)/$$level/layout.png -rd target=doc/images/$$level.png -rd width=800 \
			-r scripts/shrink_image.py || exit 1; \
	done

# Time each sign-off mode of a stage of both levels, setup at the slow corner and hold at the fast one
MODES_STAGE ?= place
.PHONY: timing-modes
timing-modes:
	@for level in echo_partition sefton_erg; do \
		rm -f $(BUILD)/$$level/$(MODES_STAGE).modes.txt; \
		for mode in func shift bist; do for corner in slow fast; do \
			FLOW_RESULTS=$(BUILD)/$$level FLOW_LEVEL=$$level FLOW_STAGE=$(MODES_STAGE) FLOW_MODE=$$mode FLOW_CORNER=$$corner \
				$(call layout,flow/lib/modes.tcl,$(BUILD)/$$level/$(MODES_STAGE).$$mode.$$corner.log); \
		done; done; \
		cat $(BUILD)/$$level/$(MODES_STAGE).modes.txt; \
	done

# Partition clock tree, global and detailed route, and GDS
$(P)/clock.inputs: $(P)/place.odb FORCE
	$(call stamp,$< $(call flow_files,echo_partition) flow/echo_partition/clock.tcl $(call sdc_files,echo_partition))
$(P)/clock.odb: $(P)/clock.inputs
	FLOW_RESULTS=$(P) $(call layout,flow/echo_partition/clock.tcl,$(P)/clock.log)
	@cat $(P)/clock.summary

$(P)/groute.inputs: $(P)/clock.odb FORCE
	$(call stamp,$< $(call flow_files,echo_partition) flow/echo_partition/groute.tcl $(call sdc_files,echo_partition))
$(P)/groute.odb: $(P)/groute.inputs
	FLOW_RESULTS=$(P) $(call layout,flow/echo_partition/groute.tcl,$(P)/groute.log)
	@cat $(P)/groute.summary

$(P)/route.inputs: $(P)/groute.odb FORCE
	$(call stamp,$< $(call flow_files,echo_partition) flow/echo_partition/route.tcl $(call sdc_files,echo_partition))
$(P)/route.odb: $(P)/route.inputs
	FLOW_RESULTS=$(P) $(call layout,flow/echo_partition/route.tcl,$(P)/route.log)
	@cat $(P)/route.summary

# Merge the kit's layouts of the cells and SRAMs into the routed DEF
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_lef = $(firstword $(wildcard $(PLATFORM_DIR)/lef/$1.lef) $(SRAM_DIR)/lef/$1.lef)
sram_gds = $(SRAM_DIR)/gds/$1.gds
SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(call sram_lef,$(sram)))
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(call sram_gds,$(sram)))
merge_gds = klayout -zz -rd source=$1 -rd top=$2 -rd lefs="$(CELL_LEFS) $4" -rd gds="$(CELL_GDS) $5" -rd out=$3 \
	-r scripts/merge_gds.py > $(basename $3).gds.log 2>&1 || { tail -20 $(basename $3).gds.log; exit 1; }; tail -1 $(basename $3).gds.log

$(P)/echo_partition.gds: $(P)/route.odb scripts/merge_gds.py
	$(call merge_gds,$(P)/route.def,echo_partition,$@)

clock: $(P)/clock.odb
groute: $(P)/groute.odb
route: $(P)/route.odb
gds: $(P)/echo_partition.gds

# Top clock tree, global and detailed route, and GDS with the partitions' layout
$(T)/clock.inputs: $(T)/place.odb FORCE
	$(call stamp,$< $(call flow_files,sefton_erg) flow/sefton_erg/clock_tree.tcl flow/sefton_erg/clock.tcl $(call sdc_files,sefton_erg))
$(T)/clock.odb: $(T)/clock.inputs
	FLOW_RESULTS=$(T) $(call layout,flow/sefton_erg/clock_tree.tcl,$(T)/clock_tree.log)
	FLOW_RESULTS=$(T) $(call layout,flow/sefton_erg/clock.tcl,$(T)/clock.log)
	@cat $(T)/clock.summary

$(T)/groute.inputs: $(T)/clock.odb FORCE
	$(call stamp,$< $(call flow_files,sefton_erg) flow/sefton_erg/groute.tcl $(call sdc_files,sefton_erg))
$(T)/groute.odb: $(T)/groute.inputs
	FLOW_RESULTS=$(T) $(call layout,flow/sefton_erg/groute.tcl,$(T)/groute.log)
	@cat $(T)/groute.summary

$(T)/route.inputs: $(T)/groute.odb FORCE
	$(call stamp,$< $(call flow_files,sefton_erg) flow/sefton_erg/route.tcl $(call sdc_files,sefton_erg))
$(T)/route.odb: $(T)/route.inputs
	FLOW_RESULTS=$(T) $(call layout,flow/sefton_erg/route.tcl,$(T)/route.log)
	@cat $(T)/route.summary

# Repair the routed top on its extracted wires: hold of shift mode, then slew, load and setup, and route again
$(T)/final.inputs: $(T)/route.odb FORCE
	$(call stamp,$< $(call flow_files,sefton_erg) flow/sefton_erg/final_shift.tcl flow/sefton_erg/final.tcl tools/hooks/route.tcl $(call sdc_files,sefton_erg) constraints/sefton_erg/shift.sdc)
$(T)/final.odb: $(T)/final.inputs
	FLOW_RESULTS=$(T) $(call layout,flow/sefton_erg/final_shift.tcl,$(T)/final_shift.log)
	FLOW_RESULTS=$(T) $(call layout,flow/sefton_erg/final.tcl,$(T)/final.log)
	@cat $(T)/final.summary

$(T)/sefton_erg.gds: $(T)/final.odb $(P)/echo_partition.gds scripts/merge_gds.py
	$(call merge_gds,$(T)/final.def,sefton_erg,$@,$(P)/echo_partition.lef,$(P)/echo_partition.gds)

top-clock: $(T)/clock.odb
top-groute: $(T)/groute.odb
top-route: $(T)/route.odb
top-final: $(T)/final.odb
top-gds: $(T)/sefton_erg.gds

# The project's own checks beyond sign-off
include scripts/checks.mk
include scripts/handoff.mk

# Landing checks, the test command that CI runs: the function checks of both levels through the sign-off
# command (mutation runs included), the partition through placement with its equivalence, floorplan and scan
# checks, and the early sign-off of both levels. The top's early run reads its synthesized netlist, for which
# the partition's views come from its placed database.
SIGNOFF_CI := build/signoff-ci
.PHONY: test
test: place equiv early-def
	@if $(MAKE) --no-print-directory check-floorplan; then :; \
	elif grep -q '^check_floorplan ' signoff/pending; then echo "check_floorplan: miss listed in signoff/pending"; \
	else exit 1; fi
	$(MAKE) --no-print-directory VIEWS_FROM=place $(T)/synth/sefton_erg.v
	signoff run signoff/echo_partition.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/echo_partition-function
	signoff run signoff/sefton_erg.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/sefton_erg-function
	signoff run signoff/echo_partition.toml --early $(P)/place.def --out $(SIGNOFF_CI)/echo_partition-early
	signoff run signoff/sefton_erg.toml --early $(T)/synth/sefton_erg.v --out $(SIGNOFF_CI)/sefton_erg-early

# Full sign-off: the partition, then the top with the partition's run beside it, the power of every workload,
# and the project's own checks. Every step runs; the command fails if any failed. SIGNOFF_ARGS = --record writes
# the runs' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: gds abstract top-gds
	@failed=""; \
	signoff run signoff/echo_partition.toml $(SIGNOFF_ARGS) || failed="$$failed echo_partition"; \
	signoff run signoff/sefton_erg.toml $(SIGNOFF_ARGS) || failed="$$failed sefton_erg"; \
	$(MAKE) --no-print-directory power-runs || failed="$$failed power-runs"; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: every run finished"

# Release runs of both levels, with the release bars, on the layouts that make signoff built. An item that is
# still open fails its level's run.
.PHONY: release
release:
	@failed=""; \
	signoff run signoff/echo_partition.toml --release || failed="$$failed echo_partition"; \
	signoff run signoff/sefton_erg.toml --release || failed="$$failed sefton_erg"; \
	if [ -n "$$failed" ]; then echo "release: FAIL:$$failed"; exit 1; fi; \
	echo "release: both levels pass the release bars"
