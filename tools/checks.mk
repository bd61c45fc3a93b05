# Tool commands of the project's own checks

# Layout tool session for the flat timing, clock insertion and parasitics scripts
CHECK_LAYOUT = $(PNR) -exit -no_splash

# Four-state simulation of a file list with a top, netlists from X with the cells' specify blocks off;
# scripts/xprop_sim fills in {files} and {top}
FOUR_STATE_SIM = $(SIM) sim -f {files} --top {top} -nospecify --seed 1

# Four-state simulation of a testbench with netlists, as above, on at most THREADS threads;
# scripts/bist_sim fills in {files} and {top}
NETLIST_SIM = $(SIM) sim -f {files} --top {top} -nospecify --seed 1 --threads $(THREADS)
