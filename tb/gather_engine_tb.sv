// ============================================================================
// gather_engine_tb.sv : self-checking top-level testbench
// ============================================================================

module gather_engine_tb;
  import gather_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  real           period_ns  = 1.0;
  logic          clk        = 1'b0;
  logic          ctl_clk    = 1'b0;
  logic          rst_n      = 1'b0;
  logic          ctl_rst_n  = 1'b0;
  logic          scan_en    = 1'b0;
  logic          test_mode  = 1'b0;
  logic [8:0]    scan_in    = '0;
  logic [8:0]    scan_out;

  logic          idx_tvalid;
  logic          idx_tready;
  logic [255:0]  idx_tdata;
  logic          line_tvalid;
  logic          line_tready;
  logic [511:0]  line_tdata;
  logic [63:0]   line_tkeep;
  logic          line_tlast;
  logic          line_tuser;
  logic          cmd_valid;
  logic          cmd_ready;
  logic [27:0]   cmd_addr;
  logic [6:0]    cmd_tag;
  logic          ret_valid;
  logic [6:0]    ret_tag;
  logic [511:0]  ret_data;
  logic          ret_poison;

  logic          csr_awvalid;
  logic          csr_awready;
  logic [7:0]    csr_awaddr;
  logic          csr_wvalid;
  logic          csr_wready;
  logic [31:0]   csr_wdata;
  logic [3:0]    csr_wstrb;
  logic          csr_bvalid;
  logic          csr_bready;
  logic [1:0]    csr_bresp;
  logic          csr_arvalid;
  logic          csr_arready;
  logic [7:0]    csr_araddr;
  logic          csr_rvalid;
  logic          csr_rready;
  logic [31:0]   csr_rdata;
  logic [1:0]    csr_rresp;
  logic          csr_irq;

  int            sent_job;
  int            sent_in_job;
  logic          activity;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      ctl_clk = !ctl_clk;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Design and bench parts
  // ==========================================================================
  gather_engine dut (.*);

  fabric_source u_source (
    .clk         (clk),
    .rst_n       (rst_n),
    .idx_tvalid  (idx_tvalid),
    .idx_tready  (idx_tready),
    .idx_tdata   (idx_tdata),
    .sent_job    (sent_job),
    .sent_in_job (sent_in_job)
  );

  fabric_sink u_sink (
    .clk         (clk),
    .rst_n       (rst_n),
    .line_tvalid (line_tvalid),
    .line_tready (line_tready),
    .line_tdata  (line_tdata),
    .line_tkeep  (line_tkeep),
    .line_tlast  (line_tlast),
    .line_tuser  (line_tuser),
    .sent_job    (sent_job),
    .sent_in_job (sent_in_job)
  );

  channel_model u_channel (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_addr    (cmd_addr),
    .cmd_tag     (cmd_tag),
    .ret_valid   (ret_valid),
    .ret_tag     (ret_tag),
    .ret_data    (ret_data),
    .ret_poison  (ret_poison)
  );

  csr_driver u_csr (
    .clk         (clk),
    .ctl_clk     (ctl_clk),
    .ctl_rst_n   (ctl_rst_n),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp)
  );

  assign activity = (idx_tvalid && idx_tready) || (line_tvalid && line_tready) || (cmd_valid && cmd_ready) ||
                    ret_valid || (csr_awvalid && csr_awready) || (csr_wvalid && csr_wready) ||
                    (csr_arvalid && csr_arready);

  watchdog u_watchdog (
    .clk         (clk),
    .activity    (activity)
  );

  // state of the ports just before the watchdog stops a hung run
  always @(posedge clk)
    if (u_watchdog.quiet == u_watchdog.quiet_limit) begin
      $display("hung: job %0d, %0d beats taken, %0d beats waiting, %0d lines sent, %0d lines expected",
               u_source.started_job, u_source.taken_in_job(u_source.started_job), u_source.pending.size(),
               u_sink.accepted, u_sink.expected.size());
      $display("hung: %0d reads this job, %0d returned in all, %0d in flight, %0d strays",
               u_channel.reads, u_channel.returns, u_channel.outstanding.size(), u_channel.strays);
      $display("hung: idx_tvalid %b idx_tready %b line_tvalid %b line_tready %b cmd_valid %b cmd_ready %b",
               idx_tvalid, idx_tready, line_tvalid, line_tready, cmd_valid, cmd_ready);
      if (u_sink.expected.size() != 0)
        $display("hung: next line expected is line %0d of job %0d", u_sink.expected[0].number,
                 u_sink.expected[0].job);
    end

  // ==========================================================================
  // Cases from the reference model
  // ==========================================================================
  localparam int JOB_WORDS  = 10;
  localparam int MAX_JOBS   = 80;
  localparam int MAX_INDEX  = 16384;
  localparam int LINE_WORDS = 19;

  // DONE within three ctl_clk cycles of the last line, csr_irq one more, and one cycle of sampling
  localparam int          DONE_CYCLES = 10;

  // A fixed round trip beyond the 114 cycles that the window covers at the dense rate, so that
  // each of the 64 slots holds a reserved deferral at an odd offset.
  localparam int          LONG_LATENCY = 120;

  // Dense streams keep 2 cycles per line for any round trip the window covers. The limit leaves 5%
  // for returns out of order at the edges of the measured window.
  localparam int          JITTER_LATENCY_MIN  = 40;
  localparam int          JITTER_LATENCY_MAX  = 100;
  localparam real         DENSE_CYCLES_PER_LINE = 2.1;

  // Two interleaved streams take four beats in five cycles while their deferred elements drain
  // as fast as they merge, which a round trip of up to about 12 cycles allows. The limit leaves
  // 4% over 2.5 cycles per line for the start and end of the measured window.
  localparam int          STREAMS_LATENCY         = 8;
  localparam real         STREAMS_CYCLES_PER_LINE = 2.6;

  // returns held back long enough for the window to fill, then let through back to back
  localparam int          BURST_HOLD = 200;
  localparam int          BURST_OPEN = 80;

  // cycles from the last return to a core reset, while the store drains into macro 0
  localparam int          DRAIN_DELAYS [3] = '{1, 9, 30};

  localparam logic [31:0] HELD      = 32'h1;
  localparam logic [31:0] EXACT     = 32'h2;
  localparam logic [31:0] LIST      = 32'h0;

  typedef struct {
    logic [33:0] base;
    int unsigned count;
    bit          listed;
    logic [31:0] first;
    logic [31:0] stride;
    int          reads;
    bit          held;
    bit          exact;
    int          lines;
    int unsigned poison;
  } job_t;

  typedef struct {
    int unsigned gap;
    int unsigned line_ready;
    int unsigned cmd_ready;
    int unsigned latency_min;
    int unsigned latency_max;
  } profile_t;

  logic [31:0]     job_words   [0:MAX_JOBS*JOB_WORDS];
  logic [31:0]     index_words [0:MAX_INDEX-1];
  logic [31:0]     line_words  [0:SLOTS*LINE_WORDS];
  job_t            cases       [MAX_JOBS];

  string           test_name     = "";
  int unsigned     seed          = 1;
  longint unsigned random_state  = 64'h5;
  int              next_job      = 0;
  int              cases_loaded  = 0;
  int              strays_sent   = 0;
  bit              done_on_time  = 1;
  logic [1:0]      response      = '0;
  logic [31:0]     value         = '0;

  task automatic load_cases(string run);
    int word;
    for (int i = 0; i <= MAX_JOBS * JOB_WORDS; i++)
      job_words[i] = '0;
    for (int i = 0; i < MAX_INDEX; i++)
      index_words[i] = '0;
    for (int i = 0; i <= SLOTS * LINE_WORDS; i++)
      line_words[i] = '0;
    $readmemh({"tests/cases/", run, ".jobs.hex"}, job_words);
    $readmemh({"tests/cases/", run, ".index.hex"}, index_words);
    $readmemh({"tests/cases/", run, ".lines.hex"}, line_words);
    cases_loaded = int'(job_words[0]);
    if (cases_loaded == 0 || cases_loaded > MAX_JOBS)
      fail({"no cases in tests/cases/", run, ".jobs.hex (run make cases)"});
    for (int item = 0; item < cases_loaded; item++) begin
      word = 1 + item * JOB_WORDS;
      cases[item].base   = {job_words[word + 1][1:0], job_words[word]};
      cases[item].count  = job_words[word + 2];
      cases[item].listed = job_words[word + 3] == LIST;
      cases[item].first  = job_words[word + 4];
      cases[item].stride = job_words[word + 5];
      cases[item].reads  = job_words[word + 6];
      cases[item].held   = (job_words[word + 7] & HELD) != 0;
      cases[item].exact  = (job_words[word + 7] & EXACT) != 0;
      cases[item].lines  = job_words[word + 8];
      cases[item].poison = job_words[word + 9];
    end
    if (line_words[0] < 32'(cases_loaded))
      check_model_lines(line_words[0]);
  endtask

  function automatic logic [31:0] job_index(int item, int p);
    if (cases[item].listed)
      return index_words[cases[item].first + 32'(p)];
    return cases[item].first + cases[item].stride * 32'(p);
  endfunction

  function automatic int job_beats(int item);
    return (cases[item].count + LANES - 1) / LANES;
  endfunction

  function automatic int job_lines(int item);
    return (cases[item].count + ELEMENTS - 1) / ELEMENTS;
  endfunction

  function automatic profile_t profile(int unsigned gap, int unsigned line_ready, int unsigned cmd_ready,
                                       int unsigned latency_min, int unsigned latency_max);
    profile_t result;
    result.gap         = gap;
    result.line_ready  = line_ready;
    result.cmd_ready   = cmd_ready;
    result.latency_min = latency_min;
    result.latency_max = latency_max;
    return result;
  endfunction

  // ==========================================================================
  // Job stimulus and expected lines
  // ==========================================================================
  // Lanes beyond the count carry random indices, which the engine must ignore.
  function automatic void queue_beats(int item, int job);
    beat_t beat;
    for (int b = 0; b < job_beats(item); b++) begin
      for (int i = 0; i < LANES; i++) begin
        if (b * LANES + i < int'(cases[item].count))
          beat.data[32*i +: 32] = job_index(item, b * LANES + i);
        else
          beat.data[32*i +: 32] = 32'(next_random(random_state));
      end
      beat.job  = job;
      beat.beat = b;
      u_source.add_beat(beat);
    end
  endfunction

  function automatic line_t expected_line(int item, int job, int n);
    line_t       line;
    logic [33:0] address;
    int          p;
    line.data   = '0;
    line.keep   = '0;
    line.poison = 1'b0;
    line.last   = n == job_lines(item) - 1;
    line.job    = job;
    line.number = n;
    for (int l = 0; l < ELEMENTS; l++) begin
      p = n * ELEMENTS + l;
      if (p < int'(cases[item].count)) begin
        address = element_address(cases[item].base, job_index(item, p));
        line.data[32*l +: 32] = element_value(address[33:6], address[5:2]);
        line.keep[4*l +: 4]   = 4'hF;
        line.poison          |= line_poisoned(address[33:6], cases[item].poison);
      end
    end
    return line;
  endfunction

  // The model's own lines catch a difference between its data function and the bench's.
  function automatic void check_model_lines(int item);
    line_t line;
    int    word;
    for (int n = 0; n < job_lines(item); n++) begin
      line = expected_line(item, 0, n);
      word = 1 + n * LINE_WORDS;
      for (int l = 0; l < ELEMENTS; l++)
        if (line.data[32*l +: 32] != line_words[word + l])
          fail($sformatf("bench and model disagree on line %0d lane %0d of case %0d", n, l, item));
      if (line.keep != {line_words[word + 17], line_words[word + 16]} || line.last != line_words[word + 18][0] ||
          line.poison != line_words[word + 18][1])
        fail($sformatf("bench and model disagree on tkeep, tlast or tuser of line %0d of case %0d", n, item));
    end
  endfunction

  function automatic void set_channel(int item);
    logic [33:0] address;
    if (item >= cases_loaded)
      fail($sformatf("case %0d is not in the case file", item));
    u_channel.new_job();
    for (int p = 0; p < int'(cases[item].count); p++) begin
      address = element_address(cases[item].base, job_index(item, p));
      u_channel.allow_line(address[33:6]);
    end
    u_channel.poison_modulus = cases[item].poison;
  endfunction

  function automatic void queue_job(int item, int job);
    queue_beats(item, job);
    for (int n = 0; n < job_lines(item); n++)
      u_sink.add_line(expected_line(item, job, n));
  endfunction

  function automatic void apply(profile_t job_profile);
    u_source.gap_percent    = job_profile.gap;
    u_sink.ready_percent    = job_profile.line_ready;
    u_channel.ready_percent = job_profile.cmd_ready;
    u_channel.latency_min   = job_profile.latency_min;
    u_channel.latency_max   = job_profile.latency_max;
  endfunction

  // ==========================================================================
  // Control port
  // ==========================================================================
  // The bench's own processes act on clock edges, so settings change just after a falling edge.
  task automatic tick();
    @(negedge clk);
    #(period_ns * 0.1);
  endtask

  task automatic cycles(int n);
    repeat (n) tick();
  endtask

  task automatic csr_post_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                                output logic [1:0] answer);
    int ticket;
    ticket = u_csr.post_write(address, data, strobe);
    wait (u_csr.writes_done > ticket);
    answer = u_csr.write_responses[ticket];
  endtask

  task automatic csr_post_read(logic [7:0] address, output logic [31:0] data, output logic [1:0] answer);
    int ticket;
    ticket = u_csr.post_read(address);
    wait (u_csr.reads_done > ticket);
    {answer, data} = u_csr.read_results[ticket];
  endtask

  task automatic csr_write(logic [7:0] address, logic [31:0] data, logic [1:0] expected = OKAY,
                           logic [3:0] strobe = 4'hF);
    csr_post_write(address, data, strobe, response);
    if (response !== expected)
      fail($sformatf("write of %h to %h answered %b, expected %b", data, address, response, expected));
    tick();
  endtask

  task automatic csr_expect(logic [7:0] address, logic [31:0] expected, string what);
    csr_post_read(address, value, response);
    if (response !== OKAY || value !== expected)
      fail($sformatf("%s: register %h reads %h (%b), expected %h", what, address, value, response, expected));
    tick();
  endtask

  // ==========================================================================
  // Jobs
  // ==========================================================================
  // Job steps run in one process, so that their code is built once.
  typedef enum { LOAD, BEGIN, RELEASE, FINISH, REGISTERS, CHANNEL, STREAM } step_kind_t;

  typedef struct {
    step_kind_t kind;
    int         item;
    int         job;
    profile_t   job_profile;
    string      run;
  } step_t;

  step_t steps[$];
  int    steps_done = 0;

  task automatic step(step_kind_t kind, int item, int job, profile_t job_profile = profile(0, 100, 100, 4, 4),
                      string run = "");
    step_t request;
    int    ticket;
    request.kind        = kind;
    request.item        = item;
    request.job         = job;
    request.job_profile = job_profile;
    request.run         = run;
    ticket = steps_done + steps.size();
    steps.push_back(request);
    wait (steps_done > ticket);
  endtask

  task automatic load(string run);
    step(LOAD, 0, 0, profile(0, 100, 100, 4, 4), run);
  endtask

  task automatic begin_job(int item, int job, profile_t job_profile);
    step(BEGIN, item, job, job_profile);
  endtask

  task automatic release_held(int item, int job);
    step(RELEASE, item, job);
  endtask

  task automatic end_job(int item, int job);
    step(FINISH, item, job);
  endtask

  task automatic write_job_registers(int item);
    step(REGISTERS, item, 0);
  endtask

  task automatic run_job(int item, profile_t job_profile);
    int job;
    job = next_job++;
    step(BEGIN, item, job, job_profile);
    step(RELEASE, item, job);
    step(FINISH, item, job);
  endtask

  task automatic start(int job);
    u_source.started_job = job;
    csr_write(CTRL, 32'h1);
  endtask

  task automatic program_job(int item);
    csr_write(BASE_LO, cases[item].base[31:0]);
    csr_write(BASE_HI, 32'(cases[item].base[33:32]));
    csr_write(COUNT, cases[item].count);
  endtask

  task automatic wait_done(string what);
    u_watchdog.waiting_for = what;
    while (csr_irq !== 1'b1)
      tick();
  endtask

  initial forever begin
    step_t request;
    int    item;
    int    job;
    int    reads;
    wait (steps.size() != 0);
    request = steps[0];
    item = request.item;
    job  = request.job;
    case (request.kind)
      LOAD:
        load_cases(request.run);

      CHANNEL:
        set_channel(item);

      STREAM:
        queue_job(item, job);

      REGISTERS:
        program_job(item);

      BEGIN: begin
        apply(request.job_profile);
        u_channel.hold = cases[item].held;
        if (cases[item].held)
          u_channel.ready_percent = 100;
        set_channel(item);
        queue_job(item, job);
        program_job(item);
        if (csr_irq !== 1'b0)
          fail("csr_irq high before START");
        start(job);
      end

      RELEASE: if (cases[item].held) begin
        if (cases[item].count != 0)
          csr_expect(STATUS, 32'h1, "BUSY while returns are held");
        u_watchdog.waiting_for = $sformatf("the input of job %0d", job);
        while (u_source.taken_in_job(job) < job_beats(item))
          tick();
        cycles(64);
        u_channel.hold = 0;
      end

      FINISH: begin
        wait_done($sformatf("DONE of job %0d", job));
        reads = u_channel.reads;
        if (cases[item].count != 0 && done_on_time && u_sink.cycle - u_sink.last_cycle > DONE_CYCLES)
          fail($sformatf("csr_irq rose %0d cycles after the last line of job %0d", u_sink.cycle - u_sink.last_cycle, job));
        if (u_sink.expected.size() != 0 && u_sink.expected[0].job == job)
          fail($sformatf("DONE of job %0d with line %0d not sent", job, u_sink.expected[0].number));
        if (u_source.taken_in_job(job) != job_beats(item))
          fail($sformatf("job %0d took %0d beats, expected %0d", job, u_source.taken_in_job(job), job_beats(item)));
        if (u_channel.outstanding.size() != 0)
          fail($sformatf("DONE of job %0d with %0d reads not returned", job, u_channel.outstanding.size()));
        csr_expect(IRQ_STATUS, 32'h1, "DONE after a job");
        csr_write(IRQ_STATUS, 32'h1);
        cycles(6);
        if (csr_irq !== 1'b0)
          fail("csr_irq still high after DONE was cleared");
        csr_expect(STATUS, 32'h0, "STATUS after DONE");
        if (cases[item].exact && reads != cases[item].reads)
          fail($sformatf("job %0d (case %0d) made %0d reads, the model expects %0d", job, item, reads, cases[item].reads));
        if (reads < cases[item].lines || reads > int'(cases[item].count))
          fail($sformatf("job %0d made %0d reads for %0d lines and %0d indices", job, reads, cases[item].lines, cases[item].count));
        if (cases[item].exact)
          $display("job %0d (case %0d): %0d indices, %0d reads as the model", job, item, cases[item].count, reads);
        else
          $display("job %0d (case %0d): %0d indices, %0d reads", job, item, cases[item].count, reads);
      end
    endcase
    void'(steps.pop_front());
    steps_done++;
  end

  // ==========================================================================
  // Throughput
  // ==========================================================================
  function automatic real cycles_per_line(int first, int last);
    if (u_sink.stamps.size() <= last)
      fail("too few lines for a throughput window");
    return real'(u_sink.stamps[last] - u_sink.stamps[first]) / real'(last - first);
  endfunction

  function automatic real reads_per_cycle(int first, int last);
    if (u_channel.stamps.size() <= last)
      fail("too few reads for a throughput window");
    return real'(last - first) / real'(u_channel.stamps[last] - u_channel.stamps[first]);
  endfunction

  task automatic record(bit on);
    u_sink.stamps.delete();
    u_channel.stamps.delete();
    u_sink.recording    = on;
    u_channel.recording = on;
  endtask

  // ==========================================================================
  // Handshake outputs change only just after a rising edge of their clock
  // ==========================================================================
  // Sampled a tenth of a clk period after each rising edge and again a tenth before the next one,
  // so a reset port that reaches an output combinationally shows up as a change between edges.
  bit         edge_checking  = 0;
  logic [2:0] core_handshakes;
  logic [5:0] control_handshakes;
  logic [2:0] core_settled;
  logic [5:0] control_settled;

  assign core_handshakes    = {idx_tready, line_tvalid, cmd_valid};
  assign control_handshakes = {csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, csr_irq};

  always @(posedge clk) begin
    #(period_ns * 0.1);
    core_settled = core_handshakes;
    #(period_ns * 0.8);
    if (edge_checking && core_handshakes !== core_settled)
      fail($sformatf("core handshake changed between clk edges: idx_tready %b>%b line_tvalid %b>%b cmd_valid %b>%b",
                     core_settled[2], core_handshakes[2], core_settled[1], core_handshakes[1], core_settled[0],
                     core_handshakes[0]));
  end

  always @(posedge ctl_clk) begin
    #(period_ns * 0.1);
    control_settled = control_handshakes;
    #(period_ns * 1.8);
    if (edge_checking && control_handshakes !== control_settled)
      fail($sformatf("control output changed between ctl_clk edges: awready wready bvalid arready rvalid irq %b>%b",
                     control_settled, control_handshakes));
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic power_on();
    rst_n     = 1'b0;
    ctl_rst_n = 1'b0;
    cycles(10);
    #(period_ns * 0.3);
    ctl_rst_n = 1'b1;
    cycles(2);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    cycles(8);
    u_source.checking  = 1;
    u_sink.checking    = 1;
    u_channel.checking = 1;
    u_csr.checking     = 1;
    edge_checking      = 1;
  endtask

  // In test mode the reset ports bypass their synchronizers and reach the ports between edges,
  // so the edge check is off for as long as test_mode is high.
  task automatic set_test_mode(bit on);
    edge_checking = !on;
    test_mode     = on;
  endtask

  // Asserted 0.3 cycle ahead of a clk edge, at a point where some handshake output is high, so
  // that the edge check sees whether the reset reaches the ports between edges.
  task automatic assert_core_reset(bit bypass = 0);
    do begin
      @(posedge clk);
      #(period_ns * 0.7);
    end while (!(idx_tready || line_tvalid || cmd_valid));
    $display("rst_n falls at %t with idx_tready %b line_tvalid %b cmd_valid %b%s", $realtime, idx_tready,
             line_tvalid, cmd_valid, bypass ? " in test mode" : "");
    if (bypass)
      set_test_mode(1);
    rst_n = 1'b0;
    if (bypass) begin
      #(period_ns * 0.1);
      if (idx_tready !== 1'b0 || line_tvalid !== 1'b0 || cmd_valid !== 1'b0)
        fail("idx_tready, line_tvalid or cmd_valid still high in test mode after rst_n fell");
    end
    repeat (RESET_EDGES) @(posedge clk);
    #(period_ns * 0.1);
    if (idx_tready !== 1'b0 || line_tvalid !== 1'b0 || cmd_valid !== 1'b0)
      fail($sformatf("idx_tready, line_tvalid or cmd_valid still high %0d edges after rst_n fell", RESET_EDGES));

    // Both synchronizer stages hold 0 by now, so leaving test mode does not release the reset.
    if (bypass)
      set_test_mode(0);
    tick();
  endtask

  // Asserted 0.3 clk cycle ahead of a ctl_clk edge, with no control access under way.
  task automatic assert_control_reset(bit bypass = 0);
    do begin
      @(posedge ctl_clk);
      #(period_ns * 1.7);
    end while (!(csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid));
    $display("ctl_rst_n falls at %t with csr_awready %b csr_wready %b csr_arready %b%s", $realtime, csr_awready,
             csr_wready, csr_arready, bypass ? " in test mode" : "");
    if (bypass)
      set_test_mode(1);
    ctl_rst_n = 1'b0;
    if (bypass) begin
      #(period_ns * 0.1);
      if (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0 || csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0)
        fail("a control port ready or valid still high in test mode after ctl_rst_n fell");
      @(posedge ctl_clk);
      #(period_ns * 0.1);
      if (csr_irq !== 1'b0)
        fail("csr_irq still high in test mode at the first ctl_clk edge after ctl_rst_n fell");
      @(posedge ctl_clk);
    end else begin
      repeat (RESET_EDGES) @(posedge ctl_clk);
    end
    #(period_ns * 0.1);
    if (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0 || csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0)
      fail($sformatf("a control port ready or valid still high %0d edges after ctl_rst_n fell", RESET_EDGES));
    if (bypass)
      set_test_mode(0);
    tick();
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    tick();
  endtask

  task automatic release_control_reset();
    @(posedge clk);
    #(period_ns * 0.4);
    ctl_rst_n = 1'b1;
    tick();
  endtask

  // ==========================================================================
  // dense: aligned, even and odd element offsets
  // ==========================================================================
  task automatic test_dense();
    real rate;
    load("dense");
    csr_write(IRQ_ENABLE, 32'h1);
    for (int item = 0; item < 4; item++)
      run_job(item, profile(item == 3 ? 25 : 0, 100, 100, 4, 40));
    for (int item = 4; item < 7; item++) begin
      record(1);
      run_job(item, profile(0, 100, 100, 20, 60));
      rate = cycles_per_line(32, job_lines(item) - 32);
      $display("dense element offset %0d: %.3f cycles per line", cases[item].base % 64 / 4, rate);
      record(0);
    end

    // D2: odd offset with every slot holding a reservation, the count from the model
    record(1);
    run_job(7, profile(0, 100, 100, LONG_LATENCY, LONG_LATENCY));
    $display("dense element offset 1 at latency %0d: %.3f cycles per line", LONG_LATENCY,
             cycles_per_line(32, job_lines(7) - 32));
    record(0);

    // odd offset with returns out of order inside the window's round trip
    record(1);
    run_job(8, profile(0, 100, 100, JITTER_LATENCY_MIN, JITTER_LATENCY_MAX));
    rate = cycles_per_line(32, job_lines(8) - 32);
    record(0);
    $display("dense element offset 1 at latency %0d to %0d: %.3f cycles per line", JITTER_LATENCY_MIN,
             JITTER_LATENCY_MAX, rate);
    if (rate > DENSE_CYCLES_PER_LINE)
      fail($sformatf("dense at an odd offset: %.3f cycles per line at latency %0d to %0d, above %.2f", rate,
                     JITTER_LATENCY_MIN, JITTER_LATENCY_MAX, DENSE_CYCLES_PER_LINE));
  endtask

  // ==========================================================================
  // scatter: every index in its own line, then reuse beyond the table
  // ==========================================================================
  task automatic test_scatter();
    load("scatter");
    csr_write(IRQ_ENABLE, 32'h1);
    record(1);
    run_job(0, profile(0, 100, 100, 20, 80));
    $display("scatter: %.3f reads per cycle", reads_per_cycle(128, cases[0].count - 128));
    record(0);
    run_job(1, profile(10, 90, 70, 4, 40));
    run_job(2, profile(0, 100, 100, 4, 200));
    run_job(3, profile(20, 50, 80, 4, 60));
    run_job(4, profile(0, 100, 100, 4, 30));
  endtask

  // ==========================================================================
  // workload: sustained dense then scattered traffic
  // ==========================================================================
  task automatic test_workload();
    real dense_rate;
    real scatter_rate;
    load("workload");
    csr_write(IRQ_ENABLE, 32'h1);
    record(1);
    run_job(0, profile(0, 100, 100, 30, 90));
    dense_rate = cycles_per_line(job_lines(0) / 8, job_lines(0) * 7 / 8);
    record(0);
    record(1);
    run_job(1, profile(0, 100, 100, 30, 90));
    scatter_rate = reads_per_cycle(cases[1].count / 8, cases[1].count * 7 / 8);
    record(0);
    $display("FIGURE dense_cycles_per_line %.4f", dense_rate);
    $display("FIGURE scatter_reads_per_cycle %.4f", scatter_rate);
  endtask

  // ==========================================================================
  // idle: registers set, clock running, no traffic
  // ==========================================================================
  task automatic test_idle();
    csr_write(BASE_LO, 32'h0012_3440);
    csr_write(BASE_HI, 32'h1);
    csr_write(COUNT, 32'd4096);
    csr_write(IRQ_ENABLE, 32'h1);
    csr_expect(BASE_LO, 32'h0012_3440, "BASE_LO");
    csr_expect(BASE_HI, 32'h1, "BASE_HI");
    csr_expect(COUNT, 32'd4096, "COUNT");
    u_watchdog.waiting_for = "the end of the idle period";
    for (int i = 0; i < 3000; i++) begin
      tick();
      if (cmd_valid || line_tvalid || csr_irq)
        fail("cmd_valid, line_tvalid or csr_irq high with no job");
    end
    csr_expect(STATUS, 32'h0, "STATUS when idle");
    csr_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS when idle");
  endtask

  // ==========================================================================
  // reset_core: core reset alone in mid-traffic
  // ==========================================================================
  task automatic core_reset_in_job(int item, int after_lines, bit with_strays, bit bypass = 0);
    int job;
    job = next_job++;
    begin_job(item, job, profile(0, 100, 100, 10, 60));
    if (with_strays) begin
      u_channel.stray_requests = 2;
      cycles(8);
      csr_expect(DROPPED, 32'd2, "DROPPED before the core reset");
    end
    u_watchdog.waiting_for = "traffic before the core reset";
    while (u_sink.expected.size() > job_lines(item) - after_lines || u_channel.outstanding.size() == 0)
      tick();
    $display("core reset with %0d lines sent, %0d beats taken, %0d reads in flight",
             after_lines, u_source.taken_in_job(job), u_channel.outstanding.size());

    // valid and ready held high at every port while the core is in reset
    u_sink.ready_percent    = 100;
    u_channel.ready_percent = 100;
    assert_core_reset(bypass);
    cycles(6);
    u_channel.stray_requests = 2;
    csr_expect(STATUS, 32'h2, "STATUS in core reset");
    csr_expect(IRQ_STATUS, 32'h0, "DONE of a job abandoned by the core reset");
    csr_expect(BASE_LO, cases[item].base[31:0], "BASE_LO kept through the core reset");
    csr_expect(COUNT, cases[item].count, "COUNT kept through the core reset");
    csr_expect(IRQ_ENABLE, 32'h1, "IRQ_ENABLE kept through the core reset");
    csr_write(CTRL, 32'h1, SLVERR);
    u_source.flush();
    u_sink.flush();

    // next case, offered from inside the reset
    job  = next_job++;
    item = item + 1;
    apply(profile(0, 100, 100, 4, 50));
    u_channel.hold = 0;
    step(CHANNEL, item, job);
    step(STREAM, item, job);
    write_job_registers(item);
    cycles(4);

    // START in the first control cycle after the reset ends, retried while refused
    release_core_reset();
    u_source.started_job = job;
    csr_post_write(CTRL, 32'h1, 4'hF, response);
    for (int tries = 0; response == SLVERR; tries++) begin
      if (u_source.taken_in_job(job) != 0)
        fail("beats taken after a refused START");
      if (tries == 8)
        fail("START still refused 8 writes after the core reset ended");
      csr_post_write(CTRL, 32'h1, 4'hF, response);
    end
    if (response !== OKAY)
      fail($sformatf("START after the core reset answered %b", response));
    tick();
    csr_expect(DROPPED, 32'd0, "DROPPED after the core reset");
    end_job(item, job);
  endtask

  // The store is filled with 63 elements for macro 0, which drain one per cycle after the last
  // return. The core is reset during the drains, and the jobs after it need room in every bank,
  // so a reserved count left behind by the reset shows as a read count off the model's.
  task automatic core_reset_in_drains(int delay);
    int job;
    job = next_job++;
    begin_job(4, job, profile(0, 100, 100, 4, 4));
    u_watchdog.waiting_for = "the input of the store-filling job";
    while (u_source.taken_in_job(job) < job_beats(4))
      tick();
    cycles(8);
    u_channel.hold = 0;
    u_watchdog.waiting_for = "the returns of the store-filling job";
    while (u_channel.outstanding.size() != 0)
      tick();
    cycles(delay);
    $display("core reset %0d cycles after the last return, %0d lines of %0d sent", delay,
             job_lines(4) - u_sink.expected.size(), job_lines(4));
    if (u_sink.expected.size() == 0)
      fail("the store drained before the core reset");
    assert_core_reset();
    cycles(6);
    u_source.flush();
    u_sink.flush();
    release_core_reset();
    wait_core_ready();
    run_job(5, profile(0, 100, 100, 4, 40));
    run_job(6, profile(0, 100, 100, 4, 40));
  endtask

  task automatic wait_core_ready();
    for (int tries = 0; tries < 20; tries++) begin
      csr_post_read(STATUS, value, response);
      tick();
      if (value == 32'h0)
        return;
    end
    fail("CORE_RESET still set 20 reads after the core reset ended");
  endtask

  task automatic test_reset_core();
    load("reset");
    csr_write(IRQ_ENABLE, 32'h1);
    core_reset_in_job(0, 40, 1);
    core_reset_in_job(2, 10, 0, 1);
    run_job(3, profile(10, 80, 90, 4, 40));
    foreach (DRAIN_DELAYS[i])
      core_reset_in_drains(DRAIN_DELAYS[i]);
  endtask

  // ==========================================================================
  // reset_ctl: control reset alone in mid-traffic
  // ==========================================================================
  task automatic test_reset_ctl();
    int          job;
    logic [31:0] status;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    load("reset");
    csr_write(IRQ_ENABLE, 32'h1);
    job = next_job++;
    begin_job(0, job, profile(0, 80, 100, 10, 60));
    u_watchdog.waiting_for = "traffic before the control reset";
    while (u_sink.expected.size() > job_lines(0) - 30)
      tick();

    // write and read offered through the reset, taken after it ends
    assert_control_reset();
    fork
      begin
        cycles(4);
        csr_post_write(IRQ_ENABLE, 32'h1, 4'hF, write_response);
      end
      begin
        cycles(6);
        csr_post_read(STATUS, status, read_response);
      end
      begin
        cycles(24);
        if (u_csr.aw_taken || u_csr.w_taken || u_csr.ar_taken)
          fail("control port took a transfer in reset");
        release_control_reset();
      end
    join
    if (write_response !== OKAY || read_response !== OKAY)
      fail("access after the control reset not answered OKAY");
    if (status !== 32'h1)
      fail($sformatf("STATUS right after the control reset reads %h, expected BUSY", status));
    tick();
    csr_expect(BASE_LO, 32'h0, "BASE_LO after the control reset");
    csr_expect(BASE_HI, 32'h0, "BASE_HI after the control reset");
    csr_expect(COUNT, 32'h0, "COUNT after the control reset");
    csr_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after the control reset");
    csr_expect(IRQ_ENABLE, 32'h1, "IRQ_ENABLE written after the control reset");
    end_job(0, job);

    // reset with DONE and csr_irq high, which must fall once the control logic is in reset
    job = next_job++;
    begin_job(3, job, profile(5, 90, 90, 4, 40));
    wait_done("DONE before the second control reset");
    assert_control_reset();
    @(posedge ctl_clk);
    #(period_ns * 0.1);
    if (csr_irq !== 1'b0)
      fail($sformatf("csr_irq still high %0d ctl_clk edges after ctl_rst_n fell", RESET_EDGES + 1));
    cycles(10);
    release_control_reset();
    csr_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after the second control reset");
    csr_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the second control reset");
    csr_write(IRQ_ENABLE, 32'h1);
    run_job(2, profile(5, 90, 90, 4, 40));

    // the same in test mode, where the reset reaches the control logic at the first edge
    job = next_job++;
    begin_job(3, job, profile(0, 100, 100, 4, 40));
    wait_done("DONE before the control reset in test mode");
    assert_control_reset(1);
    cycles(10);
    release_control_reset();
    csr_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after the control reset in test mode");
    csr_write(IRQ_ENABLE, 32'h1);
    run_job(3, profile(0, 100, 100, 4, 40));
  endtask

  // ==========================================================================
  // limits: counts, errors, registers, poison and address wrap
  // ==========================================================================
  logic [31:0] register_model [8];

  function automatic logic [31:0] writable(logic [7:0] address);
    case (address)
      BASE_LO:    return 32'hFFFF_FFFC;
      BASE_HI:    return 32'h0000_0003;
      COUNT:      return 32'hFFFF_FFFF;
      IRQ_ENABLE: return 32'h0000_0001;
      default:    return 32'h0;
    endcase
  endfunction

  task automatic register_access(logic [7:0] address, bit is_write);
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [31:0] mask;
    logic [7:0]  word;
    data   = 32'(next_random(random_state));
    strobe = 4'(random_below(random_state, 16));
    word   = address & 8'hFC;
    if (word == CTRL || word == IRQ_STATUS)
      data[0] = 1'b0;
    if (is_write) begin
      csr_write(address, data, OKAY, strobe);
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}} & writable(word);
      if (word[7:5] == 3'b000)
        register_model[word[4:2]] = (register_model[word[4:2]] & ~mask) | (data & mask);
    end else begin
      csr_expect(address, word[7:5] == 3'b000 ? register_model[word[4:2]] : 32'h0,
                 $sformatf("register model at %h", address));
    end
  endtask

  task automatic test_registers();
    logic [7:0] addresses [17] = '{CTRL, STATUS, BASE_LO, BASE_HI, COUNT, IRQ_STATUS, IRQ_ENABLE, DROPPED,
                                   8'h20, 8'h3C, 8'h80, 8'hFC, 8'h01, 8'h0B, 8'h12, 8'h1D, 8'h23};
    for (int i = 0; i < 8; i++)
      register_model[i] = '0;
    foreach (addresses[i])
      csr_expect(addresses[i], 32'h0, "reset value");
    for (int i = 0; i < 80; i++)
      register_access(addresses[random_below(random_state, 17)], random_percent(random_state, 50));
    for (int i = 0; i < 8; i++)
      register_access(addresses[i], 0);

    // START needs strobe bit 0 and data bit 0
    csr_write(CTRL, 32'h1, OKAY, 4'hE);
    csr_write(CTRL, 32'h0, OKAY, 4'hF);
    cycles(20);
    csr_expect(STATUS, 32'h0, "STATUS after writes that are not a START");
    csr_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after writes that are not a START");
  endtask

  task automatic test_limits();
    int first_job;
    int job;
    test_registers();
    load("limits");
    csr_write(IRQ_ENABLE, 32'h1);

    // counts 0, 1, 7, 9, 17 and 1000, streamed back to back
    apply(profile(0, 100, 100, 4, 30));
    first_job = next_job;
    next_job += 6;
    for (int item = 0; item < 6; item++)
      step(STREAM, item, first_job + item);
    for (int item = 0; item < 6; item++) begin
      job = first_job + item;
      u_channel.hold = cases[item].held;
      step(CHANNEL, item, job);
      write_job_registers(item);
      start(job);
      if (item == 5) begin
        csr_expect(STATUS, 32'h1, "BUSY during the long job");
        csr_write(CTRL, 32'h1, SLVERR);
        csr_write(BASE_LO, 32'h7777_0000);
        csr_write(COUNT, 32'd3);
      end
      release_held(item, job);
      end_job(item, job);
    end

    // returns for tags not in flight
    u_channel.stray_requests = 3;
    cycles(12);
    csr_expect(DROPPED, 32'd3, "DROPPED after three stray returns");

    // address wrap, then poison with stray returns inside the job
    run_job(6, profile(0, 100, 100, 4, 20));
    run_job(7, profile(30, 70, 100, 4, 60));
    job = next_job++;
    begin_job(8, job, profile(10, 80, 80, 4, 40));
    cycles(30);
    u_channel.stray_requests = 2;
    end_job(8, job);
    csr_expect(DROPPED, 32'd5, "DROPPED after five stray returns");

    // interrupt enable and W1C
    csr_write(IRQ_ENABLE, 32'h0);
    job = next_job++;
    begin_job(2, job, profile(0, 100, 100, 4, 10));
    release_held(2, job);
    u_watchdog.waiting_for = "DONE with the interrupt disabled";
    while (u_sink.expected.size() != 0)
      tick();
    cycles(20);
    if (csr_irq !== 1'b0)
      fail("csr_irq high while IRQ_ENABLE is 0");
    csr_expect(IRQ_STATUS, 32'h1, "DONE with the interrupt disabled");
    csr_write(IRQ_STATUS, 32'h1, OKAY, 4'hE);
    csr_write(IRQ_STATUS, 32'h0, OKAY, 4'hF);
    csr_expect(IRQ_STATUS, 32'h1, "DONE after writes that do not clear it");
    csr_write(IRQ_ENABLE, 32'h1);
    cycles(6);
    if (csr_irq !== 1'b1)
      fail("csr_irq low with DONE set and enabled");
    done_on_time = 0;
    end_job(2, job);
    done_on_time = 1;
  endtask

  // ==========================================================================
  // pressure: full window, full table, all tags in flight
  // ==========================================================================
  task automatic fill_window(int item);
    int job;
    int taken;
    job = next_job++;
    begin_job(item, job, profile(0, 0, 100, 4, 40));
    u_watchdog.waiting_for = "the window to fill";
    cycles(800);
    taken = u_source.taken_in_job(job);
    if (taken != 2 * SLOTS)
      fail($sformatf("%0d beats taken with line_tready low, expected %0d (64 lines)", taken, 2 * SLOTS));
    if (!line_tvalid)
      fail("line_tvalid low with complete lines waiting");
    u_sink.ready_percent = 100;
    end_job(item, job);
  endtask

  // A line closed while its read waits for cmd_ready is not a victim, so the table fills with
  // pending entries and the input stalls until the reads are issued.
  task automatic pending_close(int item);
    int job;
    int taken;
    job = next_job++;
    begin_job(item, job, profile(0, 100, 0, 4, 40));
    u_watchdog.waiting_for = "a table of pending entries";
    cycles(300);
    taken = u_source.taken_in_job(job);
    cycles(100);
    $display("pending close, case %0d: %0d beats taken with cmd_ready low", item, taken);
    if (u_source.taken_in_job(job) != taken || taken < (MIN_DEPTH + 16) / LANES || taken >= job_beats(item) / 2)
      fail($sformatf("case %0d: input not stalled by a table of pending entries: %0d beats taken", item, taken));
    if (!cmd_valid || u_channel.reads != 0)
      fail($sformatf("case %0d: cmd_valid %b with %0d reads before cmd_ready rose", item, cmd_valid, u_channel.reads));
    u_channel.ready_percent = 100;
    end_job(item, job);
  endtask

  task automatic test_pressure();
    int job;
    int taken;
    int reads;
    load("pressure");
    csr_write(IRQ_ENABLE, 32'h1);

    // window full with line_tready low
    fill_window(0);

    // table full of pending entries with cmd_ready low
    job = next_job++;
    begin_job(1, job, profile(0, 100, 0, 4, 40));
    cycles(300);
    taken = u_source.taken_in_job(job);
    cycles(100);
    if (u_source.taken_in_job(job) != taken || taken < MIN_DEPTH / LANES || taken >= job_beats(1) / 2)
      fail($sformatf("input not stalled by a table of pending entries: %0d beats taken", taken));
    if (!cmd_valid)
      fail("cmd_valid low with pending entries");
    u_channel.ready_percent = 100;
    reads = u_channel.reads;
    cycles(32);
    $display("pressure: %0d beats taken with cmd_ready low, %0d reads in the next 32 cycles", taken,
             u_channel.reads - reads);
    if (u_channel.reads - reads < MIN_DEPTH)
      fail($sformatf("only %0d reads in 32 cycles after cmd_ready rose on a full table", u_channel.reads - reads));
    end_job(1, job);

    // all tags in flight with a long latency
    u_channel.most_in_flight = 0;
    run_job(2, profile(0, 100, 100, 300, 360));
    if (u_channel.most_in_flight != TAGS)
      fail($sformatf("at most %0d reads in flight, expected all %0d tags", u_channel.most_in_flight, TAGS));

    // entry closed by its count, then by a lane pair conflict, before its read is issued
    pending_close(3);
    pending_close(4);

    // slots of a slow job return after its input has gone idle
    job = next_job++;
    begin_job(5, job, profile(0, 100, 100, 250, 400));
    u_watchdog.waiting_for = "the input of the slow job";
    while (u_source.taken_in_job(job) < job_beats(5))
      tick();
    cycles(20);
    taken = u_sink.sent_job == job ? u_sink.sent_in_job : 0;
    $display("slow job: input taken with %0d of %0d lines sent", taken, job_lines(5));
    if (taken > job_lines(5) / 4)
      fail($sformatf("slow job: %0d lines sent before its input went idle", taken));
    end_job(5, job);
    run_job(6, profile(0, 100, 100, 4, 40));
    run_job(7, profile(0, 100, 100, 4, 40));
    fill_window(0);

    // returns in bursts, each writing macro 0 and deferring an element
    returns_in_bursts(8);
  endtask

  // Returns are held until the window has stopped the input, then let through back to back, so
  // the deferred elements drain only after each burst.
  task automatic returns_in_bursts(int item);
    int job;
    int bursts;
    job = next_job++;
    begin_job(item, job, profile(0, 100, 100, MIN_LATENCY, MIN_LATENCY + 4));
    u_channel.longest_burst = 0;
    u_watchdog.waiting_for = "the bursts of returns";
    for (bursts = 0; u_source.taken_in_job(job) < job_beats(item) || u_channel.outstanding.size() != 0; bursts++) begin
      u_channel.hold = 1;
      cycles(BURST_HOLD);
      if (bursts == 0 && u_source.taken_in_job(job) != 2 * SLOTS)
        fail($sformatf("%0d beats taken with every return held, expected %0d (64 lines)",
                       u_source.taken_in_job(job), 2 * SLOTS));
      u_channel.hold = 0;
      cycles(BURST_OPEN);
    end
    $display("bursts: %0d, longest run of returns %0d", bursts, u_channel.longest_burst);
    if (u_channel.longest_burst < SLOTS)
      fail($sformatf("bursts: longest run of returns %0d, expected at least %0d", u_channel.longest_burst, SLOTS));
    end_job(item, job);
  endtask

  // ==========================================================================
  // review: one case per finding
  // ==========================================================================
  // R1: the return of a line's first read is swept across the arrival of its second beat.
  task automatic test_capture_sweep();
    int    job;
    int    reads [12];
    string text;
    for (int delay = 0; delay < 12; delay++) begin
      job = next_job++;
      apply(profile(0, 100, 100, 4, 4));
      u_channel.hold = 1;
      step(CHANNEL, 0, job);
      step(STREAM, 0, job);
      write_job_registers(0);
      void'(u_source.pending.pop_back());
      start(job);
      u_watchdog.waiting_for = "the first read of the R1 case";
      while (u_channel.reads == 0)
        tick();
      cycles(8);
      if (delay < 4) begin
        u_channel.hold = 0;
        cycles(4 - delay);
        u_source.add_beat(beat_for(0, job, 1));
      end else begin
        u_source.add_beat(beat_for(0, job, 1));
        cycles(delay - 4);
        u_channel.hold = 0;
      end
      end_job(0, job);
      reads[delay] = u_channel.reads;
    end
    text = "";
    foreach (reads[delay])
      text = {text, $sformatf(" %0d", reads[delay])};
    $display("R1 reads as the return moves later:%s", text);
    for (int delay = 1; delay < 12; delay++)
      if (reads[delay] > reads[delay - 1])
        fail("R1: a later return gave more reads");
    if (reads[0] != 2 || reads[11] != 1)
      fail("R1: the sweep did not cross the capture cycle");
  endtask

  function automatic beat_t beat_for(int item, int job, int b);
    beat_t beat;
    for (int i = 0; i < LANES; i++)
      beat.data[32*i +: 32] = job_index(item, b * LANES + i);
    beat.job  = job;
    beat.beat = b;
    return beat;
  endfunction

  task automatic test_review();
    real rate;
    load("review");
    csr_write(IRQ_ENABLE, 32'h1);
    test_capture_sweep();

    // R2: single index at the minimum latency, then idle
    run_job(1, profile(0, 100, 100, MIN_LATENCY, MIN_LATENCY));
    u_watchdog.waiting_for = "the idle period after R2";
    for (int i = 0; i < 200; i++) begin
      tick();
      if (cmd_valid || line_tvalid)
        fail("R2: traffic after the job ended");
    end
    run_job(2, profile(0, 100, 100, MIN_LATENCY, MIN_LATENCY));

    // R4, R6, R8, R9 with the model's read counts; R6 fills the deferral store and reads lines again
    for (int item = 3; item < 7; item++)
      run_job(item, profile(0, 100, 100, 4, 40));

    // R4 rate
    record(1);
    run_job(7, profile(0, 100, 100, 20, 60));
    $display("R4 odd offset: %.3f cycles per line", cycles_per_line(32, job_lines(7) - 32));
    record(0);

    // D1: two interleaved streams at one read per line and 2.5 cycles per line
    record(1);
    run_job(8, profile(0, 100, 100, STREAMS_LATENCY, STREAMS_LATENCY));
    rate = cycles_per_line(8, job_lines(8) - 8);
    record(0);
    $display("D1 two streams at latency %0d: %.3f cycles per line, %0d reads for %0d lines", STREAMS_LATENCY, rate,
             u_channel.reads, cases[8].lines);
    if (rate > STREAMS_CYCLES_PER_LINE)
      fail($sformatf("two streams: %.3f cycles per line, above %.2f", rate, STREAMS_CYCLES_PER_LINE));
    if (u_channel.reads != cases[8].lines)
      fail($sformatf("two streams: %0d reads for %0d lines, each line must be read once", u_channel.reads,
                     cases[8].lines));

    // transpose, 16 reads with 48 deferred elements
    run_job(9, profile(0, 100, 100, 4, 40));

    // deferred element at the lane of its tag's other hit (0, 0), at 15 and 14, and at odd lane 5
    for (int item = 10; item < 13; item++)
      run_job(item, profile(0, 100, 100, 100, 200));

    // deferral refused, then deferral taken, on an entry found again after a request of other
    // lines, with the entry placed in each position of the table in turn
    for (int item = 13; item < 13 + 2 * MIN_DEPTH; item++)
      run_job(item, profile(0, 100, 100, 4, 40));

    // store exactly full, a bank at 7 with two deferrals due in one cycle, then 65 returns back
    // to back into macro 0
    run_job(61, profile(0, 100, 100, 4, 40));
    run_job(67, profile(0, 100, 100, 4, 40));
    u_channel.longest_burst = 0;
    run_job(62, profile(0, 100, 100, 4, 40));
    if (u_channel.longest_burst < SLOTS)
      fail($sformatf("one macro: longest run of returns %0d, expected at least %0d", u_channel.longest_burst, SLOTS));

    // poisoned and clean deferred elements in the store together
    run_job(63, profile(0, 100, 100, 4, 40));
    run_job(64, profile(10, 80, 90, 4, 30));

    // tags and slots reused while deferred elements wait
    run_job(66, profile(0, 100, 100, MIN_LATENCY, MIN_LATENCY + 4));
    run_job(66, profile(0, 60, 100, MIN_LATENCY, MIN_LATENCY + 8));

    // D3, D4: transpose with a poisoned line as the last job, its drains after the last return
    run_job(65, profile(0, 100, 100, 4, 40));
    u_watchdog.waiting_for = "the idle period after the transpose";
    for (int i = 0; i < 200; i++) begin
      tick();
      if (cmd_valid || line_tvalid)
        fail("traffic after the transpose ended");
    end
    csr_expect(STATUS, 32'h0, "STATUS after the transpose");

    // F1: stray return at the edge that accepts its tag's command
    test_stray_return();
  endtask

  // ==========================================================================
  // random: the model's random jobs under random timing
  // ==========================================================================
  task automatic test_random();
    int       job;
    profile_t job_profile;
    string    name;
    name = $sformatf("random_%0d", seed);
    load(name);
    csr_write(IRQ_ENABLE, 32'h1);
    for (int item = 0; item < cases_loaded; item++) begin
      job_profile.gap         = random_percent(random_state, 50) ? 0 : random_below(random_state, 60);
      job_profile.line_ready  = random_percent(random_state, 50) ? 100 : 30 + random_below(random_state, 70);
      job_profile.cmd_ready   = random_percent(random_state, 50) ? 100 : 40 + random_below(random_state, 60);
      job_profile.latency_min = MIN_LATENCY + random_below(random_state, 20);
      job_profile.latency_max = job_profile.latency_min + random_below(random_state, 150);
      job = next_job++;
      begin_job(item, job, job_profile);
      if (random_percent(random_state, 25)) begin
        u_channel.stray_requests = 1 + random_below(random_state, 2);
        strays_sent += u_channel.stray_requests;
      end
      if (cases[item].held && cases[item].count != 0 && random_percent(random_state, 30))
        csr_write(CTRL, 32'h1, SLVERR);
      release_held(item, job);
      end_job(item, job);
    end
    csr_expect(DROPPED, 32'(strays_sent), "DROPPED after the stray returns");
  endtask

  // ==========================================================================
  // picker: one bank group twice in a row while another group waits
  // ==========================================================================
  // The first read waits in the command register until every line of the job is pending, so the
  // port order of the rest follows from the bank rule alone.
  logic [27:0] picker_reads[$];
  bit          picker_recording = 0;

  always @(posedge clk)
    if (picker_recording && cmd_valid && cmd_ready)
      picker_reads.push_back(cmd_addr);

  function automatic void bank_rule_order(logic [27:0] held, logic [27:0] lines[$], ref logic [27:0] order[$]);
    logic [3:0] last;
    int         chosen;
    order.delete();
    order.push_back(held);
    last = held[3:0];
    foreach (lines[i])
      if (lines[i] == held) begin
        lines.delete(i);
        break;
      end
    while (lines.size() != 0) begin
      chosen = 0;
      foreach (lines[i])
        if (lines[i][3:0] != last) begin
          chosen = i;
          break;
        end
      order.push_back(lines[chosen]);
      last = lines[chosen][3:0];
      lines.delete(chosen);
    end
  endfunction

  function automatic void distinct_lines(int item, int count, ref logic [27:0] lines[$]);
    logic [33:0] address;
    lines.delete();
    for (int p = 0; p < count; p++) begin
      address = element_address(cases[item].base, job_index(item, p));
      if (!(address[33:6] inside {lines}))
        lines.push_back(address[33:6]);
    end
  endfunction

  function automatic int group_repeat(logic [27:0] order[$]);
    for (int k = 0; k + 1 < order.size(); k++)
      if (order[k][1:0] == order[k + 1][1:0])
        for (int j = k + 2; j < order.size(); j++)
          if (order[j][1:0] != order[k][1:0])
            return k;
    return -1;
  endfunction

  // With end_entries set, the job's reads before its last beat are issued with their returns held,
  // so that their entries stay open. The last beat comes with cmd_ready low, its first two lines
  // take the last two entries and its other two replace entries 0 and 1.
  task automatic picker_job(int item, bit group_repeated, bit end_entries = 0);
    int          job;
    int          k;
    int          early_reads;
    logic [27:0] lines[$];
    logic [27:0] expected[$];
    logic [27:0] order[$];
    string       text;
    job = next_job++;
    picker_reads.delete();
    picker_recording = 1;
    if (end_entries) begin
      apply(profile(0, 100, 100, 4, 40));
      u_channel.hold = 1;
      step(CHANNEL, item, job);
      step(STREAM, item, job);
      write_job_registers(item);
      void'(u_source.pending.pop_back());
      start(job);
      distinct_lines(item, (job_beats(item) - 1) * LANES, lines);
      u_watchdog.waiting_for = $sformatf("the first reads of picker job %0d", job);
      while (u_channel.reads < lines.size())
        tick();
      u_channel.ready_percent = 0;
      cycles(4);
      u_source.add_beat(beat_for(item, job, job_beats(item) - 1));
    end else begin
      begin_job(item, job, profile(0, 100, 0, 4, 40));
    end
    u_watchdog.waiting_for = $sformatf("the input of picker job %0d", job);
    while (u_source.taken_in_job(job) < job_beats(item))
      tick();
    cycles(40);
    early_reads = picker_reads.size();
    if (!cmd_valid || u_channel.reads != early_reads)
      fail($sformatf("picker job %0d: cmd_valid %b with %0d reads while cmd_ready is low", job, cmd_valid,
                     u_channel.reads));

    // lines not yet read in allocation order, then the rule's order behind the held read
    distinct_lines(item, cases[item].count, lines);
    foreach (picker_reads[i])
      foreach (lines[j])
        if (lines[j] == picker_reads[i]) begin
          lines.delete(j);
          break;
        end
    bank_rule_order(cmd_addr, lines, expected);

    u_channel.ready_percent = 100;
    u_channel.hold          = 0;
    end_job(item, job);
    picker_recording        = 0;

    text = "";
    for (int i = early_reads; i < picker_reads.size(); i++) begin
      order.push_back(picker_reads[i]);
      text = {text, $sformatf(" %h", picker_reads[i])};
    end
    $display("picker job %0d: %0d reads before the hold, then%s", job, early_reads, text);
    if (order != expected)
      fail($sformatf("picker job %0d: reads out of the bank rule's order, expected %p", job, expected));
    if (!group_repeated)
      return;
    k = group_repeat(order);
    if (k < 0)
      fail($sformatf("picker job %0d: no two reads in a row to one bank group while another group waits", job));
    $display("picker job %0d: lines %h and %h in bank group %0d in a row while another group waits", job,
             order[k], order[k + 1], order[k][1:0]);
  endtask

  // Case 2 fills the table, so that the oldest line in the held read's bank lands in each entry in
  // turn in the cases after it. The last two cases cover entries 0 and 23.
  task automatic test_picker();
    load("picker");
    csr_write(IRQ_ENABLE, 32'h1);
    picker_job(0, 1);
    picker_job(1, 1);
    run_job(2, profile(0, 100, 100, 4, 40));
    for (int item = 3; item < cases_loaded - 2; item++)
      picker_job(item, 0);
    picker_job(cases_loaded - 2, 0, 1);
    picker_job(cases_loaded - 1, 0, 1);
  endtask

  // ==========================================================================
  // stray_return: stray return at the edge that accepts its tag's command
  // ==========================================================================
  // The stray is dropped and leaves the entry open, so the second beat shares the read already
  // accepted. The beat is taken 20 edges after edge A, and then 1 to 5 edges before it. Taken 3 edges
  // before A, its lanes reach the table in the cycle after A, where the stray must refuse no merge.
  localparam int STRAY_RETURN_EDGE   = 200;
  localparam int STRAY_BEAT_EDGES[6] = '{20, -1, -2, -3, -4, -5};

  function automatic string edge_from_a(longint offset);
    return offset < 0 ? $sformatf("A - %0d", -offset) : $sformatf("A + %0d", offset);
  endfunction

  task automatic stray_return_job(int beat_edge);
    int          job;
    int          strays;
    int          beat_step;
    int          stray_step;
    longint      beat_cycle;
    longint      accept_cycle;
    logic [6:0]  tag;
    logic [27:0] line;

    // 16 indices of one random line in two beats
    line            = 28'(next_random(random_state));
    cases[0].base   = '0;
    cases[0].count  = ELEMENTS;
    cases[0].listed = 0;
    cases[0].first  = {line, 4'h0};
    cases[0].stride = 32'h1;
    cases[0].reads  = 1;
    cases[0].held   = 0;
    cases[0].exact  = 0;
    cases[0].lines  = 1;
    cases[0].poison = 0;
    cases_loaded    = 1;

    // first beat with cmd_ready low
    job = next_job++;
    apply(profile(0, 100, 0, STRAY_RETURN_EDGE, STRAY_RETURN_EDGE));
    u_channel.hold = 0;
    step(CHANNEL, 0, job);
    step(STREAM, 0, job);
    write_job_registers(0);
    void'(u_source.pending.pop_back());
    start(job);
    u_watchdog.waiting_for = "the read of the first beat";
    while (!cmd_valid || u_source.taken_in_job(job) == 0)
      tick();

    // Second beat, and command and stray at edge A. The source and the channel both drive at
    // falling edges, so a beat and a stray asked for in the same step are sampled at the same edge.
    tag          = cmd_tag;
    strays       = u_channel.strays;
    beat_step    = beat_edge > 0 ? beat_edge : 0;
    stray_step   = beat_edge > 0 ? 0 : -beat_edge;
    beat_cycle   = -1;
    accept_cycle = -1;
    for (int s = 0; s < beat_step + stray_step + 2; s++) begin
      if (s == beat_step)
        u_source.add_beat(beat_for(0, job, 1));
      u_channel.ready_percent = s == stray_step ? 100 : 0;
      u_channel.accept_stray  = s == stray_step;
      tick();
      if (beat_cycle < 0 && u_source.taken_in_job(job) == 2)
        beat_cycle = u_channel.cycle;
      if (accept_cycle < 0 && u_channel.reads == 1)
        accept_cycle = u_channel.cycle;
    end
    if (u_channel.reads != 1 || u_channel.strays != strays + 1)
      fail($sformatf("stray return: %0d commands and %0d strays at edge A, expected one of each", u_channel.reads,
                     u_channel.strays - strays));
    if (beat_cycle < 0 || beat_cycle - accept_cycle != longint'(beat_edge))
      fail($sformatf("stray return: second beat taken at edge %s, expected %s", edge_from_a(beat_cycle - accept_cycle),
                     edge_from_a(beat_edge)));

    // real return at edge A + 200
    u_watchdog.waiting_for = "the return of the first read";
    while (u_channel.outstanding.size() != 0)
      tick();
    u_channel.ready_percent = 100;
    end_job(0, job);

    $display("stray return: line %h tag %0d, second beat at edge %s, %0d commands for the line", line, tag,
             edge_from_a(beat_edge), u_channel.reads);
    if (u_channel.reads != 1)
      fail($sformatf("stray return: %0d commands for line %h with the second beat at edge %s, expected 1",
                     u_channel.reads, line, edge_from_a(beat_edge)));
    csr_expect(DROPPED, 32'h1, "DROPPED after a stray at the accepting edge");
  endtask

  // Stray with the tag of a command that cmd_ready still holds. Two lines L and M take four lanes
  // each in all three beats of the job. After the first beat has opened both entries and the first
  // command waits, the second and third beats are taken at two edges in a row, so that the third
  // finds both lines open from the second, and a stray with the waiting command's tag is captured
  // at edge A; the command is accepted STRAY_HELD_EDGES later. The entries are open and not
  // issued, so the stray must neither close an entry nor refuse a merge onto its line, and each
  // line is read once. The third beat is taken 1 to 6 edges before A.
  localparam int STRAY_HELD_EDGES    = 4;
  localparam int STRAY_HELD_BEATS[6] = '{-1, -2, -3, -4, -5, -6};

  task automatic stray_held_job(int beat_edge);
    int          job;
    int          strays;
    int          beat_step;
    int          stray_step;
    int          accept_step;
    longint      beat_cycle;
    longint      stray_cycle;
    longint      accept_cycle;
    logic [6:0]  tag;
    logic [27:0] line[2];

    // lanes 0 to 3 of each beat in line L and lanes 4 to 7 in line M, four offsets of each per beat
    line[0] = 28'(next_random(random_state));
    line[1] = line[0] + 28'h1;
    for (int p = 0; p < 3 * LANES; p++)
      index_words[p] = {line[(p % LANES) / 4], 4'((p / LANES) * 4 + p % 4)};
    cases[0].base   = '0;
    cases[0].count  = 3 * LANES;
    cases[0].listed = 1;
    cases[0].first  = '0;
    cases[0].stride = '0;
    cases[0].reads  = 2;
    cases[0].held   = 0;
    cases[0].exact  = 0;
    cases[0].lines  = 2;
    cases[0].poison = 0;
    cases_loaded    = 1;

    // first beat with cmd_ready low
    job = next_job++;
    apply(profile(0, 100, 0, STRAY_RETURN_EDGE, STRAY_RETURN_EDGE));
    u_channel.hold = 0;
    step(CHANNEL, 0, job);
    step(STREAM, 0, job);
    write_job_registers(0);
    void'(u_source.pending.pop_back());
    void'(u_source.pending.pop_back());
    start(job);
    u_watchdog.waiting_for = "the read of the first beat";
    while (!cmd_valid || u_source.taken_in_job(job) == 0)
      tick();
    cycles(4);
    if (!cmd_valid || u_channel.reads != 0)
      fail("stray while the command is held: no command waiting after the first beat");

    // Second and third beats, stray at edge A with the waiting command's tag, and the command
    // accepted at A + STRAY_HELD_EDGES.
    tag          = cmd_tag;
    strays       = u_channel.strays;
    beat_step    = 0;
    stray_step   = beat_step + 1 - beat_edge;
    accept_step  = stray_step + STRAY_HELD_EDGES;
    beat_cycle   = -1;
    stray_cycle  = -1;
    accept_cycle = -1;
    for (int s = 0; s < accept_step + 2; s++) begin
      if (s == beat_step) begin
        u_source.add_beat(beat_for(0, job, 1));
        u_source.add_beat(beat_for(0, job, 2));
      end
      u_channel.ready_percent = s == accept_step ? 100 : 0;
      u_channel.accept_stray  = s == stray_step;
      tick();
      if (beat_cycle < 0 && u_source.taken_in_job(job) == 3)
        beat_cycle = u_channel.cycle;
      if (stray_cycle < 0 && u_channel.strays != strays)
        stray_cycle = u_channel.cycle;
      if (accept_cycle < 0 && u_channel.reads == 1)
        accept_cycle = u_channel.cycle;
    end
    u_channel.accept_stray = 0;
    if (u_channel.reads != 1 || u_channel.strays != strays + 1)
      fail($sformatf("stray while the command is held: %0d commands and %0d strays, expected one of each",
                     u_channel.reads, u_channel.strays - strays));
    if (accept_cycle - stray_cycle != longint'(STRAY_HELD_EDGES))
      fail($sformatf("stray while the command is held: command accepted at edge %s, expected %s",
                     edge_from_a(accept_cycle - stray_cycle), edge_from_a(STRAY_HELD_EDGES)));
    if (beat_cycle < 0 || beat_cycle - stray_cycle != longint'(beat_edge))
      fail($sformatf("stray while the command is held: third beat taken at edge %s, expected %s",
                     edge_from_a(beat_cycle - stray_cycle), edge_from_a(beat_edge)));

    // the first return STRAY_RETURN_EDGE edges after its command, then the other command
    u_watchdog.waiting_for = "the return of the first read";
    while (u_channel.outstanding.size() != 0)
      tick();
    u_channel.ready_percent = 100;
    end_job(0, job);

    $display("stray while the command is held: lines %h and %h, tag %0d, third beat at edge %s, %0d commands",
             line[0], line[1], tag, edge_from_a(beat_edge), u_channel.reads);
    if (u_channel.reads != 2)
      fail($sformatf("stray while the command is held: %0d commands for lines %h and %h with the third beat at edge %s, expected 2",
                     u_channel.reads, line[0], line[1], edge_from_a(beat_edge)));
    csr_expect(DROPPED, 32'h1, "DROPPED after a stray while the command is held");
  endtask

  // A core reset before each job clears DROPPED.
  task automatic test_stray_return();
    csr_write(IRQ_ENABLE, 32'h1);
    foreach (STRAY_BEAT_EDGES[i]) begin
      rst_n = 1'b0;
      cycles(6);
      release_core_reset();
      wait_core_ready();
      csr_expect(DROPPED, 32'h0, "DROPPED before the stray");
      stray_return_job(STRAY_BEAT_EDGES[i]);
    end
    foreach (STRAY_HELD_BEATS[i]) begin
      rst_n = 1'b0;
      cycles(6);
      release_core_reset();
      wait_core_ready();
      csr_expect(DROPPED, 32'h0, "DROPPED before the stray");
      stray_held_job(STRAY_HELD_BEATS[i]);
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "dense";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state           = seed_state(seed, 0);
    u_source.random_state  = seed_state(seed, 1);
    u_sink.random_state    = seed_state(seed, 2);
    u_channel.random_state = seed_state(seed, 3);
    u_csr.random_state     = seed_state(seed, 4);
    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);

    power_on();
    case (test_name)
      "dense":        test_dense();
      "scatter":      test_scatter();
      "workload":     test_workload();
      "idle":         test_idle();
      "reset_core":   test_reset_core();
      "reset_ctl":    test_reset_ctl();
      "limits":       test_limits();
      "pressure":     test_pressure();
      "review":       test_review();
      "random":       test_random();
      "picker":       test_picker();
      "stray_return": test_stray_return();
      default:        fail({"unknown test ", test_name});
    endcase
    cycles(20);
    if (u_sink.expected.size() != 0 || u_source.pending.size() != 0)
      fail("lines or beats left over at the end of the run");
    $display("run ends at %t", $realtime);
    $display("BENCH PASS");
    $finish;
  end

endmodule
