// Lane candidate records and result

module cre_lane_result
  import cre_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,

  input  logic                  record_push,
  input  logic [15:0]           record_tag,
  input  logic [1:0]            record_snapshot,
  input  logic                  record_port_error,
  input  logic                  record_no_context,

  input  logic                  setup_valid,
  input  logic                  setup_ready,
  input  logic [1:0]            setup_luma_kind,
  input  logic                  setup_field,
  input  logic                  setup_error,

  input  logic [2:0]            bank_done_valid,
  input  logic [2:0][1:0]       bank_done_candidate,
  input  logic                  copy_done_valid,
  input  logic [1:0]            copy_done_candidate,
  input  logic                  cost_done_valid,
  input  logic [1:0]            cost_done_candidate,

  input  logic [1:0][3:0][23:0] sums,
  input  logic [1:0]            saturated,
  output logic                  sums_clear,
  output logic                  sums_clear_parity,

  output logic [2:0]            push_pointer,
  output logic [2:0]            result_pointer,
  output logic [2:0]            records_in_use,
  output logic [3:0][1:0]       entry_snapshot,
  output logic [3:0]            entry_setup_seen,
  output logic [3:0][1:0]       entry_luma_set,
  output logic [3:0]            entry_chroma_set,
  output logic [3:0]            entry_suppress_known,
  output logic [3:0]            entry_suppress,
  output logic [3:0]            entry_no_context,

  output logic                  res_valid,
  output logic [127:0]          res_data,
  input  logic                  result_ack
);

  // Records, four candidates from packet to result
  logic [3:0][15:0] entry_tag;
  logic [3:0]       entry_port_error;
  logic [3:0]       entry_setup_error;
  logic [3:0][2:0]  entry_bank_done;
  logic [3:0]       entry_copy_done;
  logic [3:0]       entry_cost_done;
  logic [1:0]       setup_pointer;
  logic             setup_held;
  logic             setup_capture;
  logic [1:0]       setup_luma_set;
  logic             result_load;

  // Take the setup fields in the first cycle they are shown, ahead of the transfer
  assign setup_capture = setup_valid && !setup_held;

  always_comb begin
    case ({setup_field, setup_luma_kind == 2'd3})
      2'b01:   setup_luma_set = 2'd2;
      2'b10:   setup_luma_set = 2'd1;
      2'b11:   setup_luma_set = 2'd3;
      default: setup_luma_set = 2'd0;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      push_pointer <= 3'd0;
      setup_pointer <= 2'd0;
      setup_held <= 1'b0;
      result_pointer <= 3'd0;
    end else begin
      push_pointer <= push_pointer + {2'd0, record_push};
      setup_pointer <= setup_pointer + {1'b0, setup_capture};
      if (setup_valid && setup_ready) begin
        setup_held <= 1'b0;
      end else if (setup_capture) begin
        setup_held <= 1'b1;
      end
      result_pointer <= result_pointer + {2'd0, result_load};
    end
  end

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < 4; e++) begin
      if (record_push && push_pointer[1:0] == 2'(e)) begin
        entry_tag[e] <= record_tag;
        entry_snapshot[e] <= record_snapshot;
        entry_port_error[e] <= record_port_error;
        entry_no_context[e] <= record_no_context;
        entry_setup_seen[e] <= 1'b0;
        entry_setup_error[e] <= 1'b0;
        entry_bank_done[e] <= 3'b000;
        entry_copy_done[e] <= 1'b0;
        entry_cost_done[e] <= 1'b0;
      end else begin
        if (setup_capture && setup_pointer == 2'(e)) begin
          entry_setup_seen[e] <= 1'b1;
          entry_setup_error[e] <= setup_error;
          entry_luma_set[e] <= setup_luma_set;
          entry_chroma_set[e] <= setup_field;
        end
        for (int k = 0; k < 3; k++) begin
          if (bank_done_valid[k] && bank_done_candidate[k] == 2'(e)) begin
            entry_bank_done[e][k] <= 1'b1;
          end
        end
        if (copy_done_valid && copy_done_candidate == 2'(e)) begin
          entry_copy_done[e] <= 1'b1;
        end
        if (cost_done_valid && cost_done_candidate == 2'(e)) begin
          entry_cost_done[e] <= 1'b1;
        end
      end
    end
  end

  assign records_in_use = push_pointer - result_pointer;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_suppress_known[e] = entry_port_error[e] || entry_no_context[e] || entry_setup_seen[e];
      entry_suppress[e] = entry_port_error[e] || entry_no_context[e] || entry_setup_error[e];
    end
  end

  // Return the oldest candidate once its sums and snapshot are complete
  logic [1:0] head;
  logic       head_plain;
  logic       head_format_error;

  assign head = result_pointer[1:0];
  assign result_load = !res_valid && records_in_use != 3'd0 && entry_bank_done[head] == 3'b111 && entry_copy_done[head] && entry_cost_done[head];
  assign head_plain = !entry_port_error[head] && !entry_no_context[head] && !entry_setup_error[head];
  assign head_format_error = entry_port_error[head] || (entry_setup_error[head] && !entry_no_context[head]);
  assign sums_clear = result_load;
  assign sums_clear_parity = result_pointer[0];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (result_load) begin
      res_valid <= 1'b1;
    end else if (result_ack) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (result_load) begin
      res_data <= '0;
      if (head_plain) begin
        res_data[95:0] <= sums[result_pointer[0]];
        res_data[FLAG_SATURATED] <= saturated[result_pointer[0]];
      end
      res_data[111:96] <= entry_tag[head];
      res_data[FLAG_KIND_LSB +: 2] <= KIND_CANDIDATE;
      res_data[FLAG_NO_CONTEXT] <= entry_no_context[head];
      res_data[FLAG_FORMAT_ERROR] <= head_format_error;
      res_data[FLAG_SNAPSHOT_LSB +: 2] <= entry_snapshot[head];
    end
  end

endmodule
