// ============================================================================
// mbist_top.sv : memory BIST start, three March controllers, summary
// ============================================================================
module mbist_top (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bist_mode,
    input  logic        scan_en,
    input  logic [14:0] pass,
    output logic        bist_done,
    output logic        bist_fail,
    output logic        bist_ended,
    output logic [14:0] bist_pass,

    // 2048x39 macros
    output logic        ram2048_clear,
    output logic        ram2048_ce,
    output logic        ram2048_we,
    output logic [10:0] ram2048_addr,
    output logic        ram2048_data,
    output logic        ram2048_compare,
    output logic        ram2048_expect,

    // 256x64 macros
    output logic        ram256_clear,
    output logic        ram256_ce,
    output logic        ram256_we,
    output logic [7:0]  ram256_addr,
    output logic        ram256_data,
    output logic        ram256_compare,
    output logic        ram256_expect,

    // 128x64 macros, lane 0 even bytes, lane 1 odd bytes
    output logic        ram128_clear,
    output logic        ram128_ce,
    output logic [1:0]  ram128_we,
    output logic [6:0]  ram128_addr,
    output logic [1:0]  ram128_data,
    output logic        ram128_compare,
    output logic [1:0]  ram128_expect
);

    logic reset_seen;
    logic enable;
    logic start;
    logic done_2048;
    logic done_256;
    logic done_128;
    logic all_done;

    // Run start, first cycle after reset
    always_ff @(posedge clk) begin
        reset_seen <= rst_n;
    end

    assign enable = bist_mode & rst_n;
    assign start  = enable & ~reset_seen;

    // Controllers
    mbist_march #(
        .ADDR_BITS (11),
        .LANES     (1)
    ) u_march_2048 (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (enable),
        .start    (start),
        .clear    (ram2048_clear),
        .ce       (ram2048_ce),
        .we       (ram2048_we),
        .addr     (ram2048_addr),
        .data     (ram2048_data),
        .compare  (ram2048_compare),
        .expected (ram2048_expect),
        .done     (done_2048)
    );

    mbist_march #(
        .ADDR_BITS (8),
        .LANES     (1)
    ) u_march_256 (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (enable),
        .start    (start),
        .clear    (ram256_clear),
        .ce       (ram256_ce),
        .we       (ram256_we),
        .addr     (ram256_addr),
        .data     (ram256_data),
        .compare  (ram256_compare),
        .expected (ram256_expect),
        .done     (done_256)
    );

    mbist_march #(
        .ADDR_BITS (7),
        .LANES     (2)
    ) u_march_128 (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (enable),
        .start    (start),
        .clear    (ram128_clear),
        .ce       (ram128_ce),
        .we       (ram128_we),
        .addr     (ram128_addr),
        .data     (ram128_data),
        .compare  (ram128_compare),
        .expected (ram128_expect),
        .done     (done_128)
    );

    // Summary
    assign all_done = done_2048 & done_256 & done_128;

    always_ff @(posedge clk) begin
        bist_done <= bist_mode & all_done;
        bist_fail <= bist_mode & all_done & ~&pass;
    end

    // No reset, so the record of a finished run survives functional resets.
    always_ff @(posedge clk) begin
        if (start) begin
            bist_ended <= 1'b0;
        end else if (all_done) begin
            bist_ended <= 1'b1;
        end
    end

    // A collar flag only records that no mismatch was seen yet, so the flags
    // read as zero from the start of a run until it has ended.
    assign bist_pass = pass & {15{bist_ended}};

endmodule
