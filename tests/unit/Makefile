ROOT      := $(abspath ../..)
BUILD     := $(ROOT)/build/unit
RTL       := $(ROOT)/rtl
THREADS   ?= 4
FMA_COUNT ?= 200000
SEED      ?= 1

VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-INITIALDLY --assert

.PHONY: fma seed solver coef vectors

vectors: $(BUILD)/fma_vectors.txt

$(BUILD)/fma_vectors.txt $(BUILD)/solver_cases.txt $(BUILD)/seed_vectors.txt &: solver_vectors.py $(ROOT)/model/fp32.py $(ROOT)/model/oeq_model.py
	python3 solver_vectors.py --out $(BUILD) --seed $(SEED) --fma-count $(FMA_COUNT)

fma: $(BUILD)/fma_vectors.txt
	verilator $(VERILATOR_FLAGS) --top-module fp_fma_tb -Mdir $(BUILD)/fp_fma_obj \
	  fp_fma_tb.sv $(RTL)/fp_fma.sv
	cd $(ROOT) && $(BUILD)/fp_fma_obj/Vfp_fma_tb +vectors=$(BUILD)/fma_vectors.txt

solver: $(BUILD)/solver_cases.txt
	verilator $(VERILATOR_FLAGS) --top-module solver_tb -Mdir $(BUILD)/solver_obj \
	  solver_tb.sv $(RTL)/solver.sv $(RTL)/fp_fma.sv $(RTL)/rsqrt_seed.sv
	cd $(ROOT) && $(BUILD)/solver_obj/Vsolver_tb +cases=$(BUILD)/solver_cases.txt

seed: $(BUILD)/seed_vectors.txt
	verilator $(VERILATOR_FLAGS) --top-module rsqrt_seed_tb -Mdir $(BUILD)/rsqrt_seed_obj \
	  rsqrt_seed_tb.sv $(RTL)/rsqrt_seed.sv
	$(BUILD)/rsqrt_seed_obj/Vrsqrt_seed_tb +vectors=$(BUILD)/seed_vectors.txt

coef:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module coef_stream_tb -Mdir $(BUILD)/coef_stream_obj \
	  coef_stream_tb.sv $(RTL)/coef_stream.sv
	$(BUILD)/coef_stream_obj/Vcoef_stream_tb

.PHONY: solver_all solver_lint

solver_all: solver_lint fma seed solver coef

# The port name abort is fixed by the unit boundaries and matches a C++ word.
solver_lint:
	verilator --lint-only -Wall -Wno-SYMRSVDWORD --top-module solver \
	  $(RTL)/solver.sv $(RTL)/fp_fma.sv $(RTL)/rsqrt_seed.sv
	verilator --lint-only -Wall -Wno-SYMRSVDWORD --top-module coef_stream $(RTL)/coef_stream.sv
	TMPDIR=/tmp yosys -q -p "read_slang --top solver $(RTL)/solver.sv $(RTL)/fp_fma.sv $(RTL)/rsqrt_seed.sv; hierarchy -check -top solver"
	TMPDIR=/tmp yosys -q -p "read_slang --top coef_stream $(RTL)/coef_stream.sv; hierarchy -check -top coef_stream"

# AHB SIDE AND CORE CONTROL
HSIDE := $(BUILD)/hside

.PHONY: ahb_register sequencer_unit core_control_unit hside

hside: ahb_register sequencer_unit core_control_unit

ahb_register:
	mkdir -p $(HSIDE)
	verilator $(VERILATOR_FLAGS) --top-module ahb_register_tb -Mdir $(HSIDE)/ahb_register_obj \
	  ahb_register_tb.sv $(RTL)/ahb_slave.sv $(RTL)/register_file.sv $(RTL)/core_control.sv \
	  $(RTL)/synchronizer.sv $(RTL)/reset_sync.sv
	cd $(ROOT) && $(HSIDE)/ahb_register_obj/Vahb_register_tb

sequencer_unit:
	mkdir -p $(HSIDE)
	verilator $(VERILATOR_FLAGS) --top-module sequencer_tb -Mdir $(HSIDE)/sequencer_obj \
	  sequencer_tb.sv stub_engine.sv $(RTL)/sequencer.sv $(RTL)/core_control.sv $(RTL)/arm_receiver.sv \
	  $(RTL)/synchronizer.sv $(RTL)/reset_sync.sv
	cd $(ROOT) && $(HSIDE)/sequencer_obj/Vsequencer_tb

# CAPTURE PATH, CLOCK CONTROLLERS AND MEMORY ROUTER
INFRA        := $(ROOT)/build/infra
INFRA_FLAGS  := --binary --timing -j $(THREADS) --assert -Wno-fatal -Wno-ZERODLY
INFRA_MODELS := $(ROOT)/tb/models/fakeregfile_64x64.v models/fakeram_256x128.v models/fakeram_256x64.v
CLOCK_RTL    := $(addprefix $(RTL)/,synchronizer.sv clock_gate.sv clock_mux.sv clock_controller.sv)
FIFO_RTL     := $(addprefix $(RTL)/,synchronizer.sv reset_sync.sv regfile_64x64.sv cdc_fifo.sv)
CAPTURE_RTL  := $(FIFO_RTL) $(addprefix $(RTL)/,sram_256x128.sv sram_256x64.sv arm_receiver.sv \
                capture_front.sv capture_writer.sv memory_router.sv)
INFRA_RTL    := $(sort $(CLOCK_RTL) $(CAPTURE_RTL))
INFRA_TOPS   := clock_controller cdc_fifo capture_front capture_writer memory_router reset_sync sram_256x128 sram_256x64

# A testbench passes only with exit status 0 and its own PASS line in the log.
run_tb = $(INFRA)/$(1)_obj/V$(1) $(2) > $(INFRA)/$(1)$(3).log 2>&1; status=$$?; cat $(INFRA)/$(1)$(3).log; \
         test $$status -eq 0 && grep -q '^PASS $(1)' $(INFRA)/$(1)$(3).log

.PHONY: infra infra_lint clock_controller cdc_fifo capture memory_router infra_mutants

infra: infra_lint clock_controller cdc_fifo capture memory_router

# The port name abort is fixed by the unit boundaries and matches a C++ word.
infra_lint:
	for top in $(INFRA_TOPS); do \
	  verilator --lint-only -Wall -Wno-SYMRSVDWORD --top-module $$top $(INFRA_RTL) $(INFRA_MODELS) || exit 1; \
	  TMPDIR=/tmp yosys -q -p "read_slang --top $$top $(INFRA_RTL) $(INFRA_MODELS); hierarchy -check -top $$top" || exit 1; \
	done

clock_controller:
	verilator $(INFRA_FLAGS) --top-module clock_controller_tb -Mdir $(INFRA)/clock_controller_tb_obj \
	  clock_controller_tb.sv $(CLOCK_RTL)
	$(call run_tb,clock_controller_tb)

cdc_fifo:
	verilator $(INFRA_FLAGS) --top-module cdc_fifo_tb -Mdir $(INFRA)/cdc_fifo_tb_obj \
	  cdc_fifo_tb.sv $(FIFO_RTL) $(INFRA_MODELS)
	$(call run_tb,cdc_fifo_tb,,)
	$(call run_tb,cdc_fifo_tb,+read_period=2713.3 +verilator+seed+5,_slow_read)
	$(call run_tb,cdc_fifo_tb,+write_period=4000 +verilator+seed+9,_slow_write)

capture:
	verilator $(INFRA_FLAGS) --top-module capture_tb -Mdir $(INFRA)/capture_tb_obj \
	  capture_tb.sv $(CAPTURE_RTL) $(INFRA_MODELS)
	$(call run_tb,capture_tb)

memory_router:
	verilator $(INFRA_FLAGS) --top-module memory_router_tb -Mdir $(INFRA)/memory_router_tb_obj \
	  memory_router_tb.sv $(RTL)/memory_router.sv
	$(call run_tb,memory_router_tb)

infra_mutants:
	INFRA=$(INFRA) THREADS=$(THREADS) ./infra_mutants.sh

# GRAM ENGINE AND FP32 CONVERSION
GRAM       := $(BUILD)/gram_engine
GRAM_LANES ?= 2 3 4 5 6
GRAM_RTL   := $(addprefix $(RTL)/,gram_engine.sv gram_lane.sv fp_convert.sv)
GRAM_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal --assert

.PHONY: gram gram_lint gram_vectors gram_engine fp_convert

gram: gram_lint fp_convert gram_engine

gram_vectors: $(GRAM)/cases.txt

$(GRAM)/cases.txt $(GRAM)/fp_convert.hex: gram_engine_vectors.py $(ROOT)/model/fp32.py $(ROOT)/model/oeq_model.py
	python3 gram_engine_vectors.py --out $(GRAM) --seed $(SEED)

# The port name abort is fixed by the unit boundaries and matches a C++ word.
gram_lint:
	for lanes in $(GRAM_LANES); do \
	  verilator --lint-only -Wall -Wno-SYMRSVDWORD -GLANES=$$lanes --top-module gram_engine $(GRAM_RTL) || exit 1; \
	  TMPDIR=/tmp yosys -q -p "read_slang --top gram_engine -G LANES=$$lanes $(GRAM_RTL); hierarchy -check -top gram_engine" || exit 1; \
	done

fp_convert: $(GRAM)/fp_convert.hex
	verilator $(GRAM_FLAGS) --top-module fp_convert_tb -Mdir $(GRAM)/fp_convert_obj fp_convert_tb.sv $(RTL)/fp_convert.sv
	$(GRAM)/fp_convert_obj/Vfp_convert_tb +vectors=$(GRAM)/fp_convert.hex > $(GRAM)/fp_convert.log 2>&1; status=$$?; \
	  cat $(GRAM)/fp_convert.log; test $$status -eq 0 && grep -q '^PASS fp_convert_tb' $(GRAM)/fp_convert.log

# Every case runs at every LANES value; a run passes only with exit status 0 and its PASS line.
gram_engine: $(GRAM)/cases.txt
	passed=0; failed=0; \
	for lanes in $(GRAM_LANES); do \
	  verilator $(GRAM_FLAGS) -GLANES=$$lanes --top-module gram_engine_tb -Mdir $(GRAM)/lanes$$lanes \
	    gram_engine_tb.sv gram_ram_model.sv $(GRAM_RTL) > $(GRAM)/lanes$$lanes.build.log 2>&1 \
	    || { cat $(GRAM)/lanes$$lanes.build.log; exit 1; }; \
	  for name in $$(cat $(GRAM)/cases.txt); do \
	    log=$(GRAM)/lanes$$lanes.$$name.log; \
	    $(GRAM)/lanes$$lanes/Vgram_engine_tb +case=$(GRAM)/$$name > $$log 2>&1; status=$$?; \
	    if test $$status -eq 0 && grep -q '^PASS gram_engine_tb' $$log; then \
	      passed=$$((passed + 1)); grep '^PASS' $$log; \
	    else \
	      failed=$$((failed + 1)); cat $$log; \
	    fi; \
	  done; \
	done; \
	echo "gram_engine: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

core_control_unit:
	mkdir -p $(HSIDE)
	verilator $(VERILATOR_FLAGS) --top-module core_control_tb -Mdir $(HSIDE)/core_control_obj \
	  core_control_tb.sv stub_engine.sv $(RTL)/core_control.sv $(RTL)/synchronizer.sv
	cd $(ROOT) && $(HSIDE)/core_control_obj/Vcore_control_tb

# BAND EXTRACTOR
EXTRACT     := $(BUILD)/band_extractor
EXTRACT_RTL := $(addprefix $(RTL)/,band_extractor.sv nco.sv mixer.sv decimator.sv sine_table.sv)

.PHONY: band_extractor band_extractor_lint band_extractor_run band_extractor_negative

band_extractor: band_extractor_lint band_extractor_run band_extractor_negative

$(EXTRACT)/cases.txt: band_extractor_vectors.py $(ROOT)/model/oeq_model.py $(RTL)/sine_table.sv
	python3 band_extractor_vectors.py --out $(EXTRACT)

# The port name abort is fixed by the unit boundaries and matches a C++ word.
band_extractor_lint:
	verilator --lint-only -Wall -Wno-SYMRSVDWORD --top-module band_extractor $(EXTRACT_RTL)
	TMPDIR=/tmp yosys -q -p "read_slang --top band_extractor $(EXTRACT_RTL); hierarchy -check -top band_extractor"

$(EXTRACT)/obj/Vband_extractor_tb: band_extractor_tb.sv $(EXTRACT_RTL) $(RTL)/sram_256x128.sv models/fakeram_256x128.v
	verilator $(VERILATOR_FLAGS) --top-module band_extractor_tb -Mdir $(EXTRACT)/obj \
	  band_extractor_tb.sv $(EXTRACT_RTL) $(RTL)/sram_256x128.sv models/fakeram_256x128.v

band_extractor_run: $(EXTRACT)/cases.txt $(EXTRACT)/obj/Vband_extractor_tb
	$(EXTRACT)/obj/Vband_extractor_tb +cases=$(EXTRACT) > $(EXTRACT)/run.log 2>&1; status=$$?; \
	cat $(EXTRACT)/run.log; test $$status -eq 0 && grep -q '^PASS band_extractor_tb' $(EXTRACT)/run.log

# One corrupted expected word per case must fail every extraction case.
band_extractor_negative: $(EXTRACT)/cases.txt $(EXTRACT)/obj/Vband_extractor_tb
	$(EXTRACT)/obj/Vband_extractor_tb +cases=$(EXTRACT) +corrupt=1 > $(EXTRACT)/negative.log 2>&1; status=$$?; \
	grep '^FAIL\|passed' $(EXTRACT)/negative.log; \
	test $$status -ne 0 && ! grep -q 'cycles from start to done' $(EXTRACT)/negative.log
