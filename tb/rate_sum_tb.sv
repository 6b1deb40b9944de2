`timescale 1ps / 1ps

// Unit testbench of the candidate sums and egress, driven with the sixteen lanes' block rates

module rate_sum_tb;

    // Sizes and limits
    localparam int HALF_PERIOD = 421;
    localparam int LANES = 16;
    localparam int TAGS = 16;
    localparam int CANDIDATES = 64;
    localparam longint RATE_MAX = (longint'(1) << 26) - 1;
    localparam int BLOCK_MAX = (1 << 23) - 1;
    localparam int AHEAD = 3;
    localparam int SLICE_PASS_LIMIT = 3;
    localparam int TAG_PASS_LIMIT = 29;
    localparam int STARVED_AIM = 8;
    localparam int WAIT_LIMIT = 4000;
    localparam int DRAIN_LIMIT = 2000;
    localparam int CYCLE_LIMIT = 100000;
    localparam int REPORT_LIMIT = 5;

    // A candidate counts as complete this many cycles after its last block rate.
    // The rate must leave 18 cycles after the last level, and the lanes and
    // ingress spend 11 of them before rate_sum sees the block rate.
    localparam int COMPLETE_AFTER = 7;

    // Block rate sizes
    localparam int RATE_SMALL = 0;
    localparam int RATE_FULL = 1;
    localparam int RATE_LARGE = 2;

    // rate_ready patterns
    localparam int READY_HIGH = 0;
    localparam int READY_STRETCHES = 1;
    localparam int READY_QUARTER = 2;

    // Ports, and the link from rate_sum to egress
    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic [15:0]  blk_valid = '0;
    logic [511:0] blk_data = '0;
    logic         rate_ready = 1'b0;
    logic         rate_valid;
    logic [31:0]  rate_data;
    logic         sum_valid;
    logic [31:0]  sum_data;
    logic         sum_ready;
    logic         sum_open;

    always #HALF_PERIOD clk = ~clk;

    rate_sum u_rate_sum (
        .clk       (clk),
        .rst_n     (rst_n),
        .blk_valid (blk_valid),
        .blk_data  (blk_data),
        .rate_valid(sum_valid),
        .rate_data (sum_data),
        .rate_ready(sum_ready),
        .sum_open  (sum_open)
    );

    egress u_egress (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (sum_valid),
        .in_data    (sum_data),
        .in_ready   (sum_ready),
        .rate_valid (rate_valid),
        .rate_data  (rate_data),
        .rate_ready (rate_ready)
    );

    // Scoreboard, by slice and tag
    int cycle = 0;
    bit started = 1'b0;
    bit          cand_open    [CANDIDATES];
    logic [3:0]  cand_mask    [CANDIDATES];
    logic [3:0]  cand_pending [CANDIDATES];
    longint      cand_sum     [CANDIDATES];
    int          cand_last    [CANDIDATES];
    int          cand_passes  [CANDIDATES];
    int          slice_passes [4] = '{0, 0, 0, 0};
    int          leaves [$];
    bit          refused = 1'b0;
    logic [31:0] refused_data;
    bit          reset_before = 1'b0;

    // Totals and aims
    int rates_received = 0;
    int blocks_seen = 0;
    int candidates_opened = 0;
    int saturated = 0;
    int refusals = 0;
    int resets = 0;
    int dropped = 0;
    int dropped_complete = 0;
    int latency_most = 0;
    int slice_passes_most = 0;
    int tag_passes_most = 0;
    int waiting_most = 0;
    int waiting_all_most = 0;
    int starved_most = 0;

    // Phases
    localparam int ISOLATED = 0;
    localparam int RANDOM = 1;
    localparam int STARVATION = 2;
    localparam int TURNS = 3;
    localparam int SATURATION = 4;
    localparam int RESETS = 5;
    localparam string PHASE_NAMES[6] = '{"isolated", "random", "starvation", "turns", "saturation", "resets"};

    int phase = ISOLATED;
    bit isolated = 1'b0;
    int slice_passes_by_phase[6] = '{0, 0, 0, 0, 0, 0};
    int tag_passes_by_phase[6] = '{0, 0, 0, 0, 0, 0};

    // Failures by check
    int failures[string];

    function automatic void fail(string check, string message);
        if (!failures.exists(check)) begin
            failures[check] = 0;
        end
        failures[check]++;
        if (failures[check] <= REPORT_LIMIT) begin
            $display("FAIL %s at cycle %0d: %s", check, cycle, message);
        end
    endfunction

    function automatic string name(int key);
        return $sformatf("slice %0d tag %0d", key / TAGS, key % TAGS);
    endfunction

    // Source settings, changed by the main sequence
    bit          driving = 1'b0;
    int          create_percent [4] = '{0, 0, 0, 0};
    logic [15:0] tags_allowed [4] = '{'1, '1, '1, '1};
    bit          keeper [4] = '{0, 0, 0, 0};
    int          creates_per_cycle = 1;
    bit          single_lane = 1'b0;
    int          blocks_most = 3;
    int          send_percent = 100;
    int          queue_most = 8;
    int          full_percent = 10;
    int          large_percent = 0;
    int          ready_mode = READY_HIGH;
    int          high_shortest = 20;
    int          high_longest = 300;
    int          low_shortest = 20;
    int          low_longest = 300;

    // Source state. A tag is busy from the moment the source opens a
    // candidate on it until the scoreboard sees its rate leave.
    bit tag_busy    [CANDIDATES];
    int source_mode [CANDIDATES];
    logic [3:0] source_mask [CANDIDATES];
    int plan        [CANDIDATES][$];
    int job_key     [LANES][$];
    int job_left    [LANES][$];
    int ready_left = 0;

    function automatic int draw_rate(int key);
        if (plan[key].size() > 0) begin
            return plan[key].pop_front();
        end
        case (source_mode[key])
            RATE_SMALL: return $urandom_range(9) == 0 ? 0 : $urandom_range(1 << 18);
            RATE_FULL: return $urandom_range(BLOCK_MAX);
            default: return $urandom_range(1) == 0 ? BLOCK_MAX : BLOCK_MAX - $urandom_range(4095);
        endcase
    endfunction

    function automatic void open_candidate(int slice, int tag, logic [3:0] mask, int blocks[4], int mode);
        int key = slice * TAGS + tag;
        tag_busy[key] = 1'b1;
        source_mode[key] = mode;
        source_mask[key] = mask;
        candidates_opened++;
        for (int lane = 0; lane < 4; lane++) begin
            if (mask[lane]) begin
                job_key[slice * 4 + lane].push_back(key);
                job_left[slice * 4 + lane].push_back(blocks[lane]);
            end
        end
    endfunction

    function automatic void open_random(int slice, int tag);
        logic [3:0] mask;
        int blocks[4];
        int draw;
        int mode;

        mask = single_lane ? 4'(1 << $urandom_range(3)) : 4'($urandom_range(15, 1));
        foreach (blocks[lane]) begin
            blocks[lane] = $urandom_range(blocks_most, 1);
        end
        draw = $urandom_range(99);
        mode = draw < large_percent ? RATE_LARGE : draw < large_percent + full_percent ? RATE_FULL : RATE_SMALL;
        open_candidate(slice, tag, mask, blocks, mode);
    endfunction

    function automatic int queued(int slice);
        int total = 0;
        for (int lane = 0; lane < 4; lane++) begin
            total += job_key[slice * 4 + lane].size();
        end
        return total;
    endfunction

    function automatic void clear_source();
        foreach (tag_busy[key]) begin
            tag_busy[key] = 1'b0;
            plan[key].delete();
        end
        foreach (job_key[lane]) begin
            job_key[lane].delete();
            job_left[lane].delete();
        end
    endfunction

    // Source and rate_ready
    always @(negedge clk) begin
        int free[$];
        int key;
        bit last_block;

        case (ready_mode)
            READY_HIGH: rate_ready = 1'b1;
            READY_QUARTER: rate_ready = cycle % 4 == 3;
            default: begin
                if (ready_left == 0) begin
                    rate_ready = !rate_ready;
                    ready_left = rate_ready ? $urandom_range(high_longest, high_shortest)
                        : $urandom_range(low_longest, low_shortest);
                end
                ready_left--;
            end
        endcase

        // New candidates
        for (int slice = 0; slice < 4; slice++) begin
            if (!driving || rst_n !== 1'b1) begin
                continue;
            end
            if (keeper[slice] && !tag_busy[slice * TAGS + 15]) begin
                open_random(slice, 15);
            end
            for (int i = 0; i < creates_per_cycle; i++) begin
                if ($urandom_range(99) >= create_percent[slice] || queued(slice) >= queue_most) begin
                    continue;
                end
                free = {};
                for (int tag = 0; tag < TAGS; tag++) begin
                    if (tags_allowed[slice][tag] && !tag_busy[slice * TAGS + tag]
                            && !(keeper[slice] && tag == 15)) begin
                        free.push_back(tag);
                    end
                end
                if (free.size() > 0) begin
                    open_random(slice, free[$urandom_range(free.size() - 1)]);
                end
            end
        end

        // Block rates, at most one a lane
        for (int lane = 0; lane < LANES; lane++) begin
            if (driving && rst_n === 1'b1 && job_key[lane].size() > 0 && $urandom_range(99) < send_percent) begin
                key = job_key[lane][0];
                last_block = job_left[lane][0] == 1;
                blk_valid[lane] = 1'b1;
                blk_data[32 * lane +: 32] = {4'(key % TAGS), source_mask[key], last_block,
                    23'(draw_rate(key))};
                job_left[lane][0]--;
                if (last_block) begin
                    void'(job_key[lane].pop_front());
                    void'(job_left[lane].pop_front());
                end
            end else begin
                blk_valid[lane] = 1'b0;
                blk_data[32 * lane +: 32] = $urandom_range(1) == 0 ? 32'bx : $urandom;
            end
        end
    end

    // Rate word
    function automatic void take_rate(logic [31:0] word);
        int slice = int'(word[31:30]);
        int tag = int'(word[29:26]);
        longint rate = longint'(word[25:0]);
        int key = slice * TAGS + tag;
        longint expected;
        bit passed[4];
        int earlier;

        rates_received++;
        if (!cand_open[key]) begin
            fail("rate", $sformatf("rate %h for %s, which has no candidate in flight", word, name(key)));
            return;
        end
        if (cand_pending[key] != '0) begin
            fail("early", $sformatf("rate %h for %s with lanes %b still to send their last block rate", word,
                name(key), cand_pending[key]));
            return;
        end

        expected = cand_sum[key] > RATE_MAX ? RATE_MAX : cand_sum[key];
        if (rate != expected) begin
            fail("rate", $sformatf("%s rate %0d, expected %0d (sum %0d)", name(key), rate, expected, cand_sum[key]));
        end
        saturated += int'(cand_sum[key] >= RATE_MAX);

        if (isolated) begin
            if (cycle - cand_last[key] > latency_most) begin
                latency_most = cycle - cand_last[key];
            end
            if (cycle - cand_last[key] > COMPLETE_AFTER) begin
                fail("latency", $sformatf("%s left %0d cycles after its last block rate", name(key),
                    cycle - cand_last[key]));
            end
        end

        // Turns. A rate passes a candidate that was already complete when
        // the rate three places earlier left.
        passed = '{0, 0, 0, 0};
        if (leaves.size() == AHEAD) begin
            earlier = leaves[0];
            for (int k = 0; k < CANDIDATES; k++) begin
                if (k == key || !cand_open[k] || cand_pending[k] != '0 || cand_last[k] + COMPLETE_AFTER > earlier) begin
                    continue;
                end
                if (k / TAGS == slice) begin
                    cand_passes[k]++;
                    if (cand_passes[k] > tag_passes_most) begin
                        tag_passes_most = cand_passes[k];
                    end
                    if (cand_passes[k] > tag_passes_by_phase[phase]) begin
                        tag_passes_by_phase[phase] = cand_passes[k];
                    end
                    if (cand_passes[k] == TAG_PASS_LIMIT + 1) begin
                        fail("tag_turns", $sformatf(
                            "%s complete since cycle %0d waits behind %0d rates of its slice, the last of tag %0d",
                            name(k), cand_last[k] + COMPLETE_AFTER, cand_passes[k], tag));
                    end
                end else begin
                    passed[k / TAGS] = 1'b1;
                end
            end
        end
        for (int s = 0; s < 4; s++) begin
            if (s == slice) begin
                slice_passes[s] = 0;
            end else if (passed[s]) begin
                slice_passes[s]++;
                if (slice_passes[s] > slice_passes_most) begin
                    slice_passes_most = slice_passes[s];
                end
                if (slice_passes[s] > slice_passes_by_phase[phase]) begin
                    slice_passes_by_phase[phase] = slice_passes[s];
                end
                if (slice_passes[s] == SLICE_PASS_LIMIT + 1) begin
                    fail("slice_turns", $sformatf(
                        "slice %0d has waited behind %0d rates of other slices, the last of slice %0d tag %0d",
                        s, slice_passes[s], slice, tag));
                end
            end
        end

        leaves.push_back(cycle);
        if (leaves.size() > AHEAD) begin
            void'(leaves.pop_front());
        end
        cand_open[key] = 1'b0;
        tag_busy[key] = 1'b0;
    endfunction

    // Block rate
    function automatic void take_block(int lane_index, logic [31:0] word);
        int slice = lane_index / 4;
        int lane = lane_index % 4;
        int key = slice * TAGS + int'(word[31:28]);
        logic [3:0] mask = word[27:24];

        blocks_seen++;
        if (!cand_open[key]) begin
            cand_open[key] = 1'b1;
            cand_mask[key] = mask;
            cand_pending[key] = mask;
            cand_sum[key] = 0;
            cand_passes[key] = 0;
        end else if (mask != cand_mask[key]) begin
            fail("source", $sformatf("%s block rate with mask %b, first %b", name(key), mask, cand_mask[key]));
        end
        if (!cand_pending[key][lane]) begin
            fail("source", $sformatf("%s block rate on lane %0d, which is not to send", name(key), lane));
        end
        cand_sum[key] += longint'(word[22:0]);
        if (word[23]) begin
            cand_pending[key][lane] = 1'b0;
            if (cand_pending[key] == '0) begin
                cand_last[key] = cycle;
            end
        end
    endfunction

    // Checks, on the values of the cycle that each edge ends
    always @(posedge clk) begin
        bit own_reset;
        bit transfer;
        int waiting;
        int waiting_all;

        cycle++;
        own_reset = rst_n !== 1'b1;
        transfer = rate_valid === 1'b1 && rate_ready === 1'b1;

        if (started) begin
            if ($isunknown(rate_valid) || (rate_valid && $isunknown(rate_data))) begin
                fail("unknown", $sformatf("rate_valid %b rate_data %h", rate_valid, rate_data));
            end
            if (refused && (rate_valid !== 1'b1 || rate_data !== refused_data)) begin
                fail("hold", $sformatf("refused rate %h not held, rate_valid %b rate_data %h", refused_data,
                    rate_valid, rate_data));
            end
            if (transfer) begin
                take_rate(rate_data);
            end
        end

        // A core reset ends every candidate whose rate has not left
        if (own_reset) begin
            if (started && !reset_before) begin
                resets++;
            end
            for (int key = 0; key < CANDIDATES; key++) begin
                if (cand_open[key] && started) begin
                    dropped++;
                    dropped_complete += int'(cand_pending[key] == '0);
                end
                cand_open[key] = 1'b0;
            end
            slice_passes = '{0, 0, 0, 0};
            leaves = {};
            clear_source();
            started = 1'b1;
        end else if (started) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (blk_valid[lane]) begin
                    take_block(lane, blk_data[32 * lane +: 32]);
                end
            end
        end

        // Complete candidates waiting
        waiting_all = 0;
        for (int slice = 0; slice < 4; slice++) begin
            waiting = 0;
            for (int key = slice * TAGS; key < (slice + 1) * TAGS; key++) begin
                if (cand_open[key] && cand_pending[key] == '0 && cand_last[key] + COMPLETE_AFTER <= cycle) begin
                    waiting++;
                    if (cycle - cand_last[key] == WAIT_LIMIT + 1) begin
                        fail("watchdog", $sformatf("%s has waited %0d cycles", name(key), cycle - cand_last[key]));
                    end
                end
            end
            waiting_all += waiting;
            waiting_most = waiting > waiting_most ? waiting : waiting_most;
            if (phase == STARVATION && waiting > starved_most) begin
                starved_most = waiting;
            end
        end
        waiting_all_most = waiting_all > waiting_all_most ? waiting_all : waiting_all_most;

        reset_before = own_reset;
        refused = started && !own_reset && rate_valid === 1'b1 && rate_ready !== 1'b1;
        refused_data = rate_data;
        refusals += int'(refused);

        if (cycle > CYCLE_LIMIT) begin
            fail("watchdog", $sformatf("still running after %0d cycles", CYCLE_LIMIT));
            report();
        end
    end

    // Main sequence
    task automatic run(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    function automatic bit any_busy();
        foreach (tag_busy[key]) begin
            if (tag_busy[key]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic void quiet();
        create_percent = '{0, 0, 0, 0};
        keeper = '{0, 0, 0, 0};
    endfunction

    // The source stops and every open candidate must leave. A lost rate ends
    // the run, because its tag stays busy and every later phase would trip on it.
    task automatic drain();
        int waited = 0;
        quiet();
        ready_mode = READY_HIGH;
        while (any_busy() && waited < DRAIN_LIMIT) begin
            run(1);
            waited++;
        end
        if (any_busy()) begin
            foreach (tag_busy[key]) begin
                if (tag_busy[key]) begin
                    fail("loss", $sformatf("%s has no rate %0d cycles after the source stopped", name(key),
                        DRAIN_LIMIT));
                end
            end
            report();
        end
    endtask

    task automatic traffic(int create, int blocks, int send, int queue, int full_share, int large_share);
        create_percent = '{create, create, create, create};
        tags_allowed = '{'1, '1, '1, '1};
        keeper = '{0, 0, 0, 0};
        creates_per_cycle = 1;
        single_lane = 1'b0;
        blocks_most = blocks;
        send_percent = send;
        queue_most = queue;
        full_percent = full_share;
        large_percent = large_share;
    endtask

    task automatic stretches(int high_short, int high_long, int low_short, int low_long);
        high_shortest = high_short;
        high_longest = high_long;
        low_shortest = low_short;
        low_longest = low_long;
        ready_left = 0;
        ready_mode = READY_STRETCHES;
    endtask

    // One candidate, then wait for its rate
    task automatic alone(int slice, logic [3:0] mask, int blocks[4], int mode, int values[$]);
        int free[$];
        int tag;

        for (int t = 0; t < TAGS; t++) begin
            if (!tag_busy[slice * TAGS + t]) begin
                free.push_back(t);
            end
        end
        tag = free[$urandom_range(free.size() - 1)];
        plan[slice * TAGS + tag] = values;
        open_candidate(slice, tag, mask, blocks, mode);
        drain();
        run($urandom_range(3, 1));
    endtask

    function automatic string by_phase(int counts[6]);
        string text = "";
        foreach (counts[i]) begin
            text = {text, i > 0 ? ", " : "", $sformatf("%s %0d", PHASE_NAMES[i], counts[i])};
        end
        return text;
    endfunction

    task automatic report();
        int total;

        $display("INFO rates received %0d of %0d candidates opened, %0d block rates, %0d saturated rates, %0d cycles",
            rates_received, candidates_opened, blocks_seen, saturated, cycle);
        $display("INFO largest latency in the isolated phases %0d cycles, limit %0d", latency_most, COMPLETE_AFTER);
        $display("INFO most rates of other slices passing a waiting slice %0d, limit %0d", slice_passes_most,
            SLICE_PASS_LIMIT);
        $display("INFO most rates of a slice's other candidates passing a waiting candidate %0d, limit %0d",
            tag_passes_most, TAG_PASS_LIMIT);
        $display("INFO most complete candidates waiting at once %0d in one slice, %0d in all",
            waiting_most, waiting_all_most);
        $display("INFO most complete candidates of one slice waiting at once while starving %0d, aim %0d",
            starved_most, STARVED_AIM);
        $display("INFO most passes of a waiting slice by phase: %s", by_phase(slice_passes_by_phase));
        $display("INFO most passes of a waiting candidate by phase: %s", by_phase(tag_passes_by_phase));
        $display("INFO rate words refused %0d, core resets %0d, candidates ended by them %0d (%0d complete)",
            refusals, resets, dropped, dropped_complete);

        total = 0;
        foreach (failures[check]) begin
            $display("check %s failed %0d times", check, failures[check]);
            total += failures[check];
        end
        if (total == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL");
        end
        $finish;
    endtask

    initial begin
        int blocks[4];
        int values[$];
        int none[$];

        // Power-up
        run(2);
        rst_n = 1'b0;
        run(4);
        rst_n = 1'b1;
        run(2);
        driving = 1'b1;

        // Isolated candidates of every mask, each on its own
        isolated = 1'b1;
        ready_mode = READY_HIGH;
        for (int i = 0; i < 240; i++) begin
            send_percent = i % 2 == 0 ? 100 : 60;
            foreach (blocks[lane]) begin
                blocks[lane] = $urandom_range(3, 1);
            end
            alone($urandom_range(3), 4'(i % 15 + 1), blocks, i % 8 == 0 ? RATE_FULL : RATE_SMALL, none);
        end
        isolated = 1'b0;

        // Random traffic on all lanes
        phase = RANDOM;
        traffic(60, 4, 80, 8, 15, 0);
        stretches(20, 300, 20, 300);
        run(6000);
        drain();

        // Starvation of tag 15, first in slice 1 and then in slices 0 and 3
        quiet();
        ready_mode = READY_QUARTER;
        send_percent = 100;
        single_lane = 1'b1;
        blocks_most = 1;
        queue_most = 64;
        creates_per_cycle = TAGS;
        full_percent = 10;
        large_percent = 0;
        tags_allowed = '{16'h7fff, 16'h7fff, 16'h7fff, 16'h7fff};
        phase = STARVATION;
        keeper[1] = 1'b1;
        create_percent[1] = 100;
        run(2000);
        keeper = '{1, 0, 0, 1};
        create_percent = '{100, 0, 0, 100};
        run(2000);
        drain();

        // Slice 0 on one tag, one candidate at a time, beside slices 1 to 3
        // with many short candidates waiting
        phase = TURNS;
        traffic(80, 2, 90, 12, 10, 0);
        tags_allowed[0] = 16'h0100;
        create_percent[0] = 100;
        stretches(5, 40, 20, 100);
        run(3000);
        traffic(90, 2, 90, 12, 10, 0);
        single_lane = 1'b1;
        run(2000);
        drain();

        // Sums from 2^26 - 3 to 2^26 + 2, then large block rates at random
        phase = SATURATION;
        isolated = 1'b1;
        send_percent = 100;
        for (int extra = 5; extra <= 10; extra++) begin
            values = {};
            repeat (8) values.push_back(BLOCK_MAX);
            values.push_back(extra);
            alone($urandom_range(3), 4'b0001 << (extra % 4), '{9, 9, 9, 9}, RATE_SMALL, values);
            alone($urandom_range(3), 4'b1111, '{3, 2, 2, 2}, RATE_SMALL, values);
        end
        isolated = 1'b0;
        traffic(50, 6, 90, 8, 0, 100);
        stretches(10, 200, 10, 200);
        run(2000);
        drain();

        // Core resets in mid-traffic, then traffic again
        phase = RESETS;
        traffic(70, 3, 85, 8, 20, 5);
        stretches(5, 60, 5, 60);
        for (int i = 0; i < 12; i++) begin
            run($urandom_range(400, 30));
            rst_n = 1'b0;
            run($urandom_range(4, 1));
            rst_n = 1'b1;
        end
        run(2000);

        // Drain, then nothing more may leave
        drain();
        run(20);

        if (starved_most < STARVED_AIM) begin
            fail("aim", $sformatf("at most %0d complete candidates of a slice waited at once while starving, below %0d",
                starved_most, STARVED_AIM));
        end
        if (saturated == 0) begin
            fail("aim", "no candidate sum reached the limit");
        end
        if (dropped_complete == 0 || refusals == 0) begin
            fail("aim", "no reset ended a complete candidate, or no rate word was refused");
        end
        report();
    end

endmodule
