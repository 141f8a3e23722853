module norwood_cfg (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_en,
    input  logic             packet_valid,
    input  logic [54:0]      packet_data,
    output logic             packet_take,
    output logic             packet_done,
    output logic [7:0]       cfg_valid,
    output logic             cfg_write,
    output logic [7:0]       cfg_addr,
    output logic [31:0]      cfg_wdata,
    input  logic [7:0]       cfg_rvalid,
    input  logic [7:0][31:0] cfg_rdata,
    output logic             period_write,
    input  logic [19:0]      epoch_period,
    input  logic [3:0]       epoch,
    input  logic [31:0]      discarded,
    output logic             response_valid,
    output logic             response_next,
    output logic [43:0]      response_data,
    input  logic             response_taken,
    input  logic             response_sent
);

    localparam logic [7:0] SLICE_REGISTERS = 8'd8;
    localparam logic [7:0] TOP_REGISTERS = 8'd5;

    localparam logic [7:0] TOP_VERSION = 8'h00;
    localparam logic [7:0] TOP_EPOCH_PERIOD = 8'h01;
    localparam logic [7:0] TOP_EPOCH = 8'h02;
    localparam logic [7:0] TOP_DISCARDED = 8'h03;
    localparam logic [7:0] TOP_SCRATCH = 8'h04;

    localparam logic [31:0] VERSION = 32'h0001_0000;

    logic        idle;
    logic        access;
    logic        waiting;
    logic        responding;
    logic        sending;
    logic [3:0]  select;
    logic [7:0]  address;
    logic        slice_hit;
    logic [7:0]  slice_hot;
    logic [7:0]  slice_selected;
    logic        top_hit;
    logic        top_selected;
    logic        error;
    logic [9:0]  tag;
    logic        answer;
    logic        slice_answer;
    logic [31:0] slice_data;
    logic [31:0] top_data;
    logic [31:0] answer_data;
    logic [31:0] read_data;
    logic        scratch_write;
    logic [31:0] scratch;
    logic        packet_clk;
    logic        answer_clk;
    logic        scratch_clk;

    // packet decode
    assign select = packet_data[53:50];
    assign address = packet_data[49:42];
    assign slice_hit = (select[3] == 1'b0) & (address < SLICE_REGISTERS);
    assign slice_hot = {8{slice_hit}} & (8'd1 << select[2:0]);
    assign top_hit = (select == 4'd8) & (address < TOP_REGISTERS);

    assign packet_take = packet_valid & idle;

    clock_gate u_packet_gate (
        .clk         (clk),
        .enable      (packet_take),
        .test_enable (scan_en),
        .gated_clk   (packet_clk)
    );

    // the bus registers hold the packet until its response has left
    always_ff @(posedge packet_clk) begin
        cfg_write <= packet_data[54];
        cfg_addr <= address;
        cfg_wdata <= packet_data[31:0];
        tag <= packet_data[41:32];
        slice_selected <= slice_hot;
        top_selected <= top_hit;
        error <= ~slice_hit & ~top_hit;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            cfg_valid <= 8'd0;
        end else begin
            cfg_valid <= {8{packet_take}} & slice_hot;
        end
    end

    // sequence, one-hot
    assign slice_answer = |(cfg_rvalid & slice_selected);
    assign answer = (access & ~(|slice_selected)) | (waiting & slice_answer);
    assign response_next = answer | (responding & ~response_taken);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            idle <= 1'b1;
            access <= 1'b0;
            waiting <= 1'b0;
            responding <= 1'b0;
            sending <= 1'b0;
        end else begin
            idle <= (idle & ~packet_take) | packet_done;
            access <= packet_take;
            waiting <= (access | waiting) & ~answer;
            responding <= response_next;
            sending <= (responding & response_taken) | (sending & ~response_sent);
        end
    end

    assign packet_done = sending & response_sent;

    // top registers
    assign scratch_write = access & top_selected & cfg_write & (cfg_addr == TOP_SCRATCH);
    assign period_write = access & top_selected & cfg_write & (cfg_addr == TOP_EPOCH_PERIOD);

    clock_gate u_scratch_gate (
        .clk         (clk),
        .enable      (scratch_write | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (scratch_clk)
    );

    always_ff @(posedge scratch_clk) begin
        if (!reset_n) begin
            scratch <= 32'd0;
        end else begin
            scratch <= cfg_wdata;
        end
    end

    always_comb begin
        case (cfg_addr)
            TOP_VERSION: top_data = VERSION;
            TOP_EPOCH_PERIOD: top_data = {12'd0, epoch_period};
            TOP_EPOCH: top_data = {28'd0, epoch};
            TOP_DISCARDED: top_data = discarded;
            TOP_SCRATCH: top_data = scratch;
            default: top_data = 32'd0;
        endcase
    end

    // read data
    always_comb begin
        slice_data = 32'd0;
        for (int s = 0; s < 8; s++) begin
            slice_data = slice_data | ({32{slice_selected[s]}} & cfg_rdata[s]);
        end
    end

    always_comb begin
        if (|slice_selected) begin
            read_data = slice_data;
        end else if (top_selected & ~cfg_write) begin
            read_data = top_data;
        end else begin
            read_data = 32'd0;
        end
    end

    clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (answer),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
        answer_data <= read_data;
    end

    // response
    assign response_valid = responding;
    assign response_data = {error, cfg_write, tag, answer_data};

endmodule
