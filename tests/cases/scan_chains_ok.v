// ============================================================================
// scan_chains_ok.v : sixteen four-flop chains, correctly stitched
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

    TIELOx1_ASAP7_75t_R u_tie (.L(low));
    wire chain0_q0;
    SDFHx1_ASAP7_75t_R \u_unit0.state_reg_0 (.QN(chain0_q0), .D(low), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
    wire chain0_q1;
    SDFHx1_ASAP7_75t_R \u_unit0.state_reg_1 (.QN(chain0_q1), .D(low), .SE(scan_en), .SI(chain0_q0), .CLK(clk));
    wire chain0_q2;
    SDFHx1_ASAP7_75t_R \u_unit0.state_reg_2 (.QN(chain0_q2), .D(low), .SE(scan_en), .SI(chain0_q1), .CLK(clk));
    wire chain0_q3;
    SDFHx1_ASAP7_75t_R \u_unit0.state_reg_3 (.QN(chain0_q3), .D(low), .SE(scan_en), .SI(chain0_q2), .CLK(clk));
    assign scan_out[0] = chain0_q3;

    wire chain1_q0;
    SDFHx1_ASAP7_75t_R \u_unit1.state_reg_0 (.QN(chain1_q0), .D(low), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
    wire chain1_q1;
    SDFHx1_ASAP7_75t_R \u_unit1.state_reg_1 (.QN(chain1_q1), .D(low), .SE(scan_en), .SI(chain1_q0), .CLK(clk));
    wire chain1_q2;
    SDFHx1_ASAP7_75t_R \u_unit1.state_reg_2 (.QN(chain1_q2), .D(low), .SE(scan_en), .SI(chain1_q1), .CLK(clk));
    wire chain1_q3;
    SDFHx1_ASAP7_75t_R \u_unit1.state_reg_3 (.QN(chain1_q3), .D(low), .SE(scan_en), .SI(chain1_q2), .CLK(clk));
    assign scan_out[1] = chain1_q3;

    wire chain2_q0;
    SDFHx1_ASAP7_75t_R \u_unit2.state_reg_0 (.QN(chain2_q0), .D(low), .SE(scan_en), .SI(scan_in[2]), .CLK(clk));
    wire chain2_q1;
    SDFHx1_ASAP7_75t_R \u_unit2.state_reg_1 (.QN(chain2_q1), .D(low), .SE(scan_en), .SI(chain2_q0), .CLK(clk));
    wire chain2_q2;
    SDFHx1_ASAP7_75t_R \u_unit2.state_reg_2 (.QN(chain2_q2), .D(low), .SE(scan_en), .SI(chain2_q1), .CLK(clk));
    wire chain2_q3;
    SDFHx1_ASAP7_75t_R \u_unit2.state_reg_3 (.QN(chain2_q3), .D(low), .SE(scan_en), .SI(chain2_q2), .CLK(clk));
    assign scan_out[2] = chain2_q3;

    wire chain3_q0;
    SDFHx1_ASAP7_75t_R \u_unit3.state_reg_0 (.QN(chain3_q0), .D(low), .SE(scan_en), .SI(scan_in[3]), .CLK(clk));
    wire chain3_q1;
    SDFHx1_ASAP7_75t_R \u_unit3.state_reg_1 (.QN(chain3_q1), .D(low), .SE(scan_en), .SI(chain3_q0), .CLK(clk));
    wire chain3_hold;
    HB1xp67_ASAP7_75t_L u_hold3 (.A(chain3_q1), .Y(chain3_hold));
    wire chain3_q2;
    SDFHx1_ASAP7_75t_R \u_unit3.state_reg_2 (.QN(chain3_q2), .D(low), .SE(scan_en), .SI(chain3_hold), .CLK(clk));
    wire chain3_q3;
    SDFHx1_ASAP7_75t_R \u_unit3.state_reg_3 (.QN(chain3_q3), .D(low), .SE(scan_en), .SI(chain3_q2), .CLK(clk));
    assign scan_out[3] = chain3_q3;

    wire chain4_q0;
    SDFHx1_ASAP7_75t_R \u_unit4.state_reg_0 (.QN(chain4_q0), .D(low), .SE(scan_en), .SI(scan_in[4]), .CLK(clk));
    wire chain4_q1;
    SDFHx1_ASAP7_75t_R \u_unit4.state_reg_1 (.QN(chain4_q1), .D(low), .SE(scan_en), .SI(chain4_q0), .CLK(clk));
    wire chain4_q2;
    SDFHx1_ASAP7_75t_R \u_unit4.state_reg_2 (.QN(chain4_q2), .D(low), .SE(scan_en), .SI(chain4_q1), .CLK(clk));
    wire chain4_q3;
    SDFHx1_ASAP7_75t_R \u_unit4.state_reg_3 (.QN(chain4_q3), .D(low), .SE(scan_en), .SI(chain4_q2), .CLK(clk));
    assign scan_out[4] = chain4_q3;

    wire chain5_q0;
    SDFHx1_ASAP7_75t_R \u_unit5.state_reg_0 (.QN(chain5_q0), .D(low), .SE(scan_en), .SI(scan_in[5]), .CLK(clk));
    wire chain5_q1;
    SDFHx1_ASAP7_75t_R \u_unit5.state_reg_1 (.QN(chain5_q1), .D(low), .SE(scan_en), .SI(chain5_q0), .CLK(clk));
    wire chain5_q2;
    SDFHx1_ASAP7_75t_R \u_unit5.state_reg_2 (.QN(chain5_q2), .D(low), .SE(scan_en), .SI(chain5_q1), .CLK(clk));
    wire chain5_q3;
    SDFHx1_ASAP7_75t_R \u_unit5.state_reg_3 (.QN(chain5_q3), .D(low), .SE(scan_en), .SI(chain5_q2), .CLK(clk));
    assign scan_out[5] = chain5_q3;

    wire chain6_q0;
    SDFHx1_ASAP7_75t_R \u_unit6.state_reg_0 (.QN(chain6_q0), .D(low), .SE(scan_en), .SI(scan_in[6]), .CLK(clk));
    wire chain6_q1;
    SDFHx1_ASAP7_75t_R \u_unit6.state_reg_1 (.QN(chain6_q1), .D(low), .SE(scan_en), .SI(chain6_q0), .CLK(clk));
    wire chain6_q2;
    SDFHx1_ASAP7_75t_R \u_unit6.state_reg_2 (.QN(chain6_q2), .D(low), .SE(scan_en), .SI(chain6_q1), .CLK(clk));
    wire chain6_q3;
    SDFHx1_ASAP7_75t_R \u_unit6.state_reg_3 (.QN(chain6_q3), .D(low), .SE(scan_en), .SI(chain6_q2), .CLK(clk));
    assign scan_out[6] = chain6_q3;

    wire chain7_q0;
    SDFHx1_ASAP7_75t_R \u_unit7.state_reg_0 (.QN(chain7_q0), .D(low), .SE(scan_en), .SI(scan_in[7]), .CLK(clk));
    wire chain7_q1;
    SDFHx1_ASAP7_75t_R \u_unit7.state_reg_1 (.QN(chain7_q1), .D(low), .SE(scan_en), .SI(chain7_q0), .CLK(clk));
    wire chain7_q2;
    SDFHx1_ASAP7_75t_R \u_unit7.state_reg_2 (.QN(chain7_q2), .D(low), .SE(scan_en), .SI(chain7_q1), .CLK(clk));
    wire chain7_inv;
    INVx1_ASAP7_75t_SL u_inv7 (.A(chain7_q2), .Y(chain7_inv));
    wire chain7_q3;
    SDFHx1_ASAP7_75t_R \u_unit7.state_reg_3 (.QN(chain7_q3), .D(low), .SE(scan_en), .SI(chain7_inv), .CLK(clk));
    assign scan_out[7] = chain7_q3;

    wire chain8_q0;
    SDFHx1_ASAP7_75t_R \u_unit8.state_reg_0 (.QN(chain8_q0), .D(low), .SE(scan_en), .SI(scan_in[8]), .CLK(clk));
    wire chain8_q1;
    SDFHx1_ASAP7_75t_R \u_unit8.state_reg_1 (.QN(chain8_q1), .D(low), .SE(scan_en), .SI(chain8_q0), .CLK(clk));
    wire chain8_q2;
    SDFHx1_ASAP7_75t_R \u_unit8.state_reg_2 (.QN(chain8_q2), .D(low), .SE(scan_en), .SI(chain8_q1), .CLK(clk));
    wire chain8_q3;
    SDFHx1_ASAP7_75t_R \u_unit8.state_reg_3 (.QN(chain8_q3), .D(low), .SE(scan_en), .SI(chain8_q2), .CLK(clk));
    assign scan_out[8] = chain8_q3;

    wire chain9_q0;
    SDFHx1_ASAP7_75t_R \u_unit9.state_reg_0 (.QN(chain9_q0), .D(low), .SE(scan_en), .SI(scan_in[9]), .CLK(clk));
    wire chain9_q1;
    SDFHx1_ASAP7_75t_R \u_unit9.state_reg_1 (.QN(chain9_q1), .D(low), .SE(scan_en), .SI(chain9_q0), .CLK(clk));
    wire chain9_q2;
    SDFHx1_ASAP7_75t_R \u_unit9.state_reg_2 (.QN(chain9_q2), .D(low), .SE(scan_en), .SI(chain9_q1), .CLK(clk));
    wire chain9_q3;
    SDFHx1_ASAP7_75t_R \u_unit9.state_reg_3 (.QN(chain9_q3), .D(low), .SE(scan_en), .SI(chain9_q2), .CLK(clk));
    assign scan_out[9] = chain9_q3;

    wire chain10_q0;
    SDFHx1_ASAP7_75t_R \u_unit10.state_reg_0 (.QN(chain10_q0), .D(low), .SE(scan_en), .SI(scan_in[10]), .CLK(clk));
    wire chain10_q1;
    SDFHx1_ASAP7_75t_R \u_unit10.state_reg_1 (.QN(chain10_q1), .D(low), .SE(scan_en), .SI(chain10_q0), .CLK(clk));
    wire chain10_q2;
    SDFHx1_ASAP7_75t_R \u_unit10.state_reg_2 (.QN(chain10_q2), .D(low), .SE(scan_en), .SI(chain10_q1), .CLK(clk));
    wire chain10_q3;
    SDFHx1_ASAP7_75t_R \u_unit10.state_reg_3 (.QN(chain10_q3), .D(low), .SE(scan_en), .SI(chain10_q2), .CLK(clk));
    assign scan_out[10] = chain10_q3;

    wire chain11_q0;
    SDFHx1_ASAP7_75t_R \u_unit11.state_reg_0 (.QN(chain11_q0), .D(low), .SE(scan_en), .SI(scan_in[11]), .CLK(clk));
    wire chain11_q1;
    SDFHx1_ASAP7_75t_R \u_unit11.state_reg_1 (.QN(chain11_q1), .D(low), .SE(scan_en), .SI(chain11_q0), .CLK(clk));
    wire chain11_q2;
    SDFHx1_ASAP7_75t_R \u_unit11.state_reg_2 (.QN(chain11_q2), .D(low), .SE(scan_en), .SI(chain11_q1), .CLK(clk));
    wire chain11_q3;
    SDFHx1_ASAP7_75t_R \u_unit11.state_reg_3 (.QN(chain11_q3), .D(low), .SE(scan_en), .SI(chain11_q2), .CLK(clk));
    AND2x2_ASAP7_75t_R u_out_gate11 (.A(chain11_q3), .B(test_mode), .Y(scan_out[11]));

    wire chain12_q0;
    SDFHx1_ASAP7_75t_R \u_unit12.state_reg_0 (.QN(chain12_q0), .D(low), .SE(scan_en), .SI(scan_in[12]), .CLK(clk));
    wire chain12_q1;
    SDFHx1_ASAP7_75t_R \u_unit12.state_reg_1 (.QN(chain12_q1), .D(low), .SE(scan_en), .SI(chain12_q0), .CLK(clk));
    wire chain12_q2;
    SDFHx1_ASAP7_75t_R \u_unit12.state_reg_2 (.QN(chain12_q2), .D(low), .SE(scan_en), .SI(chain12_q1), .CLK(clk));
    wire chain12_q3;
    SDFHx1_ASAP7_75t_R \u_unit12.state_reg_3 (.QN(chain12_q3), .D(low), .SE(scan_en), .SI(chain12_q2), .CLK(clk));
    BUFx2_ASAP7_75t_R u_out_buf12 (.A(chain12_q3), .Y(scan_out[12]));

    wire chain13_q0;
    SDFHx1_ASAP7_75t_R \u_unit13.state_reg_0 (.QN(chain13_q0), .D(low), .SE(scan_en), .SI(scan_in[13]), .CLK(clk));
    wire chain13_q1;
    SDFHx1_ASAP7_75t_R \u_unit13.state_reg_1 (.QN(chain13_q1), .D(low), .SE(scan_en), .SI(chain13_q0), .CLK(clk));
    wire chain13_q2;
    SDFHx1_ASAP7_75t_R \u_unit13.state_reg_2 (.QN(chain13_q2), .D(low), .SE(scan_en), .SI(chain13_q1), .CLK(clk));
    wire chain13_q3;
    SDFHx1_ASAP7_75t_R \u_unit13.state_reg_3 (.QN(chain13_q3), .D(low), .SE(scan_en), .SI(chain13_q2), .CLK(clk));
    assign scan_out[13] = chain13_q3;

    wire chain14_q0;
    SDFHx1_ASAP7_75t_R \u_unit14.state_reg_0 (.QN(chain14_q0), .D(low), .SE(scan_en), .SI(scan_in[14]), .CLK(clk));
    wire chain14_q1;
    SDFHx1_ASAP7_75t_R \u_unit14.state_reg_1 (.QN(chain14_q1), .D(low), .SE(scan_en), .SI(chain14_q0), .CLK(clk));
    wire chain14_q2;
    SDFHx1_ASAP7_75t_R \u_unit14.state_reg_2 (.QN(chain14_q2), .D(low), .SE(scan_en), .SI(chain14_q1), .CLK(clk));
    wire chain14_q3;
    SDFHx1_ASAP7_75t_R \u_unit14.state_reg_3 (.QN(chain14_q3), .D(low), .SE(scan_en), .SI(chain14_q2), .CLK(clk));
    assign scan_out[14] = chain14_q3;

    wire chain15_q0;
    SDFHx1_ASAP7_75t_R \u_unit15.state_reg_0 (.QN(chain15_q0), .D(low), .SE(scan_en), .SI(scan_in[15]), .CLK(clk));
    wire chain15_q1;
    SDFHx1_ASAP7_75t_R \u_unit15.state_reg_1 (.QN(chain15_q1), .D(low), .SE(scan_en), .SI(chain15_q0), .CLK(clk));
    wire chain15_q2;
    SDFHx1_ASAP7_75t_R \u_unit15.state_reg_2 (.QN(chain15_q2), .D(low), .SE(scan_en), .SI(chain15_q1), .CLK(clk));
    wire chain15_q3;
    SDFHx1_ASAP7_75t_R \u_unit15.state_reg_3 (.QN(chain15_q3), .D(low), .SE(scan_en), .SI(chain15_q2), .CLK(clk));
    assign scan_out[15] = chain15_q3;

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
    assign bist_done     = low;
    assign bist_fail     = low;
endmodule
