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
    output logic [10:0] free_words,
    output logic        above_reserve
);

    logic [255:0] free_map     [0:BANKS-1];
    logic [8:0]   bank_free    [0:BANKS-1];
    logic         spare_valid  [0:BANKS-1];
    logic [7:0]   spare_row    [0:BANKS-1];
    logic [BANKS-1:0] candidate;
    logic [BANKS-1:0] preferred;
    logic [2:0]   chosen;
    logic         chosen_ok;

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

    // bank choice
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            candidate[b] = spare_valid[b];
            preferred[b] = spare_valid[b] && (3'(b) != avoid_current) && (3'(b) != avoid_read);
        end
    end

    always_comb begin
        logic [8:0] best;
        logic       any_preferred;
        chosen        = 3'd0;
        chosen_ok     = 1'b0;
        best          = 9'd0;
        any_preferred = |preferred;
        for (int b = 0; b < BANKS; b++) begin
            if ((any_preferred ? preferred[b] : candidate[b]) && (!chosen_ok || bank_free[b] > best)) begin
                chosen    = 3'(b);
                chosen_ok = 1'b1;
                best      = bank_free[b];
            end
        end
    end

    assign take_ok      = chosen_ok;
    always_comb begin
        take_address = {chosen, 8'd0};
        for (int b = 0; b < BANKS; b++) begin
            if (chosen == 3'(b))
                take_address[7:0] = spare_row[b];
        end
    end

    // free maps, spare address and count per bank
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        logic [8:0] search;
        logic       taken;
        logic       refill;
        logic       freed_0;
        logic       freed_1;

        assign search  = first_free(free_map[b]);
        assign taken   = take && chosen_ok && chosen == 3'(b);
        assign refill  = (!spare_valid[b] || taken) && !search[8];
        assign freed_0 = release_0 && release_address_0[10:8] == 3'(b);
        assign freed_1 = release_1 && release_address_1[10:8] == 3'(b);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                for (int r = 0; r < 256; r++) begin
                    free_map[b][r] <= !initial_owner(b, r);
                end
                spare_valid[b] <= 1'b0;
                bank_free[b]   <= 9'(256 - (128 / BANKS) - ((b < 128 % BANKS) ? 1 : 0));
            end else begin
                for (int r = 0; r < 256; r++) begin
                    if ((freed_0 && release_address_0[7:0] == 8'(r)) || (freed_1 && release_address_1[7:0] == 8'(r)))
                        free_map[b][r] <= 1'b1;
                    else if (refill && search[7:0] == 8'(r))
                        free_map[b][r] <= 1'b0;
                end
                if (refill)
                    spare_valid[b] <= 1'b1;
                else if (taken)
                    spare_valid[b] <= 1'b0;
                bank_free[b] <= bank_free[b] + 9'(freed_0) + 9'(freed_1) - 9'(taken);
            end
        end

        always_ff @(posedge clk) begin
            if (refill)
                spare_row[b] <= search[7:0];
        end
    end

    // free words, reserve of eight
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_words    <= 11'(BANKS * 256 - 128);
            above_reserve <= 1'b1;
        end else begin
            free_words    <= free_words + 11'(release_0) + 11'(release_1) - 11'(take && chosen_ok);
            above_reserve <= (free_words + 11'(release_0) + 11'(release_1) - 11'(take && chosen_ok)) > 11'd8;
        end
    end

endmodule
