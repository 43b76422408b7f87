// Result registers, refetch and grant queues. A found queue waits in its slice's
// queue, goes out as a refetch, and only after the agent has taken the refetch
// enters the grant FIFO, so grants leave in refetch order. The DRR holds one
// egress credit per entry of a slice queue, so results are never dropped.
module dvu_egress (
    input              clk,
    input              reset_n,
    input              reset_settled_n,
    input      [22:0]  base,

    // Slice results
    input      [3:0]   res_valid,
    input      [31:0]  res_tenant,
    input      [3:0]   res_found,
    input      [59:0]  res_local,
    input      [3:0]   res_more,

    // Registered results for the DRR, and egress credits returned
    output reg [3:0]   result_valid,
    output reg [31:0]  result_tenant,
    output reg [3:0]   result_found,
    output reg [3:0]   result_more,
    output     [3:0]   release_slot,

    // Coherence agent
    output             refetch_valid,
    input              refetch_ready,
    output     [39:0]  refetch_addr,

    // Transmit scheduler
    output             grant_valid,
    input              grant_ready,
    output     [16:0]  grant_queue,
    output     [7:0]   grant_tenant,

    // Counter events
    output             refetch_done,
    output             grant_done,
    output             idle
);

    localparam QUEUE_BITS = 3;
    localparam GRANT_BITS = 3;
    localparam [GRANT_BITS:0] GRANT_DEPTH = 4'd8;

    // Result registers at the slice edge
    reg [59:0] result_local;

    always @(posedge clk) begin
        if (!reset_n) begin
            result_valid <= 4'b0000;
            result_tenant <= 32'd0;
            result_found <= 4'b0000;
            result_more <= 4'b0000;
            result_local <= 60'd0;
        end else begin
            result_valid <= res_valid;
            result_tenant <= res_tenant;
            result_found <= res_found & res_valid;
            result_more <= res_more;
            result_local <= res_local;
        end
    end

    // One queue per slice
    wire [3:0]  queue_empty;
    wire [22:0] queue_head [0:3];
    wire [3:0]  queue_pop;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : slice_queue
            dvu_queue #(
                .WIDTH      (23),
                .DEPTH_BITS (QUEUE_BITS)
            ) u_fifo (
                .clk       (clk),
                .reset_n   (reset_n),
                .push      (result_valid[g] && result_found[g]),
                .push_data ({result_tenant[8*g +: 8], result_local[15*g +: 15]}),
                .pop       (queue_pop[g]),
                .head      (queue_head[g]),
                .empty     (queue_empty[g]),
                .full      (),
                .count     ()
            );
        end
    endgenerate

    assign release_slot = queue_pop;

    // Round-robin pick into the refetch port, while the grant FIFO has room for it
    reg  [1:0]          last_slice;
    reg  [GRANT_BITS:0] grant_owed;
    wire                refetch_accept;
    wire                pick_valid;
    reg  [1:0]          pick_slice;
    wire [7:0]          doubled;
    wire [3:0]          rotated;
    reg  [1:0]          offset;

    assign doubled = {~queue_empty, ~queue_empty} >> (last_slice + 2'd1);
    assign rotated = doubled[3:0];
    assign pick_valid = (~queue_empty != 4'b0000) && refetch_accept && (grant_owed < GRANT_DEPTH);

    always @(*) begin
        if (rotated[0]) begin
            offset = 2'd0;
        end else if (rotated[1]) begin
            offset = 2'd1;
        end else if (rotated[2]) begin
            offset = 2'd2;
        end else if (rotated[3]) begin
            offset = 2'd3;
        end else begin
            offset = 2'd0;
        end
        pick_slice = last_slice + 2'd1 + offset;
    end

    assign queue_pop[0] = pick_valid && (pick_slice == 2'd0);
    assign queue_pop[1] = pick_valid && (pick_slice == 2'd1);
    assign queue_pop[2] = pick_valid && (pick_slice == 2'd2);
    assign queue_pop[3] = pick_valid && (pick_slice == 2'd3);

    always @(posedge clk) begin
        if (!reset_n) begin
            last_slice <= 2'd3;
        end else if (pick_valid) begin
            last_slice <= pick_slice;
        end
    end

    // Refetch port
    wire [22:0] pick_entry;
    wire [47:0] refetch_entry;
    wire [47:0] refetch_out;
    wire [47:0] refetch_taken;
    wire        refetch_empty;

    assign pick_entry = queue_head[pick_slice];
    assign refetch_entry = {pick_entry[22:15], base, pick_entry[14:0], pick_slice};

    dvu_out_stage #(
        .WIDTH (48)
    ) u_refetch (
        .clk        (clk),
        .reset_n    (reset_n),
        .gate_n     (reset_settled_n),
        .push       (pick_valid),
        .push_data  (refetch_entry),
        .accept     (refetch_accept),
        .out_valid  (refetch_valid),
        .out_data   (refetch_out),
        .out_ready  (refetch_ready),
        .taken      (refetch_done),
        .taken_data (refetch_taken),
        .empty      (refetch_empty)
    );

    assign refetch_addr = refetch_out[39:0];

    // Grant FIFO, filled in refetch order
    wire [24:0] grant_head;
    wire        grant_fifo_empty;
    wire        grant_accept;
    wire        grant_pop;

    dvu_queue #(
        .WIDTH      (25),
        .DEPTH_BITS (GRANT_BITS)
    ) u_grant_fifo (
        .clk       (clk),
        .reset_n   (reset_n),
        .push      (refetch_done),
        .push_data ({refetch_taken[47:40], refetch_taken[16:0]}),
        .pop       (grant_pop),
        .head      (grant_head),
        .empty     (grant_fifo_empty),
        .full      (),
        .count     ()
    );

    assign grant_pop = !grant_fifo_empty && grant_accept;

    // Entries picked for refetch and not yet in the grant port
    always @(posedge clk) begin
        if (!reset_n) begin
            grant_owed <= {(GRANT_BITS + 1){1'b0}};
        end else begin
            grant_owed <= grant_owed + {{GRANT_BITS{1'b0}}, pick_valid} - {{GRANT_BITS{1'b0}}, grant_pop};
        end
    end

    // Grant port
    wire [24:0] grant_out;
    wire        grant_empty;

    dvu_out_stage #(
        .WIDTH (25)
    ) u_grant (
        .clk        (clk),
        .reset_n    (reset_n),
        .gate_n     (reset_settled_n),
        .push       (grant_pop),
        .push_data  (grant_head),
        .accept     (grant_accept),
        .out_valid  (grant_valid),
        .out_data   (grant_out),
        .out_ready  (grant_ready),
        .taken      (grant_done),
        .taken_data (),
        .empty      (grant_empty)
    );

    assign grant_tenant = grant_out[24:17];
    assign grant_queue = grant_out[16:0];

    assign idle = (queue_empty == 4'b1111) && (result_valid == 4'b0000) && refetch_empty && !refetch_done && grant_fifo_empty && grant_empty && (grant_owed == {(GRANT_BITS + 1){1'b0}});

endmodule
