// Pending bank: the read-modify-write controller of one 128x64 macro. The macro takes one access a
// cycle, writes first, then engine reads, then reads for buffered sets. Sets wait in a small buffer
// with one entry per row. An entry is forwarded into every read of its row and merged into every
// write of it. It leaves the buffer with the write that carries it, or with an engine read, whose
// write-back then carries it.
module dvu_bank #(
    parameter ENGINES = 4
) (
    input                      clk,
    input                      reset_n,
    input                      bist_clk,
    input                      bist_start,
    output                     bist_done,
    output                     bist_fail,

    input                      clear_valid,
    input  [6:0]               clear_row,

    input  [ENGINES - 1:0]     read_request,
    input  [ENGINES * 7 - 1:0] read_row,
    output [ENGINES - 1:0]     read_grant,
    output [63:0]              read_data,

    input  [ENGINES - 1:0]     write_valid,
    input  [ENGINES * 7 - 1:0] write_row,
    input  [ENGINES * 64 - 1:0] write_data,
    input  [ENGINES - 1:0]     write_nonzero,
    output [ENGINES - 1:0]     row_buffered,
    output                     write_due,
    output                     summary_clear,
    output [6:0]               summary_clear_row,

    input                      set_valid,
    input  [6:0]               set_row,
    input  [63:0]              set_mask,
    output                     set_ready,

    input  [127:0]             summary,
    input  [127:0]             reserved
);

    localparam ENTRIES = 4;

    // Engine write-back, at most one a cycle
    reg        engine_writing;
    reg [6:0]  engine_write_row;
    reg [63:0] engine_write_data;
    reg        engine_write_nonzero;

    integer engine;

    reg [6:0] granted_row;

    always @(*) begin
        granted_row = 7'd0;
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin
            granted_row = granted_row | (read_row[7 * engine +: 7] & {7{read_grant[engine]}});
        end
    end

    always @(*) begin
        engine_writing = 1'b0;
        engine_write_row = 7'd0;
        engine_write_data = 64'd0;
        engine_write_nonzero = 1'b0;
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin
            engine_writing = engine_writing | write_valid[engine];
            engine_write_row = engine_write_row | (write_row[7 * engine +: 7] & {7{write_valid[engine]}});
            engine_write_data = engine_write_data | (write_data[64 * engine +: 64] & {64{write_valid[engine]}});
            engine_write_nonzero = engine_write_nonzero | (write_nonzero[engine] & write_valid[engine]);
        end
    end

    // Port arbitration results
    wire       port_write;
    wire       engine_reading;
    wire       set_reading;
    wire       grant_found;
    wire [2:0] grant_engine;
    wire       issue_found;
    wire [1:0] issue_entry;
    wire       free_found;
    wire [1:0] free_entry;

    // Set buffer
    reg [ENTRIES - 1:0]      entry_valid;
    reg [ENTRIES - 1:0]      entry_busy;
    reg [ENTRIES * 7 - 1:0]  entry_row;
    reg [ENTRIES * 64 - 1:0] entry_mask;

    reg                      set_write_valid;
    reg [1:0]                set_write_entry;
    reg [63:0]               set_write_base;

    reg                      read_pending;
    reg                      read_for_set;
    reg [1:0]                read_entry;
    reg [6:0]                read_pending_row;

    wire [ENTRIES - 1:0]     set_hit;
    wire [ENTRIES - 1:0]     write_hit;
    reg  [ENTRIES - 1:0]     forward_hit;
    wire [ENTRIES - 1:0]     next_forward_hit;
    wire [ENTRIES - 1:0]     issue_ready;
    wire [ENTRIES - 1:0]     set_write_hit;
    reg  [63:0]              write_hit_mask;
    wire                     set_hit_any;
    wire [ENTRIES - 1:0]     incoming;
    reg  [6:0]               macro_addr;
    reg  [63:0]              forward_mask;

    genvar entry;
    genvar writer;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : entry_match
            wire [6:0]           row;
            wire [ENGINES - 1:0] writer_row;

            assign row = entry_row[7 * entry +: 7];

            for (writer = 0; writer < ENGINES; writer = writer + 1) begin : writers
                assign writer_row[writer] = (row == write_row[7 * writer +: 7]);
            end

            assign set_hit[entry] = entry_valid[entry] && (row == set_row);
            assign write_hit[entry] = entry_valid[entry] && |(write_valid & writer_row);
            assign next_forward_hit[entry] = entry_valid[entry] && ((engine_reading && (row == granted_row)) || (set_reading && (issue_entry == entry)));
            assign issue_ready[entry] = entry_valid[entry] && !entry_busy[entry] && !reserved[row];
            assign set_write_hit[entry] = set_write_valid && (set_write_entry == entry);
        end
    endgenerate

    integer index;

    always @(*) begin
        write_hit_mask = 64'd0;
        forward_mask = 64'd0;
        for (index = 0; index < ENTRIES; index = index + 1) begin
            write_hit_mask = write_hit_mask | (entry_mask[64 * index +: 64] & {64{write_hit[index]}});
            forward_mask = forward_mask | (entry_mask[64 * index +: 64] & {64{forward_hit[index]}});
        end
    end

    // Macro port arbitration

    dvu_find_first #(
        .INDEX_BITS (3)
    ) u_read_grant (
        .value ({{(8 - ENGINES){1'b0}}, read_request}),
        .found (grant_found),
        .index (grant_engine)
    );

    dvu_find_first #(
        .INDEX_BITS (2)
    ) u_issue (
        .value (issue_ready),
        .found (issue_found),
        .index (issue_entry)
    );

    dvu_find_first #(
        .INDEX_BITS (2)
    ) u_free (
        .value (~entry_valid),
        .found (free_found),
        .index (free_entry)
    );

    assign port_write = clear_valid || engine_writing || set_write_valid;
    assign engine_reading = !port_write && grant_found;
    assign set_reading = !port_write && !grant_found && issue_found;

    genvar reader;

    generate
        for (reader = 0; reader < ENGINES; reader = reader + 1) begin : grant_decode
            assign read_grant[reader] = engine_reading && (grant_engine == reader);
        end
    endgenerate

    reg        macro_ce;
    reg        macro_we;
    reg [63:0] macro_wd;

    always @(*) begin
        macro_ce = port_write || engine_reading || set_reading;
        macro_we = port_write;
        macro_wd = 64'd0;
        if (clear_valid) begin
            macro_addr = clear_row;
        end else if (engine_writing) begin
            macro_addr = engine_write_row;
            macro_wd = engine_write_data | write_hit_mask;
        end else if (set_write_valid) begin
            macro_addr = entry_row[7 * set_write_entry +: 7];
            macro_wd = set_write_base | entry_mask[64 * set_write_entry +: 64];
        end else if (engine_reading) begin
            macro_addr = granted_row;
        end else begin
            macro_addr = entry_row[7 * issue_entry +: 7];
        end
    end

    // Macro and its BIST controller
    wire        bist_active;
    wire        bist_ce;
    wire        bist_we;
    wire [6:0]  bist_addr;
    wire [63:0] bist_wd;
    wire [63:0] macro_rd;

    dvu_bist_march #(
        .ADDR_BITS (7),
        .DATA_BITS (64)
    ) u_bist (
        .clk      (bist_clk),
        .reset_n  (reset_n),
        .start    (bist_start),
        .active   (bist_active),
        .done     (bist_done),
        .fail     (bist_fail),
        .mem_ce   (bist_ce),
        .mem_we   (bist_we),
        .mem_addr (bist_addr),
        .mem_wd   (bist_wd),
        .mem_rd   (macro_rd)
    );

    dvu_sram_128x64 u_sram (
        .clk       (clk),
        .bist_sel  (bist_active),
        .ce        (macro_ce),
        .we        (macro_we),
        .addr      (macro_addr),
        .wd        (macro_wd),
        .bist_ce   (bist_ce),
        .bist_we   (bist_we),
        .bist_addr (bist_addr),
        .bist_wd   (bist_wd),
        .rd        (macro_rd)
    );

    // Read data with the buffered sets of its row. In a cycle with no read data to give, the
    // port gives an engine's write-back as written, with the buffered sets that it carries, to
    // the engine that follows it. The macro's data only passes an AND on the way.
    assign read_data = (macro_rd & {64{read_pending}}) |
        (read_pending ? forward_mask : (engine_write_data | write_hit_mask));

    // A read of the cycle before makes a write due in the next cycle
    assign write_due = read_pending;

    // Read and set-write pipeline
    always @(posedge clk) begin
        if (!reset_n) begin
            read_pending <= 1'b0;
            set_write_valid <= 1'b0;
        end else begin
            read_pending <= engine_reading || set_reading;
            set_write_valid <= read_pending && read_for_set;
        end
    end

    // The entry to forward is found in the read cycle. A set that arrives in that cycle is not
    // forwarded; it waits in the buffer and goes out with the write-back.
    always @(posedge clk) begin
        forward_hit <= next_forward_hit;
    end

    always @(posedge clk) begin
        if (engine_reading || set_reading) begin
            read_for_set <= set_reading;
            read_entry <= issue_entry;
            read_pending_row <= macro_addr;
        end
        if (read_pending && read_for_set) begin
            set_write_entry <= read_entry;
            set_write_base <= macro_rd;
        end
    end

    // Set acceptance
    assign set_hit_any = |set_hit;
    // A set is taken only while an entry is free, even if it would merge, to keep the row compare
    // off the handshake
    assign set_ready = !clear_valid && free_found;
    assign incoming = {ENTRIES{set_valid && set_ready}} & (set_hit_any ? set_hit : (4'd1 << free_entry));

    // Entry update; an entry that is written or forwarded to an engine this cycle keeps only the
    // sets that arrive now
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : entry_update
            wire consume;
            wire issue;

            assign consume = write_hit[entry] || set_write_hit[entry] || (read_pending && !read_for_set && forward_hit[entry] && entry_valid[entry]);
            assign issue = set_reading && (issue_entry == entry);

            always @(posedge clk) begin
                if (!reset_n) begin
                    entry_valid[entry] <= 1'b0;
                    entry_busy[entry] <= 1'b0;
                end else if (clear_valid) begin
                    entry_valid[entry] <= 1'b0;
                    entry_busy[entry] <= 1'b0;
                end else begin
                    if (consume) begin
                        entry_valid[entry] <= incoming[entry];
                        entry_busy[entry] <= 1'b0;
                    end else begin
                        entry_valid[entry] <= entry_valid[entry] || incoming[entry];
                        entry_busy[entry] <= entry_busy[entry] || issue;
                    end
                end
            end

            always @(posedge clk) begin
                if (consume || !entry_valid[entry]) begin
                    entry_mask[64 * entry +: 64] <= set_mask & {64{incoming[entry]}};
                end else if (incoming[entry]) begin
                    entry_mask[64 * entry +: 64] <= entry_mask[64 * entry +: 64] | set_mask;
                end
                if (!entry_valid[entry] && incoming[entry]) begin
                    entry_row[7 * entry +: 7] <= set_row;
                end
            end
        end
    endgenerate

    // Buffered sets of each engine's row, which its write-back will carry
    wire [ENTRIES * ENGINES - 1:0] entry_writer_row;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : writer_rows
            assign entry_writer_row[ENGINES * entry +: ENGINES] = entry_match[entry].writer_row & {ENGINES{entry_valid[entry]}};
        end

        for (writer = 0; writer < ENGINES; writer = writer + 1) begin : buffered
            wire [ENTRIES - 1:0] per_entry;

            for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : gather
                assign per_entry[entry] = entry_writer_row[ENGINES * entry + writer];
            end

            assign row_buffered[writer] = |per_entry;
        end
    endgenerate

    // Summary clear by a write-back that leaves the word empty
    assign summary_clear = engine_writing && !engine_write_nonzero && !(|write_hit);
    assign summary_clear_row = engine_write_row;

    // Checks
    wire read_nonzero;

    assign read_nonzero = |read_data;

    // The checks start at the first reset, because a simulation may begin in any state
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!reset_n) begin
            checks_armed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (checks_armed && reset_n && !bist_active) begin
            one_write_back: assert ((write_valid & (write_valid - 1'b1)) == {ENGINES{1'b0}});
            write_backs_apart: assert (!(engine_writing && (set_write_valid || clear_valid)));
            merge_after_set_write: assert ((write_hit & entry_busy) == {ENTRIES{1'b0}});
            one_entry_per_row: assert ((set_hit & (set_hit - 1'b1)) == {ENTRIES{1'b0}});
            summary_matches_word: assert (!read_pending || (summary[read_pending_row] == read_nonzero));
        end
    end

endmodule
