`timescale 1ps / 1ps

// Unit testbench of one stream's ingress stage, driven at the stage's own ports

module ingress_stage_tb;

    // Sizes and limits
    localparam int HALF_PERIOD = 421;
    localparam int CAPACITY = 3;
    localparam int LATENCY = 2;
    localparam int WARM_UP = 8;
    localparam int CALM = 4;
    localparam int STALL_LIMIT = 64;
    localparam int DRAIN_LIMIT = 32;
    localparam int CYCLE_LIMIT = 100000;
    localparam int REPORT_LIMIT = 5;
    localparam int POWER_UP_COPIES = 32;

    // Scripted refusals and the ready cycles after each
    localparam int REFUSALS[9] = '{1, 2, 3, 4, 5, 6, 8, 12, 20};
    localparam int GAPS[9] = '{1, 2, 3, 4, 5, 6, 7, 8, 12};

    // Traffic mixes: offer, pause and ready percentages, longest pause
    localparam int MIXES[4][4] = '{'{70, 5, 20, 25}, '{80, 5, 40, 50}, '{90, 10, 10, 75}, '{100, 0, 1, 90}};

    // Release orders of the two resets
    localparam int EARLY_FIRST = 0;
    localparam int TOGETHER = 1;
    localparam int EARLY_LATER = 2;

    // Ports
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        rst_n_early = 1'b0;
    logic        streams_open = 1'b0;
    logic        lvl_valid = 1'b0;
    logic [31:0] lvl_data = '0;
    logic        slice_ready = 1'b0;
    logic        lvl_ready;
    logic        slice_valid;
    logic [31:0] slice_data;
    logic        held;

    always #HALF_PERIOD clk = ~clk;

    ingress_stage dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .rst_n_early (rst_n_early),
        .streams_open(streams_open),
        .lvl_valid   (lvl_valid),
        .lvl_data    (lvl_data),
        .lvl_ready   (lvl_ready),
        .slice_valid (slice_valid),
        .slice_data  (slice_data),
        .slice_ready (slice_ready),
        .held        (held)
    );

    // Power-up copies. In the top the stage's own reset comes from a chain of
    // flops, so the first edges after power-up find the stage in whatever
    // state it woke in. These copies see only those edges and the reset, and
    // from a random start they show whether held covers every stored word.
    logic [POWER_UP_COPIES-1:0] copy_valid;
    logic [POWER_UP_COPIES-1:0] copy_held;

    for (genvar c = 0; c < POWER_UP_COPIES; c++) begin : g_copy
        ingress_stage u_copy (
            .clk         (clk),
            .rst_n       (rst_n),
            .rst_n_early (rst_n_early),
            .streams_open(1'b0),
            .lvl_valid   (1'b0),
            .lvl_data    (32'd0),
            .lvl_ready   (),
            .slice_valid (copy_valid[c]),
            .slice_data  (),
            .slice_ready (slice_ready),
            .held        (copy_held[c])
        );
    end

    // Scoreboard
    int cycle = 0;
    bit started = 1'b0;
    logic [31:0] expected_data[$];
    int expected_edge[$];
    logic [31:0] last_delivered = 'x;
    bit ready_must_fall = 1'b0;
    bit refused = 1'b0;
    logic [31:0] refused_data;
    bit accepted_last = 1'b0;
    logic held_before;
    logic [POWER_UP_COPIES-1:0] copy_held_before;
    bit latency_clean = 1'b1;
    int steady_edges = 0;
    bit recovering = 1'b0;
    int slice_refusals;
    int pin_refusals;
    int calm_edges;
    int stall_edges = 0;

    // Totals and aims
    int accepted = 0;
    int delivered = 0;
    int dropped = 0;
    int refusal_run = 0;
    int refusal_runs[4] = '{0, 0, 0, 0};
    int full_cycles = 0;
    int steady_words = 0;
    int recoveries = 0;
    int resets_by_order[3] = '{0, 0, 0};
    int open_falls = 0;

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

    // Stimulus settings, changed by the main sequence
    int offer_percent = 100;
    int pause_percent = 0;
    int pause_max = 1;
    int ready_percent = 100;
    int close_percent = 0;
    int close_max = 1;
    bit driving = 1'b0;
    bit ready_plan[$];

    // Source and slice
    int sequence_number = 0;
    int pause_left = 0;
    int closed_left = 0;
    bit pin_transfer_seen = 1'b0;

    always @(negedge clk) begin
        if (!lvl_valid || pin_transfer_seen) begin
            if (pause_left > 0) begin
                pause_left--;
            end else if (driving && $urandom_range(99) < pause_percent) begin
                pause_left = $urandom_range(pause_max, 1);
            end

            if (driving && pause_left == 0 && $urandom_range(99) < offer_percent) begin
                lvl_valid = 1'b1;
                lvl_data = {sequence_number[15:0], 16'($urandom)};
                sequence_number++;
            end else begin
                // Idle data is random or unknown, because the pin register takes it in every
                // cycle and must never pass it on.
                lvl_valid = 1'b0;
                lvl_data = $urandom_range(1) == 0 ? 32'bx : $urandom;
            end
        end

        if (ready_plan.size() > 0) begin
            slice_ready = ready_plan.pop_front();
        end else begin
            slice_ready = $urandom_range(99) < ready_percent;
        end

        if (driving && close_percent > 0) begin
            if (closed_left > 0) begin
                closed_left--;
            end else if ($urandom_range(99) < close_percent) begin
                closed_left = $urandom_range(close_max, 1);
                open_falls++;
            end
            streams_open = closed_left == 0;
        end
    end

    // Checks, on the values of the cycle that each edge ends
    always @(posedge clk) begin
        bit pin_transfer;
        bit slice_transfer;
        bit own_reset;
        int in_stage;
        int position;
        bit flowing;
        bit slice_refusal;

        cycle++;
        pin_transfer = lvl_valid === 1'b1 && lvl_ready === 1'b1;
        slice_transfer = slice_valid === 1'b1 && slice_ready === 1'b1;
        own_reset = rst_n !== 1'b1;
        in_stage = expected_data.size();

        // Held, from the second edge on
        if (cycle > 1 && slice_valid === 1'b1 && held_before === 1'b0) begin
            fail("held", "slice_valid rose after a cycle with held low");
        end
        for (int c = 0; c < POWER_UP_COPIES; c++) begin
            if (cycle > 1 && copy_valid[c] === 1'b1 && copy_held_before[c] === 1'b0) begin
                fail("held", $sformatf("power-up copy %0d sent a word after a cycle with held low", c));
            end
        end
        held_before = held;
        copy_held_before = copy_held;

        // Ready after reset or closed streams
        if (ready_must_fall && lvl_ready !== 1'b0) begin
            fail("ready", "lvl_ready not low after an edge in reset or with streams_open low");
        end
        ready_must_fall = own_reset || rst_n_early !== 1'b1 || streams_open !== 1'b1;

        if (started) begin
            if ($isunknown({lvl_ready, slice_valid, held}) || (slice_valid && $isunknown(slice_data))) begin
                fail("unknown", $sformatf("lvl_ready %b slice_valid %b held %b slice_data %h", lvl_ready, slice_valid,
                    held, slice_data));
            end

            if (held !== (in_stage > 0)) begin
                fail("held", $sformatf("held %b with %0d words in the stage", held, in_stage));
            end

            // Words behind the pin register
            if (in_stage - int'(accepted_last) > CAPACITY) begin
                fail("capacity", $sformatf("%0d words stored", in_stage - int'(accepted_last)));
            end
            if (in_stage - int'(accepted_last) == CAPACITY) begin
                full_cycles++;
            end

            if (refused && (slice_valid !== 1'b1 || slice_data !== refused_data)) begin
                fail("hold", $sformatf("refused word %h not held, slice_valid %b slice_data %h", refused_data,
                    slice_valid, slice_data));
            end

            // Two cycles from the pins while the slice has refused nothing since the stage was empty
            if (latency_clean && in_stage > 0 && expected_edge[0] <= cycle - LATENCY
                    && slice_valid !== 1'b1) begin
                fail("latency", $sformatf("word %h from edge %0d not offered", expected_data[0], expected_edge[0]));
            end
        end

        // The pins refuse a steady stream no more cycles than the slice refused it
        flowing = lvl_valid === 1'b1 && streams_open === 1'b1 && rst_n === 1'b1 && rst_n_early === 1'b1;
        slice_refusal = slice_valid === 1'b1 && slice_ready !== 1'b1;
        if (recovering && !flowing) begin
            recovering = 1'b0;
        end else if (recovering) begin
            pin_refusals += int'(lvl_ready !== 1'b1);
            if (slice_refusal) begin
                slice_refusals++;
                calm_edges = 0;
            end else begin
                calm_edges++;
            end
            if (calm_edges == CALM) begin
                recoveries++;
                if (pin_refusals > slice_refusals) begin
                    fail("refusal", $sformatf("the slice refused %0d cycles and the pins %0d", slice_refusals,
                        pin_refusals));
                end
                recovering = 1'b0;
            end
        end else if (steady_edges > WARM_UP && flowing && slice_refusal) begin
            recovering = 1'b1;
            slice_refusals = 1;
            pin_refusals = 0;
            calm_edges = 0;
        end

        // Throughput of a steady stream
        if (flowing && slice_ready === 1'b1) begin
            steady_edges++;
        end else begin
            steady_edges = 0;
        end
        if (steady_edges > WARM_UP) begin
            steady_words++;
            if (!pin_transfer || !slice_transfer) begin
                fail("throughput", $sformatf("steady for %0d cycles, pin transfer %b, slice transfer %b", steady_edges,
                    pin_transfer, slice_transfer));
            end
        end

        // Refusals in a row
        if (started && !own_reset && slice_valid === 1'b1 && slice_ready !== 1'b1) begin
            refusal_run++;
        end else if (refusal_run > 0) begin
            refusal_runs[refusal_run > 4 ? 3 : refusal_run - 1]++;
            refusal_run = 0;
        end

        // Words in and out
        if (own_reset) begin
            dropped += expected_data.size() + int'(pin_transfer);
            expected_data.delete();
            expected_edge.delete();
            started = 1'b1;
        end else if (started) begin
            if (slice_transfer) begin
                delivered++;
                position = -1;
                foreach (expected_data[i]) begin
                    if (position < 0 && expected_data[i] === slice_data) begin
                        position = i;
                    end
                end
                if (position == 0) begin
                    if (cycle - expected_edge[0] < LATENCY) begin
                        fail("latency", $sformatf("word %h left %0d cycle after the pins", slice_data,
                            cycle - expected_edge[0]));
                    end
                end else if (position > 0) begin
                    fail("order", $sformatf("word %h left with %0d words before it unsent, first %h", slice_data,
                        position, expected_data[0]));
                end else if (!$isunknown(slice_data) && slice_data === last_delivered) begin
                    fail("order", $sformatf("word %h left twice", slice_data));
                end else begin
                    fail("order", $sformatf("word %h left, expected %h", slice_data,
                        expected_data.size() > 0 ? expected_data[0] : 32'bx));
                    position = expected_data.size() > 0 ? 0 : -1;
                end
                for (int i = 0; i <= position; i++) begin
                    void'(expected_data.pop_front());
                    void'(expected_edge.pop_front());
                end
                last_delivered = slice_data;
            end
            if (pin_transfer) begin
                accepted++;
                expected_data.push_back(lvl_data);
                expected_edge.push_back(cycle);
            end
        end

        // State for the next cycle
        pin_transfer_seen = pin_transfer;
        accepted_last = pin_transfer && started && !own_reset;
        refused = started && !own_reset && slice_valid === 1'b1 && slice_ready !== 1'b1;
        refused_data = slice_data;
        if (expected_data.size() == 0) begin
            latency_clean = 1'b1;
        end else if (refused) begin
            latency_clean = 1'b0;
        end

        // Watchdog
        if (started && slice_ready === 1'b1 && ((in_stage > 0 && !slice_transfer) || (flowing && !pin_transfer))) begin
            stall_edges++;
        end else begin
            stall_edges = 0;
        end
        if (stall_edges > STALL_LIMIT) begin
            fail("watchdog", $sformatf("a word waited %0d cycles with the slice ready", stall_edges));
            report();
        end
        if (cycle > CYCLE_LIMIT) begin
            fail("watchdog", $sformatf("still running after %0d cycles", CYCLE_LIMIT));
            report();
        end
    end

    // Main sequence
    task automatic run(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic set_traffic(int offer, int pause, int longest_pause, int ready, int close = 0,
            int longest_close = 1);
        offer_percent = offer;
        pause_percent = pause;
        pause_max = longest_pause;
        ready_percent = ready;
        close_percent = close;
        close_max = longest_close;
        if (close == 0) begin
            closed_left = 0;
            streams_open = 1'b1;
        end
    endtask

    // Early reset first and the stage's own a few edges later, released in the given order
    task automatic reset_stage(int fall_gap, int length, int order, int release_gap);
        @(negedge clk);
        rst_n_early = 1'b0;
        run(fall_gap);
        rst_n = 1'b0;
        run(length);
        case (order)
            EARLY_FIRST: begin
                rst_n_early = 1'b1;
                run(release_gap);
                rst_n = 1'b1;
            end
            TOGETHER: begin
                rst_n_early = 1'b1;
                rst_n = 1'b1;
            end
            default: begin
                rst_n = 1'b1;
                run(release_gap);
                rst_n_early = 1'b1;
            end
        endcase
        resets_by_order[order]++;
    endtask

    task automatic refuse(int length, int gap);
        repeat (length) ready_plan.push_back(1'b0);
        repeat (gap) ready_plan.push_back(1'b1);
        wait (ready_plan.size() == 0);
    endtask

    task automatic report();
        int total;

        $display("words accepted %0d, delivered %0d, dropped in reset %0d", accepted, delivered, dropped);
        $display("refusals in a row of 1, 2, 3 and 4 or more cycles: %0d, %0d, %0d, %0d", refusal_runs[0],
            refusal_runs[1], refusal_runs[2], refusal_runs[3]);
        $display("cycles with three words stored: %0d", full_cycles);
        $display("words in steady streams: %0d", steady_words);
        $display("refusals of a steady stream followed to their end: %0d", recoveries);
        $display("resets released early first, together, early later: %0d, %0d, %0d", resets_by_order[EARLY_FIRST],
            resets_by_order[TOGETHER], resets_by_order[EARLY_LATER]);
        $display("streams_open falls: %0d", open_falls);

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
        int order;
        int release_gap;

        // Power-up: the early reset is low from the start and the stage's own
        // falls two edges later, when the top's reset tree delivers it.
        run(2);
        rst_n = 1'b0;
        run(4);
        rst_n_early = 1'b1;
        run(2);
        rst_n = 1'b1;
        resets_by_order[EARLY_FIRST]++;
        driving = 1'b1;
        set_traffic(100, 0, 1, 100);

        // Steady stream
        run(300);

        // Scripted refusals of one cycle and more in a row
        foreach (REFUSALS[i]) begin
            foreach (GAPS[j]) begin
                refuse(REFUSALS[i], GAPS[j]);
            end
        end
        run(50);

        // The same with a source that pauses
        set_traffic(80, 10, 6, 100);
        foreach (REFUSALS[i]) begin
            foreach (GAPS[j]) begin
                refuse(REFUSALS[i], GAPS[j]);
            end
        end

        // Random refusals and a source that stops and restarts
        foreach (MIXES[i]) begin
            set_traffic(MIXES[i][0], MIXES[i][1], MIXES[i][2], MIXES[i][3]);
            run(1500);
        end

        // streams_open falling and rising
        set_traffic(90, 5, 20, 70, 4, 12);
        run(3000);
        set_traffic(100, 0, 1, 100, 2, 3);
        run(1000);

        // Resets in mid-traffic
        set_traffic(90, 5, 10, 60);
        for (int i = 0; i < 60; i++) begin
            run($urandom_range(120, 5));
            order = i % 3;
            release_gap = order == EARLY_FIRST ? 2 : $urandom_range(3, 1);
            reset_stage($urandom_range(3, 1), $urandom_range(6, 1), order, release_gap);
        end

        // Everything at once
        set_traffic(85, 5, 30, 65, 2, 15);
        for (int i = 0; i < 20; i++) begin
            run($urandom_range(600, 100));
            order = $urandom_range(2);
            release_gap = order == EARLY_FIRST ? 2 : $urandom_range(3, 1);
            reset_stage($urandom_range(3, 1), $urandom_range(6, 1), order, release_gap);
        end
        run(500);

        // Drain
        driving = 1'b0;
        set_traffic(0, 0, 1, 100);
        run(DRAIN_LIMIT);
        if (expected_data.size() > 0) begin
            fail("loss", $sformatf("%0d words never left, first %h", expected_data.size(), expected_data[0]));
        end
        if (refusal_runs[0] == 0 || refusal_runs[1] == 0 || refusal_runs[2] == 0 || refusal_runs[3] == 0) begin
            fail("aim", "refusals of some length in a row never happened");
        end
        if (full_cycles == 0) begin
            fail("aim", "three words were never stored");
        end
        if (steady_words == 0 || recoveries == 0) begin
            fail("aim", "no steady stream lasted past its warm-up, or none was refused");
        end
        report();
    end

endmodule
