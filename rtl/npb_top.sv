// Pleione-NPB top level: command ingress, steering, the four port partitions with
// their slot stores, the return engine, the register ring node and the clocks and
// resets they share.
module npb_top
  import npb_pkg::*;
(
  // Clocks, resets and test
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         div_sync,
  output logic         req_phase,
  input  logic         rst_core_n,
  input  logic         rst_req_n,
  input  logic         rst_ring_n,
  input  logic [3:0]   rst_lnk_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  // Command link
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [95:0]  cmd_data,

  // Return stream
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [511:0] ret_data,
  output logic [5:0]   ret_stream,
  output logic [7:0]   ret_user,
  output logic         ret_first,
  output logic         ret_last,
  output logic [5:0]   ret_start,
  output logic [5:0]   ret_end,
  output logic         ret_error,

  // Link controller 0
  output logic         lc0_req_valid,
  input  logic         lc0_req_ready,
  output logic [127:0] lc0_req_hdr,
  input  logic         lc0_cpl_valid,
  input  logic         lc0_cpl_sop,
  input  logic         lc0_cpl_eop,
  input  logic [95:0]  lc0_cpl_hdr,
  input  logic [255:0] lc0_cpl_data,
  input  logic [3:0]   lc0_cred,
  input  logic         lc0_pw_arrive,
  input  logic [15:0]  lc0_pw_rid,
  input  logic         lc0_pw_commit,
  output logic         lc0_active,
  output logic         lc0_phase,

  // Link controller 1
  output logic         lc1_req_valid,
  input  logic         lc1_req_ready,
  output logic [127:0] lc1_req_hdr,
  input  logic         lc1_cpl_valid,
  input  logic         lc1_cpl_sop,
  input  logic         lc1_cpl_eop,
  input  logic [95:0]  lc1_cpl_hdr,
  input  logic [255:0] lc1_cpl_data,
  input  logic [3:0]   lc1_cred,
  input  logic         lc1_pw_arrive,
  input  logic [15:0]  lc1_pw_rid,
  input  logic         lc1_pw_commit,
  output logic         lc1_active,
  output logic         lc1_phase,

  // Link controller 2
  output logic         lc2_req_valid,
  input  logic         lc2_req_ready,
  output logic [127:0] lc2_req_hdr,
  input  logic         lc2_cpl_valid,
  input  logic         lc2_cpl_sop,
  input  logic         lc2_cpl_eop,
  input  logic [95:0]  lc2_cpl_hdr,
  input  logic [255:0] lc2_cpl_data,
  input  logic [3:0]   lc2_cred,
  input  logic         lc2_pw_arrive,
  input  logic [15:0]  lc2_pw_rid,
  input  logic         lc2_pw_commit,
  output logic         lc2_active,
  output logic         lc2_phase,

  // Link controller 3
  output logic         lc3_req_valid,
  input  logic         lc3_req_ready,
  output logic [127:0] lc3_req_hdr,
  input  logic         lc3_cpl_valid,
  input  logic         lc3_cpl_sop,
  input  logic         lc3_cpl_eop,
  input  logic [95:0]  lc3_cpl_hdr,
  input  logic [255:0] lc3_cpl_data,
  input  logic [3:0]   lc3_cred,
  input  logic         lc3_pw_arrive,
  input  logic [15:0]  lc3_pw_rid,
  input  logic         lc3_pw_commit,
  output logic         lc3_active,
  output logic         lc3_phase,

  // Register ring
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [49:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [49:0]  ring_out_data
);


  logic                                    clk_req;
  logic [1:0]                              phase_count;
  logic                                    req_edge_next;
  logic                                    lnk_hold;
  logic                                    core_rst;

  // Command path
  logic                                    hold_valid;
  logic [CMD_WIDTH-1:0]                    hold_command;
  logic [3:0]                              hold_nreq;
  logic [5:0]                              hold_nslot;
  logic                                    hold_load;
  logic [3:0]                              head_nreq;
  logic [5:0]                              head_nslot;
  logic                                    dispatch;
  logic [PORTS-1:0]                        st_valid;
  logic [63:0]                             st_offset;
  logic [11:0]                             st_len_m1;
  logic [5:0]                              st_stream;
  logic [7:0]                              st_user;
  logic [7:0]                              st_seq;
  logic [2:0]                              st_tc;
  logic                                    st_ro;
  logic                                    st_ido;
  logic                                    st_ns;
  logic [3:0]                              st_nreq;
  logic [5:0]                              st_nslot;
  logic [3:0]                              st_credits;

  // Configuration and status
  logic [PORTS-1:0]                        port_enable;
  logic [PORTS-1:0][7:0]                   port_quota;
  logic [PORTS-1:0][7:0]                   port_nph;
  logic [PORTS-1:0][63:12]                 port_bar;
  logic [PORTS-1:0][15:0]                  port_req_id;
  logic [PORTS-1:0][15:0]                  port_dev_id;
  logic [PORTS-1:0][15:0]                  drop_count;
  logic [PORTS-1:0][15:0]                  err_count;

  // Headroom returns
  logic [PORTS-1:0]                        hr_link_up;
  logic [PORTS-1:0][3:0]                   hr_credit;
  logic [PORTS-1:0]                        hr_tag_free;

  // Tag table and completion buffer
  logic [PORTS-1:0]                        tt_wr_valid;
  logic [PORTS-1:0][7:0]                   tt_wr_tag;
  logic [PORTS-1:0][63:0]                  tt_wr_data;
  logic [PORTS-1:0]                        tt_rd_valid;
  logic [PORTS-1:0][7:0]                   tt_rd_tag;
  logic [PORTS-1:0][63:0]                  tt_rd_data;
  logic [PORTS-1:0]                        cb_even_valid;
  logic [PORTS-1:0][7:0]                   cb_even_row;
  logic [PORTS-1:0][255:0]                 cb_even_data;
  logic [PORTS-1:0]                        cb_odd_valid;
  logic [PORTS-1:0][7:0]                   cb_odd_row;
  logic [PORTS-1:0][255:0]                 cb_odd_data;
  logic [PORTS-1:0]                        read_valid;
  logic [7:0]                              read_row;
  logic [PORTS-1:0][255:0]                 read_even;
  logic [PORTS-1:0][255:0]                 read_odd;

  // Head descriptors and releases
  logic [PORTS-1:0]                        rel_head_valid;
  logic [PORTS-1:0][QUEUE_INDEX_WIDTH-1:0] rel_head_index;
  logic [PORTS-1:0][5:0]                   rel_head_stream;
  logic [PORTS-1:0][7:0]                   rel_head_seq;
  logic [PORTS-1:0][7:0]                   rel_head_user;
  logic [PORTS-1:0][11:0]                  rel_head_offset;
  logic [PORTS-1:0][6:0]                   rel_head_block;
  logic [PORTS-1:0][11:0]                  rel_head_len_m1;
  logic [PORTS-1:0][6:0]                   rel_head_slot;
  logic [PORTS-1:0][1:0]                   rel_slot_ready;
  logic [PORTS-1:0][1:0]                   rel_slot_error;
  logic [PORTS-1:0]                        rel_slot_done;
  logic [PORTS-1:0]                        rel_cmd_done;
  logic [PORTS*5-1:0]                      offset_high_unused;
  logic [3:0]                              scan_in_unused;

  // Clocks and phase
  npb_clk_div4 u_clk_div4 (
    .clk_core    (clk_core),
    .div_sync    (div_sync),
    .scan_en     (scan_en),
    .clk_req     (clk_req),
    .req_phase   (req_phase),
    .phase_count (phase_count)
  );

  // A count of 3 is followed by a clk_req edge.
  assign req_edge_next = (phase_count == 2'd3);

  // Core reset sequence
  npb_reset_ctl u_reset_ctl (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .lnk_hold   (lnk_hold),
    .core_rst   (core_rst)
  );

  // Command ingress
  npb_cmd_ingress u_cmd_ingress (
    .clk_core      (clk_core),
    .clk_req       (clk_req),
    .scan_en       (scan_en),
    .rst_req_n     (rst_req_n),
    .lnk_hold      (lnk_hold),
    .core_rst      (core_rst),
    .req_edge_next (req_edge_next),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .hold_valid    (hold_valid),
    .hold_command  (hold_command),
    .hold_nreq     (hold_nreq),
    .hold_nslot    (hold_nslot),
    .hold_load     (hold_load),
    .head_nreq     (head_nreq),
    .head_nslot    (head_nslot),
    .dispatch      (dispatch)
  );

  // Steering
  npb_steer u_steer (
    .clk_core     (clk_core),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .hold_valid   (hold_valid),
    .hold_command (hold_command),
    .hold_nreq    (hold_nreq),
    .hold_nslot   (hold_nslot),
    .hold_load    (hold_load),
    .head_nreq    (head_nreq),
    .head_nslot   (head_nslot),
    .dispatch     (dispatch),
    .port_enable  (port_enable),
    .port_quota   (port_quota),
    .port_nph     (port_nph),
    .hr_link_up   (hr_link_up),
    .hr_credit    (hr_credit),
    .hr_tag_free  (hr_tag_free),
    .slot_free    (rel_slot_done),
    .cmd_free     (rel_cmd_done),
    .st_valid     (st_valid),
    .st_offset    (st_offset),
    .st_len_m1    (st_len_m1),
    .st_stream    (st_stream),
    .st_user      (st_user),
    .st_seq       (st_seq),
    .st_tc        (st_tc),
    .st_ro        (st_ro),
    .st_ido       (st_ido),
    .st_ns        (st_ns),
    .st_nreq      (st_nreq),
    .st_nslot     (st_nslot),
    .st_credits   (st_credits)
  );

  // Port 0
  npb_port u_port0 (
    .clk_core        (clk_core),
    .div_sync        (div_sync),
    .core_rst        (core_rst),
    .lnk_hold        (lnk_hold),
    .rst_lnk_n       (rst_lnk_n[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .st_valid        (st_valid[0]),
    .st_offset       (st_offset),
    .st_len_m1       (st_len_m1),
    .st_stream       (st_stream),
    .st_user         (st_user),
    .st_seq          (st_seq),
    .st_tc           (st_tc),
    .st_ro           (st_ro),
    .st_ido          (st_ido),
    .st_ns           (st_ns),
    .st_nreq         (st_nreq),
    .st_nslot        (st_nslot),
    .st_credits      (st_credits),
    .tt_wr_valid     (tt_wr_valid[0]),
    .tt_wr_tag       (tt_wr_tag[0]),
    .tt_wr_data      (tt_wr_data[0]),
    .tt_rd_valid     (tt_rd_valid[0]),
    .tt_rd_tag       (tt_rd_tag[0]),
    .tt_rd_data      (tt_rd_data[0]),
    .cb_even_valid   (cb_even_valid[0]),
    .cb_even_row     (cb_even_row[0]),
    .cb_even_data    (cb_even_data[0]),
    .cb_odd_valid    (cb_odd_valid[0]),
    .cb_odd_row      (cb_odd_row[0]),
    .cb_odd_data     (cb_odd_data[0]),
    .rel_head_valid  (rel_head_valid[0]),
    .rel_head_index  (rel_head_index[0]),
    .rel_head_stream (rel_head_stream[0]),
    .rel_head_seq    (rel_head_seq[0]),
    .rel_head_user   (rel_head_user[0]),
    .rel_head_offset (rel_head_offset[0]),
    .rel_head_len_m1 (rel_head_len_m1[0]),
    .rel_head_slot   (rel_head_slot[0]),
    .rel_slot_ready  (rel_slot_ready[0]),
    .rel_slot_error  (rel_slot_error[0]),
    .rel_slot_done   (rel_slot_done[0]),
    .rel_cmd_done    (rel_cmd_done[0]),
    .hr_link_up      (hr_link_up[0]),
    .hr_credit       (hr_credit[0]),
    .hr_tag_free     (hr_tag_free[0]),
    .cfg_enable      (port_enable[0]),
    .cfg_nph         (port_nph[0]),
    .cfg_bar         (port_bar[0]),
    .cfg_req_id      (port_req_id[0]),
    .cfg_dev_id      (port_dev_id[0]),
    .cfg_drop_count  (drop_count[0]),
    .cfg_err_count   (err_count[0]),
    .lc_req_valid    (lc0_req_valid),
    .lc_req_ready    (lc0_req_ready),
    .lc_req_hdr      (lc0_req_hdr),
    .lc_cpl_valid    (lc0_cpl_valid),
    .lc_cpl_sop      (lc0_cpl_sop),
    .lc_cpl_eop      (lc0_cpl_eop),
    .lc_cpl_hdr      (lc0_cpl_hdr),
    .lc_cpl_data     (lc0_cpl_data),
    .lc_cred         (lc0_cred),
    .lc_pw_arrive    (lc0_pw_arrive),
    .lc_pw_rid       (lc0_pw_rid),
    .lc_pw_commit    (lc0_pw_commit),
    .lc_active       (lc0_active),
    .lc_phase        (lc0_phase)
  );

  npb_slot_store #(
    .ODD_PORT (1'b0)
  ) u_slot0 (
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .div_sync      (div_sync),
    .tt_wr_valid   (tt_wr_valid[0]),
    .tt_wr_tag     (tt_wr_tag[0]),
    .tt_wr_data    (tt_wr_data[0]),
    .tt_rd_valid   (tt_rd_valid[0]),
    .tt_rd_tag     (tt_rd_tag[0]),
    .tt_rd_data    (tt_rd_data[0]),
    .cb_even_valid (cb_even_valid[0]),
    .cb_even_row   (cb_even_row[0]),
    .cb_even_data  (cb_even_data[0]),
    .cb_odd_valid  (cb_odd_valid[0]),
    .cb_odd_row    (cb_odd_row[0]),
    .cb_odd_data   (cb_odd_data[0]),
    .read_valid    (read_valid[0]),
    .read_row      (read_row),
    .read_even     (read_even[0]),
    .read_odd      (read_odd[0])
  );

  // Port 1
  npb_port u_port1 (
    .clk_core        (clk_core),
    .div_sync        (div_sync),
    .core_rst        (core_rst),
    .lnk_hold        (lnk_hold),
    .rst_lnk_n       (rst_lnk_n[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .st_valid        (st_valid[1]),
    .st_offset       (st_offset),
    .st_len_m1       (st_len_m1),
    .st_stream       (st_stream),
    .st_user         (st_user),
    .st_seq          (st_seq),
    .st_tc           (st_tc),
    .st_ro           (st_ro),
    .st_ido          (st_ido),
    .st_ns           (st_ns),
    .st_nreq         (st_nreq),
    .st_nslot        (st_nslot),
    .st_credits      (st_credits),
    .tt_wr_valid     (tt_wr_valid[1]),
    .tt_wr_tag       (tt_wr_tag[1]),
    .tt_wr_data      (tt_wr_data[1]),
    .tt_rd_valid     (tt_rd_valid[1]),
    .tt_rd_tag       (tt_rd_tag[1]),
    .tt_rd_data      (tt_rd_data[1]),
    .cb_even_valid   (cb_even_valid[1]),
    .cb_even_row     (cb_even_row[1]),
    .cb_even_data    (cb_even_data[1]),
    .cb_odd_valid    (cb_odd_valid[1]),
    .cb_odd_row      (cb_odd_row[1]),
    .cb_odd_data     (cb_odd_data[1]),
    .rel_head_valid  (rel_head_valid[1]),
    .rel_head_index  (rel_head_index[1]),
    .rel_head_stream (rel_head_stream[1]),
    .rel_head_seq    (rel_head_seq[1]),
    .rel_head_user   (rel_head_user[1]),
    .rel_head_offset (rel_head_offset[1]),
    .rel_head_len_m1 (rel_head_len_m1[1]),
    .rel_head_slot   (rel_head_slot[1]),
    .rel_slot_ready  (rel_slot_ready[1]),
    .rel_slot_error  (rel_slot_error[1]),
    .rel_slot_done   (rel_slot_done[1]),
    .rel_cmd_done    (rel_cmd_done[1]),
    .hr_link_up      (hr_link_up[1]),
    .hr_credit       (hr_credit[1]),
    .hr_tag_free     (hr_tag_free[1]),
    .cfg_enable      (port_enable[1]),
    .cfg_nph         (port_nph[1]),
    .cfg_bar         (port_bar[1]),
    .cfg_req_id      (port_req_id[1]),
    .cfg_dev_id      (port_dev_id[1]),
    .cfg_drop_count  (drop_count[1]),
    .cfg_err_count   (err_count[1]),
    .lc_req_valid    (lc1_req_valid),
    .lc_req_ready    (lc1_req_ready),
    .lc_req_hdr      (lc1_req_hdr),
    .lc_cpl_valid    (lc1_cpl_valid),
    .lc_cpl_sop      (lc1_cpl_sop),
    .lc_cpl_eop      (lc1_cpl_eop),
    .lc_cpl_hdr      (lc1_cpl_hdr),
    .lc_cpl_data     (lc1_cpl_data),
    .lc_cred         (lc1_cred),
    .lc_pw_arrive    (lc1_pw_arrive),
    .lc_pw_rid       (lc1_pw_rid),
    .lc_pw_commit    (lc1_pw_commit),
    .lc_active       (lc1_active),
    .lc_phase        (lc1_phase)
  );

  npb_slot_store #(
    .ODD_PORT (1'b1)
  ) u_slot1 (
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .div_sync      (div_sync),
    .tt_wr_valid   (tt_wr_valid[1]),
    .tt_wr_tag     (tt_wr_tag[1]),
    .tt_wr_data    (tt_wr_data[1]),
    .tt_rd_valid   (tt_rd_valid[1]),
    .tt_rd_tag     (tt_rd_tag[1]),
    .tt_rd_data    (tt_rd_data[1]),
    .cb_even_valid (cb_even_valid[1]),
    .cb_even_row   (cb_even_row[1]),
    .cb_even_data  (cb_even_data[1]),
    .cb_odd_valid  (cb_odd_valid[1]),
    .cb_odd_row    (cb_odd_row[1]),
    .cb_odd_data   (cb_odd_data[1]),
    .read_valid    (read_valid[1]),
    .read_row      (read_row),
    .read_even     (read_even[1]),
    .read_odd      (read_odd[1])
  );

  // Port 2
  npb_port u_port2 (
    .clk_core        (clk_core),
    .div_sync        (div_sync),
    .core_rst        (core_rst),
    .lnk_hold        (lnk_hold),
    .rst_lnk_n       (rst_lnk_n[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .st_valid        (st_valid[2]),
    .st_offset       (st_offset),
    .st_len_m1       (st_len_m1),
    .st_stream       (st_stream),
    .st_user         (st_user),
    .st_seq          (st_seq),
    .st_tc           (st_tc),
    .st_ro           (st_ro),
    .st_ido          (st_ido),
    .st_ns           (st_ns),
    .st_nreq         (st_nreq),
    .st_nslot        (st_nslot),
    .st_credits      (st_credits),
    .tt_wr_valid     (tt_wr_valid[2]),
    .tt_wr_tag       (tt_wr_tag[2]),
    .tt_wr_data      (tt_wr_data[2]),
    .tt_rd_valid     (tt_rd_valid[2]),
    .tt_rd_tag       (tt_rd_tag[2]),
    .tt_rd_data      (tt_rd_data[2]),
    .cb_even_valid   (cb_even_valid[2]),
    .cb_even_row     (cb_even_row[2]),
    .cb_even_data    (cb_even_data[2]),
    .cb_odd_valid    (cb_odd_valid[2]),
    .cb_odd_row      (cb_odd_row[2]),
    .cb_odd_data     (cb_odd_data[2]),
    .rel_head_valid  (rel_head_valid[2]),
    .rel_head_index  (rel_head_index[2]),
    .rel_head_stream (rel_head_stream[2]),
    .rel_head_seq    (rel_head_seq[2]),
    .rel_head_user   (rel_head_user[2]),
    .rel_head_offset (rel_head_offset[2]),
    .rel_head_len_m1 (rel_head_len_m1[2]),
    .rel_head_slot   (rel_head_slot[2]),
    .rel_slot_ready  (rel_slot_ready[2]),
    .rel_slot_error  (rel_slot_error[2]),
    .rel_slot_done   (rel_slot_done[2]),
    .rel_cmd_done    (rel_cmd_done[2]),
    .hr_link_up      (hr_link_up[2]),
    .hr_credit       (hr_credit[2]),
    .hr_tag_free     (hr_tag_free[2]),
    .cfg_enable      (port_enable[2]),
    .cfg_nph         (port_nph[2]),
    .cfg_bar         (port_bar[2]),
    .cfg_req_id      (port_req_id[2]),
    .cfg_dev_id      (port_dev_id[2]),
    .cfg_drop_count  (drop_count[2]),
    .cfg_err_count   (err_count[2]),
    .lc_req_valid    (lc2_req_valid),
    .lc_req_ready    (lc2_req_ready),
    .lc_req_hdr      (lc2_req_hdr),
    .lc_cpl_valid    (lc2_cpl_valid),
    .lc_cpl_sop      (lc2_cpl_sop),
    .lc_cpl_eop      (lc2_cpl_eop),
    .lc_cpl_hdr      (lc2_cpl_hdr),
    .lc_cpl_data     (lc2_cpl_data),
    .lc_cred         (lc2_cred),
    .lc_pw_arrive    (lc2_pw_arrive),
    .lc_pw_rid       (lc2_pw_rid),
    .lc_pw_commit    (lc2_pw_commit),
    .lc_active       (lc2_active),
    .lc_phase        (lc2_phase)
  );

  npb_slot_store #(
    .ODD_PORT (1'b0)
  ) u_slot2 (
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .div_sync      (div_sync),
    .tt_wr_valid   (tt_wr_valid[2]),
    .tt_wr_tag     (tt_wr_tag[2]),
    .tt_wr_data    (tt_wr_data[2]),
    .tt_rd_valid   (tt_rd_valid[2]),
    .tt_rd_tag     (tt_rd_tag[2]),
    .tt_rd_data    (tt_rd_data[2]),
    .cb_even_valid (cb_even_valid[2]),
    .cb_even_row   (cb_even_row[2]),
    .cb_even_data  (cb_even_data[2]),
    .cb_odd_valid  (cb_odd_valid[2]),
    .cb_odd_row    (cb_odd_row[2]),
    .cb_odd_data   (cb_odd_data[2]),
    .read_valid    (read_valid[2]),
    .read_row      (read_row),
    .read_even     (read_even[2]),
    .read_odd      (read_odd[2])
  );

  // Port 3
  npb_port u_port3 (
    .clk_core        (clk_core),
    .div_sync        (div_sync),
    .core_rst        (core_rst),
    .lnk_hold        (lnk_hold),
    .rst_lnk_n       (rst_lnk_n[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10]),
    .st_valid        (st_valid[3]),
    .st_offset       (st_offset),
    .st_len_m1       (st_len_m1),
    .st_stream       (st_stream),
    .st_user         (st_user),
    .st_seq          (st_seq),
    .st_tc           (st_tc),
    .st_ro           (st_ro),
    .st_ido          (st_ido),
    .st_ns           (st_ns),
    .st_nreq         (st_nreq),
    .st_nslot        (st_nslot),
    .st_credits      (st_credits),
    .tt_wr_valid     (tt_wr_valid[3]),
    .tt_wr_tag       (tt_wr_tag[3]),
    .tt_wr_data      (tt_wr_data[3]),
    .tt_rd_valid     (tt_rd_valid[3]),
    .tt_rd_tag       (tt_rd_tag[3]),
    .tt_rd_data      (tt_rd_data[3]),
    .cb_even_valid   (cb_even_valid[3]),
    .cb_even_row     (cb_even_row[3]),
    .cb_even_data    (cb_even_data[3]),
    .cb_odd_valid    (cb_odd_valid[3]),
    .cb_odd_row      (cb_odd_row[3]),
    .cb_odd_data     (cb_odd_data[3]),
    .rel_head_valid  (rel_head_valid[3]),
    .rel_head_index  (rel_head_index[3]),
    .rel_head_stream (rel_head_stream[3]),
    .rel_head_seq    (rel_head_seq[3]),
    .rel_head_user   (rel_head_user[3]),
    .rel_head_offset (rel_head_offset[3]),
    .rel_head_len_m1 (rel_head_len_m1[3]),
    .rel_head_slot   (rel_head_slot[3]),
    .rel_slot_ready  (rel_slot_ready[3]),
    .rel_slot_error  (rel_slot_error[3]),
    .rel_slot_done   (rel_slot_done[3]),
    .rel_cmd_done    (rel_cmd_done[3]),
    .hr_link_up      (hr_link_up[3]),
    .hr_credit       (hr_credit[3]),
    .hr_tag_free     (hr_tag_free[3]),
    .cfg_enable      (port_enable[3]),
    .cfg_nph         (port_nph[3]),
    .cfg_bar         (port_bar[3]),
    .cfg_req_id      (port_req_id[3]),
    .cfg_dev_id      (port_dev_id[3]),
    .cfg_drop_count  (drop_count[3]),
    .cfg_err_count   (err_count[3]),
    .lc_req_valid    (lc3_req_valid),
    .lc_req_ready    (lc3_req_ready),
    .lc_req_hdr      (lc3_req_hdr),
    .lc_cpl_valid    (lc3_cpl_valid),
    .lc_cpl_sop      (lc3_cpl_sop),
    .lc_cpl_eop      (lc3_cpl_eop),
    .lc_cpl_hdr      (lc3_cpl_hdr),
    .lc_cpl_data     (lc3_cpl_data),
    .lc_cred         (lc3_cred),
    .lc_pw_arrive    (lc3_pw_arrive),
    .lc_pw_rid       (lc3_pw_rid),
    .lc_pw_commit    (lc3_pw_commit),
    .lc_active       (lc3_active),
    .lc_phase        (lc3_phase)
  );

  npb_slot_store #(
    .ODD_PORT (1'b1)
  ) u_slot3 (
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .div_sync      (div_sync),
    .tt_wr_valid   (tt_wr_valid[3]),
    .tt_wr_tag     (tt_wr_tag[3]),
    .tt_wr_data    (tt_wr_data[3]),
    .tt_rd_valid   (tt_rd_valid[3]),
    .tt_rd_tag     (tt_rd_tag[3]),
    .tt_rd_data    (tt_rd_data[3]),
    .cb_even_valid (cb_even_valid[3]),
    .cb_even_row   (cb_even_row[3]),
    .cb_even_data  (cb_even_data[3]),
    .cb_odd_valid  (cb_odd_valid[3]),
    .cb_odd_row    (cb_odd_row[3]),
    .cb_odd_data   (cb_odd_data[3]),
    .read_valid    (read_valid[3]),
    .read_row      (read_row),
    .read_even     (read_even[3]),
    .read_odd      (read_odd[3])
  );

  // Return engine
  // It needs the head offset only below the 128-byte slot, the rest is the
  // partition's.
  for (genvar k = 0; k < PORTS; k++) begin : g_head_offset
    assign rel_head_block[k] = rel_head_offset[k][6:0];
    assign offset_high_unused[k*5 +: 5] = rel_head_offset[k][11:7];
  end

  npb_return u_return (
    .clk_core        (clk_core),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .div_sync        (div_sync),
    .rel_head_valid  (rel_head_valid),
    .rel_head_index  (rel_head_index),
    .rel_head_stream (rel_head_stream),
    .rel_head_seq    (rel_head_seq),
    .rel_head_user   (rel_head_user),
    .rel_head_offset (rel_head_block),
    .rel_head_len_m1 (rel_head_len_m1),
    .rel_head_slot   (rel_head_slot),
    .rel_slot_ready  (rel_slot_ready),
    .rel_slot_error  (rel_slot_error),
    .rel_slot_done   (rel_slot_done),
    .rel_cmd_done    (rel_cmd_done),
    .read_valid      (read_valid),
    .read_row        (read_row),
    .read_even       (read_even),
    .read_odd        (read_odd),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_data        (ret_data),
    .ret_stream      (ret_stream),
    .ret_user        (ret_user),
    .ret_first       (ret_first),
    .ret_last        (ret_last),
    .ret_start       (ret_start),
    .ret_end         (ret_end),
    .ret_error       (ret_error)
  );

  // Register ring
  npb_ring_node u_ring_node (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rst_ring_n     (rst_ring_n),
    .core_rst       (core_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .port_enable    (port_enable),
    .port_quota     (port_quota),
    .port_nph       (port_nph),
    .port_bar       (port_bar),
    .port_req_id    (port_req_id),
    .port_dev_id    (port_dev_id),
    .drop_count     (drop_count),
    .err_count      (err_count)
  );

  // Scan chains 0 to 3 belong to the top and are stitched after synthesis.
  assign scan_out[3:0] = 4'd0;
  assign scan_in_unused = scan_in[3:0];

endmodule

