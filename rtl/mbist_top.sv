module mbist_top (
  input  logic       clk,
  input  logic       core_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic       test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic       scan_en,
  input  logic       bist_start,
  output logic       bist_busy,
  output logic [8:0] bist_done,
  output logic [8:0] bist_fail,
  output logic [8:0] bist_select,
  output logic       bist_enable,
  output logic       bist_write,
  output logic [8:0] bist_address,
  output logic       bist_background,
  output logic       bist_check,
  output logic       bist_expect,
  input  logic [8:0] bist_error
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    SETTLE,
    RUN,
    DRAIN,
    FINISH
  } state_t;

  localparam logic [3:0] LAST_MACRO = 4'd8;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t     state;
  state_t     state_next;
  logic [3:0] macro;
  logic [2:0] element;
  logic [2:0] element_next;
  logic       operation;
  logic       operation_next;
  logic [8:0] address_next;
  logic [8:0] last_address;
  logic [1:0] wait_count;
  logic       enable_next;
  logic       write_next;
  logic       background_next;
  logic       single_operation;
  logic       descending;
  logic       address_at_end;
  logic       element_at_end;
  logic       macro_at_end;
  logic       read_1;
  logic       expect_1;
  logic       check_3;
  logic       bist_clk;

  // word count per macro, in bist_select order
  always_comb begin
    case (macro)
      4'd0, 4'd1, 4'd2, 4'd3: last_address = 9'd63;
      4'd4, 4'd5, 4'd8: last_address = 9'd511;
      default: last_address = 9'd255;
    endcase
  end

  // march c- sequencing
  assign single_operation = element == 3'd0 || element == LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign address_at_end = descending ? bist_address == 9'd0 : bist_address == last_address;
  assign element_at_end = (operation || single_operation) && address_at_end;
  assign macro_at_end = element_at_end && element == LAST_ELEMENT;

  always_comb begin
    state_next = state;
    element_next = element;
    operation_next = operation;
    address_next = bist_address;
    enable_next = 1'b0;

    case (state)
      IDLE: begin
        if (bist_start) begin
          state_next = PREPARE;
        end
      end
      PREPARE: begin
        if (wait_count == 2'd0) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        state_next = RUN;
        element_next = 3'd0;
        operation_next = 1'b0;
        address_next = 9'd0;
        enable_next = 1'b1;
      end
      RUN: begin
        enable_next = 1'b1;
        if (macro_at_end) begin
          state_next = DRAIN;
          enable_next = 1'b0;
        end else if (!operation && !single_operation) begin
          operation_next = 1'b1;
        end else if (element_at_end) begin
          element_next = element + 3'd1;
          operation_next = 1'b0;
          if (element == 3'd0 || element == 3'd1) begin
            address_next = 9'd0;
          end else if (element == 3'd3) begin
            address_next = last_address;
          end
        end else begin
          operation_next = 1'b0;
          if (descending) begin
            address_next = bist_address - 9'd1;
          end else begin
            address_next = bist_address + 9'd1;
          end
        end
      end
      DRAIN: begin
        if (wait_count == 2'd0 && macro == LAST_MACRO) begin
          state_next = FINISH;
        end else if (wait_count == 2'd0) begin
          state_next = SETTLE;
        end
      end
      FINISH: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // write data, or the expected read data
  always_comb begin
    case (element_next)
      3'd1, 3'd3: background_next = operation_next;
      3'd2, 3'd4: background_next = ~operation_next;
      default: background_next = 1'b0;
    endcase
  end

  assign write_next = element_next == 3'd0 || operation_next;

  // every register holds its value in idle, and the compare pipeline has drained by the end of finish
  crt_clock_gate u_gate (
    .clk       (clk),
    .enable    (bist_busy | bist_start),
    .scan_en   (scan_en),
    .gated_clk (bist_clk)
  );

  always_ff @(posedge bist_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      macro <= '0;
      element <= '0;
      operation <= 1'b0;
      wait_count <= '0;
      bist_busy <= 1'b0;
      bist_select <= '0;
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_address <= '0;
      bist_background <= 1'b0;
    end else begin
      state <= state_next;
      element <= element_next;
      operation <= operation_next;
      bist_address <= address_next;
      bist_enable <= enable_next;
      bist_write <= enable_next && write_next;
      bist_background <= enable_next && background_next;
      if (wait_count != 2'd0) begin
        wait_count <= wait_count - 2'd1;
      end

      case (state)
        IDLE: begin
          if (bist_start) begin
            bist_busy <= 1'b1;
            macro <= '0;
            wait_count <= 2'd3;
          end
        end
        PREPARE: begin
          if (wait_count == 2'd0) begin
            bist_select <= 9'd1;
          end
        end
        RUN: begin
          if (macro_at_end) begin
            wait_count <= 2'd2;
          end
        end
        DRAIN: begin
          if (wait_count == 2'd0) begin
            bist_select <= {bist_select[7:0], 1'b0};
            macro <= macro + 4'd1;
          end
        end
        FINISH: begin
          bist_busy <= 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  // compare two cycles after a read, error one cycle later
  always_ff @(posedge bist_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_1 <= 1'b0;
      expect_1 <= 1'b0;
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
      check_3 <= 1'b0;
    end else begin
      read_1 <= bist_enable && !bist_write;
      expect_1 <= bist_background;
      bist_check <= read_1;
      bist_expect <= expect_1;
      check_3 <= bist_check;
    end
  end

  // per macro flags
  always_ff @(posedge bist_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_done <= '0;
      bist_fail <= '0;
    end else begin
      if (state == IDLE && bist_start) begin
        bist_done <= '0;
        bist_fail <= '0;
      end else begin
        if (check_3) begin
          bist_fail <= bist_fail | bist_error;
        end
        if (state == DRAIN && wait_count == 2'd0) begin
          bist_done <= bist_done | bist_select;
        end
      end
    end
  end

  // the select may only move with every enable low in the cycle before and after
  select_change_idle : assert property (@(posedge clk)
    bist_select == $past(bist_select) || bist_select == '0 || (!bist_enable && !$past(bist_enable)));

  one_macro : assert property (@(posedge clk)
    !bist_enable || (bist_select != '0 && (bist_select & (bist_select - 9'd1)) == '0));

endmodule
