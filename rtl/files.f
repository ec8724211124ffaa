// ============================================================================
// files.f : ordered RTL source list of ccpe
// ============================================================================
rtl/clock_gate.sv
rtl/secded_enc32.sv
rtl/secded_dec32.sv
rtl/secded_enc57.sv
rtl/secded_dec57.sv
rtl/sram_2048x39.sv
rtl/sram_256x64.sv
rtl/sram_128x64.sv
rtl/mbist_march.sv
rtl/mbist_top.sv
rtl/pe_decode.sv
rtl/pe_alu.sv
rtl/pe_regfile.sv
rtl/pe_load_align.sv
rtl/pe_core.sv
rtl/pbuf_arbiter.sv
rtl/pbuf_store_buffer.sv
rtl/pe_top.sv
rtl/dir_queue.sv
rtl/dir_top.sv
rtl/txn_ack_count.sv
rtl/txn_table.sv
rtl/ni_fifo.sv
rtl/ni_row_pool.sv
rtl/ni_rx.sv
rtl/ni_tx.sv
rtl/mif_rx.sv
rtl/mif_tx.sv
rtl/cfg_unit.sv
rtl/pe_regs.sv
rtl/ccpe_reset.sv
rtl/ccpe.sv
