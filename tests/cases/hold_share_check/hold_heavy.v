// Two registers behind three hold buffers, over 15% of the cell area, for the hold_share check's failing run
module hold_heavy (clk, rst_n, data_in, enable, data_out);
  input clk;
  input rst_n;
  input data_in;
  input enable;
  output data_out;

  wire held_1;
  wire held_2;
  wire held_3;
  wire first_q;
  wire gated;
  wire inverted;
  wire second_d;

  sg13g2_buf_1 hold1 (.A(data_in), .X(held_1));
  sg13g2_buf_1 hold2 (.A(held_1), .X(held_2));
  sg13g2_buf_1 hold3 (.A(held_2), .X(held_3));
  sg13g2_dfrbpq_1 first_reg (.CLK(clk), .D(held_3), .RESET_B(rst_n), .Q(first_q));
  sg13g2_nand2_1 gate (.A(first_q), .B(enable), .Y(gated));
  sg13g2_inv_1 invert (.A(gated), .Y(inverted));
  sg13g2_buf_1 threshold_buffer (.A(inverted), .X(second_d));
  sg13g2_dfrbpq_1 second_reg (.CLK(clk), .D(second_d), .RESET_B(rst_n), .Q(data_out));
endmodule
