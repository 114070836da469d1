module pnrc_switch_scheduler (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        switch_request,
  input  logic        marker,
  input  logic [19:0] offset,
  output logic [3:0]  cfg_switch,
  output logic        switch_busy,
  output logic        epoch,
  output logic [3:0]  cfg_valid
);

  import pnrc_pkg::*;

  logic       waiting;
  logic       counting;
  logic [4:0] count;
  logic [4:0] switch_delay [4];
  logic [4:0] last_switch_delay;
  logic [4:0] finish;
  logic [3:0] fire;

  // switch cycle after the marker, max(OFFSETk - SWITCH_LEAD, 1)
  always_comb begin
    last_switch_delay = 5'd1;
    for (int k = 0; k < 4; k++) begin
      if (offset[5*k +: 5] > 5'(SWITCH_LEAD + 1)) begin
        switch_delay[k] = offset[5*k +: 5] - 5'(SWITCH_LEAD);
      end else begin
        switch_delay[k] = 5'd1;
      end
      if (switch_delay[k] > last_switch_delay) begin
        last_switch_delay = switch_delay[k];
      end
    end
  end

  // the last old-epoch result is classified SWITCH_LEAD - 1 cycles after the
  // last channel's switch and counted in the histogram one cycle later
  always_ff @(posedge core_clk) begin
    finish <= last_switch_delay + 5'(SWITCH_LEAD);
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fire[k] = (waiting && marker && (switch_delay[k] == 5'd1)) || (counting && ((count + 5'd1) == switch_delay[k]));
    end
  end

  // count holds the cycles since the marker was registered
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      waiting <= 1'b0;
      counting <= 1'b0;
      count <= '0;
      cfg_switch <= '0;
      epoch <= 1'b0;
      cfg_valid <= '0;
    end else begin
      cfg_switch <= fire;
      if (switch_request) begin
        waiting <= 1'b1;
      end else if (waiting && marker) begin
        waiting <= 1'b0;
        counting <= 1'b1;
        count <= 5'd1;
      end else if (counting) begin
        count <= count + 5'd1;
        if (count == finish) begin
          counting <= 1'b0;
          epoch <= ~epoch;
          cfg_valid <= 4'hF;
        end
      end
    end
  end

  assign switch_busy = waiting || counting;

endmodule
