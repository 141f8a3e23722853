module norwood_xbar (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_en,
    input  logic [7:0]       head_valid,
    input  logic [7:0][47:0] head_data,
    output logic [7:0]       head_pop,
    output logic             packet_valid,
    input  logic             packet_take,
    input  logic [7:0]       column_return,
    output logic [7:0]       out_valid,
    output logic [7:0][43:0] out_data,
    output logic [31:0]      discarded
);

    // the column register and four entries behind it, which cover the five
    // cycles from a grant here to its credit's return through two registers
    localparam logic [2:0] COLUMN_ENTRIES = 3'd5;

    logic [7:0]      marked;
    logic [7:0][7:0] target;
    logic [7:0]      discard;
    logic [7:0][7:0] grant;
    logic [7:0][7:0] granted_to;
    logic [7:0]      granted;
    logic [2:0]      discard_count;
    logic            discard_clk;

    function automatic logic [7:0] lowest(input logic [7:0] vector);
        lowest = vector & (~vector + 8'd1);
    endfunction

    function automatic logic [7:0] above(input logic [7:0] onehot);
        above = ~((onehot << 1) - 8'd1);
    endfunction

    function automatic logic [2:0] count_ones(input logic [6:0] vector);
        count_ones = 3'd0;
        for (int i = 0; i < 7; i++) begin
            count_ones = count_ones + {2'd0, vector[i]};
        end
    endfunction

    // stream heads
    for (genvar n = 0; n < 8; n++) begin : g_stream
        assign marked[n] = head_data[n][47];
        assign target[n] = 8'd1 << head_data[n][46:44];
        assign head_pop[n] = (|granted_to[n]) | discard[n] | ((n == 0) & packet_take);
    end

    assign packet_valid = head_valid[0] & marked[0];
    assign discard = head_valid & marked & 8'hFE;

    // one round-robin arbiter, output register and credit count per slice
    for (genvar s = 0; s < 8; s++) begin : g_slice
        logic [7:0]       request;
        logic [7:0]       masked;
        logic [7:0]       mask;
        logic [8:0][43:0] merged;
        logic [43:0]      data;
        logic             data_clk;
        logic [2:0]       credit;
        logic [2:0]       credit_next;
        logic             credit_ok;
        logic             returned;

        for (genvar n = 0; n < 8; n++) begin : g_stream
            assign request[n] = head_valid[n] & ~marked[n] & target[n][s] & credit_ok;
            assign granted_to[n][s] = grant[s][n];
            assign merged[n + 1] = merged[n] | ({44{grant[s][n]}} & head_data[n][43:0]);
        end

        assign merged[0] = 44'd0;
        assign masked = request & mask;
        assign grant[s] = (|masked) ? lowest(masked) : lowest(request);
        assign granted[s] = |grant[s];

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                mask <= 8'd0;
            end else if (granted[s]) begin
                mask <= above(grant[s]);
            end
        end

        clock_gate u_gate (
            .clk         (clk),
            .enable      (granted[s]),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge data_clk) begin
            data <= merged[8];
        end

        assign out_data[s] = data;

        // entries free in the column buffer, returned through a register at
        // each end of the band
        assign credit_next = credit - {2'd0, granted[s]} + {2'd0, returned};

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                returned <= 1'b0;
                credit <= COLUMN_ENTRIES;
                credit_ok <= 1'b1;
            end else begin
                returned <= column_return[s];
                credit <= credit_next;
                credit_ok <= credit_next != 3'd0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            out_valid <= 8'd0;
        end else begin
            out_valid <= granted;
        end
    end

    // discarded marked words
    assign discard_count = count_ones(discard[7:1]);

    clock_gate u_discard_gate (
        .clk         (clk),
        .enable      ((discard_count != 3'd0) | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (discard_clk)
    );

    always_ff @(posedge discard_clk) begin
        if (!reset_n) begin
            discarded <= 32'd0;
        end else begin
            discarded <= discarded + {29'd0, discard_count};
        end
    end

endmodule
