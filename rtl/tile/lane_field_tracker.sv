// Lane field tracker

module lane_field_tracker
  import ltssm_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         aligned_valid,
  input  logic [31:0]  aligned_data,
  input  logic [2:0]   aligned_index,
  input  logic         aligned_end,
  input  logic         aligned_marker,
  input  logic         aligned_skp,
  input  logic         aligned_eieos,
  input  logic         aligned_wide,
  input  logic [2:0]   aligned_rate,
  input  logic         locked,
  input  logic         lock_gained,
  output logic [31:0]  plain_data,
  output logic         previous_bit,
  output logic         precoded_rate,
  input  logic         set_valid,
  input  logic [3:0]   set_feed,
  input  logic         set_training,
  input  logic         set_second,
  input  logic         set_modified,
  input  logic         set_wide,
  input  logic         set_identifier_match,
  input  logic         set_other_match,
  input  logic [79:0]  training_fields,
  input  logic         information_equal,
  input  logic [2:0]   state_rate,
  input  logic         state_idle,
  output logic         link_change,
  output logic         equalization_change,
  output logic         alternate_change,
  output logic         alternate_info_change,
  output logic [33:0]  link_group,
  output logic [31:0]  equalization_group,
  output logic [31:0]  alternate_group,
  output logic [7:0]   match_count,
  output logic         tracker_valid,
  output logic [3:0]   tracker_kind,
  output logic         tracker_fields_valid,
  output logic         tracker_link_pad,
  output logic [4:0]   tracker_lane_number,
  output logic [1:0]   tracker_ec,
  output logic [2:0]   tracker_rate,
  output logic         tracker_idle
);

  // Descramble the aligned word

  logic [22:0] lfsr_q;
  logic [22:0] lfsr_walk;
  logic [22:0] lfsr_next;
  logic [31:0] scramble_key;
  logic        lfsr_clock;
  logic        lfsr_enable;
  logic        eieos_done;
  logic [2:0]  seed_index_q;
  logic        last_bit_q;
  logic [31:0] previous_bits;
  logic [31:0] decode_bits;
  logic        precoding_q;
  logic        precoding_next;
  logic        decode;

  // Hold the LFSR as its next 23 key bits. Each later key bit is the sum of earlier ones at the
  // taps, which takes fewer gates than the Galois state, and the seeds are converted once.
  function automatic logic [22:0] first_key_bits(logic [22:0] seed);
    logic [22:0] bits;
    logic [22:0] state;
    state = seed;
    for (int position = 0; position < 23; position++) begin
      bits[position] = state[22];
      state = {state[21:0], 1'b0} ^ (state[22] ? LFSR_TAPS : 23'h0);
    end
    return bits;
  endfunction

  function automatic logic [8*23-1:0] lane_starts();
    logic [8*23-1:0] starts;
    for (int lane = 0; lane < 8; lane++) begin
      starts[lane * 23 +: 23] = first_key_bits(LANE_SEEDS[lane * 23 +: 23]);
    end
    return starts;
  endfunction

  localparam logic [8*23-1:0] LANE_STARTS = lane_starts();

  // Sum each later key bit from the state directly. Written as a chain of earlier key bits, the
  // next state mapped to a path of about 30 gates.
  function automatic logic [22:0] stream_taps(int position);
    logic [22:0] taps [55];
    for (int bit_index = 0; bit_index < 55; bit_index++) begin
      if (bit_index < 23) begin
        taps[bit_index] = 23'(1) << bit_index;
      end else begin
        taps[bit_index] = '0;
        for (int tap = 0; tap < 23; tap++) begin
          if (LFSR_TAPS[tap]) begin
            taps[bit_index] = taps[bit_index] ^ taps[bit_index - 23 + tap];
          end
        end
      end
    end
    return taps[position];
  endfunction

  // Step the LFSR 32 bits at once
  logic [54:0] key_stream;

  for (genvar position = 0; position < 55; position++) begin : g_stream
    localparam logic [22:0] TAPS = stream_taps(position);
    assign key_stream[position] = ^(lfsr_q & TAPS);
  end

  assign scramble_key = key_stream[31:0];
  assign lfsr_walk = key_stream[54:32];

  // Undo precoding from bit 8 of word 0, whose earlier bit counts as 1. Every other bit of the
  // block is keyed and decoded, also symbol 0 and symbols 14 and 15, which nothing reads at
  // 128b/130b.
  assign previous_bits = {aligned_data[30:0], last_bit_q};
  assign decode_bits = {previous_bits[31:9], previous_bits[8] || aligned_index == 3'd0, previous_bits[7:0]};

  assign precoded_rate = aligned_rate >= RATE_32G;
  assign decode = precoded_rate && precoding_next;

  assign plain_data = aligned_wide ? aligned_data ^ scramble_key ^ (decode_bits & {32{decode}}) : aligned_data;

  // Reload after EIEOS, hold over SKP
  assign eieos_done = aligned_valid && aligned_wide && aligned_eieos && aligned_end;
  assign lfsr_enable = aligned_valid && aligned_wide && !aligned_marker && (eieos_done || !aligned_skp);
  assign lfsr_next = eieos_done ? LANE_STARTS[seed_index_q*23 +: 23] : lfsr_walk;

  clock_gate u_lfsr_gate (
    .clock(clock),
    .enable(lfsr_enable),
    .test_enable(test_mode),
    .gated_clock(lfsr_clock)
  );

  // Keep the last bit for the next word of the block
  always_ff @(posedge lfsr_clock) begin
    lfsr_q <= lfsr_next;
    last_bit_q <= aligned_data[31];
  end

  assign previous_bit = last_bit_q;

  // Search for the lane seed

  logic seeded_q;
  logic checked_q;
  logic search_pending_q;
  logic seed_found_q;
  logic first_check;
  logic fields_valid;

  assign first_check = set_valid && set_training && set_wide && checked_q && search_pending_q;
  assign fields_valid = set_training && (!set_wide || checked_q && set_identifier_match);

  // Decode with the flag's next value. The word after the set that toggles it is already in the
  // descrambler while the set is checked.
  assign precoding_next = precoding_q ^ (first_check && !set_identifier_match && set_other_match);

  always_ff @(posedge clock) begin
    if (reset) begin
      seeded_q <= 1'b0;
      checked_q <= 1'b0;
      search_pending_q <= 1'b0;
      seed_found_q <= 1'b0;
      seed_index_q <= '0;
      precoding_q <= 1'b0;
    end else begin
      // Check sets only after an EIEOS
      checked_q <= seeded_q;
      if (eieos_done) begin
        seeded_q <= 1'b1;
      end else if (!locked || lock_gained) begin
        seeded_q <= 1'b0;
      end
      if (eieos_done) begin
        search_pending_q <= 1'b1;
      end else if (first_check) begin
        search_pending_q <= 1'b0;
      end
      precoding_q <= precoding_next;
      if (first_check) begin
        if (set_identifier_match || set_other_match) begin
          seed_found_q <= 1'b1;
        end else if (seed_found_q) begin
          seed_found_q <= 1'b0;
        end else begin
          seed_index_q <= seed_index_q + 3'd1;
        end
      end
    end
  end

  // Compare the field groups

  logic [7:0]  symbol_1;
  logic [7:0]  symbol_2;
  logic [1:0]  symbol_6_ec;
  logic        modified;
  logic [33:0] link_new;
  logic [31:0] equalization_new;
  logic [31:0] alternate_new;
  logic        update;
  logic        link_known_q;
  logic        equalization_known_q;
  logic        alternate_known_q;
  logic        link_equal;
  logic        equalization_equal;
  logic        alternate_equal;
  logic        alternate_info_equal;
  logic        identical;

  // Standard sets carry symbols 6 to 9, modified sets symbols 8 to 11 here and 12 to 14 in the
  // classifier
  assign symbol_1 = training_fields[7:0];
  assign symbol_2 = training_fields[15:8];
  assign symbol_6_ec = training_fields[33:32];
  assign modified = set_modified;
  assign link_new = {modified, set_second, training_fields[31:0]};
  assign equalization_new = training_fields[63:32];
  assign alternate_new = training_fields[79:48];

  assign update = set_valid && fields_valid;
  assign link_equal = link_known_q && link_new == link_group;
  assign equalization_equal = equalization_known_q && equalization_new == equalization_group;
  assign alternate_equal = alternate_known_q && alternate_new == alternate_group;
  assign alternate_info_equal = alternate_known_q && information_equal;
  assign identical = link_equal && (modified ? alternate_equal && alternate_info_equal : equalization_equal);

  assign link_change = update && !link_equal;
  assign equalization_change = update && !modified && !equalization_equal;
  assign alternate_change = update && modified && !alternate_equal;
  assign alternate_info_change = update && modified && !alternate_info_equal;

  // Count repeated sets
  always_ff @(posedge clock) begin
    if (reset) begin
      match_count <= '0;
      link_known_q <= 1'b0;
      equalization_known_q <= 1'b0;
      alternate_known_q <= 1'b0;
    end else if (update) begin
      link_known_q <= 1'b1;
      if (!identical) begin
        match_count <= 8'd1;
      end else if (match_count != 8'd255) begin
        match_count <= match_count + 8'd1;
      end
      if (modified) begin
        alternate_known_q <= 1'b1;
      end else begin
        equalization_known_q <= 1'b1;
      end
    end
  end

  // Keep each group, also the payload
  logic link_clock;
  logic equalization_clock;
  logic alternate_clock;

  clock_gate u_link_gate (
    .clock(clock),
    .enable(update),
    .test_enable(test_mode),
    .gated_clock(link_clock)
  );

  clock_gate u_equalization_gate (
    .clock(clock),
    .enable(update && !modified),
    .test_enable(test_mode),
    .gated_clock(equalization_clock)
  );

  clock_gate u_alternate_gate (
    .clock(clock),
    .enable(update && modified),
    .test_enable(test_mode),
    .gated_clock(alternate_clock)
  );

  always_ff @(posedge link_clock) begin
    link_group <= link_new;
  end

  always_ff @(posedge equalization_clock) begin
    equalization_group <= equalization_new;
  end

  always_ff @(posedge alternate_clock) begin
    alternate_group <= alternate_new;
  end

  // Report sets to the link tracker

  always_ff @(posedge clock) begin
    if (reset) begin
      tracker_valid <= 1'b0;
      tracker_kind <= FEED_NONE;
      tracker_fields_valid <= 1'b0;
      tracker_idle <= 1'b1;
    end else begin
      tracker_valid <= set_valid && set_feed != FEED_NONE;
      tracker_kind <= set_feed;
      tracker_fields_valid <= set_valid && fields_valid;
      tracker_idle <= state_idle;
    end
  end

  always_ff @(posedge clock) begin
    tracker_link_pad <= symbol_1 == SYMBOL_PAD;
    tracker_lane_number <= (symbol_2 == SYMBOL_PAD) ? 5'd31 : symbol_2[4:0];
    tracker_ec <= (set_feed == FEED_TS1) ? symbol_6_ec : 2'd0;
    tracker_rate <= state_rate;
  end

endmodule
