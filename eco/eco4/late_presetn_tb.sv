`timescale 1ns/1ps
// presetn pulses that the synchronizers resolve an edge late, swept over the clock phase
module late_presetn_tb;

  logic        clk_adc = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [7:0]  apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [3:0]  mod_dither;
  logic        ddc_valid;
  logic [15:0] ddc_data;
  logic [8:0]  scan_out;

  raisin_dec dut (
    .clk_adc    (clk_adc),
    .rst_adc_n  (rst_adc_n),
    .mod_valid  (1'b1),
    .mod_coarse (20'h0),
    .mod_fine   (24'h0),
    .mod_dither (mod_dither),
    .ddc_valid  (ddc_valid),
    .ddc_data   (ddc_data),
    .ddc_ready  (1'b1),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (9'h0),
    .scan_out   (scan_out)
  );

  localparam bit [7:0] ADDRESS_STEP = 8'h04;
  localparam bit [7:0] ADDRESS_DUMP = 8'h08;
  localparam bit [7:0] ADDRESS_DELAY = 8'h0C;
  localparam int PHASE_STEPS = 40;
  // presetn rises this long after E3 (ns)
  localparam real RISE_DELAYS[3] = '{0.020, 0.040, 0.080};
  // presetn falls this long before E1 (ns)
  localparam real FALL_LEAD = 0.020;

  typedef struct packed {
    bit [4:0]  step;
    bit [15:0] dump;
    bit [3:0]  delay;
    bit        freeze;
  } bank_t;

  localparam bank_t RESET_BANK = '{5'd10, 16'd4095, 4'd4, 1'b0};
  localparam bank_t WRITTEN_BANK = '{5'd14, 16'd255, 4'd9, 1'b0};

  real   adc_ns;
  real   pclk_ns;
  real   adc_phase_ns;
  real   rise_delay_ns;
  real   start_ns;
  string kit_name;
  string point_name;
  bit    running = 1'b0;
  bit    point_failed;
  bit    watching;
  bit    request_held;
  int    points = 0;
  int    failed_points = 0;
  int    hits = 0;

  function automatic bank_t loaded_bank();
    return '{dut.crossings.loaded_step, dut.crossings.loaded_dump, dut.crossings.loaded_delay,
             dut.crossings.loaded_freeze};
  endfunction

  function automatic bank_t active_bank();
    return '{dut.lms.active_step, dut.lms.active_dump, dut.lms.active_delay, dut.lms.active_freeze};
  endfunction

  function automatic string bank_text(bank_t bank);
    return $sformatf("step %0d dump %0d delay %0d freeze %0d", bank.step, bank.dump, bank.delay, bank.freeze);
  endfunction

  // One line for the first mismatch of each kind in a point
  bit reported[string];

  function automatic void fail(string kind, string message);
    if (!reported.exists(kind))
      $display("LATE PRESETN FAIL %s: %s", point_name, message);
    reported[kind] = 1'b1;
    point_failed = 1'b1;
  endfunction

  task automatic wait_until(real moment_ns);
    if (moment_ns > $realtime)
      #(moment_ns - $realtime);
  endtask

  // Clocks from absolute edge times, so that no rounding builds up
  task automatic drive_adc(real first_ns, real period_ns);
    for (int edge_index = 0; running; edge_index++) begin
      wait_until(first_ns + period_ns * edge_index);
      clk_adc = 1'b1;
      wait_until(first_ns + period_ns * (edge_index + 0.5));
      clk_adc = 1'b0;
    end
  endtask

  task automatic drive_pclk(real first_ns, real period_ns);
    for (int edge_index = 0; running; edge_index++) begin
      wait_until(first_ns + period_ns * edge_index);
      pclk = 1'b1;
      wait_until(first_ns + period_ns * (edge_index + 0.5));
      pclk = 1'b0;
    end
  endtask

  // Register bus, driven a tenth of a period after each edge
  task automatic after_edge();
    @(posedge pclk);
    #(0.1 * pclk_ns);
  endtask

  task automatic setup_phase(bit [7:0] address, bit [31:0] data);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
  endtask

  // Writes with psel high from one to the next, answered with no wait state
  task automatic write_burst(bit [7:0] addresses[$], bit [31:0] values[$]);
    after_edge();
    foreach (addresses[index]) begin
      setup_phase(addresses[index], values[index]);
      after_edge();
      apb_penable = 1'b1;
      if (apb_pready !== 1'b1)
        fail("setup", $sformatf("write of %0d to %02h gets a wait state", values[index], addresses[index]));
      after_edge();
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic idle(int edges);
    repeat (edges) @(posedge pclk);
  endtask

  // The request synchronizer's first flop keeps its old value over the
  // first clk_adc edge, or the first few, after the request toggles
  task automatic late_request(int edges = 1);
    @(posedge dut.crossings.bank_request or negedge running);
    if (!running)
      return;
    force dut.crossings.bank_request_sync.meta = 1'b0;
    repeat (edges) @(posedge clk_adc);
    #0.001;
    release dut.crossings.bank_request_sync.meta;
    request_held = 1'b1;
  endtask

  // The loaded bank keeps the reset values from the third clk_adc edge after
  // presetn falls until the check ends
  task automatic watch_loaded();
    bank_t bank;
    repeat (3) @(posedge clk_adc);
    while (watching) begin
      @(negedge clk_adc);
      bank = loaded_bank();
      if (watching && bank !== RESET_BANK)
        fail("loaded", $sformatf("loaded bank %s at %0.3f ns, expected the reset values", bank_text(bank), $realtime));
    end
  endtask

  task automatic start_point(string name);
    bank_t bank;

    points++;
    point_failed = 1'b0;
    reported.delete();
    point_name = name;
    start_ns = $realtime + pclk_ns;
    rst_adc_n = 1'b0;
    presetn = 1'b0;
    running = 1'b1;
    fork
      drive_adc(start_ns + adc_phase_ns, adc_ns);
      drive_pclk(start_ns + 0.5 * pclk_ns, pclk_ns);
    join_none

    // Power-up, then DUMP 255 with STEP 14 in one transfer and DELAY 9 in a
    // second, so the bank request is back at 0
    idle(4);
    #(0.1 * pclk_ns);
    presetn = 1'b1;
    idle(3);
    write_burst('{ADDRESS_DUMP, ADDRESS_STEP}, '{255, 14});
    idle(12);
    write_burst('{ADDRESS_DELAY}, '{9});
    idle(12);
    bank = loaded_bank();
    if (bank !== WRITTEN_BANK || dut.crossings.bank_request !== 1'b0)
      fail("setup", $sformatf("before the pulse: loaded bank %s, bank request %b", bank_text(bank),
                     dut.crossings.bank_request));

    // The datapath starts with that bank, and its first window with it
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    repeat (4) @(posedge clk_adc);
    bank = active_bank();
    if (bank !== WRITTEN_BANK)
      fail("setup", $sformatf("before the pulse: active bank %s", bank_text(bank)));
  endtask

  task automatic run_point();
    real e3_ns;
    real first_adc_edge_ns;
    real boundary_ns;
    bit  answered;
    bank_t bank;

    start_point($sformatf("%s clk_adc phase %0.4f ns, rise %0.0f ps after E3", kit_name, adc_phase_ns,
                          1000.0 * rise_delay_ns));

    // The setup phase of DUMP 1023 ends at E1, presetn falls FALL_LEAD
    // before E1, and the pclk synchronizer's first flop holds 1 over E1, so
    // the pclk side is reset only at E4 and E5
    fork
      late_request();
    join_none
    after_edge();
    setup_phase(ADDRESS_DUMP, 1023);
    fork
      begin
        #(0.9 * pclk_ns - FALL_LEAD);
        presetn = 1'b0;
        watching = 1'b1;
        watch_loaded();
      end
      begin
        #(0.9 * pclk_ns - FALL_LEAD / 2.0);
        force dut.apb_reset.meta = 1'b1;
        @(posedge pclk);
        #0.001;
        release dut.apb_reset.meta;
      end
    join_none
    after_edge();
    apb_penable = 1'b1;
    answered = apb_pready === 1'b1;
    after_edge();
    if (!answered || dut.apb_rst_n !== 1'b1)
      fail("setup", $sformatf("DUMP 1023 answered %b, pclk side out of reset at E2 %b", answered, dut.apb_rst_n));
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(posedge pclk);
    e3_ns = $realtime;
    fork
      begin
        @(posedge clk_adc);
        first_adc_edge_ns = $realtime;
      end
    join_none
    #(rise_delay_ns);
    presetn = 1'b1;

    // The next boundary must come well after the release, and the active
    // bank must take the reset values there
    repeat (8) @(posedge clk_adc);
    @(negedge clk_adc iff dut.lms.boundary);
    @(posedge clk_adc);
    boundary_ns = $realtime;
    @(negedge clk_adc);
    bank = active_bank();
    if (bank !== RESET_BANK)
      fail("active", $sformatf("active bank %s after the boundary at %0.3f ns, expected the reset values",
                     bank_text(bank), boundary_ns));
    watching = 1'b0;
    if (first_adc_edge_ns > e3_ns + rise_delay_ns)
      hits++;

    running = 1'b0;
    #(2.0 * pclk_ns);
    if (point_failed)
      failed_points++;
  endtask

  task automatic sweep(string name, real adc_period_ns, real pclk_period_ns);
    int before_points = points;
    int before_failed = failed_points;
    int before_hits = hits;
    kit_name = name;
    adc_ns = adc_period_ns;
    pclk_ns = pclk_period_ns;
    foreach (RISE_DELAYS[rise]) begin
      for (int step = 0; step < PHASE_STEPS; step++) begin
        adc_phase_ns = adc_ns * step / PHASE_STEPS;
        rise_delay_ns = RISE_DELAYS[rise];
        run_point();
      end
    end
    $display("LATE PRESETN %s: %0d points, %0d with no clk_adc edge from E3 to the rise, %0d failed", name,
             points - before_points, hits - before_hits, failed_points - before_failed);
  endtask

  // Second sweep, two pulses close together
  //
  // The first pulse rises RELEASE_LEAD periods before pclk edge P, and the
  // pclk synchronizer's first flop keeps 0 over P. DUMP 2781 is set up after
  // P, waits for the pclk side to leave reset, lands at P + 3 and ends its
  // access phase at P + 4. The second pulse falls gap_periods pclk periods
  // after the first rise and stays low over exactly three pclk edges. The
  // pclk synchronizer resolves this fall an edge late as well, and so does
  // the clk_adc side's synchronizer of the pclk reset.
  localparam real RELEASE_LEAD = 0.577;
  localparam real FIRST_GAP = 2.0;
  localparam real GAP_STEP = 0.0625;
  localparam int GAP_STEPS = 33;
  localparam int TWO_PULSE_PHASE_STEPS = 20;
  localparam bit [15:0] LATE_DUMP = 16'd2781;
  localparam bank_t AFTER_BANK = '{5'd12, 16'd300, 4'd6, 1'b0};

  real gap_periods;
  bit  request_out;
  bit  seen_held;
  int  request_hits = 0;

  // The clk_adc side's synchronizer of the pclk reset is the only clk_adc
  // flop that samples prst_n, so we hold its first stage by holding prst_n
  // at the crossing's input over one clk_adc edge. No pclk edge falls inside
  // the hold, because clk_adc is at least twice as fast. Holding the input
  // rather than the flop keeps the bench building on ECO 3's sources, which
  // have no such synchronizer.
  task automatic late_seen_reset();
    @(negedge dut.apb_rst_n or negedge running);
    if (!running)
      return;
    force dut.crossings.prst_n = 1'b1;
    @(posedge clk_adc);
    #0.001;
    release dut.crossings.prst_n;
    seen_held = 1'b1;
  endtask

  task automatic late_write();
    bit answered = 1'b0;

    #(0.1 * pclk_ns - 0.001);
    setup_phase(ADDRESS_DUMP, LATE_DUMP);
    after_edge();
    apb_penable = 1'b1;
    for (int waited = 0; waited < 8 && !answered; waited++) begin
      answered = apb_pready === 1'b1;
      if (!answered)
        after_edge();
    end
    after_edge();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!answered)
      fail("setup", $sformatf("DUMP %0d never answered", LATE_DUMP));
  endtask

  task automatic second_pulse(real fall_ns);
    wait_until(fall_ns);
    if (dut.apb_reset.meta !== 1'b1)
      fail("setup", "the pclk synchronizer has not taken the first release when presetn falls again");
    presetn = 1'b0;
    fork
      begin
        watching = 1'b1;
        watch_loaded();
      end
      late_seen_reset();
    join_none
    force dut.apb_reset.meta = 1'b1;
    @(posedge pclk);
    #0.001;
    release dut.apb_reset.meta;
    repeat (2) @(posedge pclk);
    #0.001;
    presetn = 1'b1;

    // The pclk reset clears a transfer started at the third edge at the fourth
    @(posedge pclk);
    request_out = dut.crossings.bank_request === 1'b1;
  endtask

  task automatic run_two_pulses();
    real rise_ns;
    real boundary_ns;
    bank_t bank;

    start_point($sformatf("two pulses %s clk_adc phase %0.4f ns, gap %0.4f pclk periods", kit_name, adc_phase_ns,
                          gap_periods));
    request_out = 1'b0;
    seen_held = 1'b0;

    // First pulse, low over four pclk edges
    after_edge();
    presetn = 1'b0;
    rise_ns = $realtime + (4.9 - RELEASE_LEAD) * pclk_ns;
    wait_until(rise_ns);
    if (dut.apb_reset.meta !== 1'b0)
      fail("setup", "the pclk synchronizer has not taken the first fall");
    presetn = 1'b1;
    force dut.apb_reset.meta = 1'b0;
    @(posedge pclk);
    #0.001;
    release dut.apb_reset.meta;

    fork
      late_write();
      second_pulse(rise_ns + gap_periods * pclk_ns);
    join

    // The pclk side comes back with the reset values
    repeat (3) @(posedge pclk);
    #(0.1 * pclk_ns);
    if (!seen_held)
      fail("setup", "the pclk reset never fell in the second pulse");
    if (dut.apb_rst_n !== 1'b1 || dut.cfg_dump !== 16'd4095)
      fail("pclk", $sformatf("after the second pulse: pclk reset %b, pclk DUMP %0d, expected 1 and 4095",
                     dut.apb_rst_n, dut.cfg_dump));

    // The loaded bank keeps the reset values up to the next boundary, and
    // the active bank takes them there
    repeat (16) @(posedge clk_adc);
    @(negedge clk_adc iff dut.lms.boundary);
    @(posedge clk_adc);
    boundary_ns = $realtime;
    @(negedge clk_adc);
    bank = active_bank();
    if (bank !== RESET_BANK)
      fail("active", $sformatf("active bank %s after the boundary at %0.3f ns, expected the reset values",
                     bank_text(bank), boundary_ns));
    watching = 1'b0;
    if (request_out)
      request_hits++;

    // A write after the reset loads
    write_burst('{ADDRESS_STEP, ADDRESS_DUMP, ADDRESS_DELAY}, '{12, 300, 6});
    idle(12);
    bank = loaded_bank();
    if (bank !== AFTER_BANK)
      fail("after", $sformatf("loaded bank %s after a write that follows the reset, expected %s", bank_text(bank),
                    bank_text(AFTER_BANK)));

    running = 1'b0;
    #(2.0 * pclk_ns);
    if (point_failed)
      failed_points++;
  endtask

  task automatic sweep_two_pulses(string name, real adc_period_ns, real pclk_period_ns);
    int before_points = points;
    int before_failed = failed_points;
    int before_hits = request_hits;
    kit_name = name;
    adc_ns = adc_period_ns;
    pclk_ns = pclk_period_ns;
    for (int gap = 0; gap < GAP_STEPS; gap++) begin
      for (int step = 0; step < TWO_PULSE_PHASE_STEPS; step++) begin
        adc_phase_ns = adc_ns * (step + 0.5) / TWO_PULSE_PHASE_STEPS;
        gap_periods = FIRST_GAP + GAP_STEP * gap;
        run_two_pulses();
      end
    end
    $display("LATE PRESETN two pulses %s: %0d points, %0d with the transfer started before the pclk reset, %0d failed",
             name, points - before_points, request_hits - before_hits, failed_points - before_failed);
  endtask

  // Third sweep, a staged bank with the next burst close behind
  //
  // STEP 12, one idle cycle, then DELAY 6, which ends while the STEP transfer
  // is still out and is staged. The next burst starts at once with DUMP 383
  // and goes on with reads of DUMP, so that apb_psel is still high when the
  // staged bank starts. The STEP transfer's request synchronizer keeps its
  // old value over one or two clk_adc edges and its acknowledge synchronizer
  // over as many pclk edges. The staged load must hold DELAY 6 without DUMP
  // 383, DUMP 383 must follow in a load of its own, and each burst must
  // become active at the first boundary after its window.
  //
  // A staged copy that kept following the pclk bank after its staging edge
  // would only take DUMP 383 if the staged start came two pclk edges or more
  // after DUMP 383 lands. With one edge late on each synchronizer, as silicon
  // allows, the staged start comes at most one edge after it, so we also run
  // every point with both synchronizers two edges late, beyond that model.
  // Two edges reach the case at ratios up to 3.6 but not at ASAP7's 6.
  localparam int LATE_EDGES[2] = '{1, 2};
  localparam int STAGED_PHASE_STEPS = 40;
  localparam int NEXT_READS = 8;
  localparam bit [15:0] NEXT_DUMP = 16'd383;
  localparam bank_t STEP_BANK = '{5'd12, 16'd255, 4'd9, 1'b0};
  localparam bank_t STAGED_BANK = '{5'd12, 16'd255, 4'd6, 1'b0};
  localparam bank_t NEXT_BANK = '{5'd12, 16'd383, 4'd6, 1'b0};

  int    late_edges;
  bit    acknowledge_held;
  bit    tracing;
  int    pclk_edge_count;
  int    landed_edge;
  int    start_edges[$];
  bank_t loads[$];
  real   load_times[$];
  int    staged_hits = 0;

  function automatic string late_text();
    return late_edges == 1 ? "1 edge" : $sformatf("%0d edges", late_edges);
  endfunction

  task automatic late_acknowledge(int edges);
    @(posedge dut.crossings.bank_acknowledge or negedge running);
    if (!running)
      return;
    force dut.crossings.bank_acknowledge_sync.meta = 1'b0;
    repeat (edges) @(posedge pclk);
    #0.001;
    release dut.crossings.bank_acknowledge_sync.meta;
    acknowledge_held = 1'b1;
  endtask

  // pclk edges that start a transfer, and the edge where DUMP 383 lands
  task automatic trace_pclk();
    bit request = dut.crossings.bank_request;
    while (tracing) begin
      @(posedge pclk);
      pclk_edge_count++;
      @(negedge pclk);
      if (dut.crossings.bank_request !== request) begin
        request = dut.crossings.bank_request;
        start_edges.push_back(pclk_edge_count);
      end
      if (landed_edge < 0 && dut.cfg_dump === NEXT_DUMP)
        landed_edge = pclk_edge_count;
    end
  endtask

  task automatic trace_loads();
    while (tracing) begin
      @(negedge clk_adc);
      if (dut.crossings.loaded_strobe === 1'b1) begin
        loads.push_back(loaded_bank());
        load_times.push_back($realtime);
      end
    end
  endtask

  // A write, then reads of the same register, in one burst
  task automatic write_and_read(bit [7:0] address, bit [31:0] value, int reads);
    after_edge();
    setup_phase(address, value);
    after_edge();
    apb_penable = 1'b1;
    after_edge();
    repeat (reads) begin
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      after_edge();
      apb_penable = 1'b1;
      if (apb_pready !== 1'b1 || apb_prdata !== value)
        fail("read", $sformatf("read of %02h returns %0d, ready %b, expected %0d", address, apb_prdata,
                      apb_pready, value));
      after_edge();
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic next_boundary(output real boundary_ns, output bank_t bank);
    @(negedge clk_adc iff dut.lms.boundary);
    @(posedge clk_adc);
    boundary_ns = $realtime;
    @(negedge clk_adc);
    bank = active_bank();
  endtask

  task automatic run_staged();
    real   window_ns = 4.0 * pclk_ns + 16.0 * adc_ns;
    real   first_ns;
    real   zero_ns;
    real   boundary_ns;
    real   staged_end_ns;
    real   next_end_ns;
    int    staged_take_edge;
    bank_t bank;

    start_point($sformatf("staged %s clk_adc phase %0.4f ns, %s late", kit_name, adc_phase_ns, late_text()));
    request_held = 1'b0;
    acknowledge_held = 1'b0;
    pclk_edge_count = 0;
    landed_edge = -1;
    start_edges.delete();
    loads.delete();
    load_times.delete();

    // Two boundaries give the dump period, and the bursts are placed so
    // that DELAY 6 ends between window_ns + 2 and window_ns + 3 pclk periods
    // before the next one
    next_boundary(first_ns, bank);
    next_boundary(zero_ns, bank);
    if (bank !== WRITTEN_BANK)
      fail("setup", $sformatf("active bank %s before the writes", bank_text(bank)));
    wait_until(2.0 * zero_ns - first_ns - window_ns - 8.1 * pclk_ns);

    tracing = 1'b1;
    fork
      late_request(late_edges);
      late_acknowledge(late_edges);
      trace_pclk();
      trace_loads();
    join_none
    fork
      begin
        write_burst('{ADDRESS_STEP}, '{12});
        write_burst('{ADDRESS_DELAY}, '{6});
        staged_end_ns = $realtime;
        staged_take_edge = pclk_edge_count + 1;
        write_and_read(ADDRESS_DUMP, NEXT_DUMP, NEXT_READS);
        next_end_ns = $realtime;
      end
      next_boundary(boundary_ns, bank);
    join

    // DELAY 6 applies at the first boundary after it, DUMP 383 at the next
    if (boundary_ns < staged_end_ns + window_ns || boundary_ns > next_end_ns)
      fail("setup", $sformatf("boundary at %0.3f ns, DELAY 6 ends at %0.3f ns and DUMP %0d at %0.3f ns",
                     boundary_ns, staged_end_ns, NEXT_DUMP, next_end_ns));
    if (bank !== STAGED_BANK)
      fail("active", $sformatf("active bank %s after the boundary at %0.3f ns, expected %s", bank_text(bank),
                     boundary_ns, bank_text(STAGED_BANK)));
    next_boundary(boundary_ns, bank);
    if (boundary_ns < next_end_ns + window_ns)
      fail("setup", $sformatf("boundary at %0.3f ns, DUMP %0d ends at %0.3f ns", boundary_ns, NEXT_DUMP,
                     next_end_ns));
    if (bank !== NEXT_BANK)
      fail("active", $sformatf("active bank %s after the boundary at %0.3f ns, expected %s", bank_text(bank),
                     boundary_ns, bank_text(NEXT_BANK)));
    tracing = 1'b0;
    repeat (2) @(negedge pclk);

    if (!request_held || !acknowledge_held)
      fail("setup", $sformatf("STEP transfer: request held %b, acknowledge held %b", request_held,
                     acknowledge_held));
    if (start_edges.size() != 3 || landed_edge < 0)
      fail("setup", $sformatf("%0d transfers, DUMP %0d landed %b", start_edges.size(), NEXT_DUMP,
                     landed_edge >= 0));
    else if (start_edges[1] <= staged_take_edge)
      fail("setup", $sformatf("DELAY 6 started at its own take edge %0d, not staged", start_edges[1]));
    else if (start_edges[1] >= landed_edge + 2)
      staged_hits++;

    if (loads.size() != 3) begin
      string text = "";
      foreach (loads[index])
        text = {text, $sformatf(", %s at %0.3f ns", bank_text(loads[index]), load_times[index])};
      fail("loads", $sformatf("%0d loads%s, expected 3", loads.size(), text));
    end else begin
      if (loads[0] !== STEP_BANK)
        fail("step", $sformatf("first load: loaded bank %s at %0.3f ns, expected %s", bank_text(loads[0]),
                     load_times[0], bank_text(STEP_BANK)));
      if (loads[1] !== STAGED_BANK || load_times[1] > next_end_ns)
        fail("staged", $sformatf("staged load: loaded bank %s at %0.3f ns, expected %s before %0.3f ns",
                       bank_text(loads[1]), load_times[1], bank_text(STAGED_BANK), next_end_ns));
      if (loads[2] !== NEXT_BANK || load_times[2] < next_end_ns)
        fail("next", $sformatf("own load of DUMP %0d: loaded bank %s at %0.3f ns, expected %s after %0.3f ns",
                     NEXT_DUMP, bank_text(loads[2]), load_times[2], bank_text(NEXT_BANK), next_end_ns));
    end

    running = 1'b0;
    #(2.0 * pclk_ns);
    if (point_failed)
      failed_points++;
  endtask

  task automatic sweep_staged(string name, real adc_period_ns, real pclk_period_ns);
    kit_name = name;
    adc_ns = adc_period_ns;
    pclk_ns = pclk_period_ns;
    foreach (LATE_EDGES[late]) begin
      int before_points = points;
      int before_failed = failed_points;
      int before_hits = staged_hits;
      late_edges = LATE_EDGES[late];
      for (int step = 0; step < STAGED_PHASE_STEPS; step++) begin
        adc_phase_ns = adc_ns * (step + 0.5) / STAGED_PHASE_STEPS;
        run_staged();
      end
      $display("LATE PRESETN staged %s, %s late: %0d points, %0d with the staged start two edges after DUMP %0d lands, %0d failed",
               name, late_text(), points - before_points, staged_hits - before_hits, NEXT_DUMP,
               failed_points - before_failed);
    end
  endtask

  initial begin
    sweep("asap7", 0.8333, 5.0);
    sweep("ihp", 5.5555, 20.0);
    sweep_two_pulses("ratio 2", 1.0, 2.0);
    sweep_two_pulses("ratio 2.5", 1.0, 2.5);
    sweep_two_pulses("ratio 3", 1.0, 3.0);
    sweep_two_pulses("asap7", 0.8333, 5.0);
    sweep_two_pulses("ihp", 5.5555, 20.0);
    sweep_staged("ratio 2", 1.0, 2.0);
    sweep_staged("ratio 2.5", 1.0, 2.5);
    sweep_staged("ratio 3", 1.0, 3.0);
    sweep_staged("asap7", 0.8333, 5.0);
    sweep_staged("ihp", 5.5555, 20.0);
    if (failed_points == 0) begin
      $display("LATE PRESETN PASS %0d points", points);
      $finish;
    end
    $display("LATE PRESETN FAIL %0d of %0d points", failed_points, points);
    $fatal(1, "late presetn bench failed");
  end

endmodule
