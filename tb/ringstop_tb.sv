`timescale 1ns/1ps
// Top-level testbench of the ring stop
module ringstop_tb;
  import ringstop_ref_pkg::*;

  localparam int unsigned RESPONSE_PACKET = 32'hffff_ffff;
  localparam int MAX_REPORTED = 30;
  localparam int SOURCE_RESPONSE = 6;

  typedef struct packed {
    logic [31:0] not_before;
    flit_t flit;
  } item_t;

  typedef struct {
    flit_t flit;
    int port;
    int source;
    int unsigned packet;
    int sent;
  } expect_t;

  typedef struct packed {
    logic [1:0] vc;
    logic [31:0] ready;
  } entry_t;

  typedef struct {
    flit_t head;
    int port;
    int other_port;
    int sent;
  } response_t;

  // run settings
  string test = "workload";
  int unsigned seed = 1;
  real period_ns = 1.0;
  int stop = 1;
  int watchdog = 30000;

  // clock, reset, straps and scan
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] stop_id;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // links by port number: lanes cw0, cw1, ccw0, ccw1, then core and LLC
  flit_t ring_in_flit [LANES];
  logic ring_in_valid [LANES];
  logic [2:0] ring_in_credit [LANES];
  flit_t ring_out_flit [LANES];
  logic ring_out_valid [LANES];
  logic [2:0] ring_out_credit [LANES];
  flit_t inject_flit [2];
  logic inject_valid [2];
  logic [2:0] inject_credit [2];
  flit_t eject_flit [2];
  logic eject_valid [2];
  logic [2:0] eject_credit [2];

  ringstop dut (
    .clk(clk),
    .rst_n(rst_n),
    .stop_id(stop_id),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ring_w_cw0_flit(ring_in_flit[0]),
    .ring_w_cw0_valid(ring_in_valid[0]),
    .ring_w_cw0_credit(ring_in_credit[0]),
    .ring_w_cw1_flit(ring_in_flit[1]),
    .ring_w_cw1_valid(ring_in_valid[1]),
    .ring_w_cw1_credit(ring_in_credit[1]),
    .ring_w_ccw0_flit(ring_out_flit[2]),
    .ring_w_ccw0_valid(ring_out_valid[2]),
    .ring_w_ccw0_credit(ring_out_credit[2]),
    .ring_w_ccw1_flit(ring_out_flit[3]),
    .ring_w_ccw1_valid(ring_out_valid[3]),
    .ring_w_ccw1_credit(ring_out_credit[3]),
    .ring_e_cw0_flit(ring_out_flit[0]),
    .ring_e_cw0_valid(ring_out_valid[0]),
    .ring_e_cw0_credit(ring_out_credit[0]),
    .ring_e_cw1_flit(ring_out_flit[1]),
    .ring_e_cw1_valid(ring_out_valid[1]),
    .ring_e_cw1_credit(ring_out_credit[1]),
    .ring_e_ccw0_flit(ring_in_flit[2]),
    .ring_e_ccw0_valid(ring_in_valid[2]),
    .ring_e_ccw0_credit(ring_in_credit[2]),
    .ring_e_ccw1_flit(ring_in_flit[3]),
    .ring_e_ccw1_valid(ring_in_valid[3]),
    .ring_e_ccw1_credit(ring_in_credit[3]),
    .core_inj_flit(inject_flit[0]),
    .core_inj_valid(inject_valid[0]),
    .core_inj_credit(inject_credit[0]),
    .core_ej_flit(eject_flit[0]),
    .core_ej_valid(eject_valid[0]),
    .core_ej_credit(eject_credit[0]),
    .llc_inj_flit(inject_flit[1]),
    .llc_inj_valid(inject_valid[1]),
    .llc_inj_credit(inject_credit[1]),
    .llc_ej_flit(eject_flit[1]),
    .llc_ej_valid(eject_valid[1]),
    .llc_ej_credit(eject_credit[1])
  );

  // Loop bounds held in variables, so that the compiler does not unroll
  // the port loops and copy the scoreboard into each of them.
  int lane_count = LANES;
  int vc_count = VCS;
  int agent_count = 2;
  int port_count = PORT_CONFIG;

  // cycle count, `now` of the cycle being driven (0 is the first cycle after reset)
  int cycle = 0;
  int ticks = 0;
  int reset_left = 4;
  int reset_edges = 0;
  bit active = 0;
  bit reset_garbage = 0;
  int errors = 0;

  // scoreboard
  expect_t expected [int unsigned];
  int unsigned order [int][$];
  int sent_at [int unsigned];
  int delivered_at [int unsigned];
  int unsigned open_packet [PORT_CONFIG];
  flit_t response_tail [PORT_CONFIG];
  response_t responses [$];
  int responses_open = 0;
  int unsigned next_tag = 2;
  int delivered = 0;
  int responses_seen = 0;
  int config_flits = 0;
  int lost_in_reset = 0;
  int latency_max [PORT_CONFIG];

  // configuration model and the bounds it gives the receivers
  config_t settings;
  reply_t last_reply;
  int res_bound [LANES][VCS];
  int bubble_bound;
  int bubble_target;
  int bubble_release_at;

  // upstream senders on the lane inputs
  int tx_occ [LANES][VCS];
  item_t lane_queue [int][$];
  bit lane_auto [LANES];
  int lane_offer [LANES];
  logic [2:0] lane_classes [LANES];
  int lane_eject_percent = 10;
  int lane_stamp_spread = 16;
  int lane_tail_wait_percent = 0;
  bit weighted_classes = 0;
  int lane_next_class [LANES];
  int lane_head_room [LANES];
  bit lane_data_open [LANES];
  bit lane_tail_due [LANES];
  flit_t lane_tail [LANES];

  // downstream receivers on the lane outputs
  entry_t rx_fifo [int][$];
  int rx_occ [LANES][VCS];
  int rx_peak [LANES][VCS];
  bit rx_hold [LANES][VCS];
  logic [2:0] rx_force [LANES];
  int rx_delay = 2;
  int rx_delay_span = 3;
  int rx_skip_percent [LANES];
  int rx_quiet [LANES];
  int rx_count [LANES];
  bit counting = 0;

  // agents: injection with the agent's count, ejection with credits
  int inj_occ [2][VCS];
  item_t inj_queue [int][$];
  bit inj_auto [2];
  int inj_offer [2];
  int inj_local_percent = 0;
  bit uniform_destinations = 0;
  int inj_next_class [2];
  logic [2:0] inj_classes [2];
  bit inj_data_open [2];
  bit inj_tail_due [2];
  flit_t inj_tail [2];
  int inj_route [2];
  logic [9:0] inj_stamp [2];
  int inj_short [2];
  int ej_occ [2][VCS];
  int unsigned ej_ready [int][$];
  bit ej_hold [2][VCS];
  int ej_delay = 1;
  int ej_delay_span = 3;
  logic [2:0] ej_force [2];

  // age arena: heads queued for one ejection port, with the port's credits returned a few at a time
  typedef struct {
    int unsigned tag;
    int input_number;
    int slot;
    int vc;
    int born;
    bit tail;
  } contender_t;

  contender_t arena [int][$];
  contender_t arena_flit [int unsigned];
  int unsigned departed [$];
  int arena_port = -1;

  // pin values for the next cycle
  flit_t drive_lane_flit [LANES];
  logic drive_lane_valid [LANES];
  logic [2:0] drive_rx_credit [LANES];
  flit_t drive_inj_flit [2];
  logic drive_inj_valid [2];
  logic [2:0] drive_ej_credit [2];

  // Arrays of queues are associative arrays with a computed key, because the
  // simulator loses pushes into fixed-size arrays of queues.
  function automatic int order_key(int source, int vc, int port);
    return (source * 4 + vc) * 8 + port;
  endfunction

  function automatic int queue_key(int unit, int vc);
    return unit * 4 + vc;
  endfunction

  // random numbers, independent of the simulator's seed
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [255:0] random_payload(int unsigned tag);
    logic [255:0] payload;
    for (int i = 0; i < 8; i++)
      payload[32*i +: 32] = random_word();
    payload[255:224] = tag;
    return payload;
  endfunction

  function automatic int unsigned new_tag();
    int unsigned tag;
    tag = next_tag;
    next_tag += 2;
    return tag;
  endfunction

  function automatic string port_name(int port);
    case (port)
      0: return "cw0";
      1: return "cw1";
      2: return "ccw0";
      3: return "ccw1";
      4: return "core";
      5: return "llc";
      default: return "config";
    endcase
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTED)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic string header_text(flit_t flit);
    header_t header;
    header = header_of(flit);
    return $sformatf("dest %0d.%0d src %0d.%0d vc %0d last %0d ej %0d stamp %0d op %0d",
                     header.dest_stop, header.dest_agent, header.source_stop, header.source_agent,
                     header.vc, header.last, header.eject, header.stamp, header.opcode);
  endfunction

  // flit builders
  function automatic flit_t ring_flit(int lane, int vc, bit eject, int dest_agent, int unsigned tag);
    header_t header;
    flit_t flit;
    bit clockwise;
    int hops;
    clockwise = port_clockwise(lane);
    header = '0;
    hops = 1 + random_below(5);
    if (eject)
      header.dest_stop = 4'(stop);
    else
      header.dest_stop = 4'(clockwise ? (stop + hops) % STOPS : (stop + STOPS - hops) % STOPS);
    header.dest_agent = 2'(dest_agent);
    hops = 1 + random_below(5);
    header.source_stop = 4'(clockwise ? (stop + STOPS - hops) % STOPS : (stop + hops) % STOPS);
    header.source_agent = 2'(random_below(2));
    header.vc = 2'(vc);
    header.last = vc != VC_DATA;
    header.eject = eject;
    header.stamp = 10'(cycle - random_below(lane_stamp_spread + 1));
    header.opcode = 6'(random_word());
    flit[287:32] = random_payload(tag);
    flit[31:0] = header;
    return with_check(flit);
  endfunction

  // the agent leaves garbage in the fields that the stop writes
  function automatic flit_t agent_flit(int vc, int dest_stop, int dest_agent, int unsigned tag);
    header_t header;
    flit_t flit;
    header = header_t'(random_word());
    header.dest_stop = 4'(dest_stop);
    header.dest_agent = 2'(dest_agent);
    header.vc = 2'(vc);
    header.last = vc != VC_DATA;
    flit[287:32] = random_payload(tag);
    flit[31:0] = header;
    return with_check(flit);
  endfunction

  function automatic flit_t tail_of(flit_t head);
    flit_t tail;
    header_t header;
    tail = head;
    tail[287:32] = random_payload(head[287:256] + 1);
    header = header_of(head);
    header.last = 1'b1;
    tail[31:0] = header;
    return with_check(tail);
  endfunction

  // a destination that injection by `agent` routes to `port` with every lane enabled
  function automatic int destination_for(int agent, int port);
    header_t header;
    header = '0;
    for (int hops = 1; hops < STOPS; hops++) begin
      header.dest_stop = 4'((stop + hops) % STOPS);
      if (inject_target(header, stop, agent, 4'b1111) == port)
        return int'(header.dest_stop);
    end
    return (stop + 1) % STOPS;
  endfunction

  // scoreboard
  function automatic void expect_flit(int source, flit_t flit, int port);
    expect_t entry;
    int unsigned tag;
    header_t header;
    tag = flit[287:256];
    header = header_of(flit);
    sent_at[tag] = cycle;
    if (port == PORT_CONFIG) begin
      config_arrival(flit);
      return;
    end
    entry.flit = flit;
    entry.port = port;
    entry.source = source;
    entry.packet = is_tail(header) ? tag - 1 : tag;
    entry.sent = cycle;
    expected[tag] = entry;
    order[order_key(source, header.vc, port)].push_back(tag);
  endfunction

  function automatic void packet_check(int port, header_t header, int unsigned packet);
    if (header.vc != 2'(VC_DATA))
      return;
    if (!header.last) begin
      if (open_packet[port] != 0)
        fail($sformatf("%s: data head of packet %0h inside packet %0h", port_name(port), packet, open_packet[port]));
      open_packet[port] = packet;
    end else begin
      if (open_packet[port] != packet)
        fail($sformatf("%s: data tail of packet %0h while packet %0h is open", port_name(port), packet, open_packet[port]));
      open_packet[port] = 0;
    end
  endfunction

  function automatic void response_arrival(int port, flit_t flit);
    header_t header;
    header_t want;
    response_t response;
    flit_t model;
    int waited;
    header = header_of(flit);
    if (!header.last) begin
      if (responses.size() == 0) begin
        fail($sformatf("%s: configuration response that no request asked for: %s", port_name(port), header_text(flit)));
        return;
      end
      response = responses.pop_front();
      if (port != response.port && port != response.other_port)
        fail($sformatf("configuration response at %s, expected at %s", port_name(port), port_name(response.port)));
      want = header_of(response.head);
      want.stamp = header.stamp;
      want.eject = eject_bit(want, stop, port);
      model = with_header(response.head, want);
      if (flit != model)
        fail($sformatf("%s: configuration response %s payload %h, expected %s payload %h", port_name(port),
                       header_text(flit), flit[319:32], header_text(model), model[319:32]));
      waited = (cycle - int'(header.stamp)) & 1023;
      if (waited > cycle - response.sent)
        fail($sformatf("configuration response stamp %0d is older than its request (cycle %0d)", header.stamp, response.sent));
      want.last = 1'b1;
      response_tail[port] = with_check({288'b0, want});
      responses_open++;
      packet_check(port, header, RESPONSE_PACKET);
    end else begin
      packet_check(port, header, RESPONSE_PACKET);
      if (flit != response_tail[port])
        fail($sformatf("%s: configuration response tail %s payload %h", port_name(port), header_text(flit), flit[319:32]));
      responses_open--;
      responses_seen++;
      if (bubble_target != bubble_bound)
        bubble_release_at = cycle + 4;
    end
  endfunction

  function automatic void observe(int port, flit_t flit);
    header_t header;
    int unsigned tag;
    expect_t entry;
    int index [$];
    header = header_of(flit);
    if (int'(header.source_stop) == stop && header.source_agent == 2'(AGENT_CONFIG)) begin
      response_arrival(port, flit);
      return;
    end
    tag = flit[287:256];
    if (!expected.exists(tag)) begin
      fail($sformatf("%s: flit that is not owed (tag %0h, %s)", port_name(port), tag, header_text(flit)));
      return;
    end
    entry = expected[tag];
    if (entry.port != port)
      fail($sformatf("flit %0h (%s) left by %s, expected by %s", tag, header_text(flit), port_name(port), port_name(entry.port)));
    if (flit != entry.flit)
      fail($sformatf("%s: flit %0h changed: %s, expected %s; payload and check bits %s", port_name(port), tag,
                     header_text(flit), header_text(entry.flit), flit[319:32] == entry.flit[319:32] ? "equal" : "differ"));
    index = order[order_key(entry.source, header.vc, entry.port)].find_first_index(x) with (x == tag);
    if (index.size() == 0 || index[0] != 0)
      fail($sformatf("%s: flit %0h of input %0d VC %0d overtook flit %0h", port_name(port), tag, entry.source, header.vc,
                     order[order_key(entry.source, header.vc, entry.port)][0]));
    if (index.size() != 0)
      order[order_key(entry.source, header.vc, entry.port)].delete(index[0]);
    packet_check(port, header, entry.packet);
    expected.delete(tag);
    delivered_at[tag] = cycle;
    if (cycle - entry.sent > latency_max[port])
      latency_max[port] = cycle - entry.sent;
    delivered++;
  endfunction

  // configuration unit model, in the order the bench sends to it
  function automatic void config_arrival(flit_t flit);
    config_t previous;
    response_t response;
    previous = settings;
    config_flits++;
    last_reply = config_take(settings, flit, stop);
    if (last_reply.respond) begin
      response.head = config_response(header_of(flit), stop, last_reply, 1'b0);
      response.port = inject_target(header_of(response.head), stop, AGENT_CONFIG, settings.lane_enable);
      response.other_port = inject_target(header_of(response.head), stop, AGENT_CONFIG, previous.lane_enable);
      response.sent = cycle;
      responses.push_back(response);
    end
    for (int o = 0; o < lane_count; o++)
      for (int v = 0; v < vc_count; v++)
        if (settings.reserve[v] > res_bound[o][v])
          res_bound[o][v] = settings.reserve[v];
    if (settings.bubble < bubble_bound)
      bubble_bound = settings.bubble;
    bubble_target = settings.bubble;
    bubble_release_at = -1;
  endfunction

  // the stop returned all it owes
  function automatic bit idle();
    if (expected.size() != 0 || responses.size() != 0 || responses_open != 0)
      return 0;
    for (int i = 0; i < lane_count; i++)
      for (int v = 0; v < vc_count; v++)
        if (lane_queue[queue_key(i, v)].size() != 0)
          return 0;
    for (int a = 0; a < agent_count; a++)
      for (int v = 0; v < vc_count; v++)
        if (inj_queue[queue_key(a, v)].size() != 0)
          return 0;
    for (int i = 0; i < lane_count; i++)
      if (lane_tail_due[i])
        return 0;
    for (int a = 0; a < agent_count; a++)
      if (inj_tail_due[a])
        return 0;
    return 1;
  endfunction

  // every flit queued in the bench has been sent
  function automatic bit idle_inputs();
    for (int i = 0; i < lane_count; i++) begin
      if (lane_tail_due[i])
        return 0;
      for (int v = 0; v < vc_count; v++)
        if (lane_queue[queue_key(i, v)].size() != 0)
          return 0;
    end
    for (int a = 0; a < agent_count; a++) begin
      if (inj_tail_due[a])
        return 0;
      for (int v = 0; v < vc_count; v++)
        if (inj_queue[queue_key(a, v)].size() != 0)
          return 0;
    end
    return 1;
  endfunction

  // Request and snoop packets are single flits, so no tail of those classes
  // ever waits for room or holds a lock.
  function automatic void single_flit_check(int port, flit_t flit);
    header_t header;
    header = header_of(flit);
    if (header.vc != 2'(VC_DATA) && !header.last)
      fail($sformatf("%s: flit without its last bit (%s)", port_name(port), header_text(flit)));
  endfunction

  // downstream receiver: room rule of the flit, then occupancy
  function automatic void lane_arrival(int port, flit_t flit);
    header_t header;
    int v;
    int need;
    int total;
    entry_t entry;
    header = header_of(flit);
    v = int'(header.vc);
    if (v >= VCS) begin
      fail($sformatf("%s: flit of class 3", port_name(port)));
      return;
    end
    single_flit_check(port, flit);
    need = room_needed(header, int'(header.source_stop) == stop, bubble_bound);
    if (rx_occ[port][v] + need > res_bound[port][v])
      fail($sformatf("%s: VC %0d flit sent with %0d of %0d reserved entries taken downstream; it needs room %0d",
                     port_name(port), v, rx_occ[port][v], res_bound[port][v], need));
    rx_occ[port][v]++;
    if (rx_occ[port][v] > rx_peak[port][v])
      rx_peak[port][v] = rx_occ[port][v];
    total = rx_occ[port][0] + rx_occ[port][1] + rx_occ[port][2];
    if (total > BUFFER_ENTRIES)
      fail($sformatf("%s: downstream buffer overflows, %0d entries", port_name(port), total));
    entry.vc = 2'(v);
    entry.ready = 32'(cycle + rx_delay + random_below(rx_delay_span));
    rx_fifo[port].push_back(entry);
    rx_quiet[port] = 0;
    if (counting)
      rx_count[port]++;
    observe(port, flit);
  endfunction

  function automatic void agent_arrival(int agent, flit_t flit);
    header_t header;
    int v;
    header = header_of(flit);
    v = int'(header.vc);
    if (v >= VCS) begin
      fail($sformatf("%s: flit of class 3", port_name(PORT_CORE + agent)));
      return;
    end
    single_flit_check(PORT_CORE + agent, flit);
    if (ej_occ[agent][v] >= AGENT_CREDITS)
      fail($sformatf("%s: ejected VC %0d flit without a credit", port_name(PORT_CORE + agent), v));
    ej_occ[agent][v]++;
    ej_ready[queue_key(agent, v)].push_back(32'(cycle + ej_delay + random_below(ej_delay_span)));
    if (PORT_CORE + agent == arena_port)
      departed.push_back(arena_tag(flit));
    observe(PORT_CORE + agent, flit);
  endfunction

  function automatic void observe_outputs();
    for (int o = 0; o < lane_count; o++) begin
      rx_quiet[o]++;
      if (ring_out_valid[o])
        lane_arrival(o, ring_out_flit[o]);
    end
    for (int a = 0; a < agent_count; a++)
      if (eject_valid[a])
        agent_arrival(a, eject_flit[a]);
  endfunction

  function automatic void take_credits();
    for (int i = 0; i < lane_count; i++)
      for (int v = 0; v < vc_count; v++)
        if (ring_in_credit[i][v]) begin
          if (tx_occ[i][v] == 0)
            fail($sformatf("%s input returned a VC %0d credit that it does not owe", port_name(i), v));
          else
            tx_occ[i][v]--;
        end
    for (int a = 0; a < agent_count; a++)
      for (int v = 0; v < vc_count; v++)
        if (inject_credit[a][v]) begin
          if (inj_occ[a][v] == 0)
            fail($sformatf("%s injection returned a VC %0d credit that it does not owe", port_name(PORT_CORE + a), v));
          else
            inj_occ[a][v]--;
        end
  endfunction

  // Settle the receivers' bounds: after a long quiet spell the stop's counts equal
  // ours, so any reservation it could lower has been lowered.
  function automatic void settle_bounds();
    int high_bubble;
    high_bubble = bubble_target > bubble_bound ? bubble_target : bubble_bound;
    if (bubble_release_at >= 0 && cycle >= bubble_release_at) begin
      bubble_bound = bubble_target;
      bubble_release_at = -1;
    end
    if (responses.size() != 0 || responses_open != 0)
      return;
    for (int o = 0; o < lane_count; o++)
      if (rx_quiet[o] >= 150)
        for (int v = 0; v < vc_count; v++)
          if (res_bound[o][v] > settings.reserve[v] && rx_occ[o][v] + high_bubble <= settings.reserve[v])
            res_bound[o][v] = settings.reserve[v];
  endfunction

  function automatic void return_credits();
    logic [2:0] credit;
    int k;
    for (int o = 0; o < lane_count; o++) begin
      credit = 3'b000;
      if (rx_force[o] != 3'b000) begin
        for (int v = 0; v < vc_count; v++)
          if (rx_force[o][v] && rx_occ[o][v] > 0) begin
            k = 0;
            while (int'(rx_fifo[o][k].vc) != v)
              k++;
            rx_fifo[o].delete(k);
            rx_occ[o][v]--;
            credit[v] = 1'b1;
          end
        rx_force[o] = 3'b000;
      end else if (random_below(100) >= rx_skip_percent[o]) begin
        for (k = 0; k < rx_fifo[o].size(); k++)
          if (!rx_hold[o][rx_fifo[o][k].vc] && int'(rx_fifo[o][k].ready) <= cycle) begin
            credit[rx_fifo[o][k].vc] = 1'b1;
            rx_occ[o][rx_fifo[o][k].vc]--;
            rx_fifo[o].delete(k);
            break;
          end
      end
      if (credit != 3'b000)
        rx_quiet[o] = 0;
      drive_rx_credit[o] = credit;
    end
    for (int a = 0; a < agent_count; a++) begin
      credit = 3'b000;
      for (int v = 0; v < vc_count; v++)
        if (ej_force[a][v] && ej_ready[queue_key(a, v)].size() != 0) begin
          void'(ej_ready[queue_key(a, v)].pop_front());
          ej_occ[a][v]--;
          credit[v] = 1'b1;
        end else if (!ej_hold[a][v] && ej_ready[queue_key(a, v)].size() != 0 && int'(ej_ready[queue_key(a, v)][0]) <= cycle) begin
          void'(ej_ready[queue_key(a, v)].pop_front());
          ej_occ[a][v]--;
          credit[v] = 1'b1;
        end
      ej_force[a] = 3'b000;
      drive_ej_credit[a] = credit;
    end
  endfunction

  // Request, snoop and data packets drawn 6:4:5 give 30%, 20% and 50% of the flits.
  function automatic int draw_class();
    int draw;
    draw = random_below(15);
    if (draw < 6)
      return VC_REQUEST;
    if (draw < 10)
      return VC_SNOOP;
    return VC_DATA;
  endfunction

  // upstream sender: heads need reserved room 2, tails 1, the upstream stop's reservations
  function automatic bit lane_pick(int lane, int v, output flit_t flit);
    int room;
    header_t header;
    int unsigned tag;
    bit eject;
    room = reserved_room(RESERVE_RESET[v], tx_occ[lane][v]);
    if (v == VC_DATA && lane_tail_due[lane]) begin
      if (room < 1 || random_below(100) < lane_tail_wait_percent)
        return 0;
      flit = lane_tail[lane];
      lane_tail_due[lane] = 0;
      return 1;
    end
    if (lane_queue[queue_key(lane, v)].size() != 0) begin
      if (int'(lane_queue[queue_key(lane, v)][0].not_before) > cycle)
        return 0;
      flit = lane_queue[queue_key(lane, v)][0].flit;
      header = header_of(flit);
      if (v == VC_DATA && !header.last && lane_data_open[lane])
        return 0;
      if (room < (is_tail(header) ? 1 : lane_head_room[lane]))
        return 0;
      void'(lane_queue[queue_key(lane, v)].pop_front());
      return 1;
    end
    if (!lane_auto[lane] || !lane_classes[lane][v] || random_below(100) >= lane_offer[lane])
      return 0;
    if (room < 2 || (v == VC_DATA && lane_data_open[lane]))
      return 0;
    tag = new_tag();
    eject = random_below(100) < lane_eject_percent;
    flit = ring_flit(lane, v, eject, random_below(2), tag);
    if (v == VC_DATA) begin
      lane_tail[lane] = tail_of(flit);
      lane_tail_due[lane] = 1;
    end
    return 1;
  endfunction

  function automatic void lane_send(int lane, flit_t flit);
    header_t header;
    int port;
    header = header_of(flit);
    port = transit_target(lane, header);
    tx_occ[lane][header.vc]++;
    if (header.vc == 2'(VC_DATA))
      lane_data_open[lane] = !header.last;
    drive_lane_flit[lane] = flit;
    drive_lane_valid[lane] = 1'b1;
    expect_flit(lane, transit_flit(flit, stop, port), port);
  endfunction

  function automatic void send_lanes();
    flit_t flit;
    int start;
    for (int i = 0; i < lane_count; i++) begin
      drive_lane_valid[i] = 1'b0;
      drive_lane_flit[i] = {random_payload(0), random_word()};
      if (weighted_classes) begin
        if (lane_tail_due[i])
          lane_next_class[i] = VC_DATA;
        else if (lane_next_class[i] < 0)
          lane_next_class[i] = draw_class();
        if (lane_pick(i, lane_next_class[i], flit)) begin
          lane_send(i, flit);
          lane_next_class[i] = -1;
        end
        continue;
      end
      start = random_below(VCS);
      for (int k = 0; k < vc_count; k++)
        if (lane_pick(i, (start + k) % VCS, flit)) begin
          lane_send(i, flit);
          break;
        end
    end
  endfunction

  // agent: room of v = max(0, INJ_DEPTH - occ[v]) + 3 - sum max(0, occ[u] - INJ_DEPTH)
  function automatic bit agent_pick(int agent, int v, output flit_t flit);
    header_t header;
    int dest_stop;
    int dest_agent;
    bit room;
    room = agent_room(inj_occ[agent], v) >= 1;
    if (v == VC_DATA && inj_tail_due[agent]) begin
      if (!room)
        return 0;
      flit = inj_tail[agent];
      inj_tail_due[agent] = 0;
      return 1;
    end
    if (inj_queue[queue_key(agent, v)].size() != 0) begin
      if (int'(inj_queue[queue_key(agent, v)][0].not_before) > cycle)
        return 0;
      flit = inj_queue[queue_key(agent, v)][0].flit;
      header = header_of(flit);
      if (v == VC_DATA && !header.last && inj_data_open[agent])
        return 0;
      if (!room) begin
        inj_short[agent]++;
        return 0;
      end
      void'(inj_queue[queue_key(agent, v)].pop_front());
      return 1;
    end
    if (!inj_auto[agent] || !inj_classes[agent][v] || !room || (v == VC_DATA && inj_data_open[agent]))
      return 0;
    if (random_below(100) >= inj_offer[agent])
      return 0;
    if (uniform_destinations) begin
      dest_stop = random_below(STOPS);
      dest_agent = random_below(2);
      if (dest_stop == stop)
        dest_agent = 1 - agent;
    end else if (random_below(100) < inj_local_percent) begin
      dest_stop = stop;
      dest_agent = 1 - agent;
    end else begin
      dest_stop = (stop + 1 + random_below(STOPS - 1)) % STOPS;
      dest_agent = random_below(2);
    end
    flit = agent_flit(v, dest_stop, dest_agent, new_tag());
    if (v == VC_DATA) begin
      inj_tail[agent] = tail_of(flit);
      inj_tail_due[agent] = 1;
    end
    return 1;
  endfunction

  // the stop writes source, stamp and bit 15; a tail takes its head's route and stamp
  function automatic void agent_send(int agent, flit_t flit);
    header_t header;
    int port;
    bit tail;
    header = header_of(flit);
    tail = is_tail(header);
    if (tail)
      port = inj_route[agent];
    else
      port = inject_target(header, stop, agent, settings.lane_enable);
    if (header.vc == 2'(VC_DATA) && !tail) begin
      inj_route[agent] = port;
      inj_stamp[agent] = 10'(cycle);
    end
    if (header.vc == 2'(VC_DATA))
      inj_data_open[agent] = !header.last;
    inj_occ[agent][header.vc]++;
    drive_inj_flit[agent] = flit;
    drive_inj_valid[agent] = 1'b1;
    expect_flit(INPUT_CORE + agent, injected_flit(flit, stop, agent, tail ? int'(inj_stamp[agent]) : cycle, port), port);
  endfunction

  function automatic void send_agents();
    flit_t flit;
    int start;
    for (int a = 0; a < agent_count; a++) begin
      drive_inj_valid[a] = 1'b0;
      drive_inj_flit[a] = {random_payload(0), random_word()};
      if (weighted_classes) begin
        if (inj_tail_due[a])
          inj_next_class[a] = VC_DATA;
        else if (inj_next_class[a] < 0)
          inj_next_class[a] = draw_class();
        if (agent_pick(a, inj_next_class[a], flit)) begin
          agent_send(a, flit);
          inj_next_class[a] = -1;
        end
        continue;
      end
      start = random_below(VCS);
      for (int k = 0; k < vc_count; k++)
        if (agent_pick(a, (start + k) % VCS, flit)) begin
          agent_send(a, flit);
          break;
        end
    end
  endfunction

  // everything resets with the stop; flits inside it are lost
  function automatic void clear_environment();
    lost_in_reset += expected.size();
    expected.delete();
    order.delete();
    lane_queue.delete();
    inj_queue.delete();
    rx_fifo.delete();
    ej_ready.delete();
    responses.delete();
    responses_open = 0;
    settings = config_reset();
    bubble_bound = settings.bubble;
    bubble_target = settings.bubble;
    bubble_release_at = -1;
    for (int p = 0; p < port_count; p++)
      open_packet[p] = 0;
    for (int i = 0; i < lane_count; i++) begin
      rx_force[i] = 3'b000;
      rx_quiet[i] = 0;
      lane_data_open[i] = 0;
      lane_tail_due[i] = 0;
      for (int v = 0; v < vc_count; v++) begin
        tx_occ[i][v] = 0;
        rx_occ[i][v] = 0;
        res_bound[i][v] = RESERVE_RESET[v];
      end
    end
    for (int a = 0; a < agent_count; a++) begin
      inj_data_open[a] = 0;
      inj_tail_due[a] = 0;
      for (int v = 0; v < vc_count; v++) begin
        inj_occ[a][v] = 0;
        ej_occ[a][v] = 0;
      end
    end
  endfunction

  function automatic void check_reset_outputs();
    for (int o = 0; o < lane_count; o++) begin
      if (ring_out_valid[o])
        fail($sformatf("%s valid high during reset", port_name(o)));
      if (ring_in_credit[o] != 3'b000)
        fail($sformatf("%s input credit high during reset", port_name(o)));
    end
    for (int a = 0; a < agent_count; a++) begin
      if (eject_valid[a])
        fail($sformatf("%s ejection valid high during reset", port_name(PORT_CORE + a)));
      if (inject_credit[a] != 3'b000)
        fail($sformatf("%s injection credit high during reset", port_name(PORT_CORE + a)));
    end
  endfunction

  function automatic void drive_reset_inputs();
    for (int i = 0; i < lane_count; i++) begin
      drive_lane_valid[i] = reset_garbage;
      drive_lane_flit[i] = {random_payload(1), random_word()};
      drive_rx_credit[i] = reset_garbage ? 3'b111 : 3'b000;
    end
    for (int a = 0; a < agent_count; a++) begin
      drive_inj_valid[a] = reset_garbage;
      drive_inj_flit[a] = {random_payload(1), random_word()};
      drive_ej_credit[a] = reset_garbage ? 3'b111 : 3'b000;
    end
  endfunction

  // environment, one step per clock edge
  always @(posedge clk) begin
    ticks++;
    if (ticks > watchdog) begin
      $display("ERROR cycle %0d: watchdog expired after %0d clock cycles", cycle, watchdog);
      $display("BENCH FAIL");
      $finish;
    end
    if (!rst_n) begin
      if (reset_edges == 0 && active)
        observe_outputs();
      if (reset_edges > 0)
        check_reset_outputs();
      if (reset_edges == 0)
        clear_environment();
      reset_edges++;
      cycle = 0;
    end else begin
      reset_edges = 0;
      active = 1;
      observe_outputs();
      take_credits();
      settle_bounds();
      cycle++;
    end

    if (reset_left > 0) begin
      reset_left--;
      rst_n <= 1'b0;
      drive_reset_inputs();
    end else begin
      rst_n <= 1'b1;
      return_credits();
      send_lanes();
      send_agents();
    end

    for (int i = 0; i < lane_count; i++) begin
      ring_in_flit[i] <= drive_lane_flit[i];
      ring_in_valid[i] <= drive_lane_valid[i];
      ring_out_credit[i] <= drive_rx_credit[i];
    end
    for (int a = 0; a < agent_count; a++) begin
      inject_flit[a] <= drive_inj_flit[a];
      inject_valid[a] <= drive_inj_valid[a];
      eject_credit[a] <= drive_ej_credit[a];
    end
  end

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // test helpers, acting between clock edges
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic traffic_off();
    for (int i = 0; i < lane_count; i++)
      lane_auto[i] = 0;
    for (int a = 0; a < agent_count; a++)
      inj_auto[a] = 0;
  endtask

  task automatic release_holds();
    for (int o = 0; o < lane_count; o++) begin
      rx_skip_percent[o] = 0;
      for (int v = 0; v < vc_count; v++)
        rx_hold[o][v] = 0;
    end
    for (int a = 0; a < agent_count; a++)
      for (int v = 0; v < vc_count; v++)
        ej_hold[a][v] = 0;
  endtask

  task automatic traffic_on(int offer);
    for (int i = 0; i < lane_count; i++) begin
      lane_auto[i] = 1;
      lane_offer[i] = offer;
      lane_classes[i] = 3'b111;
    end
    for (int a = 0; a < agent_count; a++) begin
      inj_auto[a] = 1;
      inj_offer[a] = offer;
      inj_classes[a] = 3'b111;
    end
  endtask

  task automatic settle(int limit, string what);
    int waited;
    waited = 0;
    while (!idle() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!idle())
      fail($sformatf("%s: %0d flits and %0d responses still owed after %0d cycles", what, expected.size(),
                     responses.size() + responses_open, limit));
  endtask

  task automatic reset_stop(int length, bit garbage);
    reset_garbage = garbage;
    reset_left = length;
    while (reset_edges == 0)
      @(negedge clk);
  endtask

  task automatic wait_release();
    while (!rst_n || reset_left > 0)
      @(negedge clk);
  endtask

  // a flit waits until `delivered` or the limit; returns its pin-to-pin latency
  task automatic wait_for(int unsigned tag, int limit, output int latency);
    int waited;
    waited = 0;
    while (!delivered_at.exists(tag) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (delivered_at.exists(tag) && sent_at.exists(tag))
      latency = delivered_at[tag] - sent_at[tag];
    else
      latency = -1;
  endtask

  function automatic void push_lane(int lane, flit_t flit, int not_before);
    header_t header;
    header = header_of(flit);
    lane_queue[queue_key(lane, header.vc)].push_back({32'(not_before), flit});
  endfunction

  function automatic void push_agent(int agent, flit_t flit, int not_before);
    header_t header;
    header = header_of(flit);
    inj_queue[queue_key(agent, header.vc)].push_back({32'(not_before), flit});
  endfunction

  function automatic void push_lane_packet(int lane, flit_t head, int not_before);
    push_lane(lane, head, not_before);
    push_lane(lane, tail_of(head), not_before);
  endfunction

  // Configuration accesses run in one process of their own: the tests queue
  // them and wait, which keeps a single copy of the access in the build.
  typedef struct {
    int source;
    int opcode;
    int number;
    logic [31:0] data;
    bit corrupt;
    int status;
    string what;
  } access_t;

  access_t accesses [$];

  // an access from an agent (source 0, 1) or from a stop upstream on lane source-2
  task automatic config_access(int source, int opcode, int number, logic [31:0] data, bit corrupt,
                               int expect_status, string what);
    access_t access;
    access.source = source;
    access.opcode = opcode;
    access.number = number;
    access.data = data;
    access.corrupt = corrupt;
    access.status = expect_status;
    access.what = what;
    accesses.push_back(access);
    while (accesses.size() != 0)
      @(negedge clk);
  endtask

  initial forever begin
    access_t access;
    flit_t flit;
    header_t header;
    int waited;
    int bit_index;
    @(negedge clk);
    if (accesses.size() != 0) begin
      access = accesses[0];
      flit = config_request(stop, access.opcode, access.number, access.data, random_payload(new_tag()));
      bit_index = 288 + random_below(32);
      if (access.corrupt)
        flit[bit_index] = !flit[bit_index];
      if (access.source < 2) begin
        push_agent(access.source, flit, cycle);
      end else begin
        header = header_of(flit);
        header.source_stop = 4'(port_clockwise(access.source - 2) ? (stop + STOPS - 2) % STOPS : (stop + 2) % STOPS);
        header.source_agent = 2'(random_below(2));
        header.eject = 1'b1;
        header.stamp = 10'(cycle);
        push_lane(access.source - 2, with_header(flit, header), cycle);
      end
      waited = 0;
      while (!idle_config(access.source) && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (!idle_config(access.source))
        fail($sformatf("configuration %s: no response after %0d cycles", access.what, waited));
      else if (last_reply.status != access.status)
        fail($sformatf("configuration %s: model status %0d, test expects %0d", access.what, last_reply.status, access.status));
      else
        $display("CHECK config %s: status %0d, value %h", access.what, last_reply.status, last_reply.value);
      void'(accesses.pop_front());
    end
  end

  function automatic bit idle_config(int source);
    if (responses.size() != 0 || responses_open != 0)
      return 0;
    if (source < 2)
      return inj_queue[queue_key(source, VC_REQUEST)].size() == 0;
    return lane_queue[queue_key(source - 2, VC_REQUEST)].size() == 0;
  endfunction

  // one request from `agent` to every other stop, routed by the current LANE_ENABLE
  function automatic void spread_injections(int agent);
    for (int hops = 1; hops < STOPS; hops++)
      push_agent(agent, agent_flit(VC_REQUEST, (stop + hops) % STOPS, hops % 2, new_tag()), cycle);
  endfunction

  function automatic void check_counts(string what);
    for (int i = 0; i < lane_count; i++)
      for (int v = 0; v < vc_count; v++)
        if (tx_occ[i][v] != 0)
          fail($sformatf("%s: %s input still owes %0d VC %0d credits", what, port_name(i), tx_occ[i][v], v));
    for (int a = 0; a < agent_count; a++)
      for (int v = 0; v < vc_count; v++)
        if (inj_occ[a][v] != 0)
          fail($sformatf("%s: %s injection still owes %0d VC %0d credits", what, port_name(PORT_CORE + a), inj_occ[a][v], v));
  endfunction

  task automatic finish_run();
    traffic_off();
    release_holds();
    settle(3000, "final drain");
    cycles(20);
    check_counts("final drain");
    $display("CHECK longest pin-to-pin wait per output: cw0 %0d, cw1 %0d, ccw0 %0d, ccw1 %0d, core %0d, llc %0d cycles",
             latency_max[0], latency_max[1], latency_max[2], latency_max[3], latency_max[4], latency_max[5]);
    $display("SUMMARY %0d flits delivered, %0d configuration responses, %0d flits to the configuration unit, %0d lost in resets, %0d cycles",
             delivered, responses_seen, config_flits, lost_in_reset, ticks);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Sustained workload. Over windows of 2,000 to 32,000 cycles the least lane
  // still moved by more than 0.01 between seeds, so the window is 64,000 cycles.
  task automatic run_workload();
    int window;
    int least;
    real start_ns;
    $display("RUN workload: every lane input offered a flit whenever its credits allow, 30%% of them ejecting here (half to the core, half to the LLC), both agents one flit per cycle whenever their credits allow to a stop and agent drawn uniformly, 30%% request, 20%% snoop and 50%% data flits in two-flit packets, credits back 3 cycles after arrival from the neighbours and 1 cycle from the agents");
    window = 64000;
    watchdog = ticks + 500 + window + 4000;
    lane_eject_percent = 30;
    weighted_classes = 1;
    uniform_destinations = 1;
    rx_delay = 3;
    rx_delay_span = 1;
    ej_delay = 1;
    ej_delay_span = 1;
    traffic_on(100);
    cycles(500);
    for (int o = 0; o < lane_count; o++)
      rx_count[o] = 0;
    start_ns = $realtime;
    counting = 1;
    cycles(window);
    counting = 0;
    least = rx_count[0];
    for (int o = 0; o < lane_count; o++) begin
      $display("CHECK workload: %s output %0d flits in %0d cycles (%.3f per cycle)", port_name(o), rx_count[o], window,
               real'(rx_count[o]) / window);
      if (rx_count[o] < least)
        least = rx_count[o];
    end
    $display("CHECK workload: window from cycle %0d to %0d after reset, 500 cycles of warm-up", cycle - window, cycle);
    $display("FIGURE lane_throughput %.3f", real'(least) / window);
    $display("FIGURE window_start_ns %.0f", start_ns);
    $display("FIGURE window_end_ns %.0f", $realtime);
  endtask

  // pin-to-pin latency on an idle stop
  task automatic run_latency();
    int unsigned tag;
    int unsigned burst [4];
    flit_t flit;
    int latency;
    int bypass;
    int buffered;
    int unsigned held;
    int grant;
    bypass = 0;
    buffered = 0;
    $display("RUN latency: one flit per lane on an idle stop (bypass), bursts of four flits of one VC, and a flit buffered behind a held flit of its VC");
    for (int lane = 0; lane < lane_count; lane++) begin
      cycles(10);
      tag = new_tag();
      push_lane(lane, ring_flit(lane, VC_REQUEST, 0, 0, tag), cycle + 1);
      wait_for(tag, 50, latency);
      $display("CHECK latency: %s bypass %0d cycles", port_name(lane), latency);
      if (latency < 0 || latency > 4)
        fail($sformatf("%s bypass latency %0d, limit 4", port_name(lane), latency));
      if (latency > bypass || latency < 0)
        bypass = latency < 0 ? 99 : latency;
    end
    for (int lane = 0; lane < lane_count; lane++)
      for (int v = 0; v < vc_count; v++) begin
        settle(100, "latency");
        cycles(10);
        for (int k = 0; k < 4; k++) begin
          burst[k] = new_tag();
          flit = ring_flit(lane, v, 0, 0, burst[k]);
          if (v == VC_DATA)
            push_lane_packet(lane, flit, cycle + 1);
          else
            push_lane(lane, flit, cycle + 1);
        end
        for (int k = 0; k < 4; k++) begin
          wait_for(burst[k], 100, latency);
          if (latency < 0 || latency > 6)
            fail($sformatf("%s VC %0d burst flit %0d latency %0d, limit 6", port_name(lane), v, k, latency));
        end
        $display("CHECK latency: %s VC %0d burst of four, last flit %0d cycles", port_name(lane), v, latency);
      end

    // Flit B ejects behind flit A of its VC, which waits for room on cw0. The
    // trial in which A is granted in B's first cycle gives the buffered path
    // with no waiting: B cannot bypass, and nothing holds it afterwards.
    buffered = -1;
    for (int offset = 0; offset < 6; offset++) begin
      settle(200, "latency");
      while (rx_fifo[0].size() != 0)
        @(negedge clk);
      cycles(4);
      rx_hold[0][VC_REQUEST] = 1;
      for (int k = 0; k < 19; k++)
        push_lane(0, ring_flit(0, VC_REQUEST, 0, 0, new_tag()), cycle);
      settle(200, "latency fill");
      held = new_tag();
      push_lane(0, ring_flit(0, VC_REQUEST, 0, 0, held), cycle);
      cycles(10);
      tag = new_tag();
      push_lane(0, ring_flit(0, VC_REQUEST, 1, AGENT_LLC, tag), cycle + offset);
      rx_force[0] = 3'b001;
      wait_for(held, 50, latency);
      wait_for(tag, 50, latency);
      rx_hold[0][VC_REQUEST] = 0;
      if (latency < 0 || !delivered_at.exists(held)) begin
        fail("flit held on cw0 or the flit behind it did not leave");
      end else begin
        grant = delivered_at[held] - 3 - sent_at[tag];
        $display("CHECK latency: flit behind a held flit, arriving %0d cycles before its grant, %0d cycles", grant, latency);
        if (grant == 1) begin
          buffered = latency;
          if (latency > 6)
            fail($sformatf("buffered latency %0d, limit 6", latency));
        end
      end
    end
    if (buffered < 0) begin
      fail("no trial granted the held flit in the first cycle of the flit behind it");
      buffered = 99;
    end
    settle(100, "latency");
    cycles(10);
    tag = new_tag();
    push_agent(0, agent_flit(VC_REQUEST, destination_for(AGENT_CORE, 0), 0, tag), cycle + 1);
    wait_for(tag, 50, latency);
    $display("CHECK latency: core injection to cw0 %0d cycles", latency);
    tag = new_tag();
    push_agent(1, agent_flit(VC_SNOOP, stop, AGENT_CORE, tag), cycle + 1);
    wait_for(tag, 50, latency);
    $display("CHECK latency: LLC to core ejection %0d cycles", latency);
    $display("FIGURE bypass_latency %0d", bypass);
    $display("FIGURE buffer_latency %0d", buffered);
  endtask

  // Downstream of a lane output, a VC fills to one entry short of its
  // reservation (a transit head needs 2), or to the reservation with a tail.
  function automatic void check_filled(string what, int output_number, int vc, int reserve);
    if (rx_occ[output_number][vc] < reserve - 1 || rx_occ[output_number][vc] > reserve)
      fail($sformatf("%s: %s VC %0d filled to %0d downstream, its reservation is %0d", what, port_name(output_number), vc,
                     rx_occ[output_number][vc], reserve));
  endfunction

  // A hold in force at reset ends with it. Every lane output is filled to a
  // room of 2 for every VC, enough for transit and short of BUBBLE, and each
  // agent injects one head per VC, for a different output in each of the two
  // shots, so that together they start a hold on every output and VC. Reset
  // comes inside the holds, and the flits sent on every lane in the first
  // cycles after release leave after 4 cycles.
  task automatic reset_in_hold(int shot);
    int start;
    int latency;
    int unsigned tag;
    int unsigned tags [LANES][VCS];
    flit_t flit;
    for (int o = 0; o < lane_count; o++)
      while (rx_fifo[o].size() != 0)
        @(negedge clk);
    for (int o = 0; o < lane_count; o++)
      for (int v = 0; v < vc_count; v++) begin
        rx_hold[o][v] = 1;
        for (int k = 0; k < RESERVE_RESET[v] - 2; k += v == VC_DATA ? 2 : 1) begin
          flit = ring_flit(o, v, 0, 0, new_tag());
          if (v == VC_DATA)
            push_lane_packet(o, flit, cycle);
          else
            push_lane(o, flit, cycle);
        end
      end
    settle(300, "filling every output before reset");
    start = cycle;
    for (int a = 0; a < agent_count; a++)
      for (int v = 0; v < vc_count; v++) begin
        tag = new_tag();
        flit = agent_flit(v, destination_for(a, (v + 2 * shot + a) % LANES), AGENT_CORE, tag);
        push_agent(a, flit, cycle);
        if (v == VC_DATA) begin
          push_agent(a, tail_of(flit), cycle);
          tag++;
        end
        while (!sent_at.exists(tag))
          @(negedge clk);
        if (sent_at[tag] > start)
          start = sent_at[tag];
      end
    while (cycle < start + 20)
      @(negedge clk);
    reset_stop(2, 0);
    for (int lane = 0; lane < lane_count; lane++)
      for (int v = 0; v < vc_count; v++) begin
        tags[lane][v] = new_tag();
        flit = ring_flit(lane, v, 0, 0, tags[lane][v]);
        if (v == VC_DATA)
          push_lane_packet(lane, flit, 0);
        else
          push_lane(lane, flit, 0);
      end
    wait_release();
    for (int lane = 0; lane < lane_count; lane++)
      for (int v = 0; v < vc_count; v++) begin
        wait_for(tags[lane][v], 50, latency);
        if (latency < 0 || latency > 4)
          fail($sformatf("%s VC %0d transit flit sent in cycle %0d after a reset inside a hold waited %0d cycles, limit 4",
                         port_name(lane), v, sent_at[tags[lane][v]], latency));
      end
    $display("CHECK reset: reset inside holds (pattern %0d), the first transit flits on every lane and VC left after 4 cycles", shot);
    release_holds();
    settle(300, "after a reset inside holds");
  endtask

  // Effective reservations from the first cycle after reset: each lane
  // streams one class to its own output with the credits withheld.
  task automatic reset_stream(int shift);
    reset_stop(2, 0);
    lane_eject_percent = 0;
    for (int lane = 0; lane < lane_count; lane++) begin
      lane_auto[lane] = 1;
      lane_offer[lane] = 100;
      lane_classes[lane] = 3'(1 << ((lane + shift) % VCS));
      for (int v = 0; v < vc_count; v++)
        rx_hold[lane][v] = 1;
    end
    wait_release();
    cycles(120);
    for (int lane = 0; lane < lane_count; lane++)
      check_filled("stream from the first cycle after reset", lane, (lane + shift) % VCS, RESERVE_RESET[(lane + shift) % VCS]);
    $display("CHECK reset: one class per lane from the first cycle after reset filled %0d, %0d, %0d, %0d downstream",
             rx_occ[0][shift % VCS], rx_occ[1][(1 + shift) % VCS], rx_occ[2][(2 + shift) % VCS], rx_occ[3][shift % VCS]);
    traffic_off();
    release_holds();
    lane_eject_percent = 10;
    settle(300, "after a stream from reset");
  endtask

  // Every stop number in turn: the straps change in the first cycle of a
  // four-cycle reset, and each agent sends a request to every other stop while
  // each lane carries a flit for the stop it enters next. The stop registers
  // the straps twice, so they are stable for three edges before release.
  task automatic stop_sweep();
    flit_t flit;
    header_t header;
    for (int number = 0; number < STOPS; number++) begin
      reset_stop(4, 0);
      stop = number;
      stop_id = 4'(number);
      spread_injections(AGENT_CORE);
      spread_injections(AGENT_LLC);
      for (int lane = 0; lane < lane_count; lane++)
        for (int v = 0; v < VC_DATA; v++) begin
          flit = ring_flit(lane, v, 0, 0, new_tag());
          header = header_of(flit);
          header.dest_stop = 4'(next_stop(stop, port_clockwise(lane)));
          push_lane(lane, with_header(flit, header), 0);
        end
      wait_release();
      settle(200, "stop number sweep");
      config_access(AGENT_LLC, OPCODE_READ, REG_STOP_ID, 0, 0, STATUS_DONE, "STOP_ID read after a change of straps");
    end
    $display("CHECK reset: straps 0 to 11, requests from both agents to every other stop and flits for the next stop on every lane");
  endtask

  // reset in mid-traffic, with a flit on every input in the first cycle after release
  task automatic run_reset();
    int unsigned tags [6];
    flit_t flit;
    int latency;
    $display("RUN reset: reset in mid-traffic with garbage on the inputs, outputs low during reset, a flit on every input in the first cycle after release");
    traffic_on(80);
    inj_local_percent = 20;
    for (int o = 0; o < lane_count; o++)
      rx_skip_percent[o] = 30;
    cycles(400);
    traffic_off();
    reset_stop(6, 1);
    $display("CHECK reset: %0d flits owed when reset was applied", lost_in_reset);
    for (int lane = 0; lane < lane_count; lane++) begin
      tags[lane] = new_tag();
      push_lane(lane, ring_flit(lane, lane % 2, lane == 3, AGENT_LLC, tags[lane]), 0);
    end
    tags[4] = new_tag();
    push_agent(0, agent_flit(VC_REQUEST, (stop + 3) % STOPS, AGENT_LLC, tags[4]), 0);
    tags[5] = new_tag();
    flit = agent_flit(VC_DATA, (stop + 9) % STOPS, AGENT_CORE, tags[5]);
    push_agent(1, flit, 0);
    push_agent(1, tail_of(flit), 1);
    wait_release();
    reset_garbage = 0;
    for (int k = 0; k < 6; k++) begin
      wait_for(tags[k], 100, latency);
      if (!sent_at.exists(tags[k]) || sent_at[tags[k]] != 0)
        fail($sformatf("flit of input %0d was not sent in the first cycle after reset", k));
      else if (latency < 0)
        fail($sformatf("flit of input %0d sent in the first cycle after reset never left", k));
      else
        $display("CHECK reset: input %0d flit sent in cycle 0 after release left after %0d cycles", k, latency);
    end
    config_access(AGENT_CORE, OPCODE_READ, REG_VC_RESERVE, 0, 0, STATUS_DONE, "VC_RESERVE read after reset");
    traffic_on(100);
    for (int o = 0; o < lane_count; o++)
      for (int v = 0; v < vc_count; v++)
        rx_hold[o][v] = 1;
    cycles(250);
    for (int o = 0; o < lane_count; o++) begin
      $display("CHECK reset: %s downstream filled to %0d, %0d, %0d after reset (reservations 20, 20, 24)", port_name(o),
               rx_occ[o][0], rx_occ[o][1], rx_occ[o][2]);
      for (int v = 0; v < vc_count; v++)
        check_filled("traffic after reset", o, v, RESERVE_RESET[v]);
    end
    release_holds();
    cycles(300);
    reset_stop(3, 0);
    wait_release();
    traffic_on(100);
    cycles(300);
    traffic_off();
    settle(500, "traffic after the second reset");
    for (int shot = 0; shot < 2; shot++)
      reset_in_hold(shot);
    for (int shift = 0; shift < VCS; shift++)
      reset_stream(shift);
    stop_sweep();
  endtask

  function automatic void push_agent_packet(int agent, flit_t flit);
    push_agent(agent, flit, cycle);
    if (header_of(flit).vc == 2'(VC_DATA))
      push_agent(agent, tail_of(flit), cycle);
  endfunction

  // A configuration response for lane output `port` is an injected head: with
  // the data VC downstream at a room of 2 it waits, and leaves once credits return.
  task automatic response_room_trial(int port);
    header_t header;
    flit_t flit;
    int source;
    int lane;
    int served;
    header = '0;
    source = -1;
    for (int hops = 1; hops < STOPS && source < 0; hops++) begin
      header.dest_stop = 4'((stop + hops) % STOPS);
      if (inject_target(header, stop, AGENT_CONFIG, settings.lane_enable) == port)
        source = (stop + hops) % STOPS;
    end
    if (source < 0) begin
      fail($sformatf("no stop gets its configuration responses by %s", port_name(port)));
      return;
    end
    settle(300, "before a response room trial");
    while (rx_fifo[port].size() != 0)
      @(negedge clk);
    rx_hold[port][VC_DATA] = 1;
    for (int k = 0; k < settings.reserve[VC_DATA] - 2; k += 2)
      push_lane_packet(port, ring_flit(port, VC_DATA, 0, 0, new_tag()), cycle);
    settle(200, "filling the data VC before a response");
    served = responses_seen;
    lane = (port + 2) % LANES;
    flit = config_request(stop, OPCODE_READ, REG_BUBBLE, 0, random_payload(new_tag()));
    header = header_of(flit);
    header.source_stop = 4'(source);
    header.source_agent = 2'(AGENT_CORE);
    header.eject = 1'b1;
    header.stamp = 10'(cycle);
    push_lane(lane, with_header(flit, header), cycle);
    cycles(60);
    if (responses_seen != served || responses_open != 0)
      fail($sformatf("configuration response left by %s with a data room of 2", port_name(port)));
    rx_hold[port][VC_DATA] = 0;
    settle(200, "response after credits returned");
    $display("CHECK config: response for %s waited for BUBBLE room and left after the credits returned", port_name(port));
  endtask

  // configuration registers, refused writes, reservations under load
  task automatic run_config();
    int earlier;
    $display("RUN config: register reads and writes from core, LLC and ring, refused writes, bad check bits, invalid destinations, VC_RESERVE under load");
    for (int i = 0; i < lane_count; i++) begin
      lane_auto[i] = 1;
      lane_offer[i] = 60;
      lane_classes[i] = 3'b111;
    end

    // reads of every register from each kind of source
    config_access(AGENT_CORE, OPCODE_READ, REG_STOP_ID, 0, 0, STATUS_DONE, "STOP_ID read from core");
    config_access(AGENT_LLC, OPCODE_READ, REG_VC_RESERVE, 0, 0, STATUS_DONE, "VC_RESERVE read from LLC");
    config_access(2 + 0, OPCODE_READ, REG_BUBBLE, 0, 0, STATUS_DONE, "BUBBLE read from a stop on cw0");
    config_access(2 + 3, OPCODE_READ, REG_LANE_ENABLE, 0, 0, STATUS_DONE, "LANE_ENABLE read from a stop on ccw1");
    config_access(2 + 1, OPCODE_READ, REG_ERROR, 0, 0, STATUS_DONE, "ERROR read from a stop on cw1");
    config_access(2 + 2, OPCODE_READ, REG_STOP_ID, 0, 0, STATUS_DONE, "STOP_ID read from a stop on ccw0");

    // accepted writes
    config_access(AGENT_CORE, OPCODE_WRITE, REG_BUBBLE, 6, 0, STATUS_DONE, "BUBBLE write 6");
    config_access(AGENT_LLC, OPCODE_READ, REG_BUBBLE, 0, 0, STATUS_DONE, "BUBBLE read back");
    config_access(2 + 2, OPCODE_WRITE, REG_VC_RESERVE, reserve_word('{16, 16, 32}), 0, STATUS_DONE,
                  "VC_RESERVE write 16,16,32 from ring");
    config_access(AGENT_CORE, OPCODE_READ, REG_VC_RESERVE, 0, 0, STATUS_DONE, "VC_RESERVE read back");
    config_access(AGENT_CORE, OPCODE_WRITE, REG_LANE_ENABLE, 32'h5, 0, STATUS_DONE, "LANE_ENABLE write 0101");
    config_access(AGENT_LLC, OPCODE_READ, REG_LANE_ENABLE, 0, 0, STATUS_DONE, "LANE_ENABLE read back");
    spread_injections(AGENT_CORE);
    spread_injections(AGENT_LLC);
    cycles(100);
    $display("CHECK config: core and LLC requests to every other stop routed with LANE_ENABLE 0101");
    for (int lane = 0; lane < lane_count; lane++) begin
      config_access(AGENT_CORE, OPCODE_WRITE, REG_LANE_ENABLE, 32'(1 << lane), 0, STATUS_DONE, "LANE_ENABLE write, one lane");
      spread_injections(AGENT_CORE);
      spread_injections(AGENT_LLC);
      cycles(100);
      $display("CHECK config: core and LLC requests to every other stop routed with only %s enabled", port_name(lane));
    end

    // refused writes: ERROR set, value unchanged, traffic still flowing
    earlier = delivered;
    config_access(AGENT_CORE, OPCODE_WRITE, REG_BUBBLE, 57, 0, STATUS_REFUSED, "BUBBLE write 57 refused");
    config_access(AGENT_LLC, OPCODE_WRITE, REG_VC_RESERVE, reserve_word('{0, 0, 0}), 0, STATUS_REFUSED,
                  "VC_RESERVE write 0,0,0 refused");
    config_access(AGENT_CORE, OPCODE_WRITE, REG_LANE_ENABLE, 0, 0, STATUS_REFUSED, "LANE_ENABLE write 0 refused");
    config_access(2 + 1, OPCODE_WRITE, REG_VC_RESERVE, reserve_word('{22, 22, 22}), 0, STATUS_REFUSED,
                  "VC_RESERVE write 22,22,22 (sum 66) refused");
    config_access(AGENT_LLC, OPCODE_WRITE, REG_VC_RESERVE, reserve_word('{5, 20, 20}), 0, STATUS_REFUSED,
                  "VC_RESERVE write 5,20,20 (below BUBBLE 6) refused");
    config_access(AGENT_CORE, OPCODE_WRITE, REG_BUBBLE, 3, 0, STATUS_REFUSED, "BUBBLE write 3 refused");
    config_access(AGENT_CORE, OPCODE_WRITE, REG_STOP_ID, 7, 0, STATUS_REFUSED, "STOP_ID write refused");
    config_access(AGENT_LLC, 2, REG_BUBBLE, 5, 0, STATUS_REFUSED, "opcode 2 refused");
    config_access(AGENT_CORE, OPCODE_READ, 5, 0, 0, STATUS_REFUSED, "read of register 5 refused");
    config_access(AGENT_CORE, OPCODE_WRITE, REG_BUBBLE, 5, 1, STATUS_REFUSED, "BUBBLE write with bad check bits refused");
    config_access(2 + 0, OPCODE_READ, REG_BUBBLE, 0, 1, STATUS_REFUSED, "read with bad check bits from ring refused");
    config_access(AGENT_LLC, OPCODE_READ, REG_ERROR, 0, 0, STATUS_DONE, "ERROR read after refusals");
    if (delivered - earlier < 200)
      fail($sformatf("only %0d flits delivered during the refused writes", delivered - earlier));
    else
      $display("CHECK config: %0d transit flits delivered during the refused writes", delivered - earlier);
    config_access(AGENT_CORE, OPCODE_WRITE, REG_ERROR, 32'h1, 0, STATUS_DONE, "ERROR write 1 clears bit 0");

    // dropped flits: invalid destinations set ERROR[1], a snoop to the unit sets ERROR[0]
    push_agent(AGENT_CORE, agent_flit(VC_REQUEST, 13, AGENT_CORE, new_tag()), cycle);
    cycles(40);
    push_agent(AGENT_LLC, agent_flit(VC_SNOOP, (stop + 2) % STOPS, 3, new_tag()), cycle);
    cycles(40);
    config_access(AGENT_CORE, OPCODE_READ, REG_ERROR, 0, 0, STATUS_DONE, "ERROR read after invalid destinations");
    if (settings.error != 2'b10)
      fail("model ERROR is not 2 after invalid destinations");
    push_agent(AGENT_LLC, agent_flit(VC_SNOOP, stop, AGENT_CONFIG, new_tag()), cycle);
    cycles(40);
    config_access(AGENT_CORE, OPCODE_READ, REG_ERROR, 0, 0, STATUS_DONE, "ERROR read after a snoop to the unit");
    config_access(AGENT_LLC, OPCODE_WRITE, REG_ERROR, 32'h3, 0, STATUS_DONE, "ERROR write 3 clears both bits");

    // every class from each agent: to the unit, to invalid destinations and to both agents here
    traffic_off();
    for (int a = 0; a < agent_count; a++)
      for (int v = VC_SNOOP; v < vc_count; v++)
        push_agent_packet(a, agent_flit(v, stop, AGENT_CONFIG, new_tag()));
    cycles(60);
    config_access(AGENT_CORE, OPCODE_READ, REG_ERROR, 0, 0, STATUS_DONE, "ERROR read after snoop and data flits to the unit");
    config_access(AGENT_CORE, OPCODE_WRITE, REG_ERROR, 32'h1, 0, STATUS_DONE, "ERROR write 1 clears bit 0");
    for (int a = 0; a < agent_count; a++)
      for (int v = 0; v < vc_count; v++) begin
        push_agent_packet(a, agent_flit(v, STOPS + random_below(4), random_below(3), new_tag()));
        push_agent_packet(a, agent_flit(v, random_below(STOPS), 3, new_tag()));
      end
    cycles(60);
    config_access(AGENT_LLC, OPCODE_READ, REG_ERROR, 0, 0, STATUS_DONE, "ERROR read after invalid destinations of every class");
    config_access(AGENT_LLC, OPCODE_WRITE, REG_ERROR, 32'h2, 0, STATUS_DONE, "ERROR write 2 clears bit 1");
    for (int a = 0; a < agent_count; a++)
      for (int v = 0; v < vc_count; v++) begin
        push_agent_packet(a, agent_flit(v, stop, a, new_tag()));
        push_agent_packet(a, agent_flit(v, stop, 1 - a, new_tag()));
      end
    settle(200, "local flits of every class");
    $display("CHECK config: snoop and data flits to the unit and invalid destinations dropped, local flits of every class delivered");

    // restore the lanes and BUBBLE
    config_access(AGENT_CORE, OPCODE_WRITE, REG_LANE_ENABLE, 32'hf, 0, STATUS_DONE, "LANE_ENABLE write 1111");
    config_access(AGENT_CORE, OPCODE_WRITE, REG_BUBBLE, 4, 0, STATUS_DONE, "BUBBLE write 4");
    config_access(AGENT_LLC, OPCODE_WRITE, REG_VC_RESERVE, reserve_word('{20, 20, 24}), 0, STATUS_DONE,
                  "VC_RESERVE write 20,20,24");

    // responses for each lane output wait for BUBBLE room
    for (int o = 0; o < lane_count; o++)
      response_room_trial(o);

    // Reservations under load: every lane output's downstream holds every VC,
    // so adopting 12,12,40 at once would overflow it; then requests and
    // snoops drain while data is still held. The agents stay quiet while the
    // outputs are held, because their queued flits would block the request.
    traffic_on(100);
    for (int a = 0; a < agent_count; a++)
      inj_auto[a] = 0;
    for (int o = 0; o < lane_count; o++)
      for (int v = 0; v < vc_count; v++) begin
        rx_hold[o][v] = 1;
        rx_peak[o][v] = 0;
      end
    cycles(300);
    for (int o = 0; o < lane_count; o++)
      $display("CHECK config: %s downstream holds %0d requests, %0d snoops, %0d data flits before the write",
               port_name(o), rx_occ[o][0], rx_occ[o][1], rx_occ[o][2]);
    config_access(AGENT_LLC, OPCODE_WRITE, REG_VC_RESERVE, reserve_word('{12, 12, 40}), 0, STATUS_DONE,
                  "VC_RESERVE write 12,12,40 under load");
    cycles(200);
    for (int o = 0; o < lane_count; o++) begin
      rx_hold[o][VC_REQUEST] = 0;
      rx_hold[o][VC_SNOOP] = 0;
    end
    cycles(400);
    for (int o = 0; o < lane_count; o++) begin
      $display("CHECK config: %s peaks after 12,12,40: request %0d, snoop %0d, data %0d", port_name(o), rx_peak[o][0],
               rx_peak[o][1], rx_peak[o][2]);
      if (rx_peak[o][VC_DATA] <= 24)
        fail($sformatf("%s data VC never used the raised reservation", port_name(o)));
      rx_hold[o][VC_DATA] = 0;
    end
    for (int a = 0; a < agent_count; a++)
      inj_auto[a] = 1;
    cycles(200);
    rx_hold[1][VC_SNOOP] = 1;
    config_access(AGENT_CORE, OPCODE_WRITE, REG_VC_RESERVE, reserve_word('{20, 20, 24}), 0, STATUS_DONE,
                  "VC_RESERVE write 20,20,24 under load");
    cycles(300);
    rx_hold[1][VC_SNOOP] = 0;
    cycles(100);
    config_access(AGENT_CORE, OPCODE_READ, REG_VC_RESERVE, 0, 0, STATUS_DONE, "VC_RESERVE read under load");
    reserve_fill('{8, 8, 48});
    reserve_fill('{20, 20, 24});
  endtask

  // After a VC_RESERVE write and a quiet spell every lane output has adopted
  // the new values: transit traffic with the credits withheld fills each VC
  // downstream to them.
  task automatic reserve_fill(int reserve [VCS]);
    traffic_off();
    release_holds();
    settle(500, "before a reservation fill");
    config_access(AGENT_CORE, OPCODE_WRITE, REG_VC_RESERVE, reserve_word(reserve), 0, STATUS_DONE,
                  $sformatf("VC_RESERVE write %0d,%0d,%0d", reserve[0], reserve[1], reserve[2]));
    cycles(160);
    lane_eject_percent = 0;
    for (int lane = 0; lane < lane_count; lane++) begin
      lane_auto[lane] = 1;
      lane_offer[lane] = 100;
      lane_classes[lane] = 3'b111;
      for (int v = 0; v < vc_count; v++)
        rx_hold[lane][v] = 1;
    end
    cycles(400);
    for (int o = 0; o < lane_count; o++) begin
      for (int v = 0; v < vc_count; v++)
        check_filled("reservation fill", o, v, reserve[v]);
      $display("CHECK config: %s filled to %0d, %0d, %0d downstream with VC_RESERVE %0d,%0d,%0d", port_name(o), rx_occ[o][0],
               rx_occ[o][1], rx_occ[o][2], reserve[0], reserve[1], reserve[2]);
    end
    traffic_off();
    release_holds();
    lane_eject_percent = 10;
    settle(500, "after a reservation fill");
  endtask

  // Age ranking (DR-07): the downstream of `lane` is filled to one entry short
  // of the transit rule, a core or LLC request and a transit snoop then wait,
  // the older one by `hold` cycles, and credits for both VCs return in one cycle.
  task automatic age_trial(int lane, int agent, bit inject_older, int hold);
    int unsigned inject_tag;
    int unsigned snoop_tag;
    int unsigned first;
    int unsigned second;
    while (rx_fifo[lane].size() != 0)
      @(negedge clk);
    cycles(4);
    for (int v = 0; v < vc_count; v++)
      rx_hold[lane][v] = 1;
    for (int k = 0; k < 19; k++) begin
      push_lane(lane, ring_flit(lane, VC_REQUEST, 0, 0, new_tag()), cycle);
      push_lane(lane, ring_flit(lane, VC_SNOOP, 0, 0, new_tag()), cycle);
    end
    settle(200, "filling a lane output");
    inject_tag = new_tag();
    snoop_tag = new_tag();
    first = inject_older ? inject_tag : snoop_tag;
    second = inject_older ? snoop_tag : inject_tag;
    if (inject_older)
      push_agent(agent, agent_flit(VC_REQUEST, destination_for(agent, lane), AGENT_LLC, inject_tag), cycle);
    else
      push_lane(lane, ring_flit(lane, VC_SNOOP, 0, 0, snoop_tag), cycle);
    cycles(hold);
    if (inject_older)
      push_lane(lane, ring_flit(lane, VC_SNOOP, 0, 0, snoop_tag), cycle);
    else
      push_agent(agent, agent_flit(VC_REQUEST, destination_for(agent, lane), AGENT_LLC, inject_tag), cycle);
    cycles(20);
    if (delivered_at.exists(inject_tag) || delivered_at.exists(snoop_tag))
      fail($sformatf("a flit left %s while its credits were withheld", port_name(lane)));
    rx_force[lane] = 3'b001;
    cycles(3);
    rx_force[lane] = 3'b001;
    cycles(10);
    rx_force[lane] = 3'b011;
    cycles(30);
    if (!delivered_at.exists(first) || !delivered_at.exists(second))
      fail($sformatf("%s: request or snoop did not leave after the credits returned", port_name(lane)));
    else if (delivered_at[first] > delivered_at[second])
      fail($sformatf("%s: %s that waited %0d cycles lost to one that waited %0d", port_name(lane),
                     inject_older ? "injected request" : "transit snoop", delivered_at[first] - sent_at[first],
                     delivered_at[second] - sent_at[second]));
    else if (inject_older)
      $display("CHECK starvation: %s, %s request held %0d cycles left ahead of a younger transit snoop", port_name(lane),
               port_name(PORT_CORE + agent), delivered_at[first] - sent_at[first]);
    else
      $display("CHECK starvation: %s, transit snoop held %0d cycles left ahead of a younger %s request", port_name(lane),
               delivered_at[first] - sent_at[first], port_name(PORT_CORE + agent));
    for (int v = 0; v < vc_count; v++)
      rx_hold[lane][v] = 0;
    settle(300, "after an age trial");
  endtask

  // Second review case 4: a transit stream of class `vc` on `lane` with one
  // credit per cycle downstream, and an injection of that class for `lane`.
  task automatic stream_trial(int lane, int agent, int vc);
    int unsigned tag;
    flit_t flit;
    int latency;
    int bound;
    bound = STARVE_WAIT + 24;
    while (rx_fifo[lane].size() != 0)
      @(negedge clk);
    lane_auto[lane] = 1;
    lane_offer[lane] = 100;
    lane_classes[lane] = 3'(1 << vc);
    rx_hold[lane][vc] = 1;
    cycles(60);
    rx_hold[lane][vc] = 0;
    rx_delay = 0;
    rx_delay_span = 1;
    cycles(40);
    tag = new_tag();
    flit = agent_flit(vc, destination_for(agent, lane), AGENT_LLC, tag);
    push_agent(agent, flit, cycle);
    if (vc == VC_DATA)
      push_agent(agent, tail_of(flit), cycle);
    wait_for(tag, 400, latency);
    if (latency < 0 || latency > bound)
      fail($sformatf("%s request of VC %0d against a transit stream on %s waited %0d cycles, bound %0d",
                     port_name(PORT_CORE + agent), vc, port_name(lane), latency, bound));
    else
      $display("CHECK starvation: %s VC %0d injection against a transit stream on %s left after %0d cycles (bound %0d)",
               port_name(PORT_CORE + agent), vc, port_name(lane), latency, bound);
    lane_auto[lane] = 0;
    rx_delay = 2;
    rx_delay_span = 3;
    settle(300, "after a transit stream");
  endtask

  // Starvation hold against withheld credits. Outputs `lane` and `other` are
  // filled to a room of 2 for `vc`, enough for a transit head and short of
  // BUBBLE, and an injected head for `lane` waits there. A transit head that
  // arrives 20 cycles later is held back. Two credits then let the injected
  // head pass, which ends the hold, and the transit head follows at once. A
  // transit head on `other` is never held, since nothing is injected there.
  task automatic hold_trial(int lane, int other, int agent, int vc);
    int unsigned inject;
    int unsigned last;
    int unsigned held;
    int unsigned free;
    int start;
    int latency;
    int free_latency;
    flit_t flit;
    while (rx_fifo[lane].size() != 0 || rx_fifo[other].size() != 0)
      @(negedge clk);
    rx_hold[lane][vc] = 1;
    rx_hold[other][vc] = 1;
    for (int k = 0; k < RESERVE_RESET[vc] - 2; k += vc == VC_DATA ? 2 : 1) begin
      flit = ring_flit(lane, vc, 0, 0, new_tag());
      if (vc == VC_DATA)
        push_lane_packet(lane, flit, cycle);
      else
        push_lane(lane, flit, cycle);
      flit = ring_flit(other, vc, 0, 0, new_tag());
      if (vc == VC_DATA)
        push_lane_packet(other, flit, cycle);
      else
        push_lane(other, flit, cycle);
    end
    settle(200, "filling two outputs before a hold");
    if (rx_occ[lane][vc] != RESERVE_RESET[vc] - 2 || rx_occ[other][vc] != RESERVE_RESET[vc] - 2)
      fail($sformatf("VC %0d downstream of %s and %s holds %0d and %0d flits, %0d sent", vc, port_name(lane),
                     port_name(other), rx_occ[lane][vc], rx_occ[other][vc], RESERVE_RESET[vc] - 2));

    // the injected packet waits with room 2
    inject = new_tag();
    last = inject;
    flit = agent_flit(vc, destination_for(agent, lane), AGENT_LLC, inject);
    push_agent(agent, flit, cycle);
    if (vc == VC_DATA) begin
      push_agent(agent, tail_of(flit), cycle);
      last = inject + 1;
    end
    while (!sent_at.exists(last))
      @(negedge clk);
    start = sent_at[last];

    // transit heads inside the hold, then two credits for the injected head
    held = new_tag();
    flit = ring_flit(lane, vc, 0, 0, held);
    if (vc == VC_DATA)
      push_lane_packet(lane, flit, start + 20);
    else
      push_lane(lane, flit, start + 20);
    free = new_tag();
    flit = ring_flit(other, vc, 0, 0, free);
    if (vc == VC_DATA)
      push_lane_packet(other, flit, start + 20);
    else
      push_lane(other, flit, start + 20);
    while (cycle < start + 24)
      @(negedge clk);
    rx_force[lane] = 3'(1 << vc);
    cycles(1);
    rx_force[lane] = 3'(1 << vc);
    wait_for(held, 60, latency);
    wait_for(free, 10, free_latency);
    if (!delivered_at.exists(last) || latency < 0)
      fail($sformatf("%s VC %0d: injected packet or held transit head did not leave after two credits", port_name(lane), vc));
    else if (delivered_at[held] < delivered_at[inject])
      fail($sformatf("%s VC %0d: transit head left in cycle %0d, before the %s head it should wait for (cycle %0d)",
                     port_name(lane), vc, delivered_at[held], port_name(PORT_CORE + agent), delivered_at[inject]));
    else if (delivered_at[held] > delivered_at[last] + 2)
      fail($sformatf("%s VC %0d: transit head left %0d cycles after the %s packet that ended its hold",
                     port_name(lane), vc, delivered_at[held] - delivered_at[last], port_name(PORT_CORE + agent)));
    else
      $display("CHECK hold: %s VC %0d, transit head held %0d cycles until the %s head passed", port_name(lane), vc,
               latency, port_name(PORT_CORE + agent));
    if (free_latency < 0 || free_latency > 4)
      fail($sformatf("%s VC %0d: transit head with room 2 and nothing injected there waited %0d cycles",
                     port_name(other), vc, free_latency));
    rx_hold[lane][vc] = 0;
    rx_hold[other][vc] = 0;
    settle(300, "after a hold trial");
  endtask

  // A waiting injected tail starts no hold. The data VC of `lane` is left with
  // room 4, the injected packet's head (a core or LLC packet, or a
  // configuration response for SOURCE_RESPONSE) takes it in a gap of a stream of
  // older transit requests, and its tail then waits 20 cycles with room 3 for
  // the next gap. A transit data head behind the stream must follow the tail
  // at once.
  task automatic tail_wait_trial(int lane, int injector);
    localparam int BURST = 20;
    int start;
    int latency;
    int unsigned tag;
    int unsigned transit;
    flit_t flit;
    header_t header;
    settle(300, "before a tail wait trial");
    while (rx_fifo[lane].size() != 0)
      @(negedge clk);
    rx_hold[lane][VC_DATA] = 1;
    for (int k = 0; k < RESERVE_RESET[VC_DATA] - bubble_bound; k += 2)
      push_lane_packet(lane, ring_flit(lane, VC_DATA, 0, 0, new_tag()), cycle);
    settle(200, "filling the data VC before a tail wait trial");
    cycles(4);

    // two bursts of old requests with a one-cycle gap, then the transit data packet
    start = cycle + 3;
    for (int k = 0; k <= 2 * BURST; k++)
      if (k != BURST) begin
        flit = ring_flit(lane, VC_REQUEST, 0, 0, new_tag());
        header = header_of(flit);
        header.stamp = 10'(cycle - 500);
        push_lane(lane, with_header(flit, header), start + k);
      end
    transit = new_tag();
    push_lane_packet(lane, ring_flit(lane, VC_DATA, 0, 0, transit), start + 2 * BURST + 1);
    tag = new_tag();
    if (injector == SOURCE_RESPONSE) begin
      while (cycle < start - 1)
        @(negedge clk);
      if (!response_by(lane, tag))
        fail($sformatf("no configuration response leaves by %s", port_name(lane)));
    end else begin
      flit = agent_flit(VC_DATA, destination_for(injector - INPUT_CORE, lane), AGENT_LLC, tag);
      push_agent(injector - INPUT_CORE, flit, start);
      push_agent(injector - INPUT_CORE, tail_of(flit), start);
    end
    wait_for(transit, 200, latency);
    if (latency < 0 || latency > 6)
      fail($sformatf("%s: transit data head waited %0d cycles behind a tail of input %0d that waited with room 3",
                     port_name(lane), latency, injector));
    else
      $display("CHECK hold: %s, transit data head left %0d cycles after arrival behind a waiting tail of input %0d",
               port_name(lane), latency, injector);
    rx_hold[lane][VC_DATA] = 0;
    settle(300, "after a tail wait trial");
  endtask

  // A hold ends at the grant of an injected head even when a second one waits
  // behind it. A transit stream of `vc` fills the downstream of `lane` with its
  // credits withheld, and two injected packets of `vc` for `lane` from `agent`
  // wait there. Once the hold has begun, credits raise the room to exactly
  // BUBBLE, and none follow until 16 cycles after the first packet left. The
  // second head is then short of room and a transit head is not, so a transit
  // head must leave between the two packets.
  // The second data packet comes from the other agent. From the same agent no
  // head would wait while the first tail passes, and that alone ends a hold.
  task automatic back_to_back_trial(int lane, int agent, int vc);
    localparam int LIMIT = 300;
    int unsigned tags [2];
    int unsigned first;
    int unsigned first_last;
    int unsigned second;
    int length;
    int source;
    int send;
    int credit_at;
    int credits;
    int room_before;
    int room_after;
    int waiting_after;
    int left_at;
    int transit_heads [$];
    int between;
    flit_t flit;
    header_t header;
    string what;
    settle(300, "before two injected packets back to back");
    while (rx_fifo[lane].size() != 0)
      @(negedge clk);
    length = vc == VC_DATA ? 2 : 1;
    what = $sformatf("%s VC %0d, %s then %s", port_name(lane), vc, port_name(PORT_CORE + agent),
                     port_name(PORT_CORE + (vc == VC_DATA ? 1 - agent : agent)));

    // transit stream against withheld credits
    rx_hold[lane][vc] = 1;
    lane_auto[lane] = 1;
    lane_offer[lane] = 100;
    lane_classes[lane] = 3'(1 << vc);
    cycles(60);
    room_before = settings.reserve[vc] - rx_occ[lane][vc];
    if (room_before >= 2 || tx_occ[lane][vc] == 0)
      fail($sformatf("%s: downstream room %0d and %0d transit flits in the stop before injection, expected below 2 and some",
                     what, room_before, tx_occ[lane][vc]));

    // two injected packets queued back to back
    // The second agent's packet comes 4 cycles later, so that the named agent's head is the older
    // one and goes first, since a tie would go to the core.
    send = cycle;
    for (int k = 0; k < 2; k++) begin
      source = vc == VC_DATA && k == 1 ? 1 - agent : agent;
      tags[k] = new_tag();
      flit = agent_flit(vc, destination_for(source, lane), AGENT_LLC, tags[k]);
      push_agent(source, flit, send + (source == agent ? 0 : 4));
      if (vc == VC_DATA)
        push_agent(source, tail_of(flit), send + (source == agent ? 0 : 4));
    end

    // room up to BUBBLE inside the hold, then no credit until 16 cycles after the first packet
    credit_at = send + STARVE_WAIT + 8;
    credits = settings.bubble - room_before;
    first = 0;
    room_after = -1;
    left_at = -1;
    while (cycle < send + LIMIT && !(delivered_at.exists(tags[0] + length - 1) && delivered_at.exists(tags[1] + length - 1))) begin
      if (cycle >= credit_at && credits > 0) begin
        rx_force[lane] = 3'(1 << vc);
        credits--;
      end
      if (first == 0)
        for (int k = 0; k < 2; k++)
          if (delivered_at.exists(tags[k] + length - 1)) begin
            first = tags[k];
            second = tags[1 - k];
            left_at = delivered_at[tags[k] + length - 1];
            room_after = settings.reserve[vc] - rx_occ[lane][vc];
            waiting_after = tx_occ[lane][vc];
          end
      if (left_at >= 0 && cycle == left_at + 16)
        rx_hold[lane][vc] = 0;
      header = header_of(ring_out_flit[lane]);
      if (ring_out_valid[lane] && int'(header.vc) == vc && !is_tail(header) && int'(header.source_stop) != stop)
        transit_heads.push_back(cycle);
      @(negedge clk);
    end
    lane_auto[lane] = 0;
    rx_hold[lane][vc] = 0;

    // set-up, then the order at the output
    first_last = first + length - 1;
    if (first == 0 || !delivered_at.exists(second)) begin
      fail($sformatf("%s: injected packets did not both leave within %0d cycles", what, LIMIT));
    end else if (first != tags[0]) begin
      fail($sformatf("%s: the packet queued second left first", what));
    end else if (delivered_at[first] < credit_at || room_after < 2 || room_after >= settings.bubble || waiting_after == 0) begin
      fail($sformatf("%s: first packet left in cycle %0d (credits from %0d) with room %0d after it and %0d transit flits in the stop, expected room 2 to %0d and some",
                     what, delivered_at[first] - send, credit_at - send, room_after, waiting_after, settings.bubble - 1));
    end else begin
      between = 0;
      foreach (transit_heads[k])
        if (transit_heads[k] > delivered_at[first_last] && transit_heads[k] < delivered_at[second])
          between++;
      if (between == 0)
        fail($sformatf("%s: no transit head left between the injected packets (cycles %0d and %0d), room %0d after the first",
                       what, delivered_at[first_last] - send, delivered_at[second] - send, room_after));
      else
        $display("CHECK hold: %s, transit heads between the injected packets (cycles %0d and %0d): %0d, room %0d after the first",
                 what, delivered_at[first_last] - send, delivered_at[second] - send, between, room_after);
    end
    settle(300, "after two injected packets back to back");
  endtask

  // A configuration response head ends a hold like any injected head. A
  // transit stream keeps the data VC of `port` short of room until the
  // response head starts a hold, credits then raise the room to exactly
  // BUBBLE, and the head leaves in a one-cycle gap of older transit requests,
  // with a data packet from `agent` waiting behind it. When the tail follows
  // at once, a transit data head must leave before that packet, since the
  // count restarted at the head. When `tail_wait` requests keep the tail back
  // past STARVE_WAIT, the packet has started a new hold and none may.
  task automatic response_hold_trial(int port, int agent, int tail_wait);
    localparam int LIMIT = 300;
    localparam int BURST = 30;
    int start;
    int credit_at;
    int credits;
    int room_before;
    int room_after;
    int waiting_after;
    int head_at;
    int tail_at;
    int packet_at;
    int between;
    int transit_heads [$];
    int unsigned packet;
    bit short_tail;
    flit_t flit;
    header_t header;
    string what;
    settle(300, "before a response hold trial");
    while (rx_fifo[port].size() != 0)
      @(negedge clk);
    short_tail = tail_wait < STARVE_WAIT;
    if (short_tail)
      what = $sformatf("%s, response tail right behind its head, then a %s packet", port_name(port), port_name(PORT_CORE + agent));
    else
      what = $sformatf("%s, response tail held back from its head, then a %s packet", port_name(port), port_name(PORT_CORE + agent));

    // transit data stream, credits withheld
    rx_hold[port][VC_DATA] = 1;
    lane_auto[port] = 1;
    lane_offer[port] = 100;
    lane_classes[port] = 3'(1 << VC_DATA);
    cycles(60);
    lane_auto[port] = 0;
    room_before = settings.reserve[VC_DATA] - rx_occ[port][VC_DATA];
    if (room_before >= 2 || tx_occ[port][VC_DATA] == 0)
      fail($sformatf("%s: downstream room %0d and %0d transit flits in the stop before the request, expected below 2 and some",
                     what, room_before, tx_occ[port][VC_DATA]));

    // request and a younger packet
    start = cycle;
    if (!response_by(port, new_tag()))
      fail($sformatf("no configuration response leaves by %s", port_name(port)));
    packet = new_tag();
    flit = agent_flit(VC_DATA, destination_for(agent, port), AGENT_LLC, packet);
    push_agent(agent, flit, start + 12);
    push_agent(agent, tail_of(flit), start + 12);

    // older requests with one gap
    for (int k = 0; k <= BURST + tail_wait; k++)
      if (k != BURST) begin
        flit = ring_flit(port, VC_REQUEST, 0, 0, new_tag());
        header = header_of(flit);
        header.stamp = 10'(cycle - 500);
        push_lane(port, with_header(flit, header), start + 30 + k);
      end

    // credits to BUBBLE, then none
    credit_at = start + 40;
    credits = settings.bubble - room_before;
    head_at = -1;
    tail_at = -1;
    packet_at = -1;
    room_after = -1;
    waiting_after = 0;
    while (cycle < start + LIMIT && packet_at < 0) begin
      if (cycle >= credit_at && credits > 0) begin
        rx_force[port] = 3'(1 << VC_DATA);
        credits--;
      end
      if (tail_at >= 0 && room_after < 0) begin
        room_after = settings.reserve[VC_DATA] - rx_occ[port][VC_DATA];
        waiting_after = tx_occ[port][VC_DATA];
      end
      if (tail_at >= 0 && cycle == tail_at + 16)
        rx_hold[port][VC_DATA] = 0;
      header = header_of(ring_out_flit[port]);
      if (ring_out_valid[port] && int'(header.vc) == VC_DATA) begin
        if (int'(header.source_stop) == stop && header.source_agent == 2'(AGENT_CONFIG)) begin
          if (is_tail(header))
            tail_at = cycle;
          else
            head_at = cycle;
        end else if (ring_out_flit[port][287:256] == packet) begin
          packet_at = cycle;
        end else if (int'(header.source_stop) != stop && !is_tail(header)) begin
          transit_heads.push_back(cycle);
        end
      end
      @(negedge clk);
    end
    rx_hold[port][VC_DATA] = 0;

    // set-up, then the order
    if (head_at < 0 || tail_at < 0 || packet_at < 0) begin
      fail($sformatf("%s: response or packet did not leave within %0d cycles", what, LIMIT));
    end else if (head_at < credit_at || tail_at > packet_at || room_after < 2 || room_after >= settings.bubble || waiting_after == 0) begin
      fail($sformatf("%s: response head in cycle %0d (credits from %0d), tail in %0d, packet in %0d, room %0d after the response and %0d transit flits in the stop, expected room 2 to %0d and some",
                     what, head_at - start, credit_at - start, tail_at - start, packet_at - start, room_after, waiting_after,
                     settings.bubble - 1));
    end else if (short_tail ? tail_at - head_at > 4 : tail_at - head_at <= STARVE_WAIT + 2) begin
      fail($sformatf("%s: response tail %0d cycles after its head", what, tail_at - head_at));
    end else begin
      between = 0;
      foreach (transit_heads[k])
        if (transit_heads[k] > tail_at && transit_heads[k] < packet_at)
          between++;
      if (short_tail && between == 0)
        fail($sformatf("%s: no transit data head left between the response (cycles %0d and %0d) and the packet (cycle %0d), room %0d after the response",
                       what, head_at - start, tail_at - start, packet_at - start, room_after));
      else if (!short_tail && between != 0)
        fail($sformatf("%s: %0d transit data heads left between the response tail (cycle %0d) and the packet (cycle %0d), %0d cycles after the response head",
                       what, between, tail_at - start, packet_at - start, tail_at - head_at));
      else
        $display("CHECK hold: %s, response in cycles %0d and %0d, packet in %0d, transit data heads between: %0d, room %0d after the response",
                 what, head_at - start, tail_at - start, packet_at - start, between, room_after);
    end
    settle(300, "after a response hold trial");
  endtask

  task automatic run_hold();
    $display("RUN hold: an injected head short of room on each lane output and VC from each agent, transit heads held until it passes; no hold for a waiting tail; transit heads pass between two injected packets of one VC once the first is granted; a configuration response head ends a hold and restarts the count");
    lane_eject_percent = 0;
    for (int lane = 0; lane < lane_count; lane++)
      for (int vc = 0; vc < vc_count; vc++)
        for (int agent = 0; agent < agent_count; agent++)
          hold_trial(lane, (lane + 1 + random_below(3)) % LANES, agent, vc);
    for (int lane = 0; lane < lane_count; lane++)
      for (int injector = INPUT_CORE; injector <= SOURCE_RESPONSE; injector++)
        tail_wait_trial(lane, injector);
    for (int lane = 0; lane < lane_count; lane++)
      for (int vc = 0; vc < vc_count; vc++)
        for (int agent = 0; agent < agent_count; agent++)
          back_to_back_trial(lane, agent, vc);
    for (int lane = 0; lane < lane_count; lane++) begin
      response_hold_trial(lane, lane % 2, 0);
      response_hold_trial(lane, 1 - lane % 2, STARVE_WAIT + 8);
    end
  endtask

  // withheld credits, age ranking, backlog and transit streams against injection
  task automatic run_starvation();
    int unsigned tag;
    int latency;
    $display("RUN starvation: heads held 600 cycles by withheld credits on every lane, older requests behind lane backlogs, transit streams with one credit per cycle");
    lane_stamp_spread = 0;
    lane_eject_percent = 0;
    for (int lane = 0; lane < lane_count; lane++)
      for (int agent = 0; agent < agent_count; agent++) begin
        age_trial(lane, agent, 1, agent == lane % 2 ? 600 : 100);
        age_trial(lane, agent, 0, agent == lane % 2 ? 100 : 600);
      end

    // DR-01: snoop backlog on a lane, then an older request to that lane
    for (int lane = 0; lane < lane_count; lane += 3) begin
      lane_auto[lane] = 1;
      lane_offer[lane] = 100;
      lane_classes[lane] = 3'b010;
      rx_hold[lane][VC_SNOOP] = 1;
      cycles(60);
      rx_hold[lane][VC_SNOOP] = 0;
      cycles(3);
      tag = new_tag();
      push_agent(lane % 2, agent_flit(VC_REQUEST, destination_for(lane % 2, lane), AGENT_CORE, tag), cycle);
      wait_for(tag, 200, latency);
      if (latency < 0 || latency > 64)
        fail($sformatf("request behind a snoop backlog on %s waited %0d cycles, bound 64", port_name(lane), latency));
      else
        $display("CHECK starvation: %s request behind a snoop backlog on %s left after %0d cycles (bound 64)",
                 port_name(PORT_CORE + lane % 2), port_name(lane), latency);
      lane_auto[lane] = 0;
      settle(300, "after a backlog");
    end

    for (int lane = 0; lane < lane_count; lane++) begin
      stream_trial(lane, lane % 2, VC_REQUEST);
      stream_trial(lane, 1 - lane % 2, VC_SNOOP);
      stream_trial(lane, lane % 2, VC_DATA);
    end
  endtask

  // Starvation hold against a slow downstream. From the start of the trial
  // `lane` carries transit flits of `vc` for its own output, whose downstream
  // returns one credit every `period` cycles, or with `period` 0 frees each
  // entry `delay` cycles after it arrives. At cycle 300 + `offset` of the trial
  // `agent` injects one flit of `vc` for that output.
  task automatic slow_credit_trial(int lane, int agent, int vc, int period, int delay, int offset);
    int start;
    int send;
    int bound;
    int occupied;
    int latency;
    int unsigned tag;
    string what;
    settle(300, "before a slow credit trial");
    while (rx_fifo[lane].size() != 0)
      @(negedge clk);

    // The hold starts STARVE_WAIT cycles after the head arrives, with a room of at least 1
    // since transit needs 2. The head then waits for BUBBLE - 1 credits at one per period, or
    // at BUBBLE 20 for the last taken entry to be freed, and 12 cycles cover the pipeline.
    if (period > 0) begin
      rx_hold[lane][vc] = 1;
      bound = STARVE_WAIT + (settings.bubble - 1) * period + 12;
      what = $sformatf("one credit every %0d cycles", period);
    end else begin
      rx_delay = delay;
      rx_delay_span = 1;
      bound = STARVE_WAIT + delay + 12;
      what = $sformatf("entries freed %0d cycles after arrival", delay);
    end
    what = $sformatf("%s VC %0d from %s against transit on %s with %s at BUBBLE %0d, sent at cycle %0d",
                     port_name(lane), vc, port_name(PORT_CORE + agent), port_name(lane), what, settings.bubble,
                     300 + offset);

    // transit stream and the injected flit
    lane_auto[lane] = 1;
    lane_offer[lane] = 100;
    lane_classes[lane] = 3'(1 << vc);
    start = cycle;
    send = start + 300 + offset;
    tag = new_tag();
    push_agent(agent, agent_flit(vc, destination_for(agent, lane), AGENT_LLC, tag), send);
    occupied = -1;
    while (!delivered_at.exists(tag) && cycle <= send + bound) begin
      if (period > 0 && (cycle - start) % period == 0)
        rx_force[lane] = 3'(1 << vc);
      if (cycle == send)
        occupied = rx_occ[lane][vc];
      @(negedge clk);
    end

    // The stream must have kept the room short of BUBBLE, or the trial shows nothing.
    if (occupied < 0 || settings.reserve[vc] - occupied >= settings.bubble)
      fail($sformatf("%s: %0d of %0d entries taken downstream when the flit was sent, room not short of BUBBLE",
                     what, occupied, settings.reserve[vc]));
    if (!sent_at.exists(tag) || sent_at[tag] != send)
      fail($sformatf("%s: injected flit not sent at its cycle", what));
    else if (!delivered_at.exists(tag))
      fail($sformatf("%s: injected flit has not left after %0d cycles, bound %0d", what, cycle - send, bound));
    else begin
      latency = delivered_at[tag] - send;
      if (latency > bound)
        fail($sformatf("%s: injected flit waited %0d cycles, bound %0d", what, latency, bound));
      else
        $display("CHECK slow_credit: %s, injected flit left after %0d cycles (bound %0d)", what, latency, bound);
    end
    lane_auto[lane] = 0;
    rx_hold[lane][vc] = 0;
    rx_delay = 2;
    rx_delay_span = 3;
    settle(300, "after a slow credit trial");
  endtask

  // starvation holds against slow downstreams, the send time swept over the credit pattern
  task automatic run_slow_credit();
    int periods [2] = '{8, 40};
    int delays [3] = '{20, 30, 36};
    int trial;
    $display("RUN slow_credit: a transit stream of one class against one injected flit of that class, sent at each cycle of one credit every 8 or 40 cycles at BUBBLE 4, and at 8 points of the pattern of entries freed 20, 30 or 36 cycles after arrival at BUBBLE 20, for requests and snoops");
    lane_eject_percent = 0;
    watchdog = ticks + 60000;
    trial = 0;
    foreach (periods[p])
      for (int offset = 0; offset < periods[p]; offset++) begin
        slow_credit_trial(trial % lane_count, (trial + trial / lane_count) % 2, VC_REQUEST, periods[p], 0, offset);
        trial++;
      end

    // The stream refills each freed entry about 5 cycles later, so the credits repeat
    // every delay + 5 cycles, and the send times are spread over one repeat.
    config_access(AGENT_CORE, OPCODE_WRITE, REG_BUBBLE, 20, 0, STATUS_DONE, "BUBBLE write 20");
    foreach (delays[d])
      for (int vc = VC_REQUEST; vc <= VC_SNOOP; vc++)
        for (int k = 0; k < 8; k++) begin
          slow_credit_trial(trial % lane_count, (trial + trial / lane_count) % 2, vc, 0, delays[d], k * (delays[d] + 5) / 8);
          trial++;
        end
  endtask

  // A lowering that its own VC's traffic keeps waiting. With VC_RESERVE
  // 4, 4, 56 transit data packets keep the data VC of one lane output nearly
  // full downstream. VC_RESERVE 20, 20, 24 and BUBBLE 20 then leave 32 data
  // entries to be given back before the request and snoop reservations of that
  // output can rise to the room that a core snoop and request for it need.
  task automatic run_reserve_step();
    localparam int BOUND = 1000;
    int lane;
    int start;
    int latency;
    int low;
    int high;
    int unsigned tags [2];
    int classes [2];
    lane = random_below(LANES);
    classes = '{VC_SNOOP, VC_REQUEST};
    $display("RUN reserve_step: transit data packets fill the data VC of %s under VC_RESERVE 4,4,56, then VC_RESERVE 20,20,24 and BUBBLE 20, and a core snoop and request for %s",
             port_name(lane), port_name(lane));
    lane_eject_percent = 0;
    config_access(AGENT_CORE, OPCODE_WRITE, REG_VC_RESERVE, reserve_word('{4, 4, 56}), 0, STATUS_DONE, "VC_RESERVE write 4,4,56");

    // data stream, entries freed 60 cycles after arrival
    rx_delay = 60;
    rx_delay_span = 1;
    lane_auto[lane] = 1;
    lane_offer[lane] = 100;
    lane_classes[lane] = 3'(1 << VC_DATA);
    low = BUFFER_ENTRIES;
    high = 0;
    for (int k = 0; k < 400; k++) begin
      @(negedge clk);
      if (k >= 200 && rx_occ[lane][VC_DATA] < low)
        low = rx_occ[lane][VC_DATA];
      if (k >= 200 && rx_occ[lane][VC_DATA] > high)
        high = rx_occ[lane][VC_DATA];
    end
    $display("CHECK reserve_step: %s data VC held %0d to %0d entries downstream over the last 200 of 400 cycles of transit packets",
             port_name(lane), low, high);
    if (high < 54 || 56 - low >= 20)
      fail($sformatf("%s: transit packets kept %0d to %0d of 56 data entries downstream, not a room below 20", port_name(lane),
                     low, high));

    // new reservations and BUBBLE while the stream goes on
    config_access(AGENT_CORE, OPCODE_WRITE, REG_VC_RESERVE, reserve_word('{20, 20, 24}), 0, STATUS_DONE,
                  "VC_RESERVE write 20,20,24 under a data stream");
    config_access(AGENT_CORE, OPCODE_WRITE, REG_BUBBLE, 20, 0, STATUS_DONE, "BUBBLE write 20 under a data stream");
    for (int k = 0; k < 2; k++) begin
      tags[k] = new_tag();
      push_agent(AGENT_CORE, agent_flit(classes[k], destination_for(AGENT_CORE, lane), AGENT_LLC, tags[k]), cycle);
    end
    start = cycle;
    while (!(delivered_at.exists(tags[0]) && delivered_at.exists(tags[1])) && cycle < start + BOUND + 10)
      @(negedge clk);
    for (int k = 0; k < 2; k++) begin
      if (!sent_at.exists(tags[k]))
        fail($sformatf("%s: core VC %0d flit never sent", port_name(lane), classes[k]));
      else if (!delivered_at.exists(tags[k]))
        fail($sformatf("%s: core VC %0d flit has not left after %0d cycles, bound %0d, with %0d data entries taken downstream",
                       port_name(lane), classes[k], cycle - sent_at[tags[k]], BOUND, rx_occ[lane][VC_DATA]));
      else begin
        latency = delivered_at[tags[k]] - sent_at[tags[k]];
        if (latency > BOUND)
          fail($sformatf("%s: core VC %0d flit waited %0d cycles, bound %0d", port_name(lane), classes[k], latency, BOUND));
        else
          $display("CHECK reserve_step: %s core VC %0d flit left after %0d cycles (bound %0d)", port_name(lane), classes[k],
                   latency, BOUND);
      end
    end
    lane_auto[lane] = 0;
    rx_delay = 2;
    rx_delay_span = 3;
  endtask

  // packets whole, locks released, back-to-back injection, local traffic
  task automatic run_order();
    int unsigned head;
    int unsigned tag;
    int dest;
    int first;
    int latency;
    flit_t flit;
    $display("RUN order: configuration response against a core packet with a late tail, LANE_ENABLE write inside a packet, back-to-back injection, local traffic");

    // DR-02: LLC config read and a core data packet to the LLC with a late tail
    head = new_tag();
    flit = agent_flit(VC_DATA, stop, AGENT_LLC, head);
    push_agent(AGENT_CORE, flit, cycle);
    push_agent(AGENT_CORE, tail_of(flit), cycle + 30);
    config_access(AGENT_LLC, OPCODE_READ, REG_BUBBLE, 0, 0, STATUS_DONE, "read from LLC while a core packet to the LLC waits for its tail");
    settle(100, "DR-02 local");
    $display("CHECK order: response and core packet both whole at the LLC port");

    // DR-02 on a lane: ring request from a stop that the core also sends data to
    dest = (stop + STOPS - 2) % STOPS;
    head = new_tag();
    flit = agent_flit(VC_DATA, dest, AGENT_LLC, head);
    push_agent(AGENT_CORE, flit, cycle);
    push_agent(AGENT_CORE, tail_of(flit), cycle + 30);
    config_access(2 + 0, OPCODE_READ, REG_VC_RESERVE, 0, 0, STATUS_DONE, "ring read while a core packet on the same lane waits for its tail");
    settle(100, "DR-02 lane");
    $display("CHECK order: response and core packet both whole on %s", port_name(inject_target(header_of(flit), stop, 0, 4'hf)));

    // review case 5: LANE_ENABLE write between head and tail
    dest = destination_for(AGENT_CORE, 0);
    head = new_tag();
    flit = agent_flit(VC_DATA, dest, AGENT_CORE, head);
    push_agent(AGENT_CORE, flit, cycle);
    cycles(2);
    config_access(AGENT_LLC, OPCODE_WRITE, REG_LANE_ENABLE, 32'he, 0, STATUS_DONE, "LANE_ENABLE write 1110 between head and tail");
    push_agent(AGENT_CORE, tail_of(flit), cycle);
    settle(100, "packet across LANE_ENABLE write");
    $display("CHECK order: packet split by the LANE_ENABLE write left whole by cw0");
    for (int k = 0; k < 4; k++)
      push_lane_packet(0, ring_flit(0, VC_DATA, 0, 0, new_tag()), cycle);
    flit = agent_flit(VC_DATA, dest, AGENT_CORE, new_tag());
    push_agent(AGENT_CORE, flit, cycle);
    push_agent(AGENT_CORE, tail_of(flit), cycle);
    settle(200, "data after the LANE_ENABLE write");
    $display("CHECK order: cw0 data lock released, transit data passed, new core packet took %s",
             port_name(inject_target(header_of(flit), stop, 0, 4'he)));
    spread_injections(AGENT_LLC);
    spread_injections(AGENT_CORE);
    settle(200, "injection with LANE_ENABLE 1110");
    config_access(AGENT_LLC, OPCODE_WRITE, REG_LANE_ENABLE, 32'hf, 0, STATUS_DONE, "LANE_ENABLE write 1111");

    // a ring packet with a late tail holds an ejection port against the other agent's packet
    for (int a = 0; a < agent_count; a++) begin
      flit = ring_flit(a, VC_DATA, 1, a, new_tag());
      push_lane(a, flit, cycle);
      push_lane(a, tail_of(flit), cycle + 30);
      flit = agent_flit(VC_DATA, stop, a, new_tag());
      push_agent(1 - a, flit, cycle + 3);
      push_agent(1 - a, tail_of(flit), cycle + 3);
      settle(200, "ring packet with a late tail");
      $display("CHECK order: ring packet with a late tail and a %s packet both whole at the %s port",
               port_name(PORT_CORE + 1 - a), port_name(PORT_CORE + a));
    end

    // DR-04: one class back to back from each agent
    for (int a = 0; a < agent_count; a++)
      for (int v = 0; v < vc_count; v++) begin
        settle(200, "before back-to-back injection");
        cycles(5);
        dest = destination_for(a, a == 0 ? 2 : 1);
        inj_short[a] = 0;
        first = next_tag;
        for (int k = 0; k < 24; k++) begin
          if (v == VC_DATA && k % 2 == 1) begin
            flit = tail_of(flit);
          end else begin
            tag = new_tag();
            flit = agent_flit(v, dest, AGENT_LLC, tag);
          end
          push_agent(a, flit, cycle + 1);
        end
        settle(200, "back-to-back injection");
        latency = sent_at[flit[287:256]] - sent_at[first];
        if (inj_short[a] != 0 || latency != 23)
          fail($sformatf("%s VC %0d back to back: 24 flits took %0d cycles, %0d cycles short of room",
                         port_name(PORT_CORE + a), v, latency + 1, inj_short[a]));
        else
          $display("CHECK order: %s VC %0d injected 24 flits back to back in 24 cycles", port_name(PORT_CORE + a), v);
      end

    // local traffic both ways with transit traffic around it
    traffic_on(70);
    inj_local_percent = 100;
    cycles(600);
    inj_local_percent = 30;
    cycles(600);
    $display("CHECK order: local core-to-LLC and LLC-to-core traffic, %0d flits delivered", delivered);
    traffic_off();
    inj_local_percent = 0;
    lock_matrix();
  endtask

  // A request to the configuration unit whose response leaves by `port`: from
  // a local agent for an ejection port, else from a stop upstream on another lane.
  function automatic bit response_by(int port, int unsigned tag);
    header_t header;
    flit_t flit;
    int source;
    flit = config_request(stop, OPCODE_READ, REG_BUBBLE, 0, random_payload(tag));
    if (port >= LANES) begin
      push_agent(port - PORT_CORE, flit, cycle);
      return 1;
    end
    header = '0;
    source = -1;
    for (int hops = 1; hops < STOPS && source < 0; hops++) begin
      header.dest_stop = 4'((stop + hops) % STOPS);
      if (inject_target(header, stop, AGENT_CONFIG, settings.lane_enable) == port)
        source = (stop + hops) % STOPS;
    end
    if (source < 0)
      return 0;
    header = header_of(flit);
    header.source_stop = 4'(source);
    header.source_agent = 2'(AGENT_CORE);
    header.eject = 1'b1;
    header.stamp = 10'(cycle);
    push_lane((port + 2) % LANES, with_header(flit, header), cycle);
    return 1;
  endfunction

  // A lane packet holds the data VC of `port` for 40 cycles between its head and
  // tail, and a data head of `challenger` (a lane, core, LLC or the
  // configuration response) must wait for the tail.
  task automatic lock_hold_trial(int holder, int port, int challenger);
    int unsigned head;
    int unsigned other;
    int latency;
    int responses_before;
    flit_t flit;
    settle(300, "before a lock trial");
    head = new_tag();
    flit = ring_flit(holder, VC_DATA, port >= LANES, port - PORT_CORE, head);
    push_lane(holder, flit, cycle);
    push_lane(holder, tail_of(flit), cycle + 40);
    wait_for(head, 30, latency);
    other = new_tag();
    responses_before = responses_seen;
    if (challenger < LANES)
      push_lane_packet(challenger, ring_flit(challenger, VC_DATA, 1, port - PORT_CORE, other), cycle);
    else if (challenger <= INPUT_LLC)
      push_agent_packet(challenger - INPUT_CORE, agent_flit(VC_DATA, port < LANES ? destination_for(challenger - INPUT_CORE, port) : stop,
                                                           port < LANES ? AGENT_LLC : port - PORT_CORE, other));
    else if (!response_by(port, other))
      fail($sformatf("no configuration response leaves by %s", port_name(port)));
    wait_for(head + 1, 80, latency);
    if (latency < 0)
      fail($sformatf("%s: the tail of a packet from %s never left", port_name(port), port_name(holder)));
    else if (challenger < SOURCE_RESPONSE && delivered_at.exists(other) && delivered_at[other] < delivered_at[head + 1])
      fail($sformatf("%s: data head from input %0d left in cycle %0d, inside a packet from %s that ended in cycle %0d",
                     port_name(port), challenger, delivered_at[other], port_name(holder), delivered_at[head + 1]));
    else if (challenger == SOURCE_RESPONSE && (responses_open != 0 || responses_seen != responses_before))
      fail($sformatf("%s: configuration response left inside a packet from %s", port_name(port), port_name(holder)));
    settle(300, "after a lock trial");
  endtask

  // The lane's own data head against a core, LLC or response packet that has
  // just taken the lane output: its stamp makes it the oldest head, so only
  // the lock keeps it from the cycle between the other packet's head and tail.
  // The arrival is swept over the cycles around that grant.
  task automatic lock_race(int lane, int holder);
    int t0;
    int unsigned tag;
    int unsigned request;
    int waited;
    int offsets;
    flit_t flit;
    header_t header;
    waited = 0;
    offsets = holder == SOURCE_RESPONSE ? 14 : 6;
    for (int offset = 0; offset < offsets; offset++) begin
      settle(300, "before a lock race");
      cycles(4);
      t0 = cycle + 2;
      if (holder == SOURCE_RESPONSE) begin
        request = new_tag();
        while (cycle < t0 - 1)
          @(negedge clk);
        if (!response_by(lane, request))
          fail($sformatf("no configuration response leaves by %s", port_name(lane)));
      end else begin
        flit = agent_flit(VC_DATA, destination_for(holder - INPUT_CORE, lane), AGENT_LLC, new_tag());
        push_agent(holder - INPUT_CORE, flit, t0);
        push_agent(holder - INPUT_CORE, tail_of(flit), t0);
      end
      tag = new_tag();
      flit = ring_flit(lane, VC_DATA, 0, 0, tag);
      header = header_of(flit);
      header.stamp = 10'(cycle - 600);
      push_lane_packet(lane, with_header(flit, header), t0 + offset);
      settle(300, "lock race");
      if (delivered_at.exists(tag) && delivered_at[tag] - sent_at[tag] > 4)
        waited++;
    end
    if (waited == 0)
      fail($sformatf("%s: no trial found the lane's data head waiting for the lock of input %0d", port_name(lane), holder));
    else
      $display("CHECK lock: %s data head waited for the lock of input %0d in %0d of %0d trials", port_name(lane), holder, waited, offsets);
  endtask

  // every data source against a lock held by another, on every output it can reach
  task automatic lock_matrix();
    lane_eject_percent = 0;
    for (int port = 0; port < LANES; port++)
      for (int challenger = INPUT_CORE; challenger <= SOURCE_RESPONSE; challenger++)
        lock_hold_trial(port, port, challenger);
    for (int port = PORT_CORE; port <= PORT_LLC; port++)
      for (int holder = 0; holder < LANES; holder++)
        for (int challenger = 0; challenger <= SOURCE_RESPONSE; challenger++)
          if (challenger != holder)
            lock_hold_trial(holder, port, challenger);
    $display("CHECK lock: every data source waited for a lane packet holding each output it can reach");
    for (int lane = 0; lane < LANES; lane++)
      for (int holder = INPUT_CORE; holder <= SOURCE_RESPONSE; holder++)
        lock_race(lane, holder);
  endtask

  // Age arena. Heads for one ejection port queue up while its agent holds every
  // credit, and the agent then returns credits of a few VCs in one cycle. Each
  // credit goes to the eligible head with the greatest waiting time, ties to the
  // lower input and then the lower VC, the configuration response after the
  // core's VCs. The ordered releases stop before a waiting time reaches 1000
  // cycles and the rest drain unchecked, and in the rounds that test the hold
  // at 1023 the oldest heads reach it well before the first credit returns.
  // So every waiting time follows from the stamps alone.
  int unsigned arena_expected [$];
  int arena_lock = -1;

  function automatic int unsigned arena_tag(flit_t flit);
    header_t header;
    header = header_of(flit);
    if (int'(header.source_stop) == stop && header.source_agent == 2'(AGENT_CONFIG))
      return header.last ? RESPONSE_PACKET - 1 : RESPONSE_PACKET;
    return flit[287:256];
  endfunction

  function automatic int arena_waited(contender_t entry, int now);
    return now - entry.born > 1023 ? 1023 : now - entry.born;
  endfunction

  function automatic void arena_add(int input_number, int slot, int vc, int unsigned tag, int born, bit tail);
    contender_t entry;
    entry.tag = tag;
    entry.input_number = input_number;
    entry.slot = slot;
    entry.vc = vc;
    entry.born = born;
    entry.tail = tail;
    arena[queue_key(input_number, slot)].push_back(entry);
    arena_flit[tag] = entry;
  endfunction

  // stamp of the oldest flit still queued, heads or not
  function automatic int arena_oldest();
    int born;
    born = 1 << 30;
    for (int i = 0; i <= INPUT_LLC; i++)
      for (int c = 0; c < 4; c++)
        foreach (arena[queue_key(i, c)][k])
          if (arena[queue_key(i, c)][k].born < born)
            born = arena[queue_key(i, c)][k].born;
    return born;
  endfunction

  function automatic int arena_left();
    int left;
    left = 0;
    for (int i = 0; i <= INPUT_LLC; i++)
      for (int c = 0; c < 4; c++)
        left += arena[queue_key(i, c)].size();
    return left;
  endfunction

  // a data head needs the port's data VC unlocked, a tail needs it locked to its own source
  function automatic bit arena_eligible(contender_t entry, logic [2:0] mask);
    if (!mask[entry.vc])
      return 0;
    if (entry.vc != VC_DATA)
      return 1;
    if (entry.tail)
      return arena_lock == entry.input_number * 4 + entry.slot;
    return arena_lock < 0;
  endfunction

  function automatic logic [2:0] arena_ready();
    logic [2:0] ready;
    ready = 3'b000;
    for (int i = 0; i <= INPUT_LLC; i++)
      for (int c = 0; c < 4; c++)
        if (arena[queue_key(i, c)].size() != 0 && arena_eligible(arena[queue_key(i, c)][0], 3'b111))
          ready[arena[queue_key(i, c)][0].vc] = 1'b1;
    return ready;
  endfunction

  // the grants that one credit of each VC in `mask` must give, in order
  function automatic void arena_expect(logic [2:0] mask, int now);
    contender_t entry;
    contender_t best;
    int best_key;
    int best_waited;
    arena_expected.delete();
    for (int grant = 0; grant < VCS; grant++) begin
      best_key = -1;
      best_waited = -1;
      for (int i = 0; i <= INPUT_LLC; i++)
        for (int c = 0; c < 4; c++)
          if (arena[queue_key(i, c)].size() != 0) begin
            entry = arena[queue_key(i, c)][0];
            if (arena_eligible(entry, mask) && arena_waited(entry, now) > best_waited) begin
              best_key = queue_key(i, c);
              best = entry;
              best_waited = arena_waited(entry, now);
            end
          end
      if (best_key < 0)
        break;
      void'(arena[best_key].pop_front());
      arena_expected.push_back(best.tag);
      mask[best.vc] = 1'b0;
      if (best.vc == VC_DATA)
        arena_lock = best.tail ? -1 : best.input_number * 4 + best.slot;
    end
  endfunction

  function automatic string arena_text(int unsigned tag, int now);
    contender_t entry;
    string source;
    string kind;
    if (!arena_flit.exists(tag))
      return $sformatf("flit %0h not in the arena", tag);
    entry = arena_flit[tag];
    source = entry.slot == 3 ? "response" : port_name(entry.input_number);
    kind = entry.tail ? "tail" : "head";
    return $sformatf("%s VC %0d %s waited %0d", source, entry.vc, kind, arena_waited(entry, now));
  endfunction

  // Waiting times at the first release gather within 8 cycles of three
  // points drawn for each round, so that close and distant pairs both compete.
  int arena_anchor [3];

  function automatic int arena_age();
    if (random_below(4) == 0)
      return random_below(460);
    return arena_anchor[random_below(3)] + random_below(8);
  endfunction

  task automatic age_round(int port, bit saturate);
    int agent;
    int other;
    int room;
    int unsigned tag;
    int unsigned request;
    int age;
    int items;
    int waited;
    int release_at;
    bit wrong;
    flit_t flit;
    header_t header;
    logic [2:0] ready;
    logic [2:0] mask;
    agent = port - PORT_CORE;
    other = 1 - agent;

    // every credit of the port used up and held by its agent
    for (int v = 0; v < vc_count; v++)
      ej_hold[agent][v] = 1;
    for (int v = 0; v < vc_count; v++)
      for (int k = ej_occ[agent][v]; k < AGENT_CREDITS; k += v == VC_DATA ? 2 : 1) begin
        flit = agent_flit(v, stop, agent, new_tag());
        push_agent(other, flit, cycle);
        if (v == VC_DATA)
          push_agent(other, tail_of(flit), cycle);
      end
    settle(200, "age arena credits");
    arena.delete();
    arena_flit.delete();
    arena_lock = -1;
    for (int k = 0; k < 3; k++)
      arena_anchor[k] = random_below(452);
    departed.delete();
    arena_port = port;

    // heads on every lane, from both agents and a configuration response
    for (int lane = 0; lane < lane_count; lane++)
      for (int v = 0; v < vc_count; v++) begin
        items = random_below(v == VC_DATA ? 3 : 5);
        for (int k = 0; k < items; k++) begin
          if (saturate)
            age = k == 0 && v != VC_DATA ? 990 + random_below(8) : random_below(300);
          else
            age = arena_age();
          tag = new_tag();
          flit = ring_flit(lane, v, 1, agent, tag);
          header = header_of(flit);
          header.stamp = 10'(cycle - age);
          flit = with_header(flit, header);
          push_lane(lane, flit, cycle);
          arena_add(lane, v, v, tag, cycle - age, 0);
          if (v == VC_DATA) begin
            push_lane(lane, tail_of(flit), cycle);
            arena_add(lane, v, v, tag + 1, cycle - age, 1);
          end
        end
      end
    request = 0;
    if (random_below(2) == 0) begin
      request = new_tag();
      push_agent(agent, config_request(stop, OPCODE_READ, random_below(5), 0, random_payload(request)), cycle);
      arena_add(INPUT_CORE, 3, VC_DATA, RESPONSE_PACKET, 0, 0);
      arena_add(INPUT_CORE, 3, VC_DATA, RESPONSE_PACKET - 1, 0, 1);
    end
    for (int a = 0; a < agent_count; a++) begin
      room = 3 * INJ_DEPTH + INJECT_POOL - (a == agent && request != 0 ? 1 : 0);
      for (int v = 0; v < vc_count; v++) begin
        items = random_below(v == VC_DATA ? 2 : 3);
        if (items * (v == VC_DATA ? 2 : 1) > room)
          items = 0;
        room -= items * (v == VC_DATA ? 2 : 1);
        for (int k = 0; k < items; k++) begin
          tag = new_tag();
          flit = agent_flit(v, stop, agent, tag);
          push_agent(a, flit, cycle);
          arena_add(INPUT_CORE + a, v, v, tag, 0, 0);
          if (v == VC_DATA) begin
            push_agent(a, tail_of(flit), cycle);
            arena_add(INPUT_CORE + a, v, v, tag + 1, 0, 1);
          end
        end
      end
    end

    // injected heads are stamped at their queue write; the unit takes the
    // request in the cycle it would be on the core port, granted at once
    waited = 0;
    while (!idle_inputs() && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!idle_inputs())
      fail("age arena: heads still unsent after 200 cycles");
    for (int i = INPUT_CORE; i <= INPUT_LLC; i++)
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < arena[queue_key(i, c)].size(); k++) begin
          tag = arena[queue_key(i, c)][k].tag;
          if (c == 3)
            arena[queue_key(i, c)][k].born = sent_at[request] + 4;
          else
            arena[queue_key(i, c)][k].born = sent_at[arena[queue_key(i, c)][k].tail ? tag - 1 : tag];
          arena_flit[tag] = arena[queue_key(i, c)][k];
        end
    cycles(saturate ? 45 : 20);
    if (departed.size() != 0)
      fail($sformatf("%s: %0d flits left while the agent held every credit", port_name(port), departed.size()));

    // credits of one to three VCs at a time
    wrong = 0;
    while (arena_left() != 0 && !wrong) begin
      ready = arena_ready();
      if (ready == 3'b000) begin
        fail($sformatf("%s arena: %0d heads left and none of them can be granted", port_name(port), arena_left()));
        break;
      end
      mask = ready & 3'(random_word());
      if (mask == 3'b000)
        mask = ready;
      release_at = cycle + 1;
      if (!saturate && release_at + 12 - arena_oldest() > 1000)
        break;
      arena_expect(mask, release_at + 2);
      departed.delete();
      ej_force[agent] = mask;
      cycles(10);
      wrong = departed.size() != arena_expected.size();
      for (int k = 0; k < departed.size() && !wrong; k++)
        wrong = departed[k] != arena_expected[k];
      if (wrong) begin
        fail($sformatf("%s arena: credits of VCs %b returned, %0d flits left, %0d expected", port_name(port), mask,
                       departed.size(), arena_expected.size()));
        for (int k = 0; k < arena_expected.size(); k++)
          $display("  expected %0d: %s", k, arena_text(arena_expected[k], release_at + 2));
        for (int k = 0; k < departed.size(); k++)
          $display("  left %0d: %s", k, arena_text(departed[k], release_at + 2));
      end
    end
    if (!wrong && saturate)
      $display("CHECK age: %s arena with waiting times held at 1023, %0d flits left in order", port_name(port),
               arena_flit.size());
    else if (!wrong)
      $display("CHECK age: %s arena, %0d of %0d flits left in order of waiting time", port_name(port),
               arena_flit.size() - arena_left(), arena_flit.size());
    arena_port = -1;
    for (int v = 0; v < vc_count; v++)
      ej_hold[agent][v] = 0;
    settle(300, "after an age arena");
  endtask

  // An injected head that waits past 1023 cycles holds there: a transit head
  // held as long ties with it and wins as the lower input, and one that has
  // waited about 930 cycles loses to it.
  task automatic saturate_trial(int agent);
    int unsigned injected;
    int unsigned transit;
    int unsigned younger;
    int other;
    flit_t flit;
    header_t header;
    other = 1 - agent;
    settle(300, "before a waiting time trial");
    ej_hold[other][VC_REQUEST] = 1;
    for (int k = ej_occ[other][VC_REQUEST]; k < AGENT_CREDITS; k++)
      push_agent(agent, agent_flit(VC_REQUEST, stop, other, new_tag()), cycle);
    settle(200, "taking the request credits of an ejection port");
    injected = new_tag();
    push_agent(agent, agent_flit(VC_REQUEST, stop, other, injected), cycle);
    transit = new_tag();
    push_lane(0, ring_flit(0, VC_REQUEST, 1, other, transit), cycle);
    cycles(1100);
    younger = new_tag();
    flit = ring_flit(1, VC_REQUEST, 1, other, younger);
    header = header_of(flit);
    header.stamp = 10'(cycle - 900);
    push_lane(1, with_header(flit, header), cycle);
    cycles(30);
    ej_force[other] = 3'b001;
    cycles(10);
    if (!delivered_at.exists(transit) || delivered_at.exists(injected) || delivered_at.exists(younger))
      fail($sformatf("%s: the first credit after 1100 cycles did not go to the transit head that ties with the %s head",
                     port_name(PORT_CORE + other), port_name(PORT_CORE + agent)));
    ej_force[other] = 3'b001;
    cycles(10);
    if (!delivered_at.exists(injected) || delivered_at.exists(younger))
      fail($sformatf("%s: the %s head held at 1023 lost to a transit head that waited about %0d cycles",
                     port_name(PORT_CORE + other), port_name(PORT_CORE + agent), 930));
    else
      $display("CHECK age: %s head held at 1023 tied with a transit head and beat one that waited about 930 cycles",
               port_name(PORT_CORE + agent));
    ej_hold[other][VC_REQUEST] = 0;
    settle(300, "after a waiting time trial");
  endtask

  // heads compete for the ejection ports with known waiting times
  task automatic run_age();
    $display("RUN age: heads of every lane, both agents and the configuration response queue for one ejection port, credits return a few VCs at a time");
    for (int round = 0; round < 48; round++)
      age_round(round % 2 == 0 ? PORT_CORE : PORT_LLC, round % 4 == 3);
    for (int agent = 0; agent < agent_count; agent++)
      saturate_trial(agent);
  endtask

  // Full-room deadlock of the message model, replayed on `lane`. The bench
  // plays a ring of stops that all do what this one does: each injects a
  // request three stops on and then 19 for the next stop, the stop upstream
  // sends its own such request and 19 for this stop, and the stop downstream
  // passes this stop's first request only when this stop passes the one from
  // upstream. That request reaches the pins after this stop's injections, the
  // order in which the model's free allocator granted them.
  task automatic full_room_trial(int lane);
    bit clockwise;
    int upstream;
    int downstream;
    int agent;
    int start;
    int latency;
    int unsigned own_request;
    int unsigned passing;
    flit_t flit;
    header_t header;
    clockwise = port_clockwise(lane);
    upstream = next_stop(stop, !clockwise);
    downstream = next_stop(stop, clockwise);
    agent = -1;
    header = '0;
    header.dest_stop = 4'(downstream);
    for (int a = 0; a < agent_count; a++)
      if (inject_target(header, stop, a, 4'b1111) == lane)
        agent = a;
    if (agent < 0) begin
      fail($sformatf("no agent injects to stop %0d by %s", downstream, port_name(lane)));
      return;
    end
    settle(300, "before a full-room replay");
    while (rx_fifo[lane].size() != 0)
      @(negedge clk);
    cycles(4);
    rx_hold[lane][VC_REQUEST] = 1;
    rx_peak[lane][VC_REQUEST] = 0;
    lane_head_room[lane] = bubble_bound;

    // own requests: one three stops on, then 19 for the next stop
    start = cycle;
    own_request = new_tag();
    push_agent(agent, agent_flit(VC_REQUEST, next_stop(next_stop(downstream, clockwise), clockwise), AGENT_CORE,
                                 own_request), cycle);
    for (int k = 0; k < 19; k++)
      push_agent(agent, agent_flit(VC_REQUEST, downstream, k % 2, new_tag()), cycle);
    cycles(40);
    $display("CHECK full room: %s, %0d requests of %s sent toward stop %0d before the passing request arrives", port_name(lane),
             rx_occ[lane][VC_REQUEST], port_name(PORT_CORE + agent), downstream);

    // the upstream stop's request two stops on, then 19 for this stop
    passing = new_tag();
    flit = ring_flit(lane, VC_REQUEST, 0, AGENT_CORE, passing);
    header = header_of(flit);
    header.dest_stop = 4'(next_stop(downstream, clockwise));
    header.source_stop = 4'(upstream);
    header.stamp = 10'(start);
    push_lane(lane, with_header(flit, header), cycle);
    for (int k = 0; k < 19; k++) begin
      flit = ring_flit(lane, VC_REQUEST, 1, k % 2, new_tag());
      header = header_of(flit);
      header.source_stop = 4'(upstream);
      push_lane(lane, with_header(flit, header), cycle);
    end
    wait_for(passing, 300, latency);
    if (latency < 0)
      fail($sformatf("%s: request for stop %0d still waits after 300 cycles with %0d of %0d request entries taken downstream; the ring is deadlocked",
                     port_name(lane), next_stop(downstream, clockwise), rx_occ[lane][VC_REQUEST], res_bound[lane][VC_REQUEST]));
    else
      $display("CHECK full room: %s, passing request left after %0d cycles with %0d request entries taken downstream",
               port_name(lane), latency, rx_occ[lane][VC_REQUEST] - 1);

    // The stop downstream passes this stop's first request in the same way.
    if (!delivered_at.exists(own_request))
      fail($sformatf("%s: the request for stop %0d never left", port_name(lane), next_stop(next_stop(downstream, clockwise), clockwise)));
    rx_force[lane] = 3'b001;
    cycles(1);
    rx_hold[lane][VC_REQUEST] = 0;
    settle(2000, "full-room replay");
    $display("CHECK full room: %s drained, downstream request VC peaked at %0d of %0d", port_name(lane),
             rx_peak[lane][VC_REQUEST], res_bound[lane][VC_REQUEST]);
    lane_head_room[lane] = 2;
  endtask

  task automatic run_full_room();
    $display("RUN full_room: the message model's full-room deadlock on every lane, each stop injecting one request three stops on and 19 for the next stop");
    lane_eject_percent = 0;
    for (int lane = 0; lane < lane_count; lane++)
      full_room_trial(lane);
  endtask

  // Two releases of one VC in one cycle, the pipeline model's counterexample.
  // With the output one entry short of transit room, request A reaches the pins
  // in cycle 0 and queues, a credit lets it be granted from the buffer in cycle
  // 2 as B reaches the pins, and a second credit lets B bypass in cycle 3.
  task automatic bypass_credit_trial(int lane, int vc);
    int unsigned first;
    int unsigned second;
    int start;
    int pulses [$];
    string pulse_text;
    while (rx_fifo[lane].size() != 0)
      @(negedge clk);
    cycles(4);
    rx_hold[lane][vc] = 1;
    for (int k = 0; k < RESERVE_RESET[vc] - 1; k++)
      push_lane(lane, ring_flit(lane, vc, 0, 0, new_tag()), cycle);
    settle(200, "filling an output before a bypass credit replay");
    cycles(10);

    // cycle 0 is `start`
    start = cycle + 2;
    first = new_tag();
    push_lane(lane, ring_flit(lane, vc, 0, 0, first), start);
    second = new_tag();
    push_lane(lane, ring_flit(lane, vc, 0, 0, second), start + 2);
    while (cycle < start - 1)
      @(negedge clk);
    rx_force[lane] = 3'(1 << vc);
    @(negedge clk);
    rx_force[lane] = 3'(1 << vc);
    while (cycle <= start + 12) begin
      if (ring_in_credit[lane][vc])
        pulses.push_back(cycle - start);
      @(negedge clk);
    end

    if (!delivered_at.exists(first) || !delivered_at.exists(second))
      fail($sformatf("%s VC %0d bypass credit replay: A or B did not leave", port_name(lane), vc));
    else if (delivered_at[first] != start + 5 || delivered_at[second] != start + 6)
      fail($sformatf("%s VC %0d bypass credit replay: A left in cycle %0d and B in cycle %0d, expected 5 and 6", port_name(lane), vc,
                     delivered_at[first] - start, delivered_at[second] - start));
    pulse_text = pulses.size() == 0 ? "none" : "";
    foreach (pulses[k])
      pulse_text = {pulse_text, k == 0 ? "" : " and ", $sformatf("%0d", pulses[k])};
    if (pulses.size() != 2 || pulses[0] != 4 || pulses[1] != 5)
      fail($sformatf("%s VC %0d bypass credit replay: credit pulses in cycles %s, expected in cycles 4 and 5",
                     port_name(lane), vc, pulse_text));
    else
      $display("CHECK bypass credit: %s VC %0d, A granted from the buffer in cycle 2, B bypassed in cycle 3, pulses in cycles 4 and 5",
               port_name(lane), vc);
    rx_hold[lane][vc] = 0;
    settle(200, "after a bypass credit replay");
    cycles(10);
    if (tx_occ[lane][vc] != 0)
      fail($sformatf("%s VC %0d bypass credit replay: the stop still owes %0d credits upstream after both flits left",
                     port_name(lane), vc, tx_occ[lane][vc]));
  endtask

  task automatic run_bypass_credit();
    $display("RUN bypass_credit: the pipeline model's two releases of one VC in one cycle, for request and snoop on every lane");
    lane_eject_percent = 0;
    for (int lane = 0; lane < lane_count; lane++)
      for (int vc = 0; vc < VC_DATA; vc++)
        bypass_credit_trial(lane, vc);
  endtask

  // random traffic with random holds and throttling
  task automatic run_random();
    $display("RUN random: mixed traffic with random downstream holds, throttled credits, late tails and local traffic");
    traffic_on(90);
    inj_local_percent = 20;
    lane_tail_wait_percent = 30;
    lane_stamp_spread = 300;
    for (int step = 0; step < 30; step++) begin
      for (int o = 0; o < lane_count; o++) begin
        rx_skip_percent[o] = random_below(4) == 0 ? random_below(80) : 0;
        for (int v = 0; v < vc_count; v++)
          rx_hold[o][v] = random_below(8) == 0;
      end
      for (int a = 0; a < agent_count; a++)
        for (int v = 0; v < VC_DATA; v++)
          ej_hold[a][v] = random_below(10) == 0;
      for (int i = 0; i < lane_count; i++)
        lane_offer[i] = 40 + random_below(61);
      cycles(100);
    end
  endtask

  // settings of the environment at the start of a test
  function automatic void defaults();
    lane_eject_percent = 10;
    lane_stamp_spread = 16;
    lane_tail_wait_percent = 0;
    weighted_classes = 0;
    uniform_destinations = 0;
    rx_delay = 2;
    rx_delay_span = 3;
    inj_local_percent = 0;
    ej_delay = 1;
    ej_delay_span = 3;
    counting = 0;
    arena_port = -1;
    arena_lock = -1;
    for (int i = 0; i < lane_count; i++) begin
      lane_auto[i] = 0;
      lane_classes[i] = 3'b111;
      lane_offer[i] = 100;
      lane_head_room[i] = 2;
      lane_next_class[i] = -1;
      rx_skip_percent[i] = 0;
      rx_count[i] = 0;
      for (int v = 0; v < vc_count; v++) begin
        rx_hold[i][v] = 0;
        rx_peak[i][v] = 0;
      end
    end
    for (int a = 0; a < agent_count; a++) begin
      inj_auto[a] = 0;
      inj_classes[a] = 3'b111;
      inj_offer[a] = 100;
      inj_short[a] = 0;
      inj_next_class[a] = -1;
      ej_force[a] = 3'b000;
      inj_route[a] = 0;
      inj_stamp[a] = 10'b0;
      for (int v = 0; v < vc_count; v++)
        ej_hold[a][v] = 0;
    end
  endfunction

  task automatic run_test();
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "reset": run_reset();
      "config": run_config();
      "starvation": run_starvation();
      "order": run_order();
      "random": run_random();
      "age": run_age();
      "hold": run_hold();
      "full_room": run_full_room();
      "bypass_credit": run_bypass_credit();
      "slow_credit": run_slow_credit();
      "reserve_step": run_reserve_step();
      default: begin
        $display("ERROR unknown test %s", test);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  endtask

  // A second test, or the test again, with another seed and stop number in
  // the same run: the stop is reset with the new straps, and the environment
  // starts afresh.
  task automatic second_pass(string next_test, int unsigned next_seed, int next_stop);
    traffic_off();
    release_holds();
    settle(3000, "before the second pass");
    cycles(20);
    check_counts("before the second pass");
    test = next_test;
    seed = next_seed;
    defaults();
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 1);
    reset_stop(4, 0);
    stop = next_stop;
    stop_id = 4'(stop);
    $display("BENCH %s seed %0d stop %0d, second pass", test, seed, stop);
    wait_release();
    cycles(5);
    run_test();
  endtask

  initial begin
    int unsigned next_seed;
    int next_stop;
    string next_test;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("stop=%d", stop))
      stop = int'(seed % STOPS);
    stop_id = 4'(stop);
    lane_count = LANES;
    vc_count = VCS;
    agent_count = 2;
    port_count = PORT_CONFIG;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 1);
    for (int i = 0; i < lane_count; i++) begin
      ring_in_flit[i] = '0;
      ring_in_valid[i] = 1'b0;
      ring_out_credit[i] = 3'b000;
    end
    for (int a = 0; a < agent_count; a++) begin
      inject_flit[a] = '0;
      inject_valid[a] = 1'b0;
      eject_credit[a] = 3'b000;
    end
    defaults();
    for (int p = 0; p < port_count; p++)
      latency_max[p] = 0;
    clear_environment();
    $display("BENCH %s seed %0d stop %0d period %.3f ns", test, seed, stop, period_ns);
    wait_release();
    cycles(5);
    run_test();
    if ($value$plusargs("then_seed=%d", next_seed)) begin
      if (!$value$plusargs("then_stop=%d", next_stop))
        next_stop = int'(next_seed % STOPS);
      if (!$value$plusargs("then_test=%s", next_test))
        next_test = test;
      second_pass(next_test, next_seed, next_stop);
    end
    finish_run();
  end

endmodule
