// The clock-gate wrapper as written equals the cell that synthesis puts in its place, so the
// top's equivalence run may read the cell. Both latches start unknown, so the outputs are
// compared once the clock has been low.
module clock_gate (
    input clk,
    input enable,
    input test_enable
);

    wire gated_model;
    wire gated_cell;

    dvu_clock_gate model (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_model)
    );

    clock_gate_cell cell (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_cell)
    );

    reg clock_was_low = 1'b0;

    always @($global_clock) begin
        if (!clk) begin
            clock_was_low <= 1'b1;
        end
    end

    always @(*) begin
        if (clock_was_low) begin
            same_gated_clock: assert (gated_model == gated_cell);
        end
    end

endmodule
