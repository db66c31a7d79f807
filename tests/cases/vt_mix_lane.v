module bacq_lane(a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L u_second (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_third (.A(n2), .Y(y));
endmodule
