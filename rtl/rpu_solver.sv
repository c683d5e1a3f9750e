// ---------------------------------------------------------------
// rpu_solver.sv  Fixed-time LDL^T solve and homography update
// ---------------------------------------------------------------

module rpu_solver
  import rpu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        gate_open,
  input  logic                        sum_valid,
  input  logic signed [SUM_W-1:0]     sum_data,
  input  logic [SCALE_W-1:0]          scale_log2,
  input  logic                        h_load,
  input  logic [H_COUNT-1:0][H_W-1:0] h_predicted,
  output logic [H_COUNT-1:0][H_W-1:0] homography,
  output logic                        solve_done,
  output logic                        update_saturated,
  output logic                        solve_floor
);

  // ---------------------------------------------------------------
  // Schedule constants
  // ---------------------------------------------------------------

  localparam int SOLVE_CYCLES = 1400;
  localparam int UPDATE_START = SOLVE_CYCLES - 10;
  localparam int WORDS        = 44;
  localparam int DIVIDE_STEPS = 31;

  localparam logic signed [31:0] PIVOT_FLOOR = 32'sd16384;

  // ---------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------

  logic gated_clk;

  rpu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_open | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------
  // Word addresses
  // ---------------------------------------------------------------

  // Words 0 to 35 hold the upper triangle in row order, 36 to 43 the
  // right-hand side, exactly as the sums arrive.
  function automatic logic [5:0] word_address(input logic [2:0] row, input logic [3:0] column);
    logic [5:0] row_offset;
    case (row)
      3'd0:    row_offset = 6'd0;
      3'd1:    row_offset = 6'd7;
      3'd2:    row_offset = 6'd13;
      3'd3:    row_offset = 6'd18;
      3'd4:    row_offset = 6'd22;
      3'd5:    row_offset = 6'd25;
      3'd6:    row_offset = 6'd27;
      default: row_offset = 6'd28;
    endcase
    if (column[3]) begin
      word_address = 6'd36 + 6'(row);
    end else begin
      word_address = row_offset + 6'(column);
    end
  endfunction

  // ---------------------------------------------------------------
  // State
  // ---------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    SCALE,
    PIVOT,
    DIVIDE,
    ELIMINATE,
    BACK,
    FINISH
  } state_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_FACTOR,
    OP_UPDATE,
    OP_PARTIAL,
    OP_SOLUTION
  } op_t;

  state_t      state;
  logic [10:0] elapsed;
  logic [5:0]  word;
  logic [2:0]  row;
  logic [3:0]  column;
  logic [2:0]  pivot;
  logic [4:0]  divide_count;
  logic [2:0]  slot_phase;
  op_t         slot_op;
  logic        store_reciprocal;

  // ---------------------------------------------------------------
  // Word store
  // ---------------------------------------------------------------

  // Each word has its own clock gate in place of a load enable. The
  // read is registered, so read_word holds the word addressed in the
  // previous cycle.
  // The store is padded to the 64 codes of its address with zero words,
  // so no read yields an unknown value.
  logic [31:0]      store [64];
  logic [5:0]       read_address;
  logic [31:0]      read_word;
  logic             write_enable;
  logic [5:0]       write_address;
  logic [31:0]      write_word;
  logic [WORDS-1:0] word_clk;

  for (genvar w = 0; w < WORDS; w++) begin : words
    rpu_clock_gate u_clock_gate (
      .clk         (gated_clk),
      .enable      ((write_enable && write_address == 6'(w)) || rst),
      .test_enable (scan_en),
      .gated_clk   (word_clk[w])
    );

    logic [31:0] held;

    always_ff @(posedge word_clk[w]) begin
      held <= write_word;
    end

    assign store[w] = held;
  end

  for (genvar w = WORDS; w < 64; w++) begin : padding
    assign store[w] = '0;
  end

  always_ff @(posedge gated_clk) begin
    read_word <= store[read_address];
  end

  // ---------------------------------------------------------------
  // Capture of the sums
  // ---------------------------------------------------------------

  logic signed [SUM_W-1:0] sum_held;
  logic                    sum_held_valid;
  logic [SUM_W-1:0]        sum_magnitude;
  logic signed [6:0]       sum_lead;
  logic [4:0]              sum_exponent;
  logic [26:0]             sum_mantissa;
  logic [31:0]             capture_word;

  always_ff @(posedge gated_clk) begin
    sum_held <= sum_data;
  end

  assign sum_magnitude = sum_held ^ {SUM_W{sum_held[SUM_W-1]}};

  always_comb begin
    sum_lead = -7'sd1;
    for (int b = 0; b < SUM_W; b++) begin
      if (sum_magnitude[b]) begin
        sum_lead = 7'(b);
      end
    end
  end

  assign sum_exponent = sum_lead > 7'sd25 ? 5'(sum_lead - 7'sd25) : 5'd0;
  assign sum_mantissa = 27'(sum_held >>> sum_exponent);
  assign capture_word = {sum_exponent, sum_mantissa};

  // Captured words are registered before the store write.
  logic [31:0] capture_held;
  logic [5:0]  capture_address;
  logic        capture_write;

  always_ff @(posedge gated_clk) begin
    capture_held    <= capture_word;
    capture_address <= word;
  end

  // Scale exponents of the variables and of the right-hand side
  logic [7:0][4:0]   scale;
  logic signed [6:0] rhs_scale;
  logic signed [6:0] rhs_lead;
  logic [4:0]        diagonal_scale;

  assign diagonal_scale = sum_lead > 7'sd0 ? sum_lead[5:1] : 5'd0;
  assign rhs_lead       = sum_lead - 7'(scale[row]);

  always_ff @(posedge gated_clk) begin
    if (state == CAPTURE && sum_held_valid) begin
      if (column == 4'(row)) begin
        scale[row] <= diagonal_scale;
      end
      if (column[3] && (row == 3'd0 || rhs_lead > rhs_scale)) begin
        rhs_scale <= rhs_lead;
      end
    end
  end

  // ---------------------------------------------------------------
  // Scaling pass
  // ---------------------------------------------------------------

  logic signed [32:0] shift_value;
  logic signed [7:0]  shift_amount;
  logic signed [31:0] shift_result;
  logic               shift_overflow;

  rpu_solver_shift u_shift (
    .value    (shift_value),
    .amount   (shift_amount),
    .result   (shift_result),
    .overflow (shift_overflow)
  );

  logic               fetch_valid;
  logic signed [7:0]  unscale;
  logic signed [7:0]  fetch_offset;
  logic signed [7:0]  scale_offset;
  logic               scale_fetch;
  logic               scale_shift;
  logic               scale_write;
  logic               fetch_diagonal;
  logic [5:0]         fetch_address;
  logic               shift_diagonal;
  logic [5:0]         shift_address;
  logic               held_diagonal;
  logic [5:0]         held_address;
  logic signed [31:0] shift_held;
  logic               shift_held_overflow;
  logic signed [31:0] scale_loaded;

  // Exponent offset of the word, registered beside its read
  always_comb begin
    fetch_offset = 8'sd22 - 8'(scale[row]);
    if (column[3]) begin
      fetch_offset = fetch_offset - 8'sd3 - 8'(rhs_scale);
    end else begin
      fetch_offset = fetch_offset - 8'(scale[column[2:0]]);
    end
  end

  always_ff @(posedge gated_clk) begin
    scale_offset   <= fetch_offset;
    fetch_diagonal <= column == 4'(row);
    fetch_address  <= word;
    shift_diagonal <= fetch_diagonal;
    shift_address  <= fetch_address;
    held_diagonal  <= shift_diagonal;
    held_address   <= shift_address;
  end

  // The shifter serves the scaling and, after the solve, the update.
  always_ff @(posedge gated_clk) begin
    if (fetch_valid) begin
      shift_value  <= -33'(signed'(read_word));
      shift_amount <= unscale;
    end else begin
      shift_value  <= 33'(signed'(read_word[26:0]));
      shift_amount <= 8'(read_word[31:27]) + scale_offset;
    end
    shift_held          <= shift_result;
    shift_held_overflow <= shift_overflow;
  end

  assign scale_loaded = shift_held + (shift_held >>> 7);

  logic [31:0] scale_result;
  logic [5:0]  scale_result_address;
  logic        scale_result_write;

  always_ff @(posedge gated_clk) begin
    scale_result         <= held_diagonal ? scale_loaded : shift_held;
    scale_result_address <= held_address;
  end

  // ---------------------------------------------------------------
  // Reciprocal of the pivot
  // ---------------------------------------------------------------

  // The first divide cycle loads the pivot read in the PIVOT cycle.
  logic [30:0] divisor;
  logic [30:0] remainder;
  logic [30:0] reciprocal;
  logic [31:0] remainder_doubled;
  logic [31:0] remainder_trial;
  logic        divide_load;
  logic        pivot_low;

  assign divide_load       = state == DIVIDE && divide_count == '0;
  assign pivot_low         = $signed(read_word) < PIVOT_FLOOR;
  assign remainder_doubled = {remainder, 1'b0};
  assign remainder_trial   = remainder_doubled - 32'(divisor);

  always_ff @(posedge gated_clk) begin
    if (divide_load) begin
      divisor    <= pivot_low ? 31'(PIVOT_FLOOR) : read_word[30:0];
      remainder  <= 31'd8192;
      reciprocal <= '0;
    end else if (state == DIVIDE) begin
      reciprocal <= {reciprocal[29:0], !remainder_trial[31]};
      if (!remainder_trial[31]) begin
        remainder <= remainder_trial[30:0];
      end else begin
        remainder <= remainder_doubled[30:0];
      end
    end
  end

  // ---------------------------------------------------------------
  // Multiplier
  // ---------------------------------------------------------------

  // One product takes four 32 x 8 digit products, lowest digit first,
  // each added to the shifted sum in the next cycle. Bits below 2^16
  // are final after the third addition and dropped, and bits 23:22
  // are kept from the fourth.
  logic signed [31:0] multiplicand;
  logic [31:0]        operand_b;
  logic signed [31:0] operand_c;
  logic signed [31:0] factor_next;
  logic signed [43:0] partial;
  logic [3:0]         digit_step;
  logic [3:0]         add_step;
  logic               result_step;
  op_t                exec_op;
  logic [5:0]         exec_address;
  logic signed [8:0]  digit;
  logic signed [40:0] digit_product;
  logic signed [40:0] product_sum;
  logic [1:0]         product_low;
  logic signed [42:0] product;

  assign digit = {digit_step[3] & operand_b[7], operand_b[7:0]};

  always_ff @(posedge gated_clk) begin
    if (|digit_step) begin
      digit_product <= multiplicand * digit;
    end
    if (|add_step) begin
      product_sum <= (add_step[0] ? 41'sd0 : (product_sum >>> 8)) + digit_product;
    end
    if (add_step[3]) begin
      product_low <= product_sum[7:6];
    end
  end

  assign product = {product_sum, product_low};

  // Results
  logic signed [43:0] difference;
  logic signed [31:0] difference_sat;
  logic signed [31:0] product_sat;
  logic signed [44:0] rhs_difference;
  logic signed [31:0] rhs_difference_sat;

  function automatic logic signed [31:0] sat32(input logic signed [44:0] value);
    if (value > 45'sd2147483647) begin
      sat32 = 32'sh7fffffff;
    end else if (value < -45'sd2147483648) begin
      sat32 = 32'sh80000000;
    end else begin
      sat32 = value[31:0];
    end
  endfunction

  assign difference         = 44'(operand_c) - 44'(product);
  assign difference_sat     = sat32(45'(difference));
  assign product_sat        = sat32(45'(product));
  assign rhs_difference     = 45'(signed'(read_word)) - 45'(partial);
  assign rhs_difference_sat = sat32(rhs_difference);

  // ---------------------------------------------------------------
  // Operation slots
  // ---------------------------------------------------------------

  // Each slot is five cycles. Phase 0 addresses the digit operand and
  // phases 1 and 3 the other one, each arriving a cycle later from the
  // read register. Phases 3 to 6 form the digit products, phases 4 to
  // 7 add them, and phase 8 (the next slot's phase 3) writes the
  // result. The factor of the next row is formed ahead of the updates
  // of the current row, because a result comes one cycle after the
  // next slot's first digit product.
  logic       slot_active;
  logic       slot_last;
  logic [5:0] address_digit;
  logic [5:0] address_other;

  assign slot_active = state == ELIMINATE || state == BACK;

  always_comb begin
    address_digit = word_address(pivot, column);
    address_other = word_address(row, column);
    case (slot_op)
      OP_FACTOR:   address_other = word_address(pivot, column);
      OP_PARTIAL:  address_digit = word_address(column[2:0], 4'd8);
      OP_SOLUTION: begin
        address_digit = word_address(row, 4'(row));
        address_other = word_address(row, 4'd8);
      end
      default:     ;
    endcase
  end

  always_comb begin
    if (state == ELIMINATE) begin
      slot_last = row == 3'd7 && column == 4'd8;
    end else begin
      slot_last = row == 3'd0 && slot_op == OP_SOLUTION;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slot_active && slot_phase == 3'd1) begin
      if (slot_op == OP_FACTOR) begin
        operand_b <= {1'b0, reciprocal};
      end else begin
        operand_b <= read_word;
      end
    end else if (|digit_step[2:0]) begin
      operand_b <= operand_b >> 8;
    end

    if (slot_active && slot_phase == 3'd2) begin
      if (slot_op == OP_UPDATE) begin
        if (column == 4'(row)) begin
          multiplicand <= factor_next;
        end
      end else if (slot_op == OP_SOLUTION) begin
        multiplicand <= rhs_difference_sat;
      end else begin
        multiplicand <= signed'(read_word);
      end
    end

    if (slot_active && slot_phase == 3'd4) begin
      operand_c    <= signed'(read_word);
      exec_op      <= slot_op;
      exec_address <= address_other;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      digit_step  <= '0;
      add_step    <= '0;
      result_step <= 1'b0;
    end else begin
      digit_step  <= {digit_step[2:0], slot_active && slot_phase == 3'd2 && slot_op != OP_NONE};
      add_step    <= digit_step;
      result_step <= add_step[3];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (result_step && exec_op == OP_FACTOR) begin
      factor_next <= product_sat;
    end
    if (state == ELIMINATE && slot_phase == 3'd0) begin
      partial <= '0;
    end else if (result_step && exec_op == OP_PARTIAL) begin
      partial <= partial + 44'(product);
    end else if (result_step && exec_op == OP_SOLUTION) begin
      partial <= '0;
    end
  end

  // ---------------------------------------------------------------
  // Homography update
  // ---------------------------------------------------------------

  logic [2:0]             update_index;
  logic [2:0]             fetch_index;
  logic [2:0]             shift_index;
  logic [2:0]             delta_index;
  logic [2:0]             h_index;
  logic                   shift_valid;
  logic                   delta_valid;
  logic                   h_write;
  logic signed [23:0]     delta;
  logic                   delta_clamped;
  logic signed [24:0]     h_sum;
  logic signed [23:0]     h_next;
  logic                   h_clamped;
  logic                   fetching;

  // Element i of x is read in cycle c + 1,388 + i, negated into the
  // shifter input, shifted, clamped and added, to be written in cycle
  // c + 1,392 + i.
  assign fetching = state == FINISH && elapsed >= 11'(UPDATE_START - 2) && elapsed < 11'(UPDATE_START + 6);
  assign unscale  = 8'(rhs_scale) - 8'(scale[fetch_index]) - 8'sd4 - 8'(scale_log2);

  always_comb begin
    delta_clamped = shift_held_overflow;
    delta         = shift_held[23:0];
    if (shift_held > 32'sd8388607) begin
      delta         = 24'sh7fffff;
      delta_clamped = 1'b1;
    end else if (shift_held < -32'sd8388608) begin
      delta         = 24'sh800000;
      delta_clamped = 1'b1;
    end
  end

  logic signed [23:0] delta_held;
  logic               delta_held_clamped;

  always_ff @(posedge gated_clk) begin
    delta_held         <= delta;
    delta_held_clamped <= delta_clamped;
  end

  assign h_sum = 25'(signed'(homography[h_index])) + 25'(delta_held);

  always_comb begin
    h_clamped = 1'b1;
    if (h_sum > 25'sd8388607) begin
      h_next = 24'sh7fffff;
    end else if (h_sum < -25'sd8388608) begin
      h_next = 24'sh800000;
    end else begin
      h_next    = h_sum[23:0];
      h_clamped = 1'b0;
    end
  end

  // One clock gate per element in place of load enables
  logic [H_COUNT-1:0] element_clk;

  for (genvar e = 0; e < H_COUNT; e++) begin : elements
    rpu_clock_gate u_clock_gate (
      .clk         (gated_clk),
      .enable      (h_load || (h_write && h_index == 3'(e)) || rst),
      .test_enable (scan_en),
      .gated_clk   (element_clk[e])
    );

    logic [H_W-1:0] held;

    always_ff @(posedge element_clk[e]) begin
      held <= h_load ? h_predicted[e] : h_next;
    end

    assign homography[e] = held;
  end

  // ---------------------------------------------------------------
  // Shifter and store ports
  // ---------------------------------------------------------------

  always_comb begin
    read_address = address_other;
    case (state)
      SCALE:   read_address = word;
      PIVOT:   read_address = word_address(pivot, 4'(pivot));
      FINISH:  read_address = 6'd36 + 6'(update_index);
      default: begin
        if (slot_phase == 3'd0) begin
          read_address = address_digit;
        end
      end
    endcase
  end

  always_comb begin
    write_enable  = 1'b0;
    write_address = exec_address;
    write_word    = difference_sat;
    if (capture_write) begin
      write_enable  = 1'b1;
      write_address = capture_address;
      write_word    = capture_held;
    end else if (scale_result_write) begin
      write_enable  = 1'b1;
      write_address = scale_result_address;
      write_word    = scale_result;
    end else if (store_reciprocal) begin
      write_enable  = 1'b1;
      write_address = word_address(pivot, 4'(pivot));
      write_word    = {1'b0, reciprocal};
    end else if (result_step && exec_op == OP_UPDATE) begin
      write_enable  = 1'b1;
    end else if (result_step && exec_op == OP_SOLUTION) begin
      write_enable  = 1'b1;
      write_word    = product_sat;
    end
  end

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state            <= IDLE;
      elapsed          <= '0;
      word             <= '0;
      row              <= '0;
      column           <= '0;
      pivot            <= '0;
      divide_count     <= '0;
      slot_phase       <= '0;
      slot_op          <= OP_NONE;
      store_reciprocal <= 1'b0;
      sum_held_valid   <= 1'b0;
      capture_write    <= 1'b0;
      scale_fetch      <= 1'b0;
      scale_shift      <= 1'b0;
      scale_write      <= 1'b0;
      scale_result_write <= 1'b0;
      update_index     <= '0;
      fetch_valid      <= 1'b0;
      fetch_index      <= '0;
      shift_valid      <= 1'b0;
      shift_index      <= '0;
      delta_valid      <= 1'b0;
      delta_index      <= '0;
      h_write   <= 1'b0;
      h_index        <= '0;
      solve_done       <= 1'b0;
    end else begin
      sum_held_valid   <= sum_valid && (state == IDLE || state == CAPTURE);
      capture_write    <= state == CAPTURE && sum_held_valid;
      scale_fetch      <= state == SCALE;
      scale_shift      <= scale_fetch;
      scale_write      <= scale_shift;
      scale_result_write <= scale_write;
      store_reciprocal <= 1'b0;
      fetch_valid      <= fetching;
      fetch_index      <= update_index;
      shift_valid      <= fetch_valid;
      shift_index      <= fetch_index;
      delta_valid      <= shift_valid;
      delta_index      <= shift_index;
      h_write   <= delta_valid;
      h_index        <= delta_index;
      solve_done       <= elapsed == 11'(SOLVE_CYCLES - 1);

      if (state != IDLE) begin
        elapsed <= elapsed + 1'b1;
      end

      case (state)
        IDLE: begin
          elapsed <= 11'd1;
          word    <= '0;
          row     <= '0;
          column  <= '0;
          if (sum_valid) begin
            state <= CAPTURE;
          end
        end

        CAPTURE: begin
          if (sum_held_valid) begin
            word <= word + 1'b1;
            if (word == 6'd35) begin
              row    <= '0;
              column <= 4'd8;
            end else if (column == 4'd8) begin
              row <= row + 1'b1;
            end else if (column == 4'd7) begin
              row    <= row + 1'b1;
              column <= 4'(row) + 4'd1;
            end else begin
              column <= column + 1'b1;
            end
            if (word == 6'(WORDS - 1)) begin
              state  <= SCALE;
              word   <= '0;
              row    <= '0;
              column <= '0;
            end
          end
        end

        SCALE: begin
          word <= word + 1'b1;
          if (word == 6'd35) begin
            row    <= '0;
            column <= 4'd8;
          end else if (column == 4'd8) begin
            row <= row + 1'b1;
          end else if (column == 4'd7) begin
            row    <= row + 1'b1;
            column <= 4'(row) + 4'd1;
          end else begin
            column <= column + 1'b1;
          end
          if (word == 6'(WORDS - 1)) begin
            state <= PIVOT;
            pivot <= '0;
          end
        end

        PIVOT: begin
          divide_count <= '0;
          state        <= DIVIDE;
        end

        DIVIDE: begin
          divide_count <= divide_count + 1'b1;
          if (divide_count == 5'(DIVIDE_STEPS)) begin
            store_reciprocal <= 1'b1;
            slot_phase       <= '0;
            if (pivot == 3'd7) begin
              state   <= BACK;
              slot_op <= OP_NONE;
              row     <= 3'd7;
              column  <= 4'd7;
            end else begin
              state   <= ELIMINATE;
              slot_op <= OP_FACTOR;
              row     <= pivot + 1'b1;
              column  <= 4'(pivot) + 4'd1;
            end
          end
        end

        ELIMINATE: begin
          slot_phase <= slot_phase + 1'b1;
          if (slot_phase == 3'd4) begin
            slot_phase <= '0;
            // Factor order: row p+1, row p+2, updates of row p+1,
            // row p+3, updates of row p+2, and so on. The single factor
            // of the last step is followed by an idle slot.
            if (slot_op == OP_FACTOR) begin
              if (row == 3'd7) begin
                slot_op <= OP_NONE;
              end else if (column == 4'(row)) begin
                column <= 4'(row) + 4'd1;
              end else begin
                slot_op <= OP_UPDATE;
                column  <= 4'(row);
              end
            end else if (slot_op == OP_NONE) begin
              slot_op <= OP_UPDATE;
            end else if (column != 4'd8) begin
              column <= column + 1'b1;
            end else if (slot_last) begin
              state <= PIVOT;
              pivot <= pivot + 1'b1;
            end else if (row == 3'd6) begin
              row    <= 3'd7;
              column <= 4'd7;
            end else begin
              slot_op <= OP_FACTOR;
              row     <= row + 1'b1;
              column  <= 4'(row) + 4'd2;
            end
          end
        end

        BACK: begin
          slot_phase <= slot_phase + 1'b1;
          if (slot_phase == 3'd4) begin
            slot_phase <= '0;
            case (slot_op)
              OP_PARTIAL: begin
                column <= column - 1'b1;
                if (column == 4'(row) + 4'd1) begin
                  slot_op <= OP_NONE;
                end
              end
              OP_NONE: begin
                if (column == 4'd8) begin
                  slot_op <= OP_PARTIAL;
                  column  <= 4'd7;
                end else begin
                  slot_op <= OP_SOLUTION;
                end
              end
              default: begin
                if (slot_last) begin
                  state        <= FINISH;
                  update_index <= '0;
                end else if (row == 3'd7) begin
                  slot_op <= OP_NONE;
                  row     <= row - 1'b1;
                  column  <= 4'd8;
                end else begin
                  slot_op <= OP_PARTIAL;
                  row     <= row - 1'b1;
                  column  <= 4'd7;
                end
              end
            endcase
          end
        end

        default: begin
          if (fetching) begin
            update_index <= update_index + 1'b1;
          end
          if (elapsed == 11'(SOLVE_CYCLES)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (rst || h_load) begin
      update_saturated <= 1'b0;
      solve_floor      <= 1'b0;
    end else begin
      if (divide_load && pivot_low) begin
        solve_floor <= 1'b1;
      end
      if (h_write && (h_clamped || delta_held_clamped)) begin
        update_saturated <= 1'b1;
      end
    end
  end

endmodule
