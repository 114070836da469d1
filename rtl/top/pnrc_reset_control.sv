module pnrc_reset_control (
  input  logic core_clk,
  input  logic ctl_clk,
  input  logic core_rst_n,
  input  logic ctl_rst_n,
  output logic core_hold_n,
  output logic core_reset_n,
  output logic ctl_hold_n,
  output logic ctl_reset_n
);

  import pnrc_pkg::*;

  logic core_sync_n;
  logic ctl_sync_n;
  logic [CORE_RESET_DELAY-2:0] history;

  // core domain
  pnrc_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_sync_n)
  );

  assign core_hold_n = core_sync_n;

  // the slave stops accepting at once and the core domain follows when the
  // synchronized reset has been low for CORE_RESET_DELAY cycles, so an access
  // already accepted can complete
  // a history of samples rather than a counter gives the exact delay from any start state
  always_ff @(posedge core_clk) begin
    history <= {history[CORE_RESET_DELAY-3:0], core_sync_n};
    core_reset_n <= core_sync_n || (history != '0);
  end

  // ctl domain
  pnrc_reset_sync u_ctl_sync (
    .clk       (ctl_clk),
    .rst_in_n  (ctl_rst_n),
    .rst_out_n (ctl_sync_n)
  );

  assign ctl_hold_n = ctl_sync_n;

  // one cycle behind the hold, so the ready outputs are low before the slave is reset
  always_ff @(posedge ctl_clk) begin
    ctl_reset_n <= ctl_sync_n;
  end

endmodule
