// Shared sizes, header layout and routing functions of the ring stop
package ringstop_pkg;

  // flit and buffer sizes
  localparam int FLIT_W = 320;
  localparam int HEADER_W = 32;
  localparam int PAYLOAD_W = 256;
  localparam int CHECK_W = 32;
  localparam int SLICE_W = 64;
  localparam int SLICES = 5;
  localparam int BUFFER_DEPTH = 64;
  localparam int POINTER_W = 6;
  localparam int STOPS = 12;
  localparam int VCS = 3;
  localparam int AGE_W = 10;
  localparam int AGE_MAX = 1023;

  // virtual channels
  localparam logic [1:0] VC_REQUEST = 2'd0;
  localparam logic [1:0] VC_SNOOP = 2'd1;
  localparam logic [1:0] VC_DATA = 2'd2;

  // agents
  localparam logic [1:0] AGENT_CORE = 2'd0;
  localparam logic [1:0] AGENT_LLC = 2'd1;
  localparam logic [1:0] AGENT_CONFIG = 2'd2;

  // switch inputs
  localparam int INPUTS = 6;
  localparam int INPUT_CW0 = 0;
  localparam int INPUT_CW1 = 1;
  localparam int INPUT_CCW0 = 2;
  localparam int INPUT_CCW1 = 3;
  localparam int INPUT_CORE = 4;
  localparam int INPUT_LLC = 5;

  // switch outputs, and the configuration unit behind the core output register
  localparam int OUTPUTS = 6;
  localparam logic [2:0] TARGET_CW0 = 3'd0;
  localparam logic [2:0] TARGET_CW1 = 3'd1;
  localparam logic [2:0] TARGET_CCW0 = 3'd2;
  localparam logic [2:0] TARGET_CCW1 = 3'd3;
  localparam logic [2:0] TARGET_CORE = 3'd4;
  localparam logic [2:0] TARGET_LLC = 3'd5;
  localparam logic [2:0] TARGET_CONFIG = 3'd6;

  // flow control defaults
  localparam int INJECT_POOL = 3;
  localparam int AGENT_CREDITS = 4;
  localparam int STARVE_WAIT = 16;
  localparam int STARVE_QUIET = 64;
  localparam logic [5:0] RESERVE_REQUEST_RESET = 6'd20;
  localparam logic [5:0] RESERVE_SNOOP_RESET = 6'd20;
  localparam logic [5:0] RESERVE_DATA_RESET = 6'd24;
  localparam logic [5:0] BUBBLE_RESET = 6'd4;

  typedef struct packed {
    logic [5:0] opcode;
    logic [9:0] stamp;
    logic eject;
    logic last;
    logic [1:0] vc;
    logic [1:0] source_agent;
    logic [3:0] source_stop;
    logic [1:0] dest_agent;
    logic [3:0] dest_stop;
  } header_t;

  // what the allocator sees of one VC head
  typedef struct packed {
    logic valid;
    logic [2:0] target;
    logic tail;
    logic [AGE_W-1:0] waited;
  } candidate_t;

  function automatic logic is_tail(header_t header);
    return header.vc == VC_DATA && header.last;
  endfunction

  function automatic logic [3:0] next_stop(logic [3:0] stop, logic clockwise);
    if (clockwise)
      return stop == 4'd11 ? 4'd0 : stop + 4'd1;
    else
      return stop == 4'd0 ? 4'd11 : stop - 4'd1;
  endfunction

  function automatic logic valid_destination(header_t header);
    return header.dest_stop < 4'd12 && header.dest_agent != 2'd3;
  endfunction

  function automatic logic [2:0] eject_target(logic [1:0] agent);
    case (agent)
      AGENT_CORE: return TARGET_CORE;
      AGENT_LLC: return TARGET_LLC;
      default: return TARGET_CONFIG;
    endcase
  endfunction

  // even parity of each payload byte
  function automatic logic [CHECK_W-1:0] check_bits(logic [PAYLOAD_W-1:0] payload);
    logic [CHECK_W-1:0] bits;
    for (int i = 0; i < CHECK_W; i++)
      bits[i] = ^payload[8*i +: 8];
    return bits;
  endfunction

  // Injection route: the shorter way round, distance 6 by destination parity,
  // lane by parity of destination plus source agent, then the fallbacks.
  function automatic logic [2:0] inject_target(header_t header, logic [3:0] stop,
                                               logic [1:0] source_agent, logic [3:0] lane_enable);
    logic [3:0] distance;
    logic clockwise;
    logic lane;
    logic [1:0] choice [4];

    if (!valid_destination(header))
      return TARGET_CONFIG;
    if (header.dest_stop == stop)
      return eject_target(header.dest_agent);

    distance = header.dest_stop >= stop ? header.dest_stop - stop : header.dest_stop + 4'd12 - stop;
    clockwise = distance < 4'd6 || (distance == 4'd6 && !header.dest_stop[0]);
    lane = header.dest_stop[0] ^ source_agent[0];

    choice[0] = {!clockwise, lane};
    choice[1] = {!clockwise, !lane};
    choice[2] = {clockwise, lane};
    choice[3] = {clockwise, !lane};
    for (int i = 0; i < 4; i++)
      if (lane_enable[choice[i]])
        return {1'b0, choice[i]};
    return {1'b0, choice[0]};
  endfunction

  // eject bit of a flit that leaves on a lane output
  function automatic logic eject_next(header_t header, logic [3:0] stop, logic [2:0] target);
    logic clockwise;
    clockwise = target == TARGET_CW0 || target == TARGET_CW1;
    return header.dest_stop == next_stop(stop, clockwise);
  endfunction

endpackage
