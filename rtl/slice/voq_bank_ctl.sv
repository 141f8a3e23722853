module voq_bank_ctl #(
    parameter int BANKS = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 push,
    input  logic [10:0]          push_address,
    input  logic [127:0]         push_word,
    output logic [BANKS-1:0]     room_one,
    output logic [BANKS-1:0]     room_two,
    input  logic [BANKS-1:0]     read_enable,
    input  logic [8*BANKS-1:0]   read_row,
    output logic [128*BANKS-1:0] read_word
);

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        logic         held_valid [0:1];
        logic [7:0]   held_row   [0:1];
        logic [127:0] held_word  [0:1];
        logic [1:0]   count;
        logic         pushed;
        logic         drain;
        logic [1:0]   load;
        logic [7:0]   load_row   [0:1];
        logic [127:0] load_word  [0:1];
        logic [1:0]   gclk_held;
        logic [7:0]   row;
        logic [7:0]   last_row;
        logic [127:0] macro_word;
        logic         hit_0;
        logic         hit_1;

        assign row    = read_row[8*b +: 8];
        assign pushed = push && push_address[10:8] == 3'(b);
        assign drain  = !read_enable[b] && count != 2'd0;

        assign room_one[b] = count != 2'd2;
        assign room_two[b] = count == 2'd0;

        // write buffer, oldest in entry 0
        always_comb begin
            load         = 2'b00;
            load_row[0]  = push_address[7:0];
            load_row[1]  = push_address[7:0];
            load_word[0] = push_word;
            load_word[1] = push_word;
            if (drain) begin
                load[0]      = count == 2'd2 || pushed;
                load_row[0]  = (count == 2'd2) ? held_row[1] : push_address[7:0];
                load_word[0] = (count == 2'd2) ? held_word[1] : push_word;
                load[1]      = pushed && count == 2'd2;
            end else if (pushed) begin
                load[0] = count == 2'd0;
                load[1] = count == 2'd1;
            end
        end

        for (genvar i = 0; i < 2; i++) begin : g_held
            clock_gate u_gate (
                .clk         (clk),
                .enable      (load[i]),
                .test_enable (scan_en),
                .gated_clk   (gclk_held[i])
            );

            logic [7:0]   stored_row;
            logic [127:0] stored_word;

            always_ff @(posedge gclk_held[i]) begin
                stored_row  <= load_row[i];
                stored_word <= load_word[i];
            end

            assign held_row[i]  = stored_row;
            assign held_word[i] = stored_word;

            assign held_valid[i] = count > 2'(i);
        end

        always_ff @(posedge clk) begin
            if (!rst_n)
                count <= 2'd0;
            else
                count <= count - 2'(drain) + 2'(pushed);
        end

        // the read wins the port, the buffer drains in idle cycles
        voq_sram_256x128 u_bank (
            .clk        (clk),
            .enable     (read_enable[b] || drain),
            .write      (!read_enable[b]),
            .address    (read_enable[b] ? row : held_row[0]),
            .write_data (held_word[0]),
            .read_data  (macro_word)
        );

        always_ff @(posedge clk) begin
            if (read_enable[b])
                last_row <= row;
        end

        // a read of a buffered word is served from the buffer, youngest first
        assign hit_0 = held_valid[0] && held_row[0] == last_row;
        assign hit_1 = held_valid[1] && held_row[1] == last_row;

        assign read_word[128*b +: 128] = hit_1 ? held_word[1] : (hit_0 ? held_word[0] : macro_word);
    end

endmodule
