// Darbuka-NI top-level testbench

`timescale 1ns/1ps

module darbuka_ni_tb;
  import darbuka_ni_model_pkg::*;

  // clocks, resets, scan
  logic clk;
  logic rst_n;
  logic clk_csr_en;
  logic csr_rst_n;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // NoC link, inbound
  logic link_in_valid;
  logic link_in_vn;
  logic link_in_first;
  logic link_in_last;
  logic [15:0] link_in_lane_en;
  logic [511:0] link_in_data;
  logic [1:0] link_in_credit;

  // NoC link, outbound
  logic link_out_valid;
  logic link_out_vn;
  logic link_out_first;
  logic link_out_last;
  logic [15:0] link_out_lane_en;
  logic [511:0] link_out_data;
  logic [1:0] link_out_credit;

  // AXI4 write
  logic [6:0] axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awqos;
  logic axi_awvalid;
  logic axi_awready;
  logic [511:0] axi_wdata;
  logic [63:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready;
  logic [6:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;

  // AXI4 read
  logic [6:0] axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arqos;
  logic axi_arvalid;
  logic axi_arready;
  logic [6:0] axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid;
  logic axi_rready;

  // AXI4-Lite registers
  logic [11:0] csr_awaddr;
  logic csr_awvalid;
  logic csr_awready;
  logic [31:0] csr_wdata;
  logic [3:0] csr_wstrb;
  logic csr_wvalid;
  logic csr_wready;
  logic [1:0] csr_bresp;
  logic csr_bvalid;
  logic csr_bready;
  logic [11:0] csr_araddr;
  logic csr_arvalid;
  logic csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_rvalid;
  logic csr_rready;

  darbuka_ni dut (.*);

  typedef struct packed {
    bit vn;
    bit first;
    bit last;
    bit [15:0] lanes;
    bit [511:0] data;
  } flit_t;

  typedef struct packed {
    bit [6:0] id;
    bit [25:0] line;
    bit [511:0] data;
    bit [63:0] strobe;
    bit [1:0] status;
    bit last;
    bit injected;
    int due;
  } beat_t;

  localparam int ADDR_STREAM = 0;
  localparam int ADDR_FEW = 1;
  localparam int ADDR_SHARED = 2;
  localparam int ADDR_ERRORS = 3;

  ni_model model;
  string test_name;
  int seed;
  real period_ns;
  int cycle;
  int watchdog;
  bit finished;

  // figures from INFO
  int n_sources;
  int credits;
  int link_credits;

  // core reset sequencing
  bit live;
  int reset_left;
  int reset_start;
  int release_cycle;
  bit reset_on_csr_accept;
  bit first_cycle_request;
  int reset_request;
  bit armed;
  bit phase_armed;
  bit [1:0] rst_history;

  // sources
  flit_t source_flits[MAX_SOURCES][$];
  int source_credit[MAX_SOURCES];
  bit [7:0] source_tag[MAX_SOURCES];
  int source_index[MAX_SOURCES];
  int traffic_percent[MAX_SOURCES];
  int request_budget[MAX_SOURCES];
  int write_percent;
  bit alternate_mix;
  bit next_write[MAX_SOURCES];
  int address_mode;
  int priority_source;

  // inbound router
  flit_t inject_flits[$];
  int inject_spend[$];
  int router_credit;
  int router_source;
  bit router_injecting;
  int router_next;
  bit [1:0] sent_ring[4];
  int flits_in;

  // outbound router
  flit_t out_buffer[$];
  int out_arrival[$];
  int drain_percent;
  int flits_out;

  // memory controller
  bit [511:0] memory[bit [25:0]];
  beat_t read_queue[$];
  beat_t write_queue[$];
  beat_t r_beat;
  beat_t b_beat;
  bit r_busy;
  bit b_busy;
  ni_request aw_waiting[$];
  bit [6:0] aw_waiting_id[$];
  bit [511:0] w_data_queue[$];
  bit [63:0] w_strobe_queue[$];
  int ar_ready_percent;
  int aw_ready_percent;
  int w_ready_percent;
  int r_percent;
  int b_percent;
  int stall_percent;
  int ar_stall;
  int aw_stall;
  int w_stall;
  int read_latency_min;
  int read_latency_max;
  int write_latency_min;
  int write_latency_max;
  bit rlast_zero_next;
  ni_request ar_request;
  ni_request aw_request;
  bit ar_held;
  bit aw_held;
  bit w_held;
  bit [56:0] ar_payload;
  bit [56:0] aw_payload;
  bit [576:0] w_payload;
  bit axi_hold;
  bit cross_beats;
  int b_count;
  bit withheld[bit [25:0]];
  int last_command_cycle;

  // register port
  bit csr_random_ready;
  int csr_reset_hold;
  bit write_request;
  bit write_busy;
  bit write_complete;
  bit write_done;
  bit write_aw_done;
  bit write_w_done;
  int write_wait_aw;
  int write_wait_w;
  int write_timeout;
  bit [11:0] write_address;
  bit [31:0] write_data;
  bit [3:0] write_strobe;
  bit [1:0] write_resp;
  bit read_request;
  bit read_busy;
  bit read_complete;
  bit read_done;
  bit read_ar_done;
  int read_timeout;
  bit [11:0] read_address;
  bit [31:0] read_value;
  bit [1:0] read_resp;
  bit csr_write_accepted;
  bit csr_ar_accepted;
  bit csr_b_waiting;
  bit csr_r_waiting;
  bit [1:0] csr_b_last;
  bit [33:0] csr_r_last;
  int csr_reset_edges;
  int csr_release_edges;
  bit [40:0] csr_outputs_last;
  csr_access write_access;
  csr_access read_access;

  // pipelined register master
  bit pipe_on;
  bit pipe_aw_hold;
  bit pipe_w_hold;
  bit [11:0] pipe_ar_address[$];
  bit [11:0] pipe_aw_address[$];
  bit [31:0] pipe_w_data[$];
  bit [3:0] pipe_w_strobe[$];
  bit [33:0] pipe_r_received[$];
  bit [1:0] pipe_b_received[$];
  csr_access pipe_r_access[$];
  csr_access pipe_b_access[$];
  int pipe_ar_sent;
  int pipe_aw_sent;
  int pipe_w_sent;
  int pipe_r_stall;
  int pipe_b_stall;
  int pipe_stall_min;
  int pipe_stall_max;

  // addresses outside the register map
  bit [11:0] unmapped[11] = '{12'h01C, 12'h020, 12'h0FC, 12'h1FC, 12'h2FC, 12'h300, 12'h800, 12'hFFC, 12'h005,
                              12'h102, 12'h203};

  // heads held for their line in the aging run
  int held_source[2];
  bit [25:0] held_line[2];
  ni_request held_write[2];
  ni_request held_read[2];
  int passed[2];
  bit aging_done;

  // steady window of the workload
  int window_start;
  int window_end;
  int window_flits_in;
  int window_flits_out;

  // clock from the period argument
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8333;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  function void fail(string what);
    model.fail(what);
  endfunction

  function automatic bit [511:0] random_line();
    bit [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  // sources and the inbound router

  function void clear_sources();
    for (int s = 0; s < MAX_SOURCES; s++) begin
      source_flits[s].delete();
      source_credit[s] = credits;
      traffic_percent[s] = 0;
      request_budget[s] = -1;
    end
    inject_flits.delete();
    inject_spend.delete();
    router_credit = link_credits;
    router_source = -1;
    router_injecting = 0;
    for (int i = 0; i < 4; i++) begin
      sent_ring[i] = '0;
    end
  endfunction

  function void push_request(int s, bit write, bit [31:0] address, bit [15:0] lanes, bit [511:0] data);
    flit_t flit;
    flit.vn = 1'b0;
    flit.first = 1'b1;
    flit.last = !write;
    flit.lanes = 16'h0001;
    flit.data = request_header(write ? REQ_WRITE : REQ_READ, s[4:0], source_tag[s], address, $urandom_range(15));
    source_flits[s].push_back(flit);
    if (write) begin
      flit.first = 1'b0;
      flit.last = 1'b1;
      flit.lanes = lanes;
      flit.data = data;
      source_flits[s].push_back(flit);
    end
    source_tag[s]++;
    source_credit[s]--;
    if (request_budget[s] > 0) begin
      request_budget[s]--;
    end
  endfunction

  function automatic bit [31:0] pick_address(int s);
    int choice;
    case (address_mode)
      ADDR_FEW: return private_address(s, $urandom_range(3));
      ADDR_SHARED: begin
        choice = $urandom_range(3);
        if (choice == 0) begin
          return {REGION_SHARED, 21'd0, 1'b0, 6'd0};
        end
        return private_address(s, $urandom_range(3));
      end
      ADDR_ERRORS: begin
        choice = $urandom_range(5);
        if (choice == 0) begin
          return {REGION_SLVERR, s[4:0], 7'd0, source_index[s][9:0], 6'd0};
        end
        if (choice == 1) begin
          return {REGION_DECERR, s[4:0], 7'd0, source_index[s][9:0], 6'd0};
        end
      end
      default: ;
    endcase
    source_index[s]++;
    return private_address(s, source_index[s]);
  endfunction

  function void run_sources();
    bit write;
    bit [15:0] lanes;
    for (int s = 0; s < n_sources; s++) begin
      if (source_flits[s].size() == 0 && source_credit[s] > 0 && request_budget[s] != 0
          && $urandom_range(99) < traffic_percent[s]) begin
        write = $urandom_range(99) < write_percent;
        if (alternate_mix) begin
          write = next_write[s];
          next_write[s] = !next_write[s];
        end
        lanes = $urandom_range(99) < 60 ? 16'hFFFF : 16'($urandom);
        push_request(s, write, pick_address(s), lanes, random_line());
      end
    end
  endfunction

  // Raw flits for the error runs, sent back to back. A flit that spends a
  // source credit names that source.
  function void inject(bit vn, bit first, bit last, bit [15:0] lanes, bit [511:0] data, int spend);
    flit_t flit;
    flit.vn = vn;
    flit.first = first;
    flit.last = last;
    flit.lanes = lanes;
    flit.data = data;
    inject_flits.push_back(flit);
    inject_spend.push_back(spend);
  endfunction

  // One flit per cycle under the request-network link credits, whole packets
  // from one source at a time.
  function void run_router();
    flit_t flit;
    bit sending;
    int spend;
    int s;
    sending = 0;
    spend = -1;

    // finish the packet already on the link, else start the next one
    if (router_injecting && inject_flits.size() != 0) begin
      if (inject_flits[0].vn || router_credit > 0) begin
        flit = inject_flits.pop_front();
        spend = inject_spend.pop_front();
        sending = 1;
        router_injecting = inject_flits.size() != 0;
      end
    end else if (router_source >= 0) begin
      if (router_credit > 0) begin
        flit = source_flits[router_source].pop_front();
        sending = 1;
        if (flit.last) begin
          router_source = -1;
        end
      end
    end else if (inject_flits.size() != 0) begin
      if (inject_flits[0].vn || router_credit > 0) begin
        flit = inject_flits.pop_front();
        spend = inject_spend.pop_front();
        sending = 1;
        router_injecting = inject_flits.size() != 0;
      end
    end else if (router_credit > 0) begin
      s = -1;
      if (priority_source >= 0 && source_flits[priority_source].size() != 0) begin
        s = priority_source;
      end else begin
        for (int i = 0; i < n_sources; i++) begin
          int candidate;
          candidate = (router_next + i) % n_sources;
          if (source_flits[candidate].size() != 0) begin
            s = candidate;
            break;
          end
        end
      end
      if (s >= 0) begin
        router_next = (s + 1) % n_sources;
        flit = source_flits[s].pop_front();
        sending = 1;
        if (!flit.last) begin
          router_source = s;
        end
      end
    end

    // drive the link
    sent_ring[cycle % 4] = '0;
    if (sending) begin
      link_in_valid = 1'b1;
      link_in_vn = flit.vn;
      link_in_first = flit.first;
      link_in_last = flit.last;
      link_in_lane_en = flit.lanes;
      link_in_data = flit.data;
      sent_ring[cycle % 4][flit.vn] = 1'b1;
      if (!flit.vn) begin
        router_credit--;
        flits_in++;
        if (cycle >= window_start && cycle < window_end) begin
          window_flits_in++;
        end
      end
      if (spend >= 0) begin
        source_credit[spend]--;
      end
      void'(model.link_in(flit.vn, flit.first, flit.last, flit.lanes, flit.data));
    end else begin
      link_in_valid = 1'b0;
      link_in_vn = 1'b0;
      link_in_first = 1'b0;
      link_in_last = 1'b0;
      link_in_lane_en = '0;
      link_in_data = '0;
    end
  endfunction

  // Each flit earns one credit pulse on its own network two cycles later.
  function void observe_link_credits();
    bit [1:0] expected;
    expected = sent_ring[(cycle + 2) % 4];
    if (link_in_credit !== expected) begin
      fail($sformatf("link_in_credit = %b, expected %b for the flits sent two cycles before", link_in_credit,
                     expected));
    end
    if (link_in_credit[0] === 1'b1) begin
      router_credit++;
    end
  endfunction

  // outbound router

  function void run_outbound();
    flit_t flit;
    flit_t head;

    // take the flit on the link
    if (link_out_valid === 1'b1) begin
      flit.vn = link_out_vn;
      flit.first = link_out_first;
      flit.last = link_out_last;
      flit.lanes = link_out_lane_en;
      flit.data = link_out_data;
      if (link_out_vn !== 1'b1) begin
        fail("flit on link_out on the request network");
      end
      out_buffer.push_back(flit);
      out_arrival.push_back(cycle);
      if (out_buffer.size() > link_credits) begin
        fail($sformatf("link_out sent a flit with no credit, the router buffer holds %0d", out_buffer.size()));
      end
      flits_out++;
      if (cycle >= window_start && cycle < window_end) begin
        window_flits_out++;
      end
      model.link_out(flit.first, flit.last, flit.lanes, flit.data);
    end

    // forward one flit and return its credit
    link_out_credit = 2'b00;
    if (out_buffer.size() != 0 && out_arrival[0] < cycle && $urandom_range(99) < drain_percent) begin
      head = out_buffer.pop_front();
      void'(out_arrival.pop_front());
      link_out_credit = 2'b10;
      if (head.first && head.data[6:2] < n_sources) begin
        source_credit[head.data[6:2]] += int'(head.data[20:17]);
      end
    end
  endfunction

  // memory controller

  function void clear_memory_port();
    read_queue.delete();
    write_queue.delete();
    aw_waiting.delete();
    aw_waiting_id.delete();
    w_data_queue.delete();
    w_strobe_queue.delete();
    r_busy = 0;
    b_busy = 0;
    ar_held = 0;
    aw_held = 0;
    w_held = 0;
    ar_stall = 0;
    aw_stall = 0;
    w_stall = 0;
    rlast_zero_next = 0;
    ar_request = null;
    aw_request = null;
    withheld.delete();
  endfunction

  function automatic bit [1:0] region_status(bit [31:0] address);
    if (address[31:28] == REGION_SLVERR) begin
      return AXI_SLVERR;
    end
    if (address[31:28] == REGION_DECERR) begin
      return AXI_DECERR;
    end
    return AXI_OKAY;
  endfunction

  function automatic bit [511:0] memory_line(bit [25:0] line);
    if (memory.exists(line)) begin
      return memory[line];
    end
    return initial_line(line);
  endfunction

  function automatic bit ready_now(int percent, inout int stall);
    if (axi_hold) begin
      return 0;
    end
    if (stall > 0) begin
      stall--;
      return 0;
    end
    if ($urandom_range(999) < stall_percent) begin
      stall = $urandom_range(40, 5);
      return 0;
    end
    return $urandom_range(99) < percent;
  endfunction

  // Beats of a withheld line stay in memory until the line is released.
  function automatic int pick_due(ref beat_t queue[$]);
    int count;
    int choice;
    count = 0;
    foreach (queue[i]) begin
      if (queue[i].due <= cycle && !withheld.exists(queue[i].line)) begin
        count++;
      end
    end
    if (count == 0) begin
      return -1;
    end
    choice = $urandom_range(count - 1);
    foreach (queue[i]) begin
      if (queue[i].due <= cycle && !withheld.exists(queue[i].line)) begin
        if (choice == 0) begin
          return i;
        end
        choice--;
      end
    end
    return -1;
  endfunction

  function void run_memory();
    beat_t beat;
    int index;
    bit [56:0] payload;
    bit [576:0] data_payload;

    // choose the ready stalls of this cycle
    axi_arready = ready_now(ar_ready_percent, ar_stall);
    axi_awready = ready_now(aw_ready_percent, aw_stall);
    axi_wready = ready_now(w_ready_percent, w_stall);

    // map and take the read address
    payload = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arqos};
    if (ar_held && (axi_arvalid !== 1'b1 || payload != ar_payload)) begin
      fail("AXI AR withdrawn or changed before arready");
    end
    if (axi_arvalid === 1'b1) begin
      if (!ar_held) begin
        ar_request = model.axi_command(1'b0, axi_arid, axi_araddr, axi_arqos);
        note_command(ar_request);
      end
      if (axi_arready) begin
        beat.id = axi_arid;
        beat.line = axi_araddr[31:6];
        beat.data = memory_line(axi_araddr[31:6]);
        beat.strobe = '0;
        beat.status = region_status(axi_araddr);
        beat.last = 1'b1;
        beat.injected = 1'b0;
        beat.due = cycle + $urandom_range(read_latency_max, read_latency_min);
        read_queue.push_back(beat);
        if (cross_beats) begin
          inject_axi_response(1'b1, axi_arid);
        end
      end
    end
    ar_held = axi_arvalid === 1'b1 && !axi_arready;
    ar_payload = payload;

    // map and take the write address
    payload = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awqos};
    if (aw_held && (axi_awvalid !== 1'b1 || payload != aw_payload)) begin
      fail("AXI AW withdrawn or changed before awready");
    end
    if (axi_awvalid === 1'b1) begin
      if (!aw_held) begin
        aw_request = model.axi_command(1'b1, axi_awid, axi_awaddr, axi_awqos);
        note_command(aw_request);
      end
      if (axi_awready) begin
        aw_waiting.push_back(aw_request);
        aw_waiting_id.push_back(axi_awid);
      end
    end
    aw_held = axi_awvalid === 1'b1 && !axi_awready;
    aw_payload = payload;

    // take write data
    data_payload = {axi_wdata, axi_wstrb, axi_wlast};
    if (w_held && (axi_wvalid !== 1'b1 || data_payload != w_payload)) begin
      fail("AXI W withdrawn or changed before wready");
    end
    if (axi_wvalid === 1'b1 && axi_wready) begin
      w_data_queue.push_back(axi_wdata);
      w_strobe_queue.push_back(axi_wstrb);
    end
    w_held = axi_wvalid === 1'b1 && !axi_wready;
    w_payload = data_payload;

    // pair addresses and data in order
    while (aw_waiting.size() != 0 && w_data_queue.size() != 0) begin
      ni_request request;
      request = aw_waiting.pop_front();
      beat.id = aw_waiting_id.pop_front();
      beat.data = w_data_queue.pop_front();
      beat.strobe = w_strobe_queue.pop_front();
      beat.line = request != null ? request.address[31:6] : '0;
      beat.status = request != null ? region_status(request.address) : AXI_OKAY;
      beat.last = 1'b1;
      beat.injected = 1'b0;
      beat.due = cycle + $urandom_range(write_latency_max, write_latency_min);
      if (request != null) begin
        model.axi_write_data(request, beat.data, beat.strobe, 1'b1);
      end
      write_queue.push_back(beat);
      if (cross_beats) begin
        inject_axi_response(1'b0, beat.id);
      end
    end

    // return read data in any order across IDs
    if (!r_busy && $urandom_range(99) < r_percent) begin
      index = pick_due(read_queue);
      if (index >= 0) begin
        r_beat = read_queue[index];
        read_queue.delete(index);
        r_busy = 1;
        if (rlast_zero_next && !r_beat.injected) begin
          r_beat.last = 1'b0;
          rlast_zero_next = 0;
        end
      end
    end
    // Leave the last beat's ID and data on the pins while valid is low, as a
    // controller that loads its output register only with a beat does.
    axi_rvalid = r_busy;
    if (r_busy) begin
      axi_rid = r_beat.id;
      axi_rdata = r_beat.data;
      axi_rresp = r_beat.status;
      axi_rlast = r_beat.last;
    end
    if (r_busy && axi_rready === 1'b1) begin
      r_busy = 0;
      if (r_beat.injected) begin
        model.protocol_error(ERR_AXI);
      end else begin
        model.axi_response(1'b0, r_beat.id, r_beat.status, r_beat.data);
        if (!r_beat.last) begin
          model.protocol_error(ERR_AXI);
        end
      end
    end

    // return write responses, and commit each write to memory with its response
    if (!b_busy && $urandom_range(99) < b_percent) begin
      index = pick_due(write_queue);
      if (index >= 0) begin
        b_beat = write_queue[index];
        write_queue.delete(index);
        b_busy = 1;
      end
    end
    axi_bvalid = b_busy;
    if (b_busy) begin
      axi_bid = b_beat.id;
      axi_bresp = b_beat.status;
    end
    if (b_busy && axi_bready === 1'b1) begin
      b_busy = 0;
      b_count++;
      if (b_beat.injected) begin
        model.protocol_error(ERR_AXI);
      end else begin
        if (b_beat.status == AXI_OKAY) begin
          bit [511:0] merged;
          merged = memory_line(b_beat.line);
          for (int b = 0; b < 64; b++) begin
            if (b_beat.strobe[b]) begin
              merged[8*b +: 8] = b_beat.data[8*b +: 8];
            end
          end
          memory[b_beat.line] = merged;
        end
        model.axi_response(1'b1, b_beat.id, b_beat.status, '0);
      end
    end
  endfunction

  // Count the later arrivals that reach AXI ahead of each held read.
  function void note_command(ni_request request);
    last_command_cycle = cycle;
    if (request == null) begin
      return;
    end
    for (int i = 0; i < 2; i++) begin
      if (held_read[i] != null && !held_read[i].issued
          && request.last_flit_cycle > held_read[i].last_flit_cycle) begin
        passed[i]++;
      end
    end
  endfunction

  function void inject_axi_response(bit write, bit [6:0] id);
    beat_t beat;
    beat.id = id;
    beat.line = '0;
    beat.data = random_line();
    beat.strobe = '0;
    beat.status = AXI_OKAY;
    beat.last = 1'b1;
    beat.injected = 1'b1;
    beat.due = cycle;
    if (write) begin
      write_queue.push_back(beat);
    end else begin
      read_queue.push_back(beat);
    end
  endfunction

  // checks on every cycle

  function void check_constants();
    if (axi_awlen !== 8'd0 || axi_arlen !== 8'd0 || axi_awsize !== 3'd6 || axi_arsize !== 3'd6
        || axi_awburst !== 2'd1 || axi_arburst !== 2'd1 || axi_wlast !== 1'b1) begin
      fail($sformatf("AXI constants len %0d/%0d size %0d/%0d burst %0d/%0d wlast %b", axi_awlen, axi_arlen,
                     axi_awsize, axi_arsize, axi_awburst, axi_arburst, axi_wlast));
    end
  endfunction

  // With rst_n low from cycle c to d - 1, valids, credits and the AXI
  // readies are low from c + 1 to d, the register readies from c + 3.
  // At power-up the register port flops hold their start values until the
  // register clock has risen twice, at the end of cycle 4.
  function void check_reset_outputs();
    bit window_end;
    window_end = rst_n === 1'b0 || (release_cycle > reset_start && cycle <= release_cycle + 1);
    if (window_end && cycle >= reset_start + 1) begin
      if (link_in_credit !== 2'b00 || link_out_valid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0
          || axi_arvalid !== 1'b0 || axi_rready !== 1'b0 || axi_bready !== 1'b0) begin
        fail($sformatf("core reset: link_in_credit %b link_out_valid %b aw/w/arvalid %b%b%b r/bready %b%b",
                       link_in_credit, link_out_valid, axi_awvalid, axi_wvalid, axi_arvalid, axi_rready,
                       axi_bready));
      end
    end
    if (window_end && cycle >= reset_start + 3 && cycle >= 5) begin
      if (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0) begin
        fail($sformatf("core reset: csr_awready %b csr_wready %b csr_arready %b", csr_awready, csr_wready,
                       csr_arready));
      end
    end
    if (rst_n === 1'b1 && cycle >= release_cycle + 2 && (axi_rready !== 1'b1 || axi_bready !== 1'b1)) begin
      fail($sformatf("axi_rready %b axi_bready %b outside reset", axi_rready, axi_bready));
    end
  endfunction

  // Register port outputs may move only where the register clock rises,
  // which is the clk edge after a cycle with clk_csr_en high.
  function void check_phase(bit register_edge);
    bit [40:0] outputs;
    outputs = {csr_awready, csr_wready, csr_bvalid, csr_bresp, csr_arready, csr_rvalid, csr_rdata, csr_rresp};
    if (phase_armed && !register_edge && outputs !== csr_outputs_last) begin
      fail($sformatf("register port outputs changed at a clk edge where the register clock does not rise (%h to %h)",
                     csr_outputs_last, outputs));
    end
    csr_outputs_last = outputs;
  endfunction

  // The core reset also resets the sources, the routers and the memory
  // controller port of this channel, but not the memory contents.

  function void reset_channel();
    clear_sources();
    out_buffer.delete();
    out_arrival.delete();
    clear_memory_port();
    model.cycle = cycle;
    model.reset(cycle);
    model.forget_lines();
    foreach (memory[line]) begin
      if (line_private({line, 6'b0})) begin
        model.set_shadow(line, memory[line]);
      end
    end
  endfunction

  function void drive_idle();
    link_in_valid = 1'b0;
    link_in_vn = 1'b0;
    link_in_first = 1'b0;
    link_in_last = 1'b0;
    link_in_lane_en = '0;
    link_in_data = '0;
    link_out_credit = 2'b00;
    axi_arready = 1'b0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    axi_bvalid = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
  endfunction

  // Everything in the clk domain runs at the falling edge, where the outputs
  // of the cycle are stable and new inputs are set up for the next rising edge.

  always @(negedge clk) begin
    bit register_edge;
    cycle++;
    model.cycle = cycle;
    register_edge = clk_csr_en;
    clk_csr_en = ~clk_csr_en;

    // sequence the core reset
    if (rst_n === 1'b0) begin
      if (reset_left > 0) begin
        reset_left--;
      end
      if (reset_left == 0) begin
        rst_n = 1'b1;
        release_cycle = cycle;
        $display("cycle %0d: core reset released", cycle);
      end
    end
    if (reset_on_csr_accept && csr_write_accepted) begin
      reset_on_csr_accept = 0;
      reset_left = 12;
      reset_start = cycle;
      rst_n = 1'b0;
      reset_channel();
      $display("cycle %0d: core reset asserted behind an accepted register write", cycle);
    end
    if (reset_request > 0 && rst_n === 1'b1) begin
      reset_left = reset_request;
      reset_request = 0;
      reset_start = cycle;
      rst_n = 1'b0;
      reset_channel();
      $display("cycle %0d: core reset asserted for %0d cycles", cycle, reset_left);
    end

    // check the outputs of this cycle
    if (cycle == 3) begin
      armed = 1;
    end
    if (armed) begin
      check_constants();
      check_reset_outputs();
    end
    check_phase(register_edge);

    // run the channel models
    if (rst_n === 1'b0) begin
      drive_idle();
    end else begin
      if (cycle == release_cycle && first_cycle_request) begin
        first_cycle_request = 0;
        push_request(0, 1'b0, private_address(0, 200), 16'h0000, '0);
        router_next = 0;
        $display("cycle %0d: read from source 0 in the first cycle after reset", cycle);
      end
      if (live) begin
        observe_link_credits();
        run_outbound();
        model.check_credit_timing();
        run_memory();
        run_sources();
        run_router();
      end else begin
        drive_idle();
      end
    end

    // end early once something failed
    if (model.failures > 0 && cycle > model.first_failure_cycle + 100) begin
      finish_run();
    end
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: run still going at cycle %0d", cycle));
      finish_run();
    end

    // The port sees rst_n through the block's pin flop, so a register clock
    // edge sees the value driven two falling edges before it.
    rst_history = {rst_history[0], rst_n === 1'b1};
  end

  function void finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    if (model.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in test %s", model.failures, test_name);
    end
    $finish;
  endfunction

  // The AXI4-Lite master is a clocked process on the bench's register clock,
  // and tasks hand it one access per channel. Driving the port from a task
  // resumed at the edge would race the block, since Verilator lets such a
  // task's nonblocking writes reach the block's flops at the same edge.

  task automatic csr_tick();
    do begin
      @(posedge clk);
    end while (clk_csr_en !== 1'b1);
  endtask

  function bit csr_ready_choice();
    return !csr_random_ready || $urandom_range(99) < 60;
  endfunction

  // Responses hold until taken, none comes unasked, and the port is
  // quiet while its reset is applied.
  function void csr_monitor();
    if (csr_rst_n === 1'b0) begin
      csr_reset_edges++;
      csr_release_edges = 0;
    end else begin
      csr_reset_edges = 0;
      csr_release_edges++;
    end
    if ((csr_reset_edges >= 3 || (csr_rst_n === 1'b1 && csr_release_edges <= 2)) && (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0
                                 || csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0)) begin
      fail($sformatf("during register port reset: ready %b%b%b valid %b%b", csr_awready, csr_wready, csr_arready,
                     csr_bvalid, csr_rvalid));
    end
    if (phase_armed && csr_release_edges > 2) begin
      if (csr_b_waiting && (csr_bvalid !== 1'b1 || csr_bresp !== csr_b_last)) begin
        fail("csr B withdrawn or changed before bready");
      end
      if (csr_r_waiting && (csr_rvalid !== 1'b1 || {csr_rdata, csr_rresp} !== csr_r_last)) begin
        fail("csr R withdrawn or changed before rready");
      end
      if (csr_bvalid === 1'b1 && !write_busy && !pipe_b_owed()) begin
        fail("csr B with no write outstanding");
      end
      if (csr_rvalid === 1'b1 && !read_busy && !pipe_r_owed()) begin
        fail("csr R with no read outstanding");
      end
    end
    csr_b_waiting = csr_bvalid === 1'b1 && csr_bready !== 1'b1;
    csr_r_waiting = csr_rvalid === 1'b1 && csr_rready !== 1'b1;
    csr_b_last = csr_bresp;
    csr_r_last = {csr_rdata, csr_rresp};
  endfunction

  // Write channel: AW and W may go in either order.
  function void csr_write_edge();
    if (write_busy) begin
      if (csr_awvalid && csr_awready === 1'b1) begin
        write_aw_done = 1;
      end
      if (csr_wvalid && csr_wready === 1'b1) begin
        write_w_done = 1;
      end
      if (write_aw_done && write_w_done) begin
        csr_write_accepted = 1;
      end
      if (csr_bvalid === 1'b1 && csr_bready) begin
        if (!(write_aw_done && write_w_done)) begin
          fail("csr B before its write address and data were taken");
        end
        write_resp = csr_bresp;
        write_access = model.csr_response(1'b1, csr_bresp, 32'd0);
        write_done = 1;
        write_busy = 0;
        write_complete = 1;
      end else begin
        write_wait_aw = write_wait_aw > 0 ? write_wait_aw - 1 : 0;
        write_wait_w = write_wait_w > 0 ? write_wait_w - 1 : 0;
        write_timeout++;
        if (write_timeout > 300) begin
          fail($sformatf("csr write to %03h never answered", write_address));
          write_done = 0;
          write_busy = 0;
          write_complete = 1;
        end
      end
    end
    if (!write_busy && write_request) begin
      write_request = 0;
      write_busy = 1;
      write_aw_done = 0;
      write_w_done = 0;
      write_timeout = 0;
      write_wait_aw = csr_random_ready ? $urandom_range(2) : 0;
      write_wait_w = csr_random_ready ? $urandom_range(2) : 0;
      csr_write_accepted = 0;
      csr_awaddr <= write_address;
      csr_wdata <= write_data;
      csr_wstrb <= write_strobe;
    end
    csr_awvalid <= write_busy && !write_aw_done && write_wait_aw == 0;
    csr_wvalid <= write_busy && !write_w_done && write_wait_w == 0;
    csr_bready <= write_busy && csr_ready_choice();
  endfunction

  function void csr_read_edge();
    if (read_busy) begin
      if (csr_arvalid && csr_arready === 1'b1) begin
        read_ar_done = 1;
        csr_ar_accepted = 1;
      end
      if (csr_rvalid === 1'b1 && csr_rready) begin
        if (!read_ar_done) begin
          fail("csr R before its address was taken");
        end
        read_value = csr_rdata;
        read_resp = csr_rresp;
        read_access = model.csr_response(1'b0, csr_rresp, csr_rdata);
        read_done = 1;
        read_busy = 0;
        read_complete = 1;
      end else begin
        read_timeout++;
        if (read_timeout > 300) begin
          fail($sformatf("csr read of %03h never answered", read_address));
          read_done = 0;
          read_busy = 0;
          read_complete = 1;
        end
      end
    end
    if (!read_busy && read_request) begin
      read_request = 0;
      read_busy = 1;
      read_ar_done = 0;
      read_timeout = 0;
      csr_ar_accepted = 0;
      csr_araddr <= read_address;
    end
    csr_arvalid <= read_busy && !read_ar_done;
    csr_rready <= read_busy && csr_ready_choice();
  endfunction

  // A port reset abandons whatever the master has in progress.
  function void csr_master_reset();
    if (write_busy) begin
      write_busy = 0;
      write_done = 0;
      write_complete = 1;
    end
    if (read_busy) begin
      read_busy = 0;
      read_done = 0;
      read_complete = 1;
    end
    csr_awvalid <= 1'b0;
    csr_wvalid <= 1'b0;
    csr_bready <= 1'b0;
    csr_arvalid <= 1'b0;
    csr_rready <= 1'b0;
    pipe_ar_address.delete();
    pipe_aw_address.delete();
    pipe_w_data.delete();
    pipe_w_strobe.delete();
    pipe_ar_sent = pipe_r_received.size();
    pipe_aw_sent = pipe_b_received.size();
    pipe_w_sent = pipe_b_received.size();
  endfunction

  // The pipelined master keeps up to the port's two addresses per channel in
  // flight and stalls each response for a while after the previous one.

  function bit pipe_r_owed();
    return pipe_on && pipe_r_received.size() < pipe_ar_sent;
  endfunction

  function bit pipe_b_owed();
    return pipe_on && pipe_b_received.size() < (pipe_aw_sent < pipe_w_sent ? pipe_aw_sent : pipe_w_sent);
  endfunction

  function void pipe_edge();
    // count the transfers of this edge
    if (csr_arvalid && csr_arready === 1'b1) begin
      void'(pipe_ar_address.pop_front());
      pipe_ar_sent++;
    end
    if (csr_awvalid && csr_awready === 1'b1) begin
      void'(pipe_aw_address.pop_front());
      pipe_aw_sent++;
    end
    if (csr_wvalid && csr_wready === 1'b1) begin
      void'(pipe_w_data.pop_front());
      void'(pipe_w_strobe.pop_front());
      pipe_w_sent++;
    end

    // take responses, then stall the channel again
    if (csr_rvalid === 1'b1 && csr_rready) begin
      if (!pipe_r_owed()) begin
        fail("csr R beyond the reads sent");
      end
      pipe_r_received.push_back({csr_rdata, csr_rresp});
      pipe_r_access.push_back(model.csr_response(1'b0, csr_rresp, csr_rdata));
      pipe_r_stall = $urandom_range(pipe_stall_max, pipe_stall_min);
    end else if (pipe_r_stall > 0) begin
      pipe_r_stall--;
    end
    if (csr_bvalid === 1'b1 && csr_bready) begin
      if (!pipe_b_owed()) begin
        fail("csr B beyond the writes sent");
      end
      pipe_b_received.push_back(csr_bresp);
      pipe_b_access.push_back(model.csr_response(1'b1, csr_bresp, 32'd0));
      pipe_b_stall = $urandom_range(pipe_stall_max, pipe_stall_min);
    end else if (pipe_b_stall > 0) begin
      pipe_b_stall--;
    end

    // present the next transfers
    csr_arvalid <= pipe_ar_address.size() != 0;
    if (pipe_ar_address.size() != 0) begin
      csr_araddr <= pipe_ar_address[0];
    end
    csr_awvalid <= !pipe_aw_hold && pipe_aw_address.size() != 0;
    if (pipe_aw_address.size() != 0) begin
      csr_awaddr <= pipe_aw_address[0];
    end
    csr_wvalid <= !pipe_w_hold && pipe_w_data.size() != 0;
    if (pipe_w_data.size() != 0) begin
      csr_wdata <= pipe_w_data[0];
      csr_wstrb <= pipe_w_strobe[0];
    end
    csr_rready <= pipe_r_stall == 0;
    csr_bready <= pipe_b_stall == 0;
  endfunction

  always @(posedge clk) begin
    if (clk_csr_en === 1'b1) begin
      csr_monitor();
      model.csr_clock(!rst_history[1], csr_awvalid && csr_awready === 1'b1, csr_wvalid && csr_wready === 1'b1,
                      csr_arvalid && csr_arready === 1'b1, csr_bvalid !== 1'b1 || csr_bready === 1'b1,
                      csr_rvalid !== 1'b1 || csr_rready === 1'b1);
      if (csr_reset_hold > 0) begin
        csr_reset_hold--;
        csr_rst_n <= 1'b0;
        csr_master_reset();
        model.csr_port_reset();
      end else begin
        csr_rst_n <= 1'b1;
        if (pipe_on) begin
          pipe_edge();
        end else begin
          csr_write_edge();
          csr_read_edge();
        end
      end
    end
  end

  task automatic csr_write(input bit [11:0] address, input bit [31:0] value, input bit [3:0] strobe,
                           output bit [1:0] resp, output bit done);
    wait (!write_request && !write_busy && !write_complete);
    write_address = address;
    write_data = value;
    write_strobe = strobe;
    csr_write_accepted = 0;
    write_request = 1;
    wait (write_complete);
    resp = write_resp;
    done = write_done;
    write_complete = 0;
  endtask

  task automatic csr_read(input bit [11:0] address, output bit [31:0] value, output bit [1:0] resp,
                          output bit done);
    wait (!read_request && !read_busy && !read_complete);
    read_address = address;
    csr_ar_accepted = 0;
    read_request = 1;
    wait (read_complete);
    value = read_value;
    resp = read_resp;
    done = read_done;
    read_complete = 0;
  endtask

  // Register writes that change the credit rules are told to the model
  // before they are sent, so its window covers the moment they apply.
  task automatic write_register(input bit [11:0] address, input bit [31:0] value, input bit [3:0] strobe,
                                input bit [1:0] expected, input string what);
    bit [1:0] resp;
    bit done;
    if (expected == AXI_OKAY && strobe[0]) begin
      if (address == REG_THRESHOLD) begin
        model.threshold_written(value[3:0]);
      end
      if (address >= REG_ALLOT && address < REG_ALLOT + 4 * n_sources) begin
        model.allot_written((address - REG_ALLOT) / 4, value[3:0]);
      end
    end
    if (address == REG_ERROR_STATUS && expected == AXI_OKAY && strobe[0]) begin
      model.error_status &= ~value[6:0];
    end
    csr_write(address, value, strobe, resp, done);
    if (done && resp !== expected) begin
      fail($sformatf("%s: write of %08h to %03h answered %0d, expected %0d", what, value, address, resp, expected));
    end
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] expected, input bit [1:0] expected_resp,
                                 input string what);
    bit [31:0] value;
    bit [1:0] resp;
    bit done;
    csr_read(address, value, resp, done);
    if (done && (value !== expected || resp !== expected_resp)) begin
      fail($sformatf("%s: register %03h reads %08h resp %0d, expected %08h resp %0d", what, address, value, resp,
                     expected, expected_resp));
    end
  endtask

  // Hand the port to the pipelined master once the single-access master is idle.
  task automatic pipe_start(int stall_min, int stall_max, int first_stall);
    wait (!write_request && !write_busy && !write_complete && !read_request && !read_busy && !read_complete);
    pipe_ar_address.delete();
    pipe_aw_address.delete();
    pipe_w_data.delete();
    pipe_w_strobe.delete();
    pipe_r_received.delete();
    pipe_b_received.delete();
    pipe_r_access.delete();
    pipe_b_access.delete();
    pipe_ar_sent = 0;
    pipe_aw_sent = 0;
    pipe_w_sent = 0;
    pipe_aw_hold = 0;
    pipe_w_hold = 0;
    pipe_stall_min = stall_min;
    pipe_stall_max = stall_max;
    pipe_r_stall = first_stall;
    pipe_b_stall = first_stall;
    pipe_on = 1;
  endtask

  task automatic pipe_stop();
    csr_tick();
    pipe_on = 0;
  endtask

  function void pipe_read(bit [11:0] address);
    pipe_ar_address.push_back(address);
  endfunction

  function void pipe_write(bit [11:0] address, bit [31:0] value, bit [3:0] strobe);
    pipe_aw_address.push_back(address);
    pipe_w_data.push_back(value);
    pipe_w_strobe.push_back(strobe);
  endfunction

  task automatic pipe_wait(int reads, int writes, int limit, string what);
    int waited;
    waited = 0;
    while ((pipe_r_received.size() < reads || pipe_b_received.size() < writes) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (pipe_r_received.size() < reads || pipe_b_received.size() < writes) begin
      fail($sformatf("%s: %0d of %0d read and %0d of %0d write responses after %0d cycles", what,
                     pipe_r_received.size(), reads, pipe_b_received.size(), writes, limit));
    end
  endtask

  // Pulse the core reset and return once it has ended.
  task automatic core_reset(int length);
    reset_request = length;
    wait (reset_request == 0 && rst_n === 1'b1);
    @(negedge clk);
  endtask

  // Send one request from a source as soon as it holds a credit.
  task automatic send_request(int s, bit write);
    int waited;
    waited = 0;
    while (source_credit[s] <= 0 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (source_credit[s] <= 0) begin
      fail($sformatf("source %0d got no credit back in %0d cycles", s, waited));
      return;
    end
    push_request(s, write, private_address(s, 600 + source_index[s]), 16'($urandom) | 16'h0100, random_line());
    source_index[s]++;
  endtask

  // test steps

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function bit channel_quiet();
    if (!model.idle() || inject_flits.size() != 0 || router_source >= 0 || out_buffer.size() != 0) begin
      return 0;
    end
    for (int s = 0; s < n_sources; s++) begin
      if (source_flits[s].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_quiet(int limit, string what);
    int waited;
    waited = 0;
    while (!channel_quiet() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!channel_quiet()) begin
      fail($sformatf("%s: %0d requests still unanswered after %0d cycles", what, model.unanswered(), limit));
      model.report_unanswered();
    end
  endtask

  task automatic stop_traffic();
    for (int s = 0; s < MAX_SOURCES; s++) begin
      traffic_percent[s] = 0;
    end
  endtask

  task automatic set_traffic(int percent);
    for (int s = 0; s < n_sources; s++) begin
      traffic_percent[s] = percent;
    end
  endtask

  function void memory_defaults();
    ar_ready_percent = 100;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    r_percent = 100;
    b_percent = 100;
    stall_percent = 0;
    read_latency_min = 110;
    read_latency_max = 130;
    write_latency_min = 50;
    write_latency_max = 80;
  endfunction

  // Settle the channel and compare every count and credit with the model.
  task automatic final_checks();
    bit [31:0] value;
    bit [1:0] resp;
    bit done;
    $display("cycle %0d: draining", cycle);
    stop_traffic();
    drain_percent = 100;
    r_percent = 100;
    b_percent = 100;
    wait_quiet(4000, "drain");
    wait_cycles(80);
    $display("cycle %0d: checking counters and credit state", cycle);
    expect_register(REG_REQ_COUNT, model.req_count, AXI_OKAY, "REQ_COUNT");
    expect_register(REG_RESP_COUNT, model.resp_count, AXI_OKAY, "RESP_COUNT");
    expect_register(REG_CREDIT_PACKET_COUNT, model.credit_packet_count, AXI_OKAY, "CREDIT_PACKET_COUNT");
    expect_register(REG_ERROR_COUNT, model.error_count, AXI_OKAY, "ERROR_COUNT");
    expect_register(REG_ERROR_STATUS, {25'd0, model.error_status}, AXI_OKAY, "ERROR_STATUS");
    for (int s = 0; s < n_sources; s++) begin
      csr_read(REG_CREDIT_STATE + 12'(4 * s), value, resp, done);
      if (done) begin
        if (resp !== AXI_OKAY) begin
          fail($sformatf("CREDIT_STATE[%0d] answered %0d", s, resp));
        end
        model.check_credit_state(s, value);
      end
    end
    $display("cycle %0d: %0d requests, %0d responses, %0d credit packets, %0d flits in, %0d flits out", cycle,
             model.req_count, model.resp_count, model.credit_packet_count, flits_in, flits_out);
  endtask

  // Configure from INFO before any traffic.
  task automatic read_info();
    bit [31:0] value;
    bit [1:0] resp;
    bit done;
    csr_read(REG_INFO, value, resp, done);
    n_sources = value[7:0];
    credits = value[15:8];
    link_credits = value[31:24];
    $display("cycle %0d: INFO %08h: %0d sources, %0d credits each, revision %0d, %0d link credits", cycle, value,
             n_sources, credits, value[23:16], link_credits);
    if (!done || resp !== AXI_OKAY || n_sources < 12 || n_sources > 24 || credits != 128 / n_sources
        || value[23:16] != 0 || link_credits != 8) begin
      fail($sformatf("INFO reads %08h resp %0d, not a base revision with 12 to 24 sources and 8 link credits", value,
                     resp));
      n_sources = 16;
      credits = 8;
      link_credits = 8;
    end
    model.configure(n_sources, credits);
    clear_sources();
    live = 1;
  endtask

  // Background register traffic with predictable answers.
  task automatic register_traffic(int count);
    for (int i = 0; i < count && !finished; i++) begin
      expect_register(REG_INFO, {8'd8, 8'd0, 8'(credits), 8'(n_sources)}, AXI_OKAY, "INFO in traffic");
      wait_cycles($urandom_range(20));
    end
  endtask

  // runs

  task automatic test_workload();
    int window;
    real in_rate;
    real out_rate;
    $display("workload: even read and write mix from every source at full rate");
    alternate_mix = 1;
    for (int s = 0; s < n_sources; s++) begin
      next_write[s] = $urandom_range(1);
    end
    address_mode = ADDR_STREAM;
    set_traffic(100);
    window_start = cycle + 800;
    window_end = window_start + 3600;
    wait_cycles(800);
    $display("cycle %0d: steady window opens", cycle);
    for (int i = 0; i < 6; i++) begin
      wait_cycles(600);
      $display("cycle %0d: %0d requests, %0d responses so far", cycle, model.req_count, model.resp_count);
    end
    window = window_end - window_start;
    in_rate = real'(window_flits_in) / window;
    out_rate = real'(window_flits_out) / window;
    $display("FIGURE request_flits_per_cycle %0.4f", in_rate);
    $display("FIGURE response_flits_per_cycle %0.4f", out_rate);
    $display("window of %0d cycles: %0d flits in, %0d flits out", window, window_flits_in, window_flits_out);
    final_checks();
  endtask

  task automatic single_request(int s, bit write);
    bit [15:0] lanes;
    lanes = write ? 16'($urandom) | 16'h8001 : 16'h0000;
    push_request(s, write, private_address(s, 300 + source_index[s]), lanes, random_line());
    source_index[s]++;
    wait_quiet(400, "single request");
    wait_cycles(20);
  endtask

  task automatic test_latency();
    $display("latency: single requests on an idle channel");
    read_latency_min = 20;
    read_latency_max = 20;
    write_latency_min = 12;
    write_latency_max = 12;
    for (int i = 0; i < 4; i++) begin
      single_request(i * 5 % n_sources, 1'b0);
      single_request((i * 5 + 2) % n_sources, 1'b1);
      single_request((i * 5 + 2) % n_sources, 1'b0);
      $display("cycle %0d: request latency %0d, response latency %0d so far", cycle, model.max_request_latency,
               model.max_response_latency);
    end
    $display("FIGURE request_latency_cycles %0d", model.max_request_latency);
    $display("FIGURE response_latency_cycles %0d", model.max_response_latency);
    if (model.max_request_latency > 7 || model.max_response_latency > 7) begin
      fail($sformatf("latency %0d request, %0d response cycles, above 7", model.max_request_latency,
                     model.max_response_latency));
    end
    reuse_entries();
    final_checks();
  endtask

  // Reuse every reorder entry with no R beat on the pins since its last read: a
  // read, then writes of the same source until its entries wrap, then a read that
  // gets the same ID and waits in memory. Nothing may answer it before its R beat.
  task automatic reuse_entries();
    int waited;
    $display("cycle %0d: every reorder entry reused with no R beat in between", cycle);
    read_latency_min = 24;
    read_latency_max = 24;
    write_latency_min = 4;
    write_latency_max = 8;
    for (int s = 0; s < n_sources; s++) begin
      for (int entry = 0; entry < credits; entry++) begin
        send_request(s, 1'b0);
        for (int i = 1; i < credits; i++) begin
          send_request(s, 1'b1);
        end
        send_request(s, 1'b0);
        waited = 0;
        while (model.pending[s].size() != 0 && waited < 2000) begin
          @(negedge clk);
          waited++;
        end
      end
      if (s % 4 == 3) begin
        $display("cycle %0d: entries of sources 0 to %0d reused", cycle, s);
      end
    end
    memory_defaults();
  endtask

  task automatic test_stalls();
    $display("stalls: random ready stalls on AXI and AXI4-Lite, slow outbound router");
    write_percent = 50;
    address_mode = ADDR_FEW;
    ar_ready_percent = 40;
    aw_ready_percent = 35;
    w_ready_percent = 45;
    r_percent = 50;
    b_percent = 40;
    stall_percent = 15;
    read_latency_min = 10;
    read_latency_max = 90;
    write_latency_min = 5;
    write_latency_max = 60;
    drain_percent = 30;
    csr_random_ready = 1;
    set_traffic(60);
    fork
      register_traffic(30);
      begin
        for (int i = 0; i < 4; i++) begin
          wait_cycles(500);
          $display("cycle %0d: %0d requests, %0d responses so far", cycle, model.req_count, model.resp_count);
          drain_percent = i % 2 == 0 ? 80 : 15;
        end
      end
    join
    fill_under_stall();
    final_checks();
  endtask

  // Fill every source's request-buffer slots while AXI takes nothing, then let
  // it all drain. Each request must reach AXI with its own header and data.
  task automatic fill_under_stall();
    bit [31:0] value;
    bit [1:0] resp;
    bit done;
    int held;
    int owed;
    int outstanding;
    int occupied;
    $display("cycle %0d: every source fills its slots while the AXI ready inputs are held low", cycle);
    stop_traffic();
    drain_percent = 100;
    r_percent = 100;
    b_percent = 100;
    wait_quiet(3000, "before the slot fill");
    write_register(REG_THRESHOLD, 1, 4'hF, AXI_OKAY, "THRESHOLD 1");
    for (int s = 0; s < n_sources; s++) begin
      settle_source(s);
    end
    axi_hold = 1;
    write_percent = 50;
    address_mode = ADDR_STREAM;
    for (int s = 0; s < n_sources; s++) begin
      request_budget[s] = credits;
    end
    set_traffic(100);
    wait_budgets(3000, "slot fill");
    stop_traffic();
    wait_cycles(200);

    // every request is either in a slot or issued, and the credits add up
    for (int s = 0; s < n_sources; s++) begin
      csr_read(REG_CREDIT_STATE + 12'(4 * s), value, resp, done);
      held = value[7:0];
      owed = int'($signed(value[15:8]));
      outstanding = value[23:16];
      occupied = value[31:24];
      if (done && (resp !== AXI_OKAY || occupied + outstanding != credits || held + owed + occupied != credits
                   || held != model.held[s])) begin
        fail($sformatf("CREDIT_STATE[%0d] = %08h under the AXI stall, expected held %0d and %0d requests in all",
                       s, value, model.held[s], credits));
      end
    end
    $display("cycle %0d: slots full, releasing the AXI ready inputs", cycle);
    axi_hold = 0;
    wait_quiet(4000, "after the slot fill");
    for (int s = 0; s < n_sources; s++) begin
      request_budget[s] = -1;
    end
    write_register(REG_THRESHOLD, model.default_threshold(), 4'hF, AXI_OKAY, "THRESHOLD back");
  endtask

  task automatic test_ordering();
    $display("ordering: same-line writes and reads under a reordering memory");
    write_percent = 60;
    address_mode = ADDR_FEW;
    read_latency_min = 2;
    read_latency_max = 150;
    write_latency_min = 2;
    write_latency_max = 150;
    set_traffic(30);
    wait_cycles(1200);
    $display("cycle %0d: %0d requests, %0d responses; now sharing one line between sources", cycle, model.req_count,
             model.resp_count);
    address_mode = ADDR_SHARED;
    wait_cycles(1200);
    final_checks();
  endtask

  // Wait until a source has nothing pending and holds what it is allotted.
  task automatic settle_source(int s);
    int waited;
    waited = 0;
    while ((model.pending[s].size() != 0 || model.held[s] != model.allot[s] || source_credit[s] != model.held[s])
           && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("source %0d did not settle", s));
    end
  endtask

  task automatic test_errors();
    int s;
    int tag;
    bit [511:0] data;
    $display("errors: every framing and protocol case, and AXI error responses");
    write_percent = 50;
    address_mode = ADDR_ERRORS;
    set_traffic(10);
    traffic_percent[n_sources - 1] = 0;
    traffic_percent[n_sources - 2] = 0;
    wait_cycles(300);

    // send response-network flits, reserved opcodes and sources out of range
    $display("cycle %0d: response-network flits, reserved opcodes, sources out of range", cycle);
    inject(1'b1, 1'b1, 1'b1, 16'h0001, random_line(), -1);
    inject(1'b0, 1'b1, 1'b1, 16'h0001, request_header(REQ_RESERVED, 5'd1, 8'd0, 32'h0, 4'd0), -1);
    inject(1'b0, 1'b1, 1'b1, 16'h0001, request_header(REQ_RELEASE, 5'd1, 8'd0, 32'h0, 4'd0), -1);
    inject(1'b0, 1'b1, 1'b0, 16'h0001, request_header(REQ_RESERVED, 5'd2, 8'd0, 32'h0, 4'd0), -1);
    inject(1'b0, 1'b0, 1'b1, 16'hFFFF, random_line(), -1);
    inject(1'b0, 1'b1, 1'b1, 16'h0001, request_header(REQ_READ, 5'(n_sources), 8'd0, 32'h0, 4'd0), -1);
    inject(1'b0, 1'b1, 1'b0, 16'h0001, request_header(REQ_WRITE, 5'd31, 8'd0, 32'h0, 4'd0), -1);
    inject(1'b0, 1'b0, 1'b1, 16'hFFFF, random_line(), -1);
    inject(1'b1, 1'b1, 1'b0, 16'h0001, random_line(), -1);
    inject(1'b0, 1'b0, 1'b1, 16'hFFFF, random_line(), -1);
    wait_cycles(60);
    expect_register(REG_ERROR_STATUS, 32'h17, AXI_OKAY, "ERROR_STATUS after VN, OPCODE, SOURCE");
    expect_register(REG_ERROR_COUNT, model.error_count, AXI_OKAY, "ERROR_COUNT after VN, OPCODE, SOURCE");
    write_register(REG_ERROR_STATUS, 32'h05, 4'hF, AXI_OKAY, "ERROR_STATUS clear");
    expect_register(REG_ERROR_STATUS, 32'h12, AXI_OKAY, "ERROR_STATUS after clearing VN and SOURCE");
    write_register(REG_ERROR_STATUS, 32'h7F, 4'hF, AXI_OKAY, "ERROR_STATUS clear");

    // send a read with last 0, a write with last 1 and orphan flits
    s = n_sources - 2;
    $display("cycle %0d: framing cases on source %0d", cycle, s);
    tag = source_tag[s];
    inject(1'b0, 1'b1, 1'b0, 16'h0001, request_header(REQ_READ, 5'(s), 8'(tag), private_address(s, 1), 4'd0), s);
    inject(1'b0, 1'b0, 1'b1, 16'hFFFF, random_line(), -1);
    inject(1'b0, 1'b1, 1'b1, 16'h0001, request_header(REQ_WRITE, 5'(s), 8'(tag + 1), private_address(s, 2), 4'd0),
           s);
    inject(1'b0, 1'b0, 1'b1, 16'hFFFF, random_line(), -1);
    inject(1'b0, 1'b0, 1'b0, 16'hFFFF, random_line(), -1);
    inject(1'b0, 1'b0, 1'b1, 16'hFFFF, random_line(), -1);
    source_tag[s] += 2;
    wait_cycles(60);

    // send a write without data, a data flit with last 0 and a response flit inside a write
    $display("cycle %0d: write without data, data flit with last 0, response flit between header and data", cycle);
    stop_traffic();
    wait_quiet(1000, "background traffic");
    data = random_line();
    tag = source_tag[s];
    inject(1'b0, 1'b1, 1'b0, 16'h0001, request_header(REQ_WRITE, 5'(s), 8'(tag), private_address(s, 3), 4'd1), s);
    inject(1'b0, 1'b1, 1'b1, 16'h0001, request_header(REQ_READ, 5'(s), 8'(tag + 1), private_address(s, 3), 4'd2),
           s);
    inject(1'b0, 1'b1, 1'b0, 16'h0001, request_header(REQ_WRITE, 5'(s), 8'(tag + 2), private_address(s, 4), 4'd3),
           s);
    inject(1'b0, 1'b0, 1'b0, 16'h00FF, data, -1);
    inject(1'b0, 1'b0, 1'b0, 16'hFFFF, random_line(), -1);
    inject(1'b0, 1'b0, 1'b1, 16'hFFFF, random_line(), -1);
    inject(1'b0, 1'b1, 1'b0, 16'h0001, request_header(REQ_WRITE, 5'(s), 8'(tag + 3), private_address(s, 5), 4'd4),
           s);
    inject(1'b1, 1'b0, 1'b0, 16'hFFFF, random_line(), -1);
    inject(1'b0, 1'b0, 1'b1, 16'hF00F, random_line(), -1);
    inject(1'b0, 1'b1, 1'b1, 16'h0001, request_header(REQ_READ, 5'(s), 8'(tag + 4), private_address(s, 4), 4'd5),
           s);
    source_tag[s] += 5;
    wait_quiet(1000, "framing cases");

    // spend the only credit of a source and send a second read right behind it
    s = n_sources - 1;
    $display("cycle %0d: request without a credit from source %0d", cycle, s);
    write_register(REG_ALLOT + 12'(4 * s), 1, 4'hF, AXI_OKAY, "ALLOT to 1");
    for (int i = 0; i < credits - 1; i++) begin
      single_request(s, 1'b0);
    end
    settle_source(s);
    wait_cycles(WINDOW + 10);
    tag = source_tag[s];
    inject(1'b0, 1'b1, 1'b1, 16'h0001, request_header(REQ_READ, 5'(s), 8'(tag), private_address(s, 6), 4'd0), s);
    inject(1'b0, 1'b1, 1'b1, 16'h0001, request_header(REQ_READ, 5'(s), 8'(tag + 1), private_address(s, 7), 4'd0),
           -1);
    source_tag[s] += 2;
    wait_quiet(1000, "no-credit case");
    settle_source(s);
    write_register(REG_ALLOT + 12'(4 * s), credits, 4'hF, AXI_OKAY, "ALLOT back");

    // answer nothing outstanding on R and B, and send a read beat without rlast
    $display("cycle %0d: AXI responses with no request, and rlast low", cycle);
    settle_source(s);
    inject_axi_response(1'b0, 7'(s * credits + 1));
    inject_axi_response(1'b1, 7'(s * credits + 2));
    rlast_zero_next = 1;
    set_traffic(20);
    traffic_percent[n_sources - 1] = 0;
    wait_cycles(400);
    final_checks();
    write_register(REG_ERROR_STATUS, 32'h7F, 4'hF, AXI_OKAY, "ERROR_STATUS clear");
    expect_register(REG_ERROR_STATUS, 32'h0, AXI_OKAY, "ERROR_STATUS after clearing");

    wrong_kind_beats();
    nodata_against_issue();
    final_checks();
  endtask

  task automatic wait_budgets(int limit, string what);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = router_source >= 0;
      for (int s = 0; s < n_sources; s++) begin
        if (request_budget[s] > 0 || source_flits[s].size() != 0) begin
          busy = 1;
        end
      end
      if (busy) begin
        @(negedge clk);
        waited++;
      end
    end while (busy && waited < limit);
    if (busy) begin
      fail($sformatf("%s: sources still sending after %0d cycles", what, limit));
    end
  endtask

  // Each write first gets an R beat with its ID, and each read a B beat, which
  // must be dropped with the AXI error bit while the real beat still completes it.
  task automatic wrong_kind_beats();
    $display("cycle %0d: R beats with the IDs of outstanding writes, B beats with those of outstanding reads", cycle);
    stop_traffic();
    wait_quiet(2000, "before beats of the other kind");
    address_mode = ADDR_STREAM;
    read_latency_min = 60;
    read_latency_max = 90;
    write_latency_min = 60;
    write_latency_max = 90;
    cross_beats = 1;
    for (int pass = 0; pass < 2; pass++) begin
      write_percent = pass == 0 ? 100 : 0;
      for (int s = 0; s < n_sources; s++) begin
        request_budget[s] = credits;
      end
      set_traffic(100);
      wait_budgets(3000, "beats of the other kind");
      wait_quiet(3000, "beats of the other kind");
      $display("cycle %0d: every %s answered after a beat of the other kind", cycle,
               choose(pass == 0, "write", "read"));
    end
    cross_beats = 0;
    stop_traffic();
    for (int s = 0; s < n_sources; s++) begin
      request_budget[s] = -1;
    end
    memory_defaults();
    wait_cycles(20);
    expect_register(REG_ERROR_STATUS, 32'h40, AXI_OKAY, "ERROR_STATUS after beats of the other kind");
    expect_register(REG_ERROR_COUNT, model.error_count, AXI_OKAY, "ERROR_COUNT after beats of the other kind");
    write_register(REG_ERROR_STATUS, 32'h40, 4'hF, AXI_OKAY, "ERROR_STATUS clear AXI");
  endtask

  // A write header left without data is dropped when the next header arrives.
  // Here its source's reads wait behind that source's write to their line and
  // issue one per cycle after its B, and the next header, from another source,
  // comes at every offset from the B, so a drop meets each of those issues.
  task automatic nodata_against_issue();
    int other;
    int tag;
    int waited;
    int b_before;
    bit [31:0] value;
    bit [1:0] resp;
    bit done;
    $display("cycle %0d: writes without data against issues of their own source", cycle);
    write_register(REG_THRESHOLD, 1, 4'hF, AXI_OKAY, "THRESHOLD 1");
    read_latency_min = 4;
    read_latency_max = 8;
    write_latency_min = 36;
    write_latency_max = 36;
    for (int s = 0; s < n_sources; s++) begin
      other = (s + 1) % n_sources;
      for (int offset = 0; offset < credits + 8; offset++) begin
        settle_source(s);
        b_before = b_count;

        // fill the region with a write and reads of its line
        tag = source_tag[s];
        inject(1'b0, 1'b1, 1'b0, 16'h0001,
               request_header(REQ_WRITE, 5'(s), 8'(tag), private_address(s, 700), 4'd0), s);
        inject(1'b0, 1'b0, 1'b1, 16'hFFFF, random_line(), -1);
        for (int i = 1; i < credits; i++) begin
          inject(1'b0, 1'b1, 1'b1, 16'h0001,
                 request_header(REQ_READ, 5'(s), 8'(tag + i), private_address(s, 700), 4'(i)), s);
        end

        // leave a write header without data once the first write's credit is back
        waited = 0;
        while ((inject_flits.size() != 0 || source_credit[s] == 0) && waited < 200) begin
          @(negedge clk);
          waited++;
        end
        inject(1'b0, 1'b1, 1'b0, 16'h0001,
               request_header(REQ_WRITE, 5'(s), 8'(tag + credits), private_address(s, 701), 4'd0), s);
        source_tag[s] += 8'(credits + 1);

        // send the other source's header at the offset from the B
        waited = 0;
        while (b_count == b_before && waited < 200) begin
          @(negedge clk);
          waited++;
        end
        if (b_count == b_before) begin
          fail($sformatf("no B for the write of source %0d", s));
        end
        wait_cycles(offset);
        inject(1'b0, 1'b1, 1'b1, 16'h0001,
               request_header(REQ_READ, 5'(other), source_tag[other], private_address(other, 720), 4'd0), other);
        source_tag[other]++;
        wait_quiet(1000, "writes without data");

        // read the region's count back at once, since a second wrong count could mend the first
        settle_source(s);
        csr_read(REG_CREDIT_STATE + 12'(4 * s), value, resp, done);
        if (done) begin
          model.check_credit_state(s, value);
        end
      end
      if (s % 4 == 3) begin
        $display("cycle %0d: CREDIT_STATE of sources 0 to %0d settled after the dropped writes", cycle, s);
      end
    end
    memory_defaults();
    write_register(REG_THRESHOLD, model.default_threshold(), 4'hF, AXI_OKAY, "THRESHOLD back");
  endtask

  task automatic test_credits();
    int s;
    int returned_before;
    int packets_before;
    int spent_cycle;
    $display("credits: starved source, threshold 1, allotment changes in traffic");

    // starve one source while the response link is full
    s = 2;
    write_register(REG_THRESHOLD, 15, 4'hF, AXI_OKAY, "THRESHOLD 15");
    write_percent = 0;
    address_mode = ADDR_STREAM;
    read_latency_min = 60;
    read_latency_max = 80;
    drain_percent = 60;
    set_traffic(100);
    traffic_percent[s] = 0;
    wait_cycles(400);
    $display("cycle %0d: source %0d spends all %0d credits at once", cycle, s, credits);
    returned_before = model.credits_returned_to[s];
    packets_before = model.credit_packets_to[s];
    priority_source = s;
    request_budget[s] = credits;
    traffic_percent[s] = 100;
    while (request_budget[s] != 0 || source_flits[s].size() != 0) begin
      @(negedge clk);
    end
    spent_cycle = cycle;
    priority_source = -1;
    while (model.credits_returned_to[s] == returned_before && cycle < spent_cycle + 300) begin
      @(negedge clk);
    end
    if (model.credit_packets_to[s] == packets_before) begin
      fail($sformatf("starved source %0d got its first credit back in a response, not a credit packet", s));
    end else if (cycle > spent_cycle + 40) begin
      fail($sformatf("starved source %0d waited %0d cycles for a credit packet", s, cycle - spent_cycle));
    end else begin
      $display("cycle %0d: credit packet for source %0d after %0d cycles", cycle, s, cycle - spent_cycle);
    end
    request_budget[s] = -1;

    // run light traffic under the high threshold, where credits wait for responses
    stop_traffic();
    wait_quiet(2000, "after the starved source");
    set_traffic(1);
    drain_percent = 100;
    wait_cycles(400);

    // set threshold 1 with one slow source
    s = 4;
    $display("cycle %0d: threshold 1, source %0d slow", cycle, s);
    stop_traffic();
    wait_quiet(2000, "before threshold 1");
    write_register(REG_THRESHOLD, 1, 4'hF, AXI_OKAY, "THRESHOLD 1");
    write_percent = 50;
    drain_percent = 100;
    read_latency_min = 100;
    read_latency_max = 200;
    packets_before = model.credit_packets_to[s];
    set_traffic(15);
    traffic_percent[s] = 3;
    wait_cycles(900);
    if (model.credit_packets_to[s] == packets_before) begin
      fail($sformatf("threshold 1: no credit packet for slow source %0d", s));
    end
    $display("cycle %0d: %0d credit packets to source %0d", cycle, model.credit_packets_to[s] - packets_before, s);

    // lower allotments below the credits in use, then raise them
    $display("cycle %0d: allotment changes in traffic", cycle);
    write_register(REG_THRESHOLD, credits / 2, 4'hF, AXI_OKAY, "THRESHOLD back");
    read_latency_min = 110;
    read_latency_max = 130;
    set_traffic(100);
    wait_cycles(200);
    write_register(REG_ALLOT + 12'(4 * 5), 2, 4'hF, AXI_OKAY, "ALLOT[5] lowered");
    write_register(REG_ALLOT + 12'(4 * 6), 1, 4'hF, AXI_OKAY, "ALLOT[6] lowered");
    wait_cycles(400);
    write_register(REG_ALLOT + 12'(4 * 5), credits, 4'hF, AXI_OKAY, "ALLOT[5] raised");
    write_register(REG_ALLOT + 12'(4 * 7), 3, 4'hF, AXI_OKAY, "ALLOT[7] lowered");
    wait_cycles(300);
    write_register(REG_ALLOT + 12'(4 * 6), credits - 1, 4'hF, AXI_OKAY, "ALLOT[6] raised");
    wait_cycles(300);
    final_checks();
    expect_register(REG_ALLOT + 12'(4 * 6), credits - 1, AXI_OKAY, "ALLOT[6] after traffic");
    allotment_every_source();
    credit_due_timing();
    final_checks();
  endtask

  // Fill each source's reorder entries with writes whose B the memory keeps
  // back, and its slots with as many more, so that it has spent every credit
  // and is owed none. Then
  // release the first two B's some cycles apart, so that a write response is
  // selected in each cycle around the one in which a freed credit makes the
  // source credit due. The model follows the block's counts from the ports and
  // checks that every due credit is on link_out four cycles after the event.
  task automatic credit_due_timing();
    bit [31:0] address[$];
    bit [31:0] value;
    bit [1:0] resp;
    bit done;
    int waited;
    $display("cycle %0d: credit-due timing, every source at each spacing of two released B's", cycle);
    stop_traffic();
    drain_percent = 100;
    memory_defaults();
    write_latency_min = 4;
    write_latency_max = 4;
    wait_quiet(3000, "before the credit timing");
    for (int gap = 0; gap < 7; gap++) begin
      for (int s = 0; s < n_sources; s++) begin
        settle_source(s);
        model.time_credits(s);

        // spend every credit on writes whose B's are kept back
        address.delete();
        for (int i = 0; i < 2 * credits; i++) begin
          address.push_back(private_address(s, 8000 + 20 * gap + i));
          withheld[address[i][31:6]] = 1;
        end
        for (int i = 0; i < 2 * credits; i++) begin
          waited = 0;
          while ((source_credit[s] <= 0 || source_flits[s].size() != 0) && waited < 500) begin
            @(negedge clk);
            waited++;
          end
          if (source_credit[s] <= 0) begin
            fail($sformatf("credit timing: source %0d got no credit back for write %0d", s, i));
            break;
          end
          push_request(s, 1'b1, address[i], 16'hFFFF, random_line());
        end
        wait_cycles(40);
        csr_read(REG_CREDIT_STATE + 12'(4 * s), value, resp, done);
        if (!done || value !== {8'(credits), 8'(credits), 16'd0}) begin
          fail($sformatf("credit timing: CREDIT_STATE[%0d] = %08h, expected %0d outstanding, %0d in slots, none held or owed",
                         s, value, credits, credits));
        end

        // release two B's, then the rest
        withheld.delete(address[0][31:6]);
        wait_cycles(gap);
        withheld.delete(address[1][31:6]);
        wait_cycles(30);
        withheld.delete();
        wait_quiet(1000, "credit timing");
      end
      $display("cycle %0d: spacing %0d done, %0d credit-due cycles checked so far", cycle, gap,
               model.due_cycles_checked);
    end
    model.stop_timing();
    memory_defaults();
    if (model.due_cycles_checked == 0) begin
      fail("credit timing: no credit-due cycle was checked");
    end
  endtask

  task automatic check_credit_states(string what);
    bit [31:0] value;
    bit [1:0] resp;
    bit done;
    for (int s = 0; s < n_sources; s++) begin
      csr_read(REG_CREDIT_STATE + 12'(4 * s), value, resp, done);
      if (done) begin
        if (resp !== AXI_OKAY) begin
          fail($sformatf("%s: CREDIT_STATE[%0d] answered %0d", what, s, resp));
        end
        model.check_credit_state(s, value);
      end
    end
  endtask

  // Lower every allotment, read it back, and check that each source settles at
  // its new allotment under traffic. Then raise them all again, which must come
  // back as credit packets.
  task automatic allotment_every_source();
    int value[MAX_SOURCES];
    $display("cycle %0d: an allotment write to every source", cycle);
    stop_traffic();
    drain_percent = 100;
    wait_quiet(3000, "before the allotment writes");
    write_register(REG_THRESHOLD, 1, 4'hF, AXI_OKAY, "THRESHOLD 1");
    for (int s = 0; s < n_sources; s++) begin
      settle_source(s);
    end
    for (int s = 0; s < n_sources; s++) begin
      value[s] = 1 + s % (credits - 1);
      write_register(REG_ALLOT + 12'(4 * s), value[s], 4'hF, AXI_OKAY, "ALLOT lowered");
    end
    for (int s = 0; s < n_sources; s++) begin
      expect_register(REG_ALLOT + 12'(4 * s), value[s], AXI_OKAY, "ALLOT read back");
    end
    check_credit_states("after lowering every allotment");

    // run traffic once the old allotments are out of the model's window
    wait_cycles(WINDOW + 10);
    $display("cycle %0d: traffic under the lowered allotments", cycle);
    write_percent = 50;
    address_mode = ADDR_STREAM;
    read_latency_min = 20;
    read_latency_max = 60;
    set_traffic(100);
    wait_cycles(600);
    stop_traffic();
    wait_quiet(3000, "traffic under the lowered allotments");
    for (int s = 0; s < n_sources; s++) begin
      settle_source(s);
    end
    check_credit_states("after traffic under the lowered allotments");

    // raise every allotment again
    $display("cycle %0d: raising every allotment", cycle);
    for (int s = 0; s < n_sources; s++) begin
      write_register(REG_ALLOT + 12'(4 * s), credits, 4'hF, AXI_OKAY, "ALLOT raised");
    end
    for (int s = 0; s < n_sources; s++) begin
      settle_source(s);
    end
    check_credit_states("after raising every allotment");
    memory_defaults();
    write_register(REG_THRESHOLD, model.default_threshold(), 4'hF, AXI_OKAY, "THRESHOLD back");
  endtask

  task automatic test_core_reset();
    bit [1:0] resp;
    bit done;
    $display("core_reset: core reset alone in mid-traffic with register traffic");
    write_percent = 50;
    address_mode = ADDR_FEW;
    set_traffic(70);
    fork
      register_traffic(12);
      wait_cycles(700);
    join
    write_register(REG_ALLOT + 12'(4 * 3), 4, 4'hF, AXI_OKAY, "ALLOT[3] before reset");

    // reset the core behind an accepted register write, which is answered SLVERR
    $display("cycle %0d: register write, with the core reset behind it", cycle);
    reset_on_csr_accept = 1;
    first_cycle_request = 1;
    fork
      begin
        csr_write(REG_THRESHOLD, 9, 4'hF, resp, done);
        if (!done || resp !== AXI_SLVERR || write_access == null || !write_access.caught) begin
          fail($sformatf("write accepted before core reset: done %0d resp %0d, expected SLVERR", done, resp));
        end
        $display("cycle %0d: write accepted before the core reset answered %0d", cycle, resp);
      end
      begin
        wait (reset_left > 0);
        wait_cycles(reset_left - 3);
        $display("cycle %0d: register read waiting across the reset release", cycle);
        expect_register(REG_THRESHOLD, credits / 2, AXI_OKAY, "THRESHOLD right after core reset");
      end
    join
    expect_register(REG_ALLOT + 12'(4 * 3), credits, AXI_OKAY, "ALLOT[3] after core reset");
    expect_register(REG_REQ_COUNT, model.req_count, AXI_OKAY, "REQ_COUNT after core reset");
    wait_quiet(400, "first request after reset");
    set_traffic(70);
    wait_cycles(800);
    final_checks();
    reorder_write_across_reset();
    access_across_core_reset();
    final_checks();
  endtask

  // A write of source 5 waits in the reorder buffer for its B, a later write
  // of that source is complete behind it, and a read of the first line waits
  // in the request buffer for that B. The first B is then released a number of
  // cycles before a core reset, so that the two responses meet the reset at
  // every stage from the B to link_out. Nothing from before the reset may leave
  // after it, the reorder entries and slots are free, and the source starts
  // again at entry 0 and reads the line as the memory holds it.
  task automatic reorder_write_across_reset();
    int s;
    bit [7:0] tag;
    bit [31:0] first_line;
    bit [31:0] second_line;
    bit [31:0] value;
    bit [1:0] resp;
    bit done;
    int waited;
    ni_request first_write;
    ni_request second_write;
    s = 5;
    $display("cycle %0d: core reset with a write of source %0d waiting for its B in the reorder buffer", cycle, s);
    stop_traffic();
    drain_percent = 100;
    memory_defaults();
    write_latency_min = 4;
    write_latency_max = 4;
    wait_quiet(2000, "before the reorder write");
    for (int lead = 0; lead < 12; lead++) begin
      settle_source(s);
      first_line = private_address(s, 9000 + 2 * lead);
      second_line = private_address(s, 9001 + 2 * lead);
      withheld[first_line[31:6]] = 1;
      tag = source_tag[s];
      push_request(s, 1'b1, first_line, 16'hFFFF, random_line());
      push_request(s, 1'b1, second_line, 16'h00FF, random_line());
      push_request(s, 1'b0, first_line, 16'h0000, '0);
      find_accepted(s, tag, first_write);
      find_accepted(s, tag + 8'd1, second_write);
      waited = 0;
      while (second_write != null && !second_write.complete && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      wait_cycles(10);
      csr_read(REG_CREDIT_STATE + 12'(4 * s), value, resp, done);
      if (!done || value[31:16] !== 16'h0102 || first_write == null || first_write.complete) begin
        fail($sformatf("CREDIT_STATE[%0d] = %08h before the reset, expected two writes outstanding and the read in a slot",
                       s, value));
      end

      // release the first B, then reset the core
      withheld.delete(first_line[31:6]);
      wait_cycles(lead);
      core_reset(4);
      expect_register(REG_CREDIT_STATE + 12'(4 * s), {16'd0, 8'd0, 8'(credits)}, AXI_OKAY,
                      "CREDIT_STATE after a reset with a pending reorder write");

      // read the line again, from reorder entry 0
      push_request(s, 1'b0, first_line, 16'h0000, '0);
      wait_quiet(400, "read after a reset with a pending reorder write");
      $display("cycle %0d: core reset %0d cycles after the B of a pending write: %s", cycle, lead,
               choose(first_write != null && first_write.complete, "B taken before the reset", "B lost in the reset"));
    end
    memory_defaults();
  endtask

  task automatic wait_for(ref int count, input int target, input int limit, input string what);
    int waited;
    waited = 0;
    while (count < target && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (count < target) begin
      fail($sformatf("%s: not accepted in %0d cycles", what, limit));
    end
  endtask

  // A register access caught by a core reset is answered with SLVERR (read
  // data 0) and changes nothing. Every other access is served normally, and one
  // answered before the reset reached the port returns the values from before it.
  task automatic access_across_core_reset();
    int threshold_reset;
    int expected;
    bit [1:0] resp;
    bit [31:0] data;
    bit [31:0] earlier[4];
    bit [31:0] later[4];
    csr_access access;
    string name[3] = '{"AW without its W", "W without its AW", "AW without its W after a port reset"};
    $display("cycle %0d: register accesses caught by a core reset", cycle);
    stop_traffic();
    wait_quiet(2000, "before the register accesses");
    threshold_reset = model.default_threshold();

    // send one half of a write, reset the core, then send the other half
    for (int kind = 0; kind < 3; kind++) begin
      write_register(REG_THRESHOLD, 6, 4'hF, AXI_OKAY, "THRESHOLD before the core reset");

      // reset the port first, so that the caught write is its first access
      if (kind == 2) begin
        csr_reset_hold = 3;
        wait (csr_reset_hold == 0);
        repeat (3) csr_tick();
      end

      pipe_start(0, 0, 0);
      pipe_aw_hold = kind == 1;
      pipe_w_hold = kind != 1;
      pipe_write(REG_THRESHOLD, 9, 4'hF);
      if (kind != 1) begin
        wait_for(pipe_aw_sent, 1, 200, name[kind]);
      end else begin
        wait_for(pipe_w_sent, 1, 200, name[kind]);
      end
      core_reset(6);
      wait_cycles(8);
      pipe_aw_hold = 0;
      pipe_w_hold = 0;
      pipe_wait(0, 1, 400, name[kind]);
      pipe_stop();
      if (pipe_b_received.size() == 1) begin
        resp = pipe_b_received[0];
        access = pipe_b_access[0];
        if (resp !== AXI_SLVERR || access == null || !access.caught) begin
          fail($sformatf("%s across a core reset answered %0d, expected SLVERR", name[kind], resp));
        end
        $display("cycle %0d: %s across a core reset answered %0d", cycle, name[kind], resp);
        expect_register(REG_THRESHOLD, threshold_reset, AXI_OKAY, "THRESHOLD after a write across a core reset");
      end
    end

    // queue reads behind a held read response, then reset the core under them
    write_register(REG_THRESHOLD, 6, 4'hF, AXI_OKAY, "THRESHOLD before the core reset");
    write_register(REG_ALLOT + 12'(4 * 3), 4, 4'hF, AXI_OKAY, "ALLOT[3] before the core reset");
    earlier = '{6, 4, {8'd8, 8'd0, 8'(credits), 8'(n_sources)}, 6};
    later = '{threshold_reset, credits, {8'd8, 8'd0, 8'(credits), 8'(n_sources)}, threshold_reset};
    pipe_start(10, 20, 60);
    pipe_read(REG_THRESHOLD);
    pipe_read(REG_ALLOT + 12'(4 * 3));
    pipe_read(REG_INFO);
    pipe_read(REG_THRESHOLD);
    wait_for(pipe_ar_sent, 3, 200, "reads behind a held response");
    core_reset(6);
    pipe_wait(4, 0, 2000, "reads across a core reset");
    pipe_stop();
    for (int i = 0; i < pipe_r_received.size(); i++) begin
      resp = pipe_r_received[i][1:0];
      data = pipe_r_received[i][33:2];
      access = pipe_r_access[i];
      if (access == null) begin
        continue;
      end
      if (!access.caught) begin
        expected = access.answer < model.csr_reset_edge ? earlier[i] : later[i];
        if (resp !== AXI_OKAY || data !== expected) begin
          fail($sformatf("read %0d across a core reset answered %08h resp %0d, expected %08h", i, data, resp,
                         expected));
        end
      end
      $display("cycle %0d: read %0d across a core reset answered %08h resp %0d", cycle, i, data, resp);
    end
    expect_register(REG_THRESHOLD, threshold_reset, AXI_OKAY, "THRESHOLD after reads across a core reset");
    expect_register(REG_ALLOT + 12'(4 * 3), credits, AXI_OKAY, "ALLOT[3] after reads across a core reset");
    core_reset_during_access();
  endtask

  // Reset the core at each cycle from the edge that takes a register write or
  // read to well after its answer. The model decides from the register clock
  // edges which accesses are caught, and both outcomes must occur.
  task automatic core_reset_during_access();
    bit [1:0] resp;
    bit [31:0] value;
    bit done;
    int caught;
    int served;
    csr_access access;
    caught = 0;
    served = 0;
    $display("cycle %0d: core reset at each cycle of a register write and read", cycle);
    for (int kind = 0; kind < 2; kind++) begin
      for (int delay = 0; delay < 12; delay++) begin
        write_register(REG_THRESHOLD, 6, 4'hF, AXI_OKAY, "THRESHOLD before the core reset");
        write_access = null;
        read_access = null;
        value = '0;
        fork
          begin
            if (kind == 0) begin
              csr_write(REG_THRESHOLD, 9, 4'hF, resp, done);
            end else begin
              csr_read(REG_THRESHOLD, value, resp, done);
            end
          end
          begin
            if (kind == 0) begin
              wait (csr_write_accepted);
            end else begin
              wait (csr_ar_accepted);
            end
            repeat (delay) @(negedge clk);
            core_reset(4);
          end
        join
        access = kind == 0 ? write_access : read_access;
        if (!done || access == null) begin
          continue;
        end
        if (access.caught) begin
          caught++;
        end else begin
          served++;
          if (resp !== AXI_OKAY || (kind == 1 && value !== 6)) begin
            fail($sformatf("%s answered before the core reset reached the port: resp %0d data %08h, expected OKAY%s",
                           choose(kind == 0, "write", "read"), resp, value, choose(kind == 1, " and 6", "")));
          end
        end
        $display("cycle %0d: core reset %0d cycles after a %s was taken: %s", cycle, delay,
                 choose(kind == 0, "write", "read"), choose(access.caught, "caught, SLVERR", "served"));
        expect_register(REG_THRESHOLD, model.default_threshold(), AXI_OKAY, "THRESHOLD after the core reset");
      end
    end
    if (caught == 0 || served == 0) begin
      fail($sformatf("core reset sweep: %0d accesses caught and %0d served, expected some of each", caught, served));
    end
  endtask

  task automatic test_csr_reset();
    bit [31:0] value;
    bit [1:0] resp;
    bit done;
    $display("csr_reset: register port reset alone in mid-traffic");
    write_percent = 50;
    address_mode = ADDR_STREAM;
    write_register(REG_THRESHOLD, 6, 4'hF, AXI_OKAY, "THRESHOLD before port reset");
    write_register(REG_ALLOT + 12'(4 * 2), 5, 4'hF, AXI_OKAY, "ALLOT[2] before port reset");
    set_traffic(80);
    wait_cycles(500);

    // reset the port while a read waits for its answer
    $display("cycle %0d: register port reset with a read in progress", cycle);
    fork
      csr_read(REG_REQ_COUNT, value, resp, done);
      begin
        wait (csr_ar_accepted);
        csr_reset_hold = 4;
      end
    join
    if (done) begin
      $display("cycle %0d: the read was answered before the reset took it", cycle);
    end

    // hold this read back until the reset ends, then start it in the first cycle after
    csr_read(REG_THRESHOLD, value, resp, done);
    if (!done || value !== 6 || resp !== AXI_OKAY) begin
      fail($sformatf("first read after the port reset: done %0d value %08h resp %0d, expected 6", done, value,
                     resp));
    end
    expect_register(REG_THRESHOLD, 6, AXI_OKAY, "THRESHOLD after port reset");
    expect_register(REG_ALLOT + 12'(4 * 2), 5, AXI_OKAY, "ALLOT[2] after port reset");
    port_reset_during_write();
    wait_cycles(600);
    write_register(REG_ALLOT + 12'(4 * 2), credits, 4'hF, AXI_OKAY, "ALLOT[2] back");
    final_checks();
  endtask

  // Reset the register port at each point of a write's service. The write may
  // take effect or not, and no other register changes.
  task automatic port_reset_during_write();
    bit [31:0] value;
    bit [1:0] resp;
    bit [1:0] read_resp_value;
    bit done;
    bit read_done_value;
    int old_value;
    int new_value;
    $display("cycle %0d: register port reset at each point of a write's service", cycle);
    for (int delay = 0; delay < 6; delay++) begin
      old_value = model.threshold;
      new_value = old_value == 7 ? 8 : 7;
      csr_write_accepted = 0;
      fork
        csr_write(REG_THRESHOLD, new_value, 4'hF, resp, done);
        begin
          wait (csr_write_accepted);
          repeat (delay) csr_tick();
          csr_reset_hold = 3;
        end
      join
      csr_read(REG_THRESHOLD, value, read_resp_value, read_done_value);
      if (!read_done_value || read_resp_value !== AXI_OKAY
          || !(value == new_value || (value == old_value && !(done && resp === AXI_OKAY)))) begin
        fail($sformatf("THRESHOLD reads %08h resp %0d after a port reset %0d cycles into a write of %0d over %0d",
                       value, read_resp_value, delay, new_value, old_value));
      end
      if (value == new_value) begin
        model.threshold_written(new_value);
      end
      $display("cycle %0d: port reset %0d cycles into a write: %s", cycle, delay,
               choose(value == new_value, "write took effect", "write dropped"));
      expect_register(REG_ALLOT + 12'(4 * 2), 5, AXI_OKAY, "ALLOT[2] after a port reset in a write");
    end
  endtask

  function void check_pipe_read(int index, bit [31:0] value, bit [1:0] resp, string what);
    bit [33:0] seen;
    seen = pipe_r_received[index];
    if (seen !== {value, resp}) begin
      fail($sformatf("%s: response %0d of the pipelined reads is %08h resp %0d, expected %08h resp %0d", what, index,
                     seen[33:2], seen[1:0], value, resp));
    end
  endfunction

  function void check_pipe_write(int index, bit [1:0] resp, string what);
    if (pipe_b_received[index] !== resp) begin
      fail($sformatf("%s: response %0d of the pipelined writes is %0d, expected %0d", what, index,
                     pipe_b_received[index], resp));
    end
  endfunction

  // Keep two addresses in flight on each channel while every response is held
  // for 10 to 40 register clock cycles. Each response must come once, in order,
  // and stay unchanged while it is held.
  task automatic pipelined_registers();
    int value[MAX_SOURCES];
    int reads;
    $display("cycle %0d: pipelined writes, then pipelined reads, with long bready and rready stalls", cycle);
    pipe_start(10, 40, 30);
    for (int s = 0; s < n_sources; s++) begin
      value[s] = 1 + (s * 3) % credits;
      model.allot_written(s, value[s]);
      pipe_write(REG_ALLOT + 12'(4 * s), value[s], 4'hF);
    end
    pipe_write(REG_THRESHOLD, 0, 4'hF);
    pipe_write(REG_THRESHOLD, 6, 4'h1);
    model.threshold_written(6);
    pipe_write(REG_INFO, 32'hFFFF_FFFF, 4'hF);
    pipe_write(REG_ALLOT + 12'(4 * n_sources), 1, 4'hF);
    pipe_write(REG_THRESHOLD, 32'h0000_0100, 4'h2);
    pipe_wait(0, n_sources + 5, 8000, "pipelined writes");
    for (int s = 0; s < n_sources && s < pipe_b_received.size(); s++) begin
      check_pipe_write(s, AXI_OKAY, "ALLOT write");
    end
    if (pipe_b_received.size() == n_sources + 5) begin
      check_pipe_write(n_sources, AXI_SLVERR, "THRESHOLD 0");
      check_pipe_write(n_sources + 1, AXI_OKAY, "THRESHOLD 6");
      check_pipe_write(n_sources + 2, AXI_SLVERR, "INFO write");
      check_pipe_write(n_sources + 3, AXI_SLVERR, "ALLOT beyond N_SOURCES");
      check_pipe_write(n_sources + 4, AXI_OKAY, "THRESHOLD upper byte");
    end
    $display("cycle %0d: %0d pipelined write responses in order", cycle, pipe_b_received.size());

    // read back, mixing fields of different values
    for (int s = 0; s < n_sources; s++) begin
      pipe_read(REG_ALLOT + 12'(4 * s));
      if (s % 4 == 0) begin
        pipe_read(REG_THRESHOLD);
        pipe_read(unmapped[s / 4]);
      end
    end
    pipe_read(REG_INFO);
    pipe_read(REG_ERROR_COUNT);
    reads = n_sources + 2 * ((n_sources + 3) / 4) + 2;
    pipe_wait(reads, n_sources + 5, 12000, "pipelined reads");
    if (pipe_r_received.size() == reads) begin
      int index;
      index = 0;
      for (int s = 0; s < n_sources; s++) begin
        check_pipe_read(index++, value[s], AXI_OKAY, "ALLOT read");
        if (s % 4 == 0) begin
          check_pipe_read(index++, 6, AXI_OKAY, "THRESHOLD read");
          check_pipe_read(index++, 0, AXI_SLVERR, "unmapped read");
        end
      end
      check_pipe_read(index++, {8'd8, 8'd0, 8'(credits), 8'(n_sources)}, AXI_OKAY, "INFO read");
      check_pipe_read(index++, model.error_count, AXI_OKAY, "ERROR_COUNT read");
    end
    $display("cycle %0d: %0d pipelined read responses in order", cycle, pipe_r_received.size());
    pipe_stop();

    // put the allotments back
    for (int s = 0; s < n_sources; s++) begin
      write_register(REG_ALLOT + 12'(4 * s), credits, 4'hF, AXI_OKAY, "ALLOT back");
    end
  endtask

  // Wait until the pins have taken the given numbers of write addresses, write
  // data and read addresses, and then two register clock edges more, by which
  // the port has taken them from its pin registers.
  task automatic pipe_wait_sent(int writes, int reads, string what);
    int waited;
    waited = 0;
    while ((pipe_aw_sent < writes || pipe_w_sent < writes || pipe_ar_sent < reads) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (pipe_aw_sent < writes || pipe_w_sent < writes || pipe_ar_sent < reads) begin
      fail($sformatf("%s: %0d write addresses, %0d write data and %0d read addresses taken after %0d cycles, expected %0d, %0d and %0d",
                     what, pipe_aw_sent, pipe_w_sent, pipe_ar_sent, waited, writes, writes, reads));
    end
    csr_tick();
    csr_tick();
  endtask

  // The port serves reads and writes in the order in which they are complete,
  // and a read is answered however many writes were waiting ahead of it. The
  // first write's response is held, so the second write holds the port and the
  // later accesses wait in its queues. A write and a read of one register taken
  // at the same edge are served in either order.
  task automatic reads_among_writes();
    bit [33:0] seen;
    $display("cycle %0d: reads queued among writes, then a write and a read at one edge", cycle);

    // one read complete after two waiting writes
    pipe_start(20, 40, 80);
    for (int i = 0; i < 4; i++) begin
      model.threshold_written(3 + i);
      pipe_write(REG_THRESHOLD, 3 + i, 4'hF);
    end
    pipe_wait_sent(4, 0, "read behind two waiting writes");
    pipe_read(REG_THRESHOLD);
    pipe_wait(1, 4, 4000, "read behind two waiting writes");
    for (int i = 0; i < 4 && i < pipe_b_received.size(); i++) begin
      check_pipe_write(i, AXI_OKAY, "THRESHOLD write ahead of a read");
    end
    if (pipe_r_received.size() == 1 && pipe_b_access.size() == 4) begin
      if (!(pipe_r_access[0].complete > pipe_b_access[3].complete
            && pipe_r_access[0].complete < pipe_b_access[2].start)) begin
        fail($sformatf("read behind two waiting writes: read complete at edge %0d, fourth write complete at %0d, third write started at %0d",
                       pipe_r_access[0].complete, pipe_b_access[3].complete, pipe_b_access[2].start));
      end
      check_pipe_read(0, 6, AXI_OKAY, "THRESHOLD read behind two waiting writes");
    end
    pipe_stop();

    // write 10, read, write 11, read, all waiting together
    pipe_start(20, 40, 100);
    for (int i = 0; i < 2; i++) begin
      model.threshold_written(8 + i);
      pipe_write(REG_THRESHOLD, 8 + i, 4'hF);
    end
    pipe_wait_sent(2, 0, "reads between waiting writes");
    model.threshold_written(10);
    pipe_write(REG_THRESHOLD, 10, 4'hF);
    pipe_wait_sent(3, 0, "reads between waiting writes");
    pipe_read(REG_THRESHOLD);
    pipe_wait_sent(3, 1, "reads between waiting writes");
    model.threshold_written(11);
    pipe_write(REG_THRESHOLD, 11, 4'hF);
    pipe_wait_sent(4, 1, "reads between waiting writes");
    pipe_read(REG_THRESHOLD);
    pipe_wait(2, 4, 4000, "reads between waiting writes");
    for (int i = 0; i < 4 && i < pipe_b_received.size(); i++) begin
      check_pipe_write(i, AXI_OKAY, "THRESHOLD write between reads");
    end
    if (pipe_r_received.size() == 2 && pipe_b_access.size() == 4) begin
      if (!(pipe_r_access[0].complete > pipe_b_access[2].complete
            && pipe_r_access[0].complete < pipe_b_access[3].complete
            && pipe_r_access[1].complete > pipe_b_access[3].complete
            && pipe_r_access[1].complete < pipe_b_access[2].start)) begin
        fail($sformatf("reads between waiting writes: reads complete at edges %0d and %0d, third and fourth writes at %0d and %0d, third write started at %0d",
                       pipe_r_access[0].complete, pipe_r_access[1].complete, pipe_b_access[2].complete,
                       pipe_b_access[3].complete, pipe_b_access[2].start));
      end
      check_pipe_read(0, 10, AXI_OKAY, "THRESHOLD read between writes of 10 and 11");
      check_pipe_read(1, 11, AXI_OKAY, "THRESHOLD read after the write of 11");
    end
    pipe_stop();

    // a write and a read taken at the same edge
    pipe_start(0, 0, 0);
    model.threshold_written(12);
    pipe_write(REG_THRESHOLD, 12, 4'hF);
    pipe_read(REG_THRESHOLD);
    pipe_wait(1, 1, 400, "write and read at one edge");
    if (pipe_r_received.size() == 1 && pipe_b_received.size() == 1) begin
      if (!pipe_r_access[0].order_free) begin
        fail("write and read at one edge: the port took them at different edges");
      end
      check_pipe_write(0, AXI_OKAY, "THRESHOLD write beside a read");
      seen = pipe_r_received[0];
      if (seen !== {32'd11, AXI_OKAY} && seen !== {32'd12, AXI_OKAY}) begin
        fail($sformatf("write and read at one edge: THRESHOLD reads %08h resp %0d, expected 11 or 12 with OKAY",
                       seen[33:2], seen[1:0]));
      end
    end
    pipe_stop();
    $display("cycle %0d: reads among writes answered in order", cycle);
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [1:0] resp;
    bit done;
    int last;
    $display("registers: reset values, read and write, SLVERR, strobes");
    csr_random_ready = 1;

    // read every reset value
    expect_register(REG_THRESHOLD, credits / 2 > 1 ? credits / 2 : 1, AXI_OKAY, "THRESHOLD reset");
    expect_register(REG_ERROR_STATUS, 0, AXI_OKAY, "ERROR_STATUS reset");
    expect_register(REG_ERROR_COUNT, 0, AXI_OKAY, "ERROR_COUNT reset");
    expect_register(REG_REQ_COUNT, 0, AXI_OKAY, "REQ_COUNT reset");
    expect_register(REG_RESP_COUNT, 0, AXI_OKAY, "RESP_COUNT reset");
    expect_register(REG_CREDIT_PACKET_COUNT, 0, AXI_OKAY, "CREDIT_PACKET_COUNT reset");
    for (int s = 0; s < n_sources; s++) begin
      expect_register(REG_ALLOT + 12'(4 * s), credits, AXI_OKAY, "ALLOT reset");
      expect_register(REG_CREDIT_STATE + 12'(4 * s), credits, AXI_OKAY, "CREDIT_STATE reset");
    end
    $display("cycle %0d: reset values read", cycle);

    // write the threshold in and out of range, with and without strobes
    write_register(REG_THRESHOLD, 7, 4'hF, AXI_OKAY, "THRESHOLD 7");
    expect_register(REG_THRESHOLD, 7, AXI_OKAY, "THRESHOLD after 7");
    write_register(REG_THRESHOLD, 0, 4'hF, AXI_SLVERR, "THRESHOLD 0");
    expect_register(REG_THRESHOLD, 7, AXI_OKAY, "THRESHOLD after 0");
    write_register(REG_THRESHOLD, 15, 4'h1, AXI_OKAY, "THRESHOLD 15");
    expect_register(REG_THRESHOLD, 15, AXI_OKAY, "THRESHOLD after 15");
    write_register(REG_THRESHOLD, 0, 4'hE, AXI_OKAY, "THRESHOLD upper bytes");
    expect_register(REG_THRESHOLD, 15, AXI_OKAY, "THRESHOLD after an upper-byte write");
    write_register(REG_THRESHOLD, 3, 4'h0, AXI_OKAY, "THRESHOLD no strobes");
    expect_register(REG_THRESHOLD, 15, AXI_OKAY, "THRESHOLD after a write without strobes");

    // write allotments in and out of range
    last = n_sources - 1;
    write_register(REG_ALLOT + 12'(4 * last), 3, 4'hF, AXI_OKAY, "ALLOT 3");
    expect_register(REG_ALLOT + 12'(4 * last), 3, AXI_OKAY, "ALLOT after 3");
    write_register(REG_ALLOT + 12'(4 * last), 0, 4'hF, AXI_SLVERR, "ALLOT 0");
    write_register(REG_ALLOT + 12'(4 * last), credits + 1, 4'hF, AXI_SLVERR, "ALLOT above CREDITS");
    expect_register(REG_ALLOT + 12'(4 * last), 3, AXI_OKAY, "ALLOT after rejected writes");
    expect_register(REG_CREDIT_STATE + 12'(4 * last), {16'd0, 8'(3 - credits), 8'(credits)}, AXI_OKAY,
                    "CREDIT_STATE after lowering");
    write_register(REG_ALLOT, 1, 4'hF, AXI_OKAY, "ALLOT[0] 1");
    write_register(REG_ALLOT, credits, 4'h1, AXI_OKAY, "ALLOT[0] back");
    expect_register(REG_ALLOT, credits, AXI_OKAY, "ALLOT[0] after raising");

    // write read-only registers, and access unmapped and unaligned addresses
    write_register(REG_INFO, 32'hFFFFFFFF, 4'hF, AXI_SLVERR, "INFO is read-only");
    write_register(REG_ERROR_COUNT, 32'h1, 4'hF, AXI_SLVERR, "ERROR_COUNT is read-only");
    write_register(REG_REQ_COUNT, 32'h1, 4'hF, AXI_SLVERR, "REQ_COUNT is read-only");
    write_register(REG_RESP_COUNT, 32'h1, 4'hF, AXI_SLVERR, "RESP_COUNT is read-only");
    write_register(REG_CREDIT_PACKET_COUNT, 32'h1, 4'hF, AXI_SLVERR, "CREDIT_PACKET_COUNT is read-only");
    write_register(REG_CREDIT_STATE, 32'h1, 4'hF, AXI_SLVERR, "CREDIT_STATE is read-only");
    expect_register(REG_INFO, {8'd8, 8'd0, 8'(credits), 8'(n_sources)}, AXI_OKAY, "INFO after a write");
    expect_register(REG_REQ_COUNT, 0, AXI_OKAY, "REQ_COUNT after a write");
    expect_register(REG_CREDIT_STATE, credits, AXI_OKAY, "CREDIT_STATE after a write");
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 0, AXI_SLVERR, "unmapped read");
      write_register(unmapped[i], 32'h1, 4'hF, AXI_SLVERR, "unmapped write");
    end
    expect_register(REG_ALLOT + 12'(4 * n_sources), 0, AXI_SLVERR, "ALLOT beyond N_SOURCES");
    write_register(REG_ALLOT + 12'(4 * n_sources), 1, 4'hF, AXI_SLVERR, "ALLOT beyond N_SOURCES");
    expect_register(REG_CREDIT_STATE + 12'(4 * n_sources), 0, AXI_SLVERR, "CREDIT_STATE beyond N_SOURCES");
    $display("cycle %0d: range, read-only and unmapped cases done", cycle);

    // check that a read right behind a write sees it, and one ahead of it does not
    fork
      write_register(REG_THRESHOLD, 5, 4'hF, AXI_OKAY, "THRESHOLD 5");
      begin
        wait (csr_write_accepted);
        expect_register(REG_THRESHOLD, 5, AXI_OKAY, "THRESHOLD read behind its write");
      end
    join
    fork
      expect_register(REG_THRESHOLD, 5, AXI_OKAY, "THRESHOLD read ahead of a write");
      begin
        wait (csr_ar_accepted);
        write_register(REG_THRESHOLD, 9, 4'hF, AXI_OKAY, "THRESHOLD 9");
      end
    join
    expect_register(REG_THRESHOLD, 9, AXI_OKAY, "THRESHOLD after both");

    // set error status bits and clear them one at a time
    inject(1'b1, 1'b1, 1'b1, 16'h0001, random_line(), -1);
    inject(1'b0, 1'b1, 1'b1, 16'h0001, request_header(REQ_RESERVED, 5'd0, 8'd0, 32'h0, 4'd0), -1);
    wait_cycles(40);
    expect_register(REG_ERROR_STATUS, 32'h3, AXI_OKAY, "ERROR_STATUS after two errors");
    expect_register(REG_ERROR_COUNT, 2, AXI_OKAY, "ERROR_COUNT after two errors");
    write_register(REG_ERROR_STATUS, 32'h1, 4'hF, AXI_OKAY, "ERROR_STATUS clear VN");
    expect_register(REG_ERROR_STATUS, 32'h2, AXI_OKAY, "ERROR_STATUS after clearing VN");
    write_register(REG_ERROR_STATUS, 32'h2, 4'h0, AXI_OKAY, "ERROR_STATUS without strobes");
    expect_register(REG_ERROR_STATUS, 32'h2, AXI_OKAY, "ERROR_STATUS after a write without strobes");
    write_register(REG_ERROR_STATUS, 32'h2, 4'hF, AXI_OKAY, "ERROR_STATUS clear OPCODE");
    expect_register(REG_ERROR_STATUS, 32'h0, AXI_OKAY, "ERROR_STATUS after clearing");
    write_register(REG_ERROR_COUNT, 0, 4'hF, AXI_SLVERR, "ERROR_COUNT is read-only");
    expect_register(REG_ERROR_COUNT, 2, AXI_OKAY, "ERROR_COUNT after a write");

    pipelined_registers();
    reads_among_writes();

    // run some traffic for the counters
    write_register(REG_THRESHOLD, credits / 2, 4'hF, AXI_OKAY, "THRESHOLD back");
    write_percent = 50;
    address_mode = ADDR_STREAM;
    set_traffic(20);
    wait_cycles(300);
    final_checks();
  endtask

  // Wait until a request of a source with the given tag is accepted.
  task automatic find_accepted(int s, bit [7:0] tag, output ni_request request);
    int waited;
    request = null;
    waited = 0;
    while (request == null && waited < 1000) begin
      foreach (model.pending[s][i]) begin
        if (model.pending[s][i].tag == tag) begin
          request = model.pending[s][i];
        end
      end
      if (request == null) begin
        @(negedge clk);
        waited++;
      end
    end
    if (request == null) begin
      fail($sformatf("request of source %0d tag %0d not accepted in %0d cycles", s, tag, waited));
    end
  endtask

  // Send a write and then a read of one line from a source, with two more
  // requests behind them. The memory keeps the write's B back, so the read
  // waits at the head of its source.
  task automatic hold_head(int index);
    int s;
    bit [7:0] tag;
    bit [31:0] address;
    s = held_source[index];
    tag = source_tag[s];
    address = private_address(s, 5000);
    held_line[index] = address[31:6];
    withheld[held_line[index]] = 1;
    push_request(s, 1'b1, address, 16'($urandom) | 16'h0001, random_line());
    push_request(s, 1'b0, address, 16'h0000, '0);
    push_request(s, 1'b0, private_address(s, 5001), 16'h0000, '0);
    push_request(s, 1'b1, private_address(s, 5002), 16'h00FF, random_line());
    find_accepted(s, tag, held_write[index]);
    find_accepted(s, tag + 8'd1, held_read[index]);
    if (held_read[index] != null) begin
      $display("cycle %0d: read of source %0d accepted behind its write to line 0x%07h, whose B is kept back", cycle,
               s, address[31:6]);
    end
  endtask

  // True while a request of a source that is not held waits for AXI.
  function bit request_waiting();
    for (int s = 0; s < n_sources; s++) begin
      if (withheld.size() != 0 && (s == held_source[0] || s == held_source[1])) begin
        continue;
      end
      foreach (model.pending[s][i]) begin
        if (!model.pending[s][i].issued) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // AXI takes every command at once in this run, so a request that waits
  // 300 cycles with no command on AXI means that issue has stopped.
  task automatic watch_issue();
    last_command_cycle = cycle;
    while (!aging_done && !finished) begin
      @(negedge clk);
      if (request_waiting() && cycle - last_command_cycle > 300) begin
        fail($sformatf("issue stopped: no AXI command since cycle %0d, %0d requests unanswered", last_command_cycle,
                       model.unanswered()));
        model.report_unanswered();
        return;
      end
    end
  endtask

  // Hold two reads for their lines, about 90 arrivals apart, until 160 later
  // requests have passed the first on AXI. Were the 8-bit arrival numbers left
  // running, the first read would then look younger than the other heads and
  // the second older, so that no head is oldest and issue stops. Each held read
  // must reach AXI soon after its B, since it is the oldest request.
  task automatic test_aging();
    int start;
    int waited;
    int delay;
    int report;
    $display("aging: two reads held for their lines while the other sources pass them");
    held_source = '{3, 10};
    write_percent = 50;
    address_mode = ADDR_STREAM;
    read_latency_min = 20;
    read_latency_max = 60;
    write_latency_min = 10;
    write_latency_max = 40;
    set_traffic(100);
    traffic_percent[held_source[0]] = 0;
    traffic_percent[held_source[1]] = 0;
    aging_done = 0;
    fork
      watch_issue();
      begin
        wait_cycles(300);

        // hold the first read
        hold_head(0);
        start = model.req_count;
        waited = 0;
        while (model.req_count - start < 90 && waited < 2000) begin
          @(negedge clk);
          waited++;
        end

        // hold the second read
        hold_head(1);
        $display("cycle %0d: second read held %0d arrivals after the first, passed by %0d so far", cycle,
                 model.req_count - start, passed[0]);

        // let later requests pass the first
        report = 40;
        waited = 0;
        while (passed[0] < 160 && waited < 4000 && !finished) begin
          @(negedge clk);
          waited++;
          if (passed[0] >= report) begin
            $display("cycle %0d: %0d later requests have passed the held read of source %0d", cycle, passed[0],
                     held_source[0]);
            while (report <= passed[0]) begin
              report += 40;
            end
          end
        end
        if (passed[0] < 160) begin
          fail($sformatf("only %0d later requests passed the held read of source %0d in %0d cycles", passed[0],
                         held_source[0], waited));
        end
        $display("cycle %0d: %0d later requests passed the held read of source %0d, and %0d that of source %0d",
                 cycle, passed[0], held_source[0], passed[1], held_source[1]);

        // release the first line, and the second once the first B is back
        $display("cycle %0d: releasing the B of the first held write", cycle);
        withheld.delete(held_line[0]);
        waited = 0;
        while (held_write[0] != null && !held_write[0].complete && waited < 1000 && !finished) begin
          @(negedge clk);
          waited++;
        end
        $display("cycle %0d: releasing the B of the second held write", cycle);
        withheld.delete();
        waited = 0;
        while (!(held_read[0] != null && held_read[0].issued && held_read[1] != null && held_read[1].issued)
               && waited < 1000 && !finished) begin
          @(negedge clk);
          waited++;
        end
        for (int i = 0; i < 2; i++) begin
          if (held_read[i] == null || !held_read[i].issued) begin
            fail($sformatf("held read of source %0d not issued %0d cycles after its line was released",
                           held_source[i], waited));
          end else if (held_write[i] != null) begin
            delay = held_read[i].issue_cycle - held_write[i].complete_cycle;
            $display("cycle %0d: held read of source %0d on AXI %0d cycles after its B, passed by %0d", cycle,
                     held_source[i], delay, passed[i]);
            if (delay > 16) begin
              fail($sformatf("held read of source %0d reached AXI %0d cycles after its B, more than 16",
                             held_source[i], delay));
            end
          end
        end

        // keep traffic going after the release
        wait_cycles(400);
        aging_done = 1;
      end
    join
    final_checks();
  endtask

  // main sequence
  initial begin
    model = new();
    cycle = 0;
    finished = 0;
    live = 0;
    armed = 0;
    phase_armed = 0;
    rst_history = 2'b00;
    reset_left = 0;
    reset_start = 0;
    release_cycle = 0;
    reset_on_csr_accept = 0;
    reset_request = 0;
    first_cycle_request = 0;
    n_sources = 16;
    credits = 8;
    link_credits = 8;
    write_percent = 50;
    alternate_mix = 0;
    address_mode = ADDR_STREAM;
    priority_source = -1;
    router_next = 0;
    flits_in = 0;
    flits_out = 0;
    drain_percent = 100;
    window_start = 0;
    window_end = 0;
    window_flits_in = 0;
    window_flits_out = 0;
    csr_random_ready = 0;
    csr_reset_hold = 3;
    write_request = 0;
    write_busy = 0;
    write_complete = 0;
    write_done = 0;
    write_aw_done = 0;
    write_w_done = 0;
    write_wait_aw = 0;
    write_wait_w = 0;
    write_timeout = 0;
    write_address = '0;
    write_data = '0;
    write_strobe = '0;
    write_resp = '0;
    read_request = 0;
    read_busy = 0;
    read_complete = 0;
    read_done = 0;
    read_ar_done = 0;
    read_timeout = 0;
    read_address = '0;
    read_value = '0;
    read_resp = '0;
    csr_write_accepted = 0;
    csr_ar_accepted = 0;
    csr_b_waiting = 0;
    csr_r_waiting = 0;
    csr_b_last = '0;
    csr_r_last = '0;
    csr_reset_edges = 0;
    csr_release_edges = 0;
    csr_outputs_last = '0;
    axi_hold = 0;
    cross_beats = 0;
    b_count = 0;
    last_command_cycle = 0;
    held_read = '{null, null};
    held_write = '{null, null};
    passed = '{0, 0};
    aging_done = 0;
    pipe_on = 0;
    pipe_aw_hold = 0;
    pipe_w_hold = 0;
    pipe_ar_sent = 0;
    pipe_aw_sent = 0;
    pipe_w_sent = 0;
    pipe_r_stall = 0;
    pipe_b_stall = 0;
    pipe_stall_min = 0;
    pipe_stall_max = 0;
    for (int s = 0; s < MAX_SOURCES; s++) begin
      source_tag[s] = '0;
      source_index[s] = 0;
    end
    clear_sources();
    clear_memory_port();
    memory_defaults();
    out_buffer.delete();
    out_arrival.delete();

    // drive the inputs at reset
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    clk_csr_en = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    drive_idle();
    csr_awaddr = '0;
    csr_awvalid = 1'b0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b0;
    csr_araddr = '0;
    csr_arvalid = 1'b0;
    csr_rready = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    watchdog = test_name == "workload" ? 9000 : 60000;
    $display("test %s, seed %0d, clock period %0.4f ns", test_name, seed, period_ns);

    // apply both resets from the start
    reset_left = 8;
    reset_start = 0;
    wait (rst_n === 1'b1 && csr_rst_n === 1'b1);
    repeat (4) csr_tick();
    phase_armed = 1;
    read_info();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "stalls": test_stalls();
      "ordering": test_ordering();
      "errors": test_errors();
      "credits": test_credits();
      "core_reset": test_core_reset();
      "csr_reset": test_csr_reset();
      "registers": test_registers();
      "aging": test_aging();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
