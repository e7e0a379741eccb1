# Message RAM unit flow

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/fr_mram
PKG    := $(ROOT)/rtl/common/gw_pkg.sv
SECDED := $(addprefix $(ROOT)/rtl/common/,gw_secded_pkg.sv gw_secded_encode.sv gw_secded_decode.sv)
RTL    := $(PKG) $(SECDED) $(ROOT)/rtl/wrap/gw_sram_1r1w.sv $(ROOT)/rtl/wrap/gw_sram_1r1w_clear.sv \
          $(addprefix $(ROOT)/rtl/flexray/,fr_mram_banks.sv fr_mram_init.sv fr_mram_arbiter.sv fr_mram_host.sv \
            fr_mram.sv)
TB     := $(CURDIR)/tb_fr_mram.sv
TESTS  := init mr1 mr2 mr3 mr4 mr5 mr6 host_pairs increment_race double_abort stall_window bound random heavy
SEEDS  ?= 1 2 3 4
CYCLES ?= 20000
FAULTS := no_compare read_compare_rmw_only no_pending_compare short_window write_over_double skip_init no_pause no_correction
SIMFLAGS := --binary --timing --timescale 1ns/1ps -j 2 -O2 -Wno-fatal --x-assign unique --x-initial unique -I$(CURDIR)

.PHONY: all lint secded sim faults synth pnr clean

all: lint secded sim faults

lint:
	@echo "lint: verilator -Wall"
	verilator --lint-only -Wall --top-module fr_mram $(CURDIR)/lint.vlt $(RTL)
	@echo "lint: yosys read_slang"
	yosys -q -p "read_slang $(RTL) --top fr_mram; hierarchy -check -top fr_mram; proc; check -assert"
	@echo "lint: passed"

$(BUILD)/secded/Vtb_secded: $(SECDED) tb_secded.sv
	@mkdir -p $(BUILD)/secded
	verilator --binary -j 2 -O2 -Wall --top-module tb_secded -Mdir $(BUILD)/secded $(SECDED) $(CURDIR)/tb_secded.sv \
	  > $(BUILD)/secded/build.log 2>&1 || { cat $(BUILD)/secded/build.log; exit 1; }

secded: $(BUILD)/secded/Vtb_secded
	$< | tee $(BUILD)/secded.log
	grep -q "^PASS" $(BUILD)/secded.log

$(BUILD)/sim/Vtb_fr_mram: $(RTL) $(TB) tb_fr_mram_tests.svh
	@mkdir -p $(BUILD)/sim
	verilator $(SIMFLAGS) --top-module tb_fr_mram -Mdir $(BUILD)/sim $(RTL) $(TB) \
	  > $(BUILD)/sim/build.log 2>&1 || { cat $(BUILD)/sim/build.log; exit 1; }

# Run every test on every seed
sim: $(BUILD)/sim/Vtb_fr_mram
	@rm -f $(BUILD)/sim_failed
	@for test in $(TESTS); do for seed in $(SEEDS); do \
	  $< +test=$$test +seed=$$seed +cycles=$(CYCLES) +verilator+seed+$$seed +verilator+rand+reset+2 \
	    > $(BUILD)/sim_$${test}_$$seed.log 2>&1; \
	  if grep -q "^PASS" $(BUILD)/sim_$${test}_$$seed.log; then echo "sim: $$test seed $$seed passed"; \
	  else echo "sim: $$test seed $$seed FAILED"; grep -m 5 "ERROR\|FAIL\|Error" $(BUILD)/sim_$${test}_$$seed.log; \
	    touch $(BUILD)/sim_failed; fi; \
	done; done
	@grep -h "^bound:" $(BUILD)/sim_bound_*.log
	@for test in random heavy; do echo "sim: $$test, seed 1, $$(grep -h 'longest wait' $(BUILD)/sim_$${test}_1.log)"; done
	@test ! -f $(BUILD)/sim_failed

# Each planted fault must make the testbench fail
faults:
	@for fault in $(FAULTS); do \
	  echo "faults: $$fault must fail"; \
	  ./plant_fault.sh $$fault $(BUILD)/fault_$$fault || exit 1; \
	done
	@echo "faults: every planted fault caught"

synth: $(BUILD)/fr_mram.json

$(BUILD)/fr_mram.json: $(RTL)
	@mkdir -p $(BUILD)
	yosys -l $(BUILD)/synth.log -p "read_slang $(RTL) --top fr_mram; synth_ecp5 -nowidelut -top fr_mram -json $@; \
	  tee -o $(BUILD)/synth_stat.txt stat" > /dev/null
	grep -E "LUT4|TRELLIS_FF|DP16KD|CCU2C" $(BUILD)/synth_stat.txt | head -6

pnr: $(BUILD)/fr_mram.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 67 --seed 1 --json $< \
	  --report $(BUILD)/pnr_report.json -l $(BUILD)/pnr.log > /dev/null 2>&1 || \
	  { grep "Max frequency" $(BUILD)/pnr.log | tail -1; exit 1; }
	grep -E "DP16KD:|TRELLIS_COMB:|TRELLIS_FF:" $(BUILD)/pnr.log | tail -3
	grep "Max frequency" $(BUILD)/pnr.log | tail -1

clean:
	rm -rf $(BUILD)
