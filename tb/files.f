// ============================================================================
// files.f
// Design, memory models and testbench in compile order
// ============================================================================

rtl/common/hje_pkg.sv
rtl/top/hje_top_pkg.sv
-y rtl/common
-y rtl/slice
-y rtl/top
-y sim
+libext+.sv
tb/hje_tb_pkg.sv
tb/hje_tb_apb_driver.sv
tb/hje_tb_tuple_driver.sv
tb/hje_tb_scoreboard.sv
tb/hje_tb_axi_memory.sv
tb/hje_tb.sv
