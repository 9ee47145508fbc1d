`timescale 1ns / 1ps

// Stuck read-data bit in one memory macro, for the failing memory test runs
package memory_fault;

  // A run names the macro by its wrapper below dut (+stuck_memory=u_strip2.u_score) and the bit by
  // +stuck_bit and +stuck_value. A flattened design prints its escaped names with a backslash and a
  // trailing space, so both are dropped before the path is compared.
  function automatic bit selected(input string path, input int width, output int bit_index, output logic value);
    string target;
    string plain;
    string scope;
    bit found;
    int level;

    bit_index = -1;
    value = 1'b0;
    if (!$value$plusargs("stuck_memory=%s", target)) return 1'b0;

    plain = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ") plain = {plain, path.substr(i, i)};
    scope = {".", target, ".u_macro.u_stuck_bit."};
    found = 1'b0;
    for (int i = 0; i + scope.len() <= plain.len(); i++)
      if (plain.substr(i, i + scope.len() - 1) == scope) found = 1'b1;
    if (!found) return 1'b0;

    if (!$value$plusargs("stuck_bit=%d", bit_index) || !$value$plusargs("stuck_value=%d", level)
        || bit_index < 0 || bit_index >= width || level < 0 || level > 1) begin
      $error("stuck bit of %s: +stuck_bit (0 to %0d) and +stuck_value (0 or 1) are needed", target, width - 1);
      return 1'b0;
    end
    value = level[0];
    return 1'b1;
  endfunction

endpackage

// One module for each macro, since the force names the macro's own module
module memory_stuck_bit_1p_512x64;
  for (genvar i = 0; i < 64; i++) begin : g_bit
    initial begin
      int bit_index;
      logic value;
      if (memory_fault::selected($sformatf("%m"), 64, bit_index, value) && bit_index == i) begin
        force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[i] = value;
        $display("stuck bit: A_DOUT[%0d] at %b in %m", i, value);
      end
    end
  end
endmodule

module memory_stuck_bit_1p_256x32;
  for (genvar i = 0; i < 32; i++) begin : g_bit
    initial begin
      int bit_index;
      logic value;
      if (memory_fault::selected($sformatf("%m"), 32, bit_index, value) && bit_index == i) begin
        force RM_IHPSG13_1P_256x32_c2_bm_bist.A_DOUT[i] = value;
        $display("stuck bit: A_DOUT[%0d] at %b in %m", i, value);
      end
    end
  end
endmodule

// A stuck cell column shows on both read ports.
module memory_stuck_bit_2p_256x32;
  for (genvar i = 0; i < 32; i++) begin : g_bit
    initial begin
      int bit_index;
      logic value;
      if (memory_fault::selected($sformatf("%m"), 32, bit_index, value) && bit_index == i) begin
        force RM_IHPSG13_2P_256x32_c2_bm_bist.A_DOUT[i] = value;
        force RM_IHPSG13_2P_256x32_c2_bm_bist.B_DOUT[i] = value;
        $display("stuck bit: A_DOUT[%0d] and B_DOUT[%0d] at %b in %m", i, i, value);
      end
    end
  end
endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist memory_stuck_bit_1p_512x64 u_stuck_bit ();
bind RM_IHPSG13_1P_256x32_c2_bm_bist memory_stuck_bit_1p_256x32 u_stuck_bit ();
bind RM_IHPSG13_2P_256x32_c2_bm_bist memory_stuck_bit_2p_256x32 u_stuck_bit ();
