// Return stream receiver and scoreboard
module npb_tb_return (
  input  logic         clk_core,
  input  logic         checking,
  input  logic         hold_exempt,
  input  logic [63:0]  seed,
  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [511:0] ret_data,
  input  logic [5:0]   ret_stream,
  input  logic [7:0]   ret_user,
  input  logic         ret_first,
  input  logic         ret_last,
  input  logic [5:0]   ret_start,
  input  logic [5:0]   ret_end,
  input  logic         ret_error
);

  timeunit 1ns;
  timeprecision 1ps;

  import npb_ref_model::*;
  import npb_bench_pkg::*;

  random_source rng;
  bit hold_pending;
  logic [540:0] held_beat;
  logic [540:0] beat;

  assign beat = {ret_data, ret_stream, ret_user, ret_first, ret_last, ret_start, ret_end, ret_error};

  initial begin
    rng = null;
    hold_pending = 0;
    held_beat = '0;
    ret_ready = 0;
  end

  function automatic void forget_unclaimed(command_record record);
    foreach (unclaimed[i]) begin
      if (unclaimed[i] == record) begin
        unclaimed.delete(i);
        break;
      end
    end
  endfunction

  // Head command of the beat's stream; commands that a reset may have lost are skipped
  function automatic command_record stream_head();
    command_record head;
    while (stream_queue[ret_stream].size() > 0) begin
      head = stream_queue[ret_stream][0];
      if (head.beats_returned == 0 && head.command.user != ret_user && head.may_be_lost && head.port < 0) begin
        void'(stream_queue[ret_stream].pop_front());
        forget_unclaimed(head);
        commands_lost++;
        continue;
      end
      return head;
    end
    return null;
  endfunction

  function automatic void check_data(command_record record, int index);
    logic [63:0] base;
    base = beat_offset(record.command, index);
    for (int j = int'(ret_start); j <= int'(ret_end); j++) begin
      logic [7:0] expected;
      expected = memory_byte(base + 64'(j));
      if (ret_data[8 * j +: 8] != expected) begin
        fail($sformatf("command %0d beat %0d byte %0d (window offset %h): %02h, expected %02h", record.id,
                       index, j, base + 64'(j), ret_data[8 * j +: 8], expected));
        return;
      end
    end
  endfunction

  // Posted writes ahead of the request's last completion must be committed first
  function automatic void check_order(command_record record, int request);
    int port;
    int stamp;
    port = record.port;
    stamp = record.request_stamp[request];
    if (port < 0 || stamp == 0 || record.request_epoch[request] != link_epoch[port]) begin
      return;
    end
    beats_held_by_order++;
    if (commit_cycle[port].size() < stamp || commit_cycle[port][stamp - 1] >= cycle) begin
      fail($sformatf("command %0d request %0d returned before posted write %0d on port %0d was committed (ro=%0d ido=%0d)",
                     record.id, request, stamp, port, record.command.ro, record.command.ido));
    end
  endfunction

  function automatic void check_beat();
    command_record record;
    command_t command;
    int index;
    int request;
    bit error_expected;
    bit error_allowed;
    record = stream_head();
    if (record == null) begin
      fail($sformatf("beat on stream %0d, which has no command outstanding (user %02h)", ret_stream, ret_user));
      return;
    end
    command = record.command;
    index = record.beats_returned;
    if (ret_user != command.user) begin
      fail($sformatf("stream %0d returned user %02h, expected command %0d (user %02h) next", ret_stream, ret_user,
                     record.id, command.user));
      return;
    end
    if (ret_first != (index == 0) || ret_last != (index == beat_count(command) - 1) ||
        ret_start != beat_start(command, index) || ret_end != beat_end(command, index)) begin
      fail($sformatf("command %0d beat %0d of %0d: first=%0d last=%0d start=%0d end=%0d, expected %0d %0d %0d %0d",
                     record.id, index, beat_count(command), ret_first, ret_last, ret_start, ret_end, index == 0,
                     index == beat_count(command) - 1, beat_start(command, index), beat_end(command, index)));
      return;
    end

    request = beat_request(command, index);
    if (record.port < 0) begin
      // Never split: only a link reset or disable may end such a command
      error_expected = 1;
      error_allowed = 1;
      if (last_link_down_cycle + 8 <= record.accept_cycle) begin
        fail($sformatf("command %0d returned with no request sent and no link reset after it was taken", record.id));
        return;
      end
    end else begin
      if (!record.request_done[request]) begin
        fail($sformatf("command %0d beat %0d returned before request %0d completed on port %0d", record.id, index,
                       request, record.port));
        return;
      end
      error_expected = record.request_error[request];
      error_allowed = record.request_error[request] || record.request_error_optional[request];
    end
    if (ret_error && !error_allowed) begin
      fail($sformatf("command %0d beat %0d has ret_error, but request %0d completed normally", record.id, index,
                     request));
      return;
    end
    if (!ret_error && error_expected) begin
      fail($sformatf("command %0d beat %0d lacks ret_error, but request %0d ended in error", record.id, index,
                     request));
      return;
    end

    // A slot is judged ready or not as a whole, also across a link reset
    if (index > 0 && beat_slot(command, index) == beat_slot(command, index - 1) &&
        ret_error != record.last_beat_error) begin
      fail($sformatf("command %0d slot %0d returned ret_error %0d on beat %0d and %0d on beat %0d", record.id,
                     beat_slot(command, index), record.last_beat_error, index - 1, ret_error, index));
      return;
    end
    record.last_beat_error = ret_error;

    if (!ret_error) begin
      check_data(record, index);
      check_order(record, request);
    end else begin
      beats_in_error++;
    end

    record.beats_returned++;
    beats_returned++;
    last_return_cycle = cycle;
    if (record.beats_returned == beat_count(command)) begin
      record.return_cycle = cycle;
      void'(stream_queue[ret_stream].pop_front());
      commands_returned++;
    end
  endfunction

  always @(posedge clk_core) begin
    if (rng == null) begin
      rng = new(seed ^ 64'h0BEA_7000);
    end
    if (!checking) begin
      hold_pending = 0;
      ret_ready <= 0;
    end else begin
      if (hold_pending && !hold_exempt && (!ret_valid || beat != held_beat)) begin
        fail("return beat dropped or changed while ret_ready was low");
      end
      hold_pending = 0;
      if (ret_valid && ret_ready) begin
        check_beat();
      end else if (ret_valid) begin
        hold_pending = 1;
        held_beat = beat;
      end

      // Commands taken before rst_core_n may return beats up to the edge at which it clears the
      // core logic, and none after it
      if (core_reset_pending && cycle >= core_clear_cycle) begin
        flush_after_core_reset();
        core_reset_pending = 0;
      end
      ret_ready <= rng.chance(ret_ready_percent);
    end
  end

endmodule
