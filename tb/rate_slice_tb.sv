`timescale 1ns / 1ps

// Self-checking testbench of rate_slice at its own ports

module rate_slice_tb;

    // Sizes and limits
    localparam int LANES = 4;
    localparam int MAX_WORDS = 16384;
    localparam int MAX_BLOCKS = 1024;
    localparam int TABLE_WORDS = 256;
    localparam int REPORT_LIMIT = 25;
    localparam int RESET_GRACE = 2;
    localparam int IDLE_LIMIT = 64;

    // The top's 18 cycles less its skid, spine, sum and egress registers
    localparam int LATENCY_LIMIT = 14;
    localparam int REFUSED_FULL = 16;
    localparam int WAIT_LIMIT = 4000;

    // Ports
    logic clk;
    logic rst_n;
    logic [3:0] lvl_valid = 4'h0;
    logic [127:0] lvl_data;
    logic [3:0] lvl_ready;
    logic [3:0] blk_valid;
    logic [127:0] blk_data;
    logic [3:0] tbl_we;
    logic [7:0] tbl_addr;
    logic [127:0] tbl_data;
    logic lane_hold;
    logic idle;
    logic scan_en;
    logic [7:0] scan_in;
    logic [7:0] scan_out;

    rate_slice dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .lvl_valid (lvl_valid),
        .lvl_data  (lvl_data),
        .lvl_ready (lvl_ready),
        .blk_valid (blk_valid),
        .blk_data  (blk_data),
        .tbl_we    (tbl_we),
        .tbl_addr  (tbl_addr),
        .tbl_data  (tbl_data),
        .lane_hold (lane_hold),
        .idle      (idle),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Run control
    string test_name;
    int errors;
    int cycle;

    // Loaded case
    string case_name;
    logic [31:0] case_counts [8];
    int words [LANES];
    int blocks [LANES];
    logic [127:0] case_table [LANES * TABLE_WORDS];
    logic [31:0] stream_word [LANES * MAX_WORDS];
    int word_block [LANES * MAX_WORDS];
    int block_last [LANES * MAX_BLOCKS];
    logic [31:0] expected_rate [LANES * MAX_BLOCKS];

    // What the bench has written into the lane tables
    logic [127:0] table_shadow [LANES * TABLE_WORDS];
    bit table_known [LANES * TABLE_WORDS];

    // Play state
    bit play_active;
    bit strict_ready;
    bit latency_check;
    int gap_percent;
    int position [LANES];
    int settled [LANES];
    int limit [LANES];
    int pause_left [LANES];
    int rated [LANES];
    int last_word_cycle [LANES * MAX_BLOCKS];
    int first_transfer [LANES];
    int last_transfer [LANES];
    int transfer_count [LANES];
    int refused_run [LANES];
    int max_latency [LANES];

    // Refusal after a hold
    bit release_watch [LANES];
    int release_refused [LANES];
    int release_caught [LANES];
    int release_worst [LANES];
    int release_cycle;
    bit release_every_lane;

    // Refusals once a stream has gone on after a hold
    bit steady_watch [LANES];
    int steady_refused [LANES];

    // Monitor state
    bit checks_on;
    int reset_edges;
    bit hold_1;
    bit hold_2;
    int idle_high_cycles;

    // Clock
    real period_ns;
    real clk_edge_ns;

    initial begin
        clk = 1'b0;
        period_ns = 0.84175;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk_edge_ns = 0.0;
        forever begin
            clk_edge_ns = clk_edge_ns + period_ns / 2.0;
            #(clk_edge_ns - $realtime) clk = ~clk;
        end
    end

    // Watchdog
    initial begin
        real watchdog_us;
        watchdog_us = 100.0;
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog expired after %0.1f us", watchdog_us));
        finish_run();
    end

    // Reporting
    function automatic void fail(input string message);
        errors = errors + 1;
        if (errors <= REPORT_LIMIT)
            $display("BENCH ERROR %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
        if (errors == REPORT_LIMIT)
            $display("BENCH ERROR further errors are counted but not shown");
    endfunction

    task automatic finish_run();
        $display("INFO run %s ends at %0.3f ns after %0d clk cycles", test_name, $realtime, cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $fatal(1, "BENCH FAIL");
        end
    endtask

    // Case loading

    function automatic int count_lines(input string path);
        int fd;
        int lines;
        string text;
        fd = $fopen(path, "r");
        if (fd == 0)
            return -1;
        lines = 0;
        while ($fgets(text, fd) != 0) begin
            if (text.len() > 1)
                lines = lines + 1;
        end
        $fclose(fd);
        return lines;
    endfunction

    function automatic bit check_file(input string path, input int lines);
        int found;
        found = count_lines(path);
        if (found < 0) begin
            fail($sformatf("case file %s is missing", path));
            return 0;
        end
        if (found != lines) begin
            fail($sformatf("case file %s has %0d lines, %0d expected", path, found, lines));
            return 0;
        end
        return 1;
    endfunction

    task automatic load_case(input string name);
        string folder;
        int size;
        int count;
        int b;
        int first;
        logic [31:0] word;
        logic [31:0] rate;

        case_name = name;
        folder = {"build/eco/tests/cases/", name};
        for (int l = 0; l < LANES; l++) begin
            position[l] = 0;
            settled[l] = 0;
            limit[l] = 0;
            rated[l] = 0;
        end
        if (!check_file({folder, "/counts.hex"}, 8))
            finish_run();
        $readmemh({folder, "/counts.hex"}, case_counts);

        for (int l = 0; l < LANES; l++) begin
            words[l] = case_counts[l];
            blocks[l] = case_counts[LANES + l];
            if (words[l] < 1 || words[l] > MAX_WORDS || blocks[l] < 1 || blocks[l] > MAX_BLOCKS) begin
                fail($sformatf("case %s: lane %0d has %0d words and %0d blocks", name, l, words[l], blocks[l]));
                finish_run();
            end
            if (!check_file($sformatf("%s/table_%0d.hex", folder, l), TABLE_WORDS)
                || !check_file($sformatf("%s/stream_%0d.hex", folder, l), words[l])
                || !check_file($sformatf("%s/blocks_%0d.hex", folder, l), blocks[l]))
                finish_run();
            $readmemh($sformatf("%s/table_%0d.hex", folder, l), case_table, l * TABLE_WORDS,
                      l * TABLE_WORDS + TABLE_WORDS - 1);
            $readmemh($sformatf("%s/stream_%0d.hex", folder, l), stream_word, l * MAX_WORDS,
                      l * MAX_WORDS + words[l] - 1);
            $readmemh($sformatf("%s/blocks_%0d.hex", folder, l), expected_rate, l * MAX_BLOCKS,
                      l * MAX_BLOCKS + blocks[l] - 1);

            // Block ends, and the fields of each block against its expected word
            size = 16 << (2 * l);
            count = 0;
            b = 0;
            first = 0;
            for (int p = 0; p < words[l]; p++) begin
                word = stream_word[l * MAX_WORDS + p];
                word_block[l * MAX_WORDS + p] = b;
                count = count + 1;
                if (word[16] || count == size) begin
                    if (b < blocks[l]) begin
                        block_last[l * MAX_BLOCKS + b] = p;
                        rate = expected_rate[l * MAX_BLOCKS + b];
                        word = stream_word[l * MAX_WORDS + first];
                        if (rate[31:23] !== {word[21:18], word[25:22], word[17]})
                            fail($sformatf("case %s: lane %0d block %0d disagrees with its expected word", name,
                                           l, b));
                    end
                    b = b + 1;
                    count = 0;
                    first = p + 1;
                end
            end
            if (count != 0 || b != blocks[l]) begin
                fail($sformatf("case %s: lane %0d splits into %0d blocks, %0d expected", name, l, b, blocks[l]));
                finish_run();
            end
        end
        $display("INFO case %s: words %0d %0d %0d %0d, blocks %0d %0d %0d %0d", name, words[0], words[1],
                 words[2], words[3], blocks[0], blocks[1], blocks[2], blocks[3]);
    endtask

    // Stream player and block rate checker. Everything here samples the
    // values from before the edge and drives with nonblocking assignments.

    function automatic bit may_offer(input int l);
        if (!play_active || position[l] >= limit[l] || position[l] >= words[l])
            return 0;
        if (gap_percent > 0) begin
            if (pause_left[l] > 0) begin
                pause_left[l] = pause_left[l] - 1;
                return 0;
            end
            if ($urandom_range(199) == 0) begin
                pause_left[l] = $urandom_range(60, 5);
                return 0;
            end
            if ($urandom_range(99) < gap_percent)
                return 0;
        end
        return 1;
    endfunction

    function automatic void take_rate(input int l, input logic [31:0] word);
        int b;
        int latency;
        int allowed;
        b = rated[l];
        if (b >= blocks[l]) begin
            fail($sformatf("case %s: lane %0d sent block rate %h after its last block", case_name, l, word));
            return;
        end
        if (position[l] <= block_last[l * MAX_BLOCKS + b]) begin
            fail($sformatf("case %s: lane %0d sent block rate %h for block %0d before its last word", case_name, l,
                           word, b));
            return;
        end
        if (word !== expected_rate[l * MAX_BLOCKS + b])
            fail($sformatf("case %s: lane %0d block %0d expected %h, received %h", case_name, l, b,
                           expected_rate[l * MAX_BLOCKS + b], word));
        rated[l] = b + 1;

        // A block that ends in an EOB word spends one of the cycles on it.
        latency = cycle - last_word_cycle[l * MAX_BLOCKS + b];
        allowed = stream_word[l * MAX_WORDS + block_last[l * MAX_BLOCKS + b]][16] ? LATENCY_LIMIT - 1 : LATENCY_LIMIT;
        if (latency > max_latency[l])
            max_latency[l] = latency;
        if (latency_check && latency > allowed)
            fail($sformatf("case %s: lane %0d block %0d rate left %0d cycles after its last word", case_name, l, b,
                           latency));
    endfunction

    // A 16x16 or 32x32 lane that caught two to five words may refuse its
    // stream for one cycle less than it caught before it takes a word again,
    // counted from the third edge after the hold drops, when lvl_ready can
    // first follow the drop through the hold's input register and its own.
    // A word taken before that edge was let in under the hold.
    function automatic void end_release_watch(input int l);
        release_watch[l] = 0;
        if (release_refused[l] > release_worst[l])
            release_worst[l] = release_refused[l];
        if ((l >= 2 || release_every_lane) && release_caught[l] >= 2 && release_caught[l] <= 5
            && release_refused[l] > release_caught[l] - 1)
            fail($sformatf("lane %0d refused its stream for %0d cycles after a hold that caught %0d words", l,
                           release_refused[l], release_caught[l]));
    endfunction

    // Idle needs the hold seen two edges before, through the input register
    // and its own, and every word taken up to then rated.
    function automatic void check_idle();
        int n;
        int b;
        if (!hold_2)
            fail("idle high although lane_hold was low two edges before");
        for (int l = 0; l < LANES; l++) begin
            n = settled[l];
            if (n > 0) begin
                b = word_block[l * MAX_WORDS + n - 1];
                if (block_last[l * MAX_BLOCKS + b] != n - 1)
                    fail($sformatf("idle high while lane %0d holds part of block %0d", l, b));
                else if (rated[l] <= b)
                    fail($sformatf("idle high while lane %0d owes the rate of block %0d", l, b));
            end
        end
    endfunction

    // A netlist has no RTL assertions, so the table write rule is also held
    // here at the ports.
    tbl_we_only_while_idle: assert property (@(posedge clk) disable iff (!checks_on)
                                             tbl_we !== 4'h0 |-> idle === 1'b1)
        else fail($sformatf("tbl_we %b while idle is %b", tbl_we, idle));

    always @(posedge clk) begin
        logic [3:0] next_valid;
        logic [127:0] next_data;
        int taken_before [LANES];

        cycle = cycle + 1;

        // A hold ends the watch for refusals after the one before
        if (lane_hold)
            for (int l = 0; l < LANES; l++)
                steady_watch[l] = 0;

        // Reset
        if (!rst_n)
            reset_edges = reset_edges + 1;
        else
            reset_edges = 0;
        if (checks_on && reset_edges > RESET_GRACE && (blk_valid !== 4'h0 || idle !== 1'b0))
            fail($sformatf("in reset blk_valid is %b and idle %b", blk_valid, idle));

        // Unknown outputs
        if (checks_on && ($isunknown(lvl_ready) || $isunknown(blk_valid) || $isunknown(idle)))
            fail($sformatf("lvl_ready %b, blk_valid %b or idle %b unknown", lvl_ready, blk_valid, idle));

        // Block rates
        for (int l = 0; l < LANES; l++) begin
            if (checks_on && blk_valid[l] === 1'b1) begin
                if ($isunknown(blk_data[32 * l +: 32]))
                    fail($sformatf("lane %0d blk_data %h unknown while valid", l, blk_data[32 * l +: 32]));
                else
                    take_rate(l, blk_data[32 * l +: 32]);
            end
        end

        // Idle
        if (checks_on && idle === 1'b1) begin
            check_idle();
            idle_high_cycles = idle_high_cycles + 1;
        end

        // Stream transfers
        for (int l = 0; l < LANES; l++) begin
            taken_before[l] = position[l];
            if (lvl_valid[l] && lvl_ready[l] === 1'b1) begin
                if (position[l] == block_last[l * MAX_BLOCKS + word_block[l * MAX_WORDS + position[l]]])
                    last_word_cycle[l * MAX_BLOCKS + word_block[l * MAX_WORDS + position[l]]] = cycle;
                if (first_transfer[l] < 0)
                    first_transfer[l] = cycle;
                last_transfer[l] = cycle;
                transfer_count[l] = transfer_count[l] + 1;
                position[l] = position[l] + 1;
                refused_run[l] = 0;
                if (release_watch[l] && cycle >= release_cycle + 3)
                    end_release_watch(l);
            end else if (lvl_valid[l]) begin
                refused_run[l] = refused_run[l] + 1;
                if (release_watch[l] && cycle >= release_cycle + 3)
                    release_refused[l] = release_refused[l] + 1;
                if (steady_watch[l] && !release_watch[l]) begin
                    steady_refused[l] = steady_refused[l] + 1;
                    fail($sformatf("lane %0d refused word %0d after it had gone on from a hold", l, position[l]));
                end
                if (strict_ready && rst_n && transfer_count[l] > 0)
                    fail($sformatf("lane %0d refused word %0d with no hold", l, position[l]));
            end
        end

        // Next words. A word once offered stays until it is taken.
        for (int l = 0; l < LANES; l++) begin
            if (lvl_valid[l] && position[l] == taken_before[l] && play_active) begin
                next_valid[l] = 1'b1;
                next_data[32 * l +: 32] = lvl_data[32 * l +: 32];
            end else if (may_offer(l)) begin
                next_valid[l] = 1'b1;
                next_data[32 * l +: 32] = stream_word[l * MAX_WORDS + position[l]];
            end else begin
                next_valid[l] = 1'b0;
                next_data[32 * l +: 32] = $urandom;
            end
            settled[l] = taken_before[l];
        end
        lvl_valid <= next_valid;
        lvl_data <= next_data;

        hold_2 = hold_1;
        hold_1 = lane_hold;
    end

    // Stimulus helpers; they all act on falling edges.

    task automatic clk_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic power_up();
        rst_n = 1'b0;
        lane_hold = 1'b0;
        tbl_we = 4'h0;
        tbl_addr = 8'h0;
        tbl_data = 128'h0;
        scan_en = 1'b0;
        scan_in = 8'h0;
        play_active = 0;
        for (int i = 0; i < LANES * TABLE_WORDS; i++)
            table_known[i] = 0;
        clk_cycles(RESET_GRACE + 1);
        checks_on = 1;
        clk_cycles(3);
        rst_n = 1'b1;
        clk_cycles(2);
    endtask

    // The top drops the hold as soon as the last table word is written, so
    // the bench does the same.
    task automatic release_hold();
        lane_hold = 1'b0;
    endtask

    task automatic hold_until_idle(input string where);
        int waited;
        lane_hold = 1'b1;
        waited = 0;
        while (idle !== 1'b1 && waited < IDLE_LIMIT) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (idle !== 1'b1)
            fail($sformatf("idle not seen %0d cycles after lane_hold rose %s", IDLE_LIMIT, where));
    endtask

    task automatic write_word(input logic [3:0] lanes, input int address, input logic [127:0] word);
        tbl_we = lanes;
        tbl_addr = 8'(address);
        tbl_data = word;
        @(negedge clk);
        tbl_we = 4'h0;
        tbl_addr = 8'($urandom);
        tbl_data = {$urandom, $urandom, $urandom, $urandom};
    endtask

    // Lanes that take the same word are written together.
    task automatic write_tables(input bit changed_only);
        logic [3:0] pending;
        logic [3:0] together;
        int first;
        int written;
        written = 0;
        for (int a = 0; a < TABLE_WORDS; a++) begin
            pending = 4'h0;
            for (int l = 0; l < LANES; l++)
                if (!changed_only || !table_known[l * TABLE_WORDS + a]
                    || table_shadow[l * TABLE_WORDS + a] !== case_table[l * TABLE_WORDS + a])
                    pending[l] = 1'b1;
            while (pending != 4'h0) begin
                first = 0;
                while (!pending[first])
                    first = first + 1;
                together = 4'h0;
                for (int l = 0; l < LANES; l++)
                    if (pending[l] && case_table[l * TABLE_WORDS + a] === case_table[first * TABLE_WORDS + a])
                        together[l] = 1'b1;
                write_word(together, a, case_table[first * TABLE_WORDS + a]);
                written = written + 1;
                for (int l = 0; l < LANES; l++) begin
                    if (together[l]) begin
                        table_shadow[l * TABLE_WORDS + a] = case_table[l * TABLE_WORDS + a];
                        table_known[l * TABLE_WORDS + a] = 1;
                    end
                end
                pending = pending & ~together;
            end
        end
        $display("INFO tables of case %s: %0d writes", case_name, written);
    endtask

    task automatic prepare_case(input string name, input bit changed_only);
        load_case(name);
        hold_until_idle("before the table writes");
        write_tables(changed_only);
        release_hold();
    endtask

    // Playing a case

    task automatic arm_play();
        for (int l = 0; l < LANES; l++) begin
            position[l] = 0;
            settled[l] = 0;
            limit[l] = words[l];
            pause_left[l] = 0;
            rated[l] = 0;
            first_transfer[l] = -1;
            last_transfer[l] = -1;
            transfer_count[l] = 0;
            refused_run[l] = 0;
            max_latency[l] = -1;
            release_watch[l] = 0;
            steady_watch[l] = 0;
        end
        play_active = 1;
    endtask

    function automatic bit play_done();
        for (int l = 0; l < LANES; l++)
            if (position[l] < words[l] || rated[l] < blocks[l])
                return 0;
        return 1;
    endfunction

    task automatic wait_play_done(input int slack);
        int waited;
        int limit_cycles;
        limit_cycles = slack;
        for (int l = 0; l < LANES; l++)
            if (4 * words[l] + slack > limit_cycles)
                limit_cycles = 4 * words[l] + slack;
        waited = 0;
        while (!play_done() && waited < limit_cycles) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (!play_done()) begin
            fail($sformatf("case %s not finished after %0d cycles", case_name, limit_cycles));
            for (int l = 0; l < LANES; l++)
                if (position[l] < words[l] || rated[l] < blocks[l])
                    fail($sformatf("lane %0d at word %0d of %0d, %0d of %0d block rates", l, position[l], words[l],
                                   rated[l], blocks[l]));
        end
        for (int l = 0; l < LANES; l++)
            if (release_watch[l])
                end_release_watch(l);
        clk_cycles(20);
        play_active = 0;
        $display("INFO case %s played in %0d cycles; largest latency per lane %0d %0d %0d %0d", case_name, waited,
                 max_latency[0], max_latency[1], max_latency[2], max_latency[3]);
    endtask

    task automatic play_case();
        arm_play();
        wait_play_done(400);
    endtask

    // Index of the first word after the block that holds the next word to
    // send, or the next word itself at a block start.
    function automatic int block_boundary(input int l);
        int p;
        p = position[l] + (lvl_valid[l] ? 1 : 0);
        if (p == 0 || p >= words[l])
            return p;
        if (block_last[l * MAX_BLOCKS + word_block[l * MAX_WORDS + p - 1]] == p - 1)
            return p;
        return block_last[l * MAX_BLOCKS + word_block[l * MAX_WORDS + p - 1]] + 1;
    endfunction

    function automatic bit lanes_at_limit();
        for (int l = 0; l < LANES; l++)
            if (position[l] < limit[l])
                return 0;
        return 1;
    endfunction

    task automatic stop_at_boundaries();
        int waited;
        for (int l = 0; l < LANES; l++)
            limit[l] = block_boundary(l);
        waited = 0;
        while (!lanes_at_limit() && waited < WAIT_LIMIT) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (!lanes_at_limit())
            fail("streams did not reach their block boundaries");
    endtask

    function automatic bit lanes_rated();
        for (int l = 0; l < LANES; l++)
            if (position[l] > 0 && rated[l] <= word_block[l * MAX_WORDS + position[l] - 1])
                return 0;
        return 1;
    endfunction

    // A lane closes at the first block that it has not begun, and from the
    // ports only an empty lane shows that it has begun every block sent, so
    // the streams stop at block boundaries and the lanes empty first.
    task automatic drain_lanes();
        int waited;
        stop_at_boundaries();
        waited = 0;
        while (!lanes_rated() && waited < WAIT_LIMIT) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (!lanes_rated())
            fail("lanes did not send the rates of every block taken");
    endtask

    // Every lane whose next block has two words or more stops inside it.
    task automatic stop_inside_blocks();
        int p;
        int length;
        int waited;
        for (int l = 0; l < LANES; l++) begin
            p = block_boundary(l);
            limit[l] = p;
            if (p < words[l]) begin
                length = block_last[l * MAX_BLOCKS + word_block[l * MAX_WORDS + p]] - p + 1;
                if (length >= 2)
                    limit[l] = p + $urandom_range(length - 1, 1);
            end
        end
        waited = 0;
        while (!lanes_at_limit() && waited < WAIT_LIMIT) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (!lanes_at_limit())
            fail("streams did not reach their stops inside blocks");
    endtask

    task automatic resume_streams();
        for (int l = 0; l < LANES; l++)
            limit[l] = words[l];
    endtask

    // Runs

    task automatic run_plain(input string name);
        power_up();
        strict_ready = 1;
        latency_check = 1;
        prepare_case(name, 1'b0);
        play_case();
    endtask

    // Lowest share of cycles with a transfer, in hundredths of a percent
    function automatic int lowest_share();
        int lowest;
        int share;
        lowest = 10001;
        for (int l = 0; l < LANES; l++) begin
            share = int'((longint'(transfer_count[l]) * 10000) / (last_transfer[l] - first_transfer[l] + 1));
            $display("INFO case %s lane %0d: %0d words in %0d cycles", case_name, l, transfer_count[l],
                     last_transfer[l] - first_transfer[l] + 1);
            if (share < lowest)
                lowest = share;
        end
        return lowest;
    endfunction

    task automatic run_workload();
        int lowest;
        int trailing;
        run_plain("slice_workload");
        lowest = lowest_share();

        prepare_case("slice_trim_workload", 1'b1);
        play_case();
        trailing = lowest_share();
        $display("INFO lowest occupancy %0d.%02d%% in slice_workload, %0d.%02d%% in slice_trim_workload",
                 lowest / 100, lowest % 100, trailing / 100, trailing % 100);
        if (trailing < lowest)
            lowest = trailing;
        $display("FIGURE lane_occupancy_pct %0d.%02d", lowest / 100, lowest % 100);
    endtask

    // Every stream keeps sending under the hold until its lane refuses it,
    // which happens once the level buffer is full.
    task automatic fill_under_hold();
        int taken [LANES];
        int waited;
        bit all_refused;
        lane_hold = 1'b1;
        for (int l = 0; l < LANES; l++)
            taken[l] = block_boundary(l);
        waited = 0;
        do begin
            @(negedge clk);
            waited = waited + 1;
            all_refused = 1;
            for (int l = 0; l < LANES; l++)
                if (refused_run[l] < REFUSED_FULL && position[l] < words[l])
                    all_refused = 0;
        end while (!all_refused && waited < WAIT_LIMIT);
        if (!all_refused)
            fail($sformatf("lanes not all refused after %0d cycles of hold: refused for %0d %0d %0d %0d cycles",
                           WAIT_LIMIT, refused_run[0], refused_run[1], refused_run[2], refused_run[3]));
        $display("INFO hold of %0d cycles caught %0d %0d %0d %0d words after the blocks in progress", waited,
                 position[0] - taken[0], position[1] - taken[1], position[2] - taken[2], position[3] - taken[3]);
        for (int l = 0; l < LANES; l++)
            if (position[l] >= words[l])
                fail($sformatf("lane %0d ran out of words before its level buffer filled", l));
        clk_cycles(8 + $urandom_range(24));
        if (idle !== 1'b0)
            fail("idle high with full level buffers");
        release_hold();
    endtask

    // Each lane stops at a block boundary, the hold rises, idle must follow,
    // and then a few words of the next blocks are caught.
    task automatic catch_words(input int most);
        int caught;
        int boundary [LANES];
        drain_lanes();
        for (int l = 0; l < LANES; l++)
            boundary[l] = position[l];
        hold_until_idle("with every lane empty");
        for (int l = 0; l < LANES; l++) begin
            caught = $urandom_range(most, 1);
            if (limit[l] + caught > words[l])
                caught = words[l] - limit[l];
            limit[l] = limit[l] + caught;
        end
        clk_cycles(12 + $urandom_range(40));
        if (idle !== 1'b0 && !lanes_at_limit())
            fail("idle high with words caught under the hold");
        for (int l = 0; l < LANES; l++) begin
            release_caught[l] = position[l] - boundary[l];
            release_watch[l] = 1;
            release_refused[l] = 0;
            steady_watch[l] = 1;
        end
        release_cycle = cycle;
        release_hold();
        resume_streams();
    endtask

    // The hold rises with a stream stopped inside a block: idle must stay low.
    task automatic stop_inside_block();
        int lane;
        lane = $urandom_range(3);
        stop_at_boundaries();
        limit[lane] = limit[lane] + 1;
        while (limit[lane] < words[lane] && block_last[lane * MAX_BLOCKS + word_block[lane * MAX_WORDS + limit[lane] - 1]]
               == limit[lane] - 1)
            limit[lane] = limit[lane] + 1;
        clk_cycles(6);
        lane_hold = 1'b1;
        clk_cycles(IDLE_LIMIT + 16);
        if (idle !== 1'b0)
            fail($sformatf("idle high with lane %0d stopped inside a block", lane));
        release_hold();
        resume_streams();
    endtask

    task automatic run_holds();
        power_up();
        prepare_case("slice_holds", 1'b0);
        arm_play();
        for (int episode = 0; episode < 3; episode++) begin
            if (episode > 0) begin
                drain_lanes();
                resume_streams();
            end
            clk_cycles(100 + $urandom_range(400));
            fill_under_hold();
        end
        wait_play_done(4000);
    endtask

    task automatic run_catches();
        power_up();
        prepare_case("slice_catches", 1'b0);
        arm_play();
        for (int episode = 0; episode < 40; episode++) begin
            clk_cycles($urandom_range(40));
            catch_words(episode < 24 ? 5 : 9);
        end
        for (int episode = 0; episode < 4; episode++)
            stop_inside_block();
        wait_play_done(400);

        // short blocks that end in zeros
        prepare_case("slice_trim_short", 1'b1);
        arm_play();
        for (int episode = 0; episode < 16; episode++) begin
            clk_cycles($urandom_range(30));
            catch_words(9);
        end
        wait_play_done(400);
        $display("INFO longest refusal after a hold, per lane: %0d %0d %0d %0d", release_worst[0], release_worst[1],
                 release_worst[2], release_worst[3]);
    endtask

    // Idle against its definition
    task automatic run_idle();
        int rise;
        power_up();
        prepare_case("slice_catches", 1'b0);
        arm_play();
        for (int episode = 0; episode < 16; episode++) begin
            clk_cycles($urandom_range(30, 2));

            // with the lanes empty idle follows the hold
            drain_lanes();
            clk_cycles($urandom_range(3));
            rise = cycle;
            hold_until_idle("with every lane empty");
            $display("INFO idle seen %0d cycles after the hold", cycle - rise);

            // and stays while nothing moves
            idle_high_cycles = 0;
            clk_cycles(10);
            if (idle_high_cycles < 10)
                fail("idle fell with the hold up and every lane drained");

            // one word on one lane ends it until the hold drops
            limit[episode % LANES] = limit[episode % LANES] + 1;
            clk_cycles(20);
            if (idle !== 1'b0)
                fail($sformatf("idle high with a word caught on lane %0d", episode % LANES));
            release_hold();

            // the hold rises inside blocks, the streams finish them
            drain_lanes();
            resume_streams();
            stop_inside_blocks();
            clk_cycles(8);
            lane_hold = 1'b1;
            clk_cycles($urandom_range(4));
            stop_at_boundaries();
            rise = cycle;
            hold_until_idle("after the streams closed their blocks");
            $display("INFO idle seen %0d cycles after the last word", cycle - rise);

            // a hold of one cycle
            release_hold();
            resume_streams();
            clk_cycles($urandom_range(8, 1));
            lane_hold = 1'b1;
            clk_cycles(1);
            release_hold();
        end
        resume_streams();
        for (int episode = 0; episode < 3; episode++)
            stop_inside_block();
        wait_play_done(400);
    endtask

    task automatic run_scans();
        run_plain("slice_scans");
        prepare_case("slice_trim_blocks", 1'b1);
        play_case();
        prepare_case("slice_trim_neighbours", 1'b1);
        play_case();
        prepare_case("slice_trim_short", 1'b1);
        play_case();
    endtask

    task automatic run_maxlevels();
        run_plain("slice_maxlevels");
        prepare_case("slice_dear", 1'b1);
        play_case();
    endtask

    // Table words written under the hold and only to the lanes that tbl_we
    // names; words written with tbl_we low must change nothing.
    task automatic run_tables();
        run_plain("slice_frame_a");

        hold_until_idle("before the ignored writes");
        for (int a = 0; a < TABLE_WORDS; a++)
            write_word(4'h0, a, {$urandom, $urandom, $urandom, $urandom});
        release_hold();
        play_case();

        prepare_case("slice_frame_b", 1'b1);
        play_case();
        prepare_case("slice_mixed", 1'b1);
        play_case();
        prepare_case("slice_frame_a", 1'b1);
        play_case();
    endtask

    task automatic run_source_gaps();
        power_up();
        strict_ready = 1;
        latency_check = 1;
        gap_percent = 30;
        prepare_case("slice_scans", 1'b0);
        play_case();
        prepare_case("slice_trim_blocks", 1'b1);
        play_case();
        gap_percent = 0;
    endtask

    // Words and rates of the first reset edge still count; after it the
    // bench forgets the play, since every lane restarts empty.
    task automatic core_reset(input int edges);
        rst_n = 1'b0;
        play_active = 0;
        clk_cycles(edges);
        for (int l = 0; l < LANES; l++) begin
            position[l] = 0;
            settled[l] = 0;
            rated[l] = 0;
            release_watch[l] = 0;
            steady_watch[l] = 0;
        end
        rst_n = 1'b1;
        clk_cycles(1);
    endtask

    // Resets in mid-traffic, with words caught and inside blocks; every
    // stream then starts again from its first word.
    task automatic run_core_reset();
        power_up();
        strict_ready = 1;
        latency_check = 1;
        prepare_case("slice_frame_a", 1'b0);
        for (int episode = 0; episode < 6; episode++) begin
            arm_play();
            clk_cycles($urandom_range(500, 20));
            if (episode % 3 == 1) begin
                strict_ready = 0;
                lane_hold = 1'b1;
                clk_cycles($urandom_range(80, 1));
            end
            core_reset(episode % 3 + 1);
            lane_hold = 1'b0;
            strict_ready = 1;
            prepare_case("slice_frame_a", 1'b0);
        end
        play_case();
    endtask

    // Short holds at random while every stream runs with gaps
    task automatic play_hold_pulses(input string name);
        prepare_case(name, 1'b1);
        arm_play();
        while (!play_done()) begin
            clk_cycles($urandom_range(60, 1));
            lane_hold = 1'b1;
            clk_cycles($urandom_range(12, 1));
            release_hold();
        end
        wait_play_done(400);
    endtask

    task automatic run_hold_pulses();
        power_up();
        gap_percent = 10;
        play_hold_pulses("slice_workload");
        play_hold_pulses("slice_trim_workload");
        gap_percent = 0;
    endtask

    // Index of the first full block that starts at or after word p
    function automatic int full_block_from(input int l, input int p);
        int size;
        int b;
        size = 16 << (2 * l);
        b = p > 0 ? word_block[l * MAX_WORDS + p - 1] + 1 : 0;
        while (b < blocks[l]) begin
            p = b > 0 ? block_last[l * MAX_BLOCKS + b - 1] + 1 : 0;
            if (block_last[l * MAX_BLOCKS + b] - p + 1 == size)
                return p;
            b = b + 1;
        end
        return words[l];
    endfunction

    // Every lane empty and held, then a few words of a full block caught on
    // each, and the streams go on without a gap from the cycle after the hold
    // drops until they reach stop.
    task automatic catch_backlog(input int caught, input int stop [LANES]);
        int waited;
        int boundary [LANES];
        hold_until_idle("before the backlog");
        for (int l = 0; l < LANES; l++) begin
            boundary[l] = position[l];
            limit[l] = position[l] + caught;
        end
        waited = 0;
        while (!lanes_at_limit() && waited < WAIT_LIMIT) begin
            @(negedge clk);
            waited = waited + 1;
        end
        clk_cycles(4 + $urandom_range(8));
        if (idle !== 1'b0)
            fail("idle high with words caught under the hold");
        for (int l = 0; l < LANES; l++) begin
            release_caught[l] = position[l] - boundary[l];
            release_watch[l] = 1;
            release_refused[l] = 0;
            steady_watch[l] = 1;
            limit[l] = stop[l];
        end
        release_cycle = cycle;
        release_hold();
    endtask

    task automatic run_backlog();
        int middle [LANES];
        int finish [LANES];
        int waited;
        power_up();
        release_every_lane = 1;
        prepare_case("slice_backlog", 1'b0);
        arm_play();
        for (int l = 0; l < LANES; l++) begin
            limit[l] = 0;
            middle[l] = full_block_from(l, words[l] / 2);
            finish[l] = words[l];
        end

        // first half, then the lanes empty before the second hold
        catch_backlog(3, middle);
        waited = 0;
        while (!lanes_at_limit() && waited < 4 * MAX_WORDS) begin
            @(negedge clk);
            waited = waited + 1;
        end
        $display("INFO first half: refused %0d %0d %0d %0d cycles after the hold, %0d %0d %0d %0d later",
                 release_refused[0], release_refused[1], release_refused[2], release_refused[3],
                 steady_refused[0], steady_refused[1], steady_refused[2], steady_refused[3]);
        for (int l = 0; l < LANES; l++)
            if (release_watch[l])
                end_release_watch(l);
        drain_lanes();

        catch_backlog(3, finish);
        wait_play_done(400);
        $display("INFO whole case: longest refusal after a hold %0d %0d %0d %0d, refusals later %0d %0d %0d %0d",
                 release_worst[0], release_worst[1], release_worst[2], release_worst[3],
                 steady_refused[0], steady_refused[1], steady_refused[2], steady_refused[3]);
    endtask

    // Netlist runs fill every variable at random, so the bench sets its own
    // state before the first edge.
    task automatic clear_state();
        errors = 0;
        cycle = 0;
        checks_on = 0;
        reset_edges = 0;
        hold_1 = 0;
        hold_2 = 0;
        play_active = 0;
        strict_ready = 0;
        latency_check = 0;
        gap_percent = 0;
        idle_high_cycles = 0;
        release_cycle = 0;
        release_every_lane = 0;
        for (int l = 0; l < LANES; l++) begin
            words[l] = 0;
            blocks[l] = 0;
            position[l] = 0;
            settled[l] = 0;
            limit[l] = 0;
            pause_left[l] = 0;
            rated[l] = 0;
            first_transfer[l] = -1;
            last_transfer[l] = -1;
            transfer_count[l] = 0;
            refused_run[l] = 0;
            max_latency[l] = -1;
            release_watch[l] = 0;
            release_refused[l] = 0;
            release_caught[l] = 0;
            release_worst[l] = 0;
            steady_watch[l] = 0;
            steady_refused[l] = 0;
        end
    endtask

    initial begin
        int seed;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("INFO run %s, seed %0d", test_name, seed);
        clear_state();

        case (test_name)
            "workload": run_workload();
            "holds": run_holds();
            "catches": run_catches();
            "idle": run_idle();
            "scans": run_scans();
            "maxlevels": run_maxlevels();
            "tables": run_tables();
            "source_gaps": run_source_gaps();
            "core_reset": run_core_reset();
            "hold_pulses": run_hold_pulses();
            "backlog": run_backlog();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
