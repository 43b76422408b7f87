// Self-checking top-level testbench of dvu; the run is picked by +test=NAME
`timescale 1ns/1ps
`include "dvu_config.vh"

module dvu_tb;

    localparam int QUEUES = 131072;
    localparam logic [22:0] WINDOW_BASE = 23'h51a3c;
    localparam logic [31:0] ID_VALUE = 32'h4456_0001;

    // Register offsets
    localparam logic [15:0] REG_ID = 16'h0000;
    localparam logic [15:0] REG_CTRL = 16'h0004;
    localparam logic [15:0] REG_STATUS = 16'h0008;
    localparam logic [15:0] REG_BASE = 16'h000c;
    localparam logic [15:0] REG_DROP_WINDOW = 16'h0010;
    localparam logic [15:0] REG_DROP_GROUP = 16'h0014;
    localparam logic [15:0] REG_GRANT_COUNT = 16'h0018;
    localparam logic [15:0] REG_REFETCH_COUNT = 16'h001c;
    localparam logic [15:0] REG_DROP_WATCH = 16'h0020;
    localparam logic [15:0] REG_BIST_DONE = 16'h0030;
    localparam logic [15:0] REG_BIST_FAIL = 16'h0034;

    localparam logic [31:0] CTRL_ENABLE = 32'h1;
    localparam logic [31:0] CTRL_RESYNC = 32'h2;
    localparam logic [31:0] CTRL_BIST = 32'h4;

    localparam logic [31:0] STATUS_INIT_DONE = 32'h01;
    localparam logic [31:0] STATUS_IDLE = 32'h02;
    localparam logic [31:0] STATUS_RESYNC_BUSY = 32'h04;
    localparam logic [31:0] STATUS_BIST_BUSY = 32'h08;
    localparam logic [31:0] STATUS_BIST_PASS = 32'h10;

    localparam logic [21:0] ALL_MACROS = 22'h3f_ffff;

    // Sustained rate of every throughput run
    localparam int MIN_GRANTS_PER_KCYCLE = 980;

    // Longest wait, from ring to grant, of the starved queue in the cursor case
    localparam int CURSOR_BOUND = 120;

    // Grant loop without bank contention, in cycles from one pick on an
    // engine credit to the next pick on the same credit
    localparam int LOOP_BOUND = 12;
    localparam int ENGINES_PER_SLICE = `DVU_ENGINES;

    // Clocks
    real period_ns = 0.952;
    logic clk = 1'b0;
    logic pclk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // pclk starts at an odd phase so that its edges drift against clk
    initial begin
        #1.37;
        forever #2.5 pclk = ~pclk;
    end

    // Ports
    logic        rst_n = 1'b0;
    logic        presetn = 1'b0;
    logic        snoop_valid = 1'b0;
    wire         snoop_ready;
    logic [39:0] snoop_addr = '0;
    wire         refetch_valid;
    logic        refetch_ready = 1'b0;
    wire  [39:0] refetch_addr;
    wire         grant_valid;
    logic        grant_ready = 1'b0;
    wire  [16:0] grant_queue;
    wire  [7:0]  grant_tenant;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [15:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire  [45:0] scan_out;

    dvu dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .snoop_valid   (snoop_valid),
        .snoop_ready   (snoop_ready),
        .snoop_addr    (snoop_addr),
        .refetch_valid (refetch_valid),
        .refetch_ready (refetch_ready),
        .refetch_addr  (refetch_addr),
        .grant_valid   (grant_valid),
        .grant_ready   (grant_ready),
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

    dvu_ref u_ref (
        .clk           (clk),
        .rst_n         (rst_n),
        .snoop_valid   (snoop_valid),
        .snoop_ready   (snoop_ready),
        .snoop_addr    (snoop_addr),
        .refetch_valid (refetch_valid),
        .refetch_ready (refetch_ready),
        .refetch_addr  (refetch_addr),
        .grant_valid   (grant_valid),
        .grant_ready   (grant_ready),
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
        .apb_pslverr   (apb_pslverr)
    );

    function automatic void fail(string text);
        u_ref.fail(text);
    endfunction

    // A case's verdict is printed even after the model's own error lines have run out
    function automatic void fail_verdict(string text);
        fail(text);
        if (u_ref.errors > u_ref.PRINTED_ERRORS) $display("ERROR %0.3f ns: %s", $realtime, text);
    endfunction

    // Run control
    string       test_name = "";
    longint      cycle = 0;
    longint      watchdog_cycles = 40000;
    logic [22:0] base_value = WINDOW_BASE;

    // Port monitors
    bit          snoop_taken = 1'b0;
    bit          resnoop = 1'b0;
    bit          active [QUEUES];
    bit          window_open = 1'b0;
    int unsigned window_grants = 0;
    int unsigned window_limit = 0;
    longint      window_end = 0;
    int unsigned tenant_grants [256];
    int          front_queue = -1;
    int unsigned window_snoop_stalls = 0;
    int unsigned window_grant_gaps = 0;

    // Rung and not yet refetched, per tenant, for queues marked active
    int          group_owner [256];
    int          tenant_rung [256];
    int          tenant_lowest [256];
    int unsigned queue_grants [QUEUES];
    int unsigned queue_refetches [QUEUES];
    int unsigned grants_total = 0;
    int unsigned refetches_total = 0;
    int          grant_log [$];
    logic [39:0] snoop_fifo [$];

    // Grant times of the tenant under the loop check
    int          loop_tenant = -1;
    longint      loop_times [$];

    // Timed drains: queues listed with the grant count that ends each
    int unsigned timed_target [QUEUES];
    int          timed_queues [$];
    int          timed_left = 0;
    longint      timed_last = 0;
    longint      last_snoop_cycle = 0;
    longint      last_apb_cycle = 0;
    int          tenant_quantum [256];

    // Transfer cycles of a burst into one bank
    bit          burst_on = 1'b0;
    longint      burst_times [$];

    // Cursor sweep: in every (tenant, slice) pair, queue A rings again after each
    // refetch until queue B above it in the same word has been granted
    bit          sweep_on = 1'b0;
    bit          sweep_b_sent [1024];
    bit          sweep_b_rung [1024];
    bit          sweep_b_granted [1024];
    int unsigned sweep_a_after_b [1024];
    int unsigned sweep_done = 0;

    // Sweep positions: four A queues from bit sweep_bit_a and B in bits 16 to 31
    // of the pair's first word
    localparam int SWEEP_A_QUEUES = 4;
    localparam int SWEEP_A_AFTER_B = 2 * SWEEP_A_QUEUES;

    function automatic int sweep_bit_a(int tenant, int slice);
        return (tenant + 3 * slice) % 13;
    endfunction

    function automatic int sweep_bit_b(int tenant, int slice);
        return 16 + (tenant * 7 + slice) % 16;
    endfunction

    function automatic int sweep_queue(int tenant, int slice, int bit_index);
        return tenant * 512 + bit_index * 4 + slice;
    endfunction

    function automatic logic [31:0] sweep_watch_word(int tenant, int slice);
        logic [31:0] word;
        word = 32'd1 << sweep_bit_b(tenant, slice);
        for (int i = 0; i < SWEEP_A_QUEUES; i++) word[sweep_bit_a(tenant, slice) + i] = 1'b1;
        return word;
    endfunction

    function automatic int sweep_pair(int queue);
        return (queue >> 9) * 4 + (queue & 3);
    endfunction

    // 1 for an A queue, 2 for a B queue, 0 otherwise
    function automatic int sweep_role(int queue);
        int tenant;
        int slice;
        int bit_index;
        tenant = queue >> 9;
        slice = queue & 3;
        bit_index = (queue >> 2) & 127;
        if (bit_index >= sweep_bit_a(tenant, slice) && bit_index < sweep_bit_a(tenant, slice) + SWEEP_A_QUEUES) return 1;
        if (bit_index == sweep_bit_b(tenant, slice)) return 2;
        return 0;
    endfunction

    function automatic void sweep_count_grant(int queue);
        int pair;
        pair = sweep_pair(queue);
        if (sweep_role(queue) == 1) begin
            if (!sweep_b_sent[pair]) begin
                snoop_fifo.push_front(line_of(sweep_queue(queue >> 9, queue & 3, sweep_bit_b(queue >> 9, queue & 3))));
                sweep_b_sent[pair] = 1'b1;
            end
            if (sweep_b_rung[pair] && !sweep_b_granted[pair]) sweep_a_after_b[pair]++;
        end else if (sweep_role(queue) == 2 && !sweep_b_granted[pair]) begin
            sweep_b_granted[pair] = 1'b1;
            sweep_done++;
        end
    endfunction

    always @(posedge clk) begin
        cycle++;
        if (cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
            $display("BENCH FAIL");
            $finish;
        end

        // Transfers count once the power-on reset has closed the ports
        if (snoop_valid && snoop_ready && u_ref.core_started) begin
            snoop_taken = 1'b1;
            last_snoop_cycle = cycle;
            if (burst_on) burst_times.push_back(cycle);
            if (active[snoop_addr[16:0]]) tenant_rung[group_owner[snoop_addr[16:9]]]++;
            if (sweep_on && sweep_role(snoop_addr[16:0]) == 2) sweep_b_rung[sweep_pair(snoop_addr[16:0])] = 1'b1;
        end

        if (refetch_valid && refetch_ready && u_ref.core_started) begin
            refetches_total++;
            queue_refetches[refetch_addr[16:0]]++;
            if (active[refetch_addr[16:0]]) tenant_rung[group_owner[refetch_addr[16:9]]]--;
            if (resnoop && rst_n && active[refetch_addr[16:0]]) begin
                if (refetch_addr[16:0] == front_queue) snoop_fifo.push_front({base_value, refetch_addr[16:0]});
                else snoop_fifo.push_back({base_value, refetch_addr[16:0]});
            end
            if (sweep_on && sweep_role(refetch_addr[16:0]) == 1 && !sweep_b_granted[sweep_pair(refetch_addr[16:0])]) begin
                snoop_fifo.push_front({base_value, refetch_addr[16:0]});
            end
        end

        if (grant_valid && grant_ready && u_ref.core_started) begin
            grants_total++;
            queue_grants[grant_queue]++;
            grant_log.push_back(grant_queue);
            if (timed_target[grant_queue] != 0 && queue_grants[grant_queue] == timed_target[grant_queue]) begin
                timed_left--;
                timed_last = cycle;
            end
            if (sweep_on) sweep_count_grant(grant_queue);
            if (grant_tenant == loop_tenant) loop_times.push_back(cycle);
            if (window_open) begin
                window_grants++;
                tenant_grants[grant_tenant]++;
                if (window_grants == window_limit) begin
                    window_open = 1'b0;
                    window_end = cycle;
                end
            end
        end

        if (window_open) begin
            if (snoop_valid && !snoop_ready) window_snoop_stalls++;
            if (!grant_valid) window_grant_gaps++;
            for (int t = 0; t < 256; t++) begin
                if (tenant_rung[t] < tenant_lowest[t]) tenant_lowest[t] = tenant_rung[t];
            end
        end
    end

    // Port trace between two times in ns, for +trace=FROM:TO
    real trace_from = -1.0;
    real trace_to = -1.0;

    initial begin
        string window;
        if ($value$plusargs("trace=%s", window)) begin
            int colon;
            colon = 0;
            for (int i = 0; i < window.len(); i++) if (window[i] == ":") colon = i;
            trace_from = window.substr(0, colon - 1).atoreal();
            trace_to = window.substr(colon + 1, window.len() - 1).atoreal();
        end
    end

    always @(posedge pclk) begin
        if ($realtime >= trace_from && $realtime <= trace_to) begin
            $display("%0.3f pclk rst_n=%b presetn=%b psel=%b penable=%b pwrite=%b paddr=%h pwdata=%h prdata=%h pready=%b pslverr=%b",
                     $realtime, rst_n, presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata,
                     apb_prdata, apb_pready, apb_pslverr);
        end
    end

    always @(posedge clk) begin
        if ($realtime >= trace_from && $realtime <= trace_to) begin
            $display("%0.3f clk rst_n=%b snoop %b%b %h refetch %b%b %h grant %b%b %0d/%0d",
                     $realtime, rst_n, snoop_valid, snoop_ready, snoop_addr, refetch_valid, refetch_ready,
                     refetch_addr, grant_valid, grant_ready, grant_queue, grant_tenant);
        end
    end

    // Snoop source: one address from snoop_fifo at a time, held until taken
    int snoop_rate = 100;

    initial begin
        forever begin
            @(posedge clk);
            #0.1;
            if (snoop_taken || !snoop_valid) begin
                snoop_taken = 1'b0;
                if (snoop_fifo.size() != 0 && $urandom_range(99) < snoop_rate) begin
                    snoop_addr = snoop_fifo.pop_front();
                    snoop_valid = 1'b1;
                end else begin
                    snoop_valid = 1'b0;
                end
            end
        end
    end

    // Back pressure from the agent and the scheduler
    int refetch_ready_rate = 100;
    int grant_ready_rate = 100;

    initial begin
        forever begin
            @(posedge clk);
            #0.1;
            refetch_ready = $urandom_range(99) < refetch_ready_rate;
            grant_ready = $urandom_range(99) < grant_ready_rate;
        end
    end

    // Extra snoops to a few words that scans hold
    bit hammer_on = 1'b0;
    int hammer_period = 8;
    int hammer_queues [$];

    initial begin
        forever begin
            repeat (hammer_period) @(posedge clk);
            #0.2;
            if (hammer_on && hammer_queues.size() != 0 && snoop_fifo.size() < 64) begin
                snoop_fifo.push_back({base_value, hammer_queues[$urandom_range(hammer_queues.size() - 1)][16:0]});
            end
        end
    end

    function automatic logic [39:0] line_of(int queue);
        return {base_value, queue[16:0]};
    endfunction

    // APB master. Inputs are driven 0.1 ns after a pclk edge and the slave's
    // outputs are read there too, so each decision is made for the next edge.
    realtime apb_phase = -1.0;
    realtime apb_setup_time = -1.0;
    bit      apb_abort = 1'b0;

    task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
        if ($realtime != apb_phase) begin
            @(posedge pclk);
            #0.1;
        end
        apb_psel = 1'b1;
        apb_setup_time = $realtime;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = addr;
        apb_pwdata = wdata;
        @(posedge pclk);
        #0.1;
        apb_penable = 1'b1;
        while (!apb_pready && !apb_abort) begin
            @(posedge pclk);
            #0.1;
        end
        rdata = apb_prdata;
        error = apb_pslverr || apb_abort;
        if (!apb_abort) begin
            @(posedge pclk);
            #0.1;
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_phase = $realtime;
        last_apb_cycle = cycle;
    endtask

    // APB access times, counted in pclk edges from the one that samples the
    // setup phase to the one that samples apb_pready high. Only accesses that
    // start at least four edges after the one before ended, and end without
    // apb_pslverr, are judged, and only while apb_timing_on is set.
    localparam int APB_KINDS = 8;
    localparam int APB_GAP = 4;

    bit      apb_timing_on = 1'b0;
    longint  apb_edge = 0;
    longint  apb_setup_edge = 0;
    longint  apb_end_edge = -100;
    longint  apb_setup_gap = 0;
    int      apb_last_n = 0;
    int      apb_last_kind = -1;
    int      apb_kind_count [APB_KINDS];
    int      apb_kind_low [APB_KINDS];
    int      apb_kind_high [APB_KINDS];

    // Register, GROUP, TENANT_LO and TENANT_HI, WATCH; reads even, writes odd
    function automatic int apb_kind(logic [15:0] addr, bit write);
        int area;
        if (addr < 16'h1000) area = 0;
        else if (addr < 16'h2000) area = 1;
        else if (addr < 16'h4000) area = 2;
        else area = 3;
        return 2 * area + int'(write);
    endfunction

    function automatic string apb_kind_name(int kind);
        string names [APB_KINDS] = '{"register read", "register write", "GROUP read", "GROUP write",
                                     "TENANT read", "TENANT write", "WATCH read", "WATCH write"};
        return names[kind];
    endfunction

    // N at 200 MHz and 1.05 GHz, from the interface's APB table
    function automatic int apb_kind_min(int kind);
        int low [APB_KINDS] = '{6, 6, 7, 7, 7, 7, 8, 9};
        return low[kind];
    endfunction

    function automatic int apb_kind_max(int kind);
        int high [APB_KINDS] = '{6, 6, 7, 7, 7, 8, 8, 9};
        return high[kind];
    endfunction

    always @(posedge pclk) begin
        apb_edge++;
        if (apb_psel && !apb_penable) begin
            apb_setup_edge = apb_edge;
            apb_setup_gap = apb_edge - apb_end_edge;
        end else if (apb_psel && apb_penable && apb_pready) begin
            apb_end_edge = apb_edge;
            apb_last_n = int'(apb_edge - apb_setup_edge);
            apb_last_kind = -1;
            if (apb_timing_on && !apb_pslverr && apb_setup_gap >= APB_GAP) begin
                int kind;
                kind = apb_kind(apb_paddr, apb_pwrite);
                apb_last_kind = kind;
                apb_kind_count[kind]++;
                if (apb_last_n < apb_kind_low[kind]) apb_kind_low[kind] = apb_last_n;
                if (apb_last_n > apb_kind_high[kind]) apb_kind_high[kind] = apb_last_n;
                if (apb_last_n < apb_kind_min(kind) || apb_last_n > apb_kind_max(kind)) begin
                    fail($sformatf("APB %s at %h took N = %0d pclk cycles, the interface gives %0d to %0d",
                                   apb_kind_name(kind), apb_paddr, apb_last_n, apb_kind_min(kind), apb_kind_max(kind)));
                end
            end
        end
    end

    function automatic void apb_times_clear();
        for (int k = 0; k < APB_KINDS; k++) begin
            apb_kind_count[k] = 0;
            apb_kind_low[k] = 1 << 30;
            apb_kind_high[k] = 0;
        end
    endfunction

    // Every kind must have been judged at least once
    function automatic void apb_times_report(string label);
        for (int k = 0; k < APB_KINDS; k++) begin
            if (apb_kind_count[k] == 0) begin
                fail($sformatf("%s: no %s was judged against its access time", label, apb_kind_name(k)));
            end else begin
                $display("%s: %0d %s accesses, N %0d to %0d (interface %0d to %0d)", label, apb_kind_count[k],
                         apb_kind_name(k), apb_kind_low[k], apb_kind_high[k], apb_kind_min(k), apb_kind_max(k));
            end
        end
    endfunction

    task automatic apb_write(input logic [15:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        bit error;
        apb_access(1'b1, addr, data, unused, error);
        if (error) fail($sformatf("APB write at %h ended with apb_pslverr", addr));
    endtask

    task automatic apb_read(input logic [15:0] addr, output logic [31:0] data);
        bit error;
        apb_access(1'b0, addr, 32'd0, data, error);
        if (error) fail($sformatf("APB read at %h ended with apb_pslverr", addr));
    endtask

    task automatic apb_expect_error(input bit write, input logic [15:0] addr);
        logic [31:0] data;
        bit error;
        apb_access(write, addr, 32'hdead_beef, data, error);
        if (!error) fail($sformatf("APB %s at %h ended without apb_pslverr", u_ref.direction(write), addr));
    endtask

    task automatic apb_check(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected);
        logic [31:0] data;
        apb_read(addr, data);
        if ((data & mask) != (expected & mask)) begin
            fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, expected, mask));
        end
    endtask

    // Tables
    function automatic logic [15:0] group_addr(int group);
        return 16'h1000 + 16'(group * 4);
    endfunction

    function automatic logic [15:0] tenant_addr(int tenant);
        return 16'h2000 + 16'(tenant * 8);
    endfunction

    function automatic logic [15:0] watch_addr(int index);
        return 16'h4000 + 16'(index * 4);
    endfunction

    function automatic int watch_index(int queue);
        int local_index;
        local_index = queue >> 2;
        return (queue & 3) * 1024 + ((local_index >> 7) & 255) * 4 + ((local_index >> 5) & 3);
    endfunction

    task automatic set_group(int group, int tenant, bit valid);
        group_owner[group] = tenant;
        apb_write(group_addr(group), {23'd0, valid, tenant[7:0]});
    endtask

    function automatic logic [31:0] tenant_word(int first, int last, int quantum, bit enable);
        return {enable, 10'd0, quantum[4:0], last[7:0], first[7:0]};
    endfunction

    task automatic set_tenant(int tenant, int first, int last, int quantum, bit enable);
        tenant_quantum[tenant] = quantum;
        apb_write(tenant_addr(tenant), tenant_word(first, last, quantum, enable));
    endtask

    // Watch words are planned here and written once each
    logic [31:0] watch_plan [4096];
    bit          watch_dirty [4096];

    function automatic void watch_add_word(int index, logic [31:0] word);
        watch_plan[index] = word;
        watch_dirty[index] = 1'b1;
    endfunction

    function automatic void watch_add(int queue, bit on);
        int index;
        index = watch_index(queue);
        watch_plan[index][(queue >> 2) & 31] = on;
        watch_dirty[index] = 1'b1;
    endfunction

    task automatic watch_flush();
        for (int i = 0; i < 4096; i++) begin
            if (watch_dirty[i]) begin
                apb_write(watch_addr(i), watch_plan[i]);
                watch_dirty[i] = 1'b0;
            end
        end
    endtask

    function automatic void forget_tables();
        for (int i = 0; i < 4096; i++) begin
            watch_plan[i] = '0;
            watch_dirty[i] = 1'b0;
        end
    endfunction

    // Resets and waits
    task automatic wait_clk(int count);
        repeat (count) @(posedge clk);
        #0.1;
    endtask

    task automatic wait_init();
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            apb_read(REG_STATUS, status);
            polls++;
        end while (!status[0] && polls < 200);
        if (!status[0]) fail("STATUS.init_done never rose after reset");
    endtask

    // Both pins are low from time 0. presetn rises after pclk edge 4 and rst_n
    // 20.3 ns after presetn fell, just past the interface's power-on minimum.
    task automatic power_on();
        forget_tables();
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (4) @(posedge pclk);
        #1.0;
        presetn = 1'b1;
        wait ($realtime >= 20.3);
        rst_n = 1'b1;
        wait_init();
    endtask

    task automatic core_reset_pulse(int cycles);
        @(posedge clk);
        #0.31;
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        #0.27;
        rst_n = 1'b1;
        forget_tables();
    endtask

    task automatic enable_unit();
        apb_write(REG_CTRL, CTRL_ENABLE);
    endtask

    // Quiet points
    task automatic wait_snoops_sent(int limit);
        int waited;
        waited = 0;
        while ((snoop_fifo.size() != 0 || snoop_valid) && waited < limit) begin
            wait_clk(1);
            waited++;
        end
        if (snoop_fifo.size() != 0 || snoop_valid) fail("snoops still waiting at the port");
    endtask

    task automatic drain(int limit);
        int waited;
        bit empty;
        resnoop = 1'b0;
        hammer_on = 1'b0;
        refetch_ready_rate = 100;
        grant_ready_rate = 100;
        wait_snoops_sent(limit);
        waited = 0;
        empty = 1'b0;
        while (!empty && waited < limit) begin
            wait_clk(50);
            waited += 50;
            empty = u_ref.outstanding_count() == 0 && u_ref.must_grant_count() == 0;
        end

        // Late duplicates show up as refetches of queues that are not pending
        wait_clk(100);
        if (!empty) begin
            if (u_ref.outstanding_count() != 0) begin
                fail($sformatf("%0d refetched queues still wait for their grant", u_ref.outstanding_count()));
            end
            u_ref.report_must_grant();
        end
    endtask

    task automatic wait_idle(string label, int limit, output bit met, output int waited);
        logic [31:0] status;
        longint started;
        started = cycle;
        do begin
            apb_read(REG_STATUS, status);
        end while ((status & STATUS_IDLE) == 0 && cycle - started < limit);
        met = (status & STATUS_IDLE) != 0;
        waited = int'(cycle - started);
        if (!met) begin
            fail($sformatf("%s: STATUS.idle still 0 after %0d cycles with no traffic", label, waited));
        end
    endtask

    // Timed drain: the queues are listed before they ring
    function automatic void timed_add(int queue);
        if (timed_target[queue] != 0) return;
        timed_target[queue] = queue_grants[queue] + 1;
        timed_queues.push_back(queue);
        timed_left++;
    endfunction

    function automatic void timed_clear();
        foreach (timed_queues[i]) timed_target[timed_queues[i]] = 0;
        timed_queues.delete();
        timed_left = 0;
    endfunction

    // Drain bound of the interface's Scheduling section. It is counted from
    // the later of the last snoop transfer and the last APB answer, since the
    // bound assumes no APB write, and every listed queue counts as pending.
    task automatic timed_drain(string label, output bit met);
        int tenant_count [256];
        int pair_count [1024];
        int slice_count [4];
        int pending;
        int busiest;
        int scans;
        int tenants;
        int rounds;
        int grants;
        int bound;
        longint start;
        pending = timed_queues.size();
        for (int s = 0; s < 4; s++) slice_count[s] = 0;
        for (int t = 0; t < 256; t++) tenant_count[t] = 0;
        for (int p = 0; p < 1024; p++) pair_count[p] = 0;
        foreach (timed_queues[i]) begin
            int tenant;
            tenant = group_owner[(timed_queues[i] >> 9) & 255];
            tenant_count[tenant]++;
            pair_count[4 * tenant + (timed_queues[i] & 3)]++;
            slice_count[timed_queues[i] & 3]++;
        end
        busiest = 0;
        for (int s = 0; s < 4; s++) if (slice_count[s] > busiest) busiest = slice_count[s];
        scans = 12 * ((busiest + ENGINES_PER_SLICE - 1) / ENGINES_PER_SLICE);
        if (pending > scans) scans = pending;
        tenants = 0;
        rounds = 0;
        grants = 0;
        for (int t = 0; t < 256; t++) begin
            if (tenant_count[t] != 0) begin
                int quantum;
                quantum = tenant_quantum[t] < 1 ? 1 : tenant_quantum[t];
                tenants++;
                if ((tenant_count[t] + quantum - 1) / quantum > rounds) rounds = (tenant_count[t] + quantum - 1) / quantum;
                for (int slice = 0; slice < 4; slice++) begin
                    int need;
                    need = pair_count[4 * t + slice] < quantum ? pair_count[4 * t + slice] : quantum;
                    if (need > grants) grants = need;
                end
            end
        end
        bound = 40 + scans + rounds * ((tenants + 15) / 16) * (16 + 12 * grants);
        start = last_snoop_cycle > last_apb_cycle ? last_snoop_cycle : last_apb_cycle;
        while (timed_left != 0 && cycle - start <= bound) wait_clk(1);
        met = timed_left == 0;
        if (!met) begin
            fail($sformatf("%s: %0d of %0d queues not granted within D = %0d cycles (%0d tenants, %0d rounds, G = %0d)",
                           label, timed_left, pending, bound, tenants, rounds, grants));
        end else begin
            $display("%s: drain of %0d queues of %0d tenants took %0d cycles, D = %0d (%0d rounds, G = %0d)",
                     label, pending, tenants, timed_last - start, bound, rounds, grants);
        end
        timed_clear();
    endtask

    task automatic check_counters();
        logic [31:0] data;
        for (int i = 0; i < 8; i++) begin
            apb_read(REG_DROP_WINDOW + 16'(i * 4), data);
            if (!u_ref.counter_matches(i, data)) begin
                fail($sformatf("counter at %h reads %0d, expected %0d", REG_DROP_WINDOW + 16'(i * 4), data, u_ref.counter(i)));
            end
        end
    endtask

    function automatic void clear_grant_records();
        for (int q = 0; q < QUEUES; q++) begin
            queue_grants[q] = 0;
            queue_refetches[q] = 0;
        end
        grant_log.delete();
        grants_total = 0;
        refetches_total = 0;
    endfunction

    task automatic finish_run();
        if (!u_ref.core_started || !u_ref.apb_started) fail("the power-on reset never reached edge 4 of its clocks, so the ports were not judged");
        if (u_ref.errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", u_ref.errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // Throughput window. Only the runs' main windows print the figure, since
    // sign-off keeps the last value of a figure that a run prints twice.
    task automatic measure(int warmup, int length, string label, int least = MIN_GRANTS_PER_KCYCLE, bit print_figure = 1'b1);
        int unsigned figure;
        wait_clk(warmup);
        for (int t = 0; t < 256; t++) tenant_grants[t] = 0;
        window_grants = 0;
        window_snoop_stalls = 0;
        window_open = 1'b1;
        wait_clk(length);
        window_open = 1'b0;
        figure = (window_grants * 1000) / length;
        $display("%s: %0d grants in %0d cycles, snoop waiting on snoop_ready in %0d", label, window_grants, length, window_snoop_stalls);
        if (print_figure) $display("FIGURE grants_per_kcycle %0d", figure);
        if (figure < least) fail($sformatf("%s: %0d grants per 1,000 cycles, at least %0d required", label, figure, least));
    endtask

    // Throughput and shares over a fixed number of grants, which for the
    // workload is a whole number of rounds
    task automatic measure_grants(int warmup, int grants, string label);
        int unsigned figure;
        longint started;
        wait_clk(warmup);
        for (int t = 0; t < 256; t++) tenant_grants[t] = 0;
        window_grants = 0;
        window_snoop_stalls = 0;
        window_grant_gaps = 0;
        window_limit = grants;
        started = cycle;
        window_open = 1'b1;
        while (window_open && cycle - started < 2 * grants) wait_clk(1);
        if (window_open) begin
            window_open = 1'b0;
            window_end = cycle;
            fail($sformatf("%s: only %0d of %0d grants in %0d cycles", label, window_grants, grants, cycle - started));
        end
        window_limit = 0;
        figure = (window_grants * 1000) / int'(window_end - started);
        $display("%s: %0d grants in %0d cycles, grant_valid low in %0d, snoop waiting on snoop_ready in %0d",
                 label, window_grants, window_end - started, window_grant_gaps, window_snoop_stalls);
        $display("FIGURE grants_per_kcycle %0d", figure);
        if (figure < MIN_GRANTS_PER_KCYCLE) fail($sformatf("%s: %0d grants per 1,000 cycles, at least %0d required", label, figure, MIN_GRANTS_PER_KCYCLE));
    endtask

    // Run: 256 tenants with one active queue each
    task automatic run_tenants();
        watchdog_cycles = 200000;
        power_on();
        apb_write(REG_BASE, {9'd0, base_value});

        // Each tenant's queue lies in bits 0 to 31 of its first word, which also
        // holds the cursor sweep's queues. Every watch write marks its new bits,
        // so the marks are granted and drained before the window.
        for (int t = 0; t < 256; t++) begin
            int queue;
            queue = sweep_queue(t, t % 4, (t * 37) % 32);
            set_group(t, t, 1'b1);
            set_tenant(t, t, t, 4, 1'b1);
            watch_plan[watch_index(queue)] = sweep_watch_word(t, t % 4) | (32'd1 << ((t * 37) % 32));
            watch_dirty[watch_index(queue)] = 1'b1;
            active[queue] = 1'b1;
        end
        watch_flush();
        drain(2000);
        enable_unit();

        resnoop = 1'b1;
        for (int q = 0; q < QUEUES; q++) begin
            if (active[q]) snoop_fifo.push_back(line_of(q));
        end
        measure(600, 2000, "tenants");

        drain(3000);
        check_counters();

        for (int t = 0; t < 256; t++) begin
            for (int slice = 0; slice < 4; slice++) begin
                if (slice != t % 4) watch_add_word(watch_index(sweep_queue(t, slice, 0)), sweep_watch_word(t, slice));
            end
        end
        watch_flush();
        for (int q = 0; q < QUEUES; q++) active[q] = 1'b0;
        drain(2000);
        cursor_sweep();
        set_buffer_flood();
        finish_run();
    endtask

    // Every tenant's cursor in every slice. Four A queues ring first and again
    // after each of their refetches, and B above them rings after the pair's
    // first grant. B's snoop takes some cycles from the port to its bank, and
    // scans of the tenant take one bit a cycle from a word that several of them
    // follow, so until B is pending they may take each A queue once more: an A
    // queue rings again only after its refetch, which takes longer than the
    // snoop's way in. Once B is pending the cursor rule takes it after at most
    // the four A queues (the first of them by wrapping to the lowest bit). So A
    // may be granted at most SWEEP_A_AFTER_B = 8 times after B has rung. A
    // cursor that falls back to the start of the range keeps taking A, and four
    // A queues keep one pending even when the pair is scanned once a loop.
    task automatic cursor_sweep();
        int starved;
        int worst;
        int worst_pair;
        longint started;
        for (int p = 0; p < 1024; p++) begin
            sweep_b_sent[p] = 1'b0;
            sweep_b_rung[p] = 1'b0;
            sweep_b_granted[p] = 1'b0;
            sweep_a_after_b[p] = 0;
        end
        sweep_done = 0;
        sweep_on = 1'b1;
        for (int t = 0; t < 256; t++) begin
            for (int slice = 0; slice < 4; slice++) begin
                for (int i = 0; i < SWEEP_A_QUEUES; i++) snoop_fifo.push_back(line_of(sweep_queue(t, slice, sweep_bit_a(t, slice) + i)));
            end
        end
        started = cycle;
        while (sweep_done < 1024 && cycle - started < 15000) wait_clk(10);
        sweep_on = 1'b0;
        $display("tenants: cursor sweep, %0d of 1024 pairs done in %0d cycles", sweep_done, cycle - started);

        starved = 0;
        worst = 0;
        worst_pair = 0;
        for (int p = 0; p < 1024; p++) begin
            if (sweep_a_after_b[p] > worst) begin
                worst = sweep_a_after_b[p];
                worst_pair = p;
            end
            if (!sweep_b_granted[p]) begin
                starved++;
                if (starved <= 10) fail($sformatf("cursor sweep: B of tenant %0d in slice %0d not granted while A rang", p / 4, p % 4));
            end else if (sweep_a_after_b[p] > SWEEP_A_AFTER_B) begin
                fail($sformatf("cursor sweep: tenant %0d in slice %0d granted A %0d times after B rang", p / 4, p % 4, sweep_a_after_b[p]));
            end
        end
        $display("tenants: cursor sweep, at most %0d grants of A after B rang (tenant %0d, slice %0d)", worst, worst_pair / 4, worst_pair % 4);
        drain(3000);
        check_counters();
    endtask

    // Snoops to the B queues of the odd tenants, in 128 rows of bank 2 in each
    // slice in turn, one a cycle. A bank takes at most one set every two
    // cycles, so the set buffer, the slice's set FIFO and the top's slice queue
    // fill and snoop_ready drops. Every queue must still be granted.
    task automatic set_buffer_flood();
        int stalls;
        longint started;
        for (int slice = 0; slice < 4; slice++) begin
            for (int t = 1; t < 256; t += 2) snoop_fifo.push_back(line_of(sweep_queue(t, slice, sweep_bit_b(t, slice))));
        end
        stalls = 0;
        started = cycle;
        while (snoop_fifo.size() != 0 && cycle - started < 4000) begin
            wait_clk(1);
            if (snoop_valid && !snoop_ready) stalls++;
        end
        $display("tenants: set buffer flood, 512 snoops in %0d cycles, snoop_ready low in %0d", cycle - started, stalls);
        drain(4000);
        check_counters();
    endtask

    // Run: one tenant alone with 4,096 queues in eight groups
    task automatic run_alone();
        int tenant;
        int first;
        int stalls;
        longint started;
        tenant = 9;
        first = 16;
        watchdog_cycles = 100000;
        power_on();
        apb_write(REG_BASE, {9'd0, base_value});
        for (int g = first; g < first + 8; g++) set_group(g, tenant, 1'b1);
        set_tenant(tenant, first, first + 7, 16, 1'b0);
        for (int q = first * 512; q < (first + 8) * 512; q++) begin
            watch_add(q, 1'b1);
            active[q] = 1'b1;
        end
        watch_flush();
        enable_unit();
        alone_loop();
        alone_spread_rate();

        // Ring every queue while the tenant is off, then let it go. Sixteen
        // snoops in a row go to one slice, with the word and so the bank
        // changing each time, so every bank gets one set in four cycles and
        // the port must take one snoop a cycle.
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
            for (int slice = 0; slice < 4; slice++) begin
                for (int word = 0; word < 16; word++) begin
                    snoop_fifo.push_back(line_of(first * 512 + ((word * 64 + bit_index) << 2) + slice));
                end
            end
        end
        stalls = 0;
        wait_clk(1);
        started = cycle;
        while (snoop_fifo.size() != 0 && cycle - started < 6000) begin
            wait_clk(1);
            if (snoop_valid && !snoop_ready) stalls++;
        end
        wait_snoops_sent(100);
        $display("alone: 4096 snoops in %0d cycles, snoop_ready low in %0d", cycle - started, stalls);
        if (stalls != 0) fail($sformatf("snoop_ready low in %0d cycles with one set in four cycles per bank", stalls));
        wait_clk(50);
        resnoop = 1'b1;
        set_tenant(tenant, first, first + 7, 16, 1'b1);
        order_start(first);

        // Snoops on two words of slice 0 that the scans keep taking
        for (int b = 0; b < 64; b += 9) begin
            hammer_queues.push_back(first * 512 + (b << 2));
            hammer_queues.push_back(first * 512 + ((64 + b) << 2));
        end
        hammer_period = 16;
        hammer_on = 1'b1;
        measure(300, 2000, "alone");

        order_check(first, "local-index order", ORDER_QUEUES, ORDER_GRANTS);

        drain(8000);
        check_counters();
        empty_word_order(tenant, first);
        slice_crowd();
        engine_stall_sweep();
        finish_run();
    endtask

    // Local-index order of the tenant alone. Its 1,024 queues in each slice
    // stay pending, since each rings again after its refetch, so a slice that
    // has given 1.5 sweeps of grants (ORDER_GRANTS) has taken every queue once
    // and none more than twice. One more grant a queue is allowed for the scans
    // in flight at either end of the window.
    localparam int ORDER_QUEUES = 1024;
    localparam int ORDER_GRANTS = 1536;
    localparam int ORDER_LIMIT = 20000;

    int unsigned order_base [4096];
    longint      order_started;

    function automatic void order_start(int first);
        for (int i = 0; i < 4096; i++) order_base[i] = queue_grants[first * 512 + i];
        order_started = cycle;
    endfunction

    // Grants to the queues under judgement, so that queues left pending by
    // an earlier case do not count toward a sweep
    function automatic int order_slice_count(int first, int slice);
        int count;
        count = 0;
        for (int i = slice; i < 4096; i += 4) begin
            if (active[first * 512 + i]) count += int'(queue_grants[first * 512 + i] - order_base[i]);
        end
        return count;
    endfunction

    function automatic string order_place(int queue);
        return $sformatf("queue %0d (slice %0d, word %0d, bit %0d)", queue, queue & 3, (queue >> 8) & 511, (queue >> 2) & 63);
    endfunction

    // Only the queues marked active are judged
    task automatic order_check(int first, string label, int queues, int grants);
        int least;
        int fewest;
        int most;
        int judged;
        int unserved;
        int crowded;
        int worst;
        int worst_bound;
        int given [4];
        int first_bits;
        int first_sum;
        int other_bits;
        int other_sum;
        least = 0;
        while (cycle - order_started < ORDER_LIMIT) begin
            least = 1 << 30;
            for (int slice = 0; slice < 4; slice++) if (order_slice_count(first, slice) < least) least = order_slice_count(first, slice);
            if (least >= grants) break;
            wait_clk(10);
        end
        for (int slice = 0; slice < 4; slice++) given[slice] = order_slice_count(first, slice);
        if (least < grants) begin
            fail($sformatf("alone: %s, a slice gave only %0d grants in %0d cycles, %0d needed to judge",
                           label, least, ORDER_LIMIT, grants));
        end

        fewest = 1 << 30;
        most = 0;
        judged = 0;
        unserved = 0;
        crowded = 0;
        worst = 0;
        worst_bound = 0;
        first_bits = 0;
        first_sum = 0;
        other_bits = 0;
        other_sum = 0;
        for (int i = 0; i < 4096; i++) begin
            int queue;
            int count;
            int bound;
            queue = first * 512 + i;
            if (!active[queue]) continue;
            judged++;
            count = int'(queue_grants[queue] - order_base[i]);
            bound = (given[queue & 3] + queues - 1) / queues + 1;
            if (((queue >> 2) & 63) == 0) begin
                first_bits++;
                first_sum += count;
            end else begin
                other_bits++;
                other_sum += count;
            end
            if (count < fewest) fewest = count;
            if (count > most) most = count;
            if (count == 0) begin
                unserved++;
                if (unserved <= 5) fail($sformatf("alone: %s, %s not granted while its slice gave %0d grants to %0d queues",
                                                  label, order_place(queue), given[queue & 3], queues));
            end else if (count > bound) begin
                crowded++;
                if (count - bound > worst - worst_bound) begin
                    worst = count;
                    worst_bound = bound;
                end
                if (crowded <= 5) fail($sformatf("alone: %s, %s granted %0d times while its slice gave %0d grants to %0d queues, at most %0d",
                                                 label, order_place(queue), count, given[queue & 3], queues, bound));
            end
        end
        $display("alone: %s over %0d cycles, %0d %0d %0d %0d grants in slices 0 to 3, %0d to %0d grants a queue",
                 label, cycle - order_started, given[0], given[1], given[2], given[3], fewest, most);
        $display("alone: %s, bit 0 of a word %0.2f grants on average, the other bits %0.2f",
                 label, real'(first_sum) / first_bits, real'(other_sum) / other_bits);
        if (unserved != 0 || crowded != 0) begin
            fail_verdict($sformatf("alone: %s, %0d of %0d queues not granted and %0d granted more often than the sweeps allow (up to %0d, bound %0d)",
                                   label, unserved, judged, crowded, worst, worst_bound));
        end
    endtask

    // Order with empty words. Bits 0 to EMPTY_WORD_BITS - 1 of the first word of
    // each of tenant 9's groups ring, so every pending word follows an empty one
    // and the cursor rests on the empty word after a word's last bit. Scans
    // that start there while another scan holds the next word must still take
    // the queues in local-index order, so the order case's bound holds over
    // three and a half sweeps.
    localparam int EMPTY_WORD_BITS = 16;
    localparam int EMPTY_WORD_QUEUES = 8 * EMPTY_WORD_BITS;
    localparam int EMPTY_WORD_GRANTS = 7 * EMPTY_WORD_QUEUES / 2;

    function automatic int empty_word_queue(int first, int slice, int group, int bit_index);
        return (first + group) * 512 + (bit_index << 2) + slice;
    endfunction

    task automatic empty_word_order(int tenant, int first);
        set_tenant(tenant, first, first + 7, 16, 1'b0);
        for (int i = 0; i < 4096; i++) active[first * 512 + i] = 1'b0;
        for (int bit_index = 0; bit_index < EMPTY_WORD_BITS; bit_index++) begin
            for (int slice = 0; slice < 4; slice++) begin
                for (int group = 0; group < 8; group++) begin
                    active[empty_word_queue(first, slice, group, bit_index)] = 1'b1;
                    snoop_fifo.push_back(line_of(empty_word_queue(first, slice, group, bit_index)));
                end
            end
        end
        wait_snoops_sent(4000);
        wait_clk(50);

        resnoop = 1'b1;
        set_tenant(tenant, first, first + 7, 16, 1'b1);
        order_start(first);
        order_check(first, "empty words", EMPTY_WORD_QUEUES, EMPTY_WORD_GRANTS);
        drain(8000);
        check_counters();
    endtask

    // One slice alone: CROWD_TENANTS tenants, each with CROWD_BITS queues in
    // one pending word of every slice, spread over the four banks. Tenant
    // 128 + i owns group 128 + i, and only one slice rings at a time.
    localparam int CROWD_TENANTS = 16;
    localparam int CROWD_BITS = 64;
    localparam int CROWD_QUANTUM = 2;
    localparam int CROWD_WINDOW = 1000;

    function automatic int crowd_tenant(int index);
        return 128 + index;
    endfunction

    function automatic int crowd_queue(int slice, int index, int bit_index);
        return crowd_tenant(index) * 512 + ((((index >> 1) & 1) * 64 + bit_index) << 2) + slice;
    endfunction

    task automatic slice_crowd();
        int slowest;
        for (int i = 0; i < CROWD_TENANTS; i++) begin
            set_group(crowd_tenant(i), crowd_tenant(i), 1'b1);
            set_tenant(crowd_tenant(i), crowd_tenant(i), crowd_tenant(i), CROWD_QUANTUM, 1'b1);
            for (int slice = 0; slice < 4; slice++) begin
                for (int b = 0; b < CROWD_BITS; b++) watch_add(crowd_queue(slice, i, b), 1'b1);
            end
        end
        watch_flush();
        drain(4000);

        // The queues ring one bit of every tenant at a time, so each bank gets
        // one snoop in four cycles. The window opens once the last set is in.
        slowest = 1 << 30;
        for (int slice = 0; slice < 4; slice++) begin
            int grants_before;
            int window;
            int dry;
            bit met;
            for (int b = 0; b < CROWD_BITS; b++) begin
                for (int i = 0; i < CROWD_TENANTS; i++) begin
                    timed_add(crowd_queue(slice, i, b));
                    snoop_fifo.push_back(line_of(crowd_queue(slice, i, b)));
                end
            end
            wait_snoops_sent(3000);
            wait_clk(40);
            grants_before = grants_total;
            wait_clk(CROWD_WINDOW);
            window = grants_total - grants_before;

            // Each tenant must still hold a queue that was not refetched
            dry = 0;
            for (int i = 0; i < CROWD_TENANTS; i++) begin
                int left;
                left = 0;
                for (int b = 0; b < CROWD_BITS; b++) begin
                    if (queue_refetches[crowd_queue(slice, i, b)] < timed_target[crowd_queue(slice, i, b)]) left++;
                end
                if (left == 0) dry++;
            end
            $display("alone: slice %0d alone with %0d tenants of one word, %0d grants in %0d cycles, %0d tenants ran dry",
                     slice, CROWD_TENANTS, window, CROWD_WINDOW, dry);
            if (dry != 0) fail($sformatf("slice %0d alone: %0d tenants had no queue left before the window closed", slice, dry));
            if (window < slowest) slowest = window;
            if (window < ENGINES_PER_SLICE * CROWD_WINDOW / LOOP_BOUND) begin
                fail($sformatf("slice %0d alone: %0d grants in %0d cycles, at least %0d (ENGINES in every %0d cycles)",
                               slice, window, CROWD_WINDOW, ENGINES_PER_SLICE * CROWD_WINDOW / LOOP_BOUND, LOOP_BOUND));
            end
            timed_drain($sformatf("alone: slice %0d alone", slice), met);
        end
        $display("FIGURE slice_alone_grants_per_kcycle %0d", slowest * 1000 / CROWD_WINDOW);
        drain(1000);
    endtask

    // Engine 3 of slice 3 on the word that engine 0 selected last. Tenant 60
    // has a few queues in one word of slice 3 and a small quantum, and rings
    // them first, so its visit sends back-to-back scans that fill the
    // slice's engines. With a quantum of four or five the last scan of the
    // visit can land on engine 3 after engines 0 to 2 took their queues, and
    // the visit is then spent. Tenant 61 has 96 queues in slices 0 to 2 and
    // rings a swept number of cycles later to keep the round robin busy. Each
    // trial must drain within the interface's bound.
    localparam int STALL_TENANT = 60;
    localparam int STALL_GROUP = 224;
    localparam int BUSY_TENANT = 61;
    localparam int BUSY_GROUP = 225;
    localparam int BUSY_GROUPS = 4;
    localparam int BUSY_BITS = 4;

    function automatic int stall_queue(int index);
        return STALL_GROUP * 512 + (index << 2) + 3;
    endfunction

    function automatic int busy_queue(int index);
        int slice;
        int word;
        slice = index % 3;
        word = (index / 3) % (2 * BUSY_GROUPS);
        return (BUSY_GROUP + word / 2) * 512 + ((((word % 2) * 64) + index / (6 * BUSY_GROUPS)) << 2) + slice;
    endfunction

    task automatic engine_stall_sweep();
        int quanta [2] = '{4, 5};
        int sizes [2] = '{5, 8};
        int delays [4] = '{0, 6, 12, 24};
        int trials;
        bit met;
        set_group(STALL_GROUP, STALL_TENANT, 1'b1);
        for (int g = 0; g < BUSY_GROUPS; g++) set_group(BUSY_GROUP + g, BUSY_TENANT, 1'b1);
        set_tenant(STALL_TENANT, STALL_GROUP, STALL_GROUP, quanta[0], 1'b1);
        set_tenant(BUSY_TENANT, BUSY_GROUP, BUSY_GROUP + BUSY_GROUPS - 1, 31, 1'b1);
        for (int i = 0; i < 8; i++) watch_add(stall_queue(i), 1'b1);
        for (int i = 0; i < 6 * BUSY_GROUPS * BUSY_BITS; i++) watch_add(busy_queue(i), 1'b1);
        watch_flush();
        drain(2000);

        trials = 0;
        met = 1'b1;
        foreach (quanta[qi]) begin
            if (!met) break;
            set_tenant(STALL_TENANT, STALL_GROUP, STALL_GROUP, quanta[qi], 1'b1);
            foreach (sizes[si]) begin
                foreach (delays[di]) begin
                    if (!met) break;
                    for (int i = 0; i < sizes[si]; i++) begin
                        timed_add(stall_queue(i));
                        snoop_fifo.push_back(line_of(stall_queue(i)));
                    end
                    wait_clk(delays[di]);
                    for (int i = 0; i < 6 * BUSY_GROUPS * BUSY_BITS; i++) begin
                        timed_add(busy_queue(i));
                        snoop_fifo.push_back(line_of(busy_queue(i)));
                    end
                    wait_snoops_sent(1000);
                    timed_drain($sformatf("alone: engine stall, quantum %0d, %0d queues, delay %0d",
                                          quanta[qi], sizes[si], delays[di]), met);
                    trials++;
                end
            end
        end
        $display("alone: engine stall sweep, %0d trials", trials);
        drain(1000);
        check_counters();
    endtask

    // Tenants 10 to 13 own groups 30 to 33, and each has LOOP_QUEUES queues in
    // one word of slice 13 - t, made pending by their watch writes while the
    // tenants are off. The tenants are then enabled one at a time.
    // Only one scan at a time can hold the word, and the scans picked while
    // it is held come back empty, so the found scans are one loop apart: the
    // credit freed in cycle 9 is taken by the pick in cycle 10, which is
    // cycle 0 of the next. With no sets in the window there is no bank
    // contention, so grants of the word may be at most LOOP_BOUND apart.
    localparam int LOOP_QUEUES = 16;

    task automatic alone_loop();
        int longest;
        int shortest;
        for (int t = 10; t < 14; t++) begin
            set_group(t + 20, t, 1'b1);
            set_tenant(t, t + 20, t + 20, 31, 1'b0);
            for (int b = 0; b < LOOP_QUEUES; b++) watch_add(loop_queue(t, b), 1'b1);
        end
        watch_flush();
        wait_clk(30);

        longest = 0;
        shortest = 1 << 30;
        for (int t = 10; t < 14; t++) begin
            int waited;
            loop_times.delete();
            loop_tenant = t;
            set_tenant(t, t + 20, t + 20, 31, 1'b1);
            waited = 0;
            while (loop_times.size() < LOOP_QUEUES && waited < 600) begin
                wait_clk(1);
                waited++;
            end
            loop_tenant = -1;
            if (loop_times.size() < LOOP_QUEUES) fail($sformatf("grant loop: tenant %0d got %0d of %0d grants", t, loop_times.size(), LOOP_QUEUES));
            begin
                int over;
                int worst;
                over = 0;
                worst = 0;
                for (int i = 1; i < loop_times.size(); i++) begin
                    int gap;
                    gap = int'(loop_times[i] - loop_times[i - 1]);
                    if (gap > longest) longest = gap;
                    if (gap < shortest) shortest = gap;
                    if (gap > worst) worst = gap;
                    if (gap > LOOP_BOUND) over++;
                end
                if (over != 0) begin
                    fail($sformatf("grant loop: %0d grants of the one word of tenant %0d in slice %0d came more than %0d cycles after the one before, up to %0d",
                                   over, t, loop_queue(t, 0) & 3, LOOP_BOUND, worst));
                end
            end
            set_tenant(t, t + 20, t + 20, 31, 1'b0);
        end
        $display("alone: grants of one word %0d to %0d cycles apart", shortest, longest);
        drain(1000);
        alone_slice_rate();
    endtask

    // Tenants 14 to 17 each own four groups and have SLICE_QUEUES queues in
    // eight words of slice 17 - t. Alone in its slice a tenant keeps all
    // ENGINES engines on different words, so with each loop at most
    // LOOP_BOUND cycles it gets at least ENGINES grants in LOOP_BOUND cycles.
    localparam int SLICE_WORDS = 8;
    localparam int SLICE_QUEUES = 64;

    task automatic alone_slice_rate();
        int slowest;
        for (int t = 14; t < 18; t++) begin
            for (int g = 0; g < 4; g++) set_group(slice_group(t) + g, t, 1'b1);
            set_tenant(t, slice_group(t), slice_group(t) + 3, 31, 1'b0);
            for (int i = 0; i < SLICE_QUEUES; i++) watch_add(slice_queue(t, i), 1'b1);
        end
        watch_flush();
        wait_clk(30);

        slowest = 0;
        for (int t = 14; t < 18; t++) begin
            int waited;
            int span;
            loop_times.delete();
            loop_tenant = t;
            set_tenant(t, slice_group(t), slice_group(t) + 3, 31, 1'b1);
            waited = 0;
            while (loop_times.size() < SLICE_QUEUES && waited < 1000) begin
                wait_clk(1);
                waited++;
            end
            loop_tenant = -1;
            if (loop_times.size() < SLICE_QUEUES) begin
                fail($sformatf("slice rate: tenant %0d got %0d of %0d grants", t, loop_times.size(), SLICE_QUEUES));
            end else begin
                span = int'(loop_times[SLICE_QUEUES - 1] - loop_times[0]);
                if (span > slowest) slowest = span;
                if (span * ENGINES_PER_SLICE > (SLICE_QUEUES - 1) * LOOP_BOUND) begin
                    fail($sformatf("slice rate: %0d grants of tenant %0d alone in slice %0d took %0d cycles, at most %0d",
                                   SLICE_QUEUES, t, slice_queue(t, 0) & 3, span, (SLICE_QUEUES - 1) * LOOP_BOUND / ENGINES_PER_SLICE));
                end
            end
            set_tenant(t, slice_group(t), slice_group(t) + 3, 31, 1'b0);
        end
        $display("alone: %0d grants of one tenant alone in one slice in at most %0d cycles", SLICE_QUEUES, slowest);
        drain(1000);
    endtask

    // Tenant 5 alone with one queue in each of words 432 to 447 of every
    // slice, each ringing again after its refetch. Every word holds a single
    // queue, so a scan often meets the word that the scan before it holds, and
    // the engines must still complete one scan a loop each. The sustained rate
    // of 980 x min(1, ENGINES / 3) grants per 1,000 cycles applies.
    localparam int SPREAD_TENANT = 5;
    localparam int SPREAD_GROUP = 216;
    localparam int SPREAD_GROUPS = 8;
    localparam int SPREAD_QUANTUM = 25;
    localparam int SPREAD_LEAST = ENGINES_PER_SLICE >= 3 ? MIN_GRANTS_PER_KCYCLE : MIN_GRANTS_PER_KCYCLE * ENGINES_PER_SLICE / 3;

    // The bit moves from word to word and slice to slice
    function automatic int spread_queue(int word, int slice);
        return ((2 * SPREAD_GROUP + word) * 64 + (7 * word + 19 * slice) % 64) * 4 + slice;
    endfunction

    task automatic alone_spread_rate();
        for (int g = SPREAD_GROUP; g < SPREAD_GROUP + SPREAD_GROUPS; g++) set_group(g, SPREAD_TENANT, 1'b1);
        set_tenant(SPREAD_TENANT, SPREAD_GROUP, SPREAD_GROUP + SPREAD_GROUPS - 1, SPREAD_QUANTUM, 1'b1);
        for (int slice = 0; slice < 4; slice++) begin
            for (int word = 0; word < 2 * SPREAD_GROUPS; word++) begin
                watch_add(spread_queue(word, slice), 1'b1);
                active[spread_queue(word, slice)] = 1'b1;
            end
        end
        resnoop = 1'b1;
        watch_flush();
        measure(300, 2000, "alone: one queue in each of 16 words", SPREAD_LEAST, 1'b0);
        drain(1000);
        for (int slice = 0; slice < 4; slice++) begin
            for (int word = 0; word < 2 * SPREAD_GROUPS; word++) active[spread_queue(word, slice)] = 1'b0;
        end
        set_tenant(SPREAD_TENANT, SPREAD_GROUP, SPREAD_GROUP + SPREAD_GROUPS - 1, SPREAD_QUANTUM, 1'b0);
    endtask

    function automatic int slice_group(int tenant);
        return 34 + 4 * (tenant - 14);
    endfunction

    // Queue i lies in word i mod 8 of the tenant's range, at bit 2 * (i / 8)
    function automatic int slice_queue(int tenant, int index);
        int word;
        word = index % SLICE_WORDS;
        return ((slice_group(tenant) + word / 2) * 128 + (word % 2) * 64 + 2 * (index / SLICE_WORDS)) * 4 + (17 - tenant);
    endfunction

    function automatic int loop_queue(int tenant, int bit_index);
        return ((tenant + 20) * 128 + (tenant % 2) * 64 + bit_index) * 4 + (13 - tenant);
    endfunction

    // Run: all tenants backlogged with quanta 1 to 16, fairness over whole rounds
    function automatic int workload_quantum(int tenant);
        return tenant < 16 ? tenant + 1 : 1;
    endfunction

    task automatic run_workload();
        int quantum_sum;
        int worst_tenant;
        int thin_tenant;
        int thinnest;
        real worst;
        watchdog_cycles = 70000;
        power_on();
        apb_write(REG_BASE, {9'd0, base_value});
        quantum_sum = 0;
        for (int t = 0; t < 256; t++) begin
            set_group(t, t, 1'b1);
            quantum_sum += workload_quantum(t);
            if (t < 16) begin
                // Heavy tenants: eight queues in each word of every slice
                for (int slice = 0; slice < 4; slice++) begin
                    for (int word = 0; word < 2; word++) begin
                        for (int b = 0; b < 8; b++) begin
                            int queue;
                            queue = t * 512 + ((word * 64 + b * 3) << 2) + slice;
                            watch_add(queue, 1'b1);
                            active[queue] = 1'b1;
                            tenant_rung[t]++;
                        end
                    end
                end
            end else begin
                for (int b = 0; b < 4; b++) begin
                    int queue;
                    queue = t * 512 + ((b * 5) << 2) + (t % 4);
                    watch_add(queue, 1'b1);
                    active[queue] = 1'b1;
                    tenant_rung[t]++;
                end
            end
        end

        // The watch writes mark every active queue while the tenants are still
        // off, so no tenant waits behind the snoop port. Each queue then rings
        // again after its own refetch.
        watch_flush();
        enable_unit();
        resnoop = 1'b1;
        for (int t = 0; t < 256; t++) set_tenant(t, t, t, workload_quantum(t), 1'b1);
        for (int t = 0; t < 256; t++) tenant_lowest[t] = tenant_rung[t];
        measure_grants(1500, 16 * quantum_sum, "workload");

        // Fairness
        worst = 0.0;
        worst_tenant = 0;
        for (int t = 0; t < 256; t++) begin
            real share;
            real expected;
            real deviation;
            share = real'(tenant_grants[t]) / real'(window_grants);
            expected = real'(workload_quantum(t)) / real'(quantum_sum);
            deviation = (share - expected) / expected;
            if (deviation < 0.0) deviation = -deviation;
            if (deviation > worst) begin
                worst = deviation;
                worst_tenant = t;
            end
            if (deviation > 0.10) begin
                fail($sformatf("tenant %0d (quantum %0d) got %0d of %0d grants, %0.1f%% off its share",
                               t, workload_quantum(t), tenant_grants[t], window_grants, deviation * 100.0));
            end
        end
        $display("workload: largest share deviation %0.1f%% (tenant %0d)", worst * 100.0, worst_tenant);
        for (int t = 0; t < 256; t += 16) begin
            $display("workload: grants of tenants %0d to %0d: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", t, t + 15,
                     tenant_grants[t], tenant_grants[t + 1], tenant_grants[t + 2], tenant_grants[t + 3],
                     tenant_grants[t + 4], tenant_grants[t + 5], tenant_grants[t + 6], tenant_grants[t + 7],
                     tenant_grants[t + 8], tenant_grants[t + 9], tenant_grants[t + 10], tenant_grants[t + 11],
                     tenant_grants[t + 12], tenant_grants[t + 13], tenant_grants[t + 14], tenant_grants[t + 15]);
        end

        // The shares only mean something if no tenant ran dry. A visit takes at
        // most about its quantum in flight, so more rung queues than that must wait.
        thinnest = 1 << 30;
        thin_tenant = 0;
        for (int t = 0; t < 256; t++) begin
            if (tenant_lowest[t] - workload_quantum(t) < thinnest) begin
                thinnest = tenant_lowest[t] - workload_quantum(t);
                thin_tenant = t;
            end
            if (tenant_lowest[t] <= workload_quantum(t)) begin
                fail($sformatf("tenant %0d (quantum %0d) fell to %0d rung queues in the window, so it was not backlogged",
                               t, workload_quantum(t), tenant_lowest[t]));
            end
        end
        $display("workload: fewest rung queues above the quantum %0d (tenant %0d, %0d rung)",
                 thinnest, thin_tenant, tenant_lowest[thin_tenant]);

        drain(4000);
        drain_bound();
        check_counters();
        finish_run();
    endtask

    // Drain bound: tenants 60 to 62 with their queues in slice 3 and tenant 63
    // in slices 0 to 2, marked while off and then enabled with no snoops. Each
    // drain takes one set of quanta and counts and starts its enables a few
    // pclk edges after the watch writes.
    localparam int DRAIN_SETS = 3;
    localparam int DRAIN_RUNS = 4;

    task automatic drain_bound();
        int narrow_tenants [DRAIN_SETS] = '{3, 3, 2};
        int narrow_quantum [DRAIN_SETS] = '{3, 3, 3};
        int narrow_bits [DRAIN_SETS] = '{8, 8, 6};
        int wide_quantum [DRAIN_SETS] = '{2, 12, 10};
        int wide_bits [DRAIN_SETS] = '{44, 24, 57};
        int run_set [DRAIN_RUNS] = '{0, 0, 1, 2};
        int run_start [DRAIN_RUNS] = '{0, 2, 0, 0};
        int previous [$];
        int misses;
        misses = 0;
        watchdog_cycles += DRAIN_RUNS * 5000;
        for (int g = 50; g < 53; g++) set_group(g, g + 10, 1'b1);
        for (int g = 54; g < 57; g++) set_group(g, 63, 1'b1);

        for (int run = 0; run < DRAIN_RUNS; run++) begin
            int set;
            int queues [$];
            int quantum [4];
            int pending [4];
            int in_slice [4][4];
            int tenants;
            int rounds;
            int most;
            int bound;
            int left;
            longint started;
            set = run_set[run];

            // Queues
            for (int x = 0; x < narrow_tenants[set]; x++) begin
                for (int word = 0; word < 2; word++) begin
                    for (int b = 0; b < narrow_bits[set]; b++) queues.push_back(((2 * (50 + x) + word) * 64 + b) * 4 + 3);
                end
            end
            for (int slice = 0; slice < 3; slice++) begin
                for (int b = 0; b < wide_bits[set]; b++) queues.push_back((2 * (54 + slice) * 64 + b) * 4 + slice);
            end

            // Marked while the tenants are off. The bits are cleared first,
            // because group 51 shares watch words with the workload's tenant 51.
            for (int x = 0; x < 3; x++) set_tenant(60 + x, 50 + x, 50 + x, narrow_quantum[set], 1'b0);
            set_tenant(63, 54, 56, wide_quantum[set], 1'b0);
            foreach (previous[i]) watch_add(previous[i], 1'b0);
            foreach (queues[i]) watch_add(queues[i], 1'b0);
            watch_flush();
            foreach (queues[i]) begin
                watch_add(queues[i], 1'b1);
                queue_grants[queues[i]] = 0;
                queue_refetches[queues[i]] = 0;
            end
            watch_flush();
            previous = queues;

            // D = 40 + P + R x ceil(n / 16) x (16 + 12 x G)
            quantum = '{narrow_quantum[set], narrow_quantum[set], narrow_quantum[set], wide_quantum[set]};
            for (int t = 0; t < 4; t++) begin
                pending[t] = 0;
                for (int slice = 0; slice < 4; slice++) in_slice[t][slice] = 0;
            end
            foreach (queues[i]) begin
                pending[group_owner[queues[i] >> 9] - 60]++;
                in_slice[group_owner[queues[i] >> 9] - 60][queues[i] & 3]++;
            end
            tenants = 0;
            rounds = 0;
            most = 0;
            for (int t = 0; t < 4; t++) begin
                int need;
                if (pending[t] != 0) tenants++;
                need = (pending[t] + quantum[t] - 1) / quantum[t];
                if (need > rounds) rounds = need;
                for (int slice = 0; slice < 4; slice++) begin
                    need = in_slice[t][slice] < quantum[t] ? in_slice[t][slice] : quantum[t];
                    if (need > most) most = need;
                end
            end
            bound = 40 + queues.size() + rounds * ((tenants + 15) / 16) * (16 + 12 * most);

            // Timed from the start of the last enable write
            repeat (run_start[run]) @(posedge pclk);
            set_tenant(63, 54, 56, wide_quantum[set], 1'b1);
            for (int x = 0; x < narrow_tenants[set]; x++) begin
                started = cycle;
                set_tenant(60 + x, 50 + x, 50 + x, narrow_quantum[set], 1'b1);
            end
            left = queues.size();
            while (left != 0 && cycle - started <= bound) begin
                wait_clk(1);
                left = 0;
                foreach (queues[i]) if (queue_grants[queues[i]] == 0 || queue_refetches[queues[i]] == 0) left++;
            end
            $display("drain bound: set %0d, start %0d: %0d queues of %0d tenants drained in %0d cycles, %0d left, D = %0d (R %0d, G %0d)",
                     set, run_start[run], queues.size(), tenants, cycle - started, left, bound, rounds, most);
            if (left != 0) begin
                misses++;
                fail($sformatf("drain bound: set %0d, start %0d: %0d of %0d queues still pending after D = %0d cycles",
                               set, run_start[run], left, queues.size(), bound));
            end
        end
        $display("drain bound: %0d of %0d drains over D", misses, DRAIN_RUNS);
        drain(1000);
    endtask

    // Traffic used by the reset runs: eight tenants, 32 queues in each group and slice
    task automatic program_traffic_tables();
        apb_write(REG_BASE, {9'd0, base_value});
        for (int t = 0; t < 8; t++) begin
            set_group(t, t, 1'b1);
            set_tenant(t, t, t, 4, 1'b1);
            for (int slice = 0; slice < 4; slice++) begin
                for (int b = 0; b < 32; b++) begin
                    int queue;
                    queue = t * 512 + (((t % 2) * 64 + b) << 2) + slice;
                    watch_add(queue, 1'b1);
                    active[queue] = 1'b1;
                end
            end
        end
        watch_flush();
    endtask

    task automatic start_traffic();
        resnoop = 1'b1;
        for (int q = 0; q < 8 * 512; q++) begin
            if (active[q]) snoop_fifo.push_back(line_of(q));
        end
    endtask

    // Run: rst_n alone in mid-traffic with snoop_valid held high
    task automatic run_reset_core();
        logic [31:0] data;
        bit error;
        watchdog_cycles = 30000;
        power_on();
        program_traffic_tables();
        enable_unit();
        start_traffic();
        hammer_queues.push_back(5);
        hammer_queues.push_back(9);
        hammer_queues.push_back(1027);
        hammer_period = 1;
        hammer_on = 1'b1;
        wait_clk(400);
        if (!snoop_valid) fail("the snoop source ran dry before the reset");

        // Core reset alone; the held snoop stays presented throughout
        resnoop = 1'b0;
        hammer_on = 1'b0;
        snoop_fifo.delete();
        repeat (16) snoop_fifo.push_back(line_of(5));

        // Both ready inputs are low across the fall, so a refetch and a grant are
        // still waiting at edge 1. The reset closes the ports only from edge 3, so
        // both must still be offered at edges 2 and 3, and neither from edge 4.
        refetch_ready_rate = 0;
        grant_ready_rate = 0;
        wait_clk(6);
        if (!refetch_valid || !grant_valid) begin
            fail($sformatf("no refetch and grant waiting before rst_n (refetch_valid %b, grant_valid %b)", refetch_valid, grant_valid));
        end
        fork
            core_reset_pulse(120);
            begin
                wait_clk(4);
                refetch_ready_rate = 100;
                grant_ready_rate = 100;
            end
        join_none
        repeat (7) @(posedge pclk);
        #0.1;
        apb_phase = $realtime;
        apb_access(1'b0, REG_BASE, 32'd0, data, error);
        if (!error) fail("APB read during rst_n ended without apb_pslverr");
        apb_access(1'b1, group_addr(3), 32'h1ff, data, error);
        if (!error) fail("APB write during rst_n ended without apb_pslverr");
        wait (rst_n === 1'b1);
        $display("reset_core: transfers after rst_n fell: %0d snoops, %0d refetches, %0d grants",
                 u_ref.snoops_in_reset, u_ref.refetches_in_reset, u_ref.grants_in_reset);
        if (!snoop_valid) fail("snoop_valid was not held through the reset");

        // An APB access in the first pclk cycle after the reset ends
        @(posedge pclk);
        #0.1;
        apb_phase = $realtime;
        apb_write(REG_BASE, {9'd0, base_value});
        apb_check(REG_BASE, 32'h007f_ffff, {9'd0, base_value});
        apb_check(REG_GRANT_COUNT, 32'hffff_ffff, 32'd0);
        apb_check(REG_CTRL, 32'h7, 32'd0);

        // The held snoop completes once the tables are back and the unit is enabled
        wait_init();
        program_traffic_tables();
        enable_unit();
        drain(3000);
        check_counters();
        short_reset_sweep();
        finish_run();
    endtask

    // The interface's shortest rst_n (10 ns) over one register write at a
    // time. The fall moves in SHORT_STEP steps from just after the setup phase
    // is driven to just before the edge that ends an undisturbed write (N = 6),
    // and the writes take turns between CTRL = 1 and BASE. The reset clears
    // both and a write that it cut off changes nothing, so each must read 0
    // once the core is initialized again. Offsets are from the pclk edge that
    // samples the setup phase, and none falls on a pclk edge.
    localparam real SHORT_PULSE = 10.0;
    localparam real SHORT_STEP = 0.35;
    localparam real SHORT_FIRST = -4.77;
    localparam int  SHORT_STEPS = 99;

    bit short_pulse_on = 1'b0;

    task automatic short_reset_sweep();
        int kept;
        int errors;
        string kept_at;
        watchdog_cycles += 60000;
        resnoop = 1'b0;
        kept = 0;
        errors = 0;
        kept_at = "";
        for (int step = 0; step < SHORT_STEPS; step++) begin
            real offset;
            logic [15:0] addr;
            logic [31:0] value;
            logic [31:0] data;
            bit error;
            bit read_error;
            string name;
            offset = SHORT_FIRST + step * SHORT_STEP;
            addr = step % 2 ? REG_BASE : REG_CTRL;
            name = step % 2 ? "BASE" : "CTRL";
            value = step % 2 ? {9'd0, base_value} : CTRL_ENABLE;

            // The setup phase is driven 0.1 ns after this edge and sampled 4.9 ns later
            @(posedge pclk);
            #0.1;
            apb_phase = $realtime;
            short_pulse_on = 1'b1;
            fork
                begin
                    #(4.9 + offset);
                    rst_n = 1'b0;
                    #(SHORT_PULSE);
                    rst_n = 1'b1;
                    short_pulse_on = 1'b0;
                end
            join_none
            apb_access(1'b1, addr, value, data, error);
            if (error) errors++;
            wait (!short_pulse_on);
            forget_tables();

            // Read once the core is initialized, so that a write held through the clear is seen
            // too. The pclk side sees the core's reset end up to four pclk edges after the pin.
            repeat (5) @(posedge pclk);
            wait_init();
            @(posedge pclk);
            #0.1;
            apb_phase = $realtime;
            apb_access(1'b0, addr, 32'd0, data, read_error);
            if (read_error) fail($sformatf("short reset: read of %h after the pulse ended with apb_pslverr", addr));
            if ((data & (step % 2 ? 32'h007f_ffff : 32'h7)) != 32'd0) begin
                kept++;
                kept_at = {kept_at, $sformatf(" %0.2f", offset)};
                if (kept <= 5) begin
                    string ending;
                    ending = error ? "with" : "without";
                    fail($sformatf("short reset: %s write with rst_n low from %0.2f ns after its setup edge for %0.1f ns ended %s apb_pslverr, and %s then read %h, expected 0",
                                   name, offset, SHORT_PULSE, ending, name, data));
                end
            end
        end
        $display("reset_core: %0d writes under a %0.1f ns rst_n from %0.2f to %0.2f ns after the setup edge, %0d ended with apb_pslverr, %0d kept their value after the reset",
                 SHORT_STEPS, SHORT_PULSE, SHORT_FIRST, SHORT_FIRST + (SHORT_STEPS - 1) * SHORT_STEP, errors, kept);
        if (kept != 0) fail_verdict($sformatf("short reset: %0d of %0d writes cut off by a %0.1f ns rst_n took effect (offsets in ns:%s)", kept, SHORT_STEPS, SHORT_PULSE, kept_at));
        wait_init();
        apb_write(REG_BASE, {9'd0, base_value});
        check_counters();
    endtask

    // Run: presetn alone while a table access waits, then with core traffic
    task automatic run_reset_apb();
        logic [31:0] data;
        bit error;
        int unsigned grants_before;
        watchdog_cycles = 120000;
        power_on();

        // A table write waits for the clear after a short rst_n while presetn pulses.
        // The BASE write is repeated if the first-cycle one failed, so that the
        // read after presetn still has a value of its own to return.
        core_reset_pulse(20);
        @(posedge pclk);
        #0.1;
        apb_phase = $realtime;
        apb_access(1'b1, REG_BASE, {9'd0, base_value}, data, error);
        if (error) begin
            fail("APB write in the first pclk cycle after a 20-cycle rst_n ended with apb_pslverr");
            apb_write(REG_BASE, {9'd0, base_value});
        end
        fork
            begin
                repeat (8) @(posedge pclk);
                #0.7;
                presetn = 1'b0;
                apb_abort = 1'b1;
                repeat (6) @(posedge pclk);
                #1.1;
                presetn = 1'b1;
            end
        join_none
        apb_access(1'b1, group_addr(5), 32'h0000_0107, data, error);
        if (!apb_abort) fail("the table write was not waiting when presetn fell");
        wait (presetn === 1'b1);
        apb_abort = 1'b0;

        // Read and write in the first pclk cycle after presetn
        @(posedge pclk);
        #0.1;
        apb_phase = $realtime;
        apb_check(REG_BASE, 32'h007f_ffff, {9'd0, base_value});
        apb_write(tenant_addr(9), 32'h8004_0905);
        apb_check(tenant_addr(9), 32'hffff_ffff, 32'h8004_0905);
        apb_check(group_addr(5), 32'hffff_ffff, 32'h0000_0107);
        apb_check(REG_ID, 32'hffff_ffff, ID_VALUE);

        // A presetn that lasts past the clear, so the waiting write is answered
        // in the core while the slave is in reset and apb_pready must stay low
        core_reset_pulse(20);
        fork
            begin
                repeat (4) @(posedge pclk);
                #0.7;
                presetn = 1'b0;
                apb_abort = 1'b1;
                repeat (70) @(posedge pclk);
                #1.1;
                presetn = 1'b1;
            end
        join_none
        apb_access(1'b1, group_addr(6), 32'h0000_0106, data, error);
        wait (presetn === 1'b1);
        apb_abort = 1'b0;
        @(posedge pclk);
        #0.1;
        apb_phase = $realtime;
        apb_check(group_addr(6), 32'hffff_ffff, 32'h0000_0106);
        apb_check(REG_STATUS, STATUS_INIT_DONE, STATUS_INIT_DONE);

        // Core traffic goes on through a second presetn pulse
        wait_init();
        program_traffic_tables();
        enable_unit();
        start_traffic();
        wait_clk(300);
        grants_before = grants_total;
        fork
            begin
                repeat (2) @(posedge pclk);
                #0.9;
                presetn = 1'b0;
                apb_abort = 1'b1;
                repeat (4) @(posedge pclk);
                #1.6;
                presetn = 1'b1;
            end
        join_none
        apb_access(1'b0, REG_GRANT_COUNT, 32'd0, data, error);
        wait (presetn === 1'b1);
        apb_abort = 1'b0;
        @(posedge pclk);
        #0.1;
        apb_phase = $realtime;
        apb_write(tenant_addr(200), 32'h0000_0000);
        apb_check(tenant_addr(200), 32'hffff_ffff, 32'h0000_0000);
        apb_write(tenant_addr(200) + 16'd4, 32'h1234_5678);
        apb_check(tenant_addr(200) + 16'd4, 32'hffff_ffff, 32'h1234_5678);
        if (grants_total - grants_before < 20) begin
            fail($sformatf("only %0d grants during the presetn pulse", grants_total - grants_before));
        end

        drain(3000);
        check_counters();
        burst_checks();
        finish_run();
    endtask

    // Bursts into one pending bank from idle. Tenant 201 owns groups 128 to
    // 255 and is off during the bursts, so no scan reads the bank.
    localparam int BURST_TENANT = 201;
    localparam int BURST_FIRST_GROUP = 128;
    localparam int BURST_ROWS = 64;
    localparam int BURST_BUFFERED = 37;
    localparam int BURST_IDLE = 300;

    // Row 64 + r of bank b lies in group 128 + 2r + b / 2, word b % 2 of it
    function automatic int burst_queue(int slice, int bank, int row);
        int group;
        group = BURST_FIRST_GROUP + 2 * row + bank / 2;
        return group * 512 + (((bank % 2) * 64 + row % 32) << 2) + slice;
    endfunction

    task automatic burst_checks();
        int fewest;
        int tightest;
        bit met;
        for (int g = BURST_FIRST_GROUP; g < 256; g++) set_group(g, BURST_TENANT, 1'b1);
        set_tenant(BURST_TENANT, BURST_FIRST_GROUP, 255, 31, 1'b1);
        for (int slice = 0; slice < 4; slice++) begin
            for (int bank = 0; bank < 4; bank++) begin
                for (int row = 0; row < BURST_ROWS; row++) watch_add(burst_queue(slice, bank, row), 1'b1);
            end
        end

        // The watch writes' marks are granted while the tenant is on
        watch_flush();
        drain(2000);
        enable_unit();
        set_tenant(BURST_TENANT, BURST_FIRST_GROUP, 255, 31, 1'b0);

        fewest = BURST_ROWS;
        tightest = 1 << 30;
        for (int slice = 0; slice < 4; slice++) begin
            for (int bank = 0; bank < 4; bank++) begin
                int buffered;
                int late;
                wait_clk(BURST_IDLE);
                burst_times.delete();
                for (int row = 0; row < BURST_ROWS; row++) begin
                    timed_add(burst_queue(slice, bank, row));
                    snoop_fifo.push_back(line_of(burst_queue(slice, bank, row)));
                end
                burst_on = 1'b1;
                wait_snoops_sent(400);
                burst_on = 1'b0;
                if (burst_times.size() != BURST_ROWS) begin
                    fail($sformatf("burst into bank %0d of slice %0d: %0d of %0d snoops taken", bank, slice, burst_times.size(), BURST_ROWS));
                    continue;
                end

                // Cycle of the first transfer is 1
                buffered = 0;
                late = 0;
                for (int k = 1; k <= BURST_ROWS; k++) begin
                    int taken;
                    int bound;
                    taken = int'(burst_times[k - 1] - burst_times[0]) + 1;
                    bound = k <= BURST_BUFFERED ? k : 2 * k - 36;
                    if (taken == k && buffered == k - 1) buffered = k;
                    if (bound - taken < tightest) tightest = bound - taken;
                    if (taken > bound && late < 3) begin
                        fail($sformatf("burst into bank %0d of slice %0d: snoop %0d taken in cycle %0d, by cycle %0d required",
                                       bank, slice, k, taken, bound));
                        late++;
                    end
                end
                if (buffered < fewest) fewest = buffered;
                $display("reset_apb: burst into bank %0d of slice %0d, %0d taken back to back, snoop %0d in cycle %0d",
                         bank, slice, buffered, BURST_ROWS, int'(burst_times[BURST_ROWS - 1] - burst_times[0]) + 1);
            end
        end
        $display("reset_apb: bursts of %0d snoops into all 16 banks, at least %0d taken back to back, least slack %0d cycles",
                 BURST_ROWS, fewest, tightest);

        set_tenant(BURST_TENANT, BURST_FIRST_GROUP, 255, 31, 1'b1);
        timed_drain("reset_apb: bursts", met);
        drain(1000);
        check_counters();
    endtask

    // Run: rst_n in mid-traffic, new tables, then resync with no snoops
    task automatic run_resync();
        logic [31:0] data;
        int expected [$];
        int outside [$];
        watchdog_cycles = 30000;
        power_on();
        program_traffic_tables();
        enable_unit();
        start_traffic();
        wait_clk(500);

        // No snoop may wait at the port through the reset, or it would add a grant of its own
        resnoop = 1'b0;
        snoop_fifo.delete();
        wait_snoops_sent(200);
        core_reset_pulse(30);
        $display("resync: transfers after rst_n fell: %0d snoops, %0d refetches, %0d grants",
                 u_ref.snoops_in_reset, u_ref.refetches_in_reset, u_ref.grants_in_reset);
        for (int q = 0; q < QUEUES; q++) active[q] = 1'b0;
        wait_init();
        clear_grant_records();

        // Tenants 0 to 7 enabled, and group 9 valid for tenant 6 but in no range
        apb_write(REG_BASE, {9'd0, base_value});
        for (int t = 0; t < 8; t++) begin
            set_group(t, t, 1'b1);
            set_tenant(t, t, t, 3, 1'b1);
        end
        set_group(9, 6, 1'b1);
        for (int t = 0; t < 10; t++) begin
            for (int i = 0; i < 7; i++) begin
                int queue;
                queue = t * 512 + (((i * 73 + t * 11) % 128) << 2) + ((i + t) % 4);
                if (t == 8) continue;
                watch_add(queue, 1'b1);
                if (t < 6) expected.push_back(queue);
                if (t == 9) outside.push_back(queue);
            end
        end
        watch_add(4, 1'b1);
        watch_add(6, 1'b1);
        watch_add(2047, 1'b1);
        expected.push_back(4);
        expected.push_back(6);
        expected.push_back(2047);

        // DR-12: every watch write marks its queues, so each queue in a range
        // is granted once before the resync, and group 9's stay pending
        watch_flush();
        wait_all_granted(expected, 1000);
        foreach (expected[i]) expect_one_grant("after its watch write", expected[i]);
        foreach (outside[i]) if (queue_grants[outside[i]] != 0) fail($sformatf("queue %0d outside every range granted", outside[i]));

        // Tenant 6 off and tenant 7 at quantum 0 for the resync
        set_tenant(6, 6, 6, 3, 1'b0);
        set_tenant(7, 7, 7, 0, 1'b1);
        drain(1000);
        clear_grant_records();

        // DR-5: the resync marks every watched queue again, and exactly those in an enabled range are granted
        apb_write(REG_CTRL, CTRL_ENABLE | CTRL_RESYNC);
        wait_resync_done();
        wait_all_granted(expected, 3000);
        foreach (expected[i]) expect_one_grant("after resync", expected[i]);
        if (grants_total != refetches_total) fail("grant and refetch totals differ after resync");
        if (grant_log.size() != expected.size()) begin
            fail($sformatf("%0d grants after resync, expected %0d", grant_log.size(), expected.size()));
        end
        $display("resync: %0d grants for %0d watched queues in enabled ranges", grant_log.size(), expected.size());

        // DR-13: tenants made eligible after the resync, and a range moved onto pending queues
        resync_late_tenant("tenant 6 enabled", 6, 6, 6, 3, 1'b1);
        resync_late_tenant("tenant 7 given a quantum", 7, 7, 7, 3, 1'b1);
        resync_late_tenant("tenant 6 moved to group 9", 6, 9, 9, 3, 1'b1);
        resync_invalid_group();

        drain(2000);
        check_counters();
        finish_run();
    endtask

    // DR-16: group 20 names tenant 20 but is not yet valid when queue 10240 is
    // snooped and watched. The watch writes set local 2560 pending in every slice
    // and mark no tenant, so nothing may be granted, also once the group is
    // valid, until tenant 20 is scanned in that slice. A watch write to local
    // 2561 of each slice then starts a scan there, which must take both queues,
    // and the resync brings each of them once more.
    localparam int HELD_GROUP = 20;
    localparam int HELD_TENANT = 20;
    localparam int HELD_QUIET = 400;

    task automatic resync_invalid_group();
        logic [31:0] drops_before;
        logic [31:0] drops_after;
        int held [$];
        int neighbours [$];
        for (int slice = 0; slice < 4; slice++) begin
            held.push_back(HELD_GROUP * 512 + slice);
            neighbours.push_back(HELD_GROUP * 512 + 4 + slice);
        end
        set_tenant(HELD_TENANT, HELD_GROUP, HELD_GROUP, 3, 1'b1);
        set_group(HELD_GROUP, HELD_TENANT, 1'b0);
        drain(500);

        // The snoop is dropped by the group check
        apb_read(REG_DROP_GROUP, drops_before);
        snoop_fifo.push_back(line_of(held[0]));
        wait_snoops_sent(100);
        wait_clk(20);
        apb_read(REG_DROP_GROUP, drops_after);
        if (drops_after != drops_before + 1) begin
            fail($sformatf("invalid group: DROP_GROUP went from %0d to %0d for one snoop to group %0d", drops_before, drops_after, HELD_GROUP));
        end

        // Watched while the group is invalid, then made valid
        foreach (held[i]) watch_add(held[i], 1'b1);
        watch_flush();
        resync_held_quiet("watched in an invalid group", held);
        set_group(HELD_GROUP, HELD_TENANT, 1'b1);
        resync_held_quiet("after its group was made valid", held);

        // In each slice in turn, the scan that the neighbour's mark starts takes the held queue too
        foreach (held[i]) begin
            int later [$];
            watch_add(neighbours[i], 1'b1);
            watch_flush();
            wait_granted(neighbours[i], 1, 500, $sformatf("neighbour watched in slice %0d", i));
            wait_granted(held[i], 1, 500, $sformatf("held queue taken by the scan in slice %0d", i));
            wait_clk(200);
            if (queue_grants[held[i]] != 1 || queue_refetches[held[i]] != 1) begin
                fail($sformatf("held queue %0d has %0d refetches and %0d grants after the scan in slice %0d, expected one each",
                               held[i], queue_refetches[held[i]], queue_grants[held[i]], i));
            end
            for (int j = i + 1; j < 4; j++) later.push_back(held[j]);
            if (later.size() != 0) resync_held_quiet($sformatf("beside the scan in slice %0d", i), later);
        end

        // The resync marks every enabled pair, so each queue is granted once more
        apb_write(REG_CTRL, CTRL_ENABLE | CTRL_RESYNC);
        wait_resync_done();
        foreach (neighbours[i]) held.push_back(neighbours[i]);
        wait_all_twice(held, 2000);
        foreach (held[i]) begin
            if (queue_grants[held[i]] != 2 || queue_refetches[held[i]] != 2) begin
                fail($sformatf("queue %0d of group %0d after the resync: %0d grants and %0d refetches, expected two each",
                               held[i], HELD_GROUP, queue_grants[held[i]], queue_refetches[held[i]]));
            end
        end
        $display("resync: invalid group %0d, the held queue of every slice granted by the scan of its neighbour and once more after the resync",
                 HELD_GROUP);
    endtask

    task automatic wait_all_twice(int queues [$], int limit);
        int waited;
        int done;
        waited = 0;
        done = 0;
        while (done < queues.size() && waited < limit) begin
            wait_clk(20);
            waited += 20;
            done = 0;
            foreach (queues[i]) if (queue_grants[queues[i]] >= 2) done++;
        end
        wait_clk(200);
    endtask

    // No held queue is refetched or granted, and the model owes none of them
    task automatic resync_held_quiet(string label, int queues [$]);
        wait_clk(HELD_QUIET);
        foreach (queues[i]) begin
            if (queue_refetches[queues[i]] != 0 || queue_grants[queues[i]] != 0) begin
                fail($sformatf("held queue %0d %s: %0d refetches and %0d grants before the resync, expected none",
                               queues[i], label, queue_refetches[queues[i]], queue_grants[queues[i]]));
            end
            if (u_ref.owed(queues[i])) fail($sformatf("held queue %0d %s: the model owes it a grant", queues[i], label));
        end
    endtask

    task automatic wait_resync_done();
        logic [31:0] data;
        int waited;
        waited = 0;
        do begin
            apb_read(REG_CTRL, data);
            waited++;
        end while (data[1] && waited < 400);
        if (data[1]) fail("CTRL.resync still reads 1");
    endtask

    // Waits until every listed queue has a grant, then 200 cycles more for duplicates
    task automatic wait_all_granted(int queues [$], int limit);
        int waited;
        int granted;
        waited = 0;
        granted = 0;
        while (granted < queues.size() && waited < limit) begin
            wait_clk(20);
            waited += 20;
            granted = 0;
            foreach (queues[i]) if (queue_grants[queues[i]] != 0) granted++;
        end
        wait_clk(200);
    endtask

    task automatic expect_one_grant(string label, int queue);
        if (queue_grants[queue] != 1 || queue_refetches[queue] != 1) begin
            fail($sformatf("%s: queue %0d has %0d grants and %0d refetches, expected one each",
                           label, queue, queue_grants[queue], queue_refetches[queue]));
        end
    endtask

    // Every watched queue of the tenant's new range was made pending by the
    // resync and must now be granted and refetched exactly once
    task automatic resync_late_tenant(string label, int tenant, int first, int last, int quantum, bit enable);
        int queues [$];
        int grants_before;
        for (int q = first * 512; q < (last + 1) * 512; q++) begin
            if (watch_plan[watch_index(q)][(q >> 2) & 31]) queues.push_back(q);
        end
        grants_before = grant_log.size();
        set_tenant(tenant, first, last, quantum, enable);
        wait_all_granted(queues, 1000);
        foreach (queues[i]) expect_one_grant(label, queues[i]);
        if (grant_log.size() - grants_before != queues.size()) begin
            fail($sformatf("%s: %0d grants, expected %0d", label, grant_log.size() - grants_before, queues.size()));
        end
        $display("resync: %s, %0d grants for %0d watched queues", label, grant_log.size() - grants_before, queues.size());
    endtask

    // Run: BIST of all macros, with or without a planted fault
    task automatic run_bist();
        string       fault_type;
        logic [21:0] expected_fail;
        logic [31:0] data;
        bit          faulty;
        longint      started;
        longint      took;
        int          polls;
        watchdog_cycles = 40000;
        faulty = $value$plusargs("sram_fault=%s", fault_type);
        expected_fail = '0;
        if (faulty) begin
            case (fault_type)
                "fakeram7_256x32": expected_fail = 22'h00_0001;
                "fakeram_256x64": expected_fail = 22'h00_0002;
                "fakeram_256x128": expected_fail = 22'h02_1084;
                "fakeram7_128x64": expected_fail = 22'h3d_ef78;
                default: fail($sformatf("unknown macro type %s in +sram_fault", fault_type));
            endcase
        end
        power_on();

        // Leave data in every kind of memory: tables, watch and queues that a disabled tenant keeps pending
        program_traffic_tables();
        set_tenant(2, 2, 2, 4, 1'b0);
        enable_unit();
        for (int q = 2 * 512; q < 3 * 512; q++) begin
            if (active[q]) snoop_fifo.push_back(line_of(q));
        end
        wait_snoops_sent(2000);
        wait_clk(50);
        apb_write(REG_CTRL, 32'd0);
        polls = 0;
        do begin
            apb_read(REG_STATUS, data);
            polls++;
        end while (!data[1] && polls < 100);
        if (!data[1]) fail("STATUS.idle never rose with the unit disabled");

        // BIST
        apb_write(REG_CTRL, CTRL_BIST);
        started = cycle;
        apb_read(REG_CTRL, data);
        if (!data[2]) fail("CTRL.bist does not read 1 after the start");
        u_ref.bist_clear();
        forget_tables();
        apb_read(REG_STATUS, data);
        if (!data[3] && cycle - started < 5000) fail("STATUS.bist_busy is 0 while BIST runs");

        // A table read waits for the end and sees the clear
        if (!faulty) apb_check(group_addr(1), 32'hffff_ffff, 32'd0);
        polls = 0;
        do begin
            apb_read(REG_CTRL, data);
            polls++;
        end while (data[2] && polls < 2000);
        took = cycle - started;
        $display("bist: done after about %0d cycles", took);
        if (data[2]) fail("CTRL.bist still reads 1");
        if (took > 20000) fail($sformatf("BIST took %0d cycles, the limit is 20,000", took));

        // Results
        apb_check(REG_BIST_DONE, 32'h003f_ffff, {10'd0, ALL_MACROS});
        apb_check(REG_BIST_FAIL, 32'h003f_ffff, {10'd0, expected_fail});
        apb_check(REG_STATUS, STATUS_BIST_BUSY | STATUS_BIST_PASS | STATUS_INIT_DONE,
                  (faulty ? 32'd0 : STATUS_BIST_PASS) | STATUS_INIT_DONE);

        if (!faulty) begin
            bist_second_start(took);
            check_bist_clear();
        end
        finish_run();
    endtask

    // Every macro's March C- makes 20 accesses a word at one a cycle, so its done
    // bit can't rise before 20 x words cycles, and the pending banks, which all
    // start with the 256-word macros, are done after 20 x 128 + 5 = 2,565. The
    // bench polls BIST_DONE through the first 1,000 cycles, writes the second
    // start there, and polls again from 2,300 on. The start reaches the core
    // before its APB answer and each poll takes about 30 cycles, hence the
    // slack of BIST_SLACK cycles either way.
    localparam logic [21:0] LARGE_MACROS = 22'h02_1087;
    localparam int BIST_SLACK = 100;

    task automatic bist_done_times(longint started);
        logic [31:0] data;
        longint seen [22];
        foreach (seen[i]) seen[i] = -1;
        do begin
            apb_read(REG_BIST_DONE, data);
            foreach (seen[i]) if (data[i] && seen[i] < 0) seen[i] = cycle - started;
            if (cycle - started >= 1000 && cycle - started < 2300) begin
                apb_write(REG_CTRL, CTRL_BIST);
                wait_clk(2300 - int'(cycle - started));
            end
        end while (data[21:0] != ALL_MACROS && cycle - started < 8000);
        foreach (seen[i]) begin
            int words;
            words = LARGE_MACROS[i] ? 256 : 128;
            if (seen[i] < 0) fail($sformatf("BIST_DONE bit %0d never set", i));
            else if (seen[i] < 20 * words - BIST_SLACK) fail($sformatf("BIST_DONE bit %0d set after %0d cycles, before its March C- of %0d words can end", i, seen[i], words));
            else if (!LARGE_MACROS[i] && seen[i] > 20 * words + 5 + BIST_SLACK) fail($sformatf("BIST_DONE bit %0d of a pending bank set after %0d cycles, %0d expected", i, seen[i], 20 * words + 5));
        end
        $display("bist: BIST_DONE of bank 0 of slice 0 seen after %0d cycles, of the watch bitmap of slice 0 after %0d", seen[3], seen[2]);
    endtask

    // A second start while BIST runs has no effect, so this BIST takes as long
    // as the first one and no third follows
    task automatic bist_second_start(longint first_took);
        logic [31:0] data;
        longint started;
        longint took;
        int polls;
        apb_write(REG_CTRL, CTRL_BIST);
        started = cycle;
        bist_done_times(started);
        polls = 0;
        do begin
            apb_read(REG_CTRL, data);
            polls++;
        end while (data[2] && polls < 2000);
        took = cycle - started;
        $display("bist: with a second start, done after about %0d cycles", took);
        if (took > first_took + 200) begin
            fail($sformatf("BIST with a second start took %0d cycles, %0d without it", took, first_took));
        end
        wait_clk(400);
        apb_check(REG_CTRL, CTRL_BIST, 32'd0);
        apb_check(REG_STATUS, STATUS_BIST_BUSY | STATUS_BIST_PASS | STATUS_INIT_DONE, STATUS_BIST_PASS | STATUS_INIT_DONE);
        apb_check(REG_BIST_DONE, 32'h003f_ffff, {10'd0, ALL_MACROS});
        apb_check(REG_BIST_FAIL, 32'h003f_ffff, 32'd0);
    endtask

    task automatic check_bist_clear();

        // Tables and bitmaps are clear
        for (int i = 0; i < 8; i++) begin
            apb_check(group_addr(i), 32'hffff_ffff, 32'd0);
            apb_check(tenant_addr(i), 32'hffff_ffff, 32'd0);
        end
        for (int i = 0; i < 4096; i += 97) apb_check(watch_addr(i), 32'hffff_ffff, 32'd0);
        apb_check(watch_addr(watch_index(2 * 512 + 64 * 4 + 1)), 32'hffff_ffff, 32'd0);

        // Old pending bits would come out as grants of queues nobody rang. Only
        // one queue of tenant 2 is watched in each slice, since a watch write
        // marks its queues pending.
        for (int q = 0; q < QUEUES; q++) active[q] = 1'b0;
        apb_write(REG_BASE, {9'd0, base_value});
        for (int t = 0; t < 8; t++) begin
            set_group(t, t, 1'b1);
            set_tenant(t, t, t, 4, 1'b1);
        end
        for (int slice = 0; slice < 4; slice++) watch_add(2 * 512 + 3 * 4 + slice, 1'b1);
        watch_flush();
        enable_unit();
        for (int slice = 0; slice < 4; slice++) snoop_fifo.push_back(line_of(2 * 512 + 3 * 4 + slice));
        drain(2000);
        check_counters();

        // Every pending bank and watch bitmap works again after BIST. Words 0 to 3
        // of tenants 0 and 1 lie in banks 0 to 3.
        for (int slice = 0; slice < 4; slice++) begin
            watch_add(9 * 4 + slice, 1'b1);
            watch_add(((1 * 64) + 5) * 4 + slice, 1'b1);
            watch_add(((2 * 64) + 7) * 4 + slice, 1'b1);
            watch_add((128 + 64 + 11) * 4 + slice, 1'b1);
        end
        watch_flush();
        for (int slice = 0; slice < 4; slice++) begin
            for (int word = 0; word < 4; word++) begin
                int bit_index;
                bit_index = (word == 1) ? 5 : (word == 2) ? 7 : (word == 0) ? 9 : 64 + 11;
                if (word == 3) snoop_fifo.push_back(line_of((128 + bit_index) * 4 + slice));
                else snoop_fifo.push_back(line_of((word * 64 + bit_index) * 4 + slice));
            end
        end
        drain(2000);
        check_counters();
    endtask

    // Run: registers, reset values, tables, watch, error responses and counters
    function automatic logic [31:0] watch_pattern(int slice, int word);
        return {4'(slice + 1), 4'(word + 1), 24'h5ac3a5 ^ (24'(slice * 4 + word) << 8)};
    endfunction

    task automatic run_apb();
        logic [31:0] data;
        logic [15:0] unmapped [$];
        int queues [$];
        watchdog_cycles = 30000;
        power_on();
        apb_times_clear();
        apb_timing_on = 1'b1;

        // Reset values
        apb_check(REG_ID, 32'hffff_ffff, ID_VALUE);
        apb_check(REG_CTRL, 32'h7, 32'd0);
        apb_check(REG_STATUS, 32'h1f, STATUS_INIT_DONE | STATUS_IDLE);
        apb_check(REG_BASE, 32'h007f_ffff, 32'd0);
        for (int i = 0; i < 8; i++) apb_check(REG_DROP_WINDOW + 16'(i * 4), 32'hffff_ffff, 32'd0);
        apb_check(REG_BIST_DONE, 32'h003f_ffff, 32'd0);
        apb_check(REG_BIST_FAIL, 32'h003f_ffff, 32'd0);
        apb_check(group_addr(0), 32'hffff_ffff, 32'd0);
        apb_check(group_addr(255), 32'hffff_ffff, 32'd0);
        apb_check(tenant_addr(0), 32'hffff_ffff, 32'd0);
        apb_check(tenant_addr(255) + 16'd4, 32'hffff_ffff, 32'd0);
        apb_check(watch_addr(0), 32'hffff_ffff, 32'd0);
        apb_check(watch_addr(4095), 32'hffff_ffff, 32'd0);

        // Read and write back, with the low address bits ignored
        apb_write(REG_BASE, 32'hffff_ffff);
        apb_check(REG_BASE, 32'h007f_ffff, 32'h007f_ffff);
        apb_write(REG_BASE | 16'h2, {9'd0, base_value});
        apb_check(REG_BASE | 16'h1, 32'h007f_ffff, {9'd0, base_value});
        apb_write(REG_CTRL, CTRL_ENABLE);
        apb_check(REG_CTRL, 32'h7, CTRL_ENABLE);
        apb_write(REG_CTRL, 32'd0);
        apb_check(REG_CTRL, 32'h7, 32'd0);
        apb_write(group_addr(0), 32'ha5a5_5a5a);
        apb_write(group_addr(255), 32'h5a5a_a5a5);
        apb_write(group_addr(77) | 16'h3, 32'hffff_ffff);
        apb_write(tenant_addr(0), 32'hdead_beef);
        apb_write(tenant_addr(0) + 16'd4, 32'h0123_4567);
        apb_write(tenant_addr(255), 32'h7fe0_0000);
        apb_write(tenant_addr(255) + 16'd4, 32'hfedc_ba98);
        for (int i = 0; i < 4095; i += 273) apb_write(watch_addr(i), 32'h1 << (i % 32) | 32'(i));
        apb_write(watch_addr(4095), 32'h8000_0001);
        apb_check(group_addr(0), 32'hffff_ffff, 32'ha5a5_5a5a);
        apb_check(group_addr(255), 32'hffff_ffff, 32'h5a5a_a5a5);
        apb_check(group_addr(77), 32'hffff_ffff, 32'hffff_ffff);
        apb_check(group_addr(78), 32'hffff_ffff, 32'd0);
        apb_check(tenant_addr(0), 32'hffff_ffff, 32'hdead_beef);
        apb_check(tenant_addr(0) + 16'd4, 32'hffff_ffff, 32'h0123_4567);
        apb_check(tenant_addr(255), 32'hffff_ffff, 32'h7fe0_0000);
        apb_check(tenant_addr(255) + 16'd4, 32'hffff_ffff, 32'hfedc_ba98);
        for (int i = 0; i < 4095; i += 273) apb_check(watch_addr(i), 32'hffff_ffff, 32'h1 << (i % 32) | 32'(i));
        apb_check(watch_addr(4095), 32'hffff_ffff, 32'h8000_0001);
        apb_check(watch_addr(4094), 32'hffff_ffff, 32'd0);

        // All four words of watch row 200 in every slice, written and read back
        // in different orders with the slices interleaved
        for (int i = 0; i < 4; i++) begin
            for (int slice = 0; slice < 4; slice++) begin
                int word;
                word = (i * 3 + 2) % 4;
                apb_write(watch_addr(slice * 1024 + 800 + word), watch_pattern(slice, word));
            end
        end
        for (int i = 0; i < 4; i++) begin
            for (int slice = 3; slice >= 0; slice--) begin
                int word;
                word = (i * 3 + 1) % 4;
                apb_check(watch_addr(slice * 1024 + 800 + word), 32'hffff_ffff, watch_pattern(slice, word));
            end
        end

        // Read-only registers answer an error and keep their value
        apb_expect_error(1'b1, REG_ID);
        apb_expect_error(1'b1, REG_STATUS);
        for (int i = 0; i < 8; i++) apb_expect_error(1'b1, REG_DROP_WINDOW + 16'(i * 4));
        apb_expect_error(1'b1, REG_BIST_DONE);
        apb_expect_error(1'b1, REG_BIST_FAIL);
        apb_check(REG_ID, 32'hffff_ffff, ID_VALUE);
        apb_check(REG_DROP_GROUP, 32'hffff_ffff, 32'd0);
        apb_check(REG_BIST_FAIL, 32'h003f_ffff, 32'd0);

        // Unmapped offsets
        unmapped = '{16'h0038, 16'h003c, 16'h0100, 16'h0ffc, 16'h1400, 16'h1ffc,
                     16'h2800, 16'h3ffc, 16'h8000, 16'h9004, 16'hc000, 16'hfffc};
        foreach (unmapped[i]) begin
            apb_expect_error(1'b0, unmapped[i]);
            apb_expect_error(1'b1, unmapped[i]);
        end

        // A BIST start while enabled is ignored
        apb_write(REG_CTRL, CTRL_ENABLE | CTRL_BIST);
        apb_check(REG_CTRL, 32'h7, CTRL_ENABLE);
        apb_check(REG_STATUS, STATUS_BIST_BUSY, 32'd0);

        // Counters: tenant 1 owns groups 1 and 2, group 3 is invalid
        set_group(1, 1, 1'b1);
        set_group(2, 1, 1'b1);
        set_group(0, 0, 1'b0);
        set_tenant(1, 1, 2, 2, 1'b1);
        queues = '{512, 513, 514, 515, 700, 1023, 1024 + 66, 1535};
        foreach (queues[i]) watch_add(queues[i], 1'b1);
        watch_flush();
        drain(1000);
        foreach (queues[i]) snoop_fifo.push_back(line_of(queues[i]));
        snoop_fifo.push_back({base_value + 23'd1, 17'd512});
        snoop_fifo.push_back({base_value - 23'd1, 17'd513});
        snoop_fifo.push_back({~base_value, 17'd514});
        snoop_fifo.push_back(line_of(3 * 512 + 4));
        snoop_fifo.push_back(line_of(100 * 512 + 9));
        snoop_fifo.push_back(line_of(0));
        for (int slice = 0; slice < 4; slice++) begin
            for (int i = 0; i <= slice; i++) snoop_fifo.push_back(line_of(512 + 8 * 4 + i * 16 + slice));
        end
        foreach (queues[i]) snoop_fifo.push_back(line_of(queues[i]));
        drain(2000);
        check_counters();
        apb_check(REG_DROP_WINDOW, 32'hffff_ffff, 32'd3);
        apb_check(REG_DROP_GROUP, 32'hffff_ffff, 32'd3);
        for (int slice = 0; slice < 4; slice++) begin
            apb_check(REG_DROP_WATCH + 16'(slice * 4), 32'hffff_ffff, 32'(slice + 1));
        end
        apb_read(REG_GRANT_COUNT, data);
        if (data < 16 || data > 24) fail($sformatf("GRANT_COUNT reads %0d after 8 queues were watched and rang twice", data));

        apb_access_times();
        watch_write_marks();
        watch_write_races();
        watch_write_stream();
        apb_timing_on = 1'b0;
        apb_times_report("apb");
        finish_run();
    endtask

    // Every kind of access on a quiet unit, spaced so that each is judged and
    // meets pclk at another phase of clk. The watch writes raise one bit each
    // of tenant 1's word 4 in slice 1, and one clears a bit again.
    task automatic apb_spacing(int step);
        wait_clk(22 + (step * 7) % 19);
    endtask

    task automatic apb_access_times();
        logic [31:0] data;
        for (int i = 0; i < 6; i++) begin
            int queue;
            queue = (288 + i) * 4 + 1;
            apb_spacing(8 * i);
            apb_read(i % 2 ? REG_STATUS : REG_ID, data);
            apb_spacing(8 * i + 1);
            apb_write(i % 2 ? REG_CTRL : REG_BASE, i % 2 ? CTRL_ENABLE : {9'd0, base_value});
            apb_spacing(8 * i + 2);
            apb_write(group_addr(200), {23'd0, 1'b0, 8'(i)});
            apb_spacing(8 * i + 3);
            apb_read(group_addr(200), data);
            apb_spacing(8 * i + 4);
            apb_write(tenant_addr(250) + 16'(4 * (i % 2)), 32'(i * 3));
            apb_spacing(8 * i + 5);
            apb_read(tenant_addr(250) + 16'(4 * (i % 2)), data);
            apb_spacing(8 * i + 6);
            watch_add(queue, i != 5);
            if (i == 5) watch_add(queue - 4, 1'b0);
            watch_flush();
            apb_spacing(8 * i + 7);
            apb_read(watch_addr(watch_index(queue)), data);
        end
        apb_check(group_addr(200), 32'hffff_ffff, 32'd5);
        drain(1000);
    endtask

    // DR-12: a WATCH write from 0 to 1 marks the queue, one from 1 to 0 leaves
    // it as it is
    task automatic watch_write_marks();
        logic [31:0] drops_before;
        logic [31:0] drops_after;
        int dropped;
        int held;
        dropped = 674;
        held = 2085;

        // Queue 674 (tenant 1, slice 2) is snooped while unwatched, then watched
        apb_read(REG_DROP_WATCH + 16'd8, drops_before);
        snoop_fifo.push_back(line_of(dropped));
        wait_snoops_sent(100);
        wait_clk(40);
        apb_read(REG_DROP_WATCH + 16'd8, drops_after);
        if (drops_after != drops_before + 1) fail($sformatf("DROP_WATCH[2] went from %0d to %0d for one unwatched snoop", drops_before, drops_after));
        watch_add(dropped, 1'b1);
        watch_flush();
        wait_granted(dropped, 1, 300, "watch set after a dropped snoop");
        wait_clk(200);
        if (queue_grants[dropped] != 1 || queue_refetches[dropped] != 1) begin
            fail($sformatf("watch set after a dropped snoop: queue %0d has %0d refetches and %0d grants, expected one each",
                           dropped, queue_refetches[dropped], queue_grants[dropped]));
        end

        // Queue 2085 (tenant 4, disabled) is pending when its watch bit is cleared
        set_group(4, 4, 1'b1);
        set_tenant(4, 4, 4, 2, 1'b0);
        watch_add(held, 1'b1);
        watch_flush();
        snoop_fifo.push_back(line_of(held));
        wait_snoops_sent(100);
        wait_clk(40);
        watch_add(held, 1'b0);
        watch_flush();
        wait_clk(100);
        if (queue_grants[held] != 0) fail($sformatf("queue %0d granted while its tenant is disabled", held));
        set_tenant(4, 4, 4, 2, 1'b1);
        wait_granted(held, 1, 300, "watch cleared on a pending queue");
        wait_clk(200);
        if (queue_grants[held] != 1 || queue_refetches[held] != 1) begin
            fail($sformatf("watch cleared on a pending queue: queue %0d has %0d refetches and %0d grants, expected one each",
                           held, queue_refetches[held], queue_grants[held]));
        end
        drain(1000);
        check_counters();
    endtask

    // DR-12: a WATCH write from 0 to 1 and a snoop to the same queue. Each
    // step sets one more bit of watch word 0 of row 2 in slice 3 (tenant 1)
    // and snoops that bit's queue from 12 cycles before the write to 36 after
    // it. The queue must be granted once or twice.
    task automatic watch_write_races();
        int twice;
        int queues [$];
        twice = 0;
        for (int step = 0; step < 13; step++) begin
            int queue;
            queue = (256 + step) * 4 + 3;
            queues.push_back(queue);
            ring_after(queue, 4 * step);
            wait_clk(12);
            watch_add(queue, 1'b1);
            watch_flush();
            wait_granted(queue, 1, 200, $sformatf("watch write and snoop %0d cycles apart", 4 * step - 12));
            wait_clk(60);
        end
        drain(1000);
        foreach (queues[i]) begin
            if (queue_grants[queues[i]] == 2) twice++;
            if (queue_grants[queues[i]] < 1 || queue_grants[queues[i]] > 2) begin
                fail($sformatf("watch write and snoop %0d cycles apart: queue %0d granted %0d times, expected once or twice",
                               4 * i - 12, queues[i], queue_grants[queues[i]]));
            end
        end
        $display("apb: watch write and snoop, %0d of %0d queues granted twice", twice, queues.size());
        check_counters();
    endtask

    // DR-18: a watch write to a bank that a steady stream of snoops keeps full.
    // Tenant 30 is off, so the bank sees sets and no engine, and its rows 60 to 67
    // are snooped in turn at one a cycle, twice the rate a bank takes sets. The
    // write's set goes ahead of every snoop set, so it waits at most 3 cycles
    // for a free set buffer entry and the write still ends within N = 9. A set
    // that waited behind the slice's set queue would need N of 10 or more.
    // GROUP and TENANT writes under the stream are judged by the same monitor.
    localparam int STREAM_TENANT = 30;
    localparam int STREAM_ROWS = 8;
    localparam int STREAM_FIRST_ROW = 60;
    localparam int STREAM_WRITES = 8;
    localparam int STREAM_BOUND = 9;
    localparam int STREAM_CYCLES = 3000;

    // Bank 0 of slice 0, in the even groups 120 to 134 that no earlier case used
    function automatic int stream_queue(int row, int bit_index);
        return (STREAM_FIRST_ROW + row) * 1024 + bit_index * 4;
    endfunction

    bit stream_on = 1'b0;

    // The stream stops after STREAM_CYCLES, so that a write it holds still ends
    task automatic stream_feed();
        int next;
        longint stop;
        next = 0;
        stop = cycle + STREAM_CYCLES;
        while (stream_on && cycle < stop) begin
            while (snoop_fifo.size() < 8) begin
                snoop_fifo.push_back(line_of(stream_queue(next % STREAM_ROWS, 3)));
                next++;
            end
            wait_clk(1);
        end
    endtask

    // One watch write that raises the bit of the queue, with N as the monitor
    // counted it
    task automatic watch_write_timed(int queue, output int periods);
        watch_add(queue, 1'b1);
        watch_flush();
        periods = apb_last_n;
        if (apb_last_kind != apb_kind(16'h4000, 1'b1)) fail($sformatf("watch write for queue %0d was not judged by the APB monitor", queue));
    endtask

    task automatic watch_write_stream();
        int quiet_low;
        int quiet_high;
        int loaded_low;
        int loaded_high;
        int stalls;
        int taken;
        int stream_cycles;
        longint started;
        quiet_low = 1 << 30;
        quiet_high = 0;
        loaded_low = 1 << 30;
        loaded_high = 0;
        for (int row = 0; row < STREAM_ROWS; row++) begin
            set_group(2 * (STREAM_FIRST_ROW + row), STREAM_TENANT, 1'b1);
            watch_add(stream_queue(row, 3), 1'b1);
        end
        set_tenant(STREAM_TENANT, 2 * STREAM_FIRST_ROW, 2 * (STREAM_FIRST_ROW + STREAM_ROWS) - 1, 4, 1'b0);
        watch_flush();
        wait_clk(100);

        // Quiet unit
        for (int i = 0; i < STREAM_WRITES; i++) begin
            int periods;
            wait_clk(40 + 7 * i);
            watch_write_timed(stream_queue(i, 20), periods);
            if (periods < quiet_low) quiet_low = periods;
            if (periods > quiet_high) quiet_high = periods;
        end

        // Same writes under the stream
        stream_on = 1'b1;
        fork
            stream_feed();
        join_none
        wait_clk(100);
        stalls = 0;
        taken = 0;
        started = cycle;
        fork
            begin
                while (stream_on) begin
                    wait_clk(1);
                    if (snoop_valid && !snoop_ready) stalls++;
                    if (snoop_valid && snoop_ready) taken++;
                end
            end
        join_none
        for (int i = 0; i < STREAM_WRITES; i++) begin
            int periods;
            wait_clk(40 + 7 * i);
            watch_write_timed(stream_queue(i, 21), periods);
            if (periods < loaded_low) loaded_low = periods;
            if (periods > loaded_high) loaded_high = periods;
            if (periods > STREAM_BOUND) begin
                fail($sformatf("watch write %0d under a snoop stream to its bank took N = %0d pclk cycles, at most %0d (quiet %0d)",
                               i, periods, STREAM_BOUND, quiet_high));
            end

            // A GROUP and a TENANT write under the same stream
            wait_clk(30);
            apb_write(group_addr(201), {23'd0, 1'b0, 8'(i)});
            wait_clk(30);
            apb_write(tenant_addr(251), 32'(i));
        end
        stream_cycles = int'(cycle - started);
        stream_on = 1'b0;
        wait_snoops_sent(1000);
        $display("apb: watch write under a snoop stream, quiet N %0d to %0d, streamed %0d to %0d, bound %0d",
                 quiet_low, quiet_high, loaded_low, loaded_high, STREAM_BOUND);
        $display("apb: snoop stream to bank 0 of slice 0, %0d snoops taken in %0d cycles, snoop_ready low in %0d",
                 taken, stream_cycles, stalls);
        if (stalls == 0) fail("the snoop stream never filled the bank, so no watch write waited beside snoop sets");

        // The tenant is enabled, and every queue it holds is granted once
        set_tenant(STREAM_TENANT, 2 * STREAM_FIRST_ROW, 2 * (STREAM_FIRST_ROW + STREAM_ROWS) - 1, 4, 1'b1);
        drain(2000);
        for (int row = 0; row < STREAM_ROWS; row++) begin
            if (queue_grants[stream_queue(row, 3)] != 1) begin
                fail($sformatf("streamed queue %0d granted %0d times after its tenant was enabled", stream_queue(row, 3), queue_grants[stream_queue(row, 3)]));
            end
        end
        for (int i = 0; i < STREAM_WRITES; i++) begin
            if (queue_grants[stream_queue(i, 20)] != 1 || queue_grants[stream_queue(i, 21)] != 1) begin
                fail($sformatf("queues %0d and %0d, watched with the unit quiet and under the stream, granted %0d and %0d times",
                               stream_queue(i, 20), stream_queue(i, 21), queue_grants[stream_queue(i, 20)], queue_grants[stream_queue(i, 21)]));
            end
        end
        check_counters();
    endtask

    // Run: directed ring orders inside one tenant
    task automatic wait_granted(int queue, int count, int limit, string label);
        int waited;
        waited = 0;
        while (queue_grants[queue] < count && waited < limit) begin
            wait_clk(1);
            waited++;
        end
        if (queue_grants[queue] < count) begin
            fail($sformatf("%s: queue %0d granted %0d times, expected %0d", label, queue, queue_grants[queue], count));
        end
    endtask

    task automatic run_ring();
        int offered;
        watchdog_cycles = 100000;
        power_on();
        apb_write(REG_BASE, {9'd0, base_value});

        // Tenant 3 owns group 0; group 1 also names tenant 3 but lies outside its range
        set_group(0, 3, 1'b1);
        set_group(1, 3, 1'b1);
        set_tenant(3, 0, 0, 4, 1'b1);
        watch_add(8, 1'b1);
        watch_add(280, 1'b1);
        watch_add(20, 1'b1);
        watch_add(256, 1'b1);
        watch_add(508, 1'b1);
        watch_add(24, 1'b1);
        watch_add(600, 1'b1);
        watch_flush();
        enable_unit();

        // The watch writes marked every queue, so those grants go first
        drain(1000);
        clear_grant_records();

        // DR-1: 8 and 280 ring and are granted, then 8 rings again
        snoop_fifo.push_back(line_of(8));
        snoop_fifo.push_back(line_of(280));
        wait_granted(8, 1, 300, "first ring");
        wait_granted(280, 1, 300, "first ring");
        wait_clk(20);
        snoop_fifo.push_back(line_of(8));
        wait_granted(8, 2, 300, "second ring of queue 8");

        // With refetch_ready low no grant is offered
        refetch_ready_rate = 0;
        wait_clk(5);
        snoop_fifo.push_back(line_of(8));
        snoop_fifo.push_back(line_of(280));
        snoop_fifo.push_back(line_of(256));
        snoop_fifo.push_back(line_of(24));
        offered = 0;
        for (int i = 0; i < 300; i++) begin
            wait_clk(1);
            if (grant_valid) offered++;
        end
        if (offered != 0) fail($sformatf("grant_valid high for %0d cycles with refetch_ready held low", offered));

        // Queue 600 is in tenant 3's group but outside its range, so it must stay put
        snoop_fifo.push_back(line_of(600));
        refetch_ready_rate = 100;
        drain(2000);
        wait_clk(200);
        if (queue_grants[600] != 0) fail("queue 600, outside its tenant's range, was granted");
        check_counters();

        ring_cursor();
        ring_range_ends();
        finish_run();
    endtask

    // Busy queue A (word 0 bit 5) rings again right after each refetch while D
    // (word 0 bit 40) and B (word 1 bit 0) wait. Tenant 3 drops to quantum 1
    // and 24 other tenants stay backlogged, so it has one scan at a time and no
    // second scan can reach B around a cursor that stays in word 0.
    task automatic ring_cursor();
        int queue_a;
        int queue_d;
        int queue_b;
        int target_a;
        int target_d;
        int target_b;
        int before_d;
        int before_b;
        bit seen_d;
        bit seen_b;
        queue_a = 20;
        queue_d = 160;
        queue_b = 256;

        // Background tenants 100 to 123 in slices 1 to 3, kept pending by resync
        // and re-rings. A, B and queue 508 stay watched and D is added, so the
        // resync makes all four pending once more.
        watch_add(8, 1'b0);
        watch_add(280, 1'b0);
        watch_add(24, 1'b0);
        watch_add(queue_d, 1'b1);
        for (int t = 100; t < 124; t++) begin
            set_group(t, t, 1'b1);
            set_tenant(t, t, t, 1, 1'b1);
            for (int i = 0; i < 16; i++) begin
                int queue;
                queue = t * 512 + ((((i % 2) * 64) + i) << 2) + 1 + (i % 3);
                watch_add(queue, 1'b1);
                active[queue] = 1'b1;
            end
        end
        watch_flush();
        set_tenant(3, 0, 0, 1, 1'b1);
        resnoop = 1'b1;
        target_a = queue_grants[queue_a] + 1;
        target_d = queue_grants[queue_d] + 1;
        target_b = queue_grants[queue_b] + 1;
        before_b = queue_grants[508] + 1;
        apb_write(REG_CTRL, CTRL_ENABLE | CTRL_RESYNC);
        wait_granted(queue_a, target_a, 1000, "resync of A");
        wait_granted(queue_d, target_d, 1000, "resync of D");
        wait_granted(queue_b, target_b, 1000, "resync of B");
        wait_granted(508, before_b, 1000, "resync of queue 508");
        wait_clk(20);

        // Cursor to word 0, bit 0: take the top bit of word 1
        snoop_fifo.push_front(line_of(508));
        wait_granted(508, queue_grants[508] + 1, 400, "top of word 1 under load");
        wait_clk(20);

        target_a = queue_grants[queue_a] + 3;
        target_d = queue_grants[queue_d] + 1;
        target_b = queue_grants[queue_b] + 1;
        grant_log.delete();
        front_queue = queue_a;
        active[queue_a] = 1'b1;
        snoop_fifo.push_front(line_of(queue_a));
        wait_granted(queue_a, target_a - 2, 400, "busy queue A");
        snoop_fifo.push_front(line_of(queue_d));
        snoop_fifo.push_front(line_of(queue_b));
        wait_granted(queue_d, target_d, 600, "waiting queue D beside busy A");
        wait_granted(queue_b, target_b, 600, "waiting queue B in the next word");
        wait_granted(queue_a, target_a, 600, "busy queue A");

        // Cursor rule: A, D, B or A, B, A, D with one scan at a time
        before_d = 0;
        before_b = 0;
        seen_d = 1'b0;
        seen_b = 1'b0;
        foreach (grant_log[i]) begin
            if (grant_log[i] == queue_d) seen_d = 1'b1;
            if (grant_log[i] == queue_b) seen_b = 1'b1;
            if (grant_log[i] == queue_a && !seen_d) before_d++;
            if (grant_log[i] == queue_a && !seen_b) before_b++;
        end
        $display("ring: busy A granted %0d times before D and %0d times before B", before_d, before_b);
        if (before_d > 2) fail($sformatf("busy queue A was granted %0d times before D above it in word 0", before_d));
        if (before_b > 2) fail($sformatf("busy queue A was granted %0d times before B in the next word", before_b));

        front_queue = -1;
        active[queue_a] = 1'b0;
        drain(3000);
        check_counters();
    endtask

    // Tenants 128 + k own groups 2k + 1 and 2k + 2, so every group from 3 to 252
    // is once the first and once the last of a range. Each tenant has one queue
    // per slice, in its last group in slices 0 and 1 and in its first group in
    // slices 2 and 3. The slices are loaded one at a time, since only a slice
    // that gets a scan every cycle has all four engines busy at once. A scan
    // whose range mask missed the queue's group would come back empty without
    // more, the pair would stop being pending at the top, and the queue would
    // never be granted. The odd number of tenants moves each tenant to another
    // engine from one round to the next.
    task automatic ring_range_ends();
        int queues [4][$];
        for (int t = 100; t < 124; t++) set_tenant(t, t, t, 1, 1'b0);
        for (int k = 1; k < 126; k++) begin
            set_group(2 * k + 1, 128 + k, 1'b1);
            set_group(2 * k + 2, 128 + k, 1'b1);
            set_tenant(128 + k, 2 * k + 1, 2 * k + 2, 2, 1'b1);
            for (int slice = 0; slice < 4; slice++) begin
                int group;
                int queue;
                group = (slice < 2) ? 2 * k + 2 : 2 * k + 1;
                queue = group * 512 + ((k * 13 + slice * 29) % 128) * 4 + slice;
                watch_add(queue, 1'b1);
                queues[slice].push_back(queue);
            end
        end
        watch_flush();

        for (int slice = 0; slice < 4; slice++) begin
            int first_grants;
            first_grants = grants_total;
            foreach (queues[slice][i]) begin
                active[queues[slice][i]] = 1'b1;
                snoop_fifo.push_back(line_of(queues[slice][i]));
            end
            resnoop = 1'b1;
            wait_clk(3000);
            drain(3000);
            $display("ring: range ends in slice %0d, %0d grants", slice, grants_total - first_grants);
            for (int q = 0; q < QUEUES; q++) active[q] = 1'b0;
        end
        check_counters();
    endtask

    // Run: random traffic, back pressure and table changes at quiet points
    task automatic random_tables(int phase);
        for (int t = 0; t < 16; t++) begin
            int quantum;
            bit enable;
            quantum = $urandom_range(16, 1);
            enable = (phase == 0) || ($urandom_range(9) != 0);
            set_tenant(t, 2 * t, 2 * t + 1, quantum, enable);
        end
        for (int i = 0; i < 48; i++) begin
            int queue;
            queue = $urandom_range(32 * 512 - 1);
            watch_add(queue, $urandom_range(3) != 0);
        end
        watch_flush();
    endtask

    task automatic run_random();
        int hot [$];
        int watched [$];
        watchdog_cycles = 60000;
        power_on();
        apb_write(REG_BASE, {9'd0, base_value});
        for (int g = 0; g < 32; g++) set_group(g, g / 2, 1'b1);
        for (int t = 0; t < 16; t++) begin
            for (int slice = 0; slice < 4; slice++) begin
                int queue;
                queue = t * 1024 + ($urandom_range(1) * 512) + ($urandom_range(3) * 128) + slice;
                for (int b = 0; b < 32; b += 1 + $urandom_range(3)) watch_add(queue + 4 * b, 1'b1);
            end
        end

        // Hot words 0 and 1 of tenant 0 in slice 0
        for (int q = 0; q < 512; q += 12) begin
            watch_add(q, 1'b1);
            hot.push_back(q);
        end
        hammer_queues = hot;
        random_tables(0);
        enable_unit();

        for (int phase = 0; phase < 3; phase++) begin
            refetch_ready_rate = 40 + $urandom_range(60);
            grant_ready_rate = 40 + $urandom_range(60);
            snoop_rate = 50 + $urandom_range(50);
            hammer_period = 4;
            hammer_on = 1'b1;
            watched.delete();
            for (int q = 0; q < 32 * 512; q++) begin
                if (watch_plan[watch_index(q)][(q >> 2) & 31]) watched.push_back(q);
            end
            for (int i = 0; i < 700; i++) begin
                int kind;
                int queue;
                kind = $urandom_range(99);
                queue = $urandom_range(32 * 512 - 1);
                if (kind < 5) begin
                    snoop_fifo.push_back({base_value ^ (23'd1 << $urandom_range(22)), queue[16:0]});
                end else if (kind < 10) begin
                    snoop_fifo.push_back(line_of($urandom_range(QUEUES - 1, 32 * 512)));
                end else if (kind < 25) begin
                    snoop_fifo.push_back(line_of(queue));
                end else begin
                    snoop_fifo.push_back(line_of(watched[$urandom_range(watched.size() - 1)]));
                end
                while (snoop_fifo.size() > 8) begin
                    wait_clk(1);
                    if ($urandom_range(99) < 2) begin
                        refetch_ready_rate = $urandom_range(100, 10);
                        grant_ready_rate = $urandom_range(100, 10);
                    end
                end
            end
            drain(4000);
            $display("random: phase %0d drained at cycle %0d, %0d grants so far", phase, cycle, grants_total);
            check_counters();
            if (phase < 2) random_tables(phase + 1);
        end
        $display("random: %0d grants, %0d hot queues", grants_total, hot.size());
        finish_run();
    endtask

    // Run: the protocol models' counterexamples replayed at the ports
    task automatic ring_after(int queue, int cycles);
        fork
            begin
                repeat (cycles) @(posedge clk);
                #0.05;
                snoop_fifo.push_back(line_of(queue));
            end
        join_none
    endtask

    task automatic case_grant_before_refetch();
        int offered;
        logic [31:0] data;
        int waited;
        int armed;

        // Queue 0 of tenant 0 at BASE 0, armed by a resync
        base_value = 23'd0;
        apb_write(REG_BASE, 32'd0);
        set_group(0, 0, 1'b1);
        set_tenant(0, 0, 0, 1, 1'b1);
        watch_add(0, 1'b1);
        watch_flush();
        apb_write(REG_CTRL, CTRL_ENABLE | CTRL_RESYNC);
        waited = 0;
        do begin
            apb_read(REG_CTRL, data);
            waited++;
        end while (data[1] && waited < 400);

        // The watch write and the resync give one or two grants
        drain(500);
        armed = queue_grants[0];
        if (armed < 1 || armed > 2 || queue_refetches[0] != armed) begin
            fail($sformatf("grant before refetch: queue 0 armed with %0d refetches and %0d grants, expected one or two each",
                           queue_refetches[0], armed));
        end

        // Steps 1 to 6: the store rings with refetch_ready low
        refetch_ready_rate = 0;
        wait_clk(2);
        snoop_fifo.push_back(line_of(0));
        offered = 0;
        waited = 0;
        while (!refetch_valid && waited < 200) begin
            wait_clk(1);
            if (grant_valid) offered++;
            waited++;
        end
        if (!refetch_valid) fail("grant before refetch: no refetch offered for the snoop of queue 0");
        else if (refetch_addr != 40'd0) fail($sformatf("grant before refetch: refetch_addr %h, expected 0", refetch_addr));
        for (int i = 0; i < 200; i++) begin
            wait_clk(1);
            if (grant_valid) offered++;
        end
        if (offered != 0) fail($sformatf("grant before refetch: grant_valid high for %0d cycles before the refetch transferred", offered));

        // Step 7: the refetch transfers, then the grant
        refetch_ready_rate = 100;
        wait_granted(0, armed + 1, 100, "grant before refetch");
        wait_clk(50);
        if (queue_refetches[0] != armed + 1 || queue_grants[0] != armed + 1) begin
            fail($sformatf("grant before refetch: queue 0 has %0d refetches and %0d grants, expected %0d of each",
                           queue_refetches[0], queue_grants[0], armed + 1));
        end
        $display("cases: grant before refetch done at cycle %0d", cycle);
    endtask

    // Two scans of tenant 0 share slice 0's cursor. Local 0 (queue 0) rings
    // right after every refetch and locals 64 and 65 keep word 1 busy, so only
    // the cursor rule lets local 1 (queue 4) through.
    task automatic case_cursor_overwrite();
        int longest;
        longest = 0;
        set_tenant(0, 0, 0, 16, 1'b1);
        watch_add(4, 1'b1);
        watch_add(256, 1'b1);
        watch_add(260, 1'b1);
        watch_flush();
        drain(500);
        for (int shift = 0; shift < 10; shift++) begin
            int target;
            longint rung;
            int waited;
            front_queue = 0;
            active[0] = 1'b1;
            resnoop = 1'b1;
            ring_after(0, 0);
            ring_after(256, 1);
            ring_after(260, 9);
            ring_after(0, 20);
            ring_after(256, 21);
            ring_after(260, 34);
            ring_after(0, 39);
            for (int c = 36; c < 400; c++) begin
                if ((c - 46) % 10 == 0) ring_after(0, c);
                if ((c - 44) % 18 == 0) ring_after(256, c);
                if ((c - 54) % 16 == 0) ring_after(260, c);
            end
            target = queue_grants[4] + 1;
            wait_clk(26 + shift);
            snoop_fifo.push_front(line_of(4));
            rung = cycle;
            waited = 0;
            while (queue_grants[4] < target && waited < 370 - shift) begin
                wait_clk(1);
                waited++;
            end
            if (queue_grants[4] < target) begin
                fail($sformatf("cursor overwrite: local 1 not granted within %0d cycles of its ring (shift %0d)", waited, shift));
            end else if (cycle - rung > longest) begin
                longest = cycle - rung;
            end
            wait_clk(400 - 26 - shift - waited);
            resnoop = 1'b0;
            front_queue = -1;
            active[0] = 1'b0;
            wait_clk(100);
        end
        $display("cases: cursor overwrite, longest wait of local 1 %0d cycles", longest);
        if (longest > CURSOR_BOUND) fail($sformatf("cursor overwrite: local 1 waited %0d cycles, the bound is %0d", longest, CURSOR_BOUND));
    endtask

    // An empty scan of tenant 0 may finish beside a found one that a set of
    // tenant 1 held up in bank 0. The gap between the two pairs of rings is
    // swept, since the scans start when the design chooses.
    task automatic case_empty_scan();
        set_tenant(0, 0, 0, 2, 1'b1);
        set_group(2, 1, 1'b1);
        set_tenant(1, 2, 2, 1, 1'b1);
        watch_add(1024, 1'b1);
        watch_add(1028, 1'b1);
        watch_flush();
        drain(500);
        for (int gap = 0; gap < 20; gap++) begin
            int target [4];
            int queues [4];
            queues = '{0, 4, 1024, 1028};
            foreach (queues[i]) target[i] = queue_grants[queues[i]] + 1;
            ring_after(0, 1);
            ring_after(4, 2);
            ring_after(1024, 1 + gap);
            ring_after(1028, 2 + gap);
            foreach (queues[i]) wait_granted(queues[i], target[i], 300, $sformatf("empty scan, gap %0d", gap));
            wait_clk(10);
        end
        $display("cases: empty scan sweep done at cycle %0d", cycle);
    endtask

    // Tenant 2 owns groups 32 to 95 as one range, and one queue in each group
    // and slice rings alone in its slice and must be granted before the group
    // after it rings. Each scan then runs on the slice's first engine with a
    // single pending word, so a group that the range mask drops comes back
    // empty and its queue is never granted. Narrow ranges, as in the other
    // runs, reach only the mask bits near their ends.
    task automatic case_wide_range();
        set_tenant(2, 32, 95, 4, 1'b1);
        for (int g = 32; g < 96; g++) begin
            set_group(g, 2, 1'b1);
            for (int slice = 0; slice < 4; slice++) watch_add(wide_queue(g, slice), 1'b1);
        end
        watch_flush();
        drain(1000);
        for (int g = 32; g < 96; g++) begin
            int target [4];
            for (int slice = 0; slice < 4; slice++) begin
                target[slice] = queue_grants[wide_queue(g, slice)] + 1;
                snoop_fifo.push_back(line_of(wide_queue(g, slice)));
            end
            for (int slice = 0; slice < 4; slice++) wait_granted(wide_queue(g, slice), target[slice], 200, "wide range");
        end
        $display("cases: wide range done at cycle %0d", cycle);
    endtask

    function automatic int wide_queue(int group, int slice);
        return group * 512 + (((group % 2) * 64 + group % 61) << 2) + slice;
    endfunction

    // DR-15: tenant 5 owns group 100 and grows to groups 100 and 101 while its
    // scans run. Each pair of steps, one of each kind, works in one slice and
    // the slices take turns, so stale tags are made and freed at every tag of
    // every slice. All queues named below are those of the step's slice. The
    // first queue of group 101 is pending outside the range. In the even steps
    // 16 queues in both words of group 100 ring 0 to 98 cycles before the write
    // starts, with every engine of the slice busy, so the open visit must take
    // the new range. In the odd steps the first queue of group 100 rings alone
    // every GROW_SPACING cycles for a swept time, and after GROW_QUIET quiet
    // cycles it rings once more, timed from the pclk edge that starts the
    // write. The stream's last scan is back by then, so with no visit of the
    // tenant open the last ring's scan is sent before the mark lands and comes
    // back after it with nothing left, and only the stale-tag rule keeps the
    // pair pending. The new queue must be granted once either way.
    localparam int GROW_TENANT = 5;
    localparam int GROW_GROUP = 100;
    localparam int GROW_SLICES = 4;
    localparam int GROW_QUEUES = 16;
    localparam int GROW_STEPS = 100;
    localparam int GROW_SPACING = 8;
    localparam int GROW_STREAM = 8;
    localparam int GROW_QUIET = 32;
    localparam int GROW_RING = 6;
    localparam int GROW_MARK = 24;
    localparam int GROW_OLD_QUEUE = GROW_GROUP * 512;
    localparam int GROW_NEW_QUEUE = (GROW_GROUP + 1) * 512;

    // The poll starts after the step's drain, which fails unless every
    // pending queue has been granted (D of Zealandia-DVU interface,
    // Scheduling, is 320 cycles for the heaviest step at ENGINES = 4), so its
    // cycles are for the scans in flight to return and the visits to close.
    localparam int GROW_IDLE = 300;

    function automatic int grow_old_queue(int index, int slice);
        return GROW_GROUP * 512 + (((index % 2) * 64 + 3 * (index / 2)) << 2) + slice;
    endfunction

    function automatic int grow_old_grants(int slice);
        int total;
        total = 0;
        for (int i = 0; i < GROW_QUEUES; i++) total += queue_grants[grow_old_queue(i, slice)];
        return total;
    endfunction

    function automatic string grow_by_slice(int counts [GROW_SLICES]);
        string text;
        text = $sformatf("%0d", counts[0]);
        for (int slice = 1; slice < GROW_SLICES; slice++) text = {text, $sformatf(" %0d", counts[slice])};
        return text;
    endfunction

    bit     grow_streaming = 1'b0;
    int     grow_slice = 0;
    longint grow_setup = 0;
    int     grow_late = 0;

    // Old-range refetches after the earliest cycle the mark can land
    always @(posedge clk) begin
        if (grow_setup != 0 && refetch_valid && refetch_ready && refetch_addr[16:0] == 17'(GROW_OLD_QUEUE + grow_slice)
            && cycle > grow_setup + GROW_MARK) begin
            grow_late++;
        end
    end

    task automatic grow_stream();
        while (grow_streaming) begin
            snoop_fifo.push_back(line_of(GROW_OLD_QUEUE + grow_slice));
            wait_clk(GROW_SPACING);
        end
    endtask

    task automatic case_range_grow();
        int overlapped [GROW_SLICES];
        int stale [GROW_SLICES];
        int lost [2][GROW_SLICES];
        int busiest;
        int longest;
        string lost_delays [2];
        bit idle_met;
        int idle_wait;
        int idle_longest;
        int idle_steps;
        set_group(GROW_GROUP, GROW_TENANT, 1'b1);
        set_group(GROW_GROUP + 1, GROW_TENANT, 1'b1);
        set_tenant(GROW_TENANT, GROW_GROUP, GROW_GROUP, 31, 1'b1);
        for (int slice = 0; slice < GROW_SLICES; slice++) begin
            for (int i = 0; i < GROW_QUEUES; i++) watch_add(grow_old_queue(i, slice), 1'b1);
            watch_add(GROW_NEW_QUEUE + slice, 1'b1);
        end
        watch_flush();
        drain(1000);

        overlapped = '{default: 0};
        stale = '{default: 0};
        lost = '{default: '{default: 0}};
        busiest = 0;
        longest = 0;
        lost_delays = '{"", ""};
        idle_longest = 0;
        idle_steps = 0;
        for (int step = 0; step < GROW_STEPS; step++) begin
            int slice;
            int kind;
            int new_queue;
            string label;
            int target;
            int granted_earlier;
            int while_open;
            int after_answer;
            longint answered;
            slice = (step / 2) % GROW_SLICES;
            kind = step % 2;
            grow_slice = slice;
            new_queue = GROW_NEW_QUEUE + slice;
            label = $sformatf("range grow at delay %0d in slice %0d", step, slice);

            // The new queue is pending outside the range and is not granted
            target = queue_grants[new_queue] + 1;
            snoop_fifo.push_back(line_of(new_queue));
            wait_clk(60);
            if (queue_grants[new_queue] != target - 1) begin
                fail($sformatf("range grow: queue %0d granted outside the range of tenant %0d", new_queue, GROW_TENANT));
            end

            // Old-range traffic, and the write a swept number of cycles later
            if (kind == 0) begin
                for (int i = 0; i < GROW_QUEUES; i++) snoop_fifo.push_back(line_of(grow_old_queue(i, slice)));
                wait_clk(step);
            end else begin
                grow_streaming = 1'b1;
                fork
                    grow_stream();
                join_none
                wait_clk(GROW_STREAM + step / 2);
                grow_streaming = 1'b0;
                wait_clk(GROW_QUIET);

                // The write's setup phase follows on the next pclk edge, so a
                // ring GROW_RING clk edges after this one is taken in the cycle
                // of the setup phase or the one after, whatever the pclk phase.
                @(posedge pclk);
                fork
                    begin
                        repeat (GROW_RING) @(posedge clk);
                        #0.05;
                        snoop_fifo.push_back(line_of(GROW_OLD_QUEUE + slice));
                    end
                    begin
                        wait (apb_psel);
                        grow_setup = cycle;
                    end
                join_none
            end
            grow_late = 0;
            granted_earlier = grow_old_grants(slice);
            set_tenant(GROW_TENANT, GROW_GROUP, GROW_GROUP + 1, 31, 1'b1);
            answered = cycle;
            while_open = grow_old_grants(slice) - granted_earlier;
            wait_granted(new_queue, target, 1000, label);
            if (queue_grants[new_queue] < target) begin
                lost[kind][slice]++;
                lost_delays[kind] = {lost_delays[kind], $sformatf(" %0d", step)};
            end
            if (cycle - answered > longest) longest = int'(cycle - answered);
            wait_clk(100);
            after_answer = grow_old_grants(slice) - granted_earlier - while_open;
            if (kind == 0 && while_open != 0 && after_answer != 0) overlapped[slice]++;
            if (kind == 0 && while_open > busiest) busiest = while_open;
            if (kind == 1 && grow_late != 0) stale[slice]++;
            grow_setup = 0;
            if (queue_grants[new_queue] > target) begin
                fail($sformatf("%s: queue %0d granted %0d times, expected once", label,
                               new_queue, queue_grants[new_queue] - target + 1));
            end

            // Back to the old range once the new queue is out
            set_tenant(GROW_TENANT, GROW_GROUP, GROW_GROUP, 31, 1'b1);
            drain(1000);

            // Idle once the traffic has stopped
            wait_idle(label, GROW_IDLE, idle_met, idle_wait);
            if (idle_met) idle_steps++;
            if (idle_met && idle_wait > idle_longest) idle_longest = idle_wait;
        end
        wait_idle("range grow, end of case", GROW_IDLE, idle_met, idle_wait);
        $display("cases: range grow, %0d of %0d writes with old-range grants of tenant %0d both while open and after the answer, summed over the slices (%s in slices 0 to 3), up to %0d during one write",
                 overlapped.sum(), GROW_STEPS / 2, GROW_TENANT, grow_by_slice(overlapped), busiest);
        $display("cases: range grow, %0d of %0d writes with the first queue of group %0d in the step's slice (%0d to %0d) refetched more than %0d cycles after the setup phase, summed over the slices (%s in slices 0 to 3)",
                 stale.sum(), GROW_STEPS / 2, GROW_GROUP, GROW_OLD_QUEUE, GROW_OLD_QUEUE + GROW_SLICES - 1, GROW_MARK, grow_by_slice(stale));
        $display("cases: range grow, queues %0d to %0d granted at most %0d cycles after the answer",
                 GROW_NEW_QUEUE, GROW_NEW_QUEUE + GROW_SLICES - 1, longest);
        $display("cases: range grow, queues %0d to %0d lost at %0d of %0d sixteen-queue steps%s and %0d of %0d single-ring steps%s, summed over the slices",
                 GROW_NEW_QUEUE, GROW_NEW_QUEUE + GROW_SLICES - 1, lost[0].sum(), GROW_STEPS / 2, lost_delays[0] == "" ? "" : {" (delays", lost_delays[0], ")"},
                 lost[1].sum(), GROW_STEPS / 2, lost_delays[1] == "" ? "" : {" (delays", lost_delays[1], ")"});
        $display("cases: range grow, lost steps in slices 0 to 3: %s of the sixteen-queue steps and %s of the single-ring steps",
                 grow_by_slice(lost[0]), grow_by_slice(lost[1]));
        $display("cases: range grow, STATUS.idle read 1 after %0d of %0d steps, at most %0d cycles after the first poll",
                 idle_steps, GROW_STEPS, idle_longest);
        if (overlapped.sum() == 0) fail("range grow: no TENANT_LO write overlapped grants of its tenant, so no scan was in flight at the write");
        if (stale.sum() == 0) fail("range grow: no old-range scan of tenant 5 came back after the TENANT_LO write's mark could land");
    endtask

    // A newcomer beside a tenant alone. Tenant 6 owns groups 24 to 31 with
    // quantum 31 and is alone with LONE_ROWS x 128 queues while refetch_ready
    // is low, so its scans fill the egress and its visits stay open. Tenant 7
    // then rings one queue of group 110, and 40 cycles later refetch_ready
    // rises. Tenant 7 must be served after tenant 6's open visit and the one
    // reopened behind it, so tenant 6 may get two quanta and the refetches in
    // flight before it (Zealandia-DVU specification, Scheduling in the DRR).
    localparam int LONE_TENANT = 6;
    localparam int LONE_GROUP = 24;
    localparam int LONE_ROWS = 3;
    localparam int LONE_QUANTUM = 31;
    localparam int NEWCOMER_TENANT = 7;
    localparam int NEWCOMER_GROUP = 110;

    // 8 egress credits in each slice and 8 entries owed to the grant FIFO
    // (Zealandia-DVU specification, The grant loop)
    localparam int EGRESS_ENTRIES = 40;

    task automatic case_newcomer();
        int newcomer;
        int target;
        int logged;
        int ahead;
        int bound;
        bit found;
        newcomer = NEWCOMER_GROUP * 512 + (5 << 2) + 2;
        for (int g = LONE_GROUP; g < LONE_GROUP + 8; g++) set_group(g, LONE_TENANT, 1'b1);
        set_tenant(LONE_TENANT, LONE_GROUP, LONE_GROUP + 7, LONE_QUANTUM, 1'b1);
        set_group(NEWCOMER_GROUP, NEWCOMER_TENANT, 1'b1);
        set_tenant(NEWCOMER_TENANT, NEWCOMER_GROUP, NEWCOMER_GROUP, 8, 1'b1);
        watch_add(newcomer, 1'b1);
        watch_flush();
        drain(500);

        // Backlog: watch word 0 of rows 24 to 26 in every slice
        refetch_ready_rate = 0;
        wait_clk(2);
        for (int slice = 0; slice < 4; slice++) begin
            for (int row = 0; row < LONE_ROWS; row++) watch_add_word(slice * 1024 + (LONE_GROUP + row) * 4, 32'hffff_ffff);
        end
        watch_flush();
        wait_clk(300);

        target = queue_grants[newcomer] + 1;
        logged = grant_log.size();
        snoop_fifo.push_back(line_of(newcomer));
        wait_clk(40);
        refetch_ready_rate = 100;
        wait_granted(newcomer, target, 3000, "newcomer beside a tenant alone");

        ahead = 0;
        found = 1'b0;
        for (int i = logged; i < grant_log.size() && !found; i++) begin
            if (grant_log[i] == newcomer) found = 1'b1;
            else if (group_owner[(grant_log[i] >> 9) & 255] == LONE_TENANT) ahead++;
        end
        bound = 2 * LONE_QUANTUM + EGRESS_ENTRIES;
        $display("cases: newcomer, tenant %0d granted %0d times before tenant %0d, at most %0d", LONE_TENANT, ahead, NEWCOMER_TENANT, bound);
        if (found && ahead > bound) begin
            fail_verdict($sformatf("newcomer: tenant %0d granted %0d times before the first grant of tenant %0d, at most %0d (two quanta of %0d and %0d in flight)",
                           LONE_TENANT, ahead, NEWCOMER_TENANT, bound, LONE_QUANTUM, EGRESS_ENTRIES));
        end
        drain(2000);
    endtask

    // Hand-over of group 12. Tenant 8 owns groups 10 to 13 and is alone with
    // 768 queues in words 23, 26 and 27 of every slice while refetch_ready is
    // low, so its visits stay open. One TENANT_LO write then disables it and
    // moves its range to groups 20 and 21, group 12 goes to tenant 9, and
    // tenant 9's range becomes group 12. Open visits take the written range
    // at once (Zealandia-DVU interface, Registers), so no scan of tenant 8
    // may reach group 12 after the writes. The 64 queues then watched in
    // word 24, which lies between tenant 8's old words, ring again after each
    // refetch for HANDOVER_RING cycles, and every grant of group 12 must
    // carry tenant 9.
    localparam int OLD_OWNER = 8;
    localparam int NEW_OWNER = 9;
    localparam int HANDOVER_GROUP = 12;
    localparam int HANDOVER_RING = 1000;

    int          handover_owner = -1;
    int unsigned handover_foreign = 0;
    int          handover_first = -1;
    int          handover_first_tenant = 0;

    always @(posedge clk) begin
        if (handover_owner >= 0 && grant_valid && grant_ready && grant_queue[16:9] == HANDOVER_GROUP
            && grant_tenant != handover_owner) begin
            handover_foreign++;
            if (handover_first < 0) begin
                handover_first = grant_queue;
                handover_first_tenant = grant_tenant;
            end
        end
    end

    function automatic int handover_queue(int index);
        return (HANDOVER_GROUP * 128 + index / 4) * 4 + index % 4;
    endfunction

    task automatic case_handover();
        int missing;
        for (int g = 10; g < 14; g++) set_group(g, OLD_OWNER, 1'b1);
        set_tenant(OLD_OWNER, 10, 13, 31, 1'b1);
        set_group(112, NEW_OWNER, 1'b1);
        set_tenant(NEW_OWNER, 112, 112, 8, 1'b1);
        drain(500);

        // Backlog: watch words 2 and 3 of row 11 and all four of row 13
        refetch_ready_rate = 0;
        wait_clk(2);
        for (int slice = 0; slice < 4; slice++) begin
            for (int word = 2; word < 4; word++) watch_add_word(slice * 1024 + 11 * 4 + word, 32'hffff_ffff);
            for (int word = 0; word < 4; word++) watch_add_word(slice * 1024 + 13 * 4 + word, 32'hffff_ffff);
        end
        watch_flush();
        wait_clk(200);

        handover_owner = NEW_OWNER;
        handover_foreign = 0;
        handover_first = -1;
        set_tenant(OLD_OWNER, 20, 21, 31, 1'b0);
        set_group(HANDOVER_GROUP, NEW_OWNER, 1'b1);
        set_tenant(NEW_OWNER, HANDOVER_GROUP, HANDOVER_GROUP, 8, 1'b1);
        refetch_ready_rate = 100;
        wait_clk(50);

        // Bits 0 to 15 of word 24 in every slice
        for (int i = 0; i < 64; i++) begin
            watch_add(handover_queue(i), 1'b1);
            active[handover_queue(i)] = 1'b1;
        end
        watch_flush();
        resnoop = 1'b1;
        for (int i = 0; i < 64; i++) snoop_fifo.push_back(line_of(handover_queue(i)));
        wait_clk(HANDOVER_RING);
        resnoop = 1'b0;
        for (int i = 0; i < 64; i++) active[handover_queue(i)] = 1'b0;
        wait_snoops_sent(500);
        wait_clk(200);
        handover_owner = -1;
        missing = 0;
        for (int i = 0; i < 64; i++) if (queue_grants[handover_queue(i)] == 0) missing++;
        $display("cases: hand-over of group %0d, %0d grants of its queues with a tenant other than %0d, %0d of 64 queues not granted",
                 HANDOVER_GROUP, handover_foreign, NEW_OWNER, missing);
        if (handover_foreign != 0) begin
            fail_verdict($sformatf("hand-over: %0d grants of group %0d after the writes carried another tenant than %0d, the first of queue %0d with tenant %0d",
                           handover_foreign, HANDOVER_GROUP, NEW_OWNER, handover_first, handover_first_tenant));
        end
        if (missing != 0) fail_verdict($sformatf("hand-over: %0d of the 64 queues watched in group %0d never granted", missing, HANDOVER_GROUP));
        drain(2000);
    endtask

    // Empty scans beside word 511. Tenant 7 keeps all 64 queues of word 511
    // pending in every slice, so its scans hold that word almost all the time.
    // Tenant 8 has nothing pending and is enabled and disabled again, and each
    // enable sends it scans that find nothing. A find-first tree gives all
    // ones, word 511, for an empty input, so these searches end on the held
    // word and the slice's assertions must still hold.
    localparam int LAST_WORD_TENANT = 7;
    localparam int LAST_WORD_GROUP = 255;
    localparam int EMPTY_TENANT = 8;
    localparam int EMPTY_FIRST = 20;
    localparam int EMPTY_TOGGLES = 16;

    function automatic int last_word_queue(int slice, int bit_index);
        return ((LAST_WORD_GROUP * 128 + 64 + bit_index) << 2) + slice;
    endfunction

    task automatic case_empty_beside_last_word();
        int earlier [256];
        int given [4];
        int missing;
        int first_missing;
        longint started;
        set_group(LAST_WORD_GROUP, LAST_WORD_TENANT, 1'b1);
        set_tenant(LAST_WORD_TENANT, LAST_WORD_GROUP, LAST_WORD_GROUP, 31, 1'b1);
        set_group(EMPTY_FIRST, EMPTY_TENANT, 1'b1);
        set_group(EMPTY_FIRST + 1, EMPTY_TENANT, 1'b1);
        set_tenant(EMPTY_TENANT, EMPTY_FIRST, EMPTY_FIRST + 1, 8, 1'b0);
        for (int i = 0; i < 256; i++) active[last_word_queue(i % 4, i / 4)] = 1'b1;
        resnoop = 1'b1;
        for (int slice = 0; slice < 4; slice++) begin
            watch_add_word(slice * 1024 + LAST_WORD_GROUP * 4 + 2, 32'hffff_ffff);
            watch_add_word(slice * 1024 + LAST_WORD_GROUP * 4 + 3, 32'hffff_ffff);
        end
        watch_flush();
        wait_clk(200);

        // Grants of both tenants while the writes go on
        for (int i = 0; i < 256; i++) earlier[i] = queue_grants[last_word_queue(i % 4, i / 4)];
        for (int t = 0; t < 256; t++) tenant_grants[t] = 0;
        window_grants = 0;
        window_open = 1'b1;
        started = cycle;
        for (int i = 0; i < EMPTY_TOGGLES; i++) begin
            set_tenant(EMPTY_TENANT, EMPTY_FIRST, EMPTY_FIRST + 1, 8, 1'b1);
            wait_clk(4);
            set_tenant(EMPTY_TENANT, EMPTY_FIRST, EMPTY_FIRST + 1, 8, 1'b0);
            wait_clk(4);
        end
        window_open = 1'b0;

        given = '{default: 0};
        missing = 0;
        first_missing = -1;
        for (int i = 0; i < 256; i++) begin
            int count;
            count = int'(queue_grants[last_word_queue(i % 4, i / 4)]) - earlier[i];
            given[i % 4] += count;
            if (count == 0) begin
                missing++;
                if (first_missing < 0) first_missing = last_word_queue(i % 4, i / 4);
            end
        end
        $display("cases: empty scans beside word 511, %0d writes in %0d cycles, tenant %0d granted %0d %0d %0d %0d times in slices 0 to 3, tenant %0d %0d times",
                 2 * EMPTY_TOGGLES, cycle - started, LAST_WORD_TENANT, given[0], given[1], given[2], given[3], EMPTY_TENANT, tenant_grants[EMPTY_TENANT]);
        if (tenant_grants[EMPTY_TENANT] != 0) begin
            fail_verdict($sformatf("empty scans beside word 511: tenant %0d, which has no pending queue, granted %0d times",
                                   EMPTY_TENANT, tenant_grants[EMPTY_TENANT]));
        end
        if (missing != 0) begin
            fail_verdict($sformatf("empty scans beside word 511: %0d of the 256 queues of tenant %0d not granted in %0d cycles, the first %s",
                                   missing, LAST_WORD_TENANT, cycle - started, order_place(first_missing)));
        end
        for (int i = 0; i < 256; i++) active[last_word_queue(i % 4, i / 4)] = 1'b0;
        drain(2000);
    endtask

    // Visit slots. The DRR keeps each open visit in one of sixteen slots
    // and fills the lowest free one. In step k, blocker tenants 0 to k - 1
    // (tenants SLOT_FIRST and up) each have SLOT_QUEUES watched queues in
    // slice 0, and tenant SLOT_TENANT (quantum 31) has SLOT_DEEP in each of
    // slices 1 and 3. With refetch_ready low, a resync makes them all pending
    // in one cycle and marks every enabled tenant in every slice (Zealandia-DVU
    // interface, Initialization, resync and BIST), so the DRR opens one visit
    // for each in round-robin order. A ring of the tenant just before makes it
    // the last one picked, so over the sixteen steps its visit takes slots 0
    // to 15. The tenant has more queues in slices 1 and 3 than their refetches
    // can hold while refetch_ready is low, so its visit stays open. The scans
    // of slice 2, where no tenant has a queue yet, come back empty, and then a
    // watch write makes one queue of the tenant in slice 2 pending, which marks
    // the tenant there again (Registers). The tenant's 25 queues are fewer than
    // its quantum, so its visit ends only by having nothing left pending. Once
    // refetch_ready is high every queue is granted once, every visit closes,
    // and STATUS.idle rises after the drain (Registers).
    localparam int SLOT_TENANT = 156;
    localparam int SLOT_BLOCKERS = 16;
    localparam int SLOT_FIRST = 140;
    localparam int SLOT_QUEUES = 4;
    localparam int SLOT_DEEP = 12;

    function automatic int slot_queue(int group, int slice, int index);
        return ((group * 128 + index) << 2) | slice;
    endfunction

    function automatic int slot_depth(int slice);
        return (slice == 1 || slice == 3) ? SLOT_DEEP : 0;
    endfunction

    // The watch write and each step's resync grant every queue of the tenant
    // in slices 1 and 3 once, and each step's ring grants its first queue in
    // slice 1 once more. Its queue in slice 2 is granted once a step.
    function automatic int slot_grants(int slice, int index);
        if (slice == 2) return SLOT_BLOCKERS;
        return SLOT_BLOCKERS + 1 + ((slice == 1 && index == 0) ? SLOT_BLOCKERS : 0);
    endfunction

    task automatic case_visit_slots();
        int missing;
        bit met;
        int waited;
        int longest;
        int steps;
        base_value = 23'd0;
        apb_write(REG_BASE, 32'd0);
        enable_unit();
        for (int t = SLOT_FIRST; t <= SLOT_TENANT; t++) set_group(t, t, 1'b1);
        set_tenant(SLOT_TENANT, SLOT_TENANT, SLOT_TENANT, 31, 1'b1);
        for (int slice = 1; slice < 4; slice++) begin
            for (int i = 0; i < slot_depth(slice); i++) watch_add(slot_queue(SLOT_TENANT, slice, i), 1'b1);
        end
        watch_flush();
        drain(1000);

        longest = 0;
        steps = 0;
        for (int k = 0; k < SLOT_BLOCKERS; k++) begin
            // Blocker k - 1 joins: its watch writes ring its queues once
            if (k > 0) begin
                set_tenant(SLOT_FIRST + k - 1, SLOT_FIRST + k - 1, SLOT_FIRST + k - 1, 31, 1'b1);
                for (int i = 0; i < SLOT_QUEUES; i++) watch_add(slot_queue(SLOT_FIRST + k - 1, 0, i), 1'b1);
                watch_flush();
                drain(1000);
            end
            // One ring of the tenant makes it the DRR's last pick, so the resync's
            // round starts at blocker 0 and ends at the tenant, in slot k
            snoop_fifo.push_back(line_of(slot_queue(SLOT_TENANT, 1, 0)));
            drain(1000);
            refetch_ready_rate = 0;
            wait_clk(2);
            apb_write(REG_CTRL, CTRL_ENABLE | CTRL_RESYNC);
            wait_resync_done();
            wait_clk(60);
            watch_add(slot_queue(SLOT_TENANT, 2, 0), 1'b1);
            watch_flush();
            wait_clk(60);
            refetch_ready_rate = 100;
            drain(1000);
            wait_idle($sformatf("visit slots, %0d blockers", k), 1000, met, waited);
            watch_add(slot_queue(SLOT_TENANT, 2, 0), 1'b0);
            watch_flush();
            if (waited > longest) longest = waited;
            steps++;
            if (!met) break;
        end
        missing = 0;
        for (int slice = 1; slice < 4; slice++) begin
            for (int i = 0; i < (slice == 2 ? 1 : slot_depth(slice)); i++) begin
                if (queue_grants[slot_queue(SLOT_TENANT, slice, i)] != slot_grants(slice, i)) missing++;
            end
        end
        $display("cases: visit slots, STATUS.idle within %0d cycles of the drain in %0d of %0d steps, %0d queues of tenant %0d with another number of grants than the watch write, resyncs and rings give",
                 longest, steps, SLOT_BLOCKERS, missing, SLOT_TENANT);
        if (missing != 0) fail_verdict($sformatf("visit slots: %0d queues of tenant %0d with another number of grants than the watch write, resyncs and rings give", missing, SLOT_TENANT));

        // The later cases start from tables and watch bits of their own: these
        // tenants are disabled and their queues no longer watched, so that the
        // later resyncs neither mark nor grant them
        for (int t = SLOT_FIRST; t <= SLOT_TENANT; t++) set_tenant(t, t, t, 31, 1'b0);
        for (int t = SLOT_FIRST; t < SLOT_FIRST + SLOT_BLOCKERS; t++) begin
            for (int i = 0; i < SLOT_QUEUES; i++) watch_add(slot_queue(t, 0, i), 1'b0);
        end
        for (int slice = 1; slice < 4; slice++) begin
            for (int i = 0; i < slot_depth(slice); i++) watch_add(slot_queue(SLOT_TENANT, slice, i), 1'b0);
        end
        watch_flush();
        drain(1000);
    endtask

    // A step that loses its new queue waits 1,000 cycles for it, and the
    // watchdog leaves room for all 100 steps to do so. A fault that also
    // leaves queues owed or STATUS.idle at 0 adds the drain's 1,000 cycles and
    // the idle poll to every later step, so such a run can end on the
    // watchdog before the counts are printed.
    task automatic run_cases();
        watchdog_cycles = 200000;
        power_on();
        case_visit_slots();
        case_grant_before_refetch();
        case_cursor_overwrite();
        case_empty_scan();
        case_wide_range();
        case_range_grow();
        case_newcomer();
        case_handover();
        case_empty_beside_last_word();
        drain(2000);
        check_counters();
        finish_run();
    endtask

    // Gate-level runs fill every variable without an initial value at random
    function automatic void clear_bench_state();
        for (int q = 0; q < QUEUES; q++) begin
            active[q] = 1'b0;
            timed_target[q] = 0;
        end
        clear_grant_records();
        apb_times_clear();
        for (int t = 0; t < 256; t++) begin
            group_owner[t] = 0;
            tenant_rung[t] = 0;
            tenant_lowest[t] = 0;
            tenant_grants[t] = 0;
            tenant_quantum[t] = 0;
        end
        for (int p = 0; p < 1024; p++) begin
            sweep_b_sent[p] = 1'b0;
            sweep_b_rung[p] = 1'b0;
            sweep_b_granted[p] = 1'b0;
            sweep_a_after_b[p] = 0;
        end
        forget_tables();
    endfunction

    // Run selection
    initial begin
        clear_bench_state();
        if (!$value$plusargs("test=%s", test_name)) test_name = "";
        $display("run %s", test_name);
        case (test_name)
            "tenants": run_tenants();
            "alone": run_alone();
            "workload": run_workload();
            "reset_core": run_reset_core();
            "reset_apb": run_reset_apb();
            "resync": run_resync();
            "bist": run_bist();
            "apb": run_apb();
            "ring": run_ring();
            "random": run_random();
            "cases": run_cases();
            default: begin
                fail($sformatf("unknown run +test=%s", test_name));
                finish_run();
            end
        endcase
    end

endmodule
