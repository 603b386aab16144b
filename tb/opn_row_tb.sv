`timescale 1ns/1ps

module opn_row_tb;
  import opn_pkg::*;
  import opn_ref_pkg::*;

  localparam logic [2:0] ROW = 3'd3;
  localparam int SRC_AXIS = 48;
  localparam int DST_HOST = 48;
  localparam int MAX_CYCLES = 20000;
  localparam int RELEASE_SEEN = 2;   // since_rst at which the row's cycle 0 is seen, after its two synchronizer edges
  localparam int EJECT_ENTRIES = 4;  // words in each eject FIFO

  // Loop bounds are variables so that the simulator keeps the loops instead of unrolling them.
  int pe_count = 32;
  int lane_count = 8;
  int side_count = 2;

  // RUN SELECTION
  string test_name;
  int    seed;
  real   period_ns;
  int    errors;
  int    checks;

  opn_random rng;

  // CLOCKS AND RESETS
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic test_mode;

  longint cyc;            // clk edges since time zero
  int     since_rst;      // clk edges since rst_n was released
  int     rst_low;        // clk edges seen with rst_n low, in a row
  int     reg_since_rst;  // reg_clk edges since reg_rst_n was released

  initial begin
    real half_high;
    real half_low;
    period_ns = 0.937;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    half_low = period_ns - half_high;
    clk = 0;
    #0.1;
    forever begin
      clk = 1;
      #(half_high);
      clk = 0;
      #(half_low);
    end
  end

  // 5 ns register clock, started off a clk multiple so the phase keeps drifting
  real reg_half_ns = 2.5;  // one step of the core reset run brings it to the rate of clk

  initial begin
    reg_clk = 0;
    #1.713;
    forever begin
      reg_clk = 1;
      #(reg_half_ns);
      reg_clk = 0;
      #(reg_half_ns);
    end
  end

  always @(posedge clk) begin
    cyc <= cyc + 1;
    if (!rst_n) begin
      since_rst <= 0;
      rst_low <= rst_low + 1;
    end else begin
      since_rst <= since_rst + 1;
      rst_low <= 0;
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_since_rst <= 0;
    else
      reg_since_rst <= reg_since_rst + 1;
  end

  // DUT
  logic [2:0]          row_id;
  logic [8:0]          scan_out;
  logic [32*64-1:0]    inj_data;
  logic [31:0]         inj_valid;
  logic [31:0]         inj_ready;
  logic [32*96-1:0]    ej_data;
  logic [31:0]         ej_valid;
  logic [31:0]         ej_ready;
  logic [8*64-1:0]     lin_flit[2];
  logic [7:0]          lin_valid[2];
  logic [7:0]          lin_credit[2];
  logic [8*64-1:0]     lout_flit[2];
  logic [7:0]          lout_valid[2];
  logic [7:0]          lout_credit[2];
  logic [127:0]        s_axis_tdata;
  logic [15:0]         s_axis_tkeep;
  logic                s_axis_tlast;
  logic                s_axis_tvalid;
  logic                s_axis_tready;
  logic [127:0]        m_axis_tdata;
  logic [15:0]         m_axis_tkeep;
  logic                m_axis_tlast;
  logic                m_axis_tvalid;
  logic                m_axis_tready;
  logic                reg_req;
  logic                reg_we;
  logic [9:0]          reg_addr;
  logic [31:0]         reg_wdata;
  logic [31:0]         reg_rdata;
  logic                reg_ack;

  assign row_id = ROW;

  // BENCH DRIVE
  // Inputs change a little after the clock edge; gated clocks in the row then never see a new value early.
  localparam real DRIVE_DELAY = 0.05;

  logic [32*64-1:0] inj_data_d;
  logic [31:0]      inj_valid_d;
  logic [31:0]      ej_ready_d;
  logic [8*64-1:0]  lin_flit_d[2];
  logic [7:0]       lin_valid_d[2];
  logic [7:0]       lout_credit_d[2];
  logic [127:0]     s_axis_tdata_d;
  logic [15:0]      s_axis_tkeep_d;
  logic             s_axis_tlast_d;
  logic             s_axis_tvalid_d;
  logic             m_axis_tready_d;

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    inj_data = inj_data_d;
    inj_valid = inj_valid_d;
    ej_ready = ej_ready_d;
    for (int d = 0; d < side_count; d++) begin
      lin_flit[d] = lin_flit_d[d];
      lin_valid[d] = lin_valid_d[d];
      lout_credit[d] = lout_credit_d[d];
    end
    s_axis_tdata = s_axis_tdata_d;
    s_axis_tkeep = s_axis_tkeep_d;
    s_axis_tlast = s_axis_tlast_d;
    s_axis_tvalid = s_axis_tvalid_d;
    m_axis_tready = m_axis_tready_d;
  end

  opn_row dut (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (rst_n),
    .reg_rst_n        (reg_rst_n),
    .row_id           (row_id),
    .scan_en          (1'b0),
    .test_mode        (test_mode),
    .scan_in          (9'd0),
    .scan_out         (scan_out),
    .inj_data         (inj_data),
    .inj_valid        (inj_valid),
    .inj_ready        (inj_ready),
    .ej_data          (ej_data),
    .ej_valid         (ej_valid),
    .ej_ready         (ej_ready),
    .nlink_in_flit    (lin_flit[0]),
    .nlink_in_valid   (lin_valid[0]),
    .nlink_in_credit  (lin_credit[0]),
    .nlink_out_flit   (lout_flit[0]),
    .nlink_out_valid  (lout_valid[0]),
    .nlink_out_credit (lout_credit[0]),
    .slink_in_flit    (lin_flit[1]),
    .slink_in_valid   (lin_valid[1]),
    .slink_in_credit  (lin_credit[1]),
    .slink_out_flit   (lout_flit[1]),
    .slink_out_valid  (lout_valid[1]),
    .slink_out_credit (lout_credit[1]),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_ack          (reg_ack)
  );

  // FAILURES
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL t=%0t cycle=%0d: %s", $time, cyc, message);
    if (errors >= 25) begin
      $display("BENCH FAIL: too many failures, run stopped");
      $error("opn_row_tb failed");
      $finish;
    end
  endfunction

  function automatic void check(bit ok, string message);
    checks++;
    if (!ok)
      fail(message);
  endfunction

  always @(posedge clk) begin
    if (cyc > MAX_CYCLES) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, MAX_CYCLES));
      $error("opn_row_tb watchdog");
      $finish;
    end
  end

  // MODELS
  opn_match_model match_model[8];
  opn_reg_model   regs;

  // SOURCES
  // Source ids: 0..31 inject ports, 32..39 north link lanes, 40..47 south link lanes, 48 AXI4-Stream.
  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
  } beat_t;

  flit_t  inj_queue[32][$];
  int     inj_idle_pct[32];
  int     inj_taken[32];      // tokens each inject port accepted since the last release
  flit_t  link_queue[2][8][$];
  int     link_credits[2][8];     // bench as sender: credits held
  int     link_idle_pct[2][8];
  int     link_sent[2][8];
  int     start_credits[2][8];    // start credits seen since reset
  int     ready_seen[8];          // since_rst at which each partition's inject ready first rose, -1 before
  longint start_seen;             // cyc of the first start credit after the last release, -1 before
  int     probe_offset[logic [31:0]];  // start probes by data: cycles from the first start credit to the exit
  int     host_probe_offset;      // the same for the m_axis probe, -1 for none
  bit     probe_east;             // probe set of the next reset
  beat_t  axis_queue[$];
  flit_t  axis_half[$];           // a token waiting for its beat partner
  int     axis_idle_pct;
  int     serial[64];
  longint accept_cycle[logic [31:0]];

  // SINKS
  typedef struct {
    word_t w;
    word_t mask;
    bit    reserved;              // frees a workload set reservation
  } expect_t;

  expect_t ej_expect[32][$];
  int      ej_ready_pct[32];
  bit      ej_toggle[32];         // ready inverted every cycle
  bit      record_words;
  longint  word_cycle[32][$];     // cycles of the words taken while recording
  int      ej_seq[32];
  longint  ej_last_cycle[32];
  int      ej_last_latency[32];
  word_t   ej_last_word[32];
  flit_t   link_expect[2][8][$];
  int      link_init_credits[2][8];
  int      link_slow_pct[2][8];   // chance of holding a credit back a cycle
  longint  link_given[2][8];
  longint  link_received[2][8];
  int      link_owed[2][8];
  longint  link_due[2][8][$];
  bit      link_manual[2][8];     // credits go back only as the run returns them
  int      link_return_pct[2][8]; // chance of returning one held credit in a cycle
  bit      link_coupled[2][8];    // a held credit goes back to meet each flit that the bench sends for that lane
  longint  link_couple_at[2][8][$];
  int      link_count[2][8];      // the row's counter of that output, from its pins
  bit      link_credit_before[2][8];
  bit      counter_seen[2][8][DEPTH+1][2][2];  // count, credit in, flit sent
  flit_t   host_expect[$];
  int      m_ready_pct;
  int      host_tokens;
  int      host_beats;
  int      host_single_beats;
  int      host_open_beats;       // beats with tlast low
  bit      host_last_tlast;
  int      words_by_kind[4];
  int      first_link_flit;       // cycles from reset to the first flit out on a link
  int      last_serial[int];

  // fan-out PEs
  localparam logic [7:0] FANOUT_CTX = 8'hF5;
  localparam int FANOUT_LEVELS = 5;    // 32 leaves
  bit      fanout_on;
  int      fanout_leaves[32];
  int      fanout_backlog[32];   // most tokens a PE held for injection
  longint  fanout_last;          // cycle of the last leaf

  // workload bookkeeping
  int      reserve[int];
  bit      open_key[longint];
  int      measure_link_lane;
  int      measure_match_port;
  longint  measure_from;
  longint  measure_to;
  int      measure_link_flits;
  int      measure_match_tokens;
  bit      generate_on;

  // RESET OF THE BENCH SIDE
  // The PEs and the neighbour rows share rst_n with the row, so every queue and expectation goes.
  task automatic flush_core_side();
    for (int i = 0; i < pe_count; i++) begin
      inj_queue[i].delete();
      ej_expect[i].delete();
      ej_seq[i] = 0;
    end
    for (int d = 0; d < side_count; d++)
      for (int l = 0; l < lane_count; l++) begin
        link_queue[d][l].delete();
        link_expect[d][l].delete();
        link_due[d][l].delete();
        link_credits[d][l] = 0;
        link_owed[d][l] = 0;
        link_given[d][l] = 0;
        link_received[d][l] = 0;
      end
    axis_queue.delete();
    axis_half.delete();
    host_expect.delete();
    accept_cycle.delete();
    last_serial.delete();
    reserve.delete();
    open_key.delete();
    first_link_flit = -1;
    for (int p = 0; p < 8; p++)
      match_model[p].clear();
    regs.reset_core();
  endtask

  function automatic void set_defaults();
    for (int i = 0; i < pe_count; i++) begin
      inj_idle_pct[i] = 0;
      ej_ready_pct[i] = 100;
    end
    for (int d = 0; d < side_count; d++)
      for (int l = 0; l < lane_count; l++) begin
        link_idle_pct[d][l] = 0;
        link_init_credits[d][l] = DEPTH;
        link_slow_pct[d][l] = 0;
      end
    axis_idle_pct = 0;
    m_ready_pct = 100;
  endfunction

  // INJECT PORTS
  always @(posedge clk) begin
    for (int i = 0; i < pe_count; i++) begin
      if (rst_low >= 3)
        check(!inj_ready[i], $sformatf("inject port %0d ready during reset", i));
      if (rst_n && since_rst <= 1)
        check(!inj_ready[i], $sformatf("inject port %0d ready %0d cycles after the release", i, since_rst));
      if (!rst_n) begin
        inj_valid_d[i] <= 1'b0;
        ready_seen[i / 4] = -1;
        inj_taken[i] = 0;
      end else begin
        if (inj_ready[i] && ready_seen[i / 4] < 0)
          ready_seen[i / 4] = since_rst;
        if (inj_valid[i] && inj_ready[i]) begin
          accept_cycle[inj_data[i*64+32 +: 32]] = cyc;
          inj_taken[i]++;
          if (inj_queue[i].size() > 0)
            void'(inj_queue[i].pop_front());
          if (i == measure_match_port && cyc >= measure_from && cyc < measure_to)
            measure_match_tokens++;
        end
        if (!(inj_valid[i] && !inj_ready[i])) begin
          if (inj_queue[i].size() > 0 && !rng.chance(inj_idle_pct[i])) begin
            inj_valid_d[i] <= 1'b1;
            inj_data_d[i*64 +: 64] <= inj_queue[i][0];
          end else begin
            inj_valid_d[i] <= 1'b0;
          end
        end
      end
    end
  end

  // LINK SENDERS (neighbour rows)
  always @(posedge clk) begin
    for (int d = 0; d < side_count; d++)
      for (int l = 0; l < lane_count; l++) begin
        if (rst_low >= 3)
          check(!lin_credit[d][l], $sformatf("%s link %0d returns a credit during reset", d ? "south" : "north", l));
        if (!rst_n) begin
          lin_valid_d[d][l] <= 1'b0;
          link_credits[d][l] = 0;
          start_credits[d][l] = 0;
          start_seen = -1;
        end else begin
          if (start_credits[d][l] > 0 && start_credits[d][l] < DEPTH) begin
            check(lin_credit[d][l], $sformatf("%s link %0d start credits not in consecutive cycles",
                                              d ? "south" : "north", l));
            start_credits[d][l]++;
          end else if (start_credits[d][l] == 0 && lin_credit[d][l]) begin
            start_credits[d][l] = 1;
            start_credit_due(d, l);
          end
          if (lin_credit[d][l]) begin
            link_credits[d][l]++;
            check(link_credits[d][l] <= DEPTH, $sformatf("%s link %0d returned more than %0d credits",
                                                         d ? "south" : "north", l, DEPTH));
          end
          if (link_queue[d][l].size() > 0 && link_credits[d][l] > 0 && !rng.chance(link_idle_pct[d][l])) begin
            flit_t flit;
            flit = link_queue[d][l].pop_front();
            lin_valid_d[d][l] <= 1'b1;
            lin_flit_d[d][l*64 +: 64] <= flit;
            link_credits[d][l]--;
            link_sent[d][l]++;
            // the row sends the flit on in the cycle after next, which the credit returned at the next edge meets
            if (link_coupled[1 - d][l])
              link_couple_at[1 - d][l].push_back(cyc + 1);
            accept_cycle[tok_data(flit)] = cyc + 1;
          end else begin
            lin_valid_d[d][l] <= 1'b0;
          end
        end
      end
  end

  // First start credit in cycle max(CREDIT_START, v + 2) of the partition, where its configuration word is
  // valid from cycle v, the cycle before its inject ready rises.
  function automatic void start_credit_due(int d, int l);
    int due;
    due = CREDIT_START + RELEASE_SEEN;
    if (ready_seen[l] < 0) begin
      fail($sformatf("%s link %0d start credit %0d cycles after reset, before the configuration word is valid",
                     d ? "south" : "north", l, since_rst));
      return;
    end
    if (ready_seen[l] + 1 > due)
      due = ready_seen[l] + 1;
    check(since_rst == due, $sformatf("%s link %0d first start credit seen %0d cycles after reset, expected %0d",
                                      d ? "south" : "north", l, since_rst, due));
    if (start_seen < 0)
      start_seen = cyc;
  endfunction

  // AXI4-STREAM IN
  task automatic axis_push_token(flit_t token);
    axis_half.push_back(token);
    if (axis_half.size() == 2) begin
      beat_t beat;
      beat.data = {axis_half[1], axis_half[0]};
      beat.keep = 16'hFFFF;
      beat.last = rng.chance(30);
      axis_queue.push_back(beat);
      axis_half.delete();
    end
  endtask

  task automatic axis_flush_half();
    if (axis_half.size() == 1) begin
      beat_t beat;
      beat.data = {64'd0, axis_half[0]};
      beat.keep = 16'h00FF;
      beat.last = 1'b1;
      axis_queue.push_back(beat);
      axis_half.delete();
    end
  endtask

  bit axis_master_apart;  // the AXI4-Stream master is not reset with the mesh and keeps its beat offered

  always @(posedge clk) begin
    if (rst_low >= 3)
      check(!s_axis_tready, "s_axis_tready during reset");
    if (!rst_n) begin
      check(!(s_axis_tvalid && s_axis_tready), "s_axis beat accepted at a clk edge with the core in reset");
      if (!axis_master_apart)
        s_axis_tvalid_d <= 1'b0;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        if (s_axis_tkeep[7:0] == 8'hFF)
          accept_cycle[s_axis_tdata[63:32]] = cyc;
        if (s_axis_tkeep[15:8] == 8'hFF)
          accept_cycle[s_axis_tdata[127:96]] = cyc;
        if (axis_queue.size() > 0)
          void'(axis_queue.pop_front());
      end
      if (!(s_axis_tvalid && !s_axis_tready)) begin
        if (axis_queue.size() > 0 && !rng.chance(axis_idle_pct)) begin
          s_axis_tvalid_d <= 1'b1;
          s_axis_tdata_d <= axis_queue[0].data;
          s_axis_tkeep_d <= axis_queue[0].keep;
          s_axis_tlast_d <= axis_queue[0].last;
        end else begin
          s_axis_tvalid_d <= 1'b0;
        end
      end
    end
  end

  // SOURCE ROUTING
  function automatic flit_t new_token(int src, bit host, logic [7:0] ctx, logic [9:0] instr, bit side, bit match,
                                      logic [2:0] row, logic [2:0] col, logic [1:0] pe);
    logic [31:0] data;
    data = {src[7:0], serial[src][23:0]};
    serial[src]++;
    return make_token(data, rng.next() % 8, host, ctx, instr, side, match, row, col, pe);
  endfunction

  task automatic send(int src, flit_t token);
    if (src < 32)
      inj_queue[src].push_back(token);
    else if (src < 40)
      link_queue[0][src-32].push_back(token);
    else if (src < 48)
      link_queue[1][src-40].push_back(token);
    else
      axis_push_token(token);
  endtask

  function automatic int source_backlog(int src);
    if (src < 32)
      return inj_queue[src].size();
    if (src < 40)
      return link_queue[0][src-32].size();
    if (src < 48)
      return link_queue[1][src-40].size();
    return 2 * axis_queue.size() + axis_half.size();
  endfunction

  // Tokens for the row itself or for a neighbour row; the matching unit's words are the caller's.
  function automatic void expect_passing(flit_t token);
    int exit_port;
    exit_port = token_exit(token, ROW);
    if (exit_port == 24)
      host_expect.push_back(token);
    else if (exit_port >= 16)
      link_expect[1][exit_port-16].push_back(token);
    else if (exit_port >= 8)
      link_expect[0][exit_port-8].push_back(token);
  endfunction

  function automatic void expect_word(int port, word_t w, bit any_side, bit reserved);
    expect_t e;
    e.w = w;
    e.mask = '1;
    e.mask[E_SEQ_HI:E_SEQ_LO] = '0;
    if (any_side)
      e.mask[E_SIDE] = 1'b0;
    e.reserved = reserved;
    ej_expect[port].push_back(e);
  endfunction

  // Directed traffic: the token is fed to the partition's model in the order sent, which holds when one
  // source feeds the partition or the bench waits for the row to go idle between sources.
  task automatic send_modelled(int src, flit_t token);
    int exit_port;
    word_t w;
    exit_port = token_exit(token, ROW);
    if (exit_port < 8) begin
      if (match_model[exit_port].accept(token, w))
        expect_word(exit_port * 4 + int'(tok_pe(token)), w, 0, 0);
    end else begin
      expect_passing(token);
    end
    send(src, token);
  endtask

  // START PROBES
  // Tokens that wait through the reset and cross one partition boundary each, so every east or west link,
  // the AXI4-Stream input and the m_axis buffer is timed from its first start credit. A flit sent with the
  // credit of cycle 16 is on the link in 17 and leaves the next partition in 19. East and west sets take
  // turns because the inject stage serves one FIFO at a time.
  task automatic queue_start_probes();
    flit_t token;
    probe_offset.delete();
    host_probe_offset = -1;
    for (int p = 0; p < 7; p++) begin
      if (probe_east) begin
        token = new_token(p * 4, 0, 8'hE0 + 8'(p), 10'(p), 0, 0, ROW - 3'd1, 3'(p + 1), 0);
        send_modelled(p * 4, token);
      end else begin
        token = new_token((p + 1) * 4, 0, 8'hF0 + 8'(p), 10'(p), 0, 0, ROW + 3'd1, 3'(p), 0);
        send_modelled((p + 1) * 4, token);
      end
      probe_offset[tok_data(token)] = 3;
    end
    token = new_token(SRC_AXIS, 0, 8'hEF, 10'h3F, 0, 0, ROW - 3'd1, 3'd0, 0);
    send_modelled(SRC_AXIS, token);
    axis_flush_half();
    probe_offset[tok_data(token)] = 3;
    if (!probe_east) begin
      send_modelled(0, new_token(0, 1, 8'hEE, 10'h3E, 0, 0, ROW, 3'd0, 0));
      host_probe_offset = 4;
    end
    probe_east = !probe_east;
  endtask

  // ORDER FROM ONE SOURCE
  // Tokens of one source to one exit keep their order; the data field carries source and serial.
  function automatic void check_order(int dest, logic [31:0] data, string where);
    int key;
    int number;
    key = dest * 256 + int'(data[31:24]);
    number = int'(data[23:0]);
    if (last_serial.exists(key))
      check(number > last_serial[key], $sformatf("%s: token %08h from source %0d overtook serial %0d", where, data,
                                                  data[31:24], last_serial[key]));
    last_serial[key] = number;
  endfunction

  // EJECT PORTS
  function automatic void release_reservation(int port, word_t w);
    flit_t probe;
    int key;
    probe = make_token('0, '0, 0, w[E_CTX_HI:E_CTX_LO], w[E_INSTR_HI:E_INSTR_LO], 0, 1, ROW, port / 4, port % 4);
    key = (port / 4) * 1024 + store_index(probe, regs.split);
    if (reserve.exists(key))
      reserve[key]--;
    open_key.delete({32'(port), 16'(w[E_CTX_HI:E_CTX_LO]), 16'(w[E_INSTR_HI:E_INSTR_LO])});
  endfunction

  task automatic eject_seen(int port, word_t w);
    int found;
    logic [31:0] arriving;
    check(int'(w[E_SEQ_HI:E_SEQ_LO]) == ej_seq[port] % 32,
          $sformatf("eject %0d: seq %0d, expected %0d (%s)", port, w[E_SEQ_HI:E_SEQ_LO], ej_seq[port] % 32,
                    word_text(w)));
    ej_seq[port]++;
    found = -1;
    for (int k = 0; k < ej_expect[port].size() && found < 0; k++)
      if ((w & ej_expect[port][k].mask) == (ej_expect[port][k].w & ej_expect[port][k].mask))
        found = k;
    if (found < 0) begin
      string text;
      text = $sformatf("eject %0d: unexpected word %s; %0d expected", port, word_text(w), ej_expect[port].size());
      if (ej_expect[port].size() > 0)
        text = {text, ", first ", word_text(ej_expect[port][0].w)};
      fail(text);
      return;
    end
    checks++;
    if (ej_expect[port][found].reserved)
      release_reservation(port, w);
    ej_expect[port].delete(found);
    words_by_kind[w[E_KIND_HI:E_KIND_LO]]++;
    arriving = (w[E_KIND_HI:E_KIND_LO] == KIND_CLASH || w[E_SIDE]) ? w[E_RDATA_HI:E_RDATA_LO]
                                                                    : w[E_LDATA_HI:E_LDATA_LO];
    check_order(port, arriving, $sformatf("eject %0d", port));
    if (accept_cycle.exists(arriving))
      ej_last_latency[port] = int'(cyc - accept_cycle[arriving]);
    ej_last_cycle[port] = cyc;
    ej_last_word[port] = w;
    if (record_words)
      word_cycle[port].push_back(cyc);
    if (fanout_on && w[E_KIND_HI:E_KIND_LO] == KIND_SINGLE && w[E_CTX_HI:E_CTX_LO] == FANOUT_CTX)
      fanout_step(port, w);
  endtask

  logic [31:0] ej_valid_held;
  word_t       ej_word_held[32];

  always @(posedge clk) begin
    for (int i = 0; i < pe_count; i++) begin
      word_t w;
      w = ej_data[i*96 +: 96];
      if (rst_low >= 3)
        check(!ej_valid[i], $sformatf("eject %0d valid during reset", i));
      if (rst_n && since_rst > 2) begin
        if (ej_valid_held[i])
          check(ej_valid[i] && w == ej_word_held[i], $sformatf("eject %0d dropped or changed a word before ready", i));
        if (ej_valid[i] && ej_ready[i]) begin
          check(since_rst > 256, $sformatf("eject %0d word %0d cycles after reset, before the store clear", i,
                                           since_rst));
          eject_seen(i, w);
        end
        ej_valid_held[i] <= ej_valid[i] && !ej_ready[i];
        ej_word_held[i] <= w;
      end else begin
        ej_valid_held[i] <= 1'b0;
      end
      if (ej_toggle[i])
        ej_ready_d[i] <= !ej_ready_d[i];
      else
        ej_ready_d[i] <= (ej_ready_pct[i] >= 100) ? 1'b1 : rng.chance(ej_ready_pct[i]);
    end
  end

  // LINK RECEIVERS (neighbour rows)
  // A neighbour writes the flit at the end of the cycle, dequeues it in the next and its credit
  // register drives the pin in the cycle after that; credits that come due leave one per cycle.
  task automatic link_seen(int d, int l, flit_t flit);
    int found;
    string where;
    where = $sformatf("%s link out %0d", d ? "south" : "north", l);
    found = -1;
    for (int k = 0; k < link_expect[d][l].size() && found < 0; k++)
      if (link_expect[d][l][k] == flit)
        found = k;
    if (found < 0) begin
      fail($sformatf("%s: unexpected flit %016h (exit %0d)", where, flit, token_exit(flit, ROW)));
      return;
    end
    checks++;
    link_expect[d][l].delete(found);
    check_order(49 + d * 8 + l, tok_data(flit), where);
    if (probe_offset.exists(tok_data(flit))) begin
      check(start_seen >= 0 && cyc == start_seen + probe_offset[tok_data(flit)],
            $sformatf("%s: start probe seen %0d cycles after the first start credit, expected %0d", where,
                      cyc - start_seen, probe_offset[tok_data(flit)]));
      probe_offset.delete(tok_data(flit));
    end
  endtask

  always @(posedge clk) begin
    for (int d = 0; d < side_count; d++)
      for (int l = 0; l < lane_count; l++) begin
        if (rst_low >= 3)
          check(!lout_valid[d][l], $sformatf("%s link out %0d valid during reset", d ? "south" : "north", l));
        if (!rst_n) begin
          lout_credit_d[d][l] <= 1'b0;
          link_owed[d][l] = 0;
          link_due[d][l].delete();
          link_count[d][l] = 0;
          link_credit_before[d][l] = 0;
        end else begin
          // the row's credit counter, a cycle behind: a flit on the pins now was sent in the cycle before
          if (since_rst > 2) begin
            int count;
            bit credit;
            bit sent;
            count = link_count[d][l];
            credit = link_credit_before[d][l];
            sent = lout_valid[d][l];
            check(!sent || count > 0 || credit, $sformatf("%s link out %0d sent with its counter at 0 and no credit",
                                                          d ? "south" : "north", l));
            if (count >= 0 && count <= DEPTH)
              counter_seen[d][l][count][credit][sent] = 1;
            count = count + int'(credit) - int'(sent);
            check(count >= 0 && count <= DEPTH, $sformatf("%s link out %0d counter would hold %0d credits",
                                                          d ? "south" : "north", l, count));
            link_count[d][l] = count < 0 ? 0 : count > DEPTH ? DEPTH : count;
          end
          link_credit_before[d][l] = lout_credit[d][l];
          if (lout_valid[d][l] && since_rst > 2) begin
            link_received[d][l]++;
            if (first_link_flit < 0)
              first_link_flit = since_rst;
            check(link_received[d][l] <= link_given[d][l],
                  $sformatf("%s link out %0d sent without a credit", d ? "south" : "north", l));
            link_seen(d, l, lout_flit[d][l*64 +: 64]);
            link_due[d][l].push_back(cyc + 1);
            if (d == 0 && l == measure_link_lane && cyc >= measure_from && cyc < measure_to)
              measure_link_flits++;
          end
          if (since_rst == CREDIT_START)
            link_owed[d][l] += link_init_credits[d][l];
          if (link_manual[d][l]) begin
            bit meet;
            meet = 0;
            while (link_couple_at[d][l].size() > 0 && link_couple_at[d][l][0] <= cyc)
              meet |= link_couple_at[d][l].pop_front() == cyc;
            if (link_due[d][l].size() > 0 && link_due[d][l][0] <= cyc &&
                (meet || (link_return_pct[d][l] > 0 && rng.chance(link_return_pct[d][l])))) begin
              void'(link_due[d][l].pop_front());
              link_owed[d][l]++;
            end
          end else begin
            while (link_due[d][l].size() > 0 && link_due[d][l][0] <= cyc && !rng.chance(link_slow_pct[d][l])) begin
              void'(link_due[d][l].pop_front());
              link_owed[d][l]++;
            end
          end
          if (link_owed[d][l] > 0) begin
            lout_credit_d[d][l] <= 1'b1;
            link_owed[d][l]--;
            link_given[d][l]++;
          end else begin
            lout_credit_d[d][l] <= 1'b0;
          end
        end
      end
  end

  // AXI4-STREAM OUT
  logic  m_held;
  beat_t m_held_beat;
  bit    m_last_seen;

  task automatic host_seen(flit_t token, string where);
    int found;
    found = -1;
    foreach (host_expect[k])
      if (found < 0 && host_expect[k] == token)
        found = k;
    if (found < 0) begin
      fail($sformatf("%s: unexpected host token %016h", where, token));
      return;
    end
    checks++;
    host_expect.delete(found);
    host_tokens++;
    check_order(DST_HOST, tok_data(token), where);
  endtask

  always @(posedge clk) begin
    if (rst_low >= 3)
      check(!m_axis_tvalid, "m_axis_tvalid during reset");
    // The bridge returns its first start credit in cycle CREDIT_START + 1, one cycle after the mesh
    // inputs, so the probe leaves partition 0 one cycle later than it would behind a partition.
    if (rst_n && since_rst > 2 && m_axis_tvalid && host_probe_offset >= 0) begin
      check(start_seen >= 0 && cyc == start_seen + host_probe_offset + 1,
            $sformatf("m_axis: start probe valid %0d cycles after the first start credit, expected %0d",
                      cyc - start_seen, host_probe_offset + 1));
      host_probe_offset = -1;
    end
    if (rst_n && since_rst > 2) begin
      if (m_held)
        check(m_axis_tvalid && m_axis_tdata == m_held_beat.data && m_axis_tkeep == m_held_beat.keep &&
              m_axis_tlast == m_held_beat.last, "m_axis beat dropped or changed before tready");
      if (m_axis_tvalid && m_axis_tready) begin
        host_beats++;
        check(m_axis_tkeep[7:0] == 8'hFF, $sformatf("m_axis beat with lane 0 keep %02h", m_axis_tkeep[7:0]));
        check(m_axis_tkeep[15:8] == 8'hFF || m_axis_tkeep[15:8] == 8'h00,
              $sformatf("m_axis beat with lane 1 keep %02h", m_axis_tkeep[15:8]));
        host_seen(m_axis_tdata[63:0], "m_axis lane 0");
        if (m_axis_tkeep[15:8] == 8'hFF)
          host_seen(m_axis_tdata[127:64], "m_axis lane 1");
        else begin
          host_single_beats++;
          check(m_axis_tdata[127:64] == 0, "m_axis lane 1 data not zero with its tkeep clear");
        end
        host_last_tlast = m_axis_tlast;
        if (!m_axis_tlast)
          host_open_beats++;
      end
      m_held <= m_axis_tvalid && !m_axis_tready;
      m_held_beat.data <= m_axis_tdata;
      m_held_beat.keep <= m_axis_tkeep;
      m_held_beat.last <= m_axis_tlast;
    end else begin
      m_held <= 1'b0;
    end
    m_axis_tready_d <= (m_ready_pct >= 100) ? 1'b1 : rng.chance(m_ready_pct);
  end

  // REGISTER PORT
  bit reg_ack_before;
  int reg_rst_low;
  logic [31:0] rdata_before;
  realtime ack_rise_time;
  longint  ack_rise_cycle;
  int      ack_rises;

  always @(posedge reg_clk) begin
    if (reg_rst_n && reg_since_rst > 2) begin
      if (reg_ack && !reg_ack_before)
        check(reg_req, "reg_ack rose with no request");
      if (!reg_ack && reg_ack_before)
        check(!reg_req, "reg_ack fell while the request was held");
      if (reg_ack && reg_ack_before)
        check(reg_rdata == rdata_before, "reg_rdata changed while reg_ack was high");
    end
    if (reg_rst_low >= 3)
      check(!reg_ack && reg_rdata == 0, "register port answering during its reset");
    reg_rst_low <= reg_rst_n ? 0 : reg_rst_low + 1;
    rdata_before <= reg_rdata;
    if (reg_ack && !reg_ack_before) begin
      ack_rise_time = $realtime;
      ack_rise_cycle = cyc;
      ack_rises++;
    end
    reg_ack_before <= reg_ack;
  end

  // One access, four phases. Returns done = 0 when reg_rst_n ends it (the master is reset with the port).
  task automatic reg_access(input bit we, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int waited;
    done = 0;
    rdata = '0;
    @(posedge reg_clk);
    if (!reg_rst_n)
      return;
    #(DRIVE_DELAY);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack)
        break;
      waited++;
      if (waited > 800) begin
        fail($sformatf("register access to %03h never acknowledged", addr));
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    if (we)
      check(rdata == 0, $sformatf("register write to %03h acknowledged with rdata %08h", addr, rdata));
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n || !reg_ack)
        break;
      waited++;
      if (waited > 800) begin
        fail($sformatf("register access to %03h: reg_ack never fell", addr));
        return;
      end
    end
    done = 1;
  endtask

  int chain_entries;   // expected ENTRIES, NOROOM and CLASH for the next reads
  int chain_noroom;
  int chain_clash;

  function automatic void chain_from_models();
    chain_entries = 0;
    chain_noroom = 0;
    chain_clash = 0;
    for (int p = 0; p < 8; p++) begin
      chain_entries += match_model[p].entries;
      chain_noroom += match_model[p].noroom;
      chain_clash += match_model[p].clash;
    end
  endfunction

  task automatic reg_read_check(logic [9:0] addr, string what);
    logic [31:0] data;
    logic [31:0] expected;
    bit done;
    reg_access(0, addr, '0, data, done);
    if (!done) begin
      fail($sformatf("register read %s (%03h) not completed", what, addr));
      return;
    end
    expected = regs.read(addr, chain_entries, chain_noroom, chain_clash, 0);
    check(data == expected, $sformatf("register %s (%03h) read %08h, expected %08h", what, addr, data, expected));
  endtask

  task automatic reg_write(logic [9:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1, addr, data, unused, done);
    if (!done)
      fail($sformatf("register write %03h not completed", addr));
    regs.write(addr, data, chain_entries);
    if (addr == A_SPLIT)
      for (int p = 0; p < 8; p++)
        match_model[p].split = regs.split;
    if (addr == A_CLEAR)
      for (int p = 0; p < 8; p++)
        match_model[p].clear_store();
  endtask

  // Random accesses whose results do not depend on the traffic.
  task automatic reg_random_access();
    int pick;
    pick = rng.below(12);
    case (pick)
      0, 1, 2: reg_read_check(A_ALLOC, "ALLOC");
      3, 4: begin
        logic [31:0] id;
        id = {24'd0, ROW, 5'(rng.below(32))};
        if (rng.chance(15))
          id[7:5] = ROW + 3'd1 + 3'(rng.below(7));
        reg_write(A_FREE, id);
      end
      5: reg_read_check(A_LIVE, "LIVE");
      6: reg_read_check(A_STATUS, "STATUS");
      7: reg_write(A_STATUS, 32'(rng.below(8)));
      8: begin
        reg_write(A_LIMIT, 32'(rng.below(64)));
        reg_read_check(A_LIMIT, "LIMIT");
      end
      9: begin
        reg_write(A_CLASS_MASK, rng.next() | 32'h1);
        reg_read_check(A_CLASS_MASK, "CLASS_MASK");
      end
      10: begin
        reg_write(A_QUOTA, rng.next());
        reg_read_check(A_QUOTA, "QUOTA");
      end
      default: reg_read_check(A_ID, "ID");
    endcase
  endtask

  // COMMON STEPS
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic start_row();
    rst_n = 0;
    flush_core_side();
    queue_start_probes();
    reg_rst_n = 0;
    regs.aborted = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    cycles(30);
    #0.21;
    reg_rst_n = 1;
    cycles(3);
    #0.33;
    rst_n = 1;
  endtask

  // every port is up: PEs ready and every link sender holding DEPTH credits
  task automatic wait_ready();
    int waited;
    waited = 0;
    while (since_rst < CREDIT_START + 300) begin
      cycles(1);
    end
    check(probe_offset.size() == 0 && host_probe_offset < 0, "start probes not seen");
    check(inj_ready == '1, $sformatf("inject ready %08h %0d cycles after reset", inj_ready, since_rst));
    for (int d = 0; d < side_count; d++)
      for (int l = 0; l < lane_count; l++)
        check(link_credits[d][l] == DEPTH, $sformatf("%s link in %0d holds %0d credits after start, expected %0d",
                                                     d ? "south" : "north", l, link_credits[d][l], DEPTH));
  endtask

  function automatic int outstanding();
    int n;
    n = host_expect.size() + axis_queue.size() + axis_half.size();
    for (int i = 0; i < pe_count; i++)
      n += ej_expect[i].size() + inj_queue[i].size();
    for (int d = 0; d < side_count; d++)
      for (int l = 0; l < lane_count; l++)
        n += link_expect[d][l].size() + link_queue[d][l].size();
    return n;
  endfunction

  // wait until everything sent has come out, and a little longer for silent stores
  task automatic drain(int limit, string step);
    int waited;
    waited = 0;
    while (outstanding() > 0 && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (outstanding() > 0) begin
      fail($sformatf("%s: %0d tokens or words missing after %0d cycles", step, outstanding(), limit));
      for (int i = 0; i < pe_count; i++)
        for (int k = 0; k < ej_expect[i].size() && k < 3; k++)
          $display("  missing at eject %0d: %s", i, word_text(ej_expect[i][k].w));
      for (int d = 0; d < side_count; d++)
        for (int l = 0; l < lane_count; l++)
          if (link_expect[d][l].size() > 0)
            $display("  missing at %s link out %0d: %0d flits, first %016h", d ? "south" : "north", l,
                     link_expect[d][l].size(), link_expect[d][l][0]);
      if (host_expect.size() > 0)
        $display("  missing at m_axis: %0d tokens, first %016h", host_expect.size(), host_expect[0]);
      for (int i = 0; i < pe_count; i++)
        if (inj_queue[i].size() > 0)
          $display("  inject %0d still holds %0d tokens", i, inj_queue[i].size());
      for (int d = 0; d < side_count; d++)
        for (int l = 0; l < lane_count; l++)
          if (link_queue[d][l].size() > 0)
            $display("  %s link in %0d still holds %0d flits (credits %0d)", d ? "south" : "north", l,
                     link_queue[d][l].size(), link_credits[d][l]);
      if (axis_queue.size() > 0)
        $display("  s_axis still holds %0d beats", axis_queue.size());
      for (int i = 0; i < pe_count; i++)
        ej_expect[i].delete();
      host_expect.delete();
      for (int d = 0; d < side_count; d++)
        for (int l = 0; l < lane_count; l++)
          link_expect[d][l].delete();
    end
    cycles(40);
  endtask

  // the credit loops are whole again: every sender holds all its credits
  task automatic check_credits_home(string step);
    cycles(10);
    for (int d = 0; d < side_count; d++)
      for (int l = 0; l < lane_count; l++) begin
        check(link_credits[d][l] == DEPTH, $sformatf("%s: %s link in %0d holds %0d credits, expected %0d", step,
                                                     d ? "south" : "north", l, link_credits[d][l], DEPTH));
        check(link_given[d][l] - link_received[d][l] == link_init_credits[d][l],
              $sformatf("%s: %s link out %0d has %0d flits unreturned", step, d ? "south" : "north", l,
                        link_init_credits[d][l] - (link_given[d][l] - link_received[d][l])));
      end
  endtask

  // WORKLOAD TRAFFIC
  // Matching outcomes must not depend on the order of sources, so a set never holds more than two open tags
  // and a tag is never reused while open. The side of a pair whose halves come from two sources is free.
  function automatic bit local_source_ok(int src, int c);
    if (src < 32)
      return 1;
    if (src < 40)
      return (src - 32) == c;
    if (src < 48)
      return (src - 40) == c;
    return 1;
  endfunction

  int busy_source[$];   // sources that carry random workload traffic
  int measure_busy[$];  // columns whose matching unit the measurement owns

  function automatic bit in_list(int value, int list[$]);
    foreach (list[k])
      if (list[k] == value)
        return 1;
    return 0;
  endfunction
  int local_targets[$]; // matching units that take random workload traffic

  function automatic int pick_partner(int c, int first);
    for (int tries = 0; tries < 8; tries++) begin
      int src;
      src = busy_source[rng.below(busy_source.size())];
      if (local_source_ok(src, c) && source_backlog(src) < 8)
        return src;
    end
    return first;
  endfunction

  function automatic bit reserve_set(flit_t token);
    int key;
    longint open;
    key = int'(tok_col(token)) * 1024 + store_index(token, regs.split);
    open = {32'(int'(tok_col(token)) * 4 + int'(tok_pe(token))), 16'(tok_ctx(token)), 16'(tok_instr(token))};
    if (open_key.exists(open))
      return 0;
    if (reserve.exists(key) && reserve[key] >= 2)
      return 0;
    if (!reserve.exists(key))
      reserve[key] = 0;
    reserve[key]++;
    open_key[open] = 1;
    return 1;
  endfunction

  task automatic job_local(int src);
    int c;
    int pe;
    int kind;
    logic [7:0] ctx;
    logic [9:0] instr;
    if (src >= 32 && src < 48)
      c = (src - 32) % 8;
    else
      c = local_targets[rng.below(local_targets.size())];
    pe = rng.below(4);
    ctx = 8'(rng.next());
    instr = 10'(rng.below(128));
    kind = rng.below(100);
    if (kind < 60) begin
      flit_t left;
      flit_t right;
      int other;
      left = new_token(src, 0, ctx, instr, 0, 1, ROW, c, pe);
      if (!reserve_set(left))
        return;
      other = pick_partner(c, src);
      right = new_token(other, 0, ctx, instr, 1, 1, ROW, c, pe);
      if (rng.chance(50)) begin
        send(src, left);
        send(other, right);
        expect_word(c * 4 + pe, pair_word(left, right), other != src, 1);
      end else begin
        right = new_token(src, 0, ctx, instr, 1, 1, ROW, c, pe);
        left = new_token(other, 0, ctx, instr, 0, 1, ROW, c, pe);
        send(src, right);
        send(other, left);
        expect_word(c * 4 + pe, pair_word(right, left), other != src, 1);
      end
    end else if (kind < 85) begin
      flit_t token;
      token = new_token(src, 0, ctx, 10'(rng.below(1024)), rng.below(2), 0, ROW, c, pe);
      send(src, token);
      expect_word(c * 4 + pe, one_operand_word(token, KIND_SINGLE), 0, 0);
    end else if (kind < 93) begin
      flit_t token;
      token = new_token(src, 0, ctx, 10'(128 + rng.below(896)), rng.below(2), 1, ROW, c, pe);
      send(src, token);
      expect_word(c * 4 + pe, one_operand_word(token, KIND_NOROOM), 0, 0);
    end else begin
      flit_t first;
      flit_t second;
      bit side;
      side = rng.below(2);
      first = new_token(src, 0, ctx, instr, side, 1, ROW, c, pe);
      if (!reserve_set(first))
        return;
      second = new_token(src, 0, ctx, instr, side, 1, ROW, c, pe);
      send(src, first);
      send(src, second);
      expect_word(c * 4 + pe, clash_word(first, second), 0, 1);
    end
  endtask

  task automatic job_passing(int src);
    flit_t token;
    int col;
    logic [2:0] row;
    bit host;
    host = 0;
    if (src >= 32 && src < 40) begin
      col = src - 32;
      row = ROW + 1 + 3'(rng.below(4));
    end else if (src >= 40 && src < 48) begin
      col = src - 40;
      row = 3'(rng.below(int'(ROW)));
    end else begin
      col = rng.below(8);
      row = rng.chance(50) ? 3'(rng.below(int'(ROW))) : ROW + 1 + 3'(rng.below(4));
      host = src < 32 && rng.chance(40);
    end
    token = new_token(src, host, 8'(rng.next()), 10'(rng.next()), rng.below(2), rng.below(2), row, col,
                      rng.below(4));
    send(src, token);
    expect_passing(token);
  endtask

  task automatic job_host(int src);
    flit_t token;
    token = new_token(src, 1, 8'(rng.next()), 10'(rng.next()), rng.below(2), rng.below(2), 3'(rng.below(8)),
                      3'(rng.below(8)), rng.below(4));
    send(src, token);
    expect_passing(token);
  endtask

  task automatic job_random(int src);
    bit local_ok;
    local_ok = 1;
    if (src >= 32 && src < 48)
      local_ok = !in_list((src - 32) % 8, measure_busy);
    if (src < 32 && rng.chance(12))
      job_host(src);
    else if (local_ok && rng.chance(55))
      job_local(src);
    else
      job_passing(src);
  endtask


  // Match-rate pattern: tags alternate bank pairs and PEs, two tags open at a time.
  int match_tag;

  task automatic job_match_pattern(int src, int c);
    flit_t left0;
    flit_t left1;
    flit_t right0;
    flit_t right1;
    logic [9:0] i0;
    logic [9:0] i1;
    i0 = 10'(match_tag % 128);
    i1 = 10'((match_tag + 1) % 128);
    left0 = new_token(src, 0, 8'h5A, i0, 0, 1, ROW, c, match_tag % 4);
    left1 = new_token(src, 0, 8'h5A, i1, 0, 1, ROW, c, (match_tag + 1) % 4);
    right0 = new_token(src, 0, 8'h5A, i0, 1, 1, ROW, c, match_tag % 4);
    right1 = new_token(src, 0, 8'h5A, i1, 1, 1, ROW, c, (match_tag + 1) % 4);
    send(src, left0);
    send(src, left1);
    send(src, right0);
    send(src, right1);
    expect_word(c * 4 + match_tag % 4, pair_word(left0, right0), 0, 0);
    expect_word(c * 4 + (match_tag + 1) % 4, pair_word(left1, right1), 0, 0);
    match_tag += 2;
  endtask

  // Saturation pattern for a north link lane: tokens for rows to the north in that column.
  task automatic job_north_lane(int src, int lane);
    flit_t token;
    token = new_token(src, 0, 8'(rng.next()), 10'(rng.next()), rng.below(2), 1, 3'(rng.below(int'(ROW))),
                      lane, rng.below(4));
    send(src, token);
    expect_passing(token);
  endtask

  task automatic job_south_lane(int src, int lane);
    flit_t token;
    token = new_token(src, 0, 8'(rng.next()), 10'(rng.next()), rng.below(2), 1, ROW + 1 + 3'(rng.below(4)),
                      lane, rng.below(4));
    send(src, token);
    expect_passing(token);
  endtask

  int north_lane_sources[$];
  int south_lane_sources[$];
  int saturate_north;
  int saturate_south;
  int match_source;
  int match_column;
  int through_lane;

  always @(posedge clk) begin
    if (generate_on && rst_n) begin
      foreach (busy_source[k])
        if (source_backlog(busy_source[k]) < 4)
          job_random(busy_source[k]);
      foreach (north_lane_sources[k])
        if (source_backlog(north_lane_sources[k]) < 6)
          job_north_lane(north_lane_sources[k], saturate_north);
      foreach (south_lane_sources[k])
        if (source_backlog(south_lane_sources[k]) < 6)
          job_south_lane(south_lane_sources[k], saturate_south);
      if (match_source >= 0 && source_backlog(match_source) < 8)
        job_match_pattern(match_source, match_column);
      if (through_lane >= 0 && source_backlog(32 + through_lane) < 6)
        job_south_lane(32 + through_lane, through_lane);
    end
  end

  task automatic clear_traffic_plan();
    generate_on = 0;
    busy_source.delete();
    local_targets.delete();
    north_lane_sources.delete();
    south_lane_sources.delete();
    measure_busy.delete();
    match_source = -1;
    saturate_north = -1;
    saturate_south = -1;
    through_lane = -1;
  endtask

  // Every source busy except those named; local traffic for every matching unit not excluded.
  task automatic plan_random_traffic(int skip_column_local, int skip_sources[$]);
    clear_traffic_plan();
    for (int src = 0; src <= SRC_AXIS; src++)
      if (!in_list(src, skip_sources))
        busy_source.push_back(src);
    for (int c = 0; c < 8; c++)
      if (c != skip_column_local)
        local_targets.push_back(c);
    if (skip_column_local >= 0)
      measure_busy.push_back(skip_column_local);
  endtask

  // RUNS
  bit register_loop_done;

  task automatic run_workload(bit stress);
    int skip[$];
    real link_rate;
    real match_rate;
    int window;
    start_row();
    if (stress) begin
      for (int i = 0; i < pe_count; i++) begin
        inj_idle_pct[i] = rng.below(40);
        ej_ready_pct[i] = 40 + rng.below(60);
      end
      for (int d = 0; d < side_count; d++)
        for (int l = 0; l < lane_count; l++) begin
          link_idle_pct[d][l] = rng.below(30);
          link_slow_pct[d][l] = rng.below(40);
        end
      axis_idle_pct = 20;
      m_ready_pct = 60;
    end
    wait_ready();

    // partition 2 saturates its north lane from its own PEs and the south neighbour;
    // partition 5 port 0 feeds its own matching unit alone
    if (stress)
      skip = {};
    else
      skip = '{8, 9, 10, 11, 20, 21, 22, 23, 42};
    plan_random_traffic(stress ? -1 : 5, skip);
    if (!stress) begin
      north_lane_sources = '{8, 9, 10, 11, 42};
      saturate_north = 2;
      match_source = 20;
      match_column = 5;
      measure_link_lane = 2;
      measure_match_port = 20;
    end
    window = 1000;
    measure_from = cyc + 300;
    measure_to = measure_from + window;
    generate_on = 1;

    register_loop_done = 0;
    fork
      begin
        while (cyc < measure_to + 100)
          reg_random_access();
        register_loop_done = 1;
      end
    join_none
    while (cyc < measure_to + 100)
      cycles(1);
    generate_on = 0;
    axis_flush_half();
    while (!register_loop_done)
      cycles(1);
    drain(3000, "workload");
    check_credits_home("workload");

    // counters of the whole run
    chain_entries = 0;
    chain_noroom = words_by_kind[KIND_NOROOM];
    chain_clash = words_by_kind[KIND_CLASH];
    reg_read_check(A_ENTRIES, "ENTRIES");
    reg_read_check(A_NOROOM, "NOROOM");
    reg_read_check(A_CLASH, "CLASH");
    check(host_last_tlast, "last m_axis beat did not carry tlast");

    if (!stress) begin
      int one_pe_window;
      real one_pe_rate;
      link_rate = 100.0 * measure_link_flits / window;
      match_rate = 100.0 * measure_match_tokens / window;
      check(measure_link_flits == window, $sformatf("north link 2 carried %0d flits in %0d cycles", measure_link_flits,
                                                    window));
      check(measure_match_tokens == window, $sformatf("matching unit 5 took %0d tokens in %0d cycles",
                                                      measure_match_tokens, window));
      one_pe_window = 200;
      one_pe_match_rate(one_pe_window);
      one_pe_rate = 100.0 * measure_match_tokens / one_pe_window;
      $display("match rate %0d%% with tokens for every PE, %0d%% with tokens for one PE", int'(match_rate),
               int'(one_pe_rate));
      check(measure_match_tokens == one_pe_window, $sformatf("matching unit 5 took %0d tokens for one PE in %0d cycles",
                                                             measure_match_tokens, one_pe_window));
      if (one_pe_rate < match_rate)
        match_rate = one_pe_rate;
      $display("FIGURE link_rate_pct %0d", int'(link_rate));
      $display("FIGURE match_rate_pct %0d", int'(match_rate));
    end
    $display("FIGURE cycles %0d", cyc);
    $display("%s: %0d pair, %0d single, %0d clash, %0d noroom words, %0d host tokens in %0d beats", test_name,
             words_by_kind[KIND_PAIR], words_by_kind[KIND_SINGLE], words_by_kind[KIND_CLASH],
             words_by_kind[KIND_NOROOM], host_tokens, host_beats);
  endtask

  // Every token for PE 0 of the measured unit: left operands of two contexts stored under alternating banks,
  // then their right operands back to back from one inject port.
  task automatic one_pe_match_rate(int window);
    int count;
    count = 256;
    for (int k = 0; k < count; k++)
      send_modelled(match_source, new_token(match_source, 0, 8'h6A + 8'(k / 128), 10'(k % 128), 0, 1, ROW,
                                            match_column, 0));
    drain(800, "one PE stores");
    measure_match_tokens = 0;
    measure_from = cyc + 40;
    measure_to = measure_from + window;
    for (int k = 0; k < count; k++)
      send_modelled(match_source, new_token(match_source, 0, 8'h6A + 8'(k / 128), 10'(k % 128), 1, 1, ROW,
                                            match_column, 0));
    drain(1000, "one PE pairs");
    chain_from_models();
    reg_read_check(A_ENTRIES, "ENTRIES");
  endtask

  // R3: the bench as receiver returns only 3 credits, then DEPTH; the bench as sender fills the row's buffers
  task automatic run_credits();
    int window;
    int depth_list[2];
    depth_list = '{3, DEPTH};
    foreach (depth_list[k]) begin
      int north_before;
      int south_before;
      int in_before;
      int in_lane;
      for (int d = 0; d < side_count; d++)
        for (int l = 0; l < lane_count; l++)
          link_init_credits[d][l] = depth_list[k];
      start_row();
      while (since_rst < CREDIT_START + RELEASE_SEEN + 10)
        cycles(1);

      // north lane 6 from partition 6's PEs and the south link; south lane 1 from the PEs of partitions 0
      // and 1; north link in 3 alone to south lane 3, so its input rate is the row's
      clear_traffic_plan();
      north_lane_sources = '{24, 25, 26, 27, 46};
      south_lane_sources = '{0, 1, 2, 3, 4, 5, 6, 7};
      saturate_north = 6;
      saturate_south = 1;
      in_lane = 3;
      through_lane = 3;
      window = 600;
      measure_link_lane = 6;
      // flits wait before the first start credit, so the first flit leaves with it
      measure_from = cyc + 400;
      measure_to = measure_from + window;
      generate_on = 1;
      while (cyc < measure_from)
        cycles(1);
      north_before = int'(link_received[0][6]);
      south_before = int'(link_received[1][1]);
      in_before = link_sent[0][in_lane];
      while (cyc < measure_to)
        cycles(1);
      begin
        int north_rate;
        int south_rate;
        int in_rate;
        north_rate = (100 * (int'(link_received[0][6]) - north_before) + window / 2) / window;
        south_rate = (100 * (int'(link_received[1][1]) - south_before) + window / 2) / window;
        in_rate = (100 * (link_sent[0][in_lane] - in_before) + window / 2) / window;
        $display("credits %0d: north out 6 %0d%%, south out 1 %0d%%, north in 3 %0d%%", depth_list[k], north_rate,
                 south_rate, in_rate);
        if (k == 0)
          $display("FIGURE link_rate_depth3_pct %0d", north_rate < south_rate ? north_rate : south_rate);
        check(north_rate == 100 && south_rate == 100,
              $sformatf("with %0d credits the saturated links ran at %0d%% and %0d%%", depth_list[k], north_rate,
                        south_rate));
        check(in_rate == 100, $sformatf("north link in 3 accepted %0d%% of the cycles", in_rate));
      end
      generate_on = 0;
      drain(2000, $sformatf("credits %0d", depth_list[k]));
      check_credits_home($sformatf("credits %0d", depth_list[k]));

      credit_episodes(40);
      drain(2000, $sformatf("credit episodes, %0d start credits", depth_list[k]));
      check_credits_home($sformatf("credit episodes, %0d start credits", depth_list[k]));
      saturate_streams(0, 200, $sformatf("links within partitions, %0d start credits", depth_list[k]));
      saturate_streams(1, 200, $sformatf("links across partitions, %0d start credits", depth_list[k]));
      check_credits_home($sformatf("saturated links, %0d start credits", depth_list[k]));
    end
  endtask

  // CREDIT COUNTERS OF THE LINK OUTPUTS
  // north out lane l is fed from south in lane l, south out lane l from north in lane l
  task automatic feed_lane(int d, int l);
    if (d == 0)
      job_north_lane(40 + l, l);
    else
      job_south_lane(32 + l, l);
  endtask

  // The bench holds back the credits of every link output and returns them at random, one a cycle at most,
  // while bursts arrive for each lane. After each episode the row must have sent all it could on its credits.
  // An episode drains the counter with no credit back, refills it with no flit waiting, or mixes the two.
  // The planned episodes first take the counter down by k from full and then send flits that each meet a
  // returned credit, for k = 1 to the start credits.
  localparam int DRAIN = 0;
  localparam int FILL = 1;
  localparam int MIX = 2;
  localparam int MEET = 3;
  localparam int FEED = 4;

  task automatic credit_episodes(int episodes);
    int plan_kind[$];
    int plan_count[$];
    longint received_before[2][8];
    plan_kind = '{DRAIN, FILL};
    plan_count = '{0, 0};
    for (int k = 1; k <= DEPTH; k++) begin
      plan_kind = {plan_kind, FEED, MEET, FILL};
      plan_count = {plan_count, k, 0, 0};
    end
    for (int d = 0; d < side_count; d++)
      for (int l = 0; l < lane_count; l++) begin
        link_manual[d][l] = 1;
        link_return_pct[d][l] = 0;
        link_idle_pct[d][l] = 40;
        received_before[d][l] = link_received[d][l];
        for (int n = 0; n <= DEPTH; n++)
          for (int c = 0; c < 2; c++)
            for (int f = 0; f < 2; f++)
              counter_seen[d][l][n][c][f] = 0;
      end

    for (int e = 0; e < episodes; e++) begin
      for (int d = 0; d < side_count; d++)
        for (int l = 0; l < lane_count; l++) begin
          int kind;
          int burst;
          int k;
          k = e < plan_kind.size() ? plan_count[e] : 0;
          kind = e < plan_kind.size() ? plan_kind[e] : rng.below(4);
          // lanes with fewer start credits skip the steps past them
          if (kind == FEED && k > link_init_credits[d][l])
            kind = FILL;
          link_return_pct[d][l] = (kind == FILL || kind == MIX) ? (e < plan_kind.size() ? 100 : 25 * (1 + rng.below(4)))
                                                                : 0;
          link_coupled[d][l] = kind == MEET;
          burst = kind == DRAIN ? link_count[d][l] + 3 : kind == MIX ? link_count[d][l] + 1 + rng.below(6) :
                  kind == FEED ? k : kind == MEET ? 4 : 0;
          repeat (burst)
            feed_lane(d, l);
        end
      cycles(e < plan_kind.size() ? 20 : 8 + rng.below(8));
      for (int d = 0; d < side_count; d++)
        for (int l = 0; l < lane_count; l++)
          link_return_pct[d][l] = 0;
      cycles(24);
      for (int d = 0; d < side_count; d++)
        for (int l = 0; l < lane_count; l++) begin
          check(link_expect[d][l].size() == 0 || link_count[d][l] == 0,
                $sformatf("credit episode %0d: %s link out %0d keeps %0d credits while %0d flits wait", e,
                          d ? "south" : "north", l, link_count[d][l], link_expect[d][l].size()));
          if (e == 0)
            check(link_received[d][l] - received_before[d][l] == link_init_credits[d][l],
                  $sformatf("%s link out %0d sent %0d flits on %0d credits", d ? "south" : "north", l,
                            link_received[d][l] - received_before[d][l], link_init_credits[d][l]));
        end
    end

    // every count, with and without a credit arriving, with and without a flit leaving
    for (int d = 0; d < side_count; d++)
      for (int l = 0; l < lane_count; l++) begin
        string missing;
        missing = "";
        for (int n = 0; n <= link_init_credits[d][l]; n++)
          for (int c = 0; c < 2; c++)
            for (int f = 0; f < 2; f++)
              if (!counter_seen[d][l][n][c][f] && !(n == 0 && c == 0 && f == 1) && !(n == link_init_credits[d][l] && c))
                missing = {missing, $sformatf(" %0d%s%s", n, c ? "+credit" : "", f ? "-flit" : "")};
        check(missing == "", $sformatf("credit episodes left the %s link out %0d counter unseen at%s",
                                       d ? "south" : "north", l, missing));
        link_manual[d][l] = 0;
        link_coupled[d][l] = 0;
        link_idle_pct[d][l] = 0;
      end
  endtask

  // Streams at full rate after bursts that take each counter down from full. Within a partition north in l
  // feeds south out l and the reverse. Across partitions north in p feeds south out p + 1 through the east
  // link, and south in p + 1 feeds north out p through the west link.
  task automatic saturate_streams(bit across, int window, string step);
    int source[$];
    int exit_dir[$];
    int exit_lane[$];
    longint received_start[$];
    for (int l = 0; l < lane_count; l++) begin
      if (across && l == 7)
        continue;
      source.push_back(32 + l);
      exit_dir.push_back(1);
      exit_lane.push_back(across ? l + 1 : l);
      source.push_back(across ? 41 + l : 40 + l);
      exit_dir.push_back(0);
      exit_lane.push_back(l);
    end
    repeat (3) begin
      foreach (source[k])
        repeat (8)
          stream_token(source[k], exit_dir[k], exit_lane[k]);
      cycles(30);
    end
    for (int c = 0; c < 100 + window; c++) begin
      if (c == 100)
        foreach (source[k])
          received_start.push_back(link_received[exit_dir[k]][exit_lane[k]]);
      foreach (source[k])
        if (source_backlog(source[k]) < 6)
          stream_token(source[k], exit_dir[k], exit_lane[k]);
      cycles(1);
    end
    foreach (source[k])
      check(link_received[exit_dir[k]][exit_lane[k]] - received_start[k] == window,
            $sformatf("%s: %s link out %0d carried %0d flits in %0d cycles", step, exit_dir[k] ? "south" : "north",
                      exit_lane[k], link_received[exit_dir[k]][exit_lane[k]] - received_start[k], window));
    drain(2000, step);
  endtask

  task automatic stream_token(int src, int exit_dir, int exit_lane);
    flit_t token;
    logic [2:0] row;
    row = exit_dir ? ROW + 1 + 3'(rng.below(4)) : 3'(rng.below(int'(ROW)));
    token = new_token(src, 0, 8'(rng.next()), 10'(rng.next()), rng.below(2), 1, row, 3'(exit_lane), rng.below(4));
    send(src, token);
    expect_passing(token);
  endtask

  // PAIR LATENCY, SAME-PAIR STALL, R2
  task automatic run_latency();
    flit_t tok;
    flit_t left_x;
    flit_t left_y;
    int single_latency;
    int pair_latency;
    int src;
    int c;
    int port;
    longint first_cycle;
    start_row();
    wait_ready();
    clear_traffic_plan();
    c = 4;
    src = c * 4 + 1;

    // bypass and pair latency on an idle row, inject port to eject port
    tok = new_token(src, 0, 8'h11, 10'h020, 0, 0, ROW, c, 2);
    send_modelled(src, tok);
    drain(200, "bypass latency");
    single_latency = ej_last_latency[c * 4 + 2];
    send_modelled(src, new_token(src, 0, 8'h11, 10'h021, 0, 1, ROW, c, 2));
    drain(200, "store left");
    send_modelled(src, new_token(src, 0, 8'h11, 10'h021, 1, 1, ROW, c, 2));
    drain(200, "pair latency");
    pair_latency = ej_last_latency[c * 4 + 2];
    $display("FIGURE pair_latency_cycles %0d", pair_latency);
    $display("FIGURE single_latency_cycles %0d", single_latency);
    // one hop of two cycles brings the token from the inject port to the matching unit's queue
    check(pair_latency - 2 <= 5, $sformatf("pair left %0d cycles after injection, more than 2 + 5", pair_latency));
    check(pair_latency <= single_latency, $sformatf("pair latency %0d above bypass latency %0d", pair_latency,
                                                    single_latency));

    // same pair back to back: the second waits a cycle; the other pair does not
    for (int same = 1; same >= 0; same--) begin
      logic [9:0] ix;
      logic [9:0] iy;
      ix = 10'h040;
      iy = same ? 10'h042 : 10'h043;
      left_x = new_token(src, 0, 8'h22, ix, 0, 1, ROW, c, 0);
      left_y = new_token(src, 0, 8'h22, iy, 0, 1, ROW, c, 1);
      send_modelled(src, left_x);
      send_modelled(src, left_y);
      drain(200, "store pair halves");
      send_modelled(src, new_token(src, 0, 8'h22, ix, 1, 1, ROW, c, 0));
      send_modelled(src, new_token(src, 0, 8'h22, iy, 1, 1, ROW, c, 1));
      drain(200, "pairs back to back");
      first_cycle = ej_last_cycle[c * 4];
      $display("%s bank pair: words %0d cycles apart", same ? "same" : "other", ej_last_cycle[c * 4 + 1] -
               first_cycle);
      if (same)
        check(ej_last_cycle[c * 4 + 1] - first_cycle == 2,
              $sformatf("same-pair hits %0d cycles apart, expected 2 (one stall)", ej_last_cycle[c * 4 + 1] -
                        first_cycle));
      else
        check(ej_last_cycle[c * 4 + 1] - first_cycle == 1,
              $sformatf("hits on alternate pairs %0d cycles apart, expected 1", ej_last_cycle[c * 4 + 1] -
                        first_cycle));
    end

    // both halves of a pair one cycle apart, each order, to a quiet and a busy PE
    for (int k = 0; k < 4; k++) begin
      send_modelled(src, new_token(src, 0, 8'h55, 10'(8 + 2 * k), k % 2, 1, ROW, c, k));
      send_modelled(src, new_token(src, 0, 8'h55, 10'(8 + 2 * k), 1 - k % 2, 1, ROW, c, k));
    end
    drain(200, "pair halves back to back");
    chain_from_models();
    check(chain_entries == 0, "model holds operands after back-to-back halves");

    // R2: hit and bypass to one PE in every order, back to back, with eject ready high, random and held low
    port = c * 4 + 3;
    for (int mode = 0; mode < 3; mode++) begin
      ej_ready_pct[port] = mode == 0 ? 100 : mode == 1 ? 50 : 0;
      for (int order = 0; order < 8; order++) begin
        // bits of order: first token hit or bypass, second, third
        for (int k = 0; k < 3; k++)
          if (order[k])
            send_modelled(src, new_token(src, 0, 8'h33, 10'(2 * (order * 3 + k)), 0, 1, ROW, c, 3));
      end
      drain(200, "R2 stores");
      for (int order = 0; order < 8; order++)
        for (int k = 0; k < 3; k++) begin
          if (order[k])
            send_modelled(src, new_token(src, 0, 8'h33, 10'(2 * (order * 3 + k)), 1, 1, ROW, c, 3));
          else
            send_modelled(src, new_token(src, 0, 8'h33, 10'(2 * (order * 3 + k) + 1), 1, 0, ROW, c, 3));
        end
      // a stall of the eject port fills its FIFO and the pipeline behind it
      if (mode == 2) begin
        cycles(60);
        check(ej_expect[port].size() == 24, $sformatf("R2: %0d words left with eject ready low, expected 24",
                                                     ej_expect[port].size()));
        ej_ready_pct[port] = 100;
      end
      drain(400, "R2 hit and bypass");
    end

    // hits interleaved with bypasses over four PEs
    for (int k = 0; k < 16; k++)
      send_modelled(src, new_token(src, 0, 8'h44, 10'(k), 0, 1, ROW, c, k % 4));
    drain(200, "R2 second stores");
    for (int k = 0; k < 16; k++) begin
      send_modelled(src, new_token(src, 0, 8'h44, 10'(k), 1, 1, ROW, c, k % 4));
      send_modelled(src, new_token(src, 0, 8'h45, 10'(k), 0, 0, ROW, c, k % 4));
    end
    drain(400, "R2 interleaved");
    chain_from_models();
    reg_read_check(A_ENTRIES, "ENTRIES");

    eject_hold();
    eject_backpressure();
    eject_room();
    eject_rates();
  endtask

  // EJECT FIFOS
  // Every port holds one word, then more until its FIFO is full and one token waits behind, while its ready is
  // low.
  // The hold check of the eject monitor runs every cycle. Then ready toggles every cycle.
  task automatic eject_hold();
    for (int i = 0; i < pe_count; i++)
      ej_ready_pct[i] = 0;
    cycles(4);
    for (int words = 1; words <= EJECT_ENTRIES + 1; words++) begin
      for (int i = 0; i < pe_count; i++)
        send_modelled(i, new_token(i, 0, 8'hB0 + 8'(words), 10'(i), i % 2, 0, ROW, 3'(i / 4), 2'(i % 4)));
      cycles(40);
      for (int i = 0; i < pe_count; i++)
        check(ej_valid[i], $sformatf("eject %0d: no word shown with %0d sent and ready low", i, words));
    end
    for (int i = 0; i < pe_count; i++)
      ej_ready_pct[i] = 100;
    drain(400, "eject ports held");

    for (int i = 0; i < pe_count; i++)
      ej_toggle[i] = 1;
    for (int k = 0; k < 6; k++)
      for (int i = 0; i < pe_count; i++)
        send_modelled(i, new_token(i, 0, 8'hB8, 10'(k), k % 2, 0, ROW, 3'(i / 4), 2'(i % 4)));
    drain(400, "eject ready toggling");
    for (int i = 0; i < pe_count; i++)
      ej_toggle[i] = 0;
  endtask

  // With ready high, one PE alone takes a word every cycle, and so do two PEs taking turns. Checked for every PE
  // and each neighbouring pair, in all partitions at once.
  task automatic eject_rates();
    for (int k = 0; k < 4; k++)
      for (int pair = 0; pair < 2; pair++) begin
        int count;
        count = pair ? 24 : 16;
        record_words = 1;
        for (int i = 0; i < pe_count; i++)
          word_cycle[i].delete();
        for (int p = 0; p < 8; p++)
          for (int n = 0; n < count; n++) begin
            int src;
            int pe;
            src = p * 4 + (k + 2) % 4;
            pe = (pair && n % 2) ? (k + 1) % 4 : k;
            send_modelled(src, new_token(src, 0, 8'hB9, 10'(n), 0, 0, ROW, 3'(p), 2'(pe)));
          end
        drain(400, $sformatf("eject rate, PE %0d%s", k, pair ? " and the next" : " alone"));
        record_words = 0;
        for (int p = 0; p < 8; p++) begin
          longint first;
          longint last;
          int seen;
          int a;
          int b;
          a = p * 4 + k;
          b = p * 4 + (k + 1) % 4;
          seen = word_cycle[a].size() + (pair ? word_cycle[b].size() : 0);
          if (seen != count) begin
            fail($sformatf("eject rate: partition %0d PE %0d took %0d of %0d words", p, k, seen, count));
            continue;
          end
          first = word_cycle[a][0];
          last = word_cycle[a][word_cycle[a].size() - 1];
          if (pair) begin
            if (word_cycle[b][0] < first)
              first = word_cycle[b][0];
            if (word_cycle[b][word_cycle[b].size() - 1] > last)
              last = word_cycle[b][word_cycle[b].size() - 1];
          end
          check(last - first == count - 1,
                $sformatf("eject rate: partition %0d, %0d words for PE %0d%s over %0d cycles, expected %0d", p, count,
                          k, pair ? " and the next" : " alone", last - first + 1, count));
        end
      end
  endtask

  // ONE PE HOLDING ITS READY LOW
  // Pairs for one PE arrive from an inject port of its partition and from the north link while the PE holds
  // ej_ready low. Its FIFO fills, then the matching queue, the router and both sources back up. Once released,
  // the FIFO's words leave on consecutive cycles and every word follows in order.
  task automatic eject_backpressure();
    int c;
    int port;
    int src;
    int lane_src;
    int count;
    int accepted;
    c = 6;
    port = c * 4;
    src = c * 4 + 1;
    lane_src = 32 + c;
    count = 40;
    for (int k = 0; k < count; k++)
      send_modelled(src, new_token(src, 0, 8'h6C, 10'(k), 0, 1, ROW, c, 0));
    drain(200, "held port stores");
    ej_ready_pct[port] = 0;
    cycles(4);
    for (int k = 0; k < count; k++) begin
      if (k % 2)
        send_modelled(lane_src, new_token(lane_src, 0, 8'h6C, 10'(k), 1, 1, ROW, c, 0));
      else
        send_modelled(src, new_token(src, 0, 8'h6C, 10'(k), 1, 1, ROW, c, 0));
    end
    cycles(150);
    accepted = count - inj_queue[src].size() - link_queue[0][c].size();
    check(ej_valid[port] && ej_expect[port].size() == count,
          $sformatf("held port: %0d of %0d words left, eject valid %0d", ej_expect[port].size(), count, ej_valid[port]));
    check(!inj_ready[src], "held port: inject port still ready with the matching queue full");
    check(link_credits[0][c] == 0, $sformatf("held port: north link in %0d still holds %0d credits", c,
                                            link_credits[0][c]));
    // eject FIFO, matching queue, inject FIFO and north input buffer full
    check(accepted == 3 * DEPTH + EJECT_ENTRIES, $sformatf("held port: the row took %0d tokens, expected %0d", accepted,
                                                          3 * DEPTH + EJECT_ENTRIES));
    record_words = 1;
    word_cycle[port].delete();
    ej_ready_pct[port] = 100;
    drain(400, "held port released");
    record_words = 0;
    if (word_cycle[port].size() >= EJECT_ENTRIES)
      check(word_cycle[port][EJECT_ENTRIES - 1] - word_cycle[port][0] == EJECT_ENTRIES - 1,
            $sformatf("held port: the first %0d words after the release took %0d cycles", EJECT_ENTRIES,
                      word_cycle[port][EJECT_ENTRIES - 1] - word_cycle[port][0] + 1));
    else
      fail($sformatf("held port: %0d words after the release", word_cycle[port].size()));
    chain_from_models();
    reg_read_check(A_ENTRIES, "ENTRIES");
  endtask

  // ROOM COUNTED BY PE
  // PE k holds three words with its ready low, and tokens for PEs k + 1, k + 2, k and k + 1 follow back to back.
  // The token for k still fits beside the two words for other PEs ahead of it in M1 and M2, so none waits.
  task automatic eject_room();
    for (int k = 0; k < 4; k++) begin
      int y;
      int z;
      y = (k + 1) % 4;
      z = (k + 2) % 4;
      for (int p = 0; p < 8; p++)
        ej_ready_pct[p * 4 + k] = 0;
      for (int p = 0; p < 8; p++)
        for (int n = 0; n < EJECT_ENTRIES - 1; n++)
          send_modelled(p * 4 + z, new_token(p * 4 + z, 0, 8'hBC, 10'(n), 0, 0, ROW, 3'(p), 2'(k)));
      cycles(30);
      record_words = 1;
      for (int i = 0; i < pe_count; i++)
        word_cycle[i].delete();
      for (int p = 0; p < 8; p++) begin
        send_modelled(p * 4 + z, new_token(p * 4 + z, 0, 8'hBD, 10'd0, 0, 0, ROW, 3'(p), 2'(y)));
        send_modelled(p * 4 + z, new_token(p * 4 + z, 0, 8'hBD, 10'd1, 0, 0, ROW, 3'(p), 2'(z)));
        send_modelled(p * 4 + z, new_token(p * 4 + z, 0, 8'hBD, 10'd2, 0, 0, ROW, 3'(p), 2'(k)));
        send_modelled(p * 4 + z, new_token(p * 4 + z, 0, 8'hBD, 10'd3, 0, 0, ROW, 3'(p), 2'(y)));
      end
      cycles(30);
      record_words = 0;
      for (int p = 0; p < 8; p++) begin
        check(ej_expect[p * 4 + k].size() == EJECT_ENTRIES, $sformatf("eject room: partition %0d PE %0d holds %0d words",
                                                                      p, k, ej_expect[p * 4 + k].size()));
        if (word_cycle[p * 4 + y].size() == 2)
          check(word_cycle[p * 4 + y][1] - word_cycle[p * 4 + y][0] == 3,
                $sformatf("eject room: partition %0d, PE %0d held, words for PE %0d %0d cycles apart, expected 3", p, k,
                          y, word_cycle[p * 4 + y][1] - word_cycle[p * 4 + y][0]));
        else
          fail($sformatf("eject room: partition %0d, PE %0d held, PE %0d took %0d words", p, k, y,
                         word_cycle[p * 4 + y].size()));
      end
      for (int p = 0; p < 8; p++)
        ej_ready_pct[p * 4 + k] = 100;
      drain(200, $sformatf("eject room, PE %0d held", k));
    end
  endtask

  // R1: contexts of equal class from two rows at one instruction never pair
  task automatic run_rows();
    logic [31:0] id;
    logic [7:0] own;
    logic [7:0] other;
    bit done;
    int c;
    start_row();
    wait_ready();
    clear_traffic_plan();
    for (int split = 0; split < 4; split++) begin
      chain_from_models();
      reg_write(A_SPLIT, split);
      reg_read_check(A_SPLIT, "SPLIT");
      cycles(30);
      reg_access(0, A_ALLOC, '0, id, done);
      check(done && id == regs.alloc() && id[7:5] == ROW, $sformatf("ALLOC returned %08h, expected an ID of row %0d",
                                                                   id, ROW));
      own = id[7:0];
      other = {ROW - 3'd1, own[4:0]};
      c = split * 2 + 1;
      for (int order = 0; order < 2; order++) begin
        flit_t own_left;
        flit_t other_right;
        logic [9:0] instr;
        instr = 10'(5 + order * 2);
        own_left = new_token(c * 4, 0, own, instr, 0, 1, ROW, c, 1);
        other_right = new_token(32 + c, 0, other, instr, 1, 1, ROW, c, 1);
        if (order == 0) begin
          send_modelled(c * 4, own_left);
          drain(100, "R1 own left");
          send_modelled(32 + c, other_right);
        end else begin
          send_modelled(32 + c, other_right);
          drain(100, "R1 other right");
          send_modelled(c * 4, own_left);
        end
        drain(100, "R1 both waiting");
        chain_from_models();
        check(chain_entries == 2 * (order + 1), "R1: model does not hold both operands");
        reg_read_check(A_ENTRIES, "ENTRIES");
      end
      for (int order = 0; order < 2; order++) begin
        logic [9:0] instr;
        instr = 10'(5 + order * 2);
        send_modelled(32 + c, new_token(32 + c, 0, other, instr, 0, 1, ROW, c, 1));
        drain(100, "R1 other pair");
        send_modelled(c * 4 + 2, new_token(c * 4 + 2, 0, own, instr, 1, 1, ROW, c, 1));
        drain(100, "R1 own pair");
      end
      chain_from_models();
      reg_read_check(A_ENTRIES, "ENTRIES");
      reg_write(A_FREE, {24'd0, own});
      reg_read_check(A_LIVE, "LIVE");
    end
    alloc_sweep();
  endtask

  // ALLOCATION ORDER
  // With every quota at 3, split s gives 3 * 2**s contexts, from index 0 up. Index 3 * 2**s and above is
  // never the lowest free index of an open class, so indices 24 to 31 are never issued.
  task automatic alloc_sweep();
    for (int split = 3; split >= 0; split--) begin
      int total;
      int picks[4];
      total = 3 << split;
      chain_from_models();
      reg_write(A_SPLIT, split);
      reg_write(A_QUOTA, 32'hFFFF);
      reg_write(A_CLASS_MASK, 32'hFF);
      reg_write(A_LIMIT, split == 3 ? 32'd40 : 32'd32);
      for (int k = 0; k <= total; k++)
        reg_read_check(A_ALLOC, "ALLOC");
      reg_read_check(A_LIVE, "LIVE");

      // free from both ends and the middle, then allocate again in index order
      picks = '{total - 1, 0, total / 2 + 1, 1};
      foreach (picks[k])
        reg_write(A_FREE, {24'd0, ROW, 5'(picks[k])});
      reg_read_check(A_LIVE, "LIVE");
      for (int k = 0; k < 5; k++)
        reg_read_check(A_ALLOC, "ALLOC");

      // odd classes only, quota 1, 2 or 3 by class, under a limit
      if (split > 0) begin
        for (int k = 0; k < 32; k++)
          if (regs.live[k])
            reg_write(A_FREE, {24'd0, ROW, 5'(k)});
        reg_write(A_CLASS_MASK, 32'hAA);
        reg_write(A_QUOTA, 32'hB6DB);
        reg_write(A_LIMIT, split == 3 ? 32'd7 : 32'd32);
        for (int k = 0; k < 9; k++)
          reg_read_check(A_ALLOC, "ALLOC");
        reg_read_check(A_LIVE, "LIVE");
      end
      for (int k = 0; k < 32; k++)
        if (regs.live[k])
          reg_write(A_FREE, {24'd0, ROW, 5'(k)});
    end
    reg_read_check(A_LIVE, "LIVE");
    reg_read_check(A_STATUS, "STATUS");
  endtask

  // R7 and out of range for each split; the allocator under each split
  task automatic run_split();
    flit_t waiting;
    int c;
    start_row();
    wait_ready();
    clear_traffic_plan();

    // refused with an operand waiting, then with a live context
    c = 6;
    waiting = new_token(c * 4, 0, 8'h07, 10'h003, 0, 1, ROW, c, 0);
    send_modelled(c * 4, waiting);
    drain(100, "R7 store");
    cycles(20);
    chain_from_models();
    reg_read_check(A_ENTRIES, "ENTRIES");
    reg_write(A_SPLIT, 1);
    reg_read_check(A_SPLIT, "SPLIT");
    reg_read_check(A_STATUS, "STATUS");
    check(regs.status[0], "model did not refuse the split write");
    reg_write(A_STATUS, 1);
    reg_read_check(A_STATUS, "STATUS");
    send_modelled(c * 4, new_token(c * 4, 0, 8'h07, 10'h003, 1, 1, ROW, c, 0));
    drain(100, "R7 partner");
    cycles(20);
    chain_from_models();
    reg_read_check(A_ENTRIES, "ENTRIES");
    reg_read_check(A_ALLOC, "ALLOC");
    reg_write(A_SPLIT, 2);
    reg_read_check(A_SPLIT, "SPLIT");
    reg_read_check(A_STATUS, "STATUS");
    reg_write(A_STATUS, 7);
    reg_write(A_FREE, {24'd0, ROW, 5'd0});
    reg_read_check(A_LIVE, "LIVE");

    for (int split = 0; split < 4; split++) begin
      int limit_instr;
      chain_from_models();
      reg_write(A_SPLIT, split);
      reg_read_check(A_SPLIT, "SPLIT");
      reg_read_check(A_STATUS, "STATUS");
      cycles(30);
      limit_instr = 1 << (7 - split);
      for (int p = 0; p < 8; p++) begin
        int src;
        src = p * 4 + split;
        // last instruction in range waits and pairs; first out of range and the largest are refused
        send_modelled(src, new_token(src, 0, 8'hA0 + 8'(p), 10'(limit_instr - 1), 1, 1, ROW, p, p % 4));
        send_modelled(src, new_token(src, 0, 8'hA0 + 8'(p), 10'(limit_instr), 0, 1, ROW, p, p % 4));
        send_modelled(src, new_token(src, 0, 8'hA0 + 8'(p), 10'h3FF, 1, 1, ROW, p, p % 4));
        send_modelled(src, new_token(src, 0, 8'hA0 + 8'(p), 10'(limit_instr - 1), 0, 1, ROW, p, p % 4));
        // two contexts of another class at one instruction use other sets: no room only within a class
        send_modelled(src, new_token(src, 0, 8'h10, 10'h002, 0, 1, ROW, p, 1));
        send_modelled(src, new_token(src, 0, 8'h30, 10'h002, 0, 1, ROW, p, 1));
        send_modelled(src, new_token(src, 0, 8'h11, 10'h002, 0, 1, ROW, p, 1));
        send_modelled(src, new_token(src, 0, 8'h50, 10'h002, 1, 1, ROW, p, 1));
      end
      drain(300, $sformatf("split %0d ranges", split));
      cycles(20);
      chain_from_models();
      reg_read_check(A_ENTRIES, "ENTRIES");
      reg_read_check(A_NOROOM, "NOROOM");
      for (int p = 0; p < 8; p++) begin
        int src;
        src = p * 4 + split;
        send_modelled(src, new_token(src, 0, 8'h10, 10'h002, 1, 1, ROW, p, 1));
        send_modelled(src, new_token(src, 0, 8'h30, 10'h002, 1, 1, ROW, p, 1));
        send_modelled(src, new_token(src, 0, 8'h11, 10'h002, 1, 1, ROW, p, 1));
      end
      drain(300, $sformatf("split %0d close", split));
      cycles(20);
      chain_from_models();
      reg_read_check(A_ENTRIES, "ENTRIES");

      // allocate until refused, under a mask, quota and limit of this split's classes
      reg_write(A_CLASS_MASK, split == 0 ? 32'hFE : 32'hFD);
      reg_write(A_QUOTA, 32'h0000_000D);
      reg_write(A_LIMIT, split + 2);
      for (int k = 0; k < 4; k++)
        reg_read_check(A_ALLOC, "ALLOC");
      reg_read_check(A_LIVE, "LIVE");
      reg_write(A_LIMIT, 9);
      reg_write(A_QUOTA, 32'hFFFF);
      reg_write(A_CLASS_MASK, 32'hFF);
      for (int k = 0; k < 10; k++)
        reg_read_check(A_ALLOC, "ALLOC");
      reg_read_check(A_LIVE, "LIVE");
      // refused while live, then every context freed, once more and from another row
      reg_write(A_SPLIT, (split + 1) % 4);
      reg_read_check(A_STATUS, "STATUS");
      for (int k = 0; k < 32; k++)
        if (regs.live[k])
          reg_write(A_FREE, {24'd0, ROW, 5'(k)});
      reg_write(A_FREE, {24'd0, ROW, 5'd3});
      reg_read_check(A_STATUS, "STATUS");
      reg_write(A_STATUS, 7);
      reg_write(A_FREE, {24'd0, ROW + 3'd1, 5'd0});
      reg_read_check(A_STATUS, "STATUS");
      reg_write(A_STATUS, 7);
      reg_read_check(A_LIVE, "LIVE");
    end
  endtask

  // errors: side clash, both ways held, counters; R8 host tokens; tkeep errors
  task automatic run_errors();
    int src;
    int c;
    start_row();
    wait_ready();
    clear_traffic_plan();
    c = 3;
    src = 13;
    // clash on each side, no room with both ways held
    for (int side = 0; side < 2; side++) begin
      send_modelled(src, new_token(src, 0, 8'h21, 10'h009, side, 1, ROW, c, 2));
      send_modelled(src, new_token(src, 0, 8'h21, 10'h009, side, 1, ROW, c, 2));
    end
    send_modelled(src, new_token(src, 0, 8'h31, 10'h00C, 0, 1, ROW, c, 0));
    send_modelled(src, new_token(src, 0, 8'h32, 10'h00C, 1, 1, ROW, c, 0));
    send_modelled(src, new_token(src, 0, 8'h33, 10'h00C, 0, 1, ROW, c, 0));
    send_modelled(src, new_token(src, 0, 8'h33, 10'h00C, 1, 1, ROW, c, 0));
    // a clash leaves the set empty: the next operand waits again
    send_modelled(src, new_token(src, 0, 8'h21, 10'h009, 1, 1, ROW, c, 2));
    drain(200, "errors");
    cycles(20);
    chain_from_models();
    reg_read_check(A_ENTRIES, "ENTRIES");
    reg_read_check(A_NOROOM, "NOROOM");
    reg_read_check(A_CLASH, "CLASH");
    send_modelled(src, new_token(src, 0, 8'h31, 10'h00C, 1, 1, ROW, c, 0));
    send_modelled(src, new_token(src, 0, 8'h32, 10'h00C, 0, 1, ROW, c, 0));
    send_modelled(src, new_token(src, 0, 8'h21, 10'h009, 0, 1, ROW, c, 2));
    drain(200, "errors closed");
    cycles(20);
    chain_from_models();
    reg_read_check(A_ENTRIES, "ENTRIES");

    // R8: a single host token, then odd numbers, from far and near partitions
    for (int count = 1; count <= 7; count += 2) begin
      int beats_start;
      int single_start;
      beats_start = host_beats;
      single_start = host_single_beats;
      for (int k = 0; k < count; k++)
        send_modelled(k % 2 ? 2 : 31, new_token(k % 2 ? 2 : 31, 1, 8'h77, 10'(k), 0, 1, ROW, 3'd7, 0));
      drain(300, $sformatf("R8 %0d host tokens", count));
      check(host_last_tlast, $sformatf("R8: last beat of %0d host tokens without tlast", count));
      if (count == 1)
        check(host_beats == beats_start + 1 && host_single_beats == single_start + 1,
              "R8: a single host token did not leave alone in one beat");
    end
    // a burst held back by tready: tokens wait behind the beats, so tlast is low until the last one
    begin
      int open_start;
      open_start = host_open_beats;
      m_ready_pct = 0;
      for (int k = 0; k < 14; k++)
        send_modelled(5, new_token(5, 1, 8'h79, 10'(k), 0, 1, ROW, 3'd1, 0));
      cycles(150);
      m_ready_pct = 100;
      drain(300, "R8 held burst");
      check(host_open_beats > open_start, "R8: no beat of a held burst of 14 host tokens had tlast low");
      check(host_last_tlast, "R8: last beat of a held burst without tlast");
    end
    m_ready_pct = 40;
    for (int k = 0; k < 9; k++)
      send_modelled(k * 3, new_token(k * 3, 1, 8'h78, 10'(k), 1, 0, 3'(k % 8), 3'(k % 8), 1));
    drain(300, "R8 host tokens with tready random");
    check(host_last_tlast, "R8: last beat without tlast");
    m_ready_pct = 100;

    // lanes with some tkeep bits clear are dropped and flagged
    begin
      beat_t beat;
      flit_t good;
      flit_t bad;
      good = new_token(SRC_AXIS, 0, 8'h61, 10'h001, 0, 0, ROW, 3'd2, 1);
      bad = new_token(SRC_AXIS, 0, 8'h61, 10'h002, 0, 0, ROW, 3'd2, 1);
      expect_word(2 * 4 + 1, one_operand_word(good, KIND_SINGLE), 0, 0);
      beat.data = {bad, good};
      beat.keep = 16'h7FFF;
      beat.last = 1;
      axis_queue.push_back(beat);
      drain(200, "tkeep lane 1");
      regs.status[2] = 1;
      reg_read_check(A_STATUS, "STATUS");
      reg_write(A_STATUS, 4);
      reg_read_check(A_STATUS, "STATUS");
      good = new_token(SRC_AXIS, 0, 8'h62, 10'h003, 0, 0, ROW, 3'd2, 1);
      bad = new_token(SRC_AXIS, 0, 8'h62, 10'h004, 0, 0, ROW, 3'd2, 1);
      expect_word(2 * 4 + 1, one_operand_word(good, KIND_SINGLE), 0, 0);
      beat.data = {good, bad};
      beat.keep = 16'hFF01;
      axis_queue.push_back(beat);
      drain(200, "tkeep lane 0");
      regs.status[2] = 1;
      reg_read_check(A_STATUS, "STATUS");
      reg_write(A_STATUS, 4);
      beat.data = {bad, good};
      beat.keep = 16'h0000;
      axis_queue.push_back(beat);
      drain(200, "tkeep empty beat");
      reg_read_check(A_STATUS, "STATUS");
      beat.keep = 16'h7FFE;
      axis_queue.push_back(beat);
      drain(200, "tkeep both lanes partial");
      regs.status[2] = 1;
      reg_read_check(A_STATUS, "STATUS");
      reg_write(A_STATUS, 4);
    end

    // read-only and unlisted addresses
    reg_read_check(A_ALLOC, "ALLOC");
    reg_write(A_LIVE, 32'hFFFF_FFFF);
    reg_write(A_ALLOC, 32'hFFFF_FFFF);
    reg_write(A_ENTRIES, 32'hFFFF_FFFF);
    reg_write(A_ID, 32'hFFFF_FFFF);
    reg_write(10'h00D, 32'hFFFF_FFFF);
    reg_write(10'h3FF, 32'hFFFF_FFFF);
    reg_read_check(A_LIVE, "LIVE");
    reg_read_check(A_ID, "ID");
    reg_read_check(10'h00D, "unlisted 00D");
    reg_read_check(10'h3FF, "unlisted 3FF");
    reg_read_check(10'h200, "unlisted 200");
    reg_read_check(A_STATUS, "STATUS");
    chain_from_models();
    reg_read_check(A_NOROOM, "NOROOM");
    reg_read_check(A_CLASH, "CLASH");

    address_aliases();
    counter_burst();
  endtask

  // ADDRESSES ABOVE THE MAP
  // Each address bit above the map on its own, over registers that hold values other than 0
  task automatic address_aliases();
    logic [31:0] id;
    bit done;
    reg_access(0, A_ALLOC, '0, id, done);
    check(done && id == regs.alloc(), $sformatf("ALLOC returned %08h", id));
    for (int k = 4; k < 10; k++) begin
      logic [9:0] high;
      high = 10'(1 << k);
      reg_read_check(high | A_ID, $sformatf("unlisted %03h", high | A_ID));
      reg_read_check(high | A_LIMIT, $sformatf("unlisted %03h", high | A_LIMIT));
      reg_read_check(high | A_CLASS_MASK, $sformatf("unlisted %03h", high | A_CLASS_MASK));
      reg_read_check(high | A_ALLOC, $sformatf("unlisted %03h", high | A_ALLOC));
      reg_read_check(high | A_LIVE, $sformatf("unlisted %03h", high | A_LIVE));
      reg_write(high | A_SPLIT, 32'h3);
      reg_write(high | A_LIMIT, 32'h5);
      reg_write(high | A_FREE, id);
      reg_read_check(A_SPLIT, "SPLIT");
      reg_read_check(A_LIMIT, "LIMIT");
      reg_read_check(A_LIVE, "LIVE");
      reg_read_check(A_STATUS, "STATUS");
    end
    reg_write(A_FREE, id);
    reg_read_check(A_LIVE, "LIVE");
  endtask

  // NOROOM AND CLASH COUNTS
  // Partition 7 ends with 600 NOROOM events and every other one with 1,024, so every stage of the status
  // chain ends with bit 9 of its sum set. CLASH ends at 75 per partition, 600 over the row. Out-of-range
  // lookups rotate over the PEs, and each inject port clashes in sets of its own PE.
  task automatic counter_burst();
    int noroom_left[32];
    int clash_left[32];
    bit busy;
    for (int p = 0; p < 8; p++) begin
      int more_noroom;
      int more_clash;
      more_noroom = (p == 7 ? 600 : 1024) - match_model[p].noroom;
      more_clash = 75 - match_model[p].clash;
      for (int k = 0; k < 4; k++) begin
        noroom_left[p * 4 + k] = more_noroom / 4 + int'(k < more_noroom % 4);
        clash_left[p * 4 + k] = more_clash / 4 + int'(k < more_clash % 4);
      end
    end
    do begin
      busy = 0;
      for (int src = 0; src < pe_count; src++) begin
        if (noroom_left[src] + clash_left[src] > 0)
          busy = 1;
        if (inj_queue[src].size() < 3) begin
          if (clash_left[src] > 0 && (noroom_left[src] == 0 || rng.chance(20))) begin
            logic [9:0] instr;
            bit side;
            instr = 10'(clash_left[src] % 64);
            side = rng.below(2);
            send_modelled(src, new_token(src, 0, 8'hC0 + 8'(src), instr, side, 1, ROW, 3'(src / 4), 2'(src % 4)));
            send_modelled(src, new_token(src, 0, 8'hC0 + 8'(src), instr, side, 1, ROW, 3'(src / 4), 2'(src % 4)));
            clash_left[src]--;
          end else if (noroom_left[src] > 0) begin
            send_modelled(src, new_token(src, 0, 8'(rng.next()), 10'(128 + rng.below(896)), rng.below(2), 1, ROW,
                                         3'(src / 4), 2'((src + noroom_left[src]) % 4)));
            noroom_left[src]--;
          end
        end
      end
      cycles(1);
    end while (busy);
    drain(3000, "NOROOM and CLASH burst");
    cycles(20);
    chain_from_models();
    reg_read_check(A_ENTRIES, "ENTRIES");
    reg_read_check(A_NOROOM, "NOROOM");
    reg_read_check(A_CLASH, "CLASH");
  endtask

  // CORE RESET ALONE (R4, R5, R6)
  // core reset trials: clk cycles from the request to the reset, and reset length (the short ones end
  // before the register front end has seen the reset through its synchronizer)
  int reset_delays[12] = '{1, 12, 24, 30, 34, 37, 40, 24, 28, 31, 34, 37};
  int reset_lengths[12] = '{20, 20, 20, 20, 20, 20, 20, 5, 5, 5, 5, 5};
  logic [9:0] counter_reads[3] = '{A_NOROOM, A_CLASH, A_ENTRIES};

  task automatic run_core_reset();
    logic [31:0] data;
    bit done;
    int skip[$];
    start_row();
    wait_ready();
    skip = {};
    plan_random_traffic(-1, skip);
    generate_on = 1;
    reg_read_check(A_ALLOC, "ALLOC");
    reg_read_check(A_ALLOC, "ALLOC");
    cycles(100);

    // ALLOC pending when the core reset comes, before the core acts, between action and acknowledge, and
    // after the access: held until the core is back and served once on its reset state. An acknowledge that
    // rises within three reg_clk cycles of the reset may still carry the answer from before it.
    foreach (reset_delays[trial]) begin
      logic [31:0] before_value;
      logic [31:0] after_value;
      realtime reset_time;
      realtime release_time;
      before_value = regs.alloc_index() < 0 ? 32'h8000_0000 : {24'd0, ROW, 5'(regs.alloc_index())};
      after_value = {24'd0, ROW, 5'd0};
      fork
        begin
          reg_access(0, A_ALLOC, '0, data, done);
        end
        begin
          @(posedge reg_req);
          cycles(reset_delays[trial]);
          #0.3;
          rst_n = 0;
          reset_time = $realtime;
          generate_on = 0;
          flush_core_side();
          queue_start_probes();
          cycles(reset_lengths[trial]);
          #0.17;
          rst_n = 1;
          release_time = $realtime;
        end
      join
      check(done, "ALLOC pending at core reset not completed");
      if (ack_rise_time < reset_time) begin
        check(data == before_value, $sformatf("ALLOC finished before core reset returned %08h, expected %08h", data,
                                              before_value));
      end else if (ack_rise_time < reset_time + 15.0 && data == before_value) begin
        $display("ALLOC answered from before the core reset, %0.1f ns after it", ack_rise_time - reset_time);
      end else begin
        check(ack_rise_time > release_time,
              $sformatf("ALLOC acknowledged %0.1f ns after the core reset, while held", ack_rise_time - reset_time));
        check(data == regs.alloc(), $sformatf("ALLOC across core reset (delay %0d) returned %08h, expected %08h",
                                              reset_delays[trial], data, after_value));
      end
      $display("core reset of %0d cycles %0d cycles after the request: ALLOC %08h, acknowledge %0.1f ns after it",
               reset_lengths[trial], reset_delays[trial], data, ack_rise_time - reset_time);
      reg_read_check(A_LIVE, "LIVE");
      reg_read_check(A_LIMIT, "LIMIT");
      reg_read_check(A_ALLOC, "ALLOC");
    end
    wait_ready();

    // second core reset: ID answered during it; every port used in the first cycle after it
    plan_random_traffic(-1, skip);
    generate_on = 1;
    cycles(150);

    // every eject FIFO full when the reset comes: its words must not outlive the reset
    generate_on = 0;
    axis_flush_half();
    drain(3000, "traffic before the second core reset");
    for (int i = 0; i < pe_count; i++)
      ej_ready_pct[i] = 0;
    for (int k = 0; k < EJECT_ENTRIES; k++)
      for (int i = 0; i < pe_count; i++)
        send_modelled(i, new_token(i, 0, 8'hBA, 10'(k), 0, 0, ROW, 3'(i / 4), 2'(i % 4)));
    cycles(60);
    check(ej_valid == '1, $sformatf("eject valid %08h with %0d words held on every port", ej_valid, EJECT_ENTRIES));

    // This reset is taken in test mode (scan_en low), where the raw reset also clears the synchronized resets
    // directly. Release still takes the two synchronizer stages, so every timing check after it stays as it is.
    test_mode = 1;
    #0.4;
    rst_n = 0;
    generate_on = 0;
    flush_core_side();
    cycles(12);
    reg_access(0, A_ID, '0, data, done);
    check(done && data == {ID_CODE, ID_VERSION, 4'd0, ROW, 1'b1}, $sformatf("ID during core reset %08h", data));

    // R5: a token at every inject port, for every column, waiting before the reset ends
    for (int i = 0; i < pe_count; i++) begin
      flit_t token;
      logic [2:0] col;
      col = (i % 4 == 0) ? 3'd7 : 3'(i / 4 + i % 4);
      token = new_token(i, 0, 8'(i), 10'(i), 0, 0, ROW, col, i % 4);
      send_modelled(i, token);
      token = new_token(i, 0, 8'(i), 10'(i + 64), 0, 1, (i % 2) ? ROW - 3'd1 : ROW + 3'd1, col, i % 4);
      send_modelled(i, token);
    end
    for (int l = 0; l < lane_count; l++) begin
      send_modelled(32 + l, new_token(32 + l, 0, 8'h90, 10'(l), 1, 0, ROW, l, 0));
      send_modelled(40 + l, new_token(40 + l, 0, 8'h91, 10'(l), 1, 0, ROW, l, 3));
    end
    send_modelled(SRC_AXIS, new_token(SRC_AXIS, 0, 8'h92, 10'h1, 0, 0, ROW, 3'd7, 2));
    send_modelled(SRC_AXIS, new_token(SRC_AXIS, 0, 8'h92, 10'h2, 0, 0, ROW - 3'd1, 3'd0, 2));
    // host tokens waiting too, so m_axis is used at once
    send_modelled(0, new_token(0, 1, 8'h93, 10'h5, 0, 0, ROW, 0, 0));
    fork
      begin
        // register access raised in the first reg_clk cycle after the core leaves reset
        @(posedge rst_n);
        reg_access(0, A_LIMIT, '0, data, done);
        check(done && data == 32, $sformatf("LIMIT read at core release %08h", data));
      end
      begin
        cycles(20);
        #0.23;
        rst_n = 1;
        for (int i = 0; i < pe_count; i++)
          ej_ready_pct[i] = 100;
      end
    join
    drain(800, "first cycle after core reset");
    // tokens passing the partitions are not held up by the store clear
    check(first_link_flit > CREDIT_START && first_link_flit < 100,
          $sformatf("first link flit %0d cycles after the core reset", first_link_flit));
    check_credits_home("after core reset");
    reg_read_check(A_ID, "ID");
    test_mode = 0;

    // counters read at the release, with reg_clk about as fast as clk
    // The read is raised during the reset and executed a few cycles after the release, while a reset value left in
    // the status chain would still be on its way west. It is served on the reset state of the core, so it reads 0.
    reg_half_ns = (period_ns + 0.05) / 2.0;
    foreach (counter_reads[k]) begin
      longint released;
      @(posedge clk);
      #0.3;
      rst_n = 0;
      flush_core_side();
      cycles(4);
      fork
        begin
          reg_access(0, counter_reads[k], '0, data, done);
          check(done && data == 0, $sformatf("register %03h read %08h right after a core reset", counter_reads[k],
                                             data));
        end
        begin
          cycles(8);
          #0.17;
          rst_n = 1;
          released = cyc;
        end
      join
      $display("register %03h read at the core release: acknowledged %0d cycles after it", counter_reads[k],
               ack_rise_cycle - released);
    end
    reg_half_ns = 2.5;
    wait_ready();
    axis_ready_at_reset();
  endtask

  // S_AXIS READY AT A CORE RESET
  // The master here is not on the mesh reset and keeps a one-lane beat offered from the edge before rst_n falls,
  // at a different point of the clk cycle each time. s_axis_tready must fall with rst_n, before the next edge, as
  // every inj_ready does, and stay low through the reset. The beat is not taken at any edge of the reset and is
  // taken once after the release.
  real axis_reset_phases[8] = '{0.08, 0.19, 0.31, 0.42, 0.53, 0.65, 0.76, 0.88};

  task automatic axis_ready_at_reset();
    axis_master_apart = 1;
    foreach (axis_reset_phases[k]) begin
      flit_t token;
      beat_t beat;
      string step;
      step = $sformatf("core reset %0.2f ns after a clk edge", axis_reset_phases[k]);
      token = new_token(SRC_AXIS, 0, 8'hA8, 10'(k), 0, 0, ROW - 3'd1, 3'd0, 0);
      beat.data = {64'd0, token};
      beat.keep = 16'h00FF;
      beat.last = 1'b1;
      @(posedge clk);
      #0.2;
      check(s_axis_tready && !s_axis_tvalid && axis_queue.size() == 0, $sformatf("%s: s_axis not idle and ready",
                                                                                 step));
      axis_queue.push_back(beat);

      // offered from the next edge, reset within the cycle
      @(posedge clk);
      #(axis_reset_phases[k]);
      check(s_axis_tvalid && s_axis_tready, $sformatf("%s: beat not offered to a ready s_axis", step));
      rst_n = 0;
      #0.02;
      check(!s_axis_tready, $sformatf("%s: s_axis_tready still high after rst_n fell", step));
      check(inj_ready == '0, $sformatf("%s: inj_ready %08h after rst_n fell", step, inj_ready));
      flush_core_side();
      axis_queue.push_back(beat);
      expect_passing(token);
      repeat (8) begin
        @(posedge clk);
        check(!s_axis_tready, $sformatf("%s: s_axis_tready high at an edge of the reset", step));
        check(inj_ready == '0, $sformatf("%s: inj_ready %08h at an edge of the reset", step, inj_ready));
      end
      check(axis_queue.size() == 1 && s_axis_tvalid, $sformatf("%s: beat no longer offered", step));
      #0.17;
      rst_n = 1;
      drain(300, step);
    end
    axis_master_apart = 0;
    wait_ready();
    check_credits_home("s_axis beats held through core resets");
  endtask

  // FAN-OUT
  // Each SINGLE word of a tree makes its PE inject two bypass tokens for itself one level down, to 32 leaves.
  // The PE keeps ready high and queues what its inject port has not taken. A tree outgrows what the row holds
  // on a PE's loop, and a PE whose ready waited for its own injections would stop the row.
  task automatic fanout_step(int port, word_t w);
    int level;
    level = int'(w[E_INSTR_HI:E_INSTR_LO]);
    if (level >= FANOUT_LEVELS) begin
      fanout_leaves[port]++;
      fanout_last = cyc;
      return;
    end
    repeat (2)
      send_modelled(port, new_token(port, 0, FANOUT_CTX, 10'(level + 1), 0, 0, ROW, 3'(port / 4), 2'(port % 4)));
    if (inj_queue[port].size() > fanout_backlog[port])
      fanout_backlog[port] = inj_queue[port].size();
  endtask

  task automatic run_fanout();
    longint start;
    int most;
    start_row();
    wait_ready();
    clear_traffic_plan();
    for (int i = 0; i < pe_count; i++) begin
      fanout_leaves[i] = 0;
      fanout_backlog[i] = 0;
    end
    fanout_on = 1;
    start = cyc;
    for (int i = 0; i < pe_count; i++)
      send_modelled(i, new_token(i, 0, FANOUT_CTX, 10'd0, 0, 0, ROW, 3'(i / 4), 2'(i % 4)));
    drain(2000, "fan-out trees");
    fanout_on = 0;
    most = 0;
    for (int i = 0; i < pe_count; i++) begin
      check(fanout_leaves[i] == 1 << FANOUT_LEVELS, $sformatf("fan-out: PE %0d took %0d leaves of %0d", i,
                                                             fanout_leaves[i], 1 << FANOUT_LEVELS));
      if (fanout_backlog[i] > most)
        most = fanout_backlog[i];
    end
    $display("fan-out: %0d trees done in %0d cycles, a PE held up to %0d tokens for its inject port", pe_count,
             fanout_last - start, most);
    check_credits_home("fan-out");
  endtask

  // STORE CLEAR
  // A side clash (left, left, right) leaves the right operand stored after its context is freed. CLEAR drops it
  // and keeps the event counts, so a SPLIT write goes through and a new context with the same ID waits as it
  // should. Tokens that reach the matching units during a clear wait and are matched against the cleared store.
  task automatic run_clear();
    logic [31:0] id;
    logic [31:0] data;
    logic [31:0] expected;
    logic [7:0] ctx;
    flit_t late_left;
    bit done;
    int c;
    int src;
    int lane_src;
    longint raised;
    longint first_word;
    start_row();

    // tokens for the own matching unit during the store clear after reset
    // One inject port of every partition offers more than DEPTH bypass tokens from the release on. The unit returns
    // no credit before its clear ends, so only the inject FIFO fills, and every token leaves in order afterwards.
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < 2 * DEPTH + 2; k++)
        send_modelled(p * 4 + 2, new_token(p * 4 + 2, 0, 8'hD0, 10'(k), k % 2, 0, ROW, 3'(p), 2'(k % 4)));
    while (since_rst < RELEASE_SEEN + 250)
      cycles(1);
    for (int p = 0; p < 8; p++)
      check(inj_taken[p * 4 + 2] == DEPTH,
            $sformatf("inject port %0d took %0d tokens for its own unit during the store clear, expected %0d",
                      p * 4 + 2, inj_taken[p * 4 + 2], DEPTH));
    wait_ready();
    drain(400, "tokens offered during the power-on clear");
    clear_traffic_plan();
    c = 2;
    src = c * 4 + 3;
    lane_src = 32 + 5;

    // side clash and one token out of range
    reg_access(0, A_ALLOC, '0, id, done);
    expected = regs.alloc();
    check(done && id == expected, $sformatf("ALLOC returned %08h, expected %08h", id, expected));
    ctx = id[7:0];
    send_modelled(src, new_token(src, 0, ctx, 10'h00D, 0, 1, ROW, c, 1));
    send_modelled(src, new_token(src, 0, ctx, 10'h00D, 0, 1, ROW, c, 1));
    send_modelled(src, new_token(src, 0, ctx, 10'h00D, 1, 1, ROW, c, 1));
    send_modelled(src, new_token(src, 0, ctx, 10'h1F0, 0, 1, ROW, c, 1));
    drain(200, "side clash");
    cycles(20);
    chain_from_models();
    check(chain_entries == 1 && chain_clash == 1 && chain_noroom == 1,
          $sformatf("model after the side clash: %0d entries, %0d clash, %0d noroom", chain_entries, chain_clash,
                    chain_noroom));
    reg_read_check(A_ENTRIES, "ENTRIES");
    reg_read_check(A_CLASH, "CLASH");
    reg_read_check(A_NOROOM, "NOROOM");
    reg_write(A_FREE, id);
    reg_read_check(A_LIVE, "LIVE");
    reg_write(A_SPLIT, 1);
    reg_read_check(A_STATUS, "STATUS");
    reg_write(A_STATUS, 1);

    // CLEAR with the mesh idle
    fork
      reg_write(A_CLEAR, 32'hFFFF_FFFF);
      begin
        @(posedge reg_req);
        raised = cyc;
      end
    join
    $display("CLEAR acknowledged %0d cycles after the request", ack_rise_cycle - raised);
    check(ack_rise_cycle - raised >= 265, $sformatf("CLEAR acknowledged %0d cycles after the request",
                                                   ack_rise_cycle - raised));
    chain_from_models();
    reg_read_check(A_ENTRIES, "ENTRIES");
    reg_read_check(A_CLASH, "CLASH");
    reg_read_check(A_NOROOM, "NOROOM");
    reg_read_check(A_CLEAR, "CLEAR");
    reg_write(A_SPLIT, 1);
    reg_read_check(A_SPLIT, "SPLIT");
    reg_read_check(A_STATUS, "STATUS");

    // same ID again, left operand waits
    reg_access(0, A_ALLOC, '0, data, done);
    expected = regs.alloc();
    check(done && data == expected && data == id, $sformatf("ALLOC after CLEAR returned %08h, expected %08h", data,
                                                            id));
    send_modelled(src, new_token(src, 0, ctx, 10'h00D, 0, 1, ROW, c, 1));
    drain(200, "left operand after CLEAR");
    cycles(20);
    chain_from_models();
    reg_read_check(A_ENTRIES, "ENTRIES");
    send_modelled(src, new_token(src, 0, ctx, 10'h00D, 1, 1, ROW, c, 1));
    drain(200, "right operand after CLEAR");

    // tokens arriving during a clear, in two partitions
    for (int p = 0; p < 8; p++)
      match_model[p].clear_store();
    record_words = 1;
    for (int i = 0; i < pe_count; i++)
      word_cycle[i].delete();
    fork
      begin
        reg_access(1, A_CLEAR, '0, data, done);
        check(done, "second CLEAR not completed");
      end
      begin
        @(posedge reg_req);
        raised = cyc;
        cycles(100);
        send_modelled(src, new_token(src, 0, ctx, 10'h021, 0, 1, ROW, c, 2));
        send_modelled(src, new_token(src, 0, ctx, 10'h021, 1, 1, ROW, c, 2));
        late_left = new_token(src, 0, ctx, 10'h022, 0, 1, ROW, c, 3);
        send_modelled(src, late_left);
        send_modelled(src, new_token(src, 0, ctx, 10'h023, 1, 0, ROW, c, 0));
        send_modelled(lane_src, new_token(lane_src, 0, 8'h44, 10'h031, 1, 1, ROW, 3'd5, 1));
        send_modelled(lane_src, new_token(lane_src, 0, 8'h44, 10'h031, 0, 1, ROW, 3'd5, 1));
      end
    join
    drain(200, "tokens during CLEAR");
    record_words = 0;
    first_word = -1;
    for (int i = 0; i < pe_count; i++)
      if (word_cycle[i].size() > 0 && (first_word < 0 || word_cycle[i][0] < first_word))
        first_word = word_cycle[i][0];
    $display("tokens sent during CLEAR: first word %0d cycles after the request, acknowledge after %0d", first_word -
             raised, ack_rise_cycle - raised);
    check(first_word - raised >= 256, $sformatf("a token sent during CLEAR left a word %0d cycles after the request",
                                               first_word - raised));
    chain_from_models();
    reg_read_check(A_ENTRIES, "ENTRIES");
    send_modelled(src, new_token(src, 0, ctx, tok_instr(late_left), 1, 1, ROW, c, 3));
    drain(200, "partner of the token that waited");
    chain_from_models();
    reg_read_check(A_ENTRIES, "ENTRIES");
    reg_read_check(A_CLASH, "CLASH");
    reg_write(A_FREE, id);
    reg_read_check(A_LIVE, "LIVE");
    check_credits_home("store clear");
  endtask

  // ABANDONED ACCESSES
  // The host lowers reg_req after hold edges, before reg_ack, and raises the next access spacing edges later. The
  // first access still completes in the row and gets no reg_ack, and a dropped ALLOC's answer shows on reg_rdata
  // until the next access is answered. The next one is captured, executed and answered once, with its own data. A
  // port that stops answering is reset, so that the run goes on.
  localparam int ABANDON_WAIT = 100;   // reg_clk edges for the next access, which may wait behind a CLEAR's 51
  int abandon_holds[4] = '{1, 2, 4, 5};   // 1 drops the access before the front end has issued it to the core
  int clear_spacings[3] = '{12, 30, 50};

  task automatic abandon_access(logic [9:0] addr, int hold, int spacing, logic [31:0] dropped_rdata, bit next_we,
                                logic [9:0] next_addr, logic [31:0] next_wdata, logic [31:0] next_rdata,
                                output bit answered);
    logic [31:0] data;
    string step;
    int rises;
    int waited;
    bit shown;
    bit done;
    step = $sformatf("%s dropped after %0d edges, ", addr == A_CLEAR ? "CLEAR" : "ALLOC", hold);
    if (next_we)
      step = {step, $sformatf("write to %03h raised %0d edges later", next_addr, spacing)};
    else
      step = {step, $sformatf("read of %03h raised %0d edges later", next_addr, spacing)};
    answered = 0;
    shown = 0;
    rises = ack_rises;
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_we = addr == A_CLEAR;
    reg_addr = addr;
    reg_wdata = '0;
    reg_req = 1'b1;
    repeat (hold) @(posedge reg_clk);
    #(DRIVE_DELAY);
    check(!reg_ack, $sformatf("%s: reg_ack high before the host dropped the access", step));
    reg_req = 1'b0;
    repeat (spacing) begin
      @(posedge reg_clk);
      shown |= !reg_ack && reg_rdata == dropped_rdata;
    end
    #(DRIVE_DELAY);
    check(ack_rises == rises, $sformatf("%s: reg_ack rose for the dropped access", step));
    reg_we = next_we;
    reg_addr = next_addr;
    reg_wdata = next_wdata;
    reg_req = 1'b1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack || waited == ABANDON_WAIT)
        break;
      shown |= reg_rdata == dropped_rdata;
      waited++;
    end

    // A hung port is reset with reg_req low, and the model takes LIVE and LIMIT from the row.
    if (!reg_ack) begin
      fail($sformatf("%s: no reg_ack within %0d reg_clk edges", step, ABANDON_WAIT));
      #(DRIVE_DELAY);
      reg_req = 1'b0;
      @(posedge reg_clk);
      #1.3;
      reg_rst_n = 0;
      regs.aborted = 0;
      repeat (3) @(posedge reg_clk);
      #0.9;
      reg_rst_n = 1;
      reg_access(0, A_LIVE, '0, data, done);
      regs.live = data;
      reg_access(0, A_LIMIT, '0, data, done);
      regs.limit = data[5:0];
      for (int k = 0; k < 32; k++)
        if (regs.live[k])
          reg_write(A_FREE, {24'd0, ROW, 5'(k)});
      return;
    end

    #(DRIVE_DELAY);
    if (addr != A_CLEAR)
      check(shown, $sformatf("%s: reg_rdata never showed the dropped answer %08h", step, dropped_rdata));
    check(ack_rises == rises + 1, $sformatf("%s: %0d reg_ack rises, expected one", step, ack_rises - rises));
    check(reg_rdata == next_rdata, $sformatf("%s: answered with %08h, expected %08h", step, reg_rdata, next_rdata));
    reg_req = 1'b0;
    repeat (3) @(posedge reg_clk);
    #(DRIVE_DELAY);
    check(!reg_ack && ack_rises == rises + 1, $sformatf("%s: reg_ack %0d, %0d rises after the host lowered reg_req",
                                                       step, reg_ack, ack_rises - rises));
    answered = 1;
  endtask

  // The next access is a LIMIT write, or a LIVE read that must show the dropped ALLOC's ID.
  task automatic abandoned_alloc(int hold, int spacing, bit next_read);
    logic [31:0] limit;
    logic [31:0] expected;
    bit answered;
    int index;
    index = regs.alloc_index();
    check(index >= 0, "no free ID for a dropped ALLOC");
    limit = 32'(4 + hold + spacing);
    expected = next_read ? regs.live | (32'h1 << index) : '0;
    abandon_access(A_ALLOC, hold, spacing, {24'd0, ROW, 5'(index)}, !next_read, next_read ? A_LIVE : A_LIMIT, limit,
                   expected, answered);
    if (!answered)
      return;
    void'(regs.alloc());
    if (!next_read) begin
      regs.write(A_LIMIT, limit, 0);
      reg_read_check(A_LIMIT, "LIMIT");
      reg_read_check(A_LIVE, "LIVE");
    end
    reg_write(A_FREE, {24'd0, ROW, 5'(index)});
  endtask

  // A left operand waits in partition 5, so ENTRIES shows that the dropped CLEAR acted. The mesh is idle.
  task automatic abandoned_clear(int spacing);
    logic [31:0] limit;
    bit answered;
    int src;
    src = 5 * 4 + 1;
    send_modelled(src, new_token(src, 0, {ROW, 5'd21}, 10'(spacing), 0, 1, ROW, 3'd5, 2));
    drain(200, "left operand before a dropped CLEAR");
    cycles(20);
    chain_from_models();
    check(chain_entries > 0, "no operand waits before a dropped CLEAR");
    reg_read_check(A_ENTRIES, "ENTRIES");
    limit = 32'(spacing + 7);
    abandon_access(A_CLEAR, 2, spacing, '0, 1, A_LIMIT, limit, '0, answered);
    if (!answered)
      return;
    for (int p = 0; p < 8; p++)
      match_model[p].clear_store();
    regs.write(A_LIMIT, limit, 0);
    chain_from_models();
    reg_read_check(A_ENTRIES, "ENTRIES");
    reg_read_check(A_LIMIT, "LIMIT");
  endtask

  // REGISTER RESET ALONE (R6)
  task automatic run_reg_reset();
    logic [31:0] data;
    logic [31:0] live_before;
    bit done;
    int skip[$];
    start_row();
    wait_ready();
    skip = {};
    plan_random_traffic(-1, skip);
    generate_on = 1;
    for (int k = 0; k < 3; k++)
      reg_read_check(A_ALLOC, "ALLOC");

    for (int trial = 0; trial < 6; trial++) begin
      logic [31:0] after;
      int delay;
      bit is_free;
      is_free = trial % 2;
      live_before = regs.live;
      delay = trial;
      fork
        begin
          reg_access(is_free, is_free ? A_FREE : A_ALLOC, {24'd0, ROW, 5'd0}, data, done);
        end
        begin
          @(posedge reg_req);
          repeat (delay) @(posedge reg_clk);
          #1.1;
          reg_rst_n = 0;
          regs.aborted = 0;
          repeat (5) @(posedge reg_clk);
          #0.7;
          reg_rst_n = 1;
        end
      join
      // a read raised in the first reg_clk cycle after release is served; the abandoned access acted at most once
      reg_access(0, A_LIVE, '0, after, done);
      check(done, "LIVE read right after the register reset not completed");
      if (is_free) begin
        check(after == live_before || after == (live_before & ~32'h1),
              $sformatf("FREE abandoned by reset: LIVE %08h, before %08h", after, live_before));
      end else begin
        int index;
        index = regs.alloc_index();
        check(after == live_before || (index >= 0 && after == (live_before | (32'h1 << index))),
              $sformatf("ALLOC abandoned by reset: LIVE %08h, before %08h", after, live_before));
      end
      regs.live = after;
      reg_read_check(A_LIVE, "LIVE");
      reg_read_check(A_ALLOC, "ALLOC");
    end
    // ALLOC held high through a whole register reset, raised after the reset, before the front end took it,
    // and once the core had allocated
    held_request(-1, 0);
    reg_write(A_ID, 32'hFFFF_FFEF);
    reg_read_check(A_ID, "ID");
    reg_write(A_ID, 32'h0000_0010);
    reg_read_check(A_ID, "ID");
    held_request(0, 0);
    reg_write(A_ID, 32'h0000_0010);
    reg_read_check(A_ID, "ID");
    // in test mode, whose release still takes the two synchronizer stages
    test_mode = 1;
    held_request(4, 1);
    test_mode = 0;

    // ALLOC raised in the first cycle after a reset with reg_req low, which also clears ID.aborted
    @(posedge reg_clk);
    #1.3;
    reg_rst_n = 0;
    regs.aborted = 0;
    repeat (5) @(posedge reg_clk);
    #0.9;
    reg_rst_n = 1;
    reg_access(0, A_ALLOC, '0, data, done);
    check(done && data == regs.alloc(), $sformatf("ALLOC raised at the register reset release returned %08h", data));
    reg_read_check(A_ID, "ID");
    reg_read_check(A_LIVE, "LIVE");
    reg_read_check(A_ALLOC, "ALLOC");
    reg_read_check(A_ID, "ID");
    generate_on = 0;
    axis_flush_half();
    drain(2000, "traffic across register resets");
    check_credits_home("register resets");

    // ALLOC or CLEAR abandoned before reg_ack, with the next access close behind
    for (int k = 0; k < 32; k++)
      if (regs.live[k])
        reg_write(A_FREE, {24'd0, ROW, 5'(k)});
    foreach (abandon_holds[h])
      for (int spacing = 2; spacing <= 6; spacing++)
        abandoned_alloc(abandon_holds[h], spacing, 0);
    abandoned_alloc(2, 2, 1);
    abandoned_alloc(4, 3, 1);
    foreach (clear_spacings[k])
      abandoned_clear(clear_spacings[k]);
    reg_write(A_LIMIT, 32);
    reg_read_check(A_LIMIT, "LIMIT");
  endtask

  // A held request is answered once, with all ones, at the release. It never reaches the core, but the core may
  // have taken it before the reset, so LIVE may show one orphaned ID, which FREE releases. edges counts the
  // reg_clk edges from the request to the reset, -1 for a request raised just after the reset.
  task automatic held_request(int edges, bit orphan_due);
    logic [31:0] live_before;
    logic [31:0] after;
    int index;
    int rises;
    int waited;
    bit done;
    for (int k = 0; k < 32 && orphan_due && regs.alloc_index() < 0; k++)
      if (regs.live[k])
        reg_write(A_FREE, {24'd0, ROW, 5'(k)});
    live_before = regs.live;
    index = regs.alloc_index();
    rises = ack_rises;
    @(posedge reg_clk);
    if (edges < 0) begin
      #1.3;
      reg_rst_n = 0;
      regs.aborted = 0;
      #0.4;
    end else begin
      #(DRIVE_DELAY);
    end
    reg_we = 0;
    reg_addr = A_ALLOC;
    reg_req = 1;
    if (edges >= 0) begin
      repeat (edges) @(posedge reg_clk);
      #1.1;
      check(ack_rises == rises, $sformatf("held ALLOC acknowledged within %0d edges, before the reset", edges));
      reg_rst_n = 0;
      regs.aborted = 0;
    end
    repeat (5) @(posedge reg_clk);
    #0.9;
    reg_rst_n = 1;
    waited = 0;
    while (!reg_ack && waited < 8) begin
      @(posedge reg_clk);
      waited++;
    end
    check(reg_ack && reg_rdata == 32'hFFFF_FFFF, $sformatf("held ALLOC: acknowledge %0d, rdata %08h", reg_ack,
                                                           reg_rdata));
    // the synchronized release comes at the second edge and the answer at the next
    check(waited == 4, $sformatf("held ALLOC: acknowledge seen at the edge %0d after reg_rst_n rose, expected 4",
                                 waited));
    #(DRIVE_DELAY);
    reg_req = 0;
    repeat (6) @(posedge reg_clk);
    check(!reg_ack && ack_rises == rises + 1, $sformatf("held ALLOC: %0d acknowledges", ack_rises - rises));
    regs.aborted = 1;
    reg_read_check(A_ID, "ID");
    reg_access(0, A_LIVE, '0, after, done);
    check(done && (after == live_before || (index >= 0 && after == (live_before | (32'h1 << index)))),
          $sformatf("held ALLOC: LIVE %08h, before %08h", after, live_before));
    $display("ALLOC held through a register reset from %0d edges after the request: LIVE %08h, before %08h", edges,
             after, live_before);
    if (orphan_due)
      check(after != live_before, "held ALLOC: the core did not allocate before the reset");
    regs.live = after;
    if (after != live_before) begin
      reg_write(A_FREE, {24'd0, ROW, 5'(index)});
      reg_read_check(A_LIVE, "LIVE");
      reg_read_check(A_STATUS, "STATUS");
    end
  endtask

  // TOP
  initial begin
    errors = 0;
    checks = 0;
    cyc = 0;
    since_rst = 0;
    rst_low = 0;
    reg_since_rst = 0;
    // both resets fall before the first clock edge, so the synchronizers see an edge from any start state
    rst_n = 1;
    reg_rst_n = 1;
    test_mode = 0;
    #0.02;
    rst_n = 0;
    reg_rst_n = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    inj_valid = '0;
    inj_data = '0;
    ej_ready = '0;
    inj_valid_d = '0;
    inj_data_d = '0;
    ej_ready_d = '0;
    for (int d = 0; d < side_count; d++) begin
      lin_valid[d] = '0;
      lin_flit[d] = '0;
      lout_credit[d] = '0;
      lin_valid_d[d] = '0;
      lin_flit_d[d] = '0;
      lout_credit_d[d] = '0;
    end
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 0;
    m_axis_tready = 0;
    s_axis_tvalid_d = 0;
    s_axis_tdata_d = '0;
    s_axis_tkeep_d = '0;
    s_axis_tlast_d = 0;
    m_axis_tready_d = 0;
    m_held = 0;
    ej_valid_held = '0;
    host_last_tlast = 0;
    host_tokens = 0;
    host_beats = 0;
    host_single_beats = 0;
    host_open_beats = 0;
    measure_link_flits = 0;
    measure_match_tokens = 0;
    register_loop_done = 0;
    reg_ack_before = 0;
    reg_rst_low = 0;
    ack_rise_time = 0;
    ack_rise_cycle = 0;
    ack_rises = 0;
    fanout_on = 0;
    axis_master_apart = 0;
    for (int i = 0; i < 32; i++) begin
      ej_last_cycle[i] = 0;
      ej_last_latency[i] = 0;
      ej_seq[i] = 0;
    end
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < 8; l++)
        link_sent[d][l] = 0;
    measure_link_lane = -1;
    measure_match_port = -1;
    start_seen = -1;
    host_probe_offset = -1;
    record_words = 0;
    for (int i = 0; i < 32; i++)
      ej_toggle[i] = 0;
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < 8; l++) begin
        link_manual[d][l] = 0;
        link_return_pct[d][l] = 0;
        link_coupled[d][l] = 0;
        link_couple_at[d][l].delete();
        link_count[d][l] = 0;
        link_credit_before[d][l] = 0;
      end
    probe_east = 1;
    foreach (ready_seen[p])
      ready_seen[p] = -1;
    measure_from = 0;
    measure_to = 0;
    match_tag = 0;
    clear_traffic_plan();
    for (int p = 0; p < 8; p++)
      match_model[p] = new();
    regs = new(ROW);
    for (int s = 0; s < 64; s++)
      serial[s] = 0;
    foreach (words_by_kind[k])
      words_by_kind[k] = 0;
    set_defaults();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":   run_workload(0);
      "stress":     run_workload(1);
      "latency":    run_latency();
      "rows":       run_rows();
      "credits":    run_credits();
      "split":      run_split();
      "errors":     run_errors();
      "core_reset": run_core_reset();
      "reg_reset":  run_reg_reset();
      "fanout":     run_fanout();
      "clear":      run_clear();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase

    if (checks < 20)
      fail($sformatf("only %0d checks made", checks));
    $display("run %s: %0d checks, %0d failures, %0d cycles", test_name, checks, errors, cyc);
    if (errors > 0) begin
      $display("BENCH FAIL");
      $error("opn_row_tb failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
