module reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst_n,
    output logic sync_reset_n
);

    logic [STAGES-1:0] shift_n;

    // kept apart, since every instance has the same inputs and synthesis
    // would otherwise merge the copies at the die's edges into one
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            shift_n <= '0;
        else
            shift_n <= {shift_n[STAGES-2:0], 1'b1};
    end

    assign sync_reset_n = shift_n[STAGES-1];

endmodule
