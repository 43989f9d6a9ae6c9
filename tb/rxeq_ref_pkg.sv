package rxeq_ref_pkg;

  localparam int HIDDEN = 2;
  localparam int NPARAM = 7 * HIDDEN + 1;
  localparam int POSITIONS = 22;
  localparam int SYMBOLS = 20;
  localparam logic [39:0] MARKER = 40'h9C960F6933;

  typedef logic [NPARAM*8-1:0] weights_t;   // parameter p at bits [8p+7:8p]
  typedef longint grad_t [NPARAM];

  // PARAMETER INDEX
  function automatic int index_w1(int h, int t);
    return 3 * h + t;
  endfunction

  function automatic int index_b1(int h);
    return 3 * HIDDEN + h;
  endfunction

  function automatic int index_w2(int h, int t);
    return 4 * HIDDEN + 3 * h + t;
  endfunction

  function automatic int index_b2();
    return 7 * HIDDEN;
  endfunction

  function automatic int param(weights_t w, int p);
    return int'($signed(w[8*p +: 8]));
  endfunction

  function automatic weights_t default_weights();
    weights_t w;
    w = '0;
    if (HIDDEN == 1) begin
      w[8*index_w1(0, 1) +: 8] = 8'sd16;
      w[8*index_w2(0, 1) +: 8] = 8'sd64;
    end else begin
      w[8*index_w1(0, 1) +: 8] = 8'sd16;
      w[8*index_w1(1, 1) +: 8] = -8'sd16;
      w[8*index_w2(0, 1) +: 8] = 8'sd32;
      w[8*index_w2(1, 1) +: 8] = -8'sd32;
    end
    return w;
  endfunction

  // SATURATION
  function automatic int sat(longint v, int n);
    longint top;
    top = (longint'(1) <<< (n - 1)) - 1;
    if (v > top) begin
      return int'(top);
    end
    if (v < -top - 1) begin
      return int'(-top - 1);
    end
    return int'(v);
  endfunction

  // UNPACKING
  function automatic void unpack(input logic [143:0] window, input weights_t w, output int x [24],
                                 output int v [NPARAM]);
    for (int j = 0; j < 24; j++) begin
      x[j] = int'($signed(window[6*j +: 6]));
    end
    for (int p = 0; p < NPARAM; p++) begin
      v[p] = int'($signed(w[8*p +: 8]));
    end
  endfunction

  // LAYER 1
  // Position m = -1..20 is stored at index m + 1, and sample x[j] at j + 2.
  function automatic void layer1(input int x [24], input int v [NPARAM],
                                 output int a [HIDDEN][POSITIONS],
                                 output bit mask [HIDDEN][POSITIONS]);
    /* verilator no_inline_task */
    for (int h = 0; h < HIDDEN; h++) begin
      for (int m = 0; m < POSITIONS; m++) begin
        int s1;
        int q;
        s1 = 16 * v[3*HIDDEN + h] + v[3*h] * x[m] + v[3*h + 1] * x[m + 1] + v[3*h + 2] * x[m + 2];
        q = s1 >>> 4;
        a[h][m] = (q > 127) ? 127 : ((q < -128) ? -128 : q);
        mask[h][m] = (q >= -128 && q <= 127);
      end
    end
  endfunction

  // LAYER 2, SLICER AND ERROR
  function automatic void output_layer(input int v [NPARAM], input int a [HIDDEN][POSITIONS],
                                       output logic [39:0] dec, output logic [99:0] err,
                                       output int e [SYMBOLS]);
    /* verilator no_inline_task */
    for (int n = 0; n < SYMBOLS; n++) begin
      int y;
      int d;
      int q;
      y = 64 * v[7*HIDDEN];
      for (int h = 0; h < HIDDEN; h++) begin
        y += v[4*HIDDEN + 3*h] * a[h][n] + v[4*HIDDEN + 3*h + 1] * a[h][n + 1]
             + v[4*HIDDEN + 3*h + 2] * a[h][n + 2];
      end
      if (y >= 1024) begin
        d = 3;
      end else if (y >= 0) begin
        d = 2;
      end else if (y >= -1024) begin
        d = 1;
      end else begin
        d = 0;
      end
      q = (y - 512 * (2 * d - 3)) >>> 5;
      q = (q > 15) ? 15 : ((q < -16) ? -16 : q);
      dec[2*n +: 2] = 2'(d);
      err[5*n +: 5] = 5'(q);
      e[n] = q;
    end
  endfunction

  function automatic void forward(input logic [143:0] window, input weights_t w,
                                  output logic [39:0] dec, output logic [99:0] err);
    /* verilator no_inline_task */
    int x [24];
    int v [NPARAM];
    int a [HIDDEN][POSITIONS];
    bit mask [HIDDEN][POSITIONS];
    int e [SYMBOLS];
    unpack(window, w, x, v);
    layer1(x, v, a, mask);
    output_layer(v, a, dec, err, e);
  endfunction

  // GRADIENTS OF ONE RECORD
  // With compute_err set, the errors come from the forward pass instead of
  // the err argument.
  function automatic void gradient(input logic [143:0] window, input logic [99:0] err,
                                   input weights_t w, input bit compute_err, output grad_t g);
    /* verilator no_inline_task */
    int          x [24];
    int          v [NPARAM];
    int          a [HIDDEN][POSITIONS];
    bit          mask [HIDDEN][POSITIONS];
    int          e [SYMBOLS];
    logic [39:0] dec;
    logic [99:0] err_forward;
    longint      delta [HIDDEN][POSITIONS];
    unpack(window, w, x, v);
    layer1(x, v, a, mask);
    if (compute_err) begin
      output_layer(v, a, dec, err_forward, e);
    end else begin
      for (int n = 0; n < SYMBOLS; n++) begin
        e[n] = int'($signed(err[5*n +: 5]));
      end
    end
    for (int p = 0; p < NPARAM; p++) begin
      g[p] = 0;
    end

    // output layer
    for (int n = 0; n < SYMBOLS; n++) begin
      g[7*HIDDEN] += 1024 * longint'(e[n]);
      for (int h = 0; h < HIDDEN; h++) begin
        for (int t = 0; t < 3; t++) begin
          g[4*HIDDEN + 3*h + t] += 16 * longint'(e[n] * a[h][n + t]);
        end
      end
    end

    // hidden layer
    for (int h = 0; h < HIDDEN; h++) begin
      for (int m = 0; m < POSITIONS; m++) begin
        int sum;
        sum = 0;
        for (int t = 0; t < 3; t++) begin
          int n;
          n = m - t;
          if (n >= 0 && n < SYMBOLS) begin
            sum += v[4*HIDDEN + 3*h + t] * e[n];
          end
        end
        delta[h][m] = mask[h][m] ? longint'(sum) : 0;
      end
      for (int m = 0; m < POSITIONS; m++) begin
        g[3*HIDDEN + h] += 16 * delta[h][m];
        for (int t = 0; t < 3; t++) begin
          g[3*h + t] += delta[h][m] * longint'(x[m + t]);
        end
      end
    end
  endfunction

  // WEIGHT BANK
  function automatic longint default_master(int p);
    return longint'(param(default_weights(), p)) <<< 16;
  endfunction

  function automatic weights_t weights_of(longint master [NPARAM]);
    /* verilator no_inline_task */
    weights_t w;
    for (int p = 0; p < NPARAM; p++) begin
      w[8*p +: 8] = 8'(sat((master[p] + 64'sd32768) >>> 16, 8));
    end
    return w;
  endfunction

  // RECORD FIELDS
  function automatic logic [255:0] pack_record(logic [143:0] window, logic [99:0] err,
                                               logic [3:0] set, logic [7:0] seq);
    return {seq, set, err, window};
  endfunction

endpackage
