module voq_unpacker #(
    parameter int BANKS = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 enable,
    input  logic                 gnt_valid,
    output logic                 gnt_ready,
    input  logic [8:0]           gnt_data,
    output logic                 state_read_enable,
    output logic [6:0]           state_read_queue,
    // bits 63:37 of the state word are spare
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]          state_read_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                 state_write_enable,
    output logic [6:0]           state_write_queue,
    output logic [63:0]          state_write_data,
    output logic                 open_request,
    output logic [1:0]           open_kind,
    output logic [6:0]           open_queue,
    output logic                 open_same,
    input  logic [6:0]           append_queue,
    input  logic [127:0]         open_word,
    input  logic                 open_last,
    input  logic [127:0]         pending_word,
    output logic [6:0]           query_queue,
    output logic                 drain_valid,
    output logic [6:0]           drain_queue,
    output logic [10:0]          drain_address,
    output logic [2:0]           drain_count,
    input  logic                 drain_ok,
    output logic                 append_held,
    input  logic                 restart,
    input  logic                 close_read,
    input  logic [10:0]          query_tail,
    input  logic                 query_waits,
    input  logic [10:0]          query_closing,
    input  logic                 tail_update,
    input  logic [6:0]           tail_update_queue,
    input  logic [10:0]          tail_update_address,
    input  logic [10:0]          tail_update_previous,
    input  logic [2:0]           tail_update_used,
    input  logic                 tail_update_waits,
    output logic                 link_write_enable,
    output logic [6:0]           link_write_queue,
    output logic [22:0]          link_write_data,
    input  logic                 close_waiting,
    input  logic                 close_urgent,
    input  logic                 close_issue,
    input  logic [6:0]           close_issue_queue,
    output logic [BANKS-1:0]     read_enable,
    output logic [8*BANKS-1:0]   read_row,
    input  logic [128*BANKS-1:0] read_word,
    output logic [2:0]           read_bank,
    output logic                 release_0,
    output logic [10:0]          release_address_0,
    output logic                 release_1,
    output logic [10:0]          release_address_1,
    output logic [1:0]           release_check,
    output logic [1:0]           release_old,
    output logic [6:0]           release_queue,
    output logic                 out_valid,
    output logic [143:0]         out_data,
    input  logic                 out_ready,
    output logic                 grant_accepted,
    output logic                 empty_answered
);

    localparam int         CONTEXTS     = 6;
    localparam logic [2:0] PORT_OPEN    = 3'd7;
    localparam logic [1:0] KIND_OPEN    = 2'd0;
    localparam logic [1:0] KIND_CLOSING = 2'd1;
    localparam logic [1:0] KIND_PENDING = 2'd2;
    localparam logic [1:0] KIND_BANK    = 2'd3;

    function automatic logic [2:0] used_slots(input logic [3:0] ends);
        logic [2:0] result;
        result = 3'd0;
        for (int i = 0; i < 4; i++) begin
            if (ends[i])
                result = 3'(i + 1);
        end
        return result;
    endfunction

    function automatic logic [2:0] ring_add(input logic [2:0] index, input logic [2:0] step);
        logic [3:0] sum;
        sum = {1'b0, index} + {1'b0, step};
        if (sum >= 4'(CONTEXTS))
            sum = sum - 4'(CONTEXTS);
        return sum[2:0];
    endfunction

    // open word, closing word of the queue's waiting close, new word behind that close, or bank, from
    // the address compares with the tail and with the waiting close's old word
    function automatic logic [1:0] class_of(input logic tail_hit, input logic close_hit, input logic waits);
        logic [1:0] kind;
        kind = KIND_BANK;
        if (tail_hit)
            kind = waits ? KIND_PENDING : KIND_OPEN;
        else if (waits && close_hit)
            kind = KIND_CLOSING;
        return kind;
    endfunction

    function automatic logic [1:0] classify(input logic [10:0] address, input logic [10:0] tail,
                                            input logic waits, input logic [10:0] closing);
        return class_of(address == tail, address == closing, waits);
    endfunction

    // per-queue credit, written a cycle after the burst end and forwarded
    logic [2:0]  credit_table [0:127];
    logic        end_write;
    logic [6:0]  end_queue;
    logic [2:0]  end_credit;
    logic        table_write;
    logic [6:0]  table_queue;
    logic [2:0]  table_credit;

    always_ff @(posedge clk) begin
        if (!rst_n)
            table_write <= 1'b0;
        else
            table_write <= end_write;
    end

    always_ff @(posedge clk) begin
        if (end_write) begin
            table_queue  <= end_queue;
            table_credit <= end_credit;
        end
    end

    for (genvar q = 0; q < 128; q++) begin : g_queue
        logic        gclk_queue;
        logic [2:0]  credit;

        clock_gate u_gate (
            .clk         (clk),
            .enable      ((table_write && table_queue == 7'(q)) || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (gclk_queue)
        );

        always_ff @(posedge gclk_queue) begin
            if (!rst_n)
                credit <= 3'd0;
            else
                credit <= table_credit;
        end

        assign credit_table[q] = credit;
    end

    // a close waits, or closes that read the open word are running, so the port is in demand;
    // registered, because the packer's decision comes too late for the read arbitration
    logic close_pressure;
    logic close_recent;

    always_ff @(posedge clk) begin
        if (!rst_n)
            close_recent <= 1'b0;
        else
            close_recent <= close_read;
    end

    assign close_pressure = close_waiting || close_recent;

    // grant register
    logic       granted;
    logic       grant_valid;
    logic [6:0] grant_queue;
    logic [2:0] grant_cells;

    assign granted        = gnt_valid && gnt_ready;
    assign grant_accepted = grant_valid;

    always_ff @(posedge clk) begin
        if (!rst_n)
            grant_valid <= 1'b0;
        else
            grant_valid <= granted;
    end

    always_ff @(posedge clk) begin
        if (granted) begin
            grant_queue <= gnt_data[8:2];
            grant_cells <= {1'b0, gnt_data[1:0]} + 3'd1;
        end
    end

    // contexts, one for each accepted burst, in a ring from the running one
    logic         context_valid         [CONTEXTS];
    logic [6:0]   context_queue         [CONTEXTS];
    logic [2:0]   context_cells         [CONTEXTS];
    logic [2:0]   context_credit        [CONTEXTS];
    logic [2:0]   context_offset        [CONTEXTS];
    logic [1:0]   context_wait          [CONTEXTS];
    logic         context_follow        [CONTEXTS];
    logic         context_fresh         [CONTEXTS];
    logic         context_read_due      [CONTEXTS];
    logic         context_read_landing  [CONTEXTS];
    logic         context_stale         [CONTEXTS];
    logic [10:0]  context_tail          [CONTEXTS];
    logic         context_head_due      [CONTEXTS];
    logic [10:0]  context_head          [CONTEXTS];
    logic         context_flight        [CONTEXTS];
    logic [2:0]   context_flight_port   [CONTEXTS];
    logic [10:0]  context_flight_address [CONTEXTS];
    logic         context_flight_refresh [CONTEXTS];
    logic [1:0]   context_word_valid    [CONTEXTS];
    logic [1:0]   context_word_open     [CONTEXTS];
    logic [10:0]  context_word_address  [CONTEXTS][2];
    logic [127:0] context_word          [CONTEXTS][2];
    logic         context_word_equal    [CONTEXTS];
    logic         context_pair          [CONTEXTS];
    logic         context_pair_open     [CONTEXTS];
    logic         context_waits         [CONTEXTS];
    logic [10:0]  context_closing       [CONTEXTS];
    logic         context_close_seen    [CONTEXTS];
    logic         context_close_known   [CONTEXTS];
    logic [10:0]  context_close_word    [CONTEXTS];
    logic [10:0]  context_close_link    [CONTEXTS];
    logic         context_copy_known    [CONTEXTS];
    logic [10:0]  context_copy_word     [CONTEXTS];
    logic [10:0]  context_copy_link     [CONTEXTS];
    logic         context_pair_due      [CONTEXTS];
    logic [10:0]  context_pair_address  [CONTEXTS];
    logic         context_first_close   [CONTEXTS];
    logic [10:0]  context_first_word    [CONTEXTS];
    logic [10:0]  context_first_link    [CONTEXTS];
    logic [2:0]   context_first_used    [CONTEXTS];

    logic [2:0]   ring_head;
    logic [2:0]   ring_count;
    logic         active;
    logic [2:0]   context_age [CONTEXTS];

    // window of the running burst
    logic [3:0]   window_valid;
    logic [3:0]   window_open;
    logic [10:0]  window_address [4];
    logic [127:0] window_word    [4];
    logic [2:0]   window_used    [4];
    logic [3:0]   window_equal;
    logic [2:0]   offset;
    logic [3:0]   burst_cells;
    logic [3:0]   burst_sent;

    // window after this cycle, if the burst goes on
    logic [3:0]   after_valid;
    logic [3:0]   after_open;
    logic [10:0]  after_address [4];
    logic [127:0] after_word    [4];
    logic [2:0]   after_used    [4];
    logic [3:0]   after_equal;

    // arrivals of last cycle's reads
    logic         arrive         [CONTEXTS];
    logic [127:0] arrive_word    [CONTEXTS];
    logic         arrive_open    [CONTEXTS];
    logic [10:0]  arrive_address [CONTEXTS];
    logic         arrive_refresh [CONTEXTS];
    logic         is_active      [CONTEXTS];
    logic         arrive_pair    [CONTEXTS];
    logic [127:0] pair_word      [CONTEXTS];
    logic [10:0]  arrive_link    [CONTEXTS];
    logic [10:0]  pair_link      [CONTEXTS];
    logic         pair_open      [CONTEXTS];
    logic [2:0]   arrive_used    [CONTEXTS];
    logic [2:0]   pair_used      [CONTEXTS];
    logic         arrive_tail    [CONTEXTS];
    logic         arrive_close   [CONTEXTS];
    logic         pair_tail      [CONTEXTS];
    logic         pair_close     [CONTEXTS];
    logic         arrive_reaches [CONTEXTS];

    always_comb begin
        for (int i = 0; i < CONTEXTS; i++) begin
            arrive[i]         = context_valid[i] && context_flight[i];
            arrive_open[i]    = context_flight_port[i] == PORT_OPEN && open_last;
            arrive_address[i] = context_flight_address[i];
            arrive_refresh[i] = context_flight_refresh[i];
            arrive_word[i]    = open_word;
            for (int b = 0; b < BANKS; b++) begin
                if (context_flight_port[i] == 3'(b))
                    arrive_word[i] = read_word[128*b +: 128];
            end
            is_active[i] = active && context_age[i] == 3'd0;
            // a head's second word read beside it arrives with it
            arrive_pair[i] = context_valid[i] && context_pair[i];
            // a pending word read beside its closing word comes on a port of its own; the sources are
            // an AND-OR on registered selects
            pair_word[i]   = ({128{context_pair_open[i] && context_flight_port[i] != PORT_OPEN}} & open_word)
                           | ({128{context_pair_open[i] && context_flight_port[i] == PORT_OPEN}} & pending_word);
            pair_open[i]   = context_pair_open[i] && (open_last || context_flight_port[i] == PORT_OPEN);
            for (int b = 0; b < BANKS; b++)
                pair_word[i] = pair_word[i] | ({128{!context_pair_open[i] && context_pair_address[i][10:8] == 3'(b)}}
                                               & read_word[128*b +: 128]);
            // the links lead the chase late in the cycle, so they are taken apart by an AND-OR on
            // registered selects
            arrive_link[i] = {11{context_flight_port[i] == PORT_OPEN}} & open_word[127:117];
            pair_link[i]   = {11{context_pair_open[i]}} & open_word[127:117];
            for (int b = 0; b < BANKS; b++) begin
                arrive_link[i] = arrive_link[i] | ({11{context_flight_port[i] == 3'(b)}} & read_word[128*b+117 +: 11]);
                pair_link[i]   = pair_link[i] | ({11{!context_pair_open[i] && context_pair_address[i][10:8] == 3'(b)}}
                                                 & read_word[128*b+117 +: 11]);
            end
        end
    end

    // the arriving links are compared with the tails and the close queue's words at each source, and
    // a head's slot ends with its offset, and the results are selected like the words, so that these
    // compares start at the bank outputs
    always_comb begin
        logic [10:0] source_link    [BANKS + 1];
        logic [3:0]  source_ends    [BANKS + 1];
        logic        source_tail    [BANKS + 1][CONTEXTS];
        logic        source_close   [BANKS + 1][CONTEXTS];
        logic        source_reaches [BANKS + 1][CONTEXTS];
        for (int b = 0; b < BANKS; b++) begin
            source_link[b] = read_word[128*b+117 +: 11];
            source_ends[b] = read_word[128*b+113 +: 4];
        end
        source_link[BANKS] = open_word[127:117];
        source_ends[BANKS] = open_word[116:113];
        for (int s = 0; s <= BANKS; s++) begin
            for (int i = 0; i < CONTEXTS; i++) begin
                source_tail[s][i]    = source_link[s] == context_tail[i];
                source_close[s][i]   = source_link[s] == context_closing[i];
                source_reaches[s][i] = (source_ends[s][3] && context_offset[i] != 3'd0)
                                    || context_offset[i] >= used_slots(source_ends[s]);
            end
        end
        for (int i = 0; i < CONTEXTS; i++) begin
            logic arrive_none;
            logic pair_none;
            arrive_none     = context_flight_port[i] != PORT_OPEN && context_flight_port[i] >= 3'(BANKS);
            pair_none       = !context_pair_open[i] && context_pair_address[i][10:8] >= 3'(BANKS);
            arrive_tail[i]  = (arrive_none && context_tail[i] == 11'd0)
                           || (context_flight_port[i] == PORT_OPEN && source_tail[BANKS][i]);
            arrive_close[i] = (arrive_none && context_closing[i] == 11'd0)
                           || (context_flight_port[i] == PORT_OPEN && source_close[BANKS][i]);
            pair_tail[i]    = (pair_none && context_tail[i] == 11'd0) || (context_pair_open[i] && source_tail[BANKS][i]);
            pair_close[i]   = (pair_none && context_closing[i] == 11'd0) || (context_pair_open[i] && source_close[BANKS][i]);
            // a word from no bank is the open word, as in arrive_word
            arrive_reaches[i] = context_flight_port[i] >= 3'(BANKS) && source_reaches[BANKS][i];
            for (int b = 0; b < BANKS; b++) begin
                arrive_reaches[i] = arrive_reaches[i] || (context_flight_port[i] == 3'(b) && source_reaches[b][i]);
                arrive_tail[i]  = arrive_tail[i] || (context_flight_port[i] == 3'(b) && source_tail[b][i]);
                arrive_close[i] = arrive_close[i] || (context_flight_port[i] == 3'(b) && source_close[b][i]);
                pair_tail[i]    = pair_tail[i] || (!context_pair_open[i] && context_pair_address[i][10:8] == 3'(b)
                                                   && source_tail[b][i]);
                pair_close[i]   = pair_close[i] || (!context_pair_open[i] && context_pair_address[i][10:8] == 3'(b)
                                                    && source_close[b][i]);
            end
        end
    end

    // slots used in each word, formed as it arrives and kept beside it in the window, so that the offset
    // loop starts from registers
    always_comb begin
        for (int i = 0; i < CONTEXTS; i++) begin
            arrive_used[i] = used_slots(arrive_word[i][116:113]);
            pair_used[i]   = used_slots(pair_word[i][116:113]);
        end
    end

    // window occupancy and youngest word
    logic [2:0]   window_count;
    logic [10:0]  window_youngest_link;
    logic [16:0]  window_youngest_header;
    logic         window_youngest_open;
    logic [10:0]  window_youngest_address;

    always_comb begin
        window_count            = 3'd0;
        window_youngest_link    = window_word[0][127:117];
        window_youngest_header  = window_word[0][112:96];
        window_youngest_open    = window_open[0];
        window_youngest_address = window_address[0];
        for (int k = 0; k < 4; k++) begin
            if (window_valid[k]) begin
                window_count            = 3'(k + 1);
                window_youngest_link    = window_word[k][127:117];
                window_youngest_header  = window_word[k][112:96];
                window_youngest_open    = window_open[k];
                window_youngest_address = window_address[k];
            end
        end
    end

    // a request that waited for its second word last cycle lets the chase fetch it
    logic word_stall;

    // follower of the running burst, the next context and the new grant
    logic [3:0] remaining;
    logic       queue_followed;
    logic       followed_next;

    assign remaining = burst_cells - burst_sent;

    // a follower that runs right after the burst needs its words as urgently as the burst
    assign followed_next = active && ((ring_count > 3'd1) ? (context_valid[ring_add(ring_head, 3'd1)]
                                                             && context_queue[ring_add(ring_head, 3'd1)] == context_queue[ring_head])
                                                          : (grant_valid && grant_queue == context_queue[ring_head]));

    always_comb begin
        queue_followed = grant_valid && active && grant_queue == context_queue[ring_head];
        for (int k = 1; k < CONTEXTS; k++) begin
            logic [2:0] index;
            index = ring_add(ring_head, 3'(k));
            if (3'(k) < ring_count && context_valid[index] && active
                && context_queue[index] == context_queue[ring_head])
                queue_followed = 1'b1;
        end
    end

    // a later burst of the same queue will take over the words
    logic followed [CONTEXTS];

    always_comb begin
        for (int i = 0; i < CONTEXTS; i++) begin
            followed[i] = grant_valid && grant_queue == context_queue[i];
            for (int j = 0; j < CONTEXTS; j++) begin
                if (j != i && context_valid[j] && context_queue[j] == context_queue[i]
                    && context_age[j] > context_age[i])
                    followed[i] = 1'b1;
            end
        end
    end

    // cycles until each waiting context forms its first request, from the requests owed ahead of it,
    // registered below
    logic [3:0] lead [CONTEXTS];

    // a later burst of the running queue starts within three cycles and needs the refresh that the
    // running burst makes for it
    logic follow_soon;

    always_comb begin
        follow_soon = 1'b0;
        for (int j = 0; j < CONTEXTS; j++) begin
            if (active && context_valid[j] && context_follow[j] && context_queue[j] == context_queue[ring_head]
                && lead[j] <= 4'd3)
                follow_soon = 1'b1;
        end
    end

    // the running burst needs no further word while its held slots give four to every request left,
    // or while its held words end one request each for every request left, unless a later burst of
    // its queue takes over the window; a closed word of fewer than four slots was closed by a
    // descriptor of another header, so no request goes on past its end
    logic [4:0] window_slots;
    logic [2:0] window_ends;
    logic       window_covered;

    always_comb begin
        window_slots = 5'd0;
        window_ends  = 3'd0;
        for (int k = 0; k < 4; k++) begin
            if (window_valid[k]) begin
                window_slots = window_slots + {2'd0, window_used[k]};
                if (!window_open[k] && !window_word[k][116] && !(k == 0 && offset >= window_used[0]))
                    window_ends = window_ends + 3'd1;
            end
        end
    end

    assign window_covered = !queue_followed && ({2'd0, window_slots} >= {4'd0, offset} + {1'b0, remaining, 2'b00}
                                                || {1'b0, window_ends} >= remaining);

    // chain of each context: next read and its limit
    logic        want         [CONTEXTS];
    logic [10:0] want_address [CONTEXTS];
    logic        want_refresh [CONTEXTS];
    logic        want_urgent  [CONTEXTS];
    logic        marked       [CONTEXTS];
    logic [2:0]  want_port    [CONTEXTS];
    logic [1:0]  want_class   [CONTEXTS];
    logic        launching    [CONTEXTS];
    logic        follow_want  [CONTEXTS];
    logic [2:0]  chain_held   [CONTEXTS];
    logic        chain_copy   [CONTEXTS];
    logic [10:0] chain_copy_address [CONTEXTS];
    logic        follow_copy  [CONTEXTS];
    logic        refresh_follow [CONTEXTS];
    logic        retry_follow [CONTEXTS];
    logic        copy_close   [CONTEXTS];

    always_comb begin
        for (int i = 0; i < CONTEXTS; i++) begin
            logic         chain_has;
            logic         chain_open;
            logic [10:0]  chain_link;
            logic [10:0]  chain_address;
            logic [2:0]   held;
            logic [2:0]   limit;
            logic [2:0]   age;
            logic [2:0]   head_offset;
            logic [3:0]   head_ends;
            logic         head_reaches;
            logic         more;
            logic         kept;
            logic         hold_off;
            logic         link_arrives;
            logic         link_paired;
            logic         address_link;
            logic [1:0]   registered_class;
            logic [1:0]   arrive_class;
            logic [1:0]   pair_class;
            age        = context_age[i];
            // a running burst that holds the open word can end at any request
            launching[i] = (active && age == 3'd1 && (remaining <= 4'd1 || (window_open & window_valid) != 4'd0))
                        || (!active && age == 3'd0);
            head_offset  = context_offset[i];
            head_ends    = context_word[i][0][116:113];
            head_reaches = context_word_valid[i][0] ? (head_ends[3] && head_offset != 3'd0) || head_offset >= used_slots(head_ends)
                                                   : arrive_reaches[i];
            more         = followed[i] || context_cells[i] != 3'd1 || context_credit[i] != 3'd0;
            if (is_active[i]) begin
                chain_has     = window_count != 3'd0;
                chain_open    = window_youngest_open;
                chain_link    = window_youngest_link;
                chain_address = window_youngest_address;
                held          = window_count;
                // a read now serves the requests from two cycles on, or from the next one after a stall
                if (window_covered)
                    limit = 3'd0;
                else if (queue_followed || remaining >= 4'd2)
                    limit = 3'd4;
                else
                    limit = 3'd2;
            end else begin
                // a second word read ahead of its head does not lead the chain until the head is in
                chain_has     = context_word_valid[i][0];
                chain_open    = context_word_valid[i][1] ? context_word_open[i][1] : context_word_open[i][0];
                chain_link    = context_word_valid[i][1] ? context_word[i][1][127:117] : context_word[i][0][127:117];
                chain_address = context_word_valid[i][1] ? context_word_address[i][1] : context_word_address[i][0];
                held          = {2'd0, context_word_valid[i][1]} + {2'd0, context_word_valid[i][0]};
                // the first request reaches the second word only from a full word partly sent or an exhausted one
                if (more)
                    limit = launching[i] ? 3'd3 : 3'd2;
                else if (head_reaches)
                    limit = 3'd2;
                else
                    limit = 3'd1;
            end
            // a waiting context keeps an arrival only in a free held word, or as a refresh of its
            // youngest word; a third word survives only if the burst starts now, so no read
            // follows it in this cycle, and an arrival that is dropped never moves the chain
            kept     = is_active[i] || (arrive_refresh[i] ? (held != 3'd0 && arrive_address[i] == chain_address)
                                                          : context_word_valid[i] != 2'b11);
            hold_off = arrive[i] && !kept && !arrive_refresh[i];
            // the arriving links come late in the cycle, so only their selection and class follow them
            link_arrives = 1'b0;
            link_paired  = 1'b0;
            if (arrive[i] && kept) begin
                chain_has = 1'b1;
                if (!is_active[i] && !arrive_refresh[i] && context_word_valid[i] == 2'b10) begin
                    held = held + 3'd1;
                end else begin
                    chain_open   = arrive_open[i];
                    link_arrives = 1'b1;
                    if (!arrive_refresh[i]) begin
                        chain_address = arrive_address[i];
                        held          = held + 3'd1;
                    end
                end
                if (arrive_pair[i] && (is_active[i] || !arrive_refresh[i] || context_word_valid[i] != 2'b11)) begin
                    chain_open    = pair_open[i];
                    link_paired   = 1'b1;
                    chain_address = context_pair_address[i];
                    held          = held + 3'd1;
                end
            end
            // the second word of the window, or a word of the next burst to start, is urgent
            if (is_active[i])
                // a request can use up two words, so a read now is needed two requests on
                // a read now serves the requests from two cycles on, or from the next one when no request
                // can leave in this cycle
                want_urgent[i] = word_stall || (held < 3'd4 && (followed_next || remaining >= 4'd3
                                                                 || (remaining == 4'd2 && (!window_valid[1] || !out_ready
                                                                                           || context_wait[i] != 2'd0))));
            else
                // the next burst to start may start in the next cycle when the running one holds the open word
                want_urgent[i] = ({1'b0, launching[i] ? 4'd1 : lead[i]} + {2'd0, held}) <= 5'd4;
            want[i]         = 1'b0;
            want_address[i] = chain_link;
            want_refresh[i] = 1'b0;
            address_link    = 1'b1;
            if (context_valid[i] && !context_follow[i] && !hold_off) begin
                if (context_head_due[i]) begin
                    want[i]         = 1'b1;
                    want_address[i] = context_head[i];
                    address_link    = 1'b0;
                end else if (chain_has && !chain_open && held < limit) begin
                    want[i] = 1'b1;
                // the burst about to start refreshes in the cycle of the mark as well, so that a follower
                // taken now can start four cycles after its acceptance
                end else if (chain_has && chain_open && (context_stale[i] || (marked[i] && (is_active[i] || launching[i])))) begin
                    want[i]         = 1'b1;
                    want_address[i] = chain_address;
                    want_refresh[i] = 1'b1;
                    address_link    = 1'b0;
                end
            end
            // a refresh of the running burst's open word whose close is already recorded also reads the
            // word after it, because the chase would otherwise wait for the refreshed link and leave the
            // window a word short; the burst about to start does the same, and the word after keeps its
            // place beside a second held word only if that burst has started when it arrives
            follow_copy[i]    = !(context_close_known[i] && context_close_word[i] == want_address[i]);
            refresh_follow[i] = want[i] && want_refresh[i] && want_urgent[i] && held < limit
                             && ((context_close_known[i] && context_close_word[i] == want_address[i])
                                 || (context_copy_known[i] && context_copy_word[i] == want_address[i]))
                             && (is_active[i] || (launching[i] && (context_word_valid[i][0] || arrive[i])));
            // a head read made again after losing its bank reads the word after it as well when the
            // queue's close of the head is recorded, as the grant's own head read does
            retry_follow[i]   = want[i] && context_head_due[i] && want_urgent[i]
                             && context_close_known[i] && context_close_word[i] == context_head[i]
                             && context_word_valid[i] == 2'b00 && !context_pair_due[i] && !arrive_pair[i];
            // each candidate is classed on its own and the class selected like the address
            registered_class = classify(want_address[i], context_tail[i], context_waits[i], context_closing[i]);
            arrive_class     = class_of(arrive_tail[i], arrive_close[i], context_waits[i]);
            pair_class       = class_of(pair_tail[i], pair_close[i], context_waits[i]);
            want_class[i] = registered_class;
            if (address_link && link_paired) begin
                want_address[i] = pair_link[i];
                want_class[i]   = pair_class;
            end else if (address_link && link_arrives) begin
                want_address[i] = arrive_link[i];
                want_class[i]   = arrive_class;
            end
            want_port[i]  = (want_class[i][1:0] == KIND_BANK) ? want_address[i][10:8] : PORT_OPEN;
            chain_held[i] = held;
            chain_copy[i] = chain_has && chain_open;
            chain_copy_address[i] = chain_address;
        end
    end

    // a close records its word's link for a queue whose state holds no known link, which is
    // what a queue drained to its open word needs once that word has closed; the record names
    // the closed word, so it only counts while that word is the head
    logic        record_valid;
    logic [6:0]  record_queue;
    logic [10:0] record_word;
    logic [10:0] record_link;
    logic [0:127] link_wanted;

    always_ff @(posedge clk) begin
        if (!rst_n)
            record_valid <= 1'b0;
        else
            record_valid <= tail_update;
    end

    always_ff @(posedge clk) begin
        if (tail_update) begin
            record_queue <= tail_update_queue;
            record_word  <= tail_update_previous;
            record_link  <= tail_update_address;
        end
    end

    // a record that meets a state write-back is held and written in a later free cycle, since a lost
    // link leaves the queue's next grant to read its head and the word after it one after the other
    logic        delayed_valid;
    logic [6:0]  delayed_queue;
    logic [10:0] delayed_word;
    logic [10:0] delayed_link;
    logic        record_wanted;
    logic        delayed_wanted;
    logic        delayed_write;
    logic        record_write;
    logic        record_hold;

    assign record_wanted  = record_valid && link_wanted[record_queue];
    assign delayed_wanted = delayed_valid && link_wanted[delayed_queue];
    assign delayed_write  = delayed_wanted && !state_write_enable;
    assign record_write   = record_wanted && !state_write_enable && !delayed_write;
    assign record_hold    = record_wanted && !record_write && (!delayed_wanted || delayed_write)
                         && !(state_write_enable && state_write_queue == record_queue);

    always_ff @(posedge clk) begin
        if (!rst_n)
            delayed_valid <= 1'b0;
        else if (record_hold)
            delayed_valid <= 1'b1;
        else if (delayed_write || (state_write_enable && state_write_queue == delayed_queue))
            delayed_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (record_hold) begin
            delayed_queue <= record_queue;
            delayed_word  <= record_word;
            delayed_link  <= record_link;
        end
    end

    // the macro is not written where it is read in the same cycle
    assign link_write_enable = delayed_write || record_write;
    assign link_write_queue  = delayed_write ? delayed_queue : record_queue;
    assign link_write_data   = delayed_write ? {delayed_word, 1'b1, delayed_link} : {record_word, 1'b1, record_link};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_wanted <= '1;
        end else begin
            if (state_write_enable)
                link_wanted[state_write_queue] <= !state_write_data[25];
            if (link_write_enable)
                link_wanted[link_write_queue] <= 1'b0;
        end
    end

    // queue state, read at acceptance and forwarded from a write-back in flight; the link of a close
    // recorded but not yet in the macro is taken from its record
    logic [63:0] state_now;
    logic [2:0]  new_offset;
    logic [10:0] new_link;
    logic        new_known;
    logic        record_head;
    logic        delayed_head;
    logic [0:127] restarted;

    assign state_read_enable = granted;
    assign state_read_queue  = gnt_data[8:2];
    assign state_now    = (state_write_enable && state_write_queue == grant_queue) ? state_write_data : state_read_data;
    assign new_offset   = restarted[grant_queue] ? 3'd0 : state_now[2:0];
    assign record_head  = record_valid && record_queue == grant_queue && record_word == state_now[13:3];
    assign delayed_head = delayed_valid && delayed_queue == grant_queue && delayed_word == state_now[13:3];
    assign new_link     = record_head ? record_link : (delayed_head ? delayed_link : state_now[24:14]);
    assign new_known    = record_head || delayed_head || (state_now[25] && state_now[36:26] == state_now[13:3]);

    // head read of a new grant, lowest priority, and its second word beside it on a free bank
    logic        new_follow;
    logic [10:0] new_head;
    logic [2:0]  new_credit;
    logic [1:0]  new_class;
    logic [2:0]  new_port;
    logic        new_want;
    logic [10:0] new_tail;

    // a copy of the grant's queue drives the packer's tag read, so that it can be placed beside the tags;
    // it also loads during reset, which keeps synthesis from merging it with grant_queue
    always_ff @(posedge clk) begin
        if (granted || !rst_n)
            query_queue <= gnt_data[8:2];
    end

    assign new_head    = state_now[13:3];
    assign new_credit  = (table_write && table_queue == grant_queue) ? table_credit : credit_table[grant_queue];
    assign new_class   = classify(new_head, query_tail, query_waits, query_closing);
    assign new_port    = (new_class[1:0] == KIND_BANK) ? new_head[10:8] : PORT_OPEN;
    assign new_tail    = (tail_update && tail_update_queue == grant_queue) ? tail_update_address : query_tail;

    always_comb begin
        new_follow = 1'b0;
        for (int i = 0; i < CONTEXTS; i++) begin
            if (context_valid[i] && context_queue[i] == grant_queue)
                new_follow = 1'b1;
        end
    end

    assign new_want          = grant_valid && !new_follow;

    // the packer restarts a drained word in place only for a queue that no burst holds or is taking,
    // and the queue's next grant then reads its head at offset zero
    always_comb begin
        append_held = grant_valid && grant_queue == append_queue;
        for (int i = 0; i < CONTEXTS; i++) begin
            if (context_valid[i] && context_queue[i] == append_queue)
                append_held = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            restarted <= '0;
        end else begin
            if (grant_valid && !new_follow)
                restarted[grant_queue] <= 1'b0;
            if (restart)
                restarted[tail_update_queue] <= 1'b1;
        end
    end

    logic [1:0] new_link_class;
    logic [2:0] new_pair_port;
    logic       new_pair;
    logic       new_pending;

    // each source of the link is classed on its own, so that the record's compares do not follow the macro
    assign new_link_class = record_head ? classify(record_link, query_tail, query_waits, query_closing)
                          : (delayed_head ? classify(delayed_link, query_tail, query_waits, query_closing)
                                       : classify(state_now[24:14], query_tail, query_waits, query_closing));
    assign new_pair_port  = (new_link_class[1:0] == KIND_BANK) ? new_link[10:8] : PORT_OPEN;
    assign new_pending    = new_known && new_class[1:0] == KIND_CLOSING && new_link_class[1:0] == KIND_PENDING;
    assign new_pair       = new_known && new_class[1:0] != KIND_OPEN && new_class[1:0] != KIND_PENDING
                         && new_pair_port != new_port;

    // one second read a cycle beside a refresh or a head read made again; the oldest retry takes it
    // when no refresh wants it
    always_comb begin
        logic refresh_any;
        refresh_any = 1'b0;
        for (int i = 0; i < CONTEXTS; i++)
            refresh_any = refresh_any | refresh_follow[i];
        for (int i = 0; i < CONTEXTS; i++) begin
            logic retry_older;
            retry_older = 1'b0;
            for (int j = 0; j < CONTEXTS; j++) begin
                if (j != i && retry_follow[j] && context_age[j] < context_age[i])
                    retry_older = 1'b1;
            end
            follow_want[i] = refresh_follow[i] || (retry_follow[i] && !refresh_any && !retry_older);
        end
    end

    // word after a refreshed open word, from the close record, for the running burst before the next
    logic        follow_request;
    logic        follow_active;
    logic        follow_owner [CONTEXTS];
    logic [10:0] follow_address;
    logic [1:0]  follow_class;
    logic [2:0]  follow_port;

    always_comb begin
        follow_request = 1'b0;
        follow_active  = 1'b0;
        follow_address = 11'd0;
        follow_class   = 2'd0;
        for (int i = 0; i < CONTEXTS; i++) begin
            follow_request = follow_request | follow_want[i];
            follow_active  = follow_active | (follow_want[i] && is_active[i]);
        end
        for (int i = 0; i < CONTEXTS; i++) begin
            follow_owner[i] = follow_want[i] && (is_active[i] || !follow_active);
            follow_address  = follow_address | ({11{follow_owner[i]}} & (follow_copy[i] ? context_copy_link[i] : context_close_link[i]));
            follow_class    = follow_class | ({2{follow_owner[i]}} & classify(follow_copy[i] ? context_copy_link[i] : context_close_link[i],
                                                                              context_tail[i], context_waits[i],
                                                                              context_closing[i]));
        end
        follow_port = (follow_class[1:0] == KIND_BANK) ? follow_address[10:8] : PORT_OPEN;
    end

    // read arbitration, oldest context first on each bank and on the open-word port
    logic granted_read [CONTEXTS];
    logic new_granted;

    // second words known from the queue state, wanted beside their heads
    logic pair_want [CONTEXTS];
    logic [7:0] pair_ports;

    always_comb begin
        pair_ports = 8'd0;
        if (new_want && new_pair)
            pair_ports[new_pair_port] = 1'b1;
        if (follow_request)
            pair_ports[follow_port] = 1'b1;
        for (int j = 0; j < CONTEXTS; j++) begin
            pair_want[j] = context_valid[j] && context_pair_due[j] && !arrive[j] && !context_word_valid[j][0];
            if (pair_want[j])
                pair_ports[context_pair_address[j][10:8]] = 1'b1;
        end
    end

    // ports as one-hot vectors, so that each bank is arbitrated on its own and the row is an AND-OR
    // of exclusive grants
    logic [7:0] want_onehot [CONTEXTS];
    logic [7:0] new_onehot;
    logic [7:0] new_pair_onehot;
    logic [7:0] pair_onehot [CONTEXTS];
    logic       higher      [CONTEXTS][CONTEXTS];
    logic       pair_older  [CONTEXTS][CONTEXTS];

    always_comb begin
        new_onehot      = 8'd1 << new_port;
        new_pair_onehot = 8'd1 << new_pair_port;
        for (int i = 0; i < CONTEXTS; i++) begin
            want_onehot[i] = want[i] ? (8'd1 << want_port[i]) : 8'd0;
            pair_onehot[i] = pair_want[i] ? (8'd1 << context_pair_address[i][10:8]) : 8'd0;
        end
        for (int i = 0; i < CONTEXTS; i++) begin
            for (int j = 0; j < CONTEXTS; j++) begin
                pair_older[j][i] = j != i && context_age[j] < context_age[i];
                higher[j][i]     = j != i && ((want_urgent[j] && !want_urgent[i])
                                              || (want_urgent[j] == want_urgent[i] && pair_older[j][i]));
            end
        end
    end

    // urgent reads first, each class oldest first; the new grant's head and second-word reads are
    // urgent and youngest
    logic [7:0] context_grant [CONTEXTS];
    logic [7:0] urgent_ports;
    logic [7:0] new_grant;
    logic [7:0] follow_claim;
    logic [7:0] active_want;

    // the word after the running burst's refresh goes before the reads of every later burst
    always_comb begin
        follow_claim = (follow_request && follow_active) ? (8'd1 << follow_port) : 8'd0;
        if (close_urgent)
            follow_claim[PORT_OPEN] = 1'b0;
        active_want = 8'd0;
        for (int i = 0; i < CONTEXTS; i++)
            active_want = active_want | ({8{is_active[i]}} & want_onehot[i]);
    end

    always_comb begin
        urgent_ports = 8'd0;
        for (int i = 0; i < CONTEXTS; i++) begin
            if (want_urgent[i])
                urgent_ports = urgent_ports | want_onehot[i];
        end
        for (int i = 0; i < CONTEXTS; i++) begin
            logic [7:0] blocked;
            blocked = 8'd0;
            if (!want_urgent[i]) begin
                blocked = pair_ports;
                if (new_want)
                    blocked = blocked | new_onehot;
                // closes go before look-ahead reads of the open word, so appends behind them are not held,
                // but not before a refresh that a follower starting soon needs
                if (close_pressure && !(is_active[i] && want_refresh[i] && follow_soon))
                    blocked[PORT_OPEN] = 1'b1;
            end
            if (!is_active[i])
                blocked = blocked | follow_claim;
            for (int j = 0; j < CONTEXTS; j++) begin
                if (higher[j][i])
                    blocked = blocked | want_onehot[j];
            end
            context_grant[i] = want_onehot[i] & ~blocked;
            granted_read[i]  = context_grant[i] != 8'd0;
        end
        // while an append waits for its queue's close, a head read of the open word gives the port to
        // that close for one cycle, which the head read's cycle of slack covers
        new_grant = new_want ? (new_onehot & ~urgent_ports & ~follow_claim) : 8'd0;
        if (close_urgent)
            new_grant[PORT_OPEN] = 1'b0;
        new_granted = new_grant != 8'd0;
    end

    // second words known from the queue state take a bank that no other read uses
    logic       new_link_granted;
    logic       pair_granted [CONTEXTS];
    logic [7:0] pair_grant   [CONTEXTS];
    logic [7:0] new_link_grant;
    logic [7:0] follow_grant;
    logic       follow_granted;
    logic       follow_refresh_granted;

    always_comb begin
        follow_refresh_granted = 1'b0;
        for (int i = 0; i < CONTEXTS; i++)
            follow_refresh_granted = follow_refresh_granted | (follow_owner[i] && granted_read[i]);
    end

    // a refresh that finds its word closing brings the pending word behind that close on the same
    // read, so a word after the refresh that is this pending word needs no port of its own
    logic follow_pending;

    always_comb begin
        follow_pending = 1'b0;
        for (int i = 0; i < CONTEXTS; i++)
            follow_pending = follow_pending | (follow_owner[i] && granted_read[i] && want_class[i][1:0] == KIND_CLOSING);
        follow_pending = follow_pending && follow_class[1:0] == KIND_PENDING;
    end

    // a port that a second word wants is closed to every read that is not urgent, and the oldest
    // urgent read of a port always gets it, so on those ports the urgent reads and the new head
    // read are the only ones used
    always_comb begin
        logic [7:0] port_used;
        port_used = urgent_ports | new_grant | follow_claim;
        new_link_grant = (new_want && new_pair) ? (new_pair_onehot & ~port_used) : 8'd0;
        // an open second word yields to waiting closes only while its head read goes ahead from slot
        // zero, because a head that has lost its bank, or one read at a later offset, may hold no slot
        // left, and the first request then needs both words
        if (new_granted ? (close_pressure && new_offset == 3'd0) : close_urgent)
            new_link_grant[PORT_OPEN] = 1'b0;
        new_link_granted = new_link_grant != 8'd0;
        port_used = port_used | new_link_grant;
        // the running burst's refresh is urgent and granted, so its second read needs only a port other
        // than the refresh's; the next burst's refresh can lose its port to the running burst, and then
        // reads nothing more
        follow_grant = 8'd0;
        if (follow_request && follow_active)
            follow_grant = follow_claim & ~active_want;
        else if (follow_request && follow_refresh_granted)
            follow_grant = (8'd1 << follow_port) & ~port_used;
        if (close_urgent)
            follow_grant[PORT_OPEN] = 1'b0;
        follow_granted = follow_grant != 8'd0 || follow_pending;
        port_used = port_used | follow_grant;
        // the oldest waiting second word of each bank, compared by age rather than chained, so that no
        // loop forms
        for (int i = 0; i < CONTEXTS; i++) begin
            logic [7:0] blocked;
            blocked = port_used;
            for (int j = 0; j < CONTEXTS; j++) begin
                if (pair_older[j][i])
                    blocked = blocked | pair_onehot[j];
            end
            pair_grant[i]   = pair_onehot[i] & ~blocked;
            pair_granted[i] = pair_grant[i] != 8'd0;
        end
    end

    // the grants of one port are exclusive
    always_comb begin
        read_enable  = '0;
        read_row     = '0;
        for (int b = 0; b < BANKS; b++) begin
            read_enable[b] = new_grant[b] || new_link_grant[b] || follow_grant[b];
            read_row[8*b +: 8] = ({8{new_grant[b]}} & new_head[7:0]) | ({8{new_link_grant[b]}} & new_link[7:0])
                               | ({8{follow_grant[b]}} & follow_address[7:0]);
            for (int i = 0; i < CONTEXTS; i++) begin
                read_enable[b]     = read_enable[b] || pair_grant[i][b] || context_grant[i][b];
                read_row[8*b +: 8] = read_row[8*b +: 8] | ({8{pair_grant[i][b]}} & context_pair_address[i][7:0])
                                                        | ({8{context_grant[i][b]}} & want_address[i][7:0]);
            end
        end
    end

    always_comb begin
        logic context_open;
        context_open = 1'b0;
        open_kind    = 2'd0;
        open_queue   = 7'd0;
        for (int i = 0; i < CONTEXTS; i++) begin
            context_open = context_open || context_grant[i][PORT_OPEN];
            open_kind    = open_kind  | ({2{context_grant[i][PORT_OPEN]}} & want_class[i][1:0]);
            open_queue   = open_queue | ({7{context_grant[i][PORT_OPEN]}} & context_queue[i]);
        end
        open_kind    = open_kind  | ({2{new_grant[PORT_OPEN]}} & new_class[1:0])
                                  | ({2{new_link_grant[PORT_OPEN]}} & new_link_class[1:0])
                                  | ({2{follow_grant[PORT_OPEN]}} & follow_class[1:0]);
        context_open = context_open || follow_grant[PORT_OPEN];
        for (int i = 0; i < CONTEXTS; i++)
            open_queue = open_queue | ({7{follow_grant[PORT_OPEN] && follow_owner[i]}} & context_queue[i]);
        open_queue   = open_queue | ({7{!context_open}} & grant_queue);
        open_request = context_open || new_grant[PORT_OPEN] || new_link_grant[PORT_OPEN];
    end

    // whether the read names the queue that the packer appends to, compared for each candidate from
    // registers and selected like open_queue, so that the packer's close decision needs no compare
    always_comb begin
        logic context_open;
        context_open = 1'b0;
        open_same    = 1'b0;
        for (int i = 0; i < CONTEXTS; i++) begin
            context_open = context_open || context_grant[i][PORT_OPEN];
            open_same    = open_same || (context_grant[i][PORT_OPEN] && context_queue[i] == append_queue);
        end
        context_open = context_open || follow_grant[PORT_OPEN];
        for (int i = 0; i < CONTEXTS; i++)
            open_same = open_same || (follow_grant[PORT_OPEN] && follow_owner[i] && context_queue[i] == append_queue);
        open_same = open_same || (!context_open && grant_queue == append_queue);
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            read_bank <= 3'd0;
        else if (active && granted_read[ring_head] && want_port[ring_head] != PORT_OPEN)
            read_bank <= want_port[ring_head];
    end

    // request formation, one cycle from the registered offset back to the offset
    logic [2:0]  used_0;
    logic [2:0]  used_1;
    logic        start_second;
    logic        slot_first [4];
    logic        slot_end   [4];
    logic [23:0] slot_data  [4];

    assign used_0       = window_used[0];
    assign used_1       = window_used[1];
    assign start_second = offset >= used_0;

    // slots of the request word
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            logic [3:0] index;
            logic [3:0] second_index;
            index         = {1'b0, offset} + 4'(j);
            second_index  = index - {1'b0, used_0};
            slot_first[j] = index < {1'b0, used_0};
            slot_end[j]   = slot_first[j] ? window_word[0][7'd113 + 7'(index[1:0])]
                                          : window_word[1][7'd113 + 7'(second_index[1:0])];
            slot_data[j]  = slot_first[j] ? window_word[0][24*index[1:0] +: 24]
                                          : window_word[1][24*second_index[1:0] +: 24];
        end
    end

    // the loop is formed from the window registers for each offset that a word allows (0 to 4), and
    // the registered offset selects among the results, so that its fanout is off the loop
    logic        fresh;
    logic        can_form;
    logic [2:0]  taken_at       [5];
    logic        need_at        [5];
    logic        form_at        [5];
    logic        last_at        [5];
    logic [1:0]  shift_at       [5];
    logic [2:0]  offset_next_at [5];

    assign fresh    = !context_fresh[ring_head] || (!context_read_due[ring_head] && !context_read_landing[ring_head]);
    assign can_form = active && window_valid[0] && out_ready && context_wait[ring_head] == 2'd0;

    always_comb begin
        for (int o = 0; o < 5; o++) begin
            logic        first      [4];
            logic        valid      [4];
            logic        ends       [4];
            logic [8:0]  length     [4];
            logic [10:0] sum_to     [4];
            logic        end_before [4];
            logic        start_here [4];
            logic        pass       [4];
            logic        second;
            logic        run;
            logic [3:0]  position;
            logic [3:0]  into_second;
            logic        open_end;
            logic [4:0]  first_end;
            logic [4:0]  second_end;
            logic        in_first;
            logic        at_first;
            logic        at_second;
            second = 3'(o) >= used_0;
            for (int j = 0; j < 4; j++) begin
                logic [3:0] second_index;
                second_index = 4'(o + j) - {1'b0, used_0};
                first[j]  = 4'(o + j) < {1'b0, used_0};
                valid[j]  = first[j] || (window_valid[1] && second_index < {1'b0, used_1});
                ends[j]   = first[j] ? window_word[0][113 + (o + j) % 4] : window_word[1][7'd113 + 7'(second_index[1:0])];
                length[j] = !ends[j] ? 9'd0 : (first[j] ? window_word[0][24*((o + j) % 4) + 15 +: 9]
                                                        : window_word[1][24*second_index[1:0] + 15 +: 9]);
            end
            sum_to[0] = {2'd0, length[0]};
            sum_to[1] = {2'd0, length[0]} + {2'd0, length[1]};
            sum_to[2] = sum_to[1] + {2'd0, length[2]};
            sum_to[3] = sum_to[1] + ({2'd0, length[2]} + {2'd0, length[3]});
            end_before[0] = 1'b0;
            start_here[0] = 1'b1;
            for (int j = 1; j < 4; j++) begin
                end_before[j] = end_before[j - 1] || ends[j - 1];
                start_here[j] = ends[j - 1];
            end
            // a closed word of three slots is followed by another header
            for (int j = 0; j < 4; j++) begin
                logic header_break;
                header_break = start_here[j] && !first[j] && !second && !window_equal[1];
                pass[j] = valid[j] && (!ends[j] || !end_before[j] || (sum_to[j] <= 11'd256 && !header_break));
            end
            run         = 1'b1;
            taken_at[o] = 3'd0;
            need_at[o]  = 1'b0;
            for (int j = 0; j < 4; j++) begin
                if (run) begin
                    if (!valid[j]) begin
                        run = 1'b0;
                        if (!window_valid[1] && !window_open[0] && (!end_before[j] || used_0 == 3'd4))
                            need_at[o] = 1'b1;
                    end else if (!pass[j]) begin
                        run = 1'b0;
                    end else if (ends[j]) begin
                        taken_at[o] = 3'(j + 1);
                    end
                end
            end

            // position after the request; the ends of the two words are compared with the slots taken
            // as counts from this offset, formed from registers, so that no adder follows the count
            position    = 4'(o) + {1'b0, taken_at[o]};
            into_second = position - {1'b0, used_0};
            first_end   = {2'd0, used_0} - 5'(o);
            second_end  = {2'd0, used_0} + {2'd0, used_1} - 5'(o);
            in_first    = !first_end[4] && {2'd0, taken_at[o]} < first_end;
            at_first    = {2'd0, taken_at[o]} == first_end;
            at_second   = {2'd0, taken_at[o]} == second_end;
            open_end    = window_valid[1] ? (window_open[1] && at_second) : (window_open[0] && at_first);
            form_at[o]  = can_form && !need_at[o] && !(open_end && !fresh) && !(taken_at[o] == 3'd0 && burst_sent != 4'd0);
            last_at[o]  = form_at[o] && (open_end || burst_sent + 4'd1 == burst_cells);

            shift_at[o]       = 2'd0;
            offset_next_at[o] = 3'(o);
            if (form_at[o]) begin
                if (in_first || window_open[0]) begin
                    offset_next_at[o] = position[2:0];
                end else if (window_valid[1] && at_second && !window_open[1]) begin
                    shift_at[o]       = 2'd2;
                    offset_next_at[o] = 3'd0;
                end else begin
                    shift_at[o]       = 2'd1;
                    offset_next_at[o] = into_second[2:0];
                end
                // the last word is kept exhausted when nothing follows it yet, because its link leads the chase
                if (shift_at[o] != 2'd0 && window_count == 3'(shift_at[o]) && !(arrive[ring_head] && !arrive_refresh[ring_head])) begin
                    shift_at[o]       = shift_at[o] - 2'd1;
                    offset_next_at[o] = (shift_at[o] == 2'd1) ? used_1 : used_0;
                end
            end
        end
    end

    // the offset never passes four, the slots of one word; the results are taken by an AND-OR on the
    // decoded offset, so that synthesis does not share the per-offset adders behind one multiplexer
    logic [2:0]  taken;
    logic        need_word;
    logic        form;
    logic        request_last;
    logic [1:0]  shift;
    logic [2:0]  offset_next;
    logic [4:0]  offset_hot;

    always_comb begin
        taken        = 3'd0;
        need_word    = 1'b0;
        form         = 1'b0;
        request_last = 1'b0;
        shift        = 2'd0;
        offset_next  = 3'd0;
        for (int o = 0; o < 5; o++) begin
            offset_hot[o] = (o == 4) ? offset >= 3'd4 : offset == 3'(o);
            taken         = taken | ({3{offset_hot[o]}} & taken_at[o]);
            need_word     = need_word | (offset_hot[o] & need_at[o]);
            form          = form | (offset_hot[o] & form_at[o]);
            request_last  = request_last | (offset_hot[o] & last_at[o]);
            shift         = shift | ({2{offset_hot[o]}} & shift_at[o]);
            offset_next   = offset_next | ({3{offset_hot[o]}} & offset_next_at[o]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            word_stall <= 1'b0;
        else
            word_stall <= can_form && need_word;
    end

    // request word
    always_comb begin
        logic [3:0] slot_ends;
        out_data  = 144'd0;
        slot_ends = 4'd0;
        for (int j = 0; j < 4; j++) begin
            if (3'(j) < taken) begin
                out_data[24*j +: 24] = slot_data[j];
                slot_ends[j]         = slot_end[j];
            end
        end
        if (taken != 3'd0)
            out_data[112:96] = start_second ? window_word[1][112:96] : window_word[0][112:96];
        out_data[119:113] = context_queue[ring_head];
        out_data[122:120] = taken;
        out_data[126:123] = slot_ends;
        out_data[131]     = request_last;
    end

    assign out_valid      = form;
    assign empty_answered = form && taken == 3'd0;

    // word release; a burst that ends on a word it has sent in full has shifted by at most one word,
    // so the second port is free to release that word once it has closed
    logic end_past;

    assign release_0         = shift != 2'd0;
    assign release_address_0 = window_address[0];
    assign release_1         = shift == 2'd2 || end_past;
    assign release_address_1 = (shift == 2'd2) ? window_address[1] : after_address[0];

    // a released word that is its queue's waiting close, or the word that closes in this cycle, is
    // marked, so that the packer holds it until that close has issued
    logic release_closing_0;
    logic release_closing_1;

    assign release_queue     = context_queue[ring_head];
    assign release_closing_0 = (context_waits[ring_head] && release_address_0 == context_closing[ring_head])
                            || (tail_update && tail_update_queue == release_queue && tail_update_previous == release_address_0);
    assign release_closing_1 = (context_waits[ring_head] && release_address_1 == context_closing[ring_head])
                            || (tail_update && tail_update_queue == release_queue && tail_update_previous == release_address_1);
    assign release_check     = {release_1 && release_closing_1, release_0 && release_closing_0};
    assign release_old       = {context_waits[ring_head] && release_address_1 == context_closing[ring_head],
                                context_waits[ring_head] && release_address_0 == context_closing[ring_head]};

    // burst end, with credit carried only from an empty answer
    logic [2:0]  empty_credit;
    logic [2:0]  credit_end;
    logic [10:0] after_head;

    assign empty_credit = (burst_cells > 4'd4) ? 3'd4 : burst_cells[2:0];
    assign credit_end   = (taken == 3'd0) ? empty_credit : 3'd0;

    always_comb begin
        case (shift)
            2'd0:    after_head = window_address[0];
            2'd1:    after_head = window_valid[1] ? window_address[1] : window_word[0][127:117];
            default: after_head = window_valid[2] ? window_address[2] : window_word[1][127:117];
        endcase
    end

    assign end_write  = request_last;
    assign end_queue  = context_queue[ring_head];
    assign end_credit = credit_end;

    always_ff @(posedge clk) begin
        if (!rst_n)
            state_write_enable <= 1'b0;
        else
            state_write_enable <= request_last;
    end

    logic       target_found;

    // a burst that has sent the whole open word of its queue, with no later burst of the queue,
    // tells the packer, which can then close that word without reading it
    assign drain_valid   = request_last && !target_found && after_valid[0] && after_open[0]
                        && offset_next == after_used[0];
    assign drain_queue   = context_queue[ring_head];
    assign drain_address = after_head;
    assign drain_count   = offset_next;

    // the new head's link, from its word when held closed, or from the queue's close of that word
    logic        head_known;
    logic [10:0] head_link;
    logic        close_now;

    assign close_now = tail_update && tail_update_queue == context_queue[ring_head] && tail_update_previous == after_head;

    always_comb begin
        head_known = 1'b1;
        head_link  = after_word[0][127:117];
        if (!(after_valid[0] && !after_open[0])) begin
            head_known = close_now || (context_close_known[ring_head] && context_close_word[ring_head] == after_head);
            head_link  = close_now ? tail_update_address : context_close_link[ring_head];
        end
    end

    // a head word whose descriptors have all been sent and that has closed, as its held copy shows or
    // as the first close since the burst's last read of the open word records, is released, and the
    // head moves to the word after it at offset zero
    logic        past_now;
    logic        past_record;
    logic [10:0] past_link;

    assign past_now    = close_now && tail_update_used == offset_next;
    assign past_record = context_first_close[ring_head] && context_first_word[ring_head] == after_head
                      && context_first_used[ring_head] == offset_next;
    assign end_past    = request_last && !target_found && after_valid[0] && offset_next == after_used[0]
                      && (!after_open[0] || past_now || past_record);
    assign past_link   = !after_open[0] ? after_word[0][127:117] : (past_now ? tail_update_address : context_first_link[ring_head]);

    always_ff @(posedge clk) begin
        if (request_last) begin
            state_write_queue <= context_queue[ring_head];
            // the new head's link is kept when its word is already held, so the next grant reads both at once
            if (end_past)
                state_write_data <= {27'd0, past_link, 1'b0, head_link, past_link, 3'd0};
            else
                state_write_data <= {27'd0, after_head, head_known, head_link, after_head, offset_next};
        end
    end

    // window after this cycle, if the burst goes on; formed for every shift and selected by the shift
    // at the end, so that the arrival's address compares and its placement do not follow the loop
    logic [3:0]   valid_at   [4];
    logic [3:0]   open_at    [4];
    logic [10:0]  address_at [4][4];
    logic [127:0] word_at    [4][4];
    logic [2:0]   used_at    [4][4];
    logic [3:0]   equal_at   [4];

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            logic [2:0]  count;
            for (int k = 0; k < 4; k++) begin
                if (k + s < 4) begin
                    valid_at[s][k]   = window_valid[k + s];
                    open_at[s][k]    = window_open[k + s];
                    address_at[s][k] = window_address[k + s];
                    word_at[s][k]    = window_word[k + s];
                    used_at[s][k]    = window_used[k + s];
                    equal_at[s][k]   = window_equal[k + s];
                end else begin
                    valid_at[s][k]   = 1'b0;
                    open_at[s][k]    = 1'b0;
                    address_at[s][k] = 11'd0;
                    word_at[s][k]    = 128'd0;
                    used_at[s][k]    = 3'd0;
                    equal_at[s][k]   = 1'b0;
                end
            end
            count = window_count - 3'(s);
            if (active && arrive[ring_head]) begin
                if (arrive_refresh[ring_head]) begin
                    for (int k = 0; k < 4; k++) begin
                        if (valid_at[s][k] && address_at[s][k] == arrive_address[ring_head]) begin
                            open_at[s][k] = arrive_open[ring_head];
                            word_at[s][k] = arrive_word[ring_head];
                            used_at[s][k] = arrive_used[ring_head];
                        end
                    end
                    if (arrive_pair[ring_head] && count < 3'd4) begin
                        for (int k = 0; k < 4; k++) begin
                            if (3'(k) == count) begin
                                valid_at[s][k]   = 1'b1;
                                open_at[s][k]    = pair_open[ring_head];
                                address_at[s][k] = context_pair_address[ring_head];
                                word_at[s][k]    = pair_word[ring_head];
                                used_at[s][k]    = pair_used[ring_head];
                                equal_at[s][k]   = pair_word[ring_head][112:96] == arrive_word[ring_head][112:96];
                            end
                        end
                    end
                end else if (count < 3'd4) begin
                    for (int k = 0; k < 4; k++) begin
                        if (3'(k) == count) begin
                            valid_at[s][k]   = 1'b1;
                            open_at[s][k]    = arrive_open[ring_head];
                            address_at[s][k] = arrive_address[ring_head];
                            word_at[s][k]    = arrive_word[ring_head];
                            used_at[s][k]    = arrive_used[ring_head];
                            equal_at[s][k]   = arrive_word[ring_head][112:96] == window_youngest_header;
                        end
                    end
                end
            end
        end
    end

    always_comb begin
        after_valid = 4'd0;
        after_open  = 4'd0;
        after_equal = 4'd0;
        for (int k = 0; k < 4; k++) begin
            after_address[k] = 11'd0;
            after_word[k]    = 128'd0;
            after_used[k]    = 3'd0;
        end
        for (int s = 0; s < 4; s++) begin
            logic hot;
            hot         = shift == 2'(s);
            after_valid = after_valid | ({4{hot}} & valid_at[s]);
            after_open  = after_open | ({4{hot}} & open_at[s]);
            after_equal = after_equal | ({4{hot}} & equal_at[s]);
            for (int k = 0; k < 4; k++) begin
                after_address[k] = after_address[k] | ({11{hot}} & address_at[s][k]);
                after_word[k]    = after_word[k] | ({128{hot}} & word_at[s][k]);
                after_used[k]    = after_used[k] | ({3{hot}} & used_at[s][k]);
            end
        end
    end

    // context words after this cycle's arrival
    logic [1:0]   update_valid   [CONTEXTS];
    logic [1:0]   update_open    [CONTEXTS];
    logic [10:0]  update_address [CONTEXTS][2];
    logic [127:0] update_word    [CONTEXTS][2];
    logic [2:0]   update_used    [CONTEXTS][2];
    logic         update_equal   [CONTEXTS];
    logic         extra_valid    [CONTEXTS];
    logic         extra_open     [CONTEXTS];
    logic         extra_equal    [CONTEXTS];

    always_comb begin
        for (int i = 0; i < CONTEXTS; i++) begin
            update_valid[i]      = context_word_valid[i];
            update_open[i]       = context_word_open[i];
            update_address[i][0] = context_word_address[i][0];
            update_address[i][1] = context_word_address[i][1];
            update_word[i][0]    = context_word[i][0];
            update_word[i][1]    = context_word[i][1];
            update_used[i][0]    = used_slots(context_word[i][0][116:113]);
            update_used[i][1]    = used_slots(context_word[i][1][116:113]);
            update_equal[i]      = context_word_equal[i];
            extra_valid[i]       = 1'b0;
            extra_open[i]        = arrive_open[i];
            extra_equal[i]       = arrive_word[i][112:96] == context_word[i][1][112:96];
            if (arrive[i] && !is_active[i]) begin
                if (arrive_refresh[i]) begin
                    for (int k = 0; k < 2; k++) begin
                        if (context_word_valid[i][k] && context_word_address[i][k] == arrive_address[i]) begin
                            update_open[i][k] = arrive_open[i];
                            update_word[i][k] = arrive_word[i];
                            update_used[i][k] = arrive_used[i];
                        end
                    end
                    if (arrive_pair[i] && context_word_valid[i] == 2'b01) begin
                        update_valid[i][1]   = 1'b1;
                        update_open[i][1]    = pair_open[i];
                        update_address[i][1] = context_pair_address[i];
                        update_word[i][1]    = pair_word[i];
                        update_used[i][1]    = pair_used[i];
                        update_equal[i]      = pair_word[i][112:96] == arrive_word[i][112:96];
                    end
                end else if (!context_word_valid[i][0]) begin
                    update_valid[i][0]   = 1'b1;
                    update_open[i][0]    = arrive_open[i];
                    update_address[i][0] = arrive_address[i];
                    update_word[i][0]    = arrive_word[i];
                    update_used[i][0]    = arrive_used[i];
                    if (context_word_valid[i][1])
                        update_equal[i] = context_word[i][1][112:96] == arrive_word[i][112:96];
                    if (arrive_pair[i]) begin
                        update_valid[i][1]   = 1'b1;
                        update_open[i][1]    = pair_open[i];
                        update_address[i][1] = context_pair_address[i];
                        update_word[i][1]    = pair_word[i];
                        update_used[i][1]    = pair_used[i];
                        update_equal[i]      = pair_word[i][112:96] == arrive_word[i][112:96];
                    end
                end else if (!context_word_valid[i][1]) begin
                    update_valid[i][1]   = 1'b1;
                    update_open[i][1]    = arrive_open[i];
                    update_address[i][1] = arrive_address[i];
                    update_word[i][1]    = arrive_word[i];
                    update_used[i][1]    = arrive_used[i];
                    update_equal[i]      = arrive_word[i][112:96] == context_word[i][0][112:96];
                end else begin
                    extra_valid[i] = 1'b1;
                end
            end else if (arrive_pair[i] && !is_active[i]) begin
                update_valid[i][1]   = 1'b1;
                update_open[i][1]    = pair_open[i];
                update_address[i][1] = context_pair_address[i];
                update_word[i][1]    = pair_word[i];
                update_used[i][1]    = pair_used[i];
            end
        end
    end

    // a grant for a queue with an earlier burst marks that burst's open-word copy stale
    always_comb begin
        for (int i = 0; i < CONTEXTS; i++)
            marked[i] = grant_valid && new_follow && context_valid[i] && context_queue[i] == grant_queue;
    end

    logic issue_open_read [CONTEXTS];
    logic stale_after     [CONTEXTS];

    always_comb begin
        for (int i = 0; i < CONTEXTS; i++) begin
            issue_open_read[i] = (granted_read[i] && want_port[i] == PORT_OPEN && want_class[i][1:0] != KIND_CLOSING)
                              || (follow_owner[i] && follow_grant[PORT_OPEN] && follow_class[1:0] != KIND_CLOSING)
                              // the pending word beside a closing refresh is the open word as that cycle holds it
                              || (follow_owner[i] && follow_pending);
            stale_after[i]     = issue_open_read[i] ? 1'b0 : (context_stale[i] || marked[i]);
        end
    end

    // a follower needs only a read of its queue's open word issued after its own acceptance, which
    // later grants of the queue do not undo
    logic queue_read [CONTEXTS];
    logic new_queue_read;

    always_comb begin
        new_queue_read = 1'b0;
        for (int j = 0; j < CONTEXTS; j++) begin
            if (issue_open_read[j] && context_queue[j] == grant_queue)
                new_queue_read = 1'b1;
        end
        for (int i = 0; i < CONTEXTS; i++) begin
            queue_read[i] = 1'b0;
            for (int j = 0; j < CONTEXTS; j++) begin
                if (issue_open_read[j] && context_queue[j] == context_queue[i])
                    queue_read[i] = 1'b1;
            end
        end
    end

    // hand-over at the end of a burst: the next burst of the queue joins the window or takes its words
    logic       ending;
    logic [2:0] next_index;
    logic [2:0] new_index;
    logic       target_new;
    logic [2:0] target_index;
    logic       join_burst;
    logic       forward;
    logic [2:0] start_index;
    logic       start_ready;
    logic       start;
    logic       keep_flight;

    assign ending     = request_last;
    assign next_index = ring_add(ring_head, 3'd1);
    assign new_index  = ring_add(ring_head, ring_count);

    always_comb begin
        target_found = 1'b0;
        target_new   = 1'b0;
        target_index = next_index;
        for (int k = CONTEXTS - 1; k >= 1; k--) begin
            logic [2:0] index;
            index = ring_add(ring_head, 3'(k));
            if (3'(k) < ring_count && context_valid[index] && context_queue[index] == context_queue[ring_head]) begin
                target_found = 1'b1;
                target_new   = 1'b0;
                target_index = index;
            end
        end
        if (!target_found && grant_valid && grant_queue == context_queue[ring_head]) begin
            target_found = 1'b1;
            target_new   = 1'b1;
            target_index = new_index;
        end
    end

    assign join_burst        = ending && target_found && target_index == next_index;
    assign forward     = ending && target_found && target_index != next_index;
    assign keep_flight = !after_valid[2];
    assign start_index = active ? next_index : ring_head;
    assign start_ready = context_valid[start_index] && !context_follow[start_index]
                      && (ring_count > (active ? 3'd1 : 3'd0))
                      && (update_valid[start_index][0] || extra_valid[start_index]);
    assign start       = (!active || (ending && !join_burst)) && start_ready;

    // counts of the starting and the target context, read by AND-OR on the index, because
    // synthesis otherwise shares one read between them and puts its address select behind start
    logic [2:0] start_cells;
    logic [2:0] target_cells;

    always_comb begin
        start_cells  = 3'd0;
        target_cells = 3'd0;
        for (int j = 0; j < CONTEXTS; j++) begin
            start_cells  = start_cells | ({3{start_index == 3'(j)}} & context_cells[j]);
            target_cells = target_cells | ({3{target_index == 3'(j)}} & context_cells[j]);
        end
    end

    // window load and update
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_valid <= 4'd0;
        end else if (start) begin
            window_valid <= {1'b0, extra_valid[start_index], update_valid[start_index]};
            window_open  <= {1'b0, extra_open[start_index], update_open[start_index]};
            window_equal <= {1'b0, extra_equal[start_index], update_equal[start_index], 1'b0};
            window_address[0] <= update_address[start_index][0];
            window_address[1] <= update_address[start_index][1];
            window_address[2] <= arrive_address[start_index];
            window_word[0]    <= update_word[start_index][0];
            window_word[1]    <= update_word[start_index][1];
            window_word[2]    <= arrive_word[start_index];
            window_used[0]    <= update_used[start_index][0];
            window_used[1]    <= update_used[start_index][1];
            window_used[2]    <= arrive_used[start_index];
        end else if (ending && !join_burst) begin
            window_valid <= 4'd0;
        end else if (active) begin
            window_valid <= after_valid;
            window_open  <= after_open;
            window_equal <= after_equal;
            for (int k = 0; k < 4; k++) begin
                window_address[k] <= after_address[k];
                window_word[k]    <= after_word[k];
                window_used[k]    <= after_used[k];
            end
        end
    end

    // burst registers
    always_ff @(posedge clk) begin
        if (start) begin
            burst_cells  <= {1'b0, start_cells} + {1'b0, context_credit[start_index]};
            burst_sent   <= 4'd0;
            offset       <= context_offset[start_index];
        end else if (join_burst) begin
            burst_cells  <= {1'b0, target_new ? grant_cells : target_cells} + {1'b0, credit_end};
            burst_sent   <= 4'd0;
            offset       <= offset_next;
        end else begin
            burst_sent   <= burst_sent + 4'(form);
            offset       <= offset_next;
        end
    end

    // ring
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ring_head  <= 3'd0;
            ring_count <= 3'd0;
            active     <= 1'b0;
        end else begin
            if (ending)
                ring_head <= next_index;
            ring_count <= ring_count + 3'(grant_valid) - 3'(ending);
            if (join_burst || start)
                active <= 1'b1;
            else if (ending)
                active <= 1'b0;
        end
    end

    // position of each context in the ring, held beside ring_head so that no path decodes it
    always_ff @(posedge clk) begin
        for (int i = 0; i < CONTEXTS; i++) begin
            if (!rst_n)
                context_age[i] <= 3'(i);
            else if (ending)
                context_age[i] <= (context_age[i] == 3'd0) ? 3'(CONTEXTS - 1) : context_age[i] - 3'd1;
        end
    end

    // context registers
    logic first_next [CONTEXTS];
    logic first_take [CONTEXTS];

    for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
        logic creating;
        logic mark;
        logic take_join;
        logic take_forward;
        logic word_load;
        logic closing_pair;

        assign creating     = grant_valid && new_index == 3'(i);
        assign mark         = marked[i];
        assign take_join    = join_burst && target_index == 3'(i);
        assign take_forward = forward && target_index == 3'(i);
        assign word_load    = take_forward || creating || ((arrive[i] || arrive_pair[i]) && !is_active[i]);

        // a closing word read into a waiting context that holds no word brings its pending successor,
        // so that both take one cycle of the open-word port; such a context cannot start before the
        // read arrives, so both words reach its held words or the window at its start
        assign closing_pair = context_grant[i][PORT_OPEN] && want_class[i][1:0] == KIND_CLOSING && !want_refresh[i]
                           && !is_active[i] && chain_held[i] == 3'd0 && !creating && !take_join && !take_forward;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                context_valid[i] <= 1'b0;
            end else begin
                if (creating)
                    context_valid[i] <= 1'b1;
                else if (ending && context_age[i] == 3'd0)
                    context_valid[i] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (creating) begin
                context_queue[i]    <= grant_queue;
                context_cells[i]    <= grant_cells;
                context_credit[i]   <= new_follow ? 3'd0 : new_credit;
                context_follow[i]   <= new_follow && !take_join && !take_forward;
                // a burst sends its first request five cycles after acceptance, a follower four, and
                // never earlier, so that it runs exactly as admission projects it; a follower's four
                // leave time to refresh the open word that its queue's running burst holds
                context_wait[i]     <= new_follow ? 2'd1 : 2'd2;
                context_fresh[i]    <= new_follow;
                context_head[i]     <= new_head;
                context_head_due[i] <= new_want && !new_granted;
            end else begin
                if (context_wait[i] != 2'd0)
                    context_wait[i] <= context_wait[i] - 2'd1;
                if (take_join || take_forward)
                    context_follow[i] <= 1'b0;
                if (granted_read[i])
                    context_head_due[i] <= 1'b0;
            end
            if (take_join || take_forward)
                context_credit[i] <= credit_end;
            if (take_forward)
                context_offset[i] <= offset_next;
            else if (creating)
                context_offset[i] <= new_offset;
        end

        // tail copy follows the packer's closes
        always_ff @(posedge clk) begin
            if (creating)
                context_tail[i] <= new_tail;
            else if (tail_update && tail_update_queue == context_queue[i])
                context_tail[i] <= tail_update_address;
        end

        // a read dropped by a forward in its issue cycle does not count
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                context_read_due[i]     <= 1'b0;
                context_read_landing[i] <= 1'b0;
            end else if (creating) begin
                context_read_due[i]     <= new_follow && !new_queue_read;
                context_read_landing[i] <= new_follow && new_queue_read;
            end else if (take_forward && !keep_flight) begin
                context_read_landing[i] <= 1'b0;
            end else begin
                context_read_due[i]     <= context_read_due[i] && !queue_read[i];
                context_read_landing[i] <= context_read_due[i] && queue_read[i];
            end
        end

        // reads in flight and freshness of the open-word copy
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                context_flight[i] <= 1'b0;
                context_stale[i]  <= 1'b0;
            end else if (take_join || take_forward) begin
                context_flight[i] <= granted_read[ring_head] && (take_join || keep_flight);
                context_stale[i]  <= stale_after[ring_head] || mark || (take_forward && !keep_flight);
            end else if (creating) begin
                context_flight[i] <= new_granted;
                context_stale[i]  <= 1'b0;
            end else begin
                context_flight[i] <= granted_read[i];
                context_stale[i]  <= stale_after[i];
            end
        end

        always_ff @(posedge clk) begin
            if (take_join || take_forward) begin
                context_flight_port[i]    <= want_port[ring_head];
                context_flight_address[i] <= want_address[ring_head];
                context_flight_refresh[i] <= want_refresh[ring_head];
            end else if (creating) begin
                context_flight_port[i]    <= new_port;
                context_flight_address[i] <= new_head;
                context_flight_refresh[i] <= 1'b0;
            end else begin
                context_flight_port[i]    <= want_port[i];
                context_flight_address[i] <= want_address[i];
                context_flight_refresh[i] <= want_refresh[i];
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                context_pair[i]     <= 1'b0;
                context_pair_due[i] <= 1'b0;
            end else if (take_join) begin
                context_pair[i]     <= follow_granted && follow_active;
                context_pair_due[i] <= 1'b0;
            end else if (creating) begin
                context_pair[i]     <= new_link_granted || (new_pending && new_grant[PORT_OPEN]);
                context_pair_due[i] <= new_want && new_pair && !new_link_granted && new_pair_port != PORT_OPEN;
            end else begin
                context_pair[i] <= pair_granted[i] || (follow_owner[i] && follow_granted && !take_forward) || closing_pair;
                if (pair_granted[i] || arrive[i])
                    context_pair_due[i] <= 1'b0;
            end
        end

        // an open second word is read only beside its head, since its class can change later
        always_ff @(posedge clk) begin
            if (follow_granted && ((take_join && follow_active) || follow_owner[i])) begin
                context_pair_address[i] <= follow_address;
                context_pair_open[i]    <= follow_port == PORT_OPEN;
            end else if (creating) begin
                context_pair_address[i] <= new_link;
                context_pair_open[i]    <= new_pair_port == PORT_OPEN;
            end else if (closing_pair) begin
                context_pair_address[i] <= context_tail[i];
                context_pair_open[i]    <= 1'b1;
            end else if (pair_granted[i]) begin
                context_pair_open[i]    <= 1'b0;
            end
        end

        // latest close of the queue since the context was created, or as the queue state knew it
        // a grant that joins the ending burst of its queue takes that burst's record, because the
        // state it read is written back only in the next cycle, and its record can name a word that
        // was released and allocated again to the queue
        logic close_here;

        assign close_here = tail_update && tail_update_queue == (creating ? grant_queue : context_queue[i]);

        // waiting close of the queue and its old word, as the packer holds them
        logic waits_queue;
        logic issued;

        assign waits_queue = creating ? query_waits : context_waits[i];
        assign issued      = close_issue && close_issue_queue == (creating ? grant_queue : context_queue[i]);

        always_ff @(posedge clk) begin
            if (!rst_n)
                context_waits[i] <= 1'b0;
            else
                context_waits[i] <= (close_here && tail_update_waits) || (waits_queue && !issued);
        end

        always_ff @(posedge clk) begin
            if (close_here)
                context_closing[i] <= tail_update_previous;
            else if (creating)
                context_closing[i] <= query_closing;
        end

        // first close of the queue since the context's last read of the open-word port, which is the
        // close of the word that read returned as open; a burst that joins or takes over the words of
        // the ending burst takes its record with them
        logic first_reset;

        assign first_reset   = creating || context_grant[i][PORT_OPEN] || (follow_owner[i] && follow_grant[PORT_OPEN]);
        assign first_next[i] = first_reset ? close_here : (context_first_close[i] || close_here);
        assign first_take[i] = close_here && (first_reset || !context_first_close[i]);

        always_ff @(posedge clk) begin
            if (!rst_n)
                context_first_close[i] <= 1'b0;
            else
                context_first_close[i] <= (take_join || take_forward) ? first_next[ring_head] : first_next[i];
        end

        always_ff @(posedge clk) begin
            if ((take_join || take_forward) ? first_take[ring_head] : first_take[i]) begin
                context_first_word[i] <= tail_update_previous;
                context_first_link[i] <= tail_update_address;
                context_first_used[i] <= tail_update_used;
            end else if (take_join || take_forward) begin
                context_first_word[i] <= context_first_word[ring_head];
                context_first_link[i] <= context_first_link[ring_head];
                context_first_used[i] <= context_first_used[ring_head];
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                context_close_seen[i]  <= 1'b0;
                context_close_known[i] <= 1'b0;
            end else if (close_here) begin
                context_close_seen[i]  <= 1'b1;
                context_close_known[i] <= 1'b1;
                context_close_word[i]  <= tail_update_previous;
                context_close_link[i]  <= tail_update_address;
            end else if (creating && (take_join || take_forward)) begin
                context_close_seen[i]  <= context_close_seen[ring_head];
                context_close_known[i] <= context_close_known[ring_head];
                context_close_word[i]  <= context_close_word[ring_head];
                context_close_link[i]  <= context_close_link[ring_head];
            end else if (creating) begin
                context_close_seen[i]  <= record_valid && record_queue == grant_queue;
                context_close_known[i] <= (record_valid && record_queue == grant_queue) || (delayed_valid && delayed_queue == grant_queue)
                                       || state_now[25];
                if (record_valid && record_queue == grant_queue) begin
                    context_close_word[i] <= record_word;
                    context_close_link[i] <= record_link;
                end else if (delayed_valid && delayed_queue == grant_queue) begin
                    context_close_word[i] <= delayed_word;
                    context_close_link[i] <= delayed_link;
                end else begin
                    context_close_word[i] <= state_now[36:26];
                    context_close_link[i] <= state_now[24:14];
                end
            end else if ((take_join || take_forward) && !context_close_seen[i]) begin
                context_close_seen[i]  <= context_close_seen[ring_head];
                context_close_known[i] <= context_close_known[ring_head];
                context_close_word[i]  <= context_close_word[ring_head];
                context_close_link[i]  <= context_close_link[ring_head];
            end
        end

        // close of the open word that the context holds as its youngest word, kept until a word
        // arrives, so that a refresh after later closes of the queue still reads the word behind it;
        // a burst that joins or takes over the words of the ending burst takes its record with them
        assign copy_close[i] = close_here && chain_copy[i] && tail_update_previous == chain_copy_address[i];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                context_copy_known[i] <= 1'b0;
            end else if (take_join || take_forward) begin
                context_copy_known[i] <= !arrive[ring_head] && (copy_close[ring_head] || context_copy_known[ring_head]);
                context_copy_word[i]  <= copy_close[ring_head] ? tail_update_previous : context_copy_word[ring_head];
                context_copy_link[i]  <= copy_close[ring_head] ? tail_update_address : context_copy_link[ring_head];
            end else if (creating || arrive[i]) begin
                context_copy_known[i] <= 1'b0;
            end else if (copy_close[i]) begin
                context_copy_known[i] <= 1'b1;
                context_copy_word[i]  <= tail_update_previous;
                context_copy_link[i]  <= tail_update_address;
            end
        end

        // held words of a context that has not started
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                context_word_valid[i] <= 2'b00;
            end else if (take_forward) begin
                context_word_valid[i] <= after_valid[1:0];
            end else if (creating) begin
                context_word_valid[i] <= 2'b00;
            end else if ((arrive[i] || arrive_pair[i]) && !is_active[i]) begin
                context_word_valid[i] <= update_valid[i];
            end
        end

        logic gclk_word;

        clock_gate u_gate_word (
            .clk         (clk),
            .enable      (take_forward || (word_load && !creating)),
            .test_enable (scan_en),
            .gated_clk   (gclk_word)
        );

        logic [1:0]   held_open;
        logic [10:0]  held_address [2];
        logic [127:0] held_word    [2];
        logic         held_equal;

        always_ff @(posedge gclk_word) begin
            if (take_forward) begin
                held_open       <= after_open[1:0];
                held_address[0] <= after_address[0];
                held_address[1] <= after_address[1];
                held_word[0]    <= after_word[0];
                held_word[1]    <= after_word[1];
                held_equal      <= after_equal[1];
            end else begin
                held_open       <= update_open[i];
                held_address[0] <= update_address[i][0];
                held_address[1] <= update_address[i][1];
                held_word[0]    <= update_word[i][0];
                held_word[1]    <= update_word[i][1];
                held_equal      <= update_equal[i];
            end
        end

        assign context_word_open[i]       = held_open;
        assign context_word_address[i][0] = held_address[0];
        assign context_word_address[i][1] = held_address[1];
        assign context_word[i][0]         = held_word[0];
        assign context_word[i][1]         = held_word[1];
        assign context_word_equal[i]      = held_equal;
    end

    // admission, formed for each outcome of the offset loop and selected by it at the end
    logic [4:0] owed;
    logic [4:0] horizon;
    logic [3:0] new_burst;
    logic       taken_follow;
    logic [2:0] taken_credit;
    logic [3:0] end_unsent;
    logic [3:0] end_credit_empty;
    logic [4:0] owed_case    [4];
    logic [4:0] horizon_case [4];
    logic       ready_case   [4];
    logic [1:0] outcome;

    function automatic logic [9:0] account(input logic [4:0] owed_now, input logic [4:0] horizon_now,
                                           input logic sent, input logic [3:0] unsent_now,
                                           input logic grant_now, input logic follow_now,
                                           input logic [3:0] burst_now, input logic [4:0] bound_now);
        logic       expected_now;
        logic [4:0] owed_after;
        logic [5:0] base;
        logic [5:0] floor;
        logic [4:0] pass;
        logic [4:0] horizon_after;
        expected_now = owed_now != 5'd0 && horizon_now == owed_now;
        owed_after   = owed_now - 5'(sent) - {1'b0, unsent_now} + (grant_now ? {1'b0, burst_now} : 5'd0);
        base  = (expected_now && !sent) ? {1'b0, horizon_now}
                                        : ((horizon_now != 5'd0) ? {1'b0, horizon_now} - 6'd1 : 6'd0);
        base  = (base > {2'd0, unsent_now}) ? base - {2'd0, unsent_now} : 6'd0;
        floor = {1'b0, owed_now} - 6'(sent) - {2'd0, unsent_now};
        pass  = (base < floor) ? floor[4:0] : base[4:0];
        if (pass < bound_now)
            pass = bound_now;
        horizon_after = pass;
        if (grant_now)
            horizon_after = ((pass < 5'd2 && !follow_now) ? 5'd2 : ((pass < 5'd1) ? 5'd1 : pass)) + {1'b0, burst_now};
        return {owed_after, horizon_after};
    endfunction

    // a grant behind a burst of its own queue starts right after it, and only an empty answer hands it
    // credit, at most one cell more than the answer leaves unsent
    assign new_burst          = {1'b0, grant_cells} + (new_follow ? 4'd1 : {1'b0, new_credit});

    // a burst taken two cycles ago, other than a follower, cannot start before its fifth cycle, so its
    // count bounds the horizon from below when a burst ahead of it ends short
    logic [4:0] start_bound;

    always_ff @(posedge clk) begin
        if (!rst_n)
            start_bound <= 5'd0;
        else
            start_bound <= (grant_valid && !new_follow) ? {1'b0, new_burst} + 5'd1 : 5'd0;
    end

    assign end_unsent       = burst_cells - burst_sent - 4'd1;
    assign end_credit_empty = target_found ? {1'b0, empty_credit} : 4'd0;

    // burst of a grant taken at this edge, at its full cell count; the running burst of its queue
    // makes it a follower only if that burst goes on past this cycle
    logic taken_head_same;

    always_comb begin
        taken_follow = grant_valid && grant_queue == gnt_data[8:2];
        for (int i = 0; i < CONTEXTS; i++) begin
            if (context_valid[i] && context_queue[i] == gnt_data[8:2] && !(active && context_age[i] == 3'd0))
                taken_follow = 1'b1;
        end
    end

    assign taken_head_same = active && context_queue[ring_head] == gnt_data[8:2];
    assign taken_credit    = (table_write && table_queue == gnt_data[8:2]) ? table_credit : credit_table[gnt_data[8:2]];

    // outcomes: no request, a request that goes on, a last request with slots, an empty last request;
    // the grant taken at this edge arrives late in the cycle, so every bound is formed from registers for
    // each cell count and credit it can carry, and the port only selects among them
    logic [3:0] fit_follow [4];
    logic [3:0] fit_head   [4];
    logic [7:0] fit_credit [4][4];
    logic       idle_case  [4];
    logic       room_case  [4][2];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic       sent;
            logic       last;
            logic [3:0] unsent_case;
            logic [3:0] credit_case;
            logic [3:0] burst_case;
            logic [3:0] head_credit;
            logic [4:0] start_follow;
            logic [4:0] start_other;
            sent        = k != 0;
            last        = k >= 2;
            credit_case = (k == 3) ? end_credit_empty : 4'd0;
            // a waiting follower was projected with one cell of credit and takes the credit it gets;
            // a follower granted in this cycle takes the credit at once
            unsent_case = last ? end_unsent + ((target_found && !target_new) ? 4'd1 - credit_case : 4'd0) : 4'd0;
            burst_case  = (last && target_new) ? {1'b0, grant_cells} + credit_case : new_burst;
            {owed_case[k], horizon_case[k]} = account(owed, horizon, sent, unsent_case, grant_valid, new_follow, burst_case, start_bound);
            head_credit  = (k == 3) ? {1'b0, empty_credit} : 4'd0;
            start_follow = (horizon_case[k] < 5'd2) ? 5'd2 : horizon_case[k];
            start_other  = (horizon_case[k] < 5'd3) ? 5'd3 : horizon_case[k];
            for (int c = 0; c < 4; c++) begin
                fit_follow[k][c] = start_follow + 5'(c) + 5'd2 <= 5'd5;
                fit_head[k][c]   = start_other + 5'(c) + 5'd1 + {1'b0, head_credit} <= 5'd5;
                for (int r = 0; r < 8; r++)
                    fit_credit[k][c][r] = start_other + 5'(c) + 5'd1 + 5'(r) <= 5'd5;
            end
            idle_case[k]    = horizon_case[k] <= 5'd5;
            room_case[k][0] = (ring_count + 3'(grant_valid) - 3'(last)) < 3'(CONTEXTS);
            room_case[k][1] = (ring_count + 3'(grant_valid) + 3'd1 - 3'(last)) < 3'(CONTEXTS);
        end
    end

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic last;
            logic follow_case;
            logic fit;
            last        = k >= 2;
            follow_case = taken_follow || (taken_head_same && !last);
            if (follow_case)
                fit = fit_follow[k][gnt_data[1:0]];
            else if (taken_head_same)
                fit = fit_head[k][gnt_data[1:0]];
            else
                fit = fit_credit[k][gnt_data[1:0]][taken_credit];
            ready_case[k] = enable && (granted ? (fit && room_case[k][1]) : (idle_case[k] && room_case[k][0]));
        end
    end

    assign outcome = !form ? 2'd0 : (!request_last ? 2'd1 : ((taken != 3'd0) ? 2'd2 : 2'd3));

    // the outcome selects by an AND-OR, so that synthesis does not share the accounts behind it
    logic [4:0] owed_select;
    logic [4:0] horizon_select;
    logic       ready_select;

    always_comb begin
        owed_select    = 5'd0;
        horizon_select = 5'd0;
        ready_select   = 1'b0;
        for (int k = 0; k < 4; k++) begin
            owed_select    = owed_select | ({5{outcome == 2'(k)}} & owed_case[k]);
            horizon_select = horizon_select | ({5{outcome == 2'(k)}} & horizon_case[k]);
            ready_select   = ready_select | (outcome == 2'(k) && ready_case[k]);
        end
    end

    // lead of each context in the cycle after this one, formed for each outcome of the offset loop from
    // the state that the outcome leaves, and registered; the outcome selects by an AND-OR, so that
    // synthesis does not share the sums behind it
    logic [3:0] lead_case [4][CONTEXTS];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic       ending_case;
            logic [2:0] credit_case;
            logic       join_case;
            logic       start_case;
            logic       active_case;
            logic [3:0] remaining_case;
            logic [2:0] count_case;
            logic [2:0] age_case    [CONTEXTS];
            logic       waiting     [CONTEXTS];
            logic [4:0] weight_case [CONTEXTS];
            logic [1:0] wait_case   [CONTEXTS];
            ending_case   = k >= 2;
            credit_case   = (k == 3) ? empty_credit : 3'd0;
            join_case     = ending_case && target_found && target_index == next_index;
            start_case    = (!active || (ending_case && !join_case)) && start_ready;
            active_case   = join_case || start_case || (active && !ending_case);
            if (start_case)
                remaining_case = {1'b0, start_cells} + {1'b0, context_credit[start_index]};
            else if (join_case)
                remaining_case = {1'b0, target_new ? grant_cells : target_cells} + {1'b0, credit_case};
            else
                remaining_case = burst_cells - burst_sent - 4'(k != 0);
            count_case = ring_count + 3'(grant_valid) - 3'(ending_case);
            for (int j = 0; j < CONTEXTS; j++) begin
                logic creating_case;
                logic taking_case;
                creating_case = grant_valid && new_index == 3'(j);
                taking_case   = ending_case && target_found && target_index == 3'(j);
                if (ending_case)
                    age_case[j] = (context_age[j] == 3'd0) ? 3'(CONTEXTS - 1) : context_age[j] - 3'd1;
                else
                    age_case[j] = context_age[j];
                waiting[j]     = age_case[j] < count_case && !(active_case && age_case[j] == 3'd0);
                weight_case[j] = {2'd0, creating_case ? grant_cells : context_cells[j]}
                               + {2'd0, taking_case ? credit_case : (creating_case ? (new_follow ? 3'd0 : new_credit) : context_credit[j])};
                if (creating_case)
                    wait_case[j] = new_follow ? 2'd1 : 2'd2;
                else
                    wait_case[j] = (context_wait[j] != 2'd0) ? context_wait[j] - 2'd1 : 2'd0;
            end
            // each sum is a balanced tree and wraps at 32 as a running sum would
            for (int i = 0; i < CONTEXTS; i++) begin
                logic [4:0] term [CONTEXTS];
                logic [4:0] sum;
                for (int j = 0; j < CONTEXTS; j++)
                    term[j] = (age_case[j] < age_case[i] && waiting[j]) ? weight_case[j] : 5'd0;
                sum = ((active_case ? {1'b0, remaining_case} : 5'd0) + (term[0] + term[1]))
                    + ((term[2] + term[3]) + (term[4] + term[5]));
                lead_case[k][i] = 4'd15;
                if (waiting[i]) begin
                    lead_case[k][i] = (sum > 5'd15) ? 4'd15 : sum[3:0];
                    if (lead_case[k][i] < {2'd0, wait_case[i]} + 4'd1)
                        lead_case[k][i] = {2'd0, wait_case[i]} + 4'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < CONTEXTS; i++) begin
            if (!rst_n)
                lead[i] <= 4'd15;
            else
                lead[i] <= ({4{outcome == 2'd0}} & lead_case[0][i]) | ({4{outcome == 2'd1}} & lead_case[1][i])
                         | ({4{outcome == 2'd2}} & lead_case[2][i]) | ({4{outcome == 2'd3}} & lead_case[3][i]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owed      <= 5'd0;
            horizon   <= 5'd0;
            gnt_ready <= 1'b0;
        end else begin
            owed      <= owed_select;
            horizon   <= horizon_select;
            gnt_ready <= ready_select;
        end
    end

endmodule
