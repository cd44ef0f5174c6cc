`verilator_config
lint_off -file "*stub/*"
