// Link state tracker for one direction

module link_tracker
  import ltssm_pkg::*;
#(
  parameter logic [5:0] SOURCE = 6'd32,
  parameter bit UPSTREAM = 1'b0
) (
  input  logic         line_clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic [15:0]  feed_valid,
  input  logic [63:0]  feed_kind,
  input  logic [15:0]  feed_fields_valid,
  input  logic [15:0]  feed_link_pad,
  input  logic [79:0]  feed_lane_number,
  input  logic [31:0]  feed_ec,
  input  logic [47:0]  feed_rate,
  input  logic [15:0]  feed_idle,
  input  logic [63:0]  timestamp,
  input  logic         record_enable,
  input  logic [3:0]   other_state,
  input  logic [63:0]  other_l0s_stamp,
  output logic [3:0]   state,
  output logic [1:0]   eq_phase,
  output logic [2:0]   link_rate,
  output logic [4:0]   width,
  output logic         reversed,
  output logic [15:0]  lane_mask,
  output logic [63:0]  l0s_stamp,
  output logic [127:0] record_data,
  output logic         record_valid,
  input  logic         record_ready
);

  localparam int LANES = 16;
  localparam logic [4:0] LANE_NUMBER_PAD = 5'd31;

  // feed registers
  logic [15:0] valid_q;
  logic [63:0] kind_q;
  logic [15:0] fields_valid_q;
  logic [15:0] link_pad_q;
  logic [79:0] lane_number_q;
  logic [31:0] ec_q;
  logic [47:0] rate_q;
  logic [15:0] idle_q;

  // reports of one cycle
  logic        pad_ts_any;
  logic        pad_link_ts_any;
  logic        pad_number_ts_any;
  logic        link_ts_any;
  logic        ts1_any;
  logic        ts2_any;
  logic        sds_any;
  logic        data_any;
  logic        eios_any;
  logic        fts_any;
  logic        all_idle;
  logic        report_rate_valid;
  logic [2:0]  report_rate;
  logic        any_rate_valid;
  logic [2:0]  any_rate;
  logic        link_rate_valid;
  logic [2:0]  link_lane_rate;
  logic        training;
  logic        fast_ts1_any;
  logic [1:0]  fast_ts1_ec;
  logic        fast_coded_any;
  logic [1:0]  fast_coded_ec;
  logic [15:0] ts1_fields;
  logic [31:0] ts1_ec;
  logic [15:0] ts2_lane;
  logic [15:0] lane_zero;
  logic [15:0] lane_idle;
  logic [15:0] link_ts_lanes;
  logic [15:0] linked;

  // state
  logic [3:0]  state_next;
  logic [1:0]  phase_next;
  logic        rate_change;
  logic        eq_pending;
  logic        eq_pending_now;
  logic        phase_above_any;
  logic [1:0]  phase_above_ec;
  logic        ec_zero_any;
  logic        phase_zero_allowed;
  logic        entering_eq;
  logic [1:0]  entering_eq_ec;
  logic        other_low_power;
  logic        shared;
  logic        shared_now;
  logic        entering_l0s;
  logic        entering_l1;
  logic        other_later;
  logic [15:0] collected;
  logic [15:0] collected_zero;
  logic [15:0] collected_next;
  logic [15:0] collected_zero_next;
  logic [15:0] active;
  logic        all_numbered;
  logic        width_open;
  logic        entering_configuration;
  logic        width_restart;
  logic        collecting;
  logic        deciding;
  logic [15:0] mask_zero;
  logic        change;
  logic [63:0] change_stamp;
  logic [63:0] change_stamp_q;

  // record
  logic        change_q;
  logic [4:0]  width_now;
  logic        reversed_now;
  logic [43:0] payload;
  logic        new_record;
  logic        leave;
  logic        fold;
  logic [63:0] slot_stamp;
  logic [43:0] slot_payload;
  logic [7:0]  slot_merge_count;
  logic        slot_loss;
  logic        slot_stamp_clock;
  logic        payload_clock;

  // Register the feeds
  always_ff @(posedge line_clk) begin
    if (reset) begin
      valid_q <= '0;
      idle_q <= '0;
    end else begin
      valid_q <= feed_valid;
      idle_q <= feed_idle;
    end
  end

  always_ff @(posedge line_clk) begin
    kind_q <= feed_kind;
    fields_valid_q <= feed_fields_valid;
    link_pad_q <= feed_link_pad;
    lane_number_q <= feed_lane_number;
    ec_q <= feed_ec;
    rate_q <= feed_rate;
  end

  // Decode the reports of one cycle
  always_ff @(posedge line_clk) begin
    logic [3:0]  kind;
    logic [2:0]  rate;
    logic        is_ts1;
    logic        is_ts2;
    logic        ts_fields;
    logic        rate_found;
    logic        link_rate_found;
    logic        fast_found;
    logic [2:0]  first_rate;
    logic [2:0]  first_link_rate;
    logic [1:0]  first_fast_ec;
    logic [15:0] pad_ts;
    logic [15:0] pad_number_ts;
    logic [15:0] link_ts;
    logic [15:0] ts1;
    logic [15:0] ts2;
    logic [15:0] sds;
    logic [15:0] data;
    logic [15:0] eios;
    logic [15:0] fts;
    logic [15:0] fast_ts1;
    logic [15:0] pad_link_ts;
    logic [15:0] ts1_with_fields;
    logic [15:0] ts2_with_lane;
    logic        in_link;
    logic        coded_found;
    logic [1:0]  first_coded_ec;

    rate_found = 1'b0;
    link_rate_found = 1'b0;
    fast_found = 1'b0;
    coded_found = 1'b0;
    first_rate = '0;
    first_link_rate = '0;
    first_fast_ec = '0;
    first_coded_ec = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      kind = kind_q[4*lane +: 4];
      rate = rate_q[3*lane +: 3];
      is_ts1 = valid_q[lane] && kind == FEED_TS1;
      is_ts2 = valid_q[lane] && kind == FEED_TS2;
      ts_fields = (is_ts1 || is_ts2) && fields_valid_q[lane];
      link_ts[lane] = ts_fields && !link_pad_q[lane];
      pad_ts[lane] = ts_fields && link_pad_q[lane];

      // Take the sets that decide the states after Configuration only from lanes of the link, so
      // that a lane outside it, still training on its own, holds the width open and nothing else.
      // The link's lanes of this report and of the one before are not in the register yet.
      in_link = linked[lane] || link_ts_lanes[lane] || link_ts[lane];
      pad_link_ts[lane] = pad_ts[lane] && in_link;
      pad_number_ts[lane] = ts_fields && in_link
        && (link_pad_q[lane] || lane_number_q[5*lane +: 5] == LANE_NUMBER_PAD);
      ts1[lane] = is_ts1 && in_link;
      ts2[lane] = is_ts2 && in_link;
      sds[lane] = valid_q[lane] && kind == FEED_SDS;
      data[lane] = valid_q[lane] && kind == FEED_DATA;
      eios[lane] = valid_q[lane] && kind == FEED_EIOS;
      fts[lane] = valid_q[lane] && kind == FEED_FTS;
      ts1_with_fields[lane] = is_ts1 && fields_valid_q[lane] && in_link;
      fast_ts1[lane] = ts1_with_fields[lane] && rate >= RATE_8G;
      ts2_with_lane[lane] = is_ts2 && fields_valid_q[lane]
        && lane_number_q[5*lane +: 5] != LANE_NUMBER_PAD;

      // lowest lane wins, so scan downwards: of every lane for Detect, Polling and
      // Configuration, and of the link's lanes for the states after Configuration
      if (is_ts1 || is_ts2) begin
        rate_found = 1'b1;
        first_rate = rate;
      end
      if ((is_ts1 || is_ts2) && in_link) begin
        link_rate_found = 1'b1;
        first_link_rate = rate;
      end
      if (fast_ts1[lane]) begin
        fast_found = 1'b1;
        first_fast_ec = ec_q[2*lane +: 2];
      end
      if (fast_ts1[lane] && ec_q[2*lane +: 2] != 2'd0) begin
        coded_found = 1'b1;
        first_coded_ec = ec_q[2*lane +: 2];
      end
    end

    if (reset) begin
      pad_ts_any <= 1'b0;
      pad_link_ts_any <= 1'b0;
      pad_number_ts_any <= 1'b0;
      link_ts_any <= 1'b0;
      ts1_any <= 1'b0;
      ts2_any <= 1'b0;
      sds_any <= 1'b0;
      data_any <= 1'b0;
      eios_any <= 1'b0;
      fts_any <= 1'b0;
      all_idle <= 1'b0;
      any_rate_valid <= 1'b0;
      link_rate_valid <= 1'b0;
      fast_ts1_any <= 1'b0;
      fast_coded_any <= 1'b0;
      ts1_fields <= '0;
      ts2_lane <= '0;
      lane_idle <= '0;
      link_ts_lanes <= '0;
    end else begin
      pad_ts_any <= |pad_ts;
      pad_link_ts_any <= |pad_link_ts;
      pad_number_ts_any <= |pad_number_ts;
      link_ts_any <= |link_ts;
      ts1_any <= |ts1;
      ts2_any <= |ts2;
      sds_any <= |sds;
      data_any <= |data;
      eios_any <= |eios;
      fts_any <= |fts;
      all_idle <= &idle_q;
      any_rate_valid <= rate_found;
      link_rate_valid <= link_rate_found;
      fast_ts1_any <= fast_found;
      fast_coded_any <= coded_found;
      ts1_fields <= ts1_with_fields;
      ts2_lane <= ts2_with_lane;
      lane_idle <= idle_q;
      link_ts_lanes <= link_ts;
    end
    any_rate <= first_rate;
    link_lane_rate <= first_link_rate;
    fast_ts1_ec <= first_fast_ec;
    fast_coded_ec <= first_coded_ec;
    ts1_ec <= ec_q;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_zero[lane] <= lane_number_q[5*lane +: 5] == 5'd0;
    end
  end

  // Find the lowest lane whose TS1 asks for a later phase
  always_comb begin
    phase_above_any = 1'b0;
    phase_above_ec = '0;
    ec_zero_any = 1'b0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (ts1_fields[lane] && ts1_ec[2*lane +: 2] > eq_phase) begin
        phase_above_any = 1'b1;
        phase_above_ec = ts1_ec[2*lane +: 2];
      end
      if (ts1_fields[lane] && ts1_ec[2*lane +: 2] == 2'd0) begin
        ec_zero_any = 1'b1;
      end
    end
  end

  // EC 00b is phase 0 only for the upstream port, while the downstream port equalizes. Elsewhere
  // it is sent outside equalization, so it ends the phases.
  assign phase_zero_allowed = UPSTREAM && other_state == LINK_RECOVERY_EQ;
  assign entering_eq = phase_zero_allowed ? fast_ts1_any : fast_coded_any;
  assign entering_eq_ec = phase_zero_allowed ? fast_ts1_ec : fast_coded_ec;

  // The link rate comes from the reports that count in the state, as the table's rows do
  assign training = state == LINK_DETECT || state == LINK_POLLING || state == LINK_CONFIGURATION;
  assign report_rate_valid = training ? any_rate_valid : link_rate_valid;
  assign report_rate = training ? any_rate : link_lane_rate;
  assign rate_change = report_rate_valid && report_rate != link_rate;
  assign eq_pending_now = eq_pending
    || (state == LINK_RECOVERY && rate_change && report_rate >= RATE_8G);
  assign other_low_power = other_state == LINK_L0S || other_state == LINK_L1;
  assign shared_now = shared || other_low_power;

  // Pick the transition, first row that holds
  always_comb begin
    state_next = state;
    phase_next = eq_phase;
    case (state)
      LINK_DETECT: begin
        if (pad_ts_any) begin
          state_next = LINK_POLLING;
        end else if (link_ts_any) begin
          state_next = LINK_CONFIGURATION;
        end
      end
      LINK_POLLING: begin
        if (link_ts_any) begin
          state_next = LINK_CONFIGURATION;
        end else if (all_idle) begin
          state_next = LINK_DETECT;
        end
      end
      LINK_CONFIGURATION: begin
        if (sds_any || data_any) begin
          state_next = LINK_L0;
        end else if (all_idle) begin
          state_next = LINK_DETECT;
        end
      end
      LINK_L0: begin
        if (pad_link_ts_any) begin
          state_next = LINK_POLLING;
        end else if (ts1_any) begin
          state_next = LINK_RECOVERY;
        end else if (eios_any) begin
          state_next = LINK_L0S;
        end else if (all_idle) begin
          state_next = LINK_DETECT;
        end
      end
      LINK_RECOVERY: begin
        if (pad_number_ts_any) begin
          state_next = LINK_CONFIGURATION;
        end else if (entering_eq && eq_pending_now) begin
          state_next = LINK_RECOVERY_EQ;
          phase_next = entering_eq_ec;
        end else if (sds_any || data_any) begin
          state_next = LINK_L0;
        end
      end
      LINK_RECOVERY_EQ: begin
        if (pad_number_ts_any) begin
          state_next = LINK_CONFIGURATION;
        end else if (phase_above_any) begin
          phase_next = phase_above_ec;
        end else if (ec_zero_any && !phase_zero_allowed) begin
          state_next = LINK_RECOVERY;
        end else if (ts2_any) begin
          state_next = LINK_RECOVERY;
        end else if (sds_any) begin
          state_next = LINK_L0;
        end
      end
      LINK_L0S: begin
        if (pad_link_ts_any) begin
          state_next = LINK_POLLING;
        end else if (fts_any || sds_any) begin
          state_next = LINK_L0;
        end else if (ts1_any && shared_now) begin
          state_next = LINK_L1;
        end else if (ts1_any) begin
          state_next = LINK_RECOVERY;
        end
      end
      LINK_L1: begin
        if (pad_link_ts_any) begin
          state_next = LINK_POLLING;
        end else if (ts1_any || ts2_any) begin
          state_next = LINK_RECOVERY;
        end
      end
      default: begin
        state_next = LINK_DETECT;
      end
    endcase
  end

  // Collect the numbered lanes
  assign entering_configuration = state_next == LINK_CONFIGURATION && state != LINK_CONFIGURATION;
  assign width_restart = state_next != state
    && (state_next == LINK_DETECT || state_next == LINK_POLLING || state_next == LINK_CONFIGURATION);
  assign collecting = state == LINK_CONFIGURATION
    || width_open && (state == LINK_RECOVERY || state == LINK_RECOVERY_EQ
      || state_next == LINK_RECOVERY || state_next == LINK_RECOVERY_EQ);
  assign deciding = state_next == LINK_L0 && (state == LINK_CONFIGURATION
    || width_open && (state == LINK_RECOVERY || state == LINK_RECOVERY_EQ));

  // Leave lanes in electrical idle out of the decision, because the unused lanes of a narrowed
  // link are idle in L0. Any other lane without a number keeps the width open.
  assign active = ~lane_idle;
  assign all_numbered = active != 16'd0 && (active & ~collected_next) == 16'd0;

  always_comb begin
    collected_next = collected | ts2_lane;
    collected_zero_next = collected_zero;
    for (int lane = 0; lane < LANES; lane++) begin
      if (ts2_lane[lane]) begin
        collected_zero_next[lane] = lane_zero[lane];
      end
    end
  end

  assign change = state_next != state || phase_next != eq_phase || rate_change;
  // Entries into L0s and L1 are decoded from the state and the registered flags alone, repeating
  // the rows of the table that come first. Decoding them through state_next put the whole table in
  // front of the 64 stamp registers' load enable.
  assign entering_l0s = state == LINK_L0 && !pad_link_ts_any && !ts1_any && eios_any;
  assign entering_l1 = state == LINK_L0S && !pad_link_ts_any && !fts_any && !sds_any && ts1_any
    && shared_now;
  assign other_later = other_l0s_stamp > l0s_stamp;
  assign change_stamp = (entering_l1 && other_later) ? other_l0s_stamp
    : entering_l1 ? l0s_stamp
    : timestamp;

  // Update the link state
  always_ff @(posedge line_clk) begin
    if (reset) begin
      state <= LINK_DETECT;
      eq_phase <= '0;
      link_rate <= RATE_2G5;
      eq_pending <= 1'b0;
      collected <= '0;
      collected_zero <= '0;
      width_open <= 1'b0;
      lane_mask <= '0;
      mask_zero <= '0;
      linked <= '0;
      shared <= 1'b0;
      change_q <= 1'b0;
    end else begin
      state <= state_next;
      eq_phase <= phase_next;
      if (rate_change) begin
        link_rate <= report_rate;
      end
      if (state_next == LINK_RECOVERY_EQ || state_next == LINK_L0) begin
        eq_pending <= 1'b0;
      end else begin
        eq_pending <= eq_pending_now;
      end
      linked <= width_restart ? link_ts_lanes : linked | link_ts_lanes;
      shared <= state == LINK_L0S && (other_low_power || shared && other_state != LINK_L0);
      if (width_restart) begin
        collected <= entering_configuration ? ts2_lane : '0;
        collected_zero <= collected_zero_next;
        width_open <= 1'b0;
        lane_mask <= '0;
        mask_zero <= '0;
      end else if (collecting) begin
        collected <= collected_next;
        collected_zero <= collected_zero_next;
        if (deciding && all_numbered) begin
          lane_mask <= active;
          mask_zero <= collected_zero_next;
          width_open <= 1'b0;
        end else if (deciding) begin
          width_open <= 1'b1;
        end
      end
      change_q <= change;
    end
  end

  // Stamp changes and L0s entries. The change stamp is read only in the cycle after a change
  // (change_q), so it is taken every cycle: a clock gate here would put the whole next-state
  // decode on the gate's enable, which arrives after the gate's early clock.
  always_ff @(posedge line_clk) begin
    change_stamp_q <= change_stamp;
  end

  always_ff @(posedge line_clk) begin
    if (entering_l0s) begin
      l0s_stamp <= timestamp;
    end
  end

  // Width and reversal of the configured lanes
  always_comb begin
    logic found;

    width_now = '0;
    reversed_now = 1'b0;
    found = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      width_now = width_now + 5'(lane_mask[lane]);
      if (lane_mask[lane] && !found) begin
        found = 1'b1;
        reversed_now = !mask_zero[lane];
      end
    end
  end

  // Taken from the mask register itself, so that the width, reversal and mask read together
  // in any cycle belong together
  assign width = width_now;
  assign reversed = reversed_now;

  // Build the record payload
  always_comb begin
    payload = '0;
    payload[PAYLOAD_LINK_STATE_LSB +: 4] = state;
    payload[PAYLOAD_LINK_PHASE_LSB +: 2] = eq_phase;
    payload[PAYLOAD_LINK_RATE_LSB +: 3] = link_rate;
    payload[PAYLOAD_LINK_WIDTH_LSB +: 5] = width_now;
    payload[PAYLOAD_LINK_REVERSED_BIT] = reversed_now;
    payload[PAYLOAD_LINK_MASK_LSB +: 16] = lane_mask;
  end

  // Hold one waiting record, fold later ones into it
  assign new_record = change_q && record_enable;
  assign leave = record_valid && record_ready;
  assign fold = new_record && record_valid && !leave;

  always_ff @(posedge line_clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      slot_merge_count <= '0;
      slot_loss <= 1'b0;
    end else if (fold) begin
      if (slot_merge_count == 8'd255) begin
        slot_loss <= 1'b1;
      end else begin
        slot_merge_count <= slot_merge_count + 8'd1;
      end
    end else if (new_record) begin
      record_valid <= 1'b1;
      slot_merge_count <= '0;
      slot_loss <= 1'b0;
    end else if (leave) begin
      record_valid <= 1'b0;
    end
  end

  clock_gate u_slot_stamp_gate (
    .clock(line_clk),
    .enable(new_record && !fold),
    .test_enable(test_mode),
    .gated_clock(slot_stamp_clock)
  );

  always_ff @(posedge slot_stamp_clock) begin
    slot_stamp <= change_stamp_q;
  end

  clock_gate u_payload_gate (
    .clock(line_clk),
    .enable(new_record),
    .test_enable(test_mode),
    .gated_clock(payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    slot_payload <= payload;
  end

  // Assemble the record
  always_comb begin
    record_data = '0;
    record_data[RECORD_STAMP_LSB +: 64] = slot_stamp;
    record_data[RECORD_SOURCE_LSB +: 6] = SOURCE;
    record_data[RECORD_CODE_LSB +: 4] = CODE_LINK_STATE;
    record_data[RECORD_LOSS_BIT] = slot_loss;
    record_data[RECORD_MERGE_LSB +: 8] = slot_merge_count;
    record_data[RECORD_PAYLOAD_LSB +: RECORD_PAYLOAD_BITS] = slot_payload;
  end

endmodule
