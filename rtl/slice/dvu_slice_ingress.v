// Snoop ingress: queues snoops under the top's credits, checks each against its watch bit and
// hands watched ones to their bank as sets.
module dvu_slice_ingress (
    input          clk,
    input          reset_n,

    input          snoop_valid,
    input  [14:0]  snoop_local,
    input  [7:0]   snoop_tenant,
    output         credit,
    output         dropped,

    output         watch_request,
    output [7:0]   watch_row,
    input          watch_grant,
    input  [127:0] watch_data,

    output         set_valid,
    output [1:0]   set_bank,
    output [6:0]   set_row,
    output [63:0]  set_mask,
    output [7:0]   set_tenant,
    input          set_ready
);

    // Snoop queue, one entry for each credit
    wire [22:0] queue_head;
    wire        queue_empty;

    dvu_fifo #(
        .WIDTH      (23),
        .DEPTH_BITS (3)
    ) u_queue (
        .clk       (clk),
        .reset_n   (reset_n),
        .push      (snoop_valid),
        .push_data ({snoop_tenant, snoop_local}),
        .pop       (watch_grant),
        .head      (queue_head),
        .empty     (queue_empty),
        .count     ()
    );

    // Watch read; the set queue must have room for every read in flight
    reg        check_valid;
    reg [22:0] check_entry;
    wire [2:0] set_count;

    assign watch_request = !queue_empty && (({1'b0, set_count} + {3'd0, check_valid}) <= 4'd3);
    assign watch_row = queue_head[14:7];
    assign credit = watch_grant;

    always @(posedge clk) begin
        if (!reset_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= watch_grant;
        end
    end

    always @(posedge clk) begin
        if (watch_grant) begin
            check_entry <= queue_head;
        end
    end

    // Watch check
    wire watched;

    assign watched = watch_data[check_entry[6:0]];
    assign dropped = check_valid && !watched;

    // Sets waiting for their bank
    wire [22:0] set_head;
    wire        set_empty;

    dvu_fifo #(
        .WIDTH      (23),
        .DEPTH_BITS (2)
    ) u_sets (
        .clk       (clk),
        .reset_n   (reset_n),
        .push      (check_valid && watched),
        .push_data (check_entry),
        .pop       (set_valid && set_ready),
        .head      (set_head),
        .empty     (set_empty),
        .count     (set_count)
    );

    assign set_valid = !set_empty;
    assign set_bank = set_head[7:6];
    assign set_row = set_head[14:8];
    assign set_mask = 64'd1 << set_head[5:0];
    assign set_tenant = set_head[22:15];

endmodule
