// Two unapproved cells among approved ones, for the cell-list check
module bad_netlist (
  input  wire clk,
  input  wire rst_n,
  input  wire [3:0] a,
  output wire q,
  output wire late
);

  wire all_high;
  wire buffered;

  sg13g2_and4_1 u_all (
    .A (a[0]),
    .B (a[1]),
    .C (a[2]),
    .D (a[3]),
    .X (all_high)
  );

  sg13g2_dlygate4sd1_1 u_delay (
    .A (all_high),
    .X (late)
  );

  sg13g2_buf_1 u_buffer (
    .A (all_high),
    .X (buffered)
  );

  sg13g2_dfrbpq_1 u_flop (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (buffered),
    .Q       (q)
  );

endmodule
