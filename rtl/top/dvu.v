`include "dvu_config.vh"

// Zealandia-DVU top: ingress, DRR, egress, configuration and the two tables
module dvu (
    input          clk,
    input          rst_n,

    input          snoop_valid,
    output         snoop_ready,
    input  [39:0]  snoop_addr,

    output         refetch_valid,
    input          refetch_ready,
    output [39:0]  refetch_addr,

    output         grant_valid,
    input          grant_ready,
    output [16:0]  grant_queue,
    output [7:0]   grant_tenant,

    input          pclk,
    input          presetn,
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [15:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,

    input          test_mode,
    input          scan_en,
    input  [45:0]  scan_in,
    output [45:0]  scan_out
);

    localparam ENGINES = `DVU_ENGINES;

    // Resets. The settled stage closes snoop_ready, refetch_valid and grant_valid on
    // clk and pready on pclk, one edge before the logic behind them enters reset.
    wire core_settled_n;
    wire core_reset_n;
    wire apb_settled_n;
    wire apb_reset_n;

    dvu_reset_sync u_core_reset (
        .clk       (clk),
        .pin_n     (rst_n),
        .test_mode (test_mode),
        .settled_n (core_settled_n),
        .reset_n   (core_reset_n)
    );

    dvu_reset_sync u_apb_reset (
        .clk       (pclk),
        .pin_n     (presetn),
        .test_mode (test_mode),
        .settled_n (apb_settled_n),
        .reset_n   (apb_reset_n)
    );

    // Top scan chains are stitched in the layout
    assign scan_out[5:0] = 6'd0;

    // Slice ports
    wire [3:0]   snp_valid;
    wire [59:0]  snp_local;
    wire [31:0]  snp_tenant;
    wire [3:0]   snp_credit;
    wire [3:0]   snp_dropped;
    wire [3:0]   pend_valid;
    wire [31:0]  pend_tenant;
    wire [3:0]   req_valid;
    wire [31:0]  req_tenant;
    wire [31:0]  req_first;
    wire [31:0]  req_last;
    wire [3:0]   res_valid;
    wire [31:0]  res_tenant;
    wire [3:0]   res_found;
    wire [59:0]  res_local;
    wire [3:0]   res_more;
    wire [3:0]   cfg_valid;
    wire         cfg_write;
    wire [7:0]   cfg_row;
    wire [1:0]   cfg_word;
    wire [31:0]  cfg_wdata;
    wire [3:0]   cfg_done;
    wire [127:0] cfg_rdata;
    wire [3:0]   cfg_resync;
    wire [3:0]   cfg_resync_done;
    wire [3:0]   cfg_init_done;
    wire         bist_start;
    wire [19:0]  slice_bist_done;
    wire [19:0]  slice_bist_fail;

    dvu_slice u_slice0 (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .test_mode       (test_mode),
        .snp_valid       (snp_valid[0]),
        .snp_local       (snp_local[14:0]),
        .snp_tenant      (snp_tenant[7:0]),
        .snp_credit      (snp_credit[0]),
        .snp_dropped     (snp_dropped[0]),
        .pend_valid      (pend_valid[0]),
        .pend_tenant     (pend_tenant[7:0]),
        .req_valid       (req_valid[0]),
        .req_tenant      (req_tenant[7:0]),
        .req_first       (req_first[7:0]),
        .req_last        (req_last[7:0]),
        .res_valid       (res_valid[0]),
        .res_tenant      (res_tenant[7:0]),
        .res_found       (res_found[0]),
        .res_local       (res_local[14:0]),
        .res_more        (res_more[0]),
        .cfg_valid       (cfg_valid[0]),
        .cfg_write       (cfg_write),
        .cfg_row         (cfg_row),
        .cfg_word        (cfg_word),
        .cfg_wdata       (cfg_wdata),
        .cfg_done        (cfg_done[0]),
        .cfg_rdata       (cfg_rdata[31:0]),
        .cfg_resync      (cfg_resync[0]),
        .cfg_resync_done (cfg_resync_done[0]),
        .cfg_init_done   (cfg_init_done[0]),
        .bist_start      (bist_start),
        .bist_done       (slice_bist_done[4:0]),
        .bist_fail       (slice_bist_fail[4:0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:6]),
        .scan_out        (scan_out[15:6])
    );

    dvu_slice u_slice1 (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .test_mode       (test_mode),
        .snp_valid       (snp_valid[1]),
        .snp_local       (snp_local[29:15]),
        .snp_tenant      (snp_tenant[15:8]),
        .snp_credit      (snp_credit[1]),
        .snp_dropped     (snp_dropped[1]),
        .pend_valid      (pend_valid[1]),
        .pend_tenant     (pend_tenant[15:8]),
        .req_valid       (req_valid[1]),
        .req_tenant      (req_tenant[15:8]),
        .req_first       (req_first[15:8]),
        .req_last        (req_last[15:8]),
        .res_valid       (res_valid[1]),
        .res_tenant      (res_tenant[15:8]),
        .res_found       (res_found[1]),
        .res_local       (res_local[29:15]),
        .res_more        (res_more[1]),
        .cfg_valid       (cfg_valid[1]),
        .cfg_write       (cfg_write),
        .cfg_row         (cfg_row),
        .cfg_word        (cfg_word),
        .cfg_wdata       (cfg_wdata),
        .cfg_done        (cfg_done[1]),
        .cfg_rdata       (cfg_rdata[63:32]),
        .cfg_resync      (cfg_resync[1]),
        .cfg_resync_done (cfg_resync_done[1]),
        .cfg_init_done   (cfg_init_done[1]),
        .bist_start      (bist_start),
        .bist_done       (slice_bist_done[9:5]),
        .bist_fail       (slice_bist_fail[9:5]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[25:16]),
        .scan_out        (scan_out[25:16])
    );

    dvu_slice u_slice2 (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .test_mode       (test_mode),
        .snp_valid       (snp_valid[2]),
        .snp_local       (snp_local[44:30]),
        .snp_tenant      (snp_tenant[23:16]),
        .snp_credit      (snp_credit[2]),
        .snp_dropped     (snp_dropped[2]),
        .pend_valid      (pend_valid[2]),
        .pend_tenant     (pend_tenant[23:16]),
        .req_valid       (req_valid[2]),
        .req_tenant      (req_tenant[23:16]),
        .req_first       (req_first[23:16]),
        .req_last        (req_last[23:16]),
        .res_valid       (res_valid[2]),
        .res_tenant      (res_tenant[23:16]),
        .res_found       (res_found[2]),
        .res_local       (res_local[44:30]),
        .res_more        (res_more[2]),
        .cfg_valid       (cfg_valid[2]),
        .cfg_write       (cfg_write),
        .cfg_row         (cfg_row),
        .cfg_word        (cfg_word),
        .cfg_wdata       (cfg_wdata),
        .cfg_done        (cfg_done[2]),
        .cfg_rdata       (cfg_rdata[95:64]),
        .cfg_resync      (cfg_resync[2]),
        .cfg_resync_done (cfg_resync_done[2]),
        .cfg_init_done   (cfg_init_done[2]),
        .bist_start      (bist_start),
        .bist_done       (slice_bist_done[14:10]),
        .bist_fail       (slice_bist_fail[14:10]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[35:26]),
        .scan_out        (scan_out[35:26])
    );

    dvu_slice u_slice3 (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .test_mode       (test_mode),
        .snp_valid       (snp_valid[3]),
        .snp_local       (snp_local[59:45]),
        .snp_tenant      (snp_tenant[31:24]),
        .snp_credit      (snp_credit[3]),
        .snp_dropped     (snp_dropped[3]),
        .pend_valid      (pend_valid[3]),
        .pend_tenant     (pend_tenant[31:24]),
        .req_valid       (req_valid[3]),
        .req_tenant      (req_tenant[31:24]),
        .req_first       (req_first[31:24]),
        .req_last        (req_last[31:24]),
        .res_valid       (res_valid[3]),
        .res_tenant      (res_tenant[31:24]),
        .res_found       (res_found[3]),
        .res_local       (res_local[59:45]),
        .res_more        (res_more[3]),
        .cfg_valid       (cfg_valid[3]),
        .cfg_write       (cfg_write),
        .cfg_row         (cfg_row),
        .cfg_word        (cfg_word),
        .cfg_wdata       (cfg_wdata),
        .cfg_done        (cfg_done[3]),
        .cfg_rdata       (cfg_rdata[127:96]),
        .cfg_resync      (cfg_resync[3]),
        .cfg_resync_done (cfg_resync_done[3]),
        .cfg_init_done   (cfg_init_done[3]),
        .bist_start      (bist_start),
        .bist_done       (slice_bist_done[19:15]),
        .bist_fail       (slice_bist_fail[19:15]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[45:36]),
        .scan_out        (scan_out[45:36])
    );

    // Configuration
    wire        cfg_req;
    wire        cfg_req_write;
    wire [15:2] cfg_req_addr;
    wire [31:0] cfg_req_wdata;
    wire        cfg_ack;
    wire [31:0] cfg_ack_rdata;
    wire        cfg_ack_err;

    dvu_apb u_apb (
        .pclk               (pclk),
        .apb_reset_n        (apb_reset_n),
        .apb_reset_settled_n (apb_settled_n),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .clk                (clk),
        .core_pin_n         (rst_n),
        .core_reset_n       (core_reset_n),
        .cfg_req            (cfg_req),
        .cfg_write          (cfg_req_write),
        .cfg_addr           (cfg_req_addr),
        .cfg_wdata          (cfg_req_wdata),
        .cfg_ack            (cfg_ack),
        .cfg_rdata          (cfg_ack_rdata),
        .cfg_err            (cfg_ack_err)
    );

    wire [22:0] base;
    wire        snoop_open;
    wire        drr_hold;
    wire        drr_clear;
    wire        mark_all;
    wire        enable_write;
    wire [7:0]  enable_tenant;
    wire        enable_value;
    wire        mark_valid;
    wire [7:0]  mark_tenant;
    wire [3:0]  mark_slices;
    wire        mark_range;
    wire [7:0]  mark_first;
    wire [7:0]  mark_last;
    wire        ingress_idle;
    wire        drr_idle;
    wire        egress_idle;
    wire        drop_window;
    wire        drop_group;
    wire [3:0]  drop_watch;
    wire        grant_done;
    wire        refetch_done;

    // Table ports
    wire        ingress_read;
    wire [7:0]  ingress_addr;
    wire        group_busy;
    wire        group_ce;
    wire        group_we;
    wire [7:0]  group_addr;
    wire [31:0] group_wd;
    wire [31:0] group_rd;
    wire        drr_read;
    wire [7:0]  drr_addr;
    wire        tenant_busy;
    wire        tenant_ce;
    wire        tenant_we;
    wire [7:0]  tenant_addr;
    wire [63:0] tenant_wd;
    wire [63:0] tenant_rd;

    // Table BIST
    wire        group_bist_active;
    wire        group_bist_done;
    wire        group_bist_fail;
    wire        group_bist_ce;
    wire        group_bist_we;
    wire [7:0]  group_bist_addr;
    wire [31:0] group_bist_wd;
    wire        tenant_bist_active;
    wire        tenant_bist_done;
    wire        tenant_bist_fail;
    wire        tenant_bist_ce;
    wire        tenant_bist_we;
    wire [7:0]  tenant_bist_addr;
    wire [63:0] tenant_bist_wd;

    dvu_regs u_regs (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .cfg_req           (cfg_req),
        .cfg_write         (cfg_req_write),
        .cfg_addr          (cfg_req_addr),
        .cfg_wdata         (cfg_req_wdata),
        .cfg_ack           (cfg_ack),
        .cfg_rdata         (cfg_ack_rdata),
        .cfg_err           (cfg_ack_err),
        .base              (base),
        .snoop_open        (snoop_open),
        .drr_hold          (drr_hold),
        .drr_clear         (drr_clear),
        .mark_all          (mark_all),
        .enable_write      (enable_write),
        .enable_tenant     (enable_tenant),
        .enable_value      (enable_value),
        .mark_valid        (mark_valid),
        .mark_tenant       (mark_tenant),
        .mark_slices       (mark_slices),
        .mark_range        (mark_range),
        .mark_first        (mark_first),
        .mark_last         (mark_last),
        .ingress_idle      (ingress_idle),
        .drr_idle          (drr_idle),
        .egress_idle       (egress_idle),
        .drop_window       (drop_window),
        .drop_group        (drop_group),
        .drop_watch        (drop_watch),
        .grant_done        (grant_done),
        .refetch_done      (refetch_done),
        .ingress_read      (ingress_read),
        .ingress_addr      (ingress_addr),
        .group_busy        (group_busy),
        .group_ce          (group_ce),
        .group_we          (group_we),
        .group_addr        (group_addr),
        .group_wd          (group_wd),
        .group_rd          (group_rd),
        .drr_read          (drr_read),
        .drr_addr          (drr_addr),
        .tenant_busy       (tenant_busy),
        .tenant_ce         (tenant_ce),
        .tenant_we         (tenant_we),
        .tenant_addr       (tenant_addr),
        .tenant_wd         (tenant_wd),
        .tenant_rd         (tenant_rd),
        .bist_start        (bist_start),
        .table_bist_done   ({tenant_bist_done, group_bist_done}),
        .table_bist_fail   ({tenant_bist_fail, group_bist_fail}),
        .slice_bist_done   (slice_bist_done),
        .slice_bist_fail   (slice_bist_fail),
        .slice_cfg_valid   (cfg_valid),
        .slice_cfg_write   (cfg_write),
        .slice_cfg_row     (cfg_row),
        .slice_cfg_word    (cfg_word),
        .slice_cfg_wdata   (cfg_wdata),
        .slice_cfg_done    (cfg_done),
        .slice_cfg_rdata   (cfg_rdata),
        .slice_resync      (cfg_resync),
        .slice_resync_done (cfg_resync_done),
        .slice_init_done   (cfg_init_done)
    );

    // Snoop path
    dvu_ingress u_ingress (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .reset_settled_n (core_settled_n),
        .open           (snoop_open),
        .base           (base),
        .snoop_valid    (snoop_valid),
        .snoop_ready    (snoop_ready),
        .snoop_addr     (snoop_addr),
        .table_busy     (group_busy),
        .table_read     (ingress_read),
        .table_addr     (ingress_addr),
        .table_rdata    (group_rd[8:0]),
        .snp_valid      (snp_valid),
        .snp_local      (snp_local),
        .snp_tenant     (snp_tenant),
        .snp_credit     (snp_credit),
        .snp_dropped    (snp_dropped),
        .drop_window    (drop_window),
        .drop_group     (drop_group),
        .drop_watch     (drop_watch),
        .idle           (ingress_idle)
    );

    // Scheduling
    wire [3:0]  result_valid;
    wire [31:0] result_tenant;
    wire [3:0]  result_found;
    wire [3:0]  result_more;
    wire [3:0]  release_slot;

    dvu_drr #(
        .ENGINES (ENGINES)
    ) u_drr (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .hold          (drr_hold),
        .clear         (drr_clear),
        .mark_all      (mark_all),
        .enable_write  (enable_write),
        .enable_tenant (enable_tenant),
        .enable_value  (enable_value),
        .mark_valid    (mark_valid),
        .mark_tenant   (mark_tenant),
        .mark_slices   (mark_slices),
        .mark_range    (mark_range),
        .mark_first    (mark_first),
        .mark_last     (mark_last),
        .table_busy    (tenant_busy),
        .table_read    (drr_read),
        .table_addr    (drr_addr),
        .table_rdata   (tenant_rd[31:0]),
        .pend_valid    (pend_valid),
        .pend_tenant   (pend_tenant),
        .result_valid  (result_valid),
        .result_tenant (result_tenant),
        .result_found  (result_found),
        .result_more   (result_more),
        .release_slot  (release_slot),
        .req_valid     (req_valid),
        .req_tenant    (req_tenant),
        .req_first     (req_first),
        .req_last      (req_last),
        .idle          (drr_idle)
    );

    // Refetch and grant path
    dvu_egress u_egress (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .reset_settled_n (core_settled_n),
        .base           (base),
        .res_valid      (res_valid),
        .res_tenant     (res_tenant),
        .res_found      (res_found),
        .res_local      (res_local),
        .res_more       (res_more),
        .result_valid   (result_valid),
        .result_tenant  (result_tenant),
        .result_found   (result_found),
        .result_more    (result_more),
        .release_slot   (release_slot),
        .refetch_valid  (refetch_valid),
        .refetch_ready  (refetch_ready),
        .refetch_addr   (refetch_addr),
        .grant_valid    (grant_valid),
        .grant_ready    (grant_ready),
        .grant_queue    (grant_queue),
        .grant_tenant   (grant_tenant),
        .refetch_done   (refetch_done),
        .grant_done     (grant_done),
        .idle           (egress_idle)
    );

    // Table clock, open for any functional or BIST access of either table
    wire table_clock_enable;
    wire table_clk;

    assign table_clock_enable = group_ce || tenant_ce || group_bist_active || group_bist_ce || tenant_bist_active || tenant_bist_ce;

    dvu_clock_gate u_table_clock_gate (
        .clk         (clk),
        .enable      (table_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    // Group table
    dvu_bist_march #(
        .ADDR_BITS (8),
        .DATA_BITS (32)
    ) u_group_bist (
        .clk      (clk),
        .reset_n  (core_reset_n),
        .start    (bist_start),
        .active   (group_bist_active),
        .done     (group_bist_done),
        .fail     (group_bist_fail),
        .mem_ce   (group_bist_ce),
        .mem_we   (group_bist_we),
        .mem_addr (group_bist_addr),
        .mem_wd   (group_bist_wd),
        .mem_rd   (group_rd)
    );

    dvu_sram_256x32 u_group_table (
        .clk       (table_clk),
        .bist_sel  (group_bist_active),
        .ce        (group_ce),
        .we        (group_we),
        .addr      (group_addr),
        .wd        (group_wd),
        .bist_ce   (group_bist_ce),
        .bist_we   (group_bist_we),
        .bist_addr (group_bist_addr),
        .bist_wd   (group_bist_wd),
        .rd        (group_rd)
    );

    // Tenant table
    dvu_bist_march #(
        .ADDR_BITS (8),
        .DATA_BITS (64)
    ) u_tenant_bist (
        .clk      (clk),
        .reset_n  (core_reset_n),
        .start    (bist_start),
        .active   (tenant_bist_active),
        .done     (tenant_bist_done),
        .fail     (tenant_bist_fail),
        .mem_ce   (tenant_bist_ce),
        .mem_we   (tenant_bist_we),
        .mem_addr (tenant_bist_addr),
        .mem_wd   (tenant_bist_wd),
        .mem_rd   (tenant_rd)
    );

    dvu_sram_256x64 u_tenant_table (
        .clk       (table_clk),
        .bist_sel  (tenant_bist_active),
        .ce        (tenant_ce),
        .we        (tenant_we),
        .addr      (tenant_addr),
        .wd        (tenant_wd),
        .bist_ce   (tenant_bist_ce),
        .bist_we   (tenant_bist_we),
        .bist_addr (tenant_bist_addr),
        .bist_wd   (tenant_bist_wd),
        .rd        (tenant_rd)
    );

endmodule
