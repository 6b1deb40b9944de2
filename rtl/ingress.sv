// Sixteen stream stages between the south pins and the slices

module ingress (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rst_n_early,
    input  logic         streams_open,
    input  logic [15:0]  lvl_valid,
    input  logic [511:0] lvl_data,
    output logic [15:0]  lvl_ready,
    output logic [15:0]  slice_valid,
    output logic [511:0] slice_data,
    input  logic [15:0]  slice_ready,
    output logic         ingress_empty
);

    logic [15:0] held;

    for (genvar s = 0; s < 16; s++) begin : g_stream
        ingress_stage u_stage (
            .clk         (clk),
            .rst_n       (rst_n),
            .rst_n_early (rst_n_early),
            .streams_open(streams_open),
            .lvl_valid   (lvl_valid[s]),
            .lvl_data    (lvl_data[32 * s +: 32]),
            .lvl_ready   (lvl_ready[s]),
            .slice_valid (slice_valid[s]),
            .slice_data  (slice_data[32 * s +: 32]),
            .slice_ready (slice_ready[s]),
            .held        (held[s])
        );
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ingress_empty <= 1'b1;
        end else begin
            ingress_empty <= held == '0;
        end
    end

endmodule
