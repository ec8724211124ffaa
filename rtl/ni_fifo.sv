// ============================================================================
// ni_fifo.sv : flop FIFO with look-ahead head
// ============================================================================
module ni_fifo #(
    parameter int WIDTH = 16,
    parameter int DEPTH = 4,
    parameter bit GATED = 1'b0,
    localparam int PW = (DEPTH > 1) ? $clog2(DEPTH) : 1,
    localparam int CW = $clog2(DEPTH + 1)
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             flush,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             valid,
    output logic [WIDTH-1:0] head,
    output logic [CW-1:0]    count,
    output logic [CW-1:0]    count_next,
    output logic [WIDTH-1:0] head_next
);

    // The read multiplexer sees a power-of-two array, with the places past
    // DEPTH tied to zero, so no pointer value reads an undefined entry.
    localparam int SPAN = 2 ** PW;

    logic [SPAN-1:0][WIDTH-1:0]  entry;
    logic [PW-1:0]               read_ptr;
    logic [PW-1:0]               write_ptr;
    logic [PW-1:0]               read_ptr_next;

    function automatic logic [PW-1:0] advance(input logic [PW-1:0] ptr);
        if (ptr == PW'(DEPTH - 1)) begin
            return '0;
        end
        return ptr + 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic             load;
        logic [WIDTH-1:0] value;

        assign load = push && (write_ptr == PW'(i));

        if (GATED) begin : g_gated
            logic gclk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gclk        (gclk)
            );

            always_ff @(posedge gclk) begin
                value <= push_data;
            end
        end else begin : g_plain
            always_ff @(posedge clk) begin
                if (load) begin
                    value <= push_data;
                end
            end
        end

        assign entry[i] = value;
    end

    for (genvar i = DEPTH; i < SPAN; i++) begin : g_unused
        assign entry[i] = '0;
    end

    // ------------------------------------------------------------------------
    // Pointers and count
    // ------------------------------------------------------------------------
    assign read_ptr_next = pop ? advance(read_ptr) : read_ptr;
    assign count_next    = count + CW'(push) - CW'(pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_ptr  <= '0;
            write_ptr <= '0;
            count     <= '0;
        end else if (flush) begin
            read_ptr  <= '0;
            write_ptr <= '0;
            count     <= '0;
        end else begin
            read_ptr <= read_ptr_next;
            if (push) begin
                write_ptr <= advance(write_ptr);
            end
            count <= count_next;
        end
    end

    // ------------------------------------------------------------------------
    // Head now and after this cycle
    // ------------------------------------------------------------------------
    assign valid = (count != '0);
    assign head  = entry[read_ptr];

    // An entry written this cycle is not in storage yet, so an empty queue
    // after the pop takes its head straight from the push.
    always_comb begin
        if (count == CW'(pop)) begin
            head_next = push_data;
        end else begin
            head_next = entry[read_ptr_next];
        end
    end

endmodule
