// Reset synchronizer: the pin is asynchronous, the result feeds synchronous resets.
// In test mode the pin drives the reset directly so that the tester controls it.
module dvu_reset_sync (
    input      clk,
    input      pin_n,
    input      test_mode,
    output reg stage1_n,
    output     reset_n
);

    reg stage2_n;

    always @(posedge clk) begin
        stage1_n <= pin_n;
        stage2_n <= stage1_n;
    end

    assign reset_n = test_mode ? pin_n : stage2_n;

endmodule
