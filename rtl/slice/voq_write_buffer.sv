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

    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic                  held_valid [DEPTH];
    logic [7:0]            held_row   [DEPTH];
    logic [127:0]          held_word  [DEPTH];
    logic [COUNT_BITS-1:0] count;
    logic                  drain;
    logic                  written;
    logic [DEPTH-1:0]      load;
    logic [7:0]            load_row   [DEPTH];
    logic [127:0]          load_word  [DEPTH];
    logic [DEPTH-1:0]      gclk_held;
    logic [7:0]            last_row;

    // the read enable arrives late in the cycle, so it reaches only the macro pins and the written
    // flag; an entry written to the macro leaves the buffer one cycle later, and the next drain
    // meanwhile takes entry 1
    assign drain    = !read_enable && count != COUNT_BITS'(written);
    assign room_one = count < COUNT_BITS'(DEPTH) || written;
    assign room_two = count < COUNT_BITS'(DEPTH - 1) || (written && count < COUNT_BITS'(DEPTH));

    always_ff @(posedge clk) begin
        if (!rst_n)
            written <= 1'b0;
        else
            written <= drain;
    end

    // oldest in entry 0; a written entry moves every entry down by one
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            load[i]      = 1'b0;
            load_row[i]  = push_row;
            load_word[i] = push_word;
            if (written) begin
                if (i + 1 < DEPTH && count > COUNT_BITS'(i + 1)) begin
                    load[i]      = 1'b1;
                    load_row[i]  = held_row[i + 1];
                    load_word[i] = held_word[i + 1];
                end else if (push && count == COUNT_BITS'(i + 1)) begin
                    load[i] = 1'b1;
                end
            end else if (push && count == COUNT_BITS'(i)) begin
                load[i] = 1'b1;
            end
        end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_held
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
        assign held_valid[i] = count > COUNT_BITS'(i);
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            count <= '0;
        else
            count <= count - COUNT_BITS'(written) + COUNT_BITS'(push);
    end

    // the read wins the port, the buffer drains in idle cycles
    assign macro_enable     = read_enable || drain;
    assign macro_write      = !read_enable;
    assign macro_address    = read_enable ? read_row : (written ? held_row[1] : held_row[0]);
    assign macro_write_data = written ? held_word[1] : held_word[0];

    always_ff @(posedge clk) begin
        if (read_enable)
            last_row <= read_row;
    end

    // a read of a buffered word is served from the buffer, youngest first
    always_comb begin
        read_word = macro_read_data;
        for (int i = 0; i < DEPTH; i++) begin
            if (held_valid[i] && held_row[i] == last_row)
                read_word = held_word[i];
        end
    end

endmodule
