// Deficit round robin over tenants. A round-robin pointer over tenants that are
// enabled and pending opens at most one visit a cycle into one of 16 visit slots,
// reading the tenant's range and quantum from the tenant table. Each cycle the
// oldest visit with an eligible (tenant, slice) pair issues one scan, preferring
// pairs with no scan in flight, and pays one unit of its deficit; an empty result
// refunds it. A visit closes when its deficit is spent or its tenant has nothing
// pending, and each slot keeps its own copy of its tenant's pending bits.
// Configuration marks pairs pending too. A tenant-table write may move the range,
// with or without a mark, so open visits of the tenant take the new range and the
// scans it has in flight can no longer clear its pairs.
module dvu_drr #(
    parameter ENGINES = 4,
    parameter EGRESS_DEPTH = 8
) (
    input              clk,
    input              reset_n,
    input              hold,
    input              clear,
    input              mark_all,

    // Tenant enables, in step with tenant-table writes
    input              enable_write,
    input      [7:0]   enable_tenant,
    input              enable_value,

    // Marks and moved ranges from watch and tenant-table writes
    input              mark_valid,
    input      [7:0]   mark_tenant,
    input      [3:0]   mark_slices,
    input              mark_range,
    input      [7:0]   mark_first,
    input      [7:0]   mark_last,

    // Tenant table
    input              table_busy,
    output             table_read,
    output     [7:0]   table_addr,
    input      [31:0]  table_rdata,

    // Pend events from the slices
    input      [3:0]   pend_valid,
    input      [31:0]  pend_tenant,

    // Results, registered by the egress
    input      [3:0]   result_valid,
    input      [31:0]  result_tenant,
    input      [3:0]   result_found,
    input      [3:0]   result_more,
    input      [3:0]   release_slot,

    // Scan requests
    output reg [3:0]   req_valid,
    output reg [31:0]  req_tenant,
    output reg [31:0]  req_first,
    output reg [31:0]  req_last,

    output             idle
);

    localparam SLOTS = 16;
    localparam [3:0] EGRESS_FULL = EGRESS_DEPTH;

    integer v;
    integer s;
    integer e;
    integer t;

    function [4:0] first_set_16;
        input [15:0] vector;
        integer i;
        begin
            first_set_16 = 5'd0;
            for (i = 15; i >= 0; i = i - 1) begin
                if (vector[i]) begin
                    first_set_16 = {1'b1, i[3:0]};
                end
            end
        end
    endfunction

    function [8:0] first_set_256;
        input [255:0] vector;
        reg [15:0] group_any;
        reg [63:0] group_low;
        reg [4:0]  found;
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1) begin
                found = first_set_16(vector[16*k +: 16]);
                group_any[k] = found[4];
                group_low[4*k +: 4] = found[3:0];
            end
            found = first_set_16(group_any);
            first_set_256 = {found[4], found[3:0], group_low[4*found[3:0] +: 4]};
        end
    endfunction

    // Pending vector and tenant enables
    reg [1023:0] pend;
    reg [255:0]  active;
    reg [3:0]    pend_seen;
    reg [31:0]   pend_seen_tenant;

    always @(posedge clk) begin
        if (!reset_n) begin
            pend_seen <= 4'b0000;
            pend_seen_tenant <= 32'd0;
        end else begin
            pend_seen <= pend_valid;
            pend_seen_tenant <= pend_tenant;
        end
    end

    // A result clears its pair only when it is not stale and says nothing is left
    wire [3:0] result_clears;

    // A clear from a result goes first, so a pend event in the same cycle keeps the bit set
    reg [1023:0] pend_next;

    always @(*) begin
        for (t = 0; t < 256; t = t + 1) begin
            for (s = 0; s < 4; s = s + 1) begin
                pend_next[4*t + s] = (pend[4*t + s] && !(result_clears[s] && (result_tenant[8*s +: 8] == t[7:0]))) || (pend_seen[s] && (pend_seen_tenant[8*s +: 8] == t[7:0])) || (mark_all && active[t]) || (mark_valid && mark_slices[s] && (mark_tenant == t[7:0]));
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n || clear) begin
            pend <= 1024'd0;
        end else begin
            pend <= pend_next;
        end
    end

    always @(posedge clk) begin
        if (!reset_n || clear) begin
            active <= 256'd0;
        end else if (enable_write) begin
            active[enable_tenant] <= enable_value;
        end
    end

    // Visit slots
    reg [SLOTS-1:0]  slot_valid;
    reg [7:0]        slot_tenant [0:SLOTS-1];
    reg [7:0]        slot_first [0:SLOTS-1];
    reg [7:0]        slot_last [0:SLOTS-1];
    reg signed [6:0] slot_deficit [0:SLOTS-1];
    reg [3:0]        slot_pend [0:SLOTS-1];
    reg [SLOTS-1:0]  older_than [0:SLOTS-1];
    reg [SLOTS-1:0]  slot_small;

    // Scans in flight, one tag per engine of each slice. A tag is stale when its scan
    // left with the range from before a tenant-table write moved it.
    reg [ENGINES-1:0] tag_busy [0:3];
    reg [ENGINES-1:0] tag_stale [0:3];
    reg [7:0]         tag_tenant [0:4*ENGINES-1];
    reg [3:0]         egress_free [0:3];

    // Tenant equality between slots, written when a slot is filled
    reg [SLOTS-1:0] same_tenant [0:SLOTS-1];

    // Pairs with a scan in flight. The tag comparison is registered to keep it out
    // of the issue loop, so the scan issued in the cycle before is added back here,
    // and a slot filled in the cycle before counts as busy everywhere.
    reg [4*SLOTS-1:0] busy_seen;
    reg [SLOTS-1:0]   last_winner;
    reg [3:0]         last_issue_to;
    reg [SLOTS-1:0]   just_filled;
    reg [4*SLOTS-1:0] busy_now;
    reg               pair_busy;

    // A pair with a stale tag of its tenant gets no new scan until that tag is freed.
    // Results free fresh tags first, so scans sent meanwhile would keep the stale tag
    // busy for as long as the pair stays pending, and the pair would never clear.
    reg [4*SLOTS-1:0] stale_seen;
    reg [4*SLOTS-1:0] stale_now;
    reg               pair_stale;

    always @(*) begin
        for (v = 0; v < SLOTS; v = v + 1) begin
            for (s = 0; s < 4; s = s + 1) begin
                pair_busy = 1'b0;
                pair_stale = 1'b0;
                for (e = 0; e < ENGINES; e = e + 1) begin
                    if (tag_busy[s][e] && (tag_tenant[ENGINES*s + e] == slot_tenant[v])) begin
                        pair_busy = 1'b1;
                        if (tag_stale[s][e]) begin
                            pair_stale = 1'b1;
                        end
                    end
                end
                busy_now[4*v + s] = pair_busy;
                stale_now[4*v + s] = pair_stale;
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            busy_seen <= {(4*SLOTS){1'b0}};
            stale_seen <= {(4*SLOTS){1'b0}};
        end else begin
            busy_seen <= busy_now;
            stale_seen <= stale_now;
        end
    end

    // Eligible and fresh pairs of each slot
    reg [3:0]       slice_ok;
    reg [SLOTS-1:0] deficit_positive;
    reg [SLOTS-1:0] issued_like;
    reg [3:0]       eligible [0:SLOTS-1];
    reg [3:0]       fresh [0:SLOTS-1];
    reg [SLOTS-1:0] has_eligible;
    reg [SLOTS-1:0] has_fresh;

    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            slice_ok[s] = (tag_busy[s] != {ENGINES{1'b1}}) && (egress_free[s] != 4'd0);
        end
        for (v = 0; v < SLOTS; v = v + 1) begin
            deficit_positive[v] = !slot_deficit[v][6] && (slot_deficit[v] != 7'sd0);
            issued_like[v] = ((last_winner & same_tenant[v]) != {SLOTS{1'b0}});
            for (s = 0; s < 4; s = s + 1) begin
                eligible[v][s] = slot_valid[v] && slot_pend[v][s] && slice_ok[s] && deficit_positive[v] && !stale_seen[4*v + s];
                fresh[v][s] = eligible[v][s] && !busy_seen[4*v + s] && !(last_issue_to[s] && issued_like[v]) && !just_filled[v];
            end
            has_eligible[v] = (eligible[v] != 4'b0000);
            has_fresh[v] = (fresh[v] != 4'b0000);
        end
    end

    // Slice of each slot, round robin from the slice after the last one issued
    reg [1:0] last_slice;
    reg [3:0] pick_fresh [0:SLOTS-1];
    reg [3:0] pick_eligible [0:SLOTS-1];

    function [3:0] rotate_pick;
        input [3:0] pairs;
        input [1:0] after;
        reg   [7:0] doubled;
        reg   [1:0] slice;
        begin
            doubled = {pairs, pairs} >> (after + 2'd1);
            if (doubled[0]) begin
                slice = after + 2'd1;
            end else if (doubled[1]) begin
                slice = after + 2'd2;
            end else if (doubled[2]) begin
                slice = after + 2'd3;
            end else begin
                slice = after;
            end
            rotate_pick = (4'b0001 << slice) & pairs;
        end
    endfunction

    always @(*) begin
        for (v = 0; v < SLOTS; v = v + 1) begin
            pick_fresh[v] = rotate_pick(fresh[v], last_slice);
            pick_eligible[v] = rotate_pick(eligible[v], last_slice);
        end
    end

    // Oldest slot in each tier, fresh pairs first
    reg [SLOTS-1:0] winner;
    reg [3:0]       issue_to;
    reg [7:0]       winner_tenant;
    reg [7:0]       winner_first;
    reg [7:0]       winner_last;
    reg             any_fresh;

    always @(*) begin
        any_fresh = (has_fresh != {SLOTS{1'b0}});
        issue_to = 4'b0000;
        winner_tenant = 8'd0;
        winner_first = 8'd0;
        winner_last = 8'd0;
        for (v = 0; v < SLOTS; v = v + 1) begin
            if (any_fresh) begin
                winner[v] = has_fresh[v] && ((has_fresh & older_than[v]) == {SLOTS{1'b0}}) && !hold;
            end else begin
                winner[v] = has_eligible[v] && ((has_eligible & older_than[v]) == {SLOTS{1'b0}}) && !hold;
            end
            if (winner[v]) begin
                issue_to = issue_to | (any_fresh ? pick_fresh[v] : pick_eligible[v]);
                winner_tenant = winner_tenant | slot_tenant[v];
                winner_first = winner_first | slot_first[v];
                winner_last = winner_last | slot_last[v];
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            last_slice <= 2'd3;
            last_winner <= {SLOTS{1'b0}};
            last_issue_to <= 4'b0000;
        end else begin
            last_winner <= winner;
            last_issue_to <= issue_to;
            if (issue_to[0]) begin
                last_slice <= 2'd0;
            end else if (issue_to[1]) begin
                last_slice <= 2'd1;
            end else if (issue_to[2]) begin
                last_slice <= 2'd2;
            end else if (issue_to[3]) begin
                last_slice <= 2'd3;
            end
        end
    end

    // Request registers at the slice edge
    always @(posedge clk) begin
        if (!reset_n) begin
            req_valid <= 4'b0000;
            req_tenant <= 32'd0;
            req_first <= 32'd0;
            req_last <= 32'd0;
        end else begin
            req_valid <= issue_to;
            for (s = 0; s < 4; s = s + 1) begin
                if (issue_to[s]) begin
                    req_tenant[8*s +: 8] <= winner_tenant;
                    req_first[8*s +: 8] <= winner_first;
                    req_last[8*s +: 8] <= winner_last;
                end
            end
        end
    end

    // Tags: take a free one at issue, free one of the same tenant at its result. A
    // result cannot tell which of its tenant's scans it ends, so a fresh tag is freed
    // first and the pair is not cleared while any tag of the tenant is stale. That
    // leaves a pair pending too long at worst, which costs one empty scan.
    reg [ENGINES-1:0] tag_take [0:3];
    reg [ENGINES-1:0] tag_free [0:3];
    reg [ENGINES-1:0] tag_match [0:3];
    reg [3:0]         result_stale;
    reg               tag_done;

    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            tag_take[s] = {ENGINES{1'b0}};
            tag_free[s] = {ENGINES{1'b0}};
            tag_done = 1'b0;
            for (e = 0; e < ENGINES; e = e + 1) begin
                if (issue_to[s] && !tag_busy[s][e] && !tag_done) begin
                    tag_take[s][e] = 1'b1;
                    tag_done = 1'b1;
                end
            end
            for (e = 0; e < ENGINES; e = e + 1) begin
                tag_match[s][e] = result_valid[s] && tag_busy[s][e] && (tag_tenant[ENGINES*s + e] == result_tenant[8*s +: 8]);
            end
            result_stale[s] = ((tag_match[s] & tag_stale[s]) != {ENGINES{1'b0}});
            tag_done = 1'b0;
            for (e = 0; e < ENGINES; e = e + 1) begin
                if (tag_match[s][e] && !tag_stale[s][e] && !tag_done) begin
                    tag_free[s][e] = 1'b1;
                    tag_done = 1'b1;
                end
            end
            for (e = 0; e < ENGINES; e = e + 1) begin
                if (tag_match[s][e] && tag_stale[s][e] && !tag_done) begin
                    tag_free[s][e] = 1'b1;
                    tag_done = 1'b1;
                end
            end
        end
    end

    assign result_clears = result_valid & ~result_more & ~result_stale;

    always @(posedge clk) begin
        for (s = 0; s < 4; s = s + 1) begin
            if (!reset_n) begin
                tag_busy[s] <= {ENGINES{1'b0}};
                tag_stale[s] <= {ENGINES{1'b0}};
            end else begin
                tag_busy[s] <= (tag_busy[s] & ~tag_free[s]) | tag_take[s];
                for (e = 0; e < ENGINES; e = e + 1) begin
                    if (mark_valid && mark_range && (tag_take[s][e] ? (winner_tenant == mark_tenant) : (tag_busy[s][e] && !tag_free[s][e] && (tag_tenant[ENGINES*s + e] == mark_tenant)))) begin
                        tag_stale[s][e] <= 1'b1;
                    end else if (tag_take[s][e] || tag_free[s][e]) begin
                        tag_stale[s][e] <= 1'b0;
                    end
                end
            end
            for (e = 0; e < ENGINES; e = e + 1) begin
                if (tag_take[s][e]) begin
                    tag_tenant[ENGINES*s + e] <= winner_tenant;
                end
            end
        end
    end

    // Egress credits: an issued scan holds one until its queue leaves the slice queue
    always @(posedge clk) begin
        for (s = 0; s < 4; s = s + 1) begin
            if (!reset_n) begin
                egress_free[s] <= EGRESS_FULL;
            end else begin
                egress_free[s] <= egress_free[s] - {3'b000, issue_to[s]} + {3'b000, release_slot[s]} + {3'b000, result_valid[s] && !result_found[s]};
            end
        end
    end

    // Refund of an empty result goes to one open visit of its tenant
    reg [SLOTS-1:0] refund_hit [0:3];
    reg [2:0]       refund_count [0:SLOTS-1];
    reg             refund_done;

    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            refund_hit[s] = {SLOTS{1'b0}};
            refund_done = 1'b0;
            for (v = 0; v < SLOTS; v = v + 1) begin
                if (result_valid[s] && !result_found[s] && slot_valid[v] && (slot_tenant[v] == result_tenant[8*s +: 8]) && !refund_done) begin
                    refund_hit[s][v] = 1'b1;
                    refund_done = 1'b1;
                end
            end
        end
    end

    // Refunds land one cycle late, to keep the tenant comparison out of the deficit update
    reg [SLOTS-1:0] refund_seen [0:3];

    always @(posedge clk) begin
        for (s = 0; s < 4; s = s + 1) begin
            if (!reset_n || clear) begin
                refund_seen[s] <= {SLOTS{1'b0}};
            end else begin
                refund_seen[s] <= refund_hit[s];
            end
        end
    end

    always @(*) begin
        for (v = 0; v < SLOTS; v = v + 1) begin
            refund_count[v] = {2'b00, refund_seen[0][v]} + {2'b00, refund_seen[1][v]} + {2'b00, refund_seen[2][v]} + {2'b00, refund_seen[3][v]};
        end
    end

    // Opening: round-robin search over enabled, pending tenants
    reg  [255:0] open_candidate;
    reg  [255:0] after_pointer;
    reg  [7:0]   pointer;
    reg          search_valid;
    reg  [7:0]   search_tenant;
    reg          read_valid;
    reg  [7:0]   read_tenant;
    reg          fill_valid;
    reg  [7:0]   fill_tenant;
    wire [8:0]   pick_after;
    wire [8:0]   pick_any;
    wire [8:0]   pick;
    wire         read_go;
    wire         search_load;
    wire [4:0]   slots_used;
    reg  [4:0]   slots_count;

    always @(*) begin
        for (t = 0; t < 256; t = t + 1) begin
            open_candidate[t] = active[t] && (pend[4*t +: 4] != 4'b0000);
            after_pointer[t] = (t > pointer);
        end
        slots_count = 5'd0;
        for (v = 0; v < SLOTS; v = v + 1) begin
            slots_count = slots_count + {4'd0, slot_valid[v]};
        end
    end

    reg [SLOTS-1:0] close;

    // Tenants pending in more than one place, by groups of sixteen
    reg [15:0] group_any;
    reg [15:0] group_multi;
    reg        several;

    always @(*) begin
        for (t = 0; t < 16; t = t + 1) begin
            group_any[t] = open_candidate[16*t +: 16] != 16'd0;
            group_multi[t] = (open_candidate[16*t +: 16] & (open_candidate[16*t +: 16] - 16'd1)) != 16'd0;
        end
        several = (group_multi != 16'd0) || ((group_any & (group_any - 16'd1)) != 16'd0);
    end

    assign pick_after = first_set_256(open_candidate & after_pointer);
    assign pick_any = first_set_256(open_candidate);
    assign pick = pick_after[8] ? pick_after : pick_any;

    // A picked tenant whose visit is still open waits in the search register
    // until that visit closes, so that no tenant gets a second quantum in one
    // round. Only a tenant that is alone is reopened behind its open visit, and
    // only while at most one of its visits has deficit left. A visit of quantum 1
    // or 2 is spent faster than a table read, so for such a tenant we allow three.
    reg             search_open;
    reg [SLOTS+1:0] search_live;
    reg [4:0]       search_count;
    reg             search_small;
    reg             search_full;
    reg             search_alone;
    reg             search_blocked;

    always @(*) begin
        search_open = (read_valid && (read_tenant == search_tenant)) || (fill_valid && (fill_tenant == search_tenant));
        for (v = 0; v < SLOTS; v = v + 1) begin
            if (slot_valid[v] && !close[v] && (slot_tenant[v] == search_tenant)) begin
                search_open = 1'b1;
            end
        end
    end

    // Visits of the searched tenant with deficit left, reads and fills included
    always @(*) begin
        search_live[SLOTS] = read_valid && (read_tenant == search_tenant);
        search_live[SLOTS+1] = fill_valid && (fill_tenant == search_tenant);
        search_small = 1'b0;
        for (v = 0; v < SLOTS; v = v + 1) begin
            search_live[v] = slot_valid[v] && deficit_positive[v] && (slot_tenant[v] == search_tenant);
            if (slot_valid[v] && slot_small[v] && (slot_tenant[v] == search_tenant)) begin
                search_small = 1'b1;
            end
        end
        search_count = 5'd0;
        for (v = 0; v < SLOTS + 2; v = v + 1) begin
            search_count = search_count + {4'd0, search_live[v]};
        end
        search_full = (search_count >= (search_small ? 5'd4 : 5'd2));
        search_blocked = search_open && (several || search_full);
    end

    // We drop a blocked pick that was made while its tenant was alone, and search
    // again. Held, it would wait for every visit of the lone tenant to close and
    // then open one more ahead of a tenant that became pending meanwhile. A pick
    // made among several tenants is still held, or that tenant would lose its turn.
    wire search_drop;

    assign search_drop = search_valid && search_blocked && (search_alone || !several);

    // A slot is reserved when the table read is issued, so a read never lacks a slot
    assign slots_used = slots_count + {4'd0, read_valid} + {4'd0, fill_valid};
    assign read_go = search_valid && !table_busy && !hold && (slots_used < 5'd16) && !search_blocked;
    assign search_load = !search_valid || read_go || search_drop;
    assign table_read = read_go;
    assign table_addr = search_tenant;

    always @(posedge clk) begin
        if (!reset_n || clear) begin
            pointer <= 8'd255;
            search_valid <= 1'b0;
            search_tenant <= 8'd0;
            search_alone <= 1'b0;
            read_valid <= 1'b0;
            read_tenant <= 8'd0;
            fill_valid <= 1'b0;
            fill_tenant <= 8'd0;
        end else begin
            if (search_load) begin
                search_valid <= pick[8] && !hold;
                search_alone <= !several;
                if (pick[8] && !hold) begin
                    search_tenant <= pick[7:0];
                    pointer <= pick[7:0];
                end
            end
            read_valid <= read_go;
            if (read_go) begin
                read_tenant <= search_tenant;
            end
            fill_valid <= read_valid;
            fill_tenant <= read_tenant;
        end
    end

    // Fill: the read data goes straight into a free slot
    wire [7:0] fill_first;
    wire [7:0] fill_last;
    wire [4:0] fill_quantum;
    wire       fill;
    wire [4:0] free_slot;
    wire [3:0] fill_pend;
    reg  [3:0] fill_clear;
    reg  [3:0] fill_set;

    // A range mark in the fill's own cycle wins over the row as read
    wire fill_moved;

    assign fill_moved = mark_valid && mark_range && (mark_tenant == fill_tenant);
    assign fill_first = fill_moved ? mark_first : table_rdata[7:0];
    assign fill_last = fill_moved ? mark_last : table_rdata[15:8];
    assign fill_quantum = table_rdata[20:16];
    assign free_slot = first_set_16(~slot_valid);
    assign fill = fill_valid && table_rdata[31] && (fill_quantum != 5'd0) && free_slot[4];
    assign fill_pend = pend[4*fill_tenant +: 4];

    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            fill_clear[s] = result_clears[s] && (result_tenant[8*s +: 8] == fill_tenant);
            fill_set[s] = (pend_seen[s] && (pend_seen_tenant[8*s +: 8] == fill_tenant)) || mark_all || (mark_valid && mark_slices[s] && (mark_tenant == fill_tenant));
        end
    end

    // Slots that hold the tenant being filled
    reg [SLOTS-1:0] fill_same;

    always @(*) begin
        for (v = 0; v < SLOTS; v = v + 1) begin
            fill_same[v] = (slot_tenant[v] == fill_tenant) || (free_slot[3:0] == v[3:0]);
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            just_filled <= {SLOTS{1'b0}};
        end else begin
            for (v = 0; v < SLOTS; v = v + 1) begin
                just_filled[v] <= fill && (free_slot[3:0] == v[3:0]);
            end
        end
    end

    // Close: nothing pending, or the deficit spent with no scan of the tenant still
    // out. A visit waits for its scans so that the refund of an empty one lands in
    // it, since a refund that found no open visit would be lost to the tenant. It
    // need not wait while another visit of the tenant with deficit left is open,
    // because that one takes the refund.
    reg [SLOTS-1:0] scan_out;
    reg [SLOTS-1:0] other_live;

    always @(*) begin
        for (v = 0; v < SLOTS; v = v + 1) begin
            other_live[v] = (same_tenant[v] & slot_valid & deficit_positive & ~({{(SLOTS-1){1'b0}}, 1'b1} << v)) != {SLOTS{1'b0}};
            scan_out[v] = ((busy_seen[4*v +: 4] != 4'b0000) || last_winner[v]) && !other_live[v];
        end
    end


    always @(*) begin
        for (v = 0; v < SLOTS; v = v + 1) begin
            close[v] = slot_valid[v] && ((slot_pend[v] == 4'b0000) || (!deficit_positive[v] && !scan_out[v] && (refund_count[v] == 3'd0)));
        end
    end

    // Pending copies of the open slots follow the same clear-then-set order
    reg [3:0] slot_pend_next [0:SLOTS-1];

    always @(*) begin
        for (v = 0; v < SLOTS; v = v + 1) begin
            for (s = 0; s < 4; s = s + 1) begin
                slot_pend_next[v][s] = (slot_pend[v][s] && !(result_clears[s] && (result_tenant[8*s +: 8] == slot_tenant[v]))) || (pend_seen[s] && (pend_seen_tenant[8*s +: 8] == slot_tenant[v])) || mark_all || (mark_valid && mark_slices[s] && (mark_tenant == slot_tenant[v]));
            end
        end
    end

    // Slot state
    always @(posedge clk) begin
        for (v = 0; v < SLOTS; v = v + 1) begin
            if (!reset_n || clear) begin
                slot_valid[v] <= 1'b0;
            end else if (fill && (free_slot[3:0] == v[3:0])) begin
                slot_valid[v] <= 1'b1;
            end else if (close[v]) begin
                slot_valid[v] <= 1'b0;
            end
            if (fill && (free_slot[3:0] == v[3:0])) begin
                slot_tenant[v] <= fill_tenant;
                slot_first[v] <= fill_first;
                slot_last[v] <= fill_last;
                slot_deficit[v] <= {2'b00, fill_quantum};
                slot_small[v] <= (fill_quantum < 5'd3);
                slot_pend[v] <= (fill_pend & ~fill_clear) | fill_set;
                older_than[v] <= slot_valid;
                same_tenant[v] <= fill_same;
            end else begin
                slot_deficit[v] <= slot_deficit[v] - {6'd0, winner[v]} + {4'd0, refund_count[v]};
                slot_pend[v] <= slot_pend_next[v];
                if (mark_valid && mark_range && (slot_tenant[v] == mark_tenant)) begin
                    slot_first[v] <= mark_first;
                    slot_last[v] <= mark_last;
                end
                if (fill) begin
                    older_than[v][free_slot[3:0]] <= 1'b0;
                    same_tenant[v][free_slot[3:0]] <= fill_same[v];
                end
            end
        end
    end

    assign idle = (slot_valid == {SLOTS{1'b0}}) && !search_valid && !read_valid && !fill_valid && (tag_busy[0] == {ENGINES{1'b0}}) && (tag_busy[1] == {ENGINES{1'b0}}) && (tag_busy[2] == {ENGINES{1'b0}}) && (tag_busy[3] == {ENGINES{1'b0}}) && (req_valid == 4'b0000);

    // The checks start at the first reset, because a simulation may begin in any state
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!reset_n) begin
            checks_armed <= 1'b1;
        end
    end

    // Every result belongs to a scan in flight, and every fill finds a slot
    always @(posedge clk) begin
        if (checks_armed && reset_n) begin
            for (s = 0; s < 4; s = s + 1) begin
                assert (!result_valid[s] || (tag_free[s] != {ENGINES{1'b0}}));
            end
            assert (!(fill_valid && !free_slot[4]));
        end
    end

endmodule
