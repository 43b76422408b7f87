// Two-stage synchronizer for a level from another clock domain
module dvu_sync (
    input      clk,
    input      in,
    output reg out
);

    reg stage1;

    always @(posedge clk) begin
        stage1 <= in;
        out <= stage1;
    end

endmodule
