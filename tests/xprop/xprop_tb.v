// Four-state reset testbench for the sfa netlist
`timescale 1ps/1ps

module xprop_tb;

  localparam integer CORE_HALF_LOW = 445;
  localparam integer CORE_HALF_HIGH = 444;
  localparam integer RING_HALF = 5000;
  localparam integer SETTLE_RING_CYCLES = 300;
  localparam integer LEAVE_EDGES = 4;
  localparam integer ENTER_EDGES = 4;
  localparam integer COPY_AGE = 100000;
  localparam integer RING_DELAY = 2;
  localparam [15:0] READ_HEADER = 16'h0110;
  localparam [15:0] FILLER = 16'h7E7E;

  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg [15:0] ring_in_data = 16'h0;
  reg ring_in_valid = 1'b0;

  wire snap_ready, rpt_valid, ring_out_valid;
  wire [63:0] rpt_data;
  wire [15:0] ring_out_data;
  wire [15:0] scan_out;

  sfa dut (
    .core_clk(core_clk), .ring_clk(ring_clk),
    .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n),
    .snap_data(24'h0), .snap_sos(1'b0), .snap_valid(1'b0), .snap_ready(snap_ready),
    .rpt_data(rpt_data), .rpt_valid(rpt_valid), .rpt_ready(1'b0),
    .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid),
    .scan_en(1'b0), .scan_in(16'h0), .scan_out(scan_out)
  );

  // Clocks: 889 ps and 10 ns with an offset between them
  integer ring_phase;

  always begin
    #CORE_HALF_LOW core_clk = 1'b1;
    #CORE_HALF_HIGH core_clk = 1'b0;
  end

  initial begin
    if (!$value$plusargs("ring_phase=%d", ring_phase)) ring_phase = 1300;
    #(ring_phase);
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // Failure stretches
  localparam integer SNAP_READY_UNKNOWN = 0;
  localparam integer RPT_VALID_UNKNOWN = 1;
  localparam integer RING_OUT_VALID_UNKNOWN = 2;
  localparam integer SNAP_READY_EARLY = 3;
  localparam integer READ_VALUE = 4;
  localparam integer READ_MISSING = 8;
  localparam integer STRETCHES = 12;

  reg [8*64-1:0] stretch_name [0:STRETCHES-1];
  reg [8*4-1:0] stretch_domain [0:STRETCHES-1];
  integer stretch_from [0:STRETCHES-1];
  integer stretch_to [0:STRETCHES-1];
  reg [8*32-1:0] stretch_phase [0:STRETCHES-1];
  reg [31:0] stretch_value [0:STRETCHES-1];

  function [8*16-1:0] counter_name(input integer index);
    case (index)
      0: counter_name = "SNAPSHOTS";
      1: counter_name = "REPORTS";
      2: counter_name = "DROPPED";
      default: counter_name = "FRAMING_ERRORS";
    endcase
  endfunction

  integer id;

  initial begin
    stretch_name[SNAP_READY_UNKNOWN] = "snap_ready unknown";
    stretch_name[RPT_VALID_UNKNOWN] = "rpt_valid unknown";
    stretch_name[RING_OUT_VALID_UNKNOWN] = "ring_out_valid unknown";
    stretch_name[SNAP_READY_EARLY] = "snap_ready not 0 before the ring left reset";
    for (id = 0; id < 4; id = id + 1) begin
      stretch_name[READ_VALUE + id] = {counter_name(id), " read not 0"};
      stretch_name[READ_MISSING + id] = {counter_name(id), " read not answered"};
    end
    for (id = 0; id < STRETCHES; id = id + 1) begin
      stretch_domain[id] = id == SNAP_READY_UNKNOWN || id == RPT_VALID_UNKNOWN ||
                           id == SNAP_READY_EARLY ? "core" : "ring";
      stretch_from[id] = -1;
    end
  end

  integer failures = 0;
  reg [8*32-1:0] phase;
  integer phase_index = 0;

  task mark(input integer id, input failed, input integer edge_index, input [31:0] value);
    begin
      if (failed) begin
        failures = failures + 1;
        if (stretch_from[id] < 0) begin
          stretch_from[id] = edge_index;
          stretch_phase[id] = phase;
          stretch_value[id] = value;
        end
        stretch_to[id] = edge_index;
      end else begin
        close(id);
      end
    end
  endtask

  task close(input integer id);
    begin
      if (stretch_from[id] >= 0 && id >= READ_VALUE && id < READ_MISSING)
        $display("XPROP FAIL %0s at %0s edges %0d to %0d, %0s, first %h", stretch_name[id],
                 stretch_domain[id], stretch_from[id], stretch_to[id], stretch_phase[id],
                 stretch_value[id]);
      else if (stretch_from[id] >= 0)
        $display("XPROP FAIL %0s at %0s edges %0d to %0d, %0s", stretch_name[id],
                 stretch_domain[id], stretch_from[id], stretch_to[id], stretch_phase[id]);
      stretch_from[id] = -1;
    end
  endtask

  // Edges since each pin was first sampled high. A domain is out of reset
  // from the third edge after that first edge (count 4).
  integer core_count = 0, ring_count = 0;
  integer core_edges = 0, ring_edges = 0;
  integer core_checked = 0, ring_checked = 0;
  reg ring_started = 1'b0;

  // The core clears its counters at the fourth edge that samples its pin low,
  // one edge after its synchronizer asserts the domain reset.
  integer core_low_count = 0;
  time core_entered = 0;

  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    core_count = core_rst_n === 1'b1 ? core_count + 1 : 0;
    core_low_count = core_rst_n === 1'b0 ? core_low_count + 1 : 0;
    if (core_low_count == ENTER_EDGES) core_entered = $time;
    if (core_count >= LEAVE_EDGES) begin
      core_checked = core_checked + 1;
      mark(SNAP_READY_UNKNOWN, snap_ready !== 1'b0 && snap_ready !== 1'b1, core_edges, 0);
      mark(RPT_VALID_UNKNOWN, rpt_valid !== 1'b0 && rpt_valid !== 1'b1, core_edges, 0);
      mark(SNAP_READY_EARLY, !ring_started && snap_ready !== 1'b0, core_edges, 0);
    end else begin
      close(SNAP_READY_UNKNOWN);
      close(RPT_VALID_UNKNOWN);
      close(SNAP_READY_EARLY);
    end
  end

  // Counter reads, back to back from the start. The data flits carry a filler
  // that addresses another node, so a node that takes one for a header passes
  // it on, and a frame returned unchanged reads as nonzero.
  integer counter;

  initial begin
    forever begin
      for (counter = 0; counter < 4; counter = counter + 1) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = READ_HEADER + counter;
        @(negedge ring_clk) ring_in_data = FILLER;
        @(negedge ring_clk);
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 16'h0;
      end
    end
  end

  // Ring history by edge, deep enough to pair a header with its answer
  integer header_counter [0:7];
  time header_time [0:7];
  reg out_valid_seen [0:7];
  reg [15:0] out_data_seen [0:7];
  integer reads_checked = 0;
  integer phase_reads [0:2];
  integer slot;

  initial begin
    for (slot = 0; slot < 8; slot = slot + 1) header_counter[slot] = -1;
    for (slot = 0; slot < 3; slot = slot + 1) phase_reads[slot] = 0;
  end

  task judge_read(input integer header_edge);
    integer index, first;
    reg answered;
    reg [31:0] value;
    begin
      index = header_counter[header_edge % 8];
      first = header_edge + RING_DELAY;
      answered = out_valid_seen[first % 8] === 1'b1 &&
                 out_valid_seen[(first + 1) % 8] === 1'b1 &&
                 out_valid_seen[(first + 2) % 8] === 1'b1 &&
                 out_data_seen[first % 8] === READ_HEADER + index;
      value = {out_data_seen[(first + 1) % 8], out_data_seen[(first + 2) % 8]};

      // A header is owed an answer when the pin was high from the edge that
      // let the domain out of reset before it until the answer's last flit.
      if (ring_count >= LEAVE_EDGES + RING_DELAY + 2)
        mark(READ_MISSING + index, !answered, header_edge, 0);

      if (answered && header_time[header_edge % 8] >= core_entered + COPY_AGE) begin
        reads_checked = reads_checked + 1;
        phase_reads[phase_index] = phase_reads[phase_index] + 1;
        mark(READ_VALUE + index, value !== 32'h0, header_edge, value);
      end
    end
  endtask

  always @(posedge ring_clk) begin
    ring_edges = ring_edges + 1;
    ring_count = ring_rst_n === 1'b1 ? ring_count + 1 : 0;
    if (ring_count >= LEAVE_EDGES) begin
      ring_started = 1'b1;
      ring_checked = ring_checked + 1;
      mark(RING_OUT_VALID_UNKNOWN, ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1,
           ring_edges, 0);
    end else begin
      close(RING_OUT_VALID_UNKNOWN);
    end

    header_counter[ring_edges % 8] = -1;
    if (ring_in_valid && ring_in_data[15:2] == READ_HEADER[15:2]) begin
      header_counter[ring_edges % 8] = ring_in_data[1:0];
      header_time[ring_edges % 8] = $time;
    end
    out_valid_seen[ring_edges % 8] = ring_out_valid;
    out_data_seen[ring_edges % 8] = ring_out_data;
    if (ring_edges > RING_DELAY + 2 && header_counter[(ring_edges - RING_DELAY - 2) % 8] >= 0)
      judge_read(ring_edges - RING_DELAY - 2);
  end

  // Pins change at falling edges, so every rising edge samples them cleanly
  integer reset_cycles;

  task core_reset;
    begin
      @(negedge core_clk) core_rst_n = 1'b0;
      repeat (reset_cycles) @(posedge core_clk);
      @(negedge core_clk) core_rst_n = 1'b1;
    end
  endtask

  task ring_reset;
    begin
      @(negedge ring_clk) ring_rst_n = 1'b0;
      repeat (reset_cycles) @(posedge ring_clk);
      @(negedge ring_clk) ring_rst_n = 1'b1;
    end
  endtask

  task settle;
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
  endtask

  integer ring_release;

  reg [8*32-1:0] run_name;

  // Power-up in either order, then each domain alone. In the order "race"
  // the core pin is released as in "core", and the ring pin ring_release ps
  // after the last of the N rising edges of ring_clk that sample it low, so
  // that the ring's reset and the pin's rise reach the core within one
  // core_clk cycle of each other.
  reg [8*4-1:0] order;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 4;
    if (!$value$plusargs("order=%s", order)) order = "ring";
    if (!$value$plusargs("ring_release=%d", ring_release)) ring_release = -1;
    if (order != "ring" && order != "core" && order != "race") begin
      $display("XPROP FAIL reset %0d cycles: unknown order %0s", reset_cycles, order);
      $finish;
    end
    if (order == "race" && (ring_release < 0 || ring_release >= RING_HALF)) begin
      $display("XPROP FAIL reset %0d cycles, race: +ring_release=%0d is not 0 to %0d ps",
               reset_cycles, ring_release, RING_HALF - 1);
      $finish;
    end
    if (order == "race")
      $sformat(run_name, "ring %0d ps late", ring_release);
    else
      run_name = {order, " first"};
    phase = {"power-up, ", run_name};

    if (order == "ring") begin
      repeat (reset_cycles) @(posedge ring_clk);
      @(negedge ring_clk) ring_rst_n = 1'b1;
      repeat (5) @(posedge ring_clk);
      repeat (reset_cycles) @(posedge core_clk);
      @(negedge core_clk) core_rst_n = 1'b1;
    end else begin
      fork
        begin
          repeat (reset_cycles) @(posedge core_clk);
          @(negedge core_clk) core_rst_n = 1'b1;
        end
        begin
          repeat (reset_cycles) @(posedge ring_clk);
          if (order == "race")
            #(ring_release) ring_rst_n = 1'b1;
          else
            @(negedge ring_clk) ring_rst_n = 1'b1;
        end
      join
    end
    settle;

    phase = "after a core reset";
    phase_index = 1;
    core_reset;
    settle;

    phase = "after a ring reset";
    phase_index = 2;
    ring_reset;
    settle;

    for (id = 0; id < STRETCHES; id = id + 1) close(id);

    if (failures == 0 && core_checked > 3 * SETTLE_RING_CYCLES &&
        ring_checked > 2 * SETTLE_RING_CYCLES &&
        phase_reads[0] > 0 && phase_reads[1] > 0 && phase_reads[2] > 0)
      $display("XPROP PASS reset %0d cycles, %0s: %0d core and %0d ring edges, %0d reads checked",
               reset_cycles, run_name, core_checked, ring_checked, reads_checked);
    else
      $display("XPROP FAIL reset %0d cycles, %0s: %0d failed checks, %0d core and %0d ring edges, %0d reads (%0d, %0d, %0d by phase) checked",
               reset_cycles, run_name, failures, core_checked, ring_checked, reads_checked,
               phase_reads[0], phase_reads[1], phase_reads[2]);
    $finish;
  end

endmodule
