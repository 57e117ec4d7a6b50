// ----------------------------------------------------------------------
// pe_rx_parse.sv  Receive port register, S-tag fields, S-VID match
// ----------------------------------------------------------------------

module pe_rx_parse
  import pe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    slice_ready,

  input  logic [DATA_BITS-1:0]    mac_rx_tdata,
  input  logic [KEEP_BITS-1:0]    mac_rx_tkeep,
  input  logic                    mac_rx_tlast,
  input  logic                    mac_rx_tuser,
  input  logic                    mac_rx_tvalid,
  output logic                    mac_rx_tready,

  input  logic                    svid_write,
  input  logic [CHANNEL_BITS-1:0] svid_write_channel,
  input  logic                    svid_write_valid,
  input  logic [11:0]             svid_write_vid,

  output logic                    beat_valid,
  output logic                    beat_first,
  output logic                    beat_last,
  output logic                    beat_error,
  output logic [DATA_BITS-1:0]    beat_data,
  output logic [KEEP_BITS-1:0]    beat_keep,

  output logic                    header_tpid_ok,
  output logic                    header_hit,
  output logic [CHANNEL_BITS-1:0] header_channel,
  output logic                    header_group,
  output logic [11:0]             header_vid
);

  localparam int GROUPS = (CHANNELS + 7) / 8;

  // ====================================================================
  // Port register
  // ====================================================================

  logic ready_q;
  logic accept;
  logic in_frame;
  logic beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= slice_ready;
    end
  end

  assign mac_rx_tready = ready_q;
  assign accept        = mac_rx_tvalid & ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        in_frame <= ~mac_rx_tlast;
      end
    end
  end

  pe_clock_gate u_beat_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first <= ~in_frame;
    beat_last  <= mac_rx_tlast;
    beat_error <= mac_rx_tuser;
    beat_data  <= mac_rx_tdata;
    beat_keep  <= mac_rx_tkeep;
  end

  // ====================================================================
  // S-VID table
  // ====================================================================

  logic [CHANNELS-1:0] entry_valid;
  logic [11:0]         entry_vid [CHANNELS];
  logic [7:0]          write_low;
  logic [15:0]         write_high;

  assign write_low  = {8{svid_write}} & (8'd1 << svid_write_channel[2:0]);
  assign write_high = 16'd1 << svid_write_channel[CHANNEL_BITS-1:3];

  for (genvar i = 0; i < CHANNELS; i++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = write_low[i % 8] & write_high[i / 8];

    pe_clock_gate u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic        valid_q;
    logic [11:0] vid_q;

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= svid_write_valid;
      end
    end

    always_ff @(posedge entry_clk) begin
      vid_q <= svid_write_vid;
    end

    assign entry_valid[i] = valid_q;
    assign entry_vid[i]   = vid_q;
  end

  // ====================================================================
  // Match stage 1: compare and group summaries
  // ====================================================================

  logic [11:0]         frame_vid;
  logic                frame_tpid_ok;
  logic [CHANNELS-1:0] match;
  logic [GROUPS-1:0]   group_hit;
  logic [2:0]          group_index [GROUPS];
  logic                compare_enable;

  assign frame_vid      = {beat_data[8*14 +: 4], beat_data[8*15 +: 8]};
  assign frame_tpid_ok  = (beat_data[8*12 +: 8] == S_TAG_TPID[15:8]) &
                          (beat_data[8*13 +: 8] == S_TAG_TPID[7:0]);
  assign compare_enable = beat_valid & beat_first;

  for (genvar i = 0; i < CHANNELS; i++) begin : g_match
    assign match[i] = entry_valid[i] & (entry_vid[i] == frame_vid);
  end

  // Lowest channel of each group of eight
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_hit[g]   = 1'b0;
      group_index[g] = '0;
      for (int k = 7; k >= 0; k--) begin
        if (g * 8 + k < CHANNELS) begin
          if (match[g * 8 + k]) begin
            group_hit[g]   = 1'b1;
            group_index[g] = 3'(k);
          end
        end
      end
    end
  end

  logic              stage_valid;
  logic [GROUPS-1:0] stage_hit;
  logic [2:0]        stage_index [GROUPS];
  logic              stage_tpid_ok;
  logic              stage_group;
  logic [11:0]       stage_vid;
  logic              stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= compare_enable;
    end
  end

  pe_clock_gate u_stage_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (compare_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_hit     <= group_hit;
    stage_index   <= group_index;
    stage_tpid_ok <= frame_tpid_ok;
    stage_group   <= beat_data[0];
    stage_vid     <= frame_vid;
  end

  // ====================================================================
  // Match stage 2: first group with a hit
  // ====================================================================

  logic                    match_hit;
  logic [CHANNEL_BITS-1:0] match_channel;
  logic                    header_clk;

  always_comb begin
    match_hit     = 1'b0;
    match_channel = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (stage_hit[g]) begin
        match_hit     = 1'b1;
        match_channel = CHANNEL_BITS'(g * 8) + CHANNEL_BITS'(stage_index[g]);
      end
    end
  end

  pe_clock_gate u_header_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  // The header is held until the frame's first stored beat takes it,
  // which is never later than the next frame's header.
  always_ff @(posedge header_clk) begin
    if (!rst_n) begin
      header_tpid_ok <= 1'b0;
      header_hit     <= 1'b0;
      header_channel <= '0;
      header_group   <= 1'b0;
      header_vid     <= '0;
    end else begin
      header_tpid_ok <= stage_tpid_ok;
      header_hit     <= match_hit;
      header_channel <= match_channel;
      header_group   <= stage_group;
      header_vid     <= stage_vid;
    end
  end

endmodule
