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
    output logic [47:0]      out_data,
    output logic             packet_valid,
    input  logic             packet_take,
    output logic [WIDTH-2:0] packet_data
);

    logic             marked;
    logic             push;
    logic             word_push;
    logic             packet_push;
    logic             spare_push;
    logic             spare_move;
    logic             main_push;
    logic             skid_load;
    logic             main_valid_next;
    logic             skid_valid;
    logic             skid_valid_next;
    logic [47:0]      skid_data;
    logic             spare_valid;
    logic             spare_valid_next;
    logic [47:0]      in_word;
    logic [47:0]      spare_word;
    logic [WIDTH-2:0] held;
    logic             offered;
    logic             packet_open;
    logic             packet_open_next;
    logic             ready;

    // a marked word goes to the packet register, and a descriptor to the
    // skid, or to the packet register as a spare entry while the skid is full
    assign marked = (PACKETS != 0) & in_data[WIDTH-1];
    assign push = in_valid & in_ready;
    assign packet_push = push & marked;
    assign word_push = push & ~marked & ~skid_valid;
    assign spare_push = push & ~marked & skid_valid;
    assign spare_move = spare_valid & ~skid_valid;
    assign main_push = word_push | spare_move;
    assign skid_load = main_push & out_valid & ~out_pop;
    assign main_valid_next = skid_valid | main_push | (out_valid & ~out_pop);
    assign skid_valid_next = skid_load | (skid_valid & ~out_pop);
    assign spare_valid_next = spare_push | (spare_valid & ~spare_move);

    // occupancy
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            spare_valid <= 1'b0;
            packet_valid <= 1'b0;
        end else begin
            out_valid <= main_valid_next;
            skid_valid <= skid_valid_next;
            spare_valid <= spare_valid_next;
            packet_valid <= packet_push | (packet_valid & ~packet_take);
        end
    end

    // configuration packet open
    assign packet_open_next = packet_push | (packet_open & ~packet_done);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            packet_open <= 1'b0;
        end else begin
            packet_open <= packet_open_next;
        end
    end

    // a source holds a marked word until it is taken, so ready rises for it
    // in the next cycle even while the skid is full. A descriptor that a
    // source offers in its place then goes to the spare entry
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            offered <= 1'b0;
        end else begin
            offered <= in_valid & marked;
        end
    end

    // pin ready, forced low from the moment rst_n falls
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ready <= 1'b0;
        end else begin
            ready <= started & ~packet_open_next & ~spare_valid_next & (~skid_valid_next | offered);
        end
    end

    assign in_ready = ready & port_reset_n;

    // data, loaded through enables formed from registers: a clock gate
    // enabled from enq_valid is clocked ahead of the port's other registers,
    // and enq_valid leaves too little of the cycle to fan out to the data.
    // Each register loads whenever it is free, and what it takes without a
    // push is never valid
    assign in_word = in_data[WIDTH-1 -: 48];
    assign spare_word = {1'b0, held[WIDTH-2 -: 47]};

    always_ff @(posedge clk) begin
        if (~out_valid | out_pop) begin
            if (skid_valid) begin
                out_data <= skid_data;
            end else if (spare_valid) begin
                out_data <= spare_word;
            end else begin
                out_data <= in_word;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (~skid_valid) begin
            if (spare_valid) begin
                skid_data <= spare_word;
            end else begin
                skid_data <= in_word;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (~packet_valid & ~spare_valid) begin
            held <= in_data[WIDTH-2:0];
        end
    end

    assign packet_data = held;

endmodule
