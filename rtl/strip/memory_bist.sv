// March C- test of the five macros of the strip through their BIST ports, started by bist_start while
// the strip is idle. One address counter sweeps 512 words, and the 256-word macros take part below
// address 256 only. In the two-port macros the ascending elements read on port A and write on port B,
// the descending ones the other way round, and the final read element uses port B. Every read is captured
// at the macro pins and compared with the solid background one cycle later.
module memory_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        bist_start,
  input  logic        run_active,
  output logic        bist_done,
  output logic        bist_fail,

  output logic        functional_hold,
  output logic        bist_enable,
  output logic [8:0]  bist_address,
  output logic [63:0] bist_write_data,
  output logic        bist_write_enable,
  output logic        bist_read_enable,
  output logic        bist_large_mem_enable,
  output logic        bist_score_mem_enable,
  output logic        bist_colsum_a_mem_enable,
  output logic        bist_colsum_b_mem_enable,

  input  logic [63:0] elev_read_data,
  input  logic [63:0] rough_read_data,
  input  logic [31:0] colsum0_a_read_data,
  input  logic [31:0] colsum0_b_read_data,
  input  logic [31:0] colsum1_a_read_data,
  input  logic [31:0] colsum1_b_read_data,
  input  logic [31:0] score_read_data
);

  // The macros take no access in the cycle on either side of a BIST_EN change. ENTER and ARM are those
  // cycles around its rise, DISARM and LEAVE those around its fall.
  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    ARM,
    RUN,
    DISARM,
    LEAVE
  } state_type;

  state_type  state;
  state_type  next_state;
  logic [2:0] element;
  logic       phase;
  logic [8:0] address;

  logic start;
  logic running;
  logic paired;
  logic write_op;
  logic read_op;
  logic write_value;
  logic read_value;
  logic descending;
  logic read_on_b;
  logic write_on_b;
  logic lower_half;
  logic element_end;
  logic last_op;
  logic turn;

  // Element decode
  assign paired = (element >= 3'd1) && (element <= 3'd4);
  assign write_op = (element == 3'd0) || (paired && phase);
  assign read_op = !write_op;
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_on_b = element >= 3'd3;
  assign write_on_b = (element == 3'd1) || (element == 3'd2);
  assign lower_half = !address[8];

  assign element_end = (phase || !paired) && (descending ? (address == 9'd0) : (address == 9'd511));
  assign last_op = element_end && (element == 3'd5);
  assign turn = (element == 3'd2) || (element == 3'd4);

  // Sequencer
  assign start = (state == IDLE) && bist_start && !run_active;
  assign running = state == RUN;

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (start) begin
          next_state = ENTER;
        end
      end
      ENTER: begin
        next_state = ARM;
      end
      ARM: begin
        next_state = RUN;
      end
      RUN: begin
        if (last_op) begin
          next_state = DISARM;
        end
      end
      DISARM: begin
        next_state = LEAVE;
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_enable <= 1'b0;
      functional_hold <= 1'b0;
    end else begin
      state <= next_state;
      bist_enable <= (next_state == ARM) || (next_state == RUN) || (next_state == DISARM);
      functional_hold <= next_state != IDLE;
    end
  end

  // Address and element counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      phase <= 1'b0;
      address <= '0;
    end else if (state == ENTER) begin
      element <= '0;
      phase <= 1'b0;
      address <= '0;
    end else if (running) begin
      if (paired && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (element_end) begin
          element <= element + 3'd1;
        end
        if (!(element_end && turn)) begin
          address <= descending ? address - 9'd1 : address + 9'd1;
        end
      end
    end
  end

  // BIST port drive
  assign bist_address = address;
  assign bist_write_data = {64{write_value}};
  assign bist_write_enable = write_op;
  assign bist_read_enable = read_op;
  assign bist_large_mem_enable = running;
  assign bist_score_mem_enable = running && lower_half;
  assign bist_colsum_a_mem_enable = running && lower_half && (read_op ? !read_on_b : !write_on_b);
  assign bist_colsum_b_mem_enable = running && lower_half && (read_op ? read_on_b : write_on_b);

  // Read pipeline
  logic        capture_enable;
  logic        capture_port_b;
  logic        capture_lower;
  logic        capture_expected;
  logic        compare_enable;
  logic        compare_lower;
  logic        compare_expected;
  logic        capture_clk;
  logic [63:0] elev_word;
  logic [63:0] rough_word;
  logic [31:0] colsum0_word;
  logic [31:0] colsum1_word;
  logic [31:0] score_word;
  logic        large_mismatch;
  logic        small_mismatch;
  logic        mismatch;
  logic        fault;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
      compare_enable <= 1'b0;
    end else begin
      capture_enable <= running && read_op;
      compare_enable <= capture_enable;
    end
  end

  always_ff @(posedge clk) begin
    capture_port_b <= read_on_b;
    capture_lower <= lower_half;
    capture_expected <= read_value;
    compare_lower <= capture_lower;
    compare_expected <= capture_expected;
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  // Capture at the macro pins
  always_ff @(posedge capture_clk) begin
    elev_word <= elev_read_data;
    rough_word <= rough_read_data;
    colsum0_word <= capture_port_b ? colsum0_b_read_data : colsum0_a_read_data;
    colsum1_word <= capture_port_b ? colsum1_b_read_data : colsum1_a_read_data;
    score_word <= score_read_data;
  end

  // Compare
  assign large_mismatch = (elev_word != {64{compare_expected}}) || (rough_word != {64{compare_expected}});
  assign small_mismatch = (colsum0_word != {32{compare_expected}})
                       || (colsum1_word != {32{compare_expected}})
                       || (score_word != {32{compare_expected}});
  assign mismatch = compare_enable && (large_mismatch || (compare_lower && small_mismatch));

  // Result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (start) begin
      fault <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      if (mismatch) begin
        fault <= 1'b1;
      end
      if (state == LEAVE) begin
        bist_done <= 1'b1;
        bist_fail <= fault || mismatch;
      end
    end
  end

endmodule
