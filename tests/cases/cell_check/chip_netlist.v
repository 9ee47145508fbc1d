// Cell-list check case: a chip-level netlist holding hazard_engine as a macro beside a pad cell that the
// chip team names with --macro, one approved buffer and one unapproved delay cell. Hand-written.
module chip (input pad_clk, output pad_out);
  wire clk, out;
  chip_pad_in u_pad_clk (.PAD(pad_clk), .Y(clk));
  sg13g2_buf_4 u_clk_buf (.A(clk), .X(clk_b));
  hazard_engine u_engine (.clk(clk_b), .score_tdata(out));
  sg13g2_dlygate4sd1_1 u_delay (.A(out), .X(out_d));
  chip_pad_out u_pad_out (.A(out_d), .PAD(pad_out));
endmodule
