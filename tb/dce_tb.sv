// =============================================================================
// dce_tb.sv
// Self-checking testbench of the read engine
// =============================================================================

module dce_tb;

  import dce_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int  MAX_IN_LINES     = 16384;
  localparam int  MAX_OUT_WRITES   = 16384;
  localparam int  MAX_STREAM_LINES = 8192;
  localparam int  MAX_RESTARTS     = 256;
  localparam int  AHB_SEQUENCE_MAX = 32;
  localparam int  AHB_WAIT_LIMIT   = 40;
  localparam int  AHB_HANG_LIMIT   = 200;
  localparam int  ERROR_PRINT_MAX  = 40;

  localparam real PCIE_PERIOD_NS   = 2.0;
  localparam real FAB_PERIOD_NS    = 4.0;
  localparam real SCAN_PERIOD_NS   = 10.0;
  localparam real RESET_MIN_NS     = 32.0;
  localparam real SETTLE_NS        = 400.0;
  localparam real DRIVE_DELAY_NS   = 0.1;
  localparam real STALL_LIMIT_NS   = 4000.0;

  // Regional gates: one per channel and clock, and the reorder read side
  localparam int  GATE_COUNT       = 2 * NUM_CHANNELS + 1;
  localparam real GATE_WATCH_NS    = 300.0;

  // After a reset pin rises, a domain leaves reset within 4 cycles of its
  // own clock, its gates stay open 8 cycles more, and a gate passes one edge
  // after its enable falls.
  localparam int  GATE_RESET_EDGES = 4 + 8 + 1;

  // A reset is asserted without regard to any clock and reaches a port only
  // through the synchronisers of both ends, so the port rules are checked
  // from these margins after the assertion until the release.
  localparam real PCIE_PORT_MARGIN_NS   = 10.0;
  localparam real CREDIT_PORT_MARGIN_NS = 8.0;
  localparam real FAB_PORT_MARGIN_NS    = 12.0;
  localparam real AHB_ERROR_MARGIN_NS   = 16.0;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [1:0] EXPECT_OKAY   = 2'd0;
  localparam logic [1:0] EXPECT_SLVERR = 2'd1;
  localparam logic [1:0] EXPECT_ANY    = 2'd2;

  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [31:0] ID_VALUE   = 32'h4443_4531;

  localparam int REG_CTRL   = 0;
  localparam int REG_STREAM = 1;
  localparam int REG_CRC    = 2;
  localparam int REG_COUNT  = 3;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  // ===========================================================================
  // Ports of the design
  // ===========================================================================

  logic                     clk_core;
  logic                     core_rst_n;
  logic                     clk_pcie;
  logic                     pcie_rst_n;
  logic                     clk_fab;
  logic                     fab_rst_n;
  logic                     scan_clk;
  logic                     scan_mode;
  logic                     scan_en;
  logic [19:0]              scan_in;
  logic [19:0]              scan_out;

  logic                     s_axi_awvalid;
  logic                     s_axi_awready;
  logic [S_ID_BITS-1:0]     s_axi_awid;
  logic [S_ADDR_BITS-1:0]   s_axi_awaddr;
  logic [7:0]               s_axi_awlen;
  logic [2:0]               s_axi_awsize;
  logic [1:0]               s_axi_awburst;
  logic                     s_axi_wvalid;
  logic                     s_axi_wready;
  logic [LINE_BITS-1:0]     s_axi_wdata;
  logic [LINE_BYTES-1:0]    s_axi_wstrb;
  logic                     s_axi_wlast;
  logic                     s_axi_bvalid;
  logic                     s_axi_bready;
  logic [S_ID_BITS-1:0]     s_axi_bid;
  logic [1:0]               s_axi_bresp;

  logic                     credit_valid;
  logic                     credit_ready;
  logic [31:0]              credit_data;

  logic                     m_axi_awvalid;
  logic                     m_axi_awready;
  logic [M_ID_BITS-1:0]     m_axi_awid;
  logic [M_ADDR_BITS-1:0]   m_axi_awaddr;
  logic [7:0]               m_axi_awlen;
  logic [2:0]               m_axi_awsize;
  logic [1:0]               m_axi_awburst;
  logic [M_USER_BITS-1:0]   m_axi_awuser;
  logic                     m_axi_wvalid;
  logic                     m_axi_wready;
  logic [LINE_BITS-1:0]     m_axi_wdata;
  logic [LINE_BYTES-1:0]    m_axi_wstrb;
  logic                     m_axi_wlast;
  logic                     m_axi_bvalid;
  logic                     m_axi_bready;
  logic [M_ID_BITS-1:0]     m_axi_bid;
  logic [1:0]               m_axi_bresp;

  logic                     ahb_hsel;
  logic [AHB_ADDR_BITS-1:0] ahb_haddr;
  logic [1:0]               ahb_htrans;
  logic                     ahb_hwrite;
  logic [2:0]               ahb_hsize;
  logic [31:0]              ahb_hwdata;
  logic                     ahb_hready;
  logic                     ahb_hreadyout;
  logic [31:0]              ahb_hrdata;
  logic                     ahb_hresp;

  // The register port is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  dce_top dut (.*);

  // ===========================================================================
  // Run settings
  // ===========================================================================

  string       test_name;
  string       cases_dir;
  int unsigned seed;
  int unsigned mixed_seed;
  real         core_period_ns;
  real         core_phase_ns;
  real         pcie_phase_ns;
  real         fab_phase_ns;
  real         scan_phase_ns;
  real         run_limit_ns;

  int          error_count;
  int          note_count;
  real         last_progress_ns;

  longint      core_cycles;
  longint      pcie_cycles;

  // ===========================================================================
  // Case data
  // ===========================================================================

  string        case_name;
  logic [31:0]  count_memory   [0:3];
  logic [527:0] in_memory      [0:MAX_IN_LINES-1];
  logic [679:0] out_memory     [0:MAX_OUT_WRITES-1];
  logic [127:0] status_memory  [0:NUM_STREAMS-1];
  logic [31:0]  control_memory [0:MAX_RESTARTS-1];

  int           in_total;
  int           out_total;
  int           restart_total;
  int           in_first     [NUM_STREAMS];
  int           in_lines     [NUM_STREAMS];
  int           out_first    [NUM_STREAMS];
  int           out_writes   [NUM_STREAMS];
  longint       channel_total_bytes [NUM_CHANNELS];
  int           lines_cleared;

  // ===========================================================================
  // Pass state
  // ===========================================================================

  // A pass writes a case from line 0 of every stream; a core or pcie reset
  // starts a new pass.
  bit           pass_active;
  int           pass_id;
  longint       pass_start_core;

  int           freed_line     [NUM_STREAMS];
  int           contig_sent    [NUM_STREAMS];
  int           contig_landed  [NUM_STREAMS];
  int           highest_sent   [NUM_STREAMS];
  bit           line_sent      [NUM_STREAMS][MAX_STREAM_LINES];
  bit           line_landed    [NUM_STREAMS][MAX_STREAM_LINES];
  real          line_allowed_ns [NUM_STREAMS][MAX_STREAM_LINES];
  int           out_position   [NUM_STREAMS];
  longint       channel_bytes  [NUM_CHANNELS];
  int           credit_messages;
  int           credit_merged;
  int           egress_writes;

  // ===========================================================================
  // Traffic settings
  // ===========================================================================

  bit           writer_enable;
  int           writer_limit   [NUM_STREAMS];
  bit           address_quiesce;
  int           writer_spread;
  int           writer_max_burst;
  int           data_gap_percent;
  int           response_ready_percent;
  bit           egress_always_ready;
  int           egress_ready_percent;
  bit           egress_address_stall;
  bit           egress_data_stall;
  bit           egress_response_hold;
  int           egress_open;
  int           egress_open_most;
  bit           credit_always_ready;
  int           credit_low_cycles;
  int           egress_error_write;
  int           first_cycle_stream;
  int           first_cycle_checked;
  int           first_cycle_late;
  bit           quiet_check;
  bit           traffic_paused;
  real          pause_start_ns;
  bit           restart_when_idle;

  // ===========================================================================
  // Reset state
  // ===========================================================================

  real          core_assert_ns;
  real          pcie_assert_ns;
  real          fab_assert_ns;
  real          window_assert_ns;
  bit           port_checks_armed;
  bit           unknown_reported [3];

  // ===========================================================================
  // Gate window
  // ===========================================================================

  // Written by dce_gate_monitor, one instance at each regional gate, in the
  // runs that name +watch_gates
  bit           gate_watch;
  bit           gate_window;
  int           gate_edges_allowed;
  int           gate_edges_most;
  int           gate_monitors;
  int           gate_over;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic real now_ns();
    return $realtime;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_PRINT_MAX) begin
      $display("BENCH ERROR %0.3f ns: %s", now_ns(), message);
    end
  endfunction

  function automatic void note(input string message);
    note_count++;
    $display("BENCH NOTE %0.3f ns: %s", now_ns(), message);
  endfunction

  function automatic void note_progress();
    last_progress_ns = now_ns();
  endfunction

  task automatic finish_run();
    $display("BENCH SUMMARY test=%s seed=%0d errors=%0d notes=%0d time=%0.1f ns credits=%0d merged=%0d writes=%0d",
             test_name, seed, error_count, note_count, now_ns(), credit_messages, credit_merged, egress_writes);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // The clocks start from the main process once the phases of the run are
  // drawn, so that a random start of the testbench's own variables cannot
  // start them early.
  task automatic start_clocks();
    fork
      begin
        #(core_phase_ns);
        forever begin
          #(core_period_ns / 2.0);
          clk_core = ~clk_core;
        end
      end
      begin
        #(pcie_phase_ns);
        forever begin
          #(PCIE_PERIOD_NS / 2.0);
          clk_pcie = ~clk_pcie;
        end
      end
      begin
        #(fab_phase_ns);
        forever begin
          #(FAB_PERIOD_NS / 2.0);
          clk_fab = ~clk_fab;
        end
      end
      begin
        #(scan_phase_ns);
        forever begin
          #(SCAN_PERIOD_NS / 2.0);
          scan_clk = ~scan_clk;
        end
      end
    join_none
  endtask

  // ===========================================================================
  // Case loading
  // ===========================================================================

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int    entry;
    int    stream;
    int    previous;
    int    line;
    longint strobes;
    string files [5];

    case_name = name;
    folder = {cases_dir, "/", name};
    files = '{"count.hex", "in.hex", "out.hex", "status.hex", "control.hex"};
    foreach (files[index]) begin
      if (!file_exists({folder, "/", files[index]})) begin
        fail($sformatf("case file %s/%s is missing", folder, files[index]));
        finish_run();
      end
    end

    $readmemh({folder, "/count.hex"}, count_memory);
    in_total      = int'(count_memory[0]);
    out_total     = int'(count_memory[1]);
    restart_total = int'(count_memory[2]);
    if (in_total > MAX_IN_LINES || out_total > MAX_OUT_WRITES || restart_total > MAX_RESTARTS) begin
      fail($sformatf("case %s is larger than the testbench holds", name));
      finish_run();
    end
    if (in_total > 0) begin
      $readmemh({folder, "/in.hex"}, in_memory, 0, in_total - 1);
    end
    if (out_total > 0) begin
      $readmemh({folder, "/out.hex"}, out_memory, 0, out_total - 1);
    end
    $readmemh({folder, "/status.hex"}, status_memory);
    if (restart_total > 0) begin
      $readmemh({folder, "/control.hex"}, control_memory, 0, restart_total - 1);
    end

    // Input lines per stream
    for (stream = 0; stream < NUM_STREAMS; stream++) begin
      in_first[stream] = 0;
      in_lines[stream] = 0;
      out_first[stream] = 0;
      out_writes[stream] = 0;
    end
    previous = -1;
    for (entry = 0; entry < in_total; entry++) begin
      stream = int'(in_memory[entry][527:525]);
      line   = int'(in_memory[entry][524:515]);
      if (stream < previous) begin
        fail($sformatf("in.hex entry %0d is out of stream order", entry));
      end
      if (stream != previous) begin
        in_first[stream] = entry;
        previous = stream;
      end
      if (line != (in_lines[stream] % 1024)) begin
        fail($sformatf("in.hex entry %0d: stream %0d line %0d where %0d was due",
                       entry, stream, line, in_lines[stream] % 1024));
      end
      in_lines[stream]++;
    end

    // Expected writes per stream
    previous = -1;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      channel_total_bytes[channel] = 0;
    end
    for (entry = 0; entry < out_total; entry++) begin
      stream = int'(out_memory[entry][676:674]);
      if (stream < previous) begin
        fail($sformatf("out.hex entry %0d is out of stream order", entry));
      end
      if (stream != previous) begin
        out_first[stream] = entry;
        previous = stream;
      end
      out_writes[stream]++;
      strobes = $countones(out_memory[entry][575:512]);
      channel_total_bytes[stream / 2] += strobes;
    end

    for (stream = 0; stream < NUM_STREAMS; stream++) begin
      if (in_lines[stream] > MAX_STREAM_LINES) begin
        fail($sformatf("stream %0d has more lines than the testbench holds", stream));
        finish_run();
      end
    end
    $display("BENCH CASE %s: %0d input lines, %0d writes, flags %0h", name, in_total, out_total,
             count_memory[3]);
  endtask

  function automatic logic [511:0] line_data(input int stream, input int line);
    return in_memory[in_first[stream] + line][511:0];
  endfunction

  function automatic logic [11:0] stream_register(input int stream, input int index);
    return 12'(32'h100 + 32'(stream) * 16 + 32'(index) * 4);
  endfunction

  // ===========================================================================
  // Pass bookkeeping
  // ===========================================================================

  task automatic start_pass();
    int clear_to;
    pass_id++;
    clear_to = lines_cleared;
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      if (in_lines[stream] > clear_to) begin
        clear_to = in_lines[stream];
      end
    end
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      freed_line[stream]    = 0;
      contig_sent[stream]   = 0;
      contig_landed[stream] = 0;
      highest_sent[stream]  = -1;
      out_position[stream]  = 0;
      for (int line = 0; line < clear_to; line++) begin
        line_sent[stream][line]   = 0;
        line_landed[stream][line] = 0;
        line_allowed_ns[stream][line] = (line < WINDOW_LINES) ? now_ns() : 0.0;
      end
    end
    lines_cleared = clear_to;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      channel_bytes[channel] = 0;
    end
    pass_start_core = core_cycles;
    pass_active     = 1;
    note_progress();
  endtask

  function automatic bit pass_complete();
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      if (out_position[stream] != out_writes[stream]) begin
        return 0;
      end
      if (freed_line[stream] != in_lines[stream]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void mark_sent(input int stream, input int line);
    line_sent[stream][line] = 1;
    if (line > highest_sent[stream]) begin
      highest_sent[stream] = line;
    end
    while (contig_sent[stream] < in_lines[stream] && line_sent[stream][contig_sent[stream]]) begin
      contig_sent[stream]++;
    end
  endfunction

  function automatic void mark_landed(input int stream, input int line);
    line_landed[stream][line] = 1;
    while (contig_landed[stream] < in_lines[stream] && line_landed[stream][contig_landed[stream]]) begin
      contig_landed[stream]++;
    end
  endfunction

  // A held stream still fills the gaps below its highest line, so that its
  // window can drain.
  function automatic void hold_stream(input int stream);
    writer_limit[stream] = highest_sent[stream] + 1;
  endfunction

  function automatic bit stream_quiet(input int stream);
    return (freed_line[stream] == contig_sent[stream]) && (highest_sent[stream] < contig_sent[stream]);
  endfunction

  function automatic void report_pass_state();
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      $display("BENCH STATE stream %0d: lines sent %0d landed %0d freed %0d of %0d, writes %0d of %0d",
               stream, contig_sent[stream], contig_landed[stream], freed_line[stream],
               in_lines[stream], out_position[stream], out_writes[stream]);
    end
  endfunction

  task automatic wait_pass_done(input real limit_ns, output bit done);
    real start_ns;
    start_ns = now_ns();
    done = 0;
    note_progress();
    forever begin
      @(posedge clk_pcie);
      if (pass_complete()) begin
        done = 1;
        break;
      end
      if (now_ns() - last_progress_ns > STALL_LIMIT_NS) begin
        fail($sformatf("case %s makes no progress after %0.1f ns", case_name, last_progress_ns));
        report_pass_state();
        break;
      end
      if (now_ns() - start_ns > limit_ns) begin
        fail($sformatf("case %s does not finish within %0.0f ns", case_name, limit_ns));
        report_pass_state();
        break;
      end
    end
  endtask

  // ===========================================================================
  // Ingress AXI4 master
  // ===========================================================================

  typedef struct packed {
    logic [31:0] serial;
    logic [15:0] pass;
    logic [2:0]  stream;
    logic [15:0] first_line;
    logic [8:0]  beats;
    logic [8:0]  landing_beats;
    logic [3:0]  id;
    logic [2:0]  size;
    logic [1:0]  burst_type;
    logic [5:0]  address_offset;
    logic [63:0] strobe;
    logic        garbage;
    logic [1:0]  expected;
  } burst_t;

  burst_t       directed_queue [$];
  burst_t       write_queue    [$];
  burst_t       address_burst;
  bit           address_busy;
  bit           data_presented;
  int           write_beat;
  int           data_hold_serial;
  int           next_serial;
  int           writer_next_stream;
  int           response_order [$];
  logic [1:0]   burst_expected [int];
  logic [3:0]   burst_id       [int];
  logic [1:0]   burst_response [int];
  string        burst_text     [int];

  function automatic burst_t new_burst(input int stream, input int first_line, input int beats);
    burst_t burst;
    burst = '0;
    burst.serial         = 32'(next_serial);
    burst.pass           = 16'(pass_id);
    burst.stream         = 3'(stream);
    burst.first_line     = 16'(first_line);
    burst.beats          = 9'(beats);
    burst.landing_beats  = 9'(beats);
    burst.id             = 4'($urandom_range(15));
    burst.size           = 3'd6;
    burst.burst_type     = 2'd1;
    burst.strobe         = '1;
    burst.expected       = EXPECT_OKAY;
    next_serial++;
    return burst;
  endfunction

  function automatic bit pick_burst(output burst_t burst);
    int stream;
    int window_end;
    int candidates;
    int candidate_line [WINDOW_LINES];
    int first_line;
    int beats;
    int limit;

    burst = '0;
    for (int step = 0; step < NUM_STREAMS; step++) begin
      stream = (writer_next_stream + step) % NUM_STREAMS;
      if (first_cycle_stream >= 0 && step == 0) begin
        stream = first_cycle_stream;
      end
      if (first_cycle_stream >= 0 && stream / 2 != first_cycle_stream / 2) begin
        continue;
      end
      window_end = freed_line[stream] + WINDOW_LINES;
      if (window_end > in_lines[stream]) begin
        window_end = in_lines[stream];
      end
      if (window_end > writer_limit[stream]) begin
        window_end = writer_limit[stream];
      end
      candidates = 0;
      for (int line = contig_sent[stream]; line < window_end && candidates < writer_spread; line++) begin
        if (!line_sent[stream][line]) begin
          candidate_line[candidates] = line;
          candidates++;
        end
      end
      if (candidates == 0) begin
        continue;
      end

      first_line = candidate_line[$urandom_range(candidates - 1)];
      limit = (stream == first_cycle_stream) ? 1 : 1 + $urandom_range(writer_max_burst - 1);
      beats = 1;
      while (beats < limit && first_line + beats < window_end && !line_sent[stream][first_line + beats]) begin
        beats++;
      end
      burst = new_burst(stream, first_line, beats);
      for (int beat = 0; beat < beats; beat++) begin
        mark_sent(stream, first_line + beat);
      end
      if (stream == first_cycle_stream) begin
        first_cycle_checked++;
        if (now_ns() - line_allowed_ns[stream][first_line] > PCIE_PERIOD_NS + 0.01) begin
          first_cycle_late++;
        end
      end
      writer_next_stream = (stream + 1) % NUM_STREAMS;
      return 1;
    end
    return 0;
  endfunction

  // Address channel
  always @(posedge clk_pcie) begin : address_driver
    burst_t burst;
    bit     found;
    if (pcie_rst_n !== 1'b1) begin
      s_axi_awvalid <= 1'b0;
      address_busy = 0;
    end else begin
      if (address_busy && s_axi_awready === 1'b1) begin
        response_order.push_back(int'(address_burst.serial));
        burst_expected[int'(address_burst.serial)] = address_burst.expected;
        burst_id[int'(address_burst.serial)] = address_burst.id;
        burst_text[int'(address_burst.serial)] = $sformatf("stream %0d line %0d, %0d beats, pass %0d",
                                                           address_burst.stream, address_burst.first_line,
                                                           address_burst.beats, address_burst.pass);
        address_busy = 0;
        s_axi_awvalid <= 1'b0;
      end
      if (!address_busy && pass_active) begin
        found = 0;
        if (directed_queue.size() > 0) begin
          burst = directed_queue.pop_front();
          found = 1;
        end else if (writer_enable && !address_quiesce) begin
          found = pick_burst(burst);
          if (!found && window_open && !window_closed) begin
            window_writer_idle++;
          end
        end
        if (found) begin
          s_axi_awvalid <= 1'b1;
          s_axi_awid    <= burst.id;
          s_axi_awaddr  <= {burst.stream, burst.first_line[9:0], burst.address_offset};
          s_axi_awlen   <= 8'(burst.beats - 1);
          s_axi_awsize  <= burst.size;
          s_axi_awburst <= burst.burst_type;
          write_queue.push_back(burst);
          address_burst = burst;
          address_busy = 1;
        end
      end
    end
  end

  // Data channel
  always @(posedge clk_pcie) begin : data_driver
    burst_t burst;
    int     line;
    if (pcie_rst_n !== 1'b1) begin
      s_axi_wvalid <= 1'b0;
      write_queue.delete();
      write_beat = 0;
      data_presented = 0;
    end else begin
      if (data_presented && s_axi_wready === 1'b1) begin
        burst = write_queue[0];
        line = int'(burst.first_line) + write_beat;
        if (int'(burst.pass) != pass_id) begin
          burst_expected[int'(burst.serial)] = EXPECT_SLVERR;
        end else if (!burst.garbage && write_beat < int'(burst.landing_beats)) begin
          mark_landed(int'(burst.stream), line);
        end
        note_progress();
        write_beat++;
        if (write_beat == int'(burst.beats)) begin
          void'(write_queue.pop_front());
          write_beat = 0;
        end
        data_presented = 0;
      end
      if (!data_presented) begin
        if (write_queue.size() > 0
            && !(int'(write_queue[0].serial) == data_hold_serial && write_beat >= 1)
            && $urandom_range(99) >= data_gap_percent) begin
          burst = write_queue[0];
          line = int'(burst.first_line) + write_beat;
          s_axi_wvalid <= 1'b1;
          s_axi_wdata  <= burst.garbage ? {16{burst.serial ^ 32'hA5C3_0F96}} : line_data(int'(burst.stream), line);
          s_axi_wstrb  <= burst.strobe;
          s_axi_wlast  <= (write_beat == int'(burst.beats) - 1);
          data_presented = 1;
        end else begin
          s_axi_wvalid <= 1'b0;
        end
      end
    end
  end

  // Response channel
  always @(posedge clk_pcie) begin : response_checker
    int serial;
    if (pcie_rst_n !== 1'b1) begin
      response_order.delete();
      burst_expected.delete();
      burst_id.delete();
      burst_text.delete();
      s_axi_bready <= 1'b0;
    end else begin
      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
        if (response_order.size() == 0) begin
          fail("s_axi response with no burst outstanding");
        end else begin
          serial = response_order.pop_front();
          if (s_axi_bid !== burst_id[serial]) begin
            fail($sformatf("s_axi_bid %0h where %0h was due", s_axi_bid, burst_id[serial]));
          end
          case (burst_expected[serial])
            EXPECT_OKAY: begin
              if (s_axi_bresp !== RESP_OKAY) begin
                fail($sformatf("s_axi burst %0d (%s): response %0d where OKAY was due", serial, burst_text[serial],
                               s_axi_bresp));
              end
            end
            EXPECT_SLVERR: begin
              if (s_axi_bresp !== RESP_SLVERR) begin
                fail($sformatf("s_axi burst %0d (%s): response %0d where SLVERR was due", serial, burst_text[serial],
                               s_axi_bresp));
              end
            end
            default: begin
              if (s_axi_bresp !== RESP_OKAY && s_axi_bresp !== RESP_SLVERR) begin
                fail($sformatf("s_axi burst %0d: response %0d", serial, s_axi_bresp));
              end
            end
          endcase
          burst_response[serial] = s_axi_bresp;
          burst_expected.delete(serial);
          burst_id.delete(serial);
          burst_text.delete(serial);
        end
      end
      s_axi_bready <= ($urandom_range(99) < response_ready_percent);
    end
  end

  task automatic submit_burst(input burst_t burst);
    directed_queue.push_back(burst);
  endtask

  task automatic wait_response(input int serial, output logic [1:0] response);
    real start_ns;
    start_ns = now_ns();
    while (!burst_response.exists(serial)) begin
      @(posedge clk_pcie);
      if (now_ns() - start_ns > 5000.0) begin
        fail($sformatf("s_axi burst %0d gets no response", serial));
        response = 2'bxx;
        return;
      end
    end
    response = burst_response[serial];
  endtask

  // Marks every outstanding burst as free to answer either way, for a core
  // reset that may fall anywhere in their beats.
  function automatic void relax_outstanding();
    address_burst.expected = EXPECT_ANY;
    foreach (burst_expected[serial]) begin
      burst_expected[serial] = EXPECT_ANY;
    end
    foreach (write_queue[index]) begin
      write_queue[index].expected = EXPECT_ANY;
    end
  endfunction

  task automatic wait_address_idle();
    real start_ns;
    start_ns = now_ns();
    while (address_busy) begin
      @(posedge clk_pcie);
      if (now_ns() - start_ns > 2000.0) begin
        fail("s_axi_awready stays low");
        return;
      end
    end
  endtask

  // ===========================================================================
  // Credit port
  // ===========================================================================

  always @(posedge clk_core) begin : credit_monitor
    int stream;
    int line;
    int delta;
    int freed;
    core_cycles++;
    if (core_rst_n === 1'b1 && pcie_rst_n === 1'b1 && credit_valid === 1'b1 && credit_ready === 1'b1) begin
      stream = int'(credit_data[31:29]);
      line   = int'(credit_data[9:0]);
      credit_messages++;
      note_progress();
      if (credit_data[28:10] !== '0) begin
        fail($sformatf("credit_data %h has bits 28:10 set", credit_data));
      end
      if (quiet_check) begin
        fail("credit message while the channels are idle");
      end
      delta = (line - freed_line[stream]) & 1023;
      freed = freed_line[stream] + delta;
      if (delta > 1) begin
        credit_merged++;
      end
      if (delta == 0) begin
        fail($sformatf("credit for stream %0d repeats line %0d", stream, line));
      end else if (freed > contig_landed[stream]) begin
        fail($sformatf("credit for stream %0d frees line %0d beyond the %0d lines landed in order",
                       stream, freed, contig_landed[stream]));
      end else begin
        for (int index = freed_line[stream] + WINDOW_LINES; index < freed + WINDOW_LINES; index++) begin
          if (index < MAX_STREAM_LINES) begin
            line_allowed_ns[stream][index] = now_ns();
          end
        end
        freed_line[stream] = freed;
      end
    end
    if (credit_always_ready) begin
      credit_ready <= 1'b1;
    end else if (credit_low_cycles > 0) begin
      credit_low_cycles--;
      credit_ready <= 1'b0;
    end else if ($urandom_range(299) == 0) begin
      credit_low_cycles = 10 + $urandom_range(80);
      credit_ready <= 1'b0;
    end else begin
      credit_ready <= ($urandom_range(9) != 0);
    end
  end

  // ===========================================================================
  // Egress AXI4 slave
  // ===========================================================================

  typedef struct packed {
    logic [2:0]  id;
    logic [63:0] address;
    logic [33:0] user;
    logic [7:0]  length;
    logic [2:0]  size;
    logic [1:0]  burst_type;
  } egress_address_t;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  strobe;
    logic         last;
  } egress_data_t;

  typedef struct packed {
    logic [63:0] due_cycle;
    logic [2:0]  id;
    logic [1:0]  response;
  } egress_response_t;

  egress_address_t  egress_address_queue  [$];
  egress_data_t     egress_data_queue     [$];
  egress_response_t egress_response_queue [$];
  bit               egress_response_busy;
  logic             last_awvalid;
  logic             last_awready;
  egress_address_t  last_address;
  logic             last_wvalid;
  logic             last_wready;
  egress_data_t     last_data;

  // Throughput window
  bit               measure_enable;
  bit               window_open;
  bit               window_closed;
  longint           window_start_core;
  longint           window_end_core;
  real              window_start_ns;
  real              window_end_ns;
  longint           window_bytes;
  int               window_awvalid_gaps;
  int               window_pcie_cycles;
  int               window_writer_idle;

  function automatic void check_egress_write(input egress_address_t address, input egress_data_t data);
    int           stream;
    logic [679:0] entry;
    logic [511:0] mask;
    stream = int'(address.id);
    egress_writes++;
    note_progress();
    if (address.length !== 8'd0 || address.size !== 3'd6 || address.burst_type !== 2'd1 || data.last !== 1'b1) begin
      fail($sformatf("m_axi write of stream %0d: awlen %0d awsize %0d awburst %0d wlast %b",
                     stream, address.length, address.size, address.burst_type, data.last));
    end
    if (quiet_check) begin
      fail("m_axi write while the channels are idle");
    end
    if (!pass_active || out_position[stream] >= out_writes[stream]) begin
      fail($sformatf("unexpected m_axi write of stream %0d to %h", stream, address.address));
      return;
    end
    entry = out_memory[out_first[stream] + out_position[stream]];
    for (int byte_index = 0; byte_index < LINE_BYTES; byte_index++) begin
      mask[byte_index * 8 +: 8] = {8{entry[512 + byte_index]}};
    end
    if (address.address !== entry[673:610] || address.user !== entry[609:576]
        || data.strobe !== entry[575:512] || (data.data & mask) !== (entry[511:0] & mask)) begin
      fail($sformatf("stream %0d write %0d of %0d: addr %h user %h strb %h, expected addr %h user %h strb %h%s",
                     stream, out_position[stream], out_writes[stream], address.address, address.user,
                     data.strobe, entry[673:610], entry[609:576], entry[575:512],
                     ((data.data & mask) !== (entry[511:0] & mask)) ? ", data differs" : ""));
    end
    out_position[stream]++;
    channel_bytes[stream / 2] += $countones(data.strobe);
  endfunction

  function automatic bit channels_reached(input int percent, input bit every);
    bit reached;
    reached = every;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (channel_total_bytes[channel] > 0) begin
        if (every) begin
          reached &= (channel_bytes[channel] * 100 >= channel_total_bytes[channel] * percent);
        end else begin
          reached |= (channel_bytes[channel] * 100 >= channel_total_bytes[channel] * percent);
        end
      end
    end
    return reached;
  endfunction

  always @(posedge clk_pcie) begin : egress_monitor
    egress_response_t response;
    pcie_cycles++;
    if (pcie_rst_n !== 1'b1) begin
      egress_address_queue.delete();
      egress_data_queue.delete();
      egress_response_queue.delete();
      egress_response_busy = 0;
      egress_open = 0;
      m_axi_bvalid <= 1'b0;
      last_awvalid = 1'b0;
      last_wvalid  = 1'b0;
    end else begin
      // Payload held while not taken
      if (last_awvalid === 1'b1 && last_awready !== 1'b1) begin
        if (m_axi_awvalid !== 1'b1) begin
          fail("m_axi_awvalid dropped before it was taken");
        end else if ({m_axi_awid, m_axi_awaddr, m_axi_awuser, m_axi_awlen, m_axi_awsize, m_axi_awburst} !== last_address) begin
          fail("m_axi address changed before it was taken");
        end
      end
      if (last_wvalid === 1'b1 && last_wready !== 1'b1) begin
        if (m_axi_wvalid !== 1'b1) begin
          fail("m_axi_wvalid dropped before it was taken");
        end else if ({m_axi_wdata, m_axi_wstrb, m_axi_wlast} !== last_data) begin
          fail("m_axi data changed before it was taken");
        end
      end
      last_awvalid = m_axi_awvalid;
      last_awready = m_axi_awready;
      last_address = {m_axi_awid, m_axi_awaddr, m_axi_awuser, m_axi_awlen, m_axi_awsize, m_axi_awburst};
      last_wvalid  = m_axi_wvalid;
      last_wready  = m_axi_wready;
      last_data    = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};

      // Throughput window
      if (measure_enable && window_open && !window_closed) begin
        window_pcie_cycles++;
        if (m_axi_awvalid !== 1'b1) begin
          window_awvalid_gaps++;
        end
        if (m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1) begin
          window_bytes += $countones(m_axi_wstrb);
        end
      end

      // Handshakes
      if (m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1) begin
        egress_address_queue.push_back(last_address);
        egress_open++;
        if (egress_open > egress_open_most) begin
          egress_open_most = egress_open;
        end
      end
      if (m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1) begin
        egress_data_queue.push_back(last_data);
      end
      while (egress_address_queue.size() > 0 && egress_data_queue.size() > 0) begin
        response.due_cycle = 64'(pcie_cycles + 1 + $urandom_range(5));
        response.id        = egress_address_queue[0].id;
        response.response  = (egress_writes == egress_error_write) ? RESP_SLVERR : RESP_OKAY;
        check_egress_write(egress_address_queue.pop_front(), egress_data_queue.pop_front());
        egress_response_queue.push_back(response);
      end

      // Window edges, from the share of each channel's output
      if (measure_enable && !window_open && channels_reached(25, 1)) begin
        window_open       = 1;
        window_start_core = core_cycles;
        window_start_ns   = now_ns();
      end
      if (measure_enable && window_open && !window_closed && channels_reached(75, 0)) begin
        window_closed   = 1;
        window_end_core = core_cycles;
        window_end_ns   = now_ns();
      end

      // Write responses
      if (egress_response_busy && m_axi_bready === 1'b1) begin
        void'(egress_response_queue.pop_front());
        egress_response_busy = 0;
        egress_open--;
        m_axi_bvalid <= 1'b0;
      end
      if (!egress_response_busy && !egress_response_hold && egress_response_queue.size() > 0
          && egress_response_queue[0].due_cycle <= 64'(pcie_cycles)) begin
        m_axi_bvalid <= 1'b1;
        m_axi_bid    <= egress_response_queue[0].id;
        m_axi_bresp  <= egress_response_queue[0].response;
        egress_response_busy = 1;
      end
    end

    if (egress_always_ready) begin
      m_axi_awready <= 1'b1;
      m_axi_wready  <= 1'b1;
    end else begin
      m_axi_awready <= !egress_address_stall && ($urandom_range(99) < egress_ready_percent);
      m_axi_wready  <= !egress_data_stall && ($urandom_range(99) < egress_ready_percent);
    end
  end

  // ===========================================================================
  // Port rules during resets and unknown values
  // ===========================================================================

  function automatic bit held(input logic reset_n, input real assert_ns, input real margin_ns);
    return (reset_n === 1'b0) && (now_ns() - assert_ns >= margin_ns);
  endfunction

  always @(posedge clk_pcie) begin : pcie_port_rules
    if (port_checks_armed) begin
      if (held(core_rst_n, core_assert_ns, PCIE_PORT_MARGIN_NS)
          || held(pcie_rst_n, pcie_assert_ns, PCIE_PORT_MARGIN_NS)) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0) begin
          fail($sformatf("s_axi_awready %b s_axi_wready %b during a window reset", s_axi_awready, s_axi_wready));
        end
      end
      if (held(pcie_rst_n, pcie_assert_ns, PCIE_PORT_MARGIN_NS)) begin
        if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0) begin
          fail($sformatf("m_axi awvalid %b wvalid %b bready %b during pcie_rst_n",
                         m_axi_awvalid, m_axi_wvalid, m_axi_bready));
        end
      end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, m_axi_awvalid, m_axi_wvalid, m_axi_bready})
          && !unknown_reported[0]) begin
        unknown_reported[0] = 1;
        fail($sformatf("unknown value on an AXI control output: s_axi awready %b wready %b bvalid %b, m_axi awvalid %b wvalid %b bready %b",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, m_axi_awvalid, m_axi_wvalid, m_axi_bready));
      end
      if (quiet_check && (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0)) begin
        fail("m_axi valid while the channels are idle");
      end
    end
  end

  always @(posedge clk_core) begin : core_port_rules
    if (port_checks_armed) begin
      if (held(core_rst_n, core_assert_ns, CREDIT_PORT_MARGIN_NS)
          || held(pcie_rst_n, pcie_assert_ns, CREDIT_PORT_MARGIN_NS)) begin
        if (credit_valid !== 1'b0) begin
          fail("credit_valid during a window reset");
        end
      end
      if ($isunknown(credit_valid) && !unknown_reported[1]) begin
        unknown_reported[1] = 1;
        fail("unknown value on credit_valid");
      end
      if (quiet_check && credit_valid !== 1'b0) begin
        fail("credit_valid while the channels are idle");
      end
    end
  end

  always @(posedge clk_fab) begin : fab_port_rules
    if (port_checks_armed) begin
      if (held(fab_rst_n, fab_assert_ns, FAB_PORT_MARGIN_NS) && ahb_hreadyout !== 1'b1) begin
        fail("ahb_hreadyout low during fab_rst_n");
      end
      if (fab_rst_n === 1'b1 && $isunknown({ahb_hreadyout, ahb_hresp}) && !unknown_reported[2]) begin
        unknown_reported[2] = 1;
        fail("unknown value on ahb_hreadyout or ahb_hresp");
      end
    end
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  logic        ahb_request_write [AHB_SEQUENCE_MAX];
  logic [11:0] ahb_request_addr  [AHB_SEQUENCE_MAX];
  logic [2:0]  ahb_request_size  [AHB_SEQUENCE_MAX];
  logic [1:0]  ahb_request_trans [AHB_SEQUENCE_MAX];
  logic [31:0] ahb_request_wdata [AHB_SEQUENCE_MAX];
  logic [31:0] ahb_result_rdata  [AHB_SEQUENCE_MAX];
  bit          ahb_result_error  [AHB_SEQUENCE_MAX];
  bit          ahb_result_done   [AHB_SEQUENCE_MAX];
  bit          ahb_aborted;
  bit          ahb_lock;
  bit          trace_ahb;

  // Sampled at the falling edge, where the outputs of the last rising edge
  // have settled, so that a reading does not depend on the order in which a
  // simulator runs the tasks that a rising edge wakes.
  logic        ahb_sample_ready;
  logic        ahb_sample_resp;
  logic [31:0] ahb_sample_rdata;

  always @(negedge clk_fab) begin : ahb_sampler
    ahb_sample_ready = ahb_hreadyout;
    ahb_sample_resp  = ahb_hresp;
    ahb_sample_rdata = ahb_hrdata;
  end

  task automatic ahb_acquire();
    while (ahb_lock) begin
      @(posedge clk_fab);
    end
    ahb_lock = 1;
  endtask

  task automatic ahb_release();
    ahb_lock = 0;
  endtask

  task automatic ahb_drive_address(input int index);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= ahb_request_addr[index];
    ahb_htrans <= ahb_request_trans[index];
    ahb_hwrite <= ahb_request_write[index];
    ahb_hsize  <= ahb_request_size[index];
  endtask

  task automatic ahb_drive_idle();
    ahb_hsel   <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwrite <= 1'b0;
  endtask

  function automatic void ahb_set(input int index, input bit write, input logic [11:0] address,
                                  input logic [31:0] wdata, input logic [2:0] size = 3'd2,
                                  input logic [1:0] trans = HTRANS_NONSEQ);
    ahb_request_write[index] = write;
    ahb_request_addr[index]  = address;
    ahb_request_wdata[index] = wdata;
    ahb_request_size[index]  = size;
    ahb_request_trans[index] = trans;
  endfunction

  // Runs requests 0 to count-1 back to back, each address phase in the data
  // phase of the one before. The caller holds the lock. Signals change a
  // moment after the rising edge, because Verilator lets a task's
  // assignments at the edge itself reach the design's flops in that edge.
  task automatic ahb_sequence(input int count);
    int   next_request;
    int   address_index;
    int   data_index;
    int   wait_cycles;
    logic previous_ready;
    logic previous_resp;

    for (int index = 0; index < count; index++) begin
      ahb_result_done[index]  = 0;
      ahb_result_error[index] = 0;
      ahb_result_rdata[index] = '0;
    end
    ahb_aborted = 0;
    @(posedge clk_fab);
    #(DRIVE_DELAY_NS);
    if (fab_rst_n !== 1'b1) begin
      ahb_aborted = 1;
      return;
    end
    ahb_drive_address(0);
    address_index  = 0;
    next_request   = 1;
    data_index     = -1;
    wait_cycles    = 0;
    previous_ready = 1'b1;
    previous_resp  = 1'b0;

    while (address_index >= 0 || data_index >= 0) begin
      @(posedge clk_fab);
    #(DRIVE_DELAY_NS);
      if (fab_rst_n !== 1'b1) begin
        ahb_drive_idle();
        ahb_aborted = 1;
        break;
      end
      if (trace_ahb) begin
        $display("BENCH AHB %0.3f ns: address %0d data %0d hreadyout %b hresp %b hrdata %h",
                 now_ns(), address_index, data_index, ahb_sample_ready, ahb_sample_resp, ahb_sample_rdata);
      end
      if (ahb_sample_ready === 1'b1) begin
        if (data_index >= 0) begin
          ahb_result_rdata[data_index] = ahb_sample_rdata;
          ahb_result_error[data_index] = (ahb_sample_resp !== 1'b0);
          ahb_result_done[data_index]  = 1;
          if (ahb_sample_resp === 1'b1 && !(previous_resp === 1'b1 && previous_ready === 1'b0)) begin
            fail($sformatf("AHB ERROR at %h without its first cycle", ahb_request_addr[data_index]));
          end
          if (ahb_sample_resp === 1'b0 && previous_resp === 1'b1 && previous_ready === 1'b0) begin
            fail($sformatf("AHB ERROR first cycle at %h ends as OKAY", ahb_request_addr[data_index]));
          end
          if (wait_cycles > AHB_WAIT_LIMIT) begin
            fail($sformatf("AHB access at %h took %0d wait states", ahb_request_addr[data_index], wait_cycles));
          end
        end
        data_index = address_index;
        if (address_index >= 0) begin
          ahb_hwdata <= ahb_request_wdata[address_index];
        end
        if (next_request < count) begin
          ahb_drive_address(next_request);
          address_index = next_request;
          next_request++;
        end else begin
          ahb_drive_idle();
          address_index = -1;
        end
        wait_cycles = 0;
      end else begin
        wait_cycles++;
        if (ahb_sample_ready !== 1'b0) begin
          fail("ahb_sample_ready unknown");
        end
        if (wait_cycles > AHB_HANG_LIMIT) begin
          fail($sformatf("AHB access at %h gets no response", ahb_request_addr[data_index >= 0 ? data_index : 0]));
          ahb_drive_idle();
          ahb_aborted = 1;
          break;
        end
      end
      previous_ready = ahb_sample_ready;
      previous_resp  = ahb_sample_resp;
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    ahb_acquire();
    ahb_set(0, 0, address, '0);
    ahb_sequence(1);
    data  = ahb_result_rdata[0];
    error = ahb_result_error[0] || !ahb_result_done[0];
    ahb_release();
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    ahb_acquire();
    ahb_set(0, 1, address, data);
    ahb_sequence(1);
    error = ahb_result_error[0] || !ahb_result_done[0];
    ahb_release();
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit          error;
    ahb_read(address, data, error);
    if (error) begin
      fail($sformatf("%s: read of %h gets ERROR", what, address));
    end else if (data !== value) begin
      fail($sformatf("%s: %h reads %h where %h was due", what, address, data, value));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input string what);
    bit error;
    ahb_write(address, value, error);
    if (error) begin
      fail($sformatf("%s: write of %h gets ERROR", what, address));
    end
  endtask

  function automatic logic [31:0] ctrl_value(input int resume_line, input bit restart);
    return {6'b0, 10'(resume_line), 15'b0, restart};
  endfunction

  // ===========================================================================
  // Final register check
  // ===========================================================================

  task automatic check_final_status();
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      expect_register(stream_register(stream, REG_STREAM), status_memory[stream][31:0],
                      $sformatf("%s STREAM_STATUS %0d", case_name, stream));
      expect_register(stream_register(stream, REG_CRC), status_memory[stream][63:32],
                      $sformatf("%s STREAM_CRC %0d", case_name, stream));
      expect_register(stream_register(stream, REG_COUNT), status_memory[stream][95:64],
                      $sformatf("%s STREAM_COUNT %0d", case_name, stream));
    end
  endtask

  // ===========================================================================
  // Restarts of stopped streams
  // ===========================================================================

  // Entry of the case's next restart of a stream, or -1
  function automatic int next_restart(input int stream, input int from);
    for (int entry = from; entry < restart_total; entry++) begin
      if (int'(control_memory[entry][30:28]) == stream) begin
        return entry;
      end
    end
    return -1;
  endfunction

  // Each stream is restarted once for every entry, in order, when it stands
  // stopped at the entry's line with the entry's code. A stream seen stopped
  // elsewhere is reported after three polls, since it cannot move on.
  task automatic restart_poller(input int my_pass);
    int          pending  [NUM_STREAMS];
    int          mismatch [NUM_STREAMS];
    logic [31:0] entry;
    logic [31:0] value;
    bit          error;
    int          waiting;
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      pending[stream]  = next_restart(stream, 0);
      mismatch[stream] = 0;
    end
    forever begin
      if (!pass_active || pass_id != my_pass || pass_complete()) begin
        break;
      end
      waiting = 0;
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        if (pending[stream] < 0 || pass_id != my_pass) begin
          continue;
        end
        waiting++;
        entry = control_memory[pending[stream]];
        ahb_read(stream_register(stream, REG_STREAM), value, error);
        if (error || ahb_aborted || value[0] !== 1'b1) begin
          continue;
        end
        if (value[25:16] !== entry[19:10] || value[7:4] !== entry[27:24]) begin
          mismatch[stream]++;
          if (mismatch[stream] == 3) begin
            fail($sformatf("stream %0d stopped at line %0d with error code %0d, where line %0d and code %0d were due",
                           stream, value[25:16], value[7:4], entry[19:10], entry[27:24]));
          end
          continue;
        end
        mismatch[stream] = 0;
        if (restart_when_idle) begin
          while (!(traffic_paused && now_ns() - pause_start_ns >= 300.0) && pass_id == my_pass) begin
            #(20.0);
          end
        end
        if (pass_id == my_pass) begin
          ahb_write(stream_register(stream, REG_CTRL), ctrl_value(int'(entry[9:0]), 1), error);
          if (!error && !ahb_aborted) begin
            pending[stream] = next_restart(stream, pending[stream] + 1);
          end
        end
      end
      if (waiting == 0) begin
        break;
      end
      #(150.0);
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic assert_resets(input bit core, input bit pcie, input bit fab);
    if (core) begin
      core_rst_n = 1'b0;
      core_assert_ns = now_ns();
      relax_outstanding();
    end
    if (pcie) begin
      pcie_rst_n = 1'b0;
      pcie_assert_ns = now_ns();
    end
    if (fab) begin
      fab_rst_n = 1'b0;
      fab_assert_ns = now_ns();
    end
  endtask

  task automatic release_resets();
    core_rst_n = 1'b1;
    pcie_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
  endtask

  // A reset of the window logic, outside the sweep
  task automatic window_reset(input bit core, input bit pcie);
    address_quiesce = 1;
    wait_address_idle();
    #(0.3);
    assert_resets(core, pcie, 0);
    #(RESET_MIN_NS);
    release_resets();
    @(posedge clk_pcie);
    pass_active = 0;
    #(20.0);
    address_quiesce = 0;
  endtask

  // ===========================================================================
  // Common pass of a case
  // ===========================================================================

  task automatic run_case(input string name, input real limit_ns, input bit check_status);
    bit done;
    load_case(name);
    start_pass();
    if ((count_memory[3] & 32'h1) != 0) begin
      fork
        restart_poller(pass_id);
      join_none
    end
    wait_pass_done(limit_ns, done);
    #(SETTLE_NS);
    if (done && check_status) begin
      check_final_status();
    end
  endtask

  task automatic set_random_traffic();
    writer_enable          = 1;
    writer_spread          = WINDOW_LINES;
    writer_max_burst       = 8;
    data_gap_percent       = 10;
    response_ready_percent = 85;
    egress_always_ready    = 0;
    egress_ready_percent   = 80;
    credit_always_ready    = 0;
  endtask

  // ===========================================================================
  // Test: workload
  // ===========================================================================

  // The throughput window opens when every channel has written a quarter of
  // its output and closes when the first channel reaches three quarters, so
  // that all four channels are busy throughout and neither the start-up nor
  // the tail is counted.
  task automatic test_workload();
    real    figure;
    longint cycles;
    writer_enable          = 1;
    writer_spread          = 8;
    writer_max_burst       = 4;
    data_gap_percent       = 0;
    response_ready_percent = 100;
    egress_always_ready    = 1;
    credit_always_ready    = 1;
    measure_enable         = 1;

    run_case("workload", 100000.0, 1);
    cycles = core_cycles - pass_start_core;

    if (!window_open || !window_closed || window_end_core <= window_start_core) begin
      fail("the throughput window never opened and closed");
    end else begin
      figure = real'(window_bytes) / real'(window_end_core - window_start_core);
      $display("BENCH WINDOW %0.1f ns to %0.1f ns, %0d core cycles, %0d bytes, %0d clk_pcie cycles without m_axi_awvalid, %0d with no line to write",
               window_start_ns, window_end_ns, window_end_core - window_start_core, window_bytes,
               window_awvalid_gaps, window_writer_idle);
      $display("FIGURE out_bytes_per_core_cycle %0.3f", figure);
      $display("FIGURE steady_start_ns %0.0f", window_start_ns);
      $display("FIGURE steady_end_ns %0.0f", window_end_ns);
      if (window_awvalid_gaps > 0) begin
        fail($sformatf("m_axi_awvalid low in %0d of %0d clk_pcie cycles of the steady-state window",
                       window_awvalid_gaps, window_pcie_cycles));
      end
    end
    $display("FIGURE cycles %0d", cycles);
  endtask

  // ===========================================================================
  // Regional gates
  // ===========================================================================

  // Counts the edges that each regional gate passes for a time and holds
  // every gate to the allowed count.
  task automatic watch_gates(input real length_ns, input int allowed, input string what);
    if (!gate_watch) begin
      #(length_ns);
      $display("BENCH GATES %s: not counted without +watch_gates", what);
      return;
    end
    gate_edges_allowed = allowed;
    gate_edges_most    = 0;
    gate_monitors      = 0;
    gate_over          = 0;
    gate_window        = 1;
    #(length_ns);
    gate_window        = 0;
    $display("BENCH GATES %s: %0d gates over %0.0f ns, %0d edges at most at one gate, %0d allowed", what,
             gate_monitors, length_ns, gate_edges_most, allowed);
    if (gate_monitors != GATE_COUNT) begin
      fail($sformatf("%s: %0d regional gates watched where the design has %0d", what, gate_monitors,
                     GATE_COUNT));
    end
    if (gate_over > 0) begin
      fail($sformatf("%s: %0d regional gates passed more than %0d edges", what, gate_over, allowed));
    end
  endtask

  // A reset alone while the channels are idle. Nothing is sent, and no
  // register is accessed until the count ends.
  task automatic gate_reset_check(input bit core, input bit pcie, input bit fab);
    #(SETTLE_NS);
    assert_resets(core, pcie, fab);
    #(RESET_MIN_NS);
    release_resets();
    watch_gates(GATE_WATCH_NS, GATE_RESET_EDGES, $sformatf("after a reset of core %b pcie %b fab %b", core,
                                                           pcie, fab));
  endtask

  // ===========================================================================
  // Test: idle
  // ===========================================================================

  task automatic test_idle();
    real idle_start_ns;
    real idle_end_ns;
    load_case("idle");
    start_pass();
    expect_register(REG_ID, ID_VALUE, "ID before the idle window");
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      expect_register(stream_register(stream, REG_STREAM), status_memory[stream][31:0], "STREAM_STATUS before the idle window");
    end

    // No gate passes an edge while the channels are idle
    #(200.0);
    quiet_check = 1;
    idle_start_ns = now_ns();
    watch_gates(3000.0, 0, "idle window");
    idle_end_ns = now_ns();
    quiet_check = 0;
    $display("FIGURE idle_start_ns %0.0f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.0f", idle_end_ns);
    $display("FIGURE idle_window_ns %0.0f", idle_end_ns - idle_start_ns);

    expect_register(REG_ID, ID_VALUE, "ID after the idle window");
    expect_register(REG_STATUS, 32'h0, "STATUS after the idle window");
    check_final_status();

    // Gates after each reset alone
    gate_reset_check(1, 0, 0);
    gate_reset_check(0, 1, 0);
    gate_reset_check(0, 0, 1);
    expect_register(REG_ID, ID_VALUE, "ID after the resets");
    check_final_status();
  endtask

  // ===========================================================================
  // Test: errors
  // ===========================================================================

  task automatic test_errors();
    set_random_traffic();
    egress_error_write = 5;
    run_case("errors", 100000.0, 1);

    expect_register(REG_STATUS, 32'h1, "STATUS.BRESP_ERR after an m_axi error response");
    window_reset(1, 0);
    expect_register(REG_STATUS, 32'h0, "STATUS.BRESP_ERR after core_rst_n");
  endtask

  // ===========================================================================
  // Test: window
  // ===========================================================================

  task automatic wait_stream_quiet(input int stream, output bit quiet);
    real start_ns;
    start_ns = now_ns();
    quiet = 0;
    while (now_ns() - start_ns < 4000.0) begin
      @(posedge clk_pcie);
      if (stream_quiet(stream) && !address_busy && write_queue.size() == 0) begin
        quiet = 1;
        return;
      end
    end
  endtask

  task automatic expect_burst(input burst_t burst, input logic [1:0] response, input string what);
    logic [1:0] seen;
    submit_burst(burst);
    wait_response(int'(burst.serial), seen);
    if (seen !== response) begin
      fail($sformatf("%s: response %0d where %0d was due", what, seen, response));
    end
  endtask

  function automatic burst_t bad_burst(input int stream, input int line);
    burst_t burst;
    burst = new_burst(stream, line, 1);
    burst.landing_beats = 0;
    burst.expected      = EXPECT_SLVERR;
    return burst;
  endfunction

  // Lines F+1 to F+31 land before the hole at F is filled
  task automatic hole_test(input int stream);
    bit     quiet;
    int     freed;
    int     order [WINDOW_LINES];
    int     swap;
    int     pick;
    burst_t burst;
    int     last_serial;
    logic [1:0] seen;

    hold_stream(stream);
    wait_stream_quiet(stream, quiet);
    freed = freed_line[stream];
    if (!quiet || freed + WINDOW_LINES > in_lines[stream]) begin
      note($sformatf("hole test on stream %0d skipped at line %0d", stream, freed));
      writer_limit[stream] = MAX_STREAM_LINES;
      return;
    end

    for (int index = 0; index < WINDOW_LINES - 1; index++) begin
      order[index] = freed + 1 + index;
    end
    for (int index = WINDOW_LINES - 2; index > 0; index--) begin
      pick = $urandom_range(index);
      swap = order[index];
      order[index] = order[pick];
      order[pick] = swap;
    end
    last_serial = -1;
    for (int index = 0; index < WINDOW_LINES - 1; index++) begin
      burst = new_burst(stream, order[index], 1);
      mark_sent(stream, order[index]);
      submit_burst(burst);
      last_serial = int'(burst.serial);
    end
    wait_response(last_serial, seen);
    #(200.0);
    if (freed_line[stream] != freed) begin
      fail($sformatf("stream %0d freed line %0d past the hole at %0d", stream, freed_line[stream], freed));
    end

    // Repeated write to a landed line keeps the first data
    burst = bad_burst(stream, freed + 7);
    burst.garbage = 1;
    expect_burst(burst, RESP_SLVERR, "repeated write to a landed line");

    burst = new_burst(stream, freed, 1);
    mark_sent(stream, freed);
    expect_burst(burst, RESP_OKAY, "write filling the hole");
    writer_limit[stream] = MAX_STREAM_LINES;
  endtask

  // Beats past the window end, out-of-window lines and malformed bursts
  task automatic edge_test(input int stream);
    bit     quiet;
    int     freed;
    burst_t burst;

    hold_stream(stream);
    wait_stream_quiet(stream, quiet);
    freed = freed_line[stream];
    if (!quiet || freed + WINDOW_LINES + 12 > in_lines[stream]) begin
      note($sformatf("edge test on stream %0d skipped at line %0d", stream, freed));
      writer_limit[stream] = MAX_STREAM_LINES;
      return;
    end

    // A burst running past the window end writes its first four beats only
    burst = new_burst(stream, freed + WINDOW_LINES - 4, 8);
    burst.landing_beats = 4;
    burst.expected      = EXPECT_SLVERR;
    for (int beat = 0; beat < 4; beat++) begin
      mark_sent(stream, freed + WINDOW_LINES - 4 + beat);
    end
    expect_burst(burst, RESP_SLVERR, "burst past the window end");

    burst = bad_burst(stream, freed + WINDOW_LINES + 8);
    burst.garbage = 1;
    expect_burst(burst, RESP_SLVERR, "write beyond the window");

    if (freed > 0) begin
      burst = bad_burst(stream, freed - 1 - $urandom_range(freed > 20 ? 20 : freed - 1));
      burst.garbage = 1;
      expect_burst(burst, RESP_SLVERR, "write behind the window");
    end

    burst = bad_burst(stream, freed + 3);
    burst.strobe[17] = 1'b0;
    expect_burst(burst, RESP_SLVERR, "partial strobes");

    burst = bad_burst(stream, freed + 4);
    burst.size = 3'd5;
    expect_burst(burst, RESP_SLVERR, "awsize 5");

    burst = bad_burst(stream, freed + 5);
    burst.burst_type = 2'd0;
    expect_burst(burst, RESP_SLVERR, "FIXED burst");

    burst = bad_burst(stream, freed + 8);
    burst.beats      = 9'd2;
    burst.burst_type = 2'd2;
    expect_burst(burst, RESP_SLVERR, "WRAP burst");

    burst = bad_burst(stream, freed + 7);
    burst.address_offset = 6'h20;
    expect_burst(burst, RESP_SLVERR, "misaligned address");

    burst = bad_burst(stream, freed + WINDOW_LINES - 2);
    burst.garbage = 1;
    expect_burst(burst, RESP_SLVERR, "repeated write after a burst past the window end");
    writer_limit[stream] = MAX_STREAM_LINES;
  endtask

  // Every newly credited line is written at the first clk_pcie edge after
  // its credit, with the other channels' streams held so that the address
  // channel is mostly free. The partner stream keeps running, because a
  // chunk of it left open would stop the channel.
  task automatic first_cycle_test(input int stream);
    int start_line;
    int goal;
    real start_ns;
    for (int other = 0; other < NUM_STREAMS; other++) begin
      if (other / 2 != stream / 2) begin
        hold_stream(other);
      end
    end
    first_cycle_stream  = stream;
    first_cycle_checked = 0;
    first_cycle_late    = 0;
    data_gap_percent    = 0;
    start_line = contig_sent[stream];
    goal = start_line + 96;
    if (goal > in_lines[stream]) begin
      goal = in_lines[stream];
    end
    start_ns = now_ns();
    while (contig_sent[stream] < goal && now_ns() - start_ns < 6000.0) begin
      @(posedge clk_pcie);
    end
    first_cycle_stream = -1;
    data_gap_percent   = 10;
    for (int other = 0; other < NUM_STREAMS; other++) begin
      writer_limit[other] = MAX_STREAM_LINES;
    end
    $display("BENCH FIRST CYCLE stream %0d: %0d writes, %0d issued later than the first clk_pcie cycle",
             stream, first_cycle_checked, first_cycle_late);
    if (first_cycle_checked == 0) begin
      fail($sformatf("no write of stream %0d was issued in the first-cycle test", stream));
    end
  endtask

  task automatic wait_stream_line(input int stream, input int line);
    while (freed_line[stream] < line && freed_line[stream] < in_lines[stream]
           && now_ns() - last_progress_ns < STALL_LIMIT_NS) begin
      @(posedge clk_pcie);
    end
  endtask

  task automatic test_window();
    int long_stream;
    int second_stream;
    bit done;
    set_random_traffic();
    load_case("window");

    long_stream = 0;
    for (int stream = 1; stream < NUM_STREAMS; stream++) begin
      if (in_lines[stream] > in_lines[long_stream]) begin
        long_stream = stream;
      end
    end
    second_stream = (long_stream + 1) % NUM_STREAMS;
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      if (stream != long_stream && in_lines[stream] > in_lines[second_stream]) begin
        second_stream = stream;
      end
    end

    start_pass();
    if ((count_memory[3] & 32'h1) != 0) begin
      fork
        restart_poller(pass_id);
      join_none
    end
    #(300.0);
    hole_test(long_stream);
    edge_test(second_stream);
    first_cycle_test(long_stream);

    // Past the wrap of the line numbers
    fork
      begin
        wait_stream_line(long_stream, 1024 - 24);
        edge_test(long_stream);
      end
      begin
        wait_stream_line(second_stream, 1024 - 24);
        hole_test(second_stream);
      end
    join

    wait_pass_done(150000.0, done);
    #(SETTLE_NS);
    if (done) begin
      check_final_status();
    end
  endtask

  // ===========================================================================
  // Tests: resets
  // ===========================================================================

  task automatic sweep_reset(input bit core, input bit pcie, input bit fab, input int index, input int count);
    int          stream;
    int          other;
    logic [9:0]  resume;
    logic [31:0] value;
    bit          error;
    bit          good;
    real         release_ns;
    bit          window;

    window = core || pcie;
    stream = index % NUM_STREAMS;
    other  = (index + 3) % NUM_STREAMS;
    resume = 10'(37 * index + 5);
    write_register(stream_register(stream, REG_CTRL), ctrl_value(int'(resume), 0), "RESUME_LINE before a reset");

    if (window) begin
      address_quiesce = 1;
      wait_address_idle();
    end

    // A register handshake in flight, with the reset a swept number of
    // clk_fab cycles and a swept fraction of a cycle after it starts
    fork
      begin
        logic [31:0] inflight_value;
        bit          inflight_error;
        ahb_read(stream_register(other, REG_COUNT), inflight_value, inflight_error);
      end
    join_none
    repeat (1 + (index * 2) % 16) @(posedge clk_fab);
    #(FAB_PERIOD_NS * real'(index) / real'(count) + 0.17);
    assert_resets(core, pcie, fab);
    window_assert_ns = now_ns();

    // A stream register access while the reset is held
    if (window) begin
      fork
        begin
          logic [31:0] held_value;
          bit          held_error;
          #(AHB_ERROR_MARGIN_NS);
          while (ahb_lock && now_ns() - window_assert_ns < RESET_MIN_NS - 3.0 * FAB_PERIOD_NS) begin
            @(posedge clk_fab);
          end
          if (!ahb_lock) begin
            ahb_read(stream_register(other, REG_STREAM), held_value, held_error);
            if (!held_error && !ahb_aborted) begin
              fail("stream register access during a window reset is not answered with ERROR");
            end
          end else begin
            note("stream register access during the reset skipped, the bus is busy");
          end
        end
      join_none
    end
    #(RESET_MIN_NS);
    release_resets();
    release_ns = now_ns();

    // First cycle after the release on every port
    if (window) begin
      @(posedge clk_pcie);
      start_pass();
      address_quiesce = 0;
    end
    ahb_acquire();
    for (int read = 0; read < 8; read++) begin
      ahb_set(read, 0, REG_ID, '0);
    end
    ahb_sequence(8);
    for (int read = 0; read < 8; read++) begin
      if (!ahb_result_done[read] || ahb_result_error[read]) begin
        fail($sformatf("ID read %0d after the reset is not answered", read));
      end else if (ahb_result_rdata[read] !== ID_VALUE && !(fab && read < 5 && ahb_result_rdata[read] === 32'h0)) begin
        fail($sformatf("ID read %0d after the reset gives %h", read, ahb_result_rdata[read]));
      end
    end
    ahb_release();

    // RESUME_LINE is kept by a window reset and cleared by fab_rst_n
    good = 0;
    for (int attempt = 0; attempt < 20 && !good; attempt++) begin
      ahb_read(stream_register(stream, REG_CTRL), value, error);
      if (!error) begin
        good = 1;
        if (value !== ctrl_value(fab ? 0 : int'(resume), 0)) begin
          fail($sformatf("STREAM_CTRL %0d reads %h after the reset", stream, value));
        end
      end else begin
        #(20.0);
      end
    end
    if (!good) begin
      fail($sformatf("STREAM_CTRL %0d is not readable after the reset", stream));
    end
    $display("BENCH RESET %0d: core %b pcie %b fab %b, released at %0.3f ns", index, core, pcie, fab, release_ns);
  endtask

  // A burst whose address is taken before core_rst_n and whose last beats
  // follow it must be answered SLVERR and write nothing.
  task automatic open_burst_test();
    burst_t     burst;
    logic [1:0] seen;
    real        start_ns;
    writer_limit[0] = 0;
    address_quiesce = 1;
    wait_address_idle();
    burst = new_burst(0, 0, 4);
    burst.landing_beats = 1;
    burst.expected      = EXPECT_SLVERR;
    mark_sent(0, 0);
    data_hold_serial    = int'(burst.serial);
    submit_burst(burst);
    start_ns = now_ns();
    while (!(write_queue.size() > 0 && int'(write_queue[0].serial) == data_hold_serial && write_beat >= 1)
           && now_ns() - start_ns < 2000.0) begin
      @(posedge clk_pcie);
    end
    wait_address_idle();
    #(3.1);
    assert_resets(1, 0, 0);
    #(RESET_MIN_NS);
    release_resets();
    @(posedge clk_pcie);
    start_pass();
    address_quiesce  = 0;
    writer_limit[0]  = 0;
    data_hold_serial = -1;
    wait_response(int'(burst.serial), seen);
    if (seen !== RESP_SLVERR) begin
      fail($sformatf("burst open across core_rst_n answered %0d", seen));
    end
    writer_limit[0] = MAX_STREAM_LINES;
  endtask

  // A stream register access whose handshake a window reset ends, with the
  // reset swept over the access from its address phase on. An access
  // answered with ERROR has no effect, and one answered OKAY has its whole
  // effect.
  task automatic handshake_reset_test(input bit core, input bit pcie);
    int          stream;
    bit          write;
    real         offset_ns;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit          error;
    bit          read_error;
    bit          good;
    int          errors_seen;
    int          okays_seen;

    pass_active = 0;
    errors_seen = 0;
    okays_seen  = 0;
    for (int step = 0; step < 46; step++) begin
      write     = step < 23;
      offset_ns = (step % 23 < 16) ? real'(step % 23) : 16.0 + 4.0 * real'(step % 23 - 16);
      stream    = step % NUM_STREAMS;
      old_value = ctrl_value(100 + step, 0);
      new_value = ctrl_value(600 + step, 0);
      write_register(stream_register(stream, REG_CTRL), old_value, "STREAM_CTRL before a handshake reset");

      // Both branches wake at the same clk_fab edge, the one before the
      // address phase.
      fork
        begin
          if (write) begin
            ahb_write(stream_register(stream, REG_CTRL), new_value, error);
          end else begin
            ahb_read(stream_register(stream, REG_COUNT), value, error);
          end
        end
        begin
          @(posedge clk_fab);
          #(0.3 + offset_ns);
          assert_resets(core, pcie, 0);
          #(RESET_MIN_NS);
          release_resets();
        end
      join
      if (error) begin
        errors_seen++;
      end else begin
        okays_seen++;
      end

      good = 0;
      for (int attempt = 0; attempt < 20 && !good; attempt++) begin
        #(20.0);
        ahb_read(stream_register(stream, REG_CTRL), value, read_error);
        good = !read_error;
      end
      if (!good) begin
        fail($sformatf("STREAM_CTRL %0d is not readable after a handshake reset", stream));
      end else if (write && value !== (error ? old_value : new_value)) begin
        fail($sformatf("STREAM_CTRL %0d write %s with the reset %0.0f ns into it reads %h", stream,
                       error ? "answered ERROR" : "answered OKAY", offset_ns, value));
      end else if (!write && value !== old_value) begin
        fail($sformatf("STREAM_CTRL %0d reads %h after a read cut by a reset", stream, value));
      end
    end
    $display("BENCH HANDSHAKE RESETS core %b pcie %b: %0d accesses answered ERROR, %0d OKAY", core, pcie,
             errors_seen, okays_seen);
    if (errors_seen == 0 || okays_seen == 0) begin
      fail("the handshake reset sweep did not reach both outcomes");
    end
  endtask

  task automatic test_reset(input bit core, input bit pcie, input bit fab);
    int count;
    bit done;
    set_random_traffic();
    writer_spread = 16;
    writer_max_burst = 6;
    count = 8;
    load_case("linked");
    start_pass();
    if (core && !pcie && !fab) begin
      #(200.0 + real'($urandom_range(300)));
      open_burst_test();
    end
    for (int index = 0; index < count; index++) begin
      #(150.0 + real'($urandom_range(900)));
      sweep_reset(core, pcie, fab, index, count);
    end
    if ((count_memory[3] & 32'h1) != 0) begin
      fork
        restart_poller(pass_id);
      join_none
    end
    wait_pass_done(100000.0, done);
    #(SETTLE_NS);
    if (done) begin
      check_final_status();
    end
    if ((core || pcie) && !fab) begin
      handshake_reset_test(core, pcie);
    end
  endtask

  // ===========================================================================
  // Test: gates
  // ===========================================================================

  task automatic stop_and_go(input int my_pass);
    while (pass_active && pass_id == my_pass && !pass_complete()) begin
      writer_enable  = 1;
      traffic_paused = 0;
      #(200.0 + real'($urandom_range(600)));
      if (pass_id != my_pass) begin
        return;
      end
      writer_enable  = 0;
      traffic_paused = 1;
      pause_start_ns = now_ns();
      #(600.0);
      if (pass_id != my_pass) begin
        return;
      end
    end
    writer_enable  = 1;
    traffic_paused = 0;
  endtask

  task automatic wait_pause(input real idle_ns);
    while (!(traffic_paused && now_ns() - pause_start_ns >= idle_ns)) begin
      #(10.0);
    end
  endtask

  task automatic test_gates();
    bit done;
    set_random_traffic();
    restart_when_idle = 1;
    load_case("errors");

    // First pass, cut by a pcie reset while the channels are idle mid-chunk
    start_pass();
    fork
      stop_and_go(pass_id);
    join_none
    while (!channels_reached(30, 0) && now_ns() - last_progress_ns < STALL_LIMIT_NS) begin
      #(50.0);
    end
    wait_pause(350.0);
    window_reset(0, 1);

    // Second pass, whole, with a fab reset while idle
    start_pass();
    fork
      stop_and_go(pass_id);
      restart_poller(pass_id);
    join_none
    while (!channels_reached(50, 0) && now_ns() - last_progress_ns < STALL_LIMIT_NS) begin
      #(50.0);
    end
    wait_pause(350.0);

    // The bus is held from the reset to the reads, so that no restart
    // writes a RESUME_LINE in between.
    ahb_acquire();
    assert_resets(0, 0, 1);
    #(RESET_MIN_NS);
    release_resets();
    #(40.0);
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      ahb_set(stream, 0, stream_register(stream, REG_CTRL), '0);
    end
    ahb_sequence(NUM_STREAMS);
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      if (!ahb_result_done[stream] || ahb_result_error[stream]) begin
        fail($sformatf("STREAM_CTRL %0d after fab_rst_n is not answered", stream));
      end else if (ahb_result_rdata[stream] !== 32'h0) begin
        fail($sformatf("STREAM_CTRL %0d reads %h after fab_rst_n", stream, ahb_result_rdata[stream]));
      end
    end
    ahb_release();

    wait_pass_done(150000.0, done);
    #(SETTLE_NS);
    if (done) begin
      check_final_status();
    end
  endtask

  // ===========================================================================
  // Test: regs
  // ===========================================================================

  task automatic test_regs();
    logic [31:0] value;
    bit          error;
    logic [11:0] unmapped [10];
    load_case("idle");
    start_pass();

    // Reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_STATUS, 32'h0, "STATUS");
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      expect_register(stream_register(stream, REG_CTRL), 32'h0, "STREAM_CTRL reset value");
      expect_register(stream_register(stream, REG_STREAM), 32'h0, "STREAM_STATUS reset value");
      expect_register(stream_register(stream, REG_CRC), 32'h0, "STREAM_CRC reset value");
      expect_register(stream_register(stream, REG_COUNT), 32'h0, "STREAM_COUNT reset value");
    end

    // RESUME_LINE read-back, RESTART reads 0 and does nothing to a running stream
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      write_register(stream_register(stream, REG_CTRL), 32'hFFFF_FFFF ^ (32'h0155_0000 << stream), "STREAM_CTRL write");
    end
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      expect_register(stream_register(stream, REG_CTRL), (32'hFFFF_FFFF ^ (32'h0155_0000 << stream)) & 32'h03FF_0000,
                      "STREAM_CTRL read-back");
      expect_register(stream_register(stream, REG_STREAM), 32'h0, "STREAM_STATUS after a restart of a running stream");
    end

    // Read-only registers ignore writes
    write_register(REG_ID, 32'h0, "ID write");
    write_register(REG_STATUS, 32'hFFFF_FFFF, "STATUS write");
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_STATUS, 32'h0, "STATUS after a write");
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      write_register(stream_register(stream, REG_STREAM), 32'hFFFF_FFFF, "STREAM_STATUS write");
      write_register(stream_register(stream, REG_CRC), 32'hFFFF_FFFF, "STREAM_CRC write");
      write_register(stream_register(stream, REG_COUNT), 32'hFFFF_FFFF, "STREAM_COUNT write");
      expect_register(stream_register(stream, REG_STREAM), 32'h0, "STREAM_STATUS after a write");
      expect_register(stream_register(stream, REG_CRC), 32'h0, "STREAM_CRC after a write");
      expect_register(stream_register(stream, REG_COUNT), 32'h0, "STREAM_COUNT after a write");
    end

    // Unmapped addresses
    unmapped = '{12'h008, 12'h00C, 12'h0F0, 12'h0FC, 12'h180, 12'h184, 12'h1F0, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hFFFF_FFFF, "unmapped write");
      expect_register(unmapped[index], 32'h0, "unmapped read");
    end
    expect_register(REG_ID, ID_VALUE, "ID after unmapped writes");

    // Wrong sizes
    for (int size = 0; size < 4; size++) begin
      if (size == 2) begin
        continue;
      end
      ahb_acquire();
      ahb_set(0, 1, stream_register(1, REG_CTRL), ctrl_value(1000, 0), 3'(size));
      ahb_set(1, 0, REG_ID, '0, 3'(size));
      ahb_set(2, 0, stream_register(2, REG_STREAM), '0, 3'(size));
      ahb_sequence(3);
      for (int index = 0; index < 3; index++) begin
        if (!ahb_result_done[index] || !ahb_result_error[index]) begin
          fail($sformatf("hsize %0d access %0d is not answered with ERROR", size, index));
        end
      end
      ahb_release();
    end
    expect_register(stream_register(1, REG_CTRL), (32'hFFFF_FFFF ^ (32'h0155_0000 << 1)) & 32'h03FF_0000,
                    "STREAM_CTRL after a write of the wrong size");

    // Back-to-back accesses, SEQ transfers, and IDLE and BUSY transfers that take nothing
    ahb_acquire();
    ahb_set(0,  1, stream_register(3, REG_CTRL), ctrl_value(11, 0));
    ahb_set(1,  0, stream_register(3, REG_CTRL), '0);
    ahb_set(2,  0, REG_ID, '0);
    ahb_set(3,  1, stream_register(6, REG_CTRL), ctrl_value(600, 0), 3'd2, HTRANS_SEQ);
    ahb_set(4,  0, stream_register(6, REG_CTRL), '0, 3'd2, HTRANS_SEQ);
    ahb_set(5,  0, REG_STATUS, '0);
    ahb_set(6,  0, stream_register(5, REG_STREAM), '0);
    ahb_set(7,  1, stream_register(3, REG_CTRL), ctrl_value(99, 0), 3'd2, HTRANS_IDLE);
    ahb_set(8,  1, stream_register(6, REG_CTRL), ctrl_value(77, 0), 3'd2, HTRANS_BUSY);
    ahb_set(9,  0, stream_register(3, REG_CTRL), '0);
    ahb_set(10, 0, 12'h200, '0);
    ahb_set(11, 0, stream_register(0, REG_CTRL), '0, 3'd1);
    ahb_set(12, 0, stream_register(6, REG_CTRL), '0);
    ahb_set(13, 0, REG_ID, '0);
    ahb_sequence(14);
    begin
      logic [31:0] expected [14];
      bit          error_due [14];
      for (int index = 0; index < 14; index++) begin
        expected[index]  = 32'h0;
        error_due[index] = (index == 11);
      end
      expected[1]  = ctrl_value(11, 0);
      expected[2]  = ID_VALUE;
      expected[4]  = ctrl_value(600, 0);
      expected[9]  = ctrl_value(11, 0);
      expected[12] = ctrl_value(600, 0);
      expected[13] = ID_VALUE;
      for (int index = 0; index < 14; index++) begin
        if (!ahb_result_done[index]) begin
          fail($sformatf("back-to-back access %0d not answered", index));
        end else if (ahb_result_error[index] != error_due[index]) begin
          fail($sformatf("back-to-back access %0d: ERROR %b", index, ahb_result_error[index]));
        end else if (!ahb_request_write[index] && !error_due[index] && ahb_request_trans[index][1]
                     && ahb_result_rdata[index] !== expected[index]) begin
          fail($sformatf("back-to-back access %0d reads %h where %h was due", index, ahb_result_rdata[index],
                         expected[index]));
        end
      end
    end
    ahb_release();

    // RESUME_LINE across resets
    write_register(stream_register(4, REG_CTRL), ctrl_value(513, 0), "STREAM_CTRL before resets");
    assert_resets(1, 0, 0);
    #(AHB_ERROR_MARGIN_NS);
    ahb_read(REG_ID, value, error);
    if (error || value !== ID_VALUE) begin
      fail("ID is not readable during core_rst_n");
    end
    ahb_read(stream_register(4, REG_STREAM), value, error);
    if (!error) begin
      fail("stream register access during core_rst_n is not answered with ERROR");
    end
    #(RESET_MIN_NS);
    release_resets();
    #(60.0);
    expect_register(stream_register(4, REG_CTRL), ctrl_value(513, 0), "RESUME_LINE after core_rst_n");
    window_reset(0, 1);
    #(60.0);
    expect_register(stream_register(4, REG_CTRL), ctrl_value(513, 0), "RESUME_LINE after pcie_rst_n");
    assert_resets(0, 0, 1);
    #(RESET_MIN_NS);
    release_resets();
    #(40.0);
    expect_register(stream_register(4, REG_CTRL), 32'h0, "RESUME_LINE after fab_rst_n");
    expect_register(stream_register(3, REG_CTRL), 32'h0, "RESUME_LINE after fab_rst_n");
    expect_register(REG_ID, ID_VALUE, "ID after fab_rst_n");
  endtask

  // ===========================================================================
  // Test: linked, depth, overrun and extension cases
  // ===========================================================================

  task automatic test_linked();
    string names [4];
    set_random_traffic();
    names = '{"linked", "depth", "overrun", "extension"};
    foreach (names[index]) begin
      if (index > 0) begin
        window_reset(1, 0);
      end
      run_case(names[index], 100000.0, 1);
    end
  endtask

  // ===========================================================================
  // Test: limits
  // ===========================================================================

  // Each port in turn stops taking what the engine offers: write responses
  // held back until egress runs out of open writes, m_axi address and data
  // refused apart, s_axi responses and credit messages not taken.
  task automatic backpressure_driver(input int my_pass);
    int phase;
    phase = 0;
    while (pass_active && pass_id == my_pass && !pass_complete()) begin
      #(300.0 + real'($urandom_range(500)));
      case (phase % 5)
        0: begin
          egress_response_hold = 1;
          #(200.0 + real'($urandom_range(400)));
          egress_response_hold = 0;
        end
        1: begin
          egress_address_stall = 1;
          #(40.0 + real'($urandom_range(200)));
          egress_address_stall = 0;
        end
        2: begin
          egress_data_stall = 1;
          #(40.0 + real'($urandom_range(200)));
          egress_data_stall = 0;
        end
        3: begin
          response_ready_percent = 0;
          #(100.0 + real'($urandom_range(300)));
          response_ready_percent = 85;
        end
        default: begin
          credit_low_cycles = 200 + $urandom_range(400);
        end
      endcase
      phase++;
    end
  endtask

  // Lengths and header fields at their limits, under backpressure
  task automatic test_limits();
    string names [2];
    bit    done;
    set_random_traffic();
    names = '{"lengths", "limits"};
    foreach (names[index]) begin
      if (index > 0) begin
        window_reset(1, 0);
      end
      load_case(names[index]);
      start_pass();
      fork
        backpressure_driver(pass_id);
      join_none
      if ((count_memory[3] & 32'h1) != 0) begin
        fork
          restart_poller(pass_id);
        join_none
      end
      wait_pass_done(150000.0, done);
      #(SETTLE_NS);
      if (done) begin
        check_final_status();
      end
    end
    $display("BENCH BACKPRESSURE %0d m_axi writes open at most, %0d credit messages merged", egress_open_most,
             credit_merged);
    if (credit_merged == 0) begin
      fail("no credit message was merged while credit_ready was low");
    end
  endtask

  // One depth case for the depth the design was built with
  task automatic test_depth();
    set_random_traffic();
    if (RECENT_BYTES == 48) begin
      run_case("depth", 100000.0, 1);
    end else begin
      run_case($sformatf("depth_%0d", RECENT_BYTES), 100000.0, 1);
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin : main
    // Settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    trace_ahb = $test$plusargs("trace_ahb");
    gate_watch = $test$plusargs("watch_gates");
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.0;
    end
    // The seed and the test's name give every run its own phases
    mixed_seed = seed;
    for (int index = 0; index < test_name.len(); index++) begin
      mixed_seed = mixed_seed * 32'd31 + 32'(test_name[index]);
    end
    void'($urandom(mixed_seed));

    // Fixed phases of this run
    core_phase_ns = real'($urandom_range(999)) / 1000.0 * core_period_ns;
    pcie_phase_ns = real'($urandom_range(999)) / 1000.0 * PCIE_PERIOD_NS;
    fab_phase_ns  = real'($urandom_range(999)) / 1000.0 * FAB_PERIOD_NS;
    scan_phase_ns = real'($urandom_range(999)) / 1000.0 * SCAN_PERIOD_NS;
    $display("BENCH RUN test=%s seed=%0d clk_core %0.3f ns, phases core %0.3f pcie %0.3f fab %0.3f scan %0.3f ns",
             test_name, seed, core_period_ns, core_phase_ns, pcie_phase_ns, fab_phase_ns, scan_phase_ns);

    // Idle inputs
    clk_core   = 1'b0;
    clk_pcie   = 1'b0;
    clk_fab    = 1'b0;
    scan_clk   = 1'b0;
    core_rst_n = 1'b1;
    pcie_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    core_assert_ns = 0.0;
    pcie_assert_ns = 0.0;
    fab_assert_ns  = 0.0;
    scan_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awid    = '0;
    s_axi_awaddr  = '0;
    s_axi_awlen   = '0;
    s_axi_awsize  = 3'd6;
    s_axi_awburst = 2'd1;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wlast   = 1'b0;
    s_axi_bready  = 1'b0;
    credit_ready  = 1'b0;
    m_axi_awready = 1'b0;
    m_axi_wready  = 1'b0;
    m_axi_bvalid  = 1'b0;
    m_axi_bid     = '0;
    m_axi_bresp   = '0;
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = HTRANS_IDLE;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'd2;
    ahb_hwdata    = '0;

    writer_enable          = 1;
    address_quiesce        = 0;
    writer_spread          = WINDOW_LINES;
    writer_max_burst       = 4;
    data_gap_percent       = 0;
    response_ready_percent = 100;
    egress_always_ready    = 1;
    egress_ready_percent   = 100;
    egress_address_stall   = 0;
    egress_data_stall      = 0;
    egress_response_hold   = 0;
    egress_open            = 0;
    egress_open_most       = 0;
    credit_always_ready    = 1;
    credit_low_cycles      = 0;
    egress_error_write     = -1;
    first_cycle_stream     = -1;
    data_hold_serial       = -1;
    quiet_check            = 0;
    traffic_paused         = 0;
    restart_when_idle      = 0;
    measure_enable         = 0;
    port_checks_armed      = 0;
    gate_window            = 0;
    gate_edges_allowed     = 0;
    gate_edges_most        = 0;
    gate_monitors          = 0;
    gate_over              = 0;
    pass_active            = 0;
    pass_id                = 0;
    next_serial            = 0;
    lines_cleared          = 0;
    error_count            = 0;
    note_count             = 0;
    last_progress_ns       = 0.0;
    core_cycles            = 0;
    pcie_cycles            = 0;
    in_total               = 0;
    out_total              = 0;
    restart_total          = 0;
    pass_start_core        = 0;
    credit_messages        = 0;
    credit_merged          = 0;
    egress_writes          = 0;
    pause_start_ns         = 0.0;
    window_assert_ns       = 0.0;
    address_busy           = 0;
    data_presented         = 0;
    write_beat             = 0;
    writer_next_stream     = 0;
    egress_response_busy   = 0;
    last_awvalid           = 1'b0;
    last_awready           = 1'b0;
    last_wvalid            = 1'b0;
    last_wready            = 1'b0;
    ahb_lock               = 0;
    ahb_aborted            = 0;
    window_open            = 0;
    window_closed          = 0;
    window_start_core      = 0;
    window_end_core        = 0;
    window_start_ns        = 0.0;
    window_end_ns          = 0.0;
    window_bytes           = 0;
    window_awvalid_gaps    = 0;
    window_pcie_cycles     = 0;
    window_writer_idle     = 0;
    first_cycle_checked    = 0;
    first_cycle_late       = 0;
    for (int index = 0; index < 3; index++) begin
      unknown_reported[index] = 0;
    end
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      channel_bytes[channel] = 0;
      channel_total_bytes[channel] = 0;
    end
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      writer_limit[stream]  = MAX_STREAM_LINES;
      in_lines[stream]      = 0;
      in_first[stream]      = 0;
      out_writes[stream]    = 0;
      out_first[stream]     = 0;
      out_position[stream]  = 0;
      freed_line[stream]    = 0;
      contig_sent[stream]   = 0;
      contig_landed[stream] = 0;
      highest_sent[stream]  = -1;
    end

    start_clocks();

    // The reset pins fall before the first clock edge rather than start low,
    // so that every reset synchroniser sees a falling edge whatever value a
    // two-state start gives the pins.
    #(DRIVE_DELAY_NS);
    assert_resets(1, 1, 1);

    // Watchdog
    if (test_name == "window" || test_name == "gates") begin
      run_limit_ns = 300000.0;
    end else begin
      run_limit_ns = 200000.0;
    end
    fork
      begin
        #(run_limit_ns);
        fail($sformatf("watchdog: the run exceeds %0.0f ns", run_limit_ns));
        report_pass_state();
        finish_run();
      end
    join_none

    // Power-on reset with every clock running
    #(SCAN_PERIOD_NS + RESET_MIN_NS + real'($urandom_range(4000)) / 1000.0);
    core_rst_n = 1'b1;
    #(real'($urandom_range(1500)) / 1000.0);
    pcie_rst_n = 1'b1;
    #(real'($urandom_range(1500)) / 1000.0);
    fab_rst_n  = 1'b1;
    port_checks_armed = 1;
    #(30.0);

    if (test_name == "workload") begin
      test_workload();
    end else if (test_name == "idle") begin
      test_idle();
    end else if (test_name == "errors") begin
      test_errors();
    end else if (test_name == "window") begin
      test_window();
    end else if (test_name == "reset_core") begin
      test_reset(1, 0, 0);
    end else if (test_name == "reset_pcie") begin
      test_reset(0, 1, 0);
    end else if (test_name == "reset_fab") begin
      test_reset(0, 0, 1);
    end else if (test_name == "reset_all") begin
      test_reset(1, 1, 1);
    end else if (test_name == "gates") begin
      test_gates();
    end else if (test_name == "regs") begin
      test_regs();
    end else if (test_name == "linked") begin
      test_linked();
    end else if (test_name == "depth") begin
      test_depth();
    end else if (test_name == "limits") begin
      test_limits();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    finish_run();
  end

endmodule
