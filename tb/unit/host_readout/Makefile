# Readout path testbench and host bridge timing

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/host_readout
HOST   := $(ROOT)/rtl/host
RTL    := $(ROOT)/rtl/clkrst/gw_reset_sync.sv $(ROOT)/rtl/common/gw_cdc_sync.sv $(ROOT)/rtl/common/gw_cdc_flush.sv \
          $(ROOT)/rtl/common/gw_cdc_fifo.sv $(ROOT)/rtl/common/gw_fifo.sv $(ROOT)/rtl/wrap/gw_sram_1r1w.sv \
          $(HOST)/gw_usb_fifo.sv $(HOST)/gw_host_command.sv $(HOST)/gw_readout_bridge.sv \
          $(HOST)/gw_readout_framer.sv $(HOST)/gw_host_bridge.sv
BRIDGE := $(filter-out %/gw_reset_sync.sv,$(RTL))
TB     := $(CURDIR)/tb_page_server.sv $(CURDIR)/tb_host_readout.sv
SIM    := $(BUILD)/sim/tb_host_readout
CASES  := full_rate_readout dr17_sdram_reset_readout host_reset_readout sdram_idle_timeout
FAULTS := replay_skip wait_for_fate old_port no_filler no_cut_status no_discard reply_kept no_give_up

.PHONY: all lint sim cases bad limit faults synth pnr clean

all: lint cases bad limit faults

lint:
	verilator --lint-only -Wall --top-module gw_host_bridge $(ROOT)/rtl/lint.vlt $(BRIDGE)
	yosys -q -p "read_slang $(BRIDGE) --top gw_host_bridge"
	@echo "lint passed"

sim: $(SIM)

$(SIM): $(RTL) $(TB) tb_host_readout.cpp
	./build_sim.sh $(BUILD)/sim $(RTL)

# Every case must pass
cases: $(SIM)
	@for test in $(CASES); do \
	  echo "case $$test"; \
	  $(SIM) $$test --seed 3 > $(BUILD)/$$test.log 2>&1; status=$$?; \
	  grep -E "^(ERROR|CHECK .* FAIL|\[)" $(BUILD)/$$test.log | head -20; tail -1 $(BUILD)/$$test.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	@echo "cases: all passed"

# Corrupted expectations must fail the data and register checks of every case
BAD_CHECKS := full_rate_readout:readout_data full_rate_readout:register_replies dr17_sdram_reset_readout:dr17_data \
              dr17_sdram_reset_readout:dr17_registers host_reset_readout:host_reset_data \
              host_reset_readout:host_reset_first_access sdram_idle_timeout:timeout_registers

bad: $(SIM)
	@for test in $(CASES); do ! $(SIM) $$test --seed 3 --bad > $(BUILD)/bad_$$test.log 2>&1 || exit 1; done
	@for pair in $(BAD_CHECKS); do \
	  grep "^CHECK $${pair#*:} FAIL" $(BUILD)/bad_$${pair%%:*}.log || { echo "bad: $$pair not caught"; exit 1; }; \
	done
	@echo "bad: corrupted expectations caught"

# TXE# stalls shorter than the port's three cycles reorder bytes, as the specification states
limit: $(SIM)
	! $(SIM) full_rate_readout --seed 3 --txe-min 1 > $(BUILD)/limit.log 2>&1
	@grep "^CHECK replay_order FAIL" $(BUILD)/limit.log
	@echo "limit: single-cycle TXE# stalls break the order, as specified"

# Each planted fault must make its check fail
faults:
	@for fault in $(FAULTS); do ./plant_fault.sh $$fault $(BUILD)/fault_$$fault || exit 1; done
	@echo "faults: every planted fault caught"

# Out-of-context timing of the host bridge, 80 MHz host and 67 MHz core targets
synth:
	@mkdir -p $(BUILD)
	yosys -l $(BUILD)/synth.log -p "read_slang $(BRIDGE) --top gw_host_bridge; \
	  synth_ecp5 -nowidelut -top gw_host_bridge -json $(BUILD)/gw_host_bridge.json; tee -o $(BUILD)/synth_stat.txt stat" > /dev/null
	@grep -E "TRELLIS_FF|LUT4|CCU2C|DP16KD|TRELLIS_DPR16X4" $(BUILD)/synth_stat.txt

pnr: synth
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1 --timing-allow-fail \
	  --json $(BUILD)/gw_host_bridge.json --pre-pack $(CURDIR)/clocks.py \
	  --report $(BUILD)/pnr_report.json --detailed-timing-report -l $(BUILD)/pnr.log > /dev/null 2>&1
	python3 check_fmax.py $(BUILD)/pnr_report.json $(BUILD)/pnr.log
	python3 ../cdc/cdc_paths.py $(BUILD)/pnr_report.json --fast-period-ns 10.0 | sed -n "1p;$$p"

clean:
	rm -rf $(BUILD)
