`verilator_config
lint_off -rule PINCONNECTEMPTY
lint_off -rule SYNCASYNCNET
