// Frames the east stream: the score beats as the strips deliver them, then from the cycle after the
// last score beat the kept sites as list words and the status word with score_tlast. Score beats are
// counted by row and column to find the first and last beat of the frame. The status flags are copied
// in the cycle after the frame's last sample, so they are stable while the next frame's events gather.
module output_framer #(
  parameter int LIST_DEPTH = 9,
  localparam int INDEX_WIDTH = $clog2(LIST_DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   frame_start,
  input  logic                   frame_end,
  input  logic                   frame_gap,
  input  logic                   frame_framing,
  input  logic                   bist_drop,
  input  logic                   early_drop,
  input  logic                   stray,
  input  logic [3:0]             dropped,
  input  logic                   settings_valid,
  input  logic                   bad_packet,

  input  logic [3:0]             out_valid,
  input  logic [31:0]            out_data,

  input  logic [4:0]             kept_count,
  output logic [INDEX_WIDTH-1:0] read_index,
  input  logic [21:0]            read_site,
  output logic                   list_close,

  output logic [31:0]            score_tdata,
  output logic                   score_tvalid,
  output logic                   score_tlast,
  output logic [1:0]             score_tuser
);

  localparam logic [6:0] LAST_BEAT_COLUMN = 7'd125;
  localparam logic [8:0] LAST_BEAT_ROW = 9'd503;

  // Score beat position
  logic       beat;
  logic [6:0] beat_column;
  logic [8:0] beat_row;
  logic       first_beat;
  logic       last_beat;

  assign beat = &out_valid;
  assign first_beat = beat & (beat_row == 9'd0) & (beat_column == 7'd0);
  assign last_beat = beat & (beat_row == LAST_BEAT_ROW) & (beat_column == LAST_BEAT_COLUMN);
  assign list_close = last_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_column <= '0;
      beat_row <= '0;
    end else if (frame_start) begin
      beat_column <= '0;
      beat_row <= '0;
    end else if (beat) begin
      if (beat_column == LAST_BEAT_COLUMN) begin
        beat_column <= '0;
        beat_row <= beat_row + 9'd1;
      end else begin
        beat_column <= beat_column + 7'd1;
      end
    end
  end

  // Status copy
  logic       status_gap;
  logic       status_framing;
  logic       status_bist_drop;
  logic       status_early_drop;
  logic       status_stray;
  logic [3:0] status_dropped;
  logic [7:0] frame_count;

  always_ff @(posedge clk) begin
    if (frame_end) begin
      status_gap <= frame_gap;
      status_framing <= frame_framing;
      status_bist_drop <= bist_drop;
      status_early_drop <= early_drop;
      status_stray <= stray;
      status_dropped <= dropped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (frame_end) begin
      frame_count <= frame_count + 8'd1;
    end
  end

  // List and status words
  logic        listing;
  logic [4:0]  list_index;
  logic        more_sites;
  logic [31:0] status_word;

  assign read_index = list_index[INDEX_WIDTH-1:0];
  assign more_sites = list_index < kept_count;
  assign status_word = {1'b1,
                        7'd0,
                        frame_count,
                        status_dropped,
                        status_stray,
                        status_early_drop,
                        status_bist_drop,
                        status_framing,
                        status_gap,
                        ~settings_valid,
                        bad_packet,
                        kept_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      listing <= 1'b0;
      list_index <= '0;
    end else if (last_beat) begin
      listing <= 1'b1;
      list_index <= '0;
    end else if (listing) begin
      listing <= more_sites;
      list_index <= list_index + 5'd1;
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_tvalid <= 1'b0;
      score_tlast <= 1'b0;
      score_tuser <= '0;
    end else begin
      score_tvalid <= beat | listing;
      score_tlast <= listing & ~more_sites;
      score_tuser <= {listing, first_beat};
    end
  end

  always_ff @(posedge clk) begin
    if (listing) begin
      score_tdata <= more_sites ? {10'd0, read_site} : status_word;
    end else begin
      score_tdata <= out_data;
    end
  end

endmodule
