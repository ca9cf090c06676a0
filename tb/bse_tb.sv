`timescale 1ns/1ps

module bse_tb;

  localparam int DATA_WORDS = 1920;
  localparam int SCHEDULE_WORDS = 16384;
  localparam int RECORD_WORDS = 8192;
  localparam int BLOCK_LIMIT = 64;
  localparam int FIGURE_BOUND = 190;
  localparam int PASS_CYCLES = 160;
  localparam int ERROR_LIMIT = 10;

  localparam logic [3:0] OP_END = 4'h0;
  localparam logic [3:0] OP_MS = 4'h1;
  localparam logic [3:0] OP_WAIT = 4'h2;
  localparam logic [3:0] OP_WRITE = 4'h3;
  localparam logic [3:0] OP_READ = 4'h4;
  localparam logic [3:0] OP_DRAIN = 4'h5;
  localparam logic [3:0] OP_FIGURE = 4'h6;
  localparam logic [3:0] OP_EXPECT = 4'h7;
  localparam logic [3:0] OP_RESET = 4'h8;
  localparam logic [3:0] OP_TEST_MODE = 4'h9;
  localparam logic [3:0] OP_HELD = 4'hA;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_NORM = 12'h00C;
  localparam logic [11:0] REG_BIN_COUNT = 12'h010;
  localparam logic [11:0] REG_WINDOW = 12'h01C;
  localparam logic [11:0] REG_TOP_POWER = 12'h040;
  localparam logic [11:0] REG_TOP_INFO = 12'h060;
  localparam logic [31:0] STATUS_LIST = 32'h0000_10FF;

  // clocks
  // A held clock stays low from the rising edge that is due when the hold is seen, and its
  // first rising edge after the hold comes its start delay after the hold is released.
  real clk_period;
  real hclk_period;
  logic clk;
  logic hclk;
  bit clk_hold = 1'b0;
  bit hclk_hold = 1'b0;
  bit clk_stopped = 1'b0;
  bit hclk_stopped = 1'b0;
  real clk_start_delay = 0.0;
  real hclk_start_delay = 0.0;
  realtime clk_rise_time = 0.0;
  realtime hclk_rise_time = 0.0;

  initial begin
    string text;
    clk_period = 9.775;
    hclk_period = 20.0;
    if ($value$plusargs("period_ns=%s", text)) clk_period = text.atoreal();
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      if (clk_hold) begin
        clk_stopped = 1'b1;
        wait (!clk_hold);
        #(clk_start_delay);
        clk_stopped = 1'b0;
      end
      clk = 1'b1;
      clk_rise_time = $realtime;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  // hclk starts off the clk edges so that the two never coincide at time 0
  initial begin
    hclk = 1'b0;
    #3.3;
    forever begin
      #(hclk_period / 2.0);
      if (hclk_hold) begin
        hclk_stopped = 1'b1;
        wait (!hclk_hold);
        #(hclk_start_delay);
        hclk_stopped = 1'b0;
      end
      hclk = 1'b1;
      hclk_rise_time = $realtime;
      #(hclk_period / 2.0);
      hclk = 1'b0;
    end
  end

  // ports
  logic         rst_n;
  logic         sum_valid;
  logic         sum_epoch;
  logic [3:0]   sum_beat;
  logic [127:0] sum_data;
  logic         res_valid;
  logic         res_last;
  logic [63:0]  res_data;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         test_mode;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
  logic         hready_hold;

  // a fabric with other slaves can hold hready high on its own
  assign hready = hready_hold | hreadyout;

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
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // failures
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish(0);
    end
  endtask

  // test data
  string test_name;
  logic [127:0] sums [0:4*DATA_WORDS-1];
  logic [31:0] schedule [0:SCHEDULE_WORDS-1];
  logic [63:0] records [0:RECORD_WORDS-1];

  task automatic load_cases();
    for (int index = 0; index < 4; index++)
      $readmemh($sformatf("tests/cases/sums%0d.hex", index), sums,
                index * DATA_WORDS, index * DATA_WORDS + DATA_WORDS - 1);
    for (int index = 0; index < SCHEDULE_WORDS; index++) schedule[index] = 32'd0;
    $readmemh($sformatf("tests/cases/%s_schedule.hex", test_name), schedule);
    $readmemh($sformatf("tests/cases/%s_records.hex", test_name), records);
    if (schedule[0] === 32'd0) begin
      $display("BENCH FAIL no schedule for test %s", test_name);
      $finish(0);
    end
  endtask

  // core cycle count
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // result stream checker
  // A window may have several expected record sets (bin sets that it may use), and an
  // optional window may not be searched at all. Its first record picks the set.
  int pushed_blocks = 0;
  int done_blocks = 0;
  int block_count = 0;
  int block_choice = 0;
  logic [127:0] block_seen = '0;
  int record_total = 0;
  int block_base [0:BLOCK_LIMIT-1];
  int block_choices [0:BLOCK_LIMIT-1];
  bit block_optional [0:BLOCK_LIMIT-1];
  logic [7:0] block_window [0:BLOCK_LIMIT-1];
  int skipped_blocks = 0;
  int chosen_blocks [0:3];
  longint figure_start [0:BLOCK_LIMIT-1];
  int figure_bins [0:BLOCK_LIMIT-1];
  int figure_worst = 0;
  bit core_checks = 1'b0;
  int core_reset_edges = 0;
  bit held_checks = 1'b0;

  initial begin
    for (int index = 0; index < BLOCK_LIMIT; index++) begin
      figure_start[index] = -1;
      figure_bins[index] = 0;
    end
    for (int index = 0; index < 4; index++) chosen_blocks[index] = 0;
  end

  // published list
  // The expected list follows the 128th records at res_* and the core resets. A read is
  // judged only when no reset and no new list came between its job and its last word.
  typedef struct packed {
    logic        held;
    logic        valid;
    logic [7:0]  window;
    logic [7:0]  reader;
    logic [31:0] generation;
  } list_job_t;

  logic [63:0] list_expected [0:7];
  bit list_valid = 1'b0;
  logic [7:0] list_window = 8'd0;
  int list_generation = 0;
  int reset_count = 0;
  realtime list_settle_time = 0.0;
  list_job_t list_jobs [$];
  bit list_busy = 1'b0;
  int lists_due = 0;
  int lists_checked = 0;
  int held_due = 0;
  int held_checked = 0;

  initial for (int rank = 0; rank < 8; rank++) list_expected[rank] = 64'd0;

  // status and list follow the core within two transfers
  function automatic realtime list_bound();
    return 16.0 * hclk_period + 16.0 * clk_period;
  endfunction

  // descending power, equal powers by ascending cell
  task automatic publish_list(input int base, input logic [7:0] window);
    bit taken [0:127];
    for (int index = 0; index < 128; index++) taken[index] = 1'b0;
    for (int rank = 0; rank < 8; rank++) begin
      automatic int best = -1;
      for (int index = 0; index < 128; index++)
        if (!taken[index]
            && (best < 0 || records[base + index][63:32] > records[base + best][63:32]))
          best = index;
      taken[best] = 1'b1;
      list_expected[rank] = records[base + best];
    end
    list_valid = 1'b1;
    list_window = window;
    list_generation++;
    list_settle_time = $realtime + list_bound();
    lists_due++;
    list_jobs.push_back('{held: 1'b0, valid: 1'b1, window: window, reader: window,
                          generation: list_generation});
  endtask

  task automatic clear_list();
    for (int rank = 0; rank < 8; rank++) list_expected[rank] = 64'd0;
    list_valid = 1'b0;
    list_window = 8'd0;
    list_generation++;
  endtask

  always @(negedge rst_n) begin
    reset_count++;
    clear_list();
  end

  int hresetn_falls = 0;

  always @(negedge hresetn) begin
    reset_count++;
    hresetn_falls++;
  end

  always @(posedge rst_n) begin
    if (list_settle_time < $realtime + 4.0 * clk_period + list_bound())
      list_settle_time = $realtime + 4.0 * clk_period + list_bound();
  end

  always @(posedge hresetn) begin
    if (list_settle_time < $realtime + list_bound())
      list_settle_time = $realtime + list_bound();
  end

  task automatic drop_blocks();
    if (block_count != 0 || pushed_blocks != done_blocks)
      $display("records of %0d windows lost to rst_n (%0d of the first received)",
               pushed_blocks - done_blocks, block_count);
    done_blocks = pushed_blocks;
    block_count = 0;
    block_seen = '0;
  endtask

  task automatic skip_block(input string reason);
    $display("window %0d not searched (%s)", block_window[done_blocks], reason);
    skipped_blocks++;
    done_blocks++;
  endtask

  task automatic push_block(input logic [31:0] command);
    if (pushed_blocks >= BLOCK_LIMIT
        || record_total + 128 * (int'(command[9:8]) + 1) > RECORD_WORDS) begin
      fail("more windows due than the bench can hold");
      return;
    end
    block_base[pushed_blocks] = record_total;
    block_choices[pushed_blocks] = int'(command[9:8]) + 1;
    block_optional[pushed_blocks] = command[10];
    block_window[pushed_blocks] = command[7:0];
    record_total += 128 * block_choices[pushed_blocks];
    pushed_blocks++;
  endtask

  // a block's record set is the first whose record of this cell matches, else set 0
  function automatic int pick_choice(input int block, input logic [63:0] data);
    int cell_index;
    cell_index = int'(data[23:17]);
    for (int choice = 0; choice < block_choices[block]; choice++)
      if (records[block_base[block] + 128 * choice + cell_index] === data) return choice;
    return 0;
  endfunction

  // A pass takes 160 cycles and covers one or two bins, so no search of 32 cells is shorter
  // than 32 passes of two bins. The floor shows that the search used the expected bin count.
  task automatic close_figure(input int block);
    longint span;
    longint floor_cycles;
    int per_cell_bin;
    if (figure_start[block] < 0) return;
    span = cycle + 2 - figure_start[block];
    floor_cycles = 32 * ((figure_bins[block] + 1) / 2) * PASS_CYCLES;
    per_cell_bin = int'((span + 32 * figure_bins[block] - 1) / (32 * figure_bins[block]));
    $display("window block %0d: %0d cycles from last beat to last record, %0d per cell-bin",
             block, span, per_cell_bin);
    if (per_cell_bin > figure_worst) figure_worst = per_cell_bin;
    if (per_cell_bin > FIGURE_BOUND)
      fail($sformatf("%0d cycles per cell-bin, bound %0d", per_cell_bin, FIGURE_BOUND));
    if (span < floor_cycles)
      fail($sformatf("%0d cycles for %0d bins, shorter than %0d", span, figure_bins[block],
                     floor_cycles));
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_reset_edges < 2) core_reset_edges <= core_reset_edges + 1;
      else core_checks <= 1'b1;
    end
    if (core_checks || held_checks) begin
      if (!rst_n) begin
        if (res_valid) fail("res_valid during rst_n");
        drop_blocks();
      end
      if (!res_valid) begin
        if (res_last !== 1'b0 || res_data !== 64'd0)
          fail($sformatf("res_last %b res_data %h while res_valid is 0", res_last, res_data));
      end else if (rst_n) begin
        while (done_blocks < pushed_blocks && block_count == 0 && block_optional[done_blocks]
               && res_data[31:24] != block_window[done_blocks])
          skip_block("a later window sends records");
        if (done_blocks >= pushed_blocks) begin
          fail($sformatf("record %h with no window due", res_data));
        end else begin
          automatic int cell_index = int'(res_data[23:17]);
          automatic logic [63:0] expected;
          automatic bit last = (block_count == 127);
          if (block_count == 0) begin
            block_choice = pick_choice(done_blocks, res_data);
            if (list_valid) held_due++;
            list_jobs.push_back('{held: 1'b1, valid: list_valid, window: list_window,
                                  reader: block_window[done_blocks],
                                  generation: list_generation});
          end
          expected = records[block_base[done_blocks] + 128 * block_choice + cell_index];
          if (block_seen[cell_index])
            fail($sformatf("block %0d: second record of cell %0d: %h", done_blocks, cell_index,
                           res_data));
          else if (res_data !== expected)
            fail($sformatf("block %0d cell %0d: res_data expected %h (set %0d of %0d) got %h",
                           done_blocks, cell_index, expected, block_choice,
                           block_choices[done_blocks], res_data));
          if (res_last !== last)
            fail($sformatf("block %0d: res_last %b on record %0d", done_blocks, res_last,
                           block_count + 1));
          block_seen[cell_index] = 1'b1;
          if (last) begin
            $display("window %0d: 128 records, block %0d, set %0d of %0d", res_data[31:24],
                     done_blocks, block_choice, block_choices[done_blocks]);
            close_figure(done_blocks);
            publish_list(block_base[done_blocks] + 128 * block_choice, block_window[done_blocks]);
            if (block_choices[done_blocks] > 1) chosen_blocks[block_choice]++;
            done_blocks++;
            block_count = 0;
            block_seen = '0;
          end else begin
            block_count++;
          end
        end
      end
    end
  end

  // bursts of records
  // At a fixed bin count the four lanes finish a cell together and every cell takes the same
  // number of passes, so records come in bursts of four at a fixed spacing. A burst starts
  // with a record after 16 idle cycles.
  longint burst_latest = 0;
  longint burst_previous = 0;
  int burst_block = -1;
  int burst_count = 0;
  int result_idle = 16;

  always @(posedge clk) begin
    if (res_valid && rst_n) begin
      if (result_idle >= 16) begin
        burst_count = burst_block == done_blocks ? burst_count + 1 : 1;
        burst_block = done_blocks;
        burst_previous = burst_latest;
        burst_latest = cycle;
      end
      result_idle = 0;
    end else if (result_idle < 16) begin
      result_idle++;
    end
  end

  // AHB-Lite response checker
  // A held hresetn has no hclk edge in it, so the phase is dropped by counting its falls.
  typedef enum logic [2:0] {PHASE_IDLE, PHASE_WRITE, PHASE_READ, PHASE_ERROR1, PHASE_ERROR2} phase_t;
  phase_t ahb_phase = PHASE_IDLE;
  bit ahb_checks = 1'b0;
  int hresetn_falls_seen = 0;

  always @(posedge hclk) begin
    automatic phase_t phase = hresetn && hresetn_falls_seen == hresetn_falls ? ahb_phase
                              : PHASE_IDLE;
    hresetn_falls_seen <= hresetn_falls;
    if (!hresetn) ahb_checks <= 1'b1;
    if (ahb_checks || held_checks) begin
      case (phase)
        PHASE_ERROR1: begin
          if (hreadyout !== 1'b0 || hresp !== 1'b1)
            fail($sformatf("first ERROR cycle: hreadyout %b hresp %b", hreadyout, hresp));
        end
        PHASE_ERROR2: begin
          if (hreadyout !== 1'b1 || hresp !== 1'b1)
            fail($sformatf("second ERROR cycle: hreadyout %b hresp %b", hreadyout, hresp));
        end
        default: begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0)
            fail($sformatf("hreadyout %b hresp %b outside an ERROR response", hreadyout, hresp));
        end
      endcase
      if (phase != PHASE_READ && hrdata !== 32'd0)
        fail($sformatf("hrdata %h outside a read data phase", hrdata));
    end
    if (phase == PHASE_ERROR1)
      ahb_phase <= PHASE_ERROR2;
    else if (hresetn && hsel && htrans[1] && hready)
      ahb_phase <= (hsize != 3'd2 || haddr[1:0] != 2'd0) ? PHASE_ERROR1
                   : hwrite ? PHASE_WRITE : PHASE_READ;
    else
      ahb_phase <= PHASE_IDLE;
  end

  // AHB-Lite master
  // Inputs are driven and outputs read at the falling edge, half a cycle from the block's
  // sampling edge, so that no bench assignment races the registers that take it.
  realtime aligned_time = -1.0;

  // List reads go in the gaps between schedule transfers, so that the schedule keeps its
  // own timing and its access in the first cycle after hresetn.
  bit ahb_owned = 1'b0;
  int ahb_queued = 0;

  task automatic ahb_claim(input bit background);
    if (!background) ahb_queued++;
    while (ahb_owned || (background && ahb_queued != 0)) @(negedge hclk);
    if (!background) ahb_queued--;
    ahb_owned = 1'b1;
  endtask

  task automatic ahb_transfer(input logic write, input logic [11:0] address,
                              input logic [2:0] size, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error,
                              input bit background = 1'b0);
    ahb_claim(background);
    if ($realtime != aligned_time) @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = size;
    hwdata = 32'd0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = 12'd0;
    hsize = 3'd0;
    hwdata = write ? data : 32'd0;
    hready_hold = 1'b0;
    error = hresp;
    while (!hreadyout) @(negedge hclk);
    read_data = hrdata;
    ahb_owned = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_transfer(1'b1, address, 3'd2, data, unused, error);
    if (error) fail($sformatf("write of %h to %h: ERROR response", data, address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, address, 3'd2, 32'd0, data, error);
    if (error) fail($sformatf("read of %h: ERROR response", address));
  endtask

  task automatic ahb_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("hrdata of %h: expected %h (mask %h) got %h", address, expected, mask, data));
  endtask

  task automatic ahb_expect_error(input logic write, input logic [11:0] address,
                                  input logic [2:0] size);
    logic [31:0] data;
    logic error;
    ahb_transfer(write, address, size, 32'hFFFF_FFFF, data, error);
    if (!error) fail($sformatf("%s at %h size %0d: no ERROR response", write ? "write" : "read",
                               address, size));
  endtask

  // write and read of one register in consecutive address phases
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] data,
                                input logic [31:0] expected);
    ahb_claim(1'b0);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = address;
    hsize = 3'd2;
    @(negedge hclk);
    hwrite = 1'b0;
    hwdata = data;
    if (!hreadyout || hresp) fail("write of a write-read pair: no OKAY response");
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'd0;
    hsize = 3'd0;
    hwdata = 32'd0;
    if (hrdata !== expected)
      fail($sformatf("read after write of %h: expected %h got %h", address, expected, hrdata));
    ahb_owned = 1'b0;
  endtask

  // sum stream
  longint last_beat_cycle = 0;

  task automatic idle_sums();
    sum_valid = 1'b0;
    sum_epoch = 1'b0;
    sum_beat = 4'd0;
    sum_data = '0;
  endtask

  task automatic send_beat(input logic epoch, input logic [3:0] beat, input logic [127:0] data);
    sum_valid = 1'b1;
    sum_epoch = epoch;
    sum_beat = beat;
    sum_data = data;
    last_beat_cycle = cycle + 1;
    @(negedge clk);
    idle_sums();
  endtask

  task automatic send_ms(input logic [31:0] command);
    int base;
    int beats_kind;
    int gap;
    base = (int'(command[27:26]) * DATA_WORDS) + int'(command[25:19]) * 16;
    beats_kind = int'(command[18:15]);
    gap = int'(command[14:0]);
    if ($realtime != sums_aligned_time) @(negedge clk);
    case (beats_kind)
      2: begin
        for (int beat = 0; beat < 16; beat++) begin
          automatic int sent = beat == 5 ? 6 : beat == 6 ? 5 : beat;
          send_beat(sent == 0, 4'(sent), sums[base + sent]);
        end
      end
      3: begin
        for (int beat = 0; beat < 8; beat++) send_beat(beat == 0, 4'(beat), sums[base + beat]);
        send_beat(1'b0, 4'd7, ~sums[base + 7]);
        for (int beat = 8; beat < 16; beat++) send_beat(1'b0, 4'(beat), sums[base + beat]);
      end
      4: begin
        for (int beat = 0; beat < 16; beat++)
          if (beat != 9) send_beat(beat == 0, 4'(beat), sums[base + beat]);
      end
      5: begin
        for (int beat = 0; beat < 15; beat++) send_beat(beat == 0, 4'(beat), sums[base + beat]);
      end
      6: begin
        for (int beat = 0; beat < 9; beat++) send_beat(beat == 0, 4'(beat), sums[base + beat]);
        send_beat(1'b1, 4'd3, ~sums[base + 3]);
        for (int beat = 9; beat < 16; beat++) send_beat(1'b0, 4'(beat), sums[base + beat]);
      end
      7: begin
        for (int beat = 1; beat < 16; beat++) send_beat(1'b0, 4'(beat), sums[base + beat]);
      end
      8: send_beat(1'b0, 4'd15, sums[base + 15]);
      default: begin
        for (int beat = 0; beat < 16; beat++) begin
          send_beat(beat == 0, 4'(beat), sums[base + beat]);
          if (beats_kind == 1 && beat != 15) @(negedge clk);
        end
      end
    endcase
    repeat (gap) @(negedge clk);
  endtask

  // resets
  realtime sums_aligned_time = -1.0;

  task automatic stray_epoch();
    sum_valid = 1'b1;
    sum_epoch = 1'b1;
    sum_beat = 4'd0;
    sum_data = {8{16'h8181}};
  endtask

  // Epoch beats are driven while the core is in reset and until it leaves reset on the
  // fourth rising edge, because none of them may be taken or counted.
  task automatic pulse_reset(input int kind, input int length_ns, input bit hold);
    realtime release_time;
    #($urandom_range(0, 9) * 1.0 + $urandom_range(0, 9) * 0.1);
    if (kind[1]) ahb_claim(1'b0);
    if (kind[0]) rst_n = 1'b0;
    if (kind[1]) hresetn = 1'b0;
    release_time = $realtime + length_ns;
    while (kind[0] && $realtime + clk_period < release_time) begin
      @(negedge clk);
      stray_epoch();
    end
    if ($realtime < release_time) #(release_time - $realtime);
    if (kind[1]) begin
      @(negedge hclk);
      hresetn = 1'b1;
      hready_hold = hold;
      aligned_time = $realtime;
    end
    // in test mode the core leaves reset with the port, so the stray beats stop there
    if (kind[0] && test_mode) begin
      @(negedge clk);
      rst_n = 1'b1;
      idle_sums();
      sums_aligned_time = $realtime;
    end else if (kind[0]) begin
      @(negedge clk);
      rst_n = 1'b1;
      stray_epoch();
      repeat (3) @(negedge clk);
      @(negedge clk);
      idle_sums();
      sums_aligned_time = $realtime;
    end else begin
      idle_sums();
    end
    if (kind[1]) ahb_owned = 1'b0;
  endtask

  // resets with both clocks held (test mode)
  // From the clock stop to the fall every output keeps its value. From the fall to 10 ns
  // after it a reset domain's outputs may change, and from then until the clocks start
  // they hold their reset values. A domain that is not reset keeps its outputs throughout.
  typedef enum logic [1:0] {HELD_OFF, HELD_FROZEN, HELD_FALLING, HELD_CLEARED} held_phase_t;
  held_phase_t held_phase = HELD_OFF;
  bit held_core = 1'b0;
  bit held_ahb = 1'b0;
  bit power_up_held = 1'b0;
  logic [65:0] held_results = '0;
  logic [33:0] held_responses = '0;
  int held_resets = 0;

  task automatic check_held_ports(input string moment);
    logic [65:0] results;
    logic [33:0] responses;
    results = {res_valid, res_last, res_data};
    responses = {hreadyout, hresp, hrdata};
    if (held_core && held_phase == HELD_CLEARED) begin
      if (results !== 66'd0)
        fail($sformatf("held reset %0d, %s: res_valid %b res_last %b res_data %h during rst_n",
                       held_resets, moment, res_valid, res_last, res_data));
    end else if (!held_core || held_phase == HELD_FROZEN) begin
      if (results !== held_results)
        fail($sformatf("held reset %0d, %s: res_valid %b res_last %b res_data %h, held %b %b %h",
                       held_resets, moment, res_valid, res_last, res_data, held_results[65],
                       held_results[64], held_results[63:0]));
    end
    if (held_ahb && held_phase == HELD_CLEARED) begin
      if (responses !== {2'b10, 32'd0})
        fail($sformatf("held reset %0d, %s: hreadyout %b hresp %b hrdata %h during hresetn",
                       held_resets, moment, hreadyout, hresp, hrdata));
    end else if (!held_ahb || held_phase == HELD_FROZEN) begin
      if (responses !== held_responses)
        fail($sformatf("held reset %0d, %s: hreadyout %b hresp %b hrdata %h, held %b %b %h",
                       held_resets, moment, hreadyout, hresp, hrdata, held_responses[33],
                       held_responses[32], held_responses[31:0]));
    end
  endtask

  always @(res_valid or res_last or res_data or hreadyout or hresp or hrdata)
    if (held_phase != HELD_OFF) check_held_ports("as an output changed");

  // waits until the hold will leave the last rising edge `lead` cycles before the next burst
  task automatic wait_burst(input int lead);
    longint period;
    longint target;
    automatic longint deadline = cycle + 50000;
    while (!(burst_count >= 2 && burst_block == done_blocks && done_blocks < pushed_blocks)
           && cycle < deadline)
      @(negedge clk);
    if (cycle >= deadline) begin
      fail("no two bursts of records to place a hold by");
      return;
    end
    period = burst_latest - burst_previous;
    target = burst_latest + period - lead + 1;
    while (target < cycle) target += period;
    while (cycle < target) @(negedge clk);
    $display("held reset %0d: placed %0d cycles before a burst of records (spacing %0d)",
             held_resets + 1, lead, period);
  endtask

  task automatic held_reset(input logic [31:0] command, input logic [31:0] timing,
                            input logic [31:0] read_value);
    bit core;
    bit ahb;
    bit hclk_first;
    real phase;
    real length;
    realtime last_rise;
    realtime fall_time;
    real first_delay;
    string resets;
    string first;
    core = command[0];
    ahb = command[1];
    hclk_first = command[2];
    phase = real'(command[8:4]);
    length = real'(command[23:12]);
    if (!test_mode) begin
      fail("held reset in functional mode");
      return;
    end
    ahb_claim(1'b0);

    // hold
    if (!power_up_held) begin
      repeat (int'(timing[7:0])) @(negedge clk);
      repeat (int'(timing[15:8])) @(negedge hclk);
      if (timing[24]) wait_burst(int'(signed'(timing[23:16])));

      // a read of NORM is left in its data phase when hclk stops
      if (command[3]) begin
        @(negedge hclk);
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = 1'b0;
        haddr = REG_NORM;
        hsize = 3'd2;
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        haddr = 12'd0;
        hsize = 3'd0;
        if (hreadyout !== 1'b1 || hrdata !== read_value)
          fail($sformatf("read of NORM before a held reset: hreadyout %b hrdata %h, expected %h",
                         hreadyout, hrdata, read_value));
      end

      clk_hold = 1'b1;
      hclk_hold = 1'b1;
      wait (clk_stopped && hclk_stopped);
      held_results = {res_valid, res_last, res_data};
      held_responses = {hreadyout, hresp, hrdata};
      held_phase = HELD_FROZEN;
    end
    held_resets++;
    held_core = core;
    held_ahb = ahb;

    // pulse
    last_rise = clk_rise_time > hclk_rise_time ? clk_rise_time : hclk_rise_time;
    fall_time = last_rise + 10.0 + $urandom_range(0, 99) * 0.1;
    if (fall_time > $realtime) #(fall_time - $realtime);
    if (held_phase == HELD_FROZEN) check_held_ports("before the fall");
    held_phase = HELD_FALLING;
    if (core) rst_n = 1'b0;
    if (ahb) hresetn = 1'b0;
    #10.0;
    held_phase = HELD_CLEARED;
    check_held_ports("10 ns after the fall");
    if (core) drop_blocks();
    held_checks = 1'b1;
    #(length - 10.0);
    check_held_ports("as the reset rises");
    if (core) rst_n = 1'b1;
    if (ahb) hresetn = 1'b1;
    #(40.0 + $urandom_range(0, 99) * 0.1);
    check_held_ports("as the clocks start");
    held_phase = HELD_OFF;
    power_up_held = 1'b0;

    // start, with the next command's first transfer on each port taken by the first edge
    first_delay = hclk_first ? hclk_period / 2.0 : clk_period / 2.0;
    clk_start_delay = hclk_first ? first_delay + phase : first_delay;
    hclk_start_delay = hclk_first ? first_delay : first_delay + phase;
    if (list_settle_time < $realtime + first_delay + phase + 4.0 * clk_period + list_bound())
      list_settle_time = $realtime + first_delay + phase + 4.0 * clk_period + list_bound();
    resets = core && ahb ? "rst_n and hresetn" : core ? "rst_n" : "hresetn";
    first = hclk_first ? "hclk" : "clk";
    $display("held reset %0d: %s for %0.0f ns after cycle %0d, %s first, the other %0.0f ns later",
             held_resets, resets, length, cycle - 1, first, phase);
    idle_sums();
    sums_aligned_time = $realtime;
    aligned_time = $realtime;
    clk_hold = 1'b0;
    hclk_hold = 1'b0;
    ahb_owned = 1'b0;
  endtask

  // schedule player
  bit figure_armed = 1'b0;
  int figure_bin_count = 0;

  task automatic play();
    int pointer;
    logic [31:0] command;
    pointer = 0;
    forever begin
      command = schedule[pointer];
      pointer++;
      case (command[31:28])
        OP_END: return;
        OP_MS: send_ms(command);
        OP_WAIT: repeat (int'(command[27:0]) + 1) @(negedge clk);
        OP_WRITE: begin
          ahb_write(command[11:0], schedule[pointer]);
          pointer++;
        end
        OP_READ: begin
          ahb_check(command[11:0], schedule[pointer], schedule[pointer + 1]);
          pointer += 2;
        end
        OP_DRAIN: begin
          automatic longint deadline = cycle + longint'(command[27:0]);
          while (done_blocks < pushed_blocks && cycle < deadline) @(negedge clk);
          while (done_blocks < pushed_blocks && block_count == 0 && block_optional[done_blocks])
            skip_block("no records by the drain's time-out");
          if (done_blocks < pushed_blocks)
            fail($sformatf("records of window block %0d not complete after %0d cycles (%0d of 128)",
                           done_blocks, command[27:0], block_count));
          done_blocks = pushed_blocks;
          repeat (200) @(negedge clk);
        end
        OP_FIGURE: begin
          figure_armed = 1'b1;
          figure_bin_count = int'(command[5:0]);
        end
        OP_EXPECT: begin
          if (figure_armed && pushed_blocks < BLOCK_LIMIT) begin
            figure_start[pushed_blocks] = last_beat_cycle;
            figure_bins[pushed_blocks] = figure_bin_count;
            figure_armed = 1'b0;
          end
          push_block(command);
        end
        OP_RESET: pulse_reset(int'(command[1:0]), int'(command[23:8]), command[2]);
        OP_TEST_MODE: begin
          @(negedge clk);
          test_mode = command[0];
        end
        OP_HELD: begin
          held_reset(command, schedule[pointer], schedule[pointer + 1]);
          pointer += 2;
        end
        default: begin
          fail($sformatf("schedule word %0d: unknown command %h", pointer - 1, command));
          return;
        end
      endcase
    end
  endtask

  // published list checker
  logic [31:0] list_words [0:16];

  task automatic list_compare(input string name, input string register,
                              input logic [31:0] expected, input logic [31:0] data);
    if (data !== expected)
      fail($sformatf("LIST %s: %s expected %h got %h", name, register, expected, data));
  endtask

  task automatic check_list(input list_job_t job);
    string name;
    int resets;
    int errors_before;
    logic error;
    logic [31:0] status;

    if (!job.held) name = $sformatf("window %0d", job.window);
    else if (job.valid) name = $sformatf("window %0d during window %0d", job.window, job.reader);
    else name = $sformatf("empty during window %0d", job.reader);

    while (job.generation == list_generation
           && (!rst_n || !hresetn || $realtime < list_settle_time))
      @(negedge hclk);
    resets = reset_count;
    status = list_valid ? {19'd0, 1'b1, 4'd0, list_window} : 32'd0;

    for (int word = 0; word < 17 && job.generation == list_generation; word++) begin
      automatic logic [11:0] address = word == 16 ? REG_STATUS : 12'(REG_TOP_POWER + 4 * word);
      ahb_transfer(1'b0, address, 3'd2, 32'd0, list_words[word], error, 1'b1);
      if (error) fail($sformatf("LIST %s: read of %h: ERROR response", name, address));
    end

    if (job.generation != list_generation || resets != reset_count) begin
      string cause;
      cause = "a reset";
      if (resets == reset_count && list_valid) cause = "the next 128th record";
      $display("LIST %s not checked (%s came first)", name, cause);
      return;
    end

    errors_before = errors;
    list_compare(name, "STATUS list fields", status, list_words[16] & STATUS_LIST);
    for (int rank = 0; rank < 8; rank++) begin
      list_compare(name, $sformatf("TOP_POWER[%0d]", rank), list_expected[rank][63:32],
                   list_words[rank]);
      list_compare(name, $sformatf("TOP_INFO[%0d]", rank), list_expected[rank][31:0],
                   list_words[rank + 8]);
    end

    if (!job.held) lists_checked++;
    else if (job.valid) held_checked++;
    if (errors != errors_before) $display("LIST %s wrong", name);
    else if (!job.held) $display("LIST window %0d checked", job.window);
    else if (job.valid) $display("LIST window %0d unchanged during window %0d", job.window,
                                 job.reader);
    else $display("LIST empty during window %0d checked", job.reader);
  endtask

  initial begin
    forever begin
      @(negedge hclk);
      if (list_jobs.size() != 0) begin
        list_busy = 1'b1;
        check_list(list_jobs.pop_front());
        list_busy = 1'b0;
      end
    end
  end

  task automatic finish_lists();
    int waited;
    waited = 0;
    while ((list_busy || list_jobs.size() != 0) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (list_busy || list_jobs.size() != 0) fail("list reads still running at the end");
    if (lists_due != 0 && lists_checked == 0)
      fail($sformatf("none of %0d published lists checked", lists_due));
    if (held_due == 0)
      $display("LIST held list not checked, %s",
               "no searched window follows another without a core reset between them");
    else if (held_checked == 0)
      fail($sformatf("none of %0d held lists checked", held_due));
  endtask

  // register checks beyond the schedule
  task automatic register_checks();
    logic [31:0] data;

    ahb_check(REG_ID, 32'h4253_4501);
    ahb_write(REG_ID, 32'h0);
    ahb_check(REG_ID, 32'h4253_4501);

    ahb_write(REG_NORM, 32'h0000_1B14);
    ahb_expect_error(1'b1, REG_NORM, 3'd1);
    ahb_expect_error(1'b1, REG_NORM, 3'd0);
    ahb_expect_error(1'b1, REG_NORM + 12'd1, 3'd2);
    ahb_expect_error(1'b1, REG_NORM + 12'd2, 3'd2);
    ahb_expect_error(1'b1, REG_NORM, 3'd3);
    ahb_check(REG_NORM, 32'h0000_1B14);
    ahb_expect_error(1'b0, REG_ID, 3'd0);
    ahb_expect_error(1'b0, REG_ID + 12'd3, 3'd2);
    ahb_expect_error(1'b0, REG_STATUS, 3'd1);

    for (int address = 12'h020; address < 12'h040; address += 4) begin
      ahb_write(12'(address), 32'hFFFF_FFFF);
      ahb_check(12'(address), 32'd0);
    end
    ahb_check(12'h080, 32'd0);
    ahb_check(12'h7FC, 32'd0);
    ahb_check(12'hFFC, 32'd0);

    ahb_read(REG_TOP_POWER, data);
    ahb_write(REG_TOP_POWER, ~data);
    ahb_check(REG_TOP_POWER, data);
    ahb_read(REG_TOP_INFO + 12'd28, data);
    ahb_write(REG_TOP_INFO + 12'd28, ~data);
    ahb_check(REG_TOP_INFO + 12'd28, data);

    ahb_write_read(REG_NORM, 32'hFFFF_FFFF, 32'h0000_1F1F);
    ahb_write_read(REG_WINDOW, 32'hFFFF_FF85, 32'h0000_0005);
    ahb_write_read(REG_BIN_COUNT, 32'hFFFF_FFC3, 32'h0000_0003);
    ahb_write_read(REG_CTRL, 32'h0000_0002, 32'h0000_0000);
    ahb_write_read(REG_CTRL, 32'hFFFF_FFFD, 32'h0000_0001);
  endtask

  // sequence
  initial begin
    hready_hold = 1'b0;
    sum_valid = 1'b0;
    sum_epoch = 1'b0;
    sum_beat = 4'd0;
    sum_data = '0;
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd0;
    hwdata = 32'd0;
    scan_en = 1'b0;
    scan_in = 20'd0;

    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "normal";
    load_cases();

    // A schedule that opens with a held reset starts in test mode with both clocks held,
    // and that reset is the first. The clocks see the hold before their first edge.
    power_up_held = schedule[0][31:28] == OP_HELD;
    clk_hold = power_up_held;
    hclk_hold = power_up_held;
    rst_n = power_up_held;
    hresetn = power_up_held;
    test_mode = power_up_held;
    $display("test %s, clk %0.3f ns, hclk %0.3f ns", test_name, clk_period, hclk_period);

    if (!power_up_held) begin
      #200;
      @(negedge hclk);
      hresetn = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      repeat (8) @(negedge clk);
    end

    play();
    if (test_name == "overrun") register_checks();

    repeat (20) @(negedge clk);
    finish_lists();
    if (pushed_blocks != done_blocks) fail("records still due at the end");
    if (skipped_blocks + chosen_blocks[0] + chosen_blocks[1] != 0)
      $display("optional windows: %0d not searched, %0d with the old set, %0d with the new set",
               skipped_blocks, chosen_blocks[0], chosen_blocks[1]);
    if (test_name == "workload") $display("FIGURE cycles_per_cell_bin %0d", figure_worst);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish(0);
  end

  // watchdog
  initial begin
    #10ms;
    $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
    $finish(0);
  end

endmodule
