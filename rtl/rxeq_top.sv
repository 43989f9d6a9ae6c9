// Four-lane PAM4 receive equalizer with lane merge, alignment and on-chip training.
module rxeq_top #(
  parameter int HIDDEN = 2
) (
  // LANES
  input  logic [239:0] lane0_data,
  input  logic [239:0] lane1_data,
  input  logic [239:0] lane2_data,
  input  logic [239:0] lane3_data,
  input  logic         rclk0,
  input  logic         rclk1,
  input  logic         rclk2,
  input  logic         rclk3,
  input  logic         rrst0_n,
  input  logic         rrst1_n,
  input  logic         rrst2_n,
  input  logic         rrst3_n,

  // DECISIONS
  output logic [159:0] dec_data,
  output logic         dec_valid,
  input  logic         cclk,
  input  logic         crst_n,

  // RING
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         rgclk,
  input  logic         rgrst_n,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int NPARAM = 7 * HIDDEN + 1;

  logic test_en;

  assign test_en = scan_en || test_mode;

  // RESETS
  logic c_rst_n;
  logic rg_rst_n;
  logic c_rst;
  logic rg_rst;

  rxeq_rst_sync u_crst_sync (
    .clk        (cclk),
    .arst_n     (crst_n),
    .test_mode  (test_mode),
    .rst_n_sync (c_rst_n)
  );

  rxeq_rst_sync u_rgrst_sync (
    .clk        (rgclk),
    .arst_n     (rgrst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rg_rst_n)
  );

  assign rg_rst = !rg_rst_n;

  // CORE RESET TREE
  // The synchronized core reset leaves the synchronizer through one more
  // register for each area that it serves: one per lane band, one for the
  // engine and one for the central control. Every copy is one cycle behind
  // the synchronizer, so all of them release in the same cycle.
  logic [3:0] lane_rst;
  logic       train_rst;
  logic       ring_rst;

  always_ff @(posedge cclk) begin
    c_rst <= !c_rst_n;
    train_rst <= !c_rst_n;
    ring_rst <= !c_rst_n;
  end

  // LANE SIGNALS
  logic [3:0][39:0]  lane_dec_data;
  logic [3:0]        lane_dec_valid;
  logic [3:0]        lane_dec_ready;
  logic [3:0][63:0]  cap_data;
  logic [3:0]        cap_valid;
  logic [3:0]        cap_last;
  logic [3:0]        wt_valid;
  logic [3:0][3:0]   wt_addr;
  logic [3:0][7:0]   wt_data;
  logic [3:0]        wt_commit;
  logic [3:0][3:0]   wt_set;
  logic [3:0][5:0]   dsk_delay;
  logic [3:0][4:0]   dsk_shift;
  logic [3:0]        dsk_load;
  logic [3:0]        locked;

  // RING THREAD
  // The ring runs from the top node to lane 3 and down to lane 0, so
  // ring_link[n + 1] enters lane n and ring_link[n] leaves it.
  logic [4:0][7:0]   ring_link_data;
  logic [4:0]        ring_link_valid;

  // SCAN CHAINS
  // Chains 0 to 3 (cclk) and 8 (rgclk) run through the lanes from lane 0 to
  // lane 3, and chain 4 + n is lane n's rclk chain. The layout stitches the
  // top's own flops of a chain in front of lane 0.
  logic [3:0][5:0] lane_scan_in;
  logic [3:0][5:0] lane_scan_out;

  assign lane_scan_in[0] = {scan_in[8], scan_in[4], scan_in[3:0]};
  for (genvar n = 1; n < 4; n++) begin : g_scan
    assign lane_scan_in[n] = {lane_scan_out[n - 1][5], scan_in[4 + n], lane_scan_out[n - 1][3:0]};
  end
  assign scan_out = {lane_scan_out[3][5], lane_scan_out[3][4], lane_scan_out[2][4],
                     lane_scan_out[1][4], lane_scan_out[0][4], lane_scan_out[3][3:0]};

  // LANE PARTITIONS
  // Hardened partitions take no parameter override: their own HIDDEN default
  // must equal this one.
  rxeq_lane u_lane0 (
    .rclk           (rclk0),
    .rrst_n         (rrst0_n),
    .lane_data      (lane0_data),
    .cclk           (cclk),
    .crst_n         (crst_n),
    .dec_data       (lane_dec_data[0]),
    .dec_valid      (lane_dec_valid[0]),
    .dec_ready      (lane_dec_ready[0]),
    .cap_data       (cap_data[0]),
    .cap_valid      (cap_valid[0]),
    .cap_last       (cap_last[0]),
    .wt_valid       (wt_valid[0]),
    .wt_addr        (wt_addr[0]),
    .wt_data        (wt_data[0]),
    .wt_commit      (wt_commit[0]),
    .wt_set         (wt_set[0]),
    .dsk_delay      (dsk_delay[0]),
    .dsk_shift      (dsk_shift[0]),
    .dsk_load       (dsk_load[0]),
    .node_id        (3'd0),
    .rgclk          (rgclk),
    .rgrst_n        (rgrst_n),
    .ring_in_data   (ring_link_data[1]),
    .ring_in_valid  (ring_link_valid[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_in[0]),
    .ring_out_data  (ring_link_data[0]),
    .ring_out_valid (ring_link_valid[0]),
    .scan_out       (lane_scan_out[0])
  );

  rxeq_lane u_lane1 (
    .rclk           (rclk1),
    .rrst_n         (rrst1_n),
    .lane_data      (lane1_data),
    .cclk           (cclk),
    .crst_n         (crst_n),
    .dec_data       (lane_dec_data[1]),
    .dec_valid      (lane_dec_valid[1]),
    .dec_ready      (lane_dec_ready[1]),
    .cap_data       (cap_data[1]),
    .cap_valid      (cap_valid[1]),
    .cap_last       (cap_last[1]),
    .wt_valid       (wt_valid[1]),
    .wt_addr        (wt_addr[1]),
    .wt_data        (wt_data[1]),
    .wt_commit      (wt_commit[1]),
    .wt_set         (wt_set[1]),
    .dsk_delay      (dsk_delay[1]),
    .dsk_shift      (dsk_shift[1]),
    .dsk_load       (dsk_load[1]),
    .node_id        (3'd1),
    .rgclk          (rgclk),
    .rgrst_n        (rgrst_n),
    .ring_in_data   (ring_link_data[2]),
    .ring_in_valid  (ring_link_valid[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_in[1]),
    .ring_out_data  (ring_link_data[1]),
    .ring_out_valid (ring_link_valid[1]),
    .scan_out       (lane_scan_out[1])
  );

  rxeq_lane u_lane2 (
    .rclk           (rclk2),
    .rrst_n         (rrst2_n),
    .lane_data      (lane2_data),
    .cclk           (cclk),
    .crst_n         (crst_n),
    .dec_data       (lane_dec_data[2]),
    .dec_valid      (lane_dec_valid[2]),
    .dec_ready      (lane_dec_ready[2]),
    .cap_data       (cap_data[2]),
    .cap_valid      (cap_valid[2]),
    .cap_last       (cap_last[2]),
    .wt_valid       (wt_valid[2]),
    .wt_addr        (wt_addr[2]),
    .wt_data        (wt_data[2]),
    .wt_commit      (wt_commit[2]),
    .wt_set         (wt_set[2]),
    .dsk_delay      (dsk_delay[2]),
    .dsk_shift      (dsk_shift[2]),
    .dsk_load       (dsk_load[2]),
    .node_id        (3'd2),
    .rgclk          (rgclk),
    .rgrst_n        (rgrst_n),
    .ring_in_data   (ring_link_data[3]),
    .ring_in_valid  (ring_link_valid[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_in[2]),
    .ring_out_data  (ring_link_data[2]),
    .ring_out_valid (ring_link_valid[2]),
    .scan_out       (lane_scan_out[2])
  );

  rxeq_lane u_lane3 (
    .rclk           (rclk3),
    .rrst_n         (rrst3_n),
    .lane_data      (lane3_data),
    .cclk           (cclk),
    .crst_n         (crst_n),
    .dec_data       (lane_dec_data[3]),
    .dec_valid      (lane_dec_valid[3]),
    .dec_ready      (lane_dec_ready[3]),
    .cap_data       (cap_data[3]),
    .cap_valid      (cap_valid[3]),
    .cap_last       (cap_last[3]),
    .wt_valid       (wt_valid[3]),
    .wt_addr        (wt_addr[3]),
    .wt_data        (wt_data[3]),
    .wt_commit      (wt_commit[3]),
    .wt_set         (wt_set[3]),
    .dsk_delay      (dsk_delay[3]),
    .dsk_shift      (dsk_shift[3]),
    .dsk_load       (dsk_load[3]),
    .node_id        (3'd3),
    .rgclk          (rgclk),
    .rgrst_n        (rgrst_n),
    .ring_in_data   (ring_link_data[4]),
    .ring_in_valid  (ring_link_valid[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_in[3]),
    .ring_out_data  (ring_link_data[3]),
    .ring_out_valid (ring_link_valid[3]),
    .scan_out       (lane_scan_out[3])
  );

  // CAPTURE WRITERS
  logic [3:0]       bank_ready;
  logic [3:0]       bank_done;
  logic [3:0]       rd_en;
  logic [3:0][7:0]  rd_addr;
  logic [3:0][63:0] rd_data;
  logic [3:0][15:0] dropped;

  // A sample reaches the inner PAM4 level (x = -8 or +8) or beyond
  function automatic logic inner_level(logic signed [5:0] x);
    return x >= 6'sd8 || x <= -6'sd8;
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic rst;

    always_ff @(posedge cclk) begin
      rst <= !c_rst_n;
    end

    assign lane_rst[n] = rst;

    // Records of an unlocked lane are not trained, because the decision-directed
    // error means nothing without signal. The lock is taken between records, so
    // a record is kept or dropped whole.
    logic train_record;

    always_ff @(posedge cclk) begin
      if (rst) begin
        train_record <= 1'b0;
      end else if (!cap_valid[n] || cap_last[n]) begin
        train_record <= locked[n];
      end
    end

    // RECORD SIGNAL
    // The detector stays locked for three markers after the signal is lost, so
    // a record is also dropped when no sample of its window reaches the inner
    // level. The window fills beats 0 to 2. Without signal the last beat is held
    // back, and the capture writer then writes the next record over this one.
    logic [1:0] beat;
    logic [3:0] tail;                   // bits [63:60] of the previous beat
    logic       window_hit;
    logic       window_signal;

    always_comb begin
      window_hit = 1'b0;
      case (beat)
        2'd0: begin
          for (int j = 0; j < 10; j++) begin
            window_hit |= inner_level(cap_data[n][6*j +: 6]);
          end
        end
        2'd1: begin
          window_hit = inner_level({cap_data[n][1:0], tail});
          for (int j = 0; j < 10; j++) begin
            window_hit |= inner_level(cap_data[n][2 + 6*j +: 6]);
          end
        end
        2'd2: begin
          window_hit = inner_level({cap_data[n][3:0], tail[3:2]}) ||
                       inner_level(cap_data[n][9:4]) || inner_level(cap_data[n][15:10]);
        end
        default: ;
      endcase
    end

    always_ff @(posedge cclk) begin
      tail <= cap_data[n][63:60];
      if (rst || !cap_valid[n] || cap_last[n]) begin
        beat <= 2'd0;
        window_signal <= 1'b0;
      end else begin
        beat <= beat + 2'd1;
        window_signal <= window_signal || window_hit;
      end
    end

    rxeq_capwr u_capwr (
      .cclk       (cclk),
      .rst        (rst),
      .cap_data   (cap_data[n]),
      .cap_valid  (cap_valid[n] && train_record && (window_signal || !cap_last[n])),
      .cap_last   (cap_last[n]),
      .bank_ready (bank_ready[n]),
      .bank_done  (bank_done[n]),
      .rd_en      (rd_en[n]),
      .rd_addr    (rd_addr[n]),
      .rd_data    (rd_data[n]),
      .dropped    (dropped[n])
    );
  end

  // TRAINING
  logic                     align_enable;
  logic                     train_enable;
  logic                     align_restart;
  logic [7:0]               upd_groups;
  logic [5:0]               step_shift;
  logic [3:0][15:0]         stale_count;
  logic [3:0][3:0]          cur_set;
  logic [3:0][7:0]          update_count;
  logic [3:0][NPARAM*8-1:0] cur_weights;

  rxeq_train #(
    .HIDDEN (HIDDEN)
  ) u_train (
    .cclk         (cclk),
    .rst          (train_rst),
    .test_en      (test_en),
    .bank_ready   (bank_ready),
    .bank_done    (bank_done),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .train_enable (train_enable),
    .upd_groups   (upd_groups),
    .step_shift   (step_shift),
    .wt_valid     (wt_valid),
    .wt_addr      (wt_addr),
    .wt_data      (wt_data),
    .wt_commit    (wt_commit),
    .wt_set       (wt_set),
    .stale_count  (stale_count),
    .cur_set      (cur_set),
    .update_count (update_count),
    .cur_weights  (cur_weights)
  );

  // ALIGNMENT AND MERGE
  logic        merge_run;
  logic        merge_fault;
  logic [15:0] restarts;

  rxeq_align u_align (
    .cclk        (cclk),
    .rst         (c_rst),
    .lane_rst    (lane_rst),
    .enable      (align_enable),
    .restart     (align_restart),
    .dec_data    (lane_dec_data),
    .dec_valid   (lane_dec_valid),
    .dec_ready   (lane_dec_ready),
    .merge_fault (merge_fault),
    .merge_run   (merge_run),
    .locked      (locked),
    .restarts    (restarts),
    .dsk_delay   (dsk_delay),
    .dsk_shift   (dsk_shift),
    .dsk_load    (dsk_load)
  );

  rxeq_merge u_merge (
    .cclk         (cclk),
    .rst          (c_rst),
    .lane_rst     (lane_rst),
    .test_en      (test_en),
    .enable       (merge_run),
    .dec_data_in  (lane_dec_data),
    .dec_valid_in (lane_dec_valid),
    .dec_data     (dec_data),
    .dec_valid    (dec_valid),
    .fault        (merge_fault)
  );

  // STATUS COPIES
  // Status crosses the die to the ring master, so each lane band and the
  // alignment unit send it from registers of their own.
  logic [3:0]       locked_status;
  logic [3:0][15:0] dropped_status;
  logic             running_status;
  logic [15:0]      restarts_status;

  always_ff @(posedge cclk) begin
    running_status <= merge_run;
    restarts_status <= restarts;
  end

  for (genvar n = 0; n < 4; n++) begin : g_status
    always_ff @(posedge cclk) begin
      locked_status[n] <= locked[n];
      dropped_status[n] <= dropped[n];
    end
  end

  // RING MASTER
  rxeq_ring_master #(
    .HIDDEN (HIDDEN)
  ) u_ring_master (
    .rgclk               (rgclk),
    .rg_rst              (rg_rst),
    .cclk                (cclk),
    .c_rst               (ring_rst),
    .ring_in_data        (ring_in_data),
    .ring_in_valid       (ring_in_valid),
    .ring_out_data       (ring_out_data),
    .ring_out_valid      (ring_out_valid),
    .lane_ring_in_data   (ring_link_data[4]),
    .lane_ring_in_valid  (ring_link_valid[4]),
    .lane_ring_out_data  (ring_link_data[0]),
    .lane_ring_out_valid (ring_link_valid[0]),
    .align_enable        (align_enable),
    .train_enable        (train_enable),
    .align_restart       (align_restart),
    .upd_groups          (upd_groups),
    .step_shift          (step_shift),
    .locked              (locked_status),
    .merge_running       (running_status),
    .restarts            (restarts_status),
    .dropped             (dropped_status),
    .stale_count         (stale_count),
    .cur_set             (cur_set),
    .update_count        (update_count),
    .cur_weights         (cur_weights)
  );

endmodule
