module psb_core_pipe #(
  parameter SKID_DEPTH = 4
) (
  input clk,
  input rst,
  input cfg_valid,
  input [15:0] cfg_init_credit,
  input [1:0] cfg_ecn_shift,
  input [19:0] cfg_quiesce,
  input [23:0] plane_state,
  input i_valid,
  input [3:0] i_entry,
  input [54:0] i_desc,
  input [7:0] i_mask,
  input i_macro,
  input [6:0] i_row,
  input i_half,
  input [8:0] i_debit,
  output s_valid,
  output [3:0] s_entry,
  output x_valid,
  output [3:0] x_entry,
  input x_block_base,
  input x_block_if_prev_parked,
  output w_valid,
  output [3:0] w_entry,
  output w_dispatched,
  output w_space_wake,
  output [2:0] w_plane,
  output [63:0] w_word,
  input [7:0] tr_retire,
  input [7:0] disp_free,
  output credit_wake,
  output [8:0] credit_wake_conn,
  output skip,
  input fb_valid,
  input [63:0] fb_data,
  output fb_ready,
  output mark_valid,
  output [2:0] mark_plane,
  output [8:0] mark_tag,
  output [23:0] mark_map,
  output [7:0] loss,
  output [7:0] down_notice,
  input [71:0] tr_tail,
  input [71:0] tr_floor,
  input [7:0] tr_floor_active,
  input cmd_valid,
  input cmd_write,
  input [2:0] cmd_plane,
  input [8:0] cmd_conn,
  input [31:0] cmd_wdata,
  output cmd_done,
  output [31:0] cmd_rdata,
  input [7:0] restore_start,
  output [7:0] restore_done,
  output run,
  output quiescing,
  output core_ready
);

  // startup fill and plane restore
  wire fb_accept;
  wire fb_discard;
  wire init_done;
  wire [7:0] init_en;
  wire [55:0] init_row;
  wire [31:0] init_record;
  wire [7:0] restoring;

  psb_bank_init u_bank_init (
    .clk           (clk),
    .rst           (rst),
    .cfg_valid     (cfg_valid),
    .init_credit   (cfg_init_credit),
    .quiesce       (cfg_quiesce),
    .restore_start (restore_start),
    .restore_done  (restore_done),
    .run           (run),
    .fb_accept     (fb_accept),
    .fb_discard    (fb_discard),
    .core_ready    (core_ready),
    .init_done     (init_done),
    .init_en       (init_en),
    .init_row      (init_row),
    .init_record   (init_record),
    .restoring     (restoring)
  );

  assign quiescing = fb_discard;

  // feedback front and queue
  wire lane_valid;
  wire [2:0] lane_kind;
  wire [2:0] lane_plane;
  wire [8:0] lane_conn;
  wire lane_macro;
  wire lane_shared;
  wire [31:0] lane_data;
  wire result_valid;
  wire [31:0] result;

  psb_feedback u_feedback (
    .clk             (clk),
    .rst             (rst),
    .accept          (fb_accept),
    .discard         (fb_discard),
    .issue_enable    (init_done),
    .fb_valid        (fb_valid),
    .fb_data         (fb_data),
    .fb_ready        (fb_ready),
    .mark_valid      (mark_valid),
    .mark_plane      (mark_plane),
    .mark_tag        (mark_tag),
    .mark_map        (mark_map),
    .loss            (loss),
    .down_notice     (down_notice),
    .tr_tail         (tr_tail),
    .tr_floor        (tr_floor),
    .tr_floor_active (tr_floor_active),
    .insert_valid    (w_dispatched),
    .insert_plane    (w_plane),
    .plane_state     (plane_state),
    .restoring       (restoring),
    .skip            (skip),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_plane       (cmd_plane),
    .cmd_conn        (cmd_conn),
    .cmd_wdata       (cmd_wdata),
    .cmd_done        (cmd_done),
    .cmd_rdata       (cmd_rdata),
    .i_valid         (i_valid),
    .i_macro         (i_macro),
    .i_row           (i_row),
    .lane_valid      (lane_valid),
    .lane_kind       (lane_kind),
    .lane_plane      (lane_plane),
    .lane_conn       (lane_conn),
    .lane_macro      (lane_macro),
    .lane_shared     (lane_shared),
    .lane_data       (lane_data),
    .result_valid    (result_valid),
    .result          (result)
  );

  // selection pipeline
  wire read_valid;
  wire read_macro;
  wire [6:0] read_row;
  wire read_half;
  wire [7:0] lane_read;
  wire [6:0] lane_row;
  wire lane_half;
  wire [223:0] gather;
  wire [255:0] lane_record;
  wire [7:0] debit_en;
  wire debit_macro;
  wire [6:0] debit_row;
  wire debit_half;
  wire [15:0] debit_credit;
  wire [7:0] update_en;
  wire update_macro;
  wire [6:0] update_row;
  wire update_half;
  wire [3:0] update_fields;
  wire [31:0] update_record;

  psb_select #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_select (
    .clk                    (clk),
    .rst                    (rst),
    .ecn_shift              (cfg_ecn_shift),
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
    .lane_valid             (lane_valid),
    .lane_kind              (lane_kind),
    .lane_plane             (lane_plane),
    .lane_conn              (lane_conn),
    .lane_shared            (lane_shared),
    .lane_data              (lane_data),
    .result_valid           (result_valid),
    .result                 (result),
    .read_valid             (read_valid),
    .read_macro             (read_macro),
    .read_row               (read_row),
    .read_half              (read_half),
    .lane_read              (lane_read),
    .lane_row               (lane_row),
    .lane_half              (lane_half),
    .gather                 (gather),
    .lane_record            (lane_record),
    .debit_en               (debit_en),
    .debit_macro            (debit_macro),
    .debit_row              (debit_row),
    .debit_half             (debit_half),
    .debit_credit           (debit_credit),
    .update_en              (update_en),
    .update_macro           (update_macro),
    .update_row             (update_row),
    .update_half            (update_half),
    .update_fields          (update_fields),
    .update_record          (update_record)
  );

  // state banks, two macros per plane
  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_bank
      psb_bank u_bank (
        .clk           (clk),
        .read_valid    (read_valid),
        .read_macro    (read_macro),
        .read_row      (read_row),
        .read_half     (read_half),
        .lane_read     (lane_read[g]),
        .lane_macro    (lane_macro),
        .lane_row      (lane_row),
        .lane_half     (lane_half),
        .gather        (gather[28*g +: 28]),
        .lane_record   (lane_record[32*g +: 32]),
        .debit_en      (debit_en[g]),
        .debit_macro   (debit_macro),
        .debit_row     (debit_row),
        .debit_half    (debit_half),
        .debit_credit  (debit_credit),
        .update_en     (update_en[g]),
        .update_macro  (update_macro),
        .update_row    (update_row),
        .update_half   (update_half),
        .update_fields (update_fields),
        .update_record (update_record),
        .init_en       (init_en[g]),
        .init_row      (init_row[7*g +: 7]),
        .init_record   (init_record)
      );
    end
  endgenerate

endmodule
