# Sefton-ERG build

SHELL := /bin/bash

include tools/tools.mk

export FLOW_HOME
BUILD := build/flow
PARTITION_LIST ?= rtl/echo_partition.f
TOP_LIST ?= rtl/sefton_erg.f

.PHONY: all synth floorplan pdn place clock abstract top-synth top-floorplan top-pdn top-place FORCE
all: place

# Rewrite a stamp only when the content of its inputs changes, so that dates alone never rerun a stage
define stamp
@mkdir -p $(@D)
@sha256sum $(sort $1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.inputs=) changed"; fi
endef

rtl_files = $1 $(shell cat $1 2>/dev/null)
sdc_files = $(filter-out %/func.sdc %/shift.sdc %/bist.sdc,$(wildcard constraints/$1/*.sdc)) /opt/signoff/sdc.tcl
flow_files = flow/lib/stage.tcl flow/lib/scan.tcl flow/$1/setup.tcl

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

$(P)/abstract.inputs: $(P)/place.odb FORCE
	$(call stamp,$< $(call flow_files,echo_partition) flow/echo_partition/abstract.tcl $(call sdc_files,echo_partition))
$(P)/echo_partition.lef: $(P)/abstract.inputs
	FLOW_RESULTS=$(P) $(call layout,flow/echo_partition/abstract.tcl,$(P)/abstract.log)

abstract: $(P)/echo_partition.lef

# Top
T := $(BUILD)/sefton_erg

$(T)/synth.inputs: $(P)/echo_partition.lef FORCE
	$(call stamp,$(call rtl_files,$(TOP_LIST)) tools/synth.tcl $(call sdc_files,sefton_erg) $(P)/echo_partition.lib)
$(T)/synth/sefton_erg.v: $(T)/synth.inputs
	$(call synthesize,sefton_erg,$(TOP_LIST),constraints/sefton_erg/flow.sdc,$(T)/synth,core_rst_n host_rst_n trst_n,$(P)/echo_partition.lib)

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

images: $(P)/place.odb $(T)/place.odb
	@mkdir -p doc/images
	for level in echo_partition sefton_erg; do \
		IMAGE_LEVEL=$$level IMAGE_DEF=$(BUILD)/$$level/place.def IMAGE_PNG=doc/images/$$level.png QT_QPA_PLATFORM=offscreen \
			openroad -exit -no_splash scripts/layout_image.tcl > $(BUILD)/$$level/image.log 2>&1 || exit 1; \
	done

$(P)/clock.inputs: $(P)/place.odb FORCE
	$(call stamp,$< $(call flow_files,echo_partition) flow/echo_partition/clock.tcl $(call sdc_files,echo_partition))
$(P)/clock.odb: $(P)/clock.inputs
	FLOW_RESULTS=$(P) $(call layout,flow/echo_partition/clock.tcl,$(P)/clock.log)
	@cat $(P)/clock.summary

clock: $(P)/clock.odb
