module voq_alloc #(
    parameter int BANKS = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        take,
    input  logic [2:0]  avoid_current,
    input  logic [2:0]  avoid_read,
    output logic        take_ok,
    output logic [10:0] take_address,
    input  logic        release_0,
    input  logic [10:0] release_address_0,
    input  logic        release_1,
    input  logic [10:0] release_address_1,
    input  logic [1:0]  release_hold,
    input  logic        late_release,
    input  logic [10:0] late_address,
    output logic [10:0] free_words,
    output logic        above_reserve
);

    logic [255:0]     free_map    [0:BANKS-1];
    logic [1:0]       spare_count [0:BANKS-1];
    logic [7:0]       spare_row   [0:BANKS-1][2];
    logic [BANKS-1:0] candidate;
    logic [BANKS-1:0] preferred;
    logic [BANKS-1:0] eligible;
    logic [BANKS-1:0] winner;
    logic [2:0]       chosen;
    logic             chosen_ok;

    function automatic logic [4:0] first_of_16(input logic [15:0] bits);
        logic [4:0] result;
        result = 5'd16;
        for (int i = 15; i >= 0; i--) begin
            if (bits[i])
                result = 5'(i);
        end
        return result;
    endfunction

    // two-level search keeps the 256-bit priority chain short
    function automatic logic [8:0] first_free(input logic [255:0] bits);
        logic [15:0] group_any;
        logic [4:0]  group;
        // the group holds a set bit, so the not-found flag of the low search is never set
        /* verilator lint_off UNUSEDSIGNAL */
        logic [4:0]  low;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [15:0] group_bits;
        for (int g = 0; g < 16; g++) begin
            group_any[g] = |bits[16*g +: 16];
        end
        group      = first_of_16(group_any);
        group_bits = bits[16*group[3:0] +: 16];
        low        = first_of_16(group_bits);
        return {group, low[3:0]};
    endfunction

    function automatic logic initial_owner(input int bank, input int row);
        return (row * BANKS + bank) < 128;
    endfunction

    // releases are registered, so a freed word is searchable two cycles later
    logic        freed_valid   [2];
    logic [10:0] freed_address [2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            freed_valid[0] <= 1'b0;
            freed_valid[1] <= 1'b0;
        end else begin
            freed_valid[0] <= release_0;
            freed_valid[1] <= release_1;
        end
    end

    always_ff @(posedge clk) begin
        freed_address[0] <= release_address_0;
        freed_address[1] <= release_address_1;
    end

    // a released row whose close still waits in the packer is held there and comes back as a late
    // release once that close has issued, so that no new owner's close can write the row before it;
    // an issued close's write keeps its order in the bank's write buffer, whose reads take the
    // youngest entry of a row
    logic freed_free [2];
    logic late_valid;

    assign freed_free[0] = freed_valid[0] && !release_hold[0];
    assign freed_free[1] = freed_valid[1] && !release_hold[1];
    assign late_valid    = late_release;

    // bank choice, away from the read bank and the queue's current bank if possible, in turn from
    // the bank after the last one taken; a word is written when its queue closes again, which in a
    // round of closes comes in the order of the takes, so a run of takes to one bank would become a
    // run of writes that fills its write buffer while the bank is read
    logic [2:0] turn;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            candidate[b] = spare_count[b] != 2'd0;
            preferred[b] = candidate[b] && (3'(b) != avoid_current) && (3'(b) != avoid_read);
        end
        eligible = (preferred != '0) ? preferred : candidate;
    end

    always_comb begin
        chosen = 3'd0;
        for (int k = BANKS - 1; k >= 0; k--) begin
            logic [3:0] index;
            index = {1'b0, turn} + 4'(k);
            if (index >= 4'(BANKS))
                index = index - 4'(BANKS);
            if (eligible[index[2:0]])
                chosen = index[2:0];
        end
        for (int b = 0; b < BANKS; b++)
            winner[b] = eligible[b] && chosen == 3'(b);
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            turn <= 3'd0;
        else if (take && chosen_ok)
            turn <= (chosen == 3'(BANKS - 1)) ? 3'd0 : chosen + 3'd1;
    end

    assign chosen_ok = candidate != '0;
    assign take_ok   = chosen_ok;

    always_comb begin
        take_address = {chosen, 8'd0};
        for (int b = 0; b < BANKS; b++) begin
            if (winner[b])
                take_address[7:0] = spare_row[b][0];
        end
    end

    // free maps, two prefetched rows and count per bank
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        logic [8:0] search;
        logic       taken;
        logic       claim;
        logic       freed_0;
        logic       freed_1;
        logic       freed_late;

        assign search     = first_free(free_map[b]);
        assign taken      = take && winner[b];
        assign claim      = spare_count[b] != 2'd2 && !search[8];
        assign freed_0    = freed_free[0] && freed_address[0][10:8] == 3'(b);
        assign freed_1    = freed_free[1] && freed_address[1][10:8] == 3'(b);
        assign freed_late = late_valid && late_address[10:8] == 3'(b);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                for (int r = 0; r < 256; r++) begin
                    free_map[b][r] <= !initial_owner(b, r);
                end
            end else begin
                for (int r = 0; r < 256; r++) begin
                    if ((freed_0 && freed_address[0][7:0] == 8'(r)) || (freed_1 && freed_address[1][7:0] == 8'(r))
                     || (freed_late && late_address[7:0] == 8'(r)))
                        free_map[b][r] <= 1'b1;
                    else if (claim && search[7:0] == 8'(r))
                        free_map[b][r] <= 1'b0;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n)
                spare_count[b] <= 2'd0;
            else
                spare_count[b] <= spare_count[b] + 2'(claim) - 2'(taken);
        end

        // oldest row in entry 0
        always_ff @(posedge clk) begin
            if (taken) begin
                if (spare_count[b] == 2'd2)
                    spare_row[b][0] <= spare_row[b][1];
                else
                    spare_row[b][0] <= search[7:0];
            end else if (spare_count[b] == 2'd0) begin
                spare_row[b][0] <= search[7:0];
            end
            if (spare_count[b] == 2'd1)
                spare_row[b][1] <= search[7:0];
        end
    end

    // free words, reserve of eight
    logic [10:0] words_base;
    logic [10:0] words_less;
    logic        base_above;
    logic        less_above;

    assign words_base = free_words + 11'(freed_free[0]) + 11'(freed_free[1]) + 11'(late_valid);
    assign words_less = words_base - 11'd1;
    assign base_above = words_base > 11'd8;
    assign less_above = words_base > 11'd9;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_words    <= 11'(BANKS * 256 - 128);
            above_reserve <= 1'b1;
        end else begin
            free_words    <= (take && chosen_ok) ? words_less : words_base;
            above_reserve <= (take && chosen_ok) ? less_above : base_above;
        end
    end

endmodule
