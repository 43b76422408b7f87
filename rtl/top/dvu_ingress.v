// Snoop ingress. A snoop taken at the port is checked against the window, looks
// up its group in the group table, and waits in the FIFO of its slice until the
// slice has a snoop credit. A slot in that FIFO is reserved before the table
// read, so a snoop that has left the skid buffer never stalls.
module dvu_ingress (
    input              clk,
    input              reset_n,
    input              reset_settled_n,
    input              open,
    input      [22:0]  base,

    // Coherence agent
    input              snoop_valid,
    output reg         snoop_ready,
    input      [39:0]  snoop_addr,

    // Group table
    input              table_busy,
    output             table_read,
    output     [7:0]   table_addr,
    input      [8:0]   table_rdata,

    // Slices
    output reg [3:0]   snp_valid,
    output reg [59:0]  snp_local,
    output reg [31:0]  snp_tenant,
    input      [3:0]   snp_credit,
    input      [3:0]   snp_dropped,

    // Counter events
    output reg         drop_window,
    output reg         drop_group,
    output reg [3:0]   drop_watch,
    output             idle
);

    localparam SKID_BITS = 2;
    localparam SLICE_BITS = 3;
    localparam [3:0] SLICE_DEPTH = 4'd8;
    localparam [3:0] SNOOP_CREDITS = 4'd8;

    integer s;

    // Port register
    reg        port_valid;
    reg [39:0] port_addr;

    always @(posedge clk) begin
        if (!reset_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= snoop_valid && snoop_ready;
        end
    end

    always @(posedge clk) begin
        if (snoop_valid && snoop_ready) begin
            port_addr <= snoop_addr;
        end
    end

    // Window check into the skid buffer
    wire        in_window;
    wire        skid_push;
    wire        skid_pop;
    wire [16:0] skid_head;
    wire        skid_empty;
    wire        skid_full;
    wire [SKID_BITS:0] skid_count;

    assign in_window = (port_addr[39:17] == base);
    assign skid_push = port_valid && in_window;

    dvu_queue #(
        .WIDTH      (17),
        .DEPTH_BITS (SKID_BITS)
    ) u_skid (
        .clk       (clk),
        .reset_n   (reset_n),
        .push      (skid_push),
        .push_data (port_addr[16:0]),
        .pop       (skid_pop),
        .head      (skid_head),
        .empty     (skid_empty),
        .full      (skid_full),
        .count     (skid_count)
    );

    // Ready counts the port register and one more transfer as already on their way
    wire [SKID_BITS+1:0] skid_next;

    assign skid_next = skid_count + {2'b00, port_valid} + {2'b00, snoop_ready} - {2'b00, skid_pop};

    always @(posedge clk) begin
        if (!reset_n) begin
            snoop_ready <= 1'b0;
        end else begin
            snoop_ready <= reset_settled_n && open && (skid_next < 4'd4);
        end
    end

    // Slot reservation per slice FIFO
    reg  [3:0] slot_free [0:3];
    wire [1:0] head_slice;
    wire [3:0] slice_pop;
    wire [3:0] group_drop_slice;

    assign head_slice = skid_head[1:0];
    assign skid_pop = !skid_empty && !table_busy && (slot_free[head_slice] != 4'd0);
    assign table_read = skid_pop;
    assign table_addr = skid_head[16:9];

    always @(posedge clk) begin
        for (s = 0; s < 4; s = s + 1) begin
            if (!reset_n) begin
                slot_free[s] <= SLICE_DEPTH;
            end else begin
                slot_free[s] <= slot_free[s] - {3'b000, skid_pop && (head_slice == s[1:0])} + {3'b000, slice_pop[s]} + {3'b000, group_drop_slice[s]};
            end
        end
    end

    // Table read in flight: pins, then read data
    reg        pin_valid;
    reg [16:0] pin_queue;
    reg        data_valid;
    reg [16:0] data_queue;

    always @(posedge clk) begin
        if (!reset_n) begin
            pin_valid <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            pin_valid <= skid_pop;
            data_valid <= pin_valid;
        end
    end

    always @(posedge clk) begin
        if (skid_pop) begin
            pin_queue <= skid_head;
        end
        if (pin_valid) begin
            data_queue <= pin_queue;
        end
    end

    // Group check and steering
    wire       group_valid;
    wire [7:0] group_tenant;
    wire [1:0] data_slice;
    wire [3:0] slice_push;

    assign group_valid = table_rdata[8];
    assign group_tenant = table_rdata[7:0];
    assign data_slice = data_queue[1:0];

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : slice_queue
            wire [22:0] head;
            wire        empty;
            assign slice_push[g] = data_valid && group_valid && (data_slice == g);
            assign group_drop_slice[g] = data_valid && !group_valid && (data_slice == g);

            dvu_queue #(
                .WIDTH      (23),
                .DEPTH_BITS (SLICE_BITS)
            ) u_fifo (
                .clk       (clk),
                .reset_n   (reset_n),
                .push      (slice_push[g]),
                .push_data ({group_tenant, data_queue[16:2]}),
                .pop       (slice_pop[g]),
                .head      (head),
                .empty     (empty),
                .full      (),
                .count     ()
            );
        end
    endgenerate

    // Snoop credits and the slice port registers
    reg [3:0] credit [0:3];

    assign slice_pop[0] = !slice_queue[0].empty && (credit[0] != 4'd0);
    assign slice_pop[1] = !slice_queue[1].empty && (credit[1] != 4'd0);
    assign slice_pop[2] = !slice_queue[2].empty && (credit[2] != 4'd0);
    assign slice_pop[3] = !slice_queue[3].empty && (credit[3] != 4'd0);

    reg [3:0] credit_back;

    always @(posedge clk) begin
        if (!reset_n) begin
            credit_back <= 4'b0000;
            drop_watch <= 4'b0000;
        end else begin
            credit_back <= snp_credit;
            drop_watch <= snp_dropped;
        end
    end

    always @(posedge clk) begin
        for (s = 0; s < 4; s = s + 1) begin
            if (!reset_n) begin
                credit[s] <= SNOOP_CREDITS;
            end else begin
                credit[s] <= credit[s] - {3'b000, slice_pop[s]} + {3'b000, credit_back[s]};
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            snp_valid <= 4'b0000;
            snp_local <= 60'd0;
            snp_tenant <= 32'd0;
        end else begin
            snp_valid <= slice_pop;
            if (slice_pop[0]) begin
                snp_local[14:0] <= slice_queue[0].head[14:0];
                snp_tenant[7:0] <= slice_queue[0].head[22:15];
            end
            if (slice_pop[1]) begin
                snp_local[29:15] <= slice_queue[1].head[14:0];
                snp_tenant[15:8] <= slice_queue[1].head[22:15];
            end
            if (slice_pop[2]) begin
                snp_local[44:30] <= slice_queue[2].head[14:0];
                snp_tenant[23:16] <= slice_queue[2].head[22:15];
            end
            if (slice_pop[3]) begin
                snp_local[59:45] <= slice_queue[3].head[14:0];
                snp_tenant[31:24] <= slice_queue[3].head[22:15];
            end
        end
    end

    // Drop counts
    always @(posedge clk) begin
        if (!reset_n) begin
            drop_window <= 1'b0;
            drop_group <= 1'b0;
        end else begin
            drop_window <= port_valid && !in_window;
            drop_group <= data_valid && !group_valid;
        end
    end

    // Nothing held here or in a slice's snoop buffer
    reg all_home;

    always @(posedge clk) begin
        if (!reset_n) begin
            all_home <= 1'b0;
        end else begin
            all_home <= (credit[0] == SNOOP_CREDITS) && (credit[1] == SNOOP_CREDITS) && (credit[2] == SNOOP_CREDITS) && (credit[3] == SNOOP_CREDITS) && (slot_free[0] == SLICE_DEPTH) && (slot_free[1] == SLICE_DEPTH) && (slot_free[2] == SLICE_DEPTH) && (slot_free[3] == SLICE_DEPTH);
        end
    end

    assign idle = all_home && !port_valid && skid_empty && !pin_valid && !data_valid && (snp_valid == 4'b0000) && (credit_back == 4'b0000);

    // The checks start at the first reset, because a simulation may begin in any state
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!reset_n) begin
            checks_armed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (checks_armed && reset_n) begin
            assert (!(skid_push && skid_full && !skid_pop));
        end
    end

endmodule
