// Forms the partial score of every center from its slope and deviation levels, and joins the delayed
// partial score of each cell with its roughness level into the score item. partial_score leaves four
// cycles after the fit item, which is where roughness_filter collects it for the six-row delay.
module hazard_score (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fit_complete,
  input  logic [26:0] fit_slope,
  input  logic [24:0] fit_deviation,

  input  logic        cfg_settings_valid,
  input  logic [1:0]  cfg_weight_slope,
  input  logic [1:0]  cfg_weight_deviation,
  input  logic [1:0]  cfg_weight_roughness,
  input  logic [26:0] cfg_slope_threshold0,
  input  logic [26:0] cfg_slope_threshold1,
  input  logic [26:0] cfg_slope_threshold2,
  input  logic [23:0] cfg_deviation_threshold0,
  input  logic [23:0] cfg_deviation_threshold1,
  input  logic [23:0] cfg_deviation_threshold2,

  output logic [3:0]  partial_score,

  input  logic        cell_valid,
  input  logic [8:0]  cell_row,
  input  logic [7:0]  cell_col,
  input  logic [3:0]  cell_roughness,
  input  logic [3:0]  cell_partial,

  output logic        score_valid,
  output logic [8:0]  score_row,
  output logic [7:0]  score_col,
  output logic [3:0]  score_value,
  output logic [3:0]  score_roughness
);

  localparam logic [3:0] TOP_SCORE = 4'd14;
  localparam logic [3:0] UNSAFE = 4'd15;

  function automatic logic [1:0] count3(input logic [2:0] bits);
    count3 = {1'b0, bits[0]} + {1'b0, bits[1]} + {1'b0, bits[2]};
  endfunction

  // Slope compares and deviation magnitude
  logic [23:0] negated;
  logic [23:0] magnitude;
  logic [2:0]  slope_reached;
  logic        magnitude_complete;

  assign negated = ~fit_deviation[23:0] + 24'd1;

  always_ff @(posedge clk) begin
    magnitude <= fit_deviation[24] ? negated : fit_deviation[23:0];
    slope_reached[0] <= fit_slope >= cfg_slope_threshold0;
    slope_reached[1] <= fit_slope >= cfg_slope_threshold1;
    slope_reached[2] <= fit_slope >= cfg_slope_threshold2;
    magnitude_complete <= fit_complete;
  end

  // Deviation compares
  logic [2:0] deviation_reached;
  logic [2:0] slope_level_reached;
  logic       reached_complete;

  always_ff @(posedge clk) begin
    deviation_reached[0] <= magnitude >= cfg_deviation_threshold0;
    deviation_reached[1] <= magnitude >= cfg_deviation_threshold1;
    deviation_reached[2] <= magnitude >= cfg_deviation_threshold2;
    slope_level_reached <= slope_reached;
    reached_complete <= magnitude_complete;
  end

  // Weighted levels
  logic [3:0] slope_term;
  logic [3:0] deviation_term;
  logic [4:0] weighted;
  logic       weighted_complete;

  assign slope_term = {2'd0, cfg_weight_slope} * {2'd0, count3(slope_level_reached)};
  assign deviation_term = {2'd0, cfg_weight_deviation} * {2'd0, count3(deviation_reached)};

  always_ff @(posedge clk) begin
    weighted <= {1'b0, slope_term} + {1'b0, deviation_term};
    weighted_complete <= reached_complete;
  end

  // Partial score
  always_ff @(posedge clk) begin
    if (!weighted_complete) begin
      partial_score <= UNSAFE;
    end else if (weighted > {1'b0, TOP_SCORE}) begin
      partial_score <= TOP_SCORE;
    end else begin
      partial_score <= weighted[3:0];
    end
  end

  // Score
  logic [5:0] roughness_term;
  logic [6:0] total;
  logic       unsafe;

  assign roughness_term = {4'd0, cfg_weight_roughness} * {2'd0, cell_roughness};
  assign total = {3'd0, cell_partial} + {1'b0, roughness_term};
  assign unsafe = ~cfg_settings_valid | (cell_partial == UNSAFE) | (cell_roughness == UNSAFE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= cell_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_valid) begin
      score_row <= cell_row;
      score_col <= cell_col;
      score_roughness <= cfg_settings_valid ? cell_roughness : UNSAFE;
      if (unsafe) begin
        score_value <= UNSAFE;
      end else if (total > {3'd0, TOP_SCORE}) begin
        score_value <= TOP_SCORE;
      end else begin
        score_value <= total[3:0];
      end
    end
  end

endmodule
