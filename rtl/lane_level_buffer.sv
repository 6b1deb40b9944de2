// Level magnitudes waiting for a lane's stage F
//
// The buffer is DEPTH flops, or one or two 128x64 register files holding four
// levels a word and written one level at a time through the mask. The word of
// the read pointer stays at the memory output, read once as the pointer enters
// it, and levels written into that word from then on are kept in patch flops
// beside it. The head is thus ready in the cycle after its level is written,
// and stage F never waits on a non-empty buffer.

module lane_level_buffer #(
    parameter int DEPTH = 64,
    parameter int MEMORIES = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        arrive,
    input  logic        bypass,
    input  logic [14:0] arrive_level,
    input  logic        pop,
    output logic        empty,
    output logic [14:0] head_level,
    output logic [$clog2(DEPTH):0] level_count,
    output logic        room
);

    localparam int POINTER_BITS = $clog2(DEPTH);

    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS:0]   count;
    logic                    push;

    assign push = arrive && !bypass;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            case ({push, pop})
                2'b10: count <= count + 1'b1;
                2'b01: count <= count - 1'b1;
                default: count <= count;
            endcase
        end
    end

    assign empty = count == '0;
    assign level_count = count;

    assign room = count <= (POINTER_BITS + 1)'(DEPTH - 3);

    if (MEMORIES == 0) begin : g_flops

        logic [14:0] levels [DEPTH];

        function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
            return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
        endfunction

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                write_pointer <= '0;
                read_pointer <= '0;
            end else begin
                if (push) begin
                    write_pointer <= advance(write_pointer);
                end
                if (pop) begin
                    read_pointer <= advance(read_pointer);
                end
            end
        end

        always_ff @(posedge clk) begin
            if (push) begin
                levels[write_pointer] <= arrive_level;
            end
        end

        // DEPTH need not be a power of two, so the head is picked entry by entry.
        always_comb begin
            head_level = '0;
            for (int i = 0; i < DEPTH; i++) begin
                if (read_pointer == POINTER_BITS'(i)) begin
                    head_level = levels[i];
                end
            end
        end

    end else begin : g_memories

        localparam int WORD_BITS = POINTER_BITS - 2;

        logic [WORD_BITS-1:0] write_word;
        logic [1:0]           write_field;
        logic [WORD_BITS-1:0] read_word;
        logic [1:0]           read_field;
        logic [WORD_BITS-1:0] next_word;
        logic                 crossing;
        logic                 fetch;
        logic                 patch;
        logic                 store;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                write_pointer <= '0;
                read_pointer <= '0;
            end else begin
                if (push) begin
                    write_pointer <= write_pointer + 1'b1;
                end
                if (pop) begin
                    read_pointer <= read_pointer + 1'b1;
                end
            end
        end

        assign write_word = write_pointer[POINTER_BITS-1:2];
        assign write_field = write_pointer[1:0];
        assign read_word = read_pointer[POINTER_BITS-1:2];
        assign read_field = read_pointer[1:0];
        assign next_word = read_word + 1'b1;

        // The memory cannot read a word in the cycle it is written. A pop into
        // the next word reads what was written of it before this cycle, and a
        // level arriving for that word in the same cycle goes to the patch
        // alone.
        assign crossing = pop && read_field == 2'd3;
        assign fetch = crossing && count > (POINTER_BITS + 1)'(1);
        assign patch = push && (crossing ? write_word == next_word : write_word == read_word);
        assign store = push && !(fetch && patch);

        // patch of the held word
        logic [3:0]  patch_valid;
        logic [14:0] patch_levels [4];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                patch_valid <= '0;
            end else if (crossing) begin
                patch_valid <= patch ? 4'b0001 << write_field : 4'b0000;
            end else if (patch) begin
                patch_valid[write_field] <= 1'b1;
            end
        end

        always_ff @(posedge clk) begin
            if (patch) begin
                patch_levels[write_field] <= arrive_level;
            end
        end

        // memories
        logic [63:0] write_data;
        logic [63:0] write_mask;
        logic [63:0] read_data [MEMORIES];
        logic [63:0] head_word;

        assign write_data = {4{1'b0, arrive_level}};
        assign write_mask = {49'd0, 15'h7fff} << (16 * write_field);

        for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
            logic selected_write;
            logic selected_read;

            if (MEMORIES == 1) begin : g_single
                assign selected_write = 1'b1;
                assign selected_read = 1'b1;
            end else begin : g_pair
                assign selected_write = write_word[WORD_BITS-1] == 1'(m);
                assign selected_read = next_word[WORD_BITS-1] == 1'(m);
            end

            regfile_128x64 u_memory (
                .clk          (clk),
                .write        (store && selected_write),
                .write_address(write_word[6:0]),
                .write_data   (write_data),
                .write_mask   (write_mask),
                .read         (fetch && selected_read),
                .read_address (next_word[6:0]),
                .read_data    (read_data[m])
            );
        end

        if (MEMORIES == 1) begin : g_one_output
            assign head_word = read_data[0];
        end else begin : g_two_outputs
            logic bank;

            always_ff @(posedge clk) begin
                if (fetch) begin
                    bank <= next_word[WORD_BITS-1];
                end
            end

            assign head_word = read_data[bank];
        end

        assign head_level = patch_valid[read_field] ? patch_levels[read_field] : head_word[16 * read_field +: 15];

    end

endmodule
