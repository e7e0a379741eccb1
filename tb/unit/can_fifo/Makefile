# CAN FIFO bank and register testbench

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/can_fifo
RTL   := $(addprefix $(ROOT)/rtl/, common/gw_pkg.sv can/gw_can_pkg.sv common/gw_cdc_sync.sv common/gw_cdc_flush.sv \
           common/gw_cdc_fifo.sv common/gw_cdc_handshake.sv wrap/gw_sram_1r1w.sv can/gw_can_fifo_bank.sv \
           can/gw_can_regs.sv can/gw_can.sv)
ENGINE := $(addprefix $(ROOT)/rtl/can/, gw_can_engine_standin.sv gw_can_front_end.sv gw_can_frame_proc.sv \
            gw_can_engine.sv)
SIM   := $(BUILD)/sim/Vtb_can_fifo
FAULTS := only_halted binary_pointer no_finish_hold timing_limit release_share oversize_limit no_byte_mask no_refusal no_grant \
          no_first_word_wait long_first_word_wait

.PHONY: all lint sim router bad faults clean

all: lint sim router bad faults

lint:
	verilator --lint-only -Wall --top-module gw_can $(ROOT)/rtl/lint.vlt $(RTL) $(ENGINE)
	verilator --lint-only -Wall --top-module gw_can -GCHANNELS=17 $(ROOT)/rtl/lint.vlt $(RTL) $(ENGINE)
	yosys -q -p "read_slang $(RTL) $(ENGINE) --top gw_can -G CHANNELS=17"
	@echo "lint passed, 16 and 17 channels"

$(SIM): $(RTL) $(ENGINE) tb_can_fifo.sv
	@mkdir -p $(BUILD)/sim
	verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_can_fifo \
	  -Mdir $(BUILD)/sim $(RTL) $(ENGINE) $(CURDIR)/tb_can_fifo.sv > $(BUILD)/sim_build.log 2>&1 || \
	  { tail -30 $(BUILD)/sim_build.log; exit 1; }

# Every check must pass
sim: $(SIM)
	$(SIM) +verilator+seed+1 > $(BUILD)/sim.log 2>&1 || true
	@grep -v "^- " $(BUILD)/sim.log | grep -v "^$$" | tail -40
	@grep -q "^PASS tb_can_fifo" $(BUILD)/sim.log

ROUTER_RTL := $(addprefix $(ROOT)/rtl/, router/gw_router_pkg.sv router/gw_route_table.sv router/gw_router.sv \
                router/gw_packer.sv router/gw_packer_regs.sv router/gw_router_top.sv)
ROUTER_SIM := $(BUILD)/router/Vtb_router_bus

$(ROUTER_SIM): $(RTL) $(ROUTER_RTL) $(ENGINE) tb_router_bus.sv
	@mkdir -p $(BUILD)/router
	verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_router_bus \
	  -Mdir $(BUILD)/router $(RTL) $(ROUTER_RTL) $(ENGINE) $(CURDIR)/tb_router_bus.sv > $(BUILD)/router_build.log 2>&1 || \
	  { tail -30 $(BUILD)/router_build.log; exit 1; }

# The router in front of the unit, every check must pass
router: $(ROUTER_SIM)
	$(ROUTER_SIM) +verilator+seed+1 > $(BUILD)/router.log 2>&1 || true
	@grep -v "^- " $(BUILD)/router.log | grep -v "^$$" | tail -20
	@grep -q "^PASS tb_router_bus" $(BUILD)/router.log

# One expected value corrupted, the run must fail in that check
bad: $(SIM) $(ROUTER_SIM)
	$(SIM) +verilator+seed+1 +bad=1 > $(BUILD)/bad.log 2>&1 || true
	@grep "^CHECK frame_order FAIL" $(BUILD)/bad.log
	@! grep -q "^PASS tb_can_fifo" $(BUILD)/bad.log
	$(ROUTER_SIM) +verilator+seed+1 +bad=1 > $(BUILD)/router_bad.log 2>&1 || true
	@grep "^CHECK can_to_can FAIL" $(BUILD)/router_bad.log
	@! grep -q "^PASS tb_router_bus" $(BUILD)/router_bad.log
	@echo "bad input caught"

# Each planted fault must make its check fail. Every fault is run, and one whose build or run breaks is not caught.
faults:
	@missed=""; \
	for fault in $(FAULTS); do ./plant_fault.sh $$fault $(BUILD)/fault_$$fault || missed="$$missed $$fault"; done; \
	if [ -n "$$missed" ]; then echo "faults: not caught:$$missed"; exit 1; fi; \
	echo "faults: every planted fault caught"

clean:
	rm -rf $(BUILD)
