ROOT    := $(abspath ../..)
CHECKS  := $(ROOT)/build/checks
PYTHON  ?= python3
TIMEOUT ?= 3600

SYNTH_NETLIST ?= $(ROOT)/build/oeq/1_synth.v
SCAN_NETLIST  ?= $(ROOT)/build/oeq/4_place.v
SCAN_CHAINS   ?= $(ROOT)/build/oeq/scan_chains.txt

# The delay runs take the final netlist from the folder of SCAN_NETLIST, with its database,
# its SPEF and the flow's Liberty copies.
FINAL_DIR     ?= $(patsubst %/,%,$(dir $(SCAN_NETLIST)))
FINAL_NETLIST ?= $(FINAL_DIR)/6_final.v
FINAL_ODB     ?= $(FINAL_DIR)/6_final.odb
FINAL_SPEF    ?= $(FINAL_DIR)/6_final.spef
FINAL_LIBS    ?= $(FINAL_DIR)/lib
OPENROAD      ?= openroad -no_init -no_splash -exit -threads 2

# CELL MODELS
# The kit ships RVT models only. The other Vt flavours have the same function, so the
# netlist copy for simulation names every cell by its RVT master.
KIT_MODELS   := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
MACRO_MODELS := models/fakeram_256x128.v models/fakeram_256x64.v $(ROOT)/tb/models/fakeregfile_64x64.v
TO_RVT       := sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g'

# Icarus parses the kit's specify blocks but applies no path delays or timing checks by default,
# so the notifiers stay constant and every cell is zero-delay. Its "sorry" about ifnone paths of
# the asynchronous flops concerns those unused delays only.
IVERILOG := iverilog -g2012 -Wno-timescale
VVP      := timeout -k 60 $(TIMEOUT) vvp -n

# A run passes only with exit status 0 and its own PASS line in the log.
run = $(VVP) $(1) $(2) > $(3) 2>&1; status=$$?; cat $(3); test $$status -eq 0 && grep -q '^PASS' $(3)

# A demonstration passes only when the check fails with the expected message.
expect_failure = $(VVP) $(1) $(2) > $(3) 2>&1; status=$$?; tail -n 25 $(3); \
  if [ $$status -eq 0 ]; then echo "the check passed a faulty netlist"; exit 1; fi; \
  grep -q '$(4)' $(3) || { echo "the check failed without reporting '$(4)'"; exit 1; }; \
  echo "the check rejected the faulty netlist, as it must"

.DELETE_ON_ERROR:

.PHONY: FORCE all fails controller controller-fails xcheck xcheck-fails scan_shift scan_shift-fails models \
        controller_ss controller_ff controller_ss-fails controller_ff-fails activity activity-fails

all: controller controller_ss controller_ff xcheck scan_shift

fails: controller-fails controller_ss-fails controller_ff-fails xcheck-fails scan_shift-fails

$(CHECKS):
	mkdir -p $@

models:
	@test -n "$(KIT_MODELS)" || { echo "no ASAP7 cell models under FLOW_HOME=$(FLOW_HOME)"; exit 1; }

# NETLISTS
# The copies are rewritten only when their content changes, so a switch of SYNTH_NETLIST or
# SCAN_NETLIST to an older file still rebuilds everything behind them.
$(CHECKS)/synth_rvt.v: $(SYNTH_NETLIST) FORCE | $(CHECKS)
	$(TO_RVT) $< > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(CHECKS)/scan_rvt.v: $(SCAN_NETLIST) FORCE | $(CHECKS)
	$(TO_RVT) $< > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(CHECKS)/final_rvt.v: $(FINAL_NETLIST) FORCE | $(CHECKS)
	$(TO_RVT) $< > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(sort $(SYNTH_NETLIST) $(SCAN_NETLIST) $(SCAN_CHAINS) $(FINAL_NETLIST) $(FINAL_ODB) $(FINAL_SPEF)):
	@echo "missing $@: run the flow first"; exit 1

FORCE:

# CLOCK CONTROLLERS
$(CHECKS)/%.controller.vvp: $(CHECKS)/%.v controller_tb.sv clock_monitor.sv $(MACRO_MODELS) | models
	$(IVERILOG) -s controller_tb -o $@ controller_tb.sv clock_monitor.sv $< $(MACRO_MODELS) $(KIT_MODELS)

controller: $(CHECKS)/synth_rvt.controller.vvp
	$(call run,$<,,$(CHECKS)/controller.log)

# The DR5 fault: the core controller's gate takes scan_en as its test enable.
$(CHECKS)/controller_fault.v: $(CHECKS)/synth_rvt.v mutate.py netlist.py
	$(PYTHON) mutate.py $< $@ --connect u_core_clock_controller.u_gate.u_cell SE scan_en

controller-fails: $(CHECKS)/controller_fault.controller.vvp
	@$(call expect_failure,$<,,$(CHECKS)/controller_fault.log,core root: high phase)

# CLOCK CONTROLLERS WITH DELAYS
# The final netlist with the delays of the routed layout, at SS with the maximum and at FF with
# the minimum of each SDF triple. The kit's extraction rules hold one RC corner, so one SPEF
# serves both. Icarus looks up every SDF entry by a search of the whole flat top, so only the
# cells in the fan-in of the three roots are annotated. Nothing outside that fan-in can change
# a root.
CORNER_ss := slow
CORNER_ff := fast
TRIPLE_ss := max
TRIPLE_ff := min
ROOTS     := u_core_clock_controller.u_mux.u_cell u_smp_clock_controller.u_mux.u_cell u_hclk_mux.u_cell

# The log starts with the converter's account of what is annotated. Icarus prints what it could
# not annotate and still runs, so such a line fails the run.
run_sdf = cat $(2).icarus.log > $(3); $(VVP) $(1) -sdf-warn +sdf=$(2).icarus.sdf >> $(3) 2>&1; status=$$?; cat $(3); \
  test $$status -eq 0 && grep -q '^PASS' $(3) && ! grep -E 'SDF (ERROR|WARNING)|VPI error' $(3)

$(CHECKS)/final_%.sdf: $(FINAL_ODB) $(FINAL_SPEF) write_sdf.tcl $(ROOT)/flow/platform.tcl | $(CHECKS)
	SDF_CORNER=$(CORNER_$*) SDF_FILE=$@ FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) FLOW_DIR=$(ROOT)/flow \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LIB_DIR=$(FINAL_LIBS) \
	  $(OPENROAD) write_sdf.tcl > $(CHECKS)/final_$*_sdf.log 2>&1 || { tail -n 5 $(CHECKS)/final_$*_sdf.log; rm -f $@; exit 1; }
	grep -E "unannotated|partially" $(CHECKS)/final_$*_sdf.log

# Netlist and SDF as Icarus can take them. The converter lists what it leaves out.
# FANIN= on the command line annotates the whole SDF. That run takes about 80 minutes at SS, so it
# needs TIMEOUT=7200 as well.
FANIN ?= --fanin-of $(ROOTS)
icarus_views = $(PYTHON) icarus_sdf.py $(1) $(2) --netlist-out $(3).icarus.v --sdf-out $(3).icarus.sdf $(FANIN) \
  > $(3).icarus.log 2>&1; status=$$?; cat $(3).icarus.log; exit $$status

$(CHECKS)/final_%.icarus.v $(CHECKS)/final_%.icarus.sdf: $(CHECKS)/final_rvt.v $(CHECKS)/final_%.sdf icarus_sdf.py netlist.py
	@$(call icarus_views,$<,$(CHECKS)/final_$*.sdf,$(CHECKS)/final_$*)

# The kit's models give 1ns/10ps, which would round every delay to 10 ps and scale it wrongly.
$(CHECKS)/models_ps/.done: $(KIT_MODELS) | models $(CHECKS)
	mkdir -p $(@D)
	for file in $(KIT_MODELS); do sed 's#^`timescale 1ns/10ps#`timescale 1ps/1fs#' $$file > $(@D)/$$(basename $$file); done
	! grep -h '`timescale' $(@D)/*.v | grep -v '1ps/1fs'
	touch $@

# With specify blocks on, Icarus warns once for every timing check line of the kit's models.
$(CHECKS)/final_%.controller.vvp: $(CHECKS)/final_%.icarus.v controller_tb.sv clock_monitor.sv $(MACRO_MODELS) $(CHECKS)/models_ps/.done
	$(IVERILOG) -gspecify -ginterconnect -T$(TRIPLE_$(lastword $(subst _, ,$*))) -DSDF -s controller_tb -o $@ \
	  controller_tb.sv clock_monitor.sv $< $(MACRO_MODELS) $(addprefix $(CHECKS)/models_ps/,$(notdir $(KIT_MODELS))) \
	  > $(CHECKS)/final_$*.compile.log 2>&1 || { cat $(CHECKS)/final_$*.compile.log; exit 1; }
	@grep -v "Timing checks are not supported" $(CHECKS)/final_$*.compile.log || true
	@echo "$$(grep -c 'Timing checks are not supported' $(CHECKS)/final_$*.compile.log) timing checks ignored"

.SECONDARY: $(foreach corner,ss ff fault_ss fault_ff,$(CHECKS)/final_$(corner).icarus.v $(CHECKS)/final_$(corner).icarus.sdf) \
            $(CHECKS)/final_ss.sdf $(CHECKS)/final_ff.sdf

controller_ss controller_ff: controller_%: $(CHECKS)/final_%.controller.vvp
	$(call run_sdf,$<,$(CHECKS)/final_$*,$(CHECKS)/controller_$*.log)

# The DR5 fault again, on the final netlist with its delays. The SDF keeps the tie cell's
# wire to SE, which the converter leaves out because the faulty netlist no longer has it.
$(CHECKS)/final_fault_rvt.v: $(CHECKS)/final_rvt.v mutate.py netlist.py
	$(PYTHON) mutate.py $< $@ --connect u_core_clock_controller.u_gate.u_cell SE scan_en

$(CHECKS)/final_fault_%.icarus.v $(CHECKS)/final_fault_%.icarus.sdf: $(CHECKS)/final_fault_rvt.v $(CHECKS)/final_%.sdf icarus_sdf.py netlist.py
	@$(call icarus_views,$<,$(CHECKS)/final_$*.sdf,$(CHECKS)/final_fault_$*)

controller_ss-fails controller_ff-fails: controller_%-fails: $(CHECKS)/final_fault_%.controller.vvp
	@$(call expect_failure,$<,-sdf-warn +sdf=$(CHECKS)/final_fault_$*.icarus.sdf,$(CHECKS)/controller_$*_fault.log,core root: high phase)

# RESET AND UNKNOWN STATE
$(CHECKS)/%.xcheck.vvp: $(CHECKS)/%.v xcheck_tb.sv $(MACRO_MODELS) | models
	$(IVERILOG) -s xcheck_tb -o $@ xcheck_tb.sv $< $(MACRO_MODELS) $(KIT_MODELS)

xcheck: $(CHECKS)/synth_rvt.xcheck.vvp
	$(call run,$<,,$(CHECKS)/xcheck.log)

# The fault: the flop behind coef_valid loses its reset.
$(CHECKS)/xcheck_fault.v: $(CHECKS)/synth_rvt.v mutate.py netlist.py
	$(PYTHON) mutate.py $< $@ --no-reset coef_valid

xcheck-fails: $(CHECKS)/xcheck_fault.xcheck.vvp
	@$(call expect_failure,$<,,$(CHECKS)/xcheck_fault.log,coef_valid x)

# SCAN SHIFT
$(CHECKS)/scan_chains.table: $(CHECKS)/scan_rvt.v $(SCAN_CHAINS) scan_chains.py netlist.py
	$(PYTHON) scan_chains.py $< $(SCAN_CHAINS) --out $@

$(CHECKS)/%.scan.vvp: $(CHECKS)/%.v scan_shift_tb.sv $(MACRO_MODELS) | models
	$(IVERILOG) -s scan_shift_tb -o $@ scan_shift_tb.sv $< $(MACRO_MODELS) $(KIT_MODELS)

scan_shift: $(CHECKS)/scan_rvt.scan.vvp $(CHECKS)/scan_chains.table
	$(call run,$<,+chains=$(CHECKS)/scan_chains.table,$(CHECKS)/scan_shift.log)

# The fault: the second flop of chain 0 is bypassed, so the chain is one flop short and
# no longer matches the chain file. Both the trace and the shift must reject it.
$(CHECKS)/scan_fault.v: $(CHECKS)/scan_rvt.v $(SCAN_CHAINS) mutate.py netlist.py
	$(PYTHON) mutate.py $< $@ --skip-flop "$$(awk '$$1 == "chain" { chain = $$2 } chain == 0 && $$1 == "flop" && ++count == 2 { gsub(/\\/, "", $$2); print $$2 }' $(SCAN_CHAINS))"

scan_shift-fails: $(CHECKS)/scan_fault.scan.vvp $(CHECKS)/scan_chains.table
	@if $(PYTHON) scan_chains.py $(CHECKS)/scan_fault.v $(SCAN_CHAINS) --out $(CHECKS)/scan_fault.table \
	    > $(CHECKS)/scan_fault_trace.log 2>&1; then \
	  echo "the chain trace passed a faulty netlist"; exit 1; \
	fi
	@grep FAIL $(CHECKS)/scan_fault_trace.log
	@$(call expect_failure,$<,+chains=$(CHECKS)/scan_chains.table,$(CHECKS)/scan_fault.log,FAIL .*scan_out\[0\])

# WORKLOAD ACTIVITY
# The bench's workload run on the final netlist in Verilator, for the power report. A probe
# bound into the netlist counts the toggles and the high time of every net, and the counts
# become a SAIF with the pins of every cell. Verilator's own SAIF trace stops on this bench with
# an internal error (V3Localize), and without optimization it does not finish in 30 minutes.
bench_json   = $(shell $(PYTHON) -c 'import json; bench = json.load(open("$(ROOT)/design.json")); print($(1))')
BENCH_FILES := $(addprefix $(ROOT)/,$(call bench_json,*bench["bench"]["files"]))
BENCH_RUN   := $(call bench_json,next(run for run in bench["bench"]["plusargs"] if "workload" in run)) \
               +period_ns=$(call bench_json,bench["clocks"][0]["period_ns"])
CELL_MODELS := models/asap7_sequential.v
VERILATOR   := verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
               -Wno-MODDUP -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
               --output-split-cfuncs 1000

$(CHECKS)/activity/binds.sv: $(CHECKS)/final_rvt.v activity_probe.py netlist.py
	mkdir -p $(@D)
	$(PYTHON) activity_probe.py $< --binds $@

# The kit's models are read as a library, so that the own sequential models take their place.
$(CHECKS)/activity/obj/bench: $(CHECKS)/activity/binds.sv activity_probe.sv $(CELL_MODELS) $(MACRO_MODELS) $(BENCH_FILES) | models
	rm -rf $(@D)
	$(VERILATOR) --top-module oeq_tb --Mdir $(@D) -o bench activity_probe.sv $< $(BENCH_FILES) $(CHECKS)/final_rvt.v \
	  $(CELL_MODELS) $(MACRO_MODELS) $(addprefix -v ,$(KIT_MODELS)) > $(CHECKS)/activity/verilator.log 2>&1 || \
	  { tail -n 20 $(CHECKS)/activity/verilator.log; exit 1; }
	$(MAKE) -s -C $(@D) -f Voeq_tb.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(CHECKS)/activity/build.log 2>&1 || \
	  { tail -n 20 $(CHECKS)/activity/build.log; exit 1; }

# The bench runs from the project's root, where its case files lie, and must pass.
$(CHECKS)/activity/counts.txt: $(CHECKS)/activity/obj/bench
	cd $(ROOT) && timeout -k 60 $(TIMEOUT) $< +verilator+seed+1 $(BENCH_RUN) +activity=$@.new \
	  > $(CHECKS)/activity/workload.log 2>&1; status=$$?; tail -n 6 $(CHECKS)/activity/workload.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(CHECKS)/activity/workload.log && \
	  ! grep -q 'BENCH FAIL' $(CHECKS)/activity/workload.log && mv $@.new $@

$(CHECKS)/workload.saif: $(CHECKS)/activity/counts.txt $(CHECKS)/final_rvt.v activity_probe.py netlist.py
	$(PYTHON) activity_probe.py $(CHECKS)/final_rvt.v --counts $< --saif $@

activity: $(CHECKS)/workload.saif

# The SAIF must not be written from counts that lack a net.
activity-fails: $(CHECKS)/activity/counts.txt $(CHECKS)/final_rvt.v activity_probe.py netlist.py
	@sed '/^0 /d' $< > $(CHECKS)/activity/counts_fault.txt
	@if $(PYTHON) activity_probe.py $(CHECKS)/final_rvt.v --counts $(CHECKS)/activity/counts_fault.txt \
	    --saif $(CHECKS)/activity/fault.saif > $(CHECKS)/activity/fault.log 2>&1; then \
	  echo "the SAIF was written from counts without net 0"; exit 1; \
	fi
	@cat $(CHECKS)/activity/fault.log
	@grep -q '1 of [0-9]* nets have no count' $(CHECKS)/activity/fault.log
	@echo "the SAIF writer rejected the counts without net 0, as it must"
