// Ring master: the top's ring node and registers, and the ring's path through the lanes.
module rxeq_ring_master #(
  parameter int HIDDEN = 2,
  localparam int NPARAM = 7 * HIDDEN + 1
) (
  input  logic                       rgclk,
  input  logic                       rg_rst,
  input  logic                       cclk,
  input  logic                       c_rst,

  // RING PORTS
  input  logic [7:0]                 ring_in_data,
  input  logic                       ring_in_valid,
  output logic [7:0]                 ring_out_data,
  output logic                       ring_out_valid,
  output logic [7:0]                 lane_ring_in_data,   // toward lane 3
  output logic                       lane_ring_in_valid,
  input  logic [7:0]                 lane_ring_out_data,  // back from lane 0
  input  logic                       lane_ring_out_valid,

  // CCLK CONTROLS
  output logic                       align_enable,
  output logic                       train_enable,
  output logic                       align_restart,
  output logic [7:0]                 upd_groups,
  output logic [5:0]                 step_shift,

  // CCLK STATUS
  input  logic [3:0]                 locked,
  input  logic                       merge_running,
  input  logic [15:0]                restarts,
  input  logic [3:0][15:0]           dropped,
  input  logic [3:0][15:0]           stale_count,
  input  logic [3:0][3:0]            cur_set,
  input  logic [3:0][7:0]            update_count,

  // CCLK WEIGHT STREAMS
  input  logic                       test_en,
  input  logic [3:0]                 wt_valid,
  input  logic [3:0][7:0]            wt_data,
  input  logic [3:0]                 wt_commit
);

  localparam logic [2:0] NODE_ID = 3'd4;
  localparam logic [15:0] ID_VALUE = 16'h5245;
  localparam int WEIGHT_REGS = (NPARAM + 1) / 2;

  // TOP NODE
  logic        reg_wr;
  logic [7:0]  reg_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] reg_wdata;               // no top register is wider than 8 bits
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] reg_rdata;

  rxeq_ring_node u_node (
    .rgclk     (rgclk),
    .rst       (rg_rst),
    .node_id   (NODE_ID),
    .in_data   (ring_in_data),
    .in_valid  (ring_in_valid),
    .out_data  (lane_ring_in_data),
    .out_valid (lane_ring_in_valid),
    .reg_wr    (reg_wr),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // RING RETURN
  always_ff @(posedge rgclk) begin
    ring_out_data <= lane_ring_out_data;
  end

  always_ff @(posedge rgclk) begin
    if (rg_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= lane_ring_out_valid;
    end
  end

  // CONTROL REGISTERS
  logic [1:0] ctrl_reg;
  logic [7:0] upd_groups_reg;
  logic [5:0] step_shift_reg;

  always_ff @(posedge rgclk) begin
    if (rg_rst) begin
      ctrl_reg <= 2'b11;
      upd_groups_reg <= 8'd16;
      step_shift_reg <= 6'd14;
    end else if (reg_wr) begin
      case (reg_addr)
        8'h01: ctrl_reg <= reg_wdata[1:0];
        8'h03: upd_groups_reg <= reg_wdata[7:0];
        8'h04: step_shift_reg <= reg_wdata[5:0];
        default: begin
        end
      endcase
    end
  end

  // RESTART REQUEST
  // The request is a level held until the cclk side echoes it and then drops
  // it again. A toggle would flip back on a ring reset and restart alignment.
  typedef enum logic [1:0] {
    RESTART_IDLE,
    RESTART_SEND,
    RESTART_DRAIN
  } restart_state_t;

  restart_state_t restart_state;
  logic           restart_again;
  logic           restart_write;
  logic           restart_echo;

  assign restart_write = reg_wr && reg_addr == 8'h02;

  always_ff @(posedge rgclk) begin
    if (rg_rst) begin
      restart_state <= RESTART_IDLE;
      restart_again <= 1'b0;
    end else begin
      case (restart_state)
        RESTART_IDLE: begin
          if (restart_write) begin
            restart_state <= RESTART_SEND;
          end
        end
        RESTART_SEND: begin
          if (restart_echo) begin
            restart_state <= RESTART_DRAIN;
          end
        end
        default: begin
          if (restart_write) begin
            restart_again <= 1'b1;
          end
          if (!restart_echo) begin
            restart_state <= restart_again || restart_write ? RESTART_SEND : RESTART_IDLE;
            restart_again <= 1'b0;
          end
        end
      endcase
    end
  end

  // WEIGHT STATUS
  // Each lane's current weights are rebuilt here from the stream that loads the
  // lane, so that only the narrow streams cross the band to this corner.
  logic [3:0][NPARAM*8-1:0] cur_weights;

  for (genvar n = 0; n < 4; n++) begin : g_copy
    rxeq_weight_copy #(
      .NPARAM (NPARAM)
    ) u_copy (
      .cclk      (cclk),
      .rst       (c_rst),
      .test_en   (test_en),
      .wt_valid  (wt_valid[n]),
      .wt_data   (wt_data[n]),
      .wt_commit (wt_commit[n]),
      .weights   (cur_weights[n])
    );
  end

  // CLOCK CROSSING
  localparam int CW = 17;
  localparam int SW = 22 + 4 * (16 + 16 + 4 + 8 + NPARAM * 8);
  localparam logic [CW-1:0] CTRL_RESET = {6'd14, 8'd16, 1'b0, 2'b11};

  logic [CW-1:0] rg_ctrl;
  logic [CW-1:0] c_ctrl;
  logic [SW-1:0] rg_status;
  logic [SW-1:0] c_status;
  logic          c_restart_level;
  logic          c_restart_seen;

  assign rg_ctrl = {step_shift_reg, upd_groups_reg, restart_state == RESTART_SEND, ctrl_reg};
  assign {step_shift, upd_groups, c_restart_level, train_enable, align_enable} = c_ctrl;
  assign c_status = {cur_weights, update_count, cur_set, stale_count, dropped, restarts,
                     merge_running, locked, c_restart_level};

  rxeq_cfg_xfer #(
    .CW         (CW),
    .SW         (SW),
    .CTRL_RESET (CTRL_RESET)
  ) u_xfer (
    .rgclk     (rgclk),
    .rg_rst    (rg_rst),
    .rg_ctrl   (rg_ctrl),
    .rg_status (rg_status),
    .cclk      (cclk),
    .c_rst     (c_rst),
    .c_ctrl    (c_ctrl),
    .c_status  (c_status)
  );

  always_ff @(posedge cclk) begin
    if (c_rst) begin
      c_restart_seen <= 1'b0;
      align_restart <= 1'b0;
    end else begin
      c_restart_seen <= c_restart_level;
      align_restart <= c_restart_level && !c_restart_seen;
    end
  end

  // STATUS COPIES
  logic [3:0][NPARAM*8-1:0] rg_weights;
  logic [3:0][7:0]          rg_update_count;
  logic [3:0][3:0]          rg_cur_set;
  logic [3:0][15:0]         rg_stale;
  logic [3:0][15:0]         rg_dropped;
  logic [15:0]              rg_restarts;
  logic                     rg_running;
  logic [3:0]               rg_locked;

  assign {rg_weights, rg_update_count, rg_cur_set, rg_stale, rg_dropped, rg_restarts,
          rg_running, rg_locked, restart_echo} = rg_status;

  // READ MUX
  logic [3:0][WEIGHT_REGS*16-1:0] weight_words;

  for (genvar n = 0; n < 4; n++) begin : g_weight
    assign weight_words[n] = (WEIGHT_REGS * 16)'(rg_weights[n]);
  end

  always_comb begin
    reg_rdata = 16'h0000;
    case (reg_addr)
      8'h00: reg_rdata = ID_VALUE;
      8'h01: reg_rdata = {14'd0, ctrl_reg};
      8'h03: reg_rdata = {8'd0, upd_groups_reg};
      8'h04: reg_rdata = {10'd0, step_shift_reg};
      8'h08: reg_rdata = {11'd0, rg_running, rg_locked};
      8'h09: reg_rdata = rg_restarts;
      default: begin
      end
    endcase
    for (int n = 0; n < 4; n++) begin
      if (reg_addr == 8'h0A + 8'(n)) begin
        reg_rdata = rg_dropped[n];
      end
      if (reg_addr == 8'h0E + 8'(n)) begin
        reg_rdata = rg_stale[n];
      end
      if (reg_addr == 8'h12 + 8'(n)) begin
        reg_rdata = {rg_update_count[n], 4'd0, rg_cur_set[n]};
      end
      for (int k = 0; k < WEIGHT_REGS; k++) begin
        if (reg_addr == 8'h20 + 8'(8 * n + k)) begin
          reg_rdata = weight_words[n][16*k +: 16];
        end
      end
    end
  end

endmodule
