// Gate-level runs of the final top with its four slices: reset from X, and the at-speed BIST
`timescale 1ns/1ps

module gate_top_tb;

    localparam logic [15:0] REG_ID = 16'h0000;
    localparam logic [15:0] REG_CTRL = 16'h0004;
    localparam logic [15:0] REG_STATUS = 16'h0008;
    localparam logic [15:0] REG_BIST_DONE = 16'h0030;
    localparam logic [15:0] REG_BIST_FAIL = 16'h0034;
    localparam logic [31:0] ID_VALUE = 32'h4456_0001;
    localparam logic [31:0] CTRL_BIST = 32'h4;
    localparam logic [21:0] ALL_MACROS = 22'h3f_ffff;
    localparam int BIST_LIMIT = 20000;

    // Clocks as in the interface: clk at 952 ps, pclk at 5 ns from an odd phase
    logic clk = 1'b0;
    logic pclk = 1'b0;

    always #0.476 clk = ~clk;

    initial begin
        #1.37;
        forever #2.5 pclk = ~pclk;
    end

    logic        rst_n = 1'b0;
    logic        presetn = 1'b0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [15:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         snoop_ready;
    wire         refetch_valid;
    wire         grant_valid;
    wire  [39:0] refetch_addr;
    wire  [16:0] grant_queue;
    wire  [7:0]  grant_tenant;
    wire  [45:0] scan_out;

    dvu dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .snoop_valid   (1'b0),
        .snoop_ready   (snoop_ready),
        .snoop_addr    (40'd0),
        .refetch_valid (refetch_valid),
        .refetch_ready (1'b1),
        .refetch_addr  (refetch_addr),
        .grant_valid   (grant_valid),
        .grant_ready   (1'b1),
        .grant_queue   (grant_queue),
        .grant_tenant  (grant_tenant),
        .pclk          (pclk),
        .presetn       (presetn),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (46'd0),
        .scan_out      (scan_out)
    );

    int errors = 0;

    function automatic void fail(string text);
        errors++;
        $error("%0.3f ns: %s", $realtime, text);
    endfunction

    // Core cycles, and a watchdog against a run that never ends
    longint cycle = 0;
    longint watchdog_cycles = 30000;

    always @(posedge clk) begin
        cycle++;
        if (cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: still running after %0d cycles", cycle));
            $display("GATE FAIL");
            $finish;
        end
    end

    // Control outputs (Zealandia-DVU interface, Top ports): the valids and readies of the core
    // ports on clk, and apb_pready and apb_pslverr on pclk. We hold apb_pslverr known in every
    // cycle although the interface makes it valid with apb_pready only, because the slave resets
    // it. The data outputs must be known only while their valid or ready is high. scan_out is
    // left out, because in functional use it shows the last flop of each chain, some of which
    // have no reset.
    bit watching = 1'b0;
    int unknown = 0;
    realtime last_unknown = -1.0;

    task automatic unknown_sample(string text);
        if (unknown < 10) fail(text);
        unknown++;
        last_unknown = $realtime;
    endtask

    always @(negedge clk) begin
        if (watching && $isunknown({snoop_ready, refetch_valid, grant_valid})) begin
            unknown_sample($sformatf("unknown control output: snoop_ready=%b refetch_valid=%b grant_valid=%b",
                                     snoop_ready, refetch_valid, grant_valid));
        end
        if (watching && refetch_valid === 1'b1 && $isunknown(refetch_addr)) begin
            unknown_sample($sformatf("refetch_addr=%h with refetch_valid", refetch_addr));
        end
        if (watching && grant_valid === 1'b1 && $isunknown({grant_queue, grant_tenant})) begin
            unknown_sample($sformatf("grant_queue=%h grant_tenant=%h with grant_valid", grant_queue, grant_tenant));
        end
    end

    always @(negedge pclk) begin
        if (watching && $isunknown({apb_pready, apb_pslverr})) begin
            unknown_sample($sformatf("unknown control output: apb_pready=%b apb_pslverr=%b", apb_pready, apb_pslverr));
        end
        if (watching && apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
            unknown_sample($sformatf("apb_prdata=%h with apb_pready", apb_prdata));
        end
    end

    // When each output first reads known, to show that the run did start from X
    realtime known_at [5] = '{-1.0, -1.0, -1.0, -1.0, -1.0};
    string control_names [5] = '{"snoop_ready", "refetch_valid", "grant_valid", "apb_pready", "apb_pslverr"};

    always @(negedge clk or negedge pclk) begin
        logic [4:0] controls;
        controls = {apb_pslverr, apb_pready, grant_valid, refetch_valid, snoop_ready};
        for (int k = 0; k < 5; k++) begin
            if (known_at[k] < 0.0 && !$isunknown(controls[k])) begin
                known_at[k] = $realtime;
            end
        end
    end

    task automatic report_known();
        for (int k = 0; k < 5; k++) begin
            if (known_at[k] < 0.0) begin
                $display("reset: %s never known", control_names[k]);
            end else begin
                $display("reset: %s first known at %0.3f ns", control_names[k], known_at[k]);
            end
        end
        if (last_unknown >= 0.0) $display("reset: last unknown sample at %0.3f ns", last_unknown);
    endtask

    // APB master, driving 0.1 ns after a pclk edge and reading the slave there
    task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
        int waits;
        @(posedge pclk);
        #0.1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = addr;
        apb_pwdata = wdata;
        @(posedge pclk);
        #0.1;
        apb_penable = 1'b1;
        waits = 0;
        while (apb_pready !== 1'b1 && waits < 2000) begin
            @(posedge pclk);
            #0.1;
            waits++;
        end
        if (apb_pready !== 1'b1) begin
            fail($sformatf("APB access at %h never ended (apb_pready=%b)", addr, apb_pready));
        end
        rdata = apb_prdata;
        error = apb_pslverr;
        @(posedge pclk);
        #0.1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_read(input logic [15:0] addr, output logic [31:0] data);
        logic error;
        apb_access(1'b0, addr, 32'd0, data, error);
        if (error !== 1'b0) fail($sformatf("APB read at %h ended with apb_pslverr=%b", addr, error));
        if ($isunknown(data)) fail($sformatf("APB read at %h returned %h", addr, data));
    endtask

    task automatic apb_write(input logic [15:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        logic error;
        apb_access(1'b1, addr, data, unused, error);
        if (error !== 1'b0) fail($sformatf("APB write at %h ended with apb_pslverr=%b", addr, error));
    endtask

    // Both resets low from the start, so from X. By default they last little more than the
    // interface's power-on minimum (presetn two pclk periods, rst_n four pclk periods after
    // presetn fell); +presetn_ns and +rst_n_ns lengthen them.
    real presetn_ns = 11.0;
    real rst_n_ns = 20.45;

    task automatic power_on();
        void'($value$plusargs("presetn_ns=%f", presetn_ns));
        void'($value$plusargs("rst_n_ns=%f", rst_n_ns));
        if (presetn_ns < 10.0 || rst_n_ns < 20.0) fail("a reset pulse shorter than the interface allows at power-on");
        rst_n = 1'b0;
        presetn = 1'b0;
        fork
            #(presetn_ns) presetn = 1'b1;
            #(rst_n_ns) rst_n = 1'b1;
        join
        watching = 1'b1;
    endtask

    task automatic wait_init();
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            apb_read(REG_STATUS, status);
            polls++;
        end while (status[0] !== 1'b1 && polls < 200);
        if (status[0] !== 1'b1) fail("STATUS.init_done never rose after reset");
    endtask

    task automatic run_reset();
        logic [31:0] data;
        power_on();
        $display("reset: presetn released at %0.3f ns, rst_n at %0.3f ns, cycle %0d", presetn_ns, rst_n_ns, cycle);

        // Idle through initialization and beyond
        repeat (400) @(posedge clk);

        // One register access across both clock domains
        apb_read(REG_ID, data);
        if (data !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
        repeat (200) @(posedge clk);
        report_known();
        $display("reset: %0d cycles watched after release, %0d unknown samples", cycle, unknown);
    endtask

    // Macro of each BIST_DONE and BIST_FAIL bit (Zealandia-DVU interface, Registers)
    function automatic string macro_name(int bit_index);
        if (bit_index == 0) return "group table";
        if (bit_index == 1) return "tenant table";
        if ((bit_index - 2) % 5 == 0) return $sformatf("u_slice%0d watch bitmap", (bit_index - 2) / 5);
        return $sformatf("u_slice%0d pending bank %0d", (bit_index - 2) / 5, (bit_index - 2) % 5 - 1);
    endfunction

    // One BIST from its start write to the first read of CTRL.bist as 0, as the RTL bench counts it
    task automatic run_one_bist(input logic [21:0] expected_fail, input string label);
        logic [31:0] data;
        logic [21:0] done_bits;
        longint started;
        longint took;
        int polls;
        apb_write(REG_CTRL, CTRL_BIST);
        started = cycle;
        polls = 0;
        do begin
            apb_read(REG_CTRL, data);
            polls++;
        end while (data[2] !== 1'b0 && cycle - started <= BIST_LIMIT + 1000);
        took = cycle - started;
        $display("BIST cycles %0d (%s)", took, label);
        if (data[2] !== 1'b0) fail($sformatf("CTRL.bist still reads %b after %0d cycles", data[2], took));
        if (took > BIST_LIMIT) fail($sformatf("BIST took %0d cycles, the limit is %0d", took, BIST_LIMIT));

        apb_read(REG_BIST_DONE, data);
        done_bits = data[21:0];
        $display("BIST done %06h (%s)", data[21:0], label);
        if (data[21:0] !== ALL_MACROS) fail($sformatf("BIST_DONE reads %h, expected %h", data[21:0], ALL_MACROS));
        apb_read(REG_BIST_FAIL, data);
        $display("BIST fail %06h (%s)", data[21:0], label);
        if (data[21:0] !== expected_fail) fail($sformatf("BIST_FAIL reads %h, expected %h", data[21:0], expected_fail));
        for (int k = 0; k < 22; k++) begin
            $display("BIST macro %2d done %b fail %b, %s%s", k, done_bits[k], data[k], macro_name(k),
                     expected_fail[k] ? " (planted fault)" : "");
        end
        apb_read(REG_STATUS, data);
        if (data[3] !== 1'b0) fail("STATUS.bist_busy still reads 1");
        if (data[4] !== (expected_fail == '0)) fail($sformatf("STATUS.bist_pass reads %b", data[4]));
    endtask

    task automatic run_bist(input bit faulty);
        string fault_type;
        power_on();
        wait_init();
        if (!faulty) begin
            run_one_bist('0, "no fault");
            return;
        end

        // The models plant a stuck bit in every macro of the named type. The group table is the
        // only fakeram7_256x32, so exactly BIST_FAIL bit 0 must read 1.
        if (!$value$plusargs("sram_fault=%s", fault_type) || fault_type != "fakeram7_256x32") begin
            fail("the fault run needs +sram_fault=fakeram7_256x32");
            return;
        end
        run_one_bist(22'h00_0001, "fault in fakeram7_256x32");

        // The same stuck bit in one slice macro alone, by the model's own flag: pending bank 3 of
        // slice 2 is bit 2 + 5 * 2 + 1 + 3 = 16.
        dut.\u_group_table.u_macro .fault = 1'b0;
        dut.u_slice2.\banks[3].u_bank.u_sram.u_macro .fault = 1'b1;
        run_one_bist(22'h01_0000, "fault in u_slice2 pending bank 3");
    endtask

    initial begin
        string test;
        if (!$value$plusargs("test=%s", test)) test = "";
        void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
        case (test)
            "reset": run_reset();
            "bist": run_bist(1'b0);
            "bist_fault": run_bist(1'b1);
            default: fail($sformatf("unknown run '%s'", test));
        endcase
        if (unknown != 0) fail($sformatf("%0d samples of unknown control outputs", unknown));
        if (errors != 0) begin
            $display("GATE FAIL %s, %0d errors", test, errors);
        end else begin
            $display("GATE PASS %s, %0d cycles", test, cycle);
        end
        $finish;
    end

endmodule
