// One lane of the tile

module lane_pipeline
  import ltssm_pkg::*;
#(
  parameter int ALIGN_OFFSETS = 32
) (
  input  logic        line_clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        accept,
  input  logic        lane_enable,
  input  logic [15:0] event_filter,
  input  logic [31:0] lane_data,
  input  logic [3:0]  lane_k,
  input  logic        lane_valid,
  input  logic        lane_eidle,
  input  logic [2:0]  lane_rate,
  input  logic [63:0] time_stage0,
  input  logic [63:0] time_stage1,
  output logic [4:0]  build_valid,
  output logic        build_event_from_set,
  output logic        build_event_merged,
  output logic [63:0] build_set_stamp,
  output logic [43:0] build_event_payload,
  output logic [43:0] build_link_payload,
  output logic [43:0] build_eq_payload,
  output logic [43:0] build_alt_payload,
  output logic [43:0] build_alt_info_payload,
  output logic        tracker_valid,
  output logic [3:0]  tracker_kind,
  output logic        tracker_fields_valid,
  output logic        tracker_link_pad,
  output logic [4:0]  tracker_lane_number,
  output logic [1:0]  tracker_ec,
  output logic [2:0]  tracker_rate,
  output logic        tracker_idle
);

  // Register the lane pins

  logic        word_valid;
  logic [31:0] word_data;
  logic [3:0]  word_k;
  logic        pin_accept;
  logic        pin_idle;
  logic [2:0]  pin_rate;

  lane_input_stage u_input (
    .clock(line_clk),
    .reset(reset),
    .accept(accept),
    .lane_data(lane_data),
    .lane_k(lane_k),
    .lane_valid(lane_valid),
    .lane_eidle(lane_eidle),
    .lane_rate(lane_rate),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_k(word_k),
    .pin_accept(pin_accept),
    .pin_idle(pin_idle),
    .pin_rate(pin_rate)
  );

  // Align blocks and symbols

  logic        aligned_valid;
  logic [31:0] aligned_data;
  logic [3:0]  aligned_k;
  logic [2:0]  aligned_index;
  logic        aligned_start;
  logic        aligned_end;
  logic        aligned_marker;
  logic        aligned_ordered;
  logic        aligned_skp;
  logic        aligned_eieos;
  logic        aligned_wide;
  logic        aligned_polarity;
  logic        lock_gained;
  logic        lock_lost;
  logic        locked;
  logic [63:0] start_stamp;
  logic        idle_enter;
  logic        idle_exit;
  logic        rate_change;
  logic        idle_unlock;
  logic        rate_unlock;
  logic        lane_idle;
  logic [2:0]  lane_rate_state;

  block_aligner #(
    .ALIGN_OFFSETS(ALIGN_OFFSETS)
  ) u_aligner (
    .clock(line_clk),
    .reset(reset),
    .test_mode(test_mode),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_k(word_k),
    .pin_accept(pin_accept),
    .pin_idle(pin_idle),
    .pin_rate(pin_rate),
    .arrival_time(time_stage0),
    .arrival_time_1(time_stage1),
    .aligned_valid(aligned_valid),
    .aligned_data(aligned_data),
    .aligned_k(aligned_k),
    .aligned_index(aligned_index),
    .aligned_start(aligned_start),
    .aligned_end(aligned_end),
    .aligned_marker(aligned_marker),
    .aligned_ordered(aligned_ordered),
    .aligned_skp(aligned_skp),
    .aligned_eieos(aligned_eieos),
    .aligned_wide(aligned_wide),
    .aligned_polarity(aligned_polarity),
    .lock_gained(lock_gained),
    .lock_lost(lock_lost),
    .locked(locked),
    .start_stamp(start_stamp),
    .idle_enter(idle_enter),
    .idle_exit(idle_exit),
    .rate_change(rate_change),
    .idle_unlock(idle_unlock),
    .rate_unlock(rate_unlock),
    .lane_idle(lane_idle),
    .lane_rate(lane_rate_state)
  );

  // Classify ordered sets

  logic [31:0]           plain_data;
  logic                  previous_bit;
  logic                  precoded_rate;
  logic                  set_valid;
  logic [3:0]            set_feed;
  logic                  set_training;
  logic                  set_second;
  logic                  set_modified;
  logic                  set_wide;
  logic                  set_identifier_match;
  logic                  set_other_match;
  logic [EVENT_BITS-1:0] set_events;
  logic [63:0]           set_stamp;
  logic                  polarity;
  logic                  lock_state;
  logic                  pin_lock_lost;
  logic [79:0]           training_fields;
  logic [23:0]           alternate_info_group;
  logic                  information_equal;

  os_classifier u_classifier (
    .clock(line_clk),
    .reset(reset),
    .test_mode(test_mode),
    .aligned_valid(aligned_valid),
    .aligned_data(aligned_data),
    .plain_data(plain_data),
    .previous_bit(previous_bit),
    .precoded_rate(precoded_rate),
    .aligned_k(aligned_k),
    .aligned_index(aligned_index),
    .aligned_start(aligned_start),
    .aligned_end(aligned_end),
    .aligned_marker(aligned_marker),
    .aligned_ordered(aligned_ordered),
    .aligned_wide(aligned_wide),
    .aligned_polarity(aligned_polarity),
    .lock_gained(lock_gained),
    .lock_lost(lock_lost),
    .locked(locked),
    .idle_exit(idle_exit),
    .idle_unlock(idle_unlock),
    .rate_unlock(rate_unlock),
    .start_stamp(start_stamp),
    .set_valid(set_valid),
    .set_feed(set_feed),
    .set_training(set_training),
    .set_second(set_second),
    .set_modified(set_modified),
    .set_wide(set_wide),
    .set_identifier_match(set_identifier_match),
    .set_other_match(set_other_match),
    .set_events(set_events),
    .set_stamp(set_stamp),
    .polarity(polarity),
    .lock_state(lock_state),
    .pin_lock_lost(pin_lock_lost),
    .training_fields(training_fields),
    .alternate_info_group(alternate_info_group),
    .information_equal(information_equal)
  );

  // Descramble and track fields

  logic        link_change;
  logic        equalization_change;
  logic        alternate_change;
  logic        alternate_info_change;
  logic [33:0] link_group;
  logic [31:0] equalization_group;
  logic [31:0] alternate_group;
  logic [7:0]  match_count;
  logic [2:0]  state_rate;
  logic        state_idle;

  lane_field_tracker u_tracker (
    .clock(line_clk),
    .reset(reset),
    .test_mode(test_mode),
    .aligned_valid(aligned_valid),
    .aligned_data(aligned_data),
    .aligned_index(aligned_index),
    .aligned_end(aligned_end),
    .aligned_marker(aligned_marker),
    .aligned_skp(aligned_skp),
    .aligned_eieos(aligned_eieos),
    .aligned_wide(aligned_wide),
    .aligned_rate(lane_rate_state),
    .locked(locked),
    .lock_gained(lock_gained),
    .plain_data(plain_data),
    .previous_bit(previous_bit),
    .precoded_rate(precoded_rate),
    .set_valid(set_valid),
    .set_feed(set_feed),
    .set_training(set_training),
    .set_second(set_second),
    .set_modified(set_modified),
    .set_wide(set_wide),
    .set_identifier_match(set_identifier_match),
    .set_other_match(set_other_match),
    .training_fields(training_fields),
    .information_equal(information_equal),
    .state_rate(state_rate),
    .state_idle(state_idle),
    .link_change(link_change),
    .equalization_change(equalization_change),
    .alternate_change(alternate_change),
    .alternate_info_change(alternate_info_change),
    .link_group(link_group),
    .equalization_group(equalization_group),
    .alternate_group(alternate_group),
    .match_count(match_count),
    .tracker_valid(tracker_valid),
    .tracker_kind(tracker_kind),
    .tracker_fields_valid(tracker_fields_valid),
    .tracker_link_pad(tracker_link_pad),
    .tracker_lane_number(tracker_lane_number),
    .tracker_ec(tracker_ec),
    .tracker_rate(tracker_rate),
    .tracker_idle(tracker_idle)
  );

  // Build the records

  logic [EVENT_BITS-1:0] build_event_mask;
  logic [2:0]            build_event_rate;
  logic                  build_event_polarity;
  logic                  build_event_locked;

  record_builder u_builder (
    .clock(line_clk),
    .reset(reset),
    .lane_enable(lane_enable),
    .event_filter(event_filter),
    .idle_enter(idle_enter),
    .idle_exit(idle_exit),
    .rate_change(rate_change),
    .lane_idle(lane_idle),
    .lane_rate(lane_rate_state),
    .set_valid(set_valid),
    .set_events(set_events),
    .set_stamp(set_stamp),
    .polarity(polarity),
    .lock_state(lock_state),
    .pin_lock_lost(pin_lock_lost),
    .link_change(link_change),
    .equalization_change(equalization_change),
    .alternate_change(alternate_change),
    .alternate_info_change(alternate_info_change),
    .state_rate(state_rate),
    .state_idle(state_idle),
    .build_valid(build_valid),
    .build_event_from_set(build_event_from_set),
    .build_event_merged(build_event_merged),
    .build_set_stamp(build_set_stamp),
    .build_event_mask(build_event_mask),
    .build_event_rate(build_event_rate),
    .build_event_polarity(build_event_polarity),
    .build_event_locked(build_event_locked)
  );

  // Assemble payloads from registers
  assign build_event_payload = {2'b00, match_count, 19'd0, build_event_locked, build_event_polarity, build_event_rate, build_event_mask};
  assign build_link_payload = {2'b00, match_count, link_group};
  assign build_eq_payload = {2'b00, match_count, link_group[33:32], equalization_group};
  assign build_alt_payload = {2'b00, match_count, link_group[33:32], alternate_group};
  assign build_alt_info_payload = {2'b00, match_count, link_group[33:32], 8'd0, alternate_info_group};

endmodule
