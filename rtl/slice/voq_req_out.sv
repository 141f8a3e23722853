module voq_req_out (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    input  logic [143:0] in_data,
    output logic         in_ready,
    output logic         req_valid,
    input  logic         req_ready,
    output logic [143:0] req_data,
    output logic         sent_with_slots
);

    logic         skid_valid;
    logic [143:0] skid_data;
    logic         out_free;
    logic         load_out;
    logic         load_skid;

    // the source sees a registered ready, the skid takes the one request in flight
    assign in_ready  = !skid_valid;
    assign out_free  = !req_valid || req_ready;
    assign load_out  = out_free && (skid_valid || in_valid);
    assign load_skid = in_valid && !skid_valid && !out_free;

    assign sent_with_slots = req_valid && req_ready && (req_data[122:120] != 3'd0);

    // output and skid registers take their enables from req_ready, so they
    // load through their own enables and not clock gates, which would be
    // clocked ahead of the port's other registers
    always_ff @(posedge clk) begin
        if (load_out)
            req_data <= skid_valid ? skid_data : in_data;
    end

    always_ff @(posedge clk) begin
        if (load_skid)
            skid_data <= in_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (out_free)
                req_valid <= skid_valid || in_valid;
            if (out_free)
                skid_valid <= 1'b0;
            else if (in_valid)
                skid_valid <= 1'b1;
        end
    end

endmodule
