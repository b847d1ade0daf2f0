// Coquimbo-LTSSM top level

module ltssm_top
  import ltssm_pkg::*;
(
  input  logic          line_clk,
  input  logic          line_rst_n,
  input  logic          fabric_clk,
  input  logic          fabric_rst_n,
  input  logic [1023:0] lane_data,
  input  logic [127:0]  lane_k,
  input  logic [31:0]   lane_valid,
  input  logic [31:0]   lane_eidle,
  input  logic [95:0]   lane_rate,
  output logic [127:0]  record_data,
  output logic          record_valid,
  input  logic          record_ready,
  input  logic          hsel,
  input  logic          hwrite,
  input  logic          hready,
  input  logic [31:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic [2:0]    hsize,
  input  logic [2:0]    hburst,
  input  logic [3:0]    hprot,
  input  logic [31:0]   hwdata,
  output logic          hreadyout,
  output logic          hresp,
  output logic [31:0]   hrdata,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  // Line reset: synchroniser, centre, half, tile pin, then the tile's own two stages. Every
  // spine unit takes a copy that is exactly as deep, so all line registers leave reset together.
  localparam int RESET_TILE_STAGES = 3;
  localparam int RESET_UNIT_STAGES = RESET_TILE_STAGES + TILE_RESET_STAGES;
  localparam int RESET_RELEASE = RESET_UNIT_STAGES + 2;

  // Lane pins to the edge that samples the time: the lane input register, then the tile's
  // stage 0, or the feed latency and the tracker's own registers before its state update.
  localparam int LANE_INPUT_STAGES = 1;
  localparam int TILE_SAMPLE_DELAY = LANE_INPUT_STAGES;
  localparam int LINK_SAMPLE_DELAY = LANE_INPUT_STAGES + FEED_LATENCY + TRACKER_INPUT_STAGES + 1;
  localparam int TILE_TIME_STAGES = 3;
  localparam int LINK_TIME_STAGES = 2;

  // Configuration: east end, half, tile pin. The first accepted word must not come before the
  // time origin, so the line side waits after reset before it raises config_valid.
  localparam int CONFIG_TILE_STAGES = 2;
  localparam int SETTLE_CYCLES = TIME_ORIGIN + 1 - RESET_RELEASE - CONFIG_TILE_STAGES;

  localparam int UNIT_CENTRE = 0;
  localparam int UNIT_LINK_DOWN = 1;
  localparam int UNIT_LINK_UP = 2;
  localparam int UNIT_EAST = 3;
  localparam int SOURCE_LINK_DOWN = 2;
  localparam int SOURCE_LINK_UP = 7;

  logic          line_reset_n;
  logic          centre_reset_n;
  logic [1:0]    half_reset_n;
  logic [7:0]    tile_reset_n;
  logic [7:0]    tile_unit_reset;
  logic [3:0]    unit_reset;

  logic [127:0]  tile_data [8];
  logic [15:0]   tile_k [8];
  logic [3:0]    tile_valid [8];
  logic [3:0]    tile_eidle [8];
  logic [11:0]   tile_rate [8];
  logic [63:0]   tile_time;
  logic [63:0]   link_time;
  logic [63:0]   tile_time_centre;
  logic [63:0]   link_time_centre;
  logic [63:0]   tile_time_half [2];
  logic [8*64-1:0] tile_timestamp;
  logic [2*64-1:0] link_timestamp;

  logic [7:0]    tile_config_valid;
  logic [3:0]    tile_lane_enable [8];
  logic [15:0]   tile_event_filter [8];
  logic [1:0]    tile_scan_in [8];
  logic [1:0]    tile_scan_out [8];

  logic [31:0]   tracker_valid;
  logic [127:0]  tracker_kind;
  logic [31:0]   tracker_fields_valid;
  logic [31:0]   tracker_link_pad;
  logic [159:0]  tracker_lane_number;
  logic [63:0]   tracker_ec;
  logic [95:0]   tracker_rate;
  logic [31:0]   tracker_idle;

  logic [9:0]    source_valid;
  logic [10*128-1:0] source_data;
  logic [127:0]  tile_record_data [8];
  logic [9:0]    source_ready;
  logic          queue_valid;
  logic [127:0]  queue_data;
  logic          queue_ready;
  logic [31:0]   records_out;
  logic [31:0]   records_lost;
  logic [31:0]   trigger_hits;

  link_status_t  link_down_status;
  link_status_t  link_up_status;
  link_status_t  link_down_status_east;
  link_status_t  link_up_status_east;
  logic [63:0]   link_down_l0s_stamp;
  logic [63:0]   link_up_l0s_stamp;
  logic [3:0]    link_down_state_seen;
  logic [3:0]    link_up_state_seen;
  logic [63:0]   link_down_l0s_stamp_seen;
  logic [63:0]   link_up_l0s_stamp_seen;
  logic [1:0]    link_record_enable;

  logic          east_config_valid;
  logic [31:0]   east_lane_enable;
  logic [15:0]   east_event_filter;
  logic          east_link_record_enable;
  logic [11:0]   east_trigger0;
  logic [11:0]   east_trigger1;
  logic [1:0]    half_config_valid;
  logic [15:0]   half_lane_enable [2];
  logic [15:0]   half_event_filter [2];
  logic [1:0]    half_link_record_enable;
  logic [11:0]   half_trigger0;
  logic [11:0]   half_trigger1;
  logic [11:0]   queue_trigger0;
  logic [11:0]   queue_trigger1;

  logic          fabric_rst_n_seen;
  logic          fabric_reset;
  logic          write_enable;
  logic [9:0]    write_address;
  logic [31:0]   write_data;
  logic [9:0]    read_address;
  logic [31:0]   read_data;
  logic          config_request;
  config_word_t  config_held;
  logic          config_acknowledge;
  logic          status_request;
  status_word_t  status_held;
  logic          status_acknowledge;

  // Synchronise the line reset at the spine centre
  reset_sync u_line_reset_sync (
    .clock(line_clk),
    .async_reset_n(line_rst_n),
    .test_mode(test_mode),
    .sync_reset_n(line_reset_n)
  );

  // Distribute the line reset
  pipeline_delay #(
    .STAGES(1)
  ) u_reset_centre (
    .line_clk(line_clk),
    .reset(1'b0),
    .data_in(line_reset_n),
    .data_out(centre_reset_n)
  );

  for (genvar half = 0; half < 2; half++) begin : g_half_reset
    pipeline_delay #(
      .STAGES(1)
    ) u_reset_half (
      .line_clk(line_clk),
      .reset(1'b0),
      .data_in(centre_reset_n),
      .data_out(half_reset_n[half])
    );
  end

  for (genvar unit = 0; unit < 4; unit++) begin : g_unit_reset
    logic unit_reset_n;

    pipeline_delay #(
      .STAGES(RESET_UNIT_STAGES - 2)
    ) u_reset_unit (
      .line_clk(line_clk),
      .reset(1'b0),
      .data_in(half_reset_n[unit / 2]),
      .data_out(unit_reset_n)
    );

    assign unit_reset[unit] = !unit_reset_n;
  end

  // Tile slices of the spine: reset, lane inputs and configuration
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    logic tile_unit_reset_n;

    pipeline_delay #(
      .STAGES(RESET_TILE_STAGES - 2)
    ) u_reset_tile (
      .line_clk(line_clk),
      .reset(1'b0),
      .data_in(half_reset_n[tile / 4]),
      .data_out(tile_reset_n[tile])
    );

    pipeline_delay #(
      .STAGES(TILE_RESET_STAGES)
    ) u_reset_tile_unit (
      .line_clk(line_clk),
      .reset(1'b0),
      .data_in(tile_reset_n[tile]),
      .data_out(tile_unit_reset_n)
    );

    assign tile_unit_reset[tile] = !tile_unit_reset_n;

    lane_input_register u_lane_input (
      .line_clk(line_clk),
      .lane_data(lane_data[128*tile +: 128]),
      .lane_k(lane_k[16*tile +: 16]),
      .lane_valid(lane_valid[4*tile +: 4]),
      .lane_eidle(lane_eidle[4*tile +: 4]),
      .lane_rate(lane_rate[12*tile +: 12]),
      .tile_data(tile_data[tile]),
      .tile_k(tile_k[tile]),
      .tile_valid(tile_valid[tile]),
      .tile_eidle(tile_eidle[tile]),
      .tile_rate(tile_rate[tile])
    );

    pipeline_delay #(
      .WIDTH(64)
    ) u_tile_time (
      .line_clk(line_clk),
      .reset(1'b0),
      .data_in(tile_time_half[tile / 4]),
      .data_out(tile_timestamp[64*tile +: 64])
    );

    pipeline_delay #(
      .STAGES(CONFIG_TILE_STAGES - 1),
      .RESET(1'b1)
    ) u_config_valid (
      .line_clk(line_clk),
      .reset(tile_unit_reset[tile]),
      .data_in(half_config_valid[tile / 4]),
      .data_out(tile_config_valid[tile])
    );

    pipeline_delay #(
      .WIDTH(20),
      .STAGES(CONFIG_TILE_STAGES - 1)
    ) u_config (
      .line_clk(line_clk),
      .reset(1'b0),
      .data_in({half_event_filter[tile / 4], half_lane_enable[tile / 4][4*(tile % 4) +: 4]}),
      .data_out({tile_event_filter[tile], tile_lane_enable[tile]})
    );

    if (tile == 0) begin : g_scan_first
      assign tile_scan_in[tile] = scan_in[1:0];
    end else begin : g_scan_next
      assign tile_scan_in[tile] = tile_scan_out[tile-1];
    end
  end

  // Timestamp at the spine centre, then one stage per half and one per tile, or one per
  // tracker. Each copy is its own instance, so synthesis keeps the copies apart.
  timestamp_counter #(
    .RESET_RELEASE(RESET_RELEASE),
    .TILE_STAGES(TILE_TIME_STAGES),
    .TILE_SAMPLE_DELAY(TILE_SAMPLE_DELAY),
    .LINK_STAGES(LINK_TIME_STAGES),
    .LINK_SAMPLE_DELAY(LINK_SAMPLE_DELAY)
  ) u_timestamp (
    .line_clk(line_clk),
    .reset(unit_reset[UNIT_CENTRE]),
    .tile_time(tile_time),
    .link_time(link_time)
  );

  pipeline_delay #(
    .WIDTH(64)
  ) u_tile_time_centre (
    .line_clk(line_clk),
    .reset(1'b0),
    .data_in(tile_time),
    .data_out(tile_time_centre)
  );

  pipeline_delay #(
    .WIDTH(64)
  ) u_link_time_centre (
    .line_clk(line_clk),
    .reset(1'b0),
    .data_in(link_time),
    .data_out(link_time_centre)
  );

  for (genvar half = 0; half < 2; half++) begin : g_half_time
    pipeline_delay #(
      .WIDTH(64)
    ) u_tile_time_half (
      .line_clk(line_clk),
      .reset(1'b0),
      .data_in(tile_time_centre),
      .data_out(tile_time_half[half])
    );
  end

  for (genvar link = 0; link < 2; link++) begin : g_link_time
    pipeline_delay #(
      .WIDTH(64)
    ) u_link_time (
      .line_clk(line_clk),
      .reset(1'b0),
      .data_in(link_time_centre),
      .data_out(link_timestamp[64*link +: 64])
    );
  end

  // Pass tile records to the arbiter. A tile writes only lane records, so its trigger bit, the
  // top bits of its source and code and the two unused payload bits are always 0. Tying them here
  // lets synthesis drop the arbiter flops that would otherwise hang on constant tile outputs.
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile_record
    localparam int SLOT = (tile < 2) ? tile : (tile < 6) ? tile + 1 : tile + 2;
    assign source_data[128*SLOT +: 128] = {2'b00, tile_record_data[tile][125:75], 2'b00,
                                           tile_record_data[tile][72:70], 1'b0,
                                           tile_record_data[tile][68:0]};
  end

  // Tiles
  ltssm_tile u_tile0 (
    .line_clk(line_clk),
    .line_rst_n(tile_reset_n[0]),
    .tile_index(3'd0),
    .lane_data(tile_data[0]),
    .lane_k(tile_k[0]),
    .lane_valid(tile_valid[0]),
    .lane_eidle(tile_eidle[0]),
    .lane_rate(tile_rate[0]),
    .timestamp(tile_timestamp[64*0 +: 64]),
    .config_valid(tile_config_valid[0]),
    .config_lane_enable(tile_lane_enable[0]),
    .config_event_filter(tile_event_filter[0]),
    .record_data(tile_record_data[0]),
    .record_valid(source_valid[0]),
    .record_ready(source_ready[0]),
    .tracker_valid(tracker_valid[4*0 +: 4]),
    .tracker_kind(tracker_kind[16*0 +: 16]),
    .tracker_fields_valid(tracker_fields_valid[4*0 +: 4]),
    .tracker_link_pad(tracker_link_pad[4*0 +: 4]),
    .tracker_lane_number(tracker_lane_number[20*0 +: 20]),
    .tracker_ec(tracker_ec[8*0 +: 8]),
    .tracker_rate(tracker_rate[12*0 +: 12]),
    .tracker_idle(tracker_idle[4*0 +: 4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[0]),
    .scan_out(tile_scan_out[0])
  );

  ltssm_tile u_tile1 (
    .line_clk(line_clk),
    .line_rst_n(tile_reset_n[1]),
    .tile_index(3'd1),
    .lane_data(tile_data[1]),
    .lane_k(tile_k[1]),
    .lane_valid(tile_valid[1]),
    .lane_eidle(tile_eidle[1]),
    .lane_rate(tile_rate[1]),
    .timestamp(tile_timestamp[64*1 +: 64]),
    .config_valid(tile_config_valid[1]),
    .config_lane_enable(tile_lane_enable[1]),
    .config_event_filter(tile_event_filter[1]),
    .record_data(tile_record_data[1]),
    .record_valid(source_valid[1]),
    .record_ready(source_ready[1]),
    .tracker_valid(tracker_valid[4*1 +: 4]),
    .tracker_kind(tracker_kind[16*1 +: 16]),
    .tracker_fields_valid(tracker_fields_valid[4*1 +: 4]),
    .tracker_link_pad(tracker_link_pad[4*1 +: 4]),
    .tracker_lane_number(tracker_lane_number[20*1 +: 20]),
    .tracker_ec(tracker_ec[8*1 +: 8]),
    .tracker_rate(tracker_rate[12*1 +: 12]),
    .tracker_idle(tracker_idle[4*1 +: 4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[1]),
    .scan_out(tile_scan_out[1])
  );

  ltssm_tile u_tile2 (
    .line_clk(line_clk),
    .line_rst_n(tile_reset_n[2]),
    .tile_index(3'd2),
    .lane_data(tile_data[2]),
    .lane_k(tile_k[2]),
    .lane_valid(tile_valid[2]),
    .lane_eidle(tile_eidle[2]),
    .lane_rate(tile_rate[2]),
    .timestamp(tile_timestamp[64*2 +: 64]),
    .config_valid(tile_config_valid[2]),
    .config_lane_enable(tile_lane_enable[2]),
    .config_event_filter(tile_event_filter[2]),
    .record_data(tile_record_data[2]),
    .record_valid(source_valid[3]),
    .record_ready(source_ready[3]),
    .tracker_valid(tracker_valid[4*2 +: 4]),
    .tracker_kind(tracker_kind[16*2 +: 16]),
    .tracker_fields_valid(tracker_fields_valid[4*2 +: 4]),
    .tracker_link_pad(tracker_link_pad[4*2 +: 4]),
    .tracker_lane_number(tracker_lane_number[20*2 +: 20]),
    .tracker_ec(tracker_ec[8*2 +: 8]),
    .tracker_rate(tracker_rate[12*2 +: 12]),
    .tracker_idle(tracker_idle[4*2 +: 4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[2]),
    .scan_out(tile_scan_out[2])
  );

  ltssm_tile u_tile3 (
    .line_clk(line_clk),
    .line_rst_n(tile_reset_n[3]),
    .tile_index(3'd3),
    .lane_data(tile_data[3]),
    .lane_k(tile_k[3]),
    .lane_valid(tile_valid[3]),
    .lane_eidle(tile_eidle[3]),
    .lane_rate(tile_rate[3]),
    .timestamp(tile_timestamp[64*3 +: 64]),
    .config_valid(tile_config_valid[3]),
    .config_lane_enable(tile_lane_enable[3]),
    .config_event_filter(tile_event_filter[3]),
    .record_data(tile_record_data[3]),
    .record_valid(source_valid[4]),
    .record_ready(source_ready[4]),
    .tracker_valid(tracker_valid[4*3 +: 4]),
    .tracker_kind(tracker_kind[16*3 +: 16]),
    .tracker_fields_valid(tracker_fields_valid[4*3 +: 4]),
    .tracker_link_pad(tracker_link_pad[4*3 +: 4]),
    .tracker_lane_number(tracker_lane_number[20*3 +: 20]),
    .tracker_ec(tracker_ec[8*3 +: 8]),
    .tracker_rate(tracker_rate[12*3 +: 12]),
    .tracker_idle(tracker_idle[4*3 +: 4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[3]),
    .scan_out(tile_scan_out[3])
  );

  ltssm_tile u_tile4 (
    .line_clk(line_clk),
    .line_rst_n(tile_reset_n[4]),
    .tile_index(3'd4),
    .lane_data(tile_data[4]),
    .lane_k(tile_k[4]),
    .lane_valid(tile_valid[4]),
    .lane_eidle(tile_eidle[4]),
    .lane_rate(tile_rate[4]),
    .timestamp(tile_timestamp[64*4 +: 64]),
    .config_valid(tile_config_valid[4]),
    .config_lane_enable(tile_lane_enable[4]),
    .config_event_filter(tile_event_filter[4]),
    .record_data(tile_record_data[4]),
    .record_valid(source_valid[5]),
    .record_ready(source_ready[5]),
    .tracker_valid(tracker_valid[4*4 +: 4]),
    .tracker_kind(tracker_kind[16*4 +: 16]),
    .tracker_fields_valid(tracker_fields_valid[4*4 +: 4]),
    .tracker_link_pad(tracker_link_pad[4*4 +: 4]),
    .tracker_lane_number(tracker_lane_number[20*4 +: 20]),
    .tracker_ec(tracker_ec[8*4 +: 8]),
    .tracker_rate(tracker_rate[12*4 +: 12]),
    .tracker_idle(tracker_idle[4*4 +: 4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[4]),
    .scan_out(tile_scan_out[4])
  );

  ltssm_tile u_tile5 (
    .line_clk(line_clk),
    .line_rst_n(tile_reset_n[5]),
    .tile_index(3'd5),
    .lane_data(tile_data[5]),
    .lane_k(tile_k[5]),
    .lane_valid(tile_valid[5]),
    .lane_eidle(tile_eidle[5]),
    .lane_rate(tile_rate[5]),
    .timestamp(tile_timestamp[64*5 +: 64]),
    .config_valid(tile_config_valid[5]),
    .config_lane_enable(tile_lane_enable[5]),
    .config_event_filter(tile_event_filter[5]),
    .record_data(tile_record_data[5]),
    .record_valid(source_valid[6]),
    .record_ready(source_ready[6]),
    .tracker_valid(tracker_valid[4*5 +: 4]),
    .tracker_kind(tracker_kind[16*5 +: 16]),
    .tracker_fields_valid(tracker_fields_valid[4*5 +: 4]),
    .tracker_link_pad(tracker_link_pad[4*5 +: 4]),
    .tracker_lane_number(tracker_lane_number[20*5 +: 20]),
    .tracker_ec(tracker_ec[8*5 +: 8]),
    .tracker_rate(tracker_rate[12*5 +: 12]),
    .tracker_idle(tracker_idle[4*5 +: 4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[5]),
    .scan_out(tile_scan_out[5])
  );

  ltssm_tile u_tile6 (
    .line_clk(line_clk),
    .line_rst_n(tile_reset_n[6]),
    .tile_index(3'd6),
    .lane_data(tile_data[6]),
    .lane_k(tile_k[6]),
    .lane_valid(tile_valid[6]),
    .lane_eidle(tile_eidle[6]),
    .lane_rate(tile_rate[6]),
    .timestamp(tile_timestamp[64*6 +: 64]),
    .config_valid(tile_config_valid[6]),
    .config_lane_enable(tile_lane_enable[6]),
    .config_event_filter(tile_event_filter[6]),
    .record_data(tile_record_data[6]),
    .record_valid(source_valid[8]),
    .record_ready(source_ready[8]),
    .tracker_valid(tracker_valid[4*6 +: 4]),
    .tracker_kind(tracker_kind[16*6 +: 16]),
    .tracker_fields_valid(tracker_fields_valid[4*6 +: 4]),
    .tracker_link_pad(tracker_link_pad[4*6 +: 4]),
    .tracker_lane_number(tracker_lane_number[20*6 +: 20]),
    .tracker_ec(tracker_ec[8*6 +: 8]),
    .tracker_rate(tracker_rate[12*6 +: 12]),
    .tracker_idle(tracker_idle[4*6 +: 4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[6]),
    .scan_out(tile_scan_out[6])
  );

  ltssm_tile u_tile7 (
    .line_clk(line_clk),
    .line_rst_n(tile_reset_n[7]),
    .tile_index(3'd7),
    .lane_data(tile_data[7]),
    .lane_k(tile_k[7]),
    .lane_valid(tile_valid[7]),
    .lane_eidle(tile_eidle[7]),
    .lane_rate(tile_rate[7]),
    .timestamp(tile_timestamp[64*7 +: 64]),
    .config_valid(tile_config_valid[7]),
    .config_lane_enable(tile_lane_enable[7]),
    .config_event_filter(tile_event_filter[7]),
    .record_data(tile_record_data[7]),
    .record_valid(source_valid[9]),
    .record_ready(source_ready[9]),
    .tracker_valid(tracker_valid[4*7 +: 4]),
    .tracker_kind(tracker_kind[16*7 +: 16]),
    .tracker_fields_valid(tracker_fields_valid[4*7 +: 4]),
    .tracker_link_pad(tracker_link_pad[4*7 +: 4]),
    .tracker_lane_number(tracker_lane_number[20*7 +: 20]),
    .tracker_ec(tracker_ec[8*7 +: 8]),
    .tracker_rate(tracker_rate[12*7 +: 12]),
    .tracker_idle(tracker_idle[4*7 +: 4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[7]),
    .scan_out(tile_scan_out[7])
  );

  // Link trackers
  link_tracker #(
    .SOURCE(6'd32)
  ) u_link_down (
    .line_clk(line_clk),
    .reset(unit_reset[UNIT_LINK_DOWN]),
    .test_mode(test_mode),
    .feed_valid(tracker_valid[15:0]),
    .feed_kind(tracker_kind[63:0]),
    .feed_fields_valid(tracker_fields_valid[15:0]),
    .feed_link_pad(tracker_link_pad[15:0]),
    .feed_lane_number(tracker_lane_number[79:0]),
    .feed_ec(tracker_ec[31:0]),
    .feed_rate(tracker_rate[47:0]),
    .feed_idle(tracker_idle[15:0]),
    .timestamp(link_timestamp[63:0]),
    .record_enable(link_record_enable[0]),
    .other_state(link_up_state_seen),
    .other_l0s_stamp(link_up_l0s_stamp_seen),
    .state(link_down_status.state),
    .eq_phase(link_down_status.eq_phase),
    .link_rate(link_down_status.rate),
    .width(link_down_status.width),
    .reversed(link_down_status.reversed),
    .lane_mask(link_down_status.lane_mask),
    .l0s_stamp(link_down_l0s_stamp),
    .record_data(source_data[128*SOURCE_LINK_DOWN +: 128]),
    .record_valid(source_valid[SOURCE_LINK_DOWN]),
    .record_ready(source_ready[SOURCE_LINK_DOWN])
  );

  link_tracker #(
    .SOURCE(6'd33),
    .UPSTREAM(1'b1)
  ) u_link_up (
    .line_clk(line_clk),
    .reset(unit_reset[UNIT_LINK_UP]),
    .test_mode(test_mode),
    .feed_valid(tracker_valid[31:16]),
    .feed_kind(tracker_kind[127:64]),
    .feed_fields_valid(tracker_fields_valid[31:16]),
    .feed_link_pad(tracker_link_pad[31:16]),
    .feed_lane_number(tracker_lane_number[159:80]),
    .feed_ec(tracker_ec[63:32]),
    .feed_rate(tracker_rate[95:48]),
    .feed_idle(tracker_idle[31:16]),
    .timestamp(link_timestamp[127:64]),
    .record_enable(link_record_enable[1]),
    .other_state(link_down_state_seen),
    .other_l0s_stamp(link_down_l0s_stamp_seen),
    .state(link_up_status.state),
    .eq_phase(link_up_status.eq_phase),
    .link_rate(link_up_status.rate),
    .width(link_up_status.width),
    .reversed(link_up_status.reversed),
    .lane_mask(link_up_status.lane_mask),
    .l0s_stamp(link_up_l0s_stamp),
    .record_data(source_data[128*SOURCE_LINK_UP +: 128]),
    .record_valid(source_valid[SOURCE_LINK_UP]),
    .record_ready(source_ready[SOURCE_LINK_UP])
  );

  // Carry each tracker's L0s state and stamp to the other across the spine. Both take the
  // same two stages, so the state and the stamp seen stay paired.
  pipeline_delay #(
    .WIDTH(4),
    .STAGES(2),
    .RESET(1'b1)
  ) u_down_state_relay (
    .line_clk(line_clk),
    .reset(unit_reset[UNIT_CENTRE]),
    .data_in(link_down_status.state),
    .data_out(link_down_state_seen)
  );

  pipeline_delay #(
    .WIDTH(64),
    .STAGES(2)
  ) u_down_stamp_relay (
    .line_clk(line_clk),
    .reset(1'b0),
    .data_in(link_down_l0s_stamp),
    .data_out(link_down_l0s_stamp_seen)
  );

  pipeline_delay #(
    .WIDTH(4),
    .STAGES(2),
    .RESET(1'b1)
  ) u_up_state_relay (
    .line_clk(line_clk),
    .reset(unit_reset[UNIT_CENTRE]),
    .data_in(link_up_status.state),
    .data_out(link_up_state_seen)
  );

  pipeline_delay #(
    .WIDTH(64),
    .STAGES(2)
  ) u_up_stamp_relay (
    .line_clk(line_clk),
    .reset(1'b0),
    .data_in(link_up_l0s_stamp),
    .data_out(link_up_l0s_stamp_seen)
  );

  // Carry the tracker status to the east end
  pipeline_delay #(
    .WIDTH($bits(link_status_t)),
    .STAGES(2),
    .RESET(1'b1)
  ) u_down_status_relay (
    .line_clk(line_clk),
    .reset(unit_reset[UNIT_EAST]),
    .data_in(link_down_status),
    .data_out(link_down_status_east)
  );

  pipeline_delay #(
    .WIDTH($bits(link_status_t)),
    .STAGES(2),
    .RESET(1'b1)
  ) u_up_status_relay (
    .line_clk(line_clk),
    .reset(unit_reset[UNIT_EAST]),
    .data_in(link_up_status),
    .data_out(link_up_status_east)
  );

  // Merge the records and queue them at the east end
  record_arbiter u_record_arbiter (
    .line_clk(line_clk),
    .reset(unit_reset[UNIT_CENTRE]),
    .test_mode(test_mode),
    .source_valid(source_valid),
    .source_data(source_data),
    .source_ready(source_ready),
    .out_valid(queue_valid),
    .out_data(queue_data),
    .out_ready(queue_ready)
  );

  output_queue u_output_queue (
    .line_clk(line_clk),
    .reset(unit_reset[UNIT_EAST]),
    .test_mode(test_mode),
    .in_valid(queue_valid),
    .in_data(queue_data),
    .in_ready(queue_ready),
    .trigger0(queue_trigger0),
    .trigger1(queue_trigger1),
    .record_data(record_data),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .records_out(records_out),
    .records_lost(records_lost),
    .trigger_hits(trigger_hits)
  );

  // Line side of the crossings
  line_control #(
    .SETTLE_CYCLES(SETTLE_CYCLES)
  ) u_line_control (
    .line_clk(line_clk),
    .reset(unit_reset[UNIT_EAST]),
    .test_mode(test_mode),
    .config_request(config_request),
    .config_held(config_held),
    .config_acknowledge(config_acknowledge),
    .status_request(status_request),
    .status_held(status_held),
    .status_acknowledge(status_acknowledge),
    .link_down_status(link_down_status_east),
    .link_up_status(link_up_status_east),
    .records_out(records_out),
    .records_lost(records_lost),
    .trigger_hits(trigger_hits),
    .config_valid(east_config_valid),
    .lane_enable(east_lane_enable),
    .event_filter(east_event_filter),
    .link_record_enable(east_link_record_enable),
    .trigger0(east_trigger0),
    .trigger1(east_trigger1)
  );

  // Distribute the configuration: east end, then each half, then each consumer. The trackers
  // and the output queue take one stage more, as the tiles register their inputs once.
  pipeline_delay #(
    .RESET(1'b1)
  ) u_config_valid_west (
    .line_clk(line_clk),
    .reset(unit_reset[UNIT_CENTRE]),
    .data_in(east_config_valid),
    .data_out(half_config_valid[0])
  );

  pipeline_delay #(
    .RESET(1'b1)
  ) u_config_valid_east (
    .line_clk(line_clk),
    .reset(unit_reset[UNIT_EAST]),
    .data_in(east_config_valid),
    .data_out(half_config_valid[1])
  );

  pipeline_delay #(
    .WIDTH(33)
  ) u_config_west (
    .line_clk(line_clk),
    .reset(1'b0),
    .data_in({east_link_record_enable, east_event_filter, east_lane_enable[15:0]}),
    .data_out({half_link_record_enable[0], half_event_filter[0], half_lane_enable[0]})
  );

  pipeline_delay #(
    .WIDTH(57)
  ) u_config_east (
    .line_clk(line_clk),
    .reset(1'b0),
    .data_in({east_trigger1, east_trigger0, east_link_record_enable, east_event_filter,
      east_lane_enable[31:16]}),
    .data_out({half_trigger1, half_trigger0, half_link_record_enable[1], half_event_filter[1],
      half_lane_enable[1]})
  );

  for (genvar link = 0; link < 2; link++) begin : g_link_config
    pipeline_delay #(
      .STAGES(CONFIG_TILE_STAGES - 1 + TILE_CONFIG_STAGES)
    ) u_record_enable (
      .line_clk(line_clk),
      .reset(1'b0),
      .data_in(half_link_record_enable[link]),
      .data_out(link_record_enable[link])
    );
  end

  pipeline_delay #(
    .WIDTH(24),
    .STAGES(CONFIG_TILE_STAGES - 1 + TILE_CONFIG_STAGES)
  ) u_trigger_config (
    .line_clk(line_clk),
    .reset(1'b0),
    .data_in({half_trigger1, half_trigger0}),
    .data_out({queue_trigger1, queue_trigger0})
  );

  // Fabric reset: asserted from the synchronised copy, released from the port at once
  sync_2ff u_fabric_reset_sync (
    .clock(fabric_clk),
    .reset(1'b0),
    .data_in(fabric_rst_n),
    .data_out(fabric_rst_n_seen)
  );

  assign fabric_reset = !fabric_rst_n && !fabric_rst_n_seen;

  // AHB-Lite port and registers
  ahb_slave u_ahb_slave (
    .fabric_clk(fabric_clk),
    .reset(fabric_reset),
    .hsel(hsel),
    .hwrite(hwrite),
    .hready(hready),
    .haddr(haddr),
    .htrans(htrans),
    .hsize(hsize),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_address(read_address),
    .read_data(read_data)
  );

  register_block u_register_block (
    .fabric_clk(fabric_clk),
    .reset(fabric_reset),
    .test_mode(test_mode),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_address(read_address),
    .read_data(read_data),
    .config_request(config_request),
    .config_held(config_held),
    .config_acknowledge(config_acknowledge),
    .status_request(status_request),
    .status_held(status_held),
    .status_acknowledge(status_acknowledge)
  );

  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
