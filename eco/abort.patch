--- /dev/null
+++ b/designs/cre_top_abort.json
@@ -0,0 +1,100 @@
+{
+  "top": "cre_top",
+  "files": [
+    "rtl/cre_pkg.sv",
+    "rtl/cre_lane.sv",
+    "rtl/cre_lane_port.sv",
+    "rtl/cre_coef_buffer.sv",
+    "rtl/cre_sram_coef.sv",
+    "rtl/cre_sram_ctx.sv",
+    "rtl/cre_clock_gate.sv",
+    "rtl/cre_bin_packer.sv",
+    "rtl/cre_bin_queue.sv",
+    "rtl/cre_bit_cost.sv",
+    "rtl/cre_ctx_bank.sv",
+    "rtl/cre_ctx_sequencer.sv",
+    "rtl/cre_ctx_store.sv",
+    "rtl/cre_ctx_update.sv",
+    "rtl/cre_ctx_window.sv",
+    "rtl/cre_lane_result.sv",
+    "rtl/cre_binarizer.sv",
+    "rtl/cre_header_decode.sv",
+    "rtl/cre_neighbor.sv",
+    "rtl/cre_mvd_binarizer.sv",
+    "rtl/cre_bin_groups.sv",
+    "rtl/cre_coef_scanner.sv",
+    "rtl/cre_scan_rows.sv",
+    "rtl/cre_block_store.sv",
+    "rtl/cre_bin_unpacker.sv",
+    "rtl/cre_bus_stage.sv",
+    "rtl/cre_commit_net.sv",
+    "rtl/cre_pkt_decoder.sv",
+    "rtl/cre_reset_pipe.sv",
+    "rtl/cre_result_collector.sv",
+    "rtl/cre_result_fifo.sv",
+    "rtl/cre_result_output.sv",
+    "rtl/cre_scheduler.sv",
+    "rtl/cre_tag_table.sv",
+    "rtl/cre_top.sv"
+  ],
+  "inc": [],
+  "clocks": [
+    {
+      "port": "clk_core",
+      "period_ns": 1.111,
+      "target_ns": 1.111
+    }
+  ],
+  "reset": {
+    "port": "rst_core_n",
+    "active": "low",
+    "sync": true
+  },
+  "bench": {
+    "top": "cre_tb",
+    "files": [
+      "tb/cre_tb.sv"
+    ],
+    "inc": [],
+    "data": [
+      "tests/cases"
+    ],
+    "seconds": 40,
+    "plusargs": [
+      "+test=eco_header",
+      "+test=eco_residual",
+      "+test=eco_phase",
+      "+test=eco_queued",
+      "+test=eco_unknown",
+      "+test=eco_commit",
+      "+test=eco_twice",
+      "+test=eco_stream",
+      "+test=eco_waiting",
+      "+test=eco_stale",
+      "+test=eco_reset",
+      "+test=eco_outstanding"
+    ]
+  },
+  "spec": "doc/specification.rst",
+  "model": "model/cre_model.py",
+  "macros": [
+    "cre_lane",
+    "fakeram7_64x256",
+    "fakeregfile_128x64"
+  ],
+  "platform": "asap7",
+  "flow": {
+    "config": "flow/cre_top/config.mk",
+    "sdc": [
+      "flow/sdc/cre_top.sdc"
+    ]
+  },
+  "goal": {
+    "figure": null,
+    "claimed": null
+  },
+  "lineage": {
+    "kind": "own",
+    "documents": []
+  }
+}
--- a/rtl/cre_bit_cost.sv
+++ b/rtl/cre_bit_cost.sv
@@ -26,6 +26,7 @@
 
   input  logic                        sums_clear,
   input  logic                        sums_clear_parity,
+  input  logic [1:0]                  sums_hold,
   output logic [1:0][3:0][23:0]       sums,
   output logic [1:0]                  saturated,
   output logic                        done_valid,
@@ -79,6 +80,7 @@
   end
 
   logic [B-1:0]       c1_valid;
+  (* keep *) logic [B-1:0] cost_frozen;
   logic [B-1:0][10:0] c1_cost;
   logic [B-1:0][1:0]  c1_class;
   logic [B-1:0]       c1_parity;
@@ -89,12 +91,19 @@
   logic [15:0]        c1_bypass_res;
   logic               c1_pcm;
 
+  // Take no bin of a frozen candidate, so that its sums hold
+  always_comb begin
+    for (int i = 0; i < B; i++) begin
+      cost_frozen[i] = sums_hold[cost_parity[i]];
+    end
+  end
+
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
       c1_valid <= '0;
       c1_end_valid <= 1'b0;
     end else begin
-      c1_valid <= cost_valid;
+      c1_valid <= cost_valid & ~cost_frozen;
       c1_end_valid <= cost_end_valid;
     end
   end
--- a/rtl/cre_coef_buffer.sv
+++ b/rtl/cre_coef_buffer.sv
@@ -12,6 +12,7 @@
   input  logic [1:0]   half_full,
   input  logic         header_half,
   input  logic         coef_half,
+  input  logic [1:0]   read_hold,
 
   input  logic         hdr_req,
   input  logic [2:0]   hdr_word,
@@ -44,10 +45,28 @@
     end
   end
 
-  assign hdr_gnt = |header_take;
+  // Hold the reads of a frozen candidate's half
+  // Arbitration and addresses stay as they are. A held half is not enabled, the binarizer gets no
+  // grant on it and asks again, and the scanner holds its own steps.
+  (* keep *) logic header_hold;
+
+  assign header_hold = read_hold[header_half];
+  assign hdr_gnt = |header_take && !header_hold;
   assign coef_gnt = |coef_take;
-  assign coef_read_enable0 = header_take[0] || coef_take[0];
-  assign coef_read_enable1 = header_take[1] || coef_take[1];
+  assign coef_read_enable0 = (header_take[0] || coef_take[0]) && !read_hold[0];
+  assign coef_read_enable1 = (header_take[1] || coef_take[1]) && !read_hold[1];
+
+  // Check that a held half is never read, that the binarizer gets no grant on it, and that its
+  // grant always comes with a read of its half
+  always_ff @(posedge clk_core) begin
+    if (rst_n) begin
+      assert (!(coef_read_enable0 && read_hold[0]));
+      assert (!(coef_read_enable1 && read_hold[1]));
+      assert (!(hdr_gnt && header_hold));
+      assert (!(hdr_gnt && header_take[0] && !coef_read_enable0));
+      assert (!(hdr_gnt && header_take[1] && !coef_read_enable1));
+    end
+  end
 
   // Alternate the winner when both readers meet on one half
   always_ff @(posedge clk_core) begin
@@ -101,7 +120,7 @@
   logic coef_read_half;
 
   always_ff @(posedge clk_core) begin
-    if (hdr_gnt) begin
+    if (|header_take) begin
       header_read_half <= header_take[1];
     end
     if (coef_gnt) begin
--- a/rtl/cre_coef_scanner.sv
+++ b/rtl/cre_coef_scanner.sv
@@ -26,6 +26,7 @@
   output logic                   coef_req,
   output logic [4:0]             coef_blk,
   input  logic                   coef_gnt,
+  input  logic                   coef_hold,
   input  logic [255:0]           coef_data,
   output logic                   coef_done,
 
@@ -293,7 +294,14 @@
 
   assign coef_req = issue_ok && item.read;
   assign coef_blk = seq_block;
-  assign item_fire = issue_ok && (!item.read || coef_gnt);
+  assign item_fire = issue_ok && (!item.read || coef_gnt) && !coef_hold;
+
+  // Check that the scanner takes no step for a held candidate
+  always_ff @(posedge clk_core) begin
+    if (rst_core_n) begin
+      assert (!(item_fire && coef_hold));
+    end
+  end
 
   // Latch the candidate setup
   always_ff @(posedge clk_core) begin
--- a/rtl/cre_ctx_store.sv
+++ b/rtl/cre_ctx_store.sv
@@ -41,7 +41,10 @@
   input  logic [3:0]      record_suppress,
   input  logic [3:0]      record_no_context,
   output logic            copy_done_valid,
-  output logic [1:0]      copy_done_candidate
+  output logic [1:0]      copy_done_candidate,
+
+  input  logic [1:0]      writeback_entry,
+  input  logic [3:0]      record_shown
 );
 
   // Commit source reads, one pair a cycle
@@ -277,11 +280,18 @@
 
   assign writeback_ready = !copy_write;
 
+  // Drop the snapshot writes of a candidate whose aborted word has been shown
+  // Its end snapshot is never committed, and once its word has left, a slice, initialization or commit
+  // packet can pass it and a later candidate can take the same snapshot while the lane still finishes it.
+  (* keep *) logic write_dropped;
+
+  assign write_dropped = copy_write ? record_shown[copy_entry] : record_shown[writeback_entry];
+
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
       pending_valid <= 1'b0;
     end else begin
-      pending_valid <= copy_write || writeback_valid;
+      pending_valid <= (copy_write || writeback_valid) && !write_dropped;
     end
   end
 
--- a/rtl/cre_ctx_window.sv
+++ b/rtl/cre_ctx_window.sv
@@ -22,6 +22,7 @@
   input  logic [B-1:0][TABLES-1:0]    bin_select,
   input  logic [B-1:0]                bin_first,
   input  logic [B-1:0][$clog2(B)-1:0] bin_prev,
+  input  logic [1:0]                  parity_frozen,
   input  logic                        end_valid,
   input  logic [1:0]                  end_bank,
   input  logic [1:0]                  end_candidate,
@@ -62,6 +63,7 @@
   output logic [125:0]                writeback_data,
   output logic [125:0]                writeback_mask,
   input  logic                        writeback_ready,
+  output logic [1:0]                  writeback_entry,
 
   output logic [B-1:0]                cost_valid,
   output logic [B-1:0]                cost_term,
@@ -177,6 +179,7 @@
   end
 
   assign writeback_valid = |unload_request;
+  assign writeback_entry = unload_entry;
   assign writeback_address = 7'(record_snapshot[unload_entry]) * 7'(SNAPSHOT_PAIRS) + 7'(unload_global_pair);
 
   // Mask off the positions that another phase of the candidate writes
@@ -225,9 +228,33 @@
 
   assign load_contexts = load_return_data;
 
-  assign bank0_clock_enable = |bank_write[0] || load_return[0];
-  assign bank1_clock_enable = |bank_write[1] || load_return[1];
-  assign bank2_clock_enable = |bank_write[2] || load_return[2];
+  // Stop the clock of a bank whose candidate is frozen
+  // Only the bank's own candidate writes or loads it, so its parity is enough.
+  (* keep *) logic [2:0] bank_frozen;
+
+  always_comb begin
+    for (int k = 0; k < 3; k++) begin
+      bank_frozen[k] = parity_frozen[bank_candidate[k][0]];
+    end
+  end
+
+  assign bank0_clock_enable = (|bank_write[0] || load_return[0]) && !bank_frozen[0];
+  assign bank1_clock_enable = (|bank_write[1] || load_return[1]) && !bank_frozen[1];
+  assign bank2_clock_enable = (|bank_write[2] || load_return[2]) && !bank_frozen[2];
+
+  // Check that a bank's writes come from its own candidate, and that a frozen bank takes no clock
+  always_ff @(posedge clk_core) begin
+    if (rst_n) begin
+      for (int k = 0; k < 3; k++) begin
+        for (int i = 0; i < B; i++) begin
+          assert (!(bank_write[k][i] && bin_parity[i] != bank_candidate[k][0]));
+        end
+      end
+      assert (!(bank_frozen[0] && bank0_clock_enable));
+      assert (!(bank_frozen[1] && bank1_clock_enable));
+      assert (!(bank_frozen[2] && bank2_clock_enable));
+    end
+  end
 
   cre_clock_gate u_gate_bank0 (
     .clk_in  (clk_core),
--- a/rtl/cre_lane.sv
+++ b/rtl/cre_lane.sv
@@ -78,6 +78,11 @@
   logic         coef_gnt;
   logic [255:0] coef_data;
   logic         coef_done;
+  logic         abort_valid;
+  logic [15:0]  abort_tag;
+  logic [1:0]   parity_frozen;
+  (* keep *) logic coef_hold;
+  logic [3:0]   entry_shown;
 
   cre_lane_port u_port (
     .clk_core                (clk_core),
@@ -125,10 +130,14 @@
     .record_snapshot         (record_snapshot),
     .record_port_error       (record_port_error),
     .record_no_context       (record_no_context),
-    .records_in_use          (records_in_use)
+    .records_in_use          (records_in_use),
+    .abort_valid             (abort_valid),
+    .abort_tag               (abort_tag)
   );
 
   // Coefficient buffer
+  assign coef_hold = parity_frozen[coef_half];
+
   cre_coef_buffer u_coef_buffer (
     .clk_core      (clk_core),
     .rst_n         (rst_n),
@@ -139,6 +148,7 @@
     .half_full     (half_full),
     .header_half   (header_half),
     .coef_half     (coef_half),
+    .read_hold     (parity_frozen),
     .hdr_req       (hdr_req),
     .hdr_word      (hdr_word),
     .hdr_gnt       (hdr_gnt),
@@ -247,6 +257,7 @@
     .coef_req         (coef_req),
     .coef_blk         (coef_blk),
     .coef_gnt         (coef_gnt),
+    .coef_hold        (coef_hold),
     .coef_data        (coef_data),
     .coef_done        (coef_done),
     .grp_valid        (residual_grp_valid),
@@ -369,6 +380,7 @@
   logic [125:0]                writeback_data;
   logic [125:0]                writeback_mask;
   logic                        writeback_ready;
+  logic [1:0]                  writeback_entry;
   logic [B-1:0]                cost_valid;
   logic [B-1:0]                cost_term;
   logic [B-1:0]                cost_val;
@@ -404,6 +416,7 @@
     .bin_select            (bin_select),
     .bin_first             (bin_first),
     .bin_prev              (bin_prev),
+    .parity_frozen         (parity_frozen),
     .end_valid             (end_valid),
     .end_bank              (end_bank),
     .end_candidate         (end_candidate),
@@ -440,6 +453,7 @@
     .writeback_data        (writeback_data),
     .writeback_mask        (writeback_mask),
     .writeback_ready       (writeback_ready),
+    .writeback_entry       (writeback_entry),
     .cost_valid            (cost_valid),
     .cost_term             (cost_term),
     .cost_val              (cost_val),
@@ -487,6 +501,7 @@
     .cost_pcm           (cost_pcm),
     .sums_clear         (sums_clear),
     .sums_clear_parity  (sums_clear_parity),
+    .sums_hold          (parity_frozen),
     .sums               (sums),
     .saturated          (saturated),
     .done_valid         (cost_done_valid),
@@ -531,7 +546,9 @@
     .record_suppress       (entry_suppress),
     .record_no_context     (entry_no_context),
     .copy_done_valid       (copy_done_valid),
-    .copy_done_candidate   (copy_done_candidate)
+    .copy_done_candidate   (copy_done_candidate),
+    .writeback_entry       (writeback_entry),
+    .record_shown          (entry_shown)
   );
 
   // Records and result
@@ -570,7 +587,11 @@
     .entry_no_context     (entry_no_context),
     .res_valid            (res_valid),
     .res_data             (res_data),
-    .result_ack           (result_ack)
+    .result_ack           (result_ack),
+    .abort_valid          (abort_valid),
+    .abort_tag            (abort_tag),
+    .parity_frozen        (parity_frozen),
+    .entry_shown          (entry_shown)
   );
 
 endmodule
--- a/rtl/cre_lane_port.sv
+++ b/rtl/cre_lane_port.sv
@@ -55,7 +55,10 @@
   output logic [1:0]   record_snapshot,
   output logic         record_port_error,
   output logic         record_no_context,
-  input  logic [2:0]   records_in_use
+  input  logic [2:0]   records_in_use,
+
+  output logic         abort_valid,
+  output logic [15:0]  abort_tag
 );
 
   // Input registers
@@ -98,6 +101,15 @@
   assign beat_type = cand_data_q[3:0];
   assign beat_total = cand_data_q[9:4] == 6'd0 ? 6'd1 : cand_data_q[9:4];
 
+  // Slice parameters of the latest slice packet
+  logic [1:0] latest_slice_type;
+  logic       latest_slice_mbaff;
+  logic       latest_slice_field_pic;
+  logic       latest_slice_t8x8_mode;
+  logic       latest_slice_direct_8x8;
+  logic       latest_slice_ref_l0_many;
+  logic       latest_slice_ref_l1_many;
+
   // Decode the macroblock type for the slice type
   logic       skip_now;
   logic [5:0] mb_type;
@@ -108,11 +120,11 @@
   logic       pcm_now;
   logic [1:0] i16_chroma;
 
-  assign skip_now = cand_data_q[35] && slice_type != SLICE_I;
+  assign skip_now = cand_data_q[35] && latest_slice_type != SLICE_I;
   assign mb_type = cand_data_q[45:40];
 
   always_comb begin
-    case (slice_type)
+    case (latest_slice_type)
       SLICE_I: begin
         type_in_range = mb_type <= 6'd25;
         intra_now = 1'b1;
@@ -344,6 +356,10 @@
   assign init_beat = bcast_header && beat_type == PKT_INIT;
   assign abort_beat = bcast_header && beat_type == PKT_ABORT;
 
+  // Pass a one-beat abort on to the records, which hold the candidate tags
+  assign abort_valid = abort_beat && beat_total == 6'd1;
+  assign abort_tag = cand_data_q[31:16];
+
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
       bcast_active <= 1'b0;
@@ -371,7 +387,50 @@
   assign init_write_valid = cand_bcast_q && bcast_active && bcast_init && init_write_pair < 5'(SNAPSHOT_PAIRS);
   assign init_write_data = {cand_data_q[126:64], cand_data_q[62:0]};
 
-  // Apply slice parameters
+  // Take the parameters of a slice packet
+  // Of each reference count the header walk needs only whether it exceeds one.
+  always_ff @(posedge clk_core) begin
+    if (!rst_n) begin
+      latest_slice_type <= SLICE_P;
+      latest_slice_mbaff <= 1'b0;
+      latest_slice_field_pic <= 1'b0;
+      latest_slice_t8x8_mode <= 1'b0;
+      latest_slice_direct_8x8 <= 1'b0;
+      latest_slice_ref_l0_many <= 1'b0;
+      latest_slice_ref_l1_many <= 1'b0;
+    end else if (slice_beat) begin
+      latest_slice_type <= cand_data_q[33:32];
+      latest_slice_mbaff <= cand_data_q[34];
+      latest_slice_field_pic <= cand_data_q[35];
+      latest_slice_t8x8_mode <= cand_data_q[36];
+      latest_slice_direct_8x8 <= cand_data_q[37];
+      latest_slice_ref_l0_many <= cand_data_q[42:38] != 5'd0;
+      latest_slice_ref_l1_many <= cand_data_q[47:43] != 5'd0;
+    end
+  end
+
+  // Keep with each half the slice parameters that its packet was decoded with
+  // A slice packet can reach the lane while it still finishes an aborted candidate, so each header is
+  // walked with the parameters of its own half. The type and frame fields are copied while the half is
+  // empty and the others at its header beat: with one enable the eight flops would take a clock gate in
+  // synthesis, which the ECO cannot add.
+  logic [1:0][3:0] half_frame;
+  logic [1:0][3:0] half_coding;
+
+  always_ff @(posedge clk_core) begin
+    for (int h = 0; h < 2; h++) begin
+      if (!half_full[h]) begin
+        half_frame[h] <= {latest_slice_type, latest_slice_mbaff, latest_slice_field_pic};
+      end
+      if (header_beat && fill_half == 1'(h)) begin
+        half_coding[h] <= {latest_slice_t8x8_mode, latest_slice_direct_8x8, latest_slice_ref_l0_many,
+                           latest_slice_ref_l1_many};
+      end
+    end
+  end
+
+  // Give the header walk the parameters of the header half
+  // They follow a change of header half one cycle later, before the walk reads them in its decode step.
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
       slice_type <= SLICE_P;
@@ -381,14 +440,12 @@
       slice_direct_8x8 <= 1'b0;
       slice_num_ref_l0_minus1 <= 5'd0;
       slice_num_ref_l1_minus1 <= 5'd0;
-    end else if (slice_beat) begin
-      slice_type <= cand_data_q[33:32];
-      slice_mbaff <= cand_data_q[34];
-      slice_field_pic <= cand_data_q[35];
-      slice_t8x8_mode <= cand_data_q[36];
-      slice_direct_8x8 <= cand_data_q[37];
-      slice_num_ref_l0_minus1 <= cand_data_q[42:38];
-      slice_num_ref_l1_minus1 <= cand_data_q[47:43];
+    end else begin
+      {slice_type, slice_mbaff, slice_field_pic} <= half_frame[header_half];
+      slice_t8x8_mode <= half_coding[header_half][3];
+      slice_direct_8x8 <= half_coding[header_half][2];
+      slice_num_ref_l0_minus1 <= {4'd0, half_coding[header_half][1]};
+      slice_num_ref_l1_minus1 <= {4'd0, half_coding[header_half][0]};
     end
   end
 
--- a/rtl/cre_lane_result.sv
+++ b/rtl/cre_lane_result.sv
@@ -43,7 +43,12 @@
 
   output logic                  res_valid,
   output logic [127:0]          res_data,
-  input  logic                  result_ack
+  input  logic                  result_ack,
+
+  input  logic                  abort_valid,
+  input  logic [15:0]           abort_tag,
+  output logic [1:0]            parity_frozen,
+  output logic [3:0]            entry_shown
 );
 
   // Records, four candidates from packet to result
@@ -58,6 +63,7 @@
   logic             setup_capture;
   logic [1:0]       setup_luma_set;
   logic             result_load;
+  (* keep *) logic  result_pop;
 
   // Take the setup fields in the first cycle they are shown, ahead of the transfer
   assign setup_capture = setup_valid && !setup_held;
@@ -85,7 +91,7 @@
       end else if (setup_capture) begin
         setup_held <= 1'b1;
       end
-      result_pointer <= result_pointer + {2'd0, result_load};
+      result_pointer <= result_pointer + {2'd0, result_pop};
     end
   end
 
@@ -132,20 +138,117 @@
     end
   end
 
-  // Return the oldest candidate once its sums and snapshot are complete
-  logic [1:0] head;
-  logic       head_plain;
-  logic       head_format_error;
+  // Return the candidates in order, each once its sums and snapshot are complete or at once when aborted
+  logic [1:0]       head;
+  logic [1:0]       second;
+  logic             head_complete;
+  logic [2:0]       word_pointer;
+  logic [1:0]       word_entry;
+  logic [2:0]       words_shown;
+  logic             head_shown;
+  logic             word_plain;
+  logic             word_format_error;
+  logic             word_sums;
+  logic [3:0]       entry_live;
+  logic [3:0]       entry_named;
+  logic [3:0]       entry_marked;
+  logic             head_partial;
+  logic             second_frozen;
+
+  // The ECO gates the database's own nets with the nets marked keep, so synthesis must leave them whole
+  (* keep *) logic  result_done;
+  (* keep *) logic  head_frozen;
+  (* keep *) logic  result_early;
 
   assign head = result_pointer[1:0];
-  assign result_load = !res_valid && records_in_use != 3'd0 && entry_bank_done[head] == 3'b111 && entry_copy_done[head] && entry_cost_done[head];
-  assign head_plain = !entry_port_error[head] && !entry_no_context[head] && !entry_setup_error[head];
-  assign head_format_error = entry_port_error[head] || (entry_setup_error[head] && !entry_no_context[head]);
-  assign sums_clear = result_load;
+  assign second = head + 2'd1;
+  assign head_complete = records_in_use != 3'd0 && entry_bank_done[head] == 3'b111 && entry_copy_done[head] && entry_cost_done[head];
+
+  // Words load in candidate order from word_pointer, so the records from the oldest up to it have shown
+  // an aborted word and are still being finished
+  assign word_entry = word_pointer[1:0];
+  assign words_shown = word_pointer - result_pointer;
+  assign head_shown = words_shown != 3'd0;
+
+  always_comb begin
+    for (int e = 0; e < 4; e++) begin
+      entry_live[e] = {1'b0, 2'(e) - head} < records_in_use;
+      entry_shown[e] = {1'b0, 2'(e) - head} < words_shown;
+    end
+  end
+
+  // Compare an abort with every live record, and mark each that holds its tag
+  always_comb begin
+    for (int e = 0; e < 4; e++) begin
+      entry_named[e] = abort_valid && entry_live[e] && !entry_marked[e] && abort_tag == entry_tag[e];
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (!rst_n) begin
+      entry_marked <= 4'b0000;
+    end else begin
+      for (int e = 0; e < 4; e++) begin
+        if (result_pop && head == 2'(e)) begin
+          entry_marked[e] <= 1'b0;
+        end else if (entry_named[e]) begin
+          entry_marked[e] <= 1'b1;
+        end
+      end
+    end
+  end
+
+  // Keep the sums only for a record that was the oldest when it was marked
+  always_ff @(posedge clk_core) begin
+    if (!rst_n) begin
+      head_partial <= 1'b0;
+    end else if (result_pop) begin
+      head_partial <= 1'b0;
+    end else if (entry_named[head]) begin
+      head_partial <= 1'b1;
+    end
+  end
+
+  // Load a complete oldest record's word and retire it, or the next marked record's word at once
+  // A marked record retires without a second word when it completes.
+  assign result_done = !res_valid && !head_shown && head_complete && !entry_marked[head];
+  assign result_early = !res_valid && word_pointer != push_pointer && entry_marked[word_entry];
+  assign result_load = result_done || result_early;
+  assign result_pop = head_complete && (head_shown || result_done);
+  assign sums_clear = result_pop;
   assign sums_clear_parity = result_pointer[0];
 
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
+      word_pointer <= 3'd0;
+    end else begin
+      word_pointer <= word_pointer + {2'd0, result_load};
+    end
+  end
+
+  assign word_plain = !entry_port_error[word_entry] && !entry_no_context[word_entry] && !entry_setup_error[word_entry];
+  assign word_format_error = entry_port_error[word_entry] || (entry_setup_error[word_entry] && !entry_no_context[word_entry]);
+  assign word_sums = result_done || (!head_shown && head_partial);
+
+  // Freeze the two oldest records while they are marked and their word is not shown
+  // A later marked record shares its parity with an older live one, and waits behind it in the lane.
+  assign head_frozen = entry_marked[head] && !head_shown;
+  assign second_frozen = entry_marked[second] && words_shown < 3'd2;
+  assign parity_frozen[0] = head[0] ? second_frozen : head_frozen;
+  assign parity_frozen[1] = head[0] ? head_frozen : second_frozen;
+
+  // Check the pointers, that marks stand only on live records, and that a word loads one way
+  always_ff @(posedge clk_core) begin
+    if (rst_n) begin
+      assert (words_shown <= records_in_use);
+      assert ((entry_marked & ~entry_live) == 4'b0000);
+      assert (!(result_done && result_early));
+      assert (!(head_shown && !entry_marked[head]));
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (!rst_n) begin
       res_valid <= 1'b0;
     end else if (result_load) begin
       res_valid <= 1'b1;
@@ -157,15 +260,16 @@
   always_ff @(posedge clk_core) begin
     if (result_load) begin
       res_data <= '0;
-      if (head_plain) begin
+      if (word_plain && word_sums) begin
         res_data[95:0] <= sums[result_pointer[0]];
         res_data[FLAG_SATURATED] <= saturated[result_pointer[0]];
       end
-      res_data[111:96] <= entry_tag[head];
+      res_data[111:96] <= entry_tag[word_entry];
       res_data[FLAG_KIND_LSB +: 2] <= KIND_CANDIDATE;
-      res_data[FLAG_NO_CONTEXT] <= entry_no_context[head];
-      res_data[FLAG_FORMAT_ERROR] <= head_format_error;
-      res_data[FLAG_SNAPSHOT_LSB +: 2] <= entry_snapshot[head];
+      res_data[FLAG_NO_CONTEXT] <= entry_no_context[word_entry];
+      res_data[FLAG_FORMAT_ERROR] <= word_format_error;
+      res_data[FLAG_SNAPSHOT_LSB +: 2] <= entry_snapshot[word_entry];
+      res_data[FLAG_ABORTED] <= result_early;
     end
   end
 
--- /dev/null
+++ b/signoff/cre_top_abort.toml
@@ -0,0 +1,15 @@
+# Abort runs of the ECO revision
+#
+# Only for the design and bench checks: the runs of the abort packet on the ECO revision's RTL, with
+# the SRAM models that the bench simulates.
+
+include = ["signoff/cre_top.limits.toml"]
+design = "designs/cre_top_abort.json"
+
+[[macro]]
+name = "fakeram7_64x256"
+model = ["tb/macros/fakeram7_64x256.sv"]
+
+[[macro]]
+name = "fakeregfile_128x64"
+model = ["tb/macros/fakeregfile_128x64.sv"]
--- a/tb/cre_tb.sv
+++ b/tb/cre_tb.sv
@@ -4,7 +4,7 @@
 
 module cre_tb;
 
-  localparam int MAX_BEATS          = 16384;
+  localparam int MAX_BEATS          = 32768;
   localparam int MAX_WORDS          = 4096;
   localparam int RESET_CYCLES       = 16;
   localparam int RESET_SETTLE       = 8;
@@ -20,11 +20,24 @@
   localparam logic [3:0] TYPE_INIT      = 4'd2;
   localparam logic [3:0] TYPE_CANDIDATE = 4'd3;
   localparam logic [3:0] TYPE_COMMIT    = 4'd4;
+  localparam logic [3:0] TYPE_ABORT     = 4'd5;
 
   localparam logic [1:0] KIND_CANDIDATE = 2'd0;
   localparam logic [1:0] KIND_INIT      = 2'd2;
   localparam logic [1:0] KIND_COMMIT    = 2'd3;
 
+  // Abort ECO
+  localparam int FLAG_ABORTED          = 118;
+  localparam int ABORT_RESPONSE_LIMIT  = 6;
+  localparam int ABORT_DIRECTED_CASES  = 10;
+  localparam int ABORT_RESET_DELAY     = 40;
+
+  // With no packet waiting and the collector idle, the top takes a broadcast header from its acceptance
+  // at the pins to a lane's inputs in TOP_BROADCAST_CYCLES, and a lane's result word to res_valid in
+  // TOP_RESULT_CYCLES. The bench subtracts both from what it sees at the pins to get the lane's response.
+  localparam int TOP_BROADCAST_CYCLES = 3;
+  localparam int TOP_RESULT_CYCLES    = 6;
+
   // Block ports
   logic         clk_core   = 1'b0;
   logic         rst_core_n = 1'b0;
@@ -81,6 +94,9 @@
   int          ready_percent       = 100;
   bit          ready_drop_on_take  = 1'b0;
   bit          drain_before_commit = 1'b0;
+  bit          abort_must_hit      = 1'b0;
+  bit          abort_timed         = 1'b0;
+  string       abort_phase         = "";
   longint      max_cycles          = 400000;
   int          mismatch_limit      = 1;
   int unsigned gap_random          = 32'h1;
@@ -95,6 +111,7 @@
   logic [3:0]   beat_type [MAX_BEATS];
   int           beat_length [MAX_BEATS];
   int           beat_results_before [MAX_BEATS];
+  int           beat_abort_target [MAX_BEATS];
   longint       result_accept_cycle [MAX_WORDS];
   int           beat_total   = 0;
   int           word_total   = 0;
@@ -145,6 +162,15 @@
   int         copy_groups     = 0;
   int         full_groups     = 0;
 
+  // Aborts: acceptance cycle by the result index of the candidate named, and what came back
+  longint   abort_accept_cycle [int];
+  int       abort_hits            = 0;
+  int       abort_misses          = 0;
+  int       abort_responses       = 0;
+  int       abort_response_worst  = -1;
+  int       abort_wait_worst      = -1;
+  int       stream_held           = 0;
+
   // Result timing
   longint   candidate_cycle [$];
   realtime  candidate_time [$];
@@ -201,6 +227,7 @@
   function automatic void index_packets();
     int index   = 1;
     int results = 0;
+    int latest [int];
 
     packet_total = 0;
     for (int i = 0; i < MAX_BEATS; i++)
@@ -211,6 +238,14 @@
       beat_type[index]           = beat_memory[index][3:0];
       beat_length[index]         = header_length(beat_memory[index]);
       beat_results_before[index] = results;
+      beat_abort_target[index]   = -1;
+
+      // Name the latest candidate of each tag, which is the one whose abort response can be timed
+      if (beat_type[index] == TYPE_CANDIDATE)
+        latest[int'(beat_memory[index][31:16])] = results;
+      if (beat_type[index] == TYPE_ABORT && latest.exists(int'(beat_memory[index][31:16])))
+        beat_abort_target[index] = latest[int'(beat_memory[index][31:16])];
+
       if (returns_result(beat_type[index]))
         results++;
       packet_total++;
@@ -279,6 +314,57 @@
     end
   endfunction
 
+  // Sort partial sums by the phase that the abort cut
+  function automatic string abort_class(logic [127:0] seen, logic [127:0] expected);
+    if (seen[95:0] == '0)
+      return "none";
+    if (seen[95:0] == expected[95:0])
+      return "complete";
+    if (seen[71:0] == expected[71:0])
+      return "residual";
+    if (seen[95:72] == '0)
+      return "header";
+    return "mixed";
+  endfunction
+
+  // A word that the model marks aborted bounds the lane's word: either the abort found the candidate
+  // and its sums are partial, or it came too late and the word is the complete one without the flag.
+  function automatic logic [127:0] check_aborted(logic [127:0] seen, logic [127:0] expected);
+    logic [127:0] exact = expected & ~(128'd1 << FLAG_ABORTED);
+    string        phase;
+
+    if (!seen[FLAG_ABORTED]) begin
+      abort_misses++;
+      if (abort_must_hit)
+        fail($sformatf("result %0d: the abort of candidate %04h came back without the flag", words_checked,
+                       expected[111:96]));
+      $display("[cycle %0d] abort of candidate %04h came after its result", cycle, expected[111:96]);
+      return exact;
+    end
+
+    phase = abort_class(seen, expected);
+    abort_hits++;
+    $display("[cycle %0d] abort of candidate %04h: %s, sums %0d %0d %0d %0d of %0d %0d %0d %0d", cycle,
+             expected[111:96], phase, seen[23:0], seen[47:24], seen[71:48], seen[95:72],
+             expected[23:0], expected[47:24], expected[71:48], expected[95:72]);
+    for (int c = 0; c < 4; c++)
+      if (seen[24*c +: 24] > expected[24*c +: 24])
+        fail($sformatf("result %0d: partial sum %0d of aborted candidate %04h is %0d, above its complete %0d",
+                       words_checked, c, expected[111:96], seen[24*c +: 24], expected[24*c +: 24]));
+    if (phase == "mixed")
+      fail($sformatf("result %0d: aborted candidate %04h has residual bits before a complete header",
+                     words_checked, expected[111:96]));
+    if (abort_phase != "" && phase != abort_phase)
+      fail($sformatf("result %0d: the abort of candidate %04h cut phase %s, the run expects %s",
+                     words_checked, expected[111:96], phase, abort_phase));
+
+    // Saturated and format_error may still be clear when the abort came before they were found
+    if ((seen[114] && !expected[114]) || (seen[116] && !expected[116]))
+      fail($sformatf("result %0d: aborted candidate %04h sets a flag that its complete result lacks",
+                     words_checked, expected[111:96]));
+    return {exact[127:117], seen[116], exact[115], seen[114], exact[113:96], seen[95:0]} | (128'd1 << FLAG_ABORTED);
+  endfunction
+
   function automatic void check_word(logic [127:0] seen);
     logic [127:0] expected = word_memory[words_checked + 1];
     logic [127:0] mask     = '1;
@@ -287,6 +373,9 @@
     int           lane     = int'(seen[122:120]);
     int           snapshot = int'(seen[124:123]);
 
+    if (kind == KIND_CANDIDATE && expected[FLAG_ABORTED])
+      expected = check_aborted(seen, expected);
+
     // Compare every field but lane and snapshot, which depend on dispatch timing and are checked below
     if (kind == KIND_CANDIDATE || kind == KIND_COMMIT)
       mask[124:120] = '0;
@@ -352,11 +441,27 @@
   // Candidate port
 
   function automatic void note_accepted_beat();
+    int target;
+
     if (beat_is_header[send_index]) begin
       packets_sent++;
       total_packets++;
       if (returns_result(beat_type[send_index]))
         result_accept_cycle[beat_results_before[send_index]] = cycle;
+
+      // Report how long the block held the stream ahead of an abort, which delays the abort as much
+      if (beat_type[send_index] == TYPE_ABORT) begin
+        $display("[cycle %0d] abort of %04h taken, the stream held %0d cycles since the last abort", cycle,
+                 beat_memory[send_index][31:16], stream_held);
+        if (stream_held > abort_wait_worst)
+          abort_wait_worst = stream_held;
+        stream_held = 0;
+      end
+
+      // Time an abort only while every earlier result is out, so that the top holds nothing ahead of it
+      target = beat_abort_target[send_index];
+      if (beat_type[send_index] == TYPE_ABORT && target == words_checked && !abort_accept_cycle.exists(target))
+        abort_accept_cycle[target] = cycle;
     end
     send_index++;
     beats_sent++;
@@ -397,6 +502,19 @@
     return int'(ready_random % 100) < ready_percent;
   endfunction
 
+  function automatic void note_abort_response(longint pins);
+    int response = int'(pins) - TOP_BROADCAST_CYCLES - TOP_RESULT_CYCLES;
+
+    $display("[cycle %0d] abort response of candidate %04h: %0d cycles at the pins, %0d in the lane", cycle,
+             res_data[111:96], pins, response);
+    abort_responses++;
+    if (response > abort_response_worst)
+      abort_response_worst = response;
+    if (response > ABORT_RESPONSE_LIMIT)
+      fail($sformatf("the aborted result of candidate %04h left its lane %0d cycles after the abort reached it, over %0d",
+                     res_data[111:96], response, ABORT_RESPONSE_LIMIT));
+  endfunction
+
   function automatic void restart_case();
     send_index     = 1;
     beats_sent     = 0;
@@ -407,6 +525,7 @@
     last_activity  = cycle;
     tag_lane.delete();
     slot_history.delete();
+    abort_accept_cycle.delete();
     segment++;
   endfunction
 
@@ -455,6 +574,8 @@
 
       if (res_valid && words_checked >= word_total)
         fail($sformatf("unexpected result word %032h after all %0d expected words", res_data, word_total));
+      if (new_word && abort_timed && res_data[FLAG_ABORTED] && abort_accept_cycle.exists(words_checked))
+        note_abort_response(cycle - abort_accept_cycle[words_checked]);
       if (transfer)
         check_word(res_data);
 
@@ -471,6 +592,8 @@
     // Accept candidate beats
     if (accepted && judged)
       note_accepted_beat();
+    if (judged && cand_valid && !cand_ready)
+      stream_held++;
 
     // Sequence reset and drive the candidate port
     withdraw_random = xorshift(withdraw_random);
@@ -614,6 +737,25 @@
     apply_reset("reset_post");
   endtask
 
+  // Reset while lane 0 finishes a candidate whose aborted word has left, then run a case from the reset state
+  task automatic run_abort_reset();
+    int header;
+
+    load_case("eco_reset_pre");
+    header = find_packet(TYPE_ABORT, 1, 1);
+    if (header == 0)
+      fail("case eco_reset_pre holds no abort packet");
+    wait_release();
+    wait_accepted(header);
+    wait_cycles(ABORT_RESET_DELAY);
+    $display("[cycle %0d] reset %0d cycles after the abort at beat %0d was taken, %0d aborted words back",
+             cycle, ABORT_RESET_DELAY, header, abort_hits);
+    if (abort_hits == 0)
+      fail("the aborted word of eco_reset_pre was not back before the reset");
+    apply_reset("eco_reset_post");
+    wait_case_done();
+  endtask
+
   task automatic run_reset_rounds();
     for (int round = 0; round < 3; round++) begin
       $display("[cycle %0d] reset round %0d", cycle, round);
@@ -639,6 +781,33 @@
     end
   endtask
 
+  // Directed abort runs: packets back to back and res_ready high, so that every abort lands where the
+  // vectors place it
+  function automatic void configure_abort(string name);
+    string names [ABORT_DIRECTED_CASES] = '{"eco_header", "eco_residual", "eco_phase", "eco_queued", "eco_unknown",
+                                           "eco_commit", "eco_twice", "eco_waiting", "eco_stale",
+                                           "eco_outstanding"};
+    string found;
+    string timing;
+
+    if (!(name inside {names}))
+      fail($sformatf("unknown test %s", name));
+    gap_percent    = 0;
+    ready_percent  = 100;
+    abort_timed    = !(name inside {"eco_queued", "eco_unknown", "eco_waiting"});
+    abort_must_hit = !(name inside {"eco_unknown", "eco_outstanding"});
+    case (name)
+      "eco_header":             abort_phase = "header";
+      "eco_residual", "eco_stale": abort_phase = "residual";
+      "eco_queued":             abort_phase = "none";
+      default:                  abort_phase = "";
+    endcase
+    found  = abort_must_hit ? "must find their candidates" : "may come late";
+    timing = abort_timed ? "timed" : "not timed";
+    $display("run %s: aborts %s, phase cut %s, response %s", test_name, found,
+             abort_phase == "" ? "any" : abort_phase, timing);
+  endfunction
+
   // Run settings by test name
   task automatic configure_run();
     int stream_seed;
@@ -716,7 +885,22 @@
         ready_percent   = 80;
         copies_in_lanes = 1'b1;
       end
-      default: fail($sformatf("unknown test %s", test_name));
+      "eco_stream": begin
+        case_name           = "eco_stream";
+        drain_before_commit = 1'b1;
+      end
+      "eco_reset": begin
+        case_name      = "eco_reset_pre";
+        gap_percent    = 0;
+        ready_percent  = 100;
+        abort_timed    = 1'b1;
+        abort_must_hit = 1'b1;
+        abort_phase    = "residual";
+      end
+      default: begin
+        case_name = test_name;
+        configure_abort(case_name);
+      end
     endcase
     void'($value$plusargs("case=%s", case_name));
 
@@ -844,6 +1028,18 @@
     end
     if (mismatches > 0)
       fail($sformatf("%0d result words mismatched", mismatches));
+    if (abort_timed) begin
+      if (abort_responses == 0)
+        fail("no abort response could be timed");
+      $display("run %s: %0d abort responses timed", test_name, abort_responses);
+      $display("FIGURE abort_response_cycles %0d", abort_response_worst);
+    end
+    if (abort_hits + abort_misses > 0)
+      $display("run %s: %0d aborts found their candidate, %0d came late", test_name, abort_hits, abort_misses);
+    if (abort_wait_worst >= 0)
+      $display("run %s: the stream was held for at most %0d cycles ahead of an abort", test_name, abort_wait_worst);
+    if (test_name == "eco_stream" && abort_hits == 0)
+      fail("no abort of the stream found its candidate");
 
     $display("run %s: %0d packets and %0d beats sent, %0d results checked, %0d resets, %0d words taken in reset",
              test_name, total_packets, total_beats, total_words, resets_done, reset_words);
@@ -857,6 +1053,8 @@
 
     if (test_name == "reset") begin
       run_reset_rounds();
+    end else if (test_name == "eco_reset") begin
+      run_abort_reset();
     end else begin
       load_case(case_name);
       wait_release();
