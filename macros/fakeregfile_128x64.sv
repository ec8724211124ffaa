// ============================================================================
// fakeregfile_128x64.sv : simulation model of the 128x64 1R1W register file
// ============================================================================
module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        wclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] stuck;
    logic [63:0] memory [128];

    // Read port
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= stuck | memory[raddr_in];
        end
    end

    // Write port, bit mask
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // test fault
    macro_fault #(.WIDTH(64)) u_fault (
        .stuck (stuck)
    );

endmodule
