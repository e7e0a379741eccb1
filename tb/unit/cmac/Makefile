# CMAC engine unit flow

HERE  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT  := $(abspath $(HERE)/../../..)
BUILD := $(ROOT)/build/cmac
RTL   := $(ROOT)/rtl/wrap/gw_sram_2rw.sv \
         $(addprefix $(ROOT)/rtl/cmac/,gw_cmac_sbox.sv gw_cmac_aes.sv gw_cmac_context.sv gw_cmac.sv gw_cmac_key_store.sv)
FREQ  ?= 67

VERILATOR_FLAGS := --cc --exe --build -j 2 -Wall -O2 -CFLAGS "-std=c++17 -O1"

.PHONY: all lint test reset-check fail-check fault-check timing area coverage clean

all: lint test reset-check timing fail-check fault-check

$(BUILD):
	mkdir -p $@

lint: | $(BUILD)
	@echo "lint: verilator -Wall"
	verilator --lint-only -Wall --top-module gw_cmac $(RTL)
	verilator --lint-only -Wall --top-module gw_cmac_key_store $(RTL)
	verilator --lint-only -Wall --top-module tb_cmac_bench $(RTL) $(HERE)/tb_cmac_bench.sv
	@echo "lint: yosys read_slang and synth_ecp5 -nowidelut of one engine with the store"
	yosys -q -l $(BUILD)/synth.log -p "read_slang $(RTL) $(HERE)/cmac_timing_top.sv; \
	  synth_ecp5 -nowidelut -top cmac_timing_top -json $(BUILD)/cmac_timing_top.json; stat"
	@echo "lint: passed"

$(BUILD)/obj_aes/tb_aes: $(RTL) $(HERE)/tb_aes.cpp $(HERE)/reference_cmac.h | $(BUILD)
	@echo "build: AES core testbench"
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj_aes --top-module gw_cmac_aes \
	  $(ROOT)/rtl/cmac/gw_cmac_aes.sv $(ROOT)/rtl/cmac/gw_cmac_sbox.sv $(HERE)/tb_aes.cpp -o tb_aes

$(BUILD)/obj_cmac/tb_cmac: $(RTL) $(HERE)/tb_cmac_bench.sv $(HERE)/tb_cmac.cpp $(HERE)/reference_cmac.h | $(BUILD)
	@echo "build: CMAC testbench, eight engines and the key store"
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj_cmac --top-module tb_cmac_bench $(RTL) $(HERE)/tb_cmac_bench.sv \
	  $(HERE)/tb_cmac.cpp -o tb_cmac

test: $(BUILD)/obj_aes/tb_aes $(BUILD)/obj_cmac/tb_cmac
	$(BUILD)/obj_aes/tb_aes
	$(BUILD)/obj_cmac/tb_cmac

$(BUILD)/reset.vvp: $(RTL) $(HERE)/tb_cmac_reset.sv | $(BUILD)
	@echo "build: four-state reset testbench"
	iverilog -g2012 -o $@ -s tb_cmac_reset $(RTL) $(HERE)/tb_cmac_reset.sv

reset-check: $(BUILD)/reset.vvp
	vvp -n $(BUILD)/reset.vvp

# Run each check once on a bad input and require it to fail
fail-check: $(BUILD)/obj_aes/tb_aes $(BUILD)/obj_cmac/tb_cmac $(BUILD)/reset.vvp
	@echo "fail-check: AES testbench with a wrong FIPS-197 result"
	@if $(BUILD)/obj_aes/tb_aes --corrupt-expected; then echo "fail-check: AES testbench passed a wrong result"; exit 1; fi
	@echo "fail-check: CMAC testbench with a wrong RFC 4493 tag"
	@if $(BUILD)/obj_cmac/tb_cmac --corrupt-expected; then echo "fail-check: CMAC testbench passed a wrong tag"; exit 1; fi
	@echo "fail-check: reset testbench with a wrong tag"
	@if vvp -n $(BUILD)/reset.vvp +corrupt-expected; then echo "fail-check: reset testbench passed a wrong tag"; exit 1; fi
	@echo "fail-check: timing check against an unreachable 500 MHz"
	@test -f $(BUILD)/pnr_report.json || { echo "fail-check: no timing report, run make timing first"; exit 1; }
	@if python3 $(HERE)/check_timing.py $(BUILD)/pnr_report.json core_clk 500; then \
	  echo "fail-check: timing check passed an unreachable clock"; exit 1; fi
	@echo "fail-check: every check rejected its bad input"

# Plant a copy of the engine that samples the active copy at every block, and require the key switch cases to fail
fault-check: | $(BUILD)
	@echo "fault-check: engine that takes the active copy for every block"
	rm -rf $(BUILD)/fault && mkdir -p $(BUILD)/fault
	sed 's/{pick_first, !pick_first \&\& context_copy\[pick_context\]}/2'"'"'b10/' $(ROOT)/rtl/cmac/gw_cmac.sv \
	  > $(BUILD)/fault/gw_cmac.sv
	@if cmp -s $(ROOT)/rtl/cmac/gw_cmac.sv $(BUILD)/fault/gw_cmac.sv; then \
	  echo "fault-check: the planted fault changed nothing"; exit 1; fi
	diff $(ROOT)/rtl/cmac/gw_cmac.sv $(BUILD)/fault/gw_cmac.sv || true
	verilator $(VERILATOR_FLAGS) -Wno-UNUSEDSIGNAL --Mdir $(BUILD)/fault/obj --top-module tb_cmac_bench \
	  $(filter-out %/gw_cmac.sv,$(RTL)) $(BUILD)/fault/gw_cmac.sv $(HERE)/tb_cmac_bench.sv $(HERE)/tb_cmac.cpp -o tb_cmac
	@if $(BUILD)/fault/obj/tb_cmac --switch-only; then echo "fault-check: the key switch cases passed the fault"; exit 1; fi
	@echo "fault-check: the key switch cases caught the fault"

# Line coverage of the engine testbench, run outside the default target
coverage: | $(BUILD)
	@echo "coverage: CMAC testbench with line coverage"
	verilator $(VERILATOR_FLAGS) --coverage-line --Mdir $(BUILD)/obj_coverage --top-module tb_cmac_bench $(RTL) \
	  $(HERE)/tb_cmac_bench.sv $(HERE)/tb_cmac.cpp -o tb_cmac
	cd $(BUILD) && $(BUILD)/obj_coverage/tb_cmac
	verilator_coverage --annotate-min 1 --annotate $(BUILD)/annotated $(BUILD)/coverage.dat | tee $(BUILD)/coverage.txt

timing: lint
	@echo "timing: nextpnr-ecp5 out of context at $(FREQ) MHz, one engine with the key store"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --threads 1 \
	  --json $(BUILD)/cmac_timing_top.json --freq $(FREQ) --report $(BUILD)/pnr_report.json -l $(BUILD)/pnr.log
	python3 $(HERE)/check_timing.py $(BUILD)/pnr_report.json core_clk $(FREQ)

# Area with the project's mapping: one engine without and with the derivation path, and the store
area: | $(BUILD)
	@for unit in "gw_cmac" "gw_cmac -G DERIVE=1" "gw_cmac_key_store"; do \
	  top=$${unit%% *}; name=$$(echo "$$unit" | tr ' =' '__'); \
	  echo "area: $$unit"; \
	  yosys -q -l $(BUILD)/area_$$name.log -p "read_slang $${unit#$$top} --top $$top $(RTL); \
	    synth_ecp5 -nowidelut -top $$top -json $(BUILD)/area_$$name.json" || exit 1; \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pack-only --threads 1 \
	    --json $(BUILD)/area_$$name.json -l $(BUILD)/area_$$name.pack.log > /dev/null 2>&1 || exit 1; \
	  grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD" $(BUILD)/area_$$name.pack.log; \
	done

clean:
	rm -rf $(BUILD)
