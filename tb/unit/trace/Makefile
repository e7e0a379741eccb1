# Trace unit testbench and checks

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/trace
COMMON := $(addprefix $(ROOT)/rtl/, common/gw_cdc_sync.sv common/gw_cdc_flush.sv common/gw_cdc_handshake.sv \
            wrap/gw_sram_1r1w.sv)
RTL   := $(COMMON) $(addprefix $(ROOT)/, $(shell grep -v '^\#' $(ROOT)/rtl/trace/files.f))
MODEL := $(addprefix $(ROOT)/model/src/, trace.cpp types.cpp)
SDRAM := $(ROOT)/tb/common/sdram_model.cpp
CFLAGS := -O2 -std=c++17 -Wall -I$(ROOT)/model/include -I$(ROOT)/tb/common
VFLAGS := --cc --exe --build -j 2 -Wall -O2 -CFLAGS "$(CFLAGS)" $(CURDIR)/lint.vlt
# Power-up wait cut to 20 us in simulation
SIMFLAGS := -GT_POWER_UP_NS=20000

CASES := full_rate trigger_pin overflow sdram_reset registers
BAD   := full_rate:ring full_rate:page full_rate:occupancy full_rate:count full_rate:stop full_rate:rate \
         full_rate:pages trigger_pin:pulse overflow:count overflow:records sdram_reset:ring sdram_reset:count \
         sdram_reset:init registers:register
FAULTS := $(shell ./plant_fault.sh --list)

.PHONY: all lint model-test sim seeds bad faults timing clean

all: lint model-test sim bad faults timing

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module gw_trace
	yosys -q -p "read_slang $(RTL) --top gw_trace"
	@echo "lint passed"

# Model checks, each timing rule broken once
$(BUILD)/model_test: test_sdram_model.cpp $(SDRAM) $(ROOT)/tb/common/sdram_model.h
	@mkdir -p $(BUILD)
	g++ $(CFLAGS) test_sdram_model.cpp $(SDRAM) -o $@

model-test: $(BUILD)/model_test
	$(BUILD)/model_test

$(BUILD)/sim/Vgw_trace: $(RTL) tb_trace.cpp $(SDRAM) $(ROOT)/tb/common/sdram_model.h
	@mkdir -p $(BUILD)/sim
	verilator $(VFLAGS) $(SIMFLAGS) --top-module gw_trace -Mdir $(BUILD)/sim $(RTL) tb_trace.cpp $(SDRAM) $(MODEL) \
	  -o Vgw_trace

sim: $(BUILD)/sim/Vgw_trace
	@failed=0; for name in $(CASES); do \
	  echo "case $$name"; \
	  timeout 600 $(BUILD)/sim/Vgw_trace --case $$name > $(BUILD)/case_$$name.log 2>&1; \
	  grep -E "^(SDRAM occupancy|trace input|overflow|registers):" $(BUILD)/case_$$name.log; \
	  grep "^CASE $$name: PASS" $(BUILD)/case_$$name.log || \
	    { grep -m 5 "^ERROR" $(BUILD)/case_$$name.log; echo "CASE $$name: FAIL"; failed=1; }; \
	done; exit $$failed

# Every case on seeds 1 to 12, which change the records and the clock phase
seeds: $(BUILD)/sim/Vgw_trace
	@failed=0; for seed in 1 2 3 4 5 6 7 8 9 10 11 12; do for name in $(CASES); do \
	  timeout 600 $(BUILD)/sim/Vgw_trace --case $$name --seed $$seed > $(BUILD)/seed_$${name}_$$seed.log 2>&1 || \
	    { echo "seed $$seed case $$name: FAIL"; grep -m 3 "^ERROR" $(BUILD)/seed_$${name}_$$seed.log; failed=1; }; \
	done; echo "seed $$seed done"; done; exit $$failed

# Each check with its expected value corrupted must fail
bad: $(BUILD)/sim/Vgw_trace
	@for item in $(BAD); do \
	  name=$${item%%:*}; fault=$${item#*:}; \
	  ! timeout 600 $(BUILD)/sim/Vgw_trace --case $$name --bad $$fault > $(BUILD)/bad_$${name}_$${fault}.log 2>&1 || \
	    { echo "case $$name passed with bad $$fault"; exit 1; }; \
	  grep -m 1 "^ERROR" $(BUILD)/bad_$${name}_$${fault}.log | sed "s/^/$$name --bad $$fault: /"; \
	done
	@echo "bad inputs caught"

# Each fault planted in a copy of the RTL must make its case fail
faults:
	@for fault in $(FAULTS); do ./plant_fault.sh $$fault $(BUILD)/fault_$$fault || exit 1; done
	@echo "faults: every planted fault caught"

timing:
	./ooc.sh 1

clean:
	rm -rf $(BUILD)
