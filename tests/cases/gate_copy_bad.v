// A clock-gate copy whose enable comes from another net than its gate's:
// the equivalence step's copy check must refuse it (make checks-bad).
module tl1 (clk, en_a, en_b, test_en, d, q);
  input clk;
  input en_a;
  input en_b;
  input test_en;
  input d;
  output q;
  wire _gclk_;
  wire \u_gate.u_icg_copy1_gclk ;
  wire en_buffered;
  BUFx2_ASAP7_75t_L buffer1 (.A(en_a), .Y(en_buffered));
  ICGx1_ASAP7_75t_L \u_gate.u_icg  (.CLK(clk), .ENA(en_buffered), .SE(test_en), .GCLK(_gclk_));
  ICGx1_ASAP7_75t_L \u_gate.u_icg_copy1  (.CLK(clk), .ENA(en_b), .SE(test_en), .GCLK(\u_gate.u_icg_copy1_gclk ));
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(_gclk_), .D(d), .QN(q));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(\u_gate.u_icg_copy1_gclk ), .D(d), .QN());
endmodule
