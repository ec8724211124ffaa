// ============================================================================
// xcheck_gate_probe.sv : unknown enable or clock at a macro clock gate
// ============================================================================
`timescale 1ns/1ps
module xcheck_gate_probe (
    input logic CLK,
    input logic ENA,
    input logic GCLK
);

    string gate;
    real   last_rise;
    real   period;
    int    cycle;
    int    checked;
    int    enable_unknown;
    int    clock_unknown;
    int    first_enable;
    int    first_clock;

    // Gate instance in the design, without the testbench path, the probe's
    // own level and the netlist's escapes
    function automatic string gate_name(string path);
        string name;
        int    last;
        last = path.len();
        for (int i = 0; i < path.len(); i++) begin
            if (path[i] == ".") begin
                last = i;
            end
        end
        name = "";
        for (int i = 0; i < last; i++) begin
            if (path[i] != "\\" && path[i] != " ") begin
                name = {name, path.substr(i, i)};
            end
        end
        if (name.substr(0, 13) == "xcheck_tb.dut.") begin
            name = name.substr(14, name.len() - 1);
        end
        return name;
    endfunction

    initial begin
        gate           = gate_name($sformatf("%m"));
        last_rise      = -1.0;
        period         = 0.0;
        cycle          = -1;
        checked        = 0;
        enable_unknown = 0;
        clock_unknown  = 0;
        first_enable   = -1;
        first_clock    = -1;
    end

    // ------------------------------------------------------------------------
    // Cycles
    // ------------------------------------------------------------------------
    // Cycle 0 is the first rising edge that samples rst_n high, as in the
    // testbench. The period is measured on the gate's own clock in reset.
    always @(posedge CLK) begin
        if (cycle < 0 && last_rise >= 0.0) begin
            period = $realtime - last_rise;
        end
        last_rise = $realtime;
        if (cycle >= 0 || xcheck_tb.rst_n === 1'b1) begin
            cycle++;
        end
        if (cycle == 0 && period <= 0.0) begin
            $error("no clock period measured at macro clock gate %s", gate);
        end
        if (cycle >= 0 && cycle < xcheck_tb.CHECK_CYCLES) begin
            sample(cycle);
        end
    end

    // Both pins are sampled a quarter period after the rising edge, while
    // CLK is high. The testbench ends the run at its own sample in the middle
    // of the last cycle, so a later sample there would be lost.
    task automatic sample(int at_cycle);
        #(period / 4.0);
        checked++;
        if ($isunknown(ENA)) begin
            enable_unknown++;
            if (first_enable < 0) begin
                first_enable = at_cycle;
                $display("gate probe: %s %s ENA = %b at cycle %0d", xcheck_tb.mode, gate, ENA, at_cycle);
                $error("unknown enable at macro clock gate %s", gate);
            end
        end
        if ($isunknown(GCLK)) begin
            clock_unknown++;
            if (first_clock < 0) begin
                first_clock = at_cycle;
                $display("gate probe: %s %s GCLK = %b at cycle %0d", xcheck_tb.mode, gate, GCLK, at_cycle);
                $error("unknown macro clock at gate %s", gate);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------
    final begin
        if (checked == xcheck_tb.CHECK_CYCLES && enable_unknown == 0 && clock_unknown == 0) begin
            $display("gate probe: %s %s PASS, %0d cycles, ENA and GCLK known", xcheck_tb.mode, gate, checked);
        end
        else begin
            $display("gate probe: %s %s FAIL, %0d of %0d cycles, ENA unknown in %0d (first %0d), GCLK in %0d (first %0d)",
                     xcheck_tb.mode, gate, checked, xcheck_tb.CHECK_CYCLES, enable_unknown, first_enable,
                     clock_unknown, first_clock);
        end
    end

endmodule
