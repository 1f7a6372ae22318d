# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# LINT
LINT := gatesyn lint --rules chip --portable

# PLACE AND ROUTE
PNR := laypnr
PNR_FLAGS := -no_init -no_splash -exit

# SIMULATION
SIM := poppy sim
SIM_FLAGS := --threads 4
SIM4 := tools/sim4.sh

# EQUIVALENCE
EQUIV := tools/eqcheck.sh

# OPEN TOOLS
# Pictures, the GDS merge and the project's own layout checks.
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3

# INSTALLED
.PHONY: tools
tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
