# Top-level testbench build

REPO      := $(abspath ../..)
BUILD     := $(REPO)/build/tb/top
JOBS      ?= 4
RTL_FILES ?= rtl/files.f
TRACE     ?= 0
CXX       ?= g++

MODEL_LIB := $(REPO)/build/model/libgwmodel.a
OBJ       := $(BUILD)/$(if $(filter 1,$(TRACE)),obj-trace,obj)
DESIGN    := $(OBJ)/design
DESIGN_LIB := $(DESIGN)/Vgw_top__ALL.a
BINARY    := $(OBJ)/gw_tb
SOURCES   := $(wildcard *.cpp) ../common/can_bus.cpp
HEADERS   := $(wildcard *.h) ../common/can_bus.h $(REPO)/tb/common/sdram_model.h
OBJECTS   := $(patsubst %.cpp,$(OBJ)/tb/%.o,$(notdir $(SOURCES))) $(OBJ)/common/sdram_model.o
RTL_DEPS  := $(wildcard $(REPO)/rtl/*/*.sv $(REPO)/rtl/*.vlt $(REPO)/fpga/*.sv $(REPO)/fpga/sim/*.sv $(REPO)/fpga/*.f) \
             $(REPO)/$(RTL_FILES) gw_top.vlt
VERILATOR_ROOT := $(shell verilator --getenv VERILATOR_ROOT)

VERILATOR_FLAGS := --cc --build -j $(JOBS) --timing --timescale 1ps/1ps --pins-inout-enables \
	--top-module gw_top -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique -Mdir $(DESIGN)
LIBRARIES := -pthread -latomic
ifeq ($(TRACE),1)
VERILATOR_FLAGS += --trace-fst -fno-dfg
LIBRARIES += -lz
endif

TB_FLAGS := -std=c++17 -O2 -fcoroutines -faligned-new -DVM_TRACE=$(TRACE) -DVM_TRACE_FST=$(TRACE) \
	-DVM_COVERAGE=0 -DVM_SC=0 -DVM_TIMING=1 -I$(DESIGN) -I$(VERILATOR_ROOT)/include \
	-I$(VERILATOR_ROOT)/include/vltstd -I$(REPO)/model/include -I$(REPO)/tb/common

.PHONY: all clean faults

all: $(BINARY)

$(MODEL_LIB): $(wildcard $(REPO)/model/src/*.cpp $(REPO)/model/include/gwmodel/*.h)
	$(MAKE) -C $(REPO)/model lib BUILD=$(REPO)/build/model

# Verilate and compile the design once per RTL change
$(DESIGN_LIB): $(RTL_DEPS)
	@test -f $(REPO)/$(RTL_FILES) || { echo "tb: $(RTL_FILES) is missing, the design cannot be built"; exit 1; }
	@mkdir -p $(DESIGN)
	cd $(REPO) && verilator $(VERILATOR_FLAGS) -f fpga/sim/models.f -f fpga/shell.f -f $(RTL_FILES) tb/top/gw_top.vlt

# Compile the harness against the design's headers
$(OBJ)/tb/%.o: %.cpp $(HEADERS) $(DESIGN_LIB)
	@mkdir -p $(dir $@)
	$(CXX) $(TB_FLAGS) -c $< -o $@

$(OBJ)/tb/%.o: ../common/%.cpp $(HEADERS) $(DESIGN_LIB)
	@mkdir -p $(dir $@)
	$(CXX) $(TB_FLAGS) -c $< -o $@

$(OBJ)/common/%.o: $(REPO)/tb/common/%.cpp $(REPO)/tb/common/%.h
	@mkdir -p $(dir $@)
	$(CXX) $(TB_FLAGS) -c $< -o $@

$(BINARY): $(OBJECTS) $(DESIGN_LIB) $(MODEL_LIB)
	$(CXX) -o $@ $(OBJECTS) $(DESIGN_LIB) $(DESIGN)/libverilated.a $(MODEL_LIB) $(LIBRARIES)

# Plant faults in a copy of the RTL and require their top-level cases to fail, outside CI
faults:
	sh faults.sh

clean:
	rm -rf $(BUILD)
