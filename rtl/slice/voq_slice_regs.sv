module voq_slice_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_rvalid,
    output logic [31:0] cfg_rdata,
    output logic        enqueue_enable,
    output logic        grant_enable,
    input  logic [10:0] free_words,
    input  logic        enqueue_event,
    input  logic        request_event,
    input  logic        grant_event,
    input  logic        empty_event
);

    localparam logic [31:0] VERSION = 32'h0001_0000;

    logic        access_valid;
    logic        access_write;
    logic [7:0]  access_address;
    logic [31:0] access_data;
    logic [1:0]  control;
    logic [31:0] scratch;
    logic        request_seen;
    logic [31:0] counter [0:3];
    logic [3:0]  count_event;

    // access register
    always_ff @(posedge clk) begin
        if (!rst_n)
            access_valid <= 1'b0;
        else
            access_valid <= cfg_valid;
    end

    always_ff @(posedge clk) begin
        if (cfg_valid) begin
            access_write   <= cfg_write;
            access_address <= cfg_addr;
            access_data    <= cfg_wdata;
        end
    end

    // writable registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            control <= 2'b11;
            scratch <= 32'd0;
        end else if (access_valid && access_write) begin
            if (access_address == 8'h01)
                control <= access_data[1:0];
            if (access_address == 8'h07)
                scratch <= access_data;
        end
    end

    assign enqueue_enable = control[0];
    assign grant_enable   = control[1];

    // event counters, the request port event is registered first
    always_ff @(posedge clk) begin
        if (!rst_n)
            request_seen <= 1'b0;
        else
            request_seen <= request_event;
    end

    assign count_event = {empty_event, grant_event, request_seen, enqueue_event};

    for (genvar i = 0; i < 4; i++) begin : g_counter
        logic gclk_counter;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (count_event[i] || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (gclk_counter)
        );

        logic [31:0] count;

        always_ff @(posedge gclk_counter) begin
            if (!rst_n)
                count <= 32'd0;
            else
                count <= count + 32'd1;
        end

        assign counter[i] = count;
    end

    // read data, zero for a write
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_rvalid <= 1'b0;
            cfg_rdata  <= 32'd0;
        end else begin
            cfg_rvalid <= access_valid;
            cfg_rdata  <= 32'd0;
            if (access_valid && !access_write) begin
                case (access_address)
                    8'h00:   cfg_rdata <= VERSION;
                    8'h01:   cfg_rdata <= {30'd0, control};
                    8'h02:   cfg_rdata <= {21'd0, free_words};
                    8'h03:   cfg_rdata <= counter[0];
                    8'h04:   cfg_rdata <= counter[1];
                    8'h05:   cfg_rdata <= counter[2];
                    8'h06:   cfg_rdata <= counter[3];
                    8'h07:   cfg_rdata <= scratch;
                    default: cfg_rdata <= 32'd0;
                endcase
            end
        end
    end

endmodule
