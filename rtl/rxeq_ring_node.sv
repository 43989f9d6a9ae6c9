// One node of the register ring, decoding four-byte packets for its own registers.
module rxeq_ring_node (
  input  logic        rgclk,
  input  logic        rst,
  input  logic [2:0]  node_id,
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        reg_wr,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  // PACKET TRACKING
  logic [1:0] byte_index;
  logic       skip;                     // rest of a packet that began in reset
  logic       match;
  logic       write;
  logic [7:0] rdata_low;

  logic head;
  logic head_match;
  logic pass;

  assign head = in_valid && byte_index == 2'd0;
  assign head_match = in_data[6:4] == node_id && !in_data[3];
  assign pass = in_valid && !skip;

  always_ff @(posedge rgclk) begin
    if (rst) begin
      byte_index <= 2'd0;
      skip <= in_valid;
      match <= 1'b0;
      write <= 1'b0;
    end else begin
      if (!in_valid) begin
        byte_index <= 2'd0;
        skip <= 1'b0;
      end else begin
        byte_index <= byte_index + 2'd1;
      end
      if (head && !skip) begin
        match <= head_match;
        write <= in_data[7];
      end
    end
  end

  // REGISTER ACCESS
  always_ff @(posedge rgclk) begin
    if (pass && match && byte_index == 2'd1) begin
      reg_addr <= in_data;
    end
    if (pass && match && byte_index == 2'd2) begin
      reg_wdata[15:8] <= in_data;
      rdata_low <= reg_rdata[7:0];
    end
    if (pass && match && byte_index == 2'd3) begin
      reg_wdata[7:0] <= in_data;
    end
  end

  always_ff @(posedge rgclk) begin
    if (rst) begin
      reg_wr <= 1'b0;
    end else begin
      reg_wr <= pass && match && write && byte_index == 2'd3;
    end
  end

  // OUTPUT BYTE
  always_ff @(posedge rgclk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pass;
    end
  end

  always_ff @(posedge rgclk) begin
    if (head && head_match) begin
      out_data <= in_data | 8'h08;
    end else if (match && !write && byte_index == 2'd2) begin
      out_data <= reg_rdata[15:8];
    end else if (match && !write && byte_index == 2'd3) begin
      out_data <= rdata_low;
    end else begin
      out_data <= in_data;
    end
  end

endmodule
