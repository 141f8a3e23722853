module voq_unpacker #(
    parameter int BANKS = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 enable,
    input  logic                 gnt_valid,
    output logic                 gnt_ready,
    input  logic [8:0]           gnt_data,
    output logic                 state_read_enable,
    output logic [6:0]           state_read_queue,
    // bits 63:30 of the state word are spare
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]          state_read_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                 state_write_enable,
    output logic [6:0]           state_write_queue,
    output logic [63:0]          state_write_data,
    output logic                 open_request,
    output logic [1:0]           open_kind,
    output logic [6:0]           open_queue,
    output logic                 open_entry,
    input  logic [127:0]         open_word,
    input  logic [10:0]          open_address,
    input  logic                 open_last,
    output logic [6:0]           query_queue,
    input  logic [10:0]          query_tail,
    input  logic [10:0]          query_head_next,
    input  logic [1:0]           close_valid,
    input  logic [13:0]          close_queue,
    input  logic [21:0]          close_address,
    output logic [BANKS-1:0]     read_enable,
    output logic [8*BANKS-1:0]   read_row,
    input  logic [128*BANKS-1:0] read_word,
    output logic [2:0]           read_bank,
    output logic                 release_0,
    output logic [10:0]          release_address_0,
    output logic                 release_1,
    output logic [10:0]          release_address_1,
    output logic                 out_valid,
    output logic [143:0]         out_data,
    input  logic                 out_ready,
    output logic                 grant_accepted,
    output logic                 empty_answered
);

    localparam logic [1:0] KIND_OPEN    = 2'd0;
    localparam logic [1:0] KIND_CLOSING = 2'd1;
    localparam logic [1:0] KIND_PENDING = 2'd2;
    localparam logic [1:0] KIND_BANK    = 2'd3;

    localparam logic [1:0] NEXT_UNKNOWN = 2'd0;
    localparam logic [1:0] NEXT_VALID   = 2'd1;
    localparam logic [1:0] NEXT_TAGS    = 2'd2;

    function automatic logic [2:0] used_slots(input logic [3:0] ends);
        logic [2:0] result;
        result = 3'd0;
        for (int i = 0; i < 4; i++) begin
            if (ends[i])
                result = 3'(i + 1);
        end
        return result;
    endfunction

    // window of the running burst, and the head words of the next one
    logic         window_valid [0:3];
    logic         window_last  [0:3];
    logic [10:0]  window_address [0:3];
    logic [127:0] window_word  [0:3];
    logic         window_equal [0:3];
    logic         head_valid   [0:1];
    logic         head_last    [0:1];
    logic [10:0]  head_address [0:1];
    logic [127:0] head_word    [0:1];
    logic         head_equal   [0:1];

    // running burst
    logic        active;
    logic [6:0]  active_queue;
    logic [3:0]  active_cells;
    logic [3:0]  active_sent;
    logic [3:0]  active_filled;
    logic        active_generation;
    logic [2:0]  offset;
    logic [2:0]  last_credit;

    // next burst
    logic        waiting;
    logic [6:0]  waiting_queue;
    logic [2:0]  waiting_cells;
    logic        waiting_join;
    logic        waiting_fetched;
    logic        waiting_refreshed;
    logic        waiting_due;
    logic        waiting_generation;
    logic [10:0] waiting_head;
    logic [2:0]  waiting_offset;
    logic [10:0] waiting_next;
    logic [1:0]  waiting_next_kind;
    logic [2:0]  waiting_credit;

    // grant input and admission
    logic       granted;
    logic       grant_valid;
    logic [6:0] grant_queue;
    logic [2:0] grant_cells;
    logic       grant_join;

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

    assign grant_join        = active && grant_queue == active_queue;
    assign state_read_enable = grant_valid && !grant_join;
    assign state_read_queue  = grant_queue;

    // head of the next burst, from the state macro in its first cycle
    logic [10:0] record_head;
    logic [10:0] record_next;
    logic [1:0]  record_next_kind;

    assign record_head      = waiting_due ? state_read_data[10:0]  : waiting_head;
    assign record_next      = waiting_due ? state_read_data[24:14] : waiting_next;
    assign record_next_kind = waiting_due ? state_read_data[26:25] : waiting_next_kind;

    // reads in flight, slot a and slot b
    logic        flight_a;
    logic        flight_a_generation;
    logic        flight_a_open;
    logic [10:0] flight_a_address;
    logic        flight_a_refresh;
    logic        flight_a_second;
    logic        flight_b;
    logic        flight_b_generation;
    logic        flight_b_open;
    logic [10:0] flight_b_address;

    logic [127:0] arrive_a_word;
    logic [10:0]  arrive_a_address;
    logic         arrive_a_last;
    logic [127:0] arrive_b_word;
    logic [10:0]  arrive_b_address;
    logic         arrive_b_last;

    always_comb begin
        arrive_a_word = open_word;
        arrive_b_word = open_word;
        for (int b = 0; b < BANKS; b++) begin
            if (!flight_a_open && flight_a_address[10:8] == 3'(b))
                arrive_a_word = read_word[128*b +: 128];
            if (!flight_b_open && flight_b_address[10:8] == 3'(b))
                arrive_b_word = read_word[128*b +: 128];
        end
    end

    assign arrive_a_address = flight_a_open ? open_address : flight_a_address;
    assign arrive_a_last    = flight_a_open && open_last;
    assign arrive_b_address = flight_b_open ? open_address : flight_b_address;
    assign arrive_b_last    = flight_b_open && open_last;

    // window occupancy and youngest words
    logic [2:0] window_count;
    logic       youngest_valid;
    logic       youngest_last;
    logic [10:0] youngest_link;
    logic [10:0] youngest_address;

    always_comb begin
        window_count     = 3'd0;
        youngest_valid   = 1'b0;
        youngest_last    = 1'b0;
        youngest_link    = window_word[0][127:117];
        youngest_address = window_address[0];
        for (int i = 0; i < 4; i++) begin
            if (window_valid[i]) begin
                window_count     = 3'(i + 1);
                youngest_valid   = 1'b1;
                youngest_last    = window_last[i];
                youngest_link    = window_word[i][127:117];
                youngest_address = window_address[i];
            end
        end
    end

    logic active_arrival;
    logic refresh_arrival;
    logic waiting_arrival_a;
    logic waiting_arrival_b;

    assign active_arrival    = flight_a && !flight_a_refresh && flight_a_generation == active_generation && active;
    assign refresh_arrival   = flight_a && flight_a_refresh && flight_a_generation == active_generation;
    assign waiting_arrival_a = flight_a && waiting && !waiting_join && flight_a_generation == waiting_generation;
    assign waiting_arrival_b = flight_b && waiting && !waiting_join && flight_b_generation == waiting_generation;

    // read issue, the next burst's head first, then the running burst's link chase
    logic        fetch_head;
    logic        chase_active;
    logic        refresh_active;
    logic        chase_waiting;
    logic [10:0] chase_address;
    logic        chase_last;
    logic [3:0]  remaining;

    assign remaining  = active_cells - active_sent;
    assign fetch_head = waiting && !waiting_join && !waiting_fetched;

    always_comb begin
        chase_address = youngest_link;
        chase_last    = youngest_last || !youngest_valid;
        if (active_arrival || refresh_arrival) begin
            chase_address = arrive_a_word[127:117];
            chase_last    = arrive_a_last;
        end
    end

    assign chase_active = !fetch_head && active && !chase_last
                       && ({1'b0, window_count} + 4'(active_arrival) <= 4'd3)
                       && (({1'b0, window_count} + 4'(active_arrival) <= remaining) || (waiting && waiting_join));

    assign refresh_active = !fetch_head && waiting && waiting_join && !waiting_refreshed
                         && !flight_a && youngest_valid && youngest_last;

    // link chase of the next burst while no burst runs
    logic        waiting_youngest;
    logic        waiting_youngest_last;
    logic [10:0] waiting_youngest_link;

    always_comb begin
        waiting_youngest      = 1'b0;
        waiting_youngest_last = 1'b1;
        waiting_youngest_link = head_word[0][127:117];
        if (head_valid[0]) begin
            waiting_youngest      = 1'b1;
            waiting_youngest_last = head_last[0];
            waiting_youngest_link = head_word[0][127:117];
        end
        if (head_valid[1]) begin
            waiting_youngest      = 1'b1;
            waiting_youngest_last = head_last[1];
            waiting_youngest_link = head_word[1][127:117];
        end
        if (waiting_arrival_a) begin
            waiting_youngest      = 1'b1;
            waiting_youngest_last = arrive_a_last;
            waiting_youngest_link = arrive_a_word[127:117];
        end
        if (waiting_arrival_b) begin
            waiting_youngest      = 1'b1;
            waiting_youngest_last = arrive_b_last;
            waiting_youngest_link = arrive_b_word[127:117];
        end
    end

    assign chase_waiting = !fetch_head && !active && waiting && !waiting_join && waiting_fetched
                        && waiting_youngest && !waiting_youngest_last && !(flight_a && !waiting_arrival_a);

    // address classification against the tail and the close queue
    assign query_queue = (fetch_head || !active) ? waiting_queue : active_queue;

    function automatic logic [2:0] classify(input logic [10:0] address, input logic [6:0] queue,
                                            input logic [10:0] tail, input logic [1:0] cq_valid,
                                            input logic [13:0] cq_queue, input logic [21:0] cq_address);
        logic [1:0] kind;
        logic       entry;
        kind  = KIND_BANK;
        entry = 1'b0;
        if (address == tail) begin
            kind = KIND_OPEN;
            for (int k = 0; k < 2; k++) begin
                if (cq_valid[k] && cq_queue[7*k +: 7] == queue) begin
                    kind  = KIND_PENDING;
                    entry = 1'(k);
                end
            end
        end else begin
            for (int k = 0; k < 2; k++) begin
                if (cq_valid[k] && cq_address[11*k +: 11] == address) begin
                    kind  = KIND_CLOSING;
                    entry = 1'(k);
                end
            end
        end
        return {entry, kind};
    endfunction

    logic [10:0] first_address;
    logic [10:0] second_address;
    logic        second_known;
    logic [2:0]  first_class;
    logic [2:0]  second_class;
    logic        issue_a;
    logic        issue_b;
    logic        issue_a_refresh;

    always_comb begin
        first_address = record_head;
        if (refresh_active)
            first_address = youngest_address;
        else if (chase_active)
            first_address = chase_address;
        else if (chase_waiting)
            first_address = waiting_youngest_link;
    end

    assign second_address = (record_next_kind == NEXT_VALID) ? record_next : query_head_next;
    assign second_known   = record_next_kind != NEXT_UNKNOWN;
    assign first_class    = classify(first_address, query_queue, query_tail, close_valid, close_queue, close_address);
    assign second_class   = classify(second_address, query_queue, query_tail, close_valid, close_queue, close_address);

    assign issue_a         = fetch_head || chase_active || refresh_active || chase_waiting;
    assign issue_a_refresh = !fetch_head && refresh_active;

    // the second head word is read with the first when they need neither the same bank nor both the open port
    always_comb begin
        issue_b = fetch_head && second_known && first_class[1:0] != KIND_OPEN && first_class[1:0] != KIND_PENDING;
        if (first_class[1:0] != KIND_BANK && second_class[1:0] != KIND_BANK)
            issue_b = 1'b0;
        if (first_class[1:0] == KIND_BANK && second_class[1:0] == KIND_BANK && first_address[10:8] == second_address[10:8])
            issue_b = 1'b0;
    end

    always_comb begin
        open_request = 1'b0;
        open_kind    = KIND_OPEN;
        open_entry   = 1'b0;
        if (issue_a && first_class[1:0] != KIND_BANK) begin
            open_request = 1'b1;
            open_kind    = first_class[1:0];
            open_entry   = first_class[2];
        end else if (issue_b && second_class[1:0] != KIND_BANK) begin
            open_request = 1'b1;
            open_kind    = second_class[1:0];
            open_entry   = second_class[2];
        end
    end

    assign open_queue = query_queue;

    always_comb begin
        read_enable = '0;
        read_row    = '0;
        for (int b = 0; b < BANKS; b++) begin
            if (issue_a && first_class[1:0] == KIND_BANK && first_address[10:8] == 3'(b)) begin
                read_enable[b]      = 1'b1;
                read_row[8*b +: 8]  = first_address[7:0];
            end
            if (issue_b && second_class[1:0] == KIND_BANK && second_address[10:8] == 3'(b)) begin
                read_enable[b]      = 1'b1;
                read_row[8*b +: 8]  = second_address[7:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue_a)
            read_bank <= first_address[10:8];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flight_a <= 1'b0;
            flight_b <= 1'b0;
        end else begin
            flight_a <= issue_a;
            flight_b <= issue_b;
        end
    end

    always_ff @(posedge clk) begin
        flight_a_generation <= (fetch_head || chase_waiting) ? waiting_generation : active_generation;
        flight_a_open       <= first_class[1:0] != KIND_BANK;
        flight_a_address    <= first_address;
        flight_a_refresh    <= issue_a_refresh;
        flight_a_second     <= !fetch_head;
        flight_b_generation <= waiting_generation;
        flight_b_open       <= second_class[1:0] != KIND_BANK;
        flight_b_address    <= second_address;
    end

    // request formation, one cycle from the registered offset back to the offset
    logic [2:0]   used_0;
    logic [2:0]   used_1;
    logic         exhausted;
    logic         in_first   [0:3];
    logic         slot_valid [0:3];
    logic         slot_end   [0:3];
    logic [23:0]  slot_data  [0:3];
    logic [3:0]   taken;
    logic         stopped_short;
    logic         can_form;
    logic         form;
    logic         skip;
    logic         stall_for_word;
    logic         request_last;
    logic         drained;
    logic [3:0]   position_end;
    logic [1:0]   shift;
    logic [2:0]   offset_next;

    assign used_0    = used_slots(window_word[0][116:113]);
    assign used_1    = used_slots(window_word[1][116:113]);
    assign exhausted = offset >= used_0;
    assign can_form  = active && window_valid[0] && out_ready;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            logic [3:0] index;
            logic [3:0] second_index;
            index         = {1'b0, offset} + 4'(j);
            second_index  = index - {1'b0, used_0};
            in_first[j]   = index < {1'b0, used_0};
            slot_valid[j] = in_first[j] || (window_valid[1] && second_index < {1'b0, used_1});
            slot_end[j]   = in_first[j] ? window_word[0][7'd113 + 7'(index[1:0])] : window_word[1][7'd113 + 7'(second_index[1:0])];
            slot_data[j]  = in_first[j] ? window_word[0][24*index[1:0] +: 24] : window_word[1][24*second_index[1:0] +: 24];
        end
    end

    // cell fit, slot fit and header rule
    always_comb begin
        logic       open_run;
        logic       first_descriptor;
        logic [2:0] start;
        logic [10:0] sum;
        open_run         = 1'b1;
        first_descriptor = 1'b1;
        start            = 3'd0;
        sum              = 11'd0;
        taken            = 4'd0;
        stopped_short    = 1'b0;
        for (int j = 0; j < 4; j++) begin
            if (open_run) begin
                if (!slot_valid[j]) begin
                    open_run      = 1'b0;
                    stopped_short = 1'b1;
                end else if (slot_end[j]) begin
                    if (!first_descriptor
                        && ((sum + {2'd0, slot_data[j][23:15]} > 11'd256)
                            || (start == 3'(j) && !in_first[j] && !window_equal[1]))) begin
                        open_run = 1'b0;
                    end else begin
                        taken            = 4'(j + 1);
                        sum              = sum + {2'd0, slot_data[j][23:15]};
                        first_descriptor = 1'b0;
                        start            = 3'(j + 1);
                    end
                end
            end
        end
    end

    assign stall_for_word = stopped_short && !window_valid[1] && !window_last[0];
    assign skip           = can_form && exhausted && !window_last[0];
    assign form           = can_form && !(exhausted && !window_last[0]) && !(!exhausted && stall_for_word);
    assign position_end   = {1'b0, offset} + (exhausted ? 4'd0 : taken);

    always_comb begin
        logic [3:0] into_second;
        into_second = position_end - {1'b0, used_0};
        shift       = 2'd0;
        offset_next = offset;
        drained     = 1'b0;
        if (skip) begin
            shift       = 2'd1;
            offset_next = 3'd0;
        end else if (form) begin
            if (exhausted) begin
                drained = 1'b1;
            end else if (position_end < {1'b0, used_0}) begin
                offset_next = position_end[2:0];
            end else if (window_last[0]) begin
                offset_next = used_0;
                drained     = 1'b1;
            end else if (window_valid[1] && into_second >= {1'b0, used_1}) begin
                if (window_last[1]) begin
                    shift       = 2'd1;
                    offset_next = used_1;
                    drained     = 1'b1;
                end else begin
                    shift       = 2'd2;
                    offset_next = 3'd0;
                end
            end else begin
                shift       = 2'd1;
                offset_next = into_second[2:0];
            end
        end
    end

    assign request_last = form && (drained || (active_sent + 4'd1 == active_cells));

    // request word
    always_comb begin
        logic [3:0] slot_ends;
        out_data  = 144'd0;
        slot_ends = 4'd0;
        for (int j = 0; j < 4; j++) begin
            if (4'(j) < taken && !exhausted) begin
                out_data[24*j +: 24] = slot_data[j];
                slot_ends[j]         = slot_end[j];
            end
        end
        out_data[112:96]  = window_word[0][112:96];
        out_data[119:113] = active_queue;
        out_data[122:120] = exhausted ? 3'd0 : taken[2:0];
        out_data[126:123] = slot_ends;
        out_data[131]     = request_last;
    end

    assign out_valid      = form;
    assign empty_answered = form && exhausted;

    // word release
    assign release_0         = shift != 2'd0;
    assign release_address_0 = window_address[0];
    assign release_1         = shift == 2'd2;
    assign release_address_1 = window_address[1];

    // burst end, state write-back
    logic [3:0]  filled_next;
    logic [3:0]  unfilled;
    logic [2:0]  credit_end;
    logic        after_valid;
    logic        after_last;
    logic [10:0] after_address;
    logic [10:0] after_link;
    logic [10:0] after_head;
    logic [1:0]  after_kind;

    assign filled_next = active_filled + 4'(form && !exhausted);
    assign unfilled    = active_cells - filled_next;
    assign credit_end  = (unfilled > 4'd4) ? 3'd4 : unfilled[2:0];

    always_comb begin
        after_valid   = window_valid[shift];
        after_last    = window_last[shift];
        after_address = window_address[shift];
        after_link    = window_word[shift][127:117];
        after_head    = after_valid ? after_address : window_word[shift - 2'd1][127:117];
        if (!after_valid)
            after_kind = NEXT_UNKNOWN;
        else if (after_last)
            after_kind = NEXT_TAGS;
        else
            after_kind = NEXT_VALID;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            state_write_enable <= 1'b0;
        else
            state_write_enable <= request_last;
    end

    always_ff @(posedge clk) begin
        if (request_last) begin
            state_write_queue <= active_queue;
            state_write_data  <= {34'd0, credit_end, after_kind, after_link, offset_next, after_head};
        end
    end

    // burst hand-over
    logic active_free;
    logic start_join;
    logic start_new;
    logic waiting_ready_head;

    assign active_free        = !active || request_last;
    assign waiting_ready_head = head_valid[0] || (waiting_arrival_a && !flight_a_second);
    assign start_join         = waiting && waiting_join && active_free && (waiting_refreshed || !(youngest_valid && youngest_last));
    assign start_new          = waiting && !waiting_join && waiting_fetched && active_free && waiting_ready_head;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active            <= 1'b0;
            active_generation <= 1'b0;
            last_credit       <= 3'd0;
        end else begin
            if (request_last)
                last_credit <= credit_end;
            if (start_new) begin
                active            <= 1'b1;
                active_generation <= waiting_generation;
            end else if (start_join) begin
                active <= 1'b1;
            end else if (request_last) begin
                active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start_new) begin
            active_queue  <= waiting_queue;
            active_cells  <= {1'b0, waiting_cells} + {1'b0, waiting_credit};
            active_sent   <= 4'd0;
            active_filled <= 4'd0;
            offset        <= waiting_offset;
        end else if (start_join) begin
            active_cells  <= {1'b0, waiting_cells} + {1'b0, request_last ? credit_end : last_credit};
            active_sent   <= 4'd0;
            active_filled <= 4'd0;
            offset        <= offset_next;
        end else begin
            active_sent   <= active_sent + 4'(form);
            active_filled <= filled_next;
            offset        <= offset_next;
        end
    end

    // waiting grant record
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiting     <= 1'b0;
            waiting_due <= 1'b0;
        end else begin
            if (grant_valid)
                waiting <= 1'b1;
            else if (start_new || start_join)
                waiting <= 1'b0;
            waiting_due <= grant_valid && !grant_join;
        end
    end

    always_ff @(posedge clk) begin
        if (grant_valid) begin
            waiting_queue      <= grant_queue;
            waiting_cells      <= grant_cells;
            waiting_join       <= grant_join;
            waiting_fetched    <= 1'b0;
            waiting_refreshed  <= 1'b0;
            waiting_generation <= !active_generation;
        end else begin
            if (fetch_head)
                waiting_fetched <= 1'b1;
            if (refresh_active)
                waiting_refreshed <= 1'b1;
        end
        if (waiting_due) begin
            waiting_head      <= state_read_data[10:0];
            waiting_offset    <= state_read_data[13:11];
            waiting_next      <= state_read_data[24:14];
            waiting_next_kind <= state_read_data[26:25];
            waiting_credit    <= state_read_data[29:27];
        end
    end

    // window and head registers
    logic         base_valid   [0:3];
    logic         base_last    [0:3];
    logic [10:0]  base_address [0:3];
    logic [127:0] base_word    [0:3];
    logic         base_equal   [0:3];
    logic         append_a;
    logic         append_b;
    assign append_a = (active_arrival && !start_new) || (waiting_arrival_a && start_new);
    assign append_b = waiting_arrival_b && start_new;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            if (start_new) begin
                base_valid[i]   = (i < 2) ? head_valid[i] : 1'b0;
                base_last[i]    = (i < 2) ? head_last[i] : 1'b0;
                base_address[i] = (i < 2) ? head_address[i] : 11'd0;
                base_word[i]    = (i < 2) ? head_word[i] : 128'd0;
                base_equal[i]   = (i < 2) ? head_equal[i] : 1'b0;
            end else if (32'(shift) + i < 4) begin
                base_valid[i]   = window_valid[32'(shift) + i];
                base_last[i]    = window_last[32'(shift) + i];
                base_address[i] = window_address[32'(shift) + i];
                base_word[i]    = window_word[32'(shift) + i];
                base_equal[i]   = window_equal[32'(shift) + i];
            end else begin
                base_valid[i]   = 1'b0;
                base_last[i]    = 1'b0;
                base_address[i] = 11'd0;
                base_word[i]    = 128'd0;
                base_equal[i]   = 1'b0;
            end
            if (refresh_arrival && base_valid[i] && base_last[i] && base_address[i] == arrive_a_address) begin
                base_last[i] = arrive_a_last;
                base_word[i] = arrive_a_word;
            end
        end
    end

    always_ff @(posedge clk) begin
        logic [2:0]  count;
        logic [16:0] previous_header;
        count           = 3'd0;
        previous_header = 17'd0;
        for (int i = 0; i < 4; i++) begin
            if (base_valid[i]) begin
                count           = 3'(i + 1);
                previous_header = base_word[i][112:96];
            end
        end
        for (int i = 0; i < 4; i++) begin
            if (!rst_n) begin
                window_valid[i] <= 1'b0;
            end else if (32'(count) > i) begin
                window_valid[i]   <= 1'b1;
                window_last[i]    <= base_last[i];
                window_address[i] <= base_address[i];
                window_word[i]    <= base_word[i];
                window_equal[i]   <= base_equal[i];
            end else if (append_a && 32'(count) == i) begin
                window_valid[i]   <= 1'b1;
                window_last[i]    <= arrive_a_last;
                window_address[i] <= arrive_a_address;
                window_word[i]    <= arrive_a_word;
                window_equal[i]   <= arrive_a_word[112:96] == previous_header;
            end else if (append_b && 32'(count) + 32'(append_a) == i) begin
                window_valid[i]   <= 1'b1;
                window_last[i]    <= arrive_b_last;
                window_address[i] <= arrive_b_address;
                window_word[i]    <= arrive_b_word;
                window_equal[i]   <= arrive_b_word[112:96] == (append_a ? arrive_a_word[112:96] : previous_header);
            end else begin
                window_valid[i] <= 1'b0;
            end
        end
    end

    // head words of the next burst
    always_ff @(posedge clk) begin
        if (!rst_n || start_new || grant_valid) begin
            head_valid[0] <= 1'b0;
            head_valid[1] <= 1'b0;
        end else begin
            if (waiting_arrival_a && !flight_a_second) begin
                head_valid[0]   <= 1'b1;
                head_last[0]    <= arrive_a_last;
                head_address[0] <= arrive_a_address;
                head_word[0]    <= arrive_a_word;
                head_equal[0]   <= 1'b1;
            end
            if (waiting_arrival_b || (waiting_arrival_a && flight_a_second)) begin
                head_valid[1]   <= 1'b1;
                head_last[1]    <= waiting_arrival_b ? arrive_b_last : arrive_a_last;
                head_address[1] <= waiting_arrival_b ? arrive_b_address : arrive_a_address;
                head_word[1]    <= waiting_arrival_b ? arrive_b_word : arrive_a_word;
                head_equal[1]   <= waiting_arrival_b ? (arrive_b_word[112:96] == arrive_a_word[112:96])
                                                     : (arrive_a_word[112:96] == head_word[0][112:96]);
            end
        end
    end

    // admission, the first request of a new grant within six cycles
    logic [3:0] remaining_next;
    logic       waiting_next_cycle;

    always_comb begin
        remaining_next = 4'd0;
        if (start_new)
            remaining_next = {1'b0, waiting_cells} + {1'b0, waiting_credit};
        else if (start_join)
            remaining_next = {1'b0, waiting_cells} + {1'b0, request_last ? credit_end : last_credit};
        else if (active && !request_last)
            remaining_next = remaining - 4'(form);
    end

    assign waiting_next_cycle = grant_valid || (waiting && !(start_new || start_join));

    always_ff @(posedge clk) begin
        if (!rst_n)
            gnt_ready <= 1'b0;
        else
            gnt_ready <= enable && !gnt_ready && !waiting_next_cycle && remaining_next <= 4'd5;
    end

endmodule
