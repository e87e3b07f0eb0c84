SIGNOFF_CONFIG := signoff/cp_parser.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=

.PHONY: all check bench early four-state memory-gate-probe signoff clean

all: check

include flow/flow.mk

# landing checks: lock, sources, bench and mutants, then the flow through placement
check: bench place early check-floorplan grade-design grade-early

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

early: $(FLOW_OUT)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/placed.odb --out $(SIGNOFF_OUT)/early

four-state:
	scripts/four_state_sim.sh

memory-gate-probe:
	scripts/memory_gate_probe.sh

# The whole sign-off on the final layout, the project's own checks, then
# revision B built from that layout and judged by its own configuration. Each
# runs even when an earlier one fails (make -k, so revision B's checks too),
# and the target fails if any did.
signoff: $(FLOW_OUT)/final.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow_out=$(FLOW_OUT) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	for check in scan-shift clock-slew check-layout four-state revision-b; do $(MAKE) -k $$check || status=1; done; \
	exit $$status

clean:
	rm -rf build/*

# Revision B: CP_CTRL.FILL_EN. The patch is applied to a copy of the sources,
# and the ECO builds the register from spare cells of revision A's final
# layout by rewiring them in metal, which leaves REVISION_A_FLOW as it is.
REVISION_B_DIR ?= build/revision_b
REVISION_A_FLOW ?= $(FLOW_OUT)
revision_b_src := $(REVISION_B_DIR)/src
revision_b_synth := $(REVISION_B_DIR)/synth
revision_b_flow := $(REVISION_B_DIR)/flow
revision_b_signoff := $(abspath $(REVISION_B_DIR))/signoff
revision_b_vars := -D revision_a=$(abspath $(REVISION_A_FLOW)) -D revision_b=$(abspath $(REVISION_B_DIR))

.PHONY: revision-b revision-b-src revision-b-bench revision-b-synth revision-b-eco revision-b-finish revision-b-count \
  revision-b-scan-shift revision-b-clock-slew revision-b-check-layout revision-b-four-state revision-b-signoff

revision-b: revision-b-bench revision-b-count revision-b-scan-shift revision-b-clock-slew revision-b-check-layout \
  revision-b-four-state revision-b-signoff

revision-b-src: $(revision_b_src)/design.json
revision-b-eco: $(revision_b_flow)/eco_revision_b.odb

# The copy's limits are the checkout's, whose lock revision A's run compares.
$(revision_b_src)/design.json: eco/revision_b.patch design.json $(shell find rtl model tb tests constraints signoff doc flow -type f)
	rm -rf $(revision_b_src)
	mkdir -p $(revision_b_src)
	cp -r rtl model tb tests constraints signoff doc flow design.json $(revision_b_src)/
	patch -d $(revision_b_src) -p1 --no-backup-if-mismatch < eco/revision_b.patch

revision-b-bench: $(revision_b_src)/design.json
	cd $(revision_b_src) && signoff run signoff/cp_parser_eco.toml -j $(FLOW_THREADS) $(revision_b_vars) --only lock,design,bench \
	  --out $(revision_b_signoff)/bench

# The synthesis and final views come from the stage rules of flow.mk, run on
# the revision B folders, so this file names no rule for their files.
revision-b-synth: $(revision_b_src)/design.json
	$(MAKE) synth FLOW_OUT=$(revision_b_synth) DESIGN_JSON=$(revision_b_src)/design.json REVISION_A_FLOW=$(REVISION_A_FLOW)

$(revision_b_flow)/eco_revision_b.odb: $(REVISION_A_FLOW)/final.odb flow/eco_revision_b.tcl flow/eco_revision_b_timing.tcl \
  flow/eco_route.tcl flow/platform.tcl
	@mkdir -p $(revision_b_flow)/logs $(revision_b_flow)/reports
	ln -sfn $(abspath $(REVISION_A_FLOW)/final.odb) $(revision_b_flow)/revision_a.odb
	ln -sfn $(abspath $(REVISION_A_FLOW)/final.spef) $(revision_b_flow)/revision_a.spef
	FLOW_OUT=$(revision_b_flow) FLOW_REPORTS=$(revision_b_flow)/reports \
	  openroad -no_init -no_splash -exit -log $(revision_b_flow)/logs/eco_revision_b.log flow/eco_revision_b.tcl

revision-b-finish: $(revision_b_flow)/eco_revision_b.odb
	$(MAKE) finish FLOW_OUT=$(revision_b_flow) FINISH_FROM=eco_revision_b REVISION_A_FLOW=$(REVISION_A_FLOW)

revision-b-count: revision-b-finish
	ECO_START=$(REVISION_A_FLOW)/final.odb ECO_FINAL=$(revision_b_flow)/final.odb \
	  openroad -no_init -no_splash -exit -log $(revision_b_flow)/logs/eco_count.log scripts/eco_count.tcl

revision-b-scan-shift: revision-b-finish
	$(MAKE) scan-shift FLOW_OUT=$(revision_b_flow) FINISH_FROM=eco_revision_b REVISION_A_FLOW=$(REVISION_A_FLOW)

revision-b-clock-slew: revision-b-finish
	$(MAKE) clock-slew FLOW_OUT=$(revision_b_flow) FINISH_FROM=eco_revision_b REVISION_A_FLOW=$(REVISION_A_FLOW)

# four-state simulation of revision B's patched sources
revision-b-four-state: $(revision_b_src)/design.json
	SOURCE_DIR=$(revision_b_src) BUILD_DIR=$(REVISION_B_DIR)/four_state scripts/four_state_sim.sh

# Revision B's final layout against the floorplan, with revision A's floorplan,
# placement, spare plan and scan exclusions, and the spares that the ECO wired
# in counted as in use rather than as faults.
revision-b-check-layout: revision-b-finish
	FLOW_OUT=$(revision_b_flow) FLOORPLAN_CHECK_BASE=$(REVISION_A_FLOW) FLOORPLAN_CHECK_STAGE=final \
	  FLOORPLAN_CHECK_SPARES_IN_USE=1 openroad -no_init -no_splash -exit -log $(revision_b_flow)/logs/check_layout.log \
	  scripts/check_floorplan.tcl

# The record check reads runs/signoff.csv from the project root, which for
# revision B is the copy: the checkout's record goes in, and with --record the
# copy's record, which then holds revision B's rows too, comes back.
revision-b-signoff: revision-b-synth revision-b-finish
	mkdir -p $(revision_b_src)/runs
	cp runs/signoff.csv $(revision_b_src)/runs/signoff.csv
	(cd $(revision_b_src) && signoff run signoff/cp_parser_eco.toml -j $(FLOW_THREADS) $(revision_b_vars) $(SIGNOFF_FLAGS) \
	  --out $(revision_b_signoff)/full); \
	status=$$?; \
	case " $(SIGNOFF_FLAGS) " in *" --record "*) cp $(revision_b_src)/runs/signoff.csv runs/signoff.csv;; esac; \
	exit $$status

# Both configurations judged for release on the build that signoff left, each
# into its own folder. Nothing is rebuilt, and a missing build fails the check.
.PHONY: release release-a release-b
release: release-a release-b

release-a:
	signoff run $(SIGNOFF_CONFIG) -D flow_out=$(FLOW_OUT) --release -j $(FLOW_THREADS) --out $(SIGNOFF_OUT)/release

release-b:
	mkdir -p $(revision_b_src)/runs
	cp runs/signoff.csv $(revision_b_src)/runs/signoff.csv
	cd $(revision_b_src) && signoff run signoff/cp_parser_eco.toml -j $(FLOW_THREADS) $(revision_b_vars) --release \
	  --out $(revision_b_signoff)/release

# 1.0 GHz grade of revision A: the same RTL, outline and pin plan in a build
# folder of its own, with the grade's period and port budgets (speed_grade.sdc) and
# settings (flow/grade_1ghz.mk). Its sign-off configuration reads
# design_1ghz.json, which differs from design.json in the core clock alone.
GRADE_DIR ?= build/grade_1ghz
grade_flow := $(GRADE_DIR)/flow
grade_make = $(MAKE) $(1) FLOW_OUT=$(grade_flow) SPEED_GRADE=1ghz DESIGN_JSON=design_1ghz.json

.PHONY: grade-1ghz grade-1ghz-flow grade-1ghz-checks grade-1ghz-release grade-1ghz-views grade-design grade-early

design_1ghz.json: design.json
	jq --indent 2 '.clocks[0].period_ns = 1.0 | .clocks[0].target_ns = 1.0' design.json > $@

grade-design:
	jq --indent 2 '.clocks[0].period_ns = 1.0 | .clocks[0].target_ns = 1.0' design.json | diff - design_1ghz.json

# the grade's constraints in both modes against its limits, read on the
# product's placed database, whose netlist is the grade's
grade-early: $(FLOW_OUT)/placed.odb
	signoff run signoff/cp_parser_1ghz.toml --early $(FLOW_OUT)/placed.odb --out $(SIGNOFF_OUT)/grade_early

grade-1ghz-flow: grade-design
	$(call grade_make,finish)

grade-1ghz: grade-1ghz-flow
	status=0; \
	signoff run signoff/cp_parser_1ghz.toml -D flow_out=$(grade_flow) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) \
	  --out $(GRADE_DIR)/signoff/full || status=1; \
	for check in scan-shift clock-slew check-layout four-state; do $(call grade_make,$$check) || status=1; done; \
	exit $$status

grade-1ghz-release:
	signoff run signoff/cp_parser_1ghz.toml -D flow_out=$(grade_flow) --release -j $(FLOW_THREADS) \
	  --out $(GRADE_DIR)/signoff/release

grade-1ghz-views:
	$(call grade_make,views)
	$(call grade_make,pin-order)
