// Nonempty and reserved bits of the 512 pending words
module dvu_summary #(
    parameter ENGINES = 4
) (
    input                      clk,
    input                      reset_n,
    input                      clear,

    input  [3:0]               set_valid,
    input  [27:0]              set_row,
    input  [3:0]               empty_valid,
    input  [27:0]              empty_row,

    input  [ENGINES - 1:0]     reserve_valid,
    input  [ENGINES * 9 - 1:0] reserve_word,
    input  [ENGINES - 1:0]     release_valid,
    input  [ENGINES * 9 - 1:0] release_word,

    output reg [511:0]         summary,
    output reg [511:0]         reserved
);

    // Empty write-backs and releases land one cycle late to take the bank's merge logic off the
    // path into 512 flops. The word stays reserved in that cycle, so no scan can select it while
    // its summary bit is stale. A set to the word in the write-back cycle cancels the late clear,
    // and one in the next cycle wins over it.
    reg [3:0]               empty_late;
    reg [27:0]              empty_row_late;
    reg [ENGINES - 1:0]     release_late;
    reg [ENGINES * 9 - 1:0] release_word_late;
    wire [3:0]              empty_set_same;

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : same_row
            assign empty_set_same[lane] = set_valid[lane] && (set_row[7 * lane +: 7] == empty_row[7 * lane +: 7]);
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n || clear) begin
            empty_late <= 4'd0;
            release_late <= {ENGINES{1'b0}};
        end else begin
            empty_late <= empty_valid & ~empty_set_same;
            release_late <= release_valid;
        end
    end

    always @(posedge clk) begin
        empty_row_late <= empty_row;
        release_word_late <= release_word;
    end

    // Row decodes, per bank and per engine
    reg [511:0] set_word;
    reg [511:0] empty_word;
    reg [511:0] reserve_mask;
    reg [511:0] release_mask;

    integer bank;
    integer engine;

    always @(*) begin
        set_word = 512'd0;
        empty_word = 512'd0;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            set_word = set_word | ({511'd0, set_valid[bank]} << {set_row[7 * bank +: 7], bank[1:0]});
            empty_word = empty_word | ({511'd0, empty_late[bank]} << {empty_row_late[7 * bank +: 7], bank[1:0]});
        end
    end

    always @(*) begin
        reserve_mask = 512'd0;
        release_mask = 512'd0;
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin
            reserve_mask = reserve_mask | ({511'd0, reserve_valid[engine]} << reserve_word[9 * engine +: 9]);
            release_mask = release_mask | ({511'd0, release_late[engine]} << release_word_late[9 * engine +: 9]);
        end
    end

    // A set wins over an empty write-back in the same cycle. A release wins over a reservation,
    // which only an engine that must retry can make for a word that is being released.
    always @(posedge clk) begin
        if (!reset_n || clear) begin
            summary <= 512'd0;
            reserved <= 512'd0;
        end else begin
            summary <= (summary & ~empty_word) | set_word;
            reserved <= (reserved | reserve_mask) & ~release_mask;
        end
    end

endmodule
