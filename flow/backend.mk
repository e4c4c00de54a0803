# The back-end stages run on 14 threads of the machine's 15 (6 up to run 007,
# whose detailed routes took 143 and 136 minutes). Their results repeat only at
# a fixed count.
BACKEND_THREADS  = 14
OPENROAD_BACKEND = openroad -no_init -no_splash -exit -threads $(BACKEND_THREADS)

# CLOCK TREE
# SLVT buffers, with an SLVT driver after each root mux and at each clock port.
# The smp_clk and hclk trees are built by the tree builder with leaf clusters of
# 30 flops within 45 um. The tree's wires are estimated on M5.
CTS_BUFFERS             = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CTS_ROOT_BUFFER         = BUFx16f_ASAP7_75t_SL
CTS_ROOT_DRIVER         = BUFx24_ASAP7_75t_SL
CTS_CLOCK_GATE          = ICGx2_ASAP7_75t_SL
CTS_CLUSTER_SIZE        = 30
CTS_CLUSTER_DIAMETER    = 45
CTS_GATE_CLUSTER_SIZE     = 2
CTS_GATE_CLUSTER_DIAMETER = 25
# The core_clk tree is laid out by the script: three trunk repeaters, region
# drivers over about an eighth of the sinks each, branch buffers over at most
# six leaf buffers, and leaf buffers over at most 30 flops within 45 um (half
# perimeter). A clock gate stands in for a branch buffer, or for a region driver
# when it has more than six leaf buffers, and gates with more than two leaf
# buffers become ICGx5. Groups whose mean arrival at the slow corner is more than
# 10 ps early get delay buffers, up to three. With four regions and branches of
# ten, the trunk's far ends had 156 ps of slew and the large gates' nets up to 80.
CTS_CORE_REGIONS        = 8
CTS_TRUNK_REPEATERS     = 3
# Units further than this (um, Manhattan) from their trunk repeater get a second
# repeater. Routed, the units 121 um and 75 um from one trunk repeater had 84.3
# and 75.9 ps of slew at the slow corner, over the 75 ps clock-path limit, and
# the units within 70 um of a trunk repeater at most 64.7 ps (run 006's tree).
CTS_TRUNK_REACH         = 70
CTS_REGION_BUFFER       = BUFx24_ASAP7_75t_SL
CTS_BRANCH_SIZE         = 6
CTS_BRANCH_BUFFER       = BUFx16f_ASAP7_75t_SL
CTS_LEAF_SIZE           = 30
CTS_LEAF_SPAN           = 45
CTS_LEAF_BUFFER         = BUFx16f_ASAP7_75t_SL
CTS_CLOCK_GATE_LARGE    = ICGx5_ASAP7_75t_SL
# Gates with more than four leaf buffers become ICGx8DC: a solver gate, an ICGx5
# over five leaf buffers 37 um apart, gave 84.2 ps of slew at one leaf's input
# at the slow corner once routed (run 006's tree, run 007).
CTS_GATE_XL_LEAVES      = 4
CTS_CLOCK_GATE_XL       = ICGx8DC_ASAP7_75t_SL
CTS_BALANCE_MARGIN      = 10
CTS_PAD_BUFFER          = BUFx4f_ASAP7_75t_SL
# Leaves whose worst sink slew at the slow corner, estimated after the tree, is
# over this bar are halved (ps). On run 014, the extraction read up to 1.061
# times the tree stage's estimate at the slow corner and 0.877 times it at the
# typical one, on the 43 sinks estimated over 30 ps. The SDC's 75 ps at SS and
# the sign-off bar of 60 ps at TT then allow 70.7 and 68.4 ps. Those sinks hung
# on one leaf alone, so the bar keeps a tenth of 68.4 in hand.
CTS_LEAF_SLEW           = 61
CTS_WIRE_LAYER          = M5
CTS_APPLY_NDR           = none
# HOLD MARGINS
# Every hold repair times new nets on placement parasitics, and the route
# stage's is the last. On run 010's links, the extraction read hold below that
# estimate by more than 7.5 ps on 1% of them and by more than 10 ps on 22 of
# 7,487 (runs/011); the eco stage's Vt swaps then lift what the extraction puts
# under ECO_HOLD_MARGIN. The tree and shift stages repair to the same margin,
# so that the route stage repairs only what its own setup repair moved.
CTS_HOLD_MARGIN         = 10
SHIFT_HOLD_MARGIN       = 10
ROUTE_HOLD_MARGIN       = 10
HOLD_MAX_BUFFER_PERCENT = 30
cts_SETTINGS = BACKEND_THREADS CTS_BUFFERS CTS_ROOT_BUFFER CTS_ROOT_DRIVER CTS_CLOCK_GATE CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_GATE_CLUSTER_SIZE CTS_GATE_CLUSTER_DIAMETER CTS_WIRE_LAYER CTS_APPLY_NDR \
               CTS_CORE_REGIONS CTS_TRUNK_REPEATERS CTS_TRUNK_REACH CTS_REGION_BUFFER CTS_BRANCH_SIZE CTS_BRANCH_BUFFER CTS_LEAF_SIZE CTS_LEAF_SPAN \
               CTS_LEAF_BUFFER CTS_CLOCK_GATE_LARGE CTS_GATE_XL_LEAVES CTS_CLOCK_GATE_XL CTS_BALANCE_MARGIN CTS_PAD_BUFFER CTS_LEAF_SLEW \
               CTS_HOLD_MARGIN HOLD_MAX_BUFFER_PERCENT SIGNAL_LAYERS CLOCK_LAYERS SETUP_SLACK_MARGIN

# SHIFT MODE
shift_SETTINGS = BACKEND_THREADS SHIFT_HOLD_MARGIN HOLD_MAX_BUFFER_PERCENT SETUP_SLACK_MARGIN CTS_WIRE_LAYER

# ROUTING
# Signals on M2 to M7, M8 and M9 for power alone. A global route with more
# overflowing gcells than the limit stops the stage ahead of detailed routing.
# Usage stays near 22% of the derated tracks. With adjustments of 0.5 to 0.25
# the global router spent 22 minutes on detours, which added 5% of wire and
# took core_clk setup to -206 ps and fast hold to -117 ps ahead of repair.
# These took 3 minutes, 573,600 um of wire, -94 ps and -13 ps.
ROUTE_LAYER_ADJUSTMENT = M2 0.25 M3 0.2 M4 0.15 M5 0.15 M6 0.15 M7 0.15
ROUTE_OVERFLOW_LIMIT   = 200
ROUTE_END_ITERATION    = 64
# A DRC round starts the router again over the whole die (about an hour on 14
# threads) and moved no stubborn marker in runs 008 and 009, so markers left
# after the iterations go to sign-off as they are.
ROUTE_DRC_ROUNDS       = 0
# Run 004's pins over the slew limit had up to 1.28 times their global-route slew once extracted
# (place7412/A, 320 to 409 ps) and 1.2 times the net load, so repair aims under 1/1.28 and 1/1.2 of the limits.
ROUTE_SLEW_MARGIN      = 25
ROUTE_CAP_MARGIN       = 20
# The part inside the die of the gcells that cross the notch's edges is obstructed
# on the upper signal layers (flow/notch_edges.tcl gives the reason), save the
# layer of each edge's ports, with a window at each port. The gcell size is the
# global router's, checked after it runs.
ROUTE_NOTCH_LAYERS        = M4 M5 M6 M7
ROUTE_NOTCH_PIN_WINDOW    = 0.05
ROUTE_GCELL_SIZE          = 0.57
route_SETTINGS = BACKEND_THREADS ROUTE_LAYER_ADJUSTMENT ROUTE_OVERFLOW_LIMIT ROUTE_END_ITERATION ROUTE_DRC_ROUNDS \
                 ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN ROUTE_HOLD_MARGIN HOLD_MAX_BUFFER_PERCENT SIGNAL_LAYERS CLOCK_LAYERS \
                 SETUP_SLACK_MARGIN CTS_WIRE_LAYER ROUTE_NOTCH_LAYERS ROUTE_NOTCH_PIN_WINDOW ROUTE_GCELL_SIZE

# ECO
# Vt swaps on the route stage's extraction, which need no routing. The eco times
# on the extraction, whose slack matched sign-off's within 0.1 ps on run 006
# (setup +18.0 against +18.0), so its margins cover only rounding.
ECO_SETUP_MARGIN   = 10
ECO_HOLD_MARGIN    = 10
ECO_VT_PASSES      = 20
eco_vt_SETTINGS = BACKEND_THREADS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_VT_PASSES SIGNAL_LAYERS CLOCK_LAYERS CTS_WIRE_LAYER

# FINISH
# Filler only, since decap cells placed after routing can break spacing to the
# wires. Each Vt has its own, as a gap takes the implant of its neighbours.
# The SRAM and register file views have no layout, so their cells stay empty in the GDS.
FILL_CELLS      = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
GDS_ALLOW_EMPTY = fakeram_.*|fakeregfile_.*
# The finish starts from the eco stage's database (FINISH_SOURCE=route leaves
# the eco out).
FINISH_SOURCE  ?= eco
finish_SETTINGS = BACKEND_THREADS FILL_CELLS FINISH_SOURCE

# HANDOFF
# Corners by the platform's names, and the names of their views.
HANDOFF_CORNERS   = slow fast
HANDOFF_VIEW_slow = ss
HANDOFF_VIEW_fast = ff
HANDOFF_MODES     = func shift capture
handoff_SETTINGS  = HANDOFF_CORNERS FILL_CELLS SIGNAL_LAYERS

# PLACED DATABASE
# A frozen copy of the placement can stand in: PLACE_ODB=copy CTS_AFTER= on the command line.
PLACE_ODB ?= $(BUILD_DIR)/4_place.odb
CTS_AFTER ?= place

ROUTED_ODB   = $(BUILD_DIR)/$(if $(filter eco,$(FINISH_SOURCE)),5_3_eco,5_2_route).odb
HANDOFF_DIR  = $(BUILD_DIR)/handoff
KLAYOUT_TECH = $(BUILD_DIR)/klayout.lyt
STREAM_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS   = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

export PLACE_ODB ROUTED_ODB HANDOFF_DIR
export $(cts_SETTINGS) $(shift_SETTINGS) $(route_SETTINGS) $(eco_vt_SETTINGS) $(finish_SETTINGS) $(handoff_SETTINGS)

.PHONY: cts shift route eco finish gds handoff final-image

# STAGES
cts: $(CTS_AFTER)
	@STAGE_SETTINGS="$(call settings,cts)" $(STAGE) cts $(BUILD_DIR)/5_1_cts.odb \
	  $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/reports.tcl $(FLOW_DIR)/modes.tcl $(FLOW_DIR)/chains.tcl \
	  $(PLATFORM_TCL) $(CONSTRAINTS) $(PLACE_ODB) \
	  -- $(OPENROAD_BACKEND) $(FLOW_DIR)/cts.tcl

# Hold repair with the shift mode's constraints, in a session of its own.
shift: cts
	@STAGE_SETTINGS="$(call settings,shift)" $(STAGE) shift $(BUILD_DIR)/5_1_shift.odb \
	  $(FLOW_DIR)/shift.tcl $(FLOW_DIR)/reports.tcl $(FLOW_DIR)/modes.tcl $(FLOW_DIR)/chains.tcl $(PLATFORM_TCL) $(CONSTRAINTS) \
	  $(BUILD_DIR)/5_1_cts.odb \
	  -- $(OPENROAD_BACKEND) $(FLOW_DIR)/shift.tcl

# A session reads one mode, so each repair runs in a session of its own: global
# route with the func repair, then hold in shift and capture mode on the global
# route. Every mode is timed again after the last repair, at global route and
# once extracted.
ROUTE_STAGE   = STAGE_SETTINGS="$(call settings,route)" $(STAGE)
ROUTE_SCRIPTS = $(FLOW_DIR)/route.tcl $(FLOW_DIR)/notch_edges.tcl $(FLOW_DIR)/reports.tcl $(FLOW_DIR)/modes.tcl $(FLOW_DIR)/chains.tcl $(PLATFORM_TCL) $(CONSTRAINTS)
route: shift
	@ROUTE_STEP=global $(ROUTE_STAGE) route_global $(BUILD_DIR)/5_2_global.odb $(ROUTE_SCRIPTS) $(BUILD_DIR)/5_1_shift.odb \
	  -- $(OPENROAD_BACKEND) $(FLOW_DIR)/route.tcl
	@ROUTE_STEP=hold ROUTE_MODE=shift ROUTE_INPUT=$(BUILD_DIR)/5_2_global.odb \
	  $(ROUTE_STAGE) route_shift $(BUILD_DIR)/5_2_global_shift.odb $(ROUTE_SCRIPTS) $(BUILD_DIR)/5_2_global.odb \
	  -- $(OPENROAD_BACKEND) $(FLOW_DIR)/route.tcl
	@ROUTE_STEP=hold ROUTE_MODE=capture ROUTE_INPUT=$(BUILD_DIR)/5_2_global_shift.odb \
	  $(ROUTE_STAGE) route_capture $(BUILD_DIR)/5_2_global_capture.odb $(ROUTE_SCRIPTS) $(BUILD_DIR)/5_2_global_shift.odb \
	  -- $(OPENROAD_BACKEND) $(FLOW_DIR)/route.tcl
	@ROUTE_STEP=report ROUTE_MODE=shift ROUTE_INPUT=$(BUILD_DIR)/5_2_global_capture.odb \
	  $(ROUTE_STAGE) route_shift_report $(BUILD_DIR)/5_global_route_shift_timing.rpt $(ROUTE_SCRIPTS) $(BUILD_DIR)/5_2_global_capture.odb \
	  -- $(OPENROAD_BACKEND) $(FLOW_DIR)/route.tcl
	@ROUTE_STEP=detail ROUTE_INPUT=$(BUILD_DIR)/5_2_global_capture.odb \
	  $(ROUTE_STAGE) route $(BUILD_DIR)/5_2_route.odb $(ROUTE_SCRIPTS) $(BUILD_DIR)/5_2_global_capture.odb \
	  -- $(OPENROAD_BACKEND) $(FLOW_DIR)/route.tcl
	@for mode in func shift capture; do \
	  ROUTE_STEP=report ROUTE_MODE=$$mode ROUTE_INPUT=$(BUILD_DIR)/5_2_route.odb ROUTE_SPEF=$(BUILD_DIR)/5_2_route.spef \
	  $(ROUTE_STAGE) route_$${mode}_extracted $(BUILD_DIR)/5_route_$${mode}_timing.rpt \
	  $(ROUTE_SCRIPTS) $(BUILD_DIR)/5_2_route.odb $(BUILD_DIR)/5_2_route.spef \
	  -- $(OPENROAD_BACKEND) $(FLOW_DIR)/route.tcl || exit 1; \
	done

# Vt swaps on the route stage's extraction in one session a mode, and each mode
# timed again after the last.
ECO_SCRIPTS = $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/vt_swap.tcl $(FLOW_DIR)/reports.tcl $(FLOW_DIR)/modes.tcl $(PLATFORM_TCL) $(CONSTRAINTS)
ECO_VT      = STAGE_SETTINGS="$(call settings,eco_vt)" $(STAGE)
eco: route
	@ECO_STEP=vt ECO_MODE=func ECO_INPUT=$(BUILD_DIR)/5_2_route.odb ECO_OUTPUT=$(BUILD_DIR)/5_3_eco_vt_func.odb \
	  $(ECO_VT) eco_vt_func $(BUILD_DIR)/5_3_eco_vt_func.odb $(ECO_SCRIPTS) \
	  $(BUILD_DIR)/5_2_route.odb $(BUILD_DIR)/5_2_route.spef \
	  -- $(OPENROAD_BACKEND) $(FLOW_DIR)/eco.tcl
	@ECO_STEP=vt ECO_MODE=shift ECO_INPUT=$(BUILD_DIR)/5_3_eco_vt_func.odb ECO_OUTPUT=$(BUILD_DIR)/5_3_eco_vt_shift.odb \
	  $(ECO_VT) eco_vt_shift $(BUILD_DIR)/5_3_eco_vt_shift.odb $(ECO_SCRIPTS) \
	  $(BUILD_DIR)/5_3_eco_vt_func.odb $(BUILD_DIR)/5_2_route.spef \
	  -- $(OPENROAD_BACKEND) $(FLOW_DIR)/eco.tcl
	@ECO_STEP=vt ECO_MODE=capture ECO_INPUT=$(BUILD_DIR)/5_3_eco_vt_shift.odb ECO_OUTPUT=$(BUILD_DIR)/5_3_eco.odb \
	  $(ECO_VT) eco_vt_capture $(BUILD_DIR)/5_3_eco.odb $(ECO_SCRIPTS) \
	  $(BUILD_DIR)/5_3_eco_vt_shift.odb $(BUILD_DIR)/5_2_route.spef \
	  -- $(OPENROAD_BACKEND) $(FLOW_DIR)/eco.tcl
	@for mode in func shift capture; do \
	  ECO_STEP=report ECO_MODE=$$mode ECO_INPUT=$(BUILD_DIR)/5_3_eco.odb \
	  $(ECO_VT) eco_$${mode}_report $(BUILD_DIR)/5_eco_$${mode}_timing.rpt \
	  $(ECO_SCRIPTS) $(BUILD_DIR)/5_3_eco.odb $(BUILD_DIR)/5_2_route.spef \
	  -- $(OPENROAD_BACKEND) $(FLOW_DIR)/eco.tcl || exit 1; \
	done

# The technology file names its LEFs relative to the DEF's folder, or the vias are lost.
# It is replaced only when its content changes, since the sign-off parts make
# this target side by side and the GDS stage hashes the file.
finish: $(FINISH_SOURCE)
	@STAGE_SETTINGS="$(call settings,finish)" $(STAGE) finish $(BUILD_DIR)/6_final.odb \
	  $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/reports.tcl $(FLOW_DIR)/modes.tcl $(PLATFORM_TCL) $(CONSTRAINTS) $(ROUTED_ODB) \
	  -- $(OPENROAD_BACKEND) $(FLOW_DIR)/finish.tcl
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(KLAYOUT_TECH).$$$$ --reference-dir $(BUILD_DIR) --lef-files $(STREAM_LEFS) && \
	  if cmp -s $(KLAYOUT_TECH).$$$$ $(KLAYOUT_TECH); then rm $(KLAYOUT_TECH).$$$$; else mv $(KLAYOUT_TECH).$$$$ $(KLAYOUT_TECH); fi
	@GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" STAGE_SETTINGS="GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)" \
	  $(STAGE) gds $(BUILD_DIR)/6_final.gds \
	  $(KLAYOUT_TECH) $(BUILD_DIR)/6_final.def $(STREAM_GDS) \
	  -- klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(KLAYOUT_TECH) \
	  -rd out_file=$(BUILD_DIR)/6_final.gds -r $(FLOW_HOME)/util/def2stream.py

gds: finish

# Liberty and SPEF come from one session a corner, with only that corner loaded,
# and each mode's SDC from a session of its own.
handoff: $(addprefix handoff-,$(HANDOFF_CORNERS)) $(addprefix handoff-sdc-,$(HANDOFF_MODES))
	cmp -s $(BUILD_DIR)/6_final.gds $(HANDOFF_DIR)/$(DESIGN).gds || cp $(BUILD_DIR)/6_final.gds $(HANDOFF_DIR)/$(DESIGN).gds

$(addprefix handoff-,$(HANDOFF_CORNERS)): handoff-%: finish
	@mkdir -p $(HANDOFF_DIR)
	@HANDOFF_CORNER=$* HANDOFF_VIEW=$(HANDOFF_VIEW_$*) STAGE_SETTINGS="$(call settings,handoff)" \
	  $(STAGE) handoff_$* $(HANDOFF_DIR)/$(DESIGN)_$(HANDOFF_VIEW_$*).lib \
	  $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/modes.tcl $(PLATFORM_TCL) $(CONSTRAINTS) $(BUILD_DIR)/6_final.odb \
	  -- $(OPENROAD) $(FLOW_DIR)/handoff.tcl

$(addprefix handoff-sdc-,$(HANDOFF_MODES)): handoff-sdc-%: finish
	@mkdir -p $(HANDOFF_DIR)
	@HANDOFF_MODE=$* $(STAGE) handoff_sdc_$* $(HANDOFF_DIR)/$(DESIGN)_$*.sdc \
	  $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/modes.tcl $(PLATFORM_TCL) $(CONSTRAINTS) \
	  $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef \
	  -- $(OPENROAD) $(FLOW_DIR)/handoff.tcl

.PHONY: check-abstract check-abstract-fails

# The abstract against the layout and the integration notes, and its ports against
# the Liberty models and the netlist.
check-abstract: handoff
	@mkdir -p $(BUILD_DIR)/logs
	@log=$(BUILD_DIR)/logs/abstract_check.log; \
	$(OPENROAD) $(FLOW_DIR)/checks/abstract_check.tcl > $$log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|INFO) |^abstract check:" $$log; \
	if [ $$status -ne 0 ] || ! grep -q "^abstract check: passed" $$log; then \
	  grep -q "^abstract check:" $$log || tail -n 5 $$log; echo "FAIL: abstract check, log in $$log"; exit 1; \
	fi

# The check must reject a copy of the abstract with coef_data[40] moved to the south
# edge, and a copy with an M3 obstruction in the notch.
check-abstract-fails: handoff
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/abstract_faults
	@faults=$(BUILD_DIR)/abstract_faults; failed=0; \
	sed '/^  PIN coef_data\[40\]$$/,/^  END coef_data\[40\]$$/s/RECT .*;/RECT 1.020 0.000 1.044 0.240 ;/' \
	  $(HANDOFF_DIR)/$(DESIGN).lef > $$faults/moved_pin.lef; \
	sed '/^    LAYER M3 ;$$/a\      RECT 200.000 120.000 210.000 130.000 ;' \
	  $(HANDOFF_DIR)/$(DESIGN).lef > $$faults/notch_obstruction.lef; \
	for fault in "moved_pin:^FAIL pin_edge: coef_data\[40\] on the south edge" "notch_obstruction:^FAIL notch: M3 obstruction"; do \
	  name=$${fault%%:*}; expected=$${fault#*:}; log=$(BUILD_DIR)/logs/abstract_check_$$name.log; \
	  if cmp -s $$faults/$$name.lef $(HANDOFF_DIR)/$(DESIGN).lef; then \
	    echo "FAIL: $$name.lef was not changed"; failed=1; \
	  elif CHECK_LEF=$$faults/$$name.lef $(OPENROAD) $(FLOW_DIR)/checks/abstract_check.tcl > $$log 2>&1; then \
	    echo "FAIL: the abstract check passed $$name.lef"; failed=1; \
	  elif grep -E "$$expected" $$log; then \
	    echo "abstract check rejected $$name.lef"; \
	  else \
	    echo "FAIL: the abstract check failed on $$name.lef for another reason"; tail -n 5 $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The picture in the README (doc/images/oeq_layout.png): units and named macros of
# the final layout's DEF.
.PHONY: layout-picture
layout-picture: finish
	@$(STAGE) layout_picture $(BUILD_DIR)/oeq_layout.png $(FLOW_DIR)/layout_image.py $(BUILD_DIR)/6_final.def \
	  -- klayout -zz -r $(FLOW_DIR)/layout_image.py -rd def_file=$(BUILD_DIR)/6_final.def \
	  -rd image_file=$(BUILD_DIR)/oeq_layout.png -rd width=1500 -rd height=1000

final-image: finish
	@$(STAGE) final_image $(BUILD_DIR)/final.png $(FLOW_DIR)/route_image.py $(BUILD_DIR)/6_final.gds \
	  -- klayout -zz -r $(FLOW_DIR)/route_image.py -rd gds_file=$(BUILD_DIR)/6_final.gds \
	  -rd image_file=$(BUILD_DIR)/final.png -rd width=900 -rd height=600

# POWER
# Power of the routed layout at TT and SS, one session a corner, with the activity
# of the bench's workload run on the final netlist.
POWER_CORNERS = TT SS
POWER_DIR     = $(BUILD_DIR)/power
# The specification's power for each macro instance, from the limits file.
POWER_MACRO_MW = $(shell $(PYTHON) -c 'import tomllib; l = tomllib.load(open("signoff/$(DESIGN).limits.toml", "rb")); \
  print(" ".join(f"{k} {v}" for k, v in l["power"]["macro_mw"].items()))')

.PHONY: power-report
power-report: finish
	$(MAKE) -C tests/netlist activity CHECKS=$(abspath $(POWER_DIR)) FINAL_NETLIST=$(abspath $(BUILD_DIR))/6_final.v
	@for corner in $(POWER_CORNERS); do \
	  log=$(POWER_DIR)/power_$$corner.log; \
	  POWER_CORNER=$$corner POWER_MACRO_MW="$(POWER_MACRO_MW)" POWER_ACTIVITY=$(POWER_DIR)/workload.saif POWER_REPORT=$(POWER_DIR)/power_$$corner.txt \
	    $(OPENROAD) $(FLOW_DIR)/checks/power_report.tcl > $$log 2>&1 || \
	    { tail -n 5 $$log; echo "FAIL: power report at $$corner, log in $$log"; exit 1; }; \
	done
	@cat $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/power_$(corner).txt) > $(BUILD_DIR)/power_report.txt
	@cat $(BUILD_DIR)/power_report.txt

# HOLD BUFFER CENSUS
# Hold buffers of the final database by the stage that inserted them and the
# endpoint that each serves, and the hold of the scan links with and without them.
CENSUS_STAGES = tree 5_1_cts shift 5_1_shift route_func 5_2_global route_shift 5_2_global_shift route_capture 5_2_global_capture
CENSUS_MODES  = func shift

.PHONY: hold-census
hold-census: finish
	@mkdir -p $(BUILD_DIR)/logs
	@pids=""; for mode in $(CENSUS_MODES); do \
	  CENSUS_MODE=$$mode CENSUS_STAGES="$(CENSUS_STAGES)" CENSUS_REPORT=$(BUILD_DIR)/hold_census_$$mode.txt \
	    $(OPENROAD) $(FLOW_DIR)/checks/hold_census.tcl > $(BUILD_DIR)/logs/hold_census_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(CENSUS_MODES); do \
	  grep -q "^census: report in" $(BUILD_DIR)/logs/hold_census_$$mode.log || { tail -n 5 $(BUILD_DIR)/logs/hold_census_$$mode.log; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL: hold census, logs in $(BUILD_DIR)/logs"; exit 1; fi
	@sed -n '1,/^Sample paths/p' $(BUILD_DIR)/hold_census_func.txt
	@sed -n '/^Scan links/,/^Sample paths/p' $(BUILD_DIR)/hold_census_shift.txt

# SETUP DIAGNOSIS
# Setup at SS of a routed database in func and capture mode: endpoints under
# zero, slack histograms by launching and capturing unit, and the worst 20
# paths stage by stage. DIAGNOSIS_ODB and DIAGNOSIS_SPEF name another layout.
DIAGNOSIS_ODB  ?= $(BUILD_DIR)/6_final.odb
DIAGNOSIS_SPEF ?= $(BUILD_DIR)/6_final.spef
DIAGNOSIS_MODES = func capture

.PHONY: setup-diagnosis
setup-diagnosis:
	@mkdir -p $(BUILD_DIR)/logs
	@pids=""; for mode in $(DIAGNOSIS_MODES); do \
	  DIAGNOSIS_MODE=$$mode DIAGNOSIS_ODB=$(DIAGNOSIS_ODB) DIAGNOSIS_SPEF=$(DIAGNOSIS_SPEF) \
	  DIAGNOSIS_REPORT=$(BUILD_DIR)/setup_diagnosis_$$mode.txt \
	    $(OPENROAD) $(FLOW_DIR)/checks/setup_diagnosis.tcl > $(BUILD_DIR)/logs/setup_diagnosis_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(DIAGNOSIS_MODES); do \
	  grep -q "^diagnosis: report in" $(BUILD_DIR)/logs/setup_diagnosis_$$mode.log || { tail -n 5 $(BUILD_DIR)/logs/setup_diagnosis_$$mode.log; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL: setup diagnosis, logs in $(BUILD_DIR)/logs"; exit 1; fi
	@for mode in $(DIAGNOSIS_MODES); do sed -n '1,/^Worst 20/p' $(BUILD_DIR)/setup_diagnosis_$$mode.txt; done
