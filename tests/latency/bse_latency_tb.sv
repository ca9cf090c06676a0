`timescale 1ns / 1ps

module bse_latency_tb;

  localparam int LANES = 4;
  localparam int BEATS_PER_MS = 16;
  localparam int MS_PER_WINDOW = 120;
  localparam int RECORDS_PER_WINDOW = 128;
  localparam int WINDOWS = 2;
  localparam int MAX_CYCLES = 1_000_000;
  localparam int START_TIMEOUT = 1000;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_NORM = 12'h00C;
  localparam logic [11:0] ADDR_BIN_COUNT = 12'h010;
  localparam logic [11:0] ADDR_BIN_START = 12'h014;
  localparam logic [11:0] ADDR_BIN_STEP = 12'h018;
  localparam logic [11:0] ADDR_WINDOW = 12'h01C;

  localparam logic [31:0] NORM_VALUE = 32'h0000_1014;
  localparam logic [31:0] BIN_COUNT_VALUE = 32'd1;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic         sum_valid = 1'b0;
  logic         sum_epoch = 1'b0;
  logic [3:0]   sum_beat = 4'd0;
  logic [127:0] sum_data = 128'd0;
  logic         res_valid;
  logic         res_last;
  logic [63:0]  res_data;

  logic         hsel = 1'b0;
  logic [11:0]  haddr = 12'd0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd0;
  logic [31:0]  hwdata = 32'd0;
  logic         hready = 1'b1;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  logic [19:0]  scan_out;

  always #4.8875 clk = ~clk;

  initial begin
    #3;
    forever #10 hclk = ~hclk;
  end

  bse_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .sum_valid (sum_valid),
    .sum_epoch (sum_epoch),
    .sum_beat  (sum_beat),
    .sum_data  (sum_data),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_data  (res_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (20'd0),
    .scan_out  (scan_out)
  );

  // lane probes
  logic        sram_enable [LANES][2];
  logic        sram_write [LANES][2];
  logic [9:0]  sram_addr [LANES][2];
  logic [63:0] sram_wdata [LANES][2];
  logic        peak_valid [LANES];
  logic [63:0] peak_data [LANES];
  logic        station_in_valid [LANES];
  logic        station_out_valid [LANES];
  logic [63:0] station_out_data [LANES];
  logic        search_start [LANES];
  logic        bus_valid [LANES];
  logic [3:0]  bus_beat [LANES];
  logic [6:0]  bus_ms [LANES];
  logic [7:0]  bus_window [LANES];
  logic        bus_mark [LANES];
  logic        bus_complete [LANES];

`define PROBE_LANE(k) \
  assign sram_enable[k][0] = dut.u_lane``k.u_buffer.u_sram0.enable; \
  assign sram_write[k][0] = dut.u_lane``k.u_buffer.u_sram0.write; \
  assign sram_addr[k][0] = dut.u_lane``k.u_buffer.u_sram0.addr; \
  assign sram_wdata[k][0] = dut.u_lane``k.u_buffer.u_sram0.wdata; \
  assign sram_enable[k][1] = dut.u_lane``k.u_buffer.u_sram1.enable; \
  assign sram_write[k][1] = dut.u_lane``k.u_buffer.u_sram1.write; \
  assign sram_addr[k][1] = dut.u_lane``k.u_buffer.u_sram1.addr; \
  assign sram_wdata[k][1] = dut.u_lane``k.u_buffer.u_sram1.wdata; \
  assign peak_valid[k] = dut.u_lane``k.u_peak.record_valid; \
  assign peak_data[k] = dut.u_lane``k.u_peak.record_data; \
  assign station_in_valid[k] = dut.u_lane``k.rin_valid; \
  assign station_out_valid[k] = dut.u_lane``k.rout_valid; \
  assign station_out_data[k] = dut.u_lane``k.rout_data; \
  assign search_start[k] = dut.u_lane``k.search_start; \
  assign bus_valid[k] = dut.u_lane``k.sout_valid; \
  assign bus_beat[k] = dut.u_lane``k.sout_beat; \
  assign bus_ms[k] = dut.u_lane``k.sout_ms; \
  assign bus_window[k] = dut.u_lane``k.sout_window; \
  assign bus_mark[k] = dut.u_lane``k.sout_mark; \
  assign bus_complete[k] = dut.u_lane``k.sout_complete;

  `PROBE_LANE(0)
  `PROBE_LANE(1)
  `PROBE_LANE(2)
  `PROBE_LANE(3)

  // run settings
  int bound = 8;
  int unsigned seed = 1;
  int errors = 0;
  int west_misses = 0;
  int east_misses = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", edge_number, message);
  endtask

  function automatic int unsigned next_random();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic logic [7:0] normalize(input logic [7:0] x);
    int value;
    int term_a;
    int term_b;
    value = $signed(x);
    term_a = NORM_VALUE[4] ? value * (1 << NORM_VALUE[2:0]) : 0;
    if (NORM_VALUE[3])
      term_a = -term_a;
    term_b = NORM_VALUE[12] ? value * (1 << NORM_VALUE[10:8]) : 0;
    if (NORM_VALUE[11])
      term_b = -term_b;
    value = (term_a + term_b + 8) >>> 4;
    if (value > 127)
      value = 127;
    if (value < -127)
      value = -127;
    return value[7:0];
  endfunction

  function automatic logic [127:0] normalize_beat(input logic [127:0] data);
    logic [127:0] result;
    for (int i = 0; i < 16; i++)
      result[8*i +: 8] = normalize(data[8*i +: 8]);
    return result;
  endfunction

  // AHB-Lite master
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    @(negedge hclk);
    while (!hreadyout)
      @(negedge hclk);
    if (hresp)
      fail($sformatf("write of 0x%03h got an ERROR response", address));
    @(posedge hclk);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    while (!hreadyout)
      @(negedge hclk);
    if (hresp)
      fail($sformatf("read of 0x%03h got an ERROR response", address));
    data = hrdata;
    @(posedge hclk);
  endtask

  // expected and measured traffic
  typedef struct {
    int          window;
    int          beat_edge;
    int          half;
    logic [9:0]  addr;
    logic [63:0] data;
  } expected_write_t;

  typedef struct {
    int lane;
    int peak_edge;
    int wait_cycles;
  } record_info_t;

  expected_write_t expected_writes [LANES][$];
  record_info_t    in_flight [logic [63:0]];
  logic [63:0]     own_pending [LANES][$];

  int edge_number = 0;
  int last_beat_edge [WINDOWS];
  int marker_edge [LANES][WINDOWS];
  int start_edge [LANES][WINDOWS];
  int starts [LANES];
  int window_sram [LANES][WINDOWS];
  int lower_half_edge [LANES];

  int beats_sent [LANES];
  int halves_written [LANES];
  int lower_min [LANES];
  int lower_max [LANES];
  int upper_min [LANES];
  int upper_max [LANES];
  int peaks [LANES];
  int survivors [LANES];
  int latency_max [LANES];
  int net_latency_min [LANES];
  int net_latency_max [LANES];
  int wait_max [LANES];
  int waited [LANES];
  int records_in_window [WINDOWS];
  int last_flags [WINDOWS];
  int last_record_edge [WINDOWS];
  bit cells_seen [WINDOWS][RECORDS_PER_WINDOW];
  int window_sent = -1;
  int current_ms = 0;

  initial begin
    for (int k = 0; k < LANES; k++) begin
      lower_min[k] = 1 << 30;
      upper_min[k] = 1 << 30;
      net_latency_min[k] = 1 << 30;
      for (int w = 0; w < WINDOWS; w++) begin
        marker_edge[k][w] = -1;
        start_edge[k][w] = -1;
        window_sram[k][w] = -1;
      end
    end
    for (int w = 0; w < WINDOWS; w++)
      last_beat_edge[w] = -1;
  end

  // every value below is the one taken on the coming rising edge
  always @(negedge clk) begin
    edge_number++;

    // west port
    if (rst_n && sum_valid) begin
      int lane;
      int group;
      logic [127:0] normalized;
      lane = sum_beat % LANES;
      group = sum_beat / LANES;
      normalized = normalize_beat(sum_data);
      beats_sent[lane]++;
      for (int h = 0; h < 2; h++) begin
        expected_write_t item;
        item.window = window_sent;
        item.beat_edge = edge_number;
        item.half = h;
        item.addr = 10'(8 * current_ms + 2 * group + h);
        item.data = normalized[64*h +: 64];
        expected_writes[lane].push_back(item);
      end
      if (sum_beat == 4'd15 && current_ms == MS_PER_WINDOW - 1)
        last_beat_edge[window_sent] = edge_number;
    end

    for (int k = 0; k < LANES; k++) begin

      // window buffer writes
      if (sram_enable[k][0] && sram_write[k][0] && sram_enable[k][1] && sram_write[k][1])
        fail($sformatf("lane %0d writes both window SRAMs in one cycle", k));
      for (int s = 0; s < 2; s++) begin
        if (sram_enable[k][s] && sram_write[k][s]) begin
          expected_write_t item;
          int latency;
          if (expected_writes[k].size() == 0) begin
            fail($sformatf("lane %0d SRAM %0d unexpected write at word %0d", k, s, sram_addr[k][s]));
            continue;
          end
          item = expected_writes[k].pop_front();
          latency = edge_number - item.beat_edge + 1;
          halves_written[k]++;
          if (sram_addr[k][s] !== item.addr || sram_wdata[k][s] !== item.data)
            fail($sformatf("lane %0d SRAM %0d wrote word %0d data %h, expected word %0d data %h",
                           k, s, sram_addr[k][s], sram_wdata[k][s], item.addr, item.data));
          if (window_sram[k][item.window] < 0)
            window_sram[k][item.window] = s;
          else if (window_sram[k][item.window] != s)
            fail($sformatf("lane %0d window %0d written into both SRAMs", k, item.window));
          if (item.window > 0 && window_sram[k][item.window - 1] == s)
            fail($sformatf("lane %0d window %0d written into the SRAM of window %0d",
                           k, item.window, item.window - 1));
          if (latency > bound) begin
            west_misses++;
            fail($sformatf("lane %0d half %0d of a beat written after %0d cycles, bound %0d",
                           k, item.half, latency, bound));
          end
          if (item.half == 0) begin
            lower_min[k] = latency < lower_min[k] ? latency : lower_min[k];
            lower_max[k] = latency > lower_max[k] ? latency : lower_max[k];
            lower_half_edge[k] = edge_number;
          end else begin
            upper_min[k] = latency < upper_min[k] ? latency : upper_min[k];
            upper_max[k] = latency > upper_max[k] ? latency : upper_max[k];
            if (lower_half_edge[k] != edge_number - 1)
              fail($sformatf("lane %0d upper half written %0d cycles after the lower half",
                             k, edge_number - lower_half_edge[k]));
            if (latency != 5 + k)
              fail($sformatf("lane %0d west-to-SRAM latency %0d, specified %0d", k, latency, 5 + k));
          end
        end
      end

      // sum-bus station and search start
      if (bus_mark[k] && bus_complete[k]) begin
        int w;
        w = bus_window[k];
        if (w >= WINDOWS)
          fail($sformatf("lane %0d marker of unexpected window %0d", k, w));
        else begin
          marker_edge[k][w] = edge_number;
          if (!(bus_valid[k] && bus_beat[k] == 4'd15 && bus_ms[k] == 7'(MS_PER_WINDOW - 1)))
            fail($sformatf("lane %0d marker of window %0d is not on beat 15 of millisecond 119", k, w));
        end
      end
      if (search_start[k]) begin
        if (starts[k] >= WINDOWS)
          fail($sformatf("lane %0d starts more searches than windows sent", k));
        else
          start_edge[k][starts[k]] = edge_number;
        starts[k]++;
      end

      // result station
      if (station_out_valid[k] && own_pending[k].size() > 0 && station_out_data[k] === own_pending[k][0]) begin
        void'(own_pending[k].pop_front());
      end
      if (peak_valid[k]) begin
        record_info_t info;
        int global_cell;
        info.lane = k;
        info.peak_edge = edge_number;
        info.wait_cycles = 0;
        global_cell = peak_data[k][23:17];
        if (global_cell[4:3] != k)
          fail($sformatf("lane %0d presents a record of cell %0d", k, global_cell));
        if (in_flight.exists(peak_data[k]))
          fail($sformatf("lane %0d presents record %h twice", k, peak_data[k]));
        in_flight[peak_data[k]] = info;
        own_pending[k].push_back(peak_data[k]);
        peaks[k]++;
      end
      if (station_in_valid[k]) begin
        foreach (own_pending[k][n])
          in_flight[own_pending[k][n]].wait_cycles++;
      end
    end

    // east port
    if (res_valid) begin
      if (!in_flight.exists(res_data))
        fail($sformatf("res_data %h was never presented by a lane", res_data));
      else begin
        record_info_t info;
        int latency;
        int net_latency;
        int k;
        int w;
        info = in_flight[res_data];
        in_flight.delete(res_data);
        k = info.lane;
        w = res_data[31:24];
        latency = edge_number - info.peak_edge;
        net_latency = latency - info.wait_cycles;
        survivors[k]++;
        latency_max[k] = latency > latency_max[k] ? latency : latency_max[k];
        net_latency_min[k] = net_latency < net_latency_min[k] ? net_latency : net_latency_min[k];
        net_latency_max[k] = net_latency > net_latency_max[k] ? net_latency : net_latency_max[k];
        wait_max[k] = info.wait_cycles > wait_max[k] ? info.wait_cycles : wait_max[k];
        if (info.wait_cycles > 0)
          waited[k]++;
        if (net_latency > bound) begin
          east_misses++;
          fail($sformatf("lane %0d survivor took %0d cycles with %0d waiting, bound %0d plus waiting",
                         k, latency, info.wait_cycles, bound));
        end
        if (net_latency != 5 - k)
          fail($sformatf("lane %0d survivor took %0d cycles with %0d waiting, specified %0d plus waiting",
                         k, latency, info.wait_cycles, 5 - k));
        if (w >= WINDOWS)
          fail($sformatf("record of unexpected window %0d", w));
        else begin
          if (cells_seen[w][res_data[23:17]])
            fail($sformatf("window %0d sends cell %0d twice", w, res_data[23:17]));
          cells_seen[w][res_data[23:17]] = 1'b1;
          records_in_window[w]++;
          if (res_last) begin
            last_flags[w]++;
            last_record_edge[w] = edge_number;
            if (records_in_window[w] != RECORDS_PER_WINDOW)
              fail($sformatf("res_last on record %0d of window %0d", records_in_window[w], w));
          end
        end
      end
    end

    if (edge_number > MAX_CYCLES)
      $fatal(1, "time-out after %0d cycles", MAX_CYCLES);
  end

  // sum stream
  task automatic send_beat(input int beat);
    logic [127:0] data;
    for (int i = 0; i < 4; i++)
      data[32*i +: 32] = next_random();
    @(posedge clk);
    #1;
    sum_valid = 1'b1;
    sum_epoch = (beat == 0);
    sum_beat = 4'(beat);
    sum_data = data;
  endtask

  task automatic idle_cycles(input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      #1;
      sum_valid = 1'b0;
      sum_epoch = 1'b0;
      sum_data = 128'd0;
    end
  endtask

  task automatic wait_for_starts(input int w);
    int waited_cycles;
    waited_cycles = 0;
    while (start_edge[LANES - 1][w] < 0) begin
      @(posedge clk);
      waited_cycles++;
      if (waited_cycles > START_TIMEOUT) begin
        fail($sformatf("window %0d: no search start in every lane within %0d cycles of its last beat",
                       w, START_TIMEOUT));
        return;
      end
    end
  endtask

  task automatic wait_for_last(input int w);
    while (last_flags[w] == 0) begin
      @(posedge clk);
      if (edge_number > MAX_CYCLES)
        return;
    end
  endtask

  // window 0 is sent on consecutive cycles, window 1 with gaps while window 0 is searched.
  // the last beat of window 1 waits for the last record of window 0, so that window 1 is
  // searched rather than dropped as an overrun.
  task automatic send_window(input int w, input bit with_gaps);
    window_sent = w;
    for (int ms = 0; ms < MS_PER_WINDOW; ms++) begin
      for (int beat = 0; beat < BEATS_PER_MS; beat++) begin
        if (with_gaps)
          idle_cycles(next_random() & 3);
        if (with_gaps && ms == MS_PER_WINDOW - 1 && beat == BEATS_PER_MS - 1) begin
          idle_cycles(1);
          wait_for_last(w - 1);
        end
        send_beat(beat);
        current_ms = ms;
      end
    end
    idle_cycles(1);
  endtask

  // summary
  function automatic string span(input int low, input int high);
    if (low == high)
      return $sformatf("%0d", low);
    return $sformatf("%0d-%0d", low, high);
  endfunction

  task automatic print_summary();
    $display("");
    $display("          west port to SRAM          survivor to res_*                    search start");
    $display("lane  beats  lower  upper  spec   records  net  spec  waited  max wait  max total   after beat  after lane 0");
    for (int k = 0; k < LANES; k++) begin
      $display("%4d  %5d  %5s  %5s  %4d   %7d  %3s  %4d  %6d  %8d  %9d   %10s  %12s",
               k, beats_sent[k], span(lower_min[k], lower_max[k]), span(upper_min[k], upper_max[k]),
               5 + k, survivors[k], span(net_latency_min[k], net_latency_max[k]), 5 - k,
               waited[k], wait_max[k], latency_max[k],
               span(start_edge[k][0] - last_beat_edge[0], start_edge[k][1] - last_beat_edge[1]),
               span(start_edge[k][0] - start_edge[0][0], start_edge[k][1] - start_edge[0][1]));
    end
    $display("");
    $display("net is the survivor latency less its waiting; ranges cover both windows");
    for (int w = 0; w < WINDOWS; w++)
      $display("window %0d: last beat to 128th record %0d cycles at BIN_COUNT %0d",
               w, last_record_edge[w] - last_beat_edge[w], BIN_COUNT_VALUE);
  endtask

  initial begin
    logic [31:0] status;
    int enable_polls;

    void'($value$plusargs("bound=%d", bound));
    void'($value$plusargs("seed=%d", seed));
    if (seed == 0)
      seed = 1;

    // resets
    #200;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // configuration
    ahb_write(ADDR_NORM, NORM_VALUE);
    ahb_write(ADDR_BIN_COUNT, BIN_COUNT_VALUE);
    ahb_write(ADDR_BIN_START, 32'd0);
    ahb_write(ADDR_BIN_STEP, 32'd1000);
    ahb_write(ADDR_WINDOW, 32'd0);
    ahb_write(ADDR_CTRL, 32'h3);
    enable_polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      enable_polls++;
    end while (!status[13] && enable_polls < 100);
    if (!status[13])
      $fatal(1, "STATUS.ENABLED still 0 after %0d reads", enable_polls);
    repeat (40) @(posedge clk);

    // windows
    send_window(0, 1'b0);
    wait_for_starts(0);
    idle_cycles(20);
    send_window(1, 1'b1);
    wait_for_starts(1);
    wait_for_last(1);
    idle_cycles(20);

    // final checks
    for (int k = 0; k < LANES; k++) begin
      if (expected_writes[k].size() != 0)
        fail($sformatf("lane %0d: %0d halves never written", k, expected_writes[k].size()));
      if (own_pending[k].size() != 0)
        fail($sformatf("lane %0d: %0d records never left the station", k, own_pending[k].size()));
      if (peaks[k] != WINDOWS * 32)
        fail($sformatf("lane %0d presented %0d records, expected %0d", k, peaks[k], WINDOWS * 32));
      if (starts[k] != WINDOWS)
        fail($sformatf("lane %0d started %0d searches, expected %0d", k, starts[k], WINDOWS));
      if (k > 0 && waited[k] == 0)
        fail($sformatf("lane %0d: no record waited behind an upstream record", k));
      for (int w = 0; w < WINDOWS; w++) begin
        if (marker_edge[k][w] < 0)
          fail($sformatf("lane %0d: no end marker of window %0d at the station", k, w));
        if (start_edge[k][w] < 0)
          continue;
        if (start_edge[k][w] < last_beat_edge[w])
          fail($sformatf("lane %0d started window %0d before its last beat", k, w));
        if (start_edge[k][w] - start_edge[0][w] != k)
          fail($sformatf("lane %0d started window %0d %0d cycles after lane 0",
                         k, w, start_edge[k][w] - start_edge[0][w]));
        if (start_edge[k][w] - marker_edge[k][w] != start_edge[0][w] - marker_edge[0][w])
          fail($sformatf("lane %0d: marker to search start differs from lane 0", k));
      end
    end
    for (int w = 0; w < WINDOWS; w++) begin
      if (records_in_window[w] != RECORDS_PER_WINDOW || last_flags[w] != 1)
        fail($sformatf("window %0d sent %0d records with %0d res_last", w, records_in_window[w], last_flags[w]));
    end
    if (in_flight.size() != 0)
      fail($sformatf("%0d records never reached res_*", in_flight.size()));
    repeat (40) @(posedge hclk);
    ahb_read(ADDR_STATUS, status);
    if (status[10:8] != 3'b000)
      fail($sformatf("STATUS 0x%08h flags overrun, incomplete or beat error", status));

    print_summary();
    $display("search start after the last beat at the west port: lane 0 %0d cycles, station to start %0d cycles",
             start_edge[0][0] - last_beat_edge[0], start_edge[0][0] - marker_edge[0][0]);
    $display("bound %0d cycles: %0d misses west, %0d misses east, %0d errors in all",
             bound, west_misses, east_misses, errors);
    if (errors != 0)
      $fatal(1, "LATENCY FAIL");
    $display("LATENCY PASS");
    $finish;
  end

endmodule
