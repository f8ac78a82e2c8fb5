module triangle_me(core_clk, pix_valid, pix_last, pix_ready);
  input core_clk;
  input pix_valid;
  input pix_last;
  output pix_ready;
  wire _001_;
  wire _002_;
  wire _003_;
  NAND2x1_ASAP7_75t_R _004_ (.A(pix_valid), .B(pix_last), .Y(_001_));
  assign _002_ = _001_ & pix_valid;
  DFFHQNx1_ASAP7_75t_R \u_loader.beat_last$_DFF_P_  (.CLK(core_clk), .D(_002_), .QN(_003_));
  INVx1_ASAP7_75t_R _005_ (.A(_003_), .Y(pix_ready));
endmodule
