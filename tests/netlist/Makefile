ROOT    := $(abspath ../..)
CHECKS  := $(ROOT)/build/checks
PYTHON  ?= python3
TIMEOUT ?= 3600

SYNTH_NETLIST ?= $(ROOT)/build/oeq/1_synth.v
SCAN_NETLIST  ?= $(ROOT)/build/oeq/4_place.v
SCAN_CHAINS   ?= $(ROOT)/build/oeq/scan_chains.txt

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
VVP      := timeout $(TIMEOUT) vvp -n

# A run passes only with exit status 0 and its own PASS line in the log.
run = $(VVP) $(1) $(2) > $(3) 2>&1; status=$$?; cat $(3); test $$status -eq 0 && grep -q '^PASS' $(3)

# A demonstration passes only when the check fails with the expected message.
expect_failure = $(VVP) $(1) $(2) > $(3) 2>&1; status=$$?; tail -n 25 $(3); \
  if [ $$status -eq 0 ]; then echo "the check passed a faulty netlist"; exit 1; fi; \
  grep -q '$(4)' $(3) || { echo "the check failed without reporting '$(4)'"; exit 1; }; \
  echo "the check rejected the faulty netlist, as it must"

.DELETE_ON_ERROR:

.PHONY: FORCE all fails controller controller-fails xcheck xcheck-fails scan_shift scan_shift-fails models

all: controller xcheck scan_shift

fails: controller-fails xcheck-fails scan_shift-fails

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

$(SYNTH_NETLIST) $(SCAN_NETLIST) $(SCAN_CHAINS):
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
