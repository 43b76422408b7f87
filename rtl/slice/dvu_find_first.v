// Lowest set bit of a vector, as a balanced tree of two-input steps
module dvu_find_first #(
    parameter INDEX_BITS = 6
) (
    input  [(1 << INDEX_BITS) - 1:0] value,
    output                           found,
    output [INDEX_BITS - 1:0]        index
);

    genvar level;
    genvar node;

    // Level 0 is the root and level INDEX_BITS holds the inputs
    generate
        for (level = 0; level <= INDEX_BITS; level = level + 1) begin : tree
            wire [(1 << level) - 1:0]              any;
            wire [(1 << level) * INDEX_BITS - 1:0] position;

            if (level == INDEX_BITS) begin : leaves
                assign any = value;
                assign position = {((1 << level) * INDEX_BITS){1'b0}};
            end else begin : nodes
                localparam [INDEX_BITS - 1:0] UPPER = {{(INDEX_BITS - 1){1'b0}}, 1'b1} << (INDEX_BITS - 1 - level);

                for (node = 0; node < (1 << level); node = node + 1) begin : pair
                    wire                    low_any;
                    wire                    high_any;
                    wire [INDEX_BITS - 1:0] low_position;
                    wire [INDEX_BITS - 1:0] high_position;

                    assign low_any = tree[level + 1].any[2 * node];
                    assign high_any = tree[level + 1].any[2 * node + 1];
                    assign low_position = tree[level + 1].position[2 * node * INDEX_BITS +: INDEX_BITS];
                    assign high_position = tree[level + 1].position[(2 * node + 1) * INDEX_BITS +: INDEX_BITS];
                    assign any[node] = low_any | high_any;
                    assign position[node * INDEX_BITS +: INDEX_BITS] = low_any ? low_position : (high_position | UPPER);
                end
            end
        end
    endgenerate

    assign found = tree[0].any[0];
    assign index = tree[0].position[INDEX_BITS - 1:0];

endmodule
