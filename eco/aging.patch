--- a/model/voq_model_pkg.sv
+++ b/model/voq_model_pkg.sv
@@ -66,6 +66,7 @@
     header_t header;
     int slots;
     int word;
+    longint generation;
   } pack_state_t;
 
   function automatic pack_state_t pack_reset();
@@ -74,15 +75,18 @@
     state.header = '0;
     state.slots = 0;
     state.word = 0;
+    state.generation = 0;
     return state;
   endfunction
 
-  // the first descriptor of a word sets its header and is always one slot
+  // the first descriptor of a word sets its header and is always one slot; the first descriptor of a
+  // queue after a wrap of the epoch starts a word, so that every word holds one generation
   function automatic void pack_step(inout pack_state_t state, input header_t header,
-                                    output int size, output header_t word_header, output int word);
+                                    output int size, output header_t word_header, output int word,
+                                    input longint generation = 0);
     int need;
     need = (state.started && header == state.header) ? 1 : 2;
-    if (state.started && state.slots + need <= SLOTS) begin
+    if (state.started && state.slots + need <= SLOTS && generation == state.generation) begin
       state.slots += need;
       size = need;
     end else begin
@@ -91,6 +95,7 @@
       state.started = 1;
       state.header = header;
       state.slots = 1;
+      state.generation = generation;
       size = 1;
     end
     word_header = state.header;
@@ -108,6 +113,14 @@
     return size == 2 || header == request_header;
   endfunction
 
+  // revision aging: a descriptor is stale when its age in epochs reaches its class's limit, and
+  // a limit of zero turns aging off
+  localparam int GENERATION_EPOCHS = 16;
+
+  function automatic bit is_stale(longint stamp, longint epoch, int limit);
+    return limit != 0 && epoch - stamp >= longint'(limit);
+  endfunction
+
   function automatic int credit_after(int burst_cells, int slot_requests);
     int left;
     left = burst_cells - slot_requests;
@@ -136,6 +149,7 @@
 
   localparam int SELECT_TOP = 8;
   localparam logic [31:0] VERSION_BASE = 32'h0001_0000;
+  localparam logic [31:0] VERSION_AGING = 32'h0001_0001;
 
   localparam int SLICE_VERSION = 8'h00;
   localparam int SLICE_CONTROL = 8'h01;
@@ -145,6 +159,9 @@
   localparam int SLICE_GNT_COUNT = 8'h05;
   localparam int SLICE_EMPTY_COUNT = 8'h06;
   localparam int SLICE_SCRATCH = 8'h07;
+  localparam int SLICE_AGE_LIMITS = 8'h08;
+  localparam int SLICE_DROP_COUNT = 8'h09;
+  localparam int SLICE_LAST = 8'h10;
 
   localparam int TOP_VERSION = 8'h00;
   localparam int TOP_EPOCH_PERIOD = 8'h01;
@@ -157,7 +174,7 @@
 
   function automatic bit register_exists(int select, int address);
     if (select < SLICES)
-      return address <= SLICE_SCRATCH;
+      return address <= SLICE_LAST;
     if (select == SELECT_TOP)
       return address <= TOP_SCRATCH;
     return 0;
@@ -165,7 +182,7 @@
 
   function automatic bit register_writable(int select, int address);
     if (select < SLICES)
-      return address == SLICE_CONTROL || address == SLICE_SCRATCH;
+      return address == SLICE_CONTROL || address == SLICE_SCRATCH || address == SLICE_AGE_LIMITS;
     if (select == SELECT_TOP)
       return address == TOP_EPOCH_PERIOD || address == TOP_SCRATCH;
     return 0;
@@ -183,6 +200,7 @@
   class voq_register_model;
     logic [31:0] control[SLICES];
     logic [31:0] slice_scratch[SLICES];
+    logic [31:0] age_limits[SLICES];
     logic [31:0] epoch_period;
     logic [31:0] top_scratch;
 
@@ -194,6 +212,7 @@
       for (int s = 0; s < SLICES; s++) begin
         control[s] = CONTROL_RESET;
         slice_scratch[s] = '0;
+        age_limits[s] = '0;
       end
       epoch_period = EPOCH_PERIOD_RESET;
       top_scratch = '0;
@@ -206,6 +225,8 @@
       value = data & register_write_mask(select, address);
       if (select < SLICES && address == SLICE_CONTROL)
         control[select] = value;
+      else if (select < SLICES && address == SLICE_AGE_LIMITS)
+        age_limits[select] = value;
       else if (select < SLICES)
         slice_scratch[select] = value;
       else if (address == TOP_EPOCH_PERIOD)
@@ -221,15 +242,16 @@
         return 1;
       if (select < SLICES) begin
         case (address)
-          SLICE_VERSION: value = VERSION_BASE;
+          SLICE_VERSION: value = VERSION_AGING;
           SLICE_CONTROL: value = control[select];
           SLICE_SCRATCH: value = slice_scratch[select];
+          SLICE_AGE_LIMITS: value = age_limits[select];
           default: return 0;
         endcase
         return 1;
       end
       case (address)
-        TOP_VERSION: value = VERSION_BASE;
+        TOP_VERSION: value = VERSION_AGING;
         TOP_EPOCH_PERIOD: value = epoch_period;
         TOP_SCRATCH: value = top_scratch;
         default: return 0;
@@ -378,7 +400,7 @@
         header_t word_header;
         int word;
         d = items[packed_count];
-        pack_step(pack, d.header(), size, word_header, word);
+        pack_step(pack, d.header(), size, word_header, word, d.epoch / GENERATION_EPOCHS);
         if (packed_count > 0 && word != items[packed_count - 1].word) begin
           closed_word_layouts[layout] = 1;
           layout = 0;
--- a/rtl/slice/voq_packer.sv
+++ b/rtl/slice/voq_packer.sv
@@ -5,7 +5,10 @@
     input  logic             rst_n,
     input  logic             scan_en,
     input  logic             in_valid,
+    // the epoch stamped at the input is replaced by the one at the decision
+    /* verilator lint_off UNUSEDSIGNAL */
     input  logic [47:0]      in_data,
+    /* verilator lint_on UNUSEDSIGNAL */
     output logic             in_pop,
     output logic             take,
     output logic [2:0]       avoid_current,
@@ -29,7 +32,10 @@
     output logic [10:0]      tail_update_address,
     output logic [1:0]       close_valid,
     output logic [13:0]      close_queue,
-    output logic [21:0]      close_address
+    output logic [21:0]      close_address,
+    input  logic [3:0]       epoch_now,
+    input  logic             renew,
+    output logic [10:0]      decision_tail
 );
 
     localparam logic [1:0] KIND_OPEN    = 2'd0;
@@ -56,7 +62,8 @@
     logic [23:0] body;
 
     assign queue  = in_data[47:41];
-    assign header = {in_data[40:28], in_data[3:0]};
+    // the epoch is stamped here, so that the generation marks follow the stamps exactly
+    assign header = {in_data[40:28], epoch_now};
     assign body   = in_data[27:4];
 
     // decision
@@ -95,7 +102,7 @@
     assign empty       = current_ends == 4'd0;
     assign same_header = current_header == header;
     assign need        = (empty || same_header) ? 3'd1 : 3'd2;
-    assign closes      = !empty && (used + need > 3'd4);
+    assign closes      = !empty && (used + need > 3'd4 || renew);
 
     // open-word read port, the unpacker first, then the oldest waiting close, then a new close
     logic       unpacker_port;
@@ -173,6 +180,7 @@
     assign tail_update_queue   = queue;
     assign tail_update_address = take_address;
     assign avoid_current = current_tail[10:8];
+    assign decision_tail = current_tail;
 
     // a read that nobody takes is harmless, so the enable does not wait for the decision
     assign read_port  = unpacker_port || cq_valid[0] || in_valid;
--- a/rtl/slice/voq_slice.sv
+++ b/rtl/slice/voq_slice.sv
@@ -82,6 +82,23 @@
     logic [6:0]           state_write_queue;
     logic [63:0]          state_write_data;
 
+    logic [3:0]           epoch_now;
+    logic                 wrap;
+    logic [31:0]          limits;
+    logic                 limit_write;
+    logic [31:0]          limit_data;
+    logic [2:0]           count_select;
+    logic [31:0]          count_data;
+    logic                 renew;
+    logic [10:0]          decision_tail;
+    logic                 mark_valid;
+    logic [6:0]           mark_queue;
+    logic [10:0]          mark_address;
+    logic [10:0]          query_previous;
+    logic [10:0]          query_current;
+    logic [1:0]           query_generation;
+    logic [1:0]           end_generation;
+
     logic                 request_valid;
     logic [143:0]         request;
     logic                 request_ready;
@@ -107,7 +124,7 @@
         .clk             (clk),
         .rst_n           (rst_n),
         .scan_en         (scan_en),
-        .in_valid        (descriptor_valid),
+        .in_valid        (descriptor_valid && !wrap),
         .in_data         (descriptor),
         .in_pop          (descriptor_pop),
         .take            (take),
@@ -132,7 +149,10 @@
         .tail_update_address (tail_update_address),
         .close_valid     (close_valid),
         .close_queue     (close_queue),
-        .close_address   (close_address)
+        .close_address   (close_address),
+        .epoch_now       (epoch_now),
+        .renew           (renew),
+        .decision_tail   (decision_tail)
     );
 
     voq_alloc #(.BANKS(BANKS)) u_alloc (
@@ -217,7 +237,17 @@
         .out_data           (request),
         .out_ready          (request_ready),
         .grant_accepted     (grant_event),
-        .empty_answered     (empty_event)
+        .empty_answered     (empty_event),
+        .epoch_now          (epoch_now),
+        .wrap               (wrap),
+        .limits             (limits),
+        .query_previous     (query_previous),
+        .query_current      (query_current),
+        .query_generation   (query_generation),
+        .mark_valid         (mark_valid),
+        .mark_queue         (mark_queue),
+        .mark_address       (mark_address),
+        .end_generation     (end_generation)
     );
 
     voq_req_out u_req_out (
@@ -249,7 +279,46 @@
         .enqueue_event  (enqueue_event),
         .request_event  (request_event),
         .grant_event    (grant_event),
-        .empty_event    (empty_event)
+        .empty_event    (empty_event),
+        .limits         (limits),
+        .limit_write    (limit_write),
+        .limit_data     (limit_data),
+        .count_select   (count_select),
+        .count_data     (count_data)
+    );
+
+    voq_aging u_aging (
+        .clk               (clk),
+        .rst_n             (rst_n),
+        .scan_en           (scan_en),
+        .epoch             (epoch),
+        .epoch_now         (epoch_now),
+        .wrap              (wrap),
+        .limits            (limits),
+        .limit_write       (limit_write),
+        .limit_data        (limit_data),
+        .count_select      (count_select),
+        .count_data        (count_data),
+        .decision_queue    (descriptor[47:41]),
+        .decision_taken    (descriptor_pop),
+        .decision_closes   (take),
+        .decision_new_tail (take_address),
+        .decision_tail     (decision_tail),
+        .renew             (renew),
+        .mark_valid        (mark_valid),
+        .mark_queue        (mark_queue),
+        .mark_address      (mark_address),
+        .query_queue       (query_queue),
+        .query_previous    (query_previous),
+        .query_current     (query_current),
+        .query_generation  (query_generation),
+        .end_write         (request_valid && request[131]),
+        .end_queue         (request[119:113]),
+        .end_generation    (end_generation),
+        .req_valid         (req_valid),
+        .req_ready         (req_ready),
+        .req_class         (req_data[115:113]),
+        .req_drops         (req_data[130:127])
     );
 
 endmodule
--- a/rtl/slice/voq_slice_regs.sv
+++ b/rtl/slice/voq_slice_regs.sv
@@ -14,10 +14,15 @@
     input  logic        enqueue_event,
     input  logic        request_event,
     input  logic        grant_event,
-    input  logic        empty_event
+    input  logic        empty_event,
+    input  logic [31:0] limits,
+    output logic        limit_write,
+    output logic [31:0] limit_data,
+    output logic [2:0]  count_select,
+    input  logic [31:0] count_data
 );
 
-    localparam logic [31:0] VERSION = 32'h0001_0000;
+    localparam logic [31:0] VERSION = 32'h0001_0001;
 
     logic        access_valid;
     logic        access_write;
@@ -58,6 +63,10 @@
         end
     end
 
+    assign limit_write  = access_valid && access_write && access_address == 8'h08;
+    assign limit_data   = access_data;
+    assign count_select = 3'(access_address - 8'h09);
+
     assign enqueue_enable = control[0];
     assign grant_enable   = control[1];
 
@@ -111,6 +120,9 @@
                     8'h05:   cfg_rdata <= counter[2];
                     8'h06:   cfg_rdata <= counter[3];
                     8'h07:   cfg_rdata <= scratch;
+                    8'h08:   cfg_rdata <= limits;
+                    8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h10:
+                             cfg_rdata <= count_data;
                     default: cfg_rdata <= 32'd0;
                 endcase
             end
--- a/rtl/slice/voq_unpacker.sv
+++ b/rtl/slice/voq_unpacker.sv
@@ -43,7 +43,17 @@
     output logic [143:0]         out_data,
     input  logic                 out_ready,
     output logic                 grant_accepted,
-    output logic                 empty_answered
+    output logic                 empty_answered,
+    input  logic [3:0]           epoch_now,
+    input  logic                 wrap,
+    input  logic [31:0]          limits,
+    input  logic [10:0]          query_previous,
+    input  logic [10:0]          query_current,
+    input  logic [1:0]           query_generation,
+    input  logic                 mark_valid,
+    input  logic [6:0]           mark_queue,
+    input  logic [10:0]          mark_address,
+    output logic [1:0]           end_generation
 );
 
     localparam int         CONTEXTS     = 6;
@@ -79,6 +89,20 @@
         return difference[2:0];
     endfunction
 
+    // generation of a word from the one before it: the first word of a generation resets the count
+    function automatic logic [1:0] generation_of(input logic [1:0] earlier, input logic [10:0] address,
+                                                 input logic [10:0] previous, input logic [10:0] current);
+        if (address == current)
+            return 2'd0;
+        if (address == previous && earlier == 2'd2)
+            return 2'd1;
+        return earlier;
+    endfunction
+
+    function automatic logic [1:0] generation_step(input logic [1:0] generation, input logic step);
+        return (step && generation != 2'd2) ? generation + 2'd1 : generation;
+    endfunction
+
     // open word, closing word in the close queue, new word waiting behind its close, or bank
     function automatic logic [2:0] classify(input logic [10:0] address, input logic [6:0] queue,
                                             input logic [10:0] tail, input logic [1:0] cq_valid,
@@ -205,6 +229,9 @@
     logic [10:0]  context_word_address  [CONTEXTS][2];
     logic [127:0] context_word          [CONTEXTS][2];
     logic         context_word_equal    [CONTEXTS];
+    logic [1:0]   context_generation    [CONTEXTS];
+    logic [10:0]  context_previous      [CONTEXTS];
+    logic [10:0]  context_current       [CONTEXTS];
 
     logic [2:0]   ring_head;
     logic [2:0]   ring_count;
@@ -218,6 +245,11 @@
     logic [10:0]  window_address [4];
     logic [127:0] window_word    [4];
     logic [3:0]   window_equal;
+    logic [1:0]   window_generation [4];
+    logic [3:0]   window_stale      [4];
+    logic [3:0]   stale_held        [4];
+    logic [3:0]   stale_arrival;
+    logic [1:0]   arrival_generation;
     logic [2:0]   offset;
     logic [3:0]   burst_cells;
     logic [3:0]   burst_sent;
@@ -524,13 +556,19 @@
     logic        slot_first [4];
     logic        slot_valid [4];
     logic        slot_end   [4];
+    logic        slot_count [4];
+    logic        slot_stale [4];
     logic [23:0] slot_data  [4];
+    logic [3:0]  counted_0;
+    logic [3:0]  counted_1;
     logic [2:0]  taken;
     logic        need_word;
 
     assign used_0       = used_slots(window_word[0][116:113]);
     assign used_1       = used_slots(window_word[1][116:113]);
     assign start_second = offset >= used_0;
+    assign counted_0    = window_word[0][116:113] & ~window_stale[0];
+    assign counted_1    = window_word[1][116:113] & ~window_stale[1];
 
     always_comb begin
         for (int j = 0; j < 4; j++) begin
@@ -544,6 +582,8 @@
                                           : window_word[1][7'd113 + 7'(second_index[1:0])];
             slot_data[j]  = slot_first[j] ? window_word[0][24*index[1:0] +: 24]
                                           : window_word[1][24*second_index[1:0] +: 24];
+            slot_count[j] = slot_first[j] ? counted_0[index[1:0]] : counted_1[second_index[1:0]];
+            slot_stale[j] = slot_first[j] ? window_stale[0][index[1:0]] : window_stale[1][second_index[1:0]];
         end
     end
 
@@ -556,7 +596,7 @@
 
     always_comb begin
         for (int j = 0; j < 4; j++)
-            end_length[j] = slot_end[j] ? slot_data[j][23:15] : 9'd0;
+            end_length[j] = slot_count[j] ? slot_data[j][23:15] : 9'd0;
         sum_to[0] = {2'd0, end_length[0]};
         sum_to[1] = {2'd0, end_length[0]} + {2'd0, end_length[1]};
         sum_to[2] = sum_to[1] + {2'd0, end_length[2]};
@@ -647,12 +687,15 @@
     // request word
     always_comb begin
         logic [3:0] slot_ends;
+        logic [3:0] drops;
         out_data  = 144'd0;
         slot_ends = 4'd0;
+        drops     = 4'd0;
         for (int j = 0; j < 4; j++) begin
             if (3'(j) < taken) begin
                 out_data[24*j +: 24] = slot_data[j];
                 slot_ends[j]         = slot_end[j];
+                drops[j]             = slot_end[j] && slot_stale[j];
             end
         end
         if (taken != 3'd0)
@@ -660,6 +703,7 @@
         out_data[119:113] = context_queue[ring_head];
         out_data[122:120] = taken;
         out_data[126:123] = slot_ends;
+        out_data[130:127] = drops;
         out_data[131]     = request_last;
     end
 
@@ -715,6 +759,8 @@
     logic [10:0]  after_address [4];
     logic [127:0] after_word    [4];
     logic [3:0]   after_equal;
+    logic [1:0]   after_generation [4];
+    logic [3:0]   after_stale      [4];
 
     always_comb begin
         logic [2:0]  count;
@@ -726,12 +772,16 @@
                 after_address[k] = window_address[k + 32'(shift)];
                 after_word[k]    = window_word[k + 32'(shift)];
                 after_equal[k]   = window_equal[k + 32'(shift)];
+                after_generation[k] = window_generation[k + 32'(shift)];
+                after_stale[k]      = stale_held[k + 32'(shift)];
             end else begin
                 after_valid[k]   = 1'b0;
                 after_open[k]    = 1'b0;
                 after_address[k] = 11'd0;
                 after_word[k]    = 128'd0;
                 after_equal[k]   = 1'b0;
+                after_generation[k] = 2'd0;
+                after_stale[k]      = 4'd0;
             end
         end
         count           = window_count - 3'(shift);
@@ -742,6 +792,7 @@
                     if (after_valid[k] && after_address[k] == arrive_address[ring_head]) begin
                         after_open[k] = arrive_open[ring_head];
                         after_word[k] = arrive_word[ring_head];
+                        after_stale[k] = stale_arrival;
                     end
                 end
             end else if (count < 3'd4) begin
@@ -752,6 +803,8 @@
                         after_address[k] = arrive_address[ring_head];
                         after_word[k]    = arrive_word[ring_head];
                         after_equal[k]   = arrive_word[ring_head][112:96] == previous_header;
+                        after_generation[k] = arrival_generation;
+                        after_stale[k]      = stale_arrival;
                     end
                 end
             end
@@ -870,6 +923,90 @@
                       && (update_valid[start_index][0] || extra_valid[start_index]);
     assign start       = (!active || (ending && !join_burst)) && start_ready;
 
+    // stale flags of every word that can enter the two words of the offset loop next cycle, from
+    // registered words and the current epoch, so that a flag never waits in the window beyond an epoch
+    logic [3:0]  limit_active;
+    logic [3:0]  limit_start;
+    logic [1:0]  start_generation [3];
+    logic [3:0]  stale_start      [3];
+    logic [10:0] start_address    [3];
+    logic [127:0] start_word      [3];
+
+    assign limit_active = limits[4*context_queue[ring_head][2:0] +: 4];
+    assign limit_start  = limits[4*context_queue[start_index][2:0] +: 4];
+
+    always_comb begin
+        arrival_generation = context_generation[ring_head];
+        if (window_count != 3'd0)
+            arrival_generation = window_generation[2'(window_count - 3'd1)];
+        arrival_generation = generation_of(arrival_generation, arrive_address[ring_head],
+                                           context_previous[ring_head], context_current[ring_head]);
+        if (arrive_refresh[ring_head]) begin
+            for (int k = 0; k < 4; k++) begin
+                if (window_valid[k] && window_address[k] == arrive_address[ring_head])
+                    arrival_generation = window_generation[k];
+            end
+        end
+    end
+
+    for (genvar k = 0; k < 4; k++) begin : g_window_stale
+        voq_stale u_stale (
+            .word       (window_word[k]),
+            .generation (window_generation[k]),
+            .epoch      (epoch_now),
+            .limit      (limit_active),
+            .stale      (stale_held[k])
+        );
+    end
+
+    voq_stale u_stale_arrival (
+        .word       (arrive_word[ring_head]),
+        .generation (arrival_generation),
+        .epoch      (epoch_now),
+        .limit      (limit_active),
+        .stale      (stale_arrival)
+    );
+
+    assign start_address[0] = update_address[start_index][0];
+    assign start_address[1] = update_address[start_index][1];
+    assign start_address[2] = arrive_address[start_index];
+    assign start_word[0]    = update_word[start_index][0];
+    assign start_word[1]    = update_word[start_index][1];
+    assign start_word[2]    = arrive_word[start_index];
+
+    always_comb begin
+        logic [1:0] earlier;
+        earlier = context_generation[start_index];
+        for (int k = 0; k < 3; k++) begin
+            start_generation[k] = generation_of(earlier, start_address[k],
+                                                context_previous[start_index], context_current[start_index]);
+            earlier = start_generation[k];
+        end
+    end
+
+    for (genvar k = 0; k < 3; k++) begin : g_start_stale
+        voq_stale u_stale (
+            .word       (start_word[k]),
+            .generation (start_generation[k]),
+            .epoch      (epoch_now),
+            .limit      (limit_start),
+            .stale      (stale_start[k])
+        );
+    end
+
+    // generation of the queue's head word after the burst
+    always_comb begin
+        case (shift)
+            2'd0:    end_generation = window_generation[0];
+            2'd1:    end_generation = window_valid[1] ? window_generation[1]
+                                    : generation_of(window_generation[0], window_word[0][127:117],
+                                                    context_previous[ring_head], context_current[ring_head]);
+            default: end_generation = window_valid[2] ? window_generation[2]
+                                    : generation_of(window_generation[1], window_word[1][127:117],
+                                                    context_previous[ring_head], context_current[ring_head]);
+        endcase
+    end
+
     // window load and update
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -884,6 +1021,10 @@
             window_word[0]    <= update_word[start_index][0];
             window_word[1]    <= update_word[start_index][1];
             window_word[2]    <= arrive_word[start_index];
+            for (int k = 0; k < 3; k++) begin
+                window_generation[k] <= generation_step(start_generation[k], wrap);
+                window_stale[k]      <= stale_start[k];
+            end
         end else if (ending && !join_burst) begin
             window_valid <= 4'd0;
         end else if (active) begin
@@ -893,6 +1034,8 @@
             for (int k = 0; k < 4; k++) begin
                 window_address[k] <= after_address[k];
                 window_word[k]    <= after_word[k];
+                window_generation[k] <= generation_step(after_generation[k], wrap);
+                window_stale[k]      <= after_stale[k];
             end
         end
     end
@@ -991,6 +1134,28 @@
                 context_offset[i] <= state_read_data[2:0];
         end
 
+        // generation of the head word and the first words of the last two generations, aged at a wrap
+        always_ff @(posedge clk) begin
+            logic [6:0]  queue;
+            logic [1:0]  generation;
+            logic [10:0] current;
+            queue      = creating ? grant_queue : context_queue[i];
+            generation = creating ? query_generation : context_generation[i];
+            current    = creating ? query_current : context_current[i];
+            if (take_forward)
+                generation = after_generation[0];
+            if (mark_valid && mark_queue == queue)
+                current = mark_address;
+            context_generation[i] <= generation_step(generation, wrap);
+            if (wrap) begin
+                context_previous[i] <= current;
+                context_current[i]  <= 11'h7FF;
+            end else begin
+                context_previous[i] <= creating ? query_previous : context_previous[i];
+                context_current[i]  <= current;
+            end
+        end
+
         // tail copy follows the packer's closes
         always_ff @(posedge clk) begin
             if (creating)
--- a/rtl/top/norwood_cfg.sv
+++ b/rtl/top/norwood_cfg.sv
@@ -23,7 +23,7 @@
     input  logic             response_sent
 );
 
-    localparam logic [7:0] SLICE_REGISTERS = 8'd8;
+    localparam logic [7:0] SLICE_REGISTERS = 8'd17;
     localparam logic [7:0] TOP_REGISTERS = 8'd5;
 
     localparam logic [7:0] TOP_VERSION = 8'h00;
@@ -32,7 +32,7 @@
     localparam logic [7:0] TOP_DISCARDED = 8'h03;
     localparam logic [7:0] TOP_SCRATCH = 8'h04;
 
-    localparam logic [31:0] VERSION = 32'h0001_0000;
+    localparam logic [31:0] VERSION = 32'h0001_0001;
 
     logic        idle;
     logic        access;
--- a/rtl/top/norwood_voq.sv
+++ b/rtl/top/norwood_voq.sv
@@ -79,7 +79,7 @@
     logic [7:0]        slice_req_valid;
     logic [7:0]        slice_req_ready;
     logic [7:0][143:0] slice_req_data;
-    logic [7:0][15:0]  slice_req_spare_unused;
+    logic [7:0][11:0]  slice_req_spare_unused;
     logic [7:1][7:0]   enq_spare_unused;
     logic [8:0][7:0]   chain;
 
@@ -452,7 +452,7 @@
         .scan_en        (scan_en),
         .slice_valid    (slice_req_valid[0]),
         .slice_ready    (slice_req_ready[0]),
-        .slice_data     ({slice_req_data[0][131], 4'd0, slice_req_data[0][126:0]}),
+        .slice_data     (slice_req_data[0][131:0]),
         .response_valid (response_valid),
         .response_next  (response_next),
         .response_data  (response_data),
@@ -463,8 +463,7 @@
         .lane_data      (req_data[143:0])
     );
 
-    // revision base sends no drop flags, and the slice ties them low
-    assign slice_req_spare_unused[0] = {slice_req_data[0][143:132], slice_req_data[0][130:127]};
+    assign slice_req_spare_unused[0] = slice_req_data[0][143:132];
 
     for (genvar n = 1; n < 8; n++) begin : g_lane
         norwood_req_retime #(
@@ -477,7 +476,7 @@
             .scan_en        (scan_en),
             .slice_valid    (slice_req_valid[n]),
             .slice_ready    (slice_req_ready[n]),
-            .slice_data     ({slice_req_data[n][131], 4'd0, slice_req_data[n][126:0]}),
+            .slice_data     (slice_req_data[n][131:0]),
             .response_valid (1'b0),
             .response_next  (1'b0),
             .response_data  (44'd0),
@@ -488,7 +487,7 @@
             .lane_data      (req_data[144 * n +: 144])
         );
 
-        assign slice_req_spare_unused[n] = {slice_req_data[n][143:132], slice_req_data[n][130:127]};
+        assign slice_req_spare_unused[n] = slice_req_data[n][143:132];
     end
 
     // slices
--- a/tb/norwood_voq_tb.sv
+++ b/tb/norwood_voq_tb.sv
@@ -95,6 +95,7 @@
   int lane_hold[SLICES];
   bit lane_high[SLICES];
   bit lane_forbidden[SLICES];
+  bit lane_stopped[SLICES];
   bit enqueue_held;
   bit progress_checked;
   int enq_waiting[STREAMS];
@@ -241,6 +242,7 @@
         fail($sformatf("lane %0d dropped or changed a stalled request", n));
       if (!req_ready[n])
         sb.lane_dirty[n] = cycle;
+      sb.lane_state(n, req_ready[n]);
       if (req_valid[n] && req_ready[n]) begin
         if (word[132]) begin
           sb.lane_dirty[n] = cycle;
@@ -323,7 +325,7 @@
         lane_hold[n]--;
         req_ready[n] = lane_high[n];
       end else begin
-        req_ready[n] = 1'b1;
+        req_ready[n] = !lane_stopped[n];
       end
     end
   endtask
@@ -1349,6 +1351,140 @@
     final_checks();
   endtask
 
+  // revision aging
+
+  // from a cycle that is certainly inside epoch n, plus some cycles
+  task automatic wait_epoch(longint n, int into);
+    longint low;
+    longint high;
+    forever begin
+      sb.epochs.bounds(cycle, low, high);
+      if (low >= n)
+        break;
+      wait_cycles(1);
+    end
+    wait_cycles(into);
+  endtask
+
+  task automatic aging_setup(int period, logic [31:0] limits);
+    config_write(SELECT_TOP, TOP_EPOCH_PERIOD, period);
+    config_write(0, SLICE_AGE_LIMITS, limits);
+    config_read(0, SLICE_AGE_LIMITS, 1);
+    wait_packets();
+  endtask
+
+  task automatic aging_counts();
+    for (int c = 0; c < 8; c++)
+      config_read(0, SLICE_DROP_COUNT + c, 1);
+    config_read(0, SLICE_VERSION, 1);
+    wait_packets();
+  endtask
+
+  task automatic aging_report(int stale_min, int fresh_min);
+    $display("NOTE %s: %0d stale and %0d fresh descriptors checked under a limit, %0d not checked because the request's epoch was uncertain",
+             test, sb.stale_checked, sb.fresh_checked, sb.age_unchecked);
+    if (sb.stale_checked < stale_min || sb.fresh_checked < fresh_min)
+      fail($sformatf("%s: fewer checks than planned (%0d stale, %0d fresh)", test, stale_min, fresh_min));
+  endtask
+
+  // an enqueue after a wrap must not make older descriptors of the queue look fresh; limits of
+  // 4 (class 3), 1 (class 1) and 15 (class 2), epochs of 100 cycles
+  task automatic run_aging_refill();
+    aging_setup(99, 32'h0000_4F10);
+    for (int e = 0; e <= 34; e++) begin
+      wait_epoch(e, 20);
+      if (e == 0) begin
+        push_descriptor(0, 3, 64);
+        push_descriptor(0, 11, 64);
+        push_descriptor(0, 26, 64);
+      end
+      // one descriptor an epoch to queue 19, unserved across the wrap
+      if (e >= 1 && e <= 20)
+        push_descriptor(0, 19, 64);
+      if (e == 2) begin
+        push_descriptor(0, 9, 64);
+        push_descriptor(0, 17, 64);
+        wait_cycles(40);
+        grant(0, 0, 9, 1);
+      end
+      if (e == 3) begin
+        push_descriptor(0, 11, 64);
+        grant(1, 0, 17, 1);
+      end
+      if (e == 5)
+        grant(0, 0, 11, 2);
+      if (e == 17) begin
+        push_descriptor(0, 3, 64);
+        wait_cycles(40);
+        grant(0, 0, 3, 2);
+      end
+      if (e == 20)
+        push_descriptor(0, 26, 64);
+      if (e == 21)
+        repeat (3)
+          grant(1, 0, 19, 4);
+      if (e == 33)
+        grant(0, 0, 26, 2);
+    end
+    wait_bursts();
+    aging_counts();
+    aging_report(20, 5);
+    final_checks();
+  endtask
+
+  // flags must follow the epoch while a word waits in the window or as a prefetched head word:
+  // limit 2 for class 4, the lane held low for four epochs after the first request
+  task automatic run_aging_wait();
+    aging_setup(99, 32'h0002_0000);
+    wait_epoch(1, 20);
+    for (int i = 0; i < 12; i++)
+      push_descriptor(0, 4, 200);
+    for (int i = 0; i < 8; i++)
+      push_descriptor(0, 12, 200);
+    wait_epoch(2, 20);
+    for (int i = 0; i < 3; i++)
+      grant(i % 2, 0, 4, 4);
+    grant(1, 0, 12, 4);
+    grant(0, 0, 12, 4);
+    while (sb.grants[0].size() == 0 || sb.grants[0][0].requests == 0)
+      wait_cycles(1);
+    lane_stopped[0] = 1;
+    wait_epoch(6, 20);
+    lane_stopped[0] = 0;
+    wait_bursts();
+    aging_counts();
+    aging_report(8, 2);
+    final_checks();
+  endtask
+
+  // limits 1 (class 0) and 15 (class 7) across a wrap, every descriptor stale but one queue's
+  task automatic run_aging_limits();
+    aging_setup(49, 32'hF000_0001);
+    for (int e = 1; e <= 17; e++) begin
+      wait_epoch(e, 15);
+      if (e >= 14) begin
+        push_descriptor(0, 0, 100);
+        push_descriptor(0, 8, 30);
+      end
+      if (e <= 4) begin
+        push_descriptor(0, 7, 100);
+        push_descriptor(0, 15, 250);
+      end
+      if (e == 10)
+        push_descriptor(0, 23, 100);
+    end
+    wait_epoch(19, 15);
+    grant(0, 0, 0, 4);
+    grant(1, 0, 8, 4);
+    grant(0, 0, 7, 4);
+    grant(1, 0, 15, 4);
+    grant(0, 0, 23, 1);
+    wait_bursts();
+    aging_counts();
+    aging_report(16, 1);
+    final_checks();
+  endtask
+
   int word_layouts_expected[$] = '{40, 14, 16, 13, 5};
 
   initial begin
@@ -1385,6 +1521,7 @@
     lane_high = '{default: 1};
     lane_hold = '{default: 0};
     lane_forbidden = '{default: 0};
+    lane_stopped = '{default: 0};
     for (int s = 0; s < SLICES; s++)
       for (int q = 0; q < QUEUES; q++) begin
         sequence_number[s][q] = 0;
@@ -1417,6 +1554,9 @@
       "bursts": run_bursts();
       "race": run_race();
       "layouts": run_layouts();
+      "aging_refill": run_aging_refill();
+      "aging_wait": run_aging_wait();
+      "aging_limits": run_aging_limits();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
--- a/tb/voq_scoreboard_pkg.sv
+++ b/tb/voq_scoreboard_pkg.sv
@@ -9,6 +9,10 @@
 
   localparam int HISTORY_DEPTH = 32;
 
+  // requests that the slice and the top can hold in front of a stalled lane; a request sent later
+  // after a stall was formed once the lane was ready again
+  localparam int LANE_BUFFER = 6;
+
   longint now;
   int errors;
   int print_limit = 40;
@@ -71,6 +75,12 @@
     voq_register_model registers;
     voq_epoch_model epochs;
 
+    int drop_count[SLICES][8];
+    longint lane_low[SLICES];
+    int lane_run[SLICES];
+    int stale_checked;
+    int fresh_checked;
+    int age_unchecked;
     int enq_count[SLICES];
     int req_count[SLICES];
     int gnt_count[SLICES];
@@ -121,6 +131,9 @@
       credit_cap_seen = 0;
       credit_burst_seen = 0;
       log_bursts = 0;
+      stale_checked = 0;
+      fresh_checked = 0;
+      age_unchecked = 0;
       clear();
     endfunction
 
@@ -137,6 +150,9 @@
         req_count[s] = 0;
         gnt_count[s] = 0;
         empty_count[s] = 0;
+        drop_count[s] = '{default: 0};
+        lane_low[s] = now;
+        lane_run[s] = 0;
         lane_dirty[s] = now;
         covered_until[s] = -1;
       end
@@ -372,10 +388,53 @@
         SLICE_REQ_COUNT: return 32'(req_count[select]);
         SLICE_GNT_COUNT: return 32'(gnt_count[select]);
         SLICE_EMPTY_COUNT: return 32'(empty_count[select]);
-        default: return '0;
+        default: begin
+          if (address >= SLICE_DROP_COUNT && address < SLICE_DROP_COUNT + 8)
+            return 32'(drop_count[select][address - SLICE_DROP_COUNT]);
+          return '0;
+        end
       endcase
     endfunction
 
+    function void lane_state(int lane, bit ready);
+      if (!ready) begin
+        lane_low[lane] = now;
+        lane_run[lane] = 0;
+      end
+    endfunction
+
+    // epochs in which the slice may have formed a request sent on the lane now: the request left the
+    // slice at least a cycle after it was formed, and the slice's aging epoch trails the top's counter
+    function void formation_epochs(int lane, voq_grant g, output longint low, output longint high);
+      longint first;
+      longint last;
+      last = now - REQUEST_STAGES - 1;
+      if (lane_low[lane] < now - 12)
+        first = now - REQUEST_STAGES - 4;
+      else if (lane_run[lane] > LANE_BUFFER)
+        first = lane_low[lane] - 4;
+      else
+        first = g.accepted + GRANT_STAGES;
+      if (first < g.accepted + GRANT_STAGES)
+        first = g.accepted + GRANT_STAGES;
+      if (first > last)
+        first = last;
+      epochs.range(first - 4, last - 2, low, high);
+    endfunction
+
+    // 1 stale, 0 fresh, -1 either, over the epochs in which the request may have been formed
+    function int expected_stale(voq_descriptor d, longint low, longint high);
+      int limit;
+      limit = int'(registers.age_limits[d.slice][4 * (d.queue % 8) +: 4]);
+      if (!d.header_known)
+        return -1;
+      if (is_stale(d.epoch, low, limit))
+        return 1;
+      if (!is_stale(d.epoch, high, limit))
+        return 0;
+      return -1;
+    endfunction
+
     function bit epoch_in_range(int value, longint low, longint high);
       if (high - low >= 15)
         return 1;
@@ -395,6 +454,9 @@
       int bytes;
       int taken;
       int layout;
+      longint epoch_low;
+      longint epoch_high;
+      bit age_unsure;
       if (word[132]) begin
         if (lane != 0)
           fail($sformatf("response bit set on lane %0d", lane));
@@ -425,8 +487,10 @@
       request_header = word[112:96];
       if (int'(word[119:113]) != g.queue)
         fail($sformatf("lane %0d: request for queue %0d during the burst of queue %0d", lane, word[119:113], g.queue));
-      if (word[143:133] != 0 || word[130:127] != 0)
-        fail($sformatf("lane %0d: spare or drop bits set: %h", lane, word));
+      lane_run[lane]++;
+      formation_epochs(lane, g, epoch_low, epoch_high);
+      if (word[143:133] != 0)
+        fail($sformatf("lane %0d: spare bits set: %h", lane, word));
       if (count > SLOTS) begin
         fail($sformatf("lane %0d: slot count %0d", lane, count));
         count = SLOTS;
@@ -439,6 +503,9 @@
       bytes = 0;
       taken = 0;
       layout = 0;
+      age_unsure = 0;
+      if (count == 0 && word[130:127] != 0)
+        fail($sformatf("lane %0d: drop bits in an empty answer: %h", lane, word));
       if (count == 0) begin
         if (g.requests != 1)
           fail($sformatf("lane %0d: request without slots inside the burst of queue %0d", lane, g.queue));
@@ -501,19 +568,44 @@
             if (d.word == 0 || m.items.size() == 0)
               word_layout_note(m, d);
           end
-          if (taken > 0 && bytes + d.length() > CELL_BYTES)
-            fail($sformatf("lane %0d queue %0d: request holds %0d bytes", lane, g.queue, bytes + d.length()));
+          begin
+            int expected;
+            bit dropped;
+            dropped = word[127 + slots + size - 1];
+            expected = expected_stale(d, epoch_low, epoch_high);
+            if (expected < 0) begin
+              age_unchecked++;
+              age_unsure = 1;
+            end else if (dropped != expected) begin
+              fail($sformatf("lane %0d queue %0d: descriptor %0d of epoch %0d has drop flag %0d, expected %0d in epochs %0d to %0d with limit %0d",
+                             lane, g.queue, m.head, d.epoch, dropped, expected, epoch_low, epoch_high,
+                             registers.age_limits[lane][4 * (g.queue % 8) +: 4]));
+            end else if (expected == 1)
+              stale_checked++;
+            else if (registers.age_limits[lane][4 * (g.queue % 8) +: 4] != 0)
+              fresh_checked++;
+            for (int i = slots; i < slots + size - 1; i++)
+              if (word[127 + i])
+                fail($sformatf("lane %0d queue %0d: drop bit %0d set on a header slot", lane, g.queue, i));
+            if (dropped)
+              drop_count[lane][g.queue % 8]++;
+            if (!dropped) begin
+              if (taken > 0 && bytes + d.length() > CELL_BYTES)
+                fail($sformatf("lane %0d queue %0d: request holds %0d bytes", lane, g.queue, bytes + d.length()));
+              bytes += d.length();
+            end
+          end
           d.delivered = 1;
           m.head++;
           delivered++;
           taken++;
           slots += size;
-          bytes += d.length();
         end
         request_layout_seen[layout] = 1;
         g.slot_requests++;
         req_count[lane]++;
-        check_maximal(lane, g, m, slots, bytes, request_header, last);
+        if (!age_unsure)
+          check_maximal(lane, g, m, slots, bytes, request_header, last, epoch_low, epoch_high);
       end
 
       if (!last && g.requests >= g.burst) begin
@@ -550,13 +642,17 @@
 
     // the request must end at a rule, or before a descriptor that the burst may not yet see
     function void check_maximal(int lane, voq_grant g, voq_queue_model m, int slots, int bytes,
-                                header_t request_header, bit last);
+                                header_t request_header, bit last, longint epoch_low, longint epoch_high);
       voq_descriptor d;
+      int stale;
       if (m.head >= m.size())
         return;
       d = m.items[m.head];
       refresh(m);
-      if (d.layout_known && request_takes(slots, bytes, request_header, d.size, d.length(), d.header())) begin
+      stale = expected_stale(d, epoch_low, epoch_high);
+      if (stale < 0 && d.layout_known)
+        return;
+      if (d.layout_known && request_takes(slots, bytes, request_header, d.size, stale == 1 ? 0 : d.length(), d.header())) begin
         if (visible_to(d, g.accepted))
           fail($sformatf("lane %0d queue %0d: request ends before descriptor %0d, which fits and is visible",
                          lane, g.queue, m.head));
