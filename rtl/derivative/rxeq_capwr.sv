// Capture writer of one lane, filling two banks in turn and serving the engine's reads.
module rxeq_capwr (
  input  logic        cclk,
  input  logic        rst,
  input  logic [63:0] cap_data,
  input  logic        cap_valid,
  input  logic        cap_last,
  output logic        bank_ready,
  input  logic        bank_done,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data,
  output logic [15:0] dropped
);

  // RECORD FILL
  // The beats of a record come on successive cycles, so a gap starts the
  // next record and a record cut short is written over by the next one.
  logic [1:0] beat;
  logic [5:0] record;
  logic       fill_bank;
  logic [1:0] full;
  logic       accept;                   // current record goes to the fill bank
  logic       first_beat;
  logic       write;
  logic       record_end;
  logic       bank_end;
  logic       engine_bank;

  assign first_beat = cap_valid && beat == 2'd0;
  assign write = cap_valid && (first_beat ? !full[fill_bank] : accept);
  assign record_end = write && cap_last && beat == 2'd3;
  assign bank_end = record_end && record == 6'd63;

  always_ff @(posedge cclk) begin
    if (rst) begin
      beat <= 2'd0;
      record <= 6'd0;
      fill_bank <= 1'b0;
      accept <= 1'b0;
    end else begin
      if (cap_valid && !cap_last) begin
        beat <= beat + 2'd1;
      end else begin
        beat <= 2'd0;
      end
      if (first_beat) begin
        accept <= !full[fill_bank];
      end
      if (record_end) begin
        record <= record + 6'd1;
      end
      if (bank_end) begin
        fill_bank <= !fill_bank;
      end
    end
  end

  // HAND-OVER
  always_ff @(posedge cclk) begin
    if (rst) begin
      full <= 2'b00;
      bank_ready <= 1'b0;
      engine_bank <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_end && fill_bank == b[0]) begin
          full[b] <= 1'b1;
        end else if (bank_ready && bank_done && engine_bank == b[0]) begin
          full[b] <= 1'b0;
        end
      end
      if (bank_ready) begin
        bank_ready <= !bank_done;
      end else if (full[!fill_bank]) begin
        bank_ready <= 1'b1;
        engine_bank <= !fill_bank;
      end
    end
  end

  // DROP COUNT
  // Drops are counted a cycle late, to keep the count off the lane's valid.
  logic drop;

  always_ff @(posedge cclk) begin
    if (rst) begin
      drop <= 1'b0;
      dropped <= 16'd0;
    end else begin
      drop <= first_beat && full[fill_bank];
      if (drop && !(&dropped)) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  // BANK PINS
  // Every macro input comes straight from a register, and the engine's read
  // request is decoded into them in the cycle it arrives. Only the bank with
  // its write enable set takes the write data, so one register drives both
  // banks' data pins.
  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [7:0]  bank_addr [2];
  logic [63:0] bank_rdata [2];
  logic [63:0] bank_wdata;
  logic        read_bank;

  always_ff @(posedge cclk) begin
    read_bank <= engine_bank;
    bank_wdata <= cap_data;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write && fill_bank == b[0];
    assign bank_read = rd_en && engine_bank == b[0];

    always_ff @(posedge cclk) begin
      if (rst) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= bank_write || bank_read;
        bank_we[b] <= bank_write;
      end
    end

    always_ff @(posedge cclk) begin
      bank_addr[b] <= bank_write ? {record, beat} : rd_addr;
    end

    rxeq_sram_cap u_sram (
      .clk   (cclk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[b])
    );
  end

  // READ DATA
  always_ff @(posedge cclk) begin
    rd_data <= bank_rdata[read_bank];
  end

endmodule
