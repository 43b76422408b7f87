// With test_mode at 0 the reset synchronizer's output is its pin three clocks late, so the
// bypass passes nothing from pin_n to reset_n in functional use. The settled stage that
// closes the ports is the pin two clocks late, in every mode.
module reset_bypass (
    input clk,
    input pin_n,
    input test_mode
);

    wire settled_n;
    wire reset_n;

    dvu_reset_sync dut (
        .clk       (clk),
        .pin_n     (pin_n),
        .test_mode (test_mode),
        .settled_n (settled_n),
        .reset_n   (reset_n)
    );

    reg [2:0] pin_history;
    reg [2:0] filled = 3'b000;

    always @(posedge clk) begin
        pin_history <= {pin_history[1:0], pin_n};
        filled <= {filled[1:0], 1'b1};
    end

    // The any_mode task drops the guard, and must fail: in test the bypass is live.
`ifdef ANY_MODE
    always @(*) begin
        if (filled[2]) begin
            assert (reset_n == pin_history[2]);
        end
    end
`else
    always @(*) begin
        if (filled[2] && !test_mode) begin
            assert (reset_n == pin_history[2]);
        end
    end
`endif

    always @(*) begin
        if (filled[1]) begin
            assert (settled_n == pin_history[1]);
        end
    end

endmodule
