// Reset synchronizer: the pin is asynchronous, the result feeds synchronous resets.
// In test mode the pin drives the reset directly so that the tester controls it.
module dvu_reset_sync (
    input  clk,
    input  pin_n,
    input  test_mode,
    output settled_n,
    output reset_n
);

    reg stage1_n;
    reg stage2_n;
    reg stage3_n;

    // Port registers close from the settled second stage, and the logic behind them is
    // reset by the third, so that a port is low one edge before its logic is in reset.
    always @(posedge clk) begin
        stage1_n <= pin_n;
        stage2_n <= stage1_n;
        stage3_n <= stage2_n;
    end

    assign settled_n = stage2_n;
    assign reset_n = test_mode ? pin_n : stage3_n;

endmodule
