module bse_ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  output logic         reg_enable,
  output logic [9:0]   reg_norm,
  output logic [6:0]   reg_window,
  output logic [5:0]   reg_bin_count,
  output logic [15:0]  reg_bin_start,
  output logic [15:0]  reg_bin_step,

  input  logic         status_enabled,
  input  logic         status_list_valid,
  input  logic [7:0]   status_last_window,
  input  logic         overrun_seen,
  input  logic         incomplete_seen,
  input  logic         beat_error_seen,
  input  logic         core_reset_seen,
  input  logic [255:0] top_power,
  input  logic [167:0] top_info
);

  localparam logic [9:0] ID_INDEX = 10'h000;
  localparam logic [9:0] CTRL_INDEX = 10'h001;
  localparam logic [9:0] STATUS_INDEX = 10'h002;
  localparam logic [9:0] NORM_INDEX = 10'h003;
  localparam logic [9:0] BIN_COUNT_INDEX = 10'h004;
  localparam logic [9:0] BIN_START_INDEX = 10'h005;
  localparam logic [9:0] BIN_STEP_INDEX = 10'h006;
  localparam logic [9:0] WINDOW_INDEX = 10'h007;
  localparam logic [31:0] ID_VALUE = 32'h4253_4501;

  // address phase
  logic transfer;
  logic transfer_bad;

  assign transfer = hsel & htrans[1] & hready;
  assign transfer_bad = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

  logic       data_phase;
  logic       data_write;
  logic [9:0] data_index;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_index <= 10'd0;
    end else begin
      data_phase <= transfer & ~transfer_bad;
      if (transfer) begin
        data_write <= hwrite;
        data_index <= haddr[11:2];
      end
    end
  end

  // two-cycle error response
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else if (transfer & transfer_bad) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
    end else if (!hreadyout) begin
      hreadyout <= 1'b1;
      hresp <= 1'b1;
    end else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
  end

  // register writes
  logic write_ctrl;
  logic write_status;
  logic write_norm;
  logic write_bin_count;
  logic write_bin_start;
  logic write_bin_step;
  logic write_window;

  assign write_ctrl = data_phase & data_write & (data_index == CTRL_INDEX);
  assign write_status = data_phase & data_write & (data_index == STATUS_INDEX);
  assign write_norm = data_phase & data_write & (data_index == NORM_INDEX);
  assign write_bin_count = data_phase & data_write & (data_index == BIN_COUNT_INDEX);
  assign write_bin_start = data_phase & data_write & (data_index == BIN_START_INDEX);
  assign write_bin_step = data_phase & data_write & (data_index == BIN_STEP_INDEX);
  assign write_window = data_phase & data_write & (data_index == WINDOW_INDEX);

  logic [5:0]  bin_count;
  logic [15:0] bin_start;
  logic [15:0] bin_step;

  // writable registers and the committed set change only in the data phase of a write. the
  // gate is open in reset too, so that a reset that is low from the start of a two-state
  // simulation still sets the non-zero reset values.
  logic register_load;
  logic register_clk;

  assign register_load = (data_phase & data_write) | ~hresetn;

  bse_clock_gate u_register_gate (
    .clk         (hclk),
    .enable      (register_load),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk or negedge hresetn) begin
    if (!hresetn) begin
      reg_enable <= 1'b0;
      reg_norm <= 10'h014;
      reg_window <= 7'd0;
      bin_count <= 6'd32;
      bin_start <= 16'd0;
      bin_step <= 16'd0;
    end else begin
      if (write_ctrl) begin
        reg_enable <= hwdata[0];
      end
      if (write_norm) begin
        reg_norm <= {hwdata[12:8], hwdata[4:0]};
      end
      if (write_window) begin
        reg_window <= hwdata[6:0];
      end
      if (write_bin_count) begin
        bin_count <= hwdata[5:0];
      end
      if (write_bin_start) begin
        bin_start <= hwdata[15:0];
      end
      if (write_bin_step) begin
        bin_step <= hwdata[15:0];
      end
    end
  end

  // committed bin set
  always_ff @(posedge register_clk or negedge hresetn) begin
    if (!hresetn) begin
      reg_bin_count <= 6'd32;
      reg_bin_start <= 16'd0;
      reg_bin_step <= 16'd0;
    end else if (write_ctrl & hwdata[1]) begin
      reg_bin_count <= bin_count;
      reg_bin_start <= bin_start;
      reg_bin_step <= bin_step;
    end
  end

  // sticky status bits
  logic overrun_flag;
  logic incomplete_flag;
  logic beat_error_flag;
  logic core_reset_flag;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      overrun_flag <= 1'b0;
      incomplete_flag <= 1'b0;
      beat_error_flag <= 1'b0;
      core_reset_flag <= 1'b0;
    end else begin
      overrun_flag <= (overrun_flag & ~(write_status & hwdata[8])) | overrun_seen;
      incomplete_flag <= (incomplete_flag & ~(write_status & hwdata[9])) | incomplete_seen;
      beat_error_flag <= (beat_error_flag & ~(write_status & hwdata[10])) | beat_error_seen;
      core_reset_flag <= (core_reset_flag & ~(write_status & hwdata[11])) | core_reset_seen;
    end
  end

  // read data
  logic [31:0] status_value;
  logic [31:0] norm_value;
  logic [7:0]  last_window;
  logic [31:0] list_value;
  logic [31:0] register_value;
  logic [31:0] read_value;

  // the list and LAST_WINDOW read 0 while LIST_VALID is clear, whatever their registers hold
  assign last_window = status_list_valid ? status_last_window : 8'd0;
  assign status_value = {18'd0, status_enabled, status_list_valid, core_reset_flag, beat_error_flag, incomplete_flag, overrun_flag, last_window};
  assign norm_value = {19'd0, reg_norm[9:5], 3'd0, reg_norm[4:0]};

  always_comb begin
    case (data_index)
      ID_INDEX:        register_value = ID_VALUE;
      CTRL_INDEX:      register_value = {31'd0, reg_enable};
      STATUS_INDEX:    register_value = status_value;
      NORM_INDEX:      register_value = norm_value;
      BIN_COUNT_INDEX: register_value = {26'd0, bin_count};
      BIN_START_INDEX: register_value = {16'd0, bin_start};
      BIN_STEP_INDEX:  register_value = {16'd0, bin_step};
      WINDOW_INDEX:    register_value = {25'd0, reg_window};
      default:         register_value = 32'd0;
    endcase
  end

  // TOP_POWER and TOP_INFO at word indices 0x10 to 0x1f
  always_comb begin
    if (!status_list_valid) begin
      list_value = 32'd0;
    end else if (data_index[3]) begin
      list_value = {status_last_window, top_info[21*data_index[2:0] +: 21], 3'b000};
    end else begin
      list_value = top_power[32*data_index[2:0] +: 32];
    end
  end

  assign read_value = (data_index[9:4] == 6'd1) ? list_value : register_value;

  assign hrdata = (data_phase & ~data_write) ? read_value : 32'd0;

endmodule
