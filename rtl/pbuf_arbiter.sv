// ============================================================================
// pbuf_arbiter.sv : packet-buffer macro port arbitration
// ============================================================================
module pbuf_arbiter (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [7:0]   load_claim,
    input  logic         load_enable,
    input  logic         load_clock_enable,
    input  logic [6:0]   load_row,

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

    input  logic         rx_wr_valid,
    input  logic [6:0]   rx_wr_row,
    input  logic [1:0]   rx_wr_flit,
    input  logic [127:0] rx_wr_data,

    input  logic         md_wr_valid,
    input  logic [6:0]   md_wr_row,
    input  logic [1:0]   md_wr_flit,
    input  logic [127:0] md_wr_data,
    output logic         md_wr_ready,

    input  logic         store_valid,
    input  logic [2:0]   store_macro,
    input  logic [6:0]   store_row,
    input  logic [63:0]  store_wdata,
    input  logic [7:0]   store_wbyte,
    output logic         store_drain,

    output logic [7:0]   pb_ren,
    output logic [7:0]   pb_read_clock_enable,
    output logic [55:0]  pb_raddr,
    input  logic [511:0] pb_rdata,
    output logic [7:0]   pb_wen,
    output logic [55:0]  pb_waddr,
    output logic [511:0] pb_wdata,
    output logic [63:0]  pb_wbyte
);

    // Flit f of row r lies in macro pair (f + r) mod 4.
    logic [1:0] tx_pair;
    logic [1:0] ms_pair;
    logic [1:0] rx_pair;
    logic [1:0] md_pair;

    assign tx_pair = tx_rd_flit + tx_rd_row[1:0];
    assign ms_pair = ms_rd_flit + ms_rd_row[1:0];
    assign rx_pair = rx_wr_flit + rx_wr_row[1:0];
    assign md_pair = md_wr_flit + md_wr_row[1:0];

    // ------------------------------------------------------------------------
    // Read grants
    // ------------------------------------------------------------------------
    // The engine's claim is decoded from the low address bits only, so a load
    // outside the packet buffer may still cost a transmit or memory-send read
    // its cycle. The requesters' FIFOs ride over that.
    logic [3:0] load_pair;

    for (genvar p = 0; p < 4; p++) begin : g_load_pair
        assign load_pair[p] = load_claim[2*p] || load_claim[2*p+1];
    end

    assign tx_rd_ready = tx_rd_valid && !load_pair[tx_pair];
    assign ms_rd_ready = ms_rd_valid && !load_pair[ms_pair] && !(tx_rd_ready && tx_pair == ms_pair);

    // ------------------------------------------------------------------------
    // Write grants
    // ------------------------------------------------------------------------
    assign md_wr_ready = md_wr_valid && !(rx_wr_valid && rx_pair == md_pair);
    assign store_drain = store_valid
                      && !(rx_wr_valid && rx_pair == store_macro[2:1])
                      && !(md_wr_ready && md_pair == store_macro[2:1]);

    // ------------------------------------------------------------------------
    // Macro ports
    // ------------------------------------------------------------------------
    for (genvar m = 0; m < 8; m++) begin : g_macro
        logic tx_use;
        logic ms_use;
        logic rx_use;
        logic md_use;
        logic store_use;

        assign tx_use    = tx_rd_ready && tx_pair == 2'(m / 2);
        assign ms_use    = ms_rd_ready && ms_pair == 2'(m / 2);
        assign rx_use    = rx_wr_valid && rx_pair == 2'(m / 2);
        assign md_use    = md_wr_ready && md_pair == 2'(m / 2);
        assign store_use = store_drain && store_macro == 3'(m);

        assign pb_ren[m]          = (load_claim[m] && load_enable) || tx_use || ms_use;
        assign pb_raddr[7*m +: 7] = load_claim[m] ? load_row : (tx_use ? tx_rd_row : ms_rd_row);

        // The read gate opens on each request, ahead of the grants that the
        // engine's address decides
        assign pb_read_clock_enable[m] = load_clock_enable
                                      || (tx_rd_valid && tx_pair == 2'(m / 2))
                                      || (ms_rd_valid && ms_pair == 2'(m / 2));

        assign pb_wen[m]            = rx_use || md_use || store_use;
        assign pb_waddr[7*m +: 7]   = rx_use ? rx_wr_row : (md_use ? md_wr_row : store_row);
        assign pb_wdata[64*m +: 64] = rx_use ? rx_wr_data[64*(m%2) +: 64] : (md_use ? md_wr_data[64*(m%2) +: 64] : store_wdata);
        assign pb_wbyte[8*m +: 8]   = (rx_use || md_use) ? 8'hFF : store_wbyte;
    end

    // ------------------------------------------------------------------------
    // Read data return
    // ------------------------------------------------------------------------
    logic [1:0] tx_pair_q;
    logic [1:0] ms_pair_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tx_rd_rvalid <= 1'b0;
            ms_rd_rvalid <= 1'b0;
        end else begin
            tx_rd_rvalid <= tx_rd_ready;
            ms_rd_rvalid <= ms_rd_ready;
        end
    end

    always_ff @(posedge clk) begin
        tx_pair_q <= tx_pair;
        ms_pair_q <= ms_pair;
    end

    assign tx_rd_rdata = pb_rdata[128*tx_pair_q +: 128];
    assign ms_rd_rdata = pb_rdata[128*ms_pair_q +: 128];

endmodule
