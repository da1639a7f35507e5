// The completion receiver checks each completion against its request and ends
// requests. The sop beat starts a tag table lookup, and header and payload wait four
// clk_lnk cycles in a delay line for the entry with the request's bounds and slots.
// The tag, byte count and Lower Address checks are made at the sop beat against where
// the tag pool says the request's next completion starts, and kept for the later beats,
// each of which writes up to two 32-byte words. The eop beat of a request's last
// completion, or of one that fails, ends the request.
module npb_cpl_rx (
  input  logic        clk_core,
  input  logic        clk_lnk,
  input  logic        core_reset,
  input  logic        link_reset,
  input  logic        lnk_phase,
  input  logic        scan_en,
  // registered link inputs
  input  logic        cpl_valid,
  input  logic        cpl_sop,
  input  logic        cpl_eop,
  input  logic        cpl_has_data,
  input  logic [9:0]  cpl_length,
  input  logic        cpl_ro,
  input  logic        cpl_ido,
  input  logic [2:0]  cpl_status,
  input  logic [11:0] cpl_byte_count,
  input  logic [7:0]  cpl_tag,
  input  logic [6:0]  cpl_lower_address,
  // tag table lookup
  output logic        tt_rd_valid,
  output logic [7:0]  tt_rd_tag,
  input  logic [39:0] tt_rd_data,
  // ordering stamp
  output logic        stamp_ro,
  output logic        stamp_ido,
  input  logic [7:0]  stamp,
  // tag pool
  output logic [7:0]  lookup_tag,
  input  logic        lookup_outstanding,
  input  logic [2:0]  lookup_next_block,
  output logic        advance,
  output logic [2:0]  advance_block,
  output logic        retire,
  output logic [7:0]  retire_tag,
  output logic        retire_free,
  // payload datapath
  output logic [2:0]  rotate,
  output logic        beat_valid,
  output logic        even_valid,
  output logic [7:0]  even_row,
  output logic [7:0]  even_select,
  output logic        odd_valid,
  output logic [7:0]  odd_row,
  output logic [7:0]  odd_select,
  // request ends
  output logic        end_valid,
  output logic        end_error,
  output logic [6:0]  end_slot,
  output logic [1:0]  end_count_m1,
  output logic [7:0]  end_stamp,
  output logic        tag_free,
  // status counters
  output logic [15:0] cfg_drop_count,
  output logic [15:0] cfg_err_count
);

  typedef struct packed {
    logic       valid;
    logic       sop;
    logic       eop;
    logic [7:0] tag;
    logic [6:0] lower_address;
    logic [9:0] byte_count;
    logic       byte_count_large;
    logic       status_ok;
    logic       status_ca;
    logic       last;
    logic       aligned;
    logic [2:0] blocks;
    logic       excess;
    logic       flush;
    logic       has_data;
    logic [7:0] stamp;
  } beat_t;

  // Header decode of the sop beat
  logic [10:0] length_dw;
  logic [12:0] payload_bytes;
  logic [12:0] byte_count;
  logic [2:0]  final_lane;
  logic [6:0]  span_dw;
  beat_t       decoded;

  assign length_dw = !cpl_has_data ? 11'd0 : (cpl_length == 10'd0) ? 11'd1024 : {1'b0, cpl_length};
  assign payload_bytes = {length_dw, 2'b00} - 13'(cpl_lower_address[1:0]);
  assign byte_count = (cpl_byte_count == 12'd0) ? 13'd4096 : {1'b0, cpl_byte_count};
  assign final_lane = 3'(length_dw - 11'd1);
  assign span_dw = 7'(length_dw) + 7'(cpl_lower_address[5:2]);

  always_comb begin
    decoded.valid = cpl_valid;
    decoded.sop = cpl_sop;
    decoded.eop = cpl_eop;
    decoded.tag = cpl_tag;
    decoded.lower_address = cpl_lower_address;
    decoded.byte_count = byte_count[9:0];
    decoded.byte_count_large = (byte_count > 13'd512);
    decoded.status_ok = (cpl_status == 3'b000);
    decoded.status_ca = (cpl_status == 3'b100);
    decoded.last = (cpl_status == 3'b000) & (byte_count <= payload_bytes);
    decoded.aligned = (span_dw[3:0] == 4'd0);
    decoded.blocks = span_dw[6:4];
    decoded.excess = cpl_has_data & (payload_bytes >= byte_count + 13'd4);
    decoded.flush = cpl_has_data & ({1'b0, final_lane} + {1'b0, cpl_lower_address[4:2]} >= 4'd8);
    decoded.has_data = cpl_has_data;
    decoded.stamp = '0;
  end

  // Lane rotation of the beat, held through the completion
  logic [2:0] rotate_held;

  assign rotate = cpl_sop ? cpl_lower_address[4:2] : rotate_held;

  always_ff @(posedge clk_lnk) begin
    if (cpl_valid && cpl_sop) begin
      rotate_held <= cpl_lower_address[4:2];
    end
  end

  // Tag table lookup, launched at the clk_core edge after a clk_lnk edge
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      tt_rd_valid <= 1'b0;
    end else begin
      tt_rd_valid <= lnk_phase & cpl_valid & cpl_sop;
    end
    tt_rd_tag <= cpl_tag;
  end

  // The entry arrives at the fifth clk_core edge after the lookup, which is a clk_lnk
  // edge. We load it only at clk_lnk edges, so it is held for the clk_lnk copy.
  logic        entry_clock;
  logic [39:0] entry_held;
  logic [39:0] entry;

  npb_clk_gate u_entry_gate (
    .clk         (clk_core),
    .enable      (~lnk_phase),
    .test_enable (scan_en),
    .gclk        (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_held <= tt_rd_data;
  end

  always_ff @(posedge clk_lnk) begin
    entry <= entry_held;
  end

  // Delay line of the beat, matched to the lookup
  beat_t stage1;
  beat_t stage2;
  beat_t stage3;
  beat_t beat;

  always_ff @(posedge clk_lnk) begin
    stamp_ro <= cpl_ro;
    stamp_ido <= cpl_ido;
    stage1 <= decoded;
    stage2 <= stage1;
    stage2.stamp <= stamp;
    stage3 <= stage2;
    beat <= stage3;
    if (link_reset) begin
      stage1.valid <= 1'b0;
      stage2.valid <= 1'b0;
      stage3.valid <= 1'b0;
      beat.valid <= 1'b0;
    end
  end

  assign beat_valid = beat.valid;

  // Request bounds from the tag table entry
  logic [9:0] entry_end;
  logic [9:0] entry_bytes;
  logic [6:0] entry_slot_base;
  logic [6:0] entry_slot;
  logic [1:0] entry_count_m1;
  logic [3:0] entry_last_word;

  assign entry_end = entry[9:0];
  assign entry_bytes = entry[19:10];
  assign entry_slot_base = entry[26:20];
  assign entry_slot = entry[33:27];
  assign entry_count_m1 = entry[35:34];
  assign entry_last_word = entry[39:36];

  // Checks at the sop beat. Before any completion of the request is taken, the one that
  // starts at the request's first byte is the one that owes all of its bytes.
  logic [8:0] first_byte;
  logic       fits;
  logic       resumes;
  logic       in_order;
  logic       mismatch;
  logic       outstanding;

  assign lookup_tag = beat.tag;
  assign outstanding = lookup_outstanding;
  assign fits = ~beat.byte_count_large & (beat.byte_count <= entry_bytes);
  assign first_byte = 9'(entry_end - beat.byte_count);
  assign resumes = (lookup_next_block != 3'd0);
  assign in_order = resumes ? (first_byte == {lookup_next_block, 6'd0}) : (beat.byte_count == entry_bytes);
  assign mismatch = ~fits | ~in_order | (first_byte[6:0] != beat.lower_address)
                  | (beat.status_ok & ~beat.last & ~beat.aligned);

  typedef struct packed {
    logic       accept;
    logic       ends;
    logic       failed;
    logic       withhold;
    logic       has_data;
    logic       flush;
    logic [2:0] rotate;
    logic [7:0] tag;
    logic [6:0] slot_base;
    logic [6:0] slot;
    logic [1:0] count_m1;
    logic [3:0] last_word;
    logic [7:0] stamp;
    logic [5:0] word;
  } completion_t;

  completion_t fresh;
  completion_t held;
  completion_t current;

  always_comb begin
    fresh.accept = outstanding & ~mismatch & beat.status_ok;
    fresh.ends = outstanding & (mismatch | ~beat.status_ok | beat.last);
    fresh.failed = outstanding & (mismatch | ~beat.status_ok);
    fresh.withhold = mismatch | beat.status_ca;
    fresh.has_data = beat.has_data;
    fresh.flush = beat.flush;
    fresh.rotate = beat.lower_address[4:2];
    fresh.tag = beat.tag;
    fresh.slot_base = entry_slot_base;
    fresh.slot = entry_slot;
    fresh.count_m1 = entry_count_m1;
    fresh.last_word = entry_last_word;
    fresh.stamp = beat.stamp;
    fresh.word = {2'b00, first_byte[8:5]};
  end

  assign current = beat.sop ? fresh : held;

  // Next start of a request that continues
  assign advance = beat.valid & beat.sop & fresh.accept & ~beat.last;
  assign advance_block = first_byte[8:6] + beat.blocks;

  always_ff @(posedge clk_lnk) begin
    if (beat.valid) begin
      held <= current;
      if (current.word != 6'd63) begin
        held.word <= current.word + 6'd1;
      end
    end
    if (link_reset) begin
      held.accept <= 1'b0;
      held.ends <= 1'b0;
    end
  end

  // Words of the beat
  logic [6:0] word_next;
  logic       write_word;
  logic       write_flush;
  logic [7:0] word_row;
  logic [7:0] flush_row;
  logic       word_odd;
  logic [7:0] low_lanes;

  assign word_next = {1'b0, current.word} + 7'd1;
  assign write_word = beat.valid & current.accept & current.has_data
                    & (current.word <= {2'b00, current.last_word});
  assign write_flush = beat.valid & current.accept & current.has_data & beat.eop & current.flush
                     & (word_next <= {3'b000, current.last_word});
  assign word_row = {current.slot_base + 7'(current.word[3:2]), current.word[1]};
  assign flush_row = {current.slot_base + 7'(word_next[3:2]), word_next[1]};
  assign word_odd = current.word[0];
  assign low_lanes = ~(8'hff << current.rotate);

  always_ff @(posedge clk_lnk) begin
    if (link_reset) begin
      even_valid <= 1'b0;
      odd_valid <= 1'b0;
    end else begin
      even_valid <= word_odd ? write_flush : write_word;
      odd_valid <= word_odd ? write_word : write_flush;
    end
    even_row <= word_odd ? flush_row : word_row;
    odd_row <= word_odd ? word_row : flush_row;
    even_select <= word_odd ? 8'h00 : low_lanes;
    odd_select <= word_odd ? low_lanes : 8'h00;
  end

  // Request end
  logic drop_event;
  logic error_event;

  assign retire = beat.valid & beat.eop & current.ends;
  assign retire_tag = current.tag;
  assign retire_free = ~(current.failed & current.withhold);

  always_ff @(posedge clk_lnk) begin
    if (link_reset) begin
      end_valid <= 1'b0;
      tag_free <= 1'b0;
      drop_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      end_valid <= retire;
      tag_free <= retire & retire_free;
      drop_event <= beat.valid & beat.sop & ~outstanding;
      error_event <= beat.valid & beat.sop & (fresh.failed | (fresh.accept & beat.excess));
    end
    end_error <= current.failed;
    end_slot <= current.slot;
    end_count_m1 <= current.count_m1;
    end_stamp <= current.stamp;
  end

  // Status counters
  logic drop_pulse;
  logic error_pulse;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      drop_pulse <= 1'b0;
      error_pulse <= 1'b0;
      cfg_drop_count <= '0;
      cfg_err_count <= '0;
    end else begin
      drop_pulse <= lnk_phase & drop_event;
      error_pulse <= lnk_phase & error_event;
      cfg_drop_count <= cfg_drop_count + 16'(drop_pulse);
      cfg_err_count <= cfg_err_count + 16'(error_pulse);
    end
  end

endmodule
