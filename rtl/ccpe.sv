// ============================================================================
// ccpe.sv : coherence protocol engine top level
// ============================================================================
module ccpe #(
    parameter int TXN_ENTRIES = 16
) (
    // North, router link
    input  logic         net_rx_valid,
    output logic         net_rx_ready,
    input  logic [1:0]   net_rx_vc,
    input  logic [127:0] net_rx_flit,
    output logic [2:0]   net_rx_credit,
    output logic         net_tx_valid,
    input  logic         net_tx_ready,
    output logic [1:0]   net_tx_vc,
    output logic [127:0] net_tx_flit,
    input  logic [2:0]   net_tx_credit,
    output logic         net_link_up,
    input  logic         net_peer_up,

    // South, memory controller link
    output logic         mem_req_valid,
    input  logic         mem_req_ready,
    output logic [127:0] mem_req_data,
    input  logic         mem_rsp_valid,
    output logic         mem_rsp_ready,
    input  logic [127:0] mem_rsp_data,
    output logic         mem_link_up,
    input  logic         mem_peer_up,

    // West, clock, reset, scan and BIST
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,
    input  logic         bist_mode,
    output logic         bist_done,
    output logic         bist_fail
);

    // ========================================================================
    // Reset tree
    // ========================================================================
    localparam int RESET_PE    = 0;
    localparam int RESET_DIR   = 1;
    localparam int RESET_TXN   = 2;
    localparam int RESET_NI_RX = 3;
    localparam int RESET_NI_TX = 4;
    localparam int RESET_MIF   = 5;
    localparam int RESET_CFG   = 6;
    localparam int RESET_REGS  = 7;

    logic [7:0] unit_rst_n;
    logic       bist_rst_n;
    logic       bist_enable;
    logic       bist_enable_next;

    ccpe_reset #(
        .UNITS (8)
    ) u_reset (
        .clk              (clk),
        .rst_n            (rst_n),
        .bist_mode        (bist_mode),
        .unit_rst_n       (unit_rst_n),
        .bist_rst_n       (bist_rst_n),
        .bist_enable      (bist_enable),
        .bist_enable_next (bist_enable_next)
    );

    // Scan chains are stitched in the layout flow
    assign scan_out = '0;

    // ========================================================================
    // Internal nets
    // ========================================================================
    // Configuration state
    logic [5:0]   node;
    logic [3:0]   epoch;
    logic [5:0]   status;
    logic         net_link_ok;
    logic         mem_link_ok;

    // Engine control
    logic         pe_start;
    logic         pe_stop;
    logic [12:0]  pe_start_pc;
    logic         pe_running;
    logic         pe_imem_fatal;
    logic         pe_dmem_fatal;
    logic         pe_halted;

    // Instruction and data memories
    logic         imem_ce;
    logic         imem_we;
    logic [10:0]  imem_addr;
    logic [38:0]  imem_wdata;
    logic [38:0]  imem_rdata;
    logic [1:0]   dmem_ce;
    logic         dmem0_clock_enable;
    logic [1:0]   dmem_we;
    logic [21:0]  dmem_addr;
    logic [77:0]  dmem_wdata;
    logic [77:0]  dmem_rdata;

    // Configuration memory access
    logic         cfg_mem_valid;
    logic         cfg_mem_dmem;
    logic         cfg_mem_write;
    logic [11:0]  cfg_mem_index;
    logic [38:0]  cfg_mem_wdata;
    logic         cfg_mem_ready;
    logic         cfg_mem_refused;
    logic         cfg_mem_rvalid;
    logic [38:0]  cfg_mem_rdata;

    // Packet-buffer macros
    logic [7:0]   pb_ren;
    logic [7:0]   pb_read_clock_enable;
    logic [55:0]  pb_raddr;
    logic [511:0] pb_rdata;
    logic [7:0]   pb_wen;
    logic [55:0]  pb_waddr;
    logic [511:0] pb_wdata;
    logic [63:0]  pb_wbyte;

    // Packet-buffer access ports
    logic         rx_wr_valid;
    logic [6:0]   rx_wr_row;
    logic [1:0]   rx_wr_flit;
    logic [127:0] rx_wr_data;
    logic         md_wr_valid;
    logic [6:0]   md_wr_row;
    logic [1:0]   md_wr_flit;
    logic [127:0] md_wr_data;
    logic         md_wr_ready;
    logic         tx_rd_valid;
    logic [6:0]   tx_rd_row;
    logic [1:0]   tx_rd_flit;
    logic         tx_rd_ready;
    logic         tx_rd_rvalid;
    logic [127:0] tx_rd_rdata;
    logic         ms_rd_valid;
    logic [6:0]   ms_rd_row;
    logic [1:0]   ms_rd_flit;
    logic         ms_rd_ready;
    logic         ms_rd_rvalid;
    logic [127:0] ms_rd_rdata;
    logic [6:0]   sb_row_a;
    logic [6:0]   sb_row_b;
    logic         sb_busy_a;
    logic         sb_busy_b;

    // Engine register bus
    logic         reg_valid;
    logic         reg_write;
    logic [9:0]   reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ready;
    logic [31:0]  reg_rdata;

    // Directory macros
    logic [3:0]   dir_mac_ce;
    logic [3:0]   dir_mac_we;
    logic [31:0]  dir_mac_addr;
    logic [255:0] dir_mac_wdata;
    logic [255:0] dir_mac_rdata;

    // Directory ports
    logic         dir_ready;
    logic         q_valid;
    logic         q_ready;
    logic [2:0]   q_id;
    logic         q_write;
    logic [31:0]  q_key;
    logic         fp_valid;
    logic         fp_ready;
    logic [2:0]   fp_id;
    logic [31:0]  fp_key;
    logic [2:0]   fp_order;
    logic         df_valid;
    logic [3:0]   query_places;
    logic [2:0]   df_id;
    logic         df_write;
    logic [31:0]  tm_key;
    logic         tm_hit;
    logic         cmd_valid;
    logic         cmd_ready;
    logic [1:0]   cmd_op;
    logic         cmd_cfg;
    logic [31:0]  cmd_key;
    logic [1:0]   cmd_way;
    logic [2:0]   cmd_state;
    logic [5:0]   cmd_owner;
    logic [15:0]  cmd_sharers;
    logic [7:0]   cmd_set;
    logic [63:0]  cmd_raw;
    logic         res_valid;
    logic         res_cfg;
    logic         res_hit;
    logic [1:0]   res_way;
    logic         res_uncorrectable;
    logic [3:0]   res_live;
    logic [95:0]  res_tags;
    logic [11:0]  res_states;
    logic [23:0]  res_owners;
    logic [63:0]  res_sharers;
    logic [63:0]  res_raw;
    logic         dir_writes_pending;
    logic         dir_fatal;

    // Configuration directory requests
    logic         cfg_dir_valid;
    logic         cfg_dir_ready;
    logic         cfg_dir_write;
    logic [1:0]   cfg_dir_way;
    logic [7:0]   cfg_dir_set;
    logic [63:0]  cfg_dir_raw;

    // Transaction table
    logic         txn_alloc_pop;
    logic         txn_alloc_valid;
    logic [5:0]   txn_alloc_entry;
    logic         txn_open_valid;
    logic [5:0]   txn_open_entry;
    logic [31:0]  txn_open_key;
    logic         txn_close_valid;
    logic [5:0]   txn_close_entry;
    logic [31:0]  txn_match_key;
    logic         txn_match_hit;
    logic [5:0]   txn_match_entry;
    logic         arm_valid;
    logic [5:0]   arm_entry;
    logic [6:0]   arm_count;
    logic         ack_valid;
    logic [5:0]   ack_entry;
    logic [3:0]   ack_epoch;
    logic         ack_dropped;
    logic [1:0]   done_valid;
    logic [1:0]   done_ready;
    logic [11:0]  done_entry;
    logic [5:0]   stat_entry;
    logic         stat_armed;
    logic [6:0]   stat_count;

    // Network receive to the engine registers
    logic         rx_alloc_valid;
    logic [1:0]   rx_alloc_pool;
    logic [6:0]   rx_alloc_row;
    logic         rx_alloc_ok;
    logic [1:0]   rx_free_valid;
    logic [13:0]  rx_free_row;
    logic [17:0]  pool_free_count;
    logic [8:0]   pool_freed;
    logic         rx_event_valid;
    logic [1:0]   rx_event_class;
    logic [6:0]   rx_event_hrow;
    logic [6:0]   rx_event_drow;
    logic         rx_event_data;

    // Configuration packets
    logic         cfg_pkt_valid;
    logic         cfg_pkt_ready;
    logic [127:0] cfg_pkt_flit;
    logic         cfg_rsp_valid;
    logic         cfg_rsp_ready;
    logic [127:0] cfg_rsp_flit;

    // Transmit queues
    logic [2:0]   txq_valid;
    logic [50:0]  txq_data;
    logic [2:0]   txq_take;
    logic [2:0]   txq_done;
    logic         txq_rewind;
    logic [50:0]  txq_oldest;
    logic         tx_free_valid;
    logic [6:0]   tx_free_row;

    // Memory interface
    logic         memq_valid;
    logic [16:0]  memq_data;
    logic         memq_take;
    logic         memq_done;
    logic         memq_rewind;
    logic [16:0]  memq_oldest;
    logic         memq_first;
    logic [2:0]   memq_taken;
    logic [2:0]   memq_written;
    logic         mem_free_valid;
    logic [6:0]   mem_free_row;
    logic         mem_event_valid;
    logic         mem_event_room;
    logic         mem_unwritten;
    logic [6:0]   mem_event_row;
    logic [7:0]   qid_live;
    logic [7:0]   qid_tags;
    logic [255:0] qid_keys;
    logic         reply_valid;
    logic [2:0]   reply_qid;
    logic         read_dropped;
    logic         reply_dropped;

    // BIST
    logic [14:0]  collar_pass;
    logic [14:0]  bist_pass;
    logic         bist_ended;
    logic         ram2048_clear;
    logic         ram2048_ce;
    logic         ram2048_we;
    logic [10:0]  ram2048_addr;
    logic         ram2048_data;
    logic         ram2048_compare;
    logic         ram2048_expect;
    logic         ram256_clear;
    logic         ram256_ce;
    logic         ram256_we;
    logic [7:0]   ram256_addr;
    logic         ram256_data;
    logic         ram256_compare;
    logic         ram256_expect;
    logic         ram128_clear;
    logic         ram128_ce;
    logic [1:0]   ram128_we;
    logic [6:0]   ram128_addr;
    logic [1:0]   ram128_data;
    logic         ram128_compare;
    logic [1:0]   ram128_expect;

    // ========================================================================
    // Network interface
    // ========================================================================
    ni_rx u_ni_rx (
        .clk             (clk),
        .rst_n           (unit_rst_n[RESET_NI_RX]),
        .net_rx_valid    (net_rx_valid),
        .net_rx_ready    (net_rx_ready),
        .net_rx_vc       (net_rx_vc),
        .net_rx_flit     (net_rx_flit),
        .net_rx_credit   (net_rx_credit),
        .net_link_up     (net_link_up),
        .net_peer_up     (net_peer_up),
        .dir_ready       (dir_ready),
        .link_ok         (net_link_ok),
        .cfg_valid       (cfg_pkt_valid),
        .cfg_ready       (cfg_pkt_ready),
        .cfg_flit        (cfg_pkt_flit),
        .ack_valid       (ack_valid),
        .ack_entry       (ack_entry),
        .ack_epoch       (ack_epoch),
        .alloc_valid     (rx_alloc_valid),
        .alloc_pool      (rx_alloc_pool),
        .alloc_row       (rx_alloc_row),
        .alloc_ok        (rx_alloc_ok),
        .free_valid      (rx_free_valid),
        .free_row        (rx_free_row),
        .pool_free_count (pool_free_count),
        .pool_freed      (pool_freed),
        .wr_valid        (rx_wr_valid),
        .wr_row          (rx_wr_row),
        .wr_flit         (rx_wr_flit),
        .wr_data         (rx_wr_data),
        .event_valid     (rx_event_valid),
        .event_class     (rx_event_class),
        .event_hrow      (rx_event_hrow),
        .event_drow      (rx_event_drow),
        .event_data      (rx_event_data)
    );

    ni_tx u_ni_tx (
        .clk           (clk),
        .rst_n         (unit_rst_n[RESET_NI_TX]),
        .scan_en       (scan_en),
        .net_tx_valid  (net_tx_valid),
        .net_tx_ready  (net_tx_ready),
        .net_tx_vc     (net_tx_vc),
        .net_tx_flit   (net_tx_flit),
        .net_tx_credit (net_tx_credit),
        .link_ok       (net_link_ok),
        .peer_up       (net_peer_up),
        .node          (node),
        .cmd_valid     (txq_valid),
        .cmd_data      (txq_data),
        .cmd_take      (txq_take),
        .cmd_done      (txq_done),
        .cmd_rewind    (txq_rewind),
        .cmd_oldest    (txq_oldest),
        .rsp_valid     (cfg_rsp_valid),
        .rsp_flit      (cfg_rsp_flit),
        .rsp_ready     (cfg_rsp_ready),
        .rd_valid      (tx_rd_valid),
        .rd_row        (tx_rd_row),
        .rd_flit       (tx_rd_flit),
        .rd_ready      (tx_rd_ready),
        .rd_rvalid     (tx_rd_rvalid),
        .rd_rdata      (tx_rd_rdata),
        .arm_valid     (arm_valid),
        .arm_entry     (arm_entry),
        .arm_count     (arm_count),
        .free_valid    (tx_free_valid),
        .free_row      (tx_free_row)
    );

    // ========================================================================
    // Memory interface
    // ========================================================================
    mif_rx u_mif_rx (
        .clk           (clk),
        .rst_n         (unit_rst_n[RESET_MIF]),
        .scan_en       (scan_en),
        .mem_rsp_valid (mem_rsp_valid),
        .mem_rsp_ready (mem_rsp_ready),
        .mem_rsp_data  (mem_rsp_data),
        .mem_link_up   (mem_link_up),
        .mem_peer_up   (mem_peer_up),
        .dir_ready     (dir_ready),
        .epoch         (epoch),
        .link_ok       (mem_link_ok),
        .wr_valid      (md_wr_valid),
        .wr_row        (md_wr_row),
        .wr_flit       (md_wr_flit),
        .wr_data       (md_wr_data),
        .wr_ready      (md_wr_ready),
        .event_valid   (mem_event_valid),
        .event_room    (mem_event_room),
        .event_row     (mem_event_row),
        .unwritten     (mem_unwritten),
        .q_valid       (q_valid),
        .q_ready       (q_ready),
        .q_id          (q_id),
        .q_write       (q_write),
        .q_key         (q_key),
        .fp_taken      (fp_valid && fp_ready),
        .df_taken      (df_valid),
        .reply_valid   (reply_valid),
        .reply_qid     (reply_qid),
        .qid_live      (qid_live),
        .qid_tags      (qid_tags),
        .qid_keys      (qid_keys),
        .read_dropped  (read_dropped)
    );

    mif_tx u_mif_tx (
        .clk           (clk),
        .rst_n         (unit_rst_n[RESET_MIF]),
        .scan_en       (scan_en),
        .mem_req_valid (mem_req_valid),
        .mem_req_ready (mem_req_ready),
        .mem_req_data  (mem_req_data),
        .link_ok       (mem_link_ok),
        .peer_up       (mem_peer_up),
        .epoch         (epoch),
        .cmd_valid     (memq_valid),
        .cmd_data      (memq_data),
        .cmd_take      (memq_take),
        .cmd_done      (memq_done),
        .cmd_rewind    (memq_rewind),
        .cmd_oldest    (memq_oldest),
        .cmd_first     (memq_first),
        .cmd_taken     (memq_taken),
        .fp_valid      (fp_valid),
        .fp_ready      (fp_ready),
        .fp_id         (fp_id),
        .fp_key        (fp_key),
        .fp_order      (fp_order),
        .qid_live      (qid_live),
        .qid_tags      (qid_tags),
        .qid_keys      (qid_keys),
        .reply_valid   (reply_valid),
        .reply_qid     (reply_qid),
        .reply_dropped (reply_dropped),
        .rd_valid      (ms_rd_valid),
        .rd_row        (ms_rd_row),
        .rd_flit       (ms_rd_flit),
        .rd_ready      (ms_rd_ready),
        .rd_rvalid     (ms_rd_rvalid),
        .rd_rdata      (ms_rd_rdata),
        .free_valid    (mem_free_valid),
        .free_row      (mem_free_row)
    );

    // ========================================================================
    // Configuration
    // ========================================================================
    cfg_unit u_cfg (
        .clk           (clk),
        .rst_n         (unit_rst_n[RESET_CFG]),
        .pkt_valid     (cfg_pkt_valid),
        .pkt_ready     (cfg_pkt_ready),
        .pkt_flit      (cfg_pkt_flit),
        .rsp_valid     (cfg_rsp_valid),
        .rsp_ready     (cfg_rsp_ready),
        .rsp_flit      (cfg_rsp_flit),
        .node          (node),
        .epoch         (epoch),
        .status        (status),
        .start         (pe_start),
        .stop          (pe_stop),
        .start_pc      (pe_start_pc),
        .running       (pe_running),
        .imem_fatal    (pe_imem_fatal),
        .dmem_fatal    (pe_dmem_fatal),
        .halted        (pe_halted),
        .dir_fatal     (dir_fatal),
        .dir_ready     (dir_ready),
        .ack_dropped   (ack_dropped),
        .read_dropped  (read_dropped),
        .reply_dropped (reply_dropped),
        .bist_pass     (bist_pass),
        .bist_ended    (bist_ended),
        .mem_valid     (cfg_mem_valid),
        .mem_dmem      (cfg_mem_dmem),
        .mem_write     (cfg_mem_write),
        .mem_index     (cfg_mem_index),
        .mem_wdata     (cfg_mem_wdata),
        .mem_ready     (cfg_mem_ready),
        .mem_refused   (cfg_mem_refused),
        .mem_rvalid    (cfg_mem_rvalid),
        .mem_rdata     (cfg_mem_rdata),
        .dir_valid     (cfg_dir_valid),
        .dir_accept    (cfg_dir_ready),
        .dir_write     (cfg_dir_write),
        .dir_way       (cfg_dir_way),
        .dir_set       (cfg_dir_set),
        .dir_raw       (cfg_dir_raw),
        .dir_res_valid (res_valid && res_cfg),
        .dir_res_raw   (res_raw)
    );

    // ========================================================================
    // Engine registers
    // ========================================================================
    pe_regs #(
        .TXN_ENTRIES (TXN_ENTRIES)
    ) u_regs (
        .clk               (clk),
        .rst_n             (unit_rst_n[RESET_REGS]),
        .scan_en           (scan_en),
        .reg_valid         (reg_valid),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ready         (reg_ready),
        .reg_rdata         (reg_rdata),
        .node              (node),
        .epoch             (epoch),
        .status            (status),
        .sb_row_a          (sb_row_a),
        .sb_row_b          (sb_row_b),
        .sb_busy_a         (sb_busy_a),
        .sb_busy_b         (sb_busy_b),
        .rx_event_valid    (rx_event_valid),
        .rx_event_class    (rx_event_class),
        .rx_event_hrow     (rx_event_hrow),
        .rx_event_drow     (rx_event_drow),
        .rx_event_data     (rx_event_data),
        .mem_event_valid   (mem_event_valid),
        .mem_event_room    (mem_event_room),
        .mem_unwritten     (mem_unwritten),
        .mem_event_row     (mem_event_row),
        .done_valid        (done_valid),
        .done_ready        (done_ready),
        .done_entry        (done_entry),
        .df_valid          (df_valid && mem_link_ok),
        .query_places      (query_places),
        .df_id             (df_id),
        .df_write          (df_write),
        .qid_tags          (qid_tags),
        .qid_keys          (qid_keys),
        .txq_valid         (txq_valid),
        .txq_data          (txq_data),
        .txq_take          (txq_take),
        .txq_done          (txq_done),
        .txq_rewind        (txq_rewind),
        .txq_oldest        (txq_oldest),
        .memq_valid        (memq_valid),
        .memq_data         (memq_data),
        .memq_take         (memq_take),
        .memq_done         (memq_done),
        .memq_rewind       (memq_rewind),
        .memq_oldest       (memq_oldest),
        .memq_first        (memq_first),
        .memq_taken        (memq_taken),
        .memq_written      (memq_written),
        .rx_alloc_valid    (rx_alloc_valid),
        .rx_alloc_pool     (rx_alloc_pool),
        .rx_alloc_row      (rx_alloc_row),
        .rx_alloc_ok       (rx_alloc_ok),
        .rx_free_valid     (rx_free_valid),
        .rx_free_row       (rx_free_row),
        .tx_free_valid     (tx_free_valid),
        .tx_free_row       (tx_free_row),
        .mem_free_valid    (mem_free_valid),
        .mem_free_row      (mem_free_row),
        .pool_free_count   (pool_free_count),
        .pool_freed        (pool_freed),
        .txn_alloc_pop     (txn_alloc_pop),
        .txn_alloc_valid   (txn_alloc_valid),
        .txn_alloc_entry   (txn_alloc_entry),
        .txn_open_valid    (txn_open_valid),
        .txn_open_entry    (txn_open_entry),
        .txn_open_key      (txn_open_key),
        .txn_close_valid   (txn_close_valid),
        .txn_close_entry   (txn_close_entry),
        .txn_match_key     (txn_match_key),
        .txn_match_hit     (txn_match_hit),
        .txn_match_entry   (txn_match_entry),
        .txn_stat_entry    (stat_entry),
        .txn_stat_armed    (stat_armed),
        .txn_stat_count    (stat_count),
        .cmd_valid         (cmd_valid),
        .cmd_ready         (cmd_ready),
        .cmd_op            (cmd_op),
        .cmd_cfg           (cmd_cfg),
        .cmd_key           (cmd_key),
        .cmd_way           (cmd_way),
        .cmd_state         (cmd_state),
        .cmd_owner         (cmd_owner),
        .cmd_sharers       (cmd_sharers),
        .cmd_set           (cmd_set),
        .cmd_raw           (cmd_raw),
        .cfg_dir_valid     (cfg_dir_valid),
        .cfg_dir_ready     (cfg_dir_ready),
        .cfg_dir_write     (cfg_dir_write),
        .cfg_dir_way       (cfg_dir_way),
        .cfg_dir_set       (cfg_dir_set),
        .cfg_dir_raw       (cfg_dir_raw),
        .res_valid         (res_valid),
        .res_cfg           (res_cfg),
        .res_hit           (res_hit),
        .res_way           (res_way),
        .res_uncorrectable (res_uncorrectable),
        .res_live          (res_live),
        .res_tags          (res_tags),
        .res_states        (res_states),
        .res_owners        (res_owners),
        .res_sharers       (res_sharers),
        .writes_pending    (dir_writes_pending)
    );

    // ========================================================================
    // Protocol engine and packet buffer
    // ========================================================================
    pe_top u_pe (
        .clk                  (clk),
        .rst_n                (unit_rst_n[RESET_PE]),
        .start                (pe_start),
        .stop                 (pe_stop),
        .start_pc             (pe_start_pc),
        .running              (pe_running),
        .imem_fatal           (pe_imem_fatal),
        .dmem_fatal           (pe_dmem_fatal),
        .halted               (pe_halted),
        .imem_ce              (imem_ce),
        .imem_we              (imem_we),
        .imem_addr            (imem_addr),
        .imem_wdata           (imem_wdata),
        .imem_rdata           (imem_rdata),
        .dmem_ce              (dmem_ce),
        .dmem0_clock_enable   (dmem0_clock_enable),
        .dmem_we              (dmem_we),
        .dmem_addr            (dmem_addr),
        .dmem_wdata           (dmem_wdata),
        .dmem_rdata           (dmem_rdata),
        .cfg_mem_valid        (cfg_mem_valid),
        .cfg_mem_dmem         (cfg_mem_dmem),
        .cfg_mem_write        (cfg_mem_write),
        .cfg_mem_index        (cfg_mem_index),
        .cfg_mem_wdata        (cfg_mem_wdata),
        .cfg_mem_ready        (cfg_mem_ready),
        .cfg_mem_refused      (cfg_mem_refused),
        .cfg_mem_rvalid       (cfg_mem_rvalid),
        .cfg_mem_rdata        (cfg_mem_rdata),
        .pb_ren               (pb_ren),
        .pb_read_clock_enable (pb_read_clock_enable),
        .pb_raddr             (pb_raddr),
        .pb_rdata             (pb_rdata),
        .pb_wen               (pb_wen),
        .pb_waddr             (pb_waddr),
        .pb_wdata             (pb_wdata),
        .pb_wbyte             (pb_wbyte),
        .rx_wr_valid          (rx_wr_valid),
        .rx_wr_row            (rx_wr_row),
        .rx_wr_flit           (rx_wr_flit),
        .rx_wr_data           (rx_wr_data),
        .md_wr_valid          (md_wr_valid),
        .md_wr_row            (md_wr_row),
        .md_wr_flit           (md_wr_flit),
        .md_wr_data           (md_wr_data),
        .md_wr_ready          (md_wr_ready),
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
        .sb_row_a             (sb_row_a),
        .sb_row_b             (sb_row_b),
        .sb_busy_a            (sb_busy_a),
        .sb_busy_b            (sb_busy_b),
        .reg_valid            (reg_valid),
        .reg_write            (reg_write),
        .reg_addr             (reg_addr),
        .reg_wdata            (reg_wdata),
        .reg_ready            (reg_ready),
        .reg_rdata            (reg_rdata),
        .scan_en              (scan_en)
    );

    // ========================================================================
    // Directory and transaction table
    // ========================================================================
    dir_top u_dir (
        .clk               (clk),
        .rst_n             (unit_rst_n[RESET_DIR]),
        .mac_ce            (dir_mac_ce),
        .mac_we            (dir_mac_we),
        .mac_addr          (dir_mac_addr),
        .mac_wdata         (dir_mac_wdata),
        .mac_rdata         (dir_mac_rdata),
        .ready             (dir_ready),
        .q_valid           (q_valid),
        .q_ready           (q_ready),
        .q_id              (q_id),
        .q_write           (q_write),
        .q_key             (q_key),
        .fp_valid          (fp_valid),
        .fp_ready          (fp_ready),
        .fp_id             (fp_id),
        .fp_key            (fp_key),
        .fp_order          (fp_order),
        .memq_written      (memq_written),
        .df_valid          (df_valid),
        .query_places      (query_places),
        .link_ok           (mem_link_ok),
        .df_id             (df_id),
        .df_write          (df_write),
        .df_key            (),
        .tm_key            (tm_key),
        .tm_hit            (tm_hit),
        .cmd_valid         (cmd_valid),
        .cmd_ready         (cmd_ready),
        .cmd_op            (cmd_op),
        .cmd_cfg           (cmd_cfg),
        .cmd_key           (cmd_key),
        .cmd_way           (cmd_way),
        .cmd_state         (cmd_state),
        .cmd_owner         (cmd_owner),
        .cmd_sharers       (cmd_sharers),
        .cmd_set           (cmd_set),
        .cmd_raw           (cmd_raw),
        .res_valid         (res_valid),
        .res_cfg           (res_cfg),
        .res_hit           (res_hit),
        .res_way           (res_way),
        .res_uncorrectable (res_uncorrectable),
        .res_live          (res_live),
        .res_tags          (res_tags),
        .res_states        (res_states),
        .res_owners        (res_owners),
        .res_sharers       (res_sharers),
        .res_raw           (res_raw),
        .writes_pending    (dir_writes_pending),
        .fatal             (dir_fatal)
    );

    txn_table #(
        .ENTRIES (TXN_ENTRIES)
    ) u_txn (
        .clk         (clk),
        .rst_n       (unit_rst_n[RESET_TXN]),
        .alloc_pop   (txn_alloc_pop),
        .alloc_valid (txn_alloc_valid),
        .alloc_entry (txn_alloc_entry),
        .open_valid  (txn_open_valid),
        .open_entry  (txn_open_entry),
        .open_key    (txn_open_key),
        .close_valid (txn_close_valid),
        .close_entry (txn_close_entry),
        .m0_key      (tm_key),
        .m0_hit      (tm_hit),
        .m1_key      (txn_match_key),
        .m1_hit      (txn_match_hit),
        .m1_entry    (txn_match_entry),
        .arm_valid   (arm_valid),
        .arm_entry   (arm_entry),
        .arm_count   (arm_count),
        .ack_valid   (ack_valid),
        .ack_entry   (ack_entry),
        .ack_epoch   (ack_epoch),
        .epoch       (epoch),
        .ack_dropped (ack_dropped),
        .done_valid  (done_valid),
        .done_ready  (done_ready),
        .done_entry  (done_entry),
        .stat_entry  (stat_entry),
        .stat_armed  (stat_armed),
        .stat_count  (stat_count),
        .scan_en     (scan_en)
    );

    // ========================================================================
    // Memory BIST
    // ========================================================================
    mbist_top u_mbist (
        .clk             (clk),
        .rst_n           (bist_rst_n),
        .bist_mode       (bist_enable),
        .scan_en         (scan_en),
        .pass            (collar_pass),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .bist_ended      (bist_ended),
        .bist_pass       (bist_pass),
        .ram2048_clear   (ram2048_clear),
        .ram2048_ce      (ram2048_ce),
        .ram2048_we      (ram2048_we),
        .ram2048_addr    (ram2048_addr),
        .ram2048_data    (ram2048_data),
        .ram2048_compare (ram2048_compare),
        .ram2048_expect  (ram2048_expect),
        .ram256_clear    (ram256_clear),
        .ram256_ce       (ram256_ce),
        .ram256_we       (ram256_we),
        .ram256_addr     (ram256_addr),
        .ram256_data     (ram256_data),
        .ram256_compare  (ram256_compare),
        .ram256_expect   (ram256_expect),
        .ram128_clear    (ram128_clear),
        .ram128_ce       (ram128_ce),
        .ram128_we       (ram128_we),
        .ram128_addr     (ram128_addr),
        .ram128_data     (ram128_data),
        .ram128_compare  (ram128_compare),
        .ram128_expect   (ram128_expect)
    );

    // ========================================================================
    // Instruction and data memories
    // ========================================================================
    sram_2048x39 u_imem (
        .clk          (clk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .ce           (imem_ce),
        .clock_enable (imem_ce),
        .we           (imem_we),
        .addr         (imem_addr),
        .wdata        (imem_wdata),
        .rdata        (imem_rdata),
        .bist_mode    (bist_enable),
        .bist_clear   (ram2048_clear),
        .bist_ce      (ram2048_ce),
        .bist_we      (ram2048_we),
        .bist_addr    (ram2048_addr),
        .bist_data    (ram2048_data),
        .bist_compare (ram2048_compare),
        .bist_expect  (ram2048_expect),
        .bist_pass    (collar_pass[0])
    );

    sram_2048x39 u_dmem0 (
        .clk          (clk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .ce           (dmem_ce[0]),
        .clock_enable (dmem0_clock_enable),
        .we           (dmem_we[0]),
        .addr         (dmem_addr[10:0]),
        .wdata        (dmem_wdata[38:0]),
        .rdata        (dmem_rdata[38:0]),
        .bist_mode    (bist_enable),
        .bist_clear   (ram2048_clear),
        .bist_ce      (ram2048_ce),
        .bist_we      (ram2048_we),
        .bist_addr    (ram2048_addr),
        .bist_data    (ram2048_data),
        .bist_compare (ram2048_compare),
        .bist_expect  (ram2048_expect),
        .bist_pass    (collar_pass[1])
    );

    sram_2048x39 u_dmem1 (
        .clk          (clk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .ce           (dmem_ce[1]),
        .clock_enable (dmem_ce[1]),
        .we           (dmem_we[1]),
        .addr         (dmem_addr[21:11]),
        .wdata        (dmem_wdata[77:39]),
        .rdata        (dmem_rdata[77:39]),
        .bist_mode    (bist_enable),
        .bist_clear   (ram2048_clear),
        .bist_ce      (ram2048_ce),
        .bist_we      (ram2048_we),
        .bist_addr    (ram2048_addr),
        .bist_data    (ram2048_data),
        .bist_compare (ram2048_compare),
        .bist_expect  (ram2048_expect),
        .bist_pass    (collar_pass[2])
    );

    // ========================================================================
    // Directory ways
    // ========================================================================
    sram_256x64 u_dir0 (
        .clk          (clk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .ce           (dir_mac_ce[0]),
        .clock_enable (dir_mac_ce[0]),
        .we           (dir_mac_we[0]),
        .addr         (dir_mac_addr[7:0]),
        .wdata        (dir_mac_wdata[63:0]),
        .rdata        (dir_mac_rdata[63:0]),
        .bist_mode    (bist_enable),
        .bist_next    (bist_enable_next),
        .bist_clear   (ram256_clear),
        .bist_ce      (ram256_ce),
        .bist_we      (ram256_we),
        .bist_addr    (ram256_addr),
        .bist_data    (ram256_data),
        .bist_compare (ram256_compare),
        .bist_expect  (ram256_expect),
        .bist_pass    (collar_pass[3])
    );

    sram_256x64 u_dir1 (
        .clk          (clk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .ce           (dir_mac_ce[1]),
        .clock_enable (dir_mac_ce[1]),
        .we           (dir_mac_we[1]),
        .addr         (dir_mac_addr[15:8]),
        .wdata        (dir_mac_wdata[127:64]),
        .rdata        (dir_mac_rdata[127:64]),
        .bist_mode    (bist_enable),
        .bist_next    (bist_enable_next),
        .bist_clear   (ram256_clear),
        .bist_ce      (ram256_ce),
        .bist_we      (ram256_we),
        .bist_addr    (ram256_addr),
        .bist_data    (ram256_data),
        .bist_compare (ram256_compare),
        .bist_expect  (ram256_expect),
        .bist_pass    (collar_pass[4])
    );

    sram_256x64 u_dir2 (
        .clk          (clk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .ce           (dir_mac_ce[2]),
        .clock_enable (dir_mac_ce[2]),
        .we           (dir_mac_we[2]),
        .addr         (dir_mac_addr[23:16]),
        .wdata        (dir_mac_wdata[191:128]),
        .rdata        (dir_mac_rdata[191:128]),
        .bist_mode    (bist_enable),
        .bist_next    (bist_enable_next),
        .bist_clear   (ram256_clear),
        .bist_ce      (ram256_ce),
        .bist_we      (ram256_we),
        .bist_addr    (ram256_addr),
        .bist_data    (ram256_data),
        .bist_compare (ram256_compare),
        .bist_expect  (ram256_expect),
        .bist_pass    (collar_pass[5])
    );

    sram_256x64 u_dir3 (
        .clk          (clk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .ce           (dir_mac_ce[3]),
        .clock_enable (dir_mac_ce[3]),
        .we           (dir_mac_we[3]),
        .addr         (dir_mac_addr[31:24]),
        .wdata        (dir_mac_wdata[255:192]),
        .rdata        (dir_mac_rdata[255:192]),
        .bist_mode    (bist_enable),
        .bist_next    (bist_enable_next),
        .bist_clear   (ram256_clear),
        .bist_ce      (ram256_ce),
        .bist_we      (ram256_we),
        .bist_addr    (ram256_addr),
        .bist_data    (ram256_data),
        .bist_compare (ram256_compare),
        .bist_expect  (ram256_expect),
        .bist_pass    (collar_pass[6])
    );

    // ========================================================================
    // Packet-buffer macros
    // ========================================================================
    sram_128x64 u_pbuf0 (
        .clk                (clk),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .ren                (pb_ren[0]),
        .read_clock_enable  (pb_read_clock_enable[0]),
        .raddr              (pb_raddr[6:0]),
        .rdata              (pb_rdata[63:0]),
        .wen                (pb_wen[0]),
        .write_clock_enable (pb_wen[0]),
        .waddr              (pb_waddr[6:0]),
        .wdata              (pb_wdata[63:0]),
        .wbyte              (pb_wbyte[7:0]),
        .bist_mode          (bist_enable),
        .bist_clear         (ram128_clear),
        .bist_ce            (ram128_ce),
        .bist_we            (ram128_we),
        .bist_addr          (ram128_addr),
        .bist_data          (ram128_data),
        .bist_compare       (ram128_compare),
        .bist_expect        (ram128_expect),
        .bist_pass          (collar_pass[7])
    );

    sram_128x64 u_pbuf1 (
        .clk                (clk),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .ren                (pb_ren[1]),
        .read_clock_enable  (pb_read_clock_enable[1]),
        .raddr              (pb_raddr[13:7]),
        .rdata              (pb_rdata[127:64]),
        .wen                (pb_wen[1]),
        .write_clock_enable (pb_wen[1]),
        .waddr              (pb_waddr[13:7]),
        .wdata              (pb_wdata[127:64]),
        .wbyte              (pb_wbyte[15:8]),
        .bist_mode          (bist_enable),
        .bist_clear         (ram128_clear),
        .bist_ce            (ram128_ce),
        .bist_we            (ram128_we),
        .bist_addr          (ram128_addr),
        .bist_data          (ram128_data),
        .bist_compare       (ram128_compare),
        .bist_expect        (ram128_expect),
        .bist_pass          (collar_pass[8])
    );

    sram_128x64 u_pbuf2 (
        .clk                (clk),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .ren                (pb_ren[2]),
        .read_clock_enable  (pb_read_clock_enable[2]),
        .raddr              (pb_raddr[20:14]),
        .rdata              (pb_rdata[191:128]),
        .wen                (pb_wen[2]),
        .write_clock_enable (pb_wen[2]),
        .waddr              (pb_waddr[20:14]),
        .wdata              (pb_wdata[191:128]),
        .wbyte              (pb_wbyte[23:16]),
        .bist_mode          (bist_enable),
        .bist_clear         (ram128_clear),
        .bist_ce            (ram128_ce),
        .bist_we            (ram128_we),
        .bist_addr          (ram128_addr),
        .bist_data          (ram128_data),
        .bist_compare       (ram128_compare),
        .bist_expect        (ram128_expect),
        .bist_pass          (collar_pass[9])
    );

    sram_128x64 u_pbuf3 (
        .clk                (clk),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .ren                (pb_ren[3]),
        .read_clock_enable  (pb_read_clock_enable[3]),
        .raddr              (pb_raddr[27:21]),
        .rdata              (pb_rdata[255:192]),
        .wen                (pb_wen[3]),
        .write_clock_enable (pb_wen[3]),
        .waddr              (pb_waddr[27:21]),
        .wdata              (pb_wdata[255:192]),
        .wbyte              (pb_wbyte[31:24]),
        .bist_mode          (bist_enable),
        .bist_clear         (ram128_clear),
        .bist_ce            (ram128_ce),
        .bist_we            (ram128_we),
        .bist_addr          (ram128_addr),
        .bist_data          (ram128_data),
        .bist_compare       (ram128_compare),
        .bist_expect        (ram128_expect),
        .bist_pass          (collar_pass[10])
    );

    sram_128x64 u_pbuf4 (
        .clk                (clk),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .ren                (pb_ren[4]),
        .read_clock_enable  (pb_read_clock_enable[4]),
        .raddr              (pb_raddr[34:28]),
        .rdata              (pb_rdata[319:256]),
        .wen                (pb_wen[4]),
        .write_clock_enable (pb_wen[4]),
        .waddr              (pb_waddr[34:28]),
        .wdata              (pb_wdata[319:256]),
        .wbyte              (pb_wbyte[39:32]),
        .bist_mode          (bist_enable),
        .bist_clear         (ram128_clear),
        .bist_ce            (ram128_ce),
        .bist_we            (ram128_we),
        .bist_addr          (ram128_addr),
        .bist_data          (ram128_data),
        .bist_compare       (ram128_compare),
        .bist_expect        (ram128_expect),
        .bist_pass          (collar_pass[11])
    );

    sram_128x64 u_pbuf5 (
        .clk                (clk),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .ren                (pb_ren[5]),
        .read_clock_enable  (pb_read_clock_enable[5]),
        .raddr              (pb_raddr[41:35]),
        .rdata              (pb_rdata[383:320]),
        .wen                (pb_wen[5]),
        .write_clock_enable (pb_wen[5]),
        .waddr              (pb_waddr[41:35]),
        .wdata              (pb_wdata[383:320]),
        .wbyte              (pb_wbyte[47:40]),
        .bist_mode          (bist_enable),
        .bist_clear         (ram128_clear),
        .bist_ce            (ram128_ce),
        .bist_we            (ram128_we),
        .bist_addr          (ram128_addr),
        .bist_data          (ram128_data),
        .bist_compare       (ram128_compare),
        .bist_expect        (ram128_expect),
        .bist_pass          (collar_pass[12])
    );

    sram_128x64 u_pbuf6 (
        .clk                (clk),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .ren                (pb_ren[6]),
        .read_clock_enable  (pb_read_clock_enable[6]),
        .raddr              (pb_raddr[48:42]),
        .rdata              (pb_rdata[447:384]),
        .wen                (pb_wen[6]),
        .write_clock_enable (pb_wen[6]),
        .waddr              (pb_waddr[48:42]),
        .wdata              (pb_wdata[447:384]),
        .wbyte              (pb_wbyte[55:48]),
        .bist_mode          (bist_enable),
        .bist_clear         (ram128_clear),
        .bist_ce            (ram128_ce),
        .bist_we            (ram128_we),
        .bist_addr          (ram128_addr),
        .bist_data          (ram128_data),
        .bist_compare       (ram128_compare),
        .bist_expect        (ram128_expect),
        .bist_pass          (collar_pass[13])
    );

    sram_128x64 u_pbuf7 (
        .clk                (clk),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .ren                (pb_ren[7]),
        .read_clock_enable  (pb_read_clock_enable[7]),
        .raddr              (pb_raddr[55:49]),
        .rdata              (pb_rdata[511:448]),
        .wen                (pb_wen[7]),
        .write_clock_enable (pb_wen[7]),
        .waddr              (pb_waddr[55:49]),
        .wdata              (pb_wdata[511:448]),
        .wbyte              (pb_wbyte[63:56]),
        .bist_mode          (bist_enable),
        .bist_clear         (ram128_clear),
        .bist_ce            (ram128_ce),
        .bist_we            (ram128_we),
        .bist_addr          (ram128_addr),
        .bist_data          (ram128_data),
        .bist_compare       (ram128_compare),
        .bist_expect        (ram128_expect),
        .bist_pass          (collar_pass[14])
    );

endmodule
