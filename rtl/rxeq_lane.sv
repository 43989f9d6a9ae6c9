// Lane partition: elastic buffer, two-layer equalizer, slicer, capture and deskew.
module rxeq_lane #(
  parameter int HIDDEN = 2
) (
  input  logic         rclk,
  input  logic         rrst_n,
  input  logic [239:0] lane_data,
  input  logic         cclk,
  input  logic         crst_n,
  output logic [39:0]  dec_data,
  output logic         dec_valid,
  output logic         dec_ready,
  output logic [63:0]  cap_data,
  output logic         cap_valid,
  output logic         cap_last,
  input  logic         wt_valid,
  input  logic [3:0]   wt_addr,
  input  logic [7:0]   wt_data,
  input  logic         wt_commit,
  input  logic [3:0]   wt_set,
  input  logic [5:0]   dsk_delay,
  input  logic [4:0]   dsk_shift,
  input  logic         dsk_load,
  input  logic [2:0]   node_id,
  input  logic         rgclk,
  input  logic         rgrst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [5:0]   scan_in,          // chains not stitched yet
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  output logic [5:0]   scan_out
);

  // RESETS
  logic c_rst_n;
  logic r_rst_n;
  logic g_rst_n;
  logic c_rst;
  logic r_rst;
  logic g_rst;
  logic test_en;

  rxeq_rst_sync u_crst_sync (
    .clk        (cclk),
    .arst_n     (crst_n),
    .test_mode  (test_mode),
    .rst_n_sync (c_rst_n)
  );

  rxeq_rst_sync u_rrst_sync (
    .clk        (rclk),
    .arst_n     (rrst_n),
    .test_mode  (test_mode),
    .rst_n_sync (r_rst_n)
  );

  rxeq_rst_sync u_rgrst_sync (
    .clk        (rgclk),
    .arst_n     (rgrst_n),
    .test_mode  (test_mode),
    .rst_n_sync (g_rst_n)
  );

  assign c_rst = !c_rst_n;
  assign r_rst = !r_rst_n;
  assign g_rst = !g_rst_n;
  assign test_en = scan_en || test_mode;

  assign scan_out = 6'd0;

  // ELASTIC BUFFER
  logic                     held;
  logic                     word_2;
  logic [HIDDEN-1:0][143:0] window_3;
  logic                     overflow;
  logic                     underflow;

  rxeq_eb #(
    .COPIES (HIDDEN)
  ) u_eb (
    .rclk      (rclk),
    .r_rst     (r_rst),
    .lane_data (lane_data),
    .cclk      (cclk),
    .c_rst     (c_rst),
    .test_en   (test_en),
    .held      (held),
    .word      (word_2),
    .window    (window_3),
    .overflow  (overflow),
    .underflow (underflow)
  );

  assign dec_ready = !held;

  // WEIGHTS
  logic                 attach;
  logic                 attach_slot;
  logic                 have_set;
  logic [3:0]           current_set;
  logic [36*HIDDEN-1:0] w1_source;
  logic [16*HIDDEN-1:0] offset1_source;
  logic [36*HIDDEN-1:0] w2_source;
  logic [18:0]          offset2_source;

  // STAGE CONTROL
  // Stage n is n cycles after the read decision in the buffer: the window at
  // 3, layer-1 sums at 4, activations at 5, layer-2 sums at 6, y at 7,
  // decisions at 8, the shifted word at 9 and dec_data at 10.
  // Word valid bits are dropped while the read side is held. The commit token
  // and its bank travel on regardless, so every layer still loads the set.
  logic [8:3] valid;
  logic [8:4] record;
  logic [5:3] token;
  logic [5:3] slot;
  logic       take;

  always_ff @(posedge cclk) begin
    if (c_rst) begin
      valid <= '0;
      record <= '0;
      token <= '0;
      slot <= '0;
    end else begin
      valid[3] <= word_2 && (have_set || attach) && !held;
      valid[8:4] <= valid[7:3] & {5{!held}};
      record[8:4] <= {record[7:4], take} & {5{!held}};
      token <= {token[4:3], attach};
      slot <= {slot[4:3], attach_slot};
    end
  end

  rxeq_wregs #(
    .HIDDEN (HIDDEN)
  ) u_wregs (
    .cclk           (cclk),
    .rst            (c_rst),
    .test_en        (test_en),
    .wt_valid       (wt_valid),
    .wt_addr        (wt_addr),
    .wt_data        (wt_data),
    .wt_commit      (wt_commit),
    .wt_set         (wt_set),
    .word           (word_2),
    .attach         (attach),
    .attach_slot    (attach_slot),
    .have_set       (have_set),
    .current_set    (current_set),
    .w2_slot        (slot[3]),
    .offset2_slot   (slot[5]),
    .w1_source      (w1_source),
    .offset1_source (offset1_source),
    .w2_source      (w2_source),
    .offset2_source (offset2_source)
  );

  // EQUALIZER
  logic [2:0][176*HIDDEN-1:0] act_5;
  logic [379:0]               y_7;
  logic [39:0]                decision_8;
  logic [99:0]                err_8;

  rxeq_l1 #(
    .HIDDEN (HIDDEN)
  ) u_l1 (
    .cclk          (cclk),
    .test_en       (test_en),
    .load          (attach),
    .w1_source     (w1_source),
    .offset_source (offset1_source),
    .window        (window_3),
    .act           (act_5)
  );

  rxeq_l2 #(
    .HIDDEN (HIDDEN)
  ) u_l2 (
    .cclk          (cclk),
    .test_en       (test_en),
    .load_weights  (token[4]),
    .w2_source     (w2_source),
    .load_offset   (token[5]),
    .offset_source (offset2_source),
    .act           (act_5),
    .y             (y_7)
  );

  rxeq_slicer u_slicer (
    .cclk     (cclk),
    .y        (y_7),
    .decision (decision_8),
    .err      (err_8)
  );

  // CAPTURE
  logic       capture_enable;
  logic [7:0] cap_sequence;

  rxeq_capture u_capture (
    .cclk          (cclk),
    .rst           (c_rst),
    .test_en       (test_en),
    .restart       (held),
    .enable        (capture_enable),
    .word          (valid[3]),
    .window        (window_3[0]),
    .weight_set    (current_set),
    .take          (take),
    .send          (record[8]),
    .err           (err_8),
    .cap_data      (cap_data),
    .cap_valid     (cap_valid),
    .cap_last      (cap_last),
    .last_sequence (cap_sequence)
  );

  // DESKEW
  rxeq_dskew u_dskew (
    .cclk      (cclk),
    .rst       (c_rst),
    .test_en   (test_en),
    .restart   (held),
    .dsk_delay (dsk_delay),
    .dsk_shift (dsk_shift),
    .dsk_load  (dsk_load),
    .word      (valid[8]),
    .decision  (decision_8),
    .dec_data  (dec_data),
    .dec_valid (dec_valid)
  );

  // LANE REGISTERS
  rxeq_lane_regs u_regs (
    .rgclk          (rgclk),
    .rg_rst         (g_rst),
    .node_id        (node_id),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .cclk           (cclk),
    .c_rst          (c_rst),
    .capture_enable (capture_enable),
    .dec_ready      (dec_ready),
    .weight_set     (current_set),
    .cap_sequence   (cap_sequence),
    .overflow       (overflow),
    .underflow      (underflow)
  );

endmodule
