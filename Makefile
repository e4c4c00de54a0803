include flow/settings.mk

BUILD_DIR = build/$(DESIGN)
FLOW_DIR  = flow
LIB_DIR   = $(BUILD_DIR)/lib
STAGE     = bash $(FLOW_DIR)/run_stage.sh
OPENROAD  = openroad -no_init -no_splash -exit -threads $(THREADS)
PYTHON   ?= python3

export BUILD_DIR FLOW_DIR LIB_DIR PLATFORM_DIR DESIGN DESIGN_JSON THREADS
export $(synth_SETTINGS) $(floorplan_SETTINGS) $(pdn_SETTINGS) $(place_SETTINGS)
export TMPDIR = /tmp

settings = $(foreach name,$($(1)_SETTINGS),$(name)=$($(name)))
rtl_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

PLATFORM_TCL = $(FLOW_DIR)/platform.tcl
CONSTRAINTS  = $(sort $(wildcard constraints/*.sdc))

.PHONY: all libs synth floorplan pdn place place-report image ci ci-function ci-model ci-flow check-floorplan check-floorplan-fails check-sdc \
        check-sdc-fails check-layout check-layout-fails check-targets check-targets-fails check-metal-gaps \
        check-metal-gaps-fails early clean

all: place

# LIBRARIES
# Run-time copies of the kit's compressed Liberty files, for ABC.
libs: $(LIB_DIR)/.done

$(LIB_DIR)/.done:
	mkdir -p $(LIB_DIR)
	for file in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_nldm_2*.lib*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) zcat $$file > $(LIB_DIR)/$$name ;; *) cp $$file $(LIB_DIR)/$$name ;; esac; \
	done
	touch $@

# STAGES
synth: libs
	@STAGE_SETTINGS="$(call settings,synth)" $(STAGE) synth $(BUILD_DIR)/1_synth.v \
	  $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/cells/clock_gate.v $(FLOW_DIR)/cells/clock_mux.v $(DESIGN_JSON) $(rtl_files) \
	  -- yosys -c $(FLOW_DIR)/synth.tcl

floorplan: synth
	@STAGE_SETTINGS="$(call settings,floorplan)" $(STAGE) floorplan $(BUILD_DIR)/2_floorplan.odb \
	  $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/scan.tcl $(PLATFORM_TCL) \
	  $(BUILD_DIR)/1_synth.v \
	  -- $(OPENROAD) $(FLOW_DIR)/floorplan.tcl

pdn: floorplan
	@STAGE_SETTINGS="$(call settings,pdn)" $(STAGE) pdn $(BUILD_DIR)/3_pdn.odb \
	  $(FLOW_DIR)/pdn.tcl $(PLATFORM_TCL) $(BUILD_DIR)/2_floorplan.odb \
	  -- $(OPENROAD) $(FLOW_DIR)/pdn.tcl

place: pdn
	@STAGE_SETTINGS="$(call settings,place)" $(STAGE) place $(BUILD_DIR)/4_place.odb \
	  $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan.tcl $(PLATFORM_TCL) $(CONSTRAINTS) $(BUILD_DIR)/3_pdn.odb \
	  -- $(OPENROAD) $(FLOW_DIR)/place.tcl

# CHECKS
check-floorplan: place
	$(OPENROAD) $(FLOW_DIR)/checks/floorplan_check.tcl

# The check must reject a layout with one coefficient pin moved to the south edge.
check-floorplan-fails: place
	@mkdir -p $(BUILD_DIR)/logs
	@if CHECK_MOVE_PIN="coef_data[40]" $(OPENROAD) $(FLOW_DIR)/checks/floorplan_check.tcl \
	    > $(BUILD_DIR)/logs/floorplan_check_moved_pin.log 2>&1; then \
	  echo "FAIL: the floorplan check passed a moved pin"; exit 1; \
	fi; \
	if ! grep -q "FAIL: coef_data\[40\] on south" $(BUILD_DIR)/logs/floorplan_check_moved_pin.log; then \
	  echo "FAIL: the floorplan check failed, but not on the moved pin"; tail -n 5 $(BUILD_DIR)/logs/floorplan_check_moved_pin.log; exit 1; \
	fi; \
	grep "FAIL: coef_data" $(BUILD_DIR)/logs/floorplan_check_moved_pin.log; echo "floorplan check rejected the moved pin"

# Every mode's SDC: no name that matches nothing, no unconstrained endpoint.
check-sdc: place
	@failed=0; \
	for mode in func shift capture; do \
	  log=$(BUILD_DIR)/logs/sdc_check_$$mode.log; \
	  CHECK_MODE=$$mode $(OPENROAD) $(FLOW_DIR)/checks/sdc_check.tcl > $$log 2>&1 || failed=1; \
	  if sed -n '/^SDC READ BEGIN/,/^SDC READ END/p' $$log | grep -E "\[(WARNING|ERROR) STA-[0-9]+\].*not found"; then \
	    echo "FAIL: $$mode constraints name objects that do not exist"; failed=1; \
	  fi; \
	  grep -E "^(FAIL|$$mode:)" $$log || { echo "FAIL: $$mode check did not finish"; tail -n 5 $$log; failed=1; }; \
	done; \
	exit $$failed

# The SDC check must reject the constraints without hclk.
check-sdc-fails: place
	@mkdir -p $(BUILD_DIR)/logs
	@if CHECK_MODE=func CHECK_DELETE_CLOCK=hclk $(OPENROAD) $(FLOW_DIR)/checks/sdc_check.tcl \
	    > $(BUILD_DIR)/logs/sdc_check_deleted_clock.log 2>&1; then \
	  echo "FAIL: the SDC check passed the constraints without hclk"; exit 1; \
	fi; \
	grep "^FAIL: unconstrained" $(BUILD_DIR)/logs/sdc_check_deleted_clock.log || { echo "FAIL: the SDC check failed for another reason"; exit 1; }; \
	echo "SDC check rejected the constraints without hclk"

check-layout: place
	$(OPENROAD) $(FLOW_DIR)/checks/layout_check.tcl

# The layout check must reject a cell taken off VDD.
check-layout-fails: place
	@mkdir -p $(BUILD_DIR)/logs
	@if CHECK_DISCONNECT_SUPPLY=u_core_clock_controller.u_mux.u_cell $(OPENROAD) $(FLOW_DIR)/checks/layout_check.tcl \
	    > $(BUILD_DIR)/logs/layout_check_open_supply.log 2>&1; then \
	  echo "FAIL: the layout check passed a cell without VDD"; exit 1; \
	fi; \
	grep "^FAIL" $(BUILD_DIR)/logs/layout_check_open_supply.log; echo "layout check rejected the open supply"

# Insertion delay, skew, SLVT share, utilization, clock slew and scan enable delay of the final layout.
check-targets: finish
	@mkdir -p $(BUILD_DIR)/logs
	@log=$(BUILD_DIR)/logs/targets_check.log; \
	$(OPENROAD) $(FLOW_DIR)/checks/targets_check.tcl > $$log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|INFO) |^(database|parasitics|clock slew limit|scan enable limit|targets check):" $$log; \
	if [ $$status -ne 0 ] || ! grep -q "^targets check: passed" $$log; then \
	  grep -q "^targets check:" $$log || tail -n 5 $$log; echo "FAIL: targets check, log in $$log"; exit 1; \
	fi

# The targets check must reject smp_clk, which meets 350 ps, against an insertion limit of 100 ps,
# the clock trees against a clock-path slew limit of 40 ps, and the scan enable paths against 10 ps.
check-targets-fails: finish
	@mkdir -p $(BUILD_DIR)/logs
	@if CHECK_INSERTION_LIMIT_PS=100 $(OPENROAD) $(FLOW_DIR)/checks/targets_check.tcl \
	    > $(BUILD_DIR)/logs/targets_check_low_limit.log 2>&1; then \
	  echo "FAIL: the targets check passed an insertion limit of 100 ps"; exit 1; \
	fi; \
	grep "^FAIL insertion_smp_clk: .* (100 ps)$$" $(BUILD_DIR)/logs/targets_check_low_limit.log || \
	  { echo "FAIL: the targets check failed for another reason"; tail -n 5 $(BUILD_DIR)/logs/targets_check_low_limit.log; exit 1; }; \
	echo "targets check rejected the lowered insertion limit"
	@if CHECK_CLOCK_SLEW_LIMIT_PS=40 $(OPENROAD) $(FLOW_DIR)/checks/targets_check.tcl \
	    > $(BUILD_DIR)/logs/targets_check_low_slew.log 2>&1; then \
	  echo "FAIL: the targets check passed a clock-path slew limit of 40 ps"; exit 1; \
	fi; \
	grep "^FAIL clock_slew_func_slow: .* (40.0 ps)$$" $(BUILD_DIR)/logs/targets_check_low_slew.log || \
	  { echo "FAIL: the targets check failed for another reason"; tail -n 5 $(BUILD_DIR)/logs/targets_check_low_slew.log; exit 1; }; \
	echo "targets check rejected the lowered clock-path slew limit"
	@if CHECK_SCAN_ENABLE_LIMIT_PS=10 $(OPENROAD) $(FLOW_DIR)/checks/targets_check.tcl \
	    > $(BUILD_DIR)/logs/targets_check_low_scan_enable.log 2>&1; then \
	  echo "FAIL: the targets check passed a scan enable limit of 10 ps"; exit 1; \
	fi; \
	grep "^FAIL scan_enable_slow: .* (10 ps)$$" $(BUILD_DIR)/logs/targets_check_low_scan_enable.log || \
	  { echo "FAIL: the targets check failed for another reason"; tail -n 5 $(BUILD_DIR)/logs/targets_check_low_scan_enable.log; exit 1; }; \
	echo "targets check rejected the lowered scan enable limit"

# End-to-end gaps along each routing layer's direction in the final GDS, over the
# whole die, which sign-off's deck reads only in sampled windows.
check-metal-gaps: finish
	@mkdir -p $(BUILD_DIR)/logs
	@log=$(BUILD_DIR)/logs/metal_gap_check.log; \
	klayout -b -r $(FLOW_DIR)/checks/metal_gap_check.py -rd gds_file=$(BUILD_DIR)/6_final.gds > $$log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|INFO) |^(gds|metal gap check):" $$log; \
	if [ $$status -ne 0 ] || ! grep -q "^metal gap check: passed" $$log; then \
	  grep -q "^metal gap check:" $$log || tail -n 5 $$log; echo "FAIL: metal gap check, log in $$log"; exit 1; \
	fi

# The check must reject an M4 box planted 39.75 nm west of a west port and an M5
# box 39.75 nm south of a south port, each shifted by half the port's width.
check-metal-gaps-fails: finish
	@mkdir -p $(BUILD_DIR)/logs
	@failed=0; \
	for fault in "M4:^FAIL M4: 39.75 nm along x" "M5:^FAIL M5: 39.75 nm along y"; do \
	  layer=$${fault%%:*}; expected=$${fault#*:}; log=$(BUILD_DIR)/logs/metal_gap_check_planted_$$layer.log; \
	  if CHECK_PLANT_GAP=$$layer klayout -b -r $(FLOW_DIR)/checks/metal_gap_check.py \
	      -rd gds_file=$(BUILD_DIR)/6_final.gds > $$log 2>&1; then \
	    echo "FAIL: the metal gap check passed a planted $$layer gap"; failed=1; \
	  elif grep -E "$$expected" $$log; then \
	    echo "metal gap check rejected the planted $$layer gap"; \
	  else \
	    echo "FAIL: the metal gap check failed for another reason"; tail -n 5 $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed

early: place
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/4_place.odb --out $(BUILD_DIR)/signoff_early

# Density map of the placement and the coefficient port paths, for the run records.
place-report: place
	$(OPENROAD) $(FLOW_DIR)/checks/place_report.tcl | tee $(BUILD_DIR)/4_place_report.txt

image: place
	@$(STAGE) image $(BUILD_DIR)/place.png $(FLOW_DIR)/layout_image.py $(BUILD_DIR)/4_place.def \
	  -- klayout -zz -r $(FLOW_DIR)/layout_image.py -rd def_file=$(BUILD_DIR)/4_place.def \
	  -rd image_file=$(BUILD_DIR)/place.png -rd width=1500 -rd height=1000

# The checks on the placement write no common file, so they run side by side.
ci-flow: place
	$(MAKE) --no-print-directory -j4 check-floorplan check-floorplan-fails check-sdc check-sdc-fails \
	  check-layout check-layout-fails early

# FOREIGN RESET READS
# Each copy of a reset released on another clock is read by at most one flop of that clock.
# The demonstration connects the register file to core_reset_in_h in place of the
# sequencer's registered copy, and the check must reject it.
RESET_READS_DIR = $(BUILD_DIR)/reset_reads

.PHONY: check-reset-reads check-reset-reads-fails
check-reset-reads:
	$(PYTHON) tests/netlist/reset_reads.py --files "$(rtl_files)" --lanes $(LANES) --out $(RESET_READS_DIR)/rtl

check-reset-reads-fails:
	rm -rf $(RESET_READS_DIR)/faulty && mkdir -p $(RESET_READS_DIR)/faulty/rtl
	cp $(rtl_files) $(RESET_READS_DIR)/faulty/rtl/
	sed -i 's/^    \.core_reset_seen   (core_reset_seen_h),$$/    .core_reset_seen   (core_reset_in_h),/' $(RESET_READS_DIR)/faulty/rtl/oeq.sv
	! cmp -s rtl/oeq.sv $(RESET_READS_DIR)/faulty/rtl/oeq.sv
	$(PYTHON) tests/netlist/reset_reads.py --files "$(addprefix $(RESET_READS_DIR)/faulty/,$(rtl_files))" --lanes $(LANES) \
	  --out $(RESET_READS_DIR)/faulty > $(RESET_READS_DIR)/faulty/check.log 2>&1; status=$$?; cat $(RESET_READS_DIR)/faulty/check.log; \
	  test $$status -ne 0 && grep -q '^FAIL core_reset_in_h .*more than one flop reads it' $(RESET_READS_DIR)/faulty/check.log && \
	  echo "the check rejected the faulty RTL, as it must"

# CI
# The function checks, the model tests and the flow run side by side: signoff
# takes up to four cores, the flow THREADS.
ci:
	$(MAKE) --no-print-directory -j3 ci-function ci-flow ci-model
	$(MAKE) --no-print-directory check-reset-reads check-reset-reads-fails

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants

ci-model:
	$(PYTHON) model/test_model.py

# Testbench runs that the bench's time budget leaves out, run four at a time and outside CI. Verilator
# builds the bench as sign-off does, with the project's SRAM models, and every run starts from a random
# state. A run passes only on exit status 0 with BENCH PASS and no BENCH FAIL in its log.
.PHONY: bench-extra
BENCH_EXTRA_DIR ?= build/bench_extra
BENCH_EXTRA_RUNS ?= sweep_stream_end/1 sweep_gram/1 sweep_extract/1 late_resets/1 sweep_fifo/1 sweep_capture_end/1 \
  late_gram/1 cut_sets/1 reset_random/1 reset_random/2 reset_random/3 phase_coefs/1 dr2_cases/1
bench_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

bench-extra:
	@mkdir -p $(BENCH_EXTRA_DIR)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
	  --Mdir $(BENCH_EXTRA_DIR)/obj --top-module oeq_tb -o bench \
	  tests/netlist/models/fakeram_256x128.v tests/netlist/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v \
	  $(rtl_files) $(bench_files) > $(BENCH_EXTRA_DIR)/build.log 2>&1 || \
	  { tail -n 20 $(BENCH_EXTRA_DIR)/build.log; echo "FAIL: the bench did not build"; exit 1; }
	@printf '%s\n' $(BENCH_EXTRA_RUNS) | xargs -P 4 -I RUN sh -c ' \
	  test=$${1%/*}; seed=$${1#*/}; log=$(BENCH_EXTRA_DIR)/$$test.$$seed.log; \
	  $(BENCH_EXTRA_DIR)/obj/bench +test=$$test +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed \
	    > $$log 2>&1; status=$$?; \
	  time=$$(sed -n "s/.*finish at \([^;]*\); walltime \([0-9.]*\) s.*/\1 simulated, \2 s/p" $$log); \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "PASS $$test seed $$seed: $$time"; \
	  else \
	    echo "FAIL $$test seed $$seed: exit $$status, $$time, log $$log"; \
	  fi' sh RUN > $(BENCH_EXTRA_DIR)/summary.txt
	@cat $(BENCH_EXTRA_DIR)/summary.txt
	@echo "$$(grep -c '^PASS' $(BENCH_EXTRA_DIR)/summary.txt) passed, $$(grep -c '^FAIL' $(BENCH_EXTRA_DIR)/summary.txt) failed"
	@test $$(grep -c '^PASS' $(BENCH_EXTRA_DIR)/summary.txt) -eq $(words $(BENCH_EXTRA_RUNS))

clean:
	rm -rf $(BUILD_DIR)

# BACK END
include flow/backend.mk

# SIGN-OFF
# The whole flow to GDS and the hand-off views, the sign-off command, and the project's own netlist checks.
.PHONY: signoff netlist-checks
# The four parts run side by side, each into a log of its own that is printed
# when all have ended (about 30 minutes, against 50 one after another). Every
# part runs even when another fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_LOGS = $(BUILD_DIR)/logs/signoff_parts
signoff: finish handoff
	@mkdir -p $(SIGNOFF_LOGS); \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/1_signoff_run.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory netlist-checks > $(SIGNOFF_LOGS)/2_netlist_checks.log 2>&1 & netlist=$$!; \
	$(MAKE) --no-print-directory -k check-targets check-targets-fails check-metal-gaps check-metal-gaps-fails check-reset-reads check-reset-reads-fails > $(SIGNOFF_LOGS)/3_targets.log 2>&1 & targets=$$!; \
	$(MAKE) --no-print-directory -k check-abstract check-abstract-fails > $(SIGNOFF_LOGS)/4_abstract.log 2>&1 & abstract=$$!; \
	failed=0; \
	for part in $$run $$netlist $$targets $$abstract; do wait $$part || failed=1; done; \
	for log in $(SIGNOFF_LOGS)/*.log; do echo "== $$log"; cat $$log; done; \
	exit $$failed

netlist-checks: finish
	$(MAKE) -k -C tests/netlist all fails SYNTH_NETLIST=$(abspath $(BUILD_DIR))/1_synth.v \
	  SCAN_NETLIST=$(abspath $(BUILD_DIR))/6_final.v SCAN_CHAINS=$(abspath $(BUILD_DIR))/scan_chains.txt
