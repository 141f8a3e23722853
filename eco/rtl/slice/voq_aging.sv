module voq_aging (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [3:0]   epoch,
    output logic [3:0]   epoch_now,
    output logic         wrap,
    output logic [31:0]  limits,
    input  logic         limit_write,
    input  logic [31:0]  limit_data,
    input  logic [2:0]   count_select,
    output logic [31:0]  count_data,
    input  logic [6:0]   decision_queue,
    input  logic         decision_taken,
    input  logic         decision_closes,
    input  logic [10:0]  decision_new_tail,
    input  logic [10:0]  decision_tail,
    output logic         renew,
    output logic         mark_valid,
    output logic [6:0]   mark_queue,
    output logic [10:0]  mark_address,
    input  logic [6:0]   query_queue,
    output logic [10:0]  query_previous,
    output logic [10:0]  query_current,
    output logic [1:0]   query_generation,
    input  logic         end_write,
    input  logic [6:0]   end_queue,
    input  logic [1:0]   end_generation,
    input  logic         req_valid,
    input  logic         req_ready,
    input  logic [2:0]   req_class,
    input  logic [3:0]   req_drops
);

    // epoch port register and the epoch of the slice's aging
    logic [3:0] epoch_port;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            epoch_port <= 4'd0;
            epoch_now  <= 4'd0;
        end else begin
            epoch_port <= epoch;
            epoch_now  <= epoch_port;
        end
    end

    assign wrap = epoch_now == 4'd15 && epoch_port == 4'd0;

    // limits, four bits a class, zero turns aging off
    logic limit_clk;

    clock_gate u_limit_gate (
        .clk         (clk),
        .enable      (limit_write || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (limit_clk)
    );

    always_ff @(posedge limit_clk) begin
        if (!rst_n)
            limits <= 32'd0;
        else
            limits <= limit_data;
    end

    // first words of the current and the previous generation of each queue, a generation being the
    // sixteen epochs between two wraps; the first descriptor of a queue in a generation starts a word
    logic [10:0] previous_start  [0:127];
    logic [10:0] current_start   [0:127];
    logic [1:0]  head_generation [0:127];
    logic [10:0] current_data;
    logic [1:0]  generation_end;

    assign current_data   = mark_address | {11{wrap || !rst_n}};

    // a burst's end is written a cycle later and forwarded, to keep the offset loop off the 128 enables
    logic       pending;
    logic [6:0] pending_queue;
    logic [1:0] pending_generation;

    always_ff @(posedge clk) begin
        if (!rst_n)
            pending <= 1'b0;
        else
            pending <= end_write;
    end

    always_ff @(posedge clk) begin
        if (end_write) begin
            pending_queue      <= end_queue;
            pending_generation <= (wrap && end_generation != 2'd2) ? end_generation + 2'd1 : end_generation;
        end
    end

    assign generation_end = (wrap && pending_generation != 2'd2) ? pending_generation + 2'd1 : pending_generation;

    // an address with both upper bank bits set is no word, and marks a queue without one
    assign renew        = current_start[decision_queue][10:9] == 2'b11;
    assign mark_valid   = decision_taken && renew;
    assign mark_queue   = decision_queue;
    assign mark_address = decision_closes ? decision_new_tail : decision_tail;

    // every previous start moves at a wrap, so one gate serves them all
    logic gclk_previous;

    clock_gate u_gate_previous (
        .clk         (clk),
        .enable      (wrap || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (gclk_previous)
    );

    for (genvar q = 0; q < 128; q++) begin : g_queue
        logic        ended;
        logic        gclk_current;
        logic        gclk_head;
        logic [10:0] previous;
        logic [10:0] current;
        logic [1:0]  generation;

        assign ended = pending && pending_queue == 7'(q);

        clock_gate u_gate_current (
            .clk         (clk),
            .enable      ((mark_valid && mark_queue == 7'(q)) || wrap || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (gclk_current)
        );

        always_ff @(posedge gclk_current) begin
            current <= current_data;
        end

        // the previous start is cleared in the second cycle of reset, from the cleared current start
        always_ff @(posedge gclk_previous) begin
            previous <= current;
        end

        clock_gate u_gate_head (
            .clk         (clk),
            .enable      (ended || wrap || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (gclk_head)
        );

        always_ff @(posedge gclk_head) begin
            if (!rst_n)
                generation <= 2'd0;
            else if (ended)
                generation <= generation_end;
            else if (generation != 2'd2)
                generation <= generation + 2'd1;
        end

        assign previous_start[q]  = previous;
        assign current_start[q]   = current;
        assign head_generation[q] = generation;
    end

    assign query_previous   = previous_start[query_queue];
    assign query_current    = current_start[query_queue];
    assign query_generation = (pending && pending_queue == query_queue) ? pending_generation
                                                                        : head_generation[query_queue];

    // drop counters of the eight classes, counted at the request port
    logic       drop_seen;
    logic [2:0] drop_class;
    logic [2:0] drop_number;

    always_ff @(posedge clk) begin
        if (!rst_n)
            drop_seen <= 1'b0;
        else
            drop_seen <= req_valid && req_ready && req_drops != 4'd0;
    end

    always_ff @(posedge clk) begin
        drop_class  <= req_class;
        drop_number <= 3'(req_drops[0]) + 3'(req_drops[1]) + 3'(req_drops[2]) + 3'(req_drops[3]);
    end

    logic [31:0] drop_count [0:7];

    for (genvar c = 0; c < 8; c++) begin : g_class
        logic gclk_count;

        clock_gate u_gate (
            .clk         (clk),
            .enable      ((drop_seen && drop_class == 3'(c)) || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (gclk_count)
        );

        logic [31:0] count;

        always_ff @(posedge gclk_count) begin
            if (!rst_n)
                count <= 32'd0;
            else
                count <= count + {29'd0, drop_number};
        end

        assign drop_count[c] = count;
    end

    assign count_data = drop_count[count_select];

endmodule
