// Lane record builder

module record_builder
  import ltssm_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  lane_enable,
  input  logic [15:0]           event_filter,
  input  logic                  idle_enter,
  input  logic                  idle_exit,
  input  logic                  rate_change,
  input  logic                  lane_idle,
  input  logic [2:0]            lane_rate,
  input  logic                  set_valid,
  input  logic [EVENT_BITS-1:0] set_events,
  input  logic [63:0]           set_stamp,
  input  logic                  polarity,
  input  logic                  lock_state,
  input  logic                  pin_lock_lost,
  input  logic                  link_change,
  input  logic                  equalization_change,
  input  logic                  alternate_change,
  input  logic                  alternate_info_change,
  output logic [2:0]            state_rate,
  output logic                  state_idle,
  output logic [4:0]            build_valid,
  output logic                  build_event_from_set,
  output logic                  build_event_merged,
  output logic [63:0]           build_set_stamp,
  output logic [EVENT_BITS-1:0] build_event_mask,
  output logic [2:0]            build_event_rate,
  output logic                  build_event_polarity,
  output logic                  build_event_locked
);

  // Pass on pin events and lane state

  logic [EVENT_BITS-1:0] pin_events_q;
  logic [EVENT_BITS-1:0] pin_events;

  always_ff @(posedge clock) begin
    if (reset) begin
      pin_events_q <= '0;
      state_rate <= '0;
      state_idle <= 1'b1;
    end else begin
      pin_events_q <= '0;
      pin_events_q[EVENT_RATE] <= rate_change;
      pin_events_q[EVENT_IDLE_ENTER] <= idle_enter;
      pin_events_q[EVENT_IDLE_EXIT] <= idle_exit;
      state_rate <= lane_rate;
      state_idle <= lane_idle;
    end
  end

  // Build the records

  logic set_any;
  logic pin_any;

  // Add the lock lost to the pins
  always_comb begin
    pin_events = pin_events_q;
    pin_events[EVENT_LOCK_LOST] = pin_lock_lost;
  end

  assign set_any = set_valid && set_events != '0;
  assign pin_any = pin_events != '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      build_valid <= '0;
      build_event_merged <= 1'b0;
    end else begin
      build_valid[0] <= lane_enable && event_filter[CODE_LANE_EVENT] && (set_any || pin_any);
      build_valid[1] <= lane_enable && event_filter[CODE_LANE_LINK] && link_change;
      build_valid[2] <= lane_enable && event_filter[CODE_LANE_EQ] && equalization_change;
      build_valid[3] <= lane_enable && event_filter[CODE_LANE_ALT] && alternate_change;
      build_valid[4] <= lane_enable && event_filter[CODE_LANE_ALT_INFO] && alternate_info_change;
      build_event_merged <= set_any && pin_any;
    end
  end

  // Register event fields and the set's stamp. A set's event keeps the set's stamp when a pin
  // change folds into it, and the merge queue takes the pin stamp otherwise.
  always_ff @(posedge clock) begin
    build_event_mask <= (set_valid ? set_events : '0) | pin_events;
    build_event_rate <= state_rate;
    build_event_polarity <= polarity;
    build_event_locked <= lock_state;
    build_event_from_set <= set_any;
    build_set_stamp <= set_stamp;
  end

endmodule
