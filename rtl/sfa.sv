// Flatworm-SFA beamspace acquisition engine
module sfa
  import sfa_pkg::*;
#(
  parameter int N_HYP = 1
) (
  input  logic [23:0] snap_data,
  input  logic        snap_sos,
  input  logic        snap_valid,
  output logic        snap_ready,

  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets
  logic core_rst;
  logic core_ready_rst;
  logic ring_rst;
  logic ring_ready_rst;
  logic ring_released;

  sfa_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst),
    .ready_rst (core_ready_rst),
    .released  ()
  );

  sfa_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .rst       (ring_rst),
    .ready_rst (ring_ready_rst),
    .released  (ring_released)
  );

  // Each domain also samples the other domain's reset pin. A domain takes no
  // copy from the other while that pin reads low, so nothing that the other
  // domain held before its reset acted can cross, whichever pin is released
  // first.
  //
  // The core also waits for the ring domain's own reset to end (the last flop
  // of its reset synchronizer, on a two-flop sfa_sync of core_clk). That flop
  // falls one ring edge before the ring's reset toggles settings_req and
  // rises one ring edge or more before the ring sends its first copy, so the
  // toggle that the ring's reset makes always reaches the core while ring_up
  // is low, whatever the phase at which the pin was released. The counter
  // direction has a flag of its own (sfa_core_regs, counters_open), because
  // a core reset's edges are too close together for the ring's synchronizers
  // to keep them in order.
  logic ring_up;
  logic ring_pin_up;
  logic ring_live;
  logic core_up;

  sfa_sync u_ring_up_sync (
    .clk (core_clk),
    .d   (ring_rst_n),
    .q   (ring_pin_up)
  );

  sfa_sync u_ring_live_sync (
    .clk (core_clk),
    .d   (ring_released),
    .q   (ring_live)
  );

  assign ring_up = ring_pin_up && ring_live;

  sfa_sync u_core_up_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_up)
  );

  // Scan chains are stitched by the flow
  logic unused_scan;

  assign scan_out    = '0;
  assign unused_scan = ^scan_in;

  // Core settings and counters
  sfa_settings_t settings;
  logic          settings_valid;
  logic [4:0]    history_count;
  logic [6:0]    snapshot_index;
  logic          snapshot_start;
  logic          framing_error;
  logic          report_taken;
  logic          report_dropped;

  // Ingress
  logic        elem_valid;
  logic        elem_first;
  logic [23:0] elem_data;
  logic        elem_take;

  sfa_ingress u_ingress (
    .clk            (core_clk),
    .rst            (core_rst),
    .ready_rst      (core_ready_rst),
    .scan_en        (scan_en),
    .snap_data      (snap_data),
    .snap_sos       (snap_sos),
    .snap_valid     (snap_valid),
    .snap_ready     (snap_ready),
    .enable         (settings.enable),
    .settings_valid (settings_valid),
    .elem_valid     (elem_valid),
    .elem_first     (elem_first),
    .elem_data      (elem_data),
    .elem_take      (elem_take),
    .framing_error  (framing_error)
  );

  // Row pass
  logic        ct_free;
  logic        ct_claim;
  sfa_tag_t    claim_tag;
  logic        row_advance;
  logic        row_in_valid;
  logic [15:0] row_in_re;
  logic [15:0] row_in_im;
  logic [4:0]  row_schedule;
  logic [4:0]  row_in_phase;
  logic        row_out_valid;
  logic [15:0] row_out_re;
  logic [15:0] row_out_im;
  logic        unused_row_side;
  logic [4:0]  unused_row_phase;

  sfa_row_feed u_row_feed (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .elem_valid     (elem_valid),
    .elem_first     (elem_first),
    .elem_data      (elem_data),
    .elem_take      (elem_take),
    .settings       (settings),
    .history_count  (history_count),
    .snapshot_index (snapshot_index),
    .snapshot_start (snapshot_start),
    .ct_free        (ct_free),
    .ct_claim       (ct_claim),
    .claim_tag      (claim_tag),
    .fft_advance    (row_advance),
    .fft_in_valid   (row_in_valid),
    .fft_in_re      (row_in_re),
    .fft_in_im      (row_in_im),
    .fft_schedule   (row_schedule),
    .fft_in_phase   (row_in_phase),
    .fft_out_valid  (row_out_valid)
  );

  sfa_fft32 #(
    .SIDE_W (1)
  ) u_row_fft (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .advance     (row_advance),
    .in_valid    (row_in_valid),
    .in_re       (row_in_re),
    .in_im       (row_in_im),
    .in_schedule (row_schedule),
    .in_side     (1'b0),
    .in_phase    (row_in_phase),
    .out_valid   (row_out_valid),
    .out_re      (row_out_re),
    .out_im      (row_out_im),
    .out_side    (unused_row_side),
    .out_phase   (unused_row_phase)
  );

  // Corner turn and column pass
  logic        col_advance;
  logic        col_in_valid;
  logic [15:0] col_in_re;
  logic [15:0] col_in_im;
  logic [4:0]  col_schedule;
  logic [5:0]  col_in_side;
  logic [4:0]  col_in_phase;
  logic [5:0]  col_out_side;
  logic [4:0]  col_out_phase;
  sfa_tag_t    tag0;
  sfa_tag_t    tag1;
  logic        beam_valid;
  logic [15:0] beam_re;
  logic [15:0] beam_im;

  sfa_corner_turn u_corner_turn (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .ct_claim      (ct_claim),
    .claim_tag     (claim_tag),
    .ct_free       (ct_free),
    .row_out_valid (row_out_valid),
    .row_out_re    (row_out_re),
    .row_out_im    (row_out_im),
    .col_advance   (col_advance),
    .col_in_valid  (col_in_valid),
    .col_in_re     (col_in_re),
    .col_in_im     (col_in_im),
    .col_schedule  (col_schedule),
    .col_in_side   (col_in_side),
    .col_in_phase  (col_in_phase),
    .col_out_valid (beam_valid),
    .tag0          (tag0),
    .tag1          (tag1)
  );

  sfa_fft32 #(
    .SIDE_W (6)
  ) u_col_fft (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .advance     (col_advance),
    .in_valid    (col_in_valid),
    .in_re       (col_in_re),
    .in_im       (col_in_im),
    .in_schedule (col_schedule),
    .in_side     (col_in_side),
    .in_phase    (col_in_phase),
    .out_valid   (beam_valid),
    .out_re      (beam_re),
    .out_im      (beam_im),
    .out_side    (col_out_side),
    .out_phase   (col_out_phase)
  );

  // Beam history and correlator
  logic         win_valid;
  logic         win_buffer;
  logic [9:0]   win_index;
  logic [255:0] win_samples;
  logic         det_valid;
  logic [63:0]  det_data;

  sfa_history u_history (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .beam_valid  (beam_valid),
    .beam_buffer (col_out_side[5]),
    .beam_index  ({col_out_side[4:0], col_out_phase}),
    .beam_re     (beam_re),
    .beam_im     (beam_im),
    .tag0        (tag0),
    .tag1        (tag1),
    .win_valid   (win_valid),
    .win_buffer  (win_buffer),
    .win_index   (win_index),
    .win_samples (win_samples)
  );

  sfa_correlator #(
    .N_HYP (N_HYP)
  ) u_correlator (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .win_valid   (win_valid),
    .win_buffer  (win_buffer),
    .win_index   (win_index),
    .win_samples (win_samples),
    .tag0        (tag0),
    .tag1        (tag1),
    .det_valid   (det_valid),
    .det_data    (det_data)
  );

  // Report egress
  sfa_report u_report (
    .clk            (core_clk),
    .rst            (core_rst),
    .ready_rst      (core_ready_rst),
    .scan_en        (scan_en),
    .det_valid      (det_valid),
    .det_data       (det_data),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_ready      (rpt_ready),
    .report_taken   (report_taken),
    .report_dropped (report_dropped)
  );

  // Registers and crossings
  sfa_settings_t ring_settings;
  sfa_counters_t counters;
  logic          settings_req;
  logic          settings_ack;
  logic          refresh_req;
  logic          counters_req;
  logic          counters_open;
  logic          counters_ack;

  sfa_core_regs u_core_regs (
    .clk            (core_clk),
    .rst            (core_rst),
    .ring_up        (ring_up),
    .scan_en        (scan_en),
    .ring_settings  (ring_settings),
    .settings_req   (settings_req),
    .settings_ack   (settings_ack),
    .refresh_req    (refresh_req),
    .settings       (settings),
    .settings_valid (settings_valid),
    .snapshot_start (snapshot_start),
    .history_count  (history_count),
    .snapshot_index (snapshot_index),
    .framing_error  (framing_error),
    .report_taken   (report_taken),
    .report_dropped (report_dropped),
    .counters       (counters),
    .counters_req   (counters_req),
    .counters_open  (counters_open),
    .counters_ack   (counters_ack)
  );

  sfa_ring u_ring (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .ready_rst      (ring_ready_rst),
    .core_up        (core_up),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .settings       (ring_settings),
    .settings_req   (settings_req),
    .settings_ack   (settings_ack),
    .refresh_req    (refresh_req),
    .counters       (counters),
    .counters_req   (counters_req),
    .counters_open  (counters_open),
    .counters_ack   (counters_ack)
  );

endmodule
