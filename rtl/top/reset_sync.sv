module reset_sync #(
    parameter int LEAVES = 1
) (
    input  logic              clk,
    input  logic              rst_n,
    output logic              port_reset_n,
    output logic [LEAVES-1:0] leaf_reset_n
);

    logic first_n;
    logic second_n;

    logic trunk_n;

    // synchroniser
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_n <= 1'b0;
            second_n <= 1'b0;
        end else begin
            first_n <= 1'b1;
            second_n <= first_n;
        end
    end

    assign port_reset_n = second_n;

    // registered tree, one register per leaf
    always_ff @(posedge clk) begin
        trunk_n <= second_n;
    end

    for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
        logic leaf_n;

        (* keep *)
        always_ff @(posedge clk) begin
            leaf_n <= trunk_n;
        end

        assign leaf_reset_n[i] = leaf_n;
    end

endmodule
