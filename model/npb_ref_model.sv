// Reference model of what the read balancer shows at its ports
package npb_ref_model;

  // Command, laid out as cmd_data
  typedef struct packed {
    logic [7:0] user;
    logic ns;
    logic ido;
    logic ro;
    logic [2:0] tc;
    logic [5:0] stream;
    logic [11:0] len_m1;
    logic [63:0] offset;
  } command_t;

  // Completion status codes
  localparam logic [2:0] STATUS_SC = 3'b000;
  localparam logic [2:0] STATUS_UR = 3'b001;
  localparam logic [2:0] STATUS_CA = 3'b100;

  // Register addresses
  localparam logic [7:0] REG_PORT_CTRL = 8'h00;
  localparam logic [7:0] REG_BAR_LO = 8'h01;
  localparam logic [7:0] REG_BAR_HI = 8'h02;
  localparam logic [7:0] REG_IDS = 8'h03;
  localparam logic [7:0] REG_COUNT = 8'h04;
  localparam logic [7:0] REG_BLOCK_ID = 8'h40;
  localparam logic [7:0] NODE_ID = 8'h10;

  // Command decode
  function automatic logic [63:0] command_last(command_t command);
    return command.offset + 64'(command.len_m1);
  endfunction

  function automatic int request_count(command_t command);
    return int'((command_last(command) >> 9) - (command.offset >> 9)) + 1;
  endfunction

  function automatic int slot_count(command_t command);
    return int'((command_last(command) >> 7) - (command.offset >> 7)) + 1;
  endfunction

  function automatic int beat_count(command_t command);
    return int'((command_last(command) >> 6) - (command.offset >> 6)) + 1;
  endfunction

  // Request bounds, as window offsets
  function automatic logic [63:0] request_first(command_t command, int request);
    if (request == 0) begin
      return command.offset;
    end
    return ((command.offset >> 9) + 64'(request)) << 9;
  endfunction

  function automatic logic [63:0] request_last(command_t command, int request);
    logic [63:0] block_last;
    logic [63:0] last;
    block_last = (((command.offset >> 9) + 64'(request) + 64'd1) << 9) - 64'd1;
    last = command_last(command);
    return (block_last < last) ? block_last : last;
  endfunction

  function automatic int dword_count(logic [63:0] first, logic [63:0] last);
    return int'((last >> 2) - (first >> 2)) + 1;
  endfunction

  // Byte enables of a request's first and last DW
  function automatic logic [3:0] first_byte_enable(logic [63:0] first, logic [63:0] last);
    logic [3:0] enable;
    enable = 4'b1111 << first[1:0];
    if (dword_count(first, last) == 1) begin
      enable = enable & (4'b1111 >> (2'd3 - last[1:0]));
    end
    return enable;
  endfunction

  function automatic logic [3:0] last_byte_enable(logic [63:0] first, logic [63:0] last);
    if (dword_count(first, last) == 1) begin
      return 4'b0000;
    end
    return 4'b1111 >> (2'd3 - last[1:0]);
  endfunction

  // Memory read request header
  function automatic logic [127:0] request_header(command_t command, int request, logic [63:0] bar,
                                                  logic [15:0] requester, logic [7:0] tag);
    logic [63:0] first;
    logic [63:0] last;
    logic [63:0] address;
    logic [9:0] length;
    logic four_dw;
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    logic [31:0] dw3;
    first = request_first(command, request);
    last = request_last(command, request);
    address = bar + first;
    length = 10'(dword_count(first, last));
    four_dw = (address[63:32] != 32'd0);
    dw0 = {2'b00, four_dw, 5'b00000, 1'b0, command.tc, 1'b0, command.ido, 4'b0000, command.ro,
           command.ns, 2'b00, length};
    dw1 = {requester, tag, last_byte_enable(first, last), first_byte_enable(first, last)};
    if (four_dw) begin
      dw2 = address[63:32];
      dw3 = {address[31:2], 2'b00};
    end else begin
      dw2 = {address[31:2], 2'b00};
      dw3 = 32'd0;
    end
    return {dw3, dw2, dw1, dw0};
  endfunction

  // Header fields, for reports
  function automatic string header_text(logic [127:0] header);
    return $sformatf("fmt=%0d type=%0d tc=%0d ido=%0d ro=%0d ns=%0d len=%0d rid=%04h tag=%0d lbe=%b fbe=%b dw2=%08h dw3=%08h rsvd=%0d",
                     header[31:29], header[28:24], header[22:20], header[18], header[13], header[12],
                     header[9:0], header[63:48], header[47:40], header[39:36], header[35:32],
                     header[95:64], header[127:96],
                     (header[23] | header[19] | (header[17:14] != 4'd0) | (header[11:10] != 2'd0)));
  endfunction

  function automatic logic [63:0] header_address(logic [127:0] header);
    if (header[29]) begin
      return {header[95:64], header[127:98], 2'b00};
    end
    return {32'd0, header[95:66], 2'b00};
  endfunction

  // Completion header
  function automatic logic [95:0] completion_header(logic [2:0] status, logic [11:0] byte_count,
                                                    logic [7:0] tag, logic [6:0] lower_address,
                                                    logic [9:0] length, logic [2:0] tc, logic ro,
                                                    logic ido, logic [15:0] requester);
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    dw0 = {1'b0, (length != 10'd0), 1'b0, 5'b01010, 1'b0, tc, 1'b0, ido, 4'b0000, ro, 1'b0, 2'b00,
           length};
    dw1 = {16'h0100, status, 1'b0, byte_count};
    dw2 = {requester, tag, 1'b0, lower_address};
    return {dw2, dw1, dw0};
  endfunction

  // Last completion of a request
  function automatic bit completion_is_last(logic [2:0] status, int byte_count, int length,
                                            logic [6:0] lower_address);
    return (status == STATUS_SC) && (byte_count <= 4 * length - int'(lower_address[1:0]));
  endfunction

  // Memory contents by window offset
  function automatic logic [31:0] memory_dword(logic [63:0] dword_index);
    logic [63:0] mix;
    mix = dword_index * 64'h9E37_79B9_7F4A_7C15;
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58_476D_1CE4_E5B9;
    mix = mix ^ (mix >> 32);
    return mix[31:0];
  endfunction

  function automatic logic [7:0] memory_byte(logic [63:0] offset);
    logic [31:0] dword;
    dword = memory_dword(offset >> 2);
    return dword[8 * offset[1:0] +: 8];
  endfunction

  // Return beats
  function automatic logic [63:0] beat_offset(command_t command, int beat);
    return ((command.offset >> 6) + 64'(beat)) << 6;
  endfunction

  function automatic logic [5:0] beat_start(command_t command, int beat);
    return (beat == 0) ? command.offset[5:0] : 6'd0;
  endfunction

  function automatic logic [5:0] beat_end(command_t command, int beat);
    logic [63:0] last;
    last = command_last(command);
    return (beat == beat_count(command) - 1) ? last[5:0] : 6'd63;
  endfunction

  function automatic int beat_slot(command_t command, int beat);
    return int'((beat_offset(command, beat) >> 7) - (command.offset >> 7));
  endfunction

  // Every slot lies in one request, so a beat's error mark is its request's
  function automatic int beat_request(command_t command, int beat);
    return int'((beat_offset(command, beat) >> 9) - (command.offset >> 9));
  endfunction

  // Ordering stamp of a request's last completion
  // Zero means no wait. Counts are posted-write arrivals since the link came up,
  // including an arrival in the completion's own sop cycle.
  function automatic int completion_stamp(logic ro, logic ido, int arrivals,
                                          int arrivals_through_device_write);
    if (ro) begin
      return 0;
    end
    if (ido) begin
      return arrivals_through_device_write;
    end
    return arrivals;
  endfunction

  // Registers: port K's registers sit at 0x10*K plus the field address
  function automatic bit port_register(logic [7:0] address);
    return (address[7:4] < 4'd4) && (address[3:0] <= 4'd4);
  endfunction

  function automatic logic [31:0] register_reset_value(logic [7:0] address);
    if (address == REG_BLOCK_ID) begin
      return 32'h4E50_0001;
    end
    if (port_register(address) && address[3:0] == REG_PORT_CTRL[3:0]) begin
      return 32'h0000_4000;
    end
    return 32'd0;
  endfunction

  // Bits that a write changes
  function automatic logic [31:0] register_write_mask(logic [7:0] address);
    if (!port_register(address)) begin
      return 32'd0;
    end
    case (address[3:0])
      REG_PORT_CTRL[3:0]: return 32'h00FF_FF01;
      REG_BAR_LO[3:0]: return 32'hFFFF_F000;
      REG_BAR_HI[3:0]: return 32'hFFFF_FFFF;
      REG_IDS[3:0]: return 32'hFFFF_FFFF;
      default: return 32'd0;
    endcase
  endfunction

endpackage
