module voq_window_drop (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        head_valid,
    input  logic        head_open,
    input  logic [2:0]  head_offset,
    input  logic [3:0]  head_ends,
    input  logic [10:0] head_address,
    input  logic        second_valid,
    input  logic        active,
    input  logic [1:0]  window_valid,
    input  logic        window_open,
    input  logic [2:0]  window_count,
    input  logic        arrive,
    input  logic        arrive_refresh,
    output logic        start_drop,
    output logic        window_drop,
    output logic        keep_one,
    output logic        keep_two,
    output logic        spent_valid,
    output logic [10:0] spent_address
);

    // the offset loop reads two window words, and with the wrap rule the third can share the second's
    // header, so a closed word with every slot sent leaves the window once a word follows it
    logic [2:0] head_used;

    always_comb begin
        head_used = 3'd0;
        for (int i = 0; i < 4; i++) begin
            if (head_ends[i])
                head_used = 3'(i + 1);
        end
    end

    // a burst that starts on such a head word loads the window from the word after it
    assign start_drop = head_valid && !head_open && second_valid && head_offset >= head_used;

    // in a cycle without a request the window shifts it out, on the release port that no request uses
    assign window_drop = active && window_valid[0] && !window_open && (window_valid[1] || (arrive && !arrive_refresh));

    // a request that uses up the last held word keeps it, exhausted, when nothing arrives, because its
    // link leads the chase; formed for each shift from registers, so that the loop only selects them
    assign keep_one = window_count == 3'd1 && !(arrive && !arrive_refresh);
    assign keep_two = (window_count == 3'd2 && !(arrive && !arrive_refresh)) || spent_valid;

    // the dropped head is released in the next cycle on the second release port, which that cycle's
    // request leaves free by keeping a second exhausted word
    always_ff @(posedge clk) begin
        if (!rst_n)
            spent_valid <= 1'b0;
        else
            spent_valid <= start && start_drop;
    end

    always_ff @(posedge clk) begin
        if (start && start_drop)
            spent_address <= head_address;
    end

endmodule
