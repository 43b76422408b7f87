// Slice configuration. It owns the watch bitmap macro and runs the slice's modes: the clear of the
// banks and the watch bitmap after reset and after BIST, BIST itself, read-modify-write accesses to
// 32-bit words of a watch row, and resync, which reads every watch row and hands its two halves to
// the banks as sets. A watch write hands the bits it raises to the banks the same way, and is done
// once they are taken. Read cycles of the watch macro that none of these needs go to snoop checks.
module dvu_slice_cfg (
    input          clk,
    input          reset_n,
    input          bist_clk,

    input          access_valid,
    input          access_write,
    input  [7:0]   access_row,
    input  [1:0]   access_word,
    input  [31:0]  access_wdata,
    output         access_done,
    output         access_data_valid,
    output [31:0]  access_rdata,

    input          resync_start,
    output         resync_done,
    output         init_done,

    input          bist_start,
    output         bist_go,
    output         bist_clock_enable,
    input  [3:0]   bank_bist_done,
    input  [3:0]   bank_bist_fail,
    output [4:0]   bist_done,
    output [4:0]   bist_fail,

    input          watch_request,
    input  [7:0]   watch_row,
    output         watch_grant,
    output [127:0] watch_data,

    output         clear_valid,
    output [6:0]   clear_row,
    output         clear_summary,
    output [7:0]   clear_tenant,

    output         copy_low_valid,
    output         copy_high_valid,
    output [7:0]   copy_row,
    output [63:0]  copy_low_mask,
    output [63:0]  copy_high_mask,
    output         copy_first,
    input          copy_low_ready,
    input          copy_high_ready
);

    localparam [1:0] CLEAR = 2'd0;
    localparam [1:0] READY = 2'd1;
    localparam [1:0] BIST = 2'd2;
    localparam [1:0] RESYNC = 2'd3;

    localparam [2:0] ACCESS_IDLE = 3'd0;
    localparam [2:0] ACCESS_READ = 3'd1;
    localparam [2:0] ACCESS_DATA = 3'd2;
    localparam [2:0] ACCESS_WRITE = 3'd3;
    localparam [2:0] ACCESS_SET = 3'd4;

    reg [1:0] mode;
    reg [7:0] clear_count;
    reg       low_valid;
    reg       high_valid;
    reg       bank_clear;
    reg [2:0] access_phase;

    reg        access_pending;
    reg        access_is_write;
    reg [7:0]  access_row_held;
    reg [1:0]  access_word_held;
    reg [31:0] access_wdata_held;
    reg        resync_pending;
    reg        bist_pending;

    wire         watch_bist_active;
    wire         watch_bist_done;
    wire         watch_bist_fail;
    wire [127:0] macro_rd;
    wire         banks_done;

    assign banks_done = &bank_bist_done;

    // Requests held until the slice can take them
    always @(posedge clk) begin
        if (!reset_n) begin
            access_pending <= 1'b0;
            resync_pending <= 1'b0;
            bist_pending <= 1'b0;
        end else begin
            if (access_valid) begin
                access_pending <= 1'b1;
            end else if (access_phase == ACCESS_READ) begin
                access_pending <= 1'b0;
            end
            if (resync_start) begin
                resync_pending <= 1'b1;
            end else if (mode == RESYNC) begin
                resync_pending <= 1'b0;
            end
            if (bist_start) begin
                bist_pending <= 1'b1;
            end else if (bist_go) begin
                bist_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (access_valid) begin
            access_is_write <= access_write;
            access_row_held <= access_row;
            access_word_held <= access_word;
            access_wdata_held <= access_wdata;
        end
    end

    // Mode sequencing
    wire ready_idle;
    wire resync_finished;

    assign ready_idle = (mode == READY) && (access_phase == ACCESS_IDLE) && !access_pending;
    assign bist_go = ready_idle && bist_pending;
    assign bist_clock_enable = bist_go || (mode == BIST) || !reset_n;

    always @(posedge clk) begin
        if (!reset_n) begin
            mode <= CLEAR;
            clear_count <= 8'd0;
            bank_clear <= 1'b1;
        end else begin
            case (mode)
                CLEAR: begin
                    clear_count <= clear_count + 8'd1;
                    if (clear_count == 8'd127) begin
                        bank_clear <= 1'b0;
                    end
                    if (clear_count == 8'd255) begin
                        mode <= READY;
                    end
                end
                READY: begin
                    if (bist_go) begin
                        mode <= BIST;
                    end else if (ready_idle && resync_pending) begin
                        mode <= RESYNC;
                    end
                end
                BIST: begin
                    if (watch_bist_done && banks_done) begin
                        mode <= CLEAR;
                        clear_count <= 8'd0;
                        bank_clear <= 1'b1;
                    end
                end
                default: begin
                    if (resync_finished) begin
                        mode <= READY;
                    end
                end
            endcase
        end
    end

    assign init_done = (mode == READY) || (mode == RESYNC);
    assign clear_valid = bank_clear;
    assign clear_row = clear_count[6:0];
    assign clear_summary = (mode == CLEAR);
    assign clear_tenant = clear_count;

    // Register access
    reg [127:0] row_data;
    wire [31:0] old_word;
    wire [127:0] word_select;

    assign old_word = macro_rd[32 * access_word_held +: 32];
    assign word_select = {96'd0, 32'hffff_ffff} << {access_word_held, 5'd0};

    always @(posedge clk) begin
        if (!reset_n) begin
            access_phase <= ACCESS_IDLE;
        end else begin
            case (access_phase)
                ACCESS_IDLE: begin
                    if ((mode == READY) && access_pending) begin
                        access_phase <= ACCESS_READ;
                    end
                end
                ACCESS_READ: begin
                    access_phase <= ACCESS_DATA;
                end
                ACCESS_DATA: begin
                    if (access_is_write) begin
                        access_phase <= ACCESS_WRITE;
                    end else begin
                        access_phase <= ACCESS_IDLE;
                    end
                end
                ACCESS_WRITE: begin
                    access_phase <= ACCESS_SET;
                end
                default: begin
                    if (!low_valid && !high_valid) begin
                        access_phase <= ACCESS_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (access_phase == ACCESS_DATA) begin
            row_data <= (macro_rd & ~word_select) | ({96'd0, access_wdata_held} << {access_word_held, 5'd0});
        end
    end

    // Bits that a write raises from 0 to 1, for the pending bitmap
    wire [31:0] raised;
    wire        watch_set;

    assign raised = access_wdata_held & ~old_word;
    assign watch_set = (access_phase == ACCESS_DATA) && access_is_write && (raised != 32'd0);

    assign access_data_valid = (access_phase == ACCESS_DATA);
    assign access_rdata = old_word;
    assign access_done = ((access_phase == ACCESS_DATA) && !access_is_write) || ((access_phase == ACCESS_SET) && !low_valid && !high_valid);

    // Resync copy, one watch row every three cycles at best
    reg [8:0]  copy_next;
    reg        copy_reading;
    reg [7:0]  copy_row_held;
    reg [63:0] low_mask;
    reg [63:0] high_mask;

    wire copy_issue;

    assign copy_issue = (mode == RESYNC) && !copy_next[8] && !copy_reading && !low_valid && !high_valid;
    assign resync_finished = copy_next[8] && !copy_reading && !low_valid && !high_valid;
    assign resync_done = (mode == RESYNC) && resync_finished;

    always @(posedge clk) begin
        if (!reset_n) begin
            copy_next <= 9'd0;
            copy_reading <= 1'b0;
            low_valid <= 1'b0;
            high_valid <= 1'b0;
        end else begin
            copy_reading <= copy_issue;
            if (mode != RESYNC) begin
                copy_next <= 9'd0;
            end else if (copy_issue) begin
                copy_next <= copy_next + 9'd1;
            end
            if (copy_reading) begin
                low_valid <= |macro_rd[63:0];
                high_valid <= |macro_rd[127:64];
            end else if (watch_set) begin
                low_valid <= !access_word_held[1];
                high_valid <= access_word_held[1];
            end else begin
                if (copy_low_ready) begin
                    low_valid <= 1'b0;
                end
                if (copy_high_ready) begin
                    high_valid <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (copy_issue) begin
            copy_row_held <= copy_next[7:0];
        end else if (watch_set) begin
            copy_row_held <= access_row_held;
        end
        if (copy_reading) begin
            low_mask <= macro_rd[63:0];
            high_mask <= macro_rd[127:64];
        end else if (watch_set) begin
            low_mask <= {32'd0, raised} << {access_word_held[0], 5'd0};
            high_mask <= {32'd0, raised} << {access_word_held[0], 5'd0};
        end
    end

    assign copy_low_valid = low_valid;
    assign copy_high_valid = high_valid;
    assign copy_row = copy_row_held;
    assign copy_low_mask = low_mask;
    assign copy_high_mask = high_mask;

    // A watch write's set goes ahead of snoop sets, so that its APB access cannot
    // wait behind a stream of snoops. Resync's copy runs while snoops are held.
    assign copy_first = (mode == READY);

    // Watch macro port
    assign watch_grant = ready_idle && !bist_pending && !resync_pending && watch_request;
    assign watch_data = macro_rd;

    reg         macro_ce;
    reg         macro_we;
    reg [7:0]   macro_addr;
    reg [127:0] macro_wd;

    always @(*) begin
        macro_ce = 1'b0;
        macro_we = 1'b0;
        macro_addr = watch_row;
        macro_wd = 128'd0;
        if (mode == CLEAR) begin
            macro_ce = 1'b1;
            macro_we = 1'b1;
            macro_addr = clear_count;
        end else if (access_phase == ACCESS_READ) begin
            macro_ce = 1'b1;
            macro_addr = access_row_held;
        end else if (access_phase == ACCESS_WRITE) begin
            macro_ce = 1'b1;
            macro_we = 1'b1;
            macro_addr = access_row_held;
            macro_wd = row_data;
        end else if (copy_issue) begin
            macro_ce = 1'b1;
            macro_addr = copy_next[7:0];
        end else if (watch_grant) begin
            macro_ce = 1'b1;
        end
    end

    // Macro and its BIST controller
    wire         bist_ce;
    wire         bist_we;
    wire [7:0]   bist_addr;
    wire [127:0] bist_wd;

    dvu_bist_march #(
        .ADDR_BITS (8),
        .DATA_BITS (128)
    ) u_bist (
        .clk      (bist_clk),
        .reset_n  (reset_n),
        .start    (bist_go),
        .active   (watch_bist_active),
        .done     (watch_bist_done),
        .fail     (watch_bist_fail),
        .mem_ce   (bist_ce),
        .mem_we   (bist_we),
        .mem_addr (bist_addr),
        .mem_wd   (bist_wd),
        .mem_rd   (macro_rd)
    );

    dvu_sram_256x128 u_sram (
        .clk       (clk),
        .bist_sel  (watch_bist_active),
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

    assign bist_done = {bank_bist_done, watch_bist_done};
    assign bist_fail = {bank_bist_fail, watch_bist_fail};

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
            access_one_at_a_time: assert (!(access_valid && (access_pending || (access_phase != ACCESS_IDLE))));
            watch_port_free: assert (!(watch_grant && (copy_issue || (access_phase != ACCESS_IDLE) || (mode != READY))));
        end
    end

endmodule
