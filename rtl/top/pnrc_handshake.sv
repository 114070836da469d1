module pnrc_handshake (
  input  logic ctl_clk,
  input  logic core_clk,
  input  logic ctl_reset_n,
  input  logic core_reset_n,
  input  logic ctl_start,
  output logic ctl_done,
  input  logic core_busy,
  output logic core_request,
  input  logic core_complete
);

  // ctl_clk is core_clk divided by two with aligned rising edges, so the
  // toggles cross without synchronizers and every path between the sides is timed
  logic request_toggle;
  logic taken_toggle;
  logic complete_toggle;

  // ctl side
  always_ff @(posedge ctl_clk) begin
    if (!ctl_reset_n || !core_reset_n) begin
      request_toggle <= 1'b0;
    end else if (ctl_start) begin
      request_toggle <= ~request_toggle;
    end
  end

  assign ctl_done = (request_toggle == complete_toggle);

  // core side
  // a reset clears taken_toggle one core cycle before request_toggle, so a
  // request is taken only while neither reset is asserted, or that cycle would
  // see the last request again
  assign core_request = (request_toggle != taken_toggle) && !core_busy && ctl_reset_n && core_reset_n;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !ctl_reset_n) begin
      taken_toggle <= 1'b0;
      complete_toggle <= 1'b0;
    end else begin
      if (core_request) begin
        taken_toggle <= request_toggle;
      end
      if (core_complete) begin
        complete_toggle <= taken_toggle;
      end
    end
  end

endmodule
