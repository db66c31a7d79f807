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

  localparam int ROWS       = SUM_WORDS;
  localparam int ACC_BITS   = 48;
  localparam int COEF_BITS  = 14;
  localparam int SLICE      = 7;
  localparam int PART_BITS  = MINV_BITS + SLICE + 1;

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

  logic                        select_valid;
  logic                        select_first;
  logic                        select_last;
  logic                        select_lane_q;
  logic signed [SUM_BITS-1:0]  select_sum [ROWS];
  logic signed [MINV_BITS-1:0] select_minv [ROWS];

  logic                        product_valid;
  logic                        product_first;
  logic                        product_last;
  logic                        product_lane;
  logic signed [PART_BITS-1:0] product [ROWS][3];

  logic                        acc_last;
  logic                        acc_lane;
  logic signed [ACC_BITS-1:0]  acc [ROWS];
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
      select_valid  <= 1'b0;
      product_valid <= 1'b0;
      acc_last      <= 1'b0;
      fitted        <= '0;
    end else begin
      select_valid  <= issue;
      product_valid <= select_valid;
      acc_last      <= product_valid && product_last;
      if (acc_last) begin
        fitted[acc_lane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    select_first  <= select_column == 3'd0;
    select_last   <= select_column == 3'd4;
    select_lane_q <= select_lane;
    product_first <= select_first;
    product_last  <= select_last;
    product_lane  <= select_lane_q;
    acc_lane      <= product_lane;
  end

  // Register the column and its matrix entries. The column is held once a
  // row, because one shared copy fans out to all five multipliers.
  for (genvar i = 0; i < ROWS; i++) begin : g_row
    always_ff @(posedge clk) begin
      if (issue) begin
        select_sum[i]  <= sums[select_lane][select_column];
        select_minv[i] <= minv[MINV_BITS*(5*i + int'(select_column)) +: MINV_BITS];
      end
    end

    // Multiply by three 7-bit slices of the sum to keep each stage short
    always_ff @(posedge clk) begin
      if (select_valid) begin
        product[i][2] <= PART_BITS'(select_minv[i]) * PART_BITS'($signed(select_sum[i][20:14]));
        product[i][1] <= PART_BITS'(select_minv[i]) * PART_BITS'($signed({1'b0, select_sum[i][13:7]}));
        product[i][0] <= PART_BITS'(select_minv[i]) * PART_BITS'($signed({1'b0, select_sum[i][6:0]}));
      end
    end

    // Accumulate, starting from the rounding offset of the row
    always_ff @(posedge clk) begin
      if (product_valid) begin
        if (product_first) begin
          acc[i] <= ((i == 0) ? ACC_BITS'(1 << 29) : ACC_BITS'(1 << 27)) + (ACC_BITS'(product[i][2]) <<< 14)
                    + (ACC_BITS'(product[i][1]) <<< SLICE) + ACC_BITS'(product[i][0]);
        end else begin
          acc[i] <= acc[i] + (ACC_BITS'(product[i][2]) <<< 14) + (ACC_BITS'(product[i][1]) <<< SLICE)
                    + ACC_BITS'(product[i][0]);
        end
      end
    end
  end

  // Round and saturate the finished lane
  for (genvar l = 0; l < 2; l++) begin : g_result
    always_ff @(posedge clk) begin
      if (acc_last && acc_lane == 1'(l)) begin
        lane_dc[l] <= saturate_dc(acc[0]);
        for (int j = 0; j < TEMPLATES; j++) begin
          lane_coef[l][j] <= saturate_coef(acc[j+1]);
        end
      end
    end

    assign fit_dc[DC_BITS*l +: DC_BITS] = lane_dc[l];

    for (genvar j = 0; j < TEMPLATES; j++) begin : g_coef
      assign fit_coef[COEF_BITS*(TEMPLATES*l + j) +: COEF_BITS] = lane_coef[l][j];
    end
  end

  assign done = &fitted;
  assign busy = issue || select_valid || product_valid || acc_last;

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
