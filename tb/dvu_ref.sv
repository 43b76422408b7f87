// Reference model of dvu as seen at its ports, with the checks on every transfer
module dvu_ref (
    input logic        clk,
    input logic        rst_n,
    input logic        snoop_valid,
    input logic        snoop_ready,
    input logic [39:0] snoop_addr,
    input logic        refetch_valid,
    input logic        refetch_ready,
    input logic [39:0] refetch_addr,
    input logic        grant_valid,
    input logic        grant_ready,
    input logic [16:0] grant_queue,
    input logic [7:0]  grant_tenant,
    input logic        pclk,
    input logic        presetn,
    input logic        apb_psel,
    input logic        apb_penable,
    input logic        apb_pwrite,
    input logic [15:0] apb_paddr,
    input logic [31:0] apb_pwdata,
    input logic [31:0] apb_prdata,
    input logic        apb_pready,
    input logic        apb_pslverr
);

    localparam int QUEUES = 131072;

    // Register map
    localparam int KIND_NONE = 0;
    localparam int KIND_ID = 1;
    localparam int KIND_CTRL = 2;
    localparam int KIND_STATUS = 3;
    localparam int KIND_BASE = 4;
    localparam int KIND_COUNTER = 5;
    localparam int KIND_GROUP = 6;
    localparam int KIND_TENANT_LO = 7;
    localparam int KIND_TENANT_HI = 8;
    localparam int KIND_WATCH = 9;

    localparam logic [31:0] ID_VALUE = 32'h4456_0001;

    // Error log
    localparam int PRINTED_ERRORS = 40;
    int errors = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= PRINTED_ERRORS) begin
            $display("ERROR %0.3f ns: %s", $realtime, text);
        end
    endfunction

    // Tables and registers as software wrote them
    logic [31:0] group_table [256];
    logic [31:0] tenant_lo [256];
    logic [31:0] tenant_hi [256];
    logic [31:0] watch [4096];
    logic [22:0] base;
    int          enable_state;

    // Counters
    logic [31:0] drop_window;
    logic [31:0] drop_group;
    logic [31:0] drop_watch [4];
    int unsigned drop_watch_below [4];
    int unsigned drop_watch_above [4];
    logic [31:0] grant_count;
    logic [31:0] refetch_count;

    // Per queue: snoops that marked it, and the range of how many of them the
    // refetches so far can have consumed. A refetch consumes at least one more
    // snoop and at most all snoops taken before its transfer, because the scan
    // that took the queue from the bitmap ran at some unseen time before it.
    int unsigned rings [QUEUES];
    int unsigned consumed_min [QUEUES];
    int unsigned consumed_max [QUEUES];
    logic [7:0]  ring_tenant [QUEUES];

    // Sets that may or may not have happened: a snoop that met a WATCH write of
    // its bit, or a WATCH write's own mark until its answer. A refetch may
    // consume them, and no grant is owed for them.
    int unsigned maybe [QUEUES];

    // Last snoop of each queue that reached the watch check, for a WATCH write
    // that starts soon after it
    longint      core_cycle = 0;
    longint      snoop_cycle [QUEUES];
    int          snoop_effect [QUEUES];
    localparam int EFFECT_NONE = 0;
    localparam int EFFECT_DROPPED = 1;
    localparam int EFFECT_RANG = 2;

    // A snoop taken up to this many cycles before a WATCH write starts may
    // still be checked after the write has landed
    localparam int RACE_CYCLES = 40;

    // Refetched queues waiting for their grant, as {tenant, queue}
    logic [24:0] outstanding [$];

    // Mapping
    function automatic int watch_index(int queue);
        int local_index;
        local_index = queue >> 2;
        return (queue & 3) * 1024 + ((local_index >> 7) & 255) * 4 + ((local_index >> 5) & 3);
    endfunction

    function automatic int watch_queue(int index, int bit_index);
        int local_index;
        local_index = ((index >> 2) & 255) * 128 + (index & 3) * 32 + bit_index;
        return local_index * 4 + (index >> 10);
    endfunction

    function automatic bit watched(int queue);
        return watch[watch_index(queue)][(queue >> 2) & 31];
    endfunction

    function automatic bit range_covers(logic [31:0] entry, int queue);
        int group;
        group = (queue >> 9) & 255;
        return entry[31] && entry[20:16] != 0 && group >= int'(entry[7:0]) && group <= int'(entry[15:8]);
    endfunction

    // A tenant write reaches the core before its APB answer, so the value in flight counts too
    bit          tenant_write_open = 0;
    int          tenant_write_index;
    logic [31:0] tenant_write_value;

    function automatic bit tenant_covers(int tenant, int queue);
        return range_covers(tenant_lo[tenant], queue)
            || (tenant_write_open && tenant_write_index == tenant && range_covers(tenant_write_value, queue));
    endfunction

    // Scans in flight at a TENANT_LO write carry the old range. At most
    // IN_FLIGHT entries lie between a scan's issue and its refetch (8 egress
    // credits in each slice and 8 owed to the grant FIFO), so a refetch may
    // still be in the old range for that many refetches after the answer.
    localparam int IN_FLIGHT = 40;
    longint      refetch_seq = 0;
    logic [31:0] tenant_lo_old [256];
    longint      old_range_until [256];

    function automatic bit old_range_covers(int tenant, int queue);
        return refetch_seq <= old_range_until[tenant] && range_covers(tenant_lo_old[tenant], queue);
    endfunction

    function automatic bit grantable(int queue);
        int group;
        int tenant;
        group = (queue >> 9) & 255;
        tenant = ring_tenant[queue];
        return group_table[group][8] && int'(group_table[group][7:0]) == tenant
            && tenant_covers(tenant, queue);
    endfunction

    function automatic int decode(logic [15:0] addr, output bit read_only, output int index);
        int word;
        word = addr >> 2;
        read_only = 1'b0;
        index = 0;
        if (addr < 16'h1000) begin
            case (addr & 16'hfffc)
                16'h0000: begin read_only = 1'b1; return KIND_ID; end
                16'h0004: return KIND_CTRL;
                16'h0008: begin read_only = 1'b1; return KIND_STATUS; end
                16'h000c: return KIND_BASE;
                16'h0010, 16'h0014, 16'h0018, 16'h001c, 16'h0020, 16'h0024, 16'h0028, 16'h002c,
                16'h0030, 16'h0034: begin read_only = 1'b1; index = (addr - 16'h0010) >> 2; return KIND_COUNTER; end
                default: return KIND_NONE;
            endcase
        end
        if (addr < 16'h1400) begin
            index = (addr - 16'h1000) >> 2;
            return KIND_GROUP;
        end
        if (addr < 16'h2000) return KIND_NONE;
        if (addr < 16'h2800) begin
            index = (addr - 16'h2000) >> 3;
            return addr[2] ? KIND_TENANT_HI : KIND_TENANT_LO;
        end
        if (addr < 16'h4000) return KIND_NONE;
        if (addr < 16'h8000) begin
            index = (addr - 16'h4000) >> 2;
            return KIND_WATCH;
        end
        return KIND_NONE;
    endfunction

    function automatic string direction(bit write);
        string text;
        text = write ? "write" : "read";
        return text;
    endfunction

    // State clears
    function automatic void clear_tables();
        for (int i = 0; i < 256; i++) begin
            group_table[i] = '0;
            tenant_lo[i] = '0;
            tenant_hi[i] = '0;
            tenant_lo_old[i] = '0;
            old_range_until[i] = 0;
        end
        for (int i = 0; i < 4096; i++) watch[i] = '0;
    endfunction

    function automatic void clear_pending();
        for (int q = 0; q < QUEUES; q++) begin
            rings[q] = 0;
            maybe[q] = 0;
            consumed_min[q] = 0;
            consumed_max[q] = 0;
            snoop_cycle[q] = -1;
            snoop_effect[q] = EFFECT_NONE;
        end
        outstanding.delete();
        watch_write_open = 1'b0;
        watch_marks.delete();
    endfunction

    function automatic void clear_counters();
        drop_window = '0;
        drop_group = '0;
        grant_count = '0;
        refetch_count = '0;
        for (int s = 0; s < 4; s++) begin
            drop_watch[s] = '0;
            drop_watch_below[s] = 0;
            drop_watch_above[s] = 0;
        end
    endfunction

    function automatic void core_reset();
        clear_tables();
        clear_pending();
        clear_counters();
        base = '0;
        enable_state = 0;
        uncertain = 1'b0;
    endfunction

    // BIST ends with the clear of a reset, for tables and bitmaps only
    function automatic void bist_clear();
        clear_tables();
        clear_pending();
        uncertain = 1'b0;
    endfunction

    // Pending marks
    function automatic void ring(int queue, logic [7:0] tenant);
        rings[queue]++;
        ring_tenant[queue] = tenant;
    endfunction

    function automatic void resync();
        for (int q = 0; q < QUEUES; q++) begin
            if (watched(q)) begin
                int tenant;
                tenant = group_table[(q >> 9) & 255][7:0];
                for (int t = 0; t < 256; t++) begin
                    if (tenant_covers(t, q)) begin
                        tenant = t;
                        break;
                    end
                end
                ring(q, tenant[7:0]);
            end
        end
    endfunction

    function automatic void take_snoop(logic [39:0] addr);
        int queue;
        int group;
        queue = addr[16:0];
        group = addr[16:9];
        if (addr[39:17] != base) begin
            drop_window++;
        end else if (!group_table[group][8]) begin
            drop_group++;
        end else begin
            snoop_cycle[queue] = core_cycle;
            if (!watched(queue)) begin
                drop_watch[queue & 3]++;
                snoop_effect[queue] = EFFECT_DROPPED;
            end else begin
                ring(queue, group_table[group][7:0]);
                snoop_effect[queue] = EFFECT_RANG;
            end
            if (watch_write_open && watch_index(queue) == watch_write_index
                && watch_write_changed[(queue >> 2) & 31]) begin
                snoop_race(queue);
            end
        end
    endfunction

    // The snoop's watch check read the bit before or after the write, so the
    // set and the drop count both become uncertain
    function automatic void snoop_race(int queue);
        case (snoop_effect[queue])
            EFFECT_DROPPED: begin
                drop_watch_below[queue & 3]++;
                maybe[queue]++;
                ring_tenant[queue] = group_table[(queue >> 9) & 255][7:0];
            end
            EFFECT_RANG: begin
                drop_watch_above[queue & 3]++;
                rings[queue]--;
                maybe[queue]++;
            end
            default: ;
        endcase
        snoop_effect[queue] = EFFECT_NONE;
    endfunction

    // WATCH write: bits going from 0 to 1 mark their queue for the tenant of
    // the row's group. The mark lands before the answer, so it counts as
    // uncertain from the start of the write and as certain from its answer.
    // In an invalid group no tenant is marked, so the queue waits for a scan
    // that may never come and stays uncertain.
    bit          watch_write_open = 0;
    int          watch_write_index;
    logic [31:0] watch_write_changed;
    int          watch_marks [$];

    function automatic void watch_write_start(int index, logic [31:0] data);
        logic [31:0] rising;
        watch_write_open = 1'b1;
        watch_write_index = index;
        watch_write_changed = watch[index] ^ data;
        rising = ~watch[index] & data;
        watch_marks.delete();
        for (int b = 0; b < 32; b++) begin
            int queue;
            queue = watch_queue(index, b);
            if (watch_write_changed[b] && snoop_effect[queue] != EFFECT_NONE
                && core_cycle - snoop_cycle[queue] <= RACE_CYCLES) begin
                snoop_race(queue);
            end
            if (rising[b]) begin
                maybe[queue]++;
                ring_tenant[queue] = group_table[(index >> 2) & 255][7:0];
                if (group_table[(index >> 2) & 255][8]) watch_marks.push_back(queue);
            end
        end
    endfunction

    function automatic void watch_write_end(bit performed);
        if (performed) begin
            foreach (watch_marks[i]) begin
                maybe[watch_marks[i]]--;
                rings[watch_marks[i]]++;
            end
        end
        watch_marks.delete();
        watch_write_open = 1'b0;
    endfunction

    function automatic void take_refetch(logic [39:0] addr);
        int queue;
        int tenant;
        queue = addr[16:0];
        tenant = ring_tenant[queue];
        refetch_count++;
        refetch_seq++;
        if (addr[39:17] != base) begin
            fail($sformatf("refetch_addr %h is outside the window of BASE %h", addr, base));
        end
        if (consumed_min[queue] + 1 > rings[queue] + maybe[queue]) begin
            fail($sformatf("refetch of queue %0d, which is not pending (%0d sets, %0d refetched)",
                           queue, rings[queue] + maybe[queue], consumed_min[queue]));
        end else begin
            if (!tenant_covers(tenant, queue) && !old_range_covers(tenant, queue)) begin
                fail($sformatf("refetch of queue %0d outside the range of enabled tenant %0d", queue, tenant));
            end
            consumed_min[queue]++;
            consumed_max[queue] = rings[queue] + maybe[queue];
        end
        outstanding.push_back({tenant[7:0], queue[16:0]});
    endfunction

    // Queries for the bench
    function automatic int outstanding_count();
        return outstanding.size();
    endfunction

    function automatic bit owed(int queue);
        return rings[queue] > consumed_max[queue] && grantable(queue);
    endfunction

    function automatic int must_grant_count();
        int count;
        count = 0;
        for (int q = 0; q < QUEUES; q++) begin
            if (owed(q)) count++;
        end
        return count;
    endfunction

    function automatic void report_must_grant();
        int shown;
        shown = 0;
        for (int q = 0; q < QUEUES; q++) begin
            if (owed(q)) begin
                if (shown < 10) begin
                    fail($sformatf("queue %0d of tenant %0d is still pending after the drain", q, ring_tenant[q]));
                end
                shown++;
            end
        end
        if (shown > 10) fail($sformatf("%0d queues in all are still pending after the drain", shown));
    endfunction

    function automatic logic [31:0] counter(int index);
        case (index)
            0: return drop_window;
            1: return drop_group;
            2: return grant_count;
            3: return refetch_count;
            4, 5, 6, 7: return drop_watch[index - 4];
            default: return '0;
        endcase
    endfunction

    // DROP_WATCH may be off by the snoops that met a WATCH write of their bit
    function automatic bit counter_matches(int index, logic [31:0] value);
        if (index >= 4 && index < 8) begin
            logic [31:0] low;
            logic [31:0] span;
            low = drop_watch[index - 4] - drop_watch_below[index - 4];
            span = drop_watch_below[index - 4] + drop_watch_above[index - 4];
            return value - low <= span;
        end
        return value == counter(index);
    endfunction

    function automatic logic [31:0] watch_word(int index);
        return watch[index];
    endfunction

    // Core clock side. Until the power-on reset has closed the ports the
    // design holds whatever state it powered up in, so the model judges
    // nothing before clk edge 4 of that reset and starts there from reset.
    bit          core_started = 0;
    int unsigned reset_edge = 0;
    bit          last_refetch_valid = 0;
    bit          last_refetch_ready = 0;
    logic [39:0] last_refetch_addr;
    bit          last_grant_valid = 0;
    bit          last_grant_ready = 0;
    logic [24:0] last_grant;
    int unsigned snoops_in_reset;
    int unsigned refetches_in_reset;
    int unsigned grants_in_reset;

    always @(posedge clk) begin
        reset_edge = rst_n ? 0 : reset_edge + 1;
        if (reset_edge == 1) begin
            snoops_in_reset = 0;
            refetches_in_reset = 0;
            grants_in_reset = 0;
        end
        core_cycle++;
        if (reset_edge >= 4) core_started = 1'b1;

        // Ports are closed from edge 3, so none may be open when sampled at edge 4
        if (reset_edge >= 4) begin
            if (snoop_ready) fail($sformatf("snoop_ready high at clk edge %0d after rst_n fell", reset_edge));
            if (refetch_valid) fail($sformatf("refetch_valid high at clk edge %0d after rst_n fell", reset_edge));
            if (grant_valid) fail($sformatf("grant_valid high at clk edge %0d after rst_n fell", reset_edge));
        end else if (core_started) begin

            // Outputs hold until taken. The reset closes the ports from edge 3, so
            // an output offered at edge 1 or 2 must still be offered at the next edge.
            if (last_refetch_valid && !last_refetch_ready
                && (!refetch_valid || refetch_addr != last_refetch_addr)) begin
                fail($sformatf("refetch dropped or changed before its transfer%s", reset_edge == 0 ? "" : $sformatf(" at clk edge %0d after rst_n fell", reset_edge)));
            end
            if (last_grant_valid && !last_grant_ready
                && (!grant_valid || {grant_tenant, grant_queue} != last_grant)) begin
                fail($sformatf("grant dropped or changed before its transfer%s", reset_edge == 0 ? "" : $sformatf(" at clk edge %0d after rst_n fell", reset_edge)));
            end

            // Grants follow accepted refetches in order
            if (grant_valid) begin
                if (outstanding.size() == 0) begin
                    fail($sformatf("grant of queue %0d offered before its refetch was accepted", grant_queue));
                end else if (outstanding[0] != {grant_tenant, grant_queue}) begin
                    fail($sformatf("grant of queue %0d tenant %0d, expected queue %0d tenant %0d",
                                   grant_queue, grant_tenant, outstanding[0][16:0], outstanding[0][24:17]));
                end
                if (grant_ready) begin
                    if (outstanding.size() != 0) void'(outstanding.pop_front());
                    grant_count++;
                    if (reset_edge != 0) grants_in_reset++;
                end
            end

            if (refetch_valid && refetch_ready) begin
                take_refetch(refetch_addr);
                if (reset_edge != 0) refetches_in_reset++;
            end

            if (snoop_valid && snoop_ready) begin
                if (enable_state == 0) fail("snoop taken while CTRL.enable is 0");
                if (reset_edge == 0) begin
                    take_snoop(snoop_addr);
                end else begin
                    snoops_in_reset++;
                end
            end
        end

        if (reset_edge == 3) begin
            if (snoops_in_reset > 3 || refetches_in_reset > 3 || grants_in_reset > 3) begin
                fail($sformatf("transfers after rst_n fell: %0d snoops, %0d refetches, %0d grants, at most 3 each",
                               snoops_in_reset, refetches_in_reset, grants_in_reset));
            end
            core_reset();
        end

        last_refetch_valid = refetch_valid;
        last_refetch_ready = refetch_ready;
        last_refetch_addr = refetch_addr;
        last_grant_valid = grant_valid;
        last_grant_ready = grant_ready;
        last_grant = {grant_tenant, grant_queue};
    end

    // APB side
    bit          access_open = 0;
    bit          access_write;
    logic [15:0] access_addr;
    logic [31:0] access_wdata;
    bit          access_rejected;
    bit          access_saw_reset;
    int          enable_before;
    int unsigned core_reset_pclk_edge = 0;
    int unsigned preset_edge = 0;

    // The first presetn is judged from pclk edge 3, because at edge 2 the answer
    // register still holds what it took at edge 1 from the power-up state
    bit          apb_started = 0;

    // A write cut off by presetn may or may not have reached the core
    bit          uncertain = 0;
    logic [15:0] uncertain_addr;
    logic [31:0] uncertain_value;

    function automatic logic [31:0] stored(int kind, int index);
        case (kind)
            KIND_ID: return ID_VALUE;
            KIND_BASE: return {9'd0, base};
            KIND_GROUP: return group_table[index];
            KIND_TENANT_LO: return tenant_lo[index];
            KIND_TENANT_HI: return tenant_hi[index];
            KIND_WATCH: return watch[index];
            default: return '0;
        endcase
    endfunction

    function automatic void store(int kind, int index, logic [31:0] data);
        case (kind)
            KIND_CTRL: enable_state = data[0];
            KIND_BASE: base = data[22:0];
            KIND_GROUP: group_table[index] = data;
            KIND_TENANT_LO: tenant_lo[index] = data;
            KIND_TENANT_HI: tenant_hi[index] = data;
            KIND_WATCH: watch[index] = data;
            default: ;
        endcase
    endfunction

    function automatic void finish_access(logic [31:0] rdata, logic error);
        int  kind;
        int  index;
        bit  read_only;
        kind = decode(access_addr, read_only, index);

        if (kind == KIND_CTRL && access_write) enable_state = access_saw_reset ? 0 : enable_before;

        // Error response
        if (kind == KIND_NONE || (read_only && access_write) || access_rejected) begin
            if (!error) begin
                fail($sformatf("APB %s at %h ended without apb_pslverr", direction(access_write), access_addr));
            end
        end else if (!access_saw_reset && error) begin
            fail($sformatf("APB %s at %h ended with apb_pslverr", direction(access_write), access_addr));
        end
        tenant_write_open = 1'b0;
        if (kind == KIND_WATCH && access_write && watch_write_open) watch_write_end(!error && !access_saw_reset);
        if (error || access_saw_reset) return;

        if (access_write) begin
            if (kind == KIND_TENANT_LO) begin
                tenant_lo_old[index] = tenant_lo[index];
                old_range_until[index] = refetch_seq + IN_FLIGHT;
            end
            store(kind, index, access_wdata);
            if (uncertain && uncertain_addr[15:2] == access_addr[15:2]) uncertain = 1'b0;
            return;
        end

        // Read data
        case (kind)
            KIND_ID, KIND_BASE, KIND_GROUP, KIND_TENANT_LO, KIND_TENANT_HI, KIND_WATCH: begin
                logic [31:0] expected;
                logic [31:0] mask;
                expected = stored(kind, index);
                mask = (kind == KIND_BASE) ? 32'h007f_ffff : 32'hffff_ffff;
                if ((rdata & mask) != (expected & mask)
                    && !(uncertain && uncertain_addr[15:2] == access_addr[15:2] && (rdata & mask) == (uncertain_value & mask))) begin
                    fail($sformatf("APB read at %h gave %h, expected %h", access_addr, rdata, expected));
                end
            end
            KIND_CTRL: begin
                if (enable_state != 2 && rdata[0] != enable_state[0]) begin
                    fail($sformatf("CTRL.enable reads %0d, expected %0d", rdata[0], enable_state));
                end
            end
            default: ;
        endcase
    endfunction

    always @(posedge pclk) begin
        bit completes;
        core_reset_pclk_edge = rst_n ? 0 : core_reset_pclk_edge + 1;
        preset_edge = presetn ? 0 : preset_edge + 1;
        completes = access_open && apb_psel && apb_penable && apb_pready;

        // apb_pready is low from pclk edge 3, so an access can still end at
        // edges 1 to 3 and none may end from edge 4 on
        if (preset_edge >= 4) apb_started = 1'b1;
        if (apb_started && preset_edge >= 4 && apb_pready) fail($sformatf("apb_pready high at pclk edge %0d after presetn fell", preset_edge));

        if (access_open && !rst_n) access_saw_reset = 1'b1;

        if (completes && preset_edge <= 3) begin
            finish_access(apb_prdata, apb_pslverr);
            access_open = 1'b0;
        end else if (access_open && preset_edge == 3) begin
            if (access_write) begin
                int  kind;
                int  index;
                bit  read_only;
                kind = decode(access_addr, read_only, index);
                if (kind == KIND_CTRL) begin
                    enable_state = 2;
                end else if (!read_only && kind != KIND_NONE) begin
                    uncertain = 1'b1;
                    uncertain_addr = access_addr;
                    uncertain_value = access_wdata;
                end
            end
            access_open = 1'b0;
            tenant_write_open = 1'b0;
            if (watch_write_open) watch_write_end(1'b0);
        end

        // Setup phase
        if (presetn && apb_psel && !apb_penable) begin
            int  kind;
            int  index;
            bit  read_only;
            access_open = 1'b1;
            access_write = apb_pwrite;
            access_addr = apb_paddr;
            access_wdata = apb_pwdata;
            access_saw_reset = !rst_n;
            access_rejected = !rst_n && core_reset_pclk_edge >= 5;
            kind = decode(apb_paddr, read_only, index);
            if (kind == KIND_CTRL && apb_pwrite) begin
                enable_before = enable_state;
                enable_state = 2;

                // Resync is marked as the write starts; the copy ends well after its answer
                if (apb_pwdata[1] && rst_n) resync();
            end
            if (kind == KIND_WATCH && apb_pwrite && rst_n) watch_write_start(index, apb_pwdata);
            if (kind == KIND_TENANT_LO && apb_pwrite) begin
                tenant_write_open = 1'b1;
                tenant_write_index = index;
                tenant_write_value = apb_pwdata;
            end
        end
    end

    initial begin
        core_reset();
    end

endmodule
