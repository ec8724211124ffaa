// ============================================================================
// txn_ack_count.sv : expected ack count of a multicast invalidation
// ============================================================================
module txn_ack_count (
    input  logic [7:0] groups,
    input  logic [7:0] members,
    input  logic [5:0] node,
    output logic [6:0] count
);

    logic [3:0] group_count;
    logic [3:0] member_count;
    logic [6:0] product;
    logic       node_included;

    always_comb begin
        group_count  = 4'd0;
        member_count = 4'd0;
        for (int i = 0; i < 8; i++) begin
            group_count  = group_count + {3'd0, groups[i]};
            member_count = member_count + {3'd0, members[i]};
        end
    end

    // Both counts are at most 8, so the product fits in seven bits
    assign product       = {3'd0, group_count} * {3'd0, member_count};
    assign node_included = groups[node[5:3]] & members[node[2:0]];
    assign count         = product - {6'd0, node_included};

endmodule
