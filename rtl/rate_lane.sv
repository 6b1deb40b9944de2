// One lane of a slice: a stream of level words in, one rate per block out
//
// Levels wait in a buffer and block fields in a small queue, unless stage F can
// take them straight from the input register. F issues one step a cycle, a
// level or a block's EOB, at the position the scan walker gives, and each step
// runs through P (energy map), C (cost address), R (cost table), A (step cost)
// and S (block sum). A block's rate leaves through the output register, cut
// back to its last nonzero level when it ends in zeros.

module rate_lane #(
    parameter int SIZE_LOG2 = 2,
    parameter int LEVEL_FIFO_DEPTH = 64
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         lvl_valid,
    input  logic [31:0]  lvl_data,
    output logic         lvl_ready,
    output logic         blk_valid,
    output logic [31:0]  blk_data,
    input  logic         tbl_we,
    input  logic [7:0]   tbl_addr,
    input  logic [127:0] tbl_data,
    input  logic         hold,
    output logic         drained
);

    localparam int CELLS = 1 << (2 * SIZE_LOG2);
    localparam int INDEX_BITS = 2 * SIZE_LOG2;
    localparam int BUFFER_MEMORIES = (SIZE_LOG2 < 4) ? 0 : SIZE_LOG2 - 3;
    localparam int BUFFER_DEPTH = (SIZE_LOG2 < 4) ? LEVEL_FIFO_DEPTH : 512 * BUFFER_MEMORIES;
    localparam int COUNT_BITS = $clog2(BUFFER_DEPTH) + 1;
    localparam int QUEUE_DEPTH = 4;
    localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(CELLS - 1);
    localparam logic [INDEX_BITS-1:0] BAND4_END = INDEX_BITS'((SIZE_LOG2 == 2) ? 12 : 20);
    localparam logic [15:0] MAX_LEVEL = 16'd16450;

    // A step costs at most 1,424 (two table costs of 511, the sign and 394 of
    // CAT6 bits), so a block of CELLS steps fits SUM_BITS and never reaches
    // the 23-bit saturation of the block rate.
    localparam int STEP_BITS = 11;
    localparam int SUM_BITS = INDEX_BITS + STEP_BITS;

    typedef struct packed {
        logic [1:0] context0;
        logic [1:0] scan;
        logic       inter;
        logic       plane;
        logic [3:0] mask;
        logic [3:0] tag;
        logic       last;
    } fields_t;

    typedef struct packed {
        logic [3:0] tag;
        logic [3:0] mask;
        logic       last;
    } label_t;

    // input register
    logic        input_valid;
    logic [31:0] input_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= lvl_valid && lvl_ready;
        end
    end

    always_ff @(posedge clk) begin
        input_word <= lvl_data;
    end

    // magnitude, read as 16,450 above it
    logic [15:0] input_level;
    logic [15:0] input_absolute;
    logic [14:0] input_magnitude;

    assign input_level = input_word[15:0];
    assign input_absolute = input_level[15] ? 16'(-input_level) : input_level;
    assign input_magnitude = (input_absolute > MAX_LEVEL) ? MAX_LEVEL[14:0] : input_absolute[14:0];

    // word kinds
    fields_t               input_fields;
    logic                  expect_first;
    logic                  producer_queued;
    logic [INDEX_BITS-1:0] producer_count;
    logic                  first_word;
    logic                  eob_word;
    logic                  level_word;
    logic                  block_end;
    logic                  end_mark;

    assign input_fields = input_word[31:17];
    assign first_word = input_valid && expect_first;
    assign eob_word = input_valid && input_word[16];
    assign level_word = input_valid && !input_word[16];
    assign block_end = eob_word || (level_word && producer_count == LAST_INDEX);
    assign end_mark = eob_word && !expect_first;

    // block queue
    fields_t               queue_fields [QUEUE_DEPTH];
    logic                  queue_empty_block [QUEUE_DEPTH];
    logic                  queue_end [QUEUE_DEPTH];
    logic [INDEX_BITS-1:0] queue_eob [QUEUE_DEPTH];
    logic [1:0]            queue_head;
    logic [1:0]            queue_tail;
    logic [2:0]            queue_count;
    logic                  queue_empty;
    logic                  queue_push;
    logic                  queue_pop;
    logic                  queue_end_mark;

    assign queue_empty = queue_count == 3'd0;
    assign queue_end_mark = end_mark && producer_queued;

    // next block, from the queue or straight from the input register
    fields_t               head_fields;
    logic                  head_end;
    logic [INDEX_BITS-1:0] head_eob;

    always_comb begin
        if (queue_empty) begin
            head_fields = input_fields;
            head_end = eob_word;
            head_eob = '0;
        end else begin
            head_fields = queue_fields[queue_head];
            head_end = queue_end[queue_head] || (queue_end_mark && queue_count == 3'd1);
            head_eob = queue_end[queue_head] ? queue_eob[queue_head] : producer_count;
        end
    end

    // block in progress in stage F
    logic                  in_block;
    fields_t               block;
    logic                  block_end_known;
    logic [INDEX_BITS-1:0] block_eob;
    logic                  block_end_mark;

    assign block_end_mark = end_mark && !producer_queued;

    // step choice
    logic [INDEX_BITS-1:0] index;
    logic                  previous_zero;
    logic                  buffer_empty;
    logic [14:0]           buffer_head_level;
    logic [COUNT_BITS-1:0] buffer_count;
    logic                  buffer_room;
    logic                  buffer_pop;
    logic                  starting;
    logic                  active;
    logic                  current_eob_step;
    logic                  head_eob_step;
    logic                  level_ready;
    logic                  eob_step;
    logic                  level_step;
    logic                  step;
    logic                  last_step;
    logic                  start;
    fields_t               step_fields;
    logic [1:0]            step_scan;
    logic [14:0]           step_magnitude;

    // A queued block's end is known on arrival only when it has no level, and a
    // block that starts is at index 0, so both EOB tests compare registers.
    assign current_eob_step = block_end_known ? block_eob == index
                                              : block_end_mark && producer_count == index;
    assign head_eob_step = queue_empty ? eob_word : queue_empty_block[queue_head];

    assign starting = !in_block && !hold && (!queue_empty || first_word);
    assign active = in_block || starting;
    assign level_ready = !buffer_empty || level_word;
    assign eob_step = in_block ? current_eob_step : starting && head_eob_step;
    assign level_step = active && !eob_step && level_ready;
    assign step = eob_step || level_step;
    assign last_step = eob_step || (level_step && index == LAST_INDEX);
    assign start = starting && step;

    assign step_fields = in_block ? block : head_fields;
    assign step_scan = (SIZE_LOG2 == 5 || step_fields.scan == 2'd3) ? 2'd0 : step_fields.scan;
    assign step_magnitude = buffer_empty ? input_magnitude : buffer_head_level;

    assign queue_pop = start && !queue_empty;
    assign queue_push = first_word && !(start && queue_empty);
    assign buffer_pop = level_step && !buffer_empty;

    // producer side
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expect_first <= 1'b1;
            producer_count <= '0;
            producer_queued <= 1'b0;
        end else begin
            if (input_valid) begin
                expect_first <= block_end;
                producer_count <= block_end ? '0 : producer_count + INDEX_BITS'(level_word);
            end
            if (first_word) begin
                producer_queued <= queue_push;
            end else if (queue_pop && queue_count == 3'd1) begin
                producer_queued <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
        end else begin
            if (queue_pop) begin
                queue_head <= queue_head + 1'b1;
            end
            if (queue_push) begin
                queue_tail <= queue_tail + 1'b1;
            end
            case ({queue_push, queue_pop})
                2'b10: queue_count <= queue_count + 1'b1;
                2'b01: queue_count <= queue_count - 1'b1;
                default: queue_count <= queue_count;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue_fields[queue_tail] <= input_fields;
            queue_empty_block[queue_tail] <= eob_word;
            queue_end[queue_tail] <= eob_word;
            queue_eob[queue_tail] <= '0;
        end
        if (queue_end_mark) begin
            queue_end[queue_tail - 2'd1] <= 1'b1;
            queue_eob[queue_tail - 2'd1] <= producer_count;
        end
    end

    lane_level_buffer #(
        .DEPTH   (BUFFER_DEPTH),
        .MEMORIES(BUFFER_MEMORIES)
    ) u_level_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .arrive      (level_word),
        .bypass      (level_step && buffer_empty),
        .arrive_level(input_magnitude),
        .pop         (buffer_pop),
        .empty       (buffer_empty),
        .head_level  (buffer_head_level),
        .level_count (buffer_count),
        .room        (buffer_room)
    );

    // EOB words taken and not yet stepped
    logic [2:0] eob_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            eob_count <= '0;
        end else begin
            eob_count <= eob_count + 3'(eob_word) - 3'(eob_step);
        end
    end

    // Backlog of stage F: buffered levels, stored EOB words and the input
    // register. Every word is one step, and F steps in every cycle while the
    // backlog is not empty and no hold stops it at a block boundary.
    logic       backlog_small;
    logic [3:0] backlog_low;

    assign backlog_small = buffer_count <= COUNT_BITS'(2);
    assign backlog_low = 4'(buffer_count[1:0]) + 4'(eob_count) + 4'(input_valid);

    // Outside a hold, ready rises only when a word taken in the next cycle
    // would find F with nothing before it, so words caught under a hold are
    // worked off before new ones come in. Both cases of this cycle's transfer
    // are worked out from registers, and lvl_valid, a late input, only picks
    // one of them.
    logic room_ready;
    logic ready_if_idle;
    logic ready_if_taken;

    assign room_ready = buffer_room && queue_count <= 3'(QUEUE_DEPTH - 3);
    assign ready_if_idle = room_ready && (hold || (backlog_small && backlog_low <= 4'd2));
    assign ready_if_taken = room_ready && (hold || (backlog_small && backlog_low <= 4'd1));

    // Ready is a register, so both buffers keep room for the word in the input
    // register, the one crossing the port and one more before ready falls.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lvl_ready <= 1'b0;
        end else begin
            lvl_ready <= (lvl_valid && lvl_ready) ? ready_if_taken : ready_if_idle;
        end
    end

    // consumer side
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_block <= 1'b0;
            index <= '0;
        end else if (step) begin
            in_block <= !last_step;
            index <= last_step ? '0 : index + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            block <= head_fields;
            block_end_known <= head_end;
            block_eob <= head_eob;
        end else if (block_end_mark) begin
            block_end_known <= 1'b1;
            block_eob <= producer_count;
        end
        if (level_step) begin
            previous_zero <= buffer_empty ? input_level == 16'd0 : buffer_head_level == 15'd0;
        end
    end

    logic [SIZE_LOG2-1:0] row;
    logic [SIZE_LOG2-1:0] column;

    lane_scan #(
        .SIZE_LOG2(SIZE_LOG2)
    ) u_scan (
        .clk    (clk),
        .rst_n  (rst_n),
        .step   (step),
        .restart(last_step),
        .scan   (step_scan),
        .row    (row),
        .column (column)
    );

    function automatic logic [2:0] band_of(input logic [INDEX_BITS-1:0] position);
        if (position == '0) return 3'd0;
        if (position <= INDEX_BITS'(2)) return 3'd1;
        if (position <= INDEX_BITS'(5)) return 3'd2;
        if (position <= INDEX_BITS'(9)) return 3'd3;
        if (position <= BAND4_END) return 3'd4;
        return 3'd5;
    endfunction

    // stage F
    logic        f_valid;
    logic        f_eob;
    logic        f_more;
    logic        f_first;
    logic        f_last;
    logic [14:0] f_magnitude;
    logic        f_top;
    logic        f_left_edge;
    logic [1:0]  f_scan;
    logic [2:0]  f_band;
    logic        f_plane;
    logic        f_reference;
    logic [1:0]  f_context0;
    label_t      f_label;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            f_valid <= 1'b0;
        end else begin
            f_valid <= step;
        end
    end

    always_ff @(posedge clk) begin
        f_eob <= eob_step;
        f_more <= level_step && (index == '0 || !previous_zero);
        f_first <= index == '0;
        f_last <= last_step;
        f_magnitude <= step_magnitude;
        f_top <= row == '0;
        f_left_edge <= column == '0;
        f_scan <= step_scan;
        f_band <= band_of(index);
        f_plane <= step_fields.plane;
        f_reference <= step_fields.inter;
        f_context0 <= (step_fields.context0 == 2'd3) ? 2'd2 : step_fields.context0;
        f_label <= '{tag: step_fields.tag, mask: step_fields.mask, last: step_fields.last};
    end

    // stage P
    logic [10:0] step_token;
    logic [2:0]  step_energy;
    logic [13:0] step_extra;
    logic [2:0]  above_energy;
    logic [2:0]  left_energy;

    lane_token u_token (
        .magnitude(f_magnitude),
        .token    (step_token),
        .energy   (step_energy),
        .extra    (step_extra)
    );

    lane_energy_map #(
        .SIZE_LOG2(SIZE_LOG2)
    ) u_energy_map (
        .clk   (clk),
        .issue (step),
        .row   (row),
        .column(column),
        .write (f_valid && !f_eob),
        .energy(step_energy),
        .above (above_energy),
        .left  (left_energy)
    );

    logic        p_valid;
    logic        p_eob;
    logic [10:0] p_token;
    logic        p_more;
    logic        p_first;
    logic        p_last;
    logic [2:0]  p_above;
    logic [2:0]  p_left;
    logic        p_a_left;
    logic        p_b_above;
    logic [2:0]  p_band;
    logic [13:0] p_extra;
    logic        p_plane;
    logic        p_reference;
    logic [1:0]  p_context0;
    label_t      p_label;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            p_valid <= 1'b0;
        end else begin
            p_valid <= f_valid;
        end
    end

    // The first neighbour is the left one on the top row and in a row scan,
    // the second is the above one in the left column and in a column scan.
    always_ff @(posedge clk) begin
        p_eob <= f_eob;
        p_token <= f_eob ? 11'd0 : step_token;
        p_more <= f_more;
        p_first <= f_first;
        p_last <= f_last;
        p_above <= above_energy;
        p_left <= left_energy;
        p_a_left <= f_top || (!f_left_edge && f_scan == 2'd2);
        p_b_above <= f_left_edge || (!f_top && f_scan == 2'd1);
        p_band <= f_band;
        p_extra <= step_extra;
        p_plane <= f_plane;
        p_reference <= f_reference;
        p_context0 <= f_context0;
        p_label <= f_label;
    end

    // stage C
    logic [2:0] neighbour_a;
    logic [2:0] neighbour_b;
    logic [2:0] step_context;
    logic [7:0] cost_address;
    logic [8:0] tail_high;
    logic [8:0] tail_middle;
    logic [8:0] tail_low;

    assign neighbour_a = p_a_left ? p_left : p_above;
    assign neighbour_b = p_b_above ? p_above : p_left;
    assign step_context = p_first ? {1'b0, p_context0} : 3'((4'd1 + 4'(neighbour_a) + 4'(neighbour_b)) >> 1);
    assign cost_address = {p_plane, p_reference, p_band, step_context};

    lane_extra_cost u_extra_cost (
        .token (p_token[10:1]),
        .extra (p_extra),
        .high  (tail_high),
        .middle(tail_middle),
        .low   (tail_low)
    );

    // Tables are written only while the lane is idle, so a write never meets
    // a step's read.
    logic [127:0] cost_word;

    sram_256x128 u_cost_table (
        .clk       (clk),
        .enable    (tbl_we || p_valid),
        .write     (tbl_we),
        .address   (tbl_we ? tbl_addr : cost_address),
        .write_data(tbl_data),
        .read_data (cost_word)
    );

    logic        c_valid;
    logic        c_eob;
    logic [10:0] c_token;
    logic        c_more;
    logic        c_first;
    logic        c_last;
    logic [8:0]  c_tail_high;
    logic [8:0]  c_tail_middle;
    logic [8:0]  c_tail_low;
    label_t      c_label;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            c_valid <= 1'b0;
        end else begin
            c_valid <= p_valid;
        end
    end

    always_ff @(posedge clk) begin
        c_eob <= p_eob;
        c_token <= p_token;
        c_more <= p_more;
        c_first <= p_first;
        c_last <= p_last;
        c_tail_high <= tail_high;
        c_tail_middle <= tail_middle;
        c_tail_low <= tail_low;
        c_label <= p_label;
    end

    // stage R
    logic [8:0] token_cost;

    always_comb begin
        token_cost = c_eob ? cost_word[8:0] : 9'd0;
        for (int t = 0; t < 11; t++) begin
            token_cost = token_cost | (c_token[t] ? cost_word[9 * (t + 2) +: 9] : 9'd0);
        end
    end

    logic       r_valid;
    logic       r_first;
    logic       r_last;
    logic [8:0] r_token_cost;
    logic [8:0] r_more_cost;
    logic [9:0] r_tail;
    label_t     r_label;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r_valid <= 1'b0;
        end else begin
            r_valid <= c_valid;
        end
    end

    always_ff @(posedge clk) begin
        r_first <= c_first;
        r_last <= c_last;
        r_token_cost <= token_cost;
        r_more_cost <= c_more ? cost_word[17:9] : 9'd0;
        r_tail <= 10'(c_tail_high) + 10'(c_tail_middle) + 10'(c_tail_low);
        r_label <= c_label;
    end

    // stage A
    logic                 a_valid;
    logic                 a_first;
    logic                 a_last;
    logic [STEP_BITS-1:0] a_cost;
    label_t               a_label;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
        end else begin
            a_valid <= r_valid;
        end
    end

    always_ff @(posedge clk) begin
        a_first <= r_first;
        a_last <= r_last;
        a_cost <= STEP_BITS'(r_token_cost) + STEP_BITS'(r_more_cost) + STEP_BITS'(r_tail);
        a_label <= r_label;
    end

    // stage S
    logic [SUM_BITS-1:0] sum;
    logic                sum_done;
    label_t              sum_label;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_done <= 1'b0;
        end else begin
            sum_done <= a_valid && a_last;
        end
    end

    always_ff @(posedge clk) begin
        if (a_valid) begin
            sum <= (a_first ? '0 : sum) + SUM_BITS'(a_cost);
            sum_label <= a_label;
        end
    end

    // trailing zeros
    logic                trimmed;
    logic [SUM_BITS-1:0] kept;

    lane_trim #(
        .SUM_BITS(SUM_BITS)
    ) u_trim (
        .clk     (clk),
        .c_more  (c_more),
        .c_eob   (c_eob),
        .c_zero  (c_token[0]),
        .eob_cost(cost_word[8:0]),
        .a_valid (a_valid),
        .a_first (a_first),
        .a_last  (a_last),
        .sum     (sum),
        .trimmed (trimmed),
        .kept    (kept)
    );

    // output register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            blk_valid <= 1'b0;
        end else begin
            blk_valid <= sum_done;
        end
    end

    always_ff @(posedge clk) begin
        if (sum_done) begin
            blk_data <= {sum_label.tag, sum_label.mask, sum_label.last, 23'(trimmed ? kept : sum)};
        end
    end

    // A word crossing the port now counts as in flight.
    assign drained = !(lvl_valid && lvl_ready) && !input_valid && expect_first && !in_block
                  && queue_empty && buffer_empty && !f_valid && !p_valid && !c_valid
                  && !r_valid && !a_valid && !sum_done && !blk_valid;

endmodule
