// APB3 slave on pclk with a four-phase request and acknowledge into the core
// domain. The core side holds busy from taking a request until its acknowledge
// drops, and the slave raises a new request only when busy reads low. After its
// own reset the slave also waits for busy to read low, so an access that was in
// flight in the core finishes there and its answer is thrown away. After the core's
// reset the core side takes no request until it has seen the request low.
module dvu_apb (
    // APB side
    input              pclk,
    input              apb_reset_n,
    input              apb_reset_settled_n,
    input              apb_psel,
    input              apb_penable,
    input              apb_pwrite,
    input      [15:0]  apb_paddr,
    input      [31:0]  apb_pwdata,
    output reg [31:0]  apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    // Core side
    input              clk,
    input              core_pin_n,
    input              core_reset_n,
    output reg         cfg_req,
    output reg         cfg_write,
    output reg [15:2]  cfg_addr,
    output reg [31:0]  cfg_wdata,
    input              cfg_ack,
    input      [31:0]  cfg_rdata,
    input              cfg_err
);

    localparam [2:0] DRAIN = 3'd0;
    localparam [2:0] IDLE = 3'd1;
    localparam [2:0] WAIT = 3'd2;
    localparam [2:0] REQUEST = 3'd3;
    localparam [2:0] RESPOND = 3'd4;
    localparam [2:0] GAP = 3'd5;

    // Pin registers
    reg        psel_seen;
    reg        pwrite_seen;
    reg [15:2] paddr_seen;
    reg [31:0] pwdata_seen;

    always @(posedge pclk) begin
        if (!apb_reset_n) begin
            psel_seen <= 1'b0;
        end else begin
            psel_seen <= apb_psel;
        end
    end

    always @(posedge pclk) begin
        if (apb_psel && !apb_penable) begin
            pwrite_seen <= apb_pwrite;
            paddr_seen <= apb_paddr[15:2];
            pwdata_seen <= apb_pwdata;
        end
    end

    // Crossings into pclk
    wire busy_seen;
    wire ack_seen;
    wire core_reset_seen_n;
    reg  busy;
    reg  ack;

    dvu_sync u_busy_sync (
        .clk (pclk),
        .in  (busy),
        .out (busy_seen)
    );

    dvu_sync u_ack_sync (
        .clk (pclk),
        .in  (ack),
        .out (ack_seen)
    );

    // The core reset pin tells a reset from a release in progress: while the pin
    // is seen low an access ends with an error, while the core is still leaving
    // reset it waits.
    wire core_pin_seen_n;

    dvu_sync u_core_pin_sync (
        .clk (pclk),
        .in  (core_pin_n),
        .out (core_pin_seen_n)
    );

    dvu_sync u_core_reset_sync (
        .clk (pclk),
        .in  (core_reset_n),
        .out (core_reset_seen_n)
    );

    // Slave sequence
    reg [2:0]  state;
    reg [1:0]  drain_count;
    reg        request;
    reg        request_write;
    reg [15:2] request_addr;
    reg [31:0] request_wdata;
    reg [31:0] answer_rdata;
    reg        answer_err;
    reg        respond;
    reg        respond_err;

    // Hold DRAIN for four cycles before trusting busy, because a request dropped
    // by the reset can still be on its way into the core and raise busy late.
    always @(*) begin
        respond = 1'b0;
        respond_err = 1'b0;
        case (state)
            IDLE: begin
                respond = psel_seen && !core_pin_seen_n;
                respond_err = 1'b1;
            end
            WAIT: begin
                respond = !core_pin_seen_n;
                respond_err = 1'b1;
            end
            REQUEST: begin
                respond = !core_pin_seen_n || ack_seen;
                respond_err = !core_pin_seen_n || answer_err;
            end
            default: begin
                respond = 1'b0;
            end
        endcase
    end

    always @(posedge pclk) begin
        if (!apb_reset_n) begin
            state <= DRAIN;
            drain_count <= 2'd0;
            request <= 1'b0;
        end else begin
            case (state)
                DRAIN: begin
                    if (drain_count != 2'd3) begin
                        drain_count <= drain_count + 2'd1;
                    end else if (!busy_seen) begin
                        state <= IDLE;
                    end
                end
                IDLE: begin
                    if (respond) begin
                        state <= RESPOND;
                    end else if (psel_seen) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (respond) begin
                        state <= RESPOND;
                    end else if (!busy_seen && core_reset_seen_n) begin
                        request <= 1'b1;
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (respond) begin
                        request <= 1'b0;
                        state <= RESPOND;
                    end
                end
                RESPOND: begin
                    state <= GAP;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge pclk) begin
        if (state == IDLE) begin
            request_write <= pwrite_seen;
            request_addr <= paddr_seen;
            request_wdata <= pwdata_seen;
        end
    end

    // Answer, with pready closed from the settled stage one clock before the reset acts
    always @(posedge pclk) begin
        if (!apb_reset_n) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
        end else begin
            apb_pready <= respond && apb_reset_settled_n;
            if (respond) begin
                apb_pslverr <= respond_err;
                apb_prdata <= (respond_err || request_write) ? 32'd0 : answer_rdata;
            end
        end
    end

    // Core side: take the request, wait for the registers, acknowledge
    wire       request_seen;
    reg  [1:0] core_state;

    localparam [1:0] CORE_IDLE = 2'd0;
    localparam [1:0] CORE_WAIT = 2'd1;
    localparam [1:0] CORE_ACK = 2'd2;

    dvu_sync u_request_sync (
        .clk (clk),
        .in  (request),
        .out (request_seen)
    );

    // Leave reset as after an acknowledge, waiting for the request to read low. A
    // request raised just before a short reset can still be high when the core leaves
    // it, and the slave has already answered that access with an error.
    always @(posedge clk) begin
        if (!core_reset_n) begin
            core_state <= CORE_ACK;
            busy <= 1'b0;
            ack <= 1'b0;
            cfg_req <= 1'b0;
        end else begin
            cfg_req <= 1'b0;
            case (core_state)
                CORE_IDLE: begin
                    if (request_seen) begin
                        cfg_req <= 1'b1;
                        busy <= 1'b1;
                        core_state <= CORE_WAIT;
                    end
                end
                CORE_WAIT: begin
                    if (cfg_ack) begin
                        ack <= 1'b1;
                        core_state <= CORE_ACK;
                    end
                end
                default: begin
                    if (!request_seen) begin
                        ack <= 1'b0;
                        busy <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // Request fields are stable while the request is high
    always @(posedge clk) begin
        if ((core_state == CORE_IDLE) && request_seen) begin
            cfg_write <= request_write;
            cfg_addr <= request_addr;
            cfg_wdata <= request_wdata;
        end
    end

    // Answer fields are stable while the acknowledge is high
    always @(posedge clk) begin
        if ((core_state == CORE_WAIT) && cfg_ack) begin
            answer_rdata <= cfg_rdata;
            answer_err <= cfg_err;
        end
    end

endmodule
