// Replays one of the model's cases on raisin_dec and checks every port against it
module raisin_dec_tb;

  logic        clk_adc = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic        mod_valid = 1'b0;
  logic [19:0] mod_coarse = '0;
  logic [23:0] mod_fine = '0;
  logic [3:0]  mod_dither;
  logic        ddc_valid;
  logic [15:0] ddc_data;
  logic        ddc_ready = 1'b0;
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
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  raisin_dec dut (
    .clk_adc    (clk_adc),
    .rst_adc_n  (rst_adc_n),
    .mod_valid  (mod_valid),
    .mod_coarse (mod_coarse),
    .mod_fine   (mod_fine),
    .mod_dither (mod_dither),
    .ddc_valid  (ddc_valid),
    .ddc_data   (ddc_data),
    .ddc_ready  (ddc_ready),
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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Case contents
  typedef struct packed {
    bit        reset_n;
    bit        valid;
    bit [19:0] coarse;
    bit [23:0] fine;
    bit        ready;
    bit [3:0]  dither;
  } stim_line_t;

  typedef struct packed {
    int        cycle;
    bit [15:0] data;
  } out_line_t;

  typedef struct packed {
    int        cycle;
    byte       op;
    bit [7:0]  address;
    bit [31:0] data;
    bit        data_given;
    bit        error;
    bit        error_given;
    int        wait_cycles;
  } apb_line_t;

  typedef struct packed {
    int        cycle;
    bit [17:0] gain;
    bit [15:0] coupling;
  } coef_line_t;

  stim_line_t stim[$];
  out_line_t  expected_out[$];
  apb_line_t  accesses[$];
  apb_line_t  reset_events[$];
  coef_line_t coefficients[$];

  string test_name = "";
  real   period_ns = 1.0;
  real   pclk_ns = 6.0;
  int    failures = 0;

  // Run state
  int  cycle = -1;
  int  adc_acted_edge = 0;
  int  next_out = 0;
  int  transfers = 0;
  int  first_transfer = 0;
  int  last_transfer = 0;
  int  next_access = 0;
  int  next_reset_event = 0;
  int  apb_phase = 0;
  bit  [15:0] coupling_candidates[$];
  logic [3:0]  seen_dither;
  logic        seen_valid;
  logic [15:0] seen_data;

  localparam int IDLE = 0;
  localparam int SETUP = 1;
  localparam int ACCESS = 2;
  localparam int MAX_FAILURES = 20;
  localparam int MAX_WAIT_CYCLES = 200;

  // Reporting
  function automatic void report();
    if (test_name == "workload" && transfers > 1)
      $display("FIGURE clocks_per_sample %0.4f", real'(last_transfer - first_transfer) / real'(transfers - 1));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in test=%s", failures, test_name);
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s", message);
    $error("%s", message);
    if (failures >= MAX_FAILURES) begin
      report();
      $finish;
    end
  endfunction

  // Case files
  function automatic int open_case(string extension);
    string path = {"tests/cases/", test_name, ".", extension};
    int file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    return file;
  endfunction

  // Next line that is neither blank nor a comment, 0 at the end of the file
  function automatic bit next_line(int file, output string line);
    string word;
    while (1) begin
      line = "";
      if ($fgets(line, file) == 0)
        return 0;
      while (line.len() > 0 && line.getc(line.len() - 1) inside {"\n", "\r"})
        line = line.substr(0, line.len() - 2);
      if ($sscanf(line, "%s", word) == 1 && word.substr(0, 0) != "#")
        return 1;
    end
  endfunction

  function automatic void load_stim();
    int file = open_case("stim");
    string line;
    bit reset_n, valid, ready;
    bit [19:0] coarse;
    bit [23:0] fine;
    bit [3:0] dither;
    if (file == 0)
      return;
    while (next_line(file, line)) begin
      if ($sscanf(line, "%h %h %h %h %h %h", reset_n, valid, coarse, fine, ready, dither) != 6) begin
        fail($sformatf("unreadable stim line: %s", line));
        break;
      end
      stim.push_back('{reset_n, valid, coarse, fine, ready, dither});
    end
    $fclose(file);
  endfunction

  function automatic void load_out();
    int file = open_case("out");
    string line;
    int cycle_read;
    bit [15:0] data;
    if (file == 0)
      return;
    while (next_line(file, line)) begin
      if ($sscanf(line, "%d %h", cycle_read, data) != 2) begin
        fail($sformatf("unreadable out line: %s", line));
        break;
      end
      expected_out.push_back('{cycle_read, data});
    end
    $fclose(file);
  endfunction

  function automatic void split_words(string line, ref string words[$]);
    string word = "";
    byte character;
    words.delete();
    for (int index = 0; index <= line.len(); index++) begin
      character = index < line.len() ? line.getc(index) : " ";
      if (character inside {" ", "\t", "\n", "\r"}) begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else
        word = {word, string'(character)};
    end
  endfunction

  // Fields given as "-" are not checked
  function automatic void load_apb();
    int file = open_case("apb");
    string line;
    string words[$];
    int cycle_read, wait_value;
    bit [7:0] address;
    bit [31:0] data;
    bit data_given, error, error_given;
    byte op;
    if (file == 0)
      return;
    while (next_line(file, line)) begin
      split_words(line, words);
      op = words.size() >= 2 && words[1].len() == 1 ? words[1].getc(0) : 8'h00;
      if ($sscanf(words[0], "%d", cycle_read) != 1 || !(op inside {"L", "H", "W", "R", "G", "C"})
          || (!(op inside {"L", "H"}) && words.size() != 6)) begin
        fail($sformatf("unreadable apb line: %s", line));
        break;
      end
      if (op inside {"L", "H"}) begin
        reset_events.push_back('{cycle_read, op, 8'h00, 32'h0, 1'b0, 1'b0, 1'b0, -1});
        continue;
      end
      address = '0;
      data = '0;
      error = 1'b0;
      if ($sscanf(words[2], "%h", address) != 1)
        fail($sformatf("apb line without an address: %s", line));
      data_given = words[3] != "-" && $sscanf(words[3], "%h", data) == 1;
      error_given = words[4] != "-" && $sscanf(words[4], "%h", error) == 1;
      if (words[5] == "-" || $sscanf(words[5], "%d", wait_value) != 1)
        wait_value = -1;
      accesses.push_back('{cycle_read, op, address, data, data_given, error, error_given, wait_value});
    end
    $fclose(file);
  endfunction

  function automatic void load_coef();
    int file = open_case("coef");
    string line;
    int cycle_read;
    bit [17:0] gain;
    bit [15:0] coupling;
    if (file == 0)
      return;
    while (next_line(file, line)) begin
      if ($sscanf(line, "%d %h %h", cycle_read, gain, coupling) != 3) begin
        fail($sformatf("unreadable coef line: %s", line));
        break;
      end
      coefficients.push_back('{cycle_read, gain, coupling});
    end
    $fclose(file);
  endfunction

  task automatic wait_until(real moment_ns);
    if (moment_ns > $realtime)
      #(moment_ns - $realtime);
  endtask

  // clk_adc side
  // The outputs are 0 from the second edge after rst_adc_n falls to the second edge after it rises.
  function automatic bit adc_held(int index);
    return (index >= 1 && !stim[index - 1].reset_n) || (index >= 2 && !stim[index - 2].reset_n);
  endfunction

  // Outputs after edge index, sampled in the middle of the next cycle
  function automatic void check_adc_outputs(int index);
    seen_dither = mod_dither;
    seen_valid = ddc_valid;
    seen_data = ddc_data;
    if (index < adc_acted_edge)
      return;
    if ($isunknown(ddc_valid))
      fail($sformatf("ddc_valid is %b after edge %0d", ddc_valid, index));
    if ($isunknown(mod_dither))
      fail($sformatf("mod_dither is %b after edge %0d", mod_dither, index));
    if (adc_held(index) && ddc_valid !== 1'b0)
      fail($sformatf("ddc_valid high after edge %0d while clk_adc is in reset", index));
    if (adc_held(index) && mod_dither !== 4'h0)
      fail($sformatf("mod_dither %h after edge %0d while clk_adc is in reset", mod_dither, index));
    else if (mod_dither !== stim[index].dither)
      fail($sformatf("mod_dither after edge %0d: got %h, expected %h", index, mod_dither, stim[index].dither));
  endfunction

  // The same outputs right before the next edge must not have moved
  function automatic void recheck_adc_outputs(int index);
    if (index < adc_acted_edge)
      return;
    if (mod_dither !== seen_dither || ddc_valid !== seen_valid || ddc_data !== seen_data)
      fail($sformatf("outputs changed between edges %0d and %0d: mod_dither %h->%h ddc_valid %b->%b ddc_data %h->%h",
                     index, index + 1, seen_dither, mod_dither, seen_valid, ddc_valid, seen_data, ddc_data));
  endfunction

  function automatic void check_transfer(int index);
    bit transfer = index - 1 >= adc_acted_edge && ddc_valid === 1'b1 && ddc_ready === 1'b1;
    bit expected = next_out < expected_out.size() && expected_out[next_out].cycle == index;
    if (transfer) begin
      if (transfers == 0)
        first_transfer = index;
      last_transfer = index;
      transfers++;
    end
    if (transfer && expected) begin
      if (ddc_data !== expected_out[next_out].data)
        fail($sformatf("transfer at cycle %0d: got %h, expected %h", index, ddc_data, expected_out[next_out].data));
      next_out++;
    end else if (transfer) begin
      fail($sformatf("unexpected transfer at cycle %0d (data %h)", index, ddc_data));
    end else if (expected) begin
      fail($sformatf("missing transfer at cycle %0d (expected %h)", index, expected_out[next_out].data));
      next_out++;
    end
  endfunction

  task automatic drive_adc();
    real rise_ns;
    for (int index = 0; index < stim.size(); index++) begin
      rise_ns = period_ns * (real'(index) + 0.5);
      if (index > 0)
        check_adc_outputs(index - 1);
      rst_adc_n = stim[index].reset_n;
      mod_valid = stim[index].valid;
      mod_coarse = stim[index].coarse;
      mod_fine = stim[index].fine;
      ddc_ready = stim[index].ready;

      wait_until(rise_ns - 0.1 * period_ns);
      if (index > 0)
        recheck_adc_outputs(index - 1);
      check_transfer(index);

      wait_until(rise_ns);
      clk_adc = 1'b1;
      cycle = index;
      wait_until(rise_ns + 0.5 * period_ns);
      clk_adc = 1'b0;
    end
    check_adc_outputs(stim.size() - 1);
  endtask

  // pclk side
  task automatic drive_pclk();
    real rise_ns = 0.5 * period_ns + 0.37 * pclk_ns;
    forever begin
      wait_until(rise_ns);
      pclk = 1'b1;
      wait_until(rise_ns + 0.5 * pclk_ns);
      pclk = 1'b0;
      rise_ns += pclk_ns;
    end
  endtask

  task automatic drive_presetn();
    forever begin
      @(negedge pclk);
      while (next_reset_event < reset_events.size() && reset_events[next_reset_event].cycle <= cycle) begin
        presetn = reset_events[next_reset_event].op == "H";
        if (!presetn) begin
          coupling_candidates.delete();
          coupling_candidates.push_back(16'h0);
        end
        next_reset_event++;
      end
    end
  endtask

  function automatic string access_name(apb_line_t access);
    return $sformatf("%s %02h at cycle %0d", access.op, access.address, access.cycle);
  endfunction

  // The data field of G and C lines is the model's own mirror. We accept any g in force within the
  // window instead, because the mirror's lag depends on the phase of pclk.
  function automatic void check_gain(apb_line_t access, logic [31:0] read_data, int read_cycle);
    int low = read_cycle - 64 - int'($floor(8.0 * pclk_ns / period_ns));
    int last;
    coupling_candidates.delete();
    foreach (coefficients[index]) begin
      last = (index + 1 < coefficients.size()) ? coefficients[index + 1].cycle - 1 : read_cycle;
      if (last >= low && coefficients[index].cycle <= read_cycle && read_data === {14'h0, coefficients[index].gain})
        coupling_candidates.push_back(coefficients[index].coupling);
    end
    if (coupling_candidates.size() == 0)
      fail($sformatf("%s: GAIN %h is no g in force from cycle %0d to %0d", access_name(access), read_data, low, read_cycle));
  endfunction

  function automatic void check_coupling(apb_line_t access, logic [31:0] read_data);
    foreach (coupling_candidates[index])
      if (read_data === {{16{coupling_candidates[index][15]}}, coupling_candidates[index]})
        return;
    fail($sformatf("%s: COUPLING %h does not belong to the g of the last GAIN read", access_name(access), read_data));
  endfunction

  function automatic void finish_access(apb_line_t access, logic [31:0] read_data, logic error, int waits, int read_cycle);
    if (access.error_given && error !== access.error)
      fail($sformatf("%s: pslverr %b, expected %b", access_name(access), error, access.error));
    if (access.wait_cycles >= 0 && waits != access.wait_cycles)
      fail($sformatf("%s: %0d wait states, expected %0d", access_name(access), waits, access.wait_cycles));
    case (access.op)
      "R":
        if (access.data_given && read_data !== access.data)
          fail($sformatf("%s: read %h, expected %h", access_name(access), read_data, access.data));
      "G":
        check_gain(access, read_data, read_cycle);
      "C":
        check_coupling(access, read_data);
      default:
        ;
    endcase
  endfunction

  task automatic drive_apb();
    apb_line_t current;
    logic [31:0] read_data = '0;
    logic error = 1'b0;
    bit ready_seen = 1'b0;
    bit pclk_acted = 1'b0;
    bit pclk_held;
    bit presetn_before = 1'b1;
    bit presetn_earlier = 1'b1;
    bit presetn_now;
    int waits = 0;
    int edge_cycle;
    forever begin
      @(posedge pclk);
      edge_cycle = cycle;
      presetn_now = presetn;

      // We drive and sample a tenth of a period after the edge, so the bus never races the flops.
      #(0.1 * pclk_ns);

      // Reset seen by the two synchronizer stages
      pclk_held = !presetn_before || !presetn_earlier;
      if (!presetn_before)
        pclk_acted = 1'b1;
      presetn_earlier = presetn_before;
      presetn_before = presetn_now;

      if (apb_phase == ACCESS && ready_seen) begin
        finish_access(current, read_data, error, waits, edge_cycle);
        apb_phase = IDLE;
      end
      if (apb_phase == SETUP) begin
        apb_penable = 1'b1;
        apb_phase = ACCESS;
        ready_seen = 1'b0;
        waits = 0;
      end
      if (apb_phase == IDLE) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        if (next_access < accesses.size() && edge_cycle >= accesses[next_access].cycle) begin
          current = accesses[next_access];
          next_access++;
          apb_psel = 1'b1;
          apb_pwrite = current.op == "W";
          apb_paddr = current.address;
          apb_pwdata = current.op == "W" ? current.data : 32'h0;
          apb_phase = SETUP;
        end
      end

      // pready for the cycle that starts now
      if (pclk_acted && $isunknown(apb_pready))
        fail($sformatf("apb_pready is %b at cycle %0d", apb_pready, edge_cycle));
      else if (pclk_held && apb_pready !== 1'b0)
        fail($sformatf("apb_pready high at cycle %0d while pclk is in reset", edge_cycle));
      else if (apb_phase == ACCESS && apb_pready === 1'b1) begin
        ready_seen = 1'b1;
        read_data = apb_prdata;
        error = apb_pslverr;
      end else if (apb_phase == ACCESS) begin
        waits++;
        if (waits > MAX_WAIT_CYCLES) begin
          fail($sformatf("%s: no apb_pready after %0d cycles", access_name(current), MAX_WAIT_CYCLES));
          apb_phase = IDLE;
        end
      end else if (pclk_acted && apb_pready !== 1'b0)
        fail($sformatf("apb_pready high outside an access phase at cycle %0d", edge_cycle));
    end
  endtask

  task automatic watchdog();
    wait_until(period_ns * (stim.size() + 1000) + pclk_ns * 1000);
    fail("watchdog: the run did not end");
    report();
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", period_ns))
      fail("no +period_ns given");
    if (!$value$plusargs("pclk_ns=%f", pclk_ns))
      pclk_ns = 6.0 * period_ns;
    coupling_candidates.push_back(16'h0);

    if (failures == 0) begin
      load_stim();
      load_out();
      load_apb();
      load_coef();
    end
    if (failures == 0 && stim.size() == 0)
      fail("empty stimulus");
    if (failures == 0 && coefficients.size() == 0)
      fail("empty coefficient file");

    // The clk_adc outputs are judged from the second edge after the first reset
    adc_acted_edge = stim.size();
    foreach (stim[index])
      if (!stim[index].reset_n && adc_acted_edge == stim.size())
        adc_acted_edge = index + 1;
    if (failures == 0 && adc_acted_edge >= stim.size())
      fail("the stimulus never resets clk_adc");

    if (failures == 0) begin
      fork
        drive_pclk();
        drive_presetn();
        drive_apb();
        watchdog();
      join_none
      drive_adc();

      if (next_out < expected_out.size())
        fail($sformatf("%0d expected transfers did not happen, the first at cycle %0d",
                       expected_out.size() - next_out, expected_out[next_out].cycle));
      if (next_access < accesses.size() || apb_phase != IDLE)
        fail($sformatf("%0d APB accesses did not complete before the end of the stimulus",
                       accesses.size() - next_access + (apb_phase != IDLE)));
      if (next_reset_event < reset_events.size())
        fail($sformatf("%0d presetn events did not happen", reset_events.size() - next_reset_event));
      if (test_name == "workload" && transfers < 2)
        fail("fewer than two transfers, no clocks_per_sample");
    end

    report();
    $finish;
  end

endmodule
