// Keeps the count, sum and row-weighted sum of every strip column over rows r-12 to r in u_colsum0 (bits
// 31:0) and u_colsum1 (bits 63:32), the weight of row i being dy = i - (r - 6). The read of a column on
// port A is issued by the item before it, so the old sums arrive with the item's samples from line_buffer,
// and the new sums are written back on port B four cycles after the item. We use the weighted-sum update in
// the form T(r) = T(r-1) - C(r-1) + 6 z(r) + 7 z(r-13), with C(r-1) the plain sum before the update, which
// equals T(r-1) + 7 z(r) + 6 z(r-13) - C(r) and lets both sums take the old word in the same stage.
module column_sums (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic [9:0]  sample_row,
  input  logic [7:0]  sample_col,

  input  logic [15:0] entering_sample,
  input  logic        entering_present,
  input  logic [15:0] leaving_sample,
  input  logic        leaving_present,

  output logic        colsum_read_men,
  output logic [7:0]  colsum_read_addr,
  // Bits 63:46 of the word are spare and written as zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] colsum_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        colsum_write_men,
  output logic [7:0]  colsum_write_addr,
  output logic [63:0] colsum_write_data,

  output logic        column_valid,
  output logic [7:0]  column_index,
  output logic        column_first,
  output logic        column_leaving,
  output logic        column_center_row_valid,
  output logic [3:0]  column_count,
  output logic [19:0] column_sum,
  output logic [21:0] column_weighted,
  output logic [22:0] column_sum_times_six
);

  localparam logic [7:0] LAST_COL = 8'd155;
  localparam logic [9:0] FIRST_CENTER_ROW = 10'd6;
  localparam logic [7:0] FIRST_LEAVING_COLUMN = 8'd13;

  logic        valid_delay [1:3];
  logic [7:0]  index_delay [1:3];
  logic        first_row_delay [1:2];
  logic        center_row_delay [1:3];

  logic [45:0] read_word;
  logic [16:0] sum_change;
  logic [1:0]  count_change;
  logic [18:0] entering_times_six;
  logic [18:0] leaving_times_seven;

  logic [3:0]  prior_count;
  logic [19:0] prior_sum;
  logic [21:0] prior_weighted;
  logic [3:0]  count_next;
  logic [19:0] sum_next;
  logic [21:0] weighted_less_sum;
  logic [19:0] weighted_change;
  logic [21:0] weighted_next;
  logic [45:0] write_word;

  // Read port
  // The address is that of the item after the one at the input.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      colsum_read_men <= 1'b0;
    end else begin
      colsum_read_men <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    colsum_read_addr <= (sample_col == LAST_COL) ? 8'd0 : sample_col + 8'd1;
  end

  // Item tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay[1] <= 1'b0;
      valid_delay[2] <= 1'b0;
      valid_delay[3] <= 1'b0;
    end else begin
      valid_delay[1] <= sample_valid;
      valid_delay[2] <= valid_delay[1];
      valid_delay[3] <= valid_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    index_delay[1] <= sample_col;
    index_delay[2] <= index_delay[1];
    index_delay[3] <= index_delay[2];
    first_row_delay[1] <= sample_row == 10'd0;
    first_row_delay[2] <= first_row_delay[1];
    center_row_delay[1] <= sample_row >= FIRST_CENTER_ROW;
    center_row_delay[2] <= center_row_delay[1];
    center_row_delay[3] <= center_row_delay[2];
  end

  // Read capture and sample terms
  always_ff @(posedge clk) begin
    read_word <= colsum_read_data[45:0];
    sum_change <= {1'b0, entering_sample} - {1'b0, leaving_sample};
    count_change <= {1'b0, entering_present} - {1'b0, leaving_present};
    entering_times_six <= {1'b0, entering_sample, 2'd0} + {2'd0, entering_sample, 1'b0};
    leaving_times_seven <= {leaving_sample, 3'd0} - {3'd0, leaving_sample};
  end

  // Count, sum and weighted sum less sum
  // Sums read back in row 0 are taken as zero, so nothing of an earlier frame or the memory test enters.
  assign prior_count = first_row_delay[2] ? 4'd0 : read_word[3:0];
  assign prior_sum = first_row_delay[2] ? 20'd0 : read_word[23:4];
  assign prior_weighted = first_row_delay[2] ? 22'd0 : read_word[45:24];

  always_ff @(posedge clk) begin
    count_next <= prior_count + {{2{count_change[1]}}, count_change};
    sum_next <= prior_sum + {{3{sum_change[16]}}, sum_change};
    weighted_less_sum <= prior_weighted - {2'd0, prior_sum};
    weighted_change <= {1'b0, entering_times_six} + {1'b0, leaving_times_seven};
  end

  // Weighted sum and write port
  assign weighted_next = weighted_less_sum + {2'd0, weighted_change};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      colsum_write_men <= 1'b0;
    end else begin
      colsum_write_men <= valid_delay[3];
    end
  end

  always_ff @(posedge clk) begin
    colsum_write_addr <= index_delay[3];
    write_word <= {weighted_next, sum_next, count_next};
    // 6 C for the Sx update in window_sums, formed here where the stage has room
    column_sum_times_six <= {1'b0, sum_next, 2'd0} + {2'd0, sum_next, 1'b0};
    column_center_row_valid <= center_row_delay[3];
    column_first <= index_delay[3] == 8'd0;
    column_leaving <= index_delay[3] >= FIRST_LEAVING_COLUMN;
  end

  assign colsum_write_data = {18'd0, write_word};

  // Column stream
  assign column_valid = colsum_write_men;
  assign column_index = colsum_write_addr;
  assign column_count = write_word[3:0];
  assign column_sum = write_word[23:4];
  assign column_weighted = write_word[45:24];

endmodule
