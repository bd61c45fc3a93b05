# Tool commands

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
THREADS ?= 4

# Synthesize a level: $(call synthesize,TOP,FILELIST,SDC,OUTDIR,RESETS,BLOCK_LIBS)
synthesize = mkdir -p $4 && THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $1 $2 $3 $4 '$5' $6 > $4/synth.log 2>&1 \
	|| { tail -30 $4/synth.log; exit 1; }; grep -E '^(cell counts|Warning)' $4/synth.log || true

# Run a layout script: $(call layout,SCRIPT,LOG)
layout = $(PNR) -exit -no_splash -threads $(THREADS) -log $2 $1 > /dev/null 2>&1 \
	|| { tail -30 $2; exit 1; }

# Prove a placed netlist equal to the RTL: $(call equivalence,TOP,FILELIST,NETLIST,STAGES,WORKDIR,CLOCKS)
equivalence = THREADS=$(THREADS) tools/equiv.sh $1 $2 $3 $4 $5 $6

# Stop at once if a tool of this folder is absent. The default goal stays that of the including Makefile.
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(EQUIV); do \
		command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
.DEFAULT_GOAL :=
