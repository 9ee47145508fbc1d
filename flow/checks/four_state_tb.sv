`timescale 1ns / 1ps

// Four-state check of the control outputs of hazard_engine from reset through idle cycles and one packet
module four_state_tb;

  localparam int IDLE_CYCLES = 300;
  localparam int SAMPLE_CYCLES = 200;
  localparam int TAIL_CYCLES = 100;
  localparam int ROW_CYCLES = 156;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [63:0] elev_tdata = '0;
  logic        elev_tvalid = 1'b0;
  logic        elev_tlast = 1'b0;
  logic        elev_tuser = 1'b0;
  logic [31:0] score_tdata;
  logic        score_tvalid;
  logic        score_tlast;
  logic [1:0]  score_tuser;
  logic [7:0]  scan_out;
  logic        bist_done;
  logic        bist_fail;

  hazard_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .elev_tdata   (elev_tdata),
    .elev_tvalid  (elev_tvalid),
    .elev_tlast   (elev_tlast),
    .elev_tuser   (elev_tuser),
    .score_tdata  (score_tdata),
    .score_tvalid (score_tvalid),
    .score_tlast  (score_tlast),
    .score_tuser  (score_tuser),
    .scan_enable  (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .bist_start   (1'b0),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  always #4.235 clk = ~clk;

  // Control outputs, sampled before every rising edge once reset has acted
  logic [13:0] controls;
  logic        checking = 1'b0;
  int          sampled = 0;
  int          unknown = 0;

  assign controls = {score_tvalid, score_tlast, score_tuser, bist_done, bist_fail, scan_out};

  always @(negedge clk) begin
    if (checking) begin
      sampled++;
      if ((^controls) === 1'bx) begin
        if (unknown < 10) begin
          $display("four_state_tb: cycle %0d from reset: score_tvalid %b score_tlast %b score_tuser %b",
                   sampled, score_tvalid, score_tlast, score_tuser,
                   " bist_done %b bist_fail %b scan_out %b", bist_done, bist_fail, scan_out);
        end
        unknown++;
      end
    end
  end

  // Configuration packet
  // Depth 4, spacing 8, weights 2, 2, 1, rising thresholds; the last half makes the XOR of all sixteen zero.
  logic [63:0] packet [8];
  logic [31:0] check;

  initial begin
    packet[0] = {16'h4844, 3'd0, 5'd4, 2'd0, 6'd8, 2'd0, 2'd2, 2'd2, 2'd1, 24'd0};
    for (int beat = 1; beat < 8; beat++) begin
      packet[beat] = {32'(2000 * (2 * beat + 1)), 32'(1000 * 2 * beat)};
    end
    check = '0;
    for (int beat = 0; beat < 8; beat++) begin
      check ^= packet[beat][31:0];
      if (beat < 7) begin
        check ^= packet[beat][63:32];
      end
    end
    packet[7][63:32] = check;
  end

  // Stimulus
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    checking = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    for (int beat = 0; beat < 8; beat++) begin
      elev_tdata = packet[beat];
      elev_tvalid = 1'b1;
      elev_tuser = beat == 0;
      elev_tlast = beat == 7;
      @(negedge clk);
    end

    for (int sample = 0; sample < SAMPLE_CYCLES; sample++) begin
      elev_tdata = {$urandom, $urandom} & {4{16'h0FFF}};
      elev_tvalid = 1'b1;
      elev_tuser = 1'b0;
      elev_tlast = (sample % ROW_CYCLES) == ROW_CYCLES - 1;
      @(negedge clk);
    end

    elev_tvalid = 1'b0;
    elev_tlast = 1'b0;
    repeat (TAIL_CYCLES) @(negedge clk);
    $display("four_state_tb: %0d cycles sampled, %0d with an X or Z on a control output", sampled, unknown);
    $finish;
  end

endmodule
