// Equal register stages between the top's logic and the four strips, in both directions, so that every
// signal to or from a strip passes the same number of stages and the lanes stay aligned. lane_start,
// lane_valid and the settings are the same for every strip, so one chain carries them and its last stage
// fans out to all four. Synthesis would merge separate copies anyway.
module lane_pipeline #(
  parameter int STAGES = 2,
  parameter int CFG_WIDTH = 334
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 lane_start_in,
  input  logic                 lane_valid_in,
  input  logic [63:0]          lane_data_in,
  input  logic [CFG_WIDTH-1:0] cfg_in,
  input  logic [3:0]           site_pop_in,

  output logic                 lane_start_out,
  output logic                 lane_valid_out,
  output logic [63:0]          lane_data_out,
  output logic [CFG_WIDTH-1:0] cfg_out,
  output logic [3:0]           site_pop_out,

  input  logic [3:0]           out_valid_in,
  input  logic [31:0]          out_data_in,
  input  logic [3:0]           site_valid_in,
  input  logic [3:0]           site_last_in,
  input  logic [3:0][19:0]     site_data_in,

  output logic [3:0]           out_valid_out,
  output logic [31:0]          out_data_out,
  output logic [3:0]           site_valid_out,
  output logic [3:0]           site_last_out,
  output logic [3:0][19:0]     site_data_out
);

  // Stages, index 1 is the first register after the inputs
  logic                 start_stage [1:STAGES];
  logic                 valid_stage [1:STAGES];
  logic [63:0]          data_stage [1:STAGES];
  logic [CFG_WIDTH-1:0] cfg_stage [1:STAGES];
  logic [3:0]           pop_stage [1:STAGES];
  logic [3:0]           out_valid_stage [1:STAGES];
  logic [31:0]          out_data_stage [1:STAGES];
  logic [3:0]           site_valid_stage [1:STAGES];
  logic [3:0]           site_last_stage [1:STAGES];
  logic [3:0][19:0]     site_data_stage [1:STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= STAGES; s++) begin
        start_stage[s] <= 1'b0;
        valid_stage[s] <= 1'b0;
        pop_stage[s] <= '0;
        out_valid_stage[s] <= '0;
        site_valid_stage[s] <= '0;
        site_last_stage[s] <= '0;
      end
    end else begin
      start_stage[1] <= lane_start_in;
      valid_stage[1] <= lane_valid_in;
      pop_stage[1] <= site_pop_in;
      out_valid_stage[1] <= out_valid_in;
      site_valid_stage[1] <= site_valid_in;
      site_last_stage[1] <= site_last_in;
      for (int s = 2; s <= STAGES; s++) begin
        start_stage[s] <= start_stage[s-1];
        valid_stage[s] <= valid_stage[s-1];
        pop_stage[s] <= pop_stage[s-1];
        out_valid_stage[s] <= out_valid_stage[s-1];
        site_valid_stage[s] <= site_valid_stage[s-1];
        site_last_stage[s] <= site_last_stage[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    data_stage[1] <= lane_data_in;
    cfg_stage[1] <= cfg_in;
    out_data_stage[1] <= out_data_in;
    site_data_stage[1] <= site_data_in;
    for (int s = 2; s <= STAGES; s++) begin
      data_stage[s] <= data_stage[s-1];
      cfg_stage[s] <= cfg_stage[s-1];
      out_data_stage[s] <= out_data_stage[s-1];
      site_data_stage[s] <= site_data_stage[s-1];
    end
  end

  assign lane_start_out = start_stage[STAGES];
  assign lane_valid_out = valid_stage[STAGES];
  assign lane_data_out = data_stage[STAGES];
  assign cfg_out = cfg_stage[STAGES];
  assign site_pop_out = pop_stage[STAGES];
  assign out_valid_out = out_valid_stage[STAGES];
  assign out_data_out = out_data_stage[STAGES];
  assign site_valid_out = site_valid_stage[STAGES];
  assign site_last_out = site_last_stage[STAGES];
  assign site_data_out = site_data_stage[STAGES];

endmodule
