// Scan shift of every chain of the hazard_engine netlist: a 0011 run, a random run, then zeros
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_CYCLES = 3 * MAX_LENGTH;

  logic        clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] score_tdata;
  logic        score_tvalid;
  logic        score_tlast;
  logic [1:0]  score_tuser;
  logic        bist_done;
  logic        bist_fail;

  hazard_engine dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .elev_tdata   (64'd0),
    .elev_tvalid  (1'b0),
    .elev_tlast   (1'b0),
    .elev_tuser   (1'b0),
    .score_tdata  (score_tdata),
    .score_tvalid (score_tvalid),
    .score_tlast  (score_tlast),
    .score_tuser  (score_tuser),
    .scan_enable  (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bist_start   (1'b0),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // Shift clock, 40 ns
  always #20 clk = ~clk;

  int length [CHAINS];
  int cycles;
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit stream [CHAINS][MAX_CYCLES + 1];

  // Patterns
  // Each chain gets its own stream of 3 L bits: L bits of 0011, L random bits, L zeros to flush.
  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan_shift_tb: no usable +length%0d", chain);
        $finish;
      end
      cycles = (3 * length[chain] > cycles) ? 3 * length[chain] : cycles;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index <= MAX_CYCLES; bit_index++) begin
        if (bit_index < length[chain]) begin
          stream[chain][bit_index] = (bit_index % 4) >= 2;
        end else if (bit_index < 2 * length[chain]) begin
          stream[chain][bit_index] = 1'($urandom);
        end else begin
          stream[chain][bit_index] = 1'b0;
        end
      end
      scan_in[chain] = stream[chain][0];
    end
  end

  // Shift and compare
  // After rising edge k the last flop of a chain of length L holds the bit driven before edge k - L + 1.
  int edge_count = 0;
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int source;
      source = edge_count - length[chain] + 1;
      if (source >= 0 && source < 3 * length[chain]) begin
        if (scan_out[chain] !== stream[chain][source]) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = source;
          end
          mismatches[chain]++;
        end
      end
      scan_in[chain] = stream[chain][edge_count + 1];
    end
    edge_count++;
    if (edge_count == cycles) begin
      report();
    end
  end

  function automatic void report();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d bits out in order", chain, length[chain], 3 * length[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at bit %0d", chain, length[chain],
                 mismatches[chain], 3 * length[chain], first_mismatch[chain]);
        failed++;
      end
    end
    $display("scan_shift_tb: %0d of %0d chains failed after %0d shift cycles", failed, CHAINS, cycles);
    $finish;
  endfunction

endmodule
