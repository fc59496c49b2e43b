module torugart_psb #(
  parameter SKID_DEPTH = 4
) (
  input          core_clk,
  input          core_rst_n,
  input          ahb_clk,
  input          ahb_rst_n,

  input          desc_valid,
  input  [63:0]  desc_data,
  output         desc_ready,

  input          fb_valid,
  input  [63:0]  fb_data,
  output         fb_ready,

  output         plane0_valid,
  output [63:0]  plane0_data,
  input          plane0_ready,
  output         plane1_valid,
  output [63:0]  plane1_data,
  input          plane1_ready,
  output         plane2_valid,
  output [63:0]  plane2_data,
  input          plane2_ready,
  output         plane3_valid,
  output [63:0]  plane3_data,
  input          plane3_ready,
  output         plane4_valid,
  output [63:0]  plane4_data,
  input          plane4_ready,
  output         plane5_valid,
  output [63:0]  plane5_data,
  input          plane5_ready,
  output         plane6_valid,
  output [63:0]  plane6_data,
  input          plane6_ready,
  output         plane7_valid,
  output [63:0]  plane7_data,
  input          plane7_ready,

  input  [575:0] thru_in,
  output [575:0] thru_out,

  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output [31:0]  ahb_hrdata,
  output         ahb_hreadyout,
  output         ahb_hresp,

  // scan_en and scan_in are used by the chains stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input          scan_en,
  input  [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input          test_mode,
  output [15:0]  scan_out
);

  // resets
  wire core_rst;
  wire ahb_rst;

  psb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  psb_reset_sync u_ahb_reset (
    .clk       (ahb_clk),
    .rst_n_pin (ahb_rst_n),
    .test_mode (test_mode),
    .rst       (ahb_rst)
  );

  assign scan_out = 16'd0;

  // through-bus
  wire [575:0] thru_mid;

  psb_thru_station u_thru_west (
    .clk (core_clk),
    .d   (thru_in),
    .q   (thru_mid)
  );

  psb_thru_station u_thru_east (
    .clk (core_clk),
    .d   (thru_mid),
    .q   (thru_out)
  );

  // ahb slave and register file
  wire [15:0] ahb_init_credit;
  wire [7:0]  ahb_suspect_th;
  wire [7:0]  ahb_drain_th;
  wire [4:0]  ahb_window_log2;
  wire [1:0]  ahb_ecn_shift;
  wire [19:0] ahb_quiesce;
  wire        ahb_cfg_write;
  wire        ahb_cmd_start;
  wire        ahb_cmd_record;
  wire        ahb_cmd_op;
  wire [2:0]  ahb_cmd_plane;
  wire [8:0]  ahb_cmd_conn;
  wire [31:0] ahb_cmd_wdata;
  wire        ahb_cmd_busy;
  wire        ahb_cmd_read_done;
  wire [31:0] ahb_cmd_rdata;
  wire [23:0] ahb_plane_state;
  wire        ahb_core_ready;
  wire        ahb_quiescing;

  psb_ahb u_ahb (
    .clk           (ahb_clk),
    .rst           (ahb_rst),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hrdata        (ahb_hrdata),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .init_credit   (ahb_init_credit),
    .suspect_th    (ahb_suspect_th),
    .drain_th      (ahb_drain_th),
    .window_log2   (ahb_window_log2),
    .ecn_shift     (ahb_ecn_shift),
    .quiesce       (ahb_quiesce),
    .cfg_write     (ahb_cfg_write),
    .cmd_start     (ahb_cmd_start),
    .cmd_record    (ahb_cmd_record),
    .cmd_op        (ahb_cmd_op),
    .cmd_plane     (ahb_cmd_plane),
    .cmd_conn      (ahb_cmd_conn),
    .cmd_wdata     (ahb_cmd_wdata),
    .cmd_busy      (ahb_cmd_busy),
    .cmd_read_done (ahb_cmd_read_done),
    .cmd_rdata     (ahb_cmd_rdata),
    .plane_state   (ahb_plane_state),
    .core_ready    (ahb_core_ready),
    .quiescing     (ahb_quiescing)
  );

  // clock crossing
  wire        cfg_valid;
  wire [15:0] cfg_init_credit;
  wire [7:0]  cfg_suspect_th;
  wire [7:0]  cfg_drain_th;
  wire [4:0]  cfg_window_log2;
  wire [1:0]  cfg_ecn_shift;
  wire [19:0] cfg_quiesce;
  wire [7:0]  cmd_up;
  wire [7:0]  cmd_drain;
  wire        cmd_valid;
  wire        cmd_write;
  wire [2:0]  cmd_plane;
  wire [8:0]  cmd_conn;
  wire [31:0] cmd_wdata;
  wire        cmd_done;
  wire [31:0] cmd_rdata;
  wire [23:0] plane_state;
  wire        core_ready;
  wire        quiescing;

  psb_cdc u_cdc (
    .ahb_clk           (ahb_clk),
    .ahb_rst           (ahb_rst),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .ahb_init_credit   (ahb_init_credit),
    .ahb_suspect_th    (ahb_suspect_th),
    .ahb_drain_th      (ahb_drain_th),
    .ahb_window_log2   (ahb_window_log2),
    .ahb_ecn_shift     (ahb_ecn_shift),
    .ahb_quiesce       (ahb_quiesce),
    .ahb_cfg_write     (ahb_cfg_write),
    .ahb_cmd_start     (ahb_cmd_start),
    .ahb_cmd_record    (ahb_cmd_record),
    .ahb_cmd_op        (ahb_cmd_op),
    .ahb_cmd_plane     (ahb_cmd_plane),
    .ahb_cmd_conn      (ahb_cmd_conn),
    .ahb_cmd_wdata     (ahb_cmd_wdata),
    .ahb_cmd_busy      (ahb_cmd_busy),
    .ahb_cmd_read_done (ahb_cmd_read_done),
    .ahb_cmd_rdata     (ahb_cmd_rdata),
    .ahb_plane_state   (ahb_plane_state),
    .ahb_core_ready    (ahb_core_ready),
    .ahb_quiescing     (ahb_quiescing),
    .cfg_valid         (cfg_valid),
    .cfg_init_credit   (cfg_init_credit),
    .cfg_suspect_th    (cfg_suspect_th),
    .cfg_drain_th      (cfg_drain_th),
    .cfg_window_log2   (cfg_window_log2),
    .cfg_ecn_shift     (cfg_ecn_shift),
    .cfg_quiesce       (cfg_quiesce),
    .cmd_up            (cmd_up),
    .cmd_drain         (cmd_drain),
    .cmd_valid         (cmd_valid),
    .cmd_write         (cmd_write),
    .cmd_plane         (cmd_plane),
    .cmd_conn          (cmd_conn),
    .cmd_wdata         (cmd_wdata),
    .cmd_done          (cmd_done),
    .cmd_rdata         (cmd_rdata),
    .plane_state       (plane_state),
    .core_ready        (core_ready),
    .quiescing         (quiescing)
  );

  // intake
  wire         run;
  wire         skip;
  wire [7:0]   rq_valid;
  wire [439:0] rq_word;
  wire [7:0]   rq_mask_en;
  wire [7:0]   rq_grant;
  wire [7:0]   plane_up;
  wire         credit_wake;
  wire [8:0]   credit_wake_conn;
  wire [7:0]   tr_retire;
  wire [7:0]   disp_free;
  wire         space_wake = (|tr_retire) | (|disp_free);
  wire         i_valid;
  wire [3:0]   i_entry;
  wire [54:0]  i_desc;
  wire [7:0]   i_mask;
  wire         i_macro;
  wire [6:0]   i_row;
  wire         i_half;
  wire [8:0]   i_debit;
  wire         s_valid;
  wire [3:0]   s_entry;
  wire         x_valid;
  wire [3:0]   x_entry;
  wire         x_block_base;
  wire         x_block_if_prev_parked;
  wire         w_valid;
  wire [3:0]   w_entry;
  wire         w_dispatched;
  wire         w_space_wake;
  wire [2:0]   w_plane;
  wire [63:0]  w_word;

  psb_intake u_intake (
    .clk                    (core_clk),
    .rst                    (core_rst),
    .run                    (run),
    .desc_valid             (desc_valid),
    .desc_data              (desc_data),
    .desc_ready             (desc_ready),
    .skip                   (skip),
    .rq_valid               (rq_valid),
    .rq_word                (rq_word),
    .rq_mask_en             (rq_mask_en),
    .rq_grant               (rq_grant),
    .plane_up               (plane_up),
    .credit_wake            (credit_wake),
    .credit_wake_conn       (credit_wake_conn),
    .space_wake             (space_wake),
    .i_valid                (i_valid),
    .i_entry                (i_entry),
    .i_desc                 (i_desc),
    .i_mask                 (i_mask),
    .i_macro                (i_macro),
    .i_row                  (i_row),
    .i_half                 (i_half),
    .i_debit                (i_debit),
    .s_valid                (s_valid),
    .s_entry                (s_entry),
    .x_valid                (x_valid),
    .x_entry                (x_entry),
    .x_block_base           (x_block_base),
    .x_block_if_prev_parked (x_block_if_prev_parked),
    .w_valid                (w_valid),
    .w_entry                (w_entry),
    .w_dispatched           (w_dispatched),
    .w_space_wake           (w_space_wake)
  );

  // selection, feedback and state banks
  wire         mark_valid;
  wire [2:0]   mark_plane;
  wire [8:0]   mark_tag;
  wire [23:0]  mark_map;
  wire [7:0]   loss;
  wire [7:0]   down_notice;
  wire [71:0]  tr_tail;
  wire [71:0]  tr_floor;
  wire [7:0]   tr_floor_active;
  wire [7:0]   tr_empty;
  wire [7:0]   restore_start;
  wire [7:0]   restore_done;
  wire [7:0]   drain_start;

  psb_core_pipe #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_pipe (
    .clk                    (core_clk),
    .rst                    (core_rst),
    .cfg_valid              (cfg_valid),
    .cfg_init_credit        (cfg_init_credit),
    .cfg_ecn_shift          (cfg_ecn_shift),
    .cfg_quiesce            (cfg_quiesce),
    .plane_state            (plane_state),
    .i_valid                (i_valid),
    .i_entry                (i_entry),
    .i_desc                 (i_desc),
    .i_mask                 (i_mask),
    .i_macro                (i_macro),
    .i_row                  (i_row),
    .i_half                 (i_half),
    .i_debit                (i_debit),
    .s_valid                (s_valid),
    .s_entry                (s_entry),
    .x_valid                (x_valid),
    .x_entry                (x_entry),
    .x_block_base           (x_block_base),
    .x_block_if_prev_parked (x_block_if_prev_parked),
    .w_valid                (w_valid),
    .w_entry                (w_entry),
    .w_dispatched           (w_dispatched),
    .w_space_wake           (w_space_wake),
    .w_plane                (w_plane),
    .w_word                 (w_word),
    .tr_retire              (tr_retire),
    .disp_free              (disp_free),
    .credit_wake            (credit_wake),
    .credit_wake_conn       (credit_wake_conn),
    .skip                   (skip),
    .fb_valid               (fb_valid),
    .fb_data                (fb_data),
    .fb_ready               (fb_ready),
    .mark_valid             (mark_valid),
    .mark_plane             (mark_plane),
    .mark_tag               (mark_tag),
    .mark_map               (mark_map),
    .loss                   (loss),
    .down_notice            (down_notice),
    .tr_tail                (tr_tail),
    .tr_floor               (tr_floor),
    .tr_floor_active        (tr_floor_active),
    .cmd_valid              (cmd_valid),
    .cmd_write              (cmd_write),
    .cmd_plane              (cmd_plane),
    .cmd_conn               (cmd_conn),
    .cmd_wdata              (cmd_wdata),
    .cmd_done               (cmd_done),
    .cmd_rdata              (cmd_rdata),
    .restore_start          (restore_start),
    .restore_done           (restore_done),
    .run                    (run),
    .quiescing              (quiescing),
    .core_ready             (core_ready)
  );

  // plane health
  psb_health u_health (
    .clk           (core_clk),
    .rst           (core_rst),
    .suspect_th    (cfg_suspect_th),
    .drain_th      (cfg_drain_th),
    .window_log2   (cfg_window_log2),
    .loss          (loss),
    .down_notice   (down_notice),
    .cmd_up        (cmd_up),
    .cmd_drain     (cmd_drain),
    .tr_empty      (tr_empty),
    .restore_done  (restore_done),
    .state         (plane_state),
    .drain_start   (drain_start),
    .restore_start (restore_start),
    .plane_up      (plane_up)
  );

  // trackers and plane ports
  wire [7:0]   port_valid;
  wire [511:0] port_data;
  wire [7:0]   port_ready;

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : u_plane
      localparam [2:0] INDEX = p;
      wire insert = w_valid & w_dispatched & (w_plane == INDEX);
      /* verilator lint_off UNUSEDSIGNAL */
      wire [8:0] count;
      /* verilator lint_on UNUSEDSIGNAL */

      psb_tracker #(
        .PLANE (p)
      ) u_tracker (
        .clk           (core_clk),
        .rst           (core_rst),
        .state         (plane_state[3*p+2:3*p]),
        .drain_start   (drain_start[p]),
        .restore_start (restore_start[p]),
        .insert        (insert),
        .word          (w_word),
        .mark_valid    (mark_valid & (mark_plane == INDEX)),
        .mark_tag      (mark_tag),
        .mark_map      (mark_map),
        .rq_valid      (rq_valid[p]),
        .rq_word       (rq_word[55*p+54:55*p]),
        .rq_mask_en    (rq_mask_en[p]),
        .rq_grant      (rq_grant[p]),
        .retire        (tr_retire[p]),
        .empty         (tr_empty[p]),
        .tail          (tr_tail[9*p+8:9*p]),
        .floor         (tr_floor[9*p+8:9*p]),
        .floor_active  (tr_floor_active[p]),
        .count_out     (count)
      );

      psb_dispatch #(
        .SKID_DEPTH (SKID_DEPTH)
      ) u_dispatch (
        .clk         (core_clk),
        .rst         (core_rst),
        .state       (plane_state[3*p+2:3*p]),
        .drain_start (drain_start[p]),
        .insert      (insert),
        .word        (w_word),
        .port_valid  (port_valid[p]),
        .port_data   (port_data[64*p+63:64*p]),
        .port_ready  (port_ready[p]),
        .free        (disp_free[p])
      );
    end
  endgenerate

  assign port_ready = {plane7_ready, plane6_ready, plane5_ready, plane4_ready, plane3_ready, plane2_ready, plane1_ready, plane0_ready};

  assign plane0_valid = port_valid[0];
  assign plane1_valid = port_valid[1];
  assign plane2_valid = port_valid[2];
  assign plane3_valid = port_valid[3];
  assign plane4_valid = port_valid[4];
  assign plane5_valid = port_valid[5];
  assign plane6_valid = port_valid[6];
  assign plane7_valid = port_valid[7];

  assign plane0_data = port_data[63:0];
  assign plane1_data = port_data[127:64];
  assign plane2_data = port_data[191:128];
  assign plane3_data = port_data[255:192];
  assign plane4_data = port_data[319:256];
  assign plane5_data = port_data[383:320];
  assign plane6_data = port_data[447:384];
  assign plane7_data = port_data[511:448];

endmodule
