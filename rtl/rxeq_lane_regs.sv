// Lane registers on the ring, with their controls and status carried across to cclk.
module rxeq_lane_regs (
  input  logic       rgclk,
  input  logic       rg_rst,
  input  logic [2:0] node_id,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,
  input  logic       cclk,
  input  logic       c_rst,
  output logic       capture_enable,
  input  logic       dec_ready,
  input  logic [3:0] weight_set,
  input  logic [7:0] cap_sequence,
  input  logic       overflow,
  input  logic       underflow
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_OVERFLOWS = 8'h09;
  localparam logic [7:0] ADDR_UNDERFLOWS = 8'h0A;
  localparam logic [7:0] ADDR_CAP_SEQ = 8'h0B;

  // RING NODE
  logic        reg_wr;
  logic [7:0]  reg_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] reg_wdata;              // CTRL holds bit 0 only
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] reg_rdata;

  rxeq_ring_node u_node (
    .rgclk     (rgclk),
    .rst       (rg_rst),
    .node_id   (node_id),
    .in_data   (ring_in_data),
    .in_valid  (ring_in_valid),
    .out_data  (ring_out_data),
    .out_valid (ring_out_valid),
    .reg_wr    (reg_wr),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // CONTROL REGISTER
  logic ctrl_capture;

  always_ff @(posedge rgclk) begin
    if (rg_rst) begin
      ctrl_capture <= 1'b1;
    end else if (reg_wr && reg_addr == ADDR_CTRL) begin
      ctrl_capture <= reg_wdata[0];
    end
  end

  // STATUS COUNTERS
  logic [7:0] overflows;
  logic [7:0] underflows;

  always_ff @(posedge cclk) begin
    if (c_rst) begin
      overflows <= 8'd0;
      underflows <= 8'd0;
    end else begin
      if (overflow && overflows != 8'hff) begin
        overflows <= overflows + 8'd1;
      end
      if (underflow && underflows != 8'hff) begin
        underflows <= underflows + 8'd1;
      end
    end
  end

  // CLOCK CROSSING
  logic [28:0] c_status;
  logic [28:0] rg_status;
  logic        rg_ready;
  logic [3:0]  rg_set;
  logic [7:0]  rg_overflows;
  logic [7:0]  rg_underflows;
  logic [7:0]  rg_sequence;

  assign c_status = {cap_sequence, underflows, overflows, weight_set, dec_ready};
  assign {rg_sequence, rg_underflows, rg_overflows, rg_set, rg_ready} = rg_status;

  rxeq_cfg_xfer #(
    .CW         (1),
    .SW         (29),
    .CTRL_RESET (1'b1)
  ) u_xfer (
    .rgclk     (rgclk),
    .rg_rst    (rg_rst),
    .rg_ctrl   (ctrl_capture),
    .rg_status (rg_status),
    .cclk      (cclk),
    .c_rst     (c_rst),
    .c_ctrl    (capture_enable),
    .c_status  (c_status)
  );

  // READ MUX
  always_comb begin
    case (reg_addr)
      ADDR_ID:         reg_rdata = {8'h4C, 5'd0, node_id};
      ADDR_CTRL:       reg_rdata = {15'd0, ctrl_capture};
      ADDR_STATUS:     reg_rdata = {8'd0, rg_set, 3'd0, rg_ready};
      ADDR_OVERFLOWS:  reg_rdata = {8'd0, rg_overflows};
      ADDR_UNDERFLOWS: reg_rdata = {8'd0, rg_underflows};
      ADDR_CAP_SEQ:    reg_rdata = {8'd0, rg_sequence};
      default:         reg_rdata = 16'd0;
    endcase
  end

endmodule
