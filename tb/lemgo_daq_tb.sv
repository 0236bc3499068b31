`timescale 1ns/1ps

module lemgo_daq_tb;

  localparam logic [15:0] T0 = 16'h22ED;
  localparam logic [15:0] T1 = 16'hD3A9;
  localparam logic [15:0] T2 = 16'h6473;
  localparam int BLOCK_WORDS = 522;
  localparam int CHANNELS_MAX = 16;
  localparam int LANES = 16;
  localparam int LANE_TAPS = 56;
  localparam int LEAD_CELLS = 11;
  localparam int CASE_COUNT = 6;
  localparam int CASE_LINES_MAX = 1200;
  localparam int CASE_WORDS_MAX = 16640;
  localparam logic [31:0] IDCODE = 32'h14C44001;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_MODE = 7'h02;
  localparam logic [6:0] REG_ACTIVE = 7'h03;
  localparam logic [6:0] REG_CHAN_RESET = 7'h04;
  localparam logic [6:0] REG_STATUS = 7'h05;
  localparam logic [6:0] REG_CHAN_BUSY = 7'h06;
  localparam logic [6:0] REG_LANE_ERROR = 7'h07;
  localparam logic [6:0] REG_TS_LOAD0 = 7'h08;
  localparam logic [6:0] REG_TS0 = 7'h0C;
  localparam logic [6:0] REG_LANE_TAP = 7'h10;
  localparam logic [6:0] REG_LOST = 7'h20;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // chip pins
  logic clk = 0;
  logic rst_n = 1;
  logic lane_clk = 0;
  logic [15:0] lane_d = '0;
  logic [15:0] lane_pins = '0;
  wire out_clk;
  wire [15:0] out_d;
  wire out_valid;
  logic out_ready = 0;
  logic spi_sclk = 0;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;
  wire spi_miso;
  logic tck = 0;
  logic tms = 1;
  logic tdi = 0;
  wire tdo;
  logic scan_en = 0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  lemgo_daq dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_clk(lane_clk),
    .lane_d(lane_pins),
    .out_clk(out_clk),
    .out_d(out_d),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The pins take the converter model's lane_d through an update event.
  // Logic fed straight from a timed process is evaluated again at every time
  // step of any timed process, and the delay lines are most of that logic.
  always @(lane_d)
    lane_pins <= lane_d;

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 10.0;
  string corner = "";
  bit delay_cells = 0;
  bit tick_grid = 0;
  logic [15:0] clean_lanes = '0;
  int unsigned scale_pct = 100;
  int train_c = -40;
  int end_c = 999;
  int retrain_k = 10;
  real delay_per_k_pct = 0.12;
  real drift_ns_per_k = 100.0;
  int late_boundary = -1;
  int temperature_c = 0;
  int corner_c = 25;
  bit start_t0 = 0;
  string inject = "";
  bit anchor_search = 0;
  bit trace_epochs = 0;
  realtime watchdog_ns = 3_000_000.0;
  realtime lane_t0 = 0.0;
  string case_folder = "tests/cases/";
  // input pads' delays in ps, rising edge first
  int pad_data_ps[2] = '{0, 0};
  int pad_clock_ps[2] = '{0, 0};

  // results
  int errors = 0;
  string failures[$];
  int block_count = 0;
  int block_cycles_max = 0;
  int block_cycles_samples = 0;
  realtime steady_start_ns = 0.0;

  // checks and random numbers

  function automatic void fail(string check, string message);
    string line;
    realtime t;
    t = $realtime;
    line = $sformatf("%s at %0.3f ns: %s", check, t, message);
    errors++;
    if (failures.size() < 200)
      failures.push_back(line);
    $display("FAILED %s", line);
  endfunction

  function automatic void note(string message);
    realtime t;
    t = $realtime;
    $display("[%0.3f ns] %s", t, message);
  endfunction

  longint unsigned prng_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random_word();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 7;
    prng_state ^= prng_state << 17;
    return prng_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic realtime time_now();
    realtime t;
    t = $realtime;
    return t;
  endfunction

  // CRC-32/BZIP2

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [7:0] data);
    crc ^= {data, 24'h0};
    for (int i = 0; i < 8; i++)
      crc = crc[31] ? ((crc << 1) ^ 32'h04C11DB7) : (crc << 1);
    return crc;
  endfunction


  function automatic void check_crc_function();
    logic [31:0] crc;
    string text;
    text = "123456789";
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc_step(crc, text[i]);
    crc = ~crc;
    if (crc !== 32'hFC891918)
      fail("crc_function", $sformatf("check value %08h, expected FC891918", crc));
  endfunction

  // reference cases

  string case_names[CASE_COUNT] = '{"l1_w16", "l1_w24", "l2_w16", "l2_w24", "l4_w16", "l4_w24"};
  bit case_loaded[CASE_COUNT];
  logic [15:0] case_params[CASE_COUNT][4];
  logic [255:0] case_lanes[CASE_COUNT][CASE_LINES_MAX];
  logic [15:0] case_expected[CASE_COUNT][CASE_WORDS_MAX];
  logic [255:0] lanes_buffer[CASE_LINES_MAX];
  logic [15:0] expected_buffer[CASE_WORDS_MAX];
  logic [15:0] params_buffer[4];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic int case_index(int mode);
    for (int i = 0; i < CASE_COUNT; i++)
      if (case_loaded[i] && case_params[i][0][2:0] == mode[2:0])
        return i;
    return -1;
  endfunction

  task automatic load_case(int index);
    string folder;
    int lines;
    int words;
    folder = {case_folder, case_names[index], "/"};
    if (!file_exists({folder, "params.hex"}) || !file_exists({folder, "lanes.hex"}) || !file_exists({folder, "expected.hex"})) begin
      fail("case_files", {"missing files in ", folder});
      return;
    end
    $readmemh({folder, "params.hex"}, params_buffer);
    for (int i = 0; i < 4; i++)
      case_params[index][i] = params_buffer[i];
    lines = case_params[index][1];
    words = case_params[index][2] * case_params[index][3] * 520;
    if (lines > CASE_LINES_MAX || words > CASE_WORDS_MAX || lines == 0 || words == 0) begin
      fail("case_files", $sformatf("%s: %0d lines and %0d words do not fit", case_names[index], lines, words));
      return;
    end
    $readmemh({folder, "lanes.hex"}, lanes_buffer, 0, lines - 1);
    $readmemh({folder, "expected.hex"}, expected_buffer, 0, words - 1);
    for (int i = 0; i < lines; i++)
      case_lanes[index][i] = lanes_buffer[i];
    for (int i = 0; i < words; i++)
      case_expected[index][i] = expected_buffer[i];
    for (int i = 0; i < lines; i++)
      if ($isunknown(case_lanes[index][i]))
        fail("case_files", $sformatf("%s lanes line %0d unreadable", case_names[index], i));
    case_loaded[index] = 1;
  endtask

  // clocks

  initial begin
    realtime phase;
    wait (period_ns > 0.0 && lane_t0 > 0.0);
    phase = 1.0 + (random_word() % 1000) / 1000.0 * period_ns;
    #(phase);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The lane clock stops low and restarts only at every 48th edge, 24 cycles
  // or one converter frame apart, so that the chip's strobe and frame counts
  // keep their phase to the converters' words across a stop. Each edge
  // reaches the pin after the lane clock pad's delay for its direction.
  bit lane_clk_hold = 0;
  bit lane_clk_stopped = 0;
  int lane_clk_skip = 0;
  int lane_clk_skips_done = 0;
  int lane_clk_pause = 0;

  // runs without pads keep release 1.2's half-period step and event order
  initial begin
    int edge_count;
    int skip_left;
    wait (lane_t0 > 0.0);
    wait (pad_clock_ps[0] == 0 && pad_clock_ps[1] == 0);
    #(lane_t0);
    edge_count = 0;
    skip_left = 0;
    forever begin
      if (edge_count % 48 == 0) begin
        lane_clk_stopped = lane_clk_hold;
        skip_left = lane_clk_skip;
        if (lane_clk_skip > 0)
          lane_clk_skips_done++;
        lane_clk_skip = 0;
      end
      if (lane_clk_pause > 0)
        lane_clk_pause--;
      else if (skip_left > 0)
        skip_left--;
      else if (!lane_clk_stopped)
        lane_clk = ~lane_clk;
      edge_count++;
      #12.5;
    end
  end

  initial begin
    int edge_count;
    int skip_left;
    wait (lane_t0 > 0.0);
    wait (pad_clock_ps[0] != 0 || pad_clock_ps[1] != 0);
    #(lane_t0);
    edge_count = 0;
    skip_left = 0;
    forever begin
      if (edge_count % 48 == 0) begin
        lane_clk_stopped = lane_clk_hold;
        skip_left = lane_clk_skip;
        if (lane_clk_skip > 0)
          lane_clk_skips_done++;
        lane_clk_skip = 0;
      end
      if (skip_left > 0)
        skip_left--;
      else if (!lane_clk_stopped) begin
        if (pad_clock_ps[lane_clk] != 0)
          #(pad_clock_ps[lane_clk] / 1000.0);
        lane_clk = ~lane_clk;
      end
      edge_count++;
      #(lane_t0 + 12.5 * edge_count - time_now());
    end
  end

  task automatic stop_lane_clock();
    lane_clk_hold = 1;
    wait (lane_clk_stopped);
  endtask

  task automatic start_lane_clock();
    lane_clk_hold = 0;
    wait (!lane_clk_stopped);
  endtask

  // The lane clock makes the given number of cycles and then stays low for
  // whole frames, which keeps the strobe's phase to the converters' words,
  // while a STATUS read samples the core's answer to the frozen lane side.
  // Runs with pads have no such pause.
  task automatic step_lane_clock(int cycles, int frames, output logic [15:0] status);
    repeat (cycles) @(posedge lane_clk);
    @(negedge lane_clk);
    lane_clk_pause = 48 * frames;
    spi_read(REG_STATUS, status);
    while (lane_clk_pause > 0)
      @(lane_clk_pause);
  endtask

  // The lane clock leaves out the given number of edges at the next frame
  // boundary, which moves the chip's word strobe that many bits later in
  // the converters' bit stream. After an odd count the rising edges fall on
  // odd bits, and a later stop would hold the clock high.
  task automatic skip_lane_edges(int edges);
    int done;
    done = lane_clk_skips_done;
    lane_clk_skip = edges;
    while (lane_clk_skips_done == done)
      @(lane_clk_skips_done);
    #(12.5 * edges + 25.0);
  endtask

  // converter model

  // Bit slot k of every lane belongs to lane_clk edge k, at lane_t0 + 12.5 k.
  // Word w holds slots 16 w to 16 w + 15, most significant bit first, and
  // words with w divisible by 3 start a converter frame.

  logic [255:0] word_log[$];
  realtime word_time[$];
  bit word_is_data[$];
  bit conv_data = 0;
  bit request_data = 0;
  bit request_pattern = 0;
  int request_case = -1;
  int segment_start = -1;
  int segment_case = -1;
  int segment_count = 0;
  int segments_started = 0;
  int patterns_started = 0;
  logic [15:0] lane_stuck = '0;
  logic [15:0] lane_bit_errors = '0;
  realtime bit_errors_until = 0.0;
  int lane_pattern_delay[LANES];
  int lane_offset_ps[LANES];
  int lane_band_low_ps[LANES];
  int lane_band_high_ps[LANES];
  int measured_low_ps[LANES];
  int measured_high_ps[LANES];
  int edge_low_ps[2][LANES];
  int edge_high_ps[2][LANES];
  int common_offset_ps = 2000;
  bit jitter_on = 0;
  bit pad_swap = 0;

  // These functions are inlined at every call site, where unrolled lane and
  // channel loops made the bench's C++ over 100 MB and its build take 15
  // minutes in Verilator, so their loops stay loops.
  function automatic logic [255:0] random_lane_words(bit segment_first);
    logic [255:0] words;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] value;
      value = random_word();
      if (segment_first)
        while (value == T0)
          value = random_word();
      words[16*lane +: 16] = value;
    end
    if (segment_first && start_t0)
      words = start_pattern(words);
    return words;
  endfunction

  // T0 on some lanes of the first data frame
  // One channel has T0 on all of its lanes and must skip that frame
  // (specification, section Resets).
  function automatic logic [255:0] start_pattern(logic [255:0] words);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      int c;
      int position;
      bit t0;
      c = lane / active_lanes;
      position = lane % active_lanes;
      if (c == segments_started % active_channels)
        t0 = 1;
      else if ((c + segments_started) % 3 == 0)
        t0 = position != active_lanes - 1;
      else if ((c + segments_started) % 3 == 1)
        t0 = position != 0;
      else
        t0 = 0;
      if (t0)
        words[16*lane +: 16] = T0;
    end
    return words;
  endfunction

  function automatic void ensure_word(int w);
    while (word_log.size() <= w) begin
      int index;
      logic [255:0] words;
      index = word_log.size();
      if (index % 3 == 0) begin
        if (request_data) begin
          request_data = 0;
          conv_data = 1;
          segment_start = index;
          segment_case = request_case;
          segment_count = 0;
          segments_started++;
        end else if (request_pattern) begin
          request_pattern = 0;
          conv_data = 0;
          patterns_started++;
        end
      end
      if (!conv_data) begin
        /*verilator unroll_disable*/
        for (int lane = 0; lane < LANES; lane++) begin
          int position;
          position = (index + 3 - lane_pattern_delay[lane] % 3) % 3;
          words[16*lane +: 16] = position == 0 ? T0 : position == 1 ? T1 : T2;
        end
      end else if (segment_case >= 0 && segment_count < int'(case_params[segment_case][1])) begin
        words = case_lanes[segment_case][segment_count];
      end else begin
        words = random_lane_words(segment_count == 0);
      end
      if (conv_data && segment_case >= 0 && segment_count == int'(case_params[segment_case][1]) - 1)
        request_pattern = 1;
      if (conv_data)
        segment_count++;
      word_log.push_back(words);
      word_time.push_back(lane_t0 + 200.0 * index);
      word_is_data.push_back(conv_data);
    end
  endfunction

  function automatic logic [15:0] lane_word(int w, int lane);
    logic [255:0] words;
    words = word_log[w];
    return words[16*lane +: 16];
  endfunction

  // one bit in 60 inverted on the lanes of lane_bit_errors
  function automatic bit bit_error(int lane, int slot);
    return (lane_bit_errors[lane] && slot % 60 == 0 && lane_t0 + 12.5 * slot < bit_errors_until) || tap_error(lane, slot);
  endfunction

  // Without delay cells every tap samples the same bits, so bit errors in
  // the compare cycles of chosen taps make exactly those taps fail. They fall
  // in cycles 48 to 111 of each such tap, counted from failing_taps_from, the
  // expected start of the eye scan, which leaves 16 cycles either way.
  logic [LANE_TAPS-1:0] failing_taps[LANES];
  realtime failing_taps_from = 0.0;

  function automatic bit tap_error(int lane, int slot);
    realtime since;
    int cycle;
    if (failing_taps_from == 0.0)
      return 0;
    since = lane_t0 + 12.5 * slot - failing_taps_from;
    if (since < 0.0 || slot % 30 != 0)
      return 0;
    cycle = int'($floor(since / 25.0));
    if (cycle / 128 >= LANE_TAPS || cycle % 128 < 48 || cycle % 128 >= 112)
      return 0;
    return failing_taps[lane][cycle / 128];
  endfunction

  // effective transition instant of one lane relative to its edge, in ps
  function automatic int transition_offset_ps(int lane, realtime edge_ns, bit rising);
    int offset;
    longint edge_ps;
    longint instant;
    longint tick;
    if (!jitter_on)
      return common_offset_ps;
    offset = random_range(lane_band_low_ps[lane], lane_band_high_ps[lane]);
    if (!tick_grid)
      return offset;
    // effective instants past the pad lie on the ticks on which the edge moves, inside the band where it holds one
    edge_ps = longint'(edge_ns * 1000.0) + pad_data_ps[!rising];
    instant = edge_ps + offset;
    tick = edge_is_slow(!rising) ? instant * 1000 / (longint'(cell_delay_ps(!rising)) * 1000) : (instant + base_tick_ps() / 2) / base_tick_ps();
    if (move_time(tick, !rising) < edge_ps + lane_band_low_ps[lane])
      tick++;
    if (move_time(tick, !rising) > edge_ps + lane_band_high_ps[lane])
      tick--;
    if (move_time(tick, !rising) < edge_ps - 2000)
      tick++;
    if (move_time(tick, !rising) > edge_ps + 5000)
      tick--;
    return int'(move_time(tick, !rising) - edge_ps);
  endfunction

  // instant of an edge's m-th move, in ps
  function automatic longint move_time(longint m, bit falling);
    return longint'(base_tick_ps()) * (edge_is_slow(falling) ? slow_ticks(m, 1) : m);
  endfunction

  initial begin
    int slot;
    realtime edge_ns;
    realtime start_ns[LANES];
    bit value[LANES];
    bit pending[LANES];
    wait (lane_t0 > 0.0);
    slot = 0;
    forever begin
      int w;
      int bit_index;
      edge_ns = lane_t0 + 12.5 * slot;
      w = slot / 16;
      bit_index = 15 - slot % 16;
      if (slot % 16 == 0)
        ensure_word(w);
      for (int lane = 0; lane < LANES; lane++) begin
        int offset;
        logic [15:0] word;
        word = lane_word(w, lane);
        value[lane] = lane_stuck[lane] ? 1'b0 : word[bit_index] ^ bit_error(lane, slot);
        pending[lane] = (value[lane] !== lane_d[lane]);
        if (pending[lane]) begin
          offset = transition_offset_ps(lane, edge_ns, value[lane]);
          if (offset < measured_low_ps[lane])
            measured_low_ps[lane] = offset;
          if (offset > measured_high_ps[lane])
            measured_high_ps[lane] = offset;
          if (offset < edge_low_ps[!value[lane]][lane])
            edge_low_ps[!value[lane]][lane] = offset;
          if (offset > edge_high_ps[!value[lane]][lane])
            edge_high_ps[!value[lane]][lane] = offset;
          start_ns[lane] = edge_ns + (offset + pad_data_ps[value[lane] ^ !pad_swap]) / 1000.0;
          if (tick_grid)
            start_ns[lane] += base_tick_ps() / 2000.0;
        end
      end
      forever begin
        realtime earliest;
        bit any;
        any = 0;
        earliest = 0.0;
        for (int lane = 0; lane < LANES; lane++)
          if (pending[lane] && (!any || start_ns[lane] < earliest)) begin
            earliest = start_ns[lane];
            any = 1;
          end
        if (!any)
          break;
        if (earliest > time_now())
          #(earliest - time_now());
        for (int lane = 0; lane < LANES; lane++)
          if (pending[lane] && start_ns[lane] <= earliest) begin
            lane_d[lane] = value[lane];
            pending[lane] = 0;
          end
      end
      slot++;
      if (time_now() < lane_t0 + 12.5 * slot - 3.0)
        #(lane_t0 + 12.5 * slot - 3.0 - time_now());
    end
  end

  // Lane bands at the pins, from each data transition to the lane clock
  // edge of the same bit as both arrive past their pads, per data edge and
  // lane clock edge (the kinds of edge_band). A transition of bit s lies at
  // most one band and one pad delay after the lane's band start, so its bit
  // follows from the time alone.
  int pin_low_ps[4][LANES];
  int pin_high_ps[4][LANES];
  realtime pin_from_ns = 0.0;
  realtime clk_pin_ns[4];
  int clk_pin_slot[4] = '{-1, -1, -1, -1};
  bit clk_pin_falling[4];
  realtime data_pin_ns[LANES];
  int data_pin_slot[LANES];
  bit data_pin_falling[LANES];
  logic [15:0] data_pin_pending = '0;
  logic [15:0] lane_d_before = '0;

  function automatic bit pin_bands_on();
    return jitter_on && (pad_clock_ps[0] != 0 || pad_clock_ps[1] != 0) && lane_t0 > 0.0 && time_now() > pin_from_ns;
  endfunction

  function automatic void record_pin_band(int lane);
    int kind;
    int offset;
    kind = data_pin_falling[lane] + 2 * clk_pin_falling[data_pin_slot[lane] % 4];
    offset = int'((data_pin_ns[lane] - clk_pin_ns[data_pin_slot[lane] % 4]) * 1000.0);
    if (offset < pin_low_ps[kind][lane])
      pin_low_ps[kind][lane] = offset;
    if (offset > pin_high_ps[kind][lane])
      pin_high_ps[kind][lane] = offset;
    data_pin_pending[lane] = 0;
  endfunction

  always @(lane_clk) begin
    if (pin_bands_on()) begin
      int slot;
      slot = int'($floor((time_now() - lane_t0) / 12.5 + 0.5));
      clk_pin_ns[slot % 4] = time_now();
      clk_pin_slot[slot % 4] = slot;
      clk_pin_falling[slot % 4] = !lane_clk;
      if (data_pin_pending != 0)
        for (int lane = 0; lane < LANES; lane++)
          if (data_pin_pending[lane] && data_pin_slot[lane] == slot)
            record_pin_band(lane);
    end
  end

  always @(lane_d) begin
    if (pin_bands_on())
      for (int lane = 0; lane < LANES; lane++)
        if (lane_d[lane] !== lane_d_before[lane]) begin
          data_pin_ns[lane] = time_now();
          data_pin_falling[lane] = !lane_d[lane];
          data_pin_slot[lane] = int'($floor((time_now() - lane_t0 - (lane_band_low_ps[lane] - 1000) / 1000.0) / 12.5));
          data_pin_pending[lane] = 1;
          if (clk_pin_slot[data_pin_slot[lane] % 4] == data_pin_slot[lane])
            record_pin_band(lane);
        end
    lane_d_before = lane_d;
  end

  // the converter model checked at the pins, in the middle of each bit
  int monitor_errors = 0;
  int stuck_changed_slot = 0;
  always @(lane_stuck)
    stuck_changed_slot = int'((time_now() - lane_t0) / 12.5);
  initial begin
    int slot;
    wait (lane_t0 > 0.0);
    if (!delay_cells) begin
      #(lane_t0 + (jitter_on ? 8.0 : common_offset_ps / 1000.0 + 6.25));
      slot = 0;
      forever begin
        for (int lane = 0; lane < LANES; lane++) begin
          logic [15:0] word;
          word = lane_word(slot / 16, lane);
          if (lane_d[lane] !== (lane_stuck[lane] ? 1'b0 : word[15 - slot % 16] ^ bit_error(lane, slot)) && slot > stuck_changed_slot + 2 && monitor_errors < 3) begin
            fail("bench_converter", $sformatf("lane %0d slot %0d shows %b", lane, slot, lane_d[lane]));
            monitor_errors++;
          end
        end
        slot++;
        #12.5;
      end
    end
  end

  // A wait on an expression with a task's own variable becomes a trigger of
  // its own at every call site, and all of them are evaluated at every time
  // step, so tasks wait on the bench variable's change and compare in a loop.
  task automatic converters_to_data(int case_id, output int start_word);
    int started_count;
    started_count = segments_started;
    request_case = case_id;
    request_pattern = 0;
    request_data = 1;
    while (segments_started == started_count)
      @(segments_started);
    start_word = segment_start;
  endtask

  task automatic converters_to_pattern();
    int started_count;
    started_count = patterns_started;
    request_data = 0;
    request_pattern = 1;
    while (patterns_started == started_count)
      @(patterns_started);
    #1000;
  endtask

  // SPI master, mode 0 at 10 MHz

  realtime spi_free_at = 0.0;
  realtime spi_last_edge = 0.0;
  bit spi_check_miso = 1;

  task automatic spi_access(input bit read, input logic [6:0] address, input logic [15:0] write_data, output logic [15:0] read_data);
    logic [23:0] frame;
    frame = {read, address, write_data};
    read_data = '0;
    if (time_now() < spi_free_at)
      #(spi_free_at - time_now());
    spi_cs_n = 0;
    spi_mosi = frame[23];
    for (int i = 1; i <= 24; i++) begin
      #50;
      spi_sclk = 1;
      if (i == 24)
        spi_last_edge = time_now();
      if (read && i >= 9)
        read_data[24 - i] = spi_miso;
      else if (spi_check_miso && spi_miso !== 1'b0)
        fail("spi_miso_idle", $sformatf("MISO %b at SCLK rising edge %0d of an access to %02h", spi_miso, i, address));
      if (read && i >= 9 && $isunknown(spi_miso))
        fail("spi_miso_known", $sformatf("MISO unknown in the data phase of a read of %02h", address));
      #50;
      spi_sclk = 0;
      if (i < 24)
        spi_mosi = frame[23 - i];
    end
    #50;
    spi_cs_n = 1;
    spi_mosi = 0;
    #100;
    if (spi_check_miso && spi_miso !== 1'b0)
      fail("spi_miso_idle", $sformatf("MISO %b 100 ns after an access to %02h", spi_miso, address));
    spi_free_at = time_now() + 50.0;
  endtask

  // the write takes effect at the 24th SCLK rising edge, 2,350 ns after select
  localparam realtime SPI_TO_LAST_EDGE = 2350.0;

  task automatic spi_write(logic [6:0] address, logic [15:0] data);
    logic [15:0] ignored;
    spi_access(0, address, data, ignored);
  endtask

  task automatic spi_read(logic [6:0] address, output logic [15:0] data);
    spi_access(1, address, 16'h0000, data);
  endtask

  task automatic spi_expect(logic [6:0] address, logic [15:0] mask, logic [15:0] expected, string check);
    logic [15:0] data;
    spi_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail(check, $sformatf("register %02h reads %04h, expected %04h under mask %04h", address, data, expected, mask));
  endtask

  // TAP master at 20 MHz, TMS and TDI change on TCK falling

  realtime last_update_ir = 0.0;
  realtime last_tck_fall = 0.0;
  realtime last_tck_rise = 0.0;
  realtime tck_stretch = 0.0;
  bit tck_run = 1;

  // TCK runs freely; a stretched high phase places a falling edge exactly
  initial begin
    wait (lane_t0 > 0.0);
    #(1.0 + (random_word() % 50000) / 1000.0);
    forever begin
      wait (tck_run);
      #25;
      tck = 1;
      last_tck_rise = time_now();
      #25;
      if (tck_stretch > 0.0) begin
        #(tck_stretch);
        tck_stretch = 0.0;
      end
      tck = 0;
      last_tck_fall = time_now();
    end
  end

  task automatic tap_cycle(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask


  task automatic tap_idle(int cycles);
    bit ignored;
    for (int i = 0; i < cycles; i++)
      tap_cycle(0, 0, ignored);
  endtask

  task automatic tap_reset();
    bit ignored;
    for (int i = 0; i < 5; i++)
      tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
  endtask

  // from Run-Test/Idle to Run-Test/Idle through Shift-IR
  task automatic tap_shift_ir(logic [3:0] code, output logic [3:0] captured);
    bit out;
    tap_cycle(1, 0, out);
    tap_cycle(1, 0, out);
    tap_cycle(0, 0, out);
    tap_cycle(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_cycle(1, 0, out);
    tap_cycle(0, 0, out);
    last_update_ir = last_tck_fall;
  endtask

  task automatic tap_shift_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit out;
    data_out = '0;
    tap_cycle(1, 0, out);
    tap_cycle(0, 0, out);
    tap_cycle(0, 0, out);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_cycle(1, 0, out);
    tap_cycle(0, 0, out);
  endtask

  task automatic tap_load(logic [3:0] code);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    if (captured[1:0] !== 2'b01)
      fail("tap_ir_capture", $sformatf("Capture-IR shifted out %b, IEEE 1149.1 requires 01 in the two lowest bits", captured));
    tap_idle(6);
  endtask

  task automatic tap_check_idcode(string check);
    logic [63:0] out;
    tap_shift_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE)
      fail(check, $sformatf("IDCODE %08h, expected %08h", out[31:0], IDCODE));
  endtask

  task automatic tap_check_bypass(string check);
    logic [63:0] pattern;
    logic [63:0] out;
    pattern = {random_word(), random_word()};
    tap_shift_dr(33, pattern, out);
    if (out[0] !== 1'b0 || out[32:1] !== pattern[31:0])
      fail(check, $sformatf("bypass shifted out %09h for %08h", out[32:0], pattern[31:0]));
  endtask

  // block receiver

  // A word is transferred on an out_clk rising edge with out_valid high. The
  // pins are sampled 0.5 ns before that edge, inside the window in which the
  // interface description holds them valid, so that a launch on either clk
  // edge in a simulation without delays cannot race the sample.

  logic [15:0] block_words[BLOCK_WORDS];
  int block_fill = 0;
  realtime block_start_ns = 0.0;
  longint block_start_cycle = 0;
  longint out_cycle = 0;
  logic sampled_valid = 0;
  logic [15:0] sampled_data = '0;
  bit receiver_quiet = 0;
  int words_received = 0;

  // ready bookkeeping
  bit ready_low_watch = 0;
  int words_after_fall = 0;
  realtime ready_fall_ns = 0.0;
  bit resume_watch = 0;
  int resume_cycles = 0;
  int ready_falls = 0;
  int ready_falls_in_header = 0;
  int max_words_after_fall = 0;

  // per channel state of the current capture epoch
  int active_lanes = 1;
  bit active_wide = 0;
  int active_code = 0;
  bit active_code_either = 0;
  int active_channels = 16;

  int ep_anchor[CHANNELS_MAX];
  realtime ep_search_from[CHANNELS_MAX];
  int ep_lanes[CHANNELS_MAX];
  bit ep_wide[CHANNELS_MAX];
  int ep_code[CHANNELS_MAX];
  bit ep_code_either[CHANNELS_MAX];
  int ep_next_seq[CHANNELS_MAX];
  int ep_lost_base[CHANNELS_MAX];
  int ep_last_lost[CHANNELS_MAX];
  bit ep_ts_set[CHANNELS_MAX];
  longint ep_ts_first[CHANNELS_MAX];
  int ep_strobe_first[CHANNELS_MAX];
  int ep_case[CHANNELS_MAX];
  bit ep_open[CHANNELS_MAX];
  bit ep_allow_loss[CHANNELS_MAX];
  int ep_blocks[CHANNELS_MAX];
  int channel_blocks[CHANNELS_MAX];
  int lost_seen[CHANNELS_MAX];

  // Restarts wait in a queue per channel, ordered by the instant from which
  // they hold. A block takes the latest one that held when it started.
  localparam int RESTARTS = 4;
  int nx_count[CHANNELS_MAX];
  realtime nx_switch_at[CHANNELS_MAX][RESTARTS];
  int nx_anchor[CHANNELS_MAX][RESTARTS];
  realtime nx_search_from[CHANNELS_MAX][RESTARTS];
  int nx_case[CHANNELS_MAX][RESTARTS];
  int nx_lanes[CHANNELS_MAX][RESTARTS];
  bit nx_wide[CHANNELS_MAX][RESTARTS];
  int nx_code[CHANNELS_MAX][RESTARTS];
  bit nx_code_either[CHANNELS_MAX][RESTARTS];

  // workload figures
  int last_block_channel = -1;
  longint last_block_cycle = 0;
  bit last_block_ready_clean = 0;
  int ready_drops_seen = 0;
  bit measure_block_cycles = 0;
  bit check_round_robin = 0;
  int round_robin_checked = 0;
  int round_robin_limit = 0;

  // the assembler's read may follow a strobe by one lane word of 20 cycles
  int timestamp_tolerance = 20;
  bit timestamp_check = 1;

  function automatic void set_active_mode(logic [15:0] mode);
    active_code = mode[1:0] == 2'd3 ? 2 : mode[1:0];
    active_code_either = mode[1:0] == 2'd3;
    active_lanes = 1 << active_code;
    active_channels = 16 / active_lanes;
    active_wide = mode[2];
  endfunction

  // the new anchor comes from a later data start, or from a search after the restart
  function automatic void epoch_restart(logic [15:0] channel_mask, realtime switch_at, bit search, int case_id);
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS_MAX; c++) begin
      int k;
      if (!channel_mask[c])
        continue;
      while (nx_count[c] > 0 && nx_switch_at[c][nx_count[c] - 1] >= switch_at)
        nx_count[c]--;
      if (nx_count[c] == RESTARTS)
        epoch_drop(c, 1);
      k = nx_count[c];
      nx_count[c]++;
      nx_switch_at[c][k] = switch_at;
      nx_anchor[c][k] = search ? -1 : -2;
      nx_search_from[c][k] = switch_at - 800.0;
      nx_case[c][k] = case_id;
      nx_lanes[c][k] = active_lanes;
      nx_wide[c][k] = active_wide;
      nx_code[c][k] = active_code;
      nx_code_either[c][k] = active_code_either;
    end
    if (trace_epochs)
      note($sformatf("restart of channels %04h from %0.3f ns, search %0d", channel_mask, switch_at, search));
  endfunction

  function automatic void epoch_drop(int c, int count);
    /*verilator unroll_disable*/
    for (int k = 0; k + count < nx_count[c]; k++) begin
      nx_switch_at[c][k] = nx_switch_at[c][k + count];
      nx_anchor[c][k] = nx_anchor[c][k + count];
      nx_search_from[c][k] = nx_search_from[c][k + count];
      nx_case[c][k] = nx_case[c][k + count];
      nx_lanes[c][k] = nx_lanes[c][k + count];
      nx_wide[c][k] = nx_wide[c][k + count];
      nx_code[c][k] = nx_code[c][k + count];
      nx_code_either[c][k] = nx_code_either[c][k + count];
    end
    nx_count[c] -= count;
  endfunction

  // the restart in force for a block of channel c that starts now
  function automatic void epoch_switch(int c, realtime start);
    int k;
    k = -1;
    for (int i = 0; i < nx_count[c]; i++)
      if (nx_switch_at[c][i] <= start)
        k = i;
    if (k < 0)
      return;
    if (trace_epochs)
      note($sformatf("channel %0d takes the restart of %0.3f ns for a block from %0.3f ns", c, nx_switch_at[c][k], start));
    ep_open[c] = 1;
    ep_anchor[c] = nx_anchor[c][k];
    ep_search_from[c] = nx_search_from[c][k];
    ep_lanes[c] = nx_lanes[c][k];
    ep_wide[c] = nx_wide[c][k];
    ep_code[c] = nx_code[c][k];
    ep_code_either[c] = nx_code_either[c][k];
    ep_next_seq[c] = 0;
    ep_lost_base[c] = 0;
    ep_last_lost[c] = 0;
    ep_ts_set[c] = 0;
    ep_case[c] = nx_case[c][k];
    ep_blocks[c] = 0;
    epoch_drop(c, k + 1);
  endfunction

  // A later search start for the latest restart of a channel. The first
  // word taken after a release can have left the pins up to four words
  // before it, so callers pass the release less 800 ns.
  function automatic void epoch_search_from(int c, realtime instant);
    if (nx_count[c] > 0)
      nx_search_from[c][nx_count[c] - 1] = instant;
    else
      ep_search_from[c] = instant;
  endfunction

  // The data start anchors every channel waiting for one. With
  // +anchor=search the first captured word is searched up to 2,000 words
  // earlier instead, so that the later checks still run on a chip that
  // starts capture early.
  function automatic void epoch_anchor_all(int start_word);
    realtime search_from;
    search_from = word_time[start_word < 2000 ? 0 : start_word - 2000];
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS_MAX; c++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < nx_count[c]; k++)
        if (nx_anchor[c][k] == -2) begin
          nx_anchor[c][k] = anchor_search ? -1 : first_captured_word(c, nx_lanes[c][k], start_word);
          nx_search_from[c][k] = search_from;
        end
      if (ep_anchor[c] == -2) begin
        ep_anchor[c] = anchor_search ? -1 : first_captured_word(c, ep_lanes[c], start_word);
        ep_search_from[c] = search_from;
      end
    end
  endfunction

  // first captured frame of a channel
  function automatic int first_captured_word(int c, int lanes, int start_word);
    int w;
    if (c * lanes >= LANES)
      return start_word;
    w = start_word;
    forever begin
      bit all_t0;
      ensure_word(w);
      all_t0 = 1;
      /*verilator unroll_disable*/
      for (int k = 0; k < lanes; k++)
        if (lane_word(w, c * lanes + k) !== T0)
          all_t0 = 0;
      if (!all_t0)
        return w;
      w += 3;
    end
  endfunction

  function automatic void epoch_allow_loss(bit allow);
    for (int c = 0; c < CHANNELS_MAX; c++)
      ep_allow_loss[c] = allow;
  endfunction

  // the reset of the output port cuts the block on the wire
  function automatic void receiver_abort();
    block_fill = 0;
    resume_watch = 0;
    last_block_channel = -1;
  endfunction

  function automatic logic [7:0] stream_byte(int c, int anchor, int lanes, longint position);
    longint strobe;
    int byte_index;
    int lane;
    logic [15:0] word;
    strobe = anchor + position / (2 * lanes);
    byte_index = int'(position % (2 * lanes));
    lane = c * lanes + byte_index % lanes;
    if (strobe >= word_log.size())
      return 8'hxx;
    word = lane_word(int'(strobe), lane);
    return (byte_index < lanes) ? word[15:8] : word[7:0];
  endfunction

  function automatic logic [15:0] payload_word(int c, int anchor, int lanes, bit wide, longint block, int j);
    longint bytes;
    longint position;
    logic [7:0] high;
    logic [7:0] low;
    bytes = wide ? 1023 : 1024;
    position = block * bytes + 2 * j;
    high = stream_byte(c, anchor, lanes, position);
    if (wide && j == 511)
      low = 8'h00;
    else
      low = stream_byte(c, anchor, lanes, position + 1);
    return {high, low};
  endfunction

  function automatic bit payload_matches(int c, int anchor, int lanes, bit wide, longint block, int count);
    for (int j = 0; j < count; j++)
      if (block_words[8 + j] !== payload_word(c, anchor, lanes, wide, block, j))
        return 0;
    return 1;
  endfunction

  function automatic int search_anchor(int c, longint block);
    int first;
    realtime window;
    first = 0;
    while (first < word_time.size() && word_time[first] < ep_search_from[c])
      first++;
    window = anchor_search ? 500_000.0 : 40_000.0;
    for (int w = first; w < word_log.size() && word_time[w] < ep_search_from[c] + window; w++) begin
      if (!anchor_search && (w % 3 != 0 || !word_is_data[w]))
        continue;
      if (payload_matches(c, w, ep_lanes[c], ep_wide[c], block, anchor_search ? 512 : 16))
        return w;
    end
    return -1;
  endfunction

  // where the first payload bytes of a block sit in the channel's byte stream
  function automatic void locate_payload(int c);
    int lanes;
    int first;
    lanes = ep_lanes[c];
    first = 0;
    while (first < word_time.size() && word_time[first] < ep_search_from[c] - 200_000.0)
      first++;
    for (int w = first; w < word_log.size(); w++)
      for (int offset = 0; offset < 2 * lanes; offset++) begin
        bit found;
        found = 1;
        for (int k = 0; k < 16 && found; k++)
          if (stream_byte(c, w, lanes, offset + k) !== block_words[8 + k / 2][k % 2 ? 7 : 15 -: 8])
            found = 0;
        if (found) begin
          note($sformatf("channel %0d payload starts at byte %0d of the word sent at %0.1f ns, %0.1f ns from the restart", c, offset, word_time[w], word_time[w] - ep_search_from[c]));
          return;
        end
      end
    note($sformatf("channel %0d payload found nowhere in the byte stream", c));
  endfunction

  function automatic bit payload_is_training();
    for (int j = 8; j < 520; j++)
      for (int half = 0; half < 2; half++)
        if (!(block_words[j][8 * half +: 8] inside {8'h22, 8'hED, 8'hD3, 8'hA9, 8'h64, 8'h73}))
          return 0;
    return 1;
  endfunction

  function automatic void check_block();
    int c;
    int code;
    int seq;
    int lost;
    longint block;
    logic [31:0] crc;
    int mismatches;
    int bytes;

    // faults of the bench's own making show that its checks can fail
    block_count++;
    if (inject == "crc" && block_count == 3)
      block_words[100] ^= 16'h0001;
    if (inject == "sequence" && block_count == 3)
      block_words[1] ^= 16'h0001;

    crc = block_crc();
    if ({block_words[520], block_words[521]} !== crc)
      fail("block_crc", $sformatf("block %0d carries CRC %04h%04h, computed %08h", block_count, block_words[520], block_words[521], crc));

    if (block_words[0][15:8] !== 8'hA5 || block_words[0][0] !== 1'b0) begin
      fail("block_sync", $sformatf("header word 0 is %04h", block_words[0]));
      return;
    end
    c = block_words[0][7:4];
    code = block_words[0][3:2];
    channel_blocks[c]++;

    if (!ep_open[c]) begin
      fail("block_unexpected", $sformatf("block of channel %0d while none may be sent", c));
      return;
    end
    if (c >= 16 / ep_lanes[c])
      fail("block_channel", $sformatf("channel %0d beyond the %0d channels of the mode", c, 16 / ep_lanes[c]));
    if (!(code == ep_code[c] || (ep_code_either[c] && code == 3)) || block_words[0][1] !== ep_wide[c])
      fail("block_mode", $sformatf("channel %0d header %04h, expected lanes code %0d and wide %0d", c, block_words[0], ep_code[c], ep_wide[c]));

    seq = block_words[1];
    lost = block_words[5];
    if (seq != ep_next_seq[c])
      fail("block_sequence", $sformatf("channel %0d sequence %0d, expected %0d", c, seq, ep_next_seq[c]));
    ep_next_seq[c] = seq + 1;
    if (lost < ep_last_lost[c] || (!ep_allow_loss[c] && lost != ep_lost_base[c]))
      fail("block_lost", $sformatf("channel %0d lost count %0d, previous %0d, base %0d", c, lost, ep_last_lost[c], ep_lost_base[c]));
    ep_last_lost[c] = lost;
    lost_seen[c] = lost;
    bytes = ep_wide[c] ? 1023 : 1024;
    if (block_words[6] !== bytes[15:0])
      fail("block_byte_count", $sformatf("channel %0d byte count %0d, expected %0d", c, block_words[6], bytes));
    if (block_words[7] !== 16'h0000)
      fail("block_word7", $sformatf("channel %0d header word 7 is %04h", c, block_words[7]));
    block = longint'(seq) + longint'(lost - ep_lost_base[c]);

    if (ep_anchor[c] == -1 && anchor_search && payload_is_training()) begin
      note($sformatf("channel %0d block %0d carries training words only", c, block));
      return;
    end
    if (ep_anchor[c] == -1) begin
      if (block != 0 && !anchor_search) begin
        fail("block_restart", $sformatf("channel %0d restarted with block index %0d", c, block));
        return;
      end
      ep_anchor[c] = search_anchor(c, block);
      if (anchor_search && ep_anchor[c] >= 0 && !word_is_data[ep_anchor[c]])
        note($sformatf("channel %0d starts capture at word %0d, a training word", c, ep_anchor[c]));
      if (ep_anchor[c] < 0) begin
        fail("block_restart", $sformatf("channel %0d: no frame after %0.1f ns holds the first payload", c, ep_search_from[c]));
        if (anchor_search)
          locate_payload(c);
        return;
      end
    end
    if (ep_anchor[c] < 0) begin
      fail("block_unexpected", $sformatf("channel %0d sent a block before its data started", c));
      return;
    end

    mismatches = 0;
    if (!payload_matches(c, ep_anchor[c], ep_lanes[c], ep_wide[c], block, 512)) begin
      int shift;
      shift = 0;
      for (int k = -9; k <= 9 && shift == 0; k++)
        if (k != 0 && ep_anchor[c] + k >= 0 && payload_matches(c, ep_anchor[c] + k, ep_lanes[c], ep_wide[c], block, 16))
          shift = k;
      if (shift != 0)
        note($sformatf("channel %0d block %0d payload matches the lane words %0d strobes from the expected ones", c, block, shift));
    end
    for (int j = 0; j < 512; j++) begin
      logic [15:0] expected;
      expected = payload_word(c, ep_anchor[c], ep_lanes[c], ep_wide[c], block, j);
      if (block_words[8 + j] !== expected) begin
        if (mismatches < 3)
          fail("block_payload", $sformatf("channel %0d block %0d payload word %0d is %04h, expected %04h", c, block, j, block_words[8 + j], expected));
        mismatches++;
      end
    end

    if (ep_case[c] >= 0) begin
      int k;
      int base;
      int last;
      k = case_params[ep_case[c]][3];
      last = ep_anchor[c] + int'(((block + 1) * bytes - 1) / (2 * ep_lanes[c]));
      if (block < k && last < word_log.size() && word_is_data[last] && last - ep_anchor[c] < int'(case_params[ep_case[c]][1])) begin
        base = (c * k + int'(block)) * 520;
        for (int i = 0; i < 520; i++) begin
          if (i >= 2 && i <= 4)
            continue;
          if (block_words[i] !== case_expected[ep_case[c]][base + i]) begin
            fail("block_case", $sformatf("%s channel %0d block %0d word %0d is %04h, the model gives %04h", case_names[ep_case[c]], c, block, i, block_words[i], case_expected[ep_case[c]][base + i]));
            break;
          end
        end
      end
    end

    check_timestamp(c, block, ep_anchor[c] + int'(block * bytes / (2 * ep_lanes[c])));
    ep_blocks[c]++;
  endfunction

  function automatic void check_timestamp(int c, longint block, int strobe);
    longint timestamp;
    timestamp = {block_words[2], block_words[3], block_words[4]};
    if (!ep_ts_set[c]) begin
      ep_ts_set[c] = 1;
      ep_ts_first[c] = timestamp;
      ep_strobe_first[c] = strobe;
    end else begin
      real expected_delta;
      real delta;
      expected_delta = (strobe - ep_strobe_first[c]) * 200.0 / period_ns;
      delta = real'(timestamp - ep_ts_first[c]);
      if (timestamp_check && (delta - expected_delta > timestamp_tolerance || expected_delta - delta > timestamp_tolerance))
        fail("block_timestamp", $sformatf("channel %0d block %0d timestamp %0d cycles after the epoch's first, expected %0.1f", c, block, timestamp - ep_ts_first[c], expected_delta));
    end
  endfunction

  // completed blocks of a channel that the converters have delivered by now
  function automatic logic [31:0] block_crc();
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 520; i++) begin
      crc = crc_step(crc, block_words[i][15:8]);
      crc = crc_step(crc, block_words[i][7:0]);
    end
    return ~crc;
  endfunction

  function automatic int blocks_delivered(int c, realtime latency_ns);
    int words;
    int first;
    realtime limit;
    if (ep_anchor[c] < 0)
      return 0;
    first = ep_anchor[c];
    limit = time_now() - latency_ns;
    words = 0;
    if (word_time.size() > first && word_time[first] + 200.0 <= limit)
      words = int'((limit - word_time[first]) / 200.0);
    if (first + words > word_log.size())
      words = word_log.size() - first;
    return int'((longint'(words) * 2 * ep_lanes[c]) / (ep_wide[c] ? 1023 : 1024));
  endfunction

  function automatic int blocks_pending(int c);
    return blocks_delivered(c, 3000.0) - ep_blocks[c];
  endfunction

  // The next block comes from the first channel after this one that holds a
  // complete block. Pending counts are estimated late, so a channel counted
  // as pending surely is, and a later choice than the first such channel fails.
  function automatic void block_started(int c);
    int gap;
    int pending_total;
    int step;
    int first_pending;
    pending_total = 0;
    first_pending = 0;
    for (int k = 0; k < active_channels; k++) begin
      int p;
      p = (k == c) ? blocks_pending(k) - 1 : blocks_pending(k);
      if (p > 0)
        pending_total += p;
    end
    for (int s = 1; s <= active_channels && first_pending == 0; s++)
      if (blocks_pending((c + s) % active_channels) - (s == active_channels ? 1 : 0) > 0)
        first_pending = s;
    if (last_block_channel >= 0 && measure_block_cycles && last_block_ready_clean) begin
      gap = int'(out_cycle - last_block_cycle);
      if (gap > block_cycles_max)
        block_cycles_max = gap;
      block_cycles_samples++;
    end
    if (check_round_robin && last_block_channel >= 0 && last_block_ready_clean && round_robin_limit > 0) begin
      step = (c - last_block_channel + active_channels) % active_channels;
      if (step == 0)
        step = active_channels;
      if (step > round_robin_limit)
        fail("round_robin", $sformatf("channel %0d served after channel %0d, passing channel %0d with a complete block", c, last_block_channel, (last_block_channel + round_robin_limit) % active_channels));
      round_robin_checked++;
    end
    round_robin_limit = first_pending;
    last_block_channel = c;
    last_block_cycle = out_cycle;
    last_block_ready_clean = out_ready && pending_total > 0;
  endfunction

  initial
    forever begin
      @(posedge out_clk);
      #(period_ns - 0.5);
      sampled_valid = out_valid;
      sampled_data = out_d;
    end

  always @(posedge out_clk) begin
    out_cycle++;
    if (!out_ready)
      last_block_ready_clean = 0;
    if (resume_watch) begin
      if (!out_ready)
        resume_watch = 0;
      else if (sampled_valid === 1'b1)
        resume_watch = 0;
      else begin
        resume_cycles++;
        if (resume_cycles > 8) begin
          fail("ready_resume", "no word within 8 cycles of out_ready rising in the middle of a block");
          resume_watch = 0;
        end
      end
    end
    if (rst_n && !receiver_quiet) begin
      if ($isunknown(sampled_valid))
        fail("out_valid_known", "out_valid is unknown");
      else if (sampled_valid) begin
        if ($isunknown(sampled_data))
          fail("out_d_known", "out_d is unknown in a valid word");
        words_received++;
        if (ready_low_watch) begin
          words_after_fall++;
          if (words_after_fall > max_words_after_fall)
            max_words_after_fall = words_after_fall;
          if (words_after_fall == (inject == "ready" ? 2 : 9))
            fail("ready_stop", $sformatf("more than 8 words after out_ready fell at %0.3f ns", ready_fall_ns));
        end
        if (block_fill == 0) begin
          if (sampled_data[15:8] !== 8'hA5)
            fail("block_framing", $sformatf("word %04h outside a block", sampled_data));
          else begin
            block_start_ns = time_now();
            block_start_cycle = out_cycle;
            block_words[0] = sampled_data;
            block_fill = 1;
            epoch_switch(sampled_data[7:4], block_start_ns);
            block_started(sampled_data[7:4]);
          end
        end else begin
          block_words[block_fill] = sampled_data;
          block_fill++;
          if (block_fill == BLOCK_WORDS) begin
            block_fill = 0;
            check_block();
          end
        end
      end
    end
  end

  always @(negedge out_ready) begin
    ready_low_watch = 1;
    words_after_fall = 0;
    ready_fall_ns = time_now();
    ready_falls++;
    if (block_fill > 0 && block_fill < 8)
      ready_falls_in_header++;
    resume_watch = 0;
  end

  always @(posedge out_ready) begin
    ready_low_watch = 0;
    if (block_fill > 0) begin
      resume_watch = 1;
      resume_cycles = 0;
    end
  end

  // ports while rst_n is low
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n && time_now() > 1.0) begin
      #1;
      if (!rst_n) begin
        if (out_valid !== 1'b0)
          fail("reset_out_valid", $sformatf("out_valid %b while rst_n is low", out_valid));
        if (spi_miso !== 1'b0)
          fail("reset_spi_miso", $sformatf("spi_miso %b while rst_n is low", spi_miso));
        if (tdo !== 1'b0)
          fail("reset_tdo", $sformatf("tdo %b while rst_n is low", tdo));
      end
    end
  end

  // output port held quiet, for resets of the core
  bit expect_port_idle = 0;
  always @(posedge clk)
    if (expect_port_idle && out_valid !== 1'b0)
      fail("port_idle", $sformatf("out_valid %b while the packetizer must be idle", out_valid));

  // bring-up steps

  task automatic wait_ns(realtime delay);
    if (delay > 0.0)
      #(delay);
  endtask

  task automatic wait_until(realtime instant);
    if (instant > time_now())
      #(instant - time_now());
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic power_on_reset(realtime low_ns);
    rst_n = 0;
    receiver_abort();
    #(low_ns);
    rst_n = 1;
  endtask

  // the first access after rst_n: the domain leaves reset two clk edges later
  task automatic spi_after_reset(string check);
    @(posedge clk);
    @(posedge clk);
    #1;
    spi_expect(REG_ID, 16'hFFFF, 16'h4C44, check);
  endtask

  task automatic check_reset_values(string check);
    spi_expect(REG_MODE, 16'h0007, 16'h0000, check);
    spi_expect(REG_ACTIVE, 16'h0007, 16'h0000, check);
    spi_expect(REG_CTRL, 16'h0007, 16'h0000, check);
    spi_expect(REG_CHAN_RESET, 16'hFFFF, 16'h0000, check);
    spi_expect(REG_STATUS, 16'h000F, 16'h0000, check);
    spi_expect(REG_LOST, 16'hFFFF, 16'h0000, check);
  endtask

  // TRAINED and TRAIN_ERROR read 0 while TRAIN_BUSY is 1 (interface
  // description, Registers)
  function automatic void check_status_flags(logic [15:0] status, string check);
    if (status[3] && status[1:0] != 2'b00)
      fail(check, $sformatf("STATUS %04h: TRAINED or TRAIN_ERROR set with TRAIN_BUSY", status));
  endfunction

  // The gaps between the reads near a training's end come from a generator
  // of their own, so that the run's other draws stay as they were.
  int unsigned poll_state = 1;

  function automatic realtime poll_gap_ns();
    poll_state = poll_state * 1664525 + 1013904223;
    return real'((poll_state >> 8) % 701);
  endfunction

  // write MODE, train, and start the converters' data
  // The eye scan alone takes 179.2 us, so the reads come at gaps of 0 to
  // 700 ns from TRAIN_POLL_NS after CTRL.TRAIN on, across the training's end.
  localparam realtime TRAIN_POLL_NS = 175_000.0;
  realtime train_edge = 0.0;

  task automatic train(logic [15:0] mode, int case_id, output int start_word, input bit expect_success = 1, input logic [15:0] release_held = '0, input realtime train_at = 0.0);
    logic [15:0] status;
    realtime started;
    bit done;
    spi_write(REG_MODE, mode);
    set_active_mode(mode);
    if (train_at > 0.0)
      spi_write_at(train_at, REG_CTRL, 16'h0002);
    else
      spi_write(REG_CTRL, 16'h0002);
    train_edge = spi_last_edge;
    epoch_restart(16'hFFFF, spi_last_edge + 8 * period_ns, 0, case_id);
    started = time_now();
    done = 0;
    start_word = -1;
    while (!done) begin
      wait_ns(time_now() - train_edge < TRAIN_POLL_NS ? 5000.0 : poll_gap_ns());
      spi_read(REG_STATUS, status);
      check_status_flags(status, "train_status_busy");
      if (status[0])
        done = 1;
      else if (status[1] && !status[3])
        done = 1;
      else if (time_now() - started > 450_000.0) begin
        fail("train_time", $sformatf("STATUS %04h 450 us after CTRL.TRAIN", status));
        return;
      end
    end
    note($sformatf("training ended after %0.1f us, STATUS %04h", (time_now() - started) / 1000.0, status));
    if (expect_success) begin
      logic [15:0] errors_read;
      if (!status[0] || status[1])
        fail("train_status", $sformatf("STATUS %04h after training", status));
      spi_read(REG_LANE_ERROR, errors_read);
      if (errors_read !== 16'h0000)
        fail("train_lane_error", $sformatf("LANE_ERROR %04h after training", errors_read));
      spi_expect(REG_ACTIVE, 16'h0007, mode, "train_active_mode");
      if (release_held != 0)
        spi_write(REG_CHAN_RESET, 16'h0000);
      converters_to_data(case_id, start_word);
      epoch_anchor_all(start_word);
    end
  endtask

  task automatic wait_not_busy(string check, realtime limit_ns);
    logic [15:0] ctrl;
    realtime started;
    started = time_now();
    forever begin
      spi_read(REG_CTRL, ctrl);
      if (ctrl[1:0] == 2'b00)
        return;
      if (time_now() - started > limit_ns) begin
        fail(check, $sformatf("CTRL %04h %0.1f us after the request", ctrl, limit_ns / 1000.0));
        return;
      end
    end
  endtask

  // pause the converters, switch the mode through a flush and restart them
  task automatic flush_to_mode(logic [15:0] mode, int case_id, output int start_word);
    converters_to_pattern();
    spi_write(REG_MODE, mode);
    set_active_mode(mode);
    epoch_restart(16'hFFFF, time_now() + SPI_TO_LAST_EDGE + 8 * period_ns, 0, case_id);
    spi_write(REG_CTRL, 16'h0001);
    wait_not_busy("flush_time", 200_000.0);
    spi_expect(REG_ACTIVE, 16'h0007, mode, "flush_active_mode");
    converters_to_data(case_id, start_word);
    epoch_anchor_all(start_word);
  endtask

  task automatic report_registers();
    logic [15:0] values[6];
    logic [6:0] addresses[6] = '{REG_CTRL, REG_ACTIVE, REG_CHAN_RESET, REG_STATUS, REG_CHAN_BUSY, REG_LANE_ERROR};
    foreach (addresses[i])
      spi_read(addresses[i], values[i]);
    note($sformatf("CTRL %04h ACTIVE %04h CHAN_RESET %04h STATUS %04h CHAN_BUSY %04h LANE_ERROR %04h", values[0], values[1], values[2], values[3], values[4], values[5]));
  endtask

  task automatic wait_blocks(int channels, int per_channel, realtime limit_ns, string check);
    realtime started;
    started = time_now();
    forever begin
      bit done;
      done = 1;
      for (int c = 0; c < channels; c++)
        if (ep_blocks[c] < per_channel || nx_count[c] > 0)
          done = 0;
      if (done)
        return;
      if (time_now() - started > limit_ns) begin
        string counts;
        counts = "";
        for (int c = 0; c < channels; c++)
          counts = {counts, $sformatf(" %0d", ep_blocks[c])};
        fail(check, $sformatf("after %0.1f us the channels hold%s blocks, expected %0d each", limit_ns / 1000.0, counts, per_channel));
        report_registers();
        return;
      end
      #(2000.0);
    end
  endtask

  task automatic wait_idle_port(realtime quiet_ns);
    realtime last;
    realtime started;
    last = time_now();
    started = last;
    while (time_now() - last < quiet_ns) begin
      @(posedge clk);
      if (out_valid === 1'b1 || block_fill != 0)
        last = time_now();
      if (time_now() - started > 400_000.0) begin
        fail("port_busy", $sformatf("the port still sends blocks 400 us after %0.1f ns", started));
        return;
      end
    end
  endtask

  // eye scan

  // Every cell delay changes linearly with the junction temperature, from
  // the corner's Liberty temperature on.
  function automatic void set_temperature(int celsius);
    temperature_c = celsius;
    sg13g2_dlygate4sd3_1_timing::scale_ppm = int'(10_000.0 * scale_pct * (1.0 + delay_per_k_pct / 100.0 * (celsius - corner_c)));
  endfunction

  // one cell's delay for a rising or a falling transition at the present
  // scale, as the delay cell model runs its ticks
  function automatic int cell_delay_ps(bit falling);
    if (!delay_cells)
      return 0;
    return falling ? sg13g2_dlygate4sd3_1_timing::tick_ps(sg13g2_dlygate4sd3_1_timing::fall_ps)
                   : sg13g2_dlygate4sd3_1_timing::tick_ps(sg13g2_dlygate4sd3_1_timing::rise_ps);
  endfunction

  function automatic int floor_div(int value, int divisor);
    return value >= 0 ? value / divisor : -((-value + divisor - 1) / divisor);
  endfunction

  // The cells move on a common tick of the faster edge's delay, and the
  // slower edge moves on tick k when k times the faster delay has passed one
  // more multiple of the slower one (delay cell model).
  function automatic bit edge_is_slow(bit falling);
    return falling ? sg13g2_dlygate4sd3_1_timing::fall_ps > sg13g2_dlygate4sd3_1_timing::rise_ps
                   : sg13g2_dlygate4sd3_1_timing::rise_ps > sg13g2_dlygate4sd3_1_timing::fall_ps;
  endfunction

  function automatic int base_tick_ps();
    return cell_delay_ps(sg13g2_dlygate4sd3_1_timing::fall_ps < sg13g2_dlygate4sd3_1_timing::rise_ps);
  endfunction

  // ticks that the slower edge needs to pass a number of cells, rounded
  // down or up, which also gives the tick of its m-th move
  function automatic longint slow_ticks(longint cells, bit round_up);
    longint fast;
    longint slow;
    fast = sg13g2_dlygate4sd3_1_timing::rise_ps < sg13g2_dlygate4sd3_1_timing::fall_ps ? sg13g2_dlygate4sd3_1_timing::rise_ps : sg13g2_dlygate4sd3_1_timing::fall_ps;
    slow = sg13g2_dlygate4sd3_1_timing::rise_ps < sg13g2_dlygate4sd3_1_timing::fall_ps ? sg13g2_dlygate4sd3_1_timing::fall_ps : sg13g2_dlygate4sd3_1_timing::rise_ps;
    return round_up ? (cells * slow + fast - 1) / fast : cells * slow / fast;
  endfunction

  // sampling instants of one edge at a tap, in ps from the lane clock edge
  // A transition on the grid of its edge's ticks reaches tap t after
  // n = LEAD_CELLS + 1 + t cell delays of the faster edge, or after n times
  // the slower delay rounded down or up to whole ticks. Off the grid it
  // reaches the first cell at the next tick on which its edge moves, up to
  // one cell delay earlier.
  function automatic void tap_sampling(int tap, bit falling, output int early, output int late);
    int cells;
    int tick_ps;
    cells = LEAD_CELLS + 1 + tap;
    tick_ps = base_tick_ps();
    if (!edge_is_slow(falling)) begin
      early = -cells * tick_ps;
      late = tick_grid ? early : early + tick_ps;
    end else begin
      early = -int'(slow_ticks(cells, 1)) * tick_ps;
      late = -int'(slow_ticks(tick_grid ? cells : cells - 1, 0)) * tick_ps;
    end
  endfunction

  // A band of transitions as the capture registers see it. Kind k takes the
  // falling data edge where its bit 0 is set and the falling lane clock edge
  // where its bit 1 is set. The lane's band of that data edge, as measured
  // in the run or as the run sets it (nominal), moves by the data pad's
  // delay for that edge less the lane clock pad's delay for the capturing
  // edge.
  function automatic void edge_band(int lane, int kind, bit nominal, output int band_low, output int band_high);
    int shift;
    shift = pad_data_ps[kind % 2] - pad_clock_ps[kind / 2];
    band_low = (nominal ? lane_band_low_ps[lane] : edge_low_ps[kind % 2][lane]) + shift;
    band_high = (nominal ? lane_band_high_ps[lane] : edge_high_ps[kind % 2][lane]) + shift;
  endfunction

  // Distances from a window of sampling instants to a band of transitions
  // before and after it, and to the nearest edge of the band. Returns 1
  // where the window meets the band.
  function automatic bit band_distance(int band_low, int band_high, int early, int late, output int gap_before, output int gap_after, output int edge_gap);
    int shift;
    int low;
    int high;
    bit meets;
    shift = floor_div(early, 12500) * 12500;
    low = early - shift;
    high = late - shift;
    gap_before = 1_000_000;
    gap_after = 1_000_000;
    edge_gap = 1_000_000;
    meets = 0;
    /*verilator unroll_disable*/
    for (int j = -1; j <= 2; j++) begin
      int repeat_low;
      int repeat_high;
      repeat_low = band_low + 12500 * j;
      repeat_high = band_high + 12500 * j;
      if (low <= repeat_high && high >= repeat_low)
        meets = 1;
      if (repeat_high < low && low - repeat_high < gap_before)
        gap_before = low - repeat_high;
      if (repeat_low > high && repeat_low - high < gap_after)
        gap_after = repeat_low - high;
      for (int k = 0; k < 4; k++) begin
        int distance;
        distance = (k[0] ? high : low) - (k[1] ? repeat_high : repeat_low);
        if (distance < 0)
          distance = -distance;
        if (distance < edge_gap)
          edge_gap = distance;
      end
    end
    if (meets) begin
      gap_before = 0;
      gap_after = 0;
    end
    return meets;
  endfunction

  // 1 where a window of sampling instants lies inside a band with 0.1 ns or
  // more to both of its ends, 0 where it lies outside with 0.1 ns or more to
  // it, and 2 otherwise
  function automatic int band_class(int band_low, int band_high, int early, int late);
    int gap_before;
    int gap_after;
    int edge_gap;
    if (!band_distance(band_low, band_high, early, late, gap_before, gap_after, edge_gap))
      return gap_before >= 100 && gap_after >= 100 ? 0 : 2;
    /*verilator unroll_disable*/
    for (int j = -2; j <= 2; j++) begin
      int repeat_low;
      int repeat_high;
      repeat_low = band_low + 12500 * (floor_div(early, 12500) + j);
      repeat_high = band_high + 12500 * (floor_div(early, 12500) + j);
      if (early - repeat_low >= 100 && repeat_high - late >= 100)
        return 1;
    end
    return 2;
  endfunction

  // margin of a tap to the lane's measured band, each data edge at its own
  // delay and against both lane clock edges
  function automatic int tap_margin_ps(int lane, int tap);
    int worst;
    worst = 1_000_000;
    for (int kind = 0; kind < 4; kind++) begin
      int early;
      int late;
      int band_low;
      int band_high;
      int gap_before;
      int gap_after;
      int edge_gap;
      tap_sampling(tap, kind[0], early, late);
      if (inject == "eye") begin
        early -= 6250;
        late -= 6250;
      end
      edge_band(lane, kind, 0, band_low, band_high);
      void'(band_distance(band_low, band_high, early, late, gap_before, gap_after, edge_gap));
      if (gap_before < worst)
        worst = gap_before;
      if (gap_after < worst)
        worst = gap_after;
    end
    return worst;
  endfunction

  // the model's choice by the rule of the specification's section Eye scan
  // A tap ends its run where its edges sample different bits or other bits
  // than the tap before. It fails where any edge's window of sampling
  // instants lies inside that edge's band, passes where all lie outside,
  // and is unsure otherwise: with jitter a tap near a band's edge can go
  // either way, and the slower edge's arrival varies by one tick. Inside and
  // outside mean by 0.1 ns or more.
  // Unsure taps fail in the pessimistic choice and pass in the optimistic
  // one. The choice is certain when no tap up to the one that closes the
  // chosen run is unsure.
  function automatic int model_tap(int lane, bit optimistic, bit old_centre, bit nominal, output int run_first, output int run_length, output bit certain);
    bit passes[LANE_TAPS];
    bit unsure[LANE_TAPS];
    int bit_index[LANE_TAPS];
    int first;
    bit found;
    int last_needed;
    first = -1;
    found = 0;
    run_first = 0;
    run_length = 0;
    /*verilator unroll_disable*/
    for (int tap = 0; tap < LANE_TAPS; tap++) begin
      int bits[4];
      bit sure_fail;
      bit sure_pass;
      bit same_bit;
      sure_fail = 0;
      sure_pass = 1;
      same_bit = 1;
      for (int kind = 0; kind < 4; kind++) begin
        int early;
        int late;
        int band_low;
        int band_high;
        int class_found;
        tap_sampling(tap, kind[0], early, late);
        edge_band(lane, kind, nominal, band_low, band_high);
        class_found = band_class(band_low, band_high, early, late);
        if (class_found == 1)
          sure_fail = 1;
        if (class_found != 0)
          sure_pass = 0;
        bits[kind] = floor_div((early + late) / 2 - band_low, 12500);
        if (bits[kind] != bits[0])
          same_bit = 0;
      end
      unsure[tap] = !sure_fail && !sure_pass;
      passes[tap] = (optimistic ? !sure_fail : sure_pass) && same_bit;
      bit_index[tap] = bits[0];
    end

    // runs in tap order
    /*verilator unroll_disable*/
    for (int tap = 0; tap <= LANE_TAPS; tap++) begin
      bit continues;
      continues = tap < LANE_TAPS && first >= 0 && passes[tap] && bit_index[tap] == bit_index[tap - 1];
      if (first >= 0 && !continues) begin
        int length;
        bit usable;
        length = tap - first;
        usable = tap < LANE_TAPS && (first > 0 ? length >= 4 : length >= 8);
        if (!found && (usable || length > run_length)) begin
          found = usable;
          run_first = first;
          run_length = length;
        end
        first = -1;
      end
      if (tap < LANE_TAPS && passes[tap] && first < 0)
        first = tap;
    end

    last_needed = found ? run_first + run_length : LANE_TAPS - 1;
    certain = tick_grid;
    /*verilator unroll_disable*/
    for (int tap = 0; tap <= last_needed && tap < LANE_TAPS; tap++)
      if (unsure[tap])
        certain = 0;
    if (run_length == 0)
      return 0;
    return old_centre ? run_first + run_length / 2 : run_first + (run_length - 1) / 2;
  endfunction

  // the reference model's eye case
  // A case gives every lane's tap from the band that the run sets, with
  // unsure taps failing and then passing, for the delays of one run. The
  // drift case gives one tap for all lanes at each training temperature
  // from -40 to 125 C.
  localparam int DRIFT_TEMPERATURES = 166;
  string eye_case = "";
  logic [15:0] case_taps[2 * DRIFT_TEMPERATURES];

  function automatic void select_eye_case();
    int cell_ps;
    bit own_cells;
    own_cells = $test$plusargs("rise_ps=") || $test$plusargs("fall_ps=");
    if (!$value$plusargs("cell_ps=%d", cell_ps))
      cell_ps = 0;
    eye_case = "";
    if (scale_pct == 100 && !own_cells) begin
      if (test_name == "drift") begin
        if (corner == "slow" && cell_ps == 0 && clean_lanes == 0 && delay_per_k_pct == 0.12)
          eye_case = "drift_taps.hex";
      end else if (cell_ps == 0 && clean_lanes == 0)
        eye_case = {"eye_taps_", corner, ".hex"};
      else if (corner == "slow" && cell_ps == 625 && clean_lanes == 16'hAAAA)
        eye_case = "late_taps.hex";
    end
    if (eye_case == "") begin
      if (!$test$plusargs("no_case"))
        fail("eye_case", $sformatf("no eye case for the %s run at corner %s with cells of %0d ps, clean lanes %04h and scale %0d%%, and +no_case is not given",
          test_name, corner, cell_ps, clean_lanes, scale_pct));
      return;
    end
    if (!file_exists({case_folder, eye_case})) begin
      fail("case_files", {"missing ", case_folder, eye_case});
      eye_case = "";
      return;
    end
    for (int row = 0; row < 2 * DRIFT_TEMPERATURES; row++)
      case_taps[row] = 16'hFFFF;
    $readmemh({case_folder, eye_case}, case_taps);
  endfunction

  function automatic int case_row(int lane, bit optimistic);
    if (test_name == "drift")
      return (optimistic ? DRIFT_TEMPERATURES : 0) + temperature_c + 40;
    return (optimistic ? LANES : 0) + lane;
  endfunction

  // margin and the model's tap
  // The jitter is random inside the band, so a tap near its edge may pass or
  // fail, and a lane may end one step from the model's tap. Where the model's
  // choice is certain, the lane's tap must equal it. On the band that the
  // run sets, the model must give the case's taps exactly, and the lane's tap
  // must lie within one step of one of them.
  logic [15:0] lane_tap_seen[LANES];
  int even_runs_checked = 0;
  real eye_margin_worst = 0.0;

  // Each band at the pins must lie inside the band that the eye checks take
  // for that kind, the stimulus's own offsets moved by the pads' delays, to
  // the picosecond, and inside the nominal band moved the same way to within
  // one move of the data edge, one tick or two for the slower edge. The first
  // shows a pad delay taken for the wrong edge, which at the slow corner
  // shifts a band by less than a tick. On the tick grid a transition reaches
  // its pin half a tick after its effective instant.
  function automatic void check_pin_bands();
    int misses;
    int grid_ps;
    if (!jitter_on || (pad_clock_ps[0] == 0 && pad_clock_ps[1] == 0))
      return;
    misses = 0;
    grid_ps = tick_grid ? base_tick_ps() / 2 : 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int kind = 0; kind < 4; kind++) begin
        int model_low;
        int model_high;
        int nominal_low;
        int nominal_high;
        int move_ps;
        move_ps = (edge_is_slow(kind[0]) ? 2 : 1) * base_tick_ps();
        edge_band(lane, kind, 0, model_low, model_high);
        edge_band(lane, kind, 1, nominal_low, nominal_high);
        model_low += grid_ps;
        model_high += grid_ps;
        nominal_low += grid_ps;
        nominal_high += grid_ps;
        if (pin_low_ps[kind][lane] > pin_high_ps[kind][lane]) begin
          if (lane_stuck[lane] == 0) begin
            if (misses < 3)
              fail("pin_bands", $sformatf("lane %0d has no transition of kind %0d at the pins", lane, kind));
            misses++;
          end
        end else if (pin_low_ps[kind][lane] < model_low - 1 || pin_high_ps[kind][lane] > model_high + 1) begin
          if (misses < 3)
            fail("pin_bands", $sformatf("lane %0d kind %0d lies from %0d to %0d ps after the lane clock at the pins, the eye checks take %0d to %0d ps",
              lane, kind, pin_low_ps[kind][lane], pin_high_ps[kind][lane], model_low, model_high));
          misses++;
        end else if (pin_low_ps[kind][lane] < nominal_low - move_ps || pin_high_ps[kind][lane] > nominal_high + move_ps) begin
          if (misses < 3)
            fail("pin_bands", $sformatf("lane %0d kind %0d lies from %0d to %0d ps after the lane clock at the pins, the nominal band is %0d to %0d ps",
              lane, kind, pin_low_ps[kind][lane], pin_high_ps[kind][lane], nominal_low, nominal_high));
          misses++;
        end
      end
    if (misses == 0)
      note($sformatf("pin bands of all lanes inside the eye checks' bands, lane 0 kind 0 from %0d to %0d ps", pin_low_ps[0][0], pin_high_ps[0][0]));
  endfunction

  task automatic check_eye(string check, string model_check);
    logic [15:0] tap_register;
    int case_agreed;
    check_pin_bands();
    even_runs_checked = 0;
    eye_margin_worst = 1.0e9;
    case_agreed = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      int tap;
      int model;
      int run_first;
      int run_length;
      bit certain;
      int worst_ps;
      int narrowing_ps;
      spi_read(REG_LANE_TAP + lane, tap_register);
      lane_tap_seen[lane] = tap_register;
      tap = tap_register[5:0];
      if (tap_register[12:8] > 31 || tap_register[15:14] > 2)
        fail(check, $sformatf("lane %0d LANE_TAP %04h holds a word index above 2", lane, tap_register));

      worst_ps = tap_margin_ps(lane, tap);
      narrowing_ps = (LEAD_CELLS + 1 + tap) * (cell_delay_ps(1) - cell_delay_ps(0)) + pad_data_ps[1] - pad_data_ps[0];
      if (worst_ps / 1000.0 < eye_margin_worst)
        eye_margin_worst = worst_ps / 1000.0;

      if (model_check != "") begin
        int hopeful;
        int hopeful_first;
        int hopeful_length;
        bit unused;
        model = model_tap(lane, 0, inject == "centre", 0, run_first, run_length, certain);
        hopeful = model_tap(lane, 1, inject == "centre", 0, hopeful_first, hopeful_length, unused);
        note($sformatf("lane %0d band %0d..%0d ps tap %0d (model %0d, run %0d..%0d%s, optimistic %0d) slip %0d index %0d margin %0.3f ns narrowing %0.3f ns",
          lane, measured_low_ps[lane], measured_high_ps[lane], tap, model, run_first, run_first + run_length - 1, certain ? ", certain" : "", hopeful,
          tap_register[12:8], tap_register[15:14], worst_ps / 1000.0, narrowing_ps / 1000.0));
        if (inject == "tap") begin
          model += 2;
          hopeful += 2;
        end
        if ((tap > model + 1 || tap < model - 1) && (tap > hopeful + 1 || tap < hopeful - 1))
          fail(model_check, $sformatf("lane %0d tap %0d, the model gives %0d, or %0d with its unsure taps passing", lane, tap, model, hopeful));
        else if (certain && tap != model)
          fail({model_check, "_exact"}, $sformatf("lane %0d tap %0d, the model's run %0d..%0d gives %0d", lane, tap, run_first, run_first + run_length - 1, model));
        if (certain && run_length % 2 == 0)
          even_runs_checked++;

        if (eye_case != "") begin
          int case_tap;
          int case_hopeful;
          int own_tap;
          int own_hopeful;
          int own_first;
          int own_length;
          case_tap = $isunknown(case_taps[case_row(lane, 0)]) ? LANE_TAPS : int'(case_taps[case_row(lane, 0)]);
          case_hopeful = $isunknown(case_taps[case_row(lane, 1)]) ? LANE_TAPS : int'(case_taps[case_row(lane, 1)]);
          own_tap = model_tap(lane, 0, inject == "centre", 1, own_first, own_length, unused);
          own_hopeful = model_tap(lane, 1, inject == "centre", 1, own_first, own_length, unused);
          if (case_tap >= LANE_TAPS || case_hopeful >= LANE_TAPS)
            fail({model_check, "_case"}, $sformatf("%s has no tap for lane %0d", eye_case, lane));
          else if (own_tap != case_tap || own_hopeful != case_hopeful)
            fail({model_check, "_case"}, $sformatf("lane %0d: on the band %0d..%0d ps the testbench's model gives taps %0d and %0d, %s gives %0d and %0d",
              lane, lane_band_low_ps[lane], lane_band_high_ps[lane], own_tap, own_hopeful, eye_case, case_tap, case_hopeful));
          else
            case_agreed++;
          if (inject == "tap") begin
            case_tap += 2;
            case_hopeful += 2;
          end
          if ((tap > case_tap + 1 || tap < case_tap - 1) && (tap > case_hopeful + 1 || tap < case_hopeful - 1))
            fail({model_check, "_case_tap"}, $sformatf("lane %0d tap %0d, %s gives %0d, or %0d with its unsure taps passing", lane, tap, eye_case, case_tap, case_hopeful));
        end
      end else
        note($sformatf("lane %0d band %0d..%0d ps tap %0d slip %0d index %0d margin %0.3f ns narrowing %0.3f ns", lane, measured_low_ps[lane], measured_high_ps[lane],
          tap, tap_register[12:8], tap_register[15:14], worst_ps / 1000.0, narrowing_ps / 1000.0));
      if (worst_ps < 500)
        fail(check, $sformatf("lane %0d tap %0d leaves %0.3f ns to its band of transitions", lane, tap, worst_ps / 1000.0));
    end
    note($sformatf("smallest margin %0.3f ns, %0d lanes with a certain even run, %0d lanes whose taps agree with %s", eye_margin_worst, even_runs_checked,
      case_agreed, eye_case == "" ? "no case" : eye_case));
  endtask

  // The pads' delays at the run's corner, four lines a corner in the order
  // fast, typ, slow: data rising, data falling, lane clock rising, lane
  // clock falling.
  function automatic void load_pad_edges();
    logic [15:0] edges[12];
    int row;
    row = corner == "fast" ? 0 : corner == "typ" ? 4 : corner == "slow" ? 8 : -1;
    if (row < 0) begin
      fail("plusargs", {"no pad delays for the corner ", corner});
      return;
    end
    if (!file_exists({case_folder, "pad_edges.hex"})) begin
      fail("case_files", {"missing ", case_folder, "pad_edges.hex"});
      return;
    end
    for (int i = 0; i < 12; i++)
      edges[i] = 16'hFFFF;
    $readmemh({case_folder, "pad_edges.hex"}, edges);
    for (int i = 0; i < 4; i++)
      if ($isunknown(edges[row + i]) || edges[row + i] > 5000) begin
        fail("case_files", $sformatf("pad_edges.hex line %0d holds %04h", row + i, edges[row + i]));
        return;
      end
    pad_data_ps[0] = edges[row];
    pad_data_ps[1] = edges[row + 1];
    pad_clock_ps[0] = edges[row + 2];
    pad_clock_ps[1] = edges[row + 3];
  endfunction

  function automatic void load_eye_offsets();
    logic [15:0] offsets[LANES];
    for (int lane = 0; lane < LANES; lane++)
      offsets[lane] = 16'hFFFF;
    if (file_exists({case_folder, "eye_offsets.hex"}))
      $readmemh({case_folder, "eye_offsets.hex"}, offsets);
    else
      fail("case_files", {"missing ", case_folder, "eye_offsets.hex"});
    for (int lane = 0; lane < LANES; lane++)
      lane_offset_ps[lane] = $signed(offsets[lane]);
    for (int lane = 0; lane < LANES; lane++) begin
      int jitter_ps;
      jitter_ps = clean_lanes[lane] ? 0 : 300;
      lane_band_low_ps[lane] = lane_offset_ps[lane] - jitter_ps < -2000 ? -2000 : lane_offset_ps[lane] - jitter_ps;
      lane_band_high_ps[lane] = lane_offset_ps[lane] + jitter_ps > 5000 ? 5000 : lane_offset_ps[lane] + jitter_ps;
    end
  endfunction

  function automatic void reset_band_measurement();
    // transitions already scheduled count in the old bands only
    pin_from_ns = time_now() + 20.0;
    for (int lane = 0; lane < LANES; lane++) begin
      measured_low_ps[lane] = 1_000_000;
      measured_high_ps[lane] = -1_000_000;
      data_pin_pending[lane] = 0;
      for (int kind = 0; kind < 4; kind++) begin
        pin_low_ps[kind][lane] = 1_000_000;
        pin_high_ps[kind][lane] = -1_000_000;
      end
      for (int falling = 0; falling < 2; falling++) begin
        edge_low_ps[falling][lane] = 1_000_000;
        edge_high_ps[falling][lane] = -1_000_000;
      end
    end
  endfunction

  // late lane

  // A lane's word position counts the bits from its strobe to the start of
  // a training word, slip plus 16 times the word index, modulo one frame.
  // It grows by one for each bit the strobe moves later, and falls by one
  // for each bit of extra delay on the lane.
  function automatic int word_position(logic [15:0] tap_register);
    int slip;
    slip = tap_register[12:8];
    return (slip % 16 + 16 * tap_register[15:14]) % 48;
  endfunction

  // slip and word index that LANE_TAP shows at a position, after the
  // channel's alignment (specification, section Slip and alignment)
  function automatic void expected_alignment(int positions[LANES], int lanes, output int slips[LANES], output int indices[LANES]);
    for (int first = 0; first < LANES; first += lanes) begin
      bit found[3];
      int count;
      int reference;
      found = '{0, 0, 0};
      for (int k = 0; k < lanes; k++)
        found[positions[first + k] / 16] = 1;
      count = found[0] + found[1] + found[2];
      reference = 0;
      for (int j = 0; j < 3; j++)
        if (found[j] && (count == 1 || found[(j + 1) % 3]))
          reference = j;
      for (int k = 0; k < lanes; k++) begin
        int lane;
        lane = first + k;
        indices[lane] = positions[lane] / 16;
        slips[lane] = positions[lane] % 16;
        if (count == 2 && indices[lane] == (reference + 1) % 3)
          slips[lane] += 16;
      end
    end
  endfunction

  // The lane clock skips edges so that the first pair of lanes of one
  // channel whose positions differ by one bit straddles the word boundary at
  // `boundary`. The later lane then finds word index boundary / 16 − 1 at
  // slip 15, and the earlier one the next index at slip 0, to which 16 is
  // added. The word index also counts from the strobe at which the search
  // starts, so CTRL.TRAIN goes out a whole number of frames of the chip's
  // lane clock after the first training's.
  task automatic late_lane(int boundary, logic [15:0] mode, int shifted[LANES], string check);
    int positions[LANES];
    logic [5:0] taps_before[LANES];
    int slips[LANES];
    int indices[LANES];
    int edges;
    int channel;
    int late;
    int early;
    int start_word;
    int offset;
    realtime first_edge;
    realtime train_at;
    logic [15:0] tap_register;
    edges = -1;
    channel = -1;
    late = -1;
    first_edge = train_edge;
    for (int lane = 0; lane < LANES; lane++) begin
      positions[lane] = (word_position(lane_tap_seen[lane]) + 16 * shifted[lane]) % 48;
      taps_before[lane] = lane_tap_seen[lane][5:0];
    end
    for (int lane = 0; lane < LANES && edges < 0; lane++)
      for (int other = lane / 4 * 4; other < lane / 4 * 4 + 4; other++)
        if (edges < 0 && positions[other] == (positions[lane] + 47) % 48) begin
          edges = (boundary - positions[lane] + 48) % 48;
          channel = lane / 4;
          late = other;
          early = lane;
          note($sformatf("lanes %0d and %0d lie one bit apart at positions %0d and %0d, the lane clock skips %0d edges", lane, other, positions[lane], positions[other], edges));
        end
    if (edges < 0) begin
      fail({check, "_plan"}, "no channel holds two lanes one bit apart");
      return;
    end

    // hold the channels while the strobe moves
    converters_to_pattern();
    spi_write(REG_CHAN_RESET, 16'h000F);
    epoch_restart(16'h000F, 1.0e12, 1, -1);
    wait_idle_port(3000.0);
    skip_lane_edges(inject == "late" ? (edges + 47) % 48 : edges);
    for (int lane = 0; lane < LANES; lane++)
      positions[lane] = (positions[lane] + edges) % 48;
    expected_alignment(positions, 4, slips, indices);

    train_at = first_edge + 12.5 * edges;
    for (int attempt = 0; attempt < 2; attempt++) begin
      while (train_at < time_now() + 2 * SPI_TO_LAST_EDGE + 500.0)
        train_at += 600.0;
      reset_band_measurement();
      train(mode, -1, start_word, 1, 16'h000F, train_at);
      if (train_edge - train_at > 0.01 || train_at - train_edge > 0.01)
        fail("bench_train_phase", $sformatf("CTRL.TRAIN at %0.3f ns, planned %0.3f ns", train_edge, train_at));

      // slips exactly, word indices up to one offset common to all lanes
      check_eye({check, "_margin"}, {check, "_model_tap"});

      // A lane whose run from tap 0 holds about CUT_TAPS taps can take the
      // eye one bit away in another training, which moves its position by
      // that bit and can change its channel's reference.
      for (int lane = 0; lane < LANES; lane++) begin
        int moved;
        moved = int'(taps_before[lane]) - int'(lane_tap_seen[lane][5:0]);
        if (moved > 1 || moved < -1) begin
          int bits_moved;
          bits_moved = int'($floor(moved * (cell_delay_ps(0) + cell_delay_ps(1)) / 2.0 / 12500.0 + 0.5));
          positions[lane] = (positions[lane] + bits_moved + 48) % 48;
          note($sformatf("lane %0d moved from tap %0d to %0d, %0d bits", lane, taps_before[lane], lane_tap_seen[lane][5:0], bits_moved));
        end
        taps_before[lane] = lane_tap_seen[lane][5:0];
      end
      expected_alignment(positions, 4, slips, indices);
      offset = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        int shift;
        tap_register = lane_tap_seen[lane];
        shift = (int'(tap_register[15:14]) - indices[lane] + 3) % 3;
        if (offset < 0)
          offset = shift;
        if (tap_register[12:8] != slips[lane] || tap_register[15:14] > 2 || shift != offset)
          fail({check, "_slip"}, $sformatf("lane %0d slip %0d index %0d, expected slip %0d index %0d", lane, tap_register[12:8], tap_register[15:14], slips[lane], (indices[lane] + offset) % 3));
      end
      note($sformatf("channel %0d lanes find indices %0d %0d %0d %0d at slips %0d %0d %0d %0d, lane %0d the later one", channel,
        (indices[4 * channel] + offset) % 3, (indices[4 * channel + 1] + offset) % 3, (indices[4 * channel + 2] + offset) % 3, (indices[4 * channel + 3] + offset) % 3,
        slips[4 * channel], slips[4 * channel + 1], slips[4 * channel + 2], slips[4 * channel + 3], late));
      begin
        bit found[3];
        found = '{0, 0, 0};
        for (int k = 0; k < 4; k++)
          found[lane_tap_seen[4 * channel + k][15:14] % 3] = 1;
        if (found[0] + found[1] + found[2] != 2 || lane_tap_seen[late][12:8] != 15 || lane_tap_seen[early][12:8] != 16)
          fail({check, "_split"}, $sformatf("channel %0d shows no late lane: lanes %0d and %0d at slips %0d and %0d", channel, early, late, lane_tap_seen[early][12:8], lane_tap_seen[late][12:8]));
      end
      if (offset == 0)
        break;

      // The flush ahead of the training can move the search start by whole
      // strobes. Each strobe later raises every index by one, so a second
      // training starts later by the strobes still missing.
      if (attempt == 1) begin
        fail({check, "_pair"}, $sformatf("the later lane %0d found index %0d, planned %0d", late, (indices[late] + offset) % 3, indices[late]));
        break;
      end
      note($sformatf("the indices came out %0d above the plan, so the training is repeated %0d strobes later", offset, 3 - offset));
      train_at = train_edge + 200.0 * (3 - offset);
      converters_to_pattern();
      spi_write(REG_CHAN_RESET, 16'h000F);
      epoch_restart(16'h000F, 1.0e12, 1, -1);
      wait_idle_port(3000.0);
    end
    for (int c = 0; c < 4; c++)
      ep_blocks[c] = 0;
    wait_blocks(4, 1, 60_000.0, {check, "_blocks"});
  endtask

  // tests

  task automatic test_workload();
    int start_word;
    realtime data_start;
    power_on_reset(200.0);
    spi_after_reset("reset_first_access");
    train(16'h0000, -1, start_word);
    data_start = time_now();
    // backlog: every channel completes its first block while ready is low
    wait_ns(106_000.0);
    measure_block_cycles = 1;
    check_round_robin = 1;
    steady_start_ns = time_now();
    out_ready = 1;
    wait_ns(180_000.0);
    for (int c = 0; c < 16; c++)
      if (ep_blocks[c] < 1)
        fail("workload_blocks", $sformatf("channel %0d sent %0d blocks", c, ep_blocks[c]));
    if (block_cycles_samples < 10)
      fail("workload_backlog", $sformatf("only %0d block gaps measured behind a backlog", block_cycles_samples));
    if (round_robin_checked < 8)
      fail("workload_round_robin", $sformatf("round robin seen only %0d times", round_robin_checked));
    note($sformatf("%0d block gaps measured behind a backlog, round robin checked %0d times", block_cycles_samples, round_robin_checked));
    $display("FIGURE block_cycles %0d", block_cycles_max);
    $display("FIGURE steady_start_ns %0d", longint'(steady_start_ns));
    $display("FIGURE steady_end_ns %0d", longint'(time_now()));

    // random out_ready after the steady part
    measure_block_cycles = 0;
    check_round_robin = 0;
    toggle_ready(120_000.0);
  endtask

  task automatic test_eye();
    int start_word;
    int index;
    out_ready = 1;
    power_on_reset(200.0);
    spi_after_reset("reset_first_access");
    reset_band_measurement();
    load_case(4);
    train(16'h0002, case_loaded[4] ? 4 : -1, start_word);
    check_eye("eye_margin", "eye_model_tap");
    wait_blocks(4, 1, 60_000.0, "eye_blocks");
    // the earliest usable eye puts lanes of the eye case a bit later only at the slow corner
    if (corner == "slow" && late_boundary >= 0)
      late_lane(late_boundary, 16'h0002, lane_pattern_delay, "eye_late");
  endtask

  // Channel 1's lanes 4 to 6 send the pattern zero, one and two words late,
  // so that they find three different word indices. The converters keep
  // sending the pattern after that training, as the host keeps them until
  // STATUS.TRAINED reads 1, and no channel may capture it, channel 1 in
  // alignment error included (specification, sections Resets and Slip and
  // alignment). The channels are held once that has been watched for
  // ALIGN_WATCH_NS, two blocks of a four-lane channel and the port's
  // latency, so that a capture starting within a block time of the
  // training's end completes a block.
  localparam realtime ALIGN_WATCH_NS = 56_000.0;

  task automatic test_late();
    int start_word;
    int shifted[LANES];
    int blocks_before[4];
    logic [15:0] expected_error;
    realtime trained_at;
    out_ready = 1;
    power_on_reset(200.0);
    spi_after_reset("reset_first_access");
    reset_band_measurement();
    lane_pattern_delay[5] = 1;
    lane_pattern_delay[6] = 2;
    train(16'h0002, -1, start_word, 0);
    trained_at = time_now();
    for (int c = 0; c < 4; c++)
      blocks_before[c] = channel_blocks[c];
    spi_expect(REG_STATUS, 16'h000B, 16'h0002, "align_status");
    expected_error = inject == "align" ? 16'h0070 : 16'h00F0;
    spi_expect(REG_LANE_ERROR, 16'hFFFF, expected_error, "align_lane_error");
    check_eye("align_margin", "align_model_tap");
    // certain lanes need one delay for both edges
    if (even_runs_checked == 0 && cell_delay_ps(0) == cell_delay_ps(1))
      fail("late_even_run", "no lane has a certain run of even length, so the earlier middle tap goes unchecked");

    // what the channels send while the converters keep the pattern
    wait_until(trained_at + ALIGN_WATCH_NS);
    spi_write(REG_CHAN_RESET, 16'h000F);
    epoch_restart(16'h000F, 1.0e12, 1, -1);
    wait_idle_port(3000.0);
    for (int c = 0; c < 4; c++)
      if (channel_blocks[c] != blocks_before[c])
        fail("align_capture", $sformatf("channel %0d sent %0d blocks while the converters sent the training pattern, the last one of training words only: %0d",
          c, channel_blocks[c] - blocks_before[c], payload_is_training()));
    shifted = lane_pattern_delay;
    lane_pattern_delay[5] = 0;
    lane_pattern_delay[6] = 0;
    late_lane(late_boundary >= 0 ? late_boundary : corner == "slow" ? 0 : 16, 16'h0002, shifted, "late");
  endtask

  // The lanes' transitions spread over the whole input window, which leaves
  // an eye of 5.5 ns. After a training at +train_c the cell delays follow
  // the temperature one kelvin at a time to +end_c, by default the other end
  // of the operating range. The host retrains when the temperature has moved by more than
  // +retrain_k since the last training, once every channel has delivered two
  // blocks at that temperature, and every block on the way is checked.
  task automatic test_drift();
    int start_word;
    int trained_c;
    int retrains;
    int expected_retrains;
    bit held;
    out_ready = 1;
    power_on_reset(200.0);
    spi_after_reset("reset_first_access");
    set_temperature(train_c);
    reset_band_measurement();
    train(16'h0002, -1, start_word);
    check_eye("drift_margin", "drift_model_tap");
    trained_c = temperature_c;
    if (end_c == 999)
      end_c = train_c > 42 ? -40 : 125;
    retrains = 0;
    held = 0;
    while (temperature_c != end_c) begin
      int moved;
      set_temperature(temperature_c + (end_c > temperature_c ? 1 : -1));
      wait_ns(drift_ns_per_k);
      moved = temperature_c > trained_c ? temperature_c - trained_c : trained_c - temperature_c;
      if ((moved > retrain_k && !held) || temperature_c == end_c) begin
        int worst_ps;
        worst_ps = 1_000_000;
        for (int lane = 0; lane < LANES; lane++)
          if (tap_margin_ps(lane, lane_tap_seen[lane][5:0]) < worst_ps)
            worst_ps = tap_margin_ps(lane, lane_tap_seen[lane][5:0]);
        // the margin takes the whole tick before each sampling instant, so it only informs
        note($sformatf("%0d C, %0d K from the training at %0d C: smallest margin %0.3f ns", temperature_c, moved, trained_c, worst_ps / 1000.0));
        for (int c = 0; c < 4; c++)
          ep_blocks[c] = 0;
        wait_blocks(4, 2, 80_000.0, "drift_capture");
        held = 1;
        if (moved > retrain_k && inject != "retrain") begin
          converters_to_pattern();
          reset_band_measurement();
          train(16'h0002, -1, start_word);
          check_eye("drift_margin_retrained", "drift_model_tap_retrained");
          trained_c = temperature_c;
          retrains++;
          held = 0;
        end
      end
    end
    expected_retrains = (train_c > end_c ? train_c - end_c : end_c - train_c) / (retrain_k + 1);
    // a ramp inside one retraining step would compare no retraining with none
    if (expected_retrains == 0 && !$test$plusargs("no_retrain"))
      fail("drift_retrains", $sformatf("the ramp from %0d C to %0d C crosses no retraining step of %0d K, and +no_retrain is not given", train_c, end_c, retrain_k));
    if (retrains != expected_retrains)
      fail("drift_retrains", $sformatf("%0d retrainings from %0d C to %0d C, %0d expected", retrains, train_c, end_c, expected_retrains));
    if (trained_c == end_c) begin
      for (int c = 0; c < 4; c++)
        ep_blocks[c] = 0;
      wait_blocks(4, 1, 60_000.0, "drift_capture_end");
    end
  endtask

  // Lanes 12 and 14 change their pins 1.9 to 0.4 ns before each lane_clk
  // edge and lanes 13 and 15 2.5 to 3.9 ns after it, so that the odd lanes
  // take each bit one edge later than the even ones. A training in one-lane
  // mode gives their word positions, and the lane clock then skips edges so
  // that a second training, a whole number of frames after the first,
  // finds the even lanes at slip 0 and index 0 and the odd lanes at slip 15
  // and index 2. Each lane is its own channel, so none adds 16. Flushes to
  // two and four lanes per channel, with the converters streaming, must
  // align the new channels from those indices (specification, sections
  // Resets and Slip and alignment).
  localparam realtime STEP_FROM_NS = 179_000.0;

  task automatic mode_realign();
    logic [15:0] status;
    logic [15:0] taps[LANES];
    logic [15:0] modes[2] = '{16'h0001, 16'h0006};
    int positions[LANES];
    int edges;
    int offset;
    int steps;
    int start_word;
    realtime first_edge;
    realtime train_at;
    realtime flush_edge;

    // first training, its end stepped
    // The eye scan ends 7,168 lane clock cycles after CTRL.TRAIN at the
    // earliest. From just before, the lane clock runs three cycles at a time
    // and STATUS is read in each pause. The lane side's acknowledge stays
    // high for four cycles at the least, since the core drops its request
    // four clk cycles after the acknowledge rises and the lane side takes
    // the fall through two registers, so every acknowledge stands in a pause.
    spi_write(REG_MODE, 16'h0000);
    set_active_mode(16'h0000);
    spi_write(REG_CTRL, 16'h0002);
    train_edge = spi_last_edge;
    first_edge = train_edge;
    epoch_restart(16'hFFFF, spi_last_edge + 8 * period_ns, 0, -1);
    wait_until(train_edge + STEP_FROM_NS);
    steps = 0;
    do begin
      step_lane_clock(3, 5, status);
      check_status_flags(status, "realign_status_busy");
      steps++;
    end while (status[3] && steps < 400);
    note($sformatf("training in one-lane mode ended within %0d steps of three lane clock cycles, STATUS %04h", steps, status));
    if (status !== 16'h0001)
      fail("realign_status", $sformatf("STATUS %04h after the stepped training", status));

    // plan the skip from lane 12's word position
    for (int lane = 12; lane < LANES; lane++) begin
      spi_read(REG_LANE_TAP + lane, taps[lane]);
      positions[lane] = word_position(taps[lane]);
    end
    if (positions[14] != positions[12] || positions[13] != (positions[12] + 47) % 48 || positions[15] != positions[13])
      fail("realign_plan", $sformatf("lanes 12 to 15 at word positions %0d %0d %0d %0d, expected the odd lanes one bit before the even ones",
        positions[12], positions[13], positions[14], positions[15]));
    edges = (48 - positions[12]) % 48;
    note($sformatf("lanes 12 to 15 at word positions %0d %0d %0d %0d, the lane clock skips %0d edges", positions[12], positions[13], positions[14], positions[15], edges));
    spi_write(REG_CHAN_RESET, 16'hFFFF);
    epoch_restart(16'hFFFF, 1.0e12, 1, -1);
    wait_idle_port(3000.0);
    if (edges > 0)
      skip_lane_edges(edges);

    // second training, the indices as planned up to a common offset
    train_at = first_edge + 12.5 * edges;
    for (int attempt = 0; attempt < 2; attempt++) begin
      while (train_at < time_now() + 2 * SPI_TO_LAST_EDGE + 500.0)
        train_at += 600.0;
      train(16'h0000, -1, start_word, 1, 16'hFFFF, train_at);
      for (int lane = 12; lane < LANES; lane++)
        spi_read(REG_LANE_TAP + lane, taps[lane]);
      offset = taps[12][15:14];
      for (int lane = 12; lane < LANES; lane++)
        if (taps[lane][12:8] != (lane % 2 == 0 ? 0 : 15) || taps[lane][15:14] != (lane % 2 == 0 ? offset : (offset + 2) % 3))
          fail("realign_slip", $sformatf("lane %0d LANE_TAP %04h, slip %0d index %0d, expected slip %0d index %0d", lane, taps[lane],
            taps[lane][12:8], taps[lane][15:14], lane % 2 == 0 ? 0 : 15, lane % 2 == 0 ? offset : (offset + 2) % 3));
      if (offset == 0)
        break;
      if (attempt == 1) begin
        fail("realign_index", $sformatf("lane 12 found index %0d, planned 0", offset));
        break;
      end
      note($sformatf("the indices came out %0d above the plan, so the training is repeated %0d strobes later", offset, 3 - offset));
      train_at = train_edge + 200.0 * (3 - offset);
      converters_to_pattern();
      spi_write(REG_CHAN_RESET, 16'hFFFF);
      epoch_restart(16'hFFFF, 1.0e12, 1, -1);
      wait_idle_port(3000.0);
    end
    note($sformatf("lanes 12 to 15 LANE_TAP %04h %04h %04h %04h", taps[12], taps[13], taps[14], taps[15]));
    // the port sends the sixteen first blocks one after another
    wait_blocks(16, 1, 260_000.0, "realign_one_lane");

    // new modes through flushes while the converters stream
    foreach (modes[i]) begin
      spi_write(REG_MODE, modes[i]);
      fork
        spi_write(REG_CTRL, 16'h0001);
        begin
          #(SPI_TO_LAST_EDGE);
          flush_edge = time_now();
        end
      join
      wait_not_busy("realign_flush_time", 100_000.0);
      set_active_mode(modes[i]);
      epoch_restart(16'hFFFF, time_now(), 1, -1);
      for (int c = 0; c < CHANNELS_MAX; c++)
        epoch_search_from(c, flush_edge + 8 * period_ns - 800.0);
      spi_expect(REG_ACTIVE, 16'h0007, modes[i], "realign_active");
      wait_blocks(active_channels, 1, 150_000.0, $sformatf("realign_mode_%04h", modes[i]));
    end
  endtask

  task automatic test_modes();
    int start_word;
    int order[CASE_COUNT];
    out_ready = 1;
    for (int i = 0; i < CASE_COUNT; i++)
      load_case(i);
    power_on_reset(200.0);
    spi_after_reset("reset_first_access");
    mode_realign();
    for (int i = 0; i < CASE_COUNT; i++)
      order[i] = i;
    for (int i = CASE_COUNT - 1; i > 0; i--) begin
      int j;
      int swap;
      j = random_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < CASE_COUNT; i++) begin
      int id;
      logic [15:0] mode;
      int k;
      int channels;
      id = order[i];
      if (!case_loaded[id])
        continue;
      mode = case_params[id][0];
      k = case_params[id][3];
      channels = case_params[id][2];
      note($sformatf("mode %s", case_names[id]));
      flush_to_mode(mode, id, start_word);
      // the 24-bit cases with two or four lanes carry a lane word shared by two blocks
      if (!mode[2] || mode[1:0] == 2'b00)
        k = 1;
      wait_blocks(channels, k, 260_000.0 * k, {"modes_", case_names[id]});
    end

    // lanes code 3 acts as 2
    note("mode with lanes code 3");
    flush_to_mode(16'h0003, -1, start_word);
    wait_blocks(4, 1, 80_000.0, "modes_lanes_code_3");
  endtask

  task automatic test_overflow();
    int start_word;
    logic [15:0] modes[3];
    out_ready = 1;
    power_on_reset(200.0);
    spi_after_reset("reset_first_access");
    modes[0] = 16'h0000 | (random_word() & 16'h0004);
    modes[1] = 16'h0001 | (random_word() & 16'h0004);
    modes[2] = 16'h0002 | (random_word() & 16'h0004);
    train(modes[0], -1, start_word);
    for (int m = 0; m < 3; m++) begin
      realtime data_start;
      int channels;
      logic [15:0] lost_count;
      logic [15:0] lost_count_of[16];
      string lost_text;
      lost_text = "";
      channels = 16 >> modes[m][1:0];

      // rings empty and ready low before the data starts
      converters_to_pattern();
      out_ready = 1;
      spi_write(REG_MODE, modes[m]);
      set_active_mode(modes[m]);
      epoch_restart(16'hFFFF, time_now() + SPI_TO_LAST_EDGE + 8 * period_ns, 0, -1);
      spi_write(REG_CTRL, 16'h0001);
      wait_not_busy("overflow_flush", 200_000.0);
      out_ready = 0;
      converters_to_data(-1, start_word);
      epoch_anchor_all(start_word);
      data_start = word_time[start_word];
      epoch_allow_loss(1);
      note($sformatf("overflow in mode %0h from %0.1f ns", modes[m], data_start));

      // no loss before the rings hold 8,192 words
      wait_ns(data_start + 330_000.0 - time_now());
      for (int c = 0; c < channels; c++)
        spi_expect(REG_LOST + c, 16'hFFFF, 16'h0000, "overflow_early_loss");
      wait_ns(data_start + 420_000.0 - time_now());
      out_ready = 1;

      // With four lanes channels 1 to 3 are then held, so that channel 0's
      // first block after the loss follows its 15 waiting ones soon. A
      // channel reset clears the channel's lost count with its ring.
      if (m == 2) begin
        int held[4];
        logic [15:0] before_reset[4];
        for (int c = 0; c < 4; c++)
          spi_read(REG_LOST + c, before_reset[c]);
        spi_write(REG_CHAN_RESET, 16'h000E);
        epoch_restart(16'h000E, 1.0e12, 1, -1);
        for (int c = 1; c < 4; c++)
          held[c] = channel_blocks[c] + (block_fill > 0 && block_words[0][7:4] == c ? 1 : 0);
        wait_blocks(1, 16, 200_000.0, "overflow_drain");
        for (int c = 1; c < 4; c++) begin
          if (channel_blocks[c] > held[c])
            fail("overflow_channel_held", $sformatf("channel %0d sent a block while its CHAN_RESET bit was set", c));
          spi_read(REG_LOST + c, lost_count);
          if (lost_count != 0)
            fail("overflow_lost_channel_reset", $sformatf("LOST %0d reads %0d after a channel reset, %0d before it", c, lost_count, before_reset[c]));
        end
        for (int c = 0; c < 4; c++)
          lost_count_of[c] = before_reset[c];
      end else
        for (int c = 0; c < channels; c++)
          spi_read(REG_LOST + c, lost_count_of[c]);
      for (int c = 0; c < channels; c++) begin
        lost_count = lost_count_of[c];
        if (lost_count == 0 || lost_count > 3)
          fail("overflow_lost_register", $sformatf("LOST %0d reads %0d after a stall of 0.42 ms", c, lost_count));
        lost_text = {lost_text, $sformatf(" %0d", lost_count)};
      end
      note($sformatf("LOST after the stall:%s", lost_text));
      if (m == 2) begin
        spi_read(REG_LOST, lost_count);
        if (lost_count != lost_seen[0] || lost_seen[0] == 0)
          fail("overflow_lost_block", $sformatf("LOST 0 reads %0d, channel 0's last block carried %0d", lost_count, lost_seen[0]));
      end
    end
    spi_write(REG_CHAN_RESET, 16'h0000);
    epoch_restart(16'h000E, spi_last_edge + 8 * period_ns, 1, -1);
    for (int c = 1; c < 4; c++)
      epoch_search_from(c, spi_last_edge - 800.0);
  endtask


  task automatic test_ready();
    int start_word;
    logic [15:0] mode;
    power_on_reset(200.0);
    spi_after_reset("reset_first_access");
    mode = random_word() & 16'h0005;
    out_ready = 1;
    train(mode, -1, start_word);
    toggle_ready(160_000.0);
  endtask

  task automatic toggle_ready(realtime duration);
    realtime finish;
    finish = time_now() + duration;
    while (time_now() < finish) begin
      // a fall on a header word now and then
      if (random_range(0, 3) == 0) begin
        int target;
        target = random_range(1, 7);
        while (block_fill != target)
          @(block_fill);
        #(random_range(100, 9900) / 1000.0);
      end else
        #(random_range(50, 5000) * 1.0 + random_range(0, 999) / 1000.0);
      out_ready = 0;
      #(random_range(30, 2500) * 1.0 + random_range(0, 999) / 1000.0);
      out_ready = 1;
    end
    out_ready = 1;
    note($sformatf("out_ready fell %0d times, %0d times in a header, at most %0d words followed", ready_falls, ready_falls_in_header, max_words_after_fall));
    if (ready_falls_in_header == 0)
      fail("ready_header", "out_ready never fell during a header");
    wait_ns(20_000.0);
  endtask

  // a reset at cycle phase of the lane word transfer that follows the next word boundary
  function automatic realtime phase_time(int phase, realtime earliest);
    int w;
    w = 0;
    while (w < word_time.size() && word_time[w] < earliest)
      w++;
    if (w >= word_time.size())
      return word_time[word_time.size() - 1] + 200.0 * 4 + phase * period_ns;
    return word_time[w] + phase * period_ns;
  endfunction

  task automatic spi_write_at(realtime effect_at, logic [6:0] address, logic [15:0] data);
    if (effect_at - SPI_TO_LAST_EDGE > time_now())
      #(effect_at - SPI_TO_LAST_EDGE - time_now());
    spi_write(address, data);
  endtask

  // untrained lanes take no word, even after a flush into a mode with short blocks
  task automatic rst_n_idle_window();
    int start_word;
    expect_port_idle = 1;
    spi_write(REG_MODE, 16'h0002);
    spi_write(REG_CTRL, 16'h0001);
    wait_not_busy("reset_rst_n_flush", 50_000.0);
    converters_to_data(-1, start_word);
    wait_ns(32_000.0);
  endtask

  task automatic retrain_after_reset(logic [15:0] mode);
    int start_word;
    expect_port_idle = 1;
    converters_to_pattern();
    expect_port_idle = 0;
    train(mode, -1, start_word);
    wait_ns(15_000.0);
  endtask

  // Update-IR of SCAN_MODE on one cycle of a word transfer, test mode left
  // by a TMS reset or by loading BYPASS, and training afterwards
  task automatic test_mode_at_phase(int phase, logic [15:0] mode, bit exit_by_bypass, string check);
    bit ignored;
    realtime at;
    realtime exit_at;
    tap_cycle(1, 0, ignored);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(0, 0, ignored);
    for (int i = 0; i < 4; i++)
      tap_cycle(i == 3, IR_SCAN_MODE[i], ignored);
    tap_cycle(1, 0, ignored);

    // the Update-IR falling edge lands on the chosen phase
    at = phase_time(phase, time_now() + 60.0);
    tck_stretch = at - time_now() - 25.0;
    epoch_restart(16'hFFFF, at, 0, -1);
    tap_cycle(0, 0, ignored);
    last_update_ir = last_tck_fall;
    if (last_update_ir - at > 0.01 || at - last_update_ir > 0.01)
      fail("bench_tap_phase", $sformatf("Update-IR at %0.3f ns, planned %0.3f ns", last_update_ir, at));
    receiver_abort();
    tap_idle(6);
    expect_port_idle = 1;
    wait_ns(5000.0);
    if (exit_by_bypass) begin
      tap_load(IR_BYPASS);
      spi_after_reset({check, "_first_access"});
      check_reset_values({check, "_values"});
    end else begin
      for (int i = 0; i < 5; i++)
        tap_cycle(1, 0, ignored);
      exit_at = last_tck_rise;

      // the mode reset ends about four TCK cycles after the change, and rst_sync two clk edges later
      fork
        tap_idle(8);
        begin
          wait_until(exit_at + 5 * 50.0);
          spi_after_reset({check, "_first_access"});
          check_reset_values({check, "_values"});
        end
      join
    end
    retrain_after_reset(mode);
  endtask

  // rst_n falls on one cycle of a word transfer and stays low for its minimum length
  task automatic rst_n_at_phase(int phase, string check);
    realtime at;
    at = phase_time(phase, time_now() + 300.0);
    #(at - time_now());
    epoch_restart(16'hFFFF, time_now(), 0, -1);
    power_on_reset(100.0);
    spi_after_reset({check, "_first_access"});
    check_reset_values({check, "_values"});
    rst_n_idle_window();
  endtask

  task automatic test_resets();
    int start_word;
    logic [15:0] mode;
    realtime at;
    mode = 16'h0002;
    out_ready = 1;
    power_on_reset(200.0);
    spi_after_reset("reset_first_access");
    train(mode, -1, start_word);
    wait_ns(30_000.0);

    // channel reset in every cycle of a word transfer
    for (int phase = 0; phase < 20; phase++) begin
      int c;
      logic [15:0] busy;
      c = phase % 4;
      at = phase_time(phase, time_now() + SPI_TO_LAST_EDGE + 1000.0);
      spi_write_at(at, REG_CHAN_RESET, 16'h0001 << c);
      epoch_restart(16'h0001 << c, spi_last_edge + 8 * period_ns, 1, -1);
      if (phase % 4 == 0) begin
        spi_read(REG_CHAN_BUSY, busy);
        if (!busy[c])
          fail("reset_channel_busy", $sformatf("CHAN_BUSY %04h while channel %0d is held", busy, c));
      end
      if (phase % 2)
        wait_ns(random_range(500, 3000));
      spi_write(REG_CHAN_RESET, 16'h0000);
      epoch_search_from(c, spi_last_edge - 800.0);
      if (phase % 4 == 1)
        spi_expect(REG_ID, 16'hFFFF, 16'h4C44, "reset_channel_access");
      wait_ns(random_range(200, 2000));
    end
    wait_blocks(4, 1, 120_000.0, "reset_channel_restart");

    // flush, a third of them with a new mode, the last back in the first
    for (int phase = 0; phase < 20; phase++) begin
      logic [15:0] next;
      next = mode;
      if (phase == 19)
        next = 16'h0002;
      else if (phase % 3 == 1) begin
        next = random_word() & 16'h0007;
        if (next[1:0] == 2'b11)
          next[1:0] = 2'b10;
      end
      if (next != mode)
        spi_write(REG_MODE, next);
      mode = next;
      at = phase_time(phase, time_now() + SPI_TO_LAST_EDGE + 1000.0);
      spi_write_at(at, REG_CTRL, 16'h0001);
      set_active_mode(mode);
      epoch_restart(16'hFFFF, spi_last_edge + 8 * period_ns, 1, -1);
      if (phase % 4 == 2)
        spi_expect(REG_ID, 16'hFFFF, 16'h4C44, "reset_flush_access");
      wait_not_busy("reset_flush_time", 50_000.0);
      wait_ns(random_range(500, 3000));
    end
    wait_blocks(4, 1, 120_000.0, "reset_flush_restart");

    // TAP reset leaves the datapath alone
    for (int phase = 0; phase < 20; phase++) begin
      bit ignored;
      for (int i = 0; i < 4; i++)
        tap_cycle(1, 0, ignored);
      // the fifth rising edge with TMS high lands on the phase
      at = phase_time(phase, time_now() + 60.0);
      tck_stretch = at - 25.0 - time_now() - 25.0;
      if (tck_stretch < 0.0)
        tck_stretch = 0.0;
      tap_cycle(1, 0, ignored);
      if (last_tck_rise - at > 0.01 || at - last_tck_rise > 0.01)
        fail("bench_tap_phase", $sformatf("TAP reset edge at %0.3f ns, planned %0.3f ns", last_tck_rise, at));
      tap_cycle(0, 0, ignored);
      if (phase % 4 == 3)
        spi_expect(REG_ID, 16'hFFFF, 16'h4C44, "reset_tap_access");
      wait_ns(random_range(200, 2000));
    end
    tap_check_idcode("reset_tap_idcode");
    for (int c = 0; c < 4; c++)
      ep_blocks[c] = 0;
    wait_blocks(4, 1, 60_000.0, "reset_tap_traffic");

    // a test mode change in mid-traffic, left by a TMS reset, and training afterwards
    test_mode_at_phase(5, mode, 0, "reset_test_mode");

    // rst_n in mid-traffic at its minimum length
    rst_n_at_phase(10, "reset_rst_n");

    // every reset at once, each at its minimum length
    begin
      logic [3:0] captured;
      bit ignored;
      tap_shift_ir(IR_SCAN_MODE, captured);
      receiver_abort();
      expect_port_idle = 1;
      tap_idle(6);
      spi_write(REG_CTRL, 16'h0001);
      spi_write(REG_CHAN_RESET, 16'h000F);
      epoch_restart(16'hFFFF, time_now(), 0, -1);
      fork
        begin
          for (int i = 0; i < 5; i++)
            tap_cycle(1, 0, ignored);
          tap_idle(8);
        end
        begin
          #120;
          power_on_reset(100.0);
          spi_after_reset("reset_all_first_access");
          check_reset_values("reset_all_values");
        end
      join
      tap_check_idcode("reset_all_idcode");
      converters_to_data(-1, start_word);
      wait_ns(10_000.0);
    end
  endtask

  // rst_n and a test mode change in the cycles from +phase_first to
  // +phase_last of a word transfer, each in mid-traffic and each followed
  // by a training
  int phase_first = 0;
  int phase_last = 19;

  task automatic test_reset_sweep();
    int start_word;
    logic [15:0] mode;
    mode = 16'h0002;
    out_ready = 1;
    power_on_reset(200.0);
    spi_after_reset("reset_first_access");
    train(mode, -1, start_word);
    for (int phase = phase_first; phase <= phase_last; phase++) begin
      note($sformatf("resets at cycle %0d of a word transfer", phase));
      wait_blocks(4, 1, 60_000.0, "sweep_traffic");
      rst_n_at_phase(phase, "sweep_rst_n");
      retrain_after_reset(mode);
      wait_blocks(4, 1, 60_000.0, "sweep_rst_n_traffic");
      tap_reset();
      test_mode_at_phase(phase, mode, phase % 2, phase % 2 ? "sweep_test_mode_bypass" : "sweep_test_mode_tms");
    end
    wait_blocks(4, 1, 60_000.0, "sweep_test_mode_traffic");
  endtask

  // the lane word that holds the first stream byte of block n of channel c
  function automatic int block_first_word(int c, int n);
    longint bytes;
    ensure_word(ep_anchor[c] + 200);
    bytes = ep_wide[c] ? 1023 : 1024;
    return ep_anchor[c] + int'(longint'(n) * bytes / (2 * ep_lanes[c]));
  endfunction

  // An SPI write whose last SCLK edge falls `offset` after the first lane
  // word of the next block of channel c on the pins. The sweeps step the
  // offset by one clk period from write to write. A channel's tag can fall
  // anywhere in the assembler's round of the channels, which moved the
  // instant that met a loss of channel 0 from 360 to 160 ns between two
  // versions of the request run. The windows hold every instant seen.
  task automatic spi_write_at_block(int c, realtime offset, logic [6:0] address, logic [15:0] data);
    int n;
    int w;
    n = 0;
    forever begin
      w = block_first_word(c, n);
      ensure_word(w);
      if (word_time[w] + offset > time_now() + SPI_TO_LAST_EDGE + 200.0)
        break;
      n++;
    end
    spi_write_at(word_time[w] + offset, address, data);
  endtask

  localparam int SWEEP_WRITES = 35;
  localparam realtime SWEEP_FROM_NS = 300.0;
  localparam int LOSS_SWEEP_WRITES = 51;
  localparam realtime LOSS_SWEEP_FROM_NS = 0.0;

  int collisions_seen = 0;

  function automatic void note_collisions(realtime offset);
`ifdef REQUEST_CHECKS
    int count;
    count = request_checks::lost_write_loss + request_checks::timestamp_load_tag;
    if (count != collisions_seen)
      note($sformatf("a write %0.0f ns after the block's first lane word meets the cycle of a tag", offset));
    collisions_seen = count;
`endif
  endfunction


  task automatic test_requests();
    int start_word;
    logic [15:0] value;
    logic [15:0] written;
    out_ready = 1;
    power_on_reset(200.0);
    spi_after_reset("reset_first_access");

    // each load moves the timestamps, which the receiver then cannot follow
    timestamp_check = 0;
    spi_write(REG_TS_LOAD0, 16'h0000);
    spi_write(REG_TS_LOAD0 + 1, 16'h0000);
    spi_write(REG_TS_LOAD0 + 2, 16'h8000);

    // one lane a channel, where two channels share each bank
    train(16'h0000, -1, start_word);
    wait_blocks(16, 1, 250_000.0, "requests_bank_traffic");

    // 24-bit samples, where a block's last payload word and the next tag fall due together
    flush_to_mode(16'h0006, -1, start_word);
    wait_blocks(4, 2, 120_000.0, "requests_wide_traffic");

    // CTRL.TS_LOAD against the tags of block starts
    flush_to_mode(16'h0002, -1, start_word);
    wait_blocks(4, 1, 60_000.0, "requests_traffic");
    for (int k = 0; k < SWEEP_WRITES; k++) begin
      spi_write_at_block(0, SWEEP_FROM_NS + period_ns * k, REG_CTRL, 16'h0004);
      note_collisions(SWEEP_FROM_NS + period_ns * k);
    end

    // LOST 0 written against the losses of a stalled output
    out_ready = 0;
    epoch_allow_loss(1);
    wait_ns(430_000.0);
    for (int k = 0; k < LOSS_SWEEP_WRITES; k++) begin
      written = 16'h1000 + k;
      spi_write_at_block(0, LOSS_SWEEP_FROM_NS + period_ns * k, REG_LOST, written);
      note_collisions(LOSS_SWEEP_FROM_NS + period_ns * k);
    end

    // a written count stands and grows only by later losses
    spi_read(REG_LOST, value);
    if (value < written || value > written + 2)
      fail("requests_lost_register", $sformatf("LOST 0 reads %04h after a write of %04h", value, written));

    // the rings hold blocks with the counts before the writes, which the receiver cannot place
    spi_write(REG_CHAN_RESET, 16'h000F);
    epoch_restart(16'h000F, 1.0e12, 1, -1);
    out_ready = 1;
    wait_idle_port(3000.0);
    spi_write(REG_CHAN_RESET, 16'h0000);
  endtask

  task automatic test_flush();
    int start_word;
    realtime flush_edge;
    logic [15:0] mode;
    mode = 16'h0002;
    out_ready = 1;
    power_on_reset(200.0);
    spi_after_reset("reset_first_access");
    train(mode, -1, start_word);
    for (int round = 0; round < 8; round++) begin
      int target;
      bit change;
      wait_ns(random_range(8_000, 25_000));
      change = random_range(0, 2) == 0;
      if (change) begin
        logic [15:0] next;
        next = random_word() & 16'h0005;
        if (next[1:0] == 2'b00)
          next[1:0] = 2'b01;
        spi_write(REG_MODE, next);
        mode = next;
      end
      // the write started at word target lands 235 words later
      target = random_range(5, BLOCK_WORDS - 1);
      while (block_fill != target)
        @(block_fill);
      #(random_range(0, 9999) / 1000.0);
      fork
        spi_write(REG_CTRL, 16'h0001);
        begin
          #(SPI_TO_LAST_EDGE);
          flush_edge = time_now();
        end
      join

      // The block that the packetizer has read ahead can start on the wire
      // after the request, so the old data end where the flush ends. New
      // data need a whole block time of a lane word stream first.
      wait_not_busy("flush_time", 100_000.0);
      set_active_mode(mode);
      epoch_restart(16'hFFFF, time_now(), 1, -1);
      for (int c = 0; c < CHANNELS_MAX; c++)
        epoch_search_from(c, flush_edge + 8 * period_ns - 800.0);
      spi_expect(REG_ACTIVE, 16'h0007, mode, "flush_active");
    end
    wait_ns(40_000.0);
  endtask

  // The eye scan starts 16 lane clock cycles after the last SCLK edge of
  // CTRL.TRAIN here, so the bit errors end 7,140 cycles into it, which puts
  // the last one inside the last tap's compare cycles and keeps the slip
  // search clear, with 37 cycles to spare on either side.
  localparam realtime BIT_ERRORS_NS = 178_900.0;

  // a block of a two-lane channel and the port's latency
  localparam realtime ERROR_WATCH_NS = 60_000.0;

  task automatic test_spi();
    logic [6:0] unlisted[6] = '{7'h0B, 7'h0F, 7'h30, 7'h4D, 7'h66, 7'h7F};
    int start_word;
    int held_blocks;
    int held_before[8];
    int block_channel_at_flush;
    realtime flush_edge;
    logic [15:0] data;
    logic [15:0] value;
    realtime trained_at;
    out_ready = 1;
    power_on_reset(200.0);
    spi_after_reset("reset_first_access");
    check_reset_values("spi_reset_values");
    spi_expect(REG_CHAN_BUSY, 16'hFFFF, 16'h0000, "spi_reset_values");
    spi_expect(REG_LANE_ERROR, 16'hFFFF, 16'h0000, "spi_reset_values");
    for (int i = 0; i < 3; i++)
      spi_expect(REG_TS_LOAD0 + i, 16'hFFFF, 16'h0000, "spi_reset_values");

    // unlisted addresses
    foreach (unlisted[i]) begin
      spi_write(unlisted[i], random_word());
      spi_expect(unlisted[i], 16'hFFFF, 16'h0000, "spi_unlisted");
    end
    spi_expect(REG_MODE, 16'h0007, 16'h0000, "spi_unlisted_write");

    // read and write registers
    for (int i = 0; i < 2; i++) begin
      value = random_word() & 16'h0007;
      spi_write(REG_MODE, value);
      spi_expect(REG_MODE, 16'h0007, value, "spi_mode");
    end
    spi_expect(REG_ACTIVE, 16'h0007, 16'h0000, "spi_mode_without_flush");
    for (int i = 0; i < 3; i++) begin
      value = random_word();
      spi_write(REG_TS_LOAD0 + i, value);
      spi_expect(REG_TS_LOAD0 + i, 16'hFFFF, value, "spi_ts_load");
    end
    for (int c = 0; c < 16; c++) begin
      value = random_word();
      spi_write(REG_LOST + c, value);
      spi_expect(REG_LOST + c, 16'hFFFF, value, "spi_lost");
    end

    // timestamp load and capture, across a carry into bits 31:16
    begin
      longint loaded;
      longint captured;
      realtime load_at;
      realtime capture_at;
      real expected;
      loaded = 48'h0123_4567_FF00;
      spi_write(REG_TS_LOAD0, loaded[15:0]);
      spi_write(REG_TS_LOAD0 + 1, loaded[31:16]);
      spi_write(REG_TS_LOAD0 + 2, loaded[47:32]);
      // the load acts at the 24th SCLK rise, the capture near the 8th
      spi_write(REG_CTRL, 16'h0004);
      load_at = time_now() - 170.0;
      spi_read(REG_TS0, data);
      capture_at = time_now() - 1750.0;
      captured[15:0] = data;
      wait_ns(3000.0);
      spi_read(REG_TS0 + 1, data);
      captured[31:16] = data;
      spi_read(REG_TS0 + 2, data);
      captured[47:32] = data;
      expected = real'(loaded) + (capture_at - load_at) / period_ns;
      if (real'(captured) - expected > 10.0 || expected - real'(captured) > 10.0)
        fail("spi_timestamp", $sformatf("captured %012h, expected about %012h", captured, longint'(expected)));
      spi_expect(REG_CTRL, 16'h0004, 16'h0000, "spi_ts_load_bit");
    end

    // a lane with no training word, in a channel of two lanes
    // Every lane but 4 and 5 gets bit errors from CTRL.TRAIN into the last
    // tap's compare cycles, so that all its taps fail, and none in the slip
    // search, so that a lane blind to errors inside the compare cycles would
    // end its training without error.
    lane_stuck = 16'h0020;
    lane_bit_errors = 16'hFFCF;
    bit_errors_until = 1.0e12;
    fork
      train(16'h0001, -1, start_word, 0);
      begin
        realtime previous_edge;
        previous_edge = train_edge;
        while (train_edge == previous_edge)
          @(train_edge);
        bit_errors_until = train_edge + BIT_ERRORS_NS;
      end
    join
    spi_read(REG_STATUS, data);
    if (data[0] !== 1'b0 || data[1] !== 1'b1)
      fail("spi_train_error", $sformatf("STATUS %04h with a silent lane 5", data));
    spi_expect(REG_LANE_ERROR, 16'h0030, 16'h0020, "spi_lane_error");
    spi_expect(REG_LANE_ERROR, 16'hFFCF, 16'hFFCF, "spi_eye_bit_errors");

    // channels with a failed lane stay held while the converters send data
    // Lane 5 of channel 2 found no training word, and every other channel
    // has lanes without a passing tap. Lane 4 and the lanes past their bit
    // errors carry clean data, and still no channel may capture.
    lane_bit_errors = '0;
    for (int c = 0; c < 8; c++)
      held_before[c] = channel_blocks[c];
    converters_to_data(-1, start_word);
    wait_ns(ERROR_WATCH_NS);
    for (int c = 0; c < 8; c++)
      if (channel_blocks[c] != held_before[c]) begin
        string cause;
        cause = c == 2 ? "lane 5 found no training word" : "its lanes have no passing tap";
        fail("spi_error_held", $sformatf("channel %0d sent %0d blocks while held, %s", c, channel_blocks[c] - held_before[c], cause));
      end
    converters_to_pattern();
    lane_stuck = '0;

    // TRAIN written again during training is ignored, and so is a flush
    // The training also shapes every lane's eye with failing taps (section
    // Eye scan of the specification). On even lanes taps 4, 8 and 15 fail,
    // which leaves a cut run of four taps, a run of three and a run of six
    // from tap 9, the first usable one, whose earlier middle tap is 11. On
    // odd lanes taps 5, 9 and so on to 49, and 52, fail, which leaves no
    // usable run. The widest is the cut run of taps 0 to 4, which gives tap
    // 2, ahead of the run of taps 53 to 55 that stays open. The open run is
    // offered in the second cycle of PICK, right after its length was
    // written, where every other run is offered 127 cycles after that.
    for (int lane = 0; lane < LANES; lane++) begin
      failing_taps[lane] = '0;
      if (lane % 2 == 0) begin
        failing_taps[lane][4] = 1;
        failing_taps[lane][8] = 1;
        failing_taps[lane][15] = 1;
      end else begin
        for (int tap = 5; tap <= 49; tap += 4)
          failing_taps[lane][tap] = 1;
        failing_taps[lane][52] = 1;
      end
    end
    spi_write(REG_MODE, 16'h0002);
    set_active_mode(16'h0002);
    spi_write(REG_CTRL, 16'h0002);
    failing_taps_from = spi_last_edge + 16 * 25.0;
    epoch_restart(16'hFFFF, spi_last_edge + 8 * period_ns, 0, -1);
    trained_at = time_now();
    spi_expect(REG_STATUS, 16'h0009, 16'h0008, "spi_train_busy");
    spi_expect(REG_CTRL, 16'h0002, 16'h0002, "spi_ctrl_busy");
    wait_ns(60_000.0);
    spi_write(REG_CTRL, 16'h0002);
    spi_write(REG_MODE, 16'h0005);
    spi_write(REG_CTRL, 16'h0001);
    forever begin
      spi_read(REG_STATUS, data);
      check_status_flags(data, "spi_status_busy");
      if (data[0] || time_now() - trained_at > 400_000.0)
        break;
      wait_ns(time_now() - trained_at < TRAIN_POLL_NS ? 4000.0 : poll_gap_ns());
    end
    note($sformatf("training with ignored requests ended after %0.1f us", (time_now() - trained_at) / 1000.0));
    if (time_now() - trained_at > 225_000.0)
      fail("spi_train_ignored", $sformatf("training ended %0.1f us after the first request, so the second was taken", (time_now() - trained_at) / 1000.0));
    failing_taps_from = 0.0;
    spi_expect(REG_STATUS, 16'h0003, 16'h0001, "spi_eye_rule_status");
    for (int lane = 0; lane < LANES; lane++) begin
      int expected_tap;
      expected_tap = lane % 2 == 0 ? 11 : 2;
      if (inject == "rule" && lane == 11)
        expected_tap++;
      spi_read(REG_LANE_TAP + lane, data);
      if (data[5:0] != expected_tap)
        fail("spi_eye_rule", $sformatf("lane %0d tap %0d with failing taps %h, expected %0d", lane, data[5:0], failing_taps[lane], expected_tap));
    end
    spi_expect(REG_ACTIVE, 16'h0007, 16'h0002, "spi_flush_ignored");
    converters_to_data(-1, start_word);
    epoch_anchor_all(start_word);
    wait_blocks(4, 1, 60_000.0, "spi_traffic");

    // MODE and CHAN_RESET written while a flush waits for a stalled block
    held_blocks = channel_blocks[2];
    while (block_fill != 200)
      @(block_fill);
    block_channel_at_flush = block_words[0][7:4];
    out_ready = 0;
    spi_write(REG_CTRL, 16'h0001);
    flush_edge = spi_last_edge;
    spi_expect(REG_STATUS, 16'h0004, 16'h0004, "spi_flush_busy");
    spi_write(REG_MODE, 16'h0001);
    spi_write(REG_CHAN_RESET, 16'h0004);
    set_active_mode(16'h0001);
    epoch_restart(16'hFFFB, flush_edge + 8 * period_ns, 1, -1);
    epoch_restart(16'h0004, 1.0e12, 1, -1);
    out_ready = 1;
    wait_not_busy("spi_flush_time", 50_000.0);
    spi_expect(REG_ACTIVE, 16'h0007, 16'h0001, "spi_mode_during_flush");
    spi_expect(REG_CHAN_BUSY, 16'h0004, 16'h0004, "spi_chan_reset_during_flush");
    wait_blocks(2, 1, 80_000.0, "spi_flush_restart");
    if (channel_blocks[2] > held_blocks + (block_channel_at_flush == 2 ? 1 : 0))
      fail("spi_chan_held", "channel 2 sent a block while its CHAN_RESET bit was set");
    spi_write(REG_CHAN_RESET, 16'h0000);
    epoch_restart(16'h0004, spi_last_edge + 8 * period_ns, 1, -1);
    epoch_search_from(2, spi_last_edge - 800.0);
    wait_blocks(8, 1, 80_000.0, "spi_chan_release");

    // channels beyond the active count
    spi_write(REG_LOST + 12, 16'h1234);
    spi_expect(REG_LOST + 12, 16'hFFFF, 16'h0000, "spi_lost_inactive");
    spi_write(REG_CHAN_RESET, 16'h1000);
    spi_expect(REG_CHAN_BUSY, 16'hFF00, 16'h0000, "spi_chan_reset_inactive");
    spi_write(REG_CHAN_RESET, 16'h0000);

    // CHAN_RESET while a block of that channel is on the wire
    while (block_fill != 100)
      @(block_fill);
    value = block_words[0][7:4];
    spi_write(REG_CHAN_RESET, 16'h0001 << value);
    epoch_restart(16'h0001 << value, spi_last_edge + 8 * period_ns, 1, -1);
    wait_ns(2000.0);
    spi_write(REG_CHAN_RESET, 16'h0000);
    epoch_search_from(value, spi_last_edge - 800.0);
    ep_blocks[value] = 0;
    wait_blocks(value + 1, 1, 80_000.0, "spi_chan_reset_on_wire");

    // an access cut short by spi_cs_n has no effect
    spi_cut(REG_MODE, 16'h0006, 23);
    spi_cut(REG_LOST + 1, 16'h5A5A, 12);
    spi_expect(REG_MODE, 16'h0007, 16'h0001, "spi_cut_short");
    spi_expect(REG_LOST + 1, 16'hFFFF, 16'h0000, "spi_cut_short");

    // channels released one at a time, each bank read ahead on an idle port
    spi_write(REG_CHAN_RESET, 16'h00FF);
    epoch_restart(16'h00FF, 1.0e12, 1, -1);
    wait_idle_port(3000.0);
    for (int c = 0; c < 8; c++) begin
      logic [15:0] held;
      held = 16'h00FF << (c + 1);
      spi_write(REG_CHAN_RESET, held & 16'h00FF);
      epoch_restart(16'h0001 << c, spi_last_edge + 8 * period_ns, 1, -1);
      epoch_search_from(c, spi_last_edge - 800.0);
      ep_blocks[c] = 0;
      wait_ns(6000.0);
    end
    wait_blocks(8, 1, 80_000.0, "spi_bank_read_ahead");

    // clears held by a stopped lane clock
    flush_to_mode(16'h0000, -1, start_word);
    wait_ns(3000.0);
    stop_lane_clock();
    wait_idle_port(3000.0);
    spi_write(REG_CHAN_RESET, 16'hFFFF);
    epoch_restart(16'hFFFF, 1.0e12, 1, -1);
    wait_ns(3000.0);
    spi_write(REG_CHAN_RESET, 16'h0000);
    wait_ns(3000.0);
    spi_expect(REG_CHAN_BUSY, 16'hFFFF, 16'hFFFF, "spi_lane_clock_stopped_reset");
    spi_write(REG_CTRL, 16'h0001);
    epoch_restart(16'hFFFF, spi_last_edge + 8 * period_ns, 1, -1);
    wait_ns(3000.0);
    spi_expect(REG_CTRL, 16'h0003, 16'h0001, "spi_lane_clock_stopped_flush");
    spi_expect(REG_STATUS, 16'h000C, 16'h0004, "spi_lane_clock_stopped_flush");
    spi_expect(REG_CHAN_BUSY, 16'hFFFF, 16'hFFFF, "spi_lane_clock_stopped_reset");
    start_lane_clock();
    for (int c = 0; c < 16; c++) begin
      epoch_search_from(c, time_now() - 800.0);
      ep_blocks[c] = 0;
    end
    wait_not_busy("spi_lane_clock_restart", 20_000.0);
    spi_expect(REG_CHAN_BUSY, 16'hFFFF, 16'h0000, "spi_lane_clock_restart");
    wait_blocks(16, 1, 220_000.0, "spi_lane_clock_restart");
  endtask

  // an access that spi_cs_n ends after some of its 24 bits
  task automatic spi_cut(logic [6:0] address, logic [15:0] data, int bits);
    logic [23:0] frame;
    frame = {1'b0, address, data};
    if (time_now() < spi_free_at)
      #(spi_free_at - time_now());
    spi_cs_n = 0;
    spi_mosi = frame[23];
    for (int i = 1; i <= bits; i++) begin
      #50;
      spi_sclk = 1;
      #50;
      spi_sclk = 0;
      spi_mosi = frame[23 - i];
    end
    #50;
    spi_cs_n = 1;
    spi_mosi = 0;
    spi_free_at = time_now() + 100.0;
  endtask

  task automatic test_tap();
    logic [3:0] captured;
    logic [63:0] out;
    int start_word;
    out_ready = 1;

    // TCK stopped: rst_n alone releases the core, which the SPI port shows
    tck_run = 0;
    power_on_reset(200.0);
    wait_ns(1000.0);
    spi_expect(REG_ID, 16'hFFFF, 16'h4C44, "tap_stopped_tck_access");
    tck_run = 1;
    power_on_reset(200.0);
    spi_after_reset("reset_first_access");

    // IDCODE after reset, without an instruction
    tap_idle(2);
    tap_check_idcode("tap_idcode_after_reset");
    tap_reset();
    tap_check_idcode("tap_idcode_after_tms_reset");
    tap_load(IR_IDCODE);
    tap_check_idcode("tap_idcode");
    tap_load(IR_BYPASS);
    tap_check_bypass("tap_bypass");
    tap_load(4'b0101);
    tap_check_bypass("tap_unused_code");

    // SCAN_MODE selects the bypass register and resets the core at entry and exit
    spi_write(REG_MODE, 16'h0005);
    spi_write(REG_LOST, 16'h00AA);
    tap_load(IR_SCAN_MODE);
    tap_check_bypass("tap_scan_mode_bypass");
    tap_load(IR_BYPASS);
    spi_after_reset("tap_scan_exit_first_access");
    check_reset_values("tap_scan_exit_values");

    // a TMS reset leaves test mode
    spi_write(REG_MODE, 16'h0006);
    tap_load(IR_SCAN_MODE);
    tap_reset();
    tap_idle(4);
    spi_after_reset("tap_tms_reset_first_access");
    check_reset_values("tap_tms_reset_values");
    tap_check_idcode("tap_tms_reset_idcode");

    // rst_n leaves test mode and selects IDCODE
    tap_load(IR_SCAN_MODE);
    power_on_reset(100.0);
    spi_after_reset("tap_rst_n_first_access");
    tap_idle(2);
    tap_check_idcode("tap_rst_n_idcode");

    // registers work after a scan session
    spi_write(REG_MODE, 16'h0005);
    tap_load(IR_SCAN_MODE);
    tap_idle(20);
    tap_load(IR_IDCODE);
    check_reset_values("tap_scan_session_values");
    spi_write(REG_MODE, 16'h0006);
    spi_expect(REG_MODE, 16'h0007, 16'h0006, "tap_scan_session_mode");

    // shifts through Pause-IR and Pause-DR
    tap_load_paused(IR_BYPASS, 2);
    tap_check_bypass("tap_pause_ir_bypass");
    tap_load_paused(IR_IDCODE, 1);
    tap_check_idcode_paused("tap_pause_dr_idcode", 13);
    tap_check_idcode("tap_pause_ir_idcode");

    // Capture-DR and Capture-IR left without a shift
    tap_skip_shift();
    tap_load(IR_BYPASS);
    tap_check_bypass("tap_capture_exit_bypass");

    // training with lane_clk stopped, in functional use and in test mode
    stop_lane_clock();
    spi_write(REG_CTRL, 16'h0002);
    wait_ns(20_000.0);
    spi_expect(REG_STATUS, 16'h0009, 16'h0008, "tap_lane_clock_stopped_train");
    tap_load(IR_SCAN_MODE);
    spi_after_reset("tap_test_mode_first_access");
    spi_expect(REG_STATUS, 16'h000F, 16'h0000, "tap_test_mode_train_reset");
    spi_write(REG_CTRL, 16'h0002);
    begin
      logic [15:0] status;
      realtime started;
      started = time_now();
      forever begin
        wait_ns(5000.0);
        spi_read(REG_STATUS, status);
        if (!status[3])
          break;
        if (time_now() - started > 150_000.0) begin
          fail("tap_test_mode_lane_clock", $sformatf("STATUS %04h 150 us after CTRL.TRAIN in test mode with lane_clk stopped", status));
          break;
        end
      end
      note($sformatf("training in test mode ended after %0.1f us, STATUS %04h", (time_now() - started) / 1000.0, status));
    end
    tap_load(IR_IDCODE);
    spi_after_reset("tap_test_mode_exit_access");
    start_lane_clock();
  endtask

  // shift with stops in Pause after pause_at bits and before Update
  task automatic tap_shift_paused(bit ir, int length, logic [63:0] data_in, int pause_at, output logic [63:0] data_out);
    bit out;
    data_out = '0;
    tap_cycle(1, 0, out);
    if (ir)
      tap_cycle(1, 0, out);
    tap_cycle(0, 0, out);
    tap_cycle(0, 0, out);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == pause_at - 1 || i == length - 1, data_in[i], out);
      data_out[i] = out;
      if (i == pause_at - 1) begin
        tap_cycle(0, 0, out);
        tap_cycle(0, 0, out);
        tap_cycle(1, 0, out);
        tap_cycle(0, 0, out);
      end
    end
    tap_cycle(0, 0, out);
    tap_cycle(1, 0, out);
    tap_cycle(1, 0, out);
    tap_cycle(0, 0, out);
  endtask

  task automatic tap_load_paused(logic [3:0] code, int pause_at);
    logic [63:0] captured;
    tap_shift_paused(1, 4, {60'd0, code}, pause_at, captured);
    last_update_ir = last_tck_fall;
    if (captured[1:0] !== 2'b01)
      fail("tap_ir_capture", $sformatf("Capture-IR shifted out %b through Pause-IR", captured[3:0]));
    tap_idle(6);
  endtask

  task automatic tap_check_idcode_paused(string check, int pause_at);
    logic [63:0] out;
    tap_shift_paused(0, 32, 64'h0, pause_at, out);
    if (out[31:0] !== IDCODE)
      fail(check, $sformatf("IDCODE %08h through Pause-DR, expected %08h", out[31:0], IDCODE));
  endtask

  // Capture-DR and Capture-IR left with TMS high, through Exit1 and Update
  task automatic tap_skip_shift();
    bit out;
    logic [9:0] path;
    path = 10'b0110111101;
    for (int i = 0; i < 10; i++)
      tap_cycle(path[i], 0, out);
    tap_idle(2);
  endtask

  // run control

  function automatic void finish_run();
    realtime t;
    t = $realtime;
`ifdef REQUEST_CHECKS
    $display("COVER lost_write_loss %0d", request_checks::lost_write_loss);
    $display("COVER timestamp_load_tag %0d", request_checks::timestamp_load_tag);
    $display("COVER bank_conflict %0d", request_checks::bank_conflict);
    $display("COVER payload_meets_tag %0d", request_checks::payload_meets_tag);
    errors += request_checks::failed;
    if (inject == "requests")
      request_checks::lost_write_loss = 0;
    if (test_name == "requests" && (request_checks::lost_write_loss == 0 || request_checks::timestamp_load_tag == 0
        || request_checks::bank_conflict == 0 || request_checks::payload_meets_tag == 0))
      fail("requests_cover", "a collision of \"When requests meet\" did not occur");
`else
    if (test_name == "requests")
      fail("requests_checks", "the run needs the bound checks of a build with REQUEST_CHECKS");
`endif
    $display("run %s seed %0d ended at %0.1f us, %0d blocks, %0d words", test_name, seed, t / 1000.0, block_count, words_received);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
      foreach (failures[i])
        $error("%s", failures[i]);
    end
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("inject=%s", inject));
    pad_swap = inject == "pad_swap";
    void'($value$plusargs("phase_first=%d", phase_first));
    void'($value$plusargs("phase_last=%d", phase_last));
    anchor_search = $test$plusargs("anchor=search");
    trace_epochs = $test$plusargs("trace_epochs");
    tck_run = test_name != "tap";
    prng_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'hD1B54A32D192ED03);
    poll_state = seed * 32'h9E3779B9 + 1;
    void'(random_word());
    if ($value$plusargs("corner=%s", corner)) begin
      delay_cells = 1;
      wait (sg13g2_dlygate4sd3_1_timing::started);
      corner_c = corner == "slow" ? 125 : corner == "fast" ? -40 : 25;
    end
    void'($value$plusargs("delay_scale_pct=%d", scale_pct));
    void'($value$plusargs("clean_lanes=%h", clean_lanes));
    void'($value$plusargs("train_c=%d", train_c));
    void'($value$plusargs("end_c=%d", end_c));
    void'($value$plusargs("retrain_k=%d", retrain_k));
    void'($value$plusargs("delay_per_k_pct=%f", delay_per_k_pct));
    void'($value$plusargs("drift_ns_per_k=%f", drift_ns_per_k));
    void'($value$plusargs("late_boundary=%d", late_boundary));
    if ($value$plusargs("cases=%s", case_folder) && case_folder.substr(case_folder.len() - 1, case_folder.len() - 1) != "/")
      case_folder = {case_folder, "/"};
    temperature_c = corner_c;
    start_t0 = test_name != "workload";
    // a run whose delays move has no tick grid
    tick_grid = delay_cells && test_name != "drift";
    if (test_name == "drift" && (!delay_cells || train_c < -40 || train_c > 125 || (end_c != 999 && (end_c < -40 || end_c > 125)))) begin
      fail("plusargs", $sformatf("the drift run needs +corner and a training temperature from -40 to 125 C, not %0d C", train_c));
      finish_run();
    end

    for (int c = 0; c < CHANNELS_MAX; c++) begin
      ep_open[c] = 0;
      ep_anchor[c] = -2;
      nx_count[c] = 0;
      ep_lanes[c] = 1;
      ep_case[c] = -1;
    end
    reset_band_measurement();
    if (delay_cells) begin
      jitter_on = 1;
      load_pad_edges();
      load_eye_offsets();
      select_eye_case();
      if (test_name == "drift")
        for (int lane = 0; lane < LANES; lane++) begin
          lane_band_low_ps[lane] = -2000;
          lane_band_high_ps[lane] = 5000;
        end
    end else begin
      common_offset_ps = random_range(500, 4500);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_band_low_ps[lane] = common_offset_ps;
        lane_band_high_ps[lane] = common_offset_ps;
      end
      // lanes of the modes run's realignment
      if (test_name == "modes") begin
        jitter_on = 1;
        for (int lane = 12; lane < LANES; lane++) begin
          lane_band_low_ps[lane] = lane % 2 == 0 ? -1900 : 2500;
          lane_band_high_ps[lane] = lane % 2 == 0 ? -400 : 3900;
        end
      end
    end
    lane_t0 = 3.0 + (random_word() % 25000) / 1000.0;

    // A clean lane repeats its samples every 48 bits only if both delays
    // divide the pattern's 600 ns, and so the ticks on which each edge moves.
    // The lane clock edges of both directions, each past its pad, keep as far
    // from every tick as they can, at least 50 ps, so that no transition
    // meets a sampling instant.
    if (clean_lanes != 0) begin
      int rise_ps;
      int fall_ps;
      longint t0_ps;
      rise_ps = cell_delay_ps(0);
      fall_ps = cell_delay_ps(1);
      if (!delay_cells || 600_000 % rise_ps != 0 || 600_000 % fall_ps != 0) begin
        fail("plusargs", $sformatf("clean lanes need cell delays that divide the 600 ns pattern, not %0d and %0d ps", rise_ps, fall_ps));
        finish_run();
      end
      begin
        longint best_ps;
        int best_nearest;
        t0_ps = $rtoi(lane_t0 * 1000.0);
        best_ps = t0_ps;
        best_nearest = -1;
        for (int attempt = 0; attempt < base_tick_ps(); attempt++) begin
          int nearest;
          nearest = 1_000_000;
          /*verilator unroll_disable*/
          for (int slot = 0; slot < 96; slot++) begin
            int phase;
            phase = int'((t0_ps + attempt + 12_500 * (slot / 2) + pad_clock_ps[slot % 2]) % base_tick_ps());
            if (phase < nearest)
              nearest = phase;
            if (base_tick_ps() - phase < nearest)
              nearest = base_tick_ps() - phase;
          end
          if (nearest > best_nearest) begin
            best_nearest = nearest;
            best_ps = t0_ps + attempt;
          end
        end
        if (best_nearest < 50)
          fail("plusargs", $sformatf("the lane clock edges come within %0d ps of a tick", best_nearest));
        lane_t0 = best_ps / 1000.0;
      end
    end

    case (test_name)
      "workload": watchdog_ns = 800_000.0;
      "eye": watchdog_ns = 800_000.0;
      "late": watchdog_ns = 800_000.0;
      "reset_sweep": watchdog_ns = 700_000.0 * (phase_last - phase_first + 1) + 500_000.0;
      "requests": watchdog_ns = 6_000_000.0;
      "drift": watchdog_ns = 600_000.0 + 350_000.0 * ((end_c == 999 ? (train_c > 42 ? train_c + 40 : 125 - train_c)
                                                      : (end_c > train_c ? end_c - train_c : train_c - end_c)) / (retrain_k + 1));
      "modes": watchdog_ns = 3_500_000.0;
      "overflow": watchdog_ns = 3_500_000.0;
      "ready": watchdog_ns = 800_000.0;
      "resets": watchdog_ns = 4_000_000.0;
      "flush": watchdog_ns = 1_000_000.0;
      "spi": watchdog_ns = 2_000_000.0;
      "tap": watchdog_ns = 600_000.0;
      default: begin
        fail("plusargs", {"unknown test ", test_name});
        finish_run();
      end
    endcase
    note($sformatf("test %s seed %0d period %0.3f ns corner %s cells %0d ps rising %0d ps falling lane phase %0.3f ns offset %0d ps", test_name, seed, period_ns, delay_cells ? corner : "ideal",
      cell_delay_ps(0), cell_delay_ps(1), lane_t0, common_offset_ps));
    note($sformatf("pads: data %0d ps rising %0d ps falling, lane clock %0d ps rising %0d ps falling, eye case %s", pad_data_ps[0], pad_data_ps[1],
      pad_clock_ps[0], pad_clock_ps[1], eye_case == "" ? "none" : {case_folder, eye_case}));

    check_crc_function();
    fork
      begin
        #(watchdog_ns);
        fail("watchdog", $sformatf("test %s still running after %0.1f us", test_name, watchdog_ns / 1000.0));
        finish_run();
      end
    join_none

    // a falling edge lets every asynchronous reset act, also with a clock stopped
    #0.5;
    rst_n = 0;
    #0.5;
    case (test_name)
      "workload": test_workload();
      "eye": test_eye();
      "late": test_late();
      "reset_sweep": test_reset_sweep();
      "requests": test_requests();
      "drift": test_drift();
      "modes": test_modes();
      "overflow": test_overflow();
      "ready": test_ready();
      "resets": test_resets();
      "flush": test_flush();
      "spi": test_spi();
      "tap": test_tap();
      default: ;
    endcase
    begin
      realtime limit;
      limit = time_now() + 20_000.0;
      while (block_fill != 0 && time_now() < limit)
        @(posedge clk);
    end
    if (block_fill != 0)
      fail("block_open", $sformatf("the run ended inside a block, at word %0d", block_fill));
    finish_run();
  end

endmodule

`ifdef REQUEST_CHECKS

// The collisions of "When requests meet" that fall into one clk cycle inside
// the chip, checked by assertions bound to the units. Only the regression
// build defines REQUEST_CHECKS, so the sign-off bench still sees the pins
// alone.
package request_checks;
  int lost_write_loss = 0;
  int timestamp_load_tag = 0;
  int bank_conflict = 0;
  int payload_meets_tag = 0;
  int failed = 0;

  function automatic void fail(string check, string message);
    realtime t;
    t = $realtime;
    failed++;
    $display("FAILED %s at %0.3f ns: %s", check, t, message);
  endfunction
endpackage

module buf_mgr_checks (
  input logic         clk,
  input logic         rst_n,
  input logic         lost_write,
  input logic [3:0]   lost_write_chan,
  input logic [15:0]  lost_write_value,
  input logic         block_lost,
  input logic         req_valid,
  input logic [3:0]   req_chan,
  input logic [15:0]  chan_clear,
  input logic [255:0] lost_count,
  input logic         read_valid,
  input logic [3:0]   read_chan,
  input logic         read_grant,
  input logic [12:0]  write_address,
  input logic [12:0]  read_address,
  input logic [7:0]   bank_claim
);
  bit lost_pending = 0;
  logic [3:0] lost_chan;
  logic [15:0] lost_value;
  bit retry_pending = 0;
  logic [3:0] retry_chan;
  bit corrupt = $test$plusargs("inject=request_checks");

  always @(posedge clk) begin
    // the written value stays, the increment is lost
    if (lost_pending && rst_n && !chan_clear[lost_chan] && lost_count[16*lost_chan +: 16] !== lost_value)
      request_checks::fail("request_lost_write", $sformatf("LOST %0d holds %04h after a write of %04h in the cycle of a loss", lost_chan, lost_count[16*lost_chan +: 16], lost_value));
    lost_pending = 0;
    if (rst_n && lost_write && block_lost && lost_write_chan == req_chan && !chan_clear[req_chan]) begin
      request_checks::lost_write_loss++;
      lost_pending = 1;
      lost_chan = req_chan;
      lost_value = lost_write_value ^ 16'(corrupt);
    end

    // the write takes the bank, the read comes again in the next cycle
    if (retry_pending && rst_n && chan_clear == 16'h0000 && !(read_valid && read_chan == retry_chan))
      request_checks::fail("request_bank_retry", $sformatf("the read of channel %0d refused in the previous cycle is not retried", retry_chan));
    retry_pending = 0;
    if (rst_n && read_valid && req_valid && write_address[12:10] == read_address[12:10]) begin
      request_checks::bank_conflict++;
      if ((read_grant || !bank_claim[write_address[12:10]]) != corrupt)
        request_checks::fail("request_bank_write", $sformatf("bank %0d grants the read of channel %0d against a write", read_address[12:10], read_chan));
      retry_pending = 1;
      retry_chan = read_chan ^ 4'(corrupt);
    end
  end
endmodule

module chan_asm_checks (
  input logic         clk,
  input logic         rst_n,
  input logic [15:0]  chan_hold,
  input logic [47:0]  timestamp,
  input logic         read_now,
  input logic [1:0]   serve_lane_q,
  input logic [3:0]   serve_chan_q,
  input logic         pending_q,
  input logic [3:0]   pending_chan_q,
  input logic         pending_tag_q,
  input logic         req_valid,
  input logic [3:0]   req_chan,
  input logic         req_tag,
  input logic         req_last,
  input logic [63:0]  req_data
);
  bit sampled = 0;
  logic [3:0] sampled_chan;
  logic [47:0] sampled_time;
  bit [15:0] collided = '0;
  logic [47:0] collided_time [16];
  logic [47:0] loaded_time [16];
  bit [15:0] tag_due = '0;
  bit corrupt = $test$plusargs("inject=request_checks");

  always @(posedge clk) begin
    if (!rst_n) begin
      sampled = 0;
      collided = '0;
      tag_due = '0;
    end else begin
      // a load shows as a count that did not step by one since the sample
      if (sampled && timestamp !== sampled_time + 48'd1) begin
        collided[sampled_chan] = 1;
        collided_time[sampled_chan] = sampled_time;
        loaded_time[sampled_chan] = timestamp;
      end
      sampled = read_now && serve_lane_q == 2'd0;
      sampled_chan = serve_chan_q;
      sampled_time = timestamp;

      // a tag taken in the cycle of a load carries the value before it
      if (req_valid && req_tag && collided[req_chan]) begin
        if (req_data[47:0] === (corrupt ? collided_time[req_chan] : loaded_time[req_chan]))
          request_checks::fail("request_timestamp_load", $sformatf("channel %0d tag carries %012h, the loaded value, not %012h", req_chan, req_data[47:0], collided_time[req_chan]));
        else if (req_data[47:0] === collided_time[req_chan])
          request_checks::timestamp_load_tag++;
        collided[req_chan] = 0;
      end

      // after a block's last payload word the channel's next request is its tag
      if (req_valid && tag_due[req_chan] && !req_tag)
        request_checks::fail("request_payload_tag", $sformatf("channel %0d sends a payload word between a block's last word and the next tag", req_chan));
      if (req_valid && req_tag)
        tag_due[req_chan] = 0;
      if (req_valid && !req_tag && (req_last || corrupt)) begin
        tag_due[req_chan] = 1;
        if (pending_q && pending_tag_q && pending_chan_q == req_chan)
          request_checks::payload_meets_tag++;
      end
      tag_due &= ~chan_hold;
      collided &= ~chan_hold;
    end
  end
endmodule

bind buf_mgr buf_mgr_checks u_buf_mgr_checks (.*);
bind chan_asm chan_asm_checks u_chan_asm_checks (.*);

`endif
