// ============================================================================
// dir_queue.sv : small register FIFO for directory queries and replies
// ============================================================================
module dir_queue #(
    parameter int WIDTH = 36,
    parameter int DEPTH = 8
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       push,
    input  logic [WIDTH-1:0]           push_data,
    input  logic                       pop,
    output logic [WIDTH-1:0]           head,
    output logic                       not_empty,
    output logic [$clog2(DEPTH):0]     count
);

    localparam int POINTER = $clog2(DEPTH);

    logic [WIDTH-1:0]   slots [DEPTH];
    logic [POINTER-1:0] write_pointer;
    logic [POINTER-1:0] read_pointer;
    logic               full;
    logic               do_push;
    logic               do_pop;

    assign not_empty = (count != '0);
    assign full      = (count == DEPTH[POINTER:0]);
    assign head      = slots[read_pointer];
    assign do_push   = push & ~full;
    assign do_pop    = pop & not_empty;

    // Pointers and count
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            if (do_push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (do_pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            if (do_push != do_pop) begin
                count <= do_push ? count + 1'b1 : count - 1'b1;
            end
        end
    end

    // Storage
    always_ff @(posedge clk) begin
        if (do_push) begin
            slots[write_pointer] <= push_data;
        end
    end

endmodule
