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

    // grants held for a slice between the pin registers and the slice
    localparam logic [2:0] CAPACITY = 3'd5;

    logic [1:0]      ready;
    logic [1:0]      accept;
    logic [1:0][7:0] incoming_slice;
    logic [1:0]      pin_valid;
    logic [1:0]      pin_valid_next;
    logic [1:0][7:0] pin_slice;
    logic [1:0][8:0] pin_grant;
    logic            stream_1_older;
    logic            stream_1_older_next;
    logic [1:0]      push;
    logic [7:0]      one_free_next;
    logic [7:0]      two_free_next;
    logic [1:0]      hold;
    logic            same_held;
    logic [1:0][2:0] incoming_index;
    logic [1:0]      fit_held;
    logic [1:0]      fit_beside;
    logic [1:0]      fit_next;

    // kept as nets, so that synthesis leaves the grant pins only the final
    // selection among these and does not fold them back into deeper logic
    (* keep *) logic [7:0] one_free;
    (* keep *) logic [7:0] two_free;
    (* keep *) logic [7:0] room_beside_0;
    (* keep *) logic [7:0] room_beside_1;
    (* keep *) logic [1:0] fit_alone;
    (* keep *) logic [1:0] fit_first;

    // pin registers
    assign accept = gnt_valid & gnt_ready;
    assign pin_valid_next = accept | hold;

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

    // the pin registers load through an enable formed from registers: a
    // clock gate enabled from gnt_valid is clocked ahead of the port's other
    // registers. They load whenever they hold no grant, and what they take
    // without an accept is never valid
    for (genvar g = 0; g < 2; g++) begin : g_pin
        logic [7:0] slice_onehot;
        logic [8:0] grant;

        assign incoming_index[g] = gnt_data[12 * g + 9 +: 3];
        assign incoming_slice[g] = 8'd1 << incoming_index[g];

        always_ff @(posedge clk) begin
            if (~hold[g]) begin
                slice_onehot <= incoming_slice[g];
                grant <= gnt_data[12 * g +: 9];
            end
        end

        assign pin_slice[g] = slice_onehot;
        assign pin_grant[g] = grant;
    end

    // the pin register pushes in the next cycle when its grant fits then, and
    // ready is high when it is empty or pushes; the fit is formed from
    // registers for each outcome of this cycle's accepts, and the incoming
    // slice only selects among them, so that the grant pins pass a few gates
    // before the register, and push is a register of its own
    assign hold = pin_valid & ~push;
    assign same_held = hold[0] & hold[1] & (|(pin_slice[0] & pin_slice[1]));

    assign one_free = one_free_next;
    assign two_free = two_free_next;

    for (genvar s = 0; s < 8; s++) begin : g_room
        assign room_beside_0[s] = (hold[0] & pin_slice[0][s]) ? two_free[s] : one_free[s];
        assign room_beside_1[s] = (hold[1] & pin_slice[1][s]) ? two_free[s] : one_free[s];
    end

    // fit of a held grant with no accept, and with an accept on the other stream only
    assign fit_alone[0] = (same_held & stream_1_older) ? |(pin_slice[0] & two_free) : |(pin_slice[0] & one_free);
    assign fit_alone[1] = (same_held & ~stream_1_older) ? |(pin_slice[1] & two_free) : |(pin_slice[1] & one_free);
    assign fit_first[0] = |(pin_slice[0] & one_free);
    assign fit_first[1] = |(pin_slice[1] & one_free);

    // the older of two grants for one slice goes first, stream 0 on a tie
    assign fit_held[0] = accept[1] ? fit_first[0] : fit_alone[0];
    assign fit_held[1] = accept[0] ? fit_first[1] : fit_alone[1];
    assign fit_beside[0] = accept[1] ? one_free[incoming_index[0]] : room_beside_1[incoming_index[0]];

    always_comb begin
        if (!accept[0]) begin
            fit_beside[1] = room_beside_0[incoming_index[1]];
        end else if (incoming_index[0] == incoming_index[1]) begin
            fit_beside[1] = two_free[incoming_index[1]];
        end else begin
            fit_beside[1] = one_free[incoming_index[1]];
        end
    end

    assign fit_next = (accept & fit_beside) | (~accept & fit_held);

    always_ff @(posedge clk) begin
        if (!pin_reset_n) begin
            ready <= 2'd0;
            push <= 2'd0;
        end else begin
            ready <= {2{started}} & (~pin_valid_next | fit_next);
            push <= pin_valid_next & fit_next;
        end
    end

    // forced low from the moment rst_n falls, by the synchroniser beside the pins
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
            end else begin
                count <= count_next;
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
