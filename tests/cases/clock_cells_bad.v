// ------------------------------------------------------------------
// clock_cells_bad.v
// Small level with a drive-1 buffer and a delay cell on clock nets
// ------------------------------------------------------------------

module clock_leaf (clk, rst_n, enable, test_enable, d, q);
  input clk;
  input rst_n;
  input enable;
  input test_enable;
  input [1:0] d;
  output [1:0] q;
  wire gated_clock;
  wire gate_enable;

  sg13g2_and2_1 u_enable (.A(enable), .B(q[1]), .X(gate_enable));
  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(gate_enable), .SCE(test_enable), .GCLK(gated_clock));
  sg13g2_sdfrbpq_1 \q_reg[0] (.CLK(gated_clock), .D(d[0]), .Q(q[0]), .RESET_B(rst_n), .SCD(1'b0), .SCE(test_enable));
  sg13g2_sdfrbpq_1 \q_reg[1] (.CLK(clk), .D(d[1]), .Q(q[1]), .RESET_B(rst_n), .SCD(q[0]), .SCE(test_enable));
endmodule

module clock_case (clk_core, clk_rd, rst_core_n, enable, scan_en, data_in, data_out, read_out);
  input clk_core;
  input clk_rd;
  input rst_core_n;
  input enable;
  input scan_en;
  input [1:0] data_in;
  output [1:0] data_out;
  output read_out;
  wire trunk_clock;
  wire leaf_clock;
  wire branch_clock;
  wire read_clock;
  wire read_clock_n;
  wire read_clock_late;
  wire read_data;
  wire [31:0] bank_data;

  sg13g2_buf_8 u_trunk (.A(clk_core), .X(trunk_clock));
  sg13g2_antennanp u_trunk_diode (.A(trunk_clock));
  sg13g2_buf_1 u_leaf (.A(trunk_clock), .X(leaf_clock));
  sg13g2_buf_16 u_branch (.A(trunk_clock), .X(branch_clock));
  hpb_part u_part0 (.clk_core(trunk_clock), .q_valid(enable));
  RM_IHPSG13_2P_512x32_c2_bm_bist u_bank (.A_CLK(leaf_clock), .B_CLK(leaf_clock), .A_DOUT(bank_data));
  clock_leaf u_leaf_registers (.clk(branch_clock), .rst_n(rst_core_n), .enable(enable), .test_enable(scan_en),
    .d(data_in), .q(data_out));

  sg13g2_inv_4 u_read_invert (.A(clk_rd), .Y(read_clock_n));
  sg13g2_inv_8 u_read_restore (.A(read_clock_n), .Y(read_clock_late));
  sg13g2_dlygate4sd3_1 u_read_delay (.A(read_clock_late), .X(read_clock));
  sg13g2_sdfrbpq_1 read_reg (.CLK(read_clock), .D(bank_data[0]), .Q(read_data), .RESET_B(rst_core_n), .SCD(1'b0),
    .SCE(scan_en));
  sg13g2_buf_1 u_read_out (.A(read_data), .X(read_out));
endmodule
