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
   // only an empty answer carries its cells
   function automatic int credit_after(int burst_cells, int slot_requests);
     if (slot_requests > 0)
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
@@ -4,8 +4,14 @@
     input  logic             clk,
     input  logic             rst_n,
     input  logic             scan_en,
+    input  logic [3:0]       epoch_now,
+    input  logic             renew,
+    output logic [10:0]      decision_tail,
     input  logic             in_valid,
+    // the epoch stamped at the input is replaced by the one at the decision
+    /* verilator lint_off UNUSEDSIGNAL */
     input  logic [47:0]      in_data,
+    /* verilator lint_on UNUSEDSIGNAL */
     output logic             in_pop,
     output logic             take,
     output logic [2:0]       avoid_current,
@@ -66,7 +72,8 @@
     logic [23:0] body;
 
     assign queue  = in_data[47:41];
-    assign header = {in_data[40:28], in_data[3:0]};
+    // the epoch is stamped here, so that the generation marks follow the stamps exactly
+    assign header = {in_data[40:28], epoch_now};
     assign body   = in_data[27:4];
 
     // decision
@@ -113,7 +120,8 @@
     assign empty       = current_ends == 4'd0;
     assign same_header = current_header == header;
     assign need        = (empty || same_header) ? 3'd1 : 3'd2;
-    assign closes      = !empty && (used + need > 3'd4);
+    assign closes      = !empty && (used + need > 3'd4 || renew);
+    assign decision_tail = current_tail;
 
     // open-word read port, the unpacker first, then the oldest waiting close, then a new close
     logic       unpacker_port;
--- a/rtl/slice/voq_slice.sv
+++ b/rtl/slice/voq_slice.sv
@@ -94,6 +94,23 @@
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
@@ -124,7 +141,10 @@
         .clk             (clk),
         .rst_n           (reset_n),
         .scan_en         (scan_en),
-        .in_valid        (descriptor_valid),
+        .epoch_now       (epoch_now),
+        .renew           (renew),
+        .decision_tail   (decision_tail),
+        .in_valid        (descriptor_valid && !wrap),
         .in_data         (descriptor),
         .in_pop          (descriptor_pop),
         .take            (take),
@@ -209,6 +229,16 @@
         .clk                (clk),
         .rst_n              (reset_n),
         .scan_en            (scan_en),
+        .epoch_now          (epoch_now),
+        .wrap               (wrap),
+        .limits             (limits),
+        .query_previous     (query_previous),
+        .query_current      (query_current),
+        .query_generation   (query_generation),
+        .mark_valid         (mark_valid),
+        .mark_queue         (mark_queue),
+        .mark_address       (mark_address),
+        .end_generation     (end_generation),
         .enable             (state_ready && grant_enable),
         .gnt_valid          (gnt_valid),
         .gnt_ready          (gnt_ready),
@@ -275,6 +305,11 @@
         .clk            (clk),
         .rst_n          (reset_n),
         .scan_en        (scan_en),
+        .limits         (limits),
+        .limit_write    (limit_write),
+        .limit_data     (limit_data),
+        .count_select   (count_select),
+        .count_data     (count_data),
         .cfg_valid      (cfg_valid),
         .cfg_write      (cfg_write),
         .cfg_addr       (cfg_addr),
@@ -290,4 +325,38 @@
         .empty_event    (empty_event)
     );
 
+    voq_aging u_aging (
+        .clk               (clk),
+        .rst_n             (reset_n),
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
+    );
+
 endmodule
--- a/rtl/slice/voq_slice_regs.sv
+++ b/rtl/slice/voq_slice_regs.sv
@@ -2,6 +2,11 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
+    input  logic [31:0] limits,
+    output logic        limit_write,
+    output logic [31:0] limit_data,
+    output logic [2:0]  count_select,
+    input  logic [31:0] count_data,
     input  logic        cfg_valid,
     input  logic        cfg_write,
     input  logic [7:0]  cfg_addr,
@@ -17,7 +22,7 @@
     input  logic        empty_event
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
@@ -4,6 +4,16 @@
     input  logic                 clk,
     input  logic                 rst_n,
     input  logic                 scan_en,
+    input  logic [3:0]           epoch_now,
+    input  logic                 wrap,
+    input  logic [31:0]          limits,
+    input  logic [10:0]          query_previous,
+    input  logic [10:0]          query_current,
+    input  logic [1:0]           query_generation,
+    input  logic                 mark_valid,
+    input  logic [6:0]           mark_queue,
+    input  logic [10:0]          mark_address,
+    output logic [1:0]           end_generation,
     input  logic                 enable,
     input  logic                 gnt_valid,
     output logic                 gnt_ready,
@@ -454,27 +464,20 @@
     end
 
     // the running burst needs no further word while its held slots give four to every request left,
-    // or while its held words end one request each for every request left, unless a later burst of
-    // its queue takes over the window; a closed word of fewer than four slots was closed by a
-    // descriptor of another header, so no request goes on past its end
+    // unless a later burst of its queue takes over the window; a word closed by a generation's first
+    // descriptor can be followed by one of its own header, so the ends of held words are not counted
     logic [4:0] window_slots;
-    logic [2:0] window_ends;
     logic       window_covered;
 
     always_comb begin
         window_slots = 5'd0;
-        window_ends  = 3'd0;
         for (int k = 0; k < 4; k++) begin
-            if (window_valid[k]) begin
+            if (window_valid[k])
                 window_slots = window_slots + {2'd0, window_used[k]};
-                if (!window_open[k] && !window_word[k][116] && !(k == 0 && offset >= window_used[0]))
-                    window_ends = window_ends + 3'd1;
-            end
         end
     end
 
-    assign window_covered = !queue_followed && ({2'd0, window_slots} >= {4'd0, offset} + {1'b0, remaining, 2'b00}
-                                                || {1'b0, window_ends} >= remaining);
+    assign window_covered = !queue_followed && {2'd0, window_slots} >= {4'd0, offset} + {1'b0, remaining, 2'b00};
 
     // chain of each context: next read and its limit
     logic        want         [CONTEXTS];
@@ -1040,7 +1043,10 @@
     logic        start_second;
     logic        slot_first [4];
     logic        slot_end   [4];
+    logic        slot_drop  [4];
     logic [23:0] slot_data  [4];
+    logic [3:0]  counted    [2];
+    logic [3:0]  dropped    [2];
 
     assign used_0       = window_used[0];
     assign used_1       = window_used[1];
@@ -1058,6 +1064,7 @@
                                           : window_word[1][7'd113 + 7'(second_index[1:0])];
             slot_data[j]  = slot_first[j] ? window_word[0][24*index[1:0] +: 24]
                                           : window_word[1][24*second_index[1:0] +: 24];
+            slot_drop[j]  = slot_first[j] ? dropped[0][index[1:0]] : dropped[1][second_index[1:0]];
         end
     end
 
@@ -1080,6 +1087,7 @@
             logic        first      [4];
             logic        valid      [4];
             logic        ends       [4];
+            logic        count      [4];
             logic [8:0]  length     [4];
             logic [10:0] sum_to     [4];
             logic        end_before [4];
@@ -1102,7 +1110,8 @@
                 first[j]  = 4'(o + j) < {1'b0, used_0};
                 valid[j]  = first[j] || (window_valid[1] && second_index < {1'b0, used_1});
                 ends[j]   = first[j] ? window_word[0][113 + (o + j) % 4] : window_word[1][7'd113 + 7'(second_index[1:0])];
-                length[j] = !ends[j] ? 9'd0 : (first[j] ? window_word[0][24*((o + j) % 4) + 15 +: 9]
+                count[j]  = first[j] ? counted[0][(o + j) % 4] : counted[1][second_index[1:0]];
+                length[j] = !count[j] ? 9'd0 : (first[j] ? window_word[0][24*((o + j) % 4) + 15 +: 9]
                                                         : window_word[1][24*second_index[1:0] + 15 +: 9]);
             end
             sum_to[0] = {2'd0, length[0]};
@@ -1210,12 +1219,15 @@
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
+                drops[j]             = slot_drop[j];
             end
         end
         if (taken != 3'd0)
@@ -1223,6 +1235,7 @@
         out_data[119:113] = context_queue[ring_head];
         out_data[122:120] = taken;
         out_data[126:123] = slot_ends;
+        out_data[130:127] = drops;
         out_data[131]     = request_last;
     end
 
@@ -2141,4 +2154,47 @@
         end
     end
 
+    // revision aging
+    logic [10:0]  start_address [3];
+    logic [127:0] start_word    [3];
+
+    assign start_address = '{update_address[start_index][0], update_address[start_index][1], arrive_address[start_index]};
+    assign start_word    = '{update_word[start_index][0], update_word[start_index][1], arrive_word[start_index]};
+
+    voq_window_aging #(.CONTEXTS(CONTEXTS)) u_aging (
+        .clk              (clk),
+        .epoch_now        (epoch_now),
+        .wrap             (wrap),
+        .limits           (limits),
+        .query_previous   (query_previous),
+        .query_current    (query_current),
+        .query_generation (query_generation),
+        .mark_valid       (mark_valid),
+        .mark_queue       (mark_queue),
+        .mark_address     (mark_address),
+        .create           (grant_valid),
+        .create_index     (new_index),
+        .create_queue     (grant_queue),
+        .forward          (forward),
+        .forward_index    (target_index),
+        .context_queue    (context_queue),
+        .ring_head        (ring_head),
+        .active           (active),
+        .start            (start),
+        .start_index      (start_index),
+        .start_address    (start_address),
+        .start_word       (start_word),
+        .window_valid     (window_valid),
+        .window_address   (window_address),
+        .window_word      (window_word),
+        .shift            (shift),
+        .arrive           (arrive[ring_head]),
+        .arrive_refresh   (arrive_refresh[ring_head]),
+        .arrive_address   (arrive_address[ring_head]),
+        .arrive_word      (arrive_word[ring_head]),
+        .counted          (counted),
+        .dropped          (dropped),
+        .end_generation   (end_generation)
+    );
+
 endmodule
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
 
@@ -473,7 +473,7 @@
         .scan_en        (scan_en),
         .slice_valid    (slice_req_valid[0]),
         .slice_ready    (slice_req_ready[0]),
-        .slice_data     ({slice_req_data[0][131], 4'd0, slice_req_data[0][126:0]}),
+        .slice_data     (slice_req_data[0][131:0]),
         .response_valid (response_valid),
         .response_next  (response_next),
         .response_data  (response_data),
@@ -484,8 +484,7 @@
         .lane_data      (req_data[143:0])
     );
 
-    // revision base sends no drop flags, and the slice ties them low
-    assign slice_req_spare_unused[0] = {slice_req_data[0][143:132], slice_req_data[0][130:127]};
+    assign slice_req_spare_unused[0] = slice_req_data[0][143:132];
 
     for (genvar n = 1; n < 8; n++) begin : g_lane
         norwood_req_retime #(
@@ -498,7 +497,7 @@
             .scan_en        (scan_en),
             .slice_valid    (slice_req_valid[n]),
             .slice_ready    (slice_req_ready[n]),
-            .slice_data     ({slice_req_data[n][131], 4'd0, slice_req_data[n][126:0]}),
+            .slice_data     (slice_req_data[n][131:0]),
             .response_valid (1'b0),
             .response_next  (1'b0),
             .response_data  (44'd0),
@@ -509,7 +508,7 @@
             .lane_data      (req_data[144 * n +: 144])
         );
 
-        assign slice_req_spare_unused[n] = {slice_req_data[n][143:132], slice_req_data[n][130:127]};
+        assign slice_req_spare_unused[n] = slice_req_data[n][143:132];
     end
 
     // slices
--- a/tb/norwood_voq_tb.sv
+++ b/tb/norwood_voq_tb.sv
@@ -106,6 +106,7 @@
   int lane_hold[SLICES];
   bit lane_high[SLICES];
   bit lane_forbidden[SLICES];
+  bit lane_stopped[SLICES];
   bit enqueue_held;
   bit progress_checked;
   int enq_waiting[STREAMS];
@@ -262,6 +263,7 @@
         fail($sformatf("lane %0d dropped or changed a stalled request", n));
       if (!req_ready[n])
         sb.lane_dirty[n] = cycle;
+      sb.lane_state(n, req_ready[n]);
       if (req_valid[n] && req_ready[n]) begin
         if (word[132]) begin
           sb.lane_dirty[n] = cycle;
@@ -347,7 +349,7 @@
         lane_hold[n]--;
         req_ready[n] = lane_high[n];
       end else begin
-        req_ready[n] = 1'b1;
+        req_ready[n] = !lane_stopped[n];
       end
     end
   endtask
@@ -1847,6 +1849,9 @@
                      differing ? "differing" : "equal", request_pct));
   endtask
 
+  // revision aging
+  `include "norwood_voq_tb_aging.svh"
+
   initial begin
     enq_valid = '0;
     enq_data = '0;
@@ -1886,6 +1891,7 @@
     lane_high = '{default: 1};
     lane_hold = '{default: 0};
     lane_forbidden = '{default: 0};
+    lane_stopped = '{default: 0};
     for (int s = 0; s < SLICES; s++)
       for (int q = 0; q < QUEUES; q++) begin
         sequence_number[s][q] = 0;
@@ -1920,6 +1926,9 @@
       "layouts": run_layouts();
       "review": run_review();
       "random": run_random();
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
@@ -395,10 +411,53 @@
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
@@ -418,6 +477,9 @@
       int bytes;
       int taken;
       int layout;
+      longint epoch_low;
+      longint epoch_high;
+      bit age_unsure;
       if (word[132]) begin
         if (lane != 0)
           fail($sformatf("response bit set on lane %0d", lane));
@@ -448,8 +510,10 @@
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
@@ -462,6 +526,9 @@
       bytes = 0;
       taken = 0;
       layout = 0;
+      age_unsure = 0;
+      if (count == 0 && word[130:127] != 0)
+        fail($sformatf("lane %0d: drop bits in an empty answer: %h", lane, word));
       if (count == 0) begin
         if (g.requests != 1)
           fail($sformatf("lane %0d: request without slots inside the burst of queue %0d", lane, g.queue));
@@ -524,19 +591,44 @@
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
@@ -573,13 +665,17 @@
 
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
