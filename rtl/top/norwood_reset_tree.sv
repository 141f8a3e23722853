module norwood_reset_tree #(
    parameter int LEAVES = 1
) (
    input  logic              clk,
    input  logic              sync_reset_n,
    output logic [LEAVES-1:0] leaf_reset_n
);

    logic trunk_n;

    always_ff @(posedge clk) begin
        trunk_n <= sync_reset_n;
    end

    // one register per leaf
    for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
        logic leaf_n;

        (* keep *)
        always_ff @(posedge clk) begin
            leaf_n <= trunk_n;
        end

        assign leaf_reset_n[i] = leaf_n;
    end

endmodule
