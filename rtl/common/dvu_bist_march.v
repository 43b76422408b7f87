// March C- controller for one single-port macro. It runs the six elements
// {up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0} once with a solid
// background and once with a checkerboard, one macro access a cycle, so a run
// takes 20 cycles per word plus a few for the pipeline. Read data arrives one
// cycle after its address and is compared in that cycle.
module dvu_bist_march #(
    parameter ADDR_BITS = 8,
    parameter DATA_BITS = 64
) (
    input                      clk,
    input                      reset_n,
    input                      start,
    output reg                 active,
    output reg                 done,
    output reg                 fail,
    output reg                 mem_ce,
    output reg                 mem_we,
    output reg [ADDR_BITS-1:0] mem_addr,
    output reg [DATA_BITS-1:0] mem_wd,
    input      [DATA_BITS-1:0] mem_rd
);

    localparam [ADDR_BITS-1:0] LAST_ADDR = {ADDR_BITS{1'b1}};

    reg                 running;
    reg                 background;
    reg [2:0]           element;
    reg                 second_op;
    reg [ADDR_BITS-1:0] addr;
    reg                 check;
    reg [DATA_BITS-1:0] expected;

    // Element decode
    wire [DATA_BITS-1:0] pattern;
    wire                 descending;
    wire                 has_read;
    wire                 has_write;
    wire                 read_value;
    wire                 write_value;
    wire                 read_now;
    wire                 element_end;

    assign pattern = background ? {(DATA_BITS / 2){2'b01}} : {DATA_BITS{1'b0}};
    assign descending = (element == 3'd3) || (element == 3'd4);
    assign has_read = (element != 3'd0);
    assign has_write = (element != 3'd5);
    assign read_value = (element == 3'd2) || (element == 3'd4);
    assign write_value = (element == 3'd1) || (element == 3'd3);
    assign read_now = has_read && !second_op;
    assign element_end = (descending ? (addr == {ADDR_BITS{1'b0}}) : (addr == LAST_ADDR)) && (second_op || !has_read || !has_write);

    // Sequencing
    always @(posedge clk) begin
        if (!reset_n) begin
            running <= 1'b0;
            background <= 1'b0;
            element <= 3'd0;
            second_op <= 1'b0;
            addr <= {ADDR_BITS{1'b0}};
        end else if (!running) begin
            if (start) begin
                running <= 1'b1;
                background <= 1'b0;
                element <= 3'd0;
                second_op <= 1'b0;
                addr <= {ADDR_BITS{1'b0}};
            end
        end else if (element_end) begin
            second_op <= 1'b0;
            if (element == 3'd5) begin
                element <= 3'd0;
                addr <= {ADDR_BITS{1'b0}};
                if (background) begin
                    running <= 1'b0;
                end
                background <= ~background;
            end else begin
                element <= element + 3'd1;
                addr <= ((element == 3'd2) || (element == 3'd3)) ? LAST_ADDR : {ADDR_BITS{1'b0}};
            end
        end else if (has_read && has_write && !second_op) begin
            second_op <= 1'b1;
        end else begin
            second_op <= 1'b0;
            addr <= descending ? addr - 1'b1 : addr + 1'b1;
        end
    end

    // Macro pins, with the read flag and expected word of the same access. The
    // select (active) is registered with the pins so that it covers the last read.
    reg                 pin_read;
    reg [DATA_BITS-1:0] pin_expect;

    always @(posedge clk) begin
        if (!reset_n) begin
            active <= 1'b0;
            mem_ce <= 1'b0;
            mem_we <= 1'b0;
            mem_addr <= {ADDR_BITS{1'b0}};
            mem_wd <= {DATA_BITS{1'b0}};
            pin_read <= 1'b0;
            pin_expect <= {DATA_BITS{1'b0}};
        end else begin
            active <= running;
            mem_ce <= running;
            mem_we <= running && !read_now;
            mem_addr <= addr;
            mem_wd <= write_value ? ~pattern : pattern;
            pin_read <= running && read_now;
            pin_expect <= read_value ? ~pattern : pattern;
        end
    end

    // Compare in the cycle the read data is out of the macro
    reg [1:0] finish;

    always @(posedge clk) begin
        if (!reset_n) begin
            check <= 1'b0;
            expected <= {DATA_BITS{1'b0}};
            finish <= 2'b00;
        end else begin
            check <= pin_read;
            expected <= pin_expect;
            finish <= {finish[0], running && element_end && (element == 3'd5) && background};
        end
    end

    // Result; done rises with the last compare
    always @(posedge clk) begin
        if (!reset_n) begin
            done <= 1'b0;
            fail <= 1'b0;
        end else if (start && !running) begin
            done <= 1'b0;
            fail <= 1'b0;
        end else begin
            if (check && (mem_rd != expected)) begin
                fail <= 1'b1;
            end
            if (finish[1]) begin
                done <= 1'b1;
            end
        end
    end

endmodule
