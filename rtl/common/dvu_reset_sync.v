// Reset synchronizer: the pin is asynchronous, the result feeds synchronous resets.
// In test mode the pin drives the reset directly so that the tester controls it.
module dvu_reset_sync #(
    parameter GATES = 1
) (
    input                  clk,
    input                  pin_n,
    input                  test_mode,
    output reg [GATES-1:0] early_n,
    output                 reset_n
);

    reg stage1_n;
    reg stage2_n;

    // Each port register that must close one clock ahead of the reset takes the pin
    // through a first stage of its own, so that every first stage feeds exactly one
    // flip-flop. Synthesis must keep these equal registers apart.
    always @(posedge clk) begin
        stage1_n <= pin_n;
        stage2_n <= stage1_n;
        early_n  <= {GATES{pin_n}};
    end

    assign reset_n = test_mode ? pin_n : stage2_n;

endmodule
