# Simulations of the final netlists as assembled

.PHONY: netlist-sims check-bist-netlist check-bist-netlist-self-test

# Memory BIST through the TAP, the top's netlist with the partition's in its four instances
check-bist-netlist:
	NETLIST_SIM='$(NETLIST_SIM)' scripts/bist_sim --netlist "$(TOP_NETLIST)" --netlist "$(PARTITION_NETLIST)" \
		--work $(CHECKS_DIR)/bist

check-bist-netlist-self-test:
	NETLIST_SIM='$(NETLIST_SIM)' scripts/bist_sim --netlist "$(TOP_NETLIST)" --netlist "$(PARTITION_NETLIST)" \
		--work $(CHECKS_DIR)/bist/self_test --self-test

CHECK_TARGETS += check-bist-netlist

# Run the BIST, scan shift and four-state simulations, even after a failure
NETLIST_SIM_TARGETS := check-bist-netlist check-scan check-xprop
netlist-sims:
	@failed=""; \
	for check in $(NETLIST_SIM_TARGETS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "netlist-sims: FAIL:$$failed"; exit 1; fi; \
	echo "netlist-sims: PASS: $(NETLIST_SIM_TARGETS)"
