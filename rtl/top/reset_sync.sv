module reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic sync_reset_n
);

    logic first_n;
    logic second_n;

    // kept apart, since every instance has the same inputs and synthesis
    // would otherwise merge the copies at the die's edges into one
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_n <= 1'b0;
            second_n <= 1'b0;
        end else begin
            first_n <= 1'b1;
            second_n <= first_n;
        end
    end

    assign sync_reset_n = second_n;

endmodule
