`verilator_config
lint_off -rule UNUSEDPARAM -file "*/lpm_pkg.sv"
