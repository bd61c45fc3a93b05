# Sefton-ERG build

include tools/tools.mk

export FLOW_HOME
BUILD := build/flow
PARTITION_LIST ?= rtl/echo_partition.f
TOP_LIST ?= rtl/sefton_erg.f

.PHONY: all synth floorplan place FORCE
all: place

# Rewrite a stamp only when the content of its inputs changes, so that dates alone never rerun a stage
define stamp
@mkdir -p $(@D)
@sha256sum $(sort $1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.inputs=) changed"; fi
endef

rtl_files = $1 $(shell cat $1 2>/dev/null)
sdc_files = $(wildcard constraints/$1/*.sdc) /opt/signoff/sdc.tcl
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
