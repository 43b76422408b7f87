// Two-entry output buffer for a valid/ready port. The ready pin only steers the
// two entries, and the internal side sees a registered accept, so no logic
// outside this buffer hangs off the pin.
module dvu_out_stage #(
    parameter WIDTH = 8
) (
    input                  clk,
    input                  reset_n,
    input                  gate_n,
    input                  push,
    input      [WIDTH-1:0] push_data,
    output reg             accept,
    output reg             out_valid,
    output reg [WIDTH-1:0] out_data,
    input                  out_ready,
    output reg             taken,
    output reg [WIDTH-1:0] taken_data,
    output                 empty
);

    reg             spare_valid;
    reg [WIDTH-1:0] spare_data;

    wire transfer;
    wire head_next;
    wire spare_next;

    assign transfer = out_valid && out_ready;
    assign empty = !out_valid && !spare_valid;

    // Occupancy after this edge
    assign head_next = spare_valid || push || (out_valid && !transfer);
    assign spare_next = (spare_valid && !transfer) || (push && out_valid && !transfer) || (push && spare_valid);

    // The valid drops with the first reset stage, one edge ahead of the reset itself
    always @(posedge clk) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
            accept <= 1'b0;
            out_data <= {WIDTH{1'b0}};
        end else begin
            out_valid <= head_next && gate_n;
            spare_valid <= spare_next;
            accept <= !spare_next;
            if (!out_valid || transfer) begin
                out_data <= spare_valid ? spare_data : push_data;
            end
        end
    end

    // The spare takes every push, whether or not it is needed, to keep the ready pin off its enable
    always @(posedge clk) begin
        if (push) begin
            spare_data <= push_data;
        end
    end

    // Transfer seen at the pins, for counters and the next stage
    always @(posedge clk) begin
        if (!reset_n) begin
            taken <= 1'b0;
            taken_data <= {WIDTH{1'b0}};
        end else begin
            taken <= transfer;
            if (transfer) begin
                taken_data <= out_data;
            end
        end
    end

    // The checks start at the first reset, because a simulation may begin in any state
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!reset_n) begin
            checks_armed <= 1'b1;
        end
    end

    // Push only into a free entry
    always @(posedge clk) begin
        if (checks_armed && reset_n) begin
            assert (!(push && !accept));
        end
    end

endmodule
