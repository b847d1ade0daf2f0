// Four-lane tile

module ltssm_tile
  import ltssm_pkg::*;
(
  input  logic         line_clk,
  input  logic         line_rst_n,
  input  logic [2:0]   tile_index,
  input  logic [127:0] lane_data,
  input  logic [15:0]  lane_k,
  input  logic [3:0]   lane_valid,
  input  logic [3:0]   lane_eidle,
  input  logic [11:0]  lane_rate,
  input  logic [63:0]  timestamp,
  input  logic         config_valid,
  input  logic [3:0]   config_lane_enable,
  input  logic [15:0]  config_event_filter,
  output logic [127:0] record_data,
  output logic         record_valid,
  input  logic         record_ready,
  output logic [3:0]   tracker_valid,
  output logic [15:0]  tracker_kind,
  output logic [3:0]   tracker_fields_valid,
  output logic [3:0]   tracker_link_pad,
  output logic [19:0]  tracker_lane_number,
  output logic [7:0]   tracker_ec,
  output logic [11:0]  tracker_rate,
  output logic [3:0]   tracker_idle,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int LANES = 4;

  logic [TILE_RESET_STAGES-1:0] reset_pipeline;
  logic                         reset;
  logic                         accept;
  logic [3:0]                   lane_enable;
  logic [15:0]                  event_filter;
  logic [63:0]                  time_stage0;
  logic [63:0]                  time_stage1;
  logic [63:0]                  pin_stamp;

  logic [19:0]  build_valid;
  logic [3:0]   build_event_from_set;
  logic [3:0]   build_event_merged;
  logic [255:0] build_set_stamp;
  logic [175:0] build_event_payload;
  logic [175:0] build_link_payload;
  logic [175:0] build_eq_payload;
  logic [175:0] build_alt_payload;
  logic [175:0] build_alt_info_payload;

  // Repeat the line reset
  always_ff @(posedge line_clk) begin
    reset_pipeline <= {reset_pipeline[TILE_RESET_STAGES-2:0], !line_rst_n};
  end

  assign reset = reset_pipeline[TILE_RESET_STAGES-1];

  // Register the configuration
  always_ff @(posedge line_clk) begin
    if (reset) begin
      accept <= 1'b0;
      lane_enable <= '0;
      event_filter <= '0;
    end else begin
      accept <= config_valid;
      lane_enable <= config_lane_enable;
      event_filter <= config_event_filter;
    end
  end

  // Stamp of the words that stage 0 samples at the same edge and at the edge before
  always_ff @(posedge line_clk) begin
    time_stage0 <= timestamp;
    time_stage1 <= time_stage0;
  end

  // Derive the arrival time of the pin changes whose records are now in the builders' registers.
  // The counter advances every cycle, so subtracting is cheaper than carrying a copy down the
  // pipeline.
  always_ff @(posedge line_clk) begin
    pin_stamp <= time_stage1 - 64'(BUILD_LATENCY - 2);
  end

  // Lane pipelines
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_pipeline u_lane (
      .line_clk(line_clk),
      .reset(reset),
      .test_mode(test_mode),
      .accept(accept),
      .lane_enable(lane_enable[lane]),
      .event_filter(event_filter),
      .lane_data(lane_data[32*lane +: 32]),
      .lane_k(lane_k[4*lane +: 4]),
      .lane_valid(lane_valid[lane]),
      .lane_eidle(lane_eidle[lane]),
      .lane_rate(lane_rate[3*lane +: 3]),
      .time_stage0(time_stage0),
      .time_stage1(time_stage1),
      .build_valid(build_valid[5*lane +: 5]),
      .build_event_from_set(build_event_from_set[lane]),
      .build_event_merged(build_event_merged[lane]),
      .build_set_stamp(build_set_stamp[64*lane +: 64]),
      .build_event_payload(build_event_payload[44*lane +: 44]),
      .build_link_payload(build_link_payload[44*lane +: 44]),
      .build_eq_payload(build_eq_payload[44*lane +: 44]),
      .build_alt_payload(build_alt_payload[44*lane +: 44]),
      .build_alt_info_payload(build_alt_info_payload[44*lane +: 44]),
      .tracker_valid(tracker_valid[lane]),
      .tracker_kind(tracker_kind[4*lane +: 4]),
      .tracker_fields_valid(tracker_fields_valid[lane]),
      .tracker_link_pad(tracker_link_pad[lane]),
      .tracker_lane_number(tracker_lane_number[5*lane +: 5]),
      .tracker_ec(tracker_ec[2*lane +: 2]),
      .tracker_rate(tracker_rate[3*lane +: 3]),
      .tracker_idle(tracker_idle[lane])
    );
  end

  // Merge queue
  merge_queue u_merge_queue (
    .line_clk(line_clk),
    .reset(reset),
    .test_mode(test_mode),
    .tile_index(tile_index),
    .build_valid(build_valid),
    .build_event_from_set(build_event_from_set),
    .pin_stamp(pin_stamp),
    .build_event_merged(build_event_merged),
    .build_set_stamp(build_set_stamp),
    .build_event_payload(build_event_payload),
    .build_link_payload(build_link_payload),
    .build_eq_payload(build_eq_payload),
    .build_alt_payload(build_alt_payload),
    .build_alt_info_payload(build_alt_info_payload),
    .record_data(record_data),
    .record_valid(record_valid),
    .record_ready(record_ready)
  );

  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
