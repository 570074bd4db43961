module rf_top (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         clk_spi,
  input  logic         spi_rst_n,
  input  logic         spi_cs_n,
  input  logic         spi_mosi,
  output logic         spi_miso,
  output logic         ctrl_datapath_reset,
  output logic         ctrl_adc_reset,
  output logic         ctrl_update_enable,
  output logic         ctrl_carrier_enable,
  output logic         ctrl_timing_enable,
  output logic [12:0]  scr_code,
  output logic [16:0]  scr_phase,
  output logic         scr_write,
  output logic         slip_write,
  output logic [7:0]   slip_value,
  output logic         nco_write,
  output logic [23:0]  nco_write_value,
  output logic [4:0]   carrier_kp_shift,
  output logic [4:0]   carrier_ki_shift,
  output logic [5:0]   timing_cursor,
  output logic [4:0]   timing_shift,
  output logic [3:0]   update_mu_shift,
  output logic [3:0]   update_avg_shift,
  output logic [3:0]   update_interval,
  output logic [15:0]  pilot_target,
  output logic [3:0]   sym_shift,
  output logic [15:0]  code_enable,
  output logic [47:0]  code_log2_sf,
  output logic [127:0] code_index,
  output logic         bist_start,
  output logic         tap_request,
  output logic         tap_write,
  output logic [1:0]   tap_bank,
  output logic [4:0]   tap_index,
  output logic [63:0]  tap_write_data,
  input  logic         tap_done,
  input  logic [63:0]  tap_read_data,
  input  logic         code_ready,
  input  logic         update_busy,
  input  logic         update_late,
  input  logic         fifo_overflow,
  input  logic         slip_pending,
  input  logic         eq_overrun,
  input  logic         symbol_overflow,
  input  logic         bist_busy,
  input  logic [8:0]   bist_done,
  input  logic [8:0]   bist_fail,
  input  logic         datapath_running,
  input  logic [23:0]  nco_frequency,
  input  logic [15:0]  perf_chips,
  input  logic [31:0]  perf_busy,
  input  logic [15:0]  block_count,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0]  pilot_i,
  input  logic [23:0]  pilot_q
  // verilator lint_on UNUSEDSIGNAL
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CTRL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_SCR_CODE = 7'h03;
  localparam logic [6:0] ADDRESS_SCR_PHASE_LO = 7'h04;
  localparam logic [6:0] ADDRESS_SCR_PHASE_HI = 7'h05;
  localparam logic [6:0] ADDRESS_CHIP_SLIP = 7'h06;
  localparam logic [6:0] ADDRESS_NCO_FREQ_LO = 7'h07;
  localparam logic [6:0] ADDRESS_NCO_FREQ_HI = 7'h08;
  localparam logic [6:0] ADDRESS_CARRIER_GAIN = 7'h09;
  localparam logic [6:0] ADDRESS_TIMING_CTRL = 7'h0a;
  localparam logic [6:0] ADDRESS_UPDATE_CTRL = 7'h0b;
  localparam logic [6:0] ADDRESS_PILOT_TARGET = 7'h0c;
  localparam logic [6:0] ADDRESS_SYM_SHIFT = 7'h0d;
  localparam logic [6:0] ADDRESS_TAP_COEF_I = 7'h0e;
  localparam logic [6:0] ADDRESS_TAP_COEF_Q = 7'h0f;
  localparam logic [6:0] ADDRESS_TAP_GRAD_I = 7'h10;
  localparam logic [6:0] ADDRESS_TAP_GRAD_Q = 7'h11;
  localparam logic [6:0] ADDRESS_TAP_CMD = 7'h12;
  localparam logic [6:0] ADDRESS_BIST_CTRL = 7'h13;
  localparam logic [6:0] ADDRESS_BIST_DONE = 7'h14;
  localparam logic [6:0] ADDRESS_BIST_FAIL = 7'h15;
  localparam logic [6:0] ADDRESS_PERF_CHIPS = 7'h16;
  localparam logic [6:0] ADDRESS_PERF_BUSY_LO = 7'h17;
  localparam logic [6:0] ADDRESS_PERF_BUSY_HI = 7'h18;
  localparam logic [6:0] ADDRESS_BLOCK_COUNT = 7'h19;
  localparam logic [6:0] ADDRESS_PILOT_I = 7'h1a;
  localparam logic [6:0] ADDRESS_PILOT_Q = 7'h1b;

  localparam logic [15:0] CHIP_ID = 16'h4844;

  logic        write_request;
  logic [6:0]  write_address;
  logic [15:0] write_data;
  logic        read_request;
  logic [6:0]  read_address;
  logic        read_acknowledge;
  logic [15:0] read_word;

  logic        write_request_sync;
  logic        read_request_sync;
  logic        write_seen;
  logic        write_trigger;
  logic        write_strobe;
  logic [6:0]  write_address_core;
  logic [15:0] write_data_core;
  logic        read_seen;
  logic        read_trigger;
  logic        read_stage;
  logic        read_done;
  logic [6:0]  read_address_core;
  logic [15:0] read_value;
  logic        access_clk;
  logic        config_clk;

  logic        write_ctrl;
  logic        write_status;
  logic        write_scr_code;
  logic        write_scr_phase_lo;
  logic        write_scr_phase_hi;
  logic        write_chip_slip;
  logic        write_nco_freq_lo;
  logic        write_nco_freq_hi;
  logic        write_carrier_gain;
  logic        write_timing_ctrl;
  logic        write_update_ctrl;
  logic        write_pilot_target;
  logic        write_sym_shift;
  logic        write_tap_coef_i;
  logic        write_tap_coef_q;
  logic        write_tap_grad_i;
  logic        write_tap_grad_q;
  logic        write_tap_cmd;
  logic        write_bist_ctrl;
  logic        write_code_entry;

  logic [15:0] scr_phase_low;
  logic        scr_phase_high;
  logic [15:0] nco_frequency_low;
  logic [7:0]  nco_frequency_high;
  logic [15:0] tap_coef_i;
  logic [15:0] tap_coef_q;
  logic [15:0] tap_grad_i;
  logic [15:0] tap_grad_q;
  logic        tap_pending;
  logic        tap_conflict;
  logic        tap_issue;
  logic        tap_reject;
  logic        tap_read_return;
  logic        status_symbol_overflow;
  logic        status_fifo_overflow;
  logic        status_tap_reject;
  logic        status_eq_overrun;
  logic        status_update_late;
  logic [15:0] status_word;
  logic [15:0] perf_busy_high;
  logic [15:0] code_entry_word [16];

  spi_slave u_spi (
    .clk_spi          (clk_spi),
    .spi_rst_n        (spi_rst_n),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .write_request    (write_request),
    .write_address    (write_address),
    .write_data       (write_data),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_acknowledge (read_acknowledge),
    .read_data        (read_word)
  );

  // spi requests into the core
  crt_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in ({write_request, read_request}),
    .sync_out ({write_request_sync, read_request_sync})
  );

  assign write_trigger = write_request_sync != write_seen;
  assign read_trigger = read_request_sync != read_seen;

  // request toggles
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_seen <= 1'b0;
      write_strobe <= 1'b0;
      read_seen <= 1'b0;
      read_stage <= 1'b0;
      read_done <= 1'b0;
    end else begin
      write_seen <= write_request_sync;
      write_strobe <= write_trigger;
      read_seen <= read_request_sync;
      read_stage <= read_trigger;
      read_done <= read_stage;
    end
  end

  // request address, data and read word
  crt_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (write_trigger | read_trigger | read_stage | read_done | ~datapath_running),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  // the held address and data settled before the synchronized toggle changed, so they are taken without a second synchronizer
  always_ff @(posedge access_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_address_core <= '0;
      write_data_core <= '0;
      read_address_core <= '0;
      read_word <= '0;
      read_acknowledge <= 1'b0;
    end else begin
      if (write_trigger) begin
        write_address_core <= write_address;
        write_data_core <= write_data;
      end
      if (read_trigger) begin
        read_address_core <= read_address;
      end
      if (read_stage) begin
        read_word <= read_value;
      end
      if (read_done) begin
        read_acknowledge <= read_seen;
      end
    end
  end

  // write decode
  assign write_ctrl = write_strobe && write_address_core == ADDRESS_CTRL;
  assign write_status = write_strobe && write_address_core == ADDRESS_STATUS;
  assign write_scr_code = write_strobe && write_address_core == ADDRESS_SCR_CODE;
  assign write_scr_phase_lo = write_strobe && write_address_core == ADDRESS_SCR_PHASE_LO;
  assign write_scr_phase_hi = write_strobe && write_address_core == ADDRESS_SCR_PHASE_HI;
  assign write_chip_slip = write_strobe && write_address_core == ADDRESS_CHIP_SLIP;
  assign write_nco_freq_lo = write_strobe && write_address_core == ADDRESS_NCO_FREQ_LO;
  assign write_nco_freq_hi = write_strobe && write_address_core == ADDRESS_NCO_FREQ_HI;
  assign write_carrier_gain = write_strobe && write_address_core == ADDRESS_CARRIER_GAIN;
  assign write_timing_ctrl = write_strobe && write_address_core == ADDRESS_TIMING_CTRL;
  assign write_update_ctrl = write_strobe && write_address_core == ADDRESS_UPDATE_CTRL;
  assign write_pilot_target = write_strobe && write_address_core == ADDRESS_PILOT_TARGET;
  assign write_sym_shift = write_strobe && write_address_core == ADDRESS_SYM_SHIFT;
  assign write_tap_coef_i = write_strobe && write_address_core == ADDRESS_TAP_COEF_I;
  assign write_tap_coef_q = write_strobe && write_address_core == ADDRESS_TAP_COEF_Q;
  assign write_tap_grad_i = write_strobe && write_address_core == ADDRESS_TAP_GRAD_I;
  assign write_tap_grad_q = write_strobe && write_address_core == ADDRESS_TAP_GRAD_Q;
  assign write_tap_cmd = write_strobe && write_address_core == ADDRESS_TAP_CMD;
  assign write_bist_ctrl = write_strobe && write_address_core == ADDRESS_BIST_CTRL;
  assign write_code_entry = write_strobe && write_address_core[6:4] == 3'b010;

  // register writes and tap commands
  // The gate also opens while the datapath is in reset. A reset held from power-up has no edge in a
  // two-state simulation, so the registers whose reset value is not zero would otherwise keep zero.
  crt_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (write_strobe | tap_pending | ~datapath_running),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // control registers
  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl_datapath_reset <= 1'b1;
      ctrl_adc_reset <= 1'b1;
      ctrl_update_enable <= 1'b0;
      ctrl_carrier_enable <= 1'b0;
      ctrl_timing_enable <= 1'b0;
      scr_code <= '0;
      scr_phase_low <= '0;
      scr_phase_high <= 1'b0;
      slip_value <= '0;
      nco_frequency_low <= '0;
      nco_frequency_high <= '0;
      carrier_kp_shift <= 5'd0;
      carrier_ki_shift <= 5'd13;
      timing_cursor <= 6'd16;
      timing_shift <= 5'd6;
      update_mu_shift <= 4'd0;
      update_avg_shift <= 4'd1;
      update_interval <= 4'd0;
      pilot_target <= 16'h03e8;
      sym_shift <= 4'd3;
    end else begin
      if (write_ctrl) begin
        ctrl_datapath_reset <= write_data_core[0];
        ctrl_adc_reset <= write_data_core[1];
        ctrl_update_enable <= write_data_core[2];
        ctrl_carrier_enable <= write_data_core[3];
        ctrl_timing_enable <= write_data_core[4];
      end
      if (write_scr_code) begin
        scr_code <= write_data_core[12:0];
      end
      if (write_scr_phase_lo) begin
        scr_phase_low <= write_data_core;
      end
      if (write_scr_phase_hi) begin
        scr_phase_high <= write_data_core[0];
      end
      if (write_chip_slip) begin
        slip_value <= write_data_core[7:0];
      end
      if (write_nco_freq_lo) begin
        nco_frequency_low <= write_data_core;
      end
      if (write_nco_freq_hi) begin
        nco_frequency_high <= write_data_core[7:0];
      end
      if (write_carrier_gain) begin
        carrier_kp_shift <= write_data_core[4:0];
        carrier_ki_shift <= write_data_core[12:8];
      end
      if (write_timing_ctrl) begin
        timing_cursor <= write_data_core[5:0];
        timing_shift <= write_data_core[12:8];
      end
      if (write_update_ctrl) begin
        update_mu_shift <= write_data_core[3:0];
        update_avg_shift <= write_data_core[7:4];
        update_interval <= write_data_core[11:8];
      end
      if (write_pilot_target) begin
        pilot_target <= write_data_core;
      end
      if (write_sym_shift) begin
        sym_shift <= write_data_core[3:0];
      end
    end
  end

  assign scr_phase = {scr_phase_high, scr_phase_low};
  assign nco_write_value = {nco_frequency_high, nco_frequency_low};

  // side effect pulses, in the cycle the new value is out
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scr_write <= 1'b0;
      slip_write <= 1'b0;
      nco_write <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      scr_write <= write_scr_code || write_scr_phase_lo || write_scr_phase_hi;
      slip_write <= write_chip_slip;
      nco_write <= write_nco_freq_hi;
      bist_start <= write_bist_ctrl && write_data_core[0] && !bist_busy;
    end
  end

  // code table
  for (genvar entry = 0; entry < 16; entry++) begin : gen_code_entry
    logic       entry_write;
    logic       entry_enable;
    logic [2:0] entry_log2_sf;
    logic [7:0] entry_index;

    assign entry_write = write_code_entry && write_address_core[3:0] == entry;

    always_ff @(posedge config_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry_enable <= 1'b0;
        entry_log2_sf <= '0;
        entry_index <= '0;
      end else if (entry_write) begin
        entry_enable <= write_data_core[15];
        entry_log2_sf <= write_data_core[10:8];
        entry_index <= write_data_core[7:0];
      end
    end

    assign code_enable[entry] = entry_enable;
    assign code_log2_sf[3 * entry +: 3] = entry_log2_sf;
    assign code_index[8 * entry +: 8] = entry_index;
    assign code_entry_word[entry] = {entry_enable, 4'b0, entry_log2_sf, entry_index};
  end

  // tap access port
  // any access during the bist could raise A_MEN while A_BIST_EN switches
  assign tap_conflict = tap_pending || bist_busy || (write_data_core[15] && (ctrl_update_enable || update_busy));
  assign tap_issue = write_tap_cmd && !tap_conflict;
  assign tap_reject = write_tap_cmd && tap_conflict;
  assign tap_read_return = tap_pending && tap_done && !tap_write;

  // the request is a single cycle, and the command stays pending until tap_done
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tap_request <= 1'b0;
    end else begin
      tap_request <= tap_issue;
    end
  end

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tap_pending <= 1'b0;
      tap_write <= 1'b0;
      tap_bank <= '0;
      tap_index <= '0;
    end else begin
      if (tap_issue) begin
        tap_pending <= 1'b1;
        tap_write <= write_data_core[15];
        tap_bank <= write_data_core[7:6];
        tap_index <= write_data_core[4:0];
      end else if (tap_done) begin
        tap_pending <= 1'b0;
      end
    end
  end

  // a returning tap read overrides a staging write in the same cycle, since the command was issued first
  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tap_coef_i <= '0;
      tap_coef_q <= '0;
      tap_grad_i <= '0;
      tap_grad_q <= '0;
    end else begin
      if (tap_read_return) begin
        tap_coef_i <= tap_read_data[63:48];
        tap_coef_q <= tap_read_data[47:32];
        tap_grad_i <= tap_read_data[31:16];
        tap_grad_q <= tap_read_data[15:0];
      end else begin
        if (write_tap_coef_i) begin
          tap_coef_i <= write_data_core;
        end
        if (write_tap_coef_q) begin
          tap_coef_q <= write_data_core;
        end
        if (write_tap_grad_i) begin
          tap_grad_i <= write_data_core;
        end
        if (write_tap_grad_q) begin
          tap_grad_q <= write_data_core;
        end
      end
    end
  end

  assign tap_write_data = {tap_coef_i, tap_coef_q, tap_grad_i, tap_grad_q};

  // sticky status, an event in the cycle of a clearing write keeps its bit set
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_symbol_overflow <= 1'b0;
      status_fifo_overflow <= 1'b0;
      status_tap_reject <= 1'b0;
      status_eq_overrun <= 1'b0;
      status_update_late <= 1'b0;
    end else begin
      status_symbol_overflow <= symbol_overflow || (status_symbol_overflow && !(write_status && write_data_core[2]));
      status_fifo_overflow <= fifo_overflow || (status_fifo_overflow && !(write_status && write_data_core[3]));
      status_tap_reject <= tap_reject || (status_tap_reject && !(write_status && write_data_core[4]));
      status_eq_overrun <= eq_overrun || (status_eq_overrun && !(write_status && write_data_core[7]));
      status_update_late <= update_late || (status_update_late && !(write_status && write_data_core[8]));
    end
  end

  assign status_word = {
    6'b0,
    datapath_running,
    status_update_late,
    status_eq_overrun,
    bist_busy,
    slip_pending,
    status_tap_reject,
    status_fifo_overflow,
    status_symbol_overflow,
    update_busy,
    code_ready
  };

  // upper half of the lane 0 busy count, taken with the lower half
  always_ff @(posedge access_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      perf_busy_high <= '0;
    end else begin
      if (read_stage && read_address_core == ADDRESS_PERF_BUSY_LO) begin
        perf_busy_high <= perf_busy[31:16];
      end else if (!datapath_running) begin
        perf_busy_high <= '0;
      end
    end
  end

  // read mux
  always_comb begin
    read_value = '0;
    if (read_address_core[6:4] == 3'b010) begin
      read_value = code_entry_word[read_address_core[3:0]];
    end else begin
      case (read_address_core)
        ADDRESS_ID: read_value = CHIP_ID;
        ADDRESS_CTRL: read_value = {11'b0, ctrl_timing_enable, ctrl_carrier_enable, ctrl_update_enable, ctrl_adc_reset, ctrl_datapath_reset};
        ADDRESS_STATUS: read_value = status_word;
        ADDRESS_SCR_CODE: read_value = {3'b0, scr_code};
        ADDRESS_SCR_PHASE_LO: read_value = scr_phase_low;
        ADDRESS_SCR_PHASE_HI: read_value = {15'b0, scr_phase_high};
        ADDRESS_NCO_FREQ_LO: read_value = nco_frequency[15:0];
        ADDRESS_NCO_FREQ_HI: read_value = {8'b0, nco_frequency[23:16]};
        ADDRESS_CARRIER_GAIN: read_value = {3'b0, carrier_ki_shift, 3'b0, carrier_kp_shift};
        ADDRESS_TIMING_CTRL: read_value = {3'b0, timing_shift, 2'b0, timing_cursor};
        ADDRESS_UPDATE_CTRL: read_value = {4'b0, update_interval, update_avg_shift, update_mu_shift};
        ADDRESS_PILOT_TARGET: read_value = pilot_target;
        ADDRESS_SYM_SHIFT: read_value = {12'b0, sym_shift};
        ADDRESS_TAP_COEF_I: read_value = tap_coef_i;
        ADDRESS_TAP_COEF_Q: read_value = tap_coef_q;
        ADDRESS_TAP_GRAD_I: read_value = tap_grad_i;
        ADDRESS_TAP_GRAD_Q: read_value = tap_grad_q;
        ADDRESS_TAP_CMD: read_value = {15'b0, tap_pending};
        ADDRESS_BIST_CTRL: read_value = {15'b0, bist_busy};
        ADDRESS_BIST_DONE: read_value = {7'b0, bist_done};
        ADDRESS_BIST_FAIL: read_value = {7'b0, bist_fail};
        ADDRESS_PERF_CHIPS: read_value = perf_chips;
        ADDRESS_PERF_BUSY_LO: read_value = perf_busy[15:0];
        ADDRESS_PERF_BUSY_HI: read_value = perf_busy_high;
        ADDRESS_BLOCK_COUNT: read_value = block_count;
        ADDRESS_PILOT_I: read_value = pilot_i[23:8];
        ADDRESS_PILOT_Q: read_value = pilot_q[23:8];
        default: read_value = '0;
      endcase
    end
  end

  tap_done_pending : assert property (@(posedge clk)
    !(tap_done && !tap_pending));

endmodule
