// Registered copies of the core reset, one chain of flops for each branch

module reset_tree #(
    parameter int BRANCHES = 1,
    parameter int STAGES = 2
) (
    input  logic                clk,
    input  logic                rst_n_sync,
    output logic [BRANCHES-1:0] rst_n
);

    for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
        logic [STAGES-1:0] stage_q;

        // Placement puts the last flop of each chain near its loads
        always_ff @(posedge clk) begin
            stage_q[0] <= rst_n_sync;
            for (int i = 1; i < STAGES; i++) begin
                stage_q[i] <= stage_q[i - 1];
            end
        end

        assign rst_n[b] = stage_q[STAGES-1];
    end

endmodule
