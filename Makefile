SIGNOFF_CONFIG := signoff/cp_parser.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=

.PHONY: all check bench early four-state signoff clean

all: check

include flow/flow.mk

# landing checks: lock, sources, bench and mutants, then the flow through placement
check: bench place early check-floorplan

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

early: $(FLOW_OUT)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/placed.odb --out $(SIGNOFF_OUT)/early

four-state:
	scripts/four_state_sim.sh

# The whole sign-off on the final layout, then the project's own checks. Each
# runs even when an earlier one fails, and the target fails if any did.
signoff: $(FLOW_OUT)/final.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow_out=$(FLOW_OUT) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	for check in scan-shift clock-slew check-layout four-state; do $(MAKE) $$check || status=1; done; \
	exit $$status

clean:
	rm -rf build/*
