// Credit state of the ring stop's six outputs: downstream occupancy and effective reservation for
// each lane output and VC, agent credits per VC, and the configuration unit's single credit.
// Every room flag is a register whose next value is prepared both with and without a grant from
// registered counts, so the allocator's grant of this cycle only selects between the two. The
// counts themselves run one cycle behind and take the grant from a register, so the late grant
// loads only the flags and that register.
// The effective reservations step by one toward the configured ones only where the room allows it.
module ringstop_credit_tracker
  import ringstop_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // credit pulses
  input  logic [2:0] lane_credit_in [4],
  input  logic [2:0] agent_credit_in [2],
  input  logic       config_ready,

  // configuration
  input  logic [5:0] reserve [VCS],
  input  logic [5:0] bubble,

  // grants of this cycle
  input  logic       out_grant_valid [OUTPUTS],
  input  logic [1:0] out_grant_vc [OUTPUTS],
  input  logic       out_grant_config,

  // room flags
  output logic       room_tail [4][VCS],
  output logic       room_transit [4][VCS],
  output logic       room_inject [4][VCS],
  output logic       agent_room [2][VCS],
  output logic       config_room,

  // state for the starvation holds
  output logic [VCS-1:0] credit_returned [4],
  output logic       lower_pending [4][VCS],
  output logic       lower_short [4][VCS]
);

  localparam int LANES = 4;
  localparam int AGENTS = 2;
  localparam int CORE_OUTPUT = 4;
  localparam int COUNT_W = 7;
  localparam int ROOM_W = 8;
  localparam int AGENT_W = $clog2(AGENT_CREDITS + 2);
  localparam int FLIGHT = 3;
  localparam logic [VCS-1:0][5:0] RESERVE_RESET = {RESERVE_DATA_RESET, RESERVE_SNOOP_RESET, RESERVE_REQUEST_RESET};

  logic [VCS-1:0] lane_credit [LANES];
  logic [COUNT_W-1:0] occupancy_behind [LANES][VCS];
  logic [COUNT_W-1:0] occupancy [LANES][VCS];
  logic [5:0] reserve_effective [LANES][VCS];

  logic lower [LANES][VCS];
  logic lower_blocked [LANES][VCS];
  logic raise [LANES][VCS];
  logic step_down [LANES][VCS];
  logic step_up [LANES][VCS];

  logic grant_valid_q [OUTPUTS];
  logic [1:0] grant_vc_q [OUTPUTS];
  logic grant_config_q;
  logic lane_granted [LANES][VCS];
  logic lane_granted_q [LANES][VCS];
  logic tail_idle [LANES][VCS];
  logic tail_granted [LANES][VCS];
  logic transit_idle [LANES][VCS];
  logic transit_granted [LANES][VCS];
  logic inject_idle [LANES][VCS];
  logic inject_granted [LANES][VCS];

  logic [VCS-1:0] agent_credit [AGENTS];
  logic [AGENT_W-1:0] agent_count_behind [AGENTS][VCS];
  logic [AGENT_W-1:0] agent_count [AGENTS][VCS];
  logic agent_granted [AGENTS][VCS];
  logic agent_granted_q [AGENTS][VCS];
  logic [AGENT_W-1:0] agent_count_idle [AGENTS][VCS];
  logic [AGENT_W-1:0] agent_count_granted [AGENTS][VCS];

  logic config_granted;
  logic [FLIGHT-1:0] config_flight;

  // Threshold test of a room that may still move by one, picking among precomputed compares.
  function automatic logic room_at_least(logic signed [ROOM_W-1:0] margin, logic up, logic down);
    logic signed [ROOM_W-1:0] limit;
    limit = up ? -8'sd1 : (down ? 8'sd1 : 8'sd0);
    return margin >= limit;
  endfunction

  // Outcome selection by the grant, in AND-OR form. A mux would let synthesis share the comparators
  // behind it and move the late grant in front of them.
  function automatic logic select_flag(logic grant, logic granted, logic idle);
    return (grant && granted) || (!grant && idle);
  endfunction

  // registered grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        grant_valid_q[o] <= 1'b0;
        grant_vc_q[o] <= '0;
      end
      grant_config_q <= 1'b0;
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        grant_valid_q[o] <= out_grant_valid[o];
        grant_vc_q[o] <= out_grant_vc[o];
      end
      grant_config_q <= out_grant_config;
    end
  end

  // true counts: the lagging count plus last cycle's grant
  always_comb begin
    for (int o = 0; o < LANES; o++) begin
      for (int v = 0; v < VCS; v++) begin
        lane_granted_q[o][v] = grant_valid_q[o] && grant_vc_q[o] == 2'(v);
        occupancy[o][v] = occupancy_behind[o][v] + COUNT_W'(lane_granted_q[o][v]);
      end
    end
    for (int v = 0; v < VCS; v++) begin
      agent_granted_q[0][v] = grant_valid_q[CORE_OUTPUT] && !grant_config_q && grant_vc_q[CORE_OUTPUT] == 2'(v);
      agent_granted_q[1][v] = grant_valid_q[CORE_OUTPUT + 1] && grant_vc_q[CORE_OUTPUT + 1] == 2'(v);
    end
    for (int a = 0; a < AGENTS; a++)
      for (int v = 0; v < VCS; v++)
        agent_count[a][v] = agent_count_behind[a][v] - AGENT_W'(agent_granted_q[a][v]);
  end

  // reservation steps
  always_comb begin
    logic [ROOM_W-1:0] total;
    logic signed [ROOM_W-1:0] room_now;
    logic found;

    for (int o = 0; o < LANES; o++) begin
      total = '0;
      for (int v = 0; v < VCS; v++)
        total = total + ROOM_W'(reserve_effective[o][v]);

      for (int v = 0; v < VCS; v++) begin
        room_now = $signed(ROOM_W'(reserve_effective[o][v])) - $signed(ROOM_W'(occupancy[o][v]));
        lower[o][v] = reserve_effective[o][v] > reserve[v] && room_now >= $signed(ROOM_W'(bubble));
        lower_blocked[o][v] = reserve_effective[o][v] > reserve[v] && room_now < $signed(ROOM_W'(bubble));
        raise[o][v] = reserve_effective[o][v] < reserve[v] && total < ROOM_W'(BUFFER_DEPTH);
      end

      found = 1'b0;
      for (int v = 0; v < VCS; v++) begin
        step_down[o][v] = !found && lower[o][v];
        found = found || lower[o][v];
      end
      for (int v = 0; v < VCS; v++) begin
        step_up[o][v] = !found && raise[o][v];
        found = found || raise[o][v];
      end
    end
  end

  // next lane state for a grant and for none
  // The base room already counts this cycle's returned credit, and the step of the reservation
  // only shifts the threshold, so no adder sits behind the step decision.
  always_comb begin
    logic signed [ROOM_W-1:0] base;
    logic signed [ROOM_W-1:0] inject_margin;

    for (int o = 0; o < LANES; o++) begin
      for (int v = 0; v < VCS; v++) begin
        lane_granted[o][v] = out_grant_valid[o] && out_grant_vc[o] == 2'(v);

        base = $signed(ROOM_W'(reserve_effective[o][v])) - $signed(ROOM_W'(occupancy[o][v])) + $signed(ROOM_W'(lane_credit[o][v]));
        inject_margin = base - $signed(ROOM_W'(bubble));

        tail_idle[o][v] = room_at_least(base - 8'sd1, step_up[o][v], step_down[o][v]);
        tail_granted[o][v] = room_at_least(base - 8'sd2, step_up[o][v], step_down[o][v]);
        transit_idle[o][v] = room_at_least(base - 8'sd2, step_up[o][v], step_down[o][v]);
        transit_granted[o][v] = room_at_least(base - 8'sd3, step_up[o][v], step_down[o][v]);
        inject_idle[o][v] = room_at_least(inject_margin, step_up[o][v], step_down[o][v]);
        inject_granted[o][v] = room_at_least(inject_margin - 8'sd1, step_up[o][v], step_down[o][v]);
      end
    end
  end

  // lane state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int o = 0; o < LANES; o++) begin
        lane_credit[o] <= '0;
        for (int v = 0; v < VCS; v++) begin
          occupancy_behind[o][v] <= '0;
          reserve_effective[o][v] <= RESERVE_RESET[v];
          room_tail[o][v] <= 1'b1;
          room_transit[o][v] <= 1'b1;
          room_inject[o][v] <= 1'b1;
          lower_pending[o][v] <= 1'b0;
          lower_short[o][v] <= 1'b0;
        end
      end
    end else begin
      for (int o = 0; o < LANES; o++) begin
        lane_credit[o] <= lane_credit_in[o];
        for (int v = 0; v < VCS; v++) begin
          if (step_down[o][v])
            reserve_effective[o][v] <= reserve_effective[o][v] - 1'b1;
          else if (step_up[o][v])
            reserve_effective[o][v] <= reserve_effective[o][v] + 1'b1;

          occupancy_behind[o][v] <= occupancy[o][v] - COUNT_W'(lane_credit[o][v]);
          room_tail[o][v] <= select_flag(lane_granted[o][v], tail_granted[o][v], tail_idle[o][v]);
          room_transit[o][v] <= select_flag(lane_granted[o][v], transit_granted[o][v], transit_idle[o][v]);
          room_inject[o][v] <= select_flag(lane_granted[o][v], inject_granted[o][v], inject_idle[o][v]);
          lower_pending[o][v] <= reserve_effective[o][v] > reserve[v];
          lower_short[o][v] <= lower_blocked[o][v];
        end
      end
    end
  end

  // next agent credits for a grant and for none
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      agent_granted[0][v] = out_grant_valid[CORE_OUTPUT] && !out_grant_config && out_grant_vc[CORE_OUTPUT] == 2'(v);
      agent_granted[1][v] = out_grant_valid[CORE_OUTPUT + 1] && out_grant_vc[CORE_OUTPUT + 1] == 2'(v);
    end
    for (int a = 0; a < AGENTS; a++) begin
      for (int v = 0; v < VCS; v++) begin
        agent_count_idle[a][v] = agent_count[a][v] + AGENT_W'(agent_credit[a][v]);
        agent_count_granted[a][v] = agent_count[a][v] - AGENT_W'(!agent_credit[a][v]);
      end
    end
  end

  assign credit_returned = lane_credit;

  // agent credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int a = 0; a < AGENTS; a++) begin
        agent_credit[a] <= '0;
        for (int v = 0; v < VCS; v++) begin
          agent_count_behind[a][v] <= AGENT_W'(AGENT_CREDITS);
          agent_room[a][v] <= 1'b1;
        end
      end
    end else begin
      for (int a = 0; a < AGENTS; a++) begin
        agent_credit[a] <= agent_credit_in[a];
        for (int v = 0; v < VCS; v++) begin
          agent_count_behind[a][v] <= agent_count_idle[a][v];
          agent_room[a][v] <= select_flag(agent_granted[a][v], agent_count_granted[a][v] != '0, agent_count_idle[a][v] != '0);
        end
      end
    end
  end

  // configuration unit credit
  // A granted flit reaches the unit three cycles after AL, and its ready falls one cycle later.
  // Until then the flit is counted here, so the credit stays taken from the grant onward.
  assign config_granted = out_grant_valid[CORE_OUTPUT] && out_grant_config;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_flight <= '0;
      config_room <= 1'b1;
    end else begin
      config_flight <= {config_flight[FLIGHT-2:0], config_granted};
      config_room <= config_ready && !config_granted && config_flight == '0;
    end
  end

endmodule
