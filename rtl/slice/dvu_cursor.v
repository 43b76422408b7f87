// One scan cursor per tenant. Writes land one cycle after they are given, and a read in that
// cycle takes the written value. The clear after reset writes every cursor to zero through the
// same port, so the 3,840 cursor flops need no reset of their own.
module dvu_cursor (
    input         clk,
    input         reset_n,
    input         clear_valid,
    input  [7:0]  clear_tenant,
    input  [7:0]  read_tenant,
    output [14:0] read_cursor,
    input         write_valid,
    input  [7:0]  write_tenant,
    input  [14:0] write_cursor
);

    reg [256 * 15 - 1:0] cursor;
    reg                  pending_valid;
    reg [7:0]            pending_tenant;
    reg [14:0]           pending_cursor;

    always @(posedge clk) begin
        if (!reset_n) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= write_valid || clear_valid;
        end
    end

    always @(posedge clk) begin
        if (clear_valid) begin
            pending_tenant <= clear_tenant;
            pending_cursor <= 15'd0;
        end else if (write_valid) begin
            pending_tenant <= write_tenant;
            pending_cursor <= write_cursor;
        end
    end

    genvar tenant;

    generate
        for (tenant = 0; tenant < 256; tenant = tenant + 1) begin : store
            always @(posedge clk) begin
                if (pending_valid && (pending_tenant == tenant)) begin
                    cursor[15 * tenant +: 15] <= pending_cursor;
                end
            end
        end
    endgenerate

    assign read_cursor = (pending_valid && (pending_tenant == read_tenant)) ? pending_cursor : cursor[15 * read_tenant +: 15];

endmodule
