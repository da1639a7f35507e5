// Link controller and memory-expansion device behind one root port
module npb_tb_link #(
  parameter int PORT = 0
) (
  input  logic         clk_core,
  input  logic         lnk_edge,
  input  logic         checking,
  input  logic [63:0]  seed,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_hdr,
  output logic         cpl_valid,
  output logic         cpl_sop,
  output logic         cpl_eop,
  output logic [95:0]  cpl_hdr,
  output logic [255:0] cpl_data,
  output logic [3:0]   cred,
  output logic         pw_arrive,
  output logic [15:0]  pw_rid,
  output logic         pw_commit,
  input  logic         active,
  input  logic         phase
);

  timeunit 1ns;
  timeprecision 1ps;

  import npb_ref_model::*;
  import npb_bench_pkg::*;

  // A completion's last beat or a commit that the port takes at the clk_lnk edge at which
  // lcK_active falls, or at one of the five edges before, may or may not count at a link reset.
  // From the cycle in which this model drives it to the one in which it sees lcK_active low, that
  // is 2 + 10 + 1 clk_core cycles, because the port takes it at the next clk_lnk edge and the fall
  // is seen one cycle after it happens.
  localparam int RESET_WINDOW = 13;

  random_source rng;

  // Link state, dropped while lcK_active is low
  bit active_state;
  link_request outstanding[256];
  bit withheld[256];
  bit withheld_before_reset[256];
  int tag_free_cycle[256];
  link_request pending[$];
  link_request sending;
  completion_plan current;
  int beat_index;
  command_record current_command;
  command_record claimed[$];
  int last_claimed_id;
  int allowance;
  int credit_due[$];
  int credits_launched;
  int credit_cycles[$];
  int credit_totals[$];
  int taken;
  int arrivals;
  int arrivals_device;
  int commits;
  int arrival_cycles[$];
  int valid_since;
  bit hold_pending;
  logic [127:0] held_header;
  bit previous_lnk_edge;
  int low_cycles;

  // First-cycle stimulus after lcK_active rises
  int idle_completions;
  bit extra_posted;

  initial begin
    rng = null;
    active_state = 0;
    last_claimed_id = -1;
    idle_completions = 0;
    extra_posted = 0;
    previous_lnk_edge = 0;
    low_cycles = 0;
    for (int t = 0; t < 256; t++) begin
      withheld_before_reset[t] = 0;
    end
    drop_state();
    req_ready = 0;
    cpl_valid = 0;
    cpl_sop = 0;
    cpl_eop = 0;
    cpl_hdr = '0;
    cpl_data = '0;
    cred = '0;
    pw_arrive = 0;
    pw_rid = '0;
    pw_commit = 0;
  end

  function automatic void drop_state();
    for (int t = 0; t < 256; t++) begin
      outstanding[t] = null;
      withheld[t] = 0;
      tag_free_cycle[t] = 0;
    end
    pending.delete();
    sending = null;
    current = null;
    beat_index = 0;
    current_command = null;
    claimed.delete();
    allowance = 0;
    credit_due.delete();
    credits_launched = 0;
    credit_cycles.delete();
    credit_totals.delete();
    taken = 0;
    arrivals = 0;
    arrivals_device = 0;
    commits = 0;
    arrival_cycles.delete();
    valid_since = -1;
    hold_pending = 0;
    held_header = '0;
  endfunction

  // lcK_active fell: the port's requests end, and those completed just before may have been lost.
  // A request whose last completion was cut off is not complete. A complete request whose posted
  // writes are not committed is not ready and ends in error too.
  function automatic void link_down();
    foreach (claimed[i]) begin
      command_record record;
      record = claimed[i];
      for (int r = 0; r < request_count(record.command); r++) begin
        int stamp;
        bit late;
        stamp = record.request_stamp[r];
        if (!record.request_done[r] || record.request_done_cycle[r] < 0) begin
          record.request_done[r] = 1;
          record.request_error[r] = 1;
          record.request_done_cycle[r] = cycle;
        end else if (!record.request_error[r]) begin
          late = (record.request_done_cycle[r] >= cycle - RESET_WINDOW);
          if (record.request_epoch[r] == link_epoch[PORT] && stamp > 0) begin
            if (stamp > commits) begin
              record.request_error[r] = 1;
            end else if (commit_cycle[PORT][stamp - 1] >= cycle - RESET_WINDOW) begin
              late = 1;
            end
          end
          record.request_error_optional[r] = late && !record.request_error[r];
        end
      end
    end
    for (int t = 0; t < 256; t++) begin
      withheld_before_reset[t] |= withheld[t];
    end
    drop_state();
    posted_requests[PORT] = 0;
    posted_pending[PORT] = 0;
    commit_cycle[PORT].delete();
    link_epoch[PORT]++;
    link_resets++;
    last_link_down_cycle = cycle;
  endfunction

  // lcK_active rose: advertise the allowance
  function automatic void link_up();
    allowance = port_allowance(PORT);
    for (int i = 0; i < allowance; i++) begin
      credit_due.push_back(cycle);
    end
    if (first_cycle_extras[PORT]) begin
      first_cycle_extras[PORT] = 0;
      extra_posted = 1;
      idle_completions++;
    end
  endfunction

  function automatic int credits_by(int limit);
    for (int i = credit_cycles.size() - 1; i >= 0; i--) begin
      if (credit_cycles[i] <= limit) begin
        return credit_totals[i];
      end
    end
    return 0;
  endfunction

  function automatic string header_difference(logic [127:0] seen, logic [127:0] expected);
    return $sformatf("port %0d request header\n  seen     %s\n  expected %s", PORT,
                     header_text(seen), header_text(expected));
  endfunction

  // Completions for one request, split as the profile says
  function automatic void plan_completions(link_request request);
    logic [63:0] starts[$];
    logic [63:0] boundary;
    int plan;
    int count;
    link_profile settings;
    settings = profile[PORT];
    starts.push_back(request.first);
    boundary = ((request.first >> 6) + 64'd1) << 6;
    while (boundary <= request.last) begin
      bit take;
      case (settings.split)
        SPLIT_RANDOM: take = rng.chance(40);
        SPLIT_128: take = (boundary[6] == 1'b0);
        SPLIT_LAST_BOUNDARY: take = (boundary + 64'd64 > request.last);
        SPLIT_64: take = 1;
        default: take = 0;
      endcase
      if (take) begin
        starts.push_back(boundary);
      end
      boundary += 64'd64;
    end
    foreach (starts[i]) begin
      completion_plan completion;
      logic [63:0] last;
      last = (i + 1 < starts.size()) ? starts[i + 1] - 64'd1 : request.last;
      completion = new(starts[i], last, int'(request.last - starts[i]) + 1);
      request.plans.push_back(completion);
    end
    request.plans[request.plans.size() - 1].closes = 1;

    plan = error_plan.exists(request.first) ? error_plan[request.first] : 0;
    if (plan == 0 && settings.error_percent > 0 && rng.chance(settings.error_percent)) begin
      plan = rng.chance(50) ? PLAN_UR : PLAN_CA;
    end
    count = request.plans.size();
    case (plan)
      PLAN_UR, PLAN_CA: begin
        completion_plan completion;
        completion = new(request.first, request.last, int'(request.last - request.first) + 1);
        completion.status = (plan == PLAN_UR) ? STATUS_UR : STATUS_CA;
        completion.has_data = 0;
        completion.closes = 1;
        completion.error = 1;
        completion.withhold = (plan == PLAN_CA);
        request.plans.delete();
        request.plans.push_back(completion);
      end
      PLAN_TIMEOUT: begin
        // Data up to a completion boundary, then a timeout, then the rest arriving late
        completion_plan timeout;
        completion_plan late;
        logic [63:0] rest;
        int keep;
        keep = (count > 1) ? 1 : 0;
        rest = request.plans[keep].first;
        while (request.plans.size() > keep) begin
          void'(request.plans.pop_back());
        end
        timeout = new(rest, request.last, int'(request.last - rest) + 1);
        timeout.status = STATUS_CA;
        timeout.has_data = 0;
        timeout.closes = 1;
        timeout.error = 1;
        timeout.withhold = 1;
        timeout.delay = 400;
        late = new(rest, request.last, int'(request.last - rest) + 1);
        late.stale = 1;
        late.delay = 300;
        request.plans.push_back(timeout);
        request.plans.push_back(late);
      end
      PLAN_SECOND_FIRST: begin
        // The second 128-byte part first, with its own Byte Count; the skipped part comes late
        completion_plan second;
        completion_plan late;
        logic [63:0] middle;
        middle = ((request.first >> 7) + 64'd1) << 7;
        second = new(middle, request.last, int'(request.last - middle) + 1);
        second.closes = 1;
        second.error = 1;
        second.withhold = 1;
        late = new(request.first, middle - 64'd1, int'(request.last - request.first) + 1);
        late.stale = 1;
        late.delay = rng.range(20, 200);
        request.plans.delete();
        request.plans.push_back(second);
        request.plans.push_back(late);
      end
      PLAN_LATE_FULL: begin
        // Completion timeout before any data, then the whole completion late
        completion_plan timeout;
        completion_plan late;
        timeout = new(request.first, request.last, int'(request.last - request.first) + 1);
        timeout.status = STATUS_CA;
        timeout.has_data = 0;
        timeout.closes = 1;
        timeout.error = 1;
        timeout.withhold = 1;
        late = new(request.first, request.last, int'(request.last - request.first) + 1);
        late.stale = 1;
        late.delay = rng.range(20, 200);
        request.plans.delete();
        request.plans.push_back(timeout);
        request.plans.push_back(late);
      end
      PLAN_STAMP: begin
        // Two parts split at 128 bytes, with a posted write arriving between them
        completion_plan head;
        completion_plan tail;
        logic [63:0] middle;
        middle = ((request.first >> 7) + 64'd1) << 7;
        head = new(request.first, middle - 64'd1, int'(request.last - request.first) + 1);
        head.arrival_after = 1;
        tail = new(middle, request.last, int'(request.last - middle) + 1);
        tail.closes = 1;
        tail.delay = 12;
        request.plans.delete();
        request.plans.push_back(head);
        request.plans.push_back(tail);
      end
      PLAN_OVERLONG: begin
        request.plans[count - 1].extra_dwords = 8;
        request.plans[count - 1].delay = 200;
      end
      PLAN_MISMATCH: begin
        int bad;
        bad = (count > 1) ? 1 : 0;
        request.plans[bad].byte_count += 64;
        request.plans[bad].closes = 1;
        request.plans[bad].error = 1;
        request.plans[bad].withhold = 1;
        while (request.plans.size() > bad + 1) begin
          void'(request.plans.pop_back());
        end
      end
      default: begin
      end
    endcase
    request.due = cycle + rng.range(settings.latency_min, settings.latency_max) + request.plans[0].delay;
  endfunction

  // Request header taken at this clk_lnk edge
  function automatic void take_header(logic [127:0] header);
    logic [7:0] tag;
    command_record record;
    int index;
    logic [127:0] expected;
    link_request request;
    tag = header[47:40];

    if (no_requests[PORT]) begin
      fail($sformatf("port %0d sent a request while disabled or at quota 0: %s", PORT, header_text(header)));
    end
    if (outstanding[tag] != null) begin
      fail($sformatf("port %0d reused tag %0d while it is outstanding", PORT, tag));
    end
    if (withheld[tag]) begin
      fail($sformatf("port %0d reused tag %0d after CA or a byte count mismatch, before a link reset", PORT, tag));
    end
    if (cycle < tag_free_cycle[tag]) begin
      fail($sformatf("port %0d reused tag %0d before its last completion reached the block", PORT, tag));
    end
    if (withheld_before_reset[tag]) begin
      withheld_before_reset[tag] = 0;
      withheld_reused[PORT]++;
    end

    if (current_command != null) begin
      record = current_command;
      index = record.requests_seen;
      expected = request_header(record.command, index, port_bar[PORT], requester_id[PORT], tag);
      if (header != expected) begin
        fail($sformatf("%s\n  (request %0d of command %0d, offset %h)", header_difference(header, expected),
                       index, record.id, record.command.offset));
      end
    end else begin
      record = null;
      foreach (unclaimed[i]) begin
        if (unclaimed[i].id > last_claimed_id &&
            request_header(unclaimed[i].command, 0, port_bar[PORT], requester_id[PORT], tag) == header) begin
          record = unclaimed[i];
          unclaimed.delete(i);
          break;
        end
      end
      if (record == null) begin
        fail($sformatf("port %0d request header matches no waiting command: %s (window offset %h)", PORT,
                       header_text(header), header_address(header) - port_bar[PORT]));
        return;
      end
      index = 0;
      record.port = PORT;
      record.first_header_cycle = valid_since;
      last_claimed_id = record.id;
      while (claimed.size() > 0 && claimed[0].return_cycle >= 0) begin
        void'(claimed.pop_front());
      end
      claimed.push_back(record);
      current_command = record;
    end
    record.requests_seen++;
    if (record.requests_seen == request_count(record.command)) begin
      current_command = null;
    end

    // Credits
    if (allowance > 0) begin
      taken++;
      if (taken > credits_by(valid_since - 4)) begin
        fail($sformatf("port %0d took request %0d with %0d credits returned (NPH allowance %0d)", PORT,
                       taken, credits_by(valid_since - 4), allowance));
      end
      credit_due.push_back(profile[PORT].credit_hold ? 32'h7FFF_FFFF :
                           cycle + rng.range(profile[PORT].credit_delay_min, profile[PORT].credit_delay_max));
    end
    requests_taken[PORT]++;

    request = new(record, index, tag);
    plan_completions(request);
    outstanding[tag] = request;
    pending.push_back(request);
  endfunction

  // Credits due this cycle, at most 15
  function automatic void drive_credits();
    int count;
    int keep[$];
    count = 0;
    foreach (credit_due[i]) begin
      if (credit_due[i] <= cycle && count < 15) begin
        count++;
      end else begin
        keep.push_back(credit_due[i]);
      end
    end
    credit_due = keep;
    // A held credit stands for the oldest request still waiting for one
    while (credit_release_requests[PORT] > 0 && count < 15) begin
      credit_release_requests[PORT]--;
      for (int i = 0; i < credit_due.size(); i++) begin
        if (credit_due[i] == 32'h7FFF_FFFF) begin
          credit_due.delete(i);
          count++;
          credit_release_cycle[PORT] = cycle;
          break;
        end
      end
    end
    if (count > 0) begin
      credits_launched += count;
      credit_cycles.push_back(cycle);
      credit_totals.push_back(credits_launched);
    end
    cred <= 4'(count);
  endfunction

  // Posted writes from the link and their commits. With a commit lag, each write is committed
  // that many clk_core cycles after it arrived.
  function automatic void drive_posted();
    bit arrive;
    bit commit;
    bit due;
    bit directed;
    logic [15:0] rid;
    int arrived_before;
    link_profile settings;
    settings = profile[PORT];
    arrived_before = arrivals;
    arrive = 0;
    commit = 0;
    rid = 16'(rng.next());
    directed = !extra_posted && posted_requests[PORT] > 0;
    if (directed) begin
      posted_requests[PORT]--;
    end
    if (extra_posted || directed || (arrivals - commits < 127 && rng.chance(settings.arrive_percent))) begin
      arrive = 1;
      if (rng.chance(settings.device_write_percent)) begin
        rid = device_id[PORT];
      end else if (rid == device_id[PORT]) begin
        rid = ~rid;
      end
      arrivals++;
      if (rid == device_id[PORT]) begin
        arrivals_device = arrivals;
      end
    end

    // lcK_pw_rid means nothing without an arrival, so it may show DEV_ID[K] in any other cycle
    if (!arrive && settings.idle_rid_device) begin
      rid = device_id[PORT];
    end

    if (settings.commit_lag > 0) begin
      due = !settings.commit_hold && commits < arrived_before && arrival_cycles[0] + settings.commit_lag <= cycle;
    end else begin
      due = !settings.commit_hold && commits < arrived_before && rng.chance(settings.commit_percent);
    end
    if (arrive) begin
      arrival_cycles.push_back(cycle);
    end

    // The first-cycle stimulus commits the write that arrives with it
    if (extra_posted || due) begin
      commit = 1;
      commits++;
      commit_cycle[PORT].push_back(cycle);
      void'(arrival_cycles.pop_front());
    end
    extra_posted = 0;
    posted_pending[PORT] = arrivals - commits;
    pw_arrive <= arrive;
    pw_rid <= rid;
    pw_commit <= commit;
  endfunction

  function automatic link_request next_due_request();
    link_request due[$];
    foreach (pending[i]) begin
      if (pending[i].due <= cycle && !held_request.exists(pending[i].first)) begin
        due.push_back(pending[i]);
        if (!profile[PORT].reorder) begin
          break;
        end
      end
    end
    if (due.size() == 0) begin
      return null;
    end
    return due[rng.below(due.size() < 4 ? due.size() : 4)];
  endfunction

  // The last completion of a request, or one that ends it in error, has started
  function automatic void completion_started(link_request request, completion_plan completion);
    command_record record;
    record = request.record;
    if (completion.stale || !completion.closes) begin
      return;
    end
    record.request_done[request.index] = 1;
    record.request_done_cycle[request.index] = -1;
    record.request_error[request.index] = completion.error;
    record.request_epoch[request.index] = link_epoch[PORT];
    record.request_stamp[request.index] = completion_stamp(record.command.ro, record.command.ido, arrivals,
                                                           arrivals_device);
  endfunction

  function automatic void completion_ended(link_request request, completion_plan completion);
    if (request == null) begin
      return;
    end
    if (completion.arrival_after) begin
      posted_requests[PORT]++;
    end
    if (completion.closes) begin
      outstanding[request.tag] = null;
      withheld[request.tag] = completion.withhold;
      tag_free_cycle[request.tag] = cycle + 6;
      request.record.request_done_cycle[request.index] = cycle;
    end
    if (request.plans.size() == 0) begin
      foreach (pending[i]) begin
        if (pending[i] == request) begin
          pending.delete(i);
          break;
        end
      end
    end else begin
      request.due = cycle + 2 + request.plans[0].delay;
    end
  endfunction

  // Completion beats: one per clk_lnk cycle, never stalled, never interleaved
  function automatic void drive_completion();
    logic [255:0] data;
    logic [95:0] header;
    link_request request;
    int total;
    for (int i = 0; i < 8; i++) begin
      data[32 * i +: 32] = 32'(rng.next());
    end
    header = {32'(rng.next()), 32'(rng.next()), 32'(rng.next())};

    if (current == null && !profile[PORT].completion_hold) begin
      if (idle_completions > 0 || idle_tag_completions[PORT] > 0) begin
        int tag;
        tag = rng.below(256);
        while (outstanding[tag] != null || withheld[tag]) begin
          tag = (tag + 1) % 256;
        end
        if (idle_completions > 0) begin
          idle_completions--;
        end else begin
          idle_tag_completions[PORT]--;
        end
        current = new(64'd0, 64'd3, 4);
        current.stale = 1;
        sending = null;
        beat_index = 0;
        header = completion_header(STATUS_SC, 12'd4, 8'(tag), 7'd0, 10'd1, 3'd0, 1'b0, 1'b0,
                                   requester_id[PORT]);
      end else begin
        request = next_due_request();
        if (request != null) begin
          sending = request;
          current = request.plans.pop_front();
          beat_index = 0;
        end
      end
    end else if (current != null && rng.chance(profile[PORT].gap_percent)) begin
      cpl_valid <= 0;
      cpl_sop <= 0;
      cpl_eop <= 0;
      cpl_hdr <= header;
      cpl_data <= data;
      return;
    end

    if (current == null) begin
      cpl_valid <= 0;
      cpl_sop <= 0;
      cpl_eop <= 0;
      cpl_hdr <= header;
      cpl_data <= data;
      return;
    end

    total = current.dwords();
    if (sending != null) begin
      command_record record;
      record = sending.record;
      for (int i = 0; i < 8; i++) begin
        int k;
        logic [63:0] dword_offset;
        logic [31:0] dword;
        k = 8 * beat_index + i;
        if (k < total) begin
          dword_offset = ((current.first >> 2) + 64'(k)) << 2;
          dword = memory_dword(dword_offset >> 2);
          for (int b = 0; b < 4; b++) begin
            if (dword_offset + 64'(b) < sending.first || dword_offset + 64'(b) > sending.last) begin
              dword[8 * b +: 8] = ~dword[8 * b +: 8];
            end
          end
          data[32 * i +: 32] = dword;
        end
      end
      if (beat_index == 0) begin
        header = completion_header(current.status, 12'(current.byte_count), sending.tag, current.first[6:0],
                                   10'(total), record.command.tc, record.command.ro, record.command.ido,
                                   requester_id[PORT]);
        completion_started(sending, current);
      end
    end

    // What the port's counters will show
    if (beat_index == 0) begin
      if (current.stale) begin
        injected_drops[PORT]++;
      end else if (current.error || current.extra_dwords > 0) begin
        injected_errors[PORT]++;
      end
    end

    cpl_valid <= 1;
    cpl_sop <= (beat_index == 0);
    cpl_eop <= (beat_index == current.beats() - 1);
    cpl_hdr <= header;
    cpl_data <= data;
    beat_index++;
    if (beat_index == current.beats()) begin
      completion_ended(sending, current);
      current = null;
      sending = null;
    end
  endfunction

  // The controller may hold lcK_req_ready high while lcK_active is low
  function automatic void drive_idle();
    req_ready <= profile[PORT].ready_while_inactive;
    cpl_valid <= 0;
    cpl_sop <= 0;
    cpl_eop <= 0;
    cred <= '0;
    pw_arrive <= 0;
    pw_commit <= 0;
  endfunction

  function automatic void drive_cycle();
    req_ready <= rng.chance(profile[PORT].ready_percent);
    drive_credits();
    drive_posted();
    drive_completion();
  endfunction

  // Requests at a clk_lnk edge
  function automatic void sample_request();
    if (hold_pending && (!req_valid || req_hdr != held_header)) begin
      fail($sformatf("port %0d dropped or changed a request header before it was taken", PORT));
    end
    hold_pending = 0;
    if (!req_valid) begin
      return;
    end
    if (valid_since < 0) begin
      valid_since = cycle;
    end
    if (req_ready) begin
      take_header(req_hdr);
      valid_since = -1;
    end else begin
      hold_pending = 1;
      held_header = req_hdr;
    end
  endfunction

  // lcK_active low for at least three clk_lnk cycles, however short the reset
  always @(posedge clk_core) begin
    if (checking && lnk_edge) begin
      if (!active) begin
        low_cycles++;
      end else begin
        if (low_cycles > 0 && low_cycles < 3) begin
          fail($sformatf("lc%0d_active was low for %0d clk_lnk cycles", PORT, low_cycles));
        end
        low_cycles = 0;
      end
    end
  end

  // No request while the link logic is in reset
  always @(posedge clk_core) begin
    if (checking && !active && req_valid) begin
      fail($sformatf("lc%0d_req_valid high while lc%0d_active is low", PORT, PORT));
    end
  end

  always @(posedge clk_core) begin
    if (rng == null) begin
      rng = new(seed ^ (64'(PORT + 1) << 40));
    end
    if (checking && phase != previous_lnk_edge) begin
      fail($sformatf("lc%0d_phase is %0d in a clk_core cycle that %s with a clk_lnk edge", PORT, phase,
                     previous_lnk_edge ? "starts" : "does not start"));
    end
    previous_lnk_edge = lnk_edge;

    if (!checking || !active) begin
      if (active_state) begin
        link_down();
      end
      active_state = 0;
      drive_idle();
    end else if (!active_state) begin
      active_state = 1;
      link_up();
      drive_cycle();
    end else if (lnk_edge) begin
      sample_request();
      drive_cycle();
    end
  end

endmodule
