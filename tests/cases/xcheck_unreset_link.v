// ============================================================================
// xcheck_unreset_link.v : netlist whose net_link_up flop has no reset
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
    wire link_toggle_n;

    TIELOx1_ASAP7_75t_R u_tie (.L(low));

    // link flop toggles from power-up and never sees rst_n
    DFFHQNx1_ASAP7_75t_R u_link_reg (.QN(link_toggle_n), .D(link_toggle_n), .CLK(clk));
    INVx1_ASAP7_75t_SL u_link_inv (.A(link_toggle_n), .Y(net_link_up));

    assign net_rx_ready  = low;
    assign net_rx_credit = {3{low}};
    assign net_tx_valid  = low;
    assign net_tx_vc     = {2{low}};
    assign net_tx_flit   = {128{low}};
    assign mem_req_valid = low;
    assign mem_req_data  = {128{low}};
    assign mem_rsp_ready = low;
    assign mem_link_up   = low;
    assign scan_out      = {16{low}};
    assign bist_done     = low;
    assign bist_fail     = low;
endmodule
