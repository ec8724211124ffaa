// ============================================================================
// macro_fault.sv : stuck-at read bit for macro model tests
// ============================================================================
// A run names one macro instance, one read-data bit and a clock cycle by
// plusargs (+fault_macro=u_pbuf5 +fault_bit=7 +fault_cycle=30000). From that
// cycle on, the bit reads as one in every model instance whose path holds the
// name, so that a memory test can be shown to catch it.
module macro_fault #(
    parameter int WIDTH = 64
) (
    output logic [WIDTH-1:0] stuck
);

    string       target;
    int unsigned bit_index;
    int unsigned start_cycle;
    real         period_ns;
    logic        selected;

    // decode the plusargs
    initial begin
        stuck       = '0;
        selected    = 1'b0;
        bit_index   = 0;
        start_cycle = 0;
        period_ns   = 1.176;
        if ($value$plusargs("fault_macro=%s", target)) begin
            selected = path_holds($sformatf("%m"), target);
        end
        void'($value$plusargs("fault_bit=%d", bit_index));
        void'($value$plusargs("fault_cycle=%d", start_cycle));
        void'($value$plusargs("period_ns=%f", period_ns));

        // The macro clock stops in idle cycles, so the start is counted in
        // the bench's periods, in ns as its timescale gives them. The bit is
        // set on the falling edge after that many periods, and the first read
        // that sees it is the one a free-running clock would have given.
        if (selected) begin
            #(start_cycle * period_ns);
            stuck = WIDTH'(1) << bit_index;
        end
    end

    function automatic logic path_holds(string path, string name);
        for (int index = 0; index + name.len() <= path.len(); index++) begin
            if (path.substr(index, index + name.len() - 1) == name) begin
                if (index + name.len() == path.len() || path[index + name.len()] == ".") begin
                    return 1'b1;
                end
            end
        end
        return 1'b0;
    endfunction

endmodule
