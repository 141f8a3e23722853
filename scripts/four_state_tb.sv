`timescale 1ns / 1ps

// resets the top, then offers descriptors, grants and register reads for a
// while and fails on any unknown or floating bit of the valid, ready and
// scan outputs from the first falling edge after the reset's release
module four_state_tb;

    localparam int STREAMS = 8;
    localparam int GRANT_STREAMS = 2;
    localparam int LANES = 8;
    localparam int RESET_CYCLES = 16;
    localparam int TRAFFIC_CYCLES = 2000;
    localparam int QUEUES_USED = 16;
    localparam int REPORTED_MAX = 20;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic [STREAMS-1:0] enq_valid = '0;
    logic [STREAMS*56-1:0] enq_data = '0;
    logic [GRANT_STREAMS-1:0] gnt_valid = '0;
    logic [GRANT_STREAMS*12-1:0] gnt_data = '0;
    logic [LANES-1:0] req_ready = '0;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = '0;

    wire [STREAMS-1:0] enq_ready;
    wire [GRANT_STREAMS-1:0] gnt_ready;
    wire [LANES-1:0] req_valid;
    wire [LANES*144-1:0] req_data;
    wire [7:0] scan_out;

    norwood_voq dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .enq_valid (enq_valid),
        .enq_ready (enq_ready),
        .enq_data  (enq_data),
        .gnt_valid (gnt_valid),
        .gnt_ready (gnt_ready),
        .gnt_data  (gnt_data),
        .req_valid (req_valid),
        .req_ready (req_ready),
        .req_data  (req_data),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    always #0.4705 clk = ~clk;

    bit checking = 0;
    bit traffic = 0;
    int unknown_cycles = 0;
    int reported = 0;
    int descriptors = 0;
    int grants = 0;
    int requests = 0;
    int packets = 0;

    // descriptor to one of the first queues of a random slice
    function automatic logic [55:0] descriptor();
        logic [55:0] word;
        word = {$urandom, $urandom};
        word[55] = 1'b0;
        word[51:45] = 7'($urandom_range(QUEUES_USED - 1));
        return word;
    endfunction

    // read of a random register of a slice or of the top
    function automatic logic [55:0] register_read();
        logic [55:0] word;
        word = '0;
        word[55] = 1'b1;
        word[53:50] = 4'($urandom_range(8));
        word[49:42] = 8'($urandom_range(7));
        word[41:32] = 10'($urandom);
        return word;
    endfunction

    function automatic logic [11:0] grant();
        logic [11:0] word;
        word[11:9] = 3'($urandom_range(7));
        word[8:2] = 7'($urandom_range(QUEUES_USED - 1));
        word[1:0] = 2'($urandom);
        return word;
    endfunction

    // sources hold valid and data until the transfer
    always @(posedge clk) begin
        for (int s = 0; s < STREAMS; s++) begin
            if (enq_valid[s] && enq_ready[s] === 1'b1) begin
                descriptors += !enq_data[56*s+55];
                packets += enq_data[56*s+55];
                enq_valid[s] <= 1'b0;
            end
            if (traffic && (!enq_valid[s] || enq_ready[s] === 1'b1) && $urandom_range(3) != 0) begin
                enq_valid[s] <= 1'b1;
                enq_data[56*s +: 56] <= (s == 0 && $urandom_range(63) == 0) ? register_read() : descriptor();
            end
        end
        for (int g = 0; g < GRANT_STREAMS; g++) begin
            if (gnt_valid[g] && gnt_ready[g] === 1'b1) begin
                grants++;
                gnt_valid[g] <= 1'b0;
            end
            if (traffic && (!gnt_valid[g] || gnt_ready[g] === 1'b1) && $urandom_range(1) != 0) begin
                gnt_valid[g] <= 1'b1;
                gnt_data[12*g +: 12] <= grant();
            end
        end
        for (int l = 0; l < LANES; l++) begin
            if (req_valid[l] === 1'b1 && req_ready[l])
                requests++;
        end
        req_ready <= traffic ? LANES'($urandom) | LANES'($urandom) : '1;
    end

    // control outputs
    always @(negedge clk) begin
        if (checking && $isunknown({enq_ready, gnt_ready, req_valid, scan_out})) begin
            unknown_cycles++;
            if (reported < REPORTED_MAX) begin
                reported++;
                $display("four-state: at %0.3f ns enq_ready %b gnt_ready %b req_valid %b scan_out %b",
                         $realtime, enq_ready, gnt_ready, req_valid, scan_out);
            end
        end
    end

    initial begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        checking = 1;
        traffic = 1;
        repeat (TRAFFIC_CYCLES) @(negedge clk);
        traffic = 0;
        repeat (200) @(negedge clk);
        $display("four-state: %0d cycles checked, %0d descriptors, %0d register reads and %0d grants taken, %0d requests sent",
                 TRAFFIC_CYCLES + 200, descriptors, packets, grants, requests);
        if (unknown_cycles != 0)
            $display("four-state: FAIL, a control output was unknown or floating in %0d cycles", unknown_cycles);
        else if (descriptors == 0 || grants == 0 || requests == 0)
            $display("four-state: FAIL, no traffic passed, so the outputs were not exercised");
        else
            $display("four-state: PASS");
        $finish;
    end

endmodule
