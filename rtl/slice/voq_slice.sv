module voq_slice #(
    parameter int BANKS = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         enq_valid,
    output logic         enq_ready,
    input  logic [43:0]  enq_data,
    input  logic [3:0]   epoch,
    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic [7:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_rvalid,
    output logic [31:0]  cfg_rdata,
    input  logic         gnt_valid,
    output logic         gnt_ready,
    input  logic [8:0]   gnt_data,
    output logic         req_valid,
    input  logic         req_ready,
    output logic [143:0] req_data,
    input  logic         scan_en,
    // chains are stitched from scan_in by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    logic                 reset_n;
    logic                 state_ready;
    logic                 enqueue_enable;
    logic                 grant_enable;
    logic [10:0]          free_words;
    logic                 above_reserve;
    logic                 store;
    logic                 enqueue_event;
    logic                 grant_event;
    logic                 empty_event;
    logic                 request_event;

    logic                 descriptor_valid;
    logic [47:0]          descriptor;
    logic                 descriptor_pop;

    logic                 take;
    logic [2:0]           avoid_current;
    logic                 take_ok;
    logic [10:0]          take_address;
    logic [2:0]           read_bank;
    logic                 release_0;
    logic [10:0]          release_address_0;
    logic                 release_1;
    logic [10:0]          release_address_1;

    logic                 push;
    logic [10:0]          push_address;
    logic [127:0]         push_word;
    logic [BANKS-1:0]     room_one;
    logic [BANKS-1:0]     room_two;
    logic [BANKS-1:0]     read_enable;
    logic [8*BANKS-1:0]   read_row;
    logic [128*BANKS-1:0] read_word;

    logic                 open_request;
    logic [1:0]           open_kind;
    logic [6:0]           open_queue;
    logic                 open_same;
    logic [127:0]         open_word;
    logic                 open_last;
    logic [127:0]         pending_word;
    logic [6:0]           query_queue;
    logic [10:0]          query_tail;
    logic                 tail_update;
    logic [6:0]           tail_update_queue;
    logic [10:0]          tail_update_address;
    logic [10:0]          tail_update_previous;
    logic [2:0]           tail_update_used;
    logic                 drain_valid;
    logic [6:0]           drain_queue;
    logic [10:0]          drain_address;
    logic [2:0]           drain_count;
    logic                 drain_ok;
    logic                 append_held;
    logic                 restart;
    logic                 close_read;
    logic                 link_write_enable;
    logic [6:0]           link_write_queue;
    logic [22:0]          link_write_data;
    logic                 query_waits;
    logic [10:0]          query_closing;
    logic                 close_waiting;
    logic                 close_urgent;
    logic                 tail_update_waits;
    logic [1:0]           release_old;
    logic                 close_issue;
    logic [6:0]           close_issue_queue;
    logic [1:0]           release_check;
    logic [6:0]           release_queue;
    logic [1:0]           release_hold;
    logic                 late_release;
    logic [10:0]          late_address;

    logic                 state_read_enable;
    logic [6:0]           state_read_queue;
    logic [63:0]          state_read_data;
    logic                 state_write_enable;
    logic [6:0]           state_write_queue;
    logic [63:0]          state_write_data;

    logic                 request_valid;
    logic [143:0]         request;
    logic                 request_ready;

    assign scan_out = 8'd0;

    // port register of the reset, the only register that rst_n reaches
    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // a slice with grants disabled frees no word, so at its reserve it takes and drops descriptors
    // rather than hold their streams for ever
    assign store = enqueue_enable && (grant_enable || above_reserve);

    voq_enq_in u_enq_in (
        .clk       (clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .enable    (state_ready),
        .store     (store),
        .room      (above_reserve),
        .enq_valid (enq_valid),
        .enq_ready (enq_ready),
        .enq_data  (enq_data),
        .epoch     (epoch),
        .out_valid (descriptor_valid),
        .out_data  (descriptor),
        .out_pop   (descriptor_pop),
        .accepted  (enqueue_event)
    );

    voq_packer #(.BANKS(BANKS)) u_packer (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .in_valid        (descriptor_valid),
        .in_data         (descriptor),
        .in_pop          (descriptor_pop),
        .take            (take),
        .avoid_current   (avoid_current),
        .take_ok         (take_ok),
        .take_address    (take_address),
        .push            (push),
        .push_address    (push_address),
        .push_word       (push_word),
        .room_one        (room_one),
        .room_two        (room_two),
        .open_request    (open_request),
        .open_kind       (open_kind),
        .open_queue      (open_queue),
        .open_same       (open_same),
        .open_word       (open_word),
        .open_last       (open_last),
        .pending_word    (pending_word),
        .query_queue     (query_queue),
        .query_tail      (query_tail),
        .query_waits     (query_waits),
        .query_closing   (query_closing),
        .drain_valid     (drain_valid),
        .drain_queue     (drain_queue),
        .drain_address   (drain_address),
        .drain_count     (drain_count),
        .drain_ok        (drain_ok),
        .append_held     (append_held),
        .restart         (restart),
        .close_read      (close_read),
        .tail_update         (tail_update),
        .tail_update_queue   (tail_update_queue),
        .tail_update_address (tail_update_address),
        .tail_update_previous (tail_update_previous),
        .tail_update_used     (tail_update_used),
        .close_waiting     (close_waiting),
        .close_urgent      (close_urgent),
        .tail_update_waits (tail_update_waits),
        .close_issue       (close_issue),
        .close_issue_queue (close_issue_queue),
        .release_check     (release_check),
        .release_old       (release_old),
        .release_queue     (release_queue),
        .release_hold      (release_hold),
        .late_release      (late_release),
        .late_address      (late_address)
    );

    voq_alloc #(.BANKS(BANKS)) u_alloc (
        .clk               (clk),
        .rst_n             (reset_n),
        .take              (take),
        .avoid_current     (avoid_current),
        .avoid_read        (read_bank),
        .take_ok           (take_ok),
        .take_address      (take_address),
        .release_0         (release_0),
        .release_address_0 (release_address_0),
        .release_1         (release_1),
        .release_address_1 (release_address_1),
        .release_hold      (release_hold),
        .late_release      (late_release),
        .late_address      (late_address),
        .free_words        (free_words),
        .above_reserve     (above_reserve)
    );

    voq_bank_ctl #(.BANKS(BANKS)) u_bank_ctl (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .push         (push),
        .push_address (push_address),
        .push_word    (push_word),
        .room_one     (room_one),
        .room_two     (room_two),
        .read_enable  (read_enable),
        .read_row     (read_row),
        .read_word    (read_word)
    );

    voq_state #(.BANKS(BANKS)) u_state_ctl (
        .clk          (clk),
        .rst_n        (reset_n),
        .ready        (state_ready),
        .read_enable  (state_read_enable),
        .read_queue   (state_read_queue),
        .read_data    (state_read_data),
        .write_enable (state_write_enable),
        .write_queue  (state_write_queue),
        .write_data   (state_write_data),
        .link_write_enable (link_write_enable),
        .link_write_queue  (link_write_queue),
        .link_write_data   (link_write_data)
    );

    voq_unpacker #(.BANKS(BANKS)) u_unpacker (
        .clk                (clk),
        .rst_n              (reset_n),
        .scan_en            (scan_en),
        .enable             (state_ready && grant_enable),
        .gnt_valid          (gnt_valid),
        .gnt_ready          (gnt_ready),
        .gnt_data           (gnt_data),
        .state_read_enable  (state_read_enable),
        .state_read_queue   (state_read_queue),
        .state_read_data    (state_read_data),
        .state_write_enable (state_write_enable),
        .state_write_queue  (state_write_queue),
        .state_write_data   (state_write_data),
        .open_request       (open_request),
        .open_kind          (open_kind),
        .open_queue         (open_queue),
        .open_same          (open_same),
        .append_queue       (descriptor[47:41]),
        .open_word          (open_word),
        .open_last          (open_last),
        .pending_word       (pending_word),
        .query_queue        (query_queue),
        .query_tail         (query_tail),
        .query_waits        (query_waits),
        .query_closing      (query_closing),
        .drain_valid        (drain_valid),
        .drain_queue        (drain_queue),
        .drain_address      (drain_address),
        .drain_count        (drain_count),
        .drain_ok           (drain_ok),
        .append_held        (append_held),
        .restart            (restart),
        .close_read         (close_read),
        .tail_update         (tail_update),
        .tail_update_queue   (tail_update_queue),
        .tail_update_address (tail_update_address),
        .tail_update_previous (tail_update_previous),
        .tail_update_used     (tail_update_used),
        .tail_update_waits    (tail_update_waits),
        .link_write_enable  (link_write_enable),
        .link_write_queue   (link_write_queue),
        .link_write_data    (link_write_data),
        .close_waiting      (close_waiting),
        .close_urgent       (close_urgent),
        .close_issue        (close_issue),
        .close_issue_queue  (close_issue_queue),
        .read_enable        (read_enable),
        .read_row           (read_row),
        .read_word          (read_word),
        .read_bank          (read_bank),
        .release_0          (release_0),
        .release_address_0  (release_address_0),
        .release_1          (release_1),
        .release_address_1  (release_address_1),
        .release_check      (release_check),
        .release_old        (release_old),
        .release_queue      (release_queue),
        .out_valid          (request_valid),
        .out_data           (request),
        .out_ready          (request_ready),
        .grant_accepted     (grant_event),
        .empty_answered     (empty_event)
    );

    voq_req_out u_req_out (
        .clk             (clk),
        .rst_n           (reset_n),
        .in_valid        (request_valid),
        .in_data         (request),
        .in_ready        (request_ready),
        .req_valid       (req_valid),
        .req_ready       (req_ready),
        .req_data        (req_data),
        .sent_with_slots (request_event)
    );

    voq_slice_regs u_regs (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .cfg_valid      (cfg_valid),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_rvalid     (cfg_rvalid),
        .cfg_rdata      (cfg_rdata),
        .enqueue_enable (enqueue_enable),
        .grant_enable   (grant_enable),
        .free_words     (free_words),
        .enqueue_event  (enqueue_event),
        .request_event  (request_event),
        .grant_event    (grant_event),
        .empty_event    (empty_event)
    );

endmodule
