// Synchronous FIFO in flops, first word visible at the head
module dvu_queue #(
    parameter WIDTH = 8,
    parameter DEPTH_BITS = 3
) (
    input                   clk,
    input                   reset_n,
    input                   push,
    input  [WIDTH-1:0]      push_data,
    input                   pop,
    output [WIDTH-1:0]      head,
    output                  empty,
    output                  full,
    output [DEPTH_BITS:0]   count
);

    localparam DEPTH = 1 << DEPTH_BITS;

    reg [WIDTH-1:0]      entry [0:DEPTH-1];
    reg [DEPTH_BITS-1:0] read_pointer;
    reg [DEPTH_BITS-1:0] write_pointer;
    reg [DEPTH_BITS:0]   used;

    assign head = entry[read_pointer];
    assign empty = (used == {(DEPTH_BITS + 1){1'b0}});
    assign full = used[DEPTH_BITS];
    assign count = used;

    // Pointers and fill level
    always @(posedge clk) begin
        if (!reset_n) begin
            read_pointer <= {DEPTH_BITS{1'b0}};
            write_pointer <= {DEPTH_BITS{1'b0}};
            used <= {(DEPTH_BITS + 1){1'b0}};
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            if (push && !pop) begin
                used <= used + 1'b1;
            end else if (pop && !push) begin
                used <= used - 1'b1;
            end
        end
    end

    // Storage
    always @(posedge clk) begin
        if (push) begin
            entry[write_pointer] <= push_data;
        end
    end

    // The checks start at the first reset, because a simulation may begin in any state
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!reset_n) begin
            checks_armed <= 1'b1;
        end
    end

    // Overflow and underflow
    always @(posedge clk) begin
        if (checks_armed && reset_n) begin
            assert (!(push && full && !pop));
            assert (!(pop && empty));
        end
    end

endmodule
