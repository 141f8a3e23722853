module norwood_epoch (
    input  logic            clk,
    input  logic            reset_n,
    input  logic            scan_en,
    input  logic            period_write,
    input  logic [19:0]     period_wdata,
    output logic [19:0]     epoch_period,
    output logic [3:0]      epoch,
    output logic [7:0][3:0] slice_epoch
);

    localparam logic [19:0] PERIOD_RESET = 20'h00FFF;

    logic [19:0] cycles;
    logic        tick;
    logic        period_clk;

    clock_gate u_period_gate (
        .clk         (clk),
        .enable      (period_write | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (period_clk)
    );

    always_ff @(posedge period_clk) begin
        if (!reset_n) begin
            epoch_period <= PERIOD_RESET;
        end else begin
            epoch_period <= period_wdata;
        end
    end

    // prescaler, restarted by a write of the period
    assign tick = cycles == epoch_period;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            cycles <= 20'd0;
            epoch <= 4'd0;
        end else if (period_write) begin
            cycles <= 20'd0;
        end else if (tick) begin
            cycles <= 20'd0;
            epoch <= epoch + 4'd1;
        end else begin
            cycles <= cycles + 20'd1;
        end
    end

    // one register per slice
    for (genvar s = 0; s < 8; s++) begin : g_slice
        logic [3:0] copy;

        (* keep *)
        always_ff @(posedge clk) begin
            copy <= epoch;
        end

        assign slice_epoch[s] = copy;
    end

endmodule
