// Slides the column sums of each row over 13 columns to give N, S, Sx and Sy of the window centered at
// (r-6, c-6) for column item (r, c). A 13-deep shift register supplies the column that leaves, and every sum
// restarts at column 0, so columns below 0 count as empty. Sx follows
// Sx(c) = Sx(c-1) - S(c-1) + 6 C(c) + 7 C(c-13), the column form of the weighted-sum update.
module window_sums (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        column_valid,
  input  logic [7:0]  column_index,
  input  logic        column_first,
  input  logic        column_leaving,
  input  logic        column_center_row_valid,
  input  logic [3:0]  column_count,
  input  logic [19:0] column_sum,
  input  logic [21:0] column_weighted,
  input  logic [22:0] column_sum_times_six,

  output logic        window_valid,
  output logic [7:0]  window_column,
  output logic        window_center_row_valid,
  output logic [7:0]  window_count,
  output logic [23:0] window_sum,
  output logic [26:0] window_sum_x,
  output logic [26:0] window_sum_y
);

  localparam int WIDTH = 13;

  logic [3:0]  history_count [0:WIDTH-1];
  logic [19:0] history_sum [0:WIDTH-1];
  logic [21:0] history_weighted [0:WIDTH-1];
  logic [22:0] leaving_times_seven;

  logic [3:0]  leaving_count;
  logic [19:0] leaving_sum;
  logic [21:0] leaving_weighted;
  logic [22:0] leaving_seven;

  logic        valid_delay [1:2];
  logic [7:0]  index_delay [1:2];
  logic        center_row_delay [1:2];
  logic        first_delay [1:2];

  logic [4:0]  count_change;
  logic [20:0] sum_change;
  logic [22:0] weighted_change;
  logic [23:0] x_increment;

  logic [7:0]  count_total;
  logic [23:0] sum_total;
  logic [26:0] sum_y_total;
  logic [24:0] x_change;
  logic [7:0]  prior_count;
  logic [23:0] prior_sum;
  logic [26:0] prior_sum_y;
  logic [26:0] prior_sum_x;

  // Column history
  // Stage k holds the column k + 1 places behind the input, and 7 C is formed from stage 11 one cycle before
  // that column leaves.
  always_ff @(posedge clk) begin
    history_count[0] <= column_count;
    history_sum[0] <= column_sum;
    history_weighted[0] <= column_weighted;
    for (int k = 1; k < WIDTH; k++) begin
      history_count[k] <= history_count[k-1];
      history_sum[k] <= history_sum[k-1];
      history_weighted[k] <= history_weighted[k-1];
    end
    leaving_times_seven <= {history_sum[WIDTH-2], 3'd0} - {3'd0, history_sum[WIDTH-2]};
  end

  // Column changes
  // column_leaving is low for columns 0 to 12, whose leaving column lies below 0.
  assign leaving_count = column_leaving ? history_count[WIDTH-1] : 4'd0;
  assign leaving_sum = column_leaving ? history_sum[WIDTH-1] : 20'd0;
  assign leaving_weighted = column_leaving ? history_weighted[WIDTH-1] : 22'd0;
  assign leaving_seven = column_leaving ? leaving_times_seven : 23'd0;

  always_ff @(posedge clk) begin
    count_change <= {1'b0, column_count} - {1'b0, leaving_count};
    sum_change <= {1'b0, column_sum} - {1'b0, leaving_sum};
    weighted_change <= {column_weighted[21], column_weighted} - {leaving_weighted[21], leaving_weighted};
    x_increment <= {1'b0, column_sum_times_six} + {1'b0, leaving_seven};
  end

  // Item tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay[1] <= 1'b0;
      valid_delay[2] <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      valid_delay[1] <= column_valid;
      valid_delay[2] <= valid_delay[1];
      window_valid <= valid_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    index_delay[1] <= column_index;
    index_delay[2] <= index_delay[1];
    window_column <= index_delay[2];
    center_row_delay[1] <= column_center_row_valid;
    center_row_delay[2] <= center_row_delay[1];
    window_center_row_valid <= center_row_delay[2];
    first_delay[1] <= column_first;
    first_delay[2] <= first_delay[1];
  end

  // N, S and Sy, and the Sx change
  // The Sx change takes S(c-1), the total before column c is added.
  assign prior_count = first_delay[1] ? 8'd0 : count_total;
  assign prior_sum = first_delay[1] ? 24'd0 : sum_total;
  assign prior_sum_y = first_delay[1] ? 27'd0 : sum_y_total;

  always_ff @(posedge clk) begin
    count_total <= prior_count + {{3{count_change[4]}}, count_change};
    sum_total <= prior_sum + {{3{sum_change[20]}}, sum_change};
    sum_y_total <= prior_sum_y + {{4{weighted_change[22]}}, weighted_change};
    x_change <= {1'b0, x_increment} - {1'b0, prior_sum};
  end

  // Sx
  assign prior_sum_x = first_delay[2] ? 27'd0 : window_sum_x;

  always_ff @(posedge clk) begin
    window_sum_x <= prior_sum_x + {{2{x_change[24]}}, x_change};
    window_count <= count_total;
    window_sum <= sum_total;
    window_sum_y <= sum_y_total;
  end

endmodule
