// With test_mode at 0 the reset synchronizer's output is its pin two clocks late, so the
// bypass passes nothing from pin_n to reset_n in functional use. Each early copy is the pin
// one clock late, in every mode.
module reset_bypass (
    input clk,
    input pin_n,
    input test_mode
);

    wire [1:0] early_n;
    wire       reset_n;

    dvu_reset_sync #(
        .GATES (2)
    ) dut (
        .clk       (clk),
        .pin_n     (pin_n),
        .test_mode (test_mode),
        .early_n   (early_n),
        .reset_n   (reset_n)
    );

    reg [1:0] pin_history;
    reg [1:0] filled = 2'b00;

    always @(posedge clk) begin
        pin_history <= {pin_history[0], pin_n};
        filled <= {filled[0], 1'b1};
    end

    // The any_mode task drops the guard, and must fail: in test the bypass is live.
`ifdef ANY_MODE
    always @(*) begin
        if (filled[1]) begin
            assert (reset_n == pin_history[1]);
        end
    end
`else
    always @(*) begin
        if (filled[1] && !test_mode) begin
            assert (reset_n == pin_history[1]);
        end
    end
`endif

    always @(*) begin
        if (filled[0]) begin
            assert (early_n == {2{pin_history[0]}});
        end
    end

endmodule
