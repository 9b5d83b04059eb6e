rtl/tlr_sync.sv
rtl/tlr_reset_sync.sv
rtl/tlr_clock_gate.sv
rtl/tlr_queue_ram.sv
rtl/tlr_depth_ram.sv
rtl/tlr_prim_in.sv
rtl/tlr_prim_queue.sv
rtl/tlr_unpack.sv
rtl/tlr_coarse_test.sv
rtl/tlr_tile_test.sv
rtl/tlr_depth_range.sv
rtl/tlr_walker.sv
rtl/tlr_depth_table.sv
rtl/tlr_bin_out.sv
rtl/tlr_regs.sv
rtl/tlr_ahb_slave.sv
rtl/wakatipu_tlr.sv
