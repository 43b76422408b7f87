// Flop FIFO with the head in slot 0, so the head comes straight from flops
module dvu_fifo #(
    parameter WIDTH = 23,
    parameter DEPTH_BITS = 3
) (
    input                   clk,
    input                   reset_n,
    input                   push,
    input  [WIDTH - 1:0]    push_data,
    input                   pop,
    output [WIDTH - 1:0]    head,
    output                  empty,
    output [DEPTH_BITS:0]   count
);

    localparam DEPTH = 1 << DEPTH_BITS;

    reg [DEPTH * WIDTH - 1:0] storage;
    reg [DEPTH_BITS:0]        occupancy;

    wire                  full;
    wire                  do_pop;
    wire                  do_push;
    wire [DEPTH_BITS:0]   write_slot;

    assign full = occupancy[DEPTH_BITS];
    assign do_pop = pop && !empty;
    assign do_push = push && (!full || do_pop);
    assign write_slot = occupancy - {{DEPTH_BITS{1'b0}}, do_pop};

    // Occupancy
    always @(posedge clk) begin
        if (!reset_n) begin
            occupancy <= {(DEPTH_BITS + 1){1'b0}};
        end else if (do_push && !do_pop) begin
            occupancy <= occupancy + 1'b1;
        end else if (do_pop && !do_push) begin
            occupancy <= occupancy - 1'b1;
        end
    end

    // Slots move down by one on a pop
    genvar slot;

    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : slots
            wire [WIDTH - 1:0] above;

            if (slot == DEPTH - 1) begin : top_slot
                assign above = storage[slot * WIDTH +: WIDTH];
            end else begin : inner_slot
                assign above = storage[(slot + 1) * WIDTH +: WIDTH];
            end

            always @(posedge clk) begin
                if (do_push && (write_slot == slot)) begin
                    storage[slot * WIDTH +: WIDTH] <= push_data;
                end else if (do_pop) begin
                    storage[slot * WIDTH +: WIDTH] <= above;
                end
            end
        end
    endgenerate

    assign head = storage[WIDTH - 1:0];
    assign empty = (occupancy == {(DEPTH_BITS + 1){1'b0}});
    assign count = occupancy;

    // The checks start at the first reset, because a simulation may begin in any state
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!reset_n) begin
            checks_armed <= 1'b1;
        end
    end

    // Overflow check
    always @(posedge clk) begin
        if (checks_armed && reset_n) begin
            fifo_no_overflow: assert (!(push && full && !pop));
        end
    end

endmodule
