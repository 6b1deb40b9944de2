`timescale 1ns / 1ps

// Unit testbench of STATUS across the clock crossing, on the whole estimator

module status_sync_tb;

    // Sizes and limits
    localparam real CLK_PERIOD = 0.84175;
    localparam int TABLE_WORDS = 576;
    localparam int ROUNDS = 6;
    localparam int SETTLED_READS = 3;
    localparam int POLL_LIMIT = 150;
    localparam int APB_TIMEOUT = 200;
    localparam int REPORT_LIMIT = 10;
    localparam real WATCHDOG_NS = 200000.0;

    localparam logic [11:0] ADDR_STATUS = 12'h000;
    localparam logic [11:0] ADDR_CMD = 12'h020;
    localparam logic [2:0] OP_EXPAND = 3'd5;

    // STATUS bits
    localparam logic [2:0] DOWN = 3'b001;
    localparam logic [2:0] VALID = 3'b010;
    localparam logic [2:0] FRAME = 3'b100;

    // Ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [15:0]  lvl_valid = '0;
    logic [511:0] lvl_data = '0;
    logic [15:0]  lvl_ready;
    logic         rate_valid;
    logic [31:0]  rate_data;
    logic         rate_ready = 1'b1;
    logic         pclk = 1'b0;
    logic         presetn = 1'b0;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic [35:0]  scan_out;

    rate_est dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .lvl_valid  (lvl_valid),
        .lvl_data   (lvl_data),
        .lvl_ready  (lvl_ready),
        .rate_valid (rate_valid),
        .rate_data  (rate_data),
        .rate_ready (rate_ready),
        .pclk       (pclk),
        .presetn    (presetn),
        .apb_psel   (apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite (apb_pwrite),
        .apb_paddr  (apb_paddr),
        .apb_pwdata (apb_pwdata),
        .apb_prdata (apb_prdata),
        .apb_pready (apb_pready),
        .apb_pslverr(apb_pslverr),
        .scan_en    (1'b0),
        .scan_in    (36'd0),
        .scan_out   (scan_out)
    );

    // Clocks. The pclk phase comes from the seed, and the two periods drift
    // against each other by 0.74 ns a pclk cycle.
    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #(1.0 + $urandom_range(8999) / 1000.0);
        forever #5.0 pclk = ~pclk;
    end

    int cycle = 0;

    always @(posedge clk) cycle++;

    // Failures by check
    int failures[string];

    function automatic void fail(string check, string message);
        if (!failures.exists(check)) begin
            failures[check] = 0;
        end
        failures[check]++;
        if (failures[check] <= REPORT_LIMIT) begin
            $display("FAIL %s at %0.3f ns, clk cycle %0d: %s", check, $realtime, cycle, message);
        end
    endfunction

    // APB master. Every access starts 1 ns after a pclk edge and returns
    // 1 ns after the edge that ends it, so that reads follow back to back.
    task automatic apb_align();
        @(posedge pclk);
        #1.0;
    endtask

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output bit aborted);
        int waits;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        read_data = 'x;
        error = 1'b0;
        @(posedge pclk);
        aborted = !presetn;
        #1.0;
        apb_penable = 1'b1;
        waits = 0;
        while (!aborted) begin
            @(posedge pclk);
            if (!presetn) begin
                aborted = 1;
            end else if (apb_pready === 1'b1) begin
                read_data = apb_prdata;
                error = apb_pslverr;
                break;
            end else if (++waits >= APB_TIMEOUT) begin
                fail("apb", $sformatf("access to %h hung for %0d cycles", address, waits));
                aborted = 1;
            end
        end
        #1.0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    // Path checker. A read must show the state of the path that it last
    // showed or a later one, and no state before its time.
    logic [2:0] path [$];
    realtime    path_ns [$];
    int         step;
    int         reads = 0;
    int         reads_by_state [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    int         invalid_reads;
    bit         path_broken;
    int         later_false_reads = 0;

    function automatic void begin_path(logic [2:0] states [$], realtime not_before [$]);
        path = {};
        path_ns = {};
        foreach (states[i]) begin
            if (path.size() == 0 || path[$] != states[i]) begin
                path.push_back(states[i]);
                path_ns.push_back(not_before[i]);
            end
        end
        step = 0;
        invalid_reads = 0;
        path_broken = 0;
    endfunction

    function automatic string path_text();
        string text = "";
        foreach (path[i]) begin
            text = {text, i ? ", " : "", $sformatf("%0h", path[i])};
        end
        return text;
    endfunction

    // The first false read of an episode is reported, and the rest counted.
    function automatic void false_read(string message);
        if (path_broken) begin
            later_false_reads++;
        end else begin
            fail("status", message);
            path_broken = 1;
        end
    endfunction

    function automatic void check_read(logic [2:0] value, string episode);
        int found = -1;
        reads++;
        reads_by_state[value]++;
        if (!value[1]) begin
            invalid_reads++;
        end
        for (int i = step; i < path.size(); i++) begin
            if (path[i] == value && found < 0) begin
                found = i;
            end
        end
        if (found < 0) begin
            for (int i = 0; i < step; i++) begin
                if (path[i] == value) begin
                    found = i;
                end
            end
            if (found >= 0) begin
                false_read($sformatf("%s: STATUS %0h after %0h, back along %s", episode, value, path[step],
                    path_text()));
            end else begin
                false_read($sformatf("%s: STATUS %0h, a state the core never had on %s", episode, value,
                    path_text()));
            end
            return;
        end
        if ($realtime < path_ns[found]) begin
            false_read($sformatf("%s: STATUS %0h %0.1f ns before it can be true", episode, value,
                path_ns[found] - $realtime));
        end
        step = found;
    endfunction

    task automatic read_status(output logic [2:0] value, output bit aborted);
        logic [31:0] data;
        logic error;
        apb_access(1'b0, ADDR_STATUS, 32'd0, data, error, aborted);
        value = data[2:0];
        if (!aborted && (error !== 1'b0 || $isunknown(data) || data[31:3] != '0)) begin
            fail("apb", $sformatf("STATUS read returned %h with pslverr %b", data, error));
        end
    endtask

    // Reads until the path's last state has been read several times in a row
    task automatic poll_to_end(string episode);
        logic [2:0] value;
        bit aborted;
        int settled = 0;
        for (int i = 0; i < POLL_LIMIT && settled < SETTLED_READS; i++) begin
            read_status(value, aborted);
            if (aborted) begin
                fail("apb", $sformatf("%s: STATUS read aborted", episode));
                return;
            end
            check_read(value, episode);
            settled = (value == path[$]) ? settled + 1 : 0;
        end
        if (settled < SETTLED_READS) begin
            fail("settle", $sformatf("%s: STATUS never settled at %0h", episode, path[$]));
        end
    endtask

    task automatic settled_status(output logic [2:0] value);
        bit aborted;
        logic [2:0] again;
        read_status(value, aborted);
        read_status(again, aborted);
        if (again != value) begin
            fail("settle", $sformatf("STATUS %0h, then %0h with nothing running", value, again));
        end
    endtask

    // Expansion with an APB reset. The reset cuts the EXPAND access, which
    // is how software gets the bus back during a long command, and STATUS is
    // then polled through the expansion. The request rises on the second
    // pclk edge of the access and reaches the core within four clk edges, so
    // presetn falls 6 ns after that edge. It stays low over one or two edges
    // to move the reads against the edge where the expansion starts.
    int expansions = 0;
    int broken_expansions = 0;

    task automatic expand_episode(logic next_frame);
        logic [2:0] start_state;
        logic [31:0] unused;
        logic error;
        bit aborted;
        realtime written_ns;
        string episode;
        int low_edges;

        settled_status(start_state);
        episode = $sformatf("EXPAND %0d of frame %0d from STATUS %0h", expansions, next_frame, start_state);
        low_edges = $urandom_range(2, 1);
        written_ns = $realtime + TABLE_WORDS * CLK_PERIOD;
        begin_path('{start_state, start_state & ~VALID, {next_frame, 2'b00}, {next_frame, 2'b10}},
            '{0.0, 0.0, written_ns, written_ns});
        fork
            begin
                apb_access(1'b1, ADDR_CMD, {16'd0, 7'd0, next_frame, 5'd0, OP_EXPAND}, unused, error, aborted);
                if (!aborted) begin
                    fail("apb", $sformatf("%s: access not cut by the APB reset, pslverr %b", episode, error));
                end
            end
            begin
                repeat (2) @(posedge pclk);
                #6.0;
                presetn = 1'b0;
                repeat (low_edges) @(posedge pclk);
                #(2.0 + $urandom_range(6000) / 1000.0);
                presetn = 1'b1;
            end
        join
        poll_to_end(episode);
        if (invalid_reads == 0) begin
            fail("aim", $sformatf("%s: no read while the expansion ran", episode));
        end
        expansions++;
        broken_expansions += path_broken;
    endtask

    // Core reset from a valid state, polled without a break
    int resets = 0;
    int broken_resets = 0;

    task automatic reset_episode();
        logic [2:0] start_state;
        logic [2:0] raised;
        string episode;

        settled_status(start_state);
        episode = $sformatf("core reset %0d from STATUS %0h", resets, start_state);
        raised = start_state | DOWN;
        begin_path('{start_state, raised, raised & ~VALID, raised & ~VALID & ~FRAME, 3'b000},
            '{0.0, 0.0, 0.0, 0.0, WATCHDOG_NS});
        fork
            poll_to_end(episode);
            begin
                #($urandom_range(30000) / 1000.0);
                rst_n = 1'b0;
                repeat ($urandom_range(12, 2)) @(posedge clk);
                #(CLK_PERIOD / 3.0);
                rst_n = 1'b1;
                path_ns[path.size() - 1] = $realtime;
            end
        join
        resets++;
        broken_resets += path_broken;
    endtask

    task automatic report();
        int total = 0;
        $display("status reads %0d in %0d expansions and %0d core resets", reads, expansions, resets);
        $display("episodes with a false read: %0d expansions, %0d core resets, and %0d false reads after the first",
            broken_expansions, broken_resets, later_false_reads);
        $display("reads of STATUS 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", reads_by_state[0], reads_by_state[1],
            reads_by_state[2], reads_by_state[3], reads_by_state[4], reads_by_state[5], reads_by_state[6],
            reads_by_state[7]);
        $display("simulated %0.1f us, %0d clk cycles", $realtime / 1000.0, cycle);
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
        #WATCHDOG_NS;
        fail("watchdog", "run did not end");
        report();
    end

    initial begin
        // Power-up
        repeat (4) @(posedge pclk);
        #1.3;
        presetn = 1'b1;
        repeat (12) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        apb_align();
        begin_path('{DOWN, 3'b000}, '{0.0, 0.0});
        poll_to_end("power-up");

        expand_episode(1'b0);
        for (int round = 0; round < ROUNDS; round++) begin
            expand_episode(1'b1);
            expand_episode(1'b0);
            expand_episode(1'b1);
            reset_episode();
            expand_episode(1'b0);
        end
        report();
    end

endmodule
