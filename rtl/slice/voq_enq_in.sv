module voq_enq_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        store,
    input  logic        room,
    input  logic        enq_valid,
    output logic        enq_ready,
    input  logic [43:0] enq_data,
    input  logic [3:0]  epoch,
    output logic        out_valid,
    output logic [47:0] out_data,
    input  logic        out_pop,
    output logic        accepted
);

    logic        storing;
    logic        in_valid;
    logic [47:0] in_data;
    logic [1:0]  count;
    logic [47:0] entry [0:2];
    logic        accept;
    logic        push;
    logic [1:0]  count_next;
    logic [2:0]  gclk_entry;
    logic [2:0]  load_entry;
    logic [47:0] load_data [0:2];

    assign accept   = enq_valid && enq_ready;
    assign accepted = in_valid;

    // input register, loaded through its own enable and not a clock gate,
    // because a gate enabled from the port is clocked ahead of the port's
    // other registers and shortens the port budget
    always_ff @(posedge clk) begin
        if (accept)
            in_data <= {enq_data, epoch};
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= accept && storing;
    end

    // skid of three behind the input register, and the head register alone drives the packer
    logic        load_head;
    logic        pop;

    assign out_valid = count != 2'd0;
    assign out_data  = entry[0];
    assign pop       = out_pop && count != 2'd0;
    assign push      = in_valid;
    assign load_head = pop || count == 2'd0;

    always_comb begin
        count_next = count;
        if (pop)
            count_next = count_next - 2'd1;
        if (push)
            count_next = count_next + 2'd1;
    end

    always_comb begin
        load_entry   = 3'b000;
        load_data[0] = (count >= 2'd2) ? entry[1] : in_data;
        load_data[1] = (count == 2'd3) ? entry[2] : in_data;
        load_data[2] = in_data;
        load_entry[0] = load_head;
        if (pop) begin
            load_entry[1] = count >= 2'd2;
            load_entry[2] = count == 2'd3;
        end else begin
            load_entry[1] = push && count == 2'd1;
            load_entry[2] = push && count == 2'd2;
        end
    end

    for (genvar i = 0; i < 3; i++) begin : g_entry
        clock_gate u_gate (
            .clk         (clk),
            .enable      (load_entry[i]),
            .test_enable (scan_en),
            .gated_clk   (gclk_entry[i])
        );

        logic [47:0] stored;

        always_ff @(posedge gclk_entry[i]) begin
            stored <= load_data[i];
        end

        assign entry[i] = stored;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            count <= 2'd0;
        else
            count <= count_next;
    end

    // ready assumes a transfer in this cycle, so that it never depends on enq_valid; with enqueue
    // disabled the slice takes every descriptor and drops it, so that descriptors for it never hold
    // up a stream, and storing keeps the setting that ready was formed with
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enq_ready <= 1'b0;
            storing <= 1'b1;
        end else begin
            enq_ready <= enable && (!store || (room && ({1'b0, count_next} + {2'b00, enq_ready}) <= 3'd2));
            storing <= store;
        end
    end

endmodule
