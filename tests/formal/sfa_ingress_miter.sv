// Original ingress and a mutant of it on the same inputs
module sfa_ingress_miter (
  input  logic        rst,
  input  logic        ready_rst,
  input  logic        scan_en,
  input  logic [23:0] snap_data,
  input  logic        snap_sos,
  input  logic        snap_valid,
  input  logic        enable,
  input  logic        settings_valid,
  input  logic        elem_take
);

  // Clock
  // Every solver step is half a period, so that the latches of the clock
  // gates open and close as they do in the kit's cell.
  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // Copies
  logic        original_snap_ready;
  logic        original_elem_valid;
  logic        original_elem_first;
  logic [23:0] original_elem_data;
  logic        original_framing_error;

  sfa_ingress u_original (
    .clk            (clk),
    .rst            (rst),
    .ready_rst      (ready_rst),
    .scan_en        (scan_en),
    .snap_data      (snap_data),
    .snap_sos       (snap_sos),
    .snap_valid     (snap_valid),
    .snap_ready     (original_snap_ready),
    .enable         (enable),
    .settings_valid (settings_valid),
    .elem_valid     (original_elem_valid),
    .elem_first     (original_elem_first),
    .elem_data      (original_elem_data),
    .elem_take      (elem_take),
    .framing_error  (original_framing_error)
  );

  logic        mutant_snap_ready;
  logic        mutant_elem_valid;
  logic        mutant_elem_first;
  logic [23:0] mutant_elem_data;
  logic        mutant_framing_error;

  sfa_ingress_mutant u_mutant (
    .clk            (clk),
    .rst            (rst),
    .ready_rst      (ready_rst),
    .scan_en        (scan_en),
    .snap_data      (snap_data),
    .snap_sos       (snap_sos),
    .snap_valid     (snap_valid),
    .snap_ready     (mutant_snap_ready),
    .enable         (enable),
    .settings_valid (settings_valid),
    .elem_valid     (mutant_elem_valid),
    .elem_first     (mutant_elem_first),
    .elem_data      (mutant_elem_data),
    .elem_take      (elem_take),
    .framing_error  (mutant_framing_error)
  );

  // Outputs
  always_comb begin
    assert (mutant_snap_ready == original_snap_ready);
    assert (mutant_elem_valid == original_elem_valid);
    assert (mutant_elem_first == original_elem_first);
    assert (mutant_elem_data == original_elem_data);
    assert (mutant_framing_error == original_framing_error);
  end

endmodule
