# Uplink receiver and PHY management testbench

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/mac_rx
RTL   := $(addprefix $(ROOT)/, rtl/common/gw_cdc_sync.sv rtl/common/gw_cdc_flush.sv rtl/wrap/gw_sram_1r1w.sv \
         rtl/clkrst/gw_reset_sync.sv rtl/clkrst/gw_clock_monitor.sv rtl/clkrst/gw_clkrst.sv \
         fpga/sim/IDDRX1F.sv fpga/gw_io_ddr_in.sv)
SYSTEM_REGS ?= $(ROOT)/rtl/subsystem/gw_system_regs.sv
UNIT  := gw_mac_rx_pkg.sv gw_mac_rx_line.sv gw_mac_rx_bridge.sv gw_mac_rx_core.sv gw_mac_rx.sv gw_mdio.sv
SEEDS ?= 1 2
FAULT_RTL ?= $(ROOT)/rtl/mac
FAULTS := crc_residue runt_limit length_limit no_address_check ethertype_lanes extra_word received_count \
          slow_reader no_skipped_count no_close_count no_cut_at_start fast_mdc late_turnaround read_order \
          no_answer_flag phy_reset_stuck counter_select

# Each check with the test that evaluates it first
CHECKS := good_frames:mixed frame_length:mixed discard_counts:mixed received_count:mixed \
          line_rate_no_loss:line_rate overflow_counted:overflow reset_entered:mixed \
          first_cycle_after_reset:reset_register reset_accounting:overflow reset_losses_bounded:reset_register \
          mdio_write_read:mdio mdio_no_answer:mdio mdc_rate:mdio mdio_timing:mdio phy_pins:mdio register_map:mixed

.PHONY: all lint sim bad faults ooc clean

all: lint sim bad faults

lint:
	verilator --lint-only -Wall --top-module gw_mac_rx $(CURDIR)/lint.vlt $(RTL) $(addprefix $(ROOT)/rtl/mac/, $(UNIT))
	verilator --lint-only -Wall --top-module gw_mdio $(CURDIR)/lint.vlt $(ROOT)/rtl/common/gw_cdc_sync.sv $(ROOT)/rtl/mac/gw_mdio.sv
	yosys -q -p "read_slang $(RTL) $(addprefix $(ROOT)/rtl/mac/, $(UNIT)) --top gw_mac_rx"
	@echo "lint passed"

# Build from a folder of unit sources, so a planted fault builds the same way
define build_sim
	@mkdir -p $(1)
	verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_mac_rx_top \
	  -CFLAGS "-O2 -std=c++17" -Mdir $(1) -o tb_mac_rx $(RTL) $(SYSTEM_REGS) $(addprefix $(2)/, $(UNIT)) \
	  $(CURDIR)/tb_mac_rx_top.sv $(CURDIR)/tb_mac_rx.cpp > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

$(BUILD)/sim/tb_mac_rx: $(addprefix $(FAULT_RTL)/, $(UNIT)) $(RTL) $(SYSTEM_REGS) tb_mac_rx_top.sv tb_mac_rx.cpp
	$(call build_sim,$(BUILD)/sim,$(FAULT_RTL))

# Every check must pass on every seed
sim: $(BUILD)/sim/tb_mac_rx
	@for seed in $(SEEDS); do \
	  timeout 300 $(BUILD)/sim/tb_mac_rx +seed=$$seed > $(BUILD)/sim_$$seed.log 2>&1; status=$$?; \
	  grep -E "^tb_mac_rx: [a-z_]+:|^ERROR|^CHECK.*FAIL" $(BUILD)/sim_$$seed.log; \
	  tail -1 $(BUILD)/sim_$$seed.log; \
	  grep -q "^PASS" $(BUILD)/sim_$$seed.log && [ $$status -eq 0 ] || { echo "mac_rx: seed $$seed failed"; exit 1; }; \
	done

# The first result of each check turned over, the run must fail in that check alone
bad: $(BUILD)/sim/tb_mac_rx
	@for pair in $(CHECKS); do \
	  check=$${pair%%:*}; test=$${pair##*:}; \
	  timeout 300 $(BUILD)/sim/tb_mac_rx +seed=1 +test=$$test +bad=$$check > $(BUILD)/bad_$$check.log 2>&1; \
	  if grep -q "^CHECK $$check FAIL" $(BUILD)/bad_$$check.log && ! grep -q "^PASS" $(BUILD)/bad_$$check.log; then \
	    echo "mac_rx: bad $$check caught"; else echo "mac_rx: bad $$check NOT caught"; exit 1; fi; \
	done

# Each planted fault must make its check fail
faults:
	@for fault in $(FAULTS); do ./plant_fault.sh $$fault $(BUILD)/fault_$$fault || exit 1; done
	@echo "faults: every planted fault caught"

ooc:
	./ooc.sh 1

clean:
	rm -rf $(BUILD)
