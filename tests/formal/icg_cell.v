// Integrated clock gate cell of the library, from the statetable of its Liberty view.
// The latch is open while CLK is low; GCLK is CLK & IQ.
module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg IQ;

    always @(*) begin
        if (!CLK) begin
            case ({ENA, SE})
                2'b00: IQ = 1'b0;
`ifdef IGNORE_SE
                2'b01: IQ = 1'b0;
`else
                2'b01: IQ = 1'b1;
`endif
                2'b10: IQ = 1'b1;
                default: IQ = 1'b1;
            endcase
        end
    end

    assign GCLK = CLK & IQ;

endmodule
