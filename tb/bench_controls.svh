  typedef enum int {
    INTERVAL_MIXED,
    INTERVAL_BOTH,
    INTERVAL_NEITHER
  } interval_kind_t;

  // 15.625 cycles of 8.32 ns make a pair period of exactly 130 ns, so every block lasts exactly 8,000
  // cycles and the clock edges, rounded to 1 ps, never drift against each other.
  localparam real         CONTROL_CLOCK_PERIOD = 8.32;
  localparam real         CONTROL_PAIR_CYCLES = 15.625;
  localparam int          CONTROL_BLOCK_CYCLES = 8000;
  localparam int          CONTROL_BLOCKS = 100;
  localparam logic [15:0] CONTROL_CTRL = 16'h000C;

  // KI_SHIFT and KP_SHIFT of 8 and 16 for the first step, then 18 and 16 as the old gain and 13 and 0 as the new
  localparam logic [15:0] CONTROL_GAIN_START = 16'h0810;
  localparam logic [15:0] CONTROL_GAIN_OLD = 16'h1210;
  localparam logic [15:0] CONTROL_GAIN_NEW = 16'h0D00;
  localparam int          CONTROL_KI_OLD = 18;
  localparam int          CONTROL_KI_NEW = 13;

  // MU_SHIFT and AVG_SHIFT of 15 hold the coefficients nearly still while updates run
  localparam logic [7:0]  CONTROL_UPDATE_SHIFTS = 8'hFF;
  localparam int          PILOT_SEARCH_LAST = 9;
  localparam int          DECISION_SEARCH_LAST = 10;
  localparam int          GAIN_FIRST_OFFSET = -4;
  localparam int          GAIN_LAST_OFFSET = 33;
  localparam int          GAIN_NONE = -1000;
  localparam int          INTERVAL_FIRST_OFFSET = -5;
  localparam int          INTERVAL_LAST_OFFSET = 12;

  int             control_difference [CONTROL_BLOCKS];
  int             control_frequency [CONTROL_BLOCKS];
  int             control_gain_offset [CONTROL_BLOCKS];
  int             control_gain_queue [$];
  int             control_gain_outcome [GAIN_LAST_OFFSET - GAIN_FIRST_OFFSET + 1];
  int             control_pilot_checks [$];
  bit             control_interval_planned [CONTROL_BLOCKS];
  interval_kind_t control_interval_kind [CONTROL_BLOCKS];
  int             control_interval_offset [CONTROL_BLOCKS];
  int             control_interval_before [CONTROL_BLOCKS];
  int             control_interval_after [CONTROL_BLOCKS];
  longint         control_interval_start [CONTROL_BLOCKS];
  interval_kind_t control_interval_kinds [$];
  int             control_interval_offsets [$];
  int             control_both_outcome [INTERVAL_LAST_OFFSET - INTERVAL_FIRST_OFFSET + 1];
  int             control_neither_outcome [INTERVAL_LAST_OFFSET - INTERVAL_FIRST_OFFSET + 1];
  longint         control_pilot_low = 0;
  longint         control_pilot_high = 0;
  longint         control_decision_low = 0;
  longint         control_decision_high = 0;
  bit             control_decision_seen_old = 1'b0;
  bit             control_decision_seen_new = 1'b0;
  int             control_edge_gap = 0;

  // frames start 0.4 of a cycle after a rising edge of clk, so that reads and writes keep one phase
  task automatic control_frame_at(input longint start, input string what, output bit on_time);
    on_time = core_cycles < start;
    if (!on_time) begin
      fail($sformatf("%s planned for cycle %0d, which has passed", what, start));
      return;
    end
    wait (core_cycles == start);
    #(0.4 * core_period);
  endtask

  function automatic string signed_text(input int value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic string outcome_mark(input int outcome, input string first, input string second);
    case (outcome)
      1:       return first;
      2:       return second;
      default: return "?";
    endcase
  endfunction

  function automatic longint control_shift(input int block);
    return longint'(block - 1) * CONTROL_BLOCK_CYCLES;
  endfunction

  // UPDATE_CTRL.INTERVAL before and after the write for a block
  function automatic bit interval_pair(input int block, input interval_kind_t kind, output int old_interval,
                                       output int new_interval);
    int calling [$];
    int skipping [$];

    for (int interval = 1; interval < 16; interval++)
      if (block % (interval + 1) == 0)
        calling.push_back(interval);
      else
        skipping.push_back(interval);
    case (kind)
      INTERVAL_BOTH: begin
        if (calling.size() == 0)
          return 1'b0;
        old_interval = calling.size() > 1 ? calling[0] : 0;
        new_interval = calling.size() > 1 ? calling[1] : calling[0];
      end
      INTERVAL_NEITHER: begin
        old_interval = skipping[0];
        new_interval = skipping[1];
      end
      default: begin
        old_interval = calling.size() > 0 ? calling[0] : 0;
        new_interval = skipping[0];
      end
    endcase
    return 1'b1;
  endfunction

  function automatic string interval_name(input interval_kind_t kind);
    case (kind)
      INTERVAL_BOTH:    return "both call";
      INTERVAL_NEITHER: return "neither calls";
      default:          return "old calls";
    endcase
  endfunction

  // frequency step of a block against its pilot
  function automatic void control_check_step(input int block, input int step);
    int difference;
    int offset;
    int old_step;
    int new_step;
    bit old_exact;
    bit new_exact;
    bit old_fits;
    bit new_fits;

    // PILOT_I and PILOT_Q drop the low byte of P, so e = P_q - P_i lies within 255 of 256 D. A shift of n > 8
    // bits is then exact unless the low n - 8 bits of D are zero, when it may come out one lower.
    difference = control_difference[block];
    old_step = difference >>> (CONTROL_KI_OLD - 8);
    new_step = difference >>> (CONTROL_KI_NEW - 8);
    old_exact = (difference & ((1 << (CONTROL_KI_OLD - 8)) - 1)) != 0;
    new_exact = (difference & ((1 << (CONTROL_KI_NEW - 8)) - 1)) != 0;
    old_fits = step == old_step || (!old_exact && step == ((difference - 1) >>> (CONTROL_KI_OLD - 8)));
    new_fits = step == new_step || (!new_exact && step == ((difference - 1) >>> (CONTROL_KI_NEW - 8)));
    offset = control_gain_offset[block];
    checks++;

    if (offset == GAIN_NONE) begin
      if (!old_fits)
        fail($sformatf("block %0d: frequency step %0d, expected %0d from PILOT_Q - PILOT_I = %0d at KI_SHIFT %0d",
                       block, step, old_step, difference, CONTROL_KI_OLD));
      return;
    end

    if (!old_fits && !new_fits) begin
      fail({$sformatf("block %0d, gain written at pilot %s: frequency step %0d, expected %0d (KI_SHIFT %0d) ", block,
                      signed_text(offset), step, old_step, CONTROL_KI_OLD),
            $sformatf("or %0d (KI_SHIFT %0d), block %0d's step being %0d", new_step, CONTROL_KI_NEW, block - 1,
                      control_frequency[block] - control_frequency[block - 1])});
      control_gain_outcome[offset - GAIN_FIRST_OFFSET] = 3;
      return;
    end
    if (!old_exact || !new_exact || old_step == new_step) begin
      $display("block %0d, gain written at pilot %s: step %0d does not tell the gains apart, landing repeated",
               block, signed_text(offset), step);
      control_gain_queue.push_back(offset);
      return;
    end
    control_gain_outcome[offset - GAIN_FIRST_OFFSET] = new_fits ? 1 : 2;
    $display("block %0d, gain written at pilot %s: step %0d, KI_SHIFT %0d (old %0d, new %0d)", block,
             signed_text(offset), step, new_fits ? CONTROL_KI_NEW : CONTROL_KI_OLD, old_step, new_step);
  endfunction

  // update of a block against its INTERVAL landing
  function automatic void control_check_update(input int block, input bit busy);
    int     index;
    longint start;
    string  outcome;

    if (!control_interval_planned[block])
      return;
    index = control_interval_offset[block] - INTERVAL_FIRST_OFFSET;
    outcome = busy ? "ran" : "did not run";
    start = control_interval_start[block] - control_shift(block);

    if (block <= DECISION_SEARCH_LAST) begin
      if (busy) begin
        control_decision_high = start;
        control_decision_seen_old = 1'b1;
      end
      else begin
        control_decision_low = start;
        control_decision_seen_new = 1'b1;
      end
      return;
    end

    case (control_interval_kind[block])
      INTERVAL_BOTH: begin
        check(busy, $sformatf("block %0d: INTERVAL %0d to %0d at decision %s, no update though both call one",
                              block, control_interval_before[block], control_interval_after[block],
                              signed_text(control_interval_offset[block])));
        control_both_outcome[index] = busy ? 1 : 2;
      end
      INTERVAL_NEITHER: begin
        check(!busy, $sformatf("block %0d: INTERVAL %0d to %0d at decision %s, an update though neither calls one",
                               block, control_interval_before[block], control_interval_after[block],
                               signed_text(control_interval_offset[block])));
        control_neither_outcome[index] = busy ? 2 : 1;
      end
      default:
        check(busy == (control_interval_offset[block] >= 0),
              $sformatf("block %0d: INTERVAL %0d to %0d at decision %s, update %s", block,
                        control_interval_before[block], control_interval_after[block],
                        signed_text(control_interval_offset[block]), outcome));
    endcase
    $display("block %0d, INTERVAL %0d to %0d (%s) written at decision %s: update %s", block,
             control_interval_before[block], control_interval_after[block],
             interval_name(control_interval_kind[block]), signed_text(control_interval_offset[block]),
             outcome);
  endfunction

  // INTERVAL landing for the end of a block
  task automatic control_land_interval(input int block);
    interval_kind_t kind;
    int             offset;
    int             old_interval;
    int             new_interval;
    longint         start;
    bit             found;
    bit             on_time;

    control_interval_planned[block] = 1'b0;
    if (block <= DECISION_SEARCH_LAST) begin
      kind = INTERVAL_MIXED;
      offset = 0;
      start = (control_decision_low + control_decision_high) / 2 + control_shift(block);
    end
    else begin
      found = 1'b0;
      for (int n = 0; n < control_interval_kinds.size() && !found; n++)
        if (interval_pair(block, control_interval_kinds[n], old_interval, new_interval)) begin
          kind = control_interval_kinds[n];
          offset = control_interval_offsets[n];
          control_interval_kinds.delete(n);
          control_interval_offsets.delete(n);
          found = 1'b1;
        end
      if (!found)
        return;
      start = control_decision_high + control_shift(block) + offset;
    end
    void'(interval_pair(block, kind, old_interval, new_interval));

    spi_write(REG_UPDATE_CTRL, {4'h0, 4'(old_interval), CONTROL_UPDATE_SHIFTS});
    control_frame_at(start, $sformatf("UPDATE_CTRL write for block %0d", block), on_time);
    if (!on_time)
      return;
    spi_write(REG_UPDATE_CTRL, {4'h0, 4'(new_interval), CONTROL_UPDATE_SHIFTS});
    control_interval_planned[block] = 1'b1;
    control_interval_kind[block] = kind;
    control_interval_offset[block] = offset;
    control_interval_before[block] = old_interval;
    control_interval_after[block] = new_interval;
    control_interval_start[block] = start;
  endtask

  // one block period, from the pilot of a block to the pilot of the next
  task automatic control_period(input int block);
    logic [15:0] value;
    logic [15:0] pilot_i;
    logic [15:0] pilot_q;
    logic [15:0] low_half;
    logic [15:0] high_half;
    longint      middle;
    longint      start;
    int          offset;
    bit          on_time;

    // pilot slot
    control_gain_offset[block] = GAIN_NONE;
    if (block >= 2 && block <= PILOT_SEARCH_LAST) begin
      middle = (control_pilot_low + control_pilot_high) / 2;
      control_frame_at(middle + control_shift(block), "BLOCK_COUNT read", on_time);
      spi_read(REG_BLOCK_COUNT, value);
      if (value == 16'(block + 1))
        control_pilot_high = middle;
      else begin
        check_value($sformatf("BLOCK_COUNT near the pilot of block %0d", block), value, 16'(block));
        control_pilot_low = middle;
      end
    end
    else if (block > PILOT_SEARCH_LAST && control_gain_queue.size() > 0) begin
      offset = control_gain_queue.pop_front();
      control_frame_at(control_pilot_high + control_shift(block) + offset - control_edge_gap,
                       $sformatf("CARRIER_GAIN write for block %0d", block), on_time);
      spi_write(REG_CARRIER_GAIN, CONTROL_GAIN_NEW);
      control_gain_offset[block] = on_time ? offset : GAIN_NONE;
    end
    else if (block > PILOT_SEARCH_LAST && control_pilot_checks.size() > 0) begin
      offset = control_pilot_checks.pop_front();
      control_frame_at(control_pilot_high + control_shift(block) + offset, "BLOCK_COUNT read", on_time);
      spi_read(REG_BLOCK_COUNT, value);
      check_value($sformatf("BLOCK_COUNT at pilot %s of block %0d", signed_text(offset), block), value,
                  16'(offset < 0 ? block : block + 1));
    end

    // pilot of the block, after its change for certain
    start = control_pilot_high + control_shift(block) + 60;
    wait (core_cycles >= start);
    spi_read(REG_PILOT_I, pilot_i);
    spi_read(REG_PILOT_Q, pilot_q);
    control_difference[block] = int'($signed(pilot_q)) - int'($signed(pilot_i));

    // update of the block
    spi_read(REG_STATUS, value);
    check((value & (STATUS_UPDATE_LATE | STATUS_FIFO_OVERFLOW | STATUS_EQ_OVERRUN)) == 16'h0000,
          $sformatf("STATUS is 0x%04h after the pilot of block %0d", value, block));
    control_check_update(block, value[1]);
    if (control_gain_offset[block] != GAIN_NONE)
      spi_write(REG_CARRIER_GAIN, CONTROL_GAIN_OLD);

    // frequency with the steps up to the previous block
    spi_read(REG_NCO_FREQ_LO, low_half);
    spi_read(REG_NCO_FREQ_HI, high_half);
    control_frequency[block] = int'($signed({high_half[7:0], low_half}));
    if (block >= 2)
      control_check_step(block - 1, control_frequency[block] - control_frequency[block - 1]);

    control_land_interval(block + 1);
  endtask

  task automatic test_controls();
    logic [15:0] value;
    longint      start;
    longint      previous;
    bit          on_time;
    bit          finished;
    int          block;
    int          last_new;
    int          first_old;
    int          count_new;
    int          count_old;
    bit          single;
    string       pattern;
    string       both_pattern;
    string       neither_pattern;

    watchdog_ns = 6.0e6;
    foreach (control_interval_planned[n])
      control_interval_planned[n] = 1'b0;
    control_decision_seen_old = 1'b0;
    control_decision_seen_new = 1'b0;
    core_period = CONTROL_CLOCK_PERIOD;
    control_edge_gap = int'(48.0 * spi_half / core_period);
    power_on();

    // random pairs through eight strong taps, so that pilots spread over about 2^19
    spi_write(REG_CARRIER_GAIN, CONTROL_GAIN_START);
    spi_write(REG_UPDATE_CTRL, {8'h00, CONTROL_UPDATE_SHIFTS});
    spi_write(REG_TAP_COEF_I, 16'h7FF0);
    for (int index = 0; index < 4; index++) begin
      spi_write(REG_TAP_CMD, 16'h8000 | 16'(index));
      spi_write(REG_TAP_CMD, 16'h8000 | 16'(2 << 6) | 16'(index));
    end
    expect_register(REG_STATUS, 16'h0000, STATUS_TAP_REJECT);
    poll_status(STATUS_CODE_READY, STATUS_CODE_READY, 1.3e6, "CODE_READY");
    port_compare = 1'b0;
    port_closed = 1'b0;
    port_track_blocks = 1'b1;
    port_next_block = 0;

    // pairs locked to clk
    spi_write(REG_CTRL, CONTROL_CTRL | CTRL_ADC_RESET);
    adc_halt();
    adc_period = CONTROL_PAIR_CYCLES * core_period;
    spi_write(REG_CTRL, CONTROL_CTRL);
    #(300.0);
    @(posedge clk);
    #(0.25 * core_period);
    adc_begin(ADC_RANDOM);

    // pilot of block 0
    start = core_cycles;
    do begin
      control_frame_at(core_cycles + 2, "BLOCK_COUNT read", on_time);
      spi_read(REG_BLOCK_COUNT, value);
    end while (value == 16'd0 && core_cycles < start + 3 * CONTROL_BLOCK_CYCLES);
    check_value("BLOCK_COUNT after block 0", value, 16'd1);

    // end of block 1, where block 0's step reaches the frequency
    previous = -1;
    start = core_cycles;
    do begin
      control_decision_low = previous;
      previous = core_cycles + 2;
      control_frame_at(previous, "NCO_FREQ_LO read", on_time);
      spi_read(REG_NCO_FREQ_LO, value);
    end while (value == 16'h0000 && core_cycles < start + CONTROL_BLOCK_CYCLES);
    check(value != 16'h0000 && control_decision_low >= 0, "no frequency step at the end of block 1");
    control_decision_high = previous;
    expect_register(REG_BLOCK_COUNT, 16'd1);
    spi_write(REG_CARRIER_GAIN, CONTROL_GAIN_OLD);

    // pilot of block 1
    previous = -1;
    do begin
      control_pilot_low = previous;
      previous = core_cycles + 2;
      control_frame_at(previous, "BLOCK_COUNT read", on_time);
      spi_read(REG_BLOCK_COUNT, value);
    end while (value == 16'd1 && core_cycles < start + 2 * CONTROL_BLOCK_CYCLES);
    check_value("BLOCK_COUNT after block 1", value, 16'd2);
    check(control_pilot_low >= 0, "BLOCK_COUNT reads 2 at its first read after the end of block 1");
    control_pilot_high = previous;
    $display("%0.1f us: block 1 ends between cycles %0d and %0d, its pilot between %0d and %0d", $realtime / 1000.0,
             control_decision_low, control_decision_high, control_pilot_low, control_pilot_high);

    // INTERVAL is searched over write starts from 170 cycles before the last read without the step to 100 cycles
    // before the first read with it. A write ends 144 cycles after a read of the same start samples, so the
    // search reaches from about 25 cycles before the step to 45 after it.
    control_decision_low -= 170;
    control_decision_high -= 100;

    // landings
    for (int offset = GAIN_FIRST_OFFSET; offset <= GAIN_LAST_OFFSET; offset++) begin
      control_gain_queue.push_back(offset);
      control_gain_outcome[offset - GAIN_FIRST_OFFSET] = 0;
    end
    for (int offset = INTERVAL_FIRST_OFFSET; offset <= INTERVAL_LAST_OFFSET; offset++) begin
      control_interval_kinds.push_back(INTERVAL_BOTH);
      control_interval_offsets.push_back(offset);
      control_interval_kinds.push_back(INTERVAL_NEITHER);
      control_interval_offsets.push_back(offset);
      control_both_outcome[offset - INTERVAL_FIRST_OFFSET] = 0;
      control_neither_outcome[offset - INTERVAL_FIRST_OFFSET] = 0;
    end
    control_interval_kinds.push_back(INTERVAL_MIXED);
    control_interval_offsets.push_back(-1);
    control_interval_kinds.push_back(INTERVAL_MIXED);
    control_interval_offsets.push_back(0);
    control_pilot_checks = {-1, 0};

    // block periods
    finished = 1'b0;
    for (block = 1; !finished && block < CONTROL_BLOCKS - 1; block++) begin
      control_period(block);
      if (block == PILOT_SEARCH_LAST) begin
        check(control_pilot_high - control_pilot_low == 1, "the search for the pilot's cycle did not close");
        $display("%0.1f us: BLOCK_COUNT counts the pilot from reads started at cycle %0d + 8000 (b - 1)",
                 $realtime / 1000.0, control_pilot_high);
      end
      if (block == DECISION_SEARCH_LAST)
        $display("%0.1f us: INTERVAL is taken from writes started up to cycle %0d + 8000 (b - 1)",
                 $realtime / 1000.0, control_decision_low);
      finished = block > DECISION_SEARCH_LAST && control_gain_queue.size() == 0 && control_pilot_checks.size() == 0
                 && control_interval_kinds.size() == 0 && control_gain_offset[block] == GAIN_NONE
                 && !control_interval_planned[block + 1];
    end
    check(finished, $sformatf("landings left after %0d blocks", block));

    // carrier gain, new up to one landing and old after it
    pattern = "";
    last_new = GAIN_FIRST_OFFSET - 1;
    first_old = GAIN_LAST_OFFSET + 1;
    count_new = 0;
    count_old = 0;
    single = 1'b1;
    for (int offset = GAIN_FIRST_OFFSET; offset <= GAIN_LAST_OFFSET; offset++)
      case (control_gain_outcome[offset - GAIN_FIRST_OFFSET])
        1: begin
          pattern = {pattern, "n"};
          last_new = offset;
          count_new++;
        end
        2: begin
          pattern = {pattern, "o"};
          if (first_old > GAIN_LAST_OFFSET)
            first_old = offset;
          count_old++;
        end
        3: begin
          pattern = {pattern, "x"};
          single = 1'b0;
        end
        default: begin
          pattern = {pattern, "?"};
          single = 1'b0;
        end
      endcase
    $display("CARRIER_GAIN written at pilot %0d to %s: %s (n new gain, o old gain, x neither)", GAIN_FIRST_OFFSET,
             signed_text(GAIN_LAST_OFFSET), pattern);
    check(count_new > 0 && count_old > 0, $sformatf("landings gave the new gain %0d times and the old gain %0d times",
                                                   count_new, count_old));
    check(single && last_new < first_old && count_new + count_old == GAIN_LAST_OFFSET - GAIN_FIRST_OFFSET + 1,
          "the gains taken do not change once, from new to old, across the landings");
    check(last_new >= GAIN_FIRST_OFFSET + 2 && last_new <= GAIN_LAST_OFFSET - 32,
          {$sformatf("the gain is taken after the landing at pilot %s, ", signed_text(last_new)),
           "so the window does not hold three landings up to it and 32 after it"});
    $display("CARRIER_GAIN is taken between landings at pilot %s and %s", signed_text(last_new),
             signed_text(last_new + 1));

    // update interval, landings from the decision
    both_pattern = "";
    neither_pattern = "";
    for (int index = 0; index <= INTERVAL_LAST_OFFSET - INTERVAL_FIRST_OFFSET; index++) begin
      both_pattern = {both_pattern, outcome_mark(control_both_outcome[index], "r", "-")};
      neither_pattern = {neither_pattern, outcome_mark(control_neither_outcome[index], "-", "r")};
      check(control_both_outcome[index] != 0 && control_neither_outcome[index] != 0,
            $sformatf("no INTERVAL landing at decision %s", signed_text(index + INTERVAL_FIRST_OFFSET)));
    end
    $display("INTERVAL written at decision %0d to %s, both call: %s, neither calls: %s (r update ran)",
             INTERVAL_FIRST_OFFSET, signed_text(INTERVAL_LAST_OFFSET), both_pattern, neither_pattern);
    check(control_decision_seen_old && control_decision_seen_new && control_decision_high - control_decision_low == 1,
          "the search for the cycle in which INTERVAL is taken did not see both values");

    expect_register(REG_STATUS, 16'h0000,
                    STATUS_UPDATE_LATE | STATUS_FIFO_OVERFLOW | STATUS_EQ_OVERRUN | STATUS_TAP_REJECT);
    adc_period = 130.208;
  endtask
