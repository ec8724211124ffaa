// ============================================================================
// xcheck_unreset_gate.v : netlist whose u_pbuf5 read gate enable has no reset
// ============================================================================
module ccpe (
    input          net_rx_valid,
    output         net_rx_ready,
    input  [1:0]   net_rx_vc,
    input  [127:0] net_rx_flit,
    output [2:0]   net_rx_credit,
    output         net_tx_valid,
    input          net_tx_ready,
    output [1:0]   net_tx_vc,
    output [127:0] net_tx_flit,
    input  [2:0]   net_tx_credit,
    output         net_link_up,
    input          net_peer_up,
    output         mem_req_valid,
    input          mem_req_ready,
    output [127:0] mem_req_data,
    input          mem_rsp_valid,
    output         mem_rsp_ready,
    input  [127:0] mem_rsp_data,
    output         mem_link_up,
    input          mem_peer_up,
    input          clk,
    input          rst_n,
    input          test_mode,
    input          scan_en,
    input  [15:0]  scan_in,
    output [15:0]  scan_out,
    input          bist_mode,
    output         bist_done,
    output         bist_fail
);

    wire low;
    wire high;
    wire read_enable_n;

    TIELOx1_ASAP7_75t_R u_tie_low (.L(low));
    TIEHIx1_ASAP7_75t_R u_tie_high (.H(high));

    // The read gate's enable flop toggles from power-up and never sees rst_n
    DFFHQNx1_ASAP7_75t_R \u_pbuf5.read_enable_reg  (.QN(read_enable_n), .D(read_enable_n), .CLK(clk));

    // Macro clock gates
    ICGx8DC_ASAP7_75t_R \u_imem.u_macro_gate  (.GCLK(), .ENA(high), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_dmem0.u_macro_gate (.GCLK(), .ENA(high), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_dmem1.u_macro_gate (.GCLK(), .ENA(high), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_dir0.u_macro_gate  (.GCLK(), .ENA(high), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_dir1.u_macro_gate  (.GCLK(), .ENA(high), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_dir2.u_macro_gate  (.GCLK(), .ENA(high), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_dir3.u_macro_gate  (.GCLK(), .ENA(high), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_pbuf0.u_read_gate  (.GCLK(), .ENA(high), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_pbuf0.u_write_gate (.GCLK(), .ENA(high), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_pbuf1.u_read_gate  (.GCLK(), .ENA(high), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_pbuf1.u_write_gate (.GCLK(), .ENA(high), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_pbuf2.u_read_gate  (.GCLK(), .ENA(high), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_pbuf2.u_write_gate (.GCLK(), .ENA(high), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_pbuf3.u_read_gate  (.GCLK(), .ENA(high), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_pbuf3.u_write_gate (.GCLK(), .ENA(high), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_pbuf4.u_read_gate  (.GCLK(), .ENA(high), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_pbuf4.u_write_gate (.GCLK(), .ENA(high), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_pbuf5.u_read_gate  (.GCLK(), .ENA(read_enable_n), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_pbuf5.u_write_gate (.GCLK(), .ENA(high), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_pbuf6.u_read_gate  (.GCLK(), .ENA(high), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_pbuf6.u_write_gate (.GCLK(), .ENA(high), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_pbuf7.u_read_gate  (.GCLK(), .ENA(high), .SE(low), .CLK(clk));
    ICGx8DC_ASAP7_75t_R \u_pbuf7.u_write_gate (.GCLK(), .ENA(high), .SE(low), .CLK(clk));

    assign net_rx_ready  = low;
    assign net_rx_credit = {3{low}};
    assign net_tx_valid  = low;
    assign net_tx_vc     = {2{low}};
    assign net_tx_flit   = {128{low}};
    assign net_link_up   = low;
    assign mem_req_valid = low;
    assign mem_req_data  = {128{low}};
    assign mem_rsp_ready = low;
    assign mem_link_up   = low;
    assign scan_out      = {16{low}};
    assign bist_done     = low;
    assign bist_fail     = low;
endmodule
