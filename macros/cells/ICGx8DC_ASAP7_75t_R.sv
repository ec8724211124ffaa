// ============================================================================
// ICGx8DC_ASAP7_75t_R.sv : simulation model of the kit's strong clock gate
// ============================================================================
module ICGx8DC_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable_latched;

    // transparent while the clock is low
    always_latch begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
