// Turns the window sums into the fit stream: completeness (N = 169), slope G = |Sx| + |Sy| and deviation
// D = 169 z - S of the center sample, in the scaled units of the constant inverse, so nothing is divided.
// 169 z is formed as (128 + 32) z + (8 + 1) z while the window sums are still being built. The fit item
// of center (r-6, c-6) leaves two cycles after its window sums.
module plane_fit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        window_valid,
  input  logic [7:0]  window_column,
  input  logic        window_center_row_valid,
  input  logic [7:0]  window_count,
  input  logic [23:0] window_sum,
  input  logic [26:0] window_sum_x,
  input  logic [26:0] window_sum_y,

  input  logic [15:0] center_sample,

  output logic        fit_valid,
  output logic [9:0]  fit_row,
  output logic [7:0]  fit_col,
  output logic        fit_complete,
  output logic [26:0] fit_slope,
  output logic [24:0] fit_deviation
);

  localparam logic [7:0] WINDOW_SAMPLES = 8'd169;
  localparam logic [7:0] FIRST_CENTER_COLUMN = 8'd6;
  localparam logic [7:0] LAST_COLUMN = 8'd155;

  logic [15:0] center_delay [1:2];
  logic [23:0] center_times_160;
  logic [19:0] center_times_9;
  logic [23:0] center_times_169;

  logic        valid_delay;
  logic [7:0]  column_delay;
  logic        center_row_delay;
  logic        complete;
  logic [23:0] sum_delay;
  logic [26:0] magnitude_x;
  logic [26:0] magnitude_y;
  logic [9:0]  row_count;

  // Center sample
  // center_sample comes from line_buffer three cycles ahead of the window sums of its window.
  always_ff @(posedge clk) begin
    center_delay[1] <= center_sample;
    center_delay[2] <= center_delay[1];
    center_times_160 <= {1'b0, center_delay[2], 7'd0} + {3'd0, center_delay[2], 5'd0};
    center_times_9 <= {1'b0, center_delay[2], 3'd0} + {4'd0, center_delay[2]};
  end

  // Magnitudes and 169 z
  always_ff @(posedge clk) begin
    center_times_169 <= center_times_160 + {4'd0, center_times_9};
    magnitude_x <= (window_sum_x ^ {27{window_sum_x[26]}}) + {26'd0, window_sum_x[26]};
    magnitude_y <= (window_sum_y ^ {27{window_sum_y[26]}}) + {26'd0, window_sum_y[26]};
    complete <= window_count == WINDOW_SAMPLES;
    sum_delay <= window_sum;
    column_delay <= window_column;
    center_row_delay <= window_center_row_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= 1'b0;
    end else begin
      valid_delay <= window_valid;
    end
  end

  // Fit item
  always_ff @(posedge clk) begin
    fit_slope <= magnitude_x + magnitude_y;
    fit_deviation <= {1'b0, center_times_169} - {1'b0, sum_delay};
    fit_complete <= complete;
    fit_col <= column_delay - FIRST_CENTER_COLUMN;
    fit_row <= row_count;
  end

  // Center row
  // The count is held at 0 through rows 0 to 5 and steps after the last column of every later row.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
      row_count <= 10'd0;
    end else begin
      fit_valid <= valid_delay & center_row_delay & (column_delay >= FIRST_CENTER_COLUMN);
      if (valid_delay && !center_row_delay) begin
        row_count <= 10'd0;
      end else if (valid_delay && column_delay == LAST_COLUMN) begin
        row_count <= row_count + 10'd1;
      end
    end
  end

endmodule
