module norwood_enq_skid #(
    parameter int WIDTH = 48,
    parameter int PACKETS = 0
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             port_reset_n,
    input  logic             started,
    input  logic             packet_done,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_pop,
    output logic [WIDTH-1:0] out_data
);

    logic             push;
    logic             skid_load;
    logic             main_valid_next;
    logic             skid_valid;
    logic             skid_valid_next;
    logic [WIDTH-1:0] skid_data;
    logic             packet_open;
    logic             packet_open_next;
    logic             ready;

    assign push = in_valid & in_ready;
    assign skid_load = push & out_valid & ~out_pop;
    assign main_valid_next = skid_valid | push | (out_valid & ~out_pop);
    assign skid_valid_next = skid_load | (skid_valid & ~out_pop);

    // occupancy
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            out_valid <= main_valid_next;
            skid_valid <= skid_valid_next;
        end
    end

    // configuration packet open
    assign packet_open_next = (PACKETS != 0) & ((push & in_data[WIDTH-1]) | (packet_open & ~packet_done));

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            packet_open <= 1'b0;
        end else begin
            packet_open <= packet_open_next;
        end
    end

    // pin ready, forced low from the moment rst_n falls
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ready <= 1'b0;
        end else begin
            ready <= started & ~skid_valid_next & ~packet_open_next;
        end
    end

    assign in_ready = ready & port_reset_n;

    // data, loaded through enables formed from registers: a clock gate
    // enabled from enq_valid is clocked ahead of the port's other registers,
    // and enq_valid leaves too little of the cycle to fan out to the data.
    // Each register loads whenever it is free, and what it takes without a
    // push is never valid
    always_ff @(posedge clk) begin
        if (~out_valid | out_pop) begin
            if (skid_valid) begin
                out_data <= skid_data;
            end else begin
                out_data <= in_data;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (~skid_valid) begin
            skid_data <= in_data;
        end
    end

endmodule
