module norwood_req_retime #(
    parameter int RESPONSES = 0
) (
    input  logic         clk,
    input  logic         column_reset_n,
    input  logic         lane_reset_n,
    input  logic         port_reset_n,
    input  logic         scan_en,
    input  logic         slice_valid,
    output logic         slice_ready,
    input  logic [131:0] slice_data,
    input  logic         response_valid,
    input  logic         response_next,
    input  logic [43:0]  response_data,
    output logic         response_taken,
    output logic         response_sent,
    output logic         lane_valid,
    input  logic         lane_ready,
    output logic [143:0] lane_data
);

    // lane 0 also carries the response bit
    localparam int WIDTH = (RESPONSES != 0) ? 133 : 132;

    logic             column_push;
    logic [WIDTH-1:0] column_in;
    logic             column_skid_valid;
    logic [WIDTH-1:0] column_skid_data;
    logic             column_skid_load;
    logic             column_skid_valid_next;
    logic             column_skid_clk;
    logic [1:0]       credits;
    logic             credit_return;
    logic             send;
    logic             send_valid;
    logic [WIDTH-1:0] send_data;
    logic             send_clk;
    logic             lane_main_valid;
    logic [WIDTH-1:0] lane_main_data;
    logic             lane_pop;
    logic             lane_main_load;
    logic [1:0]       lane_count;
    logic [1:0]       lane_write_slot;
    logic [1:0]       lane_read_slot;
    logic             lane_write;
    logic             lane_read;
    logic [1:0][WIDTH-1:0] lane_entry;
    logic [WIDTH-1:0] lane_head;
    logic [WIDTH-1:0] response_word;

    // last, and on lane 0 the response bit above it
    assign response_word = {{(WIDTH - 131){1'b1}}, 87'd0, response_data};

    // column: a request goes east in the cycle after it arrives while the
    // column holds a credit, and waits in the skid otherwise; the send
    // register is the only source of the wire to the pins, and the credits
    // come back from a register at the pins, so each crossing of the die is
    // from a register to a few gates
    always_comb begin
        if (RESPONSES != 0 && response_valid) begin
            column_push = ~column_skid_valid;
            column_in = response_word;
        end else begin
            column_push = slice_valid & slice_ready;
            column_in = {{(WIDTH - 132){1'b0}}, slice_data};
        end
    end

    assign response_taken = (RESPONSES != 0) & response_valid & ~column_skid_valid;
    assign send = ((credits != 2'd0) | credit_return) & (column_skid_valid | column_push);
    assign column_skid_load = column_push & (column_skid_valid | ~send);
    assign column_skid_valid_next = column_skid_load | (column_skid_valid & ~send);

    always_ff @(posedge clk) begin
        if (!column_reset_n) begin
            column_skid_valid <= 1'b0;
            slice_ready <= 1'b0;
            credits <= 2'd3;
            send_valid <= 1'b0;
        end else begin
            column_skid_valid <= column_skid_valid_next;
            slice_ready <= ~column_skid_valid_next & ~((RESPONSES != 0) & response_next);
            credits <= credits + {1'b0, credit_return} - {1'b0, send};
            send_valid <= send;
        end
    end

    clock_gate u_column_skid_gate (
        .clk         (clk),
        .enable      (column_skid_load),
        .test_enable (scan_en),
        .gated_clk   (column_skid_clk)
    );

    clock_gate u_send_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (send_clk)
    );

    always_ff @(posedge column_skid_clk) begin
        column_skid_data <= column_in;
    end

    always_ff @(posedge send_clk) begin
        if (column_skid_valid) begin
            send_data <= column_skid_data;
        end else begin
            send_data <= column_in;
        end
    end

    // pins: the output register and two entries behind it, one for each
    // credit in flight on the wire and in the return register
    assign lane_pop = lane_valid & lane_ready;
    assign lane_main_load = ((lane_count != 2'd0) | send_valid) & (~lane_main_valid | lane_pop);
    assign lane_write = send_valid & ((lane_count != 2'd0) | (lane_main_valid & ~lane_pop));
    assign lane_read = lane_main_load & (lane_count != 2'd0);

    always_ff @(posedge clk) begin
        if (!lane_reset_n) begin
            lane_main_valid <= 1'b0;
            lane_count <= 2'd0;
            lane_write_slot <= 2'b01;
            lane_read_slot <= 2'b01;
            credit_return <= 1'b0;
            response_sent <= 1'b0;
        end else begin
            lane_main_valid <= lane_main_load | (lane_main_valid & ~lane_pop);
            lane_count <= lane_count + {1'b0, lane_write} - {1'b0, lane_read};
            if (lane_write) begin
                lane_write_slot <= ~lane_write_slot;
            end
            if (lane_read) begin
                lane_read_slot <= ~lane_read_slot;
            end
            credit_return <= lane_pop;
            response_sent <= (RESPONSES != 0) & lane_pop & lane_main_data[WIDTH-1];
        end
    end

    // the pin side loads through enables formed from its own registers: a
    // clock gate enabled from req_ready is clocked ahead of the port's other
    // registers, and the send valid, which crosses the die, left no time to
    // fan out to the data. An entry takes the send register whenever it is
    // free, and the output register whenever it is free or popped; what they
    // take without a request behind it is never valid
    for (genvar i = 0; i < 2; i++) begin : g_entry
        always_ff @(posedge clk) begin
            if (lane_write_slot[i] & (lane_count != 2'd2)) begin
                lane_entry[i] <= send_data;
            end
        end
    end

    assign lane_head = lane_read_slot[0] ? lane_entry[0] : lane_entry[1];

    // forced low from the moment rst_n falls, by the synchroniser beside the pins
    assign lane_valid = lane_main_valid & port_reset_n;

    always_ff @(posedge clk) begin
        if (~lane_main_valid | lane_pop) begin
            if (lane_count != 2'd0) begin
                lane_main_data <= lane_head;
            end else begin
                lane_main_data <= send_data;
            end
        end
    end

    assign lane_data = {{(144 - WIDTH){1'b0}}, lane_main_data};

endmodule
