// ============================================================================
// sram_128x64.sv : 128x64 register file wrapper with BIST collar
// ============================================================================
module sram_128x64 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        scan_en,

    // Functional read port, with the read clock's enable
    input  logic        ren,
    input  logic        read_clock_enable,
    input  logic [6:0]  raddr,
    output logic [63:0] rdata,

    // Functional write port, with the write clock's enable
    input  logic        wen,
    input  logic        write_clock_enable,
    input  logic [6:0]  waddr,
    input  logic [63:0] wdata,
    input  logic [7:0]  wbyte,

    // BIST collar, lane 0 is the even bytes and lane 1 the odd bytes
    input  logic        bist_mode,
    input  logic        bist_clear,
    input  logic        bist_ce,
    input  logic [1:0]  bist_we,
    input  logic [6:0]  bist_addr,
    input  logic [1:0]  bist_data,
    input  logic        bist_compare,
    input  logic [1:0]  bist_expect,
    output logic        bist_pass
);

    logic        own;
    logic        gated_clk;
    logic        read_gate_enable;
    logic        write_gate_enable;
    logic        read_clk;
    logic        write_clk;
    logic        op_clear;
    logic        op_ce;
    logic        op_compare;
    logic [1:0]  op_we;
    logic [6:0]  op_addr;
    logic [1:0]  op_data;
    logic [1:0]  op_expect;
    logic        check_compare;
    logic [1:0]  check_expect;
    logic        mismatch;
    logic [63:0] bypass;
    logic [7:0]  byte_enable;
    logic        macro_ren;
    logic [6:0]  macro_raddr;
    logic [63:0] macro_rdata;
    logic        macro_wen;
    logic [6:0]  macro_waddr;
    logic [63:0] macro_wdata;
    logic [63:0] macro_wmask;

    // Collar registers run only in BIST and scan
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (own | test_mode),
        .test_enable (scan_en),
        .gclk        (gated_clk)
    );

    // Macro clock gates, one a port. The kit's macro views charge every edge
    // of each clock pin, so a pin runs only in cycles with an access on its
    // port, and through the whole of a BIST run. The kit's strongest gate is
    // used, because an ICGx1 drives the 25 fF pin in about 195 ps with 385 ps
    // of slew at SS. Where a pin lies in a channel closed to cells, layout
    // places the gate at the channel's mouth and buffers the wire to the pin.
    assign read_gate_enable  = own | read_clock_enable;
    assign write_gate_enable = own | write_clock_enable;

    ICGx8DC_ASAP7_75t_R u_read_gate (
        .CLK  (clk),
        .ENA  (read_gate_enable),
        .SE   (scan_en),
        .GCLK (read_clk)
    );

    ICGx8DC_ASAP7_75t_R u_write_gate (
        .CLK  (clk),
        .ENA  (write_gate_enable),
        .SE   (scan_en),
        .GCLK (write_clk)
    );

    // Each gate must be open in every cycle in which its port is enabled
    always_ff @(posedge clk) begin
        assert (macro_ren !== 1'b1 || read_gate_enable === 1'b1);
        assert (macro_wen !== 1'b1 || write_gate_enable === 1'b1);
    end

    // BIST operation, control bits
    always_ff @(posedge clk) begin
        own           <= bist_mode;
        op_clear      <= bist_clear;
        op_ce         <= bist_ce;
        op_compare    <= bist_compare;
        check_compare <= op_compare;
    end

    // BIST operation, address and data
    always_ff @(posedge gated_clk) begin
        op_we        <= bist_we;
        op_addr      <= bist_addr;
        op_data      <= bist_data;
        op_expect    <= bist_expect;
        check_expect <= op_expect;
    end

    // Scan bypass
    always_ff @(posedge gated_clk) begin
        bypass <= wdata;
    end

    // Macro inputs
    assign macro_ren   = ~test_mode & (own ? (op_ce & ~|op_we) : ren);
    assign macro_raddr = own ? op_addr : raddr;
    assign macro_wen   = ~test_mode & (own ? (op_ce & |op_we) : wen);
    assign macro_waddr = own ? op_addr : waddr;
    assign macro_wdata = own ? {4{{8{op_data[1]}}, {8{op_data[0]}}}} : wdata;
    assign byte_enable = own ? {4{op_we}} : wbyte;

    // One byte enable drives each group of eight mask pins
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            macro_wmask[8*i +: 8] = {8{byte_enable[i]}};
        end
    end

    fakeregfile_128x64 u_macro (
        .rclk      (read_clk),
        .wclk      (write_clk),
        .ren_in    (macro_ren),
        .raddr_in  (macro_raddr),
        .rdata_out (macro_rdata),
        .wen_in    (macro_wen),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  (macro_wmask)
    );

    assign rdata = test_mode ? bypass : macro_rdata;

    // Compare and pass flag
    assign mismatch = |(macro_rdata ^ {4{{8{check_expect[1]}}, {8{check_expect[0]}}}});

    // The flag has no reset, so a result survives the return to functional mode.
    always_ff @(posedge clk) begin
        if (op_clear) begin
            bist_pass <= 1'b1;
        end else if (check_compare && mismatch) begin
            bist_pass <= 1'b0;
        end
    end

endmodule
