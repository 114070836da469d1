module pnrc_bin_tracker (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        pump_marker,
  output logic        marker,
  input  logic [11:0] class_code,
  input  logic [19:0] offset,
  input  logic [3:0]  wide,
  input  logic        herald_enable,
  input  logic        phase_locked,
  output logic [23:0] herald_word,
  output logic [7:0]  bin_sequence,
  output logic [23:0] delay,
  output logic [3:0]  delay_seen
);

  localparam int SLOTS = 5;

  logic [2:0]  next_slot;
  logic [5:0]  final_age;
  logic [3:0]  open_accept;
  logic        open_last;
  logic [3:0]  second_accept;
  logic        second_last;
  logic [5:0]  since_marker;
  logic [5:0]  current_since;

  logic [SLOTS-1:0] slot_live;
  logic [5:0]       slot_age [SLOTS];
  logic [7:0]       slot_sequence [SLOTS];
  logic [11:0]      slot_codes [SLOTS];
  logic [3:0]       slot_accept [SLOTS];
  logic [SLOTS-1:0] slot_last;

  logic [SLOTS-1:0] opening;
  logic [SLOTS-1:0] current_live;
  logic [SLOTS-1:0] current_last;
  logic [7:0]       current_sequence [SLOTS];
  logic [3:0]       current_accept [SLOTS];
  logic [11:0]      merged_codes [SLOTS];
  logic [5:0]       next_age [SLOTS];

  logic             closing;
  logic [7:0]       closing_sequence;
  logic [11:0]      closing_codes;
  logic [3:0]       hit;
  logic [1:0]       chosen;

  // pin register
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      marker <= 1'b0;
    end else begin
      marker <= pump_marker;
    end
  end

  // bin sequence and slot allocation
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      bin_sequence <= '0;
      next_slot <= '0;
    end else if (marker) begin
      bin_sequence <= bin_sequence + 8'd1;
      next_slot <= (next_slot == 3'(SLOTS - 1)) ? 3'd0 : next_slot + 3'd1;
    end
  end

  // window limits from the offsets, which do not move while heralds are enabled
  always_comb begin
    final_age = '0;
    for (int k = 0; k < 4; k++) begin
      open_accept[k] = (offset[5*k +: 5] == 5'd0);
      if (({1'b0, offset[5*k +: 5]} + 6'(wide[k])) > final_age) begin
        final_age = {1'b0, offset[5*k +: 5]} + 6'(wide[k]);
      end
    end
  end

  assign open_last = (final_age == '0);
  assign second_last = (final_age <= 6'd1);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      second_accept[k] = (offset[5*k +: 5] == 5'd1) || (wide[k] && (offset[5*k +: 5] == 5'd0));
    end
  end

  // a bin is open in its marker cycle before its slot is written, so the
  // slot's state is taken from the marker in that cycle
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      opening[i] = marker && (next_slot == 3'(i));
      current_live[i] = opening[i] || slot_live[i];
      current_last[i] = opening[i] ? open_last : (slot_live[i] && slot_last[i]);
      current_sequence[i] = opening[i] ? bin_sequence : slot_sequence[i];
      current_accept[i] = opening[i] ? open_accept : (slot_live[i] ? slot_accept[i] : 4'd0);
      for (int k = 0; k < 4; k++) begin
        merged_codes[i][3*k +: 3] = (opening[i] ? 3'd0 : slot_codes[i][3*k +: 3]) | (current_accept[i][k] ? class_code[3*k +: 3] : 3'd0);
      end
      next_age[i] = (slot_age[i] == 6'd63) ? 6'd63 : slot_age[i] + 6'd1;
    end
  end

  // slots
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      slot_live <= '0;
    end else begin
      slot_live <= current_live & ~current_last;
    end
  end

  // window flags for the next cycle, a bin opened now is one cycle old then
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_sequence[i] <= current_sequence[i];
      slot_codes[i] <= merged_codes[i];
      if (opening[i]) begin
        slot_age[i] <= 6'd1;
        slot_last[i] <= second_last;
        slot_accept[i] <= second_accept;
      end else begin
        slot_age[i] <= next_age[i];
        slot_last[i] <= (next_age[i] >= final_age);
        for (int k = 0; k < 4; k++) begin
          slot_accept[i][k] <= (next_age[i] == {1'b0, offset[5*k +: 5]}) || (wide[k] && (next_age[i] == ({1'b0, offset[5*k +: 5]} + 6'd1)));
        end
      end
    end
  end

  // decision
  always_comb begin
    closing = 1'b0;
    closing_sequence = '0;
    closing_codes = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (current_last[i]) begin
        closing = 1'b1;
        closing_sequence = closing_sequence | current_sequence[i];
        closing_codes = closing_codes | merged_codes[i];
      end
    end
  end

  always_comb begin
    chosen = '0;
    for (int k = 3; k >= 0; k--) begin
      hit[k] = (closing_codes[3*k +: 3] == 3'd2);
      if (hit[k]) begin
        chosen = 2'(k);
      end
    end
  end

  // herald register at the pins
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      herald_word <= '0;
    end else if (closing && herald_enable && phase_locked) begin
      herald_word <= {1'b1, closing_sequence, closing_codes, (hit != 4'd0), chosen};
    end else begin
      herald_word <= '0;
    end
  end

  // cycles from the latest marker to each channel's latest result
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      since_marker <= '0;
    end else if (marker) begin
      since_marker <= 6'd1;
    end else if (since_marker != 6'd63) begin
      since_marker <= since_marker + 6'd1;
    end
  end

  assign current_since = marker ? 6'd0 : since_marker;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      delay <= '0;
      delay_seen <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (class_code[3*k +: 3] != 3'd0) begin
          delay[6*k +: 6] <= current_since;
          delay_seen[k] <= 1'b1;
        end
      end
    end
  end

endmodule
