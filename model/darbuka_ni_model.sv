// Darbuka-NI reference model

package darbuka_ni_model_pkg;

  localparam int MAX_SOURCES = 32;
  localparam int MAX_ENTRIES = 128;

  // Credit checks look this many cycles back, which covers a header that
  // waits in the transmitter behind a slow router.
  localparam int WINDOW = 256;

  // request opcodes
  localparam bit [1:0] REQ_READ = 2'd0;
  localparam bit [1:0] REQ_WRITE = 2'd1;
  localparam bit [1:0] REQ_RELEASE = 2'd2;
  localparam bit [1:0] REQ_RESERVED = 2'd3;

  // response opcodes
  localparam bit [1:0] RSP_READ = 2'd0;
  localparam bit [1:0] RSP_WRITE = 2'd1;
  localparam bit [1:0] RSP_CREDIT = 2'd2;

  // error status bits
  localparam int ERR_VN = 0;
  localparam int ERR_OPCODE = 1;
  localparam int ERR_SOURCE = 2;
  localparam int ERR_CREDIT = 3;
  localparam int ERR_FRAMING = 4;
  localparam int ERR_NODATA = 5;
  localparam int ERR_AXI = 6;

  // receiver packet states
  localparam int RX_IDLE = 0;
  localparam int RX_WAIT_DATA = 1;
  localparam int RX_DISCARD = 2;

  // Address regions by bits [31:28]. Regions below SHARED are private to
  // the source in bits [27:23], so their read data can be predicted.
  localparam bit [3:0] REGION_PRIVATE = 4'h1;
  localparam bit [3:0] REGION_SHARED = 4'hC;
  localparam bit [3:0] REGION_SLVERR = 4'hD;
  localparam bit [3:0] REGION_DECERR = 4'hE;

  // register map
  localparam bit [11:0] REG_INFO = 12'h000;
  localparam bit [11:0] REG_THRESHOLD = 12'h004;
  localparam bit [11:0] REG_ERROR_STATUS = 12'h008;
  localparam bit [11:0] REG_ERROR_COUNT = 12'h00C;
  localparam bit [11:0] REG_REQ_COUNT = 12'h010;
  localparam bit [11:0] REG_RESP_COUNT = 12'h014;
  localparam bit [11:0] REG_CREDIT_PACKET_COUNT = 12'h018;
  localparam bit [11:0] REG_ALLOT = 12'h100;
  localparam bit [11:0] REG_CREDIT_STATE = 12'h200;

  localparam bit [1:0] AXI_OKAY = 2'd0;
  localparam bit [1:0] AXI_SLVERR = 2'd2;
  localparam bit [1:0] AXI_DECERR = 2'd3;

  function automatic bit [511:0] request_header(bit [1:0] opcode, bit [4:0] source, bit [7:0] tag,
                                                bit [31:0] address, bit [3:0] qos);
    bit [511:0] flit;
    flit = '0;
    flit[1:0] = opcode;
    flit[6:2] = source;
    flit[14:7] = tag;
    flit[46:15] = address;
    flit[50:47] = qos;
    return flit;
  endfunction

  function automatic bit [511:0] initial_line(bit [25:0] line);
    bit [511:0] value;
    for (int lane = 0; lane < 16; lane++) begin
      value[32*lane +: 32] = {line, lane[3:0], 2'b10};
    end
    return value;
  endfunction

  function automatic bit [63:0] lane_strobe(bit [15:0] lanes);
    bit [63:0] strobe;
    for (int lane = 0; lane < 16; lane++) begin
      strobe[4*lane +: 4] = {4{lanes[lane]}};
    end
    return strobe;
  endfunction

  function automatic bit [511:0] merge_lanes(bit [511:0] old_data, bit [511:0] new_data, bit [15:0] lanes);
    bit [511:0] value;
    for (int lane = 0; lane < 16; lane++) begin
      value[32*lane +: 32] = lanes[lane] ? new_data[32*lane +: 32] : old_data[32*lane +: 32];
    end
    return value;
  endfunction

  function automatic string choose(bit condition, string when_set, string when_clear);
    if (condition) begin
      return when_set;
    end
    return when_clear;
  endfunction

  function automatic bit line_private(bit [31:0] address);
    return address[31:28] < REGION_SHARED;
  endfunction

  function automatic bit [31:0] private_address(int source, int index);
    bit [4:0] source_bits;
    bit [16:0] index_bits;
    source_bits = source[4:0];
    index_bits = index[16:0];
    return {REGION_PRIVATE, source_bits, index_bits, 6'b0};
  endfunction

  class ni_request;
    int source;
    int ordinal;
    bit write;
    bit [7:0] tag;
    bit [31:0] address;
    bit [3:0] qos;
    bit [511:0] data;
    bit [15:0] lanes;
    bit data_seen;
    bit predicted;
    bit [511:0] expected;
    int last_flit_cycle;
    bit issued;
    int id;
    int issue_cycle;
    bit complete;
    int complete_cycle;
    bit [1:0] status;
    bit [511:0] read_data;

    function new();
      source = 0;
      ordinal = 0;
      write = 0;
      tag = '0;
      address = '0;
      qos = '0;
      data = '0;
      lanes = '0;
      data_seen = 0;
      predicted = 0;
      expected = '0;
      last_flit_cycle = 0;
      issued = 0;
      id = 0;
      issue_cycle = 0;
      complete = 0;
      complete_cycle = 0;
      status = '0;
      read_data = '0;
    endfunction

    function string name();
      string kind;
      kind = "read";
      if (write) begin
        kind = "write";
      end
      return $sformatf("%s source %0d tag %0d line 0x%07h", kind, source, tag, address[31:6]);
    endfunction
  endclass

  // One register access, with its times in register clock edges.
  class csr_access;
    bit write;
    bit has_address;
    bit has_data;
    int first_take;
    int complete;
    int start;
    int answer;
    bit caught;
    bit order_free;

    function new(bit is_write, int taken);
      write = is_write;
      has_address = 0;
      has_data = 0;
      first_take = taken;
      complete = -1;
      start = -1;
      answer = -1;
      caught = 0;
      order_free = 0;
    endfunction
  endclass

  class ni_model;
    int n_sources;
    int credits;
    int cycle;
    int failures;
    int first_failure_cycle;

    // receiver packet state
    int rx_state;
    ni_request rx_write;

    // credits as the sources see them at link_out
    int held[MAX_SOURCES];
    int allot[MAX_SOURCES];
    int allot_peak[MAX_SOURCES];
    int allot_changed[MAX_SOURCES];
    int zero_seen[MAX_SOURCES];
    int draw_cycle[MAX_SOURCES];
    bit draw_from_full[MAX_SOURCES];
    int refunds[MAX_SOURCES];
    int threshold;
    int threshold_changed;

    // accepted requests per source in acceptance order, until answered
    ni_request pending[MAX_SOURCES][$];
    int ordinal[MAX_SOURCES];
    ni_request entry[MAX_ENTRIES];

    // private lines as the sources have written them
    bit [511:0] shadow[bit [25:0]];

    // response stream
    bit data_expected;
    ni_request data_owner;

    // register figures
    bit [31:0] req_count;
    bit [31:0] resp_count;
    bit [31:0] credit_packet_count;
    int error_count;
    bit [6:0] error_status;

    // statistics
    int credit_packets_to[MAX_SOURCES];
    int credits_returned_to[MAX_SOURCES];
    int max_request_latency;
    int max_response_latency;

    // block-side counts of the sources whose credit timing is checked
    bit timed[MAX_SOURCES];
    int timed_from[MAX_SOURCES];
    int block_held[MAX_SOURCES];
    int block_owed[MAX_SOURCES];
    int credit_header[MAX_SOURCES];
    int event_cycle[$];
    int event_source[$];
    int event_held[$];
    int event_owed[$];
    int read_selected;
    int due_cycles_checked;

    // register port service
    int csr_edge;
    int csr_reset_edge;
    bit csr_in_reset;
    int csr_free_edge;
    csr_access csr_forming[$];
    csr_access csr_waiting[$];
    csr_access csr_serving;
    csr_access csr_placed_b[$];
    csr_access csr_placed_r[$];
    int csr_caught_count;

    function new();
      n_sources = 16;
      credits = 8;
      cycle = 0;
      failures = 0;
      first_failure_cycle = 0;
      max_request_latency = 0;
      max_response_latency = 0;
      due_cycles_checked = 0;
      csr_edge = 0;
      csr_reset_edge = -1;
      csr_in_reset = 0;
      csr_caught_count = 0;
      csr_port_reset();
      reset(0);
    endfunction

    function void fail(string what);
      if (failures == 0) begin
        first_failure_cycle = cycle;
      end
      failures++;
      if (failures <= 20) begin
        $display("BENCH FAIL cycle %0d: %s", cycle, what);
      end
    endfunction

    function void configure(int sources, int source_credits);
      n_sources = sources;
      credits = source_credits;
      reset(cycle);
    endfunction

    function int default_threshold();
      return credits / 2 > 1 ? credits / 2 : 1;
    endfunction

    // Core reset: the block, the sources, the routers and the memory port
    // of this channel all start again, and the memory keeps its contents.
    function void reset(int now);
      rx_state = RX_IDLE;
      rx_write = null;
      for (int s = 0; s < MAX_SOURCES; s++) begin
        held[s] = credits;
        allot[s] = credits;
        allot_peak[s] = credits;
        allot_changed[s] = now;
        zero_seen[s] = -WINDOW - 1;
        draw_cycle[s] = -WINDOW - 1;
        draw_from_full[s] = 0;
        refunds[s] = 0;
        pending[s].delete();
        ordinal[s] = 0;
        credit_packets_to[s] = 0;
        credits_returned_to[s] = 0;
        timed[s] = 0;
        credit_header[s] = -1;
      end
      event_cycle.delete();
      event_source.delete();
      event_held.delete();
      event_owed.delete();
      read_selected = -1;
      for (int id = 0; id < MAX_ENTRIES; id++) begin
        entry[id] = null;
      end
      threshold = default_threshold();
      threshold_changed = now;
      data_expected = 0;
      data_owner = null;
      req_count = 0;
      resp_count = 0;
      credit_packet_count = 0;
      error_count = 0;
      error_status = '0;
    endfunction

    // After a core reset the sources know their lines as memory holds them.
    function void forget_lines();
      shadow.delete();
    endfunction

    function void set_shadow(bit [25:0] line, bit [511:0] value);
      shadow[line] = value;
    endfunction

    function bit [511:0] shadow_line(bit [25:0] line);
      if (shadow.exists(line)) begin
        return shadow[line];
      end
      return initial_line(line);
    endfunction

    function void protocol_error(int kind);
      error_status[kind] = 1'b1;
      if (kind != ERR_AXI && error_count < 65535) begin
        error_count++;
      end
    endfunction

    // The largest allotment in force over the window.
    function int allot_bound(int s);
      if (cycle - allot_changed[s] <= WINDOW) begin
        return allot_peak[s];
      end
      return allot[s];
    endfunction

    // A header that draws down a credit, counted when it is sent.
    function void draw(int s);
      draw_from_full[s] = held[s] == allot[s] && pending[s].size() == 0 && refunds[s] == 0
                          && cycle - allot_changed[s] > WINDOW;
      draw_cycle[s] = cycle;
      credit_event(s, cycle + 1, -1, 0);
      held[s]--;
      if (held[s] == 0) begin
        zero_seen[s] = cycle;
      end
    endfunction

    // A source at zero credits whose block-side count is certainly zero too:
    // its allotment is one, it was settled with that one credit, and it spent
    // it at most two cycles ago, too early for the block to have freed it.
    function bit credit_known_zero(int s);
      return held[s] == 0 && allot[s] == 1 && draw_from_full[s] && cycle - draw_cycle[s] <= 2;
    endfunction

    function void accept(ni_request request);
      request.ordinal = ordinal[request.source];
      ordinal[request.source]++;
      pending[request.source].push_back(request);
      if (!request.write) begin
        request.predicted = line_private(request.address);
        request.expected = shadow_line(request.address[31:6]);
      end
    endfunction


    function void write_data(ni_request request, bit [15:0] lanes, bit [511:0] data);
      request.lanes = lanes;
      request.data = data;
      request.data_seen = 1;
      request.last_flit_cycle = cycle;
      if (line_private(request.address)) begin
        shadow[request.address[31:6]] = merge_lanes(shadow_line(request.address[31:6]), data, lanes);
      end
      accept(request);
    endfunction

    // Inbound flit as the receiver must take it. Returns the accepted
    // request for a header, else null.
    function ni_request link_in(bit vn, bit first, bit last, bit [15:0] lanes, bit [511:0] data);
      ni_request request;
      bit [1:0] opcode;
      int source;

      // drop response-network flits in any state
      if (vn) begin
        protocol_error(ERR_VN);
        return null;
      end

      // take the write data, or drop a write left without it
      if (rx_state == RX_WAIT_DATA) begin
        if (!first) begin
          write_data(rx_write, lanes, data);
          rx_write = null;
          if (last) begin
            rx_state = RX_IDLE;
          end else begin
            protocol_error(ERR_FRAMING);
            rx_state = RX_DISCARD;
          end
          return null;
        end
        protocol_error(ERR_NODATA);
        refunds[rx_write.source]++;
        timed[rx_write.source] = 0;
        rx_write = null;
        rx_state = RX_IDLE;
      end

      // discard the rest of a dropped packet
      if (rx_state == RX_DISCARD && !first) begin
        if (last) begin
          rx_state = RX_IDLE;
        end
        return null;
      end

      // drop an orphan flit
      if (!first) begin
        protocol_error(ERR_FRAMING);
        rx_state = last ? RX_IDLE : RX_DISCARD;
        return null;
      end

      // check the header in order
      rx_state = last ? RX_IDLE : RX_DISCARD;
      opcode = data[1:0];
      source = data[6:2];
      if (opcode == REQ_RESERVED || opcode == REQ_RELEASE) begin
        protocol_error(ERR_OPCODE);
        return null;
      end
      if (source >= n_sources) begin
        protocol_error(ERR_SOURCE);
        return null;
      end
      if (held[source] == 0) begin
        if (!credit_known_zero(source)) begin
          fail($sformatf("bench sent source %0d without a credit where the block count is unknown", source));
        end
        protocol_error(ERR_CREDIT);
        return null;
      end
      if ((opcode == REQ_READ && !last) || (opcode == REQ_WRITE && last)) begin
        protocol_error(ERR_FRAMING);
        draw(source);
        refunds[source]++;
        timed[source] = 0;
        return null;
      end

      // accept the request
      draw(source);
      req_count++;
      request = new();
      request.source = source;
      request.write = opcode == REQ_WRITE;
      request.tag = data[14:7];
      request.address = data[46:15];
      request.qos = data[50:47];
      request.last_flit_cycle = cycle;
      if (request.write) begin
        rx_write = request;
        rx_state = RX_WAIT_DATA;
      end else begin
        accept(request);
      end
      return request;
    endfunction

    // First cycle in which an AXI command is valid.
    function ni_request axi_command(bit write, bit [6:0] id, bit [31:0] address, bit [3:0] qos);
      ni_request request;
      int s;
      int slot;
      s = id / credits;
      slot = id % credits;

      // find the oldest unissued request that owns this reorder entry
      request = null;
      foreach (pending[s][i]) begin
        if (!pending[s][i].issued && pending[s][i].ordinal % credits == slot) begin
          request = pending[s][i];
          break;
        end
      end
      if (request == null) begin
        fail($sformatf("AXI %s ID %0d address 0x%08h matches no request of source %0d", choose(write, "AW", "AR"),
                       id, address, s));
        return null;
      end
      if (request.write != write || request.address[31:6] != address[31:6] || address[5:0] != 0
          || request.qos != qos) begin
        fail($sformatf("AXI %s ID %0d address 0x%08h qos %0d, expected %s address 0x%08h qos %0d",
                       choose(write, "AW", "AR"), id, address, qos, request.name(), {request.address[31:6], 6'b0},
                       request.qos));
      end

      // check issue order, reuse of the reorder entry and the same-line hold
      foreach (pending[s][i]) begin
        ni_request older;
        older = pending[s][i];
        if (older.ordinal >= request.ordinal) begin
          break;
        end
        if (!older.issued && older.write == write) begin
          fail($sformatf("%s issued before the older %s", request.name(), older.name()));
        end
        if (older.ordinal == request.ordinal - credits && !(older.complete && older.complete_cycle < cycle)) begin
          fail($sformatf("%s reuses ID %0d before %s completed", request.name(), id, older.name()));
        end
        if (older.address[31:6] == request.address[31:6] && (older.write || request.write)
            && !(older.complete && older.complete_cycle < cycle)) begin
          fail($sformatf("%s issued before the same-line %s completed", request.name(), older.name()));
        end
      end
      credit_event(s, cycle - 1, 0, 1);
      request.issued = 1;
      request.id = id;
      request.issue_cycle = cycle;
      entry[id] = request;
      if (cycle - request.last_flit_cycle > max_request_latency) begin
        max_request_latency = cycle - request.last_flit_cycle;
      end
      return request;
    endfunction

    function void axi_write_data(ni_request request, bit [511:0] data, bit [63:0] strobe, bit last);
      if (data != request.data || strobe != lane_strobe(request.lanes) || !last) begin
        fail($sformatf("AXI W for %s: strobe %016h last %0d, expected strobe %016h and its data", request.name(),
                       strobe, last, lane_strobe(request.lanes)));
      end
    endfunction

    // R or B handshake.
    function void axi_response(bit write, bit [6:0] id, bit [1:0] status, bit [511:0] data);
      ni_request request;
      request = entry[id];
      if (request == null || !request.issued || request.complete || request.write != write) begin
        fail($sformatf("AXI %s for ID %0d, which has no outstanding %s", choose(write, "B", "R"), id,
                       choose(write, "write", "read")));
        return;
      end
      request.complete = 1;
      request.complete_cycle = cycle;
      request.status = status;
      request.read_data = data;
    endfunction

    // Outbound flit on the response network.
    function void link_out(bit first, bit last, bit [15:0] lanes, bit [511:0] data);
      bit [1:0] opcode;
      int dest;
      bit [7:0] tag;
      bit [1:0] status;
      int returned;
      ni_request request;

      // check the data flit of a read response
      if (data_expected) begin
        request = data_owner;
        data_expected = 0;
        data_owner = null;
        if (first || !last || lanes != 16'hFFFF) begin
          fail($sformatf("data flit of %s framed first %0d last %0d lanes %04h", request.name(), first, last,
                         lanes));
        end
        if (data != request.read_data) begin
          fail($sformatf("data flit of %s differs from the AXI read data", request.name()));
        end else if (request.predicted && request.status == AXI_OKAY && data != request.expected) begin
          fail($sformatf("data flit of %s differs from the line as the source wrote it", request.name()));
        end
        if (cycle - request.complete_cycle > max_response_latency) begin
          max_response_latency = cycle - request.complete_cycle;
        end
        return;
      end

      // decode the header
      if (!first) begin
        fail("response flit without a header");
        return;
      end
      opcode = data[1:0];
      dest = data[6:2];
      tag = data[14:7];
      status = data[16:15];
      returned = data[20:17];
      if (data[511:21] != 0 || lanes != 16'h0001) begin
        fail($sformatf("response header for source %0d has reserved bits set or lanes %04h", dest, lanes));
      end
      if (dest >= n_sources) begin
        fail($sformatf("response header for source %0d", dest));
        return;
      end

      // match a response to its request, or check a credit packet
      if (opcode == RSP_READ || opcode == RSP_WRITE) begin
        if (pending[dest].size() == 0) begin
          fail($sformatf("response opcode %0d tag %0d for source %0d, which has no request", opcode, tag, dest));
          return;
        end
        request = pending[dest].pop_front();
        if (request.write != (opcode == RSP_WRITE) || request.tag != tag) begin
          fail($sformatf("response opcode %0d tag %0d for source %0d, expected %s", opcode, tag, dest,
                         request.name()));
        end
        if (!(request.complete && request.complete_cycle < cycle)) begin
          fail($sformatf("response for %s before its AXI response", request.name()));
        end else if (status != request.status) begin
          fail($sformatf("response for %s has status %0d, AXI gave %0d", request.name(), status, request.status));
        end
        if (last != (opcode == RSP_WRITE)) begin
          fail($sformatf("response header for %s has last %0d", request.name(), last));
        end
        if (opcode == RSP_READ) begin
          data_expected = 1;
          data_owner = request;
          read_selected = cycle - 3;
        end
        resp_count++;
      end else if (opcode == RSP_CREDIT) begin
        if (!last || status != 0) begin
          fail($sformatf("credit packet for source %0d has last %0d status %0d", dest, last, status));
        end
        if (returned == 0) begin
          fail($sformatf("credit packet for source %0d returns no credit", dest));
        end
        if (returned < threshold && returned < allot[dest] && cycle - threshold_changed > WINDOW
            && cycle - allot_changed[dest] > WINDOW && held[dest] > 0 && cycle - zero_seen[dest] > WINDOW) begin
          fail($sformatf("credit packet for source %0d returns %0d below threshold %0d while the source held %0d",
                         dest, returned, threshold, held[dest]));
        end
        credit_packet_count++;
        credit_packets_to[dest]++;
      end else begin
        fail($sformatf("response header with opcode %0d", opcode));
        return;
      end

      // add the returned credits
      if (returned > 0) begin
        credit_event(dest, cycle - 3, returned, -returned);
        credit_header[dest] = cycle;
        if (held[dest] == 0) begin
          zero_seen[dest] = cycle;
        end
        held[dest] += returned;
        credits_returned_to[dest] += returned;
        if (held[dest] > allot_bound(dest)) begin
          fail($sformatf("source %0d holds %0d credits, above its allotment %0d", dest, held[dest],
                         allot_bound(dest)));
        end
      end
    endfunction

    function void allot_written(int s, int value);
      if (cycle - allot_changed[s] > WINDOW) begin
        allot_peak[s] = allot[s];
      end
      if (value > allot_peak[s]) begin
        allot_peak[s] = value;
      end
      allot[s] = value;
      allot_changed[s] = cycle;
      timed[s] = 0;
    endfunction

    function void threshold_written(int value);
      threshold = value;
      threshold_changed = cycle;
      for (int s = 0; s < MAX_SOURCES; s++) begin
        timed[s] = 0;
      end
    endfunction

    // Start following the block-side counts of a settled source, whose
    // credits are all back and which has nothing in the block.
    function void time_credits(int s);
      timed[s] = 1;
      timed_from[s] = cycle;
      block_held[s] = held[s];
      block_owed[s] = allot[s] - held[s];
    endfunction

    function void stop_timing();
      for (int s = 0; s < MAX_SOURCES; s++) begin
        timed[s] = 0;
      end
      event_cycle.delete();
      event_source.delete();
      event_held.delete();
      event_owed.delete();
    endfunction

    // A change of held and owed that takes effect at the end of a cycle.
    function void credit_event(int s, int effective, int held_change, int owed_change);
      if (!timed[s]) begin
        return;
      end
      event_cycle.push_back(effective);
      event_source.push_back(s);
      event_held.push_back(held_change);
      event_owed.push_back(owed_change);
    endfunction

    // A source that is credit due at the end of cycle y, with no other source
    // sending, must have its credits selected in cycle y + 1, so they are on
    // link_out in cycle y + 4, unless y + 1 is the data slot of a read. Every
    // event of cycle y has been seen by the time link_out shows cycle y + 4.
    function void check_credit_timing();
      int y;
      int level;
      bit due;
      y = cycle - 4;
      for (int i = event_cycle.size() - 1; i >= 0; i--) begin
        if (event_cycle[i] <= y) begin
          block_held[event_source[i]] += event_held[i];
          block_owed[event_source[i]] += event_owed[i];
          event_cycle.delete(i);
          event_source.delete(i);
          event_held.delete(i);
          event_owed.delete(i);
        end
      end
      for (int s = 0; s < n_sources; s++) begin
        if (!timed[s] || y < timed_from[s]) begin
          continue;
        end
        level = threshold < allot[s] ? threshold : allot[s];
        due = block_owed[s] > 0 && (block_owed[s] >= level || block_held[s] == 0);
        if (due && read_selected != y) begin
          due_cycles_checked++;
          if (credit_header[s] != cycle) begin
            fail($sformatf("source %0d credit due at the end of cycle %0d (held %0d, owed %0d), but no credits on link_out in cycle %0d",
                           s, y, block_held[s], block_owed[s], cycle));
          end
        end
      end
    endfunction

    // The register port loses everything it holds.
    function void csr_port_reset();
      csr_forming.delete();
      csr_waiting.delete();
      csr_serving = null;
      csr_placed_b.delete();
      csr_placed_r.delete();
      csr_free_edge = 0;
    endfunction

    function void csr_part(bit address);
      csr_access access;
      access = null;
      foreach (csr_forming[i]) begin
        if ((address && !csr_forming[i].has_address) || (!address && !csr_forming[i].has_data)) begin
          access = csr_forming[i];
          break;
        end
      end
      if (access == null) begin
        access = new(1'b1, csr_edge);
        csr_forming.push_back(access);
      end
      if (address) begin
        access.has_address = 1;
      end else begin
        access.has_data = 1;
      end
    endfunction

    // One register clock edge. The port sees the core reset at this edge, takes
    // the transfers whose valid and ready are high, and can place a response on
    // a channel whose pins are free (valid low, or ready high).
    function void csr_clock(bit core_reset, bit aw_take, bit w_take, bit ar_take, bit b_free, bit r_free);
      bit write_complete;
      csr_access access;
      csr_edge++;
      if (core_reset && !csr_in_reset) begin
        csr_reset_edge = csr_edge;
      end
      csr_in_reset = core_reset;

      // fail what the port holds and has no answer for
      if (core_reset) begin
        foreach (csr_forming[i]) begin
          csr_forming[i].caught = 1;
        end
        foreach (csr_waiting[i]) begin
          csr_waiting[i].caught = 1;
        end
      end

      // answer the access in service, then place its response
      if (csr_serving != null) begin
        if (csr_serving.answer < 0) begin
          csr_serving.answer = csr_edge;
          if (core_reset) begin
            csr_serving.caught = 1;
          end
        end else if (csr_serving.write ? b_free : r_free) begin
          if (csr_serving.write) begin
            csr_placed_b.push_back(csr_serving);
          end else begin
            csr_placed_r.push_back(csr_serving);
          end
          csr_serving = null;
          csr_free_edge = csr_edge + 1;
        end
      end

      // take the transfers, a write once both halves are in
      if (aw_take) begin
        csr_part(1'b1);
      end
      if (w_take) begin
        csr_part(1'b0);
      end
      write_complete = 0;
      while (csr_forming.size() != 0 && csr_forming[0].has_address && csr_forming[0].has_data) begin
        access = csr_forming.pop_front();
        access.complete = csr_edge;
        csr_waiting.push_back(access);
        write_complete = 1;
      end
      if (ar_take) begin
        access = new(1'b0, csr_edge);
        access.complete = csr_edge;
        if (write_complete) begin
          access.order_free = 1;
          csr_waiting[csr_waiting.size() - 1].order_free = 1;
        end
        csr_waiting.push_back(access);
      end

      // start the oldest complete access two edges after it is in
      if (csr_serving == null && csr_edge >= csr_free_edge && csr_waiting.size() != 0
          && csr_waiting[0].complete <= csr_edge - 2) begin
        csr_serving = csr_waiting.pop_front();
        csr_serving.start = csr_edge;
        if (core_reset) begin
          csr_serving.caught = 1;
        end
        if (csr_serving.caught) begin
          csr_serving.answer = csr_edge;
        end
      end
    endfunction

    // The response taken by the master: a caught access gets SLVERR with data 0.
    function csr_access csr_response(bit write, bit [1:0] resp, bit [31:0] data);
      csr_access access;
      if (write ? csr_placed_b.size() == 0 : csr_placed_r.size() == 0) begin
        fail($sformatf("register %s response that the port had not placed", choose(write, "write", "read")));
        return null;
      end
      access = write ? csr_placed_b.pop_front() : csr_placed_r.pop_front();
      if (access.caught && !access.order_free) begin
        csr_caught_count++;
        if (resp != AXI_SLVERR || data != 0) begin
          fail($sformatf("register %s caught by the core reset (taken at edge %0d, reset at %0d) answered %0d data %08h, expected SLVERR and 0",
                         choose(write, "write", "read"), access.first_take, csr_reset_edge, resp, data));
        end
      end
      return access;
    endfunction

    // Every accepted request answered, and no packet half received.
    function bit idle();
      if (rx_state == RX_WAIT_DATA || data_expected) begin
        return 0;
      end
      for (int s = 0; s < n_sources; s++) begin
        if (pending[s].size() != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function int unanswered();
      int count;
      count = 0;
      for (int s = 0; s < n_sources; s++) begin
        count += pending[s].size();
      end
      return count;
    endfunction

    function void report_unanswered();
      int shown;
      shown = 0;
      for (int s = 0; s < n_sources; s++) begin
        foreach (pending[s][i]) begin
          if (shown < 8) begin
            fail($sformatf("never answered: %s (issued %0d, complete %0d)", pending[s][i].name(),
                           pending[s][i].issued, pending[s][i].complete));
          end
          shown++;
        end
      end
    endfunction

    // CREDIT_STATE of a settled source: every due credit has been returned.
    function void check_credit_state(int s, bit [31:0] value);
      int owed;
      bit due;
      owed = allot[s] - held[s];
      due = owed > 0 && (owed >= threshold || owed >= allot[s] || held[s] == 0);
      if (value[7:0] != held[s][7:0] || value[15:8] != owed[7:0] || value[31:16] != 0) begin
        fail($sformatf("CREDIT_STATE[%0d] = %08h, expected held %0d owed %0d and nothing outstanding", s, value,
                       held[s], owed));
      end
      if (due) begin
        fail($sformatf("source %0d is owed %0d credits with threshold %0d and holds %0d, but none came back", s,
                       owed, threshold, held[s]));
      end
    endfunction
  endclass

endpackage
