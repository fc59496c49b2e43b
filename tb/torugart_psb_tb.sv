`timescale 1ns/1ps

module torugart_psb_tb;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_INIT_CREDIT  = 12'h004;
  localparam logic [11:0] REG_HEALTH_CFG   = 12'h008;
  localparam logic [11:0] REG_COST_CFG     = 12'h00C;
  localparam logic [11:0] REG_QUIESCE      = 12'h010;
  localparam logic [11:0] REG_PLANE_CMD    = 12'h020;
  localparam logic [11:0] REG_PLANE_STATUS = 12'h024;
  localparam logic [11:0] REG_CORE_STATUS  = 12'h028;
  localparam logic [11:0] REG_RECORD_ADDR  = 12'h030;
  localparam logic [11:0] REG_RECORD_DATA  = 12'h034;
  localparam logic [11:0] REG_RECORD_CMD   = 12'h038;

  localparam logic [31:0] ID_VALUE       = 32'h50534201;
  localparam logic [31:0] RESET_INIT     = 32'h00000100;
  localparam logic [31:0] RESET_HEALTH   = 32'h000C1004;
  localparam logic [31:0] RESET_COST     = 32'h00000002;
  localparam logic [31:0] RESET_QUIESCE  = 32'h00001000;

  localparam int EV_ACK  = 0;
  localparam int EV_ECN  = 1;
  localparam int EV_RTT  = 2;
  localparam int EV_LOSS = 3;
  localparam int EV_DOWN = 4;

  localparam int ST_UP        = 0;
  localparam int ST_SUSPECT   = 1;
  localparam int ST_DRAINING  = 2;
  localparam int ST_DOWN      = 3;
  localparam int ST_RESTORING = 4;

  localparam int CMD_UP    = 1;
  localparam int CMD_DRAIN = 2;

  localparam int PH_RESET   = 0;
  localparam int PH_INIT    = 1;
  localparam int PH_QUIESCE = 2;
  localparam int PH_RUN     = 3;

  localparam int PM_UP        = 0;
  localparam int PM_FAILED    = 1;
  localparam int PM_RESTORING = 2;

  localparam int MAX_IDS = 65536;
  localparam int NEVER = 32'h7fffffff;
  localparam logic [15:0] SEQ_KEY = 16'h5A5A;

  // a 200 Gb/s MAC sends 2000/9 bits a core cycle, so its debt is kept in
  // ninths of a bit. every packet also costs its preamble and gap.
  localparam int MAC_BITS = 2000;
  localparam int MAC_OVERHEAD = 20;

  // reset checks start this many edges after a pin falls: two synchronizer
  // stages, the clearing edge and one edge of margin
  localparam int CORE_RESET_GRACE = 5;
  localparam int AHB_RESET_GRACE_CORE = 10;

  // ports

  // both clocks start low from the declaration. a start from the initial block
  // leaves a random value before time zero in the gate-level runs, and its
  // falling edge at time zero shifts every random stream by one cycle
  logic core_clk = 1'b0;
  logic ahb_clk = 1'b0;
  logic core_rst_n;
  logic ahb_rst_n;

  logic desc_valid;
  logic [63:0] desc_data;
  wire desc_ready;
  logic fb_valid;
  logic [63:0] fb_data;
  wire fb_ready;

  wire [7:0] plane_valid;
  wire [63:0] plane_data [8];
  logic [7:0] plane_ready;

  logic [575:0] thru_in;
  wire [575:0] thru_out;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  torugart_psb dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ahb_clk(ahb_clk),
    .ahb_rst_n(ahb_rst_n),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .fb_valid(fb_valid),
    .fb_data(fb_data),
    .fb_ready(fb_ready),
    .plane0_valid(plane_valid[0]),
    .plane0_data(plane_data[0]),
    .plane0_ready(plane_ready[0]),
    .plane1_valid(plane_valid[1]),
    .plane1_data(plane_data[1]),
    .plane1_ready(plane_ready[1]),
    .plane2_valid(plane_valid[2]),
    .plane2_data(plane_data[2]),
    .plane2_ready(plane_ready[2]),
    .plane3_valid(plane_valid[3]),
    .plane3_data(plane_data[3]),
    .plane3_ready(plane_ready[3]),
    .plane4_valid(plane_valid[4]),
    .plane4_data(plane_data[4]),
    .plane4_ready(plane_ready[4]),
    .plane5_valid(plane_valid[5]),
    .plane5_data(plane_data[5]),
    .plane5_ready(plane_ready[5]),
    .plane6_valid(plane_valid[6]),
    .plane6_data(plane_data[6]),
    .plane6_ready(plane_ready[6]),
    .plane7_valid(plane_valid[7]),
    .plane7_data(plane_data[7]),
    .plane7_ready(plane_ready[7]),
    .thru_in(thru_in),
    .thru_out(thru_out),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control

  `define TESTS "workload", "directed", "credit", "rate", "worst", "park", "ring", "drain", "reset", "crossing", \
    "planes", "models", "credit_one_plane", "intake_skip", "port_held", "line_rate", "park_waiver", \
    "park_no_credit", "drain_parked", "command_ahb_reset"

  string test_name;
  int unsigned seed;
  int unsigned rng_state;
  int error_count;
  int cycle;
  int ahb_cycle;
  real core_period_ns;
  real core_high_ns;
  real core_low_ns;
  bit finished;
  int trace_from;
  int trace_to;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  // loop bounds pass through runtime() so that the simulator does not unroll
  // loops whose bodies call large helpers
  int zero;

  function automatic int runtime(int value);
    return value + zero;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60)
      $display("BENCH FAIL [%s cycle %0d] %s", test_name, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("note [%s cycle %0d] %s", test_name, cycle, message);
  endfunction

  // the sequence field is a function of the handle with every bit in use,
  // so that a stuck bit in any word path shows
  function automatic logic [15:0] sequence_of(logic [15:0] handle);
    return (handle * 16'h9E37) ^ SEQ_KEY;
  endfunction

  function automatic int debit_of(int length);
    return (length + 63) >> 6;
  endfunction

  function automatic int length_for(int debit);
    if (debit == 0)
      return 0;
    return debit * 64 - rnd_range(0, 63);
  endfunction

  function automatic bit parity_of(int conn);
    logic [8:0] bits;
    bits = conn[8:0];
    return ^bits;
  endfunction

  function automatic logic [31:0] record_value(int credit, int rtt, int ecn, int loss);
    return {credit[15:0], rtt[7:0], ecn[3:0], loss[3:0]};
  endfunction

  function automatic logic [63:0] make_event(int kind, int plane, int conn, int tag, int map, int credit);
    logic [63:0] word;
    word = 64'd0;
    word[63:61] = kind[2:0];
    word[60:58] = plane[2:0];
    word[57:49] = conn[8:0];
    word[48:40] = tag[8:0];
    word[39:16] = map[23:0];
    word[15:0] = credit[15:0];
    return word;
  endfunction

  // clocks

  initial begin
    int period_ps;
    core_period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = int'(core_period_ns * 1000.0);
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  // the ahb clock starts at an odd phase so that the two clocks drift apart
  initial begin
    #0.37;
    forever begin
      #1.0 ahb_clk = 1'b1;
      #1.0 ahb_clk = 1'b0;
    end
  end

  // scoreboard state

  logic [54:0] id_desc [MAX_IDS];
  bit id_accepted [MAX_IDS];
  int id_accept_cycle [MAX_IDS];
  int id_appear [MAX_IDS];
  int id_taken [MAX_IDS];
  bit id_void [MAX_IDS];
  bit id_need_reissue [MAX_IDS];
  bit id_may_repeat [MAX_IDS];
  int id_reissue_from [MAX_IDS];
  int id_fail_cycle [MAX_IDS];
  logic [7:0] id_expect_mask [MAX_IDS];
  bit id_noack [MAX_IDS];
  bit id_prefer3 [MAX_IDS];
  int id_first_cycle [MAX_IDS];
  int next_id;
  int n_accepted;
  int n_first_taken;
  int n_voided;
  int n_need_reissue;
  int n_repeats;
  int n_events;
  int n_exact_records;
  int n_loose_records;
  int n_ahb;

  int slot_id [8][256];
  bit slot_inflight [8][256];
  bit slot_lap [8][256];
  bit slot_acked [8][256];
  bit slot_taken [8][256];
  bit slot_ackreq [8][256];
  bit slot_noack [8][256];
  int slot_appear_cycle [8][256];
  int slot_take_cycle [8][256];
  int slot_ack_cycle [8][256];
  int tag_head [8];
  int tag_tail [8];
  bit tag_sync [8];

  int rec_credit [8][512];
  int rec_rtt [8][512];
  int rec_ecn [8][512];
  int rec_loss [8][512];
  bit rec_unsure [8][512];

  int plane_mode [8];
  int close_cycle [8];
  int restore_cycle [8];
  int appear_since_restore [8];
  bit floor_active [8];
  int floor_tag [8];
  int plane_appear_count [8];
  int plane_take_count [8];
  int down_accept_cycle [8];
  int last_new_cycle [8];

  int last_id_plane [8][512];
  int last_id_conn [512];
  bit order_plane_on;
  bit order_conn_on;
  bit reissue_activity;

  bit lat_measure;
  int lat_max;
  int lat_count;

  int thru_lat_min;
  int thru_lat_max;
  int thru_checks;
  logic [575:0] thru_hist [4];

  // INIT_CREDIT as the bench last wrote it
  int reg_init_credit;

  // debit waiver accounting, off unless a test calls arm_waiver
  localparam int WAIVER_ROUND = 1024;
  bit waiver_mode;
  int waiver_count;
  int waived_ids [$];
  int waiver_from;
  int waiver_idle;
  bit waiver_full;
  int waiver_unplaced;

  // cycle watchdog of a single test
  int deadline;

  // core side monitor state
  int core_phase;
  int core_reset_edges;
  int ahb_reset_edges;
  bit monitor_armed;
  bit desc_ready_seen;
  bit fb_ready_seen;
  bit [7:0] valid_seen;
  logic [63:0] data_seen [8];
  bit core_rst_seen;
  int run_start;
  logic [63:0] quiesce_events [$];
  int quiesce_event_cycles [$];
  int desc_stall_cycles;
  int fb_low_run;
  int fb_low_run_max;
  int fb_low_periods;
  bit fb_low_watch;

  // traffic sources
  logic [63:0] desc_q [$];
  logic [63:0] fb_q [$];
  int fb_q_cycle [$];
  bit desc_enable;
  int gen_on;
  int gen_conn_low;
  int gen_conn_high;
  int gen_len_low;
  int gen_len_high;
  int gen_budget;
  int gen_skip_conn;
  int fbgen_mode;
  int fbgen_rr;
  bit [7:0] ack_planes;
  int ack_delay;
  bit ack_same_conn;
  int fb_conn_low;
  int fb_conn_high;
  int busy_conn;
  int ready_ctl [8];
  int mac_debt [8];
  int fb_offer_cycle;
  int fb_wait_max;

  // throughput window
  bit meas_on;
  int meas_takes;
  int meas_fb;
  int meas_fb_offered;
  int meas_cycles;

  task automatic init_bench();
    zero = 0;
    for (int i = 0; i < MAX_IDS; i++) begin
      id_desc[i] = '0;
      id_accepted[i] = 1'b0;
      id_accept_cycle[i] = 0;
      id_appear[i] = 0;
      id_taken[i] = 0;
      id_void[i] = 1'b0;
      id_need_reissue[i] = 1'b0;
      id_may_repeat[i] = 1'b0;
      id_reissue_from[i] = -1;
      id_fail_cycle[i] = 0;
      id_expect_mask[i] = 8'h00;
      id_noack[i] = 1'b0;
      id_prefer3[i] = 1'b0;
      id_first_cycle[i] = 0;
    end
    for (int p = 0; p < runtime(8); p++) begin
      for (int s = 0; s < 256; s++) begin
        slot_id[p][s] = 0;
        slot_inflight[p][s] = 1'b0;
        slot_lap[p][s] = 1'b0;
        slot_acked[p][s] = 1'b0;
        slot_taken[p][s] = 1'b0;
        slot_ackreq[p][s] = 1'b0;
        slot_noack[p][s] = 1'b0;
        slot_appear_cycle[p][s] = 0;
        slot_take_cycle[p][s] = 0;
        slot_ack_cycle[p][s] = 0;
      end
      for (int c = 0; c < 512; c++) begin
        rec_credit[p][c] = 0;
        rec_rtt[p][c] = 0;
        rec_ecn[p][c] = 0;
        rec_loss[p][c] = 0;
        rec_unsure[p][c] = 1'b1;
        last_id_plane[p][c] = -1;
      end
      tag_head[p] = 0;
      tag_tail[p] = 0;
      tag_sync[p] = 1'b0;
      plane_mode[p] = PM_UP;
      close_cycle[p] = NEVER;
      restore_cycle[p] = 0;
      appear_since_restore[p] = 0;
      floor_active[p] = 1'b0;
      plane_appear_count[p] = 0;
      plane_take_count[p] = 0;
      ready_ctl[p] = 1;
      mac_debt[p] = 0;
      data_seen[p] = '0;
    end
    for (int c = 0; c < 512; c++)
      last_id_conn[c] = -1;
    for (int i = 0; i < runtime(4); i++)
      thru_hist[i] = '0;
    next_id = 0;
    n_accepted = 0;
    n_first_taken = 0;
    n_voided = 0;
    n_need_reissue = 0;
    n_repeats = 0;
    n_events = 0;
    n_exact_records = 0;
    n_loose_records = 0;
    n_ahb = 0;
    order_plane_on = 1'b1;
    order_conn_on = 1'b0;
    reissue_activity = 1'b0;
    lat_measure = 1'b0;
    lat_max = 0;
    lat_count = 0;
    thru_lat_min = NEVER;
    thru_lat_max = 0;
    thru_checks = 0;
    reg_init_credit = RESET_INIT;
    waiver_mode = 1'b0;
    waiver_count = 0;
    waived_ids.delete();
    waiver_from = -1;
    waiver_idle = 0;
    waiver_full = 1'b0;
    waiver_unplaced = 0;
    deadline = NEVER;
    core_phase = PH_RESET;
    core_reset_edges = 0;
    ahb_reset_edges = 0;
    monitor_armed = 1'b0;
    desc_ready_seen = 1'b0;
    fb_ready_seen = 1'b0;
    valid_seen = 8'h00;
    core_rst_seen = 1'b0;
    run_start = 0;
    quiesce_events.delete();
    quiesce_event_cycles.delete();
    desc_stall_cycles = 0;
    fb_low_run = 0;
    fb_low_run_max = 0;
    fb_low_periods = 0;
    fb_low_watch = 1'b0;
    desc_q.delete();
    fb_q.delete();
    fb_q_cycle.delete();
    desc_enable = 1'b1;
    gen_on = 0;
    gen_conn_low = 0;
    gen_conn_high = 511;
    gen_len_low = 64;
    gen_len_high = 2047;
    gen_budget = -1;
    gen_skip_conn = -1;
    fbgen_mode = 0;
    fbgen_rr = 0;
    ack_planes = 8'hff;
    ack_delay = 16;
    ack_same_conn = 1'b0;
    fb_conn_low = 0;
    fb_conn_high = 511;
    busy_conn = 0;
    fb_offer_cycle = 0;
    fb_wait_max = 0;
    meas_on = 1'b0;
    meas_takes = 0;
    meas_fb = 0;
    meas_fb_offered = 0;
    meas_cycles = 0;
    cycle = 0;
    ahb_cycle = 0;
    error_count = 0;
    finished = 1'b0;
  endtask

  // descriptors

  function automatic int push_desc(int conn, int length, logic [7:0] expect_mask = 8'h00);
    int id;
    logic [15:0] handle;
    logic [15:0] sequence_number;
    id = next_id;
    if (id >= MAX_IDS) begin
      fail("descriptor numbering ran out; the run is too long");
      return -1;
    end
    next_id++;
    handle = id[15:0];
    sequence_number = sequence_of(handle);
    id_desc[id] = {conn[8:0], length[13:0], sequence_number, handle};
    id_expect_mask[id] = expect_mask;
    desc_q.push_back({9'd0, id_desc[id]});
    return id;
  endfunction

  function automatic int word_id(logic [63:0] word);
    int id;
    id = int'(word[15:0]);
    if (word[31:16] != sequence_of(word[15:0]) || id >= next_id || !id_accepted[id])
      return -1;
    return id;
  endfunction

  function automatic int outstanding();
    return n_accepted - n_first_taken - n_voided;
  endfunction

  function automatic void mark_reissue(int id, int plane);
    if (!id_need_reissue[id]) begin
      id_need_reissue[id] = 1'b1;
      n_need_reissue++;
    end
    id_reissue_from[id] = plane;
    id_fail_cycle[id] = cycle;
  endfunction

  // tracker model

  function automatic void advance_head(int p);
    int s;
    while (tag_head[p] != tag_tail[p]) begin
      s = tag_head[p] & 255;
      if (slot_inflight[p][s] && !slot_acked[p][s])
        break;
      slot_inflight[p][s] = 1'b0;
      tag_head[p] = (tag_head[p] + 1) & 511;
    end
  endfunction

  function automatic void tracker_ack(int p, int base, int map);
    int tag;
    int s;
    for (int i = 0; i < runtime(24); i++) begin
      if (map[i]) begin
        tag = (base + i) & 511;
        s = tag & 255;
        if (slot_inflight[p][s] && slot_lap[p][s] == tag[8] && !slot_acked[p][s]) begin
          slot_acked[p][s] = 1'b1;
          slot_ack_cycle[p][s] = cycle;
        end
      end
    end
    advance_head(p);
  endfunction

  function automatic void plane_fail(int p, bit by_event);
    int id;
    if (plane_mode[p] != PM_UP)
      return;
    plane_mode[p] = PM_FAILED;
    reissue_activity = 1'b1;
    ack_planes[p] = 1'b0;
    close_cycle[p] = by_event ? cycle + 12 : NEVER;
    for (int s = 0; s < 256; s++) begin
      if (slot_inflight[p][s]) begin
        id = slot_id[p][s];
        if (!slot_acked[p][s])
          mark_reissue(id, p);
        else if (cycle - slot_ack_cycle[p][s] < 32)
          id_may_repeat[id] = 1'b1;
        slot_inflight[p][s] = 1'b0;
      end
    end
    tag_head[p] = tag_tail[p];
    tag_sync[p] = 1'b0;
    for (int c = 0; c < 512; c++)
      rec_unsure[p][c] = 1'b1;
  endfunction

  function automatic void plane_restore(int p);
    plane_mode[p] = PM_RESTORING;
    close_cycle[p] = NEVER;
    restore_cycle[p] = cycle;
    appear_since_restore[p] = 0;
    floor_active[p] = 1'b1;
    for (int c = 0; c < 512; c++) begin
      rec_credit[p][c] = reg_init_credit & 32'hffff;
      rec_rtt[p][c] = 0;
      rec_ecn[p][c] = 0;
      rec_loss[p][c] = 0;
      rec_unsure[p][c] = 1'b0;
    end
    for (int s = 0; s < 256; s++)
      slot_inflight[p][s] = 1'b0;
    tag_sync[p] = 1'b0;
    tag_head[p] = tag_tail[p];
  endfunction

  function automatic void init_records();
    for (int p = 0; p < runtime(8); p++) begin
      for (int c = 0; c < 512; c++) begin
        rec_credit[p][c] = reg_init_credit & 32'hffff;
        rec_rtt[p][c] = 0;
        rec_ecn[p][c] = 0;
        rec_loss[p][c] = 0;
        rec_unsure[p][c] = 1'b0;
      end
    end
  endfunction

  // everything not yet delivered is lost by a core reset, and must never show
  // up afterwards
  function automatic void core_reset_model();
    int voided_before;
    voided_before = n_voided;
    for (int id = 0; id < next_id; id++) begin
      if (id_accepted[id] && id_taken[id] == 0 && !id_void[id]) begin
        id_void[id] = 1'b1;
        n_voided++;
      end
      if (id_accepted[id] && id_taken[id] > 0)
        id_void[id] = 1'b1;
      id_need_reissue[id] = 1'b0;
    end
    n_need_reissue = 0;
    for (int p = 0; p < runtime(8); p++) begin
      for (int s = 0; s < 256; s++) begin
        slot_inflight[p][s] = 1'b0;
        slot_ackreq[p][s] = 1'b0;
        slot_noack[p][s] = 1'b0;
      end
      tag_head[p] = 0;
      tag_tail[p] = 0;
      tag_sync[p] = 1'b0;
      plane_mode[p] = PM_UP;
      close_cycle[p] = NEVER;
      floor_active[p] = 1'b0;
      for (int c = 0; c < 512; c++)
        rec_unsure[p][c] = 1'b1;
    end
    reissue_activity = 1'b0;
    if (n_voided > voided_before)
      note($sformatf("core reset discards %0d descriptors in flight", n_voided - voided_before));
    quiesce_events.delete();
    quiesce_event_cycles.delete();
  endfunction

  // record model

  function automatic void credit_return(int p, int c, int amount, int base_tag, bit sure);
    bit issued_after_restore;
    if (plane_mode[p] != PM_UP) begin
      rec_credit[p][c] = (rec_credit[p][c] + amount > 65535) ? 65535 : rec_credit[p][c] + amount;
      rec_unsure[p][c] = 1'b1;
      return;
    end
    if (floor_active[p]) begin
      issued_after_restore = appear_since_restore[p] > 0
                             && ((base_tag - floor_tag[p]) & 511) < ((tag_tail[p] - floor_tag[p]) & 511);
      if (!issued_after_restore) begin
        if (appear_since_restore[p] < 480)
          return;
        sure = 1'b0;
      end
    end
    rec_credit[p][c] = (rec_credit[p][c] + amount > 65535) ? 65535 : rec_credit[p][c] + amount;
    if (!sure)
      rec_unsure[p][c] = 1'b1;
  endfunction

  function automatic void apply_event(logic [63:0] event_word, bit sure);
    int kind;
    int p;
    int c;
    int tag;
    int map;
    int credit;
    kind = int'(event_word[63:61]);
    p = int'(event_word[60:58]);
    c = int'(event_word[57:49]);
    tag = int'(event_word[48:40]);
    map = int'(event_word[39:16]);
    credit = int'(event_word[15:0]);
    case (kind)
      EV_ACK: begin
        credit_return(p, c, credit, tag, sure);
        tracker_ack(p, tag, map);
      end
      EV_LOSS: begin
        credit_return(p, c, credit, tag, sure);
        if (plane_mode[p] == PM_UP && sure)
          rec_loss[p][c] = rec_loss[p][c] + 1;
        else
          rec_unsure[p][c] = 1'b1;
        tracker_ack(p, tag, 1);
      end
      EV_ECN: begin
        if (plane_mode[p] == PM_UP && sure) begin
          if (credit[0])
            rec_ecn[p][c] = (rec_ecn[p][c] == 15) ? 15 : rec_ecn[p][c] + 1;
          else
            rec_ecn[p][c] = (rec_ecn[p][c] == 0) ? 0 : rec_ecn[p][c] - 1;
        end else begin
          rec_unsure[p][c] = 1'b1;
        end
      end
      EV_RTT: begin
        if (plane_mode[p] == PM_UP && sure)
          rec_rtt[p][c] = (rec_rtt[p][c] + (credit & 255) + 1) >> 1;
        else
          rec_unsure[p][c] = 1'b1;
      end
      EV_DOWN: plane_fail(p, 1'b1);
      default: ;
    endcase
  endfunction

  // plane port events

  function automatic void on_take(int p, logic [63:0] word);
    int id;
    int s;
    id = word_id(word);
    plane_take_count[p]++;
    if (meas_on)
      meas_takes++;
    if (id < 0)
      return;
    if (id_void[id] && core_phase != PH_RUN)
      return;
    if (id_void[id]) begin
      fail($sformatf("plane %0d: descriptor %0d taken after the core reset that cleared it", p, id));
      return;
    end
    id_taken[id]++;
    if (id_taken[id] == 1)
      n_first_taken++;
    s = int'(word[62:55]);
    if (slot_inflight[p][s] && slot_id[p][s] == id) begin
      slot_taken[p][s] = 1'b1;
      slot_take_cycle[p][s] = cycle;
    end
  endfunction

  // waiver legality
  // a round counts 1,024 cycles in which every park entry is held and a
  // descriptor or reissued word waits, so 17 are unplaced. nothing leaves the
  // skid register in those cycles, so the port accepts at most the two that it
  // holds. the count restarts at the previous waived dispatch, a few cycles
  // before that word reaches its port, so 8 cycles of the gap may see an
  // acceptance.
  function automatic void arm_waiver();
    waiver_mode = 1'b1;
    waiver_from = -1;
    waiver_idle = 0;
    waiver_full = 1'b0;
    waiver_unplaced = 0;
    for (int i = 0; i < next_id; i++) begin
      if (id_accepted[i] && !id_void[i] && id_appear[i] == 0)
        waiver_unplaced++;
    end
  endfunction

  function automatic void waiver_cycle(bit accepted);
    if (!waiver_mode || waiver_from < 0)
      return;
    if (!accepted)
      waiver_idle++;
    if (waiver_unplaced + n_need_reissue >= 17)
      waiver_full = 1'b1;
  endfunction

  function automatic void count_waiver(int id, int p, int c, int debit);
    int gap;
    gap = (waiver_from < 0) ? 0 : cycle - waiver_from;
    waiver_count++;
    waived_ids.push_back(id);
    note($sformatf("plane %0d: descriptor %0d of connection %0d placed with its debit of %0d waived (model credit %0d, %0d cycles after the last waiver or first descriptor, %0d of them without an acceptance)",
                   p, id, c, debit, rec_credit[p][c], gap, waiver_idle));
    if (gap < WAIVER_ROUND)
      fail($sformatf("plane %0d: descriptor %0d of connection %0d placed beyond its credit %0d cycles after the last waiver or first descriptor, under %0d",
                     p, id, c, gap, WAIVER_ROUND));
    if (waiver_idle < WAIVER_ROUND - 8)
      fail($sformatf("plane %0d: descriptor %0d of connection %0d placed beyond its credit with descriptors accepted in all but %0d cycles since the last waiver",
                     p, id, c, waiver_idle));
    if (!waiver_full)
      fail($sformatf("plane %0d: descriptor %0d of connection %0d placed beyond its credit, and never 17 descriptors unplaced since the last waiver",
                     p, id, c));
    waiver_from = cycle;
    waiver_idle = 0;
    waiver_full = 1'b0;
  endfunction

  function automatic void on_appear(int p, logic [63:0] word);
    int id;
    int tag;
    int s;
    int c;
    int debit;
    int count;
    bit first;
    id = word_id(word);
    plane_appear_count[p]++;
    if (id < 0) begin
      fail($sformatf("plane %0d: word %016h is no accepted descriptor", p, word));
      return;
    end
    if (word[54:0] != id_desc[id]) begin
      fail($sformatf("plane %0d: word %016h differs from descriptor %0d (%014h)", p, word, id, id_desc[id]));
      return;
    end
    if (id_void[id]) begin
      fail($sformatf("plane %0d: descriptor %0d, accepted before a core reset, delivered after it", p, id));
      return;
    end
    tag = int'(word[63:55]);
    s = tag & 255;
    c = int'(word[54:46]);
    debit = debit_of(int'(word[45:32]));
    first = (id_appear[id] == 0);

    if (cycle > close_cycle[p])
      fail($sformatf("plane %0d: new word for descriptor %0d after the plane left up", p, id));

    // tags
    if (slot_inflight[p][s])
      fail($sformatf("plane %0d: tag %03h issued again while descriptor %0d still holds it", p, tag, slot_id[p][s]));
    if (plane_mode[p] == PM_UP || plane_mode[p] == PM_RESTORING) begin
      if (tag_sync[p] && tag != tag_tail[p])
        fail($sformatf("plane %0d: tag %03h out of sequence, expected %03h", p, tag, tag_tail[p]));
      if (!tag_sync[p])
        tag_head[p] = tag;
      tag_sync[p] = 1'b1;
      tag_tail[p] = (tag + 1) & 511;
      slot_inflight[p][s] = 1'b1;
      slot_lap[p][s] = tag[8];
      slot_acked[p][s] = 1'b0;
      slot_taken[p][s] = 1'b0;
      slot_ackreq[p][s] = 1'b0;
      slot_id[p][s] = id;
      slot_appear_cycle[p][s] = cycle;
      count = (tag_tail[p] - tag_head[p]) & 511;
      if (count > 256)
        fail($sformatf("plane %0d: %0d words outstanding, more than the 256 of the ring", p, count));
      if (appear_since_restore[p] == 0)
        floor_tag[p] = tag;
      appear_since_restore[p]++;
      if (appear_since_restore[p] >= 512)
        floor_active[p] = 1'b0;
    end

    // delivery count and reissue
    if (!first) begin
      n_repeats++;
      if (id_need_reissue[id] && (p != id_reissue_from[id] || restore_cycle[p] > id_fail_cycle[id])) begin
        id_need_reissue[id] = 1'b0;
        n_need_reissue--;
      end else if (id_may_repeat[id]) begin
        id_may_repeat[id] = 1'b0;
      end else begin
        fail($sformatf("plane %0d: descriptor %0d delivered again with no failed plane to explain it", p, id));
      end
    end
    if (plane_mode[p] == PM_FAILED)
      mark_reissue(id, p);

    // plane choice
    if (first && id_expect_mask[id] != 8'h00 && !id_expect_mask[id][p])
      fail($sformatf("descriptor %0d of connection %0d went to plane %0d, expected mask %02h", id, c, p, id_expect_mask[id]));
    if (first && id_prefer3[id] && p != ((rec_credit[3][c] >= debit) ? 3 : 5))
      fail($sformatf("descriptor %0d of connection %0d (debit %0d) went to plane %0d with credit %0d on plane 3 and %0d on plane 5",
                     id, c, debit, p, rec_credit[3][c], rec_credit[5][c]));

    // credit
    if (waiver_mode && debit > rec_credit[p][c]) begin
      count_waiver(id, p, c, debit);
    end else begin
      rec_credit[p][c] -= debit;
      if (rec_credit[p][c] < 0) begin
        fail($sformatf("plane %0d sent connection %0d beyond its credit (debit %0d, model credit left %0d)", p, c, debit, rec_credit[p][c]));
        rec_credit[p][c] = 0;
        rec_unsure[p][c] = 1'b1;
      end
    end

    // order
    if (first && !reissue_activity) begin
      if (order_plane_on && id <= last_id_plane[p][c])
        fail($sformatf("plane %0d: descriptor %0d of connection %0d after descriptor %0d", p, id, c, last_id_plane[p][c]));
      if (order_conn_on && id <= last_id_conn[c])
        fail($sformatf("connection %0d: descriptor %0d dispatched after descriptor %0d", c, id, last_id_conn[c]));
    end
    if (first) begin
      if (id > last_id_plane[p][c])
        last_id_plane[p][c] = id;
      if (id > last_id_conn[c])
        last_id_conn[c] = id;
    end

    if (first) begin
      last_new_cycle[p] = cycle;
      id_first_cycle[id] = cycle;
    end

    if (lat_measure && first) begin
      lat_count++;
      if (cycle - id_accept_cycle[id] > lat_max)
        lat_max = cycle - id_accept_cycle[id];
    end
    if (first && waiver_mode)
      waiver_unplaced--;
    id_appear[id]++;
  endfunction

  function automatic void on_desc_accept(logic [63:0] word);
    int id;
    id = int'(word[15:0]);
    if (word[31:16] != sequence_of(word[15:0]) || id >= next_id) begin
      fail($sformatf("accepted descriptor %016h was not offered by the bench", word));
      return;
    end
    if (id_accepted[id])
      fail($sformatf("descriptor %0d accepted twice", id));
    id_accepted[id] = 1'b1;
    id_accept_cycle[id] = cycle;
    n_accepted++;
    if (waiver_mode) begin
      waiver_unplaced++;
      if (waiver_from < 0)
        waiver_from = cycle;
    end
  endfunction

  function automatic void on_fb_accept(logic [63:0] event_word);
    n_events++;
    if (meas_on)
      meas_fb++;
    if (fb_q_cycle.size() > 0) begin
      if (cycle - fb_offer_cycle > fb_wait_max)
        fb_wait_max = cycle - fb_offer_cycle;
    end
    if (core_phase == PH_QUIESCE) begin
      quiesce_events.push_back(event_word);
      quiesce_event_cycles.push_back(cycle);
      return;
    end
    if (core_phase != PH_RUN || core_reset_edges > 0)
      return;
    if (event_word[63:61] == EV_DOWN)
      down_accept_cycle[event_word[60:58]] = cycle;
    apply_event(event_word, 1'b1);
  endfunction

  // events accepted during the quiesce time are discarded, except near its end
  // where the bench cannot tell the last quiesce cycle exactly
  function automatic void settle_quiesce_events();
    init_records();
    while (quiesce_events.size() > 0) begin
      if (quiesce_event_cycles[0] >= run_start - 6)
        apply_event(quiesce_events[0], 1'b0);
      void'(quiesce_events.pop_front());
      void'(quiesce_event_cycles.pop_front());
    end
  endfunction

  // acknowledgement builder

  function automatic bit build_ack(int p, int conn_override, output logic [63:0] event_word);
    int span;
    int base;
    int tag;
    int s;
    int map;
    int credit;
    int base_conn;
    int id;
    span = (tag_tail[p] - tag_head[p]) & 511;
    base = -1;
    for (int i = 0; i < span; i++) begin
      tag = (tag_head[p] + i) & 511;
      s = tag & 255;
      if (slot_inflight[p][s] && slot_lap[p][s] == tag[8] && slot_taken[p][s] && !slot_ackreq[p][s]
          && !slot_acked[p][s] && !slot_noack[p][s] && !id_noack[slot_id[p][s]]
          && cycle - slot_take_cycle[p][s] >= ack_delay) begin
        base = tag;
        break;
      end
    end
    event_word = 64'd0;
    if (base < 0)
      return 1'b0;
    base_conn = int'(id_desc[slot_id[p][base & 255]][54:46]);
    map = 0;
    credit = 0;
    for (int i = 0; i < runtime(24); i++) begin
      tag = (base + i) & 511;
      s = tag & 255;
      if (slot_inflight[p][s] && slot_lap[p][s] == tag[8] && slot_taken[p][s] && !slot_ackreq[p][s]
          && !slot_acked[p][s] && !slot_noack[p][s] && !id_noack[slot_id[p][s]]
          && cycle - slot_take_cycle[p][s] >= ack_delay
          && (!ack_same_conn || int'(id_desc[slot_id[p][s]][54:46]) == base_conn)) begin
        map = map | (1 << i);
        slot_ackreq[p][s] = 1'b1;
        id = slot_id[p][s];
        if (int'(id_desc[id][54:46]) == base_conn)
          credit += debit_of(int'(id_desc[id][45:32]));
      end
    end
    if (conn_override >= 0)
      event_word = make_event(EV_ACK, p, conn_override, base, map, 1);
    else
      event_word = make_event(EV_ACK, p, base_conn, base, map, credit);
    return 1'b1;
  endfunction

  function automatic bit build_ack_any(int conn_override, output logic [63:0] event_word);
    int p;
    event_word = 64'd0;
    for (int i = 0; i < runtime(8); i++) begin
      p = (fbgen_rr + i) & 7;
      if (ack_planes[p] && build_ack(p, conn_override, event_word)) begin
        fbgen_rr = (p + 1) & 7;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int random_up_plane();
    int p;
    p = rnd_range(0, 7);
    for (int i = 0; i < runtime(8); i++) begin
      if (ack_planes[(p + i) & 7])
        return (p + i) & 7;
    end
    return p;
  endfunction

  function automatic logic [63:0] score_event(int conn);
    int p;
    p = random_up_plane();
    if (rnd() & 1)
      return make_event(EV_ECN, p, conn, 0, 0, int'(rnd() & 1));
    return make_event(EV_RTT, p, conn, 0, 0, rnd_range(0, 31));
  endfunction

  function automatic int idle_row_conn();
    int c;
    for (int i = 0; i < runtime(64); i++) begin
      c = rnd_range(0, 511);
      if (parity_of(c) == parity_of(busy_conn) && ((c >> 1) & 127) != ((busy_conn >> 1) & 127))
        return c;
    end
    return busy_conn ^ 3;
  endfunction

  function automatic void push_event(logic [63:0] event_word);
    fb_q.push_back(event_word);
    fb_q_cycle.push_back(cycle);
    if (meas_on)
      meas_fb_offered++;
  endfunction

  // no acknowledgement for the plane is generated behind its PLANE_DOWN,
  // because one that reaches the tracker before the drain stops a reissue
  function automatic void push_plane_down(int p);
    ack_planes[p] = 1'b0;
    push_event(make_event(EV_DOWN, p, 0, 0, 0, 0));
  endfunction

  function automatic void generate_traffic();
    int c;
    logic [63:0] event_word;
    while (gen_on != 0 && gen_budget != 0 && desc_q.size() < 4) begin
      c = rnd_range(gen_conn_low, gen_conn_high);
      if (c == gen_skip_conn)
        continue;
      void'(push_desc(c, rnd_range(gen_len_low, gen_len_high)));
      if (gen_budget > 0)
        gen_budget--;
    end
    if (fbgen_mode == 0 || cycle[0] != 1'b0)
      return;
    case (fbgen_mode)
      1: begin
        if ((rnd() & 7) < 6 && build_ack_any(-1, event_word))
          push_event(event_word);
        else
          push_event(score_event(rnd_range(fb_conn_low, fb_conn_high)));
      end
      2: begin
        c = idle_row_conn();
        if ((rnd() & 3) < 2 && build_ack_any(c, event_word))
          push_event(event_word);
        else
          push_event(score_event(c));
      end
      3: begin
        if (build_ack_any(-1, event_word))
          push_event(event_word);
        else
          push_event(score_event(busy_conn));
      end
      default: ;
    endcase
  endfunction

  // core domain monitor and drivers

  always @(negedge core_clk) begin
    bit desc_taken_now;
    bit fb_taken_now;
    bit [7:0] take_now;
    bit match;
    int latency;

    cycle++;
    if (!core_rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    if (!ahb_rst_n)
      ahb_reset_edges++;
    else
      ahb_reset_edges = 0;

    // through-bus
    if (cycle > 5) begin
      match = 1'b0;
      latency = 0;
      for (int d = 1; d <= runtime(3); d++) begin
        if (!match && thru_out === thru_hist[d - 1]) begin
          match = 1'b1;
          latency = d;
        end
      end
      if (!match)
        fail("thru_out matches none of the last three thru_in values");
      else begin
        thru_checks++;
        if (latency < thru_lat_min)
          thru_lat_min = latency;
        if (latency > thru_lat_max)
          thru_lat_max = latency;
      end
    end

    // handshakes of the edge just passed
    desc_taken_now = desc_valid && desc_ready_seen && monitor_armed;
    fb_taken_now = fb_valid && fb_ready_seen && monitor_armed;
    for (int p = 0; p < runtime(8); p++)
      take_now[p] = valid_seen[p] && plane_ready[p] && monitor_armed;

    for (int p = 0; p < runtime(8); p++) begin
      if (take_now[p])
        on_take(p, data_seen[p]);
      if (take_now[p] && ready_ctl[p] == 5)
        mac_debt[p] += (int'(data_seen[p][45:32]) + MAC_OVERHEAD) * 72;
    end

    if (core_reset_edges >= CORE_RESET_GRACE) begin
      if (!monitor_armed)
        monitor_armed = 1'b1;
      if (desc_ready !== 1'b0 || fb_ready !== 1'b0 || plane_valid !== 8'h00)
        fail($sformatf("core in reset for %0d edges but desc_ready %b fb_ready %b plane_valid %b",
                       core_reset_edges, desc_ready, fb_ready, plane_valid));
      if (core_phase != PH_RESET) begin
        core_phase = PH_RESET;
        core_reset_model();
      end
    end

    if (ahb_reset_edges >= AHB_RESET_GRACE_CORE && (desc_ready !== 1'b0 || fb_ready !== 1'b0))
      fail($sformatf("ahb in reset for %0d core edges but desc_ready %b fb_ready %b", ahb_reset_edges, desc_ready, fb_ready));

    if (monitor_armed) begin
      // a word offered and not taken stays, unchanged
      for (int p = 0; p < runtime(8); p++) begin
        if (valid_seen[p] && !take_now[p] && core_rst_n && core_rst_seen
            && (plane_valid[p] !== 1'b1 || plane_data[p] !== data_seen[p]))
          fail($sformatf("plane %0d dropped or changed its word %016h before it was taken", p, data_seen[p]));
      end

      case (core_phase)
        PH_RESET: begin
          if (core_rst_n)
            core_phase = PH_INIT;
        end
        PH_INIT: begin
          if (desc_ready)
            fail("desc_ready rose before the quiesce time ended");
          if (fb_ready) begin
            core_phase = PH_QUIESCE;
          end
        end
        PH_QUIESCE: begin
          if (desc_ready) begin
            core_phase = PH_RUN;
            run_start = cycle;
            settle_quiesce_events();
          end
        end
        default: ;
      endcase

      if (desc_taken_now)
        on_desc_accept(desc_data);
      if (fb_taken_now)
        on_fb_accept(fb_data);

      if (core_phase != PH_RESET && core_reset_edges < CORE_RESET_GRACE) begin
        for (int p = 0; p < runtime(8); p++) begin
          if (plane_valid[p] && (!valid_seen[p] || take_now[p]))
            on_appear(p, plane_data[p]);
        end
      end
      waiver_cycle(desc_taken_now);

      if (core_phase == PH_RUN && desc_valid && !desc_ready)
        desc_stall_cycles++;
      if (fb_low_watch && core_phase == PH_RUN) begin
        if (!fb_ready)
          fb_low_run++;
        else begin
          if (fb_low_run > 0)
            fb_low_periods++;
          fb_low_run = 0;
        end
        if (fb_low_run > fb_low_run_max)
          fb_low_run_max = fb_low_run;
      end
    end

    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("trace %0d rst %b%b dr %b dv %b fr %b fv %b %016h valid %b ready %b", cycle, core_rst_n, ahb_rst_n,
               desc_ready, desc_valid, fb_ready, fb_valid, fb_data, plane_valid, plane_ready);
      for (int p = 0; p < runtime(8); p++)
        if (plane_valid[p] && (!valid_seen[p] || take_now[p]))
          $display("trace %0d   plane %0d word %016h tag %03h id %0d conn %0d debit %0d credit left %0d", cycle, p, plane_data[p],
                   plane_data[p][63:55], plane_data[p][15:0], plane_data[p][54:46], debit_of(int'(plane_data[p][45:32])),
                   rec_credit[p][plane_data[p][54:46]]);
      if (desc_taken_now)
        $display("trace %0d   accept %016h id %0d conn %0d debit %0d", cycle, desc_data, desc_data[15:0], desc_data[54:46],
                 debit_of(int'(desc_data[45:32])));
    end
    if (meas_on)
      meas_cycles++;

    // new inputs
    generate_traffic();
    if (desc_taken_now || !desc_valid) begin
      if (desc_enable && desc_q.size() > 0) begin
        desc_valid = 1'b1;
        desc_data = desc_q.pop_front();
      end else begin
        desc_valid = 1'b0;
      end
    end
    if (fb_taken_now || !fb_valid) begin
      if (fb_q.size() > 0) begin
        fb_valid = 1'b1;
        fb_data = fb_q.pop_front();
        fb_offer_cycle = fb_q_cycle.pop_front();
      end else begin
        fb_valid = 1'b0;
      end
    end
    for (int p = 0; p < runtime(8); p++) begin
      case (ready_ctl[p])
        0: plane_ready[p] = 1'b0;
        2: plane_ready[p] = rnd() & 1;
        3: plane_ready[p] = (rnd() & 7) != 0;
        4: begin
          plane_ready[p] = 1'b1;
          ready_ctl[p] = 0;
        end
        5: begin
          mac_debt[p] = (mac_debt[p] > MAC_BITS) ? mac_debt[p] - MAC_BITS : 0;
          plane_ready[p] = mac_debt[p] < MAC_BITS;
        end
        default: plane_ready[p] = 1'b1;
      endcase
    end
    for (int i = 3; i > 0; i--)
      thru_hist[i] = thru_hist[i - 1];
    for (int w = 0; w < runtime(18); w++)
      thru_in[w * 32 +: 32] = rnd();
    thru_hist[0] = thru_in;

    desc_ready_seen = desc_ready;
    fb_ready_seen = fb_ready;
    valid_seen = plane_valid;
    for (int p = 0; p < runtime(8); p++)
      data_seen[p] = plane_data[p];
    core_rst_seen = core_rst_n;
  end

  // ahb side: the slave's two-cycle error response
  bit hresp_seen;
  bit hreadyout_seen;

  always @(negedge ahb_clk) begin
    ahb_cycle++;
    if (ahb_rst_n && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !(hresp_seen && !hreadyout_seen))
      fail("ahb ERROR response without its first cycle (hresp 1 with hreadyout 0)");
    hresp_seen = ahb_hresp;
    hreadyout_seen = ahb_hreadyout;
  end

  // ahb master

  task automatic ahb_wait_ready(output bit timed_out);
    int guard;
    guard = 0;
    timed_out = 1'b0;
    #0.2;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge ahb_clk);
      #0.2;
      guard++;
      if (guard > 4000) begin
        timed_out = 1'b1;
        return;
      end
    end
  endtask

  // one process drives the bus; callers post a request and wait for it, which
  // keeps the code of every inlined call small
  int ahb_requests;
  int ahb_completions;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [2:0] request_size;
  bit request_now;
  logic [31:0] response_rdata;
  bit response_error;
  int response_waits;

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, input bit now,
                            output logic [31:0] rdata, output bit error, output int waits);
    if (ahb_requests != ahb_completions)
      fail("two ahb accesses at once in the bench");
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_size = size;
    request_now = now;
    n_ahb++;
    ahb_requests++;
    wait (ahb_completions == ahb_requests);
    rdata = response_rdata;
    error = response_error;
    waits = response_waits;
  endtask

  initial begin
    bit timed_out;
    int guard;
    ahb_requests = 0;
    ahb_completions = 0;
    forever begin
      wait (ahb_requests != ahb_completions);
      if (!request_now)
        @(negedge ahb_clk);
      ahb_hsel = 1'b1;
      ahb_haddr = request_address;
      ahb_htrans = 2'b10;
      ahb_hwrite = request_write;
      ahb_hsize = request_size;
      ahb_wait_ready(timed_out);
      if (timed_out)
        fail($sformatf("ahb address phase at %03h never accepted", request_address));
      @(negedge ahb_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = request_write ? request_wdata : 32'd0;
      response_waits = 0;
      guard = 0;
      #0.2;
      while (ahb_hreadyout !== 1'b1 && guard < 4000) begin
        @(negedge ahb_clk);
        #0.2;
        response_waits++;
        guard++;
      end
      if (guard >= 4000)
        fail($sformatf("ahb data phase at %03h never completed", request_address));
      response_rdata = ahb_hrdata;
      response_error = ahb_hresp;
      @(negedge ahb_clk);
      ahb_completions++;
    end
  end

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    int waits;
    ahb_access(1'b0, address, 32'd0, 3'd2, 1'b0, rdata, error, waits);
    if (error)
      fail($sformatf("ahb read of %03h answered ERROR", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
    bit error;
    int waits;
    logic [31:0] rdata;
    ahb_access(1'b1, address, wdata, 3'd2, 1'b0, rdata, error, waits);
    if (error)
      fail($sformatf("ahb write of %08h to %03h answered ERROR", wdata, address));
    if (address == REG_INIT_CREDIT)
      reg_init_credit = wdata & 32'hffff;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] value;
    bit error;
    int waits;
    ahb_access(write, address, 32'h00000101, size, 1'b0, value, error, waits);
    if (!error)
      fail($sformatf("%s: %s of %03h with size %0d answered OKAY, expected ERROR", what, write ? "write" : "read", address, size));
  endtask

  task automatic wait_command(input string what);
    logic [31:0] value;
    int guard;
    guard = 0;
    value = 32'h4;
    while (value[2] && guard < 400) begin
      ahb_read(REG_CORE_STATUS, value);
      guard++;
    end
    if (value[2])
      fail($sformatf("%s: CORE_STATUS still shows a command in progress", what));
  endtask

  task automatic record_write(int p, int c, logic [31:0] value);
    ahb_write(REG_RECORD_ADDR, (p << 12) | c);
    ahb_write(REG_RECORD_DATA, value);
    ahb_write(REG_RECORD_CMD, 32'd2);
    wait_command("record write");
    rec_credit[p][c] = int'(value[31:16]);
    rec_rtt[p][c] = int'(value[15:8]);
    rec_ecn[p][c] = int'(value[7:4]);
    rec_loss[p][c] = int'(value[3:0]);
    rec_unsure[p][c] = 1'b0;
  endtask

  task automatic record_read(int p, int c, output logic [31:0] value);
    ahb_write(REG_RECORD_ADDR, (p << 12) | c);
    ahb_write(REG_RECORD_CMD, 32'd1);
    wait_command("record read");
    ahb_read(REG_RECORD_DATA, value);
  endtask

  task automatic check_record(int p, int c, input string what);
    logic [31:0] value;
    logic [31:0] expected;
    record_read(p, c, value);
    expected = record_value(rec_credit[p][c], rec_rtt[p][c], rec_ecn[p][c], rec_loss[p][c]);
    if (rec_unsure[p][c])
      n_loose_records++;
    else
      n_exact_records++;
    if (rec_unsure[p][c])
      note($sformatf("%s: record (%0d, %0d) reads %08h, model %08h not exact", what, p, c, value, expected));
    else if (value !== expected)
      fail($sformatf("%s: record (%0d, %0d) reads %08h (credit %0d rtt %0d ecn %0d loss %0d), model %08h (credit %0d rtt %0d ecn %0d loss %0d)",
                     what, p, c, value, value[31:16], value[15:8], value[7:4], value[3:0],
                     expected, rec_credit[p][c], rec_rtt[p][c], rec_ecn[p][c], rec_loss[p][c]));
  endtask

  task automatic plane_command(int p, int command);
    ahb_write(REG_PLANE_CMD, (command << 8) | p);
    wait_command("plane command");
  endtask

  task automatic read_plane_state(int p, output int state);
    logic [31:0] value;
    ahb_read(REG_PLANE_STATUS, value);
    state = int'((value >> (4 * p)) & 4'hf);
    for (int q = 0; q < runtime(8); q++) begin
      if (plane_mode[q] == PM_FAILED && ((value >> (4 * q)) & 4'hf) inside {ST_DRAINING, ST_DOWN} && close_cycle[q] == NEVER)
        close_cycle[q] = cycle;
    end
  endtask

  task automatic wait_plane_state(int p, int state, int limit_cycles, input string what);
    int seen;
    int start;
    start = cycle;
    read_plane_state(p, seen);
    while (seen != state && cycle - start < limit_cycles)
      read_plane_state(p, seen);
    if (seen != state)
      fail($sformatf("%s: plane %0d state %0d after %0d cycles, expected %0d", what, p, seen, cycle - start, state));
  endtask

  task automatic wait_plane_left_up(int p, int limit_cycles, input string what);
    int seen;
    int start;
    start = cycle;
    read_plane_state(p, seen);
    while (!(seen inside {ST_DRAINING, ST_DOWN}) && cycle - start < limit_cycles)
      read_plane_state(p, seen);
    if (!(seen inside {ST_DRAINING, ST_DOWN}))
      fail($sformatf("%s: plane %0d state %0d after %0d cycles, expected draining or down", what, p, seen, cycle - start));
  endtask

  task automatic drain_plane(int p);
    plane_fail(p, 1'b0);
    plane_command(p, CMD_DRAIN);
  endtask

  task automatic restore_plane(int p);
    plane_restore(p);
    plane_command(p, CMD_UP);
    wait_plane_state(p, ST_UP, 1500, "restore");
    plane_mode[p] = PM_UP;
    ack_planes[p] = 1'b1;
  endtask

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic diagnose();
    logic [31:0] status;
    logic [31:0] planes;
    string line;
    ahb_read(REG_CORE_STATUS, status);
    ahb_read(REG_PLANE_STATUS, planes);
    note($sformatf("  CORE_STATUS %08h PLANE_STATUS %08h desc_ready %b fb_ready %b plane_valid %b plane_ready %b",
                   status, planes, desc_ready, fb_ready, plane_valid, plane_ready));
    line = "  unacknowledged words per plane:";
    for (int p = 0; p < runtime(8); p++)
      line = {line, $sformatf(" %0d", (tag_tail[p] - tag_head[p]) & 511)};
    note(line);
    for (int id = 0; id < next_id; id++) begin
      if (id_accepted[id] && !id_void[id] && id_taken[id] == 0) begin
        line = $sformatf("  first undelivered descriptor %0d, connection %0d, debit %0d, model credit per plane:",
                         id, id_desc[id][54:46], debit_of(int'(id_desc[id][45:32])));
        for (int p = 0; p < runtime(8); p++)
          line = {line, $sformatf(" %0d", rec_credit[p][id_desc[id][54:46]])};
        note(line);
        break;
      end
    end
  endtask

  task automatic wait_quiet(int limit, input string what);
    int quiet;
    int waited;
    int shown;
    quiet = 0;
    waited = 0;
    while (quiet < 24) begin
      @(negedge core_clk);
      waited++;
      if (desc_q.size() == 0 && !desc_valid && outstanding() == 0 && n_need_reissue == 0 && plane_valid == 8'h00)
        quiet++;
      else
        quiet = 0;
      if (waited > limit) begin
        fail($sformatf("%s: not quiet after %0d cycles: %0d descriptors undelivered, %0d reissues missing, %0d queued",
                       what, limit, outstanding(), n_need_reissue, desc_q.size()));
        diagnose();
        shown = 0;
        for (int id = 0; id < next_id && shown < 8; id++) begin
          if (id_accepted[id] && !id_void[id] && (id_taken[id] == 0 || id_need_reissue[id])) begin
            note($sformatf("  descriptor %0d connection %0d length %0d accepted at %0d, taken %0d times, reissue pending %0b from plane %0d",
                           id, id_desc[id][54:46], id_desc[id][45:32], id_accept_cycle[id], id_taken[id],
                           id_need_reissue[id], id_reissue_from[id]));
            shown++;
          end
        end
        return;
      end
    end
    reissue_activity = 1'b0;
  endtask

  task automatic drain_feedback(int limit, input string what);
    int start;
    start = cycle;
    while ((fb_q.size() > 0 || fb_valid) && cycle - start < limit)
      @(negedge core_clk);
    if (fb_q.size() > 0 || fb_valid)
      fail($sformatf("%s: %0d feedback events still waiting after %0d cycles", what, fb_q.size(), limit));
    wait_cycles(20);
  endtask

  task automatic ack_everything(input string what);
    logic [63:0] event_word;
    int saved;
    saved = ack_delay;
    ack_delay = 0;
    for (int p = 0; p < runtime(8); p++) begin
      if (ack_planes[p])
        while (build_ack(p, -1, event_word))
          push_event(event_word);
    end
    ack_delay = saved;
    drain_feedback(2000, what);
  endtask

  task automatic wait_run(int limit, input string what);
    int start;
    start = cycle;
    while (core_phase != PH_RUN && cycle - start < limit)
      @(negedge core_clk);
    if (core_phase != PH_RUN)
      fail($sformatf("%s: core not running %0d cycles later (phase %0d)", what, limit, core_phase));
  endtask

  task automatic wait_core_ready(int limit, input string what);
    logic [31:0] value;
    int start;
    start = cycle;
    value = 32'd0;
    while (!value[0] && cycle - start < limit)
      ahb_read(REG_CORE_STATUS, value);
    if (!value[0])
      fail($sformatf("%s: CORE_STATUS not ready after %0d cycles", what, limit));
  endtask

  // resets

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #16.0;
    core_rst_n = 1'b1;
  endtask

  // the pulse ends on an ahb falling edge so that the caller can start an
  // access in the first cycle after it
  task automatic pulse_ahb_reset();
    @(negedge ahb_clk);
    ahb_rst_n = 1'b0;
    repeat (8) @(negedge ahb_clk);
    ahb_rst_n = 1'b1;
    reg_init_credit = RESET_INIT;
  endtask

  task automatic first_access_after_ahb_reset(input string what);
    logic [31:0] value;
    bit error;
    int waits;
    ahb_access(1'b0, REG_ID, 32'd0, 3'd2, 1'b1, value, error, waits);
    if (error || value !== ID_VALUE)
      fail($sformatf("%s: ID read in the first cycle after the ahb reset gave %08h (error %b)", what, value, error));
  endtask

  task automatic check_reset_registers(input string what);
    expect_read(REG_ID, ID_VALUE, 32'hffffffff, what);
    expect_read(REG_INIT_CREDIT, RESET_INIT, 32'h0000ffff, what);
    expect_read(REG_HEALTH_CFG, RESET_HEALTH, 32'h001fffff, what);
    expect_read(REG_COST_CFG, RESET_COST, 32'h00000003, what);
    expect_read(REG_QUIESCE, RESET_QUIESCE, 32'h000fffff, what);
    expect_read(REG_RECORD_ADDR, 32'd0, 32'h000071ff, what);
    expect_read(REG_RECORD_DATA, 32'd0, 32'hffffffff, what);
  endtask

  // both resets are asserted from time zero; the ahb side comes out first so
  // that the quiesce time can be shortened before the core starts
  task automatic bring_up(int quiesce, int init_credit);
    repeat (9) @(negedge ahb_clk);
    ahb_rst_n = 1'b1;
    first_access_after_ahb_reset("bring-up");
    ahb_write(REG_QUIESCE, quiesce);
    if (init_credit != int'(RESET_INIT))
      ahb_write(REG_INIT_CREDIT, init_credit);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_run(2000 + quiesce, "bring-up");
    wait_core_ready(400, "bring-up");
  endtask

  // throughput window

  task automatic measure(int window, output int selections, output int feedback, output int offered);
    meas_takes = 0;
    meas_fb = 0;
    meas_fb_offered = 0;
    meas_cycles = 0;
    meas_on = 1'b1;
    wait_cycles(window);
    meas_on = 1'b0;
    selections = meas_takes * 1000 / meas_cycles;
    feedback = meas_fb * 1000 / meas_cycles;
    offered = meas_fb_offered * 1000 / meas_cycles;
  endtask

  function automatic void traffic(int conn_low, int conn_high, int len_low, int len_high, int budget);
    gen_conn_low = conn_low;
    gen_conn_high = conn_high;
    gen_len_low = len_low;
    gen_len_high = len_high;
    gen_budget = budget;
    gen_on = 1;
  endfunction

  function automatic void stop_traffic();
    gen_on = 0;
  endfunction

  task automatic check_plane_spread(int first_counts [8], int minimum, input string what);
    for (int p = 0; p < runtime(8); p++) begin
      if (plane_take_count[p] - first_counts[p] < minimum)
        fail($sformatf("%s: plane %0d took %0d words, fewer than %0d", what, p, plane_take_count[p] - first_counts[p], minimum));
    end
  endtask

  // tests

  task automatic test_workload();
    int selections;
    int feedback;
    int offered;
    int counts [8];
    bring_up(32, int'(RESET_INIT));
    order_conn_on = 1'b1;
    traffic(0, 511, 64, 2047, -1);
    fbgen_mode = 1;
    fb_conn_low = 0;
    fb_conn_high = 511;
    wait_cycles(600);
    for (int p = 0; p < runtime(8); p++)
      counts[p] = plane_take_count[p];
    measure(4000, selections, feedback, offered);
    // a reseeded workload reports its rate as a figure of its own, judged by the
    // sign-off goals, so that a rare skipped cycle shows there without stopping
    // the runs that coverage and mutants need. seed 3 keeps the plain reseeded name.
    if (seed == 1) begin
      $display("FIGURE selections_per_kcycle %0d", selections);
      $display("FIGURE feedback_per_kcycle %0d", feedback);
      if (selections < 1000)
        fail($sformatf("workload: %0d selections per kcycle, target 1000", selections));
    end else if (seed == 3) begin
      $display("FIGURE reseeded_selections_per_kcycle %0d", selections);
      $display("FIGURE reseeded_feedback_per_kcycle %0d", feedback);
    end else begin
      $display("FIGURE seed%0d_selections_per_kcycle %0d", seed, selections);
      $display("FIGURE seed%0d_feedback_per_kcycle %0d", seed, feedback);
    end
    if (feedback < 500)
      fail($sformatf("workload: %0d feedback events per kcycle, target 500 (offered %0d)", feedback, offered));
    check_plane_spread(counts, 4000 / 16, "workload");
    stop_traffic();
    wait_quiet(3000, "workload");
    fbgen_mode = 0;
    wait_cycles(40);
    for (int i = 0; i < runtime(6); i++)
      check_record(rnd_range(0, 7), rnd_range(0, 511), "workload");
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_directed();
    logic [31:0] value;
    bit error;
    bit error_first;
    int waits;
    int id;
    int state;
    int tags [$];
    int conns [$];
    int counts [8];
    int loss_plane;

    // ahb reset ends while the core stays in reset
    repeat (9) @(negedge ahb_clk);
    ahb_rst_n = 1'b1;
    first_access_after_ahb_reset("directed");
    check_reset_registers("reset values");
    expect_read(REG_CORE_STATUS, 32'd0, 32'h00000007, "core status in reset");

    // core registers answer ERROR while the core is in reset
    expect_error(1'b0, REG_PLANE_STATUS, 3'd2, "core in reset");
    expect_error(1'b1, REG_PLANE_CMD, 3'd2, "core in reset");
    expect_error(1'b1, REG_RECORD_CMD, 3'd2, "core in reset");

    // read and write
    ahb_write(REG_INIT_CREDIT, 32'hffffffff);
    expect_read(REG_INIT_CREDIT, 32'h0000ffff, 32'h0000ffff, "write ones");
    ahb_write(REG_HEALTH_CFG, 32'hffffffff);
    expect_read(REG_HEALTH_CFG, 32'h001fffff, 32'h001fffff, "write ones");
    ahb_write(REG_COST_CFG, 32'hffffffff);
    expect_read(REG_COST_CFG, 32'h3, 32'h3, "write ones");
    ahb_write(REG_QUIESCE, 32'hffffffff);
    expect_read(REG_QUIESCE, 32'hfffff, 32'hfffff, "write ones");
    ahb_write(REG_RECORD_ADDR, 32'hffffffff);
    expect_read(REG_RECORD_ADDR, 32'h71ff, 32'h71ff, "write ones");
    ahb_write(REG_RECORD_DATA, 32'hdeadbeef);
    expect_read(REG_RECORD_DATA, 32'hdeadbeef, 32'hffffffff, "record data");
    ahb_write(REG_INIT_CREDIT, 32'h1234);
    expect_read(REG_INIT_CREDIT, 32'h1234, 32'h0000ffff, "pattern");
    ahb_write(REG_HEALTH_CFG, 32'h00050a03);
    expect_read(REG_HEALTH_CFG, 32'h00050a03, 32'h001fffff, "pattern");
    ahb_write(REG_COST_CFG, 32'h1);
    expect_read(REG_COST_CFG, 32'h1, 32'h3, "pattern");
    ahb_write(REG_RECORD_ADDR, 32'h5123);
    expect_read(REG_RECORD_ADDR, 32'h5123, 32'h71ff, "pattern");

    // bad sizes
    for (int size = 0; size < runtime(8); size++) begin
      if (size == 2)
        continue;
      expect_error(1'b0, REG_ID, size[2:0], "bad size");
      expect_error(1'b1, REG_COST_CFG, size[2:0], "bad size");
    end
    expect_read(REG_COST_CFG, 32'h1, 32'h3, "after bad-size writes");

    // unmapped addresses
    ahb_write(12'h040, 32'hffffffff);
    ahb_write(12'hffc, 32'hffffffff);
    expect_read(12'h014, 32'd0, 32'hffffffff, "unmapped");
    expect_read(12'h02c, 32'd0, 32'hffffffff, "unmapped");
    expect_read(12'h03c, 32'd0, 32'hffffffff, "unmapped");
    expect_read(12'h040, 32'd0, 32'hffffffff, "unmapped");
    expect_read(12'h800, 32'd0, 32'hffffffff, "unmapped");
    expect_read(12'hffc, 32'd0, 32'hffffffff, "unmapped");

    ahb_write(REG_INIT_CREDIT, RESET_INIT);
    ahb_write(REG_HEALTH_CFG, RESET_HEALTH);
    ahb_write(REG_COST_CFG, RESET_COST);
    ahb_write(REG_QUIESCE, 24);
    ahb_write(REG_RECORD_ADDR, 0);

    // core leaves reset; core registers answer ERROR until it is ready
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ahb_clk);
    ahb_access(1'b0, REG_PLANE_STATUS, 32'd0, 3'd2, 1'b1, value, error, waits);
    if (!error)
      fail($sformatf("PLANE_STATUS answered OKAY (%08h) in the first cycle after the core reset", value));
    wait_run(2000, "directed");
    wait_core_ready(400, "directed");
    expect_read(REG_PLANE_STATUS, 32'd0, 32'hffffffff, "all planes up");
    expect_read(REG_CORE_STATUS, 32'h1, 32'h7, "core ready");

    // a second command waits for the first
    @(negedge ahb_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = REG_PLANE_CMD;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    begin
      bit timed_out;
      ahb_wait_ready(timed_out);
      if (timed_out)
        fail("PLANE_CMD address phase never accepted");
      @(negedge ahb_clk);
      ahb_hwdata = (CMD_UP << 8) | 3;
      ahb_haddr = REG_RECORD_CMD;
      ahb_wait_ready(timed_out);
      if (timed_out)
        fail("RECORD_CMD address phase never accepted after PLANE_CMD");
      error_first = ahb_hresp;
      @(negedge ahb_clk);
      ahb_hwdata = 32'd1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      waits = 0;
      #0.2;
      while (ahb_hreadyout !== 1'b1 && waits < 4000) begin
        @(negedge ahb_clk);
        #0.2;
        waits++;
      end
      error = ahb_hresp;
      @(negedge ahb_clk);
    end
    if (error_first || error)
      fail("back-to-back PLANE_CMD and RECORD_CMD writes answered ERROR");
    if (waits < 1)
      fail("RECORD_CMD right after PLANE_CMD completed without wait states");
    note($sformatf("second command held for %0d wait states", waits));
    wait_command("back-to-back commands");
    expect_read(REG_RECORD_DATA, RESET_INIT << 16, 32'hffffffff, "record (0, 0) after bank init");
    expect_read(REG_PLANE_STATUS, 32'd0, 32'hffffffff, "up command on an up plane");
    init_records();

    // uncontended latency
    lat_measure = 1'b1;
    order_conn_on = 1'b1;
    for (int i = 0; i < runtime(64); i++) begin
      void'(push_desc(rnd_range(0, 511), rnd_range(0, 4095)));
      wait_cycles(24);
    end
    wait_quiet(400, "latency");
    lat_measure = 1'b0;
    $display("FIGURE desc_latency_cycles %0d", lat_max);
    if (lat_count < 64)
      fail($sformatf("latency: only %0d descriptors measured", lat_count));
    if (lat_max > 9)
      fail($sformatf("latency: %0d cycles from acceptance to the plane port, limit 9", lat_max));
    if (lat_max != 7)
      note($sformatf("latency %0d cycles, the pipeline table gives 7", lat_max));

    // choice by cost and ECN shift
    for (int p = 0; p < runtime(8); p++)
      record_write(p, 100, record_value(256, p == 1 ? 0 : (p == 4 ? 10 : 60), p == 1 ? 3 : 0, 0));
    id = push_desc(100, 64, 8'h10);
    wait_quiet(200, "cost shift 2");
    ahb_write(REG_COST_CFG, 1);
    wait_cycles(60);
    id = push_desc(100, 64, 8'h02);
    wait_quiet(200, "cost shift 1");
    ahb_write(REG_COST_CFG, 3);
    wait_cycles(60);
    id = push_desc(100, 64, 8'h10);
    wait_quiet(200, "cost shift 3");
    ahb_write(REG_COST_CFG, 0);
    wait_cycles(60);
    id = push_desc(100, 64, 8'h02);
    wait_quiet(200, "cost shift 0");
    ahb_write(REG_COST_CFG, RESET_COST);
    wait_cycles(60);
    for (int p = 0; p < runtime(8); p++)
      check_record(p, 100, "cost choice");

    // ties rotate
    for (int p = 0; p < runtime(8); p++)
      record_write(p, 101, record_value(256, (p == 3 || p == 5) ? 5 : 40, 0, 0));
    for (int p = 0; p < runtime(8); p++)
      counts[p] = plane_take_count[p];
    for (int i = 0; i < runtime(48); i++)
      void'(push_desc(101, 64, 8'h28));
    wait_quiet(400, "tie");
    if (plane_take_count[3] - counts[3] < 6 || plane_take_count[5] - counts[5] < 6)
      fail($sformatf("tie between planes 3 and 5 split %0d to %0d over 48 descriptors",
                     plane_take_count[3] - counts[3], plane_take_count[5] - counts[5]));

    // scores from events, read back
    push_event(make_event(EV_RTT, 2, 200, 0, 0, 100));
    push_event(make_event(EV_RTT, 2, 200, 0, 0, 7));
    push_event(make_event(EV_ECN, 2, 200, 0, 0, 1));
    push_event(make_event(EV_ECN, 2, 200, 0, 0, 1));
    push_event(make_event(EV_ECN, 2, 200, 0, 0, 0));
    push_event(make_event(EV_ECN, 6, 201, 0, 0, 0));
    push_event(make_event(EV_ACK, 2, 200, 0, 0, 65000));
    push_event(make_event(EV_ACK, 2, 200, 0, 0, 1000));
    push_event(make_event(7, 2, 200, 0, 0, 1000));
    push_event(make_event(5, 2, 200, 0, 0, 1000));
    wait_cycles(60);
    check_record(2, 200, "scores");
    check_record(6, 201, "scores");

    // health: suspect, back to up, draining, down and restore
    ahb_write(REG_HEALTH_CFG, (9 << 16) | (5 << 8) | 2);
    wait_cycles(60);
    loss_plane = 6;
    while (1) begin
      tags.delete();
      for (int s = 0; s < 256; s++) begin
        if (slot_inflight[loss_plane][s] && slot_taken[loss_plane][s])
          tags.push_back(s);
      end
      if (tags.size() >= 4)
        break;
      for (int i = 0; i < runtime(16); i++)
        void'(push_desc(rnd_range(0, 31), rnd_range(1, 1024)));
      wait_quiet(400, "health traffic");
    end
    for (int i = 0; i < runtime(2); i++) begin
      id = slot_id[loss_plane][tags[i]];
      push_event(make_event(EV_LOSS, loss_plane, int'(id_desc[id][54:46]),
                            {slot_lap[loss_plane][tags[i]], 8'(tags[i])}, 0, debit_of(int'(id_desc[id][45:32]))));
      conns.push_back(int'(id_desc[id][54:46]));
    end
    wait_plane_state(loss_plane, ST_SUSPECT, 300, "two losses");
    check_record(loss_plane, conns[0], "loss count");
    for (int p = 0; p < runtime(8); p++)
      counts[p] = plane_take_count[p];
    for (int i = 0; i < runtime(40); i++)
      void'(push_desc(rnd_range(0, 31), rnd_range(1, 256), 8'hbf));
    wait_quiet(400, "suspect plane avoided");
    wait_plane_state(loss_plane, ST_UP, 3 * 512 + 400, "suspect window");

    // the losses are counted whatever their tags; ten cover a window boundary
    plane_fail(loss_plane, 1'b0);
    for (int i = 0; i < runtime(10); i++)
      push_event(make_event(EV_LOSS, loss_plane, 0, {slot_lap[loss_plane][tags[0]], 8'(tags[0])}, 0, 0));
    wait_plane_state(loss_plane, ST_DOWN, 1500, "loss threshold");
    wait_quiet(600, "reissue after losses");
    plane_command(loss_plane, CMD_DRAIN);
    wait_cycles(60);
    read_plane_state(loss_plane, state);
    if (state != ST_DOWN)
      fail($sformatf("drain command on a down plane changed its state to %0d", state));
    restore_plane(loss_plane);
    for (int c = 0; c < runtime(4); c++)
      check_record(loss_plane, conns.size() > c ? conns[c] : c, "restored plane");
    plane_command(loss_plane, CMD_UP);
    wait_cycles(60);
    read_plane_state(loss_plane, state);
    if (state != ST_UP)
      fail($sformatf("up command on an up plane changed its state to %0d", state));
    ahb_write(REG_HEALTH_CFG, RESET_HEALTH);
    traffic(0, 511, 1, 4096, 400);
    wait_cycles(500);
    wait_quiet(1000, "directed end");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // planes 3 and 5 only, plane 3 cheaper: each descriptor must take plane 3
  // when its credit covers the debit, else plane 5; debits are chosen so
  // that the two planes mostly alternate, which keeps every skid buffer
  // below its reservation limit
  task automatic credit_stream(int conns [$], int credit3, int credit5, int count);
    int left3 [512];
    int c;
    int d;
    int id;
    foreach (conns[i]) begin
      for (int p = 0; p < runtime(8); p++)
        record_write(p, conns[i], record_value(p == 3 ? credit3 : (p == 5 ? credit5 : 0), p == 3 ? 1 : (p == 5 ? 9 : 0), 0, 0));
      left3[conns[i]] = credit3;
    end
    for (int n = 0; n < count; n++) begin
      c = conns[n % conns.size()];
      if ((n / conns.size()) % 2 == 1 || left3[c] == 0)
        d = left3[c] + rnd_range(1, 3);
      else
        d = rnd_range(1, 3);
      if (d > left3[c] && left3[c] == 0 && (n / conns.size()) % 2 == 0)
        break;
      id = push_desc(c, length_for(d));
      id_prefer3[id] = 1'b1;
      if (left3[c] >= d)
        left3[c] -= d;
    end
  endtask

  task automatic test_credit();
    int conns [$];
    int d;
    bring_up(32, int'(RESET_INIT));
    order_conn_on = 1'b1;

    // back to back on one connection
    conns = '{20};
    credit_stream(conns, 60, 3000, 90);
    wait_quiet(600, "one connection");
    for (int p = 0; p < runtime(8); p++)
      check_record(p, 20, "one connection");
    ack_everything("one connection");

    // two connections of one row, and of one row number in the other macro
    conns = '{40, 297, 41};
    credit_stream(conns, 60, 3000, 150);
    wait_quiet(800, "shared rows");
    foreach (conns[i]) begin
      check_record(3, conns[i], "shared rows");
      check_record(5, conns[i], "shared rows");
    end
    ack_everything("shared rows");

    // feedback on the record being debited and on its row neighbour
    for (int p = 0; p < runtime(8); p++)
      record_write(p, 60, record_value(p == 3 ? 50 : (p == 5 ? 2000 : 0), p == 3 ? 1 : 9, 0, 0));
    record_write(3, 317, record_value(7, 0, 8, 0));
    for (int n = 0; n < 240; n++) begin
      d = rnd_range(1, 4);
      void'(push_desc(60, length_for(d), 8'h28));
      if (n % 2 == 0) begin
        case (n % 8)
          0: push_event(make_event(EV_ACK, 3, 60, 0, 0, 3));
          2: push_event(make_event(EV_ECN, 3, 317, 0, 0, int'(rnd() & 1)));
          4: push_event(make_event(EV_ACK, 5, 60, 0, 0, 2));
          default: push_event(make_event(EV_RTT, 3, 317, 0, 0, rnd_range(0, 40)));
        endcase
      end
    end
    wait_quiet(1200, "feedback on debited record");
    wait_cycles(40);
    check_record(3, 60, "feedback on debited record");
    check_record(5, 60, "feedback on debited record");
    check_record(3, 317, "feedback on debited record");
    ack_everything("feedback on debited record");

    // small credits on every plane, acknowledgements returning credit
    for (int c = 0; c < runtime(4); c++)
      for (int p = 0; p < runtime(8); p++)
        record_write(p, c, record_value(12 + p, 0, 0, 0));
    fbgen_mode = 3;
    busy_conn = 0;
    ack_delay = 8;
    ack_same_conn = 1'b1;
    traffic(0, 3, 1, 512, 400);
    wait_cycles(1500);
    wait_quiet(3000, "small credits");
    fbgen_mode = 0;
    drain_feedback(2000, "small credits");
    ack_same_conn = 1'b0;

    // one connection with a single eligible plane: the skid reservations
    // park descriptors, and every one must still leave
    for (int p = 0; p < runtime(8); p++)
      record_write(p, 21, record_value(p == 5 ? 4000 : 0, 0, 0, 0));
    for (int n = 0; n < 60; n++)
      void'(push_desc(21, rnd_range(1, 256), 8'h20));
    wait_quiet(1500, "single plane");
    check_record(5, 21, "single plane");
    for (int c = 0; c < runtime(4); c++)
      for (int p = 0; p < runtime(8); p++)
        check_record(p, c, "small credits");
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_rate();
    int selections;
    int feedback;
    int offered;
    bring_up(32, int'(RESET_INIT));

    // one busy connection with its own acknowledgements
    order_conn_on = 1'b1;
    busy_conn = 5;
    traffic(5, 5, 1, 64, -1);
    fbgen_mode = 3;
    ack_delay = 12;
    wait_cycles(400);
    measure(4000, selections, feedback, offered);
    $display("FIGURE busy_selections_per_kcycle %0d", selections);
    $display("FIGURE busy_feedback_per_kcycle %0d", feedback);
    if (selections < 1000)
      fail($sformatf("busy connection: %0d selections per kcycle, expected 1000", selections));
    if (feedback < 500)
      fail($sformatf("busy connection: %0d feedback events per kcycle, expected 500 (offered %0d)", feedback, offered));
    stop_traffic();
    wait_quiet(3000, "busy connection");
    fbgen_mode = 0;
    drain_feedback(6000, "busy connection");

    // uniform over connections 0 to 255
    traffic(0, 255, 64, 1024, -1);
    fbgen_mode = 1;
    fb_conn_low = 0;
    fb_conn_high = 255;
    wait_cycles(400);
    measure(4000, selections, feedback, offered);
    $display("FIGURE low_range_selections_per_kcycle %0d", selections);
    if (selections < 1000)
      fail($sformatf("connections 0 to 255: %0d selections per kcycle, expected 1000", selections));
    if (feedback < 500)
      fail($sformatf("connections 0 to 255: %0d feedback events per kcycle, expected 500", feedback));
    stop_traffic();
    wait_quiet(3000, "connections 0 to 255");
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_worst();
    int selections;
    int feedback;
    int offered;
    bring_up(32, int'(RESET_INIT));
    order_conn_on = 1'b1;
    ack_delay = 12;

    // worst pattern: every event names an idle row of the macro that every
    // selection reads; the busy connection's credit is raised so that only
    // the read ports limit the rate
    busy_conn = 0;
    for (int p = 0; p < runtime(8); p++)
      record_write(p, 0, record_value(65535, 0, 0, 0));
    traffic(0, 0, 1, 64, -1);
    fbgen_mode = 2;
    fb_low_watch = 1'b1;
    fb_low_run_max = 0;
    fb_low_periods = 0;
    fb_wait_max = 0;
    wait_cycles(400);
    measure(4000, selections, feedback, offered);
    $display("FIGURE worst_selections_per_kcycle %0d", selections);
    $display("FIGURE worst_feedback_per_kcycle %0d", feedback);
    note($sformatf("worst pattern: fb_ready fell %0d times, longest %0d cycles, longest event wait %0d cycles",
                   fb_low_periods, fb_low_run_max, fb_wait_max));
    if (selections < 660)
      fail($sformatf("worst pattern: %0d selections per kcycle, below the stated 660", selections));
    if (feedback < 330)
      fail($sformatf("worst pattern: %0d feedback events per kcycle accepted, below the stated 330 (%0d offered)", feedback, offered));
    if (fb_low_run_max > 24)
      fail($sformatf("worst pattern: fb_ready low for %0d cycles, beyond the 16-cycle bound and its pipeline", fb_low_run_max));
    fb_low_watch = 1'b0;
    stop_traffic();
    fbgen_mode = 0;
    drain_feedback(6000, "worst pattern");
    wait_quiet(3000, "worst pattern");
    $display("FIGURE cycles %0d", cycle);

  endtask

  // a restore wakes parked entries only when its plane comes up, so a connection
  // parked without credit leaves every intake cycle to new descriptors meanwhile.
  // the window of 64 cycles after the up command lies inside the 136 cycles of
  // the restore.
  task automatic park_through_restore();
    int x;
    int first_x;
    int stall_before;
    int state;
    x = 88;
    for (int p = 0; p < runtime(8); p++) begin
      for (int q = 0; q < runtime(8); q++)
        record_write(q, x, record_value(0, 0, 0, 0));
      drain_plane(p);
      wait_plane_state(p, ST_DOWN, 1000, "park through a restore");

      first_x = next_id;
      for (int i = 0; i < runtime(3); i++)
        void'(push_desc(x, rnd_range(64, 640), 8'h01 << p));
      gen_skip_conn = x;
      traffic(0, 511, 64, 1024, -1);
      wait_cycles(60);

      plane_restore(p);
      plane_command(p, CMD_UP);
      stall_before = desc_stall_cycles;
      wait_cycles(64);
      if (desc_stall_cycles != stall_before)
        fail($sformatf("plane %0d restoring: desc_ready fell in %0d of 64 cycles with connection %0d parked",
                       p, desc_stall_cycles - stall_before, x));
      for (int id = first_x; id < next_id; id++)
        if (int'(id_desc[id][54:46]) == x && id_appear[id] > 0)
          fail($sformatf("descriptor %0d of connection %0d sent before plane %0d came up", id, x, p));
      read_plane_state(p, state);
      if (state != ST_RESTORING)
        fail($sformatf("plane %0d reads state %0d at the end of the window, expected restoring", p, state));

      // the plane comes up with the initial credit and takes the parked connection
      stop_traffic();
      wait_plane_state(p, ST_UP, 1500, "park through a restore");
      plane_mode[p] = PM_UP;
      ack_planes[p] = 1'b1;
      wait_quiet(2000, "parked connection after the restore");
      ack_everything("park through a restore");
    end
    gen_skip_conn = -1;
  endtask

  task automatic test_park();
    int selections;
    int feedback;
    int offered;
    int first_x;
    int stall_before;
    int x;
    x = 77;
    bring_up(32, int'(RESET_INIT));
    order_conn_on = 1'b1;

    // one connection out of credit while the others flow
    for (int p = 0; p < runtime(8); p++)
      record_write(p, x, record_value(0, 0, 0, 0));
    gen_skip_conn = x;
    traffic(0, 511, 64, 1024, -1);
    fbgen_mode = 1;
    wait_cycles(100);
    first_x = next_id;
    for (int i = 0; i < runtime(4); i++) begin
      void'(push_desc(x, rnd_range(64, 640)));
      wait_cycles(7);
    end
    wait_cycles(100);
    measure(2000, selections, feedback, offered);
    note($sformatf("others with connection %0d parked: %0d selections per kcycle", x, selections));
    if (selections < 998)
      fail($sformatf("connection %0d without credit slowed the others to %0d selections per kcycle", x, selections));
    for (int id = first_x; id < next_id; id++) begin
      if (int'(id_desc[id][54:46]) == x && id_appear[id] > 0)
        fail($sformatf("descriptor %0d of connection %0d left without credit", id, x));
    end
    push_event(make_event(EV_ACK, 2, x, 0, 0, 200));
    wait_cycles(200);
    stop_traffic();
    wait_quiet(2000, "credit returned");
    fbgen_mode = 0;

    // back to back with no credit: desc_ready falls, nothing is lost
    record_write(2, x, record_value(0, 0, 0, 0));
    stall_before = desc_stall_cycles;
    first_x = next_id;
    for (int i = 0; i < runtime(40); i++)
      void'(push_desc(x, rnd_range(64, 1024)));
    wait_cycles(300);
    if (desc_stall_cycles == stall_before)
      fail("forty descriptors without credit never made desc_ready fall");
    for (int id = first_x; id < next_id; id++) begin
      if (id_appear[id] > 0)
        fail($sformatf("descriptor %0d of connection %0d left without credit", id, x));
    end
    push_event(make_event(EV_ACK, 2, x, 0, 0, 2000));
    wait_quiet(2000, "back to back without credit");
    check_record(2, x, "back to back without credit");

    // every plane port not ready
    gen_skip_conn = -1;
    traffic(0, 511, 64, 2047, -1);
    fbgen_mode = 1;
    wait_cycles(200);
    order_conn_on = 1'b0;
    stall_before = desc_stall_cycles;
    for (int p = 0; p < runtime(8); p++)
      ready_ctl[p] = 0;
    wait_cycles(300);
    if (desc_stall_cycles == stall_before)
      fail("desc_ready never fell with every plane port not ready");
    for (int p = 0; p < runtime(8); p++)
      ready_ctl[p] = 1;
    wait_cycles(300);

    // random back-pressure per plane
    order_conn_on = 1'b0;
    for (int p = 0; p < runtime(8); p++)
      ready_ctl[p] = (p % 2 == 0) ? 2 : 3;
    wait_cycles(2000);
    for (int p = 0; p < runtime(8); p++)
      ready_ctl[p] = 1;
    stop_traffic();
    wait_quiet(3000, "back-pressure");
    fbgen_mode = 0;
    ack_everything("back-pressure");

    park_through_restore();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // an ACK map may run from slot 255 into slot 0 of the next lap. each of the three
  // laps starts its map at a different distance before the end of the ring, so
  // that every window byte that can reach past the end marks slots there first.
  task automatic ack_across_ring_end();
    int conn [8];
    int start [8];
    int pad [8];
    int most;
    int base;
    for (int p = 0; p < runtime(8); p++) begin
      conn[p] = 160 + p;
      for (int q = 0; q < runtime(8); q++)
        record_write(q, conn[p], record_value(q == p ? 65535 : 0, 0, 0, 0));
    end
    ack_everything("before the ring end");

    for (int lap = 0; lap < runtime(3); lap++) begin
      base = 255 - 8 * lap;

      // padding up to the base slot
      most = 0;
      for (int p = 0; p < runtime(8); p++) begin
        pad[p] = (base - tag_tail[p]) & 255;
        if (pad[p] > most)
          most = pad[p];
      end
      for (int n = 0; n < most; n++)
        for (int p = 0; p < runtime(8); p++)
          if (n < pad[p])
            void'(push_desc(conn[p], rnd_range(1, 64), 8'h01 << p));
      wait_quiet(4000, "padding before the ring end");
      ack_everything("padding before the ring end");

      // 24 words over the end of the ring, one ACK for all of them
      for (int p = 0; p < runtime(8); p++)
        start[p] = tag_tail[p];
      for (int n = 0; n < 24; n++)
        for (int p = 0; p < runtime(8); p++)
          void'(push_desc(conn[p], rnd_range(1, 64), 8'h01 << p));
      wait_quiet(1000, "words over the ring end");
      for (int p = 0; p < runtime(8); p++) begin
        if ((start[p] & 255) != base || ((tag_tail[p] - start[p]) & 511) != 24)
          fail($sformatf("plane %0d: words over the ring end took tags %03h to %03h, expected 24 from slot %0d",
                         p, start[p], (tag_tail[p] - 1) & 511, base));
        push_event(make_event(EV_ACK, p, conn[p], start[p], 24'hffffff, 24));
      end
      drain_feedback(500, "map across the ring end");

      // every slot of the map retired, so a whole ring fits again
      for (int n = 0; n < 256; n++)
        for (int p = 0; p < runtime(8); p++)
          void'(push_desc(conn[p], rnd_range(1, 64), 8'h01 << p));
      wait_quiet(6000, $sformatf("full ring after a map from slot %0d", base));
      for (int p = 0; p < runtime(8); p++)
        if (((tag_tail[p] - tag_head[p]) & 511) != 256)
          fail($sformatf("plane %0d holds %0d words after a map from slot %0d and a ring fill, expected 256",
                         p, (tag_tail[p] - tag_head[p]) & 511, base));
      ack_everything("full ring after the ring end");
    end
    for (int p = 0; p < runtime(8); p++)
      check_record(p, conn[p], "maps across the ring end");
  endtask

  // cycles from the first new word on a plane to its count-th, NEVER if it does
  // not come within the limit
  task automatic time_words(int p, int count, int limit, output int span);
    int base;
    int first;
    int start;
    base = plane_appear_count[p];
    start = cycle;
    first = -1;
    span = NEVER;
    while (cycle - start < limit) begin
      @(negedge core_clk);
      if (first < 0 && plane_appear_count[p] > base)
        first = cycle;
      if (plane_appear_count[p] - base >= count) begin
        span = cycle - first;
        return;
      end
    end
  endtask

  task automatic test_ring();
    int count3;
    int first_id;
    int counts [8];
    int id;
    int fill_span;
    int refill_span;
    logic [63:0] event_word;
    bring_up(32, 0);
    order_conn_on = 1'b1;

    // only plane 3 has credit
    for (int c = 0; c < runtime(16); c++)
      record_write(3, c, record_value(65535, 0, 0, 0));

    // skid buffer: plane 3 not ready
    ready_ctl[3] = 0;
    wait_cycles(4);
    for (int i = 0; i < runtime(12); i++)
      void'(push_desc(i, rnd_range(1, 64), 8'h08));
    wait_cycles(150);
    if (plane_valid[3] !== 1'b1)
      fail("plane 3 offers no word with its port not ready");
    ready_ctl[3] = 1;
    wait_quiet(400, "skid buffer");

    // ring: 300 descriptors with no acknowledgement
    count3 = plane_appear_count[3];
    for (int i = 0; i < 300; i++)
      void'(push_desc(rnd_range(0, 15), rnd_range(1, 64), 8'h08));
    time_words(3, 244, 700, fill_span);
    wait_cycles(100);
    if (((tag_tail[3] - tag_head[3]) & 511) != 256)
      fail($sformatf("plane 3 holds %0d unacknowledged words, expected a full ring of 256", (tag_tail[3] - tag_head[3]) & 511));
    if (plane_appear_count[3] - count3 + 12 < 256)
      fail($sformatf("only %0d words on plane 3 before the ring filled", plane_appear_count[3] - count3));
    ack_delay = 0;
    if (build_ack(3, -1, event_word))
      push_event(event_word);
    wait_cycles(200);
    if (((tag_tail[3] - tag_head[3]) & 511) != 256)
      fail($sformatf("after one acknowledgement plane 3 holds %0d words, expected 256 again", (tag_tail[3] - tag_head[3]) & 511));

    // whole ring acknowledged at once
    // the head retires a slot every cycle while the new words land behind it, which is
    // faster than the skid buffer passes them, so the ring refills at the pace of the
    // first fill. the allowance covers the acknowledgements' way to the tracker.
    for (int i = 0; i < 256; i++)
      void'(push_desc(rnd_range(0, 15), rnd_range(1, 64), 8'h08));
    wait_cycles(100);
    while (build_ack(3, -1, event_word))
      push_event(event_word);
    time_words(3, 244, 1000, refill_span);
    note($sformatf("244 words on plane 3 in %0d cycles into an empty ring, %0d into a ring of acknowledged slots",
                   fill_span, refill_span));
    if (refill_span > fill_span + 24)
      fail($sformatf("plane 3 took %0d cycles for 244 words behind a retiring ring, %0d into an empty one",
                     refill_span, fill_span));
    wait_cycles(100);
    if (((tag_tail[3] - tag_head[3]) & 511) != 256)
      fail($sformatf("after the whole ring was acknowledged plane 3 holds %0d words, expected 256 again",
                     (tag_tail[3] - tag_head[3]) & 511));
    fbgen_mode = 3;
    ack_delay = 4;
    wait_quiet(3000, "ring");
    wait_cycles(100);
    fbgen_mode = 0;
    for (int c = 0; c < runtime(16); c++)
      check_record(3, c, "ring");

    // one loss per plane, then more than a ring of packets on every plane
    ahb_write(REG_INIT_CREDIT, RESET_INIT);
    @(negedge core_clk);
    pulse_core_reset();
    wait_run(2000, "core reset");
    wait_core_ready(400, "core reset");
    ack_delay = 8;
    traffic(0, 63, 1, 256, 400);
    wait_quiet(1000, "before losses");
    for (int p = 0; p < runtime(8); p++) begin
      for (int s = 0; s < 256; s++) begin
        if (slot_inflight[p][s] && slot_taken[p][s]) begin
          id = slot_id[p][s];
          id_noack[id] = 1'b1;
          push_event(make_event(EV_LOSS, p, int'(id_desc[id][54:46]), {slot_lap[p][s], 8'(s)}, 0, debit_of(int'(id_desc[id][45:32]))));
          break;
        end
      end
    end
    wait_cycles(20);
    for (int p = 0; p < runtime(8); p++)
      counts[p] = plane_take_count[p];
    fbgen_mode = 3;
    traffic(0, 63, 1, 256, 2600);
    wait_cycles(3000);
    wait_quiet(2000, "after losses");
    check_plane_spread(counts, 257, "after one loss per plane");
    fbgen_mode = 0;

    ack_across_ring_end();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // queued feedback of a live plane must not be dropped for its partner's state,
  // so busy traffic on connection 0 holds the events in the queue for a while
  task automatic partner_feedback(int down);
    int live;
    int conn;
    logic [31:0] start;
    logic [31:0] value;
    int pair [2];
    live = down ^ 1;
    pair = '{down, live};
    start = record_value(1000, 40, 5, 0);
    for (int p = 0; p < runtime(8); p++)
      record_write(p, 0, record_value(65535, 0, 0, 0));
    for (int n = 0; n < 8; n++) begin
      record_write(down, partner_conn(n), start);
      record_write(live, partner_conn(n), start);
    end
    drain_plane(down);
    wait_plane_state(down, ST_DOWN, 500, "partner feedback");

    traffic(0, 0, 1, 64, -1);
    wait_cycles(50);
    for (int n = 0; n < 8; n++)
      foreach (pair[i]) begin
        push_event(make_event(EV_ACK, pair[i], partner_conn(n), 0, 0, 9));
        push_event(make_event(EV_ECN, pair[i], partner_conn(n), 0, 0, 1));
        push_event(make_event(EV_RTT, pair[i], partner_conn(n), 0, 0, 100));
      end
    drain_feedback(3000, "partner feedback");
    stop_traffic();
    wait_quiet(2000, "partner feedback");
    ack_everything("partner feedback");

    // the model only loosens the records of a down plane, so those are compared here
    for (int n = 0; n < 8; n++) begin
      conn = partner_conn(n);
      check_record(live, conn, "feedback while the partner plane is down");
      if (rec_unsure[live][conn] || rec_credit[live][conn] != 1009 || rec_rtt[live][conn] != 70 || rec_ecn[live][conn] != 6)
        fail($sformatf("partner feedback: bench model of record (%0d, %0d) is not the expected 1009/70/6", live, conn));
      record_read(down, conn, value);
      n_exact_records++;
      if (value !== start)
        fail($sformatf("feedback on a down plane: record (%0d, %0d) reads %08h, expected %08h unchanged", down, conn, value, start));
    end
    restore_plane(down);
  endtask

  // events that enter the queue while their plane is up and are still waiting when it
  // fails are dropped. traffic on connection 0 holds them for at least 16 cycles, and
  // the PLANE_DOWN right behind them takes effect within a few.
  task automatic feedback_behind_failure(int p);
    logic [31:0] start;
    logic [31:0] value;
    int conn [3];
    start = record_value(1000, 40, 5, 2);
    for (int n = 0; n < 3; n++) begin
      conn[n] = partner_conn(n + 8);
      record_write(p, conn[n], start);
    end
    record_write(p, 0, record_value(65535, 0, 0, 0));

    traffic(0, 0, 1, 64, -1);
    wait_cycles(50);
    push_event(make_event(EV_ACK, p, conn[0], 0, 0, 9));
    push_event(make_event(EV_ECN, p, conn[1], 0, 0, 1));
    push_event(make_event(EV_RTT, p, conn[2], 0, 0, 100));
    push_plane_down(p);
    drain_feedback(3000, "feedback behind a failure");
    stop_traffic();
    wait_quiet(2000, "feedback behind a failure");
    ack_everything("feedback behind a failure");
    wait_plane_state(p, ST_DOWN, 1000, "feedback behind a failure");

    for (int n = 0; n < 3; n++) begin
      record_read(p, conn[n], value);
      n_exact_records++;
      if (value !== start)
        fail($sformatf("event queued before plane %0d failed: record (%0d, %0d) reads %08h, expected %08h unchanged",
                       p, p, conn[n], value, start));
    end
    restore_plane(p);
  endtask

  // plane 1 drains a full ring while a stream of ACKs covers slots 128 ahead of
  // the drain engine. those slots are skipped and every other word is reissued.
  task automatic ack_ahead_of_drain();
    int conn;
    int head;
    int ids [$];
    int id;
    int repeats;
    conn = 90;
    for (int p = 0; p < runtime(8); p++)
      record_write(p, conn, record_value(p == 1 ? 65535 : 0, 0, 0, 0));

    // ring start in the lower half of the slots
    if ((tag_tail[1] & 255) > 48) begin
      fbgen_mode = 3;
      ack_delay = 2;
      for (int n = (tag_tail[1] & 255); n < 256; n++)
        void'(push_desc(conn, rnd_range(1, 64), 8'h02));
      wait_quiet(3000, "ack ahead of the drain");
      fbgen_mode = 0;
      ack_everything("ack ahead of the drain");
    end

    for (int n = 0; n < 256; n++)
      void'(push_desc(conn, rnd_range(1, 64), 8'h02));
    wait_quiet(3000, "ack ahead of the drain");
    head = tag_head[1];
    if (((tag_tail[1] - head) & 511) != 256)
      fail($sformatf("plane 1 holds %0d words before the drain, expected 256", (tag_tail[1] - head) & 511));
    for (int p = 0; p < runtime(8); p++)
      if (p != 1)
        record_write(p, conn, record_value(65535, 0, 0, 0));
    for (int i = 0; i < 24; i++)
      ids.push_back(slot_id[1][(head + 128 + i) & 255]);

    // marks away from the drain slot write no tracker word, so the walk goes on
    push_plane_down(1);
    for (int n = 0; n < 300; n++)
      push_event(make_event(EV_ACK, 1, conn, (head + 128) & 511, 24'hffffff, 0));
    repeats = n_repeats;
    drain_feedback(1000, "ack ahead of the drain");
    note($sformatf("%0d words reissued from plane 1 during its ACK stream", n_repeats - repeats));
    if (n_repeats - repeats < 16)
      fail($sformatf("plane 1 reissued %0d words during 300 ACKs that name no slot near its drain engine", n_repeats - repeats));
    foreach (ids[i]) begin
      id = ids[i];
      if (id_need_reissue[id]) begin
        id_need_reissue[id] = 1'b0;
        n_need_reissue--;
      end
    end
    wait_quiet(4000, "ack ahead of the drain");
    foreach (ids[i])
      if (id_appear[ids[i]] != 1)
        fail($sformatf("descriptor %0d acknowledged ahead of the drain went out %0d times", ids[i], id_appear[ids[i]]));
    wait_plane_state(1, ST_DOWN, 1000, "ack ahead of the drain");
    restore_plane(1);
    ack_everything("ack ahead of the drain");
  endtask

  // idle rows of the macro that connection 0 reads
  function automatic int partner_conn(int n);
    int conn;
    conn = (((n * 37) % 126) + 1) * 2;
    return parity_of(conn) ? conn ^ 256 : conn;
  endfunction

  task automatic test_drain();
    int old_tag;
    int old_slot;
    int old_conn;
    int start;
    int state;
    int target_lap;
    int picked [$];
    int id;
    int map;
    int credit;
    int base;
    bring_up(32, int'(RESET_INIT));
    order_conn_on = 1'b1;

    // feedback on each plane of a pair while the other is down
    partner_feedback(6);
    partner_feedback(3);
    feedback_behind_failure(5);

    // acknowledgements half a ring ahead of the drain engine
    ack_ahead_of_drain();

    // acknowledgements out of order across connections, then PLANE_DOWN
    record_write(2, 300, record_value(1234, 7, 3, 2));
    traffic(0, 31, 1, 1024, 400);
    wait_quiet(1000, "before failure");
    picked.delete();
    for (int s = 0; s < 256; s++) begin
      if (slot_inflight[2][s] && (rnd() & 1))
        picked.push_back(s);
    end
    while (picked.size() > 0) begin
      base = picked[picked.size() - 1];
      map = 0;
      credit = 0;
      foreach (picked[i]) begin
        if (((picked[i] - base) & 255) < 24 && (rnd() & 3) != 0)
          map = map | (1 << ((picked[i] - base) & 255));
      end
      map = map | 1;
      id = slot_id[2][base];
      for (int i = picked.size() - 1; i >= 0; i--) begin
        if (map[(picked[i] - base) & 255] && ((picked[i] - base) & 255) < 24) begin
          slot_ackreq[2][picked[i]] = 1'b1;
          if (id_desc[slot_id[2][picked[i]]][54:46] == id_desc[id][54:46])
            credit += debit_of(int'(id_desc[slot_id[2][picked[i]]][45:32]));
          picked.delete(i);
        end
      end
      push_event(make_event(EV_ACK, 2, int'(id_desc[id][54:46]), {slot_lap[2][base], 8'(base)}, map, credit));
    end
    for (int p = 0; p < runtime(8); p++) begin
      logic [63:0] event_word;
      ack_delay = 0;
      if (p != 2)
        while (build_ack(p, -1, event_word))
          push_event(event_word);
    end
    wait_cycles(60);
    old_slot = -1;
    for (int s = 0; s < 256 && old_slot < 0; s++) begin
      if (slot_inflight[2][s] && !slot_acked[2][s]) begin
        old_slot = s;
        old_tag = {slot_lap[2][s], 8'(s)};
        old_conn = int'(id_desc[slot_id[2][s]][54:46]);
      end
    end
    if (old_slot < 0) begin
      old_slot = tag_head[2] & 255;
      old_tag = tag_head[2];
      old_conn = 1;
    end
    push_plane_down(2);
    wait_quiet(2000, "plane 2 down");
    wait_plane_state(2, ST_DOWN, 1000, "plane 2 down");

    // failure in mid-traffic with the port ready
    fbgen_mode = 1;
    ack_delay = 16;
    fb_conn_low = 0;
    fb_conn_high = 63;
    traffic(0, 63, 1, 2047, -1);
    wait_cycles(300);
    push_plane_down(4);
    wait_cycles(300);

    // failure with the port not ready: the port register keeps its word
    ready_ctl[6] = 0;
    wait_cycles(60);
    push_plane_down(6);
    wait_cycles(100);
    if (plane_valid[6] !== 1'b1)
      fail("plane 6 dropped the word in its port register when it failed");
    ready_ctl[6] = 1;
    stop_traffic();
    wait_quiet(3000, "planes 4 and 6 down");
    fbgen_mode = 0;
    wait_plane_state(4, ST_DOWN, 1000, "plane 4 down");
    wait_plane_state(6, ST_DOWN, 1000, "plane 6 down");

    // restored planes start with full credit, and a stale acknowledgement
    // in the first lap returns none
    restore_plane(2);
    check_record(2, 300, "restored plane");
    check_record(2, 0, "restored plane");
    push_event(make_event(EV_ACK, 2, 300, old_tag, 1, 500));
    wait_cycles(40);
    check_record(2, 300, "stale acknowledgement after restore");
    restore_plane(4);
    restore_plane(6);

    // plane 2 alone for connection 0 until the ring laps past the stale tag
    for (int p = 0; p < runtime(8); p++)
      record_write(p, 0, record_value(p == 2 ? 65535 : 0, 0, 0, 0));
    target_lap = 1 - (old_tag >> 8);
    slot_noack[2][old_slot] = 1'b0;
    fbgen_mode = 3;
    busy_conn = 0;
    ack_delay = 4;
    start = cycle;
    while (cycle - start < 4000) begin
      if (slot_inflight[2][old_slot] && slot_lap[2][old_slot] == target_lap[0])
        break;
      if (desc_q.size() < 2)
        void'(push_desc(0, rnd_range(1, 64), 8'h04));
      if (((tag_tail[2] - old_tag) & 255) > 200)
        slot_noack[2][old_slot] = 1'b1;
      @(negedge core_clk);
    end
    wait_cycles(40);
    fbgen_mode = 0;
    wait_quiet(1000, "lap on plane 2");
    if (!(slot_inflight[2][old_slot] && slot_lap[2][old_slot] == target_lap[0] && !slot_acked[2][old_slot]))
      fail($sformatf("plane 2 never reused slot %0d in the next lap", old_slot));
    push_event(make_event(EV_ACK, 2, old_conn, old_tag, 1, 0));
    wait_cycles(40);

    // all eight planes fail together; one commanded up resumes traffic
    traffic(0, 63, 1, 512, 120);
    wait_cycles(20);
    for (int p = 0; p < runtime(8); p++)
      push_plane_down(p);
    wait_cycles(400);
    for (int p = 0; p < runtime(8); p++)
      wait_plane_left_up(p, 1500, "all planes failed");
    restore_plane(5);
    fbgen_mode = 1;
    fb_conn_low = 0;
    fb_conn_high = 63;
    wait_quiet(3000, "plane 5 alone");
    for (int p = 0; p < runtime(8); p++)
      if (p != 5)
        restore_plane(p);
    traffic(0, 511, 1, 2047, 600);
    wait_cycles(800);
    wait_quiet(2000, "all planes back");
    fbgen_mode = 0;
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_reset();
    logic [31:0] value;
    bit error;
    int waits;
    int id;
    logic [63:0] held [$];
    logic [63:0] event_word;
    int start;
    int conns [$];
    int planes [$];

    bring_up(32, int'(RESET_INIT));
    order_conn_on = 1'b1;

    // core reset alone in mid-traffic, with acknowledgements held back
    traffic(0, 511, 64, 2047, -1);
    fbgen_mode = 1;
    wait_cycles(500);
    fbgen_mode = 0;
    wait_cycles(100);
    ack_delay = 0;
    for (int p = 0; p < runtime(8); p++) begin
      while (build_ack(p, -1, event_word)) begin
        held.push_back(event_word);
        conns.push_back(int'(event_word[57:49]));
        planes.push_back(p);
      end
    end
    ack_delay = 16;
    @(negedge core_clk);
    fork
      pulse_core_reset();
      begin
        #8.0;
        ahb_access(1'b0, REG_PLANE_STATUS, 32'd0, 3'd2, 1'b0, value, error, waits);
        if (!error)
          fail("PLANE_STATUS answered OKAY while the core was in reset");
      end
    join
    ahb_access(1'b0, REG_PLANE_STATUS, 32'd0, 3'd2, 1'b1, value, error, waits);
    if (!error)
      fail("PLANE_STATUS answered OKAY in the first ahb cycle after the core reset");
    stop_traffic();
    start = cycle;
    while (core_phase != PH_QUIESCE && cycle - start < 2000)
      @(negedge core_clk);
    if (core_phase != PH_QUIESCE)
      fail("fb_ready never rose for the quiesce time after the core reset");
    foreach (held[i]) begin
      fb_q.push_back(held[i]);
      fb_q_cycle.push_back(cycle);
    end
    wait_run(2000, "core reset");
    if (fb_q.size() > 0 || fb_valid)
      fail("held acknowledgements not all accepted during the quiesce time");
    wait_core_ready(400, "core reset");
    expect_read(REG_PLANE_STATUS, 32'd0, 32'hffffffff, "after core reset");
    expect_read(REG_QUIESCE, 32, 32'hfffff, "core reset keeps the ahb registers");
    traffic(0, 511, 64, 2047, 300);
    wait_quiet(2000, "after core reset");
    wait_cycles(20);
    for (int i = 0; i < held.size() && i < 12; i++)
      check_record(planes[i], conns[i], "held acknowledgements");
    push_plane_down(1);
    wait_quiet(2000, "plane 1 down after core reset");
    wait_plane_state(1, ST_DOWN, 1000, "plane 1 down after core reset");
    restore_plane(1);

    // ahb reset alone in mid-traffic
    traffic(0, 511, 64, 2047, -1);
    fbgen_mode = 1;
    wait_cycles(300);
    pulse_ahb_reset();
    first_access_after_ahb_reset("ahb reset");
    check_reset_registers("after ahb reset");
    start = cycle;
    while (!desc_ready && cycle - start < 200)
      @(negedge core_clk);
    if (!desc_ready)
      fail("desc_ready did not return within 200 cycles of the ahb reset");
    wait_cycles(300);
    stop_traffic();
    wait_quiet(3000, "ahb reset");
    fbgen_mode = 0;
    ahb_write(REG_QUIESCE, 32);

    // both resets together in mid-traffic; QUIESCE is written in the first
    // ahb cycle, so the quiesce time may still be the reset value
    traffic(0, 511, 64, 2047, -1);
    fbgen_mode = 1;
    wait_cycles(300);
    @(negedge ahb_clk);
    core_rst_n = 1'b0;
    ahb_rst_n = 1'b0;
    repeat (8) @(negedge ahb_clk);
    core_rst_n = 1'b1;
    ahb_rst_n = 1'b1;
    reg_init_credit = RESET_INIT;
    begin
      ahb_access(1'b1, REG_QUIESCE, 32'd32, 3'd2, 1'b1, value, error, waits);
      if (error)
        fail("QUIESCE write in the first cycle after both resets answered ERROR");
    end
    stop_traffic();
    fbgen_mode = 0;
    wait_run(4096 + 2000, "both resets");
    wait_core_ready(400, "both resets");
    expect_read(REG_INIT_CREDIT, RESET_INIT, 32'hffff, "after both resets");
    traffic(0, 511, 64, 2047, 300);
    fbgen_mode = 1;
    wait_cycles(400);
    fbgen_mode = 0;
    wait_quiet(2000, "after both resets");
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_crossing();
    logic [31:0] value;
    bit error;
    int waits;
    int state;
    int conn;
    bring_up(8, int'(RESET_INIT));

    // core reset at each core cycle after a configuration write
    for (int offset = 0; offset <= runtime(24); offset++) begin
      ahb_write(REG_INIT_CREDIT, 32'h40 + offset);
      repeat (offset) @(negedge core_clk);
      pulse_core_reset();
      void'(push_desc(offset * 19 % 512, 64));
      wait_run(1000, $sformatf("core reset at offset %0d", offset));
      wait_core_ready(400, "core reset at offset");
      conn = (offset * 37) % 512;
      check_record(offset % 8, conn, $sformatf("init credit after a core reset at offset %0d", offset));
      wait_quiet(200, "descriptor after core reset");
    end

    // ahb reset at each ahb cycle after a configuration write
    for (int offset = 0; offset <= runtime(13); offset++) begin
      ahb_write(REG_INIT_CREDIT, 32'h80 + offset);
      repeat (offset) @(negedge ahb_clk);
      pulse_ahb_reset();
      first_access_after_ahb_reset($sformatf("ahb reset at offset %0d", offset));
      wait_core_ready(400, "ahb reset at offset");
      void'(push_desc(offset * 23 % 512, 64));
      wait_quiet(300, "descriptor after ahb reset");
      drain_plane(7);
      wait_plane_state(7, ST_DOWN, 600, "drain after ahb reset");
      wait_quiet(300, "drain after ahb reset");
      restore_plane(7);
      check_record(7, offset * 29 % 512, $sformatf("restore after an ahb reset at offset %0d", offset));
    end

    // a command in flight when the ahb reset comes
    for (int offset = 0; offset <= runtime(6); offset++) begin
      ack_everything("command in flight");
      @(negedge ahb_clk);
      ahb_access(1'b1, REG_PLANE_CMD, (CMD_DRAIN << 8) | 6, 3'd2, 1'b1, value, error, waits);
      repeat (offset) @(negedge ahb_clk);
      pulse_ahb_reset();
      first_access_after_ahb_reset("command in flight");
      wait_core_ready(400, "command in flight");
      expect_read(REG_CORE_STATUS, 32'h1, 32'h7, "command lost with the ahb reset");
      wait_cycles(100);
      read_plane_state(6, state);
      if (state != ST_UP) begin
        plane_fail(6, 1'b0);
        wait_plane_state(6, ST_DOWN, 600, "command in flight");
        restore_plane(6);
      end
      void'(push_desc(offset, 64));
      wait_quiet(300, "command in flight");
    end

    // both together at each core cycle after a write; QUIESCE is written again
    // in the first ahb cycle after the pulse to keep the run short
    for (int offset = 0; offset <= runtime(8); offset++) begin
      ahb_write(REG_INIT_CREDIT, 32'h60 + offset);
      repeat (offset) @(negedge core_clk);
      @(negedge ahb_clk);
      core_rst_n = 1'b0;
      ahb_rst_n = 1'b0;
      repeat (8) @(negedge ahb_clk);
      core_rst_n = 1'b1;
      ahb_rst_n = 1'b1;
      reg_init_credit = RESET_INIT;
      ahb_access(1'b1, REG_QUIESCE, 32'd8, 3'd2, 1'b1, value, error, waits);
      if (error)
        fail("QUIESCE write in the first cycle after both resets answered ERROR");
      void'(push_desc(offset * 41 % 512, 64));
      wait_run(4096 + 2000, "both resets");
      wait_core_ready(400, "both resets");
      check_record(offset % 8, offset * 53 % 512, "init credit after both resets");
      wait_quiet(300, "descriptor after both resets");
    end
    $display("FIGURE cycles %0d", cycle);
  endtask

  // checks on every plane

  task automatic expect_status(logic [31:0] expected, input string what);
    logic [31:0] value;
    ahb_read(REG_PLANE_STATUS, value);
    if (value !== expected)
      fail($sformatf("%s: PLANE_STATUS reads %08h, expected %08h", what, value, expected));
  endtask

  task automatic restore_checked(int p);
    int state;
    plane_restore(p);
    plane_command(p, CMD_UP);
    read_plane_state(p, state);
    for (int n = 0; n < runtime(8) && state != ST_RESTORING && state != ST_UP; n++)
      read_plane_state(p, state);
    if (state != ST_RESTORING)
      fail($sformatf("plane %0d went from its up command to state %0d without reading restoring", p, state));
    wait_plane_state(p, ST_UP, 1500, "restore");
    plane_mode[p] = PM_UP;
    ack_planes[p] = 1'b1;
  endtask

  function automatic bit ack_pattern(int p, int s, int round);
    logic [31:0] h;
    h = (s * 32'h9E3779B1) ^ (p * 32'h85EBCA77);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h[3] ^ round[0];
  endfunction

  function automatic logic [31:0] marked_record(int c);
    return record_value(16'h4000 + c, c & 255, (c >> 2) & 15, (c >> 4) & 15);
  endfunction

  int restore_conns [10] = '{'h000, 'h001, 'h0fe, 'h0ff, 'h1fe, 'h1ff, 'h010, 'h16b, 'h0c4, 'h13a};
  int ring_start [8] = '{'h0f3, 'h1f0, 'h185, 'h061, 'h1c4, 'h0a3, 'h137, 'h10a};

  // exactly the slots left unacknowledged are reissued, each once
  task automatic tracker_phase(int round, int half);
    int planes [$];
    int others [$];
    int chosen [$];
    logic [63:0] events [$];
    logic [63:0] event_word;
    int count [8];
    int most;
    int tag;
    int base;
    int map;
    int offset;
    int k;
    int conn;
    logic [31:0] expected;

    for (int p = 0; p < runtime(8); p++) begin
      if ((p >> 2) == half)
        planes.push_back(p);
      else
        others.push_back(p);
    end
    foreach (planes[i])
      record_write(planes[i], 100 + 8 * round + planes[i], record_value(65535, 0, 0, 0));

    // ring start at an assorted tag on each plane
    if (round == 0) begin
      fbgen_mode = 3;
      ack_delay = 2;
      most = 0;
      foreach (planes[i]) begin
        count[i] = (ring_start[planes[i]] - tag_tail[planes[i]]) & 511;
        if (count[i] > most)
          most = count[i];
      end
      for (int n = 0; n < most; n++)
        foreach (planes[i])
          if (n < count[i])
            void'(push_desc(100 + planes[i], rnd_range(1, 64), 8'h01 << planes[i]));
      wait_quiet(6000, "ring start");
      fbgen_mode = 0;
      ack_everything("ring start");
    end

    // full rings
    for (int n = 0; n < 256; n++)
      foreach (planes[i])
        void'(push_desc(100 + 8 * round + planes[i], rnd_range(1, 64), 8'h01 << planes[i]));
    wait_quiet(3000, "ring fill");
    foreach (planes[i])
      if (((tag_tail[planes[i]] - tag_head[planes[i]]) & 511) != 256)
        fail($sformatf("plane %0d holds %0d words after the fill, expected 256", planes[i],
                       (tag_tail[planes[i]] - tag_head[planes[i]]) & 511));

    // a full ring holds the next lap's slots, so a map naming them must mark nothing
    foreach (planes[i])
      push_event(make_event(EV_ACK, planes[i], 100 + 8 * round + planes[i], tag_tail[planes[i]], 24'hffffff, 0));
    drain_feedback(500, "next lap of a full ring");

    // reissues need credit on the other half, and the restore needs marked records
    foreach (planes[i])
      foreach (others[j])
        record_write(others[j], 100 + 8 * round + planes[i], record_value(65535, 0, 0, 0));
    if (round == 0 && half == 0) begin
      for (int p = 0; p < runtime(8); p++)
        foreach (restore_conns[j])
          record_write(p, restore_conns[j], marked_record(restore_conns[j]));
    end

    // irregular acknowledgements, out of order, some bits naming the other lap
    foreach (planes[i]) begin
      conn = 100 + 8 * round + planes[i];
      chosen.delete();
      for (int n = 0; n < 256; n++) begin
        tag = (tag_head[planes[i]] + n) & 511;
        if (ack_pattern(planes[i], tag & 255, round))
          chosen.push_back(tag);
      end
      while (chosen.size() > 0) begin
        k = rnd_range(0, chosen.size() - 1);
        base = (chosen[k] - rnd_range(0, 9)) & 511;
        map = 0;
        for (int n = chosen.size() - 1; n >= 0; n--) begin
          offset = (chosen[n] - base) & 511;
          if (offset < 24 && (n == k || (rnd() & 7) != 0)) begin
            map = map | (1 << offset);
            chosen.delete(n);
          end
        end
        for (int b = 0; b < 24; b++)
          if ((((base + b) - tag_head[planes[i]]) & 511) >= 256 && (rnd() & 1))
            map = map | (1 << b);
        events.push_back(make_event(EV_ACK, planes[i], conn, base, map, 0));
      end
    end
    for (int n = events.size() - 1; n > 0; n--) begin
      k = rnd_range(0, n);
      event_word = events[n];
      events[n] = events[k];
      events[k] = event_word;
    end
    foreach (events[n])
      push_event(events[n]);
    drain_feedback(3000, "irregular acknowledgements");
    wait_cycles(60);

    // failure with the reissues acknowledged on the other half
    foreach (planes[i])
      ack_planes[planes[i]] = 1'b0;
    fbgen_mode = 3;
    ack_delay = 4;
    foreach (planes[i])
      push_plane_down(planes[i]);
    wait_quiet(8000, $sformatf("reissue after failing planes %0d to %0d", planes[0], planes[3]));
    fbgen_mode = 0;
    drain_feedback(2000, "reissue acknowledgements");
    foreach (planes[i])
      wait_plane_state(planes[i], ST_DOWN, 1000, "tracker failure");
    expected = half == 0 ? 32'h00003333 : 32'h33330000;
    expect_status(expected, "half down");

    foreach (planes[i])
      restore_checked(planes[i]);
    expect_status(32'h00000000, "restored");
    if (round == 0) begin
      for (int p = 0; p < runtime(8); p++)
        foreach (restore_conns[j])
          if ((p >> 2) == half || half == 0)
            check_record(p, restore_conns[j], "after a restore");
    end
    ack_everything("after the tracker phase");
  endtask

  task automatic test_planes();
    int gap [8];
    int start;
    int tag;
    int conn;
    int state;
    bring_up(32, 0);
    order_conn_on = 1'b1;
    ahb_write(REG_HEALTH_CFG, (20 << 16) | (255 << 8) | 255);

    // loss and acknowledgement credit on a record being debited, and on its row neighbour
    record_write(3, 60, record_value(900, 1, 0, 0));
    record_write(3, 317, record_value(7, 0, 8, 0));
    for (int n = 0; n < 120; n++) begin
      void'(push_desc(60, length_for(rnd_range(1, 4)), 8'h08));
      tag = (tag_head[3] + 300) & 511;
      case (n % 10)
        0: push_event(make_event(EV_LOSS, 3, 60, tag, 0, rnd_range(1, 5)));
        2, 6: push_event(make_event(EV_ACK, 3, 60, 0, 0, rnd_range(1, 5)));
        4: push_event(make_event(EV_LOSS, 3, 317, tag, 0, rnd_range(0, 3)));
        8: push_event(make_event(EV_ACK, 3, 317, 0, 0, rnd_range(1, 3)));
        default: ;
      endcase
    end
    wait_quiet(1500, "loss credit");
    drain_feedback(1000, "loss credit");
    check_record(3, 60, "loss credit");
    check_record(3, 317, "loss credit");
    ack_everything("loss credit");

    // skid buffers filled with every port held, then emptied a word at a time
    for (int p = 0; p < runtime(8); p++)
      record_write(p, 400 + p, record_value(65535, 0, 0, 0));
    for (int round = 0; round < runtime(4); round++) begin
      for (int p = 0; p < runtime(8); p++)
        ready_ctl[p] = 0;
      wait_cycles(4);
      for (int n = 0; n < runtime(6); n++)
        for (int p = 0; p < runtime(8); p++)
          void'(push_desc(400 + p, rnd_range(1, 16383), 8'h01 << p));
      wait_cycles(200);
      if (plane_valid !== 8'hff)
        fail($sformatf("held ports offer words on %b only", plane_valid));
      for (int n = 0; n < runtime(8); n++) begin
        for (int p = 0; p < runtime(8); p++) begin
          ready_ctl[p] = 4;
          wait_cycles(3);
        end
      end
      for (int p = 0; p < runtime(8); p++)
        ready_ctl[p] = 1;
      wait_quiet(1000, "skid buffers");
      ack_everything("skid buffers");
    end

    // a full feedback queue, every event naming an idle row of the busy macro
    for (int p = 0; p < runtime(8); p++)
      record_write(p, 0, record_value(65535, 0, 0, 0));
    traffic(0, 0, 1, 64, -1);
    wait_cycles(50);
    for (int n = 0; n < runtime(160); n++) begin
      conn = (((n * 37) % 126) + 1) * 2;
      conn = parity_of(conn) ? conn ^ 256 : conn;
      push_event(make_event(n % 2 ? EV_ECN : EV_RTT, n & 7, conn, 0, 0, rnd_range(0, 255)));
    end
    drain_feedback(3000, "full feedback queue");
    stop_traffic();
    wait_quiet(2000, "full feedback queue");
    ack_everything("full feedback queue");
    for (int n = 0; n < runtime(16); n++) begin
      conn = (((n * 37) % 126) + 1) * 2;
      conn = parity_of(conn) ? conn ^ 256 : conn;
      check_record(n & 7, conn, "full feedback queue");
    end

    for (int round = 0; round < runtime(4); round++)
      for (int half = 0; half < runtime(2); half++)
        tracker_phase(round, half);

    // an up command while the plane is still draining
    for (int p = 0; p < runtime(8); p++) begin
      for (int n = 0; n < runtime(3); n++) begin
        record_write(p, 180 + 8 * n + p, record_value(65535, 0, 0, 0));
        record_write((p + 3) & 7, 180 + 8 * n + p, record_value(65535, 100, 0, 0));
      end
      for (int n = 0; n < 160; n++)
        void'(push_desc(180 + 8 * (n % 3) + p, rnd_range(1, 64), (8'h01 << p) | (8'h01 << ((p + 3) & 7))));
      wait_quiet(2000, "up while draining");
      push_plane_down(p);
      drain_feedback(100, "up while draining");
      read_plane_state(p, state);
      if (state != ST_DRAINING)
        fail($sformatf("plane %0d reads state %0d after PLANE_DOWN with its ring full, expected draining", p, state));
      fbgen_mode = 3;
      ack_delay = 4;
      restore_checked(p);
      wait_quiet(4000, "up while draining");
      fbgen_mode = 0;
      ack_everything("up while draining");
    end

    // words that reach W after the plane failed are dropped, so the last new
    // word follows the PLANE_DOWN by the same count of cycles on every plane.
    // Four phases against the selection pattern make sure that some trial has
    // a word at W in the last cycle that may still send it.
    for (int p = 0; p < runtime(8); p++) begin
      gap[p] = -NEVER;
      for (int trial = 0; trial < runtime(4); trial++) begin
        for (int n = 0; n < runtime(4); n++) begin
          record_write(p, 200 + 8 * n + p, record_value(65535, 0, 0, 0));
          record_write((p + 1) & 7, 200 + 8 * n + p, record_value(30000, 255, 15, 0));
        end
        start = cycle;
        while (cycle - start < 120) begin
          if (desc_q.size() < 3)
            void'(push_desc(200 + 8 * rnd_range(0, 3) + p, rnd_range(1, 64)));
          if (cycle - start == 70 + trial)
            push_plane_down(p);
          @(negedge core_clk);
        end
        fbgen_mode = 3;
        ack_delay = 4;
        wait_quiet(3000, "failure under traffic");
        fbgen_mode = 0;
        if (last_new_cycle[p] - down_accept_cycle[p] > gap[p])
          gap[p] = last_new_cycle[p] - down_accept_cycle[p];
        wait_plane_state(p, ST_DOWN, 1000, "failure under traffic");
        restore_checked(p);
        ack_everything("failure under traffic");
        for (int n = 0; n < runtime(4); n++)
          check_record((p + 1) & 7, 200 + 8 * n + p, "reissues after a failure under traffic");
      end
    end
    note($sformatf("last new word %0d cycles after PLANE_DOWN", gap[0]));
    for (int p = 1; p < runtime(8); p++)
      if (gap[p] != gap[0])
        fail($sformatf("plane %0d sent its last new word %0d cycles after PLANE_DOWN, plane 0 after %0d", p, gap[p], gap[0]));

    // suspect and draining thresholds on every plane, then restore with a
    // nonzero initial credit
    ahb_write(REG_HEALTH_CFG, (20 << 16) | (3 << 8) | 2);
    wait_cycles(40);
    for (int n = 0; n < runtime(2); n++)
      for (int p = 0; p < runtime(8); p++)
        push_event(make_event(EV_LOSS, p, 250 + p, (tag_head[p] + 300) & 511, 0, 0));
    drain_feedback(500, "suspect threshold");
    expect_status(32'h11111111, "two losses on every plane");
    for (int p = 0; p < runtime(8); p++) begin
      plane_fail(p, 1'b0);
      push_event(make_event(EV_LOSS, p, 250 + p, (tag_head[p] + 300) & 511, 0, 0));
    end
    drain_feedback(500, "draining threshold");
    for (int p = 0; p < runtime(8); p++)
      wait_plane_state(p, ST_DOWN, 1000, "draining threshold");
    expect_status(32'h33333333, "three losses on every plane");
    ahb_write(REG_INIT_CREDIT, 32'h0123);
    wait_cycles(40);
    for (int p = 0; p < runtime(8); p++)
      restore_checked(p);
    expect_status(32'h00000000, "all restored");
    for (int p = 0; p < runtime(8); p++) begin
      check_record(p, 250 + p, "restore with initial credit");
      for (int j = 2; j < runtime(10); j += 2)
        check_record(p, restore_conns[j], "restore with initial credit");
    end
    traffic(0, 511, 0, 16383, 300);
    wait_cycles(400);
    wait_quiet(2000, "planes end");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // sequences found by the protocol models

  task automatic test_models();
    int c;
    int id;
    int start;
    int old_tag;
    bit stuck;
    logic [31:0] zero_record;
    bring_up(32, 0);
    order_conn_on = 1'b1;

    // a RECORD_CMD write of credit 0 against a descriptor of the same record.
    // Whichever is ordered first, the record ends at 0 and nothing is sent
    // on the written credit.
    c = 33;
    zero_record = record_value(0, 0, 0, 0);
    for (int delay = 0; delay < runtime(32); delay++) begin
      record_write(0, c, record_value(200, 0, 0, 0));
      ahb_write(REG_RECORD_ADDR, c);
      ahb_write(REG_RECORD_DATA, zero_record);
      id = -1;
      fork
        ahb_write(REG_RECORD_CMD, 32'd2);
        begin
          wait_cycles(delay);
          id = push_desc(c, length_for(rnd_range(1, 8)), 8'h01);
        end
      join
      wait_command("record write against a descriptor");
      rec_credit[0][c] = 0;
      rec_rtt[0][c] = 0;
      rec_ecn[0][c] = 0;
      rec_loss[0][c] = 0;
      rec_unsure[0][c] = 1'b0;
      wait_cycles(30);
      check_record(0, c, $sformatf("record write %0d cycles before a descriptor", delay));
      note($sformatf("record write with the descriptor %0d cycles later: descriptor %s", delay,
                     id_appear[id] == 0 ? "parked" : "sent first"));
      if (id_appear[id] == 0)
        push_event(make_event(EV_ACK, 0, c, 0, 0, 100));
      wait_quiet(400, "record write against a descriptor");
    end

    // a slot freed while a descriptor is between S and X must still wake it
    c = 44;
    record_write(1, c, record_value(65535, 0, 0, 0));
    for (int n = 0; n < 256; n++)
      void'(push_desc(c, rnd_range(1, 64), 8'h02));
    wait_quiet(5000, "plane 1 ring fill");
    if (((tag_tail[1] - tag_head[1]) & 511) != 256)
      fail($sformatf("plane 1 holds %0d words, expected a full ring", (tag_tail[1] - tag_head[1]) & 511));
    stuck = 1'b0;
    for (int delay = -6; delay <= runtime(12) && !stuck; delay++) begin
      id = -1;
      for (int t = 0; t < 20; t++) begin
        if (t == 6)
          id = push_desc(c, rnd_range(1, 64), 8'h02);
        if (t == 6 + delay)
          push_event(make_event(EV_ACK, 1, c, tag_head[1], 1, 0));
        @(negedge core_clk);
      end
      wait_cycles(150);
      if (id_appear[id] == 0) begin
        fail($sformatf("descriptor %0d stays parked after a slot was freed %0d cycles after it was offered", id, delay));
        stuck = 1'b1;
      end
    end
    ack_everything("wake sweep");
    wait_quiet(1000, "wake sweep");
    ack_everything("wake sweep");

    // an acknowledgement of a packet sent before the restore, arriving
    // between 256 and 512 tags after it, returns no credit
    c = 55;
    record_write(2, c, record_value(65535, 0, 0, 0));
    record_write(3, c, record_value(65535, 50, 0, 0));
    id = push_desc(c, 640, 8'h04);
    wait_quiet(200, "packet before the restore");
    for (int s = 0; s < 256; s++)
      if (slot_inflight[2][s] && slot_id[2][s] == id)
        old_tag = {slot_lap[2][s], 8'(s)};
    if (id_appear[id] == 0 || !slot_inflight[2][old_tag & 255])
      fail("the packet before the restore did not go to plane 2");
    id_noack[id] = 1'b1;
    drain_plane(2);
    wait_quiet(1000, "drain with the packet in the ring");
    wait_plane_state(2, ST_DOWN, 1000, "drain with the packet in the ring");
    record_write(3, c, record_value(0, 0, 0, 0));
    restore_plane(2);
    record_write(2, c, record_value(60000, 0, 0, 0));
    fbgen_mode = 3;
    busy_conn = c;
    ack_delay = 4;
    start = cycle;
    while (appear_since_restore[2] < 300 && cycle - start < 4000) begin
      if (desc_q.size() < 2)
        void'(push_desc(c, rnd_range(1, 64), 8'h04));
      @(negedge core_clk);
    end
    wait_quiet(1000, "second lap");
    fbgen_mode = 0;
    drain_feedback(1000, "second lap");
    note($sformatf("stale acknowledgement of tag %03h, %0d tags after the restore", old_tag, appear_since_restore[2]));
    push_event(make_event(EV_ACK, 2, c, old_tag, 1, 500));
    drain_feedback(200, "stale acknowledgement");
    check_record(2, c, "stale acknowledgement in the second lap");
    ack_everything("models end");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // a connection with a single eligible plane parks behind its own skid
  // reservations, and every parked descriptor must leave within the quiet limit
  task automatic test_credit_one_plane();
    int first_id;
    int first_cycle;
    int last_cycle;
    int sent;
    bring_up(32, int'(RESET_INIT));
    order_conn_on = 1'b1;

    for (int p = 0; p < runtime(8); p++)
      record_write(p, 60, record_value(p == 5 ? 4000 : 0, 0, 0, 0));
    first_id = next_id;
    for (int n = 0; n < 240; n++)
      void'(push_desc(60, length_for(rnd_range(1, 4)), 8'h20));
    wait_quiet(1200, "one eligible plane");
    if (outstanding() > 0)
      wait_quiet(4000, "one eligible plane, after the limit");

    first_cycle = NEVER;
    last_cycle = 0;
    sent = 0;
    for (int id = first_id; id < next_id; id++) begin
      if (id_appear[id] > 0) begin
        sent++;
        if (id_first_cycle[id] < first_cycle)
          first_cycle = id_first_cycle[id];
        if (id_first_cycle[id] > last_cycle)
          last_cycle = id_first_cycle[id];
      end
    end
    if (sent > 1) begin
      $display("FIGURE one_plane_selections_per_kcycle %0d", sent * 1000 / (last_cycle - first_cycle + 1));
      note($sformatf("one eligible plane: %0d of %0d descriptors sent in %0d cycles", sent, next_id - first_id,
                     last_cycle - first_cycle + 1));
    end
    check_record(5, 60, "one eligible plane");
    ack_everything("one eligible plane");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // connections and events of the uniform run on connections 0 to 255 around
  // its one intake skip, one descriptor a cycle and one event every two. a run
  // of descriptors on macro 0 keeps five macro 0 events queued until the
  // oldest has waited 16 cycles. acknowledgements are replayed as RTT events,
  // which queue the same way and need no tag.
  int skip_conns [100] = '{
    113, 43, 56, 1, 136, 122, 222, 156, 118, 91, 20, 36, 223, 143, 225, 6, 186, 229, 248, 36,
    255, 194, 78, 46, 147, 11, 55, 164, 230, 210, 0, 155, 100, 190, 0, 142, 141, 176, 91, 17,
    108, 39, 255, 172, 7, 78, 12, 232, 113, 146, 169, 59, 90, 27, 2, 75, 58, 136, 211, 227,
    48, 193, 54, 81, 36, 62, 135, 171, 12, 235, 101, 43, 255, 150, 139, 144, 201, 189, 17, 210,
    111, 225, 187, 174, 228, 198, 235, 46, 184, 38, 59, 35, 35, 64, 158, 7, 49, 135, 144, 128};
  // plane and connection of each event, {plane, conn}
  int skip_events [51] = '{
    'h0622, 'h08b9, 'h0a4d, 'h0c85, 'h04c9, 'h0095, 'h0e84, 'h0630, 'h00ce, 'h02d1,
    'h0453, 'h08fb, 'h0c75, 'h0e7e, 'h0001, 'h027a, 'h0471, 'h0688, 'h085b, 'h0024,
    'h0844, 'h0088, 'h0ade, 'h0e14, 'h00b0, 'h008f, 'h04e1, 'h06ba, 'h0824, 'h0c37,
    'h06ec, 'h0ee6, 'h008e, 'h0479, 'h028d, 'h049b, 'h0600, 'h060b, 'h085b, 'h0e49,
    'h0aff, 'h0c71, 'h0668, 'h0ee3, 'h0253, 'h004e, 'h02a9, 'h0488, 'h065a, 'h084b,
    'h0a30};

  task automatic test_intake_skip();
    int first_id;
    int span;
    int lost;
    bring_up(32, int'(RESET_INIT));
    order_conn_on = 1'b1;

    // uniform descriptors with no feedback, so the queue is empty
    traffic(0, 255, 64, 1024, -1);
    wait_cycles(150);

    // the sequence, behind the last uniform descriptor. the first event is
    // offered with the descriptor before the sequence, as in the uniform run.
    stop_traffic();
    first_id = next_id;
    foreach (skip_conns[i])
      void'(push_desc(skip_conns[i], rnd_range(64, 1024)));
    while (!(desc_valid && desc_data[15:0] == 16'(first_id - 1)))
      @(negedge core_clk);
    foreach (skip_events[i]) begin
      push_event(make_event(EV_RTT, skip_events[i] >> 9, skip_events[i] & 511, 0, 0, rnd_range(0, 31)));
      wait_cycles(2);
    end
    wait_quiet(2000, "intake skip");
    drain_feedback(500, "intake skip");

    // one descriptor a cycle from the port to the planes
    span = id_first_cycle[next_id - 1] - id_first_cycle[first_id] + 1;
    lost = span - (next_id - first_id);
    note($sformatf("intake skip: %0d descriptors accepted over %0d cycles", next_id - first_id,
                   id_accept_cycle[next_id - 1] - id_accept_cycle[first_id] + 1));
    if (lost != 0)
      fail($sformatf("intake skip: %0d descriptors reached the planes over %0d cycles, %0d selections lost",
                     next_id - first_id, span, lost));
    ack_everything("intake skip");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // a word held in plane 2's port register through enough drains and restores
  // for the tail to come round to its tag again. its acknowledgement must then
  // return no credit, because its debit was made before the restores
  task automatic test_port_held();
    int held;
    int held_conn;
    int filler;
    int held_tag;
    int issued;
    int landed;
    int periods;
    int other;
    int start;
    int credit_before;
    int debit;
    logic [31:0] value;
    held_conn = 70;
    filler = 71;
    bring_up(32, int'(RESET_INIT));
    order_conn_on = 1'b1;

    // plane 2 cheapest, plane 6 takes every word that plane 2 cannot
    for (int p = 0; p < runtime(8); p++) begin
      record_write(p, held_conn, record_value(p == 2 ? 256 : (p == 6 ? 65535 : 0), p == 6 ? 100 : 0, 0, 0));
      record_write(p, filler, record_value(p == 2 ? 256 : (p == 6 ? 65535 : 0), p == 6 ? 100 : 0, 0, 0));
    end

    // the held word
    ready_ctl[2] = 0;
    wait_cycles(4);
    held = push_desc(held_conn, 640, 8'h04);
    wait_cycles(40);
    if (plane_valid[2] !== 1'b1 || word_id(plane_data[2]) != held)
      fail("port held: the word is not in plane 2's port register");
    held_tag = int'(plane_data[2][63:55]);
    debit = debit_of(640);

    // three words behind it each time, dropped and reissued by the drain
    issued = 1;
    periods = 0;
    while (issued < 513 && periods < 200) begin
      other = plane_appear_count[6];
      for (int n = 0; n < runtime(3); n++)
        void'(push_desc(filler, 64));
      wait_cycles(30);
      landed = 3 - (plane_appear_count[6] - other);
      issued += landed;
      periods++;
      if (issued >= 513 || landed == 0)
        break;
      drain_plane(2);
      wait_plane_state(2, ST_DOWN, 1000, "port held");
      restore_plane(2);
      start = cycle;
      while (outstanding() > 1 && cycle - start < 1000)
        @(negedge core_clk);
      if (outstanding() > 1)
        fail("port held: the words reissued by the drain were not delivered");
      ack_everything("port held");
    end
    note($sformatf("port held: tag %03h held through %0d restores, %0d tags issued from it", held_tag, periods - 1, issued));
    if (issued < 513 && landed != 0)
      fail($sformatf("port held: %0d periods issued %0d tags, short of the 513 that bring the tail round to the held tag", periods, issued));

    // the MAC takes the word, and its acknowledgement comes back
    ready_ctl[2] = 1;
    wait_cycles(40);
    record_read(2, held_conn, value);
    credit_before = int'(value[31:16]);
    push_event(make_event(EV_ACK, 2, held_conn, held_tag, 1, debit));
    drain_feedback(200, "port held");
    record_read(2, held_conn, value);
    if (int'(value[31:16]) != credit_before)
      fail($sformatf("port held: the acknowledgement of tag %03h returned %0d credit to connection %0d after %0d restores",
                     held_tag, int'(value[31:16]) - credit_before, held_conn, periods - 1));
    rec_credit[2][held_conn] = credit_before;
    rec_unsure[2][held_conn] = 1'b1;
    ack_everything("port held");
    wait_quiet(1000, "port held");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // plane MACs at 200 Gb/s with short packets, first with every connection on
  // all eight planes, then with each confined to one or two. order is checked
  // on each plane only, because a word waits in its skid buffer for its MAC and
  // may reach the port after a younger one of its connection on another plane.
  task automatic test_line_rate();
    int selections;
    int feedback;
    int offered;
    bring_up(32, 65535);
    for (int p = 0; p < runtime(8); p++)
      ready_ctl[p] = 5;

    // all eight planes
    traffic(0, 511, 64, 127, -1);
    fbgen_mode = 1;
    fb_conn_low = 0;
    fb_conn_high = 511;
    wait_cycles(600);
    measure(4000, selections, feedback, offered);
    $display("FIGURE line_rate_selections_per_kcycle %0d", selections);
    note($sformatf("line rate on all eight planes: %0d feedback events per kcycle", feedback));
    if (selections < 1000)
      fail($sformatf("line rate on all eight planes: %0d selections per kcycle, expected 1000", selections));
    stop_traffic();
    wait_quiet(3000, "line rate");
    fbgen_mode = 0;
    ack_everything("line rate");

    // one or two planes for each connection
    ahb_write(REG_INIT_CREDIT, 0);
    @(negedge core_clk);
    pulse_core_reset();
    wait_run(2000, "core reset");
    wait_core_ready(400, "core reset");
    for (int c = 0; c < runtime(64); c++) begin
      record_write(c & 7, c, record_value(65535, 0, 0, 0));
      if (c >= 32)
        record_write((c + 3) & 7, c, record_value(65535, 0, 0, 0));
    end
    traffic(0, 63, 64, 127, -1);
    fbgen_mode = 1;
    fb_conn_low = 0;
    fb_conn_high = 63;
    wait_cycles(600);
    measure(4000, selections, feedback, offered);
    $display("FIGURE line_rate_confined_selections_per_kcycle %0d", selections);
    note($sformatf("line rate on one or two planes: %0d feedback events per kcycle", feedback));
    stop_traffic();
    wait_quiet(3000, "confined line rate");
    fbgen_mode = 0;
    for (int p = 0; p < runtime(8); p++)
      ready_ctl[p] = 1;
    ack_everything("confined line rate");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // debit waiver and record commands over an ahb reset

  localparam logic [31:0] HEALTH_NO_LOSS = 32'h000CFFFF;

  task automatic reconfigure(int init_credit, logic [31:0] health);
    ahb_write(REG_INIT_CREDIT, init_credit);
    ahb_write(REG_HEALTH_CFG, health);
    @(negedge core_clk);
    pulse_core_reset();
    wait_run(2000, "core reset");
    wait_core_ready(400, "core reset");
  endtask

  function automatic int placed_count(int first_id, int conn, bit same);
    int count;
    count = 0;
    for (int id = first_id; id < next_id; id++) begin
      if (id_appear[id] > 0 && ((int'(id_desc[id][54:46]) == conn) == same))
        count++;
    end
    return count;
  endfunction

  // 64-byte descriptors of every connection but c, one offered every cycle
  task automatic serve_others(int c, int budget, int window, int minimum, input string what);
    int first_id;
    int placed;
    first_id = next_id;
    gen_skip_conn = c;
    traffic(0, 511, 64, 64, budget);
    wait_cycles(window);
    placed = placed_count(first_id, c, 1'b0);
    note($sformatf("%s: %0d descriptors of other connections placed in %0d cycles", what, placed, window));
    if (placed < minimum)
      fail($sformatf("%s: %0d descriptors of other connections placed in %0d cycles, expected at least %0d",
                     what, placed, window, minimum));
    wait_quiet(4000, what);
    stop_traffic();
    gen_skip_conn = -1;
  endtask

  function automatic bit was_waived(int id);
    foreach (waived_ids[i])
      if (waived_ids[i] == id)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic test_park_waiver();
    int c;
    int big;
    c = 300;
    bring_up(32, int'(RESET_INIT));
    reconfigure(16, HEALTH_NO_LOSS);
    deadline = cycle + 8000;
    order_conn_on = 1'b1;
    arm_waiver();

    // a debit of 32 against 16 on every plane, with 20 more of c behind it. the
    // queue is full of c within 20 cycles and the waiver follows 1,024 cycles
    // later. the rest of c and then the others go at one a cycle, so about 1,900
    // of 2,000 are placed in 3,000 cycles.
    big = push_desc(c, 2000);
    for (int n = 0; n < runtime(20); n++)
      void'(push_desc(c, 64));
    serve_others(c, 2000, 3000, 1800, "debit beyond the credit of every plane");
    if (id_appear[big] == 0)
      fail($sformatf("descriptor %0d of connection %0d (debit 32, credit 16) never placed", big, c));
    else if (!was_waived(big))
      fail($sformatf("descriptor %0d of connection %0d (debit 32, credit 16) placed without a waiver", big, c));
    for (int p = 0; p < runtime(8); p++)
      check_record(p, c, "debit beyond the credit of every plane");
    waiver_mode = 1'b0;
    deadline = NEVER;
    $display("FIGURE cycles %0d", cycle);
  endtask

  // credit 0 written to every record of one connection, and no feedback
  task automatic test_park_no_credit();
    int c;
    int first_id;
    int others_id;
    int rounds;
    int others;
    c = 301;
    bring_up(32, int'(RESET_INIT));
    reconfigure(256, HEALTH_NO_LOSS);
    deadline = cycle + 16000;
    order_conn_on = 1'b1;
    arm_waiver();
    for (int p = 0; p < runtime(8); p++)
      record_write(p, c, record_value(0, 0, 0, 0));
    first_id = next_id;
    for (int n = 0; n < runtime(18); n++)
      void'(push_desc(c, 64));

    // c holds every entry for the first three rounds, since the two of c in the
    // skid register take the entries freed by the first two. after round n the
    // others have n - 2 entries, each busy for 8 stages, so at most (n - 2) / 8 of
    // the cycles let one of them in and the rest advance the count. six rounds
    // then admit at most 1,024 * (1/7 + 2/6 + 3/5) = 1,100 others, so 1,200 keep
    // the port busy through round 6. with 16 cycles for each waived word to
    // reach its port, all are placed within 6 * 1,040 + 1,200 = 7,440 cycles,
    // and the rings hold them without feedback.
    others_id = next_id;
    gen_skip_conn = c;
    traffic(0, 511, 64, 64, 1200);
    wait_cycles(8000);
    rounds = waiver_count;
    others = placed_count(others_id, c, 1'b0);
    note($sformatf("no credit on any plane: %0d of 18 descriptors of connection %0d placed, %0d waivers, %0d of 1200 others placed",
                   placed_count(first_id, c, 1'b1), c, rounds, others));
    if (rounds < 6)
      fail($sformatf("no credit on any plane: %0d waivers in 8000 cycles, expected 6", rounds));
    if (others < 1200)
      fail($sformatf("no credit on any plane: %0d of 1200 descriptors of other connections placed in 8000 cycles", others));

    // with nothing waiting the count stands, and the rest of c waits for credit
    wait_cycles(2 * WAIVER_ROUND);
    if (waiver_count != rounds)
      fail($sformatf("no credit on any plane: %0d waivers while no descriptor waited", waiver_count - rounds));
    if (placed_count(first_id, c, 1'b1) != rounds)
      fail($sformatf("no credit on any plane: %0d descriptors of connection %0d placed while no descriptor waited",
                     placed_count(first_id, c, 1'b1) - rounds, c));

    // each acknowledgement of a word of c returns its credit of 1, so each pass
    // places as many more of c as were placed before it: 6, 12 and then 18
    ack_same_conn = 1'b1;
    for (int n = 0; n < runtime(3) && placed_count(first_id, c, 1'b1) < 18; n++) begin
      ack_everything("no credit on any plane");
      wait_cycles(64);
    end
    ack_same_conn = 1'b0;
    wait_quiet(500, "no credit on any plane");
    stop_traffic();
    gen_skip_conn = -1;
    for (int p = 0; p < runtime(8); p++)
      check_record(p, c, "no credit on any plane");
    waiver_mode = 1'b0;
    deadline = NEVER;
    $display("FIGURE cycles %0d", cycle);
  endtask

  // plane p drains while the park queue is full of a connection that only p could
  // carry, and p takes words but never acknowledges them
  task automatic test_drain_parked();
    int p;
    int c;
    int first_id;
    int stall_before;
    int ring;
    int start;
    int state;
    int conn;
    p = 3;
    c = 123;
    bring_up(32, int'(RESET_INIT));
    reconfigure(2000, HEALTH_NO_LOSS);
    deadline = cycle + 8000;
    order_conn_on = 1'b1;
    arm_waiver();
    for (int q = 0; q < runtime(8); q++)
      record_write(q, c, record_value(q == p ? 20 : 0, 0, 0, 0));

    // each acknowledgement carries one connection, so that the credit of the
    // waived words comes back to connection c
    ack_planes[p] = 1'b0;
    ack_same_conn = 1'b1;
    busy_conn = 500;
    fbgen_mode = 3;
    for (int n = 0; n < runtime(40); n++) begin
      conn = rnd_range(0, 499);
      void'(push_desc(conn == c ? conn + 1 : conn, 64));
    end
    first_id = next_id;
    stall_before = desc_stall_cycles;
    for (int n = 0; n < runtime(30); n++)
      void'(push_desc(c, 640));
    wait_cycles(200);
    ring = (tag_tail[p] - tag_head[p]) & 511;
    note($sformatf("drain with a full park queue: %0d of 30 descriptors of connection %0d placed, %0d words unacknowledged on plane %0d",
                   placed_count(first_id, c, 1'b1), c, ring, p));
    if (placed_count(first_id, c, 1'b1) != 2)
      fail($sformatf("drain with a full park queue: %0d descriptors of connection %0d placed before the failure, expected 2",
                     placed_count(first_id, c, 1'b1), c));
    if (desc_stall_cycles == stall_before)
      fail("drain with a full park queue: desc_ready never fell");

    // each reissued word needs a free entry. one round of at most 1,024 cycles
    // frees the first, since the count has run since the queue filled. the
    // acknowledgement of the waived word returns 10 to c within about 64 cycles,
    // and every word of c placed with it returns its own, so the walk of the
    // plane's words fits in 256 more cycles.
    push_plane_down(p);
    start = cycle;
    wait_plane_state(p, ST_DOWN, WAIVER_ROUND + 256, "drain with a full park queue");
    read_plane_state(p, state);
    if (state == ST_DOWN)
      note($sformatf("drain with a full park queue: plane %0d down %0d cycles after its PLANE_DOWN was offered", p, cycle - start));
    // no further round is needed, because each placed word of c returns its
    // credit, so the others go at nearly one a cycle
    serve_others(c, 1000, 2000, 900, "drain with a full park queue");
    fbgen_mode = 0;
    ack_same_conn = 1'b0;
    for (int q = 0; q < runtime(8); q++)
      if (q != p)
        check_record(q, c, "drain with a full park queue");
    if (waiver_count == 0)
      fail("drain with a full park queue: no placement was made with a waived debit");
    waiver_mode = 1'b0;
    deadline = NEVER;
    $display("FIGURE cycles %0d", cycle);
  endtask

  // a record read waits in the feedback queue for a restoring plane when an ahb
  // reset clears the crossing. the records read afterwards must be the ones named.
  task automatic test_command_ahb_reset();
    int p;
    int q;
    int a;
    int b;
    int reads;
    int wrong;
    bit same;
    logic [31:0] value;
    logic [31:0] expected;
    bring_up(32, int'(RESET_INIT));
    deadline = cycle + 40000;
    order_conn_on = 1'b1;
    reads = 0;
    wrong = 0;
    for (int round = 0; round < runtime(12); round++) begin
      p = rnd_range(0, 7);
      q = (p + rnd_range(1, 7)) & 7;
      a = rnd_range(0, 511);
      b = (a + rnd_range(1, 510)) & 511;
      same = (round % 3) == 2;
      if (same) begin
        for (int r = 0; r < runtime(8); r++)
          if (r != p)
            record_write(r, b, record_value(0, 0, 0, 0));
      end else begin
        record_write(q, b, record_value(rnd_range(0, 65535), rnd_range(0, 255), rnd_range(0, 15), rnd_range(0, 15)));
      end

      drain_plane(p);
      wait_plane_state(p, ST_DOWN, 600, "command over an ahb reset");
      plane_restore(p);
      plane_command(p, CMD_UP);

      // read for the restoring plane, then the ahb reset
      ahb_write(REG_RECORD_ADDR, (p << 12) | a);
      ahb_write(REG_RECORD_CMD, 32'd1);
      wait_cycles(rnd_range(20, 40));
      pulse_ahb_reset();
      wait_core_ready(400, "command over an ahb reset");

      // on the restoring plane, a write and then debits on top of it
      if (same) begin
        record_write(p, b, record_value(rnd_range(1000, 60000), rnd_range(0, 255), rnd_range(0, 15), rnd_range(0, 15)));
        for (int n = 0; n < runtime(3); n++)
          void'(push_desc(b, length_for(rnd_range(1, 8)), 8'h01 << p));
      end

      for (int n = 0; n < runtime(5); n++) begin
        record_read(same ? p : q, same ? a : b, value);
        expected = same ? record_value(rec_credit[p][a], rec_rtt[p][a], rec_ecn[p][a], rec_loss[p][a])
                        : record_value(rec_credit[q][b], rec_rtt[q][b], rec_ecn[q][b], rec_loss[q][b]);
        reads++;
        if (value !== expected) begin
          wrong++;
          fail($sformatf("round %0d: read %0d of record (%0d, %0d) after the ahb reset returned %08h, expected %08h",
                         round, n, same ? p : q, same ? a : b, value, expected));
        end
      end

      wait_plane_state(p, ST_UP, 1500, "command over an ahb reset");
      plane_mode[p] = PM_UP;
      ack_planes[p] = 1'b1;
      if (same) begin
        wait_quiet(1000, "record write over an ahb reset");
        check_record(p, b, "record write over an ahb reset");
      end
      check_record(p, a, "record read over an ahb reset");
    end
    note($sformatf("command over an ahb reset: %0d of %0d reads returned another record", wrong, reads));
    ack_everything("command over an ahb reset");
    deadline = NEVER;
    $display("FIGURE cycles %0d", cycle);
  endtask

  // main

  initial begin
    int watchdog_ns;
    started = 1'b0;
    init_bench();
    core_rst_n = 1'b0;
    ahb_rst_n = 1'b0;
    desc_valid = 1'b0;
    desc_data = 64'd0;
    fb_valid = 1'b0;
    fb_data = 64'd0;
    plane_ready = 8'hff;
    thru_in = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;
    hresp_seen = 1'b0;
    hreadyout_seen = 1'b1;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (rng_state == 0)
      rng_state = 1;
    trace_from = NEVER;
    trace_to = 0;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    watchdog_ns = 200000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));

    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: run still going after %0d ns", watchdog_ns));
        finish_run();
      end
    join_none

    then_name = "";
    void'($value$plusargs("then=%s", then_name));
    then_seed = seed;
    void'($value$plusargs("then_seed=%d", then_seed));
    if (!(test_name inside {`TESTS}) || !(then_name == "" || then_name inside {`TESTS})) begin
      fail($sformatf("unknown test %s or %s", test_name, then_name));
      finish_run();
    end
    started = 1'b1;
  end

  // each test runs from its own process, which keeps every generated
  // function small enough to compile quickly. +then=NAME runs a second test
  // after the first, from both resets, and +then_seed=N reseeds it.
  `define TEST_PROCESS(NAME, BODY) \
  initial begin \
    wait (started); \
    if (test_name == NAME) begin \
      BODY; \
      test_done(); \
    end \
    if (then_name == NAME) begin \
      restart_for(NAME); \
      BODY; \
      test_done(); \
    end \
  end

  bit started;
  string then_name;
  int unsigned then_seed;
  bit chained;

  `TEST_PROCESS("workload", test_workload())
  `TEST_PROCESS("directed", test_directed())
  `TEST_PROCESS("credit", test_credit())
  `TEST_PROCESS("rate", test_rate())
  `TEST_PROCESS("worst", test_worst())
  `TEST_PROCESS("park", test_park())
  `TEST_PROCESS("ring", test_ring())
  `TEST_PROCESS("drain", test_drain())
  `TEST_PROCESS("reset", test_reset())
  `TEST_PROCESS("crossing", test_crossing())
  `TEST_PROCESS("planes", test_planes())
  `TEST_PROCESS("models", test_models())
  `TEST_PROCESS("credit_one_plane", test_credit_one_plane())
  `TEST_PROCESS("intake_skip", test_intake_skip())
  `TEST_PROCESS("port_held", test_port_held())
  `TEST_PROCESS("line_rate", test_line_rate())
  `TEST_PROCESS("park_waiver", test_park_waiver())
  `TEST_PROCESS("park_no_credit", test_park_no_credit())
  `TEST_PROCESS("drain_parked", test_drain_parked())
  `TEST_PROCESS("command_ahb_reset", test_command_ahb_reset())

  always @(negedge core_clk) begin
    if (!finished && cycle > deadline) begin
      fail($sformatf("cycle watchdog: test still running at cycle %0d", cycle));
      finish_run();
    end
  end

  task automatic test_done();
    if (then_name != "" && !chained) begin
      chained = 1'b1;
      return;
    end
    finish_run();
  endtask

  task automatic restart_for(input string name);
    wait (chained);
    @(negedge ahb_clk);
    core_rst_n = 1'b0;
    ahb_rst_n = 1'b0;
    test_name = name;
    if (then_seed != seed) begin
      seed = then_seed;
      rng_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
      if (rng_state == 0)
        rng_state = 1;
    end
    stop_traffic();
    gen_skip_conn = -1;
    fbgen_mode = 0;
    ack_planes = 8'hff;
    ack_delay = 16;
    ack_same_conn = 1'b0;
    order_conn_on = 1'b0;
    lat_measure = 1'b0;
    fb_low_watch = 1'b0;
    desc_enable = 1'b1;
    desc_q.delete();
    fb_q.delete();
    fb_q_cycle.delete();
    for (int p = 0; p < runtime(8); p++)
      ready_ctl[p] = 1;
    reg_init_credit = RESET_INIT;
    wait_cycles(8);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (thru_checks == 0)
      fail("the through-bus was never checked");
    note($sformatf("%0d descriptors accepted, %0d delivered, %0d lost to core resets, %0d delivered again after a plane failure",
                   n_accepted, n_first_taken, n_voided, n_repeats));
    note($sformatf("%0d feedback events accepted, %0d records compared exactly, %0d loosely, %0d ahb transfers",
                   n_events, n_exact_records, n_loose_records, n_ahb));
    $display("FIGURE thru_latency_cycles %0d", thru_lat_max);
    if (thru_lat_min != 2 || thru_lat_max != 2)
      fail($sformatf("through-bus latency between %0d and %0d cycles, expected exactly 2", thru_lat_min, thru_lat_max));
    if (error_count > 0) begin
      $display("%0d checks failed", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
