// ============================================================================
// engine_control_tb.sv : engine start, stop and drop counters, cycle-exact
// ============================================================================
`timescale 1ns/1ps
module engine_control_tb;

    localparam real PERIOD_NS = 1.176;

    localparam logic [4:0] CFG_WR = 5'h1E;
    localparam logic [4:0] CFG_RD = 5'h1F;

    localparam logic [2:0] CONTROL  = 3'd0;
    localparam logic [2:0] START_PC = 3'd3;
    localparam logic [2:0] STATUS   = 3'd4;
    localparam logic [2:0] DROPPED  = 3'd5;

    // program words
    localparam int LOOP_WORD   = 0;
    localparam int MARK_WORD   = 32;
    localparam int HALT_WORD   = 64;
    localparam int FETCH_WORD  = 128;
    localparam int DATA_WORD   = 192;
    localparam int RUN_IN      = 40;
    localparam int BAD_WORD    = FETCH_WORD + RUN_IN;
    localparam int BAD_DATA    = 2;

    localparam int SWEEP_FIRST = -4;
    localparam int SWEEP_LAST  = 8;
    localparam int QUIET       = 40;

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------
    logic         clk;
    logic         rst_n;

    logic         pkt_valid;
    logic         pkt_ready;
    logic [127:0] pkt_flit;
    logic         rsp_valid;
    logic [127:0] rsp_flit;
    logic [5:0]   status;

    logic         start;
    logic         stop;
    logic [12:0]  start_pc;
    logic         running;
    logic         imem_fatal;
    logic         dmem_fatal;
    logic         halted;
    logic         ack_dropped;
    logic         read_dropped;
    logic         reply_dropped;

    logic         cfg_mem_valid;
    logic         cfg_mem_dmem;
    logic         cfg_mem_write;
    logic [11:0]  cfg_mem_index;
    logic [38:0]  cfg_mem_wdata;
    logic         cfg_mem_ready;
    logic         cfg_mem_refused;
    logic         cfg_mem_rvalid;
    logic [38:0]  cfg_mem_rdata;

    logic         imem_ce;
    logic         imem_we;
    logic [10:0]  imem_addr;
    logic [38:0]  imem_wdata;
    logic [38:0]  imem_rdata;
    logic [1:0]   dmem_ce;
    logic [1:0]   dmem_we;
    logic [21:0]  dmem_addr;
    logic [77:0]  dmem_wdata;
    logic [77:0]  dmem_rdata;

    logic         reg_valid;
    logic         reg_write;
    logic [9:0]   reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ready;

    cfg_unit u_cfg (
        .clk           (clk),
        .rst_n         (rst_n),
        .pkt_valid     (pkt_valid),
        .pkt_ready     (pkt_ready),
        .pkt_flit      (pkt_flit),
        .rsp_valid     (rsp_valid),
        .rsp_ready     (1'b1),
        .rsp_flit      (rsp_flit),
        .node          (),
        .epoch         (),
        .status        (status),
        .start         (start),
        .stop          (stop),
        .start_pc      (start_pc),
        .running       (running),
        .imem_fatal    (imem_fatal),
        .dmem_fatal    (dmem_fatal),
        .halted        (halted),
        .dir_fatal     (1'b0),
        .dir_ready     (1'b1),
        .ack_dropped   (ack_dropped),
        .read_dropped  (read_dropped),
        .reply_dropped (reply_dropped),
        .bist_pass     (15'd0),
        .bist_ended    (1'b0),
        .mem_valid     (cfg_mem_valid),
        .mem_dmem      (cfg_mem_dmem),
        .mem_write     (cfg_mem_write),
        .mem_index     (cfg_mem_index),
        .mem_wdata     (cfg_mem_wdata),
        .mem_ready     (cfg_mem_ready),
        .mem_refused   (cfg_mem_refused),
        .mem_rvalid    (cfg_mem_rvalid),
        .mem_rdata     (cfg_mem_rdata),
        .dir_valid     (),
        .dir_accept    (1'b1),
        .dir_write     (),
        .dir_way       (),
        .dir_set       (),
        .dir_raw       (),
        .dir_res_valid (1'b0),
        .dir_res_raw   (64'd0)
    );

    pe_core u_core (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_en                (1'b0),
        .start                  (start),
        .stop                   (stop),
        .start_pc               (start_pc),
        .running                (running),
        .imem_fatal             (imem_fatal),
        .dmem_fatal             (dmem_fatal),
        .halted                 (halted),
        .imem_ce                (imem_ce),
        .imem_we                (imem_we),
        .imem_addr              (imem_addr),
        .imem_wdata             (imem_wdata),
        .imem_rdata             (imem_rdata),
        .dmem_ce                (dmem_ce),
        .dmem0_clock_enable     (),
        .dmem_we                (dmem_we),
        .dmem_addr              (dmem_addr),
        .dmem_wdata             (dmem_wdata),
        .dmem_rdata             (dmem_rdata),
        .cfg_mem_valid          (cfg_mem_valid),
        .cfg_mem_dmem           (cfg_mem_dmem),
        .cfg_mem_write          (cfg_mem_write),
        .cfg_mem_index          (cfg_mem_index),
        .cfg_mem_wdata          (cfg_mem_wdata),
        .cfg_mem_ready          (cfg_mem_ready),
        .cfg_mem_refused        (cfg_mem_refused),
        .cfg_mem_rvalid         (cfg_mem_rvalid),
        .cfg_mem_rdata          (cfg_mem_rdata),
        .pbuf_load_claim        (),
        .pbuf_load_enable       (),
        .pbuf_load_clock_enable (),
        .pbuf_load_row          (),
        .pbuf_rdata             (512'd0),
        .store_push             (),
        .store_address          (),
        .store_data             (),
        .store_mask             (),
        .store_full             (1'b0),
        .forward_address        (),
        .forward_mask           (4'd0),
        .forward_data           (32'd0),
        .reg_valid              (reg_valid),
        .reg_write              (reg_write),
        .reg_addr               (reg_addr),
        .reg_wdata              (reg_wdata),
        .reg_ready              (reg_ready),
        .reg_rdata              (32'd0)
    );

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------
    // Instruction words are kept as data and encoded as they are read, with
    // bits flipped where a test asks for an error.
    logic [31:0] program_words [0:2047];
    logic [38:0] program_flips [0:2047];
    logic [38:0] data_codes [0:4095];
    logic [38:0] data_flips [0:4095];
    logic [38:0] fetch_code;

    secded_enc32 u_fetch_code (
        .data (program_words[imem_addr]),
        .code (fetch_code)
    );

    always @(posedge clk) begin
        if (imem_ce && imem_we) begin
            program_words[imem_addr] <= imem_wdata[31:0];
        end else if (imem_ce) begin
            imem_rdata <= fetch_code ^ program_flips[imem_addr];
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_bank
        always @(posedge clk) begin
            if (dmem_ce[b] && dmem_we[b]) begin
                data_codes[2048 * b + dmem_addr[11 * b +: 11]] <= dmem_wdata[39 * b +: 39];
            end else if (dmem_ce[b]) begin
                dmem_rdata[39 * b +: 39] <= data_codes[2048 * b + dmem_addr[11 * b +: 11]]
                                          ^ data_flips[2048 * b + dmem_addr[11 * b +: 11]];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Clock, cycle count and watchdog
    // ------------------------------------------------------------------------
    longint cycle;
    int     errors;

    initial begin
        clk = 1'b0;
        forever begin
            #(PERIOD_NS / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        cycle = 0;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > 20000) begin
            $display("ENGINE CONTROL FAIL watchdog at cycle %0d", cycle);
            $finish;
        end
    end

    function automatic void fail(string message);
        $display("engine_control: cycle %0d: %s", cycle, message);
        errors++;
    endfunction

    // ------------------------------------------------------------------------
    // Engine watch
    // ------------------------------------------------------------------------
    // Sampled on the falling edge: the cycle in which running rises with the
    // word it fetches, and the cycle in which it falls.
    longint start_cycles [$];
    int     start_words [$];
    longint fall_cycles [$];
    logic   running_before;

    initial begin
        running_before = 1'b0;
    end

    always @(negedge clk) begin
        if (rst_n === 1'b1) begin
            if (running && !running_before) begin
                start_cycles.push_back(cycle);
                start_words.push_back(imem_addr);
            end
            if (!running && running_before) begin
                fall_cycles.push_back(cycle);
            end
        end
        running_before = (rst_n === 1'b1) && running;
    end

    task automatic watch_clear();
        start_cycles.delete();
        start_words.delete();
        fall_cycles.delete();
    endtask

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------
    task automatic tick(input int count = 1);
        repeat (count) @(negedge clk);
    endtask

    // A register write is taken in the cycle in which it is shown
    task automatic cfg_write(input logic [2:0] index, input logic [31:0] data);
        pkt_flit = {32'd0, data, 27'd0, index, 2'd0, 27'd0, CFG_WR};
        pkt_valid = 1'b1;
        if (!pkt_ready) begin
            fail($sformatf("configuration unit busy for a write of register %0d", index));
        end
        tick();
        pkt_valid = 1'b0;
    endtask

    task automatic cfg_read(input logic [2:0] index, output logic [31:0] data);
        pkt_flit = {32'd0, 32'd0, 27'd0, index, 2'd0, 27'd0, CFG_RD};
        pkt_valid = 1'b1;
        if (!pkt_ready) begin
            fail($sformatf("configuration unit busy for a read of register %0d", index));
        end
        tick();
        pkt_valid = 1'b0;
        data = 'x;
        for (int i = 0; i < 4 && !rsp_valid; i++) begin
            tick();
        end
        if (!rsp_valid) begin
            fail($sformatf("no response to a read of register %0d", index));
        end else begin
            data = rsp_flit[95:64];
        end
        tick();
    endtask

    task automatic cfg_expect(input logic [2:0] index, input logic [31:0] value, input string what);
        logic [31:0] data;
        cfg_read(index, data);
        if (data !== value) begin
            fail($sformatf("%s: register %0d reads %h, expected %h", what, index, data, value));
        end
    endtask

    task automatic reset_units(input int low_cycles);
        rst_n = 1'b0;
        tick(low_cycles);
        rst_n = 1'b1;
    endtask

    // engine started from a stopped state at word
    task automatic start_at(input int word);
        cfg_write(START_PC, 4 * word);
        cfg_write(CONTROL, 32'h1);
        tick(8);
        if (!running) begin
            fail($sformatf("engine not running after a start at word %0d", word));
        end
    endtask

    task automatic stop_engine();
        reg_ready = 1'b1;
        cfg_write(CONTROL, 32'h0);
        for (int i = 0; i < 40 && running; i++) begin
            tick();
        end
        if (running) begin
            fail("engine still running 40 cycles after a stop");
        end
        tick(4);
    endtask

    function automatic logic [31:0] mark_count();
        return data_codes[0][31:0];
    endfunction

    // the transmit command of the loop program waits in MEM
    task automatic hold_loop();
        start_at(LOOP_WORD);
        reg_ready = 1'b0;
        tick(12);
        watch_clear();
    endtask

    // exactly the starts listed, each at its cycle and word
    task automatic expect_starts(input longint cycles [$], input int word, input string what);
        if (start_cycles.size() != cycles.size()) begin
            fail($sformatf("%s: %0d starts, expected %0d", what, start_cycles.size(), cycles.size()));
            return;
        end
        foreach (cycles[i]) begin
            if (start_cycles[i] != cycles[i] || start_words[i] != word) begin
                fail($sformatf("%s: start in cycle %0d at word %0d, expected cycle %0d word %0d", what,
                               start_cycles[i], start_words[i], cycles[i], word));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Programs
    // ------------------------------------------------------------------------
    localparam logic [31:0] NOP = 32'h0000_0013;

    function automatic logic [31:0] rv_lui(int rd, logic [19:0] upper);
        return {upper, 5'(rd), 7'h37};
    endfunction

    function automatic logic [31:0] rv_addi(int rd, int rs1, logic [11:0] value);
        return {value, 5'(rs1), 3'b000, 5'(rd), 7'h13};
    endfunction

    function automatic logic [31:0] rv_lw(int rd, int rs1, logic [11:0] offset);
        return {offset, 5'(rs1), 3'b010, 5'(rd), 7'h03};
    endfunction

    function automatic logic [31:0] rv_sw(int rs2, int rs1, logic [11:0] offset);
        return {offset[11:5], 5'(rs2), 5'(rs1), 3'b010, offset[4:0], 7'h23};
    endfunction

    function automatic logic [31:0] rv_jal(int rd, int offset);
        logic [20:0] value;
        value = offset[20:0];
        return {value[20], value[10:1], value[11], value[19:12], 5'(rd), 7'h6F};
    endfunction

    task automatic load_programs();
        for (int i = 0; i < 2048; i++) begin
            program_words[i] = NOP;
            program_flips[i] = '0;
        end
        for (int i = 0; i < 4096; i++) begin
            data_codes[i] = '0;
            data_flips[i] = '0;
        end

        // transmit command in a loop
        program_words[LOOP_WORD]     = rv_lui(5, 20'h30000);
        program_words[LOOP_WORD + 1] = rv_sw(0, 5, 12'h010);
        program_words[LOOP_WORD + 2] = rv_jal(0, -4);

        // count a start in data word 0, then wait
        program_words[MARK_WORD]     = rv_lui(5, 20'h10000);
        program_words[MARK_WORD + 1] = rv_lw(6, 5, 12'h000);
        program_words[MARK_WORD + 2] = rv_addi(6, 6, 12'd1);
        program_words[MARK_WORD + 3] = rv_sw(6, 5, 12'h000);
        program_words[MARK_WORD + 4] = rv_jal(0, 0);

        // stops after a run-in of plain instructions
        program_words[HALT_WORD + RUN_IN]     = rv_lui(5, 20'h30000);
        program_words[HALT_WORD + RUN_IN + 1] = rv_sw(0, 5, 12'h01C);
        program_words[HALT_WORD + RUN_IN + 2] = rv_jal(0, 0);
        program_flips[BAD_WORD] = 39'h0000_0200_01;
        program_words[DATA_WORD + RUN_IN]     = rv_lui(5, 20'h10000);
        program_words[DATA_WORD + RUN_IN + 1] = rv_lw(6, 5, 12'(4 * BAD_DATA));
        program_words[DATA_WORD + RUN_IN + 2] = rv_jal(0, 0);
        data_flips[BAD_DATA] = 39'h0000_0800_02;
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------
    // CONTROL = 0, START_PC and 1 back to back while a register write waits
    // in MEM. The start is taken in the first cycle with running low.
    task automatic case_reload();
        longint expected [$];
        logic [31:0] count_before;
        count_before = mark_count();
        hold_loop();
        cfg_write(CONTROL, 32'h0);
        cfg_write(START_PC, 4 * MARK_WORD);
        cfg_write(CONTROL, 32'h1);
        tick(50);
        if (fall_cycles.size() != 0 || start_cycles.size() != 0) begin
            fail("reload: running moved while MEM held");
        end
        reg_ready = 1'b1;
        tick(QUIET);
        if (fall_cycles.size() != 1) begin
            fail($sformatf("reload across a hold: running fell %0d times", fall_cycles.size()));
        end else begin
            expected = '{fall_cycles[0] + 1};
            expect_starts(expected, MARK_WORD, "reload across a hold");
        end
        if (mark_count() != count_before + 1) begin
            fail($sformatf("reload across a hold: mark count %0d, expected %0d", mark_count(), count_before + 1));
        end
        stop_engine();
    endtask

    // The last write at each offset from the end of the hold, CONTROL = 1
    // after a 0 and CONTROL = 0 after a 0 and a 1. The sweep must meet the
    // cycle in which running falls with both.
    task automatic case_sweep();
        int     met_start;
        int     met_stop;
        int     pending;
        longint release_cycle;
        longint last_cycle;
        longint expected [$];
        met_start = 0;
        met_stop = 0;
        pending = 0;
        for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
            for (int last = 0; last < 2; last++) begin
                hold_loop();
                cfg_write(CONTROL, 32'h0);
                cfg_write(START_PC, 4 * MARK_WORD);
                if (last == 0) begin
                    cfg_write(CONTROL, 32'h1);
                end
                tick(10);
                release_cycle = cycle + 4;
                for (int t = SWEEP_FIRST; t <= SWEEP_LAST + 4; t++) begin
                    if (cycle == release_cycle) begin
                        reg_ready = 1'b1;
                    end
                    if (cycle == release_cycle + offset) begin
                        last_cycle = cycle + 1;
                        pkt_flit = {32'd0, 31'd0, last[0], 27'd0, CONTROL, 2'd0, 27'd0, CFG_WR};
                        pkt_valid = 1'b1;
                    end
                    tick();
                    pkt_valid = 1'b0;
                end
                tick(QUIET);
                if (fall_cycles.size() == 0) begin
                    fail($sformatf("sweep offset %0d: running never fell", offset));
                    stop_engine();
                    continue;
                end
                expected.delete();
                if (last == 0) begin
                    // stop pulse in last_cycle
                    if (last_cycle == fall_cycles[0]) begin
                        met_stop++;
                    end
                    if (last_cycle > fall_cycles[0]) begin
                        expected.push_back(fall_cycles[0] + 1);
                    end
                    expect_starts(expected, MARK_WORD,
                                  $sformatf("CONTROL = 0, 1, 0 with the last stop %0d cycles from the fall",
                                            last_cycle - fall_cycles[0]));
                    if (running) begin
                        fail($sformatf("CONTROL = 0, 1, 0 with the last stop %0d cycles from the fall: running",
                                       last_cycle - fall_cycles[0]));
                    end
                end else begin
                    // start pulse in last_cycle
                    if (last_cycle == fall_cycles[0]) begin
                        met_start++;
                    end
                    if (last_cycle < fall_cycles[0]) begin
                        pending++;
                    end
                    expected.push_back((last_cycle > fall_cycles[0] ? last_cycle : fall_cycles[0]) + 1);
                    expect_starts(expected, MARK_WORD,
                                  $sformatf("CONTROL = 0, 1 with the start %0d cycles from the fall",
                                            last_cycle - fall_cycles[0]));
                end
                stop_engine();
            end
        end
        if (met_stop == 0 || met_start == 0 || pending == 0) begin
            fail($sformatf("sweep met the fall with %0d stops and %0d starts, %0d starts came early",
                           met_stop, met_start, pending));
        end
    endtask

    // A start written while the engine runs normally is not kept, so a HALT
    // or a fatal stop after it stands.
    task automatic case_running_start(input int word, input logic [5:0] status_bits, input string what);
        reset_units(2);
        tick(2);
        start_at(word);
        watch_clear();
        cfg_write(CONTROL, 32'h1);
        tick(RUN_IN + 20);
        if (fall_cycles.size() != 1 || start_cycles.size() != 0) begin
            fail($sformatf("%s after a start written while running: running fell %0d times, rose %0d times",
                           what, fall_cycles.size(), start_cycles.size()));
        end
        tick(QUIET);
        cfg_expect(STATUS, {26'd0, status_bits}, $sformatf("STATUS after %s", what));
        if (start_cycles.size() != 0) begin
            fail($sformatf("%s: engine started again", what));
        end
    endtask

    // A reset of one cycle meets a pending start. The first cycle after it
    // reads STATUS, or writes CONTROL = 1 and starts at address 0.
    task automatic case_reset();
        longint expected [$];
        longint first;
        for (int access = 0; access < 2; access++) begin
            hold_loop();
            cfg_write(CONTROL, 32'h0);
            cfg_write(START_PC, 4 * MARK_WORD);
            cfg_write(CONTROL, 32'h1);
            tick(6);
            rst_n = 1'b0;
            tick();
            rst_n = 1'b1;
            reg_ready = 1'b1;
            watch_clear();
            first = cycle;
            if (access == 0) begin
                cfg_expect(STATUS, 32'h10, "STATUS in the first cycle after a reset with a start pending");
                tick(QUIET);
                expect_starts(expected, 0, "reset with a start pending");
                cfg_expect(START_PC, 32'h0, "START_PC after reset");
            end else begin
                cfg_write(CONTROL, 32'h1);
                tick(QUIET);
                expected = '{first + 2};
                expect_starts(expected, 0, "CONTROL = 1 in the first cycle after a reset with a start pending");
                stop_engine();
            end
        end
    endtask

    // A DROPPED write keeps the drops of its own cycle. The counters hold
    // five drops each before it, and the drops asked for come in the cycle
    // before the write (-1), in its cycle (0) or in the cycle after (1).
    task automatic drops(input bit ack, input bit read, input bit reply);
        ack_dropped = ack;
        read_dropped = read;
        reply_dropped = reply;
    endtask

    task automatic case_dropped(input int when, input bit ack, input bit read, input bit reply,
                                input logic [31:0] value, input string what);
        logic [31:0] data;
        for (int i = 0; i < 5; i++) begin
            drops(1'b1, 1'b1, 1'b0);
            tick();
        end
        drops(1'b0, 1'b0, 1'b0);
        tick();
        for (int t = -1; t <= 1; t++) begin
            if (t == when) begin
                drops(ack, read, reply);
            end
            if (t == 0) begin
                pkt_flit = {32'd0, 32'd0, 27'd0, DROPPED, 2'd0, 27'd0, CFG_WR};
                pkt_valid = 1'b1;
            end
            tick();
            pkt_valid = 1'b0;
            drops(1'b0, 1'b0, 1'b0);
        end
        tick(2);
        cfg_read(DROPPED, data);
        if (data !== value) begin
            fail($sformatf("DROPPED written %s: reads %h, expected %h", what, data, value));
        end
    endtask

    task automatic case_drops();
        case_dropped(0, 1'b1, 1'b0, 1'b0, 32'h0000_0001, "in the cycle of an ack drop");
        case_dropped(0, 1'b0, 1'b1, 1'b0, 32'h0001_0000, "in the cycle of a read-data drop");
        case_dropped(0, 1'b0, 1'b0, 1'b1, 32'h0001_0000, "in the cycle of a reply drop");
        case_dropped(0, 1'b0, 1'b1, 1'b1, 32'h0002_0000, "in the cycle of a read-data and a reply drop");
        case_dropped(0, 1'b1, 1'b1, 1'b1, 32'h0002_0001, "in the cycle of all three drops");
        case_dropped(-1, 1'b1, 1'b1, 1'b1, 32'h0000_0000, "a cycle after all three drops");
        case_dropped(1, 1'b1, 1'b1, 1'b1, 32'h0002_0001, "a cycle before all three drops");
        case_dropped(0, 1'b0, 1'b0, 1'b0, 32'h0000_0000, "with no drop");
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        errors = 0;
        rst_n = 1'b0;
        pkt_valid = 1'b0;
        pkt_flit = '0;
        reg_ready = 1'b1;
        ack_dropped = 1'b0;
        read_dropped = 1'b0;
        reply_dropped = 1'b0;
        load_programs();
        tick(4);
        rst_n = 1'b1;
        tick(2);

        case_reload();
        case_sweep();
        case_reset();
        case_running_start(HALT_WORD, 6'h30, "HALT");
        case_running_start(FETCH_WORD, 6'h12, "a double-bit fetch error");
        case_running_start(DATA_WORD, 6'h14, "a double-bit data error");
        case_drops();

        tick(4);
        if (errors == 0) begin
            $display("ENGINE CONTROL PASS");
        end else begin
            $display("ENGINE CONTROL FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
