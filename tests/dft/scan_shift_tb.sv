// Scan shift through every chain of the final netlist, from an unknown start
`timescale 1ns/1ps

module scan_shift_tb;

`include "chains.svh"

    localparam real HALF_PERIOD = 5.0;
    localparam int COMPARED = 200;

    function automatic int longest();
        int most = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (CHAIN_LENGTH[chain] > most) begin
                most = CHAIN_LENGTH[chain];
            end
        end
        return most;
    endfunction

    localparam int CYCLES = longest() + COMPARED;

    logic clk = 1'b1;
    logic test_mode = 1'b1;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

`ifdef DFT_TOP
    dvu dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .pclk          (clk),
        .presetn       (1'b1),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .snoop_valid   (1'b0),
        .snoop_addr    (40'd0),
        .snoop_ready   (),
        .refetch_ready (1'b0),
        .refetch_valid (),
        .refetch_addr  (),
        .grant_ready   (1'b0),
        .grant_valid   (),
        .grant_queue   (),
        .grant_tenant  (),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (16'd0),
        .apb_pwdata    (32'd0),
        .apb_prdata    (),
        .apb_pready    (),
        .apb_pslverr   ()
    );
`else
    dvu_slice dut (
        .clk             (clk),
        .reset_n         (1'b1),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .snp_valid       (1'b0),
        .snp_local       (15'd0),
        .snp_tenant      (8'd0),
        .snp_credit      (),
        .snp_dropped     (),
        .pend_valid      (),
        .pend_tenant     (),
        .req_valid       (1'b0),
        .req_tenant      (8'd0),
        .req_first       (8'd0),
        .req_last        (8'd0),
        .res_valid       (),
        .res_tenant      (),
        .res_found       (),
        .res_local       (),
        .res_more        (),
        .cfg_valid       (1'b0),
        .cfg_write       (1'b0),
        .cfg_row         (8'd0),
        .cfg_word        (2'd0),
        .cfg_wdata       (32'd0),
        .cfg_done        (),
        .cfg_rdata       (),
        .cfg_resync      (1'b0),
        .cfg_resync_done (),
        .cfg_init_done   (),
        .bist_start      (1'b0),
        .bist_done       (),
        .bist_fail       ()
    );
`endif

    // In shift both clocks come from the tester at 10 ns, so pclk is clk here. The clock starts
    // high so that the first edge is a falling one and nothing is captured before the pattern.
    always #(HALF_PERIOD) clk = ~clk;

    // One 32-bit LFSR a chain, seeded apart so that no two chains carry the same pattern
    logic [31:0] lfsr [CHAINS];
    logic sent [CHAINS][CYCLES];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    int compared [CHAINS];
    int early [CHAINS];

    initial begin
        int failed;

        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
            compared[chain] = 0;
            early[chain] = 0;
        end

        // Inputs change and outputs are read at the falling edge, half a period from either capture
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= CHAIN_LENGTH[chain]) begin
                    compared[chain]++;
                    if (scan_out[chain] !== (sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain])) begin
                        if (mismatches[chain] == 0) begin
                            first_mismatch[chain] = cycle;
                        end
                        mismatches[chain]++;
                    end
                end else if (cycle == CHAIN_LENGTH[chain] - 1 && !$isunknown(scan_out[chain])) begin
                    // From the unknown start the last flop still holds X one shift before the pattern arrives
                    early[chain] = 1;
                end
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                sent[chain][cycle] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
            end
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] != 0 || early[chain] != 0 || compared[chain] < COMPARED) begin
                failed++;
                $display("chain %0d length %0d %s: FAIL %0d of %0d bits differ, first at shift %0d%s",
                         chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "true",
                         mismatches[chain], compared[chain], first_mismatch[chain],
                         early[chain] ? ", output known one shift early" : "");
            end else begin
                $display("chain %0d length %0d %s: %0d bits out as shifted in", chain, CHAIN_LENGTH[chain],
                         CHAIN_INVERTS[chain] ? "inverting" : "true", compared[chain]);
            end
        end
        if (failed != 0) begin
            $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
            $display("SCAN SHIFT FAIL");
        end else begin
            $display("SCAN SHIFT PASS %0d chains, %0d shifts", CHAINS, CYCLES);
        end
        $finish;
    end

endmodule
