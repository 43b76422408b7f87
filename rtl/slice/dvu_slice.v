// Doorbell slice: 32,768 queues in four pending banks, the watch bitmap, the summary and the
// scan engines. Every port is registered at the slice edge. Requests are given to a free engine,
// results leave one a cycle on one port, and a set made by a snoop leaves as a pend event.
`include "dvu_config.vh"

module dvu_slice #(
    parameter ENGINES = `DVU_ENGINES
) (
    input             clk,
    input             reset_n,
    input             test_mode,

    input             snp_valid,
    input      [14:0] snp_local,
    input      [7:0]  snp_tenant,
    output reg        snp_credit,
    output reg        snp_dropped,

    output reg        pend_valid,
    output reg [7:0]  pend_tenant,

    input             req_valid,
    input      [7:0]  req_tenant,
    input      [7:0]  req_first,
    input      [7:0]  req_last,
    output reg        res_valid,
    output reg [7:0]  res_tenant,
    output reg        res_found,
    output reg [14:0] res_local,
    output reg        res_more,

    input             cfg_valid,
    input             cfg_write,
    input      [7:0]  cfg_row,
    input      [1:0]  cfg_word,
    input      [31:0] cfg_wdata,
    output reg        cfg_done,
    output reg [31:0] cfg_rdata,
    input             cfg_resync,
    output reg        cfg_resync_done,
    output reg        cfg_init_done,

    input             bist_start,
    output reg [4:0]  bist_done,
    output reg [4:0]  bist_fail,

    input             scan_en,
    input      [9:0]  scan_in,
    output     [9:0]  scan_out
);

    // Chains are stitched by the flow
    assign scan_out = 10'd0;

    // Reset register; the tree behind it is built from this flop, not from the port
    reg slice_reset_n;

    always @(posedge clk) begin
        slice_reset_n <= reset_n;
    end

    // Input registers
    reg        snoop_valid_q;
    reg [14:0] snoop_local_q;
    reg [7:0]  snoop_tenant_q;
    reg        request_valid_q;
    reg [7:0]  request_tenant_q;
    reg [7:0]  request_first_q;
    reg [7:0]  request_last_q;
    reg        access_valid_q;
    reg        access_write_q;
    reg [7:0]  access_row_q;
    reg [1:0]  access_word_q;
    reg [31:0] access_wdata_q;
    reg        resync_q;
    reg        bist_start_q;

    always @(posedge clk) begin
        if (!slice_reset_n) begin
            snoop_valid_q <= 1'b0;
            request_valid_q <= 1'b0;
            access_valid_q <= 1'b0;
            resync_q <= 1'b0;
            bist_start_q <= 1'b0;
        end else begin
            snoop_valid_q <= snp_valid;
            request_valid_q <= req_valid;
            access_valid_q <= cfg_valid;
            resync_q <= cfg_resync;
            bist_start_q <= bist_start;
        end
    end

    always @(posedge clk) begin
        snoop_local_q <= snp_local;
        snoop_tenant_q <= snp_tenant;
        request_tenant_q <= req_tenant;
        request_first_q <= req_first;
        request_last_q <= req_last;
        access_write_q <= cfg_write;
        access_row_q <= cfg_row;
        access_word_q <= cfg_word;
        access_wdata_q <= cfg_wdata;
    end

    // BIST clock, running only while BIST starts, runs or is reset
    wire bist_clock_enable;
    wire bist_clk;

    dvu_clock_gate u_bist_clock_gate (
        .clk         (clk),
        .enable      (bist_clock_enable),
        .test_enable (test_mode),
        .gated_clk   (bist_clk)
    );

    // Configuration and watch bitmap
    wire         access_done;
    wire         access_data_valid;
    wire [31:0]  access_rdata;
    wire         resync_done;
    wire         init_done;
    wire         bist_go;
    wire [3:0]   bank_bist_done;
    wire [3:0]   bank_bist_fail;
    wire [4:0]   slice_bist_done;
    wire [4:0]   slice_bist_fail;
    wire         watch_request;
    wire [7:0]   watch_row;
    wire         watch_grant;
    wire [127:0] watch_data;
    wire         clear_valid;
    wire [6:0]   clear_row;
    wire         clear_summary;
    wire [7:0]   clear_tenant;
    wire         copy_low_valid;
    wire         copy_high_valid;
    wire [7:0]   copy_row;
    wire [63:0]  copy_low_mask;
    wire [63:0]  copy_high_mask;
    wire         copy_first;
    wire         copy_low_ready;
    wire         copy_high_ready;
    wire [3:0]   copy_takes;

    dvu_slice_cfg u_cfg (
        .clk               (clk),
        .reset_n           (slice_reset_n),
        .bist_clk          (bist_clk),
        .access_valid      (access_valid_q),
        .access_write      (access_write_q),
        .access_row        (access_row_q),
        .access_word       (access_word_q),
        .access_wdata      (access_wdata_q),
        .access_done       (access_done),
        .access_data_valid (access_data_valid),
        .access_rdata      (access_rdata),
        .resync_start      (resync_q),
        .resync_done       (resync_done),
        .init_done         (init_done),
        .bist_start        (bist_start_q),
        .bist_go           (bist_go),
        .bist_clock_enable (bist_clock_enable),
        .bank_bist_done    (bank_bist_done),
        .bank_bist_fail    (bank_bist_fail),
        .bist_done         (slice_bist_done),
        .bist_fail         (slice_bist_fail),
        .watch_request     (watch_request),
        .watch_row         (watch_row),
        .watch_grant       (watch_grant),
        .watch_data        (watch_data),
        .clear_valid       (clear_valid),
        .clear_row         (clear_row),
        .clear_summary     (clear_summary),
        .clear_tenant      (clear_tenant),
        .copy_low_valid    (copy_low_valid),
        .copy_high_valid   (copy_high_valid),
        .copy_row          (copy_row),
        .copy_low_mask     (copy_low_mask),
        .copy_high_mask    (copy_high_mask),
        .copy_first        (copy_first),
        .copy_low_ready    (copy_low_ready),
        .copy_high_ready   (copy_high_ready)
    );

    // Snoop ingress
    wire        ingress_credit;
    wire        ingress_dropped;
    wire        ingress_set_valid;
    wire [1:0]  ingress_set_bank;
    wire [6:0]  ingress_set_row;
    wire [63:0] ingress_set_mask;
    wire [7:0]  ingress_set_tenant;
    wire        ingress_set_ready;

    dvu_slice_ingress u_ingress (
        .clk           (clk),
        .reset_n       (slice_reset_n),
        .snoop_valid   (snoop_valid_q),
        .snoop_local   (snoop_local_q),
        .snoop_tenant  (snoop_tenant_q),
        .credit        (ingress_credit),
        .dropped       (ingress_dropped),
        .watch_request (watch_request),
        .watch_row     (watch_row),
        .watch_grant   (watch_grant),
        .watch_data    (watch_data),
        .set_valid     (ingress_set_valid),
        .set_bank      (ingress_set_bank),
        .set_row       (ingress_set_row),
        .set_mask      (ingress_set_mask),
        .set_tenant    (ingress_set_tenant),
        .set_ready     (ingress_set_ready)
    );

    // Summary and reserved words
    wire [511:0]           summary;
    wire [511:0]           reserved;
    wire [3:0]             bank_set_valid;
    wire [27:0]            bank_set_row;
    wire [63:0]            bank_set_mask [0:3];
    wire [3:0]             bank_set_ready;
    wire [3:0]             bank_empty;
    wire [27:0]            bank_empty_row;
    wire [3:0]             bank_set_taken;
    wire [ENGINES - 1:0]   select_valid;
    wire [ENGINES * 9 - 1:0] select_word;
    wire [ENGINES - 1:0]   select_retry;
    wire [ENGINES - 1:0]   hold_valid;
    wire [ENGINES * 9 - 1:0] hold_word;
    wire [ENGINES - 1:0]   write_valid;
    wire [ENGINES - 1:0]   release_valid;

    assign bank_set_taken = bank_set_valid & bank_set_ready;

    dvu_summary #(
        .ENGINES (ENGINES)
    ) u_summary (
        .clk           (clk),
        .reset_n       (slice_reset_n),
        .clear         (clear_summary),
        .set_valid     (bank_set_taken),
        .set_row       (bank_set_row),
        .empty_valid   (bank_empty),
        .empty_row     (bank_empty_row),
        .reserve_valid (select_valid),
        .reserve_word  (select_word),
        .release_valid (release_valid),
        .release_word  (hold_word),
        .summary       (summary),
        .reserved      (reserved)
    );

    // Cursors
    wire [14:0] start_cursor;
    wire        cursor_write;
    wire [7:0]  cursor_tenant;
    wire [14:0] cursor_value;

    dvu_cursor u_cursor (
        .clk          (clk),
        .reset_n      (slice_reset_n),
        .clear_valid  (clear_summary),
        .clear_tenant (clear_tenant),
        .read_tenant  (request_tenant_q),
        .read_cursor  (start_cursor),
        .write_valid  (cursor_write),
        .write_tenant (cursor_tenant),
        .write_cursor (cursor_value)
    );

    // Engine allocation: the top holds one credit per engine, so a request finds one idle
    wire [ENGINES - 1:0] engine_idle;
    wire                 idle_found;
    wire [2:0]           idle_engine;

    dvu_find_first #(
        .INDEX_BITS (3)
    ) u_allocate (
        .value ({{(8 - ENGINES){1'b0}}, engine_idle}),
        .found (idle_found),
        .index (idle_engine)
    );

    // Engines
    wire [ENGINES - 1:0]      read_request;
    wire [ENGINES - 1:0]      read_grant;
    wire [ENGINES * 64 - 1:0] write_data;
    wire [ENGINES - 1:0]      write_nonzero;
    wire [ENGINES - 1:0]      result_ready;
    wire [ENGINES - 1:0]      result_accept;
    wire [ENGINES * 8 - 1:0]  result_tenant;
    wire [ENGINES - 1:0]      result_found;
    wire [ENGINES * 15 - 1:0] result_local;
    wire [ENGINES - 1:0]      result_more;
    wire [ENGINES * 15 - 1:0] result_cursor;
    wire [ENGINES - 1:0]      result_cursor_move;
    wire [63:0]               bank_read_data [0:3];
    wire [ENGINES - 1:0]      bank_row_buffered [0:3];
    wire [3:0]                bank_write_due;
    wire [ENGINES - 1:0]      hold_claim;
    wire [ENGINES - 1:0]      hold_busy;
    wire [ENGINES * 8 - 1:0]  hold_tenant;
    wire [ENGINES - 1:0]      hold_stay;
    wire [ENGINES * 9 - 1:0]  hold_next;
    wire [ENGINES - 1:0]      follow_request;
    wire [ENGINES - 1:0]      follow_valid;
    wire [ENGINES - 1:0]      follow_take;
    wire [ENGINES * 3 - 1:0]  follow_leader;
    wire [ENGINES * 3 - 1:0]  request_leader;
    wire [ENGINES - 1:0]      follow_retry;
    wire [ENGINES - 1:0]      followed;

    genvar engine;

    generate
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin : engines
            wire [1:0] engine_bank;

            assign engine_bank = hold_word[9 * engine +: 2];

            dvu_scan_engine #(
                .ENGINES (ENGINES),
                .SELF    (engine)
            ) u_engine (
                .clk           (clk),
                .reset_n       (slice_reset_n),
                .start         (request_valid_q && idle_found && (idle_engine == engine)),
                .start_tenant  (request_tenant_q),
                .start_first   (request_first_q),
                .start_last    (request_last_q),
                .start_cursor  (start_cursor),
                .idle          (engine_idle[engine]),
                .summary       (summary),
                .reserved      (reserved),
                .cursor_write        (cursor_write),
                .cursor_write_tenant (cursor_tenant),
                .cursor_write_value  (cursor_value),
                .select_valid  (select_valid[engine]),
                .select_word   (select_word[9 * engine +: 9]),
                .select_retry  (select_retry[engine]),
                .hold_valid    (hold_valid[engine]),
                .hold_word     (hold_word[9 * engine +: 9]),
                .hold_claim    (hold_claim[engine]),
                .hold_busy     (hold_busy[engine]),
                .hold_tenant   (hold_tenant[8 * engine +: 8]),
                .hold_stay     (hold_stay[engine]),
                .hold_next     (hold_next[9 * engine +: 9]),
                .other_claim       (hold_claim),
                .other_busy        (hold_busy),
                .other_word        (hold_word),
                .other_tenant      (hold_tenant),
                .other_writing     (write_valid),
                .other_stay        (hold_stay),
                .other_cursor      (result_cursor),
                .other_next        (hold_next),
                .other_cursor_move (result_cursor_move),
                .followed          (followed),
                .follow_request    (follow_request[engine]),
                .follow_valid      (follow_valid[engine]),
                .follow_take       (follow_take[engine]),
                .follow_leader     (follow_leader[3 * engine +: 3]),
                .request_leader    (request_leader[3 * engine +: 3]),
                .follow_retry      (follow_retry[engine]),
                .forward_blocked   (bank_write_due[engine_bank]),
                .read_request  (read_request[engine]),
                .read_grant    (read_grant[engine]),
                .read_data     (bank_read_data[engine_bank]),
                .write_valid   (write_valid[engine]),
                .write_data    (write_data[64 * engine +: 64]),
                .write_nonzero (write_nonzero[engine]),
                .write_merged  (bank_row_buffered[engine_bank][engine]),
                .result_ready  (result_ready[engine]),
                .result_accept (result_accept[engine]),
                .result_tenant (result_tenant[8 * engine +: 8]),
                .result_found  (result_found[engine]),
                .result_local  (result_local[15 * engine +: 15]),
                .result_more   (result_more[engine]),
                .result_cursor_move (result_cursor_move[engine]),
                .result_cursor (result_cursor[15 * engine +: 15])
            );
        end
    endgenerate

    // Word conflicts: a selection retries when a lower engine selects the same word in the same
    // cycle. An engine selects no word that another engine holds, so held words need no compare.
    genvar other;

    generate
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin : conflicts
            wire [ENGINES - 1:0] clash;

            for (other = 0; other < ENGINES; other = other + 1) begin : against
                if (other < engine) begin : earlier
                    assign clash[other] = select_valid[other] && (select_word[9 * engine +: 9] == select_word[9 * other +: 9]);
                end else begin : later
                    assign clash[other] = 1'b0;
                end
            end

            assign select_retry[engine] = |clash;
        end
    endgenerate

    // Followers. Of two engines that ask to follow one engine in a cycle, the lower one follows.
    // A holder whose follower takes the word over at the write-back does not release it.
    generate
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin : follow
            wire [ENGINES - 1:0] follows_here;
            wire [ENGINES - 1:0] takes_here;
            wire [ENGINES - 1:0] same_leader;

            for (other = 0; other < ENGINES; other = other + 1) begin : against
                assign follows_here[other] = follow_valid[other] && (follow_leader[3 * other +: 3] == engine);
                assign takes_here[other] = follow_take[other] && (follow_leader[3 * other +: 3] == engine);

                if (other < engine) begin : earlier
                    assign same_leader[other] = follow_request[other] &&
                        (request_leader[3 * other +: 3] == request_leader[3 * engine +: 3]);
                end else begin : later
                    assign same_leader[other] = 1'b0;
                end
            end

            assign followed[engine] = |follows_here;
            assign follow_retry[engine] = |same_leader;
            assign release_valid[engine] = write_valid[engine] && !(|takes_here);
        end
    endgenerate

    // Banks
    wire [ENGINES - 1:0] bank_grant [0:3];
    wire [ENGINES * 7 - 1:0] engine_row;

    generate
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin : engine_rows
            assign engine_row[7 * engine +: 7] = hold_word[9 * engine + 2 +: 7];
        end
    endgenerate

    assign read_grant = bank_grant[0] | bank_grant[1] | bank_grant[2] | bank_grant[3];

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : banks
            wire [ENGINES - 1:0] in_bank;
            wire                 from_snoop;
            wire                 from_copy;

            for (engine = 0; engine < ENGINES; engine = engine + 1) begin : route
                assign in_bank[engine] = (hold_word[9 * engine +: 2] == bank);
            end

            // Snoop sets go ahead of a resync copy, and a watch write's set ahead of them
            wire copy_here;

            assign copy_here = (copy_row[0] == bank[1]) && (bank[0] ? copy_high_valid : copy_low_valid);
            assign copy_takes[bank] = copy_here && copy_first;
            assign from_snoop = ingress_set_valid && (ingress_set_bank == bank) && !copy_takes[bank];
            assign from_copy = copy_here && (copy_first || !ingress_set_valid);
            assign bank_set_valid[bank] = from_snoop || from_copy;
            assign bank_set_row[7 * bank +: 7] = from_snoop ? ingress_set_row : copy_row[7:1];
            assign bank_set_mask[bank] = from_snoop ? ingress_set_mask : (bank[0] ? copy_high_mask : copy_low_mask);

            dvu_bank #(
                .ENGINES (ENGINES)
            ) u_bank (
                .clk               (clk),
                .reset_n           (slice_reset_n),
                .bist_clk          (bist_clk),
                .bist_start        (bist_go),
                .bist_done         (bank_bist_done[bank]),
                .bist_fail         (bank_bist_fail[bank]),
                .clear_valid       (clear_valid),
                .clear_row         (clear_row),
                .read_request      (read_request & in_bank),
                .read_row          (engine_row),
                .read_grant        (bank_grant[bank]),
                .read_data         (bank_read_data[bank]),
                .write_valid       (write_valid & in_bank),
                .write_row         (engine_row),
                .write_data        (write_data),
                .write_nonzero     (write_nonzero),
                .row_buffered      (bank_row_buffered[bank]),
                .write_due         (bank_write_due[bank]),
                .summary_clear     (bank_empty[bank]),
                .summary_clear_row (bank_empty_row[7 * bank +: 7]),
                .set_valid         (bank_set_valid[bank]),
                .set_row           (bank_set_row[7 * bank +: 7]),
                .set_mask          (bank_set_mask[bank]),
                .set_ready         (bank_set_ready[bank]),
                .summary           (bank_words(summary, bank)),
                .reserved          (bank_words(reserved, bank))
            );
        end
    endgenerate

    function [127:0] bank_words;
        input [511:0] words;
        input integer bank_index;
        integer row;
        begin
            for (row = 0; row < 128; row = row + 1) begin
                bank_words[row] = words[4 * row + bank_index];
            end
        end
    endfunction

    assign ingress_set_ready = bank_set_ready[ingress_set_bank] && !copy_takes[ingress_set_bank];
    assign copy_low_ready = bank_set_ready[{copy_row[0], 1'b0}] && (copy_first || !ingress_set_valid);
    assign copy_high_ready = bank_set_ready[{copy_row[0], 1'b1}] && (copy_first || !ingress_set_valid);

    // Results, one a cycle, lowest engine first
    wire       result_found_any;
    wire [2:0] result_engine;

    dvu_find_first #(
        .INDEX_BITS (3)
    ) u_result (
        .value ({{(8 - ENGINES){1'b0}}, result_ready}),
        .found (result_found_any),
        .index (result_engine)
    );

    generate
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin : accept_decode
            assign result_accept[engine] = result_found_any && (result_engine == engine);
        end
    endgenerate

    reg [7:0]  chosen_tenant;
    reg        chosen_found;
    reg [14:0] chosen_local;
    reg        chosen_more;
    reg [14:0] chosen_cursor;
    reg        chosen_cursor_move;

    integer source;

    always @(*) begin
        chosen_tenant = 8'd0;
        chosen_found = 1'b0;
        chosen_local = 15'd0;
        chosen_more = 1'b0;
        chosen_cursor = 15'd0;
        chosen_cursor_move = 1'b0;
        for (source = 0; source < ENGINES; source = source + 1) begin
            chosen_tenant = chosen_tenant | (result_tenant[8 * source +: 8] & {8{result_accept[source]}});
            chosen_found = chosen_found | (result_found[source] & result_accept[source]);
            chosen_local = chosen_local | (result_local[15 * source +: 15] & {15{result_accept[source]}});
            chosen_more = chosen_more | (result_more[source] & result_accept[source]);
            chosen_cursor = chosen_cursor | (result_cursor[15 * source +: 15] & {15{result_accept[source]}});
            chosen_cursor_move = chosen_cursor_move | (result_cursor_move[source] & result_accept[source]);
        end
    end

    // A scan moves the cursor only if it still holds the value the scan read
    assign cursor_write = chosen_cursor_move;
    assign cursor_tenant = chosen_tenant;
    assign cursor_value = chosen_cursor;

    // Pend events leave one cycle after their set is visible, because a result takes its other
    // pending words from the summary one cycle before it is registered
    reg       pend_late;
    reg [7:0] pend_late_tenant;

    always @(posedge clk) begin
        if (!slice_reset_n) begin
            pend_late <= 1'b0;
        end else begin
            pend_late <= ingress_set_valid && ingress_set_ready;
        end
    end

    always @(posedge clk) begin
        pend_late_tenant <= ingress_set_tenant;
    end

    // Output registers
    always @(posedge clk) begin
        if (!slice_reset_n) begin
            snp_credit <= 1'b0;
            snp_dropped <= 1'b0;
            pend_valid <= 1'b0;
            res_valid <= 1'b0;
            cfg_done <= 1'b0;
            cfg_resync_done <= 1'b0;
            cfg_init_done <= 1'b0;
            bist_done <= 5'd0;
            bist_fail <= 5'd0;
        end else begin
            snp_credit <= ingress_credit;
            snp_dropped <= ingress_dropped;
            pend_valid <= pend_late;
            res_valid <= result_found_any;
            cfg_done <= access_done;
            cfg_resync_done <= resync_done;
            cfg_init_done <= init_done;
            bist_done <= slice_bist_done;
            bist_fail <= slice_bist_fail;
        end
    end

    always @(posedge clk) begin
        pend_tenant <= pend_late_tenant;
        if (result_found_any) begin
            res_tenant <= chosen_tenant;
            res_found <= chosen_found;
            res_local <= chosen_local;
            res_more <= chosen_more;
        end
        if (access_data_valid) begin
            cfg_rdata <= access_rdata;
        end
    end

    // The checks start at the first reset, because a simulation may begin in any state
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!reset_n) begin
            checks_armed <= 1'b1;
        end
    end

    // Checks
    always @(posedge clk) begin
        if (checks_armed && reset_n && slice_reset_n) begin
            request_finds_engine: assert (!request_valid_q || idle_found);
        end
    end

    generate
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin : word_checks
            for (other = engine + 1; other < ENGINES; other = other + 1) begin : pair
                always @(posedge clk) begin
                    if (checks_armed && reset_n && slice_reset_n) begin
                        assert (!(hold_valid[engine] && hold_valid[other] && (hold_word[9 * engine +: 9] == hold_word[9 * other +: 9])));
                    end
                end
            end
        end
    endgenerate

endmodule
