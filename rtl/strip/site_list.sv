// Keeps the strip's list of landing sites for one frame, sorted by score with equal scores in arrival order.
// A candidate is compared with every entry while it is registered, and in the next cycle it is either
// dropped or inserted while the entries behind it shift. A free candidate marks the nearby entries it
// outranks superseded, and a candidate blocked by a nearby active entry is kept for the case that its
// blockers are superseded later, as a spare entry when a nearby held or spare entry has its score and as a
// held entry otherwise. Once the last candidate of row 497 is in, every entry is presented head first, and
// the merge judges each one by the spacing rule.
module site_list #(
  parameter int LIST_DEPTH = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        frame_start,
  input  logic [5:0]  cfg_spacing,

  input  logic        flag_valid,
  input  logic [8:0]  flag_row,
  input  logic [6:0]  flag_col,
  input  logic        flag_candidate,
  input  logic [3:0]  flag_score,

  output logic        site_valid,
  output logic [19:0] site_data,
  output logic        site_last,
  input  logic        site_pop
);

  localparam int N = LIST_DEPTH;
  localparam logic [8:0] LAST_ROW = 9'd497;
  localparam logic [6:0] LAST_COL = 7'd125;

  logic         entry_valid [N];
  logic         entry_superseded [N];
  logic         entry_held [N];
  logic         entry_spare [N];
  logic [3:0]   entry_score [N];
  logic [8:0]   entry_row [N];
  logic [6:0]   entry_col [N];

  // Candidate register
  logic       candidate_valid;
  logic [3:0] candidate_score;
  logic [8:0] candidate_row;
  logic [6:0] candidate_col;
  logic       closed;
  logic       ready;
  logic       last_item;
  logic       arriving;

  assign last_item = flag_valid & (flag_row == LAST_ROW) & (flag_col == LAST_COL);
  assign arriving = flag_valid & flag_candidate & ~closed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      closed <= 1'b0;
      ready <= 1'b0;
    end else if (frame_start) begin
      candidate_valid <= 1'b0;
      closed <= 1'b0;
      ready <= 1'b0;
    end else begin
      candidate_valid <= arriving;
      closed <= closed | last_item;
      ready <= closed;
    end
  end

  always_ff @(posedge clk) begin
    if (arriving) begin
      candidate_score <= flag_score;
      candidate_row <= flag_row;
      candidate_col <= flag_col;
    end
  end

  // Spacing copy
  // cfg_spacing is held for the whole frame, so a local copy takes the port's arrival out of the bounds.
  logic [5:0] spacing;

  always_ff @(posedge clk) begin
    spacing <= cfg_spacing;
  end

  // Neighbourhood bounds
  // An entry is near when its row is at least row_low and its column lies from col_low to col_limit - 1.
  // Entries always arrived earlier in raster order, so their row never exceeds the candidate's and the row
  // needs no upper bound. Spacing 0 gives bounds that nothing meets.
  logic [9:0] row_low_sum;
  logic [7:0] col_low_sum;
  logic [7:0] col_limit_sum;
  logic [8:0] row_low;
  logic [6:0] col_low;
  logic [6:0] col_limit;

  assign row_low_sum = {1'b0, flag_row} + 10'd1 - {4'd0, spacing};
  assign col_low_sum = {1'b0, flag_col} + 8'd1 - {2'd0, spacing};
  assign col_limit_sum = {1'b0, flag_col} + {2'd0, spacing};
  assign row_low = row_low_sum[9] ? 9'd0 : row_low_sum[8:0];
  assign col_low = col_low_sum[7] ? 7'd0 : col_low_sum[6:0];
  assign col_limit = col_limit_sum[7] ? 7'd127 : col_limit_sum[6:0];

  // Early compare
  // The arriving candidate is compared with the entries as they stand and with the candidate ahead of it.
  // The results are registered in the places the entries take after this cycle's update, so the update
  // cycle starts from registered compare bits.
  logic [N-1:0] early_at_most;
  logic [N-1:0] early_near;
  logic         early_at_most_candidate;
  logic         early_near_candidate;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      early_at_most[i] = entry_score[i] <= flag_score;
      early_near[i] = (entry_row[i] >= row_low) & (entry_col[i] >= col_low) & (entry_col[i] < col_limit);
    end
  end

  assign early_at_most_candidate = candidate_score <= flag_score;
  assign early_near_candidate = (candidate_row >= row_low)
                              & (candidate_col >= col_low)
                              & (candidate_col < col_limit);

  // Decision on the registered candidate
  // The equal-score test only turns a blocked candidate into a spare entry, off the update path, so it
  // compares the entries' scores directly.
  logic         at_most [N];
  logic         near [N];
  logic [N-1:0] ahead;
  logic [N-1:0] blocking;
  logic [N-1:0] shadowing;
  logic [N-1:0] held;
  logic [N-1:0] spare;
  logic [N-1:0] superseded;
  logic [N-1:0] outranked;
  logic [N-1:0] marked;
  logic         blocked;
  logic         shadowed;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      ahead[i] = entry_valid[i] & at_most[i];
      blocking[i] = entry_valid[i] & ~entry_superseded[i] & ~entry_held[i] & ~entry_spare[i]
                  & near[i] & at_most[i];
      shadowing[i] = entry_valid[i] & ~entry_superseded[i] & (entry_held[i] | entry_spare[i]) & near[i]
                   & (entry_score[i] == candidate_score);
      held[i] = entry_valid[i] & ~entry_superseded[i] & entry_held[i];
      spare[i] = entry_valid[i] & ~entry_superseded[i] & entry_spare[i];
      superseded[i] = entry_superseded[i];
      outranked[i] = entry_superseded[i] | (candidate_valid & entry_valid[i] & near[i] & ~at_most[i]);
    end
  end

  assign blocked = |blocking;
  assign shadowed = |shadowing;

  // A blocked candidate marks nothing
  assign marked = blocked ? superseded : outranked;

  // marked_from[i] is set when an entry at index i or behind is superseded after this candidate's marks,
  // and spare_from[i] and held_from[i] when a spare or a held entry is. They are prefix networks of log2
  // levels, because a chain of N gates would lie on the update path. Both outcomes of blocked are built,
  // so that it selects late.
  localparam int PREFIX_LEVELS = $clog2(N + 1);

  logic [N:0] outranked_suffix [PREFIX_LEVELS + 1];
  logic [N:0] superseded_suffix [PREFIX_LEVELS + 1];
  logic [N:0] held_suffix [PREFIX_LEVELS + 1];
  logic [N:0] spare_suffix [PREFIX_LEVELS + 1];
  logic [N:0] marked_from;
  logic [N:0] held_from;
  logic [N:0] spare_from;

  always_comb begin
    outranked_suffix[0] = {1'b0, outranked};
    superseded_suffix[0] = {1'b0, superseded};
    held_suffix[0] = {1'b0, held};
    spare_suffix[0] = {1'b0, spare};
    for (int k = 0; k < PREFIX_LEVELS; k++) begin
      outranked_suffix[k+1] = outranked_suffix[k] | (outranked_suffix[k] >> (1 << k));
      superseded_suffix[k+1] = superseded_suffix[k] | (superseded_suffix[k] >> (1 << k));
      held_suffix[k+1] = held_suffix[k] | (held_suffix[k] >> (1 << k));
      spare_suffix[k+1] = spare_suffix[k] | (spare_suffix[k] >> (1 << k));
    end
  end

  assign marked_from = blocked ? superseded_suffix[PREFIX_LEVELS] : outranked_suffix[PREFIX_LEVELS];
  assign held_from = held_suffix[PREFIX_LEVELS];
  assign spare_from = spare_suffix[PREFIX_LEVELS];

  // Insertion
  // A full list removes its last superseded entry, else its last spare entry, else, for a candidate that is
  // not blocked, its last held entry, else its last entry when that scores worse. A spare candidate removes
  // nothing, so it is dropped by a full list. When the removed entry lies ahead of the insertion point, the
  // entries between it and that point move up one place, otherwise the entries from the insertion point to
  // the removed one move back. A marked entry scores worse than the candidate, so it lies behind the
  // insertion point, and only moved entries take marks.
  logic         full;
  logic         spare_candidate;
  logic         use_spare;
  logic         use_held;
  logic [N-1:0] removable;
  logic [N:0]   remove_from;
  logic         remove_entry;
  logic         move_up;
  logic         accept;

  assign full = entry_valid[N-1];
  assign spare_candidate = blocked & shadowed;
  assign use_spare = ~marked_from[0];
  assign use_held = ~blocked & ~marked_from[0] & ~spare_from[0];
  assign removable = marked | (spare & {N{use_spare}}) | (held & {N{use_held}});
  assign remove_from = marked_from | (spare_from & {(N+1){use_spare}}) | (held_from & {(N+1){use_held}});
  assign remove_entry = full & remove_from[0];
  assign move_up = remove_entry & ~(|(removable & ~ahead));
  assign accept = candidate_valid
                & (~full | (~spare_candidate & (remove_from[0] | (~blocked & ~ahead[N-1]))));

  // Place selects
  // ahead_before[i] and ahead_behind[i] are the ahead bits of entries i - 1 and i + 1, with the head
  // counting as ahead and the place behind the last entry as not.
  logic [N-1:0] ahead_before;
  logic [N-1:0] ahead_behind;
  logic [N-1:0] take_new;
  logic [N-1:0] take_previous;
  logic [N-1:0] take_next;

  assign ahead_before = {ahead[N-2:0], 1'b1};
  assign ahead_behind = {1'b0, ahead[N-1:1]};

  always_comb begin
    for (int i = 0; i < N; i++) begin
      if (move_up) begin
        take_new[i] = ahead[i] & ~ahead_behind[i];
        take_previous[i] = 1'b0;
        take_next[i] = ahead_behind[i] & ~remove_from[i+1];
      end else begin
        take_new[i] = ahead_before[i] & ~ahead[i];
        take_previous[i] = ~ahead_before[i] & (~remove_entry | remove_from[i]);
        take_next[i] = 1'b0;
      end
    end
  end

  // Readout
  logic shift_out;

  assign shift_out = ready & entry_valid[0] & site_pop;
  assign site_valid = ready & entry_valid[0];
  assign site_last = ready & ~entry_valid[0];
  assign site_data = {entry_score[0], entry_row[0], entry_col[0]};

  // Entry clock
  logic entry_enable;
  logic entry_clk;

  assign entry_enable = frame_start | accept | shift_out;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_enable),
    .gated_clk   (entry_clk)
  );

  // Entries and their compare bits
  for (genvar i = 0; i < N; i++) begin : g_entry
    localparam int PREVIOUS = (i == 0) ? 0 : i - 1;
    localparam int NEXT = (i == N - 1) ? i : i + 1;

    logic       next_valid;
    logic       next_superseded;
    logic       next_held;
    logic       next_spare;
    logic [3:0] next_score;
    logic [8:0] next_row;
    logic [6:0] next_col;

    // Shifting up brings an empty entry into the last place.
    assign next_valid = (i == N - 1) ? 1'b0 : entry_valid[NEXT];
    assign next_superseded = (i == N - 1) ? 1'b0 : entry_superseded[NEXT];
    assign next_held = (i == N - 1) ? 1'b0 : entry_held[NEXT];
    assign next_spare = (i == N - 1) ? 1'b0 : entry_spare[NEXT];
    assign next_score = entry_score[NEXT];
    assign next_row = entry_row[NEXT];
    assign next_col = entry_col[NEXT];

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_superseded[i] <= 1'b0;
        entry_held[i] <= 1'b0;
        entry_spare[i] <= 1'b0;
      end else if (frame_start) begin
        entry_valid[i] <= 1'b0;
        entry_superseded[i] <= 1'b0;
        entry_held[i] <= 1'b0;
        entry_spare[i] <= 1'b0;
      end else if (accept) begin
        if (take_new[i]) begin
          entry_valid[i] <= 1'b1;
          entry_superseded[i] <= 1'b0;
          entry_held[i] <= blocked & ~shadowed;
          entry_spare[i] <= spare_candidate;
        end else if (take_previous[i]) begin
          entry_valid[i] <= entry_valid[PREVIOUS];
          entry_superseded[i] <= marked[PREVIOUS];
          entry_held[i] <= entry_held[PREVIOUS];
          entry_spare[i] <= entry_spare[PREVIOUS];
        end else if (take_next[i]) begin
          entry_valid[i] <= next_valid;
          entry_superseded[i] <= marked[NEXT];
          entry_held[i] <= next_held;
          entry_spare[i] <= next_spare;
        end
      end else if (shift_out) begin
        entry_valid[i] <= next_valid;
        entry_superseded[i] <= next_superseded;
        entry_held[i] <= next_held;
        entry_spare[i] <= next_spare;
      end
    end

    always_ff @(posedge entry_clk) begin
      if (accept) begin
        if (take_new[i]) begin
          entry_score[i] <= candidate_score;
          entry_row[i] <= candidate_row;
          entry_col[i] <= candidate_col;
        end else if (take_previous[i]) begin
          entry_score[i] <= entry_score[PREVIOUS];
          entry_row[i] <= entry_row[PREVIOUS];
          entry_col[i] <= entry_col[PREVIOUS];
        end else if (take_next[i]) begin
          entry_score[i] <= next_score;
          entry_row[i] <= next_row;
          entry_col[i] <= next_col;
        end
      end else if (shift_out) begin
        entry_score[i] <= next_score;
        entry_row[i] <= next_row;
        entry_col[i] <= next_col;
      end
    end

    always_ff @(posedge clk) begin
      if (arriving) begin
        if (!accept) begin
          at_most[i] <= early_at_most[i];
          near[i] <= early_near[i];
        end else if (take_new[i]) begin
          at_most[i] <= early_at_most_candidate;
          near[i] <= early_near_candidate;
        end else if (take_previous[i]) begin
          at_most[i] <= early_at_most[PREVIOUS];
          near[i] <= early_near[PREVIOUS];
        end else if (take_next[i]) begin
          at_most[i] <= early_at_most[NEXT];
          near[i] <= early_near[NEXT];
        end else begin
          at_most[i] <= early_at_most[i];
          near[i] <= early_near[i];
        end
      end
    end
  end

endmodule
