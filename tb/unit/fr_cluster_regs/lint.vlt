`verilator_config
lint_off -rule UNUSEDPARAM -file "*fr_engine_regs_pkg.sv"
