// ============================================================================
// pe_core.sv : five-stage RV32I pipeline of the protocol engine
// ============================================================================
module pe_core (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         start,
    input  logic         stop,
    input  logic [12:0]  start_pc,
    output logic         running,
    output logic         imem_fatal,
    output logic         dmem_fatal,
    output logic         halted,

    output logic         imem_ce,
    output logic         imem_we,
    output logic [10:0]  imem_addr,
    output logic [38:0]  imem_wdata,
    input  logic [38:0]  imem_rdata,

    output logic [1:0]   dmem_ce,
    output logic         dmem0_clock_enable,
    output logic [1:0]   dmem_we,
    output logic [21:0]  dmem_addr,
    output logic [77:0]  dmem_wdata,
    input  logic [77:0]  dmem_rdata,

    input  logic         cfg_mem_valid,
    input  logic         cfg_mem_dmem,
    input  logic         cfg_mem_write,
    input  logic [11:0]  cfg_mem_index,
    input  logic [38:0]  cfg_mem_wdata,
    output logic         cfg_mem_ready,
    output logic         cfg_mem_refused,
    output logic         cfg_mem_rvalid,
    output logic [38:0]  cfg_mem_rdata,

    output logic [7:0]   pbuf_load_claim,
    output logic         pbuf_load_enable,
    output logic         pbuf_load_clock_enable,
    output logic [6:0]   pbuf_load_row,
    input  logic [511:0] pbuf_rdata,

    output logic         store_push,
    output logic [10:0]  store_address,
    output logic [31:0]  store_data,
    output logic [3:0]   store_mask,
    input  logic         store_full,
    output logic [10:0]  forward_address,
    input  logic [3:0]   forward_mask,
    input  logic [31:0]  forward_data,

    output logic         reg_valid,
    output logic         reg_write,
    output logic [9:0]   reg_addr,
    output logic [31:0]  reg_wdata,
    input  logic         reg_ready,
    input  logic [31:0]  reg_rdata
);

    localparam logic [1:0] PHASE_FIRST  = 2'd0;
    localparam logic [1:0] PHASE_WRITE  = 2'd1;
    localparam logic [1:0] PHASE_REPEAT = 2'd2;

    localparam logic [9:0] HALT_OFFSET  = 10'h007;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------
    // pipeline control
    logic        fetching;
    logic        start_accept;
    logic        mem_hold;
    logic        ex_stall;
    logic        ex_hold;
    logic        load_use;
    logic        id_stall;
    logic        flush_id;
    logic        halt_kill;
    logic        dmem_kill;
    logic        fetch_ok;

    // configuration access
    logic        cfg_request;
    logic        cfg_dmem_q;
    logic        cfg_write_q;
    logic [11:0] cfg_index_q;
    logic [38:0] cfg_wdata_q;
    logic        cfg_read_issue;
    logic [1:0]  cfg_source_issue;
    logic        cfg_read_return;
    logic [1:0]  cfg_source_return;
    logic        cfg_refuse;
    logic        cfg_port_imem;
    logic [1:0]  cfg_port_dmem;

    // fetch and decode
    logic [10:0] fetch_pc;
    logic        id_valid;
    logic [10:0] id_pc;
    logic        id_use_hold;
    logic [31:0] hold_word;
    logic        replay;
    logic [10:0] replay_pc;
    logic        imem_double;
    logic        imem_double_ex;
    logic        fetch_single_seen;
    logic        fetch_double_seen;
    logic        id_advanced;
    logic        id_flushed;

    // execute
    logic        ex_valid;
    logic [10:0] ex_pc;
    logic [4:0]  ex_rd;
    logic        ex_rd_write;
    logic [4:0]  ex_rs1;
    logic [4:0]  ex_rs2;
    logic [31:0] ex_operand_a;
    logic [31:0] ex_operand_b;
    logic [31:0] ex_immediate;
    logic [3:0]  ex_alu_op;
    logic        ex_a_pc;
    logic        ex_a_zero;
    logic        ex_b_immediate;
    logic        ex_jump;
    logic        ex_jump_register;
    logic        ex_branch;
    logic [2:0]  ex_branch_kind;
    logic        ex_load;
    logic        ex_store;
    logic [1:0]  ex_size;
    logic        ex_unsigned;

    // memory
    logic        mem_valid;
    logic [4:0]  mem_rd;
    logic        mem_rd_write;
    logic        mem_load;
    logic        mem_store;
    logic [1:0]  mem_size;
    logic        mem_unsigned;
    logic [31:0] mem_result_alu;
    logic [31:0] mem_store_value;
    logic        mem_region_dmem;
    logic        mem_region_pbuf;
    logic        mem_region_reg;
    logic [7:0]  mem_pbuf_select;
    logic [1:0]  mem_phase;
    logic [31:0] corrected_word;
    logic        corrected_double;
    logic        bank_needed;
    logic        reg_waited;

    // writeback
    logic        wb_write;
    logic [4:0]  wb_rd;
    logic [31:0] wb_data;

    // ------------------------------------------------------------------------
    // Configuration access
    // ------------------------------------------------------------------------
    // Requests are registered, carried out in the next cycle and, for reads,
    // returned from a register two cycles after that. Only instruction writes
    // are carried out while the engine runs, and they take the fetch port.
    assign cfg_refuse      = running && (cfg_mem_dmem || !cfg_mem_write);
    assign cfg_mem_ready   = cfg_mem_valid;
    assign cfg_mem_refused = cfg_mem_valid && cfg_refuse;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_request     <= 1'b0;
            cfg_read_issue  <= 1'b0;
            cfg_read_return <= 1'b0;
            cfg_mem_rvalid  <= 1'b0;
        end else begin
            cfg_request     <= cfg_mem_valid && !cfg_refuse;
            cfg_read_issue  <= cfg_mem_valid && !cfg_mem_write;
            cfg_read_return <= cfg_read_issue;
            cfg_mem_rvalid  <= cfg_read_return;
        end
    end

    logic cfg_request_clock;

    clock_gate u_cfg_request_gate (
        .clk         (clk),
        .enable      (cfg_mem_valid),
        .test_enable (scan_en),
        .gclk        (cfg_request_clock)
    );

    always_ff @(posedge cfg_request_clock) begin
        cfg_dmem_q       <= cfg_mem_dmem;
        cfg_write_q      <= cfg_mem_write;
        cfg_index_q      <= cfg_mem_index;
        cfg_wdata_q      <= cfg_mem_wdata;
        cfg_source_issue <= cfg_refuse ? 2'd0 : (cfg_mem_dmem ? {1'b1, cfg_mem_index[11]} : 2'd1);
    end

    always_ff @(posedge clk) begin
        cfg_source_return <= cfg_source_issue;
    end

    assign cfg_port_imem    = cfg_request && !cfg_dmem_q;
    assign cfg_port_dmem[0] = cfg_request && cfg_dmem_q && !cfg_index_q[11];
    assign cfg_port_dmem[1] = cfg_request && cfg_dmem_q && cfg_index_q[11];

    logic        cfg_rdata_clock;
    logic [38:0] cfg_read_word;

    always_comb begin
        case (cfg_source_return)
            2'd1:    cfg_read_word = imem_rdata;
            2'd2:    cfg_read_word = dmem_rdata[38:0];
            2'd3:    cfg_read_word = dmem_rdata[77:39];
            default: cfg_read_word = '0;
        endcase
    end

    clock_gate u_cfg_rdata_gate (
        .clk         (clk),
        .enable      (cfg_read_return),
        .test_enable (scan_en),
        .gclk        (cfg_rdata_clock)
    );

    always_ff @(posedge cfg_rdata_clock) begin
        cfg_mem_rdata <= cfg_read_word;
    end

    // ------------------------------------------------------------------------
    // Fetch
    // ------------------------------------------------------------------------
    assign fetch_ok   = fetching && !cfg_port_imem;
    assign imem_ce    = fetching || cfg_port_imem;
    assign imem_we    = cfg_port_imem && cfg_write_q;
    assign imem_addr  = cfg_port_imem ? cfg_index_q[10:0] : fetch_pc;
    assign imem_wdata = cfg_wdata_q;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------
    // The word normally comes straight from the macro. After a stall it comes
    // from the hold register, which also keeps the corrected copy of the last
    // macro word for a replay.
    logic        id_from_hold;
    logic        id_present;
    logic [10:0] id_pc_now;
    logic [31:0] instruction;
    logic [31:0] fetch_corrected;
    logic        fetch_single;
    logic        fetch_double;
    logic        fetch_checked;

    assign id_from_hold  = id_use_hold || replay;
    assign id_present    = id_valid || replay;
    assign id_pc_now     = replay ? replay_pc : id_pc;
    assign instruction   = id_from_hold ? hold_word : imem_rdata[31:0];
    assign fetch_checked = id_valid && !id_from_hold;

    secded_dec32 u_fetch_check (
        .code   (imem_rdata),
        .data   (fetch_corrected),
        .error  (),
        .single (fetch_single),
        .double (fetch_double)
    );

    logic hold_clock;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (!id_from_hold),
        .test_enable (scan_en),
        .gclk        (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
        hold_word <= fetch_corrected;
    end

    logic [4:0]  decode_rs1;
    logic [4:0]  decode_rs2;
    logic [4:0]  decode_rd;
    logic        decode_uses_rs1;
    logic        decode_uses_rs2;
    logic        decode_writes_rd;
    logic [31:0] decode_immediate;
    logic [3:0]  decode_alu_op;
    logic        decode_a_pc;
    logic        decode_a_zero;
    logic        decode_b_immediate;
    logic        decode_jump;
    logic        decode_jump_register;
    logic        decode_branch;
    logic [2:0]  decode_branch_kind;
    logic        decode_load;
    logic        decode_store;
    logic [1:0]  decode_size;
    logic        decode_unsigned;

    pe_decode u_decode (
        .instruction         (instruction),
        .rs1                 (decode_rs1),
        .rs2                 (decode_rs2),
        .rd                  (decode_rd),
        .uses_rs1            (decode_uses_rs1),
        .uses_rs2            (decode_uses_rs2),
        .writes_rd           (decode_writes_rd),
        .immediate           (decode_immediate),
        .alu_op              (decode_alu_op),
        .operand_a_pc        (decode_a_pc),
        .operand_a_zero      (decode_a_zero),
        .operand_b_immediate (decode_b_immediate),
        .jump                (decode_jump),
        .jump_register       (decode_jump_register),
        .branch              (decode_branch),
        .branch_kind         (decode_branch_kind),
        .load                (decode_load),
        .store               (decode_store),
        .size                (decode_size),
        .load_unsigned       (decode_unsigned)
    );

    // register file read with writeback bypass
    logic [31:0] file_a;
    logic [31:0] file_b;
    logic [31:0] id_operand_a;
    logic [31:0] id_operand_b;

    pe_regfile u_regfile (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (wb_write),
        .write_index  (wb_rd),
        .write_data   (wb_data),
        .read_index_a (decode_rs1),
        .read_data_a  (file_a),
        .read_index_b (decode_rs2),
        .read_data_b  (file_b)
    );

    assign id_operand_a = (wb_write && wb_rd == decode_rs1) ? wb_data : file_a;
    assign id_operand_b = (wb_write && wb_rd == decode_rs2) ? wb_data : file_b;

    // load-use hazard
    logic ex_kill;
    logic ex_live;

    assign ex_kill  = replay || imem_double_ex || dmem_kill;
    assign ex_live  = ex_valid && !ex_kill;
    assign load_use = id_present && ex_live && ex_load && ex_rd_write
                   && ((decode_uses_rs1 && decode_rs1 == ex_rd) || (decode_uses_rs2 && decode_rs2 == ex_rd));

    // ------------------------------------------------------------------------
    // Execute
    // ------------------------------------------------------------------------
    logic        mem_forward;
    logic [31:0] forward_a;
    logic [31:0] forward_b;

    assign mem_forward = mem_valid && mem_rd_write && !mem_load;
    assign forward_a   = (mem_forward && mem_rd == ex_rs1) ? mem_result_alu
                       : ((wb_write && wb_rd == ex_rs1) ? wb_data : ex_operand_a);
    assign forward_b   = (mem_forward && mem_rd == ex_rs2) ? mem_result_alu
                       : ((wb_write && wb_rd == ex_rs2) ? wb_data : ex_operand_b);

    // arithmetic
    logic [31:0] alu_a;
    logic [31:0] alu_b;
    logic [31:0] alu_result;
    logic [10:0] link_pc;
    logic [31:0] ex_result;

    assign alu_a = ex_a_pc ? {19'b0, ex_pc, 2'b00} : (ex_a_zero ? 32'b0 : forward_a);
    assign alu_b = ex_b_immediate ? ex_immediate : forward_b;

    pe_alu u_alu (
        .operand_a (alu_a),
        .operand_b (alu_b),
        .operation (ex_alu_op),
        .result    (alu_result)
    );

    assign link_pc   = ex_pc + 11'd1;
    assign ex_result = (ex_jump || ex_jump_register) ? {19'b0, link_pc, 2'b00} : alu_result;

    // branches
    logic        branch_equal;
    logic        branch_less;
    logic        branch_less_unsigned;
    logic        branch_taken;
    logic        redirect;
    logic [10:0] branch_target;
    logic [31:0] address;

    assign branch_equal         = forward_a == forward_b;
    assign branch_less          = $signed(forward_a) < $signed(forward_b);
    assign branch_less_unsigned = forward_a < forward_b;

    always_comb begin
        case (ex_branch_kind)
            3'b000:  branch_taken = branch_equal;
            3'b001:  branch_taken = !branch_equal;
            3'b100:  branch_taken = branch_less;
            3'b101:  branch_taken = !branch_less;
            3'b110:  branch_taken = branch_less_unsigned;
            default: branch_taken = !branch_less_unsigned;
        endcase
    end

    assign address       = forward_a + ex_immediate;
    assign redirect      = ex_live && (ex_jump || ex_jump_register || (ex_branch && branch_taken));
    assign branch_target = ex_jump_register ? address[12:2] : ex_pc + ex_immediate[12:2];

    // Region decode of the high address bits gates only the enables. Macro
    // addresses come from short adders of the low bits, one per data-memory
    // bank and one for the packet buffer, so each bank's address is driven
    // from its own copy.
    logic        region_dmem;
    logic        region_pbuf;
    logic        region_reg;
    logic [13:0] bank0_address;
    logic [13:0] bank1_address;
    logic [12:0] pbuf_address;

    assign region_dmem   = address[31:14] == 18'h04000;
    assign region_pbuf   = address[31:13] == 19'h10000;
    assign region_reg    = address[31:12] == 20'h30000;
    assign bank0_address = forward_a[13:0] + ex_immediate[13:0];
    assign bank1_address = forward_a[13:0] + ex_immediate[13:0];
    assign pbuf_address  = forward_a[12:0] + ex_immediate[12:0];

    // data memory requests from EX
    logic       memory_op;
    logic [1:0] dmem_request;
    logic       halt_pending;
    logic       ex_word_store;

    assign memory_op       = ex_live && (ex_load || ex_store);
    assign dmem_request[0] = memory_op && region_dmem && !bank0_address[13];
    assign dmem_request[1] = memory_op && region_dmem && bank1_address[13];
    assign halt_pending    = mem_valid && mem_region_reg && mem_store && mem_result_alu[11:2] == HALT_OFFSET;
    assign ex_word_store   = ex_store && ex_size == 2'b10 && !halt_pending;

    // packet-buffer load claim
    logic [1:0] pbuf_pair;
    logic [7:0] pbuf_select;

    assign pbuf_pair        = pbuf_address[5:4] + pbuf_address[7:6];
    assign pbuf_select      = 8'b1 << {pbuf_pair, pbuf_address[3]};
    assign pbuf_load_claim  = pbuf_select & {8{ex_live && ex_load && !ex_stall}};
    assign pbuf_load_enable = region_pbuf;
    assign pbuf_load_row    = pbuf_address[12:6];

    // Early macro clock enables
    // A gate's enable is due one gate delay and the gate's setup ahead of
    // the macro, so the gates of data-memory bank 0 and of the engine's
    // packet-buffer reads open on any live load or store whose base register
    // lies within one offset of the region. These need no address add and
    // no kill from the data-memory syndrome, and they cover every cycle in
    // which the macro's own enable is set, because an offset is 12 bits.
    logic [18:0] base_block;
    logic        base_near_bank0;
    logic        base_near_pbuf;

    assign base_block      = forward_a[31:13];
    assign base_near_bank0 = base_block == 19'h07FFF || base_block == 19'h08000 || base_block == 19'h08001;
    assign base_near_pbuf  = base_block == 19'h0FFFF || base_block == 19'h10000 || base_block == 19'h10001;
    assign pbuf_load_clock_enable = ex_valid && ex_load && base_near_pbuf;

    // ------------------------------------------------------------------------
    // Memory stage
    // ------------------------------------------------------------------------
    logic        mem_bank;
    logic [38:0] dmem_word;
    logic [31:0] data_corrected;
    logic        data_error;
    logic        data_double;
    logic        mem_dmem_load;
    logic        mem_dmem_partial;
    logic        mem_dmem_op;

    assign mem_bank         = mem_result_alu[13];
    assign dmem_word        = mem_bank ? dmem_rdata[77:39] : dmem_rdata[38:0];
    assign mem_dmem_load    = mem_valid && mem_region_dmem && mem_load;
    assign mem_dmem_partial = mem_valid && mem_region_dmem && mem_store && mem_size != 2'b10;
    assign mem_dmem_op      = mem_dmem_load || mem_dmem_partial;

    secded_dec32 u_data_check (
        .code   (dmem_word),
        .data   (data_corrected),
        .error  (data_error),
        .single (),
        .double (data_double)
    );

    // store lanes and byte mask
    logic [31:0] store_lanes;
    logic [3:0]  store_bytes;

    always_comb begin
        case (mem_size)
            2'b00: begin
                store_lanes = {4{mem_store_value[7:0]}};
                store_bytes = 4'b0001 << mem_result_alu[1:0];
            end
            2'b01: begin
                store_lanes = {2{mem_store_value[15:0]}};
                store_bytes = mem_result_alu[1] ? 4'b1100 : 4'b0011;
            end
            default: begin
                store_lanes = mem_store_value;
                store_bytes = 4'b1111;
            end
        endcase
    end

    // A single-bit error on a load holds two cycles: WRITE puts the corrected
    // word back and REPEAT reissues the access of the instruction in EX, which
    // lost the port in WRITE. A partial store reads in EX, holds one cycle and
    // merges in WRITE, and holds for REPEAT only when EX wants the same bank.
    logic hold_first;
    logic hold_write;
    logic hold_reg;
    logic hold_store;

    assign hold_first = mem_phase == PHASE_FIRST && ((mem_dmem_load && data_error) || mem_dmem_partial);
    assign hold_write = mem_phase == PHASE_WRITE && !corrected_double && (mem_dmem_load || (mem_dmem_partial && bank_needed));
    assign hold_reg   = reg_valid && !reg_ready;
    assign hold_store = mem_valid && mem_region_pbuf && mem_store && store_full;
    assign mem_hold   = hold_first || hold_write || hold_reg || hold_store;
    assign dmem_kill  = mem_phase == PHASE_WRITE && mem_dmem_op && corrected_double;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mem_phase <= PHASE_FIRST;
        end else if (!mem_hold) begin
            mem_phase <= PHASE_FIRST;
        end else if ((mem_phase == PHASE_FIRST && mem_dmem_op) || mem_phase == PHASE_WRITE) begin
            mem_phase <= (mem_phase == PHASE_WRITE) ? PHASE_REPEAT : PHASE_WRITE;
        end
    end

    logic corrected_clock;

    clock_gate u_corrected_gate (
        .clk         (clk),
        .enable      (mem_phase == PHASE_FIRST && mem_dmem_op),
        .test_enable (scan_en),
        .gclk        (corrected_clock)
    );

    always_ff @(posedge corrected_clock) begin
        corrected_word   <= data_corrected;
        corrected_double <= data_double;
        bank_needed      <= dmem_request[mem_bank];
    end

    // data memory ports
    logic [1:0]  dmem_block;
    logic [1:0]  mem_port;
    logic [1:0]  port_override;
    logic [10:0] override_address;
    logic [31:0] merged_word;
    logic [38:0] merged_code;
    logic [38:0] override_code;
    logic [38:0] store_code;

    for (genvar b = 0; b < 2; b++) begin : g_bank_block
        assign mem_port[b]   = mem_phase == PHASE_WRITE && mem_dmem_op && !corrected_double && mem_bank == 1'(b);
        assign dmem_block[b] = mem_dmem_op && mem_bank == 1'(b)
                            && ((mem_phase == PHASE_FIRST && mem_dmem_partial) || mem_phase == PHASE_WRITE);
        assign port_override[b] = mem_port[b] || cfg_port_dmem[b];
    end

    for (genvar i = 0; i < 4; i++) begin : g_merge
        assign merged_word[8*i +: 8] = (mem_dmem_partial && store_bytes[i]) ? store_lanes[8*i +: 8] : corrected_word[8*i +: 8];
    end

    secded_enc32 u_merge_encode (
        .data (merged_word),
        .code (merged_code)
    );

    secded_enc32 u_store_encode (
        .data (forward_b),
        .code (store_code)
    );

    assign override_address = (cfg_request && cfg_dmem_q) ? cfg_index_q[10:0] : mem_result_alu[12:2];
    assign override_code    = (cfg_request && cfg_dmem_q) ? cfg_wdata_q : merged_code;

    assign dmem_ce[0] = port_override[0] || (dmem_request[0] && !dmem_block[0]);
    assign dmem_ce[1] = port_override[1] || (dmem_request[1] && !dmem_block[1]);
    assign dmem0_clock_enable = port_override[0] || (ex_valid && (ex_load || ex_store) && base_near_bank0);
    assign dmem_we[0] = mem_port[0] || (cfg_port_dmem[0] && cfg_write_q) || (dmem_request[0] && !dmem_block[0] && ex_word_store);
    assign dmem_we[1] = mem_port[1] || (cfg_port_dmem[1] && cfg_write_q) || (dmem_request[1] && !dmem_block[1] && ex_word_store);

    assign dmem_addr[10:0]  = port_override[0] ? override_address : bank0_address[12:2];
    assign dmem_addr[21:11] = port_override[1] ? override_address : bank1_address[12:2];
    assign dmem_wdata[38:0]  = port_override[0] ? override_code : store_code;
    assign dmem_wdata[77:39] = port_override[1] ? override_code : store_code;

    // packet-buffer load word with store forwarding
    logic [31:0] pbuf_word;
    logic [31:0] pbuf_forwarded;

    always_comb begin
        pbuf_word = '0;
        for (int m = 0; m < 8; m++) begin
            pbuf_word = pbuf_word | ({32{mem_pbuf_select[m]}} & pbuf_rdata[64*m + 32*mem_result_alu[2] +: 32]);
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_forward
        assign pbuf_forwarded[8*i +: 8] = forward_mask[i] ? forward_data[8*i +: 8] : pbuf_word[8*i +: 8];
    end

    assign forward_address = mem_result_alu[12:2];

    // store buffer push
    assign store_push    = mem_valid && mem_region_pbuf && mem_store && !store_full;
    assign store_address = mem_result_alu[12:2];
    assign store_data    = store_lanes;
    assign store_mask    = store_bytes;

    // register bus
    assign reg_valid = mem_valid && mem_region_reg;
    assign reg_write = mem_store;
    assign reg_addr  = mem_result_alu[11:2];
    assign reg_wdata = mem_store_value;
    assign halt_kill = reg_valid && reg_ready && reg_write && reg_addr == HALT_OFFSET;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reg_waited <= 1'b0;
        end else begin
            reg_waited <= hold_reg;
        end
    end

    // A load waits in EX behind a register access that has already been held,
    // and stops claiming the packet buffer meanwhile. The register block may
    // hold a transmit command until the transmit side has read a row, and an
    // engine load re-reading one macro every cycle could starve that read.
    assign ex_stall = mem_valid && mem_region_reg && reg_waited && ex_valid && ex_load;

    // load result
    logic [31:0] load_word;
    logic [31:0] load_value;
    logic [31:0] mem_result;

    always_comb begin
        load_word = '0;
        if (mem_region_dmem) begin
            load_word = mem_phase == PHASE_FIRST ? dmem_word[31:0] : corrected_word;
        end
        if (mem_region_pbuf) begin
            load_word = pbuf_forwarded;
        end
        if (mem_region_reg) begin
            load_word = reg_rdata;
        end
    end

    pe_load_align u_load_align (
        .word        (load_word),
        .offset      (mem_result_alu[1:0]),
        .size        (mem_size),
        .zero_extend (mem_unsigned),
        .result      (load_value)
    );

    assign mem_result = mem_load ? load_value : mem_result_alu;

    // ------------------------------------------------------------------------
    // Pipeline control
    // ------------------------------------------------------------------------
    assign ex_hold      = mem_hold || ex_stall;
    assign id_stall     = ex_hold || load_use;
    assign flush_id     = redirect || halt_kill || imem_double || dmem_kill;
    assign start_accept = start && !running;
    assign running      = fetching || id_valid || replay || ex_valid || mem_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetching   <= 1'b0;
            imem_fatal <= 1'b0;
            dmem_fatal <= 1'b0;
            halted     <= 1'b0;
        end else begin
            if (start_accept) begin
                fetching <= 1'b1;
                halted   <= 1'b0;
            end else if (stop || halt_kill || imem_double || dmem_kill) begin
                fetching <= 1'b0;
            end
            if (imem_double) begin
                imem_fatal <= 1'b1;
            end
            if (dmem_kill) begin
                dmem_fatal <= 1'b1;
            end
            if (halt_kill) begin
                halted <= 1'b1;
            end
        end
    end

    // fetch address
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_pc <= '0;
        end else if (start_accept) begin
            fetch_pc <= start_pc[12:2];
        end else if (redirect) begin
            fetch_pc <= branch_target;
        end else if (replay) begin
            fetch_pc <= replay_pc + 11'd1;
        end else if (fetch_ok && !id_stall) begin
            fetch_pc <= fetch_pc + 11'd1;
        end
    end

    // decode stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            id_valid    <= 1'b0;
            id_use_hold <= 1'b0;
        end else if (flush_id) begin
            id_valid    <= 1'b0;
            id_use_hold <= 1'b0;
        end else if (id_stall) begin
            id_valid    <= id_present;
            id_use_hold <= 1'b1;
        end else begin
            id_valid    <= fetch_ok && !replay;
            id_use_hold <= 1'b0;
        end
    end

    // The check result, the advance and the flush are registered apart and
    // combined after the edge, which keeps the stall off the check path.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_single_seen <= 1'b0;
            fetch_double_seen <= 1'b0;
            id_advanced       <= 1'b0;
            id_flushed        <= 1'b0;
        end else begin
            fetch_single_seen <= fetch_checked && fetch_single;
            fetch_double_seen <= fetch_checked && fetch_double;
            id_advanced       <= !id_stall;
            id_flushed        <= flush_id;
        end
    end

    assign replay         = fetch_single_seen && id_advanced && !id_flushed;
    assign imem_double    = fetch_double_seen && !id_flushed;
    assign imem_double_ex = imem_double && id_advanced;

    always_ff @(posedge clk) begin
        replay_pc <= id_pc_now;
        if (id_stall) begin
            id_pc <= id_pc_now;
        end else begin
            id_pc <= fetch_pc;
        end
    end

    // execute stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ex_valid <= 1'b0;
        end else if (ex_hold) begin
            ex_valid <= ex_live && !halt_kill;
        end else begin
            ex_valid <= id_present && !load_use && !flush_id;
        end
    end

    // Operands are refreshed from the forwarding network while EX is held, so
    // a value forwarded from WB is not lost when WB empties.
    always_ff @(posedge clk) begin
        if (ex_hold) begin
            ex_operand_a <= forward_a;
            ex_operand_b <= forward_b;
        end else begin
            ex_operand_a <= id_operand_a;
            ex_operand_b <= id_operand_b;
        end
    end

    logic ex_clock;

    clock_gate u_ex_gate (
        .clk         (clk),
        .enable      (!ex_hold),
        .test_enable (scan_en),
        .gclk        (ex_clock)
    );

    always_ff @(posedge ex_clock) begin
        ex_pc            <= id_pc_now;
        ex_rd            <= decode_rd;
        ex_rd_write      <= decode_writes_rd;
        ex_rs1           <= decode_rs1;
        ex_rs2           <= decode_rs2;
        ex_immediate     <= decode_immediate;
        ex_alu_op        <= decode_alu_op;
        ex_a_pc          <= decode_a_pc;
        ex_a_zero        <= decode_a_zero;
        ex_b_immediate   <= decode_b_immediate;
        ex_jump          <= decode_jump;
        ex_jump_register <= decode_jump_register;
        ex_branch        <= decode_branch;
        ex_branch_kind   <= decode_branch_kind;
        ex_load          <= decode_load;
        ex_store         <= decode_store;
        ex_size          <= decode_size;
        ex_unsigned      <= decode_unsigned;
    end

    // memory stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mem_valid <= 1'b0;
        end else if (!mem_hold) begin
            mem_valid <= ex_live && !ex_stall && !halt_kill;
        end
    end

    logic mem_clock;

    clock_gate u_mem_gate (
        .clk         (clk),
        .enable      (!mem_hold),
        .test_enable (scan_en),
        .gclk        (mem_clock)
    );

    always_ff @(posedge mem_clock) begin
        mem_rd          <= ex_rd;
        mem_rd_write    <= ex_rd_write;
        mem_load        <= ex_load;
        mem_store       <= ex_store;
        mem_size        <= ex_size;
        mem_unsigned    <= ex_unsigned;
        mem_result_alu  <= ex_result;
        mem_store_value <= forward_b;
        mem_region_dmem <= region_dmem && (ex_load || ex_store);
        mem_region_pbuf <= region_pbuf && (ex_load || ex_store);
        mem_region_reg  <= region_reg && (ex_load || ex_store);
        mem_pbuf_select <= pbuf_select;
    end

    // writeback stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wb_write <= 1'b0;
        end else begin
            wb_write <= mem_valid && mem_rd_write && !mem_hold && !dmem_kill;
        end
    end

    always_ff @(posedge clk) begin
        wb_rd   <= mem_rd;
        wb_data <= mem_result;
    end

endmodule
