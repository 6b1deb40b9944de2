`timescale 1ns / 1ps

// Self-checking top-level testbench of rate_est. A run loads test cases
// written by the reference model, fills the tables over APB, expands a frame,
// plays the level streams and matches every rate word by {slice, tag}.

module rate_est_tb;

    // Sizes and limits
    localparam int STREAMS = 16;
    localparam int MAX_WORDS = 32768;
    localparam int MAX_CANDIDATES = 4096;
    localparam int KEYS = 64;
    localparam int LATENCY_LIMIT = 18;
    localparam int REPORT_LIMIT = 25;
    localparam int RESET_GRACE = 8;
    localparam int APB_TIMEOUT = 2000;
    localparam int REFUSAL_LIMIT_PCLK = 25;
    localparam int RESTART_DELAY = 24;
    localparam int HOLD_EPISODES = 400;
    localparam int TURN_LIMIT = 3;
    localparam int TURN_AHEAD = 3;
    localparam int REFUSAL_AFTER_HOLD = 1;

    // Register map
    localparam logic [11:0] ADDR_STATUS = 12'h000;
    localparam logic [11:0] ADDR_STAGE0 = 12'h010;
    localparam logic [11:0] ADDR_CMD = 12'h020;

    // Opcodes
    localparam logic [2:0] OP_PROB_WRITE = 3'd1;
    localparam logic [2:0] OP_PROB_READ = 3'd2;
    localparam logic [2:0] OP_PARETO_WRITE = 3'd3;
    localparam logic [2:0] OP_PARETO_READ = 3'd4;
    localparam logic [2:0] OP_EXPAND = 3'd5;

    // Rate-ready patterns
    localparam int READY_HIGH = 0;
    localparam int READY_RANDOM = 1;

    // Ports
    logic clk;
    logic rst_n;
    logic [15:0] lvl_valid;
    logic [511:0] lvl_data;
    logic [15:0] lvl_ready;
    logic rate_valid;
    logic [31:0] rate_data;
    logic rate_ready;
    logic pclk;
    logic presetn;
    logic apb_psel;
    logic apb_penable;
    logic apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic apb_pready;
    logic apb_pslverr;
    logic scan_en;
    logic [35:0] scan_in;
    logic [35:0] scan_out;

    rate_est dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .lvl_valid   (lvl_valid),
        .lvl_data    (lvl_data),
        .lvl_ready   (lvl_ready),
        .rate_valid  (rate_valid),
        .rate_data   (rate_data),
        .rate_ready  (rate_ready),
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Run control
    string test_name;
    int errors;
    int cycle;

    // Loaded case
    string case_name;
    int candidates;
    int case_frame;
    int stream_count [STREAMS];
    logic [127:0] case_prob [256];
    logic [63:0] case_pareto [256];
    logic [31:0] case_counts [18];
    logic [31:0] stream_word [STREAMS * MAX_WORDS];
    logic [15:0] stream_cid [STREAMS * MAX_WORDS];
    bit stream_first [STREAMS * MAX_WORDS];
    logic [31:0] expected_rate [MAX_CANDIDATES];
    int words_total [MAX_CANDIDATES];
    int prev_same [MAX_CANDIDATES];
    int next_same [MAX_CANDIDATES];
    int first_of_key [KEYS];

    // What the bench has written into the probability and Pareto tables
    logic [127:0] prob_shadow [256];
    bit prob_known [256];
    logic [63:0] pareto_shadow [256];
    bit pareto_known [256];

    // Play state
    bit play_armed;
    bit play_active;
    bit isolated_mode;
    bit strict_ready;
    int gap_percent;
    int ready_mode;
    int position [STREAMS];
    int pause_left [STREAMS];
    int limit [STREAMS];
    int words_left [MAX_CANDIDATES];
    bit received [MAX_CANDIDATES];
    int last_level_cycle [MAX_CANDIDATES];
    int last_word_cycle [MAX_CANDIDATES];
    bit has_level [MAX_CANDIDATES];
    int head [KEYS];
    int rates_received;
    int isolated_current;
    int max_latency;
    int max_latency_candidate;
    int first_transfer [STREAMS];
    int last_transfer [STREAMS];
    int transfer_count [STREAMS];
    int transfers_total;
    int words_all;
    int ready_stretch;
    bit ready_level;
    int play_goal;
    int play_slack;
    int isolated_gap;
    int isolated_release;

    // Expansion racing a candidate's first word
    bit race_mode;
    logic [31:0] expected_other [MAX_CANDIDATES];
    logic [31:0] received_word [MAX_CANDIDATES];
    int first_cycle [MAX_CANDIDATES];
    bit hold_watch;
    bit hold_seen;
    int hold_cycle;
    int open_at_hold;
    int switch_cycle [256];
    int switch_count;

    // Slices' turns at egress
    bit turn_check;
    int turn_rates;
    int turn_cycle [TURN_AHEAD];
    int turn_passed [4];
    int turn_most;
    int turn_counted;

    // Two words of every stream aimed at an EXPAND's hold
    bit aim_mode;
    int aim_delay;

    // Refusals after a hold
    int expand_commands;
    int expand_holds;
    bit stream_held [STREAMS];
    int refusals_left [STREAMS];
    // These two are zeroed here and not in the main sequence, because the
    // simulator carried that zero into finish_run's report past the run.
    int refusals_after_hold = 0;
    logic [15:0] refused_streams = 16'h0;

    // Monitor state
    bit clk_checks_on;
    bit apb_checks_on;
    bit tables_valid;
    bit expand_pending;
    int reset_edges;
    int preset_edges;
    bit rate_hold_check;
    int stall_cycles;
    int stall_run;
    int stall_longest;
    logic [31:0] rate_held_data;

    // Jobs
    localparam int JOB_LOAD_CASE = 1;
    localparam int JOB_LOAD_TABLES = 2;
    localparam int JOB_ARM_PLAY = 3;
    localparam int JOB_WAIT_PLAY = 4;
    bit job_pending = 1'b0;
    int job_kind;
    string job_name;
    int job_number;

    // APB master state
    realtime apb_edge_time;
    logic [31:0] last_command;
    bit apb_request_pending = 1'b0;
    int apb_request_kind;
    logic apb_request_write;
    logic [11:0] apb_request_address;
    logic [31:0] apb_request_data;
    logic [31:0] apb_response_data;
    logic apb_response_error;
    int apb_response_waits;
    bit apb_response_aborted;
    int apb_access_cycle;

    // Clocks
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

    // The odd start keeps pclk edges away from clk edges and from whole
    // nanoseconds.
    initial begin
        pclk = 1'b0;
        #3.217;
        forever #5.0 pclk = ~pclk;
    end

    // Watchdog
    initial begin
        real watchdog_us;
        watchdog_us = 200.0;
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
        $display("INFO streams refused after a hold: %0d cycles in all, on streams %h", refusals_after_hold,
                 refused_streams);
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

    task automatic job_load_case(input string name);
        string folder;
        int block_words;
        int lane_size;
        int index;
        int c;
        int key;
        int last_of_key [KEYS];

        case_name = name;
        folder = {"build/eco/tests/cases/", name};
        candidates = 0;

        if (!check_file({folder, "/counts.hex"}, 18)) begin
            finish_run();
        end
        $readmemh({folder, "/counts.hex"}, case_counts);
        candidates = case_counts[0];
        case_frame = case_counts[1];
        if (candidates < 1 || candidates > MAX_CANDIDATES || case_frame > 1) begin
            fail($sformatf("case %s: %0d candidates, frame %0d", name, candidates, case_frame));
            finish_run();
        end

        void'(check_file({folder, "/prob.hex"}, 256));
        void'(check_file({folder, "/pareto.hex"}, 256));
        void'(check_file({folder, "/expected.hex"}, candidates));
        $readmemh({folder, "/prob.hex"}, case_prob);
        $readmemh({folder, "/pareto.hex"}, case_pareto);
        $readmemh({folder, "/expected.hex"}, expected_rate, 0, candidates - 1);

        for (int s = 0; s < STREAMS; s++) begin
            stream_count[s] = case_counts[2 + s];
            if (stream_count[s] > MAX_WORDS) begin
                fail($sformatf("case %s: stream %0d has %0d words", name, s, stream_count[s]));
                finish_run();
            end
            if (!check_file($sformatf("%s/stream_%0d.hex", folder, s),
                            stream_count[s] == 0 ? 1 : stream_count[s]))
                stream_count[s] = 0;
            if (!check_file($sformatf("%s/cid_%0d.hex", folder, s),
                            stream_count[s] == 0 ? 1 : stream_count[s]))
                stream_count[s] = 0;
            if (stream_count[s] > 0) begin
                $readmemh($sformatf("%s/stream_%0d.hex", folder, s), stream_word,
                          s * MAX_WORDS, s * MAX_WORDS + stream_count[s] - 1);
                $readmemh($sformatf("%s/cid_%0d.hex", folder, s), stream_cid,
                          s * MAX_WORDS, s * MAX_WORDS + stream_count[s] - 1);
            end
        end

        // Block starts and candidate word counts
        for (int k = 0; k < candidates; k++) begin
            words_total[k] = 0;
            has_level[k] = 0;
        end
        for (int s = 0; s < STREAMS; s++) begin
            lane_size = 16 << (2 * (s % 4));
            block_words = 0;
            for (int p = 0; p < stream_count[s]; p++) begin
                index = s * MAX_WORDS + p;
                c = stream_cid[index];
                stream_first[index] = (block_words == 0);
                block_words = block_words + 1;
                if (stream_word[index][16] || block_words == lane_size)
                    block_words = 0;
                if (c >= candidates) begin
                    fail($sformatf("case %s: stream %0d word %0d names candidate %0d", name, s, p, c));
                    finish_run();
                end
                words_total[c] = words_total[c] + 1;
                if (!stream_word[index][16])
                    has_level[c] = 1;
                if (stream_first[index]) begin
                    if (expected_rate[c][31:30] != s / 4 || expected_rate[c][29:26] != stream_word[index][21:18]
                        || !stream_word[index][22 + s % 4])
                        fail($sformatf("case %s: stream %0d word %0d (candidate %0d) disagrees with expected.hex",
                                       name, s, p, c));
                end
            end
            if (block_words != 0)
                fail($sformatf("case %s: stream %0d ends inside a block", name, s));
        end

        // Candidates that share a slice and tag, in id order
        for (int k = 0; k < KEYS; k++) begin
            first_of_key[k] = -1;
            last_of_key[k] = -1;
        end
        for (int k = 0; k < candidates; k++) begin
            key = expected_rate[k][31:26];
            prev_same[k] = last_of_key[key];
            next_same[k] = -1;
            if (last_of_key[key] >= 0)
                next_same[last_of_key[key]] = k;
            else
                first_of_key[key] = k;
            last_of_key[key] = k;
            if (words_total[k] == 0)
                fail($sformatf("case %s: candidate %0d has no words", name, k));
        end

        $display("INFO case %s: %0d candidates, frame %0d", name, candidates, case_frame);
    endtask

    // Stream player and rate checker. Everything here samples the values
    // from before the edge and drives with nonblocking assignments.

    function automatic bit may_offer(input int s);
        int index;
        int c;
        index = s * MAX_WORDS + position[s];
        c = stream_cid[index];
        if (isolated_mode && (c != isolated_current || cycle < isolated_release))
            return 0;
        if (stream_first[index] && prev_same[c] >= 0 && !received[prev_same[c]])
            return 0;
        if (aim_mode && stream_first[index]
            && !(aim_delay > 0 && cycle - apb_access_cycle >= aim_delay - 3
                 && cycle - apb_access_cycle <= aim_delay - 2))
            return 0;
        if (gap_percent > 0) begin
            if (pause_left[s] > 0) begin
                pause_left[s] = pause_left[s] - 1;
                return 0;
            end
            if ($urandom_range(199) == 0) begin
                pause_left[s] = $urandom_range(80, 10);
                return 0;
            end
            if ($urandom_range(99) < gap_percent)
                return 0;
        end
        return 1;
    endfunction

    function automatic void take_rate(input logic [31:0] word);
        int key;
        int c;
        int latency;
        key = word[31:26];
        if (!play_armed) begin
            fail($sformatf("rate word %h while no case is in play", word));
            return;
        end
        c = head[key];
        if (c < 0) begin
            fail($sformatf("case %s: rate word %h for slice %0d tag %0d, which has no candidate left",
                           case_name, word, word[31:30], word[29:26]));
            return;
        end
        if (words_left[c] != 0) begin
            fail($sformatf("case %s: rate word %h taken as candidate %0d, which still has %0d words unsent",
                           case_name, word, c, words_left[c]));
            return;
        end
        if (race_mode)
            received_word[c] = word;
        else if (word !== expected_rate[c])
            fail($sformatf("case %s: candidate %0d expected %h, received %h", case_name, c,
                           expected_rate[c], word));
        received[c] = 1;
        rates_received = rates_received + 1;
        head[key] = next_same[c];
        latency = cycle - (has_level[c] ? last_level_cycle[c] : last_word_cycle[c]);
        if (latency > max_latency) begin
            max_latency = latency;
            max_latency_candidate = c;
        end
        if (isolated_mode) begin
            if (latency > LATENCY_LIMIT && !race_mode)
                fail($sformatf("case %s: candidate %0d rate left %0d cycles after its last level",
                               case_name, c, latency));
            while (isolated_current < candidates && received[isolated_current])
                isolated_current = isolated_current + 1;
            isolated_release = race_mode ? 32'h7fff_ffff : cycle + isolated_gap;
        end
    endfunction

    // A candidate is certainly complete LATENCY_LIMIT cycles after its last
    // word: its rate would have left by then with egress free, and the sums
    // never wait on egress. The estimator may have chosen up to TURN_AHEAD
    // rates before one reaches the port, one on the port and two behind it,
    // so a rate counts as passing a candidate only if that candidate was
    // certainly complete when the rate TURN_AHEAD places earlier left.
    function automatic void check_turn(input int slice);
        int seen;
        int waiting [4];

        seen = turn_rates >= TURN_AHEAD ? turn_cycle[turn_rates % TURN_AHEAD] : -1;
        turn_cycle[turn_rates % TURN_AHEAD] = cycle;
        turn_rates = turn_rates + 1;

        for (int s = 0; s < 4; s++)
            waiting[s] = -1;
        for (int k = 0; k < candidates; k++) begin
            if (!received[k] && words_left[k] == 0 && seen >= 0 && last_word_cycle[k] + LATENCY_LIMIT <= seen
                && waiting[expected_rate[k][31:30]] < 0)
                waiting[expected_rate[k][31:30]] = k;
        end

        for (int s = 0; s < 4; s++) begin
            if (s == slice) begin
                turn_passed[s] = 0;
            end else if (waiting[s] >= 0) begin
                turn_passed[s] = turn_passed[s] + 1;
                turn_counted = turn_counted + 1;
                if (turn_passed[s] > turn_most)
                    turn_most = turn_passed[s];
                if (turn_passed[s] == TURN_LIMIT + 1)
                    fail($sformatf("case %s: %0d rates of other slices left while slice %0d had candidate %0d complete",
                                   case_name, turn_passed[s], s, waiting[s]));
            end
        end
    endfunction

    always @(posedge clk) begin
        logic [15:0] next_valid;
        logic [511:0] next_data;
        int index;
        int c;

        cycle = cycle + 1;

        // Core reset
        if (!rst_n)
            reset_edges = reset_edges + 1;
        else
            reset_edges = 0;
        if (reset_edges > RESET_GRACE && (lvl_ready !== 16'h0 || rate_valid !== 1'b0))
            fail($sformatf("in core reset lvl_ready is %h and rate_valid %b", lvl_ready, rate_valid));

        // Unknown outputs
        if (clk_checks_on && ($isunknown(lvl_ready) || $isunknown(rate_valid)))
            fail($sformatf("lvl_ready %h or rate_valid %b unknown", lvl_ready, rate_valid));
        if (clk_checks_on && rate_valid === 1'b1 && $isunknown(rate_data))
            fail($sformatf("rate_data %h unknown while valid", rate_data));

        // Lane tables invalid
        if (clk_checks_on && rst_n && !tables_valid && !expand_pending && lvl_ready !== 16'h0)
            fail($sformatf("lvl_ready %h high while the lane tables are invalid", lvl_ready));

        // Start of an expansion's hold, and the candidates then part-sent. This
        // needs lvl_ready high on idle streams, as the design keeps it.
        if (hold_watch && !hold_seen && lvl_ready === 16'h0) begin
            hold_seen = 1;
            hold_cycle = cycle;
            open_at_hold = 0;
            for (int k = 0; k < candidates; k++)
                if (words_left[k] > 0 && words_left[k] < words_total[k])
                    open_at_hold = open_at_hold + 1;
        end

        // Refusals in service. A hold begins in the first cycle of an EXPAND
        // with every lvl_ready low and ends for a stream when its lvl_ready
        // returns. Each stream may then be refused REFUSAL_AFTER_HOLD cycles
        // in all until its next hold, and never otherwise once in service.
        if (!rst_n || (!tables_valid && !expand_pending)) begin
            for (int s = 0; s < STREAMS; s++)
                stream_held[s] = 1;
        end else if (expand_holds != expand_commands && lvl_ready === 16'h0) begin
            expand_holds = expand_commands;
            for (int s = 0; s < STREAMS; s++)
                stream_held[s] = 1;
        end
        for (int s = 0; s < STREAMS; s++) begin
            if (stream_held[s]) begin
                if (rst_n && lvl_ready[s] === 1'b1) begin
                    stream_held[s] = 0;
                    refusals_left[s] = REFUSAL_AFTER_HOLD;
                end
            end else if (play_active && lvl_valid[s] && lvl_ready[s] !== 1'b1) begin
                if (refusals_left[s] > 0) begin
                    refusals_left[s] = refusals_left[s] - 1;
                    refusals_after_hold = refusals_after_hold + 1;
                    refused_streams[s] = 1'b1;
                end else begin
                    fail($sformatf("stream %0d refused word %0d, past the %0d refusal cycle that a hold allows",
                                   s, position[s], REFUSAL_AFTER_HOLD));
                end
            end
        end

        // Rate word held until taken
        if (rate_hold_check && rst_n && reset_edges == 0) begin
            if (rate_valid !== 1'b1)
                fail($sformatf("rate_valid fell before word %h was taken", rate_held_data));
            else if (rate_data !== rate_held_data)
                fail($sformatf("rate_data changed from %h to %h before it was taken", rate_held_data,
                               rate_data));
        end
        rate_hold_check = rst_n && rate_valid === 1'b1 && !rate_ready;
        if (rate_hold_check) begin
            stall_cycles = stall_cycles + 1;
            stall_run = stall_run + 1;
            if (stall_run > stall_longest)
                stall_longest = stall_run;
        end else begin
            stall_run = 0;
        end
        rate_held_data = rate_data;

        // Stream transfers
        for (int s = 0; s < STREAMS; s++) begin
            if (play_active && lvl_valid[s] && lvl_ready[s] === 1'b1) begin
                index = s * MAX_WORDS + position[s];
                c = stream_cid[index];
                if (words_left[c] == words_total[c])
                    first_cycle[c] = cycle;
                words_left[c] = words_left[c] - 1;
                last_word_cycle[c] = cycle;
                if (!stream_word[index][16])
                    last_level_cycle[c] = cycle;
                if (first_transfer[s] < 0)
                    first_transfer[s] = cycle;
                last_transfer[s] = cycle;
                transfer_count[s] = transfer_count[s] + 1;
                transfers_total = transfers_total + 1;
                position[s] = position[s] + 1;
            end else if (strict_ready && play_active && lvl_valid[s] && first_transfer[s] >= 0) begin
                fail($sformatf("stream %0d refused word %0d while in service", s, position[s]));
            end
        end

        // Rates, once the first reset has acted
        if (clk_checks_on && rst_n && rate_valid === 1'b1 && rate_ready) begin
            take_rate(rate_data);
            if (turn_check && play_armed)
                check_turn(rate_data[31:30]);
        end

        // Next words
        next_valid = 16'h0;
        next_data = lvl_data;
        for (int s = 0; s < STREAMS; s++) begin
            if (!play_active) begin
                next_valid[s] = 1'b0;
            end else if (lvl_valid[s] && lvl_ready[s] !== 1'b1) begin
                next_valid[s] = 1'b1;
            end else if (position[s] < limit[s] && may_offer(s)) begin
                next_valid[s] = 1'b1;
                next_data[32 * s +: 32] = stream_word[s * MAX_WORDS + position[s]];
            end
        end
        lvl_valid <= next_valid;
        lvl_data <= next_data;

        // Egress back-pressure, in stretches of random, high and long low
        if (ready_mode == READY_RANDOM) begin
            if (ready_stretch == 0) begin
                case ($urandom_range(9))
                    0: begin
                        ready_level = 1'b0;
                        ready_stretch = $urandom_range(400, 60);
                    end
                    1, 2: begin
                        ready_level = 1'b1;
                        ready_stretch = $urandom_range(60, 1);
                    end
                    default: begin
                        ready_level = 1'($urandom_range(1));
                        ready_stretch = $urandom_range(3, 1);
                    end
                endcase
            end
            ready_stretch = ready_stretch - 1;
            rate_ready <= ready_level;
        end else begin
            rate_ready <= 1'b1;
        end
    end

    // APB monitor
    always @(posedge pclk) begin
        if (!presetn)
            preset_edges = preset_edges + 1;
        else
            preset_edges = 0;
        if (preset_edges > 2 && apb_pready !== 1'b0)
            fail("apb_pready is not low while presetn is low");
        if (apb_checks_on && presetn && preset_edges == 0) begin
            if ($isunknown(apb_pready) || $isunknown(apb_pslverr))
                fail($sformatf("apb_pready %b or apb_pslverr %b unknown", apb_pready, apb_pslverr));
            if (apb_pready === 1'b1 && !(apb_psel && apb_penable))
                fail("apb_pready high outside an access phase");
            if (apb_pslverr === 1'b1 && !(apb_psel && apb_penable && apb_pready === 1'b1))
                fail("apb_pslverr high outside the last cycle of an access");
        end
    end

    // Clock-domain waits

    task automatic clk_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic pclk_cycles(input int count);
        repeat (count) @(negedge pclk);
    endtask

    // APB master. A single process runs every access, and the tasks below
    // only post to it: the simulator copies a task into each place that calls
    // it, and the protocol code copied a thousand times took most of the build.

    task automatic apb_align();
        apb_request_kind = 2;
        apb_request_pending = 1;
        wait (!apb_request_pending);
    endtask

    task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                                output logic [31:0] read_data, output logic error, output int waits,
                                output bit aborted);
        apb_request_kind = 1;
        apb_request_write = write;
        apb_request_address = address;
        apb_request_data = write_data;
        apb_request_pending = 1;
        wait (!apb_request_pending);
        read_data = apb_response_data;
        error = apb_response_error;
        waits = apb_response_waits;
        aborted = apb_response_aborted;
    endtask

    // The master samples at the pclk edge and drives 1 ns after it. Driving at
    // the edge itself races the design's flops in the simulator, which resumes
    // a waiting process ahead of them. An access that follows at once starts
    // in the same step, so back-to-back accesses have no idle cycle.
    initial begin : apb_engine
        forever begin
            wait (apb_request_pending);
            if (apb_request_kind == 2) begin
                @(posedge pclk);
                #1.0;
            end else begin
                if ($realtime != apb_edge_time) begin
                    @(posedge pclk);
                    #1.0;
                end
                apb_psel = 1'b1;
                apb_penable = 1'b0;
                apb_pwrite = apb_request_write;
                apb_paddr = apb_request_address;
                apb_pwdata = apb_request_data;
                apb_response_waits = 0;
                apb_response_aborted = 0;
                apb_response_data = 32'h0;
                apb_response_error = 1'b0;
                @(posedge pclk);
                if (!presetn)
                    apb_response_aborted = 1;
                #1.0;
                apb_penable = 1'b1;
                apb_access_cycle = -1;
                while (!apb_response_aborted) begin
                    @(posedge pclk);
                    if (apb_access_cycle < 0)
                        apb_access_cycle = cycle;
                    if (!presetn) begin
                        apb_response_aborted = 1;
                    end else if (apb_pready === 1'b1) begin
                        apb_response_data = apb_prdata;
                        apb_response_error = apb_pslverr;
                        break;
                    end else begin
                        apb_response_waits = apb_response_waits + 1;
                        if (apb_response_waits >= APB_TIMEOUT) begin
                            fail($sformatf("APB access to %h hung for %0d cycles", apb_request_address,
                                           apb_response_waits));
                            apb_response_aborted = 1;
                        end
                    end
                end
                #1.0;
                apb_psel = 1'b0;
                apb_penable = 1'b0;
            end
            apb_edge_time = $realtime;
            apb_request_pending = 0;
        end
    end

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error,
                             input bit register_access);
        logic [31:0] unused;
        logic error;
        int waits;
        bit aborted;
        apb_transfer(1'b1, address, data, unused, error, waits, aborted);
        if (aborted)
            fail($sformatf("APB write to %h aborted", address));
        else if (error !== expect_error)
            fail($sformatf("APB write %h to %h ended with pslverr %b", data, address, error));
        else if (register_access && waits != 0)
            fail($sformatf("APB write to %h took %0d wait states", address, waits));
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error,
                            input bit register_access);
        logic error;
        int waits;
        bit aborted;
        apb_transfer(1'b0, address, 32'h0, data, error, waits, aborted);
        if (aborted)
            fail($sformatf("APB read of %h aborted", address));
        else if (error !== expect_error)
            fail($sformatf("APB read of %h ended with pslverr %b", address, error));
        else if (register_access && waits != 0)
            fail($sformatf("APB read of %h took %0d wait states", address, waits));
        if (!aborted && error === 1'b1 && data !== 32'h0)
            fail($sformatf("APB read of %h ended in error with data %h", address, data));
        if (!aborted && error === 1'b0 && $isunknown(data))
            fail($sformatf("APB read of %h returned %h", address, data));
    endtask

    task automatic write_stage(input logic [127:0] value, input int registers, input bit register_access);
        for (int i = 0; i < registers; i++)
            apb_write(ADDR_STAGE0 + 12'(4 * i), value[32 * i +: 32], 1'b0, register_access);
    endtask

    task automatic read_stage(output logic [127:0] value);
        logic [31:0] part;
        for (int i = 0; i < 4; i++) begin
            apb_read(ADDR_STAGE0 + 12'(4 * i), part, 1'b0, 1'b1);
            value[32 * i +: 32] = part;
        end
    endtask

    task automatic command(input logic [2:0] opcode, input int address, output logic error, output int waits,
                           output bit aborted);
        logic [31:0] unused;
        logic [31:0] word;
        word = {16'h0, 8'(address), 5'h0, opcode};
        if (opcode == OP_EXPAND)
            expand_commands = expand_commands + 1;
        apb_transfer(1'b1, ADDR_CMD, word, unused, error, waits, aborted);
        expand_holds = expand_commands;
        if (!aborted && error === 1'b0)
            last_command = word;
    endtask

    task automatic command_ok(input logic [2:0] opcode, input int address);
        logic error;
        int waits;
        bit aborted;
        command(opcode, address, error, waits, aborted);
        if (aborted || error !== 1'b0)
            fail($sformatf("command %0d at %h ended with pslverr %b%s", opcode, address, error,
                           aborted ? ", aborted" : ""));
    endtask

    task automatic prob_write(input int address, input logic [127:0] word);
        write_stage(word, 4, 1'b1);
        command_ok(OP_PROB_WRITE, address);
        prob_shadow[address] = word;
        prob_known[address] = 1;
    endtask

    task automatic prob_read(input int address, output logic [127:0] word);
        command_ok(OP_PROB_READ, address);
        read_stage(word);
    endtask

    task automatic pareto_write(input int address, input logic [63:0] word);
        write_stage({64'h0, word}, 2, 1'b1);
        command_ok(OP_PARETO_WRITE, address);
        pareto_shadow[address] = word;
        pareto_known[address] = 1;
    endtask

    task automatic pareto_read(input int address, output logic [127:0] word);
        command_ok(OP_PARETO_READ, address);
        read_stage(word);
    endtask

    task automatic check_prob(input int address);
        logic [127:0] word;
        prob_read(address, word);
        if (word !== prob_shadow[address])
            fail($sformatf("probability word %0d reads %h, written %h", address, word, prob_shadow[address]));
    endtask

    task automatic check_pareto(input int address);
        logic [127:0] word;
        pareto_read(address, word);
        if (word !== {64'h0, pareto_shadow[address]})
            fail($sformatf("Pareto word %0d reads %h, written %h", address, word, pareto_shadow[address]));
    endtask

    // STATUS lags the core by a few pclk cycles, so we poll it for a while.
    task automatic expect_status(input logic [2:0] value, input logic [2:0] mask);
        logic [31:0] status;
        int tries;
        tries = 0;
        do begin
            apb_read(ADDR_STATUS, status, 1'b0, 1'b1);
            if (status[31:3] !== 29'h0)
                fail($sformatf("STATUS reads %h", status));
            tries = tries + 1;
        end while ((status[2:0] & mask) !== (value & mask) && tries < 12);
        if ((status[2:0] & mask) !== (value & mask))
            fail($sformatf("STATUS reads %h, expected %b under mask %b", status, value, mask));
    endtask

    // Table loading, limited to the words that expansion of one frame reads

    task automatic job_load_tables(input int frame);
        bit needed [256];
        int address;
        int p2;
        int first_row;
        int last_row;
        int written;

        written = 0;
        for (int w = 0; w < 128; w++) begin
            address = frame * 128 + w;
            if (!prob_known[address] || prob_shadow[address] !== case_prob[address]) begin
                prob_write(address, case_prob[address]);
                written = written + 1;
            end
        end

        for (int r = 0; r < 256; r++)
            needed[r] = 0;
        for (int i = 0; i < 576; i++) begin
            p2 = case_prob[frame * 128 + (i / 36) * 8 + (i % 36) / 5][8 * (3 * (i % 36 % 5) + 2) +: 8];
            if (p2 == 0)
                p2 = 1;
            needed[p2 - 1] = 1;
        end
        first_row = -1;
        last_row = -1;
        for (int r = 0; r < 255; r++) begin
            if (needed[r]) begin
                if (first_row < 0)
                    first_row = r;
                last_row = r;
                if (!pareto_known[r] || pareto_shadow[r] !== case_pareto[r]) begin
                    pareto_write(r, case_pareto[r]);
                    written = written + 1;
                end
            end
        end

        check_prob(frame * 128);
        check_prob(frame * 128 + 127);
        check_pareto(first_row);
        check_pareto(last_row);
        $display("INFO tables for case %s frame %0d: %0d words written", case_name, frame, written);
    endtask

    // Jobs. Case loading, table loading and play control run in this one
    // process, for the same reason as the APB master.
    task automatic run_job(input int kind, input string name, input int number);
        job_kind = kind;
        job_name = name;
        job_number = number;
        job_pending = 1;
        wait (!job_pending);
    endtask

    task automatic load_case(input string name);
        run_job(JOB_LOAD_CASE, name, 0);
    endtask

    task automatic load_tables(input int frame);
        run_job(JOB_LOAD_TABLES, "", frame);
    endtask

    task automatic arm_play();
        run_job(JOB_ARM_PLAY, "", 0);
    endtask

    task automatic wait_play_done();
        run_job(JOB_WAIT_PLAY, "", 0);
    endtask

    initial begin : job_runner
        forever begin
            wait (job_pending);
            case (job_kind)
                JOB_LOAD_CASE: job_load_case(job_name);
                JOB_LOAD_TABLES: job_load_tables(job_number);
                JOB_ARM_PLAY: job_arm_play();
                JOB_WAIT_PLAY: job_wait_play();
                default: fail($sformatf("unknown job %0d", job_kind));
            endcase
            job_pending = 0;
        end
    end

    // Expansion

    task automatic expand(input int frame, input bit expect_ok, output int waits);
        logic error;
        bit aborted;
        expand_pending = 1;
        command(OP_EXPAND, frame, error, waits, aborted);
        expand_pending = 0;
        if (aborted) begin
            fail($sformatf("EXPAND of frame %0d aborted", frame));
        end else if (expect_ok && error !== 1'b0) begin
            fail($sformatf("EXPAND of frame %0d ended with pslverr %b after %0d wait states", frame, error,
                           waits));
        end else if (!expect_ok && error !== 1'b1) begin
            fail($sformatf("EXPAND of frame %0d was taken, refusal expected", frame));
        end
        if (!aborted && error === 1'b0)
            tables_valid = 1;
    endtask

    task automatic expand_ok(input int frame);
        int waits;
        expand(frame, 1'b1, waits);
        expect_status({frame[0], 2'b10}, 3'b111);
    endtask

    task automatic prepare_case(input string name);
        load_case(name);
        load_tables(case_frame);
        expand_ok(case_frame);
    endtask

    // Playing a case

    task automatic job_arm_play();
        @(negedge clk);
        for (int s = 0; s < STREAMS; s++) begin
            position[s] = 0;
            pause_left[s] = 0;
            limit[s] = stream_count[s];
            first_transfer[s] = -1;
            last_transfer[s] = -1;
            transfer_count[s] = 0;
        end
        for (int k = 0; k < candidates; k++) begin
            words_left[k] = words_total[k];
            received[k] = 0;
            first_cycle[k] = -1;
            last_level_cycle[k] = -1;
            last_word_cycle[k] = -1;
        end
        for (int k = 0; k < KEYS; k++)
            head[k] = first_of_key[k];
        turn_rates = 0;
        for (int s = 0; s < 4; s++)
            turn_passed[s] = 0;
        rates_received = 0;
        play_goal = candidates;
        isolated_release = 0;
        transfers_total = 0;
        words_all = 0;
        for (int s = 0; s < STREAMS; s++)
            words_all = words_all + stream_count[s];
        isolated_current = 0;
        max_latency = -1;
        max_latency_candidate = -1;
        play_armed = 1;
        play_active = 1;
    endtask

    function automatic bit streams_done();
        for (int s = 0; s < STREAMS; s++)
            if (position[s] < limit[s])
                return 0;
        return 1;
    endfunction

    // The time limit allows four cycles a word on the longest stream, or on
    // all streams together when candidates go one at a time.
    task automatic job_wait_play();
        int waited;
        int shown;
        int limit_cycles;
        limit_cycles = 0;
        for (int s = 0; s < STREAMS; s++)
            if (4 * stream_count[s] > limit_cycles)
                limit_cycles = 4 * stream_count[s];
        if (isolated_mode)
            limit_cycles = 2 * words_all + 40 * candidates + 800 * switch_count;
        limit_cycles = limit_cycles + play_slack;
        waited = 0;
        while (!(streams_done() && rates_received == play_goal) && waited < limit_cycles) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (waited >= limit_cycles) begin
            fail($sformatf("case %s not finished after %0d cycles: %0d of %0d rates", case_name, limit_cycles,
                           rates_received, play_goal));
            for (int s = 0; s < STREAMS; s++)
                if (position[s] < limit[s])
                    fail($sformatf("stream %0d stopped at word %0d of %0d", s, position[s], limit[s]));
            shown = 0;
            for (int k = 0; k < play_goal && shown < 8; k++) begin
                if (!received[k]) begin
                    fail($sformatf("candidate %0d (%h) has no rate, %0d words unsent", k, expected_rate[k],
                                   words_left[k]));
                    shown = shown + 1;
                end
            end
        end
        clk_cycles(40);
        play_active = 0;
        $display("INFO case %s played in %0d cycles: %0d rates, %0d words", case_name, waited, rates_received,
                 transfers_total);
    endtask

    task automatic play_case();
        arm_play();
        wait_play_done();
    endtask

    // Resets

    task automatic power_up();
        rst_n = 1'b0;
        presetn = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'h0;
        apb_pwdata = 32'h0;
        lvl_valid = 16'h0;
        lvl_data = 512'h0;
        rate_ready = 1'b1;
        scan_en = 1'b0;
        scan_in = 36'h0;
        pclk_cycles(4);
        #1.313;
        presetn = 1'b1;
        clk_cycles(7);
        #0.171;
        rst_n = 1'b1;
        clk_checks_on = 1;
        apb_checks_on = 1;
        expect_status(3'b000, 3'b011);
    endtask

    task automatic core_reset_begin();
        @(negedge clk);
        #0.211;
        rst_n = 1'b0;
        play_active = 0;
        tables_valid = 0;
    endtask

    task automatic core_reset_end();
        #0.137;
        rst_n = 1'b1;
    endtask

    // Runs

    task automatic run_plain(input string name);
        power_up();
        prepare_case(name);
        play_case();
    endtask

    // Lowest share of cycles with a transfer over the busy streams, in
    // hundredths of a percent, or -1 if no stream moved
    function automatic int lowest_share();
        int lowest;
        int share;
        lowest = -1;
        for (int s = 0; s < STREAMS; s++) begin
            if (transfer_count[s] > 0) begin
                share = int'((longint'(transfer_count[s]) * 10000) / (last_transfer[s] - first_transfer[s] + 1));
                $display("INFO case %s stream %0d: %0d words in %0d cycles", case_name, s, transfer_count[s],
                         last_transfer[s] - first_transfer[s] + 1);
                if (lowest < 0 || share < lowest)
                    lowest = share;
            end
        end
        if (lowest < 0)
            fail($sformatf("case %s: no stream transferred a word", case_name));
        return lowest;
    endfunction

    task automatic run_workload();
        int lowest;
        int trailing;
        power_up();
        prepare_case("workload");
        play_case();
        lowest = lowest_share();

        prepare_case("trim_workload");
        play_case();
        trailing = lowest_share();
        if (lowest >= 0 && trailing >= 0) begin
            $display("INFO lowest occupancy %0d.%02d%% in workload, %0d.%02d%% in trim_workload", lowest / 100,
                     lowest % 100, trailing / 100, trailing % 100);
            if (trailing < lowest)
                lowest = trailing;
            $display("FIGURE lane_occupancy_pct %0d.%02d", lowest / 100, lowest % 100);
        end
    endtask

    task automatic play_isolated(input string name);
        load_case(name);
        for (int s = 0; s < STREAMS; s++)
            for (int p = 1; p < stream_count[s]; p++)
                if (stream_cid[s * MAX_WORDS + p] < stream_cid[s * MAX_WORDS + p - 1])
                    fail($sformatf("case %s: stream %0d goes back to candidate %0d at word %0d", name, s,
                                   stream_cid[s * MAX_WORDS + p], p));
        load_tables(case_frame);
        expand_ok(case_frame);
        isolated_mode = 1;
        play_case();
        isolated_mode = 0;
        if (max_latency < 0)
            fail($sformatf("case %s: no latency measured", name));
        $display("INFO case %s: largest latency %0d cycles, from candidate %0d", name, max_latency,
                 max_latency_candidate);
    endtask

    task automatic run_isolated();
        int latency;
        power_up();
        play_isolated("isolated");
        latency = max_latency;
        play_isolated("trim_isolated");
        if (max_latency > latency)
            latency = max_latency;
        if (latency >= 0)
            $display("FIGURE rate_latency_cycles %0d", latency);
    endtask

    task automatic run_backpressure();
        ready_mode = READY_RANDOM;
        turn_check = 1;
        run_plain("backpressure");

        // Slice 0 of this case waits for each of its rates through the stalls,
        // so the case takes far longer than its streams' lengths suggest.
        prepare_case("turns");
        play_slack = 20000;
        play_case();
        play_slack = 2000;
        turn_check = 0;

        ready_mode = READY_HIGH;
        $display("INFO rate words waited %0d cycles in all, %0d at most in one stretch", stall_cycles,
                 stall_longest);
        if (stall_longest < 60)
            fail($sformatf("egress never waited long: %0d cycles at most", stall_longest));
        $display("INFO %0d rates passed a complete candidate of another slice, at most %0d before its own",
                 turn_counted, turn_most);
    endtask

    task automatic run_neighbours();
        run_plain("neighbours");
        prepare_case("trim_neighbours");
        play_case();
        prepare_case("trim_blocks");
        play_case();
    endtask

    task automatic run_source_gaps();
        gap_percent = 30;
        ready_mode = READY_RANDOM;
        run_plain("neighbours");
        prepare_case("trim_blocks");
        play_case();
        gap_percent = 0;
        ready_mode = READY_HIGH;
    endtask

    // Every stream stops between two candidates, and all restart a few
    // cycles before the hold of an expansion of the same frame, so that their
    // first words meet the hold on the way in and wait in the lanes.
    task automatic run_maxlevels();
        int first_part;
        int start;
        int waits;
        logic error;
        bit aborted;

        power_up();
        prepare_case("maxlevels");
        arm_play();
        first_part = 0;
        for (int s = 0; s < STREAMS; s++) begin
            limit[s] = 0;
            while (limit[s] < stream_count[s]
                   && stream_cid[s * MAX_WORDS + limit[s]] == stream_cid[s * MAX_WORDS])
                limit[s] = limit[s] + 1;
            if (stream_count[s] > 0)
                first_part = first_part + 1;
        end
        play_goal = first_part;
        while (!(streams_done() && rates_received == first_part))
            @(negedge clk);

        apb_align();
        start = cycle;
        fork
            begin
                hold_seen = 0;
                hold_watch = 1;
                expand_pending = 1;
                command(OP_EXPAND, case_frame, error, waits, aborted);
                expand_pending = 0;
                hold_watch = 0;
            end
            begin
                clk_cycles(RESTART_DELAY);
                for (int s = 0; s < STREAMS; s++)
                    limit[s] = stream_count[s];
                play_goal = candidates;
            end
        join
        if (aborted)
            fail("EXPAND at the restart aborted");
        else if (error === 1'b0 && open_at_hold > 0)
            fail($sformatf("EXPAND taken while %0d candidates were part-sent", open_at_hold));
        $display("INFO streams restarted %0d cycles and the hold began %0d cycles after the EXPAND, pslverr %b",
                 RESTART_DELAY, hold_cycle - start, error);
        wait_play_done();

        prepare_case("saturate");
        play_case();
    endtask

    task automatic run_eob_one();
        strict_ready = 1;
        run_plain("eob_one");
        prepare_case("trim_short");
        play_case();
        strict_ready = 0;
    endtask

    // Picks a word inside a block, well into the longest stream, so that a
    // sender stopped there leaves its block open.
    function automatic int longest_stream();
        int best;
        best = 0;
        for (int s = 1; s < STREAMS; s++)
            if (stream_count[s] > stream_count[best])
                best = s;
        return best;
    endfunction

    function automatic int mid_block_word(input int s);
        for (int p = stream_count[s] / 2; p < stream_count[s]; p++)
            if (!stream_first[s * MAX_WORDS + p])
                return p;
        return -1;
    endfunction

    task automatic run_expansion();
        int waits;
        int paused;
        int stop;
        int moved;
        realtime started;
        logic [127:0] word;

        power_up();

        // Frame 0 expanded, then its first word of every group overwritten
        // and frame 1 written while the streams run
        prepare_case("frame_a");
        if (case_frame != 0)
            fail("case frame_a does not use frame 0");
        for (int g = 0; g < 16; g++) begin
            word = case_prob[8 * g] ^ case_prob[128 + 8 * g];
            prob_write(8 * g, word == 128'h0 ? ~case_prob[8 * g] : case_prob[128 + 8 * g]);
        end
        arm_play();
        load_tables(1);
        wait_play_done();

        // Refusals while every lane turns over blocks of one or two words, so
        // that the hold meets first words and block ends on every lane
        load_case("eob_one");
        if (case_frame != 0)
            fail("case eob_one does not use frame 0");
        arm_play();
        clk_cycles(30);
        for (int i = 0; i < 3; i++) begin
            expand(1, 1'b0, waits);
            clk_cycles(5 + 11 * i);
        end
        wait_play_done();
        expect_status(3'b010, 3'b111);

        // The same with blocks that end in zeros
        load_case("trim_short");
        if (case_frame != 0)
            fail("case trim_short does not use frame 0");
        arm_play();
        clk_cycles(30);
        for (int i = 0; i < 3; i++) begin
            expand(1, 1'b0, waits);
            clk_cycles(5 + 11 * i);
        end
        wait_play_done();
        expect_status(3'b010, 3'b111);

        // Frame 1 between candidates
        expand_ok(1);
        load_case("frame_b");
        if (case_frame != 1)
            fail("case frame_b does not use frame 1");
        load_tables(1);
        load_tables(0);
        play_case();

        // Expansion refused in mid-traffic
        arm_play();
        clk_cycles(150);
        expand(0, 1'b0, waits);
        $display("INFO EXPAND refused in mid-traffic after %0d wait states", waits);
        wait_play_done();
        expect_status(3'b110, 3'b111);

        // Expansion refused with a sender stopped inside a block
        paused = longest_stream();
        stop = mid_block_word(paused);
        if (stop < 0) begin
            fail($sformatf("case %s: no word inside a block in stream %0d", case_name, paused));
        end else begin
            arm_play();
            @(negedge clk);
            limit[paused] = stop;
            do begin
                moved = transfers_total;
                clk_cycles(100);
            end while (transfers_total != moved || position[paused] < stop);
            started = $realtime;
            expand(0, 1'b0, waits);
            if (waits > REFUSAL_LIMIT_PCLK)
                fail($sformatf("EXPAND with an open block took %0d wait states", waits));
            $display("INFO EXPAND refused with stream %0d stopped at word %0d after %0d wait states (%0.1f ns)",
                     paused, stop, waits, $realtime - started);
            @(negedge clk);
            limit[paused] = stream_count[paused];
            wait_play_done();
            expect_status(3'b110, 3'b111);
        end

        run_expansion_race();
    endtask

    // Candidates go one at a time, and after each rate an expansion of the
    // other frame races the next candidate's first word, which follows after
    // a gap of 14 to 44 cycles. The hold starts about 30 cycles after the
    // rate. An expansion may be taken only if no candidate
    // is part-sent when the hold starts, and every rate must come from the
    // frame in force when its candidate's first word went in.
    task automatic run_expansion_race();
        localparam int RACE_CANDIDATES = 40;
        int frame;
        int waits;
        int taken;
        int refused;
        int start;
        int f;
        logic [31:0] expected;
        logic error;
        bit aborted;

        load_case("frame_a");
        for (int k = 0; k < candidates; k++)
            expected_other[k] = expected_rate[k];
        load_case("frame_b");
        frame = 1;
        taken = 0;
        refused = 0;

        isolated_mode = 1;
        race_mode = 1;
        switch_count = 0;
        arm_play();
        play_goal = RACE_CANDIDATES;
        for (int s = 0; s < STREAMS; s++) begin
            limit[s] = 0;
            while (limit[s] < stream_count[s] && stream_cid[s * MAX_WORDS + limit[s]] < RACE_CANDIDATES)
                limit[s] = limit[s] + 1;
        end

        for (int k = 0; k < RACE_CANDIDATES - 1; k++) begin
            isolated_gap = 14 + (7 * k) % 31;
            while (rates_received <= k)
                @(negedge clk);
            isolated_release = cycle + isolated_gap;
            hold_seen = 0;
            hold_watch = 1;
            expand_pending = 1;
            start = cycle;
            command(OP_EXPAND, 1 - frame, error, waits, aborted);
            expand_pending = 0;
            hold_watch = 0;
            if (aborted) begin
                fail("EXPAND racing a first word aborted");
            end else if (error === 1'b0) begin
                if (open_at_hold > 0)
                    fail($sformatf("EXPAND of frame %0d taken while %0d candidates were part-sent", 1 - frame,
                                   open_at_hold));
                switch_cycle[switch_count] = hold_seen ? hold_cycle : start;
                switch_count = switch_count + 1;
                frame = 1 - frame;
                taken = taken + 1;
            end else begin
                refused = refused + 1;
            end
        end
        wait_play_done();
        isolated_mode = 0;
        race_mode = 0;
        isolated_gap = 0;

        for (int k = 0; k < RACE_CANDIDATES; k++) begin
            f = 1;
            for (int i = 0; i < switch_count; i++)
                if (switch_cycle[i] <= first_cycle[k])
                    f = 1 - f;
            expected = f == 1 ? expected_rate[k] : expected_other[k];
            if (received[k] && received_word[k] !== expected)
                fail($sformatf("case %s: candidate %0d after %0d expansions expected %h (frame %0d), received %h",
                               case_name, k, switch_count, expected, f, received_word[k]));
        end
        expect_status({frame[0], 2'b10}, 3'b111);
        $display("INFO expansions racing first words: %0d taken, %0d refused", taken, refused);
    endtask

    // Every stream waits at a block start, and its next two words cross the
    // pins on the last two edges before lvl_ready falls for an EXPAND, so that
    // the lanes hold first words in their queues and level buffers until the
    // EXPAND fails. The aim is the delay from the access phase of the EXPAND
    // to the fall of lvl_ready, measured in the episode before; the first
    // episode has no words to hold and expands the case's own frame.
    task automatic run_hold_aim();
        int episodes;
        int on_aim;
        int taken;
        int waits;
        int delay;
        logic error;
        bit aborted;

        prepare_case("holds");
        aim_mode = 1;
        aim_delay = 0;
        episodes = 0;
        on_aim = 0;
        taken = 0;
        arm_play();
        while (!streams_done() && episodes < HOLD_EPISODES) begin
            pclk_cycles(4);
            apb_align();
            hold_seen = 0;
            hold_watch = 1;
            expand_pending = 1;
            command(OP_EXPAND, case_frame, error, waits, aborted);
            expand_pending = 0;
            hold_watch = 0;
            if (aborted) begin
                fail("EXPAND aimed at held words aborted");
            end else if (error === 1'b0) begin
                taken = taken + 1;
                if (open_at_hold > 0)
                    fail($sformatf("EXPAND taken while %0d candidates were part-sent", open_at_hold));
            end
            if (hold_seen) begin
                delay = hold_cycle - apb_access_cycle;
                if (delay == aim_delay)
                    on_aim = on_aim + 1;
                aim_delay = delay;
            end
            episodes = episodes + 1;
        end
        aim_mode = 0;
        wait_play_done();
        expect_status({case_frame[0], 2'b10}, 3'b111);
        $display("INFO %0d EXPANDs aimed at held words, %0d on aim, %0d taken, lvl_ready %0d cycles after the access",
                 episodes, on_aim, taken, aim_delay);
    endtask

    task automatic run_fields();
        run_plain("fields");
        run_hold_aim();
    endtask

    task automatic run_core_reset();
        logic [127:0] stage_old;
        logic [127:0] stage_new;
        logic error;
        int waits;
        bit aborted;

        power_up();
        prepare_case("frame_a");

        // Reset in mid-traffic while the APB is idle
        arm_play();
        while (transfers_total < words_all / 3)
            @(negedge clk);
        core_reset_begin();
        $display("INFO core reset after %0d of %0d words and %0d of %0d rates", transfers_total, words_all,
                 rates_received, candidates);
        expect_status(3'b001, 3'b011);
        read_stage(stage_old);
        command(OP_PARETO_READ, 0, error, waits, aborted);
        if (aborted || error !== 1'b1)
            fail($sformatf("PARETO_READ while STATUS shows the core in reset ended with pslverr %b", error));
        read_stage(stage_new);
        if (stage_new !== stage_old)
            fail($sformatf("refused PARETO_READ changed STAGE from %h to %h", stage_old, stage_new));
        clk_cycles(20);
        arm_play();
        clk_cycles(3);
        core_reset_end();

        // Command in the first pclk cycle after the reset
        apb_align();
        command(OP_PROB_READ, case_frame * 128 + 1, error, waits, aborted);
        if (aborted || error !== 1'b1)
            fail($sformatf("PROB_READ in the first pclk cycle after the core reset ended with pslverr %b", error));
        read_stage(stage_new);
        if (stage_new !== stage_old)
            fail($sformatf("refused PROB_READ changed STAGE from %h to %h", stage_old, stage_new));
        expect_status(3'b000, 3'b011);
        clk_cycles(100);
        if (transfers_total != 0)
            fail($sformatf("%0d stream words taken before the tables were expanded", transfers_total));
        expand_ok(case_frame);
        wait_play_done();

        // Reset while an expansion waits on the APB
        fork
            begin
                expand_pending = 1;
                command(OP_EXPAND, case_frame, error, waits, aborted);
                expand_pending = 0;
                if (aborted || error !== 1'b1)
                    fail($sformatf("EXPAND cut by a core reset ended with pslverr %b", error));
            end
            begin
                clk_cycles(200);
                core_reset_begin();
                clk_cycles(60);
                core_reset_end();
            end
        join
        expect_status(3'b000, 3'b011);

        // Commands that start 0 to 3 pclk cycles after the core enters reset,
        // while STATUS may still show it running
        read_stage(stage_old);
        for (int i = 0; i < 16; i++) begin
            core_reset_begin();
            #(2.1 * i);
            apb_align();
            command(OP_PROB_READ, case_frame * 128 + i, error, waits, aborted);
            if (aborted || error !== 1'b1)
                fail($sformatf("PROB_READ %0.1f ns into a core reset ended with pslverr %b", 2.1 * i, error));
            clk_cycles(10);
            core_reset_end();
            expect_status(3'b000, 3'b011);
        end
        read_stage(stage_new);
        if (stage_new !== stage_old)
            fail($sformatf("PROB_READ refused in reset changed STAGE from %h to %h", stage_old, stage_new));

        check_prob(case_frame * 128);
        for (int r = 0; r < 255; r++) begin
            if (pareto_known[r]) begin
                check_pareto(r);
                break;
            end
        end
        expand_ok(case_frame);
        play_case();
    endtask

    task automatic run_apb_reset();
        logic [127:0] word;
        logic [127:0] value;
        logic [31:0] data;
        logic error;
        int waits;
        bit aborted;
        int other;

        power_up();
        prepare_case("frame_a");
        other = 128 * (1 - case_frame);

        // Reset in mid-traffic; the streams and rates go on
        arm_play();
        while (transfers_total < words_all / 3)
            @(negedge clk);
        @(negedge pclk);
        #1.7;
        presetn = 1'b0;
        pclk_cycles(5);
        #2.9;
        presetn = 1'b1;
        apb_align();
        apb_transfer(1'b1, ADDR_STAGE0 + 12'h4, 32'h5a5a_0f0f, data, error, waits, aborted);
        if (aborted || error !== 1'b0 || waits == 0)
            fail($sformatf("STAGE1 write in the first pclk cycle after the APB reset: pslverr %b, %0d wait states",
                           error, waits));
        apb_read(ADDR_STAGE0 + 12'h4, data, 1'b0, 1'b1);
        if (data !== 32'h5a5a_0f0f)
            fail($sformatf("STAGE1 reads %h after the APB reset", data));
        wait_play_done();

        // Reset while an expansion runs; a write right after it is kept
        fork
            begin
                expand_pending = 1;
                command(OP_EXPAND, case_frame, error, waits, aborted);
                if (!aborted)
                    fail("EXPAND cut by an APB reset was not aborted");
            end
            begin
                clk_cycles(150);
                #0.29;
                presetn = 1'b0;
                pclk_cycles(3);
                #3.3;
                presetn = 1'b1;
            end
        join
        value = {32'h1357_9bdf, 32'h2468_ace0, 32'h0f1e_2d3c, 32'h4b5a_6978};
        apb_align();
        apb_transfer(1'b1, ADDR_STAGE0, value[31:0], data, error, waits, aborted);
        if (aborted || error !== 1'b0)
            fail($sformatf("STAGE0 write in the first pclk cycle after the APB reset ended with pslverr %b", error));
        $display("INFO first access after the APB reset waited %0d cycles", waits);
        if (waits == 0)
            fail("access in the first pclk cycle after the APB reset took no wait state");
        for (int i = 1; i < 4; i++)
            apb_write(ADDR_STAGE0 + 12'(4 * i), value[32 * i +: 32], 1'b0, 1'b0);
        command_ok(OP_PROB_WRITE, other + 5);
        prob_shadow[other + 5] = value;
        prob_known[other + 5] = 1;
        expand_pending = 0;
        tables_valid = 1;
        check_prob(other + 5);
        expect_status({case_frame[0], 2'b10}, 3'b111);

        // Reset while a table write waits
        prob_write(other + 6, value);
        value = ~value;
        write_stage(value, 4, 1'b1);
        fork
            begin
                command(OP_PROB_WRITE, other + 6, error, waits, aborted);
                if (!aborted)
                    $display("INFO PROB_WRITE finished before the APB reset, pslverr %b", error);
            end
            begin
                @(posedge pclk);
                while (!(apb_psel && apb_penable))
                    @(posedge pclk);
                #2.3;
                presetn = 1'b0;
                pclk_cycles(2);
                #4.1;
                presetn = 1'b1;
            end
        join
        apb_align();
        write_stage(~case_prob[other + 7], 4, 1'b0);
        command_ok(OP_PROB_WRITE, other + 7);
        prob_shadow[other + 7] = ~case_prob[other + 7];
        prob_known[other + 7] = 1;
        check_prob(other + 7);
        check_prob(case_frame * 128 + 3);
        prob_read(other + 6, word);
        if (word === prob_shadow[other + 6])
            $display("INFO PROB_WRITE cut by the APB reset was dropped");
        else if (word === value)
            $display("INFO PROB_WRITE cut by the APB reset finished in the core");
        else
            fail($sformatf("probability word %0d reads %h after a cut write of %h", other + 6, word, value));
        prob_shadow[other + 6] = word;
        prob_known[other + 6] = 1;

        // The expansion from before the reset holds
        play_case();
    endtask

    task automatic run_apb_errors();
        logic [31:0] data;
        logic [31:0] status;
        logic [127:0] stage;
        logic [127:0] word;
        logic error;
        int waits;
        bit aborted;
        logic [11:0] unmapped [8];

        power_up();
        load_case("smoke");

        // STAGE and CMD read-back, address bits 1:0 ignored
        for (int i = 0; i < 4; i++) begin
            apb_write(ADDR_STAGE0 + 12'(4 * i), 32'hc001_0000 + i, 1'b0, 1'b1);
            apb_write(ADDR_STAGE0 + 12'(4 * i + 3), 32'ha5a5_0000 + 32'(i << 8), 1'b0, 1'b1);
        end
        for (int i = 0; i < 4; i++) begin
            apb_read(ADDR_STAGE0 + 12'(4 * i + 1), data, 1'b0, 1'b1);
            if (data !== 32'ha5a5_0000 + 32'(i << 8))
                fail($sformatf("STAGE%0d reads %h", i, data));
        end
        stage = {32'hffff_0000, 32'h00ff_ff00, 32'h8000_0001, 32'h7e7e_8181};
        write_stage(stage, 4, 1'b1);
        read_stage(word);
        if (word !== stage)
            fail($sformatf("STAGE reads %h, written %h", word, stage));
        prob_write(255, stage);
        apb_read(ADDR_CMD, data, 1'b0, 1'b1);
        if (data !== {16'h0, 8'd255, 5'h0, OP_PROB_WRITE})
            fail($sformatf("CMD reads %h after PROB_WRITE of word 255", data));
        check_prob(255);
        pareto_write(255, 64'hfedc_ba98_7654_3210);
        check_pareto(255);
        apb_read(ADDR_CMD, data, 1'b0, 1'b1);
        if (data !== {16'h0, 8'd255, 5'h0, OP_PARETO_READ})
            fail($sformatf("CMD reads %h after PARETO_READ of word 255", data));
        write_stage(stage, 4, 1'b1);

        // Unmapped addresses
        unmapped = '{12'h004, 12'h008, 12'h00c, 12'h024, 12'h030, 12'h100, 12'h800, 12'hffc};
        for (int i = 0; i < 8; i++) begin
            apb_read(unmapped[i], data, 1'b1, 1'b0);
            apb_write(unmapped[i], 32'hdead_beef, 1'b1, 1'b0);
        end

        // Write to STATUS
        apb_write(ADDR_STATUS, 32'hffff_ffff, 1'b1, 1'b0);
        expect_status(3'b000, 3'b011);

        // Opcodes 0, 6 and 7
        for (int op = 0; op < 8; op++) begin
            if (op == 0 || op == 6 || op == 7) begin
                apb_transfer(1'b1, ADDR_CMD, {16'h0, 8'd200, 5'h0, 3'(op)}, data, error, waits, aborted);
                if (aborted || error !== 1'b1)
                    fail($sformatf("CMD opcode %0d ended with pslverr %b", op, error));
            end
        end
        apb_read(ADDR_CMD, data, 1'b0, 1'b1);
        if (data !== last_command)
            fail($sformatf("CMD reads %h after refused opcodes, %h was the last command", data, last_command));
        read_stage(word);
        if (word !== stage)
            fail($sformatf("refused commands changed STAGE to %h", word));

        // Status through an expansion
        load_tables(case_frame);
        expand_ok(case_frame);
        apb_read(ADDR_STATUS, status, 1'b0, 1'b1);
        $display("INFO STATUS %h after expansion of frame %0d", status, case_frame);
        play_case();
    endtask

    // Main sequence

    initial begin
        errors = 0;
        cycle = 0;
        play_armed = 0;
        play_active = 0;
        isolated_mode = 0;
        strict_ready = 0;
        gap_percent = 0;
        ready_mode = READY_HIGH;
        ready_stretch = 0;
        ready_level = 1'b1;
        clk_checks_on = 0;
        apb_checks_on = 0;
        tables_valid = 0;
        expand_pending = 0;
        reset_edges = 0;
        preset_edges = 0;
        rate_hold_check = 0;
        rate_held_data = 32'h0;
        stall_cycles = 0;
        stall_run = 0;
        stall_longest = 0;
        play_goal = 0;
        play_slack = 2000;
        isolated_gap = 0;
        isolated_release = 0;
        race_mode = 0;
        hold_watch = 0;
        hold_seen = 0;
        hold_cycle = 0;
        open_at_hold = 0;
        switch_count = 0;
        aim_mode = 0;
        aim_delay = 0;
        turn_check = 0;
        turn_rates = 0;
        expand_commands = 0;
        expand_holds = 0;
        turn_most = 0;
        turn_counted = 0;
        apb_access_cycle = -1;
        apb_edge_time = -1.0;
        last_command = 32'h0;
        candidates = 0;
        case_frame = 0;
        for (int i = 0; i < 256; i++) begin
            prob_known[i] = 0;
            pareto_known[i] = 0;
        end
        for (int s = 0; s < STREAMS; s++) begin
            stream_count[s] = 0;
            position[s] = 0;
            limit[s] = 0;
            first_transfer[s] = -1;
            last_transfer[s] = -1;
            transfer_count[s] = 0;
            stream_held[s] = 1;
            refusals_left[s] = 0;
        end
        rst_n = 1'b0;
        presetn = 1'b0;
        lvl_valid = 16'h0;
        lvl_data = 512'h0;
        rate_ready = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'h0;
        apb_pwdata = 32'h0;
        scan_en = 1'b0;
        scan_in = 36'h0;

        begin : seeding
            int seed;
            if ($value$plusargs("seed=%d", seed))
                void'($urandom(seed));
        end
        if (!$value$plusargs("test=%s", test_name))
            test_name = "smoke";
        $display("INFO run %s, clk period %0.5f ns", test_name, period_ns);

        case (test_name)
            "smoke": run_plain("smoke");
            "workload": run_workload();
            "isolated": run_isolated();
            "backpressure": run_backpressure();
            "neighbours": run_neighbours();
            "source_gaps": run_source_gaps();
            "maxlevels": run_maxlevels();
            "expansion": run_expansion();
            "core_reset": run_core_reset();
            "apb_reset": run_apb_reset();
            "apb_errors": run_apb_errors();
            "eob_one": run_eob_one();
            "fields": run_fields();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
