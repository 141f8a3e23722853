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
    input  logic [63:0] write_data
);

    logic        sweep;
    logic [6:0]  sweep_queue;
    logic        macro_write;
    logic [6:0]  macro_queue;
    logic [63:0] macro_data;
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

    assign macro_write = sweep || write_enable;
    assign macro_queue = sweep ? sweep_queue : write_queue;
    // every queue starts with its own open word as head, at offset zero
    assign macro_data  = sweep ? {50'd0, 3'(sweep_queue % 7'(BANKS)), 8'(sweep_queue / 7'(BANKS)), 3'd0} : write_data;

    voq_regfile_128x64 u_state (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_queue),
        .read_data     (macro_word),
        .write_enable  (macro_write),
        .write_address (macro_queue),
        .write_mask    ({64{1'b1}}),
        .write_data    (macro_data)
    );

    // a write in the cycle of the read is forwarded
    always_ff @(posedge clk) begin
        forward         <= read_enable && write_enable && write_queue == read_queue;
        forward_data    <= write_data;
    end

    assign read_data = forward ? forward_data : macro_word;

endmodule
