rtl/lpm_pkg.sv
rtl/macro/fakeregfile_64x64.sv
rtl/lpm_rf_64x64.sv
rtl/lpm_fe_port.sv
rtl/lpm_fe_root.sv
rtl/lpm_fe_arb.sv
rtl/lpm_fe_side.sv
rtl/lpm_fe_fifo.sv
rtl/lpm_fe_fence.sv
rtl/lpm_fe.sv
