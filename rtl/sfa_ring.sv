// Register ring node of the block, on ring_clk
//
// Every flit passes through two registers, so it leaves exactly two cycles
// after it arrived. Frames addressed to this node are decoded in the first
// stage, where reads swap in the register value and writes update the
// settings registers. The node also sends the settings to the core through a
// held bus and a toggle, and keeps its own copy of the core's counters.
module sfa_ring
  import sfa_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          ready_rst,
  input  logic          core_up,
  input  logic          scan_en,

  input  logic [15:0]   ring_in_data,
  input  logic          ring_in_valid,
  output logic [15:0]   ring_out_data,
  output logic          ring_out_valid,

  output sfa_settings_t settings,
  output logic          settings_req,
  input  logic          settings_ack,
  input  logic          refresh_req,

  input  sfa_counters_t counters,
  input  logic          counters_req,
  input  logic          counters_open,
  output logic          counters_ack
);

  // Flit position in the current run
  // A run cut by the reset is ignored to its end, because its header may
  // have been dropped.
  logic [1:0] run_length;

  always_ff @(posedge clk) begin
    if (!ring_in_valid)
      run_length <= 2'd0;
    else if (rst)
      run_length <= 2'd3;
    else if (run_length != 2'd3)
      run_length <= run_length + 2'd1;
  end

  // First stage
  logic [15:0] flit_data;
  logic [1:0]  flit_position;
  logic        flit_valid;

  always_ff @(posedge clk) begin
    flit_data     <= ring_in_data;
    flit_position <= run_length;
    flit_valid    <= ring_in_valid && !rst;
  end

  logic header_flit;
  logic high_flit;
  logic low_flit;

  assign header_flit = flit_valid && flit_position == 2'd0;
  assign high_flit   = flit_valid && flit_position == 2'd1;
  assign low_flit    = flit_valid && flit_position == 2'd2;

  // Register read
  sfa_settings_t registers;
  sfa_counters_t copies;
  logic [31:0]   register_value;

  always_comb begin
    case (flit_data[7:0])
      REG_ENABLE:         register_value = {31'd0, registers.enable};
      REG_PATTERN:        register_value = registers.pattern;
      REG_THRESHOLD:      register_value = {8'd0, registers.threshold};
      REG_BEAM_SHIFT:     register_value = {28'd0, registers.beam_shift};
      REG_METRIC_SHIFT:   register_value = {29'd0, registers.metric_shift};
      REG_ROW_SCHEDULE:   register_value = {27'd0, registers.row_schedule};
      REG_COL_SCHEDULE:   register_value = {27'd0, registers.col_schedule};
      REG_SNAPSHOTS:      register_value = copies.snapshots;
      REG_REPORTS:        register_value = copies.reports;
      REG_DROPPED:        register_value = copies.dropped;
      REG_FRAMING_ERRORS: register_value = copies.framing_errors;
      default:            register_value = 32'd0;
    endcase
  end

  // Frame header
  // The read value is taken once, with the header, so both halves of a
  // counter come from the same copy.
  logic        frame_clk;
  logic        frame_read;
  logic        frame_write;
  logic [7:0]  frame_index;
  logic [31:0] read_value;

  sfa_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (header_flit),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_read  <= flit_data[14:8] == RING_NODE && !flit_data[15];
    frame_write <= flit_data[14:8] == RING_NODE && flit_data[15];
    frame_index <= flit_data[7:0];
    read_value  <= register_value;
  end

  // Write data, high half
  logic        high_clk;
  logic [15:0] write_high;

  sfa_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_flit && frame_write),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk)
    write_high <= flit_data;

  // Second stage
  always_ff @(posedge clk) begin
    ring_out_valid <= flit_valid && !ready_rst;

    if (high_flit && frame_read)
      ring_out_data <= read_value[31:16];
    else if (low_flit && frame_read)
      ring_out_data <= read_value[15:0];
    else
      ring_out_data <= flit_data;
  end

  // Register write strobes
  logic        write_take;
  logic [31:0] write_word;

  assign write_take = low_flit && frame_write;
  assign write_word = {write_high, flit_data};

  logic enable_clk;
  logic pattern_clk;
  logic threshold_clk;
  logic beam_shift_clk;
  logic metric_shift_clk;
  logic row_schedule_clk;
  logic col_schedule_clk;

  sfa_clock_gate u_enable_gate (
    .clk         (clk),
    .enable      ((write_take && frame_index == REG_ENABLE) || rst),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  sfa_clock_gate u_pattern_gate (
    .clk         (clk),
    .enable      ((write_take && frame_index == REG_PATTERN) || rst),
    .test_enable (scan_en),
    .gated_clk   (pattern_clk)
  );

  sfa_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      ((write_take && frame_index == REG_THRESHOLD) || rst),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  sfa_clock_gate u_beam_shift_gate (
    .clk         (clk),
    .enable      ((write_take && frame_index == REG_BEAM_SHIFT) || rst),
    .test_enable (scan_en),
    .gated_clk   (beam_shift_clk)
  );

  sfa_clock_gate u_metric_shift_gate (
    .clk         (clk),
    .enable      ((write_take && frame_index == REG_METRIC_SHIFT) || rst),
    .test_enable (scan_en),
    .gated_clk   (metric_shift_clk)
  );

  sfa_clock_gate u_row_schedule_gate (
    .clk         (clk),
    .enable      ((write_take && frame_index == REG_ROW_SCHEDULE) || rst),
    .test_enable (scan_en),
    .gated_clk   (row_schedule_clk)
  );

  sfa_clock_gate u_col_schedule_gate (
    .clk         (clk),
    .enable      ((write_take && frame_index == REG_COL_SCHEDULE) || rst),
    .test_enable (scan_en),
    .gated_clk   (col_schedule_clk)
  );

  // Settings registers
  logic        restart_request;
  logic        enable;
  logic [31:0] pattern;
  logic [23:0] threshold;
  logic [3:0]  beam_shift;
  logic [2:0]  metric_shift;
  logic [4:0]  row_schedule;
  logic [4:0]  col_schedule;

  always_ff @(posedge enable_clk)
    enable <= rst ? SETTINGS_RESET.enable : write_word[0];

  always_ff @(posedge pattern_clk)
    pattern <= rst ? SETTINGS_RESET.pattern : write_word;

  always_ff @(posedge threshold_clk)
    threshold <= rst ? SETTINGS_RESET.threshold : write_word[23:0];

  always_ff @(posedge beam_shift_clk)
    beam_shift <= rst ? SETTINGS_RESET.beam_shift : write_word[3:0];

  always_ff @(posedge metric_shift_clk)
    metric_shift <= rst ? SETTINGS_RESET.metric_shift : write_word[2:0];

  always_ff @(posedge row_schedule_clk)
    row_schedule <= rst ? SETTINGS_RESET.row_schedule : write_word[4:0];

  always_ff @(posedge col_schedule_clk)
    col_schedule <= rst ? SETTINGS_RESET.col_schedule : write_word[4:0];

  assign registers = '{
    restart:      restart_request,
    enable:       enable,
    pattern:      pattern,
    threshold:    threshold,
    beam_shift:   beam_shift,
    metric_shift: metric_shift,
    row_schedule: row_schedule,
    col_schedule: col_schedule
  };

  // Settings copy to the core
  // refresh_req stays high while the core has no copy, so a core reset that
  // is shorter than a ring cycle still brings a new copy.
  logic settings_ack_sync;
  logic refresh_sync;
  logic settings_written;
  logic settings_send;
  logic pending;
  logic settings_clk;

  sfa_sync u_settings_ack_sync (
    .clk (clk),
    .d   (settings_ack),
    .q   (settings_ack_sync)
  );

  sfa_sync u_refresh_sync (
    .clk (clk),
    .d   (refresh_req),
    .q   (refresh_sync)
  );

  assign settings_written = write_take && frame_index <= REG_COL_SCHEDULE;
  assign settings_send    = settings_ack_sync == settings_req && pending && !rst;

  // Restart request
  // A disable and re-enable can land in one copy, so the ring remembers that
  // the enable was cleared and sends that with the next copy, and the core
  // restarts the beam history.

  always_ff @(posedge clk) begin
    if (rst)
      restart_request <= 1'b1;
    else if (write_take && frame_index == REG_ENABLE && !write_word[0])
      restart_request <= 1'b1;
    else if (settings_send)
      restart_request <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending      <= 1'b1;
      settings_req <= 1'b0;
    end else begin
      pending <= (pending && !settings_send) || settings_written || refresh_sync;
      if (settings_send)
        settings_req <= !settings_req;
    end
  end

  sfa_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_send),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk)
    settings <= registers;

  // Counter copies from the core
  // The acknowledge follows the request in reset too, so the core never
  // waits on this domain. Copies are only taken outside the reset, while the
  // core's reset pin is high (core_up) and while the core's counters_open
  // flag is high. The flag falls at the core edge where the core's reset
  // makes its toggle and rises at the core's first load after it; it passes
  // two flops and the request three, so its change is seen no later than a
  // toggle made at the same core edge. After a core reset the ring thus takes
  // a copy sent before the reset, if one was crossing, and then only buses
  // loaded since the reset, also at power-up.
  logic counters_req_sync;
  logic counters_req_late;
  logic core_open;
  logic counters_take;
  logic copies_clk;

  sfa_sync u_counters_req_sync (
    .clk (clk),
    .d   (counters_req),
    .q   (counters_req_sync)
  );

  sfa_sync u_counters_open_sync (
    .clk (clk),
    .d   (counters_open),
    .q   (core_open)
  );

  always_ff @(posedge clk) begin
    counters_req_late <= counters_req_sync;
    counters_ack      <= counters_req_late;
  end

  assign counters_take = counters_req_late != counters_ack && !rst && core_up && core_open;

  sfa_clock_gate u_copies_gate (
    .clk         (clk),
    .enable      (counters_take || rst),
    .test_enable (scan_en),
    .gated_clk   (copies_clk)
  );

  always_ff @(posedge copies_clk)
    copies <= rst ? '0 : counters;

endmodule
