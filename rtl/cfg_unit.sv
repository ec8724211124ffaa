// ============================================================================
// cfg_unit.sv : configuration packets, registers and memory loading
// ============================================================================
module cfg_unit (
    input  logic         clk,
    input  logic         rst_n,

    // Configuration packets from receive
    input  logic         pkt_valid,
    output logic         pkt_ready,
    input  logic [127:0] pkt_flit,

    // Responses to transmit
    output logic         rsp_valid,
    input  logic         rsp_ready,
    output logic [127:0] rsp_flit,

    // Node state
    output logic [5:0]   node,
    output logic [3:0]   epoch,
    output logic [5:0]   status,

    // Engine control and status
    output logic         start,
    output logic         stop,
    output logic [12:0]  start_pc,
    input  logic         running,
    input  logic         imem_fatal,
    input  logic         dmem_fatal,
    input  logic         halted,
    input  logic         dir_fatal,
    input  logic         dir_ready,
    input  logic         ack_dropped,
    input  logic         read_dropped,
    input  logic         reply_dropped,
    input  logic [14:0]  bist_pass,
    input  logic         bist_ended,

    // Instruction and data memory access
    output logic         mem_valid,
    output logic         mem_dmem,
    output logic         mem_write,
    output logic [11:0]  mem_index,
    output logic [38:0]  mem_wdata,
    input  logic         mem_ready,
    input  logic         mem_refused,
    input  logic         mem_rvalid,
    input  logic [38:0]  mem_rdata,

    // Directory raw access
    output logic         dir_valid,
    input  logic         dir_accept,
    output logic         dir_write,
    output logic [1:0]   dir_way,
    output logic [7:0]   dir_set,
    output logic [63:0]  dir_raw,
    input  logic         dir_res_valid,
    input  logic [63:0]  dir_res_raw
);

    localparam logic [4:0] TYPE_CFG_RSP = 5'h1D;
    localparam logic [4:0] TYPE_CFG_RD  = 5'h1F;

    typedef enum logic [2:0] {
        IDLE,
        MEM_REQUEST,
        MEM_WAIT,
        DIR_REQUEST,
        DIR_WAIT,
        RESPOND
    } state_t;

    state_t state;

    // ========================================================================
    // Address decode
    // ========================================================================
    // A packet is decoded as it is taken, so a register access ends in that
    // cycle and a memory access issues in the next.
    logic [31:0] in_addr;
    logic [63:0] in_data;
    logic        in_read;
    logic        take;
    logic        in_register;
    logic        in_memory;
    logic        in_dir;

    assign in_addr = pkt_flit[63:32];
    assign in_data = pkt_flit[127:64];
    assign in_read = (pkt_flit[4:0] == TYPE_CFG_RD);

    assign pkt_ready = (state == IDLE);
    assign take      = pkt_valid && pkt_ready;

    assign in_register = (in_addr[31:16] == 16'h0000) && (in_addr[15:5] == 11'd0);
    assign in_memory   = (((in_addr[31:16] == 16'h0001) || (in_addr[31:16] == 16'h0002)) && (in_addr[15:13] == 3'd0))
                      || (((in_addr[31:16] == 16'h0003) || (in_addr[31:16] == 16'h0004)) && (in_addr[15:14] == 2'd0));
    assign in_dir      = (in_addr[31:16] == 16'h0005) && (in_addr[15:12] == 4'd0);

    // ========================================================================
    // Request registers
    // ========================================================================
    logic        req_read;
    logic [5:0]  req_src;
    logic [5:0]  req_requester;
    logic [5:0]  req_tag;
    logic [31:0] req_addr;
    logic [63:0] req_data;
    logic [63:0] value;

    always_ff @(posedge clk) begin
        if (take) begin
            req_read      <= in_read;
            req_src       <= pkt_flit[19:14];
            req_requester <= pkt_flit[25:20];
            req_tag       <= pkt_flit[31:26];
            req_addr      <= in_addr;
            req_data      <= in_data;
        end
    end

    // ========================================================================
    // Memory and directory access
    // ========================================================================
    logic        encoded;
    logic        dmem;
    logic [38:0] code;

    assign encoded = (req_addr[31:16] == 16'h0001) || (req_addr[31:16] == 16'h0003);
    assign dmem    = (req_addr[31:16] == 16'h0003) || (req_addr[31:16] == 16'h0004);

    secded_enc32 u_encode (
        .data (req_data[31:0]),
        .code (code)
    );

    assign mem_valid = (state == MEM_REQUEST);
    assign mem_dmem  = dmem;
    assign mem_write = !req_read;
    assign mem_index = dmem ? req_addr[13:2] : {1'b0, req_addr[12:2]};
    assign mem_wdata = encoded ? code : req_data[38:0];

    assign dir_valid = (state == DIR_REQUEST);
    assign dir_write = !req_read;
    assign dir_way   = req_addr[11:10];
    assign dir_set   = req_addr[9:2];
    assign dir_raw   = req_data;

    // ========================================================================
    // Registers
    // ========================================================================
    logic        register_write;
    logic [2:0]  register_index;
    logic        dir_fatal_seen;
    logic [15:0] acks_dropped;
    logic [15:0] reads_dropped;
    logic [31:0] register_value;

    assign register_write = take && in_register && !in_read;
    assign register_index = in_addr[4:2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            node           <= 6'd0;
            epoch          <= 4'd0;
            start_pc       <= 13'd0;
            start          <= 1'b0;
            stop           <= 1'b0;
            dir_fatal_seen <= 1'b0;
        end else begin
            start <= register_write && (register_index == 3'd0) && in_data[0];
            stop  <= register_write && (register_index == 3'd0) && !in_data[0];
            if (register_write && (register_index == 3'd1)) begin
                node <= in_data[5:0];
            end
            if (register_write && (register_index == 3'd2)) begin
                epoch <= in_data[3:0];
            end
            if (register_write && (register_index == 3'd3)) begin
                start_pc <= in_data[12:0];
            end
            if (dir_fatal) begin
                dir_fatal_seen <= 1'b1;
            end
        end
    end

    // Drop counters stop at their maximum. Read data and engine replies
    // share the upper half and can be dropped in the same cycle.
    logic [16:0] reads_total;

    assign reads_total = {1'b0, reads_dropped} + {16'd0, read_dropped} + {16'd0, reply_dropped};

    always_ff @(posedge clk) begin
        if (!rst_n || (register_write && (register_index == 3'd5))) begin
            acks_dropped  <= 16'd0;
            reads_dropped <= 16'd0;
        end else begin
            if (ack_dropped && (acks_dropped != 16'hFFFF)) begin
                acks_dropped <= acks_dropped + 16'd1;
            end
            if (read_dropped || reply_dropped) begin
                reads_dropped <= reads_total[16] ? 16'hFFFF : reads_total[15:0];
            end
        end
    end

    assign status = {halted, dir_ready, dir_fatal_seen, dmem_fatal, imem_fatal, running};

    always_comb begin
        case (register_index)
            3'd0:    register_value = {31'd0, running};
            3'd1:    register_value = {26'd0, node};
            3'd2:    register_value = {28'd0, epoch};
            3'd3:    register_value = {19'd0, start_pc};
            3'd4:    register_value = {26'd0, status};
            3'd5:    register_value = {reads_dropped, acks_dropped};
            3'd6:    register_value = {16'd0, bist_ended, bist_pass};
            default: register_value = 32'd0;
        endcase
    end

    // ========================================================================
    // Sequence
    // ========================================================================
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (take) begin
                        if (in_memory) begin
                            state <= MEM_REQUEST;
                        end else if (in_dir) begin
                            state <= DIR_REQUEST;
                        end else if (in_read) begin
                            state <= RESPOND;
                        end
                    end
                end
                MEM_REQUEST: begin
                    if (mem_ready) begin
                        if (!req_read) begin
                            state <= IDLE;
                        end else begin
                            state <= mem_refused ? RESPOND : MEM_WAIT;
                        end
                    end
                end
                MEM_WAIT: begin
                    if (mem_rvalid) begin
                        state <= RESPOND;
                    end
                end
                DIR_REQUEST: begin
                    if (dir_accept) begin
                        state <= req_read ? DIR_WAIT : IDLE;
                    end
                end
                DIR_WAIT: begin
                    if (dir_res_valid) begin
                        state <= RESPOND;
                    end
                end
                RESPOND: begin
                    if (rsp_ready) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Read value, zero for refused and unmapped reads
    logic [63:0] value_next;
    logic        value_load;

    assign value_load = take || ((state == MEM_WAIT) && mem_rvalid) || ((state == DIR_WAIT) && dir_res_valid);

    always_comb begin
        value_next = dir_res_raw;
        if (take) begin
            value_next = in_register ? {32'd0, register_value} : 64'd0;
        end else if (state == MEM_WAIT) begin
            value_next = {25'd0, mem_rdata};
        end
    end

    always_ff @(posedge clk) begin
        if (value_load) begin
            value <= value_next;
        end
    end

    // ========================================================================
    // Response
    // ========================================================================
    assign rsp_valid = (state == RESPOND);
    assign rsp_flit  = {value, req_addr, req_tag, req_requester, node, req_src, 3'd0, TYPE_CFG_RSP};

endmodule
