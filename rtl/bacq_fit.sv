// Lane pair fit engine

module bacq_fit
  import bacq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic [1:0]                   sum_valid,
  input  logic [2*SUM_BITS-1:0]        sum_data,
  input  logic [25*MINV_BITS-1:0]      minv,
  output logic                         busy,
  output logic                         done,
  output logic [2*DC_BITS-1:0]         fit_dc,
  output logic [2*TEMPLATES*14-1:0]    fit_coef
);

  localparam int ROWS      = SUM_WORDS;
  localparam int ACC_BITS  = 48;
  localparam int COEF_BITS = 14;
  localparam int DIGITS    = (SUM_BITS + 1) / 2;
  localparam int PP_BITS   = MINV_BITS + 2;

  // Each partial product is kept as an unsigned row with its top bit flipped,
  // which adds 2^(25+2k) to row k. The sum of those offsets over the five
  // products of a lane is taken back in the starting value with the rounding.
  localparam logic [ACC_BITS-1:0] ROW_OFFSETS = offsets();
  localparam logic [ACC_BITS-1:0] START_DC    = ACC_BITS'(1 << 29) - 5 * ROW_OFFSETS;
  localparam logic [ACC_BITS-1:0] START_COEF  = ACC_BITS'(1 << 27) - 5 * ROW_OFFSETS;

  logic                        delivering [2];
  logic [2:0]                  words [2];
  logic [SUM_BITS-1:0]         sums [2][SUM_WORDS];
  logic                        owning;
  logic                        current_lane;
  logic [2:0]                  current_column;
  logic [1:0]                  issued;
  logic [1:0]                  fitted;
  logic                        candidate0;
  logic                        candidate1;
  logic                        select_lane;
  logic [2:0]                  select_column;
  logic                        issue;
  logic [SUM_BITS:0]           issue_sum;
  logic [DIGITS-1:0]           issue_one;
  logic [DIGITS-1:0]           issue_two;
  logic [DIGITS-1:0]           issue_negative;

  logic                        select_valid;
  logic                        select_first;
  logic                        select_last;
  logic                        select_lane_q;
  logic [DIGITS-1:0]           digit_one [ROWS];
  logic [DIGITS-1:0]           digit_two [ROWS];
  logic [DIGITS-1:0]           digit_negative [ROWS];
  logic [MINV_BITS-1:0]        multiple [ROWS];
  logic [MINV_BITS:0]          multiple_negative [ROWS];

  logic                        acc_last;
  logic                        acc_lane;
  logic [ACC_BITS-1:0]         acc_sum [ROWS];
  logic [ACC_BITS-1:0]         acc_carry [ROWS];
  logic [ACC_BITS-1:0]         resolved [ROWS];
  logic [DC_BITS-1:0]          lane_dc [2];
  logic [COEF_BITS-1:0]        lane_coef [2][TEMPLATES];

  // Capture the five sums of each lane. A delivery cut by clear is dropped to
  // its end, because the first word is only taken after sum_valid was low.
  for (genvar l = 0; l < 2; l++) begin : g_capture
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delivering[l] <= 1'b0;
      end else begin
        delivering[l] <= sum_valid[l];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        words[l] <= '0;
      end else if (sum_valid[l] && words[l] < 3'd5 && (words[l] != 3'd0 || !delivering[l])) begin
        words[l] <= words[l] + 3'd1;
      end
    end

    for (genvar j = 0; j < SUM_WORDS; j++) begin : g_word
      always_ff @(posedge clk) begin
        if (sum_valid[l] && words[l] == 3'(j)) begin
          sums[l][j] <= sum_data[SUM_BITS*l +: SUM_BITS];
        end
      end
    end
  end

  // Pick the lane to work on
  assign candidate0    = !issued[0] && words[0] != 3'd0;
  assign candidate1    = !issued[1] && words[1] != 3'd0;
  assign select_lane   = owning ? current_lane : !candidate0;
  assign select_column = owning ? current_column : 3'd0;
  assign issue         = (owning || candidate0 || candidate1) && select_column < words[select_lane];

  // Walk the columns of one lane, then the other
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      owning         <= 1'b0;
      current_lane   <= 1'b0;
      current_column <= '0;
      issued         <= '0;
    end else if (issue) begin
      if (select_column == 3'd4) begin
        owning                <= 1'b0;
        issued[select_lane]   <= 1'b1;
      end else begin
        owning         <= 1'b1;
        current_lane   <= select_lane;
        current_column <= select_column + 3'd1;
      end
    end
  end

  // Pipeline qualifiers
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      select_valid <= 1'b0;
      acc_last     <= 1'b0;
      fitted       <= '0;
    end else begin
      select_valid <= issue;
      acc_last     <= select_valid && select_last;
      if (acc_last) begin
        fitted[acc_lane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    select_first  <= select_column == 3'd0;
    select_last   <= select_column == 3'd4;
    select_lane_q <= select_lane;
    acc_lane      <= select_lane_q;
  end

  // Recode the column into radix-4 digits
  assign issue_sum = {sums[select_lane][select_column], 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high   = (2*k + 2 > SUM_BITS) ? issue_sum[SUM_BITS] : issue_sum[2*k + 2];
    assign middle = issue_sum[2*k + 1];
    assign low    = issue_sum[2*k];

    assign issue_one[k]      = middle ^ low;
    assign issue_two[k]      = (high && !middle && !low) || (!high && middle && low);
    assign issue_negative[k] = high;
  end

  // Register the digits once a row, and each row's matrix entry with its
  // negative, because one shared copy would fan out to all five rows.
  for (genvar i = 0; i < ROWS; i++) begin : g_row
    logic [MINV_BITS-1:0] entry;
    logic [(DIGITS+2)*ACC_BITS-1:0] rows;
    logic [ACC_BITS-1:0]  total_sum;
    logic [ACC_BITS-1:0]  total_carry;

    always_comb begin
      case (select_column)
        3'd0:    entry = minv[MINV_BITS*(5*i)     +: MINV_BITS];
        3'd1:    entry = minv[MINV_BITS*(5*i + 1) +: MINV_BITS];
        3'd2:    entry = minv[MINV_BITS*(5*i + 2) +: MINV_BITS];
        3'd3:    entry = minv[MINV_BITS*(5*i + 3) +: MINV_BITS];
        default: entry = minv[MINV_BITS*(5*i + 4) +: MINV_BITS];
      endcase
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        digit_one[i]         <= issue_one;
        digit_two[i]         <= issue_two;
        digit_negative[i]    <= issue_negative;
        multiple[i]          <= entry;
        multiple_negative[i] <= -{entry[MINV_BITS-1], entry};
      end
    end

    // Partial products, one row a digit
    for (genvar k = 0; k < DIGITS; k++) begin : g_partial
      logic [PP_BITS-1:0] product;

      always_comb begin
        if (digit_one[i][k]) begin
          if (digit_negative[i][k]) begin
            product = {multiple_negative[i][MINV_BITS], multiple_negative[i]};
          end else begin
            product = {{2{multiple[i][MINV_BITS-1]}}, multiple[i]};
          end
        end else if (digit_two[i][k]) begin
          if (digit_negative[i][k]) begin
            product = {multiple_negative[i], 1'b0};
          end else begin
            product = {multiple[i][MINV_BITS-1], multiple[i], 1'b0};
          end
        end else begin
          product = '0;
        end
      end

      assign rows[ACC_BITS*k +: ACC_BITS] = ACC_BITS'({!product[PP_BITS-1], product[PP_BITS-2:0]}) << (2*k);
    end

    // Accumulate in carry-save form
    assign rows[ACC_BITS*DIGITS +: ACC_BITS]       = select_first ? ((i == 0) ? START_DC : START_COEF) : acc_sum[i];
    assign rows[ACC_BITS*(DIGITS + 1) +: ACC_BITS] = select_first ? '0 : acc_carry[i];

    bacq_compress #(
      .WIDTH (ACC_BITS),
      .ROWS  (DIGITS + 2)
    ) u_compress (
      .rows  (rows),
      .sum   (total_sum),
      .carry (total_carry)
    );

    always_ff @(posedge clk) begin
      if (select_valid) begin
        acc_sum[i]   <= total_sum;
        acc_carry[i] <= total_carry;
      end
    end
  end

  // Resolve, round and saturate the finished lane
  for (genvar i = 0; i < ROWS; i++) begin : g_resolve
    assign resolved[i] = acc_sum[i] + acc_carry[i];
  end

  for (genvar l = 0; l < 2; l++) begin : g_result
    always_ff @(posedge clk) begin
      if (acc_last && acc_lane == 1'(l)) begin
        lane_dc[l] <= saturate_dc(resolved[0]);
        for (int j = 0; j < TEMPLATES; j++) begin
          lane_coef[l][j] <= saturate_coef(resolved[j+1]);
        end
      end
    end

    assign fit_dc[DC_BITS*l +: DC_BITS] = lane_dc[l];

    for (genvar j = 0; j < TEMPLATES; j++) begin : g_coef
      assign fit_coef[COEF_BITS*(TEMPLATES*l + j) +: COEF_BITS] = lane_coef[l][j];
    end
  end

  assign done = &fitted;
  assign busy = issue || select_valid || acc_last;

  function automatic logic [ACC_BITS-1:0] offsets();
    logic [ACC_BITS-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total + (ACC_BITS'(1) << (PP_BITS - 1 + 2*k));
    end
    return total;
  endfunction

  function automatic logic [DC_BITS-1:0] saturate_dc(input logic signed [ACC_BITS-1:0] value);
    logic signed [ACC_BITS-31:0] scaled;
    scaled = value[ACC_BITS-1:30];
    if (scaled > 18'sd511) begin
      return 10'h1FF;
    end
    if (scaled < -18'sd512) begin
      return 10'h200;
    end
    return scaled[DC_BITS-1:0];
  endfunction

  function automatic logic [COEF_BITS-1:0] saturate_coef(input logic signed [ACC_BITS-1:0] value);
    logic signed [ACC_BITS-29:0] scaled;
    scaled = value[ACC_BITS-1:28];
    if (scaled > 20'sd8191) begin
      return 14'h1FFF;
    end
    if (scaled < -20'sd8192) begin
      return 14'h2000;
    end
    return scaled[COEF_BITS-1:0];
  endfunction

endmodule
