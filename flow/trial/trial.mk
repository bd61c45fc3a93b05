# Route trial of the planned boundary
#
# make -f flow/trial/trial.mk RUN=NAME, after make gds abstract top-synth

SHELL := /bin/bash
include tools/tools.mk

RUN ?= run18
TRIAL := build/trial
RESULTS := $(TRIAL)/$(RUN)
PARTITION := build/flow/echo_partition
STAGES := pdn place clock_tree clock groute region_timing

.PHONY: trial map
trial: $(TRIAL)/sefton_erg.v
	mkdir -p $(RESULTS)
	FLOW_RESULTS=$(RESULTS) FLOW_NETLIST=$(TRIAL)/sefton_erg.v $(call layout,flow/trial/floorplan.tcl,$(RESULTS)/floorplan.log)
	python3 flow/trial/units.py $(RESULTS)/floorplan.def --labels $(RESULTS)/labels.txt > $(RESULTS)/units.txt
	for stage in $(STAGES); do \
		echo "trial: $(RUN) $$stage"; \
		FLOW_RESULTS=$(RESULTS) $(call layout,flow/trial/$$stage.tcl,$(RESULTS)/$$stage.log); \
	done
	cat $(RESULTS)/*.summary
	grep -hE '^(region|into|from|through|to )' $(RESULTS)/region_timing.log
	python3 flow/trial/measure.py $(RESULTS) | tee $(RESULTS)/measure.txt
	$(MAKE) -f flow/trial/trial.mk RUN=$(RUN) map

map:
	klayout -zz -rd results=$(RESULTS) -rd target=$(RESULTS)/congestion.png -r flow/trial/congestion_map.py

$(TRIAL)/standin/echo_partition.lef: $(PARTITION)/echo_partition.lef flow/trial/standin.py
	python3 flow/trial/standin.py $(PARTITION) $(TRIAL)/standin

$(TRIAL)/sefton_erg.v: build/flow/sefton_erg/synth/sefton_erg.v $(TRIAL)/standin/echo_partition.lef flow/trial/netlist.py
	python3 flow/trial/netlist.py $< $@ $(TRIAL)/relays.txt

# Detailed route of a run whose global route meets the pass
.PHONY: route
route:
	FLOW_RESULTS=$(RESULTS) $(call layout,flow/trial/route.tcl,$(RESULTS)/route.log)
	grep -hE '^(global route|detailed route):' $(RESULTS)/route.log
