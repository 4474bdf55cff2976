// ============================================================
// alehoof_acq_tb.sv    Self-checking top-level testbench
// ============================================================

`timescale 1ns/1ps

module alehoof_acq_tb;

  import acq_model_pkg::*;

  // ==========================================================
  // Run control
  // ==========================================================

  localparam real RESET_MIN_NS   = 320.0;
  localparam int  ERROR_LIMIT    = 20;
  localparam int  ARM_MARGIN     = 8;
  localparam int  FREE_MARGIN    = 16;
  localparam int  SMP_DROP_EDGES = 6;
  localparam int  MAX_CANDIDATES = 12;
  localparam int  LATENCY_LIMIT  = 16;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ANY   = 2;

  localparam bit [11:0] ADDR_CTRL     = 12'h000;
  localparam bit [11:0] ADDR_STATUS   = 12'h004;
  localparam bit [11:0] ADDR_SLOT_CFG = 12'h008;
  localparam bit [11:0] ADDR_POST_CFG = 12'h00C;
  localparam bit [11:0] ADDR_LO_FREQ  = 12'h010;
  localparam bit [11:0] ADDR_APPLY    = 12'h014;
  localparam bit [11:0] ADDR_POINTERS = 12'h018;
  localparam bit [11:0] ADDR_COEF_LO  = 12'h100;
  localparam bit [11:0] ADDR_COEF_HI  = 12'h180;
  localparam bit [11:0] ADDR_DESC     = 12'h200;

  string       test_name;
  int unsigned run_seed;
  real         smp_period;
  real         hclk_period;
  real         rd_period;
  real         scan_period;
  real         watchdog_ns;
  int          error_count;
  bit          trace;
  bit          bench_started;
  bit          clocks_running;
  bit          functional_clocks;

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors in run %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("%0.3f ns ERROR [%s] %s", $realtime, test_name, message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // ----------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------

  int unsigned rng_state;

  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic int unsigned mix_hash(longint unsigned value);
    value ^= value >> 33;
    value *= 64'hff51afd7ed558ccd;
    value ^= value >> 33;
    value *= 64'hc4ceb9fe1a85ec53;
    value ^= value >> 33;
    return value[31:0];
  endfunction

  // ==========================================================
  // Clocks and design
  // ==========================================================

  logic        clk_smp;
  logic        hclk;
  logic        clk_rd;
  logic        scan_clk;
  logic        rst_smp_n;
  logic        hresetn;
  logic        rst_rd_n;

  logic [31:0] adc_lo_data;
  logic        adc_lo_valid;
  logic [31:0] adc_hi_data;
  logic        adc_hi_valid;
  logic        adc_trigger;
  logic        adc_sync;

  logic [31:0] rd_data;
  logic        rd_valid;
  logic        rd_ready;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  alehoof_acq dut (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .clk_rd        (clk_rd),
    .rst_rd_n      (rst_rd_n),
    .scan_clk      (scan_clk),
    .adc_lo_data   (adc_lo_data),
    .adc_lo_valid  (adc_lo_valid),
    .adc_hi_data   (adc_hi_data),
    .adc_hi_valid  (adc_hi_valid),
    .adc_trigger   (adc_trigger),
    .adc_sync      (adc_sync),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Each clock starts at a random phase of its own period.
  real phase_smp;
  real phase_h;
  real phase_rd;
  real phase_scan;

  function automatic longint greatest_divisor(longint a, longint b);
    longint rest;
    while (b != 0) begin
      rest = a % b;
      a    = b;
      b    = rest;
    end
    return a;
  endfunction

  // clk_rd is moved by 1 ps when one of its rising edges would fall on a
  // rising edge of clk_smp. The output rate is read back from the port
  // through the order of the two clocks' edges, which such a tie leaves to
  // the simulator.
  task automatic start_clocks();
    longint smp_half;
    longint rd_half;
    longint offset;
    longint divisor;
    phase_smp      = real'(random_range(0, 999)) / 1000.0 * smp_period;
    phase_h        = real'(random_range(0, 999)) / 1000.0 * hclk_period;
    phase_rd       = real'(random_range(0, 999)) / 1000.0 * rd_period;
    phase_scan     = real'(random_range(0, 999)) / 1000.0 * scan_period;

    smp_half = longint'($rtoi($floor(smp_period * 500.0 + 0.5)));
    rd_half  = longint'($rtoi($floor(rd_period * 500.0 + 0.5)));
    offset   = longint'($rtoi($floor(phase_smp * 1000.0 + 0.5))) + smp_half
             - longint'($rtoi($floor(phase_rd * 1000.0 + 0.5))) - rd_half;
    divisor  = greatest_divisor(2 * smp_half, 2 * rd_half);
    if (divisor > 1 && offset % divisor == 0)
      phase_rd += 0.001;
    clocks_running = 1;
  endtask

  // A stopped functional clock finishes its high phase and stays low.
  initial begin : clock_smp
    wait (clocks_running);
    #(phase_smp);
    forever begin
      #(smp_period / 2.0);
      if (functional_clocks || clk_smp)
        clk_smp = ~clk_smp;
    end
  end

  initial begin : clock_h
    wait (clocks_running);
    #(phase_h);
    forever begin
      #(hclk_period / 2.0);
      if (functional_clocks || hclk)
        hclk = ~hclk;
    end
  end

  initial begin : clock_rd
    wait (clocks_running);
    #(phase_rd);
    forever begin
      #(rd_period / 2.0);
      if (functional_clocks || clk_rd)
        clk_rd = ~clk_rd;
    end
  end

  initial begin : clock_scan
    wait (clocks_running);
    #(phase_scan);
    forever #(scan_period / 2.0) scan_clk = ~scan_clk;
  end

  // Clocks of the three domains as the design selects them. The bench
  // follows the same selection, so it keeps working on scan_clk.
  logic smp_clock;
  logic ahb_clock;
  logic rd_clock;

  assign smp_clock = test_mode ? scan_clk : clk_smp;
  assign ahb_clock = test_mode ? scan_clk : hclk;
  assign rd_clock  = test_mode ? scan_clk : clk_rd;

  task automatic smp_wait(input int cycles);
    repeat (cycles) @(posedge smp_clock);
  endtask

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(posedge ahb_clock);
  endtask

  task automatic rd_wait(input int cycles);
    repeat (cycles) @(posedge rd_clock);
  endtask

  // ==========================================================
  // ADC driver and beat history
  // ==========================================================

  // The beat of cycle c is driven after clk_smp edge c - 1 and sampled at
  // edge c. Its timestamp counts from the last adc_sync beat at or before c,
  // which is epoch_base for every beat since the latest one.
  longint    cyc_now;
  real       cyc_time;
  longint    epoch_base;
  bit        stamp_known;

  bit [31:0] hist_lo    [HIST_SIZE];
  bit [31:0] hist_hi    [HIST_SIZE];
  bit [2:0]  hist_flags [HIST_SIZE];
  longint    hist_tag   [HIST_SIZE];

  bit        adc_enable;
  int        trigger_mode;
  int        trigger_period;
  longint    trigger_next;
  int        trigger_percent;
  int        data_mode;
  int unsigned data_seed;
  bit        sync_request;
  bit        sync_at    [longint];
  bit        sync_seen  [longint];
  longint    sync_cycles [$];
  real       sync_edge_time;
  bit        gap_lo     [longint];
  bit        gap_hi     [longint];
  bit        trigger_at [longint];

  localparam int TRIGGER_OFF      = 0;
  localparam int TRIGGER_ALWAYS   = 1;
  localparam int TRIGGER_PERIODIC = 2;
  localparam int TRIGGER_RANDOM   = 3;

  function automatic bit [7:0] sample_value(longint cycle, int band, int position);
    real angle;
    real value;
    int  rounded;
    if (data_mode == 0)
      return 8'(mix_hash(longint'({cycle[47:0], 8'(band), 8'(position)}) ^ longint'(data_seed)));
    if (data_mode == 1) begin
      angle = 2.0 * 3.14159265358979323846 * real'(4 * cycle + position)
              * (band == 0 ? 0.0137 : 0.0711);
      value = (band == 0 ? 90.0 : 70.0) * $sin(angle)
              + real'(int'(mix_hash(longint'(cycle * 8 + position) ^ longint'(data_seed)) % 9) - 4);
      rounded = $rtoi($floor(value + 0.5));
      return 8'(rounded);
    end
    return (mix_hash(longint'(cycle) ^ longint'(data_seed) ^ longint'(band)) & 1) != 0 ? 8'h7f : 8'h80;
  endfunction

  function automatic bit [31:0] beat_value(longint cycle, int band);
    bit [31:0] value;
    for (int position = 0; position < 4; position++)
      value[8 * position +: 8] = sample_value(cycle, band, position);
    return value;
  endfunction

  task automatic drive_beat(input longint cycle);
    bit        valid_lo;
    bit        valid_hi;
    bit        trigger;
    bit        sync;
    bit [31:0] value_lo;
    bit [31:0] value_hi;
    int        slot;

    sync         = sync_request || sync_at.exists(cycle);
    sync_request = 0;
    sync_at.delete(cycle);
    if (sync) begin
      epoch_base  = cycle;
      stamp_known = 1;
      sync_cycles.push_back(cycle);
      sync_seen[cycle] = 1;
    end

    valid_lo = adc_enable && !gap_lo.exists(cycle);
    valid_hi = adc_enable && !gap_hi.exists(cycle);
    gap_lo.delete(cycle);
    gap_hi.delete(cycle);

    trigger = 0;
    case (trigger_mode)
      TRIGGER_ALWAYS:   trigger = 1;
      TRIGGER_PERIODIC: if (cycle >= trigger_next) begin
                          trigger      = 1;
                          trigger_next = trigger_next + longint'(trigger_period);
                        end
      TRIGGER_RANDOM:   trigger = random_percent(trigger_percent);
      default:          trigger = 0;
    endcase
    if (trigger_at.exists(cycle)) begin
      trigger = 1;
      trigger_at.delete(cycle);
    end

    value_lo = valid_lo ? beat_value(cycle, 0) : random_word();
    value_hi = valid_hi ? beat_value(cycle, 1) : random_word();

    adc_lo_data  = value_lo;
    adc_lo_valid = valid_lo;
    adc_hi_data  = value_hi;
    adc_hi_valid = valid_hi;
    adc_trigger  = trigger;
    adc_sync     = sync;

    slot             = int'(cycle & longint'(HIST_SIZE - 1));
    hist_tag[slot]   = cycle;
    hist_lo[slot]    = value_lo;
    hist_hi[slot]    = value_hi;
    hist_flags[slot] = {trigger, valid_hi, valid_lo};
  endtask

  initial begin : adc_driver
    wait (clocks_running);
    forever begin
      @(posedge smp_clock);
      cyc_now++;
      cyc_time = $realtime;
      if (sync_on(cyc_now))
        sync_edge_time = $realtime;
      #1;
      drive_beat(cyc_now + 1);
    end
  end

  // ----------------------------------------------------------
  // History queries
  // ----------------------------------------------------------

  function automatic bit history_present(longint cycle);
    return hist_tag[int'(cycle & longint'(HIST_SIZE - 1))] == cycle;
  endfunction

  function automatic bit [2:0] beat_flags(longint cycle);
    if (!history_present(cycle)) begin
      fail($sformatf("beat history of cycle %0d is lost", cycle));
      return 3'b000;
    end
    return hist_flags[int'(cycle & longint'(HIST_SIZE - 1))];
  endfunction

  function automatic bit beat_trigger(longint cycle);
    bit [2:0] flags;
    flags = beat_flags(cycle);
    return flags[2];
  endfunction

  // Time base of a beat: the last adc_sync at or before it
  function automatic longint epoch_of(longint cycle);
    for (int i = sync_cycles.size() - 1; i >= 0; i--)
      if (sync_cycles[i] <= cycle)
        return sync_cycles[i];
    return epoch_base;
  endfunction

  function automatic bit sync_on(longint cycle);
    return sync_seen.exists(cycle);
  endfunction

  function automatic bit is_even(longint cycle);
    return ((cycle - epoch_of(cycle)) & 1) == 0;
  endfunction

  // An adc_sync on the odd beat of a pair starts the next pair there.
  function automatic longint next_pair(longint even_cycle);
    return sync_on(even_cycle + 1) ? even_cycle + 1 : even_cycle + 2;
  endfunction

  function automatic longint align_down(longint cycle);
    return is_even(cycle) ? cycle : cycle - 1;
  endfunction

  function automatic longint align_up(longint cycle);
    return is_even(cycle) ? cycle : cycle + 1;
  endfunction

  function automatic bit pair_complete(longint even_cycle);
    bit [2:0] first;
    bit [2:0] second;
    first  = beat_flags(even_cycle);
    second = beat_flags(even_cycle + 1);
    return first[1:0] == 2'b11 && second[1:0] == 2'b11 && !sync_on(even_cycle + 1);
  endfunction

  function automatic longint max_long(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // ==========================================================
  // AHB-Lite master and fabric
  // ==========================================================

  typedef struct {
    int        id;
    bit        write;
    bit        other;
    bit        idle_select;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        response;
    bit        check_data;
    bit [31:0] data;
    bit [31:0] mask;
  } ahb_req_t;

  ahb_req_t  ahb_queue [$];
  int        ahb_next_id;
  bit        ahb_done     [int];
  bit        ahb_err      [int];
  bit        ahb_lost     [int];
  bit [31:0] ahb_rdata    [int];

  bit        addr_valid;
  ahb_req_t  addr_req;
  bit        data_valid;
  ahb_req_t  data_req;
  bit        data_ours;
  bit        data_error_first;
  int        data_waits;
  logic      data_select_ours;
  logic      other_ready;
  bit        ahb_early;
  int        ahb_other_percent;
  int        ahb_idle_percent;
  int        ahb_wait_limit;

  // Edges that took our latest address phase and ended its data phase
  real       addr_phase_time;
  real       data_end_time;

  // The fabric routes the selected slave's ready back, as an interconnect
  // would, so a wait state of another slave holds our address phase.
  assign ahb_hready = data_select_ours ? ahb_hreadyout : other_ready;

  function automatic string req_text(ahb_req_t req);
    string kind;
    kind = req.write ? "write" : "read";
    return $sformatf("%s 0x%03h", kind, req.addr);
  endfunction

  task automatic bus_idle();
    ahb_hsel   = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = random_word() & 1;
    ahb_haddr  = 12'(random_word());
    ahb_hsize  = 3'd2;
  endtask

  task automatic present_address(input ahb_req_t req);
    addr_valid = 1;
    addr_req   = req;
    ahb_hsel   = !req.other;
    ahb_htrans = req.idle_select ? 2'b00 : 2'b10;
    ahb_hwrite = req.write;
    ahb_haddr  = req.other ? 12'(random_word()) : req.addr;
    ahb_hsize  = req.size;
  endtask

  task automatic finish_request(input ahb_req_t req, input bit err, input bit lost, input bit [31:0] rdata);
    if (req.other || req.idle_select)
      return;
    ahb_err[req.id]   = err;
    ahb_lost[req.id]  = lost;
    ahb_rdata[req.id] = rdata;
    ahb_done[req.id]  = 1;
  endtask

  task automatic complete_ours();
    logic        err;
    logic [31:0] rdata;
    data_end_time = $realtime;
    err   = ahb_hresp;
    rdata = ahb_hrdata;
    if ($isunknown(err)) begin
      fail($sformatf("ahb_hresp unknown at the end of %s", req_text(data_req)));
      err = 1;
    end
    if (data_req.idle_select) begin
      if (err || data_waits != 0)
        fail("IDLE transfer did not get a zero-wait OKAY response");
      return;
    end
    if (err && !data_error_first)
      fail($sformatf("one-cycle ERROR response to %s", req_text(data_req)));
    if (!err && data_error_first)
      fail($sformatf("ERROR response to %s ended as OKAY", req_text(data_req)));
    if (data_req.response == RESP_OKAY && err)
      fail($sformatf("ERROR response to %s, OKAY expected", req_text(data_req)));
    if (data_req.response == RESP_ERROR && !err)
      fail($sformatf("OKAY response to %s, ERROR expected", req_text(data_req)));
    if (!data_req.write && !err) begin
      if ($isunknown(rdata))
        fail($sformatf("ahb_hrdata unknown in %s", req_text(data_req)));
      else if (data_req.check_data && ((rdata & data_req.mask) != (data_req.data & data_req.mask)))
        fail($sformatf("%s returned 0x%08h, expected 0x%08h (mask 0x%08h)",
                       req_text(data_req), rdata, data_req.data, data_req.mask));
    end
    finish_request(data_req, err, 0, rdata);
  endtask

  task automatic ahb_abort();
    if (data_valid)
      finish_request(data_req, 1, 1, '0);
    if (addr_valid && !ahb_early)
      finish_request(addr_req, 1, 1, '0);
    data_valid = 0;
    if (!ahb_early)
      addr_valid = 0;
  endtask

  task automatic ahb_edge();
    bit       ready;
    ahb_req_t next;
    bit       have_next;

    ready = ahb_hready;
    if (data_valid && data_ours) begin
      if ($isunknown(ahb_hreadyout)) begin
        fail($sformatf("ahb_hreadyout unknown during %s", req_text(data_req)));
        ready = 1;
        complete_ours();
      end else if (ahb_hreadyout == 1'b0) begin
        if (data_req.idle_select)
          fail("wait state on an IDLE transfer");
        if (ahb_hresp === 1'b1)
          data_error_first = 1;
        else if (data_error_first)
          fail($sformatf("first ERROR cycle of %s not followed by the second", req_text(data_req)));
        data_waits++;
        if (data_waits == ahb_wait_limit)
          fail($sformatf("%s waits more than %0d hclk cycles", req_text(data_req), ahb_wait_limit));
      end else begin
        complete_ours();
      end
    end

    if (ready) begin
      if (addr_valid && !addr_req.other)
        addr_phase_time = $realtime;
      data_valid       = addr_valid;
      data_req         = addr_req;
      data_ours        = addr_valid && !addr_req.other;
      data_error_first = 0;
      data_waits       = 0;
      addr_valid       = 0;
    end

    #1;
    if (data_valid) begin
      data_select_ours = data_ours;
      other_ready      = data_ours ? 1'b1 : random_percent(55);
      ahb_hwdata       = data_req.write ? data_req.wdata : random_word();
    end else begin
      data_select_ours = 0;
      other_ready      = 1;
    end

    if (!addr_valid) begin
      have_next = 0;
      if (ahb_queue.size() != 0 && !random_percent(ahb_idle_percent)) begin
        if (random_percent(ahb_other_percent)) begin
          next       = '{default: 0};
          next.other = 1;
          next.size  = 3'd2;
        end else
          next = ahb_queue.pop_front();
        have_next = 1;
      end else if (random_percent(ahb_other_percent / 2)) begin
        next       = '{default: 0};
        next.other = 1;
        next.size  = 3'd2;
        have_next  = 1;
      end
      if (have_next)
        present_address(next);
      else
        bus_idle();
    end
  endtask

  initial begin : ahb_master
    wait (clocks_running);
    forever begin
      @(posedge ahb_clock);
      if (hresetn !== 1'b1 && !test_mode) begin
        ahb_abort();
        #1;
        data_select_ours = 0;
        other_ready      = 1;
        if (ahb_early && !addr_valid && ahb_queue.size() != 0)
          present_address(ahb_queue.pop_front());
        else if (!addr_valid)
          bus_idle();
      end else begin
        ahb_early = 0;
        ahb_edge();
      end
    end
  end

  // ----------------------------------------------------------
  // Transfer calls
  // ----------------------------------------------------------

  function automatic ahb_req_t make_req(bit write, bit [11:0] addr, bit [31:0] wdata, int response);
    ahb_req_t req;
    req        = '{default: 0};
    req.write  = write;
    req.addr   = addr;
    req.wdata  = wdata;
    req.size   = 3'd2;
    req.response = response;
    req.mask   = '1;
    return req;
  endfunction

  function automatic int ahb_post(ahb_req_t req);
    req.id = ahb_next_id;
    ahb_next_id++;
    ahb_queue.push_back(req);
    return req.id;
  endfunction

  task automatic ahb_wait(input int id, output bit err, output bit lost, output bit [31:0] rdata);
    while (!ahb_done.exists(id))
      @(posedge ahb_clock);
    err   = ahb_err[id];
    lost  = ahb_lost[id];
    rdata = ahb_rdata[id];
    ahb_done.delete(id);
    ahb_err.delete(id);
    ahb_lost.delete(id);
    ahb_rdata.delete(id);
  endtask

  task automatic ahb_transfer(input ahb_req_t req, output bit err, output bit lost, output bit [31:0] rdata);
    int id;
    id = ahb_post(req);
    ahb_wait(id, err, lost, rdata);
  endtask

  // ==========================================================
  // Register model
  // ==========================================================

  int          taps;
  int          warm_words;
  bit          model_arm;
  int          model_k;
  int          model_post;
  int unsigned shadow_freq;
  int          shadow_lo [MAX_COEF];
  int          shadow_hi [MAX_COEF];
  bit          apply_requested;
  int          model_gaps;

  setting_t    gens [$];
  int          gen_floor;
  int          last_gen;

  typedef struct {
    longint on_lo;
    longint on_hi;
    longint off_lo;
    longint off_hi;
    bit     off;
    bit     checked;
  } arm_t;

  arm_t arms [$];

  function automatic int slots_of(int slot_log2);
    return slot_log2 >= 6 ? (1 << (12 - slot_log2)) : 64;
  endfunction

  function automatic setting_t shadow_setting();
    setting_t value;
    for (int i = 0; i < MAX_COEF; i++) begin
      value.lo[i] = shadow_lo[i];
      value.hi[i] = shadow_hi[i];
    end
    value.freq = shadow_freq;
    return value;
  endfunction

  function automatic void model_clear_settings();
    model_arm       = 0;
    model_k         = 4;
    model_post      = 4;
    shadow_freq     = 0;
    apply_requested = 0;
    model_gaps      = 0;
    for (int i = 0; i < MAX_COEF; i++) begin
      shadow_lo[i] = 0;
      shadow_hi[i] = 0;
    end
    gens.delete();
    gens.push_back(shadow_setting());
    gen_floor = 0;
    last_gen  = 0;
    arms.delete();
  endfunction

  function automatic bit is_shadow(bit [11:0] addr);
    return addr == ADDR_LO_FREQ
        || (addr >= ADDR_COEF_LO && addr < ADDR_COEF_LO + 12'(8 * taps))
        || (addr >= ADDR_COEF_HI && addr < ADDR_COEF_HI + 12'(8 * taps));
  endfunction

  // Effects that start when a write is issued.
  function automatic void note_write_issue(bit [11:0] addr, bit [31:0] data);
    if (addr == ADDR_CTRL) begin
      if (data[0] && !model_arm) begin
        arms.push_back('{on_lo: cyc_now, on_hi: cyc_now + 100000, off_lo: 0, off_hi: 0, off: 0, checked: 0});
      end
      if (!data[0] && model_arm && arms.size() != 0) begin
        arms[arms.size() - 1].off_lo = cyc_now;
        arms[arms.size() - 1].off_hi = cyc_now + 100000;
        arms[arms.size() - 1].off    = 1;
      end
    end
    if (addr == ADDR_APPLY && data[0])
      gens.push_back(shadow_setting());
  endfunction

  function automatic void note_write_done(bit [11:0] addr, bit [31:0] data, bit err);
    int index;
    if (addr == ADDR_CTRL && arms.size() != 0) begin
      if (data[0] && !model_arm)
        arms[arms.size() - 1].on_hi = cyc_now + ARM_MARGIN;
      if (!data[0] && model_arm)
        arms[arms.size() - 1].off_hi = cyc_now + ARM_MARGIN;
    end
    if (err)
      return;
    case (addr)
      ADDR_CTRL:     model_arm   = data[0];
      ADDR_SLOT_CFG: model_k     = int'(data[3:0]);
      ADDR_POST_CFG: model_post  = int'(data[11:0]);
      ADDR_LO_FREQ:  shadow_freq = data;
      default: ;
    endcase
    if (addr >= ADDR_COEF_LO && addr < ADDR_COEF_LO + 12'(8 * taps)) begin
      index            = int'(addr - ADDR_COEF_LO) / 4;
      shadow_lo[index] = sign_extend_10(int'(data));
    end
    if (addr >= ADDR_COEF_HI && addr < ADDR_COEF_HI + 12'(8 * taps)) begin
      index            = int'(addr - ADDR_COEF_HI) / 4;
      shadow_hi[index] = sign_extend_10(int'(data));
    end
  endfunction

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data, input int response, output bit err);
    ahb_req_t  req;
    bit        lost;
    bit [31:0] rdata;
    req = make_req(1, addr, data, response);
    note_write_issue(addr, data);
    ahb_transfer(req, err, lost, rdata);
    if (lost)
      err = 1;
    note_write_done(addr, data, err);
  endtask

  task automatic write_ok(input bit [11:0] addr, input bit [31:0] data);
    bit err;
    reg_write(addr, data, RESP_OKAY, err);
  endtask

  task automatic write_error(input bit [11:0] addr, input bit [31:0] data);
    bit err;
    reg_write(addr, data, RESP_ERROR, err);
  endtask

  task automatic reg_read(input bit [11:0] addr, input int response, output bit [31:0] data, output bit err);
    ahb_req_t req;
    bit       lost;
    req = make_req(0, addr, 0, response);
    ahb_transfer(req, err, lost, data);
    if (lost)
      err = 1;
  endtask

  task automatic read_value(input bit [11:0] addr, output bit [31:0] data);
    bit err;
    reg_read(addr, RESP_OKAY, data, err);
  endtask

  task automatic read_check(input bit [11:0] addr, input bit [31:0] value, input bit [31:0] mask);
    ahb_req_t  req;
    bit        err;
    bit        lost;
    bit [31:0] data;
    req            = make_req(0, addr, 0, RESP_OKAY);
    req.check_data = 1;
    req.data       = value;
    req.mask       = mask;
    ahb_transfer(req, err, lost, data);
  endtask

  task automatic read_error(input bit [11:0] addr);
    bit [31:0] data;
    bit        err;
    reg_read(addr, RESP_ERROR, data, err);
  endtask

  // Registers that hold settings, against the model.
  task automatic check_settings();
    read_check(ADDR_CTRL, {31'd0, model_arm}, '1);
    read_check(ADDR_SLOT_CFG, 32'(model_k), '1);
    read_check(ADDR_POST_CFG, 32'(model_post), '1);
    read_check(ADDR_LO_FREQ, shadow_freq, '1);
    for (int i = 0; i < 2 * taps; i++) begin
      read_check(ADDR_COEF_LO + 12'(4 * i), 32'(shadow_lo[i]), '1);
      read_check(ADDR_COEF_HI + 12'(4 * i), 32'(shadow_hi[i]), '1);
    end
  endtask

  task automatic wait_apply_done();
    bit [31:0] data;
    int        polls;
    polls = 0;
    do begin
      read_value(ADDR_APPLY, data);
      polls++;
      if (polls > 400) begin
        fail("APPLY still reads 1 after 400 polls");
        break;
      end
    end while (data[0]);
  endtask

  // Shadow writes, then APPLY. A set applied while the readout is idle is
  // the floor for every later segment.
  task automatic load_settings(input int scale, input bit quiet);
    bit        err;
    int        value;
    int unsigned freq;
    for (int i = 0; i < 2 * taps; i++) begin
      value = random_range(-scale, scale - 1);
      write_ok(ADDR_COEF_LO + 12'(4 * i), 32'(value));
      value = random_range(-scale, scale - 1);
      write_ok(ADDR_COEF_HI + 12'(4 * i), 32'(value));
    end
    freq = random_word();
    write_ok(ADDR_LO_FREQ, freq);
    write_ok(ADDR_APPLY, 32'd1);
    wait_apply_done();
    if (quiet)
      gen_floor = gens.size() - 1;
  endtask

  task automatic configure(input int slot_log2, input int post);
    if (slot_log2 != model_k) begin
      if (post > (1 << (slot_log2 - 1)) || model_post > (1 << (slot_log2 - 1)))
        write_ok(ADDR_POST_CFG, 32'd1);
      write_ok(ADDR_SLOT_CFG, 32'(slot_log2));
    end
    write_ok(ADDR_POST_CFG, 32'(post));
  endtask

  task automatic arm();
    write_ok(ADDR_CTRL, 32'd1);
  endtask

  task automatic disarm();
    write_ok(ADDR_CTRL, 32'd0);
  endtask

  // ==========================================================
  // Readout sink and stream model
  // ==========================================================

  typedef struct {
    int     index;
    longint stamp;
    longint trigger_cyc;
    longint epoch;
    longint first_cyc;
    int     slot_log2;
    int     pairs;
    int     post;
    int     words;
    int     arm_id;
    longint restart_lo;
    longint restart_hi;
    bit     accepted;
    longint free_cyc;
    int     gen;
  } seg_t;

  // Port edges (clk_rd cycle numbers) of a segment's first DATA word and
  // LAST word, and whether both left the FIFO at once.
  typedef struct {
    int     ordinal;
    longint first_data_edge;
    longint last_edge;
    bit     prompt;
    int     samples;
    int     tag;
  } timing_t;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  seg_t      segs [$];
  int        stream_seg;
  int        stream_pos;
  bit        stream_lost;
  bit [31:0] head0_seen;
  bit [31:0] pred [MAX_CANDIDATES][$];
  int        pred_gen [MAX_CANDIDATES];
  bit        pred_alive [MAX_CANDIDATES];
  int        pred_count;
  bit        pred_broken;
  longint    seg_first_data_edge;
  bit        seg_first_data_prompt;
  timing_t   timings [$];
  int        measure_tag;
  int        words_accepted;
  int        segments_done;
  real       last_head0_time;

  int        ready_mode;
  int        ready_percent;
  bit        ready_stall;
  bit        stall_armed;
  int        stall_seg;
  int        stall_pos;

  longint    rd_cycle;
  longint    smp_before_rd [longint];
  bit        rd_prompt;
  bit [LATENCY_LIMIT-1:0] latency_fit;
  int        latency_words;
  bit        prev_valid;
  bit        prev_ready;
  bit [31:0] prev_data;
  longint    reset_allow_until;
  bit        stream_flush_pending;
  longint    stream_flush_edge;
  int        rd_release_guard;

  typedef struct {
    int        ordinal;
    bit [31:0] low;
    bit [31:0] high;
  } desc_check_t;

  desc_check_t desc_checks [$];

  // ----------------------------------------------------------
  // Capture rules at a new segment
  // ----------------------------------------------------------

  function automatic int find_arm(longint cycle);
    for (int a = arms.size() - 1; a >= 0; a--)
      if (arms[a].on_lo <= cycle && (!arms[a].off || cycle <= arms[a].off_hi))
        return a;
    return -1;
  endfunction

  // Take window of the slot of segment ordinal, from the previous segment of
  // the same arm period or from the arm write, and from the free of the slot.
  function automatic void take_window(int ordinal, int arm_id, output longint low, output longint high,
                                      output bit blocked);
    int slots;
    blocked = 0;
    if (ordinal > 0 && segs[ordinal - 1].arm_id == arm_id) begin
      low  = segs[ordinal - 1].first_cyc + 2 * longint'(segs[ordinal - 1].pairs);
      high = low;
    end else begin
      low  = arms[arm_id].on_lo;
      high = arms[arm_id].on_hi;
    end
    slots = slots_of(model_k);
    if (ordinal - slots >= 0) begin
      if (!segs[ordinal - slots].accepted)
        blocked = 1;
      else begin
        low  = max_long(low, segs[ordinal - slots].free_cyc);
        high = max_long(high, segs[ordinal - slots].free_cyc + FREE_MARGIN);
      end
    end
  endfunction

  // Restart point of a slot whose trigger falls on pair, or -1 when its
  // post-trigger pairs are complete and hold no adc_sync.
  function automatic longint post_break(longint pair, int post);
    longint later;
    later = pair;
    for (int i = 0; i < post; i++) begin
      if (i > 0 && sync_on(later))
        return later;
      if (!pair_complete(later))
        return next_pair(later);
      later = next_pair(later);
    end
    return -1;
  endfunction

  // Scans pairs from the take window up to stop for a trigger that was
  // surely accepted: pair 0 no later than the window's end, the last gap or
  // the last adc_sync, at least S - P complete pairs before it, and a
  // complete post-trigger part that ends before post_limit.
  function automatic bit scan_missed(longint low, longint high, longint stop, longint post_limit,
                                     int pairs, int post, output longint missed);
    longint pair;
    longint start;
    longint restart;
    pair  = align_down(low);
    start = align_up(high);
    while (pair < stop) begin
      if (sync_on(pair))
        start = max_long(start, pair);
      if (!pair_complete(pair)) begin
        start = max_long(start, next_pair(pair));
        pair  = next_pair(pair);
        continue;
      end
      restart = -1;
      if (pair >= start && (pair - start) / 2 >= longint'(pairs - post)) begin
        for (longint cycle = pair; cycle <= pair + 1 && restart < 0; cycle++) begin
          if (cycle < stop && beat_trigger(cycle)) begin
            restart = post_break(pair, post);
            if (restart < 0) begin
              if (pair + 2 * longint'(post) - 1 < post_limit) begin
                missed = cycle;
                return 1;
              end
              return 0;
            end
          end
        end
      end
      if (restart >= 0) begin
        start = max_long(start, restart);
        pair  = restart;
      end else
        pair = next_pair(pair);
    end
    return 0;
  endfunction

  // Beat of a trigger timestamp: the earliest time base that holds the
  // timestamp, with a trigger driven there, after the previous segment's
  // trigger.
  function automatic longint locate_trigger(longint stamp, output longint epoch);
    longint floor_cyc;
    longint cycle;
    floor_cyc = segs.size() != 0 ? segs[segs.size() - 1].trigger_cyc : -1;
    for (int i = 0; i < sync_cycles.size(); i++) begin
      cycle = sync_cycles[i] + stamp;
      if (i + 1 < sync_cycles.size() && cycle >= sync_cycles[i + 1])
        continue;
      if (cycle <= floor_cyc || cycle > cyc_now || !history_present(cycle))
        continue;
      if (beat_trigger(cycle)) begin
        epoch = sync_cycles[i];
        return cycle;
      end
    end
    epoch = epoch_base;
    return epoch_base + stamp;
  endfunction

  function automatic bit new_segment(int index, longint stamp, output seg_t seg);
    longint trigger_cyc;
    longint first;
    longint low;
    longint high;
    longint missed;
    longint last_restart;
    longint pair;
    longint epoch;
    bit     blocked;
    int     arm_id;
    int     ordinal;
    bit     ok;

    ok          = 1;
    ordinal     = segs.size();
    trigger_cyc = locate_trigger(stamp, epoch);
    seg         = '{default: 0};
    seg.index       = index;
    seg.stamp       = stamp;
    seg.trigger_cyc = trigger_cyc;
    seg.epoch       = epoch;
    seg.slot_log2   = model_k;
    seg.pairs       = 1 << (model_k - 1);
    seg.post        = model_post;
    seg.words       = 2 + 8 * (seg.pairs - warm_words);
    first           = align_down(trigger_cyc) - 2 * longint'(seg.pairs - seg.post);
    seg.first_cyc   = first;
    seg.gen         = -1;

    arm_id     = find_arm(trigger_cyc);
    seg.arm_id = arm_id;
    if (!stamp_known || arm_id < 0) begin
      fail($sformatf("segment %0d (slot %0d) has trigger timestamp %0d outside every armed period",
                     ordinal, index, stamp));
      return 0;
    end

    if (!beat_trigger(trigger_cyc)) begin
      fail($sformatf("segment %0d: no trigger was driven at timestamp %0d", ordinal, stamp));
      ok = 0;
    end
    if (first < epoch) begin
      fail($sformatf("segment %0d: its first pair would have timestamp %0d, before the adc_sync of its time base",
                     ordinal, first - epoch));
      ok = 0;
    end
    for (pair = first; ok && pair < first + 2 * longint'(seg.pairs); pair += 2)
      if ((pair != first && sync_on(pair)) || sync_on(pair + 1)) begin
        fail($sformatf("segment %0d: an adc_sync falls %0d beats after the first pair of its window",
                       ordinal, sync_on(pair + 1) ? pair + 1 - first : pair - first));
        ok = 0;
      end else if (!pair_complete(pair)) begin
        fail($sformatf("segment %0d: timestamp %0d inside its window is part of a gap", ordinal,
                       pair - epoch));
        ok = 0;
      end

    take_window(ordinal, arm_id, low, high, blocked);
    if (blocked) begin
      fail($sformatf("segment %0d took slot %0d before segment %0d in it was accepted",
                     ordinal, index, ordinal - slots_of(model_k)));
      return 0;
    end
    if (first < align_down(low)) begin
      fail($sformatf("segment %0d: trigger at timestamp %0d accepted before %0d pre-trigger pairs were written",
                     ordinal, stamp, seg.pairs - seg.post));
      ok = 0;
    end
    if (scan_missed(low, high, trigger_cyc, 64'h7fffffffffffffff, seg.pairs, seg.post, missed)) begin
      fail($sformatf("segment %0d: trigger at timestamp %0d was due, timestamp %0d was taken",
                     ordinal, missed - epoch_of(missed), stamp));
      ok = 0;
    end

    last_restart = -1;
    pair         = align_down(low);
    while (pair <= first) begin
      if (sync_on(pair))
        last_restart = pair;
      if (pair < first && !pair_complete(pair))
        last_restart = next_pair(pair);
      pair = next_pair(pair);
    end
    seg.restart_lo = max_long(align_down(low), last_restart);
    seg.restart_hi = max_long(align_up(high), last_restart);
    if (seg.restart_hi > first)
      seg.restart_hi = first;
    return ok;
  endfunction

  // Start word of a segment for each possible pair 0.
  function automatic bit start_possible(seg_t seg, int start);
    longint trigger_pair;
    int     position;
    int     base;
    base         = seg.index << seg.slot_log2;
    trigger_pair = align_down(seg.trigger_cyc);
    for (longint restart = seg.restart_lo; restart <= seg.restart_hi; restart += 2) begin
      position = int'(((trigger_pair - restart) / 2) % longint'(seg.pairs));
      if (start == base + 2 * ((position + seg.post) % seg.pairs))
        return 1;
    end
    return 0;
  endfunction

  task automatic check_descriptor(input seg_t seg, input bit [31:0] low, input bit [31:0] high, input string where);
    bit [63:0] value;
    value = {high, low};
    if (value[23:12] != 12'((1 << seg.slot_log2) - 1))
      fail($sformatf("%s: descriptor length field 0x%03h, expected 0x%03h", where, value[23:12],
                     (1 << seg.slot_log2) - 1));
    if (value[63:24] != 40'(seg.stamp))
      fail($sformatf("%s: descriptor timestamp %0d, expected %0d", where, value[63:24], seg.stamp));
    if (!start_possible(seg, int'(value[11:0])))
      fail($sformatf("%s: descriptor start word 0x%03h does not fit slot %0d and trigger %0d",
                     where, value[11:0], seg.index, seg.stamp));
  endtask

  // ----------------------------------------------------------
  // Predicted words
  // ----------------------------------------------------------

  int cos_table [256];

  function automatic bit same_words(bit [31:0] a [$], bit [31:0] b [$]);
    if (a.size() != b.size())
      return 0;
    foreach (a[i])
      if (a[i] != b[i])
        return 0;
    return 1;
  endfunction

  task automatic start_predictions(input int ordinal);
    int        x_lo [$];
    int        x_hi [$];
    bit [31:0] words [$];
    bit [31:0] beat;
    longint    cycle;
    int        low_gen;
    bit        same;
    seg_t      seg;

    seg = segs[ordinal];
    for (int q = 0; q < seg.pairs; q++)
      for (int half = 0; half < 2; half++) begin
        cycle = seg.first_cyc + 2 * q + half;
        if (!history_present(cycle))
          fail($sformatf("beat history of segment %0d is lost", ordinal));
        for (int position = 0; position < 4; position++) begin
          beat = hist_lo[int'(cycle & longint'(HIST_SIZE - 1))];
          x_lo.push_back(byte_signed(beat[8 * position +: 8]));
          beat = hist_hi[int'(cycle & longint'(HIST_SIZE - 1))];
          x_hi.push_back(byte_signed(beat[8 * position +: 8]));
        end
      end

    low_gen = last_gen > gen_floor ? last_gen : gen_floor;
    if (gens.size() - low_gen > MAX_CANDIDATES)
      low_gen = gens.size() - MAX_CANDIDATES;
    pred_count  = 0;
    pred_broken = 0;
    for (int g = low_gen; g < gens.size(); g++) begin
      recombine(taps, warm_words, seg.index, x_lo, x_hi, gens[g], seg.first_cyc - seg.epoch, cos_table, words);
      same = 0;
      for (int c = 0; c < pred_count; c++)
        if (same_words(pred[c], words))
          same = 1;
      if (!same) begin
        pred[pred_count]       = words;
        pred_gen[pred_count]   = g;
        pred_alive[pred_count] = 1;
        pred_count++;
      end
    end
  endtask

  // ----------------------------------------------------------
  // Stream checks
  // ----------------------------------------------------------

  function automatic int expected_words(int ordinal);
    if (ordinal < segs.size())
      return segs[ordinal].words;
    return 2 + 8 * ((1 << (model_k - 1)) - warm_words);
  endfunction

  task automatic stream_restart(input int ordinal);
    stream_seg  = ordinal;
    stream_pos  = 0;
    stream_lost = 0;
    pred_count  = 0;
  endtask

  // The register model follows rst_smp_n once the words that may still leave
  // the read side have gone.
  task automatic stream_flush();
    model_clear_settings();
    stamp_known = 0;
    sync_cycles.delete();
    sync_seen.delete();
    segs.delete();
    desc_checks.delete();
    stream_restart(0);
  endtask

  task automatic segment_done();
    int chosen;
    chosen = -1;
    for (int c = 0; c < pred_count; c++)
      if (pred_alive[c] && (chosen < 0 || pred_gen[c] < chosen))
        chosen = pred_gen[c];
    if (chosen >= 0) begin
      last_gen                = chosen;
      segs[stream_seg].gen    = chosen;
    end
    segs[stream_seg].accepted = 1;
    segs[stream_seg].free_cyc = cyc_now + 1;
    timings.push_back('{ordinal: stream_seg, first_data_edge: seg_first_data_edge, last_edge: rd_cycle,
                        prompt: seg_first_data_prompt && rd_prompt,
                        samples: 2 * (segs[stream_seg].words - 2), tag: measure_tag});
    segments_done++;
    stream_seg++;
    stream_pos = 0;
    pred_count = 0;
  endtask

  task automatic check_deferred_descriptors(input int ordinal);
    for (int i = desc_checks.size() - 1; i >= 0; i--)
      if (desc_checks[i].ordinal == ordinal) begin
        check_descriptor(segs[ordinal], desc_checks[i].low, desc_checks[i].high,
                         $sformatf("descriptor of segment %0d read before its header", ordinal));
        desc_checks.delete(i);
      end
  endtask

  task automatic accept_word(input bit [31:0] word);
    int        kind;
    int        index;
    int        slots;
    int        position;
    longint    stamp;
    seg_t      seg;
    bit [31:0] expected;
    bit        any;
    string     text;

    kind  = int'(word[31:30]);
    index = int'(word[29:24]);
    words_accepted++;

    if (stream_lost) begin
      if (kind != KIND_HEAD0)
        return;
      stream_lost = 0;
      stream_pos  = 0;
    end

    if (stream_pos == 0) begin
      last_head0_time = $realtime;
      if (kind != KIND_HEAD0) begin
        fail($sformatf("word 0x%08h where HEAD0 of segment %0d was expected", word, stream_seg));
        stream_lost = 1;
        return;
      end
      if (stream_seg < segs.size()) begin
        expected = head0_word(segs[stream_seg].index, segs[stream_seg].stamp);
        if (word != expected) begin
          fail($sformatf("HEAD0 0x%08h of segment %0d, expected 0x%08h (replay from the oldest unaccepted segment)",
                         word, stream_seg, expected));
          stream_lost = 1;
          return;
        end
      end else begin
        slots = slots_of(model_k);
        if (index != stream_seg % slots) begin
          fail($sformatf("HEAD0 0x%08h: segment %0d is in slot %0d, slot %0d expected",
                         word, stream_seg, index, stream_seg % slots));
          stream_lost = 1;
          return;
        end
      end
      head0_seen = word;
      stream_pos = 1;
    end else if (stream_pos == 1) begin
      if (stream_seg < segs.size()) begin
        expected = head1_word(segs[stream_seg].index, segs[stream_seg].stamp, segs[stream_seg].slot_log2);
        if (word != expected) begin
          fail($sformatf("HEAD1 0x%08h of segment %0d, expected 0x%08h", word, stream_seg, expected));
          stream_lost = 1;
          return;
        end
      end else begin
        if (kind != KIND_HEAD1 || index != int'(head0_seen[29:24]) || word[23:20] != 0
            || int'(word[19:16]) != model_k) begin
          fail($sformatf("HEAD1 0x%08h after HEAD0 0x%08h, k = %0d", word, head0_seen, model_k));
          stream_lost = 1;
          return;
        end
        stamp = longint'({word[15:0], head0_seen[23:0]});
        void'(new_segment(index, stamp, seg));
        if (seg.arm_id < 0) begin
          stream_lost = 1;
          return;
        end
        segs.push_back(seg);
        if (trace)
          note($sformatf("segment %0d slot %0d T %0d first %0d", stream_seg, index, stamp, seg.first_cyc - seg.epoch));
        check_deferred_descriptors(stream_seg);
      end
      start_predictions(stream_seg);
      stream_pos = 2;
    end else begin
      position = stream_pos - 2;
      if (position == 0) begin
        seg_first_data_edge   = rd_cycle;
        seg_first_data_prompt = rd_prompt;
      end
      any = 0;
      for (int c = 0; c < pred_count; c++) begin
        if (pred_alive[c] && pred[c][position] != word)
          pred_alive[c] = 0;
        any |= pred_alive[c];
      end
      if (!any && !pred_broken) begin
        text = "";
        for (int c = 0; c < pred_count; c++)
          text = {text, $sformatf(" 0x%08h (settings %0d)", pred[c][position], pred_gen[c])};
        fail($sformatf("segment %0d (slot %0d, T %0d) word %0d is 0x%08h, expected%s",
                       stream_seg, segs[stream_seg].index, segs[stream_seg].stamp, stream_pos, word, text));
        pred_broken = 1;
      end
      if (pred_broken && (kind == KIND_LAST) != (position == segs[stream_seg].words - 3)) begin
        fail($sformatf("segment %0d: LAST word at position %0d of %0d", stream_seg, stream_pos,
                       segs[stream_seg].words));
        stream_lost = 1;
        return;
      end
      stream_pos++;
      if (stream_pos == segs[stream_seg].words)
        segment_done();
    end
  endtask

  // ----------------------------------------------------------
  // Port checks, every clk_rd edge
  // ----------------------------------------------------------

  initial begin : readout_sink
    logic      valid;
    logic [31:0] data;
    bit        transfer;
    bit        rd_held;
    bit        smp_held;
    wait (clocks_running);
    forever begin
      @(posedge rd_clock);
      rd_cycle++;
      valid = rd_valid;
      data  = rd_data;
      smp_before_rd[rd_cycle] = cyc_now - (cyc_time == $realtime ? 1 : 0);

      // test_mode holds the internal resets released
      rd_held  = rst_rd_n !== 1'b1 && !test_mode;
      smp_held = rst_smp_n !== 1'b1 && !test_mode;

      // An edge without rd_valid, with rd_ready high, follows an edge at
      // which the read side had no word. From there on, as long as rd_ready
      // stays high, every word is transferred a fixed number of clk_rd
      // edges after its FIFO write.
      if (!bench_started || rd_held || smp_held || test_mode || rd_ready !== 1'b1)
        rd_prompt = 0;
      else if (valid !== 1'b1)
        rd_prompt = 1;

      if (stream_flush_pending && rd_cycle >= stream_flush_edge) begin
        stream_flush_pending = 0;
        stream_flush();
      end

      transfer = 0;
      if (bench_started) begin
        if ($isunknown(valid))
          fail("rd_valid unknown");
        else begin
          if (rd_held && valid)
            fail("rd_valid high while rst_rd_n is asserted");
          if (rd_release_guard > 0 && valid)
            fail("rd_valid high in the first cycles after rst_rd_n was released");
          if (smp_held && rd_cycle > reset_allow_until && valid)
            fail("rd_valid high while rst_smp_n is asserted");
          if (prev_valid && !prev_ready && rd_cycle > reset_allow_until && !rd_held) begin
            if (!valid)
              fail("rd_valid fell without a transfer");
            else if (data !== prev_data)
              fail($sformatf("rd_data changed from 0x%08h to 0x%08h without a transfer", prev_data, data));
          end
          if (valid && $isunknown(data))
            fail("rd_data unknown while rd_valid is high");
          transfer = valid && rd_ready === 1'b1 && !rd_held;
        end
      end
      if (rd_release_guard > 0)
        rd_release_guard--;

      if (transfer && rd_prompt && measure_tag != 0) begin
        latency_words++;
        for (int k = 0; k < LATENCY_LIMIT; k++)
          if (!smp_before_rd.exists(rd_cycle - k - 1)
              || smp_before_rd[rd_cycle - k] - smp_before_rd[rd_cycle - k - 1] != 1)
            latency_fit[k] = 0;
      end

      if (transfer) begin
        accept_word(data);
        if (stall_armed && stream_seg == stall_seg && stream_pos == stall_pos) begin
          ready_stall = 1;
          stall_armed = 0;
        end
      end
      prev_valid = valid === 1'b1 && !rd_held;
      prev_ready = rd_ready === 1'b1;
      prev_data  = data;

      #1;
      case (ready_mode)
        READY_HIGH:   rd_ready = !ready_stall;
        READY_RANDOM: rd_ready = !ready_stall && random_percent(ready_percent);
        default:      rd_ready = 0;
      endcase
    end
  end

  // ==========================================================
  // Resets
  // ==========================================================

  task automatic assert_resets(input bit smp, input bit h, input bit rd);
    if (smp) begin
      rst_smp_n            = 0;
      stream_flush_pending = 1;
      stream_flush_edge    = rd_cycle + SMP_DROP_EDGES;
      reset_allow_until    = rd_cycle + SMP_DROP_EDGES;
      ready_stall          = 0;
      stall_armed          = 0;
    end
    if (h)
      hresetn = 0;
    if (rd) begin
      rst_rd_n = 0;
      reset_allow_until = max_long(reset_allow_until, rd_cycle + 1);
      if (!smp) begin
        for (int i = 0; i <= segs.size(); i++)
          if (i == segs.size() || !segs[i].accepted) begin
            stream_restart(i);
            break;
          end
      end
      ready_stall = 0;
      stall_armed = 0;
    end
  endtask

  task automatic release_resets(input bit smp, input bit h, input bit rd);
    if (smp)
      rst_smp_n = 1;
    if (h)
      hresetn = 1;
    if (rd) begin
      rst_rd_n         = 1;
      rd_release_guard = 2;
    end
  endtask

  task automatic pulse_resets(input bit smp, input bit h, input bit rd, input real length_ns);
    assert_resets(smp, h, rd);
    #(length_ns);
    release_resets(smp, h, rd);
  endtask

  // After rst_smp_n: settle, new time base, settings back to the run's own.
  task automatic restart_smp();
    smp_wait(8);
    sync_request = 1;
    smp_wait(4);
  endtask

  // ==========================================================
  // Segment flow helpers
  // ==========================================================

  // Plans count triggers, each accepted: the first after the pre-trigger fill
  // of a slot taken at the arm write, the rest spaced by more than a segment.
  task automatic plan_triggers(input int count, input int extra_min, input int extra_max, output longint last);
    longint cycle;
    int     pairs;
    pairs = 1 << (model_k - 1);
    cycle = cyc_now + 40 + 2 * longint'(pairs - model_post) + longint'(random_range(extra_min, extra_max));
    for (int i = 0; i < count; i++) begin
      trigger_at[cycle] = 1;
      last  = cycle;
      cycle = cycle + 2 * longint'(pairs) + 2 + longint'(random_range(extra_min, extra_max));
    end
  endtask

  task automatic wait_cycle(input longint cycle);
    while (cyc_now < cycle)
      @(posedge smp_clock);
  endtask

  task automatic wait_segments(input int count, input int limit_cycles);
    longint start;
    start = cyc_now;
    while (segments_done < count) begin
      @(posedge smp_clock);
      if (cyc_now - start > limit_cycles) begin
        fail($sformatf("%0d segments read, %0d expected, after %0d cycles", segments_done, count, limit_cycles));
        return;
      end
    end
  endtask

  // ----------------------------------------------------------
  // Lost triggers
  // ----------------------------------------------------------

  localparam int LOST_NO    = 0;
  localparam int LOST_YES   = 1;
  localparam int LOST_MAYBE = 2;

  // STATUS.LOST after the triggers of the latest arm period up to cycle
  // stop, once every segment that closed by then is known. A trigger sets
  // it for certain when capture was surely armed and every slot surely held
  // a closed segment. It may set it when the arm write or the free of a
  // slot falls in a window that the bench cannot place to the cycle.
  function automatic int lost_expected(longint stop);
    int       last_arm;
    int       slots;
    int       result;
    int       sure_held;
    int       may_held;
    longint   closing;
    bit       sure_armed;
    bit [2:0] flags;

    last_arm = arms.size() - 1;
    if (last_arm < 0)
      return LOST_NO;
    if (arms[last_arm].off && arms[last_arm].off_hi < stop)
      stop = arms[last_arm].off_hi;
    slots  = slots_of(model_k);
    result = LOST_NO;
    for (longint cycle = arms[last_arm].on_lo; cycle <= stop; cycle++) begin
      if (!history_present(cycle))
        return LOST_MAYBE;
      flags = hist_flags[int'(cycle & longint'(HIST_SIZE - 1))];
      if (!flags[2])
        continue;

      // a slot holds its segment from the cycle after the closing beat
      sure_held = 0;
      may_held  = 0;
      foreach (segs[i]) begin
        closing = segs[i].first_cyc + 2 * longint'(segs[i].pairs) - 1;
        if (closing >= cycle)
          continue;
        if (!segs[i].accepted || cycle <= segs[i].free_cyc)
          sure_held++;
        if (!segs[i].accepted || cycle <= segs[i].free_cyc + FREE_MARGIN)
          may_held++;
      end

      sure_armed = cycle > arms[last_arm].on_hi && (!arms[last_arm].off || cycle < arms[last_arm].off_lo);
      if (sure_armed && sure_held >= slots)
        return LOST_YES;
      if (may_held >= slots)
        result = LOST_MAYBE;
    end
    return result;
  endfunction

  // Stops the triggers, disarms once the last segment has closed, waits
  // until every slot is free and checks that no due segment is missing.
  task automatic drain(input int limit_cycles);
    bit [31:0] status;
    longint    start;
    longint    low;
    longint    high;
    longint    missed;
    bit        blocked;
    int        ordinal;
    int        arm_id;
    int        lost;
    bit [31:0] mask;

    trigger_mode = TRIGGER_OFF;
    trigger_at.delete();
    sync_at.delete();
    smp_wait(2 * (1 << (model_k - 1)) + 20);
    if (model_arm)
      disarm();
    start = cyc_now;
    do begin
      smp_wait(40);
      read_value(ADDR_STATUS, status);
      if (cyc_now - start > limit_cycles) begin
        fail($sformatf("slots still occupied after %0d cycles (STATUS 0x%08h)", limit_cycles, status));
        break;
      end
    end while (status[22:16] != 0);
    rd_wait(8);
    lost = lost_expected(cyc_now);
    mask = '1;
    if (lost == LOST_MAYBE)
      mask[STATUS_LOST_BIT] = 1'b0;
    if (lost != LOST_NO)
      note(lost == LOST_YES ? "STATUS.LOST expected set" : "STATUS.LOST left open");
    read_check(ADDR_STATUS, status_word(0, 0, lost == LOST_YES, model_gaps, 0, 0), mask);

    for (arm_id = 0; arm_id < arms.size(); arm_id++) begin
      if (!arms[arm_id].off || arms[arm_id].checked)
        continue;
      arms[arm_id].checked = 1;
      ordinal = 0;
      for (int i = 0; i < segs.size(); i++)
        if (segs[i].arm_id <= arm_id)
          ordinal = i + 1;
      take_window(ordinal, arm_id, low, high, blocked);
      if (blocked)
        continue;
      if (scan_missed(low, high, arms[arm_id].off_lo - 2, arms[arm_id].off_lo - 2, 1 << (model_k - 1),
                      model_post, missed))
        fail($sformatf("trigger at timestamp %0d should have closed a segment before the disarm",
                       missed - epoch_of(missed)));
    end
  endtask

  // Fresh time base, settings and an armed capture.
  task automatic start_capture(input int slot_log2, input int post, input int scale);
    configure(slot_log2, post);
    load_settings(scale, 1);
    arm();
  endtask

  // ==========================================================
  // Bring-up
  // ==========================================================

  task automatic probe_taps();
    bit [31:0] data;
    bit        err;
    int        boundary;
    int        given;
    boundary = -1;
    for (int i = 0; i < 32; i++) begin
      reg_read(ADDR_COEF_LO + 12'(4 * i), RESP_ANY, data, err);
      if (err && boundary < 0)
        boundary = i;
      if (!err && boundary >= 0)
        fail($sformatf("COEF_LO[%0d] answers OKAY above the first ERROR at %0d", i, boundary));
      if (!err && data != 0)
        fail($sformatf("COEF_LO[%0d] reads 0x%08h after reset", i, data));
    end
    if (boundary < 12 || boundary > 24 || boundary % 2 != 0) begin
      fail($sformatf("COEF_LO answers up to index %0d, not 2 x TAPS for TAPS 6 to 12", boundary));
      boundary = 16;
    end
    taps       = boundary / 2;
    warm_words = taps > 9 ? 2 : 1;
    for (int i = 0; i < 32; i++) begin
      reg_read(ADDR_COEF_HI + 12'(4 * i), RESP_ANY, data, err);
      if (err != (i >= boundary))
        fail($sformatf("COEF_HI[%0d] answers %s with TAPS %0d", i, err ? "ERROR" : "OKAY", taps));
    end
    if ($value$plusargs("taps=%d", given) && given != taps)
      fail($sformatf("TAPS %0d found in the register map, %0d given", taps, given));
    note($sformatf("TAPS %0d", taps));
  endtask

  // Every reset at its minimum length from time 0. hresetn is released last
  // with an address phase already on the bus, so the slave's first cycle
  // out of reset has a transfer to capture.
  task automatic bring_up();
    ahb_req_t req;
    int       id;
    bit       err;
    bit       lost;
    bit [31:0] data;

    rst_smp_n = 0;
    hresetn   = 0;
    rst_rd_n  = 0;
    model_clear_settings();
    start_clocks();
    #(RESET_MIN_NS + real'(random_range(0, 80)));
    if (random_percent(50)) begin
      rst_smp_n = 1;
      #(real'(random_range(0, 30)));
      rst_rd_n = 1;
    end else begin
      rst_rd_n = 1;
      #(real'(random_range(0, 30)));
      rst_smp_n = 1;
    end
    rd_release_guard = 2;
    #(200.0 + real'(random_range(0, 20)));

    req            = make_req(0, ADDR_POST_CFG, 0, RESP_OKAY);
    req.check_data = 1;
    req.data       = 32'd4;
    ahb_early      = 1;
    id             = ahb_post(req);
    hclk_wait(1);
    #(real'(random_range(1, 8)));
    hresetn = 1;
    ahb_wait(id, err, lost, data);
    bench_started = 1;

    restart_smp();
    probe_taps();
  endtask

  task automatic check_reset_values();
    read_check(ADDR_CTRL, 32'd0, '1);
    read_check(ADDR_STATUS, 32'd0, '1);
    read_check(ADDR_SLOT_CFG, 32'd4, '1);
    read_check(ADDR_POST_CFG, 32'd4, '1);
    read_check(ADDR_LO_FREQ, 32'd0, '1);
    read_check(ADDR_APPLY, 32'd0, '1);
    read_check(ADDR_POINTERS, 32'd0, '1);
  endtask

  // ==========================================================
  // Runs
  // ==========================================================

  `include "alehoof_acq_runs.svh"

  // ==========================================================
  // Main
  // ==========================================================

  initial begin : main
    string period_text;
    clk_smp        = 0;
    hclk           = 0;
    clk_rd         = 0;
    scan_clk       = 0;
    rst_smp_n      = 0;
    hresetn        = 0;
    rst_rd_n       = 0;
    adc_lo_data    = 0;
    adc_lo_valid   = 0;
    adc_hi_data    = 0;
    adc_hi_valid   = 0;
    adc_trigger    = 0;
    adc_sync       = 0;
    rd_ready       = 0;
    ahb_hsel       = 0;
    ahb_haddr      = 0;
    ahb_htrans     = 0;
    ahb_hwrite     = 0;
    ahb_hsize      = 3'd2;
    ahb_hwdata     = 0;
    scan_en        = 0;
    test_mode      = 0;
    scan_in        = 0;
    data_select_ours = 0;
    other_ready    = 1;

    error_count    = 0;
    bench_started  = 0;
    clocks_running = 0;
    functional_clocks = 1;
    cyc_now        = 0;
    epoch_base     = 0;
    stamp_known    = 0;
    adc_enable     = 1;
    trigger_mode   = TRIGGER_OFF;
    trigger_period = 0;
    trigger_next   = 0;
    trigger_percent = 0;
    data_mode      = 0;
    sync_request   = 0;
    sync_edge_time = 0.0;
    ahb_next_id    = 0;
    addr_valid     = 0;
    data_valid     = 0;
    data_ours      = 0;
    ahb_early      = 0;
    ahb_other_percent = 20;
    ahb_idle_percent  = 20;
    ahb_wait_limit = 400;
    addr_phase_time = 0.0;
    data_end_time   = 0.0;
    taps           = 8;
    warm_words     = 1;
    stream_seg     = 0;
    stream_pos     = 0;
    stream_lost    = 0;
    pred_count     = 0;
    measure_tag    = 0;
    words_accepted = 0;
    segments_done  = 0;
    ready_mode     = READY_HIGH;
    ready_percent  = 100;
    ready_stall    = 0;
    stall_armed    = 0;
    rd_cycle       = 0;
    cyc_time       = -1.0;
    rd_prompt      = 0;
    latency_fit    = '1;
    latency_words  = 0;
    prev_valid     = 0;
    prev_ready     = 0;
    prev_data      = 0;
    reset_allow_until = 0;
    stream_flush_pending = 0;
    rd_release_guard = 0;
    for (int i = 0; i < HIST_SIZE; i++)
      hist_tag[i] = -1;
    for (int i = 0; i < 256; i++)
      cos_table[i] = cosine(i);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    smp_period  = 8.51;
    hclk_period = 10.0;
    rd_period   = 8.0;
    scan_period = 40.0;
    if ($value$plusargs("period_ns=%s", period_text))
      smp_period = period_text.atoreal();
    rng_state = mix_hash(longint'(run_seed) * 977 + longint'(test_name.len())) | 1;
    data_seed = random_word();
    watchdog_ns = 2.0e6;
    note($sformatf("seed %0d, clk_smp %0.3f ns", run_seed, smp_period));

    run_test();
    finish_run();
  end

  initial begin : watchdog
    #(1.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    finish_run();
  end

endmodule
