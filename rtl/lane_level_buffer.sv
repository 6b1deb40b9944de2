// Level magnitudes waiting for a lane's stage F
//
// The buffer is DEPTH flops, or one or two 128x64 register files holding four
// levels a word and written one level at a time through the mask. A register
// file word is fetched a cycle ahead and held at the memory output. A fetch
// never reads the word being written in that cycle and hands out only the
// levels written before it, so a partly filled word is fetched again.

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
    output logic        head_valid,
    output logic [14:0] head_level,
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

        assign head_valid = !empty;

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

        logic [WORD_BITS-1:0]    write_word;
        logic [POINTER_BITS-1:0] following;
        logic [2:0]              limit;
        logic                    keep;
        logic                    fetch;
        logic [WORD_BITS-1:0]    fetch_word;
        logic [2:0]              fetch_limit;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                write_pointer <= '0;
                read_pointer <= '0;
            end else begin
                if (push) begin
                    write_pointer <= write_pointer + 1'b1;
                end
                if (pop) begin
                    read_pointer <= following;
                end
            end
        end

        assign write_word = write_pointer[POINTER_BITS-1:2];
        assign following = read_pointer + 1'b1;

        // The fetch is worked out with and without a pop, and the pop picks one
        // late. While levels wait here nothing bypasses, so an arriving level
        // is a write.
        // fields already written in the word of a read pointer
        function automatic logic [2:0] written_fields(input logic [POINTER_BITS-1:0] pointer,
                                                      input logic [POINTER_BITS-1:0] written);
            return (written[POINTER_BITS-1:2] == pointer[POINTER_BITS-1:2] && written[1:0] > pointer[1:0])
                 ? {1'b0, written[1:0]} : 3'd4;
        endfunction

        logic stay_keep;
        logic stay_fetch;
        logic move_keep;
        logic move_fetch;

        assign stay_keep = head_valid;
        assign stay_fetch = !head_valid && count != '0 && !(arrive && write_word == read_pointer[POINTER_BITS-1:2]);
        assign move_keep = head_valid && read_pointer[1:0] != 2'd3 && {1'b0, read_pointer[1:0]} + 3'd1 != limit;
        assign move_fetch = !move_keep && count > (POINTER_BITS + 1)'(1)
                         && !(arrive && write_word == following[POINTER_BITS-1:2]);

        assign keep = pop ? move_keep : stay_keep;
        assign fetch = pop ? move_fetch : stay_fetch;
        assign fetch_word = pop ? following[POINTER_BITS-1:2] : read_pointer[POINTER_BITS-1:2];
        assign fetch_limit = pop ? written_fields(following, write_pointer)
                                 : written_fields(read_pointer, write_pointer);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                head_valid <= 1'b0;
            end else begin
                head_valid <= fetch || keep;
            end
        end

        always_ff @(posedge clk) begin
            if (fetch) begin
                limit <= fetch_limit;
            end
        end

        // memories
        logic [63:0] write_data;
        logic [63:0] write_mask;
        logic [63:0] read_data [MEMORIES];
        logic [63:0] head_word;

        assign write_data = {4{1'b0, arrive_level}};
        assign write_mask = {49'd0, 15'h7fff} << (16 * write_pointer[1:0]);

        for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
            logic selected_write;
            logic selected_read;

            if (MEMORIES == 1) begin : g_single
                assign selected_write = 1'b1;
                assign selected_read = 1'b1;
            end else begin : g_pair
                assign selected_write = write_word[WORD_BITS-1] == 1'(m);
                assign selected_read = fetch_word[WORD_BITS-1] == 1'(m);
            end

            regfile_128x64 u_memory (
                .clk          (clk),
                .write        (push && selected_write),
                .write_address(write_word[6:0]),
                .write_data   (write_data),
                .write_mask   (write_mask),
                .read         (fetch && selected_read),
                .read_address (fetch_word[6:0]),
                .read_data    (read_data[m])
            );
        end

        if (MEMORIES == 1) begin : g_one_output
            assign head_word = read_data[0];
        end else begin : g_two_outputs
            logic bank;

            always_ff @(posedge clk) begin
                if (fetch) begin
                    bank <= fetch_word[WORD_BITS-1];
                end
            end

            assign head_word = read_data[bank];
        end
        assign head_level = head_word[16 * read_pointer[1:0] +: 15];

    end

endmodule
