module norwood_voq (
    input  logic           clk,
    input  logic           rst_n,
    input  logic [7:0]     enq_valid,
    output logic [7:0]     enq_ready,
    input  logic [447:0]   enq_data,
    input  logic [1:0]     gnt_valid,
    output logic [1:0]     gnt_ready,
    input  logic [23:0]    gnt_data,
    output logic [7:0]     req_valid,
    input  logic [7:0]     req_ready,
    output logic [1151:0]  req_data,
    input  logic           scan_en,
    input  logic [7:0]     scan_in,
    output logic [7:0]     scan_out
);

    // reset leaves: slices 0 to 7, columns 0 to 7, west, south, east
    localparam int LEAVES = 19;
    localparam int WEST = 16;
    localparam int SOUTH = 17;
    localparam int EAST = 18;

    logic [LEAVES-1:0] leaf_reset_n;
    logic              tree_reset_n;
    logic              west_reset_n;
    logic              south_reset_n;
    logic              east_reset_n;

    logic [7:0]        head_valid;
    logic [7:0][47:0]  head_data;
    logic [7:0]        head_pop;
    logic [7:0]        stream_0_low;
    logic              packet_valid;
    logic              packet_take;
    logic              packet_done;
    logic [7:0]        xbar_valid;
    logic [7:0][43:0]  xbar_data;
    logic [7:0]        enq_return;
    logic [7:0]        enq_started;
    logic [7:0]        gnt_started;
    logic [7:0]        enq_started_seen;
    logic [7:0]        gnt_started_seen;
    logic              enq_started_all;
    logic              gnt_started_all;
    logic [31:0]       discarded;

    logic              period_write;
    logic [19:0]       epoch_period;
    logic [3:0]        epoch;

    logic              response_valid;
    logic              response_next;
    logic [43:0]       response_data;
    logic              response_taken;
    logic              response_sent;
    logic [7:1][1:0]   lane_response_unused;

    logic [7:0]        gnt_head_valid;
    logic [7:0][8:0]   gnt_head_data;
    logic [7:0]        gnt_head_pop;
    logic [7:0]        gnt_take;

    logic [7:0]        slice_enq_valid;
    logic [7:0]        slice_enq_ready;
    logic [7:0][43:0]  slice_enq_data;
    logic [7:0][3:0]   slice_epoch;
    logic [7:0]        cfg_valid;
    logic              cfg_write;
    logic [7:0]        cfg_addr;
    logic [31:0]       cfg_wdata;
    logic [7:0]        cfg_rvalid;
    logic [7:0][31:0]  cfg_rdata;
    logic [7:0]        column_rvalid;
    logic [7:0][31:0]  column_rdata;
    logic [7:0]        slice_gnt_valid;
    logic [7:0]        slice_gnt_ready;
    logic [7:0][8:0]   slice_gnt_data;
    logic [7:0]        slice_req_valid;
    logic [7:0]        slice_req_ready;
    logic [7:0][143:0] slice_req_data;
    logic [7:0][15:0]  slice_req_spare_unused;
    logic [7:1][7:0]   enq_spare_unused;
    logic [8:0][7:0]   chain;

    // reset: one synchroniser drives the registered tree, and one beside the
    // pins of each edge gates that edge's ready or valid outputs, so that they
    // fall as soon as rst_n falls without a gate input crossing the die; the
    // edge ones hold their gates two cycles longer than the tree takes to clear
    // the registers behind them, so a pulse shorter than a cycle, or one seen
    // a cycle apart at the two ends, never reopens a port over stale state
    reset_sync u_reset_sync (
        .clk          (clk),
        .rst_n        (rst_n),
        .sync_reset_n (tree_reset_n)
    );

    norwood_reset_tree #(
        .LEAVES (LEAVES)
    ) u_reset_tree (
        .clk          (clk),
        .sync_reset_n (tree_reset_n),
        .leaf_reset_n (leaf_reset_n)
    );

    reset_sync #(
        .STAGES (4)
    ) u_reset_sync_west (
        .clk          (clk),
        .rst_n        (rst_n),
        .sync_reset_n (west_reset_n)
    );

    reset_sync #(
        .STAGES (4)
    ) u_reset_sync_south (
        .clk          (clk),
        .rst_n        (rst_n),
        .sync_reset_n (south_reset_n)
    );

    reset_sync #(
        .STAGES (4)
    ) u_reset_sync_east (
        .clk          (clk),
        .rst_n        (rst_n),
        .sync_reset_n (east_reset_n)
    );

    // slices raise their ready once initialised; the columns' flags are
    // registered once more before they are combined, since they come from
    // across the die
    always_ff @(posedge clk) begin
        if (!leaf_reset_n[WEST]) begin
            enq_started_seen <= 8'd0;
            enq_started_all <= 1'b0;
        end else begin
            enq_started_seen <= enq_started;
            enq_started_all <= &enq_started_seen;
        end
    end

    always_ff @(posedge clk) begin
        if (!leaf_reset_n[SOUTH]) begin
            gnt_started_seen <= 8'd0;
            gnt_started_all <= 1'b0;
        end else begin
            gnt_started_seen <= gnt_started;
            gnt_started_all <= &gnt_started_seen;
        end
    end

    // enqueue skids
    norwood_enq_skid #(
        .WIDTH   (56),
        .PACKETS (1)
    ) u_enq_skid_0 (
        .clk          (clk),
        .reset_n      (leaf_reset_n[WEST]),
        .port_reset_n (west_reset_n),
        .started      (enq_started_all),
        .packet_done  (packet_done),
        .in_valid     (enq_valid[0]),
        .in_ready     (enq_ready[0]),
        .in_data      (enq_data[55:0]),
        .out_valid    (head_valid[0]),
        .out_pop      (head_pop[0]),
        .out_data     ({head_data[0], stream_0_low})
    );

    for (genvar n = 1; n < 8; n++) begin : g_stream
        norwood_enq_skid #(
            .WIDTH   (48),
            .PACKETS (0)
        ) u_enq_skid (
            .clk          (clk),
            .reset_n      (leaf_reset_n[WEST]),
            .port_reset_n (west_reset_n),
            .started      (enq_started_all),
            .packet_done  (1'b0),
            .in_valid     (enq_valid[n]),
            .in_ready     (enq_ready[n]),
            .in_data      (enq_data[56 * n + 8 +: 48]),
            .out_valid    (head_valid[n]),
            .out_pop      (head_pop[n]),
            .out_data     (head_data[n])
        );

        assign enq_spare_unused[n] = enq_data[56 * n +: 8];
    end

    // crossbar
    norwood_xbar u_xbar (
        .clk           (clk),
        .reset_n       (leaf_reset_n[WEST]),
        .scan_en       (scan_en),
        .head_valid    (head_valid),
        .head_data     (head_data),
        .head_pop      (head_pop),
        .packet_valid  (packet_valid),
        .packet_take   (packet_take),
        .column_return (enq_return),
        .out_valid     (xbar_valid),
        .out_data      (xbar_data),
        .discarded     (discarded)
    );

    // configuration
    norwood_cfg u_cfg (
        .clk            (clk),
        .reset_n        (leaf_reset_n[WEST]),
        .scan_en        (scan_en),
        .packet_valid   (packet_valid),
        .packet_data    ({head_data[0][46:0], stream_0_low}),
        .packet_take    (packet_take),
        .packet_done    (packet_done),
        .cfg_valid      (cfg_valid),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_rvalid     (column_rvalid),
        .cfg_rdata      (column_rdata),
        .period_write   (period_write),
        .epoch_period   (epoch_period),
        .epoch          (epoch),
        .discarded      (discarded),
        .response_valid (response_valid),
        .response_next  (response_next),
        .response_data  (response_data),
        .response_taken (response_taken),
        .response_sent  (response_sent)
    );

    norwood_epoch u_epoch (
        .clk          (clk),
        .reset_n      (leaf_reset_n[WEST]),
        .scan_en      (scan_en),
        .period_write (period_write),
        .period_wdata (cfg_wdata[19:0]),
        .epoch_period (epoch_period),
        .epoch        (epoch),
        .slice_epoch  (slice_epoch)
    );

    // grants
    norwood_gnt_decode u_gnt_decode (
        .clk            (clk),
        .pin_reset_n    (leaf_reset_n[SOUTH]),
        .port_reset_n   (south_reset_n),
        .column_reset_n (leaf_reset_n[15:8]),
        .scan_en        (scan_en),
        .started        (gnt_started_all),
        .gnt_valid      (gnt_valid),
        .gnt_ready      (gnt_ready),
        .gnt_data       (gnt_data),
        .slice_take     (gnt_take),
        .head_valid     (gnt_head_valid),
        .head_data      (gnt_head_data),
        .head_pop       (gnt_head_pop)
    );

    // column registers above each slice
    for (genvar s = 0; s < 8; s++) begin : g_column
        logic             reset_n;
        logic             enq_take;
        logic             enq_free;
        logic             enq_bypass;
        logic             enq_unload;
        logic             enq_write;
        logic             enq_load;
        logic [2:0]       enq_count;
        logic [3:0]       enq_write_slot;
        logic [3:0]       enq_read_slot;
        logic [3:0][43:0] enq_buffer;
        logic [43:0]      enq_buffered;
        logic             enq_clk;
        logic [43:0]      enq_register;
        logic             gnt_free;
        logic             gnt_skid_valid;
        logic             gnt_skid_valid_next;
        logic             gnt_main_load;
        logic             gnt_skid_load;
        logic             gnt_ready_to_queue;
        logic             gnt_ready_to_pop;
        logic             gnt_column_pop;
        logic             gnt_main_clk;
        logic             gnt_skid_clk;
        logic [8:0]       gnt_register;
        logic [8:0]       gnt_skid;
        logic             rdata_clk;
        logic [31:0]      rdata_register;

        assign reset_n = leaf_reset_n[8 + s];

        // enqueue: column register and four entries, filled on credit from the crossbar
        assign enq_take = slice_enq_valid[s] & slice_enq_ready[s];
        assign enq_free = ~slice_enq_valid[s] | enq_take;
        assign enq_bypass = enq_free & (enq_count == 3'd0) & xbar_valid[s];
        assign enq_unload = enq_free & (enq_count != 3'd0);
        assign enq_write = xbar_valid[s] & ~enq_bypass;
        assign enq_load = enq_bypass | enq_unload;

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                slice_enq_valid[s] <= 1'b0;
                enq_count <= 3'd0;
                enq_write_slot <= 4'b0001;
                enq_read_slot <= 4'b0001;
                enq_return[s] <= 1'b0;
                enq_started[s] <= 1'b0;
            end else begin
                slice_enq_valid[s] <= enq_load | (slice_enq_valid[s] & ~enq_take);
                enq_count <= enq_count + {2'd0, enq_write} - {2'd0, enq_unload};
                if (enq_write) begin
                    enq_write_slot <= {enq_write_slot[2:0], enq_write_slot[3]};
                end
                if (enq_unload) begin
                    enq_read_slot <= {enq_read_slot[2:0], enq_read_slot[3]};
                end
                enq_return[s] <= enq_take;
                enq_started[s] <= enq_started[s] | slice_enq_ready[s];
            end
        end

        for (genvar i = 0; i < 4; i++) begin : g_entry
            logic        entry_clk;
            logic [43:0] entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (enq_write & enq_write_slot[i]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                entry <= xbar_data[s];
            end

            assign enq_buffer[i] = entry;
        end

        always_comb begin
            enq_buffered = 44'd0;
            for (int i = 0; i < 4; i++) begin
                enq_buffered = enq_buffered | ({44{enq_read_slot[i]}} & enq_buffer[i]);
            end
        end

        clock_gate u_enq_gate (
            .clk         (clk),
            .enable      (enq_load),
            .test_enable (scan_en),
            .gated_clk   (enq_clk)
        );

        always_ff @(posedge enq_clk) begin
            if (enq_unload) begin
                enq_register <= enq_buffered;
            end else begin
                enq_register <= xbar_data[s];
            end
        end

        assign slice_enq_data[s] = enq_register;

        // grant column register with a skid, so that the slice's ready stays
        // at the column and the queue pops on a registered ready; that ready
        // takes any pop as made, so that the queue's head, which comes from
        // the south pins, reaches only the column's loads and valid bits
        assign gnt_take[s] = slice_gnt_valid[s] & slice_gnt_ready[s];
        assign gnt_free = ~slice_gnt_valid[s] | gnt_take[s];
        assign gnt_column_pop = gnt_head_valid[s] & gnt_ready_to_queue;
        assign gnt_head_pop[s] = gnt_head_valid[s] & gnt_ready_to_pop;
        assign gnt_main_load = gnt_free & (gnt_skid_valid | gnt_column_pop);
        assign gnt_skid_load = gnt_column_pop & ~gnt_free;
        assign gnt_skid_valid_next = gnt_skid_load | (gnt_skid_valid & ~gnt_free);

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                slice_gnt_valid[s] <= 1'b0;
                gnt_skid_valid <= 1'b0;
                gnt_started[s] <= 1'b0;
            end else begin
                slice_gnt_valid[s] <= gnt_skid_valid | gnt_column_pop | (slice_gnt_valid[s] & ~gnt_take[s]);
                gnt_skid_valid <= gnt_skid_valid_next;
                gnt_started[s] <= gnt_started[s] | slice_gnt_ready[s];
            end
        end

        // the registered ready in two copies, kept apart so that the pop is
        // formed beside the queue and the column's loads beside the column;
        // with one gate shared between them, both crossings of the die fell
        // on one path
        (* keep *)
        always_ff @(posedge clk) begin
            if (!reset_n) begin
                gnt_ready_to_queue <= 1'b0;
            end else begin
                gnt_ready_to_queue <= ~gnt_skid_valid_next;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (!reset_n) begin
                gnt_ready_to_pop <= 1'b0;
            end else begin
                gnt_ready_to_pop <= ~gnt_skid_valid_next;
            end
        end

        clock_gate u_gnt_gate (
            .clk         (clk),
            .enable      (gnt_main_load),
            .test_enable (scan_en),
            .gated_clk   (gnt_main_clk)
        );

        clock_gate u_gnt_skid_gate (
            .clk         (clk),
            .enable      (gnt_skid_load),
            .test_enable (scan_en),
            .gated_clk   (gnt_skid_clk)
        );

        always_ff @(posedge gnt_main_clk) begin
            if (gnt_skid_valid) begin
                gnt_register <= gnt_skid;
            end else begin
                gnt_register <= gnt_head_data[s];
            end
        end

        always_ff @(posedge gnt_skid_clk) begin
            gnt_skid <= gnt_head_data[s];
        end

        assign slice_gnt_data[s] = gnt_register;

        // register read-back, taken at the column so that the slice's answer
        // and the decoder's read select do not share one cycle across the band
        always_ff @(posedge clk) begin
            if (!reset_n) begin
                column_rvalid[s] <= 1'b0;
            end else begin
                column_rvalid[s] <= cfg_rvalid[s];
            end
        end

        clock_gate u_rdata_gate (
            .clk         (clk),
            .enable      (cfg_rvalid[s]),
            .test_enable (scan_en),
            .gated_clk   (rdata_clk)
        );

        always_ff @(posedge rdata_clk) begin
            rdata_register <= cfg_rdata[s];
        end

        assign column_rdata[s] = rdata_register;
    end

    // requests, lane 0 merging the responses
    norwood_req_retime #(
        .RESPONSES (1)
    ) u_req_retime_0 (
        .clk            (clk),
        .column_reset_n (leaf_reset_n[8]),
        .lane_reset_n   (leaf_reset_n[EAST]),
        .port_reset_n   (east_reset_n),
        .scan_en        (scan_en),
        .slice_valid    (slice_req_valid[0]),
        .slice_ready    (slice_req_ready[0]),
        .slice_data     ({slice_req_data[0][131], 4'd0, slice_req_data[0][126:0]}),
        .response_valid (response_valid),
        .response_next  (response_next),
        .response_data  (response_data),
        .response_taken (response_taken),
        .response_sent  (response_sent),
        .lane_valid     (req_valid[0]),
        .lane_ready     (req_ready[0]),
        .lane_data      (req_data[143:0])
    );

    // revision base sends no drop flags, and the slice ties them low
    assign slice_req_spare_unused[0] = {slice_req_data[0][143:132], slice_req_data[0][130:127]};

    for (genvar n = 1; n < 8; n++) begin : g_lane
        norwood_req_retime #(
            .RESPONSES (0)
        ) u_req_retime (
            .clk            (clk),
            .column_reset_n (leaf_reset_n[8 + n]),
            .lane_reset_n   (leaf_reset_n[EAST]),
            .port_reset_n   (east_reset_n),
            .scan_en        (scan_en),
            .slice_valid    (slice_req_valid[n]),
            .slice_ready    (slice_req_ready[n]),
            .slice_data     ({slice_req_data[n][131], 4'd0, slice_req_data[n][126:0]}),
            .response_valid (1'b0),
            .response_next  (1'b0),
            .response_data  (44'd0),
            .response_taken (lane_response_unused[n][0]),
            .response_sent  (lane_response_unused[n][1]),
            .lane_valid     (req_valid[n]),
            .lane_ready     (req_ready[n]),
            .lane_data      (req_data[144 * n +: 144])
        );

        assign slice_req_spare_unused[n] = {slice_req_data[n][143:132], slice_req_data[n][130:127]};
    end

    // slices
    assign chain[0] = scan_in;

    voq_slice u_slice_0 (
        .clk       (clk),
        .rst_n     (leaf_reset_n[0]),
        .enq_valid (slice_enq_valid[0]),
        .enq_ready (slice_enq_ready[0]),
        .enq_data  (slice_enq_data[0]),
        .epoch     (slice_epoch[0]),
        .cfg_valid (cfg_valid[0]),
        .cfg_write (cfg_write),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rvalid (cfg_rvalid[0]),
        .cfg_rdata (cfg_rdata[0]),
        .gnt_valid (slice_gnt_valid[0]),
        .gnt_ready (slice_gnt_ready[0]),
        .gnt_data  (slice_gnt_data[0]),
        .req_valid (slice_req_valid[0]),
        .req_ready (slice_req_ready[0]),
        .req_data  (slice_req_data[0]),
        .scan_en   (scan_en),
        .scan_in   (chain[0]),
        .scan_out  (chain[1])
    );

    voq_slice u_slice_1 (
        .clk       (clk),
        .rst_n     (leaf_reset_n[1]),
        .enq_valid (slice_enq_valid[1]),
        .enq_ready (slice_enq_ready[1]),
        .enq_data  (slice_enq_data[1]),
        .epoch     (slice_epoch[1]),
        .cfg_valid (cfg_valid[1]),
        .cfg_write (cfg_write),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rvalid (cfg_rvalid[1]),
        .cfg_rdata (cfg_rdata[1]),
        .gnt_valid (slice_gnt_valid[1]),
        .gnt_ready (slice_gnt_ready[1]),
        .gnt_data  (slice_gnt_data[1]),
        .req_valid (slice_req_valid[1]),
        .req_ready (slice_req_ready[1]),
        .req_data  (slice_req_data[1]),
        .scan_en   (scan_en),
        .scan_in   (chain[1]),
        .scan_out  (chain[2])
    );

    voq_slice u_slice_2 (
        .clk       (clk),
        .rst_n     (leaf_reset_n[2]),
        .enq_valid (slice_enq_valid[2]),
        .enq_ready (slice_enq_ready[2]),
        .enq_data  (slice_enq_data[2]),
        .epoch     (slice_epoch[2]),
        .cfg_valid (cfg_valid[2]),
        .cfg_write (cfg_write),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rvalid (cfg_rvalid[2]),
        .cfg_rdata (cfg_rdata[2]),
        .gnt_valid (slice_gnt_valid[2]),
        .gnt_ready (slice_gnt_ready[2]),
        .gnt_data  (slice_gnt_data[2]),
        .req_valid (slice_req_valid[2]),
        .req_ready (slice_req_ready[2]),
        .req_data  (slice_req_data[2]),
        .scan_en   (scan_en),
        .scan_in   (chain[2]),
        .scan_out  (chain[3])
    );

    voq_slice u_slice_3 (
        .clk       (clk),
        .rst_n     (leaf_reset_n[3]),
        .enq_valid (slice_enq_valid[3]),
        .enq_ready (slice_enq_ready[3]),
        .enq_data  (slice_enq_data[3]),
        .epoch     (slice_epoch[3]),
        .cfg_valid (cfg_valid[3]),
        .cfg_write (cfg_write),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rvalid (cfg_rvalid[3]),
        .cfg_rdata (cfg_rdata[3]),
        .gnt_valid (slice_gnt_valid[3]),
        .gnt_ready (slice_gnt_ready[3]),
        .gnt_data  (slice_gnt_data[3]),
        .req_valid (slice_req_valid[3]),
        .req_ready (slice_req_ready[3]),
        .req_data  (slice_req_data[3]),
        .scan_en   (scan_en),
        .scan_in   (chain[3]),
        .scan_out  (chain[4])
    );

    voq_slice u_slice_4 (
        .clk       (clk),
        .rst_n     (leaf_reset_n[4]),
        .enq_valid (slice_enq_valid[4]),
        .enq_ready (slice_enq_ready[4]),
        .enq_data  (slice_enq_data[4]),
        .epoch     (slice_epoch[4]),
        .cfg_valid (cfg_valid[4]),
        .cfg_write (cfg_write),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rvalid (cfg_rvalid[4]),
        .cfg_rdata (cfg_rdata[4]),
        .gnt_valid (slice_gnt_valid[4]),
        .gnt_ready (slice_gnt_ready[4]),
        .gnt_data  (slice_gnt_data[4]),
        .req_valid (slice_req_valid[4]),
        .req_ready (slice_req_ready[4]),
        .req_data  (slice_req_data[4]),
        .scan_en   (scan_en),
        .scan_in   (chain[4]),
        .scan_out  (chain[5])
    );

    voq_slice u_slice_5 (
        .clk       (clk),
        .rst_n     (leaf_reset_n[5]),
        .enq_valid (slice_enq_valid[5]),
        .enq_ready (slice_enq_ready[5]),
        .enq_data  (slice_enq_data[5]),
        .epoch     (slice_epoch[5]),
        .cfg_valid (cfg_valid[5]),
        .cfg_write (cfg_write),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rvalid (cfg_rvalid[5]),
        .cfg_rdata (cfg_rdata[5]),
        .gnt_valid (slice_gnt_valid[5]),
        .gnt_ready (slice_gnt_ready[5]),
        .gnt_data  (slice_gnt_data[5]),
        .req_valid (slice_req_valid[5]),
        .req_ready (slice_req_ready[5]),
        .req_data  (slice_req_data[5]),
        .scan_en   (scan_en),
        .scan_in   (chain[5]),
        .scan_out  (chain[6])
    );

    voq_slice u_slice_6 (
        .clk       (clk),
        .rst_n     (leaf_reset_n[6]),
        .enq_valid (slice_enq_valid[6]),
        .enq_ready (slice_enq_ready[6]),
        .enq_data  (slice_enq_data[6]),
        .epoch     (slice_epoch[6]),
        .cfg_valid (cfg_valid[6]),
        .cfg_write (cfg_write),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rvalid (cfg_rvalid[6]),
        .cfg_rdata (cfg_rdata[6]),
        .gnt_valid (slice_gnt_valid[6]),
        .gnt_ready (slice_gnt_ready[6]),
        .gnt_data  (slice_gnt_data[6]),
        .req_valid (slice_req_valid[6]),
        .req_ready (slice_req_ready[6]),
        .req_data  (slice_req_data[6]),
        .scan_en   (scan_en),
        .scan_in   (chain[6]),
        .scan_out  (chain[7])
    );

    voq_slice u_slice_7 (
        .clk       (clk),
        .rst_n     (leaf_reset_n[7]),
        .enq_valid (slice_enq_valid[7]),
        .enq_ready (slice_enq_ready[7]),
        .enq_data  (slice_enq_data[7]),
        .epoch     (slice_epoch[7]),
        .cfg_valid (cfg_valid[7]),
        .cfg_write (cfg_write),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rvalid (cfg_rvalid[7]),
        .cfg_rdata (cfg_rdata[7]),
        .gnt_valid (slice_gnt_valid[7]),
        .gnt_ready (slice_gnt_ready[7]),
        .gnt_data  (slice_gnt_data[7]),
        .req_valid (slice_req_valid[7]),
        .req_ready (slice_req_ready[7]),
        .req_data  (slice_req_data[7]),
        .scan_en   (scan_en),
        .scan_in   (chain[7]),
        .scan_out  (chain[8])
    );

    // the flow inserts the top segment of each chain ahead of slice 0
    assign scan_out = chain[8];

endmodule
