// fakeram_256x64 with the BIST select on each input pin
module dvu_sram_256x64 (
    input          clk,
    input          bist_sel,
    input          ce,
    input          we,
    input  [7:0]   addr,
    input  [63:0]  wd,
    input          bist_ce,
    input          bist_we,
    input  [7:0]   bist_addr,
    input  [63:0]  bist_wd,
    output [63:0]  rd
);

    // Test select, the only cell between the logic and each macro pin
    wire         ce_pin;
    wire         we_pin;
    wire [7:0]   addr_pin;
    wire [63:0]  wd_pin;

    assign ce_pin = bist_sel ? bist_ce : ce;
    assign we_pin = bist_sel ? bist_we : we;
    assign addr_pin = bist_sel ? bist_addr : addr;
    assign wd_pin = bist_sel ? bist_wd : wd;

    fakeram_256x64 u_macro (
        .rd_out  (rd),
        .addr_in (addr_pin),
        .we_in   (we_pin),
        .wd_in   (wd_pin),
        .clk     (clk),
        .ce_in   (ce_pin)
    );

endmodule
