// Configuration registers, counters, the group and tenant table ports, watch
// access through the slices, resync and BIST sequencing. Both tables are cleared
// after reset and after BIST. A table access from APB takes the table's port for
// one cycle ahead of the functional reader, which then waits that cycle.
module dvu_regs (
    input              clk,
    input              reset_n,

    // Register access from the APB slave
    input              cfg_req,
    input              cfg_write,
    input      [15:2]  cfg_addr,
    input      [31:0]  cfg_wdata,
    output reg         cfg_ack,
    output reg [31:0]  cfg_rdata,
    output reg         cfg_err,

    // Control
    output reg [22:0]  base,
    output             snoop_open,
    output             drr_hold,
    output reg         drr_clear,
    output reg         mark_all,
    output reg         enable_write,
    output reg [7:0]   enable_tenant,
    output reg         enable_value,
    output reg         mark_valid,
    output reg [7:0]   mark_tenant,
    output reg [3:0]   mark_slices,
    output reg         mark_range,
    output reg [7:0]   mark_first,
    output reg [7:0]   mark_last,
    input              ingress_idle,
    input              drr_idle,
    input              egress_idle,

    // Counter events
    input              drop_window,
    input              drop_group,
    input      [3:0]   drop_watch,
    input              grant_done,
    input              refetch_done,

    // Group table port
    input              ingress_read,
    input      [7:0]   ingress_addr,
    output             group_busy,
    output reg         group_ce,
    output reg         group_we,
    output reg [7:0]   group_addr,
    output reg [31:0]  group_wd,
    input      [31:0]  group_rd,

    // Tenant table port
    input              drr_read,
    input      [7:0]   drr_addr,
    output             tenant_busy,
    output reg         tenant_ce,
    output reg         tenant_we,
    output reg [7:0]   tenant_addr,
    output reg [63:0]  tenant_wd,
    input      [63:0]  tenant_rd,

    // BIST
    output reg         bist_start,
    input      [1:0]   table_bist_done,
    input      [1:0]   table_bist_fail,
    input      [19:0]  slice_bist_done,
    input      [19:0]  slice_bist_fail,

    // Slice configuration ports
    output reg [3:0]   slice_cfg_valid,
    output reg         slice_cfg_write,
    output reg [7:0]   slice_cfg_row,
    output reg [1:0]   slice_cfg_word,
    output reg [31:0]  slice_cfg_wdata,
    input      [3:0]   slice_cfg_done,
    input      [127:0] slice_cfg_rdata,
    output reg [3:0]   slice_resync,
    input      [3:0]   slice_resync_done,
    input      [3:0]   slice_init_done
);

    localparam [31:0] ID_VALUE = 32'h44560001;

    reg enable;

    integer s;

    // Slice outputs registered at the slice edge
    reg [3:0]   cfg_done_seen;
    reg [127:0] cfg_rdata_seen;
    reg [3:0]   resync_done_seen;
    reg [3:0]   resync_done_before;
    reg [3:0]   init_done_seen;
    reg [19:0]  bist_done_seen;
    reg [19:0]  bist_fail_seen;

    always @(posedge clk) begin
        if (!reset_n) begin
            cfg_done_seen <= 4'b0000;
            cfg_rdata_seen <= 128'd0;
            resync_done_seen <= 4'b0000;
            resync_done_before <= 4'b0000;
            init_done_seen <= 4'b0000;
            bist_done_seen <= 20'd0;
            bist_fail_seen <= 20'd0;
        end else begin
            cfg_done_seen <= slice_cfg_done;
            cfg_rdata_seen <= slice_cfg_rdata;
            resync_done_seen <= slice_resync_done;
            resync_done_before <= resync_done_seen;
            init_done_seen <= slice_init_done;
            bist_done_seen <= slice_bist_done;
            bist_fail_seen <= slice_bist_fail;
        end
    end

    // Table clear after reset and after BIST
    reg       clear_active;
    reg [7:0] clear_addr;
    reg       tables_clean;
    reg       clear_start;

    always @(posedge clk) begin
        if (!reset_n) begin
            clear_active <= 1'b1;
            clear_addr <= 8'd0;
            tables_clean <= 1'b0;
        end else if (clear_start) begin
            clear_active <= 1'b1;
            clear_addr <= 8'd0;
            tables_clean <= 1'b0;
        end else if (clear_active) begin
            clear_addr <= clear_addr + 8'd1;
            if (clear_addr == 8'd255) begin
                clear_active <= 1'b0;
                tables_clean <= 1'b1;
            end
        end
    end

    // Status
    localparam [1:0] BIST_IDLE = 2'd0;
    localparam [1:0] BIST_RUN = 2'd1;
    localparam [1:0] BIST_CLEAR = 2'd2;

    localparam [1:0] RESYNC_IDLE = 2'd0;
    localparam [1:0] RESYNC_DRAIN = 2'd1;
    localparam [1:0] RESYNC_COPY = 2'd2;
    localparam [1:0] RESYNC_MARK = 2'd3;

    reg  [1:0]  bist_state;
    reg  [1:0]  resync_state;
    wire        init_done;
    wire        bist_busy;
    wire        resync_busy;
    wire        unit_idle;
    wire [21:0] bist_done_all;
    wire [21:0] bist_fail_all;
    wire        bist_pass;
    wire        tables_ready;

    assign init_done = tables_clean && (init_done_seen == 4'b1111);
    assign bist_busy = (bist_state != BIST_IDLE);
    assign resync_busy = (resync_state != RESYNC_IDLE);
    assign unit_idle = init_done && !bist_busy && !resync_busy && ingress_idle && drr_idle && egress_idle;
    assign bist_done_all = {bist_done_seen, table_bist_done};
    assign bist_fail_all = {bist_fail_seen, table_bist_fail};
    assign bist_pass = (bist_done_all == {22{1'b1}}) && (bist_fail_all == 22'd0);
    assign tables_ready = init_done && !bist_busy && !resync_busy && !clear_active;
    assign snoop_open = enable && init_done && !bist_busy && !resync_busy;
    assign drr_hold = bist_busy;

    // Decode
    wire       region_reg;
    wire       region_group;
    wire       region_tenant;
    wire       region_watch;
    wire [3:0] reg_index;
    wire       reg_writable;
    wire [1:0] watch_slice;
    wire       ctrl_write;
    wire       bist_go;

    assign reg_index = cfg_addr[5:2];
    assign region_reg = (cfg_addr[15:6] == 10'd0) && (reg_index <= 4'd13);
    assign region_group = (cfg_addr[15:12] == 4'h1) && (cfg_addr[11:10] == 2'b00);
    assign region_tenant = (cfg_addr[15:12] == 4'h2) && !cfg_addr[11];
    assign region_watch = (cfg_addr[15:14] == 2'b01);
    assign reg_writable = (reg_index == 4'd1) || (reg_index == 4'd3);
    assign watch_slice = cfg_addr[13:12];

    // Counters
    reg [31:0] count_drop_window;
    reg [31:0] count_drop_group;
    reg [31:0] count_grant;
    reg [31:0] count_refetch;
    reg [31:0] count_drop_watch [0:3];

    always @(posedge clk) begin
        if (!reset_n) begin
            count_drop_window <= 32'd0;
            count_drop_group <= 32'd0;
            count_grant <= 32'd0;
            count_refetch <= 32'd0;
        end else begin
            count_drop_window <= count_drop_window + {31'd0, drop_window};
            count_drop_group <= count_drop_group + {31'd0, drop_group};
            count_grant <= count_grant + {31'd0, grant_done};
            count_refetch <= count_refetch + {31'd0, refetch_done};
        end
    end

    always @(posedge clk) begin
        for (s = 0; s < 4; s = s + 1) begin
            if (!reset_n) begin
                count_drop_watch[s] <= 32'd0;
            end else begin
                count_drop_watch[s] <= count_drop_watch[s] + {31'd0, drop_watch[s]};
            end
        end
    end

    // Register read data
    reg [31:0] reg_rdata;

    always @(*) begin
        case (reg_index)
            4'd0: reg_rdata = ID_VALUE;
            4'd1: reg_rdata = {29'd0, bist_busy, resync_busy, enable};
            4'd2: reg_rdata = {27'd0, bist_pass, bist_busy, resync_busy, unit_idle, init_done};
            4'd3: reg_rdata = {9'd0, base};
            4'd4: reg_rdata = count_drop_window;
            4'd5: reg_rdata = count_drop_group;
            4'd6: reg_rdata = count_grant;
            4'd7: reg_rdata = count_refetch;
            4'd8: reg_rdata = count_drop_watch[0];
            4'd9: reg_rdata = count_drop_watch[1];
            4'd10: reg_rdata = count_drop_watch[2];
            4'd11: reg_rdata = count_drop_watch[3];
            4'd12: reg_rdata = {10'd0, bist_done_all};
            4'd13: reg_rdata = {10'd0, bist_fail_all};
            default: reg_rdata = 32'd0;
        endcase
    end

    // Access sequence
    localparam [2:0] ACCESS_IDLE = 3'd0;
    localparam [2:0] ACCESS_WAIT = 3'd1;
    localparam [2:0] ACCESS_SLOT = 3'd2;
    localparam [2:0] ACCESS_PIN = 3'd3;
    localparam [2:0] ACCESS_DATA = 3'd4;
    localparam [2:0] ACCESS_WATCH = 3'd5;

    reg [2:0]  access_state;
    reg        access_group;
    reg        group_slot;
    reg        tenant_slot;
    reg        slot_write;
    reg [63:0] slot_wdata;
    reg        tenant_marks;
    reg        tenant_moves;
    reg        watch_group_valid;
    reg [7:0]  watch_group_tenant;

    // A tenant row marks its pairs when the write leaves the tenant eligible and it was
    // not, or moves its range; the old half comes from the row's read-modify-write.
    // A moved range goes to the open visits even when the write leaves the tenant
    // ineligible, since those visits keep scanning until their deficit is spent.
    wire [31:0] tenant_old;
    wire        tenant_old_eligible;
    wire        tenant_new_eligible;
    wire        tenant_range_moved;
    wire [31:0] watch_old;
    wire        watch_rises;

    assign tenant_old = tenant_rd[31:0];
    assign tenant_old_eligible = tenant_old[31] && (tenant_old[20:16] != 5'd0);
    assign tenant_new_eligible = cfg_wdata[31] && (cfg_wdata[20:16] != 5'd0);
    assign tenant_range_moved = (tenant_old[15:0] != cfg_wdata[15:0]);
    assign watch_old = cfg_rdata_seen[32 * watch_slice +: 32];
    assign watch_rises = (slice_cfg_wdata & ~watch_old) != 32'd0;

    assign ctrl_write = (access_state == ACCESS_IDLE) && cfg_req && region_reg && cfg_write && (reg_index == 4'd1);
    assign bist_go = ctrl_write && cfg_wdata[2] && !cfg_wdata[0] && !enable && unit_idle && (bist_state == BIST_IDLE);
    assign group_busy = clear_active || group_slot;
    assign tenant_busy = clear_active || tenant_slot;

    always @(posedge clk) begin
        if (!reset_n) begin
            access_state <= ACCESS_IDLE;
            access_group <= 1'b0;
            group_slot <= 1'b0;
            tenant_slot <= 1'b0;
            slot_write <= 1'b0;
            slot_wdata <= 64'd0;
            cfg_ack <= 1'b0;
            cfg_rdata <= 32'd0;
            cfg_err <= 1'b0;
            base <= 23'd0;
            slice_cfg_valid <= 4'b0000;
            slice_cfg_write <= 1'b0;
            slice_cfg_row <= 8'd0;
            slice_cfg_word <= 2'd0;
            slice_cfg_wdata <= 32'd0;
            enable_write <= 1'b0;
            enable_tenant <= 8'd0;
            enable_value <= 1'b0;
            tenant_marks <= 1'b0;
            tenant_moves <= 1'b0;
            watch_group_valid <= 1'b0;
            watch_group_tenant <= 8'd0;
            mark_valid <= 1'b0;
            mark_tenant <= 8'd0;
            mark_slices <= 4'b0000;
            mark_range <= 1'b0;
            mark_first <= 8'd0;
            mark_last <= 8'd0;
        end else begin
            cfg_ack <= 1'b0;
            slice_cfg_valid <= 4'b0000;
            enable_write <= 1'b0;
            mark_valid <= 1'b0;
            case (access_state)
                ACCESS_IDLE: begin
                    if (cfg_req) begin
                        if (region_reg) begin
                            cfg_ack <= 1'b1;
                            cfg_err <= cfg_write && !reg_writable;
                            cfg_rdata <= cfg_write ? 32'd0 : reg_rdata;
                            if (cfg_write && (reg_index == 4'd3)) begin
                                base <= cfg_wdata[22:0];
                            end
                        end else if (region_group || region_tenant || region_watch) begin
                            access_group <= region_group;
                            access_state <= ACCESS_WAIT;
                        end else begin
                            cfg_ack <= 1'b1;
                            cfg_err <= 1'b1;
                            cfg_rdata <= 32'd0;
                        end
                    end
                end
                ACCESS_WAIT: begin
                    if (tables_ready) begin
                        if (region_watch && !cfg_write) begin
                            slice_cfg_valid[watch_slice] <= 1'b1;
                            slice_cfg_write <= cfg_write;
                            slice_cfg_row <= cfg_addr[11:4];
                            slice_cfg_word <= cfg_addr[3:2];
                            slice_cfg_wdata <= cfg_wdata;
                            access_state <= ACCESS_WATCH;
                        end else begin
                            // A watch write first reads its group's row, the tenant to mark
                            group_slot <= access_group || region_watch;
                            tenant_slot <= !access_group && !region_watch;
                            slot_write <= cfg_write && access_group;
                            slot_wdata <= {32'd0, cfg_wdata};
                            access_state <= ACCESS_SLOT;
                        end
                    end
                end
                ACCESS_SLOT: begin
                    group_slot <= 1'b0;
                    tenant_slot <= 1'b0;
                    access_state <= ACCESS_PIN;
                end
                ACCESS_PIN: begin
                    if (slot_write) begin
                        cfg_ack <= 1'b1;
                        cfg_err <= 1'b0;
                        cfg_rdata <= 32'd0;
                        access_state <= ACCESS_IDLE;
                        if (!access_group && !cfg_addr[2]) begin
                            enable_write <= 1'b1;
                            enable_tenant <= cfg_addr[10:3];
                            enable_value <= tenant_new_eligible;
                            mark_valid <= tenant_marks || tenant_moves;
                            mark_tenant <= cfg_addr[10:3];
                            mark_slices <= {4{tenant_marks}};
                            mark_range <= 1'b1;
                            mark_first <= cfg_wdata[7:0];
                            mark_last <= cfg_wdata[15:8];
                        end
                    end else begin
                        access_state <= ACCESS_DATA;
                    end
                end
                ACCESS_DATA: begin
                    if (region_watch) begin
                        watch_group_valid <= group_rd[8];
                        watch_group_tenant <= group_rd[7:0];
                        slice_cfg_valid[watch_slice] <= 1'b1;
                        slice_cfg_write <= 1'b1;
                        slice_cfg_row <= cfg_addr[11:4];
                        slice_cfg_word <= cfg_addr[3:2];
                        slice_cfg_wdata <= cfg_wdata;
                        access_state <= ACCESS_WATCH;
                    end else if (access_group) begin
                        cfg_ack <= 1'b1;
                        cfg_err <= 1'b0;
                        cfg_rdata <= group_rd;
                        access_state <= ACCESS_IDLE;
                    end else if (cfg_write) begin
                        // Tenant halves are written back with the other half as read
                        tenant_slot <= 1'b1;
                        slot_write <= 1'b1;
                        tenant_marks <= !cfg_addr[2] && tenant_new_eligible && (!tenant_old_eligible || tenant_range_moved);
                        tenant_moves <= !cfg_addr[2] && tenant_range_moved;
                        slot_wdata <= cfg_addr[2] ? {cfg_wdata, tenant_rd[31:0]} : {tenant_rd[63:32], cfg_wdata};
                        access_state <= ACCESS_SLOT;
                    end else begin
                        cfg_ack <= 1'b1;
                        cfg_err <= 1'b0;
                        cfg_rdata <= cfg_addr[2] ? tenant_rd[63:32] : tenant_rd[31:0];
                        access_state <= ACCESS_IDLE;
                    end
                end
                default: begin
                    // The slice answers a write once the bits it raised are pending, so
                    // the mark cannot reach a scan before the set does
                    if (cfg_done_seen[watch_slice]) begin
                        cfg_ack <= 1'b1;
                        cfg_err <= 1'b0;
                        cfg_rdata <= cfg_write ? 32'd0 : watch_old;
                        access_state <= ACCESS_IDLE;
                        mark_valid <= cfg_write && watch_group_valid && watch_rises;
                        mark_tenant <= watch_group_tenant;
                        mark_slices <= 4'b0001 << watch_slice;
                        mark_range <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Table pins; the clear and an APB slot go ahead of the functional reader
    always @(posedge clk) begin
        if (!reset_n) begin
            group_ce <= 1'b0;
            group_we <= 1'b0;
            group_addr <= 8'd0;
            group_wd <= 32'd0;
            tenant_ce <= 1'b0;
            tenant_we <= 1'b0;
            tenant_addr <= 8'd0;
            tenant_wd <= 64'd0;
        end else begin
            group_ce <= clear_active || group_slot || ingress_read;
            group_we <= clear_active || (group_slot && slot_write);
            group_addr <= clear_active ? clear_addr : (group_slot ? (region_watch ? cfg_addr[11:4] : cfg_addr[9:2]) : ingress_addr);
            group_wd <= clear_active ? 32'd0 : slot_wdata[31:0];
            tenant_ce <= clear_active || tenant_slot || drr_read;
            tenant_we <= clear_active || (tenant_slot && slot_write);
            tenant_addr <= clear_active ? clear_addr : (tenant_slot ? cfg_addr[10:3] : drr_addr);
            tenant_wd <= clear_active ? 64'd0 : slot_wdata;
        end
    end

    // CTRL.enable
    always @(posedge clk) begin
        if (!reset_n) begin
            enable <= 1'b0;
        end else if (ctrl_write) begin
            enable <= cfg_wdata[0];
        end
    end

    // Resync: drain the snoops, copy in every slice, then mark every enabled pair
    reg [3:0] resync_got;

    always @(posedge clk) begin
        if (!reset_n) begin
            resync_state <= RESYNC_IDLE;
            resync_got <= 4'b0000;
            slice_resync <= 4'b0000;
            mark_all <= 1'b0;
        end else begin
            slice_resync <= 4'b0000;
            mark_all <= 1'b0;
            case (resync_state)
                RESYNC_IDLE: begin
                    if (ctrl_write && cfg_wdata[1] && init_done && !bist_busy && !bist_go) begin
                        resync_state <= RESYNC_DRAIN;
                    end
                end
                RESYNC_DRAIN: begin
                    if (ingress_idle) begin
                        slice_resync <= 4'b1111;
                        resync_got <= 4'b0000;
                        resync_state <= RESYNC_COPY;
                    end
                end
                RESYNC_COPY: begin
                    resync_got <= resync_got | (resync_done_seen & ~resync_done_before);
                    if (resync_got == 4'b1111) begin
                        mark_all <= 1'b1;
                        resync_state <= RESYNC_MARK;
                    end
                end
                default: begin
                    resync_state <= RESYNC_IDLE;
                end
            endcase
        end
    end

    // BIST: run all 22 controllers, then the same clear as after reset. The wait
    // counter covers the slices' done and init_done, which lag by their port registers.
    reg [3:0] bist_wait;

    always @(posedge clk) begin
        if (!reset_n) begin
            bist_state <= BIST_IDLE;
            bist_wait <= 4'd0;
            bist_start <= 1'b0;
            clear_start <= 1'b0;
            drr_clear <= 1'b0;
        end else begin
            bist_start <= 1'b0;
            clear_start <= 1'b0;
            drr_clear <= 1'b0;
            if (bist_wait != 4'd0) begin
                bist_wait <= bist_wait - 4'd1;
            end
            case (bist_state)
                BIST_IDLE: begin
                    if (bist_go) begin
                        bist_start <= 1'b1;
                        bist_wait <= 4'd15;
                        bist_state <= BIST_RUN;
                    end
                end
                BIST_RUN: begin
                    if ((bist_wait == 4'd0) && (bist_done_all == {22{1'b1}})) begin
                        clear_start <= 1'b1;
                        drr_clear <= 1'b1;
                        bist_wait <= 4'd15;
                        bist_state <= BIST_CLEAR;
                    end
                end
                default: begin
                    if ((bist_wait == 4'd0) && !clear_active && init_done) begin
                        bist_state <= BIST_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
