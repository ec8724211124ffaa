// ============================================================================
// pe_top.sv : protocol engine with packet buffer
// ============================================================================
module pe_top (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         start,
    input  logic         stop,
    input  logic [12:0]  start_pc,
    output logic         running,
    output logic         imem_fatal,
    output logic         dmem_fatal,
    output logic         halted,

    output logic         imem_ce,
    output logic         imem_we,
    output logic [10:0]  imem_addr,
    output logic [38:0]  imem_wdata,
    input  logic [38:0]  imem_rdata,

    output logic [1:0]   dmem_ce,
    output logic         dmem0_clock_enable,
    output logic [1:0]   dmem_we,
    output logic [21:0]  dmem_addr,
    output logic [77:0]  dmem_wdata,
    input  logic [77:0]  dmem_rdata,

    input  logic         cfg_mem_valid,
    input  logic         cfg_mem_dmem,
    input  logic         cfg_mem_write,
    input  logic [11:0]  cfg_mem_index,
    input  logic [38:0]  cfg_mem_wdata,
    output logic         cfg_mem_ready,
    output logic         cfg_mem_refused,
    output logic         cfg_mem_rvalid,
    output logic [38:0]  cfg_mem_rdata,

    output logic [7:0]   pb_ren,
    output logic [7:0]   pb_read_clock_enable,
    output logic [55:0]  pb_raddr,
    input  logic [511:0] pb_rdata,
    output logic [7:0]   pb_wen,
    output logic [55:0]  pb_waddr,
    output logic [511:0] pb_wdata,
    output logic [63:0]  pb_wbyte,

    input  logic         rx_wr_valid,
    input  logic [6:0]   rx_wr_row,
    input  logic [1:0]   rx_wr_flit,
    input  logic [127:0] rx_wr_data,

    input  logic         md_wr_valid,
    input  logic [6:0]   md_wr_row,
    input  logic [1:0]   md_wr_flit,
    input  logic [127:0] md_wr_data,
    output logic         md_wr_ready,

    input  logic         tx_rd_valid,
    input  logic [6:0]   tx_rd_row,
    input  logic [1:0]   tx_rd_flit,
    output logic         tx_rd_ready,
    output logic         tx_rd_rvalid,
    output logic [127:0] tx_rd_rdata,

    input  logic         ms_rd_valid,
    input  logic [6:0]   ms_rd_row,
    input  logic [1:0]   ms_rd_flit,
    output logic         ms_rd_ready,
    output logic         ms_rd_rvalid,
    output logic [127:0] ms_rd_rdata,

    input  logic [6:0]   sb_row_a,
    input  logic [6:0]   sb_row_b,
    output logic         sb_busy_a,
    output logic         sb_busy_b,

    output logic         reg_valid,
    output logic         reg_write,
    output logic [9:0]   reg_addr,
    output logic [31:0]  reg_wdata,
    input  logic         reg_ready,
    input  logic [31:0]  reg_rdata,

    input  logic         scan_en
);

    // ------------------------------------------------------------------------
    // Pipeline
    // ------------------------------------------------------------------------
    logic [7:0]  load_claim;
    logic        load_enable;
    logic        load_clock_enable;
    logic [6:0]  load_row;
    logic        store_push;
    logic [10:0] store_address;
    logic [31:0] store_data;
    logic [3:0]  store_mask;
    logic        store_full;
    logic [10:0] forward_address;
    logic [3:0]  forward_mask;
    logic [31:0] forward_data;

    pe_core u_core (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_en                (scan_en),
        .start                  (start),
        .stop                   (stop),
        .start_pc               (start_pc),
        .running                (running),
        .imem_fatal             (imem_fatal),
        .dmem_fatal             (dmem_fatal),
        .halted                 (halted),
        .imem_ce                (imem_ce),
        .imem_we                (imem_we),
        .imem_addr              (imem_addr),
        .imem_wdata             (imem_wdata),
        .imem_rdata             (imem_rdata),
        .dmem_ce                (dmem_ce),
        .dmem0_clock_enable     (dmem0_clock_enable),
        .dmem_we                (dmem_we),
        .dmem_addr              (dmem_addr),
        .dmem_wdata             (dmem_wdata),
        .dmem_rdata             (dmem_rdata),
        .cfg_mem_valid          (cfg_mem_valid),
        .cfg_mem_dmem           (cfg_mem_dmem),
        .cfg_mem_write          (cfg_mem_write),
        .cfg_mem_index          (cfg_mem_index),
        .cfg_mem_wdata          (cfg_mem_wdata),
        .cfg_mem_ready          (cfg_mem_ready),
        .cfg_mem_refused        (cfg_mem_refused),
        .cfg_mem_rvalid         (cfg_mem_rvalid),
        .cfg_mem_rdata          (cfg_mem_rdata),
        .pbuf_load_claim        (load_claim),
        .pbuf_load_enable       (load_enable),
        .pbuf_load_clock_enable (load_clock_enable),
        .pbuf_load_row          (load_row),
        .pbuf_rdata             (pb_rdata),
        .store_push             (store_push),
        .store_address          (store_address),
        .store_data             (store_data),
        .store_mask             (store_mask),
        .store_full             (store_full),
        .forward_address        (forward_address),
        .forward_mask           (forward_mask),
        .forward_data           (forward_data),
        .reg_valid              (reg_valid),
        .reg_write              (reg_write),
        .reg_addr               (reg_addr),
        .reg_wdata              (reg_wdata),
        .reg_ready              (reg_ready),
        .reg_rdata              (reg_rdata)
    );

    // ------------------------------------------------------------------------
    // Store buffer
    // ------------------------------------------------------------------------
    logic        head_valid;
    logic [2:0]  head_macro;
    logic [6:0]  head_row;
    logic [63:0] head_wdata;
    logic [7:0]  head_wbyte;
    logic        drain;

    pbuf_store_buffer u_store_buffer (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .push           (store_push),
        .push_address   (store_address),
        .push_data      (store_data),
        .push_mask      (store_mask),
        .full           (store_full),
        .head_valid     (head_valid),
        .head_macro     (head_macro),
        .head_row       (head_row),
        .head_wdata     (head_wdata),
        .head_wbyte     (head_wbyte),
        .drain          (drain),
        .lookup_address (forward_address),
        .forward_mask   (forward_mask),
        .forward_data   (forward_data),
        .row_a          (sb_row_a),
        .row_b          (sb_row_b),
        .busy_a         (sb_busy_a),
        .busy_b         (sb_busy_b)
    );

    // ------------------------------------------------------------------------
    // Macro arbitration
    // ------------------------------------------------------------------------
    pbuf_arbiter u_arbiter (
        .clk                  (clk),
        .rst_n                (rst_n),
        .load_claim           (load_claim),
        .load_enable          (load_enable),
        .load_clock_enable    (load_clock_enable),
        .load_row             (load_row),
        .tx_rd_valid          (tx_rd_valid),
        .tx_rd_row            (tx_rd_row),
        .tx_rd_flit           (tx_rd_flit),
        .tx_rd_ready          (tx_rd_ready),
        .tx_rd_rvalid         (tx_rd_rvalid),
        .tx_rd_rdata          (tx_rd_rdata),
        .ms_rd_valid          (ms_rd_valid),
        .ms_rd_row            (ms_rd_row),
        .ms_rd_flit           (ms_rd_flit),
        .ms_rd_ready          (ms_rd_ready),
        .ms_rd_rvalid         (ms_rd_rvalid),
        .ms_rd_rdata          (ms_rd_rdata),
        .rx_wr_valid          (rx_wr_valid),
        .rx_wr_row            (rx_wr_row),
        .rx_wr_flit           (rx_wr_flit),
        .rx_wr_data           (rx_wr_data),
        .md_wr_valid          (md_wr_valid),
        .md_wr_row            (md_wr_row),
        .md_wr_flit           (md_wr_flit),
        .md_wr_data           (md_wr_data),
        .md_wr_ready          (md_wr_ready),
        .store_valid          (head_valid),
        .store_macro          (head_macro),
        .store_row            (head_row),
        .store_wdata          (head_wdata),
        .store_wbyte          (head_wbyte),
        .store_drain          (drain),
        .pb_ren               (pb_ren),
        .pb_read_clock_enable (pb_read_clock_enable),
        .pb_raddr             (pb_raddr),
        .pb_rdata             (pb_rdata),
        .pb_wen               (pb_wen),
        .pb_waddr             (pb_waddr),
        .pb_wdata             (pb_wdata),
        .pb_wbyte             (pb_wbyte)
    );

endmodule
