source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# KEPT REGISTERS
# Registers that hold equal values on purpose, such as one config station per
# partition, are kept apart: merged, one flop would drive the whole row.
if { [env_var_exists_and_non_empty SYNTH_KEEP_REGISTERS] } {
  yosys proc
  foreach name $::env(SYNTH_KEEP_REGISTERS) {
    setattr -set keep 1 w:$name %ci1
  }
}

# COARSE AND FINE MAPPING
# The partition is flat. SYNTH_ARGS holds -noabc, so the generic pass maps no
# logic and the one ABC run below sees the whole cone with the real libraries.
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# CLOCK GATES
# One ICG for each group of enabled flops sharing an enable. SE is tied low
# here, and the scan step connects it to scan_en.
clockgate -pos {*}$::env(SYNTH_CLOCK_GATE) -tie_lo SE \
  -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_FLOPS)

# FLOPS
# DFFHQx4 is in DONT_USE_CELLS, so every flop maps to a DFFHQN that has a scan
# twin (SDFH).
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
