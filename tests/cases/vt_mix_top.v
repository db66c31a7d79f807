module bacq_top(a, y);
  input a;
  output y;
  wire [3:0] hop;
  bacq_lane u_lane0 (.a(a), .y(hop[0]));
  bacq_lane u_lane1 (.a(hop[0]), .y(hop[1]));
  bacq_lane u_lane2 (.a(hop[1]), .y(hop[2]));
  bacq_lane u_lane3 (.a(hop[2]), .y(hop[3]));
  BUFx2_ASAP7_75t_L u_out (.A(hop[3]), .Y(y));
endmodule
