// The port partition is the link side of one PCIe root port. Commands steered to the
// port wait in the request queue, are split into 512-byte read requests on clk_lnk and
// return their completions into the top's buffer SRAMs through the cb_ write registers.
// The ordering unit turns request ends into slot state for the return engine, and the
// credit unit returns NP header credits and tags to steering. Everything on the north
// edge is registered on clk_core, and everything on the link ports on clk_lnk.
module npb_port #(
  parameter int REQ_QUEUE_DEPTH = npb_pkg::REQ_QUEUE_DEPTH
) (
  // clocks, resets and scan
  input  logic         clk_core,
  input  logic         div_sync,
  input  logic         core_rst,
  input  logic         lnk_hold,
  input  logic         rst_lnk_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  // dispatch
  input  logic         st_valid,
  input  logic [63:0]  st_offset,
  input  logic [11:0]  st_len_m1,
  input  logic [5:0]   st_stream,
  input  logic [7:0]   st_user,
  input  logic [7:0]   st_seq,
  input  logic [2:0]   st_tc,
  input  logic         st_ro,
  input  logic         st_ido,
  input  logic         st_ns,
  input  logic [3:0]   st_nreq,
  input  logic [5:0]   st_nslot,
  input  logic [3:0]   st_credits,
  // tag table
  output logic         tt_wr_valid,
  output logic [7:0]   tt_wr_tag,
  output logic [63:0]  tt_wr_data,
  output logic         tt_rd_valid,
  output logic [7:0]   tt_rd_tag,
  input  logic [63:0]  tt_rd_data,
  // completion buffer
  output logic         cb_even_valid,
  output logic [7:0]   cb_even_row,
  output logic [255:0] cb_even_data,
  output logic         cb_odd_valid,
  output logic [7:0]   cb_odd_row,
  output logic [255:0] cb_odd_data,
  // head command and release
  output logic         rel_head_valid,
  output logic [3:0]   rel_head_index,
  output logic [5:0]   rel_head_stream,
  output logic [7:0]   rel_head_seq,
  output logic [7:0]   rel_head_user,
  output logic [11:0]  rel_head_offset,
  output logic [11:0]  rel_head_len_m1,
  output logic [6:0]   rel_head_slot,
  output logic [1:0]   rel_slot_ready,
  output logic [1:0]   rel_slot_error,
  input  logic         rel_slot_done,
  input  logic         rel_cmd_done,
  // headroom returns
  output logic         hr_link_up,
  output logic [3:0]   hr_credit,
  output logic         hr_tag_free,
  // configuration and status
  input  logic         cfg_enable,
  input  logic [7:0]   cfg_nph,
  input  logic [63:12] cfg_bar,
  input  logic [15:0]  cfg_req_id,
  input  logic [15:0]  cfg_dev_id,
  output logic [15:0]  cfg_drop_count,
  output logic [15:0]  cfg_err_count,
  // link controller
  output logic         lc_req_valid,
  input  logic         lc_req_ready,
  output logic [127:0] lc_req_hdr,
  input  logic         lc_cpl_valid,
  input  logic         lc_cpl_sop,
  input  logic         lc_cpl_eop,
  input  logic [95:0]  lc_cpl_hdr,
  input  logic [255:0] lc_cpl_data,
  input  logic [3:0]   lc_cred,
  input  logic         lc_pw_arrive,
  input  logic [15:0]  lc_pw_rid,
  input  logic         lc_pw_commit,
  output logic         lc_active,
  output logic         lc_phase
);

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // Completion header fields that are not checked, and the unused tag table bits
  logic unused_inputs;

  assign unused_inputs = ^{test_mode, scan_in, tt_rd_data[63:40], lc_cpl_hdr[31], lc_cpl_hdr[29:19], lc_cpl_hdr[17:14],
                           lc_cpl_hdr[12:10], lc_cpl_hdr[63:48], lc_cpl_hdr[44], lc_cpl_hdr[71],
                           lc_cpl_hdr[95:80]};

  // Clocks
  logic clk_lnk;
  logic lnk_phase;

  npb_clk_div2 u_clk_div2 (
    .clk_core (clk_core),
    .div_sync (div_sync),
    .scan_en  (scan_en),
    .clk_lnk  (clk_lnk),
    .phase    (lnk_phase)
  );

  assign lc_phase = lnk_phase;

  // Core reset and configuration registers
  logic         core_reset;
  logic         enable;
  logic [7:0]   nph;
  logic [63:12] bar;
  logic [15:0]  req_id;
  logic [15:0]  dev_id;

  always_ff @(posedge clk_core) begin
    core_reset <= core_rst;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      enable <= 1'b0;
    end else begin
      enable <= cfg_enable;
    end
    nph <= cfg_nph;
    bar <= cfg_bar;
    req_id <= cfg_req_id;
    dev_id <= cfg_dev_id;
  end

  // Link reset
  logic link_active;
  logic link_reset;
  logic link_stop;
  logic link_down;
  logic request_stop;

  npb_link_reset u_link_reset (
    .clk_lnk     (clk_lnk),
    .rst_lnk_n   (rst_lnk_n),
    .lnk_hold    (lnk_hold),
    .enable      (enable),
    .link_active (link_active),
    .link_reset  (link_reset),
    .link_stop   (link_stop)
  );

  assign lc_active = link_active;
  assign link_down = ~hr_link_up;

  // lc_req_valid falls with lc_active, one edge before the rest of the link logic
  assign request_stop = link_reset | link_stop;

  // Link input registers
  logic         cpl_valid;
  logic         cpl_sop;
  logic         cpl_eop;
  logic         cpl_has_data;
  logic [9:0]   cpl_length;
  logic         cpl_ro;
  logic         cpl_ido;
  logic [2:0]   cpl_status;
  logic [11:0]  cpl_byte_count;
  logic [7:0]   cpl_tag;
  logic [6:0]   cpl_lower_address;
  logic [255:0] cpl_data;
  logic [3:0]   cred;
  logic         pw_arrive;
  logic [15:0]  pw_rid;
  logic         pw_commit;

  always_ff @(posedge clk_lnk) begin
    if (link_reset) begin
      cpl_valid <= 1'b0;
      cred <= '0;
      pw_arrive <= 1'b0;
      pw_commit <= 1'b0;
    end else begin
      cpl_valid <= lc_cpl_valid;
      cred <= lc_cred;
      pw_arrive <= lc_pw_arrive;
      pw_commit <= lc_pw_commit;
    end
    cpl_sop <= lc_cpl_sop;
    cpl_eop <= lc_cpl_eop;
    cpl_has_data <= lc_cpl_hdr[30];
    cpl_length <= lc_cpl_hdr[9:0];
    cpl_ro <= lc_cpl_hdr[13];
    cpl_ido <= lc_cpl_hdr[18];
    cpl_status <= lc_cpl_hdr[47:45];
    cpl_byte_count <= lc_cpl_hdr[43:32];
    cpl_tag <= lc_cpl_hdr[79:72];
    cpl_lower_address <= lc_cpl_hdr[70:64];
    cpl_data <= lc_cpl_data;
    pw_rid <= lc_pw_rid;
  end

  // Request queue
  logic        dispatch;
  logic [5:0]  dispatch_nslot;
  logic        take_pulse;
  logic        offer_valid;
  logic [63:0] offer_offset;
  logic [8:0]  offer_last;
  logic [3:0]  offer_nreq;
  logic [3:0]  offer_credits;
  logic [3:0]  offer_debt;
  logic [2:0]  offer_tc;
  logic        offer_ro;
  logic        offer_ido;
  logic        offer_ns;
  logic [6:0]  offer_slot;

  npb_req_queue #(
    .DEPTH (REQ_QUEUE_DEPTH)
  ) u_req_queue (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .lnk_phase       (lnk_phase),
    .link_down       (link_down),
    .st_valid        (st_valid),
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
    .dispatch        (dispatch),
    .dispatch_nslot  (dispatch_nslot),
    .take            (take_pulse),
    .offer_valid     (offer_valid),
    .offer_offset    (offer_offset),
    .offer_last      (offer_last),
    .offer_nreq      (offer_nreq),
    .offer_credits   (offer_credits),
    .offer_debt      (offer_debt),
    .offer_tc        (offer_tc),
    .offer_ro        (offer_ro),
    .offer_ido       (offer_ido),
    .offer_ns        (offer_ns),
    .offer_slot      (offer_slot),
    .rel_cmd_done    (rel_cmd_done),
    .rel_head_valid  (rel_head_valid),
    .rel_head_index  (rel_head_index),
    .rel_head_stream (rel_head_stream),
    .rel_head_seq    (rel_head_seq),
    .rel_head_user   (rel_head_user),
    .rel_head_offset (rel_head_offset),
    .rel_head_len_m1 (rel_head_len_m1),
    .rel_head_slot   (rel_head_slot)
  );

  // Splitter, tags and request header
  logic        take;
  logic        issue;
  logic [3:0]  remaining;
  logic        credit_ok;
  logic        tag_ready;
  logic [7:0]  alloc_tag;
  logic        space;
  logic        sent;
  logic [63:9] block;
  logic [8:0]  start;
  logic [8:0]  last;
  logic [2:0]  tc;
  logic        ro;
  logic        ido;
  logic        ns;

  npb_splitter u_splitter (
    .clk_core      (clk_core),
    .clk_lnk       (clk_lnk),
    .core_reset    (core_reset),
    .link_reset    (link_reset),
    .lnk_phase     (lnk_phase),
    .scan_en       (scan_en),
    .offer_valid   (offer_valid),
    .offer_offset  (offer_offset),
    .bar           (bar),
    .offer_last    (offer_last),
    .offer_nreq    (offer_nreq),
    .offer_tc      (offer_tc),
    .offer_ro      (offer_ro),
    .offer_ido     (offer_ido),
    .offer_ns      (offer_ns),
    .offer_slot    (offer_slot),
    .take_pulse    (take_pulse),
    .take          (take),
    .issue         (issue),
    .remaining     (remaining),
    .credit_ok     (credit_ok),
    .tag_ready     (tag_ready),
    .tag           (alloc_tag),
    .space         (space),
    .block         (block),
    .start         (start),
    .last          (last),
    .tc            (tc),
    .ro            (ro),
    .ido           (ido),
    .ns            (ns),
    .tt_wr_valid   (tt_wr_valid),
    .tt_wr_tag     (tt_wr_tag),
    .tt_wr_data    (tt_wr_data)
  );

  logic [7:0] lookup_tag;
  logic       lookup_outstanding;
  logic [2:0] lookup_next_block;
  logic       advance;
  logic [2:0] advance_block;
  logic       retire;
  logic [7:0] retire_tag;
  logic       retire_free;

  npb_tag_pool u_tag_pool (
    .clk_lnk            (clk_lnk),
    .link_reset         (link_reset),
    .alloc_ready        (tag_ready),
    .alloc_tag          (alloc_tag),
    .alloc              (issue),
    .lookup_tag         (lookup_tag),
    .lookup_outstanding (lookup_outstanding),
    .retire             (retire),
    .retire_tag         (retire_tag),
    .retire_free        (retire_free),
    .lookup_next_block  (lookup_next_block),
    .advance            (advance),
    .advance_block      (advance_block)
  );

  npb_hdr_build u_hdr_build (
    .clk_lnk      (clk_lnk),
    .link_reset   (request_stop),
    .cfg_req_id   (req_id),
    .issue        (issue),
    .block        (block),
    .start        (start),
    .last         (last),
    .tag          (alloc_tag),
    .tc           (tc),
    .ro           (ro),
    .ido          (ido),
    .ns           (ns),
    .space        (space),
    .sent         (sent),
    .lc_req_valid (lc_req_valid),
    .lc_req_ready (lc_req_ready),
    .lc_req_hdr   (lc_req_hdr)
  );

  // Credits and headroom returns
  logic tag_free;

  npb_credit u_credit (
    .clk_core     (clk_core),
    .clk_lnk      (clk_lnk),
    .core_reset   (core_reset),
    .link_reset   (link_reset),
    .link_active  (link_active),
    .lnk_phase    (lnk_phase),
    .nph          (nph),
    .cred         (cred),
    .take         (take),
    .take_credits (offer_credits),
    .take_debt    (offer_debt),
    .issue        (issue),
    .remaining    (remaining),
    .sent         (sent),
    .tag_free     (tag_free),
    .credit_ok    (credit_ok),
    .hr_link_up   (hr_link_up),
    .hr_credit    (hr_credit),
    .hr_tag_free  (hr_tag_free)
  );

  // Completions
  logic       stamp_ro;
  logic       stamp_ido;
  logic [7:0] stamp;
  logic [2:0] rotate;
  logic       beat_valid;
  logic       even_valid;
  logic [7:0] even_row;
  logic [7:0] even_select;
  logic       odd_valid;
  logic [7:0] odd_row;
  logic [7:0] odd_select;
  logic       end_valid;
  logic       end_error;
  logic [6:0] end_slot;
  logic [1:0] end_count_m1;
  logic [7:0] end_stamp;

  npb_cpl_rx u_cpl_rx (
    .clk_core           (clk_core),
    .clk_lnk            (clk_lnk),
    .core_reset         (core_reset),
    .link_reset         (link_reset),
    .lnk_phase          (lnk_phase),
    .scan_en            (scan_en),
    .cpl_valid          (cpl_valid),
    .cpl_sop            (cpl_sop),
    .cpl_eop            (cpl_eop),
    .cpl_has_data       (cpl_has_data),
    .cpl_length         (cpl_length),
    .cpl_ro             (cpl_ro),
    .cpl_ido            (cpl_ido),
    .cpl_status         (cpl_status),
    .cpl_byte_count     (cpl_byte_count),
    .cpl_tag            (cpl_tag),
    .cpl_lower_address  (cpl_lower_address),
    .tt_rd_valid        (tt_rd_valid),
    .tt_rd_tag          (tt_rd_tag),
    .tt_rd_data         (tt_rd_data[39:0]),
    .stamp_ro           (stamp_ro),
    .stamp_ido          (stamp_ido),
    .stamp              (stamp),
    .lookup_tag         (lookup_tag),
    .lookup_outstanding (lookup_outstanding),
    .lookup_next_block  (lookup_next_block),
    .advance            (advance),
    .advance_block      (advance_block),
    .retire             (retire),
    .retire_tag         (retire_tag),
    .retire_free        (retire_free),
    .rotate             (rotate),
    .beat_valid         (beat_valid),
    .even_valid         (even_valid),
    .even_row           (even_row),
    .even_select        (even_select),
    .odd_valid          (odd_valid),
    .odd_row            (odd_row),
    .odd_select         (odd_select),
    .end_valid          (end_valid),
    .end_error          (end_error),
    .end_slot           (end_slot),
    .end_count_m1       (end_count_m1),
    .end_stamp          (end_stamp),
    .tag_free           (tag_free),
    .cfg_drop_count     (cfg_drop_count),
    .cfg_err_count      (cfg_err_count)
  );

  npb_realign u_realign (
    .clk_core      (clk_core),
    .clk_lnk       (clk_lnk),
    .core_reset    (core_reset),
    .lnk_phase     (lnk_phase),
    .scan_en       (scan_en),
    .data          (cpl_data),
    .rotate        (rotate),
    .beat_valid    (beat_valid),
    .even_valid    (even_valid),
    .even_row      (even_row),
    .even_select   (even_select),
    .odd_valid     (odd_valid),
    .odd_row       (odd_row),
    .odd_select    (odd_select),
    .cb_even_valid (cb_even_valid),
    .cb_even_row   (cb_even_row),
    .cb_even_data  (cb_even_data),
    .cb_odd_valid  (cb_odd_valid),
    .cb_odd_row    (cb_odd_row),
    .cb_odd_data   (cb_odd_data)
  );

  // Ordering and slot state
  npb_order u_order (
    .clk_core       (clk_core),
    .clk_lnk        (clk_lnk),
    .core_reset     (core_reset),
    .link_reset     (link_reset),
    .link_down      (link_down),
    .lnk_phase      (lnk_phase),
    .scan_en        (scan_en),
    .pw_arrive      (pw_arrive),
    .pw_rid         (pw_rid),
    .pw_commit      (pw_commit),
    .cfg_dev_id     (dev_id),
    .stamp_ro       (stamp_ro),
    .stamp_ido      (stamp_ido),
    .stamp          (stamp),
    .end_valid      (end_valid),
    .end_error      (end_error),
    .end_slot       (end_slot),
    .end_count_m1   (end_count_m1),
    .end_stamp      (end_stamp),
    .dispatch       (dispatch),
    .dispatch_nslot (dispatch_nslot),
    .rel_slot_done  (rel_slot_done),
    .rel_slot_ready (rel_slot_ready),
    .rel_slot_error (rel_slot_error)
  );

  // The top times the link pins against clk_core with a two-cycle multicycle enabled
  // by lc_phase. Every lc_ output must hold through the cycle in which lc_phase is low.
  logic         link_check;
  logic [129:0] link_outputs;
  logic [129:0] link_outputs_last;

  assign link_outputs = {lc_req_valid, lc_active, lc_req_hdr};

  always_ff @(posedge clk_core) begin
    link_check <= ~core_reset;
    link_outputs_last <= link_outputs;
  end

  always @(posedge clk_core) begin
    if (link_check && !scan_en && !test_mode && !lc_phase) begin
      assert (link_outputs === link_outputs_last);
    end
  end

endmodule
