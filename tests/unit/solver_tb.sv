// Solver unit bench

module solver_tb;
  import bacq_pkg::*;

  localparam int MAX_LATENCY = 28;

  logic                       core_clk = 1'b0;
  logic                       rst_n;
  logic                       clear;
  logic [LANES-1:0]           rev_valid;
  logic [LANES*POS_BITS-1:0]  rev_pos;
  logic [LANES-1:0]           sum_valid;
  logic [LANES*SUM_BITS-1:0]  sum_data;
  logic [25*MINV_BITS-1:0]    minv;
  logic [TARGET_BITS-1:0]     target;
  logic [LANES*SKEW_BITS-1:0] seed_skew;
  logic [LANES*GAIN_BITS-1:0] seed_gain;
  logic [2*QUAD_BITS-1:0]     seed_quad;
  logic                       result_valid;
  logic [LANES*DC_BITS-1:0]   result_dc;
  logic [LANES*GAIN_BITS-1:0] result_gain;
  logic [LANES*SKEW_BITS-1:0] result_skew;
  logic [2*QUAD_BITS-1:0]     result_quad;

  // Stimulus of one burst
  longint sums [LANES][SUM_WORDS];
  longint matrix [5][5];
  int     reversal [LANES];
  int     rev_cycle [LANES];
  int     sum_cycle [LANES];

  // Expected results
  logic [LANES*DC_BITS-1:0]   expect_dc;
  logic [LANES*GAIN_BITS-1:0] expect_gain;
  logic [LANES*SKEW_BITS-1:0] expect_skew;
  logic [2*QUAD_BITS-1:0]     expect_quad;

  int errors = 0;
  int cases = 0;
  int worst_latency = 0;
  int cycle = 0;
  int result_count = 0;
  int result_cycle = 0;
  int last_sum_cycle = 0;

  always #5 core_clk = ~core_clk;

  // Count cycles at the edges, so a word on the input in cycle n and a result
  // flop high in cycle m give a latency of m - n
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (|sum_valid) begin
      last_sum_cycle <= cycle;
    end
    if (result_valid) begin
      result_count <= result_count + 1;
      result_cycle <= cycle;
    end
  end

  bacq_solver dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .clear        (clear),
    .rev_valid    (rev_valid),
    .rev_pos      (rev_pos),
    .sum_valid    (sum_valid),
    .sum_data     (sum_data),
    .minv         (minv),
    .target       (target),
    .seed_skew    (seed_skew),
    .seed_gain    (seed_gain),
    .seed_quad    (seed_quad),
    .result_valid (result_valid),
    .result_dc    (result_dc),
    .result_gain  (result_gain),
    .result_skew  (result_skew),
    .result_quad  (result_quad)
  );

  // Reference arithmetic
  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic int largest(input logic [159:0] a, input logic [159:0] b, input int bits);
    logic [159:0] g;
    for (int trial = (1 << bits) - 1; trial >= 0; trial--) begin
      g = 160'(trial);
      if (g * g * a <= b) begin
        return trial;
      end
    end
    return 0;
  endfunction

  task automatic compute_expected();
    longint acc;
    longint coef [LANES][TEMPLATES];
    longint norm_i;
    longint norm_q;
    longint mixed;
    longint det;
    longint u [LANES];
    longint u_min;
    longint spread;
    logic [159:0] t2;
    int gain_i;
    int gain_q;
    int quad;

    // Fit each lane
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 5; i++) begin
        acc = 0;
        for (int j = 0; j < 5; j++) begin
          acc += matrix[i][j] * sums[l][j];
        end
        if (i == 0) begin
          expect_dc[DC_BITS*l +: DC_BITS] = DC_BITS'(saturate((acc + (longint'(1) <<< 29)) >>> 30, DC_BITS));
        end else begin
          coef[l][i-1] = saturate((acc + (longint'(1) <<< 27)) >>> 28, 14);
        end
      end
    end

    // Gains and quadrature of each polarization
    t2 = 160'(target) * 160'(target);
    for (int p = 0; p < 2; p++) begin
      norm_i = 0;
      norm_q = 0;
      mixed  = 0;
      for (int j = 0; j < TEMPLATES; j++) begin
        norm_i += coef[2*p][j] * coef[2*p][j];
        norm_q += coef[2*p+1][j] * coef[2*p+1][j];
        mixed  += coef[2*p][j] * coef[2*p+1][j];
      end
      det = norm_i * norm_q - mixed * mixed;
      if (det < 0) begin
        $error("reference determinant negative");
      end
      if (norm_i == 0) begin
        expect_gain[2*GAIN_BITS*p +: 2*GAIN_BITS] = seed_gain[2*GAIN_BITS*p +: 2*GAIN_BITS];
        expect_quad[QUAD_BITS*p +: QUAD_BITS]     = seed_quad[QUAD_BITS*p +: QUAD_BITS];
      end else begin
        gain_i = largest(160'(norm_i), t2 << 22, 10);
        gain_q = largest(160'(det), (t2 * 160'(norm_i)) << 22, 10);
        quad   = largest(160'(det), (160'(mixed < 0 ? -mixed : mixed) ** 2) << 18, 9);
        if (mixed < 0) begin
          quad = -quad;
        end
        expect_gain[2*GAIN_BITS*p +: 2*GAIN_BITS] = {GAIN_BITS'(gain_q), GAIN_BITS'(gain_i)};
        expect_quad[QUAD_BITS*p +: QUAD_BITS]     = QUAD_BITS'(quad);
      end
    end

    // Skew from the reversals
    for (int l = 0; l < LANES; l++) begin
      u[l] = longint'(seed_skew[SKEW_BITS*l +: SKEW_BITS])
             - longint'($signed(16'(reversal[l] - reversal[0])));
    end
    u_min = u[0];
    for (int l = 1; l < LANES; l++) begin
      if (u[l] < u_min) begin
        u_min = u[l];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      spread = u[l] - u_min;
      expect_skew[SKEW_BITS*l +: SKEW_BITS] = SKEW_BITS'(spread > 63 ? 63 : spread);
    end
  endtask

  // Load the matrix into the port
  task automatic apply_matrix();
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        minv[(5*i + j)*MINV_BITS +: MINV_BITS] = MINV_BITS'(matrix[i][j]);
      end
    end
  endtask

  // Drive one burst, lane by lane at their own cycles
  task automatic drive_burst(input int clear_at);
    int last_sum;
    int latency;
    int seen;
    last_sum = 0;
    for (int l = 0; l < LANES; l++) begin
      if (sum_cycle[l] + 4 > last_sum) begin
        last_sum = sum_cycle[l] + 4;
      end
    end
    apply_matrix();
    seen = result_count;
    for (int c = 0; c <= last_sum + MAX_LATENCY + 4; c++) begin
      @(posedge core_clk);
      clear <= (c == clear_at);
      for (int l = 0; l < LANES; l++) begin
        rev_valid[l] <= (c == rev_cycle[l]);
        rev_pos[POS_BITS*l +: POS_BITS] <= (c == rev_cycle[l]) ? POS_BITS'(reversal[l]) : POS_BITS'($urandom);
        sum_valid[l] <= (c >= sum_cycle[l] && c < sum_cycle[l] + 5);
        if (c >= sum_cycle[l] && c < sum_cycle[l] + 5) begin
          sum_data[SUM_BITS*l +: SUM_BITS] <= SUM_BITS'(sums[l][c - sum_cycle[l]]);
        end else begin
          sum_data[SUM_BITS*l +: SUM_BITS] <= SUM_BITS'($urandom);
        end
      end
    end
    @(posedge core_clk);
    if (clear_at >= 0) begin
      return;
    end
    cases++;
    if (result_count != seen + 1) begin
      $error("case %0d: %0d results instead of one", cases, result_count - seen);
      errors++;
      return;
    end
    latency = result_cycle - last_sum_cycle;
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    if (latency > MAX_LATENCY) begin
      $error("case %0d: result %0d cycles after the last sum", cases, latency);
      errors++;
    end
    compute_expected();
    if (result_dc !== expect_dc || result_gain !== expect_gain || result_skew !== expect_skew
        || result_quad !== expect_quad) begin
      $error("case %0d: dc %h/%h gain %h/%h skew %h/%h quad %h/%h", cases, result_dc, expect_dc,
             result_gain, expect_gain, result_skew, expect_skew, result_quad, expect_quad);
      errors++;
    end else begin
      $display("case %0d passed, latency %0d, gain %h quad %h", cases, latency, result_gain,
               result_quad);
    end
  endtask

  // Random stimulus helpers
  function automatic longint random_signed(input int bits);
    longint value;
    value = longint'({$urandom, $urandom}) & ((longint'(1) <<< bits) - 1);
    if (value >= (longint'(1) <<< (bits - 1))) begin
      value -= longint'(1) <<< bits;
    end
    return value;
  endfunction

  task automatic random_burst(input int matrix_bits, input int sum_bits, input int spread);
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        matrix[i][j] = random_signed(matrix_bits);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < SUM_WORDS; j++) begin
        sums[l][j] = random_signed(sum_bits);
      end
      reversal[l]  = int'($urandom_range(0, 65535));
      rev_cycle[l] = int'($urandom_range(0, 3));
      sum_cycle[l] = rev_cycle[l] + 2 + int'($urandom_range(0, spread));
    end
    target    = TARGET_BITS'($urandom);
    seed_skew = LANES*SKEW_BITS'({$urandom});
    seed_gain = LANES*GAIN_BITS'({$urandom, $urandom});
    seed_quad = 2*QUAD_BITS'($urandom);
  endtask

  // A matrix that maps the sums straight onto the coefficients
  task automatic scaled_identity();
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        matrix[i][j] = (i == j) ? (longint'(1) <<< 22) : 0;
      end
    end
  endtask

  initial begin
    rst_n     = 1'b0;
    clear     = 1'b0;
    rev_valid = '0;
    rev_pos   = '0;
    sum_valid = '0;
    sum_data  = '0;
    minv      = '0;
    target    = 7'd64;
    seed_skew = '0;
    seed_gain = '0;
    seed_quad = '0;
    repeat (4) @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge core_clk);

    $display("hand-made cases");

    // Aligned lanes, templates seen at their own lanes
    scaled_identity();
    for (int l = 0; l < LANES; l++) begin
      sums[l][0] = 100;
      for (int j = 0; j < TEMPLATES; j++) begin
        sums[l][j+1] = (j == l) ? 4000 : 0;
      end
      reversal[l]  = 1000 + 3 * l;
      rev_cycle[l] = 0;
      sum_cycle[l] = 3;
    end
    seed_skew = {6'd1, 6'd2, 6'd3, 6'd4};
    drive_burst(-1);

    // Same vectors on I and Q give D = 0
    for (int j = 0; j < SUM_WORDS; j++) begin
      sums[1][j] = sums[0][j];
      sums[3][j] = -sums[2][j] + ((j == 0) ? 0 : 1);
    end
    sums[0][1] = 3000;
    sums[1][1] = 3000;
    drive_burst(-1);

    // Silent I lane keeps the seeds of its polarization
    for (int j = 0; j < SUM_WORDS; j++) begin
      sums[2][j] = 0;
    end
    seed_gain = {10'd300, 10'd200, 10'd150, 10'd100};
    seed_quad = {10'h3F0, 10'h010};
    drive_burst(-1);

    // Anti-correlated pair gives negative p
    random_burst(22, 21, 0);
    for (int j = 0; j < SUM_WORDS; j++) begin
      sums[1][j] = -sums[0][j] + random_signed(12);
    end
    drive_burst(-1);

    // Large matrix and sums saturate dc and every coefficient
    random_burst(24, 21, 3);
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        matrix[i][j] = (i == j) ? 8000000 : 0;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < SUM_WORDS; j++) begin
        sums[l][j] = (((l + j) % 2) == 0) ? 1000000 : -1000000;
      end
    end
    reversal[0] = 10;
    reversal[1] = 40000;
    reversal[2] = 65500;
    reversal[3] = 20;
    drive_burst(-1);

    // Clear in the middle of capture, then the whole burst again
    random_burst(20, 18, 6);
    drive_burst(4);
    drive_burst(-1);

    $display("random cases");
    for (int n = 0; n < 40; n++) begin
      random_burst(16 + (n % 9), 12 + (n % 10), (n % 4 == 0) ? 0 : 12);
      drive_burst(-1);
    end

    $display("worst latency %0d cycles after the last sum", worst_latency);
    $display("%0d passed, %0d failed", cases - errors, errors);
    if (errors != 0) begin
      $fatal(1, "solver bench failed");
    end
    $finish;
  end

endmodule
