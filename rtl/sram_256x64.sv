// ============================================================================
// sram_256x64.sv : 256x64 SRAM wrapper with BIST collar and bypass
// ============================================================================
module sram_256x64 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        scan_en,

    // Functional port, with the macro clock's enable
    input  logic        ce,
    input  logic        clock_enable,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata,

    // BIST collar
    input  logic        bist_mode,
    input  logic        bist_next,
    input  logic        bist_clear,
    input  logic        bist_ce,
    input  logic        bist_we,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_compare,
    input  logic        bist_expect,
    output logic        bist_pass
);

    logic        own;
    logic        gated_clk;
    logic        macro_gate_enable;
    logic        macro_clk;
    logic        op_clear;
    logic        op_ce;
    logic        op_compare;
    logic        op_we;
    logic [7:0]  op_addr;
    logic        op_data;
    logic        op_expect;
    logic        check_compare;
    logic        check_expect;
    logic        mismatch;
    logic [63:0] bypass;
    logic        macro_ce;
    logic        macro_we;
    logic [7:0]  macro_addr;
    logic [63:0] macro_wdata;
    logic [63:0] macro_rdata;

    // Collar registers run only in BIST and scan
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (own | test_mode),
        .test_enable (scan_en),
        .gclk        (gated_clk)
    );

    // Macro clock gate. The kit's macro views charge every edge of the clock
    // pin, so the pin runs only in cycles with an access, and through the
    // whole of a BIST run. The kit's strongest gate is used, because an
    // ICGx1 drives the 25 fF pin in about 195 ps with 385 ps of slew at SS.
    // Where a pin lies in a channel closed to cells, layout places the gate
    // at the channel's mouth and buffers the wire to the pin.
    assign macro_gate_enable = own | clock_enable;

    ICGx8DC_ASAP7_75t_R u_macro_gate (
        .CLK  (clk),
        .ENA  (macro_gate_enable),
        .SE   (scan_en),
        .GCLK (macro_clk)
    );

    // The gate must be open in every cycle in which the macro is enabled
    always_ff @(posedge clk) begin
        assert (macro_ce !== 1'b1 || macro_gate_enable === 1'b1);
    end

    // own is high while bist_mode is high and was high a cycle before, so it
    // falls at the edge at which bist_mode falls. The functional reset ends
    // at that edge, and the directory clear writes set 0 in the cycle after.
    always_ff @(posedge clk) begin
        own <= bist_mode & bist_next;
    end

    // BIST operation, control bits
    always_ff @(posedge clk) begin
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
    assign macro_ce    = ~test_mode & (own ? op_ce : ce);
    assign macro_we    = ~test_mode & (own ? op_we : we);
    assign macro_addr  = own ? op_addr : addr;
    assign macro_wdata = own ? {64{op_data}} : wdata;

    fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (macro_rdata)
    );

    assign rdata = test_mode ? bypass : macro_rdata;

    // Compare and pass flag
    assign mismatch = |(macro_rdata ^ {64{check_expect}});

    // The flag has no reset, so a result survives the return to functional mode.
    always_ff @(posedge clk) begin
        if (op_clear) begin
            bist_pass <= 1'b1;
        end else if (check_compare && mismatch) begin
            bist_pass <= 1'b0;
        end
    end

endmodule
