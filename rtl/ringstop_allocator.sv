// Separable allocator of the ring stop, one cycle from registered state into the grant register.
// Each input picks its oldest eligible VC head, and each output grants its oldest requester.
// Every pair of candidates is compared once, in parallel with eligibility, so the output stage is
// AND-OR logic on the input stage's one-hot picks and no waiting time is muxed on the grant path.
// Eligibility joins the tracker's room flags with the packet locks and starvation holds kept here.
module ringstop_allocator
  import ringstop_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // candidates
  input  candidate_t lane_candidate [4][VCS],
  input  candidate_t inject_candidate [2][VCS],
  input  candidate_t response_candidate,

  // room flags
  input  logic       room_tail [4][VCS],
  input  logic       room_transit [4][VCS],
  input  logic       room_inject [4][VCS],
  input  logic       agent_room [2][VCS],
  input  logic       config_room,

  // credit state for the starvation holds
  input  logic [VCS-1:0] credit_returned [4],
  input  logic       lower_pending [4][VCS],
  input  logic       lower_short [4][VCS],

  // grants to the sources, one bit per VC
  output logic [VCS-1:0] lane_grant [4],
  output logic [VCS-1:0] inject_grant [2],
  output logic       response_grant,

  // grants per output, to the tracker
  output logic       out_grant_valid [OUTPUTS],
  output logic [1:0] out_grant_vc [OUTPUTS],
  output logic       out_grant_config,

  // grant register, to the switch
  output logic       grant_reg_valid [OUTPUTS],
  output logic [2:0] grant_reg_source [OUTPUTS],
  output logic       grant_reg_config
);

  localparam int LANES = 4;
  localparam int SLOTS = 4;
  localparam int RESPONSE_SLOT = 3;
  localparam int CORE_OUTPUT = 4;
  localparam logic [2:0] SOURCE_RESPONSE = 3'd6;
  localparam int COUNT_W = $clog2(STARVE_WAIT > STARVE_QUIET ? STARVE_WAIT : STARVE_QUIET);
  localparam logic [COUNT_W-1:0] WAIT_LAST = COUNT_W'(STARVE_WAIT - 1);
  localparam logic [COUNT_W-1:0] QUIET_LAST = COUNT_W'(STARVE_QUIET - 1);

  candidate_t candidate [INPUTS][SLOTS];
  logic [OUTPUTS-1:0] slot_output [INPUTS][SLOTS];
  logic slot_config [INPUTS][SLOTS];
  logic eligible [INPUTS][SLOTS];
  logic slot_older [INPUTS][SLOTS][SLOTS];
  logic pick [INPUTS][SLOTS];

  logic cross_older [INPUTS][SLOTS][INPUTS][SLOTS];
  logic rival [INPUTS][SLOTS][INPUTS][SLOTS];
  logic beaten [INPUTS][SLOTS];
  logic win [INPUTS][SLOTS];

  logic out_grant_tail [OUTPUTS];
  logic [2:0] out_grant_source [OUTPUTS];

  logic lock_valid [OUTPUTS];
  logic [2:0] lock_source [OUTPUTS];

  logic hold [LANES][VCS];
  logic [COUNT_W-1:0] starve_count [LANES][VCS];
  logic inject_waiting [LANES][VCS];
  logic inject_starving [LANES][VCS];
  logic inject_head_granted [LANES][VCS];
  logic starve_waiting [LANES][VCS];
  logic starving [LANES][VCS];

  function automatic logic [1:0] slot_vc(int slot);
    return slot == RESPONSE_SLOT ? VC_DATA : 2'(slot);
  endfunction

  function automatic logic [2:0] slot_source(int i, int slot);
    return i == INPUT_CORE && slot == RESPONSE_SLOT ? SOURCE_RESPONSE : 3'(i);
  endfunction

  // candidates by input and slot
  always_comb begin
    for (int i = 0; i < INPUTS; i++)
      for (int c = 0; c < SLOTS; c++)
        candidate[i][c] = '0;
    for (int i = 0; i < LANES; i++)
      for (int v = 0; v < VCS; v++)
        candidate[i][v] = lane_candidate[i][v];
    for (int v = 0; v < VCS; v++) begin
      candidate[INPUT_CORE][v] = inject_candidate[0][v];
      candidate[INPUT_LLC][v] = inject_candidate[1][v];
    end
    candidate[INPUT_CORE][RESPONSE_SLOT] = response_candidate;
  end

  // eligibility of every candidate
  always_comb begin
    logic [2:0] target;
    logic [1:0] vc;
    logic transit;
    logic tail;
    logic room;
    logic lock_open;

    for (int i = 0; i < INPUTS; i++) begin
      for (int c = 0; c < SLOTS; c++) begin
        target = candidate[i][c].target;
        vc = slot_vc(c);
        transit = i < LANES;
        tail = candidate[i][c].tail;

        for (int o = 0; o < OUTPUTS; o++)
          slot_output[i][c][o] = target == 3'(o) || (o == CORE_OUTPUT && target == TARGET_CONFIG);
        slot_config[i][c] = target == TARGET_CONFIG;

        room = 1'b0;
        for (int o = 0; o < LANES; o++) begin
          if (target == 3'(o)) begin
            if (tail)
              room = room_tail[o][vc];
            else if (transit)
              room = room_transit[o][vc] && !hold[o][vc];
            else
              room = room_inject[o][vc];
          end
        end
        if (target == TARGET_CORE)
          room = agent_room[0][vc];
        if (target == TARGET_LLC)
          room = agent_room[1][vc];
        if (target == TARGET_CONFIG)
          room = config_room;

        lock_open = 1'b1;
        for (int o = 0; o < OUTPUTS; o++)
          if (target == 3'(o) && vc == VC_DATA && lock_valid[o] && lock_source[o] != slot_source(i, c))
            lock_open = 1'b0;

        eligible[i][c] = candidate[i][c].valid && room && lock_open;
      end
    end
  end

  // waiting times of every pair, ties to the lower slot and then to the lower input
  always_comb begin
    for (int i = 0; i < INPUTS; i++)
      for (int c = 0; c < SLOTS; c++)
        for (int d = 0; d < SLOTS; d++)
          slot_older[i][c][d] = 1'b0;
    for (int i = 0; i < INPUTS; i++)
      for (int c = 0; c < SLOTS; c++)
        for (int d = c + 1; d < SLOTS; d++)
          slot_older[i][c][d] = candidate[i][c].waited >= candidate[i][d].waited;

    for (int i = 0; i < INPUTS; i++)
      for (int c = 0; c < SLOTS; c++)
        for (int j = 0; j < INPUTS; j++)
          for (int d = 0; d < SLOTS; d++)
            cross_older[i][c][j][d] = 1'b0;
    for (int i = 0; i < INPUTS; i++)
      for (int c = 0; c < SLOTS; c++)
        for (int j = i + 1; j < INPUTS; j++)
          for (int d = 0; d < SLOTS; d++)
            cross_older[i][c][j][d] = candidate[i][c].waited >= candidate[j][d].waited;
  end

  // input stage: oldest eligible slot
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      for (int c = 0; c < SLOTS; c++) begin
        pick[i][c] = eligible[i][c];
        for (int d = 0; d < c; d++)
          pick[i][c] = pick[i][c] && !(eligible[i][d] && slot_older[i][d][c]);
        for (int d = c + 1; d < SLOTS; d++)
          pick[i][c] = pick[i][c] && !(eligible[i][d] && !slot_older[i][c][d]);
      end
    end
  end

  // rival[j][d][i][c]: candidate (j, d) outranks (i, c) on their common output
  always_comb begin
    logic same_output;

    for (int i = 0; i < INPUTS; i++)
      for (int c = 0; c < SLOTS; c++)
        for (int j = 0; j < INPUTS; j++)
          for (int d = 0; d < SLOTS; d++) begin
            same_output = |(slot_output[i][c] & slot_output[j][d]);
            if (j < i)
              rival[j][d][i][c] = same_output && cross_older[j][d][i][c];
            else if (j > i)
              rival[j][d][i][c] = same_output && !cross_older[i][c][j][d];
            else
              rival[j][d][i][c] = 1'b0;
          end
  end

  // output stage: a pick wins unless another input's pick outranks it
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      for (int c = 0; c < SLOTS; c++) begin
        beaten[i][c] = 1'b0;
        for (int j = 0; j < INPUTS; j++)
          for (int d = 0; d < SLOTS; d++)
            beaten[i][c] = beaten[i][c] || (pick[j][d] && rival[j][d][i][c]);
        win[i][c] = pick[i][c] && !beaten[i][c];
      end
    end
  end

  // grants to the sources
  // The sources take the stage 2 result one-hot, so none of them decodes a VC number after it.
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      for (int i = 0; i < LANES; i++)
        lane_grant[i][v] = win[i][v];
      inject_grant[0][v] = win[INPUT_CORE][v];
      inject_grant[1][v] = win[INPUT_LLC][v];
    end
    response_grant = win[INPUT_CORE][RESPONSE_SLOT];
  end

  // grants per output
  // Any pick that requests an output wins it or loses to another pick, so the valid needs no stage 2.
  always_comb begin
    out_grant_config = 1'b0;
    for (int o = 0; o < OUTPUTS; o++) begin
      out_grant_valid[o] = 1'b0;
      out_grant_vc[o] = '0;
      out_grant_tail[o] = 1'b0;
      out_grant_source[o] = '0;
      for (int i = 0; i < INPUTS; i++) begin
        for (int c = 0; c < SLOTS; c++) begin
          if (pick[i][c] && slot_output[i][c][o])
            out_grant_valid[o] = 1'b1;
          if (win[i][c] && slot_output[i][c][o]) begin
            out_grant_vc[o] = out_grant_vc[o] | slot_vc(c);
            out_grant_tail[o] = out_grant_tail[o] | candidate[i][c].tail;
            out_grant_source[o] = out_grant_source[o] | slot_source(i, c);
          end
        end
      end
    end
    for (int i = 0; i < INPUTS; i++)
      for (int c = 0; c < SLOTS; c++)
        if (win[i][c] && slot_config[i][c])
          out_grant_config = 1'b1;
  end

  // grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        grant_reg_valid[o] <= 1'b0;
        grant_reg_source[o] <= '0;
      end
      grant_reg_config <= 1'b0;
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        grant_reg_valid[o] <= out_grant_valid[o];
        grant_reg_source[o] <= out_grant_source[o];
      end
      grant_reg_config <= out_grant_config;
    end
  end

  // packet locks on the data VC
  // A data flit for the configuration unit leaves through output 4 but never takes or frees its lock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        lock_valid[o] <= 1'b0;
        lock_source[o] <= '0;
      end
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        if (out_grant_valid[o] && out_grant_vc[o] == VC_DATA && !(o == CORE_OUTPUT && out_grant_config)) begin
          lock_valid[o] <= !out_grant_tail[o];
          lock_source[o] <= out_grant_source[o];
        end
      end
    end
  end

  // injection heads waiting for each lane output and VC
  always_comb begin
    for (int o = 0; o < LANES; o++) begin
      for (int v = 0; v < VCS; v++) begin
        inject_waiting[o][v] = 1'b0;
        inject_head_granted[o][v] = 1'b0;
        for (int i = INPUT_CORE; i <= INPUT_LLC; i++) begin
          for (int c = 0; c < SLOTS; c++) begin
            if (slot_vc(c) == 2'(v) && candidate[i][c].valid && !candidate[i][c].tail && candidate[i][c].target == 3'(o))
              inject_waiting[o][v] = 1'b1;
            if (slot_vc(c) == 2'(v) && win[i][c] && !candidate[i][c].tail && slot_output[i][c][o])
              inject_head_granted[o][v] = 1'b1;
          end
        end
        inject_starving[o][v] = inject_waiting[o][v] && !room_inject[o][v];
        starve_waiting[o][v] = inject_waiting[o][v] || lower_pending[o][v];
        starving[o][v] = inject_starving[o][v] || lower_short[o][v];
      end
    end
  end

  // starvation hold
  // After STARVE_WAIT cycles in which an injection head, or a lowering of the effective
  // reservation, is short of room, transit heads of that output and VC stand back until the head
  // is granted or nothing waits any more. Tails still pass because each of them closes a packet
  // that already holds the output. While held, the count runs only through cycles without a
  // returned credit, and STARVE_QUIET of them in a row end the hold: a downstream that returns
  // nothing for that long is stalled rather than slow, and a ring whose stops all hold at once
  // must not lock up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int o = 0; o < LANES; o++) begin
        for (int v = 0; v < VCS; v++) begin
          hold[o][v] <= 1'b0;
          starve_count[o][v] <= '0;
        end
      end
    end else begin
      for (int o = 0; o < LANES; o++) begin
        for (int v = 0; v < VCS; v++) begin
          if (hold[o][v]) begin
            if (inject_head_granted[o][v] || !starve_waiting[o][v] || (!credit_returned[o][v] && starve_count[o][v] == QUIET_LAST)) begin
              hold[o][v] <= 1'b0;
              starve_count[o][v] <= '0;
            end else if (credit_returned[o][v]) begin
              starve_count[o][v] <= '0;
            end else begin
              starve_count[o][v] <= starve_count[o][v] + 1'b1;
            end
          end else if (inject_head_granted[o][v] || !starve_waiting[o][v]) begin
            starve_count[o][v] <= '0;
          end else if (starving[o][v]) begin
            if (starve_count[o][v] == WAIT_LAST) begin
              hold[o][v] <= 1'b1;
              starve_count[o][v] <= '0;
            end else begin
              starve_count[o][v] <= starve_count[o][v] + 1'b1;
            end
          end
        end
      end
    end
  end

endmodule
