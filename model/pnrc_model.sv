package pnrc_model;

  import pnrc_pkg::*;

  typedef struct {
    int taps [8];
    int threshold;
    int shift_s;
    int shift_a;
    int lockout;
    int slope_weight [8];
    int amplitude_weight [8];
    int aoff;
    int ashift;
    int soff;
    int sshift;
  } chan_config_t;

  typedef struct {
    int   channel;
    int   edge_sample;
    bit   epoch;
    int   slope;
    int   amplitude;
    int   abin;
    int   sbin;
    int   photons;
  } result_t;

  typedef logic [ROW_W-1:0] template_t [4];

  function automatic int sign_extend(longint value, int width);
    longint mask;
    mask = (longint'(1) << width) - 1;
    value = value & mask;
    if (value[width-1])
      value = value - (longint'(1) << width);
    return int'(value);
  endfunction

  function automatic longint field(logic [ROW_W-1:0] row, int lsb, int width);
    return longint'((row >> lsb) & ((64'd1 << width) - 1));
  endfunction

  function automatic int sat16(int value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // arithmetic shift right of a signed value
  function automatic int shift_right(int value, int amount);
    return value >>> amount;
  endfunction

  // template rows
  function automatic chan_config_t decode(template_t rows);
    chan_config_t cfg;
    for (int i = 0; i < 8; i++) begin
      cfg.taps[i] = (i < TAPS) ? sign_extend(field(rows[0], COEF_W * i, COEF_W), COEF_W) : 0;
      cfg.slope_weight[i] = sign_extend(field(rows[1], WEIGHT_W * i, WEIGHT_W), WEIGHT_W);
      cfg.amplitude_weight[i] = sign_extend(field(rows[2], WEIGHT_W * i, WEIGHT_W), WEIGHT_W);
    end
    cfg.threshold = sign_extend(field(rows[3], T_THRESHOLD_LSB, FILTER_W), FILTER_W);
    cfg.shift_s = int'(field(rows[3], T_SHIFT_S_LSB, SHIFT_W));
    cfg.shift_a = int'(field(rows[3], T_SHIFT_A_LSB, SHIFT_W));
    cfg.lockout = int'(field(rows[3], T_LOCKOUT_LSB, LOCKOUT_W));
    cfg.aoff = sign_extend(field(rows[3], T_AOFF_LSB, OFFSET_W), OFFSET_W);
    cfg.ashift = int'(field(rows[3], T_ASHIFT_LSB, SHIFT_W));
    cfg.soff = sign_extend(field(rows[3], T_SOFF_LSB, OFFSET_W), OFFSET_W);
    cfg.sshift = int'(field(rows[3], T_SSHIFT_LSB, SHIFT_W));
    return cfg;
  endfunction

  function automatic template_t encode(chan_config_t cfg);
    template_t rows;
    for (int r = 0; r < 4; r++)
      rows[r] = '0;
    for (int i = 0; i < TAPS; i++)
      rows[0] |= ROW_W'(cfg.taps[i] & 'h3f) << (COEF_W * i);
    for (int j = 0; j < 8; j++) begin
      rows[1] |= ROW_W'(cfg.slope_weight[j] & 'hff) << (WEIGHT_W * j);
      rows[2] |= ROW_W'(cfg.amplitude_weight[j] & 'hff) << (WEIGHT_W * j);
    end
    rows[3] |= ROW_W'(cfg.threshold & 'h1ffff) << T_THRESHOLD_LSB;
    rows[3] |= ROW_W'(cfg.shift_s & 'hf) << T_SHIFT_S_LSB;
    rows[3] |= ROW_W'(cfg.shift_a & 'hf) << T_SHIFT_A_LSB;
    rows[3] |= ROW_W'(cfg.lockout & 'h3f) << T_LOCKOUT_LSB;
    rows[3] |= ROW_W'(cfg.aoff & 'hfff) << T_AOFF_LSB;
    rows[3] |= ROW_W'(cfg.ashift & 'hf) << T_ASHIFT_LSB;
    rows[3] |= ROW_W'(cfg.soff & 'hfff) << T_SOFF_LSB;
    rows[3] |= ROW_W'(cfg.sshift & 'hf) << T_SSHIFT_LSB;
    return rows;
  endfunction

  // feature steps
  function automatic int filter_output(const ref byte x [], input int n, input chan_config_t cfg);
    int sum;
    sum = 0;
    for (int i = 0; i < TAPS; i++)
      if (n - i >= 0)
        sum += cfg.taps[i] * int'(x[n - i]);
    return sign_extend(sum, FILTER_W);
  endfunction

  function automatic int lockout_length(chan_config_t cfg);
    return clamp(cfg.lockout, LOCKOUT_MIN, LOCKOUT_MAX);
  endfunction

  function automatic void fit(const ref byte x [], input int edge_sample, input chan_config_t cfg,
                              output int slope, output int amplitude);
    int s;
    int a;
    s = 0;
    a = 0;
    for (int j = 0; j < 8; j++) begin
      s += cfg.slope_weight[j] * int'(x[edge_sample - 4 + j]);
      a += cfg.amplitude_weight[j] * int'(x[edge_sample - 4 + j]);
    end
    slope = sat16(shift_right(sign_extend(s, FIT_W), cfg.shift_s));
    amplitude = sat16(shift_right(sign_extend(a, FIT_W), cfg.shift_a));
  endfunction

  function automatic int amplitude_bin(int amplitude, chan_config_t cfg);
    return clamp(shift_right(sign_extend(amplitude - cfg.aoff, 17), cfg.ashift), 0, 63);
  endfunction

  function automatic int slope_bin(int slope, chan_config_t cfg);
    return clamp(shift_right(sign_extend(slope - cfg.soff, 17), cfg.sshift), 0, 31);
  endfunction

  function automatic int photon_number(logic [63:0] boundary_row, int slope);
    int count;
    count = 0;
    for (int i = 0; i < 4; i++)
      if (sign_extend(longint'(boundary_row[16*i +: 16]), 16) <= slope)
        count++;
    return count;
  endfunction

  function automatic int histogram_row(int abin, int sbin);
    return abin * 4 + (sbin >> 3);
  endfunction

  function automatic int histogram_lane(int sbin);
    return sbin & 7;
  endfunction

  function automatic logic [23:0] herald(int sequence_number, int codes [4]);
    logic [23:0] word;
    int chosen;
    chosen = -1;
    for (int k = 3; k >= 0; k--)
      if (codes[k] == 2)
        chosen = k;
    word = '0;
    word[23] = 1'b1;
    word[22:15] = 8'(sequence_number);
    for (int k = 0; k < 4; k++)
      word[3 + 3 * k +: 3] = 3'(codes[k]);
    word[2] = (chosen >= 0);
    word[1:0] = (chosen >= 0) ? 2'(chosen) : 2'd0;
    return word;
  endfunction

  // samples of one lane, indexed from the first beat the bench drives
  class lane_stream;

    byte samples [];

    function new(int length);
      samples = new[length];
      foreach (samples[n])
        samples[n] = 0;
    endfunction

  endclass

  // edge_sample search over a lane's stream, resumable from any sample
  class lane_model;

    int channel;
    lane_stream stream;
    chan_config_t config_of_epoch [2];
    bit start_epoch;
    int switch_group [$];
    int next_sample;
    int armed_from;
    int locked_until;
    int previous;

    function new(int channel, lane_stream stream);
      this.channel = channel;
      this.stream = stream;
      restart(0);
    endfunction

    function lane_model copy();
      lane_model twin;
      twin = new(channel, stream);
      twin.config_of_epoch = config_of_epoch;
      twin.start_epoch = start_epoch;
      twin.switch_group = switch_group;
      twin.next_sample = next_sample;
      twin.armed_from = armed_from;
      twin.locked_until = locked_until;
      twin.previous = previous;
      return twin;
    endfunction

    function void restart(int first);
      next_sample = first;
      armed_from = first + TAPS + 8;
      locked_until = -1;
      previous = 0;
    endfunction

    function bit epoch_of_group(int group);
      bit epoch;
      epoch = start_epoch;
      foreach (switch_group[i])
        if (group >= switch_group[i])
          epoch = ~epoch;
      return epoch;
    endfunction

    function void advance(int last, ref result_t results [$]);
      for (int n = next_sample; n <= last; n++) begin
        chan_config_t cfg;
        int y;
        bit epoch;
        epoch = epoch_of_group(n / 4);
        cfg = config_of_epoch[epoch];
        y = filter_output(stream.samples, n, cfg);
        if (n >= armed_from && n > locked_until && previous < cfg.threshold && y >= cfg.threshold) begin
          result_t result;
          result.channel = channel;
          result.edge_sample = n;
          result.epoch = epoch;
          fit(stream.samples, n, cfg, result.slope, result.amplitude);
          result.abin = amplitude_bin(result.amplitude, cfg);
          result.sbin = slope_bin(result.slope, cfg);
          result.photons = -1;
          results.push_back(result);
          locked_until = n + lockout_length(cfg) - 1;
        end
        previous = y;
      end
      if (last + 1 > next_sample)
        next_sample = last + 1;
    endfunction

  endclass

endpackage
