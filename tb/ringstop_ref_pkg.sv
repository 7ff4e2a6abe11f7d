// Reference model of the ring stop for the testbench scoreboard
package ringstop_ref_pkg;

  // sizes and defaults of the specification
  localparam int STOPS = 12;
  localparam int VCS = 3;
  localparam int LANES = 4;
  localparam int BUFFER_ENTRIES = 64;
  localparam int INJ_DEPTH = 1;
  localparam int INJECT_POOL = 3;
  localparam int AGENT_CREDITS = 4;
  localparam int STARVE_WAIT = 16;
  localparam int RESERVE_RESET [VCS] = '{20, 20, 24};
  localparam int BUBBLE_RESET = 4;
  localparam logic [3:0] LANE_ENABLE_RESET = 4'b1111;

  // classes
  localparam int VC_REQUEST = 0;
  localparam int VC_SNOOP = 1;
  localparam int VC_DATA = 2;

  // agents
  localparam int AGENT_CORE = 0;
  localparam int AGENT_LLC = 1;
  localparam int AGENT_CONFIG = 2;

  // switch inputs: lanes 0 to 3, then the agents
  localparam int INPUT_CORE = 4;
  localparam int INPUT_LLC = 5;

  // outputs: lanes 0 to 3 (cw0, cw1, ccw0, ccw1), ejection, configuration unit
  localparam int PORT_CORE = 4;
  localparam int PORT_LLC = 5;
  localparam int PORT_CONFIG = 6;

  // configuration registers
  localparam int REG_STOP_ID = 0;
  localparam int REG_VC_RESERVE = 1;
  localparam int REG_BUBBLE = 2;
  localparam int REG_LANE_ENABLE = 3;
  localparam int REG_ERROR = 4;
  localparam int OPCODE_READ = 0;
  localparam int OPCODE_WRITE = 1;
  localparam int STATUS_DONE = 0;
  localparam int STATUS_REFUSED = 1;

  typedef logic [319:0] flit_t;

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

  typedef struct {
    int reserve [VCS];
    int bubble;
    logic [3:0] lane_enable;
    logic [1:0] error;
  } config_t;

  typedef struct {
    bit respond;
    int status;
    int number;
    logic [31:0] value;
  } reply_t;

  // flit fields
  function automatic header_t header_of(flit_t flit);
    return header_t'(flit[31:0]);
  endfunction

  function automatic flit_t with_header(flit_t flit, header_t header);
    flit_t result;
    result = flit;
    result[31:0] = header;
    return result;
  endfunction

  function automatic logic [255:0] payload_of(flit_t flit);
    return flit[287:32];
  endfunction

  // check bit i is the even parity of payload byte i
  function automatic logic [31:0] check_code(logic [255:0] payload);
    /* verilator no_inline_task */
    logic [31:0] code;
    for (int i = 0; i < 32; i++)
      code[i] = ^payload[8*i +: 8];
    return code;
  endfunction

  function automatic flit_t with_check(flit_t flit);
    /* verilator no_inline_task */
    flit_t result;
    result = flit;
    result[319:288] = check_code(flit[287:32]);
    return result;
  endfunction

  function automatic bit check_ok(flit_t flit);
    /* verilator no_inline_task */
    return flit[319:288] == check_code(flit[287:32]);
  endfunction

  function automatic bit is_tail(header_t header);
    return header.vc == 2'(VC_DATA) && header.last;
  endfunction

  // ring geometry
  function automatic bit port_clockwise(int port);
    return port < 2;
  endfunction

  function automatic int next_stop(int stop, bit clockwise);
    return clockwise ? (stop + 1) % STOPS : (stop + STOPS - 1) % STOPS;
  endfunction

  function automatic bit valid_destination(header_t header);
    return header.dest_stop < STOPS && header.dest_agent != 2'd3;
  endfunction

  function automatic int eject_port(int agent);
    if (agent == AGENT_CORE)
      return PORT_CORE;
    if (agent == AGENT_LLC)
      return PORT_LLC;
    return PORT_CONFIG;
  endfunction

  // a flit on lane input `lane` leaves by its own lane unless it ejects here
  function automatic int transit_target(int lane, header_t header);
    return header.eject ? eject_port(header.dest_agent) : lane;
  endfunction

  // injection: shorter way round, distance 6 by destination parity, lane by
  // parity of destination plus source agent, then the fallbacks
  function automatic int inject_target(header_t header, int stop, int agent, logic [3:0] lane_enable);
    /* verilator no_inline_task */
    int distance;
    bit clockwise;
    int lane;
    int choice [4];
    if (!valid_destination(header))
      return PORT_CONFIG;
    if (header.dest_stop == stop)
      return eject_port(header.dest_agent);
    distance = (int'(header.dest_stop) - stop + STOPS) % STOPS;
    clockwise = distance < 6 || (distance == 6 && !header.dest_stop[0]);
    lane = header.dest_stop[0] ^ agent[0];
    choice[0] = (clockwise ? 0 : 2) + lane;
    choice[1] = (clockwise ? 0 : 2) + (1 - lane);
    choice[2] = (clockwise ? 2 : 0) + lane;
    choice[3] = (clockwise ? 2 : 0) + (1 - lane);
    for (int i = 0; i < 4; i++)
      if (lane_enable[choice[i]])
        return choice[i];
    return choice[0];
  endfunction

  // bit 15 of a flit leaving by `port`
  function automatic logic eject_bit(header_t header, int stop, int port);
    if (port >= LANES)
      return 1'b0;
    return header.dest_stop == next_stop(stop, port_clockwise(port));
  endfunction

  // the flit as it leaves the stop after arriving on a lane
  function automatic flit_t transit_flit(flit_t flit, int stop, int port);
    /* verilator no_inline_task */
    header_t header;
    header = header_of(flit);
    header.eject = eject_bit(header, stop, port);
    return with_header(flit, header);
  endfunction

  // the flit as it leaves the stop after injection by `agent` in cycle `now`
  function automatic flit_t injected_flit(flit_t flit, int stop, int agent, int now, int port);
    /* verilator no_inline_task */
    header_t header;
    header = header_of(flit);
    header.source_stop = 4'(stop);
    header.source_agent = 2'(agent);
    header.stamp = 10'(now);
    header.eject = eject_bit(header, stop, port);
    return with_header(flit, header);
  endfunction

  // configuration registers
  function automatic config_t config_reset();
    config_t settings;
    settings.reserve = RESERVE_RESET;
    settings.bubble = BUBBLE_RESET;
    settings.lane_enable = LANE_ENABLE_RESET;
    settings.error = 2'b00;
    return settings;
  endfunction

  function automatic bit write_allowed(config_t settings);
    /* verilator no_inline_task */
    int total;
    total = 0;
    if (settings.bubble < 4)
      return 0;
    for (int v = 0; v < VCS; v++) begin
      if (settings.bubble > settings.reserve[v])
        return 0;
      total += settings.reserve[v];
    end
    return total <= BUFFER_ENTRIES && settings.lane_enable != 4'b0000;
  endfunction

  function automatic logic [31:0] reserve_word(int reserve [VCS]);
    return {10'b0, 6'(reserve[2]), 2'b0, 6'(reserve[1]), 2'b0, 6'(reserve[0])};
  endfunction

  function automatic logic [31:0] register_value(config_t settings, int number, int stop);
    /* verilator no_inline_task */
    case (number)
      REG_STOP_ID: return 32'(stop);
      REG_VC_RESERVE: return reserve_word(settings.reserve);
      REG_BUBBLE: return 32'(settings.bubble);
      REG_LANE_ENABLE: return 32'(settings.lane_enable);
      REG_ERROR: return 32'(settings.error);
      default: return 32'b0;
    endcase
  endfunction

  // a flit taken by the configuration unit: update the registers, and say
  // whether and how it is answered
  function automatic reply_t config_take(inout config_t settings, input flit_t flit, input int stop);
    /* verilator no_inline_task */
    header_t header;
    reply_t reply;
    config_t after;
    int number;
    logic [31:0] data;
    header = header_of(flit);
    number = int'(flit[39:32]);
    data = flit[95:64];
    reply.respond = 0;
    reply.status = STATUS_DONE;
    reply.number = number;
    reply.value = 32'b0;

    // invalid destination or not a request: dropped without answer
    if (!valid_destination(header)) begin
      settings.error[1] = 1'b1;
      return reply;
    end
    if (header.vc != 2'(VC_REQUEST)) begin
      settings.error[0] = 1'b1;
      return reply;
    end
    reply.respond = 1;

    // refused requests
    if (!check_ok(flit) || header.opcode > 6'(OPCODE_WRITE) || number > REG_ERROR ||
        (header.opcode == 6'(OPCODE_WRITE) && number == REG_STOP_ID)) begin
      settings.error[0] = 1'b1;
      reply.status = STATUS_REFUSED;
      reply.value = register_value(settings, number, stop);
      return reply;
    end

    // writes
    if (header.opcode == 6'(OPCODE_WRITE)) begin
      after = settings;
      case (number)
        REG_VC_RESERVE: begin
          after.reserve[0] = int'(data[5:0]);
          after.reserve[1] = int'(data[13:8]);
          after.reserve[2] = int'(data[21:16]);
        end
        REG_BUBBLE: after.bubble = int'(data[5:0]);
        REG_LANE_ENABLE: after.lane_enable = data[3:0];
        REG_ERROR: after.error = settings.error & ~data[1:0];
        default: ;
      endcase
      if (number != REG_ERROR && !write_allowed(after)) begin
        settings.error[0] = 1'b1;
        reply.status = STATUS_REFUSED;
      end else begin
        settings = after;
      end
    end
    reply.value = register_value(settings, number, stop);
    return reply;
  endfunction

  // request flit of a configuration access, before the stop writes its header fields
  function automatic flit_t config_request(int stop, int opcode, int number, logic [31:0] data, logic [255:0] fill);
    /* verilator no_inline_task */
    header_t header;
    flit_t flit;
    header = '0;
    header.dest_stop = 4'(stop);
    header.dest_agent = 2'(AGENT_CONFIG);
    header.vc = 2'(VC_REQUEST);
    header.last = 1'b1;
    header.opcode = 6'(opcode);
    flit = '0;
    flit[287:32] = fill;
    flit[39:32] = 8'(number);
    flit[95:64] = data;
    flit[31:0] = header;
    return with_check(flit);
  endfunction

  // response flit as built by the stop, stamp and bit 15 aside
  function automatic flit_t config_response(header_t request, int stop, reply_t reply, bit last);
    /* verilator no_inline_task */
    header_t header;
    flit_t flit;
    header = '0;
    header.dest_stop = request.source_stop;
    header.dest_agent = request.source_agent;
    header.source_stop = 4'(stop);
    header.source_agent = 2'(AGENT_CONFIG);
    header.vc = 2'(VC_DATA);
    header.last = last;
    header.opcode = request.opcode;
    flit = '0;
    flit[31:0] = header;
    if (!last) begin
      flit[39:32] = 8'(reply.number);
      flit[47:40] = 8'(reply.status);
      flit[95:64] = reply.value;
    end
    return with_check(flit);
  endfunction

  // flow control: room an agent may use for class v in its injection queue
  function automatic int agent_room(int occupancy [VCS], int v);
    /* verilator no_inline_task */
    int pool;
    pool = 0;
    for (int u = 0; u < VCS; u++)
      pool += occupancy[u] > INJ_DEPTH ? occupancy[u] - INJ_DEPTH : 0;
    return (occupancy[v] < INJ_DEPTH ? INJ_DEPTH - occupancy[v] : 0) + INJECT_POOL - pool;
  endfunction

  // reserved room of a lane buffer as its sender counts it
  function automatic int reserved_room(int reserve, int occupancy);
    return reserve > occupancy ? reserve - occupancy : 0;
  endfunction

  // room a flit needs downstream: injected head BUBBLE, transit head 2, tail 1
  function automatic int room_needed(header_t header, bit injected, int bubble);
    if (is_tail(header))
      return 1;
    return injected ? bubble : 2;
  endfunction

endpackage
