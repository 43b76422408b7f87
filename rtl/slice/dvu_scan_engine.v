// Scan engine. It takes one scan request, searches the summary from the tenant's cursor upward
// through the tenant's range with wrap-around for the first nonempty word, and reserves that word.
// It then reads the word through its bank, takes one bit and writes the word back without it. The
// result carries the queue, the cursor's next value and whether the tenant still has pending words
// in the slice. A scan never passes over a word that another scan holds. If that scan is of its
// tenant, it follows it: at the holder's write-back it takes the next bit from the written data, as
// long as the word still holds a pending bit above the cursor. Otherwise it goes on from the word
// after, which it has searched while following, and selects in the cycle after the write-back.
module dvu_scan_engine #(
    parameter ENGINES = 4,
    parameter SELF = 0
) (
    input          clk,
    input          reset_n,

    input          start,
    input  [7:0]   start_tenant,
    input  [7:0]   start_first,
    input  [7:0]   start_last,
    input  [14:0]  start_cursor,
    output         idle,

    input  [511:0] summary,
    input  [511:0] reserved,

    input          cursor_write,
    input  [7:0]   cursor_write_tenant,
    input  [14:0]  cursor_write_value,

    output         select_valid,
    output [8:0]   select_word,
    input          select_retry,
    output         hold_valid,
    output [8:0]   hold_word,
    output         hold_claim,
    output         hold_busy,
    output [7:0]   hold_tenant,
    output         hold_stay,
    output [8:0]   hold_next,

    input  [ENGINES - 1:0]      other_claim,
    input  [ENGINES - 1:0]      other_busy,
    input  [ENGINES * 9 - 1:0]  other_word,
    input  [ENGINES * 8 - 1:0]  other_tenant,
    input  [ENGINES - 1:0]      other_writing,
    input  [ENGINES - 1:0]      other_stay,
    input  [ENGINES * 15 - 1:0] other_cursor,
    input  [ENGINES * 9 - 1:0]  other_next,
    input  [ENGINES - 1:0]      other_cursor_move,
    input  [ENGINES - 1:0]      followed,
    output         follow_request,
    output         follow_valid,
    output         follow_take,
    output [2:0]   follow_leader,
    output [2:0]   request_leader,
    input          follow_retry,
    input          forward_blocked,

    output         read_request,
    input          read_grant,
    input  [63:0]  read_data,

    output         write_valid,
    output [63:0]  write_data,
    output         write_nonzero,
    input          write_merged,

    output         result_ready,
    input          result_accept,
    output [7:0]   result_tenant,
    output         result_found,
    output [14:0]  result_local,
    output         result_more,
    output         result_cursor_move,
    output [14:0]  result_cursor
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] SEARCH = 3'd1;
    localparam [2:0] SELECT = 3'd2;
    localparam [2:0] READ = 3'd3;
    localparam [2:0] DATA = 3'd4;
    localparam [2:0] WRITE = 3'd5;
    localparam [2:0] WAIT = 3'd6;
    localparam [2:0] FOLLOW = 3'd7;

    reg [2:0] state;

    reg [7:0]  tenant;
    reg [7:0]  first;
    reg [7:0]  last;
    reg [8:0]  cursor_word;
    reg [5:0]  cursor_bit;

    reg [7:0]  chunk_any;
    reg [47:0] chunk_first;
    reg        upper_any;
    reg [5:0]  upper_first;
    reg        expect_found;
    reg        cursor_inside;
    reg [7:1]  chunk_after_cursor;

    reg        found;
    reg [8:0]  word;
    reg        in_cursor_word;

    reg [63:0] data;
    reg [5:0]  taken_bit;
    reg        bits_left;
    reg        bits_above;

    // Following: the engine followed, and the other engines' flags widened to the engine index
    reg  [2:0]  leader;
    wire [7:0]  claim_any;
    wire [7:0]  writing_any;
    wire [7:0]  stay_any;
    wire [7:0]  cursor_move_any;
    wire [7:0]  followed_any;
    wire        leader_writes;
    wire        taking;
    wire        leader_gone;
    wire [14:0] leader_cursor;
    wire        own_write;
    wire        start_write;
    wire        search_again;
    wire        attach;
    wire [8:0]  select_next;
    reg  [14:0] latest_cursor;

    assign claim_any = {{(8 - ENGINES){1'b0}}, other_claim};
    assign writing_any = {{(8 - ENGINES){1'b0}}, other_writing};
    assign stay_any = {{(8 - ENGINES){1'b0}}, other_stay};
    assign cursor_move_any = {{(8 - ENGINES){1'b0}}, other_cursor_move};
    assign followed_any = {{(8 - ENGINES){1'b0}}, followed};
    assign leader_writes = (state == FOLLOW) && writing_any[leader];
    assign taking = leader_writes && stay_any[leader] && !forward_blocked;
    assign leader_gone = (state == FOLLOW) && !claim_any[leader];
    assign leader_cursor = other_cursor[15 * leader +: 15];
    assign own_write = cursor_write && (cursor_write_tenant == tenant);
    assign start_write = cursor_write && (cursor_write_tenant == start_tenant);

    // Request and range decodes. The cursor is taken as read; its clamp into the range is
    // applied at selection, to keep the compare out of the cursor read cycle.
    reg [15:1] high_above_first;
    reg [15:0] high_is_first;
    reg [14:0] low_from_first;
    reg [14:0] high_below_last;
    reg [15:0] high_is_last;
    reg [15:1] low_to_last;

    always @(posedge clk) begin
        if (start) begin
            tenant <= start_tenant;
            first <= start_first;
            last <= start_last;
            cursor_word <= start_write ? cursor_write_value[14:6] : start_cursor[14:6];
            cursor_bit <= start_write ? cursor_write_value[5:0] : start_cursor[5:0];
        end else if (search_again) begin
            cursor_word <= own_write ? cursor_write_value[14:6] : latest_cursor[14:6];
            cursor_bit <= own_write ? cursor_write_value[5:0] : latest_cursor[5:0];
        end else if (leader_writes) begin
            cursor_word <= leader_cursor[14:6];
            cursor_bit <= leader_cursor[5:0];
        end else if (attach) begin
            cursor_word <= select_next;
        end
        if (start) begin
            high_above_first <= {15{1'b1}} << start_first[7:4];
            high_is_first <= 16'd1 << start_first[7:4];
            low_from_first <= {15{1'b1}} << start_first[3:0];
            high_below_last <= {15{1'b1}} >> (4'd15 - start_last[7:4]);
            high_is_last <= 16'd1 << start_last[7:4];
            low_to_last <= {15{1'b1}} >> (4'd15 - start_last[3:0]);
        end
    end

    // Cursor ownership. Another scan of the tenant that writes the cursor after it was read here
    // leaves it moved, unless it wrote back the value read, and then this scan must not move it.
    // The start takes a cursor write of the same cycle, a scan that searches again takes the
    // cursor as last written, and a follower takes its holder's result cursor, each as if it had
    // read the cursor then.
    reg cursor_moved;

    always @(posedge clk) begin
        if (start || search_again) begin
            cursor_moved <= 1'b0;
        end else if (leader_writes) begin
            cursor_moved <= !cursor_move_any[leader] || (own_write && (cursor_write_value != leader_cursor));
        end else if (own_write) begin
            cursor_moved <= (cursor_write_value != {cursor_word, cursor_bit});
        end
    end

    always @(posedge clk) begin
        if (start) begin
            latest_cursor <= start_write ? cursor_write_value : start_cursor;
        end else if (own_write) begin
            latest_cursor <= cursor_write_value;
        end else if (leader_writes && cursor_move_any[leader]) begin
            latest_cursor <= leader_cursor;
        end
    end

    // Range mask, split by nibble of the group number
    wire [15:0]  low_from_first_all;
    wire [15:0]  low_to_last_all;
    wire [255:0] group_in_range;
    wire [511:0] word_in_range;

    genvar group;

    assign low_from_first_all = {1'b1, low_from_first};
    assign low_to_last_all = {low_to_last, 1'b1};

    generate
        for (group = 0; group < 256; group = group + 1) begin : group_range
            wire from_first;
            wire to_last;

            if (group / 16 == 0) begin : first_high
                assign from_first = high_is_first[0] & low_from_first_all[group % 16];
            end else begin : later_high
                assign from_first = high_above_first[group / 16] | (high_is_first[group / 16] & low_from_first_all[group % 16]);
            end

            if (group / 16 == 15) begin : last_high
                assign to_last = high_is_last[15] & low_to_last_all[group % 16];
            end else begin : earlier_high
                assign to_last = high_below_last[group / 16] | (high_is_last[group / 16] & low_to_last_all[group % 16]);
            end

            assign group_in_range[group] = from_first & to_last;
            assign word_in_range[2 * group +: 2] = {2{group_in_range[group]}};
        end
    endgenerate

    // Summary search, per 64-word chunk. Held words stay candidates, so that the search stops at
    // the first nonempty word whoever holds it.
    wire [511:0] candidate;
    wire [7:0]   search_any;
    wire [47:0]  search_first;

    assign candidate = summary & word_in_range;

    genvar chunk;

    generate
        for (chunk = 0; chunk < 8; chunk = chunk + 1) begin : chunk_search
            dvu_find_first #(
                .INDEX_BITS (6)
            ) u_first (
                .value (candidate[64 * chunk +: 64]),
                .found (search_any[chunk]),
                .index (search_first[6 * chunk +: 6])
            );
        end
    endgenerate

    // Words at or above the cursor in the cursor's own chunk
    wire [63:0] from_cursor_word;
    wire [63:0] cursor_chunk;
    wire        search_upper_any;
    wire [5:0]  search_upper_first;

    assign from_cursor_word = {64{1'b1}} << cursor_word[5:0];
    assign cursor_chunk = candidate[64 * cursor_word[8:6] +: 64];

    dvu_find_first #(
        .INDEX_BITS (6)
    ) u_upper (
        .value (cursor_chunk & from_cursor_word),
        .found (search_upper_any),
        .index (search_upper_first)
    );

    wire cursor_in_range;

    assign cursor_in_range = (cursor_word[8:1] >= first) && (cursor_word[8:1] <= last);

    always @(posedge clk) begin
        if ((state == SEARCH) || (state == FOLLOW)) begin
            cursor_inside <= cursor_in_range;
            chunk_after_cursor <= {7{1'b1}} << cursor_word[8:6];
            chunk_any <= search_any;
            chunk_first <= search_first;
            upper_any <= search_upper_any;
            upper_first <= search_upper_first;
            expect_found <= |candidate;
        end
    end

    // Word selection: the cursor's chunk from the cursor up, later chunks, then from the start
    wire       later_any;
    wire [2:0] later_chunk;
    wire       earliest_any;
    wire [2:0] earliest_chunk;
    wire [2:0] pick_chunk;
    wire [5:0] pick_offset;
    wire       select_found;

    dvu_find_first #(
        .INDEX_BITS (3)
    ) u_later (
        .value (chunk_any & {chunk_after_cursor, 1'b0}),
        .found (later_any),
        .index (later_chunk)
    );

    dvu_find_first #(
        .INDEX_BITS (3)
    ) u_earliest (
        .value (chunk_any),
        .found (earliest_any),
        .index (earliest_chunk)
    );

    // A cursor outside the range starts the search at the range's first word, so the earliest
    // candidate wins
    wire from_cursor;

    assign from_cursor = cursor_inside && upper_any;
    assign pick_chunk = from_cursor ? cursor_word[8:6] : ((cursor_inside && later_any) ? later_chunk : earliest_chunk);
    assign pick_offset = from_cursor ? upper_first : chunk_first[6 * pick_chunk +: 6];
    assign select_found = earliest_any;
    assign select_word = {pick_chunk, pick_offset};
    assign select_next = (select_word == {last, 1'b1}) ? {first, 1'b0} : select_word + 9'd1;

    // Holders of the selected word. An empty write-back clears the summary one cycle late, so a
    // word whose holder was busy in the cycle before counts as held too, and the engine searches
    // again instead of reading a word that may be empty. Which engines of the tenant claim it,
    // holding it or following on it, is looked at when the engine follows. A follower whose
    // holder gave the word up still claims it for a cycle.
    reg  [ENGINES - 1:0] busy_before;
    wire [ENGINES - 1:0] claim_hit;
    wire [ENGINES - 1:0] busy_hit;
    wire [ENGINES - 1:0] held_hit;
    wire                 held_now;
    wire                 first_held;

    always @(posedge clk) begin
        busy_before <= other_busy;
    end

    genvar other;

    generate
        for (other = 0; other < ENGINES; other = other + 1) begin : claims
            if (other == SELF) begin : self
                assign claim_hit[other] = 1'b0;
                assign busy_hit[other] = 1'b0;
                assign held_hit[other] = 1'b0;
            end else begin : another
                wire same_word;

                assign same_word = (other_word[9 * other +: 9] == select_word);
                assign claim_hit[other] = other_claim[other] && same_word && (other_tenant[8 * other +: 8] == tenant);
                assign busy_hit[other] = other_busy[other] && same_word;
                assign held_hit[other] = (other_busy[other] || busy_before[other]) && same_word;
            end
        end
    endgenerate

    assign held_now = select_found && (|busy_hit);
    assign first_held = select_found && (|held_hit);

    // A held word is never passed over, since its holder may leave pending bits above the cursor
    // in it, and those come first. The engine follows the last engine of its tenant that claims
    // the word, unless that one has a follower or is in its write-back. Otherwise it waits while
    // the word stays held and then searches again. Of two engines that ask to follow one engine
    // in a cycle, the lower follows.
    wire [7:0] tail_candidates;
    wire       tail_found;
    wire [2:0] tail;

    assign tail_candidates = {{(8 - ENGINES){1'b0}}, claim_hit} & ~followed_any;

    dvu_find_first #(
        .INDEX_BITS (3)
    ) u_tail (
        .value (tail_candidates),
        .found (tail_found),
        .index (tail)
    );

    assign follow_request = (state == SELECT) && first_held && tail_found && !writing_any[tail];
    assign attach = follow_request && !follow_retry;
    assign follow_valid = (state == FOLLOW);
    assign follow_take = taking;
    assign follow_leader = leader;
    assign request_leader = tail;
    assign select_valid = (state == SELECT) && select_found && !first_held;
    assign search_again = ((state == SELECT) && (first_held ? (!attach && !held_now) : (select_found && select_retry))) ||
        leader_gone;

    // While it follows, the engine searches from the word after its holder's by its own range. If
    // the holder leaves no pending bit above the cursor and its result cursor is that word, the
    // engine selects in the next cycle. Otherwise it searches again from the holder's cursor.
    reg next_match;

    always @(posedge clk) begin
        if (attach) begin
            leader <= tail;
            next_match <= (other_next[9 * tail +: 9] == select_next);
        end
    end

    wire search_on;

    assign search_on = leader_writes && !stay_any[leader] && next_match;

    // A follower claims its holder's word from the attach, and takes it over with a bit found
    always @(posedge clk) begin
        if (state == SELECT) begin
            found <= select_found;
            word <= attach ? other_word[9 * tail +: 9] : select_word;
            in_cursor_word <= cursor_inside && (select_word == cursor_word);
        end else if (taking) begin
            found <= 1'b1;
            in_cursor_word <= 1'b1;
        end
    end

    // Bit pick: in the cursor's word the first bit at or above the cursor, else the lowest bit. A
    // follower picks at or above its holder's result cursor, from the write-back data that the
    // bank gives in place of read data in that cycle.
    wire [63:0] pick_data;
    wire [63:0] from_cursor_bit;
    wire [63:0] upper_bits;
    wire        upper_bit_any;
    wire [5:0]  upper_bit;
    wire        lowest_bit_any;
    wire [5:0]  lowest_bit;

    assign pick_data = read_data;
    wire [5:0] pick_from;

    assign pick_from = (state == FOLLOW) ? leader_cursor[5:0] : (in_cursor_word ? cursor_bit : 6'd0);
    assign from_cursor_bit = {64{1'b1}} << pick_from;
    assign upper_bits = pick_data & from_cursor_bit;

    dvu_find_first #(
        .INDEX_BITS (6)
    ) u_upper_bit (
        .value (upper_bits),
        .found (upper_bit_any),
        .index (upper_bit)
    );

    dvu_find_first #(
        .INDEX_BITS (6)
    ) u_lowest_bit (
        .value (pick_data),
        .found (lowest_bit_any),
        .index (lowest_bit)
    );

    function more_than_one;
        input [63:0] value;
        reg [7:0] group_any;
        reg [7:0] group_many;
        integer index;
        begin
            for (index = 0; index < 8; index = index + 1) begin
                group_any[index] = |value[8 * index +: 8];
                group_many[index] = |(value[8 * index +: 8] & (value[8 * index +: 8] - 8'd1));
            end
            more_than_one = (|group_many) | (|(group_any & (group_any - 8'd1)));
        end
    endfunction

    always @(posedge clk) begin
        if ((state == DATA) || taking) begin
            data <= pick_data;
            taken_bit <= upper_bit_any ? upper_bit : lowest_bit;
            bits_left <= more_than_one(pick_data);
            bits_above <= upper_bit_any ? more_than_one(upper_bits) : more_than_one(pick_data);
        end
    end

    // Pending words of the range, taken every cycle for the result of the next. While the engine
    // holds its word, the word counts by its own data instead. Pend events leave the slice one
    // cycle late, so a set that this misses never reaches the top ahead of the result.
    wire         holding_data;
    wire [511:0] own_word;
    wire         range_pending;
    reg          others_pending;

    assign holding_data = (state == DATA) || (state == WRITE) || taking;
    assign own_word = {511'd0, holding_data} << word;
    assign range_pending = |(summary & word_in_range & ~own_word);

    always @(posedge clk) begin
        others_pending <= range_pending || ((state == WRITE) && (bits_left || write_merged));
    end

    // Write-back and result
    wire         writing;
    wire [8:0]   first_word;
    wire [8:0]   last_word;
    wire [8:0]   next_word;

    assign writing = (state == WRITE);
    assign first_word = {first, 1'b0};
    assign last_word = {last, 1'b1};
    assign next_word = (word == last_word) ? first_word : word + 9'd1;

    assign write_valid = writing;
    assign write_data = data & ~({63'd0, 1'b1} << taken_bit);
    assign write_nonzero = bits_left;

    assign result_ready = writing || (state == WAIT);
    assign result_tenant = tenant;
    assign result_found = found;
    assign result_local = {word, taken_bit};
    assign result_more = others_pending || (writing && (bits_left || write_merged));
    assign result_cursor = bits_above ? {word, taken_bit + 6'd1} : {next_word, 6'd0};
    assign result_cursor_move = found && !cursor_moved;

    assign hold_valid = (state == READ) || (state == DATA) || writing;
    assign hold_word = word;
    assign hold_claim = hold_valid || (state == FOLLOW);

    // The summary releases a word in the cycle after its write-back
    reg releasing;

    always @(posedge clk) begin
        if (!reset_n) begin
            releasing <= 1'b0;
        end else begin
            releasing <= writing;
        end
    end

    assign hold_busy = hold_valid || releasing;
    assign hold_tenant = tenant;
    assign hold_stay = bits_above;
    assign hold_next = next_word;
    assign read_request = (state == READ);
    assign idle = (state == IDLE);

    // Sequencing
    always @(posedge clk) begin
        if (!reset_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= SEARCH;
                    end
                end
                SEARCH: begin
                    state <= SELECT;
                end
                SELECT: begin
                    if (first_held) begin
                        state <= attach ? FOLLOW : (held_now ? SELECT : SEARCH);
                    end else if (!select_found) begin
                        state <= WAIT;
                    end else if (select_retry) begin
                        state <= SEARCH;
                    end else begin
                        state <= READ;
                    end
                end
                READ: begin
                    if (read_grant) begin
                        state <= DATA;
                    end
                end
                DATA: begin
                    state <= WRITE;
                end
                WRITE: begin
                    if (result_accept) begin
                        state <= IDLE;
                    end else begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (result_accept) begin
                        state <= IDLE;
                    end
                end
                FOLLOW: begin
                    if (taking) begin
                        state <= WRITE;
                    end else if (search_on) begin
                        state <= SELECT;
                    end else if (leader_writes || leader_gone) begin
                        state <= SEARCH;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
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
        if (checks_armed && reset_n) begin
            engine_starts_idle: assert (!start || (state == IDLE));
            reserved_word_holds_queue: assert (((state != DATA) && !taking) || lowest_bit_any);
            scan_finds_pending_word: assert (!(result_ready && result_accept) || result_found || result_more || !expect_found);
            follower_on_leader_word: assert ((state != FOLLOW) || !claim_any[leader] || (other_word[9 * leader +: 9] == word));
            busy_words_are_reserved: assert ((state != SELECT) || !select_found || (reserved[select_word] == held_now));
        end
    end

endmodule
