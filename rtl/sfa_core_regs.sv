// Core side of the register crossings, event counters and history count
//
// Settings arrive from the ring as a held bus behind a toggle and are taken
// up whenever a new toggle comes out of the synchronizer. The counters go the
// other way in the same manner, copied again each time the ring acknowledges.
// While the ring's reset pin reads low or its domain is in reset (ring_up
// low), the core takes no settings and sends no counters.
// The restart flag and the history count give every snapshot its K.
module sfa_core_regs
  import sfa_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          ring_up,
  input  logic          scan_en,

  input  sfa_settings_t ring_settings,
  input  logic          settings_req,
  output logic          settings_ack,
  output logic          refresh_req,
  output sfa_settings_t settings,
  output logic          settings_valid,

  input  logic          snapshot_start,
  output logic [4:0]    history_count,
  output logic [6:0]    snapshot_index,

  input  logic          framing_error,
  input  logic          report_taken,
  input  logic          report_dropped,

  output sfa_counters_t counters,
  output logic          counters_req,
  output logic          counters_open,
  input  logic          counters_ack
);

  // Settings copy from the ring
  // The acknowledge follows the request in reset too, so the ring never
  // waits on this domain. A copy is only taken outside the reset and while
  // ring_up is high: the ring's request and bus are undefined until its own
  // reset has acted, and the toggle that its reset makes, which reaches the
  // core while ring_up is low, is not a copy. refresh_req asks the ring for
  // copies until one has been taken.
  logic settings_req_sync;
  logic settings_take;
  logic settings_clk;

  sfa_sync u_settings_req_sync (
    .clk (clk),
    .d   (settings_req),
    .q   (settings_req_sync)
  );

  always_ff @(posedge clk)
    settings_ack <= settings_req_sync;

  assign settings_take = settings_req_sync != settings_ack && !rst && ring_up;

  sfa_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_take || rst),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk)
    settings <= rst ? SETTINGS_RESET : ring_settings;

  always_ff @(posedge clk) begin
    if (rst) begin
      settings_valid <= 1'b0;
      refresh_req    <= 1'b1;
    end else if (settings_take) begin
      settings_valid <= 1'b1;
      refresh_req    <= 1'b0;
    end
  end

  // Restart flag and history count
  // A disabling copy wins over a snapshot start at the same edge, so the
  // next snapshot still restarts the history.
  logic       restart;
  logic [4:0] history;
  logic       history_clk;

  always_ff @(posedge clk)
    restart <= rst || (settings_take && (!ring_settings.enable || ring_settings.restart)) || (restart && !snapshot_start);

  assign history_count = restart ? 5'd0 : history;

  sfa_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (snapshot_start || rst),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (rst)
      history <= 5'd0;
    else if (history_count != 5'd31)
      history <= history_count + 5'd1;
    else
      history <= 5'd31;
  end

  // Event counters
  // The report and framing pulses are registered first to keep them off the
  // clock gate enables. Snapshots count at the start itself, so that the
  // snapshot index is the count before the increment.
  logic framing_event;
  logic taken_event;
  logic dropped_event;

  always_ff @(posedge clk) begin
    framing_event <= framing_error && !rst;
    taken_event   <= report_taken && !rst;
    dropped_event <= report_dropped && !rst;
  end

  logic [31:0] snapshots;
  logic [31:0] reports;
  logic [31:0] dropped;
  logic [31:0] framing_errors;
  logic        snapshots_clk;
  logic        reports_clk;
  logic        dropped_clk;
  logic        framing_clk;

  sfa_clock_gate u_snapshots_gate (
    .clk         (clk),
    .enable      (snapshot_start || rst),
    .test_enable (scan_en),
    .gated_clk   (snapshots_clk)
  );

  sfa_clock_gate u_reports_gate (
    .clk         (clk),
    .enable      (taken_event || rst),
    .test_enable (scan_en),
    .gated_clk   (reports_clk)
  );

  sfa_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (dropped_event || rst),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  sfa_clock_gate u_framing_gate (
    .clk         (clk),
    .enable      (framing_event || rst),
    .test_enable (scan_en),
    .gated_clk   (framing_clk)
  );

  // Bytes increment in parallel, each selected by the carry out of the bytes
  // below it, because a plain 32-bit increment maps to a chain that misses
  // the clock after placement.
  function automatic logic [31:0] increment(input logic [31:0] value);
    logic [3:0] carry;
    carry = {&value[23:0], &value[15:0], &value[7:0], 1'b1};
    for (int b = 0; b < 4; b++)
      increment[8 * b +: 8] = carry[b] ? value[8 * b +: 8] + 8'd1 : value[8 * b +: 8];
  endfunction

  always_ff @(posedge snapshots_clk)
    snapshots <= rst ? 32'd0 : increment(snapshots);

  always_ff @(posedge reports_clk)
    reports <= rst ? 32'd0 : increment(reports);

  always_ff @(posedge dropped_clk)
    dropped <= rst ? 32'd0 : increment(dropped);

  always_ff @(posedge framing_clk)
    framing_errors <= rst ? 32'd0 : increment(framing_errors);

  assign snapshot_index = snapshots[6:0];

  // Counter copy to the ring
  // The bus is loaded only at a toggle, where the acknowledge of the last
  // request has come out of the synchronizer, so the ring has taken the bus
  // and never takes it while it changes. It is loaded at a toggle that follows
  // a new acknowledge, and at the first toggle after ring_up rises, when the
  // ring's domain has just left its reset and holds no request still to take.
  // After the core's own reset the first toggle loads only if the acknowledge
  // has just changed; otherwise it is sent empty, and the load waits for its
  // acknowledge, since a toggle made before the reset may still be on its way
  // to the ring. counters_open falls in a reset and rises at the first load
  // after it. The ring takes a copy only while its two-flop copy of the flag
  // is high and takes the request through three flops, so a copy that it
  // takes after a core reset holds a bus loaded since the reset, unless it
  // was sent before the reset and was still crossing.
  logic counters_ack_sync;
  logic ack_seen;
  logic counters_toggle;
  logic counters_load;
  logic bus_clk;

  sfa_sync u_counters_ack_sync (
    .clk (clk),
    .d   (counters_ack),
    .q   (counters_ack_sync)
  );

  always_ff @(posedge clk)
    ack_seen <= ring_up ? counters_ack_sync : !counters_req;

  assign counters_toggle = counters_ack_sync == counters_req && !rst && ring_up;
  assign counters_load   = counters_toggle && counters_ack_sync != ack_seen;

  always_ff @(posedge clk) begin
    if (rst)
      counters_req <= 1'b0;
    else if (counters_toggle)
      counters_req <= !counters_req;
  end

  always_ff @(posedge clk)
    counters_open <= !rst && (counters_open || counters_load);

  sfa_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (counters_load),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk)
    counters <= '{
      snapshots:      snapshots,
      reports:        reports,
      dropped:        dropped,
      framing_errors: framing_errors
    };

endmodule
