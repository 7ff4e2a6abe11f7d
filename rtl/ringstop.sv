// Ring stop of the coherent ring: four lanes, two agent ports and the configuration unit
module ringstop #(
  parameter int INJ_DEPTH = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   stop_id,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // ring west: clockwise lanes in, counterclockwise lanes out
  input  logic [319:0] ring_w_cw0_flit,
  input  logic         ring_w_cw0_valid,
  output logic [2:0]   ring_w_cw0_credit,
  input  logic [319:0] ring_w_cw1_flit,
  input  logic         ring_w_cw1_valid,
  output logic [2:0]   ring_w_cw1_credit,
  output logic [319:0] ring_w_ccw0_flit,
  output logic         ring_w_ccw0_valid,
  input  logic [2:0]   ring_w_ccw0_credit,
  output logic [319:0] ring_w_ccw1_flit,
  output logic         ring_w_ccw1_valid,
  input  logic [2:0]   ring_w_ccw1_credit,

  // ring east: clockwise lanes out, counterclockwise lanes in
  output logic [319:0] ring_e_cw0_flit,
  output logic         ring_e_cw0_valid,
  input  logic [2:0]   ring_e_cw0_credit,
  output logic [319:0] ring_e_cw1_flit,
  output logic         ring_e_cw1_valid,
  input  logic [2:0]   ring_e_cw1_credit,
  input  logic [319:0] ring_e_ccw0_flit,
  input  logic         ring_e_ccw0_valid,
  output logic [2:0]   ring_e_ccw0_credit,
  input  logic [319:0] ring_e_ccw1_flit,
  input  logic         ring_e_ccw1_valid,
  output logic [2:0]   ring_e_ccw1_credit,

  // core
  input  logic [319:0] core_inj_flit,
  input  logic         core_inj_valid,
  output logic [2:0]   core_inj_credit,
  output logic [319:0] core_ej_flit,
  output logic         core_ej_valid,
  input  logic [2:0]   core_ej_credit,

  // LLC slice
  input  logic [319:0] llc_inj_flit,
  input  logic         llc_inj_valid,
  output logic [2:0]   llc_inj_credit,
  output logic [319:0] llc_ej_flit,
  output logic         llc_ej_valid,
  input  logic [2:0]   llc_ej_credit
);

  import ringstop_pkg::*;

  // cycle counter for age stamps
  logic [AGE_W-1:0] now;

  always_ff @(posedge clk) begin
    if (!rst_n)
      now <= '0;
    else
      now <= now + 1'b1;
  end

  // The straps are static, so every unit reads them from this register and the pins only
  // reach one flop each.
  logic [3:0] stop_id_q;

  always_ff @(posedge clk)
    stop_id_q <= stop_id;

  // Scan chains are stitched after placement, so the outputs are tied low here.
  assign scan_out = '0;

  // lanes: 0 cw0, 1 cw1, 2 ccw0, 3 ccw1
  logic lane_in_valid [4];
  logic [FLIT_W-1:0] lane_in_flit [4];
  logic [VCS-1:0] lane_credit [4];
  candidate_t lane_candidate [4][VCS];
  logic [VCS-1:0] lane_grant [4];
  logic [FLIT_W-1:0] lane_switch_flit [4];

  assign lane_in_valid[0] = ring_w_cw0_valid;
  assign lane_in_valid[1] = ring_w_cw1_valid;
  assign lane_in_valid[2] = ring_e_ccw0_valid;
  assign lane_in_valid[3] = ring_e_ccw1_valid;
  assign lane_in_flit[0] = ring_w_cw0_flit;
  assign lane_in_flit[1] = ring_w_cw1_flit;
  assign lane_in_flit[2] = ring_e_ccw0_flit;
  assign lane_in_flit[3] = ring_e_ccw1_flit;
  assign ring_w_cw0_credit = lane_credit[0];
  assign ring_w_cw1_credit = lane_credit[1];
  assign ring_e_ccw0_credit = lane_credit[2];
  assign ring_e_ccw1_credit = lane_credit[3];

  // between lane input and lane buffer
  logic [3:0] lane_write_valid;
  logic [FLIT_W-1:0] lane_write_flit [4];
  logic [VCS-1:0] lane_arrive [4];
  logic [2:0] lane_arrive_target [4];
  logic [3:0] lane_arrive_tail;
  logic [AGE_W-1:0] lane_arrive_stamp [4];
  logic [AGE_W-1:0] lane_arrive_waited [4];
  logic [3:0] lane_bypass_ready;
  logic [3:0] lane_bypass_advance;
  logic [3:0] lane_release_valid;
  logic [1:0] lane_release_vc [4];
  logic [FLIT_W-1:0] lane_read_data [4];

  // lane cw0
  ringstop_lane_input #(
    .LANE (TARGET_CW0)
  ) u_input_cw0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .stop_id        (stop_id_q),
    .now            (now),
    .in_valid       (lane_in_valid[0]),
    .in_flit        (lane_in_flit[0]),
    .credit         (lane_credit[0]),
    .write_valid    (lane_write_valid[0]),
    .write_flit     (lane_write_flit[0]),
    .arrive         (lane_arrive[0]),
    .arrive_target  (lane_arrive_target[0]),
    .arrive_tail    (lane_arrive_tail[0]),
    .arrive_stamp   (lane_arrive_stamp[0]),
    .arrive_waited  (lane_arrive_waited[0]),
    .bypass_ready   (lane_bypass_ready[0]),
    .bypass_advance (lane_bypass_advance[0]),
    .release_valid  (lane_release_valid[0]),
    .release_vc     (lane_release_vc[0]),
    .read_data      (lane_read_data[0]),
    .switch_flit    (lane_switch_flit[0])
  );

  ringstop_lane_buffer u_buffer_cw0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .now            (now),
    .write_valid    (lane_write_valid[0]),
    .write_flit     (lane_write_flit[0]),
    .arrive         (lane_arrive[0]),
    .arrive_target  (lane_arrive_target[0]),
    .arrive_tail    (lane_arrive_tail[0]),
    .arrive_stamp   (lane_arrive_stamp[0]),
    .arrive_waited  (lane_arrive_waited[0]),
    .grant          (lane_grant[0]),
    .candidate      (lane_candidate[0]),
    .bypass_ready   (lane_bypass_ready[0]),
    .bypass_advance (lane_bypass_advance[0]),
    .release_valid  (lane_release_valid[0]),
    .release_vc     (lane_release_vc[0]),
    .read_data      (lane_read_data[0])
  );

  // lane cw1
  ringstop_lane_input #(
    .LANE (TARGET_CW1)
  ) u_input_cw1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .stop_id        (stop_id_q),
    .now            (now),
    .in_valid       (lane_in_valid[1]),
    .in_flit        (lane_in_flit[1]),
    .credit         (lane_credit[1]),
    .write_valid    (lane_write_valid[1]),
    .write_flit     (lane_write_flit[1]),
    .arrive         (lane_arrive[1]),
    .arrive_target  (lane_arrive_target[1]),
    .arrive_tail    (lane_arrive_tail[1]),
    .arrive_stamp   (lane_arrive_stamp[1]),
    .arrive_waited  (lane_arrive_waited[1]),
    .bypass_ready   (lane_bypass_ready[1]),
    .bypass_advance (lane_bypass_advance[1]),
    .release_valid  (lane_release_valid[1]),
    .release_vc     (lane_release_vc[1]),
    .read_data      (lane_read_data[1]),
    .switch_flit    (lane_switch_flit[1])
  );

  ringstop_lane_buffer u_buffer_cw1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .now            (now),
    .write_valid    (lane_write_valid[1]),
    .write_flit     (lane_write_flit[1]),
    .arrive         (lane_arrive[1]),
    .arrive_target  (lane_arrive_target[1]),
    .arrive_tail    (lane_arrive_tail[1]),
    .arrive_stamp   (lane_arrive_stamp[1]),
    .arrive_waited  (lane_arrive_waited[1]),
    .grant          (lane_grant[1]),
    .candidate      (lane_candidate[1]),
    .bypass_ready   (lane_bypass_ready[1]),
    .bypass_advance (lane_bypass_advance[1]),
    .release_valid  (lane_release_valid[1]),
    .release_vc     (lane_release_vc[1]),
    .read_data      (lane_read_data[1])
  );

  // lane ccw0
  ringstop_lane_input #(
    .LANE (TARGET_CCW0)
  ) u_input_ccw0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .stop_id        (stop_id_q),
    .now            (now),
    .in_valid       (lane_in_valid[2]),
    .in_flit        (lane_in_flit[2]),
    .credit         (lane_credit[2]),
    .write_valid    (lane_write_valid[2]),
    .write_flit     (lane_write_flit[2]),
    .arrive         (lane_arrive[2]),
    .arrive_target  (lane_arrive_target[2]),
    .arrive_tail    (lane_arrive_tail[2]),
    .arrive_stamp   (lane_arrive_stamp[2]),
    .arrive_waited  (lane_arrive_waited[2]),
    .bypass_ready   (lane_bypass_ready[2]),
    .bypass_advance (lane_bypass_advance[2]),
    .release_valid  (lane_release_valid[2]),
    .release_vc     (lane_release_vc[2]),
    .read_data      (lane_read_data[2]),
    .switch_flit    (lane_switch_flit[2])
  );

  ringstop_lane_buffer u_buffer_ccw0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .now            (now),
    .write_valid    (lane_write_valid[2]),
    .write_flit     (lane_write_flit[2]),
    .arrive         (lane_arrive[2]),
    .arrive_target  (lane_arrive_target[2]),
    .arrive_tail    (lane_arrive_tail[2]),
    .arrive_stamp   (lane_arrive_stamp[2]),
    .arrive_waited  (lane_arrive_waited[2]),
    .grant          (lane_grant[2]),
    .candidate      (lane_candidate[2]),
    .bypass_ready   (lane_bypass_ready[2]),
    .bypass_advance (lane_bypass_advance[2]),
    .release_valid  (lane_release_valid[2]),
    .release_vc     (lane_release_vc[2]),
    .read_data      (lane_read_data[2])
  );

  // lane ccw1
  ringstop_lane_input #(
    .LANE (TARGET_CCW1)
  ) u_input_ccw1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .stop_id        (stop_id_q),
    .now            (now),
    .in_valid       (lane_in_valid[3]),
    .in_flit        (lane_in_flit[3]),
    .credit         (lane_credit[3]),
    .write_valid    (lane_write_valid[3]),
    .write_flit     (lane_write_flit[3]),
    .arrive         (lane_arrive[3]),
    .arrive_target  (lane_arrive_target[3]),
    .arrive_tail    (lane_arrive_tail[3]),
    .arrive_stamp   (lane_arrive_stamp[3]),
    .arrive_waited  (lane_arrive_waited[3]),
    .bypass_ready   (lane_bypass_ready[3]),
    .bypass_advance (lane_bypass_advance[3]),
    .release_valid  (lane_release_valid[3]),
    .release_vc     (lane_release_vc[3]),
    .read_data      (lane_read_data[3]),
    .switch_flit    (lane_switch_flit[3])
  );

  ringstop_lane_buffer u_buffer_ccw1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .now            (now),
    .write_valid    (lane_write_valid[3]),
    .write_flit     (lane_write_flit[3]),
    .arrive         (lane_arrive[3]),
    .arrive_target  (lane_arrive_target[3]),
    .arrive_tail    (lane_arrive_tail[3]),
    .arrive_stamp   (lane_arrive_stamp[3]),
    .arrive_waited  (lane_arrive_waited[3]),
    .grant          (lane_grant[3]),
    .candidate      (lane_candidate[3]),
    .bypass_ready   (lane_bypass_ready[3]),
    .bypass_advance (lane_bypass_advance[3]),
    .release_valid  (lane_release_valid[3]),
    .release_vc     (lane_release_vc[3]),
    .read_data      (lane_read_data[3])
  );

  // configuration unit outputs
  logic [5:0] reserve [VCS];
  logic [5:0] bubble;
  logic [3:0] lane_enable;
  logic config_ready;
  logic config_valid;
  candidate_t response_candidate;
  logic response_grant;
  logic [FLIT_W-1:0] response_flit;

  // injection queues: 0 core, 1 LLC
  candidate_t inject_candidate [2][VCS];
  logic [VCS-1:0] inject_grant [2];
  logic [FLIT_W-1:0] inject_flit [2];

  ringstop_inject_queue #(
    .DEPTH (INJ_DEPTH),
    .AGENT (AGENT_CORE)
  ) u_inject_core (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stop_id     (stop_id_q),
    .now         (now),
    .lane_enable (lane_enable),
    .in_valid    (core_inj_valid),
    .in_flit     (core_inj_flit),
    .grant       (inject_grant[0]),
    .credit      (core_inj_credit),
    .candidate   (inject_candidate[0]),
    .switch_flit (inject_flit[0])
  );

  ringstop_inject_queue #(
    .DEPTH (INJ_DEPTH),
    .AGENT (AGENT_LLC)
  ) u_inject_llc (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stop_id     (stop_id_q),
    .now         (now),
    .lane_enable (lane_enable),
    .in_valid    (llc_inj_valid),
    .in_flit     (llc_inj_flit),
    .grant       (inject_grant[1]),
    .credit      (llc_inj_credit),
    .candidate   (inject_candidate[1]),
    .switch_flit (inject_flit[1])
  );

  // credits and room
  logic [VCS-1:0] lane_credit_in [4];
  logic [VCS-1:0] agent_credit_in [2];
  logic room_tail [4][VCS];
  logic room_transit [4][VCS];
  logic room_inject [4][VCS];
  logic agent_room [2][VCS];
  logic config_room;
  logic [VCS-1:0] credit_returned [4];
  logic lower_pending [4][VCS];
  logic lower_short [4][VCS];
  logic out_grant_valid [OUTPUTS];
  logic [1:0] out_grant_vc [OUTPUTS];
  logic out_grant_config;

  assign lane_credit_in[0] = ring_e_cw0_credit;
  assign lane_credit_in[1] = ring_e_cw1_credit;
  assign lane_credit_in[2] = ring_w_ccw0_credit;
  assign lane_credit_in[3] = ring_w_ccw1_credit;
  assign agent_credit_in[0] = core_ej_credit;
  assign agent_credit_in[1] = llc_ej_credit;

  ringstop_credit_tracker u_credit (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_credit_in   (lane_credit_in),
    .agent_credit_in  (agent_credit_in),
    .config_ready     (config_ready),
    .reserve          (reserve),
    .bubble           (bubble),
    .out_grant_valid  (out_grant_valid),
    .out_grant_vc     (out_grant_vc),
    .out_grant_config (out_grant_config),
    .room_tail        (room_tail),
    .room_transit     (room_transit),
    .room_inject      (room_inject),
    .agent_room       (agent_room),
    .config_room      (config_room),
    .credit_returned  (credit_returned),
    .lower_pending    (lower_pending),
    .lower_short      (lower_short)
  );

  // allocation
  logic grant_reg_valid [OUTPUTS];
  logic [2:0] grant_reg_source [OUTPUTS];
  logic grant_reg_config;

  ringstop_allocator u_allocator (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_candidate     (lane_candidate),
    .inject_candidate   (inject_candidate),
    .response_candidate (response_candidate),
    .room_tail          (room_tail),
    .room_transit       (room_transit),
    .room_inject        (room_inject),
    .agent_room         (agent_room),
    .config_room        (config_room),
    .credit_returned    (credit_returned),
    .lower_pending      (lower_pending),
    .lower_short        (lower_short),
    .lane_grant         (lane_grant),
    .inject_grant       (inject_grant),
    .response_grant     (response_grant),
    .out_grant_valid    (out_grant_valid),
    .out_grant_vc       (out_grant_vc),
    .out_grant_config   (out_grant_config),
    .grant_reg_valid    (grant_reg_valid),
    .grant_reg_source   (grant_reg_source),
    .grant_reg_config   (grant_reg_config)
  );

  // switch: 0 ring_e_cw0, 1 ring_e_cw1, 2 ring_w_ccw0, 3 ring_w_ccw1, 4 core, 5 LLC
  logic out_valid [OUTPUTS];
  logic [FLIT_W-1:0] out_flit [OUTPUTS];

  ringstop_switch u_switch (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .grant_reg_valid  (grant_reg_valid),
    .grant_reg_source (grant_reg_source),
    .grant_reg_config (grant_reg_config),
    .lane_flit        (lane_switch_flit),
    .inject_flit      (inject_flit),
    .response_flit    (response_flit),
    .out_valid        (out_valid),
    .out_flit         (out_flit),
    .config_valid     (config_valid)
  );

  assign ring_e_cw0_valid = out_valid[0];
  assign ring_e_cw1_valid = out_valid[1];
  assign ring_w_ccw0_valid = out_valid[2];
  assign ring_w_ccw1_valid = out_valid[3];
  assign core_ej_valid = out_valid[4];
  assign llc_ej_valid = out_valid[5];
  assign ring_e_cw0_flit = out_flit[0];
  assign ring_e_cw1_flit = out_flit[1];
  assign ring_w_ccw0_flit = out_flit[2];
  assign ring_w_ccw1_flit = out_flit[3];
  assign core_ej_flit = out_flit[4];
  assign llc_ej_flit = out_flit[5];

  // configuration unit, fed from the core ejection output register
  ringstop_config u_config (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .stop_id            (stop_id_q),
    .now                (now),
    .take_valid         (config_valid),
    .take_flit          (out_flit[4]),
    .response_grant     (response_grant),
    .reserve            (reserve),
    .bubble             (bubble),
    .lane_enable        (lane_enable),
    .ready              (config_ready),
    .response_candidate (response_candidate),
    .response_flit      (response_flit)
  );

endmodule
