tests/mbist/sram_models.sv
tb/apg_tb_pkg.sv
tb/apg_tb_if.sv
tb/apg_tb_ring_host.sv
tests/mbist/mbist_fault_tb.sv
