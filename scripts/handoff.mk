# Hand-off views, IR maps and power table

HANDOFF_FLOW ?= build/flow
HANDOFF ?= build/handoff
HANDOFF_LOGS = $(HANDOFF)/log
HANDOFF_CORNERS := slow typ fast

.PHONY: handoff handoff-echo_partition handoff-sefton_erg check-views check-views-self-test ir-maps power-table \
	power-table-self-test

handoff: handoff-echo_partition handoff-sefton_erg

# The stage files must be there already: this target never starts the flow
# $(call handoff_inputs,LEVEL,STAGE)
define handoff_inputs
	@for file in $2.odb $(foreach corner,$(HANDOFF_CORNERS),$2.$(corner).spef) $1.gds; do \
		if [ ! -s $(HANDOFF_FLOW)/$1/$$file ]; then \
			echo "handoff: $(HANDOFF_FLOW)/$1/$$file is missing or empty; build the $2 stage and the GDS of $1 first"; exit 1; \
		fi; \
		if [ $(HANDOFF_FLOW)/$1/$$file -ot $(HANDOFF_FLOW)/$1/$2.odb ]; then \
			echo "handoff: $(HANDOFF_FLOW)/$1/$$file is older than $2.odb; rebuild it first"; exit 1; \
		fi; \
	done
	@echo "handoff: $1 from $(HANDOFF_FLOW)/$1/$2.odb"
endef

# Write the database, DEF, abstract and netlists in one run, and each corner's Liberty in a run of its own
# $(call handoff_views,LEVEL,STAGE)
define handoff_views
	@rm -rf $(HANDOFF)/$1 $(HANDOFF_LOGS)/$1
	@mkdir -p $(HANDOFF)/$1/sdc $(HANDOFF_LOGS)/$1
	@for view in layout $(HANDOFF_CORNERS); do \
		echo "handoff: $1 $$view"; \
		FLOW_RESULTS=$(HANDOFF_FLOW)/$1 FLOW_LEVEL=$1 FLOW_STAGE=$2 HANDOFF_VIEW=$$view HANDOFF_DIR=$(HANDOFF)/$1 \
			HANDOFF_LOGS=$(HANDOFF_LOGS)/$1 HANDOFF_ROOT=$(HANDOFF) \
			$(call layout,flow/lib/handoff.tcl,$(HANDOFF_LOGS)/$1/$$view.log); \
	done
endef

# Copy the merged GDS and each corner's extracted parasitics
# $(call handoff_copies,LEVEL,STAGE)
define handoff_copies
	@cp $(HANDOFF_FLOW)/$1/$1.gds $(HANDOFF)/$1/$1.gds
	@for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_FLOW)/$1/$2.$$corner.spef $(HANDOFF)/$1/$1.$$corner.spef || exit 1; done
endef

# Check every view, then list each file with its size and checksum, and the commit that it came from
# $(call handoff_manifest,LEVEL,STAGE)
define handoff_manifest
	@cd $(HANDOFF)/$1 && for file in $1.odb $1.def $1.gds $1.lef $1.v $1.pg.v \
		$(foreach corner,$(HANDOFF_CORNERS),$1_$(corner).lib $1.$(corner).spef) sdc/func.sdc sdc/shift.sdc sdc/bist.sdc; do \
		if [ ! -s $$file ]; then echo "handoff: FAIL: $(HANDOFF)/$1/$$file is missing or empty"; exit 1; fi; \
	done
	@commit=$$(git rev-parse HEAD); \
	if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then tree=dirty; else tree=clean; fi; \
	database=$$(sha256sum $(HANDOFF_FLOW)/$1/$2.odb | cut -d ' ' -f 1); \
	cd $(HANDOFF)/$1 && { \
		echo "# Written by make handoff (scripts/handoff.mk) from $(HANDOFF_FLOW)/$1/$2.odb, sha256 $$database"; \
		echo "# Commit $$commit, working tree $$tree"; \
		for path in $$(sed -n 's|^ *source \(/[^ ]*\) *$$|\1|p' sdc/* | sort -u); do \
			echo "# sdc/$$(basename $$path) is a copy of $$path, which the constraints source by that path"; \
		done; \
		printf 'file\tbytes\tsha256\n'; \
		find . -type f ! -name MANIFEST.tsv | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do \
			printf '%s\t%s\t%s\n' "$$file" "$$(stat -c %s "$$file")" "$$(sha256sum "$$file" | cut -d ' ' -f 1)"; \
		done; \
	} > MANIFEST.tsv
	@echo "handoff: $(HANDOFF)/$1 holds $$(grep -vc '^#' $(HANDOFF)/$1/MANIFEST.tsv | xargs -I{} expr {} - 1) files, listed in MANIFEST.tsv"
	scripts/check_views --views $(HANDOFF)/$1 --level $1
endef

handoff-echo_partition:
	$(call handoff_inputs,echo_partition,route)
	$(call handoff_views,echo_partition,route)
	$(call handoff_copies,echo_partition,route)
	$(call handoff_manifest,echo_partition,route)

# The top's views hold the partition's own hand-off views
handoff-sefton_erg: handoff-echo_partition
	$(call handoff_inputs,sefton_erg,final)
	$(call handoff_views,sefton_erg,final)
	$(call handoff_copies,sefton_erg,final)
	$(call handoff_manifest,sefton_erg,final)

# Check the written views against their layout and each other, and see the check fail on damaged copies
check-views:
	@for level in echo_partition sefton_erg; do scripts/check_views --views $(HANDOFF)/$$level --level $$level || exit 1; done

check-views-self-test:
	@for level in echo_partition sefton_erg; do \
		scripts/check_views --views $(HANDOFF)/$$level --level $$level --self-test $(HANDOFF_LOGS)/views_self_test || exit 1; \
	done

# Map the static drop of each rail from the last whole sign-off run of each level
IR_RUNS ?= build/signoff
IR_LEFS = $(filter-out %_tech.lef %_stdcell.lef,$(CELL_LEFS)) $(HANDOFF_FLOW)/echo_partition/echo_partition.lef
ir-maps:
	@for level in echo_partition sefton_erg; do \
		scripts/ir_map --run $(IR_RUNS)/$$level --config signoff/$$level.toml $(addprefix --lef ,$(IR_LEFS)) \
			--out doc/images || exit 1; \
	done

# Tabulate the power of each workload from the power runs of both levels. Each partition instance measured in a
# workload stands for an equal share of the four copies.
POWER_TABLE_RUNS ?= build/signoff
POWER_TABLE_INSTANCES ?= u_part1
POWER_TABLE_COPIES ?= 4
power_table_runs = $(POWER_TABLE_RUNS)/sefton_erg-$1 $(POWER_TABLE_RUNS)/echo_partition-$1 \
	$(foreach instance,$(POWER_TABLE_INSTANCES),$(POWER_TABLE_RUNS)/echo_partition-$1-$(instance))
power-table:
	scripts/power_table --copies $(POWER_TABLE_COPIES) --full $(call power_table_runs,workload) \
		--partial $(call power_table_runs,partial) --idle $(call power_table_runs,idle) --out doc/power_table.rst

power-table-self-test:
	scripts/power_table --self-test $(HANDOFF_LOGS)/power_table_self_test
