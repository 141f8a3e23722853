module voq_write_buffer #(
    parameter int DEPTH = 4
) (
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

    localparam int INDEX_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic [7:0]            held_row   [DEPTH];
    logic [127:0]          held_word  [DEPTH];
    logic [COUNT_BITS-1:0] count;
    logic [INDEX_BITS-1:0] oldest;
    logic [INDEX_BITS-1:0] next_free;
    logic                  drain;
    logic [DEPTH-1:0]      gclk_held;
    logic [7:0]            last_row;

    assign drain    = !read_enable && count != '0;
    assign room_one = count < COUNT_BITS'(DEPTH);
    assign room_two = count < COUNT_BITS'(DEPTH - 1);

    // ring of entries, each loaded only by a push
    for (genvar i = 0; i < DEPTH; i++) begin : g_held
        clock_gate u_gate (
            .clk         (clk),
            .enable      (push && next_free == INDEX_BITS'(i)),
            .test_enable (scan_en),
            .gated_clk   (gclk_held[i])
        );

        logic [7:0]   stored_row;
        logic [127:0] stored_word;

        always_ff @(posedge gclk_held[i]) begin
            stored_row  <= push_row;
            stored_word <= push_word;
        end

        assign held_row[i]  = stored_row;
        assign held_word[i] = stored_word;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count     <= '0;
            oldest    <= '0;
            next_free <= '0;
        end else begin
            count <= count - COUNT_BITS'(drain) + COUNT_BITS'(push);
            if (drain)
                oldest <= oldest + INDEX_BITS'(1);
            if (push)
                next_free <= next_free + INDEX_BITS'(1);
        end
    end

    // the read wins the port, the buffer drains in idle cycles
    assign macro_enable     = read_enable || drain;
    assign macro_write      = !read_enable;
    assign macro_address    = read_enable ? read_row : held_row[oldest];
    assign macro_write_data = held_word[oldest];

    always_ff @(posedge clk) begin
        if (read_enable)
            last_row <= read_row;
    end

    // a read of a buffered word is served from the buffer, youngest first, since a row
    // can be released and written again while its older copy still waits
    always_comb begin
        read_word = macro_read_data;
        for (int age = 0; age < DEPTH; age++) begin
            logic [INDEX_BITS-1:0] index;
            index = oldest + INDEX_BITS'(age);
            if (COUNT_BITS'(age) < count && held_row[index] == last_row)
                read_word = held_word[index];
        end
    end

endmodule
