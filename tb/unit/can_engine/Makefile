# CAN-FD engine unit flow

SHELL    := /bin/bash
ROOT     := $(abspath ../../..)
BUILD    := $(ROOT)/build/can_engine
CHANNELS ?= 8
RTL      := $(addprefix $(ROOT)/rtl/can/,gw_can_pkg.sv gw_can_front_end.sv gw_can_frame_proc.sv gw_can_engine.sv)
MODEL    := $(addprefix $(ROOT)/model/src/,canfd.cpp crc.cpp types.cpp)
CASES    := $(ROOT)/tests/cases/can_engine/cases.txt
SIM      := $(BUILD)/sim$(CHANNELS)/Vgw_can_engine

.PHONY: all lint sim sim9 synth pnr mutants clean

all: lint sim synth pnr

lint:
	@echo "lint: verilator -Wall, 8 and 9 channels"
	verilator --lint-only -Wall $(ROOT)/rtl/lint.vlt $(RTL) --top-module gw_can_engine
	verilator --lint-only -Wall $(ROOT)/rtl/lint.vlt $(RTL) --top-module gw_can_engine -GCHANNELS=9
	@echo "lint: yosys read_slang"
	yosys -q -p "read_slang -DSYNTHESIS $(RTL) --top gw_can_engine; hierarchy -check -top gw_can_engine; proc; check -assert"
	yosys -q -p "read_slang -DSYNTHESIS $(RTL) --top gw_can_engine -G CHANNELS=9; hierarchy -check -top gw_can_engine; proc; check -assert"
	@echo "lint: passed"

$(SIM): $(RTL) tb_can_engine.cpp $(MODEL)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 2 -O2 --assert -Wno-fatal --top-module gw_can_engine -GCHANNELS=$(CHANNELS) \
	  -Mdir $(dir $@) -CFLAGS "-std=c++17 -O2 -DCHANNELS=$(CHANNELS) -I$(ROOT)/model/include" \
	  $(RTL) $(CURDIR)/tb_can_engine.cpp $(MODEL)

sim: $(SIM)
	@mkdir -p $(BUILD)
	$(SIM) $(CASES) | tee $(BUILD)/sim$(CHANNELS).log; exit $${PIPESTATUS[0]}

sim9:
	$(MAKE) sim CHANNELS=9

# Synthesize one front end and the engine with eight channels, then place and route each alone
synth: $(BUILD)/front_end.json $(BUILD)/engine.json

$(BUILD)/front_end.json: $(RTL)
	@mkdir -p $(BUILD)
	yosys -l $(BUILD)/synth_front_end.log -p "read_slang -DSYNTHESIS $(RTL) --top gw_can_front_end; \
	  synth_ecp5 -nowidelut -top gw_can_front_end -json $@" > /dev/null

$(BUILD)/engine.json: $(RTL)
	@mkdir -p $(BUILD)
	yosys -l $(BUILD)/synth_engine.log -p "read_slang -DSYNTHESIS $(RTL) --top gw_can_engine; \
	  synth_ecp5 -nowidelut -top gw_can_engine -json $@" > /dev/null

# A missed clock makes nextpnr fail, so both runs finish first and the report decides
pnr: synth
	rm -f $(BUILD)/pnr_front_end.json $(BUILD)/pnr_engine.json
	-nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 107 --seed 1 \
	  --json $(BUILD)/front_end.json --report $(BUILD)/pnr_front_end.json -l $(BUILD)/pnr_front_end.log -q
	-nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 107 --seed 1 \
	  --json $(BUILD)/engine.json --report $(BUILD)/pnr_engine.json -l $(BUILD)/pnr_engine.log -q
	python3 report.py $(BUILD)

# Each mutant breaks one copy of the RTL and must make the testbench fail
mutants:
	./mutants.sh $(ROOT) $(BUILD)/mutants $(CASES)

clean:
	rm -rf $(BUILD)
