module voq_write_buffer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         push,
    input  logic [7:0]   push_row,
    input  logic [127:0] push_word,
    output logic         room_one,
    output logic         room_two,
    input  logic         read_enable,
    input  logic [7:0]   read_row,
    output logic [127:0] read_word,
    output logic         macro_enable,
    output logic         macro_write,
    output logic [7:0]   macro_address,
    output logic [127:0] macro_write_data,
    input  logic [127:0] macro_read_data
);

    logic         held_valid [2];
    logic [7:0]   held_row   [2];
    logic [127:0] held_word  [2];
    logic [1:0]   count;
    logic         drain;
    logic [1:0]   load;
    logic [7:0]   load_row   [2];
    logic [127:0] load_word  [2];
    logic [1:0]   gclk_held;
    logic [7:0]   last_row;
    logic         hit_0;
    logic         hit_1;

    assign drain    = !read_enable && count != 2'd0;
    assign room_one = count != 2'd2;
    assign room_two = count == 2'd0;

    // two entries, oldest in entry 0
    always_comb begin
        load         = 2'b00;
        load_row[0]  = push_row;
        load_row[1]  = push_row;
        load_word[0] = push_word;
        load_word[1] = push_word;
        if (drain) begin
            load[0]      = count == 2'd2 || push;
            load_row[0]  = (count == 2'd2) ? held_row[1] : push_row;
            load_word[0] = (count == 2'd2) ? held_word[1] : push_word;
            load[1]      = push && count == 2'd2;
        end else if (push) begin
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

        assign held_row[i]   = stored_row;
        assign held_word[i]  = stored_word;
        assign held_valid[i] = count > 2'(i);
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            count <= 2'd0;
        else
            count <= count - 2'(drain) + 2'(push);
    end

    // the read wins the port, the buffer drains in idle cycles
    assign macro_enable     = read_enable || drain;
    assign macro_write      = !read_enable;
    assign macro_address    = read_enable ? read_row : held_row[0];
    assign macro_write_data = held_word[0];

    always_ff @(posedge clk) begin
        if (read_enable)
            last_row <= read_row;
    end

    // a read of a buffered word is served from the buffer, youngest first
    assign hit_0 = held_valid[0] && held_row[0] == last_row;
    assign hit_1 = held_valid[1] && held_row[1] == last_row;

    assign read_word = hit_1 ? held_word[1] : (hit_0 ? held_word[0] : macro_read_data);

endmodule
