# Downstream path testbench and checks

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/downstream
$(shell mkdir -p $(BUILD))
RTL   := $(ROOT)/rtl/can/gw_can_pkg.sv $(ROOT)/rtl/router/gw_downstream_pkg.sv $(ROOT)/rtl/wrap/gw_sram_1r1w.sv \
         $(ROOT)/rtl/wrap/gw_sram_2rw.sv $(ROOT)/rtl/router/gw_downstream_table.sv \
         $(ROOT)/rtl/router/gw_downstream_lane.sv $(ROOT)/rtl/router/gw_downstream.sv
MODEL := $(addprefix $(ROOT)/model/src/,downstream.cpp packing.cpp routing.cpp crc.cpp types.cpp)
VFLAGS := --cc --exe --build -j 2 -Wall -O2 --public-flat-rw -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/include" \
          $(CURDIR)/lint.vlt
SEED  ?= 1

.PHONY: all lint sim faults ooc clean

all: lint sim

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module gw_downstream
	yosys -q -p "read_slang $(RTL) --top gw_downstream"
	iverilog -g2012 -o $(BUILD)/icarus.vvp -s gw_downstream $(RTL) 2> $(BUILD)/icarus.log || { cat $(BUILD)/icarus.log; false; }
	@echo "lint passed"

$(BUILD)/sim/tb_downstream: $(RTL) tb_downstream.cpp $(MODEL)
	verilator $(VFLAGS) --top-module gw_downstream -Mdir $(BUILD)/sim $(RTL) tb_downstream.cpp $(MODEL) \
	  -o tb_downstream

sim: $(BUILD)/sim/tb_downstream
	$(BUILD)/sim/tb_downstream all $(SEED)

# Each fault is planted in a copy of the RTL and must make the check named after it fail
faults:
	sh faults.sh

ooc:
	sh ooc.sh 1

clean:
	rm -rf $(BUILD)/sim $(BUILD)/faults
