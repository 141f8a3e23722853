module voq_packer #(
    parameter int BANKS = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             in_valid,
    input  logic [47:0]      in_data,
    output logic             in_pop,
    output logic             take,
    output logic [2:0]       avoid_current,
    input  logic             take_ok,
    input  logic [10:0]      take_address,
    output logic             push,
    output logic [10:0]      push_address,
    output logic [127:0]     push_word,
    input  logic [BANKS-1:0] room_one,
    input  logic [BANKS-1:0] room_two,
    input  logic             open_request,
    input  logic [1:0]       open_kind,
    input  logic [6:0]       open_queue,
    input  logic             open_entry,
    input  logic             open_same,
    output logic [127:0]     open_word,
    output logic             open_last,
    output logic [127:0]     pending_word,
    input  logic [6:0]       query_queue,
    input  logic             drain_valid,
    input  logic [6:0]       drain_queue,
    input  logic [10:0]      drain_address,
    input  logic [2:0]       drain_count,
    output logic             drain_ok,
    input  logic             append_held,
    output logic             restart,
    output logic             close_read,
    output logic [10:0]      query_tail,
    output logic             tail_update,
    output logic [6:0]       tail_update_queue,
    output logic [10:0]      tail_update_address,
    output logic [10:0]      tail_update_previous,
    output logic [2:0]       tail_update_used,
    output logic [1:0]       close_valid,
    output logic [13:0]      close_queue,
    output logic [21:0]      close_address
);

    localparam logic [1:0] KIND_OPEN    = 2'd0;
    localparam logic [1:0] KIND_CLOSING = 2'd1;
    localparam logic [1:0] KIND_PENDING = 2'd2;

    // tags
    logic [16:0] tag_header    [0:127];
    logic [3:0]  tag_ends      [0:127];
    logic [10:0] tag_tail      [0:127];

    // close queue, entry 0 is the oldest
    logic        cq_valid   [0:1];
    logic [6:0]  cq_queue   [0:1];
    logic [10:0] cq_address [0:1];
    logic [10:0] cq_link    [0:1];
    logic [16:0] cq_header  [0:1];
    logic [3:0]  cq_ends    [0:1];
    logic [23:0] cq_body    [0:1];
    logic        cq_unread  [0:1];
    logic [16:0] cq_new_header [0:1];

    // descriptor fields
    logic [6:0]  queue;
    logic [16:0] header;
    logic [23:0] body;

    assign queue  = in_data[47:41];
    assign header = {in_data[40:28], in_data[3:0]};
    assign body   = in_data[27:4];

    // decision
    logic [16:0] current_header;
    logic [3:0]  current_ends;
    logic [10:0] current_tail;
    logic [2:0]  used;
    logic        empty;
    logic        same_header;
    logic [2:0]  need;
    logic        closes;

    // the tags are written a cycle after the decision, and the staged entry is forwarded to every reader
    logic        stage_valid;
    logic [6:0]  stage_queue;
    logic        stage_starts;
    logic        stage_closes;
    logic [3:0]  stage_ends;
    logic [16:0] stage_header;
    logic [10:0] stage_tail;
    logic [23:0] stage_body;
    logic        stage_hit;

    // an open word whose every descriptor has been sent is marked drained until the next append, and
    // its close needs no read, because nothing will be taken from its slots
    logic         drained_valid;
    logic [6:0]   drained_queue;
    logic [0:127] drained;
    logic         drained_now;

    assign stage_hit      = stage_valid && stage_queue == queue;
    assign current_header = (stage_hit && stage_starts) ? stage_header : tag_header[queue];
    assign current_ends   = stage_hit ? stage_ends : tag_ends[queue];
    assign drained_now    = (drained_valid && drained_queue == queue) || (drained[queue] && !stage_hit);
    assign current_tail   = (stage_hit && stage_closes) ? stage_tail : tag_tail[queue];

    // a drained word that no burst holds or is taking restarts in place at slot 0 with the closing
    // descriptor, so no word is taken or pushed, and the unpacker reads the queue's head at offset zero
    logic restarts;

    assign restarts = drained_now && !append_held;

    // first slots of the last words started
    // an unpacker read of a word that still holds only its first slot is answered from here, and
    // the read port goes to a close in that cycle
    localparam int FRESH = 8;

    logic        fresh_valid [FRESH];
    logic [6:0]  fresh_queue [FRESH];
    logic [23:0] fresh_body  [FRESH];
    logic [2:0]  fresh_next;
    logic        fresh_hit;
    logic [23:0] fresh_read;
    logic        query_idle;

    // a read of the latest grant's open word needs no slot either when that word holds none or has
    // been drained, and its tags are selected by the registered grant queue, so that the late read
    // request meets only one more compare
    assign query_idle = tag_ends[query_queue] == 4'd0 || drained[query_queue]
                     || (drained_valid && drained_queue == query_queue);

    always_comb begin
        fresh_hit  = 1'b0;
        fresh_read = 24'd0;
        for (int i = 0; i < FRESH; i++) begin
            if (fresh_valid[i] && fresh_queue[i] == open_queue) begin
                fresh_hit  = 1'b1;
                fresh_read = fresh_read | fresh_body[i];
            end
        end
        if (query_idle && query_queue == open_queue)
            fresh_hit = 1'b1;
        if (stage_valid && stage_queue == open_queue)
            fresh_hit = 1'b0;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fresh_next <= 3'd0;
            for (int i = 0; i < FRESH; i++)
                fresh_valid[i] <= 1'b0;
        end else if (stage_valid) begin
            for (int i = 0; i < FRESH; i++) begin
                if (fresh_queue[i] == stage_queue)
                    fresh_valid[i] <= 1'b0;
                if (stage_starts && fresh_next == 3'(i))
                    fresh_valid[i] <= 1'b1;
            end
            if (stage_starts)
                fresh_next <= fresh_next + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < FRESH; i++) begin
            if (stage_valid && stage_starts && fresh_next == 3'(i)) begin
                fresh_queue[i] <= stage_queue;
                fresh_body[i]  <= stage_body;
            end
        end
    end

    always_comb begin
        used = 3'd0;
        for (int i = 0; i < 4; i++) begin
            if (current_ends[i])
                used = 3'(i + 1);
        end
    end

    assign empty       = current_ends == 4'd0;
    assign same_header = current_header == header;
    assign need        = (empty || same_header) ? 3'd1 : 3'd2;
    assign closes      = !empty && (used + need > 3'd4);

    // open-word read port, the unpacker first, then the oldest waiting close, then a new close
    logic       unpacker_port;
    logic       shared_read;
    logic       old_room;
    logic       head_room;
    logic       queued_for_queue;
    logic       cq_issue;
    logic       direct_read;
    logic       unread_close;
    logic       stall;
    logic       proceed;
    logic       close_now;
    logic       close_defer;
    logic       cq_full;

    function automatic logic bank_room(input logic [2:0] bank, input logic busy, input logic [2:0] busy_bank,
                                       input logic [BANKS-1:0] one, input logic [BANKS-1:0] two);
        logic result;
        result = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
            if (bank == 3'(b))
                result = (busy && busy_bank == 3'(b)) ? two[b] : one[b];
        end
        return result;
    endfunction

    // first slots of issued closes that wait for the write port
    localparam int HOLD = 4;

    logic        p1_valid;
    logic        hold_valid [HOLD];
    logic [6:0]  hold_queue [HOLD];
    logic [23:0] hold_body  [HOLD];
    logic        hold_full;
    logic        head_held;
    logic        second_held;
    logic [10:0] p1_address;
    logic [10:0] p1_link;
    logic [3:0]  p1_ends;
    logic [16:0] p1_header;
    logic [6:0]  read_queue;
    logic        read_port;

    // both outcomes of the unpacker's port request are formed first, because it arrives late
    logic       free_issue;
    logic       free_direct;
    logic       stall_base;
    logic       stall_free;
    logic       stall_taken;

    // an append may follow its queue's oldest close in the cycle in which that close issues without
    // the unpacker, because the close reads the old slots a cycle ahead of the append's write, and
    // the append carries the new word's first slot
    logic       follow_append;

    // a waiting close issues beside the unpacker's read of its own closing word, whichever entry
    // holds it, and a close whose word was drained while it waited issues without a read
    logic       second_room;
    logic       closing_read;
    logic       issue_second;
    logic       issue_first;
    logic       busy_issue;

    assign unpacker_port    = open_request && open_kind != KIND_PENDING && !(open_kind == KIND_OPEN && fresh_hit);
    assign old_room         = bank_room(current_tail[10:8], p1_valid, p1_address[10:8], room_one, room_two);
    assign head_room        = bank_room(cq_address[0][10:8], p1_valid, p1_address[10:8], room_one, room_two);
    assign queued_for_queue = (cq_valid[0] && cq_queue[0] == queue) || (cq_valid[1] && cq_queue[1] == queue);
    assign cq_full          = cq_valid[1];
    assign second_room      = bank_room(cq_address[1][10:8], p1_valid, p1_address[10:8], room_one, room_two);
    assign free_issue       = cq_valid[0] && head_room && !hold_full && !head_held;
    assign free_direct      = !free_issue && old_room;
    assign closing_read     = unpacker_port && open_kind == KIND_CLOSING;
    assign issue_second     = closing_read && open_entry && cq_valid[1] && second_room && !hold_full && !second_held;
    assign issue_first      = unpacker_port && free_issue && !issue_second
                           && (cq_unread[0] || (closing_read && !open_entry));
    assign busy_issue       = issue_second || issue_first;
    assign follow_append    = free_issue && cq_queue[0] == queue && !(cq_valid[1] && cq_queue[1] == queue) && !closes;
    assign stall_base       = !in_valid || (closes && !take_ok);
    assign stall_free       = stall_base || (queued_for_queue && !follow_append)
                           || (closes && !free_direct && cq_full && !free_issue);
    assign stall_taken      = stall_base || queued_for_queue || (closes && cq_full && !old_room);
    assign shared_read      = unpacker_port && open_kind == KIND_OPEN && open_same && old_room && !busy_issue;
    assign cq_issue         = (!unpacker_port && free_issue) || busy_issue;
    assign direct_read      = !unpacker_port && free_direct;
    assign unread_close     = drained_now && old_room && !cq_issue;

    always_comb begin
        if (!unpacker_port)
            stall = stall_free;
        else if (closes && cq_full && !busy_issue && !(open_kind == KIND_OPEN && open_same) && !(drained_now && old_room))
            stall = 1'b1;
        else
            stall = stall_taken;
    end

    assign proceed     = !stall;
    assign in_pop      = proceed;
    assign close_now   = proceed && closes && !restarts && (shared_read || direct_read || unread_close);
    assign close_defer = proceed && closes && !restarts && !(shared_read || direct_read || unread_close);
    assign take        = proceed && closes && !restarts;
    assign restart     = proceed && closes && restarts;
    assign close_read  = proceed && closes && !unread_close && !drained_now;

    assign tail_update          = proceed && closes && !restarts;
    assign tail_update_queue    = queue;
    assign tail_update_address  = take_address;
    assign tail_update_previous = current_tail;
    assign tail_update_used     = used;
    assign avoid_current = current_tail[10:8];

    // a read that nobody takes is harmless, so the enable does not wait for the decision
    assign read_port  = unpacker_port || cq_valid[0] || in_valid;
    assign read_queue = unpacker_port ? (open_kind == KIND_CLOSING ? cq_queue[open_entry] : open_queue)
                                      : (free_issue ? cq_queue[0] : queue);

    // the burst has sent every descriptor of the open word, nothing has been appended since, and no
    // close of the queue is pending
    logic [3:0]  drain_ends;
    logic [10:0] drain_tail;
    logic [2:0]  drain_used;
    logic        drain_stage;

    assign drain_stage = stage_valid && stage_queue == drain_queue;
    assign drain_ends  = drain_stage ? stage_ends : tag_ends[drain_queue];
    assign drain_tail  = (drain_stage && stage_closes) ? stage_tail : tag_tail[drain_queue];

    always_comb begin
        drain_used = 3'd0;
        for (int i = 0; i < 4; i++) begin
            if (drain_ends[i])
                drain_used = 3'(i + 1);
        end
    end

    logic drain_held;

    always_comb begin
        drain_held = 1'b0;
        for (int i = 0; i < HOLD; i++)
            drain_held = drain_held || (hold_valid[i] && hold_queue[i] == drain_queue);
    end

    assign drain_ok = drain_valid && drain_count != 3'd0 && drain_used == drain_count && drain_tail == drain_address
                   && !(proceed && queue == drain_queue)
                   && !(cq_valid[0] && cq_queue[0] == drain_queue) && !(cq_valid[1] && cq_queue[1] == drain_queue)
                   && !drain_held;

    always_ff @(posedge clk) begin
        if (!rst_n)
            drained_valid <= 1'b0;
        else
            drained_valid <= drain_ok;
    end

    always_ff @(posedge clk) begin
        drained_queue <= drain_queue;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drained <= '0;
        end else begin
            if (stage_valid)
                drained[stage_queue] <= 1'b0;
            if (drained_valid)
                drained[drained_queue] <= 1'b1;
        end
    end

    // slots of the append
    logic [3:0]  write_mask_next;
    logic [95:0] write_slots_next;
    logic [3:0]  ends_next;

    // the slots are stored through constant selects, because Verilator returns
    // zeros for the variable part-selects that Yosys writes for this block
    always_comb begin
        logic [1:0] position;
        logic [1:0] following;
        position         = empty ? 2'd0 : used[1:0];
        following        = position + 2'd1;
        write_mask_next  = 4'd0;
        write_slots_next = 96'd0;
        ends_next        = current_ends;
        if (closes) begin
            write_mask_next        = 4'b0001;
            write_slots_next[23:0] = body;
            ends_next              = 4'b0001;
        end else if (need == 3'd1) begin
            write_mask_next[position] = 1'b1;
            ends_next[position]       = 1'b1;
            for (int i = 0; i < 4; i++) begin
                if (position == 2'(i))
                    write_slots_next[24*i +: 24] = body;
            end
        end else begin
            write_mask_next[position]  = 1'b1;
            write_mask_next[following] = 1'b1;
            ends_next[following]       = 1'b1;
            for (int i = 0; i < 4; i++) begin
                if (position == 2'(i))
                    write_slots_next[24*i +: 24] = {7'd0, header};
            end
            for (int i = 0; i < 4; i++) begin
                if (following == 2'(i))
                    write_slots_next[24*i +: 24] = body;
            end
        end
    end

    // tag update, one gate per queue
    // the header and the tail have gates of their own, so that their data comes straight from the
    // descriptor and the allocator and the late decision reaches only the gate enables
    logic starts;

    assign starts = empty || closes;

    always_ff @(posedge clk) begin
        if (!rst_n)
            stage_valid <= 1'b0;
        else
            stage_valid <= proceed;
    end

    always_ff @(posedge clk) begin
        stage_queue  <= queue;
        stage_starts <= starts;
        stage_closes <= closes && !restarts;
        stage_ends   <= ends_next;
        stage_header <= header;
        stage_tail   <= take_address;
        stage_body   <= body;
    end

    for (genvar q = 0; q < 128; q++) begin : g_tag
        logic gclk_tag;
        logic gclk_header;
        logic gclk_tail;
        logic write_tag;

        assign write_tag = stage_valid && stage_queue == 7'(q);

        clock_gate u_gate (
            .clk         (clk),
            .enable      (write_tag || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (gclk_tag)
        );

        clock_gate u_gate_header (
            .clk         (clk),
            .enable      (write_tag && stage_starts),
            .test_enable (scan_en),
            .gated_clk   (gclk_header)
        );

        clock_gate u_gate_tail (
            .clk         (clk),
            .enable      ((write_tag && stage_closes) || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (gclk_tail)
        );

        logic [3:0]  ends;
        logic [10:0] tail;
        logic [16:0] word_header;

        always_ff @(posedge gclk_tag) begin
            if (!rst_n)
                ends <= 4'd0;
            else
                ends <= stage_ends;
        end

        always_ff @(posedge gclk_tail) begin
            if (!rst_n)
                tail <= {3'(q % BANKS), 8'(q / BANKS)};
            else
                tail <= stage_tail;
        end

        always_ff @(posedge gclk_header) begin
            word_header <= stage_header;
        end

        assign tag_ends[q]   = ends;
        assign tag_tail[q]   = tail;
        assign tag_header[q] = word_header;
    end

    // close queue
    logic cq_push;
    logic issue_head;
    logic push_unread;
    logic drain_hit [0:1];

    assign cq_push    = close_defer;
    assign issue_head = cq_issue && !issue_second;

    // a burst that has sent every descriptor of a waiting close's word lets it go without a read
    always_comb begin
        for (int k = 0; k < 2; k++) begin
            logic [2:0] entry_used;
            entry_used = 3'd0;
            for (int i = 0; i < 4; i++) begin
                if (cq_ends[k][i])
                    entry_used = 3'(i + 1);
            end
            drain_hit[k] = drain_valid && cq_valid[k] && drain_queue == cq_queue[k] && drain_address == cq_address[k]
                        && drain_count == entry_used;
        end
    end

    assign push_unread = drained_now || (drain_valid && drain_queue == queue && drain_address == current_tail
                                         && drain_count == used && drain_count != 3'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cq_valid[0] <= 1'b0;
            cq_valid[1] <= 1'b0;
        end else begin
            if (issue_head) begin
                cq_valid[0] <= cq_valid[1] || cq_push;
                cq_valid[1] <= cq_valid[1] && cq_push;
            end else if (issue_second) begin
                cq_valid[1] <= cq_push;
            end else if (cq_push) begin
                if (cq_valid[0])
                    cq_valid[1] <= 1'b1;
                else
                    cq_valid[0] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue_head) begin
            if (cq_valid[1]) begin
                cq_queue[0]   <= cq_queue[1];
                cq_address[0] <= cq_address[1];
                cq_link[0]    <= cq_link[1];
                cq_header[0]  <= cq_header[1];
                cq_ends[0]    <= cq_ends[1];
                cq_body[0]    <= cq_body[1];
                cq_new_header[0] <= cq_new_header[1];
                cq_unread[0]  <= cq_unread[1] || drain_hit[1];
            end else begin
                cq_queue[0]   <= queue;
                cq_address[0] <= current_tail;
                cq_link[0]    <= take_address;
                cq_header[0]  <= current_header;
                cq_ends[0]    <= current_ends;
                cq_body[0]    <= body;
                cq_new_header[0] <= header;
                cq_unread[0]  <= push_unread;
            end
        end else if (cq_push && !cq_valid[0]) begin
            cq_queue[0]   <= queue;
            cq_address[0] <= current_tail;
            cq_link[0]    <= take_address;
            cq_header[0]  <= current_header;
            cq_ends[0]    <= current_ends;
            cq_body[0]    <= body;
            cq_new_header[0] <= header;
            cq_unread[0]  <= push_unread;
        end else begin
            cq_unread[0]  <= cq_unread[0] || drain_hit[0];
        end
        if (cq_push && (issue_second || (cq_valid[0] && !cq_issue) || (issue_head && cq_valid[1]))) begin
            cq_queue[1]   <= queue;
            cq_address[1] <= current_tail;
            cq_link[1]    <= take_address;
            cq_header[1]  <= current_header;
            cq_ends[1]    <= current_ends;
            cq_body[1]    <= body;
            cq_new_header[1] <= header;
            cq_unread[1]  <= push_unread;
        end else begin
            cq_unread[1]  <= cq_unread[1] || drain_hit[1];
        end
    end

    // entry taken by this cycle's issue
    logic [6:0]  issue_queue;
    logic [10:0] issue_address;
    logic [10:0] issue_link;
    logic [16:0] issue_header;
    logic [3:0]  issue_ends;
    logic [23:0] issue_body;

    assign issue_queue   = issue_second ? cq_queue[1] : cq_queue[0];
    assign issue_address = issue_second ? cq_address[1] : cq_address[0];
    assign issue_link    = issue_second ? cq_link[1] : cq_link[0];
    assign issue_header  = issue_second ? cq_header[1] : cq_header[0];
    assign issue_ends    = issue_second ? cq_ends[1] : cq_ends[0];
    assign issue_body    = issue_second ? cq_body[1] : cq_body[0];

    assign close_valid   = {cq_valid[1], cq_valid[0]};
    assign close_queue   = {cq_queue[1], cq_queue[0]};
    assign close_address = {cq_address[1], cq_address[0]};

    // macro write, the slot 0 of a waiting close is written after its read
    logic        write_valid;
    logic [6:0]  write_queue;
    logic [3:0]  write_mask;
    logic [95:0] write_slots;
    logic        previous_valid;
    logic [6:0]  previous_queue;
    logic [3:0]  previous_mask;
    logic [95:0] previous_slots;

    // the new word's first slot of a close issued beside a write waits in the holder for a free
    // write cycle or for the next append to its queue, which carries it
    logic        in_write;
    logic        hold_any;
    logic        hold_merge;
    logic [23:0] hold_merge_body;
    logic        hold_load;
    logic [6:0]  hold_first_queue;
    logic [23:0] hold_first_body;
    logic        hold_take  [HOLD];
    logic        hold_clear [HOLD];

    // the append carries the slot only when it is written, because the input goes on showing the
    // last descriptor after the stream has gone idle
    assign in_write  = proceed && !close_defer;
    assign hold_load = cq_issue && !(follow_append && in_write) && (in_write || hold_any);

    // a close does not issue while the holder keeps a slot of its queue, so the holder keeps at most
    // one slot a queue and writes them in order
    always_comb begin
        head_held   = 1'b0;
        second_held = 1'b0;
        for (int i = 0; i < HOLD; i++) begin
            head_held   = head_held || (hold_valid[i] && hold_queue[i] == cq_queue[0]);
            second_held = second_held || (hold_valid[i] && hold_queue[i] == cq_queue[1]);
        end
    end

    always_comb begin
        logic found;
        logic free_found;
        hold_any         = 1'b0;
        hold_full        = 1'b1;
        hold_merge       = 1'b0;
        hold_merge_body  = 24'd0;
        hold_first_queue = 7'd0;
        hold_first_body  = 24'd0;
        found            = 1'b0;
        free_found       = 1'b0;
        for (int i = 0; i < HOLD; i++) begin
            hold_any  = hold_any || hold_valid[i];
            hold_full = hold_full && hold_valid[i];
            hold_take[i]  = !hold_valid[i] && !free_found;
            free_found    = free_found || !hold_valid[i];
            hold_clear[i] = 1'b0;
            if (hold_valid[i] && hold_queue[i] == queue) begin
                hold_merge      = 1'b1;
                hold_merge_body = hold_merge_body | hold_body[i];
                hold_clear[i]   = in_write;
            end
            if (hold_valid[i] && !found) begin
                hold_first_queue = hold_queue[i];
                hold_first_body  = hold_body[i];
                hold_clear[i]    = hold_clear[i] || !in_write;
            end
            found = found || hold_valid[i];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < HOLD; i++)
                hold_valid[i] <= 1'b0;
        end else begin
            for (int i = 0; i < HOLD; i++) begin
                if (hold_load && hold_take[i])
                    hold_valid[i] <= 1'b1;
                else if (hold_clear[i])
                    hold_valid[i] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < HOLD; i++) begin
            if (hold_load && hold_take[i]) begin
                hold_queue[i] <= issue_queue;
                hold_body[i]  <= issue_body;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid    <= 1'b0;
            previous_valid <= 1'b0;
        end else begin
            write_valid    <= in_write || cq_issue || hold_any;
            previous_valid <= write_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (in_write) begin
            write_queue <= queue;
            write_mask  <= write_mask_next | {3'b000, hold_merge || follow_append};
            if (hold_merge)
                write_slots <= {write_slots_next[95:24], hold_merge_body};
            else if (follow_append)
                write_slots <= {write_slots_next[95:24], cq_body[0]};
            else
                write_slots <= write_slots_next;
        end else if (hold_any) begin
            write_queue <= hold_first_queue;
            write_mask  <= 4'b0001;
            write_slots <= {72'd0, hold_first_body};
        end else begin
            write_queue <= issue_queue;
            write_mask  <= 4'b0001;
            write_slots <= {72'd0, issue_body};
        end
        previous_queue <= write_queue;
        previous_mask  <= write_mask;
        previous_slots <= write_slots;
    end

    logic [63:0] low_mask;
    logic [63:0] high_mask;
    // bits 63:48 of both macros are spare and never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] low_word;
    logic [63:0] high_word;
    /* verilator lint_on UNUSEDSIGNAL */

    // slots 0 and 1 in the low macro, slots 2 and 3 in the high macro, bits 63:48 unused
    assign low_mask  = {16'd0, {24{write_mask[1]}}, {24{write_mask[0]}}};
    assign high_mask = {16'd0, {24{write_mask[3]}}, {24{write_mask[2]}}};

    voq_regfile_128x64 u_open_lo (
        .clk           (clk),
        .read_enable   (read_port),
        .read_address  (read_queue),
        .read_data     (low_word),
        .write_enable  (write_valid && (write_mask[1:0] != 2'b00)),
        .write_address (write_queue),
        .write_mask    (low_mask),
        .write_data    ({16'd0, write_slots[47:0]})
    );

    voq_regfile_128x64 u_open_hi (
        .clk           (clk),
        .read_enable   (read_port),
        .read_address  (read_queue),
        .read_data     (high_word),
        .write_enable  (write_valid && (write_mask[3:2] != 2'b00)),
        .write_address (write_queue),
        .write_mask    (high_mask),
        .write_data    ({16'd0, write_slots[95:48]})
    );

    // read data with the write of the read cycle merged in
    logic [6:0]  merge_queue;
    logic        merge_hold;
    logic [23:0] merge_body;
    logic [95:0] read_slots;

    always_ff @(posedge clk) begin
        merge_queue <= read_queue;
        merge_hold  <= 1'b0;
        merge_body  <= 24'd0;
        for (int i = 0; i < HOLD; i++) begin
            if (hold_valid[i] && hold_queue[i] == read_queue) begin
                merge_hold <= 1'b1;
                merge_body <= hold_body[i];
            end
        end
    end

    always_comb begin
        read_slots = {high_word[47:0], low_word[47:0]};
        if (merge_hold)
            read_slots[23:0] = merge_body;
        if (previous_valid && previous_queue == merge_queue) begin
            for (int i = 0; i < 4; i++) begin
                if (previous_mask[i])
                    read_slots[24*i +: 24] = previous_slots[24*i +: 24];
            end
        end
    end

    // closed word to the bank write buffer
    always_ff @(posedge clk) begin
        if (!rst_n)
            p1_valid <= 1'b0;
        else
            p1_valid <= cq_issue || close_now;
    end

    always_ff @(posedge clk) begin
        if (cq_issue) begin
            p1_address <= issue_address;
            p1_link    <= issue_link;
            p1_ends    <= issue_ends;
            p1_header  <= issue_header;
        end else begin
            p1_address <= current_tail;
            p1_link    <= take_address;
            p1_ends    <= current_ends;
            p1_header  <= current_header;
        end
    end

    assign push           = p1_valid;
    assign push_address   = p1_address;
    assign push_word      = {p1_link, p1_ends, p1_header, read_slots};

    // unpacker reads, the view of one word as it stands in the cycle of the read
    logic [1:0]  view_kind;
    logic        view_fresh;
    logic [6:0]  view_queue;
    logic [16:0] view_header;
    logic [3:0]  view_ends;
    logic [10:0] view_link;
    logic [23:0] view_body;
    logic [16:0] open_header;
    logic [3:0]  open_ends;

    logic [16:0] pending_header;

    assign query_tail = (stage_valid && stage_closes && stage_queue == query_queue) ? stage_tail
                                                                                    : tag_tail[query_queue];

    always_ff @(posedge clk) begin
        view_kind      <= open_kind;
        view_queue     <= open_queue;
        view_header    <= cq_header[open_entry];
        view_ends      <= cq_ends[open_entry];
        view_link      <= (open_kind == KIND_CLOSING) ? cq_link[open_entry] : 11'd0;
        view_fresh     <= open_kind == KIND_OPEN && fresh_hit;
        view_body      <= (open_kind == KIND_OPEN) ? fresh_read : cq_body[open_entry];
        pending_header <= cq_new_header[open_entry];
    end

    // the tags of an open or pending word are read in the cycle after the request, because the
    // request comes late, and they then hold what that cycle saw with the stage's write
    assign open_header = (view_kind == KIND_CLOSING) ? view_header : tag_header[view_queue];
    assign open_ends   = (view_kind == KIND_CLOSING) ? view_ends
                       : ((view_kind == KIND_PENDING) ? 4'b0001 : tag_ends[view_queue]);

    assign open_last = view_kind != KIND_CLOSING;
    assign open_word = {view_link, open_ends, open_header,
                        (view_kind == KIND_PENDING || view_fresh) ? {72'd0, view_body} : read_slots};

    // the new word behind a closing word, delivered beside it
    assign pending_word = {11'd0, 4'b0001, pending_header, 72'd0, view_body};

endmodule
