// ============================================================================
// loksa_tb.sv             self-checking top-level testbench of loksa_chip
// ============================================================================

`timescale 1ns/1ps

module loksa_tb;

  // ==========================================================================
  // Pins and chip
  // ==========================================================================

  logic        CLK       = 1'b0;
  logic        RST_N     = 1'b1;
  logic        SMP_CLK   = 1'b0;
  logic        SMP_VALID = 1'b0;
  logic [15:0] SMP_D     = 16'h0000;
  logic        SPI_SCK   = 1'b0;
  logic        SPI_CS_N  = 1'b0;
  logic        SPI_MOSI  = 1'b0;
  logic        SYNC_IN   = 1'b0;
  logic        TEST_MODE = 1'b0;
  logic        SCAN_EN   = 1'b0;
  logic [3:0]  SCAN_IN   = 4'h0;
  wire         SPI_MISO;
  wire         SPI_IRQ;
  wire         TX_CODE;
  wire         TX_GATE;
  wire  [1:0]  TX_BEAM;
  wire         TX_BLANK;
  wire         ENS_READY;
  wire  [3:0]  SCAN_OUT;

  loksa_chip dut (
    .CLK       (CLK),
    .RST_N     (RST_N),
    .SMP_CLK   (SMP_CLK),
    .SMP_VALID (SMP_VALID),
    .SMP_D     (SMP_D),
    .SPI_SCK   (SPI_SCK),
    .SPI_CS_N  (SPI_CS_N),
    .SPI_MOSI  (SPI_MOSI),
    .SPI_MISO  (SPI_MISO),
    .SPI_IRQ   (SPI_IRQ),
    .TX_CODE   (TX_CODE),
    .TX_GATE   (TX_GATE),
    .TX_BEAM   (TX_BEAM),
    .TX_BLANK  (TX_BLANK),
    .SYNC_IN   (SYNC_IN),
    .ENS_READY (ENS_READY),
    .TEST_MODE (TEST_MODE),
    .SCAN_EN   (SCAN_EN),
    .SCAN_IN   (SCAN_IN),
    .SCAN_OUT  (SCAN_OUT)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int OP_WRITE    = 1;
  localparam int OP_EXPECT   = 2;
  localparam int OP_RANGE    = 3;
  localparam int OP_SETTINGS = 4;
  localparam int OP_PING     = 5;
  localparam int OP_POLL     = 6;
  localparam int OP_RESULTS  = 7;
  localparam int OP_PIN      = 8;
  localparam int OP_BTCHECK  = 9;
  localparam int OP_DELAY    = 10;
  localparam int OP_SYNC     = 11;
  localparam int OP_STREAM   = 12;
  localparam int OP_JOIN     = 13;
  localparam int OP_BUFENS   = 14;
  localparam int OP_HOOK     = 15;
  localparam int OP_MARK     = 16;
  localparam int OP_CONSERVE = 17;
  localparam int OP_PERIOD   = 18;
  localparam int OP_TXSHAPE  = 19;
  localparam int OP_RISES    = 20;
  localparam int OP_CHIP_RST = 21;
  localparam int OP_MISSED   = 22;
  localparam int OP_END      = 255;

  localparam int PING_SYNC       = 1;
  localparam int PING_LATENCY    = 2;
  localparam int PING_RATE       = 4;
  localparam int PING_BACKGROUND = 8;
  localparam int PING_CHASE      = 16;

  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_CTRL      = 8'h01;
  localparam logic [7:0] REG_STATUS    = 8'h02;
  localparam logic [7:0] REG_BUF_ENS   = 8'h05;
  localparam logic [7:0] REG_LOST      = 8'h07;
  localparam logic [7:0] REG_MALFORMED = 8'h08;
  localparam logic [7:0] REG_OUTWIN    = 8'h09;
  localparam logic [7:0] REG_MISSED    = 8'h0A;
  localparam logic [7:0] REG_TX_CODE   = 8'h18;
  localparam logic [7:0] REG_IRQ_EN    = 8'h04;

  string test_name = "workload";
  string case_dir;
  real   period_ns = 8.474;
  real   smp_half  = 15.625;
  real   smp_phase = 3.1;
  int    seed      = 1;
  real   watchdog_ns;

  logic [47:0] script_mem   [0:4095];
  logic [23:0] settings_mem [0:4095];
  logic [19:0] stream_mem   [0:65535];
  logic [47:0] pings_mem    [0:1023];
  logic [63:0] results_mem  [0:1023];
  logic [31:0] bt_mem       [0:1023];

  int errors = 0;
  int result_ptr = 0;
  int bt_ptr = 0;

  // ==========================================================================
  // Clocks, counters and the watchdog
  // ==========================================================================

  longint clk_count = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    forever begin
      #(period_ns / 2.0);
      CLK = ~CLK;
    end
  end

  always @(posedge CLK) clk_count++;

  // SMP_CLK runs freely with its own phase, so word arrival drifts against CLK.
  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    smp_phase = 1.0 + (phase_seed % 7) * 2.3;
    #(smp_phase);
    forever begin
      #(smp_half);
      SMP_CLK = ~SMP_CLK;
    end
  end

  task automatic fail(input string message);
    $display("ERROR %0.1f ns [%s]: %s", $realtime, test_name, message);
    errors++;
    if (errors >= 25)
      finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
    $finish;
  endtask

  initial begin
    #1;
    watchdog_ns = (test_name == "long_cell") ? 9.0e6 : 4.0e6;
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // ==========================================================================
  // Transmit output checks
  // ==========================================================================

  // Outputs are sampled mid-cycle. Every change must come at least four cycles after the
  // previous one and in the same phase of four, which only RST_N may move.
  logic [4:0] tx_last;
  longint     blank_rise_at [0:63];
  int         blank_rises  = 0;
  logic       irq_at_rise;
  int         rise_mark    = 0;
  bit         shape_on     = 0;
  longint     shape_start  = -1;
  int         shapes_checked = 0;
  logic [15:0] shape_code;
  logic [1:0]  shape_beam;
  int         shape_bits;
  int         shape_chip;
  int         shape_repeats;
  int         shape_blank;
  longint     tx_change_at = -100;
  int         tx_phase     = -1;
  bit         tx_armed     = 0;
  int         tx_changes   = 0;

  always @(negedge CLK) begin
    logic [4:0] tx_now;
    tx_now = {TX_CODE, TX_GATE, TX_BEAM, TX_BLANK};
    if (!RST_N) begin
      tx_armed = 1;
      tx_phase = -1;
      tx_change_at = -100;
      shape_start = -1;
    end else if (tx_armed) begin
      if (tx_now !== tx_last) begin
        tx_changes++;
        if (clk_count - tx_change_at < 4)
          fail($sformatf("TX outputs changed %0d cycles after their previous change", clk_count - tx_change_at));
        if (tx_phase < 0)
          tx_phase = int'(clk_count % 4);
        else if (int'(clk_count % 4) != tx_phase)
          fail("TX outputs changed off their four-cycle step boundary");
        tx_change_at = clk_count;
      end
      if (TX_GATE === 1'b1 && TX_BLANK !== 1'b1)
        fail("TX_GATE is high while TX_BLANK is low");
      if (TX_GATE !== 1'b1 && TX_CODE !== 1'b0)
        fail("TX_CODE is not 0 outside TX_GATE");
      if (TX_BLANK !== 1'b1 && TX_BEAM !== 2'b00)
        fail("TX_BEAM is not 0 outside the ping's blanking");
      if (TEST_MODE == 1'b0 && SCAN_OUT !== 4'h0)
        fail("SCAN_OUT is not 0 in function mode");

      // ping starts
      if (TX_BLANK === 1'b1 && tx_last[0] !== 1'b1) begin
        if (blank_rises < 64)
          blank_rise_at[blank_rises] = clk_count;
        blank_rises++;
        irq_at_rise = SPI_IRQ;
        if (shape_on)
          shape_start = clk_count;
      end

      // transmit shape against the settings of the ping
      if (shape_start >= 0) begin
        longint step;
        longint gate_steps;
        logic [4:0] expected;
        step = (clk_count - shape_start) / 4;
        gate_steps = longint'(shape_repeats) * (shape_bits + 1) * shape_chip;
        expected = 5'b0;
        if (step < gate_steps) begin
          expected[4] = shape_code[shape_bits - int'((step / shape_chip) % (shape_bits + 1))];
          expected[3] = 1'b1;
        end
        if (step < gate_steps + shape_blank) begin
          expected[2:1] = shape_beam;
          expected[0] = 1'b1;
        end
        if (tx_now !== expected) begin
          fail($sformatf("TX outputs %05b in step %0d of the ping, expected %05b (code %04h, %0d bits, chip %0d, repeats %0d, blank %0d)",
                         tx_now, step, expected, shape_code, shape_bits + 1, shape_chip, shape_repeats, shape_blank));
          shape_start = -1;
        end else if (step > gate_steps + shape_blank + 2) begin
          shape_start = -1;
          shapes_checked++;
        end
      end
    end
    tx_last = tx_now;
  end

  int blank_falls = 0;
  int blank_mark  = 0;

  // Before the first RST_N the pins show the power-up state, and a fall there would let the
  // first ping's words go out before its window. Falls count only once the outputs were reset.
  always @(negedge TX_BLANK) begin
    if (RST_N && tx_armed)
      blank_falls++;
  end

  // ==========================================================================
  // SPI host
  // ==========================================================================

  real   sck_half     = 25.0;
  real   last_cs_rise = -1000.0;
  int    frame_count  = 0;
  bit    fixed_skew   = 0;
  real   skew_ns      = 0.0;
  bit    core_ready_expected = 1;

  // Frame of nbits, MSB first, right-aligned in tx and rx. CS_N rises tail_ns after the last
  // SCK fall. Each frame starts a little later in the CLK cycle than the last one.
  task automatic spi_frame(input int nbits, input logic [2047:0] tx, output logic [2047:0] rx,
                           input real tail_ns = 0.0, input real lead_ns = 25.0, input bit keep_gap = 1);
    real gap;
    logic irq_first;
    logic ready_first;
    logic irq_fourth;
    logic ready_fourth;
    logic [7:0] status;
    if (keep_gap) begin
      gap = 50.0 - ($realtime - last_cs_rise);
      if (gap > 0.0)
        #(gap);
      if (fixed_skew)
        #(skew_ns);
      else
        #((frame_count % 16) * period_ns / 16.0 + 0.013);
    end
    frame_count++;
    irq_first = SPI_IRQ;
    ready_first = ENS_READY;
    irq_fourth = irq_first;
    ready_fourth = ready_first;
    SPI_CS_N = 1'b0;
    SPI_MOSI = tx[nbits - 1];
    #(lead_ns);
    rx = '0;
    for (int i = 0; i < nbits; i++) begin
      rx[nbits - 1 - i] = SPI_MISO;
      SPI_SCK = 1'b1;
      if (i == 3) begin
        irq_fourth = SPI_IRQ;
        ready_fourth = ENS_READY;
      end
      #(sck_half);
      SPI_SCK = 1'b0;
      if (i < nbits - 1) begin
        #5.0;
        SPI_MOSI = tx[nbits - 2 - i];
        #(sck_half - 5.0);
      end
    end
    if (tail_ns > 0.0)
      #(tail_ns);
    SPI_CS_N = 1'b1;
    last_cs_rise = $realtime;

    // status byte
    if (nbits >= 8) begin
      status = rx[nbits - 1 -: 8];
      if (status[7:4] != 4'b0101)
        fail($sformatf("SPI status byte 0x%02h does not start with 0101", status));
      if (irq_first === irq_fourth && status[3] !== irq_first)
        fail($sformatf("SPI status bit 3 is %b while SPI_IRQ is %b", status[3], irq_first));
      if (ready_first === ready_fourth && status[2] !== ready_first)
        fail($sformatf("SPI status bit 2 is %b while ENS_READY is %b", status[2], ready_first));
    end
  endtask

  function automatic bit frame_ready(input int nbits, input logic [2047:0] rx);
    return rx[nbits - 8];
  endfunction

  task automatic reg_write_raw(input logic [7:0] addr, input logic [15:0] data, output bit accepted,
                               input real tail_ns = 0.0);
    logic [2047:0] tx;
    logic [2047:0] rx;
    tx = '0;
    tx[31:0] = {8'h01, addr, data};
    spi_frame(32, tx, rx, tail_ns);
    accepted = frame_ready(32, rx);
    if (rx[23:0] !== 24'h0)
      fail($sformatf("MISO is not 0 after the status byte of a write frame (0x%06h)", rx[23:0]));
  endtask

  task automatic reg_read_raw(input logic [7:0] addr, output logic [15:0] data, output bit accepted);
    logic [2047:0] tx;
    logic [2047:0] rx;
    tx = '0;
    tx[39:0] = {8'h02, addr, 24'h0};
    spi_frame(40, tx, rx);
    accepted = frame_ready(40, rx);
    data = rx[15:0];
    if (!accepted && data !== 16'h0)
      fail($sformatf("a read refused by its status byte returned 0x%04h", data));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [15:0] data);
    bit accepted;
    reg_write_raw(addr, data, accepted);
    if (!accepted)
      fail($sformatf("write of register 0x%02h refused: status shows the core in reset", addr));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [15:0] data);
    bit accepted;
    reg_read_raw(addr, data, accepted);
    if (!accepted)
      fail($sformatf("read of register 0x%02h refused: status shows the core in reset", addr));
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [15:0] mask, input logic [15:0] value);
    logic [15:0] data;
    reg_read(addr, data);
    if ((data & mask) !== value)
      fail($sformatf("register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h", addr, data, value, mask));
  endtask

  task automatic read_results(input int first, input int count, output logic [63:0] words [16]);
    logic [2047:0] tx;
    logic [2047:0] rx;
    int nbits;
    nbits = 24 + 64 * count;
    tx = '0;
    tx[nbits - 1 -: 16] = {8'h03, first[7:0]};
    spi_frame(nbits, tx, rx);
    if (!frame_ready(nbits, rx))
      fail("result read refused: status shows the core in reset");
    for (int n = 0; n < count; n++)
      words[n] = rx[nbits - 25 - 64 * n -: 64];
  endtask

  // ==========================================================================
  // Sample bus
  // ==========================================================================

  longint words_sent    = 0;
  bit     stream_busy   = 0;
  real    rate_min      = 1.0e9;
  bit     rate_seen     = 0;
  bit     lat_armed     = 0;
  bit     lat_wanted    = 0;
  longint lat_start     = 0;
  longint lat_max       = -1;
  int     lat_count     = 0;

  always @(posedge SPI_IRQ) begin
    if (lat_armed) begin
      lat_armed = 0;
      lat_count++;
      if (clk_count - lat_start > lat_max)
        lat_max = clk_count - lat_start;
      if (clk_count - lat_start > 48)
        fail($sformatf("bottom-track result %0d cycles after the gate's last word, the limit is 48", clk_count - lat_start));
    end
  end

  // Words change 6 ns after a rising SMP_CLK edge and are taken at the next one.
  task automatic send_words(input int first, input int count, input int flags);
    logic [19:0] word;
    real start_at;
    int  q_words [4];
    bit  gate_next;
    q_words = '{0, 0, 0, 0};
    gate_next = 0;
    start_at = -1.0;
    for (int n = 0; n < count; n++) begin
      word = stream_mem[first + n];
      @(posedge SMP_CLK);
      if (gate_next) begin
        gate_next = 0;
        if (SPI_IRQ)
          fail("SPI_IRQ is already high at the bottom gate's last word");
        lat_start = clk_count;
        lat_armed = 1;
      end
      if (n == 1)
        start_at = $realtime;
      #(smp_half * 0.38);
      SMP_VALID = word[16];
      SMP_D = word[16] ? word[15:0] : 16'(($urandom & 16'hFFFF));
      if (word[16]) begin
        words_sent++;
        if (word[13])
          q_words[word[15:14]]++;
      end
      if (word[17] && (flags & PING_LATENCY) != 0)
        gate_next = 1;
    end
    @(posedge SMP_CLK);
    if (count == 1)
      start_at = $realtime;
    if (gate_next) begin
      if (SPI_IRQ)
        fail("SPI_IRQ is already high at the bottom gate's last word");
      lat_start = clk_count;
      lat_armed = 1;
    end
    if ((flags & PING_RATE) != 0) begin
      // first word taken at start_at, the last at this edge: count whole word slots
      real rate;
      int  fewest;
      fewest = q_words[0];
      for (int b = 1; b < 4; b++)
        if (q_words[b] < fewest)
          fewest = q_words[b];
      rate = fewest * 1000.0 / ($realtime - start_at + 2.0 * smp_half);
      rate_seen = 1;
      if (rate < rate_min)
        rate_min = rate;
    end
    #(smp_half * 0.38);
    SMP_VALID = 1'b0;
  endtask

  task automatic send_segment(input int segment, input int flags);
    send_words(int'(pings_mem[segment][47:24]), int'(pings_mem[segment][23:0]), flags);
  endtask

  // Random complete samples for all four beams, outside any window
  task automatic send_filler(input int samples);
    for (int k = 0; k < samples; k++)
      for (int b = 0; b < 4; b++)
        for (int q = 0; q < 2; q++) begin
          @(posedge SMP_CLK);
          #(smp_half * 0.38);
          SMP_VALID = 1'b1;
          SMP_D = {2'(b), 1'(q), 1'b0, 12'($urandom)};
          words_sent++;
        end
    @(posedge SMP_CLK);
    #(smp_half * 0.38);
    SMP_VALID = 1'b0;
  endtask

  int bg_segment;
  int bg_flags;

  always @(posedge stream_busy) begin
    send_segment(bg_segment, bg_flags);
    stream_busy = 0;
  end

  task automatic join_stream();
    while (stream_busy)
      @(posedge CLK);
  endtask

  // The order of a register write and a SYNC_IN edge less than about 30 core cycles apart is
  // left open, so a trigger waits that long after the last frame.
  task automatic pulse_sync();
    real settle;
    settle = 250.0 - ($realtime - last_cs_rise);
    if (settle > 0.0)
      #(settle);
    SYNC_IN = 1'b1;
    #(4.0 * period_ns);
    SYNC_IN = 1'b0;
    #(4.0 * period_ns);
  endtask

  task automatic wait_window();
    real waited;
    waited = 0.0;
    while (blank_falls <= blank_mark && waited < 50000.0) begin
      #20.0;
      waited += 20.0;
    end
    if (blank_falls <= blank_mark)
      fail("no ping opened its window (TX_BLANK did not fall)");
    blank_mark = blank_falls;
  endtask

  // SYNC_IN pulses from the ping's last word on, until the next ping starts. Every pulse
  // but the one that starts it comes while a ping is active and is counted as missed.
  // The case enables only BT_DONE and clears it first, so SPI_IRQ must still be low when
  // the next ping starts, with the last ping's bottom-track result still on its way.
  int chase_missed = 0;

  task automatic chase_sync();
    int rises;
    int pulses;
    rises = blank_rises;
    pulses = 0;
    while (blank_rises == rises && pulses < 64) begin
      SYNC_IN = 1'b1;
      #(4.0 * period_ns);
      SYNC_IN = 1'b0;
      #(4.0 * period_ns);
      pulses++;
    end
    if (blank_rises == rises) begin
      fail("no ping started on SYNC_IN pulses after the previous ping's last word");
    end else begin
      chase_missed += pulses - 1;
      if (irq_at_rise !== 1'b0)
        fail("scenario not reached: the last bottom-track result was out before the next ping started");
    end
  endtask

  task automatic do_ping(input int flags, input int segment);
    if ((flags & PING_SYNC) != 0) begin
      blank_mark = blank_falls;
      pulse_sync();
    end
    wait_window();
    if ((flags & PING_BACKGROUND) != 0) begin
      bg_segment = segment;
      bg_flags = flags;
      stream_busy = 1;
      #1.0;
    end else begin
      send_segment(segment, flags);
    end
    if ((flags & PING_CHASE) != 0)
      chase_sync();
    if ((flags & PING_LATENCY) != 0) begin
      for (int n = 0; n < 2000 && lat_armed; n++)
        @(posedge CLK);
      if (lat_armed) begin
        fail("SPI_IRQ did not rise after the bottom gate");
        lat_armed = 0;
      end
    end
  endtask

  // ==========================================================================
  // Word accounting
  // ==========================================================================

  longint mark_words;
  logic [15:0] mark_lost;
  logic [15:0] mark_malformed;
  logic [15:0] mark_outwin;

  task automatic mark_counters();
    mark_words = words_sent;
    reg_read(REG_LOST, mark_lost);
    reg_read(REG_MALFORMED, mark_malformed);
    reg_read(REG_OUTWIN, mark_outwin);
  endtask

  // Every word sent since the mark is a window sample word, lost, malformed or half of an
  // out-of-window sample. What is left must lie between 0 and slack.
  task automatic conserve(input int window_words, input int slack, input bit malformed_slack,
                          output int lost_delta);
    logic [15:0] lost;
    logic [15:0] malformed;
    logic [15:0] outwin;
    longint left;
    longint sent;
    int lost_n;
    int malformed_n;
    int outwin_n;
    int allowed;
    reg_read(REG_LOST, lost);
    reg_read(REG_MALFORMED, malformed);
    reg_read(REG_OUTWIN, outwin);
    lost_n = int'(lost) - int'(mark_lost);
    malformed_n = int'(malformed) - int'(mark_malformed);
    outwin_n = int'(outwin) - int'(mark_outwin);
    lost_delta = lost_n;
    sent = words_sent - mark_words;
    left = sent - window_words - 2 * outwin_n - lost_n - malformed_n;
    allowed = slack + (malformed_slack ? malformed_n : 0);
    if (left < 0 || left > allowed)
      fail($sformatf("word accounting: %0d sent, %0d in windows, %0d lost, %0d malformed, %0d out-of-window samples leave %0d (0 to %0d allowed)",
                     sent, window_words, lost_n, malformed_n, outwin_n, left, allowed));
    else
      $display("word accounting: %0d sent, %0d in windows, %0d lost, %0d malformed, %0d out-of-window samples, %0d uncounted",
               sent, window_words, lost_n, malformed_n, outwin_n, left);
  endtask

  // ==========================================================================
  // Test hooks
  // ==========================================================================

  // core reset in mid-transmit
  task automatic hook_core_reset_tx();
    int waited;
    blank_mark = blank_falls;
    pulse_sync();
    waited = 0;
    while (TX_GATE !== 1'b1 && waited < 400) begin
      @(posedge CLK);
      waited++;
    end
    if (TX_GATE !== 1'b1)
      fail("the transmit burst did not start");
    #1000.0;
    reg_write(REG_CTRL, 16'h0004);
    if (TX_GATE !== 1'b1)
      fail("scenario not reached: the transmit burst ended previous the core reset");
    waited = 0;
    while ({TX_CODE, TX_GATE, TX_BEAM, TX_BLANK} !== 5'b0 && waited < 200) begin
      @(posedge CLK);
      waited++;
    end
    if ({TX_CODE, TX_GATE, TX_BEAM, TX_BLANK} !== 5'b0)
      fail("TX outputs not idle after a core reset");
    #500.0;
    expect_reg(REG_CTRL, 16'hFFFF, 16'h0000);
  endtask

  // Core resets, each followed by a write whose frame starts a little later: a frame whose
  // status shows the core ready must take effect, and one that shows it in reset must not.
  task automatic hook_core_reset_probe();
    int refused;
    int taken;
    bit accepted;
    bit ignored;
    logic [15:0] data;
    refused = 0;
    taken = 0;
    fixed_skew = 1;
    for (int i = 0; i < 64; i++) begin
      skew_ns = 0.0;
      reg_write(REG_CTRL, 16'h0004);
      skew_ns = i * period_ns / 2.0 + 0.011;
      reg_write_raw(REG_TX_CODE, 16'h1000 + 16'(i), accepted);
      skew_ns = 0.0;
      #300.0;
      reg_read(REG_TX_CODE, data);
      if (accepted) begin
        taken++;
        if (data !== 16'h1000 + 16'(i))
          fail($sformatf("write accepted %0.1f ns after a core reset was lost (reads 0x%04h)", i * period_ns / 2.0, data));
      end else begin
        refused++;
        if (data !== 16'h0000)
          fail($sformatf("write refused after a core reset took effect (reads 0x%04h)", data));
      end
    end
    fixed_skew = 0;
    if (refused == 0 || taken == 0)
      fail($sformatf("the probe frames did not cross the end of the core reset (%0d refused, %0d taken)", refused, taken));
    else
      $display("core reset probe: %0d frames refused, %0d taken", refused, taken);
    ignored = 0;
  endtask

  // sample resets swept across the word phase, with traffic outside any window
  task automatic hook_smp_reset_sweep();
    int lost;
    for (int i = 0; i < 6; i++) begin
      mark_counters();
      fork
        send_filler(20);
        begin
          #(300.0 + i * 37.3);
          reg_write(REG_CTRL, 16'h0009);
        end
      join
      #400.0;
      // A pending I word cleared by the pairing reset is not counted, nor are the words inside
      // the FIFO when it is reset. The filler completes a sample before the next one starts, and
      // a word crosses the FIFO within about two word periods, so three words at most go
      // uncounted. At 32 MHz at least four words arrive within the 16-cycle reset. The sample
      // side leaves reset on the second SMP_CLK edge after it and takes words again only once
      // its synchronizer shows the core side out of reset, two edges later, so the words of
      // those four edges are lost too. With the crossings of the assertion, 8 to 12 are lost.
      conserve(0, 3, 0, lost);
      if (lost < 8 || lost > 12)
        fail($sformatf("%0d words lost around a sample reset, 8 to 12 expected", lost));
    end
  endtask

  // frames cut short by CS_N, each followed at once by a whole frame
  task automatic hook_spi_abort();
    logic [2047:0] tx;
    logic [2047:0] rx;
    logic [15:0] previous;
    logic [15:0] data;
    logic [63:0] first [16];
    logic [63:0] second [16];
    reg_read(REG_TX_CODE, previous);
    foreach (first[n]) begin
      first[n] = '0;
      second[n] = '0;
    end

    // core reset and commit cut one bit short
    tx = 2048'({8'h01, REG_CTRL, 16'h0004}) >> 1;
    spi_frame(31, tx, rx);
    tx = 2048'({8'h01, REG_CTRL, 16'h0003}) >> 1;
    spi_frame(31, tx, rx);
    expect_reg(REG_STATUS, 16'h0021, 16'h0020);
    reg_read(REG_TX_CODE, data);
    if (data !== previous)
      fail("a cut CTRL write reset the core");

    // writes cut after 31, 16 and 5 bits
    for (int k = 0; k < 3; k++) begin
      int cut;
      cut = (k == 0) ? 31 : (k == 1) ? 16 : 5;
      tx = 2048'({8'h01, REG_TX_CODE, 16'h1111}) >> (32 - cut);
      spi_frame(cut, tx, rx);
      reg_read(REG_TX_CODE, data);
      if (data !== previous)
        fail($sformatf("a write cut after %0d bits took effect (0x%04h)", cut, data));
    end

    // register read cut in its data
    tx = '0;
    tx[31:0] = {8'h02, REG_ID, 16'h0};
    spi_frame(32, tx, rx);
    expect_reg(REG_ID, 16'hFFFF, 16'h4C4B);

    // result read cut in its first word
    tx = '0;
    tx[63:0] = {8'h03, 8'h00, 48'h0};
    spi_frame(64, tx, rx);
    read_results(0, 2, first);
    if (rx[39:0] !== first[0][63:24])
      fail("a cut result read returned other bits than a whole one");
    read_results(0, 2, second);
    if (first[0] !== second[0] || first[1] !== second[1])
      fail($sformatf("two result reads of an unchanged buffer differ: %016h %016h, then %016h %016h",
                     first[0], first[1], second[0], second[1]));

    // whole write with CS_N rising on the last SCK fall
    reg_write(REG_TX_CODE, 16'h5A3C);
    expect_reg(REG_TX_CODE, 16'hFFFF, 16'h5A3C);
  endtask

  // CS_N rising 0 ns after the last SCK fall over 16 CLK phases, then frames right after RST_N
  task automatic hook_spi_phase();
    bit accepted;
    logic [15:0] data;
    logic [2047:0] tx;
    logic [2047:0] rx;
    fixed_skew = 1;
    for (int i = 0; i < 16; i++) begin
      skew_ns = i * period_ns / 16.0;
      reg_write(REG_TX_CODE, 16'h3C00 + 16'(i));
      skew_ns = 0.0;
      reg_write(REG_IRQ_EN, 16'(i));
      skew_ns = (15 - i) * period_ns / 16.0;
      expect_reg(REG_TX_CODE, 16'hFFFF, 16'h3C00 + 16'(i));
      expect_reg(REG_IRQ_EN, 16'hFFFF, 16'(i));
    end
    fixed_skew = 0;
    reg_write(REG_IRQ_EN, 16'h0000);

    // an unknown command is ignored to the end of its frame, with MISO at 0
    tx = '0;
    tx[31:0] = {8'h07, REG_TX_CODE, 16'h0BAD};
    spi_frame(32, tx, rx);
    if (rx[23:0] !== 24'h0)
      fail("MISO is not 0 in the frame of an unknown command");
    expect_reg(REG_TX_CODE, 16'hFFFF, 16'h3C0F);

    // CS_N rising long after the last SCK edge
    reg_write_raw(REG_TX_CODE, 16'h0F0F, accepted, 700.0);
    expect_reg(REG_TX_CODE, 16'hFFFF, 16'h0F0F);

    // RST_N rising with CS_N falling in the same instant, first SCK rise 50 ns later
    for (int j = 0; j < 6; j++) begin
      #(100.0 + j * 1.37);
      RST_N = 1'b0;
      #(4.0 * period_ns + j * 1.13);
      RST_N = 1'b1;
      tx = '0;
      tx[31:0] = {8'h01, REG_TX_CODE, 16'h7700 + 16'(j)};
      spi_frame(32, tx, rx, 0.0, 50.0, 0);
      accepted = frame_ready(32, rx);
      #200.0;
      expect_reg(REG_ID, 16'hFFFF, 16'h4C4B);
      reg_read(REG_TX_CODE, data);
      if (accepted && data !== 16'h7700 + 16'(j))
        fail($sformatf("write accepted right after RST_N was lost (reads 0x%04h)", data));
      if (!accepted && data !== 16'h0000)
        fail($sformatf("write refused right after RST_N took effect (reads 0x%04h)", data));
      $display("frame after RST_N %0d: %s", j, accepted ? "accepted" : "refused");
    end
  endtask

  task automatic hook_overlap();
    if (ENS_READY !== 1'b0)
      fail("scenario not reached: the previous ensemble was estimated previous the next window opened");
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================

  int buf_ens_offset = -1;

  task automatic check_results(input int first, input int count);
    logic [63:0] words [16];
    int done;
    done = 0;
    while (done < count) begin
      int chunk;
      chunk = (count - done > 16) ? 16 : count - done;
      read_results(first + done, chunk, words);
      for (int n = 0; n < chunk; n++) begin
        if (words[n] !== results_mem[result_ptr])
          fail($sformatf("result word %0d reads %016h, expected %016h", first + done + n, words[n], results_mem[result_ptr]));
        result_ptr++;
      end
      done += chunk;
    end
  endtask

  // Timed pings: every interval between TX_BLANK rises since the mark. A ping's outputs start
  // at the first step boundary after its start, so an interval may differ by up to 3 cycles.
  task automatic check_period(input int first, input int intervals, input int cycles);
    longint interval;
    if (blank_rises - rise_mark < first + intervals + 1 || blank_rises > 64) begin
      fail($sformatf("%0d pings started since the mark, expected at least %0d", blank_rises - rise_mark, first + intervals + 1));
      return;
    end
    for (int n = rise_mark + first + 1; n <= rise_mark + first + intervals; n++) begin
      interval = blank_rise_at[n] - blank_rise_at[n - 1];
      if (interval < cycles - 3 || interval > cycles + 3)
        fail($sformatf("ping %0d started %0d cycles after the previous one, expected %0d", n - rise_mark, interval, cycles));
      else
        $display("timed ping %0d: %0d cycles after the previous one", n - rise_mark, interval);
    end
  endtask

  // Transmit settings of the pings to come, as limited registers 0x18 to 0x1D; none turns the check off.
  task automatic set_shape(input int first, input int count);
    shape_on = (count > 0);
    for (int n = first; n < first + count; n++) begin
      logic [15:0] value;
      value = settings_mem[n][15:0];
      case (settings_mem[n][23:16])
        8'h18: shape_code = value;
        8'h19: shape_bits = int'(value);
        8'h1A: shape_chip = int'(value);
        8'h1B: shape_repeats = int'(value);
        8'h1C: shape_beam = value[1:0];
        8'h1D: shape_blank = int'(value);
        default: fail("unknown transmit setting");
      endcase
    end
  endtask

  task automatic check_pin(input int which, input int level, input int wait_100ns);
    logic value;
    int waited;
    waited = 0;
    forever begin
      case (which)
        0: value = ENS_READY;
        1: value = SPI_IRQ;
        2: value = TX_GATE;
        3: value = TX_BLANK;
        default: value = ({TX_CODE, TX_GATE, TX_BEAM, TX_BLANK} == 5'b0);
      endcase
      if (value === 1'(level) || waited >= wait_100ns)
        break;
      #100.0;
      waited++;
    end
    if (value !== 1'(level))
      fail($sformatf("pin %0d is %b, expected %0d", which, value, level));
  endtask

  task automatic run_script();
    logic [47:0] line;
    logic [7:0]  op;
    logic [7:0]  addr;
    logic [15:0] arg;
    logic [15:0] data;
    logic [15:0] value;
    int lost;
    for (int pc = 0; pc < 4096; pc++) begin
      line = script_mem[pc];
      {op, addr, arg, data} = line;
      case (int'(op))
        OP_WRITE: begin
          reg_write(addr, data);
          // the core refuses frames for about 20 cycles after its own reset
          if (addr == REG_CTRL && data[2]) begin
            chase_missed = 0;
            #1000.0;
          end
        end
        OP_EXPECT:
          expect_reg(addr, arg, data);
        OP_RANGE: begin
          reg_read(addr, value);
          if (value < arg || value > data)
            fail($sformatf("register 0x%02h reads %0d, expected %0d to %0d", addr, value, arg, data));
        end
        OP_SETTINGS:
          for (int n = 0; n < int'(data); n++)
            reg_write(settings_mem[int'(arg) + n][23:16], settings_mem[int'(arg) + n][15:0]);
        OP_PING:
          do_ping(int'(addr), int'(data));
        OP_POLL: begin
          int tries;
          tries = 0;
          reg_read(addr, value);
          while ((value & arg) !== data && tries < 300) begin
            reg_read(addr, value);
            tries++;
          end
          if ((value & arg) !== data)
            fail($sformatf("register 0x%02h stayed at 0x%04h, waiting for 0x%04h under 0x%04h", addr, value, data, arg));
        end
        OP_RESULTS:
          check_results(int'(addr), int'(data));
        OP_PIN:
          check_pin(int'(addr), int'(data), int'(arg));
        OP_BTCHECK:
          for (int n = 0; n < 7; n++) begin
            reg_read(8'h40 + 8'(n), value);
            if ((value & bt_mem[bt_ptr][31:16]) !== bt_mem[bt_ptr][15:0])
              fail($sformatf("bottom-track register 0x%02h reads 0x%04h, expected 0x%04h", 8'h40 + 8'(n), value, bt_mem[bt_ptr][15:0]));
            bt_ptr++;
          end
        OP_DELAY: begin
          real delay_ns;
          delay_ns = data;
          #(delay_ns);
        end
        OP_SYNC: begin
          blank_mark = blank_falls;
          pulse_sync();
        end
        OP_STREAM:
          if (addr[0]) begin
            // a burst at 125 MHz, or 250 MHz with addr[1], beyond the specification's word
            // rate, to fill the FIFO
            @(posedge SMP_CLK);
            smp_half = addr[1] ? 2.0 : 4.0;
            send_segment(int'(data), 0);
            smp_half = 15.625;
          end else begin
            send_segment(int'(data), 0);
          end
        OP_JOIN:
          join_stream();
        OP_BUFENS: begin
          reg_read(REG_BUF_ENS, value);
          if (buf_ens_offset < 0 && (value == data || value == data + 1))
            buf_ens_offset = int'(value - data);
          if (int'(value) != int'(data) + buf_ens_offset)
            fail($sformatf("BUF_ENS reads %0d for ensemble %0d of the run", value, data));
        end
        OP_HOOK:
          case (int'(addr))
            1: hook_core_reset_tx();
            2: hook_core_reset_probe();
            3: hook_smp_reset_sweep();
            5: hook_spi_abort();
            6: hook_spi_phase();
            7: hook_overlap();
            default: fail("unknown hook");
          endcase
        OP_MARK:
          if (addr[0])
            mark_counters();
          else if (addr[1])
            rise_mark = blank_rises;
          else
            blank_mark = blank_falls;
        OP_PERIOD:
          check_period(int'(arg), int'(addr), int'(data));
        OP_RISES:
          if (blank_rises - rise_mark != int'(data))
            fail($sformatf("%0d pings started since the mark, expected %0d", blank_rises - rise_mark, data));
        OP_TXSHAPE:
          set_shape(int'(arg), int'(data));
        OP_CHIP_RST: begin
          RST_N = 1'b0;
          #(real'(data) * period_ns);
          RST_N = 1'b1;
          chase_missed = 0;
          #(6.0 * period_ns);
        end
        OP_MISSED: begin
          reg_read(REG_MISSED, value);
          if (int'(value) != int'(data) + chase_missed)
            fail($sformatf("MISSED_PINGS reads %0d, expected %0d with %0d chase pulses ignored", value, int'(data) + chase_missed, chase_missed));
        end
        OP_CONSERVE:
          conserve(int'(data), int'(arg), addr[0], lost);
        OP_END:
          return;
        default: begin
          fail($sformatf("unknown script operation 0x%02h at line %0d", op, pc));
          return;
        end
      endcase
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    logic [15:0] id;
    #0.5;
    case_dir = {"tests/cases/", test_name};
    $readmemh({case_dir, "/script.hex"}, script_mem);
    $readmemh({case_dir, "/settings.hex"}, settings_mem);
    $readmemh({case_dir, "/stream.hex"}, stream_mem);
    $readmemh({case_dir, "/pings.hex"}, pings_mem);
    $readmemh({case_dir, "/results.hex"}, results_mem);
    $readmemh({case_dir, "/bt.hex"}, bt_mem);
    if (script_mem[0] === 'x || script_mem[0][47:40] == 8'h00) begin
      fail({"no script for test ", test_name});
      finish_run();
    end

    // RST_N starts high so that its fall is an edge: flops behind stopped clock gates
    // are reset only by that edge. CS_N starts low and rises here for the same reason, so the
    // SPI shift registers of the RTL are cleared before the first frame from any start.
    RST_N = 1'b0;
    SPI_CS_N = 1'b1;
    #(20.0 * period_ns);
    RST_N = 1'b1;
    #(10.0 * period_ns);
    reg_read(REG_ID, id);
    if (id !== 16'h4C4B)
      fail($sformatf("ID reads 0x%04h", id));

    run_script();
    join_stream();

    if (rate_seen)
      $display("FIGURE beam_msps %0.3f", rate_min);
    if (lat_count > 0)
      $display("FIGURE bt_latency_cycles %0d", lat_max);
    $display("FIGURE cycles %0d", clk_count);
    $display("run %s: %0d TX changes checked, %0d ping shapes checked, %0d words sent", test_name, tx_changes, shapes_checked, words_sent);
    finish_run();
  end

endmodule
