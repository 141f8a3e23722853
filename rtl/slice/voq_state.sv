module voq_state #(
    parameter int BANKS = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    output logic        ready,
    input  logic        read_enable,
    input  logic [6:0]  read_queue,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_queue,
    input  logic [63:0] write_data,
    input  logic        link_write_enable,
    input  logic [6:0]  link_write_queue,
    input  logic [22:0] link_write_data
);

    logic        sweep;
    logic [6:0]  sweep_queue;
    logic        macro_write;
    logic [6:0]  macro_queue;
    logic [63:0] macro_data;
    logic [63:0] macro_mask;
    logic [63:0] macro_word;
    logic        forward;
    logic [63:0] forward_data;

    // initial sweep
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sweep       <= 1'b1;
            ready       <= 1'b0;
            sweep_queue <= 7'd0;
        end else if (sweep) begin
            sweep_queue <= sweep_queue + 7'd1;
            if (sweep_queue == 7'd127) begin
                sweep <= 1'b0;
                ready <= 1'b1;
            end
        end
    end

    // a close's record of its word's link fills only the link bits, when no whole entry is written
    assign macro_write = sweep || write_enable || link_write_enable;
    assign macro_queue = sweep ? sweep_queue : (write_enable ? write_queue : link_write_queue);
    assign macro_mask  = (sweep || write_enable) ? {64{1'b1}} : {27'd0, {23{1'b1}}, 14'd0};
    // every queue starts with its own open word as head, at offset zero
    assign macro_data  = sweep ? {50'd0, 3'(sweep_queue % 7'(BANKS)), 8'(sweep_queue / 7'(BANKS)), 3'd0}
                                : (write_enable ? write_data : {27'd0, link_write_data, 14'd0});

    voq_regfile_128x64 u_state (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_queue),
        .read_data     (macro_word),
        .write_enable  (macro_write),
        .write_address (macro_queue),
        .write_mask    (macro_mask),
        .write_data    (macro_data)
    );

    // a write in the cycle of the read is forwarded
    logic        forward_link;
    logic [22:0] forward_link_data;

    always_ff @(posedge clk) begin
        forward           <= read_enable && write_enable && write_queue == read_queue;
        forward_data      <= write_data;
        forward_link      <= read_enable && !write_enable && link_write_enable && link_write_queue == read_queue;
        forward_link_data <= link_write_data;
    end

    assign read_data = forward ? forward_data
                     : (forward_link ? {macro_word[63:37], forward_link_data, macro_word[13:0]} : macro_word);

endmodule
