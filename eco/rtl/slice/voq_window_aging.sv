module voq_window_aging #(
    parameter int CONTEXTS = 6
) (
    input  logic         clk,
    input  logic [3:0]   epoch_now,
    input  logic         wrap,
    input  logic [31:0]  limits,
    input  logic [10:0]  query_previous,
    input  logic [10:0]  query_current,
    input  logic [1:0]   query_generation,
    input  logic         mark_valid,
    input  logic [6:0]   mark_queue,
    input  logic [10:0]  mark_address,
    input  logic         create,
    input  logic [2:0]   create_index,
    input  logic [6:0]   create_queue,
    input  logic         forward,
    input  logic [2:0]   forward_index,
    input  logic [6:0]   context_queue [CONTEXTS],
    input  logic [2:0]   ring_head,
    input  logic         active,
    input  logic         start,
    input  logic         start_drop,
    input  logic [2:0]   start_index,
    input  logic [10:0]  start_address [3],
    input  logic [127:0] start_word [3],
    input  logic [3:0]   window_valid,
    input  logic [10:0]  window_address [4],
    input  logic [127:0] window_word [4],
    input  logic [1:0]   shift,
    input  logic         arrive,
    input  logic         arrive_refresh,
    input  logic [10:0]  arrive_address,
    input  logic [127:0] arrive_word,
    input  logic         arrive_pair,
    input  logic [10:0]  pair_address,
    input  logic [127:0] pair_word,
    input  logic         end_past,
    input  logic [10:0]  past_link,
    output logic [3:0]   counted [2],
    output logic [3:0]   dropped [2],
    output logic [1:0]   end_generation
);

    // generation of a word from the one before it: the first word of a generation resets the count
    function automatic logic [1:0] generation_of(input logic [1:0] earlier, input logic [10:0] address,
                                                 input logic [10:0] previous, input logic [10:0] current);
        if (address == current)
            return 2'd0;
        if (address == previous && earlier == 2'd2)
            return 2'd1;
        return earlier;
    endfunction

    function automatic logic [1:0] generation_step(input logic [1:0] generation, input logic step);
        return (step && generation != 2'd2) ? generation + 2'd1 : generation;
    endfunction

    logic [1:0]  context_generation [CONTEXTS];
    logic [10:0] context_previous   [CONTEXTS];
    logic [10:0] context_current    [CONTEXTS];
    logic [1:0]  window_generation  [4];
    logic [1:0]  after_generation   [4];

    // generation of each context's head word and its queue's first words of the last two generations
    for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
        logic creating;
        logic taking;

        assign creating = create && create_index == 3'(i);
        assign taking   = forward && forward_index == 3'(i);

        always_ff @(posedge clk) begin
            logic [6:0]  queue;
            logic [1:0]  generation;
            logic [10:0] current;
            queue      = creating ? create_queue : context_queue[i];
            generation = creating ? query_generation : context_generation[i];
            current    = creating ? query_current : context_current[i];
            if (taking)
                generation = after_generation[0];
            if (mark_valid && mark_queue == queue)
                current = mark_address;
            context_generation[i] <= generation_step(generation, wrap);
            if (wrap) begin
                context_previous[i] <= current;
                context_current[i]  <= 11'h7FF;
            end else begin
                context_previous[i] <= creating ? query_previous : context_previous[i];
                context_current[i]  <= current;
            end
        end
    end

    // limits of the running burst's class and of the burst that starts
    logic [3:0] limit_active;
    logic [3:0] limit_start;

    assign limit_active = limits[4*context_queue[ring_head][2:0] +: 4];
    assign limit_start  = limits[4*context_queue[start_index][2:0] +: 4];

    // stale flags of the held words, of the arrival and of the word linked beside a refresh at this
    // epoch, ahead of the window's shift so that the flags take the words' own select and add nothing
    // to the offset loop
    logic [3:0] stale_held [4];
    logic [3:0] stale_arrival;
    logic [3:0] stale_pair;
    logic [1:0] arrival_generation;
    logic [1:0] pair_generation;
    logic       refresh_hit [4];
    logic       pair_lands;

    always_comb begin
        arrival_generation = context_generation[ring_head];
        for (int k = 0; k < 4; k++) begin
            if (window_valid[k])
                arrival_generation = window_generation[k];
        end
        arrival_generation = generation_of(arrival_generation, arrive_address,
                                           context_previous[ring_head], context_current[ring_head]);
        pair_generation    = generation_of(arrival_generation, pair_address,
                                           context_previous[ring_head], context_current[ring_head]);
        for (int k = 0; k < 4; k++)
            refresh_hit[k] = arrive && arrive_refresh && window_valid[k] && window_address[k] == arrive_address;
    end

    // the linked word takes the first free position, where a word that is not a refresh would go
    assign pair_lands = arrive && arrive_refresh && arrive_pair;

    for (genvar k = 0; k < 4; k++) begin : g_held
        voq_stale u_stale (
            .word       (window_word[k]),
            .generation (window_generation[k]),
            .epoch      (epoch_now),
            .limit      (limit_active),
            .stale      (stale_held[k])
        );
    end

    voq_stale u_stale_arrival (
        .word       (arrive_word),
        .generation (arrival_generation),
        .epoch      (epoch_now),
        .limit      (limit_active),
        .stale      (stale_arrival)
    );

    voq_stale u_stale_pair (
        .word       (pair_word),
        .generation (pair_generation),
        .epoch      (epoch_now),
        .limit      (limit_active),
        .stale      (stale_pair)
    );

    // the window's shift, applied to generations and flags
    logic [3:0] counted_after [2];
    logic [3:0] dropped_after [2];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic kept;
            kept = k + 32'(shift) < 4 && window_valid[k + 32'(shift)];
            after_generation[k] = kept ? window_generation[k + 32'(shift)]
                                : (pair_lands ? pair_generation : arrival_generation);
            if (k < 2) begin
                if (kept && !refresh_hit[k + 32'(shift)]) begin
                    counted_after[k] = window_word[k + 32'(shift)][116:113] & ~stale_held[k + 32'(shift)];
                    dropped_after[k] = window_word[k + 32'(shift)][116:113] & stale_held[k + 32'(shift)];
                end else if (!kept && pair_lands) begin
                    counted_after[k] = pair_word[116:113] & ~stale_pair;
                    dropped_after[k] = pair_word[116:113] & stale_pair;
                end else begin
                    counted_after[k] = arrive_word[116:113] & ~stale_arrival;
                    dropped_after[k] = arrive_word[116:113] & stale_arrival;
                end
            end
        end
    end

    // generations and flags of the words that a burst starts with, from the second word when the
    // first is dropped; the chain still starts at the first, whose address sets the second's generation
    logic [1:0]   start_generation [3];
    logic [1:0]   load_generation  [2];
    logic [127:0] load_word        [2];
    logic [3:0]   stale_start      [2];

    always_comb begin
        logic [1:0] earlier;
        earlier = context_generation[start_index];
        for (int k = 0; k < 3; k++) begin
            start_generation[k] = generation_of(earlier, start_address[k],
                                                context_previous[start_index], context_current[start_index]);
            earlier = start_generation[k];
        end
        for (int k = 0; k < 2; k++) begin
            load_generation[k] = start_drop ? start_generation[k + 1] : start_generation[k];
            load_word[k]       = start_drop ? start_word[k + 1] : start_word[k];
        end
    end

    for (genvar k = 0; k < 2; k++) begin : g_start
        voq_stale u_stale (
            .word       (load_word[k]),
            .generation (load_generation[k]),
            .epoch      (epoch_now),
            .limit      (limit_start),
            .stale      (stale_start[k])
        );
    end

    // flags are formed again every cycle from the words and the epoch, so none is older than a cycle
    always_ff @(posedge clk) begin
        if (start) begin
            for (int k = 0; k < 2; k++) begin
                window_generation[k] <= generation_step(load_generation[k], wrap);
                counted[k]           <= load_word[k][116:113] & ~stale_start[k];
                dropped[k]           <= load_word[k][116:113] & stale_start[k];
            end
            window_generation[2] <= generation_step(start_generation[2], wrap);
        end else if (active) begin
            for (int k = 0; k < 4; k++)
                window_generation[k] <= generation_step(after_generation[k], wrap);
            for (int k = 0; k < 2; k++) begin
                counted[k] <= counted_after[k];
                dropped[k] <= dropped_after[k];
            end
        end
    end

    // generation of the queue's head word after the burst, beside the head address; a head that the
    // burst has sent in full and that has closed is passed for the word after it, whose close can be
    // the one in this cycle, so a mark in this cycle counts as the queue's current first word
    logic [1:0]  after_head_generation;
    logic [10:0] end_current;

    assign end_current = (mark_valid && mark_queue == context_queue[ring_head]) ? mark_address
                                                                                : context_current[ring_head];

    always_comb begin
        case (shift)
            2'd0:    after_head_generation = window_generation[0];
            2'd1:    after_head_generation = window_valid[1] ? window_generation[1]
                                           : generation_of(window_generation[0], window_word[0][127:117],
                                                           context_previous[ring_head], context_current[ring_head]);
            default: after_head_generation = window_valid[2] ? window_generation[2]
                                           : generation_of(window_generation[1], window_word[1][127:117],
                                                           context_previous[ring_head], context_current[ring_head]);
        endcase
        end_generation = end_past ? generation_of(after_head_generation, past_link, context_previous[ring_head], end_current)
                                  : after_head_generation;
    end

endmodule
