// Three-chain test circuit with a clock gate, a lockup latch, ties, an X source, a redundant gate,
// functional ports (a, b, c, y, z), an unused spare cell, a spare cell in use and a scan output
// gate whose register the test-mode settings hold at 1.
module small (clk, rst_n, scan_en, a, b, c, y, z, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input a;
 input b;
 input c;
 output y;
 output z;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire qa0, qa1, qa2, qa3, qa4, qa5, qb0, qb1, qb2, qb3, qb4, qb5, qc0, qc1, qc2, qc3, qc4, held;
 wire n1, n2, n3, n4, n5, n7, n8, n9, n10, n12, n13, n16, n17, low, high, gate, gated_clk, enable, latch_q;
 wire open_q, spare_y, eco_y, spare_low, spare_q;

 // LOGIC
 sg13g2_buf_1 enable_buffer (.A(scan_en), .X(enable));
 sg13g2_nand2_1 u1 (.A(qa0), .B(a), .Y(n1));
 sg13g2_nor2_1 u2 (.A(n1), .B(qb0), .Y(n2));
 sg13g2_xor2_1 u3 (.A(n2), .B(qc0), .X(n3));
 sg13g2_inv_1 u4 (.A(qa1), .Y(n4));
 sg13g2_a21oi_1 u5 (.A1(n4), .A2(b), .B1(qb1), .Y(n5));
 sg13g2_buf_1 u6 (.A(n5), .X(y));
 sg13g2_mux2_1 u7 (.A0(qa2), .A1(qb2), .S(c), .X(n7));
 sg13g2_and2_1 u8 (.A(qc1), .B(n9), .X(n8));
 sg13g2_inv_1 u9 (.A(qc1), .Y(n9));
 sg13g2_or2_1 u10 (.A(n8), .B(qc0), .X(n10));
 sg13g2_tielo u11 (.L_LO(low));
 sg13g2_nand2_1 u12 (.A(low), .B(qb2), .Y(n12));
 sg13g2_and2_1 u13 (.A(held), .B(qa2), .X(n13));
 sg13g2_buf_1 u14 (.A(qa5), .X(gate));
 sg13g2_tiehi u15 (.L_HI(high));
 sg13g2_o21ai_1 u16 (.A1(qa3), .A2(qa4), .B1(qb3), .Y(n16));
 sg13g2_nand3_1 u17 (.A(qa5), .B(qb4), .C(qc2), .Y(n17));
 // u18 is open only in shift, so in capture b and z meet a test-mode constant
 sg13g2_and2_1 u18 (.A(b), .B(enable), .X(z));
 sg13g2_slgcp_1 clock_gate (.CLK(clk), .GATE(gate), .SCE(enable), .GCLK(gated_clk));
 sg13g2_antennanp diode (.A(n3));
 sg13g2_fill_1 filler ();
 sg13g2_decap_4 decap ();

 // CHAIN 0
 sg13g2_sdfrbpq_1 a0 (.CLK(clk), .D(n7), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(enable), .Q(qa0));
 sg13g2_sdfrbpq_1 a1 (.CLK(clk), .D(n3), .RESET_B(rst_n), .SCD(qa0), .SCE(enable), .Q(qa1));
 sg13g2_sdfrbpq_1 a2 (.CLK(clk), .D(n5), .RESET_B(rst_n), .SCD(qa1), .SCE(enable), .Q(qa2));
 sg13g2_sdfrbpq_1 a3 (.CLK(clk), .D(n17), .RESET_B(rst_n), .SCD(qa2), .SCE(enable), .Q(qa3));
 sg13g2_sdfrbpq_1 a4 (.CLK(clk), .D(n16), .RESET_B(rst_n), .SCD(qa3), .SCE(enable), .Q(qa4));
 sg13g2_sdfrbpq_1 a5 (.CLK(clk), .D(n2), .RESET_B(rst_n), .SCD(qa4), .SCE(enable), .Q(qa5));
 sg13g2_buf_1 out0 (.A(qa5), .X(scan_out[0]));

 // CHAIN 1, behind the clock gate
 sg13g2_sdfrbpq_1 b0 (.CLK(gated_clk), .D(n10), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(enable), .Q(qb0));
 sg13g2_sdfrbpq_1 b1 (.CLK(gated_clk), .D(n12), .RESET_B(rst_n), .SCD(qb0), .SCE(enable), .Q(qb1));
 sg13g2_sdfrbpq_1 b2 (.CLK(gated_clk), .D(n13), .RESET_B(rst_n), .SCD(qb1), .SCE(enable), .Q(qb2));
 sg13g2_sdfrbpq_1 b3 (.CLK(gated_clk), .D(n4), .RESET_B(rst_n), .SCD(qb2), .SCE(enable), .Q(qb3));
 sg13g2_sdfrbpq_1 b4 (.CLK(gated_clk), .D(n1), .RESET_B(rst_n), .SCD(qb3), .SCE(enable), .Q(qb4));
 sg13g2_sdfrbpq_1 b5 (.CLK(gated_clk), .D(n16), .RESET_B(rst_n), .SCD(qb4), .SCE(enable), .Q(qb5));
 sg13g2_buf_1 out1 (.A(qb5), .X(scan_out[1]));

 // CHAIN 2, with a lockup latch
 sg13g2_sdfrbpq_1 c0 (.CLK(clk), .D(a), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(enable), .Q(qc0));
 sg13g2_dllrq_1 lockup (.D(qc0), .GATE_N(clk), .RESET_B(high), .Q(latch_q));
 sg13g2_sdfrbpq_1 c1 (.CLK(clk), .D(n5), .RESET_B(rst_n), .SCD(latch_q), .SCE(enable), .Q(qc1));
 sg13g2_sdfrbpq_1 c2 (.CLK(clk), .D(n3), .RESET_B(rst_n), .SCD(qc1), .SCE(enable), .Q(qc2));
 sg13g2_sdfrbpq_1 c3 (.CLK(clk), .D(n17), .RESET_B(rst_n), .SCD(qc2), .SCE(enable), .Q(qc3));
 sg13g2_sdfrbpq_1 c4 (.CLK(clk), .D(eco_y), .RESET_B(rst_n), .SCD(qc3), .SCE(enable), .Q(qc4));
 sg13g2_and2_1 out2 (.A(qc4), .B(open_q), .X(scan_out[2]));

 // X SOURCE
 sg13g2_dfrbpq_1 n0 (.CLK(clk), .D(n3), .RESET_B(rst_n), .Q(held));

 // SCAN OUTPUT GATE: not scanned and never set in shift here (the design opens it after a
 // flush of the longest chain), so the test-mode settings hold its output at 1
 sg13g2_dfrbpq_1 open_reg (.CLK(clk), .D(open_q), .RESET_B(rst_n), .Q(open_q));

 // SPARE CELLS
 // spare_eco was taken into service and drives c4; spare_nand, and the spare flop with
 // its tie cell, are still spares.
 sg13g2_nand2_1 spare_nand (.A(low), .B(low), .Y(spare_y));
 sg13g2_tielo spare_tie (.L_LO(spare_low));
 sg13g2_dfrbpq_1 spare_flop (.CLK(spare_low), .D(spare_low), .RESET_B(spare_low), .Q(spare_q));
 sg13g2_nand2_1 spare_eco (.A(qc3), .B(qa3), .Y(eco_y));
endmodule
