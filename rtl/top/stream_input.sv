// Registers the west stream and follows the frame timeline by counting cycles from the beat that carries
// elev_tuser: packet cycles 0 to 7, samples 8 to 78,631, then the 2,400-cycle minimum gap. A frame that
// starts in the gap or during a memory test is dropped whole, and a beat outside any packet, frame or
// dropped frame is stray. The flags gathered here are copied by the framer after each frame's last sample.
module stream_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] elev_tdata,
  input  logic        elev_tvalid,
  input  logic        elev_tlast,
  input  logic        elev_tuser,
  input  logic        bist_start,
  input  logic        memory_test_busy,

  output logic [63:0] beat_data,
  output logic        beat_valid,
  output logic        beat_last,
  output logic        beat_user,
  output logic [7:0]  packet_beat,

  output logic        lane_start,
  output logic        lane_valid,
  output logic [63:0] lane_data,

  output logic        frame_start,
  output logic        frame_end,
  output logic        frame_gap,
  output logic        frame_framing,
  output logic        bist_drop,
  output logic        early_drop,
  output logic        stray,
  output logic [3:0]  dropped,

  output logic        memory_test_grant
);

  localparam logic [16:0] FIRST_SAMPLE_CYCLE = 17'd8;
  localparam logic [16:0] LAST_FRAME_CYCLE = 17'd78631;
  localparam logic [16:0] LAST_GAP_CYCLE = 17'd2400;
  localparam logic [7:0]  LAST_COLUMN = 8'd155;

  // Input register
  logic bist_previous;

  always_ff @(posedge clk) begin
    beat_data <= elev_tdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_user <= 1'b0;
      bist_previous <= 1'b0;
    end else begin
      beat_valid <= elev_tvalid;
      beat_last <= elev_tlast;
      beat_user <= elev_tuser;
      bist_previous <= bist_start;
    end
  end

  // Sequencer state
  // The packet cycles run as a one-hot shift, the frame, dropped frame and gap on one cycle counter. The
  // state describes the beat now in the input register.
  logic [7:1]  packet_phase;
  logic        in_frame;
  logic        in_drop;
  logic        in_gap;
  logic [16:0] cycle;
  logic [7:0]  column;
  logic        first_sample;

  logic idle;
  logic start_beat;
  logic packet_start;
  logic test_drop_start;
  logic early_start;
  logic stray_beat;
  logic drop_start;
  logic test_request;
  logic frame_last_cycle;
  logic drop_last_cycle;
  logic gap_last_cycle;

  assign idle = ~(|packet_phase) & ~in_frame & ~in_drop & ~in_gap;
  assign start_beat = beat_valid & beat_user;
  assign packet_start = idle & start_beat & ~memory_test_busy;
  assign test_drop_start = idle & start_beat & memory_test_busy;
  assign early_start = in_gap & start_beat;
  assign drop_start = test_drop_start | early_start;
  assign stray_beat = (idle | in_gap) & beat_valid & ~beat_user;

  assign frame_last_cycle = in_frame & (cycle == LAST_FRAME_CYCLE);
  assign drop_last_cycle = in_drop & (cycle == LAST_FRAME_CYCLE);
  assign gap_last_cycle = in_gap & (cycle == LAST_GAP_CYCLE);

  assign packet_beat = {packet_phase, packet_start};

  // Next state
  logic [7:1]  packet_phase_next;
  logic        in_frame_next;
  logic        in_drop_next;
  logic        in_gap_next;
  logic [16:0] cycle_next;
  logic        idle_next;

  always_comb begin
    packet_phase_next = {packet_phase[6:1], packet_start};
    in_frame_next = in_frame;
    in_drop_next = in_drop;
    in_gap_next = in_gap;
    cycle_next = cycle;

    if (drop_start) begin
      in_drop_next = 1'b1;
      in_gap_next = 1'b0;
      cycle_next = 17'd1;
    end else if (packet_phase[7]) begin
      in_frame_next = 1'b1;
      cycle_next = FIRST_SAMPLE_CYCLE;
    end else if (frame_last_cycle | drop_last_cycle) begin
      in_frame_next = 1'b0;
      in_drop_next = 1'b0;
      in_gap_next = 1'b1;
      cycle_next = 17'd1;
    end else if (gap_last_cycle) begin
      in_gap_next = 1'b0;
    end else if (in_frame | in_drop | in_gap) begin
      cycle_next = cycle + 17'd1;
    end
  end

  assign idle_next = ~(|packet_phase_next) & ~in_frame_next & ~in_drop_next & ~in_gap_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_phase <= '0;
      in_frame <= 1'b0;
      in_drop <= 1'b0;
      in_gap <= 1'b0;
      cycle <= '0;
      first_sample <= 1'b0;
    end else begin
      packet_phase <= packet_phase_next;
      in_frame <= in_frame_next;
      in_drop <= in_drop_next;
      in_gap <= in_gap_next;
      cycle <= cycle_next;
      first_sample <= packet_phase[7];
    end
  end

  // Column within the row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
    end else if (packet_phase[7]) begin
      column <= '0;
    end else if (in_frame) begin
      column <= (column == LAST_COLUMN) ? 8'd0 : column + 8'd1;
    end
  end

  // Lane registers
  // Two stages, so that lane_start reaches the strips one cycle after the frame register bank, which
  // loads in the first sample's cycle. The strips take their settings in the cycle before lane_start.
  logic [63:0] sample_data;
  logic        sample_start;
  logic        sample_valid;

  always_ff @(posedge clk) begin
    sample_data <= beat_data;
    lane_data <= sample_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_start <= 1'b0;
      sample_valid <= 1'b0;
      lane_start <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      sample_start <= first_sample;
      sample_valid <= in_frame & beat_valid;
      lane_start <= sample_start;
      lane_valid <= sample_valid;
    end
  end

  assign frame_start = first_sample;

  // Frame checks and events between frames
  // The flags are cleared in the cycle after the last sample, while the framer copies them, and an event
  // in that same cycle is kept for the next frame.
  logic gap_event;
  logic framing_event;

  assign gap_event = in_frame & ~beat_valid;
  assign framing_event = in_frame & beat_valid & ((beat_last ^ (column == LAST_COLUMN)) | beat_user);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end <= 1'b0;
      frame_gap <= 1'b0;
      frame_framing <= 1'b0;
      bist_drop <= 1'b0;
      early_drop <= 1'b0;
      stray <= 1'b0;
      dropped <= '0;
    end else begin
      frame_end <= frame_last_cycle;
      frame_gap <= (frame_gap & ~frame_end) | gap_event;
      frame_framing <= (frame_framing & ~frame_end) | framing_event;
      bist_drop <= (bist_drop & ~frame_end) | test_drop_start;
      early_drop <= (early_drop & ~frame_end) | early_start;
      stray <= (stray & ~frame_end) | stray_beat;
      if (frame_end) begin
        dropped <= {3'd0, drop_start};
      end else if (drop_start & (dropped != 4'd15)) begin
        dropped <= dropped + 4'd1;
      end
    end
  end

  // Memory test grant
  // The grant is decided at the edge that takes the request, from the sequencer's next state and the beat
  // arriving at that edge, so that bist_collect clears bist_done there. A tuser beat at that edge starts its
  // packet first, and the held request then waits for the end of that frame's gap. A request is a rising
  // edge of bist_start, so a long pulse asks for one test.
  // The register terms are kept as one net, so that synthesis cannot put bist_start ahead of the sequencer's
  // next state and the request's edge passes only the last gates.
  logic request_rise;
  (* keep *) logic grant_ready;

  assign request_rise = bist_start & ~bist_previous;
  assign grant_ready = idle_next & ~memory_test_busy;
  assign memory_test_grant = grant_ready & ~(elev_tvalid & elev_tuser) & (test_request | request_rise);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_request <= 1'b0;
    end else begin
      test_request <= (test_request | request_rise) & ~memory_test_grant;
    end
  end

endmodule
