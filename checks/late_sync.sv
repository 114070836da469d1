module pnrc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // run settings
  real         probability;
  int          late_cycles;
  int unsigned seed;
  string       name;

  function automatic void read_settings();
    if (!$value$plusargs("late_sync_probability=%f", probability))
      probability = 0.5;
    if (!$value$plusargs("late_sync_cycles=%d", late_cycles))
      late_cycles = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
  endfunction

  initial begin
    read_settings();
    name = $sformatf("%m");
  end

  longint changes [WIDTH];
  longint late [WIDTH];

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    int unsigned random_state;
    longint      edge_count = 0;
    logic        seen;

    // changes not yet taken, each held as twice its due edge plus its new value
    longint      pending [$];
    longint      last_due;

    // every bit draws from its own sequence, started at its first edge from the run's seed and the bit's
    // hierarchical name. The settings are read again there in case that edge comes before the initial block.
    function automatic void start();
      string name;
      read_settings();
      name = $sformatf("%m");
      random_state = seed * 32'h9E3779B1;
      for (int c = 0; c < name.len(); c++)
        random_state = random_state * 31 + name[c];
      last_due = 0;
      changes[i] = 0;
      late[i] = 0;
    endfunction

    // $urandom with a seed argument returns a function of the seed alone in some simulators and reseeds the
    // thread in others, so the state is chained through it and the run's seed decides the draws in both
    function automatic bit draw_late();
      random_state = $urandom(random_state);
      return real'(random_state) / 4294967296.0 < probability;
    endfunction

    // first stage
    always @(posedge clk) begin
      logic taken;
      longint due;
      if (edge_count == 0)
        start();
      taken = stage1[i];
      edge_count++;

      if ($isunknown(async_in[i]) || $isunknown(seen)) begin
        pending.delete();
        last_due = edge_count;
        taken = async_in[i];
      end else if (async_in[i] != seen) begin
        due = edge_count;
        changes[i]++;
        if (draw_late()) begin
          due += late_cycles;
          late[i]++;
        end

        // a change never overtakes one taken late before it
        if (due < last_due)
          due = last_due;
        last_due = due;
        pending.push_back(2 * due + longint'(async_in[i]));
      end
      seen = async_in[i];

      while (pending.size() > 0 && pending[0] / 2 <= edge_count) begin
        taken = pending[0][0];
        pending.delete(0);
      end

      stage1[i] <= taken;
    end
  end

  // second stage
  always @(posedge clk) begin
    stage2 <= stage1;
  end

  assign sync_out = stage2;

  final begin
    longint change_total;
    longint late_total;
    change_total = 0;
    late_total = 0;
    for (int i = 0; i < WIDTH; i++) begin
      change_total += changes[i];
      late_total += late[i];
    end
    $display("late_sync %s: width %0d, %0d changes, %0d taken late by %0d cycles, probability %0.3f", name, WIDTH,
             change_total, late_total, late_cycles, probability);
  end

endmodule
