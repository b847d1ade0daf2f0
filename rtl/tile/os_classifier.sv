// Ordered-set classifier

module os_classifier
  import ltssm_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  test_mode,
  input  logic                  aligned_valid,
  input  logic [31:0]           aligned_data,
  input  logic [31:0]           plain_data,
  input  logic                  previous_bit,
  input  logic                  precoded_rate,
  input  logic [3:0]            aligned_k,
  input  logic [2:0]            aligned_index,
  input  logic                  aligned_start,
  input  logic                  aligned_end,
  input  logic                  aligned_marker,
  input  logic                  aligned_ordered,
  input  logic                  aligned_wide,
  input  logic                  aligned_polarity,
  input  logic                  lock_gained,
  input  logic                  lock_lost,
  input  logic                  locked,
  input  logic                  idle_exit,
  input  logic                  idle_unlock,
  input  logic                  rate_unlock,
  input  logic [63:0]           start_stamp,
  output logic                  set_valid,
  output logic [3:0]            set_feed,
  output logic                  set_training,
  output logic                  set_second,
  output logic                  set_modified,
  output logic                  set_wide,
  output logic                  set_identifier_match,
  output logic                  set_other_match,
  output logic [EVENT_BITS-1:0] set_events,
  output logic [63:0]           set_stamp,
  output logic                  polarity,
  output logic                  lock_state,
  output logic                  pin_lock_lost,
  output logic [79:0]           training_fields,
  output logic [23:0]           alternate_info_group,
  output logic                  information_equal
);

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_TS = 3'd1;
  localparam logic [2:0] KIND_SKP = 3'd2;
  localparam logic [2:0] KIND_EIOS = 3'd3;
  localparam logic [2:0] KIND_EIEOS = 3'd4;
  localparam logic [2:0] KIND_SDS = 3'd5;
  localparam logic [2:0] KIND_FTS = 3'd6;
  localparam logic [2:0] KIND_UNKNOWN = 3'd7;

  // Classify by the first word

  logic [7:0] symbol_0;
  logic [7:0] symbol_1;
  logic [2:0] start_kind;
  logic       start_second;
  logic       single_word;

  assign symbol_0 = aligned_data[7:0];
  assign symbol_1 = aligned_data[15:8];

  always_comb begin
    start_kind = KIND_NONE;
    if (aligned_marker) begin
      start_kind = KIND_EIEOS;
    end else if (aligned_wide) begin
      if (aligned_ordered) begin
        case (symbol_0)
          OS_TS1: start_kind = KIND_TS;
          OS_TS2: start_kind = KIND_TS;
          OS_SKP: start_kind = KIND_SKP;
          OS_EIOS: start_kind = KIND_EIOS;
          OS_EIEOS: start_kind = KIND_EIEOS;
          OS_SDS: start_kind = KIND_SDS;
          OS_FTS: start_kind = KIND_FTS;
          default: start_kind = KIND_UNKNOWN;
        endcase
      end
    end else if (aligned_k[1] && symbol_1 == K_SKP) begin
      start_kind = KIND_SKP;
    end else if (aligned_k[1] && symbol_1 == K_IDL) begin
      start_kind = KIND_EIOS;
    end else if (aligned_k[1] && symbol_1 == K_FTS) begin
      start_kind = KIND_FTS;
    end else if (aligned_k[1] && symbol_1 == K_EIE) begin
      start_kind = KIND_EIEOS;
    end else begin
      start_kind = KIND_TS;
    end
  end

  assign start_second = aligned_wide && !aligned_marker && symbol_0 == OS_TS2;
  assign single_word = !aligned_wide && (start_kind == KIND_SKP || start_kind == KIND_EIOS || start_kind == KIND_FTS);

  // Track the set in progress

  logic       active_q;
  logic [2:0] kind_q;
  logic       second_q;
  logic [2:0] current_kind;
  logic       current_second;
  logic       in_set;
  logic       set_end;

  // A rate change ends the set before the word of its cycle
  logic active_now;

  assign active_now = active_q && !rate_unlock;
  assign current_kind = aligned_start ? start_kind : kind_q;
  assign current_second = aligned_start ? start_second : second_q;
  assign in_set = aligned_start || active_now;

  always_comb begin
    if (aligned_wide) begin
      set_end = aligned_valid && in_set && aligned_end;
    end else if (aligned_start) begin
      set_end = aligned_valid && single_word;
    end else begin
      set_end = aligned_valid && active_now && aligned_index == 3'd3;
    end
  end

  // Compare training-set identifiers. At 128b/130b the descrambled symbols 10 to 13 hold the TS1
  // or TS2 identifier. At 8b/10b the symbols are compared as delivered, from the aligner's
  // registers, so that the descrambler is not in front of the 8b/10b decisions.

  logic [31:0] other_data;
  logic [3:0]  wide_ts1;
  logic [3:0]  wide_ts2;
  logic [3:0]  other_ts1;
  logic [3:0]  other_ts2;
  logic        wide_identifier_q;
  logic        wide_identifier;
  logic        other_identifier_q;
  logic        other_identifier;
  logic [3:0]  byte_ts1;
  logic [3:0]  byte_ts2;
  logic [3:0]  byte_ts1_inverted;
  logic [3:0]  byte_ts2_inverted;
  logic [3:0]  identifiers_q;
  logic [3:0]  word_2_match;
  logic [3:0]  word_3_match;
  logic [3:0]  identifiers;

  // Decode the other way at 32 GT/s. In symbols 10 to 13 it differs from the tracker's word by
  // the bit received before each bit, whichever way the tracker decodes.
  assign other_data = plain_data ^ {aligned_data[30:0], previous_bit};

  for (genvar position = 0; position < 4; position++) begin : g_identifier
    logic data_symbol;

    assign wide_ts1[position] = plain_data[8 * position +: 8] == TS1_IDENTIFIER;
    assign wide_ts2[position] = plain_data[8 * position +: 8] == TS2_IDENTIFIER;
    assign other_ts1[position] = other_data[8 * position +: 8] == TS1_IDENTIFIER;
    assign other_ts2[position] = other_data[8 * position +: 8] == TS2_IDENTIFIER;
    assign data_symbol = !aligned_k[position];
    assign byte_ts1[position] = data_symbol && aligned_data[8 * position +: 8] == TS1_IDENTIFIER;
    assign byte_ts2[position] = data_symbol && aligned_data[8 * position +: 8] == TS2_IDENTIFIER;
    assign byte_ts1_inverted[position] = data_symbol && aligned_data[8 * position +: 8] == TS1_IDENTIFIER_INVERTED;
    assign byte_ts2_inverted[position] = data_symbol && aligned_data[8 * position +: 8] == TS2_IDENTIFIER_INVERTED;
  end

  // 128b/130b: symbols 10 and 11 in word 2, 12 and 13 in word 3
  assign wide_identifier = wide_identifier_q && (current_second ? wide_ts2[0] && wide_ts2[1] : wide_ts1[0] && wide_ts1[1]);
  assign other_identifier = other_identifier_q && (current_second ? other_ts2[0] && other_ts2[1] : other_ts1[0] && other_ts1[1]);

  // 8b/10b: symbols 10 and 11 in word 2 (6 and 7 in word 1 for modified sets), 12 to 15 in word 3
  assign word_2_match[0] = byte_ts1[2] && byte_ts1[3];
  assign word_2_match[1] = byte_ts2[2] && byte_ts2[3];
  assign word_2_match[2] = byte_ts1_inverted[2] && byte_ts1_inverted[3];
  assign word_2_match[3] = byte_ts2_inverted[2] && byte_ts2_inverted[3];
  assign word_3_match[0] = byte_ts1[0] && byte_ts1[1] && byte_ts1[2] && byte_ts1[3];
  assign word_3_match[1] = byte_ts2[0] && byte_ts2[1] && byte_ts2[2] && byte_ts2[3];
  assign word_3_match[2] = byte_ts1_inverted[0] && byte_ts1_inverted[1] && byte_ts1_inverted[2] && byte_ts1_inverted[3];
  assign word_3_match[3] = byte_ts2_inverted[0] && byte_ts2_inverted[1] && byte_ts2_inverted[2] && byte_ts2_inverted[3];
  assign identifiers = identifiers_q & word_3_match;

  // Check modified sets word by word at 8b/10b: symbol 5 bits 7:6 and the identifiers in symbols 6
  // and 7 in word 1, no K flag in words 2 and 3, and symbol 15 the parity of symbols 4 to 14 as
  // delivered, accumulated over words 1 and 2 so that word 3 only compares.

  logic [7:0] word_parity;
  logic [7:0] parity_q;
  logic [3:0] modified_q;
  logic       word_3_modified;
  logic [3:0] modified_identifiers;

  assign word_parity = aligned_data[7:0] ^ aligned_data[15:8] ^ aligned_data[23:16] ^ aligned_data[31:24];
  assign word_3_modified = aligned_k == 4'd0 && parity_q == word_parity;
  assign modified_identifiers = modified_q & {4{word_3_modified}};

  // Complete sets and data words

  logic                  pending_lock_q;
  logic                  pending_polarity_q;
  logic                  eieos_armed_q;
  logic                  fts_armed_q;
  logic                  ts2_seen_q;
  logic                  pending_lock;
  logic                  complete;
  logic                  consume_pending;
  logic [3:0]            feed;
  logic                  training;
  logic                  second;
  logic                  modified;
  logic                  identifier_match;
  logic                  other_match;
  logic [EVENT_BITS-1:0] events;
  logic                  narrow_standard;
  logic                  narrow_modified;
  logic                  narrow_ts;
  logic                  narrow_second;
  logic                  narrow_inverted;
  logic                  narrow_data;

  assign pending_lock = pending_lock_q && !rate_unlock || lock_gained;
  // A standard set wins over a modified one
  assign narrow_standard = identifiers != 4'd0;
  assign narrow_modified = modified_identifiers != 4'd0;
  assign narrow_ts = narrow_standard || narrow_modified;
  assign narrow_second = narrow_standard ? identifiers[1] || identifiers[3] : modified_identifiers[1] || modified_identifiers[3];
  assign narrow_inverted = narrow_standard ? identifiers[2] || identifiers[3] : modified_identifiers[2] || modified_identifiers[3];
  assign narrow_data = aligned_valid && !aligned_wide && !in_set && aligned_k == 4'd0 && ts2_seen_q;

  always_comb begin
    complete = 1'b0;
    consume_pending = 1'b0;
    feed = FEED_NONE;
    training = 1'b0;
    second = 1'b0;
    modified = 1'b0;
    identifier_match = 1'b0;
    other_match = 1'b0;
    events = '0;
    if (set_end && current_kind != KIND_NONE) begin
      complete = 1'b1;
      consume_pending = 1'b1;
      events[EVENT_LOCK] = pending_lock;
      events[EVENT_LOCK_LOST] = lock_lost;
      events[EVENT_POLARITY] = pending_polarity_q && !rate_unlock;
      case (current_kind)
        KIND_TS: begin
          if (aligned_wide) begin
            feed = current_second ? FEED_TS2 : FEED_TS1;
            training = 1'b1;
            second = current_second;
            identifier_match = wide_identifier;
            other_match = precoded_rate && other_identifier;
          end else if (narrow_ts) begin
            second = narrow_second;
            modified = !narrow_standard;
            feed = second ? FEED_TS2 : FEED_TS1;
            training = 1'b1;
            identifier_match = 1'b1;
            events[EVENT_POLARITY] = narrow_inverted != polarity;
          end
        end
        KIND_EIOS: begin
          feed = FEED_EIOS;
          events[EVENT_EIOS] = 1'b1;
        end
        KIND_EIEOS: begin
          feed = FEED_EIEOS;
          events[EVENT_EIEOS_AFTER_IDLE] = eieos_armed_q;
        end
        KIND_SDS: begin
          feed = FEED_SDS;
          events[EVENT_SDS] = 1'b1;
        end
        KIND_FTS: begin
          feed = FEED_FTS;
          events[EVENT_FTS] = fts_armed_q;
        end
        default: begin
          feed = FEED_NONE;
        end
      endcase
    end else if (aligned_valid && lock_lost) begin
      complete = 1'b1;
      events[EVENT_LOCK_LOST] = 1'b1;
    end else if (narrow_data) begin
      complete = 1'b1;
      feed = FEED_DATA;
    end
  end

  // Update the set in progress
  always_ff @(posedge clock) begin
    if (reset) begin
      active_q <= 1'b0;
      kind_q <= KIND_NONE;
      second_q <= 1'b0;
      wide_identifier_q <= 1'b0;
      other_identifier_q <= 1'b0;
      identifiers_q <= '0;
      modified_q <= '0;
      parity_q <= '0;
    end else begin
      if (aligned_valid && aligned_start) begin
        kind_q <= start_kind;
        second_q <= start_second;
        active_q <= start_kind != KIND_NONE && !set_end;
      end else if (set_end || rate_unlock) begin
        active_q <= 1'b0;
      end
      if (aligned_valid && aligned_index == 3'd1) begin
        modified_q <= word_2_match & {4{aligned_data[15:14] == 2'b11}};
        parity_q <= word_parity;
      end
      if (aligned_valid && aligned_index == 3'd2) begin
        wide_identifier_q <= current_second ? wide_ts2[2] && wide_ts2[3] : wide_ts1[2] && wide_ts1[3];
        other_identifier_q <= current_second ? other_ts2[2] && other_ts2[3] : other_ts1[2] && other_ts1[3];
        identifiers_q <= word_2_match;
        modified_q <= modified_q & {4{aligned_k == 4'd0}};
        parity_q <= parity_q ^ word_parity;
      end
      // Drop the set on lock loss
      if (!locked) begin
        active_q <= 1'b0;
      end
    end
  end

  // Follow the lock as records report it. A lock gained on a set that the pins cut off
  // is never reported, so no LOCK_LOST follows it either. A rate change acts before the word
  // of its cycle and electrical idle after it.
  logic lock_before_set;
  logic lock_after_set;

  assign lock_before_set = lock_state && !rate_unlock;
  assign lock_after_set = (lock_before_set || events[EVENT_LOCK]) && !events[EVENT_LOCK_LOST];

  always_ff @(posedge clock) begin
    if (reset) begin
      lock_state <= 1'b0;
      pin_lock_lost <= 1'b0;
    end else begin
      lock_state <= lock_after_set && !idle_unlock;
      pin_lock_lost <= lock_state && rate_unlock || lock_after_set && idle_unlock;
    end
  end

  // Update lane polarity and flags
  always_ff @(posedge clock) begin
    if (reset) begin
      pending_lock_q <= 1'b0;
      pending_polarity_q <= 1'b0;
      polarity <= 1'b0;
      eieos_armed_q <= 1'b0;
      fts_armed_q <= 1'b0;
      ts2_seen_q <= 1'b0;
    end else begin
      if (consume_pending || !locked || rate_unlock && !lock_gained) begin
        pending_lock_q <= 1'b0;
        pending_polarity_q <= 1'b0;
      end else if (lock_gained) begin
        pending_lock_q <= 1'b1;
      end
      if (aligned_valid && aligned_marker) begin
        pending_polarity_q <= aligned_polarity != polarity;
        polarity <= aligned_polarity;
      end
      if (complete && training && !aligned_wide) begin
        polarity <= narrow_inverted;
      end
      if (idle_exit) begin
        eieos_armed_q <= 1'b1;
        fts_armed_q <= 1'b1;
      end else begin
        if (complete && feed == FEED_EIEOS) begin
          eieos_armed_q <= 1'b0;
        end
        if (complete && feed == FEED_FTS) begin
          fts_armed_q <= 1'b0;
        end
      end
      if (!locked || rate_unlock) begin
        ts2_seen_q <= 1'b0;
      end else if (complete && training && second && !aligned_wide) begin
        ts2_seen_q <= 1'b1;
      end else if (narrow_data) begin
        ts2_seen_q <= 1'b0;
      end
    end
  end

  // Register the set result

  always_ff @(posedge clock) begin
    if (reset) begin
      set_valid <= 1'b0;
      set_feed <= FEED_NONE;
      set_training <= 1'b0;
      set_second <= 1'b0;
      set_modified <= 1'b0;
      set_wide <= 1'b0;
      set_identifier_match <= 1'b0;
      set_other_match <= 1'b0;
      set_events <= '0;
    end else begin
      set_valid <= complete;
      set_feed <= feed;
      set_training <= training;
      set_second <= second;
      set_modified <= modified;
      set_wide <= aligned_wide;
      set_identifier_match <= identifier_match;
      set_other_match <= other_match;
      set_events <= events;
    end
  end

  logic stamp_clock;

  clock_gate u_stamp_gate (
    .clock(clock),
    .enable(complete),
    .test_enable(test_mode),
    .gated_clock(stamp_clock)
  );

  always_ff @(posedge stamp_clock) begin
    set_stamp <= start_stamp;
  end

  // Capture symbols 1, 2 and 4 to 11

  logic        fields_0_clock;
  logic        fields_1_clock;
  logic        fields_2_clock;
  logic [15:0] symbols_1_2;
  logic [31:0] symbols_4_7;
  logic [31:0] symbols_8_11;

  clock_gate u_fields_0_gate (
    .clock(clock),
    .enable(aligned_valid && aligned_index == 3'd0),
    .test_enable(test_mode),
    .gated_clock(fields_0_clock)
  );

  clock_gate u_fields_1_gate (
    .clock(clock),
    .enable(aligned_valid && aligned_index == 3'd1),
    .test_enable(test_mode),
    .gated_clock(fields_1_clock)
  );

  clock_gate u_fields_2_gate (
    .clock(clock),
    .enable(aligned_valid && aligned_index == 3'd2),
    .test_enable(test_mode),
    .gated_clock(fields_2_clock)
  );

  always_ff @(posedge fields_0_clock) begin
    symbols_1_2 <= plain_data[23:8];
  end

  always_ff @(posedge fields_1_clock) begin
    symbols_4_7 <= plain_data;
  end

  always_ff @(posedge fields_2_clock) begin
    symbols_8_11 <= plain_data;
  end

  assign training_fields = {symbols_8_11, symbols_4_7, symbols_1_2};

  // Keep symbols 12 to 14 of the last modified set, as delivered at 8b/10b. Such a set always has
  // valid fields, so its word 3 is compared and taken as it passes, a cycle ahead of the tracker's
  // other groups. A set that ends in a reset cycle is skipped, as the tracker skips it.

  logic        information_clock;
  logic [23:0] information_new;

  assign information_new = aligned_data[23:0];

  clock_gate u_information_gate (
    .clock(clock),
    .enable(modified && !reset),
    .test_enable(test_mode),
    .gated_clock(information_clock)
  );

  always_ff @(posedge information_clock) begin
    alternate_info_group <= information_new;
  end

  always_ff @(posedge clock) begin
    information_equal <= information_new == alternate_info_group;
  end

endmodule
