module small (clk,
    reg_clk,
    enable,
    d,
    q);
 input clk;
 input reg_clk;
 input enable;
 input [1:0] d;
 output [1:0] q;

 wire clk_root;
 wire gate_enable;
 wire gated;
 wire gated_leaf;
 wire d_late;
 wire spare_c00_tie_net;
 wire _1_;
 wire _2_;
 wire _4_;
 wire _5_;
 wire _6_;
 wire \u_unit.bits[1] ;

 FILLER_ASAP7_75t_R FILLER_0_1 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_2 ();
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clk_root));
 AND2x2_ASAP7_75t_R _8_ (.A(enable),
    .B(d[0]),
    .Y(gate_enable));
 ICGx2_ASAP7_75t_L \u_unit.u_gate.u_icg  (.ENA(gate_enable),
    .GCLK(gated),
    .SE(1'b0),
    .CLK(clk_root));
 BUFx2_ASAP7_75t_R clkbuf_leaf_0_gated (.A(gated),
    .Y(gated_leaf));
 DFFHQNx1_ASAP7_75t_R \u_unit.bits[0]$_DFF_P_  (.CLK(gated_leaf),
    .D(d[0]),
    .QN(_1_));
 DFFHQNx1_ASAP7_75t_R \u_unit.bits[1]$_DFF_P_  (.CLK(gated_leaf),
    .D(d_late),
    .QN(\u_unit.bits[1] ));
 HB1xp67_ASAP7_75t_R hold1 (.A(d[1]),
    .Y(d_late));
 INVx1_ASAP7_75t_R _3_ (.A(_1_),
    .Y(q[0]));
 INVx1_ASAP7_75t_R _7_ (.A(\u_unit.bits[1] ),
    .Y(q[1]));
 fakeram_256x64 \u_unit.u_ram  (.rd_out({_4_,
    _5_}),
    .clk(clk_root),
    .ce_in(enable));
 DFFHQNx1_ASAP7_75t_R \u_regs.flag$_DFF_P_  (.CLK(reg_clk),
    .D(enable),
    .QN(_6_));
 TIELOx1_ASAP7_75t_R spare_c00_tie (.L(spare_c00_tie_net));
 INVx1_ASAP7_75t_R spare_c00_inv_0 (.A(spare_c00_tie_net));
endmodule
