// Write arbiter: round-robin over the four pool write streams
module write_arb (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             init_done,

  // partition streams
  input  logic [3:0]       pw_valid,
  output logic [3:0]       pw_ready,
  input  logic [3:0][1:0]  pw_kind,
  input  logic [3:0][5:0]  pw_member,
  input  logic [3:0][63:0] pw_data,

  // to page_mgr, member = {lane, local}
  output logic             wa_valid,
  input  logic             wa_ready,
  output logic [1:0]       wa_kind,
  output logic [7:0]       wa_member,
  output logic [63:0]      wa_data
);

  // One entry per lane. pw_ready is a register, so it is set only when the
  // entry will be empty after this cycle's push and pop. A lane then moves
  // at most one entry every second cycle, which is also the page manager's rate.
  logic [3:0][71:0] entry;
  logic [3:0]       full;
  logic [3:0]       push;
  logic [3:0]       pop;
  logic [1:0]       grant_lane;
  logic             grant_valid;
  logic [1:0]       last_lane;
  logic             load_output;

  assign push = pw_valid & pw_ready;
  assign load_output = !wa_valid || wa_ready;

  // Round-robin pick, starting after the last lane served
  always_comb begin
    grant_valid = 1'b0;
    grant_lane = last_lane;
    for (int step = 1; step <= 4; step++) begin
      if (!grant_valid && full[2'(last_lane + step)]) begin
        grant_valid = 1'b1;
        grant_lane = 2'(last_lane + step);
      end
    end
  end

  always_comb begin
    pop = '0;
    if (load_output && grant_valid) begin
      pop[grant_lane] = 1'b1;
    end
  end

  // Lane entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
      full <= '0;
      pw_ready <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (push[lane]) begin
          entry[lane] <= {pw_kind[lane], pw_member[lane], pw_data[lane]};
        end
        full[lane] <= push[lane] || (full[lane] && !pop[lane]);
        pw_ready[lane] <= init_done && !push[lane] && (!full[lane] || pop[lane]);
      end
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wa_valid <= 1'b0;
      wa_kind <= '0;
      wa_member <= '0;
      wa_data <= '0;
      last_lane <= 2'd3;
    end else if (load_output) begin
      wa_valid <= grant_valid;
      if (grant_valid) begin
        wa_kind <= entry[grant_lane][71:70];
        wa_member <= {grant_lane, entry[grant_lane][69:64]};
        wa_data <= entry[grant_lane][63:0];
        last_lane <= grant_lane;
      end
    end
  end

endmodule
