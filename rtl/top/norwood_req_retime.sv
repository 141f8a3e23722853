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
    logic             column_valid;
    logic [WIDTH-1:0] column_data;
    logic             column_skid_valid;
    logic [WIDTH-1:0] column_skid_data;
    logic             column_pop;
    logic             column_main_load;
    logic             column_skid_load;
    logic             column_skid_valid_next;
    logic             column_main_clk;
    logic             column_skid_clk;
    logic             lane_ready_to_column;
    logic             lane_main_valid;
    logic             lane_pop;
    logic             lane_main_load;
    logic             lane_skid_load;
    logic             lane_skid_valid;
    logic             lane_skid_valid_next;
    logic [WIDTH-1:0] lane_skid_data;
    logic [WIDTH-1:0] lane_main_data;
    logic             lane_main_clk;
    logic             lane_skid_clk;
    logic [WIDTH-1:0] response_word;

    // last, and on lane 0 the response bit above it
    assign response_word = {{(WIDTH - 131){1'b1}}, 87'd0, response_data};

    // column register, with a skid behind the registered ready to the slice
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
    assign column_pop = column_valid & lane_ready_to_column;
    assign column_main_load = (column_skid_valid | column_push) & (~column_valid | column_pop);
    assign column_skid_load = column_push & column_valid & ~column_pop;
    assign column_skid_valid_next = column_skid_load | (column_skid_valid & ~column_pop);

    always_ff @(posedge clk) begin
        if (!column_reset_n) begin
            column_valid <= 1'b0;
            column_skid_valid <= 1'b0;
            slice_ready <= 1'b0;
        end else begin
            column_valid <= column_skid_valid | column_push | (column_valid & ~column_pop);
            column_skid_valid <= column_skid_valid_next;
            slice_ready <= ~column_skid_valid_next & ~((RESPONSES != 0) & response_next);
        end
    end

    clock_gate u_column_main_gate (
        .clk         (clk),
        .enable      (column_main_load),
        .test_enable (scan_en),
        .gated_clk   (column_main_clk)
    );

    clock_gate u_column_skid_gate (
        .clk         (clk),
        .enable      (column_skid_load),
        .test_enable (scan_en),
        .gated_clk   (column_skid_clk)
    );

    always_ff @(posedge column_main_clk) begin
        if (column_skid_valid) begin
            column_data <= column_skid_data;
        end else begin
            column_data <= column_in;
        end
    end

    always_ff @(posedge column_skid_clk) begin
        column_skid_data <= column_in;
    end

    // output skid at the pins
    assign lane_pop = lane_valid & lane_ready;
    assign lane_main_load = (lane_skid_valid | column_pop) & (~lane_main_valid | lane_pop);
    assign lane_skid_load = column_pop & lane_main_valid & ~lane_pop;
    assign lane_skid_valid_next = lane_skid_load | (lane_skid_valid & ~lane_pop);

    always_ff @(posedge clk) begin
        if (!lane_reset_n) begin
            lane_skid_valid <= 1'b0;
            lane_ready_to_column <= 1'b0;
            response_sent <= 1'b0;
        end else begin
            lane_skid_valid <= lane_skid_valid_next;
            lane_ready_to_column <= ~lane_skid_valid_next;
            response_sent <= (RESPONSES != 0) & lane_pop & lane_main_data[WIDTH-1];
        end
    end

    always_ff @(posedge clk) begin
        if (!lane_reset_n) begin
            lane_main_valid <= 1'b0;
        end else begin
            lane_main_valid <= lane_skid_valid | column_pop | (lane_main_valid & ~lane_pop);
        end
    end

    // forced low from the moment rst_n falls, by the synchroniser beside the pins
    assign lane_valid = lane_main_valid & port_reset_n;

    clock_gate u_lane_main_gate (
        .clk         (clk),
        .enable      (lane_main_load),
        .test_enable (scan_en),
        .gated_clk   (lane_main_clk)
    );

    clock_gate u_lane_skid_gate (
        .clk         (clk),
        .enable      (lane_skid_load),
        .test_enable (scan_en),
        .gated_clk   (lane_skid_clk)
    );

    always_ff @(posedge lane_main_clk) begin
        if (lane_skid_valid) begin
            lane_main_data <= lane_skid_data;
        end else begin
            lane_main_data <= column_data;
        end
    end

    always_ff @(posedge lane_skid_clk) begin
        lane_skid_data <= column_data;
    end

    assign lane_data = {{(144 - WIDTH){1'b0}}, lane_main_data};

endmodule
