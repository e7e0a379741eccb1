# CAN unit testbench

REPO    := $(abspath ../../..)
CHANNELS ?= 16
BUILD   := $(REPO)/build/unit_can$(filter-out 16,$(CHANNELS))
RTL     ?= $(REPO)/rtl
JOBS    ?= 2
TRACE   ?= 0
CASES   := $(REPO)/tests/cases/can_unit
CASE_LIST ?= $(CASES)/short.txt

RTL_FILES = $(wildcard $(RTL)/common/*.sv) $(wildcard $(RTL)/wrap/*.sv) $(RTL)/router/gw_router_pkg.sv \
            $(RTL)/can/gw_can_pkg.sv $(filter-out %/gw_can_pkg.sv,$(wildcard $(RTL)/can/*.sv))
SOURCES   := $(wildcard *.cpp) $(REPO)/tb/common/can_bus.cpp
HEADERS   := $(wildcard *.h) $(REPO)/tb/common/can_bus.h
MODEL_LIB ?= $(REPO)/build/model/libgwmodel.a
BINARY    := $(BUILD)/obj/tb_can
CFLAGS    := -std=c++17 -O2 -I$(REPO)/model/include -I$(REPO)/tb/common -DVM_TRACE=$(TRACE) -DTB_CHANNELS=$(CHANNELS)
VFLAGS    := --cc --exe --build -j $(JOBS) -O2 --top-module gw_can -GCHANNELS=$(CHANNELS) -Wno-fatal -Wno-lint -Wno-style \
             --x-assign unique --x-initial unique -CFLAGS "$(CFLAGS)" -Mdir $(BUILD)/obj
ifeq ($(TRACE),1)
VFLAGS += --trace-fst
endif

.PHONY: all build bus-check bus-check-flip sim sim17 long flip clean

all: sim

$(MODEL_LIB): $(wildcard $(REPO)/model/src/*.cpp $(REPO)/model/include/gwmodel/*.h)
	$(MAKE) -C $(REPO)/model lib BUILD=$(REPO)/build/model

# Check the bus model alone against a stand-in gateway
bus-check: $(MODEL_LIB)
	@mkdir -p $(BUILD)
	$(CXX) $(CFLAGS) -Wall -Wextra $(REPO)/tb/common/can_bus.cpp $(REPO)/tb/common/can_bus_check.cpp $(MODEL_LIB) \
	  -o $(BUILD)/can_bus_check
	$(BUILD)/can_bus_check

bus-check-flip: bus-check
	$(BUILD)/can_bus_check --flip

$(BINARY): $(SOURCES) $(HEADERS) $(RTL_FILES) $(MODEL_LIB)
	@test -f $(RTL)/can/gw_can.sv || { echo "tb: $(RTL)/can/gw_can.sv is missing, the unit cannot be built"; exit 1; }
	@mkdir -p $(BUILD)
	verilator $(VFLAGS) $(RTL_FILES) $(SOURCES) $(MODEL_LIB) -o tb_can

build: $(BINARY)

# Short list for CI, then the full-length list
sim: bus-check $(BINARY)
	bash run_cases.sh $(BINARY) $(CASE_LIST) $(BUILD)/logs $(JOBS)

# Build with the seventeenth channel and run its own list
sim17:
	$(MAKE) CHANNELS=17 CASE_LIST=$(CASES)/channels17.txt sim

long: bus-check $(BINARY)
	bash run_cases.sh $(BINARY) $(CASES)/long.txt $(BUILD)/logs $(JOBS)

# Every case must fail with one expected value corrupted
flip: bus-check-flip $(BINARY)
	bash run_cases.sh $(BINARY) $(CASES)/short.txt $(BUILD)/logs-flip $(JOBS) --flip

clean:
	rm -rf $(BUILD)
