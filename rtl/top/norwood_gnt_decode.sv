module norwood_gnt_decode (
    input  logic            clk,
    input  logic            pin_reset_n,
    input  logic            port_reset_n,
    input  logic [7:0]      column_reset_n,
    input  logic            scan_en,
    input  logic            started,
    input  logic [1:0]      gnt_valid,
    output logic [1:0]      gnt_ready,
    input  logic [23:0]     gnt_data,
    input  logic [7:0]      slice_take,
    output logic [7:0]      head_valid,
    output logic [7:0][8:0] head_data,
    input  logic [7:0]      head_pop
);

    // queue entries plus the column register
    localparam logic [2:0] CAPACITY = 3'd5;

    logic [1:0]      ready;
    logic [1:0]      accept;
    logic [1:0][7:0] incoming_slice;
    logic [1:0]      pin_valid;
    logic [1:0]      pin_valid_next;
    logic [1:0][7:0] pin_slice;
    logic [1:0][7:0] pin_slice_next;
    logic [1:0][8:0] pin_grant;
    logic            stream_1_older;
    logic            stream_1_older_next;
    logic [1:0]      push;
    logic [1:0]      push_next;
    logic [7:0]      one_free;
    logic [7:0]      one_free_next;
    logic [7:0]      two_free;
    logic [7:0]      two_free_next;

    // the older of two grants for one slice goes first, stream 0 on a tie
    function automatic logic [1:0] pushes(
        input logic [1:0]      valid,
        input logic [1:0][7:0] slice,
        input logic            older_1,
        input logic [7:0]      one,
        input logic [7:0]      two
    );
        logic same;
        same = valid[0] & valid[1] & (|(slice[0] & slice[1]));
        if (same & older_1) begin
            pushes[0] = valid[0] & (|(slice[0] & two));
        end else begin
            pushes[0] = valid[0] & (|(slice[0] & one));
        end
        if (same & ~older_1) begin
            pushes[1] = valid[1] & (|(slice[1] & two));
        end else begin
            pushes[1] = valid[1] & (|(slice[1] & one));
        end
    endfunction

    // pin registers
    assign accept = gnt_valid & gnt_ready;
    assign push = pushes(pin_valid, pin_slice, stream_1_older, one_free, two_free);
    assign pin_valid_next = accept | (pin_valid & ~push);

    // a grant accepted alone on stream 0 is younger than one waiting on stream 1
    assign stream_1_older_next = accept[1] ? 1'b0 : (accept[0] | stream_1_older);

    always_ff @(posedge clk) begin
        if (!pin_reset_n) begin
            pin_valid <= 2'd0;
            stream_1_older <= 1'b0;
        end else begin
            pin_valid <= pin_valid_next;
            stream_1_older <= stream_1_older_next;
        end
    end

    for (genvar g = 0; g < 2; g++) begin : g_pin
        logic       data_clk;
        logic [7:0] slice_onehot;
        logic [8:0] grant;

        assign incoming_slice[g] = 8'd1 << gnt_data[12 * g + 9 +: 3];
        assign pin_slice_next[g] = accept[g] ? incoming_slice[g] : pin_slice[g];

        clock_gate u_gate (
            .clk         (clk),
            .enable      (accept[g]),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge data_clk) begin
            slice_onehot <= incoming_slice[g];
            grant <= gnt_data[12 * g +: 9];
        end

        assign pin_slice[g] = slice_onehot;
        assign pin_grant[g] = grant;
    end

    // ready is high when the pin register is empty or is certain to push in the next cycle
    assign push_next = pushes(pin_valid_next, pin_slice_next, stream_1_older_next, one_free_next, two_free_next);

    always_ff @(posedge clk) begin
        if (!pin_reset_n) begin
            ready <= 2'd0;
        end else begin
            ready <= {2{started}} & (~pin_valid_next | push_next);
        end
    end

    // forced low from the moment rst_n falls
    assign gnt_ready = ready & {2{port_reset_n}};

    for (genvar s = 0; s < 8; s++) begin : g_slice
        logic            push_0;
        logic            push_1;
        logic [2:0]      count;
        logic [2:0]      count_next;
        logic            first_valid;
        logic [8:0]      first_data;
        logic            second_valid;
        logic [8:0]      second_data;
        logic            pop_empty;
        logic            extra_valid;
        logic [8:0]      extra_data;
        logic            later_valid;
        logic            shift;
        logic [2:0]      entries;
        logic [2:0]      entries_next;
        logic [2:0]      base;
        logic [3:0][8:0] entry;
        logic [3:0][8:0] entry_next;
        logic            returned;
        logic            queue_clk;

        assign push_0 = push[0] & pin_slice[0][s];
        assign push_1 = push[1] & pin_slice[1][s];

        // entries held for the slice, as seen from the pins
        assign count_next = count + {2'd0, push_0} + {2'd0, push_1} - {2'd0, returned};
        assign one_free_next[s] = count_next < CAPACITY;
        assign two_free_next[s] = count_next < CAPACITY - 3'd1;

        always_ff @(posedge clk) begin
            if (!pin_reset_n) begin
                count <= 3'd0;
                one_free[s] <= 1'b1;
                two_free[s] <= 1'b1;
            end else begin
                count <= count_next;
                one_free[s] <= one_free_next[s];
                two_free[s] <= two_free_next[s];
            end
        end

        // queue above the column, arrivals in queue order
        assign first_valid = push_0 | push_1;
        assign second_valid = push_0 & push_1;
        assign first_data = (push_1 & (~push_0 | stream_1_older)) ? pin_grant[1] : pin_grant[0];
        assign second_data = stream_1_older ? pin_grant[0] : pin_grant[1];

        assign head_valid[s] = (entries != 3'd0) | first_valid;
        assign head_data[s] = (entries != 3'd0) ? entry[0] : first_data;

        // a pop of an empty queue takes the first arrival
        assign pop_empty = head_pop[s] & (entries == 3'd0);
        assign extra_valid = pop_empty ? second_valid : first_valid;
        assign extra_data = pop_empty ? second_data : first_data;
        assign later_valid = ~pop_empty & second_valid;
        assign shift = head_pop[s] & (entries != 3'd0);
        assign base = entries - {2'd0, shift};
        assign entries_next = base + {2'd0, extra_valid} + {2'd0, later_valid};

        for (genvar i = 0; i < 4; i++) begin : g_entry
            logic [8:0] kept;

            if (i < 3) begin : g_shift
                assign kept = shift ? entry[i + 1] : entry[i];
            end else begin : g_last
                assign kept = entry[i];
            end

            assign entry_next[i] = (extra_valid & (base == i)) ? extra_data : ((later_valid & (base + 3'd1 == i)) ? second_data : kept);
        end

        clock_gate u_gate (
            .clk         (clk),
            .enable      (head_pop[s] | first_valid),
            .test_enable (scan_en),
            .gated_clk   (queue_clk)
        );

        always_ff @(posedge queue_clk) begin
            entry <= entry_next;
        end

        always_ff @(posedge clk) begin
            if (!column_reset_n[s]) begin
                entries <= 3'd0;
                returned <= 1'b0;
            end else begin
                entries <= entries_next;
                returned <= slice_take[s];
            end
        end
    end

endmodule
