`verilator_config
// Package constants serve several units
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"
// Domain resets are also sampled as levels by the bridge synchronizers
lint_off -rule SYNCASYNCNET
