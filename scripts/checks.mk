# Project checks beyond sign-off

include tools/checks.mk

CHECKS_DIR := build/checks
PARTITION_FLOW ?= build/flow/echo_partition
TOP_FLOW ?= build/flow/sefton_erg
PARTITION_INSTANCES ?= u_part0 u_part1 u_part2 u_part3
PARTITION_COPIES = $(words $(PARTITION_INSTANCES))

# Netlists: the synthesized one, and the latest of a layout stage that finished (wrote its summary)
finished = $(and $(wildcard $1/$2.$3),$(wildcard $1/$2.summary))
latest_netlist = $(firstword $(foreach stage,final route place,$(if $(call finished,$1,$(stage),v),$1/$(stage).v)))
PARTITION_SYNTH ?= $(PARTITION_FLOW)/synth/echo_partition.v
TOP_SYNTH ?= $(TOP_FLOW)/synth/sefton_erg.v
PARTITION_NETLIST ?= $(call latest_netlist,$(PARTITION_FLOW))
TOP_NETLIST ?= $(call latest_netlist,$(TOP_FLOW))

.PHONY: checks check-scan check-scan-self-test check-floorplan-self-test check-xprop check-xprop-self-test \
	check-flat-timing check-clock check-gating check-gating-self-test check-power check-power-self-test power-runs \
	power-breakdown power-breakdown-self-test check-cells check-cells-self-test flat-parasitics

# Run every check, even after a failure, and list the failures at the end
CHECK_TARGETS := check-scan check-xprop check-flat-timing check-clock check-gating check-power check-cells
checks:
	@failed=""; \
	for check in $(CHECK_TARGETS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; \
	echo "checks: PASS: $(CHECK_TARGETS)"

# Scan shift through every chain of each level, the top with its partitions, against the specification's chain table
check-scan:
	@status=0; \
	scripts/scan_shift --top echo_partition --chains 4 --shift-clock clk --design designs/echo_partition.json \
		--spec doc/specification.rst --netlist "$(PARTITION_NETLIST)" --work $(CHECKS_DIR)/scan/echo_partition \
		--threads $(THREADS) || status=1; \
	scripts/scan_shift --top sefton_erg --chains 20 --shift-clock tck --design design.json --spec doc/specification.rst \
		--netlist "$(TOP_NETLIST)" --netlist "$(PARTITION_NETLIST)" --work $(CHECKS_DIR)/scan/sefton_erg \
		--threads $(THREADS) || status=1; \
	exit $$status

check-scan-self-test:
	scripts/scan_shift --top echo_partition --chains 4 --shift-clock clk --design designs/echo_partition.json \
		--spec doc/specification.rst --netlist "$(PARTITION_NETLIST)" --work $(CHECKS_DIR)/scan/self_test \
		--threads $(THREADS) --self-test

# Floorplan check of the placed partition against a specification that plans 600-flop chains, and against one
# without the chain table; both must fail
check-floorplan-self-test:
	@mkdir -p $(CHECKS_DIR)/floorplan
	@awk '/^   \* - /{row = /``echo_partition``/; cell = 0} /^     - / && row && ++cell == 3 {print "     - 600"; next} \
		{print}' doc/specification.rst > $(CHECKS_DIR)/floorplan/specification_short.rst
	@sed 's/Planned chain length/Chain length/' doc/specification.rst \
		> $(CHECKS_DIR)/floorplan/specification_without_table.rst
	@for case in short without_table; do \
		echo "check_floorplan: self-test with $(CHECKS_DIR)/floorplan/specification_$$case.rst"; \
		CHECK_LEVEL=echo_partition CHECK_DEF=$(PARTITION_FLOW)/place.def \
			CHECK_SPEC=$(CHECKS_DIR)/floorplan/specification_$$case.rst \
			openroad -exit -no_splash scripts/check_floorplan.tcl > $(CHECKS_DIR)/floorplan/self_test_$$case.log 2>&1; \
		status=$$?; \
		grep -E '^(FAIL|check_floorplan)' $(CHECKS_DIR)/floorplan/self_test_$$case.log; \
		test $$status -eq 1 || { echo "check_floorplan: FAIL: self-test, the $$case specification passed"; exit 1; }; \
	done
	@grep -q 'over the planned 600' $(CHECKS_DIR)/floorplan/self_test_short.log \
		&& grep -q 'has no table' $(CHECKS_DIR)/floorplan/self_test_without_table.log \
		|| { echo "check_floorplan: FAIL: self-test, a chain rule went unseen"; exit 1; }
	@echo "check_floorplan: PASS: self-test, the short chains and the missing table both failed"

# Control outputs after reset, four states: the RTL, the partition's netlist, and the top's with the partition's
check-xprop:
	@status=0; \
	FOUR_STATE_SIM='$(FOUR_STATE_SIM)' scripts/xprop_sim --design designs/echo_partition.json \
		--netlist "$(PARTITION_NETLIST)" --work $(CHECKS_DIR)/xprop || status=1; \
	FOUR_STATE_SIM='$(FOUR_STATE_SIM)' scripts/xprop_sim --design design.json --rtl \
		--netlist "$(TOP_NETLIST)" --netlist "$(PARTITION_NETLIST)" --work $(CHECKS_DIR)/xprop || status=1; \
	exit $$status

check-xprop-self-test:
	FOUR_STATE_SIM='$(FOUR_STATE_SIM)' scripts/xprop_sim --design designs/echo_partition.json \
		--netlist "$(PARTITION_NETLIST)" --work $(CHECKS_DIR)/xprop --self-test

# Flat timing and clock insertion read each level's latest stage: its extracted parasitics once routed, until then
# the estimates that scripts/level_parasitics.tcl writes from the global routes or the placement
latest_stage = $(firstword $(foreach stage,final route groute clock place,$(if $(call finished,$1,$(stage),odb),$(stage))))
PARTITION_STAGE ?= $(call latest_stage,$(PARTITION_FLOW))
TOP_STAGE ?= $(call latest_stage,$(TOP_FLOW))
extracted = $(wildcard $1/$2.spef)
flat_netlist = $(CHECKS_DIR)/flat/$1.$3.v
flat_spef = $(CHECKS_DIR)/flat/$1.$3.spef
estimate_from = $(if $(filter place clock,$1),placement,global_routing)
flat_note = $1 at $3, $(if $(call extracted,$2,$3),extracted,estimated from the $(subst _, ,$(call estimate_from,$3)))
PARTITION_FLAT_NETLIST = $(call flat_netlist,echo_partition,$(PARTITION_FLOW),$(PARTITION_STAGE))
PARTITION_FLAT_SPEF = $(call flat_spef,echo_partition,$(PARTITION_FLOW),$(PARTITION_STAGE))
TOP_FLAT_NETLIST = $(call flat_netlist,sefton_erg,$(TOP_FLOW),$(TOP_STAGE))
TOP_FLAT_SPEF = $(call flat_spef,sefton_erg,$(TOP_FLOW),$(TOP_STAGE))
FLAT_MODES ?= func shift bist
FLAT_CORNERS ?= slow fast
CLOCK_CORNERS ?= slow typ fast

# Copy a level's netlist and extracted parasitics, so that a flow that rewrites them cannot change them between
# sessions, or write its netlist and estimated parasitics where it has none: $(call estimate,LEVEL,FLOW,STAGE)
estimate = if [ -z "$3" ]; then echo "$1 has no database in $2"; exit 1; fi; \
	mkdir -p $(CHECKS_DIR)/flat; \
	if [ -n "$(call extracted,$2,$3)" ]; then \
		cp $2/$3.v $(CHECKS_DIR)/flat/$1.$3.v && cp $2/$3.spef $(CHECKS_DIR)/flat/$1.$3.spef || exit 1; \
		for corner in $(CLOCK_CORNERS); do cp $2/$3.$$corner.spef $(CHECKS_DIR)/flat/$1.$3.$$corner.spef || exit 1; done; \
		echo "$1: extracted parasitics of $2/$3"; \
	else \
		CHECK_DB=$2/$3.odb CHECK_ESTIMATE=$(call estimate_from,$3) CHECK_NETLIST_OUT=$(CHECKS_DIR)/flat/$1.$3.v CHECK_SPEF_OUT=$(CHECKS_DIR)/flat/$1.$3.spef \
			CHECK_BLOCK_LEFS="$(if $(filter sefton_erg,$1),$(PARTITION_FLOW)/echo_partition.lef)" \
			CHECK_BLOCK_LIBS="$(if $(filter sefton_erg,$1),$(PARTITION_FLOW)/echo_partition_typ.lib)" \
			$(CHECK_LAYOUT) scripts/level_parasitics.tcl > $(CHECKS_DIR)/flat/$1.$3.log 2>&1 \
			|| { tail -20 $(CHECKS_DIR)/flat/$1.$3.log; exit 1; }; \
		grep '^level_parasitics:' $(CHECKS_DIR)/flat/$1.$3.log; \
	fi

flat-parasitics:
	@$(call estimate,echo_partition,$(PARTITION_FLOW),$(PARTITION_STAGE))
	@$(call estimate,sefton_erg,$(TOP_FLOW),$(TOP_STAGE))

flat_env = CHECK_TOP=sefton_erg CHECK_NETLISTS="$(PARTITION_FLAT_NETLIST) $(TOP_FLAT_NETLIST)" \
	CHECK_SPEFS="{} $(TOP_FLAT_SPEF) $(foreach instance,$(PARTITION_INSTANCES),$(instance) $(PARTITION_FLAT_SPEF))" \
	CHECK_SPEF_NOTE="$(call flat_note,echo_partition,$(PARTITION_FLOW),$(PARTITION_STAGE)); $(call flat_note,sefton_erg,$(TOP_FLOW),$(TOP_STAGE))" \
	CHECK_PROPAGATE=$(if $(filter place,$(PARTITION_STAGE) $(TOP_STAGE)),0,1) THREADS=$(THREADS)

# Worst setup and hold of every mode and corner, flat across the levels
check-flat-timing: flat-parasitics
	$(flat_env) CHECK_MODES="$(FLAT_MODES)" CHECK_CORNERS="$(FLAT_CORNERS)" CHECK_SDC_DIR=constraints/sefton_erg \
		CHECK_REPORTS=$(CHECKS_DIR)/flat $(CHECK_LAYOUT) scripts/flat_timing.tcl

# Insertion delay and skew of core_clk at every corner, with the top and partition legs
CLOCK_LIMITS ?= 5.1 0.7 2.0 2.6
check-clock: flat-parasitics
	$(flat_env) CHECK_CORNERS="$(CLOCK_CORNERS)" CHECK_CLOCK=core_clk CHECK_SDC=constraints/sefton_erg/func.sdc \
		CHECK_BLOCK_PIN=clk CHECK_LIMITS="$(CLOCK_LIMITS)" CHECK_REPORTS=$(CHECKS_DIR)/clock \
		$(CHECK_LAYOUT) scripts/clock_insertion.tcl

# Flops behind clock gates, each level and the whole block
GATING_LIMIT ?= 90
check-gating:
	scripts/gating_share --limit $(GATING_LIMIT) --level echo_partition "$(PARTITION_NETLIST)" $(PARTITION_COPIES) \
		--level sefton_erg "$(TOP_NETLIST)" 1

check-gating-self-test:
	scripts/gating_share --limit $(GATING_LIMIT) --level echo_partition "$(PARTITION_NETLIST)" $(PARTITION_COPIES) \
		--self-test $(CHECKS_DIR)/gating

# Power of each workload over the whole block: the top's cells and SRAMs and each partition with its own activity.
# The bench enables different targets in the partitions at partial load, so two instances are measured in every
# workload and each stands for two copies.
SIGNOFF_RUNS ?= build/signoff
POWER_WORKLOADS ?= workload partial idle
POWER_INSTANCES ?= u_part0 u_part1
PARTITION_INSTANCE := $(shell sed -n 's/.*"instance": *"dut\.\([^"]*\)".*/\1/p' designs/echo_partition.json)
power_run = echo_partition-$1$(if $(filter $(PARTITION_INSTANCE),$2),,-$2)
power_runs = $(SIGNOFF_RUNS)/sefton_erg-$1 \
	$(foreach instance,$(POWER_INSTANCES),$(SIGNOFF_RUNS)/$(call power_run,$1,$(instance)))
power_workloads = --copies $(PARTITION_COPIES) --full $(call power_runs,workload) --partial $(call power_runs,partial) \
	--idle $(call power_runs,idle)

check-power:
	scripts/power_ratio $(power_workloads)

check-power-self-test:
	scripts/power_ratio --self-test $(CHECKS_DIR)/power/self_test

# Run the sign-off power check of each partition instance, then of the top with the partitions at their mean power.
# The design's own instance runs from the partition's configuration; another runs from a copy whose design names it.
power-runs:
	@mkdir -p $(CHECKS_DIR)/power
	@for workload in $(POWER_WORKLOADS); do \
		partitions=""; \
		for instance in $(POWER_INSTANCES); do \
			case $$instance in \
				$(PARTITION_INSTANCE)) name=echo_partition-$$workload; \
					printf '# Power of the %s run\ninclude = "signoff/echo_partition.toml"\n\n[power]\nworkload = "test=%s"\n' \
						$$workload $$workload > $(CHECKS_DIR)/power/$$name.toml;; \
				*) name=echo_partition-$$workload-$$instance; \
					design=$(CHECKS_DIR)/power/echo_partition-$$instance.json; \
					sed 's/"instance": *"dut\.$(PARTITION_INSTANCE)"/"instance": "dut.'$$instance'"/' \
						designs/echo_partition.json > $$design; \
					grep -q "\"dut\.$$instance\"" $$design || { echo "power-runs: no bench instance in $$design"; exit 1; }; \
					sed 's|^design = .*|design = "'$$design'"|' signoff/echo_partition.toml > $(CHECKS_DIR)/power/$$name.toml; \
					grep -q "^design = \"$$design\"" $(CHECKS_DIR)/power/$$name.toml \
						|| { echo "power-runs: no design line in signoff/echo_partition.toml"; exit 1; }; \
					sed -i '/^\[power\]$$/a workload = "test='$$workload'"' $(CHECKS_DIR)/power/$$name.toml; \
					grep -q "^workload = \"test=$$workload\"" $(CHECKS_DIR)/power/$$name.toml \
						|| { echo "power-runs: no [power] table in signoff/echo_partition.toml"; exit 1; };; \
			esac; \
			echo "power-runs: $$name"; \
			signoff run $(CHECKS_DIR)/power/$$name.toml --only power -j $(THREADS) --out $(SIGNOFF_RUNS)/$$name 2>&1 \
				| tee $(CHECKS_DIR)/power/$$name.log; \
			test $${PIPESTATUS[0]} -eq 0 || exit 1; \
			partitions="$$partitions $(SIGNOFF_RUNS)/$$name"; \
		done; \
		partition_mw=$$(scripts/power_ratio --mean-power $$workload $$partitions) || { echo "$$partition_mw"; exit 1; }; \
		printf '# Power of the %s run\ninclude = "signoff/sefton_erg.toml"\n\n[power]\nworkload = "test=%s"\n' \
			$$workload $$workload > $(CHECKS_DIR)/power/sefton_erg-$$workload.toml; \
		printf 'macro_mw.echo_partition = %s\n' $$partition_mw >> $(CHECKS_DIR)/power/sefton_erg-$$workload.toml; \
		echo "power-runs: sefton_erg-$$workload, each partition at $$partition_mw mW"; \
		signoff run $(CHECKS_DIR)/power/sefton_erg-$$workload.toml --only power -j $(THREADS) \
			--out $(SIGNOFF_RUNS)/sefton_erg-$$workload 2>&1 \
			| tee $(CHECKS_DIR)/power/sefton_erg-$$workload.log; \
		test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# Power of each workload by unit, from the power runs, into the run record
POWER_RUNS_COMMIT ?= HEAD
power-breakdown:
	scripts/power_breakdown $(power_workloads) --runs-commit $(POWER_RUNS_COMMIT) --out runs/power_breakdown.rst

power-breakdown-self-test:
	scripts/power_breakdown $(power_workloads) --self-test $(CHECKS_DIR)/power/breakdown_self_test

# Cells of each level and of the whole block, held to the specification's Size table
CELLS_TOLERANCE ?= 10
cell_levels = --level echo_partition "$(PARTITION_SYNTH)" "$(PARTITION_NETLIST)" $(PARTITION_COPIES) \
	--level sefton_erg "$(TOP_SYNTH)" "$(TOP_NETLIST)" 1
check-cells:
	scripts/cell_counts --tolerance $(CELLS_TOLERANCE) --spec doc/specification.rst $(cell_levels)

check-cells-self-test:
	scripts/cell_counts --tolerance $(CELLS_TOLERANCE) --spec doc/specification.rst $(cell_levels) \
		--self-test $(CHECKS_DIR)/cells/self_test

include scripts/netlist_sims.mk
