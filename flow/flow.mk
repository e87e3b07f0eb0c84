flow_default_goal := $(.DEFAULT_GOAL)

export FLOW_HOME ?= /opt/orfs/flow
export KIT ?= $(FLOW_HOME)/platforms/asap7
kit_lib := $(KIT)/lib/NLDM
kit_lef := $(KIT)/lef

DESIGN_JSON ?= design.json
export FLOW_OUT ?= build/flow
export FLOW_REPORTS ?= $(FLOW_OUT)/reports
FLOW_LOGS ?= $(FLOW_OUT)/logs
export FLOW_THREADS ?= 4

design_dir := $(patsubst %/,%,$(dir $(DESIGN_JSON)))
export DESIGN_TOP := $(shell jq -r .top $(DESIGN_JSON))
export RTL_FILES := $(foreach file,$(shell jq -r '.files[]' $(DESIGN_JSON)),$(if $(filter /%,$(file)),$(file),$(design_dir)/$(file)))
export MACRO_NAMES := $(shell jq -r '.macros[]' $(DESIGN_JSON))

# libraries: LVT first, SLVT for timing repair, and the RVT buffer that the SDC names as port driver
kit_libs = $(filter-out %FAKE.lib,$(wildcard $(kit_lib)/asap7sc7p5t_*_$(1)_$(2)_nldm_*.lib*))
export MACRO_LIBERTY := $(foreach macro,$(MACRO_NAMES),$(kit_lib)/$(macro).lib)
export LIB_SLOW := $(call kit_libs,LVT,SS) $(call kit_libs,SLVT,SS) \
  $(kit_lib)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(MACRO_LIBERTY)
export LIB_FAST := $(call kit_libs,LVT,FF) $(call kit_libs,SLVT,FF) \
  $(kit_lib)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $(MACRO_LIBERTY)
export TECH_LEF := $(kit_lef)/asap7_tech_1x_201209.lef
export CELL_LEF := $(kit_lef)/asap7sc7p5t_28_L_1x_220121a.lef $(kit_lef)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(kit_lef)/asap7sc7p5t_28_R_1x_220121a.lef
export CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds
export MACRO_LEF := $(foreach macro,$(MACRO_NAMES),$(kit_lef)/$(macro).lef)
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* *_ASAP7_75t_R

# synthesis
export SYNTH_LIBERTY := $(call kit_libs,LVT,SS)
export SYNTH_SEQ_LIBERTY := $(kit_lib)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export SYNTH_RTL_CELLS := $(kit_lib)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export SYNTH_RETYPE := ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
export SYNTH_DELAY_PS := 1000
export SYNTH_DRIVER := BUFx2_ASAP7_75t_L
export SYNTH_LOAD_FF := 4
export SYNTH_TIEHI := TIEHIx1_ASAP7_75t_L H
export SYNTH_TIELO := TIELOx1_ASAP7_75t_L L
export SYNTH_BUFFER := BUFx2_ASAP7_75t_L A Y

# floorplan
export FLOW_SDC ?= constraints/flow.sdc
export CORE_UTILIZATION := 0.54
export CORE_ASPECT := 1.4
export CORE_MARGIN := 2
export DIE_SIZE := 212.72 153.08
export MACRO_HALO := 2
export NORTH_STRIP := 14
export QUEUE_CHANNEL := 12
export QUEUE_PAIR_GAP := 8
export QUEUE_BAND_GAP := 10
export SHADOW_CHANNEL := 8
export SHADOW_PAIR_GAP := 6
export FENCE_UNIT := cp_header_loop
export FENCE_DENSITY := 0.50
export TAP_CELL := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE := 25
export PIN_LAYER_HORIZONTAL := M4
export PIN_LAYER_VERTICAL := M5

# power grid
export PDN_RAIL_PITCH := 0.54
export PDN_M5_WIDTH := 0.12
export PDN_M5_SPACING := 0.072
export PDN_M5_PITCH := 5.4
export PDN_M5_OFFSET := 0.3
export PDN_M6_WIDTH := 0.288
export PDN_M6_SPACING := 0.096
export PDN_M6_PITCH := 5.4
export PDN_M6_OFFSET := 0.513
export PDN_TOP_WIDTH := 1.6
export PDN_TOP_PITCH := 21.6
export PDN_UPPER_CUT_PITCH := 0.114
export PDN_STACK_ROWS := 4

# placement
export SIGNAL_LAYERS := M2-M7
export CLOCK_LAYERS := M4-M7
export PLACE_DENSITY := 0.62
export CHANNEL_PLACEHOLDER := DECAPx10_ASAP7_75t_L
export FANOUT_TREE_MIN := 64
export FANOUT_CLUSTER := 20
export FANOUT_BUFFER := BUFx12_ASAP7_75t_L
export PORT_BUFFER := BUFx2_ASAP7_75t_L
export SCAN_CORE_CHAINS := 8
export SCAN_CLOCKS := clk hclk
export SCAN_ENDS_AT_MEAN := 0
# Electrical repair keeps a margin under each slew and capacitance limit at
# every stage, because the routed wires come out longer than the estimates:
# run 17 ended with 426 pins over the slew limit at the slow corner.
export SLEW_MARGIN := 20
export CAP_MARGIN := 20
export SETUP_MARGIN := 0
export SETUP_REPAIR_PERCENT := 10
export PLACE_REPAIR_MOVES := unbuffer,sizeup,swap,buffer,vt_swap
export GATE_CLOCK_EARLY := 0
export SPARE_PITCH := 35
export SPARE_FENCE_PITCH := 15
export SPARE_GROUP_REACH := 5
export SPARE_TIE := TIELOx1_ASAP7_75t_L
export SPARE_CELLS := flop:SDFHx1 inv0:INVx2 inv1:INVx2 buf:BUFx4f nand:NAND2x1 nor:NOR2x1 and:AND2x2 or:OR2x2 \
  oa0:OA21x2 oa1:OA21x2 aoi:AOI22x1 delay:HB1xp67

# clock tree
export CLOCK_PORTS := clk hclk
export CLOCK_WIRE_LAYER := M5
export CTS_BUFFER := BUFx12_ASAP7_75t_L
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE := 15
export CTS_CLUSTER_DIAMETER := 25
export CTS_INSERTION_DELAY ?= 0
export CLOCK_BALANCE_ROUNDS ?= 10
export CLOCK_INPUT_BUFFER := BUFx4_ASAP7_75t_L
export CLOCK_SLEW_TARGET := 42
export CLOCK_SPLIT_SIZE := 10
export CLOCK_SPLIT_SPAN := 40
export CLOCK_LEAF_REACH := 20
export CLOCK_GROUP_SIZE ?= 8
export CLOCK_GROUP_SPAN ?= 40
export GATE_SPLIT_SPAN := 100
export CLOCK_UPSIZE_REACH := 60
export CLOCK_CLONE_ROUNDS := 3
export CLOCK_REPAIR_PASSES := 10
export CLOCK_DELAY_BUFFER := BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_TOLERANCE := 12
export CLOCK_LEVEL_DELAY := 22
export CLOCK_RAISE_SPAN ?= 100
export CLOCK_RAISE_SPAN_DRIVER := 0
export PORT_SKEW_TARGET := 35
export SETUP_REPAIR_MOVES := unbuffer,sizeup,swap,vt_swap
export GROUTE_REPAIR_MOVES := $(SETUP_REPAIR_MOVES)
export HOLD_MARGIN := 10
export HOLD_BUFFER_PERCENT := 20
export LEGALIZE_DISPLACEMENT := 60 30

# routing and layout
export ROUTE_ADJUSTMENT := 0.25
# The global route estimates its wires with the kit's layer capacitance times
# this factor. Run 26's extracted routed layout read 8% more capacitance than
# the estimate on nets above 10 fF, and 7 to 9% more along its worst paths.
export ROUTE_CAP_SCALE := 1.10
export ROUTE_END_ITERATION := 16
export ECO_SLEW_MARGIN := 20
export ECO_CAP_MARGIN := 20
export ECO_HOLD_MARGIN := 10
export ECO_SLEW_BUFFER := BUFx4_ASAP7_75t_L
export ECO_VT_SETUP_MARGIN := 2
export ECO_VT_HOLD_MARGIN := 2
export ECO_VT_ROUNDS := 10
export ECO_ROUTE_ATTEMPTS := 4
export CLOCK_ECO_SLEW := 57
export CLOCK_ECO_GAIN := 10
export CLOCK_ECO_PORT_LATE := 50
# the most that revision B's scan link may be clocked before (its first flop)
# or after (its second) the new register's leaf at the fast corner, in ps
export REVISION_B_SCAN_SKEW := 5
fill_cells := FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS := $(addsuffix _ASAP7_75t_L,$(fill_cells)) $(addsuffix _ASAP7_75t_SL,$(fill_cells))
export RC_RULES := $(KIT)/rcx_patterns.rules
export LAYER_MAP := $(KIT)/KLayout/asap7.lyt

openroad_run = openroad -no_init -no_splash -exit -log $(FLOW_LOGS)/$(1).log flow/$(1).tcl

.PHONY: synth floorplan pdn place cts groute route eco finish check-floorplan scan-shift clock-slew clock-reach spare-reach \
  check-layout \
  place-picture \
  flow-clean

synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/floorplan.odb
pdn: $(FLOW_OUT)/pdn.odb
place: $(FLOW_OUT)/placed.odb
cts: $(FLOW_OUT)/cts.odb
groute: $(FLOW_OUT)/global_routed.odb
route: $(FLOW_OUT)/routed.odb
eco: $(FLOW_OUT)/eco.odb
finish: $(FLOW_OUT)/final.gds

$(FLOW_OUT)/synth.v: $(RTL_FILES) $(DESIGN_JSON) flow/synth.tcl
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	yosys -q -l $(FLOW_LOGS)/synth.log -c flow/synth.tcl

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/synth.v $(FLOW_SDC) constraints/func.sdc constraints/speed_grade.sdc flow/floorplan.tcl flow/scan.tcl \
  flow/platform.tcl
	$(call openroad_run,floorplan)

$(FLOW_OUT)/pdn.odb: $(FLOW_OUT)/floorplan.odb flow/pdn.tcl
	$(call openroad_run,pdn)

$(FLOW_OUT)/placed.odb: $(FLOW_OUT)/pdn.odb flow/place.tcl flow/scan.tcl flow/spares.tcl
	$(call openroad_run,place)

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/placed.odb flow/cts.tcl
	$(call openroad_run,cts)

$(FLOW_OUT)/global_routed.odb: $(FLOW_OUT)/cts.odb flow/groute.tcl
	$(call openroad_run,groute)

$(FLOW_OUT)/routed.odb: $(FLOW_OUT)/global_routed.odb flow/route.tcl
	$(call openroad_run,route)

$(FLOW_OUT)/eco_clock.odb: $(FLOW_OUT)/routed.odb flow/eco_clock.tcl flow/extract.tcl flow/eco_route.tcl
	$(call openroad_run,eco_clock)

$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/eco_clock.odb flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_reroute.tcl
	$(call openroad_run,eco)

$(FLOW_OUT)/eco_vt.odb: $(FLOW_OUT)/eco.odb flow/eco_vt.tcl flow/extract.tcl
	$(call openroad_run,eco_vt)

# The final views come from the ECO stage's last round; FINISH_FROM=routed
# takes them from the routed database instead, for a run whose ECO stage
# cannot be completed, and the run's record must then say so.
export FINISH_FROM ?= eco_vt
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/$(FINISH_FROM).odb flow/finish.tcl flow/gds.py
	$(call openroad_run,finish)
	klayout -zz -rd tech=$(LAYER_MAP) -rd layout_def=$(FLOW_OUT)/final.def -rd out=$@ \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" -rd gds="$(CELL_GDS)" -r flow/gds.py

place-picture: $(FLOW_OUT)/placed.png

$(FLOW_OUT)/%.png: $(FLOW_OUT)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$* openroad -no_init -no_splash -exit -log $(FLOW_LOGS)/picture_$*.log flow/picture.tcl

check-floorplan: $(FLOW_OUT)/placed.odb
	openroad -no_init -no_splash -exit -log $(FLOW_LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# own checks of the final layout
scan-shift: $(FLOW_OUT)/final.gds
	openroad -no_init -no_splash -exit -threads 1 -log $(FLOW_LOGS)/scan_shift.log scripts/scan_shift_sim.tcl

# reach of one clock buffer at the slow corner, for the clock section of the
# specification
clock-reach:
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	$(call openroad_run,clock_reach)
	cat $(FLOW_REPORTS)/clock_reach.txt

# delay that a spare adds at a distance from its path, for the spare cell
# section of the specification
spare-reach:
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	$(call openroad_run,spare_reach)
	cat $(FLOW_REPORTS)/spare_reach.txt

clock-slew: $(FLOW_OUT)/final.gds
	openroad -no_init -no_splash -exit -log $(FLOW_LOGS)/clock_slew.log scripts/clock_slew.tcl

check-layout: $(FLOW_OUT)/final.gds
	FLOORPLAN_CHECK_STAGE=final openroad -no_init -no_splash -exit -log $(FLOW_LOGS)/check_layout.log scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_OUT)

# hand-off views of the revision whose flow folder FLOW_OUT names
export LIB_TYPICAL := $(call kit_libs,LVT,TT) $(call kit_libs,SLVT,TT) \
  $(kit_lib)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz $(MACRO_LIBERTY)
export VIEWS_DIR ?= $(FLOW_OUT)/views
views_run = openroad -no_init -no_splash -exit -log $(FLOW_LOGS)/views_$(1).log flow/views_$(2).tcl

.PHONY: views pin-order

# The views and pin orders read the final layout as it stands, so that the
# finished folder of another revision is not rebuilt from this checkout.
views:
	@mkdir -p $(VIEWS_DIR) $(FLOW_LOGS)
	cp $(FLOW_OUT)/final.gds $(VIEWS_DIR)/$(DESIGN_TOP).gds
	cp $(FLOW_OUT)/final.v $(VIEWS_DIR)/$(DESIGN_TOP).v
	for corner in ss tt ff; do cp $(FLOW_OUT)/final.spef $(VIEWS_DIR)/$(DESIGN_TOP)_$$corner.spef || exit 1; done
	$(call views_run,abstract,abstract)
	VIEW_MODE=func $(call views_run,sdc_func,sdc)
	VIEW_MODE=shift $(call views_run,sdc_shift,sdc)
	awk '/^source .*speed_grade.sdc/ { while ((getline line < "constraints/speed_grade.sdc") > 0) print line; next } !/^set_driving_cell/' \
	  constraints/func.sdc > $(VIEWS_DIR)/$(DESIGN_TOP)_model.sdc
	VIEW_CORNER=ss VIEW_LIBERTY="$(LIB_SLOW)" $(call views_run,model_ss,model)
	VIEW_CORNER=tt VIEW_LIBERTY="$(LIB_TYPICAL)" $(call views_run,model_tt,model)
	VIEW_CORNER=ff VIEW_LIBERTY="$(LIB_FAST)" $(call views_run,model_ff,model)
	$(call views_run,check,check)

pin-order:
	@mkdir -p $(FLOW_LOGS)
	openroad -no_init -no_splash -exit -log $(FLOW_LOGS)/pin_order.log scripts/pin_order.tcl

# speed grades: speed_grade.sdc sets the period and port budgets of each, and a grade
# other than the product's 850 MHz may change settings in its own file
export SPEED_GRADE ?= 850mhz
ifneq ($(SPEED_GRADE),850mhz)
include flow/grade_$(SPEED_GRADE).mk
endif

.DEFAULT_GOAL := $(flow_default_goal)
