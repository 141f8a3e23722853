// shifts a pattern of its own through every chain of the slice, or of the
// top with TOP_LEVEL defined, in mode shift and finds, for each scan output,
// the scan input and the depth that it repeats; a chain inverts at every
// flop, since the scan flop has only QN
module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int CYCLES = 32768;
    localparam int SETTLE = 64;

    logic clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
    norwood_voq dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .enq_valid ('0),
        .enq_ready (),
        .enq_data  ('0),
        .gnt_valid ('0),
        .gnt_ready (),
        .gnt_data  ('0),
        .req_valid (),
        .req_ready ('0),
        .req_data  (),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`else
    voq_slice dut (
        .clk      (clk),
        .rst_n    (1'b1),
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

    logic [CYCLES-1:0] sent [CHAINS];
    logic [CYCLES-1:0] seen [CHAINS];
    int flops;
    int block_flops;
    int blocks;
    int cycles;

    always #5 clk = ~clk;

    // a different pseudo-random sequence on each scan input
    function automatic logic [31:0] next_state(input logic [31:0] state);
        logic [31:0] value;
        value = state ^ (state << 13);
        value = value ^ (value >> 17);
        return value ^ (value << 5);
    endfunction

    // the depth at which seen repeats sent of one input, inverted at odd
    // depths, or 0 where none does
    function automatic int depth_of(input int output_bit, input int input_bit);
        int t;
        logic invert;
        for (int depth = 1; depth < cycles - SETTLE; depth++) begin
            invert = depth % 2;
            for (t = depth; t < cycles; t++) begin
                if (seen[output_bit][t] !== (sent[input_bit][t - depth] ^ invert)) break;
            end
            if (t == cycles) return depth;
        end
        return 0;
    endfunction

    logic [31:0] state [CHAINS];

    initial begin
        int shortest;
        int longest;
        int total;
        int failures;
        int depth;
        int source;

        if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
            $display("scan shift: FAIL, no flop count given");
            $finish;
        end

        // at the top, chain k also runs through chain k of every slice
        if (!$value$plusargs("blocks=%d", blocks)) blocks = 0;
        if (!$value$plusargs("block_flops=%d", block_flops)) block_flops = 0;
        if (blocks > 0 && block_flops < CHAINS) begin
            $display("scan shift: FAIL, no flop count given for the blocks");
            $finish;
        end
        shortest = flops / CHAINS + blocks * (block_flops / CHAINS);
        longest = (flops + CHAINS - 1) / CHAINS + blocks * ((block_flops + CHAINS - 1) / CHAINS);
        cycles = 2 * longest + SETTLE;
        if (cycles > CYCLES) begin
            $display("scan shift: FAIL, chains of %0d flops are longer than the bench allows", longest);
            $finish;
        end

        for (int k = 0; k < CHAINS; k++) state[k] = 32'h9e3779b9 * (k + 1);
        for (int t = 0; t < cycles; t++) begin
            @(negedge clk);
            for (int k = 0; k < CHAINS; k++) begin
                seen[k][t] = scan_out[k];
                state[k] = next_state(state[k]);
                sent[k][t] = state[k][0];
                scan_in[k] = state[k][0];
            end
        end

        total = 0;
        failures = 0;
        for (int k = 0; k < CHAINS; k++) begin
            depth = 0;
            source = -1;
            for (int j = 0; j < CHAINS && depth == 0; j++) begin
                depth = depth_of(k, j);
                if (depth != 0) source = j;
            end
            if (depth == 0) begin
                $display("chain %0d: FAIL, scan_out[%0d] repeats no scan input", k, k);
                failures++;
            end else if (source != k) begin
                $display("chain %0d: FAIL, scan_out[%0d] repeats scan_in[%0d] after %0d flops", k, k, source, depth);
                failures++;
            end else if (depth < shortest || depth > longest) begin
                $display("chain %0d: FAIL, %0d flops against %0d to %0d", k, depth, shortest, longest);
                failures++;
            end else begin
                $display("chain %0d: %0d flops", k, depth);
            end
            total += depth;
        end
        if (total != flops + blocks * block_flops) begin
            $display("chains hold %0d flops of %0d", total, flops + blocks * block_flops);
            failures++;
        end
        if (failures == 0) $display("scan shift: PASS, %0d flops in %0d chains", total, CHAINS);
        else $display("scan shift: FAIL, %0d faults", failures);
        $finish;
    end

endmodule
