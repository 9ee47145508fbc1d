// Registers the lane once and counts the run that every unit of the strip follows: 516 rows of 156
// columns, one sample a cycle, starting in the cycle after lane_start. Rows 504 to 515 carry void samples
// that flush the windows and footprints. A lane_start during a run restarts it at row 0.
module strip_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lane_start,
  input  logic        lane_valid,
  input  logic [15:0] lane_data,

  output logic        frame_start,
  output logic        sample_valid,
  output logic [9:0]  sample_row,
  output logic [7:0]  sample_col,
  output logic        sample_void,
  output logic [15:0] sample_z,

  output logic        run_active
);

  localparam logic [7:0] LAST_COL = 8'd155;
  localparam logic [9:0] LAST_FRAME_ROW = 10'd503;
  localparam logic [9:0] LAST_RUN_ROW = 10'd515;

  logic lane_void;
  logic flush;
  logic last_col;
  logic last_row;

  // Input register
  always_ff @(posedge clk) begin
    sample_z <= lane_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      lane_void <= 1'b1;
    end else begin
      frame_start <= lane_start;
      lane_void <= ~lane_valid | (&lane_data);
    end
  end

  // Row and column counters
  assign last_col = sample_col == LAST_COL;
  assign last_row = sample_row == LAST_RUN_ROW;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_row <= '0;
      sample_col <= '0;
      flush <= 1'b0;
    end else if (lane_start) begin
      sample_valid <= 1'b1;
      sample_row <= '0;
      sample_col <= '0;
      flush <= 1'b0;
    end else if (sample_valid) begin
      if (last_col) begin
        sample_col <= '0;
        sample_row <= last_row ? '0 : sample_row + 10'd1;
        if (sample_row == LAST_FRAME_ROW) begin
          flush <= 1'b1;
        end
        if (last_row) begin
          sample_valid <= 1'b0;
        end
      end else begin
        sample_col <= sample_col + 8'd1;
      end
    end
  end

  assign sample_void = lane_void | flush;
  assign run_active = sample_valid;

endmodule
