// Behavioural model of fakeram7_256x32, with the macro's own pin names
module fakeram7_256x32 (
    output reg [31:0] rd_out,
    input      [7:0] addr_in,
    input               we_in,
    input      [31:0] wd_in,
    input               clk,
    input               ce_in
);

    // A bench can plant a stuck-at-1 bit (bit 0 of word 5) in every macro of one type
    // with +sram_fault=NAME, to see BIST catch it.
    reg       fault;
    reg [8*24-1:0] fault_name;

    initial begin
        fault_name = 0;
        fault = $value$plusargs("sram_fault=%s", fault_name) && (fault_name == "fakeram7_256x32");
    end

    reg [31:0] mem [0:255];

    // The macro returns the old word on every access and X after an idle cycle.
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in] | {{31{1'b0}}, fault && (addr_in == 5)};
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
        end else begin
            rd_out <= {32{1'bx}};
        end
    end

endmodule
