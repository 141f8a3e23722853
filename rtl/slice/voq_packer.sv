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
    input  logic             open_same,
    output logic [127:0]     open_word,
    output logic             open_last,
    output logic [127:0]     pending_word,
    input  logic [6:0]       query_queue,
    output logic             query_waits,
    output logic [10:0]      query_closing,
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
    output logic             close_waiting,
    output logic             close_urgent,
    output logic             tail_update_waits,
    output logic             close_issue,
    output logic [6:0]       close_issue_queue,
    input  logic [1:0]       release_check,
    input  logic [1:0]       release_old,
    input  logic [6:0]       release_queue,
    output logic [1:0]       release_hold,
    output logic             late_release,
    output logic [10:0]      late_address
);

    localparam logic [1:0] KIND_OPEN    = 2'd0;
    localparam logic [1:0] KIND_CLOSING = 2'd1;
    localparam logic [1:0] KIND_PENDING = 2'd2;

    // tags
    logic [16:0] tag_header    [0:127];
    logic [3:0]  tag_ends      [0:127];
    logic [10:0] tag_tail      [0:127];
    logic [10:0] tag_previous  [0:127];
    logic [23:0] tag_first     [0:127];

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
    logic [23:0] current_first;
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
    logic [10:0] stage_previous;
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
    assign current_first  = (stage_hit && stage_starts) ? stage_body : tag_first[queue];
    assign drained_now    = (drained_valid && drained_queue == queue) || (drained[queue] && !stage_hit);
    assign current_tail   = (stage_hit && stage_closes) ? stage_tail : tag_tail[queue];

    // a drained word that no burst holds or is taking restarts in place at slot 0 with the closing
    // descriptor, so no word is taken or pushed, and the unpacker reads the queue's head at offset zero
    logic restarts;

    assign restarts = drained_now && !append_held;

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

    // waiting closes, one a queue at most
    // a waiting close's old slots stay in its row until the close reads them, so an append to the new
    // word before that read is parked instead of written; one queue at a time holds the park
    // a descriptor that closes its queue's word again while the close waits, or that appends to a
    // second waiting queue while the park is held, waits for the close to issue on a free port and
    // is taken in that cycle; a close made by it becomes the queue's waiting close, its word written
    // to the row in the next cycle, after the issuing close has read it
    logic [127:0] waiting;
    logic         queue_waits;
    logic         own_issue;
    logic         park_blocked;
    logic         stall;
    logic         proceed;

    assign queue_waits  = waiting[queue];
    assign stall        = !in_valid || (closes && !take_ok) || (queue_waits && (closes || park_blocked) && !own_issue);
    assign proceed      = !stall;
    assign in_pop       = proceed;
    assign take         = in_valid && closes && take_ok && (!queue_waits || own_issue) && !restarts;
    assign restart      = in_valid && closes && take_ok && !queue_waits && restarts;
    assign close_read   = take;

    assign tail_update          = take;
    assign tail_update_queue    = queue;
    assign tail_update_address  = take_address;
    assign tail_update_previous = current_tail;
    assign tail_update_used     = used;
    assign avoid_current = current_tail[10:8];

    assign close_waiting = waiting != '0;
    assign close_urgent  = in_valid && queue_waits;

    // old word of a waiting close, forwarded from the stage
    function automatic logic [10:0] previous_of(input logic [6:0] at, input logic valid, input logic [6:0] staged,
                                                input logic staged_closes, input logic [10:0] staged_previous,
                                                input logic [10:0] stored);
        return (valid && staged_closes && staged == at) ? staged_previous : stored;
    endfunction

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

    // an unpacker read of a word that holds at most its first slot, or of a drained word, is answered
    // from the tags and the first-slot copies, and leaves the port free
    logic lean;

    always_comb begin
        lean = tag_ends[open_queue][3:1] == 3'd0 || drained[open_queue]
            || (drained_valid && drained_queue == open_queue);
        if (stage_valid && stage_queue == open_queue)
            lean = stage_ends[3:1] == 3'd0;
    end

    // waiting close to issue, the stalled append's own first, then in turn from the last one issued
    logic [6:0]   turn;
    logic [6:0]   turn_queue;
    logic [6:0]   candidate_queue;
    logic         candidate_valid;

    // lowest set bit in two levels, so that no chain runs through all 128
    function automatic logic [7:0] first_waiting(input logic [127:0] bits);
        logic [15:0] group_any;
        logic [3:0]  group;
        logic [7:0]  group_bits;
        logic [2:0]  low;
        for (int g = 0; g < 16; g++)
            group_any[g] = |bits[8*g +: 8];
        group = 4'd0;
        for (int g = 15; g >= 0; g--) begin
            if (group_any[g])
                group = 4'(g);
        end
        group_bits = bits[8*group +: 8];
        low = 3'd0;
        for (int i = 7; i >= 0; i--) begin
            if (group_bits[i])
                low = 3'(i);
        end
        return {group_any != 16'd0, group, low};
    endfunction

    always_comb begin
        logic [7:0]   all_first;
        logic [7:0]   later_first;
        logic [127:0] later;
        for (int q = 0; q < 128; q++)
            later[q] = waiting[q] && 7'(q) >= turn;
        all_first       = first_waiting(waiting);
        later_first     = first_waiting(later);
        candidate_valid = all_first[7];
        turn_queue      = later_first[7] ? later_first[6:0] : all_first[6:0];
    end

    assign candidate_queue = close_urgent ? queue : turn_queue;

    // the port goes to the unpacker first, then to a waiting close, and a close of this cycle's
    // descriptor issues at once beside the unpacker's read of the same open word, on a free port, or
    // with no read when its word is drained
    logic        unpacker_port;
    logic        p1_valid;
    logic [10:0] p1_address;
    logic [10:0] open_previous;
    logic [10:0] candidate_previous;
    logic        shared_issue;
    logic        free_issue;
    logic        late_issue;
    logic        direct_issue;
    logic [6:0]  read_queue;
    logic        read_port;

    assign unpacker_port      = open_request && open_kind != KIND_PENDING && !(open_kind == KIND_OPEN && lean);
    assign open_previous      = previous_of(open_queue, stage_valid, stage_queue, stage_closes, stage_previous,
                                            tag_previous[open_queue]);
    assign candidate_previous = previous_of(candidate_queue, stage_valid, stage_queue, stage_closes, stage_previous,
                                            tag_previous[candidate_queue]);
    assign shared_issue = unpacker_port && open_kind == KIND_CLOSING
                       && bank_room(open_previous[10:8], p1_valid, p1_address[10:8], room_one, room_two);
    assign free_issue   = !unpacker_port && candidate_valid
                       && bank_room(candidate_previous[10:8], p1_valid, p1_address[10:8], room_one, room_two);
    assign late_issue   = shared_issue || free_issue;
    assign own_issue    = free_issue && close_urgent;
    assign direct_issue = take && !late_issue
                       && bank_room(current_tail[10:8], p1_valid, p1_address[10:8], room_one, room_two)
                       && (drained_now || (!unpacker_port && !candidate_valid)
                           || (unpacker_port && open_kind == KIND_OPEN && open_same));

    assign close_issue       = late_issue || direct_issue;
    assign tail_update_waits = take && !direct_issue;
    assign close_issue_queue = !late_issue ? queue : (unpacker_port ? open_queue : candidate_queue);

    // a read that nobody takes is harmless, so the enable does not wait for the decision
    assign read_port  = open_request || candidate_valid || in_valid;
    assign read_queue = unpacker_port ? open_queue : (candidate_valid ? candidate_queue : queue);

    // each kind of issue names its queue on its own, so that the port decision only gates the
    // decoded flags, and an issue of the descriptor's own close clears the flag that its take sets
    logic [127:0] issued;

    always_comb begin
        for (int q = 0; q < 128; q++) begin
            issued[q] = (direct_issue && queue == 7'(q))
                     || (shared_issue && open_queue == 7'(q))
                     || (free_issue && candidate_queue == 7'(q));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiting <= '0;
            turn    <= 7'd0;
        end else begin
            for (int q = 0; q < 128; q++) begin
                if (take && !direct_issue && queue == 7'(q))
                    waiting[q] <= 1'b1;
                else if (issued[q])
                    waiting[q] <= 1'b0;
            end
            if (free_issue && !close_urgent)
                turn <= turn_queue + 7'd1;
        end
    end

    // park owner, known at the decision
    // the owner holds the park until its close issues, and then a parked queue's slots may go to
    // the row in any later write cycle
    logic       diverts;
    logic       owner_holds;
    logic [6:0] owner_queue;

    assign diverts      = queue_waits && !(close_issue && close_issue_queue == queue);
    assign park_blocked = owner_holds && owner_queue != queue;

    always_ff @(posedge clk) begin
        if (!rst_n)
            owner_holds <= 1'b0;
        else if (proceed && diverts)
            owner_holds <= 1'b1;
        else if (close_issue && close_issue_queue == owner_queue)
            owner_holds <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (proceed && diverts)
            owner_queue <= queue;
    end

    assign query_waits   = waiting[query_queue];
    assign query_closing = previous_of(query_queue, stage_valid, stage_queue, stage_closes, stage_previous,
                                       tag_previous[query_queue]);

    // the burst has sent every descriptor of the open word, nothing has been appended since, and no
    // close of the queue waits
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

    assign drain_ok = drain_valid && drain_count != 3'd0 && drain_used == drain_count && drain_tail == drain_address
                   && !(proceed && queue == drain_queue) && !waiting[drain_queue];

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

    // released words that wait for their close
    // a released word that is its queue's waiting close stays out of the free maps until that close
    // has issued, or a new owner's close could write the row before it; the unpacker marks the
    // releases of such words, and each queue has at most one
    // the issuing queue's flag is read and cleared in the cycle after the issue, from registers; a
    // release of the word that issued is checked in that cycle too, when the queue may already wait
    // for its next close, so it is told from a release of that next word and not held
    logic [1:0]   check_valid;
    logic [1:0]   check_old;
    logic [6:0]   check_queue;
    logic [127:0] released;
    logic         p1_release;
    logic [6:0]   p1_queue;

    always_ff @(posedge clk) begin
        if (!rst_n)
            check_valid <= 2'b00;
        else
            check_valid <= release_check;
    end

    always_ff @(posedge clk) begin
        check_old <= release_old;
    end

    always_ff @(posedge clk) begin
        check_queue <= release_queue;
    end

    assign release_hold = check_valid & {2{waiting[check_queue]}} & ~(check_old & {2{p1_valid && p1_queue == check_queue}});

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            released <= '0;
        end else begin
            for (int q = 0; q < 128; q++) begin
                if (release_hold != 2'b00 && check_queue == 7'(q))
                    released[q] <= 1'b1;
                else if (p1_valid && p1_queue == 7'(q))
                    released[q] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        p1_queue <= close_issue_queue;
    end

    assign p1_release = released[p1_queue];

    assign late_release = p1_valid && p1_release;
    assign late_address = p1_address;

    // slots of the append
    // a word's first slot is kept in its queue's copy until the next append, which writes it to slot
    // 0 beside its own slots; a close writes the old word's header, slot ends and link to the spare
    // bits of its row, where its late issue reads them
    logic [3:0]  write_mask_next;
    logic [95:0] write_slots_next;
    logic [3:0]  ends_next;
    logic        spare_next;
    logic [31:0] spare_slots_next;

    assign spare_next       = closes && !restarts;
    assign spare_slots_next = {current_header[16], current_ends, take_address, current_header[15:0]};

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
            ends_next = 4'b0001;
        end else if (empty) begin
            ends_next = 4'b0001;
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
        if (used == 3'd1 && !(closes && restarts)) begin
            write_mask_next[0]      = 1'b1;
            write_slots_next[23:0]  = current_first;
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
        stage_queue    <= queue;
        stage_starts   <= starts;
        stage_closes   <= closes && !restarts;
        stage_ends     <= ends_next;
        stage_header   <= header;
        stage_tail     <= take_address;
        stage_previous <= current_tail;
        stage_body     <= body;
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
        logic [10:0] previous;
        logic [16:0] word_header;
        logic [23:0] first;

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

        always_ff @(posedge gclk_tail) begin
            previous <= tail;
        end

        always_ff @(posedge gclk_header) begin
            word_header <= stage_header;
            first       <= stage_body;
        end

        assign tag_ends[q]     = ends;
        assign tag_tail[q]     = tail;
        assign tag_previous[q] = previous;
        assign tag_header[q]   = word_header;
        assign tag_first[q]    = first;
    end

    // macro write, one for each append
    logic        write_valid;
    logic        write_divert;
    logic [6:0]  write_queue;
    logic [3:0]  write_mask;
    logic        write_spare;
    logic [95:0] write_slots;
    logic [31:0] spare_slots;
    logic        previous_valid;
    logic [6:0]  previous_queue;
    logic [3:0]  previous_mask;
    logic        previous_spare;
    logic [95:0] previous_slots;
    logic [31:0] previous_spare_slots;

    // parked slots
    // an append of a waiting queue goes to the park; the park goes to its row with the next write of
    // that row, in place of a write of another row that parks, or in a cycle without a write, once
    // its close has issued
    logic        park_valid;
    logic [6:0]  park_queue;
    logic [3:0]  park_mask;
    logic [95:0] park_slots;
    logic        park_settled;
    logic        parks;
    logic        park_joins;
    logic        park_leaves;
    logic        row_write;
    logic [6:0]  row_queue;
    logic [3:0]  row_mask;
    logic [95:0] row_slots;
    logic        row_spare;

    assign park_settled = owner_queue != park_queue || !owner_holds;
    assign parks        = write_valid && write_divert;
    assign park_joins   = park_valid && write_valid && !write_divert && park_queue == write_queue
                       && (write_mask != 4'd0 || write_spare);
    assign park_leaves  = park_valid && (park_joins || (parks && park_queue != write_queue)
                       || (park_settled && !parks && !(write_valid && (write_mask != 4'd0 || write_spare))));

    assign row_spare = write_valid && write_spare && !parks;

    always_comb begin
        row_write = write_valid && !parks && (write_mask != 4'd0 || write_spare);
        row_queue = write_queue;
        row_mask  = write_mask;
        row_slots = write_slots;
        if (park_leaves) begin
            row_write = 1'b1;
            row_queue = park_queue;
            row_mask  = park_mask | (park_joins ? write_mask : 4'd0);
            row_slots = park_slots;
            for (int i = 0; i < 4; i++) begin
                if (park_joins && write_mask[i])
                    row_slots[24*i +: 24] = write_slots[24*i +: 24];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            park_valid <= 1'b0;
        else if (parks)
            park_valid <= 1'b1;
        else if (park_leaves)
            park_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (parks) begin
            park_queue <= write_queue;
            for (int i = 0; i < 4; i++) begin
                if (write_mask[i])
                    park_slots[24*i +: 24] <= write_slots[24*i +: 24];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (parks && park_valid && park_queue == write_queue)
            park_mask <= park_mask | write_mask;
        else if (parks)
            park_mask <= write_mask;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid    <= 1'b0;
            previous_valid <= 1'b0;
        end else begin
            write_valid    <= proceed;
            previous_valid <= row_write;
        end
    end

    always_ff @(posedge clk) begin
        write_divert <= diverts;
    end

    always_ff @(posedge clk) begin
        write_queue <= queue;
        write_mask  <= write_mask_next;
        write_spare <= spare_next;
        write_slots <= write_slots_next;
        spare_slots <= spare_slots_next;
        previous_queue       <= row_queue;
        previous_mask        <= row_mask;
        previous_spare       <= row_spare;
        previous_slots       <= row_slots;
        previous_spare_slots <= spare_slots;
    end

    logic [63:0] low_mask;
    logic [63:0] high_mask;
    logic [63:0] low_word;
    logic [63:0] high_word;

    // slots 0 and 1 in the low macro, slots 2 and 3 in the high macro, the spare bits 63:48 of both
    // hold a waiting close's old header, slot ends and link
    assign low_mask  = {{16{row_spare}}, {24{row_mask[1]}}, {24{row_mask[0]}}};
    assign high_mask = {{16{row_spare}}, {24{row_mask[3]}}, {24{row_mask[2]}}};

    voq_regfile_128x64 u_open_lo (
        .clk           (clk),
        .read_enable   (read_port),
        .read_address  (read_queue),
        .read_data     (low_word),
        .write_enable  (row_write && (row_mask[1:0] != 2'b00 || row_spare)),
        .write_address (row_queue),
        .write_mask    (low_mask),
        .write_data    ({spare_slots[15:0], row_slots[47:0]})
    );

    voq_regfile_128x64 u_open_hi (
        .clk           (clk),
        .read_enable   (read_port),
        .read_address  (read_queue),
        .read_data     (high_word),
        .write_enable  (row_write && (row_mask[3:2] != 2'b00 || row_spare)),
        .write_address (row_queue),
        .write_mask    (high_mask),
        .write_data    ({spare_slots[31:16], row_slots[95:48]})
    );

    // read data with the write of the read cycle and the park merged in
    // a close's read takes no parked slots, since they belong to the word behind it
    logic [6:0]  merge_queue;
    logic        merge_closing;
    logic [95:0] read_slots;
    logic [31:0] read_spare;

    always_ff @(posedge clk) begin
        merge_queue   <= read_queue;
        merge_closing <= late_issue || (unpacker_port && open_kind == KIND_CLOSING);
    end

    always_comb begin
        read_slots = {high_word[47:0], low_word[47:0]};
        read_spare = {high_word[63:48], low_word[63:48]};
        if (previous_valid && previous_queue == merge_queue) begin
            for (int i = 0; i < 4; i++) begin
                if (previous_mask[i])
                    read_slots[24*i +: 24] = previous_slots[24*i +: 24];
            end
            if (previous_spare)
                read_spare = previous_spare_slots;
        end
        if (park_valid && park_queue == merge_queue && !merge_closing) begin
            for (int i = 0; i < 4; i++) begin
                if (park_mask[i])
                    read_slots[24*i +: 24] = park_slots[24*i +: 24];
            end
        end
    end

    // closed word to the bank write buffer, its header, ends and link from the decision when it
    // issues at once and from the spare bits when it waited
    logic        p1_stored;
    logic        p1_lean;
    logic [23:0] p1_first;
    logic [10:0] p1_link;
    logic [3:0]  p1_ends;
    logic [16:0] p1_header;

    always_ff @(posedge clk) begin
        if (!rst_n)
            p1_valid <= 1'b0;
        else
            p1_valid <= close_issue;
    end

    // a word closed at its first slot, as at a wrap in revision aging, has that slot only in the copy
    // when its close issues at once, since the close's own write comes a cycle after the read
    // the decision's header, ends and link are used only after a close that issues at once, so they
    // are loaded in every cycle
    always_ff @(posedge clk) begin
        p1_stored  <= late_issue;
        p1_lean    <= used == 3'd1;
        p1_first   <= current_first;
        p1_link    <= take_address;
        p1_ends    <= current_ends;
        p1_header  <= current_header;
        p1_address <= !late_issue ? current_tail : (unpacker_port ? open_previous : candidate_previous);
    end

    assign push         = p1_valid;
    assign push_address = p1_address;
    assign push_word    = p1_stored ? {read_spare[26:16], read_spare[30:27], read_spare[31], read_spare[15:0], read_slots}
                                    : {p1_link, p1_ends, p1_header, read_slots[95:24], p1_lean ? p1_first : read_slots[23:0]};

    // unpacker reads, the view of one word as it stands in the cycle of the read
    logic [1:0]  view_kind;
    logic        view_lean;
    logic [6:0]  view_queue;
    logic [23:0] view_body;
    logic [16:0] open_header;
    logic [3:0]  open_ends;
    logic [10:0] open_link;

    assign query_tail = (stage_valid && stage_closes && stage_queue == query_queue) ? stage_tail
                                                                                    : tag_tail[query_queue];

    always_ff @(posedge clk) begin
        view_kind  <= open_kind;
        view_queue <= open_queue;
        view_lean  <= open_kind == KIND_OPEN && lean;
    end

    // the tags and the first slot of an open or pending word are read in the cycle after the request,
    // because the request comes late, and they then hold what that cycle saw with the stage's write;
    // a closing word's own header, ends and link come with its slots
    assign view_body   = tag_first[view_queue];

    // the new word behind a waiting close holds its first slot only, or has the rest in the park
    logic        view_parked;
    logic [3:0]  pending_ends;
    logic [95:0] pending_slots;

    assign view_parked = park_valid && park_queue == view_queue;
    assign pending_ends = view_parked ? tag_ends[view_queue] : 4'b0001;

    always_comb begin
        pending_slots = {72'd0, view_body};
        for (int i = 1; i < 4; i++) begin
            if (view_parked && park_mask[i])
                pending_slots[24*i +: 24] = park_slots[24*i +: 24];
        end
    end

    assign open_header = (view_kind == KIND_CLOSING) ? {read_spare[31], read_spare[15:0]} : tag_header[view_queue];
    assign open_ends   = (view_kind == KIND_CLOSING) ? read_spare[30:27]
                       : ((view_kind == KIND_PENDING) ? pending_ends : tag_ends[view_queue]);
    assign open_link   = (view_kind == KIND_CLOSING) ? read_spare[26:16] : 11'd0;

    assign open_last = view_kind != KIND_CLOSING;
    assign open_word = {open_link, open_ends, open_header,
                        (view_kind == KIND_PENDING) ? pending_slots : (view_lean ? {72'd0, view_body} : read_slots)};

    // the new word behind a closing word, delivered beside it
    assign pending_word = {11'd0, pending_ends, tag_header[view_queue], pending_slots};

endmodule
